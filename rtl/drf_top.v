// Descriptor register file with its issue picker, one-cycle hazard check and read ports. The
// picker registers next cycle's candidate thread, rotating over the threads whose slot is full
// or being filled. Each cycle the candidate's word range is compared with every valid entry, and
// the candidate issues into the lowest free entry when it meets no hazard, the reservation allows
// it and the datapath was ready. That decision is also the enable of the entry's clock gate, so
// the entry is written at the same edge and checked against the next cycle's candidate.
module drf_top #(
  parameter DESC_ENTRIES = 16
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [7:0]    thr_fault,

  input  wire [7:0]    dpf_slot_valid,
  input  wire [1023:0] dpf_slot_data,
  input  wire [95:0]   dpf_slot_first,
  input  wire [95:0]   dpf_slot_last,
  input  wire [7:0]    dpf_slot_write,
  input  wire [7:0]    dpf_slot_fill,
  output wire [7:0]    drf_slot_take,

  output reg           dp_issue_valid,
  input  wire          dp_issue_ready,
  output reg  [4:0]    dp_issue_index,
  output reg  [2:0]    dp_issue_thread,
  input  wire          dp_retire_valid,
  input  wire [4:0]    dp_retire_index,
  input  wire [4:0]    dp_desc0_index,
  output wire [127:0]  dp_desc0_data,
  input  wire [4:0]    dp_desc1_index,
  output wire [127:0]  dp_desc1_data,

  output reg  [4:0]    drf_valid_count
);

  localparam [4:0] ENTRY_COUNT = DESC_ENTRIES[4:0];

  integer i;

  reg  [DESC_ENTRIES-1:0]     valid;
  wire [122*DESC_ENTRIES-1:0] entries;
  wire [7:0]                  holds_none;

  // port input registers
  reg       issue_ready;
  reg       retire_valid;
  reg [4:0] retire_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_ready <= 1'b0;
      retire_valid <= 1'b0;
    end
    else begin
      issue_ready <= dp_issue_ready;
      retire_valid <= dp_retire_valid;
    end
  end

  always @(posedge clk) begin
    retire_index <= dp_retire_index;
  end

  // candidate picker, one cycle ahead
  reg  [7:0] candidate;
  reg  [7:0] after_candidate;

  always @(*) begin
    after_candidate[0] = 1'b0;
    for (i = 1; i < 8; i = i + 1)
      after_candidate[i] = after_candidate[i-1] | candidate[i-1];
  end

  wire [7:0] eligible = (dpf_slot_valid | dpf_slot_fill) & ~thr_fault;
  wire [7:0] eligible_later = eligible & after_candidate;
  wire [7:0] pick_order = (|eligible_later) ? eligible_later : eligible;
  wire [7:0] next_candidate = pick_order & (~pick_order + 8'd1);

  always @(posedge clk) begin
    if (!rst_n)
      candidate <= 8'd0;
    else
      candidate <= next_candidate;
  end

  // candidate slot
  reg [11:0]  candidate_first;
  reg [11:0]  candidate_last;
  reg         candidate_write;
  reg [121:0] candidate_data;

  always @(*) begin
    candidate_first = 12'd0;
    candidate_last = 12'd0;
    candidate_write = 1'b0;
    candidate_data = 122'd0;
    for (i = 0; i < 8; i = i + 1) begin
      candidate_first = candidate_first | (dpf_slot_first[12*i +: 12] & {12{candidate[i]}});
      candidate_last = candidate_last | (dpf_slot_last[12*i +: 12] & {12{candidate[i]}});
      candidate_write = candidate_write | (dpf_slot_write[i] & candidate[i]);
      candidate_data = candidate_data | ({dpf_slot_data[128*i+80 +: 48], dpf_slot_data[128*i+64 +: 15], dpf_slot_data[128*i +: 59]} & {122{candidate[i]}});
    end
  end

  wire candidate_ready = |(candidate & dpf_slot_valid & ~thr_fault);

  // hazard check against every valid entry
  wire [DESC_ENTRIES-1:0] conflict;

  genvar e;
  generate
    for (e = 0; e < DESC_ENTRIES; e = e + 1) begin : check
      wire [11:0] first = entries[122*e+3 +: 12];
      wire [11:0] last = entries[122*e+62 +: 12];
      wire        writes = entries[122*e+50];
      assign conflict[e] = valid[e] & (candidate_write | writes) & (candidate_first <= last) & (first <= candidate_last);
    end
  endgenerate

  wire hazard = |conflict;

  // reservation: an entry beyond the first only while free entries outnumber threads holding none
  reg  [3:0] threads_holding_none;

  always @(*) begin
    threads_holding_none = 4'd0;
    for (i = 0; i < 8; i = i + 1)
      threads_holding_none = threads_holding_none + {3'd0, holds_none[i]};
  end

  wire [4:0] free_entries = ENTRY_COUNT - drf_valid_count;
  wire       shared_allowed = free_entries > {1'b0, threads_holding_none};
  wire       reservation_allows = (|(candidate & holds_none)) | shared_allowed;

  // issue decision
  // The reservation keeps at least as many entries free as threads holding none, so a
  // candidate that it allows always finds a free entry.
  wire [DESC_ENTRIES-1:0] free = ~valid;
  wire [DESC_ENTRIES-1:0] lowest_free = free & (~free + 1'b1);
  wire                    issue = candidate_ready & ~hazard & reservation_allows & issue_ready;
  wire [DESC_ENTRIES-1:0] entry_write = lowest_free & {DESC_ENTRIES{issue}};

  assign drf_slot_take = candidate & {8{issue}};

  reg [4:0] free_index;
  reg [2:0] candidate_thread;

  always @(*) begin
    free_index = 5'd0;
    for (i = 0; i < DESC_ENTRIES; i = i + 1)
      if (lowest_free[i])
        free_index = free_index | i[4:0];
  end

  always @(*) begin
    candidate_thread = 3'd0;
    for (i = 0; i < 8; i = i + 1)
      if (candidate[i])
        candidate_thread = candidate_thread | i[2:0];
  end

  always @(posedge clk) begin
    if (!rst_n)
      dp_issue_valid <= 1'b0;
    else
      dp_issue_valid <= issue;
  end

  always @(posedge clk) begin
    if (issue) begin
      dp_issue_index <= free_index;
      dp_issue_thread <= candidate_thread;
    end
  end

  // Retire. A retire sampled in the cycle its entry was written found the entry free and is
  // ignored.
  wire                    retire_fresh = dp_issue_valid & (dp_issue_index == retire_index);
  reg  [DESC_ENTRIES-1:0] retire_select;
  reg  [2:0]              release_owner;

  always @(*) begin
    for (i = 0; i < DESC_ENTRIES; i = i + 1)
      retire_select[i] = retire_index == i[4:0];
  end

  wire [DESC_ENTRIES-1:0] release_entry = retire_select & valid & {DESC_ENTRIES{retire_valid & ~retire_fresh}};
  wire                    released = |release_entry;

  always @(*) begin
    release_owner = 3'd0;
    for (i = 0; i < DESC_ENTRIES; i = i + 1)
      release_owner = release_owner | (entries[122*i+56 +: 3] & {3{release_entry[i]}});
  end

  wire [7:0] release_thread = (8'd1 << release_owner) & {8{released}};

  // valid bits and counters
  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= {DESC_ENTRIES{1'b0}};
      drf_valid_count <= 5'd0;
    end
    else begin
      valid <= (valid & ~release_entry) | entry_write;
      drf_valid_count <= drf_valid_count + {4'd0, issue} - {4'd0, released};
    end
  end

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : thread
      reg [4:0] held;

      always @(posedge clk) begin
        if (!rst_n)
          held <= 5'd0;
        else
          held <= held + {4'd0, drf_slot_take[t]} - {4'd0, release_thread[t]};
      end

      assign holds_none[t] = held == 5'd0;
    end
  endgenerate

  // entries, each behind its own gate
  generate
    for (e = 0; e < DESC_ENTRIES; e = e + 1) begin : entry
      wire        gated_clk;
      reg [121:0] content;

      ifu_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[e]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        content <= candidate_data;
      end

      assign entries[122*e +: 122] = content;
    end
  endgenerate

  // read ports
  drf_read_port #(.DESC_ENTRIES(DESC_ENTRIES)) u_read0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .index         (dp_desc0_index),
    .entry_written (dp_issue_valid),
    .entries       (entries),
    .data          (dp_desc0_data)
  );

  drf_read_port #(.DESC_ENTRIES(DESC_ENTRIES)) u_read1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .index         (dp_desc1_index),
    .entry_written (dp_issue_valid),
    .entries       (entries),
    .data          (dp_desc1_data)
  );

endmodule
