==================================
Abaya-RCFL interface specification
==================================

1. Overview
===========

Abaya-RCFL has eight dequeue ports and eight completion ports on its north
edge, four set ports and four allocation ports on its south edge, and its
clock and reset pins, register port and scan on its west edge. The register
port runs on ``reg_clk``, and the other functional ports on ``clk``. The clock
periods and modes are given in the specification, section Clocks and modes.

The following conventions hold at the top-level ports.

- A bus shared by several ports packs port p at bits [W*p+W-1:W*p], where W
  is the field width.
- Each input goes to flops next to its pin, through no more than the few
  gates that decide a handshake, and each output comes from a flop.
- A transfer on a valid and ready port is a cycle in which valid and ready are
  both high. Ready does not depend on valid in the same cycle, and the sender may
  raise or drop valid and change the data in any cycle.
- Budgets are input and output delays against the rising edge of the port's
  clock, with a minimum of 0. Each input is driven by a BUFx4_ASAP7_75t_R and
  each output drives 5 fF.
- The pool pins (``deq_pool``, ``alloc_pool``, ``alloc_rsp_deny``) belong to
  the final revision, whose pool accounting is specified in section 14. In the
  base revision the inputs are ignored and ``alloc_rsp_deny`` is low.

2. Clock and reset pins
=======================

The clock and reset pins are on the west edge.

=============  ===  =====  ====  =======================================================
Pin            Dir  Width  Edge  Description
=============  ===  =====  ====  =======================================================
``clk``        in   1      west  core clock
``rst_n``      in   1      west  core reset, active low, asynchronous assertion
``reg_clk``    in   1      west  register-port clock, asynchronous to ``clk``
``reg_rst_n``  in   1      west  register-port reset, active low, asynchronous assertion
=============  ===  =====  ====  =======================================================

3. Dequeue and completion ports
===============================

Each dequeue transfer on port p is one copy of cell ``deq_id`` leaving the
egress buffer, and decrements that cell's count by one. It is also one buffer
read issued by the egress on port p. The egress reports each completed read on
``cmp_valid[p]``, in the order of the transfers. The ports are listed below.

=============  ===  =====  =====  ===========  ======================================
Port           Dir  Width  Edge   Budget (ps)  Description
=============  ===  =====  =====  ===========  ======================================
``deq_valid``  in   8      north  470          a dequeue is offered on port p
``deq_ready``  out  8      north  470          port p can take a dequeue
``deq_id``     in   112    north  470          14-bit cell ID per port
``deq_pool``   in   24     north  470          3-bit pool per port (final revision)
``cmp_valid``  in   8      north  470          one pulse per completed read of port p
=============  ===  =====  =====  ===========  ======================================

3.1 Outstanding reads
---------------------

The reads outstanding on port p after cycle n, O(n), are the transfers of port
p in cycles up to n less the completions of port p accepted in cycles up to n.
A completion in cycle n is accepted when O(n-1) is at least 1. It then
completes the oldest outstanding read of the port. A read can therefore not
complete in its transfer cycle.

O(n) is at most 32. ``deq_ready[p]`` is low in cycle n+1 when O(n) is 32. It
is also low during reset and initialization, and while the logic behind the
port is full.

3.2 Completion latency and rate
-------------------------------

The completion latency of a read is L when its completion is driven in the
L-th cycle, counting the transfer cycle as cycle 1. IDs are spread when the
transfers of each cycle address no bank (ID bits [3:0]) twice and bring at
most one cell of each partition (ID bits [3:2]) to zero. Dequeues of one cell
in one cycle count once here, because they merge. The limit on frees is needed
because a fence lane holds 48 IDs, each for about the completion latency, and
a full lane stops the banks of its partition.

With spread IDs, no errors and a latency of at most 32 cycles on all ports,
``deq_ready`` stays high and each port takes a dequeue every cycle. At a
latency L above 32, a port that is offered a dequeue in every cycle takes
exactly 32 in any L consecutive cycles, as the limit of section 3.1 allows,
while nothing else holds its ``deq_ready`` low. The free path also slows, and
a full fence lane holds the banks back without losing an ID, so the port can
then take fewer.

3.3 Wait at dispatch
--------------------

A dequeue waits at dispatch for a credit of its bank. Sets rank ahead of
dequeues there, and lower ports ahead of higher ones, so without a limit the
wait of a dequeue on a high port would last as long as the sets and
lower-port dequeues of its bank keep coming, which legal traffic can do
indefinitely. A dequeue that has waited 16 cycles at the head of its port's
lane therefore takes a turn. During a turn no request is sent to any bank
except the turn's dequeue and the sets counted ahead of it when it entered
the lane, at most 32 (review row D5 explains why these can include sets
transferred just after it). Turns go round the waiting ports in order, one
at a time. A turn ends when its dequeue is sent, and the next begins a cycle
later.

While the bank's queue drains one request a cycle (the fence is not full),
a turn lasts at most 40 cycles: 33 credits of one bank and the credit loop's
latency. With the cycle between turns, a dequeue at the head of its lane is
sent within 16 + 8 x 41 = 344 cycles, and its port's ``deq_ready`` rises at
most 6 cycles later. ``deq_ready[p]`` is therefore low for at most 350 cycles
in a row, unless 32 reads of port p are outstanding. Because a turn holds
every other lane, the ports' ``deq_ready`` can fall together and rise one
port at a time. Turns change only when a request is sent, never the result
of any update.

``CONTROL`` bit 2 (turn disable, section 10) switches the turns off. While it
is 1 no turn begins, and a dequeue then waits for as long as the sets and
lower-port dequeues of its bank keep coming, with no bound. The bound of 350
cycles above holds only while the bit is 0, its reset value. A turn that is
running when the bit is written to 1 goes on until its dequeue is sent, and
holds the other lanes until then as any turn does. Section 7 gives the
outcome of a write that meets a turn.

