-- sizes
const
  PORTS: 2;
  SLICES: 2;
  TABLES: 2;
  CONTRIBUTIONS: 2;
  CONTEXTS: 1;
  IN_FLIGHT: 1;
  FLITS: 2;
  PORT_CREDITS: 1;
  SLICE_CREDITS: 1;
  CONCAT_TABLE: 1;
  MASK: (1 << CONTRIBUTIONS) - 1;

type
  port_t: scalarset(PORTS);
  slice_t: scalarset(SLICES);
  table_t: 0..TABLES - 1;
  contribution_t: 0..CONTRIBUTIONS - 1;
  context_t: 0..CONTEXTS - 1;
  index_t: 0..FLITS - 1;
  phase_t: enum { Reset, Sweep, Run };
  load_t: enum { Unloaded, Pending, Loaded };

  -- the sample selects the slice, so a slice stands for the sample
  flit_t: record
    table: table_t;
    sample: slice_t;
    contribution: contribution_t;
  end;

  port_buffer_t: record
    count: 0..PORT_CREDITS;
    entry: array [0..PORT_CREDITS - 1] of flit_t;
  end;

  slice_input_t: record
    count: 0..SLICE_CREDITS;
    entry: array [0..SLICE_CREDITS - 1] of flit_t;
  end;

  context_record_t: record
    valid: boolean;
    table: table_t;
    count: 0..CONTRIBUTIONS;
    written: 0..MASK;
    outstanding: 0..MASK;
    data: 0..MASK;
    closed: boolean;
    aged: boolean;
    released: boolean;
  end;

  readout_t: record
    busy: boolean;
    context: context_t;
    aged: boolean;
    index: index_t;
  end;

  egress_flit_t: record
    table: table_t;
    sample: slice_t;
    index: index_t;
    last: boolean;
    abandoned: boolean;
    data: 0..MASK;
  end;

  -- the issuing side's view of one table and sample pair
  embedding_t: record
    in_flight: boolean;
    sent: 0..MASK;
    lost: 0..MASK;
    duplicated: boolean;
    counted: 0..MASK;
  end;

var
  phase: phase_t;
  sweep_row: table_t;
  descriptor: array [table_t] of boolean;
  software: array [table_t] of load_t;

  fabric_credits: array [port_t] of 0..PORT_CREDITS;
  credit_return: array [port_t] of 0..PORT_CREDITS;
  port_buffer: array [port_t] of port_buffer_t;

  crossbar_credits: array [slice_t] of 0..SLICE_CREDITS;
  slice_credit_return: array [slice_t] of 0..SLICE_CREDITS;
  slice_input: array [slice_t] of slice_input_t;

  context: array [slice_t] of array [context_t] of context_record_t;
  readout: array [slice_t] of readout_t;
  output_valid: array [slice_t] of boolean;
  output: array [slice_t] of egress_flit_t;

  merger_locked: boolean;
  merger_slice: slice_t;

  embedding: array [table_t] of array [slice_t] of embedding_t;
  receiving: boolean;
  receive_table: table_t;
  receive_sample: slice_t;
  receive_index: index_t;
  draining: boolean;

function bit(c: contribution_t): 0..MASK;
begin
  return 1 << c;
end;

function has(m: 0..MASK; c: contribution_t): boolean;
begin
  return (m & bit(c)) != 0;
end;

function bit_count(m: 0..MASK): 0..CONTRIBUTIONS;
var n: 0..CONTRIBUTIONS;
begin
  n := 0;
  for c: contribution_t do
    if has(m, c) then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight_count(s: slice_t): 0..TABLES;
var n: 0..TABLES;
begin
  n := 0;
  for t: table_t do
    if embedding[t][s].in_flight then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a flit of the embedding still on its way to the matcher
function in_transit(t: table_t; s: slice_t): boolean;
begin
  for q: port_t do
    for i: 0..PORT_CREDITS - 1 do
      if i < port_buffer[q].count then
        if port_buffer[q].entry[i].table = t & port_buffer[q].entry[i].sample = s then
          return true;
        end;
      end;
    end;
  end;
  for i: 0..SLICE_CREDITS - 1 do
    if i < slice_input[s].count then
      if slice_input[s].entry[i].table = t then
        return true;
      end;
    end;
  end;
  return false;
