const
  FLOWS       : 2;
  MODULUS     : 16;     -- sequence numbers, early is 1 to 7 ahead
  BASE        : 14;     -- first number of every flow, so numbers wrap
  COUNT0      : 5;      -- completions of flow 0
  COUNT1      : 2;      -- completions of flow 1
  MAXCOUNT    : 5;
  WINDOW      : 2;      -- bitmap bits, the probe is s+3
  SETS        : 2;      -- sets of each index table
  WAYS        : 1;
  STORE       : 4;
  FIRST_DEPTH : 8;      -- first-class FIFO
  ORDER_DEPTH : 8;      -- second-class entries {event or none, count}
  RESERVE     : 1;      -- order FIFO entries kept for releases
  DATA_DEPTH  : 2;      -- release data FIFO words
  SKIP_DEPTH  : 2;
  PENDING_SETS : 1;     -- pending table, every flow in one set
  PENDING_WAYS : 2;
  POSITION_LOW : 8;     -- positions modulo POSITION_HIGH * POSITION_LOW, live 1 to 7 ahead
  POSITION_HIGH : 2;
  POSITION_START : 13;  -- first position, so the low part and the whole position wrap
  TIDY_LIMIT  : 0;      -- busy S1 cycles before S0 leaves one empty, 0 for never
  ITEMS       : 12;     -- second-class items of one flow, a model bound
  DUPLICATES  : 0;      -- arrivals of a number that already arrived
  IDLE        : 2;      -- cycles without an arrival while one could issue
  STALLS      : 2;      -- cycles in which the consumer is not ready
  SCANS       : 0;      -- timeout scans offered

  HISTORY     : 4;      -- unseen writes covered by the history
  INDEX_BY_FLOW : false;  -- own sets forwarded only from writes of the same flow
  RUN_BY_ONE  : false;  -- expected moves by one per release
  PROBE_START : true;   -- a probe hit at expected starts a run
  PROBE_AFTER_MOVE : true;  -- the probe of expected+3 sets its bit when the run stops short
  COUNT_AT_OUTPUT : true;   -- a run item counts into left at the slice output, not at its release
  FIRST_AHEAD : true;   -- the first class goes ahead of the second
  ERRORS_FIRST : false; -- error events go first class even for a pending flow
  EVENTS_PEND : false;  -- a second-class error event makes its flow pending
  POSITION_ALL : true;  -- positions count every second-class item, error events too
  ALTERNATE   : true;   -- a release taken while an arrival waits yields until an arrival issues
  ESCAPE_FIFO : true;   -- the second class passes second_hold when its FIFO is over half used
  TABLE_HISTORY : 3;    -- older table writes that S3 applies, of the three that the RAM read missed
  CLASS_SECOND : true;  -- the class adds the items of the op two ahead on the same flow
  CLASS_SECOND_FLOW : true; -- and only when that op is on the same flow
  CLASS_YOUNG : true;   -- and of the op just ahead
  CHOICE_YOUNG : true;  -- the way choice of S4 applies the write now in S5
  TIDY_YOUNG  : true;   -- and so does a tidy slot in S4
  ANY_ON_FULL : true;   -- the victim of a full set becomes ANY
  TIDY_KEEPS_LIVE : true;   -- a tidy slot clears only the ways that are not live
  LIVE_AT_LEFT : false; -- a position equal to left counts as live
  POSITION_SHORT : false;   -- a way takes the position of the flow's last item, not the one after it
  STORE_IN_ORDER : true;    -- an in-order arrival of a pending flow may go through the store
  STORED_RUN_PAST : false;  -- a stored arrival's run starts one past its own number
  STORED_UNINDEXED : false; -- a stored arrival is written to no index way

type
  flow_t  : 0..FLOWS-1;
  seq_t   : 0..MODULUS-1;
  addr_t  : 0..STORE-1;
  set_t   : 0..SETS-1;
  way_t   : 0..WAYS-1;
  table_t : 0..1;
  bit_t   : 0..WINDOW-1;
  count_t : 0..WINDOW+2;  -- a run holds at most the window, the probe and expected
  parked_t : 0..STORE;
  number_t : 0..MAXCOUNT-1;
  pset_t  : 0..PENDING_SETS-1;
  pway_t  : 0..PENDING_WAYS-1;
  position_t : 0..POSITION_HIGH*POSITION_LOW-1;
  items_t : 0..ITEMS;
  stamp_t : 0..ITEMS-1;   -- place in the flow's outstanding events, 0 leaves next
  kind_t  : enum { ARRIVAL, RELEASE, SKIP, SCAN };
  code_t  : enum { NONE, DATA, DUPLICATE, LATE, PARK_FULL, GAP_TIMEOUT };

  entry_t : record
    expected : seq_t;
    bitmap   : array [bit_t] of boolean;
    parked   : parked_t;
  end;

  slot_t : record
    valid : boolean;
    flow  : flow_t;
    seq   : seq_t;
    addr  : addr_t;
  end;

  set_c : array [way_t] of slot_t;

  cell_t : record
    flow : flow_t;
    seq  : seq_t;
  end;

  word_t : array [flow_t] of boolean;   -- both flows share one waiting map word

  tables_t : record
    flow    : array [flow_t] of entry_t;
    index   : array [table_t] of array [set_t] of set_c;
    store   : array [addr_t] of cell_t;
    waiting : word_t;
  end;

  op_t : record
    valid : boolean;
    kind  : kind_t;
    flow  : flow_t;
    seq   : seq_t;
    stamp : stamp_t;   -- releases only
    set   : pset_t;    -- pending table set, also of a tidy slot
  end;

  key_state_t : record
    found : boolean;
    table : table_t;
    way   : way_t;
    addr  : addr_t;
  end;

  view_t : record
    entry : entry_t;
    set   : array [table_t] of set_c;   -- own key sets
    own   : key_state_t;
    probe : boolean;
    word  : word_t;
  end;

  record_t : record
    valid  : boolean;
    flow   : flow_t;
    entry  : entry_t;
    index  : boolean;
    insert : boolean;
    seq    : seq_t;
    table  : table_t;
    set    : set_t;
    ways   : set_c;
    way    : way_t;
    addr   : addr_t;
    map    : boolean;
    word   : word_t;
  end;

  result_t : record
    valid    : boolean;
    op       : op_t;
    code     : code_t;
    run      : boolean;
    first    : seq_t;
    count    : count_t;
    skip     : boolean;
    skip_seq : seq_t;
    release  : boolean;
    data     : cell_t;
    room     : boolean;   -- the free list had an address
    addr     : addr_t;
    second   : boolean;   -- own event in the second class
    stamp    : stamp_t;   -- own event
    run_stamp : stamp_t;
    reserve  : boolean;   -- S4 saw the entry FIFO at its reserve, the reference takes it as given
  end;

  first_entry_t : record
    flow  : flow_t;
    code  : code_t;
    seq   : seq_t;
    stamp : stamp_t;
  end;

  order_entry_t : record
    flow  : flow_t;
    code  : code_t;      -- NONE for a run without an own event
    seq   : seq_t;
    count : count_t;
    stamp : stamp_t;
  end;

  data_t : record
    flow  : flow_t;
    seq   : seq_t;
    stamp : stamp_t;
  end;

  run_t : record
    flow  : flow_t;
    first : seq_t;
    count : count_t;
    stamp : stamp_t;
  end;

  table_way_t : record
    valid    : boolean;
    any      : boolean;
    tag      : flow_t;
    position : position_t;   -- items added after the flow's last one
  end;

  mark_t : record
    valid : boolean;
    any   : boolean;
    tag   : flow_t;
  end;

  table_write_t : record
    write    : array [pway_t] of boolean;
    set      : pset_t;
    mark     : mark_t;
    position : position_t;
    old      : array [pway_t] of table_way_t;   -- kept only while the history leaves a write out
  end;

  lookup_t : record
    live    : array [pway_t] of boolean;
    own     : array [pway_t] of boolean;
    any     : array [pway_t] of boolean;   -- live ANY
    pending : boolean;
    any_hit : boolean;   -- the lookup hit an ANY way
  end;

  freed_t : record
    valid : boolean;
    addr  : addr_t;
  end;

