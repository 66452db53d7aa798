// Carronade-TA testbench stimulus

package carronade_ta_tb_pkg;

  import carronade_ta_model_pkg::*;

  // Random source with its own state, independent of the simulator's
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 4; i++) value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // Legal instructions only
  class instruction_generator;
    bench_random random;

    function new(bench_random random);
      this.random = random;
    endfunction

    // Element types that give 8 to 64 bytes at this execution size
    function logic [1:0] random_type(logic exec_size);
      return exec_size ? 2'(random.range(0, 2)) : 2'(random.range(0, 3));
    endfunction

    // A packed run of elements, always legal
    function region_t contiguous(int origin, logic exec_size, logic [1:0] element_type);
      region_t region;
      region = '0;
      region.origin = 7'(origin);
      region.element_type = element_type;
      region.width = exec_size ? 3'd4 : 3'd3;
      region.hstride = 2'd1;
      region.vstride = exec_size ? 3'd5 : 3'd4;
      return region;
    endfunction

    // Random legal region whose registers lie in low to high (low may be
    // negative, so a range can wrap from r127 to r0)
    function region_t region(logic exec_size, logic [1:0] element_type, int low, int high,
                             int aligned_percent = 70);
      region_t candidate;
      int size;
      int max_width;
      size = element_bytes(element_type);
      max_width = exec_size ? 4 : 3;
      for (int attempt = 0; attempt < 400; attempt++) begin
        int origin;
        origin = random.range(low, high);
        candidate = '0;
        candidate.origin = 7'((origin + REGISTERS) % REGISTERS);
        candidate.element_type = element_type;
        candidate.width = 3'(random.range(0, max_width));
        candidate.hstride = 2'(random.range(0, 3));
        candidate.vstride = 3'(random.range(0, 6));
        if (random.chance(aligned_percent))
          candidate.subreg = 5'(size * random.range(0, 32 / size - 1));
        else
          candidate.subreg = 5'(random.range(0, 31));
        if (source_legal(candidate, exec_size)
            && origin + source_range_length(candidate, exec_size) - 1 <= high)
          return candidate;
      end
      begin
        int length;
        length = (channel_count(exec_size) * size + 31) / 32;
        return contiguous((random.range(low, high - length + 1) + REGISTERS) % REGISTERS,
                          exec_size, element_type);
      end
    endfunction

    function instruction_t blank(int thread, logic [1:0] op_class);
      instruction_t instruction;
      instruction = '0;
      instruction.thread = 3'(thread);
      instruction.op_class = op_class;
      instruction.opcode = 8'(random.range(0, 255));
      return instruction;
    endfunction

    // ALU or send with random sources inside a register pool
    function instruction_t mixed(int thread, int low, int high, int response_percent = 25,
                                 int send_percent = 15);
      instruction_t instruction;
      int pick;
      int length;
      pick = random.range(0, 99);
      if (pick < response_percent)
        instruction = blank(thread, CLASS_SEND_RESPONSE);
      else if (pick < response_percent + send_percent)
        instruction = blank(thread, CLASS_SEND);
      else
        instruction = blank(thread, CLASS_ALU);
      instruction.exec_size = random.range(0, 1);
      pick = random.range(0, 99);
      instruction.src_count = (pick < 10) ? 2'd0 : (pick < 45) ? 2'd1 : 2'd2;
      if (instruction.src_count >= 1)
        instruction.src0 = region(instruction.exec_size, random_type(instruction.exec_size), low, high);
      if (instruction.src_count == 2)
        instruction.src1 = region(instruction.exec_size, random_type(instruction.exec_size), low, high);
      case (instruction.op_class)
        CLASS_ALU:           length = random.range(0, 2);
        CLASS_SEND_RESPONSE: length = random.range(1, 4);
        default:             length = 0;
      endcase
      instruction.dst_len = 3'(length);
      instruction.dst_reg = 7'((random.range(low, high - (length > 0 ? length : 1) + 1) + REGISTERS) % REGISTERS);
      return instruction;
    endfunction

    // Two-source SIMD8 dword ALU instruction, sources in low to high
    function instruction_t simd8_pair(int thread, int low, int high, int dst_reg, int dst_len = 1);
      instruction_t instruction;
      instruction = blank(thread, CLASS_ALU);
      instruction.src_count = 2'd2;
      instruction.src0 = region(1'b0, 2'd2, low, high);
      instruction.src1 = region(1'b0, 2'd2, low, high);
      instruction.dst_reg = 7'(dst_reg % REGISTERS);
      instruction.dst_len = 3'(dst_len);
      return instruction;
    endfunction

    // ALU instruction with no source that only produces destinations
    function instruction_t writer(int thread, int dst_reg, int dst_len);
      instruction_t instruction;
      instruction = blank(thread, CLASS_ALU);
      instruction.dst_reg = 7'(dst_reg % REGISTERS);
      instruction.dst_len = 3'(dst_len);
      return instruction;
    endfunction

    // Send with response and no source
    function instruction_t request(int thread, int dst_reg, int dst_len);
      instruction_t instruction;
      instruction = blank(thread, CLASS_SEND_RESPONSE);
      instruction.dst_reg = 7'(dst_reg % REGISTERS);
      instruction.dst_len = 3'(dst_len);
      return instruction;
    endfunction

    // Read-only instruction with one or two given regions
    function instruction_t reader(int thread, logic exec_size, region_t first, region_t second,
                                  int src_count);
      instruction_t instruction;
      instruction = blank(thread, CLASS_SEND);
      instruction.exec_size = exec_size;
      instruction.src_count = 2'(src_count);
      if (src_count >= 1) instruction.src0 = first;
      if (src_count >= 2) instruction.src1 = second;
      return instruction;
    endfunction
  endclass

  // One accepted instruction as the checker follows it
  class tracked_instruction;
    instruction_t instruction;
    int           serial;
    longint       accept_edge;
    longint       first_edge;
    longint       last_edge;
    bit           ordered;
    logic [1:0]   slot;
    beat_t        beats [$];

    function new(instruction_t instruction, int serial, longint accept_edge, bit ordered);
      this.instruction = instruction;
      this.serial = serial;
      this.accept_edge = accept_edge;
      this.ordered = ordered;
      first_edge = -1;
      last_edge = -1;
      slot = 2'd0;
      instruction_beat_list(instruction, beats);
    endfunction
  endclass

endpackage
