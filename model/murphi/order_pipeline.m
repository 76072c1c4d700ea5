-- ============================================================================
-- order_pipeline.m     Cycle model of the sequencer bitmap pipeline
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
const
  PORT_COUNT    : 2;
  CONTEXT_COUNT : 3;
  REPLAY        : 2;
  OP_COUNT      : 2;
  RANK_COUNT    : 3;
  MAX_LINES     : 2;
  CLEAR_DEPTH   : 3;
  HEAD_LIMIT    : 2;
  ARM_LIMIT     : 1;

  -- Invariants on the array, the copies and the read data (false leaves only
  -- the decision and expected-rank checks)
  INTERNAL_CHECKS : true;

  -- Broken variants for model-faults (0 is the design)
  --   1  no bypass of the clear written on the edge of the read
  --   2  no bypass of queued clears
  --   3  a copy loaded in a cycle misses that cycle's clear broadcast
  --   4  two heads of one operation may take its lock in one cycle
  --   5  the last beat clears at once, from the array row when no copy is held
  --   6  clears of one operation in one cycle are not merged
  --   7  ARM writes the row while clears are still queued
  VARIANT       : 0;

-- ============================================================================
-- Types
-- ============================================================================
type
  op_t       : 0..OP_COUNT-1;
  port_t     : 0..PORT_COUNT-1;
  context_id : 0..CONTEXT_COUNT-1;
  rank_t     : 0..RANK_COUNT-1;
  line_t     : 0..MAX_LINES-1;
  length_t   : 1..MAX_LINES;
  written_t  : 0..MAX_LINES;
  count_t    : 0..RANK_COUNT;
  -- Masks {0,2}, {1,2} and {0,1,2} only, to keep the run within minutes
  mask_t     : 5..7;
  clear_slot : 0..CLEAR_DEPTH-1;
  clear_fill : 0..CLEAR_DEPTH;
  row_t      : array [rank_t] of boolean;

  op_state_t   : enum { ARMED, DONE };
  context_kind : enum { HEAD, SUMMING, FINISH, PARKING, DROPPING };
  copy_state_t : enum { NO_COPY, PENDING, HELD };
  action_t     : enum { A_NONE, A_WAIT, A_ISSUE, A_PARK, A_DROP, A_BEAT, A_PARK_BEAT,
                        A_STALL, A_END, A_DISCARD, A_RELEASE, A_REPLAY_START,
                        A_REPLAY_BEAT };
  verdict_t    : enum { V_SEQUENCE, V_NOT_ARMED, V_RANK, V_DUPLICATE, V_ISSUE, V_PARK };

  beat_t : record
    valid : boolean;
    op    : op_t;
    rank  : rank_t;
    line  : line_t;
    last  : boolean;
  end;

  sender_t : record
    open   : boolean;
    op     : op_t;
    rank   : rank_t;
    line   : line_t;
    length : length_t;
    heads  : 0..HEAD_LIMIT;
  end;

  -- line is the next line the context expects; ended marks a packet that broke
  context_t : record
    kind  : context_kind;
    op    : op_t;
    rank  : rank_t;
    line  : line_t;
    ended : boolean;
    copy_state : copy_state_t;
    copy  : row_t;
  end;

  operation_t : record
    state    : op_state_t;
    length   : length_t;
    expected : rank_t;
    count    : count_t;
    locked   : boolean;
    owner    : context_id;
    truth    : row_t;
  end;

  entry_t : record
    valid    : boolean;
    op       : op_t;
    rank     : rank_t;
    written  : written_t;
    complete : boolean;
  end;

  clear_t : record
    op   : op_t;
    rank : rank_t;
  end;

  read_t : record
    valid : boolean;
    ctx   : context_id;
    op    : op_t;
    bits  : row_t;
  end;

  arm_request_t : record
    valid  : boolean;
    op     : op_t;
    mask   : mask_t;
    length : length_t;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  operations : array [op_t] of operation_t;
  bitmap     : array [op_t] of row_t;
  clears     : array [clear_slot] of clear_t;
  clear_count: clear_fill;
  written    : record valid : boolean; op : op_t; rank : rank_t; end;
  read_data  : read_t;
  contexts   : array [context_id] of context_t;
  fronts     : array [port_t] of beat_t;
  senders    : array [port_t] of sender_t;
  entry      : entry_t;
  arm_request: arm_request_t;
  arms_used  : 0..ARM_LIMIT;