end;

-- oldest flit in the port's buffer for the slice, PORT_CREDITS if none
function oldest_for(q: port_t; s: slice_t): 0..PORT_CREDITS;
begin
  for i: 0..PORT_CREDITS - 1 do
    if i < port_buffer[q].count then
      if port_buffer[q].entry[i].sample = s then
        return i;
      end;
    end;
  end;
  return PORT_CREDITS;
end;

-- an aged context no longer matches its tag
function find_context(s: slice_t; t: table_t): 0..CONTEXTS;
begin
  for x: context_t do
    if context[s][x].valid then
      if context[s][x].table = t & !context[s][x].aged then
        return x;
      end;
    end;
  end;
  return CONTEXTS;
end;

function free_context(s: slice_t): 0..CONTEXTS;
begin
  for x: context_t do
    if !context[s][x].valid then
      return x;
    end;
  end;
  return CONTEXTS;
end;

-- A duplicate that reaches its slice after its context was freed looks like
-- the first flit of a new embedding. The contract excludes it, so the model
-- discards it there.
function late_duplicate(f: flit_t): boolean;
begin
  if find_context(f.sample, f.table) < CONTEXTS then
    return false;
  end;
  return !embedding[f.table][f.sample].in_flight | has(embedding[f.table][f.sample].counted, f.contribution);
end;

-- the age limit only ever meets an embedding that lost a flit
function age_expired(t: table_t; s: slice_t): boolean;
begin
  return embedding[t][s].in_flight & embedding[t][s].sent = MASK & !in_transit(t, s);
end;

function quiescent(): boolean;
begin
  for t: table_t do
    for s: slice_t do
      if embedding[t][s].in_flight then
        return false;
      end;
    end;
  end;
  for q: port_t do
    if port_buffer[q].count != 0 | credit_return[q] != 0 then
      return false;
    end;
    if phase = Run & fabric_credits[q] != PORT_CREDITS then
      return false;
    end;
  end;
  for s: slice_t do
    if slice_input[s].count != 0 | readout[s].busy | output_valid[s] then
      return false;
    end;
    if crossbar_credits[s] != SLICE_CREDITS then
      return false;
    end;
    for x: context_t do
      if context[s][x].valid then
        return false;
      end;
    end;
  end;
  return !receiving;
end;

procedure free_slot(s: slice_t; x: context_t);
begin
  assert context[s][x].valid "free of a context that is not allocated";
  assert context[s][x].outstanding = 0 "context freed with a write-back pending";
  undefine context[s][x];
  context[s][x].valid := false;
end;

procedure enqueue_output(s: slice_t; f: egress_flit_t);
begin
  assert !output_valid[s] "slice output overflow";
  output[s] := f;
  output_valid[s] := true;
end;

-- a flit reaches the receive port's input register and lookup
procedure receive(q: port_t; f: flit_t);
begin
  assert phase = Run "receive port took a flit in reset or sweep";
  if !descriptor[f.table] then
    credit_return[q] := credit_return[q] + 1;
  else
    assert port_buffer[q].count < PORT_CREDITS "credit buffer overflow";
    port_buffer[q].entry[port_buffer[q].count] := f;
    port_buffer[q].count := port_buffer[q].count + 1;
  end;
end;

procedure core_reset();
begin
  phase := Reset;
  undefine sweep_row;
  for q: port_t do
    fabric_credits[q] := 0;
    credit_return[q] := 0;
    undefine port_buffer[q];
    port_buffer[q].count := 0;
  end;
  for s: slice_t do
    crossbar_credits[s] := SLICE_CREDITS;
    slice_credit_return[s] := 0;
    undefine slice_input[s];
    slice_input[s].count := 0;
    for x: context_t do
      undefine context[s][x];
      context[s][x].valid := false;
    end;
    undefine readout[s];
    readout[s].busy := false;
    output_valid[s] := false;
    undefine output[s];
  end;
  merger_locked := false;
  undefine merger_slice;

  -- embeddings in flight are abandoned and software reloads its tables
  for t: table_t do
    for s: slice_t do
      undefine embedding[t][s];
      embedding[t][s].in_flight := false;
    end;
    software[t] := Unloaded;
  end;
  receiving := false;
  undefine receive_table;
  undefine receive_sample;
  undefine receive_index;
