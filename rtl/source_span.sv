// Source region span decode

module source_span
  import carronade_ta_pkg::*;
(
  input  region_t     region,
  input  logic        simd16,
  output source_t     source
);

  logic [4:0] channels;
  logic [4:0] beat_channels;
  logic [4:0] element_bytes;
  logic       two_beats;
  logic [11:0] last_byte;
  logic [11:0] first_byte_half;
  logic [11:0] last_byte_first_half;

  assign channels = simd16 ? 5'd16 : 5'd8;
  assign element_bytes = 5'd1 << region.size;

  // A 64-byte source is SIMD16 dword or SIMD8 qword
  assign two_beats = simd16 ? (region.size == 2'd2) : (region.size == 2'd3);
  assign beat_channels = two_beats ? ((region.size == 2'd2) ? 5'd8 : 5'd4) : channels;

  // Byte offsets from the origin register
  assign last_byte = 12'(region.subreg) + element_offset(region, channels - 5'd1) + 12'(element_bytes) - 12'd1;
  assign first_byte_half = 12'(region.subreg) + element_offset(region, beat_channels);
  assign last_byte_first_half = 12'(region.subreg) + element_offset(region, beat_channels - 5'd1)
                                + 12'(element_bytes) - 12'd1;

  assign source.region = region;
  assign source.two_beats = two_beats;
  assign source.span = last_byte[8:5];
  assign source.step = two_beats ? first_byte_half[8:5] : 4'd0;
  assign source.reach[0] = last_byte_first_half[8:5] != 4'd0;
  assign source.reach[1] = two_beats && (last_byte[8:5] != first_byte_half[8:5]);

endmodule
