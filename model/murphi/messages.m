-- Bigeye-REC lane and top messages

const
  LANES: 2;
  MAX_ROWS: 2;                -- scaled MAX_BEATS
  STAGE_ROWS: 4;              -- 2 * MAX_ROWS
  OUT_ROWS: 4;                -- 2 * MAX_ROWS
  LEAD_ROWS: 4;
  HIST_ROWS: 8;
  WINDOW_ROWS: 4;             -- HIST_ROWS - LEAD_ROWS
  PACKETS: 4;                 -- packets offered in one run
  RESETS: 1;                  -- core resets offered in one run
  EGRESS_DEPTH: 2;            -- scaled four-beat egress FIFO
  QUEUE: 6;                   -- packets a lane can hold: seeded plus a full staging ring
  PENDING: 3;
  SEEDED: 2;                  -- packets already in a lane at the second start state
  TOTAL: PACKETS + SEEDED;

  -- decisions under test, set false to see their counterexamples
  LEAD_FIRST_BEAT_ONLY: true;
  PENDING_CLEARED_BY_DROP: true;

type
  lane_t: scalarset(LANES);
  row_t: 0..TOTAL * MAX_ROWS;
  rows_t: 0..MAX_ROWS;
  seq_t: 0..TOTAL;
  slot_t: 0..QUEUE-1;
  count_t: 0..QUEUE;

  phase_t: enum { STAGING, STAGED, VERIFYING, PACKED };
  kind_t: enum { BEAT, DROP };

  packet_t: record
    start: row_t;
    rows: rows_t;             -- rows staged so far
    seq: seq_t;
    phase: phase_t;
    out_rows: rows_t;
    credited: rows_t;
    drained: rows_t;
  end;

  message_t: record
    valid: boolean;
    kind: kind_t;
    first: boolean;
    last: boolean;
    start: row_t;
    seq: seq_t;
  end;

  lane_state_t: record
    queue: array [slot_t] of packet_t;
    count: count_t;
    receiving: boolean;
    stage_used: 0..STAGE_ROWS;
    out_used: 0..OUT_ROWS;
    floor_valid: boolean;
    floor_row: row_t;
    floor_stale: boolean;       -- a first beat or drop arrived since the floor was last set
    free_rows: 0..STAGE_ROWS;   -- in_free rows in flight to the ingress
  end;

  tag_t: record
    epoch: 0..RESETS;
    row: row_t;
  end;

  beat_t: record
    lane: lane_t;
    seq: seq_t;
    last: boolean;
  end;

var
  -- ingress
  head: row_t;
  next_seq: seq_t;
  credits: array [lane_t] of 0..STAGE_ROWS;
  pending: array [lane_t] of record
    count: 0..PENDING;
    start: array [0..PENDING-1] of row_t;
  end;
  in_packet: boolean;
  in_lane: lane_t;
  in_rows: rows_t;            -- rows the packet will have, or MAX_ROWS + 1 beats when oversize
  in_oversize: boolean;
  in_sent: rows_t;
  in_start: row_t;
  bus: array [lane_t] of message_t;
  offered: 0..PACKETS;

  -- history and resets
  history: array [0..HIST_ROWS-1] of tag_t;
  epoch: 0..RESETS;

  -- lanes
  lane: array [lane_t] of lane_state_t;

  -- order FIFO and egress
  order: array [0..TOTAL-1] of lane_t;
  order_count: 0..TOTAL;
  egress_active: boolean;
  egress_lane: lane_t;
  egress_left: rows_t;        -- credits still to give for the current packet
  egress_seq: seq_t;          -- next packet to be given credits
  out_seq: seq_t;             -- next packet expected on m_axis
  credit_pipe: array [0..EGRESS_DEPTH-1] of lane_t;
  credit_count: 0..EGRESS_DEPTH;
  fifo: array [0..EGRESS_DEPTH-1] of beat_t;
  fifo_count: 0..EGRESS_DEPTH;
  ready_phase: 0..2;          -- 0 high and may fall, 1 low, 2 high for good
  seeded: boolean;            -- run from the second start state, without resets

-- helpers

function oldest_floor(): row_t;
var best: row_t;
begin
  best := TOTAL * MAX_ROWS;
  for l: lane_t do
    if lane[l].floor_valid & lane[l].floor_row < best then
      best := lane[l].floor_row;
    endif;
    if pending[l].count > 0 & pending[l].start[0] < best then
      best := pending[l].start[0];
    endif;
  endfor;
  return best;
