// Carronade-TA reference model

package carronade_ta_model_pkg;

  localparam int THREADS = 7;
  localparam int REGISTERS = 128;
  localparam int OPERAND_CREDITS = 12;
  localparam int INTAKE_CREDITS = 2;
  localparam int SEND_SLOTS = 4;
  localparam int BEAT_BYTES = 32;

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

endpackage
