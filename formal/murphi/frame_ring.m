-- Frame ring of frame_bridge: writer, channels and reader as message passing

const
  -- environment switches, set per run
  CORE_RESET: true;
  MEM_RESET: true;
  LINK_LOSS: true;
  MODES_OFF: 0;            -- modes the host never sets, as a bit mask
  CAPTURE_COUNT: 1;        -- 1: the live ring follows the capture, SLOTS: live waits
  LOOP: true;
  PRELOAD: false;          -- start with a held capture of CAPTURE_COUNT frames
  ENTRY_TRIM: true;        -- stale live slots go when the mode turns live

  SLOTS: 3;
  RING: 2;                 -- live ring, scaled down from 4
  CHANNELS: 2;
  QUEUE_DEPTH: 1;          -- per-channel command queue
  RESPONSE_DEPTH: 1;       -- wack and read data queues
  LIVE_EVERY: 2;           -- live takes every second frame, scaled down from 4

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  ring_t: 0..RING-1;
  ring_count_t: 0..RING;
  channel_t: 0..CHANNELS-1;
  queue_count_t: 0..QUEUE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  mode_t: enum { IDLE, LIVE, CAPTURE, REPLAY };
  command_kind_t: enum { WR, RD };

  command_t: record
    kind: command_kind_t;
    slot: slot_t;
    fresh: boolean;        -- WR only, cleared when its slot is reopened
  end;

  group_kind_t: enum { G_SOF, G_EOF };

  group_t: record
    kind: group_kind_t;
    replay: boolean;
    slot: slot_t;          -- replay only
    flush: boolean;        -- eof only
  end;

  held_t: record
    slot: slot_t;
    mode: mode_t;
    sent: array [channel_t] of boolean;
  end;

var
  -- host and environment
  cfg_mode: mode_t;
  cfg_loop: boolean;
  cfg_keep: boolean;
  cfg_count: 1..SLOTS;
  env_stop: boolean;

  -- sensor link, position of the next event: 0 sof, 1..CHANNELS data, CHANNELS+1 eof
  link_up: boolean;
  link_pos: 0..CHANNELS+1;
  recovering: boolean;

  -- writer
  w_mode: mode_t;
  w_open: boolean;
  w_slot: slot_t;
  w_frame_mode: mode_t;
  live_count: 0..LIVE_EVERY-1;
  live_base: slot_t;
  live_wp: ring_t;
  capture_started: boolean;
  capture_next: count_t;
  w_out: array [channel_t] of 0..2*QUEUE_DEPTH;

  -- closing frame, waits for its wacks
  c_busy: boolean;
  c_slot: slot_t;
  c_mode: mode_t;
  c_wait: array [channel_t] of 0..2*QUEUE_DEPTH;

  -- slot table
  committed: array [slot_t] of boolean;
  stale: array [slot_t] of boolean;    -- live slot queued when live was last entered
  captured: count_t;
  live_queue: array [ring_t] of slot_t;
  live_n: ring_count_t;

  -- channels
  cmd_n: array [channel_t] of queue_count_t;
  cmd_q: array [channel_t] of array [queue_index_t] of command_t;
  rd_n: array [channel_t] of 0..RESPONSE_DEPTH;
  rd_q: array [channel_t] of array [0..RESPONSE_DEPTH-1] of boolean;
  memory: array [channel_t] of array [slot_t] of boolean;   -- holds the data of the slot's current frame

  -- reader
  r_n: 0..2;
  r_frame: array [0..1] of held_t;
  r_started: boolean;      -- sof of frame 0 sent
  r_live: 0..2;            -- live frames held, the head of live_queue
  r_mode: mode_t;
  replay_next: count_t;
  r_discard: array [channel_t] of 0..2;

  -- bridge to core, the fifo itself is folded into the core
  fifo_reset: boolean;

  -- core
  core_in_frame: boolean;
  core_tail: boolean;
  core_last_valid: boolean;
  core_last: group_t;

-- helpers

function held(s: slot_t): boolean;
begin
  for i: 0..1 do
    if i < r_n & r_frame[i].slot = s then return true; endif;
  endfor;
  return false;
end;

function queued_live(s: slot_t): boolean;
begin
  for i: ring_t do
    if i < live_n & live_queue[i] = s then return true; endif;
  endfor;
  return false;
end;

function queued(c: channel_t; k: command_kind_t): 0..QUEUE_DEPTH;
  var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: queue_index_t do
    if i < cmd_n[c] then
      if cmd_q[c][i].kind = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function reads_expected(c: channel_t): 0..2;
  var n: 0..2;
