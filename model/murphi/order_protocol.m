-- ============================================================================
-- order_protocol.m     Message model of order check, park and replay
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
const
  PORT_COUNT   : 2;
  OP_COUNT     : 2;
  RANK_COUNT   : 3;
  LINE_COUNT   : 2;
  PARK_COUNT   : 2;
  QUEUE_DEPTH  : 2;
  PLAN_DEPTH   : 3;
  RESULT_SLOTS : 1;
  ARM_LIMIT    : 3;
  DISARM_LIMIT : 1;
  FAULT_LIMIT  : 0;

  -- Broken variants for model-faults (0 is the design)
  --   1  duplicate check ignores parked entries
  --   2  replay may start on an entry that is still being written
  --   3  beats queued at DISARM are not marked stale
  --   4  no replay when an entry completes at the expected rank
  VARIANT      : 0;

-- ============================================================================
-- Types
-- ============================================================================
type
  port_t       : scalarset(PORT_COUNT);
  op_t         : scalarset(OP_COUNT);
  entry_t      : scalarset(PARK_COUNT);
  rank_t       : 0..RANK_COUNT-1;
  line_t       : 0..LINE_COUNT-1;
  written_t    : 0..LINE_COUNT;
  arm_t        : 0..ARM_LIMIT;
  mask_t       : 1..7;
  queue_slot_t : 0..QUEUE_DEPTH-1;
  queue_fill_t : 0..QUEUE_DEPTH;
  plan_slot_t  : 0..PLAN_DEPTH-1;
  plan_fill_t  : 0..PLAN_DEPTH;
  job_slot_t   : 0..OP_COUNT-1;
  job_fill_t   : 0..OP_COUNT;
  ranks_t      : array [rank_t] of boolean;

  dtype_t      : enum { GOOD, OTHER, MALFORMED };
  op_state_t   : enum { IDLE, ARMED, DRAINING, DISARMING };
  owner_t      : enum { NOBODY, PORT_OWNER, REPLAY_OWNER };
  context_kind_t : enum { HEAD, SUMMING, PARKING, DROPPING };
  decision_t   : enum { ISSUE, PARK, WAIT_PARK, WAIT_RESULT,
                        DROP_MALFORMED, DROP_SEQUENCE, DROP_NOT_ARMED,
                        DROP_DTYPE, DROP_RANK, DROP_DUPLICATE };

  -- arm is the arm number the packet was sent for, 0 for stray traffic
  beat_t : record
    op    : op_t;
    rank  : rank_t;
    line  : line_t;
    last  : boolean;
    dtype : dtype_t;
    stale : boolean;
    arm   : arm_t;
  end;

  packet_t : record
    op    : op_t;
    rank  : rank_t;
    dtype : dtype_t;
    arm   : arm_t;
  end;

  sender_t : record
    plan  : array [plan_slot_t] of packet_t;
    count : plan_fill_t;
    line  : line_t;
  end;

  port_queue_t : record
    beats : array [queue_slot_t] of beat_t;
    count : queue_fill_t;
  end;

  context_t : record
    kind  : context_kind_t;
    op    : op_t;
    rank  : rank_t;
    line  : line_t;
    arm   : arm_t;
    entry : entry_t;
  end;

  line_sum_t : record
    added : ranks_t;
    top   : rank_t;
  end;

  operation_t : record
    state      : op_state_t;
    mask       : ranks_t;
    remaining  : ranks_t;
    failed     : boolean;
    owner      : owner_t;
    owner_port : port_t;
    reserved   : boolean;
    arm        : arm_t;
    summed     : ranks_t;
    ended      : ranks_t;
    sums       : array [line_t] of line_sum_t;
  end;

  park_entry_t : record
    valid    : boolean;
    op       : op_t;
    rank     : rank_t;
    arm      : arm_t;
    written  : written_t;
    complete : boolean;
    ready    : boolean;
  end;

  replay_t : record
    active : boolean;
    entry  : entry_t;
    line   : line_t;
  end;

  drain_t : record
    jobs  : array [job_slot_t] of op_t;
    count : job_fill_t;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  operations    : array [op_t] of operation_t;
  senders       : array [port_t] of sender_t;
  queues        : array [port_t] of port_queue_t;
  contexts      : array [port_t] of context_t;
  park          : array [entry_t] of park_entry_t;
  replay        : replay_t;
  drain         : drain_t;
  slots_free    : 0..RESULT_SLOTS;
  arms_used     : arm_t;
  disarms_used  : 0..DISARM_LIMIT;
  faults_used   : 0..FAULT_LIMIT;
  software_done : boolean;

