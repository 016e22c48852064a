# Two small layouts that break the power intent in power.upf, which also holds a command the check does not read.
# In the top, a switched flop drives an always-on inverter of the switched domain, the lane port's buffer is on the
# switched supply, the tie cell of a switched gate is always-on, a gate takes a second ground, and VDD_AON has no
# pin. In the band, one clamped pin passes a buffer before its clamp, another reaches a flop with no clamp, the idle
# clamp takes its enable inverted, a data clamp takes its enable from a tie cell, and the power intent clamps a pin
# that the band lacks. The check reads no flow settings.
