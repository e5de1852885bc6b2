--- a/model/attr_interp_model.py
+++ b/model/attr_interp_model.py
@@ -2,6 +2,7 @@
 
 import collections
 from dataclasses import dataclass, field
+from typing import Optional
 
 QUIET_NAN = 0x7FC00000
 POSITIVE_INFINITY = 0x7F800000
@@ -21,6 +22,8 @@
 PALETTE_ENTRIES = 32
 PALETTE_INDEX_BITS = 5
 MAX_COMPONENTS = 16
+RESET_COMPONENTS = 1
+RESET_WIDTH_CODE = 0
 MAX_ROWS = 128
 MAX_BLOCK_WORDS = 1024
 
@@ -286,10 +289,21 @@
     return -(1 << (width - 1)) <= delta < (1 << (width - 1))
 
 
+def config_valid(components, width_code):
+    return 1 <= components <= MAX_COMPONENTS and width_code in (0, 1, 2)
+
+
+def config_beat(components, width_code):
+    """Configuration header for any field values, valid or not."""
+    if not 0 <= components < 32 or not 0 <= width_code < 4:
+        raise ValueError("configuration field wider than its bits")
+    return PACKET_CONFIG | components << 4 | width_code << 9
+
+
 def config_packet(components, width_code):
-    if not 1 <= components <= MAX_COMPONENTS or width_code not in (0, 1, 2):
+    if not config_valid(components, width_code):
         raise ValueError("configuration out of range")
-    return [PACKET_CONFIG | components << 4 | width_code << 9]
+    return [config_beat(components, width_code)]
 
 
 def palette_packet(entries):
@@ -371,8 +385,9 @@
 
 @dataclass
 class BlockPlacement:
+    """Beat indices of a block's packets. config_index is None for a block coded with the reset configuration."""
     tag: int
-    config_index: int
+    config_index: Optional[int]
     palette_index: int
     header_index: int
     end_index: int
@@ -386,8 +401,8 @@
         self.blocks = []
         self.config_index = None
         self.palette_index = None
-        self.components = None
-        self.width_code = None
+        self.components = RESET_COMPONENTS
+        self.width_code = RESET_WIDTH_CODE
         self.palette = None
 
     def config(self, components, width_code):
@@ -396,14 +411,20 @@
         self.width_code = width_code
         self.beats += config_packet(components, width_code)
 
+    def invalid_config(self, components, width_code):
+        """A configuration packet that the parser skips, so the configuration in force stays."""
+        if config_valid(components, width_code):
+            raise ValueError("configuration is valid")
+        self.beats.append(config_beat(components, width_code))
+
     def load_palette(self, entries):
         self.palette_index = len(self.beats)
         self.palette = list(entries)
         self.beats += palette_packet(entries)
 
     def block(self, tag, vertices, triangles, prefer_palette=None):
-        if self.config_index is None or self.palette_index is None:
-            raise ValueError("a configuration and a palette must precede a block")
+        if self.palette_index is None:
+            raise ValueError("a palette must precede a block")
         if any(len(vertex) != self.components + 2 for vertex in vertices):
             raise ValueError("vertex length differs from K + 2")
         words = [word for vertex in vertices for word in vertex]
@@ -487,9 +508,11 @@
 
 
 def parse_stream(beats):
-    """Decode a parameter stream into its tile blocks."""
+    """Decode a parameter stream that starts after a core reset into its tile blocks."""
     blocks = []
-    components = width_code = palette = None
+    components = RESET_COMPONENTS
+    width_code = RESET_WIDTH_CODE
+    palette = None
     config_index = palette_index = None
     index = 0
 
@@ -518,11 +541,12 @@
             beat = packet(PACKET_CONFIG)
             if beat >> 11:
                 raise StreamError(f"beat {start}: configuration has bits beyond its fields")
-            components = (beat >> 4) & 0x1F
-            width_code = (beat >> 9) & 0x3
-            if not 1 <= components <= MAX_COMPONENTS or width_code > 2:
-                raise StreamError(f"beat {start}: configuration out of range")
-            config_index = start
+            fields = ((beat >> 4) & 0x1F, (beat >> 9) & 0x3)
+
+            # An invalid configuration is one beat that changes nothing
+            if config_valid(*fields):
+                components, width_code = fields
+                config_index = start
         elif kind == PACKET_PALETTE:
             if packet(PACKET_PALETTE) >> 4:
                 raise StreamError(f"beat {start}: palette header has bits beyond its type")