-- ============================================================================
-- Set and rank helpers
-- ============================================================================
function MaskHas(mask : mask_t; rank : rank_t) : boolean;
var
  bits : 0..7;
begin
  bits := mask;
  for r : rank_t do
    if r = rank then
      return bits % 2 = 1;
    end;
    bits := bits / 2;
  end;
  return false;
end;

function PortOf(rank : rank_t; port0 : port_t; port1 : port_t; port2 : port_t) : port_t;
begin
  switch rank
  case 0: return port0;
  case 1: return port1;
  else    return port2;
  end;
end;

function SetEmpty(o : op_t) : boolean;
begin
  return forall r : rank_t do !operations[o].remaining[r] end;
end;

function Expected(o : op_t) : rank_t;
begin
  for r : rank_t do
    if operations[o].remaining[r] then
      return r;
    end;
  end;
  error "expected rank of an empty set";
  return 0;
end;

function OnlyRank(o : op_t; rank : rank_t) : boolean;
begin
  return forall r : rank_t do operations[o].remaining[r] = (r = rank) end;
end;

function Follows(b : beat_t; op : op_t; rank : rank_t; line : line_t) : boolean;
begin
  return b.op = op & b.rank = rank & line < LINE_COUNT - 1 & b.line = line + 1;
end;

function FormatOk(b : beat_t) : boolean;
begin
  return b.last = (b.line = LINE_COUNT - 1);
end;

-- ============================================================================
-- Order check
-- ============================================================================
function Duplicate(o : op_t; rank : rank_t) : boolean;
begin
  if VARIANT != 1 then
    for e : entry_t do
      if park[e].valid then
        if park[e].op = o & park[e].rank = rank then
          return true;
        end;
      end;
    end;
  end;
  for p : port_t do
    if contexts[p].kind = SUMMING | contexts[p].kind = PARKING then
      if contexts[p].op = o & contexts[p].rank = rank then
        return true;
      end;
    end;
  end;
  return false;
end;

function ReservedCount() : 0..OP_COUNT;
var
  count : 0..OP_COUNT;
begin
  count := 0;
  for o : op_t do
    if operations[o].state = ARMED | operations[o].state = DRAINING then
      if operations[o].reserved then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function FreeEntry() : boolean;
begin
  return exists e : entry_t do !park[e].valid end;
end;

function Decide(b : beat_t) : decision_t;
var
  o : op_t;
begin
  o := b.op;
  if b.dtype = MALFORMED then
    return DROP_MALFORMED;
  end;
  if b.line != 0 then
    return DROP_SEQUENCE;
  end;
  if operations[o].state != ARMED | b.stale then
    return DROP_NOT_ARMED;
  end;
  if b.dtype = OTHER then
    return DROP_DTYPE;
  end;
  if !operations[o].remaining[b.rank] then
    return DROP_RANK;
  end;
  if Duplicate(o, b.rank) then
    return DROP_DUPLICATE;
  end;
  if b.rank = Expected(o) then
    if OnlyRank(o, b.rank) & !operations[o].reserved & slots_free = 0 then
      return WAIT_RESULT;
    end;
    return ISSUE;
  end;
  if !FreeEntry() then
    return WAIT_PARK;
  end;
  return PARK;
end;

function FrontDecision(p : port_t) : decision_t;
begin
  return Decide(queues[p].beats[0]);
end;

-- ============================================================================
-- Queue and context updates
-- ============================================================================
procedure PopBeat(p : port_t);
begin
  for i : queue_slot_t do
    if i + 1 < queues[p].count then
      queues[p].beats[i] := queues[p].beats[i + 1];
    end;
  end;
  undefine queues[p].beats[queues[p].count - 1];
  queues[p].count := queues[p].count - 1;
