-- Quad pipeline of attr_interp, one rule firing per core cycle: admission, page lookup, plane reads, register file,
-- write queue, release and the output buffer

const
  TILES: 3;
  PAGES: 8;
  TILE_PAGES: 4;
  TRIANGLES: 2;
  BEATS: 4;
  QUEUE: 4;
  BUFFER: 16;
  QUADS: 1;
  STALLS: 1;
  OPEN_LIMIT: 2;
  ROOM: 9;

  -- 0 is the design. The others each break one rule, for make model-faults:
  -- 1 drops the output room test, 2 admits S + 1, 3 reads the register file in cycle 2 for one-beat quads, 4 frees a
  -- released tile's pages at acceptance, 5 expects the first beat in cycle 9 whatever frag_ready did before.
  FAULT: 0;

type
  tile_t: 0..TILES-1;
  tile_or_none_t: 0..TILES;
  page_t: 0..PAGES-1;
  page_count_t: 0..PAGES;
  slot_t: 0..TILE_PAGES-1;
  triangle_t: 0..TRIANGLES-1;
  count_t: 0..TRIANGLES;
  beat_t: 0..BEATS-1;
  beats_t: 1..BEATS;
  sram_t: 0..1;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  buffer_index_t: 0..BUFFER-1;
  buffer_count_t: 0..BUFFER;
  raster_t: enum { UNVISITED, OPEN, RELEASED };

  -- A page stands for one coefficient row here. The plane in SRAM m of a row is component 2 beat + m.
  plane_rec: record
    tile: tile_t;
    triangle: triangle_t;
    beat: beat_t;
  end;

  planes_t: array [sram_t] of plane_rec;

  tile_rec: record
    triangles: count_t;
    beats: beats_t;
    raster: raster_t;
    sent: 0..QUADS;
    closing: boolean;
  end;

  entry_rec: record
    valid: boolean;
    pages: array [slot_t] of page_t;
    ended: boolean;
    written: count_t;
  end;

  quad_rec: record
    tile: tile_t;
    triangle: triangle_t;
    release: boolean;
    marker: boolean;
  end;

  -- a beat in cycle 2 or 3
  read_rec: record
    valid: boolean;
    tile: tile_t;
    triangle: triangle_t;
    beat: beat_t;
    last: boolean;
    single: boolean;
    change: boolean;
    row: page_t;
    planes: planes_t;
    timely: boolean;
  end;

  -- a beat in cycles 4 to 8 and after
  beat_rec: record
    valid: boolean;
    beat: beat_t;
    last: boolean;
    timely: boolean;
  end;

  write_rec: record
    row: page_t;
    sram: sram_t;
    plane: plane_rec;
    last: boolean;
  end;

var
  -- stream and rasterizer
  tile: array [tile_t] of tile_rec;
  visit: tile_or_none_t;
  open_tiles: 0..OPEN_LIMIT;
  port_valid: boolean;
  port: quad_rec;
  stalls: 0..STALLS;

  -- decoder and residency
  next_header: tile_or_none_t;
  progress: boolean;
  entry: array [tile_t] of entry_rec;
  page_free: array [page_t] of boolean;
  admit_enable: boolean;
  admit_setup: tile_or_none_t;
  admit_written: count_t;

  -- setup and the write queue
  setup_tile: tile_or_none_t;
  setup_triangle: count_t;
  setup_component: 0..2*BEATS-1;
  setup_wait: boolean;
  queue: array [queue_index_t] of write_rec;
  queue_count: queue_count_t;

  -- coefficient SRAMs and the register file
  coef: array [page_t] of planes_t;
  file: array [beat_t] of planes_t;
  file_valid: boolean;
  file_tile: tile_t;
  file_triangle: triangle_t;

  -- pipeline
  s1_valid: boolean;
  s1: quad_rec;
  s1_beat: beat_t;
  s1_change: boolean;
  s1_timely: boolean;
  s2: read_rec;
  s3: read_rec;
  s2_release: tile_or_none_t;
  s3_release: tile_or_none_t;
  s4_release: tile_or_none_t;
  s4: beat_rec;
  s5: beat_rec;
  s6: beat_rec;
  s7: beat_rec;
  s8: beat_rec;

  -- output register and buffer
  out: beat_rec;
  buffer: array [buffer_index_t] of beat_rec;
  buffer_count: buffer_count_t;
  expect_beat: beat_t;

