# ==============================================================================
# Makefile  Build, test and sign-off targets of fluting
# ==============================================================================

PYTHON ?= python3
CORES  ?= 8

# Toolchain order matters: the first of two modules with one name wins
RTL_FILES   = $(sort $(wildcard rtl/*.v))
MODEL_FILES = $(sort $(wildcard tb/models/*.v))

include flow/Makefile.inc
include eco/Makefile.inc
include handoff/Makefile.inc

.PHONY: all lint cases cases-check check mutants fourstate scan-check scan-shift ci signoff signoff-checks clean

all: check

# ------------------------------------------------------------------------------
# RTL and testbench
# ------------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-fatal -Irtl -Itb/models $(RTL_FILES) $(MODEL_FILES) --top-module fluting

cases:
	$(PYTHON) tests/generate_cases.py

# The committed cases must equal a fresh run of their generator
cases-check:
	rm -rf build/cases-check
	$(PYTHON) tests/generate_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check

check:
	signoff run signoff/fluting.toml --only lock,design,bench --out build/signoff/check -j $(CORES)

mutants:
	signoff run signoff/fluting.toml --only mutants --out build/signoff/mutants -j $(CORES)

fourstate:
	sh scripts/fourstate.sh build/fourstate

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains traced from each scan_out back to its scan_in against the stitched order
scan-check: flow-place
	mkdir -p build/scan-check
	FLUTING_ODB=$(FLOW_RESULT)/3_place.odb FLUTING_SCAN_CHAINS=$(FLOW_RESULT)/scan_chains.txt \
		FLUTING_NETLIST=build/scan-check/netlist.v \
		openroad -exit -no_init -no_splash scripts/scan_shift_trace.tcl > build/scan-check/trace.log 2>&1 \
		|| { tail -n 20 build/scan-check/trace.log; exit 1; }
	grep "^Chain" build/scan-check/trace.log

# Pattern shifted through every chain of a stage's netlist: the placed one by
# default, the final one in the full sign-off
SCAN_STAGE ?= 3_place
scan-shift: flow-place
	sh scripts/scan_shift.sh $(FLOW_RESULT)/$(SCAN_STAGE).odb $(FLOW_RESULT)/scan_chains.txt build/scan-shift

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# Rebuilds the base to GDS and runs every check of the sign-off command and
# the project's own scripts on it, then does the same for the kit-update ECO
# on the base database, and writes the hand-off views of both. The stages
# after placement start from the previous stage's results, so a clean build
# runs them in this order. The base's checks and hand-off views read only
# the base's results, so they run beside the ECO, on CHECK_CORES threads,
# with their output in build/signoff-base.log, which is printed once both
# have ended. The checks run whatever the verdicts before them, and the
# target fails if any of them fails.
CHECK_CORES ?= 4
signoff:
	$(MAKE) --no-print-directory flow-place FLOW_CORES=$(CORES)
	$(MAKE) --no-print-directory flow-cts FLOW_CORES=$(CORES)
	$(MAKE) --no-print-directory flow-route FLOW_CORES=$(CORES)
	$(MAKE) --no-print-directory flow-eco FLOW_CORES=$(CORES)
	$(MAKE) --no-print-directory flow-final FLOW_CORES=$(CORES)
	$(MAKE) --no-print-directory flow-gds FLOW_CORES=$(CORES)
	status=0; \
	( base=0; \
	  $(MAKE) --no-print-directory signoff-checks CORES=$(CHECK_CORES) || base=1; \
	  $(MAKE) --no-print-directory handoff HANDOFF_THREADS=$(CHECK_CORES) || base=1; \
	  exit $$base ) > build/signoff-base.log 2>&1 & base_job=$$!; \
	{ $(MAKE) --no-print-directory kit-update && \
	  $(MAKE) --no-print-directory eco-flow ECO_THREADS=$(CORES) && \
	  $(MAKE) --no-print-directory eco-final FLOW_CORES=$(CORES) && \
	  ( eco=0; \
	    $(MAKE) --no-print-directory eco-signoff || eco=1; \
	    $(MAKE) --no-print-directory eco-checks || eco=1; \
	    $(MAKE) --no-print-directory handoff-eco HANDOFF_THREADS=$(CORES) || eco=1; \
	    exit $$eco ); } || status=1; \
	wait $$base_job || status=1; \
	cat build/signoff-base.log; \
	exit $$status

# The checks of the full sign-off on the results as they stand
signoff-checks:
	status=0; \
	signoff run signoff/fluting.toml --out build/signoff/fluting -j $(CORES) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=6_final || status=1; \
	for check in fourstate flow-check-floorplan flow-clock-tree flow-sram-pins flow-hold-buffers power-idle; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	sh scripts/ci.sh

clean:
	rm -rf build/*
