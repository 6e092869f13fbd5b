-- ============================================================================
-- wcb_messages.m    Two buffers and one L2: RFO, fill, drain, recall
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  CORES            : 2;
  ENTRIES          : 2;
  LINES            : 2;
  BYTES            : 2;
  CREDITS          : 2;
  DRAIN_LINES      : 2;
  OPEN_BEATS       : 2;
  PROGRAM_LENGTH   : 3;
  RESETS           : 1;

  -- Setting RECALL to false keeps L2 from recalling, and the crossed
  -- allocation order of the two cores then deadlocks.
  RECALL           : true;

  -- Setting RECALL_DRAIN_FIX to false answers a recall of a Request or Wait
  -- entry with rfo_recall_drain = 0 even while the line that the entry held
  -- before it was reused still waits in the drain side, so L2 grants that line
  -- to the other core and two cores own it.
  RECALL_DRAIN_FIX : true;

type
  core_t   : 0..CORES-1;
  entry_t  : 0..ENTRIES-1;
  line_t   : 0..LINES-1;
  byte_t   : 0..BYTES-1;
  index_t  : 0..PROGRAM_LENGTH;
  value_t  : 0..CORES*PROGRAM_LENGTH;
  count_e  : 0..ENTRIES;
  count_d  : 0..DRAIN_LINES;
  count_o  : 0..OPEN_BEATS;
  credit_t : 0..CREDITS;

  state_t  : enum { Free, Request, Wait, Owned, Closed };

  line_data_t : array [byte_t] of value_t;
  line_mask_t : array [byte_t] of boolean;

  entry_r : record
    state  : state_t;
    line   : line_t;
    mask   : line_mask_t;
    data   : line_data_t;
    filled : boolean;
  end;

  beat_r : record
    id   : entry_t;
    line : line_t;
    mask : line_mask_t;
    data : line_data_t;
  end;

  rfo_r : record
    id   : entry_t;
    line : line_t;
  end;

  core_r : record
    in_reset   : boolean;
    rfo_active : boolean;
    credits    : credit_t;
    entry      : array [entry_t] of entry_r;
    head       : entry_t;
    used       : count_e;
    drain      : array [count_d] of beat_r;
    drain_used : count_d;
    open_line  : array [count_o] of line_t;
    open_used  : count_o;
    pc         : index_t;
  end;

  -- L2's side of one core's link
  link_r : record
    rfo          : array [count_e] of rfo_r;
    rfo_used     : count_e;
    credits      : credit_t;
    credits_sent : boolean;
    waiting      : array [entry_t] of boolean;
    waiting_line : array [entry_t] of line_t;
    current_line : array [entry_t] of line_t;
    fill         : array [entry_t] of boolean;
    fill_data    : array [entry_t] of line_data_t;
    recall       : boolean;
    recall_id    : entry_t;
    recall_line  : line_t;
    ack          : boolean;
    ack_drain    : boolean;
    beat         : array [count_o] of beat_r;
    beat_used    : count_o;
    done         : count_o;
  end;

  owner_r : record
    held  : boolean;
    core  : core_t;
    id    : entry_t;
  end;

var
  core         : array [core_t] of core_r;
  link         : array [core_t] of link_r;
  owner        : array [line_t] of owner_r;
  memory       : array [line_t] of line_data_t;
  drained      : array [core_t] of array [line_t] of array [byte_t] of value_t;
  resets_left  : 0..RESETS;

-- ----------------------------------------------------------------------------
-- Stimulus
-- ----------------------------------------------------------------------------

-- Core 0 writes Y then X, core 1 writes X then Y, and each writes its second
-- line once more so that the line can be reallocated behind its own drain.
function program_line(c: core_t; i: index_t): line_t;
begin
  if (c = 0) = (i = 0) then return 1; else return 0; endif;
end;

function program_byte(c: core_t; i: index_t): byte_t;
begin
  return c;
end;

function write_value(c: core_t; i: index_t): value_t;
begin
  return c * PROGRAM_LENGTH + i + 1;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function slot(c: core_t; k: count_e): entry_t;
begin
  return (core[c].head + k) % ENTRIES;
end;

function is_open(s: state_t): boolean;
begin
  return s = Request | s = Wait | s = Owned;
end;

