const
  ADDRESSES: 3;
  WORDS: 2;
  VERSIONS: 8;
  HISTORY: 5;
  WAIT: 2;

type
  address_t: 0..ADDRESSES-1;
  offer_t: 0..ADDRESSES;
  word_t: 0..WORDS-1;
  version_t: 0..VERSIONS-1;
  source_t: 0..HISTORY;
  history_t: 0..HISTORY-1;
  stage_t: 0..3;
  wait_t: 0..WAIT+1;

  operation_t: record
    valid: boolean;
    address: address_t;
    expect: version_t;
    data: version_t;
    unknown: boolean;
    source: source_t;
  end;

  entry_t: record
    valid: boolean;
    word: word_t;
    data: version_t;
  end;

var
  -- operation registers after E0 to E3
  stage: array [stage_t] of operation_t;

  -- merged words, newest first, with history[0] the register after E4
  history: array [history_t] of entry_t;

  -- write data, mask and address beside the macro, after E5
  write: entry_t;

  macro: array [word_t] of version_t;

  -- readout on port A
  readout_wants: boolean;
  readout_wait: wait_t;
  stall: boolean;

-- addresses 0 and 1 are two bytes of word 0, address 2 is word 1
function word(address: address_t): word_t;
begin
  return address / 2;
end;

function read_collides(): boolean;
begin
  return stage[0].valid & write.valid & write.word = word(stage[0].address);
end;

-- source select for the operation in E1, computed two cycles ahead of its add
function match(address: address_t): source_t;
begin
  if stage[2].valid & word(stage[2].address) = word(address) then
    return 1;
  endif;
  if stage[3].valid & word(stage[3].address) = word(address) then
    return 2;
  endif;
  for k: 0..2 do
    if history[k].valid & history[k].word = word(address) then
      return k + 3;
    endif;
  endfor;
  return 0;
end;

function older(version: version_t): version_t;
begin
  return (version + VERSIONS - 1) % VERSIONS;
end;

-- versions are kept relative to the newest operation on each word, so a new
-- operation ages every value of its word by one
procedure age(w: word_t);
begin
  macro[w] := older(macro[w]);
  for s: stage_t do
    if stage[s].valid & word(stage[s].address) = w then
      stage[s].expect := older(stage[s].expect);
      if !isundefined(stage[s].data) then
        stage[s].data := older(stage[s].data);
      endif;
    endif;
  endfor;
  for k: history_t do
    if history[k].valid & history[k].word = w then
      history[k].data := older(history[k].data);
    endif;
  endfor;
  if write.valid & write.word = w then
    write.data := older(write.data);
  endif;
end;

procedure idle_operation(var operation: operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

procedure idle_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

startstate
begin
  for s: stage_t do
    idle_operation(stage[s]);
  endfor;
  for k: history_t do
    idle_entry(history[k]);
  endfor;
  idle_entry(write);
  for w: word_t do
    macro[w] := 0;
  endfor;
  readout_wants := false;
  readout_wait := 0;
  stall := false;
end;

-- offer = ADDRESSES is a cycle without an operation.  value is what a read
-- returns when it is sampled on the edge that writes its word.
ruleset offer: offer_t; readout_request: boolean; value: version_t do
  rule "clock edge"
    value = 0 | read_collides()
  ==>
  var
    next_stage: array [stage_t] of operation_t;
    next_history: array [history_t] of entry_t;
    next_write: entry_t;
    sum: version_t;
    lane_reads: boolean;
    readout_reads: boolean;
    issued: boolean;
  begin
    -- port B
    if write.valid then
      assert write.data = (macro[write.word] + 1) % VERSIONS
        "write reaches the macro out of issue order";
    endif;

    -- port A
    lane_reads := stage[0].valid;
    readout_reads := readout_wants & !lane_reads;
    assert !(lane_reads & readout_reads) "two reads on port A";

    -- E1 read
    if stage[0].valid then
      next_stage[1] := stage[0];
      if read_collides() then
        next_stage[1].data := value;
        next_stage[1].unknown := true;
      else
        next_stage[1].data := macro[word(stage[0].address)];
        next_stage[1].unknown := false;
      endif;
    else
      idle_operation(next_stage[1]);
    endif;

    -- E2 source select
    if stage[1].valid then
      next_stage[2] := stage[1];
      next_stage[2].source := match(stage[1].address);
      if next_stage[2].source != 0 then
        undefine next_stage[2].data;
        undefine next_stage[2].unknown;
      endif;
    else
      idle_operation(next_stage[2]);
    endif;

    -- E3
    next_stage[3] := stage[2];

    -- E4 add
    if stage[3].valid then
      if stage[3].source = 0 then
        assert !stage[3].unknown "undefined read data reaches a sum";
        sum := stage[3].data;
      else
        assert history[stage[3].source - 1].valid
             & history[stage[3].source - 1].word = word(stage[3].address)
          "history entry holds another word";
        sum := history[stage[3].source - 1].data;
      endif;
      assert sum = stage[3].expect
        "operation misses the latest write to its word";
      next_history[0].valid := true;
      next_history[0].word := word(stage[3].address);
      next_history[0].data := (sum + 1) % VERSIONS;
    else
      idle_entry(next_history[0]);
    endif;
    for k: 1..HISTORY-1 do
      next_history[k] := history[k - 1];
    endfor;

    -- E5
    next_write := history[0];

    -- E6
    if write.valid then
      macro[write.word] := write.data;
    endif;

    -- E0
    issued := offer < ADDRESSES & !stall;
    if issued then
      next_stage[0].valid := true;
      next_stage[0].address := offer;
      next_stage[0].expect := 0;
      undefine next_stage[0].data;
      undefine next_stage[0].unknown;
      undefine next_stage[0].source;
    else
      idle_operation(next_stage[0]);
    endif;

    stage := next_stage;
    history := next_history;
    write := next_write;
    if issued then
      age(word(offer));
    endif;

    -- readout wait and stall
    stall := false;
    if readout_wants & !readout_reads then
      assert readout_wait <= WAIT "readout waits past its stall";
      readout_wait := readout_wait + 1;
      stall := readout_wait = WAIT;
    else
      readout_wait := 0;
    endif;
    readout_wants := (readout_wants & !readout_reads) | readout_request;
  end;
endruleset;

-- reachability of the cases that the checks are meant for

cover "read sampled on the edge of a write to its word"
  stage[1].valid & stage[1].unknown;

cover "source at distance 1"
  stage[2].valid & stage[2].source = 1;

cover "source at distance 5"
  stage[2].valid & stage[2].source = 5;

cover "lanes stalled for the readout"
  stall;

cover "readout served after the stall"
  readout_wait = WAIT + 1;
