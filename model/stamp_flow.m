-- flim_engine stamp flow messages

const
  LANES: 2;
  BANKS: 2;
  DEPTH: 2;
  PIPE: 2;
  SLOTS: 2;
  FRAME_BEATS: 3;
  STAMPS: (FRAME_BEATS + 1) * LANES;

  -- 0 as designed; 1 raises the pass request when the frame-end beat enters
  -- the ingress and drains only the queues and pipelines
  VARIANT: 0;

type
  lane_t: 0..LANES - 1;
  bank_t: 0..BANKS - 1;
  slot_t: 0..SLOTS - 1;
  slot_fill_t: 0..SLOTS;
  depth_t: 0..DEPTH - 1;
  depth_fill_t: 0..DEPTH;
  pipe_t: 0..PIPE - 1;
  pipe_fill_t: 0..PIPE;
  stamp_count_t: 0..STAMPS;
  tag_t: 0..1;

  stamp_t: record
    valid: boolean;
    bank: bank_t;
    tag: tag_t;
  end;

  beat_t: record
    valid: boolean;
    lane: array [lane_t] of stamp_t;
    frame_start: boolean;
    frame_end: boolean;
  end;

  binned_t: record
    valid: boolean;
    lane: array [lane_t] of stamp_t;
    frame_end: boolean;
  end;

  engine_t: enum { ENGINE_IDLE, ENGINE_DRAIN, ENGINE_READ };

var
  -- TDC array
  source_ready: boolean;
  source_beats: 0..FRAME_BEATS - 1;

  -- Messages in flight
  beat_message: beat_t;
  ready_message_full: boolean;
  ready_message: boolean;
  enqueue_message: array [bank_t] of array [lane_t] of stamp_t;
  frame_end_message: boolean;
  pass_end_message: boolean;

  -- Ingress
  frame_open: boolean;
  frame_tag: tag_t;
  pass_pending: boolean;
  start_held: boolean;
  ready_level: boolean;
  slot: array [slot_t] of binned_t;
  slot_fill: slot_fill_t;

  -- Crossbar
  held: binned_t;
  occupancy: array [bank_t] of depth_fill_t;

  -- Queues and pipelines
  queue: array [bank_t] of array [depth_t] of stamp_t;
  queue_fill: array [bank_t] of depth_fill_t;
  pipe: array [bank_t] of array [pipe_t] of stamp_t;
  pipe_fill: array [bank_t] of pipe_fill_t;

  -- Histograms and the frame-end pass
  expected: array [bank_t] of stamp_count_t;
  written: array [bank_t] of stamp_count_t;
  bank_read: array [bank_t] of boolean;
  engine: engine_t;
  engine_bank: bank_t;

procedure clear_stamp(var stamp: stamp_t);
begin
  stamp.valid := false;
  undefine stamp.bank;
  undefine stamp.tag;
end;

procedure clear_binned(var beat: binned_t);
begin
  beat.valid := false;
  for lane: lane_t do
    clear_stamp(beat.lane[lane]);
  end;
  undefine beat.frame_end;
end;

procedure clear_beat(var beat: beat_t);
begin
  beat.valid := false;
  for lane: lane_t do
    clear_stamp(beat.lane[lane]);
  end;
  undefine beat.frame_start;
  undefine beat.frame_end;
end;

-- stamp_ready is a register, so every change is a message to the source
procedure update_ready();
var
  level: boolean;
begin
  level := slot_fill < SLOTS & !pass_pending;
  if level != ready_level then
    ready_level := level;
    ready_message_full := true;
    ready_message := level;
  end;
end;

function held_empty(): boolean;
begin
  return forall lane: lane_t do !held.lane[lane].valid end;
end;

function drained(): boolean;
var
  empty: boolean;
begin
  empty := forall bank: bank_t do
    queue_fill[bank] = 0 & pipe_fill[bank] = 0
    & forall lane: lane_t do !enqueue_message[bank][lane].valid end
  end;
  if VARIANT = 1 then
    return empty;
  end;
  return empty & slot_fill = 0 & !held.valid;
end;

function in_flight(bank: bank_t): stamp_count_t;
var
  count: stamp_count_t;
