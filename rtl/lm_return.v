// Cross-column 4:1 stage into the output registers at the port edge
module lm_return (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   load0_valid,
  input  wire [255:0] load0_data,
  input  wire [3:0]   load1_valid,
  input  wire [255:0] load1_data,
  input  wire [3:0]   internal_valid,
  input  wire [511:0] internal_data,
  // source and tag of each column
  input  wire [19:0]  internal_tag,

  output reg          load0_rvalid,
  output reg  [63:0]  load0_rdata,
  output reg          load1_rvalid,
  output reg  [63:0]  load1_rdata,
  output reg          internal_rvalid,
  output reg  [4:0]   internal_rtag,
  output reg  [127:0] internal_rdata
);

  wire [63:0]  load0_select;
  wire [63:0]  load1_select;
  wire [127:0] internal_select;
  wire [4:0]   tag_select;

  lm_select4 #(.WIDTH(64)) u_load0_select (
    .select (load0_valid),
    .data   (load0_data),
    .out    (load0_select)
  );

  lm_select4 #(.WIDTH(64)) u_load1_select (
    .select (load1_valid),
    .data   (load1_data),
    .out    (load1_select)
  );

  lm_select4 #(.WIDTH(128)) u_internal_select (
    .select (internal_valid),
    .data   (internal_data),
    .out    (internal_select)
  );

  lm_select4 #(.WIDTH(5)) u_tag_select (
    .select (internal_valid),
    .data   (internal_tag),
    .out    (tag_select)
  );

  // output registers
  always @(posedge clk) begin
    if (!rst_n) begin
      load0_rvalid <= 1'b0;
      load1_rvalid <= 1'b0;
      internal_rvalid <= 1'b0;
    end
    else begin
      load0_rvalid <= |load0_valid;
      load1_rvalid <= |load1_valid;
      internal_rvalid <= |internal_valid;
    end
  end

  always @(posedge clk) begin
    load0_rdata <= load0_select;
    load1_rdata <= load1_select;
    internal_rtag <= tag_select;
    internal_rdata <= internal_select;
  end

endmodule
