-- Commit pipeline of frame_bridge, one rule firing per mem clock

const
  -- environment switches, set per run
  CAPTURE_COUNT: 1;
  LOOP: true;
  LINK_LOSS: false;
  LOSS_LIMIT: 1;           -- link losses in one run
  MODES_OFF: 0;            -- modes the host never sets, as a bit mask
  KEEP_FIXED: false;       -- capture_keep stays set
  CORE_STALLS: false;      -- the core FIFO may refuse a group
  SENSOR_GAPS: true;       -- idle clocks between frames on the link
  CHANNEL_SKEW: true;      -- the channels execute commands independently
  NO_ACK_WAIT: false;      -- planted fault, a queue closes without waiting for its wacks
  CFG_MOVED_GATE: true;    -- false: the decision may act while cfg_moved is set
  CLOSED_MASK: true;       -- false: closed_seen is not masked in the commit clock and the one after
  READ_TAKE_GATE: true;    -- false: the arbiter may take a read in the clock after a read take
  FLIGHT_ROOM: true;       -- false: the queue memory read leaves out the word in flight

  SLOTS: 3;
  RING: 2;                 -- LIVE_RING_SLOTS, scaled down from 4
  LIVE_LIMIT: 1;           -- SLOTS - RING
  CHANNELS: 2;
  GROUPS: 2;               -- one group a channel
  GROUP_WORDS: 2;          -- queue words a group, pushed on consecutive clocks
  LIVE_EVERY: 2;           -- scaled down from 4
  QUEUE_DEPTH: 4;          -- write queue entries a channel
  COMMAND_DEPTH: 4;        -- the channel's own command queue
  READ_DEPTH: 2;           -- read words requested and not yet taken
  READ_CREDIT: 1;          -- a read is issued while at most this many words are outstanding

type
  slot_t: 0..SLOTS-1;
  wide_slot_t: 0..SLOTS+RING-1;
  count_t: 0..SLOTS;
  ring_t: 0..RING-1;
  ring_count_t: 0..RING;
  channel_t: 0..CHANNELS-1;
  group_t: 0..GROUPS-1;
  mode_t: enum { IDLE, LIVE, CAPTURE, REPLAY };
  writer_state_t: enum { W_IDLE, W_START, W_DATA, W_END, W_DECIDE };
  kind_t: enum { K_DATA, K_START, K_END };

  -- fresh is a checker bit, cleared when the slot is opened again
  entry_t: record
    kind: kind_t;
    slot: slot_t;
    abandon: boolean;
    fresh: boolean;
  end;

  command_t: record
    write: boolean;
    slot: slot_t;
    fresh: boolean;
  end;

  word_t: record
    slot: slot_t;
    good: boolean;
  end;

  queue_t: record
    stage_left: 0..GROUP_WORDS;
    stage: entry_t;
    n: 0..QUEUE_DEPTH;
    popped: boolean;         -- the queue level takes each pop a clock late
    entry: array [0..QUEUE_DEPTH-1] of entry_t;
    buffered: 0..3;
    head_pending: boolean;
    row_slot: slot_t;
    row_fresh: boolean;
    row_words: 0..GROUP_WORDS;
    cmd_pending: boolean;
    outstanding: 0..12;      -- arbiter, both slices, channel queue and the wack flops
    wack_seen: boolean;
    closed: boolean;
  end;

  arbiter_t: record
    valid: boolean;
    command: command_t;
    last_write: boolean;
  end;

  -- two-entry register slice, bridge_skid
  slice_t: record
    valid: boolean;
    command: command_t;
    spare_valid: boolean;
    spare: command_t;
  end;

  channel_state_t: record
    n: 0..COMMAND_DEPTH;
    command: array [0..COMMAND_DEPTH-1] of command_t;
    wack: boolean;
    wack_port: boolean;      -- wack flop at the channel end of the port
    memory: array [slot_t] of boolean;
    rn: 0..READ_DEPTH;
    read: array [0..READ_DEPTH-1] of word_t;
  end;

  state_t: record
    -- host inputs and their registers
    cfg_mode: mode_t;
    cfg_keep: boolean;
    q_mode: mode_t;
    q_keep: boolean;
    prev_mode: mode_t;
    prev_keep: boolean;
    cfg_moved: boolean;

    -- sensor input slice and link
    link_up: boolean;
    link_loss: boolean;
    losses: 0..LOSS_LIMIT;
    group_valid: boolean;
    group_pos: group_t;

    -- decision pipeline
    decide_ready: boolean;
    base_q: count_t;
    prep_mode: mode_t;
    prep_entering: boolean;
    prep_base_ok: boolean;
    prep_base: count_t;
    prep_wp: ring_t;
    prep_slot: wide_slot_t;
    take_q: boolean;
    take_slot_q: wide_slot_t;
    slot_busy: boolean;      -- slot tests of the live slot, registered
    capture_start_q: boolean;
    start_q: boolean;

    -- writer
    writer_state: writer_state_t;
    decide_step: 0..4;
    writer_slot: slot_t;
    frame_mode: mode_t;
    writer_group: group_t;
    group_first: boolean;
    group_last: boolean;
    end_abandon: boolean;
    writer_live: boolean;    -- writer_mode is LIVE, the other modes act alike here
    live_phase: 0..LIVE_EVERY-1;

    -- staging bus
    bus_valid: array [channel_t] of boolean;
    bus: entry_t;

    -- commit record
    pending_valid: boolean;
    pending_slot: slot_t;
    pending_mode: mode_t;
    closed_seen: array [channel_t] of boolean;
    commit_q: boolean;       -- also each queue's release_copy

    -- ring
    captured: count_t;
    capture_started: boolean;
    capture_next: count_t;
    live_queue: array [ring_t] of slot_t;
    live_count_queued: ring_count_t;
    live_held: 0..2;
    live_base: count_t;
    live_base_valid: boolean;
    live_wp: ring_t;
    reader_mode: mode_t;
    replay_next: count_t;

    -- pick register
    pick_ready: boolean;
    pick_slot: slot_t;
    pick_captured: count_t;
    pick_replay_next: count_t;
    pick_queued: ring_count_t;
    pick_held: 0..2;
    pick_q: boolean;         -- pick decided in the clock before, acting now
    pick_target: slot_t;

    -- write queues, arbiters, command slices and channels
    queue: array [channel_t] of queue_t;
    arbiter: array [channel_t] of arbiter_t;
    near: array [channel_t] of slice_t;      -- bridge end of the port
    far: array [channel_t] of slice_t;       -- channel end of the port
    channel: array [channel_t] of channel_state_t;

    -- reader
    frame_valid: array [0..1] of boolean;
    frame_slot: array [0..1] of slot_t;
    held_mode: array [0..1] of mode_t;
    read_slot: array [channel_t] of slot_t;
    issue: array [channel_t] of boolean;
    took_command: array [channel_t] of boolean;   -- also the arbiter's read_just_taken
    took_word: array [channel_t] of boolean;
    chunk_end: array [channel_t] of boolean;
    read_outstanding: array [channel_t] of 0..READ_DEPTH;
    assemble_group: group_t;
    assemble_done: boolean;
    packed_valid: boolean;
    packed_first: boolean;
    packed_last: boolean;
    out_valid: boolean;
    out_sof: boolean;
    out_eof: boolean;

    -- checker state
    committed: array [slot_t] of boolean;
    capture_frame: array [slot_t] of boolean;
    order_n: 0..SLOTS;
    order: array [0..SLOTS-1] of slot_t;     -- committed live frames not yet played, oldest first
    core_in_frame: boolean;
  end;

