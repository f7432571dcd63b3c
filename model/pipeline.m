const
  NUM_QUEUES: 2;
  NUM_SLOTS: 3;
  NUM_HANDLES: 2;
  POP_DEPTH: 2;
  WRITE_QUEUE_DEPTH: 2;

  -- plan options and the fixes that the model settled on
  A1_EVENT: false;
  HOLD_FORWARD: true;
  B8_OVER_HU: true;
  UNDERFLOW_SKIPS_OPEN: true;
  BACK_TO_BACK: false;

type
  Queue: 0..NUM_QUEUES-1;
  Slot: 0..NUM_SLOTS-1;
  SlotOrNil: 0..NUM_SLOTS;
  Handle: 0..NUM_HANDLES-1;
  CopyIndex: 0..1;
  Count: 0..NUM_SLOTS;
  Delta: -1..1;
  Depth: 0..2;

  Copy: record
    handle: Handle;
    index: CopyIndex;
  end;

  QueueEntry: record
    head: Slot;
    next: Slot;
    tail: Slot;
    count: Count;
  end;

  -- enqueue side
  ArStage: record
    valid: boolean;
    copy: Copy;
    queue: Queue;
    close: boolean;
  end;

  AdStage: record
    valid: boolean;
    copy: Copy;
    queue: Queue;
    close: boolean;
    base_count: Count;
    base_tail: Slot;
    prev_delta: Delta;
    prev_tail_valid: boolean;
    prev_tail: Slot;
  end;

  EwStage: record
    valid: boolean;
    copy: Copy;
    queue: Queue;
    slot: Slot;
    held: Depth;
    old_tail: Slot;
  end;

  HandOff: record
    valid: boolean;
    queue: Queue;
    slot: Slot;
    was_empty: boolean;
    was_single: boolean;
  end;

  -- dequeue side
  LinkReturn: record
    valid: boolean;
    queue: Queue;
    apply: boolean;
    data: Slot;
  end;

  DeqStage: record
    valid: boolean;
    queue: Queue;
    empty: boolean;
    slot: Slot;
    copy: Copy;
    expected: Copy;
    single: boolean;
    last: boolean;
    counted: boolean;
    read_value: Count;
  end;

  FreeList: record
    head: SlotOrNil;
    wait: Depth;
    pending: SlotOrNil;
  end;

  WriteEntry: record
    handle: Handle;
    value: Count;
  end;

  GhostEntry: record
    copy: Copy;
    slot: Slot;
  end;

  Owner: enum { FREE, ALLOCATED, QUEUED, LEAVING };

  HandleState: record
    live: boolean;
    single: boolean;
    closed: boolean;
    admitted: Count;
    departed: Count;
  end;

var
  queue_file: array[Queue] of QueueEntry;
  link: array[Slot] of SlotOrNil;
  descriptor: array[Slot] of Copy;

  recycle: array[0..NUM_SLOTS-1] of Slot;
  recycle_count: Count;
  popped: array[0..POP_DEPTH-1] of Slot;
  popped_count: 0..POP_DEPTH;
  fresh: Count;
  free_list: array[0..1] of FreeList;
  pop_turn: 0..1;
  push_turn: 0..1;

  walk_active: boolean;
  walk_handle: Handle;
  walk_copies: 1..2;
  walk_index: CopyIndex;
  walk_first_queue: Queue;

  ar: ArStage;
  ad: AdStage;
  ew: EwStage;
  hand_off: HandOff;

  request_valid: boolean;
  request_queue: Queue;
  link_flight: LinkReturn;
  link_capture: LinkReturn;
  deq: array[2..6] of DeqStage;

  open_valid: boolean;
  open_handle: Handle;
  open_admitted: Count;
  open_departed: Count;
  count_array: array[Handle] of Count;
  write_queue: array[0..WRITE_QUEUE_DEPTH-1] of WriteEntry;
  write_count: 0..WRITE_QUEUE_DEPTH;
  previous_cd_valid: boolean;
  previous_cd_handle: Handle;
  previous_cd_value: Count;
  underflow: boolean;

  -- reference state, never read by the design
  ghost: array[Queue] of array[0..NUM_SLOTS-1] of GhostEntry;
  ghost_count: array[Queue] of Count;
  ghost_fresh_empty: array[Queue] of boolean;
  owner: array[Slot] of Owner;
  handle_state: array[Handle] of HandleState;

