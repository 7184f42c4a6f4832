diff --git a/tb/rcfl_xcheck.sv b/tb/rcfl_xcheck.sv
index 79f3e31..2c5ebcf 100644
--- a/tb/rcfl_xcheck.sv
+++ b/tb/rcfl_xcheck.sv
@@ -17,6 +17,8 @@ module rcfl_xcheck;
   localparam int ID_W           = 14;
   localparam int LID_W          = 12;
   localparam int COUNT_W        = 7;
+  localparam int POOL_W         = 3;
+  localparam int POOLS          = 8;
   localparam int READY_EDGE     = 4;
   localparam int RESPONSE_EDGE  = 5;
   localparam int ACK_EDGE       = 3;
@@ -31,13 +33,20 @@ module rcfl_xcheck;
   localparam int REG_TIMEOUT    = 16;
   localparam int CYCLE_LIMIT    = 4000;
   localparam int REPORT_LIMIT   = 20;
+  localparam int LIMITED_POOL   = 7;
+  localparam int LIMIT          = 1;
+  localparam int DENIALS        = 4;
 
   localparam bit [9:0] STATUS       = 10'h001;
   localparam bit [9:0] DEQ_ACCEPTED = 10'h004;
   localparam bit [9:0] SETS         = 10'h006;
   localparam bit [9:0] ALLOCS       = 10'h007;
   localparam bit [9:0] FREES        = 10'h008;
+  localparam bit [9:0] ALLOC_DENIED = 10'h00B;
+  localparam bit [9:0] ERR_POOL     = 10'h016;
   localparam bit [9:0] ERR_FLAGS    = 10'h018;
+  localparam bit [9:0] POOL_LIMIT   = 10'h020;
+  localparam bit [9:0] OCCUPANCY    = 10'h028;
 
   // ---------------------------------------------------------------------------
   // Clocks
@@ -61,8 +70,8 @@ module rcfl_xcheck;
   // ---------------------------------------------------------------------------
 
   // Clocks, resets, valids, requests and scan controls start defined. Data
-  // inputs and the unused pool and scan inputs stay unknown while nothing
-  // qualifies them, as they may on a real chip.
+  // inputs, the pools among them, and the scan inputs stay unknown while
+  // nothing qualifies them, as they may on a real chip.
   logic           rst_n           = 1'b1;
   logic [7:0]     deq_valid       = '0;
   wire  [7:0]     deq_ready;
