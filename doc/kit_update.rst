=====================================
Fluting-INC impulse and RFI canceller
=====================================

Kit update
==========

1 Derived kit
-------------

The kit update in the customer's requirements bars five families of
``sky130_fd_sc_hd`` cells and raises the wire capacitance of the five metal
layers. It is taken as an ECO on the frozen base database, which is timed and
signed off with a kit derived from the installed one. The derived kit is
written by ``eco/derive_kit.py`` into ``build/kit-update/`` (``make
kit-update``), or into the folder given as the script's argument. It is made
again from the installed kit whenever it is needed and is never committed.

Each Liberty file keeps the kit's text byte for byte, less the groups of the
barred cells, and begins with a comment line that names the generator. The
layer RC file carries the same kind of first line. The extraction rules keep
the kit's first line, so ``derived.txt`` in the folder names the generator and
lists every derived file.

The derived files and their sources are listed below. ``$PDK_ROOT`` and
``$FLOW_HOME`` stand for the installed kit and flow.

======================================================= ===================================================== ====================================
Derived file                                            Source in the installed kit                           Read by
======================================================= ===================================================== ====================================
``lib/sky130_fd_sc_hd__ss_100C_1v60.lib``               ``$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/``   sign-off slow corner, flow slow
                                                                                                              corner (``SLOW_LIB_FILES``)
``lib/sky130_fd_sc_hd__tt_025C_1v80.lib``               same folder                                           sign-off typical corner
``lib/sky130_fd_sc_hd__ff_n40C_1v95.lib``               same folder                                           sign-off fast corner, flow fast
                                                                                                              corner (``FAST_LIB_FILES``)
``platform/lib/sky130_fd_sc_hd__tt_025C_1v80.lib``      ``$FLOW_HOME/platforms/sky130hd/lib/``                flow (``LIB_FILES``), synthesis
``platform/setRC.tcl``                                  ``$FLOW_HOME/platforms/sky130hd/setRC.tcl``           flow and the project's timing
                                                                                                              scripts, parasitic estimates
``platform/rcx_patterns.rules``                         ``$FLOW_HOME/platforms/sky130hd/rcx_patterns.rules``  flow extraction (``RCX_RULES``)
``rcx/rules.openrcx.sky130A.max.calibre``               ``$PDK_ROOT/sky130A/libs.tech/openlane/``             sign-off ``ss_100C_1v60`` (max RC)
``rcx/rules.openrcx.sky130A.nom.calibre``               same folder                                           sign-off ``tt_025C_1v80`` (nominal)
``rcx/rules.openrcx.sky130A.min.calibre``               same folder                                           sign-off ``ff_n40C_1v95`` (min RC)
``derived.txt``                                         none                                                  generator, removed cells
======================================================= ===================================================== ====================================

The flow's typical Liberty is another file than the kit's typical Liberty,
and the two differ in their text, so both are derived.

2 Barred cells
--------------

The barred families and the cells removed for them are listed below. Each of
the four Liberty files holds the same 428 cells in the kit, and the same 20
are removed from each, which leaves 408.

============================ ==================================================== =====
Family                       Cells removed from each Liberty file                 Count
============================ ==================================================== =====
Delay gates                  ``dlygate4sd1_1``, ``dlygate4sd2_1``,                3
                             ``dlygate4sd3_1``
Clock delay buffers          ``clkdlybuf4s15_1``, ``clkdlybuf4s15_2``,            8
                             ``clkdlybuf4s18_1``, ``clkdlybuf4s18_2``,
                             ``clkdlybuf4s25_1``, ``clkdlybuf4s25_2``,
                             ``clkdlybuf4s50_1``, ``clkdlybuf4s50_2``
Three-input XOR              ``xor3_1``, ``xor3_2``, ``xor3_4``                   3
Three-input XNOR             ``xnor3_1``, ``xnor3_2``, ``xnor3_4``                3
4:1 multiplexers             ``mux4_1``, ``mux4_2``, ``mux4_4``                   3
Total                                                                             20
============================ ==================================================== =====

A cell is barred when its name after ``sky130_fd_sc_hd__`` starts with
``dlygate4sd``, ``clkdlybuf4s`` or ``mux4``, or with ``xor3_`` or ``xnor3_``.

3 Wire capacitance
------------------

3.1 Layer RC for the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

The capacitance of each metal layer in ``setRC.tcl`` is given below in pF/um.
Resistance is unchanged, as are ``li1`` and the vias. Scaled values are written
to seven significant digits.

===== ====== ============= =============
Layer Factor Kit           Derived
===== ====== ============= =============
met1  1.12   1.72375E-04   1.930600E-04
met2  1.12   1.36233E-04   1.525810E-04
met3  1.12   2.14962E-04   2.407574E-04
met4  1.08   1.48128E-04   1.599782E-04
met5  1.08   1.54087E-04   1.664140E-04
===== ====== ============= =============

3.2 Extraction rules
~~~~~~~~~~~~~~~~~~~~

The sign-off rules and the flow's rules are OpenRCX rules with one group of
tables for each routing layer. Layers are numbered in the order of the
technology LEF, from ``li1`` as 1 to ``met5`` as 6, and the script stops if the
rules' layer count differs from the LEF's. Each row of an ``OVER``, ``UNDER``,
``DIAGUNDER`` or over-and-under table holds spacing, coupling capacitance,
fringe capacitance to ground and resistance. The format mixes coupling and
ground capacitance, so both are scaled by the factor of the layer that owns the
table. Spacing and resistance keep the kit's text. The ``RESOVER`` tables
hold resistance only and are unchanged, as are all tables of ``li1``.

