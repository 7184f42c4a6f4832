================================================
c01: the final free list's clock insertion delay
================================================

In release run f01 the final free list's latest clock arrival at SS was
310.8 ps (check_clock.py on the routed database), over the project's own
limit of 300 ps, while the base free list read 288.6 ps. Both free lists were
first rebuilt from synthesis to the final report with the release's scripts,
on three layout threads, and gave the release's clock and slack figures
exactly. The tree was then read from the routed databases, the root cell of
the free list's tree was changed, and both free lists were rebuilt through
detailed routing and the final report.

Cause
=====

The clock net was walked from the ``clk`` pin through every buffer and clock
gate of the routed database, counting the cells of each level from the pin
and following the latest register back to the pin. The walk was a short
script in the router's Tcl, run from the build folder and not kept. The table gives the
trunk's first levels and, for the clock pins of registers and macros, the
number of cells between them and the ``clk`` pin.

================================  ==========================  ==========================  ==========================
Level from the pin                Base, release               Final, release              Final, BUFx16f root
================================  ==========================  ==========================  ==========================
1 (root)                          BUFx12, fanout 2            BUFx8, fanout 2             BUFx16f, fanout 2
2                                 2 buffers, fanout 5 and 7   2 BUFx12, fanout 5 each     2 buffers, fanout 2 and 4
3                                 12 buffers, mean fanout     10 buffers, mean fanout     6 buffers, mean fanout
                                  11.7 (9 BUFx12)             1.3 (6 BUFx4, 3 BUFx8)      6.2 (5 BUFx16f)
root's distance from the pin, x   4.6 um                      46.3 um                     1.2 um
pins behind 5 / 6 / 7 cells       1,359 / 4,992 / 0           239 / 1,594 / 5,142         0 / 6,975 / 0
================================  ==========================  ==========================  ==========================

The third level of the final tree is the extra one. Each of its ten buffers
stands beside the single buffer that it drives (``clkbuf_3_3__f_clk`` at
(114.2, 84.0) drives ``clkbuf_leaf_2_clk`` at (114.6, 84.0)), so they repeat
the two long branches of the root rather than split them. Below that rank the
two revisions are alike: a cluster buffer, an entry's clock gate (ICGx1) and
one buffer after the gate for the entry's 12 (base) or 15 (final) fence flops.
The latest branch of the final tree runs as follows.

=====  ==============================================  ===========  ======  ===============
Level  Cell                                            Master       Fanout  Place (um)
=====  ==============================================  ===========  ======  ===============
1      clkbuf_0_clk                                    BUFx8        2       (137.3, 69.4)
2      clkbuf_1_1_0_clk                                BUFx12       5       (218.3, 68.0)
3      clkbuf_3_9_0_clk                                BUFx4        1       (277.2, 76.4)
4      clkbuf_4_3__f_clk                               BUFx8        3       (282.5, 91.5)
5      clkbuf_leaf_69_clk                              BUFx8        13      (285.8, 91.3)
6      g_lane[3].u_fence.g_entry[23].u_odd_gate.u_icg  ICGx1        1       (290.6, 95.8)
7      clkbuf_0__08291_                                BUFx4        15      (291.1, 96.7)
=====  ==============================================  ===========  ======  ===============

It ends at ``g_lane[3].u_fence.g_entry[23].odd_q[4]``, clocked at 310.8 ps.
The registers' centroid is the same in both revisions (x = 155.7 and
155.6 um), so the 624 pool flops did not move the tree's centre. They changed
the tree builder's own pick of root cell, which took a BUFx8, placed it 46 um
off the pin and needed the repeaters to reach the lanes at both ends of the
320 um outline.

Fix
===

The free list's layout settings name BUFx16f as the root cell and add it to
the tree's buffers. The shared clock-tree settings take the root option and
the buffer list from the partition, and the count bank keeps the release's
settings. The root now stands under the clock pin in both revisions, the
repeater rank is gone, and every register and macro clock pin of the final
free list is 6 cells from the pin.

Other settings were first compared at the clock-tree stage, on the placed
databases of the release. The table gives the latest arrival in ps that the tree
builder reports, which read 4 to 17 ps above the routed figure in these runs.

