// ============================================================================
// jd_sample_in.sv: chip-sample intake and sample window
// ============================================================================

module jd_sample_in #(
  parameter int LANES = jd_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   win_clk,
  input  logic                   rst_n,

  // Chip-sample stream
  input  logic                   smp_valid,
  output logic                   smp_ready,
  input  logic [11:0]            smp_i,
  input  logic [11:0]            smp_q,
  input  logic [2:0]             smp_ant,

  // Slot state from the sequencer
  input  logic                   slot_busy,
  input  logic                   slot_ending,
  output logic                   strobe_block,
  output logic                   ev_tag_err,

  // Window clock gate
  output logic                   win_clk_en,

  // Window reads for the matched filter
  input  logic                   win_read,
  input  logic [8:0]             win_index,
  output logic [LANES-1:0][31:0] win_data,
  output logic [8:0]             win_head,
  input  logic                   win_release
);

  localparam int LAST_INDEX = jd_pkg::ANTENNA_SAMPLES - 1;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        port_valid_q;
  logic        port_ready_q;
  logic        port_busy_q;
  logic [11:0] port_i_q;
  logic [11:0] port_q_q;
  logic [2:0]  port_ant_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_ready_q <= 1'b0;
      port_busy_q  <= 1'b1;
    end else begin
      port_valid_q <= smp_valid;
      port_ready_q <= smp_ready;
      port_busy_q  <= slot_busy;
    end
  end

  always_ff @(posedge clk) begin
    port_i_q   <= smp_i;
    port_q_q   <= smp_q;
    port_ant_q <= smp_ant;
  end

  // A sample taken while slot_busy was low is discarded.
  logic port_take;

  assign port_take = port_valid_q & port_ready_q & port_busy_q;

  // ==========================================================================
  // Discard window for the strobe
  // ==========================================================================

  // A strobe is refused in the cycle of a discarded sample and the 16 cycles
  // after it. The discard of the strobe's own cycle is only known at the pin,
  // so smp_valid enters strobe_block without a register.
  logic       discard_now;
  logic [4:0] discard_count_q;

  assign discard_now = smp_valid & smp_ready & ~slot_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count_q <= '0;
    end else if (discard_now) begin
      discard_count_q <= 5'd16;
    end else if (discard_count_q != 0) begin
      discard_count_q <= discard_count_q - 5'd1;
    end
  end

  assign strobe_block = discard_now | (discard_count_q != 0);

  // ==========================================================================
  // Arrival count and antenna tag
  // ==========================================================================

  logic [12:0] arrived_q;
  logic [8:0]  arrival_index_q;
  logic [2:0]  arrival_ant_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_q       <= '0;
      arrival_index_q <= '0;
      arrival_ant_q   <= '0;
      ev_tag_err      <= 1'b0;
    end else begin
      ev_tag_err <= port_take & (port_ant_q != arrival_ant_q);
      if (!slot_busy) begin
        arrived_q       <= '0;
        arrival_index_q <= '0;
        arrival_ant_q   <= '0;
      end else if (port_take) begin
        arrived_q <= arrived_q + 13'd1;
        if (arrival_index_q == 9'(LAST_INDEX)) begin
          arrival_index_q <= '0;
          arrival_ant_q   <= arrival_ant_q + 3'd1;
        end else begin
          arrival_index_q <= arrival_index_q + 9'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Two entries cover a sample in the port register and one more arriving
  // while smp_ready, itself a register, still shows the old state.
  logic [1:0]       skid_count_q;
  logic [1:0][23:0] skid_q;
  logic             window_room;
  logic             write;
  logic [23:0]      write_data;
  logic             push;
  logic [1:0]       skid_count_next;

  assign write      = window_room & ((skid_count_q != 0) | port_take);
  assign write_data = (skid_count_q != 0) ? skid_q[0] : {port_i_q, port_q_q};
  assign push       = port_take & ((skid_count_q != 0) | ~window_room);

  always_comb begin
    skid_count_next = skid_count_q;
    if (push && !(write && skid_count_q != 0)) begin
      skid_count_next = skid_count_q + 2'd1;
    end else if (!push && write && skid_count_q != 0) begin
      skid_count_next = skid_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count_q <= '0;
    end else if (!slot_busy) begin
      skid_count_q <= '0;
    end else begin
      skid_count_q <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write && skid_count_q != 0) begin
      skid_q[0] <= skid_q[1];
    end
    if (push) begin
      if (skid_count_next == 2'd2) begin
        skid_q[1] <= {port_i_q, port_q_q};
      end else begin
        skid_q[0] <= {port_i_q, port_q_q};
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Room is counted with and without a transfer at the pin in this cycle, so
  // that only a real transfer uses it up. smp_valid arrives late and only
  // selects between the two.
  logic        pin_take;
  logic [12:0] arrived_next;
  logic        room_with_take;
  logic        room_without_take;
  logic        ready_next;

  assign pin_take          = smp_valid & smp_ready;
  assign arrived_next      = arrived_q + 13'(port_take);
  assign room_with_take    = (arrived_next + 13'd1 < 13'(jd_pkg::SLOT_SAMPLES)) & (skid_count_next == 2'd0);
  assign room_without_take = (arrived_next < 13'(jd_pkg::SLOT_SAMPLES)) & (skid_count_next <= 2'd1);
  assign ready_next        = ~slot_busy | slot_ending | (pin_take ? room_with_take : room_without_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Window write side
  // ==========================================================================

  // Every antenna starts on a new bank, so sample 16 b + e of an antenna is
  // entry e of its bank b.
  logic [8:0] write_index_q;
  logic [2:0] write_bank_q;
  logic [4:0] write_seq_q;
  logic [3:0] used_q;
  logic       allocate;

  assign window_room = (write_index_q[3:0] != 4'd0) | (used_q < 4'd8);
  assign allocate    = write & (write_index_q[3:0] == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      write_bank_q  <= '0;
      write_seq_q   <= '0;
    end else if (!slot_busy) begin
      write_index_q <= '0;
      write_bank_q  <= '0;
      write_seq_q   <= '0;
    end else if (write) begin
      if (write_index_q == 9'(LAST_INDEX)) begin
        write_index_q <= '0;
        write_bank_q  <= write_bank_q + 3'd1;
        write_seq_q   <= write_seq_q + 5'd1;
      end else begin
        write_index_q <= write_index_q + 9'd1;
        if (write_index_q[3:0] == 4'd15) begin
          write_bank_q <= write_bank_q + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q <= '0;
    end else if (!slot_busy) begin
      used_q <= '0;
    end else begin
      used_q <= used_q + 4'(allocate) - 4'(win_release);
    end
  end

  assign win_clk_en = write;

  // ==========================================================================
  // Window read side
  // ==========================================================================

  localparam int ANTENNA_BANKS = (jd_pkg::ANTENNA_SAMPLES + 15) / 16;

  logic [2:0] read_base_q;
  logic [4:0] released_q;
  logic [4:0] read_seq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_base_q <= '0;
      released_q  <= '0;
      read_seq_q  <= '0;
    end else if (!slot_busy) begin
      read_base_q <= '0;
      released_q  <= '0;
      read_seq_q  <= '0;
    end else if (win_release) begin
      if (released_q == 5'(ANTENNA_BANKS - 1)) begin
        released_q  <= '0;
        read_base_q <= read_base_q + 3'(ANTENNA_BANKS);
        read_seq_q  <= read_seq_q + 5'd1;
      end else begin
        released_q <= released_q + 5'd1;
      end
    end
  end

  assign win_head = (write_seq_q == read_seq_q) ? write_index_q : 9'(jd_pkg::ANTENNA_SAMPLES);

  logic [7:0][23:0] bank_data;

  jd_sample_window u_window (
    .clk         (win_clk),
    .write       (write),
    .write_bank  (write_bank_q),
    .write_entry (write_index_q[3:0]),
    .write_data  (write_data),
    .read_entry  (win_index[3:0]),
    .read_data   (bank_data)
  );

  logic [LANES-1:0][23:0] lane_sample;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sample[lane] = bank_data[read_base_q + win_index[6:4] + 3'(lane)];
    end
  end

  always_ff @(posedge clk) begin
    if (win_read) begin
      for (int lane = 0; lane < LANES; lane++) begin
        win_data[lane] <= {{4{lane_sample[lane][23]}}, lane_sample[lane][23:12],
                           {4{lane_sample[lane][11]}}, lane_sample[lane][11:0]};
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // verilator lint_off SYNCASYNCNET
  skid_buffer_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    slot_busy |-> (!(port_take && skid_count_q == 2'd2 && !write)))
    else $error("sample intake: skid buffer overflow");

  release_of_an_empty_window : assert property (@(posedge clk) disable iff (!rst_n)
    slot_busy |-> (!(win_release && used_q == 4'd0)))
    else $error("sample intake: release of an empty window");

  window_read_of_a_sample_not_yet_written : assert property (@(posedge clk) disable iff (!rst_n)
    slot_busy |-> (!(win_read && write_seq_q == read_seq_q && {1'b0, win_index} >= {1'b0, write_index_q})))
    else $error("sample intake: window read of a sample not yet written");
  // verilator lint_on SYNCASYNCNET

endmodule
