============================================
a02: hold buffers of release 1.4's final top
============================================

Release 1.4's final top has 1,345 hold buffers, against 735 in release 1.3
and the target of 767 (run record a01). The layout settings of both releases
are the same. Release 1.4 changed two inputs of the top's layout: the
register front end's RTL (commit 199be25) and the layout constraint that
leaves out the setup check at the partitions' ``scan_en`` pins (commit
8c75242). This record finds which of the two brought the rise, and where the
buffers go. No layout of the release changed, so the record run a01 and the
release run f05 stand as they are.

1. Three layouts of the final top
=================================

Each layout was built from an empty build folder at two threads a step,
from the commit named, with every level laid out anew. The counts are those
of ``make hold-buffers-top-final``, by class. The routed hold is the layout's
own reading at the fast corner before its repair on the routed layout.

The table gives the three layouts, which the run table lists as 1.3, 1.3+c
and 1.4.

==============================  ==============  ==================  ==============
Figure                          de47983         de47983 with the    ec0c617
                                (release 1.3)   constraint of       (release 1.4)
                                                8c75242
==============================  ==============  ==================  ==============
hold buffers, total             735             536                 1,345
input ports                     107             37                  383
of these on ``deq_id``          56              7                   276
partition boundaries            31              37                  38
output ports                    0               40                  0
shift paths                     349             166                 305
register to register            248             256                 619
routed hold before repair (ps)  -0.04           +1.7                -12.9
hold after the layout (ps)      +7.8            +6.6                +10.9
setup after the layout (ps)     -1.8            +86.0               +74.0
hold check, func FF (ps, own)   +8.0            +6.9                +10.8
==============================  ==============  ==================  ==============

The layout of release 1.3's commit gave 735 buffers, the count of release
run f04, so the build repeats release 1.3. Its layout still timed the setup
of the partitions' ``scan_en`` pins, which sign-off leaves out, and read
-1.8 ps there. The constraint alone lowered the
count to 536. The front end's RTL change, which adds one enable to the 43
field registers of the front end and nothing else, raised it to 1,345. The rise therefore
comes from how the layout answered a small change of the netlist, and not
from a setting.

2. Where the buffers go
=======================

Of the 383 buffers at input ports, 336 are on ``deq_id`` and ``deq_pool``.
These inputs have the kit's slowest delay cell at their pins in all three
layouts. Their hold depends on how late the tree clocks the dequeue ports'
registers after the register that the port delays count from. The table
gives that lag at the fast corner, over the 200 endpoints of ``deq_id``.

=====================  ==============  ==================  ==============
Lag after the port     de47983         de47983 with the    ec0c617
reference (ps)                         constraint
=====================  ==============  ==================  ==============
mean                   35.7            30.2                42.8
least                  32.6            27.5                29.4
most                   38.9            33.0                56.3
=====================  ==============  ==================  ==============

In release 1.4's final top the dequeue ports' registers arrive 7 to 13 ps
later on average, and spread over 27 ps against 6 ps. The first registers
of the ports, the skid slots along the north edge, split into two groups.
Those of ports 0 to 3 and 6, between x = 120 and 175 um, lag by 50 to 56 ps,
and those of ports 4 and 5, between x = 186 and 200 um, by 29 to 31 ps. The
two groups hang on different branches from the root. In the layout of
release 1.3's sources with the constraint, every port's slots lag by 27.5
to 33.0 ps. The tree builder met
its skew bound of 15 ps before routing, with less clock wire (11,251 um
against 12,705) and slower edges at the registers (44.8 ps against 37.6).
After routing, the layout read 65.9 ps of skew on ``clk``. The same spread
explains the register-to-register class, which is 2.4 times as large as in
the other layouts.

3. Two repairs that did not help
================================

Both were tried on the layout of ec0c617, changing only the final top's
repair on the routed layout.

- The hold repair aimed no further past its 3 ps margin than needed. The
  result was the same, 1,345 buffers, with the worst hold at +10.9 ps.
  The repair's overshoot comes from the delay cells' own steps.
- The routed tree evened out to the 15 ps bound before the hold repair. The
  router undid its one round, since the routed hold fell from -12.9 to
  -18.5 ps, and the count stayed at 1,345.

4. Not done
===========

The fix belongs to the final top's clock tree. The dequeue ports' registers
must reach the port reference within a few picoseconds, as the set ports'
registers were brought onto one branch in release 1.3. That is a new layout
of the final top, with its record and release runs, and is left to the next
release. The miss stays in signoff/pending. The experiments' changes were not
committed, and the layouts above were not signed off.
