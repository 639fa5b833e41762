const
  PROCESSES: 2;
  QUEUE: 2;
  WORDS: 2;
  FULL: 2;
  LANE_WRITES: 2;
  TICKETS: 3;

type
  process_t: scalarset(PROCESSES);
  word_t: 0..WORDS-1;
  word_count_t: 0..WORDS;
  slot_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  sum_t: 0..FULL;
  ticket_t: 0..TICKETS-1;
  write_slot_t: 0..LANE_WRITES-1;
  write_count_t: 0..LANE_WRITES;

  readout_t: enum { no_readout, stream, stream_clear };
  clear_t: enum { no_clear, clear_pending, clear_running, clear_done };
  busy_t: enum { idle, reading, reading_clear, clear_wait, clearing };
  outcome_t: enum { paired, dropped };

  sums_t: array [word_t] of sum_t;

  descriptor_t: record
    process: process_t;
    new_packet: boolean;
    readout: readout_t;
    cleared: clear_t;
  end;

  -- tickets count from the oldest readout not yet finished, so that one
  -- always holds ticket 0
  request_t: record
    valid: boolean;
    process: process_t;
    ticket: ticket_t;
    expected: sums_t;
  end;

  reader_t: record
    active: boolean;
    process: process_t;
    ticket: ticket_t;
    expected: sums_t;
    word: word_t;
  end;

  pulse_t: record
    valid: boolean;
    process: process_t;
  end;

  cleaner_t: record
    active: boolean;
    process: process_t;
    word: word_t;
  end;

  lane_write_t: record
    process: process_t;
    word: word_t;
    value: sum_t;
  end;

var
  -- banks
  bank: array [process_t] of sums_t;
  sweeping: boolean;
  sweep_word: word_t;

  -- lanes, as writes not yet at the macro
  lane_writes: array [write_slot_t] of lane_write_t;
  lane_pending: write_count_t;

  -- process control
  queue: array [slot_t] of descriptor_t;
  queued: queue_count_t;
  combining: boolean;
  combined: word_count_t;
  busy: array [process_t] of busy_t;
  clear_outstanding: boolean;
  open_readouts: ticket_t;

  -- messages
  rdq: request_t;
  rd_done: pulse_t;
  clr: pulse_t;
  clr_done: pulse_t;

  -- readout
  reader: reader_t;

  -- clear engine
  cleaner: cleaner_t;

  -- reference sums in descriptor order
  reference: array [process_t] of sums_t;

function plus_one(value: sum_t): sum_t;
begin
  if value = FULL then
    return FULL;
  endif;
  return value + 1;
end;

function inflight(p: process_t): boolean;
begin
  for i: write_slot_t do
    if i < lane_pending & lane_writes[i].process = p then
      return true;
    endif;
  endfor;
  return false;
end;

function combining_on(p: process_t): boolean;
begin
  return combining & queue[0].process = p;
end;

function reading_on(p: process_t): boolean;
begin
  return (rdq.valid & rdq.process = p) | (reader.active & reader.process = p);
end;

function clearing_on(p: process_t): boolean;
begin
  return cleaner.active & cleaner.process = p;
end;

-- new-packet clear of queue slot k, ahead of its turn when k > 0
function may_clear(k: slot_t): boolean;
var
  p: process_t;
begin
  if k >= queued | clear_outstanding then
    return false;
  endif;
  if queue[k].cleared != clear_pending then
    return false;
  endif;

  p := queue[k].process;
  if busy[p] != idle | inflight(p) | combining_on(p) then
    return false;
  endif;

  for j: slot_t do
    if j < k & queue[j].process = p then
      return false;
    endif;
  endfor;
  return true;
end;

function head_ready(): boolean;
var
  p: process_t;
begin
  if queued = 0 | combining then
    return false;
  endif;
  p := queue[0].process;
  return busy[p] = idle
       & (queue[0].cleared = no_clear | queue[0].cleared = clear_done);
end;

