-- ============================================================================
-- snoop_protocol.m : snoop messages through the firewall
-- ============================================================================

-- Sizes and rules
const
  TAGS          : 2;
  LINES         : 2;
  QUEUE         : 2;
  FAULT_BUDGET  : 2;
  REWRITE_LINE  : true;
  FABRIC_ERRORS : false;

type
  tag_t    : 0..TAGS - 1;
  wire_t   : 0..TAGS;
  line_t   : 0..LINES - 1;
  fault_t  : 0..FAULT_BUDGET;
  count_t  : 0..QUEUE;
  index_t  : 0..QUEUE - 1;

  state_t  : enum { STATE_I, STATE_S, STATE_M };
  kind_t   : enum { SNP_SHARED, SNP_INV };

  -- Where a snoop of the home is
  where_t  : enum { IDLE, IN_WINDOW, OUTBOUND, AT_REMOTE, ANSWERED };

  -- Snoop response on the inbound link
  response_t : record
    tag    : wire_t;
    line   : line_t;
    state  : state_t;
    src_ok : boolean;
    legal  : boolean;
  end;

var
  -- Fabric home
  busy      : array [wire_t] of boolean;
  home_line : array [wire_t] of line_t;
  home_kind : array [wire_t] of kind_t;
  where     : array [wire_t] of where_t;

  -- Firewall tracker
  outstanding : array [tag_t] of boolean;
  entry_line  : array [tag_t] of line_t;
  entry_kind  : array [tag_t] of kind_t;
  window      : array [tag_t] of boolean;

  -- Inbound link, oldest first
  link   : array [index_t] of response_t;
  queued : count_t;

  -- Remote
  faults : fault_t;

-- Allowed-state masks
function allowed(k : kind_t; s : state_t) : boolean;
begin
  if k = SNP_SHARED then
    return true;
  else
    return s != STATE_S;
  end;
end;

procedure push(r : response_t);
begin
  link[queued] := r;
  queued := queued + 1;
end;

procedure pop();
begin
  for i : index_t do
    if i < QUEUE - 1 then
      link[i] := link[i + 1];
    end;
  end;
  undefine link[QUEUE - 1];
  queued := queued - 1;
end;

-- Once a snoop is answered, responses still owed to it are repeats
procedure close(t : wire_t);
begin
  busy[t] := false;
  where[t] := IDLE;
  undefine home_line[t];
  undefine home_kind[t];
  for i : index_t do
    if i < queued then
      if link[i].tag = t then
        link[i].legal := false;
      end;
    end;
  end;
end;

-- Home receives an answer
procedure deliver(r : response_t; rewritten : boolean);
begin
  assert busy[r.tag] "home received a response with no snoop open on its tag";
  assert r.line = home_line[r.tag] "home received an answer naming another line";
  assert r.state = STATE_I | allowed(home_kind[r.tag], r.state) "home received a state its snoop does not allow";
  if r.state = STATE_M then
    assert !rewritten & r.src_ok "home received dirty data from an illegal response";
  end;
  if r.legal then
    assert !rewritten "legal response rewritten";
  end;
  close(r.tag);
end;

startstate "reset"
begin
  for t : wire_t do
    busy[t] := false;
    undefine home_line[t];
    undefine home_kind[t];
    where[t] := IDLE;
  end;
  for t : tag_t do
    outstanding[t] := false;
    undefine entry_line[t];
    undefine entry_kind[t];
    window[t] := false;
  end;
  undefine link;
  queued := 0;
  faults := FAULT_BUDGET;
end;

-- Home issues a snoop; the firewall records it as it passes
ruleset t : wire_t; l : line_t; k : kind_t do
rule "home issues snoop"
  !busy[t] & (t < TAGS | FABRIC_ERRORS)
==>
begin
  busy[t]      := true;
  home_line[t] := l;
  home_kind[t] := k;
  if t < TAGS then
    outstanding[t] := true;
    entry_line[t]  := l;
    entry_kind[t]  := k;
    window[t]      := true;
    where[t]       := IN_WINDOW;
  else
    where[t]       := OUTBOUND;
  end;
end;
end;

-- The two cycles after the record pass before the snoop leaves the block
ruleset t : tag_t do
rule "stale window ends"
  where[t] = IN_WINDOW
==>
begin
  window[t] := false;
  where[t]  := OUTBOUND;
end;
end;

ruleset t : wire_t do
rule "snoop reaches remote"
  where[t] = OUTBOUND
==>
begin
  where[t] := AT_REMOTE;
end;
end;

-- Legal remote: one answer per snoop, state allowed by the snoop
ruleset t : wire_t; s : state_t do
rule "remote answers"
  where[t] = AT_REMOTE & queued < QUEUE & allowed(home_kind[t], s)
==>
  var r : response_t;
begin
  r.tag    := t;
  r.line   := home_line[t];
  r.state  := s;
  r.src_ok := true;
  r.legal  := true;
  push(r);
  where[t] := ANSWERED;
end;
end;

-- Faulty remote: any tag, line, state and source, at any time
ruleset t : wire_t; l : line_t; s : state_t; ok : boolean do
rule "remote sends faulty response"
  faults > 0 & queued < QUEUE
==>
  var r : response_t;
begin
  r.tag    := t;
  r.line   := l;
  r.state  := s;
  r.src_ok := ok;
  r.legal  := false;
  push(r);
  faults := faults - 1;
end;
end;

-- Firewall verdict on the oldest response
rule "firewall checks response"
  queued > 0
==>
  var
    r    : response_t;
    t    : tag_t;
    pass : boolean;
begin
  r := link[0];
  pop();

  -- Not outstanding, discarded and logged
  if r.tag = TAGS then
    assert !r.legal | FABRIC_ERRORS "legal response discarded";
    return;
  end;
  t := r.tag;
  cover "response to a tag not outstanding" !outstanding[t];
  cover "response discarded in the stale window" outstanding[t] & window[t];
  if !outstanding[t] | window[t] then
    assert !r.legal "legal response discarded";
    return;
  end;

  -- Outstanding, answered and cleared
  outstanding[t] := false;
  pass := r.src_ok & r.line = entry_line[t] & allowed(entry_kind[t], r.state);
  cover "response rewritten to clean invalid" !pass;
  if pass then
    deliver(r, false);
  else
    r.state := STATE_I;
    if REWRITE_LINE then
      r.line := entry_line[t];
    end;
    deliver(r, true);
  end;
  undefine entry_line[t];
  undefine entry_kind[t];
end;

-- Properties
invariant "tracker outstanding exactly while the home waits"
  forall t : tag_t do
    outstanding[t] = busy[t]
  end;

invariant "open snoop with no answer owed or in flight"
  forall t : wire_t do
    busy[t] -> (where[t] != ANSWERED
                | exists i : index_t do i < queued & link[i].tag = t & link[i].legal end)
  end;

-- Ownership and order on the link
invariant "legal response in flight for a snoop that is not open"
  forall i : index_t do
    i < queued -> (link[i].legal -> (busy[link[i].tag]
                                     & where[link[i].tag] = ANSWERED
                                     & link[i].line = home_line[link[i].tag]))
  end;

invariant "two legal responses in flight for one snoop"
  forall i : index_t do
    forall j : index_t do
      (i < j & j < queued) -> !(link[i].legal & link[j].legal & link[i].tag = link[j].tag)
    end
  end;

liveness "every snoop is answered"
  forall t : wire_t do
    !busy[t]
  end;
