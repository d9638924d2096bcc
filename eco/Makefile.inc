# ==============================================================================
# Makefile.inc  Derived kit for the kit-update ECO
# ==============================================================================

KIT_UPDATE ?= build/kit-update
KIT_ENV     = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)

.PHONY: kit-update kit-update-check

kit-update:
	$(KIT_ENV) $(PYTHON) eco/derive_kit.py $(KIT_UPDATE)
	$(KIT_ENV) $(PYTHON) eco/derive_kit.py --check $(KIT_UPDATE)

kit-update-check:
	$(KIT_ENV) $(PYTHON) eco/derive_kit.py --check $(KIT_UPDATE)

# ------------------------------------------------------------------------------
# ECO on the base database
# ------------------------------------------------------------------------------

ECO_BASE         ?= $(FLOW_RESULT)/6_final.odb
ECO_SDC          ?= $(basename $(ECO_BASE)).sdc
ECO_BUILD        ?= build/eco
ECO_RESULTS       = $(ECO_BUILD)/results
ECO_REPORTS       = $(ECO_BUILD)/reports
ECO_LOGS          = $(ECO_BUILD)/logs
ECO_THREADS      ?= 3
# Legalization and the new routes take slack from the setup repair's end,
# by an amount that depends on which nets are routed again. On the seventh
# pass's base the ECO ended at ss at -0.156 ns with no margin (repair's end
# +0.006, run eco-p10), -0.010 ns with 0.2 ns (+0.203, run eco-m2) and
# -0.214 ns with 0.3 ns (+0.252, run eco-m3), where a fit-engine flop's
# output net came out of the new route at 91 fF. The best of the three is
# kept.
ECO_SETUP_MARGIN ?= 0.2
ECO_HOLD_MARGIN  ?= 0.05
ECO_ROUTE_ROUNDS ?= 64
ECO_VARIANT      ?= eco
ECO_REPAIR_ANTENNAS ?= 1
ECO_BASE_DETOURS  = $(ECO_RESULTS)/eco_base_detours.txt

KIT_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_VIEWS   = ECO_LIBERTY=$(KIT_LIBERTY) ECO_SETRC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	ECO_RCX=$(PDK_ROOT)/sky130A/libs.tech/openlane
ECO_VIEWS   = ECO_LIBERTY=$(KIT_UPDATE)/lib ECO_SETRC=$(KIT_UPDATE)/platform/setRC.tcl ECO_RCX=$(KIT_UPDATE)/rcx
ECO_ENV     = FLUTING_VIEWS=$(FLOW_VIEWS) FLUTING_FLOW=$(CURDIR)/flow ECO_RESULTS=$(ECO_RESULTS) \
	ECO_REPORTS=$(ECO_REPORTS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_REPAIR_ANTENNAS=$(ECO_REPAIR_ANTENNAS) \
	ECO_BASE_DETOURS=$(ECO_BASE_DETOURS)
OPENROAD_ECO = openroad -exit -no_init -no_splash -threads $(ECO_THREADS)

ECO_SRAM_LIBS = $(foreach m,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8,$(FLOW_VIEWS)/$(m)_TT_1p8V_25C.lib)

.PHONY: eco-flow eco-route eco-route-repair eco-detour-check eco-check-detour-bad eco-check-banned eco-check-bad eco-check-frozen eco-check-frozen-bad eco-changes eco-base-slack \
	eco-final eco-signoff eco-checks

# Detour check of a routed ECO database (eco/eco_detours.tcl), in a session
# of its own: the database as it stands is kept as $(1).odb and checked,
# and the result written as eco.odb; the log is detours_$(2).log. Detours
# left after its route inside their pins' box (widened by one gcell) are
# checked again in a second session, on a copy kept as $(1)_wide.odb, with
# the box widened by four gcells; a detour left there stops the ECO.
ECO_DETOURS_LEFT = $(ECO_RESULTS)/eco_detours_left.txt
define eco_detour_session
$(ECO_ENV) $(ECO_VIEWS) ECO_DATABASE=$(ECO_RESULTS)/$(1).odb ECO_SDC=$(ECO_RESULTS)/eco.sdc \
	ECO_DETOUR_STEP="$(3)" ECO_DETOUR_WIDEN=$(4) ECO_DETOUR_LAST=$(5) ECO_DETOURS_LEFT=$(ECO_DETOURS_LEFT) \
	$(OPENROAD_ECO) eco/eco_detours.tcl > $(ECO_LOGS)/detours_$(2).log 2>&1 \
	|| { tail -n 20 $(ECO_LOGS)/detours_$(2).log; exit 1; }; \
	grep "^Detour\|^After\|^Corner\|^Time" $(ECO_LOGS)/detours_$(2).log
endef
define eco_detours
cp $(ECO_RESULTS)/eco.odb $(ECO_RESULTS)/$(1).odb && \
	$(call eco_detour_session,$(1),$(2),$(3),1,0) && \
	if [ -f $(ECO_DETOURS_LEFT) ]; then \
		cp $(ECO_RESULTS)/eco.odb $(ECO_RESULTS)/$(1)_wide.odb && \
		$(call eco_detour_session,$(1)_wide,$(2)_wide,$(3) and its detour route,4,1); \
	fi
endef

# Barred cells replaced, timing repaired at all three corners, new and
# resized cells legalized, touched nets routed again (eco-route); then the
# checks and repairs of the routes (eco-route-repair)
eco-flow: flow-views
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory eco-route-repair

eco-route: flow-views
	test -f $(KIT_UPDATE)/derived.txt || $(MAKE) --no-print-directory kit-update
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_ENV) $(ECO_VIEWS) ECO_DATABASE=$(ECO_BASE) ECO_SDC=$(ECO_SDC) \
		$(OPENROAD_ECO) eco/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
		|| { tail -n 20 $(ECO_LOGS)/eco.log; exit 1; }
	cp $(ECO_SDC) $(ECO_RESULTS)/eco.sdc
	grep "^Database\|^Barred\|^Replaced\|^After\|^Base database\|^Corner\|^Nets touched\|^Routing\|^Time" $(ECO_LOGS)/eco.log

