// Deskew FIFO
module deskew_fifo
  import rx_pma_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,
  input  logic                 in_valid,
  input  logic [PCS_WIDTH-1:0] data_a,
  input  logic [PCS_WIDTH-1:0] previous_a,
  input  logic                 flag_a,
  input  logic [PCS_WIDTH-1:0] data_b,
  input  logic [PCS_WIDTH-1:0] previous_b,
  input  logic                 flag_b,
  input  logic                 read_enable,
  output logic                 ready_if_read,
  output logic                 ready_if_idle,
  output logic [PCS_WIDTH-1:0] read_data_a,
  output logic [PCS_WIDTH-1:0] read_data_b,
  output logic                 overflow,
  output logic                 pair_error
);

  localparam logic [1:0] ARMED = 2'b00;
  localparam logic [1:0] PAIRING = 2'b01;
  localparam logic [1:0] WRITING = 2'b10;

  logic [1:0] state;
  logic       delay_a;
  logic       delay_b;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] level;

  logic       clear;
  logic       second_flag;
  logic       start;
  logic       first_flag;
  logic       pair_miss;
  logic       full;
  logic       write;
  logic [7:0] level_up;
  logic [7:0] level_down;

  // Keep the precomputed outcomes so that synthesis cannot pull read_enable
  // back into their logic.
  (* keep *) logic [7:0] level_if_idle;
  (* keep *) logic [7:0] level_if_read;
  (* keep *) logic [6:0] read_pointer_if_idle;
  (* keep *) logic [6:0] read_pointer_if_read;
  logic [PCS_WIDTH-1:0] write_a;
  logic [PCS_WIDTH-1:0] write_b;
  logic [63:0] write_row;

  // The spare bits of a row are written as 0 and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_row;
  /* verilator lint_on UNUSEDSIGNAL */

  // Hold the FIFO empty while restart is high.
  assign clear = !rst_n || restart;

  // pair start
  assign second_flag = delay_a ? flag_b : flag_a;
  assign start = in_valid && ((state == ARMED && flag_a && flag_b) || (state == PAIRING && second_flag));
  assign first_flag = in_valid && state == ARMED && (flag_a != flag_b);
  assign pair_miss = in_valid && state == PAIRING && !second_flag;
  assign pair_error = pair_miss && !clear;

  // Drop a word that finds the FIFO full, even with a read in the same cycle.
  assign full = level[7];
  assign write = start || (in_valid && state == WRITING && !full);
  assign overflow = in_valid && state == WRITING && full && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= ARMED;
      delay_a <= 1'b0;
      delay_b <= 1'b0;
    end else if (start) begin
      state <= WRITING;
    end else if (first_flag) begin
      state <= PAIRING;
      delay_a <= flag_a;
      delay_b <= flag_b;
    end else if (pair_miss) begin
      state <= ARMED;
      delay_a <= 1'b0;
      delay_b <= 1'b0;
    end
  end

  // write side
  assign write_a = delay_a ? previous_a : data_a;
  assign write_b = delay_b ? previous_b : data_b;
  assign write_row = {7'd0, write_b, 7'd0, write_a};

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // Precompute both outcomes so that read_enable only drives the last mux.
  assign level_up = level + 8'd1;
  assign level_down = level - 8'd1;
  assign level_if_idle = clear ? 8'd0 : (write ? level_up : level);
  assign level_if_read = clear ? 8'd0 : (write ? level : level_down);
  assign read_pointer_if_idle = clear ? 7'd0 : read_pointer;
  assign read_pointer_if_read = clear ? 7'd0 : read_pointer + 7'd1;

  // A read finds at least one row, so one more row or a write keeps it ready.
  assign ready_if_idle = !clear && (level != 8'd0 || write);
  assign ready_if_read = !clear && (level > 8'd1 || write);

  always_ff @(posedge clk) begin
    level <= read_enable ? level_if_read : level_if_idle;
    read_pointer <= read_enable ? read_pointer_if_read : read_pointer_if_idle;
  end

  // memory
  fifo_ram u_ram (
    .clk(clk),
    .write_enable(write && !clear),
    .write_address(write_pointer),
    .write_data(write_row),
    .read_enable(read_enable),
    .read_address(read_pointer),
    .read_data(read_row)
  );

  assign read_data_a = read_row[PCS_WIDTH-1:0];
  assign read_data_b = read_row[32 +: PCS_WIDTH];

endmodule
