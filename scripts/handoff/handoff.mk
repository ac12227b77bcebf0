# HAND-OFF VIEWS
# Chip integration's views of both levels, taken from the final layouts and from the sign-off
# command's output folders. Nothing here rebuilds a layout: a missing input stops the step that
# reads it. Each step records its command, and MANIFEST lists every file with it.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MAKE := $(HANDOFF_DIR)/.make
HANDOFF_THREADS := 4
HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_SIGNOFF_TOP ?= $(BUILD)/signoff/rfc_top
HANDOFF_SIGNOFF_SLICE ?= $(BUILD)/signoff/rfc_slice
HANDOFF_OWN_IR ?= $(BUILD)/checks/ir
HANDOFF_TOP_DEF ?= $(TOP_DIR)/final.def
HANDOFF_SLICE_DEF ?= $(SLICE_DIR)/final.def
HANDOFF_SOURCES ?= signoff/rfc_top.sources.toml
HANDOFF_PYTHON := env PYTHONPATH=$(HANDOFF_SCRIPTS) $(PYTHON_EXE) -B
HANDOFF_RECORD = $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/record.py --root $(HANDOFF_DIR)

# The sign-off command names its corners by the kit's Liberty corners, the flow by their speed.
HANDOFF_CORNERS := SS TT FF
handoff_flow_corner = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
HANDOFF_TOP_MODES := func_on func_off shift
HANDOFF_SLICE_MODES := func shift

# The die of the floorplan, which the locked outline goal holds (signoff/rfc_top.limits.toml).
HANDOFF_TOP_OUTLINE := 584.496 245.160
HANDOFF_SLICE_OUTLINE := 134.352 95.040

HANDOFF_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# INPUT STAMPS
# A step depends on the digests of what it reads, so a rebuilt input with the same content does
# not redo it. A missing input fails here, before any step runs.
handoff_stamp = $(patsubst %,$(HANDOFF_MAKE)/stamps%.sha256,$(abspath $(1)))

$(HANDOFF_MAKE)/stamps/%.sha256: FORCE
	@test -f /$* || { echo "ERROR: hand-off input /$* is missing"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum /$* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PRECIOUS: $(HANDOFF_MAKE)/stamps/%.sha256

# GDS
HANDOFF_GDS := $(HANDOFF_DIR)/gds/rfc_top.gds $(HANDOFF_DIR)/gds/rfc_slice.gds $(HANDOFF_DIR)/gds/check.txt

$(HANDOFF_DIR)/gds/%.gds: $(call handoff_stamp,$(BUILD)/%/final.gds)
	$(HANDOFF_RECORD) --output gds/$*.gds -- cp $(BUILD)/$*/final.gds $@

$(HANDOFF_DIR)/gds/check.txt: $(HANDOFF_DIR)/gds/rfc_top.gds $(HANDOFF_DIR)/gds/rfc_slice.gds \
    $(call handoff_stamp,$(HANDOFF_TOP_DEF) $(HANDOFF_SLICE_DEF) $(HANDOFF_SCRIPTS)/check_gds.py)
	$(HANDOFF_RECORD) --output gds/check.txt --log gds/check.txt -- sh -c "\
	  $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(HANDOFF_DIR)/gds/rfc_slice.gds --def $(HANDOFF_SLICE_DEF) --top rfc_slice && \
	  $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(HANDOFF_DIR)/gds/rfc_top.gds --def $(HANDOFF_TOP_DEF) --top rfc_top \
	    --block rfc_slice=8:$(HANDOFF_SLICE_DEF)"
	@grep "^PASS" $@

# LEF
# The top's abstract starts from the router's and takes its supply pins from the bump layers'
# straps under each rail's bumps.
HANDOFF_LEF := $(HANDOFF_DIR)/lef/rfc_top.lef $(HANDOFF_DIR)/lef/rfc_slice.lef $(HANDOFF_DIR)/lef/check.txt

$(HANDOFF_DIR)/lef/rfc_slice.lef: $(call handoff_stamp,$(SLICE_DIR)/views/rfc_slice.lef)
	$(HANDOFF_RECORD) --output lef/rfc_slice.lef -- cp $(SLICE_DIR)/views/rfc_slice.lef $@

$(HANDOFF_MAKE)/work/rfc_top.abstract.lef: $(call handoff_stamp,$(HANDOFF_SIGNOFF_TOP)/layout/final.odb $(HANDOFF_SCRIPTS)/top_abstract.tcl)
	$(HANDOFF_RECORD) --output .make/work/rfc_top.abstract.lef --output .make/work/rfc_top.straps.tsv --log .make/logs/abstract.log -- \
	  env LAYOUT=$(HANDOFF_SIGNOFF_TOP)/layout/final.odb ABSTRACT=$@ STRAPS=$(HANDOFF_MAKE)/work/rfc_top.straps.tsv \
	  RAILS="VDD VDD_SW VSS" BUMP_LAYERS="M8 M9" openroad -threads $(HANDOFF_THREADS) -exit -no_splash $(HANDOFF_SCRIPTS)/top_abstract.tcl

$(HANDOFF_DIR)/lef/rfc_top.lef: $(HANDOFF_MAKE)/work/rfc_top.abstract.lef \
    $(call handoff_stamp,$(HANDOFF_SOURCES) flow/rfc_top/pdn.tcl $(HANDOFF_SCRIPTS)/abstract_lef.py $(HANDOFF_SCRIPTS)/bumps.py)
	$(HANDOFF_RECORD) --output lef/rfc_top.lef -- $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/abstract_lef.py --abstract $< \
	  --straps $(HANDOFF_MAKE)/work/rfc_top.straps.tsv --sources $(HANDOFF_SOURCES) --pdn flow/rfc_top/pdn.tcl --output $@

$(HANDOFF_DIR)/lef/check.txt: $(HANDOFF_DIR)/lef/rfc_top.lef $(HANDOFF_DIR)/lef/rfc_slice.lef \
    $(call handoff_stamp,$(HANDOFF_TOP_DEF) $(HANDOFF_SLICE_DEF) $(HANDOFF_SCRIPTS)/check_lef.py $(HANDOFF_SCRIPTS)/pin_tables.py)
	$(HANDOFF_RECORD) --output lef/check.txt --log lef/check.txt -- sh -c "\
	  $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py --lef $(HANDOFF_DIR)/lef/rfc_slice.lef --def $(HANDOFF_SLICE_DEF) \
	    --macro rfc_slice --outline $(HANDOFF_SLICE_OUTLINE) --obstructed M1 M2 M3 M4 M5 && \
	  $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py --lef $(HANDOFF_DIR)/lef/rfc_top.lef --def $(HANDOFF_TOP_DEF) \
	    --macro rfc_top --outline $(HANDOFF_TOP_OUTLINE) --obstructed M1 M2 M3 M4 M5 M6 M7 \
	    --sources $(HANDOFF_SOURCES) --pdn flow/rfc_top/pdn.tcl"
	@grep "^PASS" $@

# LIBERTY
# Each corner's model of the top is written in a session with only that corner's libraries, from
# func_on without the ports' driving cells. The model's port timing is then set beside the
# layout's, each timed in a session of its own.
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/rfc_top.$(corner).lib $(HANDOFF_DIR)/lib/rfc_slice.$(corner).lib) \
  $(HANDOFF_DIR)/lib/port_comparison.txt
