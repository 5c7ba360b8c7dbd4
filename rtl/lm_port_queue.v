// Two-entry request queue of one datapath port, with the oldest request always in the first entry
// so that the bank request mux reads it straight from registers. Each entry keeps its bank one-hot
// and a mask of the other ports' queue positions that held an older request to the same bank when
// it was taken, and it issues once that mask is clear. Ready is registered and counts the issue
// that the first entry makes in the same cycle. It is cleared from the reset entry register, one
// cycle before the queue itself, so that no request is taken in a cycle whose end clears the queue.
module lm_port_queue #(
  parameter PAYLOAD_WIDTH = 8
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     rst_entry_n,
  input  wire                     scan_en,

  input  wire                     req_valid,
  input  wire [3:0]               req_bank,
  input  wire [PAYLOAD_WIDTH-1:0] req_payload,
  output reg                      ready,

  // other ports, two positions each, as they stand after this cycle
  input  wire [1:0]               older_grant,
  input  wire [63:0]              older_live_bank,
  input  wire [3:0]               older_take,
  input  wire [15:0]              older_take_bank,
  output wire [31:0]              live_bank,
  output wire [1:0]               take_slot,

  output wire                     grant,
  output wire [15:0]              head_bank,
  output wire [PAYLOAD_WIDTH-1:0] head_payload,
  output wire [3:0]               pending_column
);

  reg  [1:0]               valid;
  reg  [15:0]              first_bank;
  reg  [3:0]               first_mask;
  reg  [PAYLOAD_WIDTH-1:0] first_payload;
  reg  [15:0]              second_bank;
  reg  [3:0]               second_mask;
  reg  [PAYLOAD_WIDTH-1:0] second_payload;

  // head grant
  assign grant = valid[0] & ~|first_mask;
  assign head_bank = first_bank;
  assign head_payload = first_payload;

  // When another port issues, its second position moves up, and so do the mask bits.
  wire [3:0] first_mask_moved;
  wire [3:0] second_mask_moved;

  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : port
      assign first_mask_moved[2 * g +: 2] = older_grant[g] ? {1'b0, first_mask[2 * g + 1]} : first_mask[2 * g +: 2];
      assign second_mask_moved[2 * g +: 2] = older_grant[g] ? {1'b0, second_mask[2 * g + 1]} : second_mask[2 * g +: 2];
    end
  endgenerate

  // new request and its mask
  wire        take = req_valid & ready;
  wire [15:0] request_bank = 16'd1 << req_bank;
  wire [3:0]  request_mask;

  genvar o;
  generate
    for (o = 0; o < 4; o = o + 1) begin : older
      assign request_mask[o] = older_live_bank[16 * o + req_bank]
                             | (older_take[o] & (older_take_bank[4 * o +: 4] == req_bank));
    end
  endgenerate

  // positions after this cycle
  wire       remain_first = grant ? valid[1] : valid[0];
  wire       remain_second = ~grant & valid[1];
  wire       move_up = grant & valid[1];
  wire       take_first = take & ~remain_first;
  wire       take_second = take & remain_first;
  wire [1:0] valid_next = {remain_second | take_second, remain_first | take_first};

  assign take_slot = {take_second, take_first};
  assign live_bank[15:0] = grant ? (second_bank & {16{valid[1]}}) : (first_bank & {16{valid[0]}});
  assign live_bank[31:16] = second_bank & {16{remain_second}};

  // Bank and payload of each entry sit behind an activity gate that opens only for a write, so a
  // quiet port clocks only its valid, mask and ready flops. The enable includes req_valid from the
  // pin, the same path that selected the load before, and is timed as a gating check.
  wire first_clk;
  wire second_clk;

  ifu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (take_first | move_up),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  ifu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (take_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // entries
  always @(posedge first_clk) begin
    if (take_first) begin
      first_bank <= request_bank;
      first_payload <= req_payload;
    end
    else begin
      first_bank <= second_bank;
      first_payload <= second_payload;
    end
  end

  always @(posedge second_clk) begin
    second_bank <= request_bank;
    second_payload <= req_payload;
  end

  always @(posedge clk) begin
    if (take_first)
      first_mask <= request_mask;
    else if (move_up)
      first_mask <= second_mask_moved;
    else
      first_mask <= first_mask_moved;
  end

  always @(posedge clk) begin
    if (take_second)
      second_mask <= request_mask;
    else
      second_mask <= second_mask_moved;
  end

  // A full queue has room in the next cycle only when its head then issues, which it does
  // exactly when the head's mask, moved for this cycle's issues, is clear.
  wire [3:0] head_mask_next = move_up ? second_mask_moved : first_mask_moved;
  wire       ready_next = ~&valid_next | ~|head_mask_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 2'b00;
      ready <= 1'b0;
    end
    else begin
      valid <= valid_next;
      ready <= ready_next & rst_entry_n;
    end
  end

  // columns with a queued request
  wire [15:0] queued_bank = (first_bank & {16{valid[0]}}) | (second_bank & {16{valid[1]}});

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : column
      assign pending_column[c] = |queued_bank[4 * c +: 4];
    end
  endgenerate

endmodule
