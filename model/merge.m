-- Merge ordering protocol

const
  LANES: 4;
  QUEUE_DEPTH: 2;
  LANDING_DEPTH: 2;
  GRANT_DEPTH: 4;
  EDGE_DEPTH: 1;
  NARROW: 1;
  WIDE: 3;
  MAX_WIDTH: WIDE;
  PIC_ROWS: 3;
  PICTURES: 2;
  FAULT_LANE: 1;

type
  lane_t: 0..LANES-1;
  boundary_t: 0..LANES-2;
  width_t: 1..MAX_WIDTH;
  col_t: 0..MAX_WIDTH-1;
  row_t: 0..PIC_ROWS-1;
  pic_t: 0..PICTURES-1;
  parity_t: 0..1;

  row_id_t: record
    pic: pic_t;
    y: row_t;
  end;

  position_t: record
    pic: pic_t;
    y: row_t;
    col: col_t;
  end;

  chain_entry_t: record
    lane: lane_t;
    pos: position_t;
  end;

  tile_size_t: enum { NARROW_TILE, WIDE_TILE };
  lane_mode_t: enum { TAKING, SUBSTITUTING };
  fault_t: enum { NO_FAULT, BAD_COUNT, DROPPED_CTU, REPEATED_CTU };

  lane_state_t: record
    width: width_t;
    core: position_t;
    expected: position_t;
    mode: lane_mode_t;
    queue: array [0..QUEUE_DEPTH-1] of position_t;
    queued: 0..QUEUE_DEPTH;
    grants: array [0..GRANT_DEPTH-1] of row_id_t;
    granted: 0..GRANT_DEPTH;
    permits: 0..LANDING_DEPTH;
    send_row: row_id_t;
    left: array [0..EDGE_DEPTH-1] of row_id_t;
    left_count: 0..EDGE_DEPTH;
    right: array [0..EDGE_DEPTH-1] of row_id_t;
    right_count: 0..EDGE_DEPTH;
  end;

var
  lanes: array [lane_t] of lane_state_t;
  chain: array [0..LANDING_DEPTH-1] of chain_entry_t;
  chain_count: 0..LANDING_DEPTH;
  landing: array [0..LANDING_DEPTH-1] of chain_entry_t;
  landing_count: 0..LANDING_DEPTH;
  grant_lane: lane_t;
  grant_row: row_id_t;
  outstanding: 0..LANDING_DEPTH;
  results: array [boundary_t] of array [parity_t] of row_id_t;
  out_row: row_id_t;
  out_tile: lane_t;
  out_col: col_t;

-- Position arithmetic

function tile_width(size: tile_size_t): width_t;
begin
  if size = NARROW_TILE then
    return NARROW;
  endif;
  return WIDE;
end;

function is_start(p: position_t): boolean;
begin
  return p.y = 0 & p.col = 0;
end;

procedure next_row(var r: row_id_t);
begin
  if r.y < PIC_ROWS - 1 then
    r.y := r.y + 1;
  else
    r.y := 0;
    r.pic := (r.pic + 1) % PICTURES;
  endif;
end;

procedure next_position(var p: position_t; width: width_t);
var
  r: row_id_t;
begin
  if p.col < width - 1 then
    p.col := p.col + 1;
  else
    p.col := 0;
    r.pic := p.pic;
    r.y := p.y;
    next_row(r);
    p.pic := r.pic;
    p.y := r.y;
  endif;
end;

-- The lane counts tile rows by the records it has sent, across pictures.
function row_parity(r: row_id_t): parity_t;
begin
  return (r.pic * PIC_ROWS + r.y) % 2;
end;

function same_row(p: position_t; r: row_id_t): boolean;
begin
  return p.pic = r.pic & p.y = r.y;
end;

-- A lane recovers from a fault until it takes its input in step again
function recovering(): boolean;
begin
  return exists k: lane_t do
    lanes[k].mode = SUBSTITUTING | lanes[k].core != lanes[k].expected
  endexists;
end;

-- Lane record queue and edge columns

function can_fill(k: lane_t): boolean;
begin
  alias l: lanes[k] do
    if l.queued = QUEUE_DEPTH then
      return false;
    endif;
    if k > 0 & l.expected.col = 0 & l.left_count = EDGE_DEPTH then
      return false;
    endif;
    if k < LANES - 1 & l.expected.col = l.width - 1 & l.right_count = EDGE_DEPTH then
      return false;
    endif;
    return true;
  end;
end;

-- Queue the record of the expected position, with its edge columns.
-- Lane 0 has no west boundary and lane 3 no east one, so the top sinks
-- those columns and they are not modelled.
procedure fill(k: lane_t);
begin
  alias l: lanes[k] do
    assert l.queued < QUEUE_DEPTH "record queue overflow";
    l.queue[l.queued] := l.expected;
    l.queued := l.queued + 1;

    if k > 0 & l.expected.col = 0 then
      l.left[l.left_count].pic := l.expected.pic;
      l.left[l.left_count].y := l.expected.y;
      l.left_count := l.left_count + 1;
    endif;

    if k < LANES - 1 & l.expected.col = l.width - 1 then
      l.right[l.right_count].pic := l.expected.pic;
      l.right[l.right_count].y := l.expected.y;
      l.right_count := l.right_count + 1;
    endif;

    next_position(l.expected, l.width);
  end;
