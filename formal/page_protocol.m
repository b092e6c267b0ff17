-- one bank stands for all four, since the slices clear and sweep in lock
-- step. the clear after reset covers twelve addresses but only the first two
-- hold bins. the others stand for the rest of the page, so that the clear
-- outlasts the drain wait as it does at full size.

-- the drain counts are in edges. DRAIN_WAIT runs from the swap to the load of
-- the first sweep request, ENTRY_DELAY from the load of the last request to
-- the write of the page's last fifo entry, which takes the line flag, and
-- DRAIN_TAIL from that load to the swap of a held marker.

const
  ADDRESSES: 2;
  CLEAR_LENGTH: 12;
  INCREMENT_STAGES: 5;
  DRAIN_STAGES: 3;
  DRAIN_WAIT: 6;
  ENTRY_DELAY: 6;
  DRAIN_TAIL: 8;
  PIXEL_GAP: 5;
  LINE_WINDOW: 4;
  MARKERS: 2;

type
  page_t: 0..1;
  address_t: 0..ADDRESSES - 1;
  location_t: 0..CLEAR_LENGTH - 1;
  marker_t: 0..MARKERS - 1;
  age_t: 0..PIXEL_GAP;
  timer_t: 0..7;

  increment_t: record
    valid: boolean;
    page: page_t;
    address: address_t;
  end;

  request_t: record
    valid: boolean;
    page: page_t;
    address: address_t;
  end;

  owner_t: enum { CLEARING, OPEN, DRAINING };
  message_t: enum { INC_READ, INC_WRITE, DRAIN_READ, DRAIN_CLEAR, RESET_CLEAR };
  control_t: enum { RESET_WAIT, IDLE, WAIT, SWEEP, TAIL };
  target_t: enum { TO_CLOSED, TO_HELD };

var
  -- slice
  increments: array [0..INCREMENT_STAGES - 1] of increment_t;
  requests: array [0..DRAIN_STAGES - 1] of request_t;
  -- bins count modulo 2, which shows a lost or a repeated event
  memory: array [page_t] of array [address_t] of boolean;
  clear_address: 0..CLEAR_LENGTH;
  clear_done: boolean;

  -- page_ctrl and drain_ctrl
  control: control_t;
  timer: timer_t;
  sweep_address: address_t;
  entry_timer: timer_t;
  fill: page_t;
  drain_page: page_t;
  held: boolean;
  held_line: boolean;
  closed_line: boolean;
  line_pending: boolean;
  pixel_age: age_t;
  last_target: target_t;

  -- reference state, not hardware
  owner: array [page_t] of owner_t;
  expected: array [page_t] of array [address_t] of boolean;
  early: array [page_t] of array [address_t] of boolean;
  next_marker: marker_t;
  held_marker: marker_t;
  closed_marker: marker_t;
  last_marker: marker_t;
  out_marker: marker_t;
  line_of: array [marker_t] of boolean;

function in_flight(page: page_t; first: 0..INCREMENT_STAGES - 1): boolean;
begin
  return exists stage: 0..INCREMENT_STAGES - 1 do
    stage >= first & increments[stage].valid & increments[stage].page = page
  endexists;
end;

function in_window(age: age_t): boolean;
begin
  return age >= 1 & age <= LINE_WINDOW;
end;

-- port operations of one page unit, checked against its owner
procedure receive(page: page_t; message: message_t; address: location_t);
begin
  switch owner[page]
  case CLEARING:
    if message != RESET_CLEAR then
      error "page unit gets an increment or a drain during the clear after reset";
    endif;
    if address < ADDRESSES then
      memory[page][address] := false;
    endif;
    if address = CLEAR_LENGTH - 1 then
      owner[page] := OPEN;
    endif;

  case OPEN:
    switch message
    case INC_READ:
      -- its data are the pipeline model's concern
    case INC_WRITE:
      memory[page][address] := !memory[page][address];
    case DRAIN_READ:
      if in_flight(page, 2) then
        error "drain reads a page before its last increment is written";
      endif;
      if memory[page][address] != expected[page][address] then
        error "drained bin differs from the events granted to it";
      endif;
      expected[page][address] := false;
      owner[page] := DRAINING;
    else
      error "open page unit gets a clear";
    endswitch;

  case DRAINING:
    switch message
    case DRAIN_READ:
      if in_flight(page, 2) then
        error "drain reads a page before its last increment is written";
      endif;
      if memory[page][address] != expected[page][address] then
        error "drained bin differs from the events granted to it";
      endif;
      expected[page][address] := false;
    case DRAIN_CLEAR:
      memory[page][address] := false;
      if address = ADDRESSES - 1 then
        for other: address_t do
          if memory[page][other] then
            error "drained page is not empty at the end of its sweep";
          endif;
          expected[page][other] := early[page][other];
          early[page][other] := false;
        endfor;
        owner[page] := OPEN;
      endif;
    case INC_READ, INC_WRITE:
      error "increment reaches a page that is being drained";
    else
      error "page unit being drained gets a clear after reset";
    endswitch;
  endswitch;
