// Deskew FIFO memory
module fifo_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_sram (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rclk(clk),
    .wdata_in(write_data),
    .waddr_in(write_address),
    .wmask_in({64{1'b1}}),
    .wen_in(write_enable),
    .wclk(clk)
  );

endmodule
