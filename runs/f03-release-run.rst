==================================================
f03: release run of release 1.2, a change in metal
==================================================

One release run built release 1.2 from a clean clone of commit 0d8035e, with
build/ linked to an empty folder and nothing else running on the machine
(15 cores, 47 GiB), by::

    make signoff SIGNOFF_FLAGS=--release

The run rebuilt release 1.1's layouts of every level from commit 2ce5bc6
(``make start``), and all 18 checksums of run record f02's databases matched.
It built the partitions of both revisions from the current sources, made
``CONTROL`` bit 2 on the spare cells of both tops (``make eco``, run record
e01), proved each changed top's layout netlist equal to the changed RTL's
synthesis, and then ran ``signoff run --release`` on all six configurations
and every own check of both revisions. Nothing was restarted by hand.

The run took 2 h 24 min (04:23:50 to 06:47:30 UTC). All six configurations
gave SIGNOFF PASS with the release bars, record included, and ``make
signoff`` ended with 'every sign-off run and own check passed'.

1. Verdicts
===========

The verdict of each configuration and its run's resources are given below.
Peak memory is that of the run's whole process tree (scripts/measure_run.py).

====================  ============  =========  ========  ========
Configuration         Verdict       Checks     Peak      Wall
====================  ============  =========  ========  ========
``rcfl_cbank``        SIGNOFF PASS  29 passed  8.4 GiB   21.3 min
``rcfl_flist``        SIGNOFF PASS  29 passed  8.3 GiB   24.7 min
``rcfl_top``          SIGNOFF PASS  31 passed  10.6 GiB  76.0 min
``rcfl_cbank_final``  SIGNOFF PASS  30 passed  8.0 GiB   23.7 min
``rcfl_flist_final``  SIGNOFF PASS  30 passed  10.2 GiB  28.6 min
``rcfl_top_final``    SIGNOFF PASS  31 passed  12.5 GiB  82.6 min
====================  ============  =========  ========  ========

The base top now passes 31 checks, one more than in f02, because its frozen
table is new. The rebuild of release 1.1 and the change took about 10 minutes
before the partitions' runs started.

2. The change
=============

Sign-off's frozen check passed all seven items on both tops (base layers,
ports, pins, pin order, outline, M7, V6), with 0 cells added, removed, moved
or resized and 22 nets (base) and 38 nets (final) rerouted. Its equiv check
proved each layout netlist equal to the changed RTL's synthesis, and its rtl
check matched each to the changed RTL. The gate-level bench, the
``turn_disable`` run among the twelve, passed on each changed top's netlist.
``make check-handoff-lef`` found each top's hand-off LEF equal to the one
written from release 1.1's routed top::

    pass  hand-off LEF of the base top equals release 1.1's
    pass  hand-off LEF of the final top equals release 1.1's

3. Figures
==========

The main figures of the run are given below (setup at SS, hold at FF, in ps;
base revision first). The partitions are release 1.1's layouts, and their
figures equal f02's.

================================  ==================  ==================  ==================
Figure                            rcfl_cbank          rcfl_flist          rcfl_top
================================  ==================  ==================  ==================
setup, base / final               +52.5 / +16.9       +79.0 / +63.5       +49.8 / +33.3
hold, base / final                +9.8 / +8.0         +7.1 / +1.2         +7.2 / +6.3
shift setup at SS (ns)            +2.73 / +2.66       +2.73 / +2.71       +0.88 / +0.84
clock skew, base / final          29.0 / 27.8         25.1 / 16.6         32.5 / 19.9
static IR drop %, base / final    0.46 / 0.46         0.47 / 0.50         1.13 / 1.14
power at TT (mW)                  41.6 / 42.0         73.5 / 74.0         249.7 / 254.5
placed cells, base / final        20,050 / 20,104     24,280 / 25,045     25,990 / 35,363
registers, base / final           2,983 / 3,073       6,343 / 6,967       3,742 / 4,839
mutants caught % (all, control)   96.7, 95.0 both     100, 95.0 both      96.7, 100 / 100, 100
================================  ==================  ==================  ==================

The tops count one register more than in f02, the spare flop that holds the
bit. The top's setup against f02 changed from +50.4 to +49.8 ps (base) and
from +33.2 to +33.3 ps (final), and hold from +6.2 to +6.3 ps in the final
top.

4. Own checks
=============

The own checks and their results in this run are listed below.

=================================  ================================  ================================
Check (make target)                Base revision                     Final revision
=================================  ================================  ================================
scan shift through every level     16 chains, pass                   16 chains, pass
top clock balance, partitions      pass, within 30 ps of the mean    pass, within 30 ps of the mean
flat timing func SS / FF           +37.6 / +7.0 ps                   +17.9 / +5.4 ps
flat timing shift SS / FF (hold)   +16.4 / +7.0 ps                   +25.9 / +5.4 ps
IR drop added, VDD / VSS           1.60 / 1.45%                      1.63 / 1.50%
hold buffers by class              1,606, every one classified       1,534, every one classified
floorplan and scan targets         pass (start's placement)          pass (start's placement)
four-state check, routed netlists  pass                              pass
pins against the pin files         pass                              pass
hand-off LEF, kept M7 tracks       pass                              pass
hand-off LEF equal to release 1.1  pass                              pass
hand-off SDC against sign-off      86 top port groups within 20 ps   94 top port groups within 20 ps
=================================  ================================  ================================

The final top's flat timing at SS fell from +28.5 ps in f02 to +17.9 ps. Its
worst path ends at ``u_reg_core.read_data[2]``, where the read-back AO21 now
stands in front of the register (run record e01). Sign-off, which times the
top with the partitions' views, reads +33.3 ps, and its worst path lies
elsewhere. The hold-buffer check counted 1,606 hold buffers in the base top
against 1,609 in f02, on the same buffers, and the difference was not
examined. The final top's hold buffers were classified for the first time.

5. Record
=========

``--record`` and ``--release`` do not combine, so the tops' figures were
recorded beforehand on the changed layouts by sign-off runs of bench, size,
placement, routing, slack, constrained and exceptions (commit 8e4ae26). The
tops' power stayed as recorded, since a top counts each partition with its
whole run's power. The record check passed at every level: 52 of 52 items on
each top. The tops' power in this run is 249.7 and 254.5 mW.

6. Not covered
==============

The reset-path timing of review row S2 (run record v01) was made on release
1.1's tops and was not repeated on the changed tops. The figures above are
sign-off's, and the SRAMs' typical-only models make the power and IR drop
figures estimates, as in f02.