var
  s: state_t;

-- helpers on the current state

function held(slot: wide_slot_t): boolean;
begin
  return (s.frame_valid[0] & s.frame_slot[0] = slot) | (s.frame_valid[1] & s.frame_slot[1] = slot);
end;

function held_count(): 0..2;
begin
  return (s.frame_valid[0] ? 1 : 0) + (s.frame_valid[1] ? 1 : 0);
end;

function base_now(): count_t;
begin
  if s.q_keep & s.captured != 0 then return s.captured; endif;
  return 0;
end;

function wp_now(): ring_t;
begin
  if !s.writer_live | !s.live_base_valid | s.live_base != s.base_q then return 0; endif;
  return s.live_wp;
end;

function live_queued_now(): ring_count_t;
begin
  if s.prep_mode = LIVE & s.prep_entering then return s.live_held; endif;
  return s.live_count_queued;
end;

function live_busy_now(): boolean;
  var hit: boolean;
  var queued: ring_count_t;
begin
  queued := live_queued_now();
  hit := false;
  for i: ring_t do
    if i < queued then
      if s.live_queue[i] = s.prep_slot then hit := true; endif;
    endif;
  endfor;
  if held(s.prep_slot) | hit then return true; endif;
  if s.pending_valid then
    if s.pending_slot = s.prep_slot | s.pending_mode != LIVE then return true; endif;
  endif;
  return queued + (s.pending_valid ? 1 : 0) >= RING;
end;

function live_free(): boolean;
begin
  return !s.slot_busy;
end;

function capture_start(): boolean;
begin
  return !s.capture_started & held_count() = 0 & !s.pending_valid;
end;

function take(): boolean;
  var slot: count_t;
begin
  switch s.prep_mode
    case LIVE:
      return s.prep_base_ok & (s.prep_entering | s.live_phase = 0) & live_free();
    case CAPTURE:
      if s.capture_start_q then return true; endif;
      return s.capture_started & s.capture_next < CAPTURE_COUNT;
  else
    return false;
  endswitch;
end;

function take_slot(): wide_slot_t;
begin
  if s.prep_mode = CAPTURE then
    if s.capture_start_q then return 0; endif;
    return s.capture_next;
  endif;
  return s.prep_slot;
end;

function replay_slot(): count_t;
begin
  if s.replay_next >= s.captured & LOOP then return 0; endif;
  return s.replay_next;
end;

function all_issued(): boolean;
begin
  return forall c: channel_t do s.chunk_end[c] endforall;
end;

function can_pick(): boolean;
begin
  return !s.frame_valid[1] & (!s.frame_valid[0] | all_issued());
end;

function in_order(slot: slot_t): boolean;
begin
  for i: 0..SLOTS-1 do
    if i < s.order_n then
      if s.order[i] = slot then return true; endif;
    endif;
  endfor;
  return false;
end;

-- checker: the slot's old frame is gone once the writer opens it
procedure forget(slot: slot_t);
  var k: 0..SLOTS;
