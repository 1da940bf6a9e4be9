-- swath buffer write path, one rule per proc_clk cycle

const
  WRITERS: 3;
  SEAMS: WRITERS - 1;
  SLOTS: 2;
  ROWS: 4;
  -- a segment has BODY columns of its own, and each zone one column in the owner's segment and two in the
  -- neighbour's, where the design has 122 to 128 and three and three
  BODY: 2;
  COLUMNS: WRITERS * BODY + 3 * SEAMS;
  -- the own queue holds 4 writes and the resampler's queue 16
  OWN_DEPTH: 2;
  QUEUE: 2;
  -- halo slot of row r holds r or r - SLOTS, told apart by the tag
  HALO_TAGS: 2;

type
  writer_t: 0 .. WRITERS - 1;
  seam_t: 0 .. SEAMS - 1;
  slot_t: 0 .. SLOTS - 1;
  row_t: 0 .. ROWS - 1;
  pointer_t: 0 .. ROWS;
  column_t: 0 .. COLUMNS - 1;
  -- ports of a segment: 0 own, 1 from the left neighbour, 2 from the right neighbour
  port_t: 0 .. 2;

  -- front of the row: idle, along pass, halo pixels, next_row, seams, issue
  front_t: enum { IDLE, ALONG, PIXELS, FINISHED, POLL, OWNER, ISSUE };
  publish_t: enum { R_IDLE, R_FLAGS, R_GAP, R_IDLE_WAIT };

  write_t: record
    column: column_t;
    row: row_t;
  end;

  issued_t: record
    segment: writer_t;
    port: port_t;
    column: column_t;
    row: row_t;
    last: boolean;
  end;

  writer_state: record
    front: front_t;
    row: pointer_t;
    side: seam_t;
    issue: 0 .. 5 + BODY;
    next: pointer_t;
    neighbor_next: array [seam_t] of pointer_t;
    queue: array [0 .. QUEUE - 1] of issued_t;
    count: 0 .. QUEUE;
    published: pointer_t;
    blocked: boolean;
    publish: publish_t;
    gap: 0 .. 2;
  end;

  segment_state: record
    own: array [0 .. OWN_DEPTH - 1] of write_t;
    own_count: 0 .. OWN_DEPTH;
    seam: array [1 .. 2] of write_t;
    last_grant: port_t;
    stage: write_t;
    stage_port: port_t;
  end;

  halo_state: record
    row: row_t;
    pixels: row_t;
  end;

  tx_state: record
    next: pointer_t;
    column: column_t;
    completion: pointer_t;
  end;

var
  owner: array [seam_t] of writer_t;
  writer: array [writer_t] of writer_state;
  segment: array [writer_t] of segment_state;
  buffer: array [slot_t] of array [column_t] of row_t;
  flags: array [slot_t] of array [writer_t] of row_t;
  seam_flags: array [slot_t] of array [seam_t] of row_t;
  halo: array [seam_t] of array [slot_t] of halo_state;
  limit: pointer_t;
  tx: tx_state;
  free_copy: pointer_t;

-- the segments' own columns come first, then for each seam its zone column in the owner's segment
-- and its two in the neighbour's
function body(b: writer_t; j: 0 .. BODY - 1): column_t;
begin
  return BODY * b + j;
end;

function zone(s: seam_t; i: 0 .. 2): column_t;
begin
  return WRITERS * BODY + 3 * s + i;
end;

function owns(b: writer_t; s: seam_t): boolean;
begin
  return owner[s] = b;
end;

function touches(s: seam_t; b: writer_t): boolean;
begin
  return s = b | s + 1 = b;
end;

function neighbor(s: seam_t; b: writer_t): writer_t;
begin
  if b = s then
    return s + 1;
  endif;
  return s;
end;

function completion(): pointer_t;
var c: pointer_t;
begin
  c := ROWS;
  for b: writer_t do
    if writer[b].published < c then
      c := writer[b].published;
    endif;
  endfor;
  return c;
end;

function halo_tag(r: row_t): 0 .. HALO_TAGS - 1;
begin
  return (r / SLOTS) % HALO_TAGS;
end;

function swath_done(): boolean;
begin
  return forall b: writer_t do writer[b].published = ROWS endforall & tx.next = ROWS;
end;

