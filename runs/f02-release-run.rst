=============================================================
f02: release run of release 1.1, and the integration of G1-G7
=============================================================

One release run rebuilt both revisions of every level from a clean checkout
of commit 2ce5bc6, with build/ linked to an empty folder and nothing else
running on the machine (15 cores, 47 GiB), by::

    make signoff SIGNOFF_FLAGS=--release

Every configuration's run was therefore ``signoff run --release``. The two
flags do not combine (sign-off answers 'CI and releases compare figures with
the record; write it in a run of your own'), so the figures that the release
run compared with were recorded beforehand on the same layouts, as described
under Record. Nothing was restarted by hand in this run. Two earlier starts
were stopped. The first, on commit 48e3177, was stopped 30 seconds in, because
``check-pins`` and ``xcheck-netlist-final`` only read layouts and had run
before any existed (commit a6f2b02 orders them after the top runs). The
second, on commit a6f2b02, was stopped during the partitions' sign-off runs
once the final top's own clock check had failed (section Clock skew of the
final top).

The run took 2 h 3 min (23:49 to 01:52 UTC). All six configurations gave
SIGNOFF PASS with the release bars, record included, and every own check of
both revisions passed, the hand-off checks of both revisions among them.
``make signoff`` ended with 'every sign-off run and own check passed'. The
whole run's largest single process, by /usr/bin/time, held 10.0 GiB.

Verdicts
========

The verdict of each configuration and its run's resources are given below.
Peak memory is that of the run's whole process tree, sampled every two
seconds (scripts/measure_run.py).

====================  ============  =========  ========  ========
Configuration         Verdict       Checks     Peak      Wall
====================  ============  =========  ========  ========
``rcfl_cbank``        SIGNOFF PASS  29 passed  8.5 GiB   17.3 min
``rcfl_flist``        SIGNOFF PASS  29 passed  9.2 GiB   20.5 min
``rcfl_top``          SIGNOFF PASS  30 passed  11.1 GiB  66.8 min
``rcfl_cbank_final``  SIGNOFF PASS  30 passed  7.7 GiB   20.8 min
``rcfl_flist_final``  SIGNOFF PASS  30 passed  9.6 GiB   26.7 min
``rcfl_top_final``    SIGNOFF PASS  31 passed  12.6 GiB  69.7 min
====================  ============  =========  ========  ========

The partitions' base runs started 6 minutes in, once the layouts were built,
and their final runs followed in the same slots. The base top's run started
when the base partitions' runs ended and the final top's when the final
partitions' runs ended, so the two top runs overlapped for about 45 minutes.

The main figures of the run are given below (setup at SS, hold at FF, in ps;
base revision first).

================================  ==================  ==================  ==================
Figure                            rcfl_cbank          rcfl_flist          rcfl_top
================================  ==================  ==================  ==================
setup, base / final               +52.5 / +16.9       +79.0 / +63.5       +50.4 / +33.2
hold, base / final                +9.8 / +8.0         +7.1 / +1.2         +7.2 / +6.2
shift setup at SS (ns)            +2.73 / +2.66       +2.73 / +2.71       +0.88 / +0.84
clock skew, base / final          29.0 / 27.8         25.1 / 16.6         32.5 / 19.9
static IR drop %, base / final    0.46 / 0.46         0.47 / 0.50         1.13 / 1.14
power at TT (mW)                  41.6 / 42.0         73.5 / 74.0         249.7 / 254.5
placed cells, base / final        20,050 / 20,104     24,280 / 25,045     25,990 / 35,363
registers, base / final           2,983 / 3,073       6,343 / 6,967       3,741 / 4,838
mutants caught % (all, control)   96.7, 95.0 both     100, 95.0 both      96.7, 100 / 100, 100
================================  ==================  ==================  ==================


Memory and schedule
===================

The release run of f01 ran ``make -k -j6 signoff``, which started the four
partition runs at sign-off's default of one job a core beside the final
top's layout, and the kernel killed runs for want of memory. make -k then
built nothing that depended on a failed run, so no own check ran.

Before choosing the schedule, one run of each kind was measured on the
release 1.0 layouts while other work ran beside it.

==============  ====  ========  =====
Run             Jobs  Peak      Wall
==============  ====  ========  =====
``rcfl_cbank``  4     8.5 GiB   22 min
``rcfl_top``    4     11.4 GiB  86 min
==============  ====  ========  =====

The four partition runs now take two fixed slots, one for each partition
with the base run first, at four jobs each. Each top run starts at four jobs
once its layout and its partitions' runs exist, since the top's levels check
reads those runs. Two partition runs, two top runs and the layouts (under
1 GiB each at three threads) then stay under 45 GiB together. A failed run
leaves a mark and lets the runs and own checks after it go on, and ``make
signoff`` fails at its end if any run or own check failed. The own checks
that time or simulate the whole top start after that revision's top run.

Hold at the final top's south inputs
====================================

With spare cells in the strips and the pins from the pin files, the first
integrated layout of the final top failed sign-off's hold check at the fast
corner by 0.5 ps, and flat timing read -2.5 ps, on the same path::

    Startpoint: set_id[54] (input port clocked by clk)
    Endpoint: g_set_port[3].u_port.fwd_id[12]$_DFF_P_
      -0.0005   slack (VIOLATED)

The set ports' registers sit at the end of the tree's longest branch under
the free list (two BUFx4 repeaters), and are clocked about 19 ps after the
registers' mean arrival, from which the input budgets count. The layout's
own timing of the routed database read -9.4 ps on this path, while hold
repair at global route had seen it above its margin. Raising the top's hold
margin from 10 to 15 and then 20 ps left the path untouched (flat timing
-2.5 and -2.3 ps). The layout's constraints now pad the hold of the south
inputs (set and allocation ports) by 20 ps, and repair then buffers them.