end;

procedure pop_queue(k: lane_t);
begin
  alias l: lanes[k] do
    for i: 0..QUEUE_DEPTH-2 do
      l.queue[i] := l.queue[i + 1];
    endfor;
    undefine l.queue[QUEUE_DEPTH - 1];
    l.queued := l.queued - 1;
  end;
end;

procedure pop_grant(k: lane_t);
begin
  alias l: lanes[k] do
    for i: 0..GRANT_DEPTH-2 do
      l.grants[i] := l.grants[i + 1];
    endfor;
    undefine l.grants[GRANT_DEPTH - 1];
    l.granted := l.granted - 1;
  end;
end;

procedure pop_left(k: lane_t);
begin
  alias l: lanes[k] do
    for i: 0..EDGE_DEPTH-1 do
      if i + 1 < EDGE_DEPTH then
        l.left[i] := l.left[i + 1];
      endif;
    endfor;
    undefine l.left[EDGE_DEPTH - 1];
    l.left_count := l.left_count - 1;
  end;
end;

procedure pop_right(k: lane_t);
begin
  alias l: lanes[k] do
    for i: 0..EDGE_DEPTH-1 do
      if i + 1 < EDGE_DEPTH then
        l.right[i] := l.right[i + 1];
      endif;
    endfor;
    undefine l.right[EDGE_DEPTH - 1];
    l.right_count := l.right_count - 1;
  end;
end;

procedure pop_chain();
begin
  for i: 0..LANDING_DEPTH-2 do
    chain[i] := chain[i + 1];
  endfor;
  undefine chain[LANDING_DEPTH - 1];
  chain_count := chain_count - 1;
end;

procedure pop_landing();
begin
  for i: 0..LANDING_DEPTH-2 do
    landing[i] := landing[i + 1];
  endfor;
  undefine landing[LANDING_DEPTH - 1];
  landing_count := landing_count - 1;
end;

-- Start at one picture in all four tiles

ruleset size0: tile_size_t; size1: tile_size_t; size2: tile_size_t; size3: tile_size_t do
  startstate "reset"
    undefine lanes;
    for k: lane_t do
      alias l: lanes[k] do
        l.core.pic := 0;
        l.core.y := 0;
        l.core.col := 0;
        l.expected := l.core;
        l.mode := TAKING;
        l.queued := 0;
        l.granted := 0;
        l.permits := 0;
        l.send_row.pic := 0;
        l.send_row.y := 0;
        l.left_count := 0;
        l.right_count := 0;
      end;
    endfor;
    lanes[0].width := tile_width(size0);
    lanes[1].width := tile_width(size1);
    lanes[2].width := tile_width(size2);
    lanes[3].width := tile_width(size3);

    undefine chain;
    chain_count := 0;
    undefine landing;
    landing_count := 0;
    grant_lane := 0;
    grant_row.pic := 0;
    grant_row.y := 0;
    outstanding := 0;
    undefine results;
    out_row.pic := 0;
    out_row.y := 0;
    out_tile := 0;
    out_col := 0;
  end;
end;

-- Tile lanes

