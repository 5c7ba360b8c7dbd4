-- Descriptor check and issue pipeline, one rule per clock cycle

const
  THREADS : 2;
  ENTRIES : 3;

  -- 0 is the planned design. The others switch in one fault each, and make
  -- model-variants must see every one fail. Model checks of descriptor issue
  -- and memory order lists them.
  VARIANT : 0;

type
  thread_t : scalarset(THREADS);
  entry_t : scalarset(ENTRIES);
  word_t : 0..1;
  shape_t : 0..3;
  count_t : 0..ENTRIES;

  descriptor_t : record
    first : word_t;
    last : word_t;
    writes : boolean;
  end;

  slot_t : record
    full : boolean;
    descriptor : descriptor_t;
  end;

  table_entry_t : record
    valid : boolean;
    thread : thread_t;
    descriptor : descriptor_t;
  end;

  live_t : record
    live : boolean;
    descriptor : descriptor_t;
  end;

  issue_output_t : record
    valid : boolean;
    index : entry_t;
    thread : thread_t;
  end;

  retire_register_t : record
    valid : boolean;
    index : entry_t;
  end;

  late_write_t : record
    valid : boolean;
    index : entry_t;
    descriptor : descriptor_t;
  end;

var
  -- issue tables
  slot : array [thread_t] of slot_t;
  table : array [entry_t] of table_entry_t;
  held : array [thread_t] of count_t;
  last_pick : thread_t;

  -- port registers
  ready_registered : boolean;
  retire_registered : retire_register_t;
  issue_output : issue_output_t;
  late_write : late_write_t;

  -- datapath and reference
  datapath_holds : array [entry_t] of boolean;
  issued : array [entry_t] of live_t;
  passed_over : array [thread_t] of 0..THREADS;


-- ranges in 64-bit words

function first_of(shape : shape_t) : word_t;
begin
  if shape = 2 then
    return 1;
  end;
  return 0;
end;

function last_of(shape : shape_t) : word_t;
begin
  if shape = 0 then
    return 0;
  end;
  return 1;
end;

function conflict(a : descriptor_t; b : descriptor_t) : boolean;
begin
  return a.first <= b.last & b.first <= a.last & (a.writes | b.writes);
end;


-- issue decision from the registered tables

function hazard(candidate : descriptor_t) : boolean;
begin
  return exists e : entry_t do
    table[e].valid & conflict(candidate, table[e].descriptor)
  endexists;
end;

function free_entries() : count_t;
var
  count : count_t;
begin
  count := 0;
  for e : entry_t do
    if !table[e].valid then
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
    if held[t] = 0 then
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

-- With two threads, rotation means the thread not picked last goes first.
function picks(t : thread_t) : boolean;
begin
  return slot[t].full
       & forall u : thread_t do
           (u != t & slot[u].full) -> last_pick = u
         endforall;
end;

function could_issue(t : thread_t) : boolean;
begin
  return slot[t].full
       & ready_registered
       & free_entries() > 0
       & !hazard(slot[t].descriptor)
       & reservation_allows(t);
end;

function issues(t : thread_t) : boolean;
begin
  return picks(t) & could_issue(t);
end;

function entries_owned(t : thread_t) : count_t;
var
  count : count_t;
begin
  count := 0;
  for e : entry_t do
    if table[e].valid then
      if table[e].thread = t then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;


-- start

ruleset first : thread_t do
  startstate "reset"
  begin
    for t : thread_t do
      slot[t].full := false;
      held[t] := 0;
      passed_over[t] := 0;
    end;
    for e : entry_t do
      table[e].valid := false;
      datapath_holds[e] := false;
      issued[e].live := false;
      if VARIANT = 1 then
        table[e].descriptor.first := 0;
        table[e].descriptor.last := 0;
        table[e].descriptor.writes := false;
      end;
    end;
    last_pick := first;
    ready_registered := false;
    retire_registered.valid := false;
    issue_output.valid := false;
    late_write.valid := false;
  end;
end;