end;

-- power-up descriptor contents are arbitrary
ruleset first: boolean; second: boolean do
  startstate "power up"
  begin
    descriptor[0] := first;
    descriptor[1] := second;
    clear fabric_credits;
    draining := false;
    core_reset();
  end;
end;

-- core reset and descriptor sweep

rule "core reset"
  !draining
==>
begin
  if exists q: port_t do port_buffer[q].count > 0 end then
    cover "core reset with a flit in a receive buffer" true;
  end;
  if receiving then
    cover "core reset in the middle of an egress embedding" true;
  end;
  core_reset();
end;

rule "core reset release"
  phase = Reset
==>
begin
  phase := Sweep;
  sweep_row := 0;
end;

rule "sweep row"
  phase = Sweep
==>
begin
  descriptor[sweep_row] := false;
  if sweep_row = TABLES - 1 then
    phase := Run;
    undefine sweep_row;
    for q: port_t do
      credit_return[q] := PORT_CREDITS;
    end;
  else
    sweep_row := sweep_row + 1;
  end;
end;

-- software loads descriptors over the ring

ruleset t: table_t do
  rule "descriptor write request"
    software[t] = Unloaded
  ==>
  begin
    software[t] := Pending;
  end;

  rule "descriptor write response"
    software[t] = Pending
  ==>
  begin
    if phase = Run then
      descriptor[t] := true;
      software[t] := Loaded;
    else
      if phase = Sweep then
        cover "descriptor write refused during the sweep" true;
      end;
      software[t] := Unloaded;
    end;
  end;
end;

-- issuing side

-- a pair is issued again only when no flit of its last instance is on its way
ruleset t: table_t; s: slice_t do
  rule "issue embedding"
    !draining & !embedding[t][s].in_flight & software[t] = Loaded &
    in_flight_count(s) < IN_FLIGHT & !in_transit(t, s)
  ==>
  begin
    embedding[t][s].in_flight := true;
    embedding[t][s].sent := 0;
    embedding[t][s].lost := 0;
    embedding[t][s].duplicated := false;
    embedding[t][s].counted := 0;
  end;
end;

ruleset t: table_t; s: slice_t; c: contribution_t; q: port_t do
  rule "send contribution"
    embedding[t][s].in_flight & !has(embedding[t][s].sent, c) & fabric_credits[q] > 0
  ==>
  var f: flit_t;
  begin
    fabric_credits[q] := fabric_credits[q] - 1;
    embedding[t][s].sent := embedding[t][s].sent | bit(c);
    f.table := t;
    f.sample := s;
    f.contribution := c;
    receive(q, f);
  end;

  -- outside the contract: a concatenate flit sent twice
  rule "send duplicate"
    !draining & embedding[t][s].in_flight & t = CONCAT_TABLE &
    has(embedding[t][s].sent, c) & !has(embedding[t][s].lost, c) &
    !embedding[t][s].duplicated & fabric_credits[q] > 0
  ==>
  var f: flit_t;
  begin
    fabric_credits[q] := fabric_credits[q] - 1;
    embedding[t][s].duplicated := true;
    f.table := t;
    f.sample := s;
    f.contribution := c;
    receive(q, f);
  end;
end;

-- A lost flit never arrives. At least one flit of an embedding must arrive,
-- or no context is allocated and no error flit can end the embedding.
ruleset t: table_t; s: slice_t; c: contribution_t do
  rule "lose contribution"
    !draining & embedding[t][s].in_flight & !has(embedding[t][s].sent, c) &
    bit_count(embedding[t][s].lost) < CONTRIBUTIONS - 1
  ==>
  begin
    embedding[t][s].sent := embedding[t][s].sent | bit(c);
    embedding[t][s].lost := embedding[t][s].lost | bit(c);
  end;
end;

-- credit returns

ruleset q: port_t do
  rule "receive credit"
    credit_return[q] > 0
  ==>
  begin
    credit_return[q] := credit_return[q] - 1;
    assert fabric_credits[q] < PORT_CREDITS "credit returned to a full counter";
    fabric_credits[q] := fabric_credits[q] + 1;
  end;
end;

