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

The rows from ``partitions`` on were run later, with the scripts of the
commit that added them: the floorplan check's mode for the top, the cell check
that judges each partition on its routed DEF, and the M7 track check that now
reads the supply wiring. They ran on the placed top of t01 (its DEF after
detailed placement), on its routed DEF for the M7 track row, and with the same
partition abstracts and routed DEFs. The rows ``plan settings``, ``pin layer
settings`` and ``routing layer`` change a copy of the top's layout settings
instead, and ``partition layers`` a copy of the count bank's abstract. The
rows from ``partitions`` to ``non-scan flops`` are lines of the floorplan
check.

On the good placed top the floorplan check passed every line: channels of
8.316 and 8.370 um, strips of 20.250 um (north), 9.720 um (south) and
8.424 um (west), no cell in the partitions' 1.08 um halo, a blockage over each
channel between count banks, 451 signal pins on their edges and layers (160
north, 176 south, 115 west), 115 VDD and 115 VSS straps on M7 off the kept
tracks, each of the 1,737 kept tracks blocked over the die's height, 11,850 M7
shapes clear of them, and 16 chains that thread all 3,681 top scan flops and
chain i of each partition, each chain on one clock. The cell check gave the
count bank 45.8% and the free list 44.1% on their routed DEFs, and the top's
own cells 16.5% of the area outside the partitions. On the routed top the M7
track check now counts 17,875 M7 shapes instead of 6,025, because it reads
the supply straps and the grid's vias, whose ``+ SHAPE`` wiring it skipped
before.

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
partitions             ``g_cbank[3]`` left out of the DEF's      ``FAIL partitions 3 rcfl_cbank, 1 rcfl_flist (4     1
                       components                                rcfl_cbank, 1 rcfl_flist planned)``, with its
                                                                 chains broken after ``g_cbank[2]``
outlines               die 2.16 um wider in the DEF, 335.556 um  ``FAIL outlines rcfl_top 335.556 x 279.990 (frozen  1
                                                                 333.396 x 279.990)``
orientation            ``g_cbank[2]`` placed FN instead of N     ``FAIL partition place 5 of 5 fixed, 4 in R0 (N):   1
                                                                 g_cbank\[2\].u_cbank FN``
arrangement            ``g_cbank[0]`` and ``g_cbank[1]``         ``FAIL arrangement ... count banks out of order     1
                       swapped in the DEF                        from the west; count bank 0 centred at x 129.114,
                                                                 not over lane 0 (10.800 to 90.841)``, with the
                                                                 channel lines
north strip            the top row (``ROW_1028``) left out of    ``FAIL north strip 19.980 um from the core's edge   1
                       the DEF                                   (planned 20, at most 22.16 on the partition
                                                                 grid)``
south strip            ``u_flist`` placed 2.16 um lower, at y =  ``FAIL south strip 7.560 um from the core's edge    1
                       8.640 um                                  (planned 8, ...)``, ``FAIL channel middle channel:
                                                                 10.530 um``, and 548 cells in the halo
west strip             ``g_cbank[0]`` placed one grid step       ``FAIL west strip 7.992 um from the core's edge     1
                       (0.432 um) west                           (planned 8, at most 8.432 on the partition
                                                                 grid)``, with the channel, halo and blockage lines
east side              ``ROW_1028`` made 66 sites longer         ``FAIL east side 4.644 um from the partitions to    1
                                                                 the core's edge (at most the halo of 1.08 and one
                                                                 site)``
bank channels          ``g_cbank[1]`` moved 3.8 um east, from x  ``FAIL channel count banks 0 and 1: 12.116 um       1
                       = 92.016 to 95.816 um                     (planned 8, at most 8.432 on the partition grid,
                                                                 limit 12)`` and ``count banks 1 and 2: 4.516 um``,
                                                                 with the halo and blockage lines
partition halo         ``scan_in_buffer_0`` placed 0.27 um       ``FAIL partition halo 1 cells within 1.08 um of a   1
                       above ``u_flist``                         partition (scan_in_buffer_0)``
channel blockage       the placement blockage between            ``FAIL channel blockage 2 of 3 channels between     1
                       ``g_cbank[1]`` and ``g_cbank[2]`` left    count banks covered by a placement blockage: bare
                       out                                       between count banks 1 and 2``
