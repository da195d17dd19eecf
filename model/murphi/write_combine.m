-- Write-combining pipeline of one slice, cycle by cycle

const
  LINES : 3;
  SLOTS : 2;
  BUFFERS : 2;
  WRITES : 5;
  ORDERED_DEPTH : 1;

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

  lookup_t : record
    wait : boolean;
    ready : boolean;
    sweep : boolean;
    slot : slot_t;
    copy : slot_copy_t;
  end;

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
  input_same_slot : boolean;
  input_slot_valid : boolean;

  -- Open line, slots and lookup
  open : open_line_t;
  slot_valid : array [slot_t] of boolean;
  slot_tag : array [slot_t] of line_t;
  slot_mask : array [slot_t] of mask_t;
  slot_data : array [slot_t] of data_t;
  lookup : lookup_t;

  -- Merge buffers and their merge stream
  buffers : array [buffer_t] of merge_buffer_t;
  leave : leave_t;

  -- Flush
  flush_busy : boolean;
  flush_armed : boolean;
  flush_done : boolean;

  -- Ordered stream as far as the top, the top's lock table and the host
  ordered : array [0..ORDERED_DEPTH-1] of request_t;
  ordered_count : 0..ORDERED_DEPTH;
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

function first_valid_slot() : slot_t;
var f : slot_t;
begin
  f := 0;
  for i := SLOTS-1 to 0 by -1 do
    if slot_valid[i] then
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
  undefine input_same_slot;
  undefine input_slot_valid;

  open.valid := false;
  open.full := false;
  undefine open.line;
  undefine open.mask;
  undefine open.data;
  for s : slot_t do
    slot_valid[s] := false;
  endfor;
  undefine slot_tag;
  undefine slot_mask;
  undefine slot_data;
  lookup.wait := false;
  lookup.ready := false;
  undefine lookup.sweep;
  undefine lookup.slot;
  undefine lookup.copy;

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

-- Host: takes the head of the ordered stream unless its line is locked

rule "host takes an ordered read"
  ordered_count > 0 & ordered[0].read
  & !line_locked(ordered[0].line) & !locked[ordered[0].tag]
==>
begin
  assert !pending[ordered[0].tag].valid "host holds two reads with one tag";
  locked[ordered[0].tag] := true;
  locked_line[ordered[0].tag] := ordered[0].line;
  pending[ordered[0].tag].valid := true;
  pending[ordered[0].tag].data := memory[ordered[0].line];
  pop_ordered();
end;

rule "host takes an ordered write"
  ordered_count > 0 & !ordered[0].read & !line_locked(ordered[0].line)