begin
  count := 0;
  for lane: lane_t do
    for index: slot_t do
      if index < slot_fill & slot[index].lane[lane].valid
         & slot[index].lane[lane].bank = bank then
        count := count + 1;
      end;
    end;
    if held.valid & held.lane[lane].valid & held.lane[lane].bank = bank then
      count := count + 1;
    end;
    if enqueue_message[bank][lane].valid then
      count := count + 1;
    end;
  end;
  return count + queue_fill[bank] + pipe_fill[bank];
end;

startstate "after the histogram clear"
begin
  source_ready := true;
  source_beats := 0;
  clear_beat(beat_message);
  ready_message_full := false;
  undefine ready_message;
  for bank: bank_t do
    for lane: lane_t do
      clear_stamp(enqueue_message[bank][lane]);
    end;
    for index: depth_t do
      clear_stamp(queue[bank][index]);
    end;
    for index: pipe_t do
      clear_stamp(pipe[bank][index]);
    end;
    queue_fill[bank] := 0;
    pipe_fill[bank] := 0;
    occupancy[bank] := 0;
    expected[bank] := 0;
    written[bank] := 0;
    bank_read[bank] := false;
  end;
  frame_end_message := false;
  pass_end_message := false;
  frame_open := false;
  frame_tag := 0;
  pass_pending := false;
  start_held := false;
  ready_level := true;
  for index: slot_t do
    clear_binned(slot[index]);
  end;
  slot_fill := 0;
  clear_binned(held);
  engine := ENGINE_IDLE;
  undefine engine_bank;
end;

-- Beat from the TDC array; the last beat of a source frame carries an end
ruleset valid0: boolean; bank0: bank_t; valid1: boolean; bank1: bank_t;
        frame_start: boolean; frame_end: boolean do
  rule "send beat"
    source_ready & !beat_message.valid & !ready_message_full
    & (valid0 | bank0 = 0) & (valid1 | bank1 = 0)
    & (frame_end | source_beats < FRAME_BEATS - 1)
  ==>
  begin
    beat_message.valid := true;
    beat_message.lane[0].valid := valid0;
    beat_message.lane[1].valid := valid1;
    if valid0 then
      beat_message.lane[0].bank := bank0;
    end;
    if valid1 then
      beat_message.lane[1].bank := bank1;
    end;
    beat_message.frame_start := frame_start;
    beat_message.frame_end := frame_end;
    if frame_end then
      source_beats := 0;
    else
      source_beats := source_beats + 1;
    end;
  end;
end;

rule "receive ready"
  ready_message_full
==>
begin
  source_ready := ready_message;
  ready_message_full := false;
  undefine ready_message;
end;

-- Ingress: markers, binning, input register and skid
rule "receive beat"
  beat_message.valid
==>
var
  ends: boolean;
  entry: binned_t;
  has_stamp: boolean;
begin
  if slot_fill = SLOTS | pass_pending then
    error "beat arrived while stamp_ready was low";
  end;

  -- End first, then start
  ends := beat_message.frame_end & frame_open;
  if beat_message.frame_start & !ends & !frame_open then
    frame_open := true;
  end;

  -- Bin the stamps of an open frame, discard the others
  clear_binned(entry);
  has_stamp := false;
  if frame_open then
    for lane: lane_t do
      if beat_message.lane[lane].valid then
        entry.lane[lane].valid := true;
        entry.lane[lane].bank := beat_message.lane[lane].bank;
        entry.lane[lane].tag := frame_tag;
        expected[beat_message.lane[lane].bank] := expected[beat_message.lane[lane].bank] + 1;
        has_stamp := true;
      end;
    end;
  end;

  if ends then
    frame_open := false;
    pass_pending := true;
    start_held := beat_message.frame_start;
    if VARIANT = 1 then
      if frame_end_message | engine != ENGINE_IDLE then
        error "frame end while a pass was pending";
      end;
      frame_end_message := true;
    end;
  end;
  if has_stamp | ends then
    entry.valid := true;
    entry.frame_end := ends;
    slot[slot_fill] := entry;
    slot_fill := slot_fill + 1;
  end;
  clear_beat(beat_message);
  update_ready();
end;

rule "load crossbar"
  slot_fill > 0 & !held.valid
==>
begin
  held := slot[0];
  for index: slot_t do
    if index + 1 < slot_fill then
      slot[index] := slot[index + 1];
    end;
  end;
  slot_fill := slot_fill - 1;
  clear_binned(slot[slot_fill]);
  update_ready();
end;