# On the database that eco-route wrote, each in a session of its own: the
# base's own detours listed, the detour check, the antenna repair, and the
# detour check again; then the barred cells and the changes counted
eco-route-repair: flow-views
	test -f $(ECO_RESULTS)/eco.odb -a -f $(ECO_RESULTS)/eco.sdc
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_REPORTS)/eco_detours.rpt
	ECO_DATABASE=$(ECO_BASE) ECO_BASE_DETOURS=$(ECO_BASE_DETOURS) \
		$(OPENROAD_ECO) eco/eco_base_routes.tcl > $(ECO_LOGS)/base_routes.log 2>&1 \
		|| { tail -n 20 $(ECO_LOGS)/base_routes.log; exit 1; }
	grep "^Base routes" $(ECO_LOGS)/base_routes.log
	$(call eco_detours,eco_routed,route,the route of the touched nets)
	if [ "$(ECO_REPAIR_ANTENNAS)" != 0 ]; then \
		cp $(ECO_RESULTS)/eco.odb $(ECO_RESULTS)/eco_unrepaired.odb && \
		$(ECO_ENV) $(ECO_VIEWS) ECO_DATABASE=$(ECO_RESULTS)/eco_unrepaired.odb ECO_SDC=$(ECO_RESULTS)/eco.sdc \
			$(OPENROAD_ECO) eco/eco_antennas.tcl > $(ECO_LOGS)/eco_antennas.log 2>&1 \
			|| { tail -n 20 $(ECO_LOGS)/eco_antennas.log; exit 1; }; \
		grep "^Antenna\|^After\|^Corner\|^Time" $(ECO_LOGS)/eco_antennas.log; \
	else \
		echo "Antenna repair skipped (ECO_REPAIR_ANTENNAS=0)"; \
	fi
	if [ "$(ECO_REPAIR_ANTENNAS)" != 0 ]; then \
		$(call eco_detours,eco_antenna_routed,antennas,the antenna repair's route); \
	fi
	$(MAKE) --no-print-directory eco-check-banned eco-changes

# The detour check alone on $(ECO_RESULTS)/eco.odb, whose eco.sdc and
# eco_base_detours.txt lie beside it; ECO_DETOUR_STEP names the route it
# follows
ECO_DETOUR_STEP ?= a route
eco-detour-check: flow-views
	test -f $(ECO_RESULTS)/eco.odb -a -f $(ECO_RESULTS)/eco.sdc -a -f $(ECO_BASE_DETOURS)
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_REPORTS)/eco_detours.rpt
	$(call eco_detours,eco_checked,check,$(ECO_DETOUR_STEP))

