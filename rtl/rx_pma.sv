// Receive PMA top level
module rx_pma
  import rx_pma_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [SERDES_LANES*SERDES_WIDTH-1:0] serdes_data,
  input  logic [SERDES_LANES-1:0]              serdes_valid,
  output logic [PCS_LANES*PCS_WIDTH-1:0]       pcs_data,
  output logic [SERDES_LANES-1:0]              pcs_valid,
  input  logic                                 reg_clk,
  input  logic                                 reg_rst_n,
  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [7:0]                           reg_addr,
  input  logic [31:0]                          reg_wdata,
  output logic                                 reg_ack,
  output logic [31:0]                          reg_rdata,
  input  logic                                 scan_en,
  input  logic                                 scan_mode,
  // The top's own chains are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]               scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]               scan_out
);

  localparam int TOP_SCAN_FIRST = 4 * SLICE_SCAN_CHAINS + CROSSBAR_SCAN_CHAINS;

  // resets
  logic       core_sync_rst_n;
  logic [3:0] pair_rst_n;
  logic       crossbar_rst_n;
  logic       top_rst_n;
  logic       reg_sync_rst_n;

  // staged SerDes words
  logic [SERDES_LANES*SERDES_WIDTH-1:0] staged_data;
  logic [SERDES_LANES-1:0]              staged_valid;

  // slice outputs
  logic [PCS_LANES*PCS_WIDTH-1:0] ram_rdata;
  logic [SERDES_LANES-1:0]        lane_ready;
  logic [SERDES_LANES-1:0]        marker_seen;
  logic [PCS_LANES-1:0]           lock;
  logic [PCS_LANES*5-1:0]         lane_number;
  logic [SERDES_LANES-1:0]        gearbox_overflow;
  logic [SERDES_LANES-1:0]        fifo_overflow;
  logic [SERDES_LANES-1:0]        pair_error;

  // read control
  logic [SERDES_LANES-1:0] read_enable;
  logic [SERDES_LANES-1:0] deskew_restart;
  logic [SERDES_LANES-1:0] running;
  logic [31:0]             error_flags;
  logic [SERDES_LANES-1:0] map_flags;

  // configuration
  logic [1:0]  mode;
  logic [15:0] spacing;
  logic        config_restart;
  logic        relock;
  logic        clear_error;
  logic        clear_map;

  // crossbar outputs
  logic [PCS_LANES*PCS_WIDTH-1:0] xbar_data;
  logic [SERDES_LANES-1:0]        map_error;

  // core reset synchronizer
  reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(core_sync_rst_n)
  );

  // Give every partition and the top's own logic a reset register of its
  // own, so that no reset net spans the die within one cycle.
  always_ff @(posedge clk) begin
    pair_rst_n <= {4{core_sync_rst_n}};
    crossbar_rst_n <= core_sync_rst_n;
    top_rst_n <= core_sync_rst_n;
  end

  // register reset synchronizer
  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(reg_sync_rst_n)
  );

  // input staging
  edge_in u_edge_in (
    .clk(clk),
    .core_rst_n(top_rst_n),
    .serdes_data(serdes_data),
    .serdes_valid(serdes_valid),
    .staged_data(staged_data),
    .staged_valid(staged_valid)
  );

  // lane-pair slices
  lane_pair u_pair_0 (
    .clk(clk),
    .core_rst_n(pair_rst_n[0]),
    .serdes_data(staged_data[255:0]),
    .serdes_valid(staged_valid[1:0]),
    .spacing(spacing),
    .relock(relock),
    .deskew_restart(deskew_restart[1:0]),
    .read_enable(read_enable[1:0]),
    .lane_ready(lane_ready[1:0]),
    .ram_rdata(ram_rdata[199:0]),
    .marker_seen(marker_seen[1:0]),
    .lock(lock[7:0]),
    .lane_number(lane_number[39:0]),
    .gearbox_overflow(gearbox_overflow[1:0]),
    .fifo_overflow(fifo_overflow[1:0]),
    .pair_error(pair_error[1:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:0]),
    .scan_out(scan_out[15:0])
  );

  lane_pair u_pair_1 (
    .clk(clk),
    .core_rst_n(pair_rst_n[1]),
    .serdes_data(staged_data[511:256]),
    .serdes_valid(staged_valid[3:2]),
    .spacing(spacing),
    .relock(relock),
    .deskew_restart(deskew_restart[3:2]),
    .read_enable(read_enable[3:2]),
    .lane_ready(lane_ready[3:2]),
    .ram_rdata(ram_rdata[399:200]),
    .marker_seen(marker_seen[3:2]),
    .lock(lock[15:8]),
    .lane_number(lane_number[79:40]),
    .gearbox_overflow(gearbox_overflow[3:2]),
    .fifo_overflow(fifo_overflow[3:2]),
    .pair_error(pair_error[3:2]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:16]),
    .scan_out(scan_out[31:16])
  );

  lane_pair u_pair_2 (
    .clk(clk),
    .core_rst_n(pair_rst_n[2]),
    .serdes_data(staged_data[767:512]),
    .serdes_valid(staged_valid[5:4]),
    .spacing(spacing),
    .relock(relock),
    .deskew_restart(deskew_restart[5:4]),
    .read_enable(read_enable[5:4]),
    .lane_ready(lane_ready[5:4]),
    .ram_rdata(ram_rdata[599:400]),
    .marker_seen(marker_seen[5:4]),
    .lock(lock[23:16]),
    .lane_number(lane_number[119:80]),
    .gearbox_overflow(gearbox_overflow[5:4]),
    .fifo_overflow(fifo_overflow[5:4]),
    .pair_error(pair_error[5:4]),
    .scan_en(scan_en),
    .scan_in(scan_in[47:32]),
    .scan_out(scan_out[47:32])
  );

  lane_pair u_pair_3 (
    .clk(clk),
    .core_rst_n(pair_rst_n[3]),
    .serdes_data(staged_data[1023:768]),
    .serdes_valid(staged_valid[7:6]),
    .spacing(spacing),
    .relock(relock),
    .deskew_restart(deskew_restart[7:6]),
    .read_enable(read_enable[7:6]),
    .lane_ready(lane_ready[7:6]),
    .ram_rdata(ram_rdata[799:600]),
    .marker_seen(marker_seen[7:6]),
    .lock(lock[31:24]),
    .lane_number(lane_number[159:120]),
    .gearbox_overflow(gearbox_overflow[7:6]),
    .fifo_overflow(fifo_overflow[7:6]),
    .pair_error(pair_error[7:6]),
    .scan_en(scan_en),
    .scan_in(scan_in[63:48]),
    .scan_out(scan_out[63:48])
  );

  // deskew read control
  read_control u_read_control (
    .clk(clk),
    .core_rst_n(top_rst_n),
    .lock(lock),
    .marker_seen(marker_seen),
    .lane_ready(lane_ready),
    .gearbox_overflow(gearbox_overflow),
    .fifo_overflow(fifo_overflow),
    .pair_error(pair_error),
    .map_error(map_error),
    .config_restart(config_restart),
    .clear_error(clear_error),
    .clear_map(clear_map),
    .read_enable(read_enable),
    .deskew_restart(deskew_restart),
    .running(running),
    .error_flags(error_flags),
    .map_flags(map_flags)
  );

  // reorder crossbar
  reorder_crossbar u_crossbar (
    .clk(clk),
    .core_rst_n(crossbar_rst_n),
    .ram_rdata(ram_rdata),
    .lane_number(lane_number),
    .mode(mode),
    .xbar_data(xbar_data),
    .map_error(map_error),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_FIRST-1:4*SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_FIRST-1:4*SLICE_SCAN_CHAINS])
  );

  // output staging
  edge_out u_edge_out (
    .clk(clk),
    .core_rst_n(top_rst_n),
    .xbar_data(xbar_data),
    .read_enable(read_enable),
    .pcs_data(pcs_data),
    .pcs_valid(pcs_valid)
  );

  // register port
  register_port u_register_port (
    .clk(clk),
    .core_rst_n(top_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_sync_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .lock(lock),
    .running(running),
    .error_flags(error_flags),
    .map_flags(map_flags),
    .mode(mode),
    .spacing(spacing),
    .config_restart(config_restart),
    .relock(relock),
    .clear_error(clear_error),
    .clear_map(clear_map)
  );

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_FIRST] = '0;

endmodule
