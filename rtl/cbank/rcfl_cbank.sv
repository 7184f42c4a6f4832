// =============================================================================
// rcfl_cbank.sv: count-bank partition of four banks
// =============================================================================

module rcfl_cbank
  import rcfl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic [LANES-1:0]         req_valid,
  input  logic [LANES-1:0]         req_set,
  input  logic [LANES*COUNT_W-1:0] req_value,
  input  logic [LANES*POOL_W-1:0]  req_pool,
  input  logic [LANES*LID_W-1:0]   req_lid,
  output logic [3:0]               credit,

  output logic [1:0]               free_valid,
  output logic [2*LID_W-1:0]       free_lid,
  output logic [2*POOL_W-1:0]      free_pool,
  input  logic [1:0]               free_credit,

  output logic [4*AMOUNT_W-1:0]    err_underflow,
  output logic [3:0]               err_set_busy,
  output logic [3:0]               err_parity,
  input  logic                     par_invert,
  output logic                     init_done,

  input  logic                     scan_en,
  input  logic [CORE_CHAINS-1:0]   scan_in,
  output logic [CORE_CHAINS-1:0]   scan_out
);

  localparam int BANKS_HERE = BANKS / PARTITIONS;
  localparam int INDEX_W    = LID_W - 2;

  // ===========================================================================
  // Input registers
  // ===========================================================================

  logic                     rst_q;
  logic [LANES-1:0]         req_valid_q;
  logic [LANES-1:0]         req_set_q;
  logic [LANES*COUNT_W-1:0] req_value_q;
  logic [LANES*LID_W-1:0]   req_lid_q;
  logic [1:0]               free_credit_q;
  logic                     par_invert_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      req_valid_q   <= '0;
      free_credit_q <= '0;
    end else begin
      req_valid_q   <= req_valid;
      free_credit_q <= free_credit;
    end
  end

  always_ff @(posedge clk) begin
    req_set_q    <= req_set;
    req_value_q  <= req_value;
    req_lid_q    <= req_lid;
    par_invert_q <= par_invert;
  end

  // Pool and scan pins
  // The pool is carried only in the final revision. Scan chains are
  // stitched after placement.
  logic unused_inputs;

  assign unused_inputs = ^{req_pool, scan_in};
  assign free_pool     = '0;
  assign scan_out      = '0;

  // ===========================================================================
  // Clear after reset
  // ===========================================================================

  logic       init_active;
  logic [6:0] init_word;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      init_active <= 1'b1;
      init_word   <= '0;
    end else if (init_active) begin
      init_active <= (init_word != '1);
      init_word   <= init_word + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      init_done <= 1'b0;
    end else begin
      init_done <= ~init_active;
    end
  end

  // ===========================================================================
  // Banks
  // ===========================================================================

  logic [BANKS_HERE-1:0]          bank_pop;
  logic [BANKS_HERE-1:0]          bank_free_valid;
  logic [BANKS_HERE*INDEX_W-1:0]  bank_free_entry;
  logic [BANKS_HERE-1:0]          bank_free_pop;
  logic [BANKS_HERE*AMOUNT_W-1:0] bank_underflow;
  logic [BANKS_HERE-1:0]          bank_set_busy;
  logic [BANKS_HERE-1:0]          bank_parity;

  for (genvar b = 0; b < BANKS_HERE; b++) begin : g_bank
    rcfl_cbank_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk           (clk),
      .rst           (rst_q),
      .scan_en       (scan_en),
      .par_invert    (par_invert_q),
      .init_active   (init_active),
      .init_word     (init_word),
      .req_valid     (req_valid_q),
      .req_set       (req_set_q),
      .req_value     (req_value_q),
      .req_lid       (req_lid_q),
      .pop           (bank_pop[b]),
      .free_pop      (bank_free_pop[b]),
      .free_valid    (bank_free_valid[b]),
      .free_entry    (bank_free_entry[b*INDEX_W +: INDEX_W]),
      .err_underflow (bank_underflow[b*AMOUNT_W +: AMOUNT_W]),
      .err_set_busy  (bank_set_busy[b]),
      .err_parity    (bank_parity[b])
    );
  end

  // ===========================================================================
  // Free channels
  // ===========================================================================

  rcfl_cbank_free_arbiter u_free (
    .clk           (clk),
    .rst           (rst_q),
    .bank_valid    (bank_free_valid),
    .bank_entry    (bank_free_entry),
    .bank_pop      (bank_free_pop),
    .credit_return (free_credit_q),
    .free_valid    (free_valid),
    .free_lid      (free_lid)
  );

  // ===========================================================================
  // Output registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_q) begin
      credit        <= '0;
      err_underflow <= '0;
      err_set_busy  <= '0;
      err_parity    <= '0;
    end else begin
      credit        <= bank_pop;
      err_underflow <= bank_underflow;
      err_set_busy  <= bank_set_busy;
      err_parity    <= bank_parity;
    end
  end

endmodule
