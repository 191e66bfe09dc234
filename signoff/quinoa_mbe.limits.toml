# Quinoa-MBE top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 0.8              # the top's share of 2% at 1.25 times the peak workload

[routing]
top_layer = "TopMetal1"        # TopMetal2 carries power alone
top_supply_layer = "TopMetal2"

[decks]
density = true                 # metal and active fill on the final GDS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407              # 135 MHz core clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0               # 100 MHz AHB fabric clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_rate_mpix_s"   # sustained rate at an average of 7 taps
min = 62.2

[[goal]]
figure = "bench_alternating_mpix_s"   # 1 and 13 taps tile by tile, an average of 7
min = 62.2

[[goal]]
figure = "bench_clustered_mpix_s"     # 16, 16, 16, 3, 1, 1, 1, 1, 2 taps, every eight tiles 7 or less
min = 62.2

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 3,542.40 x 1,989.12 um
max = 7046300
