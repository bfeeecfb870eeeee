// Register port
module register_port
  import rx_pma_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    scan_en,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  input  logic [PCS_LANES-1:0]    lock,
  input  logic [SERDES_LANES-1:0] running,
  input  logic [31:0]             error_flags,
  input  logic [SERDES_LANES-1:0] map_flags,
  output logic [1:0]              mode,
  output logic [15:0]             spacing,
  output logic                    config_restart,
  output logic                    relock,
  output logic                    clear_error,
  output logic                    clear_map
);

  // crossing words
  logic                    request;
  logic                    acknowledge;
  logic [1:0]              mode_word;
  logic [15:0]             spacing_word;
  logic                    clear_error_word;
  logic                    clear_map_word;
  logic [PCS_LANES-1:0]    snapshot_lock;
  logic [SERDES_LANES-1:0] snapshot_group;
  logic [31:0]             snapshot_error;
  logic [SERDES_LANES-1:0] snapshot_map;

  // register domain
  register_file u_register_file (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .core_rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .mode_word(mode_word),
    .spacing_word(spacing_word),
    .clear_error_word(clear_error_word),
    .clear_map_word(clear_map_word),
    .acknowledge(acknowledge),
    .snapshot_lock(snapshot_lock),
    .snapshot_group(snapshot_group),
    .snapshot_error(snapshot_error),
    .snapshot_map(snapshot_map)
  );

  // core domain
  config_crossing u_config_crossing (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .request(request),
    .mode_word(mode_word),
    .spacing_word(spacing_word),
    .clear_error_word(clear_error_word),
    .clear_map_word(clear_map_word),
    .acknowledge(acknowledge),
    .lock(lock),
    .running(running),
    .error_flags(error_flags),
    .map_flags(map_flags),
    .snapshot_lock(snapshot_lock),
    .snapshot_group(snapshot_group),
    .snapshot_error(snapshot_error),
    .snapshot_map(snapshot_map),
    .mode(mode),
    .spacing(spacing),
    .config_restart(config_restart),
    .relock(relock),
    .clear_error(clear_error),
    .clear_map(clear_map)
  );

endmodule
