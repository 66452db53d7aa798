// Issue register and source sequencer

module issue
  import carronade_ta_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic [6:0]          grant,
  input  logic [2:0]          grant_thread,
  input  inst_t               grant_inst,
  input  logic [6:0][1:0]     send_slot,
  input  logic [13:0]         claim,
  output logic                issue_ready,
  output logic [6:0]          read_thread,
  output logic                read_even,
  output logic                read_odd,
  output logic [5:0]          read_addr_even,
  output logic [5:0]          read_addr_odd,
  output logic                beat_valid,
  output logic [2:0]          beat_thread,
  output logic                beat_source,
  output logic                beat_half,
  output logic                beat_last,
  output logic [39:0]         beat_inst,
  output logic                beat_sourced,
  output region_t             beat_region,
  output logic                beat_simd16,
  output logic                beat_two_beats,
  output logic                beat_step,
  output logic                beat_parity
);

  logic        valid;
  logic [2:0]  thread;
  inst_t       inst;
  logic [1:0]  slot;
  logic        sequence_source;
  logic        sequence_half;

  source_t     source;
  logic        sourced;
  logic [3:0]  step;
  logic [6:0]  window;
  logic        reach;
  logic        need_even;
  logic        need_odd;
  logic        stall;
  logic        advance;
  logic        more;
  logic [39:0] fields;

  // Decode the current beat
  assign source = sequence_source ? inst.src1 : inst.src0;
  assign sourced = inst.src_count != 2'd0;
  assign step = sequence_half ? source.step : 4'd0;
  assign window = source.region.origin + 7'(step);
  assign reach = sequence_half ? source.reach[1] : source.reach[0];

  // Window registers w and w+1 sit in opposite banks
  assign need_even = sourced && (window[0] ? reach : 1'b1);
  assign need_odd = sourced && (window[0] ? 1'b1 : reach);
  assign read_addr_odd = window[6:1];
  assign read_addr_even = window[6:1] + 6'(window[0]);

  // Stall on a write claimed for either bank of the thread
  assign stall = valid && ((need_even && claim[{thread, 1'b0}]) || (need_odd && claim[{thread, 1'b1}]));
  assign advance = valid && !stall;
  assign more = sourced && ((!sequence_half && source.two_beats) || (!sequence_source && (inst.src_count == 2'd2)));
  assign issue_ready = !valid || (!more && !stall);

  assign read_even = advance && need_even;
  assign read_odd = advance && need_odd;

  // Issue register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= 1'b0;
    end else if (grant != '0) begin
      valid <= 1'b1;
    end else if (advance && !more) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      thread <= grant_thread;
      read_thread <= grant;
      inst <= grant_inst;
      slot <= send_slot[grant_thread];
      sequence_source <= 1'b0;
      sequence_half <= 1'b0;
    end else if (advance) begin
      if (!sequence_half && source.two_beats) begin
        sequence_half <= 1'b1;
      end else begin
        sequence_source <= 1'b1;
        sequence_half <= 1'b0;
      end
    end
  end

  // Instruction fields for the execution pipe
  assign fields[39:32] = inst.opcode;
  assign fields[31:30] = inst.kind;
  assign fields[29] = inst.simd16;
  assign fields[28:22] = inst.dst_reg;
  assign fields[21:19] = inst.dst_len;
  assign fields[18:17] = (inst.kind == CLASS_SEND_RESPONSE) ? slot : 2'd0;
  assign fields[16:15] = inst.src_count;
  assign fields[14:13] = sourced ? inst.src0.region.size : 2'd0;
  assign fields[12:11] = (inst.src_count == 2'd2) ? inst.src1.region.size : 2'd0;
  assign fields[10:0] = '0;

  // Beat leaving for the register file read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_thread <= thread;
      beat_source <= sequence_source;
      beat_half <= sequence_half;
      beat_last <= !more;
      beat_inst <= fields;
      beat_sourced <= sourced;
      beat_region <= source.region;
      beat_simd16 <= inst.simd16;
      beat_two_beats <= source.two_beats;
      beat_step <= step[0];
      beat_parity <= window[0];
    end
  end

endmodule
