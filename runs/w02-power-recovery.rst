===========================================================
w02: power and hold recovery in a new layout of every level
===========================================================

Every level of both revisions was laid out anew from the RTL, in release
1.1's outlines and pins, with the changes listed below. Each change answers
a cause that release 1.2's power breakdown showed (run record w01). The
changes were judged one level at a time on layouts of their own, with
sign-off runs of power and slack, and the figures of those runs are given
in section 1 with the record that made them. The merged tree, commit
6af9746, was then built and signed off whole at every level by::

    make signoff SIGNOFF_FLAGS=--record

with build/ linked to an empty folder, on the machine of the release runs
(15 cores, 47 GiB). That run rebuilt release 1.1's layouts (``make start``),
laid out every level from the RTL and renewed runs/signoff.csv. Its figures
are those of sections 2 and 3. It is not the release run of release 1.3,
which is made from a clean checkout (run record f04). The partitions'
setup, hold and power figures equal to the last digit those of an earlier
run on commit 70cfedb, whose sources differ from 6af9746's only by a
comment in the top's layout settings and the text of run record t04.

1. Changes, causes and gains
============================

The table lists each change with its cause in the baseline, and the gain
measured on the level's own layouts before the merge. Power is sign-off's
power less the memories (w01, section 1), and slack is sign-off's setup at
SS and hold at FF.

==================================  ================================  ====================================  ================
Change                              Cause in release 1.2 (w01)        Gain measured                         Record
==================================  ================================  ====================================  ================
count bank: each queue entry's      gates open on every free entry    queue registers 1.15 to 0.32 mW;      design review
gate opens only on the entry that   in a cycle with requests (69% of  setup +52.5 to +34.6 ps with the      B1, B2
a lane writes, by a write window    cycles), entries written in 4%    enable from the lane ranks, +33.0 ps
beside the lane ranks                                                 with the window
count bank: even lane ranks step    the data select waits for a       setup +33.0 to +60.4 ps               B3
two lanes at once                   12-lane rank chain
count bank: a clock gate for each   240 enable flops clocked in       free FIFOs 0.28 to 0.09 mW            B4
free FIFO entry                     every cycle, written in 1.3%
count bank: hold repaired to 13 ps  sign-off read the request inputs  hold +7.4 to +11.8 ps                 commit ac85983
                                    2 to 3 ps below the layout
final count bank: pool registered   pool select and four hold         setup +16.9 to +51.3 ps               B5
at the pin, select behind the       buffers in front of the input
registers                           registers
free list: epoch counts, index      592 flops clocked in every        0.67 to 0.27 mW                       W1 to W5
rings, stack counters and release   cycle, holding in most
register gated
free list: a BUFx4 roots each       each gate's 12 to 16 registers    0.12 mW, clock buffers 1.56 to        commit 96006f6
gated branch, not the level's       were driven by a BUFx16f
BUFx16f
top: event counters' upper bits,    registers holding in every cycle  top's registers 3.61 to 2.84 mW       C1 to C6, g01
read data, counts of sets ahead,    while clocked                     (base), 4.79 to 3.54 mW (final)
error registers and sums; final:
pool limits, response-queue IDs
top: repair buffers only for        5,358 slew buffers against        1.60 to 0.06 mW of slew buffers       t04
slew, load, fanout and timing       crosstalk, which no limit asks
                                    for
top: no hold pad on the south       the set ports' registers late on  hold buffers 1,606 to 764 (base),     t04
inputs, hold repaired only where    the tree's long branch; repair    1,534 to 746 (final)
it fails before routing and again   padding paths above their margin
on the routed layout, delay cells
top: scan chains walk each clock    shift steps between two gates'    shift-path hold buffers 399 to 155    t04
gate's registers together           branches carried the tree's skew
top: tree kept out of the bank      final top's branches detoured     skew over the top's registers 86 to   t04
channels while it is built          round the partitions              31 ps (final)
==================================  ================================  ====================================  ================

The top's experiments (t04) ran on the RTL before the top's clock gates, and
the clock gates (g01) on the layout scripts before t04. Both were merged
before the run of sections 2 and 3.

2. Partitions
=============

All four partition runs gave SIGNOFF PASS with 29 checks passed, the power
goals among them. The table gives the main figures against release run f03,
base revision first and final revision after the slash.