var
  ram       : tables_t;
  reference : tables_t;
  free      : array [addr_t] of boolean;
  freeing   : freed_t;                -- freed in S5, on the free list one cycle later

  stage     : array [1..4] of op_t;   -- S1 to S4
  view      : array [2..4] of view_t;
  record5   : record_t;               -- write record, RAMs written at the end of S5
  history   : array [2..3] of record_t;
  result5   : result_t;
  result6   : result_t;

  runs      : array [0..STORE-1] of run_t;
  run_used  : 0..STORE;
  run_head  : run_t;                  -- release sequencer
  run_valid : boolean;
  skips     : array [0..SKIP_DEPTH-1] of cell_t;
  skip_used : 0..SKIP_DEPTH;
  share     : 0..3;
  yielded   : boolean;                -- a release was taken while an arrival waited, which has not issued

  firsts    : array [0..FIRST_DEPTH-1] of first_entry_t;
  first_used : 0..FIRST_DEPTH;
  orders    : array [0..ORDER_DEPTH-1] of order_entry_t;
  order_used : 0..ORDER_DEPTH;
  data      : array [0..DATA_DEPTH-1] of data_t;
  data_used : 0..DATA_DEPTH;
  out_left  : count_t;
  out_flow  : flow_t;

  table     : array [pset_t] of array [pway_t] of table_way_t;
  added     : position_t;
  left      : position_t;
  removing  : 0..2;                   -- items out in the cycle before, counted into left
  lookup4   : lookup_t;               -- S3 lookup of the op or tidy slot in S4
  write5    : table_write_t;          -- table write of S5
  written   : array [2..4] of table_write_t;   -- the writes formed in S5 one to three cycles ago
  tidy_set  : pset_t;
  busy_cycles : 0..TIDY_LIMIT;
  tidy_due  : boolean;
  recent    : array [flow_t] of 0..2; -- cycles in which the flow's last item out is not yet seen

  done      : array [flow_t] of array [number_t] of boolean;   -- sent as data or timed out
  given     : array [flow_t] of items_t;   -- events and run items of the flow not yet out
  arrived   : array [flow_t] of array [number_t] of boolean;
  duplicates : 0..DUPLICATES;
  idle      : 0..IDLE;
  stalls    : 0..STALLS;
  scans     : 0..SCANS;

-- SIZES AND HASHES
function count_of(f : flow_t) : 0..MAXCOUNT;
begin
  if f = 0 then return COUNT0; else return COUNT1; endif;
end;

function plus(s : seq_t; n : 0..MODULUS) : seq_t;
begin
  return (s + n) % MODULUS;
end;

function distance(s : seq_t; e : seq_t) : seq_t;
begin
  return (s + MODULUS - e) % MODULUS;
end;

function probe_of(s : seq_t) : seq_t;
begin
  return plus(s, WINDOW + 1);
end;

function set_of(t : table_t; f : flow_t; s : seq_t) : set_t;
begin
  if t = 0 then
    return (s + f) % SETS;
  else
    return (s / 2 + f * (s % 2) + f) % SETS;
  endif;
end;

-- READ
procedure clear_slot(var w : slot_t);
begin
  undefine w;
  w.valid := false;
end;

function key_in(var ways : set_c; f : flow_t; s : seq_t) : 0..WAYS;
begin
  for w : way_t do
    if ways[w].valid & ways[w].flow = f & ways[w].seq = s then return w; endif;
  endfor;
  return WAYS;
end;

procedure read_view(var t : tables_t; op : op_t; var v : view_t);
var w : 0..WAYS; p : seq_t;
begin
  undefine v;
  v.entry := t.flow[op.flow];
  v.word := t.waiting;
  v.own.found := false;
  for tb : table_t do
    v.set[tb] := t.index[tb][set_of(tb, op.flow, op.seq)];
    w := key_in(v.set[tb], op.flow, op.seq);
    if w != WAYS then
      v.own.found := true; v.own.table := tb; v.own.way := w; v.own.addr := v.set[tb][w].addr;
    endif;
  endfor;
  p := probe_of(op.seq);
  v.probe := false;
  for tb : table_t do
    if key_in(t.index[tb][set_of(tb, op.flow, p)], op.flow, p) != WAYS then v.probe := true; endif;
  endfor;
end;

-- BYPASS
-- flow entry by flow, own sets by table and set, key state by key, waiting word by word
procedure apply(r : record_t; op : op_t; var v : view_t);
begin
  if !r.valid then return; endif;
  if r.flow = op.flow then v.entry := r.entry; endif;
  if r.index then
    for tb : table_t do
      if r.table = tb & r.set = set_of(tb, op.flow, op.seq) & (!INDEX_BY_FLOW | r.flow = op.flow) then
        v.set[tb] := r.ways;
      endif;
    endfor;
    if r.flow = op.flow & r.seq = op.seq then
      undefine v.own;
      v.own.found := r.insert;
      if r.insert then
        v.own.table := r.table; v.own.way := r.way; v.own.addr := r.addr;
      endif;
    endif;
    if r.flow = op.flow & r.seq = probe_of(op.seq) then v.probe := r.insert; endif;
  endif;
  if r.map then v.word := r.word; endif;
end;

-- DECISION
function trailing(var e : entry_t) : 0..WINDOW;
var k : 0..WINDOW;
begin
  k := 0;
  while k < WINDOW & e.bitmap[k] do k := k + 1; endwhile;
  return k;
end;

function free_ways(var ways : set_c) : 0..WAYS;
var n : 0..WAYS;
begin
  n := 0;
  for w : way_t do if !ways[w].valid then n := n + 1; endif; endfor;
  return n;
end;

function lowest_way(var ways : set_c) : way_t;
begin
  for w : way_t do if !ways[w].valid then return w; endif; endfor;
  error "no free way";
end;

-- move expected by steps, the bit of number n going to bit n-expected-1
procedure shift(var e : entry_t; steps : 0..WINDOW+2);
begin
  for i : bit_t do
    if i + steps < WINDOW then e.bitmap[i] := e.bitmap[i + steps]; else e.bitmap[i] := false; endif;
  endfor;
  e.expected := plus(e.expected, steps);
end;

-- the park's index write, to the set with more free ways
procedure insert_key(op : op_t; var v : view_t; addr : addr_t; var w : record_t);
var tb : table_t;
begin
  if free_ways(v.set[1]) > free_ways(v.set[0]) then tb := 1; else tb := 0; endif;
  w.index := true; w.insert := true; w.seq := op.seq;
  w.table := tb; w.set := set_of(tb, op.flow, op.seq);
  w.ways := v.set[tb]; w.way := lowest_way(v.set[tb]); w.addr := addr;
  w.ways[w.way].valid := true; w.ways[w.way].flow := op.flow;
  w.ways[w.way].seq := op.seq; w.ways[w.way].addr := addr;
end;

-- reserve is high for an in-order arrival of a pending flow that S4 finds at the entry reserve
procedure decide(op : op_t; var v : view_t; room : boolean; addr : addr_t; reserve : boolean;
                 var store : array [addr_t] of cell_t; var w : record_t; var r : result_t);