Coupling between two layers takes the factor of the table that holds it. A
``met1`` table over ``li1`` is scaled by 1.12, and an ``li1`` table under
``met1`` is left as it is. Scaled values are written to nine significant
digits.

The rows scaled in each file are counted below. The four rules files have the
same counts.

===== ====== ============
Layer Factor Rows scaled
===== ====== ============
met1  1.12   172
met2  1.12   183
met3  1.12   170
met4  1.08   133
met5  1.08   72
===== ====== ============

4 Use
-----

Sign-off reads, for each corner, the kit's Liberty of that corner's name and
the ``*.calibre`` rules of its RC (max for the slow corner, nominal for the
typical one, min for the fast one). The corners are locked, so the derived
files are given as ``lib`` and ``rcx`` in a second ``[[corner]]`` entry of each
corner's name in ``signoff/fluting.toml``.

In the flow, the derived files take the place of the kit's in
``SLOW_LIB_FILES``, ``FAST_LIB_FILES``, ``LIB_FILES`` and ``RCX_RULES``. The
flow scripts and the project's timing scripts source ``setRC.tcl`` from the
platform folder by path and not through a variable, so the derived layer RC
has to be sourced by the ECO step itself.

5 Check
-------

``eco/derive_kit.py --check FOLDER`` compares each derived file with its
source in the installed kit. ``make kit-update`` runs it after generation and
``make kit-update-check`` runs it alone. A missing file, an unread line of the
rules or an unbalanced cell group fails the check. Its rules are listed below.

=============== ======================================================================
File            Passes when
=============== ======================================================================
Liberty         The generated line comes first. No barred cell is present. Every other
                cell of the kit is present with the kit's text, and the text outside
                the cells is the kit's. Each barred family has cells in the kit.
``setRC.tcl``   The generated line comes first. The capacitance of met1 to met5 is the
                kit's times the layer's factor, to a relative error of 1e-6. The
                resistance and every other line are the kit's.
Rules           The line count is the kit's. Coupling and fringe capacitance of every
                met1 to met5 row is the kit's times the layer's factor, to a relative
                error of 1e-6, and spacing and resistance are the kit's text. Every other line is
                the kit's, and each of the five layers has rows.
=============== ======================================================================

The check passed on the derived kit with 0 failures. It was run once more on
two corrupted copies of the derived kit, with the results below.

================================================ ======================= ===========
Corruption                                       Result                  Failures
================================================ ======================= ===========
None                                             ``PASS``                0
met2 at 1.10 in ``setRC.tcl`` and in the nominal ``FAIL``, exit 1        24
rules' first met2 ``OVER`` table
``mux4_1`` put back into the slow Liberty        ``FAIL``, exit 1        1
================================================ ======================= ===========

Some of the failing lines are shown below.

.. code-block:: text

   FAIL build/kit-update-bad-scale/platform/setRC.tcl:6: met2 capacitance 1.498563E-04 is 1.100000 x kit 1.362330E-04, not 1.12
   FAIL build/kit-update-bad-scale/rcx/rules.openrcx.sky130A.nom.calibre:630: met2 coupling 0.0001149357 is 1.100000 x kit 0.000104487, not 1.12: 0.14 0.0001149357 9.279567e-06 0.000618813
   FAIL build/kit-update-bad-scale/rcx/rules.openrcx.sky130A.nom.calibre:630: met2 fringe 9.279567e-06 is 1.100000 x kit 8.43597e-06, not 1.12: 0.14 0.0001149357 9.279567e-06 0.000618813
   FAIL build/kit-update-barred/lib/sky130_fd_sc_hd__ss_100C_1v60.lib: barred cell sky130_fd_sc_hd__mux4_1 is present

Each derived Liberty file was also read by OpenROAD's ``read_liberty`` without
an error. Each gave 408 cells and none of the barred families, where the
kit's slow Liberty gives 428. The derived layer RC has since been used in
the ECO trial of section 6.6, and the derived rules in the extraction of the
routed ECO of section 6.7 (run eco-p6k) and its sign-off (run
eco-signoff6).

6 ECO stage
-----------

6.1 Operation
~~~~~~~~~~~~~

``make eco-flow`` takes the routed base database, ``6_final.odb`` of the
flow's results, with the SDC of the same name beside it. Another database is
given as ``ECO_BASE``, and another SDC as ``ECO_SDC``. The derived kit is made
first if it is missing. ``eco/eco.tcl`` then runs the steps below in one
OpenROAD session on three threads (``ECO_THREADS``).

1. The derived Liberty of ``ss_100C_1v60``, ``tt_025C_1v80`` and
   ``ff_n40C_1v95`` is read as the corners slow, typical and fast, each with
   the SRAMs' typical views from ``build/flow/views``. The derived
   ``setRC.tcl`` is sourced.
2. A routed database is extracted once for each corner with the derived
   rules of that corner's RC (max, nominal, min), and the SPEF is read back
   for that corner alone. A database without routes is timed on placement
   estimates. The metal fill and filler cells of a routed database are
   removed.
3. Every barred instance is replaced as in section 6.2. The last stage keeps
   the instance's name and output net, so loads and names of endpoints are
   unchanged. The step stops if a barred instance is left.