HANDOFF_TOP_SDC := constraints/rfc_top_func_on.sdc
HANDOFF_SDC_FILES := $(wildcard constraints/rfc_top_*.sdc)

# $(1) corner
define handoff_corner_rules
$(HANDOFF_DIR)/lib/rfc_slice.$(1).lib: $(call handoff_stamp,$(SLICE_DIR)/views/rfc_slice.$(call handoff_flow_corner,$(1)).lib)
	$$(HANDOFF_RECORD) --output lib/rfc_slice.$(1).lib -- cp $(SLICE_DIR)/views/rfc_slice.$(call handoff_flow_corner,$(1)).lib $$@

$(HANDOFF_DIR)/lib/rfc_top.$(1).lib: $(call handoff_stamp,$(HANDOFF_SIGNOFF_TOP)/layout/final.odb $(HANDOFF_SIGNOFF_TOP)/parasitics/$(1).spef \
    $(SLICE_DIR)/views/rfc_slice.$(call handoff_flow_corner,$(1)).lib $(HANDOFF_SDC_FILES) flow/lib/setup.tcl $(HANDOFF_SCRIPTS)/top_model.tcl)
	$$(HANDOFF_RECORD) --output lib/rfc_top.$(1).lib --log .make/logs/model_$(1).log -- env FLOW_DIR=$(CURDIR)/flow THREADS=$(HANDOFF_THREADS) \
	  CORNER=$(call handoff_flow_corner,$(1)) LAYOUT=$(HANDOFF_SIGNOFF_TOP)/layout/final.odb SPEF=$(HANDOFF_SIGNOFF_TOP)/parasitics/$(1).spef \
	  SLICE_LIB=$(SLICE_DIR)/views/rfc_slice.$(call handoff_flow_corner,$(1)).lib SDC=$(CURDIR)/$(HANDOFF_TOP_SDC) \
	  MODEL=$$@ openroad -exit -no_splash $(HANDOFF_SCRIPTS)/top_model.tcl
	@grep -E "^worst slack" $(HANDOFF_MAKE)/logs/model_$(1).log