var
  e : entry_t; d : seq_t; q : seq_t;
  advance : boolean; self : boolean; top : boolean; probing : boolean; stored : boolean;
  k : 0..WINDOW+1; n : 0..WINDOW+2; fits : boolean;
begin
  undefine w; undefine r;
  w.valid := true; w.flow := op.flow; w.index := false; w.map := false;
  r.valid := true; r.op := op; r.code := NONE; r.run := false; r.skip := false;
  r.release := false; r.room := room; r.reserve := reserve;
  if room then r.addr := addr; endif;

  e := v.entry;
  d := distance(op.seq, e.expected);
  advance := false; self := false; top := false; probing := false; stored := false;
  fits := room & (free_ways(v.set[0]) > 0 | free_ways(v.set[1]) > 0);

  switch op.kind
  case ARRIVAL:
    if d >= MODULUS / 2 then
      r.code := LATE;
      probing := true;
    elsif v.own.found then
      r.code := DUPLICATE;
    elsif d = 0 & reserve & fits then
      -- stored in-order completion, released from the store by a run that starts at its number
      stored := true;
      if !STORED_UNINDEXED then insert_key(op, v, addr, w); endif;
      advance := true;
      self := !STORED_RUN_PAST;
      top := v.probe;
    elsif d = 0 then
      r.code := DATA;
      advance := true;
      top := v.probe;
    elsif fits then
      if d <= WINDOW then e.bitmap[d - 1] := true; endif;
      e.parked := e.parked + 1;
      insert_key(op, v, addr, w);
    else
      r.code := PARK_FULL;
    endif;

  case RELEASE:
    assert v.own.found "release of a number not parked";
    r.release := true;
    r.data := store[v.own.addr];
    w.index := true; w.insert := false; w.seq := op.seq;
    w.table := v.own.table; w.set := set_of(v.own.table, op.flow, op.seq);
    w.ways := v.set[v.own.table]; w.way := v.own.way; w.addr := v.own.addr;
    clear_slot(w.ways[w.way]);
    if RUN_BY_ONE then
      if d = 0 then
        shift(e, 1);
        e.parked := e.parked - 1;
      endif;
    endif;
    probing := true;

  case SKIP:
    if d = 0 & v.word[op.flow] then
      advance := true;
      top := v.probe;
      if v.own.found then self := true; else r.code := GAP_TIMEOUT; endif;
    endif;

  case SCAN:
    if v.word[op.flow] then
      r.skip := true; r.skip_seq := e.expected;
    endif;
  endswitch;

  -- probe of s+3, acted on only below the window
  if probing & v.probe then
    q := distance(probe_of(op.seq), e.expected);
    if q = 0 then
      if PROBE_START then advance := true; self := true; endif;
    elsif q <= WINDOW then
      e.bitmap[q - 1] := true;
    endif;
  endif;

  -- run of the successors, the probe of expected+3 on top
  if advance then
    k := trailing(e);
    if k = WINDOW & top then k := WINDOW + 1; endif;
    if self then n := k + 1; else n := k; endif;
    if RUN_BY_ONE then
      if self then
        r.first := e.expected;
        if stored then e.parked := e.parked + 1; endif;
      else
        r.first := plus(e.expected, 1);
        shift(e, 1);
        if top then e.bitmap[WINDOW - 1] := true; endif;
      endif;
    else
      if self then r.first := e.expected; else r.first := plus(e.expected, 1); endif;
      shift(e, k + 1);
      if PROBE_AFTER_MOVE & top & k < WINDOW then e.bitmap[WINDOW - 1 - k] := true; endif;
      -- a stored number was never counted as parked
      if stored then e.parked := e.parked - k; else e.parked := e.parked - n; endif;
    endif;
    if n > 0 then
      r.run := true; r.count := n;
    else
      undefine r.first;
    endif;
    if op.kind = SKIP & !self & k = 0 & e.parked > 0 then
      r.skip := true; r.skip_seq := plus(op.seq, 1);
    endif;
  endif;

  w.entry := e;
  w.word := v.word;
  if v.word[op.flow] != (e.parked > 0) then
    w.map := true;
    w.word[op.flow] := e.parked > 0;
  endif;
end;

procedure commit(var t : tables_t; w : record_t);
begin
  t.flow[w.flow] := w.entry;
  if w.index then
    t.index[w.table][w.set] := w.ways;
    if w.insert then
      t.store[w.addr].flow := w.flow;
      t.store[w.addr].seq := w.seq;
    else
      undefine t.store[w.addr];
    endif;
  endif;
  if w.map then t.waiting := w.word; endif;
end;

-- STATE QUERIES
function parked_in(var t : tables_t; f : flow_t; s : seq_t) : boolean;
begin
  for tb : table_t do
    if key_in(t.index[tb][set_of(tb, f, s)], f, s) != WAYS then return true; endif;
  endfor;
  return false;
end;

function ahead_count(var t : tables_t; f : flow_t) : 0..2*SETS*WAYS;
var n : 0..2*SETS*WAYS;
begin
  n := 0;
  for tb : table_t do
    for x : set_t do
      for w : way_t do
        if t.index[tb][x][w].valid & t.index[tb][x][w].flow = f
           & distance(t.index[tb][x][w].seq, t.flow[f].expected) < MODULUS / 2 then
          n := n + 1;
        endif;
      endfor;
    endfor;
  endfor;
  return n;
end;

-- an operation on (f, s) not yet written, or a release of it still queued
function pending(f : flow_t; s : seq_t; release_only : boolean) : boolean;
begin
  for i : 1..4 do
    if stage[i].valid & stage[i].flow = f & stage[i].seq = s
       & (stage[i].kind = RELEASE | (!release_only & stage[i].kind = ARRIVAL)) then
      return true;
    endif;
  endfor;
  if result5.valid & result5.op.flow = f & result5.op.seq = s
     & (result5.op.kind = RELEASE | (!release_only & result5.op.kind = ARRIVAL)) then
    return true;
  endif;
  if run_valid then
    if run_head.flow = f & distance(s, run_head.first) < run_head.count then return true; endif;
  endif;
  for i : 0..STORE-1 do
    if i < run_used then
      if runs[i].flow = f & distance(s, runs[i].first) < runs[i].count then return true; endif;
    endif;
  endfor;
  return false;
end;

function skip_pending(f : flow_t; s : seq_t) : boolean;
begin
  for i : 1..4 do
    if stage[i].valid & stage[i].kind = SKIP & stage[i].flow = f & stage[i].seq = s then return true; endif;
  endfor;
  if result5.valid & result5.op.kind = SKIP & result5.op.flow = f & result5.op.seq = s then return true; endif;
  if result5.valid & result5.skip & result5.op.flow = f & result5.skip_seq = s then return true; endif;
  for i : 0..SKIP_DEPTH-1 do
    if i < skip_used then
      if skips[i].flow = f & skips[i].seq = s then return true; endif;
    endif;
  endfor;
  return false;
end;

-- second-class completions of a flow still in the slice, counted from the structures that hold them
function completions(f : flow_t) : 0..2*ITEMS;
var n : 0..2*ITEMS;
begin
  n := 0;
  for i : 1..4 do
    if stage[i].valid & stage[i].kind = RELEASE & stage[i].flow = f then n := n + 1; endif;
  endfor;
  if result5.valid & result5.op.flow = f then
    if result5.op.kind = RELEASE then n := n + 1; endif;
    if result5.code = DATA & result5.second then n := n + 1; endif;
    if result5.run then n := n + result5.count; endif;
  endif;
  if result6.valid & result6.op.flow = f then
    if result6.op.kind = RELEASE then n := n + 1; endif;
    if result6.code = DATA & result6.second then n := n + 1; endif;
  endif;
  if run_valid & run_head.flow = f then n := n + run_head.count; endif;
  for j : 0..STORE-1 do
    if j < run_used then
      if runs[j].flow = f then n := n + runs[j].count; endif;
    endif;
  endfor;
  for j : 0..ORDER_DEPTH-1 do
    if j < order_used then
      if orders[j].flow = f & orders[j].code = DATA then n := n + 1; endif;
    endif;
  endfor;
  for j : 0..DATA_DEPTH-1 do
    if j < data_used then
      if data[j].flow = f then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function pipeline_empty() : boolean;
