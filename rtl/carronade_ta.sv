// Carronade-TA thread arbiter and operand gatherer

module carronade_ta
  import carronade_ta_pkg::*;
#(
  parameter int GATHER_BYTES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [95:0]  in_data,
  output logic [6:0]   in_credit,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         op_valid,
  output logic [255:0] op_data,
  output logic [2:0]   op_thread,
  output logic [1:0]   op_source,
  output logic         op_half,
  output logic         op_last,
  output logic [39:0]  op_inst,
  input  logic         op_credit,
  input  logic         wb_valid,
  input  logic [2:0]   wb_thread,
  input  logic [6:0]   wb_reg,
  input  logic [7:0]   wb_dword_en,
  input  logic [255:0] wb_data,
  input  logic         mr_valid,
  output logic         mr_ready,
  input  logic [2:0]   mr_thread,
  input  logic [6:0]   mr_reg,
  input  logic [1:0]   mr_tag,
  input  logic [7:0]   mr_dword_en,
  input  logic [255:0] mr_data
);

  // Refuse every width but 32 bytes, because the source sequencer makes one
  // crossbar pass per beat and only a 32-byte pass fills the beat
  if (GATHER_BYTES != 32) begin : g_gather_bytes_refused
    $error("GATHER_BYTES = %0d is not built, only 32 is", GATHER_BYTES);
  end

  logic                 port_reset;
  logic                 core_reset;

  logic                 enqueue;
  logic [3:0]           enqueue_entry;
  inst_t                enqueue_inst;
  logic [13:0]          queue_valid;
  inst_t [13:0]         queue_inst;
  logic [6:0]           head_pointer;
  logic [6:0][1:0]      level;

  logic [6:0]           head_hazard;
  logic [6:0]           send_free;
  logic [6:0][1:0]      send_slot;
  logic                 alu_free_one;
  logic                 alu_free_two;
  logic [7:0]           alu_valid;
  logic [7:0][2:0]      alu_thread;
  logic [7:0][6:0]      alu_reg;

  logic [6:0]           grant;
  logic [13:0]          grant_entry;
  logic [2:0]           grant_thread;
  logic [2:0]           grant_beats;
  inst_t                grant_inst;
  logic [3:0]           credits;

  logic                 issue_ready;
  logic [6:0]           read_thread;
  logic                 read_even;
  logic                 read_odd;
  logic [5:0]           read_addr_even;
  logic [5:0]           read_addr_odd;
  logic                 beat_valid;
  logic [2:0]           beat_thread;
  logic                 beat_source;
  logic                 beat_half;
  logic                 beat_last;
  logic [39:0]          beat_inst;
  logic                 beat_sourced;
  region_t              beat_region;
  logic                 beat_simd16;
  logic                 beat_two_beats;
  logic                 beat_step;
  logic                 beat_parity;

  logic [255:0]         even_data;
  logic [255:0]         odd_data;

  logic                 gathered_valid;
  logic [2:0]           gathered_thread;
  logic                 gathered_source;
  logic                 gathered_half;
  logic                 gathered_last;
  logic [39:0]          gathered_inst;
  logic [8*GATHER_BYTES-1:0] gathered_data;

  logic                 wb_push;
  logic [2:0]           wb_push_thread;
  logic [6:0]           wb_push_reg;
  logic [7:0]           wb_push_dword_en;
  logic [255:0]         wb_push_data;
  logic [7:0]           wb_push_entry;
  logic                 mr_push;
  logic [2:0]           mr_push_thread;
  logic [6:0]           mr_push_reg;
  logic [1:0]           mr_push_tag;
  logic [7:0]           mr_push_dword_en;
  logic [255:0]         mr_push_data;

  logic [7:0]           wb_entry_valid;
  logic [7:0]           wb_entry_reading;
  logic [7:0]           wb_entry_partial;
  logic [7:0][13:0]     wb_entry_target;
  logic [7:0][5:0]      wb_entry_addr;
  logic [7:0][7:0]      wb_entry_dword_en;
  logic [7:0][255:0]    wb_entry_data;
  logic [7:0][7:0]      wb_entry_tag;
  logic [1:0]           mr_entry_valid;
  logic [1:0]           mr_entry_reading;
  logic [1:0]           mr_entry_partial;
  logic [1:0][13:0]     mr_entry_target;
  logic [1:0][5:0]      mr_entry_addr;
  logic [1:0][7:0]      mr_entry_dword_en;
  logic [1:0][255:0]    mr_entry_data;
  logic [1:0][4:0]      mr_entry_tag;
  logic [1:0]           mr_valid_next;
  logic [7:0]           wb_push_slot;
  logic [13:0]          wb_push_target;
  logic                 wb_push_partial;
  logic                 wb_push_taken;
  logic [1:0]           mr_push_slot;
  logic [13:0]          mr_push_target;
  logic                 mr_push_partial;
  logic                 mr_push_taken;

  logic [7:0]           wb_release;
  logic [7:0]           wb_start_read;
  logic [1:0]           mr_release;
  logic [1:0]           mr_start_read;
  logic [13:0]          wb_write_target;
  logic [5:0]           wb_write_addr;
  logic [255:0]         wb_write_data;
  logic [7:0]           wb_write_dword_en;
  logic                 wb_write_merge;
  logic [13:0]          wb_read_target;
  logic [5:0]           wb_read_addr;
  logic [13:0]          mr_write_target;
  logic [5:0]           mr_write_addr;
  logic [255:0]         mr_write_data;
  logic [7:0]           mr_write_dword_en;
  logic                 mr_write_merge;
  logic [13:0]          mr_read_target;
  logic [5:0]           mr_read_addr;
  logic [13:0]          claim;
  logic [7:0]           alu_retire;
  logic                 send_retire;
  logic [2:0]           send_retire_thread;
  logic [1:0]           send_retire_slot;

  logic                 checks_on;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Assertions also wait for rst_n, because the state before the first
  // reset is random, and hold off from shift mode until the reset after it
  check_enable u_check_enable (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (checks_on)
  );

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .core_reset (core_reset)
  );

  // West edge
  intake u_intake (
    .clk           (clk),
    .checks_on     (checks_on),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .port_reset    (port_reset),
    .core_reset    (core_reset),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .grant         (grant),
    .in_ready      (in_ready),
    .in_credit     (in_credit),
    .enqueue       (enqueue),
    .enqueue_entry (enqueue_entry),
    .enqueue_inst  (enqueue_inst),
    .queue_valid   (queue_valid),
    .queue_inst    (queue_inst),
    .head_pointer  (head_pointer),
    .level         (level)
  );

  scoreboard u_scoreboard (
    .clk                (clk),
    .checks_on          (checks_on),
    .rst_n              (rst_n),
    .core_reset         (core_reset),
    .enqueue            (enqueue),
    .enqueue_entry      (enqueue_entry),
    .enqueue_inst       (enqueue_inst),
    .queue_valid        (queue_valid),
    .queue_inst         (queue_inst),
    .head_pointer       (head_pointer),
    .grant              (grant),
    .grant_thread       (grant_thread),
    .grant_entry        (grant_entry),
    .grant_inst         (grant_inst),
    .alu_retire         (alu_retire),
    .send_retire        (send_retire),
    .send_retire_thread (send_retire_thread),
    .send_retire_slot   (send_retire_slot),
    .head_hazard        (head_hazard),
    .send_free          (send_free),
    .send_slot          (send_slot),
    .alu_free_one       (alu_free_one),
    .alu_free_two       (alu_free_two),
    .alu_valid          (alu_valid),
    .alu_thread         (alu_thread),
    .alu_reg            (alu_reg)
  );

  arbiter u_arbiter (
    .clk           (clk),
    .checks_on     (checks_on),
    .rst_n         (rst_n),
    .core_reset    (core_reset),
    .enqueue       (enqueue),
    .enqueue_entry (enqueue_entry),
    .queue_valid   (queue_valid),
    .queue_inst    (queue_inst),
    .head_pointer  (head_pointer),
    .level         (level),
    .head_hazard   (head_hazard),
    .send_free     (send_free),
    .alu_free_one  (alu_free_one),
    .alu_free_two  (alu_free_two),
    .credits       (credits),
    .issue_ready   (issue_ready),
    .grant         (grant),
    .grant_entry   (grant_entry),
    .grant_thread  (grant_thread),
    .grant_beats   (grant_beats),
    .grant_inst    (grant_inst)
  );

  issue u_issue (
    .clk            (clk),
    .core_reset     (core_reset),
    .grant          (grant),
    .grant_thread   (grant_thread),
    .grant_inst     (grant_inst),
    .send_slot      (send_slot),
    .claim          (claim),
    .issue_ready    (issue_ready),
    .read_thread    (read_thread),
    .read_even      (read_even),
    .read_odd       (read_odd),
    .read_addr_even (read_addr_even),
    .read_addr_odd  (read_addr_odd),
    .beat_valid     (beat_valid),
    .beat_thread    (beat_thread),
    .beat_source    (beat_source),
    .beat_half      (beat_half),
    .beat_last      (beat_last),
    .beat_inst      (beat_inst),
    .beat_sourced   (beat_sourced),
    .beat_region    (beat_region),
    .beat_simd16    (beat_simd16),
    .beat_two_beats (beat_two_beats),
    .beat_step      (beat_step),
    .beat_parity    (beat_parity)
  );

  // Register files
  regfile u_regfile (
    .clk               (clk),
    .read_thread       (read_thread),
    .read_even         (read_even),
    .read_odd          (read_odd),
    .read_addr_even    (read_addr_even),
    .read_addr_odd     (read_addr_odd),
    .wb_write_target   (wb_write_target),
    .wb_write_addr     (wb_write_addr),
    .wb_write_data     (wb_write_data),
    .wb_write_dword_en (wb_write_dword_en),
    .wb_write_merge    (wb_write_merge),
    .wb_read_target    (wb_read_target),
    .wb_read_addr      (wb_read_addr),
    .mr_write_target   (mr_write_target),
    .mr_write_addr     (mr_write_addr),
    .mr_write_data     (mr_write_data),
    .mr_write_dword_en (mr_write_dword_en),
    .mr_write_merge    (mr_write_merge),
    .mr_read_target    (mr_read_target),
    .mr_read_addr      (mr_read_addr),
    .even_data         (even_data),
    .odd_data          (odd_data)
  );

  // Gather and east edge
  gather #(
    .GATHER_BYTES (GATHER_BYTES)
  ) u_gather (
    .clk            (clk),
    .scan_en        (scan_en),
    .core_reset     (core_reset),
    .beat_valid     (beat_valid),
    .beat_thread    (beat_thread),
    .beat_source    (beat_source),
    .beat_half      (beat_half),
    .beat_last      (beat_last),
    .beat_inst      (beat_inst),
    .beat_sourced   (beat_sourced),
    .beat_region    (beat_region),
    .beat_simd16    (beat_simd16),
    .beat_two_beats (beat_two_beats),
    .beat_step      (beat_step),
    .beat_parity    (beat_parity),
    .even_data      (even_data),
    .odd_data       (odd_data),
    .out_valid      (gathered_valid),
    .out_thread     (gathered_thread),
    .out_source     (gathered_source),
    .out_half       (gathered_half),
    .out_last       (gathered_last),
    .out_inst       (gathered_inst),
    .out_data       (gathered_data)
  );

  operand_out #(
    .GATHER_BYTES (GATHER_BYTES)
  ) u_operand (
    .clk         (clk),
    .checks_on   (checks_on),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .port_reset  (port_reset),
    .beat_valid  (gathered_valid),
    .beat_thread (gathered_thread),
    .beat_source (gathered_source),
    .beat_half   (gathered_half),
    .beat_last   (gathered_last),
    .beat_inst   (gathered_inst),
    .beat_data   (gathered_data),
    .grant_beats (grant_beats),
    .op_credit   (op_credit),
    .op_valid    (op_valid),
    .op_data     (op_data),
    .op_thread   (op_thread),
    .op_source   (op_source),
    .op_half     (op_half),
    .op_last     (op_last),
    .op_inst     (op_inst),
    .credits     (credits)
  );

  // Writeback and message return capture
  writeback_port u_wb_port (
    .clk           (clk),
    .port_reset    (port_reset),
    .wb_valid      (wb_valid),
    .wb_thread     (wb_thread),
    .wb_reg        (wb_reg),
    .wb_dword_en   (wb_dword_en),
    .wb_data       (wb_data),
    .alu_valid     (alu_valid),
    .alu_thread    (alu_thread),
    .alu_reg       (alu_reg),
    .push          (wb_push),
    .push_thread   (wb_push_thread),
    .push_reg      (wb_push_reg),
    .push_dword_en (wb_push_dword_en),
    .push_data     (wb_push_data),
    .push_entry    (wb_push_entry)
  );

  return_port u_mr_port (
    .clk               (clk),
    .port_reset        (port_reset),
    .mr_valid          (mr_valid),
    .mr_thread         (mr_thread),
    .mr_reg            (mr_reg),
    .mr_tag            (mr_tag),
    .mr_dword_en       (mr_dword_en),
    .mr_data           (mr_data),
    .buffer_valid_next (mr_valid_next),
    .mr_ready          (mr_ready),
    .push              (mr_push),
    .push_thread       (mr_push_thread),
    .push_reg          (mr_push_reg),
    .push_tag          (mr_push_tag),
    .push_dword_en     (mr_push_dword_en),
    .push_data         (mr_push_data)
  );

  // Write buffers and scheduler
  write_buffer #(
    .DEPTH    (WB_DEPTH),
    .TAG_BITS (8)
  ) u_wb_buffer (
    .clk            (clk),
    .checks_on      (checks_on),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .core_reset     (core_reset),
    .push           (wb_push),
    .push_thread    (wb_push_thread),
    .push_reg       (wb_push_reg),
    .push_dword_en  (wb_push_dword_en),
    .push_data      (wb_push_data),
    .push_tag       (wb_push_entry),
    .push_taken     (wb_push_taken),
    .release_entry  (wb_release),
    .start_read     (wb_start_read),
    .entry_valid    (wb_entry_valid),
    .entry_reading  (wb_entry_reading),
    .entry_partial  (wb_entry_partial),
    .entry_target   (wb_entry_target),
    .entry_addr     (wb_entry_addr),
    .entry_dword_en (wb_entry_dword_en),
    .entry_data     (wb_entry_data),
    .entry_tag      (wb_entry_tag),
    .valid_next     (),
    .push_entry     (wb_push_slot),
    .push_target    (wb_push_target),
    .push_partial   (wb_push_partial)
  );

  write_buffer #(
    .DEPTH    (MR_DEPTH),
    .TAG_BITS (5)
  ) u_mr_buffer (
    .clk            (clk),
    .checks_on      (checks_on),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .core_reset     (core_reset),
    .push           (mr_push),
    .push_thread    (mr_push_thread),
    .push_reg       (mr_push_reg),
    .push_dword_en  (mr_push_dword_en),
    .push_data      (mr_push_data),
    .push_tag       ({mr_push_thread, mr_push_tag}),
    .push_taken     (mr_push_taken),
    .release_entry  (mr_release),
    .start_read     (mr_start_read),
    .entry_valid    (mr_entry_valid),
    .entry_reading  (mr_entry_reading),
    .entry_partial  (mr_entry_partial),
    .entry_target   (mr_entry_target),
    .entry_addr     (mr_entry_addr),
    .entry_dword_en (mr_entry_dword_en),
    .entry_data     (mr_entry_data),
    .entry_tag      (mr_entry_tag),
    .valid_next     (mr_valid_next),
    .push_entry     (mr_push_slot),
    .push_target    (mr_push_target),
    .push_partial   (mr_push_partial)
  );

  write_scheduler u_scheduler (
    .clk                (clk),
    .checks_on          (checks_on),
    .rst_n              (rst_n),
    .core_reset         (core_reset),
    .wb_valid           (wb_entry_valid),
    .wb_reading         (wb_entry_reading),
    .wb_partial         (wb_entry_partial),
    .wb_target          (wb_entry_target),
    .wb_addr            (wb_entry_addr),
    .wb_dword_en        (wb_entry_dword_en),
    .wb_data            (wb_entry_data),
    .wb_tag             (wb_entry_tag),
    .wb_push            (wb_push),
    .wb_push_partial    (wb_push_partial),
    .wb_push_target     (wb_push_target),
    .wb_push_addr       (wb_push_reg[6:1]),
    .wb_push_dword_en   (wb_push_dword_en),
    .wb_push_data       (wb_push_data),
    .wb_push_tag        (wb_push_entry),
    .wb_push_entry      (wb_push_slot),
    .mr_valid           (mr_entry_valid),
    .mr_reading         (mr_entry_reading),
    .mr_partial         (mr_entry_partial),
    .mr_target          (mr_entry_target),
    .mr_addr            (mr_entry_addr),
    .mr_dword_en        (mr_entry_dword_en),
    .mr_data            (mr_entry_data),
    .mr_tag             (mr_entry_tag),
    .mr_push            (mr_push),
    .mr_push_partial    (mr_push_partial),
    .mr_push_target     (mr_push_target),
    .mr_push_addr       (mr_push_reg[6:1]),
    .mr_push_dword_en   (mr_push_dword_en),
    .mr_push_data       (mr_push_data),
    .mr_push_tag        ({mr_push_thread, mr_push_tag}),
    .mr_push_entry      (mr_push_slot),
    .wb_release         (wb_release),
    .wb_start_read      (wb_start_read),
    .wb_push_taken      (wb_push_taken),
    .mr_release         (mr_release),
    .mr_start_read      (mr_start_read),
    .mr_push_taken      (mr_push_taken),
    .wb_write_target    (wb_write_target),
    .wb_write_addr      (wb_write_addr),
    .wb_write_data      (wb_write_data),
    .wb_write_dword_en  (wb_write_dword_en),
    .wb_write_merge     (wb_write_merge),
    .wb_read_target     (wb_read_target),
    .wb_read_addr       (wb_read_addr),
    .mr_write_target    (mr_write_target),
    .mr_write_addr      (mr_write_addr),
    .mr_write_data      (mr_write_data),
    .mr_write_dword_en  (mr_write_dword_en),
    .mr_write_merge     (mr_write_merge),
    .mr_read_target     (mr_read_target),
    .mr_read_addr       (mr_read_addr),
    .claim              (claim),
    .alu_retire         (alu_retire),
    .send_retire        (send_retire),
    .send_retire_thread (send_retire_thread),
    .send_retire_slot   (send_retire_slot)
  );

endmodule
