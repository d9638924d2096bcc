# ==============================================================================
# config.mk  OpenROAD flow settings for fluting on sky130hd
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = fluting
export DESIGN_NICKNAME = fluting
export PLATFORM        = sky130hd

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export FLUTING_FLOW   = $(PROJECT_DIR)/flow

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow times the functional clocks with scan_en and test_mode free.
# It copies the SDC into its results, so the folder is named, and the scan
# and tree steps read the original again by its own name.
export SDC_FILE            = $(PROJECT_DIR)/constraints/fluting_func.sdc
export FLUTING_SDC         = $(SDC_FILE)
export FLUTING_CONSTRAINTS = $(PROJECT_DIR)/constraints
export FLUTING_TEST_FREE   = 1

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Run-time copies of the SRAM views, made by flow/sram_views.tcl
export FLUTING_VIEWS ?= $(PROJECT_DIR)/build/flow/views

SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_KIT    = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIBS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(FLUTING_VIEWS)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(FLUTING_VIEWS)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(m).gds)

# The SRAMs have a typical view only, which both corners take
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Booth multipliers, with the kit's full and half adders in their trees and
# in the Kogge-Stone final adders. Without the Booth pass the adder map left
# ripple chains in the array multipliers (-11.7 ns placed, run synth-v2), and
# without the adder map every full adder became about ten NAND2 and inverter
# cells (97,096 cells against 58,318, runs synth-ref and synth-bfa).
export ABC_AREA   = 1
export SYNTH_ARGS = -noabc -booth

# ABC sees only the typical library. The slow corner is about 1.95 times
# slower, so 13.333 ns there is near 6.5 ns at typical after margins.
export ABC_CLOCK_PERIOD_IN_PS = 6500

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline frozen at the RTL freeze (4d0947e). flow/floorplan.tcl sizes the
# core from the synthesized cell area only where no outline is given, and
# the Booth netlist would shrink it to 2,212.60 x 1,688.36 um.
export DIE_AREA  = 0 0 2250.32 1701.96
export CORE_AREA = 10.12 19.04 2240.20 1691.84

export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/post_floorplan.tcl
export IO_CONSTRAINTS      = $(PROJECT_DIR)/flow/pins.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/check_grid.tcl

export PWR_NETS_VOLTAGES = vccd1 1.8
export GND_NETS_VOLTAGES = vssd1 0.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55

# Left to itself, port buffering picks clkdlybuf4s15_1, a delay cell
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4

export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_DIR)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/check_place.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The core clock tree is built by flow/clock_tree.tcl: the trunk, the five
# gates at the root and a branch of four buffer stages behind each gate. The
# tree builder only makes the AHB tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export CTS_ARGS    = -clk_nets ahb_clk -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 24 -sink_clustering_max_diameter 100 \
	-buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Port budgets follow the tree, so timing repair runs after the SDC is
# read again with the tree in place
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts.tcl

# The flow repairs hold at ss and ff only. At 0.1 ns the routed design met
# hold at both (+0.249 and +0.049 ns) but missed it at tt by 0.020 ns on
# seven in_sos paths, whose tt slack ran 0.069 ns under the ff slack (run
# signoff-p10). The margin covers that difference with the same 0.05 ns
# that the detailed route took off ff.
export HOLD_SLACK_MARGIN      = 0.15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met1

# Global routing goes on with what overflow is left, so that the detailed
# router and the sign-off's router check judge it. The overflow of each run
# is in the congestion report and its record. Fifteen extra rounds against
# overflow: on the tree of the third pass the overflow was 7,095 after five
# rounds, 5,146 of it in tiles over the macros, where the detailed router
# can only short against the macros' obstructions. Fifteen rounds left
# 2,823 (1,297 over the macros) and 30 or 60 rounds more again, 6,154 and
# 4,249 (runs grt-p5cts, grt-g15, grt-g30 and grt-g60, record route-pass4).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -verbose -allow_congestion

# Repair after global routing, on global-route parasitics: slew,
# capacitance, setup and hold are repaired before the detailed route, since
# the repair on the routed database is skipped over 1,000 router markers.
# Its buffers on routes over the macros or along the die's margin are moved
# off them before each legalization (flow/off_macros.tcl); without that the
# detailed placer stopped the step (DPL-0036, runs route-fb and grt-rep1).
# The incremental routes take -allow_congestion in flow/global_route.tcl.
export SKIP_INCREMENTAL_REPAIR = 0

# The detailed router runs to its own end. The first pass stopped it after
# three rounds on a global route that overflowed by 45,296, with 237,001
# violations left (record signoff-pass1).
# Clock nets are routed first, alone, and the other nets around them
# (flow/global_route.tcl): at global-route parasitics the tree's insertion
# fell from 5.985 to 4.752 ns, its skew from 2.177 to 1.006 ns and setup at
# ss from -2.233 to -1.205 ns, for 3,559 of overflow against 2,775 (runs
# grt-p7 and grt-cf, record route-pass5).
export FLUTING_CLOCK_FIRST   = 1
export FASTROUTE_TCL         = $(PROJECT_DIR)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route.tcl

# Antennas are repaired on the detailed routes, once, followed by one more
# detailed route. Repair at global route (-iterations 5 -ratio_margin 30)
# found 1,838 violations on the estimated routes and put in 489 jumpers and
# 6,151 diodes, and its incremental route had not ended after 60 minutes
# (run route-fb). After global routing the violations are only reported.
# The repair after the detailed route is flow/route_antennas_drt.tcl in
# place of the flow's own, which lost a full route to a diode that cannot
# be legalized (runs drt-full and ant-p8); SKIP_ANTENNA_REPAIR_POST_DRT
# still turns it off.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_DIR)/flow/route_antennas.tcl
export POST_DETAIL_ROUTE_TCL        = $(PROJECT_DIR)/flow/route_antennas_drt.tcl

# Hold margin of the repair on the routed database (flow/eco_timing.tcl),
# over the sign-off's 0.05 ns hold uncertainty
export FLUTING_ECO_HOLD_MARGIN = 0.05

# Rounds of the detailed router after that repair, which routes the touched
# nets and works again on any violation that is left, up to the router's
# own default of 64
export FLUTING_ECO_ROUTE_ROUNDS = 64

# The repair runs only where the router's report lists at most this many
# markers; on a dirtier layout the routed database goes on unchanged. The
# report lists fewer markers than the router counts violations (22,449
# against 237,001 on the first pass, record signoff-pass1).
export FLUTING_ECO_MAX_VIOLATIONS = 1000

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

# Metal fill streams through a run-time copy of the KLayout technology,
# made by flow/final_layers.tcl, which maps it to the kit's fill layers
export USE_FILL                   = 1
override export KLAYOUT_TECH_FILE = $(FLUTING_VIEWS)/sky130hd_fill.lyt
export POST_FINAL_REPORT_TCL      = $(PROJECT_DIR)/flow/final_report.tcl
