-- ============================================================================
-- iwq_messages.m    Message-level ownership model of one port pair
-- ============================================================================

const
  PORTS              : 2;
  LINES              : 2;
  DEPTH              : 2;
  WINDOW_LINES       : 2;
  WRITES             : 2;
  CMT_CREDITS        : 1;

  -- both lines share one partial tag
  PTAG_COLLIDE       : true;

  -- Rule switches are true in the specified protocol. The mutant run sets
  -- one false and expects the checker to fail.
  PEND_KEPT          : true;
  GRANT_HOLDS_SNOOP  : true;
  COMMIT_KEEPS_OWNER : true;
  WINDOW_UNIQUE      : true;
  CREDITS_FREE       : true;
  OLDEST_FULL_MATCH  : true;

  -- Former rule, in which a snoop marks a pending entry STALE and its grant
  -- is discarded. Only the old-rule run sets it.
  STALE_MARKING      : false;

type
  port_t   : scalarset(PORTS);
  line_t   : scalarset(LINES);
  index_t  : 0..DEPTH-1;
  count_t  : 0..DEPTH;
  seq_t    : 0..WRITES;
  window_t : 0..WINDOW_LINES;
  credit_t : 0..CMT_CREDITS;

  state_t  : enum { FREE, PEND, OWNED, STALE, LOST, WINDOW };
  phase_t  : enum { IDLE, SENT, DECIDED, AHEAD };

  entry_t : record
    state    : state_t;
    line     : line_t;
    gen      : boolean;
    seq      : seq_t;
    launched : boolean;
  end;

  port_state_t : record
    entry     : array [index_t] of entry_t;
    head      : index_t;
    count     : count_t;
    accepted  : seq_t;
    delivered : seq_t;
    avail     : window_t;
    newest    : array [line_t] of seq_t;
  end;

  request_t : record
    valid : boolean;
    gen   : boolean;
    line  : line_t;
  end;

  grant_t : record
    valid : boolean;
    gen   : boolean;
  end;

  snoop_t : record
    phase : phase_t;
    hit   : array [port_t] of boolean;
    allow : array [port_t] of boolean;
  end;

  owner_t : record
    held : boolean;
    port : port_t;
  end;

  write_t : record
    valid : boolean;
    port  : port_t;
    seq   : seq_t;
  end;

var
  ports     : array [port_t] of port_state_t;
  requests  : array [port_t] of array [index_t] of request_t;
  grants    : array [port_t] of array [index_t] of grant_t;
  snoops    : array [line_t] of snoop_t;
  owner     : array [line_t] of owner_t;
  last      : array [line_t] of owner_t;
  memory    : array [line_t] of write_t;
  credits   : credit_t;
  returning : credit_t;

-- ============================================================================
-- Functions
-- ============================================================================

function slot(p : port_t; k : count_t) : index_t;
begin
  return (ports[p].head + k) % DEPTH;
end;

function ptag_match(a : line_t; b : line_t) : boolean;
begin
  return PTAG_COLLIDE | a = b;
end;

function window_count(p : port_t) : window_t;
var n : window_t;
begin
  n := 0;
  for k : 0..DEPTH-1 do
    if k < ports[p].count & ports[p].entry[slot(p, k)].state = WINDOW then
      n := n + 1;
    end;
  end;
  return n;
end;

function window_holds(p : port_t; x : line_t) : boolean;
begin
  return exists i : index_t do
    ports[p].entry[i].state = WINDOW & ports[p].entry[i].line = x
  end;
end;

-- The oldest entry outside the window, whose record the commit engine holds.
-- Window entries run from the head in queue order.
function oldest_outside(p : port_t; i : index_t) : boolean;
begin
  return window_count(p) < ports[p].count & i = slot(p, window_count(p));
end;

function snoop_open(x : line_t) : boolean;
begin
  return snoops[x].phase != IDLE;
end;

function allowance_left(x : line_t) : boolean;
begin
  return exists p : port_t do snoops[x].allow[p] end;
end;

function grant_in_flight(x : line_t) : boolean;
begin
  return exists p : port_t do exists i : index_t do
    grants[p][i].valid & ports[p].entry[i].line = x
  end end;
end;

procedure complete_snoop(x : line_t);
begin
  snoops[x].phase := IDLE;
  undefine snoops[x].hit;
  undefine snoops[x].allow;
  owner[x].held := false;
  undefine owner[x].port;
end;

procedure clear_entry(p : port_t; i : index_t);
begin
  ports[p].entry[i].state := FREE;
  undefine ports[p].entry[i].line;
  undefine ports[p].entry[i].seq;
  undefine ports[p].entry[i].launched;
end;

