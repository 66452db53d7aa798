// Pending write buffer

module write_buffer #(
  parameter int DEPTH = 8,
  parameter int TAG_BITS = 8
) (
  input  logic                        clk,
  input  logic                        checks_on,
  input  logic                        scan_en,
  input  logic                        rst_n,
  input  logic                        core_reset,
  input  logic                        push,
  input  logic [2:0]                  push_thread,
  input  logic [6:0]                  push_reg,
  input  logic [7:0]                  push_dword_en,
  input  logic [255:0]                push_data,
  input  logic [TAG_BITS-1:0]         push_tag,
  input  logic                        push_taken,
  input  logic [DEPTH-1:0]            release_entry,
  input  logic [DEPTH-1:0]            start_read,
  output logic [DEPTH-1:0]            entry_valid,
  output logic [DEPTH-1:0]            entry_reading,
  output logic [DEPTH-1:0]            entry_partial,
  output logic [DEPTH-1:0][13:0]      entry_target,
  output logic [DEPTH-1:0][5:0]       entry_addr,
  output logic [DEPTH-1:0][7:0]       entry_dword_en,
  output logic [DEPTH-1:0][255:0]     entry_data,
  output logic [DEPTH-1:0][TAG_BITS-1:0] entry_tag,
  output logic [DEPTH-1:0]            valid_next,
  output logic [DEPTH-1:0]            push_entry,
  output logic [13:0]                 push_target,
  output logic                        push_partial
);

  logic [DEPTH-1:0] allocate;

  // Offer the lowest free entry, which a write going straight to a bus
  // leaves free
  always_comb begin
    push_entry = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        push_entry = '0;
        push_entry[i] = push;
      end
    end
  end

  assign allocate = push_taken ? '0 : push_entry;

  assign valid_next = (entry_valid & ~release_entry) | allocate;

  // A write with no dword enabled claims no macro
  always_comb begin
    push_target = '0;
    push_target[{push_thread, push_reg[0]}] = |push_dword_en;
  end

  assign push_partial = (push_dword_en != 8'h00) && (push_dword_en != 8'hff);

  // Track entry state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      entry_reading <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_reading <= (entry_reading & ~release_entry) | start_read;
    end
  end

  // The slot count keeps one entry free for every captured write
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && !core_reset) begin
      assert (!push || push_taken || !(&entry_valid));
      assert ((release_entry & ~entry_valid) == '0);
    end
  end

  // Hold the write behind one clock gate per entry
  // The offered entry loads every write at the pin, and only allocate marks
  // it valid, so the gate enable does not wait for the bus claim of the
  // same clock. A free entry's fields are never read.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic                partial;
    logic [13:0]         target;
    logic [5:0]          addr;
    logic [7:0]          dword_en;
    logic [255:0]        data;
    logic [TAG_BITS-1:0] tag;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push_entry[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      partial <= push_partial;
      target <= push_target;
      addr <= push_reg[6:1];
      dword_en <= push_dword_en;
      data <= push_data;
      tag <= push_tag;
    end

    assign entry_partial[i] = partial;
    assign entry_target[i] = target;
    assign entry_addr[i] = addr;
    assign entry_dword_en[i] = dword_en;
    assign entry_data[i] = data;
    assign entry_tag[i] = tag;
  end

endmodule
