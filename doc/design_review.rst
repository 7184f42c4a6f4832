========================
Abaya-RCFL design review
========================

1. Findings
===========

The plan was reviewed against the requirements before any design work, and the
faults found are listed below with the case that shows each. Rows R1 to R10
come from that review. Rows S1 to S3 come from a second review of the plan,
made by reading it against the requirements. Rows D1 to D5 were found later,
D1 by the bench and D2 to D5 by the Murphi models. D4 was first taken as
minor and fixed after the RTL freeze, once no finite bound followed from
legal traffic. Bench runs are named as in the testbench.

+------+------------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none            | Covered by             |
+======+==========================================+==========+====================================+========================+
| R1   | Sets to one bank use up its credits, and | serious  | Each set port has an eight-entry   | ``credits``, pipeline  |
|      | a set waits at dispatch. A later set on  |          | FIFO at dispatch, with credits     | model                  |
|      | the same port, for cell X in another     |          | back to its port register. A       |                        |
|      | bank, waits behind it. A dequeue of X    |          | dequeue waits until every set of   |                        |
|      | accepted after that set reaches X's bank |          | its cycle or earlier is sent (D1). |                        |
|      | first and finds a zero count. X is set   |          |                                    |                        |
|      | afterwards, never reaches zero, and its  |          |                                    |                        |
|      | ID is lost.                              |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| R2   | The set path had one register more than  | serious  | The middle-channel register is the | ``same_cycle``,        |
|      | the dequeue path. A set and the first    |          | set's P1, so both paths reach      | message model          |
|      | dequeue of one cell accepted in the same |          | dispatch two edges after           |                        |
|      | cycle reached dispatch a cycle apart,    |          | acceptance. Sets use lanes 0 to 3, |                        |
|      | and the decrement met a zero count.      |          | which enter the bank queues first. |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| R3   | Completion counts were compared with the | serious  | Epochs shared by the four lanes,   | ``slow_fast``          |
|      | recorded issue counts in 8 bits. A fast  |          | with one sticky bit per port, set  |                        |
|      | port that runs 128 reads past an entry   |          | when the completion count equals   |                        |
|      | while a slow port holds it makes the     |          | the recorded count. An ID leaves   |                        |
|      | compare alias. The ID stays in the       |          | when all eight bits of its epoch   |                        |
|      | fence, the lane fills and the slice      |          | are set.                           |                        |
|      | stalls.                                  |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| R4   | After a core reset in mid-traffic,       | serious  | Each dequeue port keeps an         | ``core_reset``,        |
|      | completions of reads issued before it    |          | outstanding-read count from 0 to   | ``errors``             |
|      | still arrive and push completion counts  |          | 32, and ``deq_ready`` is low at    |                        |
|      | past issue counts, and later IDs then    |          | the limit. A completion with none  |                        |
|      | leave the fence with reads outstanding.  |          | outstanding, or during reset or    |                        |
|      | A spurious completion or a 129th         |          | initialization, is dropped and     |                        |
|      | outstanding read does the same.          |          | counted. Completions of reads      |                        |
|      |                                          |          | issued before a core reset must    |                        |
|      |                                          |          | arrive before the ports reopen.    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| R5   | A fence lane of 32 IDs frees only 32/L   | serious  | At most 32 reads are outstanding   | ``workload``,          |
|      | IDs a cycle at a completion latency of L |          | per port, and a lane holds 48 IDs. | ``long_latency``       |
|      | cycles. At 64 cycles the slice runs at   |          | Full rate is specified up to a     |                        |
|      | half rate once the IDs loaded at reset   |          | completion latency of 32 cycles.   |                        |
|      | are used.                                |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| R6   | Allocation port s tied to stack s splits | serious  | The ports rotate over the four     | ``one_port``           |
|      | the pool into quarters and puts a port's |          | stacks, and frees still return to  |                        |
|      | cells in 4 of the 16 banks. A burst      |          | the lane of their partition. The   |                        |
|      | through one port runs at half the        |          | rotation by cycle count was later  |                        |
|      | decrement rate, and the port stalls with |          | replaced by a pseudo-random offset |                        |
|      | 12,288 IDs free.                         |          | (S1).                              |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| R7   | Recording eight issue counts for each    | serious  | Issue counts are recorded once per | first synthesis of     |
|      | fence entry takes about 10,000 flops,    |          | epoch for the four lanes, and each | ``rcfl_flist``         |
|      | and with the stack heads the free-list   |          | ID carries an epoch tag. The       | (run p01)              |
|      | flops alone pass 48% utilization of the  |          | outline is sized from the first    |                        |
|      | planned outline.                         |          | synthesis.                         |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| R8   | A north strip 10 um deep gives about 480 | serious  | The north strip is 20 um deep. It  | top-level global route |
|      | usable horizontal tracks for the request |          | lies along the die edge, so the    | (trial global route)   |
|      | bus of about 320 wires, the dequeue      |          | 12 um channel limit does not apply |                        |
|      | wiring and about 6,000 cells of merge    |          | to it.                             |                        |
|      | and dispatch.                            |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| R9   | Partition signal pins on M6, a           | serious  | Signal pins are on M5 on the north | partition floorplan    |
|      | horizontal layer, cannot stand on the    |          | and south edges and on M4 on the   | runs and the floorplan |
|      | north and south edges, and pin placement |          | east and west edges. Supply pins   | check in CI            |
|      | fails.                                   |          | are on M6.                         |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| R10  | The bank loop was budgeted at 690 ps     | serious  | The macro read is registered       | ``back_to_back``,      |
|      | without OCV and with light logic delays. |          | first, and the loop starts from    | placed timing of       |
|      | With RVT cells at SS and the macro read  |          | flops, with two forwarding         | ``rcfl_cbank`` at SS   |
|      | inside the loop it takes about 1,140 ps  |          | registers for the words written    | (run p01), pipeline    |
|      | against the 1,176 ps period.             |          | one and two cycles before. The     | model                  |
|      |                                          |          | budget is about 955 ps with OCV.   |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| S1   | Port 0 asks for an ID every fourth cycle | serious  | The cycle count is replaced by a   | ``one_port``, with a   |
|      | and the other ports are idle. With stack |          | shared 2-bit offset from a         | request every fourth   |
|      | (p + c) mod 4 all requests map to stack  |          | free-running LFSR. The ports still | cycle                  |
|      | 0, freed IDs return there, and all live  |          | use four different stacks each     |                        |
|      | cells sit in banks 0 to 3. At a fan-out  |          | cycle, and no request period can   |                        |
|      | of 32 these cells need eight decrements  |          | lock onto one stack.               |                        |
|      | a cycle from four banks that apply four, |          |                                    |                        |
|      | so dequeues run at under half rate.      |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| S2   | ``reg_rst_n`` falls just before the      | serious  | ``rcfl_reset_sync`` passes the     | ``resets``, with       |
|      | ``reg_clk`` edge that captures a write.  |          | synchronizer output through two    | ``reg_rst_n`` asserted |
|      | The synchronizer output clears at once   |          | more flops and uses only the last, | during writes, and the |
|      | and reaches the front-end flops at       |          | so that assertion is synchronous   | reset paths of release |
|      | different times. The address flops take  |          | and timed in both domains. The     | 1.1's tops timed from  |
|      | 0 while the request flop takes 1. The    |          | scan bypass follows these flops.   | sign-off's layout,     |
|      | running core then writes the data to     |          |                                    | parasitics and         |
|      | address 0. Asynchronous assertion is not |          |                                    | constraints (run       |
|      | timed, and zero-delay simulation clears  |          |                                    | record v01)            |
|      | all flops together, and neither shows    |          |                                    |                        |
|      | the fault. ``rst_n`` has the same        |          |                                    |                        |
|      | weakness at the core's output flops.     |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| S3   | A cell has count 1, and a faulty egress  | moderate | A decrement larger than a non-zero | ``errors``,            |
|      | dequeues it on ports 0 and 3 in one      |          | count writes zero, frees the ID    | ``same_cycle``         |
|      | cycle. The merged decrement of 2 was an  |          | once and counts the excess as      |                        |
|      | underflow that left the count at 1 and   |          | underflow, so merging does not     |                        |
|      | did not free the cell. The same dequeues |          | change the result.                 |                        |
|      | a cycle apart free it and count one      |          |                                    |                        |
|      | error. The RTL and the reference model   |          |                                    |                        |
|      | could therefore differ.                  |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| D1   | After a full fence has held the banks,   | serious  | Each dequeue lane entry counts the | ``slow_fast``,         |
|      | each set FIFO keeps a backlog that       |          | sets of its cycle or earlier still | ``credits``            |
|      | drains one set a cycle as fast as sets   |          | waiting, and goes once at most the |                        |
|      | arrive. Dispatch held dequeues until     |          | head set of each port is ahead of  |                        |
|      | every set FIFO was empty, so no dequeue  |          | it. Later sets never hold it back. |                        |
|      | went for over 1,000 cycles.              |          | About 2,200 cells at the top.      |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| D2   | A port dequeues X and the core is reset  | serious  | None in the design, since a late   | message model,         |
|      | with the read outstanding. After         |          | completion can't be told from a    | ``core_reset``         |
|      | initialization the port dequeues Y, and  |          | real one. The interface            |                        |
|      | the late completion of X is counted      |          | specification requires an egress   |                        |
|      | against Y's read, so Y can leave the     |          | to complete or drop every read     |                        |
|      | fence with its read outstanding.         |          | issued before a core reset before  |                        |
|      |                                          |          | its port reopens.                  |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| D3   | A dequeue of X while X's count is zero   | minor    | None: the decrement is an egress   | pipeline model         |
|      | (an egress fault) is held for credits,   |          | error. The interface specification |                        |
|      | and a later set of X goes first, so the  |          | states that the order of such a    |                        |
|      | decrement meets the new count without    |          | dequeue and a later set is free.   |                        |
|      | an underflow error.                      |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| D4   | A dequeue of bank B waits for a credit   | serious  | A dequeue that has waited 16       | dispatch_wait (35      |
|      | while sets of other cells of B, and      |          | cycles takes a turn, in which      | cycles measured);      |
|      | dequeues of B on lower ports, keep       |          | every other lane is held except    | pipeline model, whose  |
|      | coming. Each returned credit goes to     |          | the sets counted ahead of it. Its  | wait bound fails       |
|      | them first, so the wait is bounded only  |          | deq_ready is low for at most 350   | without turns          |
|      | by their traffic, which legal traffic    |          | cycles (interface specification,   |                        |
|      | can keep up indefinitely (port 7 waited  |          | section 3.3).                      |                        |
|      | 1,788 cycles in the bench run on the old |          |                                    |                        |
|      | rule).                                   |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| D5   | A dequeue held in its port's skid buffer | minor    | None: it only waits longer, at     | pipeline model with a  |
|      | or merge register is counted at          |          | most for the eight sets a port's   | skid buffer, in a copy |
|      | dispatch, so its set count can hold sets |          | FIFO holds, and its result is that |                        |
|      | transferred after it.                    |          | of the transfer order.             |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+