begin
  return !stage[1].valid & !stage[2].valid & !stage[3].valid & !stage[4].valid
         & !result5.valid & !result6.valid;
end;

function quiet() : boolean;
begin
  return pipeline_empty() & !run_valid & run_used = 0 & skip_used = 0;
end;

function can_offer() : boolean;
begin
  for f : flow_t do
    for i : number_t do
      if i < count_of(f) & (!arrived[f][i] | duplicates > 0) then return true; endif;
    endfor;
  endfor;
  return false;
end;

function all_arrived() : boolean;
begin
  for f : flow_t do
    for i : number_t do
      if i < count_of(f) & !arrived[f][i] then return false; endif;
    endfor;
  endfor;
  return true;
end;

-- lowest place in the flow's order of its second-class completions, ITEMS with none
function second_first(f : flow_t) : items_t;
var n : items_t;
begin
  n := ITEMS;
  for i : 1..4 do
    if stage[i].valid & stage[i].kind = RELEASE & stage[i].flow = f & stage[i].stamp < n then
      n := stage[i].stamp;
    endif;
  endfor;
  if result5.valid & result5.op.flow = f then
    if result5.op.kind = RELEASE & result5.op.stamp < n then n := result5.op.stamp; endif;
    if result5.code = DATA & result5.second & result5.stamp < n then n := result5.stamp; endif;
    if result5.run & result5.run_stamp < n then n := result5.run_stamp; endif;
  endif;
  if result6.valid & result6.op.flow = f then
    if result6.op.kind = RELEASE & result6.op.stamp < n then n := result6.op.stamp; endif;
    if result6.code = DATA & result6.second & result6.stamp < n then n := result6.stamp; endif;
  endif;
  if run_valid & run_head.flow = f & run_head.count > 0 & run_head.stamp < n then n := run_head.stamp; endif;
  for j : 0..STORE-1 do
    if j < run_used then
      if runs[j].flow = f & runs[j].stamp < n then n := runs[j].stamp; endif;
    endif;
  endfor;
  for j : 0..ORDER_DEPTH-1 do
    if j < order_used then
      if orders[j].flow = f & orders[j].code = DATA & orders[j].stamp < n then n := orders[j].stamp; endif;
    endif;
  endfor;
  for j : 0..DATA_DEPTH-1 do
    if j < data_used then
      if data[j].flow = f & data[j].stamp < n then n := data[j].stamp; endif;
    endif;
  endfor;
  return n;
end;

-- lowest and highest place of a first-class event of the flow, ITEMS and 0 with none
procedure first_places(f : flow_t; var low : items_t; var high : items_t);
begin
  low := ITEMS;
  high := 0;
  if result5.valid & result5.op.flow = f & result5.code != NONE & !result5.second then
    low := result5.stamp;
    high := result5.stamp;
  endif;
  if result6.valid & result6.op.flow = f & result6.code != NONE & !result6.second then
    if result6.stamp < low then low := result6.stamp; endif;
    if result6.stamp > high then high := result6.stamp; endif;
  endif;
  for j : 0..FIRST_DEPTH-1 do
    if j < first_used then
      if firsts[j].flow = f then
        if firsts[j].stamp < low then low := firsts[j].stamp; endif;
        if firsts[j].stamp > high then high := firsts[j].stamp; endif;
      endif;
    endif;
  endfor;
end;

-- a first-class event of the flow placed after one of its second-class completions
function first_behind(f : flow_t) : boolean;
var low : items_t; high : items_t;
begin
  first_places(f, low, high);
  return low < ITEMS & high > second_first(f);
end;

-- lowest place of a completion or a first-class event of the flow, which nothing may pass
function must_lead(f : flow_t) : items_t;
var low : items_t; high : items_t; n : items_t;
begin
  first_places(f, low, high);
  n := second_first(f);
  if low < n then return low; else return n; endif;
end;

-- a gap timeout of the flow that waits in the second class
function timeout_waiting(f : flow_t; s : seq_t) : boolean;
begin
  if result5.valid & result5.op.flow = f & result5.code = GAP_TIMEOUT & result5.second & result5.op.seq = s then
    return true;
  endif;
  if result6.valid & result6.op.flow = f & result6.code = GAP_TIMEOUT & result6.second & result6.op.seq = s then
    return true;
  endif;
  for j : 0..ORDER_DEPTH-1 do
    if j < order_used then
      if orders[j].flow = f & orders[j].code = GAP_TIMEOUT & orders[j].seq = s then return true; endif;
    endif;
  endfor;
  return false;
end;

-- PENDING TABLE
function pending_set(f : flow_t) : pset_t;
begin
  return f % PENDING_SETS;
end;

-- an op that puts a completion in the second class makes its flow pending
function adds(var r : result_t) : boolean;
begin
  return r.valid & (r.run | (r.code != NONE & r.second & (r.code = DATA | EVENTS_PEND)));
end;

-- second-class items of an op, which the positions count
function amount(var r : result_t) : 0..WINDOW+3;
var n : 0..WINDOW+3;
begin
  n := 0;
  if r.run then n := r.count; endif;
  if r.code != NONE & r.second & (r.code = DATA | POSITION_ALL | EVENTS_PEND) then n := n + 1; endif;
  return n;
end;

-- 1 to POSITION_LOW-1 ahead of left, by a compare of the low parts and two of the high parts
function live(position : position_t) : boolean;
var high : 0..POSITION_HIGH-1; low : 0..POSITION_LOW-1;
begin
  high := left / POSITION_LOW;
  low := left % POSITION_LOW;
  return (position / POSITION_LOW = high
          & (position % POSITION_LOW > low | (LIVE_AT_LEFT & position % POSITION_LOW = low)))
       | (position / POSITION_LOW = (high + 1) % POSITION_HIGH & position % POSITION_LOW < low);
end;

-- S3 lookup of set x by an op of flow g or by a tidy slot. The RAM word was read in S1 and
-- missed the writes formed in S5 since, and the write now in S5 counts for the way choice only.
procedure look_up(x : pset_t; op : boolean; g : flow_t; var l : lookup_t);
var valid : boolean; any : boolean; tag : flow_t; word : table_way_t; decided : boolean;
begin
  undefine l;
  if op then l.pending := false; l.any_hit := false; endif;
  for w : pway_t do
    undefine any; undefine tag;
    decided := false;
    for k : 2..4 do
      if !decided then
        if written[k].write[w] & written[k].set = x then
          decided := true;
          if k - 1 <= TABLE_HISTORY then
            valid := written[k].mark.valid;
            if valid then any := written[k].mark.any; tag := written[k].mark.tag; endif;
          else
            -- a write left out of the history, so the RAM word from before it counts
            word := written[k].old[w];
            valid := word.valid;
            if valid then any := word.any; tag := word.tag; valid := live(word.position); endif;
          endif;
        endif;
      endif;
    endfor;
    if !decided then
      word := table[x][w];
      valid := word.valid;
      if valid then any := word.any; tag := word.tag; valid := live(word.position); endif;
    endif;
    if op & valid then
      if any | tag = g then
        l.pending := true;
        if any then l.any_hit := true; endif;
      endif;
    endif;
    if write5.write[w] & write5.set = x then
      undefine any; undefine tag;
      valid := write5.mark.valid;
      if valid then any := write5.mark.any; tag := write5.mark.tag; endif;
    endif;
    l.live[w] := valid;
    if op then
      l.own[w] := valid & !any & tag = g;
      l.any[w] := valid & any;
    endif;
  endfor;
