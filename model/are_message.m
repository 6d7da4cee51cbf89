-- ============================================================================
-- are_message.m  Message model of the slot protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Configuration
-- ----------------------------------------------------------------------------

const
  RING           : 8;   -- 8: node 5 of an X ring of 8, 4: node 0 of a ring of 4
  PAIR           : 0;   -- 1: the step 0 partner (node 4 or node 1) is modelled too
  OLD_XBAR_RULE  : 0;   -- 1: crossbar operands sent without a reservation, lanes stall on S5
  OLD_GRANT_RULE : 0;   -- 1: grant-only flit only while the transmitter holds no data
  OLD_XBAR_GRANT : 0;   -- 1: a slot is granted to the crossbar once reserved, without its link grant
  STOP_STEP      : 3;   -- the remote partner of this step stops after STOP_FLIT flits (3: none)
  STOP_FLIT      : 1;
  CHECK_LIVENESS : 1;   -- 0: the deadlock check alone
  FLITS          : 3;
  SLOTS          : 2;
  LINK_CREDITS   : 2;
  XQ_DEPTH       : 1;
  SOURCE_DEPTH   : 1;
  MAX_STEPS      : 3;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  NodeIndex  : 0..1;
  PortIndex  : 0..1;
  StepIndex  : 0..MAX_STEPS-1;
  StepTarget : 0..MAX_STEPS;
  FlitIndex  : 0..FLITS-1;
  FlitCount  : 0..FLITS;
  SlotIndex  : 0..SLOTS-1;
  SlotSearch : -1..SLOTS-1;
  GroupIndex : 0..7;

  -- partial of one flit after LEVEL steps, summed over the nodes of GROUP
  Value : record
    flit  : FlitIndex;
    level : StepTarget;
    group : GroupIndex;
  end;

  SlotState : enum { FREE, RESERVED, FIRST, SUM };

  Slot : record
    state     : SlotState;
    step      : StepIndex;
    flit      : FlitIndex;
    from_link : boolean;
    value     : Value;
  end;

  FlitKind : enum { GRANT, DATA };

  LinkFlit : record
    kind   : FlitKind;
    step   : StepIndex;
    flit   : FlitIndex;
    gstep  : StepIndex;
    gcount : FlitCount;
    value  : Value;
  end;

  Operand : record
    step  : StepTarget;
    flit  : FlitIndex;
    value : Value;
  end;

  -- Crossbar input queue entry, freed once S1 and the transmitter have taken
  -- it. The records are kept flat, since Rumur's C doubles with each level.
  QueueEntry : record
    step    : StepTarget;
    flit    : FlitIndex;
    value   : Value;
    to_slot : boolean;
    to_link : boolean;
  end;

  -- crossbar source buffer entry, a sum for the port of its step or a result
  SourceEntry : record
    step  : StepTarget;
    flit  : FlitIndex;
    value : Value;
    dest  : PortIndex;
  end;

  Port : record
    slot       : array [SlotIndex] of Slot;
    reserved   : 0..FLITS*MAX_STEPS;
    resv       : array [StepIndex] of FlitCount;
    grant_pend : array [StepIndex] of FlitCount;
    granted    : array [StepIndex] of FlitCount;
    sum_next   : array [StepIndex] of FlitCount;
    link_seen  : array [StepIndex] of FlitCount;
    xbar_seen  : array [StepIndex] of FlitCount;
    rx         : array [0..LINK_CREDITS-1] of LinkFlit;
    rx_count   : 0..LINK_CREDITS;
    xq         : array [0..XQ_DEPTH-1] of QueueEntry;
    xq_count   : 0..XQ_DEPTH;
    source     : array [0..SOURCE_DEPTH-1] of SourceEntry;
    src_count  : 0..SOURCE_DEPTH;
    s5         : Operand;
    s5_full    : boolean;
  end;

  -- partner node outside the model, seen from the port of its step
  Remote : record
    sent     : FlitCount;
    received : FlitCount;
  end;

  Node : record
    port   : array [PortIndex] of Port;
    input  : FlitCount;
    result : FlitCount;
    remote : array [StepIndex] of Remote;
  end;

