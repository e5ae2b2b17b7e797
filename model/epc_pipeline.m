-- sizes
const
  CONTEXTS: 2;
  POSITIONS: 2;
  EXPECTED: 3;
  -- the four-entry queue never fills at this size, two entries make it fill
  QUEUE: 2;
  COMPLETIONS: 1;
  SKID: 2;
  EMBEDDINGS: 2;
  VALUE: (1 << EXPECTED) - 1;

type
  context_t: 0..CONTEXTS - 1;
  position_t: 0..POSITIONS - 1;
  embedding_t: scalarset(EMBEDDINGS);
  count_t: 0..EXPECTED;

  -- A value is the set of contributions summed into a row, as a bit mask.
  -- Contribution n of a row is the nth one the matcher sent to that row.
  op_t: record
    context: context_t;
    position: position_t;
    add: boolean;
    number: 0..EXPECTED - 1;
    closing: boolean;
    owner: embedding_t;
  end;

  -- adder stages and write-back carry the sum instead of the operand
  stage_t: record
    valid: boolean;
    context: context_t;
    position: position_t;
    closing: boolean;
    owner: embedding_t;
    value: 0..VALUE;
  end;

  flit_t: record
    valid: boolean;
    owner: embedding_t;
    position: position_t;
  end;

  context_record_t: record
    valid: boolean;
    owner: embedding_t;
    count: count_t;
    written: array [position_t] of boolean;
    outstanding: count_t;
    closed: boolean;
    released: boolean;
    closing_written: boolean;
    hits: array [position_t] of count_t;
  end;

var
  offer: flit_t;
  compare: flit_t;
  decide: flit_t;
  decide_hit: 0..CONTEXTS;

  context: array [context_t] of context_record_t;

  op_valid: boolean;
  op: op_t;
  queue_count: 0..QUEUE;
  queue: array [0..QUEUE - 1] of op_t;
  add1: stage_t;
  add2: stage_t;
  add3: stage_t;
  write: stage_t;

  row: array [context_t] of array [position_t] of 0..VALUE;

  completion_count: 0..COMPLETIONS;
  completion: array [0..COMPLETIONS - 1] of context_t;
  release_last: context_t;
  reading: boolean;
  readout_context: context_t;
  readout_pending: array [position_t] of boolean;
  pack_valid: boolean;
  pack_owner: embedding_t;
  free_valid: boolean;
  free_context: context_t;

  skid_count: 0..SKID;
  skid: array [0..SKID - 1] of embedding_t;

  in_flight: array [embedding_t] of boolean;
  sent: array [embedding_t] of count_t;

function prefix(n: count_t): 0..VALUE;
begin
  return (1 << n) - 1;
end;

function hit(s: stage_t; c: context_t; p: position_t): boolean;
begin
  if !s.valid then
    return false;
  end;
  return s.context = c & s.position = p;
end;

function in_adder(c: context_t; p: position_t): boolean;
begin
  return hit(add1, c, p) | hit(add2, c, p) | hit(add3, c, p) | hit(write, c, p);
end;

-- an add may read its row, or take the adder result, this cycle
function can_issue(o: op_t): boolean;
begin
  if !o.add then
    return true;
  end;
  return !hit(add1, o.context, o.position) & !hit(add2, o.context, o.position) &
         (hit(add3, o.context, o.position) | !hit(write, o.context, o.position));
end;

function queue_ready(i: 0..QUEUE - 1): boolean;
begin
  if i >= queue_count then
    return false;
  end;
  for j: 0..QUEUE - 1 do
    if j < i then
      if queue[j].context = queue[i].context & queue[j].position = queue[i].position then
        return false;
      end;
    end;
  end;
  return can_issue(queue[i]);
end;

function queue_pick(): 0..QUEUE;
begin
  for i: 0..QUEUE - 1 do
    if queue_ready(i) then
      return i;
    end;
  end;
  return QUEUE;
end;

function queue_holds(c: context_t; p: position_t): boolean;
begin
  for i: 0..QUEUE - 1 do
    if i < queue_count then
      if queue[i].context = c & queue[i].position = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function find_context(e: embedding_t): 0..CONTEXTS;
begin
  for x: context_t do
    if context[x].valid then
      if context[x].owner = e then
        return x;
      end;
    end;
  end;
  return CONTEXTS;
