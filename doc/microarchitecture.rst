attr_interp microarchitecture
=============================

This page gives the connections between the units of ``attr_interp``, so that each unit can be built and tested against its
neighbours. What is seen at the block's ports is in the attr_interp specification, and the outcome of requests that meet on one resource is in
the attr_interp interface document.

Every unit takes ``clk``, the synchronized core reset ``core_reset`` (active high) and ``scan_en``. Control state is reset
synchronously. Datapath registers that are always qualified by a valid bit have no reset. Every pipeline register group and
storage array is clocked through a ``clock_gate`` whose ``test_enable`` is ``scan_en``. Signals below are named from the
driver's side, and a ``_valid``/``_ready`` pair transfers in a cycle in which both are high.

Front end
---------

``param_fifo``, ``packet_parser``, ``attr_decoder`` and ``vertex_store`` form the front end. The FIFO's write side runs on
``fabric_clk`` with ``fabric_reset``.

To the residency table, in stream order:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``hdr_valid``, ``hdr_ready``
     - 1
     - a tile header; the front end waits at it until ``hdr_ready``
   * - ``hdr_tag``
     - 8
     - tile tag
   * - ``hdr_triangles``
     - 8
     - T
   * - ``hdr_components``
     - 5
     - K in force at the header
   * - ``hdr_vertex_base``
     - 11
     - word address of the block's vertex 0, the start of its vertex buffer (0 or 1024)
   * - ``hdr_triangle_base``
     - 8
     - index of the block's record 0, the start of its triangle buffer (0 or 128)
   * - ``end_valid``
     - 1
     - pulse: the tile end of the block in progress, after all its records are written
   * - ``abort_valid``
     - 1
     - pulse: a fabric flush discarded the block in progress (its header was taken, its end was not); to residency and to
       the interpolator

To setup:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``block_active``
     - 1
     - a block's header has been taken and its end has not
   * - ``block_tag``
     - 8
     - tag of that block
   * - ``block_records``
     - 8
     - records of that block written to its triangle buffer; every vertex of the block is written before the first record
       counts
   * - ``vertex_read_valid[1:0]``, ``vertex_read_ready[1:0]``
     - 2
     - two independent slot read requests per cycle, from setup
   * - ``vertex_read_slot_0``, ``vertex_read_slot_1``
     - 10
     - slot address (slot s is words 2s and 2s + 1, in buffer s[9], bank {s[9], s[0]}, row s[8:1])
   * - ``vertex_data_valid[1:0]``, ``vertex_data_0``, ``vertex_data_1``
     - 64
     - read data, each port in its own request order, two cycles after the request is taken
   * - ``record_read_valid``, ``record_read_ready``, ``record_read_index``
     - 8
     - triangle record read request, from setup
   * - ``record_data_valid``, ``record_data``
     - 64
     - the record, two cycles after the request is taken
   * - ``setup_release_valid``
     - 1
     - from setup: pulse, setup has read everything of its oldest block, whose buffers are freed

The four vertex banks form two vertex buffers of 1024 words, banks 0 and 1 for buffer 0 and banks 2 and 3 for buffer 1,
and the triangle RAM holds two buffers of 128 records. Tile blocks take the two buffers in turn, so setup reads one bank
pair while the decoder fills the other, whichever vertices the records name. A header toggles the buffer for the next
block, and an abort hands the open block's buffer back to its resend. The vertex store counts the blocks that setup has
not released (at most two) and offers a header to residency only while that count is below two, so the buffer that the
new block takes holds no unreleased block.

The decoder delivers up to one group of four words a cycle. A group writes its two slots into one row of its block's pair
in the cycle it arrives, at a row count that the header and an abort clear. A record writes the next place in its
block's triangle buffer. A read never meets a write on a bank. Setup reads a block's vertices only for records that count
in ``block_records``, so after every group of the block, and the decoder starts on a pair only once setup has released
the block that was there. Should the two meet, the read would still win the bank, and an assertion fails the simulation. For example, at K = 2 with V = 256 a
block fills all 256 rows of its pair, and the next block's groups go to the other pair while setup reads the first.

