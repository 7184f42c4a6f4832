// =============================================================================
// rcfl_cbank_free_arbiter.sv: two free channels shared by four banks
// =============================================================================

module rcfl_cbank_free_arbiter
  import rcfl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [3:0]             bank_valid,
  input  logic [4*(LID_W-2)-1:0] bank_entry,
  output logic [3:0]             bank_pop,
  input  logic [1:0]             credit_return,
  output logic [1:0]             free_valid,
  output logic [2*LID_W-1:0]     free_lid
);

  localparam int INDEX_W  = LID_W - 2;
  localparam int CREDIT_W = $clog2(FENCE_DEPTH + 1);

  logic [1:0]          start;
  logic [1:0]          start_next;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic [1:0]          allowed;
  logic [1:0]          taken;
  logic [1:0]          channel_valid;
  logic [1:0]          channel_bank [2];

  // Credits for this cycle
  always_comb begin
    if (credits >= CREDIT_W'(2)) begin
      allowed = 2'd2;
    end else if (credits == CREDIT_W'(1)) begin
      allowed = 2'd1;
    end else begin
      allowed = 2'd0;
    end
  end

  // Rotation
  // Banks are offered from the one after the last bank served, and the first
  // two with an ID take channels 0 and 1.
  always_comb begin
    logic [1:0] bank;
    bank_pop        = '0;
    channel_valid   = '0;
    channel_bank[0] = '0;
    channel_bank[1] = '0;
    taken           = '0;
    start_next      = start;
    for (int i = 0; i < 4; i++) begin
      bank = start + 2'(i);
      if (bank_valid[bank] && taken < allowed) begin
        bank_pop[bank]          = 1'b1;
        channel_valid[taken[0]] = 1'b1;
        channel_bank[taken[0]]  = bank;
        taken                   = taken + 2'd1;
        start_next              = bank + 2'd1;
      end
    end
  end

  assign credits_next = credits - CREDIT_W'(taken) + CREDIT_W'(credit_return[0]) + CREDIT_W'(credit_return[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      start      <= '0;
      credits    <= CREDIT_W'(FENCE_DEPTH);
      free_valid <= '0;
    end else begin
      start      <= start_next;
      credits    <= credits_next;
      free_valid <= channel_valid;
    end
  end

  // Channel registers
  for (genvar c = 0; c < 2; c++) begin : g_channel
    always_ff @(posedge clk) begin
      free_lid[c*LID_W +: LID_W] <= {bank_entry[channel_bank[c]*INDEX_W +: INDEX_W], channel_bank[c]};
    end
  end

  // Credit check
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credits_next <= CREDIT_W'(FENCE_DEPTH))
        else $error("more free credits returned than spent");
    end
  end

endmodule
