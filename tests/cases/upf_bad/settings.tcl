# Two small layouts that break the power intent in power.upf, which also holds a command the check does not read.
# In the top, a switched flop drives an always-on inverter of the switched domain, the lane port's buffer is on the
# switched supply, the tie cell of a switched gate is always-on, a gate takes a second ground, and VDD_AON has no
# pin. Of the clamps at the top, one takes its data through an always-on buffer, one also drives a switched cell,
# one takes its enable from a tie cell, one through a switched buffer, the idle clamp takes its enable inverted, one
# is a NAND, one is missing from the layout, and a switched flop reaches the band with no clamp. In the band, a cell
# is on the switched supply, one isolation signal is no output and the other comes from a tie cell. The check reads
# no flow settings.
