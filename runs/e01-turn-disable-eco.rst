======================================================
e01: CONTROL bit 2 made on the spare cells of both tops
======================================================

CONTROL bit 2 (turn disable, interface specification, section Wait at
dispatch) was made as a metal-only change on the routed tops of release 1.1.
The start is the layout of every level rebuilt from commit 2ce5bc6 by ``make
start``, which matched all 18 checksums of release run f02's databases (DEF,
database and netlist of each level, eco/release-1.1.sha256). The partitions
do not change. The ECO stage is ``make eco`` (flow/eco.mk, flow/eco_stage.tcl,
flow/eco_patch.tcl and one patch file for each top), and the figures below come
from the layouts that it wrote in the working build of commit 4195bed, with the
sign-off runs named in each table.

1. The patch
============

The changed RTL was synthesized and compared register by register with
release 1.1's synthesized netlist by the equivalence checker, with the new
register given a constant partner in the old netlist. It found 15 registers
whose next state differs: ``u_reg_core.control[2]`` (new),
``u_reg_core.read_data[2]``, ``u_dispatch.turn_valid`` and
``u_dispatch.held[0]`` to ``[11]``. Nothing else differs, so the patch is the
difference in those cones. It was written as three parts for each top, each
joined to existing nets found from the cells of the neighbouring logic.

* The bit: a spare flop whose output is the bit, fed by a spare AO22 that
  keeps it or takes write data bit 2, and a spare NAND2 that applies the core
  reset. The write enable, its complement and the reset are taken from the
  update cell of CONTROL bit 1, and write data bit 2 through a spare inverter.
* Read back: a spare AO21 in front of the D pin of ``read_data[2]`` adds the
  bit when a core access captures address 0. The address decode is taken from
  bit 1's read term. In the final top the capture select also passes pool
  replies, so the access flop's own output is used there instead, which keeps
  the patch equal to the RTL in every state and not only in reachable ones.
* Dispatch: a spare AO21 adds "no turn runs and the bit is set" to the term
  that keeps ``turn_valid`` low. Every ``held`` register reads the same next
  value of ``turn_valid``, so that one cell serves all 13 registers.

Each patch cell takes the nearest unused spare of its type (``nearest_spare``)
to the middle of the existing cells that it joins. No cell was added,
removed, moved or resized, and the scan chains are unchanged. The spare flop
joins no chain, and its clock pin went on the nearest leaf of the core clock.

The first version of the patch failed sign-off's slew check on both tops
(run top.check, commit b4364d0). The spare flop drove the long wire to
dispatch alone, 367 ps at SS in the base top and 545 ps in the final top
against 320 ps. In the final top the write-data inverter, 127 um from its
load, also showed 321 ps. A spare BUFx4 beside the flop now drives the wire to
dispatch, and the final top takes an INVx2 for write data bit 2. The check then
passed (runs top.check2 and topf.check2).

The spares used are listed below by type and group.

==========  =====================================================  ==========================================
Top         Group: spares used                                     Spares used / placed (ties apart)
==========  =====================================================  ==========================================
base        r1c1: DFF, AO22, NAND2, INVx1, NOR2, AO21, BUFx4;      8 / 493
            dispatchb: AO21
final       r1c1: DFF, AO22, NAND2, NOR2, OA21, BUFx4; r2c0:       9 / 527
            INVx2; r1c0: AO21; r3c3: AO21
==========  =====================================================  ==========================================

Spares left at each level (scripts/spare_count.py on the routed DEFs) are
given in the next table. The partitions keep all of theirs.

=================  ======  ======  ==========
Level              Placed  Used    Left
=================  ======  ======  ==========
rcfl_cbank (each)  340     0       340
rcfl_flist         595     0       595
rcfl_top           493     8       485
rcfl_top final     527     9       518
=================  ======  ======  ==========

Each level also holds one TIELO and one TIEHI in every group (40, 70, 58 and
62 cells), which the spares keep using.

2. Proof
========

``make eco-equivalence-top`` and ``eco-equivalence-top_final`` compare each
layout netlist with the changed RTL's synthesis, with registers matched by
behaviour, scan held off and the scan outputs taken off both. Both gave
``Verdict: EQUIVALENT (exit 0)``. Sign-off's equiv check (against the new
synthesis) passed on both tops in runs top.check2 and topf.check2. Before the
final top's read-back took the access flop, the checker found
``u_reg_core.read_data[2]`` different and named the patch's AO21 as the
suspect, which is how the capture-select difference above was found.

3. Routing
==========

