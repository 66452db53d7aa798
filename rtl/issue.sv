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
  logic [6:0]  window;
  logic        need_even;
  logic        need_odd;
  logic        last;

  source_t     source;
  logic        sourced;
  logic        step_parity;
  logic        claimed_even;
  logic        claimed_odd;
  logic        stall;
  logic        advance;
  logic        first_sourced;
  logic        next_half;
  logic [6:0]  next_window;
  logic        next_reach;
  logic        next_last;
  logic [39:0] fields;

  assign source = sequence_source ? inst.src1 : inst.src0;
  assign sourced = inst.src_count != 2'd0;
  assign step_parity = sequence_half && source.step[0];

  // Read both banks of the window, w and w+1 sitting in opposite banks
  assign read_addr_odd = window[6:1];
  assign read_addr_even = window[6:1] + 6'(window[0]);

  // Stall on a write claimed for a bank that the beat reads. The beat
  // decode is registered so that the grant sees the stall early.
  always_comb begin
    claimed_even = 1'b0;
    claimed_odd = 1'b0;
    for (int t = 0; t < 7; t++) begin
      claimed_even = claimed_even | (read_thread[t] & claim[2*t]);
      claimed_odd = claimed_odd | (read_thread[t] & claim[2*t+1]);
    end
  end

  assign stall = valid && ((need_even && claimed_even) || (need_odd && claimed_odd));
  assign advance = valid && !stall;
  assign issue_ready = !valid || (last && !stall);

  assign read_even = advance && need_even;
  assign read_odd = advance && need_odd;

  // Decode the beat after the current one
  assign next_half = !sequence_half && source.two_beats;
  assign next_window = next_half ? (source.region.origin + 7'(source.step)) : inst.src1.region.origin;
  assign next_reach = next_half ? source.reach[1] : inst.src1.reach[0];
  assign next_last = next_half ? !(!sequence_source && (inst.src_count == 2'd2)) : !inst.src1.two_beats;

  assign first_sourced = grant_inst.src_count != 2'd0;

  // Issue register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= 1'b0;
    end else if (grant != '0) begin
      valid <= 1'b1;
    end else if (advance && last) begin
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
      window <= grant_inst.src0.region.origin;
      need_even <= first_sourced && (!grant_inst.src0.region.origin[0] || grant_inst.src0.reach[0]);
      need_odd <= first_sourced && (grant_inst.src0.region.origin[0] || grant_inst.src0.reach[0]);
      last <= grant_inst.beats == 3'd1;
    end else if (advance) begin
      sequence_source <= sequence_source || !next_half;
      sequence_half <= next_half;
      window <= next_window;
      need_even <= !next_window[0] || next_reach;
      need_odd <= next_window[0] || next_reach;
      last <= next_last;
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
      beat_last <= last;
      beat_inst <= fields;
      beat_sourced <= sourced;
      beat_region <= source.region;
      beat_simd16 <= inst.simd16;
      beat_two_beats <= source.two_beats;
      beat_step <= step_parity;
      beat_parity <= window[0];
    end
  end

endmodule
