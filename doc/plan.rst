========================
Abaya-RCFL specification
========================

1. Design
=========

Abaya-RCFL keeps the reference counts and the free list of the multicast pool
of one buffer slice in a 51.2 Tb/s switch. The pool holds 16,384 cells of
256 B, each named by a 14-bit ID. The ingress allocates an ID for a new cell
and sets its count to the cell's fan-out, from 2 to 127. Each egress copy
dequeues the cell once, which decrements the count. When the count reaches
zero the ID enters a fence, which holds it until every egress buffer read
issued before its last decrement has completed. The ID then returns to the
free list.

The block is built in ASAP7 for 850 MHz. It takes eight decrements, four sets
and four allocations a cycle when IDs are spread over the banks. It has three
levels, listed below with their planned sizes, and comes to about 108,000
cells and 24 SRAMs as placed.

====================  ==============  ======  =================  ======================
Level                 Name            Placed  Planned own cells  Macros
====================  ==============  ======  =================  ======================
top                   ``rcfl_top``    1       9,000              none
count-bank partition  ``rcfl_cbank``  4       20,000             4 x fakeregfile_128x64
free-list partition   ``rcfl_flist``  1       19,000             8 x fakeram_256x128
====================  ==============  ======  =================  ======================

The ports, handshakes and registers, and the outcome of each request as seen
at the pins, are specified in the interface specification. Figures marked
(estimate) rest on the SRAMs' typical-only timing views.

2. Identifiers and memories
===========================

A cell ID is divided into the fields below.

======  =================  =======================================
Bits    Field              Use
======  =================  =======================================
[3:0]   bank               one of 16 count banks
[3:2]   partition          count-bank partition and free-list lane
[1:0]   bank in partition  one of four banks in a partition
[6:4]   slot               count within a macro word
[13:7]  word               macro word address
======  =================  =======================================

Inside a count-bank partition and on the free channels an ID travels as a
12-bit local ID, {id[13:4], id[1:0]}. The partition bits are implied by the
partition and by the free-list lane.

The two memory types are the platform's macros, each behind one wrapper
module, as listed below.

====================  ==================  ============  =========================  ======  =================
Wrapper               Macro               Size (um)     Ports                      Placed  Word
====================  ==================  ============  =========================  ======  =================
``rcfl_rf_128x64``    fakeregfile_128x64  8.36 x 33.6   1 read, 1 write, bit mask  16      eight count slots
``rcfl_ram_256x128``  fakeram_256x128     16.72 x 84.0  1 read or write            8       eight spill slots
====================  ==================  ============  =========================  ======  =================

A count slot is 8 bits, {parity, count[6:0]}, where the parity bit is the XOR
of the count. A good slot therefore has even parity, and a word of zeros is a
valid word of zero counts. A spill slot is 16 bits, {zero, parity, id[13:0]},
where the parity bit is the XOR of the ID. The zero bit marks an empty slot. A
spill writes eight IDs and leaves it clear.

Simulation uses the project's own models of both macros, because the shipped
models have wrong ports or OR the write data into the word. A read of the word
written at the same edge returns X, and an access with an unknown enable or
address returns X. A write to an unknown address corrupts the memory. Any
design that relies on one of these fails in simulation.

3. Clocks and modes
===================

The block has two clocks, given below for the functional and shift modes.

===========  ==================  =====  ==================================
Clock        func                shift  Domain
===========  ==================  =====  ==================================
``clk``      1.176 ns (850 MHz)  10 ns  datapath at all levels
``reg_clk``  10 ns (100 MHz)     10 ns  register-port front end at the top
===========  ==================  =====  ==================================

``reg_clk`` is asynchronous to ``clk``. Setup is closed at SS (0.63 V, 100 C)
and hold at SS and FF, with 35 ps setup and 8 ps hold uncertainty on both
clocks and 5% OCV. The shift mode holds ``scan_en`` and ``scan_mode`` high.
The register port crosses between the clocks in both directions. Each crossing
is bounded by ``set_max_delay`` of one core period. The front end takes the
address, write flag and data on the edge whose ``reg_req`` sample starts an
access, and holds them while its request is high and through its own reset.
The core registers its read data on the edge on which done rises and changes it
only in a later access.

Clock gates are instantiated only through ``rcfl_clock_gate``, an
ICGx1_ASAP7_75t_R whose test enable is ``scan_en``. Synchronizers are
instantiated only through ``rcfl_sync``, which has two flops.

4. Data flow
============

Decrements enter at the north edge, and sets and allocations at the south
edge. Sets and decrements cross the top to the count banks, IDs whose count
reaches zero pass to the free list, and the free list answers allocations at
the south edge. The request path has the stages below.

+-------+--------------------+----------------------------------------------------------+
| Stage | Level and place    | Work                                                     |
+=======+====================+==========================================================+
| P0    | top, north and     | Port register and two-entry skid buffer. The ready       |
|       | south strips       | output is a flop.                                        |
+-------+--------------------+----------------------------------------------------------+
| P1    | top, north strip   | Merge compares the eight dequeue IDs. The lowest port    |
|       | and middle channel | with an ID carries the amount (1 to 8) and the others    |
|       |                    | are dropped. Sets pass through their register in the     |
|       |                    | middle channel.                                          |
+-------+--------------------+----------------------------------------------------------+
| P2    | top, north strip   | Dispatch checks one credit counter per bank, sends sets  |
|       |                    | before dequeues and then in port order, holds what does  |
|       |                    | not fit, and drives the 12-lane request bus.             |
+-------+--------------------+----------------------------------------------------------+
| P3    | cbank, north edge  | Input register of all 12 lanes.                          |
+-------+--------------------+----------------------------------------------------------+
| P4    | cbank              | Each bank queues up to ``BANK_QUEUE_DEPTH`` entries,     |
|       |                    | written by up to 12 lanes a cycle in ascending lane      |
|       |                    | order.                                                   |
+-------+--------------------+----------------------------------------------------------+
| P5    | cbank              | The bank pops one entry a cycle and presents the read    |
|       |                    | address.                                                 |
+-------+--------------------+----------------------------------------------------------+
| P6    | cbank              | Read register of the macro's data.                       |
+-------+--------------------+----------------------------------------------------------+
| P7    | cbank              | Select the read or a forwarded word, select the count,   |
|       |                    | set or subtract, detect zero and errors, compute parity, |
|       |                    | merge the slot and write.                                |
+-------+--------------------+----------------------------------------------------------+
| P8    | cbank              | A zero count pushes the ID into the bank's free FIFO,    |
|       |                    | with its pool in the final revision.                     |
+-------+--------------------+----------------------------------------------------------+

Lanes 0 to 3 carry set ports 0 to 3, and lanes 4 to 11 carry dequeue ports 0
to 7. The lanes' data wires are shared by the four partitions, and only the 12
valid bits are separate for each partition. Because a queue takes the lanes of
one cycle in ascending order, a set enters its queue before any decrement of
the same cycle.

4.1 Ordering
------------

A set accepted in cycle t must be applied before every decrement of its cell
accepted in cycle t or later. Sets and dequeues both reach dispatch two edges
after acceptance. A set that finds no credit waits in its port's eight-entry
FIFO at dispatch. That FIFO returns credits to the set port register in the
south strip. Each entry of a dequeue lane's queue counts, for every set port,
the sets that were transferred in its cycle or earlier and have not been
sent. The count is loaded with the set FIFO's occupancy when the dequeue
enters and falls with each set sent from that port. A dequeue goes once at
most the head set of each port is ahead of it. That set then goes in the
same cycle, because it is a lower lane and ranks first for its bank, or it
is for another bank and so for another cell.

Dispatch first held every dequeue until every set FIFO was empty, as the
architecture plan states. Under a steady four sets a cycle after a stall,
each set FIFO kept a backlog that drained exactly as fast as sets arrived,
and no dequeue was sent for over 1,000 cycles (bench run ``slow_fast``). The
per-entry counts wait only for older sets, at a cost of about 2,200 cells at
the top.

