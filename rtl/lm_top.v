// Local memory of 16 banks of 256 x 64 bits, interleaved on word address bits [3:0] and placed as
// four columns of four banks. Each bank takes the oldest queued datapath request for it in the cycle
// after the request is taken, and the 128-bit internal read port for fill and prefetch takes an even
// and odd bank pair that no datapath request uses. Read data passes a column register and an output
// register, so a load without a bank conflict returns four cycles after it is taken.
module lm_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rst_entry_n,
  input  wire         scan_en,

  // datapath memory ports
  input  wire         dp_ld0_valid,
  output wire         dp_ld0_ready,
  input  wire [11:0]  dp_ld0_addr,
  output wire         dp_ld0_rvalid,
  output wire [63:0]  dp_ld0_rdata,
  input  wire         dp_ld1_valid,
  output wire         dp_ld1_ready,
  input  wire [11:0]  dp_ld1_addr,
  output wire         dp_ld1_rvalid,
  output wire [63:0]  dp_ld1_rdata,
  input  wire         dp_st_valid,
  output wire         dp_st_ready,
  input  wire [11:0]  dp_st_addr,
  input  wire [63:0]  dp_st_data,

  // internal read port
  input  wire         fill_req_valid,
  input  wire [14:4]  fill_req_addr,
  input  wire [3:0]   fill_req_tag,
  output wire         fill_req_ready,
  input  wire         pf_req_valid,
  input  wire [14:4]  pf_req_addr,
  input  wire [3:0]   pf_req_tag,
  output wire         pf_req_ready,
  output wire         int_rvalid,
  output wire         int_rsource,
  output wire [3:0]   int_rtag,
  output wire [127:0] int_rdata
);

  // port queues
  wire [31:0] load0_live_bank;
  wire [1:0]  load0_take_slot;
  wire        load0_grant;
  wire [15:0] load0_head_bank;
  wire [7:0]  load0_row;
  wire [3:0]  load0_pending_column;

  wire [31:0] load1_live_bank;
  wire [1:0]  load1_take_slot;
  wire        load1_grant;
  wire [15:0] load1_head_bank;
  wire [7:0]  load1_row;
  wire [3:0]  load1_pending_column;

  wire [31:0] store_live_bank;
  wire        store_grant;
  wire [15:0] store_head_bank;
  wire [7:0]  store_row;
  wire [63:0] store_data;
  wire [3:0]  store_pending_column;

  // A request taken in this cycle counts as older than the same cycle's requests of the ports
  // after it, so loads of a cycle read before that cycle's store writes.
  lm_port_queue #(.PAYLOAD_WIDTH(8)) u_ld0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_entry_n     (rst_entry_n),
    .scan_en         (scan_en),
    .req_valid       (dp_ld0_valid),
    .req_bank        (dp_ld0_addr[3:0]),
    .req_payload     (dp_ld0_addr[11:4]),
    .ready           (dp_ld0_ready),
    .older_grant     ({store_grant, load1_grant}),
    .older_live_bank ({store_live_bank, load1_live_bank}),
    .older_take      (4'b0000),
    .older_take_bank (16'h0000),
    .live_bank       (load0_live_bank),
    .take_slot       (load0_take_slot),
    .grant           (load0_grant),
    .head_bank       (load0_head_bank),
    .head_payload    (load0_row),
    .pending_column  (load0_pending_column)
  );

  lm_port_queue #(.PAYLOAD_WIDTH(8)) u_ld1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_entry_n     (rst_entry_n),
    .scan_en         (scan_en),
    .req_valid       (dp_ld1_valid),
    .req_bank        (dp_ld1_addr[3:0]),
    .req_payload     (dp_ld1_addr[11:4]),
    .ready           (dp_ld1_ready),
    .older_grant     ({store_grant, load0_grant}),
    .older_live_bank ({store_live_bank, load0_live_bank}),
    .older_take      ({2'b00, load0_take_slot}),
    .older_take_bank ({8'h00, dp_ld0_addr[3:0], dp_ld0_addr[3:0]}),
    .live_bank       (load1_live_bank),
    .take_slot       (load1_take_slot),
    .grant           (load1_grant),
    .head_bank       (load1_head_bank),
    .head_payload    (load1_row),
    .pending_column  (load1_pending_column)
  );

  lm_port_queue #(.PAYLOAD_WIDTH(72)) u_st (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_entry_n     (rst_entry_n),
    .scan_en         (scan_en),
    .req_valid       (dp_st_valid),
    .req_bank        (dp_st_addr[3:0]),
    .req_payload     ({dp_st_data, dp_st_addr[11:4]}),
    .ready           (dp_st_ready),
    .older_grant     ({load1_grant, load0_grant}),
    .older_live_bank ({load1_live_bank, load0_live_bank}),
    .older_take      ({load1_take_slot, load0_take_slot}),
    .older_take_bank ({dp_ld1_addr[3:0], dp_ld1_addr[3:0], dp_ld0_addr[3:0], dp_ld0_addr[3:0]}),
    .live_bank       (store_live_bank),
    .take_slot       (),
    .grant           (store_grant),
    .head_bank       (store_head_bank),
    .head_payload    ({store_data, store_row}),
    .pending_column  (store_pending_column)
  );

  // internal read stage
  wire        fill_valid;
  wire [7:0]  fill_row;
  wire [7:0]  fill_pair;
  wire [3:0]  fill_tag;
  wire [3:0]  fill_pending_column;
  wire        fill_issue;

  wire        prefetch_valid;
  wire [7:0]  prefetch_row;
  wire [7:0]  prefetch_pair;
  wire [3:0]  prefetch_tag;
  wire [3:0]  prefetch_pending_column;
  wire        prefetch_issue;

  lm_read_slot u_fill (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (fill_req_valid),
    .req_addr       (fill_req_addr),
    .req_tag        (fill_req_tag),
    .ready          (fill_req_ready),
    .issue          (fill_issue),
    .valid          (fill_valid),
    .row            (fill_row),
    .pair           (fill_pair),
    .tag            (fill_tag),
    .pending_column (fill_pending_column)
  );

  lm_read_slot u_prefetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (pf_req_valid),
    .req_addr       (pf_req_addr),
    .req_tag        (pf_req_tag),
    .ready          (pf_req_ready),
    .issue          (prefetch_issue),
    .valid          (prefetch_valid),
    .row            (prefetch_row),
    .pair           (prefetch_pair),
    .tag            (prefetch_tag),
    .pending_column (prefetch_pending_column)
  );

  // issuing datapath requests
  wire [15:0] load0_issue_bank = load0_head_bank & {16{load0_grant}};
  wire [15:0] load1_issue_bank = load1_head_bank & {16{load1_grant}};
  wire [15:0] store_issue_bank = store_head_bank & {16{store_grant}};
  wire [15:0] datapath_bank = load0_issue_bank | load1_issue_bank | store_issue_bank;

  // Internal port arbitration. Each client's pair is matched against the queue heads first,
  // and the grants, which settle last, are applied at the end.
  wire [7:0] load0_head_pair;
  wire [7:0] load1_head_pair;
  wire [7:0] store_head_pair;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : pair
      assign load0_head_pair[k] = load0_head_bank[2 * k] | load0_head_bank[2 * k + 1];
      assign load1_head_pair[k] = load1_head_bank[2 * k] | load1_head_bank[2 * k + 1];
      assign store_head_pair[k] = store_head_bank[2 * k] | store_head_bank[2 * k + 1];
    end
  endgenerate

  wire fill_blocked = (load0_grant & |(fill_pair & load0_head_pair))
                    | (load1_grant & |(fill_pair & load1_head_pair))
                    | (store_grant & |(fill_pair & store_head_pair));
  wire prefetch_blocked = (load0_grant & |(prefetch_pair & load0_head_pair))
                        | (load1_grant & |(prefetch_pair & load1_head_pair))
                        | (store_grant & |(prefetch_pair & store_head_pair));

  assign fill_issue = fill_valid & ~fill_blocked;
  assign prefetch_issue = prefetch_valid & ~fill_issue & ~prefetch_blocked;

  wire [7:0]  fill_read_pair = fill_pair & {8{fill_issue}};
  wire [7:0]  prefetch_read_pair = prefetch_pair & {8{prefetch_issue}};
  wire [7:0]  internal_read_pair = fill_read_pair | prefetch_read_pair;
  wire [3:0]  internal_tag = fill_issue ? fill_tag : prefetch_tag;

  // bank request mux
  wire [3:0]    column_clk;
  wire [1023:0] bank_rdata;

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : bank
      wire       ce = datapath_bank[b] | internal_read_pair[b / 2];
      wire [7:0] addr = ({8{load0_issue_bank[b]}} & load0_row)
                      | ({8{load1_issue_bank[b]}} & load1_row)
                      | ({8{store_issue_bank[b]}} & store_row)
                      | ({8{fill_read_pair[b / 2]}} & fill_row)
                      | ({8{prefetch_read_pair[b / 2]}} & prefetch_row);

      lm_bank u_bank (
        .clk   (column_clk[b / 4]),
        .ce    (ce),
        .we    (store_issue_bank[b]),
        .addr  (addr),
        .wdata (store_data),
        .rdata (bank_rdata[64 * b +: 64])
      );
    end
  endgenerate

  // column gates and column registers
  wire [3:0]   column_load0_valid;
  wire [255:0] column_load0_data;
  wire [3:0]   column_load1_valid;
  wire [255:0] column_load1_data;
  wire [3:0]   column_internal_valid;
  wire [511:0] column_internal_data;
  wire [19:0]  column_internal_tag;

  wire [3:0] queued_column = load0_pending_column
                           | load1_pending_column
                           | store_pending_column
                           | fill_pending_column
                           | prefetch_pending_column;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : column
      wire busy;

      // The enable is decoded from registers in the cycle it applies to, so that a request
      // taken in the previous cycle already gets the edge at which its bank samples it.
      ifu_clock_gate u_gate (
        .clk         (clk),
        .enable      (queued_column[c] | busy),
        .test_enable (scan_en),
        .gated_clk   (column_clk[c])
      );

      lm_column u_column (
        .clk             (column_clk[c]),
        .rst_n           (rst_n),
        .read_load0      (load0_issue_bank[4 * c +: 4]),
        .read_load1      (load1_issue_bank[4 * c +: 4]),
        .read_internal   (internal_read_pair[2 * c +: 2]),
        .read_tag        (internal_tag),
        .read_source     (~fill_issue),
        .bank_rdata      (bank_rdata[256 * c +: 256]),
        .busy            (busy),
        .load0_valid     (column_load0_valid[c]),
        .load0_data      (column_load0_data[64 * c +: 64]),
        .load1_valid     (column_load1_valid[c]),
        .load1_data      (column_load1_data[64 * c +: 64]),
        .internal_valid  (column_internal_valid[c]),
        .internal_data   (column_internal_data[128 * c +: 128]),
        .internal_tag    (column_internal_tag[5 * c +: 4]),
        .internal_source (column_internal_tag[5 * c + 4])
      );
    end
  endgenerate

  // output registers
  wire return_clk;
  wire return_enable = |column_load0_valid
                     | |column_load1_valid
                     | |column_internal_valid
                     | dp_ld0_rvalid
                     | dp_ld1_rvalid
                     | int_rvalid;

  ifu_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  lm_return u_return (
    .clk             (return_clk),
    .rst_n           (rst_n),
    .load0_valid     (column_load0_valid),
    .load0_data      (column_load0_data),
    .load1_valid     (column_load1_valid),
    .load1_data      (column_load1_data),
    .internal_valid  (column_internal_valid),
    .internal_data   (column_internal_data),
    .internal_tag    (column_internal_tag),
    .load0_rvalid    (dp_ld0_rvalid),
    .load0_rdata     (dp_ld0_rdata),
    .load1_rvalid    (dp_ld1_rvalid),
    .load1_rdata     (dp_ld1_rdata),
    .internal_rvalid (int_rvalid),
    .internal_rtag   ({int_rsource, int_rtag}),
    .internal_rdata  (int_rdata)
  );

endmodule
