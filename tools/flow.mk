# LIBRARIES
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
# LVT comes first because the first library gives the flops and clock buffers.
VT_FLAVOURS := LVT RVT SLVT
cell_libraries = $(foreach vt,$(VT_FLAVOURS), \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SRAM_LIB := $(NLDM)/fakeram_256x64.lib
# DFFHQx4 has no scan twin. Scan flops and clock gates come only from the scan swap and the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_DIR := $(BUILD)/rfc_slice
TOP_DIR := $(BUILD)/rfc_top
LANES8_DIR := $(BUILD)/rfc_slice_lanes8
CORNERS := slow fast typical
SLICE_VIEWS := $(foreach corner,$(CORNERS),$(SLICE_DIR)/views/rfc_slice.$(corner).lib) $(SLICE_DIR)/views/rfc_slice.lef
EQUIVALENCE_BUDGET ?= 420

# CONTENT STAMPS
# A stage depends on the hashes of its committed inputs, so a fresh checkout or a touched file with the
# same content does not redo it. Each stamp is rewritten only when its file's content changes. Steps
# that run side by side hash the same files, so each make process writes a file of its own first.
STAMP_DIR := $(BUILD)/stamps
content = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha256,$(1)))

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; sha256sum $* > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi

.PRECIOUS: $(STAMP_DIR)/%.sha256
.PHONY: FORCE
FORCE:

# SYNTHESIS
# $(1) folder, $(2) top, $(3) sources, $(4) constraints, $(5) libraries, $(6) parameters
define synthesize
	mkdir -p $(1)
	SYN_OUT=$(1) SYN_TOP=$(2) SYN_RTL="$(3)" SYN_SDC=$(4) SYN_LIBS="$(5)" SYN_PARAMETERS="$(6)" \
	SYN_DONT_USE="$(DONT_USE)" SYN_SDC_DIR=/opt/signoff SYN_THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^registers|^area|^worst slack" $(1)/synth.log
endef

$(SLICE_DIR)/synth.v: $(call content,$(SLICE_RTL)) $(call content,$(SLICE_SDC)) $(call content,tools/synth.tcl)
	$(call synthesize,$(SLICE_DIR),rfc_slice,$(SLICE_RTL),$(SLICE_SDC),$(call cell_libraries,SS) $(SRAM_LIB),)

$(LANES8_DIR)/synth.v: $(call content,$(SLICE_RTL)) $(call content,$(SLICE_SDC)) $(call content,tools/synth.tcl)
	$(call synthesize,$(LANES8_DIR),rfc_slice,$(SLICE_RTL),$(SLICE_SDC),$(call cell_libraries,SS) $(SRAM_LIB),LANES=8)

$(TOP_DIR)/synth.v: $(call content,$(TOP_RTL)) $(call content,$(TOP_SDC)) $(call content,tools/synth.tcl) $(SLICE_DIR)/views/rfc_slice.slow.lib
	$(call synthesize,$(TOP_DIR),rfc_top,$(TOP_RTL),$(TOP_SDC),$(call cell_libraries,SS) $(SRAM_LIB) $(SLICE_DIR)/views/rfc_slice.slow.lib,)

# LAYOUT
# Every stage reads the constraints with the test pins free, so placement and repair also see
# the shift paths. The timing views leave out the ports' driving cells.
# $(1) block, $(2) stage script, $(3) constraints, $(4) log name, $(5) further environment
define layout
	mkdir -p $(BUILD)/$(1)
	BUILD=$(BUILD)/$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOOKS=$(CURDIR)/tools/hooks.tcl THREADS=$(THREADS) SDC=$(abspath $(3)) \
	SDC_TEST_PINS_FREE=1 $(5) laypnr -exit flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(4).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/$(4).log; exit 1; }
endef

SLICE_COMMON := flow/lib/setup.tcl flow/rfc_slice/setup.tcl tools/hooks.tcl

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/synth.v $(call content,flow/rfc_slice/floorplan.tcl) $(call content,flow/scan/swap.tcl) $(call content,$(SLICE_COMMON))
	$(call layout,rfc_slice,floorplan,$(SLICE_SDC),floorplan)
	grep -E "^slice:|^scan:" $(SLICE_DIR)/floorplan.log

