// Carronade-TA shared types

package carronade_ta_pkg;

  localparam int WB_DEPTH = 8;
  localparam int MR_DEPTH = 2;
  localparam int OPERAND_CREDITS = 12;

  localparam logic [1:0] CLASS_ALU = 2'd0;
  localparam logic [1:0] CLASS_SEND_RESPONSE = 2'd1;

  typedef struct packed {
    logic [6:0] origin;
    logic [4:0] subreg;
    logic [2:0] vstride;
    logic [2:0] width;
    logic [1:0] hstride;
    logic [1:0] size;
  } region_t;

  // span is the number of registers touched minus one, step the window
  // offset of the second beat, reach whether beat h also reads window w+1.
  // A vertical stride of 32 elements puts the second beat up to eight
  // registers past the origin, so span and step are four bits wide.
  typedef struct packed {
    region_t region;
    logic two_beats;
    logic [3:0] span;
    logic [3:0] step;
    logic [1:0] reach;
  } source_t;

  typedef struct packed {
    logic [7:0] opcode;
    logic [1:0] kind;
    logic simd16;
    logic [6:0] dst_reg;
    logic [2:0] dst_len;
    logic [1:0] src_count;
    source_t src1;
    source_t src0;
    logic [2:0] beats;
  } inst_t;

  // byte offset of channel c from the region origin, modulo 4096
  function automatic logic [11:0] element_offset(input region_t region, input logic [4:0] channel);
    logic [4:0] row;
    logic [4:0] column;
    logic [11:0] vertical;
    logic [11:0] horizontal;
    logic [11:0] total;
    row = channel >> region.width;
    column = channel & ((5'd1 << region.width) - 5'd1);
    vertical = (region.vstride == 3'd0) ? 12'd0 : (12'(row) << (region.vstride - 3'd1));
    horizontal = (region.hstride == 2'd0) ? 12'd0 : (12'(column) << (region.hstride - 2'd1));
    total = (vertical + horizontal) << region.size;
    return total;
  endfunction

  // registers [start, start + length) modulo 128 contain register
  function automatic logic range_holds(input logic [6:0] start, input logic [3:0] length, input logic [6:0] register);
    logic [6:0] distance;
    distance = register - start;
    return distance < 7'(length);
  endfunction

  // registers [start, start + span] modulo 128 contain register, where span
  // comes late from the region decode and needs no increment
  function automatic logic span_holds(input logic [6:0] start, input logic [3:0] span, input logic [6:0] register);
    logic [6:0] distance;
    distance = register - start;
    return distance <= 7'(span);
  endfunction

  // registers [start_a, start_a + span_a] and [start_b, start_b + length_b)
  // modulo 128 share a register
  function automatic logic span_meets(input logic [6:0] start_a, input logic [3:0] span_a,
                                      input logic [6:0] start_b, input logic [2:0] length_b);
    logic [6:0] distance;
    distance = start_b - start_a;
    return (length_b != 3'd0) && ((distance <= 7'(span_a)) || (8'(distance) > 8'd128 - 8'(length_b)));
  endfunction

  // two ranges modulo 128 share a register
  function automatic logic ranges_meet(input logic [6:0] start_a, input logic [3:0] length_a,
                                       input logic [6:0] start_b, input logic [2:0] length_b);
    logic [6:0] distance;
    logic empty;
    distance = start_b - start_a;
    empty = (length_a == 4'd0) || (length_b == 3'd0);
    return !empty && ((distance < 7'(length_a)) || (distance == 7'd0) || (8'(distance) > 8'd128 - 8'(length_b)));
  endfunction

endpackage
