// Register bank access and merge

module regfile_bank (
  input  logic         clk,
  input  logic         read_en,
  input  logic [5:0]   read_addr,
  input  logic         wb_write_sel,
  input  logic         wb_read_sel,
  input  logic         mr_write_sel,
  input  logic         mr_read_sel,
  input  logic [5:0]   wb_write_addr,
  input  logic [5:0]   wb_read_addr,
  input  logic [5:0]   mr_write_addr,
  input  logic [5:0]   mr_read_addr,
  input  logic [255:0] wb_data,
  input  logic [7:0]   wb_dword_en,
  input  logic         wb_merge,
  input  logic [255:0] mr_data,
  input  logic [7:0]   mr_dword_en,
  input  logic         mr_merge,
  output logic [255:0] rdata
);

  logic         ce;
  logic         we;
  logic         read_sel;
  logic [5:0]   addr;
  logic [7:0]   take_wb;
  logic [7:0]   take_mr;
  logic [7:0]   take_old;
  logic [255:0] wdata;

  // Select the access, writes ahead of the operand read
  assign we = wb_write_sel | mr_write_sel;
  assign ce = we | wb_read_sel | mr_read_sel | read_en;
  assign read_sel = read_en && !(we || wb_read_sel || mr_read_sel);

  assign addr = (wb_write_addr & {6{wb_write_sel}})
              | (mr_write_addr & {6{mr_write_sel}})
              | (wb_read_addr & {6{wb_read_sel}})
              | (mr_read_addr & {6{mr_read_sel}})
              | (read_addr & {6{read_sel}});

  // Take each dword from its bus, or from the read made in the previous
  // clock when a partial write leaves it disabled
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      take_wb[d] = wb_write_sel && (wb_dword_en[d] || !wb_merge);
      take_mr[d] = mr_write_sel && (mr_dword_en[d] || !mr_merge);
      take_old[d] = (wb_write_sel && wb_merge && !wb_dword_en[d]) || (mr_write_sel && mr_merge && !mr_dword_en[d]);
    end
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      wdata[32*d +: 32] = (wb_data[32*d +: 32] & {32{take_wb[d]}})
                        | (mr_data[32*d +: 32] & {32{take_mr[d]}})
                        | (rdata[32*d +: 32] & {32{take_old[d]}});
    end
  end

  sram_64x256 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

endmodule
