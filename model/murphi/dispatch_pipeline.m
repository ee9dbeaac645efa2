-- Goldenrod-MMR dispatcher pipeline, one core_clk cycle per clock rule

const
  LANES: 2;
  PLANES: 2;
  BANDS: 3;
  BURSTS: 2;
  QUEUE_DEPTH: 2;
  DONE_DEPTH: 2;
  RESETS: 1;

  -- Fault to inject, 0 for the pipeline as specified
  --   1 no bypass from the write stage to the table read in decode
  --   2 select may pick a lane that is in reset
  --   3 a lane reset leaves in-flight bursts bound to the lane
  FAULT: 0;

type
  lane_t: 0..LANES-1;
  plane_t: 0..PLANES-1;
  band_t: 0..BANDS-1;
  band_count_t: 0..BANDS;

  word_kind_t: enum { HEADER, PAYLOAD };

  -- Header fields, and the table as decode read it. Payload words carry
  -- nothing, because they follow the current burst registers.
  stage_t: record
    kind: word_kind_t;
    plane: plane_t;
    band: band_t;
    first: boolean;
    last: boolean;
    read_lane: lane_t;
    read_dropping: boolean;
    read_previous: lane_t;
    read_busy: array [lane_t] of boolean;
    pick: lane_t;
    pick_free: boolean;
  end;

  write_t: record
    kind: word_kind_t;
    plane: plane_t;
    band: band_t;
    first: boolean;
    last: boolean;
    lane: lane_t;
    drop: boolean;
  end;

  tag_t: record
    plane: plane_t;
    band: band_t;
    first: boolean;
    last: boolean;
  end;

  order_t: record
    lane: lane_t;
    band: band_t;
  end;

var
  -- sender
  next_band: array [plane_t] of band_count_t;
  sending: array [plane_t] of boolean;
  bursts_sent: array [plane_t] of 0..BURSTS;
  payload_due: boolean;

  -- pipeline registers
  select_valid: boolean;
  select_stage: stage_t;
  write_valid: boolean;
  write_stage: write_t;

  -- current burst, set when its header leaves select
  burst: tag_t;
  burst_lane: lane_t;
  burst_drop: boolean;

  -- band table
  open_lane: array [plane_t] of lane_t;
  dropping: array [plane_t] of boolean;
  previous_lane: array [plane_t] of lane_t;
  busy: array [lane_t] of boolean;

  -- lanes
  in_reset: array [lane_t] of boolean;
  queue: array [lane_t] of array [0..QUEUE_DEPTH-1] of tag_t;
  queue_count: array [lane_t] of 0..QUEUE_DEPTH;
  in_band: array [lane_t] of boolean;
  lane_plane: array [lane_t] of plane_t;
  lane_band: array [lane_t] of band_t;
  finished: array [lane_t] of array [0..DONE_DEPTH-1] of tag_t;
  finished_count: array [lane_t] of 0..DONE_DEPTH;

  -- merger order lists
  order: array [plane_t] of array [0..BANDS-1] of order_t;
  order_count: array [plane_t] of band_count_t;

  -- reference state for the checks
  dropped: array [plane_t] of array [band_t] of boolean;
  done_upto: array [plane_t] of band_count_t;

  resets_left: 0..RESETS;


procedure advance_done(p: plane_t);
begin
  for b: band_t do
    if b = done_upto[p] & !isundefined(dropped[p][b]) then
      if dropped[p][b] then
        undefine dropped[p][b];
        done_upto[p] := done_upto[p] + 1;
      endif;
    endif;
  endfor;
end;

procedure remove_order(p: plane_t; index: band_t);
begin
  for i: band_t do
    if i >= index & i + 1 < order_count[p] then
      order[p][i] := order[p][i + 1];
    endif;
  endfor;
  order_count[p] := order_count[p] - 1;
  undefine order[p][order_count[p]];
end;

procedure drop_band(p: plane_t; b: band_t);
begin
  dropped[p][b] := true;
  advance_done(p);
end;

