// Descriptor side: issue flow control, hazard and reservation rules, retires and read ports
module ifu_tb_issue (
  input  logic         dp_issue_valid,
  output logic         dp_issue_ready,
  input  logic [4:0]   dp_issue_index,
  input  logic [2:0]   dp_issue_thread,
  output logic         dp_retire_valid,
  output logic [4:0]   dp_retire_index,
  output logic [4:0]   dp_desc0_index,
  input  logic [127:0] dp_desc0_data,
  output logic [4:0]   dp_desc1_index,
  input  logic [127:0] dp_desc1_data
);
  import ifu_tb_pkg::*;

  typedef struct {
    int     entry;
    int     record;
    longint due;
  } retire_t;

  // list order of every thread's descriptors still to issue
  int expected0 [$];
  int expected1 [$];
  int expected2 [$];
  int expected3 [$];
  int expected4 [$];
  int expected5 [$];
  int expected6 [$];
  int expected7 [$];

  bit           entry_valid [INDEXES];
  int           entry_record [INDEXES];
  longint       entry_retired [INDEXES];
  logic [127:0] content [INDEXES];
  bit           content_known [INDEXES];

  int     ready_mode;
  bit     hold_buses;
  int     ready_percent;
  int     receiver_places;
  int     receiver_drain;
  int     receiver_held;
  int     receiver_filled;
  longint ready_fell;
  bit     ready_history [3];
  int     retire_mode;
  int     retire_shortest;
  int     retire_longest;
  bit     retire_everything;
  retire_t retires [$];
  int     direct_retires [$];

  int           read_index [2];
  logic [127:0] read_expected [2];
  bit           read_checked [2];
  int           read_previous [2];
  bit           free_reads_zero;

  int     burst_requested;
  int     burst_left;
  longint burst_next;

  bit          list_loop [THREADS];
  int          loop_first [THREADS];
  int          loop_count [THREADS];
  logic [14:0] loop_address [THREADS];
  int          loop_blocks [THREADS];
  int          loop_stride [THREADS];
  int          loop_block [THREADS];
  bit          rearm [THREADS];

  longint issued_total;
  longint last_issue;
  int     current_burst;
  int     longest_burst;

  initial begin
    clear_lists();
    for (int entry = 0; entry < INDEXES; entry++) begin
      entry_valid[entry] = 0;
      entry_record[entry] = -1;
      entry_retired[entry] = NEVER;
      content[entry] = 0;
      content_known[entry] = 0;
    end
    ready_mode = READY_LOW;
    ready_percent = 100;
    receiver_places = 0;
    receiver_drain = 0;
    receiver_held = 0;
    receiver_filled = 0;
    ready_fell = 0;
    for (int i = 0; i < 3; i++) ready_history[i] = 0;
    retire_mode = RETIRE_HOLD;
    retire_shortest = 0;
    retire_longest = 0;
    retire_everything = 0;
    retires.delete();
    direct_retires.delete();
    for (int port = 0; port < 2; port++) begin
      read_index[port] = 0;
      read_expected[port] = 0;
      read_checked[port] = 0;
      read_previous[port] = 0;
    end
    free_reads_zero = 0;
    burst_requested = 0;
    burst_left = 0;
    burst_next = 0;
    for (int thread = 0; thread < THREADS; thread++) begin
      list_loop[thread] = 0;
      loop_first[thread] = 0;
      loop_count[thread] = 0;
      loop_address[thread] = 0;
      loop_blocks[thread] = 1;
      loop_stride[thread] = 0;
      loop_block[thread] = 0;
      rearm[thread] = 0;
    end
    issued_total = 0;
    last_issue = -10;
    current_burst = 0;
    longest_burst = 0;
    dp_issue_ready = 0;
    dp_retire_valid = 0;
    dp_retire_index = 0;
    dp_desc0_index = 0;
    dp_desc1_index = 0;
  end

  function automatic void clear_lists();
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

  function automatic int expected_pop(int thread);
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

  function automatic void expect_record(int thread, int record);
    case (thread)
      0: expected0.push_back(record);
      1: expected1.push_back(record);
      2: expected2.push_back(record);
      3: expected3.push_back(record);
      4: expected4.push_back(record);
      5: expected5.push_back(record);
      6: expected6.push_back(record);
      default: expected7.push_back(record);
    endcase
  endfunction

  // a record of a looping list is only declared here, and expected when its block is armed
  function automatic void declare(int thread, int record, int error, logic [127:0] raw, logic [127:0] entry, bit listed);
    record_raw[record] = raw;
    record_entry[record] = entry;
    record_error[record] = error;
    record_thread[record] = thread;
    record_issued[record] = 0;
    if (error == 0) begin
      if (listed) expect_record(thread, record);
    end else begin
      may_stop[thread] = 1;
    end
  endfunction

  function automatic bit all_issued();
    for (int thread = 0; thread < THREADS; thread++) begin
      if (expected_size(thread) != 0) return 0;
    end
    return 1;
  endfunction

  function automatic void describe();
    for (int thread = 0; thread < THREADS; thread++) begin
      if (expected_size(thread) != 0) begin
        int record;
        case (thread)
          0: record = expected0[0];
          1: record = expected1[0];
          2: record = expected2[0];
          3: record = expected3[0];
          4: record = expected4[0];
          5: record = expected5[0];
          6: record = expected6[0];
          default: record = expected7[0];
        endcase
        note($sformatf("thread %0d has %0d descriptors left, next %0d words %03h to %03h write %0d", thread,
                       expected_size(thread), record, word_first(record_entry[record]), word_last(record_entry[record]),
                       record_entry[record][50]));
      end
    end
    for (int entry = 0; entry < entries; entry++) begin
      if (entry_valid[entry]) begin
        note($sformatf("entry %0d holds descriptor %0d of thread %0d, retire sampled %0d", entry, entry_record[entry],
                       record_thread[entry_record[entry]], entry_retired[entry]));
      end
    end
  endfunction

  function automatic int valid_count();
    int count;
    count = 0;
    for (int entry = 0; entry < entries; entry++) begin
      if (entry_valid[entry]) count++;
    end
    return count;
  endfunction

  function automatic int held_by(int thread);
    int count;
    count = 0;
    for (int entry = 0; entry < entries; entry++) begin
      if (entry_valid[entry] && record_thread[entry_record[entry]] == thread) count++;
    end
    return count;
  endfunction

  function automatic int entry_of(int record);
    for (int entry = 0; entry < entries; entry++) begin
      if (entry_valid[entry] && entry_record[entry] == record) return entry;
    end
    return -1;
  endfunction

  function automatic void retire_record(int record);
    int entry;
    entry = entry_of(record);
    if (entry < 0) begin
      fail($sformatf("descriptor %0d holds no entry to retire", record));
    end else begin
      direct_retires.push_back(entry);
    end
  endfunction

  function automatic void reset_applied();
    for (int entry = 0; entry < entries; entry++) begin
      entry_valid[entry] = 0;
      entry_retired[entry] = NEVER;
      content_known[entry] = 0;
    end
    clear_lists();
    retires.delete();
    direct_retires.delete();
    retire_everything = 0;
    burst_left = 0;
    burst_requested = 0;
    for (int port = 0; port < 2; port++) begin
      read_checked[port] = 0;
    end
    for (int thread = 0; thread < THREADS; thread++) begin
      list_loop[thread] = 0;
      rearm[thread] = 0;
    end
  endfunction

  // A receiver of receiver_places that lowers ready when only two places are free at the start of a
  // cycle, which is exactly the room for the two issues that can still arrive while ready is low.
  function automatic void set_receiver(int places, int drain);
    ready_mode = READY_RECEIVER;
    receiver_places = places;
    receiver_drain = drain;
    receiver_held = 0;
    receiver_filled = 0;
  endfunction

  function automatic void receive(longint at);
    if (receiver_held >= receiver_places) begin
      fail($sformatf("issue arrived with all %0d places of the receiver full, ready low since cycle %0d",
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

  function automatic void check_issue(longint at);
    int entry;
    int thread;
    int record;
    int lowest;
    entry = int'(dp_issue_index);
    thread = int'(dp_issue_thread);
    if (!ready_history[2]) begin
      fail($sformatf("issue presented although dp_issue_ready was low two cycles before"));
    end
    if (entry >= entries) begin
      fail($sformatf("issue into entry %0d, beyond the register file", entry));
      return;
    end
    lowest = -1;
    for (int other = entries - 1; other >= 0; other--) begin
      if (!entry_valid[other]) lowest = other;
    end
    if (entry_valid[entry]) begin
      fail($sformatf("issue into entry %0d, which holds descriptor %0d", entry, entry_record[entry]));
    end else if (entry != lowest) begin
      fail($sformatf("issue into entry %0d while entry %0d is the lowest free one", entry, lowest));
    end
    if (expected_size(thread) == 0) begin
      fail($sformatf("issue for thread %0d, which has no descriptor left to issue", thread));
      return;
    end
    record = expected_pop(thread);

    // hazard and reservation as the decision of the cycle before saw the entries
    for (int other = 0; other < entries; other++) begin
      if (entry_valid[other] && ranges_conflict(record_entry[record], record_entry[entry_record[other]])) begin
        fail($sformatf("descriptor %0d of thread %0d issued over a hazard with descriptor %0d in entry %0d",
                       record, thread, entry_record[other], other));
      end
    end
    if (held_by(thread) > 0) begin
      int free;
      int holding_none;
      free = entries - valid_count();
      holding_none = 0;
      for (int other = 0; other < THREADS; other++) begin
        if (held_by(other) == 0) holding_none++;
      end
      if (free <= holding_none) begin
        fail($sformatf("thread %0d took a further entry with %0d free and %0d threads holding none",
                       thread, free, holding_none));
      end
    end

    if (trace) note($sformatf("issue descriptor %0d of thread %0d into entry %0d", record, thread, entry));
    entry_valid[entry] = 1;
    entry_record[entry] = record;
    entry_retired[entry] = NEVER;
    content[entry] = record_entry[record];
    content_known[entry] = 1;
    record_issued[record] = 1;
    issued_total++;
    current_burst = last_issue == at - 1 ? current_burst + 1 : 1;
    if (current_burst > longest_burst) longest_burst = current_burst;
    last_issue = at;
    read_index[0] = entry;
    if (retire_mode == RETIRE_AUTO) begin
      retire_t item;
      item.entry = entry;
      item.record = record;
      item.due = at + retire_shortest + random_below(retire_longest - retire_shortest + 1);
      retires.push_back(item);
    end
    if (list_loop[thread] && expected_size(thread) == 0) begin
      rearm[thread] = 1;
    end
  endfunction

  function automatic void check_reads();
    logic [127:0] data [2];
    data[0] = dp_desc0_data;
    data[1] = dp_desc1_data;
    for (int port = 0; port < 2; port++) begin
      if (read_checked[port] && data[port] != read_expected[port]) begin
        fail($sformatf("read port %0d shows %032h, expected %032h", port, data[port], read_expected[port]));
      end
    end
  endfunction

  // a retire sampled in cycle s frees its entry for decisions from cycle s+2
  function automatic void free_retired(longint at);
    for (int entry = 0; entry < entries; entry++) begin
      if (entry_valid[entry] && entry_retired[entry] <= at - 3) begin
        entry_valid[entry] = 0;
        entry_retired[entry] = NEVER;
      end
    end
  endfunction

  function automatic void drive_retire(longint at, bit live);
    int entry;
    entry = -1;
    if (direct_retires.size() > 0) begin
      entry = direct_retires.pop_front();
    end else if (live && retire_everything) begin
      for (int other = entries - 1; other >= 0; other--) begin
        if (entry_valid[other] && entry_retired[other] == NEVER) entry = other;
      end
      if (entry < 0) retire_everything = 0;
    end
    if (entry < 0 && live) begin
      int found;
      found = -1;
      foreach (retires[i]) begin
        if (found < 0 && retires[i].due <= at) found = i;
      end
      // an entry retired meanwhile by the script is not retired again
      if (found >= 0) begin
        retire_t item;
        item = retires[found];
        retires.delete(found);
        if (entry_valid[item.entry] && entry_record[item.entry] == item.record && entry_retired[item.entry] == NEVER) begin
          entry = item.entry;
        end
      end
    end
    if (entry >= 0) begin
      dp_retire_valid = 1;
      dp_retire_index = 5'(entry);
      if (live && entry < entries && entry_valid[entry] && entry_retired[entry] == NEVER) begin
        entry_retired[entry] = at;
      end
    end else begin
      dp_retire_valid = 0;
      if (!hold_buses) dp_retire_index = 5'(random64());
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
    free_retired(at);

    if (burst_requested > 0) begin
      ready_mode = READY_HIGH;
      burst_left = burst_requested;
      burst_next = at + 2;
      burst_requested = 0;
    end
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
    dp_issue_ready = ready;

    if (!hold_buses) begin
      read_index[0] = random_below(24);
      read_index[1] = random_below(2) == 0 ? random_below(entries) : random_below(32);
    end
    if (live) begin
      check_reads();
      if (dp_issue_valid) begin
        check_issue(at);
        if (ready_mode == READY_RECEIVER) receive(at);
        if (burst_left > 0) begin
          if (at != burst_next) begin
            fail($sformatf("burst issue came in cycle %0d, expected %0d", at, burst_next));
          end
          burst_next = at + 1;
          burst_left--;
        end
      end else if (burst_left > 0 && at >= burst_next) begin
        fail($sformatf("no issue in cycle %0d of a burst from full slots, %0d still to come", at, burst_left));
        burst_left = 0;
      end
    end

    if (ready_mode == READY_RECEIVER) drain_receiver();

    // read ports show in cycle t+2 the entry as it stands in cycle t+1, where a retire sampled in
    // cycle s has freed it from cycle s+2
    for (int port = 0; port < 2; port++) begin
      int index;
      index = read_previous[port];
      if (index >= entries) begin
        read_expected[port] = 0;
        read_checked[port] = live;
      end else if (free_reads_zero && (!entry_valid[index] || entry_retired[index] <= at - 2)) begin
        read_expected[port] = 0;
        read_checked[port] = live;
      end else begin
        read_expected[port] = content[index];
        read_checked[port] = live && content_known[index];
      end
      read_previous[port] = read_index[port];
    end
    dp_desc0_index = 5'(read_index[0]);
    dp_desc1_index = 5'(read_index[1]);

    drive_retire(at, live);
  endfunction

endmodule
