-- swath buffer ordering, row level

const
  WRITERS: 2;
  SLOTS: 2;
  ROWS: 5;
  -- 8-bit tags over 64 slots
  TAGS: 4 * SLOTS;
  -- the lower of the halo tag's two bits, see Protocol models
  HALO_TAGS: 2;

type
  writer_t: 0 .. WRITERS - 1;
  slot_t: 0 .. SLOTS - 1;
  row_t: 0 .. ROWS - 1;
  pointer_t: 0 .. ROWS;
  side_t: scalarset(2);

  -- RECOVERING: link up, history not yet restarted
  link_t: enum { UP, RECOVERING, EARLY, LATE };
  seam_t: enum { PENDING, POLLED };

  writer_state: record
    link: link_t;
    live: boolean;
    along: boolean;
    next: pointer_t;
    row: pointer_t;
    filled: array [slot_t] of boolean;
    seam: seam_t;
  end;

  halo_state: record
    row: row_t;
    empty: boolean;
    pixels: row_t;
  end;

  slot_state: record
    body: array [writer_t] of row_t;
    zone: row_t;
  end;

  tx_state: record
    free: pointer_t;
    completion: pointer_t;
  end;

  proc_state: record
    crossing: pointer_t;
    effective: pointer_t;
  end;

var
  owner: writer_t;
  writer: array [writer_t] of writer_state;
  halo: array [slot_t] of halo_state;
  buffer: array [slot_t] of slot_state;
  floor: pointer_t;
  tx: array [side_t] of tx_state;
  proc: array [side_t] of proc_state;
  calm: boolean;

-- pointers

function completion(): pointer_t;
var c: pointer_t;
begin
  c := ROWS;
  for b: writer_t do
    if writer[b].row < c then
      c := writer[b].row;
    endif;
  endfor;
  return c;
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

function start_limit(): pointer_t;
begin
  if lower_free() + SLOTS < ROWS then
    return lower_free() + SLOTS;
  endif;
  return ROWS;
end;

function any_live(): boolean;
begin
  return exists b: writer_t do writer[b].live endexists;
end;

-- a tag comparison is exact only while the rows lie less than half the tag range apart
function before(a: pointer_t; b: pointer_t): boolean;
begin
  assert a < b + TAGS / 2 & b < a + TAGS / 2 "row tags compared out of range";
  return a < b;
end;

function halo_tag(r: row_t): 0 .. HALO_TAGS - 1;
begin
  return (r / SLOTS) % HALO_TAGS;
end;

function neighbor(b: writer_t): writer_t;
begin
  return WRITERS - 1 - b;
end;

function swath_done(): boolean;
begin
  return forall b: writer_t do writer[b].row = ROWS endforall
       & forall s: side_t do tx[s].free = ROWS endforall;
end;

-- the live floor keeps up with the published rows
procedure update_floor();
begin
  if !any_live() then
    floor := completion();
  else
    for i: pointer_t do
      if floor < ROWS & forall b: writer_t do !writer[b].live | writer[b].row > floor endforall then
        floor := floor + 1;
      endif;
    endfor;
  endif;
end;

procedure update_live(b: writer_t);
begin
  writer[b].live := writer[b].link = UP | writer[b].link = RECOVERING
                  | (writer[b].along & !writer[b].filled[writer[b].next % SLOTS]);
  update_floor();
end;

-- checks on every buffer write

procedure store(var column: row_t; r: row_t);
begin
  if isundefined(column) then
    assert r < SLOTS "slot skipped a row";
  else
    assert column + SLOTS = r "column written twice or out of order";
  endif;
  for s: side_t do
    assert tx[s].free + SLOTS > r "slot written while its old row may still be read";
  endfor;
  column := r;
end;

procedure check_row(r: row_t);
var k: slot_t;
begin
  k := r % SLOTS;
  for b: writer_t do
    assert !isundefined(buffer[k].body[b]) & buffer[k].body[b] = r "row sent with a stale segment";
  endfor;
  assert !isundefined(buffer[k].zone) & buffer[k].zone = r "row sent with a stale seam zone";
end;

ruleset pattern: writer_t do
  startstate "swath start"
  begin
    owner := pattern;
    for b: writer_t do
      writer[b].link := UP;
      writer[b].live := true;
      writer[b].along := false;
      writer[b].next := 0;
      writer[b].row := 0;
      undefine writer[b].filled;
      writer[b].seam := PENDING;
    endfor;
    undefine halo;
    undefine buffer;
    floor := 0;
    for s: side_t do
      tx[s].free := 0;
      tx[s].completion := 0;
      proc[s].crossing := 0;
      proc[s].effective := 0;
    endfor;
    calm := false;
  end;
endruleset;

-- resamplers

