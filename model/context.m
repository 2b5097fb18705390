-- ============================================================================
-- context.m
-- Context pipeline of tracker, GHASH and PDU units
-- ============================================================================

const
  CONNS       : 2;
  UNITS       : 3;
  MAX_BEATS   : 1;
  READ_CYCLES : 2;
  ORDERS      : 8;
  MAX_FLIGHT  : 7;

type
  Conn      : scalarset(CONNS);
  Unit      : 0..UNITS-1;
  Beats     : 1..MAX_BEATS;
  Order     : 0..ORDERS-1;
  Count     : 0..MAX_FLIGHT;
  ReadWait  : 0..READ_CYCLES-1;
  CmdKind   : enum { HELD, READ };
  CmdState  : enum { CMD_IDLE, CMD_WAIT, CMD_ACCESS };

  -- order and marked are ghosts. marked is set on the segments of the READ's
  -- connection that were accepted before its CMD write.
  Segment : record
    conn   : Conn;
    beats  : Beats;
    order  : Order;
    marked : boolean;
  end;

  ReadStage : record
    valid   : boolean;
    segment : Segment;
    issued  : boolean;
    wait    : ReadWait;
    current : boolean;
    forward : boolean;
  end;

  WorkStage : record
    valid   : boolean;
    segment : Segment;
    left    : Beats;
  end;

  -- current is a ghost: the copy holds the context's latest value
  Copy : record
    valid   : boolean;
    conn    : Conn;
    current : boolean;
    marked  : boolean;
  end;

var
  -- contexts, one macro port per unit
  macro     : array [Unit] of array [Conn] of boolean;
  reading   : array [Unit] of ReadStage;
  working   : array [Unit] of WorkStage;
  writeback : array [Unit] of Copy;
  forward   : array [Unit] of Copy;

  -- in-flight segment table
  inflight : array [Conn] of Count;

  -- ingress and egress
  presented      : boolean;
  offered        : Segment;
  next_order     : Order;
  egress         : WorkStage;
  egress_stopped : boolean;
  stoppable      : boolean;

  -- command path
  busy       : boolean;
  kind       : CmdKind;
  target     : Conn;
  cmd_state  : CmdState;
  todo       : array [Unit] of boolean;
  read_wait  : Count;
  bvalid     : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function held_for(c : Conn) : boolean;
begin
  return busy & kind = HELD & target = c;
end;

function occupancy(c : Conn) : Count;
var n : Count;
begin
  n := 0;
  for u : Unit do
    if reading[u].valid & reading[u].segment.conn = c then n := n + 1; endif;
    if working[u].valid & working[u].segment.conn = c then n := n + 1; endif;
  endfor;
  if writeback[UNITS-1].valid & writeback[UNITS-1].conn = c then n := n + 1; endif;
  return n;
end;

function any_marked() : boolean;
begin
  for u : Unit do
    if reading[u].valid & reading[u].segment.marked then return true; endif;
    if working[u].valid & working[u].segment.marked then return true; endif;
    if writeback[u].valid & writeback[u].marked then return true; endif;
  endfor;
  return false;
end;

-- A new value of the context (u, c) makes every other copy of it stale.
procedure supersede(u : Unit; c : Conn);
begin
  macro[u][c] := false;
  if writeback[u].valid & writeback[u].conn = c then
    writeback[u].current := false;
  endif;
  if forward[u].valid & forward[u].conn = c then
    forward[u].current := false;
  endif;
  if reading[u].valid & reading[u].issued & reading[u].segment.conn = c then
    reading[u].current := false;
  endif;
end;

procedure retire(c : Conn; marked : boolean);
begin
  assert inflight[c] > 0 "retire with an empty in-flight table";
  inflight[c] := inflight[c] - 1;
  if busy & kind = READ & target = c & cmd_state = CMD_WAIT then
    assert marked = (read_wait > 0) "READ counts the wrong segments";
    if read_wait > 0 then
      read_wait := read_wait - 1;
    endif;
  endif;
end;

