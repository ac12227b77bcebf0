# FLAT TIMING
# The router's timer reads both levels' final netlists and parasitics, one corner and one mode a
# session. It takes half a minute where OpenSTA alone takes several.
FLAT_MODES := func_on func_off shift
FLAT_CORNERS := slow typical fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))

$(CHECKS_DIR)/timing/%.status: FORCE
	$(call session,env $(CHECK_ENV) MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) \
	  REPORT_DIR=$(CHECKS_DIR)/timing TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
	  TOP_SPEF=$(TOP_PARASITICS)/$(call spef_corner,$(word 2,$(subst ., ,$*))).spef \
	  SLICE_SPEF=$(SLICE_PARASITICS)/$(call spef_corner,$(word 2,$(subst ., ,$*))).spef \
	  laypnr -exit scripts/flat_timing.tcl)

.PHONY: check-flat-timing fault-flat-timing fault-clock-balance

check-flat-timing: $(foreach run,$(FLAT_RUNS),$(CHECKS_DIR)/timing/$(run).status)
	$(call verdicts,$^)

# 900 ps of setup uncertainty on clk, which no path can meet.
fault-flat-timing:
	@mkdir -p $(FAULTS_DIR)
	printf 'source %s\nset_clock_uncertainty -setup 900 [get_clocks clk]\n' \
	  $(CURDIR)/constraints/rfc_top_func_on.sdc > $(FAULTS_DIR)/setup_uncertainty.sdc
	$(call expect_failure,flat-timing,setup WNS -,env $(CHECK_ENV) MODE=func_on CORNER=slow \
	  REPORT_DIR=$(FAULTS_DIR)/timing CHECK_SDC=$(FAULTS_DIR)/setup_uncertainty.sdc \
	  TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) TOP_SPEF=$(TOP_PARASITICS)/SS.spef \
	  SLICE_SPEF=$(SLICE_PARASITICS)/SS.spef laypnr -exit scripts/flat_timing.tcl)

# The slices' clock buffers 30% slower, which takes their registers far behind the top's.
fault-clock-balance:
	@mkdir -p $(FAULTS_DIR)
	printf 'source %s\nset_timing_derate -early 1.3 -cell_delay [get_cells u_slice*/clkbuf*]\nset_timing_derate -late 1.3 -cell_delay [get_cells u_slice*/clkbuf*]\n' \
	  $(CURDIR)/constraints/rfc_top_func_on.sdc > $(FAULTS_DIR)/slice_clock_derate.sdc
	$(call expect_failure,clock-balance,clock means -[0-9.]+ ps apart,env $(CHECK_ENV) MODE=func_on CORNER=slow \
	  REPORT_DIR=$(FAULTS_DIR)/balance CHECK_SDC=$(FAULTS_DIR)/slice_clock_derate.sdc \
	  TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) TOP_SPEF=$(TOP_PARASITICS)/SS.spef \
	  SLICE_SPEF=$(SLICE_PARASITICS)/SS.spef laypnr -exit scripts/flat_timing.tcl)