function open_entry(c: core_t; l: line_t): count_e;
begin
  for k: count_e do
    if k < core[c].used then
      if is_open(core[c].entry[slot(c, k)].state) & core[c].entry[slot(c, k)].line = l then
        return k;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

-- A closed entry, a line in the drain buffer or a beat without drain_done
function older_beat_open(c: core_t; l: line_t): boolean;
begin
  for e: entry_t do
    if core[c].entry[e].state = Closed & core[c].entry[e].line = l then
      return true;
    endif;
  endfor;
  for k: count_d do
    if k < core[c].drain_used then
      if core[c].drain[k].line = l then return true; endif;
    endif;
  endfor;
  for k: count_o do
    if k < core[c].open_used then
      if core[c].open_line[k] = l then return true; endif;
    endif;
  endfor;
  return false;
end;

function drain_side_holds(c: core_t; e: entry_t): boolean;
begin
  if core[c].entry[e].state = Closed then return true; endif;
  for k: count_d do
    if k < core[c].drain_used then
      if core[c].drain[k].id = e then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure clear_entry(c: core_t; e: entry_t);
begin
  core[c].entry[e].state := Free;
  undefine core[c].entry[e].line;
  undefine core[c].entry[e].mask;
  undefine core[c].entry[e].data;
  undefine core[c].entry[e].filled;
end;

procedure clear_link(c: core_t);
begin
  undefine link[c].rfo;
  link[c].rfo_used := 0;
  link[c].credits := 0;
  link[c].credits_sent := false;
  for e: entry_t do
    link[c].waiting[e] := false;
    undefine link[c].waiting_line[e];
    undefine link[c].current_line[e];
    link[c].fill[e] := false;
    undefine link[c].fill_data[e];
  endfor;
  link[c].recall := false;
  undefine link[c].recall_id;
  undefine link[c].recall_line;
  link[c].ack := false;
  undefine link[c].ack_drain;
  undefine link[c].beat;
  link[c].beat_used := 0;
  link[c].done := 0;
end;

procedure clear_core(c: core_t);
begin
  core[c].rfo_active := false;
  core[c].credits := 0;
  for e: entry_t do clear_entry(c, e); endfor;
  core[c].head := 0;
  core[c].used := 0;
  undefine core[c].drain;
  core[c].drain_used := 0;
  undefine core[c].open_line;
  core[c].open_used := 0;
end;

procedure release(l: line_t);
begin
  owner[l].held := false;
  undefine owner[l].core;
  undefine owner[l].id;
end;

function all_done(): boolean;
begin
  for c: core_t do
    if core[c].pc != PROGRAM_LENGTH | core[c].used != 0 | core[c].drain_used != 0
       | core[c].open_used != 0 | core[c].in_reset | !core[c].rfo_active
       | link[c].rfo_used != 0 | link[c].beat_used != 0 | link[c].done != 0
       | link[c].recall | link[c].ack then
      return false;
    endif;
    for e: entry_t do
      if link[c].waiting[e] | link[c].fill[e] then return false; endif;
    endfor;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for c: core_t do
    core[c].in_reset := false;
    core[c].pc := 0;
    clear_core(c);
    clear_link(c);
    for l: line_t do
      for b: byte_t do drained[c][l][b] := 0; endfor;
    endfor;
  endfor;
  for l: line_t do
    release(l);
    for b: byte_t do memory[l][b] := 0; endfor;
  endfor;
  resets_left := RESETS;
end;

ruleset c: core_t do

-- ----------------------------------------------------------------------------
-- Reset of one core and of L2's side of its link
-- ----------------------------------------------------------------------------

rule "reset asserted"
  resets_left > 0 & !core[c].in_reset
==>
begin
  resets_left := resets_left - 1;
  core[c].in_reset := true;
  clear_core(c);
  clear_link(c);
  for l: line_t do
    if owner[l].held then
      if owner[l].core = c then release(l); endif;
    endif;
  endfor;
end;

rule "reset released"
  core[c].in_reset
==>
begin
  core[c].in_reset := false;
end;

rule "counter counts"
  !core[c].in_reset & !core[c].rfo_active
==>
begin
  core[c].rfo_active := true;
end;

-- ----------------------------------------------------------------------------
-- Element lookup: merge or allocate
-- ----------------------------------------------------------------------------

rule "element"
  !core[c].in_reset & core[c].pc < PROGRAM_LENGTH
  & (open_entry(c, program_line(c, core[c].pc)) < ENTRIES | core[c].used < ENTRIES)
