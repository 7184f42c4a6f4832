==============================================
d01: turn disable in the RTL of both revisions
==============================================

``CONTROL`` bit 2 (turn disable) was added to the register block and to
dispatch in commit 1e2d0a6, in the base sources and in the final revision's
RTL patch. The bit is one flop, reset by the core reset, and one term on the
start of a turn. This record shows that with the bit at 0 both tops behave as
before the change, by the existing bench runs and by proofs of the two
changed modules. The bench runs of the bit itself are not part of it.

Bench runs with the bit at 0
============================

Every bench run of ``rcfl_top`` and ``rcfl_top_final`` was made on the RTL
before the change (commit 0134f66) and after it, each with sign-off's bench
check alone. Eleven runs of each top print the same log before and after,
line for line, except the simulator's own wall-time lines. The run
``registers`` fails after the change, because it writes 0xFFFFFFFF to
``CONTROL`` and expects bit 2 to read 0, which the specification no longer
gives::

   cycle 3130: register CONTROL (0x000) reads 7 (0x00000007), model 3 (0x00000003)

The final top's run fails the same way at cycle 8461. That run also sets the
bit, so it is not a run with the bit at 0. The bench's model of ``CONTROL``
was then given the third bit (commit ac4bba8), and ``registers`` passes on
both tops, expecting 7 after the write of all ones.

============  ====================  ====================  ======================
Top           Before                After                 Logs of passing runs
============  ====================  ====================  ======================
base          16 of 16 items pass   15 of 16, registers   11 of 11 the same
                                    fails
final         16 of 16 items pass   15 of 16, registers   11 of 11 the same
                                    fails
============  ====================  ====================  ======================

Proofs with the bit held at 0
=============================

Dispatch was compared with the equivalence checker, in the project's own
settings (three reset cycles, ``scan_en`` held at 0, registers free). The
reference is dispatch before the change, and the design is dispatch after
it, synthesized with ``turn_disable`` tied to 0 under the old ports. Both
revisions proved equivalent, each in 4 s or less. With the input tied to 1
instead, both failed, as they must.

The register block was given to the equivalence checker the same way, with
the write data masked so that no ``CONTROL`` write carries bit 2. It found no
relation between the registers within its budget (363 s for the final
block, 729 s for the base one) and gave no answer, because the bit stays 0
only through an invariant of the access registers, which have no reset. A
model checker (SymbiYosys, ABC's PDR) then proved a miter of the old and new
block of each revision: from three reset cycles, and while no ``CONTROL``
write carries bit 2, ``turn_disable`` stays 0 and every output is the same
(``done`` always, read data while ``done`` is high, the parity controls, and
in the final revision the pool access and its data while it is raised). The
base proof took 48 s and the final 80 s. Without the assumption on the write
data both fail at step 5, on ``turn_disable``.

The top only wires ``turn_disable`` from the register block to dispatch, in
both revisions. The wrappers, miters and job files of these proofs were
written in the build folder and are not kept.

Synthesis and lint
==================

Both tops synthesize. The estimates below are synthesis's own, before
layout. The latest path of the base top ends at the flops that hold the lanes
during a turn, before and after, and the new term lies on it.

==========  ==================  ==================  ==========================
Top         Cells               Registers           Setup estimate at 1,176 ps
==========  ==================  ==================  ==========================
base        14,543 to 14,558    3,741 to 3,742      +3 to +5 ps
final       20,063 to 19,967    4,838 to 4,839      +4 to +2 ps
==========  ==================  ==================  ==========================

Verilator's lint with all warnings on gives none for either top's RTL, before
and after. Sign-off's design check passes at both tops, its lock check had no
locked files beside the checkout to compare with, and the four-state checks of
both revisions' RTL pass.
