-- one page unit of a slice with the requests that the top may present under
-- the spacing rules of the slice boundary. bins are two bits wide, so the
-- fourth hit on a bin saturates.

const
  ADDRESSES: 2;
  COUNT_MAX: 3;
  DRAIN_GAP: 4;
  RESTART_GAP: 2;

type
  address_t: 0..ADDRESSES - 1;
  count_t: 0..COUNT_MAX;
  gap_t: 0..DRAIN_GAP;
  phase_t: enum { FILLING, DRAINING };

  -- expected is the reference count that a drain must return
  request_t: record
    valid: boolean;
    address: address_t;
    expected: count_t;
  end;

  capture_t: record
    increment: boolean;
    drain: boolean;
    address: address_t;
    data: count_t;
    expected: count_t;
  end;

  write_t: record
    valid: boolean;
    address: address_t;
    value: count_t;
  end;

  output_t: record
    valid: boolean;
    data: count_t;
  end;

var
  -- page unit
  p1: request_t;
  p2: request_t;
  d1: request_t;
  d2: request_t;
  p3: capture_t;
  p4: write_t;
  p5: write_t;
  p6: write_t;
  dr_data: output_t;
  read_out: count_t;
  memory: array [address_t] of count_t;
  clear_address: 0..ADDRESSES;
  clear_done: boolean;

  -- top side of the boundary
  phase: phase_t;
  since_increment: gap_t;
  since_drain: 0..RESTART_GAP;
  sweep_address: address_t;

  -- reference counts, not hardware
  hits: array [address_t] of count_t;

function saturate(count: count_t): count_t;
begin
  if count = COUNT_MAX then
    return count;
  endif;
  return count + 1;
end;

procedure idle_request(var request: request_t);
begin
  request.valid := false;
  undefine request.address;
  undefine request.expected;
end;

procedure idle_write(var write: write_t);
begin
  write.valid := false;
  undefine write.address;
  undefine write.value;
end;

function matches(write: write_t; address: address_t): boolean;
begin
  return write.valid & write.address = address;
end;

startstate "reset"
begin
  idle_request(p1);
  idle_request(p2);
  idle_request(d1);
  idle_request(d2);
  p3.increment := false;
  p3.drain := false;
  undefine p3.address;
  undefine p3.data;
  undefine p3.expected;
  idle_write(p4);
  idle_write(p5);
  idle_write(p6);
  dr_data.valid := false;
  undefine dr_data.data;
  undefine read_out;
  undefine memory;
  clear_address := 0;
  clear_done := false;

  phase := FILLING;
  since_increment := DRAIN_GAP;
  since_drain := RESTART_GAP;
  undefine sweep_address;

  for address: address_t do
    hits[address] := 0;
  endfor;
end;

-- each firing is one hclk edge. increment is the bank address presented on
-- bk_* (ADDRESSES for none), drain presents the next sweep address on dr_*,
-- and garbage is what port A returns when port B writes the same address at
-- the same edge.
ruleset increment: 0..ADDRESSES; drain: boolean; garbage: count_t do
rule "hclk"
  (increment = ADDRESSES | clear_done & phase = FILLING & since_drain = RESTART_GAP) &
  (!drain | clear_done & (phase = DRAINING | since_increment = DRAIN_GAP)) &
  (increment = ADDRESSES | !drain)
==>
var
  read_valid: boolean;
  read_address: address_t;
  read_data: count_t;
  write: write_t;
  operand: count_t;
  next_p3: capture_t;
  next_p4: write_t;
begin
  -- port A, read for increment or drain
  if p1.valid & d1.valid then
    error "port A wanted by an increment and a drain";
  endif;
  read_valid := p1.valid | d1.valid;
  if p1.valid then
    read_address := p1.address;
  elsif d1.valid then
    read_address := d1.address;
  endif;

  -- port B, increment write, drain clear or clear after reset
  idle_write(write);
  if p4.valid then
    write := p4;
  endif;
  if d2.valid then
    if write.valid then
      error "port B wanted by an increment and a drain";
    endif;
    write.valid := true;
    write.address := d2.address;
    write.value := 0;
  endif;
  if clear_address < ADDRESSES then
    if write.valid then
      error "port B wanted during the clear after reset";
    endif;
    write.valid := true;
    write.address := clear_address;
    write.value := 0;
    clear_address := clear_address + 1;
    clear_done := clear_address = ADDRESSES;
  endif;

  -- read data, undefined on a same-address write
  if read_valid then
    if matches(write, read_address) then
      read_data := garbage;
    elsif isundefined(memory[read_address]) then
      error "bin read before the clear after reset has written it";
    else
      read_data := memory[read_address];
    endif;
  endif;

  -- p4, forwarded saturating increment, newest write first
  idle_write(next_p4);
  if p3.increment then
    if matches(p4, p3.address) then
      operand := p4.value;
    elsif matches(p5, p3.address) then
      operand := p5.value;
    elsif matches(p6, p3.address) then
      operand := p6.value;
    else
      operand := p3.data;
    endif;
    next_p4.valid := true;
    next_p4.address := p3.address;
    next_p4.value := saturate(operand);
  endif;

  -- a drain returns every increment presented before its read
  if d1.valid then
    d1.expected := hits[read_address];
    hits[read_address] := 0;
  endif;

  -- drain output
  if p3.drain then
    if p3.data != p3.expected then
      error "drain returns a count that differs from the increments to the bin";
    endif;
    dr_data.valid := true;
    dr_data.data := p3.data;
  else
    dr_data.valid := false;
    undefine dr_data.data;
  endif;

  -- p3, read data captured for the request read at the last edge
  next_p3.increment := p2.valid;
  next_p3.drain := d2.valid;
  if p2.valid then
    next_p3.address := p2.address;
  elsif d2.valid then
    next_p3.address := d2.address;
    next_p3.expected := d2.expected;
  endif;
  if p2.valid | d2.valid then
    next_p3.data := read_out;
  endif;
  if read_valid then
    read_out := read_data;
  else
    undefine read_out;
  endif;

  -- sram write
  if write.valid then
    memory[write.address] := write.value;
  endif;

  -- register shift
  p6 := p5;
  p5 := p4;
  p4 := next_p4;
  p3 := next_p3;
  p2 := p1;
  d2 := d1;

  -- boundary registers and the top's request state
  if increment < ADDRESSES then
    p1.valid := true;
    p1.address := increment;
    undefine p1.expected;
    if hits[increment] < COUNT_MAX then
      hits[increment] := hits[increment] + 1;
    endif;
    since_increment := 1;
  else
    idle_request(p1);
    if since_increment < DRAIN_GAP then
      since_increment := since_increment + 1;
    endif;
  endif;
  if since_drain < RESTART_GAP then
    since_drain := since_drain + 1;
  endif;
  if drain then
    if phase = FILLING then
      phase := DRAINING;
      sweep_address := 0;
    endif;
    d1.valid := true;
    d1.address := sweep_address;
    undefine d1.expected;
    if sweep_address = ADDRESSES - 1 then
      phase := FILLING;
      since_drain := 1;
      undefine sweep_address;
    else
      sweep_address := sweep_address + 1;
    endif;
  else
    idle_request(d1);
  endif;
end;
endruleset;

invariant "every bin holds the saturated number of increments to it"
  (clear_done & !p1.valid & !p2.valid & !p3.increment & !p4.valid &
   !d1.valid & !d2.valid & !p3.drain) ->
    forall address: address_t do
      memory[address] = hits[address]
    endforall;
