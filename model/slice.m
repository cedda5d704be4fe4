const
  FLOWS    : 2;
  MODULUS  : 8;      -- sequence numbers, early is 1 to 3 ahead
  WINDOW   : 2;      -- bitmap bits, the probe is expected+3
  AHEAD    : 3;      -- arrivals are offered up to this far ahead of expected
  SETS     : 2;      -- sets of each index table, one way each
  STORE    : 3;
  RUNS     : 2;      -- run FIFO entries
  ARRIVALS : 5;      -- arrivals offered in one run of the model

  HISTORY           : 3;      -- unseen writes the bypass covers
  INDEX_BY_FLOW     : false;
  RUN_FIXED_AT_EMIT : false;

type
  flow_t  : 0..FLOWS-1;
  seq_t   : 0..MODULUS-1;
  count_t : 0..STORE;
  addr_t  : 0..STORE-1;
  set_t   : 0..SETS-1;
  table_t : 0..1;
  run_length_t : 1..WINDOW;
  kind_t  : enum { ARRIVAL, RELEASE };
  code_t  : enum { DATA, DUPLICATE, PARK_FULL };

  entry_t : record
    expected : seq_t;
    bitmap   : array [0..WINDOW-1] of boolean;
    parked   : count_t;
  end;

  way_t : record
    valid : boolean;
    flow  : flow_t;
    seq   : seq_t;
    addr  : addr_t;
  end;

  word_t : array [flow_t] of boolean;   -- both flows share one waiting map word

  cell_t : record
    valid : boolean;
    seq   : seq_t;
    data  : flow_t;
  end;

  tables_t : record
    flow    : array [flow_t] of entry_t;
    index   : array [table_t] of array [set_t] of way_t;
    store   : array [addr_t] of cell_t;
    waiting : word_t;
  end;

  op_t : record
    valid : boolean;
    kind  : kind_t;
    flow  : flow_t;
    seq   : seq_t;
    last  : boolean;
  end;

  -- own key sets then probe key sets, table 0 then table 1
  view_t : record
    entry : entry_t;
    ways  : array [0..3] of way_t;
    word  : word_t;
  end;

  write_t : record
    valid      : boolean;
    flow       : flow_t;
    entry      : entry_t;
    index      : boolean;
    table      : table_t;
    set        : set_t;
    way        : way_t;
    word       : word_t;
    store      : boolean;
    addr       : addr_t;
    cell       : cell_t;
  end;

  event_t : record
    valid : boolean;
    code  : code_t;
    seq   : seq_t;
    data  : flow_t;
  end;

  run_t : record
    valid  : boolean;
    flow   : flow_t;
    seq    : seq_t;
    length : run_length_t;
  end;

var
  ram       : tables_t;
  reference : tables_t;
  stage     : array [1..4] of op_t;
  view      : array [2..4] of view_t;
  history   : array [1..2] of write_t;
  runs      : array [0..RUNS-1] of run_t;
  out_next  : array [flow_t] of seq_t;
  offered   : 0..ARRIVALS;

-- HASHES
function set_of(t : table_t; f : flow_t; s : seq_t) : set_t;
begin
  if t = 0 then
    return (s + f) % SETS;
  else
    return (s / 2 + f * (s % 2) + f) % SETS;
  endif;
end;

function key_table(i : 0..3) : table_t;
begin
  return i % 2;
end;

function key_seq(i : 0..3; s : seq_t) : seq_t;
begin
  if i < 2 then return s; else return (s + WINDOW + 1) % MODULUS; endif;
end;

-- READ
procedure read_view(var t : tables_t; op : op_t; var v : view_t);
begin
  v.entry := t.flow[op.flow];
  for i : 0..3 do
    v.ways[i] := t.index[key_table(i)][set_of(key_table(i), op.flow, key_seq(i, op.seq))];
  endfor;
  v.word := t.waiting;
end;

-- BYPASS
procedure apply(h : write_t; op : op_t; var v : view_t);
begin
  if !h.valid then return; endif;
  if h.flow = op.flow then v.entry := h.entry; endif;
  if h.index then
    for i : 0..3 do
      if h.table = key_table(i)
         & h.set = set_of(key_table(i), op.flow, key_seq(i, op.seq))
         & (!INDEX_BY_FLOW | h.flow = op.flow) then
        v.ways[i] := h.way;
      endif;
    endfor;
  endif;
  v.word := h.word;