1.1 Final revision
------------------

The final revision's plan (the specification's section on pool accounting and
the interface specification's section of the same name) was reviewed in the
same way, against the requirements alone, before its RTL. Its findings are
listed below, and the cases that held up are in section 2.

+------+------------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none            | Covered by             |
+======+==========================================+==========+====================================+========================+
| P1   | Pool q at limit 3, count 0. A release    | minor    | The headroom becomes L_q - max(C_q | ``pool_underflow``,    |
|      | charged to q finds the count at zero (a  |          | + g - r, 0), so an underflow       | run after              |
|      | sender error). If the headroom is only   |          | leaves it at the limit. The update | ``registers`` on the   |
|      | added to, it becomes 4 and four requests |          | path gains a select, 761 ps with   | final RTL (run record  |
|      | of q in one cycle are granted past the   |          | OCV against 1,176 ps.              | v01)                   |
|      | limit, and at the reset limit it wraps   |          |                                    |                        |
|      | to -32,768 and q is denied for good.     |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| P2   | Limit 1, count 1, the pool's only ID     | minor    | The lower bound counts IDs         | ``pool_release``, run  |
|      | released and returned to a port one      |          | returned in cycle t-1 or earlier,  | after ``pools`` on the |
|      | cycle after its release pin. A request   |          | which holds however early a stack  | final RTL (run record  |
|      | of the pool transferred in that cycle    |          | takes a released ID.               | v01)                   |
|      | must be granted by the lower bound, but  |          |                                    |                        |
|      | the count drops a cycle later, so it is  |          |                                    |                        |
|      | denied.                                  |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| P3   | Port 0: A granted and waiting for an     | minor    | A response finishes the oldest     | ``pool_stall_denial``, |
|      | empty stack, B denied, C and D granted,  |          | granted entry still waiting for    | run after              |
|      | then A, C and D answered in three        |          | its ID.                            | ``one_port`` on the    |
|      | cycles. "Finishes the oldest granted     |          |                                    | final RTL (run record  |
|      | entry" takes C twice, and D is never     |          |                                    | v01)                   |
|      | answered.                                |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| P4   | All 16,384 IDs live in pool 0 and each   | minor    | The bound is 16,384 plus the       | ``pool_counts``, run   |
|      | port with five pool-0 requests granted   |          | granted requests not yet answered  | after ``turn_disable`` |
|      | and waiting: the count reads 16,404,     |          | (at most 20), still within 15      | on the final RTL (run  |
|      | above the stated bound of 16,384.        |          | bits.                              | record v01)            |
+------+------------------------------------------+----------+------------------------------------+------------------------+

