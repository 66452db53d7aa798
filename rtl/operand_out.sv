// Operand register and credits

module operand_out
  import carronade_ta_pkg::*;
#(
  parameter int GATHER_BYTES = 32
) (
  input  logic                       clk,
  input  logic                       checks_on,
  input  logic                       scan_en,
  input  logic                       rst_n,
  input  logic                       port_reset,
  input  logic                       beat_valid,
  input  logic [2:0]                 beat_thread,
  input  logic                       beat_source,
  input  logic                       beat_half,
  input  logic                       beat_last,
  input  logic [39:0]                beat_inst,
  input  logic [8*GATHER_BYTES-1:0]  beat_data,
  input  logic [2:0]                 grant_beats,
  input  logic                       op_credit,
  output logic                       op_valid,
  output logic [255:0]               op_data,
  output logic [2:0]                 op_thread,
  output logic [1:0]                 op_source,
  output logic                       op_half,
  output logic                       op_last,
  output logic [39:0]                op_inst,
  output logic [3:0]                 credits
);

  logic       operand_clk;
  logic       load;
  logic       credit_in;
  logic [3:0] held;
  logic       credit_taken;

  // Load zeros after the last beat, because every field must read zero
  // while op_valid is low
  assign load = beat_valid && !port_reset;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (beat_valid || op_valid || port_reset),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    op_data <= load ? 256'(beat_data) : '0;
    op_thread <= load ? beat_thread : '0;
    op_source <= load ? {1'b0, beat_source} : '0;
    op_half <= load ? beat_half : '0;
    op_last <= load ? beat_last : '0;
    op_inst <= load ? beat_inst : '0;
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= beat_valid;
    end
  end

  // Credits held and credits not yet reserved by a grant
  assign credit_taken = credit_in && ((held != 4'(OPERAND_CREDITS)) || beat_valid);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      credit_in <= 1'b0;
      held <= 4'(OPERAND_CREDITS);
      credits <= 4'(OPERAND_CREDITS);
    end else begin
      credit_in <= op_credit;
      held <= held - 4'(beat_valid) + 4'(credit_taken);
      credits <= credits - 4'(grant_beats) + 4'(credit_taken);
    end
  end

  // A beat always finds its reserved credit
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && !port_reset) begin
      assert (!beat_valid || (held != 4'd0));
      assert (credits <= held);
    end
  end

endmodule
