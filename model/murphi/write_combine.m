-- Write-combining pipeline of one slice, cycle by cycle

const
  LINES : 3;
  SLOTS : 2;
  BUFFERS : 2;
  WRITES : 5;
  ORDERED_DEPTH : 1;

  -- A full line that leaves in the cycle in which its lookup hits must not also
  -- reload its older copy, or it stays open and leaves a second time. The RTL
  -- reloads it, which this switch reproduces.
  FULL_RELOAD : false;

type
  line_t : 0..LINES-1;
  slot_t : 0..SLOTS-1;
  half_t : 0..1;
  buffer_t : 0..BUFFERS-1;
  count_t : 0..WRITES;

  -- Every accepted half-line writes one byte, its half of the line, with its own
  -- number. 0 is the host's data before any write.
  value_t : 0..WRITES;
  data_t : array [half_t] of value_t;
  mask_t : array [half_t] of boolean;

  half_line_t : record
    valid : boolean;
    line : line_t;
    half : half_t;
    value : value_t;
  end;

  open_line_t : record
    valid : boolean;
    full : boolean;
    line : line_t;
    mask : mask_t;
    data : data_t;
  end;

  -- Tags and masks share their read and write addresses, the data macro has its own
  slot_copy_t : record
    tag : line_t;
    mask : mask_t;
    data : data_t;
  end;

  -- Slot read data, one register in the macro and one in the wrapper
  fetch_t : record
    valid : boolean;
    copy : slot_copy_t;
  end;

  -- Slot access as registered for the macros, a cycle after its decision
  access_t : record
    read : boolean;
    write : boolean;
    slot : slot_t;
  end;

  lookup_t : enum { LOOKUP_FREE, LOOKUP_ISSUE, LOOKUP_SENT, LOOKUP_WAIT, LOOKUP_READY, LOOKUP_OTHER };
  sweep_t : enum { SWEEP_IDLE, SWEEP_SENT, SWEEP_WAIT, SWEEP_READY };

  merge_buffer_t : record
    busy : boolean;
    got : mask_t;
    line : line_t;
    mask : mask_t;
    data : data_t;
  end;

  leave_t : record
    active : boolean;
    index : buffer_t;
    high : boolean;
  end;

  request_t : record
    read : boolean;
    line : line_t;
    tag : buffer_t;
    data : data_t;
  end;

  host_read_t : record
    valid : boolean;
    data : data_t;
  end;

  response_t : record
    active : boolean;
    tag : buffer_t;
  end;

var
  -- Packer and sequencer
  offer : half_line_t;
  written : count_t;
  flush_request : boolean;
  middle_flushes : 0..1;
  last_flush_done : boolean;

  -- Input stage, skid and the flags registered with the input stage
  skid : half_line_t;
  input : half_line_t;
  input_same_line : boolean;
  input_slot_valid : boolean;

  -- Open line and its lookup, slots, slot access and read port
  open : open_line_t;
  lookup : lookup_t;
  slot_valid : array [slot_t] of boolean;
  slot_tag : array [slot_t] of line_t;
  slot_mask : array [slot_t] of mask_t;
  slot_data : array [slot_t] of data_t;
  access : access_t;
  parked : slot_copy_t;
  fetch : fetch_t;
  port : slot_copy_t;

  -- Flush sweep and its registered search
  sweep : sweep_t;
  sweep_any : boolean;
  sweep_next : slot_t;
  sweep_stale : boolean;

  -- Merge buffers and their merge stream
  buffers : array [buffer_t] of merge_buffer_t;
  leave : leave_t;

  -- Flush
  flush_busy : boolean;
  flush_armed : boolean;
  flush_done : boolean;

  -- Ordered stream as far as the top, the top's lock table and the host
  -- A line that the host has taken still holds the register to the end of the
  -- next cycle, as its last beat leaves.
  ordered : array [0..ORDERED_DEPTH-1] of request_t;
  ordered_count : 0..ORDERED_DEPTH;
  ordered_sent : boolean;
  locked : array [buffer_t] of boolean;
  locked_line : array [buffer_t] of line_t;
  pending : array [buffer_t] of host_read_t;
  response : response_t;
  memory : array [line_t] of data_t;

  -- Last value written to each byte
  last : array [line_t] of data_t;

