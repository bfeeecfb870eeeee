// 128 to 100 bit gearbox
module gearbox
  import rx_pma_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [SERDES_WIDTH-1:0]  in_data,
  output logic                     out_valid,
  output logic [GEARBOX_WIDTH-1:0] out_data,
  output logic                     overflow
);

  localparam int SLOTS = 5;

  // The read pointer stops at bit 124, so only 96 bits of the second slot
  // can reach the output.
  localparam int WINDOW_WIDTH = SERDES_WIDTH + 96;

  logic [SERDES_WIDTH-1:0] slot_word [SLOTS];
  logic [SLOTS-1:0]        write_slot;
  logic [SLOTS-1:0]        oldest_slot;
  logic [2:0]              words_held;
  logic [4:0]              read_pointer;  // in steps of 4 bits

  logic                    slot_free;
  logic                    full;
  logic                    write;
  logic [SLOTS-1:0]        slot_write;
  logic [SERDES_WIDTH-1:0] first_word;
  logic [95:0]             second_word;
  logic [WINDOW_WIDTH-1:0] window;

  // at least 100 unread bits
  assign out_valid = (words_held > 3'd1) || (words_held == 3'd1 && read_pointer <= 5'd7);

  // Free the oldest slot once the selection passes its end.
  assign slot_free = out_valid && read_pointer >= 5'd7;

  // Drop a word that finds every slot taken.
  assign full = words_held == 3'(SLOTS);
  assign write = in_valid && !(full && !slot_free);
  assign overflow = in_valid && full && !slot_free;

  // slot registers
  assign slot_write = write_slot & {SLOTS{write}};

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                    slot_clk;
    logic [SERDES_WIDTH-1:0] slot_data;

    clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(slot_write[k]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= in_data;
    end

    assign slot_word[k] = slot_data;
  end

  // oldest two slots
  always_comb begin
    first_word = '0;
    second_word = '0;
    for (int k = 0; k < SLOTS; k++) begin
      first_word = first_word | (slot_word[k] & {SERDES_WIDTH{oldest_slot[k]}});
      second_word = second_word | (slot_word[(k + 1) % SLOTS][95:0] & {96{oldest_slot[k]}});
    end
  end

  // Select the next 100 bits, four bits a pointer step.
  assign window = {second_word, first_word};
  assign out_data = GEARBOX_WIDTH'(window >> {read_pointer, 2'b00});

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
      oldest_slot <= SLOTS'(1);
      words_held <= '0;
      read_pointer <= '0;
    end else begin
      if (write) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (slot_free) begin
        oldest_slot <= {oldest_slot[SLOTS-2:0], oldest_slot[SLOTS-1]};
      end
      words_held <= words_held + 3'(write) - 3'(slot_free);
      if (slot_free) begin
        read_pointer <= read_pointer - 5'd7;
      end else if (out_valid) begin
        read_pointer <= read_pointer + 5'd25;
      end
    end
  end

endmodule
