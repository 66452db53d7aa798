// Thread read multiplexer

module thread_mux (
  input  logic [6:0]         select,
  input  logic [6:0][255:0]  data,
  output logic [255:0]       result
);

  // AND-OR over one-hot selects
  always_comb begin
    result = '0;
    for (int t = 0; t < 7; t++) begin
      result = result | (data[t] & {256{select[t]}});
    end
  end

endmodule