@@ -204,9 +213,9 @@ module rcfl_xcheck;
     if (ack_due)
       `EXPECT_KNOWN("reg_ack",         reg_ack);
 
-    // data under its valid
+    // data under its valid, where a denial carries no ID
     for (int p = 0; p < ALLOC_PORTS; p++)
-      if (alloc_rsp_valid[p] === 1'b1)
+      if (alloc_rsp_valid[p] === 1'b1 && alloc_rsp_deny[p] === 1'b0)
         `EXPECT_KNOWN($sformatf("alloc_rsp_id[%0d]", p), alloc_rsp_id[ID_W*p +: ID_W]);
     if (reading && reg_ack === 1'b1)
       `EXPECT_KNOWN("reg_rdata", reg_rdata);
@@ -219,14 +228,15 @@ module rcfl_xcheck;
       if (partition_due) begin
         `EXPECT_KNOWN($sformatf("cbank %0d credit", p),        dut.g_cbank[p].u_cbank.credit);
         `EXPECT_KNOWN($sformatf("cbank %0d free_valid", p),    dut.g_cbank[p].u_cbank.free_valid);
-        `EXPECT_KNOWN($sformatf("cbank %0d free_pool", p),     dut.g_cbank[p].u_cbank.free_pool);
         `EXPECT_KNOWN($sformatf("cbank %0d err_underflow", p), dut.g_cbank[p].u_cbank.err_underflow);
         `EXPECT_KNOWN($sformatf("cbank %0d err_set_busy", p),  dut.g_cbank[p].u_cbank.err_set_busy);
         `EXPECT_KNOWN($sformatf("cbank %0d err_parity", p),    dut.g_cbank[p].u_cbank.err_parity);
         `EXPECT_KNOWN($sformatf("cbank %0d init_done", p),     dut.g_cbank[p].u_cbank.init_done);
         for (int k = 0; k < 2; k++)
-          if (dut.g_cbank[p].u_cbank.free_valid[k] === 1'b1)
-            `EXPECT_KNOWN($sformatf("cbank %0d free_lid[%0d]", p, k), dut.g_cbank[p].u_cbank.free_lid[LID_W*k +: LID_W]);
+          if (dut.g_cbank[p].u_cbank.free_valid[k] === 1'b1) begin
+            `EXPECT_KNOWN($sformatf("cbank %0d free_lid[%0d]", p, k),  dut.g_cbank[p].u_cbank.free_lid[LID_W*k +: LID_W]);
+            `EXPECT_KNOWN($sformatf("cbank %0d free_pool[%0d]", p, k), dut.g_cbank[p].u_cbank.free_pool[POOL_W*k +: POOL_W]);
+          end
       end
     end
   end
@@ -239,10 +249,12 @@ module rcfl_xcheck;
       `EXPECT_KNOWN("flist init_done",       dut.u_flist.init_done);
       `EXPECT_KNOWN("flist alloc_rsp_valid", dut.u_flist.alloc_rsp_valid);
       `EXPECT_KNOWN("flist rel_valid",       dut.u_flist.rel_valid);
-      `EXPECT_KNOWN("flist rel_pool",        dut.u_flist.rel_pool);
       for (int p = 0; p < ALLOC_PORTS; p++)
         if (dut.u_flist.alloc_rsp_valid[p] === 1'b1)
           `EXPECT_KNOWN($sformatf("flist alloc_rsp_id[%0d]", p), dut.u_flist.alloc_rsp_id[ID_W*p +: ID_W]);
+      for (int k = 0; k < 2 * PARTITIONS; k++)
+        if (dut.u_flist.rel_valid[k] === 1'b1)
+          `EXPECT_KNOWN($sformatf("flist rel_pool[%0d]", k), dut.u_flist.rel_pool[POOL_W*k +: POOL_W]);
     end
   end
 `endif
@@ -251,16 +263,36 @@ module rcfl_xcheck;
   // Traffic
   // ===========================================================================
 
-  logic [ID_W-1:0] cells [$];
-  int unsigned     cmp_due [DEQ_PORTS][$];
-  int unsigned     allocated = 0;
-  int unsigned     sets_sent = 0;
-  int unsigned     dequeued  = 0;
-
+  logic [ID_W-1:0]   cells [$];
+  logic [POOL_W-1:0] cell_pool [logic [ID_W-1:0]];
+  logic [POOL_W-1:0] asked [ALLOC_PORTS][$];
+  int unsigned       cmp_due [DEQ_PORTS][$];
+  int unsigned       allocated = 0;
+  int unsigned       answered  = 0;
+  int unsigned       denied    = 0;
+  int unsigned       sets_sent = 0;
+  int unsigned       dequeued  = 0;
+  int unsigned       reads     = 0;
+  int unsigned       writes    = 0;
+
+  // Each response answers the oldest request of its port and takes its pool
   always @(negedge clk)
     for (int p = 0; p < ALLOC_PORTS; p++)
-      if (alloc_rsp_valid[p] === 1'b1)
-        cells.push_back(alloc_rsp_id[ID_W*p +: ID_W]);
+      if (alloc_rsp_valid[p] === 1'b1) begin
+        logic [POOL_W-1:0] pool;
+        answered++;
+        if (asked[p].size() == 0) begin
+          fail($sformatf("alloc_rsp_valid[%0d] with no request waiting", p));
+          continue;
+        end
+        pool = asked[p].pop_front();
+        if (alloc_rsp_deny[p] === 1'b1) begin
+          denied++;
+        end else if (alloc_rsp_deny[p] === 1'b0) begin
+          cells.push_back(alloc_rsp_id[ID_W*p +: ID_W]);
+          cell_pool[alloc_rsp_id[ID_W*p +: ID_W]] = pool;
+        end
+      end
 
   // A completion is driven CMP_LATENCY edges after its transfer, in order
   always @(negedge clk)
@@ -301,26 +333,35 @@ module rcfl_xcheck;
     $display("cycle %0d: ports open", cycle);
   endtask
 
-  // Two requests on each allocation port, and their responses
+  // Port p asks for pools p and p + 4, which covers all eight, and then once
+  // more for the limited pool. That pool takes one grant and the other
+  // requests for it are denied, whatever their order.
   task automatic allocate();
-    int unsigned sent [ALLOC_PORTS];
-    int unsigned waited = 0;
-    for (int p = 0; p < ALLOC_PORTS; p++)
-      sent[p] = 0;
-    while (cells.size() < CELLS) begin
+    logic [POOL_W-1:0] plan [ALLOC_PORTS][$];
+    int unsigned       requests = 0;
+    int unsigned       waited   = 0;
+    for (int p = 0; p < ALLOC_PORTS; p++) begin
+      plan[p] = '{POOL_W'(p), POOL_W'(p + ALLOC_PORTS), POOL_W'(LIMITED_POOL)};
+      requests += plan[p].size();
+    end
+    while (answered < requests) begin
       @(negedge clk);
       for (int p = 0; p < ALLOC_PORTS; p++) begin
-        alloc_valid[p] = sent[p] < CELLS / ALLOC_PORTS;
+        alloc_valid[p] = plan[p].size() > 0;
+        alloc_pool[POOL_W*p +: POOL_W] = alloc_valid[p] ? plan[p][0] : 'x;
         if (alloc_valid[p] && alloc_ready[p] === 1'b1)
-          sent[p]++;
+          asked[p].push_back(plan[p].pop_front());
       end
       if (waited++ > STEP_TIMEOUT) begin
-        fail($sformatf("%0d of %0d allocations answered", cells.size(), CELLS));
+        fail($sformatf("%0d of %0d allocations answered", answered, requests));
         break;
       end
     end
     alloc_valid = '0;
+    alloc_pool  = 'x;
     allocated   = cells.size();
+    if (allocated != CELLS || denied != DENIALS)
+      fail($sformatf("%0d IDs and %0d denials, expected %0d and %0d", allocated, denied, CELLS, DENIALS));
   endtask
 
   // A set of fan-out FAN_OUT for each allocated cell, spread over the set ports
@@ -364,7 +405,8 @@ module rcfl_xcheck;
       busy = 1'b0;
       for (int p = 0; p < DEQ_PORTS; p++) begin
         deq_valid[p] = queue[p].size() > 0;
-        deq_id[ID_W*p +: ID_W] = deq_valid[p] ? queue[p][0] : 'x;
+        deq_id[ID_W*p +: ID_W]       = deq_valid[p] ? queue[p][0] : 'x;
+        deq_pool[POOL_W*p +: POOL_W] = deq_valid[p] ? cell_pool[queue[p][0]] : 'x;
         if (deq_valid[p] && deq_ready[p] === 1'b1) begin
           void'(queue[p].pop_front());
           cmp_due[p].push_back(cycle + 1 + CMP_LATENCY);
@@ -377,6 +419,7 @@ module rcfl_xcheck;
         break;
       end
     end while (busy);
+    deq_pool = 'x;
   endtask
 
   task automatic wait_completions();
@@ -418,10 +461,26 @@ module rcfl_xcheck;
     reg_addr = 'x;
     wait_ack(1'b0, address);
     reading  = 1'b0;
+    reads++;
     if (value !== expected)
       fail($sformatf("register 0x%03h reads %h, expected %h", address, value, expected));
   endtask
 
+  task automatic reg_write(bit [9:0] address, bit [31:0] value);
+    @(negedge reg_clk);
+    reg_wr    = 1'b1;
+    reg_addr  = address;
+    reg_wdata = value;
+    reg_req   = 1'b1;
+    wait_ack(1'b1, address);
+    reg_req   = 1'b0;
+    reg_wr    = 1'bx;
+    reg_addr  = 'x;
+    reg_wdata = 'x;
+    wait_ack(1'b0, address);
+    writes++;
+  endtask
+
   // ===========================================================================
   // Main
   // ===========================================================================
@@ -433,7 +492,9 @@ module rcfl_xcheck;
     wait_open();
     idle(IDLE_CYCLES);
 
+    reg_write(POOL_LIMIT + LIMITED_POOL, LIMIT);
     allocate();
+    reg_read(OCCUPANCY + LIMITED_POOL, LIMIT);
     set_cells();
     dequeue_cells();
     wait_completions();
@@ -444,11 +505,17 @@ module rcfl_xcheck;
     reg_read(SETS,         CELLS);
     reg_read(DEQ_ACCEPTED, CELLS * FAN_OUT);
     reg_read(FREES,        CELLS);
+    reg_read(ALLOC_DENIED, DENIALS);
+    reg_read(ERR_POOL,     32'd0);
     reg_read(ERR_FLAGS,    32'd0);
+    reg_read(POOL_LIMIT + LIMITED_POOL, LIMIT);
+    for (int q = 0; q < POOLS; q++)
+      reg_read(OCCUPANCY + q, 32'd0);
     idle(8);
 
     $display("FIGURE xcheck_cycles %0d", checked_cycles);
-    $display("traffic: %0d allocations, %0d sets, %0d dequeues, 6 register reads", allocated, sets_sent, dequeued);
+    $display("traffic: %0d allocations, %0d denials, %0d sets, %0d dequeues, %0d register reads, %0d writes",
+             allocated, denied, sets_sent, dequeued, reads, writes);
     $display("checked: %0d bits in %0d cycles, %0d unknown", checked_bits, checked_cycles, unknowns);
     names = "";
     foreach (checked_names[name])
