========================================
v01: runs of review rows P1 to P4 and S2
========================================

Review rows P1 to P4 (pool accounting of the final revision) and S2 (the
register-port reset during a write) named covers that had not been run. Each
now has a run. Rows P1 to P4 got one bench run each on the final RTL, and
row S2 got the existing ``resets`` run and a timing report of the reset paths
of release 1.1's tops. Nothing failed, so no fix is carried forward.

1. Bench runs of rows P1 to P4
==============================

Each run drives its row's failing case at the ports and checks the outcome
that the interface specification gives (section Pool accounting (final
revision)). Sign-off takes at most twelve bench runs, so each follows a run
of the existing list after a core reset (``+then=``). When the base bench's
``turn_disable`` run joined the same list, ``resets`` and ``errors`` came to
share a run, so ``pool_underflow`` now follows ``registers`` and
``pool_counts`` follows ``turn_disable``. The merged list passed sign-off's
bench check on the final RTL with CONTROL bit 2 (16 of 16 items). The runs
are listed below.

=====================  ================  ===================================================
Run                    After             Case and outcome checked
=====================  ================  ===================================================
``pool_underflow``     ``registers``     Pool 5 at limit 3 and count 0 takes a release of a
                                         pool 0 cell dequeued with pool 5. The count reads
                                         0, ``ERR_POOL`` 1, ``ERR_FLAGS`` bit 6 set and
                                         ``ERR_WHERE`` names pool 5. Four requests of pool 5
                                         in one cycle then get exactly three grants, and two
                                         more after the three cells are released. The same
                                         underflow on pool 6 at the reset limit leaves it
                                         granting: eight grants in two cycles, count 8.
``pool_release``       ``pools``         Pool 3 at limit 1 holds its only ID. Ports 0 to 2
                                         ask for pool 0 in every cycle, so that the freed ID
                                         comes back as soon as its stack holds it, and port 3
                                         asks for pool 3 in every cycle. No request before
                                         the ID's last read completes may be granted, the
                                         request of the cycle after the ID comes back must
                                         be granted unless an earlier one was, and exactly
                                         one is granted.
``pool_stall_denial``  ``one_port``      With every ID live, port 0 asks for A (pool 2), B
                                         (pool 7 at limit 0), C and D (pool 2) in four
                                         consecutive cycles. No response comes while A
                                         waits. Sixteen cells, one a partition in each of
                                         four cycles, refill the four stacks together. Port
                                         0 must answer ID, denial, ID, ID.
``pool_counts``        ``turn_disable``  All 16,384 IDs live in pool 0, then each port
                                         offers eight more requests of pool 0. Every one
                                         taken is granted, at most 20 wait, and the count
                                         equals 16,384 plus those waiting. Thirty-two frees
                                         then answer them all with IDs, and the count
                                         returns to 16,384.
=====================  ================  ===================================================

The reference model judged every response against the lower and upper
release bounds as before. Its lower bound had counted an ID returned in the
request's own transfer cycle, one cycle more than the specification's "cycle
t-1 or earlier". It now counts returns of earlier cycles only, which can only
widen the range of correct outcomes.

The bench was run by::

    make final-tree
    signoff run signoff/rcfl_top_final.toml -j 3 --only bench --out build/signoff/topf.bench

It passed 16 of 16 items in 71 s, and every figure that runs/signoff.csv
records for the final top stayed the same. The new runs printed::

    pool 3's ID: last read completed in cycle 13495, back on port 1 in cycle 13508,
      first grant of pool 3 to the request of cycle 13507
    port 0 behind an empty stack: responses GDGG from cycle 19753
    20 requests of pool 0 waiting for an empty stack: 5 5 5 5 a port

In ``pool_release`` the first grant of pool 3 went to the request transferred
one cycle before the ID came back, so the count had dropped before any stack
could return the ID, and the lower bound of row P2 was met with a cycle to
spare. The runs' times on the RTL are given below (simulator wall time as
printed, on a loaded machine).

==========================================  ===========  ========
Run                                         Simulated    Time (s)
==========================================  ===========  ========
``errors``, then ``pool_underflow``         32 us        1.5
``pools``, then ``pool_release``            24 us        1.5
``one_port``, then ``pool_stall_denial``    26 us        1.2
``resets``, then ``pool_counts``            22 us        1.3
longest run of the list (``registers``)     38 us        1.9
==========================================  ===========  ========

1.1 Seen to fail
----------------

Each run was made against a copy of the final RTL with its row's fault put
back, built in the build folder only. In the copies for rows P1, P3 and P4
the changed module's own assertions were taken out, so that only the bench
could find the fault. The first error printed is given below.

The faults were: the headroom only added to and never clamped after an
underflow (row P1), releases counted six cycles later (row P2), a response
that finishes the oldest granted entry whether answered or not (row P3), and
a count held at 16,384 (row P4).