end;

procedure ContextToHead(p : port_t);
begin
  undefine contexts[p];
  contexts[p].kind := HEAD;
end;

procedure FreeParkEntry(e : entry_t);
begin
  undefine park[e];
  park[e].valid := false;
end;

procedure TakeSlot(o : op_t);
begin
  assert slots_free > 0 "result slot taken while none is free";
  slots_free := slots_free - 1;
  operations[o].reserved := true;
end;

procedure ReleaseSlot(o : op_t);
begin
  if operations[o].reserved then
    slots_free := slots_free + 1;
    operations[o].reserved := false;
  end;
end;

procedure AppendPlan(p : port_t; o : op_t; rank : rank_t; dtype : dtype_t; arm : arm_t);
begin
  assert senders[p].count < PLAN_DEPTH "sender plan overflow";
  if senders[p].count = 0 then
    senders[p].line := 0;
  end;
  senders[p].plan[senders[p].count].op    := o;
  senders[p].plan[senders[p].count].rank  := rank;
  senders[p].plan[senders[p].count].dtype := dtype;
  senders[p].plan[senders[p].count].arm   := arm;
  senders[p].count := senders[p].count + 1;
end;

procedure DropPlanHead(p : port_t);
begin
  for i : plan_slot_t do
    if i + 1 < senders[p].count then
      senders[p].plan[i] := senders[p].plan[i + 1];
    end;
  end;
  undefine senders[p].plan[senders[p].count - 1];
  senders[p].count := senders[p].count - 1;
  if senders[p].count = 0 then
    undefine senders[p].line;
  else
    senders[p].line := 0;
  end;
end;

procedure PushBeat(p : port_t; o : op_t; rank : rank_t; line : line_t; last : boolean;
                   dtype : dtype_t; arm : arm_t);
begin
  assert queues[p].count < QUEUE_DEPTH "port queue overflow";
  alias b : queues[p].beats[queues[p].count] do
    b.op    := o;
    b.rank  := rank;
    b.line  := line;
    b.last  := last;
    b.dtype := dtype;
    b.arm   := arm;
    b.stale := VARIANT != 3 & operations[o].state = DISARMING;
  end;
  queues[p].count := queues[p].count + 1;
end;

-- ============================================================================
-- Operation table
-- ============================================================================
procedure SumLine(o : op_t; rank : rank_t; line : line_t; arm : arm_t);
begin
  alias sum : operations[o].sums[line] do
    assert operations[o].state = ARMED "line summed into an operation that is not armed";
    assert arm = operations[o].arm "a packet of an earlier arm changed a later one";
    assert !sum.added[rank] "rank summed twice on one line";
    if !isundefined(sum.top) then
      assert rank > sum.top "line summed out of rank order";
    end;
    sum.added[rank] := true;
    sum.top := rank;
  end;
end;

procedure MarkReady(o : op_t);
var
  next : rank_t;
begin
  if !SetEmpty(o) then
    next := Expected(o);
    for e : entry_t do
      if park[e].valid then
        if park[e].op = o & park[e].rank = next & (park[e].complete | VARIANT = 2) then
          park[e].ready := true;
        end;
      end;
    end;
  end;
end;

-- A clear for a rank that is summed (ended = false) or whose packet ended
procedure RemoveRank(o : op_t; rank : rank_t; ended : boolean);
begin
  assert operations[o].state = ARMED "clear for an operation that is not armed";
  assert operations[o].remaining[rank] "clear of a rank that is not in the set";
  operations[o].remaining[rank] := false;
  if ended then
    operations[o].ended[rank] := true;
    operations[o].failed := true;
  else
    operations[o].summed[rank] := true;
  end;
  MarkReady(o);
end;

procedure Unlock(o : op_t);
begin
  operations[o].owner := NOBODY;
  undefine operations[o].owner_port;
end;

procedure ClearOperation(o : op_t; state : op_state_t);
begin
  undefine operations[o];
  operations[o].state := state;
end;