-- Helpers

function complete(t: tile_t): boolean;
begin
  return entry[t].valid & entry[t].ended & entry[t].written = tile[t].triangles;
end;

-- S: the oldest received block that is not complete, or the next header
function setup_tag(): tile_or_none_t;
begin
  for t: tile_t do
    if entry[t].valid & !complete(t) then
      return t;
    endif;
  endfor;
  return next_header;
end;

function free_pages(): page_count_t;
var n: page_count_t;
begin
  n := 0;
  for p: page_t do
    if page_free[p] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function beats_in_flight(): 0..ROOM;
var n: 0..ROOM;
begin
  n := 0;
  if s1_valid & !s1.marker then
    n := n + 1;
  endif;
  if s2.valid then n := n + 1; endif;
  if s3.valid then n := n + 1; endif;
  if s4.valid then n := n + 1; endif;
  if s5.valid then n := n + 1; endif;
  if s6.valid then n := n + 1; endif;
  if s7.valid then n := n + 1; endif;
  if s8.valid then n := n + 1; endif;
  return n;
end;

function held(): 0..BUFFER+1;
begin
  if out.valid then
    return buffer_count + 1;
  endif;
  return buffer_count;
end;

function admits(q: quad_rec): boolean;
begin
  if !admit_enable then
    return false;
  endif;
  if q.tile = admit_setup then
    return !q.release & !q.marker & q.triangle < admit_written;
  endif;
  if q.tile = admit_setup + 1 & FAULT != 2 then
    return false;
  endif;
  return true;
end;

-- The quad in cycle 1 issues its last beat in this cycle. On its first beat K comes from the lookup.
function issue_free(): boolean;
begin
  return !s1_valid | s1.marker | s1_beat + 1 = tile[s1.tile].beats;
end;

function done(): boolean;
begin
  return forall t: tile_t do tile[t].raster = RELEASED & !entry[t].valid endforall;
end;

procedure clear_beat(var b: beat_rec);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_read(var b: read_rec);
begin
  undefine b;
  b.valid := false;
end;

procedure check_planes(t: tile_t; triangle: triangle_t; beat: beat_t; planes: planes_t);
begin
  for m: sram_t do
    assert !isundefined(planes[m].tile) "quad uses an unwritten or freed plane";
    assert planes[m].tile = t & planes[m].triangle = triangle & planes[m].beat = beat
      "quad uses another tile's, triangle's or component's plane";
  endfor;
end;

procedure free_tile(t: tile_t);
begin
  assert entry[t].valid "release of a tile that is not resident";
  assert complete(t) "release of a block that is not complete";
  assert !(s1_valid & s1.tile = t & !s1.marker) & !(s2.valid & s2.tile = t) & !(s3.valid & s3.tile = t)
    "tile evicted with a quad in flight";
  for s: slot_t do
    if !isundefined(entry[t].pages[s]) then
      assert !page_free[entry[t].pages[s]] "page freed twice";
      page_free[entry[t].pages[s]] := true;
      undefine coef[entry[t].pages[s]];
    endif;
  endfor;
  undefine entry[t];
  entry[t].valid := false;

  -- Every quad of the tile has passed cycle 3, so its planes in the register file are dead.
  for j: beat_t do
    for m: sram_t do
      if !isundefined(file[j][m].tile) then
        if file[j][m].tile = t then
          undefine file[j][m];
        endif;
      endif;
    endfor;
  endfor;
end;

procedure shape(t: tile_t; kind: 0..2);
begin
  if kind = 0 then
    tile[t].triangles := 0;
    tile[t].beats := 1;
  else
    tile[t].triangles := 2;
    tile[t].beats := kind;
  endif;
end;

-- Stream and rasterizer, between cycles

rule "rasterizer opens the next tile"
  visit != TILES & open_tiles < OPEN_LIMIT
==>
begin
  tile[visit].raster := OPEN;
  tile[visit].sent := 0;
  tile[visit].closing := false;
  open_tiles := open_tiles + 1;
  visit := visit + 1;
end;