-- Keep idle fields undefined and the order tags relative to egress.
procedure canonical();
var base : Order;
begin
  base := next_order;
  if egress.valid then
    base := egress.segment.order;
  else
    for u : Unit do
      if reading[u].valid then base := reading[u].segment.order; endif;
      if working[u].valid then base := working[u].segment.order; endif;
    endfor;
  endif;
  for u : Unit do
    if reading[u].valid then
      reading[u].segment.order := (reading[u].segment.order + ORDERS - base) % ORDERS;
      if !reading[u].issued then
        undefine reading[u].wait;
        undefine reading[u].current;
        undefine reading[u].forward;
      endif;
    else
      undefine reading[u];
      reading[u].valid := false;
    endif;
    if working[u].valid then
      working[u].segment.order := (working[u].segment.order + ORDERS - base) % ORDERS;
    else
      undefine working[u];
      working[u].valid := false;
    endif;
    if !writeback[u].valid then
      undefine writeback[u];
      writeback[u].valid := false;
    endif;
  endfor;
  if egress.valid then
    egress.segment.order := (egress.segment.order + ORDERS - base) % ORDERS;
  else
    undefine egress;
    egress.valid := false;
  endif;
  next_order := (next_order + ORDERS - base) % ORDERS;
  if !presented then
    undefine offered;
  endif;
  if !busy then
    undefine kind;
    undefine target;
    undefine todo;
  endif;
  if !(busy & kind = READ) then
    read_wait := 0;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

ruleset out_ready : boolean do
  rule "clock"
    !(out_ready & egress_stopped)
  ==>
  var
    issued_now : array [Unit] of boolean;
    ready_before : array [Unit] of boolean;
    c : Conn;
    next_free : boolean;
    take : boolean;
  begin
    -- Macro ports: write-back first, then the command, then a segment's read
    for u : Unit do
      issued_now[u] := false;
      ready_before[u] := reading[u].valid & reading[u].issued & reading[u].wait = 0;
      if writeback[u].valid then
        macro[u][writeback[u].conn] := writeback[u].current;
        if u = UNITS-1 then
          retire(writeback[u].conn, writeback[u].marked);
        endif;
        writeback[u].valid := false;
      elsif busy & cmd_state = CMD_ACCESS & todo[u] then
        if kind = HELD then
          assert inflight[target] = 0 "command writes while its connection is in flight";
          supersede(u, target);
          macro[u][target] := true;
        else
          assert !any_marked() "READ before the earlier segments have written back";
          assert macro[u][target] "READ returns a stale context";
        endif;
        todo[u] := false;
      elsif reading[u].valid & !reading[u].issued then
        c := reading[u].segment.conn;
        reading[u].issued := true;
        reading[u].current := macro[u][c];
        reading[u].forward := working[u].valid & working[u].segment.conn = c;
        issued_now[u] := true;
      endif;
    endfor;

    -- Egress register
    if egress.valid & out_ready then
      assert egress.segment.order = 0 "segments leave out of order";
      egress.valid := false;
    endif;

    -- Units, last first, so that a stage freed this cycle can be refilled
    for step : 0..UNITS-1 do
      alias u : UNITS-1-step do
        if working[u].valid then
          if working[u].left > 1 then
            working[u].left := working[u].left - 1;
          else
            if u = UNITS-1 then
              next_free := !egress.valid;
            else
              next_free := !reading[u+1].valid;
            endif;
            if next_free then
              c := working[u].segment.conn;
              supersede(u, c);
              assert !writeback[u].valid "write-back register still full";
              writeback[u].valid := true;
              writeback[u].conn := c;
              writeback[u].current := true;
              writeback[u].marked := working[u].segment.marked;
              forward[u].valid := true;
              forward[u].conn := c;
              forward[u].current := true;
              undefine forward[u].marked;
              if u = UNITS-1 then
                egress.valid := true;
                egress.segment := working[u].segment;
                undefine egress.left;
              else
                undefine reading[u+1];
                reading[u+1].valid := true;
                reading[u+1].segment := working[u].segment;
                reading[u+1].issued := false;
              endif;
              undefine working[u];
              working[u].valid := false;
            endif;
          endif;
        endif;

        if ready_before[u] & !working[u].valid then
          c := reading[u].segment.conn;
          if reading[u].forward then
            assert forward[u].valid & forward[u].conn = c "forwarding register holds another connection";
            take := forward[u].current;
          else
            take := reading[u].current;
          endif;
          assert take "segment sees a stale context";
          working[u].valid := true;
          working[u].segment := reading[u].segment;
          working[u].left := reading[u].segment.beats;
          undefine reading[u];
          reading[u].valid := false;
        endif;
      endalias;
    endfor;

    -- Read latency
    for u : Unit do
      if reading[u].valid & reading[u].issued then
        if issued_now[u] then
          reading[u].wait := READ_CYCLES - 1;
        elsif reading[u].wait > 0 then
          reading[u].wait := reading[u].wait - 1;
        endif;
      endif;
    endfor;

    -- Ingress, with the hold of a held command
    if presented & !reading[0].valid & !held_for(offered.conn) then
      undefine reading[0];
      reading[0].valid := true;
      reading[0].segment := offered;
      reading[0].segment.order := next_order;
      reading[0].segment.marked := false;
      reading[0].issued := false;
      next_order := (next_order + 1) % ORDERS;
      inflight[offered.conn] := inflight[offered.conn] + 1;
      presented := false;
    endif;

    -- Command sequencing
    if busy then
      switch cmd_state
      case CMD_WAIT:
        if (kind = HELD & inflight[target] = 0) | (kind = READ & read_wait = 0) then
          cmd_state := CMD_ACCESS;
          for u : Unit do todo[u] := true; endfor;
        endif;
      case CMD_ACCESS:
        if forall u : Unit do !todo[u] endforall then
          busy := false;
          cmd_state := CMD_IDLE;
        endif;
      case CMD_IDLE:
        error "busy with no command";
      endswitch;
    endif;

    canonical();
  end;