# The check must route again a clock net that eco/unit/make_detour_bad.tcl
# sends round a column 300 um west of its pins on a copy of the routed ECO
# database: the clock net of the basis's port-1 read register dout1[21],
# whose clkbuf_16 driver has a capacitance limit of about 1.5 pF. The check
# must list the net as a detour and leave none.
ECO_DETOUR_BAD     = $(ECO_BUILD)/bad/detour
ECO_DETOUR_BAD_PIN ?= u_basis.dout1[21]$$_DFFE_PP_/CLK
eco-check-detour-bad:
	mkdir -p $(ECO_DETOUR_BAD)/results $(ECO_DETOUR_BAD)/logs
	FLUTING_FLOW=$(CURDIR)/flow DETOUR_BAD_SOURCE=$(ECO_RESULTS)/eco.odb DETOUR_BAD_PIN='$(ECO_DETOUR_BAD_PIN)' \
		DETOUR_BAD_WEST=300 DETOUR_BAD_DATABASE=$(ECO_DETOUR_BAD)/results/eco.odb ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
		$(OPENROAD_ECO) eco/unit/make_detour_bad.tcl > $(ECO_DETOUR_BAD)/logs/make_detour_bad.log 2>&1 \
		|| { tail -n 20 $(ECO_DETOUR_BAD)/logs/make_detour_bad.log; exit 1; }
	grep "^Net " $(ECO_DETOUR_BAD)/logs/make_detour_bad.log
	cp $(ECO_RESULTS)/eco.sdc $(ECO_BASE_DETOURS) $(ECO_DETOUR_BAD)/results/
	$(MAKE) --no-print-directory eco-detour-check ECO_BUILD=$(ECO_DETOUR_BAD) ECO_DETOUR_STEP="a clock net's route round a column"
	net=$$(sed -n 's/^Net \([^:]*\): routed .* pins.*/\1/p' $(ECO_DETOUR_BAD)/logs/make_detour_bad.log | head -n 1); \
		grep -F "DETOUR net $$net (CLOCK" $(ECO_DETOUR_BAD)/reports/eco_detours.rpt

# Any database or netlist: make eco-check-banned ECO_CHECK=FILE
ECO_CHECK ?= $(ECO_RESULTS)/eco.odb
eco-check-banned:
	mkdir -p $(ECO_LOGS)
	ECO_CHECK_FILE=$(ECO_CHECK) $(OPENROAD_ECO) eco/check_banned.tcl > $(ECO_LOGS)/check_banned.log 2>&1; \
		status=$$?; grep -v "^\[INFO" $(ECO_LOGS)/check_banned.log; exit $$status

# The check must fail on the ECO netlist with one cell put back to a barred
# master, and on a file that is missing
eco-check-bad:
	mkdir -p $(ECO_BUILD)/bad
	sed '0,/^ *sky130_fd_sc_hd__dlymetal6s6s_1 /s//  sky130_fd_sc_hd__dlygate4sd3_1 /' $(ECO_RESULTS)/eco.v \
		> $(ECO_BUILD)/bad/one_barred.v
	test "$$(grep -c dlygate4sd3_1 $(ECO_BUILD)/bad/one_barred.v)" = 1
	! $(MAKE) --no-print-directory eco-check-banned ECO_CHECK=$(ECO_BUILD)/bad/one_barred.v
	! $(MAKE) --no-print-directory eco-check-banned ECO_CHECK=$(ECO_BUILD)/bad/missing.odb

eco-changes:
	mkdir -p $(ECO_REPORTS)
	ECO_BASE_DATABASE=$(ECO_BASE) ECO_DATABASE=$(ECO_RESULTS)/eco.odb ECO_CHANGED_CELLS=$(ECO_REPORTS)/changed_cells.txt \
		$(OPENROAD_ECO) eco/report_changes.tcl > $(ECO_REPORTS)/changes.txt 2>&1 \
		|| { tail -n 5 $(ECO_REPORTS)/changes.txt; exit 1; }
	grep -v "^\[" $(ECO_REPORTS)/changes.txt

