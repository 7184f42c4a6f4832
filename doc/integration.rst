============================
Abaya-RCFL integration notes
============================

1. Design
=========

Abaya-RCFL is delivered to the chip as one hard block, ``rcfl_top``, of
333.396 x 279.990 um in ASAP7 (specification, section Utilization). It holds
four placements of the count-bank partition ``rcfl_cbank`` and one free-list
partition ``rcfl_flist``, with the 24 SRAM macros inside the partitions. The
block runs at 850 MHz, routes to M7 and takes its supplies on M7. Both
revisions, the base revision and the final revision with pool accounting, have
the same outline and the same pins.

Each figure below names the run it comes from, as a run record (r01, r02, t01,
t02, t03, h01, k01, s01, c01, f02) or the sign-off report of that run. The
hand-off views are those of release 1.1, whose layouts release run f02 built
and signed off on commit 2ce5bc6. Release 1.1 keeps the pins of release 1.0
and adds spare cells at every level. Tables whose rows name earlier runs
(r02, t01, t03, f01) give the figures of earlier layouts of the same outlines
and pins. The sign-off figures of release 1.1's layouts are given in section
10, and in full in run record f02. Figures marked (estimate) rest on the
SRAMs' typical-only models (section 12).

2. Clocks
=========

2.1 Clock pins
--------------

The block has two clocks, both with their pins on the west edge, as listed
below.

===========  ==================  =====  =======================================
Clock        Functional mode     Shift  Domain
===========  ==================  =====  =======================================
``clk``      1.176 ns (850 MHz)  10 ns  datapath of every level
``reg_clk``  10 ns (100 MHz)     10 ns  register-port front end of the top only
===========  ==================  =====  =======================================

``reg_clk`` is asynchronous to ``clk``, and the chip need not relate the two.
Every crossing between them passes a two-flop synchronizer and is bounded by
``set_max_delay`` of one core period (1.176 ns) in both modes. Hold between
the two clocks is not timed. Both clocks carry 35 ps setup and 8 ps hold
uncertainty and 5% OCV on cells and wires. Setup is closed at SS (0.63 V, 100
C) and hold at SS and FF (specification, section Clocks and modes).

2.2 Insertion delay
-------------------

Each level builds its own clock tree, and each level's timing view carries the
delay from its clock pin to its registers. The top's tree reaches each
partition's clock pin early by that partition's insertion delay, taken from
the partition's view. The mean arrival of ``clk`` at each level's registers,
as sign-off measures it, is given below.

=====================================  ==========================  ============  ============  ===========
Level                                  SS                          TT            FF            Run
=====================================  ==========================  ============  ============  ===========
``rcfl_cbank``                         189 ps                      137 ps        108 ps        r02
``rcfl_flist``                         252 ps                      184 ps        146 ps        r02
``rcfl_top``, t01 layout               403 ps                      not recorded  not recorded  t01
``rcfl_top``, hand-off layout          373 ps (410 latest)         not recorded  229 ps        f01 (own check)
``rcfl_top``, final revision           391 ps (431 latest)         not recorded  237 ps        f01 (own check)
=====================================  ==========================  ============  ============  ===========

In the t01 layout the latest top register is clocked at 429 ps at SS (own
check, t01). The clock skew is 30.6 ps over the top's registers (t01), 27.4 ps
in a count-bank partition and 36.9 ps in the free list (r02). The partitions'
registers are clocked 8 to 22 ps before the top's at SS, the count banks 0 to
3 at -13.9, -12.0, -22.1 and -21.4 ps and the free list at -7.6 ps (t03). The
insertion delay of ``reg_clk``, which stays in the west strip, is not
recorded.

A chip tree that treats ``clk`` as an ordinary sink leaves the block's
registers later than the chip's own by the insertion delay. The chip's tree
should reach ``clk`` earlier by that delay, as the top does for its
partitions.

2.3 Timing views
----------------

One script writes the timing views of every level from its routed database,
its parasitics and the layout's functional constraints. It works as follows:

- Each corner (slow, typical, fast) is written in a session of its own, so
  that no corner's delays leak into another corner's view.
- The constraints' ``set_driving_cell`` lines are dropped, because the driver
  of the clock port would otherwise be counted into every arc. The chip's own
  drivers apply at the pins.
- Clocks are propagated through the level's own tree, and the source latency
  is set to 0. An arc from the clock pin therefore includes the level's
  insertion delay and nothing before the pin. The chip adds its own latency
  up to the pin.
- The flow's own LEF, which the top's layout reads for the partitions, is
  written once, in the slow session. The hand-off LEF is written apart from
  the routed DEF (section 7).

The views hold the functional mode, with ``scan_mode`` at 0 and ``scan_en``
left free, as the layout's constraints give them. Shift mode is timed from the
netlist, the parasitics and the shift constraints (section 11).

3. Resets
=========