end;

-- sweep request into the top's dr_* register
procedure issue(var request: request_t; address: address_t);
begin
  request.valid := true;
  request.page := drain_page;
  request.address := address;
  if address < ADDRESSES - 1 then
    control := SWEEP;
    sweep_address := address + 1;
    return;
  endif;

  undefine sweep_address;
  entry_timer := ENTRY_DELAY - 1;
  control := TAIL;
  timer := DRAIN_TAIL - 1;
end;

-- last fifo entry of the page, with the closed page's line flag
procedure write_last_entry();
begin
  if closed_marker != out_marker then
    error "pages leave out of the order in which they were closed";
  endif;
  if in_window(pixel_age) & last_marker = closed_marker then
    error "line flag taken while a line marker can still pair with the page";
  endif;
  if closed_line != line_of[closed_marker] then
    error "page leaves with the wrong line flag";
  endif;
  out_marker := (out_marker + 1) % MARKERS;
  undefine line_of[closed_marker];
  undefine closed_marker;
  undefine closed_line;
  undefine entry_timer;
end;

procedure mark_line(target: target_t);
begin
  if target = TO_HELD then
    held_line := true;
  elsif !isundefined(closed_marker) then
    closed_line := true;
  else
    error "line flag arrives after the page's last entry is written";
  endif;
end;

startstate "reset"
begin
  for stage: 0..INCREMENT_STAGES - 1 do
    increments[stage].valid := false;
    undefine increments[stage].page;
    undefine increments[stage].address;
  endfor;
  for stage: 0..DRAIN_STAGES - 1 do
    requests[stage].valid := false;
    undefine requests[stage].page;
    undefine requests[stage].address;
  endfor;
  undefine memory;
  clear_address := 0;
  clear_done := false;

  control := RESET_WAIT;
  undefine timer;
  undefine sweep_address;
  undefine entry_timer;
  fill := 0;
  undefine drain_page;
  held := false;
  undefine held_line;
  undefine closed_line;
  line_pending := false;
  pixel_age := 0;
  undefine last_target;

  for page: page_t do
    owner[page] := CLEARING;
    for address: address_t do
      expected[page][address] := false;
      early[page][address] := false;
    endfor;
  endfor;
  next_marker := 0;
  undefine held_marker;
  undefine closed_marker;
  undefine last_marker;
  out_marker := 0;
  undefine line_of;
end;

-- each firing is one hclk edge. grant is the bank address loaded into the
-- crossbar register (ADDRESSES for none), and pixel and line are marker edges
-- detected in the cycle.
ruleset grant: 0..ADDRESSES; pixel: boolean; line: boolean do
rule "hclk"
  (grant = ADDRESSES | clear_done) &
  (!pixel | pixel_age = 0 | pixel_age = PIXEL_GAP)
==>
var
  cleared: boolean;
  busy: boolean;
  swap: boolean;
  overrun: boolean;
  placed: boolean;
  pixel_target: target_t;
  pixel_marker: marker_t;
  line_target: target_t;
  line_marker: marker_t;
  line_hit: boolean;
  request: request_t;
