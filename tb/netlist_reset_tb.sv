// ============================================================================
// netlist_reset_tb.sv: outputs, registers and SRAM selects through each reset
// ============================================================================

`timescale 1ns/1ps

module netlist_reset_tb;

  localparam int  OUTPUTS        = 4;
  localparam int  SETTLE_CYCLES  = 32;
  localparam int  ACK_TIMEOUT    = 40;
  localparam real DRIVE_SKEW     = 1.0;
  localparam real RUN_LIMIT      = 40000.0;
  localparam int  SRAM_PORTS     = 20;
  localparam int  PROBE_MESSAGES = 10;

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h01;
  localparam logic [7:0] ADDR_SIGMA2  = 8'h02;
  localparam logic [7:0] ADDR_CODE_EN = 8'h03;
  localparam logic [7:0] ADDR_SCALE   = 8'h04;
  localparam logic [7:0] ADDR_STATUS  = 8'h05;
  localparam logic [7:0] ADDR_FLAGS   = 8'h06;
  localparam logic [7:0] ADDR_CYCLES  = 8'h07;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // The resets start unknown and fall at time 0, so that every flop with a
  // reset sees an edge on it.
  logic        clk         = 1'b0;
  logic        rst_n;
  logic        reg_clk     = 1'b0;
  logic        reg_rst_n;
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
  logic        sym_ready   = 1'b1;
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
  // Clocks
  // ==========================================================================

  real clk_period = 12.8;
  real reg_period = 20.0;
  real reg_offset = 3.3;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("reg_offset_ns=%f", reg_offset));
  end

  initial begin
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(reg_offset);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Reset cases
  // ==========================================================================

  // Power-up asserts both resets. Each later case asserts one reset alone,
  // with the other held released.
  localparam int CASES          = 3;
  localparam int POWER_UP       = 0;
  localparam int CORE_ALONE     = 1;
  localparam int REGISTER_ALONE = 2;

  string case_names    [CASES] = '{"power_up", "core_alone", "register_alone"};
  string case_resets   [CASES] = '{"both", "rst_n", "reg_rst_n"};
  int    case_samples  [CASES] = '{0, 0, 0};
  int    case_in_reset [CASES] = '{0, 0, 0};
  int    case_reads    [CASES] = '{0, 0, 0};
  int    case_errors   [CASES] = '{0, 0, 0};
  bit    case_done     [CASES] = '{1'b0, 1'b0, 1'b0};
  bit    case_rst_n    [CASES] = '{1'b1, 1'b1, 1'b0};
  int    current_case  = POWER_UP;

  int    errors        = 0;

  // SRAM pins already reported in the case, and how many
  bit    probe_reported [string];
  int    probe_messages = 0;

  task automatic fail(input string message);
    errors++;
    case_errors[current_case]++;
    $display("%.1f ns: %s: %s", $realtime, case_names[current_case], message);
  endtask

  // ==========================================================================
  // Control outputs and their checks
  // ==========================================================================

  // Index of each output in the tables below
  localparam int SMP_READY = 0;
  localparam int SLOT_BUSY = 1;
  localparam int SYM_VALID = 2;
  localparam int REG_ACK   = 3;

  string names        [OUTPUTS] = '{"smp_ready", "slot_busy", "sym_valid", "reg_ack"};
  logic  reset_values [OUTPUTS] = '{1'b0, 1'b1, 1'b0, 1'b0};
  int    samples      [OUTPUTS] = '{0, 0, 0, 0};
  int    in_reset     [OUTPUTS] = '{0, 0, 0, 0};
  int    wrong_reset  [OUTPUTS] = '{0, 0, 0, 0};
  int    wrong_after  [OUTPUTS] = '{0, 0, 0, 0};
  int    unknown      [OUTPUTS] = '{0, 0, 0, 0};
  bit    reported     [OUTPUTS] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // Rising edges since each reset was last released: clk after rst_n
  // (core_edges), reg_clk after rst_n (core_reg_edges) and reg_clk after
  // reg_rst_n (port_edges)
  int    core_edges     = 0;
  int    core_reg_edges = 0;
  int    port_edges     = 0;

  // What reg_ack must show outside reg_rst_n
  typedef enum int {
    ACK_LOW,
    ACK_HIGH,
    ACK_FREE,
    ACK_AFTER_CORE,
    ACK_AFTER_PORT
  } ack_rule_t;

  ack_rule_t   ack_rule      = ACK_LOW;
  bit          rdata_checked = 1'b0;
  logic [31:0] rdata_held    = '0;
  int          rdata_wrong   = 0;

  // One sample of an output at the falling edge of its clock. In reset the
  // output must hold its reset value, and after it the expected value, which
  // is x where any known value is allowed.
  task automatic sample(input int index, input logic value, input bit asserted, input logic expected);
    if (asserted) expected = reset_values[index];
    samples[index]++;
    case_samples[current_case]++;
    if (asserted) begin
      in_reset[index]++;
      case_in_reset[current_case]++;
    end
    if ($isunknown(value)) begin
      unknown[index]++;
      report(index, $sformatf("%s is %b", names[index], value));
    end else if (!$isunknown(expected) && value !== expected) begin
      if (asserted) begin
        wrong_reset[index]++;
        report(index, $sformatf("%s is %b in reset, expected %b", names[index], value, expected));
      end else begin
        wrong_after[index]++;
        report(index, $sformatf("%s is %b outside its reset, expected %b", names[index], value, expected));
      end
    end
  endtask

  // Every wrong sample counts, and the first of each output in a case is printed.
  task automatic report(input int index, input string message);
    if (!reported[index]) fail(message);
    else begin
      errors++;
      case_errors[current_case]++;
    end
    reported[index] = 1'b1;
  endtask

  task automatic begin_case(input int index);
    current_case = index;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) reported[output_index] = 1'b0;
    rdata_wrong = 0;
    probe_reported.delete();
    probe_messages = 0;
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) core_edges = 0;
    else if (core_edges < 1000000) core_edges++;
  end

  always @(posedge reg_clk) begin
    if (rst_n !== 1'b1) core_reg_edges = 0;
    else if (core_reg_edges < 1000000) core_reg_edges++;
    if (reg_rst_n !== 1'b1) port_edges = 0;
    else if (port_edges < 1000000) port_edges++;
  end

  // slot_busy falls just after the third clk edge after rst_n rises, and
  // smp_ready rises with it (the interface, section 9.2). While rst_n stays
  // released they keep their idle values, whatever reg_rst_n does.
  always @(negedge clk) begin
    bit asserted;
    asserted = rst_n !== 1'b1;
    sample(SLOT_BUSY, slot_busy, asserted, logic'(core_edges < 3));
    sample(SMP_READY, smp_ready, asserted, logic'(core_edges >= 3));
    sample(SYM_VALID, sym_valid, asserted, 1'b0);
  end

  // No request is acknowledged before the second reg_clk edge after rst_n
  // rises, nor loaded before the third after reg_rst_n rises.
  always @(negedge reg_clk) begin
    bit   asserted;
    logic expected;
    asserted = reg_rst_n !== 1'b1;
    case (ack_rule)
      ACK_LOW:        expected = 1'b0;
      ACK_HIGH:       expected = 1'b1;
      ACK_AFTER_CORE: expected = (rst_n !== 1'b1 || core_reg_edges < 2) ? 1'b0 : 1'bx;
      ACK_AFTER_PORT: expected = (port_edges < 3) ? 1'b0 : 1'bx;
      default:        expected = 1'bx;
    endcase
    sample(REG_ACK, reg_ack, asserted, expected);
    if (rdata_checked && reg_rdata !== rdata_held) begin
      rdata_wrong++;
      if (rdata_wrong == 1) fail($sformatf("reg_rdata is %h, expected it held at %h", reg_rdata, rdata_held));
      else begin
        errors++;
        case_errors[current_case]++;
      end
    end
  end

  // ==========================================================================
  // SRAM chip selects and clock gate enables
  // ==========================================================================

  // Per case: falling clk edges sampled, those of them in rst_n, and the
  // pin samples found unknown or selected in rst_n
  int case_probe_samples  [CASES] = '{0, 0, 0};
  int case_probe_in_reset [CASES] = '{0, 0, 0};
  int case_select_unknown [CASES] = '{0, 0, 0};
  int case_select_wrong   [CASES] = '{0, 0, 0};
  int case_enable_unknown [CASES] = '{0, 0, 0};

  // Rising clk edges since rst_n was last asserted. The checks start at the
  // second of them in the power-up reset and run to the end.
  int reset_edges   = 0;
  bit probes_armed  = 1'b0;
  bit probes_select = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (reset_edges < 1000000) reset_edges++;
      if (reset_edges >= 2) probes_armed = 1'b1;
    end else begin
      reset_edges = 0;
    end
  end

  // The first wrong sample of each pin in a case is printed, up to
  // PROBE_MESSAGES pins, and every wrong sample counts.
  task automatic probe_failure(input string pin, input string message);
    if (!probe_reported.exists(pin) && probe_messages < PROBE_MESSAGES) begin
      probe_reported[pin] = 1'b1;
      probe_messages++;
      fail(message);
    end else begin
      errors++;
      case_errors[current_case]++;
    end
  endtask

  task automatic check_chip_select(input string pin, input logic value);
    if ($isunknown(value)) begin
      case_select_unknown[current_case]++;
      probe_failure(pin, $sformatf("chip select %s is %b", pin, value));
    end else if (probes_select && value !== 1'b1) begin
      case_select_wrong[current_case]++;
      probe_failure(pin, $sformatf("chip select %s is %b in rst_n, expected 1", pin, value));
    end
  endtask

  task automatic check_gate_enable(input string pin, input logic value);
    if ($isunknown(value)) begin
      case_enable_unknown[current_case]++;
      probe_failure(pin, $sformatf("gate enable %s is %b", pin, value));
    end
  endtask

  // The script writes this file from the netlist: CHIP_SELECTS and
  // GATE_ENABLES, and sample_probes, which calls the checks above on the
  // csb0 and csb1 pins of every SRAM macro and the GATE pin of every clock
  // gate cell, each by its hierarchical name.
  `include "netlist_reset_probes.svh"

  always @(negedge clk) begin
    if (probes_armed) begin
      probes_select = rst_n !== 1'b1 && reset_edges >= 2;
      case_probe_samples[current_case]++;
      if (probes_select) case_probe_in_reset[current_case]++;
      sample_probes();
    end
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  task automatic raise_request(input logic [7:0] address, input logic write, input logic [31:0] data);
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    reg_addr  = address;
    reg_we    = write;
    reg_wdata = data;
    reg_req   = 1'b1;
  endtask

  task automatic wait_ack(input string name, output bit acknowledged);
    int waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    acknowledged = reg_ack === 1'b1;
    if (!acknowledged) fail($sformatf("%s: no reg_ack after %0d reg_clk cycles", name, waited));
  endtask

  task automatic close_request(input string name);
    int waited = 0;
    @(posedge reg_clk);
    #(DRIVE_SKEW);
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack stays high", name));
  endtask

  task automatic check_read(input string name, input logic [31:0] expected);
    case_reads[current_case]++;
    if (reg_rdata !== expected) begin
      fail($sformatf("read of %s gives %h, expected %h", name, reg_rdata, expected));
    end else begin
      $display("%.1f ns: %s: read of %s gives %h", $realtime, case_names[current_case], name, reg_rdata);
    end
  endtask

  // A read with keep set leaves its request high for the case to close.
  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string name,
                             input bit keep = 1'b0);
    bit acknowledged;
    ack_rule = ACK_FREE;
    raise_request(address, 1'b0, '0);
    wait_ack($sformatf("read of %s", name), acknowledged);
    if (acknowledged) check_read(name, expected);
    if (!keep) begin
      close_request($sformatf("read of %s", name));
      ack_rule = ACK_LOW;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input string name);
    bit acknowledged;
    ack_rule = ACK_FREE;
    raise_request(address, 1'b1, data);
    wait_ack($sformatf("write of %s", name), acknowledged);
    close_request($sformatf("write of %s", name));
    ack_rule = ACK_LOW;
  endtask

  // Register values, in the order of the addresses 0 to 7
  typedef logic [31:0] register_set_t [8];

  localparam register_set_t RESET_VALUES = '{
    32'h4A44_0101, 32'h0000_0004, 32'h0000_0000, 32'h0000_FFFF,
    32'h000E_0211, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};

  string register_names [8] = '{"ID", "CTRL", "SIGMA2", "CODE_EN", "SCALE", "STATUS", "FLAGS", "CYCLES"};

  // Only the RW* registers (CTRL, SIGMA2, CODE_EN, SCALE) are written. The
  // values hold no field bit outside its field, no C below 4 and no S_Z
  // above 16, so they read back as written.
  task automatic write_registers(input register_set_t values);
    for (int address = ADDR_CTRL; address <= ADDR_SCALE; address++) begin
      write_register(8'(address), values[address], register_names[address]);
    end
  endtask

  task automatic read_registers(input register_set_t values);
    for (int address = ADDR_ID; address <= ADDR_CYCLES; address++) begin
      read_expect(8'(address), values[address], register_names[address]);
    end
  endtask

  // STATUS.SLOTS after a reset. No slot runs in this bench, so the count
  // must be a known 0 after either reset.
  task automatic check_slots(input string name);
    bit acknowledged;
    ack_rule = ACK_FREE;
    raise_request(ADDR_STATUS, 1'b0, '0);
    wait_ack($sformatf("read of STATUS %s", name), acknowledged);
    if (acknowledged) begin
      case_reads[current_case]++;
      if (reg_rdata[5:4] !== 2'b00) fail($sformatf("STATUS.SLOTS is %b %s, expected 00", reg_rdata[5:4], name));
    end
    close_request($sformatf("read of STATUS %s", name));
    ack_rule = ACK_LOW;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is released just after the first falling edge of its clock
  // once its minimum length (the interface, section 9.3) has passed, so that
  // it rises clear of a rising edge and of the samples.
  realtime core_minimum;
  realtime reg_minimum;

  task automatic pulse_core_reset();
    @(negedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b0;
    $display("%.1f ns: %s: rst_n asserted", $realtime, case_names[current_case]);
    #(core_minimum);
    @(negedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b1;
    $display("%.1f ns: %s: rst_n released", $realtime, case_names[current_case]);
  endtask

  task automatic pulse_register_reset();
    @(negedge reg_clk);
    #(DRIVE_SKEW);
    reg_rst_n = 1'b0;
    $display("%.1f ns: %s: reg_rst_n asserted", $realtime, case_names[current_case]);

    // reg_ack is cleared at once, before the next reg_clk edge
    #(reg_period / 4.0);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b before the first reg_clk edge in reg_rst_n", reg_ack));

    #(reg_minimum - reg_period / 4.0);
    @(negedge reg_clk);
    #(DRIVE_SKEW);
    reg_rst_n = 1'b1;
    $display("%.1f ns: %s: reg_rst_n released", $realtime, case_names[current_case]);
  endtask

  task automatic settle();
    while (core_edges < SETTLE_CYCLES) @(negedge clk);
    repeat (4) @(posedge reg_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Values written before each reset alone, none of them a reset value
  localparam register_set_t CORE_WRITTEN = '{
    32'h4A44_0101, 32'h0000_0006, 32'h0000_1234, 32'h0000_00A5,
    32'h0008_0305, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};

  localparam register_set_t PORT_WRITTEN = '{
    32'h4A44_0101, 32'h0000_0005, 32'h0000_0ABC, 32'h0000_5A00,
    32'h0010_0407, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};

  initial begin
    core_minimum = (4.0 * clk_period > 3.0 * reg_period) ? 4.0 * clk_period : 3.0 * reg_period;
    reg_minimum  = 4.0 * reg_period;

    // Power-up: both resets from time 0
    begin_case(POWER_UP);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        #(core_minimum);
        @(negedge clk);
        #(DRIVE_SKEW);
        rst_n = 1'b1;
        $display("%.1f ns: power_up: rst_n released", $realtime);
      end
      begin
        #(reg_minimum);
        @(negedge reg_clk);
        #(DRIVE_SKEW);
        reg_rst_n = 1'b1;
        $display("%.1f ns: power_up: reg_rst_n released", $realtime);
      end
    join
    settle();
    check_slots("after power-up");
    read_registers(RESET_VALUES);
    case_done[POWER_UP] = 1'b1;

    // rst_n alone resets the registers and the core's outputs, and keeps
    // the register port's handshake, here an acknowledged read held open.
    begin_case(CORE_ALONE);
    write_registers(CORE_WRITTEN);
    read_registers(CORE_WRITTEN);
    read_expect(ADDR_CTRL, CORE_WRITTEN[ADDR_CTRL], "CTRL", 1'b1);
    ack_rule      = ACK_HIGH;
    rdata_held    = CORE_WRITTEN[ADDR_CTRL];
    rdata_checked = 1'b1;
    pulse_core_reset();
    settle();
    ack_rule = ACK_FREE;
    close_request("read of CTRL held through rst_n");
    rdata_checked = 1'b0;
    ack_rule      = ACK_LOW;
    check_slots("after rst_n");
    read_registers(RESET_VALUES);

    // A request raised in rst_n waits, and is performed on the reset value
    // once the core has left reset.
    write_register(ADDR_CTRL, CORE_WRITTEN[ADDR_CTRL], "CTRL");
    fork
      pulse_core_reset();
      begin
        bit acknowledged;
        @(negedge rst_n);
        ack_rule = ACK_AFTER_CORE;
        raise_request(ADDR_CTRL, 1'b0, '0);
        wait_ack("read of CTRL raised in rst_n", acknowledged);
        if (acknowledged) check_read("CTRL, raised in rst_n", RESET_VALUES[ADDR_CTRL]);
      end
    join
    ack_rule = ACK_FREE;
    close_request("read of CTRL raised in rst_n");
    ack_rule = ACK_LOW;
    settle();
    check_slots("after a second rst_n");
    case_done[CORE_ALONE] = 1'b1;

    // reg_rst_n alone clears reg_ack at once and keeps the registers, the
    // read data and the core's outputs. The request held through it is a new
    // request after it.
    begin_case(REGISTER_ALONE);
    write_registers(PORT_WRITTEN);
    read_expect(ADDR_SIGMA2, PORT_WRITTEN[ADDR_SIGMA2], "SIGMA2", 1'b1);
    rdata_held    = PORT_WRITTEN[ADDR_SIGMA2];
    rdata_checked = 1'b1;
    fork
      pulse_register_reset();
      begin
        bit acknowledged;
        @(negedge reg_rst_n);
        ack_rule = ACK_AFTER_PORT;
        @(posedge reg_rst_n);
        wait_ack("read of SIGMA2 held through reg_rst_n", acknowledged);
        if (acknowledged) check_read("SIGMA2, held through reg_rst_n", PORT_WRITTEN[ADDR_SIGMA2]);
      end
    join
    ack_rule = ACK_FREE;
    close_request("read of SIGMA2 held through reg_rst_n");
    rdata_checked = 1'b0;
    ack_rule      = ACK_LOW;
    check_slots("after reg_rst_n");
    read_registers(PORT_WRITTEN);
    case_done[REGISTER_ALONE] = 1'b1;

    repeat (4) @(posedge reg_clk);
    finish_run(1'b0);
  end

  initial begin
    #(RUN_LIMIT);
    finish_run(1'b1);
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish_run(input bit timed_out);
    int failed             = 0;
    int failed_cases       = 0;
    int failed_probe_cases = 0;
    bit probes_found;
    for (int index = 0; index < OUTPUTS; index++) begin
      bit good;
      good = samples[index] > 0 && in_reset[index] > 0 && unknown[index] == 0 &&
             wrong_reset[index] == 0 && wrong_after[index] == 0;
      if (!good) failed++;
      $display("OUTPUT %s reset %b samples %0d in_reset %0d unknown %0d wrong_in_reset %0d wrong_after %0d %s",
               names[index], reset_values[index], samples[index], in_reset[index], unknown[index],
               wrong_reset[index], wrong_after[index], good ? "pass" : "FAIL");
    end
    for (int index = 0; index < CASES; index++) begin
      bit good;
      good = case_done[index] && case_in_reset[index] > 0 && case_reads[index] > 0 &&
             case_errors[index] == 0;
      if (!good) failed_cases++;
      $display("CASE %s resets %s samples %0d in_reset %0d reads %0d errors %0d %s",
               case_names[index], case_resets[index], case_samples[index], case_in_reset[index],
               case_reads[index], case_errors[index],
               good ? "pass" : (case_done[index] ? "FAIL" : "FAIL-not-finished"));
    end

    // A check that finds none of its pins fails.
    probes_found = CHIP_SELECTS == SRAM_PORTS && GATE_ENABLES > 0;
    if (!probes_found) begin
      $display("%.1f ns: netlist: %0d chip selects and %0d gate enables watched, expected %0d and at least 1",
               $realtime, CHIP_SELECTS, GATE_ENABLES, SRAM_PORTS);
    end
    for (int index = 0; index < CASES; index++) begin
      bit good;
      good = probes_found && case_done[index] && case_probe_samples[index] > 0 &&
             (case_probe_in_reset[index] > 0 || !case_rst_n[index]) &&
             case_select_unknown[index] == 0 && case_select_wrong[index] == 0 &&
             case_enable_unknown[index] == 0;
      if (!good) failed_probe_cases++;
      $display("PROBES %s chip_selects %0d gate_enables %0d samples %0d in_reset %0d unknown_select %0d wrong_select %0d unknown_enable %0d %s",
               case_names[index], CHIP_SELECTS, GATE_ENABLES, case_probe_samples[index],
               case_probe_in_reset[index], case_select_unknown[index], case_select_wrong[index],
               case_enable_unknown[index], good ? "pass" : "FAIL");
    end

    if (timed_out) $display("RESET FAIL: time-out at %.1f ns", $realtime);
    else if (failed == 0 && failed_cases == 0 && failed_probe_cases == 0 && errors == 0) $display("RESET PASS");
    else $display("RESET FAIL: %0d outputs, %0d cases, %0d probe cases, %0d errors", failed, failed_cases,
                  failed_probe_cases, errors);
    $finish;
  endtask

endmodule