Dispatch keeps one credit counter per bank, loaded with ``BANK_QUEUE_DEPTH``.
It spends a credit per request and gets one back for each entry popped. A
queue therefore cannot overflow. No hold or ready signal crosses more than
about 100 um in one cycle. Longer hops use a FIFO with credits.

4.2 Bank loop
-------------

A bank reads, modifies and writes one word every cycle, including the word it
wrote in the cycle before. The macro read is registered first, and the
one-cycle loop starts from these flops. An update reads the macro one edge
before its result is written. The words written one and two cycles earlier are
therefore forwarded from two registers, selected by address compares made a
cycle ahead. Select, subtract, zero detect and merge close in one cycle
(section 7.2).

4.3 Free path and fence
-----------------------

Each count-bank partition sends freed IDs on two channels a cycle, taken from
its four bank free FIFOs, to lane s of the free list below it. A fence lane
holds up to 48 IDs, takes two a cycle and releases them in order.

The fence works in epochs shared by the four lanes. An epoch closes every few
cycles and records the eight issue counts at that time. Each arriving ID is
tagged with the open epoch, whose recorded counts are therefore later than its
last decrement. An epoch has one sticky bit per port, set in the cycle in
which the completion count equals the recorded count. Because counts step by
one, the equality cannot be skipped and the test cannot alias. A lane releases
its oldest ID when that ID's epoch has all eight bits set. Issue pulses and
completion pulses travel from the north edge to the fence through the same
number of registers, so that a completion cannot arrive before its issue.

Released IDs go to stack s, which therefore holds only IDs of partition s.

4.4 Allocation
--------------

A stack keeps a 32-entry head in flops and spills and fills eight IDs at a
time to two 256x128 macros, in alternate words. It takes two pushes and one
pop a cycle. In each cycle a shared 2-bit offset r from a free-running LFSR
maps allocation port p to stack (p + r) mod 4. The four ports thus use four
different stacks in each cycle, and no request period can lock a port onto one
stack. A port whose stack is empty waits. The top holds five allocation
credits per port (``ALLOC_CREDITS``) and gets one back with each response.

5. Units
========

The units and the level that holds each are listed below.

+------------------------+----------------+------------------+------------------------------------+
| Unit                   | Level          | Place            | Work                               |
+========================+================+==================+====================================+
| port registers and     | top            | strips, at the   | P0 of all ports                    |
| skid buffers           |                | pins             |                                    |
+------------------------+----------------+------------------+------------------------------------+
| merge                  | top            | north strip      | P1 for the dequeue ports           |
+------------------------+----------------+------------------+------------------------------------+
| set register           | top            | middle channel   | P1 for the set ports               |
+------------------------+----------------+------------------+------------------------------------+
| dispatch               | top            | north strip      | bank credits, set FIFOs, request   |
|                        |                |                  | bus                                |
+------------------------+----------------+------------------+------------------------------------+
| outstanding-read       | top            | north strip      | one count per dequeue port, 0 to   |
| counts                 |                |                  | 32                                 |
+------------------------+----------------+------------------+------------------------------------+
| request input and bank | ``rcfl_cbank`` | north half       | P3 and P4                          |
| queues                 |                |                  |                                    |
+------------------------+----------------+------------------+------------------------------------+
| bank (x4)              | ``rcfl_cbank`` | between the      | P5 to P8 and the free FIFO         |
|                        |                | macro columns    |                                    |
+------------------------+----------------+------------------+------------------------------------+
| fence lane (x4)        | ``rcfl_flist`` | centre of lane s | 48 IDs, epochs and sticky bits     |
+------------------------+----------------+------------------+------------------------------------+
| stack (x4)             | ``rcfl_flist`` | centre of lane s | 32-entry head, spill and fill      |
+------------------------+----------------+------------------+------------------------------------+
| allocation port (x4)   | top and        | south strip and  | LFSR mapping, credits, responses   |
|                        | ``rcfl_flist`` | lane s           |                                    |
+------------------------+----------------+------------------+------------------------------------+
| register block         | top            | west strip       | clock-domain bridge, counters,     |
|                        |                |                  | flags, ``CONTROL``                 |
+------------------------+----------------+------------------+------------------------------------+
| reset synchronizers    | top            | west strip       | one ``rcfl_reset_sync`` per domain |
+------------------------+----------------+------------------+------------------------------------+
| pool accounting        | top            | south strip      | eight 15-bit occupancy counters,   |
| (final)                |                |                  | deny at a limit                    |
+------------------------+----------------+------------------+------------------------------------+

6. Floorplan
============

The floorplan follows the data flow from the north edge to the south edge. The
outlines are first estimates from the plan. They are resized at RTL freeze to
43% utilization by the base netlist, with the arrangement kept. ::

                     north: deq_*, cmp_valid
       +--------------------------------------------------+
       | north strip: port registers, merge, dispatch     |  20 um
       | [cbank0] | [cbank1] | [cbank2] | [cbank3]        |  72 x 117 um each
       | middle channel: free lanes, set register, clock  |  8 um
       | [ flist: lane0 | lane1 | lane2 | lane3 ]         |  318 x 112 um
       | south strip: set and allocation ports, pools     |  8 um
       +--------------------------------------------------+
     west strip (8 um): clocks, resets, register block, scan
                     south: set_*, alloc_*

The regions are sized as follows.

===========================  =========  ==================================================
Region                       Size (um)  Contents
===========================  =========  ==================================================
die                          330 x 270  whole block
north strip                  20 deep    north port registers, merge, dispatch, request bus
count-bank partition         72 x 117   four macros in two columns, bank logic between
channel between count banks  8 wide     top-level wires only
middle channel               8 deep     free channels, set register, clock spine
free-list partition          318 x 112  four lanes
south strip                  8 deep     south port registers, pool accounting
west strip                   8 wide     clock and reset pins, register block, scan
===========================  =========  ==================================================

With the west strip, the count-bank row is 320 um wide and the free-list row
326 um. The rows and strips are 265 um high. The rest of the die is core
margin.

6.1 Utilization
---------------

Utilization is the area of standard cells and macros over the outline area.
The table gives the cell area that each planned outline allows at 43%.

==============  =============  ============  ==================  ======================
Partition       Outline (um2)  Macros (um2)  Cells at 43% (um2)  Per planned cell (um2)
==============  =============  ============  ==================  ======================
``rcfl_cbank``  8,424          1,124         2,499               0.125
``rcfl_flist``  35,616         11,236        4,079               0.215
==============  =============  ============  ==================  ======================

For scale, a mux-scan flop (SDFHx1) takes 0.365 um2 and a NAND2xp5 takes
0.058 um2. At RTL freeze each outline becomes the synthesized cell and macro
area divided by 0.43, with the macro columns and pin edges kept. In the
outlines above, the final netlist stays within 48% as long as its cell area
grows by no more than 17% in a count-bank partition and 44% in the free-list
partition.

The outlines were resized to the base netlist and frozen with the RTL. The
table gives them with the utilization at floorplan (synthesized cells after
the scan swap, taps and macros) and after routing.

==============  ====================  ====================  =========  ======
Level           Die (um)              Core (um)             Floorplan  Routed
==============  ====================  ====================  =========  ======
``rcfl_cbank``  74.196 x 126.900      72.036 x 124.740      43.0%      45.8%
``rcfl_flist``  320.166 x 112.590     318.006 x 110.430     43.0%      44.1%
``rcfl_top``    333.396 x 279.990     partitions placed     n/a        20.6%
==============  ====================  ====================  =========  ======

The top's figure is its own cells and taps over the area that the partitions
leave. An even 8% growth of the routed cell area would bring a count-bank
partition to about 48.4% and the free-list partition to about 45.0%, with the
taps and macros counted as the utilization check counts them. Section 14.5
estimates the final revision, as specified, at about 46.4% and 45.0%.

6.2 Channels and strips
-----------------------

The channels between partitions are 8 um wide, within the limit of 12 um. The
north and south strips lie along the die edge and are not channels between
partitions, so the limit does not apply to them.