begin
  cleared := clear_done;

  -- port conflicts in the slice
  for page: page_t do
    if increments[1].valid & increments[1].page = page &
       requests[1].valid & requests[1].page = page then
      error "port A of one page unit wanted by an increment and a drain";
    endif;
    if increments[4].valid & increments[4].page = page &
       requests[2].valid & requests[2].page = page then
      error "port B of one page unit wanted by an increment and a drain";
    endif;
  endfor;

  -- reads at this edge
  if increments[1].valid then
    receive(increments[1].page, INC_READ, increments[1].address);
  endif;
  if requests[1].valid then
    receive(requests[1].page, DRAIN_READ, requests[1].address);
  endif;

  -- writes at this edge
  if increments[4].valid then
    receive(increments[4].page, INC_WRITE, increments[4].address);
  endif;
  if requests[2].valid then
    receive(requests[2].page, DRAIN_CLEAR, requests[2].address);
  endif;
  if clear_address < CLEAR_LENGTH then
    for page: page_t do
      receive(page, RESET_CLEAR, clear_address);
    endfor;
    clear_address := clear_address + 1;
    clear_done := clear_address = CLEAR_LENGTH;
  endif;

  -- increment pipeline, a to p4
  for stage := INCREMENT_STAGES - 1 to 1 by -1 do
    increments[stage] := increments[stage - 1];
  endfor;
  if grant < ADDRESSES then
    increments[0].valid := true;
    increments[0].page := fill;
    increments[0].address := grant;
    -- an event granted while the last bins of its page are still being
    -- cleared belongs to the page's next histogram
    if owner[fill] = DRAINING then
      early[fill][grant] := !early[fill][grant];
    else
      expected[fill][grant] := !expected[fill][grant];
    endif;
  else
    increments[0].valid := false;
    undefine increments[0].page;
    undefine increments[0].address;
  endif;

  -- drain requests, dr register to d2
  for stage := DRAIN_STAGES - 1 to 1 by -1 do
    requests[stage] := requests[stage - 1];
  endfor;
  request.valid := false;
  undefine request.page;
  undefine request.address;

  -- return path of the last request
  if !isundefined(entry_timer) then
    if entry_timer = 0 then
      write_last_entry();
    else
      entry_timer := entry_timer - 1;
    endif;
  endif;

  -- drain control, decided on the state before this edge
  busy := control != IDLE & !(control = TAIL & timer = 0);
  switch control
  case RESET_WAIT:
    if cleared then
      control := IDLE;
    endif;
  case IDLE:
  case WAIT:
    if timer > 0 then
      timer := timer - 1;
    else
      undefine timer;
      issue(request, 0);
    endif;
  case SWEEP:
    issue(request, sweep_address);
  case TAIL:
    if timer = 0 then
      control := IDLE;
      undefine timer;
      undefine drain_page;
    else
      timer := timer - 1;
    endif;
  endswitch;
  requests[0] := request;

  -- pixel marker and swap
  -- a pixel edge in the cycle in which the held marker swaps is an overrun
  swap := (pixel | held) & !busy;
  overrun := pixel & held;
  placed := false;
  if swap then
    control := WAIT;
    timer := DRAIN_WAIT - 1;
    drain_page := fill;
    fill := 1 - fill;
    if held then
      closed_line := held_line;
      closed_marker := held_marker;
      held := false;
      undefine held_line;
      undefine held_marker;
      if in_window(pixel_age) & last_target = TO_HELD then
        last_target := TO_CLOSED;
      endif;
      if overrun then
        pixel_target := TO_CLOSED;
        pixel_marker := closed_marker;
        placed := true;
      endif;
    else
      closed_line := false;
      closed_marker := next_marker;
      line_of[next_marker] := false;
      pixel_target := TO_CLOSED;
      pixel_marker := next_marker;
      next_marker := (next_marker + 1) % MARKERS;
      placed := true;
    endif;
  endif;
  if pixel & !placed then
    if overrun then
      pixel_target := TO_HELD;
      pixel_marker := held_marker;
    else
      held := true;
      held_line := false;
      held_marker := next_marker;
      line_of[next_marker] := false;
      pixel_target := TO_HELD;
      pixel_marker := next_marker;
      next_marker := (next_marker + 1) % MARKERS;
    endif;
  endif;

  -- line marker pairing
  line_hit := false;
  if pixel & (line | line_pending) then
    line_hit := true;
    line_target := pixel_target;
    line_marker := pixel_marker;
    line_pending := false;
  elsif line & in_window(pixel_age) then
    line_hit := true;
    line_target := last_target;
    line_marker := last_marker;
  elsif line then
    line_pending := true;
  endif;
  if line_hit then
    mark_line(line_target);
    line_of[line_marker] := true;
  endif;

  -- age of the last pixel edge
  if pixel then
    pixel_age := 1;
    last_target := pixel_target;
    last_marker := pixel_marker;
  elsif in_window(pixel_age) then
    pixel_age := pixel_age + 1;
    if pixel_age = PIXEL_GAP then
      undefine last_target;
      undefine last_marker;
    endif;
  endif;
end;
endruleset;

invariant "open page holds exactly the events granted to it"
  forall page: page_t do
    (owner[page] = OPEN & !in_flight(page, 0)) ->
      forall address: address_t do
        memory[page][address] = expected[page][address]
      endforall
  endforall;

invariant "the page being swept is not the filling page"
  (control = WAIT | control = SWEEP) -> drain_page != fill;

liveness "the drain finishes and no marker stays held" control = IDLE & !held;
