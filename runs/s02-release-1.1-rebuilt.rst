=========================================================
s02: release 1.1's layouts rebuilt, and the stale SDC
=========================================================

A change in metal starts from the layouts that went to the chip. Release 1.1's
routed databases are not kept in the repository, since the specification
keeps routed databases out of it, so ``make start`` (eco/start.mk) rebuilds
them from commit 2ce5bc6 and checks them against the checksums of release
run f02's build (eco/release-1.1.sha256, written by
scripts/layout_checksums.py). Before that could work, the one case in which a
rebuild had not repeated, f02's base top, had to be explained.

1. Cause
========

Run record f02 found that the base top built earlier in another folder, from
the same scripts, differed from the release run's after the repair that
follows detailed placement. The layout stages pass their constraints along in
the results folder, beside each database (``1_2_yosys.sdc``,
``1_synth.sdc``, ``2_floorplan.sdc``, ``3_place.sdc`` and so on), and each
stage reads its predecessor's file. The content stamps covered the databases
but not those files.

In the other folder the top's flow SDC had gained the 20 ps hold pad of the
south inputs. The stage that reads the netlist into the database ran again,
because its stamp names the constraint files, and copied the new SDC. Its
``1_synth.odb`` came out byte for byte the same, so the floorplan stamp did
not change, and the floorplan, global placement and placement stages were
not redone. They kept a ``2_floorplan.sdc`` without the pad. The clock-tree
stage names the constraint files directly, so the pad was back from
``4_cts.sdc`` on. The repair after detailed placement therefore saw other
hold constraints on the same database. The layouts do not depend on the
folder.

2. Evidence
===========

In the other build, ``1_synth.odb``, ``2_floorplan.odb`` and
``3_3_place_gp.odb`` are byte for byte those of f02. The padded inputs in
each SDC are counted below.

====================  ===========  ===========
File                  Other build  f02
====================  ===========  ===========
``1_synth.sdc``       104          104
``2_floorplan.sdc``   0            104
``3_place.sdc``       0            104
``4_cts.sdc``         104          104
====================  ===========  ===========

Rerun from f02's ``3_4_place_resized.odb`` in three different work folders,
the detailed-placement stage gave f02's ``3_5_place_dp.odb`` each time. The
two logs of that stage differ only in folder names up to the repair table::

    other:  1s | 0 | 3411 | 0 | 0 | 21 | +0.1% | -57.170 | -100.4 | 4 | u_dispatch.g_deq\[3\].u_order.clear_kept$_SDFF_PP0_/D
    f02:    1s | 0 | 3393 | 0 | 0 | 21 | +0.1% | -57.170 | -100.5 | 4 | u_dispatch.g_deq\[3\].u_order.clear_kept$_SDFF_PP0_/D

A controlled repeat used two copies of the tree, without and with the fix,
each built to placement. The same hold pad was then added to the count bank's
flow SDC, and ``make place-cbank`` run again.

==============================================  ===========================  =======================================
                                                Without the fix (dc9656e)    With the fix (ecf8936)
==============================================  ===========================  =======================================
stamps changed                                  synth_odb only               synth_odb, floorplan, global_place,
                                                                             place
inputs padded in 1_synth / 2_floorplan /        288 / 0 / 0                  288 / 288 / 288
3_place .sdc
==============================================  ===========================  =======================================

3. Fix
======

Every layout stage's stamp now covers the SDC that it reads, at the
partitions, the base top and all three final levels. Every stage of both
tops is also stamped on the partitions' timing views, which each stage reads,
since a partition can change its timing while its LEF and the top's database
stay the same. The abstract stages also cover ``6_final.odb``, ``.sdc`` and
``.spef``. The hook scripts were checked stage by stage against the settings
that run them, and each was already covered. A clean build of the fixed tree
gave f02's ``6_final.def``, ``.odb`` and ``.v`` at all six levels, the base top
included.

4. The start
============

``make start`` takes commit 2ce5bc6 from the repository's own history with
``git archive``, runs that commit's own make for the six final layouts at
three threads into build/start/, and checks the DEF, database and netlist of
each level against the 18 checksums, failing and naming every file that
differs. Every use checks the files again. From a working tree it took
6 min 59 s, and from a fresh clone with build/ linked to an empty folder
7 min 16 s, and both gave ``18 of 18 files as in eco/release-1.1.sha256
(commit 2ce5bc6)``.

The check failed on a copy of the start in which one filler cell of the base
top's DEF was moved by one site::

    FAIL .../start-altered/flow_top/results/asap7/rcfl_top/base/6_final.def: sha256 b96ba64da9ec38ef, 391afab90f85b62a expected
    17 of 18 files as in eco/release-1.1.sha256 (commit 2ce5bc6)
    start: the layouts in .../start-altered are not those of release 1.1

A shallow clone lacks the commit, and the target then stops with ``start:
commit 2ce5bc6... of release 1.1 is not in this repository's history``.

5. Not checked
==============

The GDS, SPEF, timing views and LEF of the start are not checksummed, since
the GDS carries the time at which it was written. The kit's files and the
layout tool are not stamped. CI does not run ``make start``.
