# ----------------------------------------------------------------------------
# Makefile
# Builds, tests and checks the edgel linker
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= build

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK_HOME) \
       OPENROAD_EXE=$(shell command -v openroad) \
       OPENSTA_EXE=$(shell command -v sta) \
       YOSYS_EXE=$(shell command -v yosys)

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/edgel_linker/base

.PHONY: all cases bench assert-bench function synth floorplan place check-floorplan early ci clean

all: place

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

check-floorplan: place
	python3 scripts/check_floorplan.py --config flow/config.mk --results $(RESULTS)

# ============================================================================
# Verification
# ============================================================================

SIGNOFF = signoff run signoff/edgel_linker.toml -j $(NUM_JOBS)
NUM_JOBS ?= 4
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CASES = $(shell python3 -c "import json; print(' '.join(arg.split('=')[1] for arg in json.load(open('design.json'))['bench']['plusargs']))")

cases:
	python3 tests/gen_cases.py

bench: cases
	$(SIGNOFF) --only lock,design,bench --out $(WORK_HOME)/signoff-bench

# The bench again with the RTL's assertions active, which hold the merge test's multicycle path.
# It takes the macro and cell models that the bench check wrote.
assert-bench: function
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module edgel_linker_tb \
	  --Mdir $(WORK_HOME)/assert-bench -o bench -Itb -Irtl \
	  $(WORK_HOME)/signoff-function/bench/models.sv $(RTL_FILES) tb/edgel_linker_tb.sv > $(WORK_HOME)/assert-bench.log 2>&1
	for name in $(CASES); do \
	  $(WORK_HOME)/assert-bench/bench +test=$$name +period_ns=8.474 | grep -v '^- ' | tail -1 | tee $(WORK_HOME)/assert-$$name.log; \
	  tail -1 $(WORK_HOME)/assert-$$name.log | grep -qx 'BENCH PASS' || exit 1; \
	done

function: cases
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(WORK_HOME)/signoff-function

early: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb

# ============================================================================
# Continuous integration
# ============================================================================

ci: function assert-bench place early check-floorplan

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects
