-- Partial-line protocol: two slices, the top's lock table and the host, on one line

const
  SLICES : 2;
  BYTES : 2;
  BUFFERS : 2;
  ORDERED_DEPTH : 2;
  MERGE_DEPTH : 2;
  WRITES : 3;

  -- Read guards of ordering rule 3, the merge stream's bypass of the lock table
  -- (rule 2), and the reset with a held response
  GUARD_STAGE : true;
  GUARD_GRANT : true;
  MERGE_BYPASS : true;
  RESET : true;

  -- One lock table for both slices, as in one engine. With two, each slice
  -- checks only its own, as if the slices sat in the adapter's two engines
  -- that share a host line.
  LOCK_TABLES : 1;

type
  slice_t : 0..SLICES-1;
  byte_t : 0..BYTES-1;
  buffer_t : 0..BUFFERS-1;
  tag_t : 0..SLICES*BUFFERS-1;
  version_t : 0..WRITES;
  ordered_count_t : 0..ORDERED_DEPTH;
  merge_count_t : 0..MERGE_DEPTH;

  -- 0 is the host's data before any write, 1 + s*WRITES + v-1 is write v of slice s
  value_t : 0..SLICES*WRITES;
  line_t : array [byte_t] of value_t;
  mask_t : array [byte_t] of boolean;

  kind_t : enum { READ, WRITE, MERGED };

  request_t : record
    kind : kind_t;
    tag : tag_t;
    data : line_t;
  end;

  buffer_state_t : enum { FREE, WAITING, FILLED };

  merge_buffer_t : record
    state : buffer_state_t;
    mask : mask_t;
    data : line_t;
  end;

  slice_state_t : record
    version : version_t;
    buffers : array [buffer_t] of merge_buffer_t;
  end;

  queues_t : record
    ordered : array [0..ORDERED_DEPTH-1] of request_t;
    ordered_count : ordered_count_t;
    merge : array [0..MERGE_DEPTH-1] of request_t;
    merge_count : merge_count_t;
  end;

  write_stage_t : record
    valid : boolean;
    request : request_t;
  end;

  read_stage_t : record
    valid : boolean;
    tag : tag_t;
  end;

  host_read_t : record
    valid : boolean;
    data : line_t;
  end;

  held_response_t : record
    valid : boolean;
    tag : tag_t;
    data : line_t;
  end;

var
  -- Slices
  slices : array [slice_t] of slice_state_t;

  -- Top
  queues : array [slice_t] of queues_t;
  write_stage : write_stage_t;
  read_stage : read_stage_t;
  locked : array [tag_t] of boolean;
  outstanding : array [tag_t] of boolean;
  stray : boolean;

  -- Host
  memory : line_t;
  pending : array [tag_t] of host_read_t;
  held : held_response_t;

  -- Last value each slice wrote to each byte since reset, and memory at reset
  last : array [slice_t] of line_t;
  base : line_t;
  was_reset : boolean;

function value_of(s : slice_t; v : version_t) : value_t;
begin
  return 1 + s * WRITES + v - 1;
end;

function slice_of(t : tag_t) : slice_t;
begin
  return t / BUFFERS;
end;

function buffer_of(t : tag_t) : buffer_t;
begin
  return t % BUFFERS;
end;

function table_of(s : slice_t) : slice_t;
begin
  return (LOCK_TABLES = 1) ? 0 : s;
end;

-- The line as the lock table that slice s checks sees it
function line_locked(s : slice_t) : boolean;
begin
  return exists t : tag_t do locked[t] & table_of(slice_of(t)) = table_of(s) end;
end;

function ordered_head_is(s : slice_t; k : kind_t) : boolean;
begin
  return queues[s].ordered_count > 0 & queues[s].ordered[0].kind = k;
end;

-- Queue handling

procedure push_ordered(s : slice_t; r : request_t);
begin
  queues[s].ordered[queues[s].ordered_count] := r;
  queues[s].ordered_count := queues[s].ordered_count + 1;
end;

procedure pop_ordered(s : slice_t);
begin
  for i : 0..ORDERED_DEPTH-2 do
    queues[s].ordered[i] := queues[s].ordered[i+1];
  endfor;
  undefine queues[s].ordered[ORDERED_DEPTH-1];
  queues[s].ordered_count := queues[s].ordered_count - 1;
end;