==>
var l: line_t; b: byte_t; k: count_e; e: entry_t;
begin
  l := program_line(c, core[c].pc);
  b := program_byte(c, core[c].pc);
  k := open_entry(c, l);
  if k = ENTRIES then
    e := slot(c, core[c].used);
    core[c].used := core[c].used + 1;
    core[c].entry[e].state := Request;
    core[c].entry[e].line := l;
    core[c].entry[e].filled := false;
    for i: byte_t do core[c].entry[e].mask[i] := false; endfor;
  else
    e := slot(c, k);
  endif;
  core[c].entry[e].mask[b] := true;
  core[c].entry[e].data[b] := write_value(c, core[c].pc);
  core[c].pc := core[c].pc + 1;
end;

-- ----------------------------------------------------------------------------
-- RFO, oldest ready entry first
-- ----------------------------------------------------------------------------

rule "rfo issued"
  !core[c].in_reset & core[c].credits > 0
  & exists k: count_e do
      k < core[c].used & core[c].entry[slot(c, k)].state = Request
      & !older_beat_open(c, core[c].entry[slot(c, k)].line)
    endexists
==>
var e: entry_t; found: boolean;
begin
  found := false;
  for k: count_e do
    if !found & k < core[c].used then
      e := slot(c, k);
      if core[c].entry[e].state = Request & !older_beat_open(c, core[c].entry[e].line) then
        found := true;
        core[c].entry[e].state := Wait;
        core[c].credits := core[c].credits - 1;
        assert link[c].rfo_used < ENTRIES "RFO channel overflow";
        link[c].rfo[link[c].rfo_used].id := e;
        link[c].rfo[link[c].rfo_used].line := core[c].entry[e].line;
        link[c].rfo_used := link[c].rfo_used + 1;
      endif;
    endif;
  endfor;
end;

rule "credit returned"
  !core[c].in_reset & link[c].credits > 0
==>
begin
  if !core[c].rfo_active then
    error "credit while the counter does not count";
  endif;
  assert core[c].credits < CREDITS "credit counter above the credits L2 holds";
  core[c].credits := core[c].credits + 1;
  link[c].credits := link[c].credits - 1;
end;

-- ----------------------------------------------------------------------------
-- Fill accepted
-- ----------------------------------------------------------------------------

ruleset e: entry_t do
rule "fill accepted"
  !core[c].in_reset & link[c].fill[e]
==>
begin
  if core[c].entry[e].state != Wait then
    error "fill for an entry not in Wait";
  endif;
  for b: byte_t do
    if !core[c].entry[e].mask[b] then
      core[c].entry[e].data[b] := link[c].fill_data[e][b];
    endif;
  endfor;
  core[c].entry[e].state := Owned;
  core[c].entry[e].filled := true;
  link[c].fill[e] := false;
  undefine link[c].fill_data[e];
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Drain: close at the head, copy to the drain buffer, grant, drain_done
-- ----------------------------------------------------------------------------

-- Any of the close rules (full, high water, idle, flush) may hold at any time.
rule "head closed"
  !core[c].in_reset & core[c].used > 0
  & core[c].entry[core[c].head].state = Owned
  & core[c].drain_used < DRAIN_LINES
==>
begin
  core[c].entry[core[c].head].state := Closed;
end;

rule "head copied to drain buffer"
  !core[c].in_reset & core[c].used > 0
  & core[c].entry[core[c].head].state = Closed
==>
var e: entry_t;
begin
  e := core[c].head;
  assert core[c].drain_used < DRAIN_LINES "drain buffer overflow";
  core[c].drain[core[c].drain_used].id := e;
  core[c].drain[core[c].drain_used].line := core[c].entry[e].line;
  core[c].drain[core[c].drain_used].mask := core[c].entry[e].mask;
  core[c].drain[core[c].drain_used].data := core[c].entry[e].data;
  core[c].drain_used := core[c].drain_used + 1;
  clear_entry(c, e);
  core[c].head := (e + 1) % ENTRIES;
  core[c].used := core[c].used - 1;
end;

rule "drain granted"
  !core[c].in_reset & core[c].drain_used > 0 & core[c].open_used < OPEN_BEATS
