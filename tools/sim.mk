# SIMULATION
SIM_DIR := $(BUILD)/sim
SIM_THREADS := 3
SIM_SEED ?= 1
SIM_PERIOD_NS := 1.0
SIM_RUNS := workload orders frames shares power duplicates axi resets regs status

SIM_RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard $(RTL_DIR)/*.sv)) sim/fakeram_256x64.v
SIM_BENCH := model/rfc_model_pkg.sv tb/rfc_tb.sv
SIM_CELLS := $(SIM_DIR)/lvt_cells.v

# The kit ships these two cells only as RVT models; the RTL instantiates the LVT names.
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
$(SIM_CELLS): $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
	mkdir -p $(SIM_DIR)
	awk '/^primitive altos_latch /,/^endprimitive/ {print} /^endprimitive/ {exit}' $(word 1,$^) > $@
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $(word 1,$^) >> $@
	awk '/^module AND2x2_ASAP7_75t_R /,/^endmodule/' $(word 2,$^) >> $@
	sed -i 's/_ASAP7_75t_R /_ASAP7_75t_L /' $@

# POPPY
POPPY_FLAGS := --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy_cache

.PHONY: sim bench-verilator $(addprefix sim-,$(SIM_RUNS))

sim: $(addprefix sim-,$(SIM_RUNS))

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR); status=0; \
	/usr/bin/time -f "$* %e s" -o $(SIM_DIR)/$*.poppy.time \
	  poppy sim $(POPPY_FLAGS) --top rfc_tb --seed $(SIM_SEED) $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) \
	  +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.poppy.log 2>&1 || status=1; \
	tail -n 1 $(SIM_DIR)/$*.poppy.time; \
	grep -v "^- " $(SIM_DIR)/$*.poppy.log | tail -n 1 | grep -qx "BENCH PASS" || status=1; \
	[ $$status = 0 ] || { tail -n 20 $(SIM_DIR)/$*.poppy.log; exit 1; }

# VERILATOR
VERILATOR_DIR := $(SIM_DIR)/verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS)

$(VERILATOR_DIR)/rfc_tb: $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)
	verilator $(VERILATOR_FLAGS) --top-module rfc_tb -Mdir $(VERILATOR_DIR) -o rfc_tb $^ \
	  > $(SIM_DIR)/verilator_build.log 2>&1 || { grep -A4 "%Error" $(SIM_DIR)/verilator_build.log | head -40; exit 1; }

# Verilator closes a run with its own report lines, which start with a dash.
bench-verilator: $(VERILATOR_DIR)/rfc_tb
	@status=0; for run in $(SIM_RUNS); do \
	  passed=1; \
	  /usr/bin/time -f "$$run %e s" -o $(SIM_DIR)/$$run.verilator.time \
	    $(VERILATOR_DIR)/rfc_tb +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_DIR)/$$run.verilator.log 2>&1 || passed=0; \
	  tail -n 1 $(SIM_DIR)/$$run.verilator.time; \
	  grep -v "^- " $(SIM_DIR)/$$run.verilator.log | tail -n 1 | grep -qx "BENCH PASS" || passed=0; \
	  [ $$passed = 1 ] || { echo "$$run failed"; status=1; }; \
	done; exit $$status
