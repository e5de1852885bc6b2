-- Tile residency of attr_interp as messages between the stream, the decoder, setup, the tile table and the interpolator

const
  TAGS: 16;
  WINDOW: 2;
  ENTRIES: 4;
  PAGES: 8;
  TILE_PAGES: 4;
  TRIANGLES: 2;
  FLIGHT: 2;
  OPEN_LIMIT: 2;

  -- 0 is the design. The others each break one rule, for make model-faults:
  -- 1 admits S + 1, 2 admits the release of S once its triangles are written, 3 opens cov_ready after a core reset
  -- before a header, 4 takes a resent block older than the expected tag, 5 resumes the stream after a core reset at
  -- the block that was in progress instead of the oldest unreleased tile, 6 lets the rasterizer skip the tiles that it
  -- released before a core reset.
  FAULT: 0;

type
  tag_t: 0..TAGS-1;
  distance_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  entry_or_none_t: 0..ENTRIES;
  page_t: 0..PAGES-1;
  page_count_t: 0..PAGES;
  slot_t: 0..TILE_PAGES-1;
  triangle_t: 0..TRIANGLES-1;
  count_t: 0..TRIANGLES;
  rows_t: 1..2;
  flight_index_t: 0..FLIGHT-1;
  flight_count_t: 0..FLIGHT;
  raster_t: enum { UNVISITED, OPEN, RELEASED };

  -- A page stands for one row group of a triangle here, so a block of T triangles with R row groups each holds T R
  -- pages. Two triangles of two row groups fill the four-page limit.
  entry_rec: record
    valid: boolean;
    tag: tag_t;
    triangles: count_t;
    rows: rows_t;
    pages: array [slot_t] of page_t;
    ended: boolean;
    written: count_t;
    discarding: boolean;
  end;

  plane_rec: record
    tag: tag_t;
    triangle: triangle_t;
  end;

  quad_rec: record
    tag: tag_t;
    triangle: triangle_t;
    release: boolean;
    marker: boolean;
  end;

  flight_rec: record
    quad: quad_rec;
    pages: array [rows_t] of page_t;
  end;

  -- what the stream and the rasterizer know of a tile
  tile_rec: record
    live: boolean;
    triangles: count_t;
    rows: rows_t;
    raster: raster_t;
    sent: boolean;
    closing: boolean;
  end;

var
  -- stream and rasterizer
  tile: array [tag_t] of tile_rec;
  frontier: tag_t;
  fabric: tag_t;
  visit: tag_t;
  open_tiles: 0..OPEN_LIMIT;
  port_valid: boolean;
  port: quad_rec;

  -- parser
  expected_valid: boolean;
  expected: tag_t;

  -- residency
  table: array [entry_t] of entry_rec;
  page_free: array [page_t] of boolean;
  progress_valid: boolean;
  progress_entry: entry_t;
  abort_valid: boolean;
  abort_entry: entry_t;
  abort_wait: flight_count_t;
  admit_enable: boolean;

  -- coefficient store, one plane label a page
  plane: array [page_t] of plane_rec;

  -- quads between admission and their last row read
  flight: array [flight_index_t] of flight_rec;
  flight_count: flight_count_t;

-- Tags

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

function behind(t: tag_t; reference: tag_t): distance_t;
begin
  return (reference + TAGS - t) % TAGS;
end;

-- a lies 1 to TAGS/2 tiles before b, the parser's test for a resent block
function older(a: tag_t; b: tag_t): boolean;
begin
  return behind(a, b) >= 1 & behind(a, b) <= TAGS / 2;
end;

function oldest_unreleased(): tag_t;
var t: tag_t;
begin
  for distance := TAGS - 1 to 1 by -1 do
    t := (frontier + TAGS - distance) % TAGS;
    if tile[t].live & tile[t].raster != RELEASED then
      return t;
    endif;
  endfor;
  return frontier;
end;

function oldest_live(): tag_t;
var t: tag_t;
begin
  for distance := TAGS - 1 to 1 by -1 do
    t := (frontier + TAGS - distance) % TAGS;
    if tile[t].live then
      return t;
    endif;
  endfor;
  return frontier;
end;

