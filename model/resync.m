-- ============================================================================
-- resync.m
-- Resync messages between engine and firmware
-- ============================================================================

const
  QUEUE_DEPTH : 2;
  POSITIONS   : 4;
  RECORD_SIZE : 2;

type
  Position     : scalarset(POSITIONS);
  RecordNumber : 0..RECORD_SIZE-1;
  QueueCount   : 0..QUEUE_DEPTH;
  QueueIndex   : 0..QUEUE_DEPTH-1;

  ConnState : enum { OFF, DECRYPT, SEARCH, TRACK };
  Reason    : enum { FOUND, NOT_APPLICATION };
  Opcode    : enum { SETUP, CONFIRM, REKEY, READ };
  Outcome   : enum { OKAY, REJECTED, ABORTED };
  PduState  : enum { PDU_UNKNOWN, PDU_SEEK, PDU_KNOWN, PDU_STALE };
  InnerType : enum { APPLICATION, KEY_UPDATE, OTHER };
  FwState   : enum { FW_IDLE, FW_OPERANDS, FW_WAIT, FW_RECOVER };

  Report : record
    reason    : Reason;
    candidate : Position;
  end;

  -- Data registers, and the copy that the core takes at the CMD write. The
  -- boolean fields are ghosts that follow the stream.
  Operands : record
    tcp_seq      : Position;
    rseq         : RecordNumber;
    header_ahead : boolean;
    pdu_passed   : boolean;
    key_current  : boolean;
    rseq_current : boolean;
  end;

  Completion : record
    outcome         : Outcome;
    opcode          : Opcode;
    state           : ConnState;
    candidate       : Position;
    confirm_pending : boolean;
  end;

var
  -- stream, ghost
  in_segment  : boolean;
  in_record   : boolean;
  must_header : boolean;
  next_record : RecordNumber;
  header_true : array [Position] of boolean;
  record_of   : array [Position] of RecordNumber;

  -- engine, one connection
  state           : ConnState;
  candidate       : Position;
  candidate_seen  : boolean;
  rseq            : RecordNumber;
  rseq_current    : boolean;
  key_current     : boolean;
  confirm_pending : boolean;
  garbage         : boolean;
  setup_start     : boolean;
  setup_ahead     : boolean;
  pdu             : PduState;
  pdu_passed      : boolean;

  -- candidate queue
  queue      : array [QueueIndex] of Report;
  queue_used : QueueCount;
  overflow   : boolean;

  -- command path
  busy   : boolean;
  opcode : Opcode;
  held   : Operands;
  done   : boolean;
  result : Completion;

  -- firmware
  fw_state     : FwState;
  fw_opcode    : Opcode;
  registers    : Operands;
  work         : Position;
  setup_needed : boolean;
  rekey_needed : boolean;
  read_needed  : boolean;

function next(x : RecordNumber) : RecordNumber;
begin
  return (x + 1) % RECORD_SIZE;
end;

-- ----------------------------------------------------------------------------
-- Candidate positions
-- ----------------------------------------------------------------------------

function holds(x : Position; p : Position) : boolean;
begin
  return !isundefined(x) & x = p;
end;

function referenced(p : Position) : boolean;
begin
  if holds(candidate, p) | holds(work, p) | holds(registers.tcp_seq, p) then
    return true;
  endif;
  if busy & holds(held.tcp_seq, p) then
    return true;
  endif;
  if done & holds(result.candidate, p) then
    return true;
  endif;
  for i : QueueIndex do
    if i < queue_used & queue[i].candidate = p then
      return true;
    endif;
  endfor;
  return false;
end;

-- Forget the facts of positions that nothing refers to, so that all free
-- positions are alike.
procedure collect();
begin
  for p : Position do
    if !referenced(p) then
      undefine header_true[p];
      undefine record_of[p];
    endif;
  endfor;
end;

function fresh(p : Position) : boolean;
begin
  return !referenced(p);
end;

-- ----------------------------------------------------------------------------
-- Engine actions
-- ----------------------------------------------------------------------------

procedure report(reason : Reason; p : Position);
begin
  if queue_used = QUEUE_DEPTH then
    overflow := true;
  else
    queue[queue_used].reason := reason;
    queue[queue_used].candidate := p;
    queue_used := queue_used + 1;
  endif;
end;