4. ``repair_timing`` repairs setup and hold at all three corners together,
   with a setup margin of 0.2 ns (``ECO_SETUP_MARGIN``) and a hold margin
   of 0.05 ns (``ECO_HOLD_MARGIN``), over the 0.05 ns hold uncertainty of
   the SDC. The typical corner lies between the other two and keeps its
   slack. The legalization and new routes of steps 5 and 6 take slack from
   the repair's end, by an amount that depends on which nets are routed
   again. On the seventh pass's base, at ss:

   ====== ============ ============ ======== =========
   Margin Repair's end After the    Changed  Run
                       ECO
   ====== ============ ============ ======== =========
   0      +0.006 ns    -0.156 ns    1.846%   eco-p10
   0.2 ns +0.203 ns    -0.010 ns    1.944%   eco-m2
   0.3 ns +0.252 ns    -0.214 ns    2.028%   eco-m3
   ====== ============ ============ ======== =========

   In eco-m3 the worst path starts at a fit-engine flop whose output net
   came out of the new route at 91 fF, with 1.33 ns of slew. The best of
   the three margins is kept. A second repair round on the extracted
   routes of the first, legalized and routed as in steps 5 and 6, was
   written (85739fb) and stopped on the eighth pass's base in its repair
   with RSZ-0074 (no tree from the global routes of a net that the first
   round had routed, run eco-p11b); it was taken out again. In sessions of
   their own on the routed ECO database, a second setup repair stopped with
   signal 11 in the global router's callbacks when the router's
   incremental mode was not started (runs eco-s2, eco-s4), and with
   RSZ-0074 on a net of the first round when it was (runs eco-s3, eco-s5;
   record route-p12).
5. Every cell that was there before and kept its master is locked, and
   ``detailed_placement`` legalizes the new and resized cells, with the
   padding of ``conb_1``. The locks are then released.
6. Each net that is new, whose pins changed, or one of whose cells changed
   master or place loses its wires. The incremental global route and
   ``detailed_route`` (64 rounds, ``ECO_ROUTE_ROUNDS``) route those nets.
   Filler cells are placed and supplies connected again.
7. Slack is printed for each corner, and ``eco.odb``, ``eco.def``, ``eco.v``
   and a copy of the SDC (``eco.sdc``) are written to ``build/eco/results``.
8. Unless ``ECO_REPAIR_ANTENNAS=0``, ``eco/eco_antennas.tcl`` repairs the
   antennas of the routed ECO database in an OpenROAD session of its own,
   on a copy kept as ``eco_unrepaired.odb``: the filler cells are removed,
   the base's diodes are held under other names while the repair places
   its own (``flow/antenna_repair.tcl``), the placement is checked and,
   where a diode breaks a tie cell's padding, the new diodes are legalized
   again with every other cell locked (run eco-n16), each net with a new
   diode loses its wires and is routed again, and the router runs
   ``ECO_ROUTE_ROUNDS`` rounds. Fill, supplies, extraction and the slack of each corner follow,
   and ``eco.odb``, ``eco.def`` and ``eco.v`` are written again. In the
   ECO's own session the router had loaded the design before the repair,
   and stopped with DRT-1231 on renamed diodes (run eco-p11c); in a
   session of its own it loads the design after the repair (run
   eco-ant11).
9. After step 7, and after step 8 when it runs, ``eco/eco_detours.tcl``
   checks the routed ECO database for detours in an OpenROAD session of
   its own, on a copy kept as ``eco_routed.odb`` (after step 7) or
   ``eco_antenna_routed.odb`` (after step 8). A net is a detour when its
   routed length exceeds twice the rectilinear minimum spanning tree of its
   pins plus 50 um (``eco/eco_wires.tcl``); the shortest Steiner tree of
   the pins is no longer than that tree and lies inside the pins' box.
   Every routed net but the supplies is read, clock nets among them,
   whatever its driver's capacitance limit. Before the first check,
   ``eco/eco_base_routes.tcl`` lists the base database's own detours with
   their routed lengths (``eco_base_detours.txt``). A detour is kept as the
   base routed it where its name and length are in that list and its
   driver is within its capacitance limit at ss; every other detour loses
   its wires and guides, and gets new guides over its pins' box widened by
   one gcell on met1 to met4, with li1 at each pin's gcell. The router then
   runs ``ECO_ROUTE_ROUNDS`` rounds, the net's guides are made again from
   its routed wires in the global router's form (the antenna repair's
   incremental global route reads them back), and the database is
   extracted and checked again. The router loads the design once in a
   session, so a detour left then is written to ``eco_detours_left.txt``
   and checked again in a second session on a copy kept as
   ``eco_routed_wide.odb`` or ``eco_antenna_routed_wide.odb``, in a box
   widened by four gcells; one left after that stops the ECO.
   Every detour and every driver over its capacitance limit is listed in
   ``build/eco/reports/eco_detours.rpt`` with its verdict (``DETOUR``,
   ``base`` or ``placed``). The slack of each corner follows, and
   ``eco.odb``, ``eco.def`` and ``eco.v`` are written again. The ECO's
   incremental global route runs on the base's crowded grid, and there it
   sent a three-pin net of 107 um round the die's lower left corner (2,180
   um, 400.9 fF against 102.5 fF; run eco-p14, record eco-detour), and, in
   the antenna repair's route, a clock net of five basis read registers
   and one diode from 1,253.5 to 2,070.2 um, which a check of the drivers
   over their limit left as routed (record eco-detour).

The make targets of the stage are listed below. Each writes under
``build/eco`` (``ECO_BUILD``).

==================== ==========================================================
Target               Action
==================== ==========================================================
``eco-flow``         ``eco-route``, then ``eco-route-repair``
``eco-route``        Steps 1 to 7
``eco-route-repair`` Steps 8 and 9 on the database of ``eco-route``, then
                     ``eco-check-banned`` and ``eco-changes``
``eco-check-banned`` Counts barred instances in ``ECO_CHECK`` (the ECO
                     database by default, or any ``.odb`` or netlist) and fails
                     on any
