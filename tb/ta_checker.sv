// Carronade-TA port checker

module ta_checker
  import carronade_ta_model_pkg::*;
  import carronade_ta_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         in_valid,
  input logic [95:0]  in_data,
  input logic         in_ready_pin,
  input logic [6:0]   in_credit_pin,
  input logic         op_valid_pin,
  input logic [255:0] op_data_pin,
  input logic [2:0]   op_thread_pin,
  input logic [1:0]   op_source_pin,
  input logic         op_half_pin,
  input logic         op_last_pin,
  input logic [39:0]  op_inst_pin,
  input logic         op_credit,
  input logic         wb_valid,
  input logic [2:0]   wb_thread,
  input logic [6:0]   wb_reg,
  input logic [7:0]   wb_dword_en,
  input logic [255:0] wb_data,
  input logic         mr_valid,
  input logic         mr_ready_pin,
  input logic [2:0]   mr_thread,
  input logic [6:0]   mr_reg,
  input logic [1:0]   mr_tag,
  input logic [7:0]   mr_dword_en,
  input logic [255:0] mr_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // Take the outputs at the falling edge, where they are stable, so that no
  // result depends on the order of processes at the rising edge
  logic         in_ready = '0;
  logic [6:0]   in_credit = '0;
  logic         op_valid = '0;
  logic [255:0] op_data = '0;
  logic [2:0]   op_thread = '0;
  logic [1:0]   op_source = '0;
  logic         op_half = '0;
  logic         op_last = '0;
  logic [39:0]  op_inst = '0;
  logic         mr_ready = '0;

  always @(negedge clk) begin
    in_ready = in_ready_pin;
    in_credit = in_credit_pin;
    op_valid = op_valid_pin;
    op_data = op_data_pin;
    op_thread = op_thread_pin;
    op_source = op_source_pin;
    op_half = op_half_pin;
    op_last = op_last_pin;
    op_inst = op_inst_pin;
    mr_ready = mr_ready_pin;
  end

  // Clocks allowed after an instruction's first beat for a waiting packet to let in_ready rise
  localparam int RELEASE_SLACK = 6;
  // Writeback slots of the block
  localparam int WRITEBACK_SLOTS = 8;
  // Clocks without any transfer while work is outstanding
  localparam int PROGRESS_LIMIT = 3000;
  // Port writes this recent are taken as still in flight at a reset
  localparam int FLIGHT_WINDOW = 48;

  typedef struct {
    longint from_edge;
    int     serials [$];
  } packet_wait_t;

  register_model      registers;
  write_path_model    writes;
  int                 writeback_bound = WRITEBACK_BOUND;
  tracked_instruction waiting_list [$];
  tracked_instruction by_serial [int];
  tracked_instruction current = null;
  int                 beat_index = 0;
  int                 ordered_waiting [$];
  int                 expected_order [$];
  packet_wait_t       packet_waits [$];

  // Stream view of the configuration
  bit         enabled [THREADS];
  logic [1:0] levels [THREADS];

  // Credits and outstanding writes
  int     intake_entries [THREADS];
  int     credits_returned [THREADS];
  int     started [THREADS];
  int     operand_credits = OPERAND_CREDITS;
  bit     alu_pending [THREADS][REGISTERS];
  longint alu_last_edge [THREADS][REGISTERS];
  bit     slot_busy [THREADS][SEND_SLOTS];
  int     slot_start [THREADS][SEND_SLOTS];
  int     slot_length [THREADS][SEND_SLOTS];
  bit     slot_returned [THREADS][SEND_SLOTS][4];
  longint slot_last_edge [THREADS][SEND_SLOTS];
  longint written_edge [THREADS][REGISTERS];
  int     alu_outstanding = 0;

  // Reset and shift tracking
  longint edge_count = 0;
  bit     armed = 0;
  bit     in_reset = 0;
  bit     in_shift = 0;
  int     shifts = 0;
  longint reset_fall_edge = -1;
  longint reset_rise_edge = -1;
  longint first_accept_edge = -1;
  int     resets = 0;

  // Test controls
  bit     mark_ordered = 0;
  bit     collect = 0;
  bit     check_latency = 0;
  bit     measure = 0;
  queued_t collected [$];
  longint  accept_edges [int];

  // Counters and figures
  int     next_serial = 0;
  longint last_progress_edge = 0;
  int     ready_low_run = 0;
  int     longest_ready_low = 0;
  longint issued = 0;
  longint discarded = 0;
  longint beats = 0;
  longint writebacks = 0;
  longint returns = 0;
  longint compared_bytes = 0;
  longint beats_at_reset = 0;
  longint measured_beats = 0;
  longint measured_first = -1;
  longint measured_last = -1;
  int     worst_latency = -1;
  int     last_latency = -1;
  string  latency_violation = "";

  // Trace every transfer when +trace is given
  bit trace = 0;

  initial begin
    registers = new();
    writes = new();
    clear_state();
    trace = $test$plusargs("trace");
    void'($value$plusargs("writeback_bound=%d", writeback_bound));
  end

  bit failed = 0;

  // Report only the first failure, since $finish ends the run after this time step
  function automatic void fail(string reason);
    if (failed) return;
    failed = 1;
    $display("[edge %0d] %s", edge_count, reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic void clear_state();
    waiting_list.delete();
    by_serial.delete();
    current = null;
    ordered_waiting.delete();
    expected_order.delete();
    packet_waits.delete();
    collected.delete();
    operand_credits = OPERAND_CREDITS;
    alu_outstanding = 0;
    for (int t = 0; t < THREADS; t++) begin
      enabled[t] = 1;
      levels[t] = 2'd0;
      intake_entries[t] = 0;
      credits_returned[t] = 0;
      started[t] = 0;
      for (int r = 0; r < REGISTERS; r++) begin
        alu_pending[t][r] = 0;
        alu_last_edge[t][r] = 0;
        written_edge[t][r] = -1000;
      end
      for (int s = 0; s < SEND_SLOTS; s++) begin
        slot_busy[t][s] = 0;
        slot_start[t][s] = 0;
        slot_length[t][s] = 0;
        slot_last_edge[t][s] = 0;
        for (int i = 0; i < 4; i++) slot_returned[t][s][i] = 0;
      end
    end
  endfunction

  // Registers whose write may be in flight hold an undefined value after a reset
  function automatic void forget_in_flight();
    for (int t = 0; t < THREADS; t++) begin
      for (int r = 0; r < REGISTERS; r++)
        if (alu_pending[t][r] || written_edge[t][r] >= edge_count - FLIGHT_WINDOW)
          registers.forget(t, r);
      for (int s = 0; s < SEND_SLOTS; s++)
        if (slot_busy[t][s])
          for (int i = 0; i < slot_length[t][s]; i++)
            registers.forget(t, (slot_start[t][s] + i) % REGISTERS);
    end
    if (current != null && current.instruction.op_class == CLASS_ALU)
      for (int i = 0; i < int'(current.instruction.dst_len); i++)
        registers.forget(int'(current.instruction.thread), (int'(current.instruction.dst_reg) + i) % REGISTERS);
  endfunction

  function automatic int queued(int thread);
    int count;
    count = 0;
    foreach (waiting_list[i]) if (int'(waiting_list[i].instruction.thread) == thread) count++;
    return count;
  endfunction

  function automatic bit register_pending(int thread, int register_index);
    if (alu_pending[thread][register_index]) return 1;
    for (int s = 0; s < SEND_SLOTS; s++)
      if (slot_busy[thread][s] && range_contains(slot_start[thread][s], slot_length[thread][s], register_index)
          && !slot_returned[thread][s][(register_index - slot_start[thread][s] + REGISTERS) % REGISTERS])
        return 1;
    return 0;
  endfunction

  function automatic bit writes_idle();
    for (int t = 0; t < THREADS; t++) begin
      for (int s = 0; s < SEND_SLOTS; s++) if (slot_busy[t][s]) return 0;
      for (int r = 0; r < REGISTERS; r++) if (alu_pending[t][r]) return 0;
    end
    return 1;
  endfunction

  // Responses of busy send slots that the message unit has not returned
  function automatic int returns_owed();
    int count;
    count = 0;
    for (int t = 0; t < THREADS; t++)
      for (int s = 0; s < SEND_SLOTS; s++)
        if (slot_busy[t][s])
          for (int i = 0; i < slot_length[t][s]; i++) count += !slot_returned[t][s][i];
    return count;
  endfunction

  // Nothing accepted is left unissued, unfreed or unwritten
  function automatic bit quiet();
    if (current != null || waiting_list.size() > 0) return 0;
    for (int t = 0; t < THREADS; t++) begin
      if (intake_entries[t] > 0) return 0;
    end
    return writes_idle();
  endfunction

  function automatic string outstanding();
    string text;
    text = $sformatf("current %0s", current == null ? "none" : "busy");
    for (int t = 0; t < THREADS; t++)
      text = {text, $sformatf(", t%0d queued %0d entries %0d", t, queued(t), intake_entries[t])};
    text = {text, $sformatf(", writes idle %0d, returns owed %0d, operand credits %0d", writes_idle(), returns_owed(),
                            operand_credits)};
    return text;
  endfunction

  function automatic void start_measure();
    measure = 1;
    measured_beats = 0;
    measured_first = -1;
    measured_last = -1;
  endfunction

  function automatic real measured_rate();
    if (measured_beats == 0) return 0.0;
    return 100.0 * real'(measured_beats) / real'(measured_last - measured_first + 1);
  endfunction

  // Expected grant order of the collected instructions
  function automatic void arm_grant_order();
    grant_order(collected, levels, expected_order);
    collected.delete();
    collect = 0;
  endfunction

  // Intake word
  function automatic void take_word(logic [95:0] word);
    int serial;
    serial = next_serial++;
    accept_edges[serial] = edge_count;
    if (trace) $display("[edge %0d] intake %0d: %h", edge_count, serial, word);
    if (first_accept_edge < 0) first_accept_edge = edge_count;
    if (word[95]) begin
      config_t packet;
      packet_wait_t wait_record;
      packet = word;
      wait_record.from_edge = edge_count + 2;
      if (packet.set_enable) begin
        for (int t = 0; t < THREADS; t++) begin
          if (enabled[t] && !packet.enable[t])
            foreach (waiting_list[i])
              if (int'(waiting_list[i].instruction.thread) == t) wait_record.serials.push_back(waiting_list[i].serial);
          enabled[t] = packet.enable[t];
        end
      end
      if (packet.set_priority)
        for (int t = 0; t < THREADS; t++) levels[t] = packet.levels[2*t +: 2];
      if (wait_record.serials.size() > 0) packet_waits.push_back(wait_record);
    end else begin
      instruction_t instruction;
      int thread;
      instruction = word;
      thread = int'(instruction.thread);
      if (!instruction_legal(instruction))
        fail($sformatf("testbench sent an illegal instruction %h", word));
      intake_entries[thread]++;
      if (intake_entries[thread] > INTAKE_CREDITS)
        fail($sformatf("testbench sent thread %0d an instruction without an intake credit", thread));
      if (!enabled[thread]) begin
        discarded++;
      end else begin
        tracked_instruction record;
        record = new(instruction, serial, edge_count, mark_ordered);
        waiting_list.push_back(record);
        by_serial[serial] = record;
        if (mark_ordered) ordered_waiting.push_back(serial);
        if (collect) collected.push_back('{serial: serial, thread: thread});
      end
    end
  endfunction

  // First beat of an instruction, which the grant has placed
  function automatic void start_instruction(tracked_instruction record);
    int thread;
    instruction_t instruction;
    op_inst_t fields;
    instruction = record.instruction;
    thread = int'(instruction.thread);
    fields = op_inst;
    record.first_edge = edge_count;
    started[thread]++;
    issued++;
    if (credits_returned[thread] < started[thread])
      fail($sformatf("thread %0d instruction %0d issued before its intake credit was returned",
                     thread, record.serial));

    if (record.ordered) begin
      if (ordered_waiting.size() == 0 || ordered_waiting[0] != record.serial)
        fail($sformatf("instruction %0d of thread %0d granted ahead of older instruction %0d",
                       record.serial, thread, ordered_waiting.size() ? ordered_waiting[0] : -1));
      void'(ordered_waiting.pop_front());
    end
    if (expected_order.size() > 0) begin
      if (expected_order[0] != record.serial)
        fail($sformatf("grant order: instruction %0d of thread %0d granted, %0d expected",
                       record.serial, thread, expected_order[0]));
      void'(expected_order.pop_front());
    end

    // hazards that must have held it back
    for (int source = 0; source < int'(instruction.src_count); source++) begin
      region_t region;
      region = source_region(instruction, source);
      for (int i = 0; i < source_range_length(region, instruction.exec_size); i++)
        if (register_pending(thread, (int'(region.origin) + i) % REGISTERS))
          fail($sformatf("instruction %0d of thread %0d reads r%0d with a write pending",
                         record.serial, thread, (int'(region.origin) + i) % REGISTERS));
    end
    for (int i = 0; i < int'(instruction.dst_len); i++)
      if (register_pending(thread, (int'(instruction.dst_reg) + i) % REGISTERS))
        fail($sformatf("instruction %0d of thread %0d writes r%0d with a write pending",
                       record.serial, thread, (int'(instruction.dst_reg) + i) % REGISTERS));

    // a writeback slot for each destination, held at least until its writeback
    if (instruction.op_class == CLASS_ALU) begin
      alu_outstanding += int'(instruction.dst_len);
      if (alu_outstanding > WRITEBACK_SLOTS)
        fail($sformatf("instruction %0d of thread %0d granted with %0d ALU destinations outstanding",
                       record.serial, thread, alu_outstanding));
    end

    // send slot must be free
    if (instruction.op_class == CLASS_SEND_RESPONSE) begin
      int slot;
      slot = int'(fields.send_slot);
      if (slot_busy[thread][slot])
        fail($sformatf("thread %0d send %0d given busy send slot %0d", thread, record.serial, slot));
      record.slot = fields.send_slot;
      slot_busy[thread][slot] = 1;
      slot_start[thread][slot] = int'(instruction.dst_reg);
      slot_length[thread][slot] = int'(instruction.dst_len);
      slot_last_edge[thread][slot] = 0;
      for (int i = 0; i < 4; i++) slot_returned[thread][slot][i] = 0;
    end
  endfunction

  // One operand beat against the model
  function automatic void take_beat();
    beat_t expected;
    instruction_t instruction;
    op_inst_t fields;
    logic [255:0] value;
    logic [31:0] care;
    int thread;

    if (operand_credits == 0) fail("operand beat sent without an operand credit");
    operand_credits--;
    beats++;
    if (measure) begin
      if (measured_first < 0) measured_first = edge_count;
      measured_last = edge_count;
      measured_beats++;
    end

    if (current == null) begin
      thread = int'(op_thread);
      if (thread >= THREADS || queued(thread) == 0)
        fail($sformatf("operand beat for thread %0d with no accepted instruction waiting", thread));
      foreach (waiting_list[i])
        if (current == null && int'(waiting_list[i].instruction.thread) == thread) begin
          current = waiting_list[i];
          waiting_list.delete(i);
        end
      beat_index = 0;
      start_instruction(current);
    end else if (op_thread != current.instruction.thread) begin
      fail($sformatf("beat of thread %0d inside instruction %0d of thread %0d", op_thread,
                     current.serial, current.instruction.thread));
    end

    if (trace)
      $display("[edge %0d] beat thread %0d source %0d half %0d last %0d inst %h data %h", edge_count,
               op_thread, op_source, op_half, op_last, op_inst, op_data);

    // fields
    instruction = current.instruction;
    thread = int'(instruction.thread);
    expected = current.beats[beat_index];
    fields = expected_op_inst(instruction, current.slot);
    if (op_source != expected.source || op_half != expected.half || op_last != expected.last)
      fail($sformatf("instruction %0d beat %0d: source %0d half %0d last %0d, expected %0d %0d %0d",
                     current.serial, beat_index, op_source, op_half, op_last,
                     expected.source, expected.half, expected.last));
    if (op_inst != fields)
      fail($sformatf("instruction %0d beat %0d: op_inst %h, expected %h", current.serial,
                     beat_index, op_inst, fields));

    // data by the region gather rule
    if (instruction.src_count == 0) begin
      value = '0;
      care = '1;
    end else begin
      registers.gather(thread, source_region(instruction, int'(expected.source)),
                       instruction.exec_size, int'(expected.half), value, care);
    end
    for (int j = 0; j < 32; j++) compared_bytes += care[j];
    for (int j = 0; j < 32; j++)
      if (care[j] && op_data[8*j +: 8] != value[8*j +: 8])
        fail($sformatf("instruction %0d thread %0d beat %0d byte %0d: op_data %h, expected %h (region %h)",
                       current.serial, thread, beat_index, j, op_data[8*j +: 8], value[8*j +: 8],
                       source_region(instruction, int'(expected.source))));

    // issue latency, counted from the edge after the intake handshake
    if (beat_index >= 1) begin
      int latency;
      latency = int'(edge_count - (current.accept_edge + 1));
      if (beat_index == 1) begin
        last_latency = latency;
        if (check_latency && latency > worst_latency) worst_latency = latency;
      end
      if (check_latency && latency > 7 + beat_index - 1 && latency_violation == "")
        latency_violation = $sformatf("instruction %0d beat %0d issue latency %0d, limit %0d",
                                      current.serial, beat_index + 1, latency, 7 + beat_index - 1);
    end

    beat_index++;
    if (expected.last) begin
      current.last_edge = edge_count;
      if (instruction.op_class == CLASS_ALU)
        for (int i = 0; i < int'(instruction.dst_len); i++) begin
          alu_pending[thread][(int'(instruction.dst_reg) + i) % REGISTERS] = 1;
          alu_last_edge[thread][(int'(instruction.dst_reg) + i) % REGISTERS] = edge_count;
        end
      if (instruction.op_class == CLASS_SEND_RESPONSE)
        slot_last_edge[thread][int'(current.slot)] = edge_count;
      current = null;
    end
  endfunction

  function automatic void take_writeback();
    int thread;
    int register_index;
    thread = int'(wb_thread);
    register_index = int'(wb_reg);
    writebacks++;
    if (trace) $display("[edge %0d] writeback thread %0d r%0d enable %h", edge_count, wb_thread, wb_reg, wb_dword_en);
    if (thread >= THREADS || !alu_pending[thread][register_index])
      fail($sformatf("writeback to thread %0d r%0d with no ALU destination outstanding", thread, register_index));
    if (edge_count <= alu_last_edge[thread][register_index])
      fail($sformatf("testbench wrote back thread %0d r%0d before its last beat", thread, register_index));
    alu_pending[thread][register_index] = 0;
    alu_outstanding--;
    registers.write(thread, register_index, wb_dword_en, wb_data);
    written_edge[thread][register_index] = edge_count;
  endfunction

  function automatic void take_return();
    int thread;
    int register_index;
    int slot;
    int index;
    thread = int'(mr_thread);
    register_index = int'(mr_reg);
    slot = int'(mr_tag);
    returns++;
    if (trace) $display("[edge %0d] return thread %0d r%0d tag %0d enable %h", edge_count, mr_thread, mr_reg, mr_tag, mr_dword_en);
    if (thread >= THREADS || !slot_busy[thread][slot])
      fail($sformatf("message return to thread %0d slot %0d that is not busy", thread, slot));
    if (!range_contains(slot_start[thread][slot], slot_length[thread][slot], register_index))
      fail($sformatf("message return to thread %0d r%0d outside slot %0d", thread, register_index, slot));
    index = (register_index - slot_start[thread][slot] + REGISTERS) % REGISTERS;
    if (slot_returned[thread][slot][index])
      fail($sformatf("second message return to thread %0d r%0d", thread, register_index));
    if (edge_count <= slot_last_edge[thread][slot])
      fail($sformatf("testbench returned thread %0d r%0d before its send's last beat", thread, register_index));
    slot_returned[thread][slot][index] = 1;
    registers.write(thread, register_index, mr_dword_en, mr_data);
    written_edge[thread][register_index] = edge_count;
    begin
      bit done;
      done = 1;
      for (int i = 0; i < slot_length[thread][slot]; i++) if (!slot_returned[thread][slot][i]) done = 0;
      if (done) slot_busy[thread][slot] = 0;
    end
  endfunction

  // A waiting disable packet is the only reason for in_ready to be low
  function automatic bit ready_low_excused();
    bit excused;
    excused = 0;
    for (int index = packet_waits.size() - 1; index >= 0; index--) begin
      longint latest;
      bit waiting;
      waiting = 0;
      latest = -1;
      foreach (packet_waits[index].serials[i]) begin
        int serial;
        serial = packet_waits[index].serials[i];
        if (!by_serial.exists(serial) || by_serial[serial].first_edge < 0) waiting = 1;
        else if (by_serial[serial].first_edge > latest) latest = by_serial[serial].first_edge;
      end
      if (!waiting && edge_count > latest + RELEASE_SLACK + 2) packet_waits.delete(index);
      else if (edge_count >= packet_waits[index].from_edge) excused = 1;
    end
    return excused;
  endfunction

  // Shift mode leaves every register undefined, the register files included,
  // so the checker starts afresh and is armed again only by the reset after it
  function automatic void shift_edge();
    if (in_shift) return;
    in_shift = 1;
    shifts++;
    armed = 0;
    in_reset = 0;
    ready_low_run = 0;
    clear_state();
    for (int t = 0; t < THREADS; t++)
      for (int r = 0; r < REGISTERS; r++) registers.forget(t, r);
    writes.writeback.clear();
    writes.message.clear();
    writes.reset_ports();
  endfunction

  function automatic void check_edge();
    // functional mode resumes only through a reset
    if (in_shift) begin
      if (rst_n) fail("scan_en fell without rst_n asserted");
      in_shift = 0;
    end

    // reset table
    if (!rst_n && !in_reset) begin
      in_reset = 1;
      resets++;
      reset_fall_edge = edge_count;
      reset_rise_edge = -1;
      forget_in_flight();
      clear_state();
    end
    if (rst_n && in_reset && reset_rise_edge < 0) reset_rise_edge = edge_count;

    // Follow the write path and compare mr_ready with the model
    begin
      bit port_reset;
      bit core_reset;
      port_reset = in_reset && edge_count >= reset_fall_edge + 2
                   && (reset_rise_edge < 0 || edge_count <= reset_rise_edge + 3);
      core_reset = in_reset && edge_count >= reset_fall_edge + 3
                   && (reset_rise_edge < 0 || edge_count <= reset_rise_edge + 2);
      if (armed && !in_reset && mr_ready != writes.mr_ready)
        fail($sformatf("mr_ready %0d, the write path model gives %0d (%0d returns buffered)", mr_ready,
                       writes.mr_ready, writes.message.occupancy()));
      writes.edge_step(port_reset, core_reset, wb_valid, int'(wb_thread) % THREADS, int'(wb_reg), wb_dword_en,
                       mr_valid, int'(mr_thread) % THREADS, int'(mr_reg), mr_dword_en);
      if (writes.writeback.lost) fail("write path model: writeback lost with every buffer entry taken");
      if (writes.writeback.occupancy() > writeback_bound)
        fail($sformatf("writeback buffer holds %0d writes, more than the bound of %0d",
                       writes.writeback.occupancy(), writeback_bound));
    end

    if (in_reset) begin
      bit forced;
      forced = edge_count >= reset_fall_edge + 3 && (reset_rise_edge < 0 || edge_count <= reset_rise_edge + 4);
      if (forced) begin
        armed = 1;
        if (in_ready || mr_ready || op_valid || in_credit != '0)
          fail($sformatf("in reset: in_ready %0d mr_ready %0d op_valid %0d in_credit %b must be low",
                         in_ready, mr_ready, op_valid, in_credit));
      end

      // writes taken before the port reset may land or not
      if (edge_count < reset_fall_edge + 2) begin
        if (wb_valid) registers.forget(int'(wb_thread) % THREADS, int'(wb_reg));
        if (mr_valid && mr_ready) registers.forget(int'(mr_thread) % THREADS, int'(mr_reg));
      end
      if (reset_rise_edge >= 0 && edge_count == reset_rise_edge + 5) begin
        if (!in_ready || !mr_ready)
          fail($sformatf("after reset: in_ready %0d mr_ready %0d must be high at edge R+5", in_ready, mr_ready));
        in_reset = 0;
        first_accept_edge = -1;
        beats_at_reset = beats;
        last_progress_edge = edge_count;
      end
    end

    if (armed && !op_valid && (op_data != '0 || op_thread != '0 || op_source != '0 || op_half
                               || op_last || op_inst != '0))
      fail("op_* fields not zero while op_valid is low");

    if (armed && !in_reset) begin
      for (int t = 0; t < THREADS; t++) begin
        if (in_credit[t]) begin
          if (intake_entries[t] == 0) fail($sformatf("in_credit[%0d] with no queue entry of thread %0d", t, t));
          intake_entries[t]--;
          credits_returned[t]++;
          last_progress_edge = edge_count;
        end
      end
      if (in_valid && in_ready) begin
        take_word(in_data);
        last_progress_edge = edge_count;
      end
      if (op_valid) begin
        take_beat();
        last_progress_edge = edge_count;
      end
      if (op_credit && operand_credits < OPERAND_CREDITS) operand_credits++;
      if (wb_valid) begin
        take_writeback();
        last_progress_edge = edge_count;
      end
      if (mr_valid && mr_ready) begin
        take_return();
        last_progress_edge = edge_count;
      end

      ready_low_run = mr_ready ? 0 : ready_low_run + 1;
      if (ready_low_run > longest_ready_low) longest_ready_low = ready_low_run;

      if (!in_ready && !ready_low_excused())
        fail("in_ready low with no configuration packet waiting");
      if (!quiet() && edge_count > last_progress_edge + PROGRESS_LIMIT)
        fail($sformatf("no progress for %0d clocks: %s", PROGRESS_LIMIT, outstanding()));
    end
  endfunction

  // Outputs are not judged in shift mode
  always @(posedge clk) begin
    edge_count++;
    if (scan_en) shift_edge();
    else check_edge();
  end

endmodule
