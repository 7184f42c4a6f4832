==========
Run table
==========

Each run that decided something is listed below, with the stage it reached
and its figures at that stage. Setup figures are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 35 ps uncertainty, hold at the fast corner.
Area is the standard-cell area without macros, and TNS and hold are in ps. A record of each run stands
beside this table under the run's name.

==================================  ==========  =================  ========  =======  =======  ========  =====  ==========  ======================
Run                                 Level       Stage reached      WNS (ps)  TNS      Hold     Overflow  DRC    Area (um2)  Commit of the RTL
==================================  ==========  =================  ========  =======  =======  ========  =====  ==========  ======================
p01-partitions-placed               rcfl_cbank  detailed place     +73.6     0        +4.9     n/a       n/a    see record  c4e9999
p01-partitions-placed               rcfl_flist  detailed place     +126.7    0        +0.2     n/a       n/a    see record  7253657
b01-dequeue-starvation              rcfl_top    bench              n/a       n/a      n/a      n/a       n/a    n/a         6f9a357
r01-partitions-routed               rcfl_cbank  sign-off PASS      +81.7     0        +9.7     0         0      2,948       5263334
r01-partitions-routed               rcfl_flist  sign-off PASS      +86.8     0        +9.5     0         0      4,133       5263334
t00 (flow report)                   rcfl_top    routed             +85.5     0        +12.5    n/a       0      n/a         5263334
r02-partitions-rebuilt              rcfl_cbank  sign-off PASS      +81.7     0        +9.7     0         0      2,948       5263334
r02-partitions-rebuilt              rcfl_flist  sign-off PASS      +86.8     0        +9.5     0         0      4,133       5263334
t01-top-signoff, run 2              rcfl_top    sign-off FAIL      +11.6     0        +16.9    0         0      3,607       41fb9c0
t01-top-signoff, run 3              rcfl_top    sign-off FAIL      +11.6     0        +16.9    0         0      3,607       652dea1
t01-top-signoff, run 4              rcfl_top    sign-off PASS      +11.6     0        +16.9    0         0      3,607       e32c5d1
t02-top-checks-seen-to-fail         rcfl_top    own checks         n/a       n/a      n/a      n/a       n/a    n/a         e32c5d1
t03-top-hold-buffers                rcfl_top    sign-off slack     +105.3    0        +10.5    0         0      3,450       d3bde3c
f01-release-run                     rcfl_cbank  sign-off PASS      +81.7     0        +9.7     0         0      2,948       bc5b6a7
f01-release-run                     rcfl_flist  sign-off PASS      +86.8     0        +9.5     0         0      4,133       bc5b6a7
f01-release-run                     rcfl_top    sign-off PASS      +105.3    0        +10.5    0         0      3,450       bc5b6a7
f01-release-run, final              rcfl_cbank  sign-off PASS      +47.5     0        +9.3     0         0      3,030       bc5b6a7
f01-release-run, final              rcfl_flist  sign-off PASS      +75.6     0        +9.2     0         0      4,421       bc5b6a7
f01-release-run, final              rcfl_top    sign-off PASS      +36.2     0        +8.4     0         0      4,778       bc5b6a7
x01-final-four-state                rcfl_top    four-state check   n/a       n/a      n/a      n/a       n/a    n/a         bc5b6a7
h01-handoff-views                   all levels  hand-off checks    n/a       n/a      n/a      n/a       n/a    n/a         bc5b6a7
c01-final-flist-clock-tree          rcfl_flist  final report       +77.0     0        +9.4     0         0      4,240       bc5b6a7
c01-final-flist-clock-tree, final   rcfl_flist  final report       +72.9     0        +11.4    0         0      4,526       bc5b6a7
s01-spare-cells                     rcfl_cbank  sign-off partial   +72.0     0        +9.7     n/a       n/a    3,004       bc5b6a7
s01-spare-cells                     rcfl_flist  sign-off partial   +92.5     0        +6.8     n/a       n/a    4,185       bc5b6a7
s01-spare-cells                     rcfl_top    sign-off partial   +54.2     0        +7.2     n/a       n/a    3,473       bc5b6a7
s01-spare-cells, final              rcfl_cbank  sign-off partial   +34.5     0        +8.8     n/a       n/a    3,064       bc5b6a7
s01-spare-cells, final              rcfl_flist  routed (flow)      +83.9     0        +9.9     n/a       n/a    see record  bc5b6a7
s01-spare-cells, final              rcfl_top    routed (flow)      +39.6     0        +8.4     n/a       n/a    see record  bc5b6a7
k01-pins-frozen, floorplan          rcfl_cbank  sign-off slack     +35.6     0        +8.8     n/a       n/a    see record  c0db96f
k01-pins-frozen, floorplan          rcfl_flist  sign-off slack     +82.1     0        +9.5     n/a       n/a    see record  c0db96f
k01-pins-frozen                     rcfl_cbank  sign-off slack     +81.7     0        +9.7     n/a       n/a    see record  c0db96f
k01 (flow report)                   rcfl_cbank  routed             +65.9     0        +10.0    n/a       0      see record  c0db96f
k01 (flow report)                   rcfl_flist  routed             +79.8     0        +9.7     n/a       0      see record  c0db96f
k01 (flow report)                   rcfl_top    routed             +94.8     0        +10.0    n/a       0      see record  c0db96f
f02-release-run                     rcfl_cbank  sign-off PASS      +52.5     0        +9.8     n/a       0      3,015       2ce5bc6
f02-release-run                     rcfl_flist  sign-off PASS      +79.0     0        +7.1     n/a       0      4,342       2ce5bc6
f02-release-run                     rcfl_top    sign-off PASS      +50.4     0        +7.2     n/a       0      3,450       2ce5bc6
f02-release-run, final              rcfl_cbank  sign-off PASS      +16.9     0        +8.0     n/a       0      3,044       2ce5bc6
f02-release-run, final              rcfl_flist  sign-off PASS      +63.5     0        +1.2     n/a       0      4,609       2ce5bc6
f02-release-run, final              rcfl_top    sign-off PASS      +33.2     0        +6.2     n/a       0      4,611       2ce5bc6
d01-turn-disable-rtl                rcfl_top    bench, proofs      n/a       n/a      n/a      n/a       n/a    n/a         1e2d0a6
v01-review-rows-pool-reset, final   rcfl_top    bench and mutants  n/a       n/a      n/a      n/a       n/a    n/a         2ce5bc6
v01-review-rows-pool-reset          rcfl_top    reset path timing  +159.7    0        +16.0    n/a       n/a    n/a         2ce5bc6
v01-review-rows-pool-reset, final   rcfl_top    reset path timing  +197.6    0        +15.4    n/a       n/a    n/a         2ce5bc6
e01-turn-disable-eco                rcfl_top    sign-off partial   +49.8     0        +7.2     n/a       0      3,450       1e2d0a6
e01-turn-disable-eco, final         rcfl_top    sign-off partial   +33.3     0        +6.3     n/a       0      4,611       1e2d0a6
s02-release-1.1-rebuilt             all levels  layouts rebuilt    n/a       n/a      n/a      n/a       n/a    n/a         2ce5bc6
f03-release-run                     rcfl_cbank  sign-off PASS      +52.5     0        +9.8     n/a       0      3,015       0d8035e
f03-release-run                     rcfl_flist  sign-off PASS      +79.0     0        +7.1     n/a       0      4,342       0d8035e
f03-release-run                     rcfl_top    sign-off PASS      +49.8     0        +7.2     n/a       0      3,450       0d8035e
f03-release-run, final              rcfl_cbank  sign-off PASS      +16.9     0        +8.0     n/a       0      3,044       0d8035e
f03-release-run, final              rcfl_flist  sign-off PASS      +63.5     0        +1.2     n/a       0      4,609       0d8035e
f03-release-run, final              rcfl_top    sign-off PASS      +33.3     0        +6.3     n/a       0      4,611       0d8035e
g01-top-clock-gates                 rcfl_top    sign-off partial   +53.4     0        +7.5     n/a       n/a    n/a         fac7156
g01-top-clock-gates, final          rcfl_top    sign-off partial   +69.7     0        +6.1     n/a       n/a    n/a         336a9b4
t04-top-hold-power                  rcfl_top    sign-off slack     +80.2     0        +5.9     n/a       0      2,989       de56372
t04-top-hold-power, final           rcfl_top    sign-off slack     +113.1    0        +7.1     n/a       0      3,974       de56372
w01-power-baseline                  all levels  power breakdown    n/a       n/a      n/a      n/a       n/a    n/a         0d8035e
w02-power-recovery                  rcfl_cbank  sign-off PASS      +60.4     0        +11.8    0         0      3,008       6af9746
w02-power-recovery                  rcfl_flist  sign-off PASS      +82.8     0        +8.9     0         0      4,190       6af9746
w02-power-recovery                  rcfl_top    sign-off PASS      +119.4    0        +6.0     0         0      2,844       6af9746
w02-power-recovery, final           rcfl_cbank  sign-off PASS      +51.3     0        +10.2    0         0      3,070       6af9746
w02-power-recovery, final           rcfl_flist  sign-off PASS      +74.2     0        +9.5     0         0      4,469       6af9746
w02-power-recovery, final           rcfl_top    sign-off PASS      +34.3     0        +7.5     0         0      3,847       6af9746
f04-release-run                     rcfl_cbank  sign-off PASS      +60.4     0        +11.8    0         0      3,008       de47983
f04-release-run                     rcfl_flist  sign-off PASS      +82.8     0        +8.9     0         0      4,190       de47983
f04-release-run                     rcfl_top    sign-off PASS      +119.4    0        +6.0     0         0      2,844       de47983
f04-release-run, final              rcfl_cbank  sign-off PASS      +51.3     0        +10.2    0         0      3,070       de47983
f04-release-run, final              rcfl_flist  sign-off PASS      +74.2     0        +9.5     0         0      4,469       de47983
f04-release-run, final              rcfl_top    sign-off PASS      +34.3     0        +7.5     0         0      3,847       de47983
a01-register-fields, first          rcfl_top    sign-off slack     +91.7     0        +11.1    n/a       n/a    n/a         199be25
a01-register-fields, first, final   rcfl_top    sign-off slack     +12.9     0        +1.2     n/a       n/a    n/a         199be25
a01-register-fields                 rcfl_cbank  sign-off PASS      +60.4     0        +11.8    0         0      3,008       ec0c617
a01-register-fields                 rcfl_flist  sign-off PASS      +82.8     0        +8.9     0         0      4,190       ec0c617
a01-register-fields                 rcfl_top    sign-off PASS      +141.1    0        +9.8     0         0      2,865       ec0c617
a01-register-fields, final          rcfl_cbank  sign-off PASS      +51.3     0        +10.2    0         0      3,070       ec0c617
a01-register-fields, final          rcfl_flist  sign-off PASS      +74.2     0        +9.5     0         0      4,469       ec0c617
a01-register-fields, final          rcfl_top    sign-off FAIL      +71.0     0        +10.7    0         0      3,810       ec0c617
f05-release-run                     rcfl_cbank  sign-off PASS      +60.4     0        +11.8    0         0      3,008       f916f06
f05-release-run                     rcfl_flist  sign-off PASS      +82.8     0        +8.9     0         0      4,190       f916f06
f05-release-run                     rcfl_top    sign-off PASS      +141.1    0        +9.8     0         0      2,865       f916f06
f05-release-run, final              rcfl_cbank  sign-off PASS      +51.3     0        +10.2    0         0      3,070       f916f06
f05-release-run, final              rcfl_flist  sign-off PASS      +74.2     0        +9.5     0         0      4,469       f916f06
f05-release-run, final              rcfl_top    sign-off PASS      +71.0     0        +10.7    0         0      3,810       f916f06
a02-final-top-hold-buffers, 1.3     rcfl_top    routed (flow)      -1.8      -2.3     +7.8     n/a       n/a    n/a         de47983
a02-final-top-hold-buffers, 1.3+c   rcfl_top    routed (flow)      +86.0     0        +6.6     n/a       n/a    n/a         de47983
a02-final-top-hold-buffers, 1.4     rcfl_top    routed (flow)      +74.0     0        +10.9    n/a       n/a    n/a         ec0c617
a03-probes, register-port reset     rcfl_top    probe (simulator)  n/a       n/a      n/a      n/a       n/a    n/a         f916f06
a03-probes, counters                rcfl_top    probe (simulator)  n/a       n/a      n/a      n/a       n/a    n/a         f916f06
==================================  ==========  =================  ========  =======  =======  ========  =====  ==========  ======================