ruleset b: writer_t do

  -- the sequencer decides the row and the along pass starts it, with the non-owner's head word
  rule "start row"
    !writer[b].along & writer[b].next < ROWS & writer[b].next <= writer[b].row + 1
    & before(writer[b].next, start_limit())
    & (writer[b].link != LATE
       | (any_live() & before(writer[b].next, floor))
       | !calm | !any_live())
  ==>
  var r: row_t;
      k: slot_t;
      fill: boolean;
      o: writer_t;
  begin
    r := writer[b].next;
    k := r % SLOTS;
    fill := writer[b].link != UP;
    cover "row filled behind the live floor"
      fill & writer[b].link = LATE & any_live() & r < floor;

    writer[b].filled[k] := fill;
    writer[b].along := true;

    if owner != b then
      o := owner;
      assert (isundefined(halo[k].row) & r < SLOTS) | (!isundefined(halo[k].row) & halo[k].row + SLOTS = r)
             "halo written out of order";
      assert writer[o].row + SLOTS > r
             "halo overwritten before its owner used it";
      halo[k].row := r;
      halo[k].empty := fill;
      if !fill then
        undefine halo[k].pixels;
      endif;
    endif;
    update_live(b);
  end;

  -- last halo pixel written, then next_row moves past the row
  rule "finish along pass"
    writer[b].along
  ==>
  var r: row_t;
      k: slot_t;
  begin
    r := writer[b].next;
    k := r % SLOTS;
    if owner != b & !writer[b].filled[k] then
      halo[k].pixels := r;
    endif;
    writer[b].next := r + 1;
    writer[b].along := false;
    update_live(b);
  end;

  -- owner: the weight engine starts once the head word is tagged r, or at once for a neighbour not live
  rule "owner polls the halo"
    owner = b & writer[b].seam = PENDING & writer[b].row < ROWS
    & (writer[b].next > writer[b].row | writer[b].along)
  ==>
  var r: row_t;
      k: slot_t;
      n: writer_t;
      tagged: boolean;
  begin
    r := writer[b].row;
    k := r % SLOTS;
    n := neighbor(b);
    tagged := !isundefined(halo[k].row) & halo_tag(halo[k].row) = halo_tag(r);
    assert !tagged | halo[k].row = r "seam zones from the halo of another row";
    if tagged | !writer[n].live then
      writer[b].seam := POLLED;
    else
      cover "engine waits for the neighbour's head word" true;
    endif;
  end;

  -- owner rule, the head word again and the pixel words, then the across pass and the publication
  rule "write and publish row"
    writer[b].row < writer[b].next
    & (owner != b
       | (writer[b].seam = POLLED & !(writer[neighbor(b)].live & !before(writer[b].row, writer[neighbor(b)].next))))
  ==>
  var r: row_t;
      k: slot_t;
      n: writer_t;
      tagged: boolean;
      found: boolean;
  begin
    r := writer[b].row;
    k := r % SLOTS;
    n := neighbor(b);
    if owner = b then
      tagged := !isundefined(halo[k].row) & halo_tag(halo[k].row) = halo_tag(r);
      assert !tagged | halo[k].row = r "seam zones from the halo of another row";
      found := tagged & !halo[k].empty;
      if found then
        assert !isundefined(halo[k].pixels) & halo[k].pixels = r "seam zones from a partly written halo";
      else
        -- fill taps only for a neighbour that is lost or filled this row
        assert !writer[n].live | (tagged & halo[k].empty) "seam degraded while its neighbor was live";
        cover "seam zones from a no-data entry" tagged;
        cover "seam zones while the neighbour is lost" !writer[n].live;
      endif;
      store(buffer[k].zone, r);
    endif;
    store(buffer[k].body[b], r);

    writer[b].row := r + 1;
    writer[b].seam := PENDING;
    undefine writer[b].filled[k];
    update_floor();
  end;

  rule "link lost"
    !calm & (writer[b].link = UP | writer[b].link = RECOVERING) & writer[b].next < ROWS
  ==>
  begin
    writer[b].link := EARLY;
    update_live(b);
  end;

  rule "link relocked"
    !calm & (writer[b].link = EARLY | writer[b].link = LATE)
  ==>
  begin
    writer[b].link := RECOVERING;
    update_live(b);
  end;

  rule "hundred line times of loss"
    writer[b].link = EARLY
  ==>
  begin
    writer[b].link := LATE;
  end;

  rule "history restarts"
    writer[b].link = RECOVERING
  ==>
  begin
    writer[b].link := UP;
  end;

endruleset;


-- transmit sides, reset in the exchange model

ruleset s: side_t do

  rule "completion crosses to tx"
    tx[s].completion != proc[s].crossing
  ==>
  begin
    tx[s].completion := proc[s].crossing;
  end;

  rule "send row"
    tx[s].free < tx[s].completion
  ==>
  begin
    check_row(tx[s].free);
    tx[s].free := tx[s].free + 1;
  end;

  rule "free pointer crosses to proc"
    proc[s].effective != tx[s].free
  ==>
  begin
    proc[s].effective := tx[s].free;
  end;

  rule "crossing steps"
    proc[s].crossing < completion()
  ==>
  begin
    proc[s].crossing := proc[s].crossing + 1;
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

cover "owner waits for its neighbour"
  writer[owner].seam = POLLED & writer[neighbor(owner)].live & writer[neighbor(owner)].next <= writer[owner].row;

cover "writer held by the start limit"
  exists b: writer_t do
    !writer[b].along & writer[b].next < ROWS & writer[b].next >= start_limit()
  endexists;

cover "halo slot holds the previous generation"
  exists k: slot_t do
    !isundefined(halo[k].row) & writer[owner].row < ROWS & writer[owner].row % SLOTS = k
    & halo[k].row + SLOTS = writer[owner].row
  endexists;

invariant "free pointer behind completion"
  forall s: side_t do
    proc[s].effective <= tx[s].free & tx[s].free <= tx[s].completion
    & tx[s].completion <= proc[s].crossing & proc[s].crossing <= completion()
  endforall;

liveness "swath completes once disturbances end"
  !calm | swath_done();
