-- ============================================================================
-- iwq_pipeline.m    Cycle model of one partition's ownership pipeline
-- ============================================================================

-- The default run keeps two entries, which four writes reuse twice. Three
-- entries take about two minutes and run with the larger sizes.
const
  DEPTH               : 2;
  WINDOW_LINES        : 2;
  REQ_FIFO            : 2;
  WRITES              : 4;
  ADDRS               : 2;

  -- both addresses share one partial tag
  PTAG_COLLIDE        : true;

  -- Rule switches are true in the specified design. The mutant run sets
  -- one false and expects the checker to fail.
  PEND_KEPT           : true;
  COMMIT_KEEPS_OWNER  : true;
  WINDOW_UNIQUE       : true;
  SNOOP_WINS          : true;
  OLDEST_FULL_MATCH   : true;

  -- The interface's section 9 once removed a delivered line from the window
  -- ahead of a snoop decided at the same edge. False checks that text.
  SEES_LEAVING        : true;

  -- The RTL's uniqueness check leaves out the line that leaves the window at
  -- this edge, so a second line of its address may enter at the same edge.
  UNIQUE_PAST_LEAVING : true;

type
  index_t  : 0..DEPTH-1;
  count_t  : 0..DEPTH;
  addr_t   : scalarset(ADDRS);
  seq_t    : 0..WRITES;
  slot_t   : 0..WINDOW_LINES-1;
  window_t : 0..WINDOW_LINES;
  fifo_t   : 0..REQ_FIFO;

  state_t  : enum { FREE, PEND, OWNED, LOST, WINDOW };

  entry_t : record
    state : state_t;
    addr  : addr_t;
    gen   : boolean;
    seq   : seq_t;
  end;

  stage_t : record
    valid : boolean;
    index : index_t;
  end;

  request_t : record
    valid : boolean;
    index : index_t;
    gen   : boolean;
    addr  : addr_t;
  end;

  line_t : record
    addr : addr_t;
    seq  : seq_t;
  end;

  grant_t : record
    valid : boolean;
    gen   : boolean;
    addr  : addr_t;
  end;

  ingress_t : record
    valid : boolean;
    addr  : addr_t;
    seq   : seq_t;
  end;

  snoop_in_t : record
    valid : boolean;
    addr  : addr_t;
  end;

  delivery_t : record
    valid : boolean;
    seq   : seq_t;
  end;

var
  -- entry array, head and tail
  entry      : array [index_t] of entry_t;
  head       : index_t;
  tail       : index_t;
  held       : count_t;

  -- ingress
  ready      : boolean;
  ingress    : ingress_t;
  accepted   : seq_t;

  -- new-request FIFO and request output
  fifo       : array [0..REQ_FIFO-1] of index_t;
  fifo_count : fifo_t;
  req_out    : request_t;

  -- grant and snoop input registers
  grant_in   : request_t;
  snoop_in   : snoop_in_t;

  -- replay: search register, record read, replay request register
  replay_sel : stage_t;
  replay_rd1 : stage_t;
  replay_rd2 : stage_t;
  replay_req : stage_t;

  -- commit engine
  read_ptr   : index_t;
  record_rd1 : stage_t;
  record_rd2 : stage_t;
  window     : array [slot_t] of line_t;
  win_count  : window_t;
  launched   : window_t;
  avail      : window_t;
  launch1    : boolean;
  launch2    : boolean;
  launch3    : delivery_t;
  delivered  : seq_t;

  -- home
  owed       : array [index_t] of grant_t;
  mine       : array [addr_t] of boolean;
  snooping   : array [addr_t] of boolean;
  ahead_wait : array [addr_t] of boolean;
  memory     : array [addr_t] of seq_t;
  newest     : array [addr_t] of seq_t;

-- ============================================================================
-- Functions
-- ============================================================================

function next_index(i : index_t) : index_t;
begin
  return (i + 1) % DEPTH;
end;

function ptag_match(a : addr_t; b : addr_t) : boolean;
begin
  return PTAG_COLLIDE | a = b;
end;

