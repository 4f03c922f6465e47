// ============================================================================
// jd_registers.sv: configuration and status registers
// ============================================================================

module jd_registers (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req_to_core,
  input  logic              hold_we,
  input  logic [7:0]        hold_addr,
  input  logic [31:0]       hold_wdata,
  output logic              ack_core,
  output logic [31:0]       core_rdata,

  input  logic              slot_busy,
  input  logic              status_busy,
  input  logic              status_field,
  input  logic [1:0]        status_stage,
  input  logic              slot_done,
  input  logic [31:0]       slot_cycles,

  input  logic              ev_tag_err,
  input  logic              ev_che_busy,
  input  logic              ev_strobe_busy,
  input  logic              ev_strobe_drain,
  input  logic              ev_pivot_clip,

  output logic [3:0]        cfg_c,
  output logic [14:0]       cfg_sigma2,
  output logic [15:0]       cfg_code_en,
  output logic [4:0]        cfg_s_t,
  output logic [4:0]        cfg_s_y,
  output logic [4:0]        cfg_s_z,
  output logic [15:0][31:0] cfg_chips,
  output logic [15:0][2:0]  cfg_user
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_CTRL    = 8'h01;
  localparam logic [7:0]  ADDR_SIGMA2  = 8'h02;
  localparam logic [7:0]  ADDR_CODE_EN = 8'h03;
  localparam logic [7:0]  ADDR_SCALE   = 8'h04;
  localparam logic [7:0]  ADDR_STATUS  = 8'h05;
  localparam logic [7:0]  ADDR_FLAGS   = 8'h06;
  localparam logic [7:0]  ADDR_CYCLES  = 8'h07;
  localparam logic [3:0]  PAGE_CHIPS   = 4'h1;
  localparam logic [3:0]  PAGE_USER    = 4'h2;

  localparam logic [31:0] ID_VALUE     = 32'h4A44_0101;

  localparam int FLAG_TAG_ERR      = 0;
  localparam int FLAG_CHE_BUSY     = 1;
  localparam int FLAG_STROBE_BUSY  = 2;
  localparam int FLAG_REG_BUSY     = 3;
  localparam int FLAG_STROBE_DRAIN = 4;
  localparam int FLAG_PIVOT_CLIP   = 5;

  // ==========================================================================
  // Request from the register clock
  // ==========================================================================

  logic req_sync;
  logic ack_q;
  logic access;

  jd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_to_core),
    .q     (req_sync)
  );

  // ack_q doubles as the previous request level, so each request is served once.
  assign access = req_sync & ~ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_sync;
    end
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic       write;
  logic       on_page_chips;
  logic       on_page_user;
  logic       config_target;
  logic       config_write;
  logic       config_dropped;
  logic [3:0] index;

  assign write         = access & hold_we;
  assign index         = hold_addr[3:0];
  assign on_page_chips = hold_addr[7:4] == PAGE_CHIPS;
  assign on_page_user  = hold_addr[7:4] == PAGE_USER;

  assign config_target = (hold_addr == ADDR_CTRL)
                       | (hold_addr == ADDR_SIGMA2)
                       | (hold_addr == ADDR_CODE_EN)
                       | (hold_addr == ADDR_SCALE)
                       | on_page_chips
                       | on_page_user;

  assign config_write   = write & config_target & ~slot_busy;
  assign config_dropped = write & config_target & slot_busy;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [3:0]        c_q;
  logic [14:0]       sigma2_q;
  logic [15:0]       code_en_q;
  logic [4:0]        s_t_q;
  logic [4:0]        s_y_q;
  logic [4:0]        s_z_q;
  logic [15:0][31:0] chips_q;
  logic [15:0][2:0]  user_q;

  logic [3:0]        c_written;
  logic [4:0]        s_z_written;

  // C is kept within 4 to 8 and S_Z at 16 or below
  always_comb begin
    c_written = hold_wdata[3:0];
    if (hold_wdata[3:0] < 4'd4) begin
      c_written = 4'd4;
    end else if (hold_wdata[3:0] > 4'd8) begin
      c_written = 4'd8;
    end

    s_z_written = hold_wdata[20:16];
    if (hold_wdata[20:16] > 5'd16) begin
      s_z_written = 5'd16;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_q       <= 4'd4;
      sigma2_q  <= '0;
      code_en_q <= 16'hFFFF;
      s_t_q     <= 5'd17;
      s_y_q     <= 5'd2;
      s_z_q     <= 5'd14;
      chips_q   <= '0;
      user_q    <= '0;
    end else if (config_write) begin
      if (hold_addr == ADDR_CTRL) begin
        c_q <= c_written;
      end
      if (hold_addr == ADDR_SIGMA2) begin
        sigma2_q <= hold_wdata[14:0];
      end
      if (hold_addr == ADDR_CODE_EN) begin
        code_en_q <= hold_wdata[15:0];
      end
      if (hold_addr == ADDR_SCALE) begin
        s_t_q <= hold_wdata[4:0];
        s_y_q <= hold_wdata[12:8];
        s_z_q <= s_z_written;
      end
      if (on_page_chips) begin
        chips_q[index] <= hold_wdata;
      end
      if (on_page_user) begin
        user_q[index] <= hold_wdata[2:0];
      end
    end
  end

  // ==========================================================================
  // Flags and cycle count
  // ==========================================================================

  logic [5:0]  flags_q;
  logic [5:0]  flag_set;
  logic [5:0]  flag_clear;
  logic [31:0] cycles_q;

  assign flag_set[FLAG_TAG_ERR]      = ev_tag_err;
  assign flag_set[FLAG_CHE_BUSY]     = ev_che_busy;
  assign flag_set[FLAG_STROBE_BUSY]  = ev_strobe_busy;
  assign flag_set[FLAG_REG_BUSY]     = config_dropped;
  assign flag_set[FLAG_STROBE_DRAIN] = ev_strobe_drain;
  assign flag_set[FLAG_PIVOT_CLIP]   = ev_pivot_clip;

  assign flag_clear = (write && hold_addr == ADDR_FLAGS) ? hold_wdata[5:0] : 6'b0;

  // An event in the cycle of a clearing write keeps its bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q  <= '0;
      cycles_q <= '0;
    end else begin
      flags_q <= (flags_q & ~flag_clear) | flag_set;
      if (slot_done) begin
        cycles_q <= slot_cycles;
      end
    end
  end

  // ==========================================================================
  // Completed slots
  // ==========================================================================

  // Counts with the load of CYCLES, modulo four. Only rst_n clears it.
  logic [1:0] slots_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_q <= '0;
    end else if (slot_done) begin
      slots_q <= slots_q + 2'd1;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  logic [31:0] read_value;
  logic [31:0] rdata_q;

  always_comb begin
    read_value = '0;
    case (hold_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_CTRL:    read_value[3:0] = c_q;
      ADDR_SIGMA2:  read_value[14:0] = sigma2_q;
      ADDR_CODE_EN: read_value[15:0] = code_en_q;
      ADDR_SCALE:   read_value = {11'b0, s_z_q, 3'b0, s_y_q, 3'b0, s_t_q};
      ADDR_STATUS:  read_value[5:0] = {slots_q, status_stage, status_field, status_busy};
      ADDR_FLAGS:   read_value[5:0] = flags_q;
      ADDR_CYCLES:  read_value = cycles_q;
      default: begin
        if (on_page_chips) begin
          read_value = chips_q[index];
        end else if (on_page_user) begin
          read_value[2:0] = user_q[index];
        end
      end
    endcase
  end

  // Loaded only by a read, and in no reset: the register clock samples it
  // after the acknowledge has crossed.
  always_ff @(posedge clk) begin
    if (access && !hold_we) begin
      rdata_q <= read_value;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign ack_core    = ack_q;
  assign core_rdata  = rdata_q;
  assign cfg_c       = c_q;
  assign cfg_sigma2  = sigma2_q;
  assign cfg_code_en = code_en_q;
  assign cfg_s_t     = s_t_q;
  assign cfg_s_y     = s_y_q;
  assign cfg_s_z     = s_z_q;
  assign cfg_chips   = chips_q;
  assign cfg_user    = user_q;

endmodule