=====================================  ===========================  ==========================
Final top, set_id[54] path             before the pad               release run f02
=====================================  ===========================  ==========================
sign-off hold at FF (worst, top)       -0.5 ps                      +6.2 ps
flat timing hold at FF                 -2.5 ps                      +5.6 ps
sign-off setup at SS (worst, top)      +55.5 ps (bound 30)          +33.2 ps (bound 15)
=====================================  ===========================  ==========================

The base top reads +7.2 ps hold and +50.4 ps setup with the pad, and its
layout's repair inserted 1,609 hold buffers (hold-buffers-top), against 1,405
in release 1.0.

Clock skew of the final top
===========================

A first release run on commit a6f2b02 was stopped after its layouts, since
the final top's own clock check failed::

    FAIL  skew      slow    50.5 ps over 4771 registers (at most 50;
          g_alloc_port[3].u_port.queue_valid[1]$_SDFF_PP0_/CLK to
          u_dispatch.g_deq[4].u_queue.g_slot[1].entry[9]$_DFF_P_/CLK)

The tree builder reported 53.2 ps of skew of its own on the final top against
17.7 ps on the base top, both at a bound of 30 ps. The early registers were
the allocation ports' in the south strip (323 ps at SS), the late ones the
pool block's 455 registers in the west of the middle channel and the dispatch
queues behind their clock gates (373 ps). The pool block's branch ran from
the middle channel up into the channel between the first two count banks and
back. Forbidding skew on purpose changed nothing, nor did a bound of 60 ps,
which the builder's own message proposed. A bound of 15 ps for the final top
alone gave the figures below, and the release run was started again on
commit 2ce5bc6.

=====================================  ================  ================
Final top                              bound 30          bound 15
=====================================  ================  ================
tree's own skew (builder)              53.2 ps           18.0 ps
skew over the top's registers at SS    50.5 ps           24.1 ps
setup, layout report                   +41.6 ps          +34.5 ps
flat timing at SS / FF                 +28.5 / +1.6 ps   +28.5 / +5.6 ps
=====================================  ================  ================

Runs that repeat
================

The base top of the release run differs from the one built earlier from the
same scripts in another folder. Both were the same through global placement
and timing repair before detailed placement, and the repair after detailed
placement took a different first step (3,393 against 3,411 moves), though
its inputs were equal. The layout's report read +37.4 ps setup there against
+51.0 ps. Runs repeat exactly in one folder at a fixed thread count, but not
always across folders.

Record
======

``--record`` and ``--release`` do not combine, so the main figures were
recorded before the release run by sign-off runs of the checks that give
them (size, placement, routing, power, slack, constrained and exceptions) on
layouts built from the same scripts. The bench's figures were kept, since
the RTL and the bench did not change. A top counts each partition with the
power of that partition's whole run, and no whole partition runs had been
made on these layouts, so the tops' power was left as release 1.0 recorded
it (249.5 and 254.5 mW). The partitions' new power figures put both tops
within 0.1% of it.

The release run's record check passed at every level. The tops' power in
this run is 249.7 and 254.5 mW, within 0.1% of the record.

Own checks
==========

The own checks and their results in this run are listed below.

=================================  ================================  ================================
Check (make target)                Base revision                     Final revision
=================================  ================================  ================================
scan shift, each partition         15 chains each, pass              15 chains each, pass
scan shift through every level     16 chains of 56 to 1,465 flops    16 chains of 65 to 1,603 flops
utilization (partitions, routed)   46.5%, 44.7%                      46.8%, 45.4%
spare cells, share of the level    1.22%, 1.47%, top 1.50%           1.21%, 1.38%, top 1.21%
skew, insertion (partitions, SS)   29.5 / 224.2 ps, 25.0 / 255.8 ps  27.8 / 218.0 ps, 15.7 / 289.6 ps
top skew over its registers, SS    25.9 ps                           24.1 ps
flat timing func SS / FF           +38.2 / +7.0 ps                   +28.5 / +5.6 ps
flat timing shift SS / FF          +285.6 / +7.0 ps                  +327.9 / +5.6 ps
hold buffers by class (top)        1,609 inserted, every one         not run on the final top
                                   classified
floorplan and scan targets (top)   pass                              not run on the final top
four-state check, netlists         0 unknown                         0 unknown (1,987 cycles)
IR drop added across the levels    1.60% VDD, 1.45% VSS              1.63% VDD, 1.50% VSS
pins against the pin files         3 levels, pass                    3 levels, pass
hand-off LEF, kept M7 tracks       1,737 free, pass                  1,737 free, pass
hand-off constraints vs sign-off   214 port groups within 20 ps      234 port groups within 20 ps
=================================  ================================  ================================

The flat-timing check now counts spare flops apart. It was seen to fail on a
copy of the final top's netlist in which one spare flop's clock pin was moved
to its group's high tie net::

    FAIL  func  slow  1 registers or macros launch on no clock edge, so their
          paths go untimed (first spare_r0c0_dff_0)
    note  func  slow  24097 of 24098 registers timed (4839 in the top), 24 of
          24 macros, 291 spare flops left out with their clock pins tied low

Not checked
===========

The hand-off constraints were compared with sign-off in the functional mode
only (run record h01). The hold-buffer classes and the floorplan check ran on
the base top only. The tops' power was not recorded from whole partition runs.
The final count bank keeps +16.9 ps of setup and the final free list +1.2 ps
of hold at FF, both positive but the thinnest margins of the release. CI was
not run beside the release run. It passed (19 checks) in a fresh clone of
commit dc42120 before the run, and in 9.9 minutes on the idle machine in a
fresh clone of commit 681b654 after it.