1.2 Closure of the base revision
--------------------------------

Two findings were raised when the base revision was closed, after its first
sign-off pass.

+------+------------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none            | Covered by             |
+======+==========================================+==========+====================================+========================+
| F1   | The signed-off top carried 4,242 hold    | serious  | The flat-timing script counts port | run record t03; hold-  |
|      | buffers, and its worst setup path        |          | delays from the top's own          | buffers-top            |
|      | (deq_valid[1] to a skid buffer, +11.6 ps |          | registers, the pad is gone, and    |                        |
|      | at SS) passed ten of them. The layout    |          | the top repairs hold to 10 ps.     |                        |
|      | padded every input's hold by 45 ps for a |          | 1,405 buffers, +105.3 ps setup and |                        |
|      | flat-timing reference taken among the    |          | +10.5 ps hold in sign-off.         |                        |
|      | partitions' registers, and repaired hold |          |                                    |                        |
|      | to 20 ps.                                |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| F2   | Review row D4 seen again at closure: the | serious  | As row D4: dispatch turns after 16 | dispatch_wait;         |
|      | wait of a dequeue behind later sets and  |          | cycles, a bound of 350 cycles in   | pipeline model         |
|      | lower-port dequeues of its bank had no   |          | the interface specification.       |                        |
|      | bound and no bench run.                  |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+