procedure clear_track();
begin
  undefine candidate;
  candidate_seen := false;
  confirm_pending := false;
  rseq_current := false;
  pdu := PDU_UNKNOWN;
  undefine pdu_passed;
  undefine setup_ahead;
  setup_start := false;
  garbage := false;
  rseq := 0;
end;

procedure enter_search();
begin
  clear_track();
  state := SEARCH;
end;

procedure enter_track(reason : Reason; p : Position; seen : boolean);
begin
  clear_track();
  state := TRACK;
  candidate := p;
  candidate_seen := seen;
  report(reason, p);
end;

-- Decryption starts at the header that is passing now.
procedure start_decrypt();
begin
  state := DECRYPT;
  undefine candidate;
  candidate_seen := false;
  confirm_pending := false;
  assert key_current | !rseq_current "decryption starts with a key that firmware knew to be stale";
  garbage := !(key_current & rseq_current);
  if !garbage then
    assert rseq = next_record "first decrypted record has the wrong sequence number";
  endif;
  if pdu_passed then
    pdu := PDU_STALE;
    undefine pdu_passed;
  else
    pdu := PDU_SEEK;
  endif;
end;

procedure key_update_everywhere();
begin
  key_current := false;
  rseq_current := false;
  if !isundefined(registers.key_current) then
    registers.key_current := false;
  endif;
  if !isundefined(registers.rseq_current) then
    registers.rseq_current := false;
  endif;
  if busy & !isundefined(held.key_current) then
    held.key_current := false;
  endif;
  if busy & !isundefined(held.rseq_current) then
    held.rseq_current := false;
  endif;
  for p : Position do
    if !isundefined(record_of[p]) then
      record_of[p] := (record_of[p] + RECORD_SIZE - next_record) % RECORD_SIZE;
    endif;
  endfor;
  next_record := 0;
  rekey_needed := true;
end;

procedure complete(outcome : Outcome);
begin
  assert !done "completion while the previous one is unread";
  busy := false;
  done := true;
  undefine result;
  result.outcome := outcome;
  result.opcode := opcode;
  undefine opcode;
  undefine held;
end;

-- ----------------------------------------------------------------------------
-- Stream
-- ----------------------------------------------------------------------------

rule "segment starts in order"
  !in_segment & !setup_start
==>
begin
  in_segment := true;
end;

rule "segment starts at the setup header"
  !in_segment & setup_start & setup_ahead & !in_record
==>
begin
  in_segment := true;
  must_header := true;
  setup_start := false;
  undefine setup_ahead;
end;

ruleset lost_header : boolean do
  rule "segment starts after a gap"
    !in_segment
  ==>
  begin
    in_segment := true;
    setup_start := false;
    undefine setup_ahead;
    if lost_header then
      if !isundefined(registers.header_ahead) then
        registers.header_ahead := false;
      endif;
      if busy & !isundefined(held.header_ahead) then
        held.header_ahead := false;
      endif;
      next_record := next(next_record);
      in_record := true;
    endif;
    switch state
    case OFF:
    case DECRYPT, SEARCH, TRACK:
      enter_search();
    endswitch;
    collect();
  end;
end;

procedure stream_header();
begin
  in_record := true;
  must_header := false;
  if !isundefined(registers.header_ahead) then
    registers.header_ahead := false;
  endif;
  if busy & !isundefined(held.header_ahead) then
    held.header_ahead := false;
  endif;
end;

rule "record header passes"
  in_segment & !in_record & state != SEARCH
==>
begin
  stream_header();
  switch state
  case OFF:
  case DECRYPT:
    if !garbage then
      assert key_current "record decrypted with a stale key";
      assert rseq = next_record "record sequence number out of step";
    endif;
    rseq := next(rseq);
  case TRACK:
    if header_true[candidate] then
      if candidate_seen then
        rseq := next(rseq);
      else
        candidate_seen := true;
      endif;
      if confirm_pending then
        start_decrypt();
        rseq := next(rseq);
      endif;
    endif;
  else
    error "header in an unexpected state";
  endswitch;
  next_record := next(next_record);
  collect();
end;

ruleset p : Position do
  rule "search finds a record header"
    in_segment & !in_record & state = SEARCH & fresh(p)
  ==>
  begin
    stream_header();
    header_true[p] := true;
    record_of[p] := next_record;
    enter_track(FOUND, p, true);
    next_record := next(next_record);
    collect();
  end;
end;

ruleset p : Position do
  rule "plausible bytes that are no header"
    in_segment & !must_header & state = SEARCH & fresh(p)
  ==>
  begin
    header_true[p] := false;
    enter_track(FOUND, p, true);
    collect();
  end;
