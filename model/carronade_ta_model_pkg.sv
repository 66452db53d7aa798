// Carronade-TA reference model

package carronade_ta_model_pkg;

  localparam int THREADS = 7;
  localparam int REGISTERS = 128;
  localparam int OPERAND_CREDITS = 12;
  localparam int INTAKE_CREDITS = 2;
  localparam int SEND_SLOTS = 4;
  localparam int BEAT_BYTES = 32;
  // Most writes that legal traffic can hold in the writeback buffer, from the
  // specification's "Writeback buffer occupancy"
  localparam int WRITEBACK_BOUND = 6;

  localparam logic [1:0] CLASS_ALU = 2'd0;
  localparam logic [1:0] CLASS_SEND_RESPONSE = 2'd1;
  localparam logic [1:0] CLASS_SEND = 2'd2;

  // Intake and operand words
  typedef struct packed {
    logic [6:0] origin;
    logic [4:0] subreg;
    logic [2:0] vstride;
    logic [2:0] width;
    logic [1:0] hstride;
    logic [1:0] element_type;
  } region_t;

  typedef struct packed {
    logic        kind;
    logic [2:0]  thread;
    logic [7:0]  opcode;
    logic [1:0]  op_class;
    logic        exec_size;
    logic [6:0]  dst_reg;
    logic [2:0]  dst_len;
    logic [1:0]  src_count;
    region_t     src0;
    region_t     src1;
    logic [24:0] reserved;
  } instruction_t;

  typedef struct packed {
    logic        kind;
    logic        set_enable;
    logic        set_priority;
    logic [62:0] reserved_high;
    logic [13:0] levels;
    logic [8:0]  reserved_low;
    logic [6:0]  enable;
  } config_t;

  typedef struct packed {
    logic [7:0]  opcode;
    logic [1:0]  op_class;
    logic        exec_size;
    logic [6:0]  dst_reg;
    logic [2:0]  dst_len;
    logic [1:0]  send_slot;
    logic [1:0]  src_count;
    logic [1:0]  src0_type;
    logic [1:0]  src1_type;
    logic [10:0] reserved;
  } op_inst_t;

  // One operand beat as the port shows it
  typedef struct packed {
    logic [1:0] source;
    logic       half;
    logic       last;
  } beat_t;

  // Region arithmetic
  function automatic int element_bytes(logic [1:0] element_type);
    return 1 << element_type;
  endfunction

  function automatic int channel_count(logic exec_size);
    return exec_size ? 16 : 8;
  endfunction

  function automatic int vstride_elements(logic [2:0] code);
    return (code == 0) ? 0 : (1 << (code - 1));
  endfunction

  function automatic int width_elements(logic [2:0] code);
    return 1 << code;
  endfunction

  function automatic int hstride_elements(logic [1:0] code);
    return (code == 0) ? 0 : (1 << (code - 1));
  endfunction

  // Byte offset of a channel's element before the modulo 4096
  function automatic int element_offset(region_t region, int channel);
    int size;
    int width;
    size = element_bytes(region.element_type);
    width = width_elements(region.width);
    return 32 * int'(region.origin) + int'(region.subreg)
           + size * (vstride_elements(region.vstride) * (channel / width)
                     + hstride_elements(region.hstride) * (channel % width));
  endfunction

  function automatic int source_bytes(region_t region, logic exec_size);
    return channel_count(exec_size) * element_bytes(region.element_type);
  endfunction

  function automatic int source_beats(region_t region, logic exec_size);
    return (source_bytes(region, exec_size) > BEAT_BYTES) ? 2 : 1;
  endfunction

  // Registers from the origin to the one holding the last byte of the last channel
  function automatic int source_range_length(region_t region, logic exec_size);
    int last_byte;
    last_byte = element_offset(region, channel_count(exec_size) - 1)
                + element_bytes(region.element_type) - 1;
    return last_byte / 32 - int'(region.origin) + 1;
  endfunction

  function automatic bit source_legal(region_t region, logic exec_size);
    int size;
    int channels;
    int per_beat;
    size = element_bytes(region.element_type);
    channels = channel_count(exec_size);
    per_beat = BEAT_BYTES / size;
    if (channels * size < 8 || channels * size > 64) return 0;
    if (exec_size && region.element_type == 2'd3) return 0;
    if (region.vstride > 3'd6 || region.width > 3'd4) return 0;
    if (width_elements(region.width) > channels) return 0;
    if (source_range_length(region, exec_size) > 4) return 0;

    // check every byte of every beat against its window
    for (int half = 0; half < source_beats(region, exec_size); half++) begin
      int first;
      int last;
      int window;
      first = half * per_beat;
      last = (first + per_beat < channels) ? first + per_beat - 1 : channels - 1;
      window = (element_offset(region, first) % 4096) / 32;
      for (int channel = first; channel <= last; channel++) begin
        for (int k = 0; k < size; k++) begin
          int register_index;
          register_index = ((element_offset(region, channel) + k) % 4096) / 32;
          if (register_index != window && register_index != (window + 1) % REGISTERS) return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic region_t source_region(instruction_t instruction, int source);
    return (source == 0) ? instruction.src0 : instruction.src1;
  endfunction

  function automatic int instruction_beats(instruction_t instruction);
    int beats;
    beats = 0;
    if (instruction.src_count == 0) return 1;
    for (int source = 0; source < int'(instruction.src_count); source++)
      beats += source_beats(source_region(instruction, source), instruction.exec_size);
    return beats;
  endfunction

  function automatic bit instruction_legal(instruction_t instruction);
    if (instruction.kind != 1'b0) return 0;
    if (instruction.thread > 3'd6) return 0;
    if (instruction.op_class == 2'd3) return 0;
    if (instruction.reserved != '0) return 0;
    if (instruction.src_count > 2'd2) return 0;
    case (instruction.op_class)
      CLASS_ALU:           if (instruction.dst_len > 3'd2) return 0;
      CLASS_SEND_RESPONSE: if (instruction.dst_len < 3'd1 || instruction.dst_len > 3'd4) return 0;
      default:             if (instruction.dst_len != 3'd0) return 0;
    endcase
    for (int source = 0; source < 2; source++) begin
      if (source < int'(instruction.src_count)) begin
        if (!source_legal(source_region(instruction, source), instruction.exec_size)) return 0;
      end else if (source_region(instruction, source) != '0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Register membership in a wrapping range
  function automatic bit range_contains(int start, int length, int register_index);
    return ((register_index - start + REGISTERS) % REGISTERS) < length;
  endfunction

  // Beat order of one instruction
  function automatic void instruction_beat_list(instruction_t instruction, ref beat_t beats[$]);
    beats.delete();
    if (instruction.src_count == 0) begin
      beats.push_back('{source: 2'd0, half: 1'b0, last: 1'b0});
    end else begin
      for (int source = 0; source < int'(instruction.src_count); source++)
        for (int half = 0; half < source_beats(source_region(instruction, source), instruction.exec_size); half++)
          beats.push_back('{source: 2'(source), half: 1'(half), last: 1'b0});
    end
    beats[beats.size() - 1].last = 1'b1;
  endfunction

  function automatic op_inst_t expected_op_inst(instruction_t instruction, logic [1:0] send_slot);
    op_inst_t fields;
    fields = '0;
    fields.opcode = instruction.opcode;
    fields.op_class = instruction.op_class;
    fields.exec_size = instruction.exec_size;
    fields.dst_reg = instruction.dst_reg;
    fields.dst_len = instruction.dst_len;
    fields.send_slot = (instruction.op_class == CLASS_SEND_RESPONSE) ? send_slot : 2'd0;
    fields.src_count = instruction.src_count;
    fields.src0_type = (instruction.src_count >= 2'd1) ? instruction.src0.element_type : 2'd0;
    fields.src1_type = (instruction.src_count >= 2'd2) ? instruction.src1.element_type : 2'd0;
    return fields;
  endfunction

  function automatic logic [95:0] config_word(bit set_enable, logic [6:0] enable,
                                              bit set_priority, logic [13:0] levels);
    config_t packet;
    packet = '0;
    packet.kind = 1'b1;
    packet.set_enable = set_enable;
    packet.set_priority = set_priority;
    packet.enable = enable;
    packet.levels = levels;
    return packet;
  endfunction

  // Queue entry as arbitration sees it
  typedef struct packed {
    int serial;
    int thread;
  } queued_t;

  // Grant order of queued heads that are all eligible from the start
  function automatic void grant_order(queued_t entries[$], logic [1:0] levels [THREADS],
                                      ref int order[$]);
    queued_t waiting[$];
    waiting = entries;
    order.delete();
    while (waiting.size() > 0) begin
      int best;
      bit seen [THREADS];
      best = -1;
      foreach (seen[t]) seen[t] = 0;

      // the first entry of each thread is its head
      for (int index = 0; index < waiting.size(); index++) begin
        int thread;
        thread = waiting[index].thread;
        if (!seen[thread]) begin
          seen[thread] = 1;
          if (best < 0
              || levels[thread] > levels[waiting[best].thread]
              || (levels[thread] == levels[waiting[best].thread]
                  && waiting[index].serial < waiting[best].serial))
            best = index;
        end
      end
      order.push_back(waiting[best].serial);
      waiting.delete(best);
    end
  endfunction

  // Register files of the seven threads as written at the ports
  class register_model;
    logic [255:0] data [THREADS][REGISTERS];
    logic [31:0]  known [THREADS][REGISTERS];

    function new();
      for (int t = 0; t < THREADS; t++)
        for (int r = 0; r < REGISTERS; r++) begin
          data[t][r] = '0;
          known[t][r] = '0;
        end
    endfunction

    function void write(int thread, int register_index, logic [7:0] dword_enable, logic [255:0] value);
      for (int d = 0; d < 8; d++) begin
        if (dword_enable[d]) begin
          data[thread][register_index][32*d +: 32] = value[32*d +: 32];
          known[thread][register_index][4*d +: 4] = 4'hf;
        end
      end
    endfunction

    function void forget(int thread, int register_index);
      known[thread][register_index] = '0;
    endfunction

    // Gather one beat, with care set on each byte whose value is defined
    function void gather(int thread, region_t region, logic exec_size, int half,
                         output logic [255:0] value, output logic [31:0] care);
      int size;
      int per_beat;
      int first;
      int count;
      size = element_bytes(region.element_type);
      per_beat = BEAT_BYTES / size;
      first = half * per_beat;
      count = channel_count(exec_size) - first;
      if (count > per_beat) count = per_beat;
      value = '0;
      care = '1;
      for (int j = 0; j < count * size; j++) begin
        int address;
        int register_index;
        int offset;
        address = (element_offset(region, first + j / size) + j % size) % 4096;
        register_index = address / 32;
        offset = address % 32;
        value[8*j +: 8] = data[thread][register_index][8*offset +: 8];
        care[j] = known[thread][register_index][offset];
      end
    endfunction
  endclass

  // Claims of one write bus by the rules listed in the specification's
  // "Writeback buffer occupancy". A macro is bit 2t + parity of a mask.
  class write_bus_model;
    int          depth;
    bit          valid [];
    bit          reading [];
    bit          partial [];
    logic [13:0] target [];
    bit          read_valid;
    logic [13:0] read_target;
    int          read_entry;

    // Results of the last step
    logic [13:0] wanted;
    bit          lost;

    function new(int depth);
      this.depth = depth;
      valid = new[depth];
      reading = new[depth];
      partial = new[depth];
      target = new[depth];
      clear();
    endfunction

    function void clear();
      foreach (valid[i]) begin
        valid[i] = 0;
        reading[i] = 0;
        partial[i] = 0;
        target[i] = '0;
      end
      read_valid = 0;
      read_target = '0;
      read_entry = -1;
      wanted = '0;
      lost = 0;
    endfunction

    function int occupancy();
      int count;
      count = 0;
      foreach (valid[i]) count += valid[i];
      return count;
    endfunction

    // Lowest entry a write at the pin would take, or -1 when none is free
    function int free_entry();
      for (int i = 0; i < depth; i++) if (!valid[i]) return i;
      return -1;
    endfunction

    // Candidates of this clock, and the macros that they claim
    function void offer(bit push, bit push_partial, logic [13:0] push_target, logic [13:0] blocked,
                        output int pick);
      pick = -1;
      wanted = '0;
      for (int i = 0; i <= depth; i++) begin
        bit present;
        bit is_partial;
        logic [13:0] aim;
        present = (i < depth) ? valid[i] && !reading[i] : push;
        is_partial = (i < depth) ? partial[i] : push_partial;
        aim = (i < depth) ? target[i] : push_target;
        if (present && (aim & blocked) == '0 && (!read_valid || is_partial)) begin
          wanted |= aim;
          if (pick < 0) pick = i;
        end
      end
    endfunction

    // Pick, release and take the write at the pin, as at the clock edge
    function void advance(bit push, bit push_partial, logic [13:0] push_target, int pick);
      bit write_next;
      bit pick_partial;
      int push_entry;
      int release_entry;
      int start_read;
      bit push_taken;
      logic [13:0] pick_target;

      pick_partial = pick >= 0 && ((pick < depth) ? partial[pick] : push_partial);
      pick_target = (pick < 0) ? '0 : (pick < depth) ? target[pick] : push_target;
      write_next = read_valid || (pick >= 0 && !pick_partial);
      push_entry = push ? free_entry() : -1;
      release_entry = -1;
      push_taken = 0;
      if (write_next) begin
        if (read_valid) release_entry = read_entry;
        else if (pick < depth) release_entry = pick;
        else push_taken = 1;
      end
      start_read = -1;
      if (pick_partial) start_read = (pick == depth) ? push_entry : pick;

      lost = push && !push_taken && push_entry < 0;
      if (release_entry >= 0) begin
        valid[release_entry] = 0;
        reading[release_entry] = 0;
      end
      if (push && !push_taken && push_entry >= 0) begin
        valid[push_entry] = 1;
        partial[push_entry] = push_partial;
        target[push_entry] = push_target;
      end
      if (start_read >= 0) reading[start_read] = 1;
      read_valid = pick_partial;
      read_target = pick_partial ? pick_target : '0;
      read_entry = start_read;
    endfunction
  endclass

  // Writeback buffer, message-return buffer and mr_ready, fed with the writes
  // sampled at the pins
  class write_path_model;
    write_bus_model writeback;
    write_bus_model message;
    bit             wb_push;
    bit             wb_push_partial;
    logic [13:0]    wb_push_target;
    bit             mr_push;
    bit             mr_push_partial;
    logic [13:0]    mr_push_target;
    bit             mr_ready;
    int             deepest;
    int             most;

    function new(int writeback_depth = 8, int message_depth = 2);
      writeback = new(writeback_depth);
      message = new(message_depth);
      deepest = -1;
      most = 0;
      reset_ports();
    endfunction

    function void reset_ports();
      wb_push = 0;
      mr_push = 0;
      mr_ready = 0;
    endfunction

    static function logic [13:0] macro(int thread, int register_index, logic [7:0] dword_enable);
      logic [13:0] mask;
      mask = '0;
      if (dword_enable != 8'h00) mask[2 * thread + register_index % 2] = 1'b1;
      return mask;
    endfunction

    static function bit is_partial(logic [7:0] dword_enable);
      return dword_enable != 8'h00 && dword_enable != 8'hff;
    endfunction

    // One clock edge: the claims of the clock before it, then the writes
    // sampled at it. port_reset and core_reset are the block's resets at
    // this edge.
    function void edge_step(bit port_reset, bit core_reset,
                            bit wb_sampled, int wb_thread, int wb_register, logic [7:0] wb_enable,
                            bit mr_sampled, int mr_thread, int mr_register, logic [7:0] mr_enable);
      int wb_pick;
      int mr_pick;
      int held;
      logic [13:0] half_busy;

      half_busy = writeback.read_target | message.read_target;
      writeback.offer(wb_push, wb_push_partial, wb_push_target, half_busy, wb_pick);
      message.offer(mr_push, mr_push_partial, mr_push_target, half_busy | writeback.wanted, mr_pick);
      writeback.advance(wb_push, wb_push_partial, wb_push_target, wb_pick);
      message.advance(mr_push, mr_push_partial, mr_push_target, mr_pick);
      held = message.occupancy() + mr_ready;
      if (core_reset) begin
        writeback.clear();
        message.clear();
      end

      for (int i = 0; i < writeback.depth; i++)
        if (writeback.valid[i] && i > deepest) deepest = i;
      if (writeback.occupancy() > most) most = writeback.occupancy();

      if (port_reset) begin
        reset_ports();
      end else begin
        mr_push = mr_sampled && mr_ready;
        mr_ready = held <= 1;
        wb_push = wb_sampled;
      end
      wb_push_partial = is_partial(wb_enable);
      wb_push_target = macro(wb_thread, wb_register, wb_enable);
      mr_push_partial = is_partial(mr_enable);
      mr_push_target = macro(mr_thread, mr_register, mr_enable);
    endfunction
  endclass

endpackage
