// Message return capture

module return_port (
  input  logic         clk,
  input  logic         port_reset,
  input  logic         mr_valid,
  input  logic [2:0]   mr_thread,
  input  logic [6:0]   mr_reg,
  input  logic [1:0]   mr_tag,
  input  logic [7:0]   mr_dword_en,
  input  logic [255:0] mr_data,
  input  logic [1:0]   buffer_valid_next,
  output logic         mr_ready,
  output logic         push,
  output logic [2:0]   push_thread,
  output logic [6:0]   push_reg,
  output logic [1:0]   push_tag,
  output logic [7:0]   push_dword_en,
  output logic [255:0] push_data
);

  logic [1:0] held;

  // Count the beat that may arrive at this edge as taken, because mr_valid
  // does not reach the ready logic before its own capture register
  assign held = {1'b0, buffer_valid_next[0]} + {1'b0, buffer_valid_next[1]} + {1'b0, mr_ready};

  always_ff @(posedge clk) begin
    if (port_reset) begin
      mr_ready <= 1'b0;
      push <= 1'b0;
    end else begin
      mr_ready <= held <= 2'd1;
      push <= mr_valid && mr_ready;
    end
  end

  // Capture the pins
  always_ff @(posedge clk) begin
    push_thread <= mr_thread;
    push_reg <= mr_reg;
    push_tag <= mr_tag;
    push_dword_en <= mr_dword_en;
    push_data <= mr_data;
  end

endmodule