==================================  ======================  ======================  ======================  ======================
Figure                              rcfl_cbank, f03         rcfl_cbank, w02         rcfl_flist, f03         rcfl_flist, w02
==================================  ======================  ======================  ======================  ======================
power less memories (mW)            6.728 / 7.072           5.131 / 5.510           6.166 / 6.638           5.413 / 5.788
change                                                      -23.7% / -22.1%                                 -12.2% / -12.8%
- clock network                     1.464 / 1.471           1.069 / 1.051           1.801 / 1.930           1.619 / 1.619
- registers                         3.067 / 3.221           1.978 / 2.103           2.504 / 2.699           2.057 / 2.262
- repair buffers                    0.961 / 1.098           0.914 / 1.048           0.396 / 0.385           0.336 / 0.360
- logic                             1.103 / 1.134           1.047 / 1.164           1.324 / 1.457           1.273 / 1.384
- hold buffers                      0.132 / 0.149           0.123 / 0.144           0.141 / 0.167           0.128 / 0.162
setup at SS (ps)                    +52.5 / +16.9           +60.4 / +51.3           +79.0 / +63.5           +82.8 / +74.2
hold at FF (ps)                     +9.8 / +8.0             +11.8 / +10.2           +7.1 / +1.2             +8.9 / +9.5
clock skew (ps)                     29.0 / 27.8             33.8 / 30.2             25.1 / 16.6             23.8 / 21.2
static IR drop                      0.46 / 0.46%            0.46 / 0.46%            0.47 / 0.50%            0.43 / 0.41%
utilization                         46.5 / 46.8%            46.4 / 47.1%            44.7 / 45.4%            44.3 / 45.0%
placed cells                        20,050 / 20,104         19,720 / 20,097         24,280 / 25,045         23,359 / 24,316
hold buffers                        not counted             979 / 1,085             not counted             2,535 / 2,544
==================================  ======================  ======================  ======================  ======================