$(SLICE_DIR)/pdn.odb: $(SLICE_DIR)/floorplan.odb $(call content,flow/rfc_slice/pdn.tcl) $(call content,$(SLICE_COMMON))
	$(call layout,rfc_slice,pdn,$(SLICE_SDC),pdn)

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/pdn.odb $(call content,flow/rfc_slice/place.tcl) $(call content,flow/scan/stitch.tcl) $(call content,$(SLICE_COMMON))
	$(call layout,rfc_slice,place,$(SLICE_SDC),place)
	grep -E "^scan:|^Design area|^wns|^tns|^worst slack" $(SLICE_DIR)/place.log

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/place.odb $(call content,flow/rfc_slice/clock.tcl) $(call content,$(SLICE_COMMON))
	$(call layout,rfc_slice,clock,$(SLICE_SDC),clock)
	grep -E "CTS-0901|hold buffers|^worst slack|^tns|^Design area" $(SLICE_DIR)/clock.log

# Each corner's view is written in a session of its own with only that corner's libraries.
$(SLICE_DIR)/views/rfc_slice.%.lib: $(SLICE_DIR)/views/rfc_slice.%.spef $(call content,flow/rfc_slice/abstract.tcl) $(call content,$(SLICE_COMMON))
	$(call layout,rfc_slice,abstract,$(SLICE_SDC),abstract_$*,CORNER=$* SDC_NO_DRIVING_CELL=1)

$(SLICE_DIR)/views/rfc_slice.lef $(SLICE_DIR)/views/rfc_slice.v: $(SLICE_DIR)/views/rfc_slice.slow.lib

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/cts.odb $(call content,flow/rfc_slice/route.tcl) $(call content,$(SLICE_COMMON))
	$(call layout,rfc_slice,route,$(SLICE_SDC),route)
	grep -E "^route:|^worst slack|^tns" $(SLICE_DIR)/route.log

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/route.odb $(call content,flow/rfc_slice/eco.tcl) $(call content,$(SLICE_COMMON))
	$(call layout,rfc_slice,eco,$(SLICE_SDC),eco)
	grep -E "^eco:" $(SLICE_DIR)/eco.log

$(SLICE_DIR)/route.def $(SLICE_DIR)/final.def: %.def: %.odb ;

# Make would otherwise delete the parasitics as intermediate files once the views are written.
.PRECIOUS: $(SLICE_DIR)/views/rfc_slice.%.spef
$(SLICE_DIR)/views/rfc_slice.%.spef: $(SLICE_DIR)/final.odb $(call content,flow/rfc_slice/final.tcl) $(call content,$(SLICE_COMMON))
	$(call layout,rfc_slice,final,$(SLICE_SDC),final_$*,CORNER=$*)
	grep -E "^final:" $(SLICE_DIR)/final_$*.log

# GDS
# $(1) DEF, $(2) top cell, $(3) block LEFs and GDS files beyond the platform's, $(4) GDS, $(5) log
PYTHON_EXE ?= python3
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
PLATFORM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream_gds
	$(PYTHON_EXE) flow/lib/gds.py --def $(1) --top $(2) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(PLATFORM_LEFS) $(filter %.lef,$(3))) $(addprefix --gds ,$(PLATFORM_GDS) $(filter %.gds,$(3))) \
	  --allow-empty 'fakeram_*' --output $(4) > $(5) 2>&1 \
	  || { tail -20 $(5); exit 1; }
	grep "^gds:" $(5)
endef

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def $(call content,flow/lib/gds.py)
	$(call stream_gds,$(SLICE_DIR)/final.def,rfc_slice,,$@,$(SLICE_DIR)/gds.log)

SLICE_HANDOFF := $(SLICE_VIEWS) $(SLICE_DIR)/views/rfc_slice.v \
  $(foreach corner,$(CORNERS),$(SLICE_DIR)/views/rfc_slice.$(corner).spef) $(SLICE_DIR)/final.gds

TOP_COMMON := flow/lib/setup.tcl flow/rfc_top/setup.tcl tools/hooks.tcl