Each clock domain has its own active-low reset pin on the west edge, asserted
asynchronously and released through a synchronizer in its own domain. A reset
must be held low for at least four cycles of its clock with that clock
running. The events at the pins follow in the order below (interface
specification, section Resets and initialization).

=============  ===========  ======================================================
Reset          Event        What follows at the pins
=============  ===========  ======================================================
``rst_n``      falls        ``deq_ready``, ``set_ready`` and ``alloc_ready`` are
                            low from the fourth rising ``clk`` edge, and
                            ``alloc_rsp_valid`` and ``alloc_rsp_deny`` from the
                            fifth.
``rst_n``      rises        The reset ends on the sixth rising ``clk`` edge, and
                            initialization follows (bank clear 128 cycles, stack
                            load 254 cycles).
``rst_n``      ports open   The three ready outputs rise together, no later than
                            300 ``clk`` cycles after ``rst_n`` rises. ``STATUS``
                            bit 0 reads 1.
``reg_rst_n``  falls        ``reg_ack`` is low from the third rising ``reg_clk``
                            edge.
``reg_rst_n``  rises        The front end leaves reset on the fourth rising
                            ``reg_clk`` edge.
=============  ===========  ======================================================

Each reset acts on its own domain only. At power-up both can be asserted
together with both clocks running and released in either order. A register
access that the core finished before a core reset took effect can still be
acknowledged up to the third rising ``reg_clk`` edge after ``rst_n`` falls,
and the reset then overrides its write. Any other access not yet acknowledged
waits until initialization ends, and ``reg_ack`` rises within 8 ``reg_clk``
cycles of the ready outputs rising. While only ``reg_rst_n`` is asserted, the
core keeps running with its traffic and registers. The requester can be reset
together with the register port, because an access that ``reg_rst_n``
abandons is done with the values taken at its start, or not at all. This
rests on ``clk`` running at its functional period while ``reg_rst_n`` is low.
With ``clk`` as slow as ``reg_clk`` or slower, the done of an abandoned
pool-register access of the final revision, which comes three ``clk`` cycles
after a plain access's, can be taken as the done of the next access. That
access is then acknowledged with the pool register's read data, and the core
may perform it with the values that the front end takes from the bus next.

The egress must complete or drop every read transferred before a core reset
before the ready outputs rise again. A later completion would be taken as the
completion of a new read and could let an ID leave the fence early.

The path from ``rst_n`` to its synchronizer is bounded to one core period
(1.176 ns) from the pin, and that from ``reg_rst_n`` to 10 ns, with hold not
timed in the functional mode. In ``scan_mode`` both resets are taken straight
from their pins, past the synchronizers, and in shift mode both are tester
inputs with 4 ns. In the final revision the core reset also sets every pool
limit to 32,767 and clears the pool counts, while the register-port reset
keeps them (interface specification, section Pool accounting).

4. Port timing
==============

4.1 Budgets
-----------

Every top-level port is registered in a flop next to its pin, and every output
comes straight from a flop. The budgets are input and output delays outside
the block, with a minimum of 0. They count from the rising edge of the port's
clock as it arrives at the block's registers, with the top register nearest
the mean arrival as reference, as sign-off counts them. Each input is driven
by a BUFx4_ASAP7_75t_R and each output drives 5 fF. The budgets per interface,
those of the interface specification, are listed below. The last column is the
time left to the block itself in the functional mode, the period less the
outside budget and the uncertainty (specification, section Boundaries).

==========================  ==========================  =====  ===========  ====================  =======  ========
Interface                   Ports                       Edge   Clock        Functional, in / out  Shift    Inside
==========================  ==========================  =====  ===========  ====================  =======  ========
dequeue and completion      ``deq_*``, ``cmp_valid``    north  ``clk``      470 ps                4 ns     671 ps
set                         ``set_*``                   south  ``clk``      590 ps                4 ns     551 ps
allocation                  ``alloc_*``                 south  ``clk``      590 ps                4 ns     551 ps
register port               ``reg_*`` but the clock     west   ``reg_clk``  4 ns                  4 ns     5,965 ps
                            and reset
scan chains 0 to 14         ``scan_in``, ``scan_out``   west   ``clk``      470 ps (no data)      4 ns     5,965 ps
scan chain 15               ``scan_in[15]``,            west   ``reg_clk``  470 ps (no data)      4 ns     5,965 ps
                            ``scan_out[15]``
scan control                ``scan_en``, ``scan_mode``  west   none         held at 0             held     n/a
                                                                                                  at 1
core reset                  ``rst_n``                   west   ``clk``      0, bounded to         4 ns     n/a
                                                                            1.176 ns
register-port reset         ``reg_rst_n``               west   ``reg_clk``  4 ns, bounded to      4 ns     n/a
                                                                            10 ns
==========================  ==========================  =====  ===========  ====================  =======  ========