end;

ruleset plausible : boolean do
  rule "header on a false candidate's path"
    in_segment & !must_header & state = TRACK & !header_true[candidate]
  ==>
  begin
    assert !confirm_pending "confirm accepted for a false candidate";
    if plausible then
      rseq := next(rseq);
    else
      enter_search();
    endif;
    collect();
  end;
end;

-- A record decrypted with a stale key or nonce fails its tag, and its type
-- byte is random, so it may or may not read as 23.
ruleset actual : InnerType do
  rule "record ends"
    in_segment & !must_header & in_record
    & (state != DECRYPT | garbage | actual = APPLICATION)
  ==>
  begin
    in_record := false;
    if actual = KEY_UPDATE then
      key_update_everywhere();
    endif;
    collect();
  end;
end;

ruleset actual : InnerType; p : Position do
  rule "record of another type ends"
    in_segment & !must_header & in_record & state = DECRYPT
    & (garbage | actual != APPLICATION) & fresh(p)
  ==>
  begin
    in_record := false;
    if actual = KEY_UPDATE then
      key_update_everywhere();
    endif;
    header_true[p] := true;
    record_of[p] := next_record;
    enter_track(NOT_APPLICATION, p, false);
    collect();
  end;
end;

-- Each copy of PDU_SEQ names its own PDU header, which may pass at any time
-- after the write. That includes orders that the stream cannot produce.
rule "PDU header of the data registers passes"
  in_segment & in_record & !isundefined(registers.pdu_passed) & !registers.pdu_passed
==>
begin
  registers.pdu_passed := true;
end;

rule "PDU header of the held command passes"
  in_segment & in_record & busy & !isundefined(held.pdu_passed) & !held.pdu_passed
==>
begin
  held.pdu_passed := true;
end;

rule "PDU header sought by the engine passes"
  in_segment & in_record & !isundefined(pdu_passed) & !pdu_passed
==>
begin
  if state = DECRYPT & pdu = PDU_SEEK then
    pdu := PDU_KNOWN;
    undefine pdu_passed;
  else
    pdu_passed := true;
  endif;
end;

rule "segment ends"
  in_segment & !must_header
==>
begin
  in_segment := false;
end;

-- ----------------------------------------------------------------------------
-- Commands in the core
-- ----------------------------------------------------------------------------

rule "command takes effect"
  busy & (opcode = REKEY | opcode = READ | !in_segment)
==>
begin
  switch opcode
  case SETUP:
    clear_track();
    state := DECRYPT;
    garbage := !held.key_current | !held.rseq_current;
    key_current := held.key_current;
    rseq_current := held.rseq_current;
    rseq := held.rseq;
    setup_start := true;
    setup_ahead := held.header_ahead;
    if held.pdu_passed then
      pdu := PDU_STALE;
    else
      pdu := PDU_SEEK;
      pdu_passed := false;
    endif;
    complete(OKAY);

  case CONFIRM:
    switch state
    case TRACK:
      if candidate = held.tcp_seq & !confirm_pending then
        assert header_true[candidate] "confirm of a false candidate";
        confirm_pending := true;
        rseq := (held.rseq + rseq) % RECORD_SIZE;
        rseq_current := held.rseq_current;
        pdu_passed := held.pdu_passed;
        complete(OKAY);
      else
        complete(REJECTED);
      endif;
    case OFF, DECRYPT, SEARCH:
      complete(REJECTED);
    endswitch;

  case REKEY:
    key_current := held.key_current;
    complete(OKAY);

  case READ:
    complete(OKAY);
    result.state := state;
    if state = TRACK then
      result.candidate := candidate;
      result.confirm_pending := confirm_pending;
    endif;

  else
    error "unexpected opcode in the core";
  endswitch;
  collect();
end;

rule "core reset"
  true
==>
begin
  clear_track();
  state := OFF;
  key_current := false;
  undefine queue;
  queue_used := 0;
  overflow := false;
  if busy then
    complete(ABORTED);
  endif;
  setup_needed := true;
  undefine work;
  collect();
end;

-- A key whose CMD write had not been made is lost with the registers, so
-- firmware has to load it again.
rule "control reset"
  fw_state != FW_RECOVER
==>
begin
  if fw_state = FW_OPERANDS & fw_opcode = REKEY then
    rekey_needed := true;
  endif;
  undefine registers;
  undefine fw_opcode;
  undefine work;
  fw_state := FW_RECOVER;
  collect();
