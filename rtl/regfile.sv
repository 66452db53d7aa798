// Thread register files

module regfile (
  input  logic         clk,
  input  logic [6:0]   read_thread,
  input  logic         read_even,
  input  logic         read_odd,
  input  logic [5:0]   read_addr_even,
  input  logic [5:0]   read_addr_odd,
  input  logic [13:0]  wb_write_target,
  input  logic [5:0]   wb_write_addr,
  input  logic [255:0] wb_write_data,
  input  logic [7:0]   wb_write_dword_en,
  input  logic         wb_write_merge,
  input  logic [13:0]  wb_read_target,
  input  logic [5:0]   wb_read_addr,
  input  logic [13:0]  mr_write_target,
  input  logic [5:0]   mr_write_addr,
  input  logic [255:0] mr_write_data,
  input  logic [7:0]   mr_write_dword_en,
  input  logic         mr_write_merge,
  input  logic [13:0]  mr_read_target,
  input  logic [5:0]   mr_read_addr,
  output logic [255:0] even_data,
  output logic [255:0] odd_data
);

  logic [6:0]         read_en_even;
  logic [6:0]         read_en_odd;
  logic [6:0]         select_even;
  logic [6:0]         select_odd;
  logic [6:0][255:0]  rdata_even;
  logic [6:0][255:0]  rdata_odd;

  assign read_en_even = read_thread & {7{read_even}};
  assign read_en_odd = read_thread & {7{read_odd}};

  // Register the thread selects for the clock after the read
  always_ff @(posedge clk) begin
    select_even <= read_en_even;
    select_odd <= read_en_odd;
  end

  for (genvar t = 0; t < 7; t++) begin : g_thread
    regfile_bank u_bank_even (
      .clk           (clk),
      .read_en       (read_en_even[t]),
      .read_addr     (read_addr_even),
      .wb_write_sel  (wb_write_target[2*t]),
      .wb_read_sel   (wb_read_target[2*t]),
      .mr_write_sel  (mr_write_target[2*t]),
      .mr_read_sel   (mr_read_target[2*t]),
      .wb_write_addr (wb_write_addr),
      .wb_read_addr  (wb_read_addr),
      .mr_write_addr (mr_write_addr),
      .mr_read_addr  (mr_read_addr),
      .wb_data       (wb_write_data),
      .wb_dword_en   (wb_write_dword_en),
      .wb_merge      (wb_write_merge),
      .mr_data       (mr_write_data),
      .mr_dword_en   (mr_write_dword_en),
      .mr_merge      (mr_write_merge),
      .rdata         (rdata_even[t])
    );

    regfile_bank u_bank_odd (
      .clk           (clk),
      .read_en       (read_en_odd[t]),
      .read_addr     (read_addr_odd),
      .wb_write_sel  (wb_write_target[2*t+1]),
      .wb_read_sel   (wb_read_target[2*t+1]),
      .mr_write_sel  (mr_write_target[2*t+1]),
      .mr_read_sel   (mr_read_target[2*t+1]),
      .wb_write_addr (wb_write_addr),
      .wb_read_addr  (wb_read_addr),
      .mr_write_addr (mr_write_addr),
      .mr_read_addr  (mr_read_addr),
      .wb_data       (wb_write_data),
      .wb_dword_en   (wb_write_dword_en),
      .wb_merge      (wb_write_merge),
      .mr_data       (mr_write_data),
      .mr_dword_en   (mr_write_dword_en),
      .mr_merge      (mr_write_merge),
      .rdata         (rdata_odd[t])
    );
  end

  thread_mux u_mux_even (
    .select (select_even),
    .data   (rdata_even),
    .result (even_data)
  );

  thread_mux u_mux_odd (
    .select (select_odd),
    .data   (rdata_odd),
    .result (odd_data)
  );

endmodule