A block's records reach setup only after all its groups, and at V (K + 2) near 1024 a block has 256 groups. Such a
block also needs four pages, so its header is taken only when the rasterizer releases the tile before the one in
setup. The decoder then writes its groups at one a cycle into the free pair and its records behind them, which at
K = 2 and T = 128 ends before setup has finished the current block.

Residency and setup
-------------------

``residency`` holds the tile table and assigns blocks to setup in stream order. It shows setup the next block as soon as setup
has taken the current one (``issue_taken``). Setup takes the next block once it has requested every record of the current one
and has read the block before that to its end, so that the next block's records, positions and first component words are
fetched while the current block's last words still stream, and its first plane starts two cycles after the current block's last
plane, as inside a block. At K = 1 the first triangle of a block has three new vertices, whose position reads take two cycles
more than those of a strip triangle. Setup releases a block's ring space to the vertex store (``setup_release_valid``) only
after that block's last read. Waiting for ``issue_done`` to show the next block cost about 32 cycles a block, which on
four-page tiles at K = 16 lowered the lane throughput to about 0.94. ``issue_done`` pulses arrive in block order and mark
blocks issued.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``issue_valid``
     - 1
     - residency to setup: a block is assigned
   * - ``issue_tag``, ``issue_components``, ``issue_triangles``
     - 8, 5, 8
     - its tag, K and T
   * - ``issue_pages``
     - 12
     - page list, four 3-bit page numbers, entry 0 in [2:0]
   * - ``issue_vertex_base``, ``issue_triangle_base``
     - 11, 8
     - as in the header
   * - ``issue_taken``
     - 1
     - setup to residency: pulse, setup has taken the shown block
   * - ``issue_done``
     - 1
     - setup to residency: pulse, the last plane of the assigned block has entered the write queue (or T = 0 and the block's
       end has arrived)
   * - ``setup_abort``
     - 1
     - residency to setup: drop the assigned block at once (fabric flush of the block in progress); held until that block's
       own ``issue_done``, and setup ignores it in the cycle in which it finishes the block
   * - ``abort_pages``
     - 8
     - residency to coef_store: pages of an aborted block, whose queued and arriving planes are dropped and not counted

Setup and the coefficient store
-------------------------------

Setup writes planes through a four-plane queue in ``coef_store``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``plane_valid``, ``plane_ready``
     - 1
     - a plane from setup
   * - ``plane_row``
     - 8
     - coefficient row
   * - ``plane_sram``
     - 1
     - 0 for component 2j, 1 for component 2j + 1
   * - ``plane_last``
     - 1
     - last plane of its triangle
   * - ``plane_data``
     - 128
     - [31:0] A, [63:32] B, [95:64] C, [103:96] largest exponent field of A, B and C, [104] one of them has exponent 255,
       [127:105] zero
   * - ``triangle_written``
     - 1
     - coef_store to residency: pulse, the plane marked last has been written into its SRAM. It counts for the oldest block
       that still has triangles to write, which need not be S when an empty block lies between them

The interpolator reads both SRAMs at one row in cycle 2 of a quad (``coef_read``, ``coef_row``), and the data appears on
``coef_data_0`` and ``coef_data_1`` in cycle 3. A read takes both SRAMs for its cycle, and a queued write waits.

Residency and the interpolator
------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``admit_enable``
     - 1
     - a tile header has arrived since the last core reset
   * - ``admit_setup_tag``, ``admit_next_tag``
     - 8, 8
     - S and S + 1, registered
   * - ``admit_written``
     - 8
     - W, triangles of S whose planes are all written, registered
   * - ``lookup_tag``
     - 8
     - interpolator to residency, cycle 0: tag of the quad offered on ``cov_data``
   * - ``lookup_components``, ``lookup_pages``
     - 5, 12
     - residency's answer in the same cycle, registered with the quad in ``s1_``
   * - ``release_valid``, ``release_tag``
     - 1, 8
     - interpolator to residency: a release quad has passed cycle 3; its entry and pages are freed