A dequeue goes on ageing while the bit is 1. Once the bit is written back to
0, each dequeue that has waited 16 cycles by then takes part in the turns at
once, and the first turn can begin in the second core cycle after the core
takes the write. Which waiting port takes that first turn is not specified,
and the turns then go round in order. Under the conditions above
``deq_ready[p]`` rises within 350 ``clk`` cycles of ``reg_ack`` rising for
the write that clears the bit, unless 32 reads of port p are outstanding.

4. Set ports
============

A transfer on set port p sets the count of cell ``set_id`` to ``set_count``,
the cell's fan-out. The ports are listed below.

=============  ===  =====  =====  ===========  ==============================
Port           Dir  Width  Edge   Budget (ps)  Description
=============  ===  =====  =====  ===========  ==============================
``set_valid``  in   4      south  590          a set is offered on port p
``set_ready``  out  4      south  590          port p can take a set
``set_id``     in   56     south  590          14-bit cell ID per port
``set_count``  in   28     south  590          7-bit count per port, 2 to 127
=============  ===  =====  =====  ===========  ==============================

``set_ready[p]`` is low during reset and initialization, and while sets of the
port wait for bank credits. At most eight sets of one port wait at a time.
With spread IDs ``set_ready`` stays high.

A set has no wait bound of its own. Sets rank in port order at dispatch, so a
set waits while sets of lower ports take its bank's credits, and later sets of
its port wait behind it. A turn at dispatch (section 3.3) can hold it as well.

5. Allocation ports
===================

A transfer on allocation port p asks for a free cell ID. The ports are listed
below.

===================  ===  =====  =====  ===========  ============================================
Port                 Dir  Width  Edge   Budget (ps)  Description
===================  ===  =====  =====  ===========  ============================================
``alloc_valid``      in   4      south  590          a request is offered on port p
``alloc_ready``      out  4      south  590          port p can take a request
``alloc_pool``       in   12     south  590          3-bit pool per port (final revision)
``alloc_rsp_valid``  out  4      south  590          one pulse per response
``alloc_rsp_id``     out  56     south  590          14-bit ID per port
``alloc_rsp_deny``   out  4      south  590          request denied (final revision, low in base)
===================  ===  =====  =====  ===========  ============================================

Each transfer gets one response, a cycle with ``alloc_rsp_valid[p]`` high and
a free ID on ``alloc_rsp_id``. Responses of a port come in the order of its
requests and cannot be held back. Which free ID is returned is not part of the
interface. In the final revision a response can instead deny the request
(section 14.3).

A response comes 1 to 6 cycles after its transfer cycle while each stack holds
an ID. This is the case while each partition (ID bits [3:2]) has at most 3,900
live IDs, counting an ID as live from its allocation until the update that
brings its count to zero. A request whose stack is empty waits, and later
requests of the port wait behind it. ``alloc_ready[p]`` is low during reset
and initialization, and as needed to keep at most five requests of the port
unanswered, a request being unanswered from its transfer cycle to the cycle
before its response. At most 20 requests are therefore unanswered over the
four ports.

In each cycle the block draws a 2-bit offset r from a free-running
pseudo-random sequence and maps port p to stack (p + r) mod 4. The four ports
then use four different stacks, and no request pattern can lock a port onto
one stack. Over 4,096 successive allocations of one port at any fixed request
period, while each stack holds an ID, no partition supplies more than 40% of
the IDs.

6. Count updates
================

A set or a decrement updates the count c of one cell as given below. A
decrement has an amount a from 1 to 8 (section 6.1).

===========  =========  =========  ========  ==================
Request      Condition  New count  ID freed  Error
===========  =========  =========  ========  ==================
set v        c = 0      v          no        none
set v        c > 0      c          no        set on busy
decrement a  c = 0      0          no        underflow of a
decrement a  0 < c < a  0          once      underflow of a - c
decrement a  c = a      0          once      none
decrement a  c > a      c - a      no        none
===========  =========  =========  ========  ==================

6.1 Merging
-----------

Dequeues of one cell that reach the merge stage in the same cycle on several
ports become one decrement, whose amount is the number of those ports. The
lowest port carries it. Under the rules above merging changes no count, no
freed ID and no underflow or set-on-busy count. A cell of count 1 dequeued on
ports 0 and 3 in one cycle is freed once and counts one underflow, as it does
when the two dequeues come a cycle apart. Merging is seen in ``DEQ_MERGED``,
and it can change ``ERR_PARITY_BANK`` (section 8). Without a dispatch stall,
the dequeues that merge are those transferred in the same cycle.

6.2 Order
---------

A set transferred in cycle t is applied before every decrement of its cell
transferred in cycle t or later. The order of the decrements of one cell is
free, because their result does not depend on it.

6.3 Freeing
-----------

An update that brings a count to zero frees the ID. Let t be the last cycle in
which a dequeue of cell X was transferred before X was freed. X is not
returned by an allocation until all reads transferred in cycle t or earlier,
on any port, have completed. A freed ID becomes free for allocation once, and
no ID is returned by an allocation while it is live.

7. Requests that meet
=====================

The table gives the outcome wherever requests can meet on one cell, bank,
stack or register, or states that the order is free. Resets are covered in
section 11, and the final revision's pool counts in section 14.5.