``eco-check-bad``    Runs that check on the ECO netlist with one cell put back
                     to ``dlygate4sd3_1`` and on a missing file, and fails
                     unless both fail
``eco-changes``      Counts cells added, removed, resized and moved against
                     ``ECO_BASE`` and lists them in ``changed_cells.txt``
``eco-base-slack``   Slack of ``ECO_BASE`` under the kit's Liberty, with the
                     kit's and with the derived layer RC
``eco-unit``         Runs ``eco-flow`` on a block with one cell of each barred
                     family and proves the result equal to its netlist
``eco-final``        Fill, final report and GDS of the ECO database by the
                     flow's final stage (section 6.4)
==================== ==========================================================

6.2 Replacements
~~~~~~~~~~~~~~~~

Each barred cell is replaced by the allowed cells below. Stages are listed
from input to output. The new stages are placed on the barred cell's origin
and moved by the legalizer.

==================== ======================================================= ==============================
Barred cell          Replacement                                             Function
==================== ======================================================= ==============================
``dlygate4sd3_1``    two ``dlymetal6s6s_1`` in a chain                       delay
``dlygate4sd2_1``    ``dlymetal6s6s_1``                                      delay
``dlygate4sd1_1``    ``dlymetal6s4s_1``                                      delay
``clkdlybuf4s*_1``   ``clkbuf_1``                                            buffer
``clkdlybuf4s*_2``   ``clkbuf_2``                                            buffer
``xor3_N``           ``xor2_1`` of A and B, then ``xor2_N`` with C           A ^ B ^ C
``xnor3_N``          ``xor2_1`` of A and B, then ``xnor2_N`` with C          !(A ^ B ^ C)
``mux4_N``           ``mux2`` of A0 and A1 and of A2 and A3 under S0, then   S1 ? (S0 ? A3 : A2)
                     a ``mux2`` of the two under S1 (last stage ``mux2_1``,  : (S0 ? A1 : A0)
                     ``mux2_2`` and ``mux2_4`` for N of 1, 2 and 4)
==================== ======================================================= ==============================

The last stage keeps the barred cell's name and the earlier stages are
named after it with ``_stage0`` and on, so the hold-buffer report counts
both cells that replace a hold buffer ``holdN``.

The hold buffers of the base are ``dlygate4sd3_1``. In the placed trial
database one gave 1.09 to 1.15 ns at ss and 0.37 to 0.39 ns at ff, and one
``dlymetal6s6s_1`` in its place gave 0.49 to 0.78 ns and 0.17 to 0.23 ns.
The chain of two keeps the hold delay at ff and adds about 0.15 ns at ss.

6.3 Checks
~~~~~~~~~~

``eco/check_banned.tcl`` reads a database, or a netlist as text, and counts
the instances whose master is barred by the rule of section 2. It fails on
any barred instance, on a missing file and on a file with no cell instances.
``eco/report_changes.tcl`` compares the ECO database with its base, filler
cells left out. A cell counts as resized when its master changed, and as
moved when only its place or orientation changed. The share of changed cells
is taken over the base's cells.

``make eco-unit`` builds a placed block with ``xor3_1``, ``xnor3_2``,
``mux4_1``, ``mux4_4``, ``dlygate4sd3_1`` and ``clkdlybuf4s50_1`` between
ports, runs ``eco-flow`` on it and proves the ECO netlist equal to the
original with Yosys, the cells being read with their Liberty functions. A
copy of the ECO netlist whose last ``mux2`` takes S0 in place of S1 must fail
the proof. The delay cell of the block is named ``hold7``, as the flow names
its hold buffers, and the hold-buffer report of the ECO database must count
both ``dlymetal6s6s_1`` stages that replace it.

The results of the checks are given below.

========================================================== =========== =========================
Input                                                      Check       Result
========================================================== =========== =========================
Placed trial database (section 6.6), before the ECO        barred      ``FAIL``, 274 of 80,316
Trial ECO database                                         barred      ``PASS``, 0 of 80,590
Trial ECO netlist                                          barred      ``PASS``, 0 of 80,590
Trial ECO netlist with one ``dlygate4sd3_1``               barred      ``FAIL``, 1 of 80,590
Missing database                                           barred      ``FAIL``
Barred-cell block after ``eco-flow``                       barred      ``PASS``, 0 of 15
Barred-cell block after ``eco-flow``                       equivalence ``PASS``
Same, last ``mux2`` on S0                                  equivalence ``FAIL``
Barred-cell block after ``eco-flow``                       hold count  ``PASS``, 2 stages (00fefde)
Same, with the report of 5ff1ffc                           hold count  ``FAIL``, 1 stage
Missing base database                                      changes     ``FAIL``
========================================================== =========== =========================

6.4 Fill and GDS
~~~~~~~~~~~~~~~~

The ECO database has neither metal fill nor GDS. ``make eco-final`` copies it
and its SDC as ``5_route.odb`` and ``5_route.sdc`` into the results of the
flow variant ``eco`` (``ECO_VARIANT``), and runs the flow's ``do-finish`` and
``do-gds`` there. The flow's final stage then draws the density fill, writes
``6_final.odb``, its report and the GDS. The derived views are given on the
command line as ``LIB_FILES``, ``SLOW_LIB_FILES``, ``FAST_LIB_FILES`` and
``RCX_RULES``, with the SRAM views in both corners. The derived layer RC is
given as ``LAYER_PARASITICS_FILE``, which the flow's design loader sources in
place of the platform's ``setRC.tcl``. The ECO starts from ``5_route.odb`` and
not from ``6_1_fill.odb``, since the fill of the base is removed before
routing and must be drawn again.

