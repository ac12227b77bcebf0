THREADS := 12
BUILD := $(CURDIR)/build
RTL_DIR := rtl
export FLOW_HOME ?= /opt/orfs/flow

# THREADS
# THREADS is the layout flow's alone, because its results depend on it: a layout is rebuilt with
# the count that it was closed with. Every other step has its own count, and the step runner keeps
# the counts of the steps running at once within CORES.
CORES := 15
FUNCTION_TOP_THREADS := 3
MUTANTS_TOP_THREADS := 6
FUNCTION_SLICE_THREADS := 3
EARLY_THREADS := 3
EQUIVALENCE_THREADS := 2
SIGNOFF_SLICE_THREADS := 3
SIGNOFF_TOP_THREADS := 12

# SOURCES
# The slice keeps its own modules and the bank wrapper. The top reads the slice as a hard block
# through its timing view, so its sources leave the slice out.
PACKAGES := $(wildcard $(RTL_DIR)/*_pkg.sv)
SLICE_MODULES := $(filter-out $(PACKAGES),$(wildcard $(RTL_DIR)/rfc_slice*.sv)) $(RTL_DIR)/rfc_bank.sv
TOP_MODULES := $(wildcard $(RTL_DIR)/rfc_top*.sv)
SHARED_MODULES := $(filter-out $(PACKAGES) $(SLICE_MODULES) $(TOP_MODULES),$(wildcard $(RTL_DIR)/rfc_*.sv))
SLICE_RTL := $(PACKAGES) $(SLICE_MODULES) $(SHARED_MODULES)
TOP_RTL := $(PACKAGES) $(TOP_MODULES) $(SHARED_MODULES)

# CONSTRAINTS
SLICE_SDC := constraints/rfc_slice_func.sdc
TOP_SDC := constraints/rfc_top_func_on.sdc

include tools/flow.mk
include tools/gatesim.mk
include scripts/checks.mk
include tools/checks.mk
-include tools/sim.mk
-include models/model.mk
include scripts/handoff/handoff.mk
include scripts/picture.mk

# TARGETS
.PHONY: all synth slice clock top views counts ci ci-function-slice ci-function-top ci-mutants-top ci-place-slice ci-place-top \
  ci-flow ci-equivalence ci-early-slice ci-early-top check-clamps check-floorplan pictures clean signoff signoff-slice \
  signoff-top release release-slice release-top

all: top

synth: $(SLICE_DIR)/synth.v

slice: $(SLICE_DIR)/final.gds

clock: $(SLICE_DIR)/cts.odb

views: $(SLICE_HANDOFF)

top: $(TOP_DIR)/final.gds $(foreach corner,$(CORNERS),$(TOP_DIR)/final.$(corner).spef)

counts: $(SLICE_DIR)/synth.v $(LANES8_DIR)/synth.v $(TOP_DIR)/synth.v
	@for dir in $^; do printf "%-40s " $$dir; grep -m1 "\[FLOW-040\]" $$(dirname $$dir)/synth.log | sed 's/.*FLOW-040\] //'; done

# STEP GRAPHS
# Each step is NAME@THREADS, then the steps that must pass before it and, after a second colon, the
# steps that must only have ended. scripts/run_steps.sh runs the steps side by side as far as these
# and CORES allow, keeps each step's output in build/steps/, and counts a step as failed when it
# fails or when a step that it needs failed.

# CONTINUOUS INTEGRATION
# Both levels' function checks run beside the flow. The flow is split at the slice's placement,
# where the equivalence check and the slice's early run start, and goes on to the top's placement.
# The placements take THREADS, so they start first, with the top's bench and coverage beside them
# on the cores left. The top's mutants, the longest check, follow the top's placement.
CI_STEPS := \
  ci-place-slice@$(THREADS) \
  ci-function-top@$(FUNCTION_TOP_THREADS) \
  ci-place-top@$(THREADS):ci-place-slice \
  ci-mutants-top@$(MUTANTS_TOP_THREADS)::ci-place-top \
  ci-function-slice@$(FUNCTION_SLICE_THREADS) \
  ci-early-top@$(EARLY_THREADS):ci-place-top \
  ci-equivalence@$(EQUIVALENCE_THREADS):ci-place-slice \
  ci-early-slice@$(EARLY_THREADS):ci-place-slice \
  ci-flow@$(CHECK_THREADS):ci-place-top \
  assertion-faults@$(SIM_THREADS)
CI_CHECKS := lock,design,bench,coverage,mutants
TOP_CI_CHECKS := lock,design,bench,coverage
SIGNOFF_CI := $(BUILD)/signoff-ci

ci:
	STEPS_NAME=ci STEP_CORES=$(CORES) STEP_LOG_DIR=$(BUILD)/steps/ci scripts/run_steps.sh $(CI_STEPS)

ci-function-slice:
	signoff run signoff/rfc_slice.toml --only $(CI_CHECKS) -j $(FUNCTION_SLICE_THREADS) --out $(SIGNOFF_CI)/rfc_slice

ci-function-top:
	signoff run signoff/rfc_top.toml --only $(TOP_CI_CHECKS) -j $(FUNCTION_TOP_THREADS) --out $(SIGNOFF_CI)/rfc_top

ci-mutants-top:
	signoff run signoff/rfc_top.toml --only mutants -j $(MUTANTS_TOP_THREADS) --out $(SIGNOFF_CI)/rfc_top.mutants

ci-place-slice: $(SLICE_DIR)/place.def

ci-place-top: $(TOP_DIR)/place.def

ci-flow: $(SLICE_DIR)/place.odb $(TOP_DIR)/place.odb
	$(MAKE) check-floorplan BLOCK=rfc_slice
	$(MAKE) check-floorplan BLOCK=rfc_top
	$(MAKE) check-clamps

ci-early-slice: $(SLICE_DIR)/place.def
	signoff run signoff/rfc_slice.toml --early $(SLICE_DIR)/place.def -j $(EARLY_THREADS) --out $(SIGNOFF_CI)/rfc_slice.early

ci-early-top: $(TOP_DIR)/place.def
	signoff run signoff/rfc_top.toml --early $(TOP_DIR)/place.def -j $(EARLY_THREADS) --out $(SIGNOFF_CI)/rfc_top.early

check-clamps: $(TOP_DIR)/place.def
	DEF=$(TOP_DIR)/place.def SLICE_LEF=$(SLICE_DIR)/views/rfc_slice.lef FLOW_DIR=$(CURDIR)/flow \
	  openroad -exit -no_splash scripts/check_clamps.tcl

ci-equivalence: $(EQUIVALENCE_PASSED)

# SIGN-OFF
# Both levels are built to GDS, the sign-off command judges the slice and then the top, and the
# project's own checks read what it leaves in build/signoff. Only SIGNOFF PASS passes a level.
# The slice's sign-off runs beside the top's layout, and the gate-level runs beside the top's
# sign-off. The top's run follows the slice's, whose report its levels check reads and which
# empties its folder when it starts. The gate-level runs share their cell models and chain tables.
# The planted faults follow the checks, since the IR agreement fault reads the checks' own analysis.
SIGNOFF_STEPS := \
  views@$(THREADS) \
  top@$(THREADS):views \
  signoff-slice@$(SIGNOFF_SLICE_THREADS):views \
  signoff-top@$(SIGNOFF_TOP_THREADS):top:signoff-slice \
  gatesim@$(GATE_THREADS):top \
  gatesim-faults@$(GATE_THREADS):top:gatesim \
  checks@$(CHECKS_STEP_THREADS):top:signoff-slice,signoff-top \
  check-faults@$(CHECK_THREADS):top:signoff-slice,signoff-top,checks

signoff:
	STEPS_NAME=signoff STEP_CORES=$(CORES) STEP_LOG_DIR=$(BUILD)/steps/signoff scripts/run_steps.sh $(SIGNOFF_STEPS)

# $(1) configuration, $(2) name, $(3) threads
define signoff_level
	signoff run $(1) -j $(3) > $(BUILD)/signoff-$(2).log 2>&1; tail -n 1 $(BUILD)/signoff-$(2).log
	grep -E "^(PASS|FAIL) " $(BUILD)/signoff-$(2).log
	tail -n 1 $(BUILD)/signoff-$(2).log | grep -q "^SIGNOFF PASS"
endef

signoff-slice: $(SLICE_HANDOFF)
	$(call signoff_level,signoff/rfc_slice.toml,rfc_slice,$(SIGNOFF_SLICE_THREADS))

signoff-top: top
	$(call signoff_level,signoff/rfc_top.toml,rfc_top,$(SIGNOFF_TOP_THREADS))

# RELEASE
# Sign-off, then the sign-off command's release bars on each level and the hand-off views. The
# release runs keep folders of their own, since a run empties its folder first.
RELEASE_STEPS := \
  signoff@$(CORES) \
  release-slice@$(SIGNOFF_SLICE_THREADS)::signoff \
  release-top@$(SIGNOFF_TOP_THREADS)::signoff \
  handoff@$(HANDOFF_THREADS)::signoff

release:
	STEPS_NAME=release STEP_CORES=$(CORES) STEP_LOG_DIR=$(BUILD)/steps/release scripts/run_steps.sh $(RELEASE_STEPS)

release-slice:
	signoff run signoff/rfc_slice.toml --release -j $(SIGNOFF_SLICE_THREADS) --out $(BUILD)/signoff-release/rfc_slice

release-top:
	signoff run signoff/rfc_top.toml --release -j $(SIGNOFF_TOP_THREADS) --out $(BUILD)/signoff-release/rfc_top

# CHECKS AND PICTURES
BLOCK ?= rfc_slice

check-floorplan:
	BUILD=$(BUILD)/$(BLOCK) FLOW_DIR=$(CURDIR)/flow THREADS=$(CHECK_THREADS) BLOCK=$(BLOCK) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# Resolutions are in um a pixel, giving pictures about 1,200 pixels wide.
PICTURE_STAGE ?= final
pictures: $(SLICE_DIR)/$(PICTURE_STAGE).def
	BUILD=$(SLICE_DIR) BLOCK=rfc_slice STAGE=$(PICTURE_STAGE) RESOLUTION=0.1 FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/picture.tcl
	if [ -f $(TOP_DIR)/$(PICTURE_STAGE).def ]; then \
	  BUILD=$(TOP_DIR) BLOCK=rfc_top STAGE=$(PICTURE_STAGE) RESOLUTION=0.45 FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/picture.tcl; fi
	for block in rfc_slice rfc_top; do \
	  if [ -f $(BUILD)/$$block/route_congestion.rpt ]; then \
	    python3 scripts/congestion_picture.py $(BUILD)/$$block/final.def $(BUILD)/$$block/route_congestion.rpt \
	      $(BUILD)/$$block/$${block}_congestion.png; fi; \
	done

clean:
	rm -rf $(SLICE_DIR) $(LANES8_DIR) $(TOP_DIR)

# Each stage writes its DEF beside its database.
$(SLICE_DIR)/place.def $(TOP_DIR)/place.def: %.def: %.odb ;
