// SerDes input staging
module edge_in
  import rx_pma_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst_n,
  input  logic [SERDES_LANES*SERDES_WIDTH-1:0] serdes_data,
  input  logic [SERDES_LANES-1:0]              serdes_valid,
  output logic [SERDES_LANES*SERDES_WIDTH-1:0] staged_data,
  output logic [SERDES_LANES-1:0]              staged_valid
);

  // input words
  always_ff @(posedge clk) begin
    staged_data <= serdes_data;
  end

  // Drop input words during a core reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      staged_valid <= '0;
    end else begin
      staged_valid <= serdes_valid;
    end
  end

endmodule
