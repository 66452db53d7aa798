// Window register and byte crossbar

module gather
  import carronade_ta_pkg::*;
#(
  parameter int GATHER_BYTES = 32
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          core_reset,
  input  logic                          beat_valid,
  input  logic [2:0]                    beat_thread,
  input  logic                          beat_source,
  input  logic                          beat_half,
  input  logic                          beat_last,
  input  logic [39:0]                   beat_inst,
  input  logic                          beat_sourced,
  input  region_t                       beat_region,
  input  logic                          beat_simd16,
  input  logic                          beat_two_beats,
  input  logic                          beat_step,
  input  logic                          beat_parity,
  input  logic [255:0]                  even_data,
  input  logic [255:0]                  odd_data,
  output logic                          out_valid,
  output logic [2:0]                    out_thread,
  output logic                          out_source,
  output logic                          out_half,
  output logic                          out_last,
  output logic [39:0]                   out_inst,
  output logic [8*GATHER_BYTES-1:0]     out_data
);

  logic                          window_clk;
  logic [511:0]                  window;
  logic [GATHER_BYTES-1:0][5:0]  select_next;
  logic [GATHER_BYTES-1:0]       enable_next;
  logic [GATHER_BYTES-1:0][5:0]  select;
  logic [GATHER_BYTES-1:0]       enable;

  // Window register, even bank in the low half
  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (beat_valid && beat_sourced),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= {odd_data, even_data};
  end

  // Byte selects, registered beside the window
  byte_select #(
    .GATHER_BYTES (GATHER_BYTES)
  ) u_select (
    .sourced   (beat_sourced),
    .region    (beat_region),
    .simd16    (beat_simd16),
    .two_beats (beat_two_beats),
    .half      (beat_half),
    .step      (beat_step),
    .parity    (beat_parity),
    .select    (select_next),
    .enable    (enable_next)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      select <= select_next;
      enable <= enable_next;
      out_thread <= beat_thread;
      out_source <= beat_source;
      out_half <= beat_half;
      out_last <= beat_last;
      out_inst <= beat_inst;
    end
  end

  // Byte crossbar as a decoded select into one AND-OR per output bit
  for (genvar b = 0; b < 8; b++) begin : g_plane
    logic [63:0] bits;

    for (genvar k = 0; k < 64; k++) begin : g_byte
      assign bits[k] = window[8*k + b];
    end
  end

  for (genvar j = 0; j < GATHER_BYTES; j++) begin : g_out
    logic [63:0] take;

    for (genvar k = 0; k < 64; k++) begin : g_take
      assign take[k] = enable[j] && (select[j] == 6'(k));
    end

    for (genvar b = 0; b < 8; b++) begin : g_bit
      assign out_data[8*j + b] = |(take & g_plane[b].bits);
    end
  end

endmodule