The groups come from scripts/power_breakdown.py on each run. The count bank's
clock network fell with its registers, since 2,160 of its 2,983 registers now
sit behind gates that are open in 4 to 5% of cycles (the bank's forwarding
registers' gates stay open in 74%). The free list's hold buffers cost
0.13 mW, so their number was not a target there.

3. Tops
=======

Both top runs gave SIGNOFF PASS with 30 checks passed, the power goals among
them. The table gives the main figures against release run f03, base
revision first and final revision after the slash. Power is at TT over the
workload's steady window; the groups are those of scripts/power_breakdown.py
(``make power-breakdown``), and all levels add the top's own power to four
count banks and one free list, each less its memories.

==================================  ======================  ======================
Figure                              rcfl_top, f03           rcfl_top, w02
==================================  ======================  ======================
top's own power (mW)                9.649 / 12.639          7.393 / 9.497
change                                                      -23.4% / -24.9%
- clock network                     1.798 / 2.450           1.561 / 2.075
- registers                         3.609 / 4.786           2.983 / 3.725
- repair buffers                    2.809 / 3.688           1.225 / 1.759
- combinational logic               1.186 / 1.476           1.593 / 1.891
- hold buffers                      0.246 / 0.238           0.030 / 0.046
all levels, less memories (mW)      42.726 / 47.567         33.329 / 37.325
change                                                      -22.0% / -21.5%
goal's figure, power_mw less        42.726 / 47.567         33.362 / 37.350
206.951 / 206.940 mW (at most
38.453 / 42.810)
sign-off setup at SS (ps)           +49.8 / +33.3           +119.4 / +34.3
sign-off hold at FF (ps)            +7.2 / +6.3             +6.0 / +7.5
flat timing, func SS setup (ps)     +37.6 / +17.9           +50.6 / +28.0
flat timing, func FF hold (ps)      +7.0 / +5.4             +5.6 / +8.0
flat timing, shift FF hold (ps)     +7.0 / +5.4             +5.6 / +8.0
hold pad on the south inputs        20 ps                   none
hold buffers                        1,606 / 1,534           483 / 735
- input ports                       580 / 578               41 / 107
- output ports                      102 / 22                0 / 0
- partition boundaries              1 / 73                  8 / 31
- shift paths                       399 / 398               172 / 349
- register to register              524 / 463               262 / 248
IR drop added, VDD                  1.57 / 1.58% (f01)      1.56 / 1.57%
SLVT share                          not counted             5.8 / 14.6%
==================================  ======================  ======================

Release 1.2's hold-buffer classes are run record t04's, counted in
functional mode. Release 1.3's come from the hold-buffer check of the record
run, which times every buffer's paths in functional and shift mode
(``make hold-buffers-top``); 174 (base) and 350 (final) of the buffers lie
only on shift paths. The targets of at most 800 and 767 are met. Release
1.2's IR figures are those of run f01, whose layouts release 1.2 kept below
M7; f03 did not record them.

The top's own power fell by 2.26 mW (base) and 3.14 mW (final): repair
buffers by 1.58 and 1.93 mW, now that repair adds no slew buffers against
crosstalk (t04); registers by 0.63 and 1.06 mW behind the new clock gates
(g01); hold buffers by 0.22 and 0.19 mW; and the tree by 0.24 and 0.38 mW.
Combinational logic rose by 0.41 and 0.42 mW, as in t04's layouts: without
the slew buffers the logic cells drive their own wires, and the delay cells
that the downsizing leaves count as logic. With the partitions' gains the
block's power less the memories fell by 9.4 mW (base) and 10.2 mW (final),
22% in both revisions, against a target of 10%.

The final top's sign-off setup is its thinnest margin, +34.3 ps at SS from
``u_pool.headroom`` to ``u_pool.underflow``, the pool accounting that the
final revision adds. It meets the target of +30 ps with 4.3 ps to spare.

SLVT. Every level stays far below 35%. The cells are given below from the
routed DEFs (logic cells only; fillers and decaps, which the kit also draws
in SLVT, are not counted).

==================  =========================  =========================  ===================================
Level               Base                       Final                      Most used
==================  =========================  =========================  ===================================
``rcfl_cbank``      93 of 19,340 (0.5%)        668 of 19,717 (3.4%)       final: INVx1 182, AND2x2 96
``rcfl_flist``      18 of 22,694 (0.1%)        10 of 23,651 (0.0%)        buffers of repair
``rcfl_top``        1,081 of 18,724 (5.8%)     3,857 of 26,351 (14.6%)    final: INVx1 699, HB1xp67 369
==================  =========================  =========================  ===================================

Repair swapped them in where setup was short. In the final top 1,426 are
repair buffers (1,401 rebuffers) and 2,431 synthesized logic, which the flat
netlist gives no unit name; in the base top 236 and 845, of which 137 are
full adders of the event sums. They leak 0.014 mW (base) and 0.042 mW
(final) at TT with the SLVT fillers and decaps, 0.2% and 0.4% of the top's
own power. No threshold was swapped back to recover that leakage, since it
is a small part of the power and the final top's setup margin is 4.3 ps
above its target.

Clock trees. Sign-off's clocks check gives each level's insertion delay
(the mean arrival at the registers at SS) and skew. For release 1.2 it was
run for this record on release 1.1's layouts from ``make start``, which
release 1.2 kept at the partitions and changed only in metal at the tops,
with each configuration of release 1.1's commit (paths to the start's
folder, no frozen table) and ``signoff run --only clocks``; the skews equal
those of f03. Clock power is the traced clock network of the breakdown (w01
for release 1.2).

==================  =====================  =====================  =====================
Level               Insertion at SS (ps)   Skew at SS (ps)        Clock power (mW)
                    1.2 / 1.3              1.2 / 1.3              1.2 / 1.3
==================  =====================  =====================  =====================
``rcfl_cbank``      193.7 / 189.2          29.0 / 33.8            1.464 / 1.069
final               185.9 / 199.0          27.8 / 30.2            1.471 / 1.051
``rcfl_flist``      220.3 / 217.6          25.1 / 23.8            1.801 / 1.619
final               258.4 / 220.8          16.6 / 21.2            1.930 / 1.619
``rcfl_top``        379.9 / 400.0          32.5 / 38.1            1.798 / 1.561
final               436.7 / 386.8          19.9 / 29.3            2.450 / 2.075
==================  =====================  =====================  =====================

The count bank's tree lost a quarter of its power with its registers behind
the queue's gates. The final free list's insertion fell by 38 ps with the
gated branches' BUFx4 roots. The final top's fell by 50 ps with the tree
kept out of the bank channels, and its skew rose with the new gated branches
(g01), within the check's bound.