begin
  n := 0;
  for i: 0..1 do
    if i < r_n then
      if r_frame[i].sent[c] & !(i = 0 & c = 0 & r_started) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure push_cmd(c: channel_t; k: command_kind_t; s: slot_t);
begin
  assert cmd_n[c] < QUEUE_DEPTH "command queue overflow";
  cmd_q[c][cmd_n[c]].kind := k;
  cmd_q[c][cmd_n[c]].slot := s;
  if k = WR then cmd_q[c][cmd_n[c]].fresh := true; else undefine cmd_q[c][cmd_n[c]].fresh; endif;
  cmd_n[c] := cmd_n[c] + 1;
end;

procedure pop_cmd(c: channel_t);
begin
  for i: queue_index_t do
    if i + 1 < cmd_n[c] then cmd_q[c][i] := cmd_q[c][i + 1]; endif;
  endfor;
  cmd_n[c] := cmd_n[c] - 1;
  undefine cmd_q[c][cmd_n[c]];
end;

procedure pop_rd(c: channel_t);
begin
  for i: 0..RESPONSE_DEPTH-1 do
    if i + 1 < rd_n[c] then rd_q[c][i] := rd_q[c][i + 1]; endif;
  endfor;
  rd_n[c] := rd_n[c] - 1;
  undefine rd_q[c][rd_n[c]];
end;

procedure core_receive(g: group_t);
begin
  if g.kind = G_SOF then
    assert !core_in_frame "sof inside a frame";
    core_tail := false;
    if core_last_valid & g.replay & core_last.replay then
      assert g.slot = core_last.slot + 1 | g.slot = 0 "replay out of slot order";
    endif;
    core_last := g;
    core_last_valid := true;
    core_in_frame := true;
  else
    assert core_in_frame "eof outside a frame";
    core_in_frame := false;
    core_tail := !g.flush;
  endif;
end;

procedure push_group(k: group_kind_t; f: held_t; flush: boolean);
  var g: group_t;
begin
  g.kind := k;
  g.replay := f.mode = REPLAY;
  if f.mode = REPLAY then g.slot := f.slot; else undefine g.slot; endif;
  if k = G_EOF then g.flush := flush; else undefine g.flush; endif;
  core_receive(g);
end;

procedure pop_live_head();
begin
  for i: ring_t do
    if i + 1 < live_n then live_queue[i] := live_queue[i + 1]; endif;
  endfor;
  live_n := live_n - 1;
  undefine live_queue[live_n];
end;

procedure clear_slot(s: slot_t);
begin
  committed[s] := false;
  stale[s] := false;
end;

-- queued live slots the reader does not hold
procedure drop_unheld_live();
begin
  while live_n > r_live do
    clear_slot(live_queue[live_n - 1]);
    live_n := live_n - 1;
    undefine live_queue[live_n];
  endwhile;
end;

procedure open_frame(s: slot_t; m: mode_t);
begin
  assert !held(s) "writer opens a slot the reader holds";
  clear_slot(s);
  for c: channel_t do
    memory[c][s] := false;
    for i: queue_index_t do
      if i < cmd_n[c] then
        if cmd_q[c][i].kind = WR & cmd_q[c][i].slot = s then cmd_q[c][i].fresh := false; endif;
      endif;
    endfor;
  endfor;
  w_open := true;
  w_slot := s;
  w_frame_mode := m;
end;

procedure abandon_frame();
begin
  w_open := false;
  undefine w_slot;
  undefine w_frame_mode;
  live_count := 0;
end;

function replay_wrap(s: count_t): count_t;
begin
  if s >= captured & cfg_loop then return 0; endif;
  return s;
end;

procedure release_head();
begin
  if r_frame[0].mode = LIVE then
    assert live_n > 0 & live_queue[0] = r_frame[0].slot "live release out of order";
    pop_live_head();
    r_live := r_live - 1;
    clear_slot(r_frame[0].slot);
  endif;
  r_frame[0] := r_frame[1];
  undefine r_frame[1];
  r_n := r_n - 1;
  r_started := false;
end;

