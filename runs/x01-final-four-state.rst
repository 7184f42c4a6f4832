==============================================
x01: four-state check of the final revision
==============================================

The four-state check after reset had run on the base revision only. Its
bench left ``deq_pool`` and ``alloc_pool`` unknown in every cycle, which the
base revision ignores, and checked the partitions' ``free_pool`` and
``rel_pool`` in every cycle, which the base revision ties low. Run unchanged
on the final RTL, it failed before any traffic::

   cycle 59: flist rel_pool is xxxxxxxxxxxxxxxxxxxxxxxx
   cycle 59: cbank 0 free_pool is xxxxxx
   traffic: 0 allocations, 0 sets, 0 dequeues, 6 register reads
   checked: 285079 bits in 1296 cycles, 9595 unknown
   XCHECK FAIL: 9595 unknown, 6 other errors

Both causes lie in the bench. In the final revision ``free_pool`` and
``rel_pool`` carry the pool of the ID on their channel, and the interface
specification defines them only in the cycle of that channel's valid
(section Partition pins). An allocation request with an unknown pool makes
its grant unknown, so ``alloc_rsp_valid`` went unknown as soon as the first
request was taken, and no ID was allocated.

Fix
===

The final revision's four-state bench is a patch of its own in eco/, applied
after the bench patch, so the base bench stays as it is. It drives
``deq_pool`` and ``alloc_pool`` as the interface specification allows: unknown
while their valid is low, and a pool under it. Every dequeue carries the pool
of its cell's allocation, the allocations use all eight pools, and a limit of
1 written to pool 7 before them makes four of the five requests for that pool
come back denied. ``alloc_rsp_id`` is checked under ``alloc_rsp_valid`` only
when ``alloc_rsp_deny`` is low, and ``free_pool`` and ``rel_pool`` under
their channel's valid. ``POOL_OCCUPANCY[7]`` is read after the allocations
(1), and the closing reads add ``ALLOC_DENIED`` (4),
``ERR_POOL`` (0), ``POOL_LIMIT[7]`` (1) and the eight ``POOL_OCCUPANCY``
registers (0, because every ID has been released). Nothing inside the design
is forced or deposited.

The targets are ``make xcheck-final`` on the final tree's RTL, which CI now
runs, and ``make xcheck-netlist-final`` on the routed final netlists, which
``make checks-final`` and so ``make signoff`` run. The netlists read were
the routed final netlists of release run f01, which the working build holds
byte for byte (compared with cmp). The commands were::

    make xcheck-final
    make xcheck-netlist-final XCHECK_FINAL_NETLISTS="$RELEASE/flow_top_final/results/asap7/rcfl_top/base/6_final.v \
      $RELEASE/flow_cbank_final/results/asap7/rcfl_cbank/base/6_final.v \
      $RELEASE/flow_flist_final/results/asap7/rcfl_flist/base/6_final.v"

where RELEASE stands for the build folder that holds them. The base targets
were run again the same way for comparison.

Results
=======

The runs are compared below. Times are the wall time of the make target on
one thread, compilation included. The netlist runs check the top-level pins
only, as in the base revision, because the partitions' pins are not probed in
a netlist.

======================  ==============  ============  =======  ==========================================  ========
Run                     Cycles checked  Bits checked  Unknown  Traffic                                     Time (s)
======================  ==============  ============  =======  ==========================================  ========
base RTL                1,118           245,171       0        8 allocations, 8 sets, 16 dequeues,         0.5
                                                               6 register reads
base netlists           1,114           31,200        0        the same                                    2.1
final RTL, base bench   1,296           285,079       9,595    nothing allocated                           0.5
final RTL               1,985           355,049       0        8 allocations, 4 denials, 8 sets,           0.7
                                                               16 dequeues, 18 register reads, 1 write
final netlists          1,987           59,553        0        the same                                    3.0
======================  ==============  ============  =======  ==========================================  ========