$(HANDOFF_MAKE)/ports/layout.$(1).tsv: $(call handoff_stamp,$(HANDOFF_SIGNOFF_TOP)/layout/final.odb $(HANDOFF_SIGNOFF_TOP)/parasitics/$(1).spef \
    $(SLICE_DIR)/views/rfc_slice.$(call handoff_flow_corner,$(1)).lib $(HANDOFF_SDC_FILES) flow/lib/setup.tcl $(HANDOFF_SCRIPTS)/port_timing.tcl)
	$$(HANDOFF_RECORD) --output .make/ports/layout.$(1).tsv --log .make/logs/ports_layout_$(1).log -- env $(call handoff_port_env,$(1)) KIND=layout \
	  LAYOUT=$(HANDOFF_SIGNOFF_TOP)/layout/final.odb SPEF=$(HANDOFF_SIGNOFF_TOP)/parasitics/$(1).spef \
	  SLICE_LIB=$(SLICE_DIR)/views/rfc_slice.$(call handoff_flow_corner,$(1)).lib PORT_TIMING=$$@ \
	  openroad -exit -no_splash $(HANDOFF_SCRIPTS)/port_timing.tcl

$(HANDOFF_MAKE)/ports/model.$(1).tsv: $(HANDOFF_DIR)/lib/rfc_top.$(1).lib $(HANDOFF_MAKE)/ports/wrapper.v \
    $(call handoff_stamp,$(HANDOFF_SDC_FILES) $(HANDOFF_SCRIPTS)/port_timing.tcl)
	$$(HANDOFF_RECORD) --output .make/ports/model.$(1).tsv --log .make/logs/ports_model_$(1).log -- env $(call handoff_port_env,$(1)) KIND=model \
	  MODEL=$(HANDOFF_DIR)/lib/rfc_top.$(1).lib WRAPPER=$(HANDOFF_MAKE)/ports/wrapper.v PORT_TIMING=$$@ \
	  sta -exit -no_splash $(HANDOFF_SCRIPTS)/port_timing.tcl
endef

# The load on every output, as the top's port constraints set it.
HANDOFF_PORT_LOAD := 5
handoff_port_env = FLOW_DIR=$(CURDIR)/flow THREADS=$(HANDOFF_THREADS) CORNER=$(call handoff_flow_corner,$(1)) \
  MODE_SDC=$(HANDOFF_TOP_SDC) CLOCKS_SDC=constraints/rfc_top_clocks.sdc PORT_LOAD=$(HANDOFF_PORT_LOAD)

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(corner))))

$(HANDOFF_MAKE)/ports/wrapper.v: $(call handoff_stamp,$(HANDOFF_SIGNOFF_TOP)/layout/final.v $(HANDOFF_SCRIPTS)/model_wrapper.py)
	$(HANDOFF_RECORD) --output .make/ports/wrapper.v -- $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/model_wrapper.py \
	  --netlist $(HANDOFF_SIGNOFF_TOP)/layout/final.v --module rfc_top --wrapper rfc_top_model --output $@

$(HANDOFF_DIR)/lib/port_comparison.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MAKE)/ports/layout.$(corner).tsv \
    $(HANDOFF_MAKE)/ports/model.$(corner).tsv) $(call handoff_stamp,constraints/rfc_top_ports.sdc $(HANDOFF_SCRIPTS)/compare_ports.py)
	$(HANDOFF_RECORD) --output lib/port_comparison.txt -- $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/compare_ports.py \
	  --ports-sdc constraints/rfc_top_ports.sdc $(foreach corner,$(HANDOFF_CORNERS),\
	  --corner $(corner)=$(HANDOFF_MAKE)/ports/layout.$(corner).tsv:$(HANDOFF_MAKE)/ports/model.$(corner).tsv) --output $@

# NETLISTS
# The plain netlists and the parasitics are the sign-off command's, written from the final
# layouts, so their names agree. The power-aware netlists keep every cell, taps and decaps too.
HANDOFF_NETLIST := $(foreach level,rfc_top rfc_slice,$(HANDOFF_DIR)/netlist/$(level).v $(HANDOFF_DIR)/netlist/$(level).pg.v)
handoff_signoff = $(if $(filter rfc_top,$(1)),$(HANDOFF_SIGNOFF_TOP),$(HANDOFF_SIGNOFF_SLICE))

$(HANDOFF_DIR)/netlist/rfc_top.v: $(call handoff_stamp,$(HANDOFF_SIGNOFF_TOP)/layout/final.v)
	$(HANDOFF_RECORD) --output netlist/rfc_top.v -- cp $(HANDOFF_SIGNOFF_TOP)/layout/final.v $@