-- ============================================================================
-- Helpers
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

function Lowest(row : row_t) : rank_t;
begin
  for r : rank_t do
    if row[r] then
      return r;
    end;
  end;
  error "lowest bit of an empty row";
  return 0;
end;

function Population(row : row_t) : count_t;
var
  count : count_t;
begin
  count := 0;
  for r : rank_t do
    if row[r] then
      count := count + 1;
    end;
  end;
  return count;
end;

function Queued(o : op_t; rank : rank_t) : boolean;
begin
  for i : clear_slot do
    if i < clear_count then
      if clears[i].op = o & clears[i].rank = rank then
        return true;
      end;
    end;
  end;
  return false;
end;

function Busy(k : context_id) : boolean;
begin
  return contexts[k].kind = SUMMING | contexts[k].kind = FINISH | contexts[k].kind = PARKING;
end;

-- A packet of the operation and rank is parked or is being summed or parked
function Duplicate(o : op_t; rank : rank_t) : boolean;
begin
  if entry.valid then
    if entry.op = o & entry.rank = rank then
      return true;
    end;
  end;
  for k : context_id do
    if Busy(k) then
      if contexts[k].op = o & contexts[k].rank = rank then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Row as the read port delivers it this cycle, with both bypasses
function Bypassed() : row_t;
var
  row : row_t;
begin
  row := read_data.bits;
  for r : rank_t do
    if VARIANT != 1 & written.valid then
      if written.op = read_data.op & written.rank = r then
        row[r] := false;
      end;
    end;
    if VARIANT != 2 & Queued(read_data.op, r) then
      row[r] := false;
    end;
  end;
  return row;
end;

function ReadDataIsTrue() : boolean;
var
  row : row_t;
begin
  row := Bypassed();
  return forall r : rank_t do row[r] = operations[read_data.op].truth[r] end;
end;

function HasView(k : context_id) : boolean;
begin
  return contexts[k].copy_state = HELD
         | (contexts[k].copy_state = PENDING & read_data.valid & read_data.ctx = k);
end;

function View(k : context_id) : row_t;
begin
  if contexts[k].copy_state = HELD then
    return contexts[k].copy;
  end;
  return Bypassed();
end;

function Follows(b : beat_t; k : context_id) : boolean;
begin
  return b.op = contexts[k].op & b.rank = contexts[k].rank & b.line = contexts[k].line;
end;

function FormatOk(b : beat_t) : boolean;
begin
  return b.last = (b.line = operations[b.op].length - 1);
end;

-- Decision of the specification, from the true set at the start of the cycle
function SpecVerdict(b : beat_t) : verdict_t;
var
  o : op_t;
begin
  o := b.op;
  if b.line != 0 then
    return V_SEQUENCE;
  end;
  if operations[o].state != ARMED then
    return V_NOT_ARMED;
  end;
  if !operations[o].truth[b.rank] then
    return V_RANK;
  end;
  if Duplicate(o, b.rank) then
    return V_DUPLICATE;
  end;
  if b.rank = Lowest(operations[o].truth) then
    return V_ISSUE;
  end;
  return V_PARK;
end;

-- ============================================================================
-- Start state
-- ============================================================================
ruleset mask0 : mask_t; mask1 : mask_t; length0 : length_t; length1 : length_t do
  startstate "armed"
  begin
    undefine operations;
    undefine bitmap;
    for o : op_t do
      alias op : operations[o] do
        op.state := ARMED;
        op.length := (o = 0 ? length0 : length1);
        op.locked := false;
        for r : rank_t do
          op.truth[r] := MaskHas((o = 0 ? mask0 : mask1), r);
          bitmap[o][r] := op.truth[r];
        end;
        op.expected := Lowest(op.truth);
        op.count := Population(op.truth);
      end;
    end;
    undefine clears;
    clear_count := 0;
    undefine written;
    written.valid := false;
    undefine read_data;
    read_data.valid := false;
    -- The replay context rests in HEAD while no entry is replayed
    for k : context_id do
      undefine contexts[k];
      contexts[k].kind := HEAD;
      contexts[k].copy_state := NO_COPY;
    end;
    for p : port_t do
      undefine fronts[p];
      fronts[p].valid := false;
      undefine senders[p];
      senders[p].open := false;
      senders[p].heads := 0;
    end;
    undefine entry;
    entry.valid := false;
    undefine arm_request;
    arm_request.valid := false;
    arms_used := 0;
  end;
