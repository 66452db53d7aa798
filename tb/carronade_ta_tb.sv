// Carronade-TA top-level testbench

module carronade_ta_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import carronade_ta_model_pkg::*;
  import carronade_ta_tb_pkg::*;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_valid;
  logic         in_ready;
  logic [95:0]  in_data;
  logic [6:0]   in_credit;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         op_valid;
  logic [255:0] op_data;
  logic [2:0]   op_thread;
  logic [1:0]   op_source;
  logic         op_half;
  logic         op_last;
  logic [39:0]  op_inst;
  logic         op_credit;
  logic         wb_valid;
  logic [2:0]   wb_thread;
  logic [6:0]   wb_reg;
  logic [7:0]   wb_dword_en;
  logic [255:0] wb_data;
  logic         mr_valid;
  logic         mr_ready;
  logic [2:0]   mr_thread;
  logic [6:0]   mr_reg;
  logic [1:0]   mr_tag;
  logic [7:0]   mr_dword_en;
  logic [255:0] mr_data;

  carronade_ta dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_credit   (in_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .op_valid    (op_valid),
    .op_data     (op_data),
    .op_thread   (op_thread),
    .op_source   (op_source),
    .op_half     (op_half),
    .op_last     (op_last),
    .op_inst     (op_inst),
    .op_credit   (op_credit),
    .wb_valid    (wb_valid),
    .wb_thread   (wb_thread),
    .wb_reg      (wb_reg),
    .wb_dword_en (wb_dword_en),
    .wb_data     (wb_data),
    .mr_valid    (mr_valid),
    .mr_ready    (mr_ready),
    .mr_thread   (mr_thread),
    .mr_reg      (mr_reg),
    .mr_tag      (mr_tag),
    .mr_dword_en (mr_dword_en),
    .mr_data     (mr_data)
  );

  ta_dispatcher dispatcher (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready_pin  (in_ready),
    .in_credit_pin (in_credit)
  );

  ta_pipe pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_valid_pin  (op_valid),
    .op_thread_pin (op_thread),
    .op_last_pin   (op_last),
    .op_inst_pin   (op_inst),
    .op_credit     (op_credit),
    .wb_valid      (wb_valid),
    .wb_thread     (wb_thread),
    .wb_reg        (wb_reg),
    .wb_dword_en   (wb_dword_en),
    .wb_data       (wb_data)
  );

  ta_message_unit message_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_valid_pin  (op_valid),
    .op_thread_pin (op_thread),
    .op_last_pin   (op_last),
    .op_inst_pin   (op_inst),
    .mr_valid      (mr_valid),
    .mr_ready_pin  (mr_ready),
    .mr_thread     (mr_thread),
    .mr_reg        (mr_reg),
    .mr_tag        (mr_tag),
    .mr_dword_en   (mr_dword_en),
    .mr_data       (mr_data)
  );

  ta_checker monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready_pin  (in_ready),
    .in_credit_pin (in_credit),
    .op_valid_pin  (op_valid),
    .op_data_pin   (op_data),
    .op_thread_pin (op_thread),
    .op_source_pin (op_source),
    .op_half_pin   (op_half),
    .op_last_pin   (op_last),
    .op_inst_pin   (op_inst),
    .op_credit     (op_credit),
    .wb_valid      (wb_valid),
    .wb_thread     (wb_thread),
    .wb_reg        (wb_reg),
    .wb_dword_en   (wb_dword_en),
    .wb_data       (wb_data),
    .mr_valid      (mr_valid),
    .mr_ready_pin  (mr_ready),
    .mr_thread     (mr_thread),
    .mr_reg        (mr_reg),
    .mr_tag        (mr_tag),
    .mr_dword_en   (mr_dword_en),
    .mr_data       (mr_data)
  );

  // Run limit, well above the longest test
  localparam longint EDGE_LIMIT = 400000;

  real                  period_ns = 1.25;
  string                test_name = "workload";
  int                   seed = 1;
  bench_random          random;
  instruction_generator generator;

  // Clock from the period the run is given
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    if (monitor.edge_count > EDGE_LIMIT) monitor.fail("watchdog: run limit reached");

  // Common steps
  function automatic void note(string text);
    if (!monitor.failed) $display("[edge %0d] %s", monitor.edge_count, text);
  endfunction

  task automatic tick(int clocks = 1);
    repeat (clocks) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic push(instruction_t instruction);
    dispatcher.push_instruction(instruction);
  endtask

  task automatic push_config(bit set_enable, logic [6:0] enable, bit set_priority, logic [13:0] levels);
    dispatcher.push(config_word(set_enable, enable, set_priority, levels));
  endtask

  function automatic bit all_idle();
    return monitor.quiet() && dispatcher.empty() && pipe.pending.size() == 0 && message_unit.idle()
           && (pipe.credit_mode == pipe.CREDIT_HOLD || monitor.operand_credits == OPERAND_CREDITS);
  endfunction

  task automatic wait_idle(string what, int limit = 20000);
    int waited;
    waited = 0;
    while (!all_idle()) begin
      tick();
      waited++;
      if (waited > limit)
        monitor.fail($sformatf("%s did not drain in %0d clocks: %s", what, limit, monitor.outstanding()));
    end
    tick(2);
  endtask

  task automatic wait_accepted(int limit = 5000);
    int waited;
    waited = 0;
    while (!dispatcher.empty()) begin
      tick();
      waited++;
      if (waited > limit) monitor.fail("dispatcher words not accepted");
    end
  endtask

  task automatic wait_beats(longint count, int limit = 5000);
    int waited;
    waited = 0;
    while (monitor.beats < count) begin
      tick();
      waited++;
      if (waited > limit) monitor.fail($sformatf("beat count %0d not reached", count));
    end
  endtask

  task automatic wait_held_writeback(int thread, int register_index);
    int waited;
    waited = 0;
    while (!pipe.waiting(thread, register_index)) begin
      tick();
      waited++;
      if (waited > 2000) monitor.fail($sformatf("thread %0d r%0d writer never issued", thread, register_index));
    end
  endtask

  task automatic wait_held_response(int thread, int register_index);
    int waited;
    waited = 0;
    while (!message_unit.waiting(thread, register_index)) begin
      tick();
      waited++;
      if (waited > 2000) monitor.fail($sformatf("thread %0d r%0d send never issued", thread, register_index));
    end
  endtask

  // Hold the writebacks of five writers and the returns of five sends, so that
  // exactly the eight writeback slots and the four send slots of thread 2 fill
  task automatic fill_slots(string what);
    for (int k = 0; k < 5; k++) begin
      pipe.hold_writeback(5, 40 + 2 * k, 8'hff);
      pipe.hold_writeback(5, 41 + 2 * k, 8'hff);
      push(generator.writer(5, 40 + 2 * k, 2));
    end
    for (int k = 0; k < 20; k++) message_unit.hold_response(2, 40 + k, 8'hff);
    for (int k = 0; k < 5; k++) push(generator.request(2, 40 + 4 * k, 4));
    tick(100);
    if (pipe.held_count() != 8)
      monitor.fail($sformatf("%s: %0d writebacks outstanding on 8 writeback slots", what, pipe.held_count()));
    if (message_unit.held_count() != 16)
      monitor.fail($sformatf("%s: %0d returns outstanding on 4 send slots", what, message_unit.held_count()));
    note($sformatf("%s: eight writeback slots and four send slots in use", what));
  endtask

  task automatic release_slots();
    for (int k = 0; k < 10; k++) pipe.release_writeback(5, 40 + k);
    for (int k = 0; k < 20; k++) message_unit.release_response(2, 40 + k);
  endtask

  // Pipe and message unit settings for ordinary traffic
  task automatic plain_settings();
    pipe.credit_mode = pipe.CREDIT_NEXT;
    pipe.delay_min = 1;
    pipe.delay_max = 6;
    pipe.partial_percent = 0;
    pipe.partial_delay_max = 3;
    pipe.partial_gap = 0;
    pipe.off_percent = 0;
    message_unit.delay_min = 1;
    message_unit.delay_max = 10;
    message_unit.partial_percent = 0;
    message_unit.off_percent = 0;
    message_unit.random_order = 1;
    dispatcher.idle_percent = 0;
  endtask

  // Fill registers low to high (low may be negative) of every thread
  task automatic preload(int low, int high);
    int saved_partial;
    int saved_off;
    saved_partial = pipe.partial_percent;
    saved_off = pipe.off_percent;
    pipe.partial_percent = 0;
    pipe.off_percent = 0;
    for (int register_index = low; register_index <= high; register_index += 2)
      for (int t = 0; t < THREADS; t++)
        push(generator.writer(t, (register_index + REGISTERS) % REGISTERS, register_index + 1 <= high ? 2 : 1));
    wait_idle("preload");
    pipe.partial_percent = saved_partial;
    pipe.off_percent = saved_off;
    note($sformatf("preload: r%0d to r%0d of every thread written", (low + REGISTERS) % REGISTERS,
                   (high + REGISTERS) % REGISTERS));
  endtask

  // Read registers back through contiguous dword sources
  task automatic read_back(int thread, int register_index, int count);
    for (int i = 0; i < count; i += 2) begin
      region_t first;
      region_t second;
      first = generator.contiguous((register_index + i) % REGISTERS, 1'b0, 2'd2);
      second = generator.contiguous((register_index + i + 1) % REGISTERS, 1'b0, 2'd2);
      push(generator.reader(thread, 1'b0, first, second, i + 1 < count ? 2 : 1));
    end
  endtask

  // Hazard-free ALU stream over the given threads, destinations in r64 to r127
  task automatic ordered_stream(int count, int first_thread, int last_thread, int phase = 0);
    int threads;
    threads = last_thread - first_thread + 1;
    for (int k = 0; k < count; k++) begin
      int thread;
      thread = first_thread + k % threads;
      push(generator.simd8_pair(thread, 0, 31, 64 + (phase + k / threads) % 64, 1));
    end
  endtask

  // Drain, with a line every 200 instructions
  task automatic report_progress(string phase, int limit = 40000);
    longint next_report;
    int waited;
    next_report = monitor.issued + 200;
    waited = 0;
    while (!all_idle()) begin
      tick();
      waited++;
      if (waited > limit)
        monitor.fail($sformatf("%s did not drain in %0d clocks: %s", phase, limit, monitor.outstanding()));
      if (monitor.issued >= next_report) begin
        note($sformatf("%s: %0d instructions issued, %0d beats, %0d writebacks, %0d returns", phase,
                       monitor.issued, monitor.beats, monitor.writebacks, monitor.returns));
        next_report += 200;
      end
    end
    tick(2);
  endtask

  // Sustained two-source SIMD8 stream from all seven threads
  task automatic test_workload();
    real rate;
    plain_settings();
    preload(0, 31);

    // Writebacks are kept within 6 edges of the last beat. At 7 or 8 a
    // writeback can land in the two clocks in which its thread's next
    // instruction, fourteen clocks later in the seven-thread rotation, reads
    // its macros, and the workload excludes a write to a thread while it is read.
    pipe.delay_min = 1;
    pipe.delay_max = 6;

    // Partial writebacks come early so that they land while other threads are
    // read. The write half of a partial write holds the writeback bus for a
    // second clock, so the edge after it is kept free. Otherwise the next
    // writeback would be pushed a clock later, into its thread's next read.
    pipe.partial_percent = 25;
    pipe.partial_delay_max = 3;
    pipe.partial_gap = 1;

    note("workload: 1400 two-source SIMD8 instructions from seven threads");
    // the stream's time window, for a power analysis of the steady traffic alone
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    monitor.mark_ordered = 1;
    monitor.start_measure();
    ordered_stream(1400, 0, 6);
    report_progress("workload");
    monitor.measure = 0;
    monitor.mark_ordered = 0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    rate = monitor.measured_rate();
    note($sformatf("workload: %0d beats from edge %0d to %0d", monitor.measured_beats,
                   monitor.measured_first, monitor.measured_last));
    $display("FIGURE gather_rate_pct %0.1f", rate);
    if (rate < 100.0) monitor.fail($sformatf("gather rate %0.1f%% below 100%%", rate));
  endtask

  // Sweep a write to r12 across the first decode of a reader of the same
  // thread. A reader of odd registers only must not wait for the even macro,
  // so its first beat stays at cycle 5; the reader of r10 does wait, which
  // shows that the sweep reaches the decode.
  task automatic even_macro_writes(logic [7:0] enable);
    int worst_even;
    int expected;
    expected = (enable == 8'hff) ? 1 : 2;
    worst_even = 0;
    for (int offset = 0; offset < 5; offset++) begin
      for (int kind = 0; kind < 4; kind++) begin
        instruction_t reading;
        int thread;
        int serial;
        int delay;
        thread = (offset + kind) % THREADS;

        // Pick the reader
        case (kind)
          0: reading = generator.reader(thread, 1'b0, generator.contiguous(11, 1'b0, 2'd2),
                                        generator.contiguous(13, 1'b0, 2'd2), 2);
          1: reading = generator.reader(thread, 1'b0, generator.contiguous(11, 1'b0, 2'd2), '0, 1);
          2: reading = generator.reader(thread, 1'b0, '0, '0, 0);
          default: reading = generator.reader(thread, 1'b0, generator.contiguous(10, 1'b0, 2'd2),
                                              generator.contiguous(13, 1'b0, 2'd2), 2);
        endcase

        // Hold the write, then release it behind the reader
        pipe.hold_writeback(thread, 12, enable);
        push(generator.writer(thread, 12, 1));
        wait_held_writeback(thread, 12);
        tick(4);
        serial = monitor.next_serial;
        push(reading);
        tick(offset);
        pipe.release_writeback(thread, 12);
        wait_idle("even macro write", 500);

        // Compare the first beat with cycle 5
        delay = int'(monitor.by_serial[serial].first_edge - (monitor.accept_edges[serial] + 1)) - 5;
        if (kind == 3) begin
          if (delay > worst_even) worst_even = delay;
        end else if (delay != 0) begin
          monitor.fail($sformatf("latency: thread %0d reader %0d of odd registers %0d clocks late, offset %0d",
                                 thread, kind, delay, offset));
        end
      end
    end

    // Check that the sweep met the decode
    if (worst_even != expected)
      monitor.fail($sformatf("latency: r10 reader at most %0d clocks late with r12 enables %h, %0d expected",
                             worst_even, enable, expected));
    note($sformatf("latency: r12 enables %h, odd-register readers on time, r10 reader %0d clocks late",
                   enable, worst_even));
  endtask

  // One instruction at a time on an idle unit
  task automatic test_latency();
    plain_settings();
    preload(0, 15);
    monitor.check_latency = 1;
    for (int k = 0; k < 48; k++) begin
      instruction_t instruction;
      int thread;
      thread = k % THREADS;
      case (k % 8)
        0: instruction = generator.simd8_pair(thread, 0, 15, 100, 1);
        1: begin
          instruction = generator.simd8_pair(thread, 0, 15, 100, 2);
          instruction.src0 = generator.contiguous(2, 1'b0, 2'd2);
          instruction.src1 = generator.contiguous(3, 1'b0, 2'd2);
        end
        2: begin
          // SIMD16 dword: two 64-byte sources, four beats
          instruction = generator.simd8_pair(thread, 0, 15, 100, 2);
          instruction.exec_size = 1'b1;
          instruction.src0 = generator.region(1'b1, 2'd2, 0, 15);
          instruction.src1 = generator.region(1'b1, 2'd2, 0, 15);
        end
        3: begin
          // SIMD8 qword then dword, three beats
          instruction = generator.simd8_pair(thread, 0, 15, 100, 1);
          instruction.src0 = generator.region(1'b0, 2'd3, 0, 15);
        end
        4: begin
          instruction = generator.simd8_pair(thread, 0, 15, 100, 1);
          instruction.src1 = generator.region(1'b0, 2'd3, 0, 15);
        end
        5: begin
          instruction = generator.simd8_pair(thread, 0, 15, 100, 0);
          instruction.exec_size = 1'b1;
          instruction.src0 = generator.region(1'b1, 2'd1, 0, 15);
          instruction.src1 = generator.region(1'b1, 2'd0, 0, 15);
        end
        6: begin
          // one 64-byte source, two beats
          instruction = generator.simd8_pair(thread, 0, 15, 100, 1);
          instruction.src_count = 2'd1;
          instruction.exec_size = 1'b1;
          instruction.src0 = generator.region(1'b1, 2'd2, 0, 15);
          instruction.src1 = '0;
        end
        default: begin
          instruction = generator.simd8_pair(thread, 0, 15, 100, 1);
          instruction.src0 = generator.region(1'b0, 2'd0, 0, 15);
          instruction.src1 = generator.region(1'b0, 2'd1, 0, 15);
        end
      endcase
      push(instruction);
      wait_idle("latency instruction", 500);
      tick(4);
      note($sformatf("latency: thread %0d, %0d beats, second beat at cycle %0d", thread,
                     instruction_beats(instruction), monitor.last_latency));
    end
    monitor.check_latency = 0;

    // Write the even macro while only the odd one is read
    even_macro_writes(8'hff);
    even_macro_writes(8'h3c);

    $display("FIGURE issue_latency_cycles %0d", monitor.worst_latency);
    if (monitor.latency_violation != "") monitor.fail(monitor.latency_violation);
  endtask

  // Random traffic of every class with packets, partial writes and stalls
  task automatic test_random();
    int disabled_thread;
    int enable_after;
    plain_settings();
    preload(-4, 31);
    pipe.delay_max = 12;
    pipe.partial_percent = 30;
    pipe.partial_delay_max = 12;
    pipe.off_percent = 10;
    message_unit.delay_max = 40;
    message_unit.partial_percent = 30;
    message_unit.off_percent = 10;
    dispatcher.idle_percent = 15;
    disabled_thread = -1;
    enable_after = 0;

    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: pipe.credit_mode = pipe.CREDIT_NEXT;
        1: begin
          pipe.credit_mode = pipe.CREDIT_RANDOM;
          pipe.credit_percent = 35;
        end
        2: begin
          pipe.credit_mode = pipe.CREDIT_INTERVAL;
          pipe.credit_interval = 3;
        end
        default: begin
          // long pipe latency, so the writeback slots fill
          pipe.credit_mode = pipe.CREDIT_NEXT;
          pipe.delay_min = 8;
          pipe.delay_max = 30;
          pipe.partial_delay_max = 30;
        end
      endcase
      note($sformatf("random: phase %0d, credit mode %s, writebacks %0d to %0d edges after the last beat",
                     phase, pipe.credit_mode.name(), pipe.delay_min, pipe.delay_max));
      for (int k = 0; k < 500; k++) begin
        int pick;
        pick = random.range(0, 99);
        if (pick < 2) begin
          logic [13:0] levels;
          levels = 14'(random.range(0, 16383));
          push_config(0, '0, 1, levels);
        end else if (pick < 4 && disabled_thread < 0) begin
          disabled_thread = random.range(0, THREADS - 1);
          enable_after = random.range(3, 30);
          push_config(1, ~(7'd1 << disabled_thread), random.chance(30), 14'(random.range(0, 16383)));
        end else begin
          push(generator.mixed(random.range(0, THREADS - 1), -4, 31));
        end
        enable_after--;
        if (disabled_thread >= 0 && enable_after <= 0) begin
          push_config(1, 7'h7f, 0, '0);
          disabled_thread = -1;
        end
        if (random.chance(5)) dispatcher.push_idle(random.range(1, 20));
      end
      if (disabled_thread >= 0) begin
        push_config(1, 7'h7f, 0, '0);
        disabled_thread = -1;
      end
      report_progress("random");
      note($sformatf("random: phase %0d drained, %0d issued, %0d discarded", phase, monitor.issued,
                     monitor.discarded));
    end
    push_config(1, 7'h7f, 1, '0);
    wait_idle("random end");
  endtask

  // Partial writes, write bus claims and requests meeting on one macro
  task automatic test_writes();
    real rate;
    plain_settings();
    preload(0, 63);

    // Stream threads 0 to 3 while threads 4 to 6 take partial writebacks
    note("writes: partial writebacks to threads that are not being read");
    monitor.mark_ordered = 1;
    monitor.start_measure();
    for (int k = 0; k < 240; k++) begin
      push(generator.simd8_pair(k % 4, 0, 31, 64 + (k / 4) % 64, 1));
      if (k % 4 == 3) begin
        int thread;
        int register_index;
        thread = 4 + (k / 4) % 3;
        register_index = 40 + (k / 12) % 20;
        pipe.shape_writeback(thread, register_index, (k % 8 == 3) ? 8'h0f : 8'h3c);
        push(generator.writer(thread, register_index, 1));
      end
    end
    report_progress("writes");
    monitor.measure = 0;
    monitor.mark_ordered = 0;
    rate = monitor.measured_rate();
    note($sformatf("writes: stream rate %0.1f%% with partial writebacks to other threads", rate));
    for (int t = 4; t < THREADS; t++) read_back(t, 40, 20);
    wait_idle("partial read back");

    // Follow a partial writeback with a full one on the next clocks
    note("writes: partial writeback followed by a full writeback on the next clocks");
    for (int variant = 0; variant < 6; variant++) begin
      int first_thread;
      int second_thread;
      int second_register;
      int gap;
      first_thread = 1;
      second_thread = (variant < 3) ? 2 : 1;
      second_register = (variant < 3) ? 52 : 53;
      gap = variant % 3 + 1;
      pipe.hold_writeback(first_thread, 50, 8'h0f);
      pipe.hold_writeback(second_thread, second_register, 8'hff);
      push(generator.writer(first_thread, 50, 1));
      push(generator.writer(second_thread, second_register, 1));
      wait_held_writeback(first_thread, 50);
      wait_held_writeback(second_thread, second_register);
      pipe.release_writeback(first_thread, 50);
      tick(gap);
      pipe.release_writeback(second_thread, second_register);
      tick(1);
      read_back(first_thread, 50, 1);
      read_back(second_thread, second_register, 1);
      wait_idle("partial then full writeback");
    end

    // Claim the odd macro for a write while source 1 is decoded
    note("writes: write claim on the odd macro during a second-source decode");
    for (int offset = 0; offset < 14; offset++) begin
      instruction_t first;
      instruction_t other;
      pipe.hold_writeback(0, 21, (offset % 2) ? 8'h33 : 8'hff);
      push(generator.writer(0, 21, 1));
      wait_held_writeback(0, 21);
      first = generator.simd8_pair(0, 0, 15, 100, 0);
      first.op_class = CLASS_SEND;
      first.src0 = generator.contiguous(10, 1'b0, 2'd2);
      first.src1 = generator.contiguous(13, 1'b0, 2'd2);
      other = generator.simd8_pair(3, 0, 31, 100, 0);
      other.op_class = CLASS_SEND;
      push(first);
      push(other);
      push(generator.simd8_pair(5, 0, 31, 101, 1));
      tick(offset);
      pipe.release_writeback(0, 21);
      wait_idle("odd macro claim");
    end
    read_back(0, 21, 1);
    wait_idle("odd macro read back");

    // Meet a writeback, a message return and a read on one macro
    note("writes: writeback, message return and read meeting on one macro");
    for (int step = 0; step < 40; step++) begin
      instruction_t reading;
      int variant;
      int delay;
      variant = step % 4;
      delay = step / 4;
      pipe.hold_writeback(2, 31, (variant & 1) ? 8'hf0 : 8'hff);
      message_unit.hold_response(2, 33, (variant & 2) ? 8'h0f : 8'hff);
      push(generator.writer(2, 31, 1));
      push(generator.request(2, 33, 1));
      wait_held_writeback(2, 31);
      wait_held_response(2, 33);
      reading = generator.reader(2, 1'b0, generator.contiguous(35, 1'b0, 2'd2),
                                 generator.contiguous(37, 1'b0, 2'd2), 2);
      push(reading);
      push(generator.simd8_pair(5, 0, 31, 102, 1));
      tick(delay);
      pipe.release_writeback(2, 31);
      message_unit.release_response(2, 33);
      wait_idle("writeback, return and read");
      read_back(2, 31, 3);
      wait_idle("meeting read back");
    end

    // Queue writebacks in the write buffer, one burst per thread
    note("writes: bursts of eight partial writebacks to one macro");
    begin
      logic [7:0] masks [THREADS];
      masks = '{8'h3f, 8'hf0, 8'h1e, 8'h7f, 8'hfe, 8'h30, 8'h5d};
      for (int t = 0; t < THREADS; t++) buffer_burst(t, 40 + t % 2, masks[t]);
    end
    buffer_depth();
  endtask

  // Release eight held partial writebacks to one macro on consecutive edges.
  // Each of them holds the macro for two clocks, so about half of them wait in
  // the write buffer at once. The registers are read back afterwards.
  task automatic buffer_burst(int thread, int first_register, logic [7:0] enable);
    for (int k = 0; k < 8; k++) begin
      pipe.hold_writeback(thread, first_register + 2 * k, enable);
      push(generator.writer(thread, first_register + 2 * k, 1));
    end
    for (int k = 0; k < 8; k++) wait_held_writeback(thread, first_register + 2 * k);
    for (int k = 0; k < 8; k++) pipe.release_writeback(thread, first_register + 2 * k);
    wait_idle("buffer burst");
    read_back(thread, first_register, 16);
    wait_idle("buffer burst read back");
  endtask

  // Writeback or return held for a given offset in a release plan. A late
  // writeback belongs to a writer that waits for a writeback slot.
  typedef enum int {PLAN_WRITEBACK, PLAN_RETURN, PLAN_LATE} plan_kind_t;

  typedef struct {
    int         offset;
    plan_kind_t kind;
    int         thread;
    int         register_index;
    logic [7:0] enable;
  } release_t;

  // Hold the writebacks and returns of a plan, then release each one for the
  // edge after its offset. Returns are held from one-register sends.
  task automatic run_plan(release_t plan [$]);
    int position;
    int saved_min;
    int saved_max;
    saved_min = pipe.delay_min;
    saved_max = pipe.delay_max;
    pipe.delay_min = 1;
    pipe.delay_max = 1;

    foreach (plan[k]) begin
      case (plan[k].kind)
        PLAN_RETURN: begin
          message_unit.hold_response(plan[k].thread, plan[k].register_index, plan[k].enable);
          push(generator.request(plan[k].thread, plan[k].register_index, 1));
        end
        PLAN_WRITEBACK: begin
          pipe.hold_writeback(plan[k].thread, plan[k].register_index, plan[k].enable);
          push(generator.writer(plan[k].thread, plan[k].register_index, 1));
        end
        default: ;
      endcase
    end
    foreach (plan[k])
      if (plan[k].kind == PLAN_RETURN) wait_held_response(plan[k].thread, plan[k].register_index);
      else if (plan[k].kind == PLAN_WRITEBACK) wait_held_writeback(plan[k].thread, plan[k].register_index);

    // Queue the late writers, which wait for a free slot
    foreach (plan[k])
      if (plan[k].kind == PLAN_LATE) begin
        pipe.hold_writeback(plan[k].thread, plan[k].register_index, plan[k].enable);
        push(generator.writer(plan[k].thread, plan[k].register_index, 1));
      end
    tick(20);

    position = 0;
    for (int step = 0; position < plan.size(); step++) begin
      while (position < plan.size() && plan[position].offset == step) begin
        if (plan[position].kind == PLAN_RETURN)
          message_unit.release_response(plan[position].thread, plan[position].register_index);
        else
          pipe.release_writeback(plan[position].thread, plan[position].register_index);
        position++;
      end
      tick();
    end
    wait_idle("release plan");
    pipe.delay_min = saved_min;
    pipe.delay_max = saved_max;

    foreach (plan[k]) read_back(plan[k].thread, plan[k].register_index, 1);
    wait_idle("release plan read back");
  endtask

  // Release writebacks and returns on the edges of the two cases in the
  // specification's "Writeback buffer occupancy". Partial writes keep the bus
  // busy while full writes wait, and message returns take the macros of the
  // waiting writes in between.
  task automatic buffer_depth();
    release_t plan [$];
    int       most;

    // eight writebacks: entry 5 is taken
    note("writes: eight writebacks and four returns released to reach buffer entry 5");
    monitor.writes.deepest = -1;
    plan = '{'{2, PLAN_RETURN, 4, 101, 8'h80}, '{3, PLAN_WRITEBACK, 4, 81, 8'h7f},
             '{3, PLAN_RETURN, 0, 100, 8'h7f}, '{4, PLAN_WRITEBACK, 0, 80, 8'hff},
             '{5, PLAN_WRITEBACK, 0, 82, 8'hff}, '{5, PLAN_RETURN, 0, 102, 8'h7f},
             '{6, PLAN_WRITEBACK, 3, 81, 8'h7f}, '{6, PLAN_RETURN, 0, 104, 8'h80},
             '{7, PLAN_WRITEBACK, 0, 84, 8'hff}, '{8, PLAN_WRITEBACK, 0, 86, 8'h80},
             '{9, PLAN_WRITEBACK, 0, 88, 8'h80}, '{10, PLAN_WRITEBACK, 0, 90, 8'h80}};
    run_plan(plan);
    if (monitor.writes.deepest < 5)
      monitor.fail($sformatf("writes: buffer entry %0d reached, entry 5 expected", monitor.writes.deepest));

    // ten writebacks, two of them on slots freed during the plan: the bound
    note("writes: ten writebacks and four returns released to hold six writes in the buffer");
    monitor.writes.most = 0;
    plan = '{'{1, PLAN_WRITEBACK, 3, 80, 8'h7f}, '{2, PLAN_WRITEBACK, 1, 81, 8'hff},
             '{2, PLAN_RETURN, 1, 101, 8'h7f}, '{3, PLAN_WRITEBACK, 6, 81, 8'h7f},
             '{3, PLAN_RETURN, 1, 103, 8'h7f}, '{4, PLAN_WRITEBACK, 6, 83, 8'h7f},
             '{5, PLAN_WRITEBACK, 6, 85, 8'h7f}, '{5, PLAN_RETURN, 1, 105, 8'h7f},
             '{6, PLAN_WRITEBACK, 1, 83, 8'hff}, '{7, PLAN_WRITEBACK, 1, 85, 8'hff},
             '{7, PLAN_RETURN, 1, 107, 8'h7f}, '{8, PLAN_WRITEBACK, 1, 87, 8'hff},
             '{9, PLAN_LATE, 1, 89, 8'h80}, '{10, PLAN_LATE, 0, 80, 8'h80}};
    run_plan(plan);
    most = monitor.writes.most;
    if (most != WRITEBACK_BOUND)
      monitor.fail($sformatf("writes: buffer held at most %0d writes, %0d expected", most, WRITEBACK_BOUND));
    note($sformatf("writes: buffer entry %0d reached, %0d writes held at most", monitor.writes.deepest, most));
  endtask

  // Shuffle with the bench's own random source
  function automatic void shuffle(ref int items [$]);
    for (int k = items.size() - 1; k > 0; k--) begin
      int pick;
      int swapped;
      pick = random.range(0, k);
      swapped = items[k];
      items[k] = items[pick];
      items[pick] = swapped;
    end
  endfunction

  // Hold four sends of one thread, one per slot, then check that a reader just
  // past each response range goes ahead and a reader of its last register
  // waits. The ranges start 8 registers apart, so no reader meets another range.
  task automatic slot_round(int thread);
    int lengths [SEND_SLOTS];
    int serials [$];
    int order [$];
    for (int s = 0; s < SEND_SLOTS; s++) begin
      lengths[s] = (s + thread) % SEND_SLOTS + 1;
      for (int i = 0; i < lengths[s]; i++) message_unit.hold_response(thread, 8 * s + i, 8'hff);
      push(generator.request(thread, 8 * s, lengths[s]));
    end
    for (int s = 0; s < SEND_SLOTS; s++) wait_held_response(thread, 8 * s + lengths[s] - 1);

    // read past each range, which must not wait
    serials.delete();
    for (int s = 0; s < SEND_SLOTS; s++) begin
      serials.push_back(monitor.next_serial + s);
      read_back(thread, 8 * s + lengths[s], 1);
    end
    tick(40);
    foreach (serials[k])
      if (!monitor.by_serial.exists(serials[k]) || monitor.by_serial[serials[k]].first_edge < 0)
        monitor.fail($sformatf("sends: thread %0d reader of r%0d waited for a send slot that does not cover it",
                               thread, 8 * k + lengths[k]));

    // read the last register of each range, which must wait, one slot at a time
    // in random order so that every reader enters while its slot is busy
    for (int s = 0; s < SEND_SLOTS; s++) order.push_back(s);
    shuffle(order);
    foreach (order[k]) begin
      int slot;
      int serial;
      int waited;
      int returns [$];
      slot = order[k];
      serial = monitor.next_serial;
      read_back(thread, 8 * slot + lengths[slot] - 1, 1);
      tick(40);
      if (monitor.by_serial.exists(serial) && monitor.by_serial[serial].first_edge >= 0)
        monitor.fail($sformatf("sends: thread %0d reader of r%0d did not wait for its send", thread,
                               8 * slot + lengths[slot] - 1));

      // release the returns of this slot in random order
      for (int i = 0; i < lengths[slot]; i++) returns.push_back(8 * slot + i);
      shuffle(returns);
      foreach (returns[i]) begin
        message_unit.release_response(thread, returns[i]);
        tick(random.range(0, 3));
      end
      waited = 0;
      while (!monitor.by_serial.exists(serial) || monitor.by_serial[serial].first_edge < 0) begin
        tick();
        waited++;
        if (waited > 500)
          monitor.fail($sformatf("sends: thread %0d reader of r%0d never issued", thread,
                                 8 * slot + lengths[slot] - 1));
      end
    end
    wait_idle("send slot round");
    for (int s = 0; s < SEND_SLOTS; s++) read_back(thread, 8 * s, lengths[s]);
    wait_idle("send slot read back");
    note($sformatf("sends: thread %0d slots held with lengths %0d %0d %0d %0d", thread, lengths[0],
                   lengths[1], lengths[2], lengths[3]));
  endtask

  // Move r10-r11 to r11-r12 of thread 4, so that the destination overlaps the
  // source. Partial returns to odd registers of the same thread claim the odd
  // macro while the second half (window r11, r12) is decoded, and the pipe
  // writes back at the first edge after op_last. The release point is swept
  // so that the returns meet the second half's read at several offsets.
  task automatic overlapping_move();
    int saved_min;
    int saved_max;
    longint widest;
    saved_min = pipe.delay_min;
    saved_max = pipe.delay_max;
    pipe.delay_min = 1;
    pipe.delay_max = 1;
    widest = 0;
    note("sends: SIMD16 move of r10-r11 to r11-r12 with its second half stalled");
    for (int offset = 0; offset < 6; offset++) begin
      instruction_t move;
      tracked_instruction record;
      int serial;
      longint gap;
      longint first_write;

      // hold partial returns to r41, r43, r45 and r47
      for (int k = 0; k < SEND_SLOTS; k++) begin
        message_unit.hold_response(4, 41 + 2 * k, 8'h3c);
        push(generator.request(4, 41 + 2 * k, 1));
      end
      for (int k = 0; k < SEND_SLOTS; k++) wait_held_response(4, 41 + 2 * k);

      // issue the move and release the returns behind it
      move = generator.blank(4, CLASS_ALU);
      move.exec_size = 1'b1;
      move.src_count = 2'd1;
      move.src0 = generator.contiguous(10, 1'b1, 2'd2);
      move.dst_reg = 7'd11;
      move.dst_len = 3'd2;
      pipe.shape_writeback(4, 11, 8'hff);
      pipe.shape_writeback(4, 12, 8'hff);
      serial = monitor.next_serial;
      push(move);
      tick(offset);
      for (int k = 0; k < SEND_SLOTS; k++) message_unit.release_response(4, 41 + 2 * k);
      wait_idle("overlapping move");

      // check the stall and the writeback edge
      record = monitor.by_serial[serial];
      gap = record.last_edge - record.first_edge;
      if (gap > widest) widest = gap;
      first_write = monitor.written_edge[4][11];
      if (monitor.written_edge[4][12] < first_write) first_write = monitor.written_edge[4][12];
      if (first_write != record.last_edge + 1)
        monitor.fail($sformatf("sends: move writeback at edge %0d, op_last at edge %0d", first_write,
                               record.last_edge));
      note($sformatf("sends: move release offset %0d, second half %0d edges after the first", offset, gap));

      // read the destination back
      read_back(4, 11, 2);
      wait_idle("overlapping move read back");
    end
    if (widest < 4)
      monitor.fail($sformatf("sends: move halves at most %0d edges apart, returns never stalled the read",
                             widest));
    pipe.delay_min = saved_min;
    pipe.delay_max = saved_max;
  endtask

  // Send slots, returns in any order and retirement timing
  task automatic test_sends();
    int held;
    plain_settings();
    preload(0, 31);

    // Hold the returns of five sends, then read the fifth response
    note("sends: five sends from thread 2 with all returns held");
    for (int r = 40; r < 60; r++) message_unit.hold_response(2, r, (r % 5 == 0) ? 8'h00 : 8'hff);
    for (int s = 0; s < 5; s++) push(generator.request(2, 40 + 4 * s, 4));
    read_back(2, 56, 4);
    tick(80);
    held = message_unit.pending.size();
    if (held != 16) monitor.fail($sformatf("%0d returns pending with four send slots, 16 expected", held));
    note("sends: four sends issued, the fifth waits for a slot");
    for (int r = 43; r >= 40; r--) begin
      message_unit.release_response(2, r);
      tick(random.range(1, 4));
    end
    tick(60);
    held = message_unit.pending.size();
    if (held != 16) monitor.fail($sformatf("%0d returns pending after a slot was freed, 16 expected", held));
    for (int r = 44; r < 60; r++) begin
      message_unit.release_response(2, 44 + (r * 7) % 16);
      tick(random.range(0, 3));
    end
    wait_idle("five sends");
    note("sends: fifth response read back");

    // Fill the four send slots of every thread, lengths rotated over the slots
    note("sends: four sends on every thread, lengths 1 to 4, returns held");
    for (int t = 0; t < THREADS; t++) slot_round(t);

    // Return in random order with all-clear beats
    note("sends: returns in random order with all-clear beats");
    message_unit.off_percent = 20;
    message_unit.partial_percent = 30;
    message_unit.delay_max = 30;
    for (int k = 0; k < 240; k++) begin
      int thread;
      thread = random.range(0, THREADS - 1);
      if (random.chance(50)) push(generator.request(thread, random.range(0, 28), random.range(1, 4)));
      else push(generator.mixed(thread, 0, 31, 60, 10));
    end
    report_progress("sends");
    message_unit.off_percent = 0;
    message_unit.partial_percent = 0;
    message_unit.delay_max = 10;

    // Enter readers around the retirement of their producer
    note("sends: readers arriving around the retirement of a send slot or ALU entry");
    for (int offset = -4; offset <= 8; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) begin
          message_unit.hold_response(3, 60, 8'hff);
          message_unit.hold_response(3, 61, 8'hff);
          push(generator.request(3, 60, 2));
          wait_held_response(3, 61);
          wait_held_response(3, 60);
        end else begin
          pipe.hold_writeback(3, 60, 8'hff);
          pipe.hold_writeback(3, 61, 8'h0f);
          push(generator.writer(3, 60, 2));
          wait_held_writeback(3, 61);
          wait_held_writeback(3, 60);
        end
        if (offset < 0) begin
          read_back(3, 61, 1);
          tick(-offset);
        end
        if (kind == 0) begin
          message_unit.release_response(3, 60);
          message_unit.release_response(3, 61);
        end else begin
          pipe.release_writeback(3, 60);
          tick(1);
          pipe.release_writeback(3, 61);
        end
        if (offset >= 0) begin
          tick(offset);
          read_back(3, 61, 1);
        end
        wait_idle("reader around retirement", 2000);
      end
    end

    // Overlap a move's destination with its own source
    overlapping_move();

    held_off_returns();
  endtask

  // Hold message return off with partial writebacks to one macro. Thread 2
  // writes even registers with partial enables at its full issue rate, so the
  // writeback bus wants the even macro in every clock and the returns of
  // r40 and r42 wait in the message-return buffer with mr_ready low.
  task automatic held_off_returns();
    int saved_min;
    int saved_max;
    int saved_partial;
    int longest_before;
    saved_min = pipe.delay_min;
    saved_max = pipe.delay_max;
    saved_partial = pipe.partial_percent;
    pipe.delay_min = 1;
    pipe.delay_max = 1;
    note("sends: returns to thread 2 held off by its partial writebacks to the same macro");
    for (int r = 40; r < 44; r++) message_unit.hold_response(2, r, 8'h3c);
    push(generator.request(2, 40, 4));
    wait_held_response(2, 43);
    tick(10);
    longest_before = monitor.longest_ready_low;
    monitor.longest_ready_low = 0;
    pipe.partial_percent = 100;
    for (int k = 0; k < 160; k++) push(generator.writer(2, 64 + (2 * k) % 64, 1));
    tick(40);
    for (int r = 40; r < 44; r++) message_unit.release_response(2, r);
    wait_idle("held-off returns");
    tick(4);
    if (monitor.longest_ready_low < 200)
      monitor.fail($sformatf("sends: mr_ready low for at most %0d clocks, 200 or more expected",
                             monitor.longest_ready_low));
    note($sformatf("sends: mr_ready low for %0d clocks in a row, every return then taken",
                   monitor.longest_ready_low));
    if (longest_before > monitor.longest_ready_low) monitor.longest_ready_low = longest_before;
    read_back(2, 40, 4);
    wait_idle("held-off returns read back");
    pipe.delay_min = saved_min;
    pipe.delay_max = saved_max;
    pipe.partial_percent = saved_partial;
  endtask

  // Arbitration order with credits held at zero, so every head is queued first
  task automatic arbitration_round(logic [13:0] levels, int round);
    int threads [$];
    push_config(0, '0, 1, levels);
    pipe.credit_mode = pipe.CREDIT_HOLD;
    for (int k = 0; k < 6; k++) push(generator.simd8_pair(0, 0, 31, 64, 0));
    wait_beats(monitor.beats + 12);
    wait_idle("arbitration fill");
    monitor.collect = 1;

    // two instructions per thread in random order, with gaps between arrivals
    for (int t = 0; t < THREADS; t++) begin
      threads.push_back(t);
      threads.push_back(t);
    end
    threads.shuffle();
    foreach (threads[k]) begin
      instruction_t instruction;
      instruction = generator.simd8_pair(threads[k], 0, 31, 70 + k, (k % 3 == 0) ? 0 : 1);
      if (k % 3 == 0) instruction.op_class = CLASS_SEND;
      push(instruction);
      dispatcher.push_idle(random.range(0, 4));
    end
    wait_accepted();
    tick(6);
    monitor.arm_grant_order();
    note($sformatf("intake: arbitration round %0d, %0d instructions queued, levels %h", round,
                   monitor.expected_order.size(), levels));
    pipe.credit_mode = pipe.CREDIT_NEXT;
    wait_idle("arbitration round");
    if (monitor.expected_order.size() != 0) monitor.fail("arbitration: expected grants missing");
  endtask

  // Blocked threads, enables, waiting packets, arbitration and starvation
  task automatic test_intake();
    int serial;
    longint discarded;
    longint issued;
    int started;
    plain_settings();
    preload(0, 31);

    // Block thread 1 behind a held send while the others go on
    note("intake: thread 1 blocked behind a held send");
    for (int r = 40; r < 44; r++) message_unit.hold_response(1, r, 8'hff);
    push(generator.request(1, 40, 4));
    read_back(1, 40, 2);
    push(generator.simd8_pair(1, 0, 31, 64, 1));
    push(generator.simd8_pair(1, 0, 31, 65, 1));
    wait_held_response(1, 43);
    issued = monitor.issued;
    started = monitor.started[1];
    for (int k = 0; k < 300; k++) begin
      if (k % 25 == 0) push(generator.simd8_pair(1, 0, 31, 66 + k / 25, 1));
      push(generator.simd8_pair((k % 6 == 0) ? 0 : k % 6 + 1, 0, 31, 80 + k % 40, 1));
    end
    begin
      int waited;
      waited = 0;
      while (monitor.issued < issued + 280) begin
        tick();
        waited++;
        if (waited > 3000) monitor.fail("intake: other threads stalled behind a waiting thread");
      end
    end
    if (monitor.started[1] != started)
      monitor.fail($sformatf("intake: thread 1 issued %0d instructions while its send was held",
                             monitor.started[1] - started));
    note($sformatf("intake: %0d instructions of other threads issued while thread 1 waited",
                   monitor.issued - issued));
    for (int r = 40; r < 44; r++) message_unit.release_response(1, r);
    wait_idle("blocked thread");

    // Disable thread 2 between instructions and enable it again
    note("intake: disable and re-enable of thread 2");
    discarded = monitor.discarded;
    begin
      instruction_t dropped;
      instruction_t kept;
      push(generator.simd8_pair(2, 0, 31, 64, 1));
      push(generator.simd8_pair(2, 0, 31, 65, 1));
      push_config(1, 7'h7b, 0, '0);
      dropped = generator.simd8_pair(2, 0, 31, 66, 1);
      kept = generator.simd8_pair(2, 0, 31, 66, 1);
      dropped.opcode = kept.opcode ^ 8'h5a;
      push(dropped);
      push(generator.simd8_pair(3, 0, 31, 64, 1));
      push_config(1, 7'h7f, 0, '0);
      push(kept);
      push(generator.simd8_pair(2, 0, 31, 67, 1));
    end
    wait_idle("disable and re-enable");
    if (monitor.discarded != discarded + 1)
      monitor.fail($sformatf("intake: %0d instructions discarded, 1 expected", monitor.discarded - discarded));

    // Make a disable packet wait, with another word in the next clock
    for (int variant = 0; variant < 3; variant++) begin
      longint packet_edge;
      case (variant)
        0: note("intake: disable packet waiting, next word for thread 3");
        1: note("intake: disable packet waiting, next word for thread 2");
        default: note("intake: disable packet waiting, next word a packet that enables thread 2");
      endcase
      pipe.credit_mode = pipe.CREDIT_HOLD;
      for (int k = 0; k < 6; k++) push(generator.simd8_pair(0, 0, 31, 64 + k, 0));
      wait_beats(monitor.beats + 12);
      wait_idle("credit fill");
      monitor.mark_ordered = 1;
      push(generator.simd8_pair(2, 0, 31, 70, 1));
      wait_accepted();
      tick(4);
      discarded = monitor.discarded;
      serial = monitor.next_serial;
      push_config(1, 7'h7b, 0, '0);
      case (variant)
        0: push(generator.simd8_pair(3, 0, 31, 71, 1));
        1: push(generator.simd8_pair(2, 0, 31, 71, 1));
        default: push_config(1, 7'h7f, 0, '0);
      endcase
      wait_accepted();
      packet_edge = monitor.accept_edges[serial];
      if (!monitor.accept_edges.exists(serial + 1) || monitor.accept_edges[serial + 1] != packet_edge + 1)
        monitor.fail("intake: word after the disable packet not accepted in the next clock");
      for (int k = 0; k < 24; k++) begin
        if (monitor.edge_count >= packet_edge + 1 && in_ready)
          monitor.fail("intake: in_ready high while the disable packet waits");
        tick();
      end
      pipe.credit_mode = pipe.CREDIT_NEXT;
      wait_idle("waiting packet");
      monitor.mark_ordered = 0;
      if (variant == 2) begin
        push(generator.simd8_pair(2, 0, 31, 72, 1));
        wait_idle("thread 2 enabled again");
      end
      if (monitor.discarded != discarded + (variant == 1))
        monitor.fail("intake: word after the waiting packet handled out of stream order");
      push_config(1, 7'h7f, 0, '0);
      wait_idle("re-enable");
    end

    // Check priority levels and age with staggered arrivals
    arbitration_round(14'h0000, 0);
    arbitration_round(14'(random.range(0, 16383)), 1);
    arbitration_round(14'b00_01_10_11_00_01_10, 2);
    arbitration_round(14'(random.range(0, 16383)), 3);
    push_config(0, '0, 1, '0);
    wait_idle("priority reset");

    // Give thread 0 multi-beat heads while credits are scarce
    note("intake: thread 0 with multi-beat heads among one-beat threads, scarce credits");
    pipe.credit_mode = pipe.CREDIT_INTERVAL;
    pipe.credit_interval = 2;
    monitor.mark_ordered = 1;
    started = monitor.started[0];
    for (int k = 0; k < 420; k++) begin
      instruction_t instruction;
      int thread;
      thread = k % THREADS;
      if (thread == 0) begin
        instruction = generator.simd8_pair(0, 0, 31, 64 + (k / 7) % 64, 1);
        if ((k / 7) % 2) begin
          instruction.exec_size = 1'b1;
          instruction.src0 = generator.region(1'b1, 2'd2, 0, 31);
          instruction.src1 = generator.region(1'b1, 2'd2, 0, 31);
        end
      end else begin
        instruction = generator.simd8_pair(thread, 0, 31, 64 + (k / 7) % 64, 1);
        instruction.src_count = 2'd1;
        instruction.src1 = '0;
      end
      push(instruction);
    end
    report_progress("starvation");
    monitor.mark_ordered = 0;
    note($sformatf("intake: thread 0 issued %0d instructions in the scarce-credit stream",
                   monitor.started[0] - started));
  endtask

  // Credit cap, a starved receiver and writebacks at the 8-edge bound
  task automatic test_credits();
    longint beats;
    real rate;
    plain_settings();
    preload(0, 31);

    // returns beyond 12 are ignored, so exactly 12 beats go out while credits are held
    note("credits: extra credit returns on a full count, then credits held");
    pipe.extra = 6;
    tick(10);
    pipe.credit_mode = pipe.CREDIT_HOLD;
    beats = monitor.beats;
    for (int k = 0; k < 10; k++) push(generator.simd8_pair(k % THREADS, 0, 31, 64 + k, 0));
    tick(150);
    if (monitor.beats != beats + 12)
      monitor.fail($sformatf("credits: %0d beats sent on 12 credits", monitor.beats - beats));
    if (monitor.operand_credits != 0) monitor.fail("credits: count model out of step");
    pipe.credit_mode = pipe.CREDIT_NEXT;
    wait_idle("credit hold");

    // Fill every writeback slot and the send slots of one thread
    fill_slots("credits");
    release_slots();
    wait_idle("slot fill");

    // Starve the block of operand credits
    note("credits: receiver returning one credit every four clocks");
    pipe.credit_mode = pipe.CREDIT_INTERVAL;
    pipe.credit_interval = 4;
    pipe.delay_max = 10;
    pipe.partial_percent = 20;
    message_unit.delay_max = 20;
    for (int k = 0; k < 200; k++) push(generator.mixed(random.range(0, THREADS - 1), 0, 31));
    report_progress("credits");
    note("credits: receiver returning credits at random");
    pipe.credit_mode = pipe.CREDIT_RANDOM;
    pipe.credit_percent = 15;
    for (int k = 0; k < 200; k++) push(generator.mixed(random.range(0, THREADS - 1), 0, 31));
    report_progress("credits");

    // writebacks at the bound
    note("credits: stream with every writeback 8 edges after its last beat");
    pipe.credit_mode = pipe.CREDIT_NEXT;
    pipe.delay_min = 8;
    pipe.delay_max = 8;
    pipe.partial_percent = 20;
    pipe.partial_delay_max = 8;
    monitor.mark_ordered = 1;
    monitor.start_measure();
    ordered_stream(420, 0, 6, 7);
    report_progress("bound");
    monitor.measure = 0;
    monitor.mark_ordered = 0;
    rate = monitor.measured_rate();
    note($sformatf("credits: rate %0.1f%% with writebacks at 8 edges", rate));
  endtask

  // Reset in traffic, at the minimum length and from random points
  task automatic reset_in_traffic(int clocks, string what, bit hold_credits = 0);
    longint fall;
    longint rise;
    int waited;

    // keep every port busy first
    waited = 0;
    while (!(monitor.current != null && pipe.pending.size() > 0 && !message_unit.idle()
             && dispatcher.presenting) && waited < 600) begin
      tick();
      waited++;
    end
    note($sformatf("reset: %s, %0d clocks, after %0d issued", what, clocks, monitor.issued));

    // offer writebacks from F+2, all of which must be ignored
    rst_n = 1'b0;
    fall = monitor.edge_count + 1;
    tick(2);
    for (int k = 0; k < clocks - 2; k++) begin
      pipe.inject_junk(6, 96 + k % 16, random.wide());
      tick();
    end

    // receiver keeps every credit, so the block runs on its own 12
    if (hold_credits) begin
      dispatcher.flush();
      for (int k = 0; k < 10; k++) push(generator.reader(k % THREADS, 1'b0, generator.region(1'b0, 2'd2, 0, 31),
                                                         generator.region(1'b0, 2'd2, 0, 31), 2));
      pipe.credit_mode = pipe.CREDIT_HOLD;
    end

    // offer a word, writebacks, returns and credits from the first clock after release
    rst_n = 1'b1;
    rise = monitor.edge_count + 1;
    pipe.extra = 3;
    if (dispatcher.stream.size() == 0) push(generator.simd8_pair(4, 0, 31, 64, 1));
    for (int k = 0; k < 5; k++) begin
      if (k < 4) pipe.inject_junk(6, 96 + (k + 5) % 16, random.wide());
      message_unit.inject_junk(5, 100, 2'd0, random.wide());
      tick();
    end
    tick(2);
    if (monitor.reset_fall_edge != fall || monitor.reset_rise_edge != rise)
      monitor.fail("reset: edges out of step");
    if (monitor.first_accept_edge != rise + 5)
      monitor.fail($sformatf("reset: first word accepted at R+%0d, R+5 expected", monitor.first_accept_edge - rise));
  endtask

  task automatic test_reset();
    plain_settings();
    preload(0, 31);

    // registers that the ignored writebacks aim at
    for (int r = 96; r < 112; r += 2) push(generator.writer(6, r, 2));
    wait_idle("reset targets");

    pipe.delay_max = 14;
    pipe.partial_percent = 30;
    message_unit.delay_max = 30;
    message_unit.partial_percent = 20;
    for (int round = 0; round < 7; round++) begin
      int clocks;

      // every slot busy at the reset, all free again after it
      if (round == 3) fill_slots("reset");

      // thread 3 disabled and levels changed, both undone by the reset
      if (round == 2) begin
        push_config(1, 7'h77, 1, 14'(random.range(1, 16383)));
        wait_accepted();
      end

      for (int k = 0; k < 160; k++) push(generator.mixed(random.range(0, THREADS - 1), 0, 31, 35, 10));
      tick(random.range(20, 300));
      clocks = (round == 0) ? 16 : random.range(16, 40);
      case (round)
        0: reset_in_traffic(clocks, "minimum length in mid-traffic");
        1: reset_in_traffic(clocks, "credits held after release", 1);
        2: reset_in_traffic(clocks, "thread 3 disabled before reset");
        3: reset_in_traffic(clocks, "every slot busy");
        default: reset_in_traffic(clocks, "random point");
      endcase

      // exactly 12 beats go out on the credits that reset restores
      if (round == 1) begin
        longint beats;
        tick(100);
        beats = monitor.beats - monitor.beats_at_reset;
        if (beats != 12) monitor.fail($sformatf("reset: %0d beats on the 12 credits of reset", beats));
        pipe.credit_mode = pipe.CREDIT_NEXT;
      end

      // slots left busy at the reset are free
      if (round == 3) begin
        dispatcher.flush();
        release_slots();
        wait_idle("traffic after reset");
        fill_slots("after reset");
        release_slots();
        wait_idle("slots after reset");
      end

      // a disabled thread is enabled again by reset
      if (round == 2) begin
        for (int k = 0; k < 4; k++) push(generator.simd8_pair(3, 0, 31, 64 + k, 1));
        wait_idle("thread 3 after reset");
      end
      tick(random.range(0, 100));
    end
    report_progress("reset");
    dispatcher.flush();
    wait_idle("reset traffic");

    // registers survive reset and the ignored writebacks changed nothing
    read_back(6, 96, 16);
    wait_idle("reset read back");
    note($sformatf("reset: %0d resets, registers read back", monitor.resets));
  endtask

  // Enter shift mode on one thread while two partial returns wait inside
  // behind six partial writebacks to the same macro. Shift mode opens every
  // gated clock, so the return buffer's entries load the idle mr_* pins.
  task automatic shift_round(int round, int thread);
    int waited;
    int clocks;

    // Queue the sends and the writers
    plain_settings();
    pipe.delay_min = 1;
    pipe.delay_max = 1;
    message_unit.delay_min = 1;
    message_unit.delay_max = 6;
    for (int k = 0; k < 2; k++) begin
      message_unit.shape_response(thread, 80 + 4 * k, 8'h96);
      push(generator.request(thread, 80 + 4 * k, 1));
    end
    for (int k = 0; k < 6; k++) begin
      pipe.shape_writeback(thread, 40 + 2 * k, 8'h24);
      push(generator.writer(thread, 40 + 2 * k, 1));
    end

    // Wait for the edge that samples the last writeback
    waited = 0;
    while (monitor.written_edge[thread][50] != monitor.edge_count) begin
      tick();
      waited++;
      if (waited > 500) monitor.fail($sformatf("shift: thread %0d writeback of r50 never came", thread));
    end
    if (!all_idle())
      monitor.fail($sformatf("shift: transfers left at the last writeback: %s", monitor.outstanding()));

    // Shift for 40 clocks, then reset
    scan_en = 1'b1;
    note($sformatf("shift: round %0d, thread %0d, shift mode for 40 clocks", round, thread));
    tick(40);
    clocks = random.range(16, 40);
    scan_en = 1'b0;
    rst_n = 1'b0;
    tick(clocks);
    rst_n = 1'b1;
    tick(6);
    if (monitor.in_reset) monitor.fail("shift: reset not finished at R+6");
    note($sformatf("shift: round %0d, reset for %0d clocks after shift mode", round, clocks));

    // Run ordinary traffic on registers written after the reset
    plain_settings();
    pipe.partial_percent = 20;
    message_unit.partial_percent = 20;
    preload(0, 15);
    for (int k = 0; k < 40; k++) push(generator.mixed(random.range(0, THREADS - 1), 0, 15));
    wait_idle("traffic after shift mode");
  endtask

  task automatic test_shift();
    for (int round = 0; round < 12; round++) shift_round(round, random.range(0, THREADS - 1));
    if (monitor.shifts != 12) monitor.fail($sformatf("shift: checker saw %0d of 12 shifts", monitor.shifts));
    note($sformatf("shift: %0d rounds of shift mode and reset, %0d resets", monitor.shifts, monitor.resets));
  endtask

  // Element types, strides, widths, 64-byte sources and wrap
  task automatic test_regions();
    int count;
    int serial;
    plain_settings();
    preload(-16, 47);

    note("regions: sweep of types, widths and strides");
    count = 0;
    for (int exec_size = 0; exec_size < 2; exec_size++)
      for (int element_type = 0; element_type < (exec_size ? 3 : 4); element_type++)
        for (int width = 0; width <= (exec_size ? 4 : 3); width++)
          for (int hstride = 0; hstride < 4; hstride++)
            for (int vstride = 0; vstride < 7; vstride++) begin
              region_t region;
              bit found;
              found = 0;
              for (int attempt = 0; attempt < 24 && !found; attempt++) begin
                int origin;
                origin = random.range(-16, 44);
                region = '0;
                region.origin = 7'((origin + REGISTERS) % REGISTERS);
                region.element_type = 2'(element_type);
                region.width = 3'(width);
                region.hstride = 2'(hstride);
                region.vstride = 3'(vstride);
                region.subreg = (attempt < 12) ? 5'(random.range(0, 31)) : 5'(0);
                if (source_legal(region, 1'(exec_size))
                    && origin + source_range_length(region, 1'(exec_size)) - 1 <= 47)
                  found = 1;
              end
              if (found) begin
                region_t second;
                second = generator.region(1'(exec_size), generator.random_type(1'(exec_size)), -16, 47, 30);
                push(generator.reader(random.range(0, THREADS - 1), 1'(exec_size), region, second,
                                      random.range(1, 2)));
                count++;
              end
            end
    report_progress("regions");
    note($sformatf("regions: %0d legal combinations read", count));

    note("regions: random regions with unaligned origins");
    for (int k = 0; k < 400; k++) begin
      logic exec_size;
      exec_size = random.range(0, 1);
      push(generator.reader(random.range(0, THREADS - 1), exec_size,
                            generator.region(exec_size, generator.random_type(exec_size), -16, 47, 20),
                            generator.region(exec_size, generator.random_type(exec_size), -16, 47, 20),
                            random.range(1, 2)));
    end
    report_progress("regions");

    // regions that wrap from r127 to r0
    note("regions: sources wrapping from r127 to r0");
    for (int t = 0; t < THREADS; t++) begin
      region_t region;
      push(generator.reader(t, 1'b0, generator.contiguous(127, 1'b0, 2'd3),
                            generator.contiguous(127, 1'b0, 2'd2), 2));
      push(generator.reader(t, 1'b1, generator.contiguous(127, 1'b1, 2'd2),
                            generator.contiguous(126, 1'b1, 2'd1), 2));
      region = generator.contiguous(127, 1'b0, 2'd2);
      region.subreg = 5'd16;
      push(generator.reader(t, 1'b0, region, region, 1));
    end
    wait_idle("wrap");

    // Read r10 alone while r11 has a write pending, which must not wait
    note("regions: source in r10 only while r11 has a write pending");
    pipe.hold_writeback(4, 11, 8'hff);
    push(generator.writer(4, 11, 1));
    wait_held_writeback(4, 11);
    serial = monitor.next_serial;
    push(generator.reader(4, 1'b0, generator.contiguous(10, 1'b0, 2'd2), '0, 1));
    tick(30);
    if (!monitor.by_serial.exists(serial) || monitor.by_serial[serial].first_edge < 0)
      monitor.fail("regions: reader of r10 waited for the write pending on r11");
    note($sformatf("regions: r10 reader issued %0d clocks after intake",
                   monitor.by_serial[serial].first_edge - monitor.accept_edges[serial]));
    begin
      region_t straddle;
      straddle = generator.contiguous(10, 1'b0, 2'd2);
      straddle.subreg = 5'd16;
      serial = monitor.next_serial;
      push(generator.reader(4, 1'b0, straddle, '0, 1));
      tick(30);
      if (monitor.by_serial.exists(serial) && monitor.by_serial[serial].first_edge >= 0)
        monitor.fail("regions: reader of r10 and r11 did not wait for the write to r11");
    end
    pipe.release_writeback(4, 11);
    wait_idle("r11 hazard");
  endtask

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed) * 1000 + longint'(test_name.len()));
    generator = new(random);
    dispatcher.random = random;
    pipe.random = random;
    message_unit.random = random;

    // reset from the first clock
    #(period_ns / 8.0);
    rst_n = 1'b0;
    note($sformatf("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns));
    tick(20);
    rst_n = 1'b1;
    tick(6);

    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "random":   test_random();
      "writes":   test_writes();
      "sends":    test_sends();
      "intake":   test_intake();
      "credits":  test_credits();
      "reset":    test_reset();
      "regions":  test_regions();
      "shift":    test_shift();
      default:    monitor.fail($sformatf("unknown test %s", test_name));
    endcase

    // Every return must be taken by the end, however long mr_ready stayed low
    wait_idle("end of test");
    note($sformatf("done: writeback buffer held at most %0d writes, deepest entry %0d", monitor.writes.most,
                   monitor.writes.deepest));
    note($sformatf("done: mr_ready low for at most %0d clocks in a row", monitor.longest_ready_low));
    note($sformatf("done: %0d instructions issued, %0d discarded, %0d beats, %0d writebacks, %0d returns",
                   monitor.issued, monitor.discarded, monitor.beats, monitor.writebacks, monitor.returns));
    note($sformatf("done: %0d operand bytes compared with the model", monitor.compared_bytes));
    $display("BENCH PASS");
    $finish;
  end

endmodule