ruleset s: slice_t do
  rule "slice credit"
    slice_credit_return[s] > 0
  ==>
  begin
    slice_credit_return[s] := slice_credit_return[s] - 1;
    assert crossbar_credits[s] < SLICE_CREDITS "slice credit returned to a full counter";
    crossbar_credits[s] := crossbar_credits[s] + 1;
  end;
end;

-- crossbar: oldest flit of a port for a slice, one credit per flit

ruleset q: port_t; s: slice_t do
  rule "crossbar"
    phase = Run & oldest_for(q, s) < PORT_CREDITS & crossbar_credits[s] > 0
  ==>
  var i: 0..PORT_CREDITS;
      f: flit_t;
  begin
    i := oldest_for(q, s);
    f := port_buffer[q].entry[i];
    for j: 0..PORT_CREDITS - 1 do
      if j >= i & j + 1 < port_buffer[q].count then
        port_buffer[q].entry[j] := port_buffer[q].entry[j + 1];
      end;
    end;
    port_buffer[q].count := port_buffer[q].count - 1;
    undefine port_buffer[q].entry[port_buffer[q].count];
    credit_return[q] := credit_return[q] + 1;

    crossbar_credits[s] := crossbar_credits[s] - 1;
    assert slice_input[s].count < SLICE_CREDITS "slice input overflow";
    slice_input[s].entry[slice_input[s].count] := f;
    slice_input[s].count := slice_input[s].count + 1;
  end;
end;

-- context matcher

ruleset s: slice_t do
  rule "match"
    phase = Run & slice_input[s].count > 0 &
    (find_context(s, slice_input[s].entry[0].table) < CONTEXTS |
     free_context(s) < CONTEXTS |
     late_duplicate(slice_input[s].entry[0]))
  ==>
  var f: flit_t;
      x: 0..CONTEXTS;
  begin
    f := slice_input[s].entry[0];
    for j: 0..SLICE_CREDITS - 1 do
      if j + 1 < slice_input[s].count then
        slice_input[s].entry[j] := slice_input[s].entry[j + 1];
      end;
    end;
    slice_input[s].count := slice_input[s].count - 1;
    undefine slice_input[s].entry[slice_input[s].count];
    slice_credit_return[s] := slice_credit_return[s] + 1;

    assert f.sample = s "flit steered to the wrong slice";

    if !late_duplicate(f) then
      assert embedding[f.table][s].in_flight "flit of an embedding not in flight";
      x := find_context(s, f.table);
      if x = CONTEXTS then
        x := free_context(s);
        context[s][x].valid := true;
        context[s][x].table := f.table;
        context[s][x].count := 0;
        context[s][x].written := 0;
        context[s][x].outstanding := 0;
        context[s][x].data := 0;
        context[s][x].closed := false;
        context[s][x].aged := false;
        context[s][x].released := false;
      end;

      alias k: context[s][x] do
        if k.closed then
          cover "flit dropped at a closed context" true;
        elsif f.table = CONCAT_TABLE & has(k.written, f.contribution) then
          cover "concatenate duplicate dropped" true;
        else
          assert !has(k.outstanding, f.contribution) & !has(k.data, f.contribution) "contribution counted twice";
          k.count := k.count + 1;
          k.written := k.written | bit(f.contribution);
          k.outstanding := k.outstanding | bit(f.contribution);
          embedding[f.table][s].counted := embedding[f.table][s].counted | bit(f.contribution);
          if k.count = CONTRIBUTIONS then
            k.closed := true;
          end;
        end;
      end;
    end;
  end;
end;

-- accumulate write-back, in any order here (the pipeline model orders it)

ruleset s: slice_t; x: context_t; c: contribution_t do
  rule "write-back"
    phase = Run & context[s][x].valid & has(context[s][x].outstanding, c)
  ==>
  begin
    context[s][x].outstanding := context[s][x].outstanding - bit(c);
    context[s][x].data := context[s][x].data | bit(c);
  end;
end;

-- completion and age limit, one release at a time into the readout

ruleset s: slice_t; x: context_t do
  rule "completion"
    phase = Run & !readout[s].busy & context[s][x].valid &
    (context[s][x].closed | context[s][x].aged) &
    !context[s][x].released & context[s][x].outstanding = 0
  ==>
  begin
    context[s][x].released := true;
    readout[s].busy := true;
    readout[s].context := x;
    readout[s].aged := context[s][x].aged;
    readout[s].index := 0;
  end;

  rule "age limit"
    phase = Run & context[s][x].valid & !context[s][x].closed & !context[s][x].aged &
    age_expired(context[s][x].table, s)
  ==>
  begin
    if context[s][x].outstanding != 0 then
      cover "context aged with a write-back pending" true;
    end;
    context[s][x].aged := true;
  end;