procedure Disarm(o : op_t);
var
  plan : array [plan_slot_t] of packet_t;
  kept : plan_fill_t;
begin
  assert operations[o].state = ARMED "DISARM of an operation that is not armed";

  -- Contexts of the operation discard the rest of their packets
  for p : port_t do
    if contexts[p].kind = SUMMING | contexts[p].kind = PARKING then
      if contexts[p].op = o then
        contexts[p].kind := DROPPING;
        undefine contexts[p].arm;
        undefine contexts[p].entry;
      end;
    end;
  end;

  -- Replay and park entries
  if replay.active then
    if park[replay.entry].op = o then
      undefine replay;
      replay.active := false;
    end;
  end;
  for e : entry_t do
    if park[e].valid then
      if park[e].op = o then
        FreeParkEntry(e);
      end;
    end;
  end;

  -- Queued beats of the operation are dropped when they reach the front
  if VARIANT != 3 then
    for p : port_t do
      for i : queue_slot_t do
        if i < queues[p].count then
          if queues[p].beats[i].op = o then
            queues[p].beats[i].stale := true;
          end;
        end;
      end;
    end;
  end;

  -- Clusters start no further packet of the operation
  for p : port_t do
    kept := 0;
    for i : plan_slot_t do
      if i < senders[p].count then
        if senders[p].plan[i].op != o | (i = 0 & senders[p].line != 0) then
          plan[kept] := senders[p].plan[i];
          kept := kept + 1;
        end;
      end;
    end;
    undefine senders[p].plan;
    for i : plan_slot_t do
      if i < kept then
        senders[p].plan[i] := plan[i];
      end;
    end;
    if kept = 0 then
      undefine senders[p].line;
    end;
    senders[p].count := kept;
  end;

  ReleaseSlot(o);
  ClearOperation(o, DISARMING);
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate "reset"
begin
  for o : op_t do
    ClearOperation(o, IDLE);
  end;
  for p : port_t do
    undefine senders[p];
    senders[p].count := 0;
    undefine queues[p];
    queues[p].count := 0;
    ContextToHead(p);
  end;
  for e : entry_t do
    FreeParkEntry(e);
  end;
  undefine replay;
  replay.active := false;
  undefine drain;
  drain.count := 0;
  slots_free := RESULT_SLOTS;
  arms_used := 0;
  disarms_used := 0;
  faults_used := 0;
  software_done := false;
end;

-- ============================================================================
-- Software
-- ============================================================================
ruleset o : op_t; mask : mask_t; port0 : port_t; port1 : port_t; port2 : port_t do
  rule "arm"
    !software_done & arms_used < ARM_LIMIT & operations[o].state = IDLE
    & forall p : port_t do
        senders[p].count
        + (MaskHas(mask, 0) & port0 = p ? 1 : 0)
        + (MaskHas(mask, 1) & port1 = p ? 1 : 0)
        + (MaskHas(mask, 2) & port2 = p ? 1 : 0) <= PLAN_DEPTH
      end
  ==>
  begin
    for e : entry_t do
      if park[e].valid then
        assert park[e].op != o "stale park entry at ARM";
      end;
    end;
    for p : port_t do
      if contexts[p].kind = SUMMING | contexts[p].kind = PARKING then
        assert contexts[p].op != o "packet of the operation in progress at ARM";
      end;
    end;

    arms_used := arms_used + 1;
    ClearOperation(o, ARMED);
    operations[o].failed := false;
    operations[o].owner := NOBODY;
    operations[o].reserved := false;
    operations[o].arm := arms_used;
    for r : rank_t do
      operations[o].mask[r] := MaskHas(mask, r);
      operations[o].remaining[r] := MaskHas(mask, r);
      operations[o].summed[r] := false;
      operations[o].ended[r] := false;
    end;
    for l : line_t do
      for r : rank_t do
        operations[o].sums[l].added[r] := false;
      end;
    end;

    -- Each port gets its ranks in increasing order
    for r : rank_t do
      if MaskHas(mask, r) then
        AppendPlan(PortOf(r, port0, port1, port2), o, r, GOOD, arms_used);
      end;
    end;
  end;
end;