procedure reset_all();
begin
  for p: plane_t do
    next_band[p] := 0;
    sending[p] := false;
    bursts_sent[p] := 0;
    undefine open_lane[p];
    dropping[p] := false;
    undefine previous_lane[p];
    undefine order[p];
    order_count[p] := 0;
    undefine dropped[p];
    done_upto[p] := 0;
  endfor;
  payload_due := false;

  select_valid := false;
  undefine select_stage;
  write_valid := false;
  undefine write_stage;
  undefine burst;
  undefine burst_lane;
  burst_drop := false;

  for l: lane_t do
    busy[l] := false;
    in_reset[l] := false;
    undefine queue[l];
    queue_count[l] := 0;
    in_band[l] := false;
    undefine lane_plane[l];
    undefine lane_band[l];
    undefine finished[l];
    finished_count[l] := 0;
  endfor;
end;

-- queue room, counting a payload word already in the write stage
function queue_room(l: lane_t): boolean;
var pending: 0..1;
begin
  pending := 0;
  if write_valid & write_stage.kind = PAYLOAD & !write_stage.drop & write_stage.lane = l then
    pending := 1;
  endif;
  return queue_count[l] + pending < QUEUE_DEPTH;
end;

-- lane select for a first burst, from the values read in decode
function lane_free(s: stage_t; l: lane_t): boolean;
begin
  return !s.read_busy[l] & (FAULT = 2 | !in_reset[l]);
end;

function pick_lane(s: stage_t): lane_t;
begin
  if !isundefined(s.read_previous) & lane_free(s, s.read_previous) then
    return s.read_previous;
  endif;
  for l: lane_t do
    if lane_free(s, l) then
      return l;
    endif;
  endfor;
  return 0;
end;

-- a first burst held in select goes back to decode, which reads the busy
-- bits again and picks again with the resets of that cycle
procedure pick_again(var s: stage_t);
begin
  for l: lane_t do
    s.read_busy[l] := busy[l];
  endfor;
  s.pick := pick_lane(s);
  s.pick_free := lane_free(s, s.pick);
end;

function pick_changes(): boolean;
var t: stage_t;
begin
  t := select_stage;
  pick_again(t);
  if t.pick != select_stage.pick | t.pick_free != select_stage.pick_free then
    return true;
  endif;
  for l: lane_t do
    if t.read_busy[l] != select_stage.read_busy[l] then
      return true;
    endif;
  endfor;
  return false;
end;

-- a lane is free for the pick made again
function free_on_pick_again(): boolean;
var t: stage_t;
begin
  t := select_stage;
  pick_again(t);
  return t.pick_free;
end;

-- select holds its word when the word cannot go on
function select_holds(): boolean;
begin
  if !select_valid then
    return false;
  endif;

  if select_stage.kind = HEADER then
    if select_stage.first & !(select_stage.pick_free & lane_free(select_stage, select_stage.pick)) then
      -- a reset that ended after decode frees its lane only for the pick
      -- made again
      assert (exists l: lane_t do in_reset[l] end) | free_on_pick_again()
        "first burst finds no free lane and no lane in reset";
      return true;
    endif;
    return false;
  endif;

  return !burst_drop & !queue_room(burst_lane);
end;

procedure read_table(var s: stage_t; p: plane_t);
begin
  if isundefined(open_lane[p]) then
    undefine s.read_lane;
  else
    s.read_lane := open_lane[p];
  endif;
  if isundefined(previous_lane[p]) then
    undefine s.read_previous;
  else
    s.read_previous := previous_lane[p];
  endif;
  s.read_dropping := dropping[p];
  for l: lane_t do
    s.read_busy[l] := busy[l];
  endfor;
end;

function sender_may_open(p: plane_t): boolean;
var count: 0..PLANES;
begin
  count := 0;
  for q: plane_t do
    if sending[q] then
      count := count + 1;
    endif;
  endfor;
  return !sending[p] & next_band[p] < BANDS & count < LANES;
end;

-- word offered by the link FIFO: 0 none, else a header (plane, last) or
-- the payload word that follows the last header
function word_legal(word: 0..2*PLANES): boolean;
var p: plane_t;
var last: boolean;
begin
  if word = 0 then
    return true;
  endif;
  if payload_due then
    return word = 1;
  endif;

  p := (word - 1) / 2;
  last := (word - 1) % 2 = 1;
  if !sending[p] & !sender_may_open(p) then
    return false;
  endif;
  return last | bursts_sent[p] < BURSTS - 1;