-- bridge-side reaction to a reset of the core fifo: frames already started
-- toward the core are dropped, frames not yet started are read again
procedure reader_abort();
begin
  for i: 0..1 do
    if i < r_n then
      for c: channel_t do
        if r_frame[i].sent[c] & !(i = 0 & c = 0 & r_started) then
          r_discard[c] := r_discard[c] + 1;
        endif;
      endfor;
    endif;
  endfor;
  if r_n > 0 then
    if r_started then
      if r_frame[0].mode = REPLAY then replay_next := r_frame[0].slot + 1; endif;
      release_head();
    endif;
    if r_n > 0 & r_frame[0].mode = REPLAY then replay_next := r_frame[0].slot; endif;
  endif;
  r_live := 0;
  r_n := 0;
  r_started := false;
  undefine r_frame;
end;

procedure core_reset_state();
begin
  core_in_frame := false;
  core_tail := false;
  core_last_valid := false;
  undefine core_last;
end;

procedure bridge_reset();
begin
  w_mode := IDLE;
  w_open := false;
  undefine w_slot;
  undefine w_frame_mode;
  live_count := 0;
  undefine live_base;
  live_wp := 0;
  capture_started := false;
  capture_next := 0;
  c_busy := false;
  undefine c_slot;
  undefine c_mode;
  for c: channel_t do
    w_out[c] := 0;
    c_wait[c] := 0;
    cmd_n[c] := 0;
    rd_n[c] := 0;
    r_discard[c] := 0;
    for s: slot_t do memory[c][s] := false; endfor;
  endfor;
  undefine cmd_q;
  undefine rd_q;
  for s: slot_t do clear_slot(s); endfor;
  captured := 0;
  undefine live_queue;
  live_n := 0;
  r_n := 0;
  undefine r_frame;
  r_started := false;
  r_live := 0;
  r_mode := IDLE;
  replay_next := 0;
end;

function live_held_in_order(): boolean;
  var k: 0..2;
begin
  k := 0;
  for i: 0..1 do
    if i < r_n then
      if r_frame[i].mode = LIVE then
        if k >= live_n then return false; endif;
        if live_queue[k] != r_frame[i].slot then return false; endif;
        k := k + 1;
      endif;
    endif;
  endfor;
  return k = r_live;
end;

function quiet(): boolean;
begin
  if c_busy | core_tail | r_n > 0 then return false; endif;
  for c: channel_t do
    if cmd_n[c] > 0 | rd_n[c] > 0 then return false; endif;
  endfor;
  if cfg_mode = LIVE & r_mode = LIVE & live_n > 0 then return false; endif;
  return true;
end;

-- start

startstate "reset"
    cfg_mode := IDLE;
    cfg_loop := LOOP;
    cfg_keep := true;
    cfg_count := CAPTURE_COUNT;
    env_stop := false;
    link_up := true;
    link_pos := 0;
    recovering := false;
    bridge_reset();
    fifo_reset := false;
    core_reset_state();
    if PRELOAD then
      for i: slot_t do
        if i < CAPTURE_COUNT then
          committed[i] := true;
          for c: channel_t do memory[c][i] := true; endfor;
        endif;
      endfor;
      captured := CAPTURE_COUNT;
    endif;
  endstartstate;

-- host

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
  rule "host sets mode" !env_stop & cfg_mode != m & (MODES_OFF & mode_bit(m)) = 0 ==>
    -- committed live slots the reader does not hold are stale once live is entered again
    if m = LIVE then
      for k: ring_t do
        if k >= r_live & k < live_n then stale[live_queue[k]] := true; endif;
      endfor;
      if ENTRY_TRIM then drop_unheld_live(); endif;
    endif;
    cfg_mode := m;
    -- leaving capture ends the capture run without waiting for a frame start
    if m != CAPTURE then capture_started := false; endif;
  endrule;
endruleset;

rule "host toggles keep" !env_stop ==> cfg_keep := !cfg_keep; endrule;
rule "environment stops" !env_stop ==> env_stop := true; endrule;

-- link

rule "link loss" LINK_LOSS & !env_stop & link_up ==>
  link_up := false;
  undefine link_pos;
  if w_open then abandon_frame(); endif;
endrule;

ruleset p: 0..CHANNELS+1 do
  rule "link returns" !env_stop & !link_up ==>
    link_up := true;
    link_pos := p;
    live_count := 0;
    recovering := true;
  endrule;
endruleset;

rule "sensor sof" !env_stop & link_up & link_pos = 0 ==>
  var m: mode_t;
  var entering: boolean;
  var base_ok: boolean;
  var base: slot_t;
  var s: slot_t;