function slot_of(l : line_t) : slot_t;
begin
  return l % SLOTS;
end;

function mask_of(h : half_t) : mask_t;
var m : mask_t;
begin
  for i : half_t do
    m[i] := i = h;
  endfor;
  return m;
end;

function all_set(m : mask_t) : boolean;
begin
  return forall i : half_t do m[i] end;
end;

function first_free() : buffer_t;
var f : buffer_t;
begin
  f := 0;
  for i := BUFFERS-1 to 0 by -1 do
    if !buffers[i].busy then
      f := i;
    endif;
  endfor;
  return f;
end;

function first_valid_slot(v : array [slot_t] of boolean) : slot_t;
var f : slot_t;
begin
  f := 0;
  for i := SLOTS-1 to 0 by -1 do
    if v[i] then
      f := i;
    endif;
  endfor;
  return f;
end;

function line_locked(l : line_t) : boolean;
begin
  return exists b : buffer_t do locked[b] & locked_line[b] = l end;
end;

-- Host: a byte only ever moves to a later write of itself

procedure host_write(l : line_t; m : mask_t; d : data_t);
begin
  for i : half_t do
    if m[i] then
      assert d[i] > memory[l][i] "byte overwritten by an older or repeated write";
    else
      assert d[i] = memory[l][i] "lost update: merged write changes a byte it did not write";
    endif;
  endfor;
  memory[l] := d;
end;

procedure push_ordered(r : request_t);
begin
  ordered[ordered_count] := r;
  ordered_count := ordered_count + 1;
end;

procedure pop_ordered();
begin
  for i : 0..ORDERED_DEPTH-1 do
    if i < ordered_count - 1 then
      ordered[i] := ordered[i+1];
    endif;
  endfor;
  undefine ordered[ORDERED_DEPTH-1];
  ordered_count := ordered_count - 1;
end;

procedure clear_half_line(var h : half_line_t);
begin
  h.valid := false;
  undefine h.line;
  undefine h.half;
  undefine h.value;
end;

startstate "reset"
begin
  clear_half_line(offer);
  written := 0;
  flush_request := false;
  middle_flushes := 0;
  last_flush_done := false;

  clear_half_line(skid);
  clear_half_line(input);
  undefine input_same_line;
  undefine input_slot_valid;

  open.valid := false;
  open.full := false;
  undefine open.line;
  undefine open.mask;
  undefine open.data;
  lookup := LOOKUP_FREE;
  for s : slot_t do
    slot_valid[s] := false;
  endfor;
  undefine slot_tag;
  undefine slot_mask;
  undefine slot_data;
  access.read := false;
  access.write := false;
  undefine access.slot;
  undefine parked;
  fetch.valid := false;
  undefine fetch.copy;
  undefine port;
  sweep := SWEEP_IDLE;
  sweep_any := false;
  undefine sweep_next;
  sweep_stale := false;

  for b : buffer_t do
    buffers[b].busy := false;
    undefine buffers[b].got;
    undefine buffers[b].line;
    undefine buffers[b].mask;
    undefine buffers[b].data;
    locked[b] := false;
    undefine locked_line[b];
    pending[b].valid := false;
    undefine pending[b].data;
  endfor;
  leave.active := false;
  undefine leave.index;
  undefine leave.high;

  flush_busy := false;
  flush_armed := true;
  flush_done := false;

  undefine ordered;
  ordered_count := 0;
  ordered_sent := false;
  response.active := false;
  undefine response.tag;
  for l : line_t do
    for i : half_t do
      memory[l][i] := 0;
      last[l][i] := 0;
    endfor;
  endfor;