var
  node : array [NodeIndex] of Node;

-- ----------------------------------------------------------------------------
-- Topology
-- ----------------------------------------------------------------------------

function steps() : StepTarget;
begin
  if RING = 8 then
    return 3;
  else
    return 2;
  endif;
end;

function node_id(n : NodeIndex) : GroupIndex;
begin
  if RING = 8 then
    if n = 0 then
      return 5;
    else
      return 4;
    endif;
  else
    return n;
  endif;
end;

function power2(s : StepTarget) : 1..8;
begin
  if s = 0 then
    return 1;
  elsif s = 1 then
    return 2;
  elsif s = 2 then
    return 4;
  else
    return 8;
  endif;
end;

-- + port when bit s of the coordinate is 0
function port_of(n : NodeIndex; s : StepIndex) : PortIndex;
begin
  return (node_id(n) / power2(s)) % 2;
end;

function partner_id(n : NodeIndex; s : StepIndex) : GroupIndex;
begin
  if port_of(n, s) = 0 then
    return node_id(n) + power2(s);
  else
    return node_id(n) - power2(s);
  endif;
end;

-- step 0 is the exchange between the two modelled nodes
function modelled(s : StepIndex) : boolean;
begin
  return PAIR = 1 & s = 0;
end;

function active(n : NodeIndex) : boolean;
begin
  return n = 0 | PAIR = 1;
end;

function served(n : NodeIndex; p : PortIndex; s : StepIndex) : boolean;
begin
  return s < steps() & port_of(n, s) = p;
end;

function served_count(n : NodeIndex; p : PortIndex) : StepTarget;
var count : StepTarget;
begin
  count := 0;
  for s : StepIndex do
    if served(n, p, s) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function served_step(n : NodeIndex; p : PortIndex; i : StepIndex) : StepIndex;
var count : StepTarget;
begin
  count := 0;
  for s : StepIndex do
    if served(n, p, s) then
      if count = i then
        return s;
      endif;
      count := count + 1;
    endif;
  endfor;
  error "no such served step";
  return 0;
end;

function reserved_count(n : NodeIndex; p : PortIndex; s : StepIndex) : FlitCount;
begin
  return node[n].port[p].resv[s];
end;

-- the crossbar may send flit f of step s to port p
function xbar_granted(n : NodeIndex; p : PortIndex; s : StepIndex; f : FlitIndex) : boolean;
begin
  return reserved_count(n, p, s) > f & (OLD_XBAR_GRANT = 1 | node[n].port[p].granted[s] > f);
end;

-- flits of every step that the partners let complete
function target() : FlitCount;
begin
  if STOP_STEP < steps() then
    return STOP_FLIT;
  else
    return FLITS;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------------

function partial(f : FlitIndex; level : StepTarget; id : GroupIndex) : Value;
var v : Value;
begin
  v.flit := f;
  v.level := level;
  v.group := id / power2(level);
  return v;
end;

-- the two operands must be the same flit after the same steps, from sibling groups
function add(a : Value; b : Value) : Value;
var v : Value;
begin
  assert a.flit = b.flit "sum of two different flits";
  assert a.level = b.level "sum of partials of different steps";
  assert a.group / 2 = b.group / 2 & a.group != b.group "sum of operands that are not partners";
  v.flit := a.flit;
  v.level := a.level + 1;
  v.group := a.group / 2;
  return v;
end;

-- ----------------------------------------------------------------------------
-- Slot table
-- ----------------------------------------------------------------------------

function find_slot(n : NodeIndex; p : PortIndex; s : StepIndex; f : FlitIndex) : SlotSearch;
begin
  for i : SlotIndex do
    if node[n].port[p].slot[i].state != FREE then
      if node[n].port[p].slot[i].step = s & node[n].port[p].slot[i].flit = f then
        return i;
      endif;
    endif;
  endfor;
  return -1;
end;

