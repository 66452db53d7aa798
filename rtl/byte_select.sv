// Gather byte select decode

module byte_select
  import carronade_ta_pkg::*;
#(
  parameter int GATHER_BYTES = 32
) (
  input  logic                          sourced,
  input  region_t                       region,
  input  logic                          simd16,
  input  logic                          two_beats,
  input  logic                          half,
  input  logic                          step,
  input  logic                          parity,
  output logic [GATHER_BYTES-1:0][5:0]  select,
  output logic [GATHER_BYTES-1:0]       enable
);

  logic [5:0] beat_bytes;
  logic [4:0] first_channel;
  logic [5:0] base;

  // Bytes carried by this beat, and the first channel of the beat
  assign beat_bytes = two_beats ? 6'd32 : ((simd16 ? 6'd16 : 6'd8) << region.size);
  assign first_channel = half ? ((region.size == 2'd2) ? 5'd8 : 5'd4) : 5'd0;

  // Count window bytes from the origin register, where only the parity of
  // the window step matters modulo 64
  assign base = 6'(region.subreg) - {step, 5'd0};

  for (genvar j = 0; j < GATHER_BYTES; j++) begin : g_byte
    logic [4:0] channel;
    logic [4:0] element_byte;
    logic [5:0] offset;

    assign channel = first_channel + (5'(j) >> region.size);
    assign element_byte = 5'(j) & ((5'd1 << region.size) - 5'd1);
    assign offset = base + 6'(element_offset(region, channel)) + 6'(element_byte);

    // Flip the half when window register w sits in the odd bank
    assign select[j] = {offset[5] ^ parity, offset[4:0]};
    assign enable[j] = sourced && (6'(j) < beat_bytes);
  end

endmodule