begin
  m := cfg_mode;
  entering := m != w_mode;
  w_mode := m;
  link_pos := 1;
  if m != CAPTURE then capture_started := false; endif;

  if m = LIVE then
    -- ring placement follows the held capture
    base_ok := true;
    if cfg_keep & captured > 0 then
      if captured <= SLOTS - RING then base := captured; else base_ok := false; endif;
    else
      base := 0;
    endif;
    if entering then
      live_count := 0;
      -- stale committed frames of an earlier live period are dropped
      drop_unheld_live();
    endif;
    if !base_ok then
      undefine live_base;
    elsif isundefined(live_base) | live_base != base then
      live_base := base;
      live_wp := 0;
    endif;
    if recovering then
      assert live_count = 0 "first frame after recovery not taken";
      recovering := false;
    endif;
    -- a capture frame still committing keeps live out, or it could truncate the capture under it
    if live_count = 0 & base_ok & !(c_busy & c_mode != LIVE) then
      s := live_base + live_wp;
      -- occupancy is checked as well as the slot, because a ring moved by a released capture still has frames queued at its old place
      if !held(s) & !queued_live(s) & !(c_busy & c_slot = s) & live_n + (c_busy ? 1 : 0) < RING then
        -- a released capture is dropped as a whole once live writes into it
        if s < captured then
          for i: slot_t do
            if i < captured & !held(i) & !queued_live(i) then clear_slot(i); endif;
          endfor;
          captured := 0;
        endif;
        open_frame(s, LIVE);
        live_wp := (live_wp + 1) % RING;
      endif;
    endif;
    live_count := (live_count + 1) % LIVE_EVERY;
  elsif m = CAPTURE then
    recovering := false;
    -- a capture starts only once the reader holds nothing and no commit is pending
    if !capture_started & r_n = 0 & !c_busy then
      capture_started := true;
      capture_next := 0;
      captured := 0;
      for i: slot_t do clear_slot(i); endfor;
      undefine live_queue;
      live_n := 0;
    endif;
    if capture_started & capture_next < cfg_count then
      open_frame(capture_next, CAPTURE);
    endif;
  else
    recovering := false;
  endif;

  -- a frame the writer does not take passes in one step
  if !w_open then link_pos := 0; endif;
endrule;

ruleset c: channel_t do
  rule "sensor data" !env_stop & link_up & link_pos = c + 1 & (!w_open | cmd_n[c] < QUEUE_DEPTH) ==>
    if w_open then
      assert !held(w_slot) "write into a held slot";
      assert w_frame_mode != LIVE | w_slot >= captured "live write into held capture";
      push_cmd(c, WR, w_slot);
      w_out[c] := w_out[c] + 1;
    endif;
    link_pos := link_pos + 1;
  endrule;
endruleset;

rule "sensor eof" !env_stop & link_up & link_pos = CHANNELS + 1 & (!w_open | !c_busy) ==>
  if w_open then
    c_busy := true;
    c_slot := w_slot;
    c_mode := w_frame_mode;
    for c: channel_t do c_wait[c] := w_out[c]; endfor;
    if w_frame_mode = CAPTURE then capture_next := capture_next + 1; endif;
    w_open := false;
    undefine w_slot;
    undefine w_frame_mode;
  endif;
  link_pos := 0;
endrule;

-- writer completion

procedure wack(c: channel_t);
begin
  assert w_out[c] > 0 "wack without an outstanding write";
  w_out[c] := w_out[c] - 1;
  if c_busy & c_wait[c] > 0 then c_wait[c] := c_wait[c] - 1; endif;
end;

rule "commit" c_busy & forall c: channel_t do c_wait[c] = 0 endforall ==>
  assert !held(c_slot) "commit of a held slot";
  committed[c_slot] := true;
  if c_mode = CAPTURE then
    assert c_slot = captured "capture commits out of order";
    captured := captured + 1;
  elsif c_mode = LIVE then
    assert live_n < RING "live queue overflow";
    live_queue[live_n] := c_slot;
    live_n := live_n + 1;
  endif;
  c_busy := false;
  undefine c_slot;
  undefine c_mode;
  for c: channel_t do c_wait[c] := 0; endfor;
endrule;

-- channels execute in order

ruleset c: channel_t do
  -- the wack reaches the writer in the same step
  rule "channel write" cmd_n[c] > 0 & cmd_q[c][0].kind = WR ==>
    memory[c][cmd_q[c][0].slot] := cmd_q[c][0].fresh;
    pop_cmd(c);
    wack(c);
  endrule;

  rule "channel read" cmd_n[c] > 0 & cmd_q[c][0].kind = RD & rd_n[c] < RESPONSE_DEPTH ==>
    rd_q[c][rd_n[c]] := memory[c][cmd_q[c][0].slot];
    rd_n[c] := rd_n[c] + 1;
    pop_cmd(c);
  endrule;
