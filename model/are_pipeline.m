-- ============================================================================
-- are_pipeline.m  Cycle model of the S1 to S5 pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Configuration
-- ----------------------------------------------------------------------------

const
  FLITS            : 16;
  SLOTS            : 8;
  KEEP_STALE_WRITE : 0;   -- 1: a first-operand write stays queued after its add took the bypass

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  FlitIndex : 0..FLITS-1;
  FlitCount : 0..FLITS;
  SlotIndex : 0..SLOTS-1;

  -- operand of one flit: 1 link, 2 crossbar, 3 their sum
  Value : record
    flit  : FlitIndex;
    parts : 1..3;
  end;

  SlotState : enum { RESERVED, FIRST_PENDING, FIRST_WRITTEN, ADDING, SUM_STORED, IDLE };

  Slot : record
    state : SlotState;
    flit  : FlitIndex;
    data  : Value;
  end;

  -- first operand on its way to the write port
  WriteStage : record
    valid : boolean;
    slot  : SlotIndex;
    value : Value;
  end;

  AddStage : record
    valid   : boolean;
    slot    : SlotIndex;
    flit    : FlitIndex;
    operand : Value;
    first   : Value;
  end;

  Input : record
    valid : boolean;
    next  : FlitCount;
  end;

var
  slot     : array [SlotIndex] of Slot;
  s2_write : WriteStage;
  stage    : array [2..5] of AddStage;
  link_in  : Input;
  xbar_in  : Input;
  send     : AddStage;     -- read of a written-back sum, leaves next cycle
  released : FlitCount;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function slot_of(f : FlitIndex) : SlotIndex;
begin
  return f % SLOTS;
end;

function operand(f : FlitIndex; parts : 1..3) : Value;
var v : Value;
begin
  v.flit := f;
  v.parts := parts;
  return v;
end;

procedure clear_add(var a : AddStage);
begin
  a.valid := false;
  undefine a.slot;
  undefine a.flit;
  undefine a.operand;
  undefine a.first;
end;

procedure clear_write(var w : WriteStage);
begin
  w.valid := false;
  undefine w.slot;
  undefine w.value;
end;

procedure release_flit(f : FlitIndex; v : Value);
var i : SlotIndex;
begin
  assert f = released "sums leave out of flit order";
  assert v.flit = f & v.parts = 3 "sum that leaves is not of its slot's two operands";
  i := slot_of(f);
  released := released + 1;
  if released + SLOTS - 1 < FLITS then
    slot[i].state := RESERVED;
    slot[i].flit := released + SLOTS - 1;
  else
    slot[i].state := IDLE;
    undefine slot[i].flit;
  endif;
  undefine slot[i].data;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for i : SlotIndex do
    slot[i].state := RESERVED;
    slot[i].flit := i;
    undefine slot[i].data;
  endfor;
  clear_write(s2_write);
  for k : 2..5 do
    clear_add(stage[k]);
  endfor;
  clear_add(send);
  link_in.valid := false;
  link_in.next := 0;
  xbar_in.valid := false;
  xbar_in.next := 0;
  released := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- link_new and xbar_new present the next operand of an input, out_ready is
