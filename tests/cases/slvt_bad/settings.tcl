# a small layout in which three of the four cells are SLVT; its two taps do not count as cells
