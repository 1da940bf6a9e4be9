-- pointer exchange of the swath buffer with the transmit sides

const
  SLOTS: 2;
  ROWS: 6;

type
  slot_t: 0 .. SLOTS - 1;
  row_t: 0 .. ROWS - 1;
  pointer_t: 0 .. ROWS;
  side_t: scalarset(2);

  proc_mode_t: enum { COPY, FOLLOW, HOLD };

  tx_mode_t: enum { RESETTING, WAITING, RUN };

  -- Closing, free and the free pointer's crossing carry no reset. No row below sent may be counted as
  -- dropped, because it left the pins or, below a load, was counted already.
  tx_state: record
    mode: tx_mode_t;
    loaded: boolean;
    closing: boolean;
    free: pointer_t;
    sent: pointer_t;
    completion: pointer_t;
    view: proc_mode_t;
  end;

  -- dropped counts the rows of ROWS_DROPPED since the side last loaded
  proc_state: record
    mode: proc_mode_t;
    crossing: pointer_t;
    effective: pointer_t;
    fresh: boolean;
    dropped: pointer_t;
    resetting: boolean;
    loaded: boolean;
  end;

var
  published: pointer_t;
  limit: pointer_t;
  buffer: array [slot_t] of row_t;
  tx: array [side_t] of tx_state;
  proc: array [side_t] of proc_state;
  calm: boolean;

-- the writers publish in order, so C is their published count
function completion(): pointer_t;
begin
  return published;
end;

function lower_free(): pointer_t;
var f: pointer_t;
begin
  f := ROWS;
  for s: side_t do
    if proc[s].effective < f then
      f := proc[s].effective;
    endif;
  endfor;
  return f;
end;

function swath_done(): boolean;
begin
  return published = ROWS & forall s: side_t do tx[s].mode = RUN & tx[s].free = ROWS endforall;
end;

function may_send(s: side_t): boolean;
begin
  return tx[s].mode = RUN & !isundefined(tx[s].completion) & tx[s].free < tx[s].completion & !tx[s].closing;
end;

-- the row counts as sent once its last crc nibble has passed to the serializers
procedure close_row(s: side_t);
begin
  assert !isundefined(buffer[tx[s].free % SLOTS]) & buffer[tx[s].free % SLOTS] = tx[s].free
         "row sent with a stale slot";
  tx[s].sent := tx[s].free + 1;
end;

procedure reset_side(s: side_t);
begin
  tx[s].mode := RESETTING;
  tx[s].loaded := false;
  undefine tx[s].completion;
  tx[s].view := COPY;
end;

startstate "swath start"
begin
  published := 0;
  limit := 0;
  undefine buffer;
  for s: side_t do
    tx[s].mode := RUN;
    tx[s].loaded := false;
    tx[s].closing := false;
    tx[s].free := 0;
    tx[s].sent := 0;
    tx[s].completion := 0;
    tx[s].view := COPY;
    proc[s].mode := COPY;
    proc[s].crossing := 0;
    proc[s].effective := 0;
    undefine proc[s].fresh;
    proc[s].dropped := 0;
    proc[s].resetting := false;
    proc[s].loaded := false;
  endfor;
  calm := false;
end;

-- resamplers, as one writer of whole rows

rule "start limit follows"
  limit != lower_free()
==>
begin
  assert lower_free() > limit "start limit moved back";
  limit := lower_free();
end;

rule "write and publish row"
  published < ROWS & published < limit + SLOTS
==>
var k: slot_t;
begin
  k := published % SLOTS;
  cover "row written beyond a side in reset"
    exists s: side_t do tx[s].mode != RUN & published >= tx[s].free + SLOTS endexists;
  if isundefined(buffer[k]) then
    assert published < SLOTS "slot skipped a row";
  else
    assert buffer[k] + SLOTS = published "slot written twice or out of order";
  endif;
  for s: side_t do
    if tx[s].mode = RUN then
      assert tx[s].free + SLOTS > published "slot written while its old row may still be read";
    endif;
  endfor;
  buffer[k] := published;
  published := published + 1;
end;

-- transmit sides

