module interp_coefficients (
  input [5:0] fraction,
  output logic signed [4:0] h0,
  output logic [8:0] h1,
  output logic [7:0] h2,
  output logic signed [4:0] h3
);

  // cubic lagrange weight of one tap at fraction u / 64, scaled by 256 and rounded half up
  function automatic int lagrange_weight(input int tap, input int u);
    int numerator;
    int denominator;
    case (tap)
      0: begin
        numerator = -u * (u - 64) * (u - 128);
        denominator = 6144;
      end
      1: begin
        numerator = (u + 64) * (u - 64) * (u - 128);
        denominator = 2048;
      end
      2: begin
        numerator = -(u + 64) * u * (u - 128);
        denominator = 2048;
      end
      default: begin
        numerator = (u + 64) * u * (u - 64);
        denominator = 6144;
      end
    endcase
    numerator = 2 * numerator + denominator;
    denominator = 2 * denominator;
    if (numerator >= 0) begin
      return numerator / denominator;
    end
    return -((denominator - 1 - numerator) / denominator);
  endfunction

  // h0 and h3 lie in -16..0, h1 in 4..256 and h2 in 0..254
  logic signed [4:0] table_h0 [64];
  logic [8:0] table_h1 [64];
  logic [7:0] table_h2 [64];
  logic signed [4:0] table_h3 [64];

  for (genvar u = 0; u < 64; u++) begin : g_entry
    assign table_h0[u] = 5'(lagrange_weight(0, u));
    assign table_h1[u] = 9'(lagrange_weight(1, u));
    assign table_h2[u] = 8'(lagrange_weight(2, u));
    assign table_h3[u] = 5'(lagrange_weight(3, u));
  end

  assign h0 = table_h0[fraction];
  assign h1 = table_h1[fraction];
  assign h2 = table_h2[fraction];
  assign h3 = table_h3[fraction];

endmodule
