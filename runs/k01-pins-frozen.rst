==================================================
k01: pins frozen at release 1.0, and the pin check
==================================================

Up to release 1.0 the pins of every level were placed by the flow's pin
placer between the two global placement passes, from constraints by
interface. A netlist change, such as added spare cells, could therefore move
pins that the chip had already taken from the release's views. Each level's
pins now stand in a pin file written from the routed database of release 1.0
(commit c0db96f), and the flow places every signal pin at the file's
rectangle and locks it. ``make check-pins`` compares the routed pins of both
revisions with the files.

Pin files
=========

``make pin-files RELEASE_BUILD=...`` wrote the three files from the routed
DEFs of release 1.0. Written a second time, they came out byte for byte the
same. The files hold the following pins.

==============  ===========  ===========  ======  ================================
Level           Signal pins  Supply pins  Shapes  Signal pins by edge and layer
==============  ===========  ===========  ======  ================================
``rcfl_cbank``  385          2 (M6)       432     north and south M5, east and west M4
``rcfl_flist``  291          2 (M6)       333     north and south M5, east and west M4
``rcfl_top``    451          2 (M7)       681     160 north and 176 south on M5, 115 west on M4
==============  ===========  ===========  ======  ================================

Where the pins are placed
=========================

The pins were first placed from the file in the floorplan, as the tracks are
made (the flow's ``FOOTPRINT_TCL``). The floorplan then matched release 1.0
in its power grid, blockages, macros and taps, but the flow skips its first
global placement pass once every pin is placed, and placement came out
different. The count bank lost 37 ps of setup slack in the flow's report and
46 ps in sign-off's slack check, while the free list gained a little.

The reader was then moved to the point where the pin placer ran, just before
the stock pin placement step (``PRE_IO_PLACEMENT_TCL``). The first placement
pass runs without pins as it did for release 1.0, and the pin placement step
finds every pin locked and places none::

    [INFO FLW-1107] 385 pins placed from .../pins/rcfl_cbank.pins
    [INFO PPL-0002] Number of I/O             0

With the release's netlists, every base level then gave the routed database
of release 1.0 again. Each routed DEF differs from the release's only in the
status of its signal pins (``+ PLACED`` in the release, ``+ FIXED`` now: 385,
291 and 451 lines), and the routed netlists and parasitics are byte for byte
the same. The table gives the flow's final slack (ps, setup at SS, hold over
both corners) and, for the partitions, sign-off's slack check (``signoff run
--only slack``).

==================================  ===============  ===============  ===============
Figure                              rcfl_cbank       rcfl_flist       rcfl_top
==================================  ===============  ===============  ===============
release 1.0, flow setup / hold      +65.9 / +10.0    +79.8 / +9.7     +94.8 / +10.0
pins in the floorplan, flow         +28.5 / +7.7     +82.1 / +9.5     +112.7 / +7.2
pins in the floorplan, sign-off     +35.6 / +8.8     +82.1 / +9.5     not run
pins before the pin placement, flow +65.9 / +10.0    +79.8 / +9.7     +94.8 / +10.0
pins before the pin placement,      +81.7 / +9.7     not run          not run
sign-off
==================================  ===============  ===============  ===============

The floorplan rows are of a layout that was not kept. Of the kept layouts
only the count bank's slack was checked by sign-off again, and it gave the
release's figures. The free list and the top were not, because their
netlists and parasitics are those of release 1.0, whose sign-off gave
+86.8 / +9.5 and +105.3 / +10.5 ps (f01).

The layout tool refuses the status FIXED for a pin, so the reader sets
LOCKED, which the DEF writes as FIXED.

Final revision
==============

The final levels still take their pins from the base revision's routed
database through the frame, unchanged. Rebuilt in that frame (``make
gds-top-final``), each final level again gave the routed database of release
1.0 apart from the status of its signal pins, with the same netlist,
parasitics and flow slack (+39.6 / +9.7, +74.2 / +9.5 and +40.7 / +8.1 ps).
Sign-off's ``[frozen]`` check (``--only frozen``) passed at all three final
levels (4 of 4 items each), so the final pins still equal the base pins.

Check seen to fail
==================

The check passed on all six routed DEFs (``6 passed, 0 failed``). It was
then run on a copy of the count bank's routed DEF in which ``credit[0]`` was
moved one M5 track (48 nm) east, from x = 20.748 to 20.796 um::

    python3 scripts/pin_file.py check rcfl_cbank=pins/rcfl_cbank.pins,build/pin_check_demo/moved_pin.def

    FAIL rcfl_cbank: 1 differences from pins/rcfl_cbank.pins
      credit[0]: file M5 (20.736 126.816 20.760 126.900); layout M5 (20.784 126.816 20.808 126.900)
    0 passed, 1 failed

It exited 1. On a copy of the top's DEF with ``scan_out[0]`` removed and
``reg_clk`` made an output it printed ``scan_out[0]: in the pin file, not in
the layout`` and ``reg_clk: signal input in the pin file, signal output in
the layout``, and on a DEF that does not exist ``cannot read
build/pin_check_demo/missing.def``, each with exit 1.

Not run
=======

No whole sign-off run was made on the rebuilt layouts, and the top's and the
final levels' own checks other than the floorplan check and the pin check
were not run again.
