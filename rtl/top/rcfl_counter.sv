// =============================================================================
// rcfl_counter.sv: 32-bit event counter cleared by a write
// =============================================================================

module rcfl_counter #(
  parameter int INC_W = 1,
  parameter int LOW_W = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [INC_W-1:0] increment,
  output logic [31:0]      value
);

  logic [LOW_W:0]    low_sum;
  logic [LOW_W-1:0]  low;
  logic [31:LOW_W]   high;
  logic              high_load;
  logic              high_clk;

  // Lower bits
  assign low_sum = {1'b0, low} + (LOW_W + 1)'(increment);

  // An event in the cycle of the clearing write is kept
  always_ff @(posedge clk) begin
    if (rst) begin
      low <= '0;
    end else if (clear) begin
      low <= LOW_W'(increment);
    end else begin
      low <= low_sum[LOW_W-1:0];
    end
  end

  // Upper bits, clocked only on a carry out of the lower bits, a clear or
  // the reset. An increment fits in the lower bits, so a clear zeroes them.
  assign high_load = rst | clear | low_sum[LOW_W];

  rcfl_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (high_load),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (rst || clear) begin
      high <= '0;
    end else begin
      high <= high + 1'b1;
    end
  end

  assign value = {high, low};

endmodule
