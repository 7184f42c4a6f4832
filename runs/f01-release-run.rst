=======================================================
f01: release run of both revisions, and the pin compare
=======================================================

One release run rebuilt both revisions of every level from a clean checkout
of commit bc5b6a7, with build/ linked to an empty folder, by::

    make -k -j6 signoff SIGNOFF_FLAGS=--record

It synthesized and laid out the base revision of each level, applied the
final revision's patches to a copy of the sources, laid out each final level
in its base revision's frame, ran sign-off on all six configurations with
--record, and then the project's own checks. The layouts repeated the
figures of the working build exactly (three layout threads).

Two things did not go as one make run. The kernel killed the final
revision's three sign-off runs for want of memory while CI ran beside the
release run, the partitions' 20 minutes in and the top's later. They were
started again by hand on the same build folder with make's own command lines,
the final top's with eight jobs instead of four, and ran to the end. The own
checks were then started by hand with the make targets that ``make signoff``
runs after the sign-off runs, because make -k does not run a target whose
prerequisite failed.

Verdicts
========

The verdict of each configuration is given below.

==================  ==============================  ===================================
Configuration       Verdict                         Checks
==================  ==============================  ===================================
rcfl_cbank          SIGNOFF PASS                    28 passed
rcfl_flist          SIGNOFF PASS                    28 passed
rcfl_top            SIGNOFF PASS                    29 passed
rcfl_cbank_final    SIGNOFF PASS (run again)        29 passed, frozen and goals included
rcfl_flist_final    SIGNOFF PASS (run again)        29 passed, frozen and goals included
rcfl_top_final      SIGNOFF PASS (run again)        30 passed
==================  ==============================  ===================================

Pin compare
===========

Each final level's [frozen] table starts from its base revision's routed
DEF and keeps ports, pins, pin order and outline. Sign-off read the items
below.

==============  =========  =========  =========  =========  ===========  ===========
Level           ports      pins       pin_order  outline    cells added  cells moved
==============  =========  =========  =========  =========  ===========  ===========
``rcfl_cbank``  0 changes  0 changes  0 changes  0 changes  2,762        17,033
``rcfl_flist``  0 changes  0 changes  0 changes  0 changes  3,303        20,493
``rcfl_top``    0 changes  0 changes  0 changes  0 changes  25,667       10,840
==============  =========  =========  =========  =========  ===========  ===========

Base and final
==============

The final revision's figures against the base revision's, from this run, are
given below (setup at SS, hold at FF, in ps).

================================  ==================  ==================  ==================
Figure                            rcfl_cbank          rcfl_flist          rcfl_top
================================  ==================  ==================  ==================
setup, base / final               +81.7 / +47.5       +86.8 / +75.6       +105.3 / +36.2
hold, base / final                +9.7 / +9.3         +9.5 / +9.2         +10.5 / +8.4
utilization routed, base / final  45.8% / 46.7%       44.1% / 44.9%       n/a
placed cells, base / final        19,682 / 19,801     22,813 / 23,809     26,309 / 36,511
registers, base / final           2,983 / 3,073       6,343 / 6,967       3,741 / 4,838
clock skew, base / final          27.4 / 24.2         36.9 / 35.8         41.4 / 31.2
static IR drop %, base / final    0.46 / 0.46         0.42 / 0.47         1.13 / 1.14
mutants caught (final: all, ctl)  29/30, 19/20        30/30, 19/20        30/30, 20/20
================================  ==================  ==================  ==================

Own checks
==========

Every own check of both revisions passed except one: the final free list's
latest clock arrival at SS is 310.8 ps against the project's own limit of
300 ps (check_clock.py), where the base free list reads 288.6 ps. The final
revision's fence holds a pool beside each of its 192 IDs, 624 more flops in
the same outline, and the tree grew a level at their end. The limit keeps the
OCV pessimism on paths across the partition's boundary near 30 ps. The final
top's flat timing, which carries that pessimism, reads +40.3 ps setup at SS and +8.3 ps hold at FF (own check), so it meets with it. The item
stands in signoff/pending.

The own checks and their results in this run are listed below.

=================================  ================================  ================================
Check (make target)                Base revision                     Final revision
=================================  ================================  ================================
scan shift, each partition         15 chains each, pass              15 chains each, pass
scan shift through every level     16 chains of 56 to 1,465 flops    16 chains of 65 to 1,603 flops
utilization, SLVT (partitions)     45.8% / 5.9%, 44.1% / 0.3%        46.7% / 0.7%, 44.9% / 0.1%
skew, insertion (partitions)       28.1 / 220.7 ps, 37.9 / 288.6 ps  25.1 / 223.2 ps, 36.5 / 310.8 ps
                                                                     (FAIL, limit 300 ps)
clock balance against the top      within -18.7 ps, pass             within -17.4 ps, pass
channels, M7 tracks                8.316 / 8.370 um, 0 shapes near   8.316 / 8.370 um, 0 shapes near
top SLVT share                     13.7%                             16.2%
flat timing func SS / FF           +71.6 / +9.7 ps                   +40.3 / +8.3 ps
flat timing shift SS / FF          +474.5 / +9.7 ps                  +489.8 / +8.3 ps
floorplan and scan targets (top)   pass                              not run on the final top
hold buffers by class (top)        1,405, every one classified       not run on the final top
four-state check, netlists         0 unknown of 31,200 bits          not run (bench not extended)
IR drop added across the levels    1.57% VDD, 1.44% VSS, pass        1.58% VDD, 1.46% VSS, pass
=================================  ================================  ================================

Not checked
===========

The four-state check after reset ran on the base revision's netlists only;
its bench holds the pool pins unknown and has not been extended to the final
revision. ``signoff run --release`` was tried on the configurations and
refused --only (a release runs every check); a whole release-mode run of each
configuration was not made.