end;

-- readout: flits of one embedding in index order, context freed after the last read

ruleset s: slice_t do
  rule "readout"
    phase = Run & readout[s].busy & !output_valid[s]
  ==>
  var f: egress_flit_t;
      last: boolean;
  begin
    alias r: readout[s]; k: context[s][r.context] do
      f.table := k.table;
      f.sample := s;
      f.index := r.index;
      if r.aged then
        f.last := true;
        f.abandoned := true;
        f.data := 0;
        enqueue_output(s, f);
        last := true;
      else
        last := r.index = FLITS - 1;
        f.last := last;
        f.abandoned := false;
        f.data := k.data;
        enqueue_output(s, f);
        if !last then
          r.index := r.index + 1;
        end;
      end;
      if last then
        free_slot(s, r.context);
        undefine r;
        r.busy := false;
      end;
    end;
  end;
end;

-- merger and interaction unit: slices share one egress port, switching only
-- at an embedding's last flit

ruleset s: slice_t do
  rule "egress transfer"
    phase = Run & output_valid[s] & (!merger_locked | merger_slice = s)
  ==>
  var f: egress_flit_t;
  begin
    f := output[s];
    output_valid[s] := false;
    undefine output[s];
    if f.last then
      merger_locked := false;
      undefine merger_slice;
    else
      merger_locked := true;
      merger_slice := s;
    end;

    alias e: embedding[f.table][f.sample] do
      assert e.in_flight "egress flit of an embedding not in flight";
      if receiving then
        assert receive_table = f.table & receive_sample = f.sample "embeddings interleaved on one egress port";
        assert receive_index = f.index "egress flit out of order";
      else
        assert f.index = 0 "embedding started past its first flit";
      end;
      if f.abandoned then
        assert e.lost != 0 "error flit for an embedding that lost no flit";
      else
        assert f.data = e.sent - e.lost "embedding data differs from its contributions";
      end;
      if f.last then
        undefine e;
        e.in_flight := false;
        receiving := false;
        undefine receive_table;
        undefine receive_sample;
        undefine receive_index;
      else
        receiving := true;
        receive_table := f.table;
        receive_sample := f.sample;
        receive_index := f.index + 1;
      end;
    end;
  end;
end;

-- Drain stops new embeddings, faults and resets, so the liveness property
-- below asks that everything in flight can leave without outside help.
rule "drain"
  !draining
==>
begin
  draining := true;
end;

rule "resume"
  draining & quiescent()
==>
begin
  draining := false;
end;

-- properties

invariant "acknowledged descriptor kept"
  forall t: table_t do
    software[t] = Loaded -> descriptor[t]
  end;

invariant "receive credits conserved"
  forall q: port_t do
    fabric_credits[q] + credit_return[q] + port_buffer[q].count = (phase = Run ? PORT_CREDITS : 0)
  end;

invariant "slice credits conserved"
  forall s: slice_t do
    crossbar_credits[s] + slice_credit_return[s] + slice_input[s].count = SLICE_CREDITS
  end;

invariant "one context per embedding"
  forall s: slice_t do
    forall x: context_t do
      forall y: context_t do
        (x != y & context[s][x].valid & context[s][y].valid) -> context[s][x].table != context[s][y].table
      end
    end
  end;

invariant "context owned by an embedding in flight"
  forall s: slice_t do
    forall x: context_t do
      context[s][x].valid -> embedding[context[s][x].table][s].in_flight
    end
  end;

invariant "issuing side within its limit"
  forall s: slice_t do
    in_flight_count(s) <= IN_FLIGHT
  end;

liveness "every embedding leaves"
  draining & quiescent();

cover "age limit error flit" exists s: slice_t do output_valid[s] & output[s].abandoned end;
cover "write acknowledged" exists t: table_t do software[t] = Loaded end;
cover "both slices wait for the egress port"
  forall s: slice_t do output_valid[s] end & merger_locked;