# Macro placement and each scan flop's predecessor, which [frozen] of the
# sign-off does not hold, against the base
ECO_FROZEN ?= $(ECO_RESULTS)/eco.odb
eco-check-frozen:
	mkdir -p $(ECO_LOGS)
	ECO_BASE_DATABASE=$(ECO_BASE) ECO_DATABASE=$(ECO_FROZEN) $(OPENROAD_ECO) eco/check_frozen.tcl \
		> $(ECO_LOGS)/check_frozen.log 2>&1; status=$$?; grep -v "^\[INFO" $(ECO_LOGS)/check_frozen.log; exit $$status

# The check must fail on the ECO database with one macro moved by a site,
# with two scan inputs swapped, and on a missing database
eco-check-frozen-bad:
	mkdir -p $(ECO_BUILD)/bad
	for kind in macro chain; do \
		FROZEN_BAD_SOURCE=$(ECO_FROZEN) FROZEN_BAD_KIND=$$kind FROZEN_BAD_DATABASE=$(ECO_BUILD)/bad/frozen_$$kind.odb \
			$(OPENROAD_ECO) eco/unit/make_frozen_bad.tcl > $(ECO_LOGS)/make_frozen_$$kind.log 2>&1 || exit 1; \
		! $(MAKE) --no-print-directory eco-check-frozen ECO_FROZEN=$(ECO_BUILD)/bad/frozen_$$kind.odb || exit 1; \
	done
	! $(MAKE) --no-print-directory eco-check-frozen ECO_FROZEN=$(ECO_BUILD)/bad/missing.odb

# The base under the kit's Liberty, with the kit's and the derived wire
# capacitance. Barred cells have no timing in the derived Liberty.
eco-base-slack: flow-views
	mkdir -p $(ECO_BUILD)/base-kit $(ECO_BUILD)/base-derived-rc $(ECO_LOGS)
	$(ECO_ENV) $(KIT_VIEWS) ECO_RESULTS=$(ECO_BUILD)/base-kit ECO_DATABASE=$(ECO_BASE) ECO_SDC=$(ECO_SDC) \
		$(OPENROAD_ECO) eco/eco_slack.tcl > $(ECO_LOGS)/base_kit.log 2>&1 \
		|| { tail -n 20 $(ECO_LOGS)/base_kit.log; exit 1; }
	$(ECO_ENV) $(KIT_VIEWS) ECO_SETRC=$(KIT_UPDATE)/platform/setRC.tcl ECO_RCX=$(KIT_UPDATE)/rcx \
		ECO_RESULTS=$(ECO_BUILD)/base-derived-rc ECO_DATABASE=$(ECO_BASE) ECO_SDC=$(ECO_SDC) \
		$(OPENROAD_ECO) eco/eco_slack.tcl > $(ECO_LOGS)/base_derived_rc.log 2>&1 \
		|| { tail -n 20 $(ECO_LOGS)/base_derived_rc.log; exit 1; }
	grep "^Corner" $(ECO_LOGS)/base_kit.log $(ECO_LOGS)/base_derived_rc.log

# Fill, final report and GDS of the routed ECO database by the flow's own
# final stage, in a variant of its own with the derived views
eco-final: flow-views flow-layers
	mkdir -p $(FLOW_WORK)/results/sky130hd/fluting/$(ECO_VARIANT)
	cp $(ECO_RESULTS)/eco.odb $(FLOW_WORK)/results/sky130hd/fluting/$(ECO_VARIANT)/5_route.odb
	cp $(ECO_RESULTS)/eco.sdc $(FLOW_WORK)/results/sky130hd/fluting/$(ECO_VARIANT)/5_route.sdc
	# The sign-off proves the ECO's netlist against the base's synthesis
	cp $(FLOW_RESULT)/1_2_yosys.v $(FLOW_WORK)/results/sky130hd/fluting/$(ECO_VARIANT)/1_2_yosys.v
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) \
		LIB_FILES=$(CURDIR)/$(KIT_UPDATE)/platform/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
		SLOW_LIB_FILES="$(CURDIR)/$(KIT_UPDATE)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_SRAM_LIBS)" \
		FAST_LIB_FILES="$(CURDIR)/$(KIT_UPDATE)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ECO_SRAM_LIBS)" \
		RCX_RULES=$(CURDIR)/$(KIT_UPDATE)/platform/rcx_patterns.rules \
		LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_UPDATE)/platform/setRC.tcl \
		do-finish do-gds

