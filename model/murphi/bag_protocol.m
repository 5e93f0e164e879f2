-- RESETS is set to false by run.sh for the liveness run, because a reset
-- reaches an empty engine from every state and would satisfy it trivially.
const
  QUEUE : 2;
  RESETS : true;

type
  bag_t : 0..3;
  bank_t : 0..1;
  row_t : 0..1;
  pos_t : 0..1;
  entry_t : 0..1;
  slice_t : 0..1;
  count_t : 0..2;
  size_t : 0..2;
  depth_t : 0..QUEUE;

  index_t : record
    valid : boolean;
    bag : bag_t;
    pos : pos_t;
    row : row_t;
  end;

  lookup_t : record
    valid : boolean;
    hit : boolean;
    bag : bag_t;
    pos : pos_t;
    row : row_t;
    data : row_t;
    stale : boolean;
  end;

  entry_state : record
    busy : boolean;
    row : row_t;
    bag : bag_t;
    pos : pos_t;
  end;

  request_t : record
    valid : boolean;
    row : row_t;
    stale : boolean;
  end;

  reply_t : record
    valid : boolean;
    ok : boolean;
    data : row_t;
    stale : boolean;
  end;

  fe_bank_t : record
    busy : boolean;
    bag : bag_t;
    last_in : boolean;
    pending : count_t;
    outstanding : count_t;
    ended : boolean;
  end;

  kind_t : enum { UPD, FIN };

  bus_t : record
    kind : kind_t;
    bank : bank_t;
    bag : bag_t;
    pos : pos_t;
    data : row_t;
    stale : boolean;
  end;

  queue_t : record
    count : depth_t;
    slot : array [0..QUEUE-1] of bus_t;
  end;

  phase_t : enum { IDLE, COUNTING, DRAINING };

  count_bank_t : record
    phase : phase_t;
    bag : bag_t;
  end;

  slice_state : record
    queue : queue_t;
    bank : array [bank_t] of count_bank_t;
    drain_next : bank_t;
    result_next : bag_t;
    counted : array [bag_t] of array [pos_t] of boolean;
    closed : array [bag_t] of boolean;
  end;

  line_t : record
    valid : boolean;
    tag : row_t;
    data : row_t;
    stale : boolean;
  end;

var
  -- index source
  next_bag : bag_t;
  next_pos : pos_t;

  -- front-end
  fe : array [bank_t] of fe_bank_t;
  end_next : bank_t;
  line : line_t;
  error_bit : boolean;
  index_reg : index_t;
  lookup_reg : lookup_t;
  entry : array [entry_t] of entry_state;

  -- memory side, one channel per id
  request : array [entry_t] of request_t;
  reply : array [entry_t] of reply_t;

  -- slices and top
  slice : array [slice_t] of slice_state;
  drained : array [slice_t] of array [bank_t] of boolean;
  latched : array [slice_t] of array [bank_t] of boolean;
  bank_free : array [bank_t] of boolean;

  -- reference
  size : array [bag_t] of size_t;
  row_of : array [bag_t] of array [pos_t] of row_t;
  failed : array [bag_t] of array [pos_t] of boolean;
  end_expected : bag_t;

function bank_of(bag : bag_t) : bank_t;
begin
  return bag % 2;
end;

function bus_room() : boolean;
begin
  return forall s : slice_t do slice[s].queue.count < QUEUE end;
end;

procedure push(kind : kind_t; bank : bank_t; bag : bag_t; pos : pos_t; data : row_t; stale : boolean);
var m : bus_t;
begin
  undefine m;
  m.kind := kind;
  m.bank := bank;
  m.bag := bag;
  m.stale := stale;
  if kind = UPD then
    m.pos := pos;
    m.data := data;
  end;
  for s : slice_t do
    assert slice[s].queue.count < QUEUE "bus queue overflow";
    slice[s].queue.slot[slice[s].queue.count] := m;
    slice[s].queue.count := slice[s].queue.count + 1;
  end;
end;

