// Lane map
module lane_map
  import rx_pma_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic [PCS_LANES*5-1:0]              lane_number,
  input  logic [1:0]                          mode,
  output logic [PCS_LANES-1:0][PCS_LANES-1:0] select,
  output logic [SERDES_LANES-1:0]             map_error
);

  localparam int NUMBER_WIDTH = 5;

  logic [PCS_LANES*NUMBER_WIDTH-1:0]      lane_number_reg;
  logic [PCS_LANES-1:0][1:0]              mode_reg;
  logic [PCS_LANES-1:0][NUMBER_WIDTH-1:0] target;
  logic [PCS_LANES-1:0]                   target_valid;
  logic [PCS_LANES-1:0][PCS_LANES-1:0]    select_next;
  logic [PCS_LANES-1:0]                   unselected;

  // Keep a copy of the mode for each physical lane, so that no single
  // register drives all 1,024 selects.
  always_ff @(posedge clk) begin
    lane_number_reg <= lane_number;
    mode_reg <= {PCS_LANES{mode}};
  end

  // Place each physical lane at its group's first logical lane plus its
  // lane number, if the number lies inside the group.
  for (genvar p = 0; p < PCS_LANES; p++) begin : g_target
    logic [NUMBER_WIDTH-1:0] number;
    logic [NUMBER_WIDTH-1:0] group_bits;

    assign number = lane_number_reg[NUMBER_WIDTH*p +: NUMBER_WIDTH];

    // bits of the position that name the port group
    always_comb begin
      case (mode_reg[p])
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

  // select registers
  always_ff @(posedge clk) begin
    select <= select_next;
  end

  // logical lanes without a physical lane
  always_comb begin
    for (int n = 0; n < PCS_LANES; n++) begin
      unselected[n] = ~|select[n];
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