+--------------------------------+------------------------------------------------------------+
| Case                           | Outcome                                                    |
+================================+============================================================+
| Dequeues of one cell on        | Merged as in section 6.1. Each transfer counts in          |
| several ports in one cycle     | ``DEQ_ACCEPTED`` and as one outstanding read of its port.  |
|                                | ``DEQ_MERGED`` counts all but the lowest port's dequeue.   |
+--------------------------------+------------------------------------------------------------+
| Dequeues of one cell in        | Order free. The result is the same in any order.           |
| different cycles               |                                                            |
+--------------------------------+------------------------------------------------------------+
| A set and the first dequeue of | The set is applied first, and the decrement then applies   |
| its cell in one cycle          | to the new count.                                          |
+--------------------------------+------------------------------------------------------------+
| A dequeue transferred before   | An error of the sender. The order is free, and the         |
| the set of its cell            | decrement may meet a zero count (underflow) or the new     |
|                                | count.                                                     |
+--------------------------------+------------------------------------------------------------+
| A set that waits for bank      | It waits in its port's FIFO at dispatch (section 4). A     |
| credits                        | dequeue is applied after every set of its bank transferred |
|                                | in its cycle or earlier, so the results are those of the   |
|                                | transfer order. Sets take a bank's credits before          |
|                                | dequeues, so a set transferred later can delay a dequeue   |
|                                | but never changes its result. ``set_ready`` and            |
|                                | ``deq_ready`` may fall meanwhile, and no request is lost.  |
+--------------------------------+------------------------------------------------------------+
| Two sets of one cell           | The first applied sets the count and the other is a set on |
|                                | busy. In one cycle the lower set port is applied first. On |
|                                | one port the transfer order holds. On two ports in         |
|                                | different cycles the order is free if the earlier set      |
|                                | waits for credits.                                         |
+--------------------------------+------------------------------------------------------------+
| Up to 12 requests to one bank  | They are applied in lane order, the set ports 0 to 3 and   |
| in one cycle                   | then the merged dequeues of ports 0 to 7.                  |
+--------------------------------+------------------------------------------------------------+
| Two frees to one fence lane in | Both enter the lane in that cycle and are released no      |
| one cycle                      | earlier than required by section 6.3. The order in which   |
|                                | they are allocated later is free.                          |
+--------------------------------+------------------------------------------------------------+
| Allocations of the four ports  | They use four different stacks, and no port waits for      |
| in one cycle                   | another.                                                   |
+--------------------------------+------------------------------------------------------------+
| An allocation whose stack is   | It waits until the port maps to a stack holding an ID, and |
| empty                          | later requests of the port wait behind it. Responses stay  |
|                                | in request order. With all 16,384 IDs live, requests wait  |
|                                | until IDs are freed. The base revision denies no request,  |
|                                | and the final revision denies only at a pool limit.        |
+--------------------------------+------------------------------------------------------------+
| A transfer and a completion on | Both count. The completion is accepted only if a read was  |
| one port in one cycle          | outstanding after the cycle before (section 3.1).          |
+--------------------------------+------------------------------------------------------------+
| A completion with no read      | Dropped and counted in ``ERR_COMPLETION``. It changes no   |
| outstanding                    | outstanding count and releases no ID.                      |
+--------------------------------+------------------------------------------------------------+
| A register read during a       | The core captures the register in one core cycle between   |
| counter update                 | the request reaching it and ``reg_ack`` rising. The value  |
|                                | holds all events counted before that cycle.                |
+--------------------------------+------------------------------------------------------------+
| A clearing write during a      | An event counted in the cycle of the clear is kept. The    |
| counter update                 | counter then holds that cycle's increment.                 |
+--------------------------------+------------------------------------------------------------+
| An ``ERR_FLAGS`` clear during  | The flag stays set.                                        |
| an error of the same kind      |                                                            |
+--------------------------------+------------------------------------------------------------+
| A write of ``CONTROL`` bits 0  | Slots and spill words written from the next core cycle on  |
| or 1 during traffic            | follow the new setting.                                    |
+--------------------------------+------------------------------------------------------------+
| A write of ``CONTROL`` bit 2   | The turn runs until its dequeue is sent, and the other     |
| (turn disable) to 1 during a   | lanes stay held until then. No turn begins after it while  |
| turn                           | the bit is 1.                                              |
+--------------------------------+------------------------------------------------------------+
| A write of ``CONTROL`` bit 2   | The core takes the write in one core cycle between the     |
| to 1 in the cycle in which a   | request reaching it and ``reg_ack`` rising, and dispatch   |
| turn begins                    | reads the new value from the next core cycle. A turn that  |
|                                | begins in the cycle that takes the write, or in the cycle  |
|                                | after it, was chosen with the bit at 0 and runs until its  |
|                                | dequeue is sent. No turn begins later while the bit is 1.  |
|                                | At the pins, a turn that began before ``reg_req`` rose     |
|                                | runs to its end, a turn can still begin before             |
|                                | ``reg_ack`` rises and then runs to its end, and none       |
|                                | begins once ``reg_ack`` has risen.                         |
+--------------------------------+------------------------------------------------------------+
| A write of ``CONTROL`` bit 2   | Turns begin again as section 3.3 gives. The first begins   |
| to 0 while dequeues have       | in the second core cycle after the cycle that takes the    |
| waited 16 cycles or more       | write, unless those dequeues are all sent before. A turn   |
|                                | still running from before the bit was set ends first, and  |
|                                | the next begins a cycle later.                             |
+--------------------------------+------------------------------------------------------------+
| Parity errors in two banks or  | Both are counted. ``ERR_WHERE`` records the lowest bank or |
| two lanes in one cycle         | lane number.                                               |
+--------------------------------+------------------------------------------------------------+

8. Errors
=========

Each error is counted and sets a sticky flag in ``ERR_FLAGS``, as listed
below.