-- Crossbar grant, never past the occupancy copy
ruleset lane: lane_t do
  rule "grant"
    held.valid & held.lane[lane].valid
    & occupancy[held.lane[lane].bank] < DEPTH
    & !enqueue_message[held.lane[lane].bank][lane].valid
  ==>
  var
    bank: bank_t;
  begin
    bank := held.lane[lane].bank;
    occupancy[bank] := occupancy[bank] + 1;
    enqueue_message[bank][lane] := held.lane[lane];
    clear_stamp(held.lane[lane]);
  end;
end;

rule "release beat"
  held.valid & held_empty()
==>
begin
  if held.frame_end & VARIANT = 0 then
    if frame_end_message | engine != ENGINE_IDLE then
      error "frame end while a pass was pending";
    end;
    frame_end_message := true;
  end;
  clear_binned(held);
end;

-- Conflict queues
ruleset bank: bank_t; lane: lane_t do
  rule "enqueue"
    enqueue_message[bank][lane].valid
  ==>
  begin
    if queue_fill[bank] = DEPTH then
      error "enqueue into a full queue";
    end;
    queue[bank][queue_fill[bank]] := enqueue_message[bank][lane];
    queue_fill[bank] := queue_fill[bank] + 1;
    clear_stamp(enqueue_message[bank][lane]);
  end;
end;

ruleset bank: bank_t do
  rule "dequeue"
    queue_fill[bank] > 0 & pipe_fill[bank] < PIPE
  ==>
  begin
    pipe[bank][pipe_fill[bank]] := queue[bank][0];
    pipe_fill[bank] := pipe_fill[bank] + 1;
    for index: depth_t do
      if index + 1 < queue_fill[bank] then
        queue[bank][index] := queue[bank][index + 1];
      end;
    end;
    queue_fill[bank] := queue_fill[bank] - 1;
    clear_stamp(queue[bank][queue_fill[bank]]);
    occupancy[bank] := occupancy[bank] - 1;
  end;
end;

ruleset bank: bank_t do
  rule "write bin"
    pipe_fill[bank] > 0
  ==>
  begin
    if pipe[bank][0].tag != frame_tag then
      error "stamp written after the pass of its frame ended";
    end;
    if engine = ENGINE_READ & bank_read[bank] then
      error "stamp written after the pass read its bank";
    end;
    written[bank] := written[bank] + 1;
    for index: pipe_t do
      if index + 1 < pipe_fill[bank] then
        pipe[bank][index] := pipe[bank][index + 1];
      end;
    end;
    pipe_fill[bank] := pipe_fill[bank] - 1;
    clear_stamp(pipe[bank][pipe_fill[bank]]);
  end;
end;

-- Lifetime engine
rule "receive frame end"
  frame_end_message
==>
begin
  if engine != ENGINE_IDLE then
    error "frame end during a pass";
  end;
  frame_end_message := false;
  engine := ENGINE_DRAIN;
end;

rule "pass start"
  engine = ENGINE_DRAIN & drained()
==>
begin
  engine := ENGINE_READ;
  engine_bank := 0;
end;

rule "read and clear bank"
  engine = ENGINE_READ
==>
begin
  if written[engine_bank] != expected[engine_bank] then
    error "pass read a bank before every stamp of the frame was written";
  end;
  bank_read[engine_bank] := true;
  if engine_bank = BANKS - 1 then
    if pass_end_message then
      error "pass end while the previous one is unread";
    end;
    pass_end_message := true;
    engine := ENGINE_IDLE;
    undefine engine_bank;
  else
    engine_bank := engine_bank + 1;
  end;
end;

rule "receive pass end"
  pass_end_message
==>
begin
  if !pass_pending then
    error "pass end without a frame end";
  end;
  pass_end_message := false;
  pass_pending := false;
  frame_tag := 1 - frame_tag;
  for bank: bank_t do
    expected[bank] := 0;
    written[bank] := 0;
    bank_read[bank] := false;
  end;
  if start_held then
    frame_open := true;
  end;
  start_held := false;
  update_ready();
end;

invariant "every stamp has exactly one owner"
  forall bank: bank_t do
    expected[bank] = in_flight(bank) + written[bank]
  end;

invariant "occupancy copy is exact"
  forall bank: bank_t do
    occupancy[bank] = queue_fill[bank]
      + (exists lane: lane_t do enqueue_message[bank][lane].valid end ? 1 : 0)
      + (enqueue_message[bank][0].valid & enqueue_message[bank][1].valid ? 1 : 0)
  end;