end;

-- DECISION
function found(v : view_t; f : flow_t; s : seq_t; first : 0..3) : 0..4;
begin
  for i := first to first + 1 do
    if v.ways[i].valid & v.ways[i].flow = f & v.ways[i].seq = s then return i; endif;
  endfor;
  return 4;
end;

function lowest_free(var store : array [addr_t] of cell_t) : 0..STORE;
begin
  for a : addr_t do
    if !store[a].valid then return a; endif;
  endfor;
  return STORE;
end;

procedure advance(var e : entry_t; probe : boolean);
begin
  e.expected := (e.expected + 1) % MODULUS;
  for i := 0 to WINDOW - 2 do e.bitmap[i] := e.bitmap[i + 1]; endfor;
  e.bitmap[WINDOW - 1] := probe;
end;

function trailing(e : entry_t) : 0..WINDOW;
var k : 0..WINDOW;
begin
  k := 0;
  while k < WINDOW & e.bitmap[k] do k := k + 1; endwhile;
  return k;
end;

procedure decide(op : op_t; v : view_t; var store : array [addr_t] of cell_t;
                 var w : write_t; var ev : event_t; var run : run_t);
var
  e : entry_t; d : seq_t; hit : 0..4; probe : boolean; k : 0..WINDOW;
  addr : 0..STORE; table : 0..2;
begin
  undefine w; w.valid := false; w.index := false; w.store := false;
  undefine ev; ev.valid := false;
  undefine run; run.valid := false;

  e := v.entry;
  d := (op.seq + MODULUS - e.expected) % MODULUS;
  probe := found(v, op.flow, (op.seq + WINDOW + 1) % MODULUS, 2) != 4;
  hit := found(v, op.flow, op.seq, 0);

  if op.kind = ARRIVAL & d = 0 then
    k := trailing(e);
    ev.valid := true; ev.code := DATA; ev.seq := op.seq; ev.data := op.flow;
    advance(e, probe);
    w.valid := true; w.flow := op.flow; w.entry := e; w.word := v.word;
    if k > 0 then
      run.valid := true; run.flow := op.flow; run.seq := e.expected; run.length := k;
    endif;

  elsif op.kind = ARRIVAL & d < MODULUS / 2 then
    if (d <= WINDOW & e.bitmap[d - 1]) | hit != 4 then
      ev.valid := true; ev.code := DUPLICATE; ev.seq := op.seq; ev.data := op.flow;
    else
      addr := lowest_free(store);
      if !v.ways[0].valid then table := 0;
      elsif !v.ways[1].valid then table := 1;
      else table := 2;
      endif;
      if addr = STORE | table = 2 then
        ev.valid := true; ev.code := PARK_FULL; ev.seq := op.seq; ev.data := op.flow;
      else
        if d <= WINDOW then e.bitmap[d - 1] := true; endif;
        e.parked := e.parked + 1;
        w.valid := true; w.flow := op.flow; w.entry := e;
        w.index := true; w.table := table;
        w.set := set_of(table, op.flow, op.seq);
        w.way.valid := true; w.way.flow := op.flow; w.way.seq := op.seq; w.way.addr := addr;
        w.word := v.word; w.word[op.flow] := true;
        w.store := true; w.addr := addr;
        w.cell.valid := true; w.cell.seq := op.seq; w.cell.data := op.flow;
      endif;
    endif;

  elsif op.kind = RELEASE & d = 0 & hit != 4 then
    -- the store is read on the edge that ends S4, before the next park can reuse the address
    k := trailing(e);
    addr := v.ways[hit].addr;
    ev.valid := true; ev.code := DATA; ev.seq := store[addr].seq; ev.data := store[addr].data;
    advance(e, probe);
    e.parked := e.parked - 1;
    w.valid := true; w.flow := op.flow; w.entry := e;
    w.index := true; w.table := key_table(hit);
    w.set := set_of(key_table(hit), op.flow, op.seq);
    w.way.valid := false;
    w.word := v.word; w.word[op.flow] := e.parked > 0;
    w.store := true; w.addr := addr; w.cell.valid := false;
    if op.last & k > 0 & !RUN_FIXED_AT_EMIT then
      run.valid := true; run.flow := op.flow; run.seq := e.expected; run.length := k;
    endif;
  endif;
end;

