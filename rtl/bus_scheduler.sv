// Write bus scheduler

module bus_scheduler #(
  parameter int DEPTH = 8,
  parameter int TAG_BITS = 8
) (
  input  logic                           clk,
  input  logic                           checks_on,
  input  logic                           rst_n,
  input  logic                           core_reset,
  input  logic [13:0]                    blocked,
  input  logic [DEPTH-1:0]               entry_valid,
  input  logic [DEPTH-1:0]               entry_reading,
  input  logic [DEPTH-1:0]               entry_partial,
  input  logic [DEPTH-1:0][13:0]         entry_target,
  input  logic [DEPTH-1:0][5:0]          entry_addr,
  input  logic [DEPTH-1:0][7:0]          entry_dword_en,
  input  logic [DEPTH-1:0][255:0]        entry_data,
  input  logic [DEPTH-1:0][TAG_BITS-1:0] entry_tag,
  input  logic                           push,
  input  logic                           push_partial,
  input  logic [13:0]                    push_target,
  input  logic [5:0]                     push_addr,
  input  logic [7:0]                     push_dword_en,
  input  logic [255:0]                   push_data,
  input  logic [TAG_BITS-1:0]            push_tag,
  input  logic [DEPTH-1:0]               push_entry,
  output logic [DEPTH-1:0]               release_entry,
  output logic [DEPTH-1:0]               start_read,
  output logic                           push_taken,
  output logic [13:0]                    wanted,
  output logic                           retire,
  output logic [TAG_BITS-1:0]            retire_tag,
  output logic [13:0]                    write_target,
  output logic [5:0]                     write_addr,
  output logic [255:0]                   write_data,
  output logic [7:0]                     write_dword_en,
  output logic                           write_merge,
  output logic [13:0]                    read_target,
  output logic [5:0]                     read_addr
);

  // Candidate DEPTH is the write captured at the pin in this clock
  localparam int CANDIDATES = DEPTH + 1;

  logic                                    read_valid;
  logic [DEPTH-1:0]                        read_entry;
  logic [CANDIDATES-1:0]                   valid;
  logic [CANDIDATES-1:0]                   partial;
  logic [CANDIDATES-1:0][13:0]             target;
  logic [CANDIDATES-1:0][TAG_BITS-1:0]     tag;
  logic [CANDIDATES-1:0]                   candidate;
  logic [CANDIDATES-1:0]                   pick;
  logic [CANDIDATES-1:0]                   source;
  logic [13:0]                             pick_target;
  logic                                    picked;
  logic                                    from_buffer;
  logic                                    pick_partial;
  logic                                    write_next;

  assign valid = {push, entry_valid & ~entry_reading};
  assign partial = {push_partial, entry_partial};
  assign target = {push_target, entry_target};
  assign tag = {push_tag, entry_tag};

  // A write half in progress owns the bus next clock, so only a read half
  // can start beside it
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate[i] = valid[i] && ((target[i] & blocked) == '0) && (!read_valid || partial[i]);
    end
  end

  // Macros that any candidate could take, which a lower-priority bus avoids
  // without waiting for this pick
  always_comb begin
    wanted = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      wanted = wanted | (target[i] & {14{candidate[i]}});
    end
  end

  // Pick the lowest candidate, buffer entries ahead of the pin
  always_comb begin
    pick = '0;
    for (int i = CANDIDATES - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        pick = '0;
        pick[i] = 1'b1;
      end
    end
  end

  always_comb begin
    pick_target = '0;
    pick_partial = 1'b0;
    retire_tag = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      pick_target = pick_target | (target[i] & {14{pick[i]}});
      pick_partial = pick_partial | (partial[i] & pick[i]);
      retire_tag = retire_tag | (tag[i] & {TAG_BITS{pick[i]}});
    end
  end

  // Retire as soon as the write is picked. A reader granted in the next
  // clock then stalls on the macro claim until the write has landed.
  assign picked = |pick;
  assign retire = picked;

  // The write half of a read-modify-write comes back for its entry
  assign write_next = read_valid || (picked && !pick_partial);
  assign source = read_valid ? {1'b0, read_entry} : pick;
  assign release_entry = write_next ? source[DEPTH-1:0] : '0;
  assign push_taken = write_next && source[DEPTH];
  assign start_read = pick_partial ? (pick[DEPTH] ? push_entry : pick[DEPTH-1:0]) : '0;

  // Register the claims
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      read_target <= '0;
      write_target <= '0;
    end else begin
      read_valid <= pick_partial;
      read_target <= pick_partial ? pick_target : '0;
      write_target <= read_valid ? read_target : (write_next ? pick_target : '0);
    end
  end

  // Load the bus in every clock, since the data are only used while a
  // target is claimed. The pin fields pass a single multiplexer whose
  // select comes from the buffer state alone, to keep the path from the
  // east pins short.
  assign from_buffer = read_valid || (pick[DEPTH-1:0] != '0);

  always_ff @(posedge clk) begin
    read_entry <= start_read;
    read_addr <= pick[DEPTH] ? push_addr : select_addr(pick[DEPTH-1:0], entry_addr);
    write_addr <= from_buffer ? select_addr(source[DEPTH-1:0], entry_addr) : push_addr;
    write_dword_en <= from_buffer ? select_dword_en(source[DEPTH-1:0], entry_dword_en) : push_dword_en;
    write_data <= from_buffer ? select_data(source[DEPTH-1:0], entry_data) : push_data;
    write_merge <= read_valid;
  end

  // One write per clock on the bus and none beside its own read half
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && !core_reset) begin
      assert ((write_target & (write_target - 14'd1)) == '0);
      assert ((write_target & read_target) == '0);
    end
  end

  function automatic logic [5:0] select_addr(input logic [DEPTH-1:0] select,
                                             input logic [DEPTH-1:0][5:0] value);
    logic [5:0] result;
    result = '0;
    for (int i = 0; i < DEPTH; i++) begin
      result = result | (value[i] & {6{select[i]}});
    end
    return result;
  endfunction

  function automatic logic [7:0] select_dword_en(input logic [DEPTH-1:0] select,
                                                 input logic [DEPTH-1:0][7:0] value);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < DEPTH; i++) begin
      result = result | (value[i] & {8{select[i]}});
    end
    return result;
  endfunction

  function automatic logic [255:0] select_data(input logic [DEPTH-1:0] select,
                                               input logic [DEPTH-1:0][255:0] value);
    logic [255:0] result;
    result = '0;
    for (int i = 0; i < DEPTH; i++) begin
      result = result | (value[i] & {256{select[i]}});
    end
    return result;
  endfunction

endmodule
