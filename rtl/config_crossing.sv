// Configuration crossing, core side
module config_crossing
  import rx_pma_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    request,
  input  logic [1:0]              mode_word,
  input  logic [15:0]             spacing_word,
  input  logic                    clear_error_word,
  input  logic                    clear_map_word,
  output logic                    acknowledge,
  input  logic [PCS_LANES-1:0]    lock,
  input  logic [SERDES_LANES-1:0] running,
  input  logic [31:0]             error_flags,
  input  logic [SERDES_LANES-1:0] map_flags,
  output logic [PCS_LANES-1:0]    snapshot_lock,
  output logic [SERDES_LANES-1:0] snapshot_group,
  output logic [31:0]             snapshot_error,
  output logic [SERDES_LANES-1:0] snapshot_map,
  output logic [1:0]              mode,
  output logic [15:0]             spacing,
  output logic                    config_restart,
  output logic                    relock,
  output logic                    clear_error,
  output logic                    clear_map
);

  logic        request_seen;
  logic        capture;
  logic        apply;
  logic [1:0]  mode_held;
  logic [15:0] spacing_held;
  logic        clear_error_held;
  logic        clear_map_held;

  // request synchronizer
  bit_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_seen)
  );

  // Take the words once per request, then apply them in the next cycle.
  assign capture = request_seen & ~acknowledge & ~apply;

  // The words are stable from the request's rise until the acknowledge
  // returns, so they are taken here without a synchronizer.
  always_ff @(posedge clk) begin
    if (capture) begin
      mode_held <= mode_word;
      spacing_held <= spacing_word;
      clear_error_held <= clear_error_word;
      clear_map_held <= clear_map_word;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      apply <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      apply <= capture;
      if (apply) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Restart every group on a change, and relock on a spacing change.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mode <= MODE_1X800G;
      spacing <= DEFAULT_SPACING;
      config_restart <= 1'b0;
      relock <= 1'b0;
    end else begin
      config_restart <= apply & ((mode_held != mode) | (spacing_held != spacing));
      relock <= apply & (spacing_held != spacing);
      if (apply) begin
        mode <= mode_held;
        spacing <= spacing_held;
      end
    end
  end

  // Clear the sticky flags in the cycle that takes the snapshot.
  assign clear_error = apply & clear_error_held;
  assign clear_map = apply & clear_map_held;

  // status snapshot
  always_ff @(posedge clk) begin
    if (apply) begin
      snapshot_lock <= lock;
      snapshot_group <= running;
      snapshot_error <= error_flags;
      snapshot_map <= map_flags;
    end
  end

endmodule