ruleset o : op_t do
  rule "disarm"
    !software_done & disarms_used < DISARM_LIMIT & operations[o].state = ARMED
  ==>
  begin
    disarms_used := disarms_used + 1;
    Disarm(o);
  end;

  -- After faulty traffic the only way out of a hang is DISARM
  rule "abort"
    software_done & faults_used > 0 & operations[o].state = ARMED
  ==>
  begin
    Disarm(o);
  end;

  rule "disarm done"
    operations[o].state = DISARMING
  ==>
  begin
    ClearOperation(o, IDLE);
  end;
end;

rule "software done"
  !software_done
==>
begin
  software_done := true;
end;

rule "quiescent"
  software_done
  & forall o : op_t do operations[o].state = IDLE end
  & forall p : port_t do
      senders[p].count = 0 & queues[p].count = 0
      & (contexts[p].kind = HEAD | contexts[p].kind = DROPPING)
    end
  & forall e : entry_t do !park[e].valid end
  & !replay.active & drain.count = 0 & slots_free = RESULT_SLOTS
==>
begin
end;

-- ============================================================================
-- Handler clusters
-- ============================================================================
ruleset p : port_t do
  rule "send beat"
    senders[p].count > 0 & queues[p].count < QUEUE_DEPTH
  ==>
  var
    packet : packet_t;
    line   : line_t;
  begin
    packet := senders[p].plan[0];
    line := senders[p].line;
    PushBeat(p, packet.op, packet.rank, line, line = LINE_COUNT - 1, packet.dtype, packet.arm);
    if line = LINE_COUNT - 1 then
      DropPlanHead(p);
    else
      senders[p].line := line + 1;
    end;
  end;

  rule "fault skipped first line"
    faults_used < FAULT_LIMIT & senders[p].count > 0 & senders[p].line = 0
    & queues[p].count < QUEUE_DEPTH
  ==>
  begin
    faults_used := faults_used + 1;
    alias packet : senders[p].plan[0] do
      PushBeat(p, packet.op, packet.rank, 1, true, packet.dtype, packet.arm);
    end;
    DropPlanHead(p);
  end;

  rule "fault early last"
    faults_used < FAULT_LIMIT & senders[p].count > 0 & senders[p].line = 0
    & queues[p].count < QUEUE_DEPTH
  ==>
  begin
    faults_used := faults_used + 1;
    alias packet : senders[p].plan[0] do
      PushBeat(p, packet.op, packet.rank, 0, true, packet.dtype, packet.arm);
    end;
    DropPlanHead(p);
  end;

  rule "fault missing last"
    faults_used < FAULT_LIMIT & senders[p].count > 0 & senders[p].line = LINE_COUNT - 1
    & queues[p].count < QUEUE_DEPTH
  ==>
  begin
    faults_used := faults_used + 1;
    alias packet : senders[p].plan[0] do
      PushBeat(p, packet.op, packet.rank, LINE_COUNT - 1, false, packet.dtype, packet.arm);
    end;
    DropPlanHead(p);
  end;

  rule "fault truncated packet"
    faults_used < FAULT_LIMIT & senders[p].count > 0 & senders[p].line != 0
  ==>
  begin
    faults_used := faults_used + 1;
    DropPlanHead(p);
  end;

  ruleset o : op_t; rank : rank_t do
    rule "fault foreign beat"
      faults_used < FAULT_LIMIT & senders[p].count > 0 & senders[p].line != 0
      & queues[p].count < QUEUE_DEPTH
      & !(senders[p].plan[0].op = o & senders[p].plan[0].rank = rank)
    ==>
    begin
      faults_used := faults_used + 1;
      PushBeat(p, o, rank, LINE_COUNT - 1, true, GOOD, 0);
    end;

    rule "fault stray packet"
      faults_used < FAULT_LIMIT & senders[p].count < PLAN_DEPTH
      & (senders[p].count = 0 | senders[p].line = 0)
    ==>
    begin
      faults_used := faults_used + 1;
      for i : plan_slot_t do
        if PLAN_DEPTH - 1 - i < senders[p].count then
          senders[p].plan[PLAN_DEPTH - 1 - i + 1] := senders[p].plan[PLAN_DEPTH - 1 - i];
        end;
      end;
      senders[p].plan[0].op    := o;
      senders[p].plan[0].rank  := rank;
      senders[p].plan[0].dtype := GOOD;
      senders[p].plan[0].arm   := 0;
      senders[p].count := senders[p].count + 1;
      senders[p].line := 0;
    end;
  end;

  ruleset dtype : dtype_t do
    rule "fault wrong dtype"
      faults_used < FAULT_LIMIT & dtype != GOOD & senders[p].count > 0
      & senders[p].line = 0 & senders[p].plan[0].dtype = GOOD
    ==>
    begin
      faults_used := faults_used + 1;
      senders[p].plan[0].dtype := dtype;
    end;
  end;
