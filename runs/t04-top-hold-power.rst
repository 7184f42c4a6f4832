==========================================================
t04: both tops laid out anew, without the south inputs' pad
==========================================================

Both tops were laid out anew from the RTL of commit de56372 with the layout
scripts of this record's commits, on partitions built from the same sources
in the same build folder, on three layout threads. Each idea was judged on a
routed top with the hold-buffer check (``make hold-buffers-top``, both
modes), the flow's reports and the layout's own checks. The chosen layouts then had sign-off runs of power,
slack, clocks and electrical, through copies of the configurations that point
at the new layouts (the committed configurations still name release 1.2's
layouts). The top's power is its own cells' power, since the partitions enter
such a run without their own runs.

1. Causes
=========

Release 1.2's base top spent 9.65 mW in its own cells. The table gives the
groups of its power report by instance name, and those of the new layouts.

==================  ==========  ==========  ==========  ==========
Group (mW)          1.2, base   1.3, base   1.2, final  1.3, final
==================  ==========  ==========  ==========  ==========
registers           3.610       3.748       4.787       4.950
clock tree          1.756       1.769       2.408       2.190
slew buffers        1.599       0.064       2.110       0.125
timing buffers      1.131       1.167       1.459       1.441
other logic         1.188       1.658       1.476       1.962
hold buffers        0.246       0.043       0.238       0.020
ports, gates, rest  0.118       0.104       0.162       0.112
total               9.649       8.553       12.639      10.800
==================  ==========  ==========  ==========  ==========

The slew buffers (5,358 in the base top) came from the repair's buffering of
nets into and over the partitions against crosstalk, which no limit of the
project asks for (tools/README.rst). At global route it buffered 5,286 nets
with 5,583 cells, most of them over the partitions, and repair now buffers
only for slew, load, fanout and timing. Timing-driven placement added 13.7%
of area in buffers before, and 7.4% now.

Hold repair before routing also padded ends that met their margin
narrowly. At a margin of 3 ps it reached +4.7 ps after 180 buffers at global
route and went on to 1,014, on estimated wires. Routing then
still left the set ports' inputs under margin (-3.0 ps at ``set_id[26]`` at
the fast corner without the pad), which was the reason for the pad. Hold is
now repaired before routing only where it fails, and again after detailed
routing on extracted parasitics, where the pad was needed.

The input ports' paths have only their wire against the tree's on-chip
variation, about 20 ps at the fast corner between the mean and any register,
so each input bit needs a few buffers' delay. The kit's delay cells (HB1xp67
to HB4xp67) give it with fewer cells, and the buffer that each data input of
the dequeue and set ports has at its pin is now the slowest of them (168
pins in the base top, 203 in the final), which gives those inputs most of
their hold before repair.

Most of the shift paths' buffers stood between two clock gates' branches:
the chain ran from a slot of one dispatch queue to the next slot, behind
another gate, and the two branches met at the tree's first level (39 ps
apart at the fast corner). The chains now walk the flops behind one gate
together.

