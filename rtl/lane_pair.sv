// Lane-pair slice
module lane_pair
  import rx_pma_pkg::*;
#(
  parameter int POSITIONS = MARKER_POSITIONS
) (
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic [2*SERDES_WIDTH-1:0] serdes_data,
  input  logic [1:0]                serdes_valid,
  input  logic [15:0]               spacing,
  input  logic                      relock,
  input  logic [1:0]                deskew_restart,
  input  logic [1:0]                read_enable,
  output logic [1:0]                lane_ready,
  output logic [8*PCS_WIDTH-1:0]    ram_rdata,
  output logic [1:0]                marker_seen,
  output logic [7:0]                lock,
  output logic [39:0]               lane_number,
  output logic [1:0]                gearbox_overflow,
  output logic [1:0]                fifo_overflow,
  output logic [1:0]                pair_error,
  input  logic                      scan_en,
  // Chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]               scan_out
);

  logic                     reset_n;
  logic [15:0]              marker_spacing;
  logic [16:0]              spacing_end;

  logic [1:0]               gearbox_valid;
  logic [GEARBOX_WIDTH-1:0] gearbox_data [2];
  logic [1:0]               gearbox_drop;
  logic [1:0]               demux_valid;
  logic [4*PCS_WIDTH-1:0]   demux_data [2];

  // The lock units of a SerDes lane share one valid, and lane A's serves its FIFO.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]               lock_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PCS_WIDTH-1:0]     lock_data [8];
  logic [PCS_WIDTH-1:0]     lock_previous [8];
  logic [7:0]               marker_flag;

  logic [3:0]               fifo_ready_if_read;
  logic [3:0]               fifo_ready_if_idle;
  logic [3:0]               fifo_overflow_event;
  logic [3:0]               pair_error_event;

  // Register the reset once more before it fans out.
  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // Register the spacing and its sum for the lock units. A spacing change
  // always comes with relock, so the cycle of delay is never seen.
  always_ff @(posedge clk) begin
    marker_spacing <= spacing;
    spacing_end <= {1'b0, spacing} + 17'd2;
  end

  // gearbox and bit demux per SerDes lane
  for (genvar s = 0; s < 2; s++) begin : g_serdes
    gearbox u_gearbox (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .in_valid(serdes_valid[s]),
      .in_data(serdes_data[s * SERDES_WIDTH +: SERDES_WIDTH]),
      .out_valid(gearbox_valid[s]),
      .out_data(gearbox_data[s]),
      .overflow(gearbox_drop[s])
    );

    bit_demux u_demux (
      .clk(clk),
      .rst_n(reset_n),
      .in_valid(gearbox_valid[s]),
      .in_data(gearbox_data[s]),
      .out_valid(demux_valid[s]),
      .out_data(demux_data[s])
    );
  end

  // lock unit per PCS lane
  for (genvar j = 0; j < 8; j++) begin : g_pcs
    lane_lock #(
      .POSITIONS(POSITIONS)
    ) u_lock (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .relock(relock),
      .marker_spacing(marker_spacing),
      .spacing_end(spacing_end),
      .in_valid(demux_valid[j / 4]),
      .in_data(demux_data[j / 4][(j % 4) * PCS_WIDTH +: PCS_WIDTH]),
      .out_valid(lock_valid[j]),
      .out_data(lock_data[j]),
      .previous_data(lock_previous[j]),
      .marker_flag(marker_flag[j]),
      .lock(lock[j]),
      .lane_number(lane_number[5 * j +: 5])
    );
  end

  // deskew FIFO per pair of PCS lanes
  for (genvar f = 0; f < 4; f++) begin : g_fifo
    deskew_fifo u_fifo (
      .clk(clk),
      .rst_n(reset_n),
      .restart(deskew_restart[f / 2]),
      .in_valid(lock_valid[2 * f]),
      .data_a(lock_data[2 * f]),
      .previous_a(lock_previous[2 * f]),
      .flag_a(marker_flag[2 * f]),
      .data_b(lock_data[2 * f + 1]),
      .previous_b(lock_previous[2 * f + 1]),
      .flag_b(marker_flag[2 * f + 1]),
      .read_enable(read_enable[f / 2]),
      .ready_if_read(fifo_ready_if_read[f]),
      .ready_if_idle(fifo_ready_if_idle[f]),
      .read_data_a(ram_rdata[2 * f * PCS_WIDTH +: PCS_WIDTH]),
      .read_data_b(ram_rdata[(2 * f + 1) * PCS_WIDTH +: PCS_WIDTH]),
      .overflow(fifo_overflow_event[f]),
      .pair_error(pair_error_event[f])
    );
  end

  // Leave read_enable a single mux in front of the ready flags.
  for (genvar s = 0; s < 2; s++) begin : g_ready
    (* keep *) logic both_ready_if_read;
    (* keep *) logic both_ready_if_idle;

    assign both_ready_if_read = fifo_ready_if_read[2 * s] && fifo_ready_if_read[2 * s + 1];
    assign both_ready_if_idle = fifo_ready_if_idle[2 * s] && fifo_ready_if_idle[2 * s + 1];

    always_ff @(posedge clk) begin
      lane_ready[s] <= read_enable[s] ? both_ready_if_read : both_ready_if_idle;
    end
  end

  // status per SerDes lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_seen <= '0;
      gearbox_overflow <= '0;
      fifo_overflow <= '0;
      pair_error <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        marker_seen[s] <= |marker_flag[4 * s +: 4];
        gearbox_overflow[s] <= gearbox_drop[s];
        fifo_overflow[s] <= |fifo_overflow_event[2 * s +: 2];
        pair_error[s] <= |pair_error_event[2 * s +: 2];
      end
    end
  end

  assign scan_out = '0;

endmodule
