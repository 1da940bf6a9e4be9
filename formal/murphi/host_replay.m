-- host port replay rule

const
  SEQUENCES: 2;
  PORTS: 2;
  TOOL_REQUESTS: 2;
  PEER_REQUEST: TOOL_REQUESTS;
  CHANNEL: 2;

type
  machine_t: enum { TOOL, PEER };
  payload_t: enum { READ, WRITE_A, WRITE_B, HOST_TOOL, HOST_PEER, PORT_RESET };
  seq_t: 1 .. SEQUENCES;
  port_t: 0 .. PORTS - 1;
  request_t: 0 .. PEER_REQUEST;
  tool_request_t: 0 .. TOOL_REQUESTS - 1;
  count_t: 0 .. CHANNEL;
  place_t: 0 .. CHANNEL - 1;

  request_state: record
    seq: seq_t;
    port: port_t;
    payload: payload_t;
  end;

  -- the tool's traffic keeps its order in both directions
  request_queue: record
    item: array [place_t] of tool_request_t;
    count: count_t;
  end;

  reply_state: record
    content: request_t;
    request: tool_request_t;
  end;

  reply_queue: record
    item: array [place_t] of reply_state;
    count: count_t;
  end;

  tool_state: record
    port: port_t;
    seq: 1 .. SEQUENCES + 1;
    waiting: tool_request_t;
    issued: 0 .. TOOL_REQUESTS;
  end;

  -- SOFT_RESET bit 5 and eth_reset_go
  port_reset_state: record
    requested: boolean;
    go: boolean;
  end;

var
  sent: array [request_t] of request_state;
  tool_requests: request_queue;
  tool_replies: reply_queue;
  peer_requests: count_t;
  peer_replies: array [request_t] of count_t;
  host: machine_t;
  cached: request_t;
  executed: array [request_t] of boolean;
  port: port_reset_state;
  owed: boolean;
  tool: tool_state;
  peer_waiting: boolean;
  calm: boolean;

function source(j: request_t): machine_t;
begin
  if j = PEER_REQUEST then
    return PEER;
  endif;
  return TOOL;
end;

function writes(p: payload_t): boolean;
begin
  return p != READ;
end;

function port_idle(): boolean;
begin
  return !port.requested & !port.go;
end;

function same_key(i: request_t; j: request_t): boolean;
begin
  return sent[i].seq = sent[j].seq & sent[i].port = sent[j].port & sent[i].payload = sent[j].payload;
end;

-- a reply carries the sequence number and payload crc of the request it was made for
function reply_fits(content: request_t; waiting: request_t): boolean;
begin
  return sent[content].seq = sent[waiting].seq & sent[content].payload = sent[waiting].payload;
end;

function peer_replies_in_flight(): 0 .. CHANNEL * (PEER_REQUEST + 1);
var n: 0 .. CHANNEL * (PEER_REQUEST + 1);
begin
  n := 0;
  for i: request_t do
    n := n + peer_replies[i];
  endfor;
  return n;
end;

-- A request that can no longer reach the device has nothing left to check, so its mark is cleared to
-- keep the states few.
procedure forget_idle_requests();
begin
  for j: tool_request_t do
    if executed[j] & (isundefined(tool.waiting) | tool.waiting != j)
       & !exists k: place_t do k < tool_requests.count & tool_requests.item[k] = j endexists then
      executed[j] := false;
    endif;
  endfor;
  if executed[PEER_REQUEST] & !peer_waiting & peer_requests = 0 then
    executed[PEER_REQUEST] := false;
  endif;
end;

-- queues

procedure push_request(j: tool_request_t);
begin
  tool_requests.item[tool_requests.count] := j;
  tool_requests.count := tool_requests.count + 1;
end;

procedure drop_request(k: place_t);
begin
  for m: place_t do
    if m >= k & m + 1 < tool_requests.count then
      tool_requests.item[m] := tool_requests.item[m + 1];
    endif;
  endfor;
  tool_requests.count := tool_requests.count - 1;
  undefine tool_requests.item[tool_requests.count];
end;

procedure copy_request(k: place_t);
begin
  for m: place_t do
    if m > k & m <= tool_requests.count then
      tool_requests.item[tool_requests.count + k - m + 1] := tool_requests.item[tool_requests.count + k - m];
    endif;
  endfor;
  tool_requests.count := tool_requests.count + 1;
end;

procedure push_reply(content: request_t; j: request_t);
begin
  if source(j) = PEER then
    peer_replies[content] := peer_replies[content] + 1;
  else
    tool_replies.item[tool_replies.count].content := content;
    tool_replies.item[tool_replies.count].request := j;
    tool_replies.count := tool_replies.count + 1;
  endif;
end;

