=====================================================
b01: dequeue starvation at dispatch (bench slow_fast)
=====================================================

The first run of the full bench on the RTL of commit 6f9a357 passed eleven of
its twelve runs. Run ``slow_fast`` failed at cycle 4,592 with the bench's own
check that a waiting dequeue is taken within 1,000 cycles while no read is
outstanding.

Cause. After a full fence had held the banks back, sets were still accepted at
four a cycle. Dispatch sent dequeues only in a cycle that left every set FIFO
empty, which is the plan's literal rule. The backlog left in each set FIFO by
the stall drained one set a cycle, exactly as fast as new sets arrived, so it
never cleared and no dequeue was sent until the sets stopped.

Fix. Each entry of a dequeue lane's queue now counts, for each set port, the
sets transferred in its cycle or earlier that are still waiting. The count is
loaded with the set FIFO's occupancy as the dequeue enters and falls with each
set sent. A dequeue goes once at most the head set of each port is ahead of
it, because that set is either for another bank or ranks first for the same
bank in the same cycle. An assertion checks the latter. Credits are
subtracted for the lanes actually sent.

The figures before and after, from the bench and from synthesis of the top
alone with the partitions as black boxes, are given below.

=========================================  ===============  ===============
Figure                                     before (6f9a357) after (5263334)
=========================================  ===============  ===============
bench runs passing                         11 of 12         12 of 12
workload decrements / sets / allocations   8 / 4 / 4        8 / 4 / 4
top cells / registers (synthesis)          11,809 / 3,165   14,047 / 3,685
worst dispatch slack, synthesis estimate   +22.1 ps         +7.4 ps
=========================================  ===============  ===============

The synthesis estimates vary by about 20 ps between seeds, and over four seeds
the worst dispatch slack averaged the same before and after. Forty further
runs (eight tests with seeds 2 to 6) passed, and two deliberately broken
copies of dispatch (order ignored, two sets allowed ahead) were caught by the
runs ``credits`` and ``slow_fast``.

Not checked by this run: the Murphi pipeline model still held the earlier,
stricter rule. It was changed to the per-entry counts later, and its new
invariant catches the earlier rule (specification, section on model checking).
