// End address and error code of a returned descriptor, in two stages. In the cycle of the
// return we form the sixteen partial products of length x stride and add -stride, the base and
// the element size as three more rows, since base + (length - 1) x stride + size - 1 equals
// base + length x stride + ~stride + size (mod 2^32). Six carry-save levels leave a sum and a
// carry row for the stage register. The second stage adds their low 15 bits and tests whether
// the upper 17 bits of the sum are zero, which decides the end-past-32-KB error early enough
// for the register file to compare the new range in the same cycle.
module dpf_end (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        return_valid,
  input  wire [3:0]  return_slot,
  input  wire [2:0]  return_thread,
  input  wire [15:0] base,
  input  wire [15:0] length,
  input  wire [15:0] stride,
  input  wire [1:0]  element_type,
  input  wire [2:0]  owner,
  output reg  [11:0] finish,
  output wire [14:0] end_address,
  output wire [1:0]  error_code
);

  // element size, one-hot: INT8 1, BF16 2, FP32 4, word 8
  wire [3:0] size;
  assign size[0] = element_type == 2'd2;
  assign size[1] = element_type == 2'd0;
  assign size[2] = element_type == 2'd1;
  assign size[3] = element_type == 2'd3;

  // partial product rows, with the size in the free low bits of row 4
  wire [32*18-1:0] rows_18;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : partial
      wire [31:0] product_row = {16'b0, stride & {16{length[i]}}} << i;
      if (i == 4) begin : with_size
        assign rows_18[32*i +: 32] = product_row | {28'b0, size};
      end
      else begin : plain
        assign rows_18[32*i +: 32] = product_row;
      end
    end
  endgenerate

  assign rows_18[32*16 +: 32] = {16'hFFFF, ~stride};
  assign rows_18[32*17 +: 32] = {16'b0, base};

  // first stage: 18 rows to 2
  wire [32*12-1:0] rows_12;
  wire [32*8-1:0]  rows_8;
  wire [32*6-1:0]  rows_6;
  wire [32*4-1:0]  rows_4;
  wire [32*3-1:0]  rows_3;
  wire [32*2-1:0]  rows_2;

  dpf_csa_level #(.ROWS(18)) u_level1 (.rows_in(rows_18), .rows_out(rows_12));
  dpf_csa_level #(.ROWS(12)) u_level2 (.rows_in(rows_12), .rows_out(rows_8));
  dpf_csa_level #(.ROWS(8))  u_level3 (.rows_in(rows_8),  .rows_out(rows_6));
  dpf_csa_level #(.ROWS(6))  u_level4 (.rows_in(rows_6),  .rows_out(rows_4));
  dpf_csa_level #(.ROWS(4))  u_level5 (.rows_in(rows_4),  .rows_out(rows_3));
  dpf_csa_level #(.ROWS(3))  u_level6 (.rows_in(rows_3),  .rows_out(rows_2));

  // stage register
  reg [31:0] sum_row;
  reg [31:0] carry_row;
  reg        stage_length_zero;
  reg        stage_wrong_thread;

  always @(posedge clk) begin
    sum_row <= rows_2[31:0];
    carry_row <= rows_2[63:32];
    stage_length_zero <= length == 16'd0;
    stage_wrong_thread <= owner != return_thread;
  end

  wire [11:0] return_select = 12'd1 << return_slot;

  always @(posedge clk) begin
    if (!rst_n)
      finish <= 12'd0;
    else
      finish <= return_select & {12{return_valid}};
  end

  // Second stage: low 15 bits of the end address. The register file compares them in this
  // same cycle, so the carries come from a parallel prefix (Kogge-Stone) network.
  integer span;
  reg [14:0] group_generate;
  reg [14:0] group_propagate;

  always @(*) begin
    group_generate = sum_row[14:0] & carry_row[14:0];
    group_propagate = sum_row[14:0] ^ carry_row[14:0];
    for (span = 1; span < 15; span = span * 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & ((group_propagate << span) | ((15'd1 << span) - 15'd1));
    end
  end

  wire [14:0] half_sum = sum_row[14:0] ^ carry_row[14:0];
  wire [15:0] low_sum = {group_generate[14], half_sum ^ {group_generate[13:0], 1'b0}};
  assign end_address = low_sum[14:0];

  // The upper sum A + B + carry is zero (mod 2^17) exactly when every bit's A ^ B equals the
  // carry that a zero sum below it produces, A | B of the bit below. This needs no carry chain.
  wire [16:0] upper_a = sum_row[31:15];
  wire [16:0] upper_b = carry_row[31:15];
  wire [16:0] upper_half = upper_a ^ upper_b;
  wire [16:0] upper_zero_carry = {upper_a[15:0] | upper_b[15:0], low_sum[15]};
  wire        beyond = upper_half != upper_zero_carry;

  // first error in order: length 0, end past 32 KB, wrong thread
  assign error_code = stage_length_zero ? 2'd1 :
                      beyond ? 2'd2 :
                      stage_wrong_thread ? 2'd3 :
                      2'd0;

endmodule
