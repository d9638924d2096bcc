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
kit's slow Liberty gives 428. The derived layer RC and rules have not yet been used in an
extraction or a timing run.