$(HANDOFF_DIR)/netlist/rfc_slice.v: $(call handoff_stamp,$(HANDOFF_SIGNOFF_SLICE)/layout/final.v)
	$(HANDOFF_RECORD) --output netlist/rfc_slice.v -- cp $(HANDOFF_SIGNOFF_SLICE)/layout/final.v $@

$(HANDOFF_DIR)/netlist/rfc_top.pg.v: $(call handoff_stamp,$(HANDOFF_SIGNOFF_TOP)/layout/final.odb $(HANDOFF_SCRIPTS)/pg_netlist.tcl)
	$(HANDOFF_RECORD) --output netlist/rfc_top.pg.v --log .make/logs/pg_rfc_top.log -- env LAYOUT=$(HANDOFF_SIGNOFF_TOP)/layout/final.odb \
	  NETLIST=$@ openroad -threads $(HANDOFF_THREADS) -exit -no_splash $(HANDOFF_SCRIPTS)/pg_netlist.tcl

$(HANDOFF_DIR)/netlist/rfc_slice.pg.v: $(call handoff_stamp,$(HANDOFF_SIGNOFF_SLICE)/layout/final.odb $(HANDOFF_SCRIPTS)/pg_netlist.tcl)
	$(HANDOFF_RECORD) --output netlist/rfc_slice.pg.v --log .make/logs/pg_rfc_slice.log -- env LAYOUT=$(HANDOFF_SIGNOFF_SLICE)/layout/final.odb \
	  NETLIST=$@ openroad -threads $(HANDOFF_THREADS) -exit -no_splash $(HANDOFF_SCRIPTS)/pg_netlist.tcl

# PARASITICS
HANDOFF_SPEF := $(foreach level,rfc_top rfc_slice,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level).$(corner).spef))

$(HANDOFF_DIR)/spef/rfc_top.%.spef: $(call handoff_stamp,$(HANDOFF_SIGNOFF_TOP)/parasitics/%.spef)
	$(HANDOFF_RECORD) --output spef/rfc_top.$*.spef -- cp $(HANDOFF_SIGNOFF_TOP)/parasitics/$*.spef $@

$(HANDOFF_DIR)/spef/rfc_slice.%.spef: $(call handoff_stamp,$(HANDOFF_SIGNOFF_SLICE)/parasitics/%.spef)
	$(HANDOFF_RECORD) --output spef/rfc_slice.$*.spef -- cp $(HANDOFF_SIGNOFF_SLICE)/parasitics/$*.spef $@

# CONSTRAINTS
# Each mode at each corner as the sign-off command applied it, with the port budgets' reference
# pins resolved. The reference pins differ between corners, so every corner has its own file.
HANDOFF_SDC := $(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/rfc_top.$(mode).$(corner).sdc)) \
  $(foreach mode,$(HANDOFF_SLICE_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/rfc_slice.$(mode).$(corner).sdc))

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/$(1).$(2).$(3).sdc: $(call handoff_stamp,$(call handoff_signoff,$(1))/timing/$(2)/$(3)/effective.sdc)
	$$(HANDOFF_RECORD) --output sdc/$(1).$(2).$(3).sdc -- cp $(call handoff_signoff,$(1))/timing/$(2)/$(3)/effective.sdc $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_TOP_MODES),$(eval $(call handoff_sdc_rule,rfc_top,$(mode),$(corner)))) \
  $(foreach mode,$(HANDOFF_SLICE_MODES),$(eval $(call handoff_sdc_rule,rfc_slice,$(mode),$(corner)))))

# POWER INTENT
# The check reads both levels' power-aware netlists, the top's grid as its special nets, and the
# sign-off drop analysis' list of the cells that each rail feeds.
HANDOFF_UPF := $(HANDOFF_DIR)/upf/rfc_top.upf $(HANDOFF_DIR)/upf/check.txt
handoff_power_intent = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_power_intent.py --upf $(1) --top $(2) --top-def $(HANDOFF_TOP_DEF) \
  --block $(HANDOFF_DIR)/netlist/rfc_slice.pg.v:$(HANDOFF_SLICE_DEF) $(addprefix --lef ,$(HANDOFF_CELL_LEFS) $(SLICE_DIR)/views/rfc_slice.lef) \
  --clamp-cells 'AND2x*' --grid-voltages VDD_SW=$(HANDOFF_SIGNOFF_TOP)/ir/VDD_SW.voltage.csv \
  --grid-voltages VDD=$(HANDOFF_SIGNOFF_TOP)/ir/VDD.voltage.csv

$(HANDOFF_DIR)/upf/rfc_top.upf: $(call handoff_stamp,upf/rfc_top.upf)
	$(HANDOFF_RECORD) --output upf/rfc_top.upf -- cp upf/rfc_top.upf $@

