# SIGN-OFF CHECKS OF THE PROJECT'S OWN
# Each check reads what the sign-off command left in its output folders: each level's final
# netlist, layout, parasitics, power table and report. The variables can point elsewhere.
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_SESSIONS := 5
CHECKS_STEP_THREADS := $(shell expr $(CHECK_SESSIONS) \* $(CHECK_THREADS))
SIGNOFF_SLICE ?= $(BUILD)/signoff/rfc_slice
SIGNOFF_TOP ?= $(BUILD)/signoff/rfc_top
SLICE_NETLIST ?= $(SIGNOFF_SLICE)/layout/final.v
TOP_NETLIST ?= $(SIGNOFF_TOP)/layout/final.v
SLICE_PARASITICS ?= $(SIGNOFF_SLICE)/parasitics
TOP_PARASITICS ?= $(SIGNOFF_TOP)/parasitics
TOP_LAYOUT ?= $(SIGNOFF_TOP)/layout/final.odb
SLICE_VIEW_DIR ?= $(SLICE_DIR)/views
POWER_SOURCES ?= $(TOP_DIR)/power_sources.toml
FLOORPLAN_DEF_SLICE ?= $(SLICE_DIR)/place.def
FLOORPLAN_DEF_TOP ?= $(TOP_DIR)/place.def

CHECK_ENV := FLOW_DIR=$(CURDIR)/flow THREADS=$(CHECK_THREADS)
# The sign-off command names its corners by the kit's Liberty corners.
spef_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Prints the verdict line of each session and fails if any session failed.
# $(1) status files, each holding its session's exit code beside its .log
define verdicts
	@status=0; for file in $(1); do \
	  log=$${file%.status}.log; \
	  verdict=$$(grep -E "^(PASS|FAIL) " $$log | tail -n 1); \
	  echo "$${verdict:-FAIL $$log: no verdict}"; \
	  [ "$$(cat $$file)" = 0 ] && [ "$${verdict%% *}" = PASS ] || status=1; \
	done; exit $$status
endef

# Runs a session, keeps its log, exit code, run time and peak memory, and never stops make.
# $(1) command
define session
	@mkdir -p $(dir $@)
	@/usr/bin/time -o $(@:.status=.time) -f "%e s %M KB" $(1) > $(@:.status=.log) 2>&1; echo $$? > $@
endef

.PHONY: checks check-clocks check-vt check-floorplans check-ir check-sram-markers check-power-sources \
  check-faults power-sources fault-clocks fault-vt fault-floorplan fault-ir fault-ir-vss fault-ir-agreement fault-sram-markers fault-power-sources

# Every check runs, whatever an earlier one gave. The sessions of one check run side by side, at
# most CHECK_SESSIONS at once.
CHECK_TARGETS := check-flat-timing check-clocks check-vt check-floorplans check-ir check-sram-markers \
  check-power-sources

checks:
	@failed=""; for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -j $(CHECK_SESSIONS) -f $(firstword $(MAKEFILE_LIST)) $$target \
	    || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; echo "PASS checks: $(CHECK_TARGETS)"

# CLOCKS
# Each level alone, in every mode at every corner. The top sees the slices through their views.
CHECK_CORNERS := slow typical fast
CLOCK_RUNS := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,func shift,rfc_slice.$(mode).$(corner)) \
  $(foreach mode,func_on func_off shift,rfc_top.$(mode).$(corner)))

clock_netlist = $(if $(filter rfc_top,$(1)),$(TOP_NETLIST),$(SLICE_NETLIST))
clock_parasitics = $(if $(filter rfc_top,$(1)),$(TOP_PARASITICS),$(SLICE_PARASITICS))/$(call spef_corner,$(2)).spef