The north strip is 20 um deep because it carries the request bus across the
whole width. The bus has 12 lanes of 23 shared bits (set flag, 7-bit value,
3-bit pool and 12-bit local ID) and 48 valid bits, 324 wires in all, with 16
credit wires back. Its horizontal layers M2, M4 and M6 offer 1,283 tracks in
20 um, of which about 960 remain after the cells' wiring.

6.3 Macros
----------

In a count-bank partition the four macros stand in two columns on the west and
east edges, pins facing inward (MY on the west, R0 on the east), with the bank
logic between them. Each free-list lane is [macro MY | stack and fence logic |
macro R0]. Neighbouring lanes thus meet at the macros' pinless backs. Lane s
sits under count-bank partition s, and allocation port s sits under lane s.

6.4 Pins and layers
-------------------

The partitions route to M6. Their signal pins are on M5 on the north and south
edges and on M4 on the east and west edges. Their supply straps and pins are
on M6. A count-bank partition takes its request lanes and returns credits on
its north edge, and has its other pins, its clock among them, on its south
edge. The free-list partition has its allocation and release pins on its south
edge and its other pins on its north edge.

The top routes to M7. One M7 track in three is blocked across the whole
outline for the chip's slice-to-slice buses, by obstructions drawn in the
floorplan script. Top-level horizontal wires therefore run in the strips and
channels, and wires over a partition run vertically on the remaining M7
tracks. At a 64 nm pitch these are about 10 tracks per um, or 750 over one
count-bank partition. The sets with their credits and the issue and completion
pulses, about 110 top-level wires, cross the partition rows. Sets cross both
rows on M7 to the north strip, with one register in the middle channel.

The top has 160 pins on the north edge (2.1 um average pitch), 176 on the
south edge (1.9 um) and 115 on the west edge (2.3 um).

The pins of every level are frozen at release 1.0, because the chip has taken
them from its hand-off views. Each level has a pin file in pins/, written from
the routed database of release 1.0 and never edited by hand. It gives every
pin's name, use, direction, edge, layer and rectangle, the supply pins
included. The flow places each signal pin at its rectangle, locked, between
the two global placement passes, where release 1.0 placed its pins, and the
power grid draws the supply pins. A later netlist, spare cells included,
therefore cannot move a pin, and the netlist of release 1.0 gives its layout
again. The flow's own pin placement step finds no pin left to place. The
final revision takes its pins from the base revision's routed database, as it
takes the rest of the frame. ``make check-pins`` compares the routed pins
of both revisions at every level with the pin files and fails on any pin that
is missing, extra, or differs in direction, layer or rectangle.

6.5 Spare cells
---------------

Every level carries groups of spare cells, so that a late functional fix can
be made in the metal layers alone. A group contains the cells below, all of
the kit's standard threshold voltage. The kit has no two-input multiplexer,
so the AO22x1 serves as one, with one of the group's inverters on the select.
The XOR gate is there for the parity of a count or ID word.

========  ====================  =====  ================
Type      Cell                  Count  Inputs tied to
========  ====================  =====  ================
invx1     INVx1_ASAP7_75t_R     2      TIELO
invx2     INVx2_ASAP7_75t_R     2      TIELO
nand2     NAND2xp5_ASAP7_75t_R  2      TIEHI
nor2      NOR2xp33_ASAP7_75t_R  2      TIELO
ao21      AO21x1_ASAP7_75t_R    1      TIEHI
oa21      OA21x2_ASAP7_75t_R    1      TIELO
mux2      AO22x1_ASAP7_75t_R    2      TIEHI
xor2      XOR2xp5_ASAP7_75t_R   1      TIELO
bufx2     BUFx2_ASAP7_75t_R     1      TIELO
bufx4     BUFx4_ASAP7_75t_R     1      TIELO
dff       DFFHQNx1_ASAP7_75t_R  2      TIELO
tielo     TIELOx1_ASAP7_75t_R   1      n/a
tiehi     TIEHIx1_ASAP7_75t_R   1      n/a
========  ====================  =====  ================

A group has 19 cells in 6.912 um of row, or 1.866 um2. Every input is tied to
the group's own tie cell, and every output is left open. The flops' clock and
data pins are tied low, so the flops are on no clock net, start and end no
timed path, and join no scan chain, which takes only mux-scan flops. The
gates, the tie cells and the tie nets are marked dont_touch, so that repair
neither resizes nor removes them. The flops are left unmarked, since a marked
flop can stop the clock tree builder, and nothing reaches them anyway.
No sign-off entry lists the spares, since they drive nothing.

Groups stand on an even grid over the core and, in addition, near the logic
that a late fix most likely touches. That logic is found by register name in
the flat netlist, and each of those groups stands at the centre of an equal
slice of the matching registers, cut along the longer side of their spread.
A grid point within 3 um of a macro or partition moves to the nearest edge of
that keep-out. A point that then lies closer than half a pitch to an earlier
group is dropped. The groups are created at the floorplan, so that the
utilization at the floorplan counts them, and moved to their points after
global placement and the scan stitch. Detailed placement then makes them
legal, which moved them by about 1.5 um.

The grid and the groups near logic of each level are as follows.

==============  ==========================  ==================================================
Level           Grid (pitch in um)          Groups near logic (registers)
==============  ==========================  ==================================================
``rcfl_cbank``  3 x 4 (24.0 x 31.2)         two at each bank's update loop (``read_word``,
                                            ``prior_word``, ``last_word``, ``p7_*``)
``rcfl_flist``  12 x 2 (26.5 x 55.2)        two at each fence lane, one at the epochs, two at
                                            the allocation ports
``rcfl_top``    6 x 4 (55.2 x 70.0), moved  four at dispatch, one at merge, two at the
                into the strips and         allocation ports, two at pool accounting (final
                channels                    revision only)
==============  ==========================  ==================================================

The next table gives the count, area and share of each level in release
run f02. The share is the spares' area over the level's own standard cells
and taps on the routed layout, with macros and partitions left out, and must not exceed 2%. The
utilization check measures it.

==============  ==============  =====  ==========  ===========  ============
Level           Groups          Cells  Area (um2)  Share, base  Share, final
==============  ==============  =====  ==========  ===========  ============
``rcfl_cbank``  20              380    37.3        1.22%        1.21%
``rcfl_flist``  35              665    65.3        1.47%        1.38%
``rcfl_top``    29 (final 31)   551    54.1        1.50%        1.21%
                                (589)  (57.9)
==============  ==============  =====  ==========  ===========  ============

The spares add 0.41 points of utilization in a count-bank partition and 0.19
in the free-list partition. With them the partitions stand as follows, within
the limit of 48%, at the floorplan in run s01 and routed in release run f02.

==============  ========  =========  ======
Level           Revision  Floorplan  Routed
==============  ========  =========  ======
``rcfl_cbank``  base      43.4%      46.5%
``rcfl_cbank``  final     44.0%      46.8%
``rcfl_flist``  base      43.1%      44.7%
``rcfl_flist``  final     43.9%      45.4%
==============  ========  =========  ======

A spare is named ``spare_<group>_<type>_<index>`` (for example
``spare_loop2a_nand2_1``), its tie cells ``spare_<group>_tielo`` and
``spare_<group>_tiehi``, and their nets ``spare_<group>_tielo_net`` and
``spare_<group>_tiehi_net``. Grid groups are named by row and column from the
south-west corner (``r0c0``), and the others by their logic and a letter
(``loop0a``, ``fence3b``, ``dispatchc``). Each layout run lists its groups and
their points in its report ``spare_groups.tsv``.

An ECO finds the nearest unused spare of a type with ``nearest_spare`` of
flow/spare_find.tcl, in a session with the routed database loaded. It takes
the type and a point in um, and returns the name of the nearest spare of that
type whose output is on no net, or an empty string when none is left::

    source flow/spare_find.tcl
    nearest_spare nand2 35.2 60.0

The ECO must clear the dont_touch marks of the spare and of its tie net
before it moves the spare's inputs off the tie, because the database refuses
to change a marked net or cell.

