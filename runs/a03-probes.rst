=====================================================
a03: probes of the register-port reset and counters
=====================================================

Three statements of the interface specification were probed by simulation
outside the bench on release 1.4's RTL: that an access abandoned by the
register-port reset is done with the requester's values or not at all
(section Register-port reset), that the counters equal their events after 64
quiet core cycles (section 10), and that ``DISPATCH_STALL`` and
``FENCE_FULL`` read 0 after traffic with spread IDs (section 10). Each probe
is a test module that drives ``rcfl_top`` at its pins with the project's
simulator, one thread a run. The probes are not part of the project and were
not committed. Each was seen to fail on a bad input.

1. Register-port reset
======================

The probe raised an access, let ``reg_rst_n`` fall at 28 points from 9.7 ns
before the first ``reg_clk`` edge that samples ``reg_req`` to 55.3 ns after
it, and dropped ``reg_req`` 0.1 to 35 ns after the fall, leaving a write of
another register on the bus (``CONTROL``, ``ERR_FLAGS``, a counter clear and,
in the final revision, ``POOL_LIMIT``). The abandoned accesses were reads,
writes of ``CONTROL``, ``ERR_FLAGS``, a counter and an unmapped address, and
in the final revision a ``POOL_LIMIT`` write. Resets were 40 ns (the least
that the specification allows), 44.4 ns and 80 ns long. After each trial
every register was read and held to its old value, or to the held write's
value at that write's address. The table gives the trials at the functional
clocks (``clk`` 1.176 ns, ``reg_clk`` 10 ns, six phases), base / final.

=======================================  ================  ========
Case                                     Trials            Failed
=======================================  ================  ========
one abandoned access                     36,960 / 53,900   0 / 0
two abandoned accesses back to back      12,400 / 12,400   0 / 0
``CONTROL`` writes abandoned in traffic  2,520 / 2,940     0 / 0
=======================================  ================  ========

With the front end's fields taken again on every edge, as before commit
199be25, the same probe failed 167 of 3,360 (base) and 302 of 4,900 (final)
single trials.

The rule rests on ``clk`` running at its functional period. With both clocks
at 10 ns, the final revision failed 27 of 48,960 back-to-back trials, all
with the two clocks' edges together, and with ``clk`` at 12.5 ns or slower it
failed more often in both revisions. A pool-register access's done comes
three ``clk`` cycles after a plain access's. When such an access is abandoned
and the front end has left reset and started the next access before that
done arrives, it takes the done as the next access's, acknowledges it with
the pool register's read data, and takes the bus again, so the core may
perform the next access with another requester's values. At the functional
clocks that done arrives tens of nanoseconds before the front end leaves
reset. The specification names 10 ns for ``clk`` only in shift mode, in
which the register port does no work. The integration notes state the
dependency (section 3).

Not tried: metastability (the simulation has no delays), the netlists, scan
mode, a core reset during the register-port reset, a stopped ``clk``, and
other random seeds.

2. Counters after a one-bank backlog
====================================

The second probe kept a model of every counter and compared it with the
registers in every core cycle. Quiet cycles count from the later of the last
transfer and the last completion. It first aimed every set and freeing
dequeue at bank 0 for 60 cycles at a completion latency of 2, which left 81
requests waiting for bank 0 at the last transfer. ``FREES`` was right only
93 quiet cycles later, and a read through the register port after 72 quiet
cycles returned 41 where 64 was due. With sets on one port only the backlog
was 58 and ``FREES`` took 69 cycles. The 64-cycle sentence of the
specification therefore did not hold.

The requests that can wait for one bank at the last transfer were then
counted from the RTL. Each term is bounded by a credit or a queue depth.

==================================================================  ========
Where                                                               Requests
==================================================================  ========
dequeue skid buffers, 2 in each of 8 ports                          16
merge register and dispatch lane queue, 3 for each of 8 lanes       24
set FIFO path of 4 ports (set credit, 8 a port)                     32
request bus, partition input register and bank queue (bank credit)  16
total                                                               88
==================================================================  ========

The bank takes one request a cycle, but only every other cycle while the
other three banks of its partition are freeing through the partition's two
free channels, which costs at most 33 cycles. The slowest counter
(``ERR_POOL`` in the final revision) is right 15 cycles after the bank's last
request, ``FREES`` 13 and ``ERR_UNDERFLOW`` 6. That bounds the wait at
88 + 33 + 15 = 136 cycles, and the specification now gives 160.

The probe built backlogs up to the 88 requests of the table, in 2,097 base
and 460 final runs with underflows, pool errors and denials among them, at
latencies from 2 to 200. The slowest counter settled after 115 quiet cycles
(``ERR_POOL``), with ``FREES`` at 113 and ``ERR_UNDERFLOW`` at 106. The same
probe reported a miss when held to 64 or 110 cycles, and when one port's
completions were withheld.

3. Counters after spread traffic
================================

Traffic with spread IDs (section 3.2) ran for up to 8,000 cycles at
latencies of 2, 16 and 32 and at random latencies from 2 to 32, with merged
dequeues, in 21 runs of both revisions. ``DISPATCH_STALL`` and
``FENCE_FULL`` read 0 through the register port in every run, and the
slowest counter was right 15 quiet cycles after traffic, so the 64 cycles
that the specification gives after such traffic hold. At a latency of 64,
``FENCE_FULL`` read 534, and with all requests aimed at one bank
``DISPATCH_STALL`` read 296.

Not tried: set-on-busy, count and parity errors (their counters share the
underflow path), a reset during the drain, backlogs outside partition 0, and
a proof of either bound.
