======================================
p01: both partitions placed at 850 MHz
======================================

The count-bank and free-list partitions were synthesized, floorplanned and
placed for the first time at 1.176 ns, with scan flops swapped in after the
floorplan, clock gates instantiated, 5% OCV and 35 ps setup uncertainty in
the constraints, and the bank queue depth at 16. Hold was read at the fast
corner before the clock tree, so it is only a first indication.

The figures are given below.

==========================  ===============  ===============
Figure                      rcfl_cbank       rcfl_flist
==========================  ===============  ===============
first synthesized cells     15,591           18,029
synthesized cells           16,632           18,186
registers                   2,983            6,343
placed cells                18,573           20,077
SLVT share after placement  2.0%             0.4%
core (um)                   72.036 x 124.74  318.006 x 110.43
utilization, floorplan      43.0%            43.0%
utilization, placed         44.7%            43.4%
setup WNS / TNS (ps)        +73.6 / 0        +126.7 / 0
hold WNS (ps)               +4.9             +0.2
==========================  ===============  ===============

The worst count-bank path runs from the request lane register to a queue
entry through the twelve-lane slot selection (26 levels, arrival 1,032 ps).
The bank's one-cycle update loop, from the slot select through the subtract
and parity to the macro's write data, arrives at 999 ps with +92 ps of slack,
which agrees with the planned budget of about 955 ps. The worst free-list
path runs from the parity-inversion register to the spill macro's write data
(12 levels). No RTL change was needed for timing.

The count bank came out 7.7 um taller than planned, so the die grows to
about 280 um high. A trial synthesis of the top, with the partitions as
black boxes, gave 11,809 cells of its own against 9,000 planned, mostly in
the four eight-entry set FIFOs at dispatch. Queue depth 16 was kept: it
puts the whole block at about 107,000 placed cells against about 108,000
planned, while depth 18 would bring a count bank nearer its own 20,000 but
the whole block to about 114,000.

Not checked in this run: clock trees, routing, scan chains (not yet
stitched), and the top level.