Sign-off then reads the variant's results (``-D
results=build/flow/work/results/sky130hd/fluting/eco``). A ``[frozen]`` table
with a copy of the base database as ``start`` would keep ``pins``,
``pin_order`` and ``outline``. Placement can be kept only with the resized
cells of ``changed_cells.txt`` under ``except``. ``logic`` does not hold where
the base has ``xor3``, ``xnor3`` or ``mux4`` cells, whose replacements are not
sizes or buffers, and ``clock_tree`` does not hold where a ``clkdlybuf4s``
cell is in a clock tree.

6.5 Timing of the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a routed base, the slack before the repair is that of the extracted
wires under the derived views, printed after step 2. The nets that step 3
makes have no extracted wires until step 7, so the repair of step 4 judges
them without their wire load. The slack printed at step 7 is extracted again
and is the figure to compare with sign-off.

6.6 Trial on the placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No routed base database exists yet. The stage was run on a placed database
after the clock tree (``4_cts.odb`` with ``4_cts.sdc``) of 80,316 cells, of
which 274 are ``dlygate4sd3_1`` hold buffers and no other cell is barred. It
has no routes, so steps 2 and 6 ran on placement estimates and no routing,
antenna repair or fill ran.

The worst slack and total negative slack at each corner are given below in
ns. The first two rows time the barred cells with the kit's Liberty.

============================================ ================ ================ ================ ===============
Database and views                           ss setup (TNS)   tt setup         ff setup         ff hold
============================================ ================ ================ ================ ===============
Base, kit's Liberty, kit's layer RC          0.131            4.160            4.653            0.097
Base, kit's Liberty, derived layer RC        -0.114 (-0.253)  4.136            4.623            0.076
After the replacement, derived views         -0.114 (-0.253)  4.136            4.623            0.076
After the ECO, derived views                 0.013            4.136            4.623            0.076
============================================ ================ ================ ================ ===============

Hold at ss was 0.244 ns under the kit's views and 0.297 ns under the derived
ones, and hold at tt 0.165 and 0.143 ns. Setup was missed at ss by the wire
capacitance alone, and the repair resized two cells to meet it. No hold
endpoint was below the 0.05 ns margin, so no hold buffer was added.

The changes against the placed database are given below.

===================================== =========================
Change                                Cells
===================================== =========================
Added (first delay stages)            274
Removed                               0
Resized (274 hold buffers, 2 gates)   276
Moved only                            0
Changed                               550 (0.685% of 80,316)
===================================== =========================

The legalizer moved the 550 new and resized cells by 48.1 um at most. 827
nets would have been routed again. The run took 102 s on three threads:
4 s to read the views, 11 s to replace, 50 s to repair, 3 s to legalize and
34 s for the final timing and the written files.

6.7 On the routed base of the fourth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO ran on the final database of the fourth pass (run eco-p6k, record
route-pass4), whose route was capped at ten rounds and not repaired for
antennas, with its own router capped at ten rounds and its antenna repair
left out (``ECO_ROUTE_ROUNDS=10 ECO_REPAIR_ANTENNAS=0`` on the command line):
a first try with the repair stopped with DPL-0036 on 11 diodes that found
no place. It replaced the 357 ``dlygate4sd3_1`` by ``dlymetal6s6s_1``,
inserted 1,165 hold buffers (``clkbuf_2``) and 7 others, resized 258 cells,
and routed 3,138 nets again to 971 router violations; 2.526% of the base's
instances changed. Its extracted timing on the derived views met hold at
ss, tt and ff (+0.143, +0.035 and +0.022 ns) and missed setup at ss by
2.404 ns. ``make eco-final``, ``make eco-signoff`` (SIGNOFF OPEN, 23 checks
passed, run eco-signoff6) and ``make eco-checks`` (no barred cell, macros and
scan order held, hold buffers 1.52% of cell area, idle power 0.115; tree and
SRAM pins fail as on the base, run eco-project6) followed, and ``make
handoff-eco`` wrote its 14 views. The routing, DRC, LVS, antenna, setup and
clock misses are the base's, as the pending list gives them.

6.8 On the routed base of the fifth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the build of commit 0004ee0 by ``make signoff`` (record
route-pass5), with the same command-line settings as in 6.7, the ECO ran on
the final database of the fifth pass, whose clock nets were routed first
and whose hold misses are far smaller (run eco-p8). It replaced the 357
``dlygate4sd3_1`` by ``dlymetal6s6s_1``, inserted 97 hold buffers and 5
buffers to split loads, upsized 144 cells, and routed the touched nets
again. Its router stopped with DRT-1231 on ``_103597_/B`` a fifth of the
way through its first round; flow/eco_route.tcl routed the 37 nets within
3 um of that cell again and started the router again, which counted
51,620 violations in its first round, as many as the base's own first
route, and ended at 1,245 after eleven rounds; the route took 61 minutes
at 6 threads, the stopped start included.
Its own timing on the derived views went from -1.899 ns of setup and
-0.315, -0.285 and -0.190 ns of hold at ss, tt and ff before the ECO to
-0.762 ns and +0.196, +0.051 and +0.038 ns after it. 926 of the base's
82,057 instances (1.128%) were added or resized, none removed or moved.
The sign-off (run eco-signoff8b, SIGNOFF OPEN, 22 checks passed) gives
setup at ss of -0.767 ns, hold met at ss and missed by 22 and 11 ps at tt
and ff on one scan input, and port-register skew of 0.521 ns at ss; the
project's scripts (run eco-project8) find no barred cell, the macros and
scan order held, hold buffers at 0.74% of cell area and idle power at
0.107 of full load, and ``make handoff-eco`` wrote its 14 views (run
eco-handoff8).

