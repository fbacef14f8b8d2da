-- flim_engine bank pipeline, cycle by cycle

const
  DEPTH: 2;
  LANES: 2;
  COUNT_MAX: 3;

  -- 1 adds the memory test of release 1.1, 0 leaves it out
  MEM_TEST: 1;

  -- 0 as designed, 1 compares bin addresses, 2 starts the pass before the
  -- last wr_q write, 3 has no hist2, 4 has no gap at an element start,
  -- 5 issues each test read one cycle after the clear of its word,
  -- 6 forwards test clears to test reads, 7 starts the test on an empty
  -- queue without the second check
  VARIANT: 0;

type
  count_t: 0..COUNT_MAX;
  -- Both word addresses and both halves are interchangeable, so they are
  -- scalarsets and the checker folds mirrored states together
  word_addr_t: scalarset(2);
  half_t: scalarset(2);
  slot_t: 0..DEPTH - 1;
  fill_t: 0..DEPTH;

  word_t: array [half_t] of count_t;
  counts_t: array [word_addr_t] of word_t;

  bin_t: record
    word: word_addr_t;
    half: half_t;
  end;

  stage_t: record
    valid: boolean;
    bin: bin_t;
  end;

  written_t: record
    valid: boolean;
    bin: bin_t;
    data: word_t;
  end;

  read_t: record
    valid: boolean;
    garbage: boolean;
    data: word_t;
  end;

  phase_t: enum { COUNTING, DRAINING, PASS_READ, PASS_CLEAR, TESTING };

  element_t: 0..5;

  test_read_t: record
    valid: boolean;
    word: word_addr_t;
    value: 0..1;
    solid: boolean;
    element: element_t;
  end;

  test_write_t: record
    valid: boolean;
    word: word_addr_t;
    data: word_t;
    element: element_t;
  end;

var
  mem: array [word_addr_t] of word_t;
  queue: array [slot_t] of bin_t;
  fill: fill_t;
  read_stage: stage_t;
  modify_stage: stage_t;
  sram_out: read_t;
  rd_q: read_t;
  wr_q: written_t;
  hist1: written_t;
  hist2: written_t;

  granted: counts_t;
  written: counts_t;
  -- Stamps in flight that will find their count saturated
  lost_pending: 0..DEPTH + 3;

  phase: phase_t;
  pass_word: word_addr_t;
  pass_done: array [word_addr_t] of boolean;

  -- Memory test sequencer. test_first is the even word of the alternating
  -- background, test_start the word on which the element started.
  test_first: word_addr_t;
  test_start: word_addr_t;
  test_address: word_addr_t;
  test_element: element_t;
  test_solid: boolean;
  test_gap: boolean;
  test_issue_done: boolean;
  test_late: test_read_t;
  test_read1: test_read_t;
  test_read2: test_read_t;

  -- Write stage loaded by a test clear, and its history for variant 6
  test_write: test_write_t;
  test_hist1: test_write_t;
  test_hist2: test_write_t;

function saturate(count: 0..COUNT_MAX + 1): count_t;
begin
  if count > COUNT_MAX then
    return COUNT_MAX;
  end;
  return count;
end;

function forward_hit(entry: written_t; bin: bin_t): boolean;
begin
  if !entry.valid then
    return false;
  end;
  if VARIANT = 1 then
    return entry.bin.word = bin.word & entry.bin.half = bin.half;
  end;
  return entry.bin.word = bin.word;
end;

function pipeline_empty(): boolean;
begin
  if VARIANT = 2 then
    return fill = 0 & !read_stage.valid & !modify_stage.valid;
  end;
  return fill = 0 & !read_stage.valid & !modify_stage.valid & !wr_q.valid;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.bin;
end;

procedure clear_written(var entry: written_t);
begin
  entry.valid := false;
  undefine entry.bin;
  undefine entry.data;
end;

procedure clear_read(var entry: read_t);
begin
  entry.valid := false;
  undefine entry.garbage;
  undefine entry.data;
