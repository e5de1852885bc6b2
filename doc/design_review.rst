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
     - The block in progress is discarded, and the fabric resends the configuration, the palette and the block.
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

Review of the configuration check
---------------------------------

Release 1.1 makes the parser ignore an invalid configuration packet. Before the RTL patch was written, the intended
change and its specification text were reviewed apart from their writing. The cases below were worked against the
release 1.0 RTL with the change applied on paper, and the race of C1 was settled with a simulation of the FIFO and
parser.
``C(K,c)`` is a configuration packet, ``P`` a palette and ``B(t)`` a tile block with tag t. The first draft made the
configuration optional after every reset and kept it through a fabric reset alone. C1 and C2 turned that into the rule
that the specification now gives.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1. After a fabric reset alone the core can still pop beats for a few cycles after ``param_ready`` falls. With
       ``C(4,1)``, ``P``, ``B(0)`` and then ``C(8,0)`` waiting behind B(0)'s tile end, ``C(8,0)`` is loaded if the
       decoder frees the item register up to two core cycles after the reset and flushed if later (simulated), so a
       configuration that outlives the reset is a race.
     - serious
     - A fabric reset alone still makes the configuration invalid, and a valid configuration packet must precede the
       first block after it. The interface document gives the outcome of a configuration packet against a fabric reset.
     - ``test=invalid_config`` (fabric resets alone, each resent block behind a valid configuration that must be loaded,
       with K = 6 in force before); ``make eco-checker-selftest`` (``no_config``: a block after a fabric reset alone
       with no valid configuration fails the stream checker). The race itself, with the item register freed 0 to 6
       cycles after the reset, has no directed run.
   * - C2. With the configuration optional after a fabric reset, ``B(0)`` coded with the reset configuration K = 1 is
       resent while K = 8 is in force. The parser drops it as stale with 20 groups instead of 6, reads the next packets
       as group bits and loses its place in the stream.
     - serious
     - K = 1 with 8-bit deltas is in force only until a valid configuration after a core reset. After a fabric reset
       alone the fabric resends a valid configuration ahead of the first block, dropped blocks included, and ``C(1,0)``
       for blocks coded with the reset configuration.
     - ``test=invalid_config`` (a fabric reset alone with a block coded with the reset configuration resent behind
       ``C(1,0)``); ``make eco-checker-selftest`` (``no_config``)
   * - C3. The draft called an invalid packet one outside the limits that the stream checker enforces, and compared it
       with a packet of an unknown type, which the model and the checker take as a contract break. Its own example could
       not run.
     - serious
     - The specification defines a valid configuration packet, says that an invalid one keeps the contract while its
       unnamed bits are zero, and drops the comparison. The model skips it and the checker takes it.
     - ``test=invalid_config``; ``test=random_mix,seed=11`` (21 invalid packets in the random stream); ``make
       eco-checker-selftest`` (``config_bit11``: an invalid packet with bit 11 set fails the checker)
   * - C4. With ``C(4,1)``, ``P``, ``B(5)``, ``C(17,0)``, ``B(6)`` and a reset inside B(6), a block's configuration
       index that follows every configuration packet makes the testbench expect nine beats a quad and resend
       ``C(17,0)``.
     - minor
     - A block's configuration index is the last valid configuration packet before its header. The testbench also works
       it out from the stream and fails where the cases disagree.
     - ``test=invalid_config`` (a core reset and a fabric reset with the resent block's last valid configuration behind
       an invalid one); the model tests (``make eco-model-test``)
   * - C5. The draft's Resets section still had the fabric resume with a configuration packet, against the new limits
       list.
     - minor
     - One rule, in the limits list, and the Resets section worded to match it.
     - ``make eco-checker-selftest`` (``no_config``)
   * - C6. A check on other bits than [8:4] and [10:9] of the oldest entry: [7:4] passes K = 17 and 24, [9:5] refuses K
       = 1 and 16, ``K < 16`` refuses 16, and reading the second entry passes ``C(17,0)`` ahead of a header with tag 1.
     - none, holds
     - None to the change. The boundary values are in the directed run.
     - ``test=invalid_config`` (``C(0,0)``, ``C(17,0)``, ``C(24,0)``, ``C(30,1)``, ``C(31,3)``, ``C(0,3)``, ``C(8,3)``,
       ``C(16,3)``, then ``C(16,1)``, ``C(16,2)``, ``C(1,0)``, ``C(1,2)``, each followed by a block, and ``C(17,0)``
       ahead of a header that reads as K = 16); ``make eco-mutants`` (the check dropped, K against 15 and K against 17
       are all killed)
   * - C7. An invalid packet as the first beat after a core reset or both resets.
     - none, holds
     - None. The FIFO is held empty during a core reset, and K = 1 with 8-bit deltas stays.
     - ``test=invalid_config`` (a core reset whose resent block uses the reset configuration behind invalid packets, and
       both resets)
   * - C8. Invalid and valid packets back to back: ``C(4,1)``, ``C(17,0)``; ``C(17,0)``, ``C(6,2)``; ``C(6,2)``,
       ``C(0,3)``, ``C(31,1)``.
     - none, holds
     - None. Configuration beats are handled one a cycle from the oldest entry, and the header item reads the registers
       a cycle later at the earliest.
     - ``test=invalid_config`` (these sets and the specification's example)
   * - C9. An invalid packet before the first palette after a reset.
     - none, holds
     - None. A configuration beat touches neither the palette state nor the decoder's palette.
     - ``test=invalid_config`` (invalid packets at power-on and on every restart, between the configuration and the
       palette on every third)
   * - C10. An invalid configuration beat in the second FIFO entry behind a group, record or tile end, with the FIFO
       full and pops of two beats.
     - none, holds
     - None. Fields are decoded only from the oldest entry in the packet state, and two-beat pops happen only inside
       vertex data.
     - ``test=invalid_config`` (the fabric offers every cycle until the last reset, so invalid packets wait at a full
       FIFO; a block whose last group straddles two beats followed by ``C(17,0)`` and ``C(8,0)``). A stalled decoder is
       only approximated by the full FIFO.
   * - C11. Configuration packets between dropped blocks after a fabric reset: the text did not say that they take
       effect.
     - minor
     - The Resets section says that configuration and palette packets between dropped blocks take effect as usual.
     - ``test=invalid_config`` (two fabric resets with a valid and with an invalid packet between dropped blocks)
   * - C12. A configuration packet inside a tile block, valid or not.
     - none, holds
     - None. It stays a contract break whatever its fields.
     - ``make checker-selftest`` (``config_in_block``, inside a live block); inside a dropped block, the stream monitor
       of ``config_race_tb`` (G3 below).
   * - C13. The interface document listed neither the configuration registers nor the meeting of a configuration packet
       and a fabric reset.
     - minor
     - Both are added.
     - as C1
   * - C14. A valid K with width code 3 could load K alone.
     - minor
     - The example includes ``C(6,3)``.
     - ``test=invalid_config`` (``C(8,3)``, ``C(16,3)`` and the example)
   * - C15. "Beats accepted before ``param_ready`` fell are discarded" is not what the RTL does, which is the root of
       C1.
     - minor
     - The Resets section says which beats are discarded and that the core can still take beats for a few cycles.
     - as C1

The ECO's testbench plays ``test=invalid_config`` in place of ``test=random_mix,seed=12``, which replays the random case of
seed 11 with other timing, to stay within twelve runs. Release 1.0's testbench keeps seed 12, which the rows above name.

Verification gaps of release 2.0
--------------------------------

A reading of the specification, the interface page and the control RTL of release 2.0 found no functional defect,
but five places where a specified outcome was exercised only by reading the RTL. Each gap now has a test, written
from the specification and the interface page alone, without the RTL under test, and each test was seen
to fail on a fault planted for it (``[[fault]]`` entries of the sign-off configuration, files in ``tests/faults``).
Every new test passes on release 2.0, so its design is unchanged. The benches are sign-off's extra benches, which
its coverage and mutant checks run; ``tb/extra_benches.mk`` runs them alone.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Gap
     - Severity
     - Fix
     - Covered by
   * - G1. No case repeated a tile tag, so the plane register file's clear on release, the reuse of a tile table entry
       and the parser's drop window were never played with a tag coming back after 256 tiles.
     - serious
     - None in the design. The case generator's contract check follows the rasterizer contract (a tag names the open
       tile with it, else the next tile in stream order, at most 123 tiles after the oldest unreleased one) instead of
       refusing any repeated tag.
     - Case ``tag_reuse`` (299 tiles, two wraps, 40 covered tiles returning under old tags with other planes, tag 0xEF
       back after 132 empty tiles on the same triangle index) on the main testbench, with and without each kind of
       reset; fault ``register_file_kept_across_release``
   * - G2. The main testbench's reset checks start five edges after a reset pin falls, so the cycles in which
       ``cov_ready``, ``frag_valid`` and ``param_ready`` fall, and the first cycle after each reset, were not checked.
     - serious
     - None in the design. The interface page now says that ``param_ready`` falls at the third ``fabric_clk`` edge after
       ``core_reset`` rises, so that edge still takes a beat; it said "refused from the third edge".
     - ``reset_edges_tb`` (every output in every cycle around core, fabric and both resets in mid-traffic, inputs
       offered in every cycle); fault ``cov_ready_late_into_core_reset``
   * - G3. No directed run put a configuration packet in each cycle of its path when a fabric reset arrives, and no
       check saw a configuration packet inside a block that the parser drops.
     - minor
     - None. The design keeps K and the width code through a fabric reset alone, as the interface page says, and the
       resent valid packet decides the next block; a late load ahead of a dropped block is harmless at the ports.
     - ``config_race_tb`` (reset offsets from five fabric edges before acceptance to eight after, at both core clock
       phases; configuration packets between dropped blocks; a stream monitor for a packet inside a dropped block);
       faults ``param_ready_in_first_fabric_reset_cycle`` and ``fifo_view_in_flush_cycle``
   * - G4. That no lane reads a broadcast copy before its first load after reset was argued from ``s5_valid``, and the
       equivalence chain proves the copy link only from the all-zero state.
     - serious
     - None in the design.
     - ``make netlist-xcheck`` and ``netlist-xcheck-strict`` (the final netlist from an all-unknown start, first quads
       right after reset); fault ``copy_loads_a_cycle_late``, and ``make netlist-xcheck-selftest`` with a copy that
       never loads
   * - G5. The four-state check looked at control outputs only, so an unknown result bit on a valid beat was caught by
       no check.
     - serious
     - None in the design.
     - ``make netlist-xcheck`` (a ``frag_data`` monitor bound into the reset check's stimulus, and two cases compared
       beat by beat with the model's results)

Review of the area-recovery plan
--------------------------------

Release 3.0 lays release 2.0's design out in a box at least 10% smaller, at most 42,042 um2, because the chip's next
floorplan asks for it. The plan was read beside the requirements, the repository at release 2.0 and the sign-off
command's help before any layout. Every finding was serious, and each has a run or check in release 3.0's sign-off
run (run K in the release history, commit b66197b) or in the floorplan record (``runs/floorplan-3.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - R1. Rounding the box's counts up, as the outline of releases 1.0 to 2.0 was derived, gives 4,330 sites and
       42,045.5 um2, over the cap.
     - serious
     - Both counts are rounded down from the cap: 666 rows and 4,328 sites, 233.712 x 179.82 um, 42,026.1 um2
       (floorplan document, Outline).
     - Sign-off's ``die_area_um2`` goal of the locked limits: 42,026.1 um2 in run K
   * - R2. A goal of +10 ps on sign-off's setup figure would fail on a port path, since that figure includes the
       ports (release 2.0's worst was ``scan_out[11]`` at +6.1 ps).
     - serious
     - Release 2.0's goal form: functional setup at SS at least +1.3 ps on sign-off's figure, and the +10 ps floor for
       register and macro paths in ``make slack-classes``.
     - Run K's goals (+16.1 ps) and ``make slack-classes`` in ``make signoff`` (register and macro paths +16.3 ps,
       ports +16.1 ps)
   * - R3. The smaller box cannot start at the specification's 54% utilization, and the outline changes after RTL
       freeze.
     - serious
     - The departure and its reason stand in the specification (Outline), the floorplan document (Outline), the
       README's target table and this table. The floorplan check's window moved to 55% to 75%.
     - ``make check-floorplan`` and its final run: 60.9% at the floorplan (run F1), 62.0% placed (run L1), 64.3%
       after routing (run K)
   * - R4. All seven macros stay in the west arm, so its free rows fall more than the south arm's, and the band
       between the coefficient macros' halo and the notch floor narrows from about 7.3 um to about 2.4 um.
     - serious
     - Density of the L core, of each arm and of the band measured at placement and global route
       (``make region-density``), with heat maps; partial blockages at the notch corner after global route
       overflowed there.
     - Runs P1 to P3 and L1 to L3 (``runs/floorplan-3.0.rst``): the band is 2.646 um of rows, the west arm placed at
       54.4% and the south arm at 58.2%; L2 overflowed in four router cells at the notch corner, L3 and run K in none
   * - R5. A new clock tree moves the clock arrival from which every port budget counts, and the same power in a
       smaller core raises the static drop, so the integrator's figures change.
     - serious
     - Release 3.0's insertion delays, mean arrivals per corner, IR drop and the chip's share of the 3% in the
       integration notes; the Liberty comparison with release 2.0 includes the clock arcs.
     - Sign-off's ``clocks`` and ``ir`` checks in run K (mean ``clk`` arrival 259.9 ps at SS, drop 1.57%),
       ``make model-table`` and ``make compare-liberty`` on run K's views

The tile-table wait
-------------------

Release 2.0's verification record left one meeting on a shared resource without a stated outcome: with the tile
table full and the rasterizer holding back its releases, a fabric reset's resend waited behind a block that the
parser drops, and the specification did not say whether such a block may wait for a table entry. The specification
(Resets) and the interface page (A header against a full table) now state it. The test was written from those two
pages without the RTL under test.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - T1. No document said what a block that the parser drops does at a full tile table after a fabric reset, what
       the ports show meanwhile, or why the wait ends.
     - minor
     - None in the design, whose behaviour is the one a user expects. A dropped block never takes or waits for an
       entry. It waits only behind the block that the reset cut while its header waited for an entry, because that
       block is closed in stream order. The parser reads ahead of the cut header only as the interface page's table
       gives, quads of resident tiles are accepted meanwhile, no block is lost or reordered, and the resend goes on
       with the first release that frees an entry and the cut block's pages, which the rasterizer contract
       guarantees.
     - ``table_wait_tb`` (four runs: a cut header with one-page and with multi-page blocks, the cut tile's quads
       offered as soon as the contract allows, and no header waiting), an extra bench of sign-off and a run of
       ``make netlist-benches``; fault ``abort_lost_behind_full_table``

Block starts and the aborted block's planes
-------------------------------------------

Two defects of release 3.0 were found at its ports after its hand-off, and the rate figures were found to be measured
where they could not show the first. The tests were written from the specification and the interface page by an
engineer other than the one who changed the RTL, and each fails on release 3.0's RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - B1. Setup took the next block only once the previous block's fetch side was idle, so every block's first plane
       started 2 to 4 cycles late at K = 16 and 6 to 8 at K = 2, and a sustained stream of four-quad triangles lost
       those cycles at every tile change (0.9964 at K = 16, 0.989 at K = 2).
     - serious
     - Setup's fetch side holds two blocks. It takes the next block once the current one's records are all
       requested, each triangle carries its block's context, and an abort removes only the newest block's state.
       Take and release are separate signals to residency and the vertex store.
     - ``+test=sustained`` runs of the top-level testbench at K = 16 (own and shared vertices) and K = 2, an extra
       bench of sign-off; ``test=workload`` figures
   * - B2. With three new vertices a triangle at K = 2, setup's reads left the vertex store too few cycles to write
       the next block's groups, so each block's records arrived late and each tile started 16 cycles late.
     - serious
     - A group is written in the cycle it arrives, into the bank pair that setup is not reading (L1 and L3 below).
     - ``+test=sustained +case=sustained_k2_own`` (20 tiles of 128 four-quad triangles with three vertices of their
       own at K = 2), an extra bench of sign-off
   * - B3. ``setup_cycles_per_plane`` counted only intervals inside a block, and ``lane_throughput`` was taken where
       setup already had a lead, so neither figure could show B1.
     - serious
     - The specification's Figures table and the workload run measure over every pair of triangles in stream order
       and on a window in which setup has no lead.
     - ``test=workload``, which fails while either figure misses its limit
   * - B4. After a fabric reset, a quad of the resent block with the tag and triangle of the last quad before the
       abort read the interpolator's register file, which still held the discarded copy's planes.
     - serious
     - An abort clears the file's valid flag in its own cycle and the next, since a quad accepted in the abort cycle
       updates the file one cycle later. No other unit keeps state of an aborted block past the abort.
     - ``abort_resend_tb`` (eleven runs at K = 2 and 9 to 16, quads offered 3,000 cycles after the resend, at once,
       or while it arrives, and two runs that sweep 41 fabric resets against back-to-back quads of the aborted
       triangle); faults ``register_file_kept_across_abort`` and ``register_file_dropped_in_abort_cycle_only``


Large blocks against setup's reads
----------------------------------

Defects of release 4.0 (L1, L2) and of release 4.1 (L3) were found at the ports, in sustained streams whose records
draw their corners from the whole block or from one bank pair. The tests were written from the specification by an
engineer other than the one who changed the RTL, and each fails on the RTL of the release that it was found in.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - L1. A held half stopped every later group and record, so each collision of a setup read with a decoder write
       on a vertex bank cost the decoder a cycle. With corners drawn from the whole block, the next block's records
       reached setup late and each tile started 24 to 100 cycles late (lane throughput 0.87 to 0.95).
     - serious
     - Blocks fill the two bank pairs in turn, and a group is written in the cycle it arrives, because setup never
       reads the pair that the decoder writes (L3).
     - ``+test=sustained`` on ``sustained_k2_random`` (K = 2, V = 192), ``sustained_k14_random`` (K = 14, V = 48)
       and ``sustained_k2_random_full`` (K = 2, V = 256), extra benches of sign-off; ``make -f tb/extra_benches.mk
       sustained-sweep`` (every even K with a full vertex buffer)
   * - L2. Two blocks of half the vertex ring, or of 128 records, did not fit in the rings together, because the
       pointers stopped a group short of the room register's lag. The last groups of the next block waited for setup
       to release the current one.
     - serious
     - Each block has a buffer of its own, of 1024 words and 128 records, and a header waits only while both
       buffers hold blocks that setup has not released.
     - ``sustained_k2_random_full`` and the sweep at K = 2 and K = 14; the ring-turnover runs (``make -f
       tb/extra_benches.mk ring-turnover``), which fail with fault ``vertex_buffer_taken_while_held`` (a header taken while
       both buffers are held)
   * - L3. Records that name only vertices of one bank pair (at K = 2, only even vertices) make setup read that
       pair's banks in three of every four cycles, which leaves the decoder too few cycles for the next block's
       writes to that pair.
     - serious
     - Blocks fill the two bank pairs in turn, so setup reads one pair while the decoder fills the other, whichever
       vertices the records name. The decoder then writes the next block at one group a cycle, so the block is
       complete before setup reaches it although its header waits for pages until the rasterizer's release.
     - ``+test=sustained`` on ``sustained_k2_even`` (K = 2, V = 256, corners from the even vertices) and
       ``sustained_k2_odd`` (V = 192, odd vertices), extra benches of sign-off, which give 0.869 and 0.963 on release
       4.1's RTL and 1.000 on release 4.2's; the sweep's cases with corners from one class of the vertex index
       modulo 2 and modulo 4 at every even K; the page hand-over check of ``+test=early_release``