Release 1.2 used spares of both tops for ``CONTROL`` bit 2: eight in the base
top and nine in the final top, listed by type and group in run record e01.
From then on those spares count as logic, and the spares left are 485 of 493
in the base top and 518 of 527 in the final top, tie cells aside. The
partitions keep all of theirs.

7. Timing budgets
=================

7.1 Boundaries
--------------

Each top-level port and partition pin has a flop next to it. The table gives
the time left inside the block at each boundary, before OCV, as the period
less the outside budget and 35 ps of uncertainty. The outside budgets of the
top-level ports are given with the ports in the interface specification.

==========================================  ===========  ============  ===========
Boundary                                    Period (ps)  Outside (ps)  Inside (ps)
==========================================  ===========  ============  ===========
north ports                                 1,176        470           671
south ports                                 1,176        590           551
register port, and all ports in shift mode  10,000       4,000         5,965
partition pins, 70% outside                 1,176        823           318
==========================================  ===========  ============  ===========

A path from one partition to another has 318 ps inside each of them, which
leaves 505 ps for the top-level wire between the pins, about 480 ps with 5%
OCV. A path from a top-level flop to a partition pin has the whole 823 ps
outside budget.

7.2 Bank loop
-------------

The bank loop at SS with RVT cells is budgeted below.

===========================================================  ===
Step                                                         ps
===========================================================  ===
forwarding register, clock to output                         60
forward select (selected a cycle ahead)                      60
slot select, 8 to 1                                          100
subtract and set select                                      220
zero and error detect, hold                                  100
parity of the new count                                      170
slot merge                                                   50
wire and buffering to the macro and the forwarding register  60
macro write setup, typical view with 10% derate (estimate)   55
uncertainty                                                  35
total                                                        910
total with 5% OCV on cells and wires (estimate)              955
===========================================================  ===

The loop keeps about 220 ps against the 1,176 ps period. LVT or SLVT cells in
the loop are the first remedy if it misses, within the SLVT limit of section
10.

The macro read path ends at the read register. Its clock to data is 218 ps in
the typical-only view, and about 320 ps if it slows at SS as the flops do.
With wire and setup this path keeps over 700 ps of slack (estimate). Hold into
the macros is closed at FF.

7.3 Margins of the top
----------------------

The top's layout counts its port budgets from the mean clock arrival at its
own registers, as sign-off does, and gives no port more hold than the
interface states. Every repair aims at 35 ps of setup slack at the slow
corner, so that sign-off keeps at least 30 ps. Hold is repaired before routing
only where the estimated wires fail, and again after detailed routing on the
extracted wires, to 4 ps at the fast corner (3 ps in the final revision),
which has left sign-off at least 5 ps. Shift paths are repaired with scan enable left free, which times the
scan inputs as shift mode does. The setup of scan enable at the partitions'
pins is left out of the top's layout, because both modes hold scan enable
constant and the partitions' views give their own scan enable trees 770 ps
of the period. The hold repair may use the kit's delay cells
(HB1xp67 to HB4xp67), and the buffer at each data input of the dequeue and
set ports is the slowest of them, which gives those inputs most of their hold. The final revision adds
the pool block's decision and count update (761 ps with OCV against 1,176 ps,
section 14.4) and gates the free list's request pin (430 ps against 823 ps).
Both are paths of their own, so the margin is held for the repair and
placement changes that the added 1,100 flops bring to the paths around them,
chiefly the allocation ports' registers next to the south pins.

8. Sizes and margins
====================

The table sets each sized resource against the need it must cover at full
rate.

+------------------+------------------------+--------------------------+------------------------+
| Resource         | Size                   | Need                     | Margin                 |
+==================+========================+==========================+========================+
| bank service     | 16 banks, one update a | 12 requests a cycle (8   | 25% with spread IDs    |
|                  | cycle each             | dequeues, 4 sets)        |                        |
+------------------+------------------------+--------------------------+------------------------+
| bank queue       | ``BANK_QUEUE_DEPTH`` = | credit loop of about     | 9 cycles, and depth 8  |
| credits          | 16 (8 to 24)           | 7 cycles                 | still covers the loop  |
+------------------+------------------------+--------------------------+------------------------+
| set FIFO credits | 8 per set port         | set credit loop of about | 2 cycles               |
|                  |                        | 6 cycles                 |                        |
+------------------+------------------------+--------------------------+------------------------+
| allocation       | 5 per port             | credit loop of 5 cycles  | none, so the loop must |
| credits          |                        |                          | not grow               |
+------------------+------------------------+--------------------------+------------------------+
| outstanding      | 32 per dequeue port    | completion latency       | full rate up to        |
| reads            |                        |                          | latency 32             |
+------------------+------------------------+--------------------------+------------------------+
| fence lane       | 48 IDs                 | one ID a cycle, held for | 16 cycles at latency   |
|                  |                        | the latency              | 32                     |
+------------------+------------------------+--------------------------+------------------------+
| free channels    | 2 IDs a cycle per      | 1 ID a cycle per         | factor of 2            |
|                  | partition              | partition                |                        |
+------------------+------------------------+--------------------------+------------------------+
| stack            | 32 + 2 x 256 x 8 =     | 4,096 IDs of its         | 32 IDs                 |
|                  | 4,128 IDs              | partition                |                        |
+------------------+------------------------+--------------------------+------------------------+
| initialization   | stack load, 254 cycles | bank clear, 128 cycles   | ports open within      |
|                  |                        |                          | 300 cycles             |
+------------------+------------------------+--------------------------+------------------------+

8.1 Bank service and queues
---------------------------

Eight dequeues and four sets a cycle make 12 requests for 16 banks, a load of
0.75 per bank with spread IDs. The queue depth bounds same-bank bursts and
does not set the rate. A depth of 16 takes one cycle of all 12 lanes to one
bank with four entries to spare.

A bank credit spent at dispatch comes back after about 7 cycles: the request
register at dispatch, the partition's input register, the queue write, the
earliest pop, the credit flop at the partition pin, the top's credit register
and the counter update. The smallest depth of 8 therefore still lets one bank
take a request every cycle. The set credit loop runs from the south port
register through the middle channel to dispatch and back, about 6 cycles
against 8 credits.

8.2 Allocation credits
----------------------

A credit is spent in the transfer cycle t and comes back when the response
enters the pin register, so it can be spent again in the response's own
cycle. The answer passes five registers: the port register, the free list's
input register, the pop register, the free list's response register and the
pin register. The response is therefore at the pins in cycle t+5, within the
6-cycle limit of the requirements, and five credits give one request a cycle.
A longer answer needs one more credit for each added cycle.

8.3 Outstanding reads and fence depth
-------------------------------------

A port may have 32 reads outstanding. At a completion latency of L cycles,
counting the transfer cycle as cycle 1, a port running at full rate has L - 1
reads outstanding after each edge and needs room for one more. Full rate
therefore holds up to L = 32, and a longer latency gives 32 reads in L cycles
(interface specification, section Completion latency and rate). This needs ``deq_ready`` for the next cycle to be decided from the
``deq_valid`` and ``cmp_valid`` pins of the current one, through a few gates
ahead of the port flops, within the 671 ps left inside at the north edge. With
the pins registered before any logic, the decision would lag a cycle and full
rate would end at L = 31. The exact rule is in the interface specification,
section Dequeue and completion ports.

At four allocations a cycle one ID a cycle enters each fence lane. An ID waits
at most for its epoch to close, for the completion latency, and for a release
cycle. Its free credit also spends a few cycles in transit between the
partitions. At latency 32, the 48 entries leave 16 cycles for the epoch
period, the release and the credit transit.

8.4 Free path and stacks
------------------------

Four allocations a cycle return four IDs a cycle, one to each partition with
spread IDs, against two free channels per partition. The bank free FIFOs take
up bursts, and a full fence lane stalls the banks through the channel credits
without losing an ID.

Four sets and four allocations a cycle balance eight decrements a cycle only
at an average fan-out of 2. With an average fan-out F above 2, the number of
live cells grows by 4 - 8/F a cycle and the pool runs down during the run.