A north input must therefore stand at its pin no later than 470 ps after the
clock edge reaches the block's registers, and a north output is valid at its
pin within 671 ps of that edge. On the south edge these are 590 ps and 551 ps.
The scan ports' shift figures count against the 10 ns shift period.

4.2 Results
-----------

Sign-off times every port path with these budgets at SS, TT and FF in both
modes. The worst slack of each level, port paths included, is given below.

=================================  ==========================  ========  ===============  =====
Level and layout                   Setup, SS                   Hold, FF  Shift setup, SS  Run
=================================  ==========================  ========  ===============  =====
``rcfl_cbank``, base               +81.7 ps                    +9.7 ps   +2.74 ns         r02
``rcfl_flist``, base               +86.8 ps                    +9.5 ps   +2.73 ns         r02
``rcfl_top``, t01 layout           +11.6 ps                    +16.9 ps  +0.93 ns         t01
``rcfl_top``, hand-off layout      +105.3 ps, worst of both    +10.5 ps  in the setup     t03
                                   modes                                 figure
=================================  ==========================  ========  ===============  =====

In the hand-off layout the worst input path runs from ``deq_valid[1]`` to the
skid buffer of dequeue port 1 and has +112.3 ps at SS in the top's own timing
session (t03). Flat timing across the levels, with every level's netlist and
parasitics, gives +71.6 ps setup at SS and +9.7 ps hold at FF in the
functional mode (own check, t03). Sign-off also holds the clock of each port
register within 5% of the period of the mean arrival, 58.8 ps in the
functional mode (r02). The partitions' port registers are within 13.7 ps (336
registers, count bank) and 22.9 ps (239 registers, free list) at SS (r02). The
final revision's sign-off is given in section 10.

5. Signal pins
==============

The block has 451 signal pins on three edges and none on the east edge (t02).
They stand by edge and layer as listed below.

=====  =====  ====  ========================================================================
Edge   Layer  Pins  Placement
=====  =====  ====  ========================================================================
north  M5     160   dequeue and completion, one group per port in port order, within 48 um
                    of the edge's middle
south  M5     176   set port s and allocation port s, each a group of its own, under
                    free-list lane s
west   M4     115   clocks and resets beside the middle channel, the register port beside
                    the count-bank row, scan beside the free-list row
east   none   0
=====  =====  ====  ========================================================================

The pins come from the interfaces below, with the widths of the interface
specification.

==========================================================================  =====  ====
Interface                                                                   Edge   Pins
==========================================================================  =====  ====
dequeue (``deq_valid``, ``deq_ready``, ``deq_id``, ``deq_pool``)            north  152
completion (``cmp_valid``)                                                  north  8
set (``set_valid``, ``set_ready``, ``set_id``, ``set_count``)               south  92
allocation (``alloc_*``)                                                    south  84
clocks and resets (``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``)          west   4
register port                                                               west   77
scan (``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``)                west   34
==========================================================================  =====  ====

Pins stand at least 12 routing tracks apart, 0.576 um on M4 and M5, as placed
for release 1.0 and kept since in the top's pin file. The specification gives
the average pitch over each whole edge as 2.1 um north, 1.9 um south and 2.3
um west (section Pins and layers). Because the pins stand in groups, they are
closer within a group, and the hand-off LEF gives the place of every pin. The
pool pins (``deq_pool``, ``alloc_pool``, ``alloc_rsp_deny``) exist in both
revisions.

6. Supplies and IR drop
=======================

6.1 Supply pins
---------------

``VDD`` and ``VSS`` are the block's only supply pins, both on M7. Each is 115
straps, one M7 track wide, that cross the whole die height (t01, t02). In each
group of three M7 tracks the first is kept for the chip (section 7), and a VDD
and a VSS strap take the other two. These pairs repeat every 2.88 um, fifteen
groups of three tracks, by the top's power-grid script. Under them the top has
M1 and M2 rails where it places cells and M5 and M6 straps in its strips and
channels. The partitions take their supply on their own M6 straps, which the
top's M7 straps cross and connect to.

The block's IR drop was analysed with an ideal supply on every one of these
straps. The chip must therefore feed all of them, and its own drop up to the
straps comes on top of the figures below.

6.2 IR drop by level
--------------------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top keeps 1.5% and each partition 1.5% inside its outline
(specification, section Power and IR drop). The figures are static drops at TT
with the activity of the workload run and with 4 mW per 128x64 macro and 6 mW
per 256x128 macro, so they are estimates. The sign-off reports give each drop
as a share of 0.7 V (3.19 mV for 0.46%). The figures are listed below.

