// Datapath load and store ports: requests, ready, order and returned data
module ifu_tb_memory (
  output logic        dp_ld0_valid,
  input  logic        dp_ld0_ready,
  output logic [11:0] dp_ld0_addr,
  input  logic        dp_ld0_rvalid,
  input  logic [63:0] dp_ld0_rdata,
  output logic        dp_ld1_valid,
  input  logic        dp_ld1_ready,
  output logic [11:0] dp_ld1_addr,
  input  logic        dp_ld1_rvalid,
  input  logic [63:0] dp_ld1_rdata,
  output logic        dp_st_valid,
  input  logic        dp_st_ready,
  output logic [11:0] dp_st_addr,
  output logic [63:0] dp_st_data
);
  import ifu_tb_pkg::*;

  typedef struct {
    logic [11:0] address;
    logic [63:0] data;
    int          gap;
    bit          modelled;
    longint      model_take;
    longint      model_return;
    logic [63:0] model_value;
    bit          model_known;
  } request_t;

  typedef struct {
    logic [11:0] address;
    longint      take;
    longint      due;
    logic [63:0] value;
    bit          known;
    bit          modelled;
    longint      model_return;
    logic [63:0] model_value;
    bit          model_known;
  } load_t;

  typedef struct {
    int     word;
    longint issue;
  } store_t;

  request_t requests0 [$];
  request_t requests1 [$];
  request_t requests2 [$];
  load_t    loads0 [$];
  load_t    loads1 [$];
  store_t   stores [$];
  longint   queued0 [$];
  longint   queued1 [$];
  longint   queued2 [$];

  longint present_at [3];
  longint port_issue [3];
  longint bank_issue [16];
  bit     ready_synced [3];
  bit     hold_buses;
  longint phase_start;
  longint loads_taken;
  longint stores_taken;
  longint conflict_free_loads;

  initial begin
    requests0.delete();
    requests1.delete();
    requests2.delete();
    loads0.delete();
    loads1.delete();
    stores.delete();
    queued0.delete();
    queued1.delete();
    queued2.delete();
    for (int port = 0; port < 3; port++) begin
      present_at[port] = 0;
      port_issue[port] = -10;
      ready_synced[port] = 0;
    end
    for (int bank = 0; bank < 16; bank++) begin
      bank_issue[bank] = -10;
    end
    phase_start = 0;
    loads_taken = 0;
    stores_taken = 0;
    conflict_free_loads = 0;
    dp_ld0_valid = 0;
    dp_ld1_valid = 0;
    dp_st_valid = 0;
    dp_ld0_addr = 0;
    dp_ld1_addr = 0;
    dp_st_addr = 0;
    dp_st_data = 0;
  end

  // queue access by port number

  function automatic int pending(int port);
    case (port)
      0: return requests0.size();
      1: return requests1.size();
      default: return requests2.size();
    endcase
  endfunction

  function automatic request_t head(int port);
    case (port)
      0: return requests0[0];
      1: return requests1[0];
      default: return requests2[0];
    endcase
  endfunction

  function automatic void pop_request(int port);
    case (port)
      0: void'(requests0.pop_front());
      1: void'(requests1.pop_front());
      default: void'(requests2.pop_front());
    endcase
  endfunction

  function automatic void push(int port, request_t request);
    if (pending(port) == 0) begin
      present_at[port] = cycle + request.gap;
    end
    case (port)
      0: requests0.push_back(request);
      1: requests1.push_back(request);
      default: requests2.push_back(request);
    endcase
  endfunction

  function automatic int queued_after(int port, longint at);
    int count;
    count = 0;
    case (port)
      0: foreach (queued0[i]) if (queued0[i] > at) count++;
      1: foreach (queued1[i]) if (queued1[i] > at) count++;
      default: foreach (queued2[i]) if (queued2[i] > at) count++;
    endcase
    return count;
  endfunction

  function automatic void queue_issue(int port, longint issue, longint at);
    case (port)
      0: begin
        while (queued0.size() > 0 && queued0[0] < at) void'(queued0.pop_front());
        queued0.push_back(issue);
      end
      1: begin
        while (queued1.size() > 0 && queued1[0] < at) void'(queued1.pop_front());
        queued1.push_back(issue);
      end
      default: begin
        while (queued2.size() > 0 && queued2[0] < at) void'(queued2.pop_front());
        queued2.push_back(issue);
      end
    endcase
  endfunction

  // script interface

  function automatic void add(int port, int gap, logic [11:0] address, logic [63:0] data, bit modelled,
                              logic [31:0] model_cycles, logic [127:0] model_data);
    request_t request;
    request.address = address;
    request.data = data;
    request.gap = gap;
    request.modelled = modelled;
    request.model_take = longint'(model_cycles[15:0]);
    request.model_return = longint'(model_cycles[31:16]);
    request.model_value = model_data[63:0];
    request.model_known = model_data[64];
    push(port, request);
  endfunction

  // conflict-free traffic on every enabled port: shape gives the load 1 and store bank offsets [3:0] and
  // [7:4], the bank step per cycle [11:8], the number of banks used [15:12] (0 for 16) and the first bank [19:16]
  function automatic void stream(int count, int ports, int region, int region_words, logic [31:0] shape);
    int offset [3];
    int step;
    int span;
    int rows;
    offset[0] = 0;
    offset[1] = int'(shape[3:0]);
    offset[2] = int'(shape[7:4]);
    step = shape[11:8] == 0 ? 1 : int'(shape[11:8]);
    span = shape[15:12] == 0 ? 16 : int'(shape[15:12]);
    rows = region_words / 16;
    for (int index = 0; index < count; index++) begin
      for (int port = 0; port < 3; port++) begin
        if (ports[port]) begin
          int bank;
          int row;
          bank = int'(shape[19:16]) + (index * step + offset[port]) % span;
          row = (index / span + 5 * port) % rows;
          add(port, 0, 12'(region + 16 * row + bank), random64(), 0, 0, 0);
        end
      end
    end
  endfunction

  function automatic void begin_phase();
    phase_start = cycle;
  endfunction

  function automatic bit idle();
    return requests0.size() == 0 && requests1.size() == 0 && requests2.size() == 0
        && loads0.size() == 0 && loads1.size() == 0
        && queued_after(0, cycle) == 0 && queued_after(1, cycle) == 0 && queued_after(2, cycle) == 0;
  endfunction

  // stores that had not reached their bank when reset acted are lost, so their words are unknown
  function automatic void reset_applied();
    foreach (stores[i]) begin
      if (stores[i].issue >= reset_low + 1) begin
        memory_known[stores[i].word] = 0;
        memory_stable[stores[i].word] = 0;
      end
    end
    stores.delete();
    loads0.delete();
    loads1.delete();
    queued0.delete();
    queued1.delete();
    queued2.delete();
    for (int port = 0; port < 3; port++) begin
      port_issue[port] = -10;
      ready_synced[port] = 0;
    end
    for (int bank = 0; bank < 16; bank++) begin
      bank_issue[bank] = -10;
    end
  endfunction

  // per cycle

  function automatic void take(int port, longint at);
    request_t request;
    int bank;
    longint issue;
    request = head(port);
    pop_request(port);
    bank = int'(request.address[3:0]);
    issue = at + 1;
    if (port_issue[port] + 1 > issue) issue = port_issue[port] + 1;
    if (bank_issue[bank] + 1 > issue) issue = bank_issue[bank] + 1;
    port_issue[port] = issue;
    bank_issue[bank] = issue;
    queue_issue(port, issue, at);
    if (request.modelled && at - phase_start != request.model_take) begin
      fail($sformatf("port %0d request to word %03h taken in phase cycle %0d, the model takes it in %0d",
                     port, request.address, at - phase_start, request.model_take));
    end
    if (port < 2) begin
      load_t load;
      load.address = request.address;
      load.take = at;
      load.due = issue + 3;
      load.value = memory_data[request.address];
      load.known = memory_known[request.address];
      load.modelled = request.modelled;
      load.model_return = request.model_return;
      load.model_value = request.model_value;
      load.model_known = request.model_known;
      if (load.modelled && load.model_known && load.known && load.model_value != load.value) begin
        fail($sformatf("bench and model disagree on word %03h", request.address));
      end
      if (issue == at + 1) conflict_free_loads++;
      if (port == 0) loads0.push_back(load);
      else loads1.push_back(load);
      loads_taken++;
    end else begin
      store_t store;
      memory_data[request.address] = request.data;
      memory_known[request.address] = 1;
      memory_stable[request.address] = 0;
      store.word = int'(request.address);
      store.issue = issue;
      while (stores.size() > 0 && stores[0].issue < at - 8) void'(stores.pop_front());
      stores.push_back(store);
      stores_taken++;
    end
    if (pending(port) > 0) begin
      present_at[port] = at + 1 + head(port).gap;
    end
  endfunction

  function automatic void check_return(int port, longint at, bit returned, logic [63:0] data);
    load_t load;
    bit outstanding;
    outstanding = port == 0 ? loads0.size() > 0 : loads1.size() > 0;
    if (outstanding) begin
      load = port == 0 ? loads0[0] : loads1[0];
    end
    if (!returned) begin
      if (outstanding && load.due <= at) begin
        fail($sformatf("load %0d of word %03h taken in cycle %0d did not return in cycle %0d",
                       port, load.address, load.take, load.due));
        if (port == 0) void'(loads0.pop_front());
        else void'(loads1.pop_front());
      end
      return;
    end
    if (!outstanding) begin
      fail($sformatf("load port %0d returned data with no load outstanding", port));
      return;
    end
    if (port == 0) void'(loads0.pop_front());
    else void'(loads1.pop_front());
    if (load.due != at) begin
      fail($sformatf("load %0d of word %03h taken in cycle %0d returned in cycle %0d, expected %0d",
                     port, load.address, load.take, at, load.due));
    end
    if (load.known && data != load.value) begin
      fail($sformatf("load %0d of word %03h returned %016h, expected %016h", port, load.address, data, load.value));
    end
    if (load.modelled) begin
      if (at - phase_start != load.model_return) begin
        fail($sformatf("load %0d of word %03h returned in phase cycle %0d, the model returns it in %0d",
                       port, load.address, at - phase_start, load.model_return));
      end
      if (load.model_known && data != load.model_value) begin
        fail($sformatf("load %0d of word %03h returned %016h, the model gives %016h",
                       port, load.address, data, load.model_value));
      end
    end
  endfunction

  function automatic void drive(longint at, output bit [2:0] valid);
    for (int port = 0; port < 3; port++) begin
      valid[port] = pending(port) > 0 && present_at[port] <= at;
    end
    dp_ld0_valid = valid[0];
    dp_ld1_valid = valid[1];
    dp_st_valid = valid[2];
    if (valid[0] || !hold_buses) dp_ld0_addr = valid[0] ? head(0).address : 12'(random64());
    if (valid[1] || !hold_buses) dp_ld1_addr = valid[1] ? head(1).address : 12'(random64());
    if (valid[2] || !hold_buses) dp_st_addr = valid[2] ? head(2).address : 12'(random64());
    if (valid[2] || !hold_buses) dp_st_data = valid[2] ? head(2).data : random64();
  endfunction

  function automatic void step();
    longint at;
    bit [2:0] valid;
    bit [2:0] ready;
    at = cycle;
    ready = {dp_st_ready, dp_ld1_ready, dp_ld0_ready};
    if (reset_known && at == reset_low + 3) begin
      reset_applied();
    end
    drive(at, valid);
    if (!outputs_live(at)) begin
      return;
    end

    // ready follows the queue model once it has risen after reset
    for (int port = 0; port < 3; port++) begin
      if (ready_synced[port]) begin
        bit expected;
        expected = queued_after(port, at) < 2;
        if (ready[port] != expected) begin
          fail($sformatf("port %0d ready is %0d, the queue model gives %0d", port, ready[port], expected));
        end
      end else if (ready[port]) begin
        ready_synced[port] = 1;
      end else if (at > reset_high + 8) begin
        fail($sformatf("port %0d ready did not rise after reset", port));
        ready_synced[port] = 1;
      end
    end

    // loads of a cycle read before its store writes
    for (int port = 0; port < 3; port++) begin
      if (valid[port] && ready[port]) begin
        take(port, at);
      end
    end

    check_return(0, at, dp_ld0_rvalid, dp_ld0_rdata);
    check_return(1, at, dp_ld1_rvalid, dp_ld1_rdata);
  endfunction

endmodule