function free_slot(n : NodeIndex; p : PortIndex) : SlotSearch;
begin
  for i : SlotIndex do
    if node[n].port[p].slot[i].state = FREE then
      return i;
    endif;
  endfor;
  return -1;
end;

procedure clear_slot(n : NodeIndex; p : PortIndex; i : SlotIndex);
begin
  node[n].port[p].slot[i].state := FREE;
  undefine node[n].port[p].slot[i].step;
  undefine node[n].port[p].slot[i].flit;
  undefine node[n].port[p].slot[i].from_link;
  undefine node[n].port[p].slot[i].value;
end;

-- reserve free slots in the shared order, each reservation raises a grant count
procedure reserve(n : NodeIndex; p : PortIndex);
var width : StepTarget;
    s     : StepIndex;
    f     : FlitIndex;
    i     : SlotSearch;
    more  : boolean;
begin
  width := served_count(n, p);
  more := true;
  while more & width > 0 & node[n].port[p].reserved < FLITS * width do
    f := node[n].port[p].reserved / width;
    s := served_step(n, p, node[n].port[p].reserved % width);
    i := find_slot(n, p, s, f);
    if i < 0 then
      i := free_slot(n, p);
      if i >= 0 then
        node[n].port[p].slot[i].state := RESERVED;
        node[n].port[p].slot[i].step := s;
        node[n].port[p].slot[i].flit := f;
      endif;
    endif;
    if i >= 0 then
      node[n].port[p].reserved := node[n].port[p].reserved + 1;
      node[n].port[p].resv[s] := node[n].port[p].resv[s] + 1;
      node[n].port[p].grant_pend[s] := node[n].port[p].grant_pend[s] + 1;
    else
      more := false;
    endif;
  endwhile;
end;

-- ----------------------------------------------------------------------------
-- Operand arrival
-- ----------------------------------------------------------------------------

-- false while the operand must wait at the head of its queue
function can_take(n : NodeIndex; p : PortIndex; s : StepIndex; f : FlitIndex; from_link : boolean) : boolean;
var i : SlotSearch;
begin
  i := find_slot(n, p, s, f);
  if i >= 0 then
    if OLD_XBAR_RULE = 1 & node[n].port[p].slot[i].state = FIRST & node[n].port[p].s5_full then
      return false;
    endif;
    return true;
  endif;
  if OLD_XBAR_RULE = 1 & !from_link then
    return free_slot(n, p) >= 0;
  endif;
  return true;
end;

procedure take_operand(n : NodeIndex; p : PortIndex; s : StepIndex; f : FlitIndex; v : Value; from_link : boolean);
var i   : SlotSearch;
    sum : Value;
begin
  if !served(n, p, s) then
    error "operand of a step that the port does not serve";
  endif;
  assert v.flit = f & v.level = s "operand does not match its tag";

  i := find_slot(n, p, s, f);
  if i < 0 & OLD_XBAR_RULE = 1 & !from_link then
    i := free_slot(n, p);
    node[n].port[p].slot[i].state := RESERVED;
    node[n].port[p].slot[i].step := s;
    node[n].port[p].slot[i].flit := f;
  endif;
  if i < 0 then
    error "operand sent into an unreserved slot";
  endif;

  switch node[n].port[p].slot[i].state
  case RESERVED:
    node[n].port[p].slot[i].state := FIRST;
    node[n].port[p].slot[i].from_link := from_link;
    node[n].port[p].slot[i].value := v;
  case FIRST:
    if node[n].port[p].slot[i].from_link = from_link then
      error "slot written twice by one input";
    endif;
    sum := add(node[n].port[p].slot[i].value, v);
    if OLD_XBAR_RULE = 1 then
      assert !node[n].port[p].s5_full "S5 overwritten";
      node[n].port[p].s5.step := s + 1;
      node[n].port[p].s5.flit := f;
      node[n].port[p].s5.value := sum;
      node[n].port[p].s5_full := true;
      clear_slot(n, p, i);
      reserve(n, p);
    else
      node[n].port[p].slot[i].state := SUM;
      node[n].port[p].slot[i].value := sum;
      undefine node[n].port[p].slot[i].from_link;
    endif;
  else
    error "operand for a slot that already holds its sum";
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Transmitter
-- ----------------------------------------------------------------------------

