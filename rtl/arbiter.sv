// Thread arbiter

module arbiter
  import carronade_ta_pkg::*;
(
  input  logic                clk,
  input  logic                checks_on,
  input  logic                rst_n,
  input  logic                core_reset,
  input  logic                enqueue,
  input  logic [3:0]          enqueue_entry,
  input  logic [13:0]         queue_valid,
  input  inst_t [13:0]        queue_inst,
  input  logic [6:0]          head_pointer,
  input  logic [6:0][1:0]     level,
  input  logic [6:0]          head_hazard,
  input  logic [6:0]          send_free,
  input  logic                alu_free_one,
  input  logic                alu_free_two,
  input  logic [3:0]          credits,
  input  logic                issue_ready,
  output logic [6:0]          grant,
  output logic [13:0]         grant_entry,
  output logic [2:0]          grant_thread,
  output logic [2:0]          grant_beats,
  output inst_t               grant_inst
);

  logic [90:0]      age;
  logic [6:0][3:0]  head;
  logic [6:0]       head_valid;
  inst_t [6:0]      head_inst;
  logic [6:0]       eligible;
  logic [6:0][6:0]  outranks;
  logic [6:0]       selected;
  logic [6:0]       resources;
  logic [6:0][6:0]  head_older;

  // Upper triangle of the age matrix, bit set when the lower entry is older
  function automatic int pair(input int older, input int younger);
    return older * (27 - older) / 2 + younger - older - 1;
  endfunction

  // Every entry in the queues is older than the one being written
  always_ff @(posedge clk) begin
    if (enqueue) begin
      for (int i = 0; i < 14; i++) begin
        for (int j = i + 1; j < 14; j++) begin
          if (enqueue_entry == 4'(j)) begin
            age[pair(i, j)] <= 1'b1;
          end
          if (enqueue_entry == 4'(i)) begin
            age[pair(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // Heads of the thread queues
  always_comb begin
    for (int t = 0; t < 7; t++) begin
      head[t] = {3'(t), head_pointer[t]};
      head_valid[t] = queue_valid[head[t]];
      head_inst[t] = queue_inst[head[t]];
    end
  end

  // Find the eligible heads
  always_comb begin
    for (int t = 0; t < 7; t++) begin
      eligible[t] = head_valid[t] && !head_hazard[t]
                    && ((head_inst[t].kind != CLASS_SEND_RESPONSE) || send_free[t]);
    end
  end

  // Age between heads, from the head pointers of both threads
  always_comb begin
    for (int t = 0; t < 7; t++) begin
      head_older[t][t] = 1'b0;
      for (int u = t + 1; u < 7; u++) begin
        logic older;
        case ({head_pointer[t], head_pointer[u]})
          2'b00: older = age[pair(2*t, 2*u)];
          2'b01: older = age[pair(2*t, 2*u + 1)];
          2'b10: older = age[pair(2*t + 1, 2*u)];
          default: older = age[pair(2*t + 1, 2*u + 1)];
        endcase
        head_older[t][u] = older;
        head_older[u][t] = !older;
      end
    end
  end

  // Higher level first, then the older head
  always_comb begin
    for (int t = 0; t < 7; t++) begin
      for (int u = 0; u < 7; u++) begin
        outranks[u][t] = (u != t) && ((level[u] > level[t]) || ((level[u] == level[t]) && head_older[u][t]));
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 7; t++) begin
      selected[t] = eligible[t];
      for (int u = 0; u < 7; u++) begin
        if (eligible[u] && outranks[u][t]) begin
          selected[t] = 1'b0;
        end
      end
    end
  end

  // Grant the selected head only when credits and writeback slots cover it
  always_comb begin
    for (int t = 0; t < 7; t++) begin
      logic slots;
      case (head_inst[t].dst_len)
        3'd0: slots = 1'b1;
        3'd1: slots = alu_free_one;
        default: slots = alu_free_two;
      endcase
      resources[t] = ({1'b0, head_inst[t].beats} <= credits)
                     && ((head_inst[t].kind != CLASS_ALU) || slots);
    end
  end

  assign grant = (issue_ready ? selected : '0) & resources;
  assign grant_beats = grant_inst.beats;

  always_comb begin
    grant_entry = '0;
    grant_thread = '0;
    grant_inst = '0;
    for (int t = 0; t < 7; t++) begin
      grant_entry[head[t]] = grant[t];
      grant_thread = grant_thread | (3'(t) & {3{grant[t]}});
      grant_inst = grant_inst | (head_inst[t] & {$bits(inst_t){grant[t]}});
    end
  end

  // At most one grant per clock
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && !core_reset) begin
      assert ((grant & (grant - 7'd1)) == '0);
    end
  end

endmodule