6.9 Hold at the input ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register nearest the mean clock arrival.
The SDC that the flow writes keeps the register that the base's final
session chose with the slow and fast corners loaded. On the ECO database
of the fifth pass that register arrived 0.191, 0.106 and 0.068 ns after
the mean at ss, tt and ff (run eco-margin8), while sign-off, one corner at
a time, takes the register nearest each corner's own mean. Sign-off
therefore launched the input ports earlier than the ECO's repair saw,
which was the 22 ps hold miss at tt from scan_in[5]. Lowering the ports'
minimum input delay by the largest lead for the repair (run eco-m8) put
hold buffers on the tone inputs, one of which drove 838 fF after the
ECO's route, and setup at ss fell to -7.038 ns; that margin was not kept.

The ECO now reads the project's SDC again once its extraction is read,
with the test controls free as in the flow, so that the budgets count
from the mean of its own database at every corner (commit b55eac8). The
reference is then u_reconstruction.g_part[2].leak[14] for the core clock
and u_bus_bridge.request_wdata[1] for the AHB clock. Only the reference
pin of each budget changes, and every port keeps its clock. On the
database of the fifth pass (run eco-sdc8, 4 threads) sign-off then gave
hold of +0.196, +0.063 and +0.040 ns at ss, tt and ff, and the
port-register skew at ss fell from 0.521 to 0.4997 ns.

6.10 On the routed base of the sixth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the build of commit b55eac8 by ``make signoff`` (record
route-cut), with the command-line settings of 6.7, the ECO ran on the
final database of the sixth pass (run eco-p9). It replaced the 357
``dlygate4sd3_1`` by ``dlymetal6s6s_1``, inserted 104 hold buffers and 4
buffers to split loads, resized 469 cells and routed the 1,545 touched
nets again; the router stopped once with DRT-1231 on ``_103597_/B`` and
ended at 1,237 violations after eleven rounds of the retry, in 73 minutes
at 6 threads. Its own timing on the derived views went from -1.892 ns of
setup and -0.313, -0.282 and -0.188 ns of hold at ss, tt and ff before
the ECO to -1.035 ns and +0.167, +0.046 and +0.038 ns after it. 935 of the
base's 82,057 instances (1.139%) were added or resized, none removed or
moved. The sign-off (run eco-signoff9b) gives setup at ss of -1.042 ns,
hold met at every corner (+0.174, +0.048 and +0.037 ns), and
port-register skew of 0.528 ns at ss against 0.407 ns on the base, since
the derived wire capacitance lengthens the tree's branches unevenly. The
project's scripts (run eco-project9) find no barred cell, the macros and
scan order held, and hold buffers at 0.74% of cell area.

6.11 On the routed base of the seventh pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final database of the seventh pass (release-p10 at d26794e), whose
nets carry 1,622 unconnected antenna diodes, the ECO stopped inside
``make signoff`` and twice after it (runs eco-p10s, eco-p10a and eco-p10b,
record route-rep); it now reads its SPEF again after the replacement and
legalizes again where the placement check fails. Run at ff81a02 with
``ECO_REPAIR_ANTENNAS=0`` (run eco-p10), it replaced the 746
``dlygate4sd3_1`` and the one ``clkdlybuf4s18_1``, and 1,562 of the base's
84,616 instances (1.846%) were added, resized or moved. The sign-off (run
eco-signoff10) gives setup at ss of -0.158 ns, hold met at every corner
(+0.208, +0.045 and +0.043 ns), port-register skew of 1.570 ns at ss on
the base's partial parasitics, and the base's 795 open nets; the project's
scripts (run eco-project10) find no barred cell, the macros and scan order
held, and hold buffers at 1.39% of cell area.

6.12 On the routed base of the eighth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final database of the eighth pass (release-p11 at 5031d59, record
route-p11), whose 1,659 antenna diodes are connected, the ECO's antenna
repair still stopped with signal 11 in ``RepairAntennas::setDiodeLoc``
(run eco-p11a). In sessions of their own on that database (ant-t1 to
ant-t5) the repair stopped the same way with or without fill and filler
cells and with the diode cell named, and placed its diodes once the
base's diodes had been renamed: the repair names its diodes
``ANTENNA_0`` and on in each session, and a name that the database
already holds leaves it without the new diode. Commit 88a92a5 holds the
base's diodes under other names while the repair runs. The ECO then
placed 180 diodes on 94 nets, and its detailed route after the repair
stopped with DRT-1231 (no access point) on the pins of base diodes, which
the retry of ``flow/eco_route.tcl`` did not clear (run eco-p11c); the
cause was not found. A second repair round on the extracted routes of the
first stopped with RSZ-0074 (run eco-p11b, section 6.1) and was taken out.

The ECO of record on this base ran at 88a92a5 with ``ECO_REPAIR_ANTENNAS=0``
(run eco-p11), as on the seventh pass. It replaced the 1,045
``dlygate4sd3_1`` and the one ``clkdlybuf4s18_1``, and 2,281 of the base's
84,957 instances (2.685%) were added (1,060), resized (1,161) or moved
(60). The setup repair ended at +0.145 ns at ss, and after legalization
and the new routes of 3,674 touched nets the ECO's own timing read
-0.776 ns (hold +0.224, +0.079 and +0.065 ns at ss, tt and ff). Its
first legalization left the placement illegal, and the second unlocked
the 152 fixed cells that the check named, or ``conb_1`` beside them; 7 of
the 60 moved cells are tap cells, and the sign-off's tap check still
passes (13.8 um at most against 15, run eco-signoff11).