$(CHECKS_DIR)/clocks/%.status: FORCE
	$(call session,env $(CHECK_ENV) LEVEL=$(word 1,$(subst ., ,$*)) MODE=$(word 2,$(subst ., ,$*)) \
	  CORNER=$(word 3,$(subst ., ,$*)) REPORT_DIR=$(CHECKS_DIR)/clocks \
	  NETLIST=$(call clock_netlist,$(word 1,$(subst ., ,$*))) \
	  SPEF=$(call clock_parasitics,$(word 1,$(subst ., ,$*)),$(word 3,$(subst ., ,$*))) \
	  SLICE_LEF=$(SLICE_VIEW_DIR)/rfc_slice.lef SLICE_LIB=$(SLICE_VIEW_DIR)/rfc_slice.$(word 3,$(subst ., ,$*)).lib \
	  openroad -exit -no_splash scripts/check_clocks.tcl)

check-clocks: $(foreach run,$(CLOCK_RUNS),$(CHECKS_DIR)/clocks/$(run).status)
	$(call verdicts,$^)

# THRESHOLD VOLTAGE MIX
$(CHECKS_DIR)/vt/chip.status: FORCE
	$(call session,env $(CHECK_ENV) TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
	  openroad -exit -no_splash scripts/check_vt.tcl)

check-vt: $(CHECKS_DIR)/vt/chip.status
	$(call verdicts,$^)

# FLOORPLAN
# Utilisation is the starting figure, so the check reads the placed layouts.
$(CHECKS_DIR)/floorplan/%.status: FORCE
	$(call session,env $(CHECK_ENV) BUILD=$(BUILD)/$* BLOCK=$* \
	  DEF=$(if $(filter rfc_top,$*),$(FLOORPLAN_DEF_TOP),$(FLOORPLAN_DEF_SLICE)) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl)

check-floorplans: $(CHECKS_DIR)/floorplan/rfc_slice.status $(CHECKS_DIR)/floorplan/rfc_top.status
	$(call verdicts,$^)

# IR DROP
# Both states of the domain are analysed on the top's final layout, then judged with the
# sign-off figures of both levels.
$(CHECKS_DIR)/ir/%.status: FORCE
	$(call session,env $(CHECK_ENV) MODE=$* REPORT_DIR=$(CHECKS_DIR)/ir TOP_LAYOUT=$(TOP_LAYOUT) \
	  TOP_SPEF=$(TOP_PARASITICS)/TT.spef SLICE_LEF=$(SLICE_VIEW_DIR)/rfc_slice.lef \
	  SLICE_LIB=$(SLICE_VIEW_DIR)/rfc_slice.typical.lib POWER_SOURCES=$(POWER_SOURCES) \
	  INSTANCE_POWER=$(SIGNOFF_TOP)/power/instances.tsv SLICE_REPORT=$(SIGNOFF_SLICE)/report.json \
	  openroad -exit -no_splash scripts/ir_modes.tcl)

$(CHECKS_DIR)/ir/judged.status: $(CHECKS_DIR)/ir/func_on.status $(CHECKS_DIR)/ir/func_off.status FORCE
	$(call session,python3 scripts/check_ir.py --top-report $(SIGNOFF_TOP)/report.json \
	  --slice-report $(SIGNOFF_SLICE)/report.json \
	  --mode func_on=$(CHECKS_DIR)/ir/ir_func_on.txt --mode func_off=$(CHECKS_DIR)/ir/ir_func_off.txt)

check-ir: $(CHECKS_DIR)/ir/func_on.status $(CHECKS_DIR)/ir/func_off.status $(CHECKS_DIR)/ir/judged.status
	$(call verdicts,$^)

# POWER SOURCES
# The sign-off command feeds the top's rails at the bump points that the power grid script
# writes. Its configuration reads a committed copy, since its function checks run before any
# layout exists.
POWER_SOURCES_COPY := signoff/rfc_top.sources.toml

power-sources: $(POWER_SOURCES)
	{ echo "# Generated by flow/rfc_top/pdn.tcl as build/rfc_top/power_sources.toml, and copied here by"; \
	  echo "# 'make power-sources'. 'make check-power-sources' fails where the two differ."; \
	  cat $(POWER_SOURCES); } > $(POWER_SOURCES_COPY)