endruleset;

-- reader

rule "reader follows mode" !fifo_reset & r_mode != cfg_mode & (r_n = 0 | (r_n = 1 & forall c: channel_t do r_frame[0].sent[c] endforall)) ==>
  r_mode := cfg_mode;
  if r_mode = REPLAY then replay_next := 0; endif;
endrule;

rule "reader picks" !fifo_reset & r_mode = cfg_mode & r_n < 2 &
    (r_n = 0 | forall c: channel_t do r_frame[r_n - 1].sent[c] endforall) &
    ((r_mode = LIVE & live_n > r_live) | (r_mode = REPLAY & replay_wrap(replay_next) < captured)) ==>
  var s: slot_t;
begin
  if r_mode = LIVE then
    s := live_queue[r_live];
    r_live := r_live + 1;
  else
    s := replay_wrap(replay_next);
    replay_next := s + 1;
  endif;
  assert committed[s] "reader picks an uncommitted slot";
  assert !stale[s] "reader picks a live slot committed before live was entered";
  r_frame[r_n].slot := s;
  r_frame[r_n].mode := r_mode;
  for c: channel_t do r_frame[r_n].sent[c] := false; endfor;
  r_n := r_n + 1;
endrule;

ruleset c: channel_t do
  rule "reader issues" r_n > 0 & !r_frame[r_n - 1].sent[c] & cmd_n[c] < QUEUE_DEPTH ==>
    push_cmd(c, RD, r_frame[r_n - 1].slot);
    r_frame[r_n - 1].sent[c] := true;
  endrule;

  rule "reader discards" r_discard[c] > 0 & rd_n[c] > 0 ==>
    pop_rd(c);
    r_discard[c] := r_discard[c] - 1;
  endrule;
endruleset;

rule "reader sends sof" !fifo_reset & r_n > 0 & !r_started & r_discard[0] = 0 & rd_n[0] > 0 ==>
  assert r_frame[0].sent[0] "read data not requested";
  assert committed[r_frame[0].slot] "read of an uncommitted slot";
  assert rd_q[0][0] "stale data on channel 0";
  pop_rd(0);
  push_group(G_SOF, r_frame[0], false);
  r_started := true;
endrule;

rule "reader sends eof" !fifo_reset & r_n > 0 & r_started & r_discard[1] = 0 & rd_n[1] > 0 ==>
  assert r_frame[0].sent[1] "read data not requested";
  assert committed[r_frame[0].slot] "read of an uncommitted slot";
  assert rd_q[1][0] "stale data on channel 1";
  pop_rd(1);
  push_group(G_EOF, r_frame[0], r_n < 2);
  release_head();
endrule;

-- core



-- resets of one domain alone

rule "core reset" CORE_RESET & !env_stop ==>
  core_reset_state();
  fifo_reset := true;
  reader_abort();
endrule;

rule "mem reset" MEM_RESET & !env_stop ==>
  bridge_reset();
  cfg_mode := IDLE;
  cfg_keep := true;
  -- the core flushes its pending tail on in_reset
  core_in_frame := false;
  core_tail := false;
  core_last_valid := false;
  undefine core_last;
  fifo_reset := true;
  recovering := false;
endrule;

rule "fifo leaves reset" fifo_reset ==>
  fifo_reset := false;
endrule;

rule "settled" env_stop & quiet() ==>
  env_stop := true;
endrule;

-- properties

invariant "reader holds committed slots only"
  forall i: 0..1 do i < r_n -> committed[r_frame[i].slot] endforall;

invariant "open slot is neither held nor committed"
  w_open -> (!held(w_slot) & !committed[w_slot]);

invariant "held capture protected"
  (w_open & w_frame_mode = LIVE) -> w_slot >= captured;

invariant "write accounting"
  forall c: channel_t do w_out[c] = queued(c, WR) endforall;

invariant "read accounting"
  forall c: channel_t do r_discard[c] + reads_expected(c) = rd_n[c] + queued(c, RD) endforall;

invariant "live frames held in commit order"
  live_held_in_order();

invariant "pending tail has a successor"
  core_tail -> (r_n > 0 | fifo_reset);

liveness "bridge settles or keeps replaying"
  !env_stop | quiet() | (cfg_mode = REPLAY & cfg_loop & captured > 0);