================================  =====  =====================  =====================  ===============
Level                             Limit  VDD (estimate)         VSS (estimate)         Run
================================  =====  =====================  =====================  ===============
``rcfl_cbank``                    1.5%   0.44% (3.07 mV)        0.46% (3.19 mV)        r02
``rcfl_flist``                    1.5%   0.37% (2.62 mV)        0.42% (2.97 mV)        r02
``rcfl_top``, t01 layout          1.5%   1.13%                  not recorded           t01
added across the levels           3%     1.57%                  1.44%                  t01 (own check)
``rcfl_top``, hand-off layout     1.5%   1.13%                  0.99%                  f01
added, hand-off layout            3%     1.57%                  1.44%                  f01 (own check)
``rcfl_top``, final revision      1.5%   1.14%                  0.99%                  f01
added, final revision             3%     1.58%                  1.46%                  f01 (own check)
``rcfl_cbank``, release 1.3       1.5%   0.44%                  0.46%                  f04
``rcfl_flist``, release 1.3       1.5%   0.36% / 0.41%          0.43% / 0.40%          f04
``rcfl_top``, release 1.3         1.5%   1.12% / 1.13%          0.98% / 0.99%          f04
added, release 1.3                3%     1.56% / 1.57%          1.44% / 1.44%          f04 (own check)
================================  =====  =====================  =====================  ===============

Release 1.3's rows give the base revision first and the final revision after
the slash.

6.3 Power with and without traffic
----------------------------------

Power is sign-off's, at TT, over the steady window of the workload run (eight
decrements, four sets and four allocations a cycle), with the macros' power
as the specification takes it. Without traffic it is taken over the
``registers`` bench run between the ports' opening and its first request,
with only register accesses and the bench's idle port data. Power less the
memories leaves out the macros' own power, which the layout does not change.
The figures are estimates and leave out glitch power. They are listed below
(base revision first, final revision after the slash, in mW).

==================================  ====================  ====================  ====================  ====================
Figure                              Release 1.2, traffic  Release 1.2, idle     Release 1.3, traffic  Release 1.3, idle
                                    (f03)                 (w01)                 (f04)                 (w02)
==================================  ====================  ====================  ====================  ====================
``rcfl_cbank``, less memories       6.728 / 7.072         1.914 / 2.019         5.131 / 5.510         1.644 / 1.687
``rcfl_flist``, less memories       6.166 / 6.638         3.180 / 3.342         5.413 / 5.788         2.339 / 2.382
``rcfl_top``'s own cells            9.649 / 12.639        6.115 / 7.710         7.393 / 9.497         4.473 / 5.539
all levels, less memories           42.726 / 47.567       16.950 / 19.128       33.329 / 37.325       13.388 / 14.668
all levels                          249.677 / 254.507     223.542 / 225.718     240.313 / 244.290     219.980 / 221.258
==================================  ====================  ====================  ====================  ====================

Release 1.3 takes 22% less power than release 1.2, less the memories, under
traffic in both revisions, and 21% (base) and 23% (final) less without
traffic. Without traffic what remains is mostly the clock tree and the
registers that no gate stops.

7. M7 tracks kept for the chip
==============================

The chip runs its slice-to-slice buses over the block on every third M7 track,
counted from the first track at the west edge. The block's M7 tracks are
vertical at a 64 nm pitch (specification, section Pins and layers), and the
kept tracks stand at ``x = 0.016 + 0.192 k`` um for k from 0 to 1,736, measured
from the block's west edge, over the whole die height of 279.990 um. These are
1,737 of the 5,209 M7 tracks (t02), among them the tracks at x = 0.208, 71.824
and 329.680 um that run t02 names.

The floorplan blocks each kept track at wire width over the full height, so no
top-level wire or supply strap of the block stands on it. On the routed top
none of the 17,875 M7 shapes, supply straps and vias included, lies within the
layer's spacing of a kept track (own check, t02). The partitions route only up
to M6, so the kept tracks are clear over them as well (r02).

The kept tracks appear in the hand-off views as listed below.

=====  ==========================================================================
View   Kept tracks
=====  ==========================================================================
GDS    free, with no shape of the block on them or within the layer's spacing
       (t02)
LEF    free at wire width. M7 is obstructed only around the block's own M7
       shapes (h01).
DEF    not handed off. The routed DEF holds no M7 blockages, because the flow's
       last step deletes routing obstructions before it writes the final
       database (t02).
=====  ==========================================================================

The hand-off LEF is written from the routed DEF. On M7 every wire, via and
supply strap of the block is obstructed, grown on each side by the spacing
that the layer's rule gives for its width, 32 nm for the block's 32 nm wires
and straps. The supply straps are the block's pins, so only their 32 nm
margin is obstructed and the chip can place its vias on them. Below M7 every
layer that the block uses is obstructed over the whole outline. The partitions
route only up to M6, and their LEFs obstruct M1 to M6 and nothing on M7, so
the kept tracks are free over them too. The flow's own partition abstracts,
which the top's layout reads, have no M7 obstruction either and were left as
they are.

The obstructions in the LEF of each revision are counted below (h01).

==========  ==================  ===============  ==============  ===================
Revision    M7 shapes (layout)  M7 obstructions  M7 pin shapes   Kept tracks covered
==========  ==================  ===============  ==============  ===================
base        18,406              2,891            230             0 of 1,737
final       20,225              3,466            230             0 of 1,737
==========  ==================  ===============  ==============  ===================