-- the crossbar taking a sum in this cycle
ruleset link_new : boolean; xbar_new : boolean; out_ready : boolean do
  rule "clock"
    released < FLITS
  ==>
  var write_back  : boolean;
      write_slot  : -1..SLOTS-1;
      s5_leaves   : boolean;
      read_used   : boolean;
      write_free  : boolean;
      take_link   : boolean;
      take_xbar   : boolean;
      link_first  : boolean;
      xbar_first  : boolean;
      pair        : boolean;
      lf          : FlitIndex;
      xf          : FlitIndex;
      next_write  : WriteStage;
      next_s2     : AddStage;
      next_send   : AddStage;
      a           : AddStage;
      read_data   : Value;
      first_value : Value;
  begin
    -- inputs present operands of reserved slots only
    if link_new & !link_in.valid & link_in.next < FLITS & link_in.next < released + SLOTS then
      link_in.valid := true;
    endif;
    if xbar_new & !xbar_in.valid & xbar_in.next < FLITS & xbar_in.next < released + SLOTS then
      xbar_in.valid := true;
    endif;

    -- crossbar output: a sent sum read last cycle goes first
    write_slot := -1;
    write_back := false;
    s5_leaves := false;
    if send.valid then
      release_flit(send.flit, send.operand);
      s5_leaves := true;
    endif;

    -- S5: leave in order or write back into the own slot
    if stage[5].valid then
      a := stage[5];
      if out_ready & !s5_leaves & a.flit = released then
        release_flit(a.flit, a.operand);
        s5_leaves := true;
      else
        write_back := true;
        write_slot := a.slot;
      endif;
    endif;

    -- write port: the write-back wins over a first operand
    next_write := s2_write;
    if s2_write.valid & !write_back then
      write_slot := s2_write.slot;
      clear_write(next_write);
    endif;
    write_free := !next_write.valid;

    -- S1: classify the two input operands
    take_link := false;
    take_xbar := false;
    pair := false;
    link_first := false;
    xbar_first := false;
    if link_in.valid then
      lf := link_in.next;
      link_first := slot[slot_of(lf)].state = RESERVED;
    endif;
    if xbar_in.valid then
      xf := xbar_in.next;
      xbar_first := slot[slot_of(xf)].state = RESERVED;
    endif;
    if link_in.valid & xbar_in.valid & lf = xf & link_first then
      pair := true;
      take_link := true;
      take_xbar := true;
    else
      if link_in.valid then
        take_link := !link_first | write_free;
      endif;
      if xbar_in.valid then
        if xbar_first then
          take_xbar := write_free & !(take_link & link_first);
        else
          take_xbar := !(take_link & !link_first);
        endif;
      endif;
    endif;

    -- S1 to S2: write path and add path
    clear_add(next_s2);
    read_used := false;
    if pair then
      next_s2.valid := true;
      next_s2.slot := slot_of(lf);
      next_s2.flit := lf;
      next_s2.operand := operand(lf, 2);
      next_s2.first := operand(lf, 1);
      slot[slot_of(lf)].state := ADDING;
    else
      if take_link & link_first then
        next_write.valid := true;
        next_write.slot := slot_of(lf);
        next_write.value := operand(lf, 1);
        slot[slot_of(lf)].state := FIRST_PENDING;
      endif;
      if take_xbar & xbar_first then
        next_write.valid := true;
        next_write.slot := slot_of(xf);
        next_write.value := operand(xf, 2);
        slot[slot_of(xf)].state := FIRST_PENDING;
      endif;
      if (take_link & !link_first) | (take_xbar & !xbar_first) then
        if take_link & !link_first then
          next_s2.flit := lf;
          next_s2.operand := operand(lf, 1);
        else
          next_s2.flit := xf;
          next_s2.operand := operand(xf, 2);
        endif;
        next_s2.valid := true;
        next_s2.slot := slot_of(next_s2.flit);
        if slot[next_s2.slot].state != FIRST_PENDING & slot[next_s2.slot].state != FIRST_WRITTEN then
          error "second operand for a slot without a first operand";
        endif;
        -- hazard check: a first operand still in the write path is bypassed
        if s2_write.valid & s2_write.slot = next_s2.slot then
          next_s2.first := s2_write.value;
          -- Drop a first-operand write that the write-back held back, since it
          -- would land later on top of this slot's written-back sum.
          if KEEP_STALE_WRITE = 0 & next_write.valid & next_write.slot = next_s2.slot then
            clear_write(next_write);
          endif;
        else
          if write_slot = next_s2.slot then
            undefine read_data;
          else
            read_data := slot[next_s2.slot].data;
          endif;
          if isundefined(read_data.flit) then
            error "second operand read its slot before the first operand was written";
          endif;
          next_s2.first := read_data;
        endif;
        read_used := true;
        slot[next_s2.slot].state := ADDING;
      endif;
    endif;

    -- read port: an add wins over a read to send a written-back sum
    clear_add(next_send);
    if !read_used & out_ready then
      for i : SlotIndex do
        if slot[i].state = SUM_STORED & slot[i].flit = released then
          if write_slot != i then
            next_send.valid := true;
            next_send.slot := i;
            next_send.flit := slot[i].flit;
            next_send.operand := slot[i].data;
          endif;
        endif;
      endfor;
    endif;

    -- buffer write at the end of the cycle
    if write_back then
      slot[stage[5].slot].data := stage[5].operand;
      slot[stage[5].slot].state := SUM_STORED;
    elsif write_slot >= 0 then
      slot[write_slot].data := s2_write.value;
      if slot[write_slot].state = FIRST_PENDING then
        slot[write_slot].state := FIRST_WRITTEN;
      endif;
    endif;
    if next_send.valid then
      slot[next_send.slot].state := ADDING;
    endif;

    -- adder S2 to S5
    if stage[2].valid then
      first_value := stage[2].first;
      assert first_value.flit = stage[2].flit "adder operand of another flit";
      assert first_value.parts + stage[2].operand.parts = 3 "adder operands are not one link and one crossbar operand";
      stage[2].operand := operand(stage[2].flit, 3);
      undefine stage[2].first;
    endif;
    stage[5] := stage[4];
    stage[4] := stage[3];
    stage[3] := stage[2];
    stage[2] := next_s2;
    s2_write := next_write;
    send := next_send;

    -- inputs advance
    if take_link then
      link_in.valid := false;
      link_in.next := link_in.next + 1;
    endif;
    if take_xbar then
      xbar_in.valid := false;
      xbar_in.next := xbar_in.next + 1;
    endif;
  end;
endruleset;

rule "all sums released"
  released = FLITS
==>
begin
  released := released;
end;

liveness "every run releases every sum"
  released = FLITS;