-- The generation bit stays defined after the entry is freed, because the
-- next allocation toggles it.
procedure send_request(p : port_t; i : index_t);
begin
  if requests[p][i].valid | grants[p][i].valid then
    error "second request in flight for one entry";
  end;
  requests[p][i].valid := true;
  requests[p][i].gen := ports[p].entry[i].gen;
  requests[p][i].line := ports[p].entry[i].line;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for p : port_t do
    for i : index_t do
      clear_entry(p, i);
      ports[p].entry[i].gen := false;
      requests[p][i].valid := false;
      undefine requests[p][i].gen;
      undefine requests[p][i].line;
      grants[p][i].valid := false;
      undefine grants[p][i].gen;
    end;
    ports[p].head := 0;
    ports[p].count := 0;
    ports[p].accepted := 0;
    ports[p].delivered := 0;
    ports[p].avail := 0;
    for x : line_t do
      ports[p].newest[x] := 0;
    end;
  end;
  for x : line_t do
    snoops[x].phase := IDLE;
    undefine snoops[x].hit;
    undefine snoops[x].allow;
    owner[x].held := false;
    undefine owner[x].port;
    last[x].held := false;
    undefine last[x].port;
    memory[x].valid := false;
    undefine memory[x].port;
    undefine memory[x].seq;
  end;
  credits := CMT_CREDITS;
  returning := 0;
end;

-- ============================================================================
-- Root port and queue
-- ============================================================================

ruleset p : port_t; x : line_t do
  rule "accept write"
    ports[p].accepted < WRITES & ports[p].count < DEPTH
  ==>
  var i : index_t;
  begin
    i := slot(p, ports[p].count);
    if ports[p].entry[i].state != FREE then
      error "tail entry not free";
    end;
    ports[p].accepted := ports[p].accepted + 1;
    ports[p].count := ports[p].count + 1;
    ports[p].entry[i].state := PEND;
    ports[p].entry[i].line := x;
    ports[p].entry[i].gen := !ports[p].entry[i].gen;
    ports[p].entry[i].seq := ports[p].accepted;
    ports[p].newest[x] := ports[p].accepted;
    send_request(p, i);
  end;
end;

-- Oldest lost entry first
ruleset p : port_t do
  rule "replay"
    exists i : index_t do ports[p].entry[i].state = LOST end
  ==>
  var i : index_t;
  var found : boolean;
  begin
    found := false;
    for k : 0..DEPTH-1 do
      if !found & k < ports[p].count & ports[p].entry[slot(p, k)].state = LOST then
        i := slot(p, k);
        found := true;
      end;
    end;
    cover "replay of a line its port has committed"
      memory[ports[p].entry[i].line].valid & memory[ports[p].entry[i].line].port = p;
    ports[p].entry[i].state := PEND;
    ports[p].entry[i].gen := !ports[p].entry[i].gen;
    send_request(p, i);
  end;
end;

ruleset p : port_t; i : index_t do
  rule "apply grant"
    grants[p][i].valid
  ==>
  begin
    if ports[p].entry[i].state = PEND & ports[p].entry[i].gen = grants[p][i].gen then
      ports[p].entry[i].state := OWNED;
    elsif ports[p].entry[i].state = STALE & ports[p].entry[i].gen = grants[p][i].gen then
      ports[p].entry[i].state := LOST;
    else
      error "grant that no entry expects";
    end;
    grants[p][i].valid := false;
    undefine grants[p][i].gen;
  end;
end;

-- The entry behind the window, at the commit engine's read pointer
ruleset p : port_t do
  rule "enter window"
    window_count(p) < ports[p].count & window_count(p) < WINDOW_LINES
  ==>
  var i : index_t;
  begin
    i := slot(p, window_count(p));
    if ports[p].entry[i].state = OWNED
       & (!WINDOW_UNIQUE | !window_holds(p, ports[p].entry[i].line)) then
      ports[p].entry[i].state := WINDOW;
      ports[p].entry[i].launched := false;
      ports[p].avail := ports[p].avail + 1;
    end;
  end;
end;

-- ============================================================================
-- Stop: launch credits, commit credits, delivery
-- ============================================================================

ruleset p : port_t do
  rule "launch"
    ports[p].avail > 0 & credits > 0
  ==>
  var found : boolean;
  begin
    found := false;
    for k : 0..DEPTH-1 do
      if !found & k < ports[p].count
         & ports[p].entry[slot(p, k)].state = WINDOW
         & ports[p].entry[slot(p, k)].launched = false then
        ports[p].entry[slot(p, k)].launched := true;
        found := true;
      end;
    end;
    if !found then
      error "launch credit without a window line";
    end;
    ports[p].avail := ports[p].avail - 1;
    credits := credits - 1;
  end;
end;

-- Delivery at the stop's output register is the home's ordering point
ruleset p : port_t do
  rule "deliver commit"
    ports[p].count > 0
    & ports[p].entry[ports[p].head].state = WINDOW
    & ports[p].entry[ports[p].head].launched = true
  ==>
  var i : index_t;
  var x : line_t;
  begin
    i := ports[p].head;
    x := ports[p].entry[i].line;

    -- ownership
    if !(owner[x].held & owner[x].port = p) then
      error "stale write: commit from a port that does not own the line";
    end;
    if snoops[x].phase = DECIDED | snoops[x].phase = AHEAD then
      if snoops[x].allow[p] then
        snoops[x].allow[p] := false;
        if snoops[x].phase = AHEAD & !allowance_left(x) then
          cover "commit completes a snoop" true;
          complete_snoop(x);
        end;
      else
        error "stale write: commit after the snoop decision without ahead";
      end;
    end;

    -- order
    if ports[p].entry[i].seq != ports[p].delivered + 1 then
      error "commit out of arrival order";
    end;
    ports[p].delivered := ports[p].entry[i].seq;

    memory[x].valid := true;
    memory[x].port := p;
    memory[x].seq := ports[p].entry[i].seq;
    if !COMMIT_KEEPS_OWNER then
      -- broken rule: a commit ends ownership
      owner[x].held := false;
      undefine owner[x].port;
    end;

    clear_entry(p, i);
    ports[p].head := (i + 1) % DEPTH;
    ports[p].count := ports[p].count - 1;
    returning := returning + 1;
  end;