A chip wire on a kept track next to a supply strap or a wire of the block
stands exactly at the edge of an obstruction, because the obstruction already
holds the layer's spacing. A router that adds its own spacing to an
obstruction will keep off those tracks unless it is told that the
obstructions' spacing is 0. Three clock wires of the top's tree carry a
double-spacing rule and run one track from a kept track (k = 507, 1,139 and
1,190 in the base revision). A chip wire there keeps the layer's spacing from
them, as the block's own router did, but not their rule's.

8. Scan
=======

The block is signed off in two modes, set by the scan pins as listed below.

==========  ===========  =============  ========  ===========  ======================================
Mode        ``scan_en``  ``scan_mode``  ``clk``   ``reg_clk``  Use
==========  ===========  =============  ========  ===========  ======================================
functional  0            0              1.176 ns  10 ns        operation, ``scan_out`` not defined
shift       1            1              10 ns     10 ns        loading and unloading the chains
==========  ===========  =============  ========  ===========  ======================================

In shift mode ``scan_en`` also enables every clock gate through its test
enable, the resets come straight from their pins, and every functional port
has the tester's 4 ns. All core flops are mux-scan flops, stitched by location
after placement into 16 chains of one clock domain each. No chain ends at the
first stage of a reset synchronizer. The chains are listed below.

=========  ===========  ==============================================================
Chains     Clock        Contents
=========  ===========  ==============================================================
0 to 14    ``clk``      from ``scan_in[i]`` through chain i of the free list and of
                        each count bank, with the top's own ``clk`` flops, to
                        ``scan_out[i]``
15         ``reg_clk``  the top's ``reg_clk`` flops
=========  ===========  ==============================================================

In the t01 layout each chain holds 56 to 1,461 flops, and the chains hold the
top's 3,681 scan flops in all (t01, t02). Each count-bank segment holds 198 or
199 flops and each free-list segment 422 or 423 (r01). A whole load therefore
takes 1,461 shift cycles, 14.6 us at 100 MHz. Every chain was shifted through
on the routed netlists of the t01 layout (own check, t01). Equivalence is
proved with ``scan_en`` at 0, so the scan paths rest on that shift simulation.

9. Registers
============

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, with a 10-bit word address and 32-bit data (interface
specification, section Register port). ``reg_ack`` rises within 8 ``reg_clk``
cycles of ``reg_req`` while the core is out of reset and initialization. The
register map is given in the interface specification, section Register map,
and its groups are summarized below.

==============  =====================================================  ======
Address         Registers                                              Access
==============  =====================================================  ======
0x000           ``CONTROL``, parity inversion for test, turn disable   rw
0x001           ``STATUS``, initialization done                        ro
0x004 to 0x00A  event counters (dequeues, merges, sets, allocations,   rw0
                frees, dispatch stalls, fence-full cycles)
0x010 to 0x015  error counters                                         rw0
0x018           ``ERR_FLAGS``, sticky error flags                      rw1c
0x019           ``ERR_WHERE``, bank, lane or pool of the last error    ro
==============  =====================================================  ======

Registers reset to 0 on the core reset only. Unmapped addresses read 0 and
ignore writes. The final revision adds the registers and fields below
(interface specification, section Pool registers).

==============  ======================  ======  ===============================================
Address         Name                    Access  Content
==============  ======================  ======  ===============================================
0x00B           ``ALLOC_DENIED``        rw0     allocation responses with ``alloc_rsp_deny``
0x016           ``ERR_POOL``            rw0     releases that found their pool's count at zero
0x018, bit 6    ``ERR_FLAGS``           rw1c    pool underflow flag
0x019, [14:12]  ``ERR_WHERE``           ro      pool of the last pool underflow
0x020 to 0x027  ``POOL_LIMIT[q]``       rw      limit of pool q in [14:0], reset 0x7FFF
0x028 to 0x02F  ``POOL_OCCUPANCY[q]``   ro      count of pool q in [14:0]
==============  ======================  ======  ===============================================

In the base revision ``ALLOC_DENIED`` and ``ERR_POOL`` are unmapped, and the
pool registers read 0 and ignore writes.

10. Revisions
=============

Both revisions ship in the same outline, with the same pins, pin order and
layers. The final revision is laid out in the base revision's frame, and its
sign-off holds its outline, pins and pin order to the base revision's routed
database. Its differences are listed below.

===============================  ========================  ============================================
Item                             Base                      Final
===============================  ========================  ============================================
``deq_pool``, ``alloc_pool``     present, ignored          pool of each dequeue and allocation
``alloc_rsp_deny``               present, tied low         high with a denied response
pool registers                   read 0                    limits and occupancy of eight pools
``ALLOC_DENIED``, ``ERR_POOL``   unmapped                  in use
allocation answer                5 cycles                  5 cycles for an ID, from 2 cycles for a
                                                           denial
