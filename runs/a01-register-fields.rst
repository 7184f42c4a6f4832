==================================================
a01: register fields across a register-port reset
==================================================

A register-port reset could make the core perform an access that the
requester never made. The front end registered ``reg_req`` in ``req_q``, and
its request to the core rose from ``req_q`` on the next ``reg_clk`` edge. The
address, write flag and data registers had no enable and took the pins on
every edge, so the values that crossed with a new request were those of the
edge after the ``reg_req`` sample that qualified it. While the requester holds
the bus nothing shows. When ``reg_rst_n`` falls in the first cycle of an
access, the front end's reset clears the request only on the third edge after
the fall, and the request stays high for one ``reg_clk`` cycle, long enough for
the core to take it. A requester reset with the port may have dropped
``reg_req`` and left another access on the bus by then, and the core performed
that access (design review, row A1).

1. Mend
=======

The front end now takes the fields only on an edge at which it is out of
reset with no request sampled or raised (commit 199be25). That is the edge
whose ``reg_req`` sample starts the access, and the fields then stay as they
are while the request is high and through the front end's own reset. The
reset lasts at least five ``reg_clk`` cycles after it clears the request, and
the core's synchronizer sees the request fall within three ``clk`` cycles. An
abandoned access is therefore done with the requester's values or not at all.
The other crossings were read for the same pattern. The request and done are
single synchronized levels. The core registers its read data on the edge on
which done rises, in the final revision also when the pool block answers an
access to its registers, and changes it only in a later access, which needs a
new request. The final revision adds no crossing. No other crossing in either
revision has a qualifier and its data registered on different edges.

The final revision's RTL patch held the core's comment on its field register
as context and no longer applied. It was written again from an edited copy
(commit 327497c).

2. Bench case
=============

The ``resets`` run (``+test=resets +then=errors``) now abandons eight
accesses. ``reg_rst_n`` falls 0.1 ns before the edge that samples the
request, or 2 ns after it, and the requester drops ``reg_req`` and leaves a
write of another register on the bus. The cases are a read of ``STATUS`` with
a write of 0x4 to ``CONTROL`` left behind, a write of 0x2 to ``CONTROL`` with
another value left behind, and reads and writes with writes of counters,
``ERR_FLAGS`` and ``ERR_COMPLETION`` left behind, in both windows. Each reads
back the register that the left write reaches. The final revision's bench
also leaves writes of limit 0 to pools 5 and 6 on the bus, checked by reading
the limits and by the model's allocation decisions. The errors run now makes
over 256 stack parity errors in every lane, which catches a counter mutant that
survived before.

On the RTL of commit 5676c20 (release 1.3) the run failed in both revisions,
with 14 errors (base) and 397 (final). The first lines were:

.. code-block:: text

   cycle 1522: register CONTROL after an abandoned read (0x000) reads 4 (0x00000004), model 0 (0x00000000)
   cycle 1675: register CONTROL after an abandoned read, reset late (0x000) reads 1 (0x00000001), model 0 (0x00000000)
   cycle 3903: register CONTROL reads 0x00000005 after an abandoned write of 0x2, 0x00000005 left on the bus
   cycle 4363: register ERR_FLAGS after an abandoned read (0x018) reads 0 (0x00000000), model 32 (0x00000020)
   cycle 3385: register POOL_LIMIT[5] reads 0, model 32767                              (final)

Sign-off's bench check on that RTL gave ``FAIL bench 15 of 16`` in both
revisions, on the first of these lines. On the mended RTL the run passes in
both revisions, and the abandoned writes take effect with the requester's
own data (``CONTROL`` reads 0x2, ``POOL_LIMIT[6]`` 4660). Sign-off's
design, bench and mutants checks then passed at both tops, with 27 of 30
mutants caught in the base revision and 28 of 30 in the final one, and every
control mutant caught.

The partitions' configurations of the final revision run ``resets`` alone,
where the run took 14,124 cycles and stopped at the base bench's limit of
12,000 (``watchdog: test resets passed its limit of 12000 cycles``). Their
first record runs failed on it, and the final bench's limit is now 18,000
(commit ec0c617). All twelve runs of the partitions' list then passed in the
simulator.

3. Layout of the tops
=====================

Both tops were laid out anew from the mended RTL. Three layouts were made,
and the third is the release's.

The first layout used the flow unchanged. Sign-off's slack check read +91.7
ps setup and +11.1 ps hold (base) and +12.9 and +1.2 ps (final), against the
specification's 30 ps and 5 ps (specification, section Margins of the top).
The final top's layout had stopped every setup repair on the count banks'
``scan_en`` pins:

.. code-block:: text

   0 | ... | -162.622 | -2642.9 | 89 | g_cbank\[1\].u_cbank/scan_en      (after the tree)
   final | ... | -21.643 | -43.2 | 2 | g_cbank\[2\].u_cbank/scan_en     (routed)
   [WARNING RSZ-0062] Unable to repair all setup violations.

The count banks' timing views give their own scan enable tree 770 ps of
setup, which leaves the top about 130 ps to bring ``scan_en`` from the west
edge to their pins. Neither mode times that path, since both hold ``scan_en``
by case analysis. The repair, held on an end that it could not mend, took
back every change it tried, and the dispatch path that sign-off found at
+12.9 ps was never worked on.

