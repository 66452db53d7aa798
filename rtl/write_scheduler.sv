// Write bus and macro scheduler

module write_scheduler (
  input  logic                   clk,
  input  logic                   checks_on,
  input  logic                   rst_n,
  input  logic                   core_reset,
  input  logic [7:0]             wb_valid,
  input  logic [7:0]             wb_reading,
  input  logic [7:0]             wb_partial,
  input  logic [7:0][13:0]       wb_target,
  input  logic [7:0][5:0]        wb_addr,
  input  logic [7:0][7:0]        wb_dword_en,
  input  logic [7:0][255:0]      wb_data,
  input  logic [7:0][7:0]        wb_tag,
  input  logic                   wb_push,
  input  logic                   wb_push_partial,
  input  logic [13:0]            wb_push_target,
  input  logic [5:0]             wb_push_addr,
  input  logic [7:0]             wb_push_dword_en,
  input  logic [255:0]           wb_push_data,
  input  logic [7:0]             wb_push_tag,
  input  logic [7:0]             wb_push_entry,
  input  logic [1:0]             mr_valid,
  input  logic [1:0]             mr_reading,
  input  logic [1:0]             mr_partial,
  input  logic [1:0][13:0]       mr_target,
  input  logic [1:0][5:0]        mr_addr,
  input  logic [1:0][7:0]        mr_dword_en,
  input  logic [1:0][255:0]      mr_data,
  input  logic [1:0][4:0]        mr_tag,
  input  logic                   mr_push,
  input  logic                   mr_push_partial,
  input  logic [13:0]            mr_push_target,
  input  logic [5:0]             mr_push_addr,
  input  logic [7:0]             mr_push_dword_en,
  input  logic [255:0]           mr_push_data,
  input  logic [4:0]             mr_push_tag,
  input  logic [1:0]             mr_push_entry,
  output logic [7:0]             wb_release,
  output logic [7:0]             wb_start_read,
  output logic                   wb_push_taken,
  output logic [1:0]             mr_release,
  output logic [1:0]             mr_start_read,
  output logic                   mr_push_taken,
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

  logic [13:0] half_busy;
  logic [13:0] wb_wanted;
  logic        wb_retire;
  logic [7:0]  wb_retire_tag;
  logic [4:0]  mr_retire_tag;

  // Write halves of the reads in progress own their macros next clock
  assign half_busy = wb_read_target | mr_read_target;

  // Writebacks claim first, message returns take the macros that no
  // writeback wants
  bus_scheduler #(
    .DEPTH    (8),
    .TAG_BITS (8)
  ) u_wb_bus (
    .clk            (clk),
    .checks_on      (checks_on),
    .rst_n          (rst_n),
    .core_reset     (core_reset),
    .blocked        (half_busy),
    .entry_valid    (wb_valid),
    .entry_reading  (wb_reading),
    .entry_partial  (wb_partial),
    .entry_target   (wb_target),
    .entry_addr     (wb_addr),
    .entry_dword_en (wb_dword_en),
    .entry_data     (wb_data),
    .entry_tag      (wb_tag),
    .push           (wb_push),
    .push_partial   (wb_push_partial),
    .push_target    (wb_push_target),
    .push_addr      (wb_push_addr),
    .push_dword_en  (wb_push_dword_en),
    .push_data      (wb_push_data),
    .push_tag       (wb_push_tag),
    .push_entry     (wb_push_entry),
    .release_entry  (wb_release),
    .start_read     (wb_start_read),
    .push_taken     (wb_push_taken),
    .wanted         (wb_wanted),
    .retire         (wb_retire),
    .retire_tag     (wb_retire_tag),
    .write_target   (wb_write_target),
    .write_addr     (wb_write_addr),
    .write_data     (wb_write_data),
    .write_dword_en (wb_write_dword_en),
    .write_merge    (wb_write_merge),
    .read_target    (wb_read_target),
    .read_addr      (wb_read_addr)
  );

  bus_scheduler #(
    .DEPTH    (2),
    .TAG_BITS (5)
  ) u_mr_bus (
    .clk            (clk),
    .checks_on      (checks_on),
    .rst_n          (rst_n),
    .core_reset     (core_reset),
    .blocked        (half_busy | wb_wanted),
    .entry_valid    (mr_valid),
    .entry_reading  (mr_reading),
    .entry_partial  (mr_partial),
    .entry_target   (mr_target),
    .entry_addr     (mr_addr),
    .entry_dword_en (mr_dword_en),
    .entry_data     (mr_data),
    .entry_tag      (mr_tag),
    .push           (mr_push),
    .push_partial   (mr_push_partial),
    .push_target    (mr_push_target),
    .push_addr      (mr_push_addr),
    .push_dword_en  (mr_push_dword_en),
    .push_data      (mr_push_data),
    .push_tag       (mr_push_tag),
    .push_entry     (mr_push_entry),
    .release_entry  (mr_release),
    .start_read     (mr_start_read),
    .push_taken     (mr_push_taken),
    .wanted         (),
    .retire         (send_retire),
    .retire_tag     (mr_retire_tag),
    .write_target   (mr_write_target),
    .write_addr     (mr_write_addr),
    .write_data     (mr_write_data),
    .write_dword_en (mr_write_dword_en),
    .write_merge    (mr_write_merge),
    .read_target    (mr_read_target),
    .read_addr      (mr_read_addr)
  );

  // Retire the scoreboard entry once its write is committed to a bus
  assign alu_retire = wb_retire ? wb_retire_tag : '0;
  assign send_retire_thread = mr_retire_tag[4:2];
  assign send_retire_slot = mr_retire_tag[1:0];

  assign claim = wb_write_target | wb_read_target | mr_write_target | mr_read_target;

  // One access per macro in every clock
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && !core_reset) begin
      assert (((wb_write_target | wb_read_target) & (mr_write_target | mr_read_target)) == '0);
    end
  end

endmodule