end;

-- Packer: offers the next half-line of any line and holds it until taken

ruleset l : line_t; h : half_t do
  rule "packer offers a half-line"
    !offer.valid & written < WRITES & !flush_request
  ==>
  begin
    offer.valid := true;
    offer.line := l;
    offer.half := h;
    offer.value := written + 1;
  end;
end;

-- Sequencer: a flush between messages, and one at the end

rule "sequencer raises a flush"
  !offer.valid & !flush_request
  & ((written < WRITES & middle_flushes = 0)
     | (written = WRITES & !last_flush_done))
==>
begin
  flush_request := true;
  if written < WRITES then
    middle_flushes := 1;
  endif;
end;

-- Host: takes the ordered stream's register unless its line is locked

rule "host takes an ordered read"
  ordered_count > 0 & !ordered_sent & ordered[0].read
  & !line_locked(ordered[0].line) & !locked[ordered[0].tag]
==>
begin
  assert !pending[ordered[0].tag].valid "host holds two reads with one tag";
  locked[ordered[0].tag] := true;
  locked_line[ordered[0].tag] := ordered[0].line;
  pending[ordered[0].tag].valid := true;
  pending[ordered[0].tag].data := memory[ordered[0].line];
  ordered_sent := true;
end;

rule "host takes an ordered write"
  ordered_count > 0 & !ordered_sent & !ordered[0].read & !line_locked(ordered[0].line)
==>
var m : mask_t;
begin
  for i : half_t do
    m[i] := true;
  endfor;
  host_write(ordered[0].line, m, ordered[0].data);
  undefine ordered[0].data;
  ordered_sent := true;
end;

-- One clock cycle of the write-combining buffer
-- The host may hold the merge stream's ready low in any cycle and starts a
-- response of two beats, low half first, whenever it likes.

