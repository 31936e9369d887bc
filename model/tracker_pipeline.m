-- ============================================================================
-- tracker_pipeline.m : snoop tracker pipeline, cycle by cycle
-- ============================================================================

-- Sizes and rules
const
  TAGS         : 3;
  BANKS        : 2;
  LINES        : 2;
  LEGAL_GAP    : 4;
  FAULT_BUDGET : 2;
  STALE_WINDOW : 2;

  -- The edge rule is written out for two slots
  SLOTS        : 2;
  AGE_MAX      : 4;
  NOUT         : TAGS * LINES;
  NFAULT       : TAGS * LINES;
  NIN          : NFAULT + TAGS;

type
  tag_t   : 0..TAGS - 1;
  bank_t  : 0..BANKS - 1;
  line_t  : 0..LINES - 1;
  slot_t  : 0..SLOTS - 1;
  age_t   : 0..AGE_MAX;
  fault_t : 0..FAULT_BUDGET;
  out_t   : 0..NOUT;
  in_t    : 0..NIN;

  -- One inbound response and the entry its slot read
  response_t : record
    valid : boolean;
    tag   : tag_t;
    line  : line_t;
    legal : boolean;
    entry : line_t;
  end;

  beat_t : array [slot_t] of response_t;

var
  -- Tracker: valid bits, bank rows, edges since the last record
  outstanding : array [tag_t] of boolean;
  entry       : array [tag_t] of line_t;
  age         : array [tag_t] of age_t;

  -- Inbound ranks after the I2 and I3 edges
  rank2 : beat_t;
  rank3 : beat_t;

  -- Outbound beat in O1, recorded at the next edge
  record1 : out_t;
  record2 : out_t;
  chosen  : boolean;

  -- Home and remote, for the checks only
  open   : array [tag_t] of boolean;
  owed   : array [tag_t] of boolean;
  faults : fault_t;

-- Choice decoding
function out_tag(o : out_t) : tag_t;
begin
  return (o - 1) / LINES;
end;

function out_line(o : out_t) : line_t;
begin
  return (o - 1) % LINES;
end;

function in_legal(c : in_t) : boolean;
begin
  return c > NFAULT;
end;

function in_tag(c : in_t) : tag_t;
begin
  if c > NFAULT then
    return c - NFAULT - 1;
  else
    return (c - 1) / LINES;
  end;
end;

function bank(t : tag_t) : bank_t;
begin
  return t % BANKS;
end;

-- Fabric contract: free tags, at most one snoop per bank
function outbound_ok(o1 : out_t; o2 : out_t) : boolean;
begin
  if o1 = 0 then
    return o2 = 0;
  end;
  if open[out_tag(o1)] then
    return false;
  end;
  if o2 = 0 then
    return true;
  end;
  return out_tag(o1) < out_tag(o2)
       & bank(out_tag(o1)) != bank(out_tag(o2))
       & !open[out_tag(o2)];
end;

-- A legal answer leaves the remote once, after its snoop has left the block
function slot_ok(c : in_t) : boolean;
begin
  if c = 0 | !in_legal(c) then
    return true;
  end;
  return owed[in_tag(c)] & age[in_tag(c)] >= LEGAL_GAP;
end;

function fault_count(c0 : in_t; c1 : in_t) : 0..2;
  var n : 0..2;
begin
  n := 0;
  if c0 != 0 & !in_legal(c0) then
    n := n + 1;
  end;
  if c1 != 0 & !in_legal(c1) then
    n := n + 1;
  end;
  return n;
end;

function inbound_ok(c0 : in_t; c1 : in_t) : boolean;
begin
  if !slot_ok(c0) | !slot_ok(c1) then
    return false;
  end;
  if c0 != 0 & c1 != 0 & in_legal(c0) & in_legal(c1) & in_tag(c0) = in_tag(c1) then
    return false;
  end;
  return fault_count(c0, c1) <= faults;
end;

-- I2 capture, with the bank row as it was before this edge
procedure capture(var r : response_t; c : in_t);
begin
  undefine r;
  r.valid := false;
  if c != 0 then
    r.valid := true;
    r.tag   := in_tag(c);
    r.legal := in_legal(c);
    if in_legal(c) then
      r.line := entry[in_tag(c)];
    else
      r.line := (c - 1) % LINES;
    end;
    r.entry := entry[in_tag(c)];
  end;
end;

