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
  logic [5:0]   addr;
  logic [255:0] bus_data;
  logic [7:0]   bus_dword_en;
  logic         bus_merge;
  logic [255:0] wdata;

  // Select the access, writes ahead of the operand read
  assign we = wb_write_sel | mr_write_sel;
  assign ce = we | wb_read_sel | mr_read_sel | read_en;

  always_comb begin
    if (wb_write_sel) begin
      addr = wb_write_addr;
    end else if (mr_write_sel) begin
      addr = mr_write_addr;
    end else if (wb_read_sel) begin
      addr = wb_read_addr;
    end else if (mr_read_sel) begin
      addr = mr_read_addr;
    end else begin
      addr = read_addr;
    end
  end

  // Pick the write bus
  assign bus_data = mr_write_sel ? mr_data : wb_data;
  assign bus_dword_en = mr_write_sel ? mr_dword_en : wb_dword_en;
  assign bus_merge = mr_write_sel ? mr_merge : wb_merge;

  // Merge disabled dwords from the read made in the previous clock
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      if (bus_merge && !bus_dword_en[d]) begin
        wdata[32*d +: 32] = rdata[32*d +: 32];
      end else begin
        wdata[32*d +: 32] = bus_data[32*d +: 32];
      end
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
