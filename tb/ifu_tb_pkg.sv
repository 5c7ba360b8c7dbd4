// Shared state of the Sandgrouse-IFU testbench
package ifu_tb_pkg;

  localparam int THREADS = 8;
  localparam int INDEXES = 32;
  localparam int WORDS = 4096;
  localparam int RECORDS = 4096;
  localparam int SCRIPT_LENGTH = 16384;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Script records are 320 bits, written by model/make_cases.py:
  // [319:312] operation, [311:304] sub, [303:288] a, [287:256] b, [255:224] c, [223:192] d,
  // [191:128] e, [127:0] f.
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_RESET = 8'h02;
  localparam logic [7:0] OP_MARK = 8'h03;
  localparam logic [7:0] OP_QUIET = 8'h04;
  localparam logic [7:0] OP_PHASE = 8'h05;
  localparam logic [7:0] OP_ENTRIES = 8'h06;
  localparam logic [7:0] OP_RECEIVER = 8'h07;
  localparam logic [7:0] OP_RECEIVER_SEEN = 8'h08;
  localparam logic [7:0] OP_MEM = 8'h10;
  localparam logic [7:0] OP_MEM_BEGIN = 8'h11;
  localparam logic [7:0] OP_MEM_WAIT = 8'h12;
  localparam logic [7:0] OP_MEM_STREAM = 8'h13;
  localparam logic [7:0] OP_THREAD_GO = 8'h20;
  localparam logic [7:0] OP_THREAD_HALT = 8'h21;
  localparam logic [7:0] OP_REDIRECT = 8'h22;
  localparam logic [7:0] OP_CHANNELS = 8'h23;
  localparam logic [7:0] OP_DEC_READY = 8'h24;
  localparam logic [7:0] OP_WAIT_BUNDLES = 8'h25;
  localparam logic [7:0] OP_EXPECT_BUNDLE = 8'h26;
  localparam logic [7:0] OP_LOOP = 8'h27;
  localparam logic [7:0] OP_CODE_STABLE = 8'h28;
  localparam logic [7:0] OP_FAULTED = 8'h29;
  localparam logic [7:0] OP_RANDOM_REDIRECTS = 8'h2A;
  localparam logic [7:0] OP_RANDOM_CHANNELS = 8'h2B;
  localparam logic [7:0] OP_EXPECTED_DONE = 8'h2C;
  localparam logic [7:0] OP_DESC = 8'h30;
  localparam logic [7:0] OP_ISSUE_READY = 8'h31;
  localparam logic [7:0] OP_RETIRE_MODE = 8'h32;
  localparam logic [7:0] OP_RETIRE = 8'h33;
  localparam logic [7:0] OP_WAIT_ISSUED = 8'h34;
  localparam logic [7:0] OP_NOT_ISSUED = 8'h35;
  localparam logic [7:0] OP_WAIT_ALL_ISSUED = 8'h36;
  localparam logic [7:0] OP_BURST = 8'h37;
  localparam logic [7:0] OP_WAIT_RETIRED = 8'h38;
  localparam logic [7:0] OP_LIST_LOOP = 8'h39;
  localparam logic [7:0] OP_LIST_STOP = 8'h3A;
  localparam logic [7:0] OP_HELD = 8'h3B;
  localparam logic [7:0] OP_ONE_OF = 8'h3C;
  localparam logic [7:0] OP_CFG_WRITE = 8'h40;
  localparam logic [7:0] OP_CFG_READ = 8'h41;
  localparam logic [7:0] OP_CFG_POLL = 8'h42;
  localparam logic [7:0] OP_CFG_RAW = 8'h43;
  localparam logic [7:0] OP_CFG_WAIT = 8'h44;
  localparam logic [7:0] OP_EGRESS = 8'h45;
  localparam logic [7:0] OP_EGRESS_COUNT = 8'h46;
  localparam logic [7:0] OP_INGRESS_CREDITS = 8'h47;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_RECEIVER = 3;

  localparam int RETIRE_HOLD = 0;
  localparam int RETIRE_AUTO = 1;
  localparam int RETIRE_RECORD = 0;
  localparam int RETIRE_INDEX = 1;
  localparam int RETIRE_ALL = 2;

  localparam int EGRESS_DRAIN = 0;
  localparam int EGRESS_HOLD = 1;
  localparam int EGRESS_SLOW = 2;

  localparam int REDIRECT_JUMP = 0;
  localparam int REDIRECT_WAIT = 1;
  localparam int REDIRECT_HALT = 2;

  // cycle t is the period that ends with rising edge t
  longint cycle;
  int errors;

  // register file entries of the design under test, DESC_ENTRIES as built unless +entries says otherwise
  int entries;

  // latest reset: first cycle rst_n is sampled low, first cycle sampled high again
  bit reset_known;
  longint reset_low;
  longint reset_high;

  // memory as stored through dp_st; stable words are those fetched since the last invalidate
  logic [63:0] memory_data [WORDS];
  bit memory_known [WORDS];
  bit memory_stable [WORDS];

  // descriptor records from the script, with the model's entry and error code
  logic [127:0] record_raw [RECORDS];
  logic [127:0] record_entry [RECORDS];
  int record_error [RECORDS];
  int record_thread [RECORDS];
  bit record_issued [RECORDS];

  // threads whose list holds an error, which may stop fetching at any cycle
  bit may_stop [THREADS];

  // between the idle marks, for probes outside the sign-off bench
  bit idle_window;

  longint unsigned random_state;
  bit trace;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // xorshift64*
  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    longint unsigned value;
    value = random64();
    return int'((value >> 20) % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // outputs are held low from t+3 until the units leave reset, and ready stays low through r+2
  function automatic bit outputs_held(longint at);
    return reset_known && at >= reset_low + 3 && at <= reset_high + 2;
  endfunction

  // the block's outputs are judged only once a reset has acted and while it does not hold them
  function automatic bit outputs_live(longint at);
    return reset_known && at >= reset_low + 3 && !outputs_held(at);
  endfunction

  function automatic bit link_reset_expected(longint at);
    return at >= reset_low + 2 && at <= reset_high + 1;
  endfunction

  function automatic int word_first(logic [127:0] entry);
    return int'(entry[14:3]);
  endfunction

  function automatic int word_last(logic [127:0] entry);
    return int'(entry[78:67]);
  endfunction

  function automatic bit ranges_conflict(logic [127:0] one, logic [127:0] two);
    if (!(one[50] || two[50])) begin
      return 0;
    end
    return word_first(one) <= word_last(two) && word_first(two) <= word_last(one);
  endfunction

  function automatic logic [31:0] header(int op, int tag, int address);
    logic [31:0] word;
    word = 32'b0;
    word[31:30] = 2'(op);
    word[29:24] = 6'(tag);
    word[11:0] = 12'(address);
    return word;
  endfunction

  function automatic int thread_register(int thread, int offset);
    return 'h010 + 4 * thread + offset;
  endfunction

endpackage