A stack holds 32 IDs in its head and 4,096 in its two macros, 4,128 in all.
Stack s holds only IDs of partition s, which has 4,096 of them, and cannot
overflow.

9. Power and IR drop
====================

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top keeps 1.5% and each partition keeps 1.5% inside its
outline, about 9.5 mV each at 0.63 V. Macro power is taken as 4 mW per 128x64
macro and 6 mW per 256x128 macro, which makes 16 mW in a count-bank partition
and 48 mW in the free-list partition.

The partitions have their supply straps and pins on M6. The top has M1 and M2
rails where it places cells, M5 and M6 straps in its strips and channels, and
M7 straps across the die on unblocked tracks. The M7 straps are the top's
supply pins and land on the partitions' M6 straps.

10. Threshold voltages
======================

Cells are RVT unless a path needs a faster cell. At most 35% of the cells at
each level may be SLVT, which is about 7,000 cells in a count-bank partition
at its planned size. The bank loop is the first user of LVT and SLVT cells.

11. Reset and initialization
============================

Each clock domain has a reset pin and an ``rcfl_reset_sync`` of its own. The
pin asserts a two-flop synchronizer asynchronously. Its output passes through
two plain flops, and only the last one is used, so that assertion is
synchronous too and is timed like any other path. In ``scan_mode`` the reset
is taken from the pin, after these flops. That selector is built from cells
in the wrapper, because a synthesized mux can carry a consensus term through
which the pin reaches the functional reset with ``scan_mode`` low. All other flops use a synchronous
reset, because ASAP7's scan flops have no asynchronous reset. The top's
regions take the reset through two flops, and each partition takes an
active-high synchronous ``rst`` from one top-level flop and registers it at its
pin, so the regions and the partitions enter and leave reset together, two
cycles after the synchronizer's output.

After the core reset each bank clears its 128 words, which takes 128 cycles.
Each stack loads its 4,096 IDs, 32 into the head and 508 words into the
macros, with both macros written in parallel for 254 cycles. Stack s loads the
IDs {k[11:2], s, k[1:0]} for k from 0 to 4,095, which interleaves them over
the four banks of partition s. The top opens the ports when both partitions
report ``init_done``. Because the partitions' done flags lag the synchronizer's
output, the top takes ``init_done`` into account only once it has seen it low
after its reset.

The register-port reset resets only the front end. What each reset does at the
pins is specified in the interface specification, section Resets and
initialization.

12. Scan and clock tree
=======================

All core flops are mux-scan flops, stitched by location after placement into
chains of one clock domain each. The top has 16 chains. Chains 0 to 14 thread
the 15 chains of each partition and the top-level ``clk`` flops, and chain 15
holds the ``reg_clk`` flops. No chain ends at the first stage of a reset
synchronizer. In shift mode both clocks run at 10 ns and the clock gates are
enabled by ``scan_en``. At the top, the flops behind one clock gate follow
each other in their chain, so that a shift step between them stays on the
gate's own branch of the tree.

Since release 1.2 the flop of ``CONTROL`` bit 2 (turn disable) in both tops is
a spare plain flop, made in metal (section 6.5), and it is in no chain. Scan
therefore neither loads nor observes it. Stuck-at faults of that flop, of its
update cells (the hold multiplexer, the reset gate and the inverter of write
data bit 2) and of its BUFx4 to dispatch are not covered by the chains. The
turn gate at dispatch and the read-back cell lie between scan flops, but scan
controls neither of their inputs from the bit, so those inputs are untested
and the other inputs are tested only with the bit at whatever value the flop
holds. The register port can write the bit and read it back, which a test
program can use in place of scan.

The top's clock tree runs a spine along the west strip and the middle channel
to the five partition clock pins and to the strips. It balances each
partition's insertion delay from that partition's timing view. ``reg_clk``
stays in the west strip.

13. Revisions
=============

Two revisions ship, in the same outlines and with the same pin placement. The
base revision is the first tapeout candidate. The final revision adds pool
accounting, as compared below.

+----------------------------+--------------------------+------------------------------------+
| Item                       | Base                     | Final                              |
+============================+==========================+====================================+
| pool on dequeue and        | pins present, ignored    | carried with each decrement and    |
| allocation requests        |                          | freed ID through the banks         |
+----------------------------+--------------------------+------------------------------------+
| occupancy counters         | none                     | eight 15-bit counters at the top   |
+----------------------------+--------------------------+------------------------------------+
| allocation limit           | ``alloc_rsp_deny`` tied  | deny at a programmable limit per   |
|                            | low                      | pool                               |
+----------------------------+--------------------------+------------------------------------+
| ``POOL_LIMIT``,            | read 0                   | in use                             |
| ``POOL_OCCUPANCY``         |                          |                                    |
+----------------------------+--------------------------+------------------------------------+
| ``ALLOC_DENIED``,          | unmapped, read 0         | in use                             |
| ``ERR_POOL``               |                          |                                    |
+----------------------------+--------------------------+------------------------------------+
| allocation answer after    | 5 cycles                 | 5 cycles for an ID, from 2 cycles  |
| the transfer               |                          | for a denial                       |
+----------------------------+--------------------------+------------------------------------+
| partition pool pins        | inputs unused, outputs   | in use                             |
|                            | tied low                 |                                    |
+----------------------------+--------------------------+------------------------------------+
| logic                      | reference                | about 8% more in the requirements' |
|                            |                          | estimate, about 6% in section 14.5 |
+----------------------------+--------------------------+------------------------------------+
| utilization                | 43% at RTL freeze        | at most 48%                        |
+----------------------------+--------------------------+------------------------------------+

The final RTL is a patch applied to a copy of the base RTL. It is implemented
in the base outlines and pins, with its own sign-off configuration on the same
limits. A pin comparison shows the final pins identical to the base pins, and
both revisions must pass sign-off. Section 14 specifies the final revision.

14. Pool accounting (final revision)
====================================

This section holds for the final revision only. The base revision ignores the
pool pins, drives ``alloc_rsp_deny`` low and holds none of the state described
here.

Every dequeue and every allocation request carries a 3-bit pool. For each of
the eight pools the top keeps a 15-bit count of the IDs that the pool holds
and a programmable limit, and it denies an allocation that would take the
count past the limit. An ID counts for its pool from the grant of its
allocation until the fence releases it into a stack, so the count also covers
cells whose last buffer reads are still in flight. What is seen at the pins
and registers is specified in the interface specification, section Pool
accounting.

14.1 Data flow
--------------

The pool of a dequeue travels with its decrement to the bank. The pool of the
decrement that frees an ID then travels with that ID through the free channel
and the fence to the release, and the release lowers that pool's count at the
top. The places that hold a pool are listed below.

+--------------------------+------------------------------+----------------------------------------+
| Place                    | Module                       | Pool held                              |
+==========================+==============================+========================================+
| north port registers     | ``rcfl_deq_port``            | beside the ID in each skid-buffer      |
| (P0)                     |                              | entry                                  |
+--------------------------+------------------------------+----------------------------------------+
| merge register (P1)      | ``rcfl_merge``               | the pool of the lowest port, with the  |
|                          |                              | merged amount                          |
+--------------------------+------------------------------+----------------------------------------+
| dispatch lane queues     | ``rcfl_dispatch``            | in each dequeue lane entry, then on    |
| (P2)                     |                              | ``req_pool`` of lanes 4 to 11. Set     |
|                          |                              | lanes drive 0.                         |
+--------------------------+------------------------------+----------------------------------------+
| request input register   | ``rcfl_cbank``               | in a register of its own beside the    |
| (P3)                     |                              | value. Behind the registers a          |
|                          |                              | decrement's pool takes value bits      |
|                          |                              | [6:4], which are zero for an amount of |
|                          |                              | 1 to 8                                 |
+--------------------------+------------------------------+----------------------------------------+
| bank queue, read and     | ``rcfl_cbank_bank``          | in the entry's value field, whose      |
| update (P4 to P7)        |                              | width is unchanged                     |
+--------------------------+------------------------------+----------------------------------------+
| P8 register, free FIFO   | ``rcfl_cbank_bank``,         | beside each local ID, then on          |
| and free channels        | ``rcfl_cbank_free_arbiter``  | ``free_pool``                          |
+--------------------------+------------------------------+----------------------------------------+
| fence lane               | ``rcfl_flist_fence``         | beside each of the 48 IDs              |
+--------------------------+------------------------------+----------------------------------------+
| release register         | ``rcfl_flist_stack``         | on ``rel_pool`` with ``rel_valid``     |
+--------------------------+------------------------------+----------------------------------------+
| release registers at the | ``rcfl_pool`` (new)          | one per release channel under its      |
| top                      |                              | lane, then one sum per pool            |
+--------------------------+------------------------------+----------------------------------------+
| allocation port register | ``rcfl_alloc_port``          | ``alloc_pool`` of the transfer         |
+--------------------------+------------------------------+----------------------------------------+
| pool block, middle of    | ``rcfl_pool`` (new)          | counts, limits, headroom and the grant |
| the south strip          |                              | decision                               |
+--------------------------+------------------------------+----------------------------------------+