end;

-- ----------------------------------------------------------------------------
-- Firmware
-- ----------------------------------------------------------------------------

rule "firmware reads the head report"
  fw_state = FW_IDLE & queue_used > 0 & !setup_needed
==>
begin
  if header_true[queue[0].candidate] then
    work := queue[0].candidate;
  endif;
  if overflow then
    read_needed := true;
  endif;
  for i : QueueIndex do
    if i + 1 < queue_used then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_used := queue_used - 1;
  undefine queue[queue_used];
  overflow := false;
  collect();
end;

rule "firmware writes setup operands"
  fw_state = FW_IDLE & setup_needed
==>
begin
  undefine registers;
  registers.rseq := next_record;
  registers.header_ahead := true;
  registers.pdu_passed := false;
  registers.key_current := true;
  registers.rseq_current := true;
  rekey_needed := false;
  fw_opcode := SETUP;
  fw_state := FW_OPERANDS;
end;

rule "firmware writes the key"
  fw_state = FW_IDLE & !setup_needed & rekey_needed
==>
begin
  undefine registers;
  registers.key_current := true;
  rekey_needed := false;
  fw_opcode := REKEY;
  fw_state := FW_OPERANDS;
end;

rule "firmware writes confirm operands"
  fw_state = FW_IDLE & !setup_needed & !rekey_needed & !read_needed & !isundefined(work)
==>
begin
  undefine registers;
  registers.tcp_seq := work;
  registers.rseq := record_of[work];
  registers.pdu_passed := false;
  registers.key_current := true;
  registers.rseq_current := true;
  undefine work;
  fw_opcode := CONFIRM;
  fw_state := FW_OPERANDS;
  collect();
end;

rule "firmware asks for the connection state"
  fw_state = FW_IDLE & !setup_needed & read_needed
==>
begin
  undefine registers;
  undefine work;
  read_needed := false;
  fw_opcode := READ;
  fw_state := FW_OPERANDS;
  collect();
end;

-- Firmware polls STATUS.busy before the write, and rewrites every operand
-- before each command, so the data registers are idle after the write.
rule "firmware writes CMD"
  fw_state = FW_OPERANDS & !busy & !done
==>
begin
  busy := true;
  opcode := fw_opcode;
  held := registers;
  undefine registers;
  fw_state := FW_WAIT;
end;

rule "firmware sees completion"
  done
==>
begin
  switch fw_state
  case FW_WAIT:
    if result.opcode != fw_opcode then
      error "completion of another command";
    endif;
    switch result.outcome
    case OKAY:
      if fw_opcode = SETUP then
        setup_needed := false;
      endif;
      if fw_opcode = READ & result.state = TRACK & !result.confirm_pending then
        if header_true[result.candidate] then
          work := result.candidate;
        endif;
      endif;
    case REJECTED:
      read_needed := true;
    case ABORTED:
    endswitch;
    fw_state := FW_IDLE;
    undefine fw_opcode;
  case FW_RECOVER:
  case FW_IDLE, FW_OPERANDS:
    error "completion that firmware did not wait for";
  endswitch;
  done := false;
  undefine result;
  collect();
end;

rule "firmware recovers from a control reset"
  fw_state = FW_RECOVER & !busy & !done
==>
begin
  fw_state := FW_IDLE;
  read_needed := true;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  in_segment := false;
  in_record := false;
  must_header := false;
  next_record := 0;
  undefine header_true;
  undefine record_of;

  state := OFF;
  clear_track();
  key_current := false;

  undefine queue;
  queue_used := 0;
  overflow := false;

  busy := false;
  undefine opcode;
  undefine held;
  done := false;
  undefine result;

  fw_state := FW_IDLE;
  undefine fw_opcode;
  undefine registers;
  undefine work;
  setup_needed := true;
  rekey_needed := false;
  read_needed := false;
end;

invariant "a pending confirm belongs to a true candidate"
  confirm_pending -> (state = TRACK & header_true[candidate]);

invariant "no search for a PDU header that has passed"
  (state = DECRYPT & pdu = PDU_SEEK) -> !pdu_passed;

invariant "candidate only in TRACK"
  isundefined(candidate) = (state != TRACK);

liveness "firmware gets back to idle"
  fw_state = FW_IDLE & !busy & !done;

liveness "decryption resumes"
  state = DECRYPT & !garbage;
