// Execution pipe model

module ta_pipe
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
  output logic         op_credit,
  output logic         wb_valid,
  output logic [2:0]   wb_thread,
  output logic [6:0]   wb_reg,
  output logic [7:0]   wb_dword_en,
  output logic [255:0] wb_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // Take the outputs at the falling edge, where they are stable, so that no
  // result depends on the order of processes at the rising edge
  logic         op_valid = '0;
  logic [2:0]   op_thread = '0;
  logic         op_last = '0;
  logic [39:0]  op_inst = '0;

  always @(negedge clk) begin
    op_valid = op_valid_pin;
    op_thread = op_thread_pin;
    op_last = op_last_pin;
    op_inst = op_inst_pin;
  end

  typedef enum int {CREDIT_NEXT, CREDIT_RANDOM, CREDIT_INTERVAL, CREDIT_HOLD} credit_mode_t;

  typedef struct {
    int           thread;
    int           register_index;
    logic [7:0]   enable;
    logic [255:0] data;
    longint       due;
    longint       last_edge;
    bit           held;
    bit           guarded;
  } writeback_t;

  // Receiver settings
  credit_mode_t credit_mode = CREDIT_NEXT;
  int           credit_percent = 50;
  int           credit_interval = 2;
  int           owed = 0;
  int           extra = 0;
  longint       last_credit_edge = 0;

  // Writeback settings
  int delay_min = 1;
  int delay_max = 6;
  int partial_percent = 0;
  int partial_delay_max = 3;
  int off_percent = 0;
  bit partial_gap = 0;

  writeback_t  pending [$];
  bit          reserved [longint];
  bit          hold [int];
  logic [7:0]  enable_override [int];
  writeback_t  junk [$];
  longint      edge_count = 0;
  bench_random random = null;

  initial begin
    op_credit = 1'b0;
    wb_valid = 1'b0;
    wb_thread = '0;
    wb_reg = '0;
    wb_dword_en = '0;
    wb_data = '0;
  end

  function automatic int key(int thread, int register_index);
    return thread * REGISTERS + register_index;
  endfunction

  // Hold the writeback of a register until it is released
  function automatic void hold_writeback(int thread, int register_index, int enable = -1);
    hold[key(thread, register_index)] = 1;
    if (enable >= 0) enable_override[key(thread, register_index)] = 8'(enable);
  endfunction

  // Give the writeback of a register its own dword enables
  function automatic void shape_writeback(int thread, int register_index, int enable);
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

  // Book a port edge in earliest to latest, or the first free one after it.
  // A guarded booking also keeps the next edge free.
  function automatic bit edge_free(longint candidate, bit guarded);
    return !reserved.exists(candidate) && !(guarded && reserved.exists(candidate + 1));
  endfunction

  function automatic longint reserve(longint earliest, longint latest, bit guarded = 0);
    longint choice;
    longint found;
    choice = earliest + random.range(0, int'(latest - earliest));
    found = -1;
    for (longint probe = 0; probe <= latest - earliest && found < 0; probe++) begin
      longint candidate;
      candidate = earliest + (choice - earliest + probe) % (latest - earliest + 1);
      if (edge_free(candidate, guarded)) found = candidate;
    end
    for (longint candidate = latest + 1; found < 0; candidate++)
      if (edge_free(candidate, guarded)) found = candidate;
    reserved[found] = 1;
    if (guarded) reserved[found + 1] = 1;
    return found;
  endfunction

  // Present a held writeback at the next edge that the port has free, and
  // hold no later writeback of that register
  function automatic void release_writeback(int thread, int register_index);
    hold.delete(key(thread, register_index));
    foreach (pending[i]) begin
      if (pending[i].thread == thread && pending[i].register_index == register_index && pending[i].held) begin
        pending[i].held = 0;
        pending[i].due = reserve(edge_count + 1, edge_count + 1);
      end
    end
  endfunction

  function automatic void inject_junk(int thread, int register_index, logic [255:0] data);
    junk.push_back('{thread: thread, register_index: register_index, enable: 8'hff, data: data, due: 0,
                     last_edge: 0, held: 0, guarded: 0});
  endfunction

  // Take beats and schedule writebacks
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n || scan_en) begin
      owed = 0;
      pending.delete();
      reserved.delete();
    end else if (op_valid) begin
      op_inst_t fields;
      owed++;
      fields = op_inst;
      if (op_last && fields.op_class == CLASS_ALU) begin
        for (int i = 0; i < int'(fields.dst_len); i++) begin
          writeback_t writeback;
          int k;
          writeback.thread = int'(op_thread);
          writeback.register_index = (int'(fields.dst_reg) + i) % REGISTERS;
          writeback.data = random.wide();
          writeback.enable = 8'hff;
          if (random.chance(off_percent)) writeback.enable = 8'h00;
          else if (random.chance(partial_percent)) writeback.enable = 8'(random.range(1, 254));
          k = key(writeback.thread, writeback.register_index);
          if (enable_override.exists(k)) begin
            writeback.enable = enable_override[k];
            enable_override.delete(k);
          end
          writeback.held = hold.exists(k);
          if (writeback.held) hold.delete(k);
          writeback.due = 0;
          writeback.last_edge = edge_count;
          writeback.guarded = 0;
          if (!writeback.held) begin
            if (writeback.enable != 8'hff && writeback.enable != 8'h00) begin
              writeback.guarded = partial_gap;
              writeback.due = reserve(edge_count + delay_min,
                                      edge_count + (partial_delay_max < delay_max ? partial_delay_max : delay_max),
                                      writeback.guarded);
            end else
              writeback.due = reserve(edge_count + delay_min, edge_count + delay_max);
          end
          pending.push_back(writeback);
        end
      end
    end
  end

  // Return credits and drive the writeback port
  always @(negedge clk) begin
    op_credit = 1'b0;
    wb_valid = 1'b0;
    wb_thread = '0;
    wb_reg = '0;
    wb_dword_en = '0;
    wb_data = '0;

    if (junk.size() > 0) begin
      writeback_t writeback;
      writeback = junk.pop_front();
      wb_valid = 1'b1;
      wb_thread = 3'(writeback.thread);
      wb_reg = 7'(writeback.register_index);
      wb_dword_en = writeback.enable;
      wb_data = writeback.data;
    end else if (rst_n && !scan_en) begin
      // the next edge is edge_count + 1
      int chosen;
      chosen = -1;
      foreach (pending[i])
        if (!pending[i].held && pending[i].due <= edge_count + 1
            && (chosen < 0 || pending[i].due < pending[chosen].due))
          chosen = i;
      if (chosen >= 0) begin
        // check the edge against the op_last beat
        assert (edge_count + 1 > pending[chosen].last_edge)
          else $error("pipe: writeback of thread %0d r%0d presented for edge %0d, op_last beat at edge %0d",
                      pending[chosen].thread, pending[chosen].register_index, edge_count + 1,
                      pending[chosen].last_edge);
        wb_valid = 1'b1;
        wb_thread = 3'(pending[chosen].thread);
        wb_reg = 7'(pending[chosen].register_index);
        wb_dword_en = pending[chosen].enable;
        wb_data = pending[chosen].data;
        reserved.delete(pending[chosen].due);
        if (pending[chosen].guarded) reserved.delete(pending[chosen].due + 1);
        pending.delete(chosen);
      end
    end

    if (rst_n && !scan_en) begin
      bit give;
      case (credit_mode)
        CREDIT_NEXT:     give = owed > 0;
        CREDIT_RANDOM:   give = owed > 0 && random.chance(credit_percent);
        CREDIT_INTERVAL: give = owed > 0 && edge_count + 1 - last_credit_edge >= credit_interval;
        default:         give = 0;
      endcase
      if (give) begin
        owed--;
        op_credit = 1'b1;
        last_credit_edge = edge_count + 1;
      end else if (extra > 0) begin
        extra--;
        op_credit = 1'b1;
      end
    end
  end

endmodule
