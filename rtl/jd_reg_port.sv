// ============================================================================
// jd_reg_port.sv: four-phase register port on reg_clk
// ============================================================================

module jd_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_to_core,
  output logic        hold_we,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_core,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    REQ  = 2'd1,
    ACK  = 2'd2,
    DONE = 2'd3
  } state_t;

  // ==========================================================================
  // Acknowledge from the core
  // ==========================================================================

  logic ack_sync;

  jd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (ack_core),
    .q     (ack_sync)
  );

  // ==========================================================================
  // Handshake state
  // ==========================================================================

  state_t state_q;
  logic   req_prev_q;
  logic   pending_q;
  logic   req_to_core_q;
  logic   reg_ack_q;

  logic   req_rise;
  logic   serve;
  logic   take_ack;

  // core_rst_n asserts at any time, so reg_ack_q alone samples it, and the
  // rest of the handshake follows reg_ack_q one edge later. Either way that
  // flop resolves, the request is acknowledged or performed again.
  assign req_rise = reg_req & ~req_prev_q;
  assign serve    = (state_q == IDLE) & (req_rise | pending_q) & ~ack_sync;
  assign take_ack = (state_q == REQ) & ack_sync & ~reg_ack_q;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      req_prev_q    <= 1'b0;
      pending_q     <= 1'b0;
      req_to_core_q <= 1'b0;
      reg_ack_q     <= 1'b0;
    end else begin
      req_prev_q <= reg_req;

      case (state_q)
        IDLE: begin
          if (serve) begin
            pending_q     <= 1'b0;
            req_to_core_q <= 1'b1;
            state_q       <= REQ;
          end else if (req_rise) begin
            pending_q <= 1'b1;
          end
        end

        REQ: begin
          if (reg_ack_q) begin
            req_to_core_q <= 1'b0;
            if (reg_req) begin
              state_q <= ACK;
            end else begin
              reg_ack_q <= 1'b0;
              state_q   <= DONE;
            end
          end else if (take_ack && core_rst_n) begin
            reg_ack_q <= 1'b1;
          end
        end

        ACK: begin
          if (!reg_req) begin
            reg_ack_q <= 1'b0;
            state_q   <= DONE;
          end
        end

        DONE: begin
          if (req_rise) begin
            pending_q <= 1'b1;
          end
          if (!ack_sync) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Request and read-data holding registers
  // ==========================================================================

  logic        hold_we_q;
  logic [7:0]  hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic [31:0] rdata_q;

  // No reset here: a reset of either side must never change what the core may
  // still be sampling, or what the master is reading.
  always_ff @(posedge reg_clk) begin
    if (serve) begin
      hold_we_q    <= reg_we;
      hold_addr_q  <= reg_addr;
      hold_wdata_q <= reg_wdata;
    end
    if (take_ack) begin
      rdata_q <= core_rdata;
    end
  end

  assign req_to_core = req_to_core_q;
  assign hold_we     = hold_we_q;
  assign hold_addr   = hold_addr_q;
  assign hold_wdata  = hold_wdata_q;
  assign reg_ack     = reg_ack_q;
  assign reg_rdata   = rdata_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // verilator lint_off SYNCASYNCNET
  rdata_held : assert property (@(posedge reg_clk) disable iff (!rst_n)
    reg_ack_q |=> !reg_ack_q || $stable(rdata_q));

  ack_held : assert property (@(posedge reg_clk) disable iff (!rst_n)
    reg_ack_q && reg_req |=> reg_ack_q);
  // verilator lint_on SYNCASYNCNET

endmodule