Interpolator
------------

``interp_ctrl`` accepts quads at the port (``cov_ready``), looks up the block, issues ceil(K/2) beats on consecutive cycles,
fetches each beat's two planes, aligns A, B and C to their largest exponent and loads the broadcast registers of the two
component slots. Lane ``u_lane_n`` computes pixel n mod 4 of slot n div 4 from its slot's broadcast registers. The lanes'
results go to ``out_buffer``, which drives ``frag_*`` and tells ``interp_ctrl`` how many beats it holds. A register named
``sN_`` holds its value during cycle N of a beat, counted from the quad's acceptance in cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
     - Registers loaded at its end
   * - 0
     - ``interp_ctrl``
     - admission, page lookup
     - ``s1_`` quad and beat state, K, its one-beat flag and the page list
   * - 1
     - ``interp_ctrl``
     - last beat number from K, triangle change, block row and page, next beat
     - ``s2_`` (``s2_read`` and ``s2_row`` drive ``coef_read`` and ``coef_row``)
   * - 2
     - ``interp_ctrl``
     - SRAM access; register file read and shift amounts for quads of two or more beats
     - ``s3_``
   * - 3
     - ``interp_ctrl``
     - shift amounts of the SRAM planes (new triangle) or of file entry 0 (one-beat quads), source select, alignment
       shift, flush, inversion of negative mantissas; register file write
     - ``s4_`` (``s4_release`` drives ``release_valid``)
   * - 4
     - ``interp_ctrl``
     - signed mantissas, odd multiples, emax + 6
     - ``s5_`` broadcast registers
   * - 5
     - ``interp_lane``
     - partial product select, compressor tree to carry-save form, low 18 bits of S
     - ``s6_``
   * - 6
     - ``interp_lane``
     - high 17 bits of S by carry select, and the magnitude
     - ``s7_``
   * - 7
     - ``interp_lane``
     - leading zero count, normalizing shift, exponent, sticky bit
     - ``s8_``
   * - 8
     - ``interp_lane``, ``out_buffer``
     - rounding, overflow, flush, packing; into the output register or the buffer
     - ``s9_`` output register (``frag_*``), buffer entries

The first quad of a triangle reads both SRAMs, one row per beat, and the same beat writes the row into entry j of the 16-plane
register file at the end of cycle 3. Later quads of the triangle read the file. A quad of two or more beats reads entry j in
its cycle 2, at least one cycle after the first quad wrote it. A one-beat quad (K of 1 or 2) can follow the first quad one
cycle behind, so it reads entry 0 in cycle 3, after the write at the end of the previous cycle. A quad with the release bit
clears the file's triangle, so a tag that comes back 256 tiles later reads the SRAMs again. ``abort_valid`` clears it in the
abort cycle and the next, because a quad of the aborted block accepted in the abort cycle updates the file one cycle later, and
the block sent again under the same tag may carry other values. On the last beat at odd K, slot 1 is forced to zero planes
(never special) and its lanes give +0.

The page lookup runs in cycle 0 on the tag at the pins and is registered with the quad. The table can't change under it,
because an entry is allocated long before any quad of its tile can be admitted and freed only after the tile's release. Cycle 1
and the register part of ``cov_ready`` then start from flops. With the lookup in cycle 1, the tag compare and the K multiplexer
lay in front of ``cov_ready``, which missed its 514 ps output budget by 105 ps in the first placement.