$(CHECKS_DIR)/power_sources/judged.status: FORCE
	$(call session,scripts/check_power_sources.sh $(POWER_SOURCES) $(POWER_SOURCES_COPY))

check-power-sources: $(CHECKS_DIR)/power_sources/judged.status
	$(call verdicts,$^)

# SRAM PINS IN THE TOP'S DRC
# The slice's SRAMs have no layout, and the slice's own DRC draws them as their LEF pins. In the
# top they are empty cells inside the slice's GDS, so this check holds every marker of a failing
# rule to those pins, placed through the slice's and the top's DEF.
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
sram_markers = python3 scripts/check_sram_markers.py --report $(SIGNOFF_TOP)/report.json --violations $(1) \
  --top-def $(SIGNOFF_TOP)/layout/final.def --block-def $(SIGNOFF_SLICE)/layout/final.def --block rfc_slice \
  --sram-lef $(SRAM_LEF) --sram fakeram_256x64

$(CHECKS_DIR)/sram_markers/judged.status: FORCE
	$(call session,$(call sram_markers,$(SIGNOFF_TOP)/drc/violations.txt))

check-sram-markers: $(CHECKS_DIR)/sram_markers/judged.status
	$(call verdicts,$^)

# FAULTS
# Each check is given one bad input and must fail on it, for the reason planted.
FAULTS_DIR := $(CHECKS_DIR)/faults

# $(1) fault, $(2) pattern that the FAIL line must hold, $(3) command
define expect_failure
	@mkdir -p $(FAULTS_DIR)
	@if $(3) > $(FAULTS_DIR)/$(1).log 2>&1; then \
	  echo "FAIL fault $(1): the check passed on a bad input"; exit 1; fi; \
	if grep -E "^FAIL .*$(2)" $(FAULTS_DIR)/$(1).log > /dev/null; then \
	  echo "PASS fault $(1): $$(grep -E '^FAIL .*$(2)' $(FAULTS_DIR)/$(1).log | head -n 1)"; \
	else echo "FAIL fault $(1): the check failed for another reason"; tail -n 5 $(FAULTS_DIR)/$(1).log; exit 1; fi
endef

check-faults: fault-flat-timing fault-clock-balance fault-clocks fault-vt fault-floorplan fault-ir fault-ir-vss fault-ir-agreement fault-sram-markers \
  fault-power-sources

# A clock-path slew limit below any real clock slew.
fault-clocks:
	@mkdir -p $(FAULTS_DIR)
	printf 'source %s\nset_max_transition 5 -clock_path [get_clocks clk]\n' \
	  $(CURDIR)/constraints/rfc_slice_func.sdc > $(FAULTS_DIR)/clock_path_limit.sdc
	$(call expect_failure,clocks,at most 5\.0,env $(CHECK_ENV) LEVEL=rfc_slice MODE=func CORNER=slow \
	  REPORT_DIR=$(FAULTS_DIR)/clocks CHECK_SDC=$(FAULTS_DIR)/clock_path_limit.sdc NETLIST=$(SLICE_NETLIST) \
	  SPEF=$(SLICE_PARASITICS)/SS.spef openroad -exit -no_splash scripts/check_clocks.tcl)

# The slice netlist with every logic cell swapped to its SLVT twin.
fault-vt:
	@mkdir -p $(FAULTS_DIR)
	sed -E '/TAPCELL|fakeram/!s/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(SLICE_NETLIST) > $(FAULTS_DIR)/slice_slvt.v
	$(call expect_failure,vt,SLVT share,env $(CHECK_ENV) TOP_NETLIST=$(TOP_NETLIST) \
	  SLICE_NETLIST=$(FAULTS_DIR)/slice_slvt.v openroad -exit -no_splash scripts/check_vt.tcl)