end;

function first_free(): 0..CONTEXTS;
begin
  for x: context_t do
    if !context[x].valid then
      return x;
    end;
  end;
  return CONTEXTS;
end;

-- a closed context goes to the readout once every write-back is done
function release_ready(x: context_t): boolean;
begin
  if context[x].valid then
    if context[x].closed & !context[x].released & context[x].outstanding = 0 then
      return true;
    end;
  end;
  return false;
end;

-- waiting contexts go in turn, from the one above the last release. the context
-- drained by this cycle's write-back goes only when none waits, as in the matcher.
function releasable(drained: 0..CONTEXTS): 0..CONTEXTS;
begin
  for x: context_t do
    if x > release_last & x != drained then
      if release_ready(x) then
        return x;
      end;
    end;
  end;
  for x: context_t do
    if x != drained then
      if release_ready(x) then
        return x;
      end;
    end;
  end;
  return drained;
end;

function in_pipeline(x: context_t): 0..QUEUE + 5;
var n: 0..QUEUE + 5;
begin
  n := 0;
  if op_valid then
    if op.context = x then
      n := n + 1;
    end;
  end;
  for i: 0..QUEUE - 1 do
    if i < queue_count then
      if queue[i].context = x then
        n := n + 1;
      end;
    end;
  end;
  if add1.valid then
    if add1.context = x then
      n := n + 1;
    end;
  end;
  if add2.valid then
    if add2.context = x then
      n := n + 1;
    end;
  end;
  if add3.valid then
    if add3.context = x then
      n := n + 1;
    end;
  end;
  if write.valid then
    if write.context = x then
      n := n + 1;
    end;
  end;
  return n;
end;

function flights(): 0..EMBEDDINGS;
var n: 0..EMBEDDINGS;
begin
  n := 0;
  for e: embedding_t do
    if in_flight[e] then
      n := n + 1;
    end;
  end;
  return n;
end;

function offer_allowed(e: embedding_t): boolean;
begin
  if in_flight[e] then
    return sent[e] < EXPECTED;
  end;
  return flights() < CONTEXTS;
end;

function idle(): boolean;
begin
  for e: embedding_t do
    if in_flight[e] then
      return false;
    end;
  end;
  for x: context_t do
    if context[x].valid then
      return false;
    end;
  end;
  return !offer.valid & !compare.valid & !decide.valid & !op_valid & queue_count = 0 &
         !add1.valid & !add2.valid & !add3.valid & !write.valid & completion_count = 0 &
         !reading & !pack_valid & !free_valid & skid_count = 0;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_flit(var f: flit_t);
begin
  undefine f;
  f.valid := false;
end;

startstate "reset"
begin
  clear_flit(offer);
  clear_flit(compare);
  clear_flit(decide);
  undefine decide_hit;
  for x: context_t do
    undefine context[x];
    context[x].valid := false;
  end;
  op_valid := false;
  undefine op;
  queue_count := 0;
  undefine queue;
  clear_stage(add1);
  clear_stage(add2);
  clear_stage(add3);
  clear_stage(write);
  undefine row;
  completion_count := 0;
  undefine completion;
  release_last := CONTEXTS - 1;
  reading := false;
  undefine readout_context;
  undefine readout_pending;
  pack_valid := false;
  undefine pack_owner;
  free_valid := false;
  undefine free_context;
  skid_count := 0;
  undefine skid;
  for e: embedding_t do
    in_flight[e] := false;
    undefine sent[e];
  end;
end;

