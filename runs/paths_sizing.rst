Sizing parameter from the first synthesis
=========================================

The first synthesis of both levels (``make synth`` at commit 65b2172, slow
corner libraries) gave 98,717 cells at the default of 32 paths a port, 20%
over the 82,000-cell estimate of the statement of work. ``PATHS`` was then
set once, from synthesis of the same RTL at other sizes.

=====  ==============  ==========  ========  ===============
PATHS  ``barberry_tl``  ``tl_aon``  Total     Cell area (um2)
=====  ==============  ==========  ========  ===============
32     89,447          9,270       98,717    14,534
24     76,097          7,480       83,577    12,365
23     74,770          7,350       82,120    12,125
22     73,801          7,188       80,989    11,877
20     70,103          6,717       76,820    11,323
=====  ==============  ==========  ========  ===============

Each path costs about 1,690 cells over both levels, mostly in the per-path
credit and scheduler state of the four ports and in the master table. At 23
paths the total lies 120 cells from the target, so ``PATHS`` is 23. Cell
counts are synthesized cells without scan flops; area is the synthesized cell
area before scan insertion.

At 23 paths the switched domain holds about 17,500 flops, which four chains a
port would leave at about 1,100 flops each, over the limit of about 1,000.
The ports therefore have five chains each (``scan_in_tl[19:0]``).
