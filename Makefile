THREADS := 6
BUILD := $(CURDIR)/build
RTL_DIR := rtl
export FLOW_HOME ?= /opt/orfs/flow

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
-include tools/sim.mk
-include models/model.mk

# TARGETS
.PHONY: all synth slice clock top views counts ci ci-function-slice ci-function-top ci-flow ci-equivalence \
  ci-early-slice ci-early-top check-clamps check-floorplan pictures clean

all: top

synth: $(SLICE_DIR)/synth.v

slice: $(SLICE_DIR)/place.odb

clock: $(SLICE_DIR)/cts.odb

views: $(SLICE_VIEWS)

top: $(TOP_DIR)/place.odb

counts: $(SLICE_DIR)/synth.v $(LANES8_DIR)/synth.v $(TOP_DIR)/synth.v
	@for dir in $^; do printf "%-40s " $$dir; grep -m1 "\[FLOW-040\]" $$(dirname $$dir)/synth.log | sed 's/.*FLOW-040\] //'; done

# CONTINUOUS INTEGRATION
# Each step runs even if an earlier one failed; scripts/run_ci.sh counts them.
CI_STEPS := ci-function-slice ci-function-top ci-flow ci-equivalence ci-early-slice ci-early-top
CI_CHECKS := lock,design,bench,mutants
SIGNOFF_CI := $(BUILD)/signoff-ci

ci:
	scripts/run_ci.sh $(CI_STEPS)

ci-function-slice:
	signoff run signoff/rfc_slice.toml --only $(CI_CHECKS) -j $(THREADS) --out $(SIGNOFF_CI)/rfc_slice

ci-function-top:
	signoff run signoff/rfc_top.toml --only $(CI_CHECKS) -j $(THREADS) --out $(SIGNOFF_CI)/rfc_top

ci-flow: $(SLICE_DIR)/place.odb $(TOP_DIR)/place.odb
	$(MAKE) check-floorplan BLOCK=rfc_slice
	$(MAKE) check-floorplan BLOCK=rfc_top
	$(MAKE) check-clamps

ci-early-slice: $(SLICE_DIR)/place.def
	signoff run signoff/rfc_slice.toml --early $(SLICE_DIR)/place.def -j $(THREADS) --out $(SIGNOFF_CI)/rfc_slice.early

ci-early-top: $(TOP_DIR)/place.def
	signoff run signoff/rfc_top.toml --early $(TOP_DIR)/place.def -j $(THREADS) --out $(SIGNOFF_CI)/rfc_top.early

check-clamps: $(TOP_DIR)/place.def
	DEF=$(TOP_DIR)/place.def SLICE_LEF=$(SLICE_DIR)/views/rfc_slice.lef FLOW_DIR=$(CURDIR)/flow \
	  openroad -exit -no_splash scripts/check_clamps.tcl

ci-equivalence: $(EQUIVALENCE_PASSED)

# CHECKS AND PICTURES
BLOCK ?= rfc_slice

check-floorplan:
	BUILD=$(BUILD)/$(BLOCK) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) BLOCK=$(BLOCK) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# Resolutions are in um a pixel, giving pictures about 1,200 pixels wide.
pictures: $(SLICE_DIR)/place.odb
	BUILD=$(SLICE_DIR) BLOCK=rfc_slice RESOLUTION=0.1 FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/picture.tcl
	if [ -f $(TOP_DIR)/place.def ]; then \
	  BUILD=$(TOP_DIR) BLOCK=rfc_top RESOLUTION=0.45 FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/picture.tcl; fi

clean:
	rm -rf $(SLICE_DIR) $(LANES8_DIR) $(TOP_DIR)

# Each stage writes its DEF beside its database.
$(SLICE_DIR)/place.def $(TOP_DIR)/place.def: %.def: %.odb ;
