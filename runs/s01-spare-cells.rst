=====================================
s01: spare cells at every level
=====================================

Spare cell groups (specification, section 6.5) were added to both revisions of
every level. The partitions and the top were laid out again from synthesis to
GDS on three layout threads, in a build folder that held the release layouts
before. Synthesis gave netlists identical to the release run's, so the
figures below differ from it by the spares and what placement did around them.
Sign-off ran its structure, equivalence, crossings, constraint, clock,
placement, electrical and slack checks on both revisions of both partitions,
the final ones with their frozen check against the base databases. The top was
given the placement, structure, electrical and slack checks, and its final
revision the frozen check too.

The first layout of the final count bank stopped while its frame was read from
the base database, because the frame removes every base cell and the spares'
tie nets were marked dont_touch::

    [ERROR ODB-0372] Attempt to disconnect iterm spare_r0c0_tielo/L of dont_touch net spare_r0c0_tielo_net

The frame now clears the mark of every net before it removes the cells. Every
later run went through.

The spares came through each stage unchanged. In all six layouts the DEF at
the floorplan and the routed DEF list the same spare cells with the same
masters, so neither repair nor the clock tree resized or removed one. Each
group stood within 1.5 um of its point after detailed placement. No spare
flop is on a chain or a clock net.

The table compares the runs with the release run (f01) and its layouts.
Flow figures are the layout's own report after routing. Sign-off figures are
setup at SS and hold at FF, as sign-off reports them.

=======================  ===============  ===============  =================  ====================
Figure                   cbank base       cbank final      flist base         flist final
=======================  ===============  ===============  =================  ====================
spare groups, cells      20, 380          20, 380          35, 665            35, 665
spare share of cells     1.23%            1.20%            1.52%              1.43%
utilization, floorplan   43.0 to 43.4%    43.6 to 44.0%    43.0 to 43.1%      43.7 to 43.9%
utilization, routed      45.8 to 46.4%    46.7 to 47.1%    44.1 to 44.2%      44.9 to 45.0%
setup, flow (ps)         +65.9 to +58.8   +39.6 to +23.3   +79.8 to +84.0     +74.2 to +83.9
hold, flow (ps)          +10.0 to +10.1   +9.7 to +8.7     +9.7 to +8.5       +9.5 to +9.9
setup, sign-off (ps)     +81.7 to +72.0   +47.5 to +34.5   +86.8 to +92.5     +75.6 to +85.7
hold, sign-off (ps)      +9.7 to +9.7     +9.3 to +8.8     +9.5 to +6.8       +9.2 to +9.7
sign-off checks run      9 PASS           10 PASS          9 PASS             10 PASS
=======================  ===============  ===============  =================  ====================

=======================  ===================  ===================
Figure                   top base             top final
=======================  ===================  ===================
spare groups, cells      29, 551              31, 589
spare share of cells     1.49%                1.16%
setup, flow (ps)         +94.8 to +54.0       +40.7 to +39.6
hold, flow (ps)          +10.0 to +7.7        +8.1 to +8.4
setup, sign-off (ps)     +105.3 to +54.2      +36.2 to +19.6
hold, sign-off (ps)      +10.5 to +7.2        +8.4 to +9.0
sign-off checks run      4 PASS               5 PASS
=======================  ===================  ===================

The spares also moved pins. Each base level places its pins between its two
global placement passes, from where the first pass put the logic, and the
spares change that pass. Against the release layouts, 340 of the count
bank's 387 pins, 188 of the free list's 293 and 248 of the top's 453 moved.
The final revision takes its pins from the new base layouts, so its frozen
check still passes, but the hand-off LEF of each level differs from release
1.0. Pins read from a file at the floorplan would keep them in place.

The count bank lost 10 to 13 ps of setup at sign-off. The base's worst path
is now in the free arbiter (``u_free.start[0]`` to ``u_free.credits[5]``,
+72.0 ps), and the final's is the update loop, from ``slot_select`` of bank 2
to its macro's write (+34.5 ps). Eight of the 20 groups stand at the centre of
the loop registers, which pushes loop cells a little apart. This was not
checked cell by cell. The base top lost 51 ps
at sign-off. Its worst path now runs from the moved pin ``set_valid[0]``
through eight buffers to its port's credit counter (+54.2 ps), and the next
are the register block's 32-bit counters in the west strip and the middle
channel (+62.3 ps), where three grid groups stand. The final top's worst path
is the pool accounting's headroom update (+19.6 ps), as in the release layout,
whose own report gave it +40.7 ps against +39.6 ps now. Every level still
meets setup and hold.

The base count bank's own checks passed with the spares: its 15 chains
shifted with no wrong bit (2,983 scan flops, the spare flops on none), and its
clock skew was 30.3 ps at SS with an insertion delay of 226.0 ps. Its placed
netlist was proved equal to the RTL by the equivalence target of the landing
checks, its floorplan check passed, and its early sign-off passed on the placed
DEF. The scan shift also passed through every chain of the base free
list (15 chains, 6,343 scan flops) and of the base top through all levels (16
chains), as it did through the final count bank, free list and top, and the
four-state check after reset passed on the three base routed
netlists (31,200 bits in 1,114 cycles, none unknown).

The utilization check was seen to fail on bad inputs. With --spares it gave
``FAIL  spare cells  none`` (exit 1) on the release run's routed count bank,
which has no spares, and ``FAIL  spare cells  1054 cells, 114.4 um2, 3.76% of
the level's 3044 um2 of standard cells (at most 2%)`` (exit 1) on a copy of the
routed count bank in which every twentieth unnamed cell was renamed as a
spare. The top's floorplan check gave ``FAIL  non-scan flops   1 plain flops
or latches outside the reset synchronizers and spares (stray_dff_0)`` (exit 1)
on a copy of the placed top in which one spare flop was renamed.

Not run: the top's crossing, constraint, clock and equivalence checks, DRC,
LVS, antennas, IR drop, power, gate-level simulation and the bench on the
netlists with spares, and the top's flat timing, clock balance, IR sum and
other own checks.
