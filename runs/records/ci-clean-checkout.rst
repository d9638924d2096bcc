=============================================
CI from a clean checkout
=============================================

Run ``ci-b5e5c00``: ``bash .ci/run`` in a fresh clone of commit b5e5c00, with
an empty ``HOME``, ``CI=true`` and ``CI_CORES=8``, on this machine. The run
ended::

    === cases: PASS in 11 s
    === lint: PASS in 0 s
    === function: PASS in 168 s
    === fourstate: PASS in 6 s
    === flow: PASS in 1441 s
    === early: PASS in 83 s
    6 passed, 0 failed

The whole run took about 29 minutes, most of it in the flow step (synthesis
2 minutes, floorplan 1 minute, timing-driven global placement about 13
minutes). The aim of 20 minutes is not met; the flow alone takes 24 minutes
with 8 threads.

The lock check was not applicable in this clone, because the locked limits
are compared with a folder beside the checkout that the clone did not have.
Later commits add the scan-chain trace and coverage to CI; their clean-clone
run is recorded in the run table.