ruleset k: lane_t do

  -- Take the next CTU of the tile core, with one fault at a time in one lane
  ruleset fault: fault_t do
    rule "lane takes a CTU"
      lanes[k].mode = TAKING & can_fill(k)
      & (fault = NO_FAULT | k = FAULT_LANE & !recovering())
    ==>
    var
      header: position_t;
      consumed: boolean;
      dropping: boolean;
    begin
      alias l: lanes[k] do
        -- Skip a CTU in the tile core's stream
        if fault = DROPPED_CTU then
          next_position(l.core, l.width);
        endif;

        header := l.core;
        consumed := true;
        dropping := false;

        -- Take a CTU whose header is the expected position
        if header = l.expected & fault != BAD_COUNT then
          fill(k);

        -- Close a malformed CTU and substitute the rest of its picture
        elsif header = l.expected then
          fill(k);
          dropping := true;
          if !is_start(l.expected) then
            l.mode := SUBSTITUTING;
          endif;

        -- An early picture start ends the picture and is kept for the next one
        elsif is_start(header) & header.pic != l.expected.pic then
          consumed := false;
          fill(k);
          if !is_start(l.expected) then
            l.mode := SUBSTITUTING;
          endif;

        -- Drop a CTU that fits no position, closing the picture if one is open
        else
          dropping := true;
          if !is_start(l.expected) then
            fill(k);
            if !is_start(l.expected) then
              l.mode := SUBSTITUTING;
            endif;
          endif;
        endif;

        -- A repeated CTU is offered again
        if consumed & fault != REPEATED_CTU then
          next_position(l.core, l.width);
        endif;

        -- Drop the input up to the next picture start
        if dropping & !is_start(l.core) then
          l.core.pic := (l.core.pic + 1) % PICTURES;
          l.core.y := 0;
          l.core.col := 0;
        endif;
      end;
    end;
  end;

  rule "lane substitutes a position"
    lanes[k].mode = SUBSTITUTING & can_fill(k)
  ==>
  begin
    fill(k);
    if is_start(lanes[k].expected) then
      lanes[k].mode := TAKING;
    endif;
  end;

  -- Accept or ignore the oldest grant pulse
  rule "lane receives a grant"
    lanes[k].granted > 0
  ==>
  begin
    alias l: lanes[k] do
      if row_parity(l.grants[0]) = row_parity(l.send_row) then
        assert l.grants[0] = l.send_row "grant of an older row accepted";
        assert l.permits < LANDING_DEPTH "permission count overflow";
        l.permits := l.permits + 1;
      endif;
      pop_grant(k);
    end;
  end;

  rule "lane sends a record"
    lanes[k].queued > 0 & lanes[k].permits > 0
  ==>
  begin
    alias l: lanes[k] do
      assert chain_count < LANDING_DEPTH "record chain overflow";
      for i: 0..LANDING_DEPTH-1 do
        if i < chain_count then
          assert chain[i].lane = k "two lanes on the record chain";
        endif;
      endfor;
      chain[chain_count].lane := k;
      chain[chain_count].pos := l.queue[0];
      chain_count := chain_count + 1;
      l.permits := l.permits - 1;

      -- Drop every permission at the end of a tile row
      if l.queue[0].col = l.width - 1 then
        l.permits := 0;
        next_row(l.send_row);
      endif;

      pop_queue(k);
    end;
  end;

endruleset;

-- Cross-tile boundary engines

ruleset b: boundary_t do
  -- Take no edge columns while the result slot of their row is unread
  -- The slot follows the east tile's column, whose record carries the result.
  rule "boundary engine pairs edge columns"
    lanes[b].right_count > 0 & lanes[b + 1].left_count > 0
    & isundefined(results[b][lanes[b + 1].left[0].y % 2].y)
  ==>
  var
    slot: parity_t;
  begin
    assert lanes[b].right[0] = lanes[b + 1].left[0] "edge columns of different rows";
    slot := lanes[b + 1].left[0].y % 2;
    assert isundefined(results[b][slot].y) "boundary result overwritten unread";
    results[b][slot] := lanes[b].right[0];
    pop_right(b);
    pop_left(b + 1);
  end;
end;

-- Merge

rule "merge grants a record"
  landing_count + outstanding < LANDING_DEPTH
==>
begin
  alias l: lanes[grant_lane] do
    assert l.granted < GRANT_DEPTH "grant path overflow";
    l.grants[l.granted] := grant_row;
    l.granted := l.granted + 1;
  end;
  outstanding := outstanding + 1;
end;

rule "merge lands a record"
  chain_count > 0
==>
begin
  alias r: chain[0] do
    assert r.lane = grant_lane "record from a lane without the grant";
    assert same_row(r.pos, grant_row) "record of an unexpected row";
    assert outstanding > 0 "record without a grant";
    assert landing_count < LANDING_DEPTH "landing buffer overflow";
    landing[landing_count] := r;
    landing_count := landing_count + 1;
    outstanding := outstanding - 1;

    -- Return the unused pulses and move the grant on
    if r.pos.col = lanes[r.lane].width - 1 then
      outstanding := 0;
      if grant_lane = LANES - 1 then
        grant_lane := 0;
        next_row(grant_row);
      else
        grant_lane := grant_lane + 1;
      endif;
    endif;
  end;
  pop_chain();
end;

-- Emit the oldest record once its left boundary is final
rule "merge emits a record"
  landing_count > 0
  & (landing[0].lane = 0 | landing[0].pos.col > 0
     | !isundefined(results[landing[0].lane - 1][landing[0].pos.y % 2].y))
==>
begin
  alias r: landing[0] do
    assert r.lane = out_tile & r.pos.col = out_col & same_row(r.pos, out_row)
      "record out of frame order";

    if r.lane > 0 & r.pos.col = 0 then
      assert same_row(r.pos, results[r.lane - 1][r.pos.y % 2]) "boundary result of another row";
      undefine results[r.lane - 1][r.pos.y % 2];
    endif;

    if out_col < lanes[out_tile].width - 1 then
      out_col := out_col + 1;
    else
      out_col := 0;
      if out_tile = LANES - 1 then
        out_tile := 0;
        next_row(out_row);
      else
        out_tile := out_tile + 1;
      endif;
    endif;
  end;
  pop_landing();
end;

