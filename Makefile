# ----------------------------------------------------------------------------
# Makefile
# Builds, tests and checks the edgel linker
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow

# ============================================================================
# Grades
# ============================================================================

# Release 1.1 (118 MHz) by default; GRADE=125 selects the 125 MHz grade, with
# its own configuration, constraints, sign-off levels and build folder, for
# every target below. The two grades share the RTL, the scripts and
# tests/cases, which each bench target writes afresh at its grade's period,
# so run one grade's bench or sign-off at a time in one checkout.
GRADE ?=
BUILD ?= build
ifeq ($(GRADE),)
  WORK_HOME    = $(BUILD)
  CONFIG       = flow/config.mk
  CONFIGS      = flow/config.mk
  SDC          = flow/constraints/edgel_linker.sdc
  LEVEL        = edgel_linker
  CORE_PERIOD  = 8.474
  LAYER_RC     = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  STAGE_INPUTS =
else ifeq ($(GRADE),125)
  WORK_HOME    = $(BUILD)/g125
  CONFIG       = flow/g125/config.mk
  CONFIGS      = flow/config.mk flow/g125/config.mk
  SDC          = flow/g125/edgel_linker_125.sdc
  LEVEL        = edgel_linker_125
  CORE_PERIOD  = 8.0
  LAYER_RC     = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  STAGE_INPUTS = --swap 'flow/constraints/*.sdc=$(SDC)' --add floorplan=flow/g125/floorplan.tcl \
                 --add cts=flow/g125/clock.tcl --add route=flow/g125/route.tcl --add route=flow/g125/layer_rc.tcl
else
  $(error GRADE is empty for release 1.1 or 125 for the 125 MHz grade, not $(GRADE))
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(CONFIG) \
       WORK_HOME=$(WORK_HOME) \
       OPENROAD_EXE=$(shell command -v openroad) \
       OPENSTA_EXE=$(shell command -v sta) \
       YOSYS_EXE=$(shell command -v yosys)

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/edgel_linker/base

.PHONY: all cases bench assert-bench function synth floorplan place_gp place cts route_gr route eco eco_final finish check-floorplan \
        check-clock-tree scan-shift loop-slack placement-timing views eco-synth eco-revision reset-xcheck early signoff signoff-base \
        signoff-eco ci ci-steps clean

all: mend

# ============================================================================
# Flow
# ============================================================================

