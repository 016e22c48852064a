# a small layout whose register file and two flops fill three quarters of the core; its decap does not count
set utilization_range {0.58 0.70}