Seven findings were raised when release 1.0 was read as the chip's
integration team reads a hand-off. They were closed in release 1.1.

+------+------------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none            | Covered by             |
+======+==========================================+==========+====================================+========================+
| G1   | make -k -j6 signoff from a clean         | serious  | Partition runs take -j 4 in two    | release run f02; make  |
|      | checkout ran out of memory on the 47 GiB |          | fixed slots, the top runs -j 4 and | signoff                |
|      | machine: the kernel killed the final     |          | start when their layout and        |                        |
|      | free list's sign-off run while four      |          | partitions' runs exist, a failed   |                        |
|      | partition runs at their default jobs and |          | run lets the rest go on, and each  |                        |
|      | a layout ran side by side. make -k then  |          | run's peak memory and wall time is |                        |
|      | skipped every own check, and the final   |          | written beside its log.            |                        |
|      | top failed levels and record.            |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| G2   | The top's hand-off LEF drew one M7       | serious  | The hand-off LEF is written from   | run record h01; check- |
|      | obstruction over the whole outline, so a |          | the routed DEF, with M7 obstructed | handoff-lef            |
|      | chip router kept off all 1,737 kept      |          | only around the block's own M7     |                        |
|      | tracks.                                  |          | shapes grown by the layer's        |                        |
|      |                                          |          | spacing. An own check reads the    |                        |
|      |                                          |          | LEF and the layout.                |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| G3   | The hand-off mode constraints began by   | serious  | make handoff writes each level's   | run record h01; check- |
|      | sourcing a script of the sign-off        |          | constraints for each corner with   | handoff-sdc            |
|      | installation to find the port reference, |          | sign-off's reference register      |                        |
|      | so a chip flow without it stopped on the |          | named, and a plain timing session  |                        |
|      | first line.                              |          | on the hand-off folder alone is    |                        |
|      |                                          |          | compared with sign-off.            |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| G4   | The pin placer placed the pins between   | serious  | Each level's pins stand in a pin   | run record k01; check- |
|      | the two placement passes, so any netlist |          | file written from release 1.0's    | pins                   |
|      | change could move pins that the chip     |          | routed database, and the layout    |                        |
|      | took from release 1.0. The spare cells   |          | places every pin from it, locked.  |                        |
|      | alone moved 776 of 1,133.                |          | An own check compares the routed   |                        |
|      |                                          |          | pins of both revisions with the    |                        |
|      |                                          |          | files.                             |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| G5   | Neither revision had spare cells, so a   | minor    | Groups of 19 spare cells stand on  | run record s01;        |
|      | late fix after release would need a new  |          | a grid and near the logic that a   | utilization check      |
|      | layout.                                  |          | late fix most likely touches,      |                        |
|      |                                          |          | under 2% of each level's cells     |                        |
|      |                                          |          | (specification, section Spare      |                        |
|      |                                          |          | cells).                            |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| G6   | The final free list's latest clock       | minor    | The free list's tree is rooted on  | run record c01;        |
|      | arrival at SS was 310.8 ps against the   |          | a BUFx16f at the clock pin. With   | check_clock.py         |
|      | project's 300 ps rule. The tree builder  |          | the spare cells and pin files the  |                        |
|      | chose a BUFx8 root 46 um from the clock  |          | final free list reads 289.6 ps and |                        |
|      | pin and added a rank of single-fanout    |          | the base 255.8 ps.                 |                        |
|      | repeaters.                               |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| G7   | The four-state check after reset did not | minor    | A patch of the final bench drives  | run record x01;        |
|      | cover the final revision, whose bench    |          | the pool pins as the interface     | xcheck-final, xcheck-  |
|      | held the pool pins unknown.              |          | specification allows, and the      | netlist-final          |
|      |                                          |          | check runs on the final RTL and    |                        |
|      |                                          |          | routed netlists.                   |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+

