-- Descriptor issue and local memory request order, as messages

const
  THREADS : 2;
  ENTRIES : 3;
  LIST_LENGTH : 3;
  ELEMENTS : 4;
  ADDRESSES : 2;
  PORTS : 3;
  QUEUE_DEPTH : 2;

  -- Cycles a request may lose to older requests for its bank. The checker
  -- finds a request that loses 5.
  MAX_WAIT : 5;

  -- 0 is the planned design. The others switch in one fault each, and make
  -- model-variants must see every one fail. Model checks of descriptor issue
  -- and memory order lists them.
  VARIANT : 0;

  LOAD0 : 0;
  LOAD1 : 1;
  STORE : 2;

type
  part_t : enum { DESCRIPTORS, MEMORY };

  thread_t : scalarset(THREADS);
  entry_t : scalarset(ENTRIES);
  element_t : 0..ELEMENTS - 1;
  word_t : 0..ELEMENTS / 2 - 1;
  shape_t : 0..2;
  count_t : 0..ENTRIES;
  position_t : 0..LIST_LENGTH;
  sequence_t : 0..LIST_LENGTH - 1;

  -- Ranges are in 4-byte elements, two to a 64-bit word.
  descriptor_t : record
    first : element_t;
    last : element_t;
    writes : boolean;
    waits : boolean;
    wait_thread : thread_t;
    wait_sequence : sequence_t;
  end;

  slot_t : record
    full : boolean;
    descriptor : descriptor_t;
  end;

  register_entry_t : record
    valid : boolean;
    thread : thread_t;
    descriptor : descriptor_t;
  end;

  issue_message_t : record
    present : boolean;
    entry : entry_t;
    thread : thread_t;
    sequence : sequence_t;
  end;

  port_t : 0..PORTS - 1;
  address_t : 0..ADDRESSES - 1;
  arrival_t : 0..ADDRESSES;
  age_t : 0..MAX_WAIT;
  queue_index_t : 0..QUEUE_DEPTH - 1;

  request_t : record
    address : address_t;
    age : age_t;
    data : boolean;
    prompt : boolean;
  end;

  port_queue_t : record
    count : 0..QUEUE_DEPTH;
    item : array [queue_index_t] of request_t;
  end;

  late_store_t : record
    valid : boolean;
    address : address_t;
    data : boolean;
  end;

var
  -- The descriptor side and the local memory share no state, so each start
  -- state opens one of them and leaves the other undefined.
  part : part_t;

  -- register file side
  slot : array [thread_t] of slot_t;
  issued : array [thread_t] of position_t;
  entry : array [entry_t] of register_entry_t;
  held : array [thread_t] of count_t;
  issue_message : issue_message_t;
  retire_message : array [entry_t] of boolean;

  -- datapath side
  streaming : array [entry_t] of boolean;
  received : array [thread_t] of position_t;

  -- local memory, one word in each of two banks
  port_queue : array [port_t] of port_queue_t;
  ready : array [port_t] of boolean;
  memory : array [address_t] of boolean;
  latest : array [address_t] of boolean;
  late_store : late_store_t;


-- descriptor ranges

function first_of(shape : shape_t) : element_t;
begin
  if shape = 0 then
    return 0;
  elsif shape = 1 then
    return 1;
  else
    return 2;
  end;
end;

function last_of(shape : shape_t) : element_t;
begin
  if shape = 0 then
    return 0;
  else
    return first_of(shape) + 1;
  end;
end;

function word_of(element : element_t) : word_t;
begin
  return element / 2;
end;

function conflict(a : descriptor_t; b : descriptor_t) : boolean;
begin
  return word_of(a.first) <= word_of(b.last)
       & word_of(b.first) <= word_of(a.last)
       & (a.writes | b.writes);
end;

