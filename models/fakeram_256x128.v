// =============================================================================
// fakeram_256x128.v: behavioural model of the single-port SRAM macro
// =============================================================================

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg     [127:0] mem [0:255];
  integer         word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else if (ce_in !== 1'b1 || we_in !== 1'b0 || ^addr_in === 1'bx) begin
      rd_out <= {128{1'bx}};

      // Possible write
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (word = 0; word < 256; word = word + 1) begin
            mem[word] <= {128{1'bx}};
          end
        end else if (ce_in !== 1'b1 || we_in !== 1'b1) begin
          mem[addr_in] <= {128{1'bx}};
        end else begin
          mem[addr_in] <= wd_in;
        end
      end
    end else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