-- Inputs of one cycle. The datapath may retire any entry it holds, including
-- the one whose issue it sees in this cycle, and at most one entry per cycle.
-- The prefetcher writes at most one slot per cycle, also the slot whose
-- descriptor issues in this cycle.
ruleset ready_input : boolean; retire_input : boolean; retire_index : entry_t;
        fill_thread : thread_t; fill_shape : shape_t; fill_writes : boolean do
  rule "clock"
    (!retire_input
     | datapath_holds[retire_index]
     | (issue_output.valid & issue_output.index = retire_index))
    & (fill_shape < 3 | !fill_writes)
    & (fill_shape = 3 | !slot[fill_thread].full | issues(fill_thread))
  ==>
  var
    issuing : boolean;
    candidate : thread_t;
    target : entry_t;
    incoming : descriptor_t;
    picking : boolean;
    retiring : boolean;
    retired_thread : thread_t;
  begin
    -- pick and check
    issuing := false;
    picking := false;
    for t : thread_t do
      if picks(t) then
        picking := true;
        candidate := t;
        issuing := could_issue(t);
      end;
    end;
    for e : entry_t do
      if !table[e].valid then
        target := e;
      end;
    end;

    -- one thread able to issue is passed over at most once
    for t : thread_t do
      if could_issue(t) & !issues(t) then
        assert passed_over[t] < THREADS - 1 "thread able to issue was passed over twice in a row";
        passed_over[t] := passed_over[t] + 1;
      else
        passed_over[t] := 0;
      end;
    end;

    -- rotate
    if picking & (VARIANT != 4 | issuing) then
      last_pick := candidate;
    end;

    -- datapath sees last cycle's issue
    if issue_output.valid then
      assert !datapath_holds[issue_output.index] "issue of an entry the datapath still holds";
      datapath_holds[issue_output.index] := true;
    end;
    if retire_input then
      datapath_holds[retire_index] := false;
    end;

    -- late entry write
    if VARIANT = 1 & late_write.valid then
      table[late_write.index].descriptor := late_write.descriptor;
      late_write.valid := false;
      undefine late_write.index;
      undefine late_write.descriptor;
    end;

    -- A retire sampled in the last cycle clears its entry at the end of this
    -- one, so the entry still counts for this cycle's check and reservation.
    retiring := retire_registered.valid;
    if retiring then
      alias index : retire_registered.index do
        assert table[index].valid "retire of a free entry";
        retired_thread := table[index].thread;
        table[index].valid := false;
        undefine table[index].thread;
        if VARIANT != 1 then
          undefine table[index].descriptor;
        end;
        issued[index].live := false;
        undefine issued[index].descriptor;
      end;
    end;

    -- held counts
    if VARIANT = 2 then
      if issuing then
        held[candidate] := held[candidate] + 1;
      elsif retiring then
        held[retired_thread] := held[retired_thread] - 1;
      end;
    else
      if retiring then
        held[retired_thread] := held[retired_thread] - 1;
      end;
      if issuing then
        held[candidate] := held[candidate] + 1;
      end;
    end;

    -- issue writes its entry
    if issuing then
      table[target].valid := true;
      table[target].thread := candidate;
      if VARIANT = 1 then
        late_write.valid := true;
        late_write.index := target;
        late_write.descriptor := slot[candidate].descriptor;
      else
        table[target].descriptor := slot[candidate].descriptor;
      end;
      issued[target].live := true;
      issued[target].descriptor := slot[candidate].descriptor;
      issue_output.valid := true;
      issue_output.index := target;
      issue_output.thread := candidate;
      slot[candidate].full := false;
      undefine slot[candidate].descriptor;
    else
      issue_output.valid := false;
      undefine issue_output.index;
      undefine issue_output.thread;
    end;

    -- Ready and retire are registered, so they act in the next cycle.
    ready_registered := ready_input;
    retire_registered.valid := retire_input;
    if retire_input then
      retire_registered.index := retire_index;
    else
      undefine retire_registered.index;
    end;

    -- prefetch writes a slot
    if fill_shape < 3 then
      incoming.first := first_of(fill_shape);
      incoming.last := last_of(fill_shape);
      incoming.writes := fill_writes;
      slot[fill_thread].full := true;
      slot[fill_thread].descriptor := incoming;
    end;
  end;
end;


-- properties

invariant "no two valid entries conflict"
  forall a : entry_t do
    forall b : entry_t do
      (a != b & issued[a].live & issued[b].live) -> !conflict(issued[a].descriptor, issued[b].descriptor)
    endforall
  endforall;

invariant "held counts equal valid entries"
  forall t : thread_t do
    held[t] = entries_owned(t)
  endforall;

invariant "a thread holding no entry finds one free"
  free_entries() >= threads_holding_none();

invariant "valid bits follow issue and retire"
  forall e : entry_t do
    table[e].valid = issued[e].live
  endforall;

cover "candidate waits on a hazard"
  exists t : thread_t do slot[t].full & hazard(slot[t].descriptor) endexists;

cover "candidate held back by the reservation"
  exists t : thread_t do
    slot[t].full & free_entries() > 0 & !hazard(slot[t].descriptor) & !reservation_allows(t)
  endexists;

cover "register file full"
  free_entries() = 0;

cover "issue and retire of one thread in one cycle"
  retire_registered.valid
  & exists t : thread_t do
      issues(t) & table[retire_registered.index].thread = t
    endexists;

cover "dependent candidate behind the entry issued last cycle"
  issue_output.valid
  & exists t : thread_t do
      slot[t].full & conflict(slot[t].descriptor, issued[issue_output.index].descriptor)
    endexists;