function shape_ok(triangles: count_t; rows: rows_t): boolean;
begin
  return (triangles = 0 & rows = 1) | (triangles = 2 & rows = 2);
end;

-- Tags are rotated so that the frontier is 0. The block only compares tags modulo TAGS, so rotated states behave
-- alike and one of them is kept.
procedure rotate();
var shift: tag_t;
    moved: array [tag_t] of tile_rec;
begin
  shift := frontier;
  for t: tag_t do
    moved[(t + TAGS - shift) % TAGS] := tile[t];
  endfor;
  tile := moved;
  frontier := 0;
  fabric := (fabric + TAGS - shift) % TAGS;
  visit := (visit + TAGS - shift) % TAGS;
  if port_valid then
    port.tag := (port.tag + TAGS - shift) % TAGS;
  endif;
  if expected_valid then
    expected := (expected + TAGS - shift) % TAGS;
  endif;
  for e: entry_t do
    if table[e].valid then
      table[e].tag := (table[e].tag + TAGS - shift) % TAGS;
    endif;
  endfor;
  for p: page_t do
    if !isundefined(plane[p].tag) then
      plane[p].tag := (plane[p].tag + TAGS - shift) % TAGS;
    endif;
  endfor;
  for i: flight_index_t do
    if i < flight_count then
      flight[i].quad.tag := (flight[i].quad.tag + TAGS - shift) % TAGS;
    endif;
  endfor;
end;

-- Entries are put in stream order with free ones last, and pages are numbered in the order of the page lists with free
-- pages last. Free entries and pages hold nothing, so states that differ only in this numbering behave alike.
procedure normalize();
var picked: array [entry_t] of boolean;
    old_of: array [entry_t] of entry_t;
    new_of: array [entry_t] of entry_t;
    best: entry_or_none_t;
    page_new: array [page_t] of page_t;
    mapped: array [page_t] of boolean;
    n: page_count_t;
    p: page_t;
    new_table: array [entry_t] of entry_rec;
    new_free: array [page_t] of boolean;
    new_plane: array [page_t] of plane_rec;
begin
  for e: entry_t do
    picked[e] := false;
  endfor;
  for k: entry_t do
    best := ENTRIES;
    for e: entry_t do
      if !picked[e] then
        if best = ENTRIES then
          best := e;
        elsif table[e].valid & !table[best].valid then
          best := e;
        elsif table[e].valid & table[best].valid & behind(table[e].tag, frontier) > behind(table[best].tag, frontier) then
          best := e;
        endif;
      endif;
    endfor;
    picked[best] := true;
    old_of[k] := best;
    new_of[best] := k;
  endfor;

  for q: page_t do
    mapped[q] := false;
  endfor;
  n := 0;
  for k: entry_t do
    if table[old_of[k]].valid then
      for s: slot_t do
        if !isundefined(table[old_of[k]].pages[s]) then
          p := table[old_of[k]].pages[s];
          assert !mapped[p] "page held by two entries";
          assert !page_free[p] "page in a page list is free";
          mapped[p] := true;
          page_new[p] := n;
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  for q: page_t do
    if !mapped[q] then
      assert page_free[q] "page neither free nor held";
      page_new[q] := n;
      n := n + 1;
    endif;
  endfor;

  for k: entry_t do
    new_table[k] := table[old_of[k]];
    if new_table[k].valid then
      for s: slot_t do
        if !isundefined(new_table[k].pages[s]) then
          new_table[k].pages[s] := page_new[new_table[k].pages[s]];
        endif;
      endfor;
    endif;
  endfor;
  table := new_table;
  for q: page_t do
    new_free[page_new[q]] := page_free[q];
    new_plane[page_new[q]] := plane[q];
  endfor;
  page_free := new_free;
  plane := new_plane;
  for i: flight_index_t do
    if i < flight_count then
      for r: rows_t do
        if !isundefined(flight[i].pages[r]) then
          flight[i].pages[r] := page_new[flight[i].pages[r]];
        endif;
      endfor;
    endif;
  endfor;
  if progress_valid then
    progress_entry := new_of[progress_entry];
  endif;
  if abort_valid then
    abort_entry := new_of[abort_entry];
  endif;
end;

-- Table