==>
var m : mask_t;
begin
  for i : half_t do
    m[i] := true;
  endfor;
  host_write(ordered[0].line, m, ordered[0].data);
  pop_ordered();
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
    in_load : boolean;
    in_next : half_line_t;
    open_partial : boolean;
    same_line : boolean;
    tag_hit : boolean;
    merge_now : boolean;
    new_line : boolean;
    slot_clash : boolean;
    free_any : boolean;
    all_free : boolean;
    free_index : buffer_t;
    write_want : boolean;
    evict_input_want : boolean;
    evict_sweep_want : boolean;
    ord_valid : boolean;
    ord_ready : boolean;
    open_leave : boolean;
    open_vacant : boolean;
    promote_empty : boolean;
    promote_reload : boolean;
    promote_evict : boolean;
    promote : boolean;
    input_take : boolean;
    retire_input : boolean;
    retire_flush : boolean;
    park : boolean;
    sweep_evict : boolean;
    slot_clear : boolean;
    alloc : boolean;
    read_input : boolean;
    read_sweep : boolean;
    read_now : boolean;
    read_slot : slot_t;
    read_side : boolean;
    data_slot : slot_t;
    sweep_any : boolean;
    flush_finish : boolean;
    open_load : boolean;
    open_mask_next : mask_t;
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
    old_lookup : lookup_t;
    old_slot_valid : array [slot_t] of boolean;
    old_request : boolean;
  begin
    -- Input stage and skid
    hl_ready := !skid.valid & !flush_busy;
    hl_fire := offer.valid & hl_ready;

    -- Line status
    open_partial := open.valid & !open.full;
    same_line := open.valid & input.valid & input_same_line;
    tag_hit := input.valid & lookup.ready & lookup.copy.tag = input.line;
    merge_now := input.valid & same_line & !open.full;
    new_line := input.valid & !(same_line & !open.full);
    slot_clash := new_line & open_partial & input_same_slot;

    -- Merge buffer state
    free_any := exists b : buffer_t do !buffers[b].busy end;
    all_free := forall b : buffer_t do !buffers[b].busy end;
    free_index := first_free();

    -- Ordered stream, a full open line ahead of an eviction read
    ord_ready := ordered_count < ORDERED_DEPTH;
    write_want := open.valid & open.full;
    evict_input_want := new_line & !slot_clash & lookup.ready & !lookup.sweep
                        & !tag_hit & free_any & !write_want;
    evict_sweep_want := lookup.ready & lookup.sweep & free_any & !write_want;
    ord_valid := write_want | evict_input_want | evict_sweep_want;
    open_leave := write_want & ord_ready;

    -- Moving the input stage into the open line
    open_vacant := !open.valid | open_partial | open_leave;
    promote_empty := new_line & !slot_clash & !input_slot_valid & open_vacant;
    promote_reload := new_line & !slot_clash & lookup.ready & !lookup.sweep
                      & tag_hit & open_vacant;
    promote_evict := evict_input_want & ord_ready;
    promote := promote_empty | promote_reload | promote_evict;
    input_take := merge_now | promote;

    retire_input := new_line & slot_clash;
    retire_flush := flush_busy & !input.valid & open_partial;
    park := retire_input | retire_flush | (promote & open_partial);

    sweep_evict := evict_sweep_want & ord_ready;
    slot_clear := promote_reload | promote_evict;
    alloc := promote_evict | sweep_evict;

    -- Slot reads and the data macro's address
    sweep_any := exists s : slot_t do slot_valid[s] end;
    read_input := new_line & !slot_clash & input_slot_valid
                  & !lookup.wait & !lookup.ready;
    read_sweep := flush_busy & !input.valid & !open.valid & sweep_any
                  & !lookup.wait & !lookup.ready;
    read_now := read_input | read_sweep;
    if input.valid then
      read_slot := slot_of(input.line);
      read_side := !lookup.wait & !lookup.ready & input_slot_valid;
    else
      read_slot := first_valid_slot();
      read_side := !lookup.wait & !lookup.ready & !open.valid;
    endif;
    if read_side then
      data_slot := read_slot;
    elsif open.valid then
      data_slot := slot_of(open.line);
    else
      undefine data_slot;
    endif;

    assert !(read_now & park) "slot read and slot write in one cycle";
    assert !read_now | read_side "slot read while the data address points at the open line's slot";
    assert !park | !read_side | read_slot = slot_of(open.line)
      "slot write while the data address points at the input's slot";

    flush_finish := flush_busy & !input.valid & !open.valid & !sweep_any
                    & !lookup.wait & !lookup.ready & all_free & ordered_count = 0;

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
    old_lookup := lookup;
    old_slot_valid := slot_valid;
    old_request := flush_request;

    -- Ordered stream push
    if ord_valid & ord_ready then
      if write_want then
        request.read := false;
        request.line := old_open.line;
        undefine request.tag;
        request.data := old_open.data;
      else
        request.read := true;
        request.line := old_lookup.copy.tag;
        request.tag := free_index;
        undefine request.data;
      endif;
      push_ordered(request);
    endif;

    -- Slot write of a parked open line
    if park then
      slot_tag[slot_of(old_open.line)] := old_open.line;
      slot_mask[slot_of(old_open.line)] := old_open.mask;
      slot_data[data_slot] := old_open.data;
    endif;

    -- Slot read, data valid two cycles on
    lookup.wait := read_now;
    if old_lookup.wait then
      lookup.ready := true;
    elsif promote | sweep_evict then
      lookup.ready := false;
    endif;
    if read_now then
      lookup.sweep := read_sweep;
      lookup.slot := read_slot;
      assert slot_valid[read_slot] "read of an empty slot";
      lookup.copy.tag := slot_tag[read_slot];
      lookup.copy.mask := slot_mask[read_slot];
      lookup.copy.data := slot_data[data_slot];
    endif;

    -- Slot valid bits
    for s : slot_t do
      if park & slot_of(old_open.line) = s then
        slot_valid[s] := true;
      elsif slot_clear & slot_of(old_input.line) = s then
        slot_valid[s] := false;
      elsif sweep_evict & old_lookup.slot = s then
        slot_valid[s] := false;
      endif;
      if !slot_valid[s] then
        undefine slot_tag[s];
        undefine slot_mask[s];
        undefine slot_data[s];
      endif;
    endfor;

    -- Open line
    open_load := merge_now | promote;
    if open_load then
      for i : half_t do
        if merge_now then
          open_mask_next[i] := old_open.mask[i] | i = old_input.half;
        elsif promote_reload then
          open_mask_next[i] := old_lookup.copy.mask[i] | i = old_input.half;
        else
          open_mask_next[i] := i = old_input.half;
        endif;
      endfor;
      open.valid := true;
      open.full := all_set(open_mask_next);
      open.line := old_input.line;
      open.mask := open_mask_next;
      for i : half_t do
        if i = old_input.half then
          open.data[i] := old_input.value;
        elsif promote_reload & old_lookup.copy.mask[i] then
          open.data[i] := old_lookup.copy.data[i];
        elsif !open_mask_next[i] then
          undefine open.data[i];
        endif;
      endfor;
    elsif open_leave | retire_input | retire_flush then
      open.valid := false;
      open.full := false;
      undefine open.line;
      undefine open.mask;
      undefine open.data;
    endif;

    -- Input stage, with its flags against the open line as it will be next cycle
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
        if open_load then
          input_same_line := in_next.line = old_input.line;
          input_same_slot := slot_of(in_next.line) = slot_of(old_input.line);
        elsif old_open.valid then
          input_same_line := in_next.line = old_open.line;
          input_same_slot := slot_of(in_next.line) = slot_of(old_open.line);
        else
          -- The RTL compares against a stale open line here; it is masked by open_valid
          input_same_line := false;
          input_same_slot := false;
        endif;
        if park & slot_of(in_next.line) = slot_of(old_open.line) then
          input_slot_valid := true;
        elsif slot_clear & slot_of(in_next.line) = slot_of(old_input.line) then
          input_slot_valid := false;
        elsif sweep_evict & slot_of(in_next.line) = old_lookup.slot then
          input_slot_valid := false;
        else
          input_slot_valid := old_slot_valid[slot_of(in_next.line)];
        endif;
      else
        undefine input_same_line;
        undefine input_same_slot;
        undefine input_slot_valid;
      endif;
    elsif hl_fire then
      skid := offer;
    endif;
    if !in_load & park & slot_of(old_input.line) = slot_of(old_open.line) then
      input_slot_valid := true;
    endif;
    if hl_fire then
      last[offer.line][offer.half] := offer.value;
      written := written + 1;
      clear_half_line(offer);
    endif;

    -- Merge buffers: allocation, response merge, leaving
    if alloc then
      buffers[free_index].busy := true;
      for i : half_t do
        buffers[free_index].got[i] := false;
      endfor;
      buffers[free_index].line := old_lookup.copy.tag;
      buffers[free_index].mask := old_lookup.copy.mask;
      buffers[free_index].data := old_lookup.copy.data;
    endif;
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
  end;
