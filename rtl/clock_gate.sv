// Clock gate
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during reset so that gated registers see it.
  logic gate_enable;
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .ENA(gate_enable),
    .SE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
