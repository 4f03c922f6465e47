// ============================================================================
// jd_sample_window.sv: banked chip-sample store
// ============================================================================

module jd_sample_window (
  input  logic             clk,

  input  logic             write,
  input  logic [2:0]       write_bank,
  input  logic [3:0]       write_entry,
  input  logic [23:0]      write_data,

  input  logic [3:0]       read_entry,
  output logic [7:0][23:0] read_data
);

  logic [7:0][15:0][23:0] store_q;

  always_ff @(posedge clk) begin
    if (write) begin
      store_q[write_bank][write_entry] <= write_data;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_data[bank] = store_q[bank][read_entry];
    end
  end

endmodule
