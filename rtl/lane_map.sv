// Lane map
module lane_map
  import rx_pma_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic [PCS_LANES*5-1:0]              lane_number,
  input  logic [1:0]                          mode,
  output logic [PCS_LANES-1:0][SELECT_HIGH-1:0] select_high,
  output logic [PCS_LANES-1:0][SELECT_LOW-1:0]  select_low,
  output logic [SERDES_LANES-1:0]               map_error
);

  localparam int NUMBER_WIDTH = 5;

  logic [PCS_LANES*NUMBER_WIDTH-1:0]      lane_number_reg;
  logic [1:0]                             mode_delay;
  logic [SELECT_HIGH-1:0][1:0]            mode_reg;
  logic [PCS_LANES-1:0][NUMBER_WIDTH-1:0] target;
  logic [PCS_LANES-1:0]                   target_valid;
  logic [PCS_LANES-1:0][PCS_LANES-1:0]    select_next;
  logic [PCS_LANES-1:0][SELECT_HIGH-1:0]  high_next;
  logic [PCS_LANES-1:0][SELECT_LOW-1:0]   low_next;
  logic [PCS_LANES-1:0]                   unselected;

  // Keep a copy of the mode for each block of physical lanes, so that no
  // single register drives the targets of all 32 lanes. The mode takes one
  // cycle more than the lane numbers: a change of the mode stops the reads
  // one cycle after it, and the last row read before that passes the output
  // registers two cycles after its read, so the selects must change no
  // earlier than the third edge after the mode.
  always_ff @(posedge clk) begin
    lane_number_reg <= lane_number;
    mode_delay <= mode;
    mode_reg <= {SELECT_HIGH{mode_delay}};
  end

  // Place each physical lane at its group's first logical lane plus its
  // lane number, if the number lies inside the group.
  for (genvar p = 0; p < PCS_LANES; p++) begin : g_target
    logic [NUMBER_WIDTH-1:0] number;
    logic [NUMBER_WIDTH-1:0] group_bits;

    assign number = lane_number_reg[NUMBER_WIDTH*p +: NUMBER_WIDTH];

    // bits of the position that name the port group
    always_comb begin
      case (mode_reg[p / SELECT_LOW])
        MODE_1X800G: begin
          group_bits = 5'b00000;
        end
        MODE_2X400G: begin
          group_bits = 5'b10000;
        end
        MODE_4X200G: begin
          group_bits = 5'b11000;
        end
        MODE_8X100G: begin
          group_bits = 5'b11100;
        end
      endcase
    end

    assign target[p] = (NUMBER_WIDTH'(p) & group_bits) | (number & ~group_bits);
    assign target_valid[p] = ~|(number & group_bits);
  end

  // one-hot selects per logical lane
  always_comb begin
    for (int n = 0; n < PCS_LANES; n++) begin
      for (int p = 0; p < PCS_LANES; p++) begin
        select_next[n][p] = target_valid[p] & (target[p] == NUMBER_WIDTH'(n));
      end
    end
  end

  // Split each one-hot select into a block of eight physical lanes and a lane
  // within the block. Twelve select wires then run along each logical lane's
  // column of the crossbar instead of 32.
  always_comb begin
    for (int n = 0; n < PCS_LANES; n++) begin
      for (int h = 0; h < SELECT_HIGH; h++) begin
        high_next[n][h] = |select_next[n][SELECT_LOW*h +: SELECT_LOW];
      end
      for (int l = 0; l < SELECT_LOW; l++) begin
        low_next[n][l] = 1'b0;
        for (int h = 0; h < SELECT_HIGH; h++) begin
          low_next[n][l] = low_next[n][l] | select_next[n][SELECT_LOW*h + l];
        end
      end
    end
  end

  // select registers
  always_ff @(posedge clk) begin
    select_high <= high_next;
    select_low <= low_next;
  end

  // logical lanes without a physical lane
  always_comb begin
    for (int n = 0; n < PCS_LANES; n++) begin
      unselected[n] = ~|select_high[n];
    end
  end

  // map errors per block of four logical lanes
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      map_error <= '0;
    end else begin
      for (int b = 0; b < SERDES_LANES; b++) begin
        map_error[b] <= |unselected[4*b +: 4];
      end
    end
  end

endmodule