# Sign-off of the ECO database against the derived kit, with the base as
# the frozen start
ECO_SIGNOFF_OUT ?= build/signoff/fluting-eco
eco-signoff:
	signoff run signoff/fluting-eco.toml -D results=$(FLOW_WORK)/results/sky130hd/fluting/$(ECO_VARIANT) \
		--out $(ECO_SIGNOFF_OUT) -j $(CORES)

# The project's own targets on the final ECO database: no barred cell, the
# frozen state, the share changed, a pattern shifted through every scan
# chain of the ECO's netlist, and the tree, SRAM pins, hold buffers and idle
# power as on the base
ECO_FINAL = $(FLOW_WORK)/results/sky130hd/fluting/$(ECO_VARIANT)
eco-checks:
	status=0; \
	$(MAKE) --no-print-directory eco-check-banned ECO_CHECK=$(ECO_FINAL)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory eco-check-frozen ECO_FROZEN=$(ECO_FINAL)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory eco-changes || status=1; \
	sh scripts/scan_shift.sh $(ECO_FINAL)/6_final.odb $(FLOW_RESULT)/scan_chains.txt \
		$(ECO_BUILD)/scan-shift || status=1; \
	for check in flow-clock-tree flow-sram-pins flow-hold-buffers power-idle; do \
		$(MAKE) --no-print-directory $$check FLOW_RESULT=$(ECO_FINAL) FLOW_LOGS=$(ECO_LOGS) \
			POWER_IDLE_OUT=$(ECO_BUILD)/power-idle || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Barred-cell block
# ------------------------------------------------------------------------------

ECO_UNIT         ?= build/eco-unit
ECO_UNIT_LIBERTY  = $(KIT_LIBERTY)/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: eco-unit

# One cell of each barred family through eco-flow, proved equal to the
# original netlist; a mux tree with a swapped select must fail the proof.
# The hold-buffer report must count both dlymetal6s6s_1 stages that replace
# hold7; on this small block the hold buffers' share is over its limit, so
# the report's FAIL verdict is expected.
eco-unit:
	mkdir -p $(ECO_UNIT)
	ECO_UNIT_LIBERTY=$(ECO_UNIT_LIBERTY) ECO_UNIT_DATABASE=$(ECO_UNIT)/barred.odb FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD_ECO) eco/unit/make_barred.tcl > $(ECO_UNIT)/make_barred.log 2>&1 \
		|| { tail -n 20 $(ECO_UNIT)/make_barred.log; exit 1; }
	$(MAKE) --no-print-directory eco-flow ECO_BASE=$(ECO_UNIT)/barred.odb ECO_SDC=eco/unit/barred.sdc \
		ECO_BUILD=$(ECO_UNIT)/eco > $(ECO_UNIT)/eco-flow.log 2>&1 || { tail -n 20 $(ECO_UNIT)/eco-flow.log; exit 1; }
	grep "^Replaced\|^Barred\|^BARRED" $(ECO_UNIT)/eco-flow.log
	sh eco/unit/equivalence.sh $(ECO_UNIT_LIBERTY) eco/unit/barred.v $(ECO_UNIT)/eco/results/eco.v
	sed '/sky130_fd_sc_hd__mux2_1 u_mux4 (/,/X(m4)/s/\.S(s1)/.S(s0)/' $(ECO_UNIT)/eco/results/eco.v > $(ECO_UNIT)/miswired.v
	! cmp -s $(ECO_UNIT)/eco/results/eco.v $(ECO_UNIT)/miswired.v
	! sh eco/unit/equivalence.sh $(ECO_UNIT_LIBERTY) eco/unit/barred.v $(ECO_UNIT)/miswired.v
	FLUTING_ODB=$(ECO_UNIT)/eco/results/eco.odb $(OPENROAD_CHECK) scripts/report_hold_buffers.tcl \
		> $(ECO_UNIT)/hold_buffers.log 2>&1 || grep -q "^FAIL: hold buffers take" $(ECO_UNIT)/hold_buffers.log
	grep "^Hold buffers\|dlymetal6s6s_1" $(ECO_UNIT)/hold_buffers.log
	test "$$(awk '$$1 == "sky130_fd_sc_hd__dlymetal6s6s_1" {print $$2}' $(ECO_UNIT)/hold_buffers.log)" = 2