end;

-- S4 applies the write now in S5 to the way choice
procedure look_young(x : pset_t; op : boolean; g : flow_t; var l : lookup_t);
begin
  if (op & !CHOICE_YOUNG) | (!op & !TIDY_YOUNG) then return; endif;
  for w : pway_t do
    if write5.write[w] & write5.set = x then
      l.live[w] := write5.mark.valid;
      if op then
        l.own[w] := write5.mark.valid & !write5.mark.any & write5.mark.tag = g;
        l.any[w] := write5.mark.valid & write5.mark.any;
      endif;
    endif;
  endfor;
end;

-- own live way, else one not live, else a live ANY way, else way 0
procedure choose_way(var l : lookup_t; var way : pway_t; var any : boolean);
var found : boolean;
begin
  found := false;
  for w : pway_t do if !found & l.own[w] then found := true; way := w; endif; endfor;
  for w : pway_t do if !found & !l.live[w] then found := true; way := w; endif; endfor;
  for w : pway_t do if !found & l.any[w] then found := true; way := w; endif; endfor;
  if !found then way := 0; endif;
  any := l.live[way] & !l.own[way] & (ANY_ON_FULL | l.any[way]);
end;

function writes(var t : table_write_t) : boolean;
begin
  for w : pway_t do if t.write[w] then return true; endif; endfor;
  return false;
end;

-- S5 counts the op's items and gives an adding write the position after them
procedure table_position();
var n : 0..WINDOW+3;
begin
  n := 0;
  if result5.valid then n := amount(result5); endif;
  if writes(write5) & write5.mark.valid then
    write5.position := (added + n) % (POSITION_HIGH * POSITION_LOW);
    if POSITION_SHORT then
      write5.position := (write5.position + POSITION_HIGH * POSITION_LOW - 1) % (POSITION_HIGH * POSITION_LOW);
    endif;
  endif;
  added := (added + n) % (POSITION_HIGH * POSITION_LOW);
end;

procedure table_commit(var t : table_write_t);
var x : pset_t;
begin
  if !writes(t) then return; endif;
  x := t.set;
  if TABLE_HISTORY < 3 then t.old := table[x]; endif;
  for w : pway_t do
    if t.write[w] then
      if t.mark.valid then
        table[x][w].valid := true;
        table[x][w].any := t.mark.any;
        table[x][w].tag := t.mark.tag;
        table[x][w].position := t.position;
      else
        undefine table[x][w];
        table[x][w].valid := false;
      endif;
    endif;
  endfor;
end;

-- S4 finds an in-order arrival of a pending flow, and the store and index have room for it
function store_offer() : boolean;
var merged : view_t; fits : boolean;
begin
  if !STORE_IN_ORDER | !stage[4].valid then return false; endif;
  if stage[4].kind != ARRIVAL then return false; endif;
  if !(lookup4.pending | (CLASS_YOUNG & adds(result5) & result5.op.flow = stage[4].flow)) then return false; endif;
  merged := view[4];
  apply(record5, stage[4], merged);
  if distance(stage[4].seq, merged.entry.expected) != 0 | merged.own.found then return false; endif;
  fits := false;
  for a : addr_t do if free[a] then fits := true; endif; endfor;
  return fits & (free_ways(merged.set[0]) > 0 | free_ways(merged.set[1]) > 0);
end;

-- S0 GUARDS
function in_flight(releases : boolean) : 0..6;
var n : 0..6;
begin
  n := 0;
  for i : 1..4 do
    if stage[i].valid & (stage[i].kind = RELEASE) = releases then n := n + 1; endif;
  endfor;
  if result5.valid & (result5.op.kind = RELEASE) = releases then n := n + 1; endif;
  if result6.valid & (result6.op.kind = RELEASE) = releases then n := n + 1; endif;
  return n;
end;

function scans_in_flight() : 0..6;
var n : 0..6;
begin
  n := 0;
  for i : 1..4 do
    if stage[i].valid & stage[i].kind = SCAN then n := n + 1; endif;
  endfor;
  if result5.valid & result5.op.kind = SCAN then n := n + 1; endif;
  return n;
end;

-- every operation in flight may still push one entry into each FIFO
function order_room(extra : 0..ORDER_DEPTH) : boolean;
begin
  return order_used + in_flight(false) + in_flight(true) + extra <= ORDER_DEPTH - 1;
end;

function first_room() : boolean;
begin
  return first_used + in_flight(false) <= FIRST_DEPTH - 1;
end;

function release_ok() : boolean;
begin
  return run_valid & order_room(0) & data_used + in_flight(true) <= DATA_DEPTH - 1;
end;

function other_ok() : boolean;
begin
  return order_room(RESERVE) & first_room();
end;

-- 0 bubble, 1 release, 2 skip, 3 scan, 4 arrival
function pick(arrival : boolean; scan : boolean) : 0..4;
var skip_offer : boolean; scan_offer : boolean;
begin
  skip_offer := skip_used > 0;
  scan_offer := scan & skip_used + scans_in_flight() <= SKIP_DEPTH - 1;
  if tidy_due then return 0; endif;
  if release_ok() & !(ALTERNATE & yielded & other_ok() & (arrival | skip_offer | scan_offer)) then return 1; endif;
  if !other_ok() then return 0; endif;
  if share = 0 & skip_offer then return 2; endif;
  if share = 0 & scan_offer then return 3; endif;
  if arrival then return 4; endif;
  if skip_offer then return 2; endif;
  if scan_offer then return 3; endif;
  return 0;
end;

-- OUTPUT
function second_ready() : boolean;
begin
  if out_left > 0 then return data_used > 0; else return order_used > 0; endif;
end;

function presentable() : boolean;
begin
  return first_used > 0 | second_ready();
end;

-- Nothing passes a completion or a first-class event of its flow. Any item may pass an error
-- event that waits in the second class, so a completion may pass a gap timeout there.
procedure emit(f : flow_t; code : code_t; s : seq_t; stamp : stamp_t);
var k : seq_t;
begin
  assert stamp <= must_lead(f) "event out of its flow's order";
  if code = DATA | code = GAP_TIMEOUT then
    k := distance(s, BASE);
    assert k < count_of(f) "completion out of order or twice";
    assert !done[f][k] "completion out of order or twice";
    if code = DATA then
      for j : number_t do
        if j < k then
          assert done[f][j] | timeout_waiting(f, plus(BASE, j)) "completion out of order or twice";
        endif;
      endfor;
    endif;
    done[f][k] := true;
  endif;
end;

procedure close_up(var stamp : stamp_t; n : stamp_t);
begin
  if stamp > n then stamp := stamp - 1; endif;
end;