+-------------+------------------------+------------------------------------+----------------------+-------+
| Error       | Cause                  | Effect                             | Counter              | Flag  |
+=============+========================+====================================+======================+=======+
| underflow   | a decrement larger     | As in section 6. The excess amount | ``ERR_UNDERFLOW``    | bit 0 |
|             | than the count         | is counted.                        |                      |       |
+-------------+------------------------+------------------------------------+----------------------+-------+
| set on busy | a set of a non-zero    | The count is unchanged and no ID   | ``ERR_SET_BUSY``     | bit 1 |
|             | count                  | is freed.                          |                      |       |
+-------------+------------------------+------------------------------------+----------------------+-------+
| bad count   | ``set_count`` of 0 or  | The set is dropped at the port and | ``ERR_BAD_COUNT``    | bit 2 |
|             | 1                      | not counted in ``SETS``. The cell  |                      |       |
|             |                        | keeps count 0 and is not freed.    |                      |       |
+-------------+------------------------+------------------------------------+----------------------+-------+
| bank parity | odd parity in the slot | The update is done with the count  | ``ERR_PARITY_BANK``  | bit 3 |
|             | that an update selects | as read. The bank number goes to   |                      |       |
|             |                        | ``ERR_WHERE``.                     |                      |       |
+-------------+------------------------+------------------------------------+----------------------+-------+
| stack       | a filled spill word    | IDs with bad parity are still      | ``ERR_PARITY_STACK`` | bit 4 |
| parity      | holds a slot with bad  | used, and a slot with its zero bit |                      |       |
|             | parity or with its     | set is skipped. The lane number    |                      |       |
|             | zero bit set           | goes to ``ERR_WHERE``. Counted     |                      |       |
|             |                        | once per word.                     |                      |       |
+-------------+------------------------+------------------------------------+----------------------+-------+
| completion  | a completion with no   | The completion is dropped.         | ``ERR_COMPLETION``   | bit 5 |
|             | read outstanding, or   |                                    |                      |       |
|             | during initialization  |                                    |                      |       |
+-------------+------------------------+------------------------------------+----------------------+-------+
| pool        | a release of a pool    | The count stays at zero. The pool  | ``ERR_POOL``         | bit 6 |
| underflow   | whose count is zero    | number goes to ``ERR_WHERE``       |                      |       |
| (final      | (section 14.4)         | (final revision).                  |                      |       |
| revision)   |                        |                                    |                      |       |
+-------------+------------------------+------------------------------------+----------------------+-------+

A bank checks the parity of the slot it updates, whether that slot comes from
the macro or from a forwarding register. An error therefore does not depend on
how closely updates follow each other. Other slots of the word are not
checked. Each update of a slot with bad parity reports one bank parity error,
and a merged decrement is one update.

While ``CONTROL`` bit 0 is set, an update that changes a count writes its slot
with inverted parity, and the other slots of the word keep theirs. A set on a
busy count and a decrement of a zero count leave the slot as read, parity
included, whatever the bit. A slot with bad parity therefore reports again at
each such request, until an update that changes its count writes the slot
under the current setting. ``CONTROL`` bit 1 inverts the parity of each spill
word written while it is set. Each such word reports one stack parity error
when it is filled back, and its IDs are allocated as usual.

9. Register port
================

The register port is on the west edge and runs on ``reg_clk``. Its pins are
listed below.

=============  ===  =====  ====  ===========  ==========================================
Port           Dir  Width  Edge  Budget (ns)  Description
=============  ===  =====  ====  ===========  ==========================================
``reg_req``    in   1      west  4            access request
``reg_ack``    out  1      west  4            access done
``reg_wr``     in   1      west  4            high for a write
``reg_addr``   in   10     west  4            word address
``reg_wdata``  in   32     west  4            write data
``reg_rdata``  out  32     west  4            read data, valid while ``reg_ack`` is high
=============  ===  =====  ====  ===========  ==========================================

An access follows four phases:

1. The requester raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and
   ``reg_wdata``, and holds them stable while ``reg_req`` is high. It raises
   ``reg_req`` only while ``reg_ack`` is low.
2. ``reg_ack`` rises when the access is done. A write has then taken effect in
   the core, and the read data is on ``reg_rdata``.
3. The requester drops ``reg_req``.
4. ``reg_ack`` falls.

The front end takes ``reg_wr``, ``reg_addr`` and ``reg_wdata`` on the
``reg_clk`` edge at which it first samples ``reg_req`` high, and the access
uses these values to its end.

While the core is out of reset and initialization, ``reg_ack`` rises within 8
``reg_clk`` cycles of ``reg_req`` rising and falls within 8 ``reg_clk`` cycles
of ``reg_req`` falling. Once high, ``reg_ack`` stays high until ``reg_req``
falls. ``reg_rdata`` is not defined while ``reg_ack`` is low.

10. Register map
================

Registers are 32 bits wide at the word addresses below. All registers reset to
0 on the core reset only, except ``POOL_LIMIT`` in the final revision, which
resets to 0x7FFF.

+----------------+----------------------+--------+------------------------------------------------------+
| Address        | Name                 | Access | Content                                              |
+================+======================+========+======================================================+
| 0x000          | ``CONTROL``          | rw     | bit 0 inverts count parity, bit 1 inverts stack      |
|                |                      |        | parity, bit 2 turn disable, other bits read 0        |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x001          | ``STATUS``           | ro     | bit 0 initialization done                            |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x004          | ``DEQ_ACCEPTED``     | rw0    | dequeue transfers                                    |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x005          | ``DEQ_MERGED``       | rw0    | dequeues merged into a lower port                    |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x006          | ``SETS``             | rw0    | set transfers with a good count                      |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x007          | ``ALLOCS``           | rw0    | allocation responses with an ID                      |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x008          | ``FREES``            | rw0    | IDs released into the stacks                         |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x009          | ``DISPATCH_STALL``   | rw0    | cycles in which dispatch held a request for lack of  |
|                |                      |        | a credit                                             |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x00A          | ``FENCE_FULL``       | rw0    | cycles in which any fence lane was full              |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x00B          | ``ALLOC_DENIED``     | rw0    | allocation responses with ``alloc_rsp_deny`` (final  |
|                |                      |        | revision, unmapped in base)                          |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x010          | ``ERR_UNDERFLOW``    | rw0    | sum of the excess amounts of decrements              |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x011          | ``ERR_SET_BUSY``     | rw0    | sets of a non-zero count                             |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x012          | ``ERR_BAD_COUNT``    | rw0    | sets with a count outside 2 to 127                   |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x013          | ``ERR_PARITY_BANK``  | rw0    | count parity errors                                  |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x014          | ``ERR_PARITY_STACK`` | rw0    | stack parity errors                                  |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x015          | ``ERR_COMPLETION``   | rw0    | completions dropped                                  |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x016          | ``ERR_POOL``         | rw0    | releases that found their pool's count at zero       |
|                |                      |        | (final revision, unmapped in base)                   |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x018          | ``ERR_FLAGS``        | rw1c   | sticky flags, bit 0 underflow, bit 1 set on busy,    |
|                |                      |        | bit 2 bad count, bit 3 bank parity, bit 4 stack      |
|                |                      |        | parity, bit 5 completion, bit 6 pool underflow       |
|                |                      |        | (final revision)                                     |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x019          | ``ERR_WHERE``        | ro     | [3:0] bank of the last bank parity error, [9:8] lane |
|                |                      |        | of the last stack parity error, [14:12] pool of the  |
|                |                      |        | last pool underflow (final revision)                 |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x020 to 0x027 | ``POOL_LIMIT``       | rw     | [14:0] limit of pools 0 to 7, reset 0x7FFF (final    |
|                |                      |        | revision, base reads 0 and ignores writes)           |
+----------------+----------------------+--------+------------------------------------------------------+
| 0x028 to 0x02F | ``POOL_OCCUPANCY``   | ro     | [14:0] count of pools 0 to 7 (final revision, base   |
|                |                      |        | reads 0)                                             |
+----------------+----------------------+--------+------------------------------------------------------+

