=====================================
Fluting-INC impulse and RFI canceller
=====================================

Integration datasheet
=====================

1 Block
-------

Fluting-INC is delivered as one flat sky130hd hard block with nine SRAM
macros inside. It has two asynchronous clocks, ``core_clk`` (75 MHz) and
``ahb_clk`` (50 MHz), one reset for each, a supply pair on the met5 straps of
its power grid, and signal pins on the west, east and north edges. The ports
and their budgets are those of the interface datasheet, section 2 (Ports).

The hand-off views are written from one database by ``make handoff`` into a
folder of their own. They are listed below.

================================ ============================ ===================================================
View                             File                         Source
================================ ============================ ===================================================
Layout                           ``fluting.gds``              Copy of the flow's GDS of the database
Abstract                         ``fluting.lef``              ``write_abstract_lef -bloat_occupied_layers``
Netlist                          ``fluting.v``                ``write_verilog``
Netlist with supplies            ``fluting.pwr.v``            ``write_verilog -include_pwr_gnd``
Parasitics, one file a corner    ``spef/fluting_CORNER.spef`` OpenRCX with the kit's rules for the corner
Constraints, one file a mode     ``sdc/fluting_MODE.sdc``     ``write_sdc`` after the project's constraints
Timing models, one file a corner ``lib/fluting_CORNER.lib``   ``write_timing_model`` in mode ``func``
Pin order                        ``pin_order.txt``            Pin positions of the database
================================ ============================ ===================================================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, and
the modes ``func`` and ``shift``.

2 Building the views
--------------------

The views are built by ``make handoff`` from the routed database of the flow.
The target ends with a check that every view exists and is not empty and that
neither SDC sources a file, names a path or keeps a Tcl variable. The
settings below select the database and the kit.

=================== ==================================================== ===============================================
Setting             Default                                              Meaning
=================== ==================================================== ===============================================
``HANDOFF_DB``      ``6_final.odb`` of the flow's results                Database
``HANDOFF_GDS``     GDS of the same name beside the database             Layout to copy
``HANDOFF_OUT``     ``build/handoff/base``                               Folder of the views
``HANDOFF_PLACED``  0                                                    1 for a placed database without routes
``HANDOFF_LIBERTY`` the kit's ``sky130_fd_sc_hd`` Liberty folder         Standard-cell Liberty of the three corners
``HANDOFF_LIB_SS``  ``sky130_fd_sc_hd__ss_100C_1v60.lib`` in that folder  Liberty of one corner (also ``_TT``, ``_FF``)
``HANDOFF_SETRC``   the platform's layer RC                              Wire RC of placement estimates
``HANDOFF_RCX``     the kit's OpenRCX rules                              Extraction rules (``max``, ``nom``, ``min``)
=================== ==================================================== ===============================================

``make handoff-eco`` builds the views of the kit-update ECO's database into
``build/handoff/eco`` with the derived Liberty, layer RC and extraction rules,
and takes the GDS of the ECO's final stage. ``make handoff-readback`` times
each mode at ss from the project's constraints and from the hand-off SDC and
fails if the worst setup or hold slack differs.

Each timing view is written in an OpenROAD session of its own, because with
several corners loaded a fast view takes the slow corner's clock-to-output.
The SRAM views are the flow's run-time copies of the kit's typical views.

3 Clocks
--------

Both clocks have a propagated tree inside the block. The periods are listed
below.

============ ===== ============ ============= =====================================
Clock        Edge  Period func  Period shift  Tree
============ ===== ============ ============= =====================================
``core_clk`` West  13.333 ns    40.0 ns       Trunk, five root gates, three stages
``ahb_clk``  North 20.0 ns      40.0 ns       Tree builder's tree of the AHB logic
============ ===== ============ ============= =====================================

The project's clock-tree report gives the figures below for ``core_clk`` at
ss with 5% derates and a clkbuf_8 driving the port, on the delivered final
databases of the eleventh pass and of its kit-update ECO (runs project-p14
and eco-project16, extracted parasitics) and after the tree step, which
the eleventh pass repeats from the fifth (run tree-p8, placement
parasitics).