-- the writes of a row in the across pass's column order: left seam, own columns, right seam
procedure nth_write(b: writer_t; i: 0 .. 5 + BODY; r: row_t; var w: issued_t);
var list: array [0 .. 5 + BODY] of issued_t;
    n: 0 .. 6 + BODY;
begin
  n := 0;
  if b > 0 then
    if owns(b, b - 1) then
      for j: 1 .. 2 do
        list[n].segment := b - 1; list[n].port := 2; list[n].column := zone(b - 1, j); n := n + 1;
      endfor;
      list[n].segment := b; list[n].port := 0; list[n].column := zone(b - 1, 0); n := n + 1;
    endif;
  endif;
  for j: 0 .. BODY - 1 do
    list[n].segment := b; list[n].port := 0; list[n].column := body(b, j); n := n + 1;
  endfor;
  if b < SEAMS then
    if owns(b, b) then
      list[n].segment := b; list[n].port := 0; list[n].column := zone(b, 0); n := n + 1;
      for j: 1 .. 2 do
        list[n].segment := b + 1; list[n].port := 1; list[n].column := zone(b, j); n := n + 1;
      endfor;
    endif;
  endif;
  w.segment := list[i].segment;
  w.port := list[i].port;
  w.column := list[i].column;
  w.row := r;
  w.last := i + 1 = n;
end;

-- the RAM write of a segment's write stage
procedure land(c: column_t; r: row_t);
var k: slot_t;
begin
  k := r % SLOTS;
  if isundefined(buffer[k][c]) then
    assert r < SLOTS "slot skipped a row";
  else
    assert buffer[k][c] + SLOTS = r "column written twice or out of order";
  endif;
  assert tx.next + SLOTS > r "slot written while its old row may still be read";
  buffer[k][c] := r;
end;

function empty(v: segment_state; p: port_t): boolean;
begin
  if p = 0 then
    return v.own_count = 0 & (isundefined(v.stage.column) | v.stage_port != 0);
  endif;
  return isundefined(v.seam[p].column) & (isundefined(v.stage.column) | v.stage_port != p);
end;

ruleset pattern: 0 .. (1 << SEAMS) - 1 do
  startstate "swath start"
  var bits: 0 .. (1 << SEAMS) - 1;
  begin
    bits := pattern;
    for s: seam_t do
      owner[s] := s + bits % 2;
      bits := bits / 2;
    endfor;
    for b: writer_t do
      writer[b].front := IDLE;
      writer[b].row := 0;
      undefine writer[b].side;
      undefine writer[b].issue;
      writer[b].next := 0;
      undefine writer[b].neighbor_next;
      for s: seam_t do
        if touches(s, b) & owns(b, s) then
          writer[b].neighbor_next[s] := 0;
        endif;
      endfor;
      undefine writer[b].queue;
      writer[b].count := 0;
      writer[b].published := 0;
      writer[b].blocked := false;
      writer[b].publish := R_IDLE;
      undefine writer[b].gap;
      undefine segment[b].own;
      segment[b].own_count := 0;
      undefine segment[b].seam;
      segment[b].last_grant := 2;
      undefine segment[b].stage;
      undefine segment[b].stage_port;
    endfor;
    undefine buffer;
    undefine flags;
    undefine seam_flags;
    undefine halo;
    limit := 0;
    tx.next := 0;
    tx.column := 0;
    tx.completion := 0;
    free_copy := 0;
  end;
endruleset;

-- first owned seam from the left at or after s, or SEAMS
function owned_from(b: writer_t; s: 0 .. SEAMS): 0 .. SEAMS;
var found: 0 .. SEAMS;
begin
  found := SEAMS;
  for t: seam_t do
    if found = SEAMS & t >= s & touches(t, b) & owns(b, t) then
      found := t;
    endif;
  endfor;
  return found;
end;