procedure pop();
begin
  for k: slot_t do
    if k + 1 < queued then
      queue[k] := queue[k + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
end;

startstate
begin
  undefine bank;
  sweeping := true;
  sweep_word := 0;

  undefine lane_writes;
  lane_pending := 0;

  undefine queue;
  queued := 0;
  combining := false;
  undefine combined;
  for p: process_t do
    busy[p] := idle;
  endfor;
  clear_outstanding := false;
  open_readouts := 0;

  undefine rdq;
  rdq.valid := false;
  undefine rd_done;
  rd_done.valid := false;
  undefine clr;
  clr.valid := false;
  undefine clr_done;
  clr_done.valid := false;

  undefine reader;
  reader.active := false;
  undefine cleaner;
  cleaner.active := false;

  for p: process_t do
    for w: word_t do
      reference[p][w] := 0;
    endfor;
  endfor;
end;

-- sweep after reset

rule "sweep writes a word"
  sweeping
==>
begin
  for p: process_t do
    bank[p][sweep_word] := 0;
  endfor;
  if sweep_word = WORDS - 1 then
    sweeping := false;
    undefine sweep_word;
  else
    sweep_word := sweep_word + 1;
  endif;
end;

-- descriptor port

ruleset p: process_t; new_packet: boolean; readout: readout_t do
  rule "descriptor taken"
    !sweeping & queued < QUEUE
  ==>
  begin
    queue[queued].process := p;
    queue[queued].new_packet := new_packet;
    queue[queued].readout := readout;
    if new_packet then
      queue[queued].cleared := clear_pending;
    else
      queue[queued].cleared := no_clear;
    endif;
    queued := queued + 1;
  end;
endruleset;

-- clear requests

ruleset k: slot_t do
  rule "control requests a new-packet clear"
    may_clear(k)
  ==>
  begin
    clr.valid := true;
    clr.process := queue[k].process;
    queue[k].cleared := clear_running;
    clear_outstanding := true;
  end;
endruleset;

ruleset p: process_t do
  rule "control requests a readout clear"
    busy[p] = clear_wait & !clear_outstanding
  ==>
  begin
    clr.valid := true;
    clr.process := p;
    busy[p] := clearing;
    clear_outstanding := true;
  end;
endruleset;

-- pairing and combine

ruleset outcome: outcome_t do
  rule "control pairs the head descriptor"
    head_ready()
  ==>
  var
    p: process_t;
  begin
    p := queue[0].process;
    if queue[0].new_packet then
      for w: word_t do
        reference[p][w] := 0;
      endfor;
    endif;

    if outcome = paired then
      combining := true;
      combined := 0;
    else
      pop();
    endif;
  end;
endruleset;

rule "lane takes an operation"
  combining & combined < WORDS & lane_pending < LANE_WRITES
==>
var
  p: process_t;
  w: word_t;
  value: sum_t;
  forwarded: boolean;
begin
  p := queue[0].process;
  w := combined;

  -- a lane read returns the newest write to its word, which lane.m checks
  forwarded := false;
  for i: write_slot_t do
    if i < lane_pending
       & lane_writes[i].process = p & lane_writes[i].word = w then
      value := lane_writes[i].value;
      forwarded := true;
    endif;
  endfor;
  if !forwarded then
    assert !isundefined(bank[p][w]) "sum read before the sweep cleared it";
    value := bank[p][w];
  endif;

  assert value = reference[p][w] "combine adds to the wrong sum";
  reference[p][w] := plus_one(reference[p][w]);

  lane_writes[lane_pending].process := p;
  lane_writes[lane_pending].word := w;
  lane_writes[lane_pending].value := plus_one(value);
  lane_pending := lane_pending + 1;
  combined := combined + 1;
end;

ruleset cut: boolean do
  rule "control ends the subpacket"
    combining
    & ((cut & combined < WORDS) | (!cut & combined = WORDS))
    & (queue[0].readout = no_readout | !rdq.valid)
  ==>
  var
    p: process_t;
  begin
    p := queue[0].process;
    if queue[0].readout != no_readout then
      rdq.valid := true;
      rdq.process := p;
      rdq.ticket := open_readouts;
      rdq.expected := reference[p];
      open_readouts := open_readouts + 1;
      if queue[0].readout = stream then
        busy[p] := reading;
      else
        busy[p] := reading_clear;
        for w: word_t do
          reference[p][w] := 0;
        endfor;
      endif;
    endif;

    combining := false;
    undefine combined;
    pop();
  end;
endruleset;

-- lane writes

rule "lane write reaches the macro"
  lane_pending > 0
==>
begin
  bank[lane_writes[0].process][lane_writes[0].word] := lane_writes[0].value;
  for i: write_slot_t do
    if i + 1 < lane_pending then
      lane_writes[i] := lane_writes[i + 1];
    endif;
  endfor;
  lane_pending := lane_pending - 1;
  undefine lane_writes[lane_pending];
end;

-- readout

rule "readout takes a request"
  rdq.valid & !reader.active
==>
begin
  reader.active := true;
  reader.process := rdq.process;
  reader.ticket := rdq.ticket;
  reader.expected := rdq.expected;
  reader.word := 0;
  undefine rdq;
  rdq.valid := false;
end;

rule "readout reads a word"
  reader.active
  & (reader.word > 0 | !inflight(reader.process))
  & (reader.word < WORDS - 1 | !rd_done.valid)
==>
var
  p: process_t;
  w: word_t;
begin
  p := reader.process;
  w := reader.word;
  assert !isundefined(bank[p][w]) "sum read before the sweep cleared it";
  assert bank[p][w] = reader.expected[w]
    "readout differs from the subpackets combined since the last clear";

  if w = WORDS - 1 then
    assert reader.ticket = 0 "readouts leave out of request order";
    if rdq.valid then
      rdq.ticket := rdq.ticket - 1;
    endif;
    open_readouts := open_readouts - 1;
    rd_done.valid := true;
    rd_done.process := p;
    undefine reader;
    reader.active := false;
  else
    reader.word := w + 1;
  endif;
end;

rule "control receives rd_done"
  rd_done.valid
==>
var
  p: process_t;
begin
  p := rd_done.process;
  switch busy[p]
  case reading:
    busy[p] := idle;
  case reading_clear:
    busy[p] := clear_wait;
  else
    error "rd_done for a process without a readout";
  endswitch;
  undefine rd_done;
  rd_done.valid := false;
end;

-- clear engine

rule "clear engine takes a request"
  clr.valid
==>
begin
  if cleaner.active then
    error "clear request while a clear runs";
  endif;
  cleaner.active := true;
  cleaner.process := clr.process;
  cleaner.word := 0;
  undefine clr;
  clr.valid := false;
end;

rule "clear engine writes a word"
  cleaner.active & (cleaner.word < WORDS - 1 | !clr_done.valid)
==>
var
  p: process_t;
  w: word_t;
begin
  p := cleaner.process;
  w := cleaner.word;
  bank[p][w] := 0;
  if w = WORDS - 1 then
    clr_done.valid := true;
    clr_done.process := p;
    undefine cleaner;
    cleaner.active := false;
  else
    cleaner.word := w + 1;
  endif;
end;

rule "control receives clr_done"
  clr_done.valid
==>
var
  p: process_t;
  found: boolean;
begin
  p := clr_done.process;
  found := false;
  if clear_outstanding & busy[p] = clearing then
    busy[p] := idle;
    found := true;
  endif;
  for k: slot_t do
    if clear_outstanding & k < queued
       & queue[k].process = p & queue[k].cleared = clear_running then
      queue[k].cleared := clear_done;
      found := true;
    endif;
  endfor;
  if !found then
    error "clr_done without a matching clear request";
  endif;

  clear_outstanding := false;
  undefine clr_done;
  clr_done.valid := false;
end;

-- ownership

invariant "combine and readout of one process"
  forall p: process_t do !(combining_on(p) & reading_on(p)) endforall;

invariant "combine and clear of one process"
  forall p: process_t do !(combining_on(p) & clearing_on(p)) endforall;

invariant "clear and readout of one process"
  forall p: process_t do !(clearing_on(p) & reading_on(p)) endforall;

invariant "clear against lane writes in flight"
  forall p: process_t do !(clearing_on(p) & inflight(p)) endforall;

invariant "readout of a process that is not busy"
  forall p: process_t do
    reading_on(p) -> (busy[p] = reading | busy[p] = reading_clear)
  endforall;

-- progress

liveness "every unit can return to idle"
  !sweeping & queued = 0 & !combining & lane_pending = 0
  & !rdq.valid & !reader.active & !rd_done.valid
  & !clr.valid & !cleaner.active & !clr_done.valid
  & forall p: process_t do busy[p] = idle endforall;

-- reachability of the cases that the checks are meant for

cover "new-packet clear beside a combine of another process"
  cleaner.active & combining & queue[0].process != cleaner.process;

cover "new-packet clear done ahead of its turn"
  queued = QUEUE & queue[QUEUE - 1].cleared = clear_done;

cover "descriptor waits for a busy process"
  queued > 0 & !combining & busy[queue[0].process] != idle;

cover "two lane writes to one word in flight"
  lane_pending = 2
  & lane_writes[0].process = lane_writes[1].process
  & lane_writes[0].word = lane_writes[1].word;

cover "readout waits for lane writes"
  reader.active & reader.word = 0 & inflight(reader.process);

cover "readout request waits behind a readout"
  rdq.valid & reader.active;

cover "readout clear running"
  exists p: process_t do busy[p] = clearing endexists;
