-- RESETS is set to false by run.sh for the liveness run, because a reset
-- reaches an empty engine from every state and would satisfy it trivially.
const
  RESETS : true;
  ZERO : 2;

type
  bag_t : 0..3;
  bank_t : 0..1;
  row_t : 0..1;
  data_t : 0..2;
  pos_t : 0..1;
  entry_t : 0..1;
  count_t : 0..2;
  size_t : 0..2;

  stage_t : record
    valid : boolean;
    bag : bag_t;
    pos : pos_t;
    row : row_t;
    last : boolean;
    hit : boolean;
    data : data_t;
    old : boolean;
  end;

  entry_state : record
    busy : boolean;
    row : row_t;
    bag : bag_t;
    pos : pos_t;
    last : boolean;
    old : boolean;
  end;

  memory_t : record
    valid : boolean;
    row : row_t;
    old : boolean;
  end;

  port_t : record
    valid : boolean;
    id : entry_t;
    ok : boolean;
    data : data_t;
    old : boolean;
  end;

  return_t : record
    valid : boolean;
    id : entry_t;
    ok : boolean;
    data : data_t;
    row : row_t;
    bag : bag_t;
    pos : pos_t;
    old : boolean;
  end;

  fe_bank_t : record
    busy : boolean;
    bag : bag_t;
    last_sent : boolean;
    outstanding : count_t;
    ended : boolean;
  end;

  line_t : record
    valid : boolean;
    tag : row_t;
    data : data_t;
    old : boolean;
  end;

  phase_t : enum { IDLE, COUNTING, DRAINING };

  count_bank_t : record
    phase : phase_t;
    bag : bag_t;
  end;

var
  -- index source
  next_bag : bag_t;
  next_pos : pos_t;

  -- front-end
  e0 : stage_t;
  e1 : stage_t;
  e2 : stage_t;
  line : line_t;
  entry : array [entry_t] of entry_state;
  port : port_t;
  ret : return_t;
  fe : array [bank_t] of fe_bank_t;
  end_next : bank_t;
  error_bit : boolean;

  -- memory side
  memory : array [entry_t] of memory_t;

  -- slices, all four taken as one
  count_bank : array [bank_t] of count_bank_t;
  drain_next : bank_t;
  result_next : bag_t;

  -- reference
  size : array [bag_t] of size_t;
  row_of : array [bag_t] of array [pos_t] of row_t;
  failed : array [bag_t] of array [pos_t] of boolean;
  counted : array [bag_t] of array [pos_t] of boolean;
  closed : array [bag_t] of boolean;
  end_expected : bag_t;

function bank_of(bag : bag_t) : bank_t;
begin
  return bag % 2;
end;

procedure empty_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure forget_bag(n : bag_t);
begin
  undefine size[n];
  undefine row_of[n];
  undefine failed[n];
  undefine counted[n];
  undefine closed[n];
end;

-- slice side of one update or end
procedure deliver(is_end : boolean; bank : bank_t; bag : bag_t; pos : pos_t; data : data_t; old : boolean);
var p : phase_t;
begin
  assert !old "update from a read issued before a reset or invalidation";
  p := count_bank[bank].phase;
  if p = DRAINING then
    error "update or end for a bank that is draining";
  end;
  if p = COUNTING & count_bank[bank].bag != bag then
    error "bank written by a bag while another bag owns it";
  end;
  if closed[bag] then
    error "update or end for a bag that has already ended";
  end;

  if !is_end then
    assert data = row_of[bag][pos] "update carries the data of another row";
    assert !failed[bag][pos] "an index whose read failed was counted";
    assert !counted[bag][pos] "index counted twice";
    counted[bag][pos] := true;
    count_bank[bank].phase := COUNTING;
    count_bank[bank].bag := bag;
  else
    assert bag = end_expected "bags end out of order";
    assert size[bag] > 0 "end of a bag whose last index has not arrived";
    for q : pos_t do
      if q < size[bag] then
        assert counted[bag][q] | failed[bag][q] "index not counted at the end of its bag";
      end;
    end;
    closed[bag] := true;
    end_expected := (end_expected + 1) % 4;
    count_bank[bank].phase := DRAINING;
    count_bank[bank].bag := bag;
  end;
end;

-- marks whatever a reset or an invalidation leaves in flight
procedure mark_old();
begin
  for e : entry_t do
    if entry[e].busy then
      entry[e].old := true;
    end;
    if memory[e].valid then
      memory[e].old := true;
    end;
  end;
  if port.valid then
    port.old := true;
  end;
  if ret.valid then
    ret.old := true;
  end;
end;

procedure clear_tags();
begin
  undefine line;
  line.valid := false;
end;

