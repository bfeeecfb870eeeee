// Register file and request side
module register_file
  import rx_pma_pkg::*;
(
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    scan_en,
  input  logic                    core_rst_n,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  // Only the bits of the widest register are stored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]             reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic                    request,
  output logic [1:0]              mode_word,
  output logic [15:0]             spacing_word,
  output logic                    clear_error_word,
  output logic                    clear_map_word,
  input  logic                    acknowledge,
  input  logic [PCS_LANES-1:0]    snapshot_lock,
  input  logic [SERDES_LANES-1:0] snapshot_group,
  input  logic [31:0]             snapshot_error,
  input  logic [SERDES_LANES-1:0] snapshot_map
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_CARRY,
    ACCESS_DONE
  } access_t;

  access_t     access;
  logic        answered;
  logic        acknowledge_seen;
  logic        core_active;
  logic        port_rst_n;
  logic        handshake_start;
  logic        handshake_end;
  logic        access_start;
  logic        mode_write;
  logic        spacing_write;
  logic        mode_clk;
  logic        spacing_clk;
  logic [15:0] spacing_floor;
  logic [31:0] read_data;

  // acknowledge synchronizer
  bit_sync u_acknowledge_sync (
    .clk(reg_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // core reset synchronizer
  bit_sync u_core_active_sync (
    .clk(reg_clk),
    .data_in(core_rst_n),
    .data_out(core_active)
  );

  // Hold the port and the handshake while either domain is in reset.
  assign port_rst_n = reg_rst_n & core_active;

  // handshake phases
  assign handshake_start = ~request & ~acknowledge_seen;
  assign handshake_end = request & acknowledge_seen;
  assign access_start = (access == ACCESS_WAIT) & handshake_start & reg_req;

  // Run the handshake continuously.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request <= 1'b0;
    end else if (handshake_start) begin
      request <= 1'b1;
    end else if (handshake_end) begin
      request <= 1'b0;
    end
  end

  // Remember that the request now high has been answered, until the host
  // drops it. Neither reset clears this, so that a request that the host
  // still holds after its acknowledge is not taken again when a reset ends;
  // a host holds reg_req low for at least one edge between requests.
  always_ff @(posedge reg_clk) begin
    if (!reg_req) begin
      answered <= 1'b0;
    end else if (port_rst_n && access == ACCESS_CARRY && handshake_end) begin
      answered <= 1'b1;
    end
  end

  // An access rides on the first handshake that starts after it is taken,
  // and is given up without a strobe or an answer if the request falls first.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      access <= ACCESS_IDLE;
    end else begin
      case (access)
        ACCESS_IDLE: begin
          if (reg_req && !answered) begin
            access <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (!reg_req) begin
            access <= ACCESS_IDLE;
          end else if (handshake_start) begin
            access <= ACCESS_CARRY;
          end
        end
        ACCESS_CARRY: begin
          if (!reg_req) begin
            access <= ACCESS_IDLE;
          end else if (handshake_end) begin
            access <= ACCESS_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            access <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Name the sticky registers to clear only in words that start a handshake.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      clear_error_word <= 1'b0;
      clear_map_word <= 1'b0;
    end else if (handshake_start) begin
      clear_error_word <= access_start & ~reg_write & (reg_addr == ADDR_ERROR);
      clear_map_word <= access_start & ~reg_write & (reg_addr == ADDR_MAP);
    end
  end

  // write strobes
  assign mode_write = access_start & reg_write & (reg_addr == ADDR_MODE);
  assign spacing_write = access_start & reg_write & (reg_addr == ADDR_SPACE);

  // register clock gates
  clock_gate u_mode_gate (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .enable(mode_write),
    .scan_en(scan_en),
    .gated_clk(mode_clk)
  );

  clock_gate u_spacing_gate (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .enable(spacing_write),
    .scan_en(scan_en),
    .gated_clk(spacing_clk)
  );

  // MODE
  always_ff @(posedge mode_clk) begin
    if (!reg_rst_n) begin
      mode_word <= MODE_1X800G;
    end else begin
      mode_word <= reg_wdata[1:0];
    end
  end

  // Store the minimum spacing for a smaller write.
  assign spacing_floor = (reg_wdata[15:0] < MIN_SPACING) ? MIN_SPACING : reg_wdata[15:0];

  // SPACE
  always_ff @(posedge spacing_clk) begin
    if (!reg_rst_n) begin
      spacing_word <= DEFAULT_SPACING;
    end else begin
      spacing_word <= spacing_floor;
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    if (!reg_write) begin
      case (reg_addr)
        ADDR_MODE: begin
          read_data[1:0] = mode_word;
        end
        ADDR_SPACE: begin
          read_data[15:0] = spacing_word;
        end
        ADDR_LOCK: begin
          read_data = snapshot_lock;
        end
        ADDR_GROUP: begin
          read_data[SERDES_LANES-1:0] = snapshot_group;
        end
        ADDR_ERROR: begin
          read_data = snapshot_error;
        end
        ADDR_MAP: begin
          read_data[SERDES_LANES-1:0] = snapshot_map;
        end
        default: begin
          read_data = '0;
        end
      endcase
    end
  end

  // Answer when the carrying handshake ends, and drop with the request.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (access == ACCESS_CARRY && handshake_end && reg_req) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_data;
    end else if (access == ACCESS_DONE && !reg_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

endmodule