end;

-- ============================================================================
-- Port contexts
-- ============================================================================
ruleset p : port_t do
  rule "judge head"
    contexts[p].kind = HEAD & queues[p].count > 0
    & FrontDecision(p) != PARK & FrontDecision(p) != WAIT_PARK
    & FrontDecision(p) != WAIT_RESULT
  ==>
  var
    b : beat_t;
    o : op_t;
  begin
    b := queues[p].beats[0];
    o := b.op;
    if FrontDecision(p) = ISSUE then
      -- After faulty traffic a leftover packet of an earlier arm looks like
      -- any other, so only legal traffic is held to this check.
      assert faults_used > 0 | b.arm = operations[o].arm "beat of an earlier arm taken into a later one";
      assert operations[o].owner = NOBODY "issue while the operation is locked";
      operations[o].owner := PORT_OWNER;
      operations[o].owner_port := p;
      if OnlyRank(o, b.rank) & !operations[o].reserved then
        TakeSlot(o);
      end;
      SumLine(o, b.rank, 0, operations[o].arm);
      PopBeat(p);
      if FormatOk(b) then
        contexts[p].kind := SUMMING;
        contexts[p].op   := o;
        contexts[p].rank := b.rank;
        contexts[p].line := 0;
        contexts[p].arm  := operations[o].arm;
      else
        -- A head with last set on line 0 ends its packet after that line
        RemoveRank(o, b.rank, true);
        Unlock(o);
      end;
    else
      PopBeat(p);
      if !b.last then
        contexts[p].kind := DROPPING;
        contexts[p].op   := o;
        contexts[p].rank := b.rank;
        contexts[p].line := b.line;
      end;
    end;
  end;

  ruleset e : entry_t do
    rule "park head"
      contexts[p].kind = HEAD & queues[p].count > 0 & FrontDecision(p) = PARK
      & !park[e].valid
    ==>
    var
      b : beat_t;
      o : op_t;
    begin
      b := queues[p].beats[0];
      o := b.op;
      assert faults_used > 0 | b.arm = operations[o].arm "beat of an earlier arm taken into a later one";
      park[e].valid    := true;
      park[e].op       := o;
      park[e].rank     := b.rank;
      park[e].arm      := operations[o].arm;
      park[e].written  := 1;
      park[e].complete := false;
      park[e].ready    := false;
      PopBeat(p);
      if FormatOk(b) then
        contexts[p].kind  := PARKING;
        contexts[p].op    := o;
        contexts[p].rank  := b.rank;
        contexts[p].line  := 0;
        contexts[p].arm   := operations[o].arm;
        contexts[p].entry := e;
      else
        FreeParkEntry(e);
        RemoveRank(o, b.rank, true);
      end;
    end;
  end;

  rule "summing beat"
    contexts[p].kind = SUMMING & queues[p].count > 0
  ==>
  var
    b : beat_t;
    o : op_t;
    rank : rank_t;
  begin
    b := queues[p].beats[0];
    o := contexts[p].op;
    rank := contexts[p].rank;
    assert operations[o].owner = PORT_OWNER & operations[o].owner_port = p
      "summing packet does not hold the lock";
    if Follows(b, o, rank, contexts[p].line) & FormatOk(b) then
      SumLine(o, rank, b.line, contexts[p].arm);
      PopBeat(p);
      if b.last then
        RemoveRank(o, rank, false);
        Unlock(o);
        ContextToHead(p);
      else
        contexts[p].line := b.line;
      end;
    else
      -- The packet ends and the beat is judged again as a head
      RemoveRank(o, rank, true);
      Unlock(o);
      ContextToHead(p);
    end;
  end;

  rule "parking beat"
    contexts[p].kind = PARKING & queues[p].count > 0
  ==>
  var
    b : beat_t;
    o : op_t;
    rank : rank_t;
    e : entry_t;
  begin
    b := queues[p].beats[0];
    o := contexts[p].op;
    rank := contexts[p].rank;
    e := contexts[p].entry;
    assert park[e].valid & park[e].op = o & park[e].rank = rank & !park[e].complete
      "park write to an entry that is not being parked";
    if Follows(b, o, rank, contexts[p].line) & FormatOk(b) then
      park[e].written := b.line + 1;
      PopBeat(p);
      if b.last then
        park[e].complete := true;
        if VARIANT != 4 & rank = Expected(o) then
          park[e].ready := true;
        end;
        ContextToHead(p);
      else
        contexts[p].line := b.line;
      end;
    else
      FreeParkEntry(e);
      RemoveRank(o, rank, true);
      ContextToHead(p);
    end;
  end;

  rule "dropping beat"
    contexts[p].kind = DROPPING & queues[p].count > 0
  ==>
  var
    b : beat_t;
  begin
    b := queues[p].beats[0];
    if Follows(b, contexts[p].op, contexts[p].rank, contexts[p].line) then
      PopBeat(p);
      if b.last then
        ContextToHead(p);
      else
        contexts[p].line := b.line;
      end;
    else
      ContextToHead(p);
    end;
  end;
