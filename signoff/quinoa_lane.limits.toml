# Quinoa-MBE lane partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the planned 17,000 cells of one lane

[limits]
ir_drop_pct = 0.8              # the lane's share of 2% at 1.25 times the peak workload

[routing]
top_layer = "Metal4"           # partition signals on Metal1 to Metal4
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407              # 135 MHz core clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 1,441.44 x 960.96 um, 1.5:1 at 53%
max = 1385200
