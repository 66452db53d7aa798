// Scoreboard and hazard bits

module scoreboard
  import carronade_ta_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_reset,
  input  logic                   enqueue,
  input  logic [3:0]             enqueue_entry,
  input  inst_t                  enqueue_inst,
  input  logic [13:0]            queue_valid,
  input  inst_t [13:0]           queue_inst,
  input  logic [6:0]             head_pointer,
  input  logic                   grant,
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

  logic [2:0]             enqueue_thread;
  logic [6:0]             src0_start;
  logic [3:0]             src0_length;
  logic [6:0]             src1_start;
  logic [3:0]             src1_length;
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

  // Allocate at the grant
  assign alu_alloc_one = grant && (grant_inst.kind == CLASS_ALU) && (grant_inst.dst_len != 3'd0);
  assign alu_alloc_two = alu_alloc_one && (grant_inst.dst_len == 3'd2);
  assign send_alloc = grant && (grant_inst.kind == CLASS_SEND_RESPONSE);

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

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (alu_alloc_one && alu_first[k]) begin
        alu_thread[k] <= grant_thread;
        alu_reg[k] <= grant_inst.dst_reg;
      end else if (alu_alloc_two && alu_second[k]) begin
        alu_thread[k] <= grant_thread;
        alu_reg[k] <= grant_inst.dst_reg + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= '0;
    end else begin
      for (int t = 0; t < 7; t++) begin
        for (int s = 0; s < 4; s++) begin
          if (send_alloc && (grant_thread == 3'(t)) && (send_slot[t] == 2'(s))) begin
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
        if (send_alloc && (grant_thread == 3'(t)) && (send_slot[t] == 2'(s))) begin
          slot_start[t][s] <= grant_inst.dst_reg;
          slot_length[t][s] <= grant_inst.dst_len;
          slot_remaining[t][s] <= grant_inst.dst_len;
        end else if (send_retire && (send_retire_thread == 3'(t)) && (send_retire_slot == 2'(s))) begin
          slot_remaining[t][s] <= slot_remaining[t][s] - 3'd1;
        end
      end
    end
  end

  // Source and destination ranges of the arriving instruction
  assign enqueue_thread = enqueue_entry[3:1];
  assign src0_start = enqueue_inst.src0.region.origin;
  assign src0_length = (enqueue_inst.src_count != 2'd0) ? enqueue_inst.src0.span + 4'd1 : 4'd0;
  assign src1_start = enqueue_inst.src1.region.origin;
  assign src1_length = (enqueue_inst.src_count == 2'd2) ? enqueue_inst.src1.span + 4'd1 : 4'd0;

  // Compare against the entries of its thread that do not retire at this edge
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      enqueue_alu_hazard[k] = alu_valid[k] && !alu_retire[k] && (alu_thread[k] == enqueue_thread)
                              && (range_holds(src0_start, src0_length, alu_reg[k])
                                  || range_holds(src1_start, src1_length, alu_reg[k])
                                  || range_holds(enqueue_inst.dst_reg, 4'(enqueue_inst.dst_len), alu_reg[k]));
    end
    for (int s = 0; s < 4; s++) begin
      enqueue_send_hazard[s] = slot_valid[enqueue_thread][s] && !slot_free_now[enqueue_thread][s]
                               && (ranges_meet(src0_start, src0_length, slot_start[enqueue_thread][s], slot_length[enqueue_thread][s])
                                   || ranges_meet(src1_start, src1_length, slot_start[enqueue_thread][s], slot_length[enqueue_thread][s])
                                   || ranges_meet(enqueue_inst.dst_reg, 4'(enqueue_inst.dst_len), slot_start[enqueue_thread][s], slot_length[enqueue_thread][s]));
    end
  end

  // Compare against the older entry of the same thread, whose scoreboard
  // entries are made only when it is granted
  assign sibling = queue_inst[enqueue_entry ^ 4'd1];

  always_comb begin
    logic [6:0] first_reg;
    logic [6:0] second_reg;
    logic       sibling_alu;
    logic       sibling_send;
    first_reg = sibling.dst_reg;
    second_reg = sibling.dst_reg + 7'd1;
    sibling_alu = queue_valid[enqueue_entry ^ 4'd1] && (sibling.kind == CLASS_ALU);
    sibling_send = queue_valid[enqueue_entry ^ 4'd1] && (sibling.kind == CLASS_SEND_RESPONSE);
    enqueue_sibling_dep[0] = sibling_alu && (sibling.dst_len != 3'd0)
                             && (range_holds(src0_start, src0_length, first_reg)
                                 || range_holds(src1_start, src1_length, first_reg)
                                 || range_holds(enqueue_inst.dst_reg, 4'(enqueue_inst.dst_len), first_reg));
    enqueue_sibling_dep[1] = sibling_alu && (sibling.dst_len == 3'd2)
                             && (range_holds(src0_start, src0_length, second_reg)
                                 || range_holds(src1_start, src1_length, second_reg)
                                 || range_holds(enqueue_inst.dst_reg, 4'(enqueue_inst.dst_len), second_reg));
    enqueue_sibling_dep[2] = sibling_send
                             && (ranges_meet(src0_start, src0_length, sibling.dst_reg, sibling.dst_len)
                                 || ranges_meet(src1_start, src1_length, sibling.dst_reg, sibling.dst_len)
                                 || ranges_meet(enqueue_inst.dst_reg, 4'(enqueue_inst.dst_len), sibling.dst_reg, sibling.dst_len));
  end

  // Remember the entries made by the last grant
  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_grant_entry <= '0;
    end else begin
      last_grant_entry <= grant ? grant_entry : '0;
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
      logic [3:0] head;
      head = {3'(t), head_pointer[t]};
      head_hazard[t] = (|alu_hazard[head]) || (|send_hazard[head])
                       || (last_grant_entry[head ^ 4'd1] && (|sibling_dep[head]));
    end
  end

  // Returns only come for busy slots
  always_ff @(posedge clk) begin
    if (rst_n && !core_reset && send_retire) begin
      assert (slot_valid[send_retire_thread][send_retire_slot]);
      assert (slot_remaining[send_retire_thread][send_retire_slot] != 3'd0);
    end
    if (rst_n && !core_reset) begin
      assert ((alu_retire & ~alu_valid) == '0);
    end
  end

endmodule