============================================  ============  ============  ============
Tree settings                                 Final flist   Base flist    Count bank
============================================  ============  ============  ============
release                                       328.1         301.0         218.5
BUFx12 root                                   296.3         313.2         219.6
BUFx12 root and tree cells                    279.1         299.2         237.9
BUFx8 and BUFx12 only                         286.1         318.7         214.4
longest span 100 um                           288.3         309.0         218.5
clusters of 32 registers                      319.8         not run       not run
BUFx16f root, BUFx16f in the list             263.4         265.5         207.3
============================================  ============  ============  ============

The last line was the only one that lowered the latest arrival in all three
partitions. Routed, the count bank with it lost 16 ps of setup slack (+65.9
to +49.9 ps) and gained 0.9 points of utilization (45.8% to 46.7%), and the
final count bank's insertion rose from 223.2 to 226.9 ps with setup down from
+39.6 to +31.7 ps, at 47.2% against its 48% limit. The setting was therefore
kept to the free list, whose outline is 320 um wide against the count bank's
72 um. With the committed settings both count-bank revisions were rebuilt,
and their final DEFs are identical to the release's.

Before and after
================

Figures are those of the routed databases, from check_clock.py, the flow's
final slack report (setup at SS, hold at FF, both with the extracted
parasitics), check_cells.py and the flow's power report at SS.

==================================  ==============  ==============  ==============  ==============
Figure                              Base, release   Base, c01       Final, release  Final, c01
==================================  ==============  ==============  ==============  ==============
latest clock arrival, SS (ps)       288.6           261.6           310.8           258.9
mean register arrival, SS (ps)      253.3           227.2           276.5           226.7
skew, SS / FF (ps)                  37.9 / 21.6     22.8 / 18.5     36.5 / 22.0     16.1 / 15.2
setup WNS, SS (ps)                  +79.8           +77.0           +74.2           +72.9
hold WNS, FF (ps)                   +9.7            +9.4            +9.5            +11.4
clock buffers from the builder      650             583             589             510
hold buffers, tree and route        1,973           2,563           2,140           2,655
standard-cell area (um2)            4,133           4,240           4,421           4,526
utilization                         44.1%           44.4%           44.9%           45.2%
clock power, SS (mW)                2.89            3.45            2.71            3.42
total power, SS (mW)                42.8            43.7            44.2            45.3
DRC after detailed route            0               0               0               0
==================================  ==============  ==============  ==============  ==============

The check now reads as follows on the final free list::

    pass  skew slow    16.1 ps over 6967 registers, mean 226.7 ps (at most 50; ...)
    pass  insertion     258.9 ps, latest arrival at the slow corner (at most 300)
    PASSED: 0 failed

Sign-off was run on both new free lists with ``--only slack,clocks,electrical``,
and all three checks passed in each. The table sets its figures beside those
of release run f01, where they were recorded.

==================================  ==============  ==============  ==============  ==============
Sign-off figure                     Base, f01       Base, c01       Final, f01      Final, c01
==================================  ==============  ==============  ==============  ==============
setup WNS, SS (ps)                  +86.8           +81.6           +75.6           +74.5
hold WNS, FF (ps)                   +9.5            +9.2            +9.2            +11.0
clock skew, SS (ps)                 36.9 (r02)      22.1            not recorded    17.1
mean clock arrival, SS (ps)         252 (r02)       226.4           not recorded    226.6
port register skew, SS (ps)         not recorded    11.4            not recorded    9.4
==================================  ==============  ==============  ==============  ==============

The stronger tree costs 500 to 600 more hold buffers in each free list, where
they were not sorted by path class, and 0.6 to 0.7 mW of clock power at SS.
Setup slack fell by 1.1 ps (final) and 5.2 ps (base) at sign-off.

Not run
=======

Sign-off's other checks (equivalence, structure, routing, antennas, power,
IR drop, DRC, LVS and the rest) were not run on the new layouts. The GDS,
timing views and LEF of the new free-list layouts were not made, and neither
top was rebuilt on them. The free list's mean clock arrival fell by 26 ps
(base) and 50 ps (final), and the top's tree is balanced to it, so the top's
tree, flat timing and hold at the partition boundary in both revisions are
unchecked. The base free list's sign-off setup slack moved by 6% against
runs/signoff.csv, so the next recording run will differ there. Of the own
checks, check-layout-flist, check-layout-flist-final and scan-shift-flist-final
were run and passed (15 chains, no wrong bit). The rest of make checks-final,
which needs the final top, was not run.