-- ready picks the resamplers whose lines or pass are ready this cycle
ruleset ready: 0 .. (1 << WRITERS) - 1 do
  rule "proc clock"
  var was: array [writer_t] of writer_state;
      held: array [writer_t] of segment_state;
      halo_was: array [seam_t] of array [slot_t] of halo_state;
      grant: port_t;
      granted: boolean;
      p: port_t;
      lines: 0 .. (1 << WRITERS) - 1;
      r: row_t;
      k: slot_t;
      s: seam_t;
      n: writer_t;
      w: issued_t;
      head: issued_t;
      ok: boolean;
      idle: boolean;
      t: 0 .. SEAMS;
  begin
    was := writer;
    held := segment;
    halo_was := halo;

    -- segments: the write stage lands, then one queued write is granted round robin
    for g: writer_t do
      if !isundefined(held[g].stage.column) then
        land(held[g].stage.column, held[g].stage.row);
      endif;
      undefine segment[g].stage;
      undefine segment[g].stage_port;

      granted := false;
      for d: 1 .. 3 do
        p := (held[g].last_grant + d) % 3;
        if p = 0 then
          ok := held[g].own_count > 0;
        else
          ok := !isundefined(held[g].seam[p].column);
        endif;
        if !granted & ok then
          granted := true;
          grant := p;
        endif;
      endfor;
      if granted then
        segment[g].last_grant := grant;
        segment[g].stage_port := grant;
        if grant = 0 then
          segment[g].stage := held[g].own[0];
          for i: 0 .. OWN_DEPTH - 2 do
            segment[g].own[i] := segment[g].own[i + 1];
          endfor;
          undefine segment[g].own[OWN_DEPTH - 1];
          segment[g].own_count := held[g].own_count - 1;
        else
          segment[g].stage := held[g].seam[grant];
          undefine segment[g].seam[grant];
        endif;
      endif;
    endfor;

    -- resamplers
    lines := ready;
    for b: writer_t do

      -- write queue head to its port, ready from the port's registered state
      if was[b].count > 0 & !was[b].blocked then
        head := was[b].queue[0];
        assert head.row = was[b].published "write carries the slot of another row";
        if head.port = 0 then
          ok := held[head.segment].own_count < OWN_DEPTH;
        else
          ok := isundefined(held[head.segment].seam[head.port].column);
        endif;
        if ok then
          if head.port = 0 then
            segment[head.segment].own[segment[head.segment].own_count].column := head.column;
            segment[head.segment].own[segment[head.segment].own_count].row := head.row;
            segment[head.segment].own_count := segment[head.segment].own_count + 1;
          else
            segment[head.segment].seam[head.port].column := head.column;
            segment[head.segment].seam[head.port].row := head.row;
          endif;
          for i: 0 .. QUEUE - 2 do
            writer[b].queue[i] := writer[b].queue[i + 1];
          endfor;
          undefine writer[b].queue[QUEUE - 1];
          writer[b].count := writer[b].count - 1;
          if head.last then
            assert was[b].publish = R_IDLE "last write of a row while the row before is publishing";
            writer[b].blocked := true;
            writer[b].publish := R_FLAGS;
          endif;
        else
          cover "write held by a full port" head.port != 0;
        endif;
      endif;

      -- publication: flags, two cycles for write_idle to fall, then write_idle
      if was[b].publish = R_FLAGS then
        r := was[b].published;
        k := r % SLOTS;
        flags[k][b] := r;
        for s2: seam_t do
          if owns(b, s2) then
            seam_flags[k][s2] := r;
          endif;
        endfor;
        writer[b].publish := R_GAP;
        writer[b].gap := 2;
      elsif was[b].publish = R_GAP then
        writer[b].gap := was[b].gap - 1;
        if was[b].gap = 1 then
          writer[b].publish := R_IDLE_WAIT;
          undefine writer[b].gap;
        endif;
      elsif was[b].publish = R_IDLE_WAIT then
        idle := empty(held[b], 0);
        if b > 0 then
          idle := idle & empty(held[b - 1], 2);
        endif;
        if b < WRITERS - 1 then
          idle := idle & empty(held[b + 1], 1);
        endif;
        if idle then
          writer[b].published := was[b].published + 1;
          writer[b].blocked := false;
          writer[b].publish := R_IDLE;
        endif;
      endif;

      -- owner's registered view of its neighbours' next_row
      for s2: seam_t do
        if touches(s2, b) & owns(b, s2) then
          writer[b].neighbor_next[s2] := was[neighbor(s2, b)].next;
        endif;
      endfor;

      -- front of the row, one step a cycle while its lines or pass are ready
      r := was[b].row % ROWS;
      k := was[b].row % SLOTS;
      switch was[b].front
      case IDLE:
        if lines % 2 = 1 & was[b].row < ROWS & was[b].row < limit + SLOTS then
          -- the non-owner's head words go out as the along pass starts
          for s2: seam_t do
            if touches(s2, b) & !owns(b, s2) then
              assert isundefined(halo_was[s2][k].row) | halo_was[s2][k].row + SLOTS = r "halo written out of order";
              assert was[owner[s2]].published + SLOTS > r "halo overwritten before its owner used it";
              halo[s2][k].row := r;
              undefine halo[s2][k].pixels;
            endif;
          endfor;
          writer[b].front := ALONG;
        else
          cover "writer held by the start limit" was[b].row < ROWS & was[b].row >= limit + SLOTS;
        endif;
      case ALONG:
        if lines % 2 = 1 then
          for s2: seam_t do
            if touches(s2, b) & !owns(b, s2) then
              halo[s2][k].pixels := r;
            endif;
          endfor;
          writer[b].front := PIXELS;
        endif;
      case PIXELS:
        -- next_row moves a cycle after the last halo pixel
        writer[b].next := was[b].row + 1;
        t := owned_from(b, 0);
        if t = SEAMS then
          writer[b].front := ISSUE;
          writer[b].issue := 0;
        else
          writer[b].front := POLL;
          writer[b].side := t;
        endif;
      case POLL:
        -- the engine starts once the neighbour's head word is tagged with the row
        s := was[b].side;
        if !isundefined(halo_was[s][k].row) & halo_tag(halo_was[s][k].row) = halo_tag(r) then
          assert halo_was[s][k].row = r "seam zones from the halo of another row";
          writer[b].front := OWNER;
        else
          cover "engine waits for the neighbour's head word" true;
        endif;
      case OWNER:
        -- owner rule: wait while the live neighbour's next_row has not passed the row
        s := was[b].side;
        if was[b].neighbor_next[s] <= r then
          cover "owner waits for its neighbour" true;
        elsif lines % 2 = 1 then
          assert !isundefined(halo_was[s][k].pixels) & halo_was[s][k].pixels = r "seam zones from a partly written halo";
          t := owned_from(b, s + 1);
          if t = SEAMS then
            writer[b].front := ISSUE;
            writer[b].issue := 0;
            undefine writer[b].side;
          else
            writer[b].front := POLL;
            writer[b].side := t;
          endif;
        endif;
      else
      endswitch;

      lines := lines / 2;
    endfor;

    -- across pass, one column a cycle into the resampler's queue while it has room, after this cycle's pop
    for b: writer_t do
      if was[b].front = ISSUE & was[b].count < QUEUE then
        nth_write(b, was[b].issue, was[b].row % ROWS, w);
        writer[b].queue[writer[b].count] := w;
        writer[b].count := writer[b].count + 1;
        if w.last then
          writer[b].front := IDLE;
          writer[b].row := was[b].row + 1;
          undefine writer[b].issue;
        else
          writer[b].issue := was[b].issue + 1;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- start limit and transmit side, in their own clocks