The sign-off (run eco-signoff11, SIGNOFF FAIL, 21 checks passed, on three
pending rows for open nets that no longer fail; SIGNOFF OPEN, 22 checks
passed, with those rows taken out, run eco-signoff11b) gives setup at ss of
-0.781 ns on 21 endpoints, hold met at every corner (+0.221, +0.076 and
+0.063 ns), port-register skew of 0.522 ns at ss against 0.398 ns on the
base, 94 antenna nets, 1,492 router violations and 92 shorts, 1,607 DRC
markers and 6 LVS shorts, and no open net. The project's scripts (run
eco-project11) find no barred cell of 181,522, the macros and scan order
held, a pattern shifted through every chain of the ECO netlist (SCAN
PASS), hold buffers at 1.86% of cell area (one cell of each replaced
hold buffer counted, section 6.14) and idle power at 0.106 of full load;
tree insertion 5.654 ns and skew 1.678 ns, and SRAM input slew
0.431 ns, miss. ``make handoff-eco`` wrote its 14 views (run
eco-handoff11).

6.13 On the routed base of the ninth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO inside ``make signoff`` on the ninth pass
(release-p12 at 9f041f9, record route-p12), with its setup margin of
0.2 ns, ten router rounds and the antenna repair of step 8 (run eco-p12).
It replaced the 1,045 ``dlygate4sd3_1`` and the one ``clkdlybuf4s18_1``,
and 2,475 of the base's 84,960 cells (2.913%) were added (1,260, the 207
new diodes among them), resized (1,156) or moved (59); no barred cell is
left of 181,704 instances. The setup repair ended at +0.200 ns at ss.
After the new routes of the 3,640 touched nets the ECO's own timing read
-4.361 ns at ss: the output net of the fit-engine flop
``g_tone_square[3].part_high[15]``, whose hold buffer had been replaced,
came out of the route at 419 fF for three pins within 100 um, along the
top edge of bank a0, and its ``sdfxtp_1`` driver took 4.7 ns. The antenna
repair placed 207 diodes on 104 nets and routed them again; after it the
ECO's own timing read -0.612 ns at ss (hold +0.187, +0.009 and +0.037 ns
at ss, tt and ff).

The sign-off (run eco-signoff12, SIGNOFF OPEN, 22 checks passed) gives
setup at ss of -0.618 ns on 17 endpoints (TNS -4.807 ns), hold met at
every corner (+0.190, +0.014 and +0.035 ns), port-register skew of
0.558 ns at ss against 0.377 ns on the base, 9 antenna nets against 94 on
the eighth pass, 1,399 router violations and 85 shorts, 1,068 DRC markers
and 1 LVS short, and no open net. The project's scripts (run
eco-project12) find no barred cell, the macros and scan order held, a
pattern shifted through every chain of the ECO netlist (SCAN PASS), hold
buffers at 1.86% of cell area by the report before 00fefde, which counted
one cell of each replaced hold buffer, and idle power at 0.107 of full
load; tree
insertion 5.819 ns and skew 1.773 ns, and SRAM input slew 0.424 ns, miss.
``make handoff-eco`` wrote its 14 views (run eco-handoff12).

6.14 On the routed base of the eleventh pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO of record runs on the final database of the eleventh pass
(release-p14 at 5ff1ffc, record route-p14), with the settings of the ninth
pass and the detour check of step 9 over every routed net (run eco-p16,
record eco-detour). Steps 1 to 7 are those of run eco-p15 (``make eco-flow
ECO_THREADS=11 ECO_ROUTE_ROUNDS=10`` at c985197), whose routed database
``eco_routed.odb`` steps 1 to 7 of the present flow give unchanged, since
the detour check's change left ``eco/eco.tcl`` as it was. On that database
``make eco-route-repair`` ran at 7362385 with 7 threads and ten router
rounds, then ``make eco-final``, ``make eco-signoff``, ``make eco-checks``
and ``make handoff-eco`` in that build's folder. It replaced the 1,045
``dlygate4sd3_1`` and the one ``clkdlybuf4s18_1``, and 2,515 of the base's
84,958 cells (2.960%) were added (1,263, the 206 new diodes among them),
resized (1,179) or moved (73); no barred cell is left of 181,704
instances. Its own timing at ss:

================================================== ========== ===========
Step                                               Setup      TNS
================================================== ========== ===========
Setup repair's end                                 +0.188 ns
Route of the 3,747 touched nets                    -4.035 ns  -10.014 ns
Detour route of 37 nets                            -0.393 ns  -1.133 ns
Antenna repair, 206 diodes on 96 nets              -0.384 ns  -0.975 ns
Detour route of 1 net                              -0.409 ns  -1.168 ns
================================================== ========== ===========

The base database holds 39 nets over the detour bound of its own. After the
route of the touched nets the first check kept 32 of them as the base
routed them and routed 37 nets again: the four over their capacitance
limit that run eco-p15 found (the output of the fit-engine flop
``g_tone_square[3].part_high[15]``, 2,179.7 um for a spanning tree of 106.6
um, among them), 6 base detours whose wires the ECO had routed again
(``net18173``, 2,099.2 um against 512.8 um, the longest), and 27 more that
are within their limits, hold-buffer nets and flop outputs among them. The
second check, after the antenna repair's route, routed ``place15534/X``'s
net again (1,375.4 um against 578.0 um), now within its capacitance limit,
where run eco-p15's check had found it over the limit at 1,510.4 um. No detour was left after either
box route, so the second session with the wider box did not run.