end;

-- ============================================================================
-- Replay
-- ============================================================================
ruleset e : entry_t do
  rule "replay start"
    !replay.active & park[e].valid & park[e].ready
    & operations[park[e].op].owner = NOBODY
    & (!OnlyRank(park[e].op, park[e].rank) | operations[park[e].op].reserved | slots_free > 0)
  ==>
  var
    o : op_t;
  begin
    o := park[e].op;
    assert operations[o].state = ARMED "replay for an operation that is not armed";
    assert park[e].rank = Expected(o) "replay of a rank that is not expected";
    park[e].ready := false;
    operations[o].owner := REPLAY_OWNER;
    if OnlyRank(o, park[e].rank) & !operations[o].reserved then
      TakeSlot(o);
    end;
    replay.active := true;
    replay.entry := e;
    replay.line := 0;
  end;
end;

rule "replay beat"
  replay.active
==>
var
  e : entry_t;
  o : op_t;
  line : line_t;
begin
  e := replay.entry;
  o := park[e].op;
  line := replay.line;
  assert line < park[e].written "replay read a beat that was not written";
  assert operations[o].owner = REPLAY_OWNER "replay does not hold the lock";
  SumLine(o, park[e].rank, line, park[e].arm);
  if line = LINE_COUNT - 1 then
    RemoveRank(o, park[e].rank, false);
    Unlock(o);
    FreeParkEntry(e);
    undefine replay;
    replay.active := false;
  else
    replay.line := line + 1;
  end;
end;

-- ============================================================================
-- Completion and drain
-- ============================================================================
ruleset o : op_t do
  rule "complete"
    operations[o].state = ARMED & SetEmpty(o)
    & (operations[o].reserved | slots_free > 0)
  ==>
  var
    any_ended : boolean;
  begin
    assert operations[o].owner = NOBODY "operation completes while locked";
    any_ended := false;
    for r : rank_t do
      assert operations[o].mask[r] = (operations[o].summed[r] | operations[o].ended[r])
        "completion before every participant was summed or ended";
      assert !(operations[o].summed[r] & operations[o].ended[r]) "rank both summed and ended";
      any_ended := any_ended | operations[o].ended[r];
    end;
    assert operations[o].failed = any_ended "failed flag differs from ended packets";
    if !operations[o].failed then
      for l : line_t do
        for r : rank_t do
          assert operations[o].sums[l].added[r] = operations[o].mask[r]
            "result line lacks a participant";
        end;
      end;
    end;
    if !operations[o].reserved then
      TakeSlot(o);
    end;
    operations[o].state := DRAINING;
    drain.jobs[drain.count] := o;
    drain.count := drain.count + 1;
  end;
