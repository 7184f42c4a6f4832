=====================================
w01: power baseline of release 1.2
=====================================

Release 1.2's power was broken down at every level of both revisions from
the six sign-off runs of release run f03 (commit 0d8035e), with
scripts/power_breakdown.py (``make power-breakdown``). Every figure in
sections 1 to 3 comes from those runs: the workload run's steady window
(946.7 to 6,121.1 ns) at TT, on the routed layouts with extracted
parasitics. Section 4 adds power without traffic, measured on the same
layouts for this record.

1. Method
=========

The script reads a sign-off run's instance power table, its layout netlist,
the Liberty files that its power check read and its activity file. It
traces each clock port of the design through buffers, inverters and clock
gates to the clock pins of registers, memories and partitions, and the
cells on that trace form the clock network: root buffers (driven by the
port), tree buffers and inverters, gated clock buffers (behind a clock gate)
and the clock gates. Registers are the flip-flops and latches outside the
spare groups. Hold and repair buffers are found by the names that the
layout steps give them (hold, rebuffer, split, load_slew, max_length, wire,
input and output, and the scan port buffers). The remaining logic counts
against the unit whose registers, clock gates, memories or partition pins
it feeds, split evenly where it feeds several. A unit is the module path to
two module levels, with generate indices merged, so that the four banks of
a count bank count as one unit.

Sign-off's power_mw adds the specification's 4 mW for each 128x64 register
file and 6 mW for each 256x128 SRAM to their Liberty power, and at the top
each partition instance counts with its own run's power_mw. The script adds
the same and fails unless its groups meet power_mw within 1%. At all six
configurations they met it to within 0.01%. The traced clock network equals
sign-off's clock_power_mw and the registers its sequential_power_mw at every
level, which the names alone do not give.

The figure that the specification's goal counts is the power less the
memories. At a partition it is power_mw less macro_power_mw. At the top it
is the top's own power less its macros, plus each partition instance's
power less its memories. For release 1.2 the latter is 9.649 + 4 x 6.728 +
6.166 = 42.726 mW (base), against the top's power_mw of 249.677 mW.

``make check-power-breakdown`` runs the script on three hand-made runs in
tests/cases/power_breakdown/. It passes the one whose groups add up and
fails the other two, as it must::

    pass  the mismatch case fails: FAILED: the groups add up to 1.138 mW, -5.17% from power_mw, beyond 1.0%
    pass  the truncated case fails: FAIL  tests/cases/power_breakdown/truncated/power/instances.tsv:5: 5 fields, expected 6

2. Power by level and group
===========================

The table gives each level's power by group in mW, base revision first and
final revision after the slash (run f03). The last column adds the top's
own power to four count banks and one free list.

==========================  ===============  ===============  ===============  ===============
Group (mW)                  rcfl_cbank       rcfl_flist       rcfl_top, own    all levels
==========================  ===============  ===============  ===============  ===============
power_mw                    41.621 / 41.962  73.545 / 74.020  249.677 /        249.677 /
                                                              254.507          254.507
memories                    34.893 / 34.890  67.379 / 67.382  none             206.951 /
                                                                               206.940
power less memories         6.728 / 7.072    6.166 / 6.638    9.649 / 12.639   42.726 / 47.567
root and tree buffers       0.774 / 0.779    1.540 / 1.665    1.653 / 2.231    6.289 / 7.012
gated clock buffers         0.598 / 0.600    0.134 / 0.140    0.103 / 0.177    2.631 / 2.715
clock gates                 0.091 / 0.092    0.127 / 0.126    0.042 / 0.042    0.535 / 0.537
registers                   3.067 / 3.221    2.504 / 2.699    3.609 / 4.786    18.381 / 20.369
hold buffers                0.132 / 0.149    0.141 / 0.167    0.246 / 0.238    0.917 / 0.999
repair buffers              0.961 / 1.098    0.396 / 0.385    2.809 / 3.688    7.050 / 8.465
combinational logic         1.103 / 1.134    1.324 / 1.457    1.186 / 1.476    6.921 / 7.468
spare and tie cells         0.000 / 0.000    0.000 / 0.000    0.001 / 0.001    0.001 / 0.001
==========================  ===============  ===============  ===============  ===============