end;

-- One core_clk cycle. grants stamps for bins a and b arrive from the
-- crossbar in this cycle and are written into the queue at its end.
procedure clock(grants: 0..LANES; a: bin_t; b: bin_t; first_word: word_addr_t);
var
  head_valid: boolean;
  head: bin_t;
  port_b_valid: boolean;
  port_b_addr: word_addr_t;
  port_b_data: word_t;
  port_a_valid: boolean;
  port_a_addr: word_addr_t;
  source: word_t;
  result: written_t;
  next_read: read_t;
  next_fill: 0..DEPTH + LANES;
begin
  -- Queue head drives port A and is dequeued
  head_valid := fill > 0;
  if head_valid then
    head := queue[0];
  else
    undefine head;
  end;

  -- Port A address, pipeline or engine
  port_a_valid := head_valid;
  if head_valid then
    port_a_addr := head.word;
  elsif phase = PASS_READ then
    port_a_valid := true;
    port_a_addr := pass_word;
  else
    undefine port_a_addr;
  end;

  -- Port B, wr_q or the engine's clear
  port_b_valid := wr_q.valid;
  if wr_q.valid then
    port_b_addr := wr_q.bin.word;
    port_b_data := wr_q.data;
  elsif phase = PASS_CLEAR then
    port_b_valid := true;
    port_b_addr := pass_word;
    for half: half_t do
      port_b_data[half] := 0;
    end;
  else
    undefine port_b_addr;
    undefine port_b_data;
  end;
  if wr_q.valid & (phase = PASS_CLEAR) then
    error "engine clear and a pipeline write share port B";
  end;

  -- Modify: newest forward match, else rd_q
  if modify_stage.valid then
    assert rd_q.valid "modify stage without read data";
    if forward_hit(wr_q, modify_stage.bin) then
      source := wr_q.data;
    elsif forward_hit(hist1, modify_stage.bin) then
      source := hist1.data;
    elsif VARIANT != 3 & forward_hit(hist2, modify_stage.bin) then
      source := hist2.data;
    else
      if rd_q.garbage then
        error "modify used a read that collided with a write of its word";
      end;
      source := rd_q.data;
    end;
    result.valid := true;
    result.bin := modify_stage.bin;
    result.data := source;
    if source[modify_stage.bin.half] = COUNT_MAX then
      if lost_pending = 0 then
        error "a count saturation without a stamp lost";
      end;
      lost_pending := lost_pending - 1;
    else
      result.data[modify_stage.bin.half] := source[modify_stage.bin.half] + 1;
    end;
  else
    clear_written(result);
  end;

  -- SRAM read at this edge; a write of the same word makes it garbage
  if port_a_valid then
    next_read.valid := true;
    next_read.garbage := port_b_valid & port_b_addr = port_a_addr;
    if next_read.garbage then
      undefine next_read.data;
    else
      next_read.data := mem[port_a_addr];
    end;
  else
    clear_read(next_read);
  end;

  -- Engine checks the word it read in the previous cycle
  if phase = PASS_CLEAR then
    if sram_out.garbage then
      error "engine read collided with a write of its word";
    end;
    for half: half_t do
      if sram_out.data[half] != granted[pass_word][half] then
        error "engine read a count that differs from the stamps granted";
      end;
    end;
  end;

  -- Port B write at this edge
  if port_b_valid then
    mem[port_b_addr] := port_b_data;
  end;
  if wr_q.valid then
    written[wr_q.bin.word][wr_q.bin.half] :=
      saturate(written[wr_q.bin.word][wr_q.bin.half] + 1);
    for half: half_t do
      if mem[wr_q.bin.word][half] != written[wr_q.bin.word][half] then
        error "a write lost an update of its word";
      end;
    end;
  end;

  -- Advance the registers
  hist2 := hist1;
  hist1 := wr_q;
  wr_q := result;
  rd_q := sram_out;
  sram_out := next_read;
  if read_stage.valid then
    modify_stage := read_stage;
  else
    clear_stage(modify_stage);
  end;
  if head_valid then
    read_stage.valid := true;
    read_stage.bin := head;
  else
    clear_stage(read_stage);
  end;

  -- Drop forwarding entries that no later modify can select
  if !modify_stage.valid then
    clear_written(hist2);
  end;
  if !modify_stage.valid & !read_stage.valid then
    clear_written(hist1);
  end;

  -- Dequeue the head, then write the grants in lane order
  next_fill := fill;
  if head_valid then
    for slot: 0..DEPTH - 2 do
      if slot + 1 < fill then
        queue[slot] := queue[slot + 1];
      end;
    end;
    next_fill := fill - 1;
  end;
  if grants >= 1 then
    queue[next_fill] := a;
    next_fill := next_fill + 1;
    if granted[a.word][a.half] = COUNT_MAX then
      lost_pending := lost_pending + 1;
    end;
    granted[a.word][a.half] := saturate(granted[a.word][a.half] + 1);
  end;
  if grants = 2 then
    queue[next_fill] := b;
    next_fill := next_fill + 1;
    if granted[b.word][b.half] = COUNT_MAX then
      lost_pending := lost_pending + 1;
    end;
    granted[b.word][b.half] := saturate(granted[b.word][b.half] + 1);
  end;
  fill := next_fill;
  for slot: slot_t do
    if slot >= fill then
      undefine queue[slot];
    end;
  end;

  -- Engine walk, one word every two cycles, in either order
  switch phase
  case DRAINING:
    if pipeline_empty() then
      phase := PASS_READ;
      pass_word := first_word;
    end;
  case PASS_READ:
    phase := PASS_CLEAR;
  case PASS_CLEAR:
    pass_done[pass_word] := true;
    phase := COUNTING;
    for word: word_addr_t do
      if !pass_done[word] then
        phase := PASS_READ;
        pass_word := word;
      end;
    end;
    if phase = COUNTING then
      undefine pass_word;
      if lost_pending != 0 then
        error "count saturations differ from the stamps lost";
      end;
      for word: word_addr_t do
        pass_done[word] := false;
        for half: half_t do
          granted[word][half] := 0;
          written[word][half] := 0;
        end;
      end;
    end;
  else
  endswitch;