ruleset merge_ready : boolean; answer : 0..BUFFERS do
  rule "cycle"
    (merge_ready -> leave.active)
    & (answer != 0 -> !response.active & pending[answer-1].valid)
  ==>
  var
    hl_ready : boolean;
    hl_fire : boolean;
    input_slot : slot_t;
    open_slot : slot_t;
    open_partial : boolean;
    tag_match : boolean;
    lookup_hit : boolean;
    lookup_done : boolean;
    slot_held : boolean;
    merge_now : boolean;
    new_line : boolean;
    free_any : boolean;
    all_free : boolean;
    free_index : buffer_t;
    leave_asked : boolean;
    write_want : boolean;
    evict_want : boolean;
    sweep_want : boolean;
    ord_ready : boolean;
    leave_full : boolean;
    park_free : boolean;
    park_evict : boolean;
    park : boolean;
    sweep_evict : boolean;
    alloc : boolean;
    promote : boolean;
    input_take : boolean;
    reload : boolean;
    read_promote : boolean;
    read_issue : boolean;
    read_sweep : boolean;
    read_now : boolean;
    port_slot : slot_t;
    flush_finish : boolean;
    open_load : boolean;
    open_mask_next : mask_t;
    in_load : boolean;
    in_next : half_line_t;
    leave_done : boolean;
    merged_any : boolean;
    merged_index : buffer_t;
    request : request_t;
    beat_valid : boolean;
    beat_tag : buffer_t;
    beat_high : half_t;
    beat_data : value_t;
    old_open : open_line_t;
    old_input : half_line_t;
    old_slot_valid : array [slot_t] of boolean;
    old_request : boolean;
  begin
    -- Input stage and skid
    hl_ready := !skid.valid & !flush_busy;
    hl_fire := offer.valid & hl_ready;
    if input.valid then
      input_slot := slot_of(input.line);
    endif;

    -- Open line and its lookup
    open_partial := open.valid & !open.full;
    if open.valid then
      open_slot := slot_of(open.line);
    endif;
    tag_match := lookup = LOOKUP_READY & port.tag = open.line;
    lookup_hit := lookup = LOOKUP_READY & tag_match;
    lookup_done := lookup = LOOKUP_FREE | lookup = LOOKUP_OTHER | lookup = LOOKUP_READY;

    merge_now := input.valid & open.valid & input_same_line & !open.full;
    new_line := input.valid & !(open.valid & input_same_line & !open.full);

    -- Merge buffer state
    free_any := exists b : buffer_t do !buffers[b].busy end;
    all_free := forall b : buffer_t do !buffers[b].busy end;
    free_index := first_free();

    -- Leaving the open line
    -- The ordered register takes a line only when it is empty.
    ord_ready := ordered_count = 0;
    leave_asked := new_line | (flush_busy & !input.valid);
    write_want := open.valid & open.full & lookup_done;
    evict_want := open_partial & lookup = LOOKUP_OTHER & leave_asked & free_any;
    sweep_want := sweep = SWEEP_READY & free_any;
    leave_full := write_want & ord_ready;
    park_free := open_partial & lookup = LOOKUP_FREE & leave_asked;
    park_evict := evict_want & ord_ready;
    park := park_free | park_evict;
    sweep_evict := sweep_want & ord_ready;
    alloc := park_evict | sweep_evict;
    promote := new_line & (!open.valid | leave_full | park);
    input_take := merge_now | promote;
    reload := lookup_hit & !promote & (FULL_RELOAD | !leave_full);

    if input.valid then
      slot_held := (input_slot_valid & !(lookup_hit & input_slot = open_slot))
                   | (park & input_slot = open_slot);
    endif;

    -- Slot accesses, decided here at an address from flops
    read_promote := promote & input_slot_valid & !park;
    read_issue := lookup = LOOKUP_ISSUE;
    read_sweep := flush_busy & !input.valid & !open.valid & !sweep_stale
                  & sweep_any & sweep = SWEEP_IDLE;
    read_now := read_promote | read_issue | read_sweep;
    if read_now | park then
      if open_partial then
        port_slot := open_slot;
      elsif input.valid then
        port_slot := input_slot;
      else
        port_slot := sweep_next;
      endif;
    endif;

    assert !(park & read_now) "slot read and slot write in one cycle";
    assert (write_want ? 1 : 0) + (evict_want ? 1 : 0) + (sweep_want ? 1 : 0) <= 1
      "two pushes to the ordered stream in one cycle";
    assert !(lookup = LOOKUP_READY & open.valid) | slot_valid[open_slot]
      "lookup returns on an empty slot";

    flush_finish := flush_busy & !input.valid & !open.valid & !sweep_stale & !sweep_any
                    & sweep = SWEEP_IDLE & all_free & ordered_count = 0;

    -- Merge stream, two beats a line
    leave_done := leave.active & merge_ready & leave.high;
    merged_any := exists b : buffer_t do
                    buffers[b].busy & all_set(buffers[b].got)
                  end;
    merged_index := 0;
    for i := BUFFERS-1 to 0 by -1 do
      if buffers[i].busy & all_set(buffers[i].got) then
        merged_index := i;
      endif;
    endfor;

    -- Response beat of this cycle
    beat_valid := false;
    if response.active then
      beat_valid := true;
      beat_tag := response.tag;
      beat_high := 1;
    elsif answer != 0 then
      beat_valid := true;
      beat_tag := answer - 1;
      beat_high := 0;
    endif;
    if beat_valid then
      beat_data := pending[beat_tag].data[beat_high];
    endif;

    -- Registers from here on, each from the state at the start of the cycle
    old_open := open;
    old_input := input;
    old_slot_valid := slot_valid;
    old_request := flush_request;

    -- Ordered register: a taken line leaves it, a new one enters when it was empty
    if ordered_sent then
      pop_ordered();
      ordered_sent := false;
    endif;
    if write_want | evict_want | sweep_want then
      if ord_ready then
        if write_want then
          request.read := false;
          request.line := old_open.line;
          undefine request.tag;
          request.data := old_open.data;
        else
          request.read := true;
          request.line := port.tag;
          request.tag := free_index;
          undefine request.data;
        endif;
        push_ordered(request);
      endif;
    endif;

    -- Merge buffer allocation from the slot read data
    if alloc then
      buffers[free_index].busy := true;
      for i : half_t do
        buffers[free_index].got[i] := false;
      endfor;
      buffers[free_index].line := port.tag;
      buffers[free_index].mask := port.mask;
      buffers[free_index].data := port.data;
    endif;

    -- Macros: last cycle's registered access, then the macro's output register
    -- and the wrapper's
    if fetch.valid then
      port := fetch.copy;
    endif;
    fetch.valid := access.read;
    if access.read then
      fetch.copy.tag := slot_tag[access.slot];
      fetch.copy.mask := slot_mask[access.slot];
      fetch.copy.data := slot_data[access.slot];
    else
      undefine fetch.copy;
    endif;
    if access.write then
      slot_tag[access.slot] := parked.tag;
      slot_mask[access.slot] := parked.mask;
      slot_data[access.slot] := parked.data;
    endif;

    -- This cycle's access, and the parked line copied as it parks
    access.read := read_now;
    access.write := park;
    if read_now | park then
      access.slot := port_slot;
    else
      undefine access.slot;
    endif;
    if park then
      parked.tag := old_open.line;
      parked.mask := old_open.mask;
      parked.data := old_open.data;
    else
      undefine parked;
    endif;

    -- Slot valid bits
    -- A swept slot is cleared as its read is decided, and its contents stay in
    -- the macro until that read has been made.
    for s : slot_t do
      if park & open_slot = s then
        slot_valid[s] := true;
      elsif lookup_hit & open_slot = s then
        slot_valid[s] := false;
      elsif read_sweep & sweep_next = s then
        slot_valid[s] := false;
      endif;
      if !slot_valid[s] & !(access.read & access.slot = s) then
        undefine slot_tag[s];
        undefine slot_mask[s];
        undefine slot_data[s];
      endif;
    endfor;

    -- Lookup of the open line
    if promote then
      if !slot_held then
        lookup := LOOKUP_FREE;
      elsif park then
        lookup := LOOKUP_ISSUE;
      else
        lookup := LOOKUP_SENT;
      endif;
    elsif read_issue then
      lookup := LOOKUP_SENT;
    elsif lookup = LOOKUP_SENT then
      lookup := LOOKUP_WAIT;
    elsif lookup = LOOKUP_WAIT then
      lookup := LOOKUP_READY;
    elsif lookup = LOOKUP_READY then
      if tag_match then
        lookup := LOOKUP_FREE;
      else
        lookup := LOOKUP_OTHER;
      endif;
    endif;

    -- Flush sweep
    if read_sweep then
      sweep := SWEEP_SENT;
    elsif sweep = SWEEP_SENT then
      sweep := SWEEP_WAIT;
    elsif sweep = SWEEP_WAIT then
      sweep := SWEEP_READY;
    elsif sweep_evict then
      sweep := SWEEP_IDLE;
    endif;

    -- Open line
    open_load := merge_now | promote | reload;
    if open_load then
      for i : half_t do
        if promote then
          open_mask_next[i] := i = old_input.half;
        else
          open_mask_next[i] := old_open.mask[i]
                               | (merge_now & i = old_input.half)
                               | (reload & port.mask[i]);
        endif;
      endfor;
      open.valid := true;
      open.full := !promote & all_set(open_mask_next);
      if promote then
        open.line := old_input.line;
      endif;
      open.mask := open_mask_next;
      for i : half_t do
        if input_take & i = old_input.half then
          open.data[i] := old_input.value;
        elsif lookup_hit & !old_open.mask[i] & port.mask[i] then
          open.data[i] := port.data[i];
        elsif !open_mask_next[i] then
          undefine open.data[i];
        endif;
      endfor;
    elsif leave_full | park then
      open.valid := false;
      open.full := false;
      undefine open.line;
      undefine open.mask;
      undefine open.data;
    endif;

    -- Input stage, with its flags against the open line and slots as they
    -- will be in the next cycle
    in_load := !old_input.valid | input_take;
    if in_load then
      if skid.valid then
        in_next := skid;
      elsif hl_fire then
        in_next := offer;
      else
        clear_half_line(in_next);
      endif;
      input := in_next;
      clear_half_line(skid);
      if in_next.valid then
        if promote then
          input_same_line := in_next.line = old_input.line;
        elsif old_open.valid then
          input_same_line := in_next.line = old_open.line;
        else
          -- The RTL compares with a stale open line address here, which
          -- open_valid masks
          input_same_line := false;
        endif;
        if park & slot_of(in_next.line) = open_slot then
          input_slot_valid := true;
        elsif lookup_hit & slot_of(in_next.line) = open_slot then
          input_slot_valid := false;
        else
          input_slot_valid := old_slot_valid[slot_of(in_next.line)];
        endif;
      else
        undefine input_same_line;
        undefine input_slot_valid;
      endif;
    else
      if hl_fire then
        skid := offer;
      endif;
      if lookup_hit & input_slot = open_slot then
        input_slot_valid := false;
      endif;
    endif;
    if hl_fire then
      last[offer.line][offer.half] := offer.value;
      written := written + 1;
      clear_half_line(offer);
    endif;

    -- Slot read data that no lookup or sweep waits for is dead
    if !((open.valid & lookup = LOOKUP_WAIT) | sweep = SWEEP_WAIT) then
      undefine fetch.copy;
    endif;
    if !((open.valid & (lookup = LOOKUP_READY | lookup = LOOKUP_OTHER))
         | sweep = SWEEP_READY) then
      undefine port;
    endif;

    -- Merge buffers: response merge and leaving
    if beat_valid then
      assert buffers[beat_tag].busy & !buffers[beat_tag].got[beat_high]
        "response beat for a buffer that is not waiting for it";
      if !buffers[beat_tag].mask[beat_high] then
        buffers[beat_tag].data[beat_high] := beat_data;
      endif;
      buffers[beat_tag].got[beat_high] := true;
    endif;
    if leave.active then
      if merge_ready then
        leave.active := !leave.high;
        leave.high := !leave.high;
      endif;
    elsif merged_any then
      leave.active := true;
      leave.index := merged_index;
      leave.high := false;
    endif;
    if leave_done then
      host_write(buffers[leave.index].line, buffers[leave.index].mask, buffers[leave.index].data);
      assert locked[leave.index] "merged write without a lock entry";
      locked[leave.index] := false;
      undefine locked_line[leave.index];
      buffers[leave.index].busy := false;
      undefine buffers[leave.index].got;
      undefine buffers[leave.index].line;
      undefine buffers[leave.index].mask;
      undefine buffers[leave.index].data;
      undefine leave.index;
      undefine leave.high;
    endif;

    -- Host response beats
    if response.active then
      response.active := false;
      pending[response.tag].valid := false;
      undefine pending[response.tag].data;
      undefine response.tag;
    elsif answer != 0 then
      response.active := true;
      response.tag := answer - 1;
    endif;

    -- Flush
    if flush_done then
      flush_request := false;
      if written = WRITES then
        last_flush_done := true;
      endif;
    endif;
    flush_done := flush_finish;
    if flush_finish then
      flush_busy := false;
      flush_armed := false;
    elsif old_request & flush_armed then
      flush_busy := true;
    elsif !old_request then
      flush_armed := true;
    endif;

    -- Sweep search, registered a cycle behind the valid bits. Only a flush
    -- reads it, so it is kept only while one is taken.
    if flush_busy then
      sweep_any := exists s : slot_t do old_slot_valid[s] end;
      if sweep_any then
        sweep_next := first_valid_slot(old_slot_valid);
      else
        undefine sweep_next;
      endif;
      sweep_stale := park | lookup_hit;
    else
      sweep_any := false;
      undefine sweep_next;
      sweep_stale := false;
    endif;
  end;
