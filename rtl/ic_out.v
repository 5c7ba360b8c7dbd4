// F2 bundle select and the F3 output register with its two-entry skid buffer.
// Decode's ready is registered first, so when it falls the two bundles still
// in F1 and F2 must find room here. F0 picks only while every bundle in flight
// fits. A redirect on the pins kills the output load for its
// thread in the same cycle, and the registered kills drop that thread's
// entries from the buffer.
module ic_out (
  input              clk,
  input              rst_n,
  input              dec_ready,
  input              dec_redirect_valid,
  input      [2:0]   dec_redirect_thread,
  input      [7:0]   kill,
  input              f1_valid,
  input              f2_valid,
  input      [2:0]   f2_thread,
  input      [12:0]  f2_pc,
  input      [7:0]   f2_select,
  input      [255:0] way0_data,
  input      [255:0] way1_data,
  output reg         dec_valid,
  output reg [63:0]  dec_bundle,
  output reg [12:0]  dec_pc,
  output reg [2:0]   dec_thread,
  output             pick_allowed,
  output             holding
);

  reg        ready;
  reg        b0_valid;
  reg [2:0]  b0_thread;
  reg [12:0] b0_pc;
  reg [63:0] b0_bundle;
  reg        b1_valid;
  reg [2:0]  b1_thread;
  reg [12:0] b1_pc;
  reg [63:0] b1_bundle;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end
    else begin
      ready <= dec_ready;
    end
  end

  // bundle select
  reg [63:0] f2_bundle;
  integer i;
  always @(*) begin
    f2_bundle = 64'd0;
    for (i = 0; i < 4; i = i + 1) begin
      f2_bundle = f2_bundle | ({64{f2_select[i]}} & way0_data[64*i +: 64]) | ({64{f2_select[4+i]}} & way1_data[64*i +: 64]);
    end
  end

  // live entries, oldest first: b0, b1, F2
  wire live0 = b0_valid & ~kill[b0_thread];
  wire live1 = b1_valid & ~kill[b1_thread];
  wire live2 = f2_valid & ~kill[f2_thread];
  wire live_one = live0 | live1 | live2;
  wire live_two = live0 & (live1 | live2);
  wire load = ready & live_one;

  // output register takes the oldest live entry
  wire [2:0]  out_thread = live0 ? b0_thread : (live1 ? b1_thread : f2_thread);
  wire [12:0] out_pc = live0 ? b0_pc : (live1 ? b1_pc : f2_pc);
  wire [63:0] out_bundle = live0 ? b0_bundle : (live1 ? b1_bundle : f2_bundle);

  // the one path from the pins: redirect kills its thread's load
  wire pin_kill = dec_redirect_valid & (dec_redirect_thread == out_thread);

  always @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end
    else begin
      dec_valid <= load & ~pin_kill;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      dec_thread <= out_thread;
      dec_pc <= out_pc;
      dec_bundle <= out_bundle;
    end
  end

  // Skid buffer keeps the live entries left after the load, in order. The
  // F0 credit rule lets b1 fill only while F1 and F2 are empty, so b1 and F2
  // are never both valid and b1 only ever loads from F2.
  wire b0_keep = ~ready & live0;

  always @(posedge clk) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
      b1_valid <= 1'b0;
    end
    else begin
      b0_valid <= ready ? live_two : live_one;
      b1_valid <= ~ready & live_two;
    end
  end

  always @(posedge clk) begin
    if (!b0_keep & b1_valid) begin
      b0_thread <= b1_thread;
      b0_pc <= b1_pc;
      b0_bundle <= b1_bundle;
    end
    else if (!b0_keep) begin
      b0_thread <= f2_thread;
      b0_pc <= f2_pc;
      b0_bundle <= f2_bundle;
    end
  end

  always @(posedge clk) begin
    if (!b1_valid) begin
      b1_thread <= f2_thread;
      b1_pc <= f2_pc;
      b1_bundle <= f2_bundle;
    end
  end

  // Credit for F0: what is in the buffer, F2 and F1, less this cycle's
  // load, must leave room for one more bundle. Raw valids overcount only.
  wire [2:0] in_flight = {2'b00, b0_valid} + {2'b00, b1_valid} + {2'b00, f2_valid} + {2'b00, f1_valid};
  wire drain = ready & (b0_valid | f2_valid);
  assign pick_allowed = (in_flight < 3'd2) | ((in_flight == 3'd2) & drain);

  assign holding = b0_valid;

endmodule