-- The oldest entry outside the window, which the RTL holds in the commit
-- engine's record register. Window entries run from the head in queue order.
function oldest_outside(i : index_t) : boolean;
var n : count_t;
begin
  n := 0;
  for j : index_t do
    if entry[j].state = WINDOW then
      n := n + 1;
    end;
  end;
  return n < held & i = (head + n) % DEPTH;
end;

function grant_owed(i : index_t) : boolean;
begin
  return owed[i].valid | (grant_in.valid & grant_in.index = i);
end;

function replay_busy() : boolean;
begin
  return replay_sel.valid | replay_rd1.valid | replay_rd2.valid | replay_req.valid;
end;

function reads_in_flight() : window_t;
var n : window_t;
begin
  n := 0;
  if record_rd1.valid then n := n + 1; end;
  if record_rd2.valid then n := n + 1; end;
  return n;
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.index;
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.index;
  undefine r.gen;
  undefine r.addr;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for i : index_t do
    entry[i].state := FREE;
    undefine entry[i].addr;
    entry[i].gen := false;
    undefine entry[i].seq;
    owed[i].valid := false;
    undefine owed[i].gen;
    undefine owed[i].addr;
  end;
  head := 0;
  tail := 0;
  held := 0;
  ready := true;
  ingress.valid := false;
  undefine ingress.addr;
  undefine ingress.seq;
  accepted := 0;
  undefine fifo;
  fifo_count := 0;
  clear_request(req_out);
  clear_request(grant_in);
  snoop_in.valid := false;
  undefine snoop_in.addr;
  clear_stage(replay_sel);
  clear_stage(replay_rd1);
  clear_stage(replay_rd2);
  clear_stage(replay_req);
  read_ptr := 0;
  clear_stage(record_rd1);
  clear_stage(record_rd2);
  undefine window;
  win_count := 0;
  launched := 0;
  avail := 0;
  launch1 := false;
  launch2 := false;
  launch3.valid := false;
  undefine launch3.seq;
  delivered := 0;
  for a : addr_t do
    mine[a] := false;
    snooping[a] := false;
    ahead_wait[a] := false;
    memory[a] := 0;
    newest[a] := 0;
  end;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- One firing is one rising edge of core_clk. The parameters are the inputs
-- at the partition's pins in the cycle before the edge, and a grant_pick of
-- DEPTH is no grant. A snoop of a line is not on the pins in the cycle of a
-- grant of that line, because the home waits for the grant's credit, which
-- comes one cycle later at the earliest.
ruleset write_on : boolean; write_addr : addr_t; grant_pick : 0..DEPTH;
        snoop_on : boolean; snoop_addr : addr_t; go : boolean do
rule "edge"
  (!write_on | (ready & accepted < WRITES))
  & (grant_pick = DEPTH | owed[grant_pick].valid)
  & (grant_pick = DEPTH | !snooping[owed[grant_pick].addr])
  & (!snoop_on | !snooping[snoop_addr])
  & (!snoop_on | grant_pick = DEPTH | owed[grant_pick].addr != snoop_addr)
  & (!go | avail > 0)
==>
var
  take       : array [index_t] of boolean;
  ahead      : boolean;
  check_ok   : boolean;
  check_fail : boolean;
  replay_rd  : boolean;
  x          : addr_t;
  i          : index_t;
  e          : index_t;
  found      : boolean;
  head_then  : index_t;
  ptr_owned  : boolean;
  room       : boolean;
  lost       : array [index_t] of boolean;