begin
  s.committed[slot] := false;
  s.capture_frame[slot] := false;
  k := 0;
  for i: 0..SLOTS-1 do
    if i < s.order_n then
      if s.order[i] != slot then
        s.order[k] := s.order[i];
        k := k + 1;
      endif;
    endif;
  endfor;
  for i: 0..SLOTS-1 do
    if i >= k then undefine s.order[i]; endif;
  endfor;
  s.order_n := k;

  for c: channel_t do
    s.channel[c].memory[slot] := false;
    if s.queue[c].stage_left > 0 then
      if s.queue[c].stage.kind = K_START & s.queue[c].stage.slot = slot then s.queue[c].stage.fresh := false; endif;
    endif;
    for i: 0..QUEUE_DEPTH-1 do
      if i < s.queue[c].n then
        if s.queue[c].entry[i].kind = K_START & s.queue[c].entry[i].slot = slot then
          s.queue[c].entry[i].fresh := false;
        endif;
      endif;
    endfor;
    if !isundefined(s.queue[c].row_slot) then
      if s.queue[c].row_slot = slot then s.queue[c].row_fresh := false; endif;
    endif;
    if s.arbiter[c].valid & s.arbiter[c].command.write & s.arbiter[c].command.slot = slot then
      s.arbiter[c].command.fresh := false;
    endif;
    if s.near[c].valid & s.near[c].command.write & s.near[c].command.slot = slot then
      s.near[c].command.fresh := false;
    endif;
    if s.near[c].spare_valid & s.near[c].spare.write & s.near[c].spare.slot = slot then
      s.near[c].spare.fresh := false;
    endif;
    if s.far[c].valid & s.far[c].command.write & s.far[c].command.slot = slot then
      s.far[c].command.fresh := false;
    endif;
    if s.far[c].spare_valid & s.far[c].spare.write & s.far[c].spare.slot = slot then
      s.far[c].spare.fresh := false;
    endif;
    for i: 0..COMMAND_DEPTH-1 do
      if i < s.channel[c].n then
        if s.channel[c].command[i].write & s.channel[c].command[i].slot = slot then
          s.channel[c].command[i].fresh := false;
        endif;
      endif;
    endfor;
  endfor;
end;

-- checker: a started live frame leaves the list with every older one
procedure played_live(slot: slot_t);
  var k: 0..SLOTS;
  var found: boolean;
begin
  k := 0;
  found := false;
  for i: 0..SLOTS-1 do
    if i < s.order_n then
      if found then
        s.order[k] := s.order[i];
        k := k + 1;
      elsif s.order[i] = slot then
        found := true;
      endif;
    endif;
  endfor;
  for i: 0..SLOTS-1 do
    if i >= k then undefine s.order[i]; endif;
  endfor;
  s.order_n := k;
end;

-- start

startstate "reset"
  undefine s;
  s.cfg_mode := IDLE;
  s.cfg_keep := true;
  s.q_mode := IDLE;
  s.q_keep := true;
  s.prev_mode := IDLE;
  s.prev_keep := true;
  s.cfg_moved := false;

  s.link_up := true;
  s.link_loss := false;
  s.losses := 0;
  s.group_valid := false;
  s.group_pos := 0;

  s.decide_ready := false;
  s.base_q := 0;
  s.prep_mode := IDLE;
  s.take_q := false;
  s.slot_busy := true;
  s.capture_start_q := false;
  s.start_q := false;

  s.writer_state := W_IDLE;
  s.group_first := true;
  s.group_last := false;
  s.end_abandon := false;
  s.writer_live := false;
  s.live_phase := 0;
  for c: channel_t do s.bus_valid[c] := false; endfor;

  s.pending_valid := false;
  for c: channel_t do s.closed_seen[c] := false; endfor;
  s.commit_q := false;

  s.captured := 0;
  s.capture_started := false;
  undefine s.capture_next;
  s.live_count_queued := 0;
  s.live_held := 0;
  s.reader_mode := IDLE;
  undefine s.replay_next;
  s.pick_ready := false;
  s.pick_q := false;

  for c: channel_t do
    s.queue[c].stage_left := 0;
    s.queue[c].n := 0;
    s.queue[c].popped := false;
    s.queue[c].buffered := 0;
    s.queue[c].head_pending := false;
    s.queue[c].row_words := 0;
    s.queue[c].cmd_pending := false;
    s.queue[c].outstanding := 0;
    s.queue[c].wack_seen := false;
    s.queue[c].closed := false;
    s.arbiter[c].valid := false;
    s.arbiter[c].last_write := false;
    s.near[c].valid := false;
    s.near[c].spare_valid := false;
    s.far[c].valid := false;
    s.far[c].spare_valid := false;
    s.channel[c].n := 0;
    s.channel[c].wack := false;
    s.channel[c].wack_port := false;
    s.channel[c].rn := 0;
    for i: slot_t do s.channel[c].memory[i] := false; endfor;
    s.issue[c] := false;
    s.took_command[c] := false;
    s.took_word[c] := false;
    s.chunk_end[c] := false;
    s.read_outstanding[c] := 0;
  endfor;

  for i: 0..1 do s.frame_valid[i] := false; endfor;
  s.assemble_group := 0;
  s.assemble_done := false;
  s.packed_valid := false;
  s.out_valid := false;

  for i: slot_t do
    s.committed[i] := false;
    s.capture_frame[i] := false;
  endfor;
  s.order_n := 0;
  s.core_in_frame := false;
endstartstate;

-- host, between clock edges

function mode_bit(m: mode_t): 0..8;
begin
  switch m
    case IDLE: return 1;
    case LIVE: return 2;
    case CAPTURE: return 4;
  else
    return 8;
  endswitch;
end;

ruleset m: mode_t do
  rule "host sets mode" s.cfg_mode != m & (MODES_OFF & mode_bit(m)) = 0 ==>
    s.cfg_mode := m;
  endrule;
endruleset;

rule "host toggles keep" !KEEP_FIXED ==>
  s.cfg_keep := !s.cfg_keep;
endrule;

rule "link drops" LINK_LOSS & s.link_up & s.losses < LOSS_LIMIT ==>
  s.link_up := false;
  s.link_loss := true;
  s.losses := s.losses + 1;
endrule;

rule "link returns" LINK_LOSS & !s.link_up & !s.link_loss ==>
  s.link_up := true;
  s.group_pos := 0;
endrule;

-- one mem clock

-- An input that cannot change the next state is held at one value, so that no clock is
-- expanded twice. Without skew, step0 steps every channel that has a command.
function offer_matters(): boolean;
begin
  return s.link_up & (!s.group_valid | s.group_pos = GROUPS - 1);
end;

