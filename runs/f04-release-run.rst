=============================================
f04: release run of release 1.3, a new layout
=============================================

One release run built release 1.3 from a clean clone of commit de47983, with
build/ linked to an empty folder and nothing else running on the machine
(15 cores, 47 GiB), by::

    make signoff SIGNOFF_FLAGS=--release

The run rebuilt release 1.1's layouts from commit 2ce5bc6 (``make start``),
whose 18 checksums matched, as the frame of every sign-off's frozen table.
It laid out every level of both revisions from the RTL, ran ``signoff run
--release`` on all six configurations with the power goals, then every own
check of both revisions. Nothing was restarted by hand. During the run only
documents were edited on the machine.

The run took 1 h 39 min (14:22:16 to 16:01:15 UTC). All six configurations
gave SIGNOFF PASS with the release bars and the record, and ``make signoff``
ended with 'every sign-off run and own check passed'.

1. Verdicts
===========

The verdict of each configuration and its run's resources are given below.
Peak memory is that of the run's whole process tree (scripts/measure_run.py).

====================  ============  =========  ========  ========
Configuration         Verdict       Checks     Peak      Wall
====================  ============  =========  ========  ========
``rcfl_cbank``        SIGNOFF PASS  30 passed  8.4 GiB   11.9 min
``rcfl_flist``        SIGNOFF PASS  30 passed  9.1 GiB   14.2 min
``rcfl_top``          SIGNOFF PASS  31 passed  11.1 GiB  61.0 min
``rcfl_cbank_final``  SIGNOFF PASS  30 passed  8.1 GiB   13.7 min
``rcfl_flist_final``  SIGNOFF PASS  30 passed  9.4 GiB   15.7 min
``rcfl_top_final``    SIGNOFF PASS  31 passed  11.8 GiB  63.6 min
====================  ============  =========  ========  ========

Each configuration passed one check more than in the record run w02: the
record check, which compares every figure with runs/signoff.csv and does not
apply while ``--record`` writes it. The power goals passed at every level:

====================  =======================  ==========
Configuration         Power less memories      Goal
====================  =======================  ==========
``rcfl_cbank``        5.131 mW                 6.054 mW
``rcfl_flist``        5.413 mW                 5.549 mW
``rcfl_top``          33.362 mW (all levels)   38.453 mW
``rcfl_cbank_final``  5.510 mW                 6.365 mW
``rcfl_flist_final``  5.788 mW                 5.974 mW
``rcfl_top_final``    37.350 mW (all levels)   42.810 mW
====================  =======================  ==========

2. Same layouts as the record run
=================================

The record run w02 built commit 6af9746, whose layout sources equal
de47983's; the commits between changed the reset-path and hand-off checks
and the record. The six routed DEFs of this run are byte for byte those of
w02, and every figure of the six reports is equal, but for the time that
the RTL simulation took (128 to 205 figures a report). The
tops' GDS files differ only in the date fields of their library and
structure headers: with those set to zero, both hash alike. The figures of
run record w02, sections 2 and 3, are therefore this run's, and its power
without traffic was measured on the same layouts.

3. Own checks
=============

Every own check of both revisions passed. The main results, base revision
first and final revision after the slash:

==================================  ==============================================
Check                               Result
==================================  ==============================================
hold buffers at the top, by class   483 / 735, at most 800 / 767, every buffer
in both modes                       classified and timed in func and shift mode
flat timing across the levels       func SS setup +50.6 / +28.0 ps, FF hold +5.6 /
                                    +8.0 ps; shift FF hold +5.6 / +8.0 ps
reset paths of review row S2        2,670 / 3,718 paths met; worst func SS setup
                                    +222.5 / +249.2 ps, FF hold +15.8 / +13.7 ps,
                                    shift FF removal +10.7 / +8.2 ps
floorplan of both tops              partitions, outlines, strips, channels, pins,
                                    M7 tracks, chains and SLVT share passed
IR drop added across levels         VDD 1.56 / 1.57%, VSS 1.44 / 1.44%, at most 3%
SLVT share                          cbank 0.5 / 3.4%, flist 0.1 / 0.0%, top 5.8 /
                                    14.6%, at most 35%
spare cells                         380, 665 and 551 / 589, at most 2% of each
                                    level's standard cells, none used
hand-off LEF                        kept M7 tracks free; each top's outline and
                                    pins equal to release 1.1's
hand-off timing                     every port group at SS and FF within 1 ps of
                                    sign-off's (87 / 98 at the top)
four-state check on the netlists    XCHECK PASS in both revisions
scan shift, pins                    passed at every level
==================================  ==============================================

4. Not covered
==============

The run's own checks are those of ``make signoff``; the power without
traffic (``make power-idle``) and the power breakdown tables are not part of
it and come from the record run's layouts (run record w02). The weaknesses
listed in run record w02, section 4, and in the README stand.
