=============================================
CI from a clean checkout
=============================================

Run ``ci-b5e5c00``: ``bash .ci/run`` in a fresh clone of commit b5e5c00, with
an empty ``HOME``, ``CI=true`` and ``CI_CORES=8``, on this machine.

Note that the clones of runs ci-b5e5c00, ci-e4382a1 and ci-0ea066c were not
clean builds: the first commit had tracked the link from ``build`` to the
shared cache folder, so each clone built into that folder, where earlier
results lay. Their flow steps ran from synthesis, because the cloned sources
were newer than every result, but other files of earlier builds were present.
Commit 57f15e0 stops tracking the link, and run ci-57f15e0 below is the first
run from an empty build folder. The run ended::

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
Run ``ci-e4382a1``, the next clean-clone run, added coverage and the
scan-chain trace, with the chains now stitched in the flow. It failed::

    Error: check_constraints.tcl, 92 check_constraints: 16 unconstrained endpoints
    fail paths: 1 of 14 exceptions match no path in any mode: set_false_path at constraints/fluting_func.sdc:23
    fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
    fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...

With the chains stitched, the functional SDC's false path to ``scan_out``
matched no path that sign-off accepts, ``scan_in`` had no input delay, and
the shift SDC timed every scan port against both clocks, which made paths
from ``ahb_clk`` to ``core_clk`` that the flow's check refuses. Commit
0ea066c times each scan port against the clock of its chain in both modes.

Run ``ci-0ea066c`` on that commit, with ``CI_CORES=10`` and no kit or flow
variables in the environment, passed::

    === cases: PASS in 12 s
    === lint: PASS in 0 s
    === function: PASS in 225 s
    === fourstate: PASS in 10 s
    === flow: PASS in 1986 s
    === scan: PASS in 7 s
    === early: PASS in 97 s
    7 passed, 0 failed

It took 42 minutes, 33 of them in the flow, while another run shared the
machine. Placed timing with the chains stitched had +0.50 ns of worst setup
slack and no negative endpoint.

Run ``ci-57f15e0``, on commit 57f15e0 in a fresh clone with no build folder,
an empty ``HOME``, no kit or flow variables in the environment and
``CI_CORES=12``, was the first from an empty build folder. It passed::

    === cases: PASS in 10 s
    === lint: PASS in 1 s
    === function: PASS in 147 s
    === fourstate: PASS in 6 s
    === flow: PASS in 1895 s
    === scan: PASS in 7 s
    === early: PASS in 106 s
    7 passed, 0 failed

It took about 36 minutes, 32 of them in the flow.

Run ``ci-1d9250b`` on commit 1d9250b, the first with the gated netlist, the
tables at the band's ends and the project's clock tree scripts, from an
empty build folder with ``CI_CORES=6``, passed in about 38 minutes while
clock-tree and global-route runs shared the machine::

    === cases: PASS in 12 s
    === lint: PASS in 0 s
    === function: PASS in 213 s
    === fourstate: PASS in 7 s
    === flow: PASS in 1774 s
    === scan: PASS in 7 s
    === early: PASS in 94 s
    7 passed, 0 failed


Run ``ci-f10815e`` on commit f10815e (RTL freeze, tree and routing changes)
in a fresh clone with an empty build folder, an empty ``HOME`` and
``CI_CORES=4``, while global routing of run route-fb shared the machine,
passed in about 41 minutes::

    === cases: PASS in 8 s
    === lint: PASS in 1 s
    === function: PASS in 305 s
    === fourstate: PASS in 5 s
    === flow: PASS in 2003 s
    === scan: PASS in 8 s
    === early: PASS in 117 s
    7 passed, 0 failed

Run ``ci-a594dda`` on commit a594dda in a fresh clone with an empty build
folder, an empty ``HOME`` and ``CI_CORES=4``, beside the kit-update ECO at
8 threads, passed in 10 minutes, with the bench, coverage and mutants run
beside the flow steps::

    === cases: PASS in 4 s
    === lint: PASS in 1 s
    === fourstate: PASS in 3 s
    === flow: PASS in 554 s
    === scan: PASS in 3 s
    === early: PASS in 38 s
    === function: PASS in 0 s
    7 passed, 0 failed

The function step ran beside the flow (its mutants took 343 s) and its
verdict was read after it, hence the 0 s.

Runs ``ci-9f041f9`` and ``ci-7912114`` on commits 9f041f9 and 7912114, each
in a fresh clone with an empty build folder, an empty ``HOME`` and
``CI_CORES=4``, passed in 14 and 17 minutes, the first beside the release
build release-p12 at 11 threads and the second beside the antenna session
eco-ant12 at 4. The second gave::

    === cases: PASS in 6 s
    === lint: PASS in 0 s
    === fourstate: PASS in 6 s
    === flow: PASS in 934 s
    === scan: PASS in 5 s
    PASS  placement    2 of 2 items passed, 33 s
    PASS  constrained  19 of 19 items passed, 58 s
    PASS  exceptions   3 of 3 items passed, 58 s
    PASS  sdc          21 of 21 items passed, 58 s
    === early: PASS in 59 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 58 s
    PASS  mutants      2 of 2 items passed, 502 s
    === function: PASS in 0 s
    7 passed, 0 failed

Run ``ci-f6e42b2`` on commit f6e42b2, from an empty build folder and an
empty home with ``CI_CORES=4``, passed in 22 minutes (1,339 s), beside the
sign-off and checks of the ECO of release-p13 at 11 threads; the flow
step, which places the full design, took 1,227 s of it against 934 s
beside the lighter load of ci-7912114::

    === cases: PASS in 10 s
    === lint: PASS in 1 s
    === fourstate: PASS in 9 s
    === flow: PASS in 1227 s
    === scan: PASS in 6 s
    === early: PASS in 86 s
    === function: PASS in 0 s
    7 passed, 0 failed

On a replaced machine of the same kind, run ``ci-af6521c`` on commit
af6521c, from an empty build folder and an empty home with
``CI_CORES=4``, passed in 17 minutes (1,046 s) beside the first stages of
release-p14 at 11 threads, and run ``ci-1d0123b`` on commit 1d0123b passed
in 12 minutes (714 s) on an idle machine::

    ci-af6521c                        ci-1d0123b
    === cases: PASS in 8 s            === cases: PASS in 5 s
    === lint: PASS in 0 s             === lint: PASS in 1 s
    === fourstate: PASS in 9 s        === fourstate: PASS in 4 s
    === flow: PASS in 962 s           === flow: PASS in 652 s
    === scan: PASS in 4 s             === scan: PASS in 4 s
    === early: PASS in 62 s           === early: PASS in 48 s
    === function: PASS in 0 s         === function: PASS in 0 s
    7 passed, 0 failed                7 passed, 0 failed

Run ``ci-30bc63e`` on commit 30bc63e, from an empty build folder and an
empty home with ``CI_CORES=4``, passed in 13 minutes (777 s) beside the
kit-update ECO's sign-off run again at 10 threads (eco-signoff15b)::

    === cases: PASS in 6 s
    === lint: PASS in 0 s
    === fourstate: PASS in 6 s
    === flow: PASS in 709 s
    === scan: PASS in 5 s
    === early: PASS in 51 s
    === function: PASS in 0 s
    7 passed, 0 failed

An earlier start on the same commit failed its function step with
SIGNOFF ERROR (a folder holding files that the command did not write):
a CI run on b60cbb7, stopped a minute into its run, had left the
tracebacks of its stopped function step in the new clone's folder. It is
not a result of the commit.
