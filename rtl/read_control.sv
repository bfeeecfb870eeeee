// Deskew read control
module read_control
  import rx_pma_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic [PCS_LANES-1:0]    lock,
  input  logic [SERDES_LANES-1:0] marker_seen,
  input  logic [SERDES_LANES-1:0] lane_ready,
  input  logic [SERDES_LANES-1:0] gearbox_overflow,
  input  logic [SERDES_LANES-1:0] fifo_overflow,
  input  logic [SERDES_LANES-1:0] pair_error,
  input  logic [SERDES_LANES-1:0] map_error,
  input  logic                    config_restart,
  input  logic                    clear_error,
  input  logic                    clear_map,
  output logic [SERDES_LANES-1:0] read_enable,
  output logic [SERDES_LANES-1:0] deskew_restart,
  output logic [SERDES_LANES-1:0] running,
  output logic [31:0]             error_flags,
  output logic [SERDES_LANES-1:0] map_flags
);

  // Every group holds all eight SerDes lanes in this revision.
  localparam logic [SERDES_LANES-1:0] GROUP_MASK = '1;

  logic [SERDES_LANES-1:0] lane_locked;
  logic [SERDES_LANES-1:0] lane_error;
  logic [SERDES_LANES-1:0] map_check;
  logic [31:0]             error_set;
  logic [SERDES_LANES-1:0] map_set;

  // lane conditions
  for (genvar s = 0; s < SERDES_LANES; s++) begin : g_lane
    assign lane_locked[s] = &lock[4*s +: 4];
  end
  assign lane_error = gearbox_overflow | fifo_overflow | pair_error;

  // start sequencers
  for (genvar s = 0; s < SERDES_LANES; s++) begin : g_sequencer
    start_sequencer u_sequencer (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .group_mask(GROUP_MASK),
      .lane_locked(lane_locked),
      .marker_seen(marker_seen),
      .lane_ready(lane_ready),
      .lane_error(lane_error),
      .map_error(map_error),
      .config_restart(config_restart),
      .read_enable(read_enable[s]),
      .deskew_restart(deskew_restart[s]),
      .running(running[s]),
      .map_check(map_check[s])
    );
  end

  // sticky error sources
  assign error_set = {running & ~lane_locked, pair_error, fifo_overflow, gearbox_overflow};
  assign map_set = map_error & map_check;

  // Clear the bits that a read returned, and let a set in the same cycle win.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_flags <= '0;
      map_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~{32{clear_error}}) | error_set;
      map_flags <= (map_flags & ~{SERDES_LANES{clear_map}}) | map_set;
    end
  end

endmodule