The update logic subtracts only value bits [3:0] of a decrement, so the bank
loop does not change. Sets carry no pool and never free an ID. The stacks hold
no pool, because a free ID belongs to no pool until a grant gives it one. The
request bus was sized with its pool bits (section 6.2), and the pool pins of
every level exist in the base revision.

14.2 Pool of a freed ID
-----------------------

A freed ID is charged to the pool of the decrement that frees it. A merged
decrement carries the pool of its lowest port, the port that already carries
the amount, so the merge selects nothing new. The traffic manager gives every
dequeue of a cell the pool in which the cell's ID was allocated, and each ID
is then charged back to the pool that its grant raised. When the dequeues of
one cell carry different pools, the ID is charged to one of them by the same
rule, and the interface specification states which.

The pool of the allocation is not stored with the cell, because no store for
it is cheap. It needs 3 bits for each of 16,384 IDs. The count word has no
spare bit, since eight slots of a 7-bit count and its parity fill the 64-bit
word, and the macros and outlines are frozen. As flops the store would take
about 18,000 um2, more than the cell area of all four count-bank partitions.
The set ports, where it could be written, carry no pool either. The pool of
the dequeue costs only a few bits in the free FIFOs and the fence, and it
rides through the bank queues in value bits that a decrement leaves unused.
The requirements place it there too, on the dequeue request and carried with
the freed ID through the banks.

14.3 Counts and denial
----------------------

The pool block holds the registers below for each pool q.

============  ==========  ==========================================================================
Register      Bits        Content
============  ==========  ==========================================================================
count C_q     15          grants of pool q less releases charged to q, read as ``POOL_OCCUPANCY[q]``
limit L_q     15          ``POOL_LIMIT[q]``, 32,767 after the core reset
headroom H_q  16, signed  kept equal to L_q - C_q, so that the decision needs no subtraction
============  ==========  ==========================================================================

A count can take four grants in one cycle, one from each allocation port, and
eight releases, two from each fence lane on ``rel_valid[7:0]``, so it moves by
-8 to +4 in a cycle. The releases are registered next to their pins under each
lane and summed per pool (0 to 8) in a second register. The sum changes the
count at the end of the next cycle, so decisions see a release from the third
cycle after it is seen at the pins. In a cycle
with g grants and r counted releases of pool q, C_q becomes max(C_q + g - r,
0), and the amount by which r exceeds C_q + g counts as pool underflow. H_q
becomes L_q - max(C_q + g - r, 0), which is min(H_q - g + r, L_q), so that an
underflow leaves the headroom at the limit rather than above it. A
count never wraps, because a grant needs C_q < L_q, L_q is at most 32,767, and
releases stop at zero.

The allocation requests transferred in cycle t are decided together in cycle
t+1 from registers. For port p with pool q, let k be the number of ports below
p that request pool q in that cycle, and let the room of pool q be
min(max(H_q, 0), 4), taken from the headroom register through a few gates. The
request is granted when k is below the room. The lower ports of the same pool
are granted first, so this grants exactly when C_q + k < L_q. The count is
raised at the decision rather than at the response. Grants whose IDs are still
being popped or answered are therefore counted, and the rule is exact for
several ports of one pool in one cycle and for grants in flight.

A grant gates the port's request onto the free list's ``alloc_req`` pin in
cycle t+1, the cycle in which the base revision's request flop drives it, so
the free list's allocation logic does not change. A denied request goes no
further than the top. It pops no ID and changes no count.

Each allocation port keeps a response queue of ``ALLOC_CREDITS`` entries in
request order. A denial enters it as a finished entry, and a response from the
free list finishes the oldest granted entry still waiting for its ID. A
finished head goes to the pin
register. A free-list response for the head, or a denial with nothing
unanswered ahead of it, goes straight to the pin register, as responses do in
the base revision. The queue is needed because a free-list response can arrive
while an earlier denial of the port holds the pin register, which happens only
after a stack was found empty. Credits come back as responses enter the pin
register, as before.

``POOL_LIMIT`` and ``POOL_OCCUPANCY`` sit in the pool block, about 300 um of
wire from the register block in the west strip. An access to them passes one
register in each direction, and the register block raises ``done`` only after
the pool block has applied the write or returned the read value. A written
limit applies to decisions from the cycle after the write. In the write's
cycle H_q is set to the new limit less the count after that cycle's grants and
releases, an addition of three terms.

14.4 Timing of the allocation answer
------------------------------------

The table follows one request transferred in cycle t through both revisions.

+-------+--------------------------------+--------------------------------------------------+
| Cycle | Base                           | Final                                            |
+=======+================================+==================================================+
| t     | transfer, port register        | transfer, port register with ``alloc_pool``      |
+-------+--------------------------------+--------------------------------------------------+
| t+1   | request flop drives            | decision gates ``alloc_req``. Counts and         |
|       | ``alloc_req``                  | headroom update at the end of the cycle. A       |
|       |                                | denial goes to the pin register or the response  |
|       |                                | queue.                                           |
+-------+--------------------------------+--------------------------------------------------+
| t+2   | free list's input register,    | as base. A denial with nothing ahead of it is at |
|       | grant to a stack               | the pins.                                        |
+-------+--------------------------------+--------------------------------------------------+
| t+3   | pop register, the stack        | as base                                          |
|       | answers                        |                                                  |
+-------+--------------------------------+--------------------------------------------------+
| t+4   | free list's response register, | as base                                          |
|       | credit back                    |                                                  |
+-------+--------------------------------+--------------------------------------------------+
| t+5   | response at the pins           | as base                                          |
+-------+--------------------------------+--------------------------------------------------+

A granted request is answered in cycle t+5 in both revisions, and a denial
from cycle t+2. Both are within the 6-cycle limit of the requirements while no
earlier request of the port waits for a stack. ``ALLOC_CREDITS`` stays 5
(section 8.2), and the sixth cycle remains as margin.

Two paths start in cycle t+1. The first ends at the free list's ``alloc_req``
pin and has the pin's outside budget of 823 ps (section 7.1). Allocation ports
0 and 3 stand about 240 um apart, and the pool block about 120 um from either.
The budget at SS with RVT cells is given below (estimate).

=================================================================  ===
Step                                                               ps
=================================================================  ===
port register, clock to output                                     60
slower of lower pools (240 um, count k) and room (120 um, select)  250
k below the room                                                   60
request gated and driven to the pin                                40
total                                                              410
total with 5% OCV, against 823                                     430
=================================================================  ===

The second path updates the counts inside the top and has the whole period
(estimate).

==================================================================  ===
Step                                                                ps
==================================================================  ===
port registers to the pool block, clock to output and up to 120 um  130
decision of the four ports, without the wires                       150
grants per pool, 0 to 4                                             80
count and headroom plus -8 to +4, or three inputs in a limit write  260
headroom held at the limit after an underflow                       40
setup and uncertainty                                               65
total                                                               725
total with 5% OCV, against 1,176                                    761
==================================================================  ===