begin

  -- Values of the cycle before the edge
  head_then := head;
  ptr_owned := entry[read_ptr].state = OWNED;
  room := win_count + reads_in_flight() < WINDOW_LINES;
  for j : index_t do
    lost[j] := entry[j].state = LOST;
  end;

  -- Grant applied ahead of a snoop at the same edge
  if grant_in.valid then
    i := grant_in.index;
    if entry[i].state = PEND & entry[i].gen = grant_in.gen then
      entry[i].state := OWNED;
    else
      error "grant that no entry expects";
    end;
  end;

  -- Snoop decision: take vector and full-address compare with the window.
  -- The oldest entry outside the window is taken only by its own address.
  for j : index_t do
    take[j] := false;
  end;
  ahead := false;
  if snoop_in.valid then
    x := snoop_in.addr;
    for j : index_t do
      if (entry[j].state = OWNED | (!PEND_KEPT & entry[j].state = PEND))
         & ptag_match(entry[j].addr, x)
         & (entry[j].addr = x | !OLDEST_FULL_MATCH | !oldest_outside(j)) then
        take[j] := true;
      end;
    end;
    if grant_in.valid then
      cover "grant and snoop at one edge" take[grant_in.index];
    end;
    cover "false match leaves the oldest line owned"
      exists j : index_t do entry[j].state = OWNED & entry[j].addr != x & !take[j] end;
    for k : slot_t do
      if k < win_count & window[k].addr = x
         & (SEES_LEAVING | k > 0 | !launch3.valid) then
        ahead := true;
      end;
    end;
  end;

  -- Record check at the head of the commit engine
  check_ok := false;
  check_fail := false;
  if record_rd2.valid then
    e := record_rd2.index;
    if entry[e].state != OWNED then
      check_fail := true;
    elsif take[e] & SNOOP_WINS then
      check_fail := true;
    elsif WINDOW_UNIQUE
          & exists k : slot_t do k < win_count & window[k].addr = entry[e].addr
                                 & !(UNIQUE_PAST_LEAVING & k = 0 & launch3.valid) end then
      check_fail := true;
    else
      check_ok := true;
    end;
  end;
  if check_ok & take[e] then
    -- broken rule: the window entry beats the snoop
    take[e] := false;
  end;

  -- Next states of the taken entries, a pending one only in the broken rule
  for j : index_t do
    if take[j] then
      entry[j].state := LOST;
    end;
  end;

  -- Home at the decision edge
  if snoop_in.valid then
    x := snoop_in.addr;
    if mine[x] & ahead then
      ahead_wait[x] := true;
    else
      mine[x] := false;
      snooping[x] := false;
    end;
  end;

  -- Delivery into the stop's output register, window line removed
  if launch3.valid then
    x := window[0].addr;
    if !mine[x] then
      error "stale write: commit of a line the port does not own";
    end;
    if ahead_wait[x] then
      cover "commit completes a snoop" true;
      ahead_wait[x] := false;
      mine[x] := false;
      snooping[x] := false;
    end;
    if !COMMIT_KEEPS_OWNER then
      -- broken rule: a commit ends ownership
      mine[x] := false;
    end;
    if window[0].seq != launch3.seq then
      error "header and data of different writes";
    end;
    if launch3.seq != delivered + 1 then
      error "commit out of arrival order";
    end;
    delivered := launch3.seq;
    memory[x] := launch3.seq;
    for k : slot_t do
      if k + 1 < win_count then
        window[k] := window[k + 1];
      end;
    end;
    undefine window[win_count - 1];
    win_count := win_count - 1;
    launched := launched - 1;
  end;

  -- Line into the commit output registers, entry freed
  launch3.valid := false;
  undefine launch3.seq;
  if launch2 then
    if entry[head].state != WINDOW then
      error "launch of an entry outside the window";
    end;
    launch3.valid := true;
    launch3.seq := entry[head].seq;
    entry[head].state := FREE;
    undefine entry[head].addr;
    undefine entry[head].seq;
    head := next_index(head);
    held := held - 1;
  end;
  launch2 := launch1;
  launch1 := go;
  if go then
    if launched >= win_count then
      error "cmt_go with no window line to launch";
    end;
    launched := launched + 1;
    avail := avail - 1;
  end;

  -- Window entry, cmt_avail counted by the pair arbiter
  if check_ok then
    entry[e].state := WINDOW;
    window[win_count].addr := entry[e].addr;
    window[win_count].seq := entry[e].seq;
    win_count := win_count + 1;
    avail := avail + 1;
  end;

  -- Request taken by the top's request buffer
  if req_out.valid then
    i := req_out.index;
    if grant_owed(i) then
      error "second request in flight for one entry";
    end;
    owed[i].valid := true;
    owed[i].gen := req_out.gen;
    owed[i].addr := req_out.addr;
  end;
  clear_request(req_out);

  -- Request output: replay first, then the new-request FIFO
  if replay_req.valid then
    i := replay_req.index;
    req_out.valid := true;
    req_out.index := i;
    req_out.gen := entry[i].gen;
    req_out.addr := entry[i].addr;
    clear_stage(replay_req);
  elsif fifo_count > 0 then
    i := fifo[0];
    req_out.valid := true;
    req_out.index := i;
    req_out.gen := entry[i].gen;
    req_out.addr := entry[i].addr;
    for k : 0..REQ_FIFO-2 do
      if k + 1 < fifo_count then
        fifo[k] := fifo[k + 1];
      end;
    end;
    undefine fifo[fifo_count - 1];
    fifo_count := fifo_count - 1;
  end;

  -- Replay: search, toggle and record read, request register
  replay_rd := false;
  if replay_rd2.valid then
    replay_req := replay_rd2;
  end;
  replay_rd2 := replay_rd1;
  clear_stage(replay_rd1);
  if replay_sel.valid then
    i := replay_sel.index;
    if entry[i].state != LOST then
      error "replay of an entry that is not lost";
    end;
    cover "replay of an address already delivered" memory[entry[i].addr] != 0;
    entry[i].state := PEND;
    entry[i].gen := !entry[i].gen;
    replay_rd1 := replay_sel;
    clear_stage(replay_sel);
    replay_rd := true;
  elsif !replay_busy() then
    found := false;
    i := head_then;
    for k : 0..DEPTH-1 do
      if !found & lost[i] then
        found := true;
        replay_sel.valid := true;
        replay_sel.index := i;
      end;
      i := next_index(i);
    end;
  end;

  -- Commit engine record read, the replay read goes first
  if check_fail then
    clear_stage(record_rd1);
    clear_stage(record_rd2);
    read_ptr := e;
  else
    record_rd2 := record_rd1;
    clear_stage(record_rd1);
    if !replay_rd & ptr_owned & room then
      record_rd1.valid := true;
      record_rd1.index := read_ptr;
      read_ptr := next_index(read_ptr);
    end;
  end;

  -- Allocation at the tail
  if ingress.valid then
    if entry[tail].state != FREE then
      error "allocation of an entry that is not free";
    end;
    if fifo_count = REQ_FIFO then
      error "new-request FIFO overflow";
    end;
    entry[tail].state := PEND;
    entry[tail].addr := ingress.addr;
    entry[tail].gen := !entry[tail].gen;
    entry[tail].seq := ingress.seq;
    fifo[fifo_count] := tail;
    fifo_count := fifo_count + 1;
    tail := next_index(tail);
    held := held + 1;
  end;

  -- Input registers at the root-port pins
  ingress.valid := false;
  undefine ingress.addr;
  undefine ingress.seq;
  if write_on then
    accepted := accepted + 1;
    ingress.valid := true;
    ingress.addr := write_addr;
    ingress.seq := accepted;
    newest[write_addr] := accepted;
    ready := held + 1 < DEPTH & fifo_count + 1 < REQ_FIFO;
  else
    ready := held < DEPTH & fifo_count < REQ_FIFO;
  end;

  -- Grant and snoop input registers, the home's choices
  clear_request(grant_in);
  if grant_pick != DEPTH then
    grant_in.valid := true;
    grant_in.index := grant_pick;
    grant_in.gen := owed[grant_pick].gen;
    mine[owed[grant_pick].addr] := true;
    owed[grant_pick].valid := false;
    undefine owed[grant_pick].gen;
    undefine owed[grant_pick].addr;
  end;
  snoop_in.valid := false;
  undefine snoop_in.addr;
  if snoop_on then
    snoop_in.valid := true;
    snoop_in.addr := snoop_addr;
    snooping[snoop_addr] := true;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "grant owed only to a waiting entry"
  forall i : index_t do
    grant_owed(i) -> entry[i].state = PEND
  end;

invariant "data"
  delivered = WRITES
    -> forall a : addr_t do memory[a] = newest[a] end;

liveness "every accepted write is committed"
  delivered = accepted & !ingress.valid;
