// Write bus and macro scheduler

module write_scheduler (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic [7:0]             wb_valid,
  input  logic [7:0]             wb_reading,
  input  logic [7:0]             wb_partial,
  input  logic [7:0][13:0]       wb_target,
  input  logic [7:0][5:0]        wb_addr,
  input  logic [7:0][7:0]        wb_dword_en,
  input  logic [7:0][255:0]      wb_data,
  input  logic [7:0][7:0]        wb_tag,
  input  logic [1:0]             mr_valid,
  input  logic [1:0]             mr_reading,
  input  logic [1:0]             mr_partial,
  input  logic [1:0][13:0]       mr_target,
  input  logic [1:0][5:0]        mr_addr,
  input  logic [1:0][7:0]        mr_dword_en,
  input  logic [1:0][255:0]      mr_data,
  input  logic [1:0][4:0]        mr_tag,
  output logic [7:0]             wb_release,
  output logic [7:0]             wb_start_read,
  output logic [1:0]             mr_release,
  output logic [1:0]             mr_start_read,
  output logic [13:0]            wb_write_target,
  output logic [5:0]             wb_write_addr,
  output logic [255:0]           wb_write_data,
  output logic [7:0]             wb_write_dword_en,
  output logic                   wb_write_merge,
  output logic [13:0]            wb_read_target,
  output logic [5:0]             wb_read_addr,
  output logic [13:0]            mr_write_target,
  output logic [5:0]             mr_write_addr,
  output logic [255:0]           mr_write_data,
  output logic [7:0]             mr_write_dword_en,
  output logic                   mr_write_merge,
  output logic [13:0]            mr_read_target,
  output logic [5:0]             mr_read_addr,
  output logic [13:0]            claim,
  output logic [7:0]             alu_retire,
  output logic                   send_retire,
  output logic [2:0]             send_retire_thread,
  output logic [1:0]             send_retire_slot
);

  logic        wb_read_valid;
  logic [7:0]  wb_read_entry;
  logic        mr_read_valid;
  logic [1:0]  mr_read_entry;
  logic [13:0] half_busy;

  logic [7:0]  wb_candidate;
  logic [7:0]  wb_pick;
  logic        wb_picked;
  logic        wb_pick_partial;
  logic [13:0] wb_pick_target;
  logic [7:0]  wb_source;
  logic        wb_write_next;

  logic [1:0]  mr_candidate;
  logic [1:0]  mr_pick;
  logic        mr_picked;
  logic        mr_pick_partial;
  logic [13:0] mr_pick_target;
  logic [1:0]  mr_source;
  logic        mr_write_next;
  logic [4:0]  mr_pick_tag;

  // Write halves of the reads in progress own their macros next clock
  assign half_busy = wb_read_target | mr_read_target;

  // Pick one writeback; a write half in progress leaves only reads
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      wb_candidate[i] = wb_valid[i] && !wb_reading[i] && ((wb_target[i] & half_busy) == '0)
                        && (!wb_read_valid || wb_partial[i]);
    end
  end

  always_comb begin
    wb_pick = '0;
    for (int i = 7; i >= 0; i--) begin
      if (wb_candidate[i]) begin
        wb_pick = '0;
        wb_pick[i] = 1'b1;
      end
    end
  end

  always_comb begin
    wb_pick_target = '0;
    wb_pick_partial = 1'b0;
    alu_retire = '0;
    for (int i = 0; i < 8; i++) begin
      wb_pick_target = wb_pick_target | (wb_target[i] & {14{wb_pick[i]}});
      wb_pick_partial = wb_pick_partial | (wb_partial[i] & wb_pick[i]);
      alu_retire = alu_retire | (wb_tag[i] & {8{wb_pick[i]}});
    end
  end

  assign wb_picked = |wb_pick;
  assign wb_write_next = wb_read_valid || (wb_picked && !wb_pick_partial);
  assign wb_source = wb_read_valid ? wb_read_entry : wb_pick;
  assign wb_release = wb_write_next ? wb_source : '0;
  assign wb_start_read = wb_pick_partial ? wb_pick : '0;

  // Pick one message return on macros that the writeback leaves free
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      mr_candidate[i] = mr_valid[i] && !mr_reading[i] && ((mr_target[i] & (half_busy | wb_pick_target)) == '0)
                        && (!mr_read_valid || mr_partial[i]);
    end
  end

  assign mr_pick[0] = mr_candidate[0];
  assign mr_pick[1] = mr_candidate[1] && !mr_candidate[0];
  assign mr_picked = |mr_pick;
  assign mr_pick_partial = |(mr_pick & mr_partial);
  assign mr_pick_target = (mr_target[0] & {14{mr_pick[0]}}) | (mr_target[1] & {14{mr_pick[1]}});
  assign mr_pick_tag = (mr_tag[0] & {5{mr_pick[0]}}) | (mr_tag[1] & {5{mr_pick[1]}});
  assign mr_write_next = mr_read_valid || (mr_picked && !mr_pick_partial);
  assign mr_source = mr_read_valid ? mr_read_entry : mr_pick;
  assign mr_release = mr_write_next ? mr_source : '0;
  assign mr_start_read = mr_pick_partial ? mr_pick : '0;

  // Retire the scoreboard entry when its write is committed
  assign send_retire = mr_picked;
  assign send_retire_thread = mr_pick_tag[4:2];
  assign send_retire_slot = mr_pick_tag[1:0];

  // Register the bus claims for the next clock
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wb_read_valid <= 1'b0;
      wb_read_target <= '0;
      wb_write_target <= '0;
      mr_read_valid <= 1'b0;
      mr_read_target <= '0;
      mr_write_target <= '0;
    end else begin
      wb_read_valid <= wb_pick_partial;
      wb_read_target <= wb_pick_partial ? wb_pick_target : '0;
      wb_write_target <= wb_read_valid ? wb_read_target : (wb_write_next ? wb_pick_target : '0);
      mr_read_valid <= mr_pick_partial;
      mr_read_target <= mr_pick_partial ? mr_pick_target : '0;
      mr_write_target <= mr_read_valid ? mr_read_target : (mr_write_next ? mr_pick_target : '0);
    end
  end

  // Load the bus data from the buffer entry
  always_ff @(posedge clk) begin
    if (wb_pick_partial) begin
      wb_read_entry <= wb_pick;
      wb_read_addr <= mux_addr8(wb_pick, wb_addr);
    end

    if (wb_write_next) begin
      wb_write_addr <= mux_addr8(wb_source, wb_addr);
      wb_write_dword_en <= mux_byte8(wb_source, wb_dword_en);
      wb_write_data <= mux_data8(wb_source, wb_data);
      wb_write_merge <= wb_read_valid;
    end

    if (mr_pick_partial) begin
      mr_read_entry <= mr_pick;
      mr_read_addr <= mr_pick[1] ? mr_addr[1] : mr_addr[0];
    end

    if (mr_write_next) begin
      mr_write_addr <= mr_source[1] ? mr_addr[1] : mr_addr[0];
      mr_write_dword_en <= mr_source[1] ? mr_dword_en[1] : mr_dword_en[0];
      mr_write_data <= mr_source[1] ? mr_data[1] : mr_data[0];
      mr_write_merge <= mr_read_valid;
    end
  end

  assign claim = wb_write_target | wb_read_target | mr_write_target | mr_read_target;

  // One access per macro and one write per bus in every clock
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert ((wb_write_target & wb_read_target) == '0);
      assert (((wb_write_target | wb_read_target) & (mr_write_target | mr_read_target)) == '0);
      assert ((mr_write_target & mr_read_target) == '0);
      assert ((wb_write_target & (wb_write_target - 14'd1)) == '0);
      assert ((mr_write_target & (mr_write_target - 14'd1)) == '0);
    end
  end

  function automatic logic [5:0] mux_addr8(input logic [7:0] select, input logic [7:0][5:0] value);
    logic [5:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result | (value[i] & {6{select[i]}});
    end
    return result;
  endfunction

  function automatic logic [7:0] mux_byte8(input logic [7:0] select, input logic [7:0][7:0] value);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result | (value[i] & {8{select[i]}});
    end
    return result;
  endfunction

  function automatic logic [255:0] mux_data8(input logic [7:0] select, input logic [7:0][255:0] value);
    logic [255:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result | (value[i] & {256{select[i]}});
    end
    return result;
  endfunction

endmodule