procedure commit(var t : tables_t; w : write_t);
begin
  if !w.valid then return; endif;
  t.flow[w.flow] := w.entry;
  if w.index then
    t.index[w.table][w.set] := w.way;
    if !w.way.valid then undefine t.index[w.table][w.set]; t.index[w.table][w.set].valid := false; endif;
  endif;
  t.waiting := w.word;
  if w.store then
    t.store[w.addr] := w.cell;
    if !w.cell.valid then undefine t.store[w.addr]; t.store[w.addr].valid := false; endif;
  endif;
end;

-- CHECKER FUNCTIONS
function same_way(a : way_t; b : way_t) : boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  return a.flow = b.flow & a.seq = b.seq & a.addr = b.addr;
end;

function same_tables(a : tables_t; b : tables_t) : boolean;
begin
  for f : flow_t do
    if a.flow[f].expected != b.flow[f].expected | a.flow[f].parked != b.flow[f].parked then return false; endif;
    for i : 0..WINDOW-1 do
      if a.flow[f].bitmap[i] != b.flow[f].bitmap[i] then return false; endif;
    endfor;
    if a.waiting[f] != b.waiting[f] then return false; endif;
  endfor;
  for t : table_t do
    for s : set_t do
      if !same_way(a.index[t][s], b.index[t][s]) then return false; endif;
    endfor;
  endfor;
  for x : addr_t do
    if a.store[x].valid != b.store[x].valid then return false; endif;
    if a.store[x].valid then
      if a.store[x].seq != b.store[x].seq | a.store[x].data != b.store[x].data then return false; endif;
    endif;
  endfor;
  return true;
end;

function is_parked(var t : tables_t; f : flow_t; s : seq_t) : boolean;
begin
  for tb : table_t do
    for x : set_t do
      if t.index[tb][x].valid & t.index[tb][x].flow = f & t.index[tb][x].seq = s then return true; endif;
    endfor;
  endfor;
  return false;
end;

function parked_count(var t : tables_t; f : flow_t) : 0..4;
var n : 0..4;
begin
  n := 0;
  for tb : table_t do
    for x : set_t do
      if t.index[tb][x].valid & t.index[tb][x].flow = f then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function release_pending(f : flow_t; s : seq_t) : boolean;
var n : seq_t;
begin
  for i : 1..4 do
    if stage[i].valid & stage[i].kind = RELEASE & stage[i].flow = f & stage[i].seq = s then return true; endif;
  endfor;
  for r : 0..RUNS-1 do
    if runs[r].valid & runs[r].flow = f then
      n := runs[r].seq;
      for j := 1 to runs[r].length do
        if n = s then return true; endif;
        n := (n + 1) % MODULUS;
      endfor;
    endif;
  endfor;
  return false;
end;

function runs_used() : 0..RUNS;
var n : 0..RUNS;
begin
  n := 0;
  for r : 0..RUNS-1 do if runs[r].valid then n := n + 1; endif; endfor;
  return n;
end;

-- START
startstate
begin
  for f : flow_t do
    ram.flow[f].expected := 0;
    for i : 0..WINDOW-1 do ram.flow[f].bitmap[i] := false; endfor;
    ram.flow[f].parked := 0;
    ram.waiting[f] := false;
    out_next[f] := 0;
  endfor;
  offered := 0;
  for t : table_t do
    for s : set_t do
      undefine ram.index[t][s];
      ram.index[t][s].valid := false;
    endfor;
  endfor;
  for a : addr_t do
    undefine ram.store[a];
    ram.store[a].valid := false;
  endfor;
  reference := ram;
  for i : 1..4 do undefine stage[i]; stage[i].valid := false; endfor;
  undefine view;
  for i : 1..2 do undefine history[i]; history[i].valid := false; endfor;
  for r : 0..RUNS-1 do undefine runs[r]; runs[r].valid := false; endfor;
end;