==>
begin
  assert link[c].beat_used < OPEN_BEATS "drain channel overflow";
  link[c].beat[link[c].beat_used] := core[c].drain[0];
  link[c].beat_used := link[c].beat_used + 1;
  core[c].open_line[core[c].open_used] := core[c].drain[0].line;
  core[c].open_used := core[c].open_used + 1;
  for k: count_d do
    if k + 1 < core[c].drain_used then
      core[c].drain[k] := core[c].drain[k + 1];
    endif;
  endfor;
  core[c].drain_used := core[c].drain_used - 1;
  undefine core[c].drain[core[c].drain_used];
end;

rule "drain beat written"
  !core[c].in_reset & link[c].beat_used > 0
==>
var beat: beat_r;
begin
  beat := link[c].beat[0];
  if !owner[beat.line].held then
    error "drain of a line that no core owns";
  endif;
  if owner[beat.line].core != c then
    error "drain of a line that another core owns";
  endif;
  for b: byte_t do
    if beat.mask[b] then
      if beat.data[b] <= drained[c][beat.line][b] then
        error "drain out of program order";
      endif;
      drained[c][beat.line][b] := beat.data[b];
    else
      if beat.data[b] != memory[beat.line][b] then
        error "unwritten byte of a drain differs from memory";
      endif;
    endif;
  endfor;
  for b: byte_t do
    if beat.mask[b] then memory[beat.line][b] := beat.data[b]; endif;
  endfor;
  release(beat.line);
  for k: count_o do
    if k + 1 < link[c].beat_used then
      link[c].beat[k] := link[c].beat[k + 1];
    endif;
  endfor;
  link[c].beat_used := link[c].beat_used - 1;
  undefine link[c].beat[link[c].beat_used];
  link[c].done := link[c].done + 1;
end;

rule "drain_done"
  !core[c].in_reset & link[c].done > 0
==>
begin
  if core[c].open_used = 0 then
    error "drain_done without an open beat";
  endif;
  for k: count_o do
    if k + 1 < core[c].open_used then
      core[c].open_line[k] := core[c].open_line[k + 1];
    endif;
  endfor;
  core[c].open_used := core[c].open_used - 1;
  undefine core[c].open_line[core[c].open_used];
  link[c].done := link[c].done - 1;
end;

-- ----------------------------------------------------------------------------
-- Recall and its acknowledge
-- ----------------------------------------------------------------------------

rule "recall answered"
  !core[c].in_reset & link[c].recall & !link[c].ack
==>
var e: entry_t; drain: boolean;
begin
  e := link[c].recall_id;
  switch core[c].entry[e].state
  case Owned:
    for b: byte_t do
      if !core[c].entry[e].mask[b] then undefine core[c].entry[e].data[b]; endif;
    endfor;
    core[c].entry[e].filled := false;
    core[c].entry[e].state := Request;
    drain := false;
  case Request, Wait:
    drain := RECALL_DRAIN_FIX & drain_side_holds(c, e);
  case Closed, Free:
    drain := true;
  endswitch;
  link[c].recall := false;
  link[c].ack := true;
  link[c].ack_drain := drain;
end;

-- ----------------------------------------------------------------------------
-- L2
-- ----------------------------------------------------------------------------

rule "L2 sends initial credits"
  !core[c].in_reset & core[c].rfo_active & !link[c].credits_sent
==>
begin
  link[c].credits := CREDITS;
  link[c].credits_sent := true;
end;

-- The acknowledge of a recall leaves no later than the RFO that the entry
-- sends again, so L2 takes an acknowledge first when both arrive together.
rule "L2 takes RFO"
  !core[c].in_reset & link[c].rfo_used > 0
  & !(link[c].ack & link[c].recall_id = link[c].rfo[0].id)
==>
var request: rfo_r;
begin
  request := link[c].rfo[0];
  if owner[request.line].held then
    if owner[request.line].core = c then
      error "RFO from the core that owns the line";
    endif;
  endif;
  if link[c].waiting[request.id] | link[c].fill[request.id] then
    error "RFO for an entry with an RFO open";
  endif;
  link[c].waiting[request.id] := true;
  link[c].waiting_line[request.id] := request.line;
  link[c].current_line[request.id] := request.line;
  for k: count_e do
    if k + 1 < link[c].rfo_used then
      link[c].rfo[k] := link[c].rfo[k + 1];
    endif;
  endfor;
  link[c].rfo_used := link[c].rfo_used - 1;
  undefine link[c].rfo[link[c].rfo_used];
  link[c].credits := link[c].credits + 1;
