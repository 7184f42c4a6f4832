// =============================================================================
// rcfl_reset_ctrl.sv: core reset tree and port opening after init
// =============================================================================

module rcfl_reset_ctrl
  import rcfl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // Partitions
  input  logic [PARTITIONS-1:0] cbank_init_done,
  input  logic                  flist_init_done,
  output logic [PARTITIONS-1:0] cbank_rst,
  output logic                  flist_rst,

  // Top regions
  output logic                  rst_north,
  output logic                  rst_middle,
  output logic                  rst_south,
  output logic                  rst_west,
  output logic                  open_north,
  output logic                  open_south,
  output logic                  open_west,
  output logic                  enable_north,
  output logic                  enable_south,
  output logic                  init_done
);

  logic core_rst;
  logic early_north;
  logic early_middle;
  logic early_south;
  logic early_west;
  logic init_all;
  logic init_armed;

  rcfl_reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  // First stage, one flop per region and partition
  always_ff @(posedge clk) begin
    early_north  <= core_rst;
    early_middle <= core_rst;
    early_south  <= core_rst;
    early_west   <= core_rst;
    cbank_rst    <= {PARTITIONS{core_rst}};
    flist_rst    <= core_rst;
  end

  // Second stage, aligned with the partitions' own pin registers
  always_ff @(posedge clk) begin
    rst_north  <= early_north;
    rst_middle <= early_middle;
    rst_south  <= early_south;
    rst_west   <= early_west;
  end

  // Initialization counts only once every done flag has been seen low after
  // the reset, so that a flag left over from before it cannot open the ports.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      init_all   <= 1'b1;
      init_armed <= 1'b0;
      init_done  <= 1'b0;
    end else begin
      init_all   <= &cbank_init_done & flist_init_done;
      init_armed <= init_armed | ~init_all;
      init_done  <= init_armed & init_all;
    end
  end

  // Ports close one edge before the logic behind them enters reset
  always_ff @(posedge clk) begin
    open_north <= ~early_north & init_done;
    open_south <= ~early_south & init_done;
    open_west  <= ~early_west & init_done;
  end

  assign enable_north = open_north & ~early_north;
  assign enable_south = open_south & ~early_south;

endmodule