Own checks. The record run's own checks passed except two, which failed on
faults of the checks and were fixed before the release run:

- The reset-path timing of review row S2 (``make reset-paths-top``) followed
  the reset through the top's new clock gates to their registers' clock
  pins, where no data path ends, and failed on 442 endpoints in each mode
  and corner of the base top. A clock gate's enable now ends a path, in a
  clock-gating check. Run again on the record run's tops, it timed 2,670
  (base) and 3,718 (final) paths, all met: worst +222.5 / +249.2 ps setup at
  SS, and +15.8 / +13.7 ps hold and +10.7 / +8.2 ps removal at FF.
- The hand-off timing check (``make check-handoff-sdc-final``) failed on the
  final top: the layout's own SPEF read 21.6 ps more setup than sign-off's
  extraction on the ``set_id`` inputs, over the check's 20 ps, and one port
  group's worst path moved to another start by 0.07 ps. The hand-off now
  gives sign-off's extraction as the SPEF, and every port group of every
  level agreed with sign-off to 0.0 ps. The tolerance is now 1 ps.

The rest passed: the hold-buffer classes in both modes, flat timing in both
modes, scan shift, the four-state check on the netlists, IR drop added, the
floorplan check of both tops, pins, and the hand-off LEFs against release
1.1's outline and pins with the kept M7 tracks free. The record run took
1 h 36 min (12:30:35 to 14:06:47 UTC); the sign-off runs' peaks and times
are given below.

====================  ============  =========  ========  ========
Configuration         Verdict       Checks     Peak      Wall
====================  ============  =========  ========  ========
``rcfl_cbank``        SIGNOFF PASS  29 passed  9.3 GiB   11.4 min
``rcfl_flist``        SIGNOFF PASS  29 passed  9.9 GiB   13.8 min
``rcfl_top``          SIGNOFF PASS  30 passed  11.6 GiB  53.1 min
``rcfl_cbank_final``  SIGNOFF PASS  29 passed  9.5 GiB   13.8 min
``rcfl_flist_final``  SIGNOFF PASS  29 passed  10.6 GiB  14.8 min
``rcfl_top_final``    SIGNOFF PASS  30 passed  13.7 GiB  58.5 min
====================  ============  =========  ========  ========

Power without traffic was measured on the record run's layouts with ``make
power-idle`` (method in w01, section 4), in mW, base / final:

==========================  ===============  ===============
Figure                      release 1.2      release 1.3
==========================  ===============  ===============
``rcfl_cbank``, less mem.   1.914 / 2.019    1.644 / 1.687
``rcfl_flist``, less mem.   3.180 / 3.342    2.339 / 2.382
``rcfl_top``, own           6.115 / 7.710    4.473 / 5.539
all levels, less memories   16.950 / 19.128  13.388 / 14.668
all levels                  223.542 /        219.980 /
                            225.718          221.258
==========================  ===============  ===============

4. Not run or not met
=====================

The following were not done or are weak:

- Data path. Repair's upsizing was not taken back and no threshold swap was
  undone. The top's repair no longer buffers against crosstalk (t04), which
  is the only data-path recovery made. The SLVT cells leak 0.2% and 0.4% of
  the top's own power, and the final top keeps 4.3 ps of setup above its
  target, so neither was tried.
- The partitions' hold buffers (979 / 1,085 and 2,535 / 2,544) have no
  target, and their 0.12 to 0.16 mW were not worked on.
- The hand-off timing views (.lib) of each level are still written from the
  layout's own extraction, which read 21.6 ps more setup than sign-off's on
  the final top's ``set_id`` inputs. The views were not compared with
  sign-off's timing.
- Release 1.2's insertion delays come from sign-off's clocks check run on
  release 1.1's layouts with release 1.1's configurations, not from f03's
  runs, which did not keep them.
- The top's goal counts the memories of all levels as release 1.2's
  constant (206.951 / 206.940 mW). The record run's memories are 0.033 and
  0.025 mW higher, so the goal's figure lies that much above the
  breakdown's figure of all levels, on the safe side.
- The changes of section 1 were measured on the branches' own layouts; the
  merged layouts give the figures of sections 2 and 3, and the gains of each
  change were not measured again on them one by one.
- Power is at TT without glitches, and the memories' power rests on their
  models and the specification's added figures, as in w01.