-- the places in the flow's order behind the item that left move up by one
procedure settle(f : flow_t; n : stamp_t);
begin
  given[f] := given[f] - 1;
  for j : 0..FIRST_DEPTH-1 do
    if j < first_used then
      if firsts[j].flow = f then close_up(firsts[j].stamp, n); endif;
    endif;
  endfor;
  for j : 0..ORDER_DEPTH-1 do
    if j < order_used then
      if orders[j].flow = f & orders[j].code != NONE then close_up(orders[j].stamp, n); endif;
    endif;
  endfor;
  for j : 0..DATA_DEPTH-1 do
    if j < data_used then
      if data[j].flow = f then close_up(data[j].stamp, n); endif;
    endif;
  endfor;
  for j : 0..STORE-1 do
    if j < run_used then
      if runs[j].flow = f then close_up(runs[j].stamp, n); endif;
    endif;
  endfor;
  if run_valid & run_head.flow = f & run_head.count > 0 then close_up(run_head.stamp, n); endif;
  for i : 1..4 do
    if stage[i].valid & stage[i].kind = RELEASE & stage[i].flow = f then close_up(stage[i].stamp, n); endif;
  endfor;
  if result5.valid & result5.op.flow = f then
    if result5.op.kind = RELEASE then close_up(result5.op.stamp, n); endif;
    if result5.code != NONE then close_up(result5.stamp, n); endif;
    if result5.run then close_up(result5.run_stamp, n); endif;
  endif;
  if result6.valid & result6.op.flow = f then
    if result6.op.kind = RELEASE then close_up(result6.op.stamp, n); endif;
    if result6.code != NONE then close_up(result6.stamp, n); endif;
  endif;
end;

-- START
startstate
begin
  for f : flow_t do
    ram.flow[f].expected := BASE;
    for i : bit_t do ram.flow[f].bitmap[i] := false; endfor;
    ram.flow[f].parked := 0;
    ram.waiting[f] := false;
    given[f] := 0;
    for i : number_t do arrived[f][i] := false; done[f][i] := false; endfor;
  endfor;
  for t : table_t do
    for x : set_t do
      for w : way_t do clear_slot(ram.index[t][x][w]); endfor;
    endfor;
  endfor;
  undefine ram.store;
  reference := ram;
  for a : addr_t do free[a] := true; endfor;
  undefine freeing; freeing.valid := false;

  for i : 1..4 do undefine stage[i]; stage[i].valid := false; stage[i].set := 0; endfor;
  undefine view;
  undefine record5; record5.valid := false;
  for i : 2..3 do undefine history[i]; history[i].valid := false; endfor;
  undefine result5; result5.valid := false;
  undefine result6; result6.valid := false;

  undefine runs; run_used := 0;
  undefine run_head; run_valid := false;
  undefine skips; skip_used := 0;
  share := 0;
  yielded := false;
  undefine firsts; first_used := 0;
  undefine orders; order_used := 0;
  undefine data; data_used := 0;
  out_left := 0; undefine out_flow;

  for x : pset_t do
    for w : pway_t do undefine table[x][w]; table[x][w].valid := false; endfor;
  endfor;
  added := POSITION_START;
  left := POSITION_START;
  removing := 0;
  undefine lookup4;
  for w : pway_t do lookup4.live[w] := false; endfor;
  undefine write5;
  for w : pway_t do write5.write[w] := false; endfor;
  for i : 2..4 do
    undefine written[i];
    for w : pway_t do written[i].write[w] := false; endfor;
  endfor;
  tidy_set := 0;
  busy_cycles := 0;
  tidy_due := false;
  for k : flow_t do recent[k] := 0; endfor;

  duplicates := DUPLICATES; idle := IDLE; stalls := STALLS; scans := SCANS;
end;