1.3 Turn disable
----------------

``CONTROL`` bit 2 (turn disable) lets a chip switch off the turns of row D4,
whose cost is that a turn on a bank held back by a full fence holds every
other lane. The bit only gates the start of a turn. The cases worked through
for it are listed below, with the outcome that the interface specification
gives (sections Wait at dispatch, Requests that meet and Resets and
initialization).

+------+------------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none            | Covered by             |
+======+==========================================+==========+====================================+========================+
| T1   | The bit is written to 1 while a turn     | minor    | The bit gates only the start of a  | ``turn_disable``       |
|      | holds every other lane. Had it also      |          | turn. A running turn ends, as      |                        |
|      | ended the running turn, the turn's       |          | before, when its dequeue is sent,  |                        |
|      | dequeue would go back behind the sets    |          | and no turn begins after it.       |                        |
|      | and lower ports that it had waited for.  |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| T2   | The bit is written to 1 in the cycle in  | minor    | None: the turn was chosen with the | ``turn_disable``       |
|      | which a turn begins. Dispatch reads the  |          | bit at 0 and runs to its end. The  | at the pins            |
|      | register a cycle after the core takes    |          | specification states it at the     |                        |
|      | the write, so a turn that begins in that |          | pins: no turn begins once          |                        |
|      | cycle or the next still begins.          |          | ``reg_ack`` has risen.             |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| T3   | The bit is 1 while dequeues of a bank    | serious  | None: this is the bit's purpose,   | ``turn_disable``       |
|      | are held back by a full fence and sets   |          | and it is 0 after reset. The       |                        |
|      | and lower ports keep taking its credits. |          | specification states that the 350- |                        |
|      | A dequeue's wait then has no bound, as   |          | cycle bound holds only with the    |                        |
|      | before row D4.                           |          | bit at 0, and from the write that  |                        |
|      |                                          |          | clears it.                         |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| T4   | The bit is written back to 0 after       | minor    | None: ages go on counting while    | ``turn_disable``       |
|      | dequeues have waited past 16 cycles. The |          | the bit is 1, so turns begin at    |                        |
|      | turn pointer has moved on meanwhile, so  |          | once and then rotate. The          |                        |
|      | the first turn may not go to the port    |          | specification leaves the first     |                        |
|      | after the last one.                      |          | port open.                         |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| T5   | A core reset with the bit at 1. Kept     | minor    | The bit is reset to 0 by the core  | ``turn_disable``       |
|      | over the reset, it would leave the turns |          | reset, with the other registers.   |                        |
|      | off with no bound after initialization.  |          | The register-port reset alone      |                        |
|      |                                          |          | keeps it, as it keeps all of       |                        |
|      |                                          |          | ``CONTROL``.                       |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| T6   | A gate that also touched the end of a    | serious  | The bit is one term on the start   | run record d01: bench  |
|      | turn, the lane chosen or the ages would  |          | of a turn and nothing else, so     | logs unchanged, proofs |
|      | change dispatch with the bit at 0, and   |          | with it at 0 the block is that of  | of dispatch and the    |
|      | with it every run signed off in release  |          | release 1.1, cycle for cycle.      | register block with    |
|      | 1.1.                                     |          |                                    | the bit held at 0      |
+------+------------------------------------------+----------+------------------------------------+------------------------+