# The top's placed layout with u_slice2 moved 6 um east, which widens the channel to its west.
fault-floorplan:
	@mkdir -p $(FAULTS_DIR)
	awk -v shift=$$(awk '/^UNITS DISTANCE MICRONS/ { print 6 * $$4; exit }' $(FLOORPLAN_DEF_TOP)) \
	  '/^ *- u_slice2 / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += shift; break } } { print }' \
	  $(FLOORPLAN_DEF_TOP) > $(FAULTS_DIR)/top_wide_channel.def
	$(call expect_failure,floorplan,channels,env $(CHECK_ENV) BUILD=$(TOP_DIR) BLOCK=rfc_top \
	  DEF=$(FAULTS_DIR)/top_wide_channel.def openroad -exit -no_splash scripts/check_floorplan.tcl)

# The top's sign-off report with every drop figure raised to 9%.
fault-ir:
	@mkdir -p $(FAULTS_DIR)
	sed -E 's/("text": ")[-+0-9.eE]+ %/\19.0 %/' $(SIGNOFF_TOP)/report.json > $(FAULTS_DIR)/top_report_raised.json
	$(call expect_failure,ir,sign-off VDD 11\.25%,python3 scripts/check_ir.py \
	  --top-report $(FAULTS_DIR)/top_report_raised.json --slice-report $(SIGNOFF_SLICE)/report.json)

# The top's sign-off report with the VSS drop alone raised to 2.5%, which passes the top's own
# share of 3% but not the two levels' sum at 1.25 times the power.
fault-ir-vss:
	@mkdir -p $(FAULTS_DIR)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  [item.update(text="2.5 % raised") for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VSS"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_TOP)/report.json $(FAULTS_DIR)/top_report_vss.json
	$(call expect_failure,ir_vss,sign-off VSS 3\.[0-9]+%,python3 scripts/check_ir.py \
	  --top-report $(FAULTS_DIR)/top_report_vss.json --slice-report $(SIGNOFF_SLICE)/report.json)

# The project's func_on analysis with its VDD drop raised by a fifth, off the sign-off figure by
# more than the 10% that its func_off figure needs.
fault-ir-agreement:
	@mkdir -p $(FAULTS_DIR)
	awk '$$2 == "VDD" { $$3 *= 1.2; $$4 *= 1.2 } { print }' $(CHECKS_DIR)/ir/ir_func_on.txt \
	  > $(FAULTS_DIR)/ir_func_on_raised.txt
	$(call expect_failure,ir_agreement,func_on VDD own \+[0-9.]+% against sign-off,python3 scripts/check_ir.py \
	  --top-report $(SIGNOFF_TOP)/report.json --slice-report $(SIGNOFF_SLICE)/report.json \
	  --mode func_on=$(FAULTS_DIR)/ir_func_on_raised.txt --mode func_off=$(CHECKS_DIR)/ir/ir_func_off.txt)

# The top's markers with the first M4.W.3 marker moved 0.2 um north, between two pins.
fault-sram-markers:
	@mkdir -p $(FAULTS_DIR)
	awk '!moved && $$1 == "M4.W.3" { $$3 += 0.2; $$5 += 0.2; moved = 1 } { print }' \
	  $(SIGNOFF_TOP)/drc/violations.txt > $(FAULTS_DIR)/violations_moved.txt
	$(call expect_failure,sram_markers,markers lie off the SRAMs,$(call sram_markers,$(FAULTS_DIR)/violations_moved.txt))

# The committed sources with one VDD point moved 1 um north.
fault-power-sources:
	@mkdir -p $(FAULTS_DIR)
	sed -E '0,/"M9", ([0-9.]+), ([0-9]+)\./s//"M9", \1, 1\2./' $(POWER_SOURCES_COPY) > $(FAULTS_DIR)/sources_moved.toml
	$(call expect_failure,power_sources,differ,scripts/check_power_sources.sh $(POWER_SOURCES) $(FAULTS_DIR)/sources_moved.toml)