function link_room(n : NodeIndex; s : StepIndex) : boolean;
begin
  if modelled(s) then
    return node[1-n].port[port_of(1-n, s)].rx_count < LINK_CREDITS;
  else
    return true;
  endif;
end;

-- oldest crossbar input entry not yet taken by the transmitter, or -1
function tx_next(n : NodeIndex; p : PortIndex) : -1..XQ_DEPTH-1;
begin
  for k : 0..XQ_DEPTH-1 do
    if k < node[n].port[p].xq_count then
      if !node[n].port[p].xq[k].to_link then
        return k;
      endif;
    endif;
  endfor;
  return -1;
end;

-- oldest crossbar input entry not yet taken by S1, or -1
function s1_next(n : NodeIndex; p : PortIndex) : -1..XQ_DEPTH-1;
begin
  for k : 0..XQ_DEPTH-1 do
    if k < node[n].port[p].xq_count then
      if !node[n].port[p].xq[k].to_slot then
        return k;
      endif;
    endif;
  endfor;
  return -1;
end;

function data_ready(n : NodeIndex; p : PortIndex) : boolean;
var k : -1..XQ_DEPTH-1;
    s : StepTarget;
begin
  k := tx_next(n, p);
  if k < 0 then
    return false;
  endif;
  s := node[n].port[p].xq[k].step;
  return node[n].port[p].granted[s] > node[n].port[p].xq[k].flit & link_room(n, s);
end;

-- the head entry leaves once both readers have taken it
procedure xq_release(n : NodeIndex; p : PortIndex);
begin
  while node[n].port[p].xq_count > 0 & node[n].port[p].xq[0].to_slot & node[n].port[p].xq[0].to_link do
    for k : 0..XQ_DEPTH-1 do
      if k + 1 < node[n].port[p].xq_count then
        node[n].port[p].xq[k] := node[n].port[p].xq[k+1];
      endif;
    endfor;
    undefine node[n].port[p].xq[node[n].port[p].xq_count - 1];
    node[n].port[p].xq_count := node[n].port[p].xq_count - 1;
  endwhile;
end;

procedure xq_push(n : NodeIndex; p : PortIndex; x : Operand);
var c : 0..XQ_DEPTH;
begin
  c := node[n].port[p].xq_count;
  assert c < XQ_DEPTH "crossbar input queue overrun";
  node[n].port[p].xq[c].step := x.step;
  node[n].port[p].xq[c].flit := x.flit;
  node[n].port[p].xq[c].value := x.value;
  node[n].port[p].xq[c].to_slot := false;
  node[n].port[p].xq[c].to_link := false;
  node[n].port[p].xq_count := c + 1;
end;

function lowest_pending(n : NodeIndex; p : PortIndex) : StepTarget;
begin
  for s : StepIndex do
    if node[n].port[p].grant_pend[s] > 0 then
      return s;
    endif;
  endfor;
  return MAX_STEPS;
end;

procedure deliver(n : NodeIndex; s : StepIndex; x : LinkFlit);
var q : PortIndex;
    c : 0..LINK_CREDITS;
begin
  q := port_of(1-n, s);
  c := node[1-n].port[q].rx_count;
  assert c < LINK_CREDITS "flit sent without a credit";
  node[1-n].port[q].rx[c] := x;
  node[1-n].port[q].rx_count := c + 1;
end;

