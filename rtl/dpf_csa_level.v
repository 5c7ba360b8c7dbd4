// One carry-save level: each group of three rows becomes a sum row and a carry row (mod 2^32)
module dpf_csa_level #(
  parameter ROWS = 3
) (
  input  wire [32*ROWS-1:0]                   rows_in,
  output wire [32*(2*(ROWS/3)+ROWS%3)-1:0]    rows_out
);

  localparam GROUPS = ROWS / 3;
  localparam LEFT = ROWS % 3;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      wire [31:0] a = rows_in[96*g +: 32];
      wire [31:0] b = rows_in[96*g+32 +: 32];
      wire [31:0] c = rows_in[96*g+64 +: 32];
      wire [30:0] majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
      assign rows_out[64*g +: 32] = a ^ b ^ c;
      assign rows_out[64*g+32 +: 32] = {majority, 1'b0};
    end

    // rows left over
    if (LEFT > 0) begin : pass
      assign rows_out[64*GROUPS +: 32*LEFT] = rows_in[96*GROUPS +: 32*LEFT];
    end
  endgenerate

endmodule
