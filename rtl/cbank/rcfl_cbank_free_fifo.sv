// =============================================================================
// rcfl_cbank_free_fifo.sv: freed local IDs of one bank
// =============================================================================

module rcfl_cbank_free_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 10
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_entry,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_entry,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int FILL_W    = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [DEPTH-1:0]     entry_write;
  logic [DEPTH-1:0]     entry_clk;

  assign head_valid = (count != '0);

  // Head
  // An AND-OR of the entries, since the depth need not be a power of two.
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_entry = head_entry | (entry[e] & {WIDTH{read_pointer == POINTER_W'(e)}});
    end
  end

  // Storage
  // Each entry has its own clock gate, because a bank frees an ID in about one
  // cycle of four and an entry takes one push in six of those. The entries
  // are registers of their own, since an array written on six clocks is read
  // as a memory.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] data;

    assign entry_write[e] = push & (write_pointer == POINTER_W'(e));

    rcfl_clock_gate u_cg (
      .clk     (clk),
      .enable  (entry_write[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data <= push_entry;
    end

    assign entry[e] = data;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + FILL_W'(push) - FILL_W'(pop);
    end
  end

  // Reservation checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push || count != FILL_W'(DEPTH))
        else $error("free FIFO overflow");
      assert (!pop || head_valid)
        else $error("free FIFO popped while empty");
    end
  end

endmodule