1.4 Register clock gates at the top
-----------------------------------

Release 1.2's power run (run record f03) found registers of the top that are
clocked in every cycle of the workload while they hold. Each group below got
a clock gate through ``rcfl_clock_gate``, enabled by the condition under which
the group can change, with ``scan_en`` as its test enable. The failing case
of each row is the cost measured there (the top's own power was 9.65 mW in
the base revision and 12.64 mW in the final one), and the hazard that the
gate must not bring. Rows C5 and C6 are in the final revision only.

+------+------------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none            | Covered by             |
+======+==========================================+==========+====================================+========================+
| C1   | The 13 event counters of the register    | minor    | Bits 31 to 8 of each counter are   | every bench run, which |
|      | block (15 in the final revision) take    |          | clocked only on a carry out of     | reads the counters;    |
|      | 0.43 mW, and 26 to 32 of each one's 32   |          | bits 7 to 0, a clear or the reset. | mutants; run record    |
|      | bits hold in every cycle. A gate that    |          | An increment is at most 8 bits     | g01                    |
|      | missed a clear or the reset would leave  |          | wide, so a clear zeroes bits 31 to |                        |
|      | a stale upper count.                     |          | 8.                                 |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| C2   | ``read_data`` of the register block      | minor    | It is clocked only by the access   | ``registers``; run     |
|      | (32 flops, 0.03 mW) holds in every cycle |          | that loads it (in the final        | record g01             |
|      | but those of a register access.          |          | revision also by the pool block's  |                        |
|      |                                          |          | answer).                           |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| C3   | The counts of sets ahead of each         | minor    | Bits 3 to 1 of an entry's four     | ``credits``,           |
|      | dequeue-lane entry (384 flops, 0.49 mW)  |          | counts are clocked only when the   | ``slow_fast``;         |
|      | stay at 0 or 1 unless a set FIFO holds   |          | entry is loaded with a count above | mutants; run record    |
|      | two or more sets, and 288 of them hold   |          | 1 or a count is still above 1.     | g01                    |
|      | at 0. A gate that missed a count of 2    |          | The load term reads the set        |                        |
|      | would let a dequeue pass an earlier set  |          | FIFOs' counts after the credit     |                        |
|      | of its cell (row R1). The enable follows |          | check, and met its setup with      |                        |
|      | the credit check, on the top's latest    |          | 113.6 ps at SS on the layout of    |                        |
|      | paths.                                   |          | run record g01.                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| C4   | The 96 error registers beside the count  | minor    | Each count bank's error registers, | ``errors``,            |
|      | banks and the 34 flops of error sums and |          | and the error sums with the        | ``core_reset``;        |
|      | locations behind them (0.13 mW) hold at  |          | locations, are clocked only while  | mutants; run record    |
|      | zero in every cycle without errors. A    |          | an error is at their inputs or     | g01                    |
|      | gate that stopped while an error was     |          | outputs (the locations included),  |                        |
|      | still in them would count it again in    |          | or in the reset. At zero they      |                        |
|      | every cycle.                             |          | would load zero again.             |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| C5   | The eight pool limits (120 flops,        | minor    | Each limit is clocked only by its  | ``pools``, ``random``; |
|      | 0.12 mW) hold in every cycle but their   |          | write and the reset.               | mutants; run record    |
|      | writes.                                  |          |                                    | g01                    |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| C6   | The IDs of the allocation ports'         | minor    | An ID is read only from a granted  | ``one_port``,          |
|      | response queues (280 flops, 0.29 mW) are |          | entry that has its response, so an | ``pool_stall_denial``; |
|      | reloaded in every cycle in which a head  |          | entry's ID is clocked only when a  | mutants; run record    |
|      | leaves, from entries that wait for their |          | response lands in it or, as the    | g01                    |
|      | IDs, and so hold. A gate on the load     |          | head leaves, when the entry above  |                        |
|      | condition itself (a head leaving) would  |          | it has its ID. Waiting entries     |                        |
|      | be open in most cycles.                  |          | keep a stale ID, which no output   |                        |
|      |                                          |          | reads.                             |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+

1.5 Clock gating in the count bank
----------------------------------