procedure pop(s : slice_t);
begin
  for i := 0 to QUEUE - 2 do
    slice[s].queue.slot[i] := slice[s].queue.slot[i + 1];
  end;
  undefine slice[s].queue.slot[QUEUE - 1];
  slice[s].queue.count := slice[s].queue.count - 1;
end;

procedure close_fe_bank(b : bank_t);
begin
  undefine fe[b];
  fe[b].busy := false;
end;

procedure forget_bag(n : bag_t);
begin
  undefine size[n];
  undefine row_of[n];
  undefine failed[n];
  for s : slice_t do
    undefine slice[s].counted[n];
    undefine slice[s].closed[n];
  end;
end;

-- marks whatever a reset fails to clear
procedure stale_all();
begin
  for e : entry_t do
    if request[e].valid then
      request[e].stale := true;
    end;
    if reply[e].valid then
      reply[e].stale := true;
    end;
  end;
end;

procedure memory_reset();
begin
  for e : entry_t do
    undefine request[e];
    request[e].valid := false;
    undefine reply[e];
    reply[e].valid := false;
  end;
end;

procedure core_reset();
begin
  next_bag := 0;
  next_pos := 0;
  for b : bank_t do
    close_fe_bank(b);
    bank_free[b] := false;
  end;
  end_next := 0;
  undefine line;
  line.valid := false;
  error_bit := false;
  undefine index_reg;
  index_reg.valid := false;
  undefine lookup_reg;
  lookup_reg.valid := false;
  for e : entry_t do
    undefine entry[e];
    entry[e].busy := false;
  end;
  for s : slice_t do
    undefine slice[s];
    slice[s].queue.count := 0;
    for b : bank_t do
      slice[s].bank[b].phase := IDLE;
      drained[s][b] := false;
      latched[s][b] := false;
    end;
    slice[s].drain_next := 0;
    slice[s].result_next := 0;
  end;
  for n : bag_t do
    forget_bag(n);
  end;
  end_expected := 0;
end;

startstate "power-up"
  core_reset();
  memory_reset();
endstartstate;

-- index stream
ruleset row : row_t; last : boolean do
  rule "index"
    !index_reg.valid
    & (next_pos = 1 -> last)
    & (next_pos = 0 -> !fe[bank_of(next_bag)].busy)
  ==>
  var b : bank_t;
  begin
    b := bank_of(next_bag);
    if next_pos = 0 then
      for s : slice_t do
        assert slice[s].bank[b].phase = IDLE "bag opened in a bank that a slice still holds";
        assert !drained[s][b] & !latched[s][b] "bag opened before its bank was released";
      end;
      assert !bank_free[b] "bag opened with a bank_free pulse pending";
      fe[b].busy := true;
      fe[b].bag := next_bag;
      fe[b].last_in := false;
      fe[b].pending := 0;
      fe[b].outstanding := 0;
      fe[b].ended := false;
      size[next_bag] := 0;
      for p : pos_t do
        failed[next_bag][p] := false;
        for s : slice_t do
          slice[s].counted[next_bag][p] := false;
        end;
      end;
      for s : slice_t do
        slice[s].closed[next_bag] := false;
      end;
    end;

    row_of[next_bag][next_pos] := row;
    fe[b].pending := fe[b].pending + 1;
    index_reg.valid := true;
    index_reg.bag := next_bag;
    index_reg.pos := next_pos;
    index_reg.row := row;

    if last then
      fe[b].last_in := true;
      size[next_bag] := next_pos + 1;
      next_bag := (next_bag + 1) % 4;
      next_pos := 0;
    else
      next_pos := 1;
    end;
  end;
end;

-- tag read
rule "lookup"
  index_reg.valid & !lookup_reg.valid
==>
begin
  lookup_reg.valid := true;
  lookup_reg.hit := line.valid & line.tag = index_reg.row;
  lookup_reg.bag := index_reg.bag;
  lookup_reg.pos := index_reg.pos;
  lookup_reg.row := index_reg.row;
  lookup_reg.stale := false;
  if lookup_reg.hit then
    lookup_reg.data := line.data;
    lookup_reg.stale := line.stale;
  end;
  undefine index_reg;
  index_reg.valid := false;