procedure push_merge(s : slice_t; r : request_t);
begin
  queues[s].merge[queues[s].merge_count] := r;
  queues[s].merge_count := queues[s].merge_count + 1;
end;

procedure pop_merge(s : slice_t);
begin
  for i : 0..MERGE_DEPTH-2 do
    queues[s].merge[i] := queues[s].merge[i+1];
  endfor;
  undefine queues[s].merge[MERGE_DEPTH-1];
  queues[s].merge_count := queues[s].merge_count - 1;
end;

-- Write arbitration
-- Choice 0 is no grant, 2s+1 the merge head of slice s, 2s+2 its ordered head.

function write_candidate(c : 0..2*SLICES) : boolean;
var s : slice_t;
begin
  if c = 0 then
    return false;
  endif;
  s := (c - 1) / 2;
  if (c - 1) % 2 = 0 then
    return queues[s].merge_count > 0 & (MERGE_BYPASS | !line_locked(s));
  endif;
  return ordered_head_is(s, WRITE) & !line_locked(s);
end;

function write_stage_free(ready : boolean) : boolean;
begin
  return !write_stage.valid | ready;
end;

function any_write_candidate() : boolean;
begin
  return exists c : 1..2*SLICES do write_candidate(c) end;
end;

-- Read arbitration
-- Choice 0 is no grant, s+1 the ordered head of slice s.

function read_candidate(c : 0..SLICES; write_granted : boolean) : boolean;
var s : slice_t;
begin
  if c = 0 then
    return false;
  endif;
  s := c - 1;
  return ordered_head_is(s, READ)
       & !line_locked(s)
       & !locked[queues[s].ordered[0].tag]
       & !(GUARD_STAGE & write_stage.valid)
       & !(GUARD_GRANT & write_granted);
end;

function any_read_candidate(write_granted : boolean) : boolean;
begin
  return exists c : 1..SLICES do read_candidate(c, write_granted) end;
end;

-- Host side

procedure host_write(r : request_t);
begin
  if r.kind = MERGED then
    assert locked[r.tag] "merged write without a lock entry";
    for i : byte_t do
      if slice_of(r.tag) != i then
        assert r.data[i] = memory[i] "lost update: merged write erases a byte it did not write";
      endif;
    endfor;
    locked[r.tag] := false;
  endif;
  memory := r.data;
end;

procedure host_read(t : tag_t);
begin
  assert !pending[t].valid "host holds two reads with one tag";
  pending[t].valid := true;
  pending[t].data := memory;
end;

-- Response intake, the slice takes one in every cycle

procedure respond(t : tag_t; data : line_t);
var s : slice_t; b : buffer_t;
begin
  if !outstanding[t] then
    stray := true;
    return;
  endif;
  s := slice_of(t);
  b := buffer_of(t);
  assert slices[s].buffers[b].state = WAITING "response for a buffer that is not waiting";
  for i : byte_t do
    if !slices[s].buffers[b].mask[i] then
      slices[s].buffers[b].data[i] := data[i];
    endif;
  endfor;
  slices[s].buffers[b].state := FILLED;
  outstanding[t] := false;
end;

startstate "reset"
begin
  for s : slice_t do
    slices[s].version := 0;
    for b : buffer_t do
      slices[s].buffers[b].state := FREE;
      undefine slices[s].buffers[b].mask;
      undefine slices[s].buffers[b].data;
    endfor;
    undefine queues[s].ordered;
    queues[s].ordered_count := 0;
    undefine queues[s].merge;
    queues[s].merge_count := 0;
    for b : byte_t do
      last[s][b] := 0;
    endfor;
  endfor;
  write_stage.valid := false;
  undefine write_stage.request;
  read_stage.valid := false;
  undefine read_stage.tag;
  for t : tag_t do
    locked[t] := false;
    outstanding[t] := false;
    pending[t].valid := false;
    undefine pending[t].data;
  endfor;
  stray := false;
  for b : byte_t do
    memory[b] := 0;
    base[b] := 0;
  endfor;
  held.valid := false;
  undefine held.tag;
  undefine held.data;
  was_reset := false;
end;

-- Slice: a line that the slice filled completely goes out as one write