Leakage is part of each group above. The level's own cells leak 0.006,
0.008 and 0.040 mW at TT (base), 0.2% of the power less memories. Most of
the top's is its 5,552 SLVT cells (0.033 mW), and most of the final top's
0.080 mW its 11,636 SLVT cells (0.071 mW). The memories leak 0.516 mW in a
count bank and 1.031 mW in the free list.

The instance counts behind the groups are given below (base / final).

==========================  ===============  ===============  ===============
Instances                   rcfl_cbank       rcfl_flist       rcfl_top, own
==========================  ===============  ===============  ===============
clock buffers and gates     244 / 271        860 / 871        307 / 413
registers                   2,983 / 3,073    6,343 / 6,967    3,741 / 4,838
gated registers             1,920 / 1,920    4,992 / 5,568    1,104 / 1,176
hold buffers                940 / 813        3,024 / 2,716    1,606 / 1,534
repair buffers              1,993 / 2,124    1,788 / 1,805    8,797 / 12,352
==========================  ===============  ===============  ===============

3. Where the power that layout and RTL can change goes
======================================================

Of the 42.7 mW of the base revision that is not the memories' own, the four
count banks take 26.9 mW (63%), the top 9.6 mW and the free list 6.2 mW.
By group, registers take 43%, the clock network 22%, repair buffers 17%,
other logic 16% and hold buffers 2%. The final revision's shares are
within two points of these.

The units that hold most of it are listed below for the base revision, with
the count banks' units taken four times (registers, and the logic that
feeds them, in mW).

===========  ================================  =========  =====  =====
Level        Unit                              Registers  Logic  Sum
===========  ================================  =========  =====  =====
rcfl_cbank   ``g_bank[*].u_bank.u_queue``      4.581      2.020  6.600
rcfl_cbank   ``g_bank[*].u_bank``              4.753      1.096  5.848
rcfl_cbank   ``rcfl_cbank`` (own)              1.603      0.063  1.665
rcfl_flist   ``g_lane[*].u_stack``             0.970      0.673  1.643
rcfl_cbank   ``g_bank[*].u_bank.u_free``       1.135      0.179  1.315
rcfl_flist   ``g_lane[*].u_fence``             0.901      0.272  1.173
rcfl_top     ``u_dispatch``                    0.650      0.423  1.073
rcfl_cbank   ``g_bank[*].u_bank.u_rf``         0.000      0.864  0.864
rcfl_top     ``u_dispatch.g_deq[*].u_order``   0.581      0.181  0.762
rcfl_top     ``u_dispatch.g_deq[*].u_queue``   0.379      0.158  0.537
===========  ================================  =========  =====  =====

Count bank. Registers cost mostly their clock pins: an ungated scan flop
whose output hardly changes (``u_free.entry``) draws about 1.0 uW. The 1,152 queue-entry data flops
sit behind 64 per-entry clock gates that are open in 71% of cycles, while
the flops' outputs change in 4.4% of cycles on average (9.4% at most). The
read, last and prior word registers (768 flops) are gated too, open in 74%
of cycles, and change in 18.6%, 6.7% and 6.7%. ``u_free.entry`` (240 enable
flops) is not gated and changes in 1.3% of cycles. The clock network takes
1.46 mW, of which 0.60 mW is in the 110 buffers behind the gates, and the
rebuffers 0.90 mW (1,649 cells).

Free list. 4,992 of its 6,343 registers are gated, and their gates open in
2 to 4% of cycles, so its registers take only 2.5 mW. Its clock tree does
not follow: 145 root and tree buffers take 1.54 mW, a quarter of the
level's changeable power, on a tree whose leaves are mostly closed gates.

Top. Its 3,741 registers take 3.61 mW, and 2,328 of them change in under 5%
of cycles (1.89 mW); only the dispatch queues and set FIFOs (1,104 flops)
are gated. Repair buffers take 2.81 mW: 5,358 load_slew buffers (1.60 mW)
and 3,076 rebuffers (1.13 mW). The 1,606 hold buffers take 0.25 mW, so their
cost is in area and timing more than in power.

Earlier estimates of where the power goes were checked against the
breakdown. The table gives each estimate and what the breakdown measured.