-- One rule firing is one clock cycle. The ruleset picks the inputs of the
-- cycle: the flit offered next by the slice input, if any, and the egress ready.
ruleset next_valid: boolean; next_owner: embedding_t; next_position: position_t; out_ready: boolean do
  rule "clock"
    (!next_valid & next_position = 0) | (next_valid & offer_allowed(next_owner))
  ==>
  var pick: 0..QUEUE;
      issue_valid: boolean;
      issued: op_t;
      from_queue: boolean;
      enqueue: boolean;
      op_accept: boolean;
      acc_read: array [position_t] of boolean;
      operand: 0..VALUE;
      next_add1: stage_t;
      x: 0..CONTEXTS;
      allocated: 0..CONTEXTS;
      decided: boolean;
      next_op: op_t;
      drained: 0..CONTEXTS;
      released: 0..CONTEXTS;
      pending: boolean;
      space: boolean;
      freed: context_t;
      freeing: boolean;
      compare_hit: 0..CONTEXTS;
      e: embedding_t;
  begin
    freeing := free_valid;
    if freeing then
      freed := free_context;
    end;
    free_valid := false;
    undefine free_context;
    space := skid_count < SKID;
    if compare.valid then
      compare_hit := find_context(compare.owner);
    end;

    -- accumulate issue: oldest ready side-queue entry, else the op register
    pick := queue_pick();
    op_accept := op_valid & queue_count < QUEUE;
    from_queue := pick < QUEUE;
    issue_valid := false;
    enqueue := false;
    if from_queue then
      issued := queue[pick];
      issue_valid := true;
      enqueue := op_accept;
    elsif op_accept then
      if !queue_holds(op.context, op.position) & can_issue(op) then
        issued := op;
        issue_valid := true;
      else
        enqueue := true;
      end;
    end;
    if op_valid & !op_accept then
      cover "op register held by a full side queue" true;
    end;

    for b: position_t do
      acc_read[b] := false;
    end;
    clear_stage(next_add1);
    if issue_valid then
      if issued.add & hit(add3, issued.context, issued.position) then
        cover "operand forwarded from the adder" true;
        operand := add3.value;
      elsif issued.add then
        assert !in_adder(issued.context, issued.position) "staging read of a row with a sum in flight";
        acc_read[issued.position] := true;
        operand := row[issued.context][issued.position];
      else
        assert !in_adder(issued.context, issued.position) "staging write issued with a sum in flight";
        assert issued.number = 0 "write of a row that already has a contribution";
        operand := 0;
      end;
      assert operand = prefix(issued.number) "contribution applied out of matcher order";
      next_add1.valid := true;
      next_add1.context := issued.context;
      next_add1.position := issued.position;
      next_add1.closing := issued.closing;
      next_add1.owner := issued.owner;
      next_add1.value := operand | (1 << issued.number);
    end;

    -- readout reads a pair when a flit slot is free, accumulate reads go first
    if reading & space then
      pending := false;
      for p: position_t do
        if readout_pending[p] then
          if !context[readout_context].written[p] then
            readout_pending[p] := false;
          elsif !acc_read[p] then
            assert !acc_read[p] "two reads of one staging bank in a cycle";
            assert !hit(write, readout_context, p) "readout read of a row being written";
            assert row[readout_context][p] = prefix(context[readout_context].hits[p])
                   "readout value differs from the contributions sent";
            readout_pending[p] := false;
          else
            cover "readout read held by an accumulate read" true;
            pending := true;
          end;
        end;
      end;
      if !pending then
        pack_valid := true;
        pack_owner := context[readout_context].owner;
        free_valid := true;
        free_context := readout_context;
        reading := false;
        undefine readout_context;
        undefine readout_pending;
      end;
    elsif pack_valid then
      assert space "readout flit without a free skid entry";
      skid[skid_count] := pack_owner;
      skid_count := skid_count + 1;
      pack_valid := false;
      undefine pack_owner;
    end;

    -- write-back
    drained := CONTEXTS;
    if write.valid then
      assert context[write.context].valid & context[write.context].owner = write.owner
             "write-back into a freed or reallocated context";
      row[write.context][write.position] := write.value;
      context[write.context].outstanding := context[write.context].outstanding - 1;
      if write.closing then
        context[write.context].closing_written := true;
      end;
      if release_ready(write.context) then
        drained := write.context;
      end;
    end;

    -- adder stages
    write := add3;
    add3 := add2;
    add2 := add1;
    add1 := next_add1;

    -- side queue keeps age order
    if from_queue then
      for i: 0..QUEUE - 1 do
        if i >= pick & i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;
    if enqueue then
      queue[queue_count] := op;
      queue_count := queue_count + 1;
    end;
    if op_accept then
      op_valid := false;
      undefine op;
    end;

    -- readout takes the oldest completion
    if !reading & !pack_valid & completion_count > 0 then
      reading := true;
      readout_context := completion[0];
      for p: position_t do
        readout_pending[p] := true;
      end;
      for i: 0..COMPLETIONS - 1 do
        if i + 1 < completion_count then
          completion[i] := completion[i + 1];
        end;
      end;
      completion_count := completion_count - 1;
      undefine completion[completion_count];
    end;

    -- release, as early as the cycle of the last write-back
    released := releasable(drained);
    if released < CONTEXTS & completion_count < COMPLETIONS then
      context[released].released := true;
      release_last := released;
      completion[completion_count] := released;
      completion_count := completion_count + 1;
    end;

    -- decision: hit or allocation, count and written-bit update
    allocated := CONTEXTS;
    decided := false;
    if decide.valid & !op_valid then
      x := decide_hit;
      if x = CONTEXTS then
        x := first_free();
        if x < CONTEXTS then
          allocated := x;
          context[x].valid := true;
          context[x].owner := decide.owner;
          context[x].count := 0;
          context[x].outstanding := 0;
          context[x].closed := false;
          context[x].released := false;
          context[x].closing_written := false;
          for p: position_t do
            context[x].written[p] := false;
            context[x].hits[p] := 0;
          end;
        end;
      end;
      if x < CONTEXTS then
        decided := true;
        alias k: context[x] do
          assert k.valid & k.owner = decide.owner "flit decided against another embedding's context";
          assert !k.closed "flit of a closed context within the contract";
          next_op.context := x;
          next_op.position := decide.position;
          next_op.add := k.written[decide.position];
          next_op.number := k.hits[decide.position];
          next_op.closing := k.count + 1 = EXPECTED;
          next_op.owner := decide.owner;
          k.count := k.count + 1;
          k.written[decide.position] := true;
          k.hits[decide.position] := k.hits[decide.position] + 1;
          k.outstanding := k.outstanding + 1;
          if k.count = EXPECTED then
            k.closed := true;
          end;
        end;
        op := next_op;
        op_valid := true;
      end;
    end;

    -- tag compare, registered for the decision of the next cycle
    if decided | !decide.valid then
      clear_flit(decide);
      undefine decide_hit;
      if compare.valid then
        decide := compare;
        decide_hit := compare_hit;
        if allocated < CONTEXTS then
          if context[allocated].owner = compare.owner then
            cover "decision names a context allocated one cycle earlier" true;
            decide_hit := allocated;
          end;
        end;
        clear_flit(compare);
      end;
    end;

    -- free, the cycle after the readout's last read
    if freeing then
      assert context[freed].outstanding = 0 "context freed with a write-back pending";
      undefine context[freed];
      context[freed].valid := false;
      undefine row[freed];
    end;

    -- egress transfer retires the embedding
    if skid_count > 0 & out_ready then
      e := skid[0];
      assert in_flight[e] "egress flit of an embedding not in flight";
      assert sent[e] = EXPECTED "egress before every contribution was sent";
      in_flight[e] := false;
      undefine sent[e];
      for i: 0..SKID - 1 do
        if i + 1 < skid_count then
          skid[i] := skid[i + 1];
        end;
      end;
      skid_count := skid_count - 1;
      undefine skid[skid_count];
    end;

    -- slice input: a flit stays offered until the compare stage takes it
    if !compare.valid then
      compare := offer;
      clear_flit(offer);
    end;
    if !offer.valid & next_valid then
      if !in_flight[next_owner] then
        in_flight[next_owner] := true;
        sent[next_owner] := 0;
      end;
      sent[next_owner] := sent[next_owner] + 1;
      offer.valid := true;
      offer.owner := next_owner;
      offer.position := next_position;
    end;
  end;
end;

-- properties

invariant "one context per embedding"
  forall x: context_t do
    forall y: context_t do
      (x != y & context[x].valid & context[y].valid) -> context[x].owner != context[y].owner
    end
  end;

invariant "context owned by an embedding in flight"
  forall x: context_t do
    context[x].valid -> in_flight[context[x].owner]
  end;

invariant "outstanding count matches the pipeline"
  forall x: context_t do
    context[x].valid -> context[x].outstanding = in_pipeline(x)
  end;

liveness "every embedding leaves"
  idle();

cover "closing write-back ahead of an earlier contribution"
  exists x: context_t do
    context[x].valid & context[x].closing_written & context[x].outstanding > 0
  end;

cover "context reallocated while its last embedding waits at egress"
  exists x: context_t do
    context[x].valid & skid_count > 0 & skid[0] != context[x].owner
  end;