The nets whose pins changed are rerouted alone: their wires are destroyed,
they are routed again by incremental global routing and the detailed router,
and they are kept to M2 to M6 by the router's per-net layer range. The top's
M7 and V6 carry the chip's buses and must not change. Two attempts decided
this.

* With the flow's layer range alone, the router put the long net of the bit
  on M7 (two M7 segments and four V6 vias).
* With the detailed router's top layer lowered to M6, it treated the existing
  M7 wiring as violations. After 18,603 violations and 4.6 minutes it had
  changed the wiring of 1,166 nets on M7.

With the per-net range the router left M7 and V6 as they were. Sign-off's
frozen table (runs top.check2 and topf.check2) passed all seven items: base
layers, ports, pins, pin order, outline, M7 and V6, with 0 cells added,
removed, moved or resized. The layers whose wiring changed
(scripts/eco_wiring.py against the start's DEF) are shown below, as the number
of nets with changed wiring on each layer.

==========  ==============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Top         Nets rerouted   M1   M2   M3   M4   M5   M6   V1   V2   V3   V4   V5
==========  ==============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
base        22              21   21   22   15   6    5    21   21   15   6    5
final       38              27   32   35   28   16   11   27   32   26   16   10
==========  ==============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The base top reroutes its 21 touched nets and one neighbour, and the final top
its 25 touched nets and 13 neighbours. M1 and V1 change wherever a pin of a
spare is reached, so the change costs the masks M1 to M6 and V1 to V5. M7, V6
and everything above, and every base layer, stay.

The hand-off LEF of each top is written from the routed DEF and obstructs M7
only around the top's own metal (run record h01), so it must not change. ``make
check-handoff-lef`` now also writes the LEF from the start's DEF with the same
script and compares the two files. On the base top the LEF from the changed
layout equalled the one from the start, which equalled release run f02's
hand-off LEF byte for byte. A copy with one M7 pin rectangle moved by 36 nm
(line 20) made the comparison fail (``Files ... differ``, exit 1).

4. Clock
========

The spare flop's clock pin joined the nearest leaf of the core clock. Its
effect, from the final report's clock tables before and after
(scripts/eco_clock.py), is given below. The spread is that of the late
arrival over all registers of clk.

==========  ======  ===============  =========  ===========  ===============  ===============
Top         Corner  Leaf (sinks)     Spread     Leaf late    Leaf slew        Registers
                                     before /   arrival      before / after
                                     after      before /
                                     (ps)       after (ps)   (ps)
==========  ======  ===============  =========  ===========  ===============  ===============
base        slow    leaf_94 (29)     29.3/29.3  392.2/392.6  35.8/36.6        3,683 -> 3,684
base        fast    leaf_94 (29)     25.8/25.8  238.1/238.4  20.2/20.7
final       slow    leaf_48 (29)     28.2/29.4  449.8/450.6  36.7/38.2        4,771 -> 4,772
final       fast    leaf_48 (29)     17.4/18.1  266.6/267.1  20.8/21.8
==========  ======  ===============  =========  ===========  ===============  ===============

Sign-off's clock skew and clock slew figures are unchanged to 0.1 ps (base
32.5 ps and 29.2 ps, final 19.9 ps and 26.1 ps), and its clocks check passed
16 of 16 items on both tops.

5. Timing
=========

Setup and hold before (release run f02) and after (runs top.check2 and
topf.check2, sign-off's slack check at every corner) are compared below.

==========  ==============  ==============  ==============  ==============
Top         Setup before    Setup after     Hold before     Hold after
            (ps)            (ps)            (ps)            (ps)
==========  ==============  ==============  ==============  ==============
base        +50.4           +49.8           +7.2            +7.2
final       +33.2           +33.3           +6.2            +6.3
==========  ==============  ==============  ==============  ==============

The flow's own final report, which times with the flow's parasitics, reads the
final top's setup at +17.1 ps after the change (+34.5 ps before). Its worst
path ends at ``read_data[2]``, where the read-back AO21 adds 104 ps to the
register read multiplexer. Sign-off's extraction gives that path more room,
and its worst path lies elsewhere. No violation was left for the spares to
close.

Release run f03 rebuilt the start and made the change again from a clean
checkout, and gave the same spares, nets and timing: +49.8 / +7.2 ps (base)
and +33.3 / +6.3 ps (final) in sign-off, with SIGNOFF PASS at both tops.

6. Not covered
==============

The spare flop holding the bit is outside every scan chain, so scan tests
neither the flop nor the logic that only it observes (the AO22 and NAND2 of
its update). The bench covers their function (run ``turn_disable``), and the
register read-back reaches the flop from the register port. The routing,
DRC, LVS and power checks of the changed tops were left to the release run,
where they passed.