end;

rule "return commit credit"
  returning > 0 & (CREDITS_FREE | !exists x : line_t do snoop_open(x) end)
==>
begin
  returning := returning - 1;
  credits := credits + 1;
end;

-- ============================================================================
-- Home
-- ============================================================================

ruleset p : port_t; i : index_t do
  rule "home grants"
    requests[p][i].valid
    & !snoop_open(requests[p][i].line)
    & (!owner[requests[p][i].line].held | owner[requests[p][i].line].port = p)
  ==>
  var x : line_t;
  begin
    x := requests[p][i].line;
    cover "grant of a line the port already owns" owner[x].held & owner[x].port = p;
    owner[x].held := true;
    owner[x].port := p;
    last[x].held := true;
    last[x].port := p;
    grants[p][i].valid := true;
    grants[p][i].gen := requests[p][i].gen;
    requests[p][i].valid := false;
    undefine requests[p][i].gen;
    undefine requests[p][i].line;
  end;
end;

-- The home sends no snoop of a line while a grant of that line is in flight,
-- because it waits for the grant credit that answers the grant. Grants of
-- other lines may still arrive in any order with the snoop.
ruleset p : port_t; i : index_t do
  rule "home snoops the owner"
    requests[p][i].valid
    & !snoop_open(requests[p][i].line)
    & owner[requests[p][i].line].held
    & owner[requests[p][i].line].port != p
    & (!GRANT_HOLDS_SNOOP | !grant_in_flight(requests[p][i].line))
  ==>
  begin
    snoops[requests[p][i].line].phase := SENT;
  end;
end;

-- Every port decides at one edge, the broadcast reaches them all. The oldest
-- entry outside the window is taken only by a snoop of its own line.
ruleset x : line_t do
  rule "ports decide snoop"
    snoops[x].phase = SENT
  ==>
  begin
    for p : port_t do
      snoops[x].hit[p] := false;
      for i : index_t do
        if ports[p].entry[i].state = OWNED & ptag_match(ports[p].entry[i].line, x)
           & (ports[p].entry[i].line = x | !OLDEST_FULL_MATCH | !oldest_outside(p, i)) then
          ports[p].entry[i].state := LOST;
          snoops[x].hit[p] := true;
        elsif ports[p].entry[i].state = PEND & ptag_match(ports[p].entry[i].line, x) then
          if STALE_MARKING then
            ports[p].entry[i].state := STALE;
            snoops[x].hit[p] := true;
          elsif !PEND_KEPT then
            -- broken rule: the entry replays with its grant still owed
            ports[p].entry[i].state := LOST;
            snoops[x].hit[p] := true;
          end;
        end;
      end;
      cover "false match leaves the oldest line owned"
        exists i : index_t do
          ports[p].entry[i].state = OWNED & ports[p].entry[i].line != x
        end;
      snoops[x].allow[p] := window_holds(p, x);
    end;
    snoops[x].phase := DECIDED;
  end;
end;

ruleset x : line_t do
  rule "home takes response"
    snoops[x].phase = DECIDED
  ==>
  begin
    undefine snoops[x].hit;
    if allowance_left(x) then
      snoops[x].phase := AHEAD;
    else
      complete_snoop(x);
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

rule "drained"
  forall p : port_t do ports[p].accepted = WRITES & ports[p].count = 0 end
==>
begin
end;

invariant "grant owed only to a waiting entry"
  forall p : port_t do forall i : index_t do
    (requests[p][i].valid | grants[p][i].valid)
      -> (ports[p].entry[i].state = PEND
          | (STALE_MARKING & ports[p].entry[i].state = STALE))
  end end;

cover "two writes of one line held by one port"
  exists p : port_t do exists i : index_t do exists j : index_t do
    i != j
    & ports[p].entry[i].state != FREE & ports[p].entry[j].state != FREE
    & ports[p].entry[i].line = ports[p].entry[j].line
  end end end;

-- Once every write of a line has committed, memory holds the newest write of
-- the port the home granted the line to last.
invariant "data"
  forall x : line_t do
    (!exists p : port_t do exists i : index_t do
       ports[p].entry[i].state != FREE & ports[p].entry[i].line = x
     end end
     & last[x].held)
    -> (memory[x].valid
        & memory[x].port = last[x].port
        & memory[x].seq = ports[last[x].port].newest[x])
  end;

liveness "every accepted write is committed"
  forall p : port_t do ports[p].delivered = ports[p].accepted end;