end;

-- a clock that changes nothing is left out, so that every cycle
-- in the state graph is made by a reset
function clock_moves(word: 0..2*PLANES): boolean;
begin
  return write_valid
    | (select_valid & !select_holds())
    | (select_valid & select_holds() & select_stage.kind = HEADER & select_stage.first & pick_changes())
    | (word != 0 & !select_holds());
end;


startstate "power on"
begin
  reset_all();
  resets_left := RESETS;
end;


ruleset word: 0..2*PLANES do
  rule "core_clk"
    word_legal(word) & clock_moves(word)
  ==>
  var p: plane_t;
  var l: lane_t;
  var holding: boolean;
  var early: stage_t;
  begin
    holding := select_holds();
    if FAULT = 1 & word != 0 & !holding & !payload_due then
      read_table(early, (word - 1) / 2);
    endif;

    -- write stage
    if write_valid then
      alias w: write_stage do
        if w.kind = PAYLOAD then
          if !w.drop then
            assert !in_reset[w.lane] "queue write to a lane in reset";
            assert queue_count[w.lane] < QUEUE_DEPTH "queue overflow";
            queue[w.lane][queue_count[w.lane]] := burst;
            queue_count[w.lane] := queue_count[w.lane] + 1;
          endif;
        elsif w.drop then
          if w.first then
            drop_band(w.plane, w.band);
          endif;
          if w.first & !w.last then
            dropping[w.plane] := true;
          elsif !w.first & w.last then
            dropping[w.plane] := false;
          endif;
        else
          if w.first then
            assert !busy[w.lane] "band given to a lane with an open band";
            open_lane[w.plane] := w.lane;
            busy[w.lane] := true;
            assert order_count[w.plane] < BANDS "order list overflow";
            order[w.plane][order_count[w.plane]].lane := w.lane;
            order[w.plane][order_count[w.plane]].band := w.band;
            order_count[w.plane] := order_count[w.plane] + 1;
          endif;
          if w.last then
            undefine open_lane[w.plane];
            busy[w.lane] := false;
            previous_lane[w.plane] := w.lane;
          endif;
        endif;
      endalias;
      write_valid := false;
      undefine write_stage;
    endif;

    -- select stage
    -- A first burst whose picked lane is no longer free goes back to
    -- decode and is picked again.
    if select_valid & holding & select_stage.kind = HEADER & select_stage.first then
      pick_again(select_stage);
    endif;
    if select_valid & !holding then
      alias s: select_stage do
        write_valid := true;
        write_stage.kind := s.kind;
        if s.kind = HEADER then
          write_stage.plane := s.plane;
          write_stage.band := s.band;
          write_stage.first := s.first;
          write_stage.last := s.last;
          if s.first then
            assert isundefined(s.read_lane) & !s.read_dropping
              "first burst for a plane with an open band";
            l := s.pick;
            write_stage.lane := l;
            write_stage.drop := false;
          elsif s.read_dropping then
            write_stage.drop := true;
          else
            assert !isundefined(s.read_lane) "burst without first for a plane with no open band";
            write_stage.lane := s.read_lane;
            write_stage.drop := false;
          endif;

          burst.plane := s.plane;
          burst.band := s.band;
          burst.first := s.first;
          burst.last := s.last;
          burst_drop := write_stage.drop;
          if write_stage.drop then
            undefine burst_lane;
          else
            burst_lane := write_stage.lane;
          endif;
        else
          write_stage.drop := burst_drop;
          if !burst_drop then
            write_stage.lane := burst_lane;
          endif;
        endif;
      endalias;
      select_valid := false;
      undefine select_stage;
    endif;

    -- decode stage, which reads the table after this cycle's write
    if word != 0 & !holding then
      select_valid := true;
      if payload_due then
        select_stage.kind := PAYLOAD;
        payload_due := false;
      else
        p := (word - 1) / 2;
        select_stage.kind := HEADER;
        select_stage.plane := p;
        select_stage.band := next_band[p];
        select_stage.first := !sending[p];
        select_stage.last := (word - 1) % 2 = 1;
        if FAULT = 1 then
          select_stage.read_dropping := early.read_dropping;
          select_stage.read_busy := early.read_busy;
          if isundefined(early.read_lane) then
            undefine select_stage.read_lane;
          else
            select_stage.read_lane := early.read_lane;
          endif;
          if isundefined(early.read_previous) then
            undefine select_stage.read_previous;
          else
            select_stage.read_previous := early.read_previous;
          endif;
        else
          read_table(select_stage, p);
        endif;
        -- the lane for a first burst is picked here, from the busy bits
        -- read and the resets of this cycle
        select_stage.pick := pick_lane(select_stage);
        select_stage.pick_free := lane_free(select_stage, select_stage.pick);

        -- sender side
        if !sending[p] then
          dropped[p][next_band[p]] := false;
        endif;
        payload_due := true;
        if select_stage.last then
          next_band[p] := next_band[p] + 1;
          sending[p] := false;
          bursts_sent[p] := 0;
        else
          sending[p] := true;
          bursts_sent[p] := bursts_sent[p] + 1;
        endif;
      endif;
    endif;
  end;