function copy_of(handle: Handle; index: CopyIndex): Copy;
var result: Copy;
begin
  result.handle := handle;
  result.index := index;
  return result;
end;

procedure take_slot(slot: Slot);
begin
  assert owner[slot] = FREE "slot taken twice";
  owner[slot] := ALLOCATED;
end;

procedure free_handle(handle: Handle);
begin
  assert handle_state[handle].live "handle returned twice";
  assert handle_state[handle].closed "handle returned before its walk closed";
  assert handle_state[handle].admitted = handle_state[handle].departed
    "handle returned before its last copy left";
  undefine handle_state[handle];
  handle_state[handle].live := false;
end;

procedure write_count_memory(handle: Handle; value: Count);
var merged: boolean;
begin
  merged := false;
  for i: 0..WRITE_QUEUE_DEPTH-1 do
    if i < write_count then
      if write_queue[i].handle = handle then
        write_queue[i].value := value;
        merged := true;
      endif;
    endif;
  end;
  if !merged then
    assert write_count < WRITE_QUEUE_DEPTH "copy-count write queue overflow";
    write_queue[write_count].handle := handle;
    write_queue[write_count].value := value;
    write_count := write_count + 1;
  endif;
end;

procedure ghost_pop(queue: Queue);
begin
  for i: 0..NUM_SLOTS-2 do
    ghost[queue][i] := ghost[queue][i+1];
  end;
  ghost_count[queue] := ghost_count[queue] - 1;
  undefine ghost[queue][ghost_count[queue]];
end;

procedure recycle_slot(slot: Slot);
begin
  assert owner[slot] = LEAVING "freed slot not owned by the dequeue side";
  owner[slot] := FREE;
  undefine descriptor[slot];
  undefine link[slot];
  recycle[recycle_count] := slot;
  recycle_count := recycle_count + 1;
end;

function recycle_take(): Slot;
var slot: Slot;
begin
  slot := recycle[0];
  for i: 0..NUM_SLOTS-2 do
    if isundefined(recycle[i+1]) then undefine recycle[i]; else recycle[i] := recycle[i+1]; endif;
  end;
  recycle_count := recycle_count - 1;
  undefine recycle[recycle_count];
  return slot;
end;

function popped_take(): Slot;
var slot: Slot;
begin
  slot := popped[0];
  for i: 0..POP_DEPTH-2 do
    if isundefined(popped[i+1]) then undefine popped[i]; else popped[i] := popped[i+1]; endif;
  end;
  popped_count := popped_count - 1;
  undefine popped[popped_count];
  return slot;
end;

function slot_available(): boolean;
begin
  return recycle_count > 0 | popped_count > 0 | fresh < NUM_SLOTS;
end;

-- every free slot sits in exactly one free place
function free_places_ok(): boolean;
var
  seen: array[Slot] of boolean;
  found: Count;
  cursor: SlotOrNil;
  steps: Count;
begin
  for s: Slot do seen[s] := false; end;
  found := 0;
  for s: Slot do
    if s >= fresh then seen[s] := true; found := found + 1; endif;
  end;
  for i: 0..NUM_SLOTS-1 do
    if i < recycle_count then
      if seen[recycle[i]] then return false; endif;
      seen[recycle[i]] := true;
      found := found + 1;
    endif;
  end;
  for i: 0..POP_DEPTH-1 do
    if i < popped_count then
      if seen[popped[i]] then return false; endif;
      seen[popped[i]] := true;
      found := found + 1;
    endif;
  end;
  for l: 0..1 do
    if free_list[l].wait > 0 then
      cursor := free_list[l].pending;
    else
      cursor := free_list[l].head;
    endif;
    steps := 0;
    while cursor != NUM_SLOTS do
      if seen[cursor] | steps = NUM_SLOTS then return false; endif;
      seen[cursor] := true;
      found := found + 1;
      steps := steps + 1;
      cursor := link[cursor];
    end;
  end;
  for s: Slot do
    if seen[s] != (owner[s] = FREE) then return false; endif;
  end;
  return true;