ruleset t: tile_t; triangle: triangle_t; kind: 0..2 do
  rule "rasterizer offers a quad"
    !port_valid & tile[t].raster = OPEN & !tile[t].closing
    & (kind = 2 | triangle < tile[t].triangles)
    & (kind != 0 | tile[t].sent < QUADS)
    & (kind != 2 | triangle = 0)
  ==>
  begin
    port_valid := true;
    port.tile := t;
    port.release := kind != 0;
    port.marker := kind = 2;
    if kind = 2 then
      undefine port.triangle;
    else
      port.triangle := triangle;
    endif;
    if kind = 0 then
      tile[t].sent := tile[t].sent + 1;
    else
      tile[t].closing := true;
    endif;
  end;
endruleset;

-- One core cycle. frag_ready and the arrival of a tile end are chosen freely each cycle. Headers are taken and setup
-- issues as soon as they can.

ruleset ready: boolean; decoder_go: boolean do
  rule "cycle"
    !done() & (ready | stalls > 0)
  ==>
  var taken: boolean;
      accept: boolean;
      read_busy: boolean;
      pulse: boolean;
      pulse_tile: tile_t;
      release_now: tile_or_none_t;
      next_s2_release: tile_or_none_t;
      row: 0..TILE_PAGES-1;
      need: page_count_t;
      n: 0..TILE_PAGES;
      w: write_rec;
      next_s1_valid: boolean;
      next_s2: read_rec;
      next_s3: read_rec;
      next_s4: beat_rec;
      head: beat_rec;
      planes: planes_t;
      room: boolean;
  begin
    if !ready then
      stalls := stalls - 1;
    endif;

    -- readiness of everything in flight, for the latency check
    if FAULT != 5 & !ready then
      if s1_valid then s1_timely := false; endif;
      if s2.valid then s2.timely := false; endif;
      if s3.valid then s3.timely := false; endif;
      if s4.valid then s4.timely := false; endif;
      if s5.valid then s5.timely := false; endif;
      if s6.valid then s6.timely := false; endif;
      if s7.valid then s7.timely := false; endif;
      if s8.valid then s8.timely := false; endif;
    endif;

    -- cycle 0: admission, from registers and the offered quad
    room := beats_in_flight() + held() <= ROOM | FAULT = 1;
    accept := port_valid & admits(port) & issue_free() & room;

    -- output register and buffer
    taken := out.valid & ready;
    if taken then
      assert out.beat = expect_beat "beat presented out of order";
      if out.last then
        expect_beat := 0;
      else
        expect_beat := expect_beat + 1;
      endif;
      clear_beat(out);
    endif;
    if buffer_count > 0 & !out.valid then
      out := buffer[0];
      for i: buffer_index_t do
        if i + 1 < buffer_count then
          buffer[i] := buffer[i + 1];
        endif;
      endfor;
      buffer_count := buffer_count - 1;
      clear_beat(buffer[buffer_count]);
    endif;
    if s8.valid then
      if !out.valid then
        out := s8;
      else
        assert !s8.timely | FAULT = 5 & s8.beat != 0 "beat presented after cycle 9 with frag_ready high since its acceptance";
        assert buffer_count < BUFFER "output buffer overflow";
        buffer[buffer_count] := s8;
        buffer_count := buffer_count + 1;
      endif;
    endif;

    -- cycle 4: release to residency
    release_now := s4_release;

    -- cycle 2: coefficient SRAM read on a triangle change, register file read for quads of two beats
    read_busy := false;
    next_s3 := s2;
    if s2.valid then
      if s2.change then
        read_busy := true;
        next_s3.planes := coef[s2.row];
      elsif !s2.single | FAULT = 3 then
        next_s3.planes := file[s2.beat];
      endif;
    endif;

    -- cycle 3: SRAM data for a new triangle, else the file; entry 0 for one-beat quads is read here, after the write
    -- at the end of the cycle before
    next_s4.valid := s3.valid;
    if s3.valid then
      planes := s3.planes;
      if !s3.change & s3.single & FAULT != 3 then
        planes := file[0];
      endif;
      check_planes(s3.tile, s3.triangle, s3.beat, planes);
      if s3.change then
        file[s3.beat] := s3.planes;
      endif;
      next_s4.beat := s3.beat;
      next_s4.last := s3.last;
      next_s4.timely := s3.timely;
    else
      undefine next_s4;
      next_s4.valid := false;
    endif;

    -- cycle 1: page lookup, triangle change test, row
    clear_read(next_s2);
    next_s2_release := TILES;
    next_s1_valid := s1_valid;
    if s1_valid then
      if !s1.marker then
        assert entry[s1.tile].valid "lookup of a tile that is not resident";
        if s1_beat = 0 then
          s1_change := !(file_valid & file_tile = s1.tile & file_triangle = s1.triangle);
          file_valid := true;
          file_tile := s1.tile;
          file_triangle := s1.triangle;
        endif;
        row := s1.triangle * tile[s1.tile].beats + s1_beat;
        next_s2.valid := true;
        next_s2.tile := s1.tile;
        next_s2.triangle := s1.triangle;
        next_s2.beat := s1_beat;
        next_s2.last := s1_beat + 1 = tile[s1.tile].beats;
        next_s2.single := tile[s1.tile].beats = 1;
        next_s2.change := s1_change;
        next_s2.row := entry[s1.tile].pages[row];
        next_s2.timely := s1_timely;
      endif;
      if s1_beat = 0 & s1.release then
        file_valid := false;
        undefine file_tile;
        undefine file_triangle;
      endif;
      if issue_free() then
        if s1.release then
          next_s2_release := s1.tile;
        endif;
        next_s1_valid := false;
      else
        s1_beat := s1_beat + 1;
      endif;
    endif;

    -- acceptance into cycle 1
    if accept then
      if port.release then
        assert complete(port.tile) "release accepted before its block is complete";
        tile[port.tile].raster := RELEASED;
        undefine tile[port.tile].sent;
        undefine tile[port.tile].closing;
        open_tiles := open_tiles - 1;
        if FAULT = 4 then
          free_tile(port.tile);
        endif;
      endif;
      next_s1_valid := true;
      s1 := port;
      s1_beat := 0;
      s1_timely := ready | FAULT = 5;
      undefine s1_change;
      port_valid := false;
      undefine port;
    endif;
    if !next_s1_valid then
      s1_valid := false;
      undefine s1;
      undefine s1_beat;
      undefine s1_change;
      undefine s1_timely;
    else
      s1_valid := true;
    endif;

    -- write queue: a read takes both SRAMs, so the head waits
    pulse := false;
    if queue_count > 0 & !read_busy then
      w := queue[0];
      assert !page_free[w.row] "setup writes a free page";
      assert isundefined(coef[w.row][w.sram].tile) "setup overwrites a plane of a resident tile";
      coef[w.row][w.sram] := w.plane;
      if w.last then
        pulse := true;
        pulse_tile := w.plane.tile;
      endif;
      for i: queue_index_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    endif;

    -- setup: one plane every two cycles, blocks in stream order
    if setup_wait then
      setup_wait := false;
    elsif setup_tile != TILES & queue_count < QUEUE then
      if entry[setup_tile].valid & setup_triangle < tile[setup_tile].triangles then
        row := setup_triangle * tile[setup_tile].beats + setup_component / 2;
        w.row := entry[setup_tile].pages[row];
        w.sram := setup_component % 2;
        w.plane.tile := setup_tile;
        w.plane.triangle := setup_triangle;
        w.plane.beat := setup_component / 2;
        w.last := setup_component + 1 = 2 * tile[setup_tile].beats;
        queue[queue_count] := w;
        queue_count := queue_count + 1;
        setup_wait := true;
        if w.last then
          setup_component := 0;
          setup_triangle := setup_triangle + 1;
        else
          setup_component := setup_component + 1;
        endif;
      endif;
    endif;
    if setup_tile != TILES then
      if entry[setup_tile].valid & setup_triangle = tile[setup_tile].triangles then
        if setup_tile + 1 < TILES then
          setup_tile := setup_tile + 1;
          setup_triangle := 0;
        else
          setup_tile := TILES;
          undefine setup_triangle;
        endif;
      endif;
    endif;

    -- residency: written triangle, tile end, header, release
    if pulse then
      assert entry[pulse_tile].valid "triangle written for a tile that is not resident";
      entry[pulse_tile].written := entry[pulse_tile].written + 1;
    endif;
    if progress then
      if decoder_go then
        entry[next_header - 1].ended := true;
        progress := false;
      endif;
    elsif next_header != TILES then
      need := tile[next_header].triangles * tile[next_header].beats;
      if free_pages() >= need then
        undefine entry[next_header];
        entry[next_header].valid := true;
        entry[next_header].ended := false;
        entry[next_header].written := 0;
        n := 0;
        for p: page_t do
          if page_free[p] & n < need then
            page_free[p] := false;
            entry[next_header].pages[n] := p;
            n := n + 1;
          endif;
        endfor;
        next_header := next_header + 1;
        progress := true;
        admit_enable := true;
      endif;
    endif;
    if release_now != TILES then
      free_tile(release_now);
    endif;

    -- registers loaded at the end of the cycle
    admit_setup := setup_tag();
    if admit_setup != TILES then
      if entry[admit_setup].valid then
        admit_written := entry[admit_setup].written;
      else
        admit_written := 0;
      endif;
    else
      admit_written := 0;
    endif;
    s4_release := s3_release;
    s3_release := s2_release;
    s2_release := next_s2_release;
    s8 := s7;
    s7 := s6;
    s6 := s5;
    s5 := s4;
    s4 := next_s4;
    s3 := next_s3;
    s2 := next_s2;
    if !s2.valid then
      clear_read(s2);
    endif;
    if !s3.valid then
      clear_read(s3);
    endif;
  end;