pin sides              ``alloc_rsp_id[17]`` drawn on M4          ``FAIL pin sides 450 of 451 signal pins on their    1
                                                                 edge and layer: alloc_rsp_id[17] on south M4
                                                                 (wants south M5)``
pins by edge           ``deq_id[0]`` moved to the south edge     ``FAIL pin sides ... deq_id[0] on south M5 (wants   1
                                                                 north M5)`` and ``FAIL pins by edge 159 north, 177
                                                                 south, 115 west, 0 east (160 north, 176 south, 115
                                                                 west, 0 east planned)``
allocation pins        ``alloc_rsp_id[17]`` (port 1) moved       ``FAIL allocation pins 83 of 84 allocation pins     1
                       under lane 0, from x = 162.012 to 50.028  under their port's free-list lane:
                       um                                        alloc_rsp_id[17] at x 50.028 (lane 1 90.841 to
                                                                 170.883)``
supply pin layer       one strap of the ``VDD`` pin drawn on M6  ``FAIL supply pins 2 supply pins on M7, 1           1
                                                                 elsewhere`` and ``FAIL supply straps ... VDD M6
                                                                 shape at x 326.720``
supply straps          one strap of the ``VDD`` pin moved one    ``FAIL supply straps ... VDD strap at x 326.800     1
                       track east, onto a kept track             beside a kept track``