endruleset;


-- Lanes and merger run on between dispatcher clocks.

ruleset l: lane_t do
  rule "lane decodes a burst"
    !in_reset[l] & queue_count[l] > 0 & (!queue[l][0].last | finished_count[l] < DONE_DEPTH)
  ==>
  var b: tag_t;
  begin
    b := queue[l][0];
    for i: 0..QUEUE_DEPTH-1 do
      if i < QUEUE_DEPTH - 1 then
        queue[l][i] := queue[l][i + 1];
      endif;
    endfor;
    queue_count[l] := queue_count[l] - 1;
    undefine queue[l][queue_count[l]];

    if in_band[l] then
      assert !b.first & b.plane = lane_plane[l] & b.band = lane_band[l]
        "lane sees a burst of another band in mid-band";
    else
      assert b.first "lane sees a band without its first burst";
      in_band[l] := true;
      lane_plane[l] := b.plane;
      lane_band[l] := b.band;
    endif;

    if b.last then
      finished[l][finished_count[l]] := b;
      finished_count[l] := finished_count[l] + 1;
      in_band[l] := false;
      undefine lane_plane[l];
      undefine lane_band[l];
    endif;
  end;

  rule "merger retires a band"
    finished_count[l] > 0
    & order_count[finished[l][0].plane] > 0
    & order[finished[l][0].plane][0].lane = l
  ==>
  var b: tag_t;
  begin
    b := finished[l][0];
    assert b.band = done_upto[b.plane] "band finishes out of order";
    remove_order(b.plane, 0);
    undefine dropped[b.plane][b.band];
    done_upto[b.plane] := done_upto[b.plane] + 1;
    advance_done(b.plane);

    for i: 0..DONE_DEPTH-1 do
      if i < DONE_DEPTH - 1 then
        finished[l][i] := finished[l][i + 1];
      endif;
    endfor;
    finished_count[l] := finished_count[l] - 1;
    undefine finished[l][finished_count[l]];
  end;
endruleset;


-- Resets. The pulse starts between two clocks and lasts any number of
-- cycles. One reset, lane or link, per run.

ruleset l: lane_t do
  rule "lane reset starts"
    resets_left > 0
  ==>
  var i: band_count_t;
  begin
    resets_left := resets_left - 1;
    in_reset[l] := true;

    -- table
    busy[l] := false;
    for p: plane_t do
      if !isundefined(open_lane[p]) & open_lane[p] = l then
        undefine open_lane[p];
        dropping[p] := true;
      endif;
    endfor;

    -- every band the lane holds leaves the order lists
    for p: plane_t do
      i := 0;
      while i < order_count[p] do
        if order[p][i].lane = l then
          dropped[p][order[p][i].band] := true;
          remove_order(p, i);
        else
          i := i + 1;
        endif;
      endwhile;
      advance_done(p);
    endfor;

    -- bursts in flight to the lane
    if FAULT != 3 then
      if write_valid & !write_stage.drop & write_stage.lane = l then
        write_stage.drop := true;
        undefine write_stage.lane;
      endif;
      if select_valid & select_stage.kind = HEADER & !select_stage.first
         & !isundefined(select_stage.read_lane) & select_stage.read_lane = l then
        undefine select_stage.read_lane;
        select_stage.read_dropping := true;
      endif;
      if !burst_drop & !isundefined(burst_lane) & burst_lane = l then
        burst_drop := true;
        undefine burst_lane;
      endif;
    endif;

    undefine queue[l];
    queue_count[l] := 0;
    in_band[l] := false;
    undefine lane_plane[l];
    undefine lane_band[l];
    undefine finished[l];
    finished_count[l] := 0;
  end;

  rule "lane reset ends"
    in_reset[l]
  ==>
  begin
    in_reset[l] := false;
  end;
