kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 cells of one slice

[limits]
ir_drop_pct = 0.3              # slice share of 3% at 1.25x peak power; 2.1% is the top's

[routing]
top_layer = "M5"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 12770                    # 134.352 x 95.040 um at 53% utilisation, at RTL freeze