end;

function any_floor(): boolean;
begin
  return exists l: lane_t do lane[l].floor_valid | pending[l].count > 0 endexists;
end;

function lead_ok(): boolean;
begin
  return !any_floor() | head + MAX_ROWS - 1 < oldest_floor() + LEAD_ROWS;
end;

procedure write_history(row: row_t);
begin
  history[row % HIST_ROWS].epoch := epoch;
  history[row % HIST_ROWS].row := row;
end;

procedure pop_pending(l: lane_t);
begin
  for j: 0..PENDING-2 do
    if j + 1 < pending[l].count then
      pending[l].start[j] := pending[l].start[j + 1];
    endif;
  endfor;
  undefine pending[l].start[pending[l].count - 1];
  pending[l].count := pending[l].count - 1;
end;

procedure sample_floor(l: lane_t);
begin
  while pending[l].count > 0 & lane[l].floor_valid & pending[l].start[0] <= lane[l].floor_row do
    pop_pending(l);
  endwhile;
end;

procedure clear_packet(l: lane_t; s: slot_t);
begin
  undefine lane[l].queue[s];
end;

procedure pop_packet(l: lane_t);
begin
  for j: 0..QUEUE-2 do
    if j + 1 < lane[l].count then
      lane[l].queue[j] := lane[l].queue[j + 1];
    endif;
  endfor;
  clear_packet(l, lane[l].count - 1);
  lane[l].count := lane[l].count - 1;
end;

-- the oldest packet whose verification has not finished
function unverified(l: lane_t): count_t;
begin
  for j: slot_t do
    if j < lane[l].count & lane[l].queue[j].phase != PACKED then
      return j;
    endif;
  endfor;
  return QUEUE;
end;

-- the oldest packed packet that still needs credits
function described(l: lane_t): count_t;
begin
  for j: slot_t do
    if j < lane[l].count & lane[l].queue[j].phase = PACKED & lane[l].queue[j].credited = 0 then
      return j;
    endif;
  endfor;
  return QUEUE;
end;

-- the oldest packed packet that still expects credits
function credit_target(l: lane_t): count_t;
begin
  for j: slot_t do
    if j < lane[l].count & lane[l].queue[j].phase = PACKED
       & lane[l].queue[j].credited < lane[l].queue[j].out_rows then
      return j;
    endif;
  endfor;
  return QUEUE;
end;

procedure reset_all();
begin
  head := 0;
  next_seq := 0;
  for l: lane_t do
    credits[l] := STAGE_ROWS;
    pending[l].count := 0;
    undefine pending[l].start;
    undefine bus[l];
    bus[l].valid := false;
    undefine lane[l].queue;
    lane[l].count := 0;
    lane[l].receiving := false;
    lane[l].stage_used := 0;
    lane[l].out_used := 0;
    lane[l].floor_valid := false;
    undefine lane[l].floor_row;
    lane[l].floor_stale := false;
    lane[l].free_rows := 0;
  endfor;
  in_packet := false;
  undefine in_lane;
  undefine in_rows;
  undefine in_oversize;
  undefine in_sent;
  undefine in_start;
  undefine order;
  order_count := 0;
  egress_active := false;
  undefine egress_lane;
  undefine egress_left;
  egress_seq := 0;
  out_seq := 0;
  undefine credit_pipe;
  credit_count := 0;
  undefine fifo;
  fifo_count := 0;
end;

startstate "reset"
begin
  undefine history;
  epoch := 0;
  offered := 0;
  ready_phase := 0;
  seeded := false;
  reset_all();
end;

-- one lane's output ring full of committed packets while m_axis_tready is low
ruleset l: lane_t do
  startstate "output full, tready low"
  begin
    undefine history;
    epoch := 0;
    offered := 1;               -- three new packets reach the review case
    ready_phase := 1;
    seeded := true;
    reset_all();
    for j: 0..SEEDED-1 do
      lane[l].queue[j].start := MAX_ROWS * j;
      lane[l].queue[j].rows := MAX_ROWS;
      lane[l].queue[j].seq := j;
      lane[l].queue[j].phase := PACKED;
      lane[l].queue[j].out_rows := MAX_ROWS;
      lane[l].queue[j].credited := 0;
      lane[l].queue[j].drained := 0;
      order[j] := l;
      for r: 0..MAX_ROWS-1 do
        write_history(MAX_ROWS * j + r);
      endfor;
    endfor;
    lane[l].count := SEEDED;
    lane[l].out_used := SEEDED * MAX_ROWS;
    order_count := SEEDED;
    next_seq := SEEDED;
    head := SEEDED * MAX_ROWS;
  end;