The access types are as follows. A write to an rw register sets it, and a
write to an ro register is ignored. Any write to an rw0 counter clears it. A
write to an rw1c register clears the bits written as 1. Counters are 32 bits
wide and wrap. Unmapped addresses read 0 and ignore writes.

The fields of ``CONTROL`` are listed below. Each is reset to 0 by the core
reset and kept by the register-port reset (section 11).

=====  ====================  ======  =====  ======================================
Bit    Field                 Access  Reset  Function
=====  ====================  ======  =====  ======================================
0      count parity invert   rw      0      inverts the parity of counts changed
                                            while set (section 8)
1      stack parity invert   rw      0      inverts the parity of spill words
                                            written while set (section 8)
2      turn disable          rw      0      no turn begins at dispatch while set
                                            (section 3.3)
31:3   none                  ro      0      read 0, writes ignored
=====  ====================  ======  =====  ======================================

Because the core does an access only while the ports are open, ``STATUS``
bit 0 reads 1 in any completed access.

After 160 core cycles with no transfer, no completion and no read
outstanding, each counter except ``DISPATCH_STALL`` and ``FENCE_FULL`` equals
the number of its events since it was last cleared. The wait covers the
deepest backlog of one bank: up to 88 requests (16 in the skid buffers, 24 in
the dispatch lanes, 32 behind the set ports and 16 in the bank queue), which
the bank takes at one a cycle, or one in two while the other banks of its
partition are freeing too, and 15 cycles from the bank to the slowest
counter. After traffic with spread IDs (section 3.2), 64 such cycles are
enough. ``DEQ_MERGED`` does so only if no
dispatch stall occurred. ``DISPATCH_STALL`` and ``FENCE_FULL`` depend on the
pipeline's timing and are checked only for being zero or non-zero. Both read 0
when all traffic since the core reset had spread IDs (section 3.2) and a
completion latency of at most 32 on every read. After such traffic the fence
has also released every freed ID into its stack by the end of the 64 cycles,
so ``FREES``, which counts releases, equals the number of IDs freed.

11. Resets and initialization
=============================

Each reset is asserted asynchronously and must be held low for at least four
cycles of its clock, with that clock running. Inside the block both assertion
and release are synchronous to the domain's clock.

11.1 Core reset
---------------

``deq_ready``, ``set_ready`` and ``alloc_ready`` are low from the fourth
rising ``clk`` edge after ``rst_n`` falls, one edge before the logic behind
them enters reset. ``alloc_rsp_valid`` and ``alloc_rsp_deny`` are low from the
fifth. The reset clears the effect of all earlier transfers, and requests not
yet answered get no response. Completions during the reset are dropped and not
counted, because the counters are held at zero.

The reset ends on the sixth rising ``clk`` edge after ``rst_n`` rises, and
initialization follows. A completion in the cycle that ends on that edge is
still dropped and not counted. From the cycle that the sixth edge begins,
completions during initialization are dropped and counted in
``ERR_COMPLETION``. ``deq_ready``, ``set_ready`` and ``alloc_ready`` rise
together, in one cycle, no later than 300 ``clk`` cycles after ``rst_n``
rises. From then on all 16,384 IDs are free, no read is outstanding, and all
counts and registers are zero, except the final revision's pool limits
(section 14.7). ``CONTROL`` bit 2 is then 0, so turns at dispatch are on, and
a turn running at the reset is ended by it.

Completions of reads transferred before a core reset must be driven before the
ready outputs rise again. A later one would be taken as the completion of a
new read and could let an ID leave the fence early.

The register front end keeps running. An access that the core finished
before the reset took effect can still be acknowledged, up to the third rising
``reg_clk`` edge after ``rst_n`` falls. The reset then overrides its write,
and its read returns values from before the reset. From then on ``reg_ack`` is
withheld until initialization ends. An access not yet acknowledged waits and
is done after initialization, so its write takes effect after the reset and
its read returns values from after it. An access that waited is acknowledged
within 8 ``reg_clk`` cycles of the ready outputs rising.

11.2 Register-port reset
------------------------

``reg_rst_n`` resets the register front end only. ``reg_ack`` is low from the
third rising ``reg_clk`` edge after ``reg_rst_n`` falls. The core keeps
running, with its traffic, counters, flags and ``CONTROL`` unchanged. Turns at
dispatch therefore stay on or off as ``CONTROL`` bit 2 sets them, and a turn
running at the reset goes on.