-- Reset: valid bits clear, every row holds line 0 of an answered snoop
startstate "reset"
begin
  for t : tag_t do
    outstanding[t] := false;
    entry[t]       := 0;
    age[t]         := AGE_MAX;
    open[t]        := false;
    owed[t]        := false;
  end;
  for s : slot_t do
    undefine rank2[s];
    rank2[s].valid := false;
    undefine rank3[s];
    rank3[s].valid := false;
  end;
  faults  := FAULT_BUDGET;
  record1 := 0;
  record2 := 0;
  chosen  := false;
end;

-- The fabric's beat is chosen first, which keeps the rule count low
ruleset o1 : out_t; o2 : out_t do
rule "fabric beat"
  !chosen & outbound_ok(o1, o2)
==>
begin
  record1 := o1;
  record2 := o2;
  chosen  := true;
end;
end;

-- One clock edge
ruleset c0 : in_t; c1 : in_t do
rule "edge"
  chosen & inbound_ok(c0, c1)
==>
  var
    cleared : array [tag_t] of boolean;
    set     : array [tag_t] of boolean;
    closed  : array [tag_t] of boolean;
    t       : tag_t;
    taken   : boolean;
    stale   : boolean;
    answer  : boolean;
    pass    : boolean;
begin
  for u : tag_t do
    cleared[u] := false;
    set[u]     := false;
    closed[u]  := false;
  end;

  -- I4 verdicts in slot order
  for s : slot_t do
    if rank3[s].valid then
      t      := rank3[s].tag;
      taken  := cleared[t];
      stale  := age[t] < STALE_WINDOW;
      answer := outstanding[t] & !cleared[t] & !stale;
      pass   := false;
      cover "stale window discards a response" stale & outstanding[t] & !cleared[t];
      cover "second response to one tag in one beat" taken;

      if answer then
        cleared[t] := true;
        closed[t]  := true;
        pass       := rank3[s].line = rank3[s].entry;
        assert open[t] "snoop answered twice";
        cover "answer followed by a response to its tag in the next beat"
          exists n : slot_t do rank2[n].valid & rank2[n].tag = t end;
        if pass then
          assert rank3[s].entry = entry[t] "response passed against another snoop's entry";
        else
          assert rank3[s].entry = entry[t] "response rewritten against another snoop's entry";
        end;
      end;

      -- An earlier slot of this beat may already have answered the snoop
      if rank3[s].legal & !taken then
        assert answer & pass "legal response rejected";
      end;
    end;
  end;

  -- I3 registers the read data
  rank3 := rank2;

  -- I2 captures the beat and the bank read address
  capture(rank2[0], c0);
  capture(rank2[1], c1);
  faults := faults - fault_count(c0, c1);
  if c0 != 0 & in_legal(c0) then
    owed[in_tag(c0)] := false;
  end;
  if c1 != 0 & in_legal(c1) then
    owed[in_tag(c1)] := false;
  end;

  -- O2 records, one bank write each, after the reads above
  if record1 != 0 then
    set[out_tag(record1)]   := true;
    entry[out_tag(record1)] := out_line(record1);
  end;
  if record2 != 0 then
    set[out_tag(record2)]   := true;
    entry[out_tag(record2)] := out_line(record2);
  end;
  cover "two records at one edge" record2 != 0;
  for s : slot_t do
    cover "bank read and write of one row at one edge" rank2[s].valid & set[rank2[s].tag];
  end;
  record1 := 0;
  record2 := 0;
  chosen  := false;

  -- Valid bits, set wins over clear
  for u : tag_t do
    outstanding[u] := set[u] | (outstanding[u] & !cleared[u]);
    if set[u] then
      age[u] := 0;
    elsif age[u] < AGE_MAX then
      age[u] := age[u] + 1;
    end;
  end;

  -- Home and remote bookkeeping
  for u : tag_t do
    if closed[u] then
      open[u] := false;
      owed[u] := false;
      for s : slot_t do
        if rank2[s].valid & rank2[s].tag = u then
          rank2[s].legal := false;
        end;
        if rank3[s].valid & rank3[s].tag = u then
          rank3[s].legal := false;
        end;
      end;
    end;
    if set[u] then
      open[u] := true;
      owed[u] := true;
    end;
  end;
end;
end;

-- Properties
invariant "tracker and home agree on open snoops"
  forall u : tag_t do
    outstanding[u] = open[u]
  end;

-- Stands in for liveness: a legal remote can still answer every open snoop
invariant "open snoop with no answer owed or in flight"
  forall u : tag_t do
    open[u] -> (owed[u]
                | exists s : slot_t do rank2[s].valid & rank2[s].tag = u & rank2[s].legal end
                | exists s : slot_t do rank3[s].valid & rank3[s].tag = u & rank3[s].legal end)
  end;
