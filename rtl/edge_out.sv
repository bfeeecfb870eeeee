// PCS output staging
module edge_out
  import rx_pma_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_rst_n,
  input  logic [PCS_LANES*PCS_WIDTH-1:0] xbar_data,
  input  logic [SERDES_LANES-1:0]        read_enable,
  output logic [PCS_LANES*PCS_WIDTH-1:0] pcs_data,
  output logic [SERDES_LANES-1:0]        pcs_valid
);

  // output words
  always_ff @(posedge clk) begin
    pcs_data <= xbar_data;
  end

  // Bit b of every stage belongs to the delay line of pcs_valid[b]. The
  // lines are equal in this revision and are kept apart in synthesis, so
  // that a later split of the read enable by port group adds no register.
  logic [SERDES_LANES-1:0] valid_sram_read;
  logic [SERDES_LANES-1:0] valid_crossbar_input;
  logic [SERDES_LANES-1:0] valid_crossbar_output;

  // valid delay lines
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_sram_read <= '0;
      valid_crossbar_input <= '0;
      valid_crossbar_output <= '0;
      pcs_valid <= '0;
    end else begin
      valid_sram_read <= read_enable;
      valid_crossbar_input <= valid_sram_read;
      valid_crossbar_output <= valid_crossbar_input;
      pcs_valid <= valid_crossbar_output;
    end
  end

endmodule