$(HANDOFF_DIR)/upf/check.txt: $(HANDOFF_DIR)/upf/rfc_top.upf $(HANDOFF_DIR)/netlist/rfc_top.pg.v $(HANDOFF_DIR)/netlist/rfc_slice.pg.v \
    $(call handoff_stamp,$(HANDOFF_TOP_DEF) $(HANDOFF_SLICE_DEF) $(SLICE_DIR)/views/rfc_slice.lef $(HANDOFF_SIGNOFF_TOP)/ir/VDD_SW.voltage.csv \
    $(HANDOFF_SIGNOFF_TOP)/ir/VDD.voltage.csv $(HANDOFF_SCRIPTS)/check_power_intent.py)
	$(HANDOFF_RECORD) --output upf/check.txt --log upf/check.txt -- \
	  $(call handoff_power_intent,$(HANDOFF_DIR)/upf/rfc_top.upf,$(HANDOFF_DIR)/netlist/rfc_top.pg.v)
	@grep "^PASS" $@

# PIN ORDERS
HANDOFF_EDGES := north east south west
HANDOFF_PINS := $(foreach edge,$(HANDOFF_EDGES),$(HANDOFF_DIR)/pins/$(edge).csv) $(HANDOFF_DIR)/pins/check.txt
HANDOFF_PORT_LISTS := $(wildcard flow/pins/*.ports)

$(HANDOFF_DIR)/pins/check.txt: $(call handoff_stamp,$(HANDOFF_TOP_DEF) $(HANDOFF_PORT_LISTS) $(HANDOFF_SCRIPTS)/pin_tables.py)
	$(HANDOFF_RECORD) $(foreach edge,$(HANDOFF_EDGES),--output pins/$(edge).csv) --output pins/check.txt --log pins/check.txt -- \
	  $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/pin_tables.py --def $(HANDOFF_TOP_DEF) $(addprefix --ports ,$(HANDOFF_PORT_LISTS)) \
	  --output-dir $(HANDOFF_DIR)/pins --design rfc_top
	@grep "^PASS" $@

$(foreach edge,$(HANDOFF_EDGES),$(HANDOFF_DIR)/pins/$(edge).csv): $(HANDOFF_DIR)/pins/check.txt ;

# TIMING REPORTS
HANDOFF_TIMING_MODES := func_on func_off
HANDOFF_TIMING := $(HANDOFF_DIR)/timing/rfc_top.summary.txt $(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach check,setup hold,$(HANDOFF_DIR)/timing/rfc_top.$(mode).$(corner).$(check).txt)))
HANDOFF_TIMING_INPUTS := $(HANDOFF_SIGNOFF_TOP)/report.json $(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach file,sta.tsv setup.rpt hold.rpt,$(HANDOFF_SIGNOFF_TOP)/timing/$(mode)/$(corner)/$(file))))

# The sign-off reports hold five paths of each path group, so the full paths of the ten worst
# endpoints of each group are timed again on the sign-off run's layout, parasitics and effective
# constraints, one mode and corner a session; the report script holds each to sign-off's slack.
HANDOFF_PATHS := $(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MAKE)/paths/$(mode).$(corner).setup.rpt))

# $(1) mode, $(2) corner
define handoff_paths_rule
$(HANDOFF_MAKE)/paths/$(1).$(2).setup.rpt: $(call handoff_stamp,$(HANDOFF_SIGNOFF_TOP)/layout/final.odb $(HANDOFF_SIGNOFF_TOP)/parasitics/$(2).spef \
    $(HANDOFF_SIGNOFF_TOP)/timing/$(1)/$(2)/effective.sdc $(SLICE_DIR)/views/rfc_slice.$(call handoff_flow_corner,$(2)).lib flow/lib/setup.tcl \
    $(HANDOFF_SCRIPTS)/worst_paths.tcl)
	@mkdir -p $$(dir $$@)
	$$(HANDOFF_RECORD) --output .make/paths/$(1).$(2).setup.rpt --output .make/paths/$(1).$(2).hold.rpt \
	  --log .make/logs/paths_$(1)_$(2).log -- env FLOW_DIR=$(CURDIR)/flow THREADS=$(HANDOFF_THREADS) \
	  CORNER=$(call handoff_flow_corner,$(2)) COUNT=10 LAYOUT=$(HANDOFF_SIGNOFF_TOP)/layout/final.odb \
	  SPEF=$(HANDOFF_SIGNOFF_TOP)/parasitics/$(2).spef MODE_SDC=$(HANDOFF_SIGNOFF_TOP)/timing/$(1)/$(2)/effective.sdc \
	  SLICE_LIB=$(SLICE_DIR)/views/rfc_slice.$(call handoff_flow_corner,$(2)).lib OUTPUT_PREFIX=$(HANDOFF_MAKE)/paths/$(1).$(2) \
	  openroad -exit -no_splash $(HANDOFF_SCRIPTS)/worst_paths.tcl
endef

$(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_paths_rule,$(mode),$(corner)))))

$(HANDOFF_DIR)/timing/rfc_top.summary.txt: $(HANDOFF_PATHS) $(call handoff_stamp,$(HANDOFF_TIMING_INPUTS) $(HANDOFF_SCRIPTS)/timing_report.py)
	$(HANDOFF_RECORD) $(patsubst $(HANDOFF_DIR)/%,--output %,$(HANDOFF_TIMING)) -- $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/timing_report.py \
	  --signoff-dir $(HANDOFF_SIGNOFF_TOP) --design rfc_top --modes $(HANDOFF_TIMING_MODES) --corners $(HANDOFF_CORNERS) \
	  --paths-dir $(HANDOFF_MAKE)/paths --output-dir $(HANDOFF_DIR)/timing

$(filter-out %/rfc_top.summary.txt,$(HANDOFF_TIMING)): $(HANDOFF_DIR)/timing/rfc_top.summary.txt ;

# DROP REPORTS AND BUMP MAP
# func_on is the sign-off command's analysis at the workload, func_off the project's own with
# VDD_SW off. Each map names the analysis that it shows.
HANDOFF_RAILS := VDD VDD_SW VSS
HANDOFF_IR := $(foreach state,func_on func_off,$(HANDOFF_DIR)/ir/$(state).txt $(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_DIR)/ir/$(state).$(rail).png)) \
  $(HANDOFF_DIR)/ir/func_on.bumps.tsv
HANDOFF_BUMPS := $(HANDOFF_DIR)/bumps/rfc_top.bumps.tsv $(HANDOFF_DIR)/bumps/rfc_top.bumps.txt
HANDOFF_IR_SCRIPTS := $(addprefix $(HANDOFF_SCRIPTS)/,ir_report.py bumps.py heat_map.py)
handoff_ir_report = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/ir_report.py --rails $(HANDOFF_RAILS) --sources $(1) --pdn flow/rfc_top/pdn.tcl \
  --top-def $(HANDOFF_TOP_DEF) --block rfc_slice:$(HANDOFF_SLICE_DEF)

$(HANDOFF_DIR)/ir/func_on.txt: $(call handoff_stamp,$(foreach rail,$(HANDOFF_RAILS),$(foreach file,log voltage.csv current.csv,\
    $(HANDOFF_SIGNOFF_TOP)/ir/$(rail).$(file))) $(HANDOFF_SOURCES) flow/rfc_top/pdn.tcl $(HANDOFF_TOP_DEF) $(HANDOFF_SLICE_DEF) $(HANDOFF_IR_SCRIPTS))
	$(HANDOFF_RECORD) --output ir/func_on.txt $(foreach rail,$(HANDOFF_RAILS),--output ir/func_on.$(rail).png) --output ir/func_on.bumps.tsv -- \
	  $(call handoff_ir_report,$(HANDOFF_SOURCES)) --state func_on --ir-dir $(HANDOFF_SIGNOFF_TOP)/ir --stem '{rail}' --currents \
	  --label "the sign-off command's drop analysis in $(HANDOFF_SIGNOFF_TOP:$(CURDIR)/%=%)/ir" --output-dir $(HANDOFF_DIR)/ir

$(HANDOFF_DIR)/ir/func_off.txt: $(call handoff_stamp,$(foreach rail,$(HANDOFF_RAILS),$(foreach file,log voltage.csv,\
    $(HANDOFF_OWN_IR)/ir_func_off_$(rail).$(file))) $(HANDOFF_SOURCES) flow/rfc_top/pdn.tcl $(HANDOFF_TOP_DEF) $(HANDOFF_SLICE_DEF) $(HANDOFF_IR_SCRIPTS))
	@# The own analysis stands only where check_ir found it within 10% of sign-off in func_on.
	@test "$$(cat $(HANDOFF_OWN_IR)/judged.status 2>/dev/null)" = 0 || \
	  { echo "FAIL func_off IR: check_ir has not passed on $(HANDOFF_OWN_IR) (make check-ir)"; exit 1; }
	$(HANDOFF_RECORD) --output ir/func_off.txt $(foreach rail,$(HANDOFF_RAILS),--output ir/func_off.$(rail).png) -- \
	  $(call handoff_ir_report,$(HANDOFF_SOURCES)) --state func_off --ir-dir $(HANDOFF_OWN_IR) --stem 'ir_func_off_{rail}' \
	  --label "the project's own drop analysis (scripts/ir_modes.tcl) in $(HANDOFF_OWN_IR:$(CURDIR)/%=%)" --output-dir $(HANDOFF_DIR)/ir

$(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_DIR)/ir/func_on.$(rail).png) $(HANDOFF_DIR)/ir/func_on.bumps.tsv: $(HANDOFF_DIR)/ir/func_on.txt ;
$(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_DIR)/ir/func_off.$(rail).png): $(HANDOFF_DIR)/ir/func_off.txt ;

$(HANDOFF_DIR)/bumps/rfc_top.bumps.tsv: $(HANDOFF_DIR)/ir/func_on.txt \
    $(call handoff_stamp,$(HANDOFF_SOURCES) $(TOP_DIR)/power_sources.toml flow/rfc_top/pdn.tcl $(HANDOFF_SCRIPTS)/bump_map.py $(HANDOFF_SCRIPTS)/bumps.py)
	$(HANDOFF_RECORD) --output bumps/rfc_top.bumps.tsv --output bumps/rfc_top.bumps.txt -- $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/bump_map.py \
	  --sources $(HANDOFF_SOURCES) --flow-sources $(TOP_DIR)/power_sources.toml --pdn flow/rfc_top/pdn.tcl \
	  --currents $(HANDOFF_DIR)/ir/func_on.bumps.tsv --table $@ --map $(HANDOFF_DIR)/bumps/rfc_top.bumps.txt

$(HANDOFF_DIR)/bumps/rfc_top.bumps.txt: $(HANDOFF_DIR)/bumps/rfc_top.bumps.tsv ;

# MANIFEST
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIB) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_UPF) \
  $(HANDOFF_PINS) $(HANDOFF_TIMING) $(HANDOFF_IR) $(HANDOFF_BUMPS)

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) $(call handoff_stamp,$(HANDOFF_SCRIPTS)/manifest.py)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/manifest.py --root $(HANDOFF_DIR) --repository $(CURDIR) --output $@ \
	  --files $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) \
	  --signoff rfc_top=$(HANDOFF_SIGNOFF_TOP) --signoff rfc_slice=$(HANDOFF_SIGNOFF_SLICE) \
	  --note "SDC: the sign-off command's effective.sdc of each mode and corner (timing/MODE/CORNER/effective.sdc), as it read constraints/." \
	  --note "SDC units: ns and fF, where the platform's Liberty is in ps: set_cmd_units -time ns -capacitance fF before reading them." \
	  --note "Netlists and SPEF: the sign-off command's, written from the final layouts; the power-aware netlists from its layout database." \
	  --note "Liberty of rfc_top: the final layout's model in func_on, each corner in a session of its own; rfc_slice's as the flow wrote it." \
	  --note "SPEF: the sign-off command extracts each level once with the platform's one set of rules, so its three corners' files are equal." \
	  --note "LEF of rfc_top: the router's abstract, with the supply pins cut from the M8 and M9 straps under each rail's bumps."

# The sessions run one at a time, so the hand-off takes no more than its own threads under make -j.
.NOTPARALLEL: handoff $(HANDOFF_DIR)/MANIFEST $(HANDOFF_FILES) $(HANDOFF_PATHS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MAKE)/ports/layout.$(corner).tsv $(HANDOFF_MAKE)/ports/model.$(corner).tsv)

.PHONY: handoff handoff-faults fault-handoff-gds fault-handoff-lef fault-handoff-pins fault-handoff-supplies fault-handoff-bumps \
  fault-handoff-paths

handoff: $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/lib/port_comparison.txt
	@grep -h "^PASS" $(HANDOFF_DIR)/*/check.txt

# FAULTS
# Each hand-off check is given one bad input and must fail on it, for the reason planted.
HANDOFF_FAULTS := $(HANDOFF_MAKE)/faults

# $(1) fault, $(2) pattern that the FAIL line must hold, $(3) command
define handoff_fault
	@mkdir -p $(HANDOFF_FAULTS)
	@if $(3) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
	  echo "FAIL fault $(1): the check passed on a bad input"; exit 1; fi; \
	if grep -E "$(2)" $(HANDOFF_FAULTS)/$(1).log > /dev/null; then \
	  echo "PASS fault $(1): $$(grep -E '$(2)' $(HANDOFF_FAULTS)/$(1).log | head -n 1)"; \
	else echo "FAIL fault $(1): the check failed for another reason"; tail -n 5 $(HANDOFF_FAULTS)/$(1).log; exit 1; fi
endef

handoff-faults: fault-handoff-gds fault-handoff-lef fault-handoff-pins fault-handoff-supplies fault-handoff-bumps \
  fault-handoff-paths

# The worst setup paths of func_on at SS with every slack 1 ps higher than sign-off's.
fault-handoff-paths: $(HANDOFF_PATHS)
	@mkdir -p $(HANDOFF_FAULTS)/paths $(HANDOFF_FAULTS)/timing
	cp $(HANDOFF_MAKE)/paths/*.rpt $(HANDOFF_FAULTS)/paths/
	awk '/slack \((MET|VIOLATED)\)/ { value = $$1 + 0.001; sub(/-?[0-9.]+/, sprintf("%.5f", value)) } { print }' \
	  $(HANDOFF_MAKE)/paths/func_on.SS.setup.rpt \
	  > $(HANDOFF_FAULTS)/paths/func_on.SS.setup.rpt
	$(call handoff_fault,paths,has no path at sign.off.s slack,$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/timing_report.py \
	  --signoff-dir $(HANDOFF_SIGNOFF_TOP) --design rfc_top --modes $(HANDOFF_TIMING_MODES) --corners $(HANDOFF_CORNERS) \
	  --paths-dir $(HANDOFF_FAULTS)/paths --output-dir $(HANDOFF_FAULTS)/timing)

# The slice's GDS given as the top's.
fault-handoff-gds: $(HANDOFF_DIR)/gds/rfc_slice.gds
	$(call handoff_fault,gds,has the top cells .*rfc_slice.*not rfc_top,$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py --gds $< \
	  --def $(HANDOFF_TOP_DEF) --top rfc_top --block rfc_slice=8:$(HANDOFF_SLICE_DEF))

# The top's view without its pin enc_valid.
fault-handoff-lef: $(HANDOFF_DIR)/lef/rfc_top.lef
	@mkdir -p $(HANDOFF_FAULTS)
	awk '/^  PIN enc_valid$$/ { skip = 1 } !skip { print } /^  END enc_valid$$/ { skip = 0 }' $< > $(HANDOFF_FAULTS)/rfc_top_no_pin.lef
	$(call handoff_fault,lef,port enc_valid has no pin,$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py \
	  --lef $(HANDOFF_FAULTS)/rfc_top_no_pin.lef --def $(HANDOFF_TOP_DEF) --macro rfc_top --outline $(HANDOFF_TOP_OUTLINE) \
	  --obstructed M1 M2 M3 M4 M5 M6 M7 --sources $(HANDOFF_SOURCES) --pdn flow/rfc_top/pdn.tcl)

# The codec cluster's port list with its first two lines swapped.
fault-handoff-pins:
	@mkdir -p $(HANDOFF_FAULTS)/pins
	awk 'NR == 1 { first = $$0; next } NR == 2 { print; print first; next } { print }' flow/pins/codec_cluster.ports \
	  > $(HANDOFF_FAULTS)/codec_cluster_swapped.ports
	$(call handoff_fault,pins,enc_valid is at order 1.*before it,$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/pin_tables.py --def $(HANDOFF_TOP_DEF) \
	  --ports $(HANDOFF_FAULTS)/codec_cluster_swapped.ports --ports flow/pins/fabric.ports --output-dir $(HANDOFF_FAULTS)/pins \
	  --design rfc_top)

# The top's power-aware netlist with the first clamp of u_slice3 on the switched rail.
fault-handoff-supplies: $(HANDOFF_DIR)/netlist/rfc_top.pg.v $(HANDOFF_DIR)/netlist/rfc_slice.pg.v
	@mkdir -p $(HANDOFF_FAULTS)
	awk '/u_clamp3\.g_bit\[0\]\.u_and / { found = 1 } found && /\.VDD\(VDD\)/ { sub(/\.VDD\(VDD\)/, ".VDD(VDD_SW)"); found = 0 } { print }' \
	  $< > $(HANDOFF_FAULTS)/rfc_top_clamp_switched.pg.v
	$(call handoff_fault,supplies,u_clamp3\.g_bit\[0\]\.u_and.* on VDD_SW,\
	  $(call handoff_power_intent,upf/rfc_top.upf,$(HANDOFF_FAULTS)/rfc_top_clamp_switched.pg.v))

# The bump list with the VDD and VDD_SW points exchanged, which the analysis never fed.
fault-handoff-bumps:
	@mkdir -p $(HANDOFF_FAULTS)/ir
	sed -e 's/^sources\.VDD = /sources.SWAPPED = /' -e 's/^sources\.VDD_SW = /sources.VDD = /' -e 's/^sources\.SWAPPED = /sources.VDD_SW = /' \
	  $(HANDOFF_SOURCES) > $(HANDOFF_FAULTS)/sources_swapped.toml
	$(call handoff_fault,bumps,bumps of VDD carry,$(call handoff_ir_report,$(HANDOFF_FAULTS)/sources_swapped.toml) --state func_on \
	  --ir-dir $(HANDOFF_SIGNOFF_TOP)/ir --stem '{rail}' --currents --label fault --output-dir $(HANDOFF_FAULTS)/ir)