end;

-- ============================================================================
-- Handler ports: per cycle a bubble, the next line or a new head
-- ============================================================================
const
  BUBBLE     : 0;
  NEXT_LINE  : 1;
  FIRST_HEAD : 2;
  CHOICES    : FIRST_HEAD + OP_COUNT * RANK_COUNT;

type
  choice_t : 0..CHOICES-1;

function ChoiceValid(p : port_t; choice : choice_t) : boolean;
begin
  if choice = BUBBLE then
    return true;
  end;
  if fronts[p].valid then
    return false;
  end;
  if choice = NEXT_LINE then
    return senders[p].open;
  end;
  return senders[p].heads < HEAD_LIMIT;
end;

-- A head while a packet is open breaks that packet
procedure Load(p : port_t; choice : choice_t);
var
  o      : op_t;
  rank   : rank_t;
  length : length_t;
begin
  alias s : senders[p] do
    if choice = NEXT_LINE then
      fronts[p].valid := true;
      fronts[p].op    := s.op;
      fronts[p].rank  := s.rank;
      fronts[p].line  := s.line;
      fronts[p].last  := s.line = s.length - 1;
      if s.line = s.length - 1 then
        undefine s.op;
        undefine s.rank;
        undefine s.line;
        undefine s.length;
        s.open := false;
      else
        s.line := s.line + 1;
      end;
    elsif choice >= FIRST_HEAD then
      o := (choice - FIRST_HEAD) / RANK_COUNT;
      rank := (choice - FIRST_HEAD) % RANK_COUNT;
      length := (operations[o].state = ARMED ? operations[o].length : 1);
      fronts[p].valid := true;
      fronts[p].op    := o;
      fronts[p].rank  := rank;
      fronts[p].line  := 0;
      fronts[p].last  := length = 1;
      s.heads := s.heads + 1;
      if length > 1 then
        s.open   := true;
        s.op     := o;
        s.rank   := rank;
        s.line   := 1;
        s.length := length;
      else
        undefine s.op;
        undefine s.rank;
        undefine s.line;
        undefine s.length;
        s.open := false;
      end;
    end;
  end;
end;

-- ============================================================================
-- APB: re-arm of a finished operation
-- ============================================================================
ruleset o : op_t; mask : mask_t; length : length_t do
  rule "arm request"
    !arm_request.valid & arms_used < ARM_LIMIT & operations[o].state = DONE
  ==>
  begin
    arms_used := arms_used + 1;
    arm_request.valid  := true;
    arm_request.op     := o;
    arm_request.mask   := mask;
    arm_request.length := length;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================
procedure ClearCopy(k : context_id);
begin
  contexts[k].copy_state := NO_COPY;
  undefine contexts[k].copy;
end;

procedure ToHead(k : context_id);
begin
  undefine contexts[k];
  contexts[k].kind := HEAD;
  contexts[k].copy_state := NO_COPY;
end;

procedure Unlock(o : op_t);
begin
  operations[o].locked := false;
  undefine operations[o].owner;
end;

procedure FreeEntry();
begin
  undefine entry;
  entry.valid := false;
end;

function MoreThanOne(flags : array [context_id] of boolean) : boolean;
var
  count : 0..CONTEXT_COUNT;
begin
  count := 0;
  for k : context_id do
    if flags[k] then
      count := count + 1;
    end;
  end;
  return count > 1;
end;

-- Contexts that may ask for the row this cycle
function Readers() : 0..CONTEXT_COUNT;
var
  count : 0..CONTEXT_COUNT;
begin
  count := 0;
  for k : context_id do
    if contexts[k].copy_state = NO_COPY & contexts[k].kind != DROPPING then
      count := count + 1;
    end;
  end;
  return count;
end;