end;

ruleset e: entry_t do

-- The block acts on a recall at Q+1, before any fill that L2 sends after Q
-- can reach it, so no fill goes to a core with a recall open.
rule "L2 grants"
  !core[c].in_reset & !link[c].recall
  & link[c].waiting[e] & !owner[link[c].waiting_line[e]].held
==>
var l: line_t;
begin
  l := link[c].waiting_line[e];
  owner[l].held := true;
  owner[l].core := c;
  owner[l].id := e;
  link[c].waiting[e] := false;
  undefine link[c].waiting_line[e];
  link[c].fill[e] := true;
  link[c].fill_data[e] := memory[l];
end;

-- L2 recalls a line from the entry that it granted the line to, once that fill
-- has been accepted, when another core waits for the line. An entry id names
-- the line of the latest RFO that L2 has taken from it.
ruleset d: core_t do
ruleset f: entry_t do
rule "L2 recalls"
  RECALL & c != d & !core[c].in_reset & !core[d].in_reset
  & link[d].waiting[f] & owner[link[d].waiting_line[f]].held
  & owner[link[d].waiting_line[f]].core = c & owner[link[d].waiting_line[f]].id = e
  & link[c].current_line[e] = link[d].waiting_line[f]
  & !link[c].waiting[e] & !link[c].fill[e] & !link[c].recall & !link[c].ack
==>
begin
  link[c].recall := true;
  link[c].recall_id := e;
  link[c].recall_line := link[d].waiting_line[f];
end;
endruleset;
endruleset;

endruleset;

-- A release by ack waits behind every beat of that line that L2 has taken
-- from this core, because that beat carries newer data than memory.
rule "L2 takes recall ack"
  !core[c].in_reset & link[c].ack
  & !(exists k: count_o do k < link[c].beat_used & link[c].beat[k].line = link[c].recall_line endexists)
==>
var l: line_t;
begin
  l := link[c].recall_line;
  if !link[c].ack_drain & owner[l].held then
    if owner[l].core = c & owner[l].id = link[c].recall_id then
      release(l);
    endif;
  endif;
  link[c].ack := false;
  undefine link[c].ack_drain;
  undefine link[c].recall_id;
  undefine link[c].recall_line;
end;

endruleset;

rule "finished"
  all_done()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- At most one core holds a line: an owned or closed entry, a line in its
-- drain side, a beat in flight or a fill in flight.
function holds(c: core_t; l: line_t): boolean;
begin
  for e: entry_t do
    if (core[c].entry[e].state = Owned | core[c].entry[e].state = Closed)
       & core[c].entry[e].line = l then
      return true;
    endif;
    if link[c].fill[e] then
      if owner[l].held & owner[l].core = c & owner[l].id = e then return true; endif;
    endif;
  endfor;
  for k: count_d do
    if k < core[c].drain_used then
      if core[c].drain[k].line = l then return true; endif;
    endif;
  endfor;
  for k: count_o do
    if k < link[c].beat_used then
      if link[c].beat[k].line = l then return true; endif;
    endif;
  endfor;
  return false;
end;

invariant "single owner per line"
  forall l: line_t do
    !(holds(0, l) & holds(1, l))
  endforall;

invariant "a core holds only lines that L2 gave it"
  forall c: core_t do forall l: line_t do
    holds(c, l) -> (owner[l].held & owner[l].core = c)
  endforall endforall;

invariant "fill keeps written bytes"
  forall c: core_t do forall e: entry_t do
    core[c].entry[e].state = Owned ->
      forall b: byte_t do
        core[c].entry[e].mask[b] ->
          (core[c].entry[e].data[b] > c * PROGRAM_LENGTH
           & core[c].entry[e].data[b] <= (c + 1) * PROGRAM_LENGTH)
      endforall
  endforall endforall;

invariant "one open entry per line"
  forall c: core_t do forall l: line_t do
    forall e: entry_t do forall f: entry_t do
      (e != f & is_open(core[c].entry[e].state) & is_open(core[c].entry[f].state))
        -> (core[c].entry[e].line != l | core[c].entry[f].line != l)
    endforall endforall
  endforall endforall;

liveness "every element drains or is lost in reset"
  all_done();
