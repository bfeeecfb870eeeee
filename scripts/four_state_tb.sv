// Four-state bench of the control outputs
`timescale 1ns / 1ps
module four_state_tb;

  // The core period comes from the design file, by +core_period_ns, which
  // four_state.sh passes; the bench stops without it.
  real CORE_PERIOD = 0.0;
  localparam real REG_PERIOD = 10.0;
  localparam int SPACING = 256;
  localparam int CORE_CYCLES = 4000;
  localparam logic [39:0] MARKER_PATTERN = 40'hC53A96F02D;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic [1023:0]  serdes_data = '0;
  logic [7:0]     serdes_valid = '0;
  logic [799:0]   pcs_data;
  logic [7:0]     pcs_valid;
  logic           reg_clk = 1'b0;
  logic           reg_rst_n = 1'b0;
  logic           reg_req = 1'b0;
  logic           reg_write = 1'b0;
  logic [7:0]     reg_addr = '0;
  logic [31:0]    reg_wdata = '0;
  logic           reg_ack;
  logic [31:0]    reg_rdata;
  logic [86:0]    scan_in = '0;
  logic [86:0]    scan_out;

  bit  core_checking = 1'b0;
  bit  register_checking = 1'b0;
  int  unknown_count = 0;
  int  valid_cycles = 0;

  rx_pma dut (
    .clk(clk),
    .rst_n(rst_n),
    .serdes_data(serdes_data),
    .serdes_valid(serdes_valid),
    .pcs_data(pcs_data),
    .pcs_valid(pcs_valid),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    if (!$value$plusargs("core_period_ns=%f", CORE_PERIOD) || CORE_PERIOD <= 0.0) begin
      $display("four state: no core period given by +core_period_ns");
      $fatal(1, "four state: no core period");
    end
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // Report a control output that is X or Z.
  task automatic expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("four state: %s is %b at %0t ps", name, value, $time);
      end
    end
  endtask

  // core-domain outputs and partition boundaries
  always @(negedge clk) begin
    if (core_checking) begin
      expect_known("pcs_valid", 32'(pcs_valid));
      expect_known("u_pair_0.lane_ready", 32'(dut.u_pair_0.lane_ready));
      expect_known("u_pair_1.lane_ready", 32'(dut.u_pair_1.lane_ready));
      expect_known("u_pair_2.lane_ready", 32'(dut.u_pair_2.lane_ready));
      expect_known("u_pair_3.lane_ready", 32'(dut.u_pair_3.lane_ready));
      expect_known("u_pair_0.marker_seen", 32'(dut.u_pair_0.marker_seen));
      expect_known("u_pair_1.marker_seen", 32'(dut.u_pair_1.marker_seen));
      expect_known("u_pair_2.marker_seen", 32'(dut.u_pair_2.marker_seen));
      expect_known("u_pair_3.marker_seen", 32'(dut.u_pair_3.marker_seen));
      expect_known("u_pair_0.lock", 32'(dut.u_pair_0.lock));
      expect_known("u_pair_1.lock", 32'(dut.u_pair_1.lock));
      expect_known("u_pair_2.lock", 32'(dut.u_pair_2.lock));
      expect_known("u_pair_3.lock", 32'(dut.u_pair_3.lock));
      expect_known("u_pair_0.gearbox_overflow", 32'(dut.u_pair_0.gearbox_overflow));
      expect_known("u_pair_1.gearbox_overflow", 32'(dut.u_pair_1.gearbox_overflow));
      expect_known("u_pair_2.gearbox_overflow", 32'(dut.u_pair_2.gearbox_overflow));
      expect_known("u_pair_3.gearbox_overflow", 32'(dut.u_pair_3.gearbox_overflow));
      expect_known("u_pair_0.fifo_overflow", 32'(dut.u_pair_0.fifo_overflow));
      expect_known("u_pair_1.fifo_overflow", 32'(dut.u_pair_1.fifo_overflow));
      expect_known("u_pair_2.fifo_overflow", 32'(dut.u_pair_2.fifo_overflow));
      expect_known("u_pair_3.fifo_overflow", 32'(dut.u_pair_3.fifo_overflow));
      expect_known("u_pair_0.pair_error", 32'(dut.u_pair_0.pair_error));
      expect_known("u_pair_1.pair_error", 32'(dut.u_pair_1.pair_error));
      expect_known("u_pair_2.pair_error", 32'(dut.u_pair_2.pair_error));
      expect_known("u_pair_3.pair_error", 32'(dut.u_pair_3.pair_error));
      expect_known("u_crossbar.map_error", 32'(dut.u_crossbar.map_error));
      if (pcs_valid != '0) begin
        valid_cycles++;
      end
    end
  end

  // register-domain outputs
  always @(negedge reg_clk) begin
    if (register_checking) begin
      expect_known("reg_ack", 32'(reg_ack));
      expect_known("reg_rdata", reg_rdata);
    end
  end

  // SerDes streams: every lane sends 100-bit words whose four PCS lanes carry
  // a marker every SPACING words, packed into 128-bit words at 25 in 32.
  logic [511:0] stream [8];
  int           fill [8];
  int           word_count [8];
  int           cycle_count = 0;

  function automatic logic [99:0] serial_word(int lane, int index);
    logic [49:0] marker [4];
    logic [24:0] pcs_word [4];
    logic [99:0] word;
    for (int j = 0; j < 4; j++) begin
      logic [4:0] number;
      number = 5'(4 * lane + j);
      marker[j] = {~number, number, MARKER_PATTERN};
      case (index % SPACING)
        0: pcs_word[j] = marker[j][24:0];
        1: pcs_word[j] = marker[j][49:25];
        default: pcs_word[j] = 25'($urandom);
      endcase
    end
    for (int k = 0; k < 25; k++) begin
      for (int j = 0; j < 4; j++) begin
        word[4 * k + j] = pcs_word[j][k];
      end
    end
    return word;
  endfunction

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      stream[lane] = '0;
      fill[lane] = 0;
      word_count[lane] = lane * 3;
    end
  end

  always @(posedge clk) begin
    bit send;
    send = ((cycle_count + 1) * 25 / 32) != (cycle_count * 25 / 32);
    cycle_count <= cycle_count + 1;
    for (int lane = 0; lane < 8; lane++) begin
      while (fill[lane] < 128) begin
        stream[lane][fill[lane] +: 100] = serial_word(lane, word_count[lane]);
        fill[lane] += 100;
        word_count[lane]++;
      end
      serdes_valid[lane] <= send;
      if (send) begin
        serdes_data[128 * lane +: 128] <= stream[lane][127:0];
        stream[lane] = stream[lane] >> 128;
        fill[lane] -= 128;
      end
    end
  end

  // One four-phase access of the register port.
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // Reset both domains for their minimum length, then run traffic.
  initial begin
    logic [31:0] value;
    $display("four state: both resets held for 40 ns");
    #40;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_checking = 1'b1;
    register_checking = 1'b1;
    $display("four state: resets released, checking the control outputs");
    access(1'b1, 8'h01, SPACING, value);
    $display("four state: marker spacing set to %0d at %0t ps", SPACING, $time);
    repeat (CORE_CYCLES) @(posedge clk);
    for (int address = 0; address < 6; address++) begin
      access(1'b0, 8'(address), '0, value);
      $display("four state: register %0d reads %h", address, value);
    end
    $display("four state: %0d cycles with a PCS valid", valid_cycles);
    if (valid_cycles == 0) begin
      $error("four state: no group started, so only the reset state was checked");
    end
    if (unknown_count != 0) begin
      $error("four state: FAIL %0d unknown control outputs after reset", unknown_count);
    end else begin
      $display("four state: pass, no control output unknown after reset");
    end
    $finish;
  end

endmodule
