// Message unit model

module ta_message_unit
  import carronade_ta_model_pkg::*;
  import carronade_ta_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         op_valid_pin,
  input  logic [2:0]   op_thread_pin,
  input  logic         op_last_pin,
  input  logic [39:0]  op_inst_pin,
  output logic         mr_valid,
  input  logic         mr_ready_pin,
  output logic [2:0]   mr_thread,
  output logic [6:0]   mr_reg,
  output logic [1:0]   mr_tag,
  output logic [7:0]   mr_dword_en,
  output logic [255:0] mr_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // Take the outputs at the falling edge, where they are stable, so that no
  // result depends on the order of processes at the rising edge
  logic         op_valid = '0;
  logic [2:0]   op_thread = '0;
  logic         op_last = '0;
  logic [39:0]  op_inst = '0;
  logic         mr_ready = '0;

  always @(negedge clk) begin
    op_valid = op_valid_pin;
    op_thread = op_thread_pin;
    op_last = op_last_pin;
    op_inst = op_inst_pin;
    mr_ready = mr_ready_pin;
  end

  typedef struct {
    int           thread;
    int           register_index;
    logic [1:0]   tag;
    logic [7:0]   enable;
    logic [255:0] data;
    longint       ready_edge;
    bit           held;
  } response_t;

  // Return settings
  int delay_min = 1;
  int delay_max = 10;
  int partial_percent = 0;
  int off_percent = 0;
  bit random_order = 1;

  response_t   pending [$];
  response_t   current;
  bit          presenting = 0;
  bit          hold [int];
  logic [7:0]  enable_override [int];
  response_t   junk [$];
  longint      edge_count = 0;
  bench_random random = null;

  initial begin
    mr_valid = 1'b0;
    mr_thread = '0;
    mr_reg = '0;
    mr_tag = '0;
    mr_dword_en = '0;
    mr_data = '0;
  end

  function automatic int key(int thread, int register_index);
    return thread * REGISTERS + register_index;
  endfunction

  function automatic void hold_response(int thread, int register_index, int enable = -1);
    hold[key(thread, register_index)] = 1;
    if (enable >= 0) enable_override[key(thread, register_index)] = 8'(enable);
  endfunction

  // Give the return of a register its own dword enables
  function automatic void shape_response(int thread, int register_index, int enable);
    enable_override[key(thread, register_index)] = 8'(enable);
  endfunction

  function automatic bit waiting(int thread, int register_index);
    foreach (pending[i])
      if (pending[i].thread == thread && pending[i].register_index == register_index && pending[i].held) return 1;
    return 0;
  endfunction

  function automatic int held_count();
    int count;
    count = 0;
    foreach (pending[i]) count += pending[i].held;
    return count;
  endfunction

  function automatic void release_response(int thread, int register_index);
    hold.delete(key(thread, register_index));
    foreach (pending[i])
      if (pending[i].thread == thread && pending[i].register_index == register_index && pending[i].held) begin
        pending[i].held = 0;
        pending[i].ready_edge = edge_count + 1;
      end
  endfunction

  function automatic void inject_junk(int thread, int register_index, logic [1:0] tag, logic [255:0] data);
    junk.push_back('{thread: thread, register_index: register_index, tag: tag, enable: 8'hff, data: data,
                     ready_edge: 0, held: 0});
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !presenting;
  endfunction

  // Take sends and the returns accepted
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n || scan_en) begin
      pending.delete();
      presenting = 0;
    end else begin
      if (mr_valid && mr_ready && presenting) begin
        presenting = 0;
      end
      if (op_valid && op_last) begin
        op_inst_t fields;
        fields = op_inst;
        if (fields.op_class == CLASS_SEND_RESPONSE) begin
          for (int i = 0; i < int'(fields.dst_len); i++) begin
            response_t response;
            int k;
            response.thread = int'(op_thread);
            response.register_index = (int'(fields.dst_reg) + i) % REGISTERS;
            response.tag = fields.send_slot;
            response.data = random.wide();
            response.enable = 8'hff;
            if (random.chance(off_percent)) response.enable = 8'h00;
            else if (random.chance(partial_percent)) response.enable = 8'(random.range(1, 254));
            k = key(response.thread, response.register_index);
            if (enable_override.exists(k)) begin
              response.enable = enable_override[k];
              enable_override.delete(k);
            end
            response.held = hold.exists(k);
            if (response.held) hold.delete(k);
            response.ready_edge = edge_count + random.range(delay_min, delay_max);
            pending.push_back(response);
          end
        end
      end
    end
  end

  // Present one return, held until accepted
  always @(negedge clk) begin
    if (junk.size() > 0) begin
      response_t response;
      response = junk.pop_front();
      presenting = 0;
      mr_valid = 1'b1;
      mr_thread = 3'(response.thread);
      mr_reg = 7'(response.register_index);
      mr_tag = response.tag;
      mr_dword_en = response.enable;
      mr_data = response.data;
    end else if (!rst_n || scan_en) begin
      presenting = 0;
      mr_valid = 1'b0;
      mr_thread = '0;
      mr_reg = '0;
      mr_tag = '0;
      mr_dword_en = '0;
      mr_data = '0;
    end else if (!presenting) begin
      int candidates [$];
      mr_valid = 1'b0;
      mr_thread = '0;
      mr_reg = '0;
      mr_tag = '0;
      mr_dword_en = '0;
      mr_data = '0;
      candidates.delete();
      foreach (pending[i])
        if (!pending[i].held && pending[i].ready_edge <= edge_count + 1) candidates.push_back(i);
      if (candidates.size() > 0) begin
        int chosen;
        chosen = random_order ? candidates[random.range(0, candidates.size() - 1)] : candidates[0];
        current = pending[chosen];
        pending.delete(chosen);
        presenting = 1;
        mr_valid = 1'b1;
        mr_thread = 3'(current.thread);
        mr_reg = 7'(current.register_index);
        mr_tag = current.tag;
        mr_dword_en = current.enable;
        mr_data = current.data;
      end
    end
  end

endmodule
