// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_reset,
  output logic core_reset
);

  logic s1;
  logic s2;
  logic s3;
  logic s4;

  // Four stages without reset, since the scan flops have no asynchronous clear
  always_ff @(posedge clk) begin
    s1 <= !rst_n;
    s2 <= s1;
    s3 <= s2;
    s4 <= s3;
  end

  // Port reset brackets the core reset by one clock on each side
  assign port_reset = s2 | s3 | s4;
  assign core_reset = s3;

endmodule
