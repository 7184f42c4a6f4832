===================================
t01: the top routed and signed off
===================================

The top was taken through scan, clock tree, routing to M7 and GDS on the
partitions' routed views, and given whole sign-off runs until it passed. The
figures below are sign-off's own, after extraction, with 5% OCV, except
where an own check is named.

Four runs decided the result.

1. The first whole run, on the flow of commit f67e0cd, passed 24 checks.
   Structure, crossings and sdc failed on items that the sign-off
   configuration did not yet list: the final revision's pins, the register
   handshake and both resets, and the scan ports in functional mode.
   Equivalence failed at the partitions' scan inputs, which the RTL tied low
   while layout threaded the top's chains through them. The configuration
   now lists those items, and the RTL threads chain i from ``scan_in[i]``
   through the free list and each count bank to ``scan_out[i]``. Equivalence
   then passed.
2. The second run failed crossings alone, on eleven core reset flops. The
   scan bypass of the core's reset synchronizer had been synthesized as an
   OA222 with a consensus term, through which ``rst_n`` reached the flops
   behind it with ``scan_mode`` held low::

       fail reset/rst_n: rst_n to u_reset_ctrl.cbank_rst[0]: stage 1 of 2
       (u_reset_ctrl.cbank_rst[0]) must feed one flip-flop of its own clock
       and nothing else, and feeds g_cbank[0].u_cbank.rst

   The bypass is now built from two inverters and an AO22 in the
   synchronizer's wrapper, and the check passes.
3. The third run passed every check but two. Levels failed because the
   partitions' runs were older than that wrapper change, which the
   partitions list but do not use, and record because the top had no
   recorded figures yet.
4. The fourth run, on the sources of commit e32c5d1, after the partitions
   had been run again (r02) and with ``--record``, gave SIGNOFF PASS: 29
   checks passed, and frozen, antenna, rebuilt, faults and record were not
   applicable. It took about 90 minutes at four jobs. Its figures are
   recorded in runs/signoff.csv.

The figures of the passing layout are given below.

==================================  ===================================
Figure                              rcfl_top
==================================  ===================================
setup WNS, SS, func (ps)            +11.6
setup WNS, SS, shift (ns)           +0.93
hold WNS, FF (ps)                   +16.9
flow's slack after routing (ps)     +33.1 setup, +10.1 hold
flat timing, func, SS / FF          +4.2 setup / +9.7 hold (own check)
flat timing, shift, SS / FF         +928.1 setup / +11.9 hold (own check)
router violations / sign-off DRC    0 / pass
placed cells / own logic cells      28,468 / 14,030
all levels' logic cells             98,595
hold buffers                        4,242
utilization outside partitions      20.6% (own check)
SLVT share                          9.2% (own check)
clock skew, SS (ps)                 30.6 at the top's registers; 33.1
                                    by the own check, with each
                                    partition's registers within 22.1 of
                                    the top's mean
insertion delay, SS (ps)            403 at the top's registers (429
                                    latest by the own check)
channels between partitions (um)    8.316 and 8.370 (own check)
power at TT, workload (mW)          249.5, all levels
static IR drop, top                 1.13% (limit 1.5%)
IR drop added across the levels     1.57% VDD, 1.44% VSS (own check)
scan chains                         16, of 56 to 1,461 flops, each
                                    shifted through (own check)
==================================  ===================================

The flat timing script reads every level's final netlist with each partition
copy's own parasitics. Its func setup figure is 7 ps below sign-off's top
figure, because it applies the port delays from the clock source, where
sign-off applies them from the tree's leaves. The worst path enters at
``deq_valid[1]`` and passes eight hold buffers before the skid buffer of
dequeue port 1. How the 4,242 hold buffers divide between input paths and
register paths was not counted.

Not checked: the final revision, which is not built, and hold inside the
partitions against a top clock later than the one their views assume, beyond
what flat timing reads.