-- grants and operands of a remote partner, at most count
function remote_limit(s : StepIndex; count : 0..FLITS+SLOTS) : FlitCount;
begin
  if s = STOP_STEP & count > STOP_FLIT then
    return STOP_FLIT;
  elsif count > FLITS then
    return FLITS;
  else
    return count;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for n : NodeIndex do
    for p : PortIndex do
      for i : SlotIndex do
        clear_slot(n, p, i);
      endfor;
      node[n].port[p].reserved := 0;
      for s : StepIndex do
        node[n].port[p].resv[s] := 0;
        node[n].port[p].grant_pend[s] := 0;
        node[n].port[p].granted[s] := 0;
        node[n].port[p].sum_next[s] := 0;
        node[n].port[p].link_seen[s] := 0;
        node[n].port[p].xbar_seen[s] := 0;
      endfor;
      undefine node[n].port[p].rx;
      node[n].port[p].rx_count := 0;
      undefine node[n].port[p].xq;
      node[n].port[p].xq_count := 0;
      undefine node[n].port[p].source;
      node[n].port[p].src_count := 0;
      undefine node[n].port[p].s5;
      node[n].port[p].s5_full := false;
    endfor;
    node[n].input := 0;
    node[n].result := 0;
    for s : StepIndex do
      node[n].remote[s].sent := 0;
      node[n].remote[s].received := 0;
    endfor;
  endfor;
  for n : NodeIndex do
    for p : PortIndex do
      if active(n) then
        reserve(n, p);
      endif;
    endfor;
    for s : StepIndex do
      if active(n) & !modelled(s) & s < steps() then
        node[n].port[port_of(n, s)].granted[s] := remote_limit(s, SLOTS);
      endif;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Local endpoint
-- ----------------------------------------------------------------------------

ruleset n : NodeIndex do

  rule "s_axis flit to step 0"
    active(n)
    & node[n].input < FLITS
    & node[n].port[port_of(n, 0)].xq_count < XQ_DEPTH
    & (OLD_XBAR_RULE = 1 | xbar_granted(n, port_of(n, 0), 0, node[n].input))
  ==>
  var x : Operand;
  begin
    x.step := 0;
    x.flit := node[n].input;
    x.value := partial(node[n].input, 0, node_id(n));
    xq_push(n, port_of(n, 0), x);
    node[n].input := node[n].input + 1;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

