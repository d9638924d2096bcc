# ==============================================================================
# Makefile  Build, test and sign-off targets of fluting
# ==============================================================================

PYTHON ?= python3
CORES  ?= 8

# Toolchain order matters: the first of two modules with one name wins
RTL_FILES   = $(sort $(wildcard rtl/*.v))
MODEL_FILES = $(sort $(wildcard tb/models/*.v))

include flow/Makefile.inc

.PHONY: all lint cases cases-check check mutants fourstate ci signoff clean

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
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	sh scripts/ci.sh

clean:
	rm -rf build/*