-- CYCLE
-- choice (f, i) offers completion i of flow f. With i = MAXCOUNT, f = 0 offers none and f = 1
-- offers one that waits while S0 takes something else. hold 1 raises
-- second_hold and hold 2 raises background_hold too, each only where it changes the output.
-- reserve stands for an entry FIFO at its reserve in S4, offered only where it stores an arrival.
ruleset f : flow_t; i : 0..MAXCOUNT; scan : 0..FLOWS; stall : boolean; hold : 0..2; reserve : boolean do
  rule "cycle"
    (!stall | (stalls > 0 & presentable()))
    & (hold = 0 | (!stall & second_ready() & (first_used = 0 | !FIRST_AHEAD)))
    & (hold < 2 | order_used > ORDER_DEPTH / 2)
    & (scan = FLOWS | (scans > 0 & ram.waiting[scan] & pick(i < MAXCOUNT, true) = 3))
    & (i = MAXCOUNT
       ? (f = 0 & (idle > 0 | all_arrived() | pick(true, scan < FLOWS) != 4))
         | (f = 1 & ALTERNATE & can_offer() & pick(true, scan < FLOWS) != 4 & pick(true, scan < FLOWS) != 0)
       : i < count_of(f) & (!arrived[f][i] | duplicates > 0) & pick(true, scan < FLOWS) = 4)
    & (!reserve | store_offer())
  ==>
  var
    issue : op_t; chosen : 0..4; progress : boolean; waits : boolean;
    w : record_t; r : result_t; rw : record_t; rr : result_t;
    merged : view_t; snapshot : view_t; rview : view_t;
    addr : addr_t; room : boolean; pushed : freed_t;
    push_run : boolean; new_run : run_t;
    truth : boolean; refused : boolean; second_go : boolean;
    second : boolean; look : lookup_t; next_lookup : lookup_t; next_write : table_write_t;
    way : pway_t; any : boolean; removal : 0..2;
    head : data_t; leaving : 0..FLOWS; leaving_stamp : stamp_t; completion_out : boolean; g : flow_t;
  begin
    -- START OF CYCLE
    if stage[4].valid then truth := completions(stage[4].flow) > 0; endif;
    second_go := hold = 0 | (hold = 1 & ESCAPE_FIFO & order_used > ORDER_DEPTH / 2);
    removal := 0;

    -- S0 SELECT
    waits := i = MAXCOUNT & f = 1;
    chosen := pick(i < MAXCOUNT | waits, scan < FLOWS);
    if chosen = 1 then
      yielded := waits;
    elsif chosen = 4 | (chosen != 0 & !waits) then
      yielded := false;
    endif;
    if i = MAXCOUNT & !all_arrived() & chosen = 0 & pick(true, scan < FLOWS) = 4 then
      idle := idle - 1;
    endif;
    undefine issue; issue.valid := chosen != 0;
    switch chosen
    case 1:
      issue.kind := RELEASE; issue.flow := run_head.flow; issue.seq := run_head.first;
      issue.stamp := run_head.stamp;
      run_head.first := plus(run_head.first, 1);
      run_head.count := run_head.count - 1;
      if run_head.count > 0 then run_head.stamp := run_head.stamp + 1; else undefine run_head.stamp; endif;
    case 2:
      issue.kind := SKIP; issue.flow := skips[0].flow; issue.seq := skips[0].seq;
      for j := 0 to SKIP_DEPTH - 2 do skips[j] := skips[j + 1]; endfor;
      undefine skips[SKIP_DEPTH - 1];
      skip_used := skip_used - 1;
    case 3:
      issue.kind := SCAN; issue.flow := scan; issue.seq := 0;
      scans := scans - 1;
    case 4:
      issue.kind := ARRIVAL; issue.flow := f; issue.seq := plus(BASE, i);
      if arrived[f][i] then duplicates := duplicates - 1; endif;
      arrived[f][i] := true;
    endswitch;
    if issue.valid then issue.set := pending_set(issue.flow); endif;
    -- S0 refused an arrival, judged before anything else changes
    refused := !issue.valid & !all_arrived() & pick(true, false) = 0;
    if chosen = 2 | chosen = 3 then share := 3; elsif share > 0 then share := share - 1; endif;
    if !issue.valid then undefine issue; issue.valid := false; endif;

    -- S4 YOUNGEST WRITE, DECIDE
    -- the store is read at the end of S4, before the S5 write of the same edge lands
    undefine w; w.valid := false;
    undefine r; r.valid := false;
    if stage[4].valid then
      merged := view[4];
      apply(record5, stage[4], merged);
      room := false;
      undefine addr;
      for a : addr_t do
        if !room & free[a] then room := true; addr := a; endif;
      endfor;
      -- S4 CLASS
      -- the S3 lookup, with the items of the op just ahead on the same flow, which land in S5
      g := stage[4].flow;
      second := lookup4.pending | (CLASS_YOUNG & adds(result5) & result5.op.flow = g);

      decide(stage[4], merged, room, addr, reserve & second, ram.store, w, r);
      if w.index & w.insert then free[w.addr] := false; endif;
      r.second := false;
      if r.code != NONE then
        r.stamp := given[g];
        given[g] := given[g] + 1;
        r.second := second & !(ERRORS_FIRST & r.code != DATA);
        assert !r.second | truth | recent[g] > 0 | lookup4.any_hit "event sent second class with nothing pending";
      endif;
      if r.run then
        r.run_stamp := given[g];
        given[g] := given[g] + r.count;
      endif;
      if stage[4].kind = RELEASE & !COUNT_AT_OUTPUT then removal := removal + 1; endif;

      -- S4 WAY CHOICE
      look := lookup4;
      look_young(stage[4].set, true, g, look);
      undefine next_write;
      for x : pway_t do next_write.write[x] := false; endfor;
      if adds(r) then
        choose_way(look, way, any);
        next_write.write[way] := true;
        next_write.set := stage[4].set;
        next_write.mark.valid := true;
        next_write.mark.any := any;
        next_write.mark.tag := g;
      endif;
    else
      -- S4 TIDY SLOT
      look := lookup4;
      look_young(stage[4].set, false, 0, look);
      undefine next_write;
      for x : pway_t do next_write.write[x] := !TIDY_KEEPS_LIVE | !look.live[x]; endfor;
      if writes(next_write) then
        next_write.set := stage[4].set;
        next_write.mark.valid := false;
      endif;
    endif;

    -- S3 OLDER WRITES
    if stage[3].valid then
      merged := view[3];
      if HISTORY >= 4 then apply(history[3], stage[3], merged); endif;
      if HISTORY >= 3 then apply(history[2], stage[3], merged); endif;
      apply(record5, stage[3], merged);
      view[3] := merged;
    endif;

    -- S3 PENDING LOOKUP
    -- the class also takes the items of the op two ahead on the same flow, now in S5
    if stage[3].valid then
      look_up(stage[3].set, true, stage[3].flow, next_lookup);
      if CLASS_SECOND & adds(result5) & (result5.op.flow = stage[3].flow | !CLASS_SECOND_FLOW) then
        next_lookup.pending := true;
      endif;
    else
      look_up(stage[3].set, false, 0, next_lookup);
    endif;

    -- S1 READ, on the edge that also carries the S5 write
    if stage[1].valid then
      read_view(ram, stage[1], snapshot);
    else
      stage[1].set := tidy_set;
      tidy_set := (tidy_set + 1) % PENDING_SETS;
    endif;

    -- S5 WRITE, CHECKED AGAINST THE SEQUENTIAL REFERENCE
    undefine pushed; pushed.valid := false;
    push_run := false;
    if result5.valid then
      read_view(reference, result5.op, rview);
      if result5.room then
        decide(result5.op, rview, true, result5.addr, result5.reserve, reference.store, rw, rr);
      else
        decide(result5.op, rview, false, 0, result5.reserve, reference.store, rw, rr);
      endif;
      assert rr.code = result5.code "decision differs from the reference";
      assert rr.run = result5.run & rr.skip = result5.skip & rr.release = result5.release
        "decision differs from the reference";
      if rr.run then
        assert rr.first = result5.first & rr.count = result5.count "decision differs from the reference";
      endif;
      if rr.skip then assert rr.skip_seq = result5.skip_seq "decision differs from the reference"; endif;
      if rr.release then
        assert rr.data.flow = result5.data.flow & rr.data.seq = result5.data.seq "decision differs from the reference";
      endif;
      commit(reference, rw);

      commit(ram, record5);
      if record5.index & !record5.insert then pushed.valid := true; pushed.addr := record5.addr; endif;
      if result5.code = PARK_FULL then arrived[result5.op.flow][distance(result5.op.seq, BASE)] := false; endif;
      if result5.run then
        push_run := true;
        new_run.flow := result5.op.flow; new_run.first := result5.first; new_run.count := result5.count;
        new_run.stamp := result5.run_stamp;
      endif;
      if result5.skip then
        assert skip_used < SKIP_DEPTH "skip FIFO overflow";
        skips[skip_used].flow := result5.op.flow; skips[skip_used].seq := result5.skip_seq;
        skip_used := skip_used + 1;
      endif;
    endif;

    -- PENDING TABLE WRITE
    table_position();
    table_commit(written[2]);

    -- OUTPUT STAGE
    -- the first class goes whenever it has an event, the second only when second_go allows
    progress := false;
    leaving := FLOWS;
    undefine leaving_stamp;
    completion_out := false;
    if !stall then
      if first_used > 0 & (FIRST_AHEAD | !(second_go & second_ready())) then
        emit(firsts[0].flow, firsts[0].code, firsts[0].seq, firsts[0].stamp);
        leaving := firsts[0].flow;
        leaving_stamp := firsts[0].stamp;
        for j := 0 to FIRST_DEPTH - 2 do
          if j + 1 < first_used then firsts[j] := firsts[j + 1]; endif;
        endfor;
        undefine firsts[first_used - 1];
        first_used := first_used - 1;
        progress := true;
      elsif second_go & out_left > 0 then
        if data_used > 0 then
          head := data[0];
          assert head.flow = out_flow "release data of another flow";
          emit(head.flow, DATA, head.seq, head.stamp);
          leaving := head.flow;
          leaving_stamp := head.stamp;
          completion_out := true;
          if COUNT_AT_OUTPUT then removal := removal + 1; endif;
          for j := 0 to DATA_DEPTH - 2 do data[j] := data[j + 1]; endfor;
          undefine data[DATA_DEPTH - 1];
          data_used := data_used - 1;
          out_left := out_left - 1;
          if out_left = 0 then undefine out_flow; endif;
          progress := true;
        endif;
      elsif second_go & order_used > 0 then
        if orders[0].code != NONE then
          emit(orders[0].flow, orders[0].code, orders[0].seq, orders[0].stamp);
          leaving := orders[0].flow;
          leaving_stamp := orders[0].stamp;
          completion_out := orders[0].code = DATA;
          removal := removal + 1;
        endif;
        out_left := orders[0].count;
        if out_left > 0 then out_flow := orders[0].flow; endif;
        for j := 0 to ORDER_DEPTH - 2 do
          if j + 1 < order_used then orders[j] := orders[j + 1]; endif;
        endfor;
        undefine orders[order_used - 1];
        order_used := order_used - 1;
        progress := true;
      endif;
    else
      stalls := stalls - 1;
    endif;

    -- S6 PUSH
    -- the FIFOs are written at the end of S6, so the output takes the entry a cycle later
    if result6.valid then
      if result6.code != NONE & !result6.second then
        assert first_used < FIRST_DEPTH "first-class FIFO overflow";
        firsts[first_used].flow := result6.op.flow;
        firsts[first_used].code := result6.code;
        firsts[first_used].seq := result6.op.seq;
        firsts[first_used].stamp := result6.stamp;
        first_used := first_used + 1;
      endif;
      if (result6.code != NONE & result6.second) | result6.run then
        assert order_used < ORDER_DEPTH "order FIFO overflow";
        orders[order_used].flow := result6.op.flow;
        orders[order_used].seq := result6.op.seq;
        if result6.code != NONE & result6.second then
          orders[order_used].code := result6.code;
          orders[order_used].stamp := result6.stamp;
        else
          orders[order_used].code := NONE;
        endif;
        if result6.run then orders[order_used].count := result6.count; else orders[order_used].count := 0; endif;
        order_used := order_used + 1;
      endif;
      if result6.release then
        assert data_used < DATA_DEPTH "release data FIFO overflow";
        data[data_used].flow := result6.data.flow;
        data[data_used].seq := result6.data.seq;
        data[data_used].stamp := result6.op.stamp;
        data_used := data_used + 1;
      endif;
    endif;

    -- A cycle with nothing in the pipeline, nothing issued and a ready consumer that moves
    -- nothing repeats for as long as the holds stay. With second_hold low that is a deadlock.
    -- With only second_hold high the first class must still go and S0 must still take
    -- arrivals, because other traffic can keep the level above second_limit for good.
    if !stall & !issue.valid & !tidy_due & pipeline_empty() & !progress then
      if hold = 0 then
        assert order_used = 0 & data_used = 0 & out_left = 0 & first_used = 0
               & !run_valid & run_used = 0 & skip_used = 0
               "FIFO deadlock";
      elsif hold = 1 then
        assert first_used = 0 & !refused "first class stopped";
      endif;
    endif;

    -- RELEASE SEQUENCER
    -- a run pushed at the end of S5 reaches the sequencer one cycle later
    if run_valid & run_head.count = 0 then undefine run_head; run_valid := false; endif;
    if !run_valid & run_used > 0 then
      run_head := runs[0]; run_valid := true;
      for j := 0 to STORE - 2 do runs[j] := runs[j + 1]; endfor;
      undefine runs[STORE - 1];
      run_used := run_used - 1;
    endif;
    if push_run then
      assert run_used < STORE "release FIFO overflow";
      runs[run_used] := new_run;
      run_used := run_used + 1;
    endif;

    -- FREE LIST
    if freeing.valid then free[freeing.addr] := true; endif;
    freeing := pushed;

    -- TIDY COUNT
    if TIDY_LIMIT > 0 then
      tidy_due := stage[1].valid & busy_cycles = TIDY_LIMIT - 2;
      if !stage[1].valid then
        busy_cycles := 0;
      elsif busy_cycles < TIDY_LIMIT then
        busy_cycles := busy_cycles + 1;
      endif;
    endif;

    -- ADVANCE
    written[4] := written[3];
    written[3] := written[2];
    written[2] := write5;
    write5 := next_write;
    lookup4 := next_lookup;
    left := (left + removing) % (POSITION_HIGH * POSITION_LOW);
    removing := removal;
    for k : flow_t do
      if recent[k] > 0 then recent[k] := recent[k] - 1; endif;
    endfor;
    history[3] := history[2];
    history[2] := record5;
    record5 := w;
    result6 := result5;
    if result6.valid & result6.run then undefine result6.run_stamp; endif;
    if result6.valid then undefine result6.reserve; endif;
    result5 := r;
    stage[4] := stage[3];
    if stage[3].valid then view[4] := view[3]; else undefine view[4]; endif;
    stage[3] := stage[2];
    if stage[2].valid then view[3] := view[2]; else undefine view[3]; endif;
    stage[2] := stage[1];
    if stage[1].valid then view[2] := snapshot; else undefine view[2]; endif;
    stage[1] := issue;

    if leaving < FLOWS then settle(leaving, leaving_stamp); endif;

    -- the flow's last second-class completion has left, and S3 sees it two cycles later
    if completion_out then
      if completions(leaving) = 0 then recent[leaving] := 2; endif;
    endif;
  end;