========================================== ============= =============== ========== ==========
Quantity                                   project-p14   eco-project16     tree-p8    Limit
========================================== ============= =============== ========== ==========
Sinks                                      7,160         7,160           7,160
Latest arrival, insertion delay            5.223 ns      5.610 ns        4.003 ns   3.5 ns
Skew                                       1.436 ns      1.572 ns        0.575 ns   0.6 ns
========================================== ============= =============== ========== ==========

The clock nets are routed before the other nets, so the trunk and heads
keep off the macros; the route still adds 1.22 ns to the latest arrival,
the basis's port-1 read registers. The sign-off run measures the
port-register skew at 0.353 ns at ss, 0.201 ns at tt and 0.123 ns at ff on
the base (run signoff-p14), within the 0.5 ns limit, with the ingress's
tone input registers latest, and at 0.518 ns at ss on the ECO (run
eco-signoff16), over it.

The timing models of a database carry the latency that the top sees at each
clock port, without a driving cell. The clock-tree arcs of the models of the
delivered base (run handoff-p14, extracted parasitics of each corner) are
given below for the rising edge. Those of the ECO's models (run
eco-handoff16) were written but not read out; its insertion delay at ss is
the 5.610 ns above.

============ ============= ============= =============
Clock        ss min, max   tt min, max   ff min, max
============ ============= ============= =============
``core_clk`` 4.157, 5.365  2.287, 3.008  1.452, 1.900
``ahb_clk``  0.782, 0.835  0.448, 0.481  0.305, 0.328
============ ============= ============= =============

The figures are in ns. They rest on the typical-only SRAM views, so they
are estimates.

4 Resets
--------

The resets are active low and are listed below.

============== ============ ===================================================================
Reset          Clock        Behaviour
============== ============ ===================================================================
``core_rst_n`` asynchronous Asserted asynchronously in both domains, released through a
                            ``reset_sync`` in each clock
``ahb_rst_n``  ``ahb_clk``  Asserted asynchronously; ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_irq``
                            take their reset values at once. Released synchronously by the fabric,
                            timed as an AHB input (11 ns)
============== ============ ===================================================================

Both resets are asserted at power-up and can be released in either order. In
shift mode ``test_mode`` bypasses the reset synchronizers, and the tester
holds both resets high.

5 Supply
--------

The block has one supply pair, which is named as in the table below.

========= ====== =================================================================
Pin       Use    Shapes
========= ====== =================================================================
``vccd1`` POWER  met5 straps, 1.6 um wide, each from x = 10.12 to 2,240.20 um
``vssd1`` GROUND met5 straps, 1.6 um wide, interleaved with those of ``vccd1``
========= ====== =================================================================

met5 is horizontal, so the straps run along x and are spaced along y. Each
net has straps at a pitch of 27.2 um, so that a ``vccd1`` and a ``vssd1``
strap alternate every 13.6 um. The grid lays them from the core's lower edge
(y = 19.04 um) at an offset of 13.60 um. On the abstract of the delivered
base (run handoff-p14) ``vssd1`` has 62 straps with centres from y = 32.64
to 1,691.84 um and ``vccd1`` 61 with centres from y = 46.24 to 1,678.24 um.
Inside the block the met5 straps join met4 straps over the logic, the met1
rails of the rows and the met4 rings of every SRAM.

The top joins the block on met5. Its own met5 straps are laid over the
block's straps, at the same pitch and offset, so that they overlap the pin
shapes. The abstract obstructs met5 over the whole block apart from the pins,
so a top strap at another offset, or a wire to the ends of the straps,
breaks the obstruction. Static IR drop is signed off within 3% of the supply
from these pins inward, and the drop of the top's grid adds to it.

6 Keep-outs and routing layers
------------------------------

Signals inside the block are routed on met1 to met4, and met5 carries only
the power grid. The abstract obstructs every layer from li1 to met5 over the
block, apart from the pins, so the top routes no wire across it and reaches
only the edge pins and the met5 straps. On the abstract of the delivered
base (run handoff-p14) the block is 2,250.32 x 1,701.96 um, the die of the
specification's section 10.1, and the obstruction of every layer from nwell
to met5 is one rectangle from x = 0 to 2,250.32 um and y = 0.835 to
1,701.96 um. The south edge has no signal pin.

