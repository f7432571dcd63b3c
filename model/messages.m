const
  NUM_QUEUES: 2;
  NUM_HANDLES: 3;
  FREE_DEPTH: 3;
  MAX_IN_FLIGHT: 2;

  A1_EVENT: false;

  -- S2 keeps room for a descriptor and a request taken in the same cycle
  CREDIT_BOTH_PORTS: true;

  -- scheduler rules for its non-empty set
  EVENT_WINS: true;
  EMPTY_CLEARS: false;

type
  Queue: 0..NUM_QUEUES-1;
  Handle: 0..NUM_HANDLES-1;
  Depth: 0..NUM_HANDLES;
  Bitmap: 0..3;

  Request: record
    valid: boolean;
    queue: Queue;
    empty: boolean;
    handle: Handle;
    last: boolean;
  end;

var
  -- buffer manager
  live: array[Handle] of boolean;

  -- block
  input_valid: boolean;
  input_handle: Handle;
  input_bitmap: Bitmap;
  walk_active: boolean;
  walk_handle: Handle;
  walk_bitmap: Bitmap;
  remaining: array[Handle] of Depth;
  closed: array[Handle] of boolean;
  contents: array[Queue] of array[0..NUM_HANDLES-1] of Handle;
  count: array[Queue] of Depth;
  fresh_empty: array[Queue] of boolean;
  event_valid: boolean;
  event_queue: Queue;
  stage: array[0..5] of Request;
  free_fifo: array[0..FREE_DEPTH-1] of Handle;
  free_count: 0..FREE_DEPTH;

  -- scheduler
  marked: array[Queue] of boolean;
  in_flight: array[Queue] of 0..MAX_IN_FLIGHT;

  -- reference: copies admitted and not yet sent
  owed: array[Handle] of array[Queue] of boolean;

function pending_handles(): Depth;
var total: 0..10;
begin
  total := free_count;
  if input_valid then total := total + 1; endif;
  if walk_active then total := total + 1; endif;
  for k: 0..5 do
    if stage[k].valid then
      if k = 0 | !stage[k].empty then total := total + 1; endif;
    endif;
  end;
  if total > NUM_HANDLES then return NUM_HANDLES; endif;
  return total;
end;

function credit(): boolean;
begin
  if CREDIT_BOTH_PORTS then
    return pending_handles() + 2 <= FREE_DEPTH;
  endif;
  return pending_handles() + 1 <= FREE_DEPTH;
end;

function enq_ready(): boolean;
begin
  return !input_valid & credit();
end;

function deq_req_ready(): boolean;
begin
  return credit();
end;

procedure push_free(handle: Handle);
begin
  assert free_count < FREE_DEPTH "free FIFO overflow";
  free_fifo[free_count] := handle;
  free_count := free_count + 1;
end;

function drained(): boolean;
begin
  for h: Handle do
    if live[h] then return false; endif;
  end;
  return true;
end;

startstate "reset"
  for h: Handle do
    live[h] := false;
    remaining[h] := 0;
    closed[h] := true;
    for q: Queue do owed[h][q] := false; end;
  end;
  input_valid := false;
  undefine input_handle;
  undefine input_bitmap;
  walk_active := false;
  undefine walk_handle;
  undefine walk_bitmap;
  undefine contents;
  for q: Queue do
    count[q] := 0;
    fresh_empty[q] := false;
    marked[q] := false;
    in_flight[q] := 0;
  end;
  event_valid := false;
  undefine event_queue;
  undefine stage;
  for k: 0..5 do stage[k].valid := false; end;
  undefine free_fifo;
  free_count := 0;
end;

-- offer: 0 none, else handle * 3 + bitmap - 1
ruleset offer: 0..NUM_HANDLES * 3; drop: boolean; request: 0..NUM_QUEUES; free_ready: boolean do
rule "cycle"
  (offer = 0 | (enq_ready() & !live[(offer - 1) / 3])) &
  (!drop | walk_active) &
  (request = NUM_QUEUES |
   (deq_req_ready() & marked[request] & in_flight[request] < MAX_IN_FLIGHT &
    !(stage[0].valid & stage[0].queue = request))) &
  (!free_ready | free_count > 0)
==>
var
  queue: Queue;
  write_valid: boolean;
  write_queue: Queue;
  was_empty: array[Queue] of boolean;
  port_event_valid: boolean;
  port_event_queue: Queue;
  response: Request;
  handle: Handle;
