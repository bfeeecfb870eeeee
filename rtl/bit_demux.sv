// Bit demux
module bit_demux
  import rx_pma_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic [GEARBOX_WIDTH-1:0] in_data,
  output logic                     out_valid,
  output logic [4*PCS_WIDTH-1:0]   out_data
);

  // Deal bit 4k+j to bit k of PCS lane j.
  logic [4*PCS_WIDTH-1:0] dealt;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < PCS_WIDTH; k++) begin
        dealt[j * PCS_WIDTH + k] = in_data[4 * k + j];
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    out_data <= dealt;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