end;

-- Memory test

procedure clear_test_read(var entry: test_read_t);
begin
  entry.valid := false;
  undefine entry.word;
  undefine entry.value;
  undefine entry.solid;
  undefine entry.element;
end;

procedure clear_test_write(var entry: test_write_t);
begin
  entry.valid := false;
  undefine entry.word;
  undefine entry.data;
  undefine entry.element;
end;

function other_word(word: word_addr_t): word_addr_t;
var
  other: word_addr_t;
begin
  undefine other;
  for candidate: word_addr_t do
    if candidate != word then
      other := candidate;
    end;
  end;
  return other;
end;

-- Solid background 0 and COUNT_MAX, alternating 1 and 2 flipped on odd words
function pattern(solid: boolean; value: 0..1; word: word_addr_t): word_t;
var
  result: word_t;
  high: boolean;
begin
  high := value = 1;
  if !solid & word != test_first then
    high := !high;
  end;
  for half: half_t do
    if solid then
      result[half] := (high ? COUNT_MAX : 0);
    else
      result[half] := (high ? 2 : 1);
    end;
  end;
  return result;
end;

-- No stamp granted stands for no frame open
function test_may_start(): boolean;
begin
  if MEM_TEST = 0 | phase != COUNTING | fill != 0 then
    return false;
  end;
  if VARIANT = 7 then
    return true;
  end;
  if read_stage.valid | modify_stage.valid | wr_q.valid then
    return false;
  end;
  for word: word_addr_t do
    for half: half_t do
      if granted[word][half] != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- One core_clk cycle of the test. A read issued in this cycle samples its
