=======================================
t02: the top's own checks seen to fail
=======================================

Each of the top's own checks was run on copies of the inputs of the
signed-off top of t01 as they are, and again with one of those copies made
bad, to see that it fails. The layout was the routed top of t01 (its DEF is
the one that sign-off read) with the partitions' routed netlists, parasitics,
abstracts, timing views and sign-off reports of r02. The scripts were those
of commit f9ba18a, run with python3 and the arguments of their make targets,
pointed at the copies. The simulator command of the scan shift was pinned to
three threads, and flat timing ran three timing sessions at a time.

On the good copies every check passed with the figures of t01: channels of
8.316 and 8.370 um, no M7 shape of the top near a kept track, an SLVT share
of 9.2%, IR drop of 1.57% on VDD and 1.44% on VSS across the levels, 33.1 ps
of skew at SS with each partition within 22.1 ps of the top's mean, 16 chains
shifted with no wrong bit, and flat timing of +4.2 ps setup (func, SS) and
+9.7 ps hold (func, FF).

Each bad input was a single change to one copied file. The table gives the
change, the line that the check printed for it, and the exit status.

=====================  ========================================  ==================================================  ======
Check                  Bad input                                 Failure line                                        Exit
=====================  ========================================  ==================================================  ======
channels               ``g_cbank[0]`` moved 3.8 um west in the   ``FAIL g_cbank[0].u_cbank to g_cbank[1].u_cbank:    1
                       DEF, from x = 9.504 to 5.704 um           12.116 um between east and west edges (at most
                                                                 12)``
M7 tracks              one M7 segment of net ``_03750_`` moved   ``FAIL 1737 kept M7 tracks, 6025 M7 shapes of the   1
                       one track west in the DEF, from x =       top, 1 within the layer's spacing of a kept track
                       71.888 onto the kept track at 71.824 um   (1 nets)``
SLVT share             7,400 of the top's RVT cells given their  ``FAIL SLVT share 35.2% (10012 of 28468 cells; at   1
                       SLVT masters in the DEF                   most 35%)``
utilization            every logic cell of the top placed twice  none, only ``note utilization 60.0% of the 18318    0
                       more in the DEF                           um2 outside the partitions`` and ``PASSED: 0
                                                                 failed``
IR drop across levels  the count bank's VDD drop raised from     ``FAIL VDD: 3.03% = top 1.13% + rcfl_cbank 1.90%    1
                       0.44% to 1.90% in a copy of its sign-off  (at most 3%)``
                       report
clock balance          the count bank's slow view with its       ``FAIL balance slow g_cbank[2].u_cbank/clk`` ...    1
                       insertion delay tables 15 ps lower        ``-37.1 ps from the top's mean (at most 30)``, and
                                                                 ``g_cbank[3]`` at -36.4 ps
clock skew             one top register,                         ``FAIL skew slow 53.1 ps over 3627 registers (at    1
                       ``u_merge.lane_id[16]``, 20 ps later at   most 50)``
                       SS in the arrival table
scan shift, top        scan input of                             ``chain 7: 1460 flops, 98 bits checked, 42 wrong``  1
                       ``g_deq_port[0].u_port.cmp_dropped``      and ``SCAN SHIFT FAIL: 1 chains``
                       (chain 7, position 120) tied low in the
                       top netlist
scan shift, partition  scan input of one count-bank flop (its    ``chain 3: 1461 flops, 97 bits checked, 55 wrong``  1
                       chain 3, position 99) tied low in the     and ``SCAN SHIFT FAIL: 1 chains``
                       count bank's netlist
flat timing            ``hold9002`` on the worst path, from      ``FAIL func slow setup -8.4 ps (tns -87.1)``        1
                       ``deq_valid[1]`` to dequeue port 1's
                       skid buffer, made an HB1xp67 instead of
                       a BUFx2 in the top netlist
flat timing            the top's SPEF given as a file that does  ``FAIL func slow no result (setup, hold, tns,       1
                       not exist                                 ths)`` in all four sessions, after ``Error: cannot
                                                                 read file``
=====================  ========================================  ==================================================  ======

Every check failed on its bad input but one. The utilization of the top is
printed as a note and not judged. With ``--partition-lef`` the cell check
applies only the SLVT limit, so a top with its own cells tripled (60.0% of
the area outside the partitions) passes. The specification's limit of 48%
is stated for the partitions, which the same script judges at their own
level (r01), so no target goes unmeasured. The script's help says that the
limit then applies to each partition, which it does not do at the top, and
the README's utilization row gives the top's 20.6% as an own check. The
script was left as it is.

The IR-drop sum can pass 3% only when a level's drop is above its own 1.5%
share, which that level's sign-off fails as well. The bad report above is of
that kind.

Not checked here:

- The floorplan check (check_floorplan.py) takes only the two partitions, and
  no make target runs it on the top. The top's pin sides, supply-pin layer
  and top routing layer are held by no own check, and sign-off's checks of
  them were not read for this record.
- The top's clock insertion delay is printed and not judged, because the
  specification sets no limit on it.
- No bad input was tried for the scan check's structural lines (chains
  against scan flops, the reach and fan-out of ``scan_en``), for hold in
  flat timing, for overlapping partitions in the channel check, or for a
  missing sign-off report in the IR-drop sum.
- The four-state check after reset, which runs on every level's netlist, was
  not part of this run.