ruleset choice0 : choice_t; choice1 : choice_t; seed : context_id do
  rule "clock"
    ChoiceValid(0, choice0) & ChoiceValid(1, choice1) & (seed = 0 | Readers() > 1)
  ==>
  var
    action     : array [context_id] of action_t;
    commit     : array [context_id] of boolean;
    target     : array [context_id] of op_t;
    target_rank: array [context_id] of rank_t;
    views      : array [context_id] of row_t;
    viewed     : array [context_id] of boolean;
    wants_read : array [context_id] of boolean;
    locking    : array [op_t] of boolean;
    cleared    : array [op_t] of row_t;
    clear_now  : array [op_t] of count_t;
    next_expected : array [op_t] of rank_t;
    row        : row_t;
    park_port_busy : boolean;
    grant      : 0..CONTEXT_COUNT;
    candidate  : context_id;
    verdict    : verdict_t;
    b          : beat_t;
    o          : op_t;
    write_valid: boolean;
    write_op   : op_t;
    write_rank : rank_t;
    arm_write  : boolean;
  begin
    Load(0, choice0);
    Load(1, choice1);

    -- ------------------------------------------------------------------------
    -- Row views at the start of the cycle
    -- ------------------------------------------------------------------------
    for k : context_id do
      action[k] := A_NONE;
      commit[k] := false;
      wants_read[k] := false;
      undefine target[k];
      undefine target_rank[k];
      viewed[k] := HasView(k);
      if viewed[k] then
        views[k] := View(k);
      else
        undefine views[k];
      end;
    end;
    for x : op_t do
      locking[x] := false;
      clear_now[x] := 0;
      for r : rank_t do
        cleared[x][r] := false;
      end;
    end;
    park_port_busy := false;

    -- ------------------------------------------------------------------------
    -- Replay context, which has priority on the lock and the park RAMs
    -- ------------------------------------------------------------------------
    alias c : contexts[REPLAY] do
      if c.kind = HEAD then
        if entry.valid then
          if entry.complete & operations[entry.op].state = ARMED
             & !operations[entry.op].locked
             & operations[entry.op].expected = entry.rank then
            assert entry.rank = Lowest(operations[entry.op].truth)
              "replay of a rank that is not the lowest in the set";
            action[REPLAY] := A_REPLAY_START;
            target[REPLAY] := entry.op;
            target_rank[REPLAY] := entry.rank;
            locking[entry.op] := true;
            park_port_busy := true;
          end;
        end;
      elsif c.kind = SUMMING then
        action[REPLAY] := A_REPLAY_BEAT;
        target[REPLAY] := c.op;
        target_rank[REPLAY] := c.rank;
        park_port_busy := true;
      elsif c.kind = FINISH then
        action[REPLAY] := A_RELEASE;
        target[REPLAY] := c.op;
        target_rank[REPLAY] := c.rank;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Port contexts, port 0 first
    -- ------------------------------------------------------------------------
    for p : port_t do
      alias c : contexts[p] do
        b := fronts[p];
        if c.kind = HEAD then
          if b.valid then
            o := b.op;
            target[p] := o;
            target_rank[p] := b.rank;
            verdict := SpecVerdict(b);
            if b.line != 0 then
              action[p] := A_DROP;
              assert verdict = V_SEQUENCE "SEQUENCE drop differs from the specification";
            elsif operations[o].state != ARMED then
              action[p] := A_DROP;
              assert verdict = V_NOT_ARMED "NOT_ARMED drop differs from the specification";
            elsif b.rank < operations[o].expected then
              action[p] := A_DROP;
              assert verdict = V_RANK "RANK drop below the expected rank differs from the specification";
            elsif Duplicate(o, b.rank) then
              action[p] := A_DROP;
              assert verdict = V_DUPLICATE "DUPLICATE drop differs from the specification";
            elsif b.rank = operations[o].expected then
              if locking[o] & VARIANT != 4 then
                -- Lost the lock to the replay or a lower port in this cycle
                action[p] := A_WAIT;
                assert verdict = V_ISSUE "lock wait differs from the specification";
              else
                assert verdict = V_ISSUE "issue differs from the specification";
                assert !operations[o].locked & !locking[o] "lock taken twice";
                action[p] := A_ISSUE;
                locking[o] := true;
              end;
            elsif !viewed[p] then
              action[p] := A_WAIT;
              wants_read[p] := c.copy_state = NO_COPY;
            elsif !views[p][b.rank] then
              action[p] := A_DROP;
              assert verdict = V_RANK "RANK drop from the row differs from the specification";
            elsif !entry.valid & !park_port_busy then
              action[p] := A_PARK;
              assert verdict = V_PARK "park differs from the specification";
              park_port_busy := true;
            else
              action[p] := A_WAIT;
              assert verdict = V_PARK "wait for the park buffer differs from the specification";
            end;
          end;

        elsif c.kind = SUMMING then
          target[p] := c.op;
          target_rank[p] := c.rank;
          if b.valid then
            if Follows(b, p) & FormatOk(b) then
              action[p] := A_BEAT;
            else
              action[p] := A_END;
            end;
          end;

        elsif c.kind = FINISH then
          target[p] := c.op;
          target_rank[p] := c.rank;
          action[p] := A_RELEASE;

        elsif c.kind = PARKING then
          target[p] := c.op;
          target_rank[p] := c.rank;
          if b.valid then
            if !(Follows(b, p) & FormatOk(b)) then
              action[p] := A_END;
            elsif park_port_busy then
              action[p] := A_STALL;
            else
              action[p] := A_PARK_BEAT;
              park_port_busy := true;
            end;
          end;

        elsif c.kind = DROPPING then
          if b.valid then
            if Follows(b, p) then
              action[p] := A_DISCARD;
            else
              action[p] := A_RELEASE;
            end;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Clears: the end of a packet clears its rank once the row is held
    -- ------------------------------------------------------------------------
    for k : context_id do
      switch action[k]
      case A_ISSUE, A_BEAT:
        commit[k] := fronts[k].last;
      case A_END:
        commit[k] := true;
      case A_RELEASE:
        commit[k] := contexts[k].kind = FINISH;
      case A_REPLAY_START:
        commit[k] := operations[target[k]].length = 1;
      case A_REPLAY_BEAT:
        commit[k] := contexts[k].line = operations[target[k]].length - 1;
      else
      end;
      if (action[k] = A_ISSUE | action[k] = A_REPLAY_START | commit[k]
          | contexts[k].kind = SUMMING | contexts[k].kind = FINISH)
         & !viewed[k] & contexts[k].copy_state = NO_COPY then
        wants_read[k] := true;
      end;
      if commit[k] & !viewed[k] & VARIANT != 5 then
        commit[k] := false;
      end;
      if commit[k] then
        assert !cleared[target[k]][target_rank[k]] "one rank cleared twice in a cycle";
        cleared[target[k]][target_rank[k]] := true;
        clear_now[target[k]] := clear_now[target[k]] + 1;
      end;
    end;

    -- New expected rank, from the row held by a clearing context
    for x : op_t do
      undefine next_expected[x];
      for k : context_id do
        if commit[k] then
          if target[k] = x then
            for r : rank_t do
              if viewed[k] then
                row[r] := views[k][r];
              else
                row[r] := bitmap[x][r];
              end;
              if VARIANT = 6 then
                row[r] := row[r] & r != target_rank[k];
              else
                row[r] := row[r] & !cleared[x][r];
              end;
            end;
            if Population(row) > 0 then
              next_expected[x] := Lowest(row);
            end;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Read port: first requester from a free starting point
    -- ------------------------------------------------------------------------
    grant := CONTEXT_COUNT;
    for i : context_id do
      candidate := (seed + i) % CONTEXT_COUNT;
      if grant = CONTEXT_COUNT & wants_read[candidate] then
        grant := candidate;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Array write: one queued clear, or ARM once the queue is empty
    -- ------------------------------------------------------------------------
    write_valid := clear_count > 0;
    arm_write := (!write_valid | VARIANT = 7) & arm_request.valid;
    if write_valid then
      write_op := clears[0].op;
      write_rank := clears[0].rank;
    end;

    -- Coverage of the collisions
    cover "two contexts ask for the row" MoreThanOne(wants_read);
    cover "head loses the lock in its cycle"
      exists p : port_t do
        action[p] = A_WAIT & fronts[p].valid & contexts[p].kind = HEAD
        & operations[fronts[p].op].state = ARMED
        & fronts[p].rank = operations[fronts[p].op].expected
      end;
    cover "last beat waits for the row"
      exists k : context_id do
        action[k] = A_RELEASE & contexts[k].kind = FINISH & !commit[k]
      end;
    cover "two clears of one row in a cycle"
      exists x : op_t do clear_now[x] > 1 end;
    cover "written clear bypassed"
      read_data.valid & written.valid & written.op = read_data.op & read_data.bits[written.rank];
    cover "queued clear bypassed"
      read_data.valid & exists r : rank_t do read_data.bits[r] & Queued(read_data.op, r) end;
    cover "copy loaded with a broadcast"
      exists k : context_id do
        viewed[k] & contexts[k].copy_state = PENDING & k != grant
        & exists r : rank_t do cleared[read_data.op][r] & views[k][r] end
      end;
    cover "parked packet ended"
      exists p : port_t do action[p] = A_END & contexts[p].kind = PARKING end;
    cover "single-line packet replayed"
      action[REPLAY] = A_REPLAY_START & operations[entry.op].length = 1;
    cover "operation armed again" arm_write;

    -- ========================================================================
    -- Edge
    -- ========================================================================

    -- Read data is captured before the write of the same edge
    if grant < CONTEXT_COUNT then
      read_data.valid := true;
      read_data.ctx := grant;
      read_data.op := target[grant];
      read_data.bits := bitmap[target[grant]];
    else
      undefine read_data;
      read_data.valid := false;
    end;

    -- Array write and clear queue
    if write_valid then
      bitmap[write_op][write_rank] := false;
      written.valid := true;
      written.op := write_op;
      written.rank := write_rank;
      for i : clear_slot do
        if i + 1 < clear_count then
          clears[i] := clears[i + 1];
        end;
      end;
      undefine clears[clear_count - 1];
      clear_count := clear_count - 1;
    else
      undefine written;
      written.valid := false;
    end;
    for x : op_t do
      for r : rank_t do
        if cleared[x][r] then
          assert clear_count < CLEAR_DEPTH "clear queue overflow";
          clears[clear_count].op := x;
          clears[clear_count].rank := r;
          clear_count := clear_count + 1;
        end;
      end;
    end;

    -- Operation registers and the true set
    for x : op_t do
      if clear_now[x] > 0 then
        alias op : operations[x] do
          for r : rank_t do
            if cleared[x][r] then
              assert op.truth[r] "clear of a rank that is not in the set";
              op.truth[r] := false;
            end;
          end;
          op.count := op.count - clear_now[x];
          if op.count = 0 then
            op.state := DONE;
            undefine op.expected;
          else
            assert !isundefined(next_expected[x]) "no expected rank after a clear";
            op.expected := next_expected[x];
          end;
        end;
      end;
    end;

    -- Locks
    for k : context_id do
      if action[k] = A_ISSUE | action[k] = A_REPLAY_START then
        operations[target[k]].locked := true;
        operations[target[k]].owner := k;
      end;
      if commit[k] & operations[target[k]].locked then
        if operations[target[k]].owner = k then
          Unlock(target[k]);
        end;
      end;
    end;

    -- Park entry
    for k : context_id do
      switch action[k]
      case A_PARK:
        entry.valid := true;
        entry.op := fronts[k].op;
        entry.rank := fronts[k].rank;
        entry.written := 1;
        entry.complete := fronts[k].last;
      case A_PARK_BEAT:
        entry.written := entry.written + 1;
        entry.complete := fronts[k].last;
      case A_END:
        if contexts[k].kind = PARKING then
          FreeEntry();
        end;
      case A_REPLAY_START:
        assert 0 < entry.written "replay read a beat that was not written";
        if operations[target[k]].length = 1 then
          FreeEntry();
        end;
      case A_REPLAY_BEAT:
        assert contexts[k].line < entry.written "replay read a beat that was not written";
        if contexts[k].line = operations[target[k]].length - 1 then
          FreeEntry();
        end;
      else
      end;
    end;

    -- Contexts
    for k : context_id do
      alias c : contexts[k] do
        switch action[k]
        case A_DROP:
          if fronts[k].last then
            ToHead(k);
          else
            ToHead(k);
            c.kind := DROPPING;
            c.op := fronts[k].op;
            c.rank := fronts[k].rank;
            c.line := fronts[k].line + 1;
          end;
        case A_ISSUE, A_REPLAY_START:
          if commit[k] then
            ToHead(k);
          else
            c.kind := (operations[target[k]].length = 1 ? FINISH : SUMMING);
            c.op := target[k];
            c.rank := target_rank[k];
            c.ended := false;
            if c.kind = SUMMING then
              c.line := 1;
            else
              undefine c.line;
            end;
          end;
        case A_PARK:
          if fronts[k].last then
            ToHead(k);
          else
            c.kind := PARKING;
            c.op := fronts[k].op;
            c.rank := fronts[k].rank;
            c.line := 1;
          end;
        case A_BEAT, A_REPLAY_BEAT:
          if c.line = operations[c.op].length - 1 then
            if commit[k] then
              ToHead(k);
            else
              c.kind := FINISH;
              undefine c.line;
            end;
          else
            c.line := c.line + 1;
          end;
        case A_PARK_BEAT:
          if fronts[k].last then
            ToHead(k);
          else
            c.line := c.line + 1;
          end;
        case A_END:
          if commit[k] then
            ToHead(k);
          else
            c.kind := FINISH;
            c.ended := true;
            undefine c.line;
          end;
        case A_DISCARD:
          if fronts[k].last | c.line = MAX_LINES - 1 then
            ToHead(k);
          else
            c.line := c.line + 1;
          end;
        case A_RELEASE:
          if c.kind = DROPPING | commit[k] then
            ToHead(k);
          end;
        else
        end;

        -- Copy of the row: load, then this edge's clear broadcasts
        if c.kind = HEAD & action[k] != A_WAIT | c.kind = DROPPING then
          ClearCopy(k);
        elsif k = grant then
          c.copy_state := PENDING;
          undefine c.copy;
          c.op := target[k];
          c.rank := target_rank[k];
        elsif viewed[k] then
          for r : rank_t do
            if VARIANT = 3 & c.copy_state = PENDING then
              c.copy[r] := views[k][r];
            else
              c.copy[r] := views[k][r] & !cleared[target[k]][r];
            end;
          end;
          c.copy_state := HELD;
        end;
      end;
    end;

    -- Consumed beats
    for p : port_t do
      switch action[p]
      case A_DROP, A_ISSUE, A_PARK, A_BEAT, A_PARK_BEAT, A_DISCARD:
        undefine fronts[p];
        fronts[p].valid := false;
      else
      end;
    end;

    -- ARM
    if arm_write then
      alias op : operations[arm_request.op] do
        op.state := ARMED;
        op.length := arm_request.length;
        op.locked := false;
        undefine op.owner;
        for r : rank_t do
          op.truth[r] := MaskHas(arm_request.mask, r);
          bitmap[arm_request.op][r] := op.truth[r];
        end;
        op.expected := Lowest(op.truth);
        op.count := Population(op.truth);
      end;
      undefine arm_request;
      arm_request.valid := false;
    end;

  end;