endruleset;

-- ingress: first beat, lead rule and staging credits

ruleset l: lane_t; rows: 1..MAX_ROWS + 1 do
  rule "ingress first beat"
    !in_packet & offered < PACKETS & !bus[l].valid & credits[l] >= MAX_ROWS
    & lead_ok() & pending[l].count < PENDING
  ==>
  begin
    offered := offered + 1;
    in_packet := true;
    in_lane := l;
    in_start := head;
    in_oversize := rows > MAX_ROWS;
    in_rows := (rows > MAX_ROWS) ? MAX_ROWS : rows;
    in_sent := 0;
    pending[l].start[pending[l].count] := head;
    pending[l].count := pending[l].count + 1;
  end;
endruleset;

rule "ingress beat"
  in_packet & !bus[in_lane].valid & (in_sent < in_rows | in_oversize)
  & (LEAD_FIRST_BEAT_ONLY | in_sent = 0 | head + in_sent < oldest_floor() + LEAD_ROWS)
==>
begin
  if in_oversize & in_sent = MAX_ROWS - 1 then
    -- beat MAX_BEATS of an oversize packet becomes the drop
    bus[in_lane].valid := true;
    bus[in_lane].kind := DROP;
    undefine bus[in_lane].first;
    undefine bus[in_lane].last;
    undefine bus[in_lane].start;
    undefine bus[in_lane].seq;
    credits[in_lane] := credits[in_lane] + in_sent;
    if PENDING_CLEARED_BY_DROP then
      -- the dropped packet is the newest pending entry if it is still listed
      if pending[in_lane].count > 0 & pending[in_lane].start[pending[in_lane].count - 1] = in_start then
        undefine pending[in_lane].start[pending[in_lane].count - 1];
        pending[in_lane].count := pending[in_lane].count - 1;
      endif;
    endif;
    in_packet := false;
    undefine in_lane;
    undefine in_rows;
    undefine in_oversize;
    undefine in_sent;
    undefine in_start;
  else
    write_history(head + in_sent);
    bus[in_lane].valid := true;
    bus[in_lane].kind := BEAT;
    bus[in_lane].first := in_sent = 0;
    bus[in_lane].last := !in_oversize & in_sent + 1 = in_rows;
    bus[in_lane].start := in_start;
    credits[in_lane] := credits[in_lane] - 1;
    if bus[in_lane].last then
      -- commit: head, sequence number and order FIFO
      bus[in_lane].seq := next_seq;
      head := head + in_rows;
      order[order_count] := in_lane;
      order_count := order_count + 1;
      next_seq := next_seq + 1;
      in_packet := false;
      undefine in_lane;
      undefine in_rows;
      undefine in_oversize;
      undefine in_sent;
      undefine in_start;
    else
      undefine bus[in_lane].seq;
      in_sent := in_sent + 1;
    endif;
  endif;
end;

-- lane staging