end;

-- Properties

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
  for s : slot_t do
    if slot_valid[s] then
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
    if q < ordered_count then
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
       & !lookup.wait & !lookup.ready & !leave.active & !response.active
       & ordered_count = 0
       & (forall s : slot_t do !slot_valid[s] end)
       & (forall b : buffer_t do !buffers[b].busy & !locked[b] & !pending[b].valid end);
end;

invariant "written byte held twice"
  forall v : 1..WRITES do holds(v) <= 1 end;

invariant "open line has its own slot valid"
  open.valid -> !slot_valid[slot_of(open.line)];

invariant "input stage flags disagree with the open line and slots"
  input.valid ->
    (input_slot_valid = slot_valid[slot_of(input.line)]
     & (open.valid -> input_same_line = (input.line = open.line))
     & (open.valid & !open.full -> input_same_slot = (slot_of(input.line) = slot_of(open.line))));

invariant "lost write: host memory misses a last write after the flush"
  quiet() -> forall l : line_t do
               forall i : half_t do memory[l][i] = last[l][i] end
             end;

liveness "every write reaches the host"
  quiet();

-- Cases that the run must reach

cover "back-to-back halves fill the open line"
  open.valid & open.full & input.valid & input.line != open.line;

cover "partial line reloads from its slot"
  input.valid & lookup.ready & !lookup.sweep & lookup.copy.tag = input.line;

cover "open line parks in the slot that the input needs"
  input.valid & open.valid & !open.full & input.line != open.line
  & slot_of(input.line) = slot_of(open.line);

cover "eviction waits for a free merge buffer"
  input.valid & lookup.ready & !lookup.sweep & lookup.copy.tag != input.line
  & (forall b : buffer_t do buffers[b].busy end);

cover "eviction read waits behind a full line"
  open.valid & open.full & input.valid & lookup.ready & !lookup.sweep
  & lookup.copy.tag != input.line;

cover "flush sweep evicts a slot"
  lookup.ready & lookup.sweep;

cover "response merges while the other buffer leaves"
  response.active & leave.active & leave.index != response.tag;

cover "a line in a merge buffer and again in the open line"
  open.valid & exists b : buffer_t do buffers[b].busy & buffers[b].line = open.line end;