end;

-- Properties

function lookup_done_now() : boolean;
begin
  return lookup = LOOKUP_FREE | lookup = LOOKUP_OTHER | lookup = LOOKUP_READY;
end;

function holds(v : value_t) : 0..16;
var n : 0..16;
begin
  n := 0;
  if skid.valid & skid.value = v then n := n + 1; endif;
  if input.valid & input.value = v then n := n + 1; endif;
  if open.valid then
    for i : half_t do
      if open.mask[i] & open.data[i] = v then n := n + 1; endif;
    endfor;
  endif;
  -- A slot that is about to be written holds its parked copy, not its old contents
  if access.write then
    for i : half_t do
      if parked.mask[i] & parked.data[i] = v then n := n + 1; endif;
    endfor;
  endif;
  for s : slot_t do
    if slot_valid[s] & !(access.write & access.slot = s) then
      for i : half_t do
        if slot_mask[s][i] & slot_data[s][i] = v then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  for b : buffer_t do
    if buffers[b].busy then
      for i : half_t do
        if buffers[b].mask[i] & buffers[b].data[i] = v then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  for q : 0..ORDERED_DEPTH-1 do
    if q < ordered_count & !(q = 0 & ordered_sent) then
      if !ordered[q].read then
        for i : half_t do
          if ordered[q].data[i] = v then n := n + 1; endif;
        endfor;
      endif;
    endif;
  endfor;
  return n;