plan settings          ``TOP_BANK_CHANNEL`` 10.0 in a copy of    ``FAIL plan settings TOP_BANK_CHANNEL 10.0 (plan    1
                       the top's layout settings                 8)``
pin layer settings     ``IO_PLACER_V`` M7 in a copy of the       ``FAIL pin layers IO_PLACER_V M7 (rules M5)``       1
                       settings
routing layer          ``MAX_ROUTING_LAYER`` M8 in a copy of     ``FAIL routing layer MAX_ROUTING_LAYER M8, M7       1
                       the settings                              planned``
wires above M7         one ``VDD`` strap wire drawn on M8        ``FAIL wires wires on ['M8']``                      1
vias above M7          one M6 to M7 grid via replaced by         ``FAIL vias and pins 10 via types used, pins on     1
                       ``VIA78``                                 M4, M5, M7; vias above M7: VIA78``
partition layers       ``credit[0]`` on M7 in a copy of the      ``FAIL partition layers partition views' pins and   1
                       count bank's abstract                     obstructions up to M6; rcfl_cbank on M7``
kept M7 tracks         the blockage of the kept track at x =     ``FAIL kept M7 tracks 1736 of 1737 kept tracks      1
                       0.208 um left out                         (one in 3 of 5209, from the first) blocked over
                                                                 the die's height, 0 other M7 blockages; open at x
                                                                 0.208``
M7 shapes              one ``VDD`` strap wire moved one track    ``FAIL M7 shapes 11850 M7 shapes of the top, 1      1
                       east, from x = 329.616 onto the kept      within the layer's spacing of a kept track (VDD)``
                       track at 329.680 um
scan ports             ``scan_in[15]`` left out of the pins      ``FAIL scan ports 15 scan inputs and 16 scan        1
                                                                 outputs (16 chains planned)``, with the pin, chain
                                                                 and flop lines
chains, chain flops    scan input of                             ``FAIL scan chains 15 chains from scan_in[i] to     1
                       ``u_reg_frontend.reg_rdata[11]``          scan_out[i]: chain 15: 0 scan inputs after
                       disconnected                              u_reg_frontend.reg_rdata\[0\]$_DFFE_PP_`` and
                                                                 ``FAIL chain flops 3625 of 3681 top scan flops on
                                                                 a chain``
chain partitions       chains 0 and 1 crossed through            ``FAIL chain partitions ... chain 0 threads         1
                       ``g_cbank[1]`` (its segments 0 and 1      g_cbank\[1\].u_cbank chain 1, misses
                       swapped at both sides)                    g_cbank\[1\].u_cbank chain 0``
chain clocks           ``g_alloc_port[0].u_port.alloc_ready``    ``FAIL chain clocks ... chain 0: 1 flops not on     1
                       (chain 0) clocked by ``reg_clk``          clk (g_alloc_port\[0\].u_port.alloc_ready$_SDFF_PP
                                                                 0_)``
chain ends             the last flop of chain 13 renamed         ``FAIL chain ends 1 chains end at a synchronizer's  1
                       ``u_reg_core.u_read_sync.meta``           first stage: chain 13
                                                                 (u_reg_core.u_read_sync.meta$_DFF_P_)``
non-scan flops         one DFFHQNx1 added to the components      ``FAIL non-scan flops 1 plain flops or latches      1
                                                                 outside the reset synchronizers (u_extra_flop)``
M7 tracks, straps      one ``VDD`` strap wire of the routed DEF  ``FAIL 1737 kept M7 tracks, 17875 M7 shapes of the  1
                       moved onto the kept track at x = 329.680  top, 1 within the layer's spacing of a kept track
                       um                                        (1 nets)``. The script of f9ba18a passes this DEF
                                                                 with 6025 shapes
partition utilization  every fifth logic cell of the count bank  ``FAIL utilization rcfl_cbank 52.3% of a 72.04 x    1
                       placed once more in a copy of its routed  124.74 um core (cells, taps and macros; at most
                       DEF (3,936 cells)                         48%)``
partition outline      a copy of the free list's routed DEF      ``FAIL utilization rcfl_flist DEF of 320.166 x      1
                       made 2.16 um taller                       114.750 um, its LEF 320.166 x 112.590 um``
partition DEF missing  the free list's DEF left off the command  ``FAIL utilization rcfl_flist not judged: no DEF    1
                                                                 given``
utilization, top       every logic cell of the top placed twice  none, only ``note utilization rcfl_top 60.0% of     0
                       more in the DEF, run again with the new   the 18318 um2 outside the partitions (10990 um2 of
                       script                                    cells and taps; no limit for the top's own
                                                                 cells)`` and ``PASSED: 0 failed``
=====================  ========================================  ==================================================  ======

Every check failed on its bad input but one. The utilization of the top is
printed as a note and not judged. With ``--partition-lef`` the cell check
applies only the SLVT limit, so a top with its own cells tripled (60.0% of
the area outside the partitions) passes. The specification's limit of 48%
is stated for the partitions, which the same script judges at their own
level (r01), so no target goes unmeasured. The script's help says that the
limit then applies to each partition, which it does not do at the top, and
the README's utilization row gives the top's 20.6% as an own check. The
script was left as it is for this run.

The cell check was changed after it. The specification sets no utilization
limit for the top's own cells (sections 6.1 and 14.5), and the requirements'
43% and 48% are stated for the partitions. With ``--partition-lef`` the check
now judges each partition against 48% on the routed DEF that its abstract was
written from, fails when that DEF is missing or its outline differs from the
abstract, and reports the top's own figure with no limit. The top with its
own cells tripled therefore still passes (row ``utilization, top``).

The IR-drop sum can pass 3% only when a level's drop is above its own 1.5%
share, which that level's sign-off fails as well. The bad report above is of
that kind.

Not checked here:

- In the first run the floorplan check took only the two partitions. Its
  mode for the top was added later, runs on the placed top, and is not run on
  the routed top. The routed top's DEF holds no M7 blockages, because the
  flow's final report step deletes routing obstructions before it writes the
  final database, so the kept tracks of the routed top are held only by the
  M7 track check. The top's abstract draws one M7 obstruction over its whole
  outline, so it does not show the kept tracks as free to the chip. Neither
  was changed.
- The cells in the channels between count banks are counted and not judged.
  The placed top of t01 has 2,820 taps, 288 buffers and inverters and 38
  other cells there, 9 of them flops. The specification's table of regions
  gives these channels top-level wires only, while the flow draws rows and
  taps in them and soft blockages that let repair buffers in.
- The top's clock insertion delay is printed and not judged, because the
  specification sets no limit on it.
- No bad input was tried for the scan check's structural lines (chains
  against scan flops, the reach and fan-out of ``scan_en``), for hold in
  flat timing, for overlapping partitions in the channel check, or for a
  missing sign-off report in the IR-drop sum.
- The four-state check after reset, which runs on every level's netlist, was
  not part of this run.