ruleset n : NodeIndex; p : PortIndex do

  rule "crossbar input to slot"
    active(n)
    & s1_next(n, p) >= 0
    & can_take(n, p, node[n].port[p].xq[s1_next(n, p)].step, node[n].port[p].xq[s1_next(n, p)].flit, false)
  ==>
  var k : -1..XQ_DEPTH-1;
      x : Operand;
  begin
    k := s1_next(n, p);
    x.step := node[n].port[p].xq[k].step;
    x.flit := node[n].port[p].xq[k].flit;
    x.value := node[n].port[p].xq[k].value;
    assert x.step < steps() "own partial of the result";
    assert x.flit = node[n].port[p].xbar_seen[x.step] "own partials of a step out of order";
    node[n].port[p].xbar_seen[x.step] := node[n].port[p].xbar_seen[x.step] + 1;
    node[n].port[p].xq[k].to_slot := true;
    xq_release(n, p);
    take_operand(n, p, x.step, x.flit, x.value, false);
  end;

  rule "link flit from receive queue"
    active(n)
    & node[n].port[p].rx_count > 0
    & (node[n].port[p].rx[0].kind = GRANT
       | can_take(n, p, node[n].port[p].rx[0].step, node[n].port[p].rx[0].flit, true))
  ==>
  var x : LinkFlit;
  begin
    x := node[n].port[p].rx[0];
    for k : 0..LINK_CREDITS-2 do
      node[n].port[p].rx[k] := node[n].port[p].rx[k+1];
    endfor;
    undefine node[n].port[p].rx[node[n].port[p].rx_count - 1];
    node[n].port[p].rx_count := node[n].port[p].rx_count - 1;

    if !served(n, p, x.gstep) then
      error "grant of a step that the port does not serve";
    endif;
    if node[n].port[p].granted[x.gstep] + x.gcount > FLITS then
      error "more grants than flits";
    endif;
    node[n].port[p].granted[x.gstep] := node[n].port[p].granted[x.gstep] + x.gcount;

    if x.kind = DATA then
      assert x.gstep = x.step "data flit carries grants of another step";
      assert x.flit = node[n].port[p].link_seen[x.step] "link operands of a step out of order";
      node[n].port[p].link_seen[x.step] := node[n].port[p].link_seen[x.step] + 1;
      take_operand(n, p, x.step, x.flit, x.value, true);
    endif;
  end;

  -- Sums of a step leave in flit order into the port's source buffer, each
  -- once its destination has granted its slot to the crossbar.
  ruleset i : SlotIndex do
    rule "sum leaves slot"
      OLD_XBAR_RULE = 0
      & node[n].port[p].slot[i].state = SUM
      & node[n].port[p].sum_next[node[n].port[p].slot[i].step] = node[n].port[p].slot[i].flit
      & node[n].port[p].src_count < SOURCE_DEPTH
      & (node[n].port[p].slot[i].step + 1 = steps()
         | xbar_granted(n, port_of(n, node[n].port[p].slot[i].step + 1), node[n].port[p].slot[i].step + 1,
                        node[n].port[p].slot[i].flit))
    ==>
    var s : StepIndex;
        c : 0..SOURCE_DEPTH;
    begin
      s := node[n].port[p].slot[i].step;
      c := node[n].port[p].src_count;
      node[n].port[p].source[c].step := s + 1;
      node[n].port[p].source[c].flit := node[n].port[p].slot[i].flit;
      node[n].port[p].source[c].value := node[n].port[p].slot[i].value;
      if s + 1 < steps() then
        node[n].port[p].source[c].dest := port_of(n, s + 1);
      endif;
      node[n].port[p].src_count := c + 1;
      node[n].port[p].sum_next[s] := node[n].port[p].sum_next[s] + 1;
      clear_slot(n, p, i);
      reserve(n, p);
    end;
  endruleset;

  -- the head of the source buffer waits for room at its destination
  rule "source buffer head to destination"
    node[n].port[p].src_count > 0
    & (node[n].port[p].source[0].step = steps()
       | node[n].port[node[n].port[p].source[0].dest].xq_count < XQ_DEPTH)
  ==>
  var x : Operand;
  begin
    x.step := node[n].port[p].source[0].step;
    x.flit := node[n].port[p].source[0].flit;
    x.value := node[n].port[p].source[0].value;
    if x.step = steps() then
      assert x.flit = node[n].result "results out of order";
      assert x.value.level = steps() & x.value.group = 0 "result is not the full sum";
      node[n].result := node[n].result + 1;
    else
      xq_push(n, node[n].port[p].source[0].dest, x);
    endif;
    for k : 0..SOURCE_DEPTH-1 do
      if k + 1 < node[n].port[p].src_count then
        node[n].port[p].source[k] := node[n].port[p].source[k+1];
      endif;
    endfor;
    undefine node[n].port[p].source[node[n].port[p].src_count - 1];
    node[n].port[p].src_count := node[n].port[p].src_count - 1;
  end;

  rule "S5 sum leaves without reservation"
    active(n)
    & OLD_XBAR_RULE = 1
    & node[n].port[p].s5_full
    & (node[n].port[p].s5.step = steps()
       | node[n].port[port_of(n, node[n].port[p].s5.step)].xq_count < XQ_DEPTH)
  ==>
  var x : Operand;
  begin
    x := node[n].port[p].s5;
    if x.step = steps() then
      assert x.flit = node[n].result "results out of order";
      assert x.value.level = steps() & x.value.group = 0 "result is not the full sum";
      node[n].result := node[n].result + 1;
    else
      xq_push(n, port_of(n, x.step), x);
    endif;
    undefine node[n].port[p].s5;
    node[n].port[p].s5_full := false;
  end;

  rule "data flit to partner"
    active(n)
    & data_ready(n, p)
  ==>
  var k : -1..XQ_DEPTH-1;
      x : Operand;
      s : StepIndex;
      l : LinkFlit;
  begin
    k := tx_next(n, p);
    x.step := node[n].port[p].xq[k].step;
    x.flit := node[n].port[p].xq[k].flit;
    x.value := node[n].port[p].xq[k].value;
    s := x.step;
    node[n].port[p].xq[k].to_link := true;
    xq_release(n, p);

    if modelled(s) then
      l.kind := DATA;
      l.step := s;
      l.flit := x.flit;
      l.gstep := s;
      l.gcount := node[n].port[p].grant_pend[s];
      l.value := x.value;
      deliver(n, s, l);
    else
      assert x.flit = node[n].remote[s].received "own partials to a remote partner out of order";
      assert x.value.flit = x.flit & x.value.level = s & x.value.group = node_id(n) / power2(s) "wrong own partial sent";
      node[n].remote[s].received := node[n].remote[s].received + 1;
      node[n].port[p].granted[s] := remote_limit(s, node[n].remote[s].received + SLOTS);
    endif;
    node[n].port[p].grant_pend[s] := 0;
  end;

  rule "grant-only flit to partner"
    active(n)
    & lowest_pending(n, p) < MAX_STEPS
    & link_room(n, lowest_pending(n, p))
    & (OLD_GRANT_RULE = 1 -> tx_next(n, p) < 0)
    & (OLD_GRANT_RULE = 0 -> !data_ready(n, p))
  ==>
  var s : StepIndex;
      l : LinkFlit;
  begin
    s := lowest_pending(n, p);
    if modelled(s) then
      l.kind := GRANT;
      undefine l.step;
      undefine l.flit;
      l.gstep := s;
      l.gcount := node[n].port[p].grant_pend[s];
      undefine l.value;
      deliver(n, s, l);
    endif;
    node[n].port[p].grant_pend[s] := 0;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Remote partners