ruleset l: lane_t do
  rule "lane receives"
    bus[l].valid
  ==>
  var m: message_t;
  begin
    m := bus[l];
    undefine bus[l];
    bus[l].valid := false;
    if m.kind = DROP | m.first then
      lane[l].floor_stale := true;
    endif;
    alias q: lane[l] do
      if m.kind = DROP then
        if !q.receiving then
          error "drop without a packet being staged";
        endif;
        q.stage_used := q.stage_used - q.queue[q.count - 1].rows;
        clear_packet(l, q.count - 1);
        q.count := q.count - 1;
        q.receiving := false;
      elsif m.first then
        if q.receiving then
          error "first beat while staging a packet";
        endif;
        if q.stage_used + MAX_ROWS > STAGE_ROWS then
          error "first beat without room for a whole packet";
        endif;
        if q.count = QUEUE then
          error "lane queue overflow";
        endif;
        q.queue[q.count].start := m.start;
        q.queue[q.count].rows := 1;
        q.queue[q.count].phase := STAGING;
        undefine q.queue[q.count].out_rows;
        q.queue[q.count].credited := 0;
        q.queue[q.count].drained := 0;
        undefine q.queue[q.count].seq;
        q.stage_used := q.stage_used + 1;
        q.count := q.count + 1;
        q.receiving := true;
      else
        if !q.receiving then
          error "beat outside a packet";
        endif;
        if q.stage_used = STAGE_ROWS then
          error "staging row owned twice";
        endif;
        if q.queue[q.count - 1].start != m.start then
          error "beat of another packet";
        endif;
        q.queue[q.count - 1].rows := q.queue[q.count - 1].rows + 1;
        q.stage_used := q.stage_used + 1;
      endif;
      if m.kind = BEAT & m.last then
        q.queue[q.count - 1].seq := m.seq;
        q.queue[q.count - 1].phase := STAGED;
        q.receiving := false;
      endif;
    endalias;
  end;

  -- window floor register follows the oldest unverified packet. The ingress samples
  -- it every cycle and the floor holds each row for longer than a cycle, so the
  -- ingress sees every value in the step that sets it. A pending entry is cleared
  -- only by a floor set after the lane registered that packet's first beat,
  -- because a dropped packet and the next packet to the lane share a start row.
  rule "lane floor"
    lane[l].floor_stale
    | (unverified(l) = QUEUE & lane[l].floor_valid)
    | (unverified(l) < QUEUE & (!lane[l].floor_valid | lane[l].floor_row != lane[l].queue[unverified(l)].start))
  ==>
  begin
    if unverified(l) = QUEUE then
      lane[l].floor_valid := false;
      undefine lane[l].floor_row;
    else
      lane[l].floor_valid := true;
      lane[l].floor_row := lane[l].queue[unverified(l)].start;
    endif;
    lane[l].floor_stale := false;
    sample_floor(l);
  end;

  -- verification starts once the floor shows the packet and its output rows are free
  rule "lane verify start"
    unverified(l) < QUEUE & lane[l].queue[unverified(l)].phase = STAGED
    & !lane[l].floor_stale & lane[l].floor_valid & lane[l].floor_row = lane[l].queue[unverified(l)].start
    & lane[l].out_used + lane[l].queue[unverified(l)].rows <= OUT_ROWS
  ==>
  begin
    alias p: lane[l].queue[unverified(l)] do
      p.phase := VERIFYING;
      lane[l].out_used := lane[l].out_used + p.rows;
    endalias;
  end;

  -- packets leave incompressible, which holds output rows longest
  rule "lane verify done"
    unverified(l) < QUEUE & lane[l].queue[unverified(l)].phase = VERIFYING
  ==>
  begin
    alias p: lane[l].queue[unverified(l)] do
      lane[l].stage_used := lane[l].stage_used - p.rows;
      lane[l].free_rows := lane[l].free_rows + p.rows;
      p.out_rows := p.rows;
      p.phase := PACKED;
    endalias;
  end;

  rule "ingress takes free rows"
    lane[l].free_rows > 0
  ==>
  begin
    credits[l] := credits[l] + lane[l].free_rows;
    lane[l].free_rows := 0;
  end;

endruleset;

-- egress: order FIFO, credits and drain

rule "egress takes next packet"
  !egress_active & order_count > 0
  & described(order[0]) < QUEUE
  & lane[order[0]].queue[described(order[0])].seq = egress_seq
==>
begin
  egress_active := true;
  egress_lane := order[0];
  egress_left := lane[order[0]].queue[described(order[0])].out_rows;
  for j: 0..TOTAL-2 do
    if j + 1 < order_count then
      order[j] := order[j + 1];
    endif;
  endfor;
  undefine order[order_count - 1];
  order_count := order_count - 1;
end;

rule "egress credit"
  egress_active & credit_count + fifo_count < EGRESS_DEPTH
==>
begin
  if credit_target(egress_lane) = QUEUE then
    error "credit for a lane with no packet to drain";
  endif;
  credit_pipe[credit_count] := egress_lane;
  credit_count := credit_count + 1;
  lane[egress_lane].queue[credit_target(egress_lane)].credited
    := lane[egress_lane].queue[credit_target(egress_lane)].credited + 1;
  egress_left := egress_left - 1;
  if egress_left = 0 then
    -- look ahead: the next packet may be taken before this one's beats arrive
    egress_active := false;
    undefine egress_lane;
    undefine egress_left;
    egress_seq := egress_seq + 1;
  endif;
end;

