==========================================================
h01: hand-off LEF and constraints that stand on their own
==========================================================

The hand-off views of both revisions were written again from the routed
databases of release run f01 (layouts of commit bc5b6a7), with the scripts of
commits 5bb520e and 5666d19. No layout was rebuilt. ``make
handoff-views`` and ``make handoff-final-views`` were pointed at the existing
routed results and at the f01 sign-off reports of all six configurations
(``HANDOFF_SIGNOFF``), and the two checks below ran on what they wrote.

LEF
===

Release 1.0's LEF of the top was written by the flow's abstract command with
every occupied layer obstructed over the outline, M7 included. A chip router
that reads it keeps off all 1,737 tracks that the chip keeps for its
slice-to-slice buses. The hand-off LEF is now written by
scripts/handoff_lef.py from the routed DEF, read into OpenROAD's database. It
takes the pins as the DEF places them. On M7 it obstructs every wire, via and
supply strap, each grown by the spacing that the layer's rule gives for its
width (32 nm), and leaves the supply pins' own footprint open so that the
chip can land on them. Below M7 every occupied layer stays obstructed over the
outline. The first version also grew the clock wires by their double-spacing
rule (64 nm), which covered kept tracks 507, 1,139 and 1,190 from y = 10.549
to 123.627 um. The block's router kept only the layer's spacing from those
tracks, so the rule was left out of the obstructions and the integration
notes name the three wires.

The partitions route to M6, and their flow abstracts obstruct M1 to M6 and
nothing on M7. They were left as they are, so the top's layout does not
change. Their hand-off LEFs come from the same script and hold nothing on M7.

``make check-handoff-lef`` (scripts/check_handoff_lef.py) reads the LEF as
text and the routed DEF through KLayout's reader, a reader other than the
writer's. On the top it fails if any kept track, x = 0.016 + 0.192 k um at
wire width over the die's height, overlaps an obstruction or a pin on M7, or
if any M7 shape of the layout lies outside the obstructions and pins. On a
partition it fails if the LEF or the layout holds anything on M7. It also
fails on a pin missing from either side, a master of the layout without a
LEF, and a LEF line it cannot parse. On release 1.0's LEF of the top it
failed as follows. ::

    FAIL kept track 0 at x = 0.016 um is covered between y = 0.000 and 279.990 um
    FAIL 1737 of 1737 kept tracks covered by the LEF's obstructions or pins
    check_handoff_lef: FAIL rcfl_top: 1737 kept tracks, 18406 M7 shapes, 1 obstructions and 230 pin shapes on M7, 453 pins

With the obstruction of one signal wire at x = 1.424 um deleted from a copy of
the new LEF, it printed
``FAIL M7 metal at (1.408, 118.197) (1.440, 141.291) um lies outside the
LEF's obstructions and pins`` and exited 1. A ``POLYGON`` line added to a copy
gave ``unparsed line``, and a run without the cell LEFs gave ``no LEF given
for 208 masters of the layout``.

The LEFs before and after are compared in the table below.

=====================  ==============================  ===============================  ============  ===============
LEF                    M7 obstructions, release 1.0    M7 obstructions, now             Kept tracks   M7 metal outside
                                                                                        covered       (now)
=====================  ==============================  ===============================  ============  ===============
``rcfl_top``, base     1, the whole outline            2,891, and 230 pin shapes        1,737 to 0    0 of 18,406
``rcfl_top``, final    1, the whole outline            3,466, and 230 pin shapes        1,737 to 0    0 of 20,225
partitions, both       none                            none                             n/a           no M7 metal
=====================  ==============================  ===============================  ============  ===============

Constraints
===========

The hand-off mode constraints were the committed ones, which source sign-off's
helper to find the register that port budgets count from. Sign-off picks the
register nearest the mean clock arrival at each corner, and its picks differ
between SS, TT and FF at every level. make handoff now writes
``<level>.<mode>.<corner>.sdc`` for func and shift at the three corners with
scripts/handoff_sdc.py. Each takes the reference pin from the constraints as
sign-off read them at that mode and corner, propagates the clocks in place of
the helper, and sources nothing. Apart from the banner, only the helper's
lines differ from the committed file.

