// Assertion enable

module check_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic enable
);

  logic shifted;

  // Hold assertions off from shift mode until rst_n falls, because shift mode
  // loads every flip-flop from the scan chains and opens every gated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  assign enable = !scan_en && !shifted;

endmodule
