// Register port unit testbench
`timescale 1ns / 1ps

module register_port_tb;
  import rx_pma_pkg::*;

  localparam logic [7:0] MODE = 8'h00;
  localparam logic [7:0] SPACE = 8'h01;
  localparam logic [7:0] LOCK = 8'h02;
  localparam logic [7:0] GROUP = 8'h03;
  localparam logic [7:0] ERROR = 8'h04;
  localparam logic [7:0] MAP = 8'h05;
  localparam logic [7:0] UNUSED = 8'h0F;

  // An access takes about ten register cycles, and one that waits for a
  // reset about ten more, so 60 cycles without reg_ack is a hang.
  localparam int ACCESS_LIMIT = 60;
  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime WATCHDOG = 3000000.0;

  typedef enum {CORE_RESET, REGISTER_RESET, BOTH_RESETS} reset_kind_t;

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.444 clk = ~clk;

  initial begin
    #2.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // resets
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_sync_rst_n;
  logic core_rst_n;
  logic reg_sync_rst_n;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .scan_mode(1'b0),
    .sync_rst_n(core_sync_rst_n)
  );

  // Copy the top's reset register between the synchronizer and the port.
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_rst_n;
  end

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .scan_mode(1'b0),
    .sync_rst_n(reg_sync_rst_n)
  );

  // block under test
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [PCS_LANES-1:0] lock = '0;
  logic [SERDES_LANES-1:0] running = '0;
  logic [31:0] error_flags = '0;
  logic [SERDES_LANES-1:0] map_flags = '0;
  logic [1:0] mode;
  logic [15:0] spacing;
  logic config_restart;
  logic relock;
  logic clear_error;
  logic clear_map;

  register_port u_register_port (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_sync_rst_n),
    .scan_en(1'b0),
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

  // failed checks
  int errors = 0;
  string first_error = "";
  string case_name = "power-up";

  function automatic void check(bit condition, string message);
    if (condition) begin
      return;
    end
    if (errors == 0) begin
      first_error = {case_name, ": ", message};
    end
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns: %s: %s", $realtime, case_name, message);
    end
  endfunction

  // register model
  logic [1:0] model_mode = MODE_1X800G;
  logic [15:0] model_space = DEFAULT_SPACING;

  function automatic logic [15:0] stored_space(logic [31:0] data);
    return data[15:0] < MIN_SPACING ? MIN_SPACING : data[15:0];
  endfunction

  // Give every case a spacing that no earlier write used.
  int space_serial = 0;

  function automatic logic [15:0] fresh_space();
    logic [15:0] value;
    space_serial++;
    value = 16'h0300 + 16'(space_serial * 97);
    if (value == DEFAULT_SPACING) begin
      value++;
    end
    return value;
  endfunction

  // reset pulses
  bit reset_busy = 1'b0;
  realtime core_release_time = 0.0;
  realtime reg_release_time = 0.0;
  event reset_released;

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
  end

  always @(posedge reg_sync_rst_n) begin
    reg_release_time = $realtime;
  end

  function automatic string reset_name(reset_kind_t kind);
    case (kind)
      CORE_RESET: return "core reset";
      REGISTER_RESET: return "register reset";
      default: return "both resets";
    endcase
  endfunction

  task automatic pulse_reset(reset_kind_t kind);
    reset_busy = 1'b1;
    if (kind != REGISTER_RESET) begin
      rst_n = 1'b0;
    end
    if (kind != CORE_RESET) begin
      reg_rst_n = 1'b0;
      model_mode = MODE_1X800G;
      model_space = DEFAULT_SPACING;
    end
    #(RESET_LENGTH);

    // Check that a held request has lost its reg_ack by the end.
    if (reg_req) begin
      check(reg_ack !== 1'b1, $sformatf("reg_ack is still high at the end of the %s", reset_name(kind)));
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    ->reset_released;
    wait (core_rst_n === 1'b1 && reg_sync_rst_n === 1'b1);
    reset_busy = 1'b0;
  endtask

  // Start a reset 1 ns after the next rise of reg_ack, once armed.
  bit reset_armed = 1'b0;
  reset_kind_t armed_kind;

  always @(posedge reg_ack) begin
    if (reset_armed) begin
      reset_armed = 1'b0;
      #1.0;
      pulse_reset(armed_kind);
    end
  end

  // register side monitor
  bit watching = 1'b0;
  bit ack_before = 1'b0;
  bit request_before = 1'b0;
  bit reg_reset_before = 1'b0;
  int ack_rises = 0;
  int request_answers = 0;

  always @(posedge reg_clk) begin
    if (watching) begin
      check(reg_ack === 1'b0 || reg_ack === 1'b1, "reg_ack is unknown");
      if (reg_ack !== 1'b1) begin
        check(reg_rdata === '0, $sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
      end
      if (reg_ack === 1'b1) begin
        check(reg_reset_before, "reg_ack is high during the register reset");
      end
      if (reg_req && !request_before) begin
        request_answers = 0;
      end
      if (reg_ack === 1'b1 && !ack_before) begin
        ack_rises++;
        check(request_before, "reg_ack rose while reg_req was low");
        check(request_answers == 0, "reg_ack rose again for the held request");
        request_answers++;
      end
    end
    ack_before = (reg_ack === 1'b1);
    request_before = reg_req;
    reg_reset_before = (reg_sync_rst_n === 1'b1);
  end

  always @(negedge reg_clk) begin
    if (watching && reg_ack === 1'b0) begin
      check(reg_rdata === '0, $sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
    end
  end

  // core side monitor
  int copy_changes = 0;
  int mode_changes = 0;
  int restarts = 0;
  logic [15:0] watched_spacing = '0;
  int watched_entries = 0;
  logic [1:0] mode_before;
  logic [15:0] spacing_before;
  logic restart_before;
  logic core_reset_before;

  // Count a change at a core edge only where the core was out of reset
  // before that edge, so that the reset to the defaults is left out.
  always @(posedge clk) begin
    if (watching && core_reset_before === 1'b1) begin
      if (mode !== mode_before) begin
        mode_changes++;
      end
      if (spacing !== spacing_before) begin
        if (spacing == watched_spacing) begin
          watched_entries++;
        end
      end
      if (mode !== mode_before || spacing !== spacing_before) begin
        copy_changes++;
      end
      if (config_restart === 1'b1 && restart_before !== 1'b1) begin
        restarts++;
      end
    end
    mode_before = mode;
    spacing_before = spacing;
    restart_before = config_restart;
    core_reset_before = core_rst_n;
  end

  // sticky flags of the core
  logic [31:0] error_set = '0;
  logic [SERDES_LANES-1:0] map_set = '0;
  logic [31:0] error_snapshot = '0;
  logic [SERDES_LANES-1:0] map_snapshot = '0;
  int error_clears = 0;
  int map_clears = 0;
  int set_count[32];
  int returned_count[32];
  int reset_count[32];

  // A read clears exactly the flags that stood in the cycle of clear_error,
  // and a set in that cycle wins.
  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      for (int b = 0; b < 32; b++) begin
        if (error_flags[b] === 1'b1) begin
          reset_count[b]++;
        end
      end
      error_flags <= '0;
      map_flags <= '0;
    end else begin
      for (int b = 0; b < 32; b++) begin
        if (error_set[b]) begin
          set_count[b]++;
        end
      end
      if (clear_error === 1'b1) begin
        error_snapshot = error_flags;
        error_clears++;
        error_flags <= error_set;
      end else begin
        error_flags <= error_flags | error_set;
      end
      if (clear_map === 1'b1) begin
        map_snapshot = map_flags;
        map_clears++;
        map_flags <= map_set;
      end else begin
        map_flags <= map_flags | map_set;
      end
    end
    error_set = '0;
    map_set = '0;
  end

  // state at the rise of reg_ack
  logic [1:0] mode_at_ack;
  logic [15:0] spacing_at_ack;
  logic [31:0] error_snapshot_at_ack;
  logic [SERDES_LANES-1:0] map_snapshot_at_ack;
  int error_clears_at_ack;
  int map_clears_at_ack;
  realtime ack_time;

  always @(posedge reg_ack) begin
    mode_at_ack = mode;
    spacing_at_ack = spacing;
    error_snapshot_at_ack = error_snapshot;
    map_snapshot_at_ack = map_snapshot;
    error_clears_at_ack = error_clears;
    map_clears_at_ack = map_clears;
    ack_time = $realtime;
  end

  // flag stimulus
  task automatic set_errors(logic [31:0] bits);
    @(negedge clk);
    error_set = bits;
    repeat (3) @(posedge clk);
  endtask

  task automatic set_map(logic [SERDES_LANES-1:0] bits);
    @(negedge clk);
    map_set = bits;
    repeat (3) @(posedge clk);
  endtask

  // Pick flags that are clear and owe no read.
  function automatic logic [31:0] free_error_bits(int count);
    logic [31:0] bits = '0;
    int b;
    while (count > 0) begin
      b = $urandom_range(31, 0);
      if (!bits[b] && error_flags[b] === 1'b0 && set_count[b] == returned_count[b] + reset_count[b]) begin
        bits[b] = 1'b1;
        count--;
      end
    end
    return bits;
  endfunction

  function automatic void account_error_read(logic [31:0] value);
    for (int b = 0; b < 32; b++) begin
      if (value[b] === 1'b1) begin
        returned_count[b]++;
        check(returned_count[b] + reset_count[b] <= set_count[b],
              $sformatf("ERROR bit %0d returned by more reads than it was set", b));
      end
    end
  endfunction

  // Resynchronize the counts after a miss, so that one lost flag fails once.
  function automatic void check_error_accounts();
    for (int b = 0; b < 32; b++) begin
      check(set_count[b] == returned_count[b] + reset_count[b],
            $sformatf("ERROR bit %0d set %0d times and returned by %0d reads", b, set_count[b], returned_count[b]));
      returned_count[b] = set_count[b] - reset_count[b];
    end
  endfunction

  // host
  logic [31:0] read_value;
  int accesses = 0;

  task automatic settle(int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic raise_request(bit write, logic [7:0] address, logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    accesses++;
  endtask

  task automatic drop_request();
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic wait_ack(output bit answered);
    answered = 1'b0;
    for (int i = 0; i < ACCESS_LIMIT; i++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        read_value = reg_rdata;
        answered = 1'b1;
        return;
      end
    end
    check(1'b0, $sformatf("no reg_ack within %0d register cycles of the request to 0x%02h", ACCESS_LIMIT, reg_addr));
  endtask

  task automatic wait_ack_low();
    for (int i = 0; i < ACCESS_LIMIT; i++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b0) begin
        return;
      end
    end
    check(1'b0, "reg_ack stays high after reg_req fell");
  endtask

  function automatic void note_write(logic [7:0] address, logic [31:0] data);
    if (address == MODE) begin
      model_mode = data[1:0];
    end else if (address == SPACE) begin
      model_space = stored_space(data);
    end
  endfunction

  // Run one four-phase access; a write answered updates the register model.
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output bit answered);
    raise_request(write, address, data);
    wait_ack(answered);
    if (answered && write) begin
      check(read_value === '0, $sformatf("the write to 0x%02h was answered with reg_rdata %h", address, read_value));
      note_write(address, data);
    end
    drop_request();
    wait_ack_low();
  endtask

  // Write and check the core's copy at reg_ack and the restarts it caused.
  task automatic write_register(logic [7:0] address, logic [31:0] data);
    int changes = copy_changes;
    int restarts_before = restarts;
    logic [1:0] old_mode = model_mode;
    logic [15:0] old_space = model_space;
    bit answered;
    int expected;
    access(1'b1, address, data, answered);
    if (!answered) begin
      return;
    end
    check(mode_at_ack == model_mode && spacing_at_ack == model_space,
          $sformatf("after the write of %h to 0x%02h the core holds mode %0d spacing %0d at reg_ack, the registers mode %0d spacing %0d",
                    data, address, mode_at_ack, spacing_at_ack, model_mode, model_space));
    settle(4);
    expected = (model_mode != old_mode || model_space != old_space) ? 1 : 0;
    check(copy_changes - changes == expected,
          $sformatf("the write of %h to 0x%02h changed the core's copy %0d times, %0d expected", data, address, copy_changes - changes, expected));
    check(restarts - restarts_before == expected,
          $sformatf("the write of %h to 0x%02h raised config_restart %0d times, %0d expected", data, address, restarts - restarts_before, expected));
  endtask

  task automatic read_register(logic [7:0] address, logic [31:0] expected);
    bit answered;
    access(1'b0, address, '0, answered);
    if (answered) begin
      check(read_value === expected, $sformatf("the read of 0x%02h returned %h where %h was expected", address, read_value, expected));
    end
  endtask

  // Read ERROR and check that it returns the snapshot of its one clear.
  task automatic read_error(output logic [31:0] value);
    int clears = error_clears;
    bit answered;
    access(1'b0, ERROR, '0, answered);
    value = read_value;
    if (!answered) begin
      return;
    end
    check(error_clears_at_ack - clears == 1,
          $sformatf("the read of ERROR had %0d clear_error pulses before its reg_ack, one expected", error_clears_at_ack - clears));
    check(value === error_snapshot_at_ack,
          $sformatf("ERROR read %h where the core's flags were %h at clear_error", value, error_snapshot_at_ack));
    account_error_read(value);
  endtask

  task automatic read_map(output logic [31:0] value);
    int clears = map_clears;
    bit answered;
    access(1'b0, MAP, '0, answered);
    value = read_value;
    if (!answered) begin
      return;
    end
    check(map_clears_at_ack - clears == 1,
          $sformatf("the read of MAP had %0d clear_map pulses before its reg_ack, one expected", map_clears_at_ack - clears));
    check(value === {24'b0, map_snapshot_at_ack},
          $sformatf("MAP read %h where the core's flags were %h at clear_map", value, map_snapshot_at_ack));
  endtask

  // per-line verdicts
  int case_start_errors;

  task automatic begin_line(string name);
    case_name = name;
    case_start_errors = errors;
  endtask

  task automatic end_line(string details = "");
    string verdict = errors == case_start_errors ? "pass" : $sformatf("FAIL (%0d checks)", errors - case_start_errors);
    $display("%s: %s%s", case_name, verdict, details == "" ? "" : {", ", details});
  endtask

  // case 1
  task automatic case_ordinary();
    logic [31:0] value;
    logic [31:0] preset;
    logic [SERDES_LANES-1:0] map_preset;
    logic [1:0] modes[6] = '{MODE_2X400G, MODE_4X200G, MODE_8X100G, MODE_8X100G, MODE_1X800G, MODE_4X200G};
    logic [31:0] spaces[6] = '{32'hABCD_1234, 32'h0000_0100, 32'h0000_0010, 32'h0000_FFFF, 32'h0000_4000, 32'h0000_2000};

    $display("case 1: ordinary writes and reads");

    // Read the defaults.
    begin_line("case 1 defaults");
    read_register(MODE, 32'(MODE_1X800G));
    read_register(SPACE, 32'(DEFAULT_SPACING));
    check(mode == MODE_1X800G && spacing == DEFAULT_SPACING,
          $sformatf("the core holds mode %0d spacing %0d after power-up", mode, spacing));
    end_line();

    // Write every mode, one of them twice.
    begin_line("case 1 MODE");
    foreach (modes[i]) begin
      write_register(MODE, {30'h2AAAAAAA, modes[i]});
      read_register(MODE, 32'(modes[i]));
    end
    end_line();

    // Write spacings with upper bits set, at and below the minimum, and all ones.
    begin_line("case 1 SPACE");
    foreach (spaces[i]) begin
      write_register(SPACE, spaces[i]);
      read_register(SPACE, 32'(stored_space(spaces[i])));
    end
    end_line();

    // Write a read-only register and read an unused address.
    begin_line("case 1 read-only and unused");
    write_register(LOCK, 32'hFFFF_FFFF);
    write_register(UNUSED, 32'h1234_5678);
    read_register(UNUSED, '0);
    end_line();

    // Read status held by the core.
    begin_line("case 1 LOCK and GROUP");
    for (int i = 0; i < 3; i++) begin
      @(negedge clk);
      lock = $urandom();
      running = $urandom();
      read_register(LOCK, lock);
      read_register(GROUP, {24'b0, running});
    end
    end_line();

    // Read sticky flags twice each.
    begin_line("case 1 ERROR");
    for (int i = 0; i < 3; i++) begin
      preset = free_error_bits(3);
      set_errors(preset);
      read_error(value);
      check(value === preset, $sformatf("ERROR read %h after the set of %h", value, preset));
      read_error(value);
      check(value === '0, $sformatf("ERROR read %h again after it was cleared", value));
    end
    check_error_accounts();
    end_line();

    begin_line("case 1 MAP");
    for (int i = 0; i < 3; i++) begin
      map_preset = $urandom() | 8'h01;
      set_map(map_preset);
      read_map(value);
      check(value === {24'b0, map_preset}, $sformatf("MAP read %h after the set of %h", value, map_preset));
      read_map(value);
      check(value === '0, $sformatf("MAP read %h again after it was cleared", value));
    end
    end_line();
  endtask

  // Write a new spacing, read it back and let the handshake run.
  task automatic follow_up(output logic [15:0] written);
    bit answered;
    written = fresh_space();
    watched_spacing = written;
    watched_entries = 0;
    access(1'b1, SPACE, 32'(written), answered);
    if (answered) begin
      check(spacing_at_ack == written,
            $sformatf("reg_ack of the write of SPACE %0d came while the core still held %0d", written, spacing_at_ack));
    end
    read_register(SPACE, 32'(written));
    wait (!reset_busy);
    settle(20);
    check(watched_entries == 1, $sformatf("the core took the spacing %0d %0d times, once expected", written, watched_entries));
    check(spacing == written, $sformatf("the core's spacing is %0d after the write of %0d", spacing, written));
  endtask

  // case 2
  task automatic held_write(reset_kind_t kind, int hold);
    logic [1:0] written;
    logic [15:0] follow_space;
    bit answered;
    int rises = ack_rises;
    int modes_at;
    int changes_at;
    int restarts_at;

    begin_line($sformatf("case 2 held write of MODE, %s, H=%0d", reset_name(kind), hold));
    written = 2'(hold % 3 + 1);
    if (written == model_mode) begin
      written = 2'(written % 3 + 1);
    end
    changes_at = copy_changes;
    restarts_at = restarts;

    // Write, with the reset armed for its acknowledge. The reset starts
    // before the host sees reg_ack, so the write goes into the model first.
    armed_kind = kind;
    reset_armed = 1'b1;
    note_write(MODE, 32'(written));
    raise_request(1'b1, MODE, 32'(written));
    wait_ack(answered);
    if (!answered) begin
      reset_armed = 1'b0;
      drop_request();
      end_line();
      return;
    end
    check(read_value === '0, $sformatf("the write was answered with reg_rdata %h", read_value));
    check(mode_at_ack == written, $sformatf("the core's mode is %0d at reg_ack where %0d was written", mode_at_ack, written));
    modes_at = mode_changes;

    // Hold, drop and follow up.
    settle(hold);
    drop_request();
    wait_ack_low();
    follow_up(follow_space);

    // Judge the core's side.
    check(mode == model_mode, $sformatf("the core's mode is %0d after the %s where the registers hold %0d",
                                        mode, reset_name(kind), model_mode));
    check(mode_changes - modes_at == 1,
          $sformatf("the core's mode changed %0d times after reg_ack of the held write, once expected", mode_changes - modes_at));
    check(restarts - restarts_at == copy_changes - changes_at,
          $sformatf("config_restart rose %0d times for %0d changes of the core's copy", restarts - restarts_at, copy_changes - changes_at));
    check(ack_rises - rises == 3,
          $sformatf("the held write, the write of SPACE and its read got %0d acknowledges, 3 expected", ack_rises - rises));
    end_line($sformatf("mode changes %0d, restarts %0d", mode_changes - modes_at, restarts - restarts_at));
  endtask

  // case 3
  task automatic held_read(reset_kind_t kind, int hold);
    logic [31:0] preset;
    logic [31:0] late;
    logic [31:0] value;
    logic [15:0] follow_space;
    bit answered;
    int rises = ack_rises;
    int clears = error_clears;
    int clears_after;

    begin_line($sformatf("case 3 held read of ERROR, %s, H=%0d", reset_name(kind), hold));
    preset = free_error_bits(2);
    set_errors(preset);

    // Read, with the reset armed for its acknowledge.
    armed_kind = kind;
    reset_armed = 1'b1;
    raise_request(1'b0, ERROR, '0);
    wait_ack(answered);
    if (!answered) begin
      reset_armed = 1'b0;
      drop_request();
      end_line();
      return;
    end
    value = read_value;
    clears_after = error_clears_at_ack;
    check(clears_after - clears == 1,
          $sformatf("the read of ERROR had %0d clear_error pulses before its reg_ack, one expected", clears_after - clears));
    check(value === error_snapshot_at_ack,
          $sformatf("ERROR read %h where the core's flags were %h at clear_error", value, error_snapshot_at_ack));
    check((value & preset) === preset, $sformatf("ERROR read %h without the flags %h set before the request", value, preset));
    account_error_read(value);

    // Hold and drop, and set a new flag while the core is out of reset.
    late = free_error_bits(1);
    fork
      begin
        settle(hold);
        drop_request();
        wait_ack_low();
      end
      begin
        if (kind == REGISTER_RESET) begin
          settle(1);
        end else begin
          wait (!reset_busy);
        end
        set_errors(late);
      end
    join
    follow_up(follow_space);
    check(error_clears == clears_after,
          $sformatf("clear_error pulsed after reg_ack of the answered read of ERROR (%0d pulses)", error_clears - clears_after));

    // Collect the new flag, then count every flag.
    read_error(value);
    check((value & late) === late, $sformatf("ERROR read %h without the flag %h set during the hold", value, late));
    check_error_accounts();
    check(ack_rises - rises == 4,
          $sformatf("the held read, the write of SPACE, its read and the next read of ERROR got %0d acknowledges, 4 expected",
                    ack_rises - rises));
    end_line($sformatf("returned %h then %h", preset, value));
  endtask

  // Raise a request and drop it after the given cycles unless it is answered.
  // It is answered where reg_ack is seen before the drop, or rises at the
  // edge before the drop, which still saw reg_req high.
  task automatic drop_after(bit write, logic [7:0] address, logic [31:0] data, int cycles, output string outcome);
    int rises = ack_rises;
    bit seen = 1'b0;
    bit racing;
    int expected;
    raise_request(write, address, data);
    for (int i = 0; i < cycles && !seen; i++) begin
      @(posedge reg_clk);
      seen = (reg_ack === 1'b1);
    end
    drop_request();
    @(posedge reg_clk);
    racing = !seen && reg_ack === 1'b1;
    settle(30);
    expected = (seen || racing) ? 1 : 0;
    check(ack_rises - rises == expected,
          $sformatf("the %s dropped after %0d cycles got %0d acknowledges, %0d expected",
                    write ? "write" : "read", cycles, ack_rises - rises, expected));
    if (seen) begin
      outcome = "answered before the drop";
    end else if (racing) begin
      outcome = "answered at the drop";
    end else begin
      outcome = ack_rises == rises ? "given up" : "answered after the drop";
    end
  endtask

  // case 4
  task automatic dropped(int cycles);
    logic [15:0] dropped_space;
    logic [15:0] old_space;
    logic [15:0] follow_space;
    string write_outcome;
    string read_outcome;
    int rises;

    begin_line($sformatf("case 4 dropped requests, K=%0d", cycles));

    // Drop a write of SPACE, which may have reached the core.
    old_space = model_space;
    dropped_space = fresh_space();
    drop_after(1'b1, SPACE, 32'(dropped_space), cycles, write_outcome);
    check(spacing == old_space || spacing == dropped_space,
          $sformatf("the core's spacing is %0d after the dropped write of %0d over %0d", spacing, dropped_space, old_space));
    if (write_outcome != "given up") begin
      check(spacing == dropped_space, $sformatf("the core's spacing is %0d after the answered write of %0d", spacing, dropped_space));
    end
    if (write_outcome == "given up" && spacing == dropped_space) begin
      write_outcome = "given up after it reached the core";
    end
    model_space = spacing;
    rises = ack_rises;
    follow_up(follow_space);
    check(ack_rises - rises == 2, $sformatf("the write of SPACE after the dropped write and its read got %0d acknowledges, 2 expected",
                                             ack_rises - rises));

    // Drop a read of LOCK.
    @(negedge clk);
    lock = $urandom();
    drop_after(1'b0, LOCK, '0, cycles, read_outcome);
    rises = ack_rises;
    follow_up(follow_space);
    check(ack_rises - rises == 2, $sformatf("the write of SPACE after the dropped read and its read got %0d acknowledges, 2 expected",
                                             ack_rises - rises));
    end_line($sformatf("write %s, read %s", write_outcome, read_outcome));
  endtask

  // case 5
  task automatic request_in_reset(reset_kind_t kind, bit after_release, bit write);
    logic [15:0] written;
    bit answered;
    int rises = ack_rises;
    realtime last_release;

    begin_line($sformatf("case 5 %s of SPACE raised %s the %s", write ? "write" : "read",
                         after_release ? "in the first cycle after" : "during", reset_name(kind)));
    written = fresh_space();
    fork
      pulse_reset(kind);
    join_none
    if (after_release) begin
      @(reset_released);
    end else begin
      #15.0;
    end
    raise_request(write, SPACE, 32'(written));
    wait_ack(answered);
    if (answered) begin
      last_release = core_release_time > reg_release_time ? core_release_time : reg_release_time;
      check(!reset_busy && ack_time > last_release,
            $sformatf("reg_ack rose at %0.3f ns, before both domains had left reset", ack_time));
      if (write) begin
        check(read_value === '0, $sformatf("the write was answered with reg_rdata %h", read_value));
        note_write(SPACE, 32'(written));
        check(spacing_at_ack == written, $sformatf("the core's spacing is %0d at reg_ack of the write of %0d", spacing_at_ack, written));
      end else begin
        check(read_value === 32'(model_space), $sformatf("SPACE read %h where the registers hold %h", read_value, model_space));
      end
    end
    drop_request();
    wait_ack_low();
    wait (!reset_busy);
    settle(10);
    check(ack_rises - rises == 1, $sformatf("the request got %0d acknowledges, one expected", ack_rises - rises));

    // Read back and compare the core's copy.
    read_register(SPACE, 32'(model_space));
    read_register(MODE, 32'(model_mode));
    settle(10);
    check(mode == model_mode && spacing == model_space,
          $sformatf("the core holds mode %0d spacing %0d, the registers mode %0d spacing %0d", mode, spacing, model_mode, model_space));
    end_line();
  endtask

  // end of the run
  task automatic finish_bench();
    $display("summary: %0d requests, %0d acknowledges, %0d clear_error and %0d clear_map pulses, %0d changes of the core's copy",
             accesses, ack_rises, error_clears, map_clears, copy_changes);
    if (errors == 0) begin
      $display("REGISTER PORT PASS");
    end else begin
      $error("register port checks failed");
      $display("REGISTER PORT FAIL %0d failed checks, first: %s", errors, first_error);
    end
    $finish(0);
  endtask

  initial begin
    #(WATCHDOG);
    check(1'b0, "watchdog: the bench did not end within 3 ms");
    finish_bench();
  end

  // runs
  initial begin
    // Leave both resets at power-up.
    #100.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (core_rst_n === 1'b1 && reg_sync_rst_n === 1'b1);
    settle(20);
    watching = 1'b1;

    case_ordinary();

    $display("case 2: a write held after its reg_ack across each reset");
    for (int kind = CORE_RESET; kind <= REGISTER_RESET; kind++) begin
      for (int hold = 0; hold <= 16; hold++) begin
        held_write(reset_kind_t'(kind), hold);
      end
    end

    $display("case 3: a read of ERROR held after its reg_ack across each reset");
    for (int kind = CORE_RESET; kind <= REGISTER_RESET; kind++) begin
      for (int hold = 0; hold <= 16; hold++) begin
        held_read(reset_kind_t'(kind), hold);
      end
    end

    $display("case 4: requests dropped before their reg_ack");
    for (int cycles = 1; cycles <= 12; cycles++) begin
      dropped(cycles);
    end

    $display("case 5: requests raised in each reset and held across its end");
    for (int kind = CORE_RESET; kind <= BOTH_RESETS; kind++) begin
      for (int after_release = 0; after_release <= 1; after_release++) begin
        request_in_reset(reset_kind_t'(kind), after_release[0], 1'b1);
        request_in_reset(reset_kind_t'(kind), after_release[0], 1'b0);
      end
    end

    finish_bench();
  end

endmodule
