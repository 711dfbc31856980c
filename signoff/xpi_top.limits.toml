# Amiensel-XPI top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.5

[timing]
max_slew_ns = 0.6
max_delay_ns = 7.407

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.223]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "sym*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "alarm"
modes = ["func"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 10

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_symbols_per_kcycle"
min = 4000

[[goal]]
figure = "bench_exports_per_kcycle"
min = 1000

# Outline of the 5:1 strip over four partitions in a row, channels at their
# 45 um limit and 30.24 um edge margins: 6,253.08 x 1,250.62 um = 7,820,202 um2.
[[goal]]
figure = "die_area_um2"
max = 7830000