The sign-off (run eco-signoff16, SIGNOFF OPEN, 22 checks passed) gives
setup at ss of -0.414 ns on 8 endpoints (TNS -1.213 ns), from
``u_fit_engine.mul_s1_i[24]`` to ``g_solve_multiplier[0].part_high[27]``,
hold met at every corner (+0.196, +0.044 and +0.039 ns), port-register
skew of 0.518 ns at ss against 0.353 ns on the base, clock-pin slew at tt
over 150 ps on 22 pins up to 396.3 ps, 10 antenna nets, 1,391 router
violations and 98 shorts, 1,245 DRC markers, 6 LVS shorts, and no open
net; the worst capacitance at ss is an SRAM output at 43.89 fF against
27.56 fF. Of the router's violations, 204 lie on the 38 nets of the detour
routes, 203 of them on four nets (148 of those against a macro's
obstruction, which the box guides do not leave out); on the same 38 nets
the sign-off of run eco-p15 counted 187. The project's scripts (run
eco-project16) find no barred cell, the macros and scan order held, a
pattern shifted through every chain of the ECO netlist (SCAN PASS), hold
buffers at 3.71% of cell area (2,094 cells: under the 8% limit and over
the 3% aim of the specification's section 12.3, so the report prints WARN;
since 00fefde the report counts both ``dlymetal6s6s_1`` stages of each
replaced hold buffer, where the figures of sections 6.12 and 6.13 counted
one) and idle power at 0.107 of full load; tree insertion 5.610 ns and
skew 1.572 ns, and SRAM input slew 0.425 ns, miss. ``make handoff-eco``
wrote its views and its check passed (run eco-handoff16).

Run eco-p15 (c985197), whose detour check read only the drivers over their
capacitance limit, had ended at -0.470 ns in its own timing and -0.475 ns
on 15 endpoints at sign-off (run eco-signoff15), with 1,360 router
violations, 70 shorts, 9 antenna nets and clock-pin slew up to 393.2 ps.

6.15 On the ninth pass's base built at 8 threads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean checkout of 9f8743b built by the base stages at 8 threads with
``DETAILED_ROUTE_END_ITERATION=9``, then ``make kit-update`` (run
base-n16, 137 minutes), gave a base whose tree reads 5.278 ns of insertion
and 1.491 ns of skew at ss, not the ninth pass's 5.261 and 1.409 ns, and
on it the ECO's route of the touched nets gave -4.030 ns at ss for 3,693
nets. The clock net of the basis port-1 read registers is 1,273.9 um on
this base and stayed between 1,276 and 1,282 um through every ECO route
below, under its bound of 1,402.9 um, so this base does not show the
clock-net detour of section 6.1, step 9; the bad input of record
eco-detour makes it instead.

The ECO of 9f8743b (run eco-n16a, 8 threads) and the mended ECO of 97cc64c
from eco-n16a's routed database (run eco-n16, 7 threads) both stopped in
the antenna session with DPL-0033: the repair had put a diode 0.46 um
beside the ``conb_1`` tie cell of ``u_core_reset.stage1``, inside its
padding. Since 043699b the session legalizes the new diodes again where
its placement check fails. From the databases before the antenna repair:

* run eco-n16c, before the mend: eco-n16a's database after its detour
  check of 9f8743b (4 nets over their limit routed again, -0.392 ns), the
  antenna session of 043699b (190 diodes on 105 nets) and the detour check
  of 9f8743b again (0 nets over their limit), 6 threads;
* run eco-n16b, after it: eco-n16's database after its first check (37
  nets routed again, 30 base routes kept, -0.324 ns), the antenna session
  of 043699b (190 diodes on 104 nets) and ``make eco-detour-check`` (2
  nets routed again, ``place15534/X``'s among them), 8 threads.

Each then ran ``make eco-final``, ``make eco-signoff`` and ``make
eco-checks``. Both changed 2,476 of the base's 84,959 cells (2.914%) and
left no barred cell.

=========================================== ========================= =========================
Figure                                      eco-n16c (before)         eco-n16b (after)
=========================================== ========================= =========================
Setup at ss, ECO's own timing               -0.497 ns (TNS -6.673)    -0.322 ns (TNS -1.613)
Setup at ss, sign-off                       -0.501 ns (31 endpoints)  -0.325 ns (9, TNS -1.634)
Hold at ss, tt, ff                          +0.186, +0.055, +0.049    +0.187, +0.055, +0.049
Port-register skew at ss                    0.481 ns (met)            0.515 ns (11 over)
Clock-pin slew at tt, ``dout1[21]``         426.9 ps, 22 pins over    430.9 ps, 22 pins over
``clock_free_leaf_71_2_net`` routed         1,276.3 um                1,281.1 um
Tree insertion, skew (eco-checks)           5.677, 1.692 ns           5.674, 1.702 ns
Router check, shorts                        1,329, 81                 1,492, 84
Antenna nets                                9                         7
DRC markers                                 1,012                     1,697
LVS shorts, macro-edge contacts             4, 7,406                  4, 7,667
Sign-off verdict                            SIGNOFF FAIL: port skew   SIGNOFF OPEN, 22 passed
                                            met under its pending row
=========================================== ========================= =========================

The mend takes 0.18 ns of the setup miss off on this base. The clock
figures move by a few picoseconds with the routes of other nets, and the
DRC count rises by 685 markers, 467 of them m1.2. The sign-off of eco-n16c
fails only because the ECO's pending row for the port-register skew has
nothing under it there (0.481 ns).

6.16 Not run
~~~~~~~~~~~~

The ECO has not run on a base whose detailed route ran to its end, and no
four-state run was made on a netlist (the four-state run is an RTL simulation, which the ECO does not
change).
