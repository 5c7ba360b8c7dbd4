// Configuration link, packet decoder and the configuration registers.
// The link state (ingress pointers, both credit counters, the credit and egress
// valid output registers) runs on the ungated clock. The ingress words and the
// egress data register have activity gates opened by their own write. The
// decoder and registers run on the cfg gated clock, which stays on while
// cfg_link_busy is high, and take a word from the buffer only in a cycle in
// which that clock has an edge.
module cfg_top #(
  parameter DESC_ENTRIES = 16
) (
  input  wire            clk,
  input  wire            cfg_gclk,
  input  wire            cfg_clock_on,
  input  wire            rst_n,
  input  wire            scan_en,

  input  wire            fab_in_valid,
  input  wire [31:0]     fab_in_data,
  output reg             fab_in_credit,
  output reg             fab_out_valid,
  output reg  [31:0]     fab_out_data,
  input  wire            fab_out_credit,

  output wire            cfg_link_busy,

  output reg             cfg_wr_valid,
  output wire            cfg_wr_valid_next,
  output reg  [11:0]     cfg_wr_addr,
  output reg  [31:0]     cfg_wr_data,
  output reg  [11:0]     cfg_rd_addr,
  input  wire [31:0]     thr_rd_data,
  input  wire [31:0]     dpf_rd_data,
  input  wire [4:0]      drf_valid_count,

  output reg             ic_invalidate,
  output reg  [8*13-1:0] thread_start_pc
);

  localparam [1:0] OP_WRITE = 2'd1;
  localparam [1:0] OP_READ = 2'd2;
  localparam [1:0] OP_REPLY = 2'd3;
  localparam [7:0] ID_ENTRIES = DESC_ENTRIES;
  localparam [2:0] LINK_CREDITS = 3'd4;

  reg [127:0] in_words;
  reg [2:0]   in_write_ptr;
  reg [2:0]   in_read_ptr;
  reg         out_credit_in;
  reg [2:0]   out_credits;

  reg         data_expected;
  reg         read_lookup;
  reg         reply_header;
  reg         reply_data;
  reg [5:0]   reply_tag;
  reg [31:0]  read_data;
  reg [7:0]   dropped;

  // ingress buffer
  wire        in_empty = (in_write_ptr == in_read_ptr);
  wire [31:0] in_head = in_words[32*in_read_ptr[1:0] +: 32];
  wire [1:0]  head_op = in_head[31:30];

  // One write enable per slot. Yosys writes a variable part-select write as a
  // select at a negative offset, which Verilator wraps, so the flattened design
  // that the mutant runs simulate would fill only slot 0.
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : in_slot
      wire slot_clk;

      ifu_clock_gate u_gate (
        .clk         (clk),
        .enable      (fab_in_valid & (in_write_ptr[1:0] == slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        in_words[32*slot +: 32] <= fab_in_data;
      end
    end
  endgenerate

  // decoder take
  wire read_idle = ~read_lookup & ~reply_header & ~reply_data;
  wire can_take = data_expected | (head_op != OP_READ) | read_idle;
  wire take = cfg_clock_on & ~in_empty & can_take;
  wire take_header = take & ~data_expected;
  wire take_write = take_header & (head_op == OP_WRITE);
  wire take_read = take_header & (head_op == OP_READ);
  wire take_drop = take_header & ((head_op == 2'd0) | (head_op == OP_REPLY));

  always @(posedge clk) begin
    if (!rst_n) begin
      in_write_ptr <= 3'd0;
      in_read_ptr <= 3'd0;
      fab_in_credit <= 1'b0;
    end
    else begin
      if (fab_in_valid)
        in_write_ptr <= in_write_ptr + 3'd1;
      if (take)
        in_read_ptr <= in_read_ptr + 3'd1;
      fab_in_credit <= take;
    end
  end

  // egress credits and output register
  wire send = (reply_header | reply_data) & (out_credits != 3'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      out_credit_in <= 1'b0;
      out_credits <= LINK_CREDITS;
      fab_out_valid <= 1'b0;
    end
    else begin
      out_credit_in <= fab_out_credit;
      out_credits <= out_credits + {2'd0, out_credit_in} - {2'd0, send};
      fab_out_valid <= send;
    end
  end

  // egress data gate
  wire out_data_clk;

  ifu_clock_gate u_out_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  always @(posedge out_data_clk) begin
    if (reply_header)
      fab_out_data <= {OP_REPLY, reply_tag, 12'd0, cfg_rd_addr};
    else
      fab_out_data <= read_data;
  end

  assign cfg_link_busy = ~in_empty | data_expected | ~read_idle;

  // packet decoder
  assign cfg_wr_valid_next = take & data_expected;

  always @(posedge cfg_gclk) begin
    if (!rst_n) begin
      data_expected <= 1'b0;
      cfg_wr_valid <= 1'b0;
      ic_invalidate <= 1'b0;
    end
    else begin
      if (take)
        data_expected <= take_write;
      cfg_wr_valid <= cfg_wr_valid_next;
      ic_invalidate <= cfg_wr_valid_next & (cfg_wr_addr == 12'h001) & in_head[0];
    end
  end

  always @(posedge cfg_gclk) begin
    if (take_write)
      cfg_wr_addr <= in_head[11:0];
    if (cfg_wr_valid_next)
      cfg_wr_data <= in_head;
  end

  // dropped packet count, saturating
  always @(posedge cfg_gclk) begin
    if (!rst_n)
      dropped <= 8'd0;
    else if (take_drop & ~&dropped)
      dropped <= dropped + 8'd1;
  end

  // read and reply
  always @(posedge cfg_gclk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      reply_header <= 1'b0;
      reply_data <= 1'b0;
    end
    else begin
      read_lookup <= take_read;
      if (read_lookup)
        reply_header <= 1'b1;
      else if (send)
        reply_header <= 1'b0;
      if (send & reply_header)
        reply_data <= 1'b1;
      else if (send)
        reply_data <= 1'b0;
    end
  end

  always @(posedge cfg_gclk) begin
    if (take_read) begin
      cfg_rd_addr <= in_head[11:0];
      reply_tag <= in_head[29:24];
    end
  end

  // THREAD_START, 0x010 + 4t
  wire       wr_start = cfg_wr_valid & (cfg_wr_addr[11:6] == 6'd0) & (cfg_wr_addr[5] ^ cfg_wr_addr[4]) & (cfg_wr_addr[1:0] == 2'd0);
  wire [2:0] wr_thread = {cfg_wr_addr[5], cfg_wr_addr[3:2]};

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : thread
      always @(posedge cfg_gclk) begin
        if (!rst_n)
          thread_start_pc[13*t +: 13] <= 13'd0;
        else if (wr_start & (wr_thread == t))
          thread_start_pc[13*t +: 13] <= cfg_wr_data[14:2];
      end
    end
  endgenerate

  // read mux of own registers and the units' read data
  wire        rd_id = (cfg_rd_addr == 12'h000);
  wire        rd_status = (cfg_rd_addr == 12'h002);
  wire        rd_start = (cfg_rd_addr[11:6] == 6'd0) & (cfg_rd_addr[5] ^ cfg_rd_addr[4]) & (cfg_rd_addr[1:0] == 2'd0);
  wire [2:0]  rd_thread = {cfg_rd_addr[5], cfg_rd_addr[3:2]};
  wire [31:0] id_value = {16'h5A16, ID_ENTRIES, 8'h01};
  wire [31:0] status_value = {dropped, 3'd0, drf_valid_count, 16'd0};
  wire [31:0] start_value = {17'd0, thread_start_pc[13*rd_thread +: 13], 2'd0};

  wire [31:0] own_data = ({32{rd_id}} & id_value) | ({32{rd_status}} & status_value) | ({32{rd_start}} & start_value);

  always @(posedge cfg_gclk) begin
    if (read_lookup)
      read_data <= own_data | thr_rd_data | dpf_rd_data;
  end

endmodule
