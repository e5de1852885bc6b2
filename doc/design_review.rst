Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time later by
reading the plan against the requirements. Each row gives the failing case that was worked through, its severity, the fix now
in the specification (or why there is none), and the test or run that covers it. Runs named ``test=...`` are runs of the top-level
testbench, and their state is in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. With ``frag_ready`` only registered, K = 4 and ``frag_ready`` low in cycle 9, the output register loads beat 1 over
       beat 0, or throughput halves.
     - serious
     - ``frag_ready`` drives the output register's hold and the buffer's read pointer directly (469 ps for about 260 loads).
     - ``test=stalls`` (every beat once, in order); ``lane_throughput`` in ``test=workload``
   * - R2. A 9-beat output buffer limits K = 16 to half rate, because entries are reserved at acceptance and freed in cycle 10 + j.
     - serious
     - 17 beats of 257 bits.
     - ``lane_throughput`` at K = 16 in ``test=workload``
   * - R3. At K = 2 the second quad of a triangle read the register file before the first had written it.
     - serious
     - Register file and SRAM data are both read in cycle 3, with the write of the previous cycle visible.
     - ``test=tiles`` (two-quad triangles back to back at K = 1 and 2)
   * - R4. A quad of a tile in setup is accepted while ``cov_ready`` is still high, and a resident tile's quad behind it is lost
       or late.
     - serious
     - Admission at the port against S, S + 1 and W (see the second review, case 1).
     - ``test=tiles`` (two open tiles with a third in setup, 9-cycle latency on every quad); timing of ``cov_data`` to
       ``cov_ready``
   * - R5. A core reset alone clears the read pointer but not the write pointer, so consumed beats are read again.
     - serious
     - Flush handshake between the domains; ``param_ready`` low until it completes.
     - ``test=core_reset`` (reset in mid-traffic, a transfer in the first cycle after ``param_ready`` rises)
   * - R6. A fabric reset alone strands a partial tile in setup or keeps a stale configuration.
     - serious
     - The block in progress is discarded, configuration and palette become invalid, and the fabric resends.
     - ``test=fabric_reset`` (FIFO full in mid-tile)
   * - R7. Oversized, empty and unvisited tiles deadlock.
     - serious
     - Blocks of at most 128 rows by contract, a release marker for every tile, an empty block complete at its end.
     - ``make model``; ``test=tiles`` (empty block, release-marker tile, 128-row block)
   * - R8. Padding vertices to whole slots gave 3.0 words per cycle at K = 1, and a 132-bit group does not fit one beat.
     - serious
     - Dense packing by word at a stride of K + 2, two-beat parser window.
     - ``decode_words_per_cycle`` in ``test=workload``; ``test=k_sweep`` (K = 1, 3, 15, 32-bit deltas)
   * - R9. Setup of the next tile starts only at a release, so the lanes idle between large tiles.
     - serious
     - A quad is admitted as soon as its own triangle is written.
     - ``lane_throughput`` over consecutive four-page tiles in ``test=workload``
   * - R10. The IR drop limit was 5%, not 3% per rail.
     - serious
     - 3% with the macro powers of the limits, strap pitch derived in the floorplan document, section "Power grid".
     - sign-off ``ir`` with feeds on M9
   * - R11. The stage spread was measured on too few stages, and the stages were unbalanced.
     - serious
     - Spread measured over cycles 1 to 9, SRAM pin and port paths aside; RTL rebalanced before recovery.
     - stage spread script on every routed database
   * - R12. A coefficient channel opening east needed R90 macros, whose M4 pins and supply stripes then run the wrong way.
     - serious
     - Both coefficient macros upright against the south edge, pins east (MY), 10 um channel.
     - floorplan check script (orientation); global route without overflow at the channel
   * - R13. A low ``frag_ready`` delays the next quad's first beat past cycle 9.
     - minor
     - The 9-cycle figure is defined with ``frag_ready`` high (see the second review, case 2, for quads after a stall).
     - latency figures of ``test=workload``; ``test=stalls``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. Tile 10 is in setup and tile 11 already holds pages. A quad of tile 11 matched neither the tile in setup nor the next
       header's tag (12), so it was accepted and read unwritten planes.
     - serious
     - Admission compares the tag with S and S + 1. S + 1 always waits, and the contract rules out later tiles.
     - ``test=tiles`` (a quad of the tile after the one in setup offered early)
   * - S2. K = 2 at full rate, ``frag_ready`` low for four cycles: the backlog of four never drains, so every later quad takes
       13 cycles.
     - serious
     - A quad is accepted only if every earlier beat will have been presented by the end of its cycle 8.
     - ``test=stalls`` (latency measured on quads accepted after a stall)
   * - S3. Four-quad triangles at K = 16: eight read cycles per triangle stall setup writes, and throughput falls to about 0.8.
     - serious
     - A four-plane write queue in front of the coefficient SRAMs.
     - ``lane_throughput`` over more tiles than the store holds in ``test=workload``
   * - S4. A release accepted before its tile end, then a fabric reset: the block is sent again, takes four pages and is never
       released, and the block hangs.
     - serious
     - A release is accepted only when its block is complete (tag neither S nor S + 1).
     - ``make model``; ``test=fabric_reset``
   * - S5. After a core reset, complete but unreleased tiles are lost; after a fabric reset, the fabric cannot tell whether the
       last tile end arrived.
     - serious
     - After either reset the fabric resends from the oldest unreleased tile, and the parser drops blocks older than its expected
       tag. After a core reset the first header sets that tag, and ``cov_ready`` stays low until then.
     - ``test=core_reset``; ``test=fabric_reset``
   * - S6. A fabric reset clears the write pointer while the flush request is still crossing, so the core can pop stale entries.
     - serious
     - The write pointer is kept out of the direct fabric reset and cleared only after the core side acknowledges the flush.
     - ``test=fabric_reset``; FIFO unit test with the pointer and request arriving one core cycle apart