# The layout is built from the layout RTL, which is the tree's RTL with the
# input stage's change (eco/input_stage.patch) taken back out. The change is
# then made by a functional ECO on the layout's final database (target mend),
# whose result is the signed-off base. A hunk that needs fuzz or lands at an
# offset fails the target. Files are rewritten only when their content
# changes, because stage digests may be read beside this target.
LAYOUT_RTL       = $(WORK_HOME)/layout-rtl
LAYOUT_RTL_FILES = $(addprefix $(LAYOUT_RTL)/,$(sort $(wildcard rtl/*.sv)))

.PHONY: layout-rtl
layout-rtl:
	@mkdir -p $(LAYOUT_RTL)/rtl && fresh=$$(mktemp -d $(abspath $(WORK_HOME))/layout-rtl.XXXXXX) || exit 1; \
	mkdir -p $$fresh/rtl && cp rtl/*.sv $$fresh/rtl/ || { rm -rf $$fresh; exit 1; }; \
	if ! patch -d $$fresh -p1 --reverse --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/input_stage.patch \
	       > $$fresh/patch.log 2>&1 || grep -Eiq 'offset|fuzz|reject|fail' $$fresh/patch.log \
	       || ls $$fresh/rtl/*.rej $$fresh/rtl/*.orig > /dev/null 2>&1; then \
	  cat $$fresh/patch.log; rm -rf $$fresh; echo "layout-rtl: eco/input_stage.patch does not come out of rtl/"; exit 1; \
	fi; \
	for file in $$fresh/rtl/*.sv; do \
	  cmp -s $$file $(LAYOUT_RTL)/rtl/$$(basename $$file) || cp $$file $(LAYOUT_RTL)/rtl/; \
	done; \
	for file in $(LAYOUT_RTL)/rtl/*.sv; do \
	  [ -f $$fresh/rtl/$$(basename $$file) ] || rm -f $$file; \
	done; \
	rm -rf $$fresh

# A stage runs again only when the content of its inputs changed, so a fresh
# checkout reuses the results of an earlier run in the same build folder.
NUM_CORES ?= 8
STAGE = python3 scripts/flow_stage.py --results $(RESULTS) --stamps $(WORK_HOME)/stamps --threads $(NUM_CORES) \
        --layout-rtl $(LAYOUT_RTL)/rtl $(foreach config,$(CONFIGS),--config $(config)) $(STAGE_INPUTS)

# The flow's own make runs its steps in order, so it gets no job slots of ours
synth floorplan place_gp place cts route_gr route eco eco_final finish: layout-rtl
	MAKEFLAGS= MFLAGS= $(STAGE) $@ -- $(ORFS) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(LAYOUT_RTL_FILES)"

# CI holds the global placement to the plan, once the chains are stitched
check-floorplan: place_gp
	python3 scripts/check_floorplan.py --config $(CONFIG) --results $(RESULTS) --placed 3_3_place_gp.odb --legalize

check-clock-tree: cts
	python3 scripts/check_clock_tree.py $(RESULTS)/4_cts.odb

# Insertion delay and skew of the tree database at each corner, with the
# placement estimate of the wires that the flow's repair after the tree uses
.PHONY: clock-report-cts
clock-report-cts: cts
	python3 scripts/clock_report.py --odb $(RESULTS)/4_cts.odb --sdc $(SDC) --rc $(LAYER_RC) \
	  --work $(WORK_HOME)/clock-report-cts --threads 3

scan-shift: mend
	python3 scripts/scan_shift.py $(MEND_RESULTS)/6_final.odb --work $(WORK_HOME)/scan-shift

# Slack of the segment loop at each corner, one corner a session
LOOP_THREADS ?= $(NUM_CORES)

loop-slack: mend
	for corner in slow typ fast; do \
	  FLOW_HOME=$(FLOW_HOME) LOOP_SDC=$(SDC) LOOP_ODB=$(MEND_RESULTS)/6_final.odb LOOP_SPEF=$(basename $(MEND_SPEF))_$$corner.spef \
	    LOOP_CORNER=$$corner openroad -no_splash -exit -threads $(LOOP_THREADS) scripts/loop_slack.tcl \
	    > $(WORK_HOME)/loop-slack-$$corner.log 2>&1 || { tail -5 $(WORK_HOME)/loop-slack-$$corner.log; exit 1; }; \
	  grep '^segment loop' $(WORK_HOME)/loop-slack-$$corner.log; \
	done

# Setup of the routed base before the ECO rounds, func at slow with its own
# extraction, binned by unit and kind of path, and the segment loop's slack.
# The extraction is the first ECO round's, which the eco stage writes again.
ROUTED_TIMING = $(WORK_HOME)/routed-timing

.PHONY: routed-timing
routed-timing: route
	mkdir -p $(ROUTED_TIMING)
	MAKEFLAGS= MFLAGS= $(ORFS) NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=flow/lib/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_extract_1 ECO_ROUND=1 > $(ROUTED_TIMING)/extract.log 2>&1 \
	  || { tail -5 $(ROUTED_TIMING)/extract.log; exit 1; }
	FLOW_HOME=$(FLOW_HOME) BASELINE_ODB=$(RESULTS)/5_3_fillcell.odb BASELINE_SPEF=$(RESULTS)/5_4_eco_1_routed_slow.spef \
	  BASELINE_SDC=$(SDC) BASELINE_OUT=$(ROUTED_TIMING)/fillcell \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/grade_baseline.tcl > $(ROUTED_TIMING)/fillcell.log 2>&1 \
	  || { tail -5 $(ROUTED_TIMING)/fillcell.log; exit 1; }
	FLOW_HOME=$(FLOW_HOME) LOOP_SDC=$(SDC) LOOP_ODB=$(RESULTS)/5_3_fillcell.odb LOOP_SPEF=$(RESULTS)/5_4_eco_1_routed_slow.spef \
	  LOOP_CORNER=slow openroad -no_splash -exit -threads $(NUM_CORES) scripts/loop_slack.tcl > $(ROUTED_TIMING)/loop.log 2>&1 \
	  || { tail -5 $(ROUTED_TIMING)/loop.log; exit 1; }
	python3 scripts/grade_baseline.py routed=$(ROUTED_TIMING)/fillcell | tee $(ROUTED_TIMING)/tables.rst
	grep '^segment loop' $(ROUTED_TIMING)/loop.log

# Setup of the placed design in each mode at slow. Only func is held to the
# placement limit of 5% of the core_clk period, which the repairs after the
# tree take back. The flow's own reports time scan_en against the func period
# as well, and the flow mode repeats that reading.
PLACE_WNS_LIMIT ?= $(if $(GRADE),-0.40,-0.42)

placement-timing: place
	for mode in func shift flow; do \
	  limit=$$([ $$mode = func ] && echo PLACE_WNS_LIMIT=$(PLACE_WNS_LIMIT)); \
	  env $$limit FLOW_HOME=$(FLOW_HOME) PLACE_SDC=$(SDC) PLACE_RC=$(LAYER_RC) PLACE_ODB=$(RESULTS)/3_place.odb PLACE_MODE=$$mode PLACE_CORNER=slow \
	    openroad -no_splash -exit -threads $(NUM_CORES) scripts/placement_timing.tcl \
	    > $(WORK_HOME)/placement-timing-$$mode.log 2>&1 || { tail -5 $(WORK_HOME)/placement-timing-$$mode.log; exit 1; }; \
	  grep '^placement timing' $(WORK_HOME)/placement-timing-$$mode.log; \
	done

# Hand-off views of whatever final database the build folder holds, so that a
# copied or patched database is never rebuilt from the RTL first. Each timing
# model and each clock measurement has one corner in a session of its own.
views:
	python3 scripts/views.py --results $(MEND_RESULTS) --spef-stem $(notdir $(basename $(MEND_SPEF))) \
	  --func-period $(CORE_PERIOD) -- $(MEND_ORFS)
	python3 scripts/clock_report.py --views $(MEND_RESULTS)/views --work $(WORK_HOME)/clock-report --threads $(NUM_CORES)

.PHONY: check-views
PYTHON_EXE ?= python3

# The views read back as chip integration reads them; the layout part needs
# the klayout module
check-views:
	$(PYTHON_EXE) scripts/check_views.py --results $(MEND_RESULTS) --work $(WORK_HOME)/check-views --threads $(NUM_CORES)

# The same for the minimum length revision's final database
.PHONY: views-eco check-views-eco
views-eco:
	python3 scripts/views.py --results $(ECO_RESULTS) --spef-stem 5_5_min_length --func-period $(CORE_PERIOD) -- $(ECO_ORFS)
	python3 scripts/clock_report.py --views $(ECO_RESULTS)/views --work $(WORK_HOME)/clock-report-eco --threads $(NUM_CORES)

check-views-eco:
	$(PYTHON_EXE) scripts/check_views.py --results $(ECO_RESULTS) --work $(WORK_HOME)/check-views-eco --threads $(NUM_CORES)

# The revision's picture with the cells that the ECO added, moved or resized
# marked (doc/layout_revision.png is this target's output); it needs the
# klayout module
.PHONY: revision-picture
revision-picture:
	$(PYTHON_EXE) scripts/revision_picture.py $(MEND_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def doc/layout_revision.png

# ============================================================================
# Functional ECOs
# ============================================================================

# The base is the layout's final database with the input stage added by an
# ECO (mend), and the minimum length revision an ECO on the base. Each is
# synthesized from its own RTL and built in a results folder of its own. Each
# step runs again only when the content of its inputs changed: a digest of
# them is kept beside the results.
MEND_WORK    = $(WORK_HOME)/mend
MEND_VARIANT = input_stage
MEND_RESULTS = $(MEND_WORK)/results/ihp-sg13g2/edgel_linker/$(MEND_VARIANT)
MEND_ORFS    = $(ORFS) WORK_HOME=$(MEND_WORK) FLOW_VARIANT=$(MEND_VARIANT) NUM_CORES=$(NUM_CORES)
MEND_SPEF    = $(MEND_RESULTS)/5_5_input_stage.spef

ECO_WORK    = $(WORK_HOME)/eco
ECO_VARIANT = min_length
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/edgel_linker/$(ECO_VARIANT)
ECO_ORFS    = $(ORFS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)

EDIT_INPUTS   = flow/lib/eco_edit.tcl scripts/eco_difference.py flow/lib/eco_reroute.tcl flow/lib/leaf_groups.tcl \
                flow/lib/corner_spef.tcl $(CONFIGS)
REPAIR_INPUTS = flow/lib/eco_edit_repair.tcl flow/lib/eco_edit_final.tcl flow/lib/eco_reroute.tcl flow/lib/scan_records.tcl

# Synthesis of a change: $(1) its name, $(2) its flow call, $(3) its results,
# $(4) its work folder, $(5) the inputs of its digest, $(6) its RTL files and
# $(7) the command that makes them
define eco_synth
	@digest=$$(cat $(5) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3)/1_2_yosys.v ] && [ "$$(cat $(4)/synth.sha256 2> /dev/null)" = "$$digest" ]; then \
	  echo "$(1): synthesis is up to date"; exit 0; \
	fi; \
	rm -f $(4)/synth.sha256; \
	$(7) \
	echo "$(1): synthesis from $$($(NOW))"; \
	MAKEFLAGS= MFLAGS= $(2) VERILOG_FILES="$(6)" do-yosys-canonicalize do-yosys || exit 1; \
	echo $$digest > $(4)/synth.sha256; \
	echo "$(1): synthesis done at $$($(NOW))"
endef

# The ECO of a change on a final database: $(1) its name, $(2) its flow call,
# $(3) its results, $(4) its work folder, $(5) the start's results, $(6) the
# start's synthesized netlist, $(7) the start's extraction, $(8) how new
# flops find clock leaves (named or copies) and $(9) a last command. The
# edit's result is kept as 5_5_edit.odb with its extraction, and a repair
# with those wires makes 5_route.odb, kept as 5_6_repair.odb; a last sizing
# step in two passes, each on the extraction of the step before, makes
# 5_route.odb again, which the flow's finishing steps read.
define eco_build
	@digest=$$(cat $(5)/6_final.odb $(5)/5_route.sdc $(6) $(foreach corner,slow typ fast,$(basename $(7))_$(corner).spef) \
	           $(3)/1_2_yosys.v $(EDIT_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3)/5_5_edit.odb ] && [ "$$(cat $(4)/edit.sha256 2> /dev/null)" = "$$digest" ]; then \
	  echo "$(1): the edit is up to date"; \
	else \
	  rm -f $(4)/edit.sha256 $(3)/5_5_edit.odb; \
	  echo "$(1): edit from $$($(NOW))"; \
	  cp $(5)/6_final.odb $(3)/5_3_base.odb && \
	  cp $(5)/5_route.sdc $(3)/5_route.sdc && \
	  MAKEFLAGS= MFLAGS= $(2) run RUN_SCRIPT=flow/lib/eco_edit.tcl RUN_LOG_NAME_STEM=5_5_$(1) ECO_NAME=$(1) \
	    ECO_BASE_SYNTH=$(abspath $(6)) ECO_BASE_SPEF=$(abspath $(7)) ECO_CLOCK_LEAVES=$(8) || exit 1; \
	  for suffix in "" _slow _typ _fast; do \
	    cp $(3)/5_5_$(1)$$suffix.spef $(3)/5_5_edit$$suffix.spef || exit 1; \
	  done; \
	  cp $(3)/5_route.odb $(3)/5_5_edit.odb && echo $$digest > $(4)/edit.sha256 || exit 1; \
	fi; \
	digest=$$( (echo $$digest; cat $(REPAIR_INPUTS)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3)/6_final.gds ] && [ "$$(cat $(4)/build.sha256 2> /dev/null)" = "$$digest" ]; then \
	  echo "$(1) is up to date"; exit 0; \
	fi; \
	rm -f $(4)/build.sha256 $(3)/6_final.gds; \
	echo "$(1): repair from $$($(NOW))"; \
	MAKEFLAGS= MFLAGS= $(2) run RUN_SCRIPT=flow/lib/eco_edit_repair.tcl RUN_LOG_NAME_STEM=5_6_$(1)_repair ECO_NAME=$(1) && \
	cp $(3)/5_route.odb $(3)/5_6_repair.odb || exit 1; \
	for pass in 1 2; do \
	  echo "$(1): last sizing, pass $$pass, from $$($(NOW))" && \
	  MAKEFLAGS= MFLAGS= $(2) run RUN_SCRIPT=flow/lib/eco_edit_final.tcl \
	    RUN_LOG_NAME_STEM=5_7_$(1)_final_$$pass ECO_NAME=$(1) ECO_FINAL_PASS=$$pass || exit 1; \
	done; \
	echo "$(1): finishing from $$($(NOW))" && \
	MAKEFLAGS= MFLAGS= $(2) do-finish && \
	MAKEFLAGS= MFLAGS= $(2) run RUN_SCRIPT=flow/lib/scan_records.tcl RUN_LOG_NAME_STEM=6_scan_records && \
	MAKEFLAGS= MFLAGS= $(2) do-gds || exit 1; \
	$(9) \
	echo $$digest > $(4)/build.sha256; \
	echo "$(1): done at $$($(NOW))"
endef

# The input stage on the layout. Its new flops take copies of the nearest
# plain core_clk leaves, since the named leaves belong to the revision.
.PHONY: mend-synth mend
mend-synth:
	$(call eco_synth,input_stage,$(MEND_ORFS),$(MEND_RESULTS),$(MEND_WORK),$(sort $(wildcard rtl/*.sv)) $(CONFIGS),$(sort $(wildcard rtl/*.sv)),)

mend: finish mend-synth
	$(call eco_build,input_stage,$(MEND_ORFS),$(MEND_RESULTS),$(MEND_WORK),$(RESULTS),$(RESULTS)/1_2_yosys.v,$(RESULTS)/5_4_eco_final.spef,copies,)

# The revision, from the base's RTL with its patch applied, on the base. Its
# timing is read one corner a session.
ECO_TIMING = echo "min_length: timing from $$($(NOW))"; \
	for corner in slow typ fast; do \
	  MAKEFLAGS= MFLAGS= $(ECO_ORFS) run RUN_SCRIPT=flow/lib/eco_min_length_timing.tcl \
	    RUN_LOG_NAME_STEM=5_5_min_length_timing_$$corner ECO_TIMING_CORNER=$$corner > /dev/null || exit 1; \
	  grep '^ECO min length timing' $(ECO_WORK)/logs/ihp-sg13g2/edgel_linker/$(ECO_VARIANT)/5_5_min_length_timing_$$corner.log; \
	done;

eco-synth:
	$(call eco_synth,min_length,$(ECO_ORFS),$(ECO_RESULTS),$(ECO_WORK),$(sort $(wildcard rtl/*.sv)) eco/min_length.patch $(CONFIGS),$(addprefix $(ECO_RTL)/,$(notdir $(sort $(wildcard rtl/*.sv)))),$(MAKE) --no-print-directory eco-rtl || exit 1;)

eco-revision: mend eco-synth
	$(call eco_build,min_length,$(ECO_ORFS),$(ECO_RESULTS),$(ECO_WORK),$(MEND_RESULTS),$(MEND_RESULTS)/1_2_yosys.v,$(MEND_SPEF),named,$(ECO_TIMING))

# ============================================================================
# Verification
# ============================================================================

SIGNOFF = signoff run signoff/$(LEVEL).toml -j $(NUM_JOBS)
NUM_JOBS ?= 4
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CASES = $(shell python3 -c "import json; print(' '.join(arg.split('=')[1] for arg in json.load(open('design.json'))['bench']['plusargs']))")

cases:
	python3 tests/gen_cases.py --core-period $(CORE_PERIOD)

bench: cases
	$(SIGNOFF) --only lock,design,bench --out $(WORK_HOME)/signoff-bench

# The bench again with the RTL's assertions active, which hold the merge test's multicycle path,
# and with the decoder's reset check bound in, which looks inside the design. It takes the macro
# and cell models that the bench check wrote.
assert-bench: function
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module edgel_linker_tb \
	  --Mdir $(WORK_HOME)/assert-bench -o bench -Itb -Irtl \
	  $(WORK_HOME)/signoff-function/bench/models.sv $(RTL_FILES) tb/edgel_linker_tb.sv tb/decoder_reset_check.sv \
	  > $(WORK_HOME)/assert-bench.log 2>&1
	for name in $(CASES); do \
	  $(WORK_HOME)/assert-bench/bench +test=$$name +period_ns=$(CORE_PERIOD) | grep -v '^- ' | tail -1 | tee $(WORK_HOME)/assert-$$name.log; \
	  tail -1 $(WORK_HOME)/assert-$$name.log | grep -qx 'BENCH PASS' || exit 1; \
	done

function: cases
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(WORK_HOME)/signoff-function

reset-xcheck:
	python3 scripts/reset_xcheck.py --work $(WORK_HOME)/reset-xcheck

# The minimum-length revision's RTL, the frozen files with its patch applied in
# a copy. A hunk that needs fuzz or lands at an offset fails the target, because
# either means that the frozen files no longer match the patch.
.PHONY: eco-rtl
ECO_RTL       = $(WORK_HOME)/eco/rtl
ECO_PATCH_LOG = $(WORK_HOME)/eco/min_length.patch.log

eco-rtl:
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp rtl/*.sv $(ECO_RTL)/
	patch -d $(WORK_HOME)/eco -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/min_length.patch \
	  > $(ECO_PATCH_LOG) 2>&1 || { cat $(ECO_PATCH_LOG); exit 1; }
	cat $(ECO_PATCH_LOG)
	! grep -Eiq 'offset|fuzz|reject|fail' $(ECO_PATCH_LOG)
	! ls $(ECO_RTL)/*.rej $(ECO_RTL)/*.orig 2> /dev/null

early: place_gp
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb

# The whole sign-off of the level, from a clean build folder to GDS, with the
# project's own checks of what the command does not measure
SIGNOFF_RECORD ?=

# Both revisions. The base's sign-off runs beside the revision's build, which
# needs only the base's GDS, and the revision's sign-off follows. The flow
# takes NUM_CORES threads and the base's sign-off NUM_JOBS cores, so two job
# slots are used only where both fit on the machine's cores. The revision's
# sign-off starts when its build is done and takes the build's cores
# (ECO_JOBS), since its drc decks are the longest step left.
NPROC         := $(shell nproc)
SIGNOFF_SLOTS  = $(shell [ $$(( $(NUM_CORES) + $(NUM_JOBS) )) -le $(NPROC) ] && echo 2 || echo 1)

signoff:
	@echo "signoff: job slots $(SIGNOFF_SLOTS), flow threads $(NUM_CORES), sign-off cores $(NUM_JOBS) and $(ECO_JOBS), machine cores $(NPROC)"
	$(MAKE) --no-print-directory -j $(SIGNOFF_SLOTS) signoff-base signoff-eco

NOW = date -u '+%F %T UTC'

signoff-base: mend cases
	status=0; \
	echo "signoff-base: sign-off from $$($(NOW))"; \
	$(SIGNOFF) $(SIGNOFF_RECORD) || status=1; \
	echo "signoff-base: own checks from $$($(NOW))"; \
	python3 scripts/check_floorplan.py --config $(CONFIG) --results $(RESULTS) || status=1; \
	python3 scripts/check_clock_tree.py $(MEND_RESULTS)/6_final.odb || status=1; \
	python3 scripts/scan_shift.py $(MEND_RESULTS)/6_final.odb --work $(WORK_HOME)/scan-shift || status=1; \
	python3 scripts/reset_xcheck.py --work $(WORK_HOME)/reset-xcheck || status=1; \
	$(MAKE) --no-print-directory loop-slack LOOP_THREADS=$(NUM_JOBS) || status=1; \
	echo "signoff-base: done at $$($(NOW)), status $$status"; \
	exit $$status

# The revision's named leaves may hold the kit's limit of 8 sinks, which the
# base's six leave room for (datasheet, section 7.3). The reset check runs on
# the RTL and is the base's.
ECO_JOBS ?= $(NUM_CORES)

signoff-eco: eco-revision cases
	status=0; \
	echo "signoff-eco: sign-off from $$($(NOW))"; \
	signoff run signoff/$(LEVEL)_eco.toml -j $(ECO_JOBS) $(SIGNOFF_RECORD) || status=1; \
	echo "signoff-eco: own checks from $$($(NOW))"; \
	python3 scripts/check_clock_tree.py $(ECO_RESULTS)/6_final.odb --leaf-sinks 8 || status=1; \
	python3 scripts/scan_shift.py $(ECO_RESULTS)/6_final.odb --work $(WORK_HOME)/scan-shift-eco || status=1; \
	for corner in slow typ fast; do \
	  FLOW_HOME=$(FLOW_HOME) LOOP_SDC=$(SDC) LOOP_ODB=$(ECO_RESULTS)/6_final.odb LOOP_SPEF=$(ECO_RESULTS)/5_5_min_length_$$corner.spef \
	    LOOP_CORNER=$$corner openroad -no_splash -exit -threads $(ECO_JOBS) scripts/loop_slack.tcl \
	    > $(WORK_HOME)/loop-slack-eco-$$corner.log 2>&1 || { tail -5 $(WORK_HOME)/loop-slack-eco-$$corner.log; status=1; }; \
	  grep '^segment loop' $(WORK_HOME)/loop-slack-eco-$$corner.log || status=1; \
	done; \
	echo "signoff-eco: done at $$($(NOW)), status $$status"; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks and the reset check run beside the flow, which stops
# at global placement: synthesis maps on one core for about 16 minutes, while
# the mutants take four. The 125 MHz grade's flow runs beside release 1.1's.
# Its bench rewrites tests/cases at its own period, so it waits for release
# 1.1's benches; its mutants and coverage would repeat release 1.1's on the
# same RTL and are left out.
ci:
	$(MAKE) --no-print-directory -j 4 ci-steps

ci-steps: function assert-bench reset-xcheck place_gp early check-floorplan grade-bench grade-place

.PHONY: grade-bench grade-place
grade-bench: function assert-bench
	$(MAKE) --no-print-directory GRADE=125 bench

grade-place:
	$(MAKE) --no-print-directory GRADE=125 early check-floorplan

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects
