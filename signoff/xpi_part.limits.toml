# Amiensel-XPI partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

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
ir_drop_pct = 0.5

[timing]
max_slew_ns = 0.6
max_delay_ns = 7.407

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.223]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_symbols_per_kcycle"
min = 1000

# Outline from 53% utilization (cell area over the core less the SRAMs and
# their halos) at the routed cell area of 359,082 um2, in whole rows:
# 1,514.40 x 759.78 um = 1,150,611 um2.
[[goal]]
figure = "die_area_um2"
max = 1160000