endruleset;

-- PROPERTIES
invariant "tables differ from the reference"
  forall f : flow_t do
    ram.flow[f].expected = reference.flow[f].expected
    & ram.flow[f].parked = reference.flow[f].parked
    & ram.waiting[f] = reference.waiting[f]
    & (forall b : bit_t do ram.flow[f].bitmap[b] = reference.flow[f].bitmap[b] endforall)
  endforall
  & forall t : table_t do forall x : set_t do forall w : way_t do
      ram.index[t][x][w].valid = reference.index[t][x][w].valid
      & (ram.index[t][x][w].valid ->
           ram.index[t][x][w].flow = reference.index[t][x][w].flow
           & ram.index[t][x][w].seq = reference.index[t][x][w].seq
           & ram.index[t][x][w].addr = reference.index[t][x][w].addr)
    endforall endforall endforall;

invariant "store and index disagree"
  forall t : table_t do forall x : set_t do forall w : way_t do
    ram.index[t][x][w].valid ->
      (ram.store[ram.index[t][x][w].addr].flow = ram.index[t][x][w].flow
       & ram.store[ram.index[t][x][w].addr].seq = ram.index[t][x][w].seq
       & !free[ram.index[t][x][w].addr]
       & !(freeing.valid & freeing.addr = ram.index[t][x][w].addr))
  endforall endforall endforall;

invariant "free list lost an address"
  forall a : addr_t do
    free[a] | (freeing.valid & freeing.addr = a)
    | (record5.valid & record5.index & record5.insert & record5.addr = a)
    | (exists t : table_t do exists x : set_t do exists w : way_t do
         ram.index[t][x][w].valid & ram.index[t][x][w].addr = a endexists endexists endexists)
  endforall;

invariant "flow entry disagrees with the index"
  forall f : flow_t do
    ram.flow[f].parked = ahead_count(ram, f)
    & ram.waiting[f] = (ram.flow[f].parked > 0)
    & (forall b : bit_t do
         ram.flow[f].bitmap[b] -> parked_in(ram, f, plus(ram.flow[f].expected, b + 1))
       endforall)
  endforall;

invariant "parked number in the window without its probe"
  forall f : flow_t do forall b : bit_t do
    (parked_in(ram, f, plus(ram.flow[f].expected, b + 1)) & !ram.flow[f].bitmap[b])
      -> pending(f, distance(plus(ram.flow[f].expected, b + 1), WINDOW + 1), false)
  endforall endforall;

invariant "parked completion stranded at expected"
  forall f : flow_t do
    parked_in(ram, f, ram.flow[f].expected)
      -> (pending(f, distance(ram.flow[f].expected, WINDOW + 1), false)
          | pending(f, ram.flow[f].expected, true)
          | skip_pending(f, ram.flow[f].expected))
  endforall;

invariant "parked completion behind expected without a release"
  forall t : table_t do forall x : set_t do forall w : way_t do
    (ram.index[t][x][w].valid
     & distance(ram.index[t][x][w].seq, ram.flow[ram.index[t][x][w].flow].expected) >= MODULUS / 2)
      -> pending(ram.index[t][x][w].flow, ram.index[t][x][w].seq, true)
  endforall endforall endforall;

invariant "completion lost"
  (all_arrived() & quiet() & first_used = 0 & order_used = 0 & data_used = 0 & out_left = 0)
    -> forall f : flow_t do
         ram.flow[f].parked = 0 & given[f] = 0
         & forall i : number_t do i < count_of(f) -> done[f][i] endforall
       endforall;

invariant "event sent first class behind a second-class item of its flow"
  forall f : flow_t do !first_behind(f) endforall;

invariant "second class past the position range"
  (added + POSITION_HIGH * POSITION_LOW - left) % (POSITION_HIGH * POSITION_LOW) < POSITION_LOW;

invariant "pending table live at rest"
  (quiet() & first_used = 0 & order_used = 0 & data_used = 0 & out_left = 0 & removing = 0)
    -> added = left
       & forall x : pset_t do forall w : pway_t do !(table[x][w].valid & live(table[x][w].position)) endforall endforall;