ruleset s : slice_t do
  rule "slice writes a full line"
    slices[s].version < WRITES & queues[s].ordered_count < ORDERED_DEPTH
  ==>
  var r : request_t; v : value_t;
  begin
    slices[s].version := slices[s].version + 1;
    v := value_of(s, slices[s].version);
    r.kind := WRITE;
    undefine r.tag;
    for i : byte_t do
      r.data[i] := v;
      last[s][i] := v;
    endfor;
    push_ordered(s, r);
  end;
end;

-- Slice: a partial line of its own byte moves into a merge buffer and sends its eviction read

ruleset s : slice_t; b : buffer_t do
  rule "slice evicts a partial line"
    slices[s].version < WRITES
    & slices[s].buffers[b].state = FREE
    & queues[s].ordered_count < ORDERED_DEPTH
  ==>
  var r : request_t; v : value_t;
  begin
    slices[s].version := slices[s].version + 1;
    v := value_of(s, slices[s].version);
    for i : byte_t do
      slices[s].buffers[b].mask[i] := i = s;
    endfor;
    undefine slices[s].buffers[b].data;
    slices[s].buffers[b].data[s] := v;
    slices[s].buffers[b].state := WAITING;
    last[s][s] := v;
    r.kind := READ;
    r.tag := s * BUFFERS + b;
    undefine r.data;
    push_ordered(s, r);
  end;
end;

-- Slice: a merged buffer leaves by the merge stream and is free at once

ruleset s : slice_t; b : buffer_t do
  rule "slice sends a merged line"
    slices[s].buffers[b].state = FILLED & queues[s].merge_count < MERGE_DEPTH
  ==>
  var r : request_t;
  begin
    r.kind := MERGED;
    r.tag := s * BUFFERS + b;
    r.data := slices[s].buffers[b].data;
    push_merge(s, r);
    slices[s].buffers[b].state := FREE;
    undefine slices[s].buffers[b].mask;
    undefine slices[s].buffers[b].data;
  end;
end;

-- One clock cycle of the top and the host
-- The host may hold either ready low in any cycle and may answer any accepted read.
-- Both arbiters grant whenever they have a candidate and a free output stage.

ruleset write_ready : boolean; read_ready : boolean;
        write_choice : 0..2*SLICES; read_choice : 0..SLICES;
        response : 0..SLICES*BUFFERS; read_first : boolean do
  rule "cycle"
    (write_choice = 0
       -> !(write_stage_free(write_ready) & any_write_candidate()))
    & (write_choice != 0
       -> write_stage_free(write_ready) & write_candidate(write_choice))
    & (read_choice = 0
       -> !((!read_stage.valid | read_ready) & any_read_candidate(write_choice != 0)))
    & (read_choice != 0
       -> (!read_stage.valid | read_ready) & read_candidate(read_choice, write_choice != 0))
    & (response != 0 -> !held.valid & pending[response-1].valid)
    & (read_first -> write_stage.valid & write_ready & read_stage.valid & read_ready)
  ==>
  var
    granted_write : request_t;
    granted_tag : tag_t;
    s : slice_t;
    write_accepted : boolean;
    read_accepted : boolean;
    response_tag : tag_t;
    response_data : line_t;
  begin
    write_accepted := write_stage.valid & write_ready;
    read_accepted := read_stage.valid & read_ready;

    -- Pick the grants from the state at the start of the cycle
    if write_choice != 0 then
      s := (write_choice - 1) / 2;
      if (write_choice - 1) % 2 = 0 then
        granted_write := queues[s].merge[0];
        pop_merge(s);
      else
        granted_write := queues[s].ordered[0];
        pop_ordered(s);
      endif;
    endif;
    if read_choice != 0 then
      s := read_choice - 1;
      granted_tag := queues[s].ordered[0].tag;
      pop_ordered(s);
    endif;

    -- Responses to reads accepted in earlier cycles
    if held.valid then
      response_tag := held.tag;
      response_data := held.data;
      held.valid := false;
      undefine held.tag;
      undefine held.data;
      respond(response_tag, response_data);
    elsif response != 0 then
      response_tag := response - 1;
      response_data := pending[response_tag].data;
      pending[response_tag].valid := false;
      undefine pending[response_tag].data;
      respond(response_tag, response_data);
    endif;

    -- The contract leaves the order of one cycle's read and write of a line open,
    -- so the host may take either first.
    if read_accepted & read_first then
      host_read(read_stage.tag);
    endif;
    if write_accepted then
      host_write(write_stage.request);
      write_stage.valid := false;
      undefine write_stage.request;
    endif;
    if read_accepted & !read_first then
      host_read(read_stage.tag);
    endif;
    if read_accepted then
      read_stage.valid := false;
      undefine read_stage.tag;
    endif;

    -- Load the output stages
    if write_choice != 0 then
      write_stage.valid := true;
      write_stage.request := granted_write;
    endif;
    if read_choice != 0 then
      read_stage.valid := true;
      read_stage.tag := granted_tag;
      locked[granted_tag] := true;
      outstanding[granted_tag] := true;
    endif;
  end;