logic                            reference                 about 5.6% more cell area (estimate,
                                                           specification)
===============================  ========================  ============================================

The utilization of each level, the area of cells, taps and macros over the
core, is given below.

==============  ============  =====================  =============  =====
Level           Base, routed  Final (estimate,       Final, routed  Limit
                              specification)
==============  ============  =====================  =============  =====
``rcfl_cbank``  46.5% (f02)   about 46.4%            46.8% (f02)    48%
``rcfl_flist``  44.7% (f02)   about 45.0%            45.4% (f02)    48%
``rcfl_top``    19.8% (f02)   about 24%              26.1% (f02)    none
==============  ============  =====================  =============  =====

The top's figure is its own cells and taps over the area that the partitions
leave. The figures include the spare cells for metal-only fixes
(specification, section Spare cells). A chip-level fix inside a partition takes
that partition's spares, found by name as the specification gives.

Release run f03 (release 1.2) gave SIGNOFF PASS with the release bars at
every level of both revisions. Its main figures are listed below (setup at SS
and hold at FF in sign-off, flat timing across the levels by the project's
own check, in ps).

==================================  ============  ============  ============  ============  ============  ============
Figure                              cbank         flist         top           cbank,        flist,        top,
                                                                              final         final         final
==================================  ============  ============  ============  ============  ============  ============
setup                               +52.5         +79.0         +49.8         +16.9         +63.5         +33.3
hold                                +9.8          +7.1          +7.2          +8.0          +1.2          +6.3
mean clock arrival, SS / FF         194 / 110     220 / 130     380 / 239     186 / 106     258 / 159     437 / 266
static IR drop, VDD / VSS (%)       0.44 / 0.46   0.47 / 0.44   1.13 / 0.99   0.44 / 0.46   0.49 / 0.50   1.14 / 1.00
flat timing, setup / hold           n/a           n/a           +37.6 / +7.0  n/a           n/a           +17.9 / +5.4
==================================  ============  ============  ============  ============  ============  ============

10.1 Release 1.2: a change in metal
-----------------------------------

Release 1.2 adds ``CONTROL`` bit 2 (turn disable, section 9) to both
revisions as a metal-only change of release 1.1's routed tops, made on their
spare cells (run record e01). The partitions are release 1.1's layouts
unchanged. What the chip takes again and what stays are listed below.

===============================  ================================================================
View of ``rcfl_top``             Release 1.2 against release 1.1
===============================  ================================================================
GDS                              new: M1 to M6 and V1 to V5 changed, every base layer, M7, V6 and
                                 above unchanged
