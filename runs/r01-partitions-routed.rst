=========================================
r01: both partitions routed and signed off
=========================================

Both partitions were taken from placement through scan stitching, clock tree,
routing and GDS, and each was given a whole sign-off run. The RTL was that of
commit 5263334, the flow that of commit 37f2765. The figures below are
sign-off's own, after extraction, with 5% OCV, except where the flow is named.

==================================  =================  =================
Figure                              rcfl_cbank         rcfl_flist
==================================  =================  =================
setup WNS, SS, func (ps)            +81.7              +86.8
setup TNS (ps)                      0                  0
setup WNS, shift (ns)               +2.73              +2.73
hold WNS, FF (ps)                   +9.7               +9.5
flow's slack at global route (ps)   +53.1              +68.8
global-route overflow               0 (one edge at     0
                                    derated capacity)
router violations / sign-off DRC    0 / pass           0 / pass
utilization                         45.8%              44.1%
placed cells / logic cells          19,682 / 16,607    22,813 / 18,137
cell area (um2)                     2,948              4,133
SLVT share                          5.9%               0.3%
clock skew SS / FF (ps)             28.1 / 19.2        37.9 / 21.6
insertion delay, SS (ps)            221                289
hold buffers                        561                983
scan chains                         15 of 198-199      15 of 422-423
power at TT, workload (mW)          41.6               73.4
static IR drop                      0.46%              0.42%
==================================  =================  =================

Four runs decided the flow.

1. Stitching the chains after global placement took placed setup slack from
   +73.6 to +42.7 ps (count bank) and from +126.7 to +46.0 ps (free list).
   The scan outputs leave through port paths that have 30% of the period
   inside the partition. They still meet, so nothing was changed.
2. The first clock tree used RVT buffers and a 20 ps hold margin. It needed
   1,753 and 4,932 hold buffers, 60% of the free list's on scan inputs, with
   insertion of 244 to 267 and 391 to 422 ps. A 10 ps margin and LVT clock
   buffers brought insertion to 194 to 222 and 267 to 301 ps and the hold
   buffers to 853 and 1,441.
3. The first detailed route of the count bank left 526 violations, all at
   the east macro column's pin edge (253 M4 spacing, 151 M4 shorts, 111
   end-of-line, 5 V5 cut spacing). The router's M4 patches at the pin vias
   met the macro's M4 supply bars. The east column moved from x = 64.756 to
   64.744 um, so its pins meet the M5 tracks as the mirrored west column's
   do, and the route came out clean.
4. Sign-off's clock check failed the count bank at 71.9 ps of skew at SS:
   the macros' 25 fF clock pins hung on register leaves made 62 registers
   40 to 56 ps late. Each macro now has its own LVT BUFx12 beside the
   nearest ungated leaf buffer. Skew fell to 28.1 ps, the macros sit within
   6 ps of the mean, hold buffers fell from 869 to 561, and the free list's
   clock slew fell from 58.2 to 27.2 ps (limit 60).

The whole runs (build folders rcfl_cbank.run1 and rcfl_flist.run2) passed
every layout, timing, DRC and LVS check. Their function checks did not run,
because the design descriptions missed one bench file; with it added in a
scratch copy the workload passed, and power and IR drop passed at the figures
above. Gate-level runs then stopped at the first clock edges on RTL
assertions of the other partition, which a random start fires before the
registered reset reaches them. The bench now turns the design's assertions
on only after 24 cycles of power-on reset.

The project's own checks were each seen to fail once: the scan shift with one
scan input of chain 3 rewired (97 of 97 bits wrong), the cell check on a
layout made all SLVT and on one with every cell doubled, and the clock check
on the tree of item 4 and on an 80 ps late register. The skew limit of 50 ps
and the insertion limit of 300 ps in the clock check are the project's own
choices, since the specification states neither.

Not checked: antennas and metal fill, since ASAP7 has neither rule set.