rule "start limit follows"
  limit != free_copy
==>
begin
  limit := free_copy;
end;

rule "completion crosses to tx"
  tx.completion != completion()
==>
begin
  tx.completion := completion();
end;

rule "free pointer crosses to proc"
  free_copy != tx.next
==>
begin
  free_copy := tx.next;
end;

rule "read column"
  tx.next < tx.completion
==>
var k: slot_t;
    c: column_t;
begin
  k := tx.next % SLOTS;
  c := tx.column;
  assert !isundefined(buffer[k][c]) & buffer[k][c] = tx.next "row sent with a stale column";
  if c = COLUMNS - 1 then
    for b: writer_t do
      assert !isundefined(flags[k][b]) & flags[k][b] = tx.next "row sent with stale flags";
    endfor;
    for s: seam_t do
      assert !isundefined(seam_flags[k][s]) & seam_flags[k][s] = tx.next "row sent with stale flags";
    endfor;
    tx.column := 0;
    tx.next := tx.next + 1;
  else
    tx.column := c + 1;
  endif;
end;

cover "segment port used by three writers"
  exists g: writer_t do
    segment[g].own_count > 0 & !isundefined(segment[g].seam[1].column) & !isundefined(segment[g].seam[2].column)
  endexists;

cover "publication waits for write_idle"
  exists b: writer_t do writer[b].publish = R_IDLE_WAIT & writer[b].count = 0 endexists;

invariant "free pointer behind completion"
  free_copy <= tx.next & tx.next <= tx.completion & tx.completion <= completion() & limit <= free_copy;

liveness "swath completes"
  swath_done();
