Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time later by
reading the plan against the requirements. Each row gives the failing case that was worked through, its severity, the fix now
in the specification (or why there is none), and the test or run that covers it. Runs named ``test=...`` are runs of the
top-level testbench as sign-off names them (``test=random_mix,seed=11`` is the run with plusargs ``+test=random_mix
+seed=11``). Every other entry names the check that covers the case outside the testbench.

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
     - ``test=frag_stalls``, ``test=random_mix,seed=11`` and ``test=random_mix,seed=12`` (random stalls, every beat once and
       in order); ``lane_throughput`` in ``test=workload``
   * - R2. A 9-beat output buffer limits K = 16 to half rate, because entries are reserved at acceptance and freed in cycle 10 + j.
     - serious
     - 17 beats of 257 bits.
     - ``lane_throughput`` at K = 16 in ``test=workload``
   * - R3. At K = 2 the second quad of a triangle read the register file before the first had written it.
     - serious
     - Register file and SRAM data are both read in cycle 3, with the write of the previous cycle visible.
     - ``test=tiles`` (two-quad triangles back to back at K = 1 and 2, and a triangle change on every quad at K = 1)
   * - R4. A quad of a tile in setup is accepted while ``cov_ready`` is still high, and a resident tile's quad behind it is lost
       or late.
     - serious
     - Admission at the port against S, S + 1 and W (see the second review, S1).
     - ``test=tiles`` (two open tiles interleaved while a third is in setup, 9 cycles on every quad); sign-off ``slack`` in
       mode ``func`` for the ``cov_data`` to ``cov_ready`` path
   * - R5. A core reset alone clears the read pointer but not the write pointer, so consumed beats are read again.
     - serious
     - Flush handshake between the domains; ``param_ready`` low until it completes.
     - ``test=core_reset`` and ``test=both_resets`` (reset in mid-tile, a transfer in the first cycle after ``param_ready``
       rises)
   * - R6. A fabric reset alone strands a partial tile in setup or keeps a stale configuration.
     - serious
     - The block in progress is discarded, configuration and palette become invalid, and the fabric resends.
     - ``test=fabric_reset`` (first reset with the FIFO full in mid-tile, results against the model, and a reset while
       setup works on the block in progress with its last records held back); ``test=setup_abort`` (the same reset
       while coefficient reads on every cycle keep setup from writing, with the previous block's words still queued)
   * - R7. Oversized, empty and unvisited tiles deadlock.
     - serious
     - Blocks of at most 128 rows by contract, a release marker for every tile, an empty block complete at its end.
     - ``make model`` (rumur model of the tile table with four-page tiles); ``test=tiles`` (empty block, release-marker tile,
       128-row blocks)
   * - R8. Padding vertices to whole slots gave 3.0 words per cycle at K = 1, and a 132-bit group does not fit one beat.
     - serious
     - Dense packing by word at a stride of K + 2, two-beat parser window.
     - ``decode_words_per_cycle`` in ``test=workload``; ``test=k_sweep`` (K = 1, 2, 3, 15 and 16, each with 8, 16 and 32-bit
       deltas, and the stream paused after every tile header with an older configuration in the FIFO entry that waits)
   * - R9. Setup of the next tile starts only at a release, so the lanes idle between large tiles.
     - serious
     - A quad is admitted as soon as its own triangle is written.
     - ``lane_throughput`` over 16 consecutive four-page tiles in ``test=workload``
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
     - ``make check-floorplan`` (macro orientation); sign-off ``routing`` (no global route overflow at the channel)
   * - R13. A low ``frag_ready`` delays the next quad's first beat past cycle 9.
     - minor
     - The 9-cycle figure is defined with ``frag_ready`` high (see the second review, S2, for quads after a stall).
     - latency figures of ``test=workload``; ``test=frag_stalls``

Second review
-------------

Each case was also checked against a copy of the RTL with its fix taken out again, to make sure that the named run fails
without the fix. The last column gives the result on the design and on that copy.

.. list-table::
   :header-rows: 1
   :widths: 26 7 20 25 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - S1. Tile 11 already holds pages while tile 10 is in setup. Its first quad matches neither 10 nor the next header's
       tag (12), so it is taken for a complete tile and reads planes that setup has not written.
     - serious
     - Admission compares the tag with S and S + 1. A quad of S + 1 always waits, and the contract rules out later tiles.
     - ``test=tiles`` (a first quad of tag 35 offered after its header was taken, while tag 34 is in setup, which the run
       requires to happen); in every run, no quad is accepted before its predecessor's setup can have finished;
       ``test=early_release`` (quads and markers of S + 1 held at the port while S waits for its tile end); ``make
       model``, ``make model-faults``
     - Passes. Without the fix, ``test=tiles`` and eight other runs fail on that check and on results.
   * - S2. At K = 2 and full rate, four cycles of low ``frag_ready`` leave a backlog of four beats that never drains, so
       every later quad takes 13 cycles.
     - serious
     - A quad is accepted only if every earlier beat will have been presented by the end of its cycle 8.
     - ``test=workload`` (K = 2 tile, ``frag_ready`` low for four cycles after quads at one a cycle; the quads accepted
       after it count in the latency figures)
     - Passes, 83 quads after the stall at 9 cycles. Without the fix they take 13 cycles, and ``test=workload`` fails.
   * - S3. On four-quad triangles at K = 16, the eight SRAM read cycles of each triangle stall setup's writes, and throughput
       falls to about 0.8.
     - serious
     - A four-plane write queue in front of the coefficient SRAMs.
     - ``test=workload``: ``lane_throughput`` over 256 triangles in 16 four-page tiles, eight times the 32 triangles that the
       store holds at K = 16; ``setup_cycles_per_plane`` at K = 16 with every first quad reading the SRAMs while setup
       writes
     - Passes, 1.000 and 2.000. Without the queue, 0.821 and 2.438.
   * - S4. A release accepted before its tile end, then a fabric reset: the tile is sent again, holds four pages forever,
       and the block hangs.
     - serious
     - A release is accepted only once its block is complete (tag neither S nor S + 1).
     - ``test=early_release`` (a four-page tile released on a quad of triangle 2, its end held back, then a fabric reset,
       followed by another four-page tile and a third open tile, and an empty tile whose marker waits the same
       way); ``make model``, ``make model-faults``
     - Passes, the release waits until the tile is complete after the resend. Without the fix the release is accepted
       before the end and the run hangs.
   * - S5. After a core reset, complete but unreleased tiles are lost. After a fabric reset, the fabric cannot tell whether
       the last tile end arrived.
     - serious
     - After either reset the fabric resends from the oldest unreleased tile, and the parser drops blocks older than its
       expected tag. After a core reset the first header sets that tag, and ``cov_ready`` stays low until then.
     - ``test=core_reset`` (first reset with four tiles complete and unreleased and the stream in mid-tile);
       ``test=fabric_reset`` (resets in the cycle after a tile end was taken and 60 cycles after it, each with an older
       tile unreleased); ``test=early_release`` (fabric reset in the vertex data of a four-page tile with an older
       tile unreleased, and a core reset after a tile was released before its predecessor); ``make model``, ``make
       model-faults``
     - Passes. Without the stale-block drop ``test=fabric_reset`` fails on results, and with ``cov_ready`` open after a
       core reset every run fails.
   * - S6. A fabric reset clears the write pointer while the flush request is still crossing, so the core can pop stale
       entries.
     - serious
     - The write pointer leaves the direct fabric reset and is cleared only after the core side acknowledges the flush.
     - ``test=fabric_reset`` (FIFO drained for 60 cycles at pointer 5 in mid-tile, then a fabric reset); front-end unit test
       ``pointer_flush`` with the skewed synchronizer model; ``make -f tb/bench.mk bench-skew``
     - Passes. The top-level runs cannot show the hazard: with equal synchronizer delays the pointer never overtakes the
       request, and in ``bench-skew`` the stale beats fall inside the block that the reset discards anyway, so a copy with
       the direct pointer reset passes both. The unit test catches that copy with every seed tried.