``cov_ready`` is the AND of a part that depends on ``cov_data`` (the tag compares with S and S + 1 and the triangle compare
with W) and a part from registers. The register part needs the previous quad on its last beat, which on the quad's first
beat comes from a one-beat flag (K of 1 or 2) registered with the quad, and room in the output. The last beat number,
ceil(K/2) - 1, is formed in cycle 1 from the registered K, where it selects the triangle's row multiple. Cycle 1 was the
shortest stage at placement, so the decrement moved there from cycle 0. The room test counts the beats in cycles 1 to 8
as a one-hot register and takes the beats held in ``out_buffer`` as registered flags. A new quad is taken only if at most
nine beats are undelivered at the start of its cycle 0. Those nine are then presented in cycles 0 to 8 if ``frag_ready``
stays high, and the new quad's first beat is presented in cycle 9.

``out_buffer`` holds 16 beats of 257 bits besides the output register. Nine undelivered beats at acceptance and the eight of
a K = 16 quad make 17, so the buffer and the register hold every beat that admission allows. A beat goes straight into the
output register when the buffer is empty and the register is free or taken in the same cycle. ``frag_ready`` drives only the
output register's clock gate, the buffer pointers and counts, and never a data multiplexer.

Signals between the interpolator's units:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``s5_valid``, ``s6_valid``, ``s7_valid``
     - 1 each
     - ``interp_ctrl`` to every lane
     - a beat is in cycle 5, 6 or 7; clock enables of the lane's ``s6_``, ``s7_`` and ``s8_`` registers
   * - ``quad_x``, ``quad_y``
     - 4, 4
     - ``interp_ctrl`` to the top
     - qx and qy of the beat in cycle 5
   * - ``pixel_x``, ``pixel_y``
     - 5, 5
     - top to lane n
     - px = {``quad_x``, n[0]} and py = {``quad_y``, n[1]}; the lane uses X = 2 px + 1 and Y = 2 py + 1
   * - ``broadcast_0``, ``broadcast_1``
     - 278 each
     - ``interp_ctrl`` to lanes 0 to 3 and 4 to 7 (port ``broadcast``)
     - broadcast registers of slot 0 and slot 1, layout below
   * - ``result``
     - 32
     - lane n to ``out_buffer``
     - FP32 result of the beat in cycle 8, ``beat_data[32n+31:32n]``
   * - ``beat_valid``, ``beat_last``
     - 1, 1
     - ``interp_ctrl`` to ``out_buffer``
     - a beat is in cycle 8, and it is the quad's last
   * - ``held_at_most``
     - 9, bits [9:1]
     - ``out_buffer`` to ``interp_ctrl``
     - bit k: at most k beats are in the buffer and the output register, at the start of the cycle

