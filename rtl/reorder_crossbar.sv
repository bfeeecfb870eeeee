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
  logic [PCS_LANES-1:0][SELECT_HIGH-1:0] select_high;
  logic [PCS_LANES-1:0][SELECT_LOW-1:0]  select_low;
  logic [PCS_LANES-1:0][SELECT_HIGH-1:0][PCS_WIDTH-1:0] block_out;
  logic [PCS_LANES-1:0][PCS_WIDTH-1:0]   lane_out;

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
    .select_high(select_high),
    .select_low(select_low),
    .map_error(map_error)
  );

  // Select within each block of eight physical lanes, then between the
  // blocks, or pass 0 where no physical lane is selected.
  always_comb begin
    for (int n = 0; n < PCS_LANES; n++) begin
      lane_out[n] = '0;
      for (int h = 0; h < SELECT_HIGH; h++) begin
        block_out[n][h] = '0;
        for (int l = 0; l < SELECT_LOW; l++) begin
          block_out[n][h] = block_out[n][h] | ({PCS_WIDTH{select_low[n][l]}} & lane_in[SELECT_LOW*h + l]);
        end
        lane_out[n] = lane_out[n] | ({PCS_WIDTH{select_high[n][h]}} & block_out[n][h]);
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    xbar_data <= lane_out;
  end

  assign scan_out = '0;

endmodule