-- The issue check as the hardware computes it.
function checked_conflict(candidate : descriptor_t; held_descriptor : descriptor_t) : boolean;
begin
  if VARIANT = 1 then
    return candidate.first <= held_descriptor.last
         & held_descriptor.first <= candidate.last
         & (candidate.writes | held_descriptor.writes);
  elsif VARIANT = 2 then
    return word_of(held_descriptor.first) <= word_of(candidate.first)
         & word_of(candidate.first) <= word_of(held_descriptor.last)
         & (candidate.writes | held_descriptor.writes);
  end;
  return conflict(candidate, held_descriptor);
end;

function hazard(candidate : descriptor_t) : boolean;
begin
  return exists e : entry_t do
    entry[e].valid & checked_conflict(candidate, entry[e].descriptor)
  endexists;
end;


-- entry reservation

function free_entries() : count_t;
var
  count : count_t;
begin
  count := 0;
  for e : entry_t do
    if !entry[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function threads_holding_none() : 0..THREADS;
var
  count : 0..THREADS;
begin
  count := 0;
  for t : thread_t do
    if held[t] = 0 & (VARIANT != 11 | slot[t].full) then
      count := count + 1;
    end;
  end;
  return count;
end;

function reservation_allows(t : thread_t) : boolean;
begin
  if VARIANT = 3 then
    return true;
  end;
  return held[t] = 0 | free_entries() > threads_holding_none();
end;

function entries_owned(t : thread_t) : count_t;
var
  count : count_t;
begin
  count := 0;
  for e : entry_t do
    if entry[e].valid then
      if entry[e].thread = t then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;


-- program contract

-- A stream waits on a descriptor that its thread has not issued yet.
function waits_ahead(d : descriptor_t) : boolean;
begin
  if !d.waits then
    return false;
  end;
  return d.wait_sequence >= issued[d.wait_thread];
end;

-- Two threads that each hold a stream waiting on a later descriptor of the
-- other would hang with any number of entries when each runs one descriptor
-- at a time.
function wait_cycle() : boolean;
begin
  return exists a : entry_t do
    exists b : entry_t do
      entry[a].valid & entry[b].valid
      & waits_ahead(entry[a].descriptor)
      & waits_ahead(entry[b].descriptor)
      & entry[a].descriptor.wait_thread = entry[b].thread
      & entry[b].descriptor.wait_thread = entry[a].thread
    endexists
  endexists;
end;

-- A stream that waits on thread u conflicts with u's candidate, which comes
-- no later than the descriptor it waits on.
function wait_on_conflict() : boolean;
begin
  return exists e : entry_t do
    entry[e].valid
    & waits_ahead(entry[e].descriptor)
    & slot[entry[e].descriptor.wait_thread].full
    & conflict(entry[e].descriptor, slot[entry[e].descriptor.wait_thread].descriptor)
  endexists;
end;

procedure settle_waits(u : thread_t);
begin
  for t : thread_t do
    if slot[t].full then
      if slot[t].descriptor.waits then
        if slot[t].descriptor.wait_thread = u & slot[t].descriptor.wait_sequence < received[u] then
          slot[t].descriptor.waits := false;
          undefine slot[t].descriptor.wait_thread;
          undefine slot[t].descriptor.wait_sequence;
        end;
      end;
    end;
  end;
  for e : entry_t do
    if entry[e].valid then
      if entry[e].descriptor.waits then
        if entry[e].descriptor.wait_thread = u & entry[e].descriptor.wait_sequence < received[u] then
          entry[e].descriptor.waits := false;
          undefine entry[e].descriptor.wait_thread;
          undefine entry[e].descriptor.wait_sequence;
        end;
      end;
    end;
  end;
end;


-- local memory order

function bank_of(address : address_t) : 0..1;
begin
  return address % 2;
end;

function priority_of(port : port_t) : port_t;
begin
  if VARIANT = 5 then
    return (port + 1) % PORTS;
  end;
  return port;
end;

-- The head of a port queue may go to its bank when no request for that bank
-- arrived before it, or in the same cycle on a higher-priority port.
function bank_free_for(p : port_t) : boolean;
var
  depth : 0..QUEUE_DEPTH;
begin
  for q : port_t do
    depth := port_queue[q].count;
    if VARIANT = 4 & depth > 1 then
      depth := 1;
    end;
    for i : queue_index_t do
      if i < depth & !(q = p & i = 0) then
        if bank_of(port_queue[q].item[i].address) = bank_of(port_queue[p].item[0].address) then
          if port_queue[q].item[i].age > port_queue[p].item[0].age then
            return false;
          end;
          if port_queue[q].item[i].age = port_queue[p].item[0].age & priority_of(q) < priority_of(p) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- Same-bank order as the specification states it, for checking.
function overtakes(p : port_t) : boolean;
begin
  return exists q : port_t do
    exists i : queue_index_t do
      i < port_queue[q].count & !(q = p & i = 0)
      & bank_of(port_queue[q].item[i].address) = bank_of(port_queue[p].item[0].address)
      & (port_queue[q].item[i].age > port_queue[p].item[0].age
         | (port_queue[q].item[i].age = port_queue[p].item[0].age & q < p))
    endexists
  endexists;
end;

-- A request that arrives at the head of its port queue with no request for
-- its bank queued ahead of it must reach the bank in the next cycle.
function arrives_prompt(p : port_t; address : address_t) : boolean;
begin
  if VARIANT = 7 then
    return forall q : port_t do
      forall i : queue_index_t do
        i < port_queue[q].count -> bank_of(port_queue[q].item[i].address) != bank_of(address)
      endforall
    endforall;
  end;
  return port_queue[p].count = 0
       & forall q : port_t do
           forall i : queue_index_t do
             i < port_queue[q].count -> bank_of(port_queue[q].item[i].address) != bank_of(address)
           endforall
         endforall;
end;


-- start

ruleset p : part_t do
  startstate "reset"
  begin
    part := p;
    if p = DESCRIPTORS then
      for t : thread_t do
        slot[t].full := false;
        issued[t] := 0;
        held[t] := 0;
        received[t] := 0;
      end;
      for e : entry_t do
        entry[e].valid := false;
        retire_message[e] := false;
        streaming[e] := false;
      end;
      issue_message.present := false;
    else
      for q : port_t do
        port_queue[q].count := 0;
        ready[q] := true;
      end;
      for a : address_t do
        memory[a] := false;
        latest[a] := false;
      end;
      late_store.valid := false;
    end;
  end;
end;


-- descriptor prefetch

-- A fill with sequence LIST_LENGTH waits on nothing. A wait is on a
-- descriptor of another thread that the datapath has not received yet.
ruleset t : thread_t; shape : shape_t; writes : boolean; target : thread_t; sequence : position_t do
  rule "prefetch fills slot"
    part = DESCRIPTORS
    & !slot[t].full
    & issued[t] < LIST_LENGTH
    & ((sequence = LIST_LENGTH & target = t)
       | (sequence < LIST_LENGTH & target != t & received[target] <= sequence))
  ==>
  begin
    slot[t].full := true;
    slot[t].descriptor.first := first_of(shape);
    slot[t].descriptor.last := last_of(shape);
    slot[t].descriptor.writes := writes;
    if sequence < LIST_LENGTH then
      slot[t].descriptor.waits := true;
      slot[t].descriptor.wait_thread := target;
      slot[t].descriptor.wait_sequence := sequence;
    else
      slot[t].descriptor.waits := false;
    end;
  end;
end;


-- picker and issue

ruleset t : thread_t do
  rule "issue candidate"
    part = DESCRIPTORS
    & slot[t].full
    & !issue_message.present
    & free_entries() > 0
    & !hazard(slot[t].descriptor)
    & reservation_allows(t)
  ==>
  var
    chosen : entry_t;
  begin
    for e : entry_t do
      if !entry[e].valid then
        chosen := e;
      end;
    end;

    entry[chosen].valid := true;
    entry[chosen].thread := t;
    entry[chosen].descriptor := slot[t].descriptor;
    held[t] := held[t] + 1;

    issue_message.present := true;
    issue_message.entry := chosen;
    issue_message.thread := t;
    issue_message.sequence := issued[t];
    issued[t] := issued[t] + 1;

    slot[t].full := false;
    undefine slot[t].descriptor;
  end;
end;


-- datapath

rule "datapath takes issue"
  part = DESCRIPTORS & issue_message.present
==>
begin
  alias message : issue_message do
    assert !streaming[message.entry] "issue into an entry the datapath still streams";
    assert entry[message.entry].valid "issue of a free entry";
    assert entry[message.entry].thread = message.thread "issue of an entry another thread owns";
    assert message.sequence = received[message.thread] "issue out of order within a thread";

    streaming[message.entry] := true;
    received[message.thread] := received[message.thread] + 1;
    settle_waits(message.thread);

    message.present := false;
    undefine message.entry;
    undefine message.thread;
    undefine message.sequence;
  end;
end;

ruleset e : entry_t do
  rule "stream ends"
    part = DESCRIPTORS & streaming[e] & !entry[e].descriptor.waits
  ==>
  begin
    assert !retire_message[e] "second retire of one entry";
    streaming[e] := false;
    retire_message[e] := true;
  end;

  rule "register file takes retire"
    part = DESCRIPTORS & retire_message[e]
  ==>
  begin
    assert entry[e].valid "retire of a free entry";
    held[entry[e].thread] := held[entry[e].thread] - 1;
    entry[e].valid := false;
    undefine entry[e].thread;
    undefine entry[e].descriptor;
    retire_message[e] := false;
  end;
end;

rule "every list done"
  part = DESCRIPTORS
  & (forall t : thread_t do issued[t] = LIST_LENGTH endforall)
  & (forall e : entry_t do !entry[e].valid endforall)
==>
begin
end;


-- local memory, one rule per clock cycle

ruleset load0 : arrival_t; load1 : arrival_t; store : arrival_t do
  rule "memory cycle"
    part = MEMORY
    & (load0 = ADDRESSES | ready[LOAD0])
    & (load1 = ADDRESSES | ready[LOAD1])
    & (store = ADDRESSES | ready[STORE])
  ==>
  var
    arrival : array [port_t] of arrival_t;
    go : array [port_t] of boolean;
    bank_taken : array [0..1] of boolean;
    request : request_t;
  begin
    arrival[LOAD0] := load0;
    arrival[LOAD1] := load1;
    arrival[STORE] := store;

    -- bank arbitration
    bank_taken[0] := false;
    bank_taken[1] := false;
    for p : port_t do
      go[p] := false;
      if port_queue[p].count > 0 then
        if bank_free_for(p) then
          assert !bank_taken[bank_of(port_queue[p].item[0].address)] "two requests in one bank in one cycle";
          assert !overtakes(p) "request overtook an older request for its bank";
          bank_taken[bank_of(port_queue[p].item[0].address)] := true;
          go[p] := true;
        end;
      end;
    end;

    -- bank access
    for p : port_t do
      if go[p] & p != STORE then
        alias head : port_queue[p].item[0] do
          assert memory[head.address] = head.data "load returned a value other than the last store that arrived before it";
        end;
      end;
    end;
    if VARIANT = 10 & late_store.valid then
      memory[late_store.address] := late_store.data;
      late_store.valid := false;
      undefine late_store.address;
      undefine late_store.data;
    end;
    if go[STORE] then
      alias head : port_queue[STORE].item[0] do
        if VARIANT = 10 then
          late_store.valid := true;
          late_store.address := head.address;
          late_store.data := head.data;
        else
          memory[head.address] := head.data;
        end;
      end;
    end;

    -- queue advance
    for p : port_t do
      for i : queue_index_t do
        if i < port_queue[p].count then
          assert !port_queue[p].item[i].prompt | (go[p] & i = 0) "request without bank conflict missed its cycle";
        end;
      end;
      if go[p] then
        if port_queue[p].count = 2 then
          port_queue[p].item[0] := port_queue[p].item[1];
        end;
        undefine port_queue[p].item[port_queue[p].count - 1];
        port_queue[p].count := port_queue[p].count - 1;
      end;
      for i : queue_index_t do
        if i < port_queue[p].count then
          assert port_queue[p].item[i].age < MAX_WAIT "request waited longer than the bound";
          port_queue[p].item[i].age := port_queue[p].item[i].age + 1;
          port_queue[p].item[i].prompt := false;
        end;
      end;
    end;

    if VARIANT = 6 then
      for p : port_t do
        ready[p] := port_queue[p].count < QUEUE_DEPTH | bank_free_for(p);
      end;
    end;

    -- Capture in port order, so a store follows the loads of its cycle. Each
    -- store writes the inverse of the word's last stored value, and each load
    -- carries the value it must read.
    for p : port_t do
      if arrival[p] != ADDRESSES then
        assert port_queue[p].count < QUEUE_DEPTH "request into a full port queue";
        request.address := arrival[p];
        request.age := 0;
        request.prompt := arrives_prompt(p, arrival[p]);
        if p = STORE then
          latest[arrival[p]] := !latest[arrival[p]];
        end;
        request.data := latest[arrival[p]];
        port_queue[p].item[port_queue[p].count] := request;
        port_queue[p].count := port_queue[p].count + 1;
      end;
    end;

    -- Ready is registered. A full queue takes a request in the next cycle
    -- when its head then goes to its bank.
    if VARIANT != 6 then
      for p : port_t do
        ready[p] := port_queue[p].count < QUEUE_DEPTH | bank_free_for(p);
      end;
    end;
  end;
end;


-- properties

invariant "an entry has one owner"
  part = DESCRIPTORS ->
    (forall t : thread_t do held[t] = entries_owned(t) endforall)
    & (forall e : entry_t do
         (streaming[e] -> entry[e].valid)
         & (retire_message[e] -> entry[e].valid)
         & !(streaming[e] & retire_message[e])
       endforall);

invariant "no two valid entries conflict"
  part = DESCRIPTORS ->
    forall a : entry_t do
      forall b : entry_t do
        (a != b & entry[a].valid & entry[b].valid) -> !conflict(entry[a].descriptor, entry[b].descriptor)
      endforall
    endforall;

assume "programs complete with one descriptor per thread in flight"
  part = DESCRIPTORS -> ((VARIANT = 8 | !wait_cycle()) & (VARIANT = 9 | !wait_on_conflict()));

cover "candidate waits on a hazard"
  part = DESCRIPTORS
  & exists t : thread_t do slot[t].full & hazard(slot[t].descriptor) endexists;

cover "candidate held back by the reservation"
  part = DESCRIPTORS
  & exists t : thread_t do
      slot[t].full & free_entries() > 0 & !hazard(slot[t].descriptor) & !reservation_allows(t)
    endexists;

cover "register file full of waiting streams"
  part = DESCRIPTORS
  & forall e : entry_t do entry[e].valid & entry[e].descriptor.waits endforall;

cover "request waits the full bound"
  part = MEMORY
  & exists p : port_t do
      port_queue[p].count > 0 & port_queue[p].item[0].age = MAX_WAIT
    endexists;

cover "older request for a bank waits behind another port's head"
  part = MEMORY
  & exists p : port_t do
      exists q : port_t do
        p != q & port_queue[p].count > 0 & port_queue[q].count = 2
        & bank_of(port_queue[q].item[1].address) = bank_of(port_queue[p].item[0].address)
        & port_queue[q].item[1].age > port_queue[p].item[0].age
      endexists
    endexists;

cover "load and store to one word in one cycle"
  part = MEMORY
  & exists p : port_t do
      exists i : queue_index_t do
        exists j : queue_index_t do
          p != STORE & i < port_queue[p].count & j < port_queue[STORE].count
          & port_queue[p].item[i].address = port_queue[STORE].item[j].address
          & port_queue[p].item[i].age = port_queue[STORE].item[j].age
        endexists
      endexists
    endexists;
