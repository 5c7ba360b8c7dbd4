// Decode side: flow control, redirects, channel levels and the bundles of every thread
module ifu_tb_fetch (
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [63:0] dec_bundle,
  input  logic [14:0] dec_pc,
  input  logic [2:0]  dec_thread,
  output logic        dec_redirect_valid,
  output logic [2:0]  dec_redirect_thread,
  output logic [31:0] dec_redirect_pc,
  output logic [1:0]  dec_redirect_op,
  output logic [4:0]  dec_redirect_channel,
  output logic [31:0] fab_chan_ready
);
  import ifu_tb_pkg::*;

  localparam int IDLE = 0;
  localparam int STARTING = 1;
  localparam int RUNNING = 2;
  localparam int WAITING = 3;
  localparam int STOPPING = 4;

  typedef struct {
    logic [14:0] pc;
    logic [63:0] data;
    bit          known;
  } bundle_t;

  typedef struct {
    int          thread;
    int          op;
    logic [31:0] pc;
    int          channel;
    bit          ignored;
  } redirect_t;

  int          mode [THREADS];
  bit          hold_buses;
  logic [14:0] next_pc [THREADS];
  longint      stop_deadline [THREADS];
  int          wait_channel [THREADS];
  bit          woken [THREADS];
  longint      bundles [THREADS];
  longint      last_redirect [THREADS];
  bit          loop_on [THREADS];
  logic [14:0] loop_last;
  logic [14:0] loop_target;

  bundle_t expected0 [$];
  bundle_t expected1 [$];
  bundle_t expected2 [$];
  bundle_t expected3 [$];
  bundle_t expected4 [$];
  bundle_t expected5 [$];
  bundle_t expected6 [$];
  bundle_t expected7 [$];
  redirect_t pending [$];

  int          ready_mode;
  int          ready_percent;
  int          receiver_places;
  int          receiver_drain;
  int          receiver_held;
  int          receiver_filled;
  longint      ready_fell;
  bit          ready_history [3];
  logic [31:0] channels;
  int          channel_rate;
  int          redirect_rate;
  logic [2:0]  redirect_ops;
  logic [14:0] target_base;
  int          target_span;
  logic [31:0] wait_channels;
  longint      useful_bundles;
  longint      redirects_driven;

  initial begin
    for (int thread = 0; thread < THREADS; thread++) begin
      mode[thread] = IDLE;
      next_pc[thread] = 0;
      stop_deadline[thread] = 0;
      wait_channel[thread] = 0;
      woken[thread] = 0;
      bundles[thread] = 0;
      last_redirect[thread] = -1;
      loop_on[thread] = 0;
    end
    loop_last = 0;
    loop_target = 0;
    pending.delete();
    clear_expected();
    ready_mode = READY_LOW;
    ready_percent = 100;
    receiver_places = 0;
    receiver_drain = 0;
    receiver_held = 0;
    receiver_filled = 0;
    ready_fell = 0;
    for (int i = 0; i < 3; i++) ready_history[i] = 0;
    channels = 0;
    channel_rate = 0;
    redirect_rate = 0;
    redirect_ops = 0;
    target_base = 0;
    target_span = 8;
    wait_channels = 0;
    useful_bundles = 0;
    redirects_driven = 0;
    dec_ready = 0;
    dec_redirect_valid = 0;
    dec_redirect_thread = 0;
    dec_redirect_pc = 0;
    dec_redirect_op = 0;
    dec_redirect_channel = 0;
    fab_chan_ready = 0;
  end

  function automatic void clear_expected();
    expected0.delete();
    expected1.delete();
    expected2.delete();
    expected3.delete();
    expected4.delete();
    expected5.delete();
    expected6.delete();
    expected7.delete();
  endfunction

  function automatic int expected_size(int thread);
    case (thread)
      0: return expected0.size();
      1: return expected1.size();
      2: return expected2.size();
      3: return expected3.size();
      4: return expected4.size();
      5: return expected5.size();
      6: return expected6.size();
      default: return expected7.size();
    endcase
  endfunction

  function automatic bundle_t expected_pop(int thread);
    case (thread)
      0: return expected0.pop_front();
      1: return expected1.pop_front();
      2: return expected2.pop_front();
      3: return expected3.pop_front();
      4: return expected4.pop_front();
      5: return expected5.pop_front();
      6: return expected6.pop_front();
      default: return expected7.pop_front();
    endcase
  endfunction

  // script interface

  function automatic void expect_bundle(int thread, logic [14:0] pc, logic [63:0] data, bit known);
    bundle_t bundle;
    bundle.pc = pc;
    bundle.data = data;
    bundle.known = known;
    case (thread)
      0: expected0.push_back(bundle);
      1: expected1.push_back(bundle);
      2: expected2.push_back(bundle);
      3: expected3.push_back(bundle);
      4: expected4.push_back(bundle);
      5: expected5.push_back(bundle);
      6: expected6.push_back(bundle);
      default: expected7.push_back(bundle);
    endcase
  endfunction

  function automatic bit expected_empty();
    for (int thread = 0; thread < THREADS; thread++) begin
      if (expected_size(thread) != 0) return 0;
    end
    return 1;
  endfunction

  // a start comes from idle, wait or fault, so no bundle of the old path can follow it
  function automatic void start(int thread, logic [31:0] pc);
    mode[thread] = STARTING;
    next_pc[thread] = {pc[14:2], 2'b00};
    may_stop[thread] = 0;
  endfunction

  function automatic void stop(int thread, longint deadline);
    if (mode[thread] != IDLE) begin
      mode[thread] = STOPPING;
      stop_deadline[thread] = deadline;
    end
  endfunction

  function automatic void redirect(int thread, int op, logic [31:0] pc, int channel, bit ignored);
    redirect_t item;
    item.thread = thread;
    item.op = op;
    item.pc = pc;
    item.channel = channel;
    item.ignored = ignored;
    pending.push_back(item);
  endfunction

  function automatic bit running(int thread);
    return mode[thread] == RUNNING;
  endfunction

  function automatic void set_loop(logic [7:0] threads, logic [14:0] last, logic [14:0] target);
    for (int thread = 0; thread < THREADS; thread++) begin
      loop_on[thread] = threads[thread];
    end
    loop_last = last;
    loop_target = target;
  endfunction

  function automatic void reset_applied();
    for (int thread = 0; thread < THREADS; thread++) begin
      mode[thread] = IDLE;
      woken[thread] = 0;
    end
    pending.delete();
    clear_expected();
  endfunction

  // A receiver of receiver_places that lowers ready when only two places are free at the start of a
  // cycle, which is exactly the room for the two bundles that can still arrive while ready is low.
  function automatic void set_receiver(int places, int drain);
    ready_mode = READY_RECEIVER;
    receiver_places = places;
    receiver_drain = drain;
    receiver_held = 0;
    receiver_filled = 0;
  endfunction

  function automatic void receive(longint at);
    if (receiver_held >= receiver_places) begin
      fail($sformatf("bundle arrived with all %0d places of the receiver full, ready low since cycle %0d",
                     receiver_places, ready_fell));
      return;
    end
    receiver_held++;
    if (receiver_held == receiver_places) receiver_filled++;
  endfunction

  function automatic void drain_receiver();
    if (receiver_held > 0 && chance(receiver_drain)) receiver_held--;
  endfunction

  // per cycle

  function automatic void apply(redirect_t item, longint at);
    last_redirect[item.thread] = at;
    if (trace) note($sformatf("redirect thread %0d op %0d pc %08h channel %0d%s", item.thread, item.op, item.pc,
                              item.channel, item.ignored ? " (ignored)" : ""));
    if (item.ignored) begin
      return;
    end
    case (item.op)
      REDIRECT_JUMP: begin
        mode[item.thread] = RUNNING;
        next_pc[item.thread] = {item.pc[14:2], 2'b00};
      end
      REDIRECT_WAIT: begin
        mode[item.thread] = WAITING;
        next_pc[item.thread] = {item.pc[14:2], 2'b00};
        wait_channel[item.thread] = item.channel;
        woken[item.thread] = 0;
      end
      default: begin
        mode[item.thread] = IDLE;
      end
    endcase
  endfunction

  function automatic void check_bundle(longint at);
    int thread;
    logic [14:0] pc;
    int word;
    thread = int'(dec_thread);
    pc = dec_pc;
    word = int'(pc[14:3]);
    if (trace) note($sformatf("bundle thread %0d pc %04h mode %0d expected %04h", thread, pc, mode[thread], next_pc[thread]));
    if (!ready_history[2]) begin
      fail($sformatf("bundle of thread %0d presented although dec_ready was low two cycles before", thread));
    end
    if (mode[thread] == IDLE) begin
      fail($sformatf("bundle %04h of thread %0d, which is not running", pc, thread));
    end else if (mode[thread] == WAITING && !woken[thread]) begin
      fail($sformatf("bundle %04h of thread %0d, which waits on channel %0d that stayed low", pc, thread,
                     wait_channel[thread]));
    end else if (mode[thread] == STOPPING && at > stop_deadline[thread]) begin
      fail($sformatf("bundle %04h of thread %0d after it was halted", pc, thread));
    end else if (pc != next_pc[thread]) begin
      fail($sformatf("thread %0d presented pc %04h, expected %04h", thread, pc, next_pc[thread]));
    end
    if (memory_known[word] && memory_stable[word] && dec_bundle != memory_data[word]) begin
      fail($sformatf("thread %0d bundle at %04h is %016h, memory holds %016h", thread, pc, dec_bundle,
                     memory_data[word]));
    end
    if (expected_size(thread) > 0) begin
      bundle_t bundle;
      bundle = expected_pop(thread);
      if (bundle.pc != pc || (bundle.known && bundle.data != dec_bundle)) begin
        fail($sformatf("thread %0d bundle %04h %016h, the model gives %04h %016h", thread, pc, dec_bundle,
                       bundle.pc, bundle.data));
      end
    end
    if (mode[thread] == STARTING || mode[thread] == WAITING) begin
      mode[thread] = RUNNING;
    end
    next_pc[thread] = {pc[14:3] + 12'd1, 3'b000};
    bundles[thread]++;
    if (last_redirect[thread] != at) begin
      useful_bundles++;
    end
    if (loop_on[thread] && pc[14:3] == loop_last[14:3] && mode[thread] == RUNNING) begin
      redirect(thread, REDIRECT_JUMP, {17'b0, loop_target}, 0, 0);
    end
  endfunction

  function automatic void drive_redirect(longint at, bit live, bit allowed);
    redirect_t item;
    bit chosen;
    chosen = 0;
    if (allowed && pending.size() > 0) begin
      item = pending.pop_front();
      chosen = 1;
    end else if (live && redirect_rate > 0 && redirect_ops != 0 && random_below(1024) < redirect_rate) begin
      int thread;
      thread = random_below(THREADS);
      if (mode[thread] == RUNNING && !may_stop[thread]) begin
        int op;
        op = random_below(3);
        while (!redirect_ops[op]) op = random_below(3);
        item.thread = thread;
        item.op = op;
        item.pc = 32'(random64()) & 32'hFFFF_8000;
        item.pc[14:0] = target_base + 15'(4 * random_below(target_span / 4));
        item.channel = random_below(32);
        while (wait_channels != 0 && !wait_channels[item.channel]) item.channel = random_below(32);
        item.ignored = 0;
        chosen = 1;
      end
    end
    if (chosen) begin
      dec_redirect_valid = 1;
      dec_redirect_thread = 3'(item.thread);
      dec_redirect_pc = item.pc;
      dec_redirect_op = 2'(item.op);
      dec_redirect_channel = 5'(item.channel);
      apply(item, at);
      redirects_driven++;
    end else if (hold_buses) begin
      dec_redirect_valid = 0;
    end else begin
      dec_redirect_valid = 0;
      dec_redirect_thread = 3'(random64());
      dec_redirect_pc = 32'(random64());
      dec_redirect_op = 2'(random64());
      dec_redirect_channel = 5'(random64());
    end
  endfunction

  function automatic void step();
    longint at;
    bit ready;
    bit live;
    at = cycle;
    if (reset_known && at == reset_low + 3) begin
      reset_applied();
    end
    live = outputs_live(at);

    // flow control: the bundle of cycle u needs dec_ready in cycle u-2
    case (ready_mode)
      READY_HIGH: ready = 1;
      READY_RANDOM: ready = chance(ready_percent);
      READY_RECEIVER: ready = receiver_held + 2 < receiver_places;
      default: ready = 0;
    endcase
    if (ready_history[0] && !ready) ready_fell = at;
    ready_history[2] = ready_history[1];
    ready_history[1] = ready_history[0];
    ready_history[0] = ready;
    dec_ready = ready;

    if (channel_rate > 0 && random_below(1024) < channel_rate) begin
      int channel;
      channel = random_below(32);
      if (wait_channels[channel]) channels[channel] = !channels[channel];
    end
    fab_chan_ready = channels;

    for (int thread = 0; thread < THREADS; thread++) begin
      if (mode[thread] == STOPPING && at > stop_deadline[thread]) begin
        mode[thread] = IDLE;
      end
    end

    if (live && dec_valid) begin
      check_bundle(at);
      if (ready_mode == READY_RECEIVER) receive(at);
    end
    if (ready_mode == READY_RECEIVER) drain_receiver();
    drive_redirect(at, live, reset_known && at >= reset_low + 3);

    // a channel already high when the wait is taken wakes the thread at once
    for (int thread = 0; thread < THREADS; thread++) begin
      if (mode[thread] == WAITING && channels[wait_channel[thread]]) begin
        woken[thread] = 1;
      end
    end
  endfunction

endmodule