-- credits return beats in credit order because the drain latency is fixed
rule "lane drains a beat"
  credit_count > 0
==>
var l: lane_t;
begin
  l := credit_pipe[0];
  for j: 0..EGRESS_DEPTH-2 do
    if j + 1 < credit_count then
      credit_pipe[j] := credit_pipe[j + 1];
    endif;
  endfor;
  undefine credit_pipe[credit_count - 1];
  credit_count := credit_count - 1;
  if lane[l].count = 0 | lane[l].queue[0].phase != PACKED
     | lane[l].queue[0].drained >= lane[l].queue[0].credited then
    error "credit reaches a lane with no credited beat";
  endif;
  if fifo_count = EGRESS_DEPTH then
    error "egress FIFO overflow";
  endif;
  alias p: lane[l].queue[0] do
    fifo[fifo_count].lane := l;
    fifo[fifo_count].seq := p.seq;
    fifo[fifo_count].last := p.drained + 1 = p.out_rows;
    fifo_count := fifo_count + 1;
    p.drained := p.drained + 1;
    lane[l].out_used := lane[l].out_used - 1;
  endalias;
  if lane[l].queue[0].drained = lane[l].queue[0].out_rows then
    pop_packet(l);
  endif;
end;

rule "m_axis beat"
  fifo_count > 0 & ready_phase != 1
==>
begin
  if fifo[0].seq != out_seq then
    error "egress out of commit order";
  endif;
  if fifo[0].last then
    out_seq := out_seq + 1;
  endif;
  for j: 0..EGRESS_DEPTH-2 do
    if j + 1 < fifo_count then
      fifo[j] := fifo[j + 1];
    endif;
  endfor;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
end;

-- environment: one low period of m_axis_tready and a bounded number of core resets

rule "tready falls"
  ready_phase = 0
==>
begin
  ready_phase := 1;
end;

rule "tready rises"
  ready_phase = 1
==>
begin
  ready_phase := 2;
end;

rule "core reset"
  epoch < RESETS & !seeded
==>
begin
  epoch := epoch + 1;
  reset_all();
end;

rule "finished"
  offered = PACKETS & !in_packet & order_count = 0 & !egress_active & credit_count = 0 & fifo_count = 0
  & forall l: lane_t do lane[l].count = 0 & !bus[l].valid endforall
==>
begin
end;

-- ownership

invariant "staging rows have one owner"
  forall l: lane_t do
    credits[l] + lane[l].stage_used + lane[l].free_rows
      + ((bus[l].valid & bus[l].kind = BEAT) ? 1 : 0)
      - ((bus[l].valid & bus[l].kind = DROP) ? lane[l].queue[lane[l].count - 1].rows : 0)
      = STAGE_ROWS
  endforall;

invariant "output rows within the ring"
  forall l: lane_t do lane[l].out_used <= OUT_ROWS endforall;

-- data: every row that a verifying packet may read is intact and from this epoch

invariant "window rows intact"
  forall l: lane_t do
    forall s: slot_t do
      (s < lane[l].count & lane[l].queue[s].phase = VERIFYING) ->
        forall d: 1..WINDOW_ROWS do
          lane[l].queue[s].start < d
          | (!isundefined(history[(lane[l].queue[s].start - d) % HIST_ROWS].row)
             & history[(lane[l].queue[s].start - d) % HIST_ROWS].row = lane[l].queue[s].start - d
             & history[(lane[l].queue[s].start - d) % HIST_ROWS].epoch = epoch)
        endforall
    endforall
  endforall;

-- order: every committed packet leaves exactly once, in commit order

invariant "egress never ahead of commit"
  out_seq <= next_seq & egress_seq <= next_seq;

-- reachability of the cases that the checks are meant to exercise

cover "lead rule stalls the ingress while m_axis_tready is low"
  ready_phase = 1 & !in_packet & offered < PACKETS & !lead_ok();

cover "lane output ring full"
  exists l: lane_t do lane[l].out_used = OUT_ROWS endexists;

cover "drop on the bus"
  exists l: lane_t do bus[l].valid & bus[l].kind = DROP endexists;

cover "verifying after a core reset"
  epoch = RESETS & exists l: lane_t do lane[l].count > 0 & lane[l].queue[0].phase = VERIFYING endexists;

cover "egress holds credits for two lanes"
  credit_count = 2 & credit_pipe[0] != credit_pipe[1];