@@ -532,8 +556,8 @@
             palette = tuple(entries)
             palette_index = start
         elif kind == PACKET_HEADER:
-            if config_index is None or palette_index is None:
-                raise StreamError(f"beat {start}: tile header before configuration and palette")
+            if palette_index is None:
+                raise StreamError(f"beat {start}: tile header before a palette")
             beat = packet(PACKET_HEADER)
             if beat >> 34 or (beat >> 4) & 0xF:
                 raise StreamError(f"beat {start}: tile header has bits beyond its fields")
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -347,8 +347,8 @@
         self.writer = model.StreamWriter()
         self.tiles = []
         self.next_tag = first_tag
-        self.components = None
-        self.width_code = None
+        self.components = model.RESET_COMPONENTS
+        self.width_code = model.RESET_WIDTH_CODE
         self.palette = None
 
     def config(self, components, width_code):
@@ -356,6 +356,9 @@
         self.width_code = width_code
         self.writer.config(components, width_code)
 
+    def invalid_config(self, components, width_code):
+        self.writer.invalid_config(components, width_code)
+
     def load_palette(self, entries):
         self.palette = list(entries)
         self.writer.load_palette(entries)
@@ -515,6 +518,10 @@
     return vectors
 
 
+# A block coded with the reset configuration has no configuration packet to point at
+NO_CONFIG = 0xFFFFFFFF
+
+
 def write_vectors(vectors, folder):
     os.makedirs(folder, exist_ok=True)
     banner = f"// generated by model/make_cases.py {vectors.name} -- do not edit\n"
@@ -522,7 +529,9 @@
         "counts.hex": [f"{len(vectors.beats):08x} {len(vectors.blocks):08x} "
                        f"{len(vectors.quads):08x} {len(vectors.expect):08x}"],
         "stream.hex": [f"{beat:032x}" for beat in vectors.beats],