Release 1.3 gates the count-bank registers that release 1.2's sign-off power
report showed clocked in cycles in which they hold, and takes the final
revision's pool select off the request pins. The cases met in these changes
are listed below. Power is sign-off's power less its memories in the
workload's steady window, and slack is sign-off's at SS.

+------+------------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none            | Covered by             |
+======+==========================================+==========+====================================+========================+
| B1   | The queue's 1,152 entry flops took 0.92  | minor    | A gate opens only on the entry     | every bench run;       |
|      | mW of the count bank's 6.73 mW less      |          | that a lane writes. The queue's    | sign-off power         |
|      | memories in release 1.2's workload. Each |          | registers fell from 1.15 to 0.32   |                        |
|      | entry's gate opened on every free entry  |          | mW. With row B4 the count bank's   |                        |
|      | in any cycle with a request for the      |          | power less memories fell from 6.73 |                        |
|      | bank, about 69% of cycles, while an      |          | to 5.13 mW, and 7.07 to 5.51 mW in |                        |
|      | entry is written in about one cycle of   |          | the final revision.                |                        |
|      | twenty.                                  |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| B2   | The exact enable of row B1, taken from   | minor    | Enables and valid bits come from   | every bench run, by    |
|      | the lane ranks, waits for a 12-lane      |          | each entry's distance from the     | the assertion;         |
|      | chain, and the gate is clocked ahead of  |          | write pointer against the count of | proof-queue            |
|      | its flops. Gate enables and valid bits   |          | writing lanes, a few gates deep.   |                        |
|      | then stood among the worst paths, and    |          | An assertion holds them equal to   |                        |
|      | setup at SS fell to +34.6 ps.            |          | the lane ranks in every cycle.     |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| B3   | With the enables off the chain, the data | minor    | Each even rank moves on from the   | every bench run;       |
|      | select still waited for the lane ranks,  |          | even rank before it by both lanes' | proof-queue; sign-off  |
|      | one lane after another: 0.73 ns of the   |          | writes at once, and odd ranks hang | slack                  |
|      | path at SS and +33.0 ps of setup,        |          | off the even ones. Setup at SS     |                        |
|      | against +52.5 ps in release 1.2.         |          | rose to +60.4 ps.                  |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| B4   | The free FIFOs' 240 entry flops were     | minor    | Each entry has its own clock gate, | every bench run;       |
|      | enable flops clocked in every cycle,     |          | opened by a push to it. The free   | sign-off power         |
|      | while a bank frees an ID in about one    |          | FIFOs fell to 0.09 mW.             |                        |
|      | cycle of four and an entry takes one of  |          |                                    |                        |
|      | every six pushes: 0.28 mW with their     |          |                                    |                        |
|      | pointers.                                |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| B5   | Final revision: the pool select stood in | minor    | The pool is registered at its pin  | final bench; sign-off  |
|      | front of the request input registers, so |          | with the other request bits and    | slack of the final     |
|      | the path from ``req_set`` through the    |          | joins the value behind the         | revision               |
|      | select and four hold buffers of the pins |          | registers. Setup at SS of the      |                        |
|      | left +16.9 ps of setup at SS, the        |          | final count bank rose to +51.3 ps. |                        |
|      | thinnest setup margin of release 1.2.    |          |                                    |                        |
|      | The spare groups at the update loops,    |          |                                    |                        |
|      | first suspected, were not on it.         |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| B6   | Sign-off's mutants of the write window   | minor    | None in the bench, which is locked | proof-queue, which     |
|      | past seven writes survive the bench,     |          | in this release. The queue's       | failed on the window's |
|      | because no run writes eight or more      |          | assertions, the window against the | twelfth term held at 0 |
|      | lanes to one bank in a cycle. So does    |          | lane ranks among them, are proved  |                        |
|      | one of an even lane rank at one pointer  |          | from reset under the credit rules  |                        |
|      | place.                                   |          | for eight cycles, which reach      |                        |
|      |                                          |          | every pointer and occupancy.       |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+

1.6 Clock gating in the free list
---------------------------------

Release 1.3 gates registers of the free list that release 1.2 clocked in
every cycle while they held their value. Each row gives the registers, what
they cost in release 1.2's sign-off power of the workload run (the free list
took 6.17 mW without its memories) and what they cost in the new layout of
the base revision. The behaviour at the pins is unchanged, and the bench runs
pass as before. Of the hand-made mutants of the new lines, only an enable held
at 1 in W4 and in W5 is not caught, because it restores release 1.2's clocking,
whose extra loads no output reads.