An access in progress is abandoned. A write in progress takes effect once,
with the values taken at its start (section 9), or not at all, whatever the
requester drives during the reset. If ``reg_req`` is still high when the front
end leaves reset, the access is done again as a new one. The front end leaves
reset on the fourth rising ``reg_clk`` edge after ``reg_rst_n`` rises.

11.3 First cycle after each reset
---------------------------------

The outcome of an access in the first cycle after each reset is given below.

+---------------+------------------------+----------------------------------------------------------+
| Reset         | First cycle            | Outcome                                                  |
+===============+========================+==========================================================+
| ``rst_n``     | first cycle with the   | Transfers are accepted and handled as in any other       |
|               | ready outputs high     | cycle. A completion in that cycle finds no read          |
|               |                        | outstanding and is dropped and counted. A register       |
|               |                        | access pending or starting then is done normally.        |
+---------------+------------------------+----------------------------------------------------------+
| ``reg_rst_n`` | first ``reg_clk``      | A request raised then is held by the handshake and done  |
|               | cycle after            | once the front end leaves reset, with ``reg_ack`` within |
|               | ``reg_rst_n`` rises    | 8 ``reg_clk`` cycles of that.                            |
+---------------+------------------------+----------------------------------------------------------+

12. Scan
========

The scan pins are on the west edge and are used in shift mode only, as listed
below.

=============  ===  =====  ====  ===========  ===============================================
Port           Dir  Width  Edge  Budget (ns)  Description
=============  ===  =====  ====  ===========  ===============================================
``scan_en``    in   1      west  4            shift enable, also the clock gates' test enable
``scan_mode``  in   1      west  4            test mode, resets taken from the pins
``scan_in``    in   16     west  4            chain inputs
``scan_out``   out  16     west  4            chain outputs
=============  ===  =====  ====  ===========  ===============================================

In the functional mode ``scan_en`` and ``scan_mode`` are low and ``scan_out``
is not defined. In shift mode both are high, and the functional ports have a
4 ns input and output delay on its clock. Chains 0 to 14 are in the ``clk``
domain and chain 15 in the ``reg_clk`` domain.

13. Partition pins
==================

The partitions are verified where they stand, through the top-level testbench.
Their pins and the rules that hold at them are given here so that a failure
can be placed at a partition boundary. Each pin is registered next to it
inside the partition, and each has 70% of the clock period outside it, in both
modes. The signal pins on the north and south edges are on M5.

13.1 Count-bank partition
-------------------------

The pins of ``rcfl_cbank`` are listed below. Buses per lane, bank or channel
pack entry i at bits [W*i+W-1:W*i].

+-------------------+------+--------+--------+----------------------------------------------------+
| Pin               | Dir  | Width  | Edge   | Description                                        |
+===================+======+========+========+====================================================+
| ``clk``           | in   | 1      | south  | core clock                                         |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``rst``           | in   | 1      | south  | synchronous reset, active high, from a top-level   |
|                   |      |        |        | flop                                               |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``req_valid``     | in   | 12     | north  | lane l carries a request for this partition        |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``req_set``       | in   | 12     | north  | the request is a set, else a decrement             |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``req_value``     | in   | 84     | north  | 7 bits per lane, set count or decrement amount 1   |
|                   |      |        |        | to 8                                               |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``req_pool``      | in   | 36     | north  | 3 bits per lane (final revision)                   |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``req_lid``       | in   | 144    | north  | 12-bit local ID per lane                           |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``credit``        | out  | 4      | north  | one pulse per entry popped from bank b's queue     |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``free_valid``    | out  | 2      | south  | a freed ID on channel k                            |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``free_lid``      | out  | 24     | south  | 12-bit local ID per channel                        |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``free_pool``     | out  | 6      | south  | 3 bits per channel (final revision, low in base)   |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``free_credit``   | in   | 2      | south  | each bit returns one free credit                   |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``err_underflow`` | out  | 16     | south  | 4-bit excess amount of bank b's update this cycle, |
|                   |      |        |        | 0 to 8                                             |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``err_set_busy``  | out  | 4      | south  | one pulse per set on busy in bank b                |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``err_parity``    | out  | 4      | south  | one pulse per parity error in bank b               |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``par_invert``    | in   | 1      | south  | static, ``CONTROL`` bit 0                          |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``init_done``     | out  | 1      | south  | high once the 128-word clear is done               |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``scan_en``       | in   | 1      | south  | shift enable                                       |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``scan_in``       | in   | 15     | south  | chain inputs, unused in RTL                        |
+-------------------+------+--------+--------+----------------------------------------------------+
| ``scan_out``      | out  | 15     | south  | chain outputs, tied low in RTL                     |
+-------------------+------+--------+--------+----------------------------------------------------+

The following rules hold at these pins.

- Lane l requests an update of bank ``req_lid[1:0]`` of this partition. The
  valid lanes of one cycle enter their queues in ascending lane order.
- The top starts with ``BANK_QUEUE_DEPTH`` credits per bank after reset,
  spends one per request and sends no request without a credit.
- The partition holds 48 free credits in all, shared by its two channels. It
  spends one per ID sent and gets one back per bit set on ``free_credit``.
- ``init_done`` is low from the cycle after ``rst`` is first seen high until
  the clear has finished.
- In the final revision ``req_pool`` of a decrement's lane is the decrement's
  pool, and an ID that the decrement frees leaves on ``free_pool`` of its
  channel with that pool, in the cycle of ``free_valid``. A set's
  ``req_pool`` is ignored, and the top drives it low. In the base revision
  ``req_pool`` is ignored and ``free_pool`` is low.

13.2 Free-list partition
------------------------

The pins of ``rcfl_flist`` are listed below. Lane s has channels 2s and 2s+1,
which come from count-bank partition s.