end;

-- ============================================================================
-- Invariants
-- ============================================================================
invariant "expected is the lowest bit of the set"
  forall o : op_t do
    operations[o].state = ARMED -> operations[o].expected = Lowest(operations[o].truth)
  end;

invariant "count mirrors the set"
  forall o : op_t do
    (operations[o].state = ARMED -> operations[o].count = Population(operations[o].truth))
    & (operations[o].state = DONE -> Population(operations[o].truth) = 0)
  end;

invariant "array less queued clears is the set"
  INTERNAL_CHECKS ->
  forall o : op_t do
    forall r : rank_t do
      (bitmap[o][r] & !Queued(o, r)) = operations[o].truth[r]
      & (Queued(o, r) -> bitmap[o][r])
    end
  end;

invariant "held copies are the set"
  INTERNAL_CHECKS ->
  forall k : context_id do
    contexts[k].copy_state = HELD -> contexts[k].copy = operations[contexts[k].op].truth
  end;

invariant "read data with bypass is the set"
  INTERNAL_CHECKS ->
  (read_data.valid -> ReadDataIsTrue());

invariant "lock held by the summing context"
  forall o : op_t do
    operations[o].locked ->
      ((contexts[operations[o].owner].kind = SUMMING
        | contexts[operations[o].owner].kind = FINISH)
       & contexts[operations[o].owner].op = o)
  end
  & forall k : context_id do
      (contexts[k].kind = SUMMING | (contexts[k].kind = FINISH & !contexts[k].ended))
        -> (operations[contexts[k].op].locked & operations[contexts[k].op].owner = k)
    end;

invariant "parked rank is in the set"
  entry.valid -> (operations[entry.op].state = ARMED & operations[entry.op].truth[entry.rank]);