endruleset;

rule "link reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  reset_all();
end;


-- Checks

invariant "busy table agrees with the open bands"
  forall l: lane_t do
    busy[l] = exists p: plane_t do !isundefined(open_lane[p]) & open_lane[p] = l end
  end;

invariant "a lane holds at most one open band"
  forall p: plane_t do
    forall q: plane_t do
      (p = q | isundefined(open_lane[p]) | isundefined(open_lane[q]))
      | open_lane[p] != open_lane[q]
    end
  end;

invariant "a header in select is followed by its payload"
  !(select_valid & select_stage.kind = HEADER & !payload_due);

function bands_in_one_lane(): boolean;
var holder: array [plane_t] of array [band_t] of lane_t;
begin
  for l: lane_t do
    if in_band[l] then
      holder[lane_plane[l]][lane_band[l]] := l;
    endif;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count[l] then
        if !isundefined(holder[queue[l][i].plane][queue[l][i].band])
           & holder[queue[l][i].plane][queue[l][i].band] != l then
          return false;
        endif;
        holder[queue[l][i].plane][queue[l][i].band] := l;
      endif;
    endfor;
    for i: 0..DONE_DEPTH-1 do
      if i < finished_count[l] then
        if !isundefined(holder[finished[l][i].plane][finished[l][i].band])
           & holder[finished[l][i].plane][finished[l][i].band] != l then
          return false;
        endif;
        holder[finished[l][i].plane][finished[l][i].band] := l;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "a band is in at most one lane"
  bands_in_one_lane();

function all_finished(): boolean;
begin
  for p: plane_t do
    if next_band[p] < BANDS | sending[p] | order_count[p] > 0 | dropping[p] then
      return false;
    endif;
  endfor;
  for l: lane_t do
    if queue_count[l] > 0 | in_band[l] | finished_count[l] > 0 | in_reset[l] then
      return false;
    endif;
  endfor;
  return !payload_due & !select_valid & !write_valid;
end;

-- Apart from the resets every rule moves a word or a band forward, so a
-- state with no rule enabled is a deadlock unless everything has finished.
-- This rule keeps the finished state from counting as stuck.
rule "everything has finished"
  all_finished()
==>
begin
end;

invariant "every band is sent or dropped once all is finished"
  all_finished() -> forall p: plane_t do done_upto[p] = BANDS end;


-- Cases that the checks must reach

cover "header decoded in the cycle of the previous header's table write"
  select_valid & select_stage.kind = PAYLOAD & write_valid & write_stage.kind = HEADER & !write_stage.drop;

cover "consecutive bands of a plane in different lanes"
  exists p: plane_t do
    order_count[p] >= 2 & order[p][0].lane != order[p][1].lane
  end;

cover "lane reset with a first burst in the write stage"
  resets_left > 0 & write_valid & write_stage.kind = HEADER & write_stage.first;

cover "lane reset with a burst header in select"
  resets_left > 0 & select_valid & select_stage.kind = HEADER & !select_stage.first;

cover "first burst waits for a lane in reset"
  select_valid & select_stage.kind = HEADER & select_stage.first & select_holds();

cover "first burst picked a lane whose reset started after decode"
  select_valid & select_stage.kind = HEADER & select_stage.first & select_holds()
  & !select_stage.read_busy[select_stage.pick] & in_reset[select_stage.pick];

cover "first burst picked again after a reset ended"
  select_valid & select_stage.kind = HEADER & select_stage.first & select_holds()
  & !(exists l: lane_t do in_reset[l] end);

cover "payload waits on a full queue"
  select_valid & select_stage.kind = PAYLOAD & select_holds();