============================================  ==========================================
Estimate                                      Measured (run f03, base)
============================================  ==========================================
queue entries, 1,152 flops behind per-entry   confirmed: 64 gates open in 71% of cycles,
gates open about 69% of cycles                data changes in 4.4%
``u_free.entry``, 240 ungated enable flops    confirmed: changes in 1.3% of cycles
count bank clock buffers about 1.4 mW,        1.37 mW (1.46 with the gates) and 0.96 mW
repair buffers about 1.0 mW                   (0.90 in rebuffers)
free list mostly gated, clock buffers         4,992 of 6,343 gated; buffers 1.67 mW
about 1.7 mW
top: 3,799 flops take 3.6 mW, 2,753 toggle    3,741 registers take 3.61 mW and 2,328
in under 5% of cycles                         change in under 5% of cycles; the 3,799
                                              included 58 spare flops, and the 2,753
                                              counted changes in under 10% of cycles
top: 5,358 load_slew and 3,076 rebuffer       confirmed
instances
============================================  ==========================================

4. Power without traffic
========================

The same breakdown was made on a window without traffic, for the
integration notes. The bench's registers run reads and writes the register
block after the power-on reset and sends its first request only afterwards.
A probe bound to the locked bench (scripts/idle_window.sv, run by ``make
power-idle`` in the simulator) finds that the ports open at 399.3 ns in
both revisions and that the first request comes at 4,802.2 ns (base) and
11,072.6 ns (final). scripts/idle_power_config.py writes a copy of each
level's configuration with the window 500 to 4,700 ns (base) or 500 to
10,900 ns (final) of that run in place of the workload's, and sign-off's
power check ran on release 1.2's layouts with it, the partitions first. A
top takes each partition with the power of its idle run, given as that
partition's macro_mw in the copy, because the top finds a partition's own
run by its GDS and a power check alone does not read it.

The table gives the power without traffic in mW (base / final), from runs
made for this record under build/idle/ on the layouts of run f03.

==========================  ===============  ===============  ===============  ===============
Group (mW)                  rcfl_cbank       rcfl_flist       rcfl_top, own    all levels
==========================  ===============  ===============  ===============  ===============
power_mw                    36.729 / 36.834  70.511 / 70.672  223.542 /        223.542 /
                                                              225.718          225.718
memories                    34.815 / 34.815  67.331 / 67.330  none             206.592 /
                                                                               206.590
power less memories         1.914 / 2.019    3.180 / 3.342    6.115 / 7.710    16.950 / 19.128
clock network               0.796 / 0.802    1.653 / 1.775    1.669 / 2.248    6.508 / 7.229
registers                   1.099 / 1.192    1.440 / 1.483    2.932 / 3.967    8.770 / 10.216
hold and repair buffers     0.011 / 0.018    0.053 / 0.046    1.338 / 1.313    1.433 / 1.431
combinational logic         0.007 / 0.008    0.035 / 0.038    0.174 / 0.182    0.237 / 0.252
==========================  ===============  ===============  ===============  ===============

Without traffic the level's power less memories falls to 40% of the
workload's (base), and what remains is the clock: root and tree buffers
(6.29 mW at all levels, the same as under traffic) and the clock pins of
ungated registers. The memories' figure hardly moves, because their
Liberty power and the 4 and 6 mW that sign-off adds do not depend on
accesses. At the top, the set ports' and middle channel's registers still
change in 36% and 39% of cycles, because they load the set inputs whether
or not a set is valid, and the bench drives random data on the set and
dequeue inputs while idle. Of the top's 1.34 mW of hold and repair buffers
without traffic, 1.26 mW sit on those inputs and on the set path's
registers behind them.

Each partition's idle run took 4 to 8 minutes and each top's 3 to 4, with
a peak of 2.3 to 4.2 GiB.

5. Not covered
==============

The memories' figures rest on typical-only models and the added macro power,
so they are estimates, as in f03. Glitch power is not counted, since the
activity comes from a run without cell delays. Leakage is at TT, where
sign-off's power check runs, and is several times higher at SS, which was
not measured. The unit given to logic that feeds several units is shared
evenly, which is a convention, not a measurement. The idle window contains
the register port's accesses of the registers run, so the register block's
own activity is in it. The idle runs ran only sign-off's power check, not
the rest of sign-off, on release 1.2's layouts linked into the build folder.