+---------------------+------+--------+--------+----------------------------------------------------+
| Pin                 | Dir  | Width  | Edge   | Description                                        |
+=====================+======+========+========+====================================================+
| ``clk``             | in   | 1      | north  | core clock                                         |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``rst``             | in   | 1      | north  | synchronous reset, active high, from a top-level   |
|                     |      |        |        | flop                                               |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``free_valid``      | in   | 8      | north  | a freed ID on channel k                            |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``free_lid``        | in   | 96     | north  | 12-bit local ID per channel                        |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``free_pool``       | in   | 24     | north  | 3 bits per channel (final revision)                |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``free_credit``     | out  | 8      | north  | one bit per ID released from lane s, at [2s+1:2s]  |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``issue``           | in   | 8      | north  | one pulse per dequeue transfer of port p           |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``cmp``             | in   | 8      | north  | one pulse per accepted completion of port p        |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``fence_full``      | out  | 4      | north  | lane s cannot take an ID                           |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``err_parity``      | out  | 4      | north  | one pulse per filled word of lane s with a bad     |
|                     |      |        |        | slot                                               |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``par_invert``      | in   | 1      | north  | static, ``CONTROL`` bit 1                          |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``init_done``       | out  | 1      | north  | high once each stack holds its 4,096 IDs           |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``scan_en``         | in   | 1      | north  | shift enable                                       |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``scan_in``         | in   | 15     | north  | chain inputs, unused in RTL                        |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``scan_out``        | out  | 15     | north  | chain outputs, tied low in RTL                     |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``alloc_req``       | in   | 4      | south  | one pulse per allocation request of port p         |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``alloc_rsp_valid`` | out  | 4      | south  | one pulse per response to port p                   |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``alloc_rsp_id``    | out  | 56     | south  | 14-bit ID per port                                 |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``rel_valid``       | out  | 8      | south  | an ID released into stack s, at [2s+1:2s]          |
+---------------------+------+--------+--------+----------------------------------------------------+
| ``rel_pool``        | out  | 24     | south  | 3 bits per release (final revision, low in base)   |
+---------------------+------+--------+--------+----------------------------------------------------+

The following rules hold at these pins.

- The full ID of a freed local ID on lane s is {lid[11:2], s, lid[1:0]}.
- ``issue[p]`` and ``cmp[p]`` reach the partition with the same fixed delay
  from the top-level pins.
- The top holds ``ALLOC_CREDITS`` (5) requests per port, and gets one back per
  response. Responses of a port come in request order.
- Stack s loads the IDs {k[11:2], s, k[1:0]} for k from 0 to 4,095 after
  reset.
- Port p pops stack (p + r) mod 4, where r is the shared pseudo-random offset
  of section 5.
- In the final revision each ID keeps the ``free_pool`` of its channel through
  the fence, and ``rel_pool[3k+2:3k]`` is the pool of the ID released on
  ``rel_valid[k]``, in the same cycle. Only granted requests reach
  ``alloc_req``. In the base revision ``free_pool`` is ignored and
  ``rel_pool`` is low.

14. Pool accounting (final revision)
====================================

This section holds for the final revision only. In the base revision
``deq_pool`` and ``alloc_pool`` are ignored, ``alloc_rsp_deny`` is low, and no
request is denied.

14.1 Pools and counts
---------------------

A dequeue transfer on port p carries the pool ``deq_pool[3p+2:3p]``, and an
allocation transfer on port p carries the pool ``alloc_pool[3p+2:3p]``. Pools
are numbered 0 to 7. For each pool q the block keeps a count C_q, read as
``POOL_OCCUPANCY[q]``, and a limit L_q, written as ``POOL_LIMIT[q]``. A
granted allocation of pool q raises C_q by one in the cycle after its
transfer, and the release of a freed ID charged to pool q lowers C_q by one.
C_q is therefore the number of IDs granted to pool q and not yet released by
the fence, grants not yet answered included.

14.2 Pool of a freed ID
-----------------------

A freed ID (section 6.3) is charged to the pool of the decrement that frees
it, by the following rules:

- A decrement merged from several dequeues (section 6.1) carries the pool of
  its lowest port.
- Without a dispatch stall, the decrements of a cell are applied in transfer
  order, and only dequeues of one cycle merge. The ID is then charged to the
  pool of the lowest port among the cell's dequeues of the first cycle in
  which the dequeues transferred since its set, in the set's cycle included,
  reach or pass the count that was set.
- If a dispatch stall falls within the cell's life, the order of its
  decrements is free (section 6.2). The ID is then charged to the pool of one
  of the cell's dequeues transferred since its set.

The sender must give every dequeue of a cell the pool of the allocation that
returned the cell's ID. Each ID is then charged to the pool that its grant
raised, and the counts are exact. Otherwise counts drift, and a release can
find its pool's count at zero (section 14.4). The block does not compare the
pool of a dequeue with that of the allocation.

14.3 Grant and denial
---------------------

The allocation requests transferred in one cycle are decided in the next
cycle, in port order. A request of port p for pool q is granted when C_q + k <
L_q, where C_q is the count at the decision and k is the number of requests
for pool q on ports below p in the same cycle. Those requests are then all
granted. Otherwise the request is denied. C_q holds every grant decided
before, answered or not, so the rule is exact when several ports ask for one
pool in one cycle and while earlier grants are in flight.

A granted request is answered with an ID as specified in section 5. A denied
request is answered by a cycle in which ``alloc_rsp_valid[p]`` and
``alloc_rsp_deny[p]`` are both high, and ``alloc_rsp_id`` for port p is then
not defined. A denied request consumes no ID, changes no count and never waits
for a stack. ``alloc_rsp_deny[p]`` is high only with ``alloc_rsp_valid[p]``.
Responses of a port, denials included, come in request order. While no earlier
request of the port waits for a stack, a denial comes 2 to 6 cycles after its
transfer cycle. Otherwise it follows the earlier responses of its port.
``alloc_ready`` follows the rule of section 5.

The count at a decision is not seen at the pins, because a release is not. For
a request of pool q transferred in cycle t, let G be the number of grants of
pool q to requests transferred before cycle t. While no pool underflow has
occurred, C_q at the decision is G less R, the number of releases of pool q
counted by then. R lies between two numbers that follow from the pins:

- R_lo counts the frees charged to pool q after which an allocation
  response returned the freed ID again in cycle t-1 or earlier. Their
  releases are all counted.
- R_hi counts the frees charged to pool q whose reads, those that section 6.3
  makes the ID wait for, all completed in cycle t or earlier. No other
  release is counted.

A request must therefore be denied when G - R_hi + k >= L_q, and granted when
G - R_lo + k < L_q. Between these bounds either outcome is correct, and when
no release of pool q is pending the outcome is exact.

A request transferred after ``reg_ack`` has risen for a write of
``POOL_LIMIT[q]`` is decided with the new limit, and a request transferred
before ``reg_req`` rose for that write with the old one. A request in between
is decided with one of the two.

A limit is 0 to 32,767. A limit of 0 denies every request of the pool. The
reset value, 32,767, denies nothing while the counts are exact, because a
count is then at most 16,384 plus the granted requests not yet answered,
which section 5 bounds. A limit written below C_q takes no ID back and leaves
C_q as it is, and every request of the pool is then denied until releases
bring C_q below the limit.

14.4 Pool underflow
-------------------

A release charged to pool q that finds C_q at zero leaves C_q at zero. It is
counted in ``ERR_POOL``, sets ``ERR_FLAGS`` bit 6 and writes q to
``ERR_WHERE`` [14:12], the lowest such pool when several underflow in one
cycle. The grants decided in the cycle in which a release is counted are added
first. A pool underflow follows only from dequeues whose pool differs from
their cell's allocation (section 14.2), or from a cell set without an
allocation. A count never wraps, because a grant needs C_q < L_q and L_q is at
most 32,767.

14.5 Requests that meet
-----------------------

The table gives the outcome wherever pool requests meet on one count, one
port's responses or one cell, or states that the order is free.

+--------------------------------+------------------------------------------------------------+
| Case                           | Outcome                                                    |
+================================+============================================================+
| Requests for one pool on       | Decided in port order. Each lower port's grant counts for  |
| several ports in one cycle     | the higher ports of the cycle (section 14.3).              |
+--------------------------------+------------------------------------------------------------+
| A request and earlier grants   | The earlier grants count from their decision, in the cycle |
| of its pool not yet answered   | after their transfer.                                      |
+--------------------------------+------------------------------------------------------------+
| A request and the release of   | The release counts within the bounds of section 14.3, and  |
| an ID of its pool              | between them the order is free.                            |
+--------------------------------+------------------------------------------------------------+
| A request and a write of its   | Old or new limit, as given in section 14.3.                |
| pool's limit                   |                                                            |
+--------------------------------+------------------------------------------------------------+
| A ``POOL_OCCUPANCY`` read      | The value is the count of one core cycle between the       |
| during grants or releases of   | request reaching the core and ``reg_ack`` rising, with     |
| its pool                       | every grant decided before that cycle.                     |
+--------------------------------+------------------------------------------------------------+
| A grant and a release of one   | The grant is added first, so the release finds no          |
| pool at count zero in one      | underflow. The cycle of a release is not seen at the pins, |
| cycle                          | so the order is free there.                                |
+--------------------------------+------------------------------------------------------------+
| A denial and an earlier        | The denial waits and follows it, in request order.         |
| request of its port waiting    |                                                            |
| for a stack                    |                                                            |
+--------------------------------+------------------------------------------------------------+
| A granted request after a      | Its ID follows the denial, in request order.               |
| denial on one port             |                                                            |
+--------------------------------+------------------------------------------------------------+
| Dequeues of one cell with      | The ID is charged as given in section 14.2.                |
| different pools                |                                                            |
+--------------------------------+------------------------------------------------------------+

14.6 Pool registers
-------------------

The pool registers and the two added counters are listed in the register map
(section 10). ``POOL_LIMIT[q]`` and ``POOL_OCCUPANCY[q]`` hold their value in
bits [14:0], and bits [31:15] read 0 and ignore writes. After the quiet core
cycles of section 10, ``POOL_OCCUPANCY[q]`` equals the grants of
pool q less the IDs charged to pool q that have been freed, provided no pool
underflow occurred, and ``ALLOC_DENIED`` equals the number of denials.
``ALLOCS`` counts the responses with an ID only.

14.7 Resets
-----------

What a reset of each clock domain alone does to the pool state is given below.

+-------------------+----------------------+------------------------+------------------------------+
| Reset             | Limits               | Counts and counters    | Requests                     |
+===================+======================+========================+==============================+
| ``rst_n`` alone   | all set to 32,767    | C_q, ``ALLOC_DENIED``, | Requests not yet answered,   |
|                   |                      | ``ERR_POOL`` and       | denials included, get no     |
|                   |                      | ``ERR_FLAGS`` bit 6    | response. IDs freed before   |
|                   |                      | cleared                | the reset are never          |
|                   |                      |                        | released, and all IDs are    |
|                   |                      |                        | free again.                  |
+-------------------+----------------------+------------------------+------------------------------+
| ``reg_rst_n``     | kept. A write in     | kept, and they go on   | decided and answered as      |
| alone             | progress takes       | counting               | before                       |
|                   | effect once or not   |                        |                              |
|                   | at all (section      |                        |                              |
|                   | 11.2).               |                        |                              |
+-------------------+----------------------+------------------------+------------------------------+

An allocation transferred in the first cycle after the core reset, with the
ready outputs high, is decided with every count at 0 and every limit at
32,767, unless a ``POOL_LIMIT`` write that waited over the reset (section
11.1) has taken effect by then. It is granted unless that write set its pool's
limit to 0. A ``POOL_OCCUPANCY`` read that waited over the reset returns a
count from after it. A pool-register access raised in the first ``reg_clk``
cycle after ``reg_rst_n`` rises is done as section 11.3 gives, and allocations
meanwhile are decided with the limits in force.