-- word at the edge that ends it, and the clear issued with it loads the
-- write stage, which writes at the next edge. An element that ends in this
-- cycle hands its successor start_word as the first word.
procedure test_cycle(start_word: word_addr_t);
var
  ending: boolean;
  issuing: boolean;
  reading: boolean;
  writing: boolean;
  element_end: boolean;
  next_element: element_t;
  issued: test_read_t;
  sampled: test_read_t;
  next_read: read_t;
  next_write: test_write_t;
  expected: word_t;
  forwarded: boolean;
begin
  if fill != 0 | read_stage.valid | modify_stage.valid | wr_q.valid then
    error "memory test ran with a stamp in the pipeline";
  end;
  ending := test_issue_done & !test_read1.valid & !test_read2.valid & !test_late.valid;
  element_end := test_address != test_start;
  issuing := !test_gap & !test_issue_done;
  reading := issuing & test_element != 0;
  writing := issuing & test_element != 5;

  -- Read issued in this cycle
  if reading then
    issued.valid := true;
    issued.word := test_address;
    issued.value := (test_element = 2 | test_element = 4 ? 1 : 0);
    issued.solid := test_solid;
    issued.element := test_element;
  else
    clear_test_read(issued);
  end;

  -- Variant 5 reads each word one cycle after its clear
  if VARIANT = 5 then
    sampled := test_late;
    test_late := issued;
  else
    sampled := issued;
  end;

  -- SRAM read at this edge, against the write of the clear loaded last cycle
  if sampled.valid then
    if test_write.valid & test_write.word = sampled.word then
      if test_write.element != sampled.element then
        error "first read of an element met the last write of the element before";
      end;
      error "test read met the write of its own word on one edge";
    end;
    next_read.valid := true;
    next_read.garbage := false;
    next_read.data := mem[sampled.word];
  else
    clear_read(next_read);
  end;

  -- Compare on the engine read port, two cycles after the read
  if test_read2.valid then
    forwarded := false;
    if VARIANT = 6 then
      if test_write.valid & test_write.word = test_read2.word then
        forwarded := true;
      elsif test_hist1.valid & test_hist1.word = test_read2.word then
        forwarded := true;
      elsif test_hist2.valid & test_hist2.word = test_read2.word then
        forwarded := true;
      end;
    end;
    if forwarded then
      error "test read returned a forwarded word";
    end;
    assert rd_q.valid & !rd_q.garbage "test compare without read data";
    expected := pattern(test_read2.solid, test_read2.value, test_read2.word);
    for half: half_t do
      if rd_q.data[half] != expected[half] then
        error "test read a word that its march element did not expect";
      end;
    end;
  end;

  -- Port B write at this edge
  if test_write.valid then
    mem[test_write.word] := test_write.data;
  end;

  -- Load the write stage from this cycle's clear
  if writing then
    next_write.valid := true;
    next_write.word := test_address;
    next_write.data := pattern(test_solid, (test_element = 1 | test_element = 3 ? 1 : 0),
                               test_address);
    next_write.element := test_element;
  else
    clear_test_write(next_write);
  end;

  -- Advance the registers
  if VARIANT = 6 & test_write.valid then
    test_hist2 := test_hist1;
    test_hist1 := test_write;
  end;
  test_write := next_write;
  rd_q := sram_out;
  sram_out := next_read;
  test_read2 := test_read1;
  test_read1 := sampled;

  -- Step the sequencer
  if test_gap then
    test_gap := false;
  elsif issuing & !element_end then
    test_address := other_word(test_address);
  elsif issuing & test_element = 5 & test_solid then
    test_issue_done := true;
  elsif issuing then
    next_element := (test_element = 5 ? 0 : test_element + 1);

    -- Wait one cycle before reading the word written last
    test_gap := VARIANT != 4 & writing & next_element != 0 & start_word = test_address;

    test_solid := test_solid | test_element = 5;
    test_element := next_element;
    test_start := start_word;
    test_address := start_word;
  end;

  -- End in the cycle after the last compare
  if ending then
    assert !test_write.valid "memory test ended with a write pending";
    for word_index: word_addr_t do
      for half: half_t do
        if mem[word_index][half] != 0 then
          error "memory test left a word that is not zero";
        end;
      end;
    end;
    phase := COUNTING;
    undefine test_first;
    undefine test_start;
    undefine test_address;
    undefine test_element;
    undefine test_solid;
    undefine test_gap;
    undefine test_issue_done;
    clear_test_read(test_late);
    clear_test_read(test_read1);
    clear_test_read(test_read2);
    clear_test_write(test_hist1);
    clear_test_write(test_hist2);
  end;