+------+------------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none            | Covered by             |
+======+==========================================+==========+====================================+========================+
| W1   | The eight epoch counts of each fence     | minor    | Each count is clocked by its       | every bench run;       |
|      | lane (192 flops in all) were clocked in  |          | slot's gate in the epoch table,    | mutants of the new     |
|      | every cycle and loaded only when their   |          | which loads the slot's recorded    | lines; sign-off's      |
|      | slot closed, once in 32 cycles. They     |          | issue counts in the same cycle. No | gatesim, equiv and rtl |
|      | took 0.19 mW.                            |          | gate is added, and the counts take |                        |
|      |                                          |          | 0.02 mW.                           |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| W2   | The write and read index rings of each   | minor    | Each ring has a gate of its own,   | as W1                  |
|      | fence lane (192 flops in all) were       |          | enabled when the ring steps or in  |                        |
|      | clocked in every cycle and stepped in    |          | reset. The rings and their eight   |                        |
|      | about half of them. They took 0.22 mW.   |          | gates take 0.13 mW.                |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| W3   | The word counts of each stack (76 flops  | minor    | A gate per stack, enabled by a     | as W1                  |
|      | in all) were clocked in every cycle and  |          | spill, a fill or reset. The counts |                        |
|      | moved only on a spill or a fill, about   |          | and gates take 0.01 mW.            |                        |
|      | one cycle in ten. They took 0.08 mW.     |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| W4   | The load counter of each stack (36 flops | minor    | A gate per stack, enabled while    | as W1                  |
|      | in all) counts only for the 254 cycles   |          | the stack loads or in reset. The   |                        |
|      | of loading after reset, but was clocked  |          | counters and gates take under      |                        |
|      | ever after. It took 0.04 mW.             |          | 0.01 mW.                           |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+
| W5   | The release register of each stack (96   | minor    | Each of the register's two slots   | as W1                  |
|      | flops in all) was clocked in every cycle |          | has a gate, enabled by the slot's  |                        |
|      | and loaded whether or not the fence      |          | valid bit from the fence. The      |                        |
|      | released an ID. It took 0.15 mW.         |          | register and its eight gates take  |                        |
|      |                                          |          | 0.10 mW.                           |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+

1.7 Register fields across a register-port reset
------------------------------------------------

One finding was raised against release 1.3 and closed in release 1.4.

+------+------------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none            | Covered by             |
+======+==========================================+==========+====================================+========================+
| A1   | The requester raises ``reg_req`` for a   | serious  | The front end takes the fields on  | ``resets``, in both    |
|      | read of ``STATUS``, and ``reg_rst_n``    |          | the edge whose ``reg_req`` sample  | revisions              |
|      | falls before the next ``reg_clk`` edge.  |          | starts the access, and holds them  |                        |
|      | Reset with the port, the requester drops |          | while its request is high and      |                        |
|      | ``reg_req`` and leaves a write of 0x4 to |          | through its own reset, which lasts |                        |
|      | ``CONTROL`` on the bus. The front end    |          | far longer than the core's         |                        |
|      | took its fields on every edge, so the    |          | synchronizer takes to see the      |                        |
|      | request that rose on the next edge       |          | request fall. An abandoned access  |                        |
|      | carried the new bus, and the core wrote  |          | is done with the requester's       |                        |
|      | 0x4 to ``CONTROL`` before the reset      |          | values or not at all.              |                        |
|      | dropped the request.                     |          |                                    |                        |
+------+------------------------------------------+----------+------------------------------------+------------------------+

2. Checked and found sound
==========================

The review also checked the following and found no fault:

- macro sizes and ports against the platform's LEF and Liberty views
- the 14-bit ID split
- a stack capacity of 4,128 for 4,096 IDs
- the bank credit loop against the smallest queue depth
- the free-channel bandwidth
- top-level pin counts and pitch, and the M7 tracks over the partitions
- port budgets with a flop at each pin
- the final revision's utilization
- IR drop inside the partitions
- hold into the macros at the fast corner
- the final revision: same-cycle grants of one pool at its limit and of mixed
  pools, grants in flight, a release and a grant of one pool in one cycle,
  limit writes above, at and below the count, each reset alone, the pool of a
  freed ID when merged and when not, the allocation answer and credits with
  the response queue, counter widths, area against the frozen outlines, and
  the two timing paths