function steps_matter(step0: boolean; step1: boolean): boolean;
begin
  if CHANNEL_SKEW then
    return (!step0 | s.channel[0].n > 0) & (!step1 | s.channel[1].n > 0);
  endif;
  return !step1 & (!step0 | exists c: channel_t do s.channel[c].n > 0 endexists);
end;

ruleset offer: boolean; step0: boolean; step1: boolean; core_ready: boolean do
rule "clock" (CORE_STALLS | core_ready) & (core_ready | s.out_valid)
             & (offer | ((SENSOR_GAPS & s.group_pos = 0) | s.group_valid | !s.link_up))
             & (!offer | offer_matters()) & steps_matter(step0, step1) ==>
  var n: state_t;

  -- writer signals
  var freeze, sof_seen, decide, data_cut, bus_free, load_start, group_to_queue, load_end: boolean;
  var group_ready, take_now, start_now, commit, all_closed: boolean;
  var take_slot_now: wide_slot_t;

  -- queue, arbiter and channel signals
  var head_valid, is_data, is_start, is_end, end_ready: array [channel_t] of boolean;
  var pop, mem_rd, push, stage_ready: array [channel_t] of boolean;
  var free, cmd_ready, write_taken, read_taken: array [channel_t] of boolean;
  var channel_take, near_move: array [channel_t] of boolean;
  var step: array [channel_t] of boolean;
  var stored: 0..QUEUE_DEPTH;
  var executed: command_t;
  var k: 0..QUEUE_DEPTH;
  var read_n: 0..READ_DEPTH;

  -- reader signals
  var issue_ok, rdata_ready: array [channel_t] of boolean;
  var take_word, out_load, head_done, pick, pick_go, pick_live, pick_stale, pop_live, push_live: boolean;
  var word: word_t;
  var live_n: 0..RING+1;
  var channel: channel_t;
  var opened, played, appended: boolean;
  var played_slot, appended_slot: slot_t;