Each passing run printed ``XCHECK PASS``. The final RTL run lists the
checked partition pins ``free_pool[0]`` of every count bank, ``free_pool[1]``
of count bank 2 and ``rel_pool`` of releases 0, 2, 4, 5 and 6, the ones that
carried an ID in this traffic.

Seen to fail
============

Each bad input was one change to a copy in the build folder:

- alloc pool: a copy of the final bench (build/bad/alloc_pool_x.sv) that
  leaves ``alloc_pool`` unknown also under ``alloc_valid``.
- dequeue pool: a copy (build/bad/deq_pool_x.sv) that leaves ``deq_pool``
  unknown also under ``deq_valid``.
- count reset: a copy of the pool block (build/bad/rcfl_pool.sv) whose reset
  no longer clears the counts (``count[q] <= '0`` taken out).
- missing netlist: the netlist target with its default paths, in a build
  without final layouts.

They were run by the commands below, the netlist runs with
``XCHECK_FINAL_NETLISTS`` as above::

   make xcheck-final XCHECK_FINAL_DIR=build/bad/alloc_pool_x XCHECK_FINAL_BENCH=build/bad/alloc_pool_x.sv
   make xcheck-netlist-final XCHECK_FINAL_DIR=build/bad/alloc_pool_x XCHECK_FINAL_BENCH=build/bad/alloc_pool_x.sv
   make xcheck-final XCHECK_FINAL_DIR=build/bad/deq_pool_x XCHECK_FINAL_BENCH=build/bad/deq_pool_x.sv
   make xcheck-netlist-final XCHECK_FINAL_DIR=build/bad/deq_pool_x XCHECK_FINAL_BENCH=build/bad/deq_pool_x.sv
   make xcheck-final XCHECK_FINAL_DIR=build/bad/count_reset \
     'XCHECK_FINAL_RTL=$(filter-out %/rcfl_pool.sv,$(final_rtl_common) $(foreach level,cbank flist top,$(call final_files,rtl/$(level)))) build/bad/rcfl_pool.sv'
   make xcheck-netlist-final

The table gives the first lines that the bench printed for each, and the exit
status of make.

=========================  ===============================================================  ====
Bad input                  Lines printed                                                    Exit
=========================  ===============================================================  ====
alloc pool, RTL            ``cycle 683: alloc_rsp_valid is xxxx``, ``XCHECK FAIL: 7605       2
                           unknown, 18 other errors``
alloc pool, netlists       ``cycle 689: alloc_rsp_valid is xxxx``, ``XCHECK FAIL: 4643       2
                           unknown, 17 other errors``
dequeue pool, RTL          ``cycle 763: cbank 0 free_pool[0] is xxx``, ``XCHECK FAIL: 186   2
                           unknown, 10 other errors``
dequeue pool, netlists     ``cycle 1285: reg_rdata is xxxx...`` (reads of ``ERR_POOL`` and  2
                           ``POOL_OCCUPANCY``), ``XCHECK FAIL: 170 unknown, 10 other
                           errors``
count reset, RTL           ``cycle 686: flist alloc_rsp_valid is x111``, ``cycle 687:       2
                           alloc_rsp_valid is x111``, ``XCHECK FAIL: 11336 unknown, 18
                           other errors``
missing netlist            ``xcheck-netlist-final: missing                                  2
                           build/flow_top_final/results/asap7/rcfl_top/base/6_final.v``
=========================  ===============================================================  ====

With an unknown dequeue pool the netlist run fails only in the register
reads, because the pool of a freed ID reaches the pins only through the
counts. In the RTL runs the design's own assertions failed as well.

Not checked
===========

- The check covers the power-on reset only, as in the base revision. No core
  or register-port reset in traffic was simulated in four states.
- The reset of the pool counts was removed in the RTL only. A netlist with a
  register left without reset was not made, because it needs a new synthesis
  and layout.
- The final netlist run was made outside a ``make signoff`` run, on the
  release run's netlists, and CI with the new step was not run.