14.5 Area
---------

The table estimates what the pool adds at each level. It takes 0.3645 um2 for
a mux-scan flop, the selection logic from the units that hold the bits, and
15% more for buffering and repair. The final figure is the routed base
revision's utilization plus the added area over the frozen core, counted as
the utilization check counts it (cells, taps and macros).

+----------------+------------------------------------+-----------+--------------+------------+-------+
| Level          | Added storage                      | Added     | Base, routed | Final      | Limit |
|                |                                    | (um2)     |              | (estimate) |       |
+================+====================================+===========+==============+============+=======+
| ``rcfl_cbank`` | 126 flops: request pool register   | about 65  | 45.8%        | about      | 48%   |
|                | (36), P8 pool of each bank (12),   |           |              | 46.5%      |       |
|                | free FIFO pool fields (72),        |           |              |            |       |
|                | ``free_pool`` outputs (6)          |           |              |            |       |
+----------------+------------------------------------+-----------+--------------+------------+-------+
| ``rcfl_flist`` | 624 flops: ``free_pool`` input     | about 300 | 44.1%        | about      | 48%   |
|                | register (24), fence entries       |           |              | 45.0%      |       |
|                | (576), release registers (24)      |           |              |            |       |
+----------------+------------------------------------+-----------+--------------+------------+-------+
| ``rcfl_top``   | about 1,040 flops: dequeue path    | about 600 | 20.6%        | about 24%  | none  |
|                | (168), response queues (320),      |           | outside the  |            |       |
|                | counts, limits and headroom (368), |           | partitions   |            |       |
|                | release registers and sums (64),   |           |              |            |       |
|                | allocation pool registers (12),    |           |              |            |       |
|                | new counters and register path     |           |              |            |       |
|                | (about 110)                        |           |              |            |       |
+----------------+------------------------------------+-----------+--------------+------------+-------+

The additions come to about 1,100 um2, or 5.6% of the base revision's 19,532
um2 of cells at all levels. This is less than the requirements' estimate of
8%, because the bank queues carry the pool in value bits that they already
hold.

The count-bank partition is the tight level. Its frozen core of 8,986 um2
takes 198 um2 more before 48%, which is 6.7% of its 2,948 um2 of cells. An
even 8% growth of its cells (236 um2) would reach 48.4%. A 3-bit pool field in
every bank queue entry (192 flops with their lane selection, about 150 um2)
would bring it to about 48.0% with the free path included. Carrying the pool
in the value field keeps a margin of about 1.6 points.

14.6 Layout
-----------

The final revision of each level is laid out by an ECO script on the base
revision's routed database, which make first rebuilds from the frozen RTL and
scripts. The script keeps the following objects of that database, fixed:

- the die and core outlines, the rows, the routing tracks and the tap cells
- every pin, with its layer, shape and place
- the macros, with their places, orientations and keep-outs
- the power grid, with its rails, straps and supply pins
- at the top, the places of the partitions and the M7 obstructions that keep
  one track in three free for the slice-to-slice buses

It removes the other standard cells and all signal wiring, reads the final
netlist, synthesized from the patched copy of the RTL, and then places, swaps
and stitches the scan flops, builds the clock tree, repairs and routes with
the base revision's settings. Placement starts afresh inside the kept
floorplan, because synthesis of the patched RTL renames and restructures
cells. The partitions are laid out first, and the top reads their final timing
views and LEF. A pin comparison of each level's final LEF with its base LEF
shows the pins identical. The final revision has its own sign-off
configuration with the same limits and its own targets, the throughput of
four allocations a cycle included. Its ``[frozen]`` table holds the outline,
the pins and their order to the base revision's routed database.

14.7 Verification
-----------------

The final revision's testbench first runs the base revision's runs with every
pool 0 and the limits at their reset value. No request is then denied, and the
results must be those of the base revision, apart from the registers that the
final revision adds. The ``registers`` run checks the final register map
instead. The runs of the final revision cover at least the following:

- four ports asking for one pool in one cycle at each count from L - 4 to L,
  and requests decided while earlier grants of their pool are unanswered
- a limit of 0, the reset limit, and a limit written below the count during
  requests
- same-cycle dequeues of one cell with different pools, and releases that
  find their pool's count at zero
- ``POOL_OCCUPANCY`` against the reference model after quiet periods
- a denial behind a request that waits for an empty stack, with a free-list
  response arriving while the denial holds the pin register
- each reset alone in mid-traffic, with an allocation and a pool-register
  access in the first cycle after it
- the workload run with pools spread and no limit reached, printing the three
  throughput figures

15. Model checking
==================

Ordering is the block's main job, so its rules are model-checked in Murphi
before the bank and fence RTL is written. ``make model`` runs both models
outside CI. Their scope is given below.

+--------------+--------------------+------------------------------------+--------------------------------+
| Model        | Size               | Steps                              | Checks                         |
+==============+====================+====================================+================================+
| message      | two cells, two     | allocation, set, dequeue with its  | no ID reallocated while a read |
| model        | dequeue ports, one | buffer read, decrement, zero,      | issued before its last         |
|              | set port           | fence, completion and release,     | decrement is outstanding, none |
|              |                    | with any message that a state does | lost or freed twice, no        |
|              |                    | not expect an error                | deadlock                       |
+--------------+--------------------+------------------------------------+--------------------------------+
| pipeline     | dispatch and one   | set FIFO and dequeue hold, turns   | each count against a plain     |
| model        | bank, cycle by     | of waiting dequeues, credits,      | counter, a bounded wait at the |
|              | cycle              | queue, read register, two          | head of a lane, nothing sent   |
|              |                    | forwarding registers and write     | from a held lane, no deadlock  |
+--------------+--------------------+------------------------------------+--------------------------------+

The models were run with rumur 2025.02.02 on four threads. Each run's size,
state count and time are given below. The pipeline model runs at three sizes,
because no single size that holds every collision finishes within five
minutes. At every size a dequeue takes its turn after 2 edges at the head of
its lane instead of 16.

===============  =====================================================  ==========  ========  ======
Model            Size                                                   States      Time (s)  Result
===============  =====================================================  ==========  ========  ======
message          2 cells, 2 dequeue ports, 1 set port, fan-out 2 to 3,  4,771,749   120       pass
                 2 reads outstanding a port, 2 epochs, lane of 2,
                 one core reset
pipeline, one    bank 0 with 3 cells in 2 words, queue 3, credit        1,800,367   178-198   pass
bank             return in 2 stages, set FIFO 2, 1 dequeue port
pipeline, one    the one-bank size with a queue of 1                    302,262     23-25     pass
credit
pipeline, two    bank 0 with 2 cells in one word, queue 1, 2 dequeue    2,084,438   172-181   pass
banks            ports, bank 1 with 1 cell and one credit
===============  =====================================================  ==========  ========  ======

The message model leaves out the allocation ports and the stack rotation,
pools, the other fence lanes, the error counters and the register port, and
takes the path to a bank as one ordered channel a cell. The pipeline model
folds the port registers and the merge into acceptance and the two request
bus registers into one stage, returns set credits on the same edge, lets the
free path stop pops at any edge, and leaves out parity, error counters, the
free FIFO, all but one set port and set counts other than 2. Each dequeue
lane holds one dequeue, and no port is offered a cell that waits in the
other lane. A dequeue's wait is checked only while both banks drain one
request an edge. The two-bank size has a queue of one, so it never forwards
a word and never applies a merged decrement to a forwarded word. With a
queue of two it passed 6.8 million states in ten minutes without finishing,
once each port took dequeues on its own. Rumur's liveness check is replaced
by an invariant that the pipeline is empty 14, 19 and 20 idle edges after
the last request at the three sizes (19 and 20 are the longest drains, and
one edge less fails), because the liveness search took about 15 minutes.

Each model was shown to catch a seeded fault, applied to a copy. The faults
and the bench cases made from the resulting counterexamples are listed below.