Layout of ``broadcast_0`` and ``broadcast_1`` (two's complement values):

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
   * - [27:0]
     - A'
   * - [57:28], [88:58], [119:89]
     - 3A', 5A', 7A'
   * - [147:120]
     - B'
   * - [177:148], [208:178], [239:209]
     - 3B', 5B', 7B'
   * - [267:240]
     - C'
   * - [276:268]
     - emax + 6, the exponent field of a result whose leading one is bit 33 of \|S\|
   * - [277]
     - special: the result is the quiet NaN

Lane count
~~~~~~~~~~

The interpolator has eight lanes, four pixel lanes in each of two component slots. No parameter or ``localparam`` sets
that number. It is written out in the RTL in these places, which must change together:

.. list-table::
   :header-rows: 1

   * - File
     - What fixes the count
   * - ``rtl/attr_interp.v``
     - eight ``interp_lane`` instances, ``u_lane_0`` to ``u_lane_7``. Lane n takes ``broadcast_0`` for n below 4 and
       ``broadcast_1`` otherwise, gets its pixel offsets as constants and drives ``beat_data[32n+31:32n]``. The port
       ``frag_data`` is 256 bits.
   * - ``rtl/interp_ctrl.v``
     - two component slots. ``slot`` runs from 0 to 1 in every generate loop, ``s5_broadcast`` is two sets of 278
       bits, and each of the eight register file entries holds the two planes of one beat (210 bits). A quad has
       ceil(K/2) beats, and slot 1 gets zero planes on the last beat at odd K.
   * - ``rtl/coef_store.v``
     - two ``sram_256x128`` plane SRAMs (``u_plane_ram_0`` for component 2j, ``u_plane_ram_1`` for 2j + 1), with one
       105-bit plane in each 128-bit row
   * - ``rtl/out_buffer.v``
     - beats of 256 bits, held as 257-bit entries with the last flag
   * - ``rtl/residency.v``, ``rtl/setup_pipe.v``
     - ceil(K/2) coefficient rows for each triangle, because a row holds the two planes of one beat

The beat layout of the attr_interp specification (Result beats) and its row count for a block (Residency and
admission) assume the same two slots.

Eight is the only count in the accepted range of 6 to 12 that the coefficient store, setup and the fragment output can
all feed. Call the lane count L.

#. Every pixel of a quad is interpolated, helper pixels included, so one component of a quad is four results. For the
   lanes of a beat to work on whole components, L must be a multiple of four, and L / 4 is the number of slots. Six and
   ten lanes would give 1.5 and 2.5 components a beat, so the four pixels of one component would straddle two beats,
   and the lanes could no longer share broadcast registers in fixed groups of four. That leaves 8 and 12.
#. A lane makes one 32-bit result a cycle. ``frag_data`` carries one 256-bit beat a cycle, which is 256 / 32 = 8
   results. Twelve lanes make 384 bits a cycle, which needs a 384-bit port or holds the lanes to two thirds of their
   rate.
#. The first quad of a triangle needs one plane for each slot in every beat. A plane (A, B, C, the largest exponent
   and the special flag) is 105 bits and fills one 128-bit row, and each of the two macros reads one row a cycle. That
   gives two planes a cycle, enough for two slots. Twelve lanes would need three planes (315 bits) a cycle, and so a
   third macro.
#. Setup writes one plane every two cycles, so a triangle of K components takes 2K cycles of setup. When K is a
   multiple of L / 4, a quad takes 4K / L beats, and a triangle of Q quads keeps the lanes busy for 4QK / L cycles.
   Setup keeps up when 4QK / L >= 2K, which is Q >= L / 2. Full rate is required on triangles of four or more quads,
   so L can be at most 8. Twelve lanes would need six quads a triangle. On four-quad triangles they would run at 2Q / L
   = 8 / 12 of their rate, because at K = 12 such a triangle keeps them busy for 16 cycles and setup needs 24.

As an example, take eight lanes, K = 16 and triangles of four quads. A quad takes 8 beats and a triangle 32 cycles, and
setup writes the triangle's 16 planes in the same 32 cycles. The first quad reads the SRAMs in 8 of those cycles, and
the write queue puts the 16 planes into the other 24, up to two a cycle when they go to different SRAMs.

The first synthesis with eight lanes came out far above the planned size. Since no other count in the range can be fed,
we kept the lanes and corrected the planned size instead (`Size`_).

Top
---

``attr_interp`` holds the two reset synchronizers (``u_core_reset_sync`` on ``clk``, ``u_fabric_reset_sync`` on
``fabric_clk``), the units above and ``scan_out``, which is driven low until the chains are stitched.

Size
----

