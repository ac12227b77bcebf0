kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.1              # top share of 3% at 1.25x peak power; 0.3% is the slice's

[routing]
top_layer = "M7"               # M8 and M9 carry VDD, VDD_SW and VSS only

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func_on", "func_off"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func_on", "func_off"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# PORT BUDGETS
[[timing.port]]
name = ["enc_valid", "enc_data", "enc_tag", "enc_ready", "dec_valid", "dec_data", "dec_tag", "dec_ready"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["axi_*"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["st_*"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["*"]
modes = ["func_on", "func_off", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_samples_per_cycle"
min = 32.0

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 143300                   # 584.496 x 245.160 um from the slices at 53% and 12 um channels, at RTL freeze