end;

function drained(): boolean;
begin
  for q: Queue do
    if queue_file[q].count > 0 | ghost_count[q] > 0 then return false; endif;
  end;
  for h: Handle do
    if handle_state[h].live then return false; endif;
  end;
  for s: 2..6 do
    if deq[s].valid then return false; endif;
  end;
  for s: Slot do
    if owner[s] != FREE then return false; endif;
  end;
  return !walk_active & !ar.valid & !ad.valid & !ew.valid & !request_valid;
end;

startstate "reset"
  undefine queue_file;
  for q: Queue do
    queue_file[q].count := 0;
    ghost_count[q] := 0;
    ghost_fresh_empty[q] := false;
  end;
  undefine link;
  undefine descriptor;
  undefine recycle;
  recycle_count := 0;
  undefine popped;
  popped_count := 0;
  fresh := 0;
  for l: 0..1 do
    free_list[l].head := NUM_SLOTS;
    free_list[l].wait := 0;
    undefine free_list[l].pending;
  end;
  pop_turn := 0;
  push_turn := 0;
  walk_active := false;
  undefine walk_handle;
  undefine walk_copies;
  undefine walk_index;
  undefine walk_first_queue;
  undefine ar;
  ar.valid := false;
  undefine ad;
  ad.valid := false;
  undefine ew;
  ew.valid := false;
  undefine hand_off;
  hand_off.valid := false;
  request_valid := false;
  undefine request_queue;
  undefine link_flight;
  link_flight.valid := false;
  undefine link_capture;
  link_capture.valid := false;
  undefine deq;
  for s: 2..6 do
    deq[s].valid := false;
  end;
  open_valid := false;
  undefine open_handle;
  undefine open_admitted;
  undefine open_departed;
  for h: Handle do
    count_array[h] := 0;
  end;
  undefine write_queue;
  write_count := 0;
  previous_cd_valid := false;
  undefine previous_cd_handle;
  undefine previous_cd_value;
  underflow := false;
  undefine ghost;
  for s: Slot do
    owner[s] := FREE;
  end;
  undefine handle_state;
  for h: Handle do
    handle_state[h].live := false;
  end;
end;

-- walk: 0 idle, 1 next copy of the open walk, 2 + ... a new packet
-- packet choice: handle * 3 + shape, shape 0 multicast to both queues, 1 + q unicast to q
ruleset walk: 0..1 + NUM_HANDLES * 3; drop: boolean; request: 0..NUM_QUEUES do
rule "cycle"
  (walk = 0 | (walk = 1 & walk_active) |
   (walk >= 2 & !walk_active & !handle_state[(walk - 2) / 3].live)) &
  (!drop | ad.valid) &
  (request = NUM_QUEUES | BACK_TO_BACK | !request_valid | request_queue != request)
==>
var
  start_file: array[Queue] of QueueEntry;
  dq_pop: boolean;
  dq_queue: Queue;
  delta: array[Queue] of Delta;
  tail_write: array[Queue] of boolean;
  new_head_valid: boolean;
  new_head: Slot;
  head_now: Slot;
  b8: boolean;
  hu_head_valid: boolean;
  hu_next_valid: boolean;
  lr_next_valid: boolean;
  count_now: Count;
  popped_slot: Slot;
  next_link: LinkReturn;
  visible: boolean;
  expected: Copy;
  expected_slot: Slot;
  empty_answer: boolean;
  held: boolean;
  effective_count: Count;
  effective_tail: Slot;
  slot: Slot;
  ad_moves: boolean;
  next_hand_off: HandOff;
  next_deq2: DeqStage;
  close_now: boolean;
  close_value: Count;
  value: Count;
  forwarded: boolean;
  ghost_was_empty: boolean;
  entry: GhostEntry;
  old_count: Count;
