// =============================================================================
// fakeregfile_128x64.v: behavioural model of the register file macro
// =============================================================================

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg     [63:0] mem [0:127];
  integer        word;

  // Read port
  // A collision is detected from the write port's inputs at the read edge,
  // which is exact only while rclk and wclk are one clock, as in the wrapper.
  always @(posedge rclk) begin
    if (ren_in === 1'b0) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in !== 1'b1 || ^raddr_in === 1'bx) begin
      rdata_out <= {64{1'bx}};
    end else if (wen_in !== 1'b0 && (^waddr_in === 1'bx || waddr_in == raddr_in)) begin
      rdata_out <= {64{1'bx}};
    end else begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (word = 0; word < 128; word = word + 1) begin
          mem[word] <= (mem[word] & ~wmask_in) | ({64{1'bx}} & wmask_in);
        end
      end else if (wen_in !== 1'b1) begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

endmodule