The signal pins are rectangles at the block's edge. Their layers and sizes
on the same abstract are listed below, with the size given along the edge
first.

===== ===== ============== ================================================
Edge  Layer Size (um)      Pins
===== ===== ============== ================================================
West  met3  0.30 x 0.80    Tone input, ``core_clk``, ``core_rst_n``, scan in
East  met3  0.30 x 0.80    Tone output, scan out
North met2  0.14 x 0.49    AHB-Lite slave with ``ahb_clk`` and ``ahb_rst_n``,
North met4  0.30 x 0.80    alternating between the two layers
South none                 No signal pins
===== ===== ============== ================================================

7 Pin order
-----------

``pin_order.txt`` lists every signal pin in the hand-off pin order of the
interface datasheet, section 9.1 (Order per edge), one line a pin with its
name, direction, edge, layer and the x and y of its centre in um, all read
from the database.

The datasheet gives the order in which the flow places the pins, each bus
from its highest bit. The hand-off step reports the count of pins off their
edge or out of order: on the delivered base (run handoff-p14) all 226 pins
are on their edge and in that order (0 and 0).

8 Timing views
--------------

The timing models are written in mode ``func`` with ``scan_en`` and
``test_mode`` held at 0. The constraints of each model are the functional
hand-off SDC without ``set_driving_cell``, because the model would otherwise
count the clock port's driving cell into every arc. The arcs include the
block's derates (5% on cells and wires, 10% on the SRAMs). Shift mode has no
model, and the top times it from the shift SDC on the block's netlist.

The views have these limits:

* The SRAM macros have a typical view only (1.8 V, 25 C), which every corner
  takes with a derate of 10%. Every figure that involves the macros is an
  estimate, at ss and ff above all.
* The flow holds the SRAMs' address, data, mask and control inputs to
  0.15 ns at ss, while their views are characterized up to 0.04 ns. The
  timing of these pins is extrapolated from the edge of the tables.
* On a routed database the parasitics of each corner are extracted again
  with the kit's OpenRCX rules (``max`` for ss, ``nom`` for tt, ``min`` for
  ff), since the flow's SPEF holds one corner. On a placed database the
  models and the constraints use placement estimates from the layer RC, and
  no SPEF is written.
* The port budgets count from the mean clock arrival. Each mode SDC names, as
  ``-reference_pin``, the register clock pin nearest that mean at all three
  corners, so the SDC applies only to this netlist and is read on the block
  flat.
* The SRAM derates name the lib cells of the SRAM libraries by library name
  (``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib`` and the 1 kbyte one),
  which the top must read under that name.

9 Verification of the views
---------------------------

The hand-off has run on the final database of the eleventh pass, inside the
build that the README reports, and on its kit-update ECO's, in the same
build folder after the ECO was run again (runs handoff-p14 and
eco-handoff16), neither signed off: ``make handoff`` and
``make handoff-eco`` wrote all 14 views of each, every timing model in a
session of its own for its corner, and the hand-off check passed on both.
``make handoff-readback`` on the base's views (run readback-p14) gave the
results below.

=============================================== ====================================================
Step                                            Result on the delivered base
=============================================== ====================================================
Abstract, netlists, GDS                         written
Pin order                                       226 pins, all on their edge and in order
Parasitics                                      extracted at ss, tt and ff, 24 to 27 s a corner
Mode SDCs                                       written, with case analysis, derates and every
                                                budget as a number
Timing models at ss, tt and ff                  written from the extracted parasitics
Hand-off check                                  PASS with 14 views
Read-back at ss, ``func``                       setup -0.379 ns, hold +0.292 ns from both SDCs
Read-back at ss, ``shift``                      setup +15.196 ns, hold +0.292 ns from both SDCs
=============================================== ====================================================

The read-back times the base with the hand-off's own extraction at ss, so
its setup differs from the sign-off's -0.383 ns (run signoff-p14). The
hand-off check fails with one model removed, on an SDC that sources a file
and on one that keeps a Tcl variable, and the read-back fails on a
functional SDC whose period was changed to 12.333 ns (-1.379 ns against
-0.379 ns), all on copies of these views (``make handoff-check-bad``, run
checkbad-p14).
No timing model has been compared with flat timing of the block at the
top, and the abstract has not been read by a top-level flow.