Liberty (slow, typical, fast)    new, written from the changed layout
netlist                          new: spares connected as logic, no cell added or removed
SPEF                             new
pins, pin order, outline         unchanged (sign-off's frozen table, ``make check-pins``)
LEF                              unchanged, equal to release 1.1's file (``make check-handoff-lef``)
constraints                      unchanged in content; the port reference is that of the release
                                 run
partitions' views                unchanged
===============================  ================================================================

The masks that change are M1 to M6 and V1 to V5 of the top in both
revisions. The change rerouted 22 nets of the base top and 38 of the final
top, the nets whose pins changed and a few neighbours, and no wire on M7 or
via on V6 moved, since the chip's buses run there. The base layers hold the
same cells in the same places, spares included.

10.2 Release 1.3: a new layout
------------------------------

Release 1.3 lays out every level of both revisions anew from the RTL, in the
outlines, pins and pin order of release 1.1, with clock gates added to
registers that held in most cycles and the repair and hold settings of run
records t04 and w02. Every mask of every level changes, so the chip takes
every view again. What stays and what changes are listed below.

===============================  ================================================================
View                             Release 1.3 against release 1.2
===============================  ================================================================
GDS of every level               new, every layer
Liberty (slow, typical, fast)    new at every level, with new insertion delays
netlists                         new at every level, clock gates added
SPEF                             new at every level, and now sign-off's own extraction (section 11)
pins, pin order, outline         unchanged against release 1.1 (sign-off's frozen table at every
                                 level, ``make check-pins``)
kept M7 tracks                   free, as before (``make check-handoff-lef``)
LEF of each level                pins and outline unchanged; the obstructions follow the new
                                 metal
constraints                      unchanged in content; the port reference is that of the release
                                 run
===============================  ================================================================

Release 1.3's figures come from its release run f04 on commit de47983, and
its changes and their causes from run record w02.

10.3 Release 1.4: new tops
--------------------------

Release 1.4 mends the register front end (section 9) and lays out the top of
both revisions anew from the RTL, in the outlines, pins and pin order of
release 1.1. The partitions are built from the same sources and settings as
release 1.3's. What the chip takes again is listed below.

===============================  ================================================================
View                             Release 1.4 against release 1.3
===============================  ================================================================
GDS of ``rcfl_top``              new, every layer of the top; the partitions' layouts inside it as
                                 in release 1.3
Liberty of ``rcfl_top``          new, with a new insertion delay
netlist, SPEF of ``rcfl_top``    new
pins, pin order, outline         unchanged against release 1.1 (sign-off's frozen table at every
                                 level, ``make check-pins``)
LEF of ``rcfl_top``              pins and outline unchanged; the obstructions follow the new
                                 metal, and the kept M7 tracks stay free (``make
                                 check-handoff-lef``)
constraints                      unchanged in content; the port reference is that of the release
                                 run
views of the partitions          built from release 1.3's sources and settings
===============================  ================================================================

A requester that is reset together with the register port may leave any
access on the bus. Since release 1.4 an access that the register-port reset
abandons is done with the values of its start or not at all.

Release 1.4's figures come from its release run f05 on commit f916f06,
which has the sources of commit ec0c617, and equal those of its record run
a01: sign-off setup at SS of +141.1 / +71.0 ps and hold at FF of +9.8 /
+10.7 ps at the top (base / final), with the partitions' figures equal to
release 1.3's. All six configurations gave SIGNOFF PASS with the release
bars. The final top's hold buffers (1,345) exceed release 1.3's target of
767 (run record a02).

11. Hand-off views
==================

``make handoff`` writes the base revision's views of every level to
build/handoff/base/<level>/, and ``make handoff-final`` writes the final
revision's to build/handoff/final/<level>/. The levels are ``rcfl_top``,
``rcfl_cbank`` and ``rcfl_flist``. Each folder holds the files below.

==========================  ===================================================================
File                        Content
==========================  ===================================================================
<level>.gds                 layout. The top's GDS has the partitions' layouts merged in. The
                            SRAM macros have no layout in it.
<level>.lef                 abstract with pins and obstructions, M7 obstructed only around the
                            level's own metal (section 7)
<level>_slow.lib            timing view at the slow corner (SS)
<level>_typical.lib         timing view at the typical corner (TT)
<level>_fast.lib            timing view at the fast corner (FF)
<level>.v                   routed netlist. The top's netlist instantiates the partitions, whose
                            netlists stand in their own folders.
<level>.spef                parasitics of the level's own nets as sign-off extracted them, one
                            file for every corner, because one set of RC rules serves the slow
                            and fast corners
<level>.func.<corner>.sdc   functional-mode constraints as signed off, for SS, TT and FF, with
                            the port reference resolved
<level>.shift.<corner>.sdc  shift-mode constraints as signed off, for SS, TT and FF, with the
                            port reference resolved
<level>.sdc                 the layout's own constraints from the routed database, in the
                            functional mode with ``scan_en`` left free, the reset hold check
                            kept and the port reference resolved to one register
==========================  ===================================================================

The port budgets count from the clock's arrival at one register of the level,
the one nearest the mean arrival over the level's registers (section 4.1).
Sign-off picks that register at each corner, and the picks differ between
corners, so each corner has its own constraint file. Each file names the
register's clock pin as the budgets' reference pin and propagates the clocks,
and it reads no file outside the folder. The files are written by
scripts/handoff_sdc.py from the committed mode constraints and from the
constraints as read by the level's last sign-off run, which ``make handoff``
therefore needs (``HANDOFF_SIGNOFF``, build/signoff by default). The
reference register of ``clk`` and the arrival that sign-off measured at it
are listed below for the functional mode, as release run f01 found them on
the layouts of release 1.0. The files of a hand-off folder name those of the
layouts that it holds. The shift mode has the same registers.

==============  ========  ======  ==================================================  ========
Level           Revision  Corner  Register                                            Arrival
==============  ========  ======  ==================================================  ========
``rcfl_cbank``  base      SS      ``g_bank[0].u_bank.last_word[27]``                  189.1 ps
``rcfl_cbank``  base      TT      ``g_bank[1].u_bank.prior_word[48]``                 136.9 ps
``rcfl_cbank``  base      FF      ``g_bank[1].u_bank.prior_word[33]``                 107.9 ps
``rcfl_flist``  base      SS      ``g_lane[0].u_stack.g_entry[28].entry_q[5]``        252.5 ps
``rcfl_flist``  base      TT      ``g_lane[3].u_stack.g_entry[3].entry_q[1]``         184.4 ps
``rcfl_flist``  base      FF      ``g_lane[1].u_stack.g_entry[8].entry_q[8]``         145.7 ps
``rcfl_top``    base      SS      ``u_merge.lane_amount[26]``                         388.8 ps
``rcfl_top``    base      TT      ``u_merge.lane_id[111]``                            295.1 ps
``rcfl_top``    base      FF      ``g_deq_port[7].u_port.u_skid.g_slot[0].entry[6]``  241.0 ps
``rcfl_cbank``  final     SS      ``g_bank[1].u_bank.read_word[22]``                  193.2 ps
``rcfl_cbank``  final     TT      ``g_bank[3].u_bank.read_word[61]``                  139.4 ps
``rcfl_cbank``  final     FF      ``g_bank[1].u_bank.prior_word[57]``                 109.3 ps
``rcfl_flist``  final     SS      ``g_lane[3].u_fence.g_entry[17].odd_q[3]``          277.3 ps
``rcfl_flist``  final     TT      ``u_epoch.g_record[7].record_q[35]``                200.6 ps
``rcfl_flist``  final     FF      ``g_lane[1].u_fence.g_entry[8].odd_q[0]``           157.2 ps
``rcfl_top``    final     SS      ``u_pool.headroom[120]``                            401.8 ps
``rcfl_top``    final     TT      ``u_dispatch.req_value[8]``                         302.6 ps
``rcfl_top``    final     FF      ``u_dispatch.g_set[2].u_fifo.g_slot[4].entry[0]``   245.5 ps
==============  ========  ======  ==================================================  ========

At the top, ``reg_clk`` is referred to a register of the front end that
sign-off finds at 46.5 ps (SS), 32.8 ps (TT) and 25.4 ps (FF) in the base
revision and 60.3, 44.4 and 35.3 ps in the final revision. Each arrival is
what the reference pin stands for at its corner.

Every level of both revisions was timed from its hand-off folder alone, with
the kit's cell Liberty and the partitions' timing views, in a plain timer
session (``make check-handoff-sdc``), and the worst slack of every port group
in the functional mode at SS and FF is compared with sign-off's. Up to
release 1.2 the hand-off SPEF was the layout's own extraction, from which
the timing views are also written, and the port groups came within 15.3 ps
of sign-off's, which extracts afresh (run record h01). On release 1.3's final
top the layout's extraction read 21.6 ps more setup than sign-off's on the
``set_id`` inputs, and the check failed. From release 1.3 the hand-off SPEF
is sign-off's own extraction, and every port group of every level equals
sign-off's to 0.0 ps (run record w02); the check now allows 1 ps. The timing
views (.lib) are still written from the layout's own extraction and were not
compared with sign-off.

12. Estimates from the SRAM models
==================================

The count-bank register files (fakeregfile_128x64) and the spill memories
(fakeram_256x128) have timing views at the typical corner only and no layout.
The checks and figures that rest on them are listed below. Each is an
estimate, except DRC and LVS, which do not look inside the macros.

+--------------------------------------+------------------------------------------------------------+
| Check or figure                      | What rests on the SRAM model                               |
+======================================+============================================================+
| setup and hold of paths that touch a | the macro's timing at every corner, taken from its typical |
| macro, in both partitions            | view with 10% derate instead of 5% in the partitions'      |
|                                      | constraints. This covers the bank loop's write, the read   |
|                                      | into the read register, the spill and fill paths, and hold |
|                                      | into the macros at FF.                                     |
+--------------------------------------+------------------------------------------------------------+
| minimum period at the macros' clock  | the typical view's limit                                   |
| pins                                 |                                                            |
+--------------------------------------+------------------------------------------------------------+
| bank-loop budget (955 ps with OCV)   | the macro's write setup of 55 ps and clock-to-data of      |
| and the read path's slack of over    | 218 ps, typical view (specification, section Bank loop)    |
| 700 ps                               |                                                            |
+--------------------------------------+------------------------------------------------------------+
| power and IR drop at every level,    | the macros' power, 4 or 6 mW per macro with what their     |
| and the IR drop added across the     | Liberty views state (section 6)                            |
| levels                               |                                                            |
+--------------------------------------+------------------------------------------------------------+
| flat timing across the levels (own   | the partitions' netlists with the same macro views         |
| check)                               |                                                            |
+--------------------------------------+------------------------------------------------------------+
| DRC and LVS                          | the macros stand as their LEF pins and are not checked     |
|                                      | inside                                                     |
+--------------------------------------+------------------------------------------------------------+

The top's ports do not rest on the SRAM models. Every top port is registered
in a top flop, and the top is timed on the partitions' views, whose pins are
registered too. The partitions' clock trees load the macros' clock pins with
the capacitance of the typical view, and the top balances its tree against
those trees.

13. Open items
==============

The following affect integration and are not yet resolved:

- The GDS has no layout for the 24 SRAM macros, which the chip must supply.
- A plain timer session with the kit's own cell Liberty found no port path in
  shift mode, so the hand-off shift-mode constraints were not compared with
  sign-off's (run record h01). The kit's clock-gate view has a condition on
  its clock arc that sign-off's own copy of the view leaves out. With that
  copy the count bank's shift-mode port slacks at SS came within 4.9 ps of
  sign-off's.

- The timing views (.lib) of each level are written from the layout's own
  extraction, not from sign-off's, which the hand-off SPEF now is. On release
  1.3's final top the layout's extraction read 21.6 ps more setup than
  sign-off's on the ``set_id`` inputs; the views were not compared with
  sign-off's timing (run record w02).