-- ----------------------------------------------------------------------------

-- A remote partner grants each flit as soon as one of its slots frees, and
-- sends its own operand at any time once granted. The partner of STOP_STEP
-- stops after STOP_FLIT flits, as one does that waits on the rest of the
-- torus.
ruleset n : NodeIndex; s : StepIndex do

  rule "remote partner sends data"
    active(n) & !modelled(s) & s < steps()
    & node[n].remote[s].sent < remote_limit(s, FLITS)
    & node[n].remote[s].sent < reserved_count(n, port_of(n, s), s) - node[n].port[port_of(n, s)].grant_pend[s]
    & node[n].port[port_of(n, s)].rx_count < LINK_CREDITS
  ==>
  var q : PortIndex;
      l : LinkFlit;
  begin
    q := port_of(n, s);
    l.kind := DATA;
    l.step := s;
    l.flit := node[n].remote[s].sent;
    l.gstep := s;
    l.gcount := 0;
    l.value := partial(node[n].remote[s].sent, s, partner_id(n, s));
    node[n].port[q].rx[node[n].port[q].rx_count] := l;
    node[n].port[q].rx_count := node[n].port[q].rx_count + 1;
    node[n].remote[s].sent := node[n].remote[s].sent + 1;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Completion
-- ----------------------------------------------------------------------------

-- every flit that the partners let through has completed
function finished() : boolean;
begin
  for n : NodeIndex do
    if active(n) & node[n].result < target() then
      return false;
    endif;
    for s : StepIndex do
      if active(n) & !modelled(s) & s < steps() then
        if node[n].remote[s].received < target() | node[n].remote[s].sent < remote_limit(s, target()) then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

rule "collective finished"
  finished() & target() = FLITS
==>
begin
  for n : NodeIndex do
    for p : PortIndex do
      assert !active(n) | node[n].port[p].rx_count = 0 & node[n].port[p].xq_count = 0 "queue not empty after the last result";
      assert node[n].port[p].src_count = 0 & !node[n].port[p].s5_full "operand left over after the last result";
      for i : SlotIndex do
        assert node[n].port[p].slot[i].state = FREE "slot not freed after the last result";
      endfor;
      for s : StepIndex do
        assert node[n].port[p].grant_pend[s] = 0 "grant not sent after the last result";
      endfor;
    endfor;
  endfor;
end;

-- the other flits wait for the stopped partner
rule "flits of the stopped partner's window finished"
  finished() & target() < FLITS
==>
begin
end;

liveness "every run reaches the full result"
  CHECK_LIVENESS = 0 | finished();
