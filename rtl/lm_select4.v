// One-hot 4:1 select as an AND-OR, 0 when no input is selected
module lm_select4 #(
  parameter WIDTH = 64
) (
  input  wire [3:0]         select,
  input  wire [4*WIDTH-1:0] data,
  output wire [WIDTH-1:0]   out
);

  assign out = ({WIDTH{select[0]}} & data[0 +: WIDTH])
             | ({WIDTH{select[1]}} & data[WIDTH +: WIDTH])
             | ({WIDTH{select[2]}} & data[2 * WIDTH +: WIDTH])
             | ({WIDTH{select[3]}} & data[3 * WIDTH +: WIDTH]);

endmodule
