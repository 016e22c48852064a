# Barberry-TL always-on band: the specification's limits.
kind = "block"
kit = "asap7"
cells = 16000                      # twice the band's own estimate of 8,000

[limits]
ir_drop_pct = 0.3                  # the band's share of the 2.4% at peak; the top holds 2.1%

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# 250 MHz, asynchronous to clk_tl
[[timing.clock]]
name = ["clk_cfg"]
modes = ["func", "pdown"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

# the clamp paths from the switched ports, where the band's constraints time them on clk_tl
[[timing.clock]]
name = ["clk_tl"]
modes = ["func", "pdown"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]
optional = true