end;

-- ----------------------------------------------------------------------------
-- Source, firmware and the AXI4-Lite response
-- ----------------------------------------------------------------------------

ruleset c : Conn; beats : Beats do
  rule "source offers a segment"
    !presented
  ==>
  begin
    presented := true;
    offered.conn := c;
    offered.beats := beats;
    undefine offered.order;
    undefine offered.marked;
  end;
end;

ruleset c : Conn; k : CmdKind do
  rule "firmware writes CMD"
    !busy & !bvalid
  ==>
  begin
    busy := true;
    kind := k;
    target := c;
    cmd_state := CMD_WAIT;
    undefine todo;
    if k = READ then
      read_wait := inflight[c];
      for u : Unit do
        if reading[u].valid & reading[u].segment.conn = c then reading[u].segment.marked := true; endif;
        if working[u].valid & working[u].segment.conn = c then working[u].segment.marked := true; endif;
      endfor;
      if writeback[UNITS-1].valid & writeback[UNITS-1].conn = c then
        writeback[UNITS-1].marked := true;
      endif;
    endif;
    bvalid := true;
  end;
end;

rule "firmware writes CMD while busy"
  busy & !bvalid
==>
begin
  bvalid := true;
end;

rule "master takes the write response"
  bvalid
==>
begin
  bvalid := false;
end;

rule "egress stops for good"
  stoppable & !egress_stopped
==>
begin
  egress_stopped := true;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

ruleset may_stop : boolean do
  startstate
  begin
    for u : Unit do
      for c : Conn do macro[u][c] := true; endfor;
      undefine reading[u];
      reading[u].valid := false;
      undefine working[u];
      working[u].valid := false;
      undefine writeback[u];
      writeback[u].valid := false;
      undefine forward[u];
      forward[u].valid := false;
    endfor;
    for c : Conn do inflight[c] := 0; endfor;
    presented := false;
    undefine offered;
    next_order := 0;
    undefine egress;
    egress.valid := false;
    egress_stopped := false;
    stoppable := may_stop;
    busy := false;
    undefine kind;
    undefine target;
    cmd_state := CMD_IDLE;
    undefine todo;
    read_wait := 0;
    bvalid := false;
  end;
end;

invariant "in-flight table matches the pipeline"
  forall c : Conn do inflight[c] = occupancy(c) endforall;

invariant "one writer per context"
  forall u : Unit do
    !(busy & kind = HELD & cmd_state = CMD_ACCESS & todo[u]
      & (occupancy(target) > 0 | (writeback[u].valid & writeback[u].conn = target)))
  endforall;

invariant "READ waits only for its own segments"
  busy & kind = READ -> read_wait <= inflight[target];

liveness "held command completes while egress flows"
  !busy | stoppable;

liveness "write response is always given"
  !bvalid;