end;

rule "drain"
  drain.count > 0
==>
var
  o : op_t;
begin
  o := drain.jobs[0];
  assert operations[o].state = DRAINING "drain of an operation that is not draining";
  ReleaseSlot(o);
  ClearOperation(o, IDLE);
  for i : job_slot_t do
    if i + 1 < drain.count then
      drain.jobs[i] := drain.jobs[i + 1];
    end;
  end;
  undefine drain.jobs[drain.count - 1];
  drain.count := drain.count - 1;
end;

-- ============================================================================
-- Invariants
-- ============================================================================
invariant "set is the mask less summed and ended ranks"
  forall o : op_t do
    operations[o].state = ARMED ->
      forall r : rank_t do
        operations[o].remaining[r]
          = (operations[o].mask[r] & !operations[o].summed[r] & !operations[o].ended[r])
      end
  end;

invariant "failed exactly when a packet ended"
  forall o : op_t do
    operations[o].state = ARMED ->
      operations[o].failed = exists r : rank_t do operations[o].ended[r] end
  end;

invariant "lock held by the summing packet"
  forall o : op_t do
    operations[o].state = ARMED ->
      ((operations[o].owner = PORT_OWNER) ->
         (contexts[operations[o].owner_port].kind = SUMMING
          & contexts[operations[o].owner_port].op = o))
      & ((operations[o].owner = REPLAY_OWNER) ->
           (replay.active & park[replay.entry].op = o))
  end
  & forall p : port_t do
      contexts[p].kind = SUMMING ->
        (operations[contexts[p].op].owner = PORT_OWNER
         & operations[contexts[p].op].owner_port = p)
    end;

invariant "one park entry per operation and rank"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & park[e].valid & park[f].valid)
        -> !(park[e].op = park[f].op & park[e].rank = park[f].rank)
    end
  end;

invariant "park entries belong to the current arm"
  forall e : entry_t do
    park[e].valid ->
      (operations[park[e].op].state = ARMED
       & operations[park[e].op].remaining[park[e].rank]
       & park[e].arm = operations[park[e].op].arm)
  end;

invariant "result slots are counted"
  slots_free + ReservedCount() = RESULT_SLOTS;

-- ============================================================================
-- Coverage
-- ============================================================================
cover "head waits for a park entry"
  exists p : port_t do
    contexts[p].kind = HEAD & queues[p].count > 0 & FrontDecision(p) = WAIT_PARK
  end;

cover "final head waits for a result slot"
  exists p : port_t do
    contexts[p].kind = HEAD & queues[p].count > 0 & FrontDecision(p) = WAIT_RESULT
  end;

cover "final packet replayed"
  replay.active & operations[park[replay.entry].op].reserved;

cover "both operations armed, park buffer full"
  (forall o : op_t do operations[o].state = ARMED end) & !FreeEntry();

cover "queued beat marked stale"
  exists p : port_t do queues[p].count > 0 & queues[p].beats[0].stale end;

cover "packet ended after a line was summed"
  FAULT_LIMIT = 0
  | exists o : op_t do
      operations[o].state = ARMED
      & exists r : rank_t do operations[o].ended[r] & operations[o].sums[0].added[r] end
    end;

cover "parked packet ended"
  FAULT_LIMIT = 0
  | exists o : op_t do
      operations[o].state = ARMED
      & exists r : rank_t do operations[o].ended[r] & !operations[o].sums[0].added[r] end
    end;

cover "ended packet moves the expected rank to a parked entry"
  FAULT_LIMIT = 0
  | exists e : entry_t do
      park[e].valid & park[e].ready
      & exists r : rank_t do r < park[e].rank & operations[park[e].op].ended[r] end
    end;

cover "failed operation drains"
  FAULT_LIMIT = 0
  | exists o : op_t do operations[o].state = DRAINING & operations[o].failed end;