begin
  step[0] := step0;
  step[1] := CHANNEL_SKEW ? step1 : step0;

  -- writer, combinational
  freeze := s.writer_state = W_DECIDE;
  sof_seen := s.group_valid & s.group_pos = 0;
  decide := s.decide_ready & !(CFG_MOVED_GATE & s.cfg_moved) & s.link_up;
  assert decide = (s.writer_state = W_DECIDE & s.decide_step = 4 & !(CFG_MOVED_GATE & s.cfg_moved) & sof_seen & s.link_up)
    "decision clock differs from its decode";
  data_cut := s.writer_state = W_DATA & (!s.link_up | s.link_loss | (s.group_valid & s.group_pos = 0 & !s.group_first));
  bus_free := forall c: channel_t do !s.bus_valid[c] endforall;
  load_start := s.writer_state = W_START & bus_free;
  group_to_queue := s.writer_state = W_DATA & !data_cut & s.group_valid & bus_free;
  load_end := s.writer_state = W_END & bus_free & (s.end_abandon | !s.pending_valid);
  take_now := take();
  if take_now then take_slot_now := take_slot(); endif;
  start_now := s.start_q;

  switch s.writer_state
    case W_IDLE: group_ready := !(sof_seen & s.link_up);
    case W_DECIDE: group_ready := decide & !s.take_q;
    case W_DATA: group_ready := group_to_queue;
  else
    group_ready := false;
  endswitch;

  -- write queues, combinational
  for c: channel_t do
    stage_ready[c] := s.queue[c].stage_left = 0;
    push[c] := s.queue[c].stage_left > 0 & s.queue[c].n + (s.queue[c].popped ? 1 : 0) < QUEUE_DEPTH;
    head_valid[c] := s.queue[c].buffered > 0;
    is_data[c] := head_valid[c] & s.queue[c].entry[0].kind = K_DATA;
    is_start[c] := head_valid[c] & s.queue[c].entry[0].kind = K_START;
    is_end[c] := head_valid[c] & s.queue[c].entry[0].kind = K_END;
    end_ready[c] := is_end[c] & !s.queue[c].cmd_pending & s.queue[c].row_words = 0;
    if is_start[c] then
      pop[c] := true;
    elsif is_data[c] then
      pop[c] := !s.queue[c].cmd_pending;
    elsif end_ready[c] then
      pop[c] := s.queue[c].entry[0].abandon | (s.queue[c].closed & s.commit_q);
    else
      pop[c] := false;
    endif;
    stored := s.queue[c].n - s.queue[c].buffered - (s.queue[c].head_pending ? 1 : 0);
    if FLIGHT_ROOM then
      mem_rd[c] := stored > 0 & !(s.queue[c].buffered = 3 | (s.queue[c].buffered = 2 & s.queue[c].head_pending));
    else
      mem_rd[c] := stored > 0 & s.queue[c].buffered != 3;
    endif;
  endfor;

  all_closed := forall c: channel_t do s.closed_seen[c] endforall;
  commit := s.pending_valid & all_closed & !freeze;

  -- arbiters, combinational
  for c: channel_t do
    cmd_ready[c] := !s.near[c].spare_valid;
    near_move[c] := s.near[c].valid & !s.far[c].spare_valid;
    channel_take[c] := s.far[c].valid & s.channel[c].n < COMMAND_DEPTH;
    free[c] := !s.arbiter[c].valid | cmd_ready[c];
    write_taken[c] := free[c] & s.queue[c].cmd_pending & (!s.issue[c] | !s.arbiter[c].last_write);
    read_taken[c] := free[c] & s.issue[c] & !(READ_TAKE_GATE & s.took_command[c]) & !write_taken[c];
  endfor;

  -- reader, combinational
  for c: channel_t do
    issue_ok[c] := s.frame_valid[0] & !s.chunk_end[c] & s.read_outstanding[c] <= READ_CREDIT
                   & !s.took_command[c];
  endfor;
  out_load := s.packed_valid & (!s.out_valid | core_ready);
  channel := s.assemble_group;
  take_word := s.frame_valid[0] & !s.assemble_done & s.channel[channel].rn > 0 & !s.packed_valid;
  for c: channel_t do rdata_ready[c] := take_word & channel = c; endfor;
  head_done := out_load & s.packed_last;

  pick_live := s.reader_mode = LIVE;
  if s.pick_ready then
    pick_stale := s.pick_captured != s.captured | s.pick_queued != s.live_count_queued
                  | s.pick_held != s.live_held | s.reader_mode != s.q_mode;
    if s.reader_mode = REPLAY & !pick_stale then pick_stale := s.pick_replay_next != s.replay_next; endif;
  else
    pick_stale := true;
  endif;
  pick_go := s.pick_ready & can_pick() & !pick_stale & !freeze & !s.pick_q;
  pick := s.pick_q;

  n := s;

  -- configuration registers
  n.q_mode := s.cfg_mode;
  n.q_keep := s.cfg_keep;
  n.prev_mode := s.q_mode;
  n.prev_keep := s.q_keep;
  n.cfg_moved := s.q_mode != s.prev_mode | s.q_keep != s.prev_keep;

  -- decision pipeline
  n.decide_ready := s.writer_state = W_DECIDE & s.decide_step >= 3 & !s.cfg_moved & sof_seen & s.link_up & !decide;
  if s.prep_mode = LIVE then n.slot_busy := live_busy_now(); else n.slot_busy := true; endif;
  n.capture_start_q := capture_start();
  n.start_q := s.capture_start_q;
  n.take_q := take_now;
  if take_now then n.take_slot_q := take_slot_now; else undefine n.take_slot_q; endif;
  n.base_q := base_now();
  n.prep_mode := s.q_mode;
  if s.q_mode = LIVE then
    n.prep_entering := !s.writer_live;
    n.prep_base_ok := !(s.q_keep & s.captured != 0 & s.captured > LIVE_LIMIT);
    n.prep_base := s.base_q;
    n.prep_wp := wp_now();
    n.prep_slot := s.base_q + wp_now();
  else
    undefine n.prep_entering;
    undefine n.prep_base_ok;
    undefine n.prep_base;
    undefine n.prep_wp;
    undefine n.prep_slot;
  endif;

  -- sensor input slice
  if !s.link_up then
    n.group_valid := false;
  elsif !s.group_valid then
    n.group_valid := offer;
  elsif group_ready then
    n.group_pos := (s.group_pos + 1) % GROUPS;
    n.group_valid := offer | n.group_pos != 0;
  endif;
  n.link_loss := false;

  -- writer
  if !s.link_up then n.live_phase := 0; endif;

  switch s.writer_state
    case W_IDLE:
      if sof_seen & s.link_up then
        n.writer_state := W_DECIDE;
        n.decide_step := 0;
      endif;

    case W_DECIDE:
      if s.cfg_moved then
        n.decide_step := 0;
      elsif s.decide_step != 4 then
        n.decide_step := s.decide_step + 1;
      endif;

      if !(sof_seen & s.link_up) then
        n.writer_state := W_IDLE;
      elsif decide then
        n.writer_live := s.prep_mode = LIVE;
        if s.prep_mode = LIVE then
          n.live_phase := ((s.prep_entering ? 0 : s.live_phase) + 1) % LIVE_EVERY;
        endif;
        if s.take_q then
          assert s.take_slot_q < SLOTS "writer opens a slot outside the ring";
          assert !held(s.take_slot_q) "writer opens a slot the reader holds";
          assert !(s.prep_mode = LIVE & s.q_keep & s.capture_frame[s.take_slot_q] & s.take_slot_q < s.captured)
            "live opens a slot of the held capture";
          assert !(s.pending_valid & s.pending_slot = s.take_slot_q) "writer opens the slot waiting to commit";
          n.writer_slot := s.take_slot_q;
          n.frame_mode := s.prep_mode;
          n.writer_group := 0;
          n.group_first := true;
          n.group_last := GROUPS = 1;
          n.writer_state := W_START;
        else
          n.writer_state := W_IDLE;
        endif;
      endif;

    case W_START:
      if load_start then n.writer_state := W_DATA; endif;

    case W_DATA:
      if data_cut then
        n.end_abandon := true;
        n.writer_state := W_END;
      elsif group_to_queue then
        n.writer_group := (s.writer_group + 1) % GROUPS;
        n.group_first := false;
        n.group_last := s.writer_group = GROUPS - 2;
        if s.group_pos = GROUPS - 1 | s.group_last then
          n.end_abandon := !(s.group_pos = GROUPS - 1 & s.group_last);
          n.writer_state := W_END;
        endif;
      endif;

    case W_END:
      if load_end then
        n.writer_state := W_IDLE;
        if s.end_abandon then
          n.live_phase := 0;
        else
          n.pending_valid := true;
          n.pending_slot := s.writer_slot;
          n.pending_mode := s.frame_mode;
        endif;
        n.end_abandon := false;
        undefine n.group_first;
        undefine n.group_last;
        undefine n.writer_slot;
        undefine n.frame_mode;
        undefine n.writer_group;
      endif;
  endswitch;

  -- The decision registers act only in the fifth clock of a decision, through values computed
  -- in its first four, so they are held at their reset values while the writer is not deciding.
  if n.writer_state != W_DECIDE then
    undefine n.decide_step;
    n.cfg_moved := false;
    n.base_q := 0;
    n.prep_mode := IDLE;
    undefine n.prep_entering;
    undefine n.prep_base_ok;
    undefine n.prep_base;
    undefine n.prep_wp;
    undefine n.prep_slot;
    n.slot_busy := true;
    n.capture_start_q := false;
    n.start_q := false;
    n.take_q := false;
    undefine n.take_slot_q;
  endif;

  if commit then
    n.pending_valid := false;
    undefine n.pending_slot;
    undefine n.pending_mode;
  endif;
  for c: channel_t do
    n.closed_seen[c] := s.queue[c].closed & !(CLOSED_MASK & (commit | s.commit_q));
  endfor;
  n.commit_q := commit;

  -- staging bus
  if load_start then
    for c: channel_t do n.bus_valid[c] := true; endfor;
    n.bus.kind := K_START;
    n.bus.slot := s.writer_slot;
    n.bus.fresh := true;
    undefine n.bus.abandon;
  elsif group_to_queue then
    for c: channel_t do n.bus_valid[c] := c = s.writer_group % CHANNELS; endfor;
    n.bus.kind := K_DATA;
    undefine n.bus.slot;
    undefine n.bus.fresh;
    undefine n.bus.abandon;
  elsif load_end then
    for c: channel_t do n.bus_valid[c] := true; endfor;
    n.bus.kind := K_END;
    n.bus.abandon := s.end_abandon;
    undefine n.bus.slot;
    undefine n.bus.fresh;
  else
    for c: channel_t do
      if stage_ready[c] then n.bus_valid[c] := false; endif;
    endfor;
    if forall c: channel_t do !n.bus_valid[c] endforall then undefine n.bus; endif;
  endif;

  -- commit, with the data check
  if commit then
    for c: channel_t do
      assert s.channel[c].memory[s.pending_slot] "commit before every channel wrote the frame";
    endfor;
    for c: channel_t do
      assert s.queue[c].closed "commit while a queue is not closed";
    endfor;
    assert !held(s.pending_slot) "commit of a held slot";
    n.committed[s.pending_slot] := true;
    if s.pending_mode = CAPTURE then
      assert s.pending_slot = s.captured "capture commits out of order";
      n.capture_frame[s.pending_slot] := true;
    endif;
  endif;

  -- write queues
  for c: channel_t do
    if s.bus_valid[c] & stage_ready[c] then
      n.queue[c].stage_left := s.bus.kind = K_DATA ? GROUP_WORDS : 1;
      n.queue[c].stage := s.bus;
    elsif push[c] then
      n.queue[c].stage_left := s.queue[c].stage_left - 1;
      if s.queue[c].stage_left = 1 then undefine n.queue[c].stage; endif;
    endif;

    -- queue memory and head buffer, oldest entry first
    k := s.queue[c].n;
    if pop[c] then
      for i: 0..QUEUE_DEPTH-2 do n.queue[c].entry[i] := s.queue[c].entry[i + 1]; endfor;
      k := k - 1;
      undefine n.queue[c].entry[k];
    endif;
    if push[c] then
      assert k < QUEUE_DEPTH "write queue overflow";
      n.queue[c].entry[k] := s.queue[c].stage;
      k := k + 1;
    endif;
    n.queue[c].n := k;
    n.queue[c].popped := pop[c];
    if s.queue[c].head_pending then
      assert s.queue[c].buffered - (pop[c] ? 1 : 0) < 3 "write queue head buffer overflow";
    endif;
    n.queue[c].buffered := s.queue[c].buffered + (s.queue[c].head_pending ? 1 : 0) - (pop[c] ? 1 : 0);
    n.queue[c].head_pending := mem_rd[c];

    -- drain
    n.queue[c].wack_seen := s.channel[c].wack_port;
    assert s.queue[c].outstanding + (write_taken[c] ? 1 : 0) >= (s.queue[c].wack_seen ? 1 : 0)
      "wack without an outstanding write";
    n.queue[c].outstanding := s.queue[c].outstanding + (write_taken[c] ? 1 : 0) - (s.queue[c].wack_seen ? 1 : 0);
    if NO_ACK_WAIT then
      n.queue[c].closed := end_ready[c] & !s.queue[c].entry[0].abandon & !pop[c];
    else
      n.queue[c].closed := end_ready[c] & !s.queue[c].entry[0].abandon & s.queue[c].outstanding = 0 & !pop[c];
    endif;

    if s.queue[c].cmd_pending then
      if write_taken[c] then
        n.queue[c].cmd_pending := false;
        n.queue[c].row_words := 0;
      endif;
    elsif is_start[c] then
      n.queue[c].row_slot := s.queue[c].entry[0].slot;
      n.queue[c].row_fresh := s.queue[c].entry[0].fresh;
      n.queue[c].row_words := 0;
    elsif is_data[c] then
      assert s.queue[c].row_words < GROUP_WORDS "more than one group a channel";
      n.queue[c].row_words := s.queue[c].row_words + 1;
    elsif is_end[c] & s.queue[c].row_words != 0 then
      n.queue[c].cmd_pending := true;
    endif;
    if end_ready[c] & pop[c] then
      undefine n.queue[c].row_slot;
      undefine n.queue[c].row_fresh;
    endif;
  endfor;

  -- arbiters and command slices
  for c: channel_t do
    if free[c] then
      n.arbiter[c].valid := write_taken[c] | read_taken[c];
      if write_taken[c] then
        n.arbiter[c].command.write := true;
        n.arbiter[c].command.slot := s.queue[c].row_slot;
        n.arbiter[c].command.fresh := s.queue[c].row_fresh;
        n.arbiter[c].last_write := true;
      elsif read_taken[c] then
        n.arbiter[c].command.write := false;
        n.arbiter[c].command.slot := s.read_slot[c];
        undefine n.arbiter[c].command.fresh;
        n.arbiter[c].last_write := false;
      else
        undefine n.arbiter[c].command;
      endif;
    endif;
  endfor;

  -- port slices: arbiter to near, near to far, far to the channel queue
  for c: channel_t do
    if !s.near[c].valid | near_move[c] then
      if s.near[c].spare_valid then
        n.near[c].command := s.near[c].spare;
        n.near[c].spare_valid := false;
        undefine n.near[c].spare;
      else
        n.near[c].valid := s.arbiter[c].valid;
        if s.arbiter[c].valid then n.near[c].command := s.arbiter[c].command; else undefine n.near[c].command; endif;
      endif;
    elsif s.arbiter[c].valid & !s.near[c].spare_valid then
      n.near[c].spare := s.arbiter[c].command;
      n.near[c].spare_valid := true;
    endif;

    if !s.far[c].valid | channel_take[c] then
      if s.far[c].spare_valid then
        n.far[c].command := s.far[c].spare;
        n.far[c].spare_valid := false;
        undefine n.far[c].spare;
      else
        n.far[c].valid := s.near[c].valid;
        if s.near[c].valid then n.far[c].command := s.near[c].command; else undefine n.far[c].command; endif;
      endif;
    elsif s.near[c].valid & !s.far[c].spare_valid then
      n.far[c].spare := s.near[c].command;
      n.far[c].spare_valid := true;
    endif;
  endfor;

  -- channels execute in order, read words wait in the read buffer
  for c: channel_t do
    n.channel[c].wack := false;
    n.channel[c].wack_port := s.channel[c].wack;
    read_n := s.channel[c].rn;
    if rdata_ready[c] then
      for i: 0..READ_DEPTH-2 do n.channel[c].read[i] := s.channel[c].read[i + 1]; endfor;
      read_n := read_n - 1;
      undefine n.channel[c].read[read_n];
    endif;
    k := s.channel[c].n;
    if step[c] & s.channel[c].n > 0 then
      executed := s.channel[c].command[0];
      for i: 0..COMMAND_DEPTH-1 do
        if i + 1 < COMMAND_DEPTH then n.channel[c].command[i] := s.channel[c].command[i + 1]; endif;
      endfor;
      k := k - 1;
      undefine n.channel[c].command[k];
      if executed.write then
        assert !held(executed.slot) "write into a held slot";
        assert !s.committed[executed.slot] "write into a committed slot";
        n.channel[c].memory[executed.slot] := executed.fresh;
        n.channel[c].wack := true;
      else
        assert s.channel[c].rn < READ_DEPTH "read buffer overrun";
        n.channel[c].read[read_n].slot := executed.slot;
        n.channel[c].read[read_n].good := s.channel[c].memory[executed.slot];
        read_n := read_n + 1;
      endif;
    endif;
    if channel_take[c] then
      n.channel[c].command[k] := s.far[c].command;
      k := k + 1;
    endif;
    n.channel[c].n := k;
    n.channel[c].rn := read_n;
  endfor;

  -- reader, read issue and credits
  for c: channel_t do
    n.issue[c] := issue_ok[c];
    n.took_command[c] := read_taken[c];
    n.took_word[c] := rdata_ready[c];
    n.read_outstanding[c] := s.read_outstanding[c] + (s.took_command[c] ? 1 : 0) - (s.took_word[c] ? 1 : 0);
    if s.took_command[c] then
      n.chunk_end[c] := true;
      undefine n.read_slot[c];
    endif;
    if pick then
      n.chunk_end[c] := false;
      n.read_slot[c] := s.pick_target;
    endif;
  endfor;

  -- unpacker
  if take_word then
    word := s.channel[channel].read[0];
    assert word.slot = s.frame_slot[0] "read word of another slot";
    assert word.good "stale data reaches the unpacker";
    n.packed_valid := true;
    n.packed_first := s.assemble_group = 0;
    n.packed_last := s.assemble_group = GROUPS - 1;
    n.assemble_group := (s.assemble_group + 1) % GROUPS;
    if s.assemble_group = GROUPS - 1 then n.assemble_done := true; endif;
  endif;

  -- output register and the core
  if s.out_valid & core_ready then
    if s.out_sof then
      assert !s.core_in_frame "sof inside a frame";
      n.core_in_frame := true;
    endif;
    if s.out_eof then
      assert n.core_in_frame "eof outside a frame";
      n.core_in_frame := false;
    endif;
  endif;
  if out_load then
    n.out_valid := true;
    n.out_sof := s.packed_first;
    n.out_eof := s.packed_last;
    if s.packed_first then
      assert s.committed[s.frame_slot[0]] "reader starts an uncommitted slot";
      if s.held_mode[0] = LIVE then
        assert in_order(s.frame_slot[0]) "live frame out of commit order";
      else
        assert s.capture_frame[s.frame_slot[0]] "replay starts a slot without a captured frame";
      endif;
    endif;
    if !take_word then
      n.packed_valid := false;
      undefine n.packed_first;
      undefine n.packed_last;
    endif;
  elsif core_ready & s.out_valid then
    n.out_valid := false;
  endif;
  if !n.out_valid then
    undefine n.out_sof;
    undefine n.out_eof;
  endif;

  -- held frames
  if head_done then
    n.assemble_done := false;
    n.assemble_group := 0;
  endif;
  if head_done & pick then
    n.frame_valid[0] := true;
    n.frame_valid[1] := s.frame_valid[1];
    n.frame_slot[0] := s.frame_valid[1] ? s.frame_slot[1] : s.pick_target;
    n.held_mode[0] := s.frame_valid[1] ? s.held_mode[1] : s.reader_mode;
    n.frame_slot[1] := s.pick_target;
    n.held_mode[1] := s.reader_mode;
  elsif head_done then
    n.frame_valid[0] := s.frame_valid[1];
    n.frame_valid[1] := false;
    if s.frame_valid[1] then
      n.frame_slot[0] := s.frame_slot[1];
      n.held_mode[0] := s.held_mode[1];
    endif;
  elsif pick then
    if s.frame_valid[0] then
      n.frame_valid[1] := true;
      n.frame_slot[1] := s.pick_target;
      n.held_mode[1] := s.reader_mode;
    else
      n.frame_valid[0] := true;
      n.frame_slot[0] := s.pick_target;
      n.held_mode[0] := s.reader_mode;
    endif;
  endif;
  for i: 0..1 do
    if !n.frame_valid[i] then
      undefine n.frame_slot[i];
      undefine n.held_mode[i];
    endif;
  endfor;
  if pick then
    assert s.committed[s.pick_target] "reader picks an uncommitted slot";
  endif;

  -- ring, writer side; leaving capture ends the capture run at once
  if s.q_mode != CAPTURE then n.capture_started := false; endif;
  if decide then
    if s.prep_mode != CAPTURE then
      n.capture_started := false;
      undefine n.capture_next;
    endif;
    if s.prep_mode != LIVE then
      undefine n.live_base_valid;
      undefine n.live_base;
      undefine n.live_wp;
    endif;
    if s.prep_mode = LIVE then
      n.live_base_valid := s.prep_base_ok;
      n.live_base := s.prep_base;
      n.live_wp := s.prep_wp;
      if s.take_q then
        n.live_wp := (s.prep_wp + 1) % RING;
        if s.take_slot_q < s.captured then n.captured := 0; endif;
      endif;
    elsif s.prep_mode = CAPTURE & start_now then
      n.capture_started := true;
      n.capture_next := 0;
      n.captured := 0;
    endif;
  endif;
  if load_end & !s.end_abandon & s.frame_mode = CAPTURE & !isundefined(n.capture_next) then
    n.capture_next := n.capture_next + 1;
  endif;
  if commit & s.pending_mode = CAPTURE then
    n.captured := s.captured + 1;
  endif;

  -- ring, reader side
  if can_pick() & s.reader_mode != s.q_mode & !s.pick_q then
    n.reader_mode := s.q_mode;
    if s.q_mode = REPLAY then n.replay_next := 0; else undefine n.replay_next; endif;
  endif;
  if pick & !pick_live then n.replay_next := s.pick_target + 1; endif;
  n.live_held := s.live_held + ((pick & pick_live) ? 1 : 0) - ((head_done & s.held_mode[0] = LIVE) ? 1 : 0);

  -- live queue, push on commit and pop on release
  pop_live := head_done & s.held_mode[0] = LIVE;
  push_live := commit & s.pending_mode = LIVE;
  live_n := s.live_count_queued;
  if decide & s.prep_mode = LIVE & s.prep_entering then live_n := s.live_held; endif;
  if decide & s.prep_mode = CAPTURE & start_now then live_n := 0; endif;
  if pop_live then
    for i: 0..RING-2 do
      if i + 1 < s.live_count_queued then n.live_queue[i] := s.live_queue[i + 1]; endif;
    endfor;
    live_n := live_n - 1;
  endif;
  if push_live then
    assert live_n < RING "live queue overflow";
    n.live_queue[live_n] := s.pending_slot;
    live_n := live_n + 1;
  endif;
  n.live_count_queued := live_n;
  for i: ring_t do
    if i >= live_n then undefine n.live_queue[i]; endif;
  endfor;

  -- pick register, prepared a clock ahead, and the pick decided in this clock
  n.pick_q := pick_go;
  if pick_go then n.pick_target := s.pick_slot; else undefine n.pick_target; endif;
  n.pick_ready := can_pick() & s.reader_mode = s.q_mode
                  & ((pick_live & s.live_held < s.live_count_queued)
                     | (s.reader_mode = REPLAY & replay_slot() < s.captured));
  if n.pick_ready then
    if pick_live then n.pick_slot := s.live_queue[s.live_held]; else n.pick_slot := replay_slot(); endif;
    n.pick_captured := s.captured;
    if s.reader_mode = REPLAY then n.pick_replay_next := s.replay_next; else undefine n.pick_replay_next; endif;
    n.pick_queued := s.live_count_queued;
    n.pick_held := s.live_held;
  else
    undefine n.pick_slot;
    undefine n.pick_captured;
    undefine n.pick_replay_next;
    undefine n.pick_queued;
    undefine n.pick_held;
  endif;

  -- checker updates on the next state
  opened := decide & s.take_q;
  played := out_load & s.packed_first & s.held_mode[0] = LIVE;
  if played then played_slot := s.frame_slot[0]; endif;
  appended := commit & s.pending_mode = LIVE;
  if appended then appended_slot := s.pending_slot; endif;
  s := n;
  for i: slot_t do
    if !s.committed[i] & !(s.pending_valid & s.pending_slot = i) & !(opened & i = s.writer_slot)
       & !((s.writer_state = W_START | s.writer_state = W_DATA | s.writer_state = W_END) & s.writer_slot = i) then
      for c: channel_t do s.channel[c].memory[i] := false; endfor;
    endif;
  endfor;
  if played then played_live(played_slot); endif;
  if appended then
    s.order[s.order_n] := appended_slot;
    s.order_n := s.order_n + 1;
  endif;
  if opened then forget(s.writer_slot); endif;
endrule;
endruleset;

-- properties

invariant "reader holds committed slots only"
  forall i: 0..1 do s.frame_valid[i] -> s.committed[s.frame_slot[i]] endforall;

invariant "open slot is neither held nor committed"
  (s.writer_state = W_START | s.writer_state = W_DATA | s.writer_state = W_END)
    -> (!held(s.writer_slot) & !s.committed[s.writer_slot]);

invariant "live queue holds committed slots"
  forall i: ring_t do i < s.live_count_queued -> s.committed[s.live_queue[i]] endforall;

liveness "commit completes"
  !s.pending_valid;

liveness "write queues drain"
  forall c: channel_t do s.queue[c].n = 0 & !s.queue[c].cmd_pending endforall;

liveness "reader drains"
  !s.frame_valid[0];