end;

rule "hit"
  lookup_reg.valid & lookup_reg.hit & bus_room()
==>
var b : bank_t;
begin
  b := bank_of(lookup_reg.bag);
  assert fe[b].busy & fe[b].bag = lookup_reg.bag "hit for a bag that is not open";
  push(UPD, b, lookup_reg.bag, lookup_reg.pos, lookup_reg.data, lookup_reg.stale);
  fe[b].pending := fe[b].pending - 1;
  undefine lookup_reg;
  lookup_reg.valid := false;
end;

ruleset e : entry_t do
  rule "miss"
    lookup_reg.valid & !lookup_reg.hit & !entry[e].busy
  ==>
  var b : bank_t;
  begin
    b := bank_of(lookup_reg.bag);
    assert !request[e].valid & !reply[e].valid "miss entry reused while its read is outstanding";
    cover exists f : entry_t do entry[f].busy & entry[f].row = lookup_reg.row end "second miss to a row in flight";
    entry[e].busy := true;
    entry[e].row := lookup_reg.row;
    entry[e].bag := lookup_reg.bag;
    entry[e].pos := lookup_reg.pos;
    request[e].valid := true;
    request[e].row := lookup_reg.row;
    request[e].stale := false;
    fe[b].pending := fe[b].pending - 1;
    fe[b].outstanding := fe[b].outstanding + 1;
    undefine lookup_reg;
    lookup_reg.valid := false;
  end;
end;

-- memory answers in any order
ruleset e : entry_t; ok : boolean do
  rule "memory"
    request[e].valid & !reply[e].valid
  ==>
  begin
    reply[e].valid := true;
    reply[e].ok := ok;
    reply[e].stale := request[e].stale;
    if ok then
      reply[e].data := request[e].row;
    end;
    undefine request[e];
    request[e].valid := false;
  end;
end;

ruleset e : entry_t; fill : boolean do
  rule "return"
    reply[e].valid & (reply[e].ok -> bus_room()) & (!reply[e].ok -> fill)
  ==>
  var b : bank_t;
  begin
    if !entry[e].busy then
      error "return for a free miss entry";
    end;
    b := bank_of(entry[e].bag);
    assert fe[b].busy & fe[b].bag = entry[e].bag & fe[b].outstanding > 0 "return for a bag that is not waiting";
    if reply[e].ok then
      push(UPD, b, entry[e].bag, entry[e].pos, reply[e].data, reply[e].stale);
      cover exists f : entry_t do f != e & entry[f].busy end "return with another read outstanding";
      cover !fill "fill dropped";
      -- fill = false stands for a fill dropped by a lookup of its bank
      if fill then
        line.valid := true;
        line.tag := entry[e].row;
        line.data := reply[e].data;
        line.stale := reply[e].stale;
      end;
    else
      failed[entry[e].bag][entry[e].pos] := true;
      error_bit := true;
      cover !reply[e].ok "error return";
    end;
    fe[b].outstanding := fe[b].outstanding - 1;
    undefine entry[e];
    entry[e].busy := false;
    undefine reply[e];
    reply[e].valid := false;
  end;
end;

ruleset b : bank_t do
  rule "end"
    fe[b].busy & fe[b].last_in & fe[b].pending = 0 & fe[b].outstanding = 0
    & !fe[b].ended & end_next = b & bus_room()
  ==>
  begin
    assert fe[b].bag = end_expected "bags end out of order";
    push(FIN, b, fe[b].bag, 0, 0, false);
    fe[b].ended := true;
    end_next := 1 - b;
    end_expected := (end_expected + 1) % 4;
  end;
end;