begin
  -- free link, handle back at the buffer manager
  if free_ready then
    handle := free_fifo[0];
    assert live[handle] "free of a handle that is not out";
    assert closed[handle] "free before the walk ended";
    for q: Queue do
      assert !owed[handle][q] "free before the last copy left";
    end;
    live[handle] := false;
    for i: 0..FREE_DEPTH-2 do
      if i + 1 < free_count then free_fifo[i] := free_fifo[i+1]; endif;
    end;
    free_count := free_count - 1;
    undefine free_fifo[free_count];
  endif;

  -- event at the port from last cycle's register
  port_event_valid := event_valid;
  if event_valid then port_event_queue := event_queue; else undefine port_event_queue; endif;
  event_valid := false;
  undefine event_queue;

  -- CD, count down and return
  if stage[5].valid & !stage[5].empty then
    handle := stage[5].handle;
    remaining[handle] := remaining[handle] - 1;
    if remaining[handle] = 0 & closed[handle] then
      push_free(handle);
    endif;
  endif;

  -- DQ, by the visibility rule
  for q: Queue do was_empty[q] := count[q] = 0; end;
  if stage[0].valid then
    queue := stage[0].queue;
    if count[queue] > 0 & (A1_EVENT | !fresh_empty[queue]) then
      stage[0].empty := false;
      stage[0].handle := contents[queue][0];
      for i: 0..NUM_HANDLES-2 do
        if i + 1 < count[queue] then contents[queue][i] := contents[queue][i+1]; endif;
      end;
      count[queue] := count[queue] - 1;
      undefine contents[queue][count[queue]];
    else
      stage[0].empty := true;
    endif;
  endif;

  -- walk writes one copy a cycle, in ascending queue order
  write_valid := false;
  undefine write_queue;
  for q: Queue do fresh_empty[q] := false; end;
  if walk_active then
    if walk_bitmap % 2 = 1 then
      write_queue := 0;
      walk_bitmap := walk_bitmap - 1;
    else
      write_queue := 1;
      walk_bitmap := 0;
    endif;
    if !drop then
      write_valid := true;
      contents[write_queue][count[write_queue]] := walk_handle;
      count[write_queue] := count[write_queue] + 1;
      remaining[walk_handle] := remaining[walk_handle] + 1;
      owed[walk_handle][write_queue] := true;
      if was_empty[write_queue] then
        fresh_empty[write_queue] := true;
        if A1_EVENT then
          assert !port_event_valid "two events in one cycle";
          port_event_valid := true;
          port_event_queue := write_queue;
        else
          event_valid := true;
          event_queue := write_queue;
        endif;
      endif;
    endif;
    if walk_bitmap = 0 then
      walk_active := false;
      closed[walk_handle] := true;
      if remaining[walk_handle] = 0 then
        push_free(walk_handle);
      endif;
      undefine walk_handle;
      undefine walk_bitmap;
    endif;
  endif;

  -- last flag from the count after this cycle
  if stage[3].valid then
    stage[3].last := count[stage[3].queue] = 0;
  endif;

  -- response at the port, scheduler updates its set
  response := stage[4];
  if response.valid then
    assert in_flight[response.queue] > 0 "response to no request";
    in_flight[response.queue] := in_flight[response.queue] - 1;
    if !response.empty then
      assert owed[response.handle][response.queue] "response carries a copy that was not owed";
      owed[response.handle][response.queue] := false;
    endif;
  endif;
  if port_event_valid then
    marked[port_event_queue] := true;
  endif;
  if response.valid then
    if response.last | (EMPTY_CLEARS & response.empty) then
      if !(EVENT_WINS & port_event_valid & port_event_queue = response.queue) then
        marked[response.queue] := false;
      endif;
    endif;
  endif;

  -- pipeline moves on
  for k: 1..5 do
    stage[6-k] := stage[5-k];
  end;
  if stage[5].valid & stage[5].empty then
    undefine stage[5];
    stage[5].valid := false;
  endif;
  if stage[5].valid then undefine stage[5].last; endif;
  undefine stage[0];
  stage[0].valid := false;
  if request < NUM_QUEUES then
    stage[0].valid := true;
    stage[0].queue := request;
    in_flight[request] := in_flight[request] + 1;
  endif;

  -- input register and the start of the next walk
  if !walk_active & input_valid then
    walk_active := true;
    walk_handle := input_handle;
    walk_bitmap := input_bitmap;
    remaining[walk_handle] := 0;
    closed[walk_handle] := false;
    input_valid := false;
    undefine input_handle;
    undefine input_bitmap;
  endif;
  if offer > 0 then
    input_valid := true;
    input_handle := (offer - 1) / 3;
    input_bitmap := (offer - 1) % 3 + 1;
    live[input_handle] := true;
  endif;
end;
end;

-- a queue that holds a copy is marked, or its event is on the way
invariant "no stranded queue"
  forall q: Queue do
    count[q] > 0 -> (marked[q] | (event_valid & event_queue = q))
  end;

liveness "every handle comes back" drained();
