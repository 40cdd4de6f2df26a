r05: routability trials at global route
=======================================

Global routes of the clock-tree database, made to find why r04 did not
converge (builds e0 to e2, 4 threads each, with the clock-tree scripts of
commit e3c1018). The result is in commit 84f7e3d.

Cause. With Metal5 as the top routing layer the global router blocks the
whole macro area on Metal2 to Metal5, so every signal route stays in the
channel, the side strips and the gaps. The 455 um channel filled at its
west end, where the parser, the tables and the stripper sit at 71 to 78%
cell density, and the overflow spilled onto the zero-capacity gcells over
sram_a0 and sram_a1. Of 1,290 listed nets found in the database, 932 have
every pin in the channel. Removing the Metal5 straps over a macro changed
nothing, so the grid is not the cause. The flat 0.3 adjustment, set at the
floorplan, also reached the placer, which kept inflating cells.

==========================  ==============================  ==========  ==========  =========  ===========
Build                       Outline (um)                    Placer      Router      Overflow   Wire (m)
==========================  ==============================  ==========  ==========  =========  ===========
r04                         2569.92 x 1708.56, channel 455  0.3         0.3         2,053      4.45
r04 database                same                            0.3         per layer   5,347      4.58
e0                          same                            none        0.3         1,491      4.45
e1                          2600.64 x 1769.04, channel 516  none        0.3         0          4.075
e1                          same                            none        per layer   0          4.167
e2                          same                            none        per layer   0          4.163
==========================  ==============================  ==========  ==========  =========  ===========

Overflow counts are after five extra iterations, except e1 and e2, which
finished. "Per layer" is 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
and Metal5, set just before global routing.

In the hot region (channel, west 900 um) the router's usage went from
73.7 / 84.7 / 58.0 / 73.5% on Metal2 to Metal5 in r04 to 88.8 / 84.3 / 52.8
/ 60.9% in e2, and the overflow over the north macros from 654 / 740 / 87 /
126 to none. The last hot spot to clear in e2 was the modcod table's bus
into the stripper and parser (x about 475 um).

Fix: the taller core (1.47:1, channel 516 um, side strips 83.5 um) and the
per-layer adjustments only at global routing. After the tree, e2 had
850,094 um2 of cells, 51.49% of the core less the macros (82.59% with
them).

Not run: detailed routing. Left open: Metal3 at the west end is about 84%
used, so more cells there could bring overflow back.
