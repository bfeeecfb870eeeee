// Deskew start sequencer
module start_sequencer
  import rx_pma_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic [SERDES_LANES-1:0] group_mask,
  input  logic [SERDES_LANES-1:0] lane_locked,
  input  logic [SERDES_LANES-1:0] marker_seen,
  input  logic [SERDES_LANES-1:0] lane_ready,
  input  logic [SERDES_LANES-1:0] lane_error,
  input  logic [SERDES_LANES-1:0] map_error,
  input  logic                    config_restart,
  output logic                    read_enable,
  output logic                    deskew_restart,
  output logic                    running,
  output logic                    map_check
);

  typedef enum logic [1:0] {
    WAIT_LOCK,
    WAIT_MARKER,
    COUNT,
    RUNNING
  } state_t;

  localparam int COUNT_WIDTH = $clog2(RESTART_WAIT);
  localparam logic [COUNT_WIDTH-1:0] COUNT_LAST = COUNT_WIDTH'(RESTART_WAIT - 1);

  state_t                  state;
  state_t                  state_next;
  logic [COUNT_WIDTH-1:0]  count;
  logic                    count_done;
  logic                    group_locked;
  logic                    group_marker;
  logic                    group_ready;
  logic                    group_error;
  logic                    group_map_error;
  logic                    lock_lost;
  logic                    map_lost;
  logic                    restart;

  // group conditions
  assign group_locked = &(lane_locked | ~group_mask);
  assign group_marker = |(marker_seen & group_mask);
  assign group_ready = &(lane_ready | ~group_mask);
  assign group_error = |(lane_error & group_mask);
  assign group_map_error = |(map_error & group_mask);
  assign count_done = (count == COUNT_LAST);

  // restart causes
  assign lock_lost = ~group_locked & (state != WAIT_LOCK);
  assign map_lost = group_map_error & (state == RUNNING);
  assign restart = group_error | lock_lost | map_lost | config_restart;

  // Take a restart ahead of every other transition.
  always_comb begin
    state_next = state;
    if (restart) begin
      state_next = WAIT_LOCK;
    end else begin
      case (state)
        WAIT_LOCK: begin
          if (group_locked) begin
            state_next = WAIT_MARKER;
          end
        end
        WAIT_MARKER: begin
          if (group_marker) begin
            state_next = COUNT;
          end
        end
        COUNT: begin
          if (count_done && group_map_error) begin
            state_next = WAIT_LOCK;
          end else if (count_done) begin
            state_next = RUNNING;
          end
        end
        default: begin
          state_next = RUNNING;
        end
      endcase
    end
  end

  // state and outputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= WAIT_LOCK;
      running <= 1'b0;
      deskew_restart <= 1'b1;
    end else begin
      state <= state_next;
      running <= (state_next == RUNNING);
      deskew_restart <= (state_next != RUNNING);
    end
  end

  // Count the cycles spent in COUNT.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count <= '0;
    end else if (state == COUNT && state_next == COUNT) begin
      count <= count + 1'b1;
    end else begin
      count <= '0;
    end
  end

  // Read while every FIFO of the group is ready.
  assign read_enable = running & group_ready;

  // map error checks
  assign map_check = (state == COUNT && count_done) || (state == RUNNING);

endmodule