ruleset s: side_t do

  -- a reset pulse clears the side's views, which may then lag as long as a held reset would make them
  rule "tx reset"
    !calm & tx[s].free < ROWS
  ==>
  begin
    reset_side(s);
  end;

  -- the reset asserts after a closing edge and before the step that it starts
  rule "tx reset after a closing edge"
    !calm & may_send(s)
  ==>
  begin
    close_row(s);
    tx[s].closing := true;
    reset_side(s);
  end;

  -- resetting and loaded cross in one synchronizer
  rule "side state crosses"
    proc[s].resetting != (tx[s].mode = RESETTING) | proc[s].loaded != tx[s].loaded
  ==>
  begin
    proc[s].resetting := tx[s].mode = RESETTING;
    proc[s].loaded := tx[s].loaded;
  end;

  -- FOLLOW and HOLD cross in one synchronizer, held clear in reset
  rule "proc mode crosses"
    tx[s].view != proc[s].mode
  ==>
  begin
    assert tx[s].mode != RUN | proc[s].mode != FOLLOW "follow seen by a running side";
    tx[s].view := proc[s].mode;
  end;

  rule "tx sees follow"
    tx[s].mode = RESETTING & tx[s].view = FOLLOW
  ==>
  begin
    tx[s].mode := WAITING;
  end;

  -- The side loads the held copy of C into its free pointer and its row counter. It waits three cycles
  -- with HOLD in view, longer than its reset state takes to cross, so proc_clk sees it out of reset by then.
  rule "tx loads"
    tx[s].mode = WAITING & tx[s].view = HOLD & !tx[s].loaded & !isundefined(tx[s].completion)
    & !proc[s].resetting
  ==>
  begin
    assert !tx[s].closing & tx[s].completion >= tx[s].free "reset end moved the side back";
    assert proc[s].mode = HOLD & tx[s].completion = proc[s].crossing "side loaded a value proc_clk does not hold";
    assert proc[s].dropped = tx[s].completion - tx[s].free "rows skipped but not counted as dropped";
    cover "rows dropped in a tx reset" tx[s].completion > tx[s].free;
    tx[s].free := tx[s].completion;
    tx[s].loaded := true;
    tx[s].mode := RUN;
    tx[s].sent := tx[s].free;
    proc[s].dropped := 0;
  end;

  rule "tx loaded falls"
    tx[s].loaded & tx[s].view != HOLD
  ==>
  begin
    tx[s].loaded := false;
  end;

  -- closing edge and step in one, as no reset comes between them
  rule "send row"
    may_send(s)
  ==>
  begin
    close_row(s);
    tx[s].free := tx[s].free + 1;
  end;

  -- the step that a closing edge starts is finished whatever the side's reset does
  rule "free pointer steps"
    tx[s].closing
  ==>
  begin
    cover "row freed after proc_clk saw the reset" proc[s].resetting;
    tx[s].free := tx[s].free + 1;
    tx[s].closing := false;
  end;

  -- the crossing of C is held in FOLLOW and cleared by the side's reset
  rule "completion crosses to tx"
    proc[s].mode != FOLLOW
    & (isundefined(tx[s].completion) | tx[s].completion != proc[s].crossing)
  ==>
  begin
    tx[s].completion := proc[s].crossing;
  end;

  -- The side's reset leaves the crossing running. Outside COPY only the copy of a loaded side matters, as
  -- the freed rows are then the copy of C.
  rule "free pointer crosses to proc"
    (proc[s].mode = COPY -> proc[s].effective != tx[s].free)
    & (proc[s].mode != COPY -> tx[s].mode = RUN & (isundefined(proc[s].fresh) | !proc[s].fresh))
  ==>
  begin
    if proc[s].mode = COPY then
      assert tx[s].free >= proc[s].effective "free pointer moved back";
      proc[s].effective := tx[s].free;
    else
      proc[s].fresh := tx[s].free = proc[s].crossing;
    endif;
  end;

  -- proc_clk waits ten cycles from COPY, in which the crossed free pointer catches up
  rule "proc sees side in reset"
    proc[s].resetting & proc[s].mode != FOLLOW
    & (proc[s].mode = COPY -> proc[s].effective = tx[s].free & !tx[s].closing)
  ==>
  begin
    if proc[s].mode = COPY then
      proc[s].crossing := proc[s].effective;
    endif;
    proc[s].mode := FOLLOW;
    proc[s].effective := proc[s].crossing;
    proc[s].fresh := false;
    undefine tx[s].completion;
  end;

  -- one step a proc_clk cycle, each step in FOLLOW a dropped row
  rule "crossing steps"
    proc[s].mode != HOLD & proc[s].crossing < completion()
  ==>
  begin
    if proc[s].mode = FOLLOW then
      assert proc[s].crossing >= tx[s].sent "rows sent counted as dropped";
      proc[s].dropped := proc[s].dropped + 1;
    endif;
    proc[s].crossing := proc[s].crossing + 1;
    if proc[s].mode != COPY then
      proc[s].effective := proc[s].crossing;
    endif;
  end;

  rule "proc sees side out of reset"
    proc[s].mode = FOLLOW & !proc[s].resetting
  ==>
  begin
    proc[s].mode := HOLD;
  end;

  rule "proc sees side loaded"
    proc[s].mode = HOLD & proc[s].loaded & proc[s].fresh
  ==>
  begin
    proc[s].mode := COPY;
    undefine proc[s].fresh;
  end;

endruleset;

-- environment

rule "disturbances end"
  !calm
==>
begin
  calm := true;
end;

rule "swath ended"
  swath_done()
==>
begin
end;

cover "both sides in reset"
  forall s: side_t do tx[s].mode != RUN endforall;

cover "writer held by a side in HOLD"
  published < ROWS & published >= limit + SLOTS & exists s: side_t do proc[s].mode = HOLD endexists;

invariant "free pointer behind completion"
  forall s: side_t do
    (proc[s].mode = COPY | proc[s].effective = proc[s].crossing) & proc[s].crossing <= completion()
    & proc[s].effective <= completion() & tx[s].sent <= completion()
  endforall;

liveness "swath completes once disturbances end"
  !calm | swath_done();