-        "blocks.hex": [f"{block.tag:08x} {block.config_index:08x} {block.palette_index:08x} "
+        "blocks.hex": [f"{block.tag:08x} "
+                       f"{NO_CONFIG if block.config_index is None else block.config_index:08x} "
+                       f"{block.palette_index:08x} "
                        f"{block.header_index:08x} {block.end_index:08x}" for block in vectors.blocks],
         "quads.hex": [f"{word:08x} {first:08x} {count:08x}" for word, first, count in vectors.quads],
         "expect.hex": [f"{beat:064x}" for beat in vectors.expect],
@@ -1275,16 +1284,32 @@
 
 # Case: random
 
+def invalid_fields(rng):
+    """K and width code of a configuration packet that the parser skips."""
+    kind = rng.randrange(3)
+    if kind == 0:
+        return 0, rng.randrange(4)
+    if kind == 1:
+        return rng.randint(17, 31), rng.randrange(4)
+    return rng.randint(1, 16), 3
+
+
 def case_random():
     case = Case("random", 0x5EED0007, first_tag=0x80)
     rng = case.rng
+    # Invalid configuration packets draw from their own generator, so that the blocks stay as they were
+    skipped = random.Random(0x5EED000E)
     blocks = []
     beats = 0
     while beats < 1800:
         if not blocks or rng.random() < 0.3:
             case.load_palette(common_palette(rng, positions=rng.choice((4, 8, 16))))
+        if skipped.random() < 0.25:
+            case.invalid_config(*invalid_fields(skipped))
         if not blocks or rng.random() < 0.6:
             case.config(rng.randint(1, 16), rng.randrange(3))
+        if skipped.random() < 0.25:
+            case.invalid_config(*invalid_fields(skipped))
         components = case.components
         tile = case.tile(palette_share=rng.random())
         roll = rng.random()
@@ -1308,6 +1333,159 @@
     return case, interleave(rng, blocks, case.tiles, stay=rng.choice((0.3, 0.7)))
 
 
+# Case: invalid_config
+
+# Configuration packets that the parser must skip, and valid ones at the edges of the ranges
+SKIPPED_FIELDS = ((0, 0), (17, 0), (24, 0), (30, 1), (31, 3), (0, 3), (8, 3), (16, 3))
+LOADED_FIELDS = ((16, 1), (16, 2), (1, 0), (1, 2))
+SHORT_BEATS = 24
+LONG_BEATS = 32
+
+
+def last_group_straddles(payload, group_count, width):
+    """Whether the last group of a vertex packet's payload runs across two beats."""
+    bits = 0
+    for number, beat in enumerate(payload):
+        bits |= beat << (model.BEAT_BITS * number)
+    end = 0
+    for _ in range(group_count):
+        start = end
+        selector = (bits >> start) & 0xF
+        end = start + 4 + sum(model.PALETTE_INDEX_BITS if selector >> lane & 1 else width for lane in range(4))
+    return start // model.BEAT_BITS != (end - 1) // model.BEAT_BITS
+
+
+def case_invalid_config():
+    case = Case("invalid_config", 0x5EED000F, first_tag=0x33)
+    rng = case.rng
+    blocks = []
+
+    def block_beats(block):
+        placement = case.writer.blocks[block]
+        return placement.end_index - placement.header_index + 1
+
+    def short_block(triangles=3):
+        vertex_count = rng.randint(3, max(3, min(8, 48 // (case.components + 2))))
+        tile = None
+        while tile is None or determinant(tile.point(0), tile.point(1), tile.point(2)) == 0:
+            tile = case.tile(palette_share=0.3)
+            tile.random_vertices(vertex_count, surface=Surface(rng, case.components), spread=(0, 32))
+        tile.random_triangles(triangles, near=4)
+        tile.cover_all(limit=2)
+        blocks.append(case.add(tile))
+        if block_beats(blocks[-1]) > SHORT_BEATS:
+            raise RuntimeError(f"short block {tile.tag:#x} has {block_beats(blocks[-1])} beats")
+
+    def long_block(vertex_count):
+        tile = case.tile(palette_share=0.1)
+        tile.random_vertices(vertex_count, surface=Surface(rng, case.components), spread=(0, 32))
+        tile.random_triangles(4, near=6)
+        tile.cover_all(limit=2)
+        blocks.append(case.add(tile))
+        if block_beats(blocks[-1]) < LONG_BEATS:
+            raise RuntimeError(f"long block {tile.tag:#x} has {block_beats(blocks[-1])} beats")
+
+    # From power-on the reset configuration is in force, K = 1 with 8-bit deltas, whatever invalid packets come
+    case.invalid_config(0, 0)
+    case.invalid_config(17, 0)
+    case.load_palette(common_palette(rng))
+    short_block()
+    short_block()
+    case.invalid_config(31, 3)
+    case.config(6, 2)
+    long_block(16)
+    case.invalid_config(17, 0)
+    long_block(16)
+
+    # Each invalid packet between blocks at K = 4 with 16-bit deltas, then valid packets at the range edges. The
+    # block after K = 17 has a tag whose header would read as K = 16 with code 0 in the packet field.
+    case.config(4, 1)
+    case.load_palette(common_palette(rng))
+    short_block()
+    for fields in SKIPPED_FIELDS:
+        case.invalid_config(*fields)
+        if fields == (17, 0) and case.next_tag % 8 != 1:
+            raise RuntimeError("the block after K = 17 does not have a tag of 1 modulo 8")
+        short_block()
+    for fields in LOADED_FIELDS:
+        case.config(*fields)
+        short_block()
+
+    # Invalid packets after and before valid ones
+    case.config(4, 1)
+    case.invalid_config(17, 0)
+    short_block()
+    case.invalid_config(17, 0)
+    case.config(6, 2)
+    short_block()
+    case.config(6, 2)
+    case.invalid_config(0, 3)
+    case.invalid_config(31, 1)
+    short_block()
+    case.config(4, 1)
+    short_block()
+    case.invalid_config(17, 0)
+    case.invalid_config(6, 3)
+    short_block()
+
+    # An empty block whose last group runs across two payload beats, so the parser pops two entries, followed at
+    # once by an invalid and a valid configuration packet
+    case.config(6, 2)
+    tile = case.tile(palette_share=0.2)
+    tile.random_vertices(3, surface=Surface(rng, 6), spread=(0, 32))
+    while True:
+        tile.make_preferences()
+        words = [word for vertex in tile.vertices for word in vertex]
+        payload = model.vertex_packet(words, 6, 2, case.palette, tile.prefer_palette)[1:]
+        if last_group_straddles(payload, -(-len(words) // 4), 32):
+            break
+        tile.random_vertices(1, surface=Surface(rng, 6), spread=(0, 32))
+    blocks.append(case.add(tile, release="marker"))
+    case.invalid_config(17, 0)
+    case.config(8, 0)
+    short_block()
+
+    # Blocks that a fabric reset leaves complete and unreleased, around invalid packets, before the block in
+    # progress: it decodes with K = 8 after a valid packet, and with K = 4 after an invalid one
+    case.config(4, 1)
+    case.load_palette(common_palette(rng))
+    short_block()
+    case.invalid_config(17, 0)
+    short_block()
+    case.config(8, 0)
+    long_block(40)
+    case.config(4, 1)
+    short_block()
+    case.invalid_config(17, 0)
+    short_block()
+    case.invalid_config(30, 2)
+    long_block(40)
+
+    # A block that both resets send again behind invalid packets, then the boundary set once more, which the
+    # fabric offers with gaps
+    case.config(6, 2)
+    long_block(16)
+    case.config(4, 1)
+    short_block()
+    for fields in SKIPPED_FIELDS:
+        case.invalid_config(*fields)
+        short_block()
+    for fields in LOADED_FIELDS:
+        case.config(*fields)
+        short_block()
+    case.config(4, 1)
+    case.invalid_config(17, 0)
+    short_block()
+    case.invalid_config(17, 0)
+    case.config(6, 2)
+    short_block()
+
+    order = []
+    for block in blocks:
+        order += whole(block, case.tiles[block])
+    return case, order
+
+
 CASES = {
     "workload": case_workload,
     "stalls": case_stalls,
@@ -1318,6 +1496,7 @@
     "random": case_random,
     "release": case_release,
     "abort": case_abort,
+    "invalid_config": case_invalid_config,
 }
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -469,6 +469,163 @@
             model.parse_stream(beats)
 
 
+# Configuration packets
+
+def one_block(rng, components, width_code, palette, tag):
+    """A tile header to tile end coded with the given configuration, and its vertices."""
+    vertices = coded_vertices(rng, components, width_code, palette, 4)
+    words = [word for vertex in vertices for word in vertex]
+    triangles = [model.Triangle((0, 1, 2), 0x3F800000), model.Triangle((1, 2, 3), 0xBF000000)]
+    beats = (model.header_packet(tag, len(triangles), len(vertices))
+             + model.vertex_packet(words, components, width_code, palette)
+             + model.record_packet(triangles) + model.end_packet(tag))
+    return beats, vertices
+
+
+def test_invalid_configuration_changes_nothing():
+    # K = 4 with 16-bit deltas, block 5, K = 17, K = 6 with code 3, block 6 at K = 4 with 16-bit deltas
+    rng = random.Random(31)
+    palette = [rng.getrandbits(32) for _ in range(32)]
+    first, _ = one_block(rng, 4, 1, palette, 5)
+    second, vertices = one_block(rng, 4, 1, palette, 6)
+    beats = (model.config_packet(4, 1) + model.palette_packet(palette) + first
+             + [model.config_beat(17, 0), model.config_beat(6, 3)] + second)
+    blocks = model.parse_stream(beats)
+    assert [(block.tag, block.components, block.width_code) for block in blocks] == [(5, 4, 1), (6, 4, 1)]
+    assert blocks[1].vertices == vertices
+    assert blocks[1].placement.config_index == 0
+    quad = model.quad_beats(blocks[1].compute_planes()[0], 3, 4)
+    assert len(quad) == 2
+
+
+def test_reset_configuration_until_a_valid_packet():
+    # after a core reset, K = 0, a palette and a block: the block decodes with K = 1 and 8-bit deltas
+    rng = random.Random(32)
+    palette = [rng.getrandbits(32) for _ in range(32)]
+    block, vertices = one_block(rng, 1, 0, palette, 9)
+    beats = [model.config_beat(0, 0)] + model.palette_packet(palette) + block
+    parsed = model.parse_stream(beats)[0]
+    assert (parsed.components, parsed.width_code, parsed.vertices) == (1, 0, vertices)
+    assert parsed.placement.config_index is None
+
+
+@pytest.mark.parametrize("fields", make_cases.SKIPPED_FIELDS + make_cases.LOADED_FIELDS)
+def test_configuration_range_edges(fields):
+    rng = random.Random(fields[0] * 4 + fields[1])
+    palette = [rng.getrandbits(32) for _ in range(32)]
+    loaded = model.config_valid(*fields)
+    assert loaded == (fields in make_cases.LOADED_FIELDS)
+    expected = fields if loaded else (4, 1)
+    block, vertices = one_block(rng, *expected, palette, 1)
+    beats = model.config_packet(4, 1) + model.palette_packet(palette) + [model.config_beat(*fields)] + block
+    parsed = model.parse_stream(beats)[0]
+    assert (parsed.components, parsed.width_code, parsed.vertices) == (*expected, vertices)
+    assert parsed.placement.config_index == (10 if loaded else 0)
+
+
+def test_configuration_contract_breaks():
+    rng = random.Random(33)
+    palette = [rng.getrandbits(32) for _ in range(32)]
+    block, _ = one_block(rng, 4, 1, palette, 2)
+    opening = model.config_packet(4, 1) + model.palette_packet(palette)
+    assert len(model.parse_stream(opening + [model.config_beat(17, 0)] + block)) == 1
+
+    # unnamed bits set, whatever the fields, and a configuration packet inside a block, valid or not
+    broken = [
+        opening + [model.config_beat(17, 0) | 1 << 11] + block,
+        opening + [model.config_beat(4, 1) | 1 << 127] + block,
+        opening + block[:1] + [model.config_beat(17, 0)] + block[1:],
+        opening + block[:1] + [model.config_beat(8, 0)] + block[1:],
+        opening + block[:-1] + [model.config_beat(4, 1)] + block[-1:],
+        [model.config_beat(4, 1)] + block,
+    ]
+    for beats in broken:
+        with pytest.raises(model.StreamError):
+            model.parse_stream(beats)
+
+
+def test_writer_keeps_the_last_valid_configuration():
+    rng = random.Random(34)
+    palette = [rng.getrandbits(32) for _ in range(32)]
+    writer = model.StreamWriter()
+    writer.load_palette(palette)
+    plain = writer.block(1, coded_vertices(rng, 1, 0, palette, 3), [])
+    loaded = len(writer.beats)
+    writer.config(4, 1)
+    writer.invalid_config(17, 0)
+    writer.invalid_config(6, 3)
+    coded = writer.block(2, coded_vertices(rng, 4, 1, palette, 3), [])
+    assert plain.config_index is None
+    assert coded.config_index == loaded
+    assert writer.beats[loaded + 1:loaded + 3] == [model.config_beat(17, 0), model.config_beat(6, 3)]
+    assert [block.placement for block in model.parse_stream(writer.beats)] == [plain, coded]
+    with pytest.raises(ValueError):
+        writer.invalid_config(16, 2)
+    with pytest.raises(ValueError):
+        writer.config(0, 1)
+    with pytest.raises(ValueError):
+        model.config_beat(32, 0)
+
+
+def test_round_trip_with_invalid_packets():
+    rng = random.Random(35)
+    writer = model.StreamWriter()
+    palette = [rng.getrandbits(32) for _ in range(32)]
+    writer.load_palette(palette)
+    expected = []
+    for tag in range(40):
+        if rng.random() < 0.5:
+            writer.invalid_config(*make_cases.invalid_fields(rng))
+        if rng.random() < 0.4:
+            writer.config(rng.randint(1, 16), rng.randrange(3))
+        if rng.random() < 0.5:
+            writer.invalid_config(*make_cases.invalid_fields(rng))
+        vertices = coded_vertices(rng, writer.components, writer.width_code, palette, rng.randint(0, 6))
+        placement = writer.block(tag, vertices, [])
+        expected.append((writer.components, writer.width_code, vertices, placement))
+    blocks = model.parse_stream(writer.beats)
+    assert [(block.components, block.width_code, block.vertices, block.placement) for block in blocks] == expected
+
+
+def test_invalid_config_case_holds_every_edge():
+    vectors = make_cases.build("invalid_config")
+    beats = vectors.beats
+    configs = [((beat >> 4) & 0x1F, (beat >> 9) & 0x3) for beat in beats if model.header_type(beat) == 1]
+    for fields in make_cases.SKIPPED_FIELDS + make_cases.LOADED_FIELDS:
+        assert fields in configs
+    blocks = model.parse_stream(beats)
+    assert blocks[0].placement.config_index is None
+    assert (blocks[0].components, blocks[0].width_code) == (1, 0)
+
+    # the header after K = 17 reads as a valid configuration in the packet fields, in some block
+    after = [beats[index + 1] for index in range(len(beats) - 1)
+             if beats[index] == model.config_beat(17, 0) and model.header_type(beats[index + 1]) == 3]
+    assert any(model.config_valid((beat >> 4) & 0x1F, (beat >> 9) & 0x3) for beat in after)
+
+    # Walk the packets between blocks: each block takes the last valid configuration, and some blocks follow
+    # invalid packets alone
+    last_valid = None
+    index = 0
+    behind_invalid = 0
+    for block in blocks:
+        invalid = 0
+        while index < block.placement.header_index:
+            if model.header_type(beats[index]) == model.PACKET_PALETTE:
+                index += 9
+                continue
+            assert model.header_type(beats[index]) == model.PACKET_CONFIG
+            if model.config_valid((beats[index] >> 4) & 0x1F, (beats[index] >> 9) & 0x3):
+                last_valid = index
+                invalid = 0
+            else:
+                invalid += 1
+            index += 1
+        assert block.placement.config_index == last_valid
+        behind_invalid += invalid > 0 and last_valid is not None
+        index = block.placement.end_index + 1
+    assert behind_invalid >= len(make_cases.SKIPPED_FIELDS)
+
+
 # Coverage and results
 
 def test_coverage_word_fields():
@@ -528,8 +685,10 @@
     assert all(beat >> 128 == 0 for beat in beats)
 
     blocks = model.parse_stream(beats)
-    assert [[block.tag, block.placement.config_index, block.placement.palette_index,
-             block.placement.header_index, block.placement.end_index] for block in blocks] == placements
+    assert [[block.tag,
+             make_cases.NO_CONFIG if block.placement.config_index is None else block.placement.config_index,
+             block.placement.palette_index, block.placement.header_index, block.placement.end_index]
+            for block in blocks] == placements
     by_tag = {block.tag: block for block in blocks}
     uncovered = {block.tag for block in blocks if block.triangles
                  and all(model.Quad.from_word(word).mask == 0 for word, _, _ in quads
@@ -551,21 +710,27 @@
     assert position == len(expect)
 
 
-def test_restart_points_are_whole_packets():
-    vectors = make_cases.build("resets")
+@pytest.mark.parametrize("name", ["resets", "invalid_config"])
+def test_restart_points_are_whole_packets(name):
+    vectors = make_cases.build(name)
     beats = vectors.beats
     for placement in vectors.blocks:
-        assert model.header_type(beats[placement.config_index]) == model.PACKET_CONFIG
         assert model.header_type(beats[placement.palette_index]) == model.PACKET_PALETTE
         assert model.header_type(beats[placement.header_index]) == model.PACKET_HEADER
-        # configuration, palette and the stream from the header decode to the same block
-        resent = (beats[placement.config_index:placement.config_index + 1]
-                  + beats[placement.palette_index:placement.palette_index + 9]
+        # configuration, palette and the stream from the header decode to the same block. A block without a
+        # configuration packet is coded with the reset configuration, which a restart after a fabric reset alone
+        # sends as K = 1 with 8-bit deltas.
+        if placement.config_index is None:
+            configuration = model.config_packet(model.RESET_COMPONENTS, model.RESET_WIDTH_CODE)
+        else:
+            configuration = beats[placement.config_index:placement.config_index + 1]
+            assert model.header_type(configuration[0]) == model.PACKET_CONFIG
+        resent = (configuration + beats[placement.palette_index:placement.palette_index + 9]
                   + beats[placement.header_index:placement.end_index + 1])
         again = model.parse_stream(resent)[0]
         original = [block for block in model.parse_stream(beats) if block.tag == placement.tag][0]
-        assert (again.vertices, again.triangles, again.components) == (
-            original.vertices, original.triangles, original.components)
+        assert (again.vertices, again.triangles, again.components, again.width_code) == (
+            original.vertices, original.triangles, original.components, original.width_code)
 
 
 def test_contract_checker_catches_bad_orders():
--- a/model/cases.mk
+++ b/model/cases.mk
@@ -1,7 +1,7 @@
 # Reference model vectors and model tests, run from the repository root
 
 PYTHON ?= python3
-CASE_NAMES := workload stalls resets k_sweep tiles fp_special random release abort
+CASE_NAMES := workload stalls resets k_sweep tiles fp_special random release abort invalid_config
 
 .PHONY: cases model-test
 
