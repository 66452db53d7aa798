// Scoreboard and hazard bits

module scoreboard
  import carronade_ta_pkg::*;
(
  input  logic                   clk,
  input  logic                   checks_on,
  input  logic                   rst_n,
  input  logic                   core_reset,
  input  logic                   enqueue,
  input  logic [3:0]             enqueue_entry,
  input  inst_t                  enqueue_inst,
  input  logic [13:0]            queue_valid,
  input  inst_t [13:0]           queue_inst,
  input  logic [6:0]             head_pointer,
  input  logic [6:0]             grant,
  input  logic [2:0]             grant_thread,
  input  logic [13:0]            grant_entry,
  input  inst_t                  grant_inst,
  input  logic [7:0]             alu_retire,
  input  logic                   send_retire,
  input  logic [2:0]             send_retire_thread,
  input  logic [1:0]             send_retire_slot,
  output logic [6:0]             head_hazard,
  output logic [6:0]             send_free,
  output logic [6:0][1:0]        send_slot,
  output logic                   alu_free_one,
  output logic                   alu_free_two,
  output logic [7:0]             alu_valid,
  output logic [7:0][2:0]        alu_thread,
  output logic [7:0][6:0]        alu_reg
);

  logic [6:0][3:0]        slot_valid;
  logic [6:0][3:0][6:0]   slot_start;
  logic [6:0][3:0][2:0]   slot_length;
  logic [6:0][3:0][2:0]   slot_remaining;
  logic [6:0][3:0]        slot_free_now;

  logic [13:0][7:0]       alu_hazard;
  logic [13:0][3:0]       send_hazard;
  logic [13:0][2:0]       sibling_dep;

  logic [13:0]            last_grant_entry;
  logic [7:0]             last_alu_first;
  logic [7:0]             last_alu_second;
  logic [3:0]             last_slot;

  logic [7:0]             alu_first;
  logic [7:0]             alu_second;
  logic                   alu_alloc_one;
  logic                   alu_alloc_two;
  logic                   send_alloc;
  inst_t [6:0]            head;
  logic [6:0]             head_alu_one;
  logic [6:0]             head_alu_two;
  logic [6:0]             head_send;
  logic [6:0][6:0]        head_second_reg;
  logic [6:0]             second_reg;

  logic [2:0]             enqueue_thread;
  logic [6:0]             src0_start;
  logic                   src0_on;
  logic [3:0]             src0_span;
  logic [6:0]             src1_start;
  logic                   src1_on;
  logic [3:0]             src1_span;
  logic [7:0]             enqueue_alu_hazard;
  logic [3:0]             enqueue_send_hazard;
  logic [2:0]             enqueue_sibling_dep;
  inst_t                  sibling;

  // Find free ALU entries and send slots
  always_comb begin
    alu_first = '0;
    alu_second = '0;
    for (int k = 7; k >= 0; k--) begin
      if (!alu_valid[k]) begin
        alu_second = alu_first;
        alu_first = '0;
        alu_first[k] = 1'b1;
      end
    end
  end

  assign alu_free_one = |alu_first;
  assign alu_free_two = |alu_second;

  always_comb begin
    for (int t = 0; t < 7; t++) begin
      send_free[t] = !(&slot_valid[t]);
      send_slot[t] = 2'd0;
      for (int s = 3; s >= 0; s--) begin
        if (!slot_valid[t][s]) begin
          send_slot[t] = 2'(s);
        end
      end
    end
  end

  // Decode what each head takes, so that the grant only selects
  always_comb begin
    for (int t = 0; t < 7; t++) begin
      head[t] = queue_inst[{3'(t), head_pointer[t]}];
      head_alu_one[t] = (head[t].kind == CLASS_ALU) && (head[t].dst_len != 3'd0);
      head_alu_two[t] = (head[t].kind == CLASS_ALU) && (head[t].dst_len == 3'd2);
      head_send[t] = head[t].kind == CLASS_SEND_RESPONSE;
      head_second_reg[t] = head[t].dst_reg + 7'd1;
    end
  end

  always_comb begin
    second_reg = '0;
    for (int t = 0; t < 7; t++) begin
      second_reg = second_reg | (head_second_reg[t] & {7{grant[t]}});
    end
  end

  // Allocate at the grant
  assign alu_alloc_one = (grant & head_alu_one) != '0;
  assign alu_alloc_two = (grant & head_alu_two) != '0;
  assign send_alloc = (grant & head_send) != '0;

  // Free a send slot on the return of its last register
  always_comb begin
    slot_free_now = '0;
    for (int t = 0; t < 7; t++) begin
      for (int s = 0; s < 4; s++) begin
        slot_free_now[t][s] = send_retire && (send_retire_thread == 3'(t)) && (send_retire_slot == 2'(s))
                              && (slot_remaining[t][s] == 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      alu_valid <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if ((alu_alloc_one && alu_first[k]) || (alu_alloc_two && alu_second[k])) begin
          alu_valid[k] <= 1'b1;
        end else if (alu_retire[k]) begin
          alu_valid[k] <= 1'b0;
        end
      end
    end
  end

  // Free entries follow the granted instruction in every clock, since
  // their fields are only read once the entry is valid
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!alu_valid[k]) begin
        alu_thread[k] <= grant_thread;
        alu_reg[k] <= alu_first[k] ? grant_inst.dst_reg : second_reg;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= '0;
    end else begin
      for (int t = 0; t < 7; t++) begin
        for (int s = 0; s < 4; s++) begin
          if (grant[t] && head_send[t] && (send_slot[t] == 2'(s))) begin
            slot_valid[t][s] <= 1'b1;
          end else if (slot_free_now[t][s]) begin
            slot_valid[t][s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 7; t++) begin
      for (int s = 0; s < 4; s++) begin
        // Free slots follow the head of their own thread
        if (!slot_valid[t][s]) begin
          slot_start[t][s] <= head[t].dst_reg;
          slot_length[t][s] <= head[t].dst_len;
          slot_remaining[t][s] <= head[t].dst_len;
        end else if (send_retire && (send_retire_thread == 3'(t)) && (send_retire_slot == 2'(s))) begin
          slot_remaining[t][s] <= slot_remaining[t][s] - 3'd1;
        end
      end
    end
  end

  // Source and destination ranges of the arriving instruction
  assign enqueue_thread = enqueue_entry[3:1];
  assign src0_start = enqueue_inst.src0.region.origin;
  assign src0_on = enqueue_inst.src_count != 2'd0;
  assign src0_span = enqueue_inst.src0.span;
  assign src1_start = enqueue_inst.src1.region.origin;
  assign src1_on = enqueue_inst.src_count == 2'd2;
  assign src1_span = enqueue_inst.src1.span;

  // Compare against the entries of its thread that do not retire at this edge
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      enqueue_alu_hazard[k] = alu_valid[k] && !alu_retire[k] && (alu_thread[k] == enqueue_thread)
                              && ((src0_on && span_holds(src0_start, src0_span, alu_reg[k]))
                                  || (src1_on && span_holds(src1_start, src1_span, alu_reg[k]))
                                  || range_holds(enqueue_inst.dst_reg, 4'(enqueue_inst.dst_len), alu_reg[k]));
    end
    for (int s = 0; s < 4; s++) begin
      enqueue_send_hazard[s] = slot_valid[enqueue_thread][s] && !slot_free_now[enqueue_thread][s]
                               && ((src0_on && span_meets(src0_start, src0_span, slot_start[enqueue_thread][s], slot_length[enqueue_thread][s]))
                                   || (src1_on && span_meets(src1_start, src1_span, slot_start[enqueue_thread][s], slot_length[enqueue_thread][s]))
                                   || ranges_meet(enqueue_inst.dst_reg, 4'(enqueue_inst.dst_len), slot_start[enqueue_thread][s], slot_length[enqueue_thread][s]));
    end
  end

  // Compare against the older entry of the same thread, whose scoreboard
  // entries are made only when it is granted
  assign sibling = queue_inst[enqueue_entry ^ 4'd1];

  always_comb begin
    logic [6:0] first_reg;
    logic [6:0] next_reg;
    logic       sibling_alu;
    logic       sibling_send;
    first_reg = sibling.dst_reg;
    next_reg = sibling.dst_reg + 7'd1;
    sibling_alu = queue_valid[enqueue_entry ^ 4'd1] && (sibling.kind == CLASS_ALU);
    sibling_send = queue_valid[enqueue_entry ^ 4'd1] && (sibling.kind == CLASS_SEND_RESPONSE);
    enqueue_sibling_dep[0] = sibling_alu && (sibling.dst_len != 3'd0)
                             && ((src0_on && span_holds(src0_start, src0_span, first_reg))
                                 || (src1_on && span_holds(src1_start, src1_span, first_reg))
                                 || range_holds(enqueue_inst.dst_reg, 4'(enqueue_inst.dst_len), first_reg));
    enqueue_sibling_dep[1] = sibling_alu && (sibling.dst_len == 3'd2)
                             && ((src0_on && span_holds(src0_start, src0_span, next_reg))
                                 || (src1_on && span_holds(src1_start, src1_span, next_reg))
                                 || range_holds(enqueue_inst.dst_reg, 4'(enqueue_inst.dst_len), next_reg));
    enqueue_sibling_dep[2] = sibling_send
                             && ((src0_on && span_meets(src0_start, src0_span, sibling.dst_reg, sibling.dst_len))
                                 || (src1_on && span_meets(src1_start, src1_span, sibling.dst_reg, sibling.dst_len))
                                 || ranges_meet(enqueue_inst.dst_reg, 4'(enqueue_inst.dst_len), sibling.dst_reg, sibling.dst_len));
  end

  // Remember the entries made by the last grant
  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_grant_entry <= '0;
    end else begin
      last_grant_entry <= grant_entry;
    end
  end

  always_ff @(posedge clk) begin
    last_alu_first <= alu_alloc_one ? alu_first : '0;
    last_alu_second <= alu_alloc_two ? alu_second : '0;
    last_slot <= send_alloc ? (4'd1 << send_slot[grant_thread]) : '0;
  end

  // Set, clear and load the hazard bits of every queue entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < 14; e++) begin
      if (enqueue && (enqueue_entry == 4'(e))) begin
        alu_hazard[e] <= enqueue_alu_hazard;
        send_hazard[e] <= enqueue_send_hazard;
        sibling_dep[e] <= enqueue_sibling_dep;
      end else begin
        logic after_sibling;
        after_sibling = last_grant_entry[e ^ 1] && queue_valid[e];
        alu_hazard[e] <= (alu_hazard[e] & ~alu_retire)
                         | ((after_sibling && sibling_dep[e][0]) ? last_alu_first : '0)
                         | ((after_sibling && sibling_dep[e][1]) ? last_alu_second : '0);
        send_hazard[e] <= (send_hazard[e] & ~slot_free_now[e / 2])
                          | ((after_sibling && sibling_dep[e][2]) ? last_slot : '0);
      end
    end
  end

  // Head hazard, including the grant of the previous clock
  always_comb begin
    for (int t = 0; t < 7; t++) begin
      logic [3:0] entry;
      entry = {3'(t), head_pointer[t]};
      head_hazard[t] = (|alu_hazard[entry]) || (|send_hazard[entry])
                       || (last_grant_entry[entry ^ 4'd1] && (|sibling_dep[entry]));
    end
  end

  // Returns only come for busy slots
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && !core_reset && send_retire) begin
      assert (slot_valid[send_retire_thread][send_retire_slot]);
      assert (slot_remaining[send_retire_thread][send_retire_slot] != 3'd0);
    end
    if (checks_on && rst_n && !core_reset) begin
      assert ((alu_retire & ~alu_valid) == '0);
    end
  end

endmodule
