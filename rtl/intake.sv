// Instruction intake and thread queues

module intake
  import carronade_ta_pkg::*;
(
  input  logic                clk,
  input  logic                checks_on,
  input  logic                scan_en,
  input  logic                rst_n,
  input  logic                port_reset,
  input  logic                core_reset,
  input  logic                in_valid,
  input  logic [95:0]         in_data,
  input  logic [6:0]          grant,
  output logic                in_ready,
  output logic [6:0]          in_credit,
  output logic                enqueue,
  output logic [3:0]          enqueue_entry,
  output inst_t               enqueue_inst,
  output logic [13:0]         queue_valid,
  output inst_t [13:0]        queue_inst,
  output logic [6:0]          head_pointer,
  output logic [6:0][1:0]     level
);

  logic        link_valid;
  logic [95:0] link_data;
  logic        spill_valid;
  logic [95:0] spill_data;
  logic [6:0]  enable;

  logic        accept;
  logic        is_config;
  logic [6:0]  thread_busy;
  logic        blocked;
  logic        consume;
  logic [2:0]  thread;
  logic        illegal;
  logic        position;
  logic        queue_full;
  logic [6:0]  discard_credit;
  logic        config_apply;
  source_t     span0;
  source_t     span1;
  logic [2:0]  first_beats;
  logic [2:0]  second_beats;

  // Decode the link word
  assign accept = in_valid && in_ready;
  assign is_config = link_data[95];
  assign thread = link_data[94:92];

  always_comb begin
    for (int t = 0; t < 7; t++) begin
      thread_busy[t] = queue_valid[2*t] || queue_valid[2*t+1];
    end
  end

  // A packet that disables a busy thread waits for its queue to drain
  assign blocked = link_valid && is_config && link_data[94] && ((~link_data[6:0] & thread_busy) != '0);
  assign consume = link_valid && !blocked;
  assign config_apply = consume && is_config;

  assign illegal = (thread == 3'd7) || (link_data[83:82] == 2'd3);
  assign position = queue_valid[{thread, head_pointer[thread]}] ? !head_pointer[thread] : head_pointer[thread];
  assign queue_full = queue_valid[{thread, 1'b0}] && queue_valid[{thread, 1'b1}];
  assign enqueue = consume && !is_config && !illegal && enable[thread] && !queue_full;
  assign enqueue_entry = {thread, position};

  always_comb begin
    discard_credit = '0;
    if (consume && !is_config && !illegal && !enable[thread]) begin
      discard_credit[thread] = 1'b1;
    end
  end

  // Link register and the spill register behind it
  always_ff @(posedge clk) begin
    if (port_reset) begin
      link_valid <= 1'b0;
      spill_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (blocked) begin
        spill_valid <= spill_valid || accept;
      end else begin
        link_valid <= spill_valid || accept;
        spill_valid <= 1'b0;
      end
      in_ready <= !blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (blocked) begin
      if (accept) begin
        spill_data <= in_data;
      end
    end else if (spill_valid) begin
      link_data <= spill_data;
    end else if (accept) begin
      link_data <= in_data;
    end
  end

  // Intake credits
  always_ff @(posedge clk) begin
    if (port_reset) begin
      in_credit <= '0;
    end else begin
      in_credit <= grant | discard_credit;
    end
  end

  // Thread enables and priority levels
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= '1;
      level <= '0;
    end else if (config_apply) begin
      if (link_data[94]) begin
        enable <= link_data[6:0];
      end
      if (link_data[93]) begin
        level <= link_data[29:16];
      end
    end
  end

  // Decode the instruction fields and source spans
  source_span u_span0 (
    .region (region_t'(link_data[68:47])),
    .simd16 (link_data[81]),
    .source (span0)
  );

  source_span u_span1 (
    .region (region_t'(link_data[46:25])),
    .simd16 (link_data[81]),
    .source (span1)
  );

  assign first_beats = span0.two_beats ? 3'd2 : 3'd1;
  assign second_beats = span1.two_beats ? 3'd2 : 3'd1;

  always_comb begin
    enqueue_inst.opcode = link_data[91:84];
    enqueue_inst.kind = link_data[83:82];
    enqueue_inst.simd16 = link_data[81];
    enqueue_inst.dst_reg = link_data[80:74];
    enqueue_inst.dst_len = link_data[73:71];
    enqueue_inst.src_count = link_data[70:69];
    enqueue_inst.src0 = span0;
    enqueue_inst.src1 = span1;
    case (link_data[70:69])
      2'd1: enqueue_inst.beats = first_beats;
      2'd2: enqueue_inst.beats = first_beats + second_beats;
      default: enqueue_inst.beats = 3'd1;
    endcase
  end

  // Queue state, two entries per thread
  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_valid <= '0;
      head_pointer <= '0;
    end else begin
      for (int t = 0; t < 7; t++) begin
        if (grant[t]) begin
          queue_valid[{3'(t), head_pointer[t]}] <= 1'b0;
          head_pointer[t] <= !head_pointer[t];
        end
      end
      if (enqueue) begin
        queue_valid[enqueue_entry] <= 1'b1;
      end
    end
  end

  // Entry storage, one clock gate per entry
  for (genvar e = 0; e < 14; e++) begin : g_entry
    logic  entry_clk;
    inst_t stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (enqueue && (enqueue_entry == 4'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= enqueue_inst;
    end

    assign queue_inst[e] = stored;
  end

  // A word is never accepted while the spill register is full
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && !port_reset) begin
      assert (!(accept && spill_valid));
    end
  end

endmodule