procedure core_reset();
begin
  next_bag := 0;
  next_pos := 0;
  empty_stage(e0);
  empty_stage(e1);
  empty_stage(e2);
  clear_tags();
  for e : entry_t do
    undefine entry[e];
    entry[e].busy := false;
    undefine memory[e];
    memory[e].valid := false;
  end;
  undefine port;
  port.valid := false;
  undefine ret;
  ret.valid := false;
  for b : bank_t do
    undefine fe[b];
    fe[b].busy := false;
    undefine count_bank[b];
    count_bank[b].phase := IDLE;
  end;
  end_next := 0;
  error_bit := false;
  drain_next := 0;
  result_next := 0;
  for n : bag_t do
    forget_bag(n);
  end;
  end_expected := 0;
end;

startstate "power-up"
  core_reset();
endstartstate;

function hit_ready() : boolean;
begin
  return e2.valid & e2.hit;
end;

function return_ready() : boolean;
begin
  return ret.valid & ret.ok;
end;

function end_ready() : boolean;
begin
  return fe[end_next].busy & fe[end_next].last_sent & fe[end_next].outstanding = 0 & !fe[end_next].ended;
end;

-- one core_clk edge
-- offer: row of the offered index, or 2 for none
-- reply: id whose read the memory presents, or 2 for none
-- pick: winner of the update register (0 hit, 1 return, 2 end)
-- drain: the slices finish the drain they are on
ruleset offer : 0..2; last : boolean; reply : 0..2; ok : boolean; pick : 0..2; drain : boolean do
  rule "cycle"
    (offer = 2 -> !last)
    & (offer != 2 & next_pos = 1 -> last)
    & (reply = 2 -> ok)
    & (reply != 2 -> memory[reply].valid & !memory[reply].old)
    & (drain -> count_bank[drain_next].phase = DRAINING)
    & (pick = 0 -> hit_ready() | !(return_ready() | end_ready()))
    & (pick = 1 -> return_ready())
    & (pick = 2 -> end_ready())
  ==>
  var end_bank : bank_t;
  var free_found : boolean;
  var free_id : entry_t;
  var e2_go, e1_go, e0_go, accept : boolean;
  var ret_go, port_go, rready : boolean;
  var b : bank_t;
  var new_e0, new_e1, new_e2 : stage_t;
  var new_port : port_t;
  var new_ret : return_t;
  begin
    end_bank := end_next;
    cover hit_ready() & return_ready() "hit and return meet";
    cover end_ready() & pick != 2 "end waits for the update register";

    -- free miss entry, lowest first
    free_found := false;
    undefine free_id;
    for e : entry_t do
      if !free_found & !entry[e].busy then
        free_found := true;
        free_id := e;
      end;
    end;

    -- lookup pipeline
    e2_go := !e2.valid | (e2.hit & pick = 0) | (!e2.hit & free_found);
    e1_go := e1.valid & e2_go;
    e0_go := e0.valid & (!e1.valid | e1_go);
    accept := offer != 2 & (!e0.valid | e0_go)
              & (next_pos = 0 -> !fe[bank_of(next_bag)].busy);

    -- return path
    ret_go := ret.valid & (!ret.ok | pick = 1);
    port_go := port.valid & (!ret.valid | ret_go);
    rready := !port.valid | port_go;

    -- E3: update register
    if e2.valid & e2_go then
      b := bank_of(e2.bag);
      assert fe[b].busy & fe[b].bag = e2.bag "lookup for a bag that is not open";
      if e2.hit then
        deliver(false, b, e2.bag, e2.pos, e2.data, e2.old);
        cover fe[1 - b].busy & fe[1 - b].outstanding > 0 "hit while the other bag waits for a read";
      else
        assert !memory[free_id].valid "miss entry reused while its read is outstanding";
        cover exists f : entry_t do entry[f].busy & entry[f].row = e2.row end "second miss to a row in flight";
        entry[free_id].busy := true;
        entry[free_id].row := e2.row;
        entry[free_id].bag := e2.bag;
        entry[free_id].pos := e2.pos;
        entry[free_id].last := e2.last;
        entry[free_id].old := false;
        memory[free_id].valid := true;
        memory[free_id].row := e2.row;
        memory[free_id].old := false;
        fe[b].outstanding := fe[b].outstanding + 1;
      end;
      if e2.last then
        fe[b].last_sent := true;
      end;
    end;

    if ret_go then
      b := bank_of(ret.bag);
      if !entry[ret.id].busy then
        error "return for a free miss entry";
      end;
      assert fe[b].busy & fe[b].bag = ret.bag & fe[b].outstanding > 0 "return for a bag that is not waiting";
      if ret.ok then
        deliver(false, b, ret.bag, ret.pos, ret.data, ret.old);
        cover e0_go "fill dropped by a lookup";
        cover exists f : entry_t do f != ret.id & entry[f].busy & entry[f].row = ret.row end "return with a read of its row in flight";
        -- the fill is dropped when a lookup reads the bank at this edge
        if !e0_go then
          assert !ret.old "row filled from a read issued before a reset or invalidation";
          line.valid := true;
          line.tag := ret.row;
          line.data := ret.data;
          line.old := ret.old;
        end;
      else
        failed[ret.bag][ret.pos] := true;
        error_bit := true;
        cover !ret.ok "error return";
      end;
      fe[b].outstanding := fe[b].outstanding - 1;
      undefine entry[ret.id];
      entry[ret.id].busy := false;
    end;

    if pick = 2 then
      deliver(true, end_bank, fe[end_bank].bag, 0, 0, false);
      fe[end_bank].ended := true;
      end_next := 1 - end_bank;
    end;

    -- E2: tag compare registered
    if e1_go then
      new_e2 := e1;
    elsif e2_go then
      empty_stage(new_e2);
    else
      new_e2 := e2;
    end;

    -- E1: tag and data banks read, before this edge's fill
    if e0_go then
      new_e1 := e0;
      new_e1.hit := line.valid & line.tag = e0.row;
      if new_e1.hit then
        new_e1.data := line.data;
        new_e1.old := line.old;
      end;
    elsif e1_go then
      empty_stage(new_e1);
    else
      new_e1 := e1;
    end;

    -- E0: index register
    if accept then
      b := bank_of(next_bag);
      if next_pos = 0 then
        assert count_bank[b].phase = IDLE "bag opened in a bank that the slices still hold";
        fe[b].busy := true;
        fe[b].bag := next_bag;
        fe[b].last_sent := false;
        fe[b].outstanding := 0;
        fe[b].ended := false;
        size[next_bag] := 0;
        closed[next_bag] := false;
        for p : pos_t do
          failed[next_bag][p] := false;
          counted[next_bag][p] := false;
        end;
      end;
      row_of[next_bag][next_pos] := offer;
      undefine new_e0;
      new_e0.valid := true;
      new_e0.bag := next_bag;
      new_e0.pos := next_pos;
      new_e0.row := offer;
      new_e0.last := last;
      new_e0.hit := false;
      new_e0.old := false;
      if last then
        size[next_bag] := next_pos + 1;
        next_bag := (next_bag + 1) % 4;
        next_pos := 0;
      else
        next_pos := 1;
      end;
    elsif e0_go then
      empty_stage(new_e0);
    else
      new_e0 := e0;
    end;

    -- return stage: miss table read
    if port_go then
      if !entry[port.id].busy then
        error "return for a free miss entry";
      end;
      new_ret.valid := true;
      new_ret.id := port.id;
      new_ret.ok := port.ok;
      new_ret.data := port.data;
      new_ret.row := entry[port.id].row;
      new_ret.bag := entry[port.id].bag;
      new_ret.pos := entry[port.id].pos;
      new_ret.old := port.old | entry[port.id].old;
    elsif ret_go then
      undefine new_ret;
      new_ret.valid := false;
    else
      new_ret := ret;
    end;

    -- return port register
    if reply != 2 & rready then
      undefine new_port;
      new_port.valid := true;
      new_port.id := reply;
      new_port.ok := ok;
      new_port.data := ok ? memory[reply].row : ZERO;
      new_port.old := memory[reply].old;
      undefine memory[reply];
      memory[reply].valid := false;
    elsif port_go then
      undefine new_port;
      new_port.valid := false;
    else
      new_port := port;
    end;

    e0 := new_e0;
    e1 := new_e1;
    e2 := new_e2;
    port := new_port;
    ret := new_ret;

    -- slices finish a drain and the top pulses bank_free
    if drain then
      b := drain_next;
      assert count_bank[b].bag = result_next "bags returned out of order";
      if !fe[b].busy | !fe[b].ended then
        error "bank_free for a bank that has not ended";
      end;
      result_next := (result_next + 1) % 4;
      forget_bag(fe[b].bag);
      undefine fe[b];
      fe[b].busy := false;
      undefine count_bank[b];
      count_bank[b].phase := IDLE;
      drain_next := 1 - b;
    end;
  end;
end;

-- stopped and idle
rule "invalidate"
  (forall b : bank_t do !fe[b].busy end)
  & (forall e : entry_t do !entry[e].busy end)
==>
begin
  assert !e0.valid & !e1.valid & !e2.valid "invalidate with a lookup in the pipeline";
  cover line.valid "invalidate of a filled line";
  mark_old();
  clear_tags();
end;

rule "core reset"
  RESETS
==>
begin
  mark_old();
  core_reset();
end;

liveness "every open bag ends and is freed"
  forall b : bank_t do !fe[b].busy end;