function entry_of(t: tag_t): boolean;
begin
  return exists e: entry_t do table[e].valid & table[e].tag = t endexists;
end;

function entry_count(t: tag_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if table[e].valid & table[e].tag = t then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function has_free_entry(): boolean;
begin
  return exists e: entry_t do !table[e].valid endexists;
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

function listed(e: entry_t): boolean;
begin
  return table[e].valid & !table[e].discarding;
end;

function complete(e: entry_t): boolean;
begin
  return table[e].ended & table[e].written = table[e].triangles;
end;

-- S: the oldest listed block that is not complete, or the expected tag
function setup_tag(): tag_t;
var best: tag_t;
begin
  best := expected;
  for e: entry_t do
    if listed(e) & !complete(e) & behind(table[e].tag, expected) > behind(best, expected) then
      best := table[e].tag;
    endif;
  endfor;
  return best;
end;

-- W: triangles of S whose planes are written
function setup_written(): count_t;
var s: tag_t;
begin
  s := setup_tag();
  for e: entry_t do
    if listed(e) & table[e].tag = s then
      return table[e].written;
    endif;
  endfor;
  return 0;
end;

-- Setup works on the oldest listed block with triangles left, which need not be S when an empty block lies between.
function write_target_found(): boolean;
begin
  return exists e: entry_t do listed(e) & table[e].written < table[e].triangles endexists;
end;

function in_flight(t: tag_t): boolean;
begin
  return exists i: flight_index_t do i < flight_count & flight[i].quad.tag = t endexists;
end;

function page_in_flight(p: page_t): boolean;
begin
  return exists i: flight_index_t do
    i < flight_count & exists r: rows_t do !isundefined(flight[i].pages[r]) & flight[i].pages[r] = p endexists
  endexists;
end;

procedure free_entry(e: entry_t);
var p: page_t;
begin
  for s: slot_t do
    if !isundefined(table[e].pages[s]) then
      p := table[e].pages[s];
      assert !page_free[p] "page freed twice";
      assert !page_in_flight(p) "page freed while a quad in flight reads it";
      page_free[p] := true;
      undefine plane[p];
    endif;
  endfor;
  undefine table[e];
  table[e].valid := false;
end;

procedure kill_tile(t: tag_t);
begin
  undefine tile[t];
  tile[t].live := false;
end;

-- The stream forgets a tile once it and every tile before it are released and freed, and the fabric has sent it or the
-- parser would drop it, because no reset makes it needed again then.
procedure forget_released();
var t: tag_t;
    reached: boolean;
begin
  t := oldest_live();
  reached := false;
  while t != frontier & tile[t].live & tile[t].raster = RELEASED & !entry_of(t) & !in_flight(t) do
    if t = fabric then
      reached := true;
    endif;
    if reached & !(expected_valid & older(t, expected)) then
      return;
    endif;
    kill_tile(t);
    t := next_tag(t);
  endwhile;
end;

-- Admission at the coverage port

function admits(q: quad_rec): boolean;
var s: tag_t;
begin
  if !admit_enable & FAULT != 3 then
    return false;
  endif;
  if !expected_valid then
    return true;
  endif;
  s := setup_tag();
  if q.tag = s then
    if FAULT = 2 then
      return (q.marker | q.triangle < setup_written()) & (!q.release | setup_written() = tile[s].triangles);
    endif;
    return !q.release & !q.marker & q.triangle < setup_written();
  endif;
  if q.tag = next_tag(s) & FAULT != 1 then
    return false;
  endif;
  return true;
end;

-- Guards, shared with the deadlock check

function can_create(): boolean;
begin
  return fabric = frontier | visit = frontier;
end;

function header_stale(): boolean;
begin
  return expected_valid & fabric != expected & older(fabric, expected) & FAULT != 4;
end;

function can_drop(): boolean;
begin
  return !progress_valid & fabric != frontier & header_stale();
end;

function can_header(): boolean;
begin
  return !progress_valid & fabric != frontier & !header_stale() & !abort_valid
    & has_free_entry() & free_pages() >= tile[fabric].triangles * tile[fabric].rows;
end;

function can_end(): boolean;
begin
  return progress_valid;
end;

function can_write(): boolean;
begin
  return write_target_found();
end;

function can_admit(): boolean;
begin
  return port_valid & flight_count < FLIGHT & admits(port);
end;

function can_retire(): boolean;
begin
  return flight_count > 0;
end;

function can_discard(): boolean;
begin
  return abort_valid & abort_wait = 0;
end;

-- The rasterizer keeps its open tiles within WINDOW tiles of the oldest one that it has not released.
function can_visit(): boolean;
begin
  return open_tiles < OPEN_LIMIT & visit != frontier & behind(oldest_unreleased(), visit) < WINDOW
    & !(FAULT = 6 & tile[visit].raster = RELEASED);
end;

function can_offer(): boolean;
begin
  return !port_valid & exists t: tag_t do tile[t].live & tile[t].raster = OPEN & !tile[t].closing endexists;
end;

-- Stream

ruleset triangles: count_t; rows: rows_t do
  rule "new tile in the stream"
    can_create() & shape_ok(triangles, rows)
  ==>
  begin
    assert !tile[frontier].live "tag space wrapped onto a live tile";
    undefine tile[frontier];
    tile[frontier].live := true;
    tile[frontier].triangles := triangles;
    tile[frontier].rows := rows;
    tile[frontier].raster := UNVISITED;
    frontier := next_tag(frontier);
    rotate();
    normalize();
  end;
endruleset;

-- Decoder to residency

rule "resent block dropped by the parser"
  can_drop()
==>
begin
  fabric := next_tag(fabric);
end;

-- The decoder waits at a header until an entry and the block's pages are free.
rule "tile header"
  can_header()
==>
var need: page_count_t;
    s: 0..TILE_PAGES;
    e: entry_t;
begin
  for f: entry_t do
    if !table[f].valid then
      e := f;
    endif;
  endfor;

  assert tile[fabric].live "header of a tile that the stream does not hold";
  assert !expected_valid | fabric = expected "header other than the expected tag";
  assert entry_count(fabric) = 0 "two entries with one tag";

  undefine table[e];
  table[e].valid := true;
  table[e].tag := fabric;
  table[e].triangles := tile[fabric].triangles;
  table[e].rows := tile[fabric].rows;
  table[e].ended := false;
  table[e].written := 0;
  table[e].discarding := false;
  need := tile[fabric].triangles * tile[fabric].rows;
  s := 0;
  for p: page_t do
    if page_free[p] & s < need then
      page_free[p] := false;
      table[e].pages[s] := p;
      s := s + 1;
    endif;
  endfor;

  expected_valid := true;
  expected := next_tag(fabric);
  progress_valid := true;
  progress_entry := e;
  admit_enable := true;
  normalize();
end;

rule "tile end"
  can_end()
==>
begin
  assert table[progress_entry].valid & !table[progress_entry].discarding "tile end without a block in progress";
  assert table[progress_entry].tag = fabric "tile end for another tile";
  table[progress_entry].ended := true;
  progress_valid := false;
  undefine progress_entry;
  fabric := next_tag(fabric);
end;

-- Setup to residency

ruleset e: entry_t do
  rule "setup writes a triangle"
    listed(e) & table[e].written < table[e].triangles
    & forall f: entry_t do
        !(listed(f) & table[f].written < table[f].triangles) | behind(table[f].tag, expected) <= behind(table[e].tag, expected)
      endforall
  ==>
  var p: page_t;
      base: 0..TILE_PAGES;
  begin
    base := table[e].written * table[e].rows;
    for r: rows_t do
      if r <= table[e].rows then
        p := table[e].pages[base + r - 1];
        assert !page_free[p] "setup writes a free page";
        assert isundefined(plane[p].tag) "setup overwrites a plane of a resident tile";
        plane[p].tag := table[e].tag;
        plane[p].triangle := table[e].written;
      endif;
    endfor;
    table[e].written := table[e].written + 1;
  end;
endruleset;

-- Interpolator

rule "quad admitted"
  can_admit()
==>
var base: 0..TILE_PAGES;
    found: boolean;
    e: entry_t;
begin
  found := false;
  for f: entry_t do
    if table[f].valid & table[f].tag = port.tag then
      e := f;
      found := true;
    endif;
  endfor;
  assert found "lookup of a tile that is not resident";
  assert entry_count(port.tag) = 1 "lookup matches two entries";
  assert !table[e].discarding "quad admitted for a discarded block";

  undefine flight[flight_count];
  flight[flight_count].quad := port;
  if !port.marker then
    assert port.triangle < table[e].triangles "triangle index beyond the block";
    base := port.triangle * table[e].rows;
    for r: rows_t do
      if r <= table[e].rows then
        flight[flight_count].pages[r] := table[e].pages[base + r - 1];
      endif;
    endfor;
  endif;
  flight_count := flight_count + 1;

  if port.release then
    assert complete(e) "release accepted before its block is complete";
    tile[port.tag].raster := RELEASED;
    undefine tile[port.tag].sent;
    undefine tile[port.tag].closing;
    open_tiles := open_tiles - 1;
  endif;
  port_valid := false;
  undefine port;
end;

rule "quad reads its rows"
  can_retire()
==>
var q: flight_rec;
    p: page_t;
    hit: 0..ENTRIES;
begin
  q := flight[0];
  for i: flight_index_t do
    if i + 1 < flight_count then
      flight[i] := flight[i + 1];
    endif;
  endfor;
  flight_count := flight_count - 1;
  undefine flight[flight_count];
  if abort_valid & abort_wait > 0 then
    abort_wait := abort_wait - 1;
  endif;

  for r: rows_t do
    if !isundefined(q.pages[r]) then
      p := q.pages[r];
      assert !isundefined(plane[p].tag) "quad reads an unwritten or freed plane";
      assert plane[p].tag = q.quad.tag & plane[p].triangle = q.quad.triangle "quad reads another triangle's plane";
    endif;
  endfor;

  -- release to residency
  if q.quad.release then
    hit := 0;
    for e: entry_t do
      if table[e].valid & table[e].tag = q.quad.tag & !table[e].discarding then
        assert complete(e) "release frees a block that is not complete";
        assert !in_flight(q.quad.tag) "tile evicted with a quad in flight";
        free_entry(e);
        hit := hit + 1;
      endif;
    endfor;
    assert hit = 1 "release without exactly one entry";
    forget_released();
    normalize();
  endif;
end;

-- Rasterizer

rule "rasterizer opens the next tile"
  can_visit()
==>
begin
  assert tile[visit].live & tile[visit].raster = UNVISITED "rasterizer visits out of stream order";
  tile[visit].raster := OPEN;
  tile[visit].sent := false;
  tile[visit].closing := false;
  open_tiles := open_tiles + 1;
  visit := next_tag(visit);
end;

rule "rasterizer skips a tile that it released before a core reset"
  FAULT = 6 & visit != frontier & tile[visit].live & tile[visit].raster = RELEASED
==>
begin
  visit := next_tag(visit);
end;

-- One quad and then the release, which is a quad with the release bit or a release marker
ruleset t: tag_t; triangle: triangle_t; kind: 0..2 do
  rule "rasterizer offers a quad"
    !port_valid & tile[t].live & tile[t].raster = OPEN & !tile[t].closing
    & (kind = 2 | triangle < tile[t].triangles)
    & (kind != 0 | !tile[t].sent)
    & (kind != 2 | triangle = 0)
  ==>
  begin
    port_valid := true;
    port.tag := t;
    port.release := kind != 0;
    port.marker := kind = 2;
    if kind = 2 then
      undefine port.triangle;
    else
      port.triangle := triangle;
    endif;
    if kind = 0 then
      tile[t].sent := true;
    else
      tile[t].closing := true;
    endif;
  end;
endruleset;

-- Resets

-- The block in progress is discarded. Its entry and pages stay until the quads that are in flight now have read their
-- rows, which the abort hold covers in the design. The stream resends from the oldest unreleased tile and the parser
-- drops what is older than the tag that it expects.
rule "fabric reset"
  true
==>
begin
  if progress_valid then
    table[progress_entry].discarding := true;
    abort_valid := true;
    abort_entry := progress_entry;
    abort_wait := flight_count;
    expected := table[progress_entry].tag;
    progress_valid := false;
    undefine progress_entry;
  endif;
  fabric := oldest_unreleased();
end;

rule "aborted block freed"
  can_discard()
==>
begin
  free_entry(abort_entry);
  abort_valid := false;
  undefine abort_entry;
  undefine abort_wait;
  normalize();
end;

-- Everything in the core domain is cleared. The rasterizer and the stream start again from the oldest tile that the
-- rasterizer has not released.
rule "core reset"
  true
==>
var restart: tag_t;
    t: tag_t;
begin
  restart := oldest_unreleased();
  if FAULT = 5 & progress_valid then
    restart := table[progress_entry].tag;
  endif;

  for e: entry_t do
    undefine table[e];
    table[e].valid := false;
  endfor;
  for p: page_t do
    page_free[p] := true;
  endfor;
  undefine plane;
  undefine flight;
  flight_count := 0;
  progress_valid := false;
  undefine progress_entry;
  abort_valid := false;
  undefine abort_entry;
  undefine abort_wait;
  expected_valid := false;
  undefine expected;
  admit_enable := false;

  -- Every tile from the oldest unreleased one on is visited again, those released before the reset included,
  -- because the stream resends their blocks and each block must be released once more.
  for distance := TAGS - 1 to 1 by -1 do
    t := (frontier + TAGS - distance) % TAGS;
    if tile[t].live then
      if tile[t].raster = RELEASED & older(t, restart) then
        kill_tile(t);
      elsif tile[t].raster = RELEASED & FAULT = 6 then
        undefine tile[t].sent;
        undefine tile[t].closing;
      else
        tile[t].raster := UNVISITED;
        undefine tile[t].sent;
        undefine tile[t].closing;
      endif;
    endif;
  endfor;
  open_tiles := 0;
  port_valid := false;
  undefine port;
  visit := oldest_unreleased();
  fabric := restart;
  forget_released();
end;

startstate
begin
  for t: tag_t do
    kill_tile(t);
  endfor;
  frontier := 0;
  fabric := 0;
  visit := 0;
  open_tiles := 0;
  port_valid := false;
  undefine port;
  expected_valid := false;
  undefine expected;
  for e: entry_t do
    undefine table[e];
    table[e].valid := false;
  endfor;
  for p: page_t do
    page_free[p] := true;
  endfor;
  undefine plane;
  progress_valid := false;
  undefine progress_entry;
  abort_valid := false;
  undefine abort_entry;
  undefine abort_wait;
  admit_enable := false;
  undefine flight;
  flight_count := 0;
end;

-- Properties

invariant "no deadlock"
  can_create() | can_drop() | can_header() | can_end() | can_write() | can_admit() | can_retire() | can_discard()
  | can_visit() | can_offer() | (FAULT = 6 & visit != frontier & tile[visit].live & tile[visit].raster = RELEASED);

invariant "every held page belongs to one entry"
  forall p: page_t do
    page_free[p]
    | exists e: entry_t do table[e].valid & exists s: slot_t do !isundefined(table[e].pages[s]) & table[e].pages[s] = p endexists endexists
  endforall;

-- Cases that the run must reach

cover "a header waits for pages held by two four-page tiles"
  !progress_valid & fabric != frontier & !header_stale() & !abort_valid & has_free_entry()
  & free_pages() < tile[fabric].triangles * tile[fabric].rows;

cover "a header waits for an entry"
  !progress_valid & fabric != frontier & !header_stale() & !has_free_entry();

cover "a quad of S + 1 offered"
  port_valid & expected_valid & port.tag = next_tag(setup_tag());

cover "the release of S offered"
  port_valid & expected_valid & port.release & port.tag = setup_tag();

cover "a quad of S in flight while S waits for its end"
  expected_valid & in_flight(setup_tag())
  & exists e: entry_t do listed(e) & table[e].tag = setup_tag() & !table[e].ended endexists;

cover "a block aborted with its quads in flight"
  abort_valid & abort_wait > 0 & in_flight(table[abort_entry].tag);

cover "a resent block dropped"
  can_drop();

-- a core reset here makes the rasterizer visit the released tile again
cover "a tile released while an older one is not"
  exists t: tag_t do tile[t].live & tile[t].raster = RELEASED & entry_of(t) & behind(oldest_unreleased(), t) >= 1
                     & behind(oldest_unreleased(), t) < WINDOW endexists;