-- count side
ruleset s : slice_t do
  rule "slice takes a message"
    slice[s].queue.count > 0
  ==>
  var m : bus_t;
  var p : phase_t;
  begin
    m := slice[s].queue.slot[0];
    pop(s);
    assert !m.stale "message from before a reset reached a slice";
    p := slice[s].bank[m.bank].phase;
    if p = DRAINING then
      error "message for a bank that is draining";
    end;
    if p = COUNTING & slice[s].bank[m.bank].bag != m.bag then
      error "bank written by a bag while another bag owns it";
    end;
    if slice[s].closed[m.bag] then
      error "message for a bag that has already ended";
    end;

    if m.kind = UPD then
      assert m.data = row_of[m.bag][m.pos] "update carries the data of another row";
      assert !failed[m.bag][m.pos] "an index whose read failed was counted";
      assert !slice[s].counted[m.bag][m.pos] "index counted twice";
      slice[s].counted[m.bag][m.pos] := true;
      slice[s].bank[m.bank].phase := COUNTING;
      slice[s].bank[m.bank].bag := m.bag;
    else
      assert size[m.bag] > 0 "end of a bag whose last index has not arrived";
      cover p = IDLE "end of a bag that counted nothing";
      for q : pos_t do
        if q < size[m.bag] then
          assert slice[s].counted[m.bag][q] | failed[m.bag][q] "index not counted at the end of its bag";
        end;
      end;
      slice[s].closed[m.bag] := true;
      slice[s].bank[m.bank].phase := DRAINING;
      slice[s].bank[m.bank].bag := m.bag;
    end;
  end;

  rule "drain done"
    slice[s].bank[slice[s].drain_next].phase = DRAINING
  ==>
  var b : bank_t;
  begin
    b := slice[s].drain_next;
    assert slice[s].bank[b].bag = slice[s].result_next "bags returned out of order";
    if drained[s][b] then
      error "second drain done before the first was latched";
    end;
    drained[s][b] := true;
    slice[s].result_next := (slice[s].result_next + 1) % 4;
    undefine slice[s].bank[b].bag;
    slice[s].bank[b].phase := IDLE;
    slice[s].drain_next := 1 - b;
  end;

  ruleset b : bank_t do
    rule "top latches drain done"
      drained[s][b]
    ==>
    begin
      if latched[s][b] then
        error "drain done for a bank already latched";
      end;
      latched[s][b] := true;
      drained[s][b] := false;
    end;
  end;
end;

ruleset b : bank_t do
  rule "top sends bank_free"
    forall s : slice_t do latched[s][b] end
  ==>
  begin
    if bank_free[b] then
      error "bank_free while the last pulse is pending";
    end;
    for s : slice_t do
      latched[s][b] := false;
    end;
    bank_free[b] := true;
  end;

  rule "front-end takes bank_free"
    bank_free[b]
  ==>
  begin
    if !fe[b].busy | !fe[b].ended then
      error "bank_free for a bank that has not ended";
    end;
    forget_bag(fe[b].bag);
    close_fe_bank(b);
    bank_free[b] := false;
  end;
end;

-- stopped and idle
rule "invalidate"
  (forall b : bank_t do !fe[b].busy end)
  & (forall e : entry_t do !entry[e].busy end)
==>
begin
  for e : entry_t do
    assert !request[e].valid & !reply[e].valid "invalidate with a read in flight";
  end;
  undefine line;
  line.valid := false;
end;

rule "core reset"
  RESETS
==>
begin
  stale_all();
  core_reset();
  memory_reset();
end;

cover "third bag held"
  next_pos = 0 & fe[0].busy & fe[1].busy & !index_reg.valid;

cover "younger bag held behind an older miss"
  fe[end_next].busy & fe[end_next].outstanding > 0
  & fe[1 - end_next].busy & fe[1 - end_next].last_in & fe[1 - end_next].pending = 0
  & fe[1 - end_next].outstanding = 0 & !fe[1 - end_next].ended;

invariant "outstanding matches the miss table"
  forall b : bank_t do
    fe[b].busy ->
      fe[b].outstanding = (exists e : entry_t do entry[e].busy & entry[e].bag = fe[b].bag end ? 1 : 0)
        + (forall e : entry_t do entry[e].busy & entry[e].bag = fe[b].bag end ? 1 : 0)
  end;

liveness "every open bag ends and is freed"
  forall b : bank_t do !fe[b].busy end;
