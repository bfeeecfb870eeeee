// Reorder crossbar
module reorder_crossbar
  import rx_pma_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_rst_n,
  input  logic [PCS_LANES*PCS_WIDTH-1:0] ram_rdata,
  input  logic [PCS_LANES*5-1:0]         lane_number,
  input  logic [1:0]                     mode,
  output logic [PCS_LANES*PCS_WIDTH-1:0] xbar_data,
  output logic [SERDES_LANES-1:0]        map_error,
  // Scan chains are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                           scan_en,
  input  logic [CROSSBAR_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CROSSBAR_SCAN_CHAINS-1:0] scan_out
);

  logic [PCS_LANES-1:0][PCS_WIDTH-1:0] lane_in;
  logic [PCS_LANES-1:0][PCS_LANES-1:0] select;
  logic [PCS_LANES-1:0][PCS_WIDTH-1:0] lane_out;

  // input registers
  always_ff @(posedge clk) begin
    lane_in <= ram_rdata;
  end

  // select registers and map errors
  lane_map u_lane_map (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .lane_number(lane_number),
    .mode(mode),
    .select(select),
    .map_error(map_error)
  );

  // Pass the selected physical lane, or 0 where none is selected.
  always_comb begin
    for (int n = 0; n < PCS_LANES; n++) begin
      lane_out[n] = '0;
      for (int p = 0; p < PCS_LANES; p++) begin
        lane_out[n] = lane_out[n] | ({PCS_WIDTH{select[n][p]}} & lane_in[p]);
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    xbar_data <= lane_out;
  end

  assign scan_out = '0;

endmodule