=========  =====================  ===========================================================
Row        Run                    First error
=========  =====================  ===========================================================
P1         ``pool_underflow``     ``allocation port 3, pool 5, transferred in cycle 826:
                                  granted with count and lower ports at least 3 against
                                  limit 3``
P2         ``pool_release``       ``allocation port 3, pool 3, transferred in cycle 584:
                                  denied with count and lower ports at most 0 against limit
                                  1``
P3         ``pool_stall_denial``  ``allocations behind an empty stack never answered``
P4         ``pool_counts``        ``every ID live and the waiting grants of pool 0: register
                                  POOL_OCCUPANCY[0] reads 16384 (0x00004000), expected
                                  16404``
=========  =====================  ===========================================================

With the reference model's judgement also taken out, the run's own checks
failed on the first two faults: ``four requests of pool 5 after an underflow,
limit 3: responses GGGD`` came back as ``GGGG``, and ``the request of cycle
584, after its only ID came back in cycle 583, was denied``.

1.2 Mutants
-----------

Sign-off's mutant check was run by::

    signoff run signoff/rcfl_top_final.toml -j 3 --only mutants --out build/signoff/topf.mutants

It passed in 506 s: 30 of 30 drawn mutants caught and 20 of 20 in control
logic, one of each proved equivalent. The draw is the same 52 mutants as in
release run f02. The draw holds five mutants on pool accounting lines, listed
below with the run that failed first.

======  ========================================================  ===========  ===================================
Number  Mutant                                                    Verdict      Run
======  ========================================================  ===========  ===================================
5       ``rcfl_pool.sv:74``, a lower port asking for the same      caught       ``pools``, then ``pool_release``
        pool never counted (``lower``)
9       ``rcfl_alloc_port.sv:139``, ``queue_deny[0]`` stuck at 0   caught       ``core_reset``
13      ``rcfl_reg_core.sv:144``, ``pool_write`` stuck at 1        equivalent   none (proved)
29      ``rcfl_top.sv:409``, ``alloc_denied[0]`` stuck at 1        caught       ``core_reset``
91      ``rcfl_alloc_port.sv:175``, ``credit_held > 1`` becomes    caught       ``resets``, then ``pool_counts``
        ``credit_held > 0`` (``spare_many``)
======  ========================================================  ===========  ===================================

Run alone with mutant 91, ``resets`` passes and ``pool_counts`` fails with
``23 granted requests waiting, more than 20``. In release run f02 it was
caught by ``one_port``. Mutant 5, run alone, is caught by ``pools`` and not by
``pool_release``.

2. Row S2
=========

2.1 Bench
---------

The base bench's ``resets`` run already lowers ``reg_rst_n`` 0.1 ns before
the ``reg_clk`` edge that takes a write request, once to an unmapped address
and once to ``CONTROL``, and then checks ``CONTROL`` and the counters. The
final bench adds two ``POOL_LIMIT`` writes cut the same way. No change was
needed. A zero-delay simulation cannot show the row's fault, so the timing
below is the row's real cover.

2.2 Timing of the reset paths
-----------------------------

Sign-off's timing reports list the worst path of each endpoint only. They
show a reset path where it is the worst into its endpoint (setup from
``rst_q`` into ``u_reg_frontend.request``, and from ``rst_west`` into the
counters), but not, for example, the hold of ``rst_q`` into the front-end
flops, whose worst path starts elsewhere. The paths were therefore timed in
a plain timer, OpenROAD's, by scripts/reset_sta.tcl. It read release run
f02's sign-off folders of both tops: the routed layout, the SPEF of each
corner, the libraries of sign-off's timing session and the constraints that
sign-off wrote for each mode and corner. For every stage of both
synchronizers, every reset flop of the core and both reset pins, it reports
the worst path to each endpoint of the start's fanout, and lists the
endpoints that no path reaches. The three paths compared with sign-off's
reports have the same slack there: ``rst_west`` to ``underflow_q[51]``
(+159.7 ps at SS and +642.4 ps at FF) and ``reg_rst_n`` to the
synchronizer's select (+5,798.6 ps at SS).

In functional mode every path from the synchronizers through the added flops
(``release_hold`` and ``rst_q``) to the front-end flops, and from the core's
synchronizer through its two distribution stages to every flop of the
regions, the output flops included, is timed for setup and hold at both
corners, and all slacks are positive. In shift mode ``scan_mode`` selects
the reset pin at the synchronizer's output, so ``rst_q`` no longer reaches
the front-end flops (3 endpoints at the register port, 12 at the core), and
those flops are timed from the pin instead. The other paths are timed as in
functional mode. In every group the worst setup is at SS and the worst hold
at FF, and both are given below (ps, base top first, final top after the
slash).

