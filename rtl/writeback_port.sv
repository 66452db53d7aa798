// ALU writeback capture

module writeback_port (
  input  logic                 clk,
  input  logic                 port_reset,
  input  logic                 wb_valid,
  input  logic [2:0]           wb_thread,
  input  logic [6:0]           wb_reg,
  input  logic [7:0]           wb_dword_en,
  input  logic [255:0]         wb_data,
  input  logic [7:0]           alu_valid,
  input  logic [7:0][2:0]      alu_thread,
  input  logic [7:0][6:0]      alu_reg,
  output logic                 push,
  output logic [2:0]           push_thread,
  output logic [6:0]           push_reg,
  output logic [7:0]           push_dword_en,
  output logic [255:0]         push_data,
  output logic [7:0]           push_entry
);

  // Capture the pins
  always_ff @(posedge clk) begin
    if (port_reset) begin
      push <= 1'b0;
    end else begin
      push <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_thread <= wb_thread;
    push_reg <= wb_reg;
    push_dword_en <= wb_dword_en;
    push_data <= wb_data;
  end

  // Find the in-flight entry that owns the register
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      push_entry[k] = alu_valid[k] && (alu_thread[k] == push_thread) && (alu_reg[k] == push_reg);
    end
  end

endmodule