``make check-handoff-sdc`` times each level in a plain OpenSTA session that
reads only the hand-off folder (netlist, SPEF, resolved constraints, the
partitions' timing views at the top) and the kit's cell and SRAM Liberty. For
the worst path of every endpoint it takes those that start at an input or end
at an output, groups them by port name, and compares the worst slack of each
group and check with the same figure from sign-off's timing facts, in the
functional mode at SS and FF.

The first run used a tolerance of 10 ps. The partitions of both revisions
passed, and the top failed in both revisions on five groups each, the worst
``FAIL rcfl_top func SS rst_n (in) recovery: hand-off 621.6 ps, sign-off
606.3 ps, +15.3 ps apart``. The same session with sign-off's own parasitics in
place of the hand-off SPEF gave the top's 43 groups at SS exactly sign-off's
slacks (largest difference 0.0 ps), so the constraints are resolved as
sign-off reads them and the difference is the extraction. The hand-off SPEF
is the layout's own, from which the timing views were written too. The
tolerance is now 20 ps, which still fails a wrong reference by far. A copy of
the count bank's SS constraints with the reference pin left out (budgets
counted from the clock pin) failed every one of its 32 groups, for example
``FAIL rcfl_cbank func SS credit (out) output setup: hand-off -87.4 ps,
sign-off 123.4 ps, -210.8 ps apart``, and exited 1.

The table gives, for each level, corner and kind of check, the worst port slack
of the hand-off session and of sign-off, and the largest difference of any one
port group.

==============  ========  ======  =====  ======  =========  =========  ==================
Level           Revision  Corner  Check  Groups  Hand-off   Sign-off   Largest difference
==============  ========  ======  =====  ======  =========  =========  ==================
``rcfl_cbank``  base      SS      setup  16      +90.0 ps   +89.7 ps   4.9 ps
``rcfl_cbank``  base      SS      hold   16      +40.8 ps   +40.2 ps   2.2 ps
``rcfl_cbank``  base      FF      setup  16      +215.4 ps  +215.5 ps  2.6 ps
``rcfl_cbank``  base      FF      hold   16      +13.8 ps   +13.9 ps   1.1 ps
``rcfl_flist``  base      SS      setup  16      +85.9 ps   +86.8 ps   4.3 ps
``rcfl_flist``  base      SS      hold   16      +43.7 ps   +41.6 ps   3.0 ps
``rcfl_flist``  base      FF      setup  16      +207.9 ps  +207.4 ps  2.8 ps
``rcfl_flist``  base      FF      hold   16      +11.1 ps   +10.3 ps   1.6 ps
``rcfl_top``    base      SS      setup  23      +112.2 ps  +117.0 ps  15.3 ps
``rcfl_top``    base      SS      hold   20      +16.8 ps   +19.1 ps   10.5 ps
``rcfl_top``    base      FF      setup  23      +318.3 ps  +314.5 ps  13.1 ps
``rcfl_top``    base      FF      hold   20      +10.1 ps   +11.0 ps   5.8 ps
``rcfl_cbank``  final     SS      setup  17      +84.3 ps   +85.2 ps   3.3 ps
``rcfl_cbank``  final     SS      hold   17      +33.2 ps   +33.4 ps   3.0 ps
``rcfl_cbank``  final     FF      setup  17      +202.8 ps  +203.1 ps  1.1 ps
``rcfl_cbank``  final     FF      hold   17      +8.9 ps    +9.4 ps    1.4 ps
``rcfl_flist``  final     SS      setup  18      +76.0 ps   +75.6 ps   4.7 ps
``rcfl_flist``  final     SS      hold   18      +47.5 ps   +47.6 ps   2.6 ps
``rcfl_flist``  final     FF      setup  18      +202.7 ps  +201.3 ps  3.4 ps
``rcfl_flist``  final     FF      hold   18      +12.5 ps   +13.8 ps   2.3 ps
``rcfl_top``    final     SS      setup  24      +108.0 ps  +107.7 ps  14.7 ps
``rcfl_top``    final     SS      hold   23      +25.9 ps   +23.1 ps   8.2 ps
``rcfl_top``    final     FF      setup  24      +297.6 ps  +293.9 ps  12.4 ps
``rcfl_top``    final     FF      hold   23      +8.3 ps    +8.4 ps    4.5 ps
==============  ========  ======  =====  ======  =========  =========  ==================

Not run or not compared
=======================

- Shift mode was not compared. With the kit's own clock-gate view the plain
  session found no port path at all: the count bank at SS timed 4,538
  endpoint checks in shift mode against 13,376 in the functional mode. The view's
  clock arc carries a condition that sign-off's own copy of the view leaves
  out. The same session with that copy, read for this diagnosis only, timed
  all 13,376 and came within 4.9 ps of sign-off's 32 port groups.
- TT was not compared, and the TT constraint files were written but not timed.
- ``make handoff`` and ``make handoff-final`` were not run with their layout
  prerequisites, and no sign-off run was made.
- No chip router has read the new LEF. Whether a router adds its own spacing
  to the obstructions, which already hold it, was not tried.
- The GDS, timing views, netlists and parasitics are copied as before and
  were not checked again.
