// Lane lock unit
module lane_lock
  import rx_pma_pkg::*;
#(
  parameter int POSITIONS = MARKER_POSITIONS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 relock,
  input  logic [15:0]          marker_spacing,
  input  logic [16:0]          spacing_end,
  input  logic                 in_valid,
  input  logic [PCS_WIDTH-1:0] in_data,
  output logic                 out_valid,
  output logic [PCS_WIDTH-1:0] out_data,
  output logic [PCS_WIDTH-1:0] previous_data,
  output logic                 marker_flag,
  output logic                 lock,
  output logic [4:0]           lane_number
);

  // LOCKED is the only state with bit 1 set, so that bit is the lock output.
  localparam logic [1:0] HUNT = 2'b00;
  localparam logic [1:0] CONFIRM = 2'b01;
  localparam logic [1:0] LOCKED = 2'b10;

  // A slip of 25 positions leaves the offset where it is.
  localparam int SLIP_STEP = POSITIONS % 25;

  logic [1:0]             state;
  logic [4:0]             offset;
  logic [16:0]            word_count;    // words at this offset, or since the last marker
  logic [1:0]             bad_markers;
  logic [PCS_WIDTH-1:0]   held_word;
  logic [PCS_WIDTH-1:0]   realigned;
  logic [PCS_WIDTH-1:0]   previous;
  logic                   realigned_valid;
  logic                   aligned_match;
  logic [POSITIONS-1:0]   match;

  logic                   data_clk;
  logic [PCS_WIDTH-1:0]   realign_next;
  logic [3*PCS_WIDTH-1:0] next_window;
  logic [2*PCS_WIDTH-1:0] current_pair;
  logic                   window_ready;
  logic [POSITIONS-1:0]   candidate;
  logic                   hunting;
  logic                   searching;
  logic                   period_end;
  logic                   found;
  logic                   slip;
  logic                   checking;
  logic                   good_marker;
  logic                   lost;
  logic [4:0]             found_position;
  logic [4:0]             found_lane;
  logic                   found_wrap;
  logic [POSITIONS-1:0]   position_wrap;
  logic                   offset_wrap;
  logic [4:0]             offset_step;
  logic [4:0]             offset_next;
  logic [16:0]            count_plus_one;

  // realigner
  assign realign_next = PCS_WIDTH'({in_data, held_word} >> offset);

  clock_gate u_data_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  // Start from a zero word so that the first window holds no unknown bits.
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      held_word <= '0;
    end else begin
      held_word <= in_data;
    end
  end

  always_ff @(posedge data_clk) begin
    realigned <= realign_next;
    previous <= realigned;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realigned_valid <= 1'b0;
    end else begin
      realigned_valid <= in_valid;
    end
  end

  assign out_valid = realigned_valid;
  assign out_data = realigned;
  assign previous_data = previous;

  // comparators on the window that the next word completes
  assign next_window = {realign_next, realigned, previous};

  // Compare only once the window holds two words of the current offset, so
  // that a register not yet loaded never reaches the state machine.
  assign window_ready = word_count >= 17'd2;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      candidate[p] = window_ready
                     && next_window[p +: 40] == MARKER_PATTERN
                     && next_window[p + 40 +: 5] == ~next_window[p + 45 +: 5];
    end
  end

  // comparator 0
  always_ff @(posedge clk) begin
    aligned_match <= candidate[0];
  end

  assign match[0] = aligned_match;

  // Gate the hunting comparators outside HUNT.
  if (POSITIONS > 1) begin : g_search
    logic                 search_clk;
    logic [POSITIONS-1:1] search_match;

    clock_gate u_search_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(in_valid && hunting),
      .scan_en(scan_en),
      .gated_clk(search_clk)
    );

    always_ff @(posedge search_clk) begin
      search_match <= candidate[POSITIONS-1:1];
    end

    assign match[POSITIONS-1:1] = search_match;
  end

  // search in HUNT
  assign hunting = state == HUNT;
  assign searching = realigned_valid && hunting && word_count >= 17'd3;
  assign period_end = word_count == spacing_end;
  assign found = searching && (|match);
  assign slip = searching && !(|match) && period_end;

  // lowest matching position
  assign current_pair = {realigned, previous};

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      position_wrap[p] = offset >= 5'(25 - p);
    end
  end

  // The comparators of one window never match at two positions: the
  // marker's 40 bits equal no shift of themselves by 1 to 24 positions, and
  // comparator 0 and the hunting comparators hold the same window whenever
  // the state machine reads them (searching needs the previous word valid,
  // which loads both). So the matching position, its lane number and its wrap
  // are each an OR over the positions, with no priority. Release 1.2 took the
  // lowest matching position through a priority chain, which was the slice's
  // longest path at the faster grade; the two agree in every cycle that uses
  // them (make equiv-restructure).
  always_comb begin
    found_position = '0;
    found_lane = '0;
    found_wrap = 1'b0;
    for (int p = 0; p < POSITIONS; p++) begin
      found_position = found_position | ({5{match[p]}} & 5'(p));
      found_lane = found_lane | ({5{match[p]}} & current_pair[p + 15 +: 5]);
      found_wrap = found_wrap | (match[p] & position_wrap[p]);
    end
  end

  // check of an expected marker
  assign checking = realigned_valid && !hunting && period_end;
  assign good_marker = match[0] && current_pair[15 +: 5] == lane_number;
  assign lost = checking && !good_marker && (state == CONFIRM || bad_markers == 2'd2);

  // Step the offset modulo 25, where adding 7 in five bits takes 25 off.
  assign offset_step = found ? found_position : 5'(SLIP_STEP);
  assign offset_wrap = found ? found_wrap : offset >= 5'(25 - SLIP_STEP);
  assign offset_next = offset + offset_step + (offset_wrap ? 5'd7 : 5'd0);

  assign count_plus_one = word_count + 17'd1;

  // state machine
  always_ff @(posedge clk) begin
    if (!rst_n || relock) begin
      state <= HUNT;
      offset <= '0;
      word_count <= '0;
      bad_markers <= '0;
    end else if (found) begin
      // Count from the marker found, which starts in word k-2 of the new
      // frame, or in word k-1 after a wrap.
      state <= CONFIRM;
      offset <= offset_next;
      if (found_wrap) begin
        word_count <= in_valid ? 17'd2 : 17'd1;
      end else begin
        word_count <= in_valid ? 17'd3 : 17'd2;
      end
    end else if (slip) begin
      offset <= offset_next;
      word_count <= '0;
    end else if (lost) begin
      state <= HUNT;
      word_count <= '0;
      bad_markers <= '0;
    end else if (checking) begin
      state <= LOCKED;
      word_count <= in_valid ? 17'd3 : 17'd2;
      bad_markers <= good_marker ? 2'd0 : bad_markers + 2'd1;
    end else if (in_valid) begin
      word_count <= count_plus_one;
    end
  end

  assign lock = state[1];

  // recorded lane number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_number <= '0;
    end else if (found) begin
      lane_number <= found_lane;
    end
  end

  // Flag the first word of each expected marker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_flag <= 1'b0;
    end else begin
      marker_flag <= in_valid && state == LOCKED && count_plus_one == {1'b0, marker_spacing};
    end
  end

endmodule
