===============================
f05: release run of release 1.4
===============================

One release run built release 1.4 from a clean clone of commit f916f06,
with build/ linked to an empty folder, on a machine of 15 cores and 47 GiB,
by::

    make signoff SIGNOFF_FLAGS=--release

Commit f916f06 has the sources of commit ec0c617, on which the record run
a01 was made. The commits between them changed documents, the record and
signoff/pending only. The run rebuilt release 1.1's layouts as the frame of
every frozen table, laid out every level of both revisions from the RTL, ran
``signoff run --release`` on all six configurations, then every own check of
both revisions. Nothing was restarted by hand. Beside it ran the layout
experiments of run record a02, at two threads a step in build folders of
their own, and simulations of the register counters at one thread each, with
at most eight threads in all. Layout repeats exactly at a fixed thread count,
so the load changed only the run's wall time.

The run took 56 min 43 s (05:28:14 to 06:24:57 UTC). All six configurations
gave SIGNOFF PASS with the release bars, the power goals and the record.
``make signoff`` ended with 'make signoff: FAIL', because one own check
failed: the final top's hold-buffer count (section 3).

1. Verdicts
===========

The verdict of each configuration and its run's resources are given below.
Peak memory is that of the run's whole process tree (scripts/measure_run.py).

====================  ============  =========  ========  ========
Configuration         Verdict       Checks     Peak      Wall
====================  ============  =========  ========  ========
``rcfl_cbank``        SIGNOFF PASS  30 passed  9.0 GiB   8.6 min
``rcfl_flist``        SIGNOFF PASS  30 passed  9.6 GiB   9.3 min
``rcfl_top``          SIGNOFF PASS  31 passed  10.2 GiB  28.9 min
``rcfl_cbank_final``  SIGNOFF PASS  30 passed  8.8 GiB   10.2 min
``rcfl_flist_final``  SIGNOFF PASS  30 passed  9.8 GiB   11.6 min
``rcfl_top_final``    SIGNOFF PASS  31 passed  11.8 GiB  31.3 min
====================  ============  =========  ========  ========

The record check passed in each configuration, so every figure that
sign-off records equals runs/signoff.csv, which record run a01 wrote. The
final top's ``levels`` check, which failed in a01 because that run read its
partitions' folders too early, passed here, where make starts a top's run
only after its partitions' runs have ended. The top's figures are listed
below, base / final.

===================================  ==================  ==================
Figure                               ``rcfl_top``        ``rcfl_top_final``
===================================  ==================  ==================
setup at SS (ps)                     +141.1              +71.0
hold at FF (ps)                      +9.8                +10.7
power at TT (mW)                     240.5               244.1
power less memories, all levels      33.520              37.153
(mW)
===================================  ==================  ==================

2. Same layouts as the record run
=================================

The record run's build folder was not kept, so its DEF files could not be
compared with this run's. Every figure of the six reports equals the record,
and the own checks' figures below equal those of run record a01.

3. Own checks
=============

Every own check of both revisions passed but one. The main results, base
revision first and final revision after the slash:

==================================  ==============================================
Check                               Result
==================================  ==============================================
hold buffers at the top, by class   593 / 1,345, at most 800 / 767: the final top
in both modes                       fails (run record a02)
flat timing across the levels       func SS setup +50.6 / +39.6 ps, FF hold +9.2 /
                                    +9.5 ps, shift FF hold +9.2 / +9.5 ps
reset paths of review row S2        2,704 / 3,770 paths met; worst func SS setup
                                    +284.3 / +230.6 ps, FF hold +15.0 / +16.1 ps,
                                    shift FF removal +11.7 / +10.8 ps
IR drop added across levels         VDD 1.56 / 1.57%, VSS 1.44 / 1.44%, at most 3%
pins against the pin files          every level of both revisions passed
hand-off LEF                        kept M7 tracks free; each top's outline and
                                    pins equal to release 1.1's
hand-off timing                     every port group at SS and FF within 1 ps of
                                    sign-off's (86 / 96 port groups at the top)
four-state check on the netlists    XCHECK PASS in both revisions
scan shift, floorplan               passed at every level
==================================  ==============================================

4. Not covered
==============

The run's own checks are those of ``make signoff``. Power without traffic
and the power breakdown were not run on release 1.4's layouts. The final
top's hold-buffer miss and the weaknesses in the README stand.
