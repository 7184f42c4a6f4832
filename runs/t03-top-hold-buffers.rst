==================================================
t03: the top's hold buffers and setup margin (F1)
==================================================

The top signed off in t01 with +11.6 ps of setup slack at SS and 4,242 hold
buffers. Its worst path entered at ``deq_valid[1]`` and passed ten of them
before the skid buffer of dequeue port 1. The buffers were counted by path
class with ``make hold-buffers-top`` (scripts/hold_buffers.py), which follows
each repair chain to its driver and loads and times the worst path through
each class in the top's own session, on the partitions' views and the flow's
parasitics.

Causes and fixes
================

Input ports (1,799 buffers). The layout constraints padded the minimum input
delay of every input by 45 ps, because the flat-timing script took its port
reference from a count bank's memory clock pin, which the constraints' helper
had measured before the parasitics were read. That reference was 9.3 ps
earlier than the top's registers, not 45. The script now counts port delays
from the top register nearest the mean clock arrival of the top's own
registers, as the specification and sign-off do, and the pad is gone. With
every hold buffer at zero delay the inputs still miss hold by up to 26 ps
(264 endpoints), because the port registers sit on the tree's later leaves,
so a few hundred buffers remain.

Register to register (1,157) and shift paths (1,277). The top repaired hold to
20 ps at FF, twice the partitions' margin, a value set when the top read
0.5 ps on one input register. Most scan-input links and many short
register paths sat between 10 and 20 ps. The margin is now 10 ps, as in the
partitions. Shift paths are still repaired with scan enable free, which times
the scan inputs as shift mode does; without their buffers shift hold would
miss by 5.1 ps.

Partition boundaries (9). The partitions' registers are clocked 8 to 22 ps
before the top's registers at SS (cbank 0 to 3: -13.9, -12.0, -22.1, -21.4;
free list -7.6), within the 30 ps skew target. The boundary needed only nine
buffers, so the tree was left as it is.

Two RTL changes came in between: the dispatch turns of review row D4
(commit cd3d9d7) and their rewrite after gate-level simulation stalled
(commit d3bde3c). Each moved the placement, so the table gives both steps.

Before and after
================

The table gives sign-off's own figures (SS setup, FF hold, both modes), the
flat-timing script's, the flow's last report and the hold-buffer classes.

================================  ============  ============  ============  ============  ============
Figure                            t01           turns, pad,   no pad,       no pad,       rotated pick
                                  (e32c5d1)     20 ps         20 ps         10 ps         (d3bde3c)
                                                (cd3d9d7)                   (d03eac3)
================================  ============  ============  ============  ============  ============
hold buffers                      4,242         3,445         2,717         1,629         1,405
- input ports                     1,799         not counted   not counted   562           512
- output ports                    0             not counted   not counted   47            175
- partition boundaries            9             not counted   not counted   21            3
- shift paths                     1,277         not counted   not counted   409           346
- register to register            1,157         not counted   not counted   590           369
sign-off setup, SS (ps)           +11.6         not run       +52.8         +71.9         +105.3
sign-off hold, FF (ps)            +16.9         not run       +18.0         +8.5          +10.5
flat script, func SS / FF (ps)    +4.2 / +9.7   not run       not run       +71.6 / +8.8  +71.6 / +9.7
flow after routing (ps)           +33.1 / +10.1 +73.5 / +10.7 +60.3 / +16.4 +78.1 / +8.5  +94.8 / +10.0
================================  ============  ============  ============  ============  ============

The flat script read +6.7 / +9.7 on the t01 layout once its reference was
fixed (the +4.2 came from the old reference). Its worst setup path after the
fixes lies inside a count bank (``req_valid_q[0]`` to a bank-queue entry),
where the partition alone reads +65.9 ps in its flow. Its shift mode timed only part
of the design until scan enable was left free there (commit 651fa81): with
scan enable held at 1 the timer passes no rising edge through the clock
gates, and 13,776 registers were unclocked. It now times all 22,016
registers and 24 macros in both modes.

Worst paths
===========

t01, through ten hold buffers (views session, +7.0 ps)::

    deq_valid[1] -> input364 -> hold17253 -> _21706_ -> hold16636..16638,
    hold8998..9002 -> ... -> hold17726 -> g_deq_port[1].u_port.u_skid.g_slot[1].entry[13]/D

After (d3bde3c), sign-off SS setup, +105.3 ps, a register counter's carry::

    u_event_sum.inc_deq_merged[0] -> ... -> u_reg_core.u_deq_merged.value[31]/D

After, the worst input path in the views session passes six hold buffers,
+112.3 ps::

    deq_valid[1] -> ... -> g_deq_port[1].u_port.u_skid.g_slot[0].entry[5]/D

Not checked
===========

The class counts of the two middle steps were not taken. The shift-mode
hold-buffer timing in hold_buffers.py still runs in functional mode only.