end;

startstate "histograms cleared"
begin
  for word: word_addr_t do
    pass_done[word] := false;
    for half: half_t do
      mem[word][half] := 0;
      granted[word][half] := 0;
      written[word][half] := 0;
    end;
  end;
  undefine queue;
  fill := 0;
  clear_stage(read_stage);
  clear_stage(modify_stage);
  clear_read(sram_out);
  clear_read(rd_q);
  clear_written(wr_q);
  clear_written(hist1);
  clear_written(hist2);
  lost_pending := 0;
  phase := COUNTING;
  undefine pass_word;
  undefine test_first;
  undefine test_start;
  undefine test_address;
  undefine test_element;
  undefine test_solid;
  undefine test_gap;
  undefine test_issue_done;
  clear_test_read(test_late);
  clear_test_read(test_read1);
  clear_test_read(test_read2);
  clear_test_write(test_write);
  clear_test_write(test_hist1);
  clear_test_write(test_hist2);
end;

-- Free slots include this cycle's dequeue
function grants_fit(grants: 0..LANES): boolean;
begin
  return phase = COUNTING & grants <= DEPTH - fill + (fill > 0 ? 1 : 0);
end;

rule "cycle without grants"
  phase = COUNTING
==>
var
  none: bin_t;
begin
  undefine none;
  clock(0, none, none, none.word);
end;

ruleset a_word: word_addr_t; a_half: half_t do
  rule "cycle with one grant"
    grants_fit(1)
  ==>
  var
    a: bin_t;
    none: bin_t;
  begin
    a.word := a_word;
    a.half := a_half;
    undefine none;
    clock(1, a, none, a_word);
  end;
end;

ruleset a_word: word_addr_t; a_half: half_t; b_word: word_addr_t; b_half: half_t do
  rule "cycle with two grants"
    grants_fit(2)
  ==>
  var
    a: bin_t;
    b: bin_t;
  begin
    a.word := a_word;
    a.half := a_half;
    b.word := b_word;
    b.half := b_half;
    clock(2, a, b, a_word);
  end;
end;

rule "frame end"
  phase = COUNTING
==>
begin
  phase := DRAINING;
end;

ruleset first_word: word_addr_t do
  rule "cycle during the pass"
    phase != COUNTING & phase != TESTING
  ==>
  var
    none: bin_t;
  begin
    undefine none;
    clock(0, none, none, first_word);
  end;
end;

-- Memory test rules

-- Each element walks the two words in either order
ruleset even_word: word_addr_t; start_word: word_addr_t do
  rule "memory test starts"
    test_may_start()
  ==>
  begin
    phase := TESTING;
    test_first := even_word;
    test_start := start_word;
    test_address := start_word;
    test_element := 0;
    test_solid := false;
    test_gap := false;
    test_issue_done := false;
  end;
end;

ruleset start_word: word_addr_t do
  rule "cycle during the memory test"
    phase = TESTING
  ==>
  begin
    test_cycle(start_word);
  end;
end;

invariant "queue within its depth"
  fill <= DEPTH;

invariant "idle bank holds every granted stamp"
  (phase = COUNTING & pipeline_empty() & !wr_q.valid)
  ->
  forall word: word_addr_t do
    forall half: half_t do
      mem[word][half] = granted[word][half]
    end
  end;