In the final top the tree's cells in the channels between count banks
drove their branches around the partitions. One net took 250 um of wire for
73 um of distance, and put the north strip's registers 90 ps after the
others at the slow corner (skew 86 ps over the top's registers). The
channels are closed to the tree while it is built.

2. Experiments
==============

The table gives the main layouts of the base top on the way, each with the
change to the one before (or to the one named), the hold buffers by class
(input, output, boundary, shift, register to register), and the worst setup
(SS) and hold (FF) of the check's timing in functional mode.

=====  ===================================  =====  =========================  ==============
Run    Change                               Hold   Classes                    Setup / hold
=====  ===================================  =====  =========================  ==============
1.2    release 1.2 (f03)                    1,606  580/102/1/399/524          +37.6 / +7.0
h      flow of 1.2 on today's sources       1,751  889/0/1/475/386            +25.3 / +5.8
e1     no pad, no crosstalk buffering       1,471  447/46/10/403/565          +61.6 / -3.0
b      e1, hold repaired after routing      1,653  449/46/10/578/570          +61.5 / +11.8
t1     b, input registers 25 ps early       2,282  not classified             tree 441 cells
t4     b, tree skew bound 15 ps             1,635  not classified             not timed
t6     b, hold margin -0.1 ps before route  982    308/0/1/390/283            +95.5 / +11.3
t9     t6, chains walk gates together       1,066  225/221/0/206/414          +39.9 / +0.4
t11    t9, input registers one cell up      1,807  528/97/0/486/696           +31.7 / +10.2
t12    t9, delay cells                      613    240/0/0/139/234            +27.5 / +10.0
t13    t12, setup margin 35 ps              590    212/0/1/145/232            +75.5 / +10.8
t15    t13, channels closed, margin 4 ps    764    296/0/1/155/312            +69.0 / +6.6
t16    t15, delay cells at the data inputs  632    181/0/0/143/308            +64.9 / +6.7
=====  ===================================  =====  =========================  ==============

Run t9 read +0.4 ps because the port delays of the flow's last stages still
counted from the register nearest the mean before routing. From t11 on, the
constraints are read again on the routed wires before the last repair. The
tree built the 25 ps of t1 with 115 more cells and 85 ps more insertion, and
moving the input registers onto their leaves' feeds (t11) made them later,
not earlier. A
partition spine of its own along the middle channel (five cells) brought the
partitions' registers to 420 ps at the slow corner against the tree's 330 ps,
later than the tree builder's own, and was dropped. Neither a slew aim of
50 ps (258 tree cells, 1,877 hold buffers) nor a post-route evening of the
tree (undone by its own hold check) helped. The counts move by about 20%
between layouts of the same flow, so t13 and t15 differ more than their
changes explain.

The final top took 1,560 hold buffers in the flow of t13 (286/114/133/262/765,
hold -4.0 ps in the check's timing), 940 with the channels closed, 808 with
the routed margin at 4 ps, 746 at 3 ps and 464 with the delay cells at the
data inputs. Its margin is 3 ps, because its routed hold lands further above
the margin than the base top's.

3. Before and after
===================

The figures of the new layouts are listed below. Sign-off's are those of
runs of power, slack, clocks and electrical, which all passed (the base top's
power, slack and electrical on the layout of t16, whose netlist and DEF are
the same). Flat timing, skew, insertion and the SLVT share come from the
own checks.

==================================  ==============  ==============  ==============  ==============
Figure                              1.2, base       1.3, base       1.2, final      1.3, final
==================================  ==============  ==============  ==============  ==============
hold pad on the south inputs        20 ps           none            20 ps           none
hold buffers                        1,606           632             1,534           464
- input, output, boundary           580/102/1       181/0/0         578/22/73       76/0/13
- shift, register to register       399/524         143/308         398/463         157/218
check's hold, func / shift (ps)     +7.0 / +7.0     +6.7 / +6.7     not run         +9.6 / +8.5
sign-off setup SS (ps)              +49.8           +80.2           +33.3           +113.1
sign-off hold FF (ps)               +7.2            +5.9            +6.3            +7.1
flat func SS / FF (ps)              +37.6 / +7.0    +40.6 / +6.7    +17.9 / +5.4    +28.5 / +9.6
flat shift FF hold (ps)             +7.0            +6.7            +5.4            +8.5
clock insertion SS, mean (ps)       369.2           369.9           425.2           421.2
skew SS over top registers (ps)     25.9            25.1            24.1            33.4
tree cells                          251             265             357             297
clock power (mW)                    1.798           1.811           2.450           2.232
top power less macros (mW)          9.649           8.553           12.639          10.800
SLVT share                          8.9%            9.5%            15.9%           15.3%
==================================  ==============  ==============  ==============  ==============

The power targets of 8.68 mW (base) and 11.38 mW (final) are met by the
layout alone, before the registers' gating in the RTL: 11.4% and 14.6%
less than release 1.2. Sign-off's clock power counts the registers' clock
pins too, and rose by 0.013 mW in the base top, whose tree has 14 more
cells. Sign-off reads 0.8 ps (base) and 2.5 ps (final) less hold than the
check's timing, because it takes the port reference at each corner alone.
Each sign-off run of the four checks took 10 to 14 minutes at four jobs.

Every hold buffer is a delay cell (HB1xp67 to HB4xp67). Besides them, 531
(base) and 921 (final) port, slew and timing buffers are delay cells, the
data inputs' buffers and those that downsizing took HB1xp67 for, whose delay
stands on their paths too and which a count by name does not see. On the
base top the scan shift passed on all 16 chains with no wrong bit, and the
scan-enable check passes through the inverter pairs of the repair's making,
which it now follows (a copy in which one inverter of a pair became a buffer
was seen to fail). Both tops pass the floorplan, channel, M7 track, cell,
clock and flat timing checks, and the pins equal the pin files.

4. Not checked
==============

Whole sign-off was not run on either new top, and neither were equivalence,
routing, DRC, LVS, IR drop, antennas or the levels check. The power figures
leave out the partitions, and come from the bench's workload run on the new
netlists. The scan shift was not simulated on the final top. The layouts
carry the partitions of the current sources, which other changes will
replace, and the counts will move with them by about the 20% seen between
layouts here. The base top's sign-off hold of +5.9 ps is thin. The delay
cells were routed without a violation of the router's own check, but the
kit's DRC and LVS decks have not seen them at the top. Several of these
runs (and the first try of the final top's sign-off run) were cut short
once by a full disk of the machine and were run again.