procedure drop_reply(k: place_t);
begin
  for m: place_t do
    if m >= k & m + 1 < tool_replies.count then
      tool_replies.item[m] := tool_replies.item[m + 1];
    endif;
  endfor;
  tool_replies.count := tool_replies.count - 1;
  undefine tool_replies.item[tool_replies.count];
end;

procedure copy_reply(k: place_t);
begin
  for m: place_t do
    if m > k & m <= tool_replies.count then
      tool_replies.item[tool_replies.count + k - m + 1] := tool_replies.item[tool_replies.count + k - m];
    endif;
  endfor;
  tool_replies.count := tool_replies.count + 1;
end;

startstate "host address at reset"
begin
  undefine sent;
  undefine tool_requests.item;
  tool_requests.count := 0;
  undefine tool_replies.item;
  tool_replies.count := 0;
  peer_requests := 0;
  for j: request_t do
    peer_replies[j] := 0;
    executed[j] := false;
  endfor;
  host := TOOL;
  undefine cached;
  port.requested := false;
  port.go := false;
  owed := false;
  tool.port := 0;
  tool.seq := 1;
  undefine tool.waiting;
  tool.issued := 0;
  peer_waiting := false;
  calm := false;
end;

-- host tool

ruleset p: payload_t do
  rule "tool sends a request"
    isundefined(tool.waiting) & tool.issued < TOOL_REQUESTS & tool.seq <= SEQUENCES
    & p != READ & tool_requests.count < CHANNEL
    & forall j: tool_request_t do
        j >= tool.issued
        | !(sent[j].seq = tool.seq & sent[j].port = tool.port & sent[j].payload = p)
      endforall
  ==>
  var j: tool_request_t;
  begin
    j := tool.issued;
    sent[j].seq := tool.seq;
    sent[j].port := tool.port;
    sent[j].payload := p;
    push_request(j);
    tool.waiting := j;
    tool.issued := tool.issued + 1;
  end;
endruleset;

rule "tool retransmits"
  !isundefined(tool.waiting) & tool_requests.count < CHANNEL
==>
begin
  push_request(tool.waiting);
end;

ruleset p: port_t do
  rule "tool restarts"
    !calm & !(tool.port = p & tool.seq = 1 & isundefined(tool.waiting))
  ==>
  begin
    tool.port := p;
    tool.seq := 1;
    undefine tool.waiting;
    forget_idle_requests();
  end;
endruleset;

rule "tool takes a reply"
  tool_replies.count > 0
==>
var i: request_t;
    j: tool_request_t;
begin
  i := tool_replies.item[0].content;
  j := tool_replies.item[0].request;
  drop_reply(0);
  if sent[j].port = tool.port & !isundefined(tool.waiting) & reply_fits(i, tool.waiting) then
    assert i = tool.waiting "reply taken for another request";
    undefine tool.waiting;
    tool.seq := tool.seq + 1;
  endif;
  forget_idle_requests();
end;

-- another machine on the network, which may take over as host

ruleset q: seq_t; p: port_t; d: payload_t do
  rule "peer sends its request"
    isundefined(sent[PEER_REQUEST].seq) & d != WRITE_B & d != HOST_TOOL & d != PORT_RESET
    & peer_requests < CHANNEL
  ==>
  begin
    sent[PEER_REQUEST].seq := q;
    sent[PEER_REQUEST].port := p;
    sent[PEER_REQUEST].payload := d;
    peer_requests := peer_requests + 1;
    peer_waiting := true;
  end;
endruleset;

rule "peer retransmits"
  peer_waiting & peer_requests < CHANNEL
==>
begin
  peer_requests := peer_requests + 1;
end;

ruleset i: request_t do
  rule "peer takes a reply"
    peer_replies[i] > 0
  ==>
  begin
    peer_replies[i] := peer_replies[i] - 1;
    if peer_waiting & reply_fits(i, PEER_REQUEST) then
      assert i = PEER_REQUEST "reply taken for another request";
      peer_waiting := false;
    endif;
    forget_idle_requests();
  end;
endruleset;

-- device

