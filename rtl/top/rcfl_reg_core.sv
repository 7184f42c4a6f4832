// =============================================================================
// rcfl_reg_core.sv: register block in the core clock domain
// =============================================================================

module rcfl_reg_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        open,

  // Front end
  input  logic        request,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [31:0] write_data,
  output logic        done,
  output logic [31:0] read_data,

  // Increments
  input  logic [3:0]  inc_deq_accepted,
  input  logic [2:0]  inc_deq_merged,
  input  logic [2:0]  inc_sets,
  input  logic [2:0]  inc_allocs,
  input  logic [3:0]  inc_frees,
  input  logic        inc_dispatch_stall,
  input  logic        inc_fence_full,
  input  logic [7:0]  inc_underflow,
  input  logic [4:0]  inc_set_busy,
  input  logic [2:0]  inc_bad_count,
  input  logic [4:0]  inc_bank_parity,
  input  logic [2:0]  inc_stack_parity,
  input  logic [3:0]  inc_completion,
  input  logic [3:0]  parity_bank,
  input  logic [1:0]  parity_lane,

  // Status and control
  input  logic        init_done,
  output logic        bank_par_invert,
  output logic        stack_par_invert,
  output logic        turn_disable
);

  // Register map
  localparam logic [9:0] ADDR_CONTROL          = 10'h000;
  localparam logic [9:0] ADDR_STATUS           = 10'h001;
  localparam logic [9:0] ADDR_DEQ_ACCEPTED     = 10'h004;
  localparam logic [9:0] ADDR_DEQ_MERGED       = 10'h005;
  localparam logic [9:0] ADDR_SETS             = 10'h006;
  localparam logic [9:0] ADDR_ALLOCS           = 10'h007;
  localparam logic [9:0] ADDR_FREES            = 10'h008;
  localparam logic [9:0] ADDR_DISPATCH_STALL   = 10'h009;
  localparam logic [9:0] ADDR_FENCE_FULL       = 10'h00A;
  localparam logic [9:0] ADDR_ERR_UNDERFLOW    = 10'h010;
  localparam logic [9:0] ADDR_ERR_SET_BUSY     = 10'h011;
  localparam logic [9:0] ADDR_ERR_BAD_COUNT    = 10'h012;
  localparam logic [9:0] ADDR_ERR_PARITY_BANK  = 10'h013;
  localparam logic [9:0] ADDR_ERR_PARITY_STACK = 10'h014;
  localparam logic [9:0] ADDR_ERR_COMPLETION   = 10'h015;
  localparam logic [9:0] ADDR_ERR_FLAGS        = 10'h018;
  localparam logic [9:0] ADDR_ERR_WHERE        = 10'h019;

  logic        request_sync;
  logic        start;
  logic        access;
  logic        writing;
  logic        access_write;
  logic [9:0]  access_address;
  logic [5:0]  access_data;
  logic [25:0] write_data_unused;
  logic [31:0] read_value;
  logic        read_clk;

  logic [2:0]  control;
  logic [5:0]  flags;
  logic [5:0]  flag_events;
  logic [3:0]  where_bank;
  logic [1:0]  where_lane;

  logic [31:0] deq_accepted;
  logic [31:0] deq_merged;
  logic [31:0] sets;
  logic [31:0] allocs;
  logic [31:0] frees;
  logic [31:0] dispatch_stall;
  logic [31:0] fence_full;
  logic [31:0] err_underflow;
  logic [31:0] err_set_busy;
  logic [31:0] err_bad_count;
  logic [31:0] err_parity_bank;
  logic [31:0] err_parity_stack;
  logic [31:0] err_completion;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  rcfl_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // No access starts before initialization ends, which withholds reg_ack
  assign start = request_sync & ~access & ~done & open;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
      done   <= 1'b0;
    end else begin
      access <= start;
      done   <= access | (done & request_sync);
    end
  end

  // The pool limits of the final revision take the upper data bits
  assign write_data_unused = write_data[31:6];

  // Address and data are held by the front end while the request can be seen
  always_ff @(posedge clk) begin
    if (start) begin
      access_write   <= write;
      access_address <= address;
      access_data    <= write_data[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  assign writing = access & access_write;

  rcfl_counter #(.INC_W(4)) u_deq_accepted     (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_DEQ_ACCEPTED),     .increment(inc_deq_accepted),   .value(deq_accepted));
  rcfl_counter #(.INC_W(3)) u_deq_merged       (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_DEQ_MERGED),       .increment(inc_deq_merged),     .value(deq_merged));
  rcfl_counter #(.INC_W(3)) u_sets             (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_SETS),             .increment(inc_sets),           .value(sets));
  rcfl_counter #(.INC_W(3)) u_allocs           (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_ALLOCS),           .increment(inc_allocs),         .value(allocs));
  rcfl_counter #(.INC_W(4)) u_frees            (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_FREES),            .increment(inc_frees),          .value(frees));
  rcfl_counter #(.INC_W(1)) u_dispatch_stall   (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_DISPATCH_STALL),   .increment(inc_dispatch_stall), .value(dispatch_stall));
  rcfl_counter #(.INC_W(1)) u_fence_full       (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_FENCE_FULL),       .increment(inc_fence_full),     .value(fence_full));
  rcfl_counter #(.INC_W(8)) u_err_underflow    (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_ERR_UNDERFLOW),    .increment(inc_underflow),      .value(err_underflow));
  rcfl_counter #(.INC_W(5)) u_err_set_busy     (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_ERR_SET_BUSY),     .increment(inc_set_busy),       .value(err_set_busy));
  rcfl_counter #(.INC_W(3)) u_err_bad_count    (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_ERR_BAD_COUNT),    .increment(inc_bad_count),      .value(err_bad_count));
  rcfl_counter #(.INC_W(5)) u_err_parity_bank  (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_ERR_PARITY_BANK),  .increment(inc_bank_parity),    .value(err_parity_bank));
  rcfl_counter #(.INC_W(3)) u_err_parity_stack (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_ERR_PARITY_STACK), .increment(inc_stack_parity),   .value(err_parity_stack));
  rcfl_counter #(.INC_W(4)) u_err_completion   (.clk, .rst, .scan_en, .clear(writing && access_address == ADDR_ERR_COMPLETION),   .increment(inc_completion),     .value(err_completion));

  // ---------------------------------------------------------------------------
  // Control, sticky flags and error location
  // ---------------------------------------------------------------------------

  assign flag_events = {
    inc_completion != '0,
    inc_stack_parity != '0,
    inc_bank_parity != '0,
    inc_bad_count != '0,
    inc_set_busy != '0,
    inc_underflow != '0
  };

  // A flag raised in the cycle of its clearing write stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      control    <= '0;
      flags      <= '0;
      where_bank <= '0;
      where_lane <= '0;
    end else begin
      if (writing && access_address == ADDR_CONTROL) begin
        control <= access_data[2:0];
      end
      if (writing && access_address == ADDR_ERR_FLAGS) begin
        flags <= (flags & ~access_data[5:0]) | flag_events;
      end else begin
        flags <= flags | flag_events;
      end
      if (inc_bank_parity != '0) begin
        where_bank <= parity_bank;
      end
      if (inc_stack_parity != '0) begin
        where_lane <= parity_lane;
      end
    end
  end

  assign bank_par_invert  = control[0];
  assign stack_par_invert = control[1];
  assign turn_disable     = control[2];

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  always_comb begin
    case (access_address)
      ADDR_CONTROL:          read_value = {29'd0, control};
      ADDR_STATUS:           read_value = {31'd0, init_done};
      ADDR_DEQ_ACCEPTED:     read_value = deq_accepted;
      ADDR_DEQ_MERGED:       read_value = deq_merged;
      ADDR_SETS:             read_value = sets;
      ADDR_ALLOCS:           read_value = allocs;
      ADDR_FREES:            read_value = frees;
      ADDR_DISPATCH_STALL:   read_value = dispatch_stall;
      ADDR_FENCE_FULL:       read_value = fence_full;
      ADDR_ERR_UNDERFLOW:    read_value = err_underflow;
      ADDR_ERR_SET_BUSY:     read_value = err_set_busy;
      ADDR_ERR_BAD_COUNT:    read_value = err_bad_count;
      ADDR_ERR_PARITY_BANK:  read_value = err_parity_bank;
      ADDR_ERR_PARITY_STACK: read_value = err_parity_stack;
      ADDR_ERR_COMPLETION:   read_value = err_completion;
      ADDR_ERR_FLAGS:        read_value = {26'd0, flags};
      ADDR_ERR_WHERE:        read_value = {22'd0, where_lane, 4'd0, where_bank};
      default:               read_value = '0;
    endcase
  end

  // Captured before done rises and held while it is high
  rcfl_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