$(TOP_DIR)/place.odb: $(TOP_DIR)/synth.v $(SLICE_VIEWS) $(call content,$(TOP_COMMON)) $(call content,flow/rfc_top/place.tcl) \
    $(call content,flow/rfc_top/floorplan.tcl) $(call content,flow/rfc_top/pdn.tcl) $(call content,flow/pins/place_pins.tcl) $(call content,$(wildcard flow/pins/*.ports)) \
    $(call content,flow/scan/swap.tcl) $(call content,flow/scan/stitch.tcl)
	$(call layout,rfc_top,place,$(TOP_SDC),place)
	grep -E "^clamps:|^scan:|^scan_en:|^Design area|^wns|^tns|^worst slack" $(TOP_DIR)/place.log

$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb $(SLICE_VIEWS) $(call content,flow/rfc_top/clock.tcl flow/rfc_top/slew.tcl) $(call content,$(TOP_COMMON))
	$(call layout,rfc_top,clock,$(TOP_SDC),clock)
	grep -E "^clock:|CTS-0901|hold buffers|^worst slack|^tns|^Design area" $(TOP_DIR)/clock.log

$(TOP_DIR)/route.odb: $(TOP_DIR)/cts.odb $(call content,flow/rfc_top/route.tcl) $(call content,$(TOP_COMMON))
	$(call layout,rfc_top,route,$(TOP_SDC),route)
	grep -E "^route:" $(TOP_DIR)/route.log

$(TOP_DIR)/final.odb: $(TOP_DIR)/route.odb $(call content,flow/rfc_top/eco.tcl flow/rfc_top/clock_balance.tcl flow/rfc_top/last_slews.tcl flow/rfc_top/last_setup.tcl) $(call content,$(TOP_COMMON))
	$(call layout,rfc_top,eco,$(TOP_SDC),eco)
	grep -E "^eco:" $(TOP_DIR)/eco.log

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;

# Each corner's parasitics and timing come from a session with that corner alone.
.PRECIOUS: $(TOP_DIR)/final.%.spef
$(TOP_DIR)/final.%.spef: $(TOP_DIR)/final.odb $(call content,flow/rfc_top/final.tcl) $(call content,$(TOP_COMMON))
	$(call layout,rfc_top,final,$(TOP_SDC),final_$*,CORNER=$*)
	grep -E "^final:|^worst slack|^tns" $(TOP_DIR)/final_$*.log

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_DIR)/views/rfc_slice.lef $(call content,flow/lib/gds.py)
	$(call stream_gds,$(TOP_DIR)/final.def,rfc_top,$(SLICE_DIR)/views/rfc_slice.lef $(SLICE_DIR)/final.gds,$@,$(TOP_DIR)/gds.log)

# EQUIVALENCE
space := $(subst ,, )
comma := ,

# The checker refuses inputs in its working folder and paths through a link, so it runs in the
# real folder with everything it reads in in/.
EQUIVALENCE_PASSED := $(SLICE_DIR)/eqcheck/passed

$(EQUIVALENCE_PASSED): $(SLICE_DIR)/place.odb $(call content,$(SLICE_RTL)) $(call content,tools/eqcheck.job.in) $(call content,flow/lib/equivalence_netlist.tcl)
	rm -rf $(SLICE_DIR)/eqcheck
	mkdir -p $(SLICE_DIR)/eqcheck/in
	gatesyn ref --top rfc_slice --lib "$(call cell_libraries,SS) $(SRAM_LIB)" --remove-port scan_out \
	  --findings $(SLICE_DIR)/eqcheck/in/findings.txt -o $(SLICE_DIR)/eqcheck/in/ref.v $(SLICE_RTL) \
	  > $(SLICE_DIR)/eqcheck/ref.log 2>&1 || { tail -20 $(SLICE_DIR)/eqcheck/ref.log; exit 1; }
	BUILD=$(SLICE_DIR) FLOW_DIR=$(CURDIR)/flow THREADS=$(EQUIVALENCE_THREADS) BLOCK=rfc_slice STAGE=place \
	NETLIST=$(SLICE_DIR)/eqcheck/in/net.v laypnr -exit flow/lib/equivalence_netlist.tcl \
	  > $(SLICE_DIR)/eqcheck/netlist.log 2>&1 || { tail -20 $(SLICE_DIR)/eqcheck/netlist.log; exit 1; }
	cp -r $(SLICE_DIR)/stages $(SLICE_DIR)/eqcheck/in/stages
	sed -e 's|@TOP@|rfc_slice|' -e 's|@CLOCKS@|clk|' -e 's|@RESET@|rst_n|' -e 's|@CONTROL_RULE@|on|' \
	  -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	  -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(call cell_libraries,SS) $(SRAM_LIB)))'|" \
	  tools/eqcheck.job.in > $(SLICE_DIR)/eqcheck/job.yaml
	cd $$(realpath $(SLICE_DIR)/eqcheck) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; test $$status -eq 0
	touch $@