procedure serve(j: request_t);
var from_host: boolean;
begin
  -- replay check ahead of the host filter
  if !isundefined(cached) & source(cached) = source(j) & same_key(cached, j) then
    assert cached = j "stored reply sent for a different request";
    assert !writes(sent[j].payload) | executed[j] "stored reply for a write that a reset undid";
    cover "request answered from the stored reply" true;
    cover "retransmission after the port's own reset" sent[j].payload = PORT_RESET & !port.requested;
    push_reply(cached, j);

  elsif writes(sent[j].payload) & source(j) != host then
    cover "write refused" true;

  else
    from_host := source(j) = host;
    if writes(sent[j].payload) then
      assert from_host "write executed for another machine";
      assert !executed[j] "write executed twice";
      executed[j] := true;
      cover "sequence number reused with new content"
        exists i: tool_request_t do
          i != j & !isundefined(sent[i].seq) & sent[i].seq = sent[j].seq
          & sent[i].port = sent[j].port & sent[i].payload != sent[j].payload
        endexists;
    endif;

    -- the engine sees bit 5 before the reply has left
    if sent[j].payload = PORT_RESET then
      port.requested := true;
      owed := true;
    endif;

    -- clear before the reply of this request is stored
    if sent[j].payload = HOST_TOOL | sent[j].payload = HOST_PEER then
      if sent[j].payload = HOST_TOOL then
        host := TOOL;
      else
        host := PEER;
      endif;
      undefine cached;
    endif;
    if from_host then
      cached := j;
    endif;

    push_reply(j, j);
  endif;
end;

rule "device takes a tool request"
  port_idle() & tool_requests.count > 0 & tool_replies.count < CHANNEL
==>
var j: tool_request_t;
begin
  j := tool_requests.item[0];
  drop_request(0);
  serve(j);
  forget_idle_requests();
end;

rule "device takes a peer request"
  port_idle() & peer_requests > 0 & peer_replies_in_flight() < CHANNEL
==>
begin
  peer_requests := peer_requests - 1;
  serve(PEER_REQUEST);
  forget_idle_requests();
end;

-- port resets

procedure lose_requests();
begin
  undefine tool_requests.item;
  tool_requests.count := 0;
  peer_requests := 0;
end;

-- replies to the host and writes executed before a reply_clear are forgotten
procedure clear_store();
begin
  undefine cached;
  for j: request_t do
    executed[j] := false;
  endfor;
end;

rule "engine raises eth_reset_go"
  port.requested & !port.go
==>
begin
  port.go := true;
end;

-- The eth resets clear eth_reset_go and the engine's copy of bit 5, and last longer than the bank takes
-- to clear the bit. The link is down while the PHY is in reset, so every request in flight is lost.
rule "port resets at its own request"
  port.go
==>
begin
  assert owed "port reset twice for one request";
  owed := false;
  port.go := false;
  port.requested := false;
  lose_requests();
  forget_idle_requests();
end;

rule "eth_tx reset of another cause"
  !calm
==>
begin
  cover "eth_tx reset meets a pending request" port.requested | port.go;
  owed := false;
  port.go := false;
  port.requested := false;
  clear_store();
end;

-- registers return to their reset values, bit 5 and the host address included
rule "proc_clk reset"
  !calm
==>
begin
  cover "proc_clk reset after eth_reset_go" port.go;
  cover "proc_clk reset withdraws a pending request" port.requested & !port.go;
  if !port.go then
    owed := false;
  endif;
  port.requested := false;
  host := TOOL;
  clear_store();
end;

-- udp

ruleset k: place_t do
  rule "tool request lost"
    !calm & k < tool_requests.count
  ==>
  begin
    drop_request(k);
    forget_idle_requests();
  end;

  rule "tool request duplicated"
    !calm & k < tool_requests.count & tool_requests.count < CHANNEL
  ==>
  begin
    copy_request(k);
  end;

  rule "tool reply lost"
    !calm & k < tool_replies.count
  ==>
  begin
    drop_reply(k);
  end;

  rule "tool reply duplicated"
    !calm & k < tool_replies.count & tool_replies.count < CHANNEL
  ==>
  begin
    copy_reply(k);
  end;
endruleset;

rule "peer request lost"
  !calm & peer_requests > 0
==>
begin
  peer_requests := peer_requests - 1;
  forget_idle_requests();
end;

rule "peer request duplicated"
  !calm & peer_requests > 0 & peer_requests < CHANNEL
==>
begin
  peer_requests := peer_requests + 1;
end;

ruleset i: request_t do
  rule "peer reply lost"
    !calm & peer_replies[i] > 0
  ==>
  begin
    peer_replies[i] := peer_replies[i] - 1;
  end;

  rule "peer reply duplicated"
    !calm & peer_replies[i] > 0 & peer_replies_in_flight() < CHANNEL
  ==>
  begin
    peer_replies[i] := peer_replies[i] + 1;
  end;
endruleset;

rule "network settles"
  !calm
==>
begin
  calm := true;
end;

rule "exchange ended"
  calm & isundefined(tool.waiting) & !peer_waiting & tool_requests.count = 0
  & tool_replies.count = 0 & peer_requests = 0 & peer_replies_in_flight() = 0
==>
begin
end;

cover "handover to the peer"
  host = PEER;

liveness "tool gets its reply"
  !calm | isundefined(tool.waiting) | host != TOOL;

liveness "peer gets its reply"
  !calm | !peer_waiting | (writes(sent[PEER_REQUEST].payload) & host != PEER);