==============================================  =====================================================
Seeded fault                                    Counterexample and bench case
==============================================  =====================================================
dequeue hold removed                            set of Y behind a credit-starved set of another bank,
                                                dequeue of Y in the same cycle (credits)
second forwarding register removed              update word w, one idle cycle, update another slot of
                                                w (back_to_back)
forwarding without the address compare          updates to words 0, 1, 0 in three cycles
                                                (back_to_back)
lanes written dequeue first                     set and dequeue of one cell in one cycle (same_cycle)
underflow of a merged decrement as one error    count 1 dequeued on two ports in one cycle
                                                (same_cycle)
fence releasing one epoch early                 last copies on two ports, only one completed
                                                (slow_fast)
outstanding-count drop removed                  spurious completions, then a normal cell life
                                                (core_reset)
epoch closing only with an empty lane           deadlock
queue keeping its last entry                    drain check
turns removed (the earlier rule)                a dequeue waits while later sets, or a lower port's
                                                dequeues, take each credit as it returns (no bench
                                                case yet)
sets not held during a turn                     set accepted after the turn's dequeue, sent in the
                                                turn
dequeue lanes not held during a turn            lower port's dequeue for bank 1 sent in a higher
                                                port's turn
==============================================  =====================================================

The models also found two cases that the plan leaves open, and both are now
settled in the interface specification. A completion of a read issued before
a core reset is accepted if it arrives after the port has issued new reads,
because it can't be told from a real one. An egress must therefore complete
or drop every read issued before a core reset before its port reopens. A
dequeue of a cell whose count is zero (an egress fault) that is held for
credits can be overtaken by a later set of the same cell, because dispatch
sends sets first. It is then applied to the new count without an underflow
error, so the order of such a faulty dequeue and a later set is free.

The pipeline model follows dispatch's per-entry set counts (section 4.1).
Each dequeue carries the count of sets from its own edge or earlier that still
wait, and goes once at most one of them is ahead. The model also keeps its
own record of the arrival order, and checks against it that a waiting dequeue
is held by two earlier sets and never by a later one, and that no decrement
is sent while an earlier set of its bank waits. Three seeded faults (the
earlier rule of holding every dequeue while any set waits, a count loaded
without the same edge's set, and a dequeue let go with two sets ahead) each
broke the new invariant at both sizes then run, before turns were added. The
other seeded faults in the table, except the last three, were not run again
on the model with turns.

The model also showed two ways in which a later set delays a dequeue. Both
are listed in the review (rows D4 and D5), and neither changes a result. At
the credit check the set lanes rank ahead of the dequeue lanes, and lower
ports ahead of higher ones, so requests transferred after a waiting dequeue
can take its bank's credits first. A dequeue that waits in its port's skid
buffer or merge register is counted at dispatch, so its count can hold sets
transferred after it. The model folds those registers into acceptance and
can't show the second case.

Turns (interface specification, section Wait at dispatch) bound the first
delay, and the pipeline model checks them. A dequeue's wait at the head of its
lane, counted while both banks drain, must stay within A + P(W + 2) - 1
edges, where A is the age limit, P the number of dequeue ports and W the
longest wait within a turn. The dequeue ages for A edges. Each of the P turns
then takes at most W edges, its sending edge and the edge that picks it, and
the dequeue's own turn ends as it is sent. A turn needs at most three credits
of its bank, for two sets ahead and its dequeue. With the bank queue full as
the turn starts, they are back within 6 edges with a queue of three and 14
with a queue of one. The bounds are therefore 9, 17 and 33 edges at the three
sizes, and each holds. They are not tight, because bounds of 7, 14 and 32
also held, while 13 failed at the one-credit size. During a turn the model
checks, against its own record of arrival order, that every set sent was
accepted no later than the turn's dequeue and that no other port's dequeue
is sent.

Without turns the wait bound fails. At the one-credit size a dequeue of cell
0 waits for the single credit while sets of cells 2, 1 and 2, each accepted
in the edge in which the credit comes back, take it first (review D4), and
the bound of 17 edges is passed. The third set is a set of a non-zero count,
an error that the model allows, because this size has only two other cells.
At the two-bank size port 0 takes each returning credit with a new dequeue of
a cell whose count is zero, and the dequeue of port 1 waits 34 edges. At the
one-bank size the earlier rule stays within its bound of 9 edges, because
two other cells can't hold all three credits.

The models fixed the following details of the design. The issue pulse of a
dequeue reaches the fence no later than any ID that the dequeue frees, and
completions take the same delay. The open epoch closes only into a free
slot, and otherwise stays open. The sticky bit is also evaluated at the close.
The completion counters count modulo 64, above the 32 reads that may be
outstanding. The bank never stalls between the read and the write, so back
pressure from the free path stops only pops. A merged decrement of a by a
count c leaves max(c - a, 0).

16. Verification
================

The top-level testbench is self-checking and tests the partitions where they
stand. Its scoreboard checks that no ID is reallocated while a read issued
before its last decrement is outstanding, and that no ID is lost or handed out
twice. Its runs are listed below.

+------------------+------------------------------------------------------------------+
| Run              | Checks                                                           |
+==================+==================================================================+
| ``workload``     | Eight dequeues, four sets and four allocations a cycle with      |
|                  | spread IDs and completion latency 32, for more than              |
|                  | 4,096 cycles. Prints FIGURE decrements_per_cycle, sets_per_cycle |
|                  | and allocations_per_cycle over its steady window, and gives the  |
|                  | activity for power.                                              |
+------------------+------------------------------------------------------------------+
| ``credits``      | A same-bank burst of sets that uses up the credits, a set to     |
|                  | another bank behind the held set, and a dequeue of that cell     |
|                  | right after.                                                     |
+------------------+------------------------------------------------------------------+
| ``same_cycle``   | A set and the first dequeue of one cell in one cycle, on each    |
|                  | set port, and same-cycle dequeues of one cell.                   |
+------------------+------------------------------------------------------------------+
| ``slow_fast``    | One slow and one fast egress port, the fast one completing       |
|                  | several hundred reads while an ID waits.                         |
+------------------+------------------------------------------------------------------+
| ``core_reset``   | A core reset with reads in flight, completions after it, and no  |
|                  | ID reallocated with a read outstanding.                          |
+------------------+------------------------------------------------------------------+
| ``long_latency`` | Completion latency above 32, with no ID lost.                    |
+------------------+------------------------------------------------------------------+
| ``one_port``     | More than 4,096 allocations through one port, a one-port         |
|                  | multicast burst measured for rate, and requests every fourth     |
|                  | cycle spread over the four partitions.                           |
+------------------+------------------------------------------------------------------+
| ``back_to_back`` | Back-to-back updates to one count and to one word.               |
+------------------+------------------------------------------------------------------+
| ``resets``       | Each reset alone in mid-traffic, an access in the first cycle    |
|                  | after each reset, and the register-port reset during writes.     |
+------------------+------------------------------------------------------------------+
| ``errors``       | Each error counter and flag, parity errors through ``CONTROL``,  |
|                  | a spurious completion and a merged decrement larger than its     |
|                  | count.                                                           |
+------------------+------------------------------------------------------------------+
| ``registers``    | Each register through the register port, and accesses during     |
|                  | counter updates.                                                 |
+------------------+------------------------------------------------------------------+
| ``turn_disable`` | ``CONTROL`` bit 2 read back beside bits 0 and 1. With the bit at |
|                  | 1, the one-bank traffic of ``dispatch_wait`` keeps a             |
|                  | ``deq_ready`` low past 350 cycles. A turn on a bank held back by |
|                  | a full fence holds another port through a write of the bit to 1  |
|                  | and ends when its dequeue is sent. No turn follows in the next   |
|                  | 400 cycles, and the register-port reset in them keeps the bit.   |
|                  | Written back to 0, the bit gives turns again. The core reset     |
|                  | clears it.                                                       |
+------------------+------------------------------------------------------------------+

Sign-off takes at most twelve bench runs, so ``resets`` and ``errors`` share
one run, with a core reset between them.

