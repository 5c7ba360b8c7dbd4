// Self-checking top-level testbench of sandgrouse_ifu
module ifu_tb;
  import ifu_tb_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         fab_in_valid;
  logic [31:0]  fab_in_data;
  logic         fab_in_credit;
  logic         fab_out_valid;
  logic [31:0]  fab_out_data;
  logic         fab_out_credit;
  logic [31:0]  fab_chan_ready;
  logic         fab_link_rst_n;
  logic         dec_valid;
  logic         dec_ready;
  logic [63:0]  dec_bundle;
  logic [14:0]  dec_pc;
  logic [2:0]   dec_thread;
  logic         dec_redirect_valid;
  logic [2:0]   dec_redirect_thread;
  logic [31:0]  dec_redirect_pc;
  logic [1:0]   dec_redirect_op;
  logic [4:0]   dec_redirect_channel;
  logic         dp_ld0_valid;
  logic         dp_ld0_ready;
  logic [11:0]  dp_ld0_addr;
  logic         dp_ld0_rvalid;
  logic [63:0]  dp_ld0_rdata;
  logic         dp_ld1_valid;
  logic         dp_ld1_ready;
  logic [11:0]  dp_ld1_addr;
  logic         dp_ld1_rvalid;
  logic [63:0]  dp_ld1_rdata;
  logic         dp_st_valid;
  logic         dp_st_ready;
  logic [11:0]  dp_st_addr;
  logic [63:0]  dp_st_data;
  logic         dp_issue_valid;
  logic         dp_issue_ready;
  logic [4:0]   dp_issue_index;
  logic [2:0]   dp_issue_thread;
  logic         dp_retire_valid;
  logic [4:0]   dp_retire_index;
  logic [4:0]   dp_desc0_index;
  logic [127:0] dp_desc0_data;
  logic [4:0]   dp_desc1_index;
  logic [127:0] dp_desc1_data;

  sandgrouse_ifu dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .fab_in_valid         (fab_in_valid),
    .fab_in_data          (fab_in_data),
    .fab_in_credit        (fab_in_credit),
    .fab_out_valid        (fab_out_valid),
    .fab_out_data         (fab_out_data),
    .fab_out_credit       (fab_out_credit),
    .fab_chan_ready       (fab_chan_ready),
    .fab_link_rst_n       (fab_link_rst_n),
    .dec_valid            (dec_valid),
    .dec_ready            (dec_ready),
    .dec_bundle           (dec_bundle),
    .dec_pc               (dec_pc),
    .dec_thread           (dec_thread),
    .dec_redirect_valid   (dec_redirect_valid),
    .dec_redirect_thread  (dec_redirect_thread),
    .dec_redirect_pc      (dec_redirect_pc),
    .dec_redirect_op      (dec_redirect_op),
    .dec_redirect_channel (dec_redirect_channel),
    .dp_ld0_valid         (dp_ld0_valid),
    .dp_ld0_ready         (dp_ld0_ready),
    .dp_ld0_addr          (dp_ld0_addr),
    .dp_ld0_rvalid        (dp_ld0_rvalid),
    .dp_ld0_rdata         (dp_ld0_rdata),
    .dp_ld1_valid         (dp_ld1_valid),
    .dp_ld1_ready         (dp_ld1_ready),
    .dp_ld1_addr          (dp_ld1_addr),
    .dp_ld1_rvalid        (dp_ld1_rvalid),
    .dp_ld1_rdata         (dp_ld1_rdata),
    .dp_st_valid          (dp_st_valid),
    .dp_st_ready          (dp_st_ready),
    .dp_st_addr           (dp_st_addr),
    .dp_st_data           (dp_st_data),
    .dp_issue_valid       (dp_issue_valid),
    .dp_issue_ready       (dp_issue_ready),
    .dp_issue_index       (dp_issue_index),
    .dp_issue_thread      (dp_issue_thread),
    .dp_retire_valid      (dp_retire_valid),
    .dp_retire_index      (dp_retire_index),
    .dp_desc0_index       (dp_desc0_index),
    .dp_desc0_data        (dp_desc0_data),
    .dp_desc1_index       (dp_desc1_index),
    .dp_desc1_data        (dp_desc1_data)
  );

  ifu_tb_memory u_memory (
    .dp_ld0_valid  (dp_ld0_valid),
    .dp_ld0_ready  (dp_ld0_ready),
    .dp_ld0_addr   (dp_ld0_addr),
    .dp_ld0_rvalid (dp_ld0_rvalid),
    .dp_ld0_rdata  (dp_ld0_rdata),
    .dp_ld1_valid  (dp_ld1_valid),
    .dp_ld1_ready  (dp_ld1_ready),
    .dp_ld1_addr   (dp_ld1_addr),
    .dp_ld1_rvalid (dp_ld1_rvalid),
    .dp_ld1_rdata  (dp_ld1_rdata),
    .dp_st_valid   (dp_st_valid),
    .dp_st_ready   (dp_st_ready),
    .dp_st_addr    (dp_st_addr),
    .dp_st_data    (dp_st_data)
  );

  ifu_tb_fetch u_fetch (
    .dec_valid            (dec_valid),
    .dec_ready            (dec_ready),
    .dec_bundle           (dec_bundle),
    .dec_pc               (dec_pc),
    .dec_thread           (dec_thread),
    .dec_redirect_valid   (dec_redirect_valid),
    .dec_redirect_thread  (dec_redirect_thread),
    .dec_redirect_pc      (dec_redirect_pc),
    .dec_redirect_op      (dec_redirect_op),
    .dec_redirect_channel (dec_redirect_channel),
    .fab_chan_ready       (fab_chan_ready)
  );

  ifu_tb_issue u_issue (
    .dp_issue_valid  (dp_issue_valid),
    .dp_issue_ready  (dp_issue_ready),
    .dp_issue_index  (dp_issue_index),
    .dp_issue_thread (dp_issue_thread),
    .dp_retire_valid (dp_retire_valid),
    .dp_retire_index (dp_retire_index),
    .dp_desc0_index  (dp_desc0_index),
    .dp_desc0_data   (dp_desc0_data),
    .dp_desc1_index  (dp_desc1_index),
    .dp_desc1_data   (dp_desc1_data)
  );

  ifu_tb_link u_link (
    .fab_in_valid   (fab_in_valid),
    .fab_in_data    (fab_in_data),
    .fab_in_credit  (fab_in_credit),
    .fab_out_valid  (fab_out_valid),
    .fab_out_data   (fab_out_data),
    .fab_out_credit (fab_out_credit),
    .fab_link_rst_n (fab_link_rst_n)
  );

  logic [319:0] script [SCRIPT_LENGTH];
  real          period_ns;
  longint       cycle_limit;
  int           reset_request;
  event         tick;
  string        test;
  string        file;
  int           seed;

  // single-thread descriptor window
  longint single_start;
  longint single_issues;

  // workload window
  longint window_start;
  longint window_bundles;
  longint window_issues;
  longint window_loads;
  longint window_stores;

  // clock and reset

  initial begin
    clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    cycle = 1;
    errors = 0;
    reset_known = 1;
    reset_low = 1;
    reset_high = NEVER;
    reset_request = 5;
    for (int word = 0; word < WORDS; word++) begin
      memory_known[word] = 0;
      memory_stable[word] = 0;
      memory_data[word] = 0;
    end
    for (int thread = 0; thread < THREADS; thread++) begin
      may_stop[thread] = 0;
    end
    period_ns = 1.136;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    entries = 20;
    if ($value$plusargs("entries=%d", entries)) begin
    end
    forever #(period_ns / 2.0) clk = !clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    -> tick;
  end

  // every input changes at the falling edge, in one fixed order of the agents
  always @(negedge clk) begin
    if (reset_request > 0) begin
      if (rst_n) begin
        reset_low = cycle;
        reset_high = NEVER;
      end
      rst_n = 0;
      reset_request--;
    end else if (!rst_n) begin
      rst_n = 1;
      reset_high = cycle;
    end
    service_lists();
    u_link.step();
    u_fetch.step();
    u_issue.step();
    u_memory.step();
    check_reset_outputs();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish();
    end
  end

  // no ready, valid or credit output while the units are in reset
  function automatic void check_reset_outputs();
    logic [8:0] outputs;
    outputs = {dp_ld0_ready, dp_ld1_ready, dp_st_ready, dp_ld0_rvalid, dp_ld1_rvalid, dec_valid, dp_issue_valid,
               fab_out_valid, fab_in_credit};
    if (outputs_held(cycle) && outputs != 0) begin
      fail($sformatf("outputs (ld0 ld1 st ready, ld0 ld1 rvalid, dec, issue, fab out valid, in credit) %09b in reset",
                     outputs));
    end
    // no memory port takes a request from the first cycle its queue is in reset
    if (reset_known && cycle == reset_low + 2 && {dp_ld0_ready, dp_ld1_ready, dp_st_ready} != 0) begin
      fail($sformatf("memory port ready (ld0 ld1 st) %03b in cycle t+2, while the queues are in reset",
                     {dp_ld0_ready, dp_ld1_ready, dp_st_ready}));
    end
    if (cycle >= reset_low + 2 && fab_link_rst_n != !link_reset_expected(cycle)) begin
      fail($sformatf("fab_link_rst_n is %0d, rst_n low from cycle %0d, high from %0d", fab_link_rst_n, reset_low,
                     reset_high));
    end
  endfunction

  // descriptor lists that run out are armed again with their next block
  function automatic void service_lists();
    for (int thread = 0; thread < THREADS; thread++) begin
      if (u_issue.rearm[thread]) begin
        int block;
        u_issue.rearm[thread] = 0;
        u_issue.loop_block[thread] = (u_issue.loop_block[thread] + 1) % u_issue.loop_blocks[thread];
        block = u_issue.loop_block[thread];
        arm_block(thread, block);
      end
    end
  endfunction

  function automatic void arm_block(int thread, int block);
    int count;
    count = u_issue.loop_count[thread];
    u_link.write_register(thread_register(thread, 2), 32'(u_issue.loop_address[thread]) + 32'(block * u_issue.loop_stride[thread]));
    u_link.write_register(thread_register(thread, 3), 32'(count));
    for (int record = 0; record < count; record++) begin
      u_issue.expect_record(thread, u_issue.loop_first[thread] + block * count + record);
    end
  endfunction

  task automatic finish();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // script

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  // rates in parts per ten thousand, against the specification's sustained figures
  function automatic void check_rate(string name, longint count, longint length, logic [31:0] least);
    if (least != 0 && count * 10000 < longint'(least) * length) begin
      fail($sformatf("%s is %0d in %0d cycles, below the sustained %0d.%04d per cycle", name, count, length,
                     least / 10000, least % 10000));
    end
  endfunction

  function automatic void hold_buses(bit hold);
    u_memory.hold_buses = hold;
    u_link.hold_buses = hold;
    u_issue.hold_buses = hold;
    u_fetch.hold_buses = hold;
  endfunction

  task automatic mark(int which, logic [31:0] fetch_least, logic [31:0] desc_least, logic [31:0] load_least,
                      logic [31:0] store_least);
    longint length;
    case (which)
      0: begin
        window_start = cycle;
        window_bundles = u_fetch.useful_bundles;
        window_issues = u_issue.issued_total;
        window_loads = u_memory.loads_taken;
        window_stores = u_memory.stores_taken;
        $display("FIGURE workload_start_ns %0.3f", $realtime);
      end
      1: begin
        length = cycle - window_start;
        $display("FIGURE workload_end_ns %0.3f", $realtime);
        $display("FIGURE window_cycles %0d", length);
        $display("FIGURE fetch_rate %0.4f", real'(u_fetch.useful_bundles - window_bundles) / real'(length));
        $display("FIGURE desc_rate %0.4f", real'(u_issue.issued_total - window_issues) / real'(length));
        $display("FIGURE load_rate %0.4f", real'(u_memory.loads_taken - window_loads) / real'(length));
        $display("FIGURE store_rate %0.4f", real'(u_memory.stores_taken - window_stores) / real'(length));
        check_rate("fetch_rate", u_fetch.useful_bundles - window_bundles, length, fetch_least);
        check_rate("desc_rate", u_issue.issued_total - window_issues, length, desc_least);
        check_rate("load_rate", u_memory.loads_taken - window_loads, length, load_least);
        check_rate("store_rate", u_memory.stores_taken - window_stores, length, store_least);
      end
      4: begin
        $display("FIGURE single_thread_prefetched_burst %0d", u_issue.longest_burst);
        single_start = cycle;
        single_issues = u_issue.issued_total;
        u_issue.longest_burst = 0;
      end
      5: begin
        longint count;
        length = cycle - single_start;
        count = u_issue.issued_total - single_issues;
        $display("FIGURE single_thread_window_cycles %0d", length);
        $display("FIGURE single_thread_desc_rate %0.4f", real'(count) / real'(length));
        $display("FIGURE single_thread_longest_burst %0d", u_issue.longest_burst);
        // one issue is allowed for where the window cuts the pattern
        if ((count + 1) * 10000 < longint'(desc_least) * length) begin
          fail($sformatf("one thread issued %0d descriptors in %0d cycles, below %0d.%04d per cycle", count, length,
                         desc_least / 10000, desc_least % 10000));
        end
      end
      2: begin
        hold_buses(1);
        idle_window = 1;
        $display("FIGURE idle_start_ns %0.3f", $realtime);
      end
      default: begin
        hold_buses(0);
        idle_window = 0;
        $display("FIGURE idle_end_ns %0.3f", $realtime);
      end
    endcase
  endtask

  task automatic run(int position, logic [319:0] item);
    logic [7:0]   op;
    int           sub;
    int           a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    logic [63:0]  e;
    logic [127:0] f;
    longint       limit;
    op = item[319:312];
    sub = int'(item[311:304]);
    a = int'(item[303:288]);
    b = item[287:256];
    c = item[255:224];
    d = item[223:192];
    e = item[191:128];
    f = item[127:0];
    case (op)
      OP_WAIT: cycles(a);
      OP_PHASE: note($sformatf("phase %0d of %s", a, test));
      OP_RESET: begin
        reset_request = a;
        while (reset_request > 0 || !rst_n) @(tick);
        while (cycle < reset_high + 1) @(tick);
      end
      OP_MARK: mark(sub, b, c, d, e[31:0]);
      OP_ENTRIES: begin
        if (a != entries) begin
          fail($sformatf("%s was written for %0d register file entries, the bench is set for %0d", file, a, entries));
        end
        u_issue.free_reads_zero = b[0];
      end

      OP_RECEIVER: begin
        if (sub == 0) u_fetch.set_receiver(a, int'(b));
        else u_issue.set_receiver(a, int'(b));
      end
      OP_RECEIVER_SEEN: begin
        string side;
        int filled;
        int held;
        side = "issue";
        if (sub == 0) side = "decode";
        filled = sub == 0 ? u_fetch.receiver_filled : u_issue.receiver_filled;
        held = sub == 0 ? u_fetch.receiver_held : u_issue.receiver_held;
        $display("FIGURE %s_receiver_filled %0d", side, filled);
        if (filled < a) begin
          fail($sformatf("the %s receiver filled %0d times, fewer than %0d, so ready seldom fell with two arrivals to come",
                         side, filled, a));
        end
        if (b != 0 && held != int'(b) - 1) begin
          fail($sformatf("the %s receiver holds %0d, expected %0d", side, held, int'(b) - 1));
        end
      end

      OP_MEM: u_memory.add(sub, a, b[11:0], e, c[0], d, f);
      OP_MEM_BEGIN, OP_MEM_WAIT: begin
        limit = cycle + a;
        while (!u_memory.idle() && cycle < limit) @(tick);
        if (!u_memory.idle()) fail("memory requests still outstanding at the end of the wait");
        if (op == OP_MEM_BEGIN) u_memory.begin_phase();
      end
      OP_MEM_STREAM: u_memory.stream(a, sub, int'(b), int'(c), d);

      OP_THREAD_GO: begin
        u_link.write_register(thread_register(sub, 1), 1);
        u_fetch.start(sub, b);
      end
      OP_THREAD_HALT: begin
        u_link.write_register(thread_register(sub, 1), 2);
        while (!u_link.sent()) @(tick);
        u_fetch.stop(sub, cycle + 40);
      end
      OP_FAULTED: u_fetch.stop(sub, cycle + 40);
      OP_REDIRECT: begin
        limit = cycle + 3000;
        if (!e[1]) begin
          while (!u_fetch.running(sub) && cycle < limit) @(tick);
          if (!u_fetch.running(sub)) fail($sformatf("thread %0d never ran, so its redirect was not sent", sub));
        end
        cycles(a);
        u_fetch.redirect(sub, int'(c), b, int'(d), e[0]);
        while (u_fetch.pending.size() > 0) @(tick);
      end
      OP_CHANNELS: u_fetch.channels = b;
      OP_DEC_READY: begin
        u_fetch.ready_mode = sub;
        u_fetch.ready_percent = a;
      end
      OP_WAIT_BUNDLES: begin
        longint target;
        target = u_fetch.bundles[sub] + a;
        limit = cycle + b;
        while (u_fetch.bundles[sub] < target && cycle < limit) @(tick);
        if (u_fetch.bundles[sub] < target) fail($sformatf("thread %0d presented no %0d bundles in %0d cycles", sub, a, b));
      end
      OP_EXPECT_BUNDLE: u_fetch.expect_bundle(sub, b[14:0], e, f[0]);
      OP_EXPECTED_DONE: begin
        limit = cycle + a;
        while (!u_fetch.expected_empty() && cycle < limit) @(tick);
        if (!u_fetch.expected_empty()) fail("the model's bundles did not all arrive");
      end
      OP_LOOP: u_fetch.set_loop(sub[7:0], b[14:0], c[14:0]);
      OP_CODE_STABLE: begin
        for (int word = 0; word < WORDS; word++) memory_stable[word] = memory_known[word];
      end
      OP_RANDOM_REDIRECTS: begin
        u_fetch.redirect_rate = a;
        u_fetch.redirect_ops = sub[2:0];
        u_fetch.target_base = b[14:0];
        u_fetch.target_span = int'(c);
        u_fetch.wait_channels = d;
      end
      OP_RANDOM_CHANNELS: begin
        u_fetch.channel_rate = a;
        u_fetch.wait_channels = 32'hFF;
      end

      OP_DESC: u_issue.declare(sub % 8, a, int'(b), {c, d, e}, f, sub < 128);
      OP_ISSUE_READY: begin
        u_issue.ready_mode = sub;
        u_issue.ready_percent = a;
      end
      OP_RETIRE_MODE: begin
        u_issue.retire_mode = sub;
        u_issue.retire_shortest = a;
        u_issue.retire_longest = int'(b);
      end
      OP_RETIRE: begin
        case (sub)
          RETIRE_RECORD: u_issue.retire_record(a);
          RETIRE_INDEX: u_issue.direct_retires.push_back(a);
          default: u_issue.retire_everything = 1;
        endcase
        @(tick);
      end
      OP_WAIT_ISSUED: begin
        limit = cycle + b;
        while (!record_issued[a] && cycle < limit) @(tick);
        if (!record_issued[a]) fail($sformatf("descriptor %0d did not issue in %0d cycles", a, b));
      end
      OP_NOT_ISSUED: if (record_issued[a]) fail($sformatf("descriptor %0d issued, which it must not yet", a));
      OP_ONE_OF: begin
        if (record_issued[a] == record_issued[b]) begin
          fail($sformatf("descriptors %0d and %0d conflict, so exactly one must have issued (%0d, %0d)", a, b,
                         record_issued[a], record_issued[b]));
        end
      end
      OP_WAIT_ALL_ISSUED: begin
        limit = cycle + b;
        while (!u_issue.all_issued() && cycle < limit) @(tick);
        if (!u_issue.all_issued()) begin
          fail("descriptors left unissued");
          u_issue.describe();
        end
      end
      OP_WAIT_RETIRED: begin
        limit = cycle + b;
        while (u_issue.valid_count() != 0 && cycle < limit) @(tick);
        if (u_issue.valid_count() != 0) fail($sformatf("%0d entries still valid", u_issue.valid_count()));
      end
      OP_BURST: begin
        u_issue.burst_requested = a;
        cycles(a + 3);
        if (u_issue.burst_left != 0) fail("burst from full slots did not complete");
      end
      OP_LIST_LOOP: begin
        u_issue.list_loop[sub] = 1;
        u_issue.loop_first[sub] = a;
        u_issue.loop_count[sub] = int'(c);
        u_issue.loop_address[sub] = b[14:0];
        u_issue.loop_stride[sub] = int'(d);
        u_issue.loop_blocks[sub] = e == 0 ? 1 : int'(e);
        u_issue.loop_block[sub] = 0;
        arm_block(sub, 0);
      end
      OP_LIST_STOP: begin
        for (int thread = 0; thread < THREADS; thread++) begin
          if (sub[thread]) u_issue.list_loop[thread] = 0;
        end
      end
      OP_HELD: begin
        if (u_issue.held_by(sub) != a) fail($sformatf("thread %0d holds %0d entries, the model gives %0d", sub,
                                                      u_issue.held_by(sub), a));
      end

      OP_CFG_WRITE: u_link.write(b, c);
      OP_CFG_RAW: u_link.send_word(b);
      OP_CFG_READ: u_link.read(b, e[31:0], d, c, 0);
      OP_CFG_POLL: begin
        bit matched;
        matched = 0;
        for (int attempt = 0; attempt < a && !matched; attempt++) begin
          u_link.read(b, e[31:0], d, c, 1);
          limit = cycle + 2000;
          while (!u_link.poll_done && cycle < limit) @(tick);
          matched = u_link.poll_done && (u_link.poll_value & c) == (d & c);
          if (!matched) cycles(10);
        end
        if (!matched) fail($sformatf("read %08h gave %08h, expected %08h under mask %08h", b, u_link.poll_value, d, c));
      end
      OP_CFG_WAIT: begin
        limit = cycle + a;
        while (!u_link.quiet() && cycle < limit) @(tick);
        if (!u_link.quiet()) fail($sformatf("configuration link not quiet: %0d to send, %0d replies owed",
                                            u_link.sending.size(), u_link.replies.size()));
      end
      OP_EGRESS: begin
        u_link.drain_mode = sub;
        u_link.drain_interval = a;
      end
      OP_EGRESS_COUNT: begin
        if (u_link.buffer.size() != a) fail($sformatf("router buffer holds %0d words, expected %0d",
                                                      u_link.buffer.size(), a));
      end
      OP_INGRESS_CREDITS: begin
        if (u_link.credits != a) fail($sformatf("router holds %0d ingress credits, expected %0d", u_link.credits, a));
      end
      default: fail($sformatf("script record %0d has the unknown operation %02h", position, op));
    endcase
  endtask

  initial begin
    for (int position = 0; position < SCRIPT_LENGTH; position++) begin
      script[position] = 0;
    end
    single_start = 0;
    single_issues = 0;
    window_start = 0;
    window_bundles = 0;
    window_issues = 0;
    window_loads = 0;
    window_stores = 0;
    cycle_limit = 200000;
    if ($value$plusargs("max_cycles=%d", cycle_limit)) begin
    end
    test = "workload";
    if ($value$plusargs("test=%s", test)) begin
    end
    trace = $test$plusargs("trace");
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(test.len());
    file = test == "random" ? $sformatf("tests/cases/random_%0d.hex", seed) : $sformatf("tests/cases/%s.hex", test);
    if ($value$plusargs("script=%s", file)) begin
    end
    $readmemh(file, script);
    if (script[0] == 0) begin
      fail($sformatf("no script in %s", file));
      finish();
    end
    note($sformatf("running %s", file));
    if (script[0][319:312] != OP_ENTRIES) begin
      fail($sformatf("%s does not begin with the entry count it was written for", file));
    end

    while (cycle < reset_high + 6) @(tick);
    for (int position = 0; position < SCRIPT_LENGTH && script[position][319:312] != OP_END; position++) begin
      run(position, script[position]);
    end

    // every agent settles before the verdict
    begin
      longint limit;
      limit = cycle + 3000;
      while ((!u_memory.idle() || !u_link.quiet() || u_fetch.pending.size() > 0) && cycle < limit) @(tick);
      if (!u_memory.idle()) fail("memory requests outstanding at the end");
      if (!u_link.quiet()) fail("configuration traffic outstanding at the end");
    end
    cycles(10);
    finish();
  end

endmodule