end;

-- Reset of the engine and the host with a read outstanding
-- The host may keep one accepted read's response at its output and present it in
-- the first cycle after reset.

ruleset keep : 0..SLICES*BUFFERS do
  rule "reset"
    RESET & !was_reset
    & (exists t : tag_t do outstanding[t] end)
    & (keep != 0 -> pending[keep-1].valid)
  ==>
  begin
    was_reset := true;
    for s : slice_t do
      for b : buffer_t do
        slices[s].buffers[b].state := FREE;
        undefine slices[s].buffers[b].mask;
        undefine slices[s].buffers[b].data;
      endfor;
      undefine queues[s].ordered;
      queues[s].ordered_count := 0;
      undefine queues[s].merge;
      queues[s].merge_count := 0;
      for b : byte_t do
        last[s][b] := 0;
      endfor;
    endfor;
    write_stage.valid := false;
    undefine write_stage.request;
    read_stage.valid := false;
    undefine read_stage.tag;
    if keep != 0 then
      held.valid := true;
      held.tag := keep - 1;
      held.data := pending[keep-1].data;
    endif;
    for t : tag_t do
      locked[t] := false;
      outstanding[t] := false;
      pending[t].valid := false;
      undefine pending[t].data;
    endfor;
    stray := false;
    base := memory;
  end;
end;

-- Properties

function quiet() : boolean;
begin
  return (forall s : slice_t do
            slices[s].version = WRITES
            & queues[s].ordered_count = 0
            & queues[s].merge_count = 0
            & (forall b : buffer_t do slices[s].buffers[b].state = FREE end)
          end)
       & !write_stage.valid
       & !read_stage.valid
       & !held.valid
       & (forall t : tag_t do !pending[t].valid & !locked[t] & !outstanding[t] end);
end;

function byte_holds_last(i : byte_t) : boolean;
begin
  if forall s : slice_t do last[s][i] = 0 end then
    return memory[i] = base[i];
  endif;
  return exists s : slice_t do last[s][i] != 0 & memory[i] = last[s][i] end;
end;

invariant "lost update: final memory misses a last write"
  quiet() -> forall i : byte_t do byte_holds_last(i) end;

-- Only with both read guards, since without them this state is the start of the lost update.
-- With two lock tables the stages stand for the two engines' host ports, which may hold a
-- read and a write of the line together.
invariant "output stages hold a read and a write of the line"
  (GUARD_STAGE & GUARD_GRANT & LOCK_TABLES = 1) -> !(write_stage.valid & read_stage.valid);

invariant "lock table holds the line twice"
  forall t : tag_t do
    forall u : tag_t do
      (locked[t] & locked[u] & table_of(slice_of(t)) = table_of(slice_of(u))) -> t = u
    end
  end;

liveness "every request is eventually accepted"
  quiet();

-- Cases that the run must reach

cover "read waits behind a write in the output stage"
  write_stage.valid & !read_stage.valid
  & (exists s : slice_t do ordered_head_is(s, READ) & !line_locked(s) end);

cover "ordered write waits on a locked line"
  exists s : slice_t do ordered_head_is(s, WRITE) & line_locked(s) end;

cover "read waits on its own tag entry"
  exists s : slice_t do
    ordered_head_is(s, READ) & locked[queues[s].ordered[0].tag]
  end;

cover "read waits on a locked line"
  exists s : slice_t do ordered_head_is(s, READ) & line_locked(s) end;

cover "both slices hold a merge buffer"
  forall s : slice_t do
    exists b : buffer_t do slices[s].buffers[b].state != FREE end
  end;

cover "merged write in the output stage with a read waiting"
  write_stage.valid & write_stage.request.kind = MERGED
  & (exists s : slice_t do ordered_head_is(s, READ) end);

cover "response held through reset"
  held.valid;

cover "stray response dropped"
  stray;