The plan put the block at about 50,000 cells, from a unit table that summed to about 53,500. The first synthesis of the
full RTL gave 67,189 cells, from which the outline of releases 1.0 to 2.0 was sized (floorplan document, Outline;
release 3.0's outline follows the chip's cap instead). The frozen RTL of release 1.0 gave 69,198 cells with 18,196
registers. Release 1.1's change to the packet parser, folded into the RTL for release 2.0, brings the RTL of releases
2.0 and 3.0 to 69,307 cells by sign-off's count in run K, with the same 18,196 registers (run K's build). We keep the
design as it is and correct the plan to the measured size. The measured column below is ``scripts/cell_report.py`` on
release 1.0's synthesized netlist, from the ``make -k signoff`` at b3deff5 from an empty build folder (RTL 226ba88, run
S in the release history), and was not counted again for the later RTL. Macros are not counted, and the corrected plan is the
measured count rounded to the nearest hundred.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Measured (run S)
     - Corrected plan
   * - ``param_fifo``
     - 2,500
     - 1,229
     - 1,200
   * - ``packet_parser``, ``attr_decoder``
     - 6,500
     - 9,850 (2,353 and 7,497)
     - 9,900
   * - ``vertex_store`` control
     - 1,500
     - 1,135
     - 1,100
   * - ``setup_pipe``
     - 12,000
     - 28,076
     - 28,100
   * - ``residency``, ``coef_store`` control
     - 1,500
     - 2,512 (1,181 and 1,331)
     - 2,500
   * - ``interp_ctrl``, register file, broadcast registers
     - 6,000
     - 8,164
     - 8,200
   * - ``interp_lane``, eight lanes
     - 16,000 (about 2,000 each)
     - 6,428 (788 to 820 each)
     - 6,400 (about 800 each)
   * - ``out_buffer``, 17 beats of 257 bits
     - 7,500
     - 8,372
     - 8,400
   * - top level, outside every unit
     -
     - 3,432
     - 3,400
   * - total
     - about 53,500
     - 69,198
     - about 69,200

The top-level row holds the two reset synchronizers (6 cells) and 3,426 cells that carry no unit's name. Among them
are the 256 inverters from the output register's inverted outputs to ``frag_data``. The rest are cells that synthesis
moved across the units' borders and did not group back into one of them. A lane holds no multiplier. It selects four
partial products from the odd multiples that ``interp_ctrl`` forms once for each slot, and sums them with 2C'. The
locked ceiling of 100,000 cells stays as it is.

Almost all of the excess is in ``setup_pipe``. The first synthesis counted 26,447 cells there. Counting the cells of
the same netlist by their instance names inside ``u_setup_pipe`` gives:

.. list-table::
   :header-rows: 1

   * - Part of ``setup_pipe``
     - Cells
     - Registers
   * - two ``two_term_product`` units (``u_product_0``, ``u_product_1``)
     - 12,890
     - 1,118
   * - two ``fp32_add`` units
     - 2,396
     - 272
   * - one ``fp32_mul``
     - 1,988
     - 204
   * - values carried with each plane (``carry``, ``carry_plane_a``, ``carry_plane_b``) and their clock gates
     - 1,372
     - 1,346
   * - three word queues of eight words
     - 861
     - 813
   * - triangle queue, three entries of 201 bits
     - 611
     - 603
   * - other named registers and their clock gates (record entries, plane output, fetch state)
     - 1,165
     - 1,116
   * - logic named only after ``u_setup_pipe`` (fetch side, port choice, queue selects, plane schedule)
     - 6,793
     - 0
   * - total
     - 28,076
     - 5,472

The two-term product units alone are larger than the whole setup figure of the plan. Each forms two exact 48-bit
products of a 24-bit significand and a 24-bit position magnitude (three 24 x 8 partial products each), shifts the
smaller one by the exponent difference, adds them in 76 bits, and normalizes and rounds once, over five stages. A
plane starts every other cycle and takes 20 cycles, so up to ten planes are in flight, and each carries u0, the
position differences, r, x0 and y0 and its control in registers of its own until the unit that needs them. The
reciprocal r is not computed here. It comes with the triangle record and only rides along until the multiplier has
formed A and B. The fetch side keeps three word queues, one for each vertex, and a triangle queue in flops, so that
setup can start a plane on every other cycle while the vertex banks are shared with the decoder.
