// ============================================================================
// jd_engine_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module jd_engine_tb;

  // ==========================================================================
  // Slot, port and register constants
  // ==========================================================================

  localparam int  SLOT_SAMPLES    = 5872;
  localparam int  CHE_WORDS       = 1024;
  localparam int  MAX_SYMBOLS     = 704;
  localparam int  MAX_REG_LINES   = 256;
  localparam int  SLOT_LIMIT      = 125000;
  localparam int  SLOT_WATCHDOG   = 250000;
  localparam int  STROBE_WINDOW   = 16;
  localparam int  REG_TIMEOUT     = 400;
  localparam real REG_PERIOD      = 20.0;
  localparam real DRIVE_SKEW      = 1.0;
  localparam real RESET_SKEW      = 3.137;

  // Slot lengths of the undisturbed runs as the specification gives them
  // (section 4.1), from the accepted strobe to the last accepted symbol
  localparam int  CYCLES_WORKLOAD = 116546;
  localparam int  CYCLES_C8       = 103880;
  localparam int  CYCLES_FEW      = 50816;

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h01;
  localparam logic [7:0] ADDR_SIGMA2  = 8'h02;
  localparam logic [7:0] ADDR_CODE_EN = 8'h03;
  localparam logic [7:0] ADDR_SCALE   = 8'h04;
  localparam logic [7:0] ADDR_STATUS  = 8'h05;
  localparam logic [7:0] ADDR_FLAGS   = 8'h06;
  localparam logic [7:0] ADDR_CYCLES  = 8'h07;
  localparam logic [7:0] ADDR_CHIPS   = 8'h10;
  localparam logic [7:0] ADDR_USER    = 8'h20;

  localparam logic [31:0] ID_VALUE    = 32'h4A44_0101;
  localparam logic [31:0] CTRL_RESET  = 32'h0000_0004;
  localparam logic [31:0] CODE_RESET  = 32'h0000_FFFF;
  localparam logic [31:0] SCALE_RESET = 32'h000E_0211;

  localparam logic [31:0] FLAG_TAG_ERR      = 32'h01;
  localparam logic [31:0] FLAG_CHE_BUSY     = 32'h02;
  localparam logic [31:0] FLAG_STROBE_BUSY  = 32'h04;
  localparam logic [31:0] FLAG_REG_BUSY     = 32'h08;
  localparam logic [31:0] FLAG_STROBE_DRAIN = 32'h10;
  localparam logic [31:0] FLAG_PIVOT_CLIP   = 32'h20;
  localparam logic [31:0] FLAG_ALL          = 32'h3F;

  // random streams
  localparam int STREAM_TEST    = 0;
  localparam int STREAM_SAMPLES = 1;
  localparam int STREAM_SYMBOLS = 2;
  localparam int STREAM_JUNK    = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b1;
  logic        reg_clk     = 1'b0;
  logic        reg_rst_n   = 1'b1;
  logic        smp_valid   = 1'b0;
  logic        smp_ready;
  logic [11:0] smp_i       = '0;
  logic [11:0] smp_q       = '0;
  logic [2:0]  smp_ant     = '0;
  logic        che_we      = 1'b0;
  logic [9:0]  che_addr    = '0;
  logic [31:0] che_data    = '0;
  logic        slot_strobe = 1'b0;
  logic        slot_busy;
  logic        reg_req     = 1'b0;
  logic        reg_we      = 1'b0;
  logic [7:0]  reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        sym_valid;
  logic        sym_ready   = 1'b0;
  logic [15:0] sym_i;
  logic [15:0] sym_q;
  logic [3:0]  sym_code;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [8:0]  scan_in     = '0;
  logic [8:0]  scan_out;

  jd_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_ant     (smp_ant),
    .che_we      (che_we),
    .che_addr    (che_addr),
    .che_data    (che_data),
    .slot_strobe (slot_strobe),
    .slot_busy   (slot_busy),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .sym_code    (sym_code),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  logic monitor_enable  = 1'b0;
  logic short_requests  = 1'b0;
  int   monitor_violations;

  jd_port_monitor monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .enable      (monitor_enable),
    .short_requests (short_requests),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .slot_strobe (slot_strobe),
    .slot_busy   (slot_busy),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .sym_code    (sym_code),
    .violations  (monitor_violations)
  );

  // ==========================================================================
  // Run options, random streams and failures
  // ==========================================================================

  string       test_name  = "";
  string       case_root  = "tests/cases";
  int unsigned seed       = 1;
  real         clk_period = 12.8;
  int unsigned random_state [4];
  int          errors     = 0;
  int          latency_checks = 0;

  function automatic int unsigned next_random(input int stream);
    int unsigned state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return int'(next_random(stream) % limit);
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("[%s] %s", test_name, message);
  endtask

  task automatic note(input string message);
    $display("[%s] %.1f ns: %s", test_name, $realtime, message);
  endtask

  task automatic finish_run();
    if (latency_checks > 0) note($sformatf("acknowledge latency checked on %0d accesses", latency_checks));
    if (errors == 0 && monitor_violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d bench errors, %0d port violations", errors, monitor_violations);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime clk_rise_time = 0.0;
  longint  cycle         = 0;
  real     reg_stretch   = 0.337;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle++;
    clk_rise_time = $realtime;
  end

  // The low phase of reg_clk can be stretched once to move its edges against
  // clk. The register clock is asynchronous, so a long low phase is legal.
  initial begin
    forever begin
      #(REG_PERIOD / 2.0 + reg_stretch);
      reg_stretch = 0.0;
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
    end
  end

  task automatic align_reg_clk(input real offset);
    realtime nominal;
    realtime target;
    real     steps;
    @(posedge reg_clk);
    nominal = $realtime + REG_PERIOD;
    steps   = (nominal - offset - clk_rise_time) / clk_period;
    target  = clk_rise_time + $ceil(steps) * clk_period + offset;
    reg_stretch = target - nominal;
  endtask

  function automatic realtime core_reset_minimum();
    return (4.0 * clk_period > 3.0 * REG_PERIOD) ? 4.0 * clk_period : 3.0 * REG_PERIOD;
  endfunction

  function automatic realtime reg_reset_minimum();
    return 4.0 * REG_PERIOD;
  endfunction

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  // Each array is one bit wider than its words and filled with that bit set,
  // so that words the file did not hold can be told apart.
  logic [36:0] reg_lines        [0:MAX_REG_LINES-1];
  logic [32:0] che_words        [0:CHE_WORDS-1];
  logic [32:0] sample_words     [0:SLOT_SAMPLES-1];
  logic [36:0] expected_symbols [0:MAX_SYMBOLS-1];
  logic [32:0] info_words       [0:2];
  int          reg_line_count;
  int          expected_count;
  logic [31:0] expected_flags;
  int          model_cycles;
  string       case_name;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_hex_file(input string name, output bit found, output string path);
    path  = {case_root, "/", case_name, "/", name};
    found = file_exists(path);
    if (!found) fail($sformatf("missing vector file %s", path));
  endtask

  task automatic load_case(input string name);
    string path;
    bit    found;
    case_name = name;

    for (int i = 0; i < MAX_REG_LINES; i++) reg_lines[i] = {1'b1, 36'h0};
    for (int i = 0; i < CHE_WORDS; i++) che_words[i] = {1'b1, 32'h0};
    for (int i = 0; i < SLOT_SAMPLES; i++) sample_words[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_SYMBOLS; i++) expected_symbols[i] = {1'b1, 36'h0};
    for (int i = 0; i < 3; i++) info_words[i] = {1'b1, 32'h0};

    read_hex_file("regs.hex", found, path);
    if (found) $readmemh(path, reg_lines);
    read_hex_file("che.hex", found, path);
    if (found) $readmemh(path, che_words);
    read_hex_file("samples.hex", found, path);
    if (found) $readmemh(path, sample_words);
    read_hex_file("expected.hex", found, path);
    if (found) $readmemh(path, expected_symbols);
    read_hex_file("info.hex", found, path);
    if (found) $readmemh(path, info_words);

    reg_line_count = 0;
    while (reg_line_count < MAX_REG_LINES && reg_lines[reg_line_count][36] === 1'b0) reg_line_count++;
    if (reg_line_count % 2 != 0) fail($sformatf("case %s: regs.hex has an odd number of lines", name));
    if (che_words[CHE_WORDS-1][32] !== 1'b0) fail($sformatf("case %s: che.hex is short", name));
    if (sample_words[SLOT_SAMPLES-1][32] !== 1'b0) fail($sformatf("case %s: samples.hex is short", name));
    if (info_words[2][32] !== 1'b0) fail($sformatf("case %s: info.hex is short", name));
    expected_count = int'(info_words[0][31:0]);
    expected_flags = info_words[1][31:0];
    model_cycles   = int'(info_words[2][31:0]);
    if (expected_count > MAX_SYMBOLS) begin
      fail($sformatf("case %s: %0d expected symbols", name, expected_count));
      expected_count = MAX_SYMBOLS;
    end
    for (int i = 0; i < expected_count; i++) begin
      if (expected_symbols[i][36] !== 1'b0) begin
        fail($sformatf("case %s: expected.hex holds %0d symbols, info.hex says %0d", name, i, expected_count));
        break;
      end
    end
    if (expected_count < MAX_SYMBOLS && expected_symbols[expected_count][36] === 1'b0) begin
      fail($sformatf("case %s: expected.hex holds more than %0d symbols", name, expected_count));
    end
    note($sformatf("case %s: %0d register writes, %0d symbols, flags %02h, model estimate %0d cycles",
                   name, reg_line_count / 2, expected_count, expected_flags, model_cycles));
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] shadow [0:255];

  function automatic bit is_config(input logic [7:0] address);
    return address inside {ADDR_CTRL, ADDR_SIGMA2, ADDR_CODE_EN, ADDR_SCALE} ||
           address[7:4] == 4'h1 || address[7:4] == 4'h2;
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      ADDR_ID:      return ID_VALUE;
      ADDR_CTRL:    return CTRL_RESET;
      ADDR_CODE_EN: return CODE_RESET;
      ADDR_SCALE:   return SCALE_RESET;
      default:      return 32'h0;
    endcase
  endfunction

  // value a configuration register holds after a write
  function automatic logic [31:0] stored_value(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    value = 32'h0;
    if (address == ADDR_CTRL) begin
      value[3:0] = data[3:0] < 4 ? 4'd4 : data[3:0] > 8 ? 4'd8 : data[3:0];
    end else if (address == ADDR_SIGMA2) begin
      value[14:0] = data[14:0];
    end else if (address == ADDR_CODE_EN) begin
      value[15:0] = data[15:0];
    end else if (address == ADDR_SCALE) begin
      value[4:0]   = data[4:0];
      value[12:8]  = data[12:8];
      value[20:16] = data[20:16] > 16 ? 5'd16 : data[20:16];
    end else if (address[7:4] == 4'h1) begin
      value = data;
    end else if (address[7:4] == 4'h2) begin
      value[2:0] = data[2:0];
    end
    return value;
  endfunction

  task automatic shadow_reset();
    for (int address = 0; address < 256; address++) shadow[address] = reset_value(8'(address));
  endtask

  // ==========================================================================
  // Register port master
  // ==========================================================================

  // The master belongs to the reg_clk domain, so reg_rst_n resets it too.
  always @(negedge reg_rst_n) reg_req = 1'b0;

  // Acknowledge latency is checked on accesses that find the port idle.
  localparam int ACK_LATENCY_MIN = 4;
  localparam int ACK_LATENCY_MAX = 6;

  int      reg_gap          = 0;
  realtime port_quiet_since = 0.0;

  always @(posedge rst_n or negedge rst_n or posedge reg_rst_n or negedge reg_rst_n) port_quiet_since = $realtime;

  task automatic scramble_register_bus();
    reg_addr  = 8'(next_random(STREAM_JUNK));
    reg_wdata = next_random(STREAM_JUNK);
    reg_we    = 1'(next_random(STREAM_JUNK));
  endtask

  // One four-phase access. With immediate set the request rises at once,
  // without waiting for a reg_clk edge. done is clear when reg_rst_n ended the
  // access or it timed out.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input bit immediate, output logic [31:0] read_data, output bit done);
    int      waited;
    bit      timed;
    realtime request_time;
    done      = 1'b0;
    read_data = 'x;
    if (!immediate) begin
      repeat (reg_gap) @(posedge reg_clk);
      @(posedge reg_clk);
      #(DRIVE_SKEW);
    end
    if (!reg_rst_n) return;

    reg_addr  = address;
    reg_we    = write;
    reg_wdata = data;
    reg_req   = 1'b1;
    request_time = $realtime;
    timed        = !immediate && request_time - port_quiet_since > 12.0 * REG_PERIOD;

    waited = 0;
    forever begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) return;
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register access to %02h: no reg_ack after %0d reg_clk cycles", address, waited));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    timed     = timed && port_quiet_since < request_time;

    // the request is loaded at the first edge after it rises, and reg_ack
    // rose at the edge before this sample
    if (timed && (waited - 1 < ACK_LATENCY_MIN || waited - 1 > ACK_LATENCY_MAX)) begin
      fail($sformatf("register access to %02h: reg_ack rose %0d reg_clk cycles after the request was loaded",
                     address, waited - 1));
    end
    if (timed) latency_checks++;

    @(posedge reg_clk or negedge reg_rst_n);
    if (!reg_rst_n) return;
    #(DRIVE_SKEW);
    if (!reg_rst_n) return;
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) return;
      if (reg_ack === 1'b0) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register access to %02h: reg_ack stuck high", address));
        return;
      end
    end
    scramble_register_bus();
    port_quiet_since = $realtime;
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_access(1'b1, address, data, 1'b0, unused, done);
    if (!done) fail($sformatf("register write to %02h did not complete", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'h0, 1'b0, data, done);
    if (!done) fail($sformatf("register read of %02h did not complete", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  // Configuration writes while idle, with the shadow kept in step.
  task automatic config_write(input logic [7:0] address, input logic [31:0] data);
    reg_write(address, data);
    if (is_config(address)) shadow[address] = stored_value(address, data);
  endtask

  // Every static register against the shadow. STATUS, FLAGS and CYCLES are
  // checked by the callers.
  task automatic check_all_registers(input string what);
    for (int address = 0; address < 256; address++) begin
      if (8'(address) inside {ADDR_STATUS, ADDR_FLAGS, ADDR_CYCLES}) continue;
      reg_expect(8'(address), shadow[address], what);
    end
  endtask

  task automatic check_config_registers(input string what);
    for (int address = 0; address < 256; address++) begin
      if (is_config(8'(address))) reg_expect(8'(address), shadow[address], what);
    end
  endtask

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  typedef enum int {SOURCE_IDLE, SOURCE_JUNK, SOURCE_REPLAY} source_mode_t;

  source_mode_t source_mode     = SOURCE_IDLE;
  bit           replay_armed    = 1'b0;
  int           sample_next     = 0;
  int           junk_left       = 0;
  int           sample_gap_pct  = 0;
  int           sample_burst    = 0;
  bit           tag_fault [0:SLOT_SAMPLES-1];
  bit           sample_taken    = 1'b0;

  // fixed rhythm: offers only in cycles strobe + 1 + sample_phase + k sample_period
  int           sample_period   = 0;
  int           sample_phase    = 0;
  longint       replay_start_cycle = 0;
  longint       last_offer_cycle   = -1;

  function automatic logic [31:0] offered_word();
    logic [31:0] word;
    word = sample_words[sample_next][31:0];
    if (tag_fault[sample_next]) word[26:24] = word[26:24] + 3'd3;
    return word;
  endfunction

  always @(posedge clk) begin
    #(DRIVE_SKEW);
    if (sample_taken) begin
      if (source_mode == SOURCE_REPLAY) begin
        sample_next++;
        if (sample_next >= SLOT_SAMPLES) source_mode = SOURCE_IDLE;
      end else if (source_mode == SOURCE_JUNK) begin
        junk_left--;
        if (junk_left <= 0) source_mode = SOURCE_IDLE;
      end
    end

    // the slot buffer starts its replay once it sees slot_busy high
    if (replay_armed && slot_busy === 1'b1 && rst_n) begin
      replay_armed = 1'b0;
      source_mode  = SOURCE_REPLAY;
      sample_next  = 0;
      replay_start_cycle = cycle;
      last_offer_cycle   = -1;
    end

    // A sample not yet taken is normally held, but the source may withdraw
    // it, so it is dropped now and then when gaps are enabled. A fixed
    // rhythm withdraws it until its next offer.
    if (sample_period > 0) begin
      smp_valid = source_mode == SOURCE_REPLAY &&
                  (cycle - replay_start_cycle) % sample_period == sample_phase;
      if (smp_valid) begin
        logic [31:0] word;
        word = offered_word();
        {smp_ant, smp_q, smp_i} = word[26:0];
        if (sample_next == SLOT_SAMPLES - 1 && last_offer_cycle < 0) last_offer_cycle = cycle;
      end else begin
        {smp_ant, smp_q, smp_i} = 27'(next_random(STREAM_JUNK));
      end
    end else if (!(smp_valid && !sample_taken && source_mode != SOURCE_IDLE &&
                   !(sample_gap_pct > 0 && random_below(STREAM_SAMPLES, 100) < 10))) begin
      logic offer;
      if (sample_burst > 0) begin
        sample_burst--;
        offer = 1'b0;
      end else if (sample_gap_pct > 0 && random_below(STREAM_SAMPLES, 1000) < 3) begin
        sample_burst = 20 + random_below(STREAM_SAMPLES, 60);
        offer = 1'b0;
      end else begin
        offer = random_below(STREAM_SAMPLES, 100) >= sample_gap_pct;
      end
      if (source_mode == SOURCE_IDLE) offer = 1'b0;

      smp_valid = offer;
      if (offer && source_mode == SOURCE_REPLAY) begin
        logic [31:0] word;
        word = offered_word();
        {smp_ant, smp_q, smp_i} = word[26:0];
      end else begin
        {smp_ant, smp_q, smp_i} = 27'(next_random(STREAM_JUNK));
      end
    end
  end

  // ==========================================================================
  // Symbol stream and scoreboard
  // ==========================================================================

  int     ready_stall_pct   = 0;
  int     ready_burst       = 0;
  int     symbol_count      = 0;
  int     mismatch_count    = 0;
  longint last_symbol_cycle = 0;
  int     slot_samples      = 0;
  longint last_sample_cycle = 0;
  int     discard_count     = 0;
  longint last_discard_cycle = -1000;
  bit     slot_open         = 1'b0;
  int     held_cycles       = 0;
  int     starved_cycles    = 0;

  always @(posedge clk) begin
    #(DRIVE_SKEW);
    if (ready_burst > 0) begin
      ready_burst--;
      sym_ready = 1'b0;
    end else if (ready_stall_pct > 0 && random_below(STREAM_SYMBOLS, 1000) < 3) begin
      ready_burst = 20 + random_below(STREAM_SYMBOLS, 60);
      sym_ready   = 1'b0;
    end else begin
      sym_ready = random_below(STREAM_SYMBOLS, 100) >= ready_stall_pct;
    end
  end

  // With record_symbols set the symbols are kept as the expected ones of
  // the slots that follow.
  bit record_symbols = 1'b0;

  task automatic check_symbol();
    logic [35:0] seen;
    logic [35:0] expected;
    seen = {sym_code, sym_i, sym_q};
    if (record_symbols) begin
      if (symbol_count < MAX_SYMBOLS) expected_symbols[symbol_count] = {1'b0, seen};
    end else if (symbol_count >= expected_count) begin
      fail($sformatf("extra symbol %0d: code %0d i %0d q %0d", symbol_count,
                     sym_code, $signed(sym_i), $signed(sym_q)));
    end else begin
      expected = expected_symbols[symbol_count][35:0];
      if (seen !== expected) begin
        mismatch_count++;
        if (mismatch_count <= 10) begin
          fail($sformatf("symbol %0d: code %0d i %0d q %0d, expected code %0d i %0d q %0d",
                         symbol_count, sym_code, $signed(sym_i), $signed(sym_q),
                         expected[35:32], $signed(expected[31:16]), $signed(expected[15:0])));
        end
      end
    end
    symbol_count++;
    last_symbol_cycle = cycle;
  endtask

  always @(negedge clk) begin
    if (slot_open && slot_busy === 1'b1 && slot_samples >= SLOT_SAMPLES && smp_ready === 1'b1) begin
      fail("smp_ready high after the slot's last sample");
    end
    sample_taken = smp_valid === 1'b1 && smp_ready === 1'b1;
    if (sample_taken) begin
      if (slot_busy === 1'b1) begin
        slot_samples++;
        if (slot_samples == SLOT_SAMPLES) last_sample_cycle = cycle;
      end else begin
        discard_count++;
        last_discard_cycle = cycle;
      end
    end
    if (sym_valid === 1'b1 && sym_ready === 1'b1) check_symbol();
    if (sym_valid === 1'b1 && sym_ready !== 1'b1) held_cycles++;
    if (slot_open && smp_ready === 1'b1 && smp_valid !== 1'b1 && slot_samples < SLOT_SAMPLES) starved_cycles++;
  end

  // ==========================================================================
  // Slot control
  // ==========================================================================

  longint strobe_cycle;
  longint busy_fall_cycle;

  task automatic drive_strobe(input bit level);
    @(posedge clk);
    #(DRIVE_SKEW);
    slot_strobe = level;
  endtask

  // One strobe cycle. accepted tells whether slot_busy rose after it.
  task automatic pulse_strobe(output bit accepted, output longint at_cycle);
    drive_strobe(1'b1);
    @(negedge clk);
    at_cycle = cycle;
    drive_strobe(1'b0);
    accepted = slot_busy === 1'b1;
  endtask

  // Counters of the next slot, with the slot buffer armed to replay.
  task automatic arm_slot();
    symbol_count      = 0;
    mismatch_count    = 0;
    slot_samples      = 0;
    last_sample_cycle = 0;
    held_cycles       = 0;
    starved_cycles    = 0;
    last_symbol_cycle = 0;
    replay_armed      = 1'b1;
  endtask

  task automatic start_slot();
    bit accepted;
    arm_slot();
    pulse_strobe(accepted, strobe_cycle);
    if (!accepted) begin
      fail("strobe for the slot was not accepted");
      replay_armed = 1'b0;
      return;
    end
    slot_open = 1'b1;
  endtask

  task automatic wait_slot_end(output bit ended);
    longint deadline;
    deadline = cycle + ((sample_gap_pct > 0 || ready_stall_pct > 0) ? 2 * SLOT_WATCHDOG : SLOT_WATCHDOG);
    ended    = 1'b0;
    while (cycle < deadline) begin
      @(negedge clk);
      if (slot_busy === 1'b0) begin
        ended = 1'b1;
        busy_fall_cycle = cycle;
        break;
      end
    end
    slot_open = 1'b0;
    if (!ended) begin
      fail($sformatf("slot watchdog: still busy after %0d cycles, %0d samples taken, %0d of %0d symbols",
                     cycle - strobe_cycle, slot_samples, symbol_count, expected_count));
    end
  endtask

  // Completed slots as the ports show them. A rise of slot_busy outside
  // reset starts a slot and its fall completes it. rst_n clears the count
  // and abandons a running slot.
  int     slots_done      = 0;
  longint slot_done_cycle = 0;
  bit     slot_running    = 1'b0;
  logic   busy_before     = 1'b1;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      slots_done   = 0;
      slot_running = 1'b0;
    end else if (busy_before === 1'b0 && slot_busy === 1'b1) begin
      slot_running = 1'b1;
    end else if (busy_before === 1'b1 && slot_busy === 1'b0 && slot_running) begin
      slot_running    = 1'b0;
      slots_done++;
      slot_done_cycle = cycle;
    end
    busy_before = slot_busy;
  end

  // STATUS.SLOTS in place
  function automatic logic [31:0] slots_field();
    return 32'(slots_done % 4) << 4;
  endfunction

  // Waits for the slot to end and checks its symbols and samples. slot_cycles
  // counts from the accepted strobe to the last accepted symbol.
  task automatic finish_slot(output longint slot_cycles);
    bit ended;
    wait_slot_end(ended);
    slot_cycles = last_symbol_cycle - strobe_cycle;
    if (ended) check_ended_slot(slot_cycles);
  endtask

  task automatic check_ended_slot(input longint slot_cycles);
    if (symbol_count != expected_count) begin
      fail($sformatf("slot sent %0d symbols, expected %0d", symbol_count, expected_count));
    end
    if (mismatch_count > 0) begin
      fail($sformatf("slot had %0d symbol mismatches", mismatch_count));
    end
    if (slot_samples != SLOT_SAMPLES) begin
      fail($sformatf("slot took %0d samples, expected %0d", slot_samples, SLOT_SAMPLES));
    end
    if (expected_count > 0 && busy_fall_cycle != last_symbol_cycle + 1) begin
      fail($sformatf("slot_busy fell %0d cycles after the last symbol, expected 1",
                     busy_fall_cycle - last_symbol_cycle));
    end
    note($sformatf("slot of case %s: %0d symbols, %0d cycles from strobe to last symbol",
                   case_name, symbol_count, slot_cycles));
    if (held_cycles > 0 || starved_cycles > 0) begin
      note($sformatf("symbols held by sym_ready in %0d cycles, no sample offered to a ready port in %0d",
                     held_cycles, starved_cycles));
    end
  endtask

  // ==========================================================================
  // Channel estimates
  // ==========================================================================

  task automatic che_write(input logic [9:0] address, input logic [31:0] data);
    @(posedge clk);
    #(DRIVE_SKEW);
    che_we   = 1'b1;
    che_addr = address;
    che_data = data;
    @(posedge clk);
    #(DRIVE_SKEW);
    che_we   = 1'b0;
    che_addr = 10'(next_random(STREAM_JUNK));
    che_data = next_random(STREAM_JUNK);
  endtask

  task automatic load_channel();
    for (int address = 0; address < CHE_WORDS; address++) begin
      @(posedge clk);
      #(DRIVE_SKEW);
      che_we   = 1'b1;
      che_addr = 10'(address);
      che_data = che_words[address][31:0];
    end
    @(posedge clk);
    #(DRIVE_SKEW);
    che_we   = 1'b0;
    che_addr = 10'(next_random(STREAM_JUNK));
    che_data = next_random(STREAM_JUNK);
  endtask

  // A channel-estimate address that an active code of the case reads.
  function automatic logic [9:0] used_che_address();
    int code;
    code = random_below(STREAM_TEST, 16);
    for (int step = 0; step < 16; step++) begin
      if (shadow[ADDR_CODE_EN][(code + step) % 16]) begin
        code = (code + step) % 16;
        break;
      end
    end
    return {shadow[ADDR_USER + 8'(code)][2:0], 3'(random_below(STREAM_TEST, 8)),
            4'(random_below(STREAM_TEST, 16))};
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_on_reset(input bit minimum);
    #(0.5);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(0.5);
    monitor_enable = 1'b1;
    if (minimum) begin
      #(core_reset_minimum() - 0.5);
      rst_n = 1'b1;
      #(reg_reset_minimum() - core_reset_minimum());
      reg_rst_n = 1'b1;
    end else begin
      #(300.0);
      rst_n     = 1'b1;
      reg_rst_n = 1'b1;
    end
    shadow_reset();
    wait_clk(8);
  endtask

  // Core reset at its minimum length, asserted just after a clk edge. The task
  // returns when rst_n rises again.
  task automatic core_reset_pulse();
    @(posedge clk);
    #(RESET_SKEW);
    rst_n = 1'b0;
    #(core_reset_minimum());
    rst_n = 1'b1;
    shadow_reset();
  endtask

  task automatic reg_reset_pulse();
    @(posedge clk);
    #(RESET_SKEW);
    reg_rst_n = 1'b0;
    #(reg_reset_minimum());
    reg_rst_n = 1'b1;
  endtask

  // Both resets asserted together, each at its own minimum length. The task
  // returns when the later one rises.
  task automatic both_reset_pulse();
    @(posedge clk);
    #(RESET_SKEW);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(core_reset_minimum());
    rst_n = 1'b1;
    shadow_reset();
    #(reg_reset_minimum() - core_reset_minimum());
    reg_rst_n = 1'b1;
  endtask

  // Waits until the sample source is idle and the discard window is over.
  task automatic wait_drained();
    while (source_mode != SOURCE_IDLE || cycle - last_discard_cycle <= STROBE_WINDOW + 1) @(negedge clk);
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================

  task automatic configure_case();
    for (int line = 0; line + 1 < reg_line_count; line += 2) begin
      config_write(reg_lines[line][7:0], reg_lines[line+1][31:0]);
    end
    for (int line = 0; line + 1 < reg_line_count; line += 2) begin
      logic [7:0] address;
      address = reg_lines[line][7:0];
      reg_expect(address, shadow[address], "configuration readback");
    end
  endtask

  task automatic prepare_case(input string name);
    load_case(name);
    configure_case();
    load_channel();
  endtask

  // Moves the active codes of the case to the codes of targets, keeping
  // their order, with their chips and users. The system of every stage keeps
  // its order, so the symbols are the case's with the new code indices.
  task automatic move_codes(input logic [15:0] targets);
    logic [15:0] active;
    logic [3:0]  code_map [16];
    logic [31:0] chips    [16];
    logic [31:0] users    [16];
    int          next;

    active = shadow[ADDR_CODE_EN][15:0];
    if ($countones(active) != $countones(targets)) begin
      fail($sformatf("bench: cannot move codes %04h to %04h", active, targets));
      return;
    end
    for (int code = 0; code < 16; code++) begin
      code_map[code] = 4'(code);
      chips[code]    = shadow[ADDR_CHIPS + 8'(code)];
      users[code]    = shadow[ADDR_USER + 8'(code)];
    end
    next = 0;
    for (int code = 0; code < 16; code++) begin
      if (!active[code]) continue;
      while (!targets[next]) next++;
      code_map[code] = 4'(next);
      next++;
    end

    config_write(ADDR_CODE_EN, 32'(targets));
    for (int code = 0; code < 16; code++) begin
      if (!active[code]) continue;
      config_write(ADDR_CHIPS + 8'(code_map[code]), chips[code]);
      config_write(ADDR_USER + 8'(code_map[code]), users[code]);
    end
    for (int i = 0; i < expected_count; i++) begin
      expected_symbols[i][35:32] = code_map[expected_symbols[i][35:32]];
    end
  endtask

  // STATUS in a slot's first data field, stage not checked
  task automatic check_status_early();
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if ((value & 32'hFFFF_FFF3) !== (32'h1 | slots_field())) begin
      fail($sformatf("STATUS reads %08h early in a slot, expected busy in data field 0 after %0d slots",
                     value, slots_done));
    end
  endtask

  // After a slot STATUS keeps the field and stage last reached.
  task automatic check_slot_registers(input longint slot_cycles, input logic [31:0] flags);
    logic [31:0] value;
    reg_expect(ADDR_CYCLES, 32'(slot_cycles), "CYCLES after the slot");
    reg_expect(ADDR_FLAGS, flags, "FLAGS after the slot");
    reg_read(ADDR_STATUS, value);
    if ((value & 32'hFFFF_FFF3) !== (32'h2 | slots_field())) begin
      fail($sformatf("STATUS reads %08h after the slot, expected idle after data field 1 and %0d slots",
                     value, slots_done));
    end
  endtask

  function automatic int stated_cycles(input string name);
    case (name)
      "workload": return CYCLES_WORKLOAD;
      "c8":       return CYCLES_C8;
      "few":      return CYCLES_FEW;
      default:    return 0;
    endcase
  endfunction

  task automatic run_case(input string name, input int gap_pct, input int stall_pct, input bit figure);
    longint slot_cycles;
    prepare_case(name);
    reg_expect(ADDR_FLAGS, 32'h0, "FLAGS before the slot");
    sample_gap_pct  = gap_pct;
    ready_stall_pct = stall_pct;
    start_slot();
    finish_slot(slot_cycles);
    ready_stall_pct = 0;
    sample_gap_pct  = 0;
    check_slot_registers(slot_cycles, expected_flags);

    // Stalls change the slot length only, so the stated length holds for the
    // slot with samples offered and symbols taken in every cycle.
    if (gap_pct == 0 && stall_pct == 0 && stated_cycles(name) > 0 && slot_cycles != stated_cycles(name)) begin
      fail($sformatf("slot of case %s took %0d cycles, the specification gives %0d",
                     name, slot_cycles, stated_cycles(name)));
    end
    if (figure) begin
      $display("FIGURE slot_cycles %0d", slot_cycles);
      note($sformatf("model estimate %0d cycles, limit %0d", model_cycles, SLOT_LIMIT));
      if (slot_cycles > SLOT_LIMIT) begin
        fail($sformatf("fully loaded slot took %0d cycles, limit %0d", slot_cycles, SLOT_LIMIT));
      end
    end
  endtask

  // The case again with its codes moved, here into code groups 2 and 3 with
  // groups 0 and 1 empty
  task automatic run_moved_case(input string name, input logic [15:0] targets);
    longint slot_cycles;
    load_case(name);
    configure_case();
    move_codes(targets);
    note($sformatf("codes of case %s moved to %04h", name, targets));
    reg_expect(ADDR_FLAGS, 32'h0, "FLAGS before the slot");
    start_slot();
    finish_slot(slot_cycles);
    check_slot_registers(slot_cycles, expected_flags);
  endtask

  // ==========================================================================
  // Run: stalls, sample rhythms
  // ==========================================================================

  // The window holds eight banks of 16 samples, so the last sample of a slot
  // waits at most for about one antenna's processing, under 6,000 cycles.
  localparam int LAST_SAMPLE_WAIT = 8192;

  // A slot without codes ends with slot_busy low from this many cycles after
  // its last sample, whatever the rhythm of the source.
  localparam int EMPTY_SLOT_TAIL = 8;

  // every second cycle in both phases, and every fourth
  int rhythm_periods [3] = '{2, 2, 4};
  int rhythm_phases  [3] = '{0, 1, 0};

  // Waits for the end of a slot whose source offers in a fixed rhythm, and
  // fails at once on a last sample that is never taken or a slot that does
  // not end.
  task automatic wait_rhythm_slot_end(input string where, output bit ended);
    longint deadline;
    int     ready_cycles;

    // the limit of a full-rate slot plus the time the source alone needs
    deadline     = strobe_cycle + SLOT_LIMIT + longint'(sample_period) * SLOT_SAMPLES;
    ready_cycles = 0;
    ended        = 1'b0;
    forever begin
      @(negedge clk);
      if (slot_busy === 1'b0) begin
        ended = 1'b1;
        busy_fall_cycle = cycle;
        break;
      end
      if (slot_samples < SLOT_SAMPLES && last_offer_cycle >= 0) begin
        if (smp_ready === 1'b1) ready_cycles++;
        if (cycle - last_offer_cycle >= LAST_SAMPLE_WAIT) begin
          fail({$sformatf("%s: last sample offered from cycle %0d (%0d after the strobe) and not taken in %0d cycles, ",
                          where, last_offer_cycle, last_offer_cycle - strobe_cycle, LAST_SAMPLE_WAIT),
                $sformatf("%0d samples taken, smp_ready high in %0d of them, none with an offer",
                          slot_samples, ready_cycles)});
          break;
        end
      end
      if (cycle >= deadline) begin
        fail($sformatf("%s: slot still busy %0d cycles after its strobe, %0d samples taken, %0d of %0d symbols",
                       where, cycle - strobe_cycle, slot_samples, symbol_count, expected_count));
        break;
      end
    end
    slot_open = 1'b0;
  endtask

  // One slot of case few, or one without codes, with samples offered in
  // cycles strobe + 1 + phase + k period and symbols taken in every cycle.
  // A slot that hangs is ended by rst_n so that the next one can run.
  task automatic run_rhythm_slot(input bit codes, input int period, input int phase);
    longint slot_cycles;
    bit     ended;
    string  where;
    where = $sformatf("%s, a sample every %0d cycles at phase %0d",
                      codes ? string'("case few") : string'("slot without codes"), period, phase);

    if (codes) begin
      prepare_case("few");
    end else begin
      config_write(ADDR_CODE_EN, 32'h0);
      expected_count = 0;
      expected_flags = 32'h0;
    end
    reg_write(ADDR_FLAGS, FLAG_ALL);
    wait_drained();
    sample_period = period;
    sample_phase  = phase;
    start_slot();
    wait_rhythm_slot_end(where, ended);

    if (!ended) begin
      core_reset_pulse();
      wait_clk(4);
      wait_drained();
      sample_period = 0;
      return;
    end
    sample_period = 0;
    if (replay_start_cycle != strobe_cycle + 1) begin
      fail($sformatf("bench: %s: replay started %0d cycles after the strobe", where,
                     replay_start_cycle - strobe_cycle));
    end

    if (codes) begin
      slot_cycles = last_symbol_cycle - strobe_cycle;
      check_ended_slot(slot_cycles);
    end else begin
      slot_cycles = busy_fall_cycle - 1 - strobe_cycle;
      if (slot_samples != SLOT_SAMPLES) fail($sformatf("%s: slot took %0d samples", where, slot_samples));
      if (symbol_count != 0) fail($sformatf("%s: slot sent %0d symbols", where, symbol_count));
      if (busy_fall_cycle != last_sample_cycle + EMPTY_SLOT_TAIL) begin
        fail($sformatf("%s: slot_busy fell %0d cycles after the last sample, expected %0d",
                       where, busy_fall_cycle - last_sample_cycle, EMPTY_SLOT_TAIL));
      end
    end
    note($sformatf("%s: last sample taken %0d cycles after its first offer and %0d after the strobe, %s",
                   where, last_sample_cycle - last_offer_cycle, last_sample_cycle - strobe_cycle,
                   $sformatf("slot_busy low %0d cycles after it", busy_fall_cycle - last_sample_cycle)));
    check_slot_registers(slot_cycles, expected_flags);
  endtask

  // ==========================================================================
  // Run: regs
  // ==========================================================================

  logic [31:0] pattern_list [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A};

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] pattern;

    // reset values and unmapped addresses, with the port idle before each
    // access so that the acknowledge latency is checked
    reg_gap = 12;
    check_all_registers("reset value");
    reg_gap = 0;
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    reg_expect(ADDR_FLAGS, 32'h0, "FLAGS reset value");
    reg_expect(ADDR_CYCLES, 32'h0, "CYCLES reset value");

    // field masks and clipping
    for (int c = 0; c < 16; c++) begin
      config_write(ADDR_CTRL, 32'hFFFF_FFF0 | 32'(c));
      reg_expect(ADDR_CTRL, shadow[ADDR_CTRL], "CTRL clipping");
    end
    for (int s = 0; s < 32; s++) begin
      pattern = {11'h7FF, 5'(s), 3'h7, 5'(31 - s), 3'h7, 5'(s)};
      config_write(ADDR_SCALE, pattern);
      reg_expect(ADDR_SCALE, shadow[ADDR_SCALE], "SCALE fields and S_Z clipping");
    end
    foreach (pattern_list[i]) begin
      for (int address = 0; address < 256; address++) begin
        if (!is_config(8'(address))) continue;
        config_write(8'(address), pattern_list[i] ^ 32'(address * 32'h0101_0101));
      end
      check_all_registers("pattern write");
    end

    // A request withdrawn after one cycle, before reg_ack, is still performed
    // once, and reg_ack is then high for one cycle.
    short_request_write(ADDR_SIGMA2, 32'h0000_2A5C);

    // read-only and unmapped writes
    for (int address = 0; address < 256; address++) begin
      if (is_config(8'(address)) || 8'(address) == ADDR_FLAGS) continue;
      reg_write(8'(address), 32'hFFFF_FFFF);
    end
    check_all_registers("after writes to read-only and unmapped addresses");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writes");
    reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after writes");
    reg_expect(ADDR_CYCLES, 32'h0, "CYCLES after writes");

    // reg_rst_n leaves every register alone
    reg_reset_pulse();
    check_config_registers("after reg_rst_n");

    // rst_n resets every register
    core_reset_pulse();
    wait_clk(8);
    check_all_registers("after rst_n");

    // slot without active codes, with every event flag raised during it
    load_case("few");
    load_channel();
    config_write(ADDR_CODE_EN, 32'h0);
    config_write(ADDR_CTRL, 32'h6);
    for (int i = 0; i < SLOT_SAMPLES; i++) tag_fault[i] = (i == 1000);
    expected_count = 0;
    start_slot();
    check_status_early();
    che_write(10'h000, 32'h1234_5678);
    pulse_strobe_busy();
    for (int address = 0; address < 256; address++) begin
      if (is_config(8'(address))) reg_write(8'(address), ~shadow[address]);
    end
    check_config_registers("configuration writes while busy");
    begin
      bit ended;
      wait_slot_end(ended);
      if (ended && slot_samples != SLOT_SAMPLES) begin
        fail($sformatf("slot without codes took %0d samples", slot_samples));
      end
      if (ended && symbol_count != 0) fail("slot without codes sent symbols");
      if (ended) begin
        note($sformatf("slot without codes ended %0d cycles after the strobe", busy_fall_cycle - strobe_cycle));
        reg_expect(ADDR_CYCLES, 32'(busy_fall_cycle - 1 - strobe_cycle), "CYCLES after a slot without codes");
      end
    end
    for (int i = 0; i < SLOT_SAMPLES; i++) tag_fault[i] = 1'b0;
    reg_expect(ADDR_FLAGS, FLAG_TAG_ERR | FLAG_CHE_BUSY | FLAG_STROBE_BUSY | FLAG_REG_BUSY,
               "FLAGS after busy events");

    // discard window flag
    strobe_in_window(STROBE_WINDOW, 1'b0);
    reg_expect(ADDR_FLAGS, FLAG_TAG_ERR | FLAG_CHE_BUSY | FLAG_STROBE_BUSY | FLAG_REG_BUSY |
               FLAG_STROBE_DRAIN, "FLAGS after a strobe in the discard window");

    // write one to clear, one bit at a time
    value = FLAG_TAG_ERR | FLAG_CHE_BUSY | FLAG_STROBE_BUSY | FLAG_REG_BUSY | FLAG_STROBE_DRAIN;
    reg_write(ADDR_FLAGS, 32'h0);
    reg_expect(ADDR_FLAGS, value, "FLAGS after writing zero");
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reg_write(ADDR_FLAGS, 32'h1 << bit_index);
      value &= ~(32'h1 << bit_index);
      reg_expect(ADDR_FLAGS, value, $sformatf("FLAGS after clearing bit %0d", bit_index));
    end
    check_config_registers("after the slot without codes");
  endtask

  // ==========================================================================
  // Event sequences
  // ==========================================================================

  task automatic short_request_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    int high_cycles;
    short_requests = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    reg_addr  = address;
    reg_we    = 1'b1;
    reg_wdata = data;
    reg_req   = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b1 && waited <= REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    high_cycles = 0;
    while (reg_ack === 1'b1 && high_cycles <= REG_TIMEOUT) begin
      @(negedge reg_clk);
      high_cycles++;
    end
    if (waited > REG_TIMEOUT) begin
      fail("request withdrawn before reg_ack was never acknowledged");
    end else if (high_cycles != 1) begin
      fail($sformatf("reg_ack high for %0d cycles after a withdrawn request, expected 1", high_cycles));
    end
    scramble_register_bus();
    repeat (12) @(posedge reg_clk);
    short_requests = 1'b0;
    shadow[address] = stored_value(address, data);
    reg_expect(address, shadow[address], "write by a withdrawn request");
  endtask

  task automatic pulse_strobe_busy();
    bit     accepted;
    longint at_cycle;
    pulse_strobe(accepted, at_cycle);
    if (!accepted) fail("slot_busy low after a strobe during a slot");
  endtask

  // Offers idle samples, then strobes distance cycles after the last discard.
  task automatic strobe_in_window(input int distance, input bit expect_accept);
    longint discard_cycle;
    longint at_cycle;
    bit     accepted;
    junk_left   = 40;
    source_mode = SOURCE_JUNK;
    if (distance == 0) begin
      // idle samples flow in every cycle, so the strobe meets a discard
      wait_clk(10);
      pulse_strobe(accepted, at_cycle);
      while (source_mode != SOURCE_IDLE) @(negedge clk);
      if (accepted) fail("strobe in the cycle of a discarded sample was accepted");
      return;
    end
    while (source_mode != SOURCE_IDLE) @(negedge clk);
    discard_cycle = last_discard_cycle;
    while (cycle < discard_cycle + distance - 1) @(negedge clk);
    if (expect_accept) arm_slot();
    pulse_strobe(accepted, at_cycle);
    if (at_cycle - discard_cycle != distance) begin
      fail($sformatf("bench: strobe %0d cycles after the discard, wanted %0d", at_cycle - discard_cycle, distance));
    end
    if (accepted != expect_accept) begin
      fail($sformatf("strobe %0d cycles after a discarded sample: accepted %0d, expected %0d",
                     distance, accepted, expect_accept));
    end
    if (expect_accept) begin
      strobe_cycle = at_cycle;
      slot_open    = 1'b1;
    end else begin
      replay_armed = 1'b0;
    end
  endtask

  // ==========================================================================
  // Run: busy
  // ==========================================================================

  task automatic test_busy();
    longint      slot_cycles;
    longint      first_cycles;
    logic [31:0] value;
    logic [9:0]  victim;
    logic [31:0] flags;

    prepare_case("few");

    // discarded idle samples and strobes in their window
    strobe_in_window(0, 1'b0);
    reg_expect(ADDR_FLAGS, FLAG_STROBE_DRAIN, "FLAGS after a strobe with a discarded sample");
    reg_write(ADDR_FLAGS, FLAG_ALL);
    strobe_in_window(STROBE_WINDOW, 1'b0);
    reg_expect(ADDR_FLAGS, FLAG_STROBE_DRAIN, "FLAGS after a strobe 16 cycles after a discard");
    reg_write(ADDR_FLAGS, FLAG_ALL);
    reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after clearing");

    // accepted slot with a disturbance of every kind
    for (int i = 0; i < SLOT_SAMPLES; i++) tag_fault[i] = (i == 5 || i == 2936 || i == 5871);
    strobe_in_window(STROBE_WINDOW + 1, 1'b1);
    victim = used_che_address();
    che_write(victim, ~che_words[victim][31:0]);
    pulse_strobe_busy();
    reg_write(ADDR_SIGMA2, ~shadow[ADDR_SIGMA2]);
    reg_write(ADDR_CODE_EN, 32'hFFFF);
    reg_write(ADDR_CTRL, 32'h8);
    reg_expect(ADDR_CODE_EN, shadow[ADDR_CODE_EN], "CODE_EN after a write while busy");
    check_status_early();
    for (int address = 8'h10; address < 8'h30; address++) reg_write(8'(address), ~shadow[address]);

    // STATUS while the second data field's symbols leave
    wait (symbol_count >= expected_count * 3 / 4);
    reg_read(ADDR_STATUS, value);
    if ((value & 32'hFFFF_FFF3) !== (32'h3 | slots_field()) || value[3:2] == 2'd3) begin
      fail($sformatf("STATUS reads %08h while data field 1 is sent, expected busy in data field 1 after %0d slots",
                     value, slots_done));
    end
    reg_expect(ADDR_CYCLES, 32'h0, "CYCLES during the first slot");
    finish_slot(slot_cycles);
    for (int i = 0; i < SLOT_SAMPLES; i++) tag_fault[i] = 1'b0;
    flags = expected_flags | FLAG_TAG_ERR | FLAG_CHE_BUSY | FLAG_STROBE_BUSY | FLAG_REG_BUSY;
    check_slot_registers(slot_cycles, flags);
    check_config_registers("after writes while busy");
    reg_write(ADDR_FLAGS, FLAG_ALL);
    first_cycles = slot_cycles;

    // a channel write in the strobe's own cycle is performed before the slot
    victim = used_che_address();
    che_write(victim, ~che_words[victim][31:0]);
    wait_drained();
    arm_slot();
    @(posedge clk);
    #(DRIVE_SKEW);
    slot_strobe = 1'b1;
    che_we      = 1'b1;
    che_addr    = victim;
    che_data    = che_words[victim][31:0];
    @(negedge clk);
    strobe_cycle = cycle;
    @(posedge clk);
    #(DRIVE_SKEW);
    che_we = 1'b0;
    if (slot_busy !== 1'b1) fail("strobe with a channel write in the same cycle was not accepted");
    slot_open = 1'b1;

    // the second cycle of a long strobe is judged as a strobe while busy
    @(posedge clk);
    #(DRIVE_SKEW);
    slot_strobe = 1'b0;
    reg_expect(ADDR_CYCLES, 32'(first_cycles), "CYCLES during the next slot");
    finish_slot(slot_cycles);
    check_slot_registers(slot_cycles, expected_flags | FLAG_STROBE_BUSY);
    reg_write(ADDR_FLAGS, FLAG_ALL);

    // requests that meet the strobe in one cycle
    clear_meets_event();
    write_meets_strobe();
  endtask

  // ==========================================================================
  // Requests that meet in one cycle
  // ==========================================================================

  localparam int  MEET_OFFSETS = 10;
  localparam real MEET_PHASE   = 4.1;

  // One register access with a strobe in a chosen clk cycle around it.
  // reg_clk is aligned first, and the request rises at the next reg_clk edge,
  // about two clk cycles later, so that accesses started at the same offset
  // are performed at the same clk edge.
  task automatic access_against_strobe(input bit write, input logic [7:0] address, input logic [31:0] data,
                                       input int offset, output logic [31:0] read_data, output longint at_cycle);
    bit done;
    align_reg_clk(MEET_PHASE);
    fork
      reg_access(write, address, data, 1'b0, read_data, done);
      begin
        repeat (offset) @(posedge clk);
        #(DRIVE_SKEW);
        slot_strobe = 1'b1;
        @(negedge clk);
        at_cycle = cycle;
        @(posedge clk);
        #(DRIVE_SKEW);
        slot_strobe = 1'b0;
      end
    join
    if (!done) fail($sformatf("access to %02h against a strobe did not complete", address));
  endtask

  // Waits for the slot of a strobe sent by access_against_strobe.
  task automatic finish_swept_slot(input longint at_cycle, input string what, output longint slot_cycles);
    bit ended;
    if (slot_busy !== 1'b1) begin
      fail($sformatf("%s: strobe with slot_busy low and no discarded sample was not accepted", what));
      replay_armed = 1'b0;
      slot_cycles  = 0;
      return;
    end
    strobe_cycle = at_cycle;
    slot_open    = 1'b1;
    wait_slot_end(ended);
    slot_cycles = (symbol_count > 0) ? last_symbol_cycle - strobe_cycle : busy_fall_cycle - 1 - strobe_cycle;
    if (ended && slot_samples != SLOT_SAMPLES) fail($sformatf("%s: slot took %0d samples", what, slot_samples));
    reg_expect(ADDR_CYCLES, 32'(slot_cycles), $sformatf("%s: CYCLES", what));
  endtask

  // A write of CODE_EN from no code to one code, swept against the strobe.
  // The write is performed and used by the slot, or dropped with REG_BUSY
  // and the slot sends nothing. Each offset is paired with a STATUS read at
  // the same offset: the write is performed exactly when that read finds
  // slot_busy low, which holds the write at the accepting edge to the slot.
  task automatic write_meets_strobe();
    localparam int ONE_CODE = 7;
    logic [31:0] value;
    logic [31:0] flags;
    logic [31:0] code_en;
    longint      at_cycle;
    longint      slot_cycles;
    bit          taken;
    bit          recorded;
    int          taken_count;
    int          dropped_count;
    string       where;

    recorded      = 1'b0;
    taken_count   = 0;
    dropped_count = 0;
    for (int offset = 1; offset <= MEET_OFFSETS; offset++) begin
      where = $sformatf("CODE_EN write with the strobe at offset %0d", offset);

      // the write against the strobe
      config_write(ADDR_CODE_EN, 32'h0);
      reg_write(ADDR_FLAGS, FLAG_ALL);
      wait_drained();
      arm_slot();
      record_symbols = !recorded;
      expected_count = recorded ? 44 : MAX_SYMBOLS;
      access_against_strobe(1'b1, ADDR_CODE_EN, 32'h1 << ONE_CODE, offset, value, at_cycle);
      finish_swept_slot(at_cycle, where, slot_cycles);
      record_symbols = 1'b0;
      reg_read(ADDR_FLAGS, flags);
      reg_read(ADDR_CODE_EN, code_en);
      taken = code_en == (32'h1 << ONE_CODE);
      if (taken) begin
        taken_count++;
        if (symbol_count != 44 || (flags & FLAG_REG_BUSY) != 0) begin
          fail($sformatf("%s: performed, but %0d symbols and FLAGS %02h", where, symbol_count, flags));
        end
        if (!recorded && symbol_count == 44) begin
          for (int i = 0; i < 44; i++) begin
            if (expected_symbols[i][35:32] != 4'(ONE_CODE)) begin
              fail($sformatf("%s: symbol %0d has code %0d", where, i, expected_symbols[i][35:32]));
            end
          end
          recorded = 1'b1;
        end
      end else if (code_en == 32'h0) begin
        dropped_count++;
        if (symbol_count != 0 || (flags & FLAG_REG_BUSY) == 0) begin
          fail($sformatf("%s: dropped, but %0d symbols and FLAGS %02h", where, symbol_count, flags));
        end
      end else begin
        fail($sformatf("%s: CODE_EN reads %08h", where, code_en));
      end
      shadow[ADDR_CODE_EN] = code_en;

      // the STATUS read against the strobe, in a slot without codes
      config_write(ADDR_CODE_EN, 32'h0);
      reg_write(ADDR_FLAGS, FLAG_ALL);
      wait_drained();
      arm_slot();
      expected_count = 0;
      access_against_strobe(1'b0, ADDR_STATUS, 32'h0, offset, value, at_cycle);
      finish_swept_slot(at_cycle, where, slot_cycles);
      if (value[0] === taken) begin
        fail($sformatf("%s: the write was %s, and a read at the same point found busy %b",
                       where, taken ? string'("performed") : string'("dropped"), value[0]));
      end
    end
    note($sformatf("CODE_EN write against the strobe: performed at %0d offsets, dropped at %0d",
                   taken_count, dropped_count));
    if (taken_count == 0 || dropped_count == 0) fail("bench: the write sweep did not reach both outcomes");
    reg_write(ADDR_FLAGS, FLAG_ALL);
  endtask

  // A FLAGS write of 1 to STROBE_BUSY swept against a strobe while busy, each
  // offset paired with a FLAGS read at the same offset. A read misses an
  // event of its own cycle and a clearing write loses to it, so exactly one
  // of the two shows the event at every offset.
  task automatic clear_meets_event();
    logic [31:0] value;
    logic [31:0] seen;
    logic [31:0] kept;
    longint      at_cycle;
    int          seen_count;
    string       where;

    config_write(ADDR_CODE_EN, 32'h0);
    reg_write(ADDR_FLAGS, FLAG_ALL);
    wait_drained();
    arm_slot();
    expected_count = 0;
    start_slot();
    seen_count = 0;
    for (int offset = 1; offset <= MEET_OFFSETS; offset++) begin
      where = $sformatf("FLAGS access with a strobe while busy at offset %0d", offset);
      reg_write(ADDR_FLAGS, FLAG_ALL);
      access_against_strobe(1'b0, ADDR_FLAGS, 32'h0, offset, seen, at_cycle);
      reg_write(ADDR_FLAGS, FLAG_ALL);
      access_against_strobe(1'b1, ADDR_FLAGS, FLAG_STROBE_BUSY, offset, value, at_cycle);
      reg_read(ADDR_FLAGS, kept);
      if (slot_busy !== 1'b1) fail($sformatf("bench: %s: the slot ended during the sweep", where));
      if (((kept | seen) & ~FLAG_STROBE_BUSY) !== 32'h0) begin
        fail($sformatf("%s: FLAGS reads %08h after the clearing write, %08h in the read", where, kept, seen));
      end
      if (seen[2] && kept[2]) begin
        fail($sformatf("%s: the read saw the event and the clearing write at the same point kept it", where));
      end else if (!seen[2] && !kept[2]) begin
        fail($sformatf("%s: the read missed the event and the clearing write at the same point cleared it", where));
      end
      if (seen[2]) seen_count++;
    end
    note($sformatf("clearing write against STROBE_BUSY: event before the access at %0d of %0d offsets",
                   seen_count, MEET_OFFSETS));
    if (seen_count == 0 || seen_count == MEET_OFFSETS) fail("bench: the clear sweep did not reach both outcomes");
    begin
      bit ended;
      wait_slot_end(ended);
    end
    reg_write(ADDR_FLAGS, FLAG_ALL);
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  // Drives a strobe and a wrong channel-estimate write in every cycle from the
  // release of rst_n while slot_busy stays high. All of them must be dropped.
  task automatic strobe_while_leaving_reset(input logic [9:0] victim, output int cycles);
    cycles = 0;
    slot_strobe = 1'b1;
    che_we      = 1'b1;
    che_addr    = victim;
    che_data    = ~che_words[victim][31:0];
    forever begin
      @(posedge clk);
      #(DRIVE_SKEW);
      if (slot_busy !== 1'b1) break;
      cycles++;
      if (cycles > 100) begin
        fail("slot_busy stays high after the core reset");
        break;
      end
    end
    slot_strobe = 1'b0;
    che_we      = 1'b0;
  endtask

  task automatic test_reset_core();
    longint      slot_cycles;
    logic [31:0] value;
    logic [9:0]  victim;
    bit          done;
    int          busy_cycles;

    prepare_case("few");
    start_slot();

    // Reset in mid-traffic, with a register read in flight: once symbols flow,
    // or late in the samples if the engine sends nothing before taking them all.
    wait (symbol_count >= expected_count / 4 || sample_next >= SLOT_SAMPLES - 1000);
    note($sformatf("core reset at symbol %0d, sample %0d", symbol_count, sample_next));
    victim = used_che_address();
    fork
      begin
        reg_access(1'b0, ADDR_SCALE, 32'h0, 1'b0, value, done);
        if (!done) fail("register read across rst_n did not complete");
        else if (value !== SCALE_RESET) begin
          fail($sformatf("SCALE read across rst_n returned %08h, expected the reset value", value));
        end
      end
      begin
        #(3.0);
        slot_open = 1'b0;
        core_reset_pulse();
        strobe_while_leaving_reset(victim, busy_cycles);
      end
    join
    note($sformatf("slot_busy high for %0d cycles after rst_n rose", busy_cycles));

    // only the third cycle after the release is out of reset and busy
    if (busy_cycles != 2) fail($sformatf("slot_busy high in %0d cycles after rst_n rose, expected 3", busy_cycles + 1));

    // old samples drain, then a full slot on fresh configuration and estimates
    wait_drained();
    note($sformatf("%0d samples discarded", discard_count));
    reg_expect(ADDR_FLAGS, FLAG_STROBE_BUSY | FLAG_CHE_BUSY, "FLAGS after strobes and writes while leaving reset");
    reg_write(ADDR_FLAGS, FLAG_ALL);
    check_all_registers("after rst_n");
    reg_expect(ADDR_CYCLES, 32'h0, "CYCLES after rst_n");
    configure_case();
    load_channel();
    start_slot();
    finish_slot(slot_cycles);
    check_slot_registers(slot_cycles, expected_flags);

    // idle reset: a register access in its first cycle after, a strobe and a
    // channel-estimate write in cycles 1 and 2 (still in reset, no flag) and a
    // strobe in cycle 4, the first that can be accepted
    core_reset_pulse();
    fork
      begin
        reg_access(1'b0, ADDR_SCALE, 32'h0, 1'b1, value, done);
        if (!done) fail("register read in the first cycle after rst_n did not complete");
        else if (value !== SCALE_RESET) fail($sformatf("SCALE reads %08h after rst_n", value));
      end
      begin
        bit     accepted;
        longint at_cycle;
        slot_strobe = 1'b1;
        che_we      = 1'b1;
        che_addr    = victim;
        che_data    = ~che_words[victim][31:0];
        @(posedge clk);
        @(posedge clk);
        #(DRIVE_SKEW);
        slot_strobe = 1'b0;
        che_we      = 1'b0;
        pulse_strobe(accepted, at_cycle);
        if (!accepted) fail("strobe in the fourth cycle after rst_n rose was not accepted");
      end
    join
    reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after strobes and writes in the first two cycles after rst_n");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS in a slot started after rst_n");

    // abandon that slot
    core_reset_pulse();
    wait_clk(4);
    check_all_registers("after a reset in an idle slot");
    reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after a reset in an idle slot");
    reg_expect(ADDR_CYCLES, 32'h0, "CYCLES after an abandoned slot");
  endtask

  // ==========================================================================
  // Run: reset_reg
  // ==========================================================================

  task automatic test_reset_reg();
    longint      slot_cycles;
    logic [31:0] value;
    bit          done;
    bit          stop_traffic;
    int          accesses;

    prepare_case("few");
    start_slot();
    stop_traffic = 1'b0;
    accesses     = 0;
    fork
      // register traffic through the whole slot
      begin
        while (!stop_traffic) begin
          case (accesses % 4)
            0: reg_access(1'b0, ADDR_ID, 32'h0, 1'b0, value, done);
            1: reg_access(1'b1, ADDR_SIGMA2, 32'h0000_0123, 1'b0, value, done);
            2: reg_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, value, done);
            default: reg_access(1'b0, ADDR_CHIPS + 8'(accesses % 16), 32'h0, 1'b0, value, done);
          endcase
          if (done && accesses % 4 == 0 && value !== ID_VALUE) fail($sformatf("ID reads %08h", value));
          if (done && accesses % 4 == 2 && value[0] !== 1'b1) fail($sformatf("STATUS reads %08h in a slot", value));
          accesses++;
        end
      end
      begin
        wait (symbol_count >= expected_count / 3 || sample_next >= SLOT_SAMPLES - 1500);
        @(posedge reg_req);
        repeat (3) @(posedge clk);
        stop_traffic = 1'b1;
        note($sformatf("register reset at symbol %0d after %0d accesses", symbol_count, accesses));
        reg_reset_pulse();
      end
    join
    reg_access(1'b0, ADDR_ID, 32'h0, 1'b1, value, done);
    if (!done) fail("register read in the first cycle after reg_rst_n did not complete");
    else if (value !== ID_VALUE) fail($sformatf("ID reads %08h after reg_rst_n", value));
    if (sample_next >= SLOT_SAMPLES && symbol_count >= expected_count) begin
      fail("bench: the slot ended before the register reset");
    end
    finish_slot(slot_cycles);
    check_slot_registers(slot_cycles, expected_flags | FLAG_REG_BUSY);
    check_config_registers("after reg_rst_n in a slot");

    // a request raised during reg_rst_n and held through it is served once
    // the port has left reset
    request_through_reset(ADDR_CHIPS + 8'h3, 32'h1357_9BDF);
  endtask

  task automatic request_through_reset(input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk);
    #(RESET_SKEW);
    reg_rst_n = 1'b0;
    #(REG_PERIOD);
    reg_addr  = address;
    reg_we    = 1'b1;
    reg_wdata = data;
    reg_req   = 1'b1;
    #(reg_reset_minimum() - REG_PERIOD);
    reg_rst_n = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited <= REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited > REG_TIMEOUT) begin
      fail("request held through reg_rst_n was not served");
      reg_req = 1'b0;
      return;
    end
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge reg_clk);
    scramble_register_bus();
    shadow[address] = stored_value(address, data);
    reg_expect(address, shadow[address], "write held through reg_rst_n");
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================

  task automatic test_reset_both();
    longint      slot_cycles;
    logic [31:0] value;
    bit          done;

    prepare_case("few");
    start_slot();
    wait (symbol_count >= expected_count / 2 || sample_next >= SLOT_SAMPLES - 500);
    note($sformatf("both resets at symbol %0d, sample %0d", symbol_count, sample_next));
    slot_open = 1'b0;
    both_reset_pulse();
    reg_access(1'b0, ADDR_SCALE, 32'h0, 1'b1, value, done);
    if (!done) fail("register read in the first cycle after both resets did not complete");
    else if (value !== SCALE_RESET) fail($sformatf("SCALE reads %08h after both resets", value));
    wait_drained();
    check_all_registers("after both resets");
    reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after both resets");
    configure_case();
    load_channel();
    start_slot();
    finish_slot(slot_cycles);
    check_slot_registers(slot_cycles, expected_flags);
  endtask

  // ==========================================================================
  // Run: reset_regport
  // ==========================================================================

  localparam logic [7:0] SWEEP_TARGET = ADDR_CHIPS + 8'h5;
  logic [7:0] sweep_neighbours [7] = '{8'h14, 8'h17, 8'h11, 8'h1D, 8'h01, 8'h02, 8'h25};
  real        sweep_phases     [4] = '{0.1, 3.3, 6.5, 9.75};

  realtime ack_rise_time = 0.0;
  always @(posedge reg_ack) ack_rise_time = $realtime;

  // Clock cycles of an undisturbed access, from reg_req rising to reg_ack
  // falling. The sweep runs on for CLOSING_CYCLES more, while the request and
  // the acknowledge of the closing handshake are still crossing.
  localparam int CLOSING_CYCLES = 10;

  task automatic measure_access(input bit write, output int length);
    logic [31:0] value;
    bit          done;
    longint      first;
    fork
      reg_access(write, SWEEP_TARGET, shadow[SWEEP_TARGET], 1'b0, value, done);
      begin
        wait (reg_req === 1'b1);
        first = cycle;
        wait (reg_req === 1'b0);
        wait (reg_ack === 1'b0);
        length = int'(cycle - first);
      end
    join
  endtask

  task automatic sweep_trial(input bit core_reset, input bit write, input real phase, input int delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit          done;
    realtime     request_time;
    bit          acknowledged;
    string       where;
    string       reset_name;
    string       access_name;

    old_value = next_random(STREAM_TEST);
    new_value = next_random(STREAM_TEST);
    config_write(SWEEP_TARGET, old_value);
    align_reg_clk(phase);
    reset_name  = core_reset ? "core" : "register";
    access_name = write ? "write" : "read";
    where = $sformatf("%s reset in cycle %0d of a %s, phase %.2f ns", reset_name, delay, access_name, phase);

    fork
      reg_access(write, SWEEP_TARGET, new_value, 1'b0, value, done);
      begin
        wait (reg_req === 1'b1);
        request_time = $realtime;
        if (delay == 0) begin
          #(0.5);
        end else begin
          repeat (delay) @(posedge clk);
          #(RESET_SKEW);
        end
        acknowledged = ack_rise_time > request_time;
        if (core_reset) begin
          rst_n = 1'b0;
          #(core_reset_minimum());
          rst_n = 1'b1;
        end else begin
          reg_rst_n = 1'b0;
          #(reg_reset_minimum());
          reg_rst_n = 1'b1;
        end
      end
    join

    if (core_reset) begin
      // The access completes. If it was not acknowledged before the reset,
      // it is performed after it, on the reset registers.
      if (!done) fail($sformatf("%s: handshake did not complete", where));
      shadow_reset();
      if (write && !acknowledged) shadow[SWEEP_TARGET] = new_value;
      if (!write && done) begin
        logic [31:0] expected;
        expected = acknowledged ? old_value : reset_value(SWEEP_TARGET);
        if (value !== expected) fail($sformatf("%s: read returned %08h, expected %08h", where, value, expected));
      end
      reg_expect(SWEEP_TARGET, shadow[SWEEP_TARGET], where);
    end else begin
      // The write may or may not be done. The check reads at the release.
      if (done && write) shadow[SWEEP_TARGET] = new_value;
      if (done && !write && value !== old_value) begin
        fail($sformatf("%s: read returned %08h, expected %08h", where, value, old_value));
      end
      reg_access(1'b0, SWEEP_TARGET, 32'h0, 1'b1, value, done);
      if (!done) begin
        fail($sformatf("%s: access in the first cycle after the reset did not complete", where));
      end else if (value === new_value && write) begin
        shadow[SWEEP_TARGET] = new_value;
      end else if (value !== shadow[SWEEP_TARGET]) begin
        fail($sformatf("%s: target reads %08h, expected %08h or %08h", where, value, old_value, new_value));
      end
    end
    foreach (sweep_neighbours[i]) reg_expect(sweep_neighbours[i], shadow[sweep_neighbours[i]], where);
  endtask

  task automatic test_reset_regport();
    int length;
    int trials;
    trials = 0;
    for (int reset_kind = 0; reset_kind < 2; reset_kind++) begin
      for (int kind = 0; kind < 2; kind++) begin
        foreach (sweep_phases[p]) begin
          foreach (sweep_neighbours[i]) config_write(sweep_neighbours[i], next_random(STREAM_TEST));
          align_reg_clk(sweep_phases[p]);
          measure_access(kind == 1, length);
          for (int delay = 0; delay <= length + CLOSING_CYCLES; delay++) begin
            sweep_trial(reset_kind == 0, kind == 1, sweep_phases[p], delay);
            trials++;
          end
        end
        check_all_registers($sformatf("after the reset sweep %0d of kind %0d", reset_kind, kind));
      end
    end
    note($sformatf("%0d reset trials, access length %0d cycles", trials, length));
  endtask

  // ==========================================================================
  // Run: slots
  // ==========================================================================

  // Offsets of the sweep from the end of the slot. The access falls four
  // cycles after the aligned reg_clk edge, so the window holds two reads
  // before the end and two after the increment.
  localparam int SLOTS_SWEEP_FIRST = -5;
  localparam int SLOTS_SWEEP_LAST  = -1;

  logic [31:0] status_patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0010, 32'h0000_0020};

  longint empty_cycles;

  // STATUS against the given busy, field and stage, with SLOTS from the
  // completed slots, taken once the read has returned.
  task automatic expect_status(input logic [31:0] fields, input bit immediate, input string what);
    logic [31:0] value;
    bit          done;
    reg_access(1'b0, ADDR_STATUS, 32'h0, immediate, value, done);
    if (!done) fail($sformatf("%s: STATUS read did not complete", what));
    else if (value !== (fields | slots_field())) begin
      fail($sformatf("%s: STATUS reads %08h, expected %08h after %0d slots", what, value,
                     fields | slots_field(), slots_done));
    end
  endtask

  task automatic start_empty_slot();
    expected_count = 0;
    start_slot();
  endtask

  // A read whose request rises with the reg_clk edge MEET_PHASE after clk
  // edge target, so that its access falls a fixed number of cycles later.
  task automatic read_from_cycle(input logic [7:0] address, input longint target, output logic [31:0] value);
    realtime nominal;
    realtime goal;
    bit      done;
    if (cycle > target - 8) fail($sformatf("bench: read from cycle %0d asked for in cycle %0d", target, cycle));
    while (cycle < target - 8) @(negedge clk);
    @(posedge reg_clk);
    nominal     = $realtime + REG_PERIOD;
    goal        = clk_rise_time + real'(target - cycle) * clk_period + MEET_PHASE;
    reg_stretch = goal - nominal;
    reg_access(1'b0, address, 32'h0, 1'b0, value, done);
    if (!done) fail($sformatf("read of %02h from cycle %0d did not complete", address, target));
  endtask

  // A slot without codes and a read from offset cycles after its expected
  // end. The slot must take the length of the first one.
  task automatic empty_slot_with_read(input logic [7:0] address, input int offset, output logic [31:0] value);
    bit ended;
    start_empty_slot();
    fork
      wait_slot_end(ended);
      read_from_cycle(address, strobe_cycle + empty_cycles + offset, value);
    join
    if (ended && busy_fall_cycle - strobe_cycle != empty_cycles) begin
      fail($sformatf("bench: slot without codes ended %0d cycles after its strobe, the first after %0d",
                     busy_fall_cycle - strobe_cycle, empty_cycles));
    end
  endtask

  task automatic test_slots();
    logic [31:0] value;
    logic [31:0] cycles_seen;
    bit          ended;
    bit          done;
    bit          accepted;
    longint      at_cycle;
    int          phase;
    int          phase_count [3];

    load_case("few");
    reg_expect(ADDR_ID, ID_VALUE, "ID");

    // rst_n alone, a read in its first cycle after
    core_reset_pulse();
    expect_status(32'h0, 1'b1, "first cycle after rst_n");
    wait_clk(8);

    // first slot without codes, its length for the later ones
    config_write(ADDR_CODE_EN, 32'h0);
    start_empty_slot();
    expect_status(32'h1, 1'b0, "first slot");
    wait_slot_end(ended);
    empty_cycles = busy_fall_cycle - strobe_cycle;
    note($sformatf("slot without codes ends %0d cycles after its strobe", empty_cycles));
    expect_status(32'h2, 1'b0, "after the first slot");
    reg_expect(ADDR_CYCLES, 32'(empty_cycles - 1), "CYCLES after the first slot");

    // Five slots, the last four each strobed in the first cycle in which
    // slot_busy is low. SLOTS reads 1, 2, 3, 0 and 1 in them and 2 after.
    for (int slot = 2; slot <= 6; slot++) begin
      string where;
      where = $sformatf("slot %0d", slot);
      if (slot == 2) begin
        start_empty_slot();
        expect_status(32'h1, 1'b0, where);
        continue;
      end
      while (cycle < strobe_cycle + empty_cycles - 1) @(negedge clk);
      if (slot_busy !== 1'b1 || slot_samples != SLOT_SAMPLES) begin
        fail($sformatf("bench: %s: previous slot not in its last cycle (busy %b, %0d samples)",
                       where, slot_busy, slot_samples));
      end
      slot_open = 1'b0;
      arm_slot();
      expected_count = 0;
      drive_strobe(1'b1);
      @(negedge clk);
      at_cycle = cycle;
      if (slot_busy !== 1'b0) fail($sformatf("%s: slot_busy high in the strobe's cycle", where));
      drive_strobe(1'b0);
      accepted = slot_busy === 1'b1;
      if (!accepted) begin
        fail($sformatf("%s: strobe in the first idle cycle was not accepted", where));
        break;
      end
      strobe_cycle = at_cycle;
      slot_open    = 1'b1;
      expect_status(32'h1, 1'b0, where);
      reg_expect(ADDR_CYCLES, 32'(empty_cycles - 1), $sformatf("%s: CYCLES", where));
    end
    wait_slot_end(ended);
    expect_status(32'h2, 1'b0, "after the back-to-back slots");

    // writes leave SLOTS alone: STATUS itself, a clearing write to FLAGS and
    // a write to every address
    foreach (status_patterns[i]) begin
      reg_write(ADDR_STATUS, status_patterns[i]);
      expect_status(32'h2, 1'b0, $sformatf("after writing %08h to STATUS", status_patterns[i]));
    end
    reg_write(ADDR_FLAGS, FLAG_ALL);
    expect_status(32'h2, 1'b0, "after a clearing write to FLAGS");
    for (int address = 0; address < 256; address++) begin
      if (is_config(8'(address))) config_write(8'(address), 32'hFFFF_FFFF);
      else reg_write(8'(address), 32'hFFFF_FFFF);
    end
    expect_status(32'h2, 1'b0, "after a write to every address");
    config_write(ADDR_CODE_EN, 32'h0);

    // Writes while busy, then reg_rst_n alone over the end of the slot with a
    // STATUS read in flight. The slot is counted.
    start_empty_slot();
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_FLAGS, FLAG_ALL);
    expect_status(32'h1, 1'b0, "after writes to STATUS and FLAGS while busy");
    reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after writes to STATUS and FLAGS while busy");
    fork
      wait_slot_end(ended);
      begin
        while (cycle < strobe_cycle + empty_cycles - 4) @(negedge clk);
        reg_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, value, done);
      end
      begin
        @(posedge reg_req);
        reg_reset_pulse();
        if (!(slot_done_cycle > strobe_cycle)) fail("bench: the slot did not end during reg_rst_n");
        expect_status(32'h2, 1'b1, "first cycle after reg_rst_n over the end of a slot");
      end
    join

    // rst_n alone in mid-slot with a STATUS read in flight. The read is
    // performed after the reset, maybe while slot_busy is still high.
    start_empty_slot();
    wait_clk(2000);
    fork
      begin
        reg_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, value, done);
        if (!done) fail("STATUS read across rst_n did not complete");
        else if ((value & ~32'h1) !== 32'h0) fail($sformatf("STATUS read across rst_n returned %08h", value));
      end
      begin
        @(posedge reg_req);
        slot_open = 1'b0;
        core_reset_pulse();
      end
    join
    wait_drained();
    expect_status(32'h0, 1'b0, "after rst_n in a slot");
    reg_expect(ADDR_CYCLES, 32'h0, "CYCLES after rst_n in a slot");

    // A read against the increment, swept over the end of the slot a cycle
    // at a time, in pairs started at the same cycle: CYCLES over the first
    // slot after rst_n (0 to its length), STATUS over the next (SLOTS 1 to
    // 2). Reads go from busy with the old count to idle with the old count,
    // in exactly one cycle, to idle with the new count, and CYCLES changes
    // with SLOTS.
    phase = 0;
    foreach (phase_count[i]) phase_count[i] = 0;
    for (int offset = SLOTS_SWEEP_FIRST; offset <= SLOTS_SWEEP_LAST; offset++) begin
      int    seen;
      string where;
      where = $sformatf("read %0d cycles from the end of the slot", offset);
      core_reset_pulse();
      wait_clk(4);
      config_write(ADDR_CODE_EN, 32'h0);
      empty_slot_with_read(ADDR_CYCLES, offset, cycles_seen);
      empty_slot_with_read(ADDR_STATUS, offset, value);
      note($sformatf("%s: CYCLES %08h, STATUS %08h", where, cycles_seen, value));
      case (value)
        32'h13:  seen = 0;
        32'h12:  seen = 1;
        32'h22:  seen = 2;
        default: seen = -1;
      endcase
      if (seen < 0) begin
        fail($sformatf("%s: STATUS reads %08h, expected 00000013, 00000012 or 00000022", where, value));
        continue;
      end
      if (seen < phase) fail($sformatf("%s: STATUS reads %08h after a later value", where, value));
      if (cycles_seen !== ((seen == 2) ? 32'(empty_cycles - 1) : 32'h0)) begin
        fail($sformatf("%s: CYCLES reads %08h where STATUS reads %08h", where, cycles_seen, value));
      end
      phase = seen;
      phase_count[seen]++;
    end
    note($sformatf("reads against the increment: %0d busy, %0d idle with the old count, %0d with the new",
                   phase_count[0], phase_count[1], phase_count[2]));
    if (phase_count[1] != 1) begin
      fail($sformatf("SLOTS changed %0d cycles after slot_busy fell, expected 1", phase_count[1]));
    end
    if (phase_count[0] == 0 || phase_count[2] == 0) fail("bench: the sweep did not reach both sides of the end");

    // both resets, a read in the first cycle after
    both_reset_pulse();
    expect_status(32'h0, 1'b1, "first cycle after both resets");
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  realtime watchdog_limit = 1.0e6;

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog: run still going at %0t ns (limit %0t ns)", $realtime, watchdog_limit));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = (seed * 32'h9E37_79B9) ^ (32'(stream + 1) * 32'h85EB_CA6B);
      if (random_state[stream] == 0) random_state[stream] = 32'h1;
      repeat (8) void'(next_random(stream));
    end
    for (int i = 0; i < SLOT_SAMPLES; i++) tag_fault[i] = 1'b0;
    shadow_reset();
    note($sformatf("seed %0d, clk period %.3f ns", seed, clk_period));

    case (test_name)
      "workload": begin
        watchdog_limit = 4.0e6;
        power_on_reset(1'b0);
        run_case("workload", 0, 0, 1'b1);
      end
      "c8", "zf": begin
        watchdog_limit = 4.0e6;
        power_on_reset(1'b0);
        run_case(test_name, 0, 0, 1'b0);
        if (test_name == "zf") run_case("rail16", 0, 0, 1'b1);
      end
      "clip": begin
        watchdog_limit = 4.0e6;
        power_on_reset(1'b0);
        run_case("clip", 0, 0, 1'b0);
        reg_write(ADDR_FLAGS, FLAG_ALL);
        run_case("rail", 0, 0, 1'b0);
        reg_write(ADDR_FLAGS, FLAG_ALL);
        run_case("rail_return", 0, 0, 1'b0);
      end
      "few": begin
        watchdog_limit = 4.0e6;
        power_on_reset(1'b0);
        run_case("few", 0, 0, 1'b0);
        run_moved_case("few", 16'h6100);
      end
      "stalls": begin
        string name;
        name = "workload";
        void'($value$plusargs("case=%s", name));
        watchdog_limit = 8.0e6;
        power_on_reset(1'b0);
        run_case(name, 40, 50, 1'b0);
        foreach (rhythm_periods[i]) begin
          run_rhythm_slot(1'b1, rhythm_periods[i], rhythm_phases[i]);
          run_rhythm_slot(1'b0, rhythm_periods[i], rhythm_phases[i]);
        end
      end
      "case": begin
        string name;
        watchdog_limit = 4.0e6;
        power_on_reset(1'b0);
        if ($value$plusargs("case=%s", name)) run_case(name, 0, 0, 1'b0);
        else fail("run case needs +case=NAME");
      end
      "regs": begin
        watchdog_limit = 6.0e6;
        power_on_reset(1'b0);
        test_regs();
        test_slots();
      end
      "slots": begin
        watchdog_limit = 4.0e6;
        power_on_reset(1'b0);
        test_slots();
      end
      "busy": begin
        watchdog_limit = 4.0e6;
        power_on_reset(1'b0);
        test_busy();
      end
      "reset_core": begin
        watchdog_limit = 4.0e6;
        power_on_reset(1'b0);
        test_reset_core();
      end
      "reset_reg": begin
        watchdog_limit = 4.0e6;
        power_on_reset(1'b0);
        test_reset_reg();
      end
      "reset_both": begin
        watchdog_limit = 4.0e6;
        power_on_reset(1'b1);
        test_reset_both();
      end
      "reset_regport": begin
        watchdog_limit = 8.0e6;
        power_on_reset(1'b0);
        test_reset_regport();
      end
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    wait_clk(4);
    finish_run();
  end

endmodule