endruleset;

-- Every tile but an empty one has four pages. The first has one triangle of four beats (K = 8), the last two triangles of
-- two beats, and the middle one is empty or has two triangles of one or two beats, so the last header always waits.
procedure initialize(second: 0..2);
begin
  for t: tile_t do
    undefine tile[t];
    tile[t].raster := UNVISITED;
  endfor;
  tile[0].triangles := 1;
  tile[0].beats := 4;
  shape(1, second);
  shape(2, 2);
  visit := 0;
  open_tiles := 0;
  port_valid := false;
  undefine port;
  stalls := STALLS;
  next_header := 0;
  progress := false;
  for t: tile_t do
    undefine entry[t];
    entry[t].valid := false;
  endfor;
  for p: page_t do
    page_free[p] := true;
  endfor;
  admit_enable := false;
  admit_setup := 0;
  admit_written := 0;
  setup_tile := 0;
  setup_triangle := 0;
  setup_component := 0;
  setup_wait := false;
  undefine queue;
  queue_count := 0;
  undefine coef;
  undefine file;
  file_valid := false;
  undefine file_tile;
  undefine file_triangle;
  s1_valid := false;
  undefine s1;
  undefine s1_beat;
  undefine s1_change;
  undefine s1_timely;
  clear_read(s2);
  clear_read(s3);
  s2_release := TILES;
  s3_release := TILES;
  s4_release := TILES;
  clear_beat(s4);
  clear_beat(s5);
  clear_beat(s6);
  clear_beat(s7);
  clear_beat(s8);
  clear_beat(out);
  undefine buffer;
  for i: buffer_index_t do
    buffer[i].valid := false;
  endfor;
  buffer_count := 0;
  expect_beat := 0;
end;

ruleset second: 0..2 do
  startstate
  begin
    initialize(second);
  end;

  -- A finished run starts again, so that the checker's deadlock test, which flags a state whose every successor is
  -- itself, finds only runs that are stuck short of the end.
  rule "run finished"
    done()
  ==>
  begin
    initialize(second);
  end;
endruleset;

-- Properties

cover "a quad can be accepted with nine beats undelivered"
  port_valid & admit_enable & admits(port) & issue_free() & beats_in_flight() + held() = ROOM;

cover "a quad refused for output room alone"
  port_valid & admit_enable & admits(port) & issue_free() & beats_in_flight() + held() > ROOM;

cover "a quad of S + 1 offered"
  port_valid & admit_enable & port.tile = admit_setup + 1;

cover "a one-beat quad reads the file entry written in the cycle before"
  s3.valid & s3.single & !s3.change & s4.valid & s4.last & s4.beat = 0;

cover "a plane write waits for a read"
  queue_count > 0 & s2.valid & s2.change;

cover "a header waits for pages held by two four-page tiles"
  !progress & next_header != TILES & free_pages() < tile[next_header].triangles * tile[next_header].beats;
