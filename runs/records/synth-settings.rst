===========================================
Synthesis settings against placed timing
===========================================

Three syntheses of the same RTL (8 slots) were taken through floorplan and
global placement with the project's floorplan, scan replacement and
constraints, to choose the synthesis settings for the 13.333 ns clock at the
slow corner. Runs ``synth-v0`` (the flow's settings, in ``build/flow``),
``synth-v1`` and ``synth-v2`` (``build/lead``), at commits e73b8ac to d342e3b.

========= ============================================== ======= ============== =========== ===========
Run       Settings                                       Cells   Cell area um2  Placed WNS  Placed TNS
========= ============================================== ======= ============== =========== ===========
synth-v0  ABC_AREA = 1, no adder map, SYNTH_ARGS -noabc  96,918  589,867        -0.13 ns    -0.21 ns
synth-v1  ABC_AREA = 0, no adder map, -noabc             61,905  527,362        -5.79 ns    -3,398 ns
synth-v2  ABC_AREA = 0, kit adder map, stock arguments   45,714  500,406        -11.71 ns   -6,262 ns
========= ============================================== ======= ============== =========== ===========

In synth-v1 the failing endpoints were 945 in ``fit_engine`` (worst -5.79 ns,
first stage of a solve multiplier), 85 in ``impulse_detector`` (-4.38 ns), 99
in ``reconstruction`` (-3.04 ns) and 38 in ``erasure_unit`` (-4.17 ns). The
ORFS "area" script maps through and-inverter graphs with delay-driven cut
selection (``&if -g``, ``&synch2``), which gives many small NAND2 and inverter
cells (33,946 NAND2 and 13,341 inverters in synth-v0) but fast adders and
multipliers. The speed script and the kit's adder map give ripple-like carry
chains of about 13 ns at the slow corner.

Only the synth-v0 settings met the placed-timing target (worst setup slack no
worse than -0.67 ns), so they are kept, at twice the cell count of synth-v2.
The cell count is an estimate of the requirements, and the synthesis that
meets timing sets it. synth-v0 was run on the RTL before the last front-end
changes, so its figures are only for the comparison.
