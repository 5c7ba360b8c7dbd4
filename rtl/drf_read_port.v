// Descriptor read port. A free entry reads 0. The output register has its own clock gate, which
// opens when the index differs from the last cycle's or a valid bit changed at the last edge,
// since only then can the shown value change.
module drf_read_port #(
  parameter DESC_ENTRIES = 16
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        scan_en,
  input  wire [4:0]                  index,
  input  wire                        valid_changed,
  input  wire [DESC_ENTRIES-1:0]     valid,
  input  wire [122*DESC_ENTRIES-1:0] entries,
  output wire [127:0]                data
);

  integer i;

  // index register
  reg [4:0] index_held;
  reg [4:0] index_before;
  reg       shown_valid;

  always @(posedge clk) begin
    index_held <= index;
    index_before <= index_held;
  end

  always @(posedge clk) begin
    if (!rst_n)
      shown_valid <= 1'b0;
    else
      shown_valid <= 1'b1;
  end

  // entry select, 0 for a free entry and above the last entry
  reg [121:0] selected;

  always @(*) begin
    selected = 122'd0;
    for (i = 0; i < DESC_ENTRIES; i = i + 1)
      selected = selected | (entries[122*i +: 122] & {122{valid[i] & (index_held == i[4:0])}});
  end

  // output register
  wire load = ~shown_valid | (index_held != index_before) | valid_changed;
  wire gated_clk;
  reg  [121:0] shown;

  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    shown <= selected;
  end

  assign data = {shown[121:74], 1'b0, shown[73:59], 5'd0, shown[58:0]};

endmodule
