// Thread dispatcher model

module ta_dispatcher
  import carronade_ta_model_pkg::*;
  import carronade_ta_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        in_valid,
  output logic [95:0] in_data,
  input  logic        in_ready_pin,
  input  logic [6:0]  in_credit_pin
);

  timeunit 1ns;
  timeprecision 1ps;

  // Take the outputs at the falling edge, where they are stable, so that no
  // result depends on the order of processes at the rising edge
  logic        in_ready = '0;
  logic [6:0]  in_credit = '0;

  always @(negedge clk) begin
    in_ready = in_ready_pin;
    in_credit = in_credit_pin;
  end

  // A stream item is a word, or a number of idle clocks when idle is set
  typedef struct {
    bit          idle;
    int          clocks;
    logic [95:0] word;
  } item_t;

  item_t       stream [$];
  int          credits [THREADS];
  bit          presenting = 0;
  logic [95:0] presented = '0;
  int          idle_percent = 0;
  bench_random random = null;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    foreach (credits[t]) credits[t] = INTAKE_CREDITS;
  end

  // Stream control
  function automatic void push(logic [95:0] word);
    stream.push_back('{idle: 0, clocks: 0, word: word});
  endfunction

  function automatic void push_instruction(instruction_t instruction);
    push(instruction);
  endfunction

  function automatic void push_idle(int clocks);
    if (clocks > 0) stream.push_back('{idle: 1, clocks: clocks, word: '0});
  endfunction

  function automatic void flush();
    stream.delete();
  endfunction

  function automatic bit empty();
    return stream.size() == 0 && !presenting;
  endfunction

  // Pick the first word that can go. A packet or an idle item is never
  // passed, so only words of threads without credit are overtaken.
  function automatic int eligible_index();
    for (int index = 0; index < stream.size(); index++) begin
      if (stream[index].idle || stream[index].word[95]) return (index == 0) ? index : -1;
      if (credits[stream[index].word[94:92]] > 0) return index;
    end
    return -1;
  endfunction

  // Sample the transfer and returned credits. Shift mode is handled as a
  // reset, because the block's outputs mean nothing in it.
  always @(posedge clk) begin
    if (!rst_n || scan_en) begin
      presenting = 0;
      foreach (credits[t]) credits[t] = INTAKE_CREDITS;
    end else begin
      if (in_valid && in_ready) begin
        presenting = 0;
      end
      for (int t = 0; t < THREADS; t++)
        if (in_credit[t]) credits[t]++;
    end
  end

  // Present the next word
  always @(negedge clk) begin
    if (!rst_n || scan_en) begin
      presenting = 0;
      in_valid = 1'b0;
      in_data = '0;
    end else if (!presenting) begin
      int index;
      in_valid = 1'b0;
      in_data = '0;
      index = eligible_index();
      if (index >= 0 && stream[index].idle) begin
        stream[index].clocks--;
        if (stream[index].clocks <= 0) stream.delete(index);
      end else if (index >= 0 && !(random != null && idle_percent > 0 && random.chance(idle_percent))) begin
        presented = stream[index].word;
        stream.delete(index);
        if (!presented[95]) credits[presented[94:92]]--;
        presenting = 1;
        in_valid = 1'b1;
        in_data = presented;
      end
    end
  end

endmodule
