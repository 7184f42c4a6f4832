============================
Final revision (ECO patches)
============================

The final revision adds pool accounting to the frozen base revision, as the
specification gives it in section Pool accounting (final revision). The base
RTL, bench and scripts stay as they are, so that make still rebuilds the base
revision. The final revision's changes are patches in this folder, which make
applies in name order to a copy of the base tree.

========================  =====================================================
Patch                     Content
========================  =====================================================
``10-pool-rtl.patch``     RTL of the final revision (under ``rtl/``)
``20-pool-bench.patch``   bench of the final revision (under ``tb/``)
``30-pool-xcheck.patch``  four-state bench of the final revision
                          (``tb/rcfl_xcheck.sv``)
========================  =====================================================

The patches are generated files. Each is the ``git diff`` of an
edited copy of the tree against the base tree, and is not edited by hand.

1. Use
======

The targets below are defined in ``eco/final.mk``.

===========================  ===================================================
Target                       What it does
===========================  ===================================================
``make final-tree``          copies ``rtl/``, ``tb/``, ``models/``, ``designs/``
                             and ``murphi/`` to ``build/final/`` and applies
                             every patch, failing on a patch that does not
                             apply. The copy is remade whole when the content
                             of the base tree or of a patch changes.
``make function-final``      lock, design and bench of each level's final
                             configuration (``signoff/*_final.toml``)
``make synth-final``         synthesis of the three final levels, in
                             ``build/flow_final_*/synth/``
``make xcheck-final``        four-state check after reset on the final RTL
                             (section 4)
===========================  ===================================================

The final configurations include the same locked limits files as the base
ones, and their design descriptions (``designs/*_final.json``) name the
patched copies under ``build/final/``.

2. Changing the RTL patch
=========================

The RTL patch is regenerated from an editable copy::

    make eco-edit          # build/eco-edit: base tree committed, patches applied
    # edit build/eco-edit/rtl/
    make eco-rtl-patch     # git diff of build/eco-edit/rtl/ to eco/10-pool-rtl.patch

New files under ``rtl/`` are included, because ``eco-rtl-patch`` marks them
for addition before taking the difference. ``build/eco-edit`` must be removed
before ``make eco-edit`` makes a new one.

A change to the base RTL can alter lines that the RTL patch holds as context,
and ``make eco-edit`` then stops at that patch, with the base already
committed in the copy. The patch is then applied there with ``git apply
--reject``, each rejected hunk is made by hand in ``build/eco-edit/rtl/`` and
its ``.rej`` file removed, and ``make eco-rtl-patch`` writes the patch again.
The final tree that ``make final-tree`` makes from it must differ from the
one before by the base change alone, which ``diff -r`` of the two ``rtl/``
copies shows. The bench patch is taken the same way from ``tb/`` without the
four-state bench, and ``make eco-bench-patch`` writes it to
``20-pool-bench.patch``. ``make eco-xcheck-patch`` writes the four-state
bench's difference to ``30-pool-xcheck.patch``.

3. Bench of the final revision
==============================

The bench patch gives every dequeue the pool of its cell's allocation, unless
a test gives it another, and draws a pool for every allocation request. The
reference model follows the pool counts, the limits and the pool that each
freed ID is charged to. It judges each response against the bounds of the
interface specification (section Grant and denial), which are exact while no
release of the pool is pending, and compares the counts exactly after quiet
periods. Its lower release bound counts only IDs returned before the
request's transfer cycle. Sign-off takes at most twelve bench runs, so
``same_cycle`` and ``back_to_back`` share one run (``+then=``), with a core
reset between them, as ``resets`` and ``errors`` do in both revisions, and
each of the runs of review rows P1 to P4 follows another run in the same way,
as the table says. The runs add the following
to the base revision's.

=================================  ============================================
Run                                Cases added
=================================  ============================================
``workload``                       pools drawn from all eight and no denial in
                                   the measured window, then pools 6 and 7 held
                                   at half and at their count in traffic
``credits``                        a set of one bank every cycle with every
                                   dequeue port waiting on that bank, each
                                   port's ``deq_ready`` low at most 336 cycles
                                   in a row, and two dequeue lanes a round
                                   behind a full set FIFO, so that every lane
                                   entry starts behind eight sets
``same_cycle``, ``back_to_back``   the pool charged when the dequeues of one
                                   cell carry different pools, merged and not
``core_reset``                     the reset with counts and denials, a limit
                                   write waiting over it, allocations in the
                                   first cycle after it, and a count read
                                   waiting over a second reset
``resets``                         limit writes cut by the register-port reset,
                                   a pool access in the first cycle after it,
                                   and writes of limit 0 left on the bus by
                                   accesses that the reset abandons
``registers``                      the final register map and unmapped
                                   addresses, counts read in traffic
``one_port``                       denials behind a grant that waits for an
                                   empty stack
``errors``                         pool underflows, ``ERR_POOL``, ``ERR_FLAGS``
                                   bit 6 and the pool in ``ERR_WHERE``
``pools``                          four requests of one pool at counts L - 4
                                   to L, two pools in one cycle, grants in
                                   flight, limits 0, equal, below the count and
                                   reset, and limits written above, at and
                                   below the count in traffic
``random``                         random pools and limit writes in traffic
``pool_underflow``                 after ``registers``, a release charged to a
                                   pool at count 0 with limit 3, then four
                                   requests of it in one cycle, and the same
                                   at the reset limit
``pool_release``                   after ``pools``, the only ID of a pool at
                                   limit 1 freed and taken again at once, with
                                   a request of the pool in every cycle
``pool_stall_denial``              after ``one_port``, with every ID live, a
                                   grant, a denial and two grants on one port,
                                   answered in request order once the stacks
                                   refill together
``pool_counts``                    after ``turn_disable``, every ID live in one pool
                                   and five granted requests waiting on each
                                   port, so that the count reads 16,404
=================================  ============================================

The other runs (``slow_fast``, ``long_latency``, ``turn_disable``) carry
pools and check the counts and limits with every register check.

4. Four-state check of the final revision
=========================================

The four-state check after reset runs the bench of ``30-pool-xcheck.patch``
on the final RTL (``make xcheck-final``, in CI) and on the routed final
netlists of every level (``make xcheck-netlist-final``, among the own checks
of ``make signoff``). The netlists default to the build's own final layouts
and can be given as ``XCHECK_FINAL_NETLISTS``, top first. The run record x01
gives the figures and the bad inputs that the check was seen to fail on.

The pool pins are driven as the interface specification allows (its
Overview, and section Pools and counts), and nothing inside the design is
forced. ``deq_pool`` and ``alloc_pool`` are unknown in every cycle in which
their valid is low, and under a valid they carry a pool. Each
allocation asks for a pool, so that the eight pools are all used, and every
dequeue carries the pool of its cell's allocation. A limit of 1 written to
pool 7 before the allocations makes four of the five requests for it come
back denied. The table gives the outputs whose check differs from the base
revision's.

=============================  ==============================================
Output                         Checked
=============================  ==============================================
``alloc_rsp_deny``             known from the fifth edge of the core reset,
                               as in the base revision, and now high in four
                               responses
``alloc_rsp_id``               under ``alloc_rsp_valid`` with
                               ``alloc_rsp_deny`` low only, because a
                               denial carries no ID
``free_pool`` (count banks),   under the valid of their channel only, because
``rel_pool`` (free list)       in the final revision they carry the pool of
                               the ID beside them (RTL run only)
``reg_rdata``                  in each read, including ``ALLOC_DENIED``,
                               ``ERR_POOL``, ``POOL_LIMIT[7]`` and all eight
                               ``POOL_OCCUPANCY``
=============================  ==============================================
