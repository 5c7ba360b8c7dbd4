// Read return of one bank column. The banks read in a cycle are recorded at the same edge as the
// bank samples its request, and in the next cycle each lane selects its bank's output into the
// column register. Every register here runs on the column's gated clock, and busy keeps the gate
// open until each valid bit has returned to 0.
module lm_column (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   read_load0,
  input  wire [3:0]   read_load1,
  input  wire [1:0]   read_internal,
  input  wire [3:0]   read_tag,
  input  wire         read_source,
  input  wire [255:0] bank_rdata,

  output wire         busy,
  output reg          load0_valid,
  output reg  [63:0]  load0_data,
  output reg          load1_valid,
  output reg  [63:0]  load1_data,
  output reg          internal_valid,
  output reg  [127:0] internal_data,
  output reg  [3:0]   internal_tag,
  output reg          internal_source
);

  reg  [3:0]   load0_bank;
  reg  [3:0]   load1_bank;
  reg  [1:0]   internal_pair;
  reg  [3:0]   issue_tag;
  reg          issue_source;

  // banks read in flight
  always @(posedge clk) begin
    if (!rst_n) begin
      load0_bank <= 4'b0000;
      load1_bank <= 4'b0000;
      internal_pair <= 2'b00;
    end
    else begin
      load0_bank <= read_load0;
      load1_bank <= read_load1;
      internal_pair <= read_internal;
    end
  end

  always @(posedge clk) begin
    issue_tag <= read_tag;
    issue_source <= read_source;
  end

  // column 4:1 stage
  wire [63:0]  load0_select;
  wire [63:0]  load1_select;
  wire [127:0] internal_select;

  lm_select4 #(.WIDTH(64)) u_load0_select (
    .select (load0_bank),
    .data   (bank_rdata),
    .out    (load0_select)
  );

  lm_select4 #(.WIDTH(64)) u_load1_select (
    .select (load1_bank),
    .data   (bank_rdata),
    .out    (load1_select)
  );

  assign internal_select = ({128{internal_pair[0]}} & bank_rdata[127:0])
                         | ({128{internal_pair[1]}} & bank_rdata[255:128]);

  // column registers
  always @(posedge clk) begin
    if (!rst_n) begin
      load0_valid <= 1'b0;
      load1_valid <= 1'b0;
      internal_valid <= 1'b0;
    end
    else begin
      load0_valid <= |load0_bank;
      load1_valid <= |load1_bank;
      internal_valid <= |internal_pair;
    end
  end

  always @(posedge clk) begin
    load0_data <= load0_select;
    load1_data <= load1_select;
    internal_data <= internal_select;
    internal_tag <= issue_tag;
    internal_source <= issue_source;
  end

  assign busy = |load0_bank | |load1_bank | |internal_pair | load0_valid | load1_valid | internal_valid;

endmodule
