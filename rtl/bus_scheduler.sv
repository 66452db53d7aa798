// Write bus scheduler

module bus_scheduler #(
  parameter int DEPTH = 8,
  parameter int TAG_BITS = 8
) (
  input  logic                           clk,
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
  output logic [13:0]                    pick_target,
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
  logic [CANDIDATES-1:0][5:0]              addr;
  logic [CANDIDATES-1:0][7:0]              dword_en;
  logic [CANDIDATES-1:0][255:0]            data;
  logic [CANDIDATES-1:0][TAG_BITS-1:0]     tag;
  logic [CANDIDATES-1:0]                   candidate;
  logic [CANDIDATES-1:0]                   pick;
  logic [CANDIDATES-1:0]                   source;
  logic                                    picked;
  logic                                    pick_partial;
  logic                                    write_next;

  assign valid = {push, entry_valid & ~entry_reading};
  assign partial = {push_partial, entry_partial};
  assign target = {push_target, entry_target};
  assign addr = {push_addr, entry_addr};
  assign dword_en = {push_dword_en, entry_dword_en};
  assign data = {push_data, entry_data};
  assign tag = {push_tag, entry_tag};

  // A write half in progress owns the bus next clock, so only a read half
  // can start beside it
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate[i] = valid[i] && ((target[i] & blocked) == '0) && (!read_valid || partial[i]);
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

  // Load the bus from the chosen entry
  always_ff @(posedge clk) begin
    if (pick_partial) begin
      read_entry <= start_read;
      read_addr <= select_addr(pick, addr);
    end

    if (write_next) begin
      write_addr <= select_addr(source, addr);
      write_dword_en <= select_dword_en(source, dword_en);
      write_data <= select_data(source, data);
      write_merge <= read_valid;
    end
  end

  // One write per clock on the bus and none beside its own read half
  always_ff @(posedge clk) begin
    if (rst_n && !core_reset) begin
      assert ((write_target & (write_target - 14'd1)) == '0);
      assert ((write_target & read_target) == '0);
    end
  end

  function automatic logic [5:0] select_addr(input logic [CANDIDATES-1:0] select,
                                             input logic [CANDIDATES-1:0][5:0] value);
    logic [5:0] result;
    result = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      result = result | (value[i] & {6{select[i]}});
    end
    return result;
  endfunction

  function automatic logic [7:0] select_dword_en(input logic [CANDIDATES-1:0] select,
                                                 input logic [CANDIDATES-1:0][7:0] value);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      result = result | (value[i] & {8{select[i]}});
    end
    return result;
  endfunction

  function automatic logic [255:0] select_data(input logic [CANDIDATES-1:0] select,
                                               input logic [CANDIDATES-1:0][255:0] value);
    logic [255:0] result;
    result = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      result = result | (value[i] & {256{select[i]}});
    end
    return result;
  endfunction

endmodule