The second layout gave ``scan_en`` a maximum input delay of minus one core
period in the layout's constraints. The layout's timer then took that value
as the minimum delay as well, read hold at -1,167 ps on every scan enable
path, and kept the setup path at its old delay, so the layout was dropped.

The third layout leaves out the setup check from ``scan_en`` to the
partitions' scan enable pins in the layout's constraints only, and keeps hold
and the top's own scan enable paths (commit 8c75242). The routed repair then
worked on the functional paths.

==========================================  ==============  ==============
Figure (base / final)                       First layout    Third layout
==========================================  ==============  ==============
layout's routed setup before repair (ps)    +58.7 / -21.6   +144.7 / +76.3
sign-off setup at SS (ps)                   +91.7 / +12.9   +141.1 / +71.0
sign-off hold at FF (ps)                    +11.1 / +1.2    +9.8 / +10.7
hold buffers at the top (own check)         not counted     593 / 1,345
==========================================  ==============  ==============

The final top's hold buffers exceed release 1.3's target of 767. By class
they are 383 at input ports (276 of them on ``deq_id``), 38 at partition
boundaries, 305 on shift paths and 619 between registers, against 107, 31,
349 and 248 in release 1.3. The routed layout failed hold at 255 ends (-12.9
ps worst), which the repair mended with 1,231 buffers, most of them HB1xp67.
The layout's tree builder put the top's registers 88 ps apart, against
101.9 ps in the base top. The cause of the rise was not found within this
release, and the miss stands in signoff/pending.

4. Record run
=============

The record run is ``make signoff SIGNOFF_FLAGS=--record`` on the sources of
commit ec0c617, whose layouts were already built in the same folder from the
same sources. It was made in two parts. The first ``make signoff`` signed off
the three base configurations and ran the base revision's own checks. Its
final partitions' runs failed on the final bench's cycle limit of the
``resets`` run (section 2), so that part was stopped, the limit was mended,
and the final revision's three runs and own checks were run again by their
own make targets. The final top's run was started beside its partitions'
runs to save time, and read their folders before they had reports:

.. code-block:: text

   SIGNOFF FAIL rcfl_top_final (not signed off): 29 passed; failed: levels
   fail rcfl_cbank: no run of its own has judged this GDS
   fail rcfl_flist: no run of its own has judged this GDS

Every other check of the final top passed. Run again alone once the
partitions' runs had passed, ``levels`` passed (``--only levels``), and
``power``, ``ir``, ``levels`` and ``goals`` were run again with ``--record``,
since without the partitions' runs the power counted the top's own cells
only (9.3 mW). The final top therefore has no whole sign-off run that
passed, and needs one before a release run. runs/signoff.csv holds the base
top's figures of the first part and the final top's figures of the second,
its power those of the run of ``power`` alone.

The figures are listed below, base revision first and final revision after
the slash (sign-off at SS and FF, own checks marked).

===================================  ==========================  ==========================
Figure                               Release 1.3 (f04)           Release 1.4 (this run)
===================================  ==========================  ==========================
verdict, partitions                  PASS / PASS                 PASS / PASS, figures equal
verdict, top                         PASS / PASS                 PASS / FAIL on levels only
top setup at SS (ps)                 +119.4 / +34.3              +141.1 / +71.0
top hold at FF (ps)                  +6.0 / +7.5                 +9.8 / +10.7
top shift setup at SS (ns)           +0.88 / +0.83               +0.97 / +0.82
top clock skew at SS (ps)            38.1 / 29.3                 40.4 / 48.7
flat timing, func SS setup (ps,      +50.6 / +28.0               +50.6 / +39.6
own check)
flat timing, FF hold (ps, own)       +5.6 / +8.0                 +9.2 / +9.5
hold buffers at the top (own)        483 / 735                   593 / 1,345
SLVT share of the top (own)          5.8 / 14.6%                 7.5 / 11.5%
top placed cells                     19,275 / 26,940             19,571 / 26,285
top power less memories, goal        33.362 / 37.350 mW          33.520 / 37.153 mW
figure (at most 38.453 / 42.810)
reset paths, worst func SS setup     +222.5 / +249.2             +284.3 / +230.6
and FF hold (ps, own)                +15.8 / +13.7               +15.0 / +16.1
four-state check on the netlists     XCHECK PASS                 XCHECK PASS
hand-off timing at the top (own)     87 / 98 port groups within  86 / 96 port groups within
                                     1 ps                        1 ps
===================================  ==========================  ==========================

The final top's power and IR drop are those of the run of ``power`` and
``ir`` alone (244.1 mW at TT, 1.13% VDD and 0.99% VSS, 1.57% and 1.44%
added across the levels by the own check, given that run's folder by hand,
since its make target reads the whole run's report). Its ``goals`` check in that run
judged only the power goal, which passed, and reported the other goals'
figures as not measured there.

5. Not covered
==============

The final top has no whole sign-off run that passed, and release 1.4 has no
release run. The hold-buffer count of the final top fails its target. The
partitions' layouts were built from release 1.3's sources and settings, and
their sign-off figures equal release 1.3's to the last digit, but their DEF
files were not compared with release 1.3's, whose build was not at hand.
Each register-port reset window is tried at one timing point.