begin
  -- per-cycle change record of the queue file
  for q: Queue do
    delta[q] := 0;
    tail_write[q] := false;
  end;
  start_file := queue_file;
  hu_head_valid := false;
  hu_next_valid := false;
  lr_next_valid := false;
  b8 := false;
  undefine next_link;
  next_link.valid := false;
  undefine next_hand_off;
  next_hand_off.valid := false;
  undefine next_deq2;
  next_deq2.valid := false;

  -- free-list reads return
  for l: 0..1 do
    if free_list[l].wait > 0 then
      free_list[l].wait := free_list[l].wait - 1;
      if free_list[l].wait = 0 then
        free_list[l].head := free_list[l].pending;
        undefine free_list[l].pending;
      endif;
    endif;
  end;

  -- hand-off writes of the copy written last cycle
  if hand_off.valid then
    hu_head_valid := hand_off.was_empty;
    hu_next_valid := hand_off.was_single;
  endif;
  if link_capture.valid then
    lr_next_valid := link_capture.apply;
  endif;

  -- DQ
  dq_pop := false;
  undefine dq_queue;
  if request_valid then
    dq_queue := request_queue;
    count_now := queue_file[dq_queue].count;
    empty_answer := count_now = 0;
    if !A1_EVENT & hand_off.valid & hand_off.queue = dq_queue & hand_off.was_empty then
      empty_answer := true;
    endif;

    -- reference answer by the visibility rule
    visible := ghost_count[dq_queue] > 0 & (A1_EVENT | !ghost_fresh_empty[dq_queue]);
    if visible then
      expected := ghost[dq_queue][0].copy;
      expected_slot := ghost[dq_queue][0].slot;
    else
      undefine expected;
      undefine expected_slot;
    endif;
    assert visible = !empty_answer "dequeue answer breaks the visibility rule";

    next_deq2.valid := true;
    next_deq2.queue := dq_queue;
    next_deq2.empty := empty_answer;

    if !empty_answer then
      dq_pop := true;
      if A1_EVENT & hand_off.valid & hand_off.queue = dq_queue & hand_off.was_empty then
        head_now := hand_off.slot;
      else
        head_now := queue_file[dq_queue].head;
      endif;
      popped_slot := head_now;
      assert popped_slot = expected_slot "dequeue popped the wrong slot";
      assert owner[popped_slot] = QUEUED "dequeue popped a slot that no queue holds";
      owner[popped_slot] := LEAVING;
      ghost_pop(dq_queue);
      next_deq2.slot := popped_slot;
      next_deq2.expected := expected;

      -- new head, enqueue-side slot over link return
      new_head_valid := false;
      if ew.valid & ew.queue = dq_queue & ew.held = 1 then
        b8 := true;
        new_head_valid := true;
        new_head := ew.slot;
      elsif count_now >= 2 then
        new_head_valid := true;
        if hand_off.valid & hand_off.queue = dq_queue & hand_off.was_single then
          new_head := hand_off.slot;
        elsif link_capture.valid & link_capture.queue = dq_queue & link_capture.apply then
          new_head := link_capture.data;
        else
          new_head := queue_file[dq_queue].next;
        endif;
      endif;

      -- link read for the next after the new head
      if new_head_valid & !b8 then
        next_link.queue := dq_queue;
        if ew.valid & ew.queue = dq_queue & ew.held = 2 & ew.old_tail = new_head then
          next_link.valid := true;
          next_link.apply := true;
          next_link.data := ew.slot;
        elsif count_now >= 3 then
          next_link.valid := true;
          next_link.apply := true;
          next_link.data := link[new_head];
        else
          next_link.valid := true;
          next_link.apply := false;
        endif;
      endif;

      delta[dq_queue] := -1;
      if new_head_valid then
        queue_file[dq_queue].head := new_head;
      endif;
    endif;
  endif;

  -- LR, then HU, so that the enqueue side wins on next
  if lr_next_valid then
    queue_file[link_capture.queue].next := link_capture.data;
  endif;
  if hu_next_valid then
    queue_file[hand_off.queue].next := hand_off.slot;
  endif;
  if hu_head_valid then
    if !(B8_OVER_HU & b8 & dq_queue = hand_off.queue) then
      queue_file[hand_off.queue].head := hand_off.slot;
    endif;
  endif;

  -- EW
  if ew.valid then
    ghost_was_empty := ghost_count[ew.queue] = 0;
    if dq_pop & dq_queue = ew.queue then
      ghost_was_empty := false;
    endif;
    assert (ew.held = 0) = ghost_was_empty "event does not match an empty queue";
    queue_file[ew.queue].tail := ew.slot;
    tail_write[ew.queue] := true;
    delta[ew.queue] := delta[ew.queue] + 1;
    if ew.held = 2 then
      link[ew.old_tail] := ew.slot;
    endif;
    descriptor[ew.slot] := ew.copy;
    assert owner[ew.slot] = ALLOCATED "EW slot not allocated";
    owner[ew.slot] := QUEUED;
    next_hand_off.valid := true;
    next_hand_off.queue := ew.queue;
    next_hand_off.slot := ew.slot;
    next_hand_off.was_empty := ew.held = 0;
    next_hand_off.was_single := ew.held = 1;
    entry.copy := ew.copy;
    entry.slot := ew.slot;
    ghost[ew.queue][ghost_count[ew.queue]] := entry;
    ghost_count[ew.queue] := ghost_count[ew.queue] + 1;
  endif;
  for q: Queue do
    ghost_fresh_empty[q] := false;
  end;
  if ew.valid then
    ghost_fresh_empty[ew.queue] := ghost_was_empty;
  endif;

  -- counts written once, old plus enqueued minus dequeued
  for q: Queue do
    old_count := queue_file[q].count;
    queue_file[q].count := old_count + delta[q];
  end;

  -- CD
  if deq[6].valid & !deq[6].empty & !deq[6].single then
    if previous_cd_valid & previous_cd_handle = deq[6].copy.handle then
      value := previous_cd_value;
    else
      value := deq[6].read_value;
    endif;
    if value = 0 & (!UNDERFLOW_SKIPS_OPEN | !deq[6].counted) then
      underflow := true;
    endif;
  endif;
  if deq[6].valid & !deq[6].empty & !deq[6].single & !deq[6].counted then
    assert value > 0 "copy count decremented below zero";
    value := value - 1;
    write_count_memory(deq[6].copy.handle, value);
    previous_cd_valid := true;
    previous_cd_handle := deq[6].copy.handle;
    previous_cd_value := value;
    if value = 0 then
      free_handle(deq[6].copy.handle);
    endif;
  else
    previous_cd_valid := false;
    undefine previous_cd_handle;
    undefine previous_cd_value;
  endif;

  -- OUT
  if deq[5].valid & !deq[5].empty then
    handle_state[deq[5].copy.handle].departed := handle_state[deq[5].copy.handle].departed + 1;
  endif;

  -- AD
  ad_moves := !ad.valid;
  close_now := false;
  if ad.valid then
    effective_count := ad.base_count + ad.prev_delta + delta[ad.queue];
    if tail_write[ad.queue] then
      effective_tail := queue_file[ad.queue].tail;
    elsif ad.prev_tail_valid then
      effective_tail := ad.prev_tail;
    elsif effective_count > 0 then
      effective_tail := ad.base_tail;
    else
      undefine effective_tail;
    endif;
    assert effective_count = queue_file[ad.queue].count "AD count is stale";

    held := false;
    if ad.close & !handle_state[ad.copy.handle].single & write_count = WRITE_QUEUE_DEPTH then
      held := true;
    endif;
    if !drop & !slot_available() then
      held := true;
    endif;

    if !held then
      ad_moves := true;
      if !handle_state[ad.copy.handle].single then
        if ad.copy.index = 0 then
          open_valid := true;
          open_handle := ad.copy.handle;
          open_admitted := 0;
          open_departed := 0;
        endif;
        if !drop then
          open_admitted := open_admitted + 1;
        endif;
      endif;
      if !drop then
        if recycle_count > 0 then
          slot := recycle_take();
        elsif popped_count > 0 then
          slot := popped_take();
        else
          slot := fresh;
          fresh := fresh + 1;
        endif;
        take_slot(slot);
        ew.valid := true;
        ew.copy := ad.copy;
        ew.queue := ad.queue;
        ew.slot := slot;
        if effective_count >= 2 then ew.held := 2; else ew.held := effective_count; endif;
        if effective_count >= 1 then ew.old_tail := effective_tail; else undefine ew.old_tail; endif;
        handle_state[ad.copy.handle].admitted := handle_state[ad.copy.handle].admitted + 1;
      else
        undefine ew;
        ew.valid := false;
      endif;
      if ad.close then
        handle_state[ad.copy.handle].closed := true;
        close_now := true;
      endif;
    else
      undefine ew;
      ew.valid := false;
      if HOLD_FORWARD then
        ad.base_count := ad.base_count + ad.prev_delta;
        if ad.prev_tail_valid then ad.base_tail := ad.prev_tail; endif;
      endif;
      ad.prev_delta := delta[ad.queue];
      ad.prev_tail_valid := tail_write[ad.queue];
      if tail_write[ad.queue] then
        ad.prev_tail := queue_file[ad.queue].tail;
      else
        undefine ad.prev_tail;
      endif;
    endif;
  else
    undefine ew;
    ew.valid := false;
  endif;

  -- close of the open packet
  if close_now then
    if handle_state[ad.copy.handle].single then
      if handle_state[ad.copy.handle].admitted = 0 then
        free_handle(ad.copy.handle);
      endif;
    else
      close_value := open_admitted - open_departed;
      if close_value = 0 then
        free_handle(ad.copy.handle);
      endif;
      write_count_memory(ad.copy.handle, close_value);
      open_valid := false;
      undefine open_handle;
      undefine open_admitted;
      undefine open_departed;
    endif;
  endif;

  -- response register and departure read
  if deq[4].valid then
    deq[4].last := queue_file[deq[4].queue].count = 0;
    assert deq[4].last = (ghost_count[deq[4].queue] = 0) "last flag wrong";
    if !deq[4].empty then
      deq[4].single := handle_state[deq[4].copy.handle].single;
      deq[4].counted := false;
      if deq[4].single then
        -- freed at OUT, so the reference sees the departure first
      else
        if open_valid & open_handle = deq[4].copy.handle then
          open_departed := open_departed + 1;
          deq[4].counted := true;
        endif;
        forwarded := false;
        for i: 0..WRITE_QUEUE_DEPTH-1 do
          if i < write_count then
            if write_queue[i].handle = deq[4].copy.handle then
              deq[4].read_value := write_queue[i].value;
              forwarded := true;
            endif;
          endif;
        end;
        if !forwarded then
          deq[4].read_value := count_array[deq[4].copy.handle];
        endif;
      endif;
    endif;
  endif;

  -- single-copy handles leave at OUT
  if deq[5].valid & !deq[5].empty then
    if deq[5].single then
      free_handle(deq[5].copy.handle);
    endif;
  endif;
  if deq[5].valid then
    undefine deq[5].queue;
    undefine deq[5].last;
    if deq[5].empty then
      undefine deq[5];
      deq[5].valid := false;
    endif;
  endif;

  -- descriptor read and slot return
  if deq[3].valid & !deq[3].empty then
    recycle_slot(deq[3].slot);
    undefine deq[3].slot;
  endif;
  if deq[2].valid & !deq[2].empty then
    deq[2].copy := descriptor[deq[2].slot];
    assert deq[2].copy = deq[2].expected "response carries the wrong copy";
    undefine deq[2].expected;
  endif;

  -- one write-queue entry reaches the array
  if write_count > 0 then
    count_array[write_queue[0].handle] := write_queue[0].value;
    for i: 0..WRITE_QUEUE_DEPTH-2 do
      write_queue[i] := write_queue[i+1];
    end;
    write_count := write_count - 1;
    undefine write_queue[write_count];
  endif;

  -- free-list push while slots come back faster than they are taken, pop when nothing else is left
  if recycle_count >= 2 & free_list[push_turn].wait = 0 then
    slot := recycle_take();
    link[slot] := free_list[push_turn].head;
    free_list[push_turn].head := slot;
    push_turn := 1 - push_turn;
  endif;
  if recycle_count = 0 & fresh = NUM_SLOTS & popped_count < POP_DEPTH &
     free_list[pop_turn].wait = 0 & free_list[pop_turn].head != NUM_SLOTS then
    slot := free_list[pop_turn].head;
    popped[popped_count] := slot;
    popped_count := popped_count + 1;
    free_list[pop_turn].pending := link[slot];
    free_list[pop_turn].head := NUM_SLOTS;
    free_list[pop_turn].wait := 2;
    undefine link[slot];
    pop_turn := 1 - pop_turn;
  endif;

  -- AR to AD
  if ad_moves then
    if ar.valid then
      ad.valid := true;
      ad.copy := ar.copy;
      ad.queue := ar.queue;
      ad.close := ar.close;
      ad.base_count := start_file[ar.queue].count;
      if isundefined(start_file[ar.queue].tail) then
        undefine ad.base_tail;
      else
        ad.base_tail := start_file[ar.queue].tail;
      endif;
      ad.prev_delta := delta[ar.queue];
      ad.prev_tail_valid := tail_write[ar.queue];
      if tail_write[ar.queue] then
        ad.prev_tail := queue_file[ar.queue].tail;
      else
        undefine ad.prev_tail;
      endif;
      ar.valid := false;
    else
      undefine ad;
      ad.valid := false;
    endif;
  endif;

  -- walk into AR
  if walk >= 2 then
    walk_active := true;
    walk_handle := (walk - 2) / 3;
    if (walk - 2) % 3 = 0 then
      walk_copies := 2;
      walk_first_queue := 0;
    else
      walk_copies := 1;
      walk_first_queue := (walk - 2) % 3 - 1;
    endif;
    walk_index := 0;
    handle_state[walk_handle].live := true;
    handle_state[walk_handle].single := walk_copies = 1;
    handle_state[walk_handle].closed := false;
    handle_state[walk_handle].admitted := 0;
    handle_state[walk_handle].departed := 0;
  endif;
  if walk_active & walk != 0 & !ar.valid then
    undefine ar;
    ar.valid := true;
    ar.copy := copy_of(walk_handle, walk_index);
    ar.queue := (walk_first_queue + walk_index) % NUM_QUEUES;
    ar.close := walk_index + 1 = walk_copies;
    if ar.close then
      walk_active := false;
      undefine walk_handle;
      undefine walk_copies;
      undefine walk_index;
      undefine walk_first_queue;
    else
      walk_index := walk_index + 1;
    endif;
  endif;

  -- dequeue pipeline shifts
  deq[6] := deq[5];
  deq[5] := deq[4];
  deq[4] := deq[3];
  deq[3] := deq[2];
  deq[2] := next_deq2;
  link_capture := link_flight;
  link_flight := next_link;
  hand_off := next_hand_off;

  if request < NUM_QUEUES then
    request_valid := true;
    request_queue := request;
  else
    request_valid := false;
    undefine request_queue;
  endif;

  -- junk that no path may read
  for q: Queue do
    if queue_file[q].count = 0 then
      undefine queue_file[q].head;
      undefine queue_file[q].tail;
    endif;
    if queue_file[q].count <= 1 then
      undefine queue_file[q].next;
    endif;
  end;
end;
end;

invariant "no copy-count underflow" !underflow;

invariant "free slots owned once" free_places_ok();

-- liveness "pipelines drain" drained();