end;

function quiet() : boolean;
begin
  return written = WRITES & last_flush_done & !flush_request & !flush_busy & !flush_done
       & !offer.valid & !skid.valid & !input.valid & !open.valid
       & sweep = SWEEP_IDLE & !leave.active & !response.active
       & !access.write & ordered_count = 0
       & (forall s : slot_t do !slot_valid[s] end)
       & (forall b : buffer_t do !buffers[b].busy & !locked[b] & !pending[b].valid end);
end;

invariant "written byte held twice"
  forall v : 1..WRITES do holds(v) <= 1 end;

invariant "input stage flags disagree with the open line and slots"
  input.valid ->
    (input_slot_valid = slot_valid[slot_of(input.line)]
     & (open.valid -> input_same_line = (input.line = open.line)));

invariant "lost write: host memory misses a last write after the flush"
  quiet() -> forall l : line_t do
               forall i : half_t do memory[l][i] = last[l][i] end
             end;

liveness "every write reaches the host"
  quiet();

-- Cases that the run must reach

cover "back-to-back halves fill the open line"
  open.valid & open.full & lookup = LOOKUP_FREE;

cover "open line reloads its older copy"
  open.valid & lookup = LOOKUP_READY & port.tag = open.line & !open.full;

cover "full line drops its older copy"
  open.valid & open.full & lookup = LOOKUP_READY & port.tag = open.line;

cover "lookup issued a cycle late behind a park"
  open.valid & lookup = LOOKUP_ISSUE;

cover "eviction waits for a free merge buffer"
  open.valid & !open.full & lookup = LOOKUP_OTHER & input.valid
  & (forall b : buffer_t do buffers[b].busy end);

cover "flush sweep evicts a slot"
  sweep = SWEEP_READY;

cover "flush sweep waits out a stale search"
  flush_busy & sweep = SWEEP_IDLE & sweep_stale & !input.valid & !open.valid;

cover "full line waits for the ordered register to empty"
  open.valid & open.full & lookup_done_now() & ordered_count > 0;

cover "response merges while the other buffer leaves"
  response.active & leave.active & leave.index != response.tag;

cover "a line in a merge buffer and again in the open line"
  open.valid & exists b : buffer_t do buffers[b].busy & buffers[b].line = open.line end;