-- CYCLE
-- choice 0 issues a release when one is queued and a bubble otherwise
ruleset choice : 0..FLOWS * (AHEAD + 1) do
  rule "cycle"
    choice = 0 | (!runs[0].valid & offered < ARRIVALS)
  ==>
  var
    w : write_t; ev : event_t; run : run_t;
    rw : write_t; rev : event_t; rrun : run_t; rview : view_t;
    issue : op_t; snapshot : view_t; merged : view_t; f : flow_t;
  begin
    -- S0 select
    undefine issue;
    issue.valid := false;
    if runs[0].valid then
      issue.valid := true;
      issue.kind := RELEASE;
      issue.flow := runs[0].flow;
      issue.seq := runs[0].seq;
      issue.last := runs[0].length = 1;
      if runs[0].length = 1 then
        for r := 0 to RUNS - 2 do runs[r] := runs[r + 1]; endfor;
        undefine runs[RUNS - 1];
        runs[RUNS - 1].valid := false;
      else
        runs[0].seq := (runs[0].seq + 1) % MODULUS;
        runs[0].length := runs[0].length - 1;
      endif;
    elsif choice > 0 then
      f := (choice - 1) / (AHEAD + 1);
      issue.valid := true;
      issue.kind := ARRIVAL;
      issue.flow := f;
      issue.seq := (reference.flow[f].expected + (choice - 1) % (AHEAD + 1)) % MODULUS;
      issue.last := false;
      offered := offered + 1;
    endif;

    -- S4 youngest write, decide, check against the sequential reference
    undefine w; w.valid := false;
    if stage[4].valid then
      merged := view[4];
      apply(history[1], stage[4], merged);
      decide(stage[4], merged, ram.store, w, ev, run);

      read_view(reference, stage[4], rview);
      decide(stage[4], rview, reference.store, rw, rev, rrun);
      assert ev.valid = rev.valid "event differs from the reference";
      if ev.valid then
        assert ev.code = rev.code & ev.seq = rev.seq & ev.data = rev.data "event differs from the reference";
      endif;
      assert run.valid = rrun.valid "run differs from the reference";
      if run.valid then
        assert run.seq = rrun.seq & run.length = rrun.length "run differs from the reference";
      endif;
      commit(reference, rw);

      if ev.valid & ev.code = DATA then
        assert ev.seq = out_next[stage[4].flow] "event out of order";
        assert ev.data = stage[4].flow "data";
        out_next[stage[4].flow] := (out_next[stage[4].flow] + 1) % MODULUS;
      endif;
      if run.valid then
        assert runs_used() < RUNS "run FIFO overflow";
        runs[runs_used()] := run;
      endif;
    endif;

    -- S3 older writes
    if stage[3].valid then
      merged := view[3];
      for k := HISTORY - 1 to 1 by -1 do
        if k <= 2 then apply(history[k], stage[3], merged); endif;
      endfor;
    endif;

    -- S1 read on the edge that also carries the S4 write
    if stage[1].valid then read_view(ram, stage[1], snapshot); endif;

    -- S4 write
    commit(ram, w);
    history[2] := history[1];
    history[1] := w;
    if !w.valid then undefine history[1]; history[1].valid := false; endif;

    -- ADVANCE
    stage[4] := stage[3];
    if stage[3].valid then view[4] := merged; else undefine view[4]; endif;
    stage[3] := stage[2];
    view[3] := view[2];
    stage[2] := stage[1];
    if stage[1].valid then view[2] := snapshot; else undefine view[2]; endif;
    stage[1] := issue;
    if !issue.valid then undefine stage[1]; stage[1].valid := false; endif;
    if !stage[2].valid then undefine stage[2]; stage[2].valid := false; endif;
    if !stage[3].valid then undefine stage[3]; stage[3].valid := false; endif;
    if !stage[4].valid then undefine stage[4]; stage[4].valid := false; endif;
    if !history[2].valid then undefine history[2]; history[2].valid := false; endif;
  end;
endruleset;

-- PROPERTIES
invariant "tables differ from the reference"
  same_tables(ram, reference);

invariant "bitmap not exact"
  forall f : flow_t do
    (forall i : 0..WINDOW-1 do
       ram.flow[f].bitmap[i] = is_parked(ram, f, (ram.flow[f].expected + 1 + i) % MODULUS)
     endforall)
    & ram.flow[f].parked = parked_count(ram, f)
    & ram.waiting[f] = (ram.flow[f].parked > 0)
  endforall;

invariant "store and index disagree"
  forall a : addr_t do
    ram.store[a].valid =
      (exists t : table_t do exists s : set_t do
         ram.index[t][s].valid & ram.index[t][s].addr = a endexists endexists)
  endforall;

invariant "parked completion at expected without a release"
  forall f : flow_t do
    is_parked(reference, f, reference.flow[f].expected)
      -> release_pending(f, reference.flow[f].expected)
  endforall;