The groups are these. The front-end flops are ``req_q``, ``request`` and
``reg_ack`` of the register port. The core's first stage is ``early_*``,
``cbank_rst``, ``flist_rst`` and ``init_*``, which ``rst_q`` feeds, and its
second stage is ``rst_north``, ``rst_middle``, ``rst_south`` and
``rst_west``, which reset the top's regions (1,251 endpoints in the base top
and 1,765 in the final), the output flops among them (20 and 24). The
partitions' reset pins are endpoints of the first stage.

=================================================  =================  ===============  =================  ===============
Paths                                              Setup, func        Hold, func       Setup, shift       Hold, shift
=================================================  =================  ===============  =================  ===============
register port, synchronizer stages                 +9,842 / +9,838    +16.7 / +16.2    +9,842 / +9,838    +16.7 / +16.2
register port, ``rst_q`` to the front-end flops    +9,700 / +9,704    +69.8 / +62.8    not timed          not timed
register port, ``reg_rst_n`` to the same           not timed          not timed        +5,671 / +5,672    +12.1 / +11.8
core, synchronizer stages                          +1,001 / +997      +16.0 / +15.4    +9,825 / +9,821    +16.0 / +15.4
core, ``rst_q`` to the first stage                 +415 / +372        +33.6 / +35.6    +9,801 / +9,795    +33.6 / +35.6
core, first stage to the second stage              +629 / +493        +17.8 / +20.7    +9,453 / +9,317    +17.8 / +20.7
core, second stage to the regions' flops           +159.7 / +197.6    +22.4 / +24.9    +8,984 / +9,022    +22.4 / +24.9
core, second stage to the output flops             +173.7 / +197.6    +106.0 / +83.7   +8,998 / +9,022    +106.0 / +83.7
core, ``rst_n`` to the first stage                 not timed          not timed        +5,090 / +5,186    +35.5 / +34.5
=================================================  =================  ===============  =================  ===============

A path marked not timed is cut by ``scan_mode`` at the synchronizer's
output, as intended. In shift mode ``rst_q`` of the core still reaches one
scan input, which gives its figures there. The hold figures of the core's
``rst_q`` and of its two stages come from scan-chain paths into a
neighbour's scan input, the worst paths from these starts. Into the first
stage's data inputs the hold of ``rst_q`` is +97.9 / +123.5 ps at FF.

The worst paths are these:

- Register port, setup: ``u_reg_frontend.u_reset.rst_q`` to
  ``u_reg_frontend.reg_ack``, +9,700.3 ps at SS (base). Hold:
  ``u_reg_frontend.u_reset.u_first`` to ``u_second``, +16.2 ps at FF (final),
  and into a front-end flop, ``rst_q`` to ``u_reg_frontend.request``, +62.8 ps
  at FF (final).
- Core, setup: ``u_reset_ctrl.rst_west`` to ``u_event_sum.underflow_q[51]``,
  +159.7 ps at SS (base), and into an output flop ``u_reset_ctrl.rst_north``
  to ``g_deq_port[4].u_port.deq_ready``, +173.7 ps at SS (base). Hold:
  ``u_reset_ctrl.u_sync.u_first`` to ``u_second``, +15.4 ps at FF (final).
- Shift mode, from the pins: ``reg_rst_n`` to ``u_reg_frontend.reg_ack``,
  +5,671.0 ps setup at SS (base), and removal at
  ``u_reg_frontend.u_reset.u_first``, +11.8 ps at FF (final).

The commands were, for each top, mode and corner::

    S=<release build>/signoff/rcfl_top            # and rcfl_top_final
    RESET_STA_LIBERTY="<the libraries of $S/timing/func/SS/sta.tcl>" \
    RESET_STA_DB=$S/layout/final.odb RESET_STA_SPEF=$S/parasitics/SS.spef \
    RESET_STA_SDC=$S/timing/func/SS/effective.sdc RESET_STA_OUT=build/reset_sta/rcfl_top.func.SS.tsv \
      openroad -no_splash -no_init -threads 1 -exit scripts/reset_sta.tcl

The eight sessions took 28 to 81 s each and at most 1.0 GB. Seen to fail:
with ``set_false_path -from`` ``rst_q`` of the register port added to the
functional SS constraints, the report lists its four endpoints as untimed
for setup and hold.

3. Not checked
==============

- The reset pins' paths into the synchronizers' asynchronous pins have no
  removal check in functional mode, because the constraints cut hold from
  both reset pins. Assertion there is asynchronous by design, and the two
  added flops make it synchronous for every other flop.
- The typical corner was not timed, and the changed layouts of the next
  release were not timed. A metal-only change that reroutes a reset net needs
  the report again.
- The new bench runs were run on the final RTL only. The gate-level
  check, which runs every bench run on the netlists, was not run, and will
  run in the final top's next full sign-off run.
- The interface specification lets a port keep up to eight requests
  unanswered (section Allocation ports), while section Grant and denial
  bounds the granted requests not yet answered at 20. The design takes five a
  port, and ``pool_counts`` holds it to 20.
