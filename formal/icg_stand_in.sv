// A stand-in for the clock gate cell in the equivalence proofs of
// formal/restructure.mk: both sides of a proof use it alike, so a plain gate
// serves; the cell itself is the kit's, and is not modeled here.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK & (ENA | SE);
endmodule
