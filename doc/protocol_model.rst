Protocol models
===============

The residency protocol of ``attr_interp`` decides when a tile may hold coefficient pages, when a quad may read them and
when they can be handed to the next tile. It is shared by the decoder, setup, the tile table, the interpolator, the
rasterizer and the fabric, and it has to survive either reset. We check it with two Murphi models and the rumur model
checker. ``model/residency.m`` treats the units as exchanging messages, and ``model/quad_pipeline.m`` steps the
interpolator's pipeline one core cycle at a time with all the tables that it reads and writes.

Both models check the same four properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - ownership
     - setup never writes a plane of a page that is free or that holds a plane of a resident tile, and a tile's pages are
       never freed while a quad of that tile can still read them
   * - data
     - every quad reads the planes of its own tile, triangle and component, never an unwritten or freed one
   * - order
     - headers arrive in tag order, a release is accepted only for a complete block, beats leave in order with
       ``frag_last`` on the last one (pipeline model)
   * - deadlock
     - no state is stuck short of releasing every tile (below)

A model run also fails when a message arrives that the receiving state does not expect, for example a tile end without
a block in progress, a lookup of a tag that has no entry, or a release that does not match exactly one complete entry.

Running them
------------

``make model`` generates and compiles both verifiers in ``build/model/`` and runs them, and it fails when a model finds
an error, misses one of its ``cover`` cases or runs longer than five minutes. The commands are::

    rumur --threads 4 --output build/model/residency.c model/residency.m
    cc -std=c11 -O2 -mcx16 -o build/model/residency build/model/residency.c -lpthread
    timeout 300 build/model/residency

and likewise for ``quad_pipeline``. Each model has a constant ``FAULT`` that breaks one rule when it is not 0.
``make model-faults`` builds every such variant in ``build/model/faults/`` and fails unless each one produces a
counterexample. Neither target runs in CI.

.. list-table:: Runs on the build machine, 4 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``residency``
     - 2,288,249
     - 13,105,761
     - 88 to 97 s
     - no error, 8 of 8 covers hit
   * - ``quad_pipeline``
     - 4,062,313
     - 13,482,553
     - 33 to 42 s
     - no error, 6 of 6 covers hit

The covers name the collisions that a run must reach, for example a header that waits for pages held by two four-page
tiles, a quad of S + 1 on the port, a block aborted while its quads are in flight, or a quad that is refused only for
want of output room. A model whose guards rule such a case out by mistake would pass its assertions without testing them,
so a cover that is never hit fails the run.

Message model
-------------

``residency.m`` has one rule for each message: a new tile in the stream, a header, a resent block dropped by the parser,
a tile end, a triangle written by setup, a quad admitted at the port, a quad reading its rows (which carries the release
to the table), the rasterizer opening a tile and offering a quad, a fabric reset, the end of an abort hold and a core
reset. Admission follows the specification, section "Admission", word for word: S is the oldest listed block that is not
complete or else the expected tag, and W counts the triangles of S that are written.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
     - Why this size
   * - tile table
     - 4 entries
     - 4
     - two four-page tiles plus two empty blocks fill it, so headers wait on entries as well as on pages
   * - pages
     - 8, one per row group
     - 8 of 32 rows
     - two four-page tiles fill the store and the third header waits for a release
   * - tile shapes
     - empty, or two triangles of two row groups (four pages)
     - up to 128 rows
     - the four-page limit, two triangles so that W can lie between 0 and T, and the empty block of the review
   * - quads a tile
     - one quad, then a release quad or marker
     - any
     - a quad of a tile can be in flight when its release arrives
   * - quads in flight
     - 2
     - up to 9 cycles of quads
     - a release can find an earlier quad of its tile still reading
   * - tags
     - 16, parser drop window 8
     - 256, window 128
     - wide enough that the window below is never the limit
   * - rasterizer window
     - 2 tiles
     - (decision 2)
     - the smallest that lets a later tile be released before an earlier one
   * - open tiles
     - 2
     - 2
     - the contract's limit

Tags are rotated after every new tile so that states that differ only by a tag offset are stored once, and entries and
pages are renumbered in stream order, since free ones hold nothing. With one-page tiles added the run passed 6.9 million
states without finishing in four minutes, and a window of 3 tiles grew it further, so the run keeps the two shapes above.

Deadlock is an invariant: in every state some rule other than a reset must be enabled. Because the port holds an offered
quad until it is accepted and headers wait for pages, a stuck quad stops the stream too, so a state that only a reset can
leave is found by this test.

Left out of the message model: the timing of the pipeline (the pipeline model has it), the configuration and palette
packets, the vertex and triangle buffers and a header's wait for one of them (setup may write any triangle of a block
once its header is taken, which allows more orders than the design), the FIFO flush handshake, and the length of the abort hold, which the model replaces by "until
the quads in flight at the abort have read their rows".

Pipeline model
--------------

``quad_pipeline.m`` fires one rule per core cycle. In each cycle it evaluates admission from registered S, S + 1, W and
the port, the previous quad's last beat and the output room, then cycle 1 (lookup, triangle change test, row), cycle 2
(coefficient SRAM read on a triangle change, register file read for quads of two or more beats), cycle 3 (SRAM data or
register file entry 0 for one-beat quads, register file write), the release in cycle 4, cycles 5 to 8 as a delay line,
the output register with the 16-entry buffer, the four-plane write queue that waits whenever the SRAMs are read, setup at
one plane every two cycles, the tile table with its page allocation (lowest free pages first), and the registers that
feed admission. The only stalls are the ones that the specification states: a queued write waits for a read, a header
waits for pages, and ``cov_ready`` falls for the admission rule. ``frag_ready`` and the arrival of each tile end are
chosen freely each cycle.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Why this size
   * - tiles
     - 3 in a run: one triangle at K = 8 (four beats, four pages), then an empty tile or two triangles at K = 2 or K = 4,
       then two triangles at K = 4 (four pages)
     - the third header always waits for pages, quads of four beats fill the output, and K = 2 gives the one-beat
       register file case
   * - quads a tile
     - one quad, then a release quad or marker
     - two quads of one triangle back to back reach the register file bypass
   * - ``frag_ready`` low
     - one cycle in a run
     - one stall is enough to leave nine beats undelivered and make admission wait on room
   * - pages, queue, buffer
     - 8 rows, 4 planes, 16 beats
     - as designed (one page is one row here)

A beat carries a flag that stays set while ``frag_ready`` has been high in every cycle since its quad was accepted. A beat
with the flag set must go straight from cycle 8 into the output register, which checks the 9-cycle latency and the
consecutive beats after it. A finished run starts again from the start states, and rumur's deadlock test (a state whose
every successor is itself) then finds any run that stops short of releasing every tile.

Left out of the pipeline model: resets and aborts (the message model has them), tag wrap (three tiles need no wrap),
odd K (it only zeroes slot 1), the arithmetic, the header handshake's three-cycle spacing and setup's variable latency
(setup issues whenever it can, and headers are taken as soon as pages are free).

Decisions
---------

Writing the models forced these choices, and each one must be stated in the specification.

1. After a core reset the rasterizer visits again every tile from the oldest one that it has not released, in stream
   order, and that includes tiles that it released before the reset. The fabric resends those blocks under their tags,
   and a block that is never released again holds its pages for good (variant 6 of the message model).
2. The rasterizer keeps the tiles that it visits close to its oldest unreleased tile. The parser can tell a resent block
   only within 128 tags, and the expected tag can run ahead of the oldest unreleased tile by the visited span plus the
   blocks that hold entries ahead of it (at most four) plus one, so the newest visited tile must lie at most 123 tags
   after the oldest unreleased one. Without a bound, one tile held open while later ones are released lets the tags wrap.
3. After a fabric reset the parser expects the tag of the discarded block again, since that block never reached its tile
   end. The RTL does this, because the expected tag moves only at a tile end.
4. A header whose tag is neither the expected one nor within 128 behind it breaks the stream contract. The parser takes
   it as a new block and the table then holds a block that the rasterizer will not release. The testbench's stream
   checker must flag it.
5. The entry of an aborted block is freed only by the end of its hold and never by a release. The hold must cover every
   quad of the block admitted up to the abort cycle, and no quad of the block can be admitted after it, because W of the
   aborted S returns to 0 in the next cycle.
6. The latency rule holds when ``frag_ready`` is high from the quad's acceptance on, not only from cycle 9 on (below).

Counterexamples
---------------

None of the design runs found an error. Each variant below breaks one rule and gives the counterexample listed, which
the testbench case in the last column repeats against the RTL.

.. list-table::
   :header-rows: 1

   * - Variant
     - Counterexample
     - What it became
   * - message 1, S + 1 admitted
     - Tile A's header is taken and its end has not arrived. The release marker of tile B (tag A + 1) is accepted, and its
       lookup finds no entry.
     - ``test=early_release``: the fabric holds the tile end of tag 14 (K = 4, two triangles) while the quad of
       tag 15 waits at the port for 150 cycles, and the end of tag 16 while the marker of the empty tag 17 does
   * - message 2, release of S once its triangles are written
     - An empty tile's header is taken and a fabric reset discards its block before the tile end. Its release marker is
       then accepted (W = T = 0) for a block that is being discarded and that the fabric will send again.
     - ``test=early_release``: the marker of the empty tag 18 waits 150 cycles on its held tile end, then a fabric
       reset and the resend, followed by three four-page tiles
   * - message 3, ``cov_ready`` before the first header
     - Straight after a core reset, a marker is accepted and finds no entry.
     - every run: a quad is on the port from the first cycle after each core reset, and ``cov_ready`` must stay
       low until a header has been sent (tags 0 and 1 are refused by the rules for S and S + 1 anyway, so
       ``test=workload`` alone would not show this)
   * - message 4, resent block not dropped
     - A is complete and unreleased, B is in progress. A fabric reset resends A, and the parser takes A's header while it
       expects B.
     - ``test=early_release``: fabric reset with the FIFO full in the vertex data of the four-page tag 23 and
       tag 22 complete and unreleased; ``test=fabric_reset`` (resets after a tile end with an older tile
       unreleased)
   * - message 5, stream resumed at the block in progress
     - A is complete and unreleased, B is in progress, then a core reset. The stream resumes at B, the rasterizer at A,
       and A's marker finds no entry.
     - ``test=core_reset``: the first reset comes with the stream in mid-tile and four tiles complete and
       unreleased, and both fabric and rasterizer start again from the oldest of them
   * - message 6, rasterizer skips tiles released before a core reset
     - B is released before A, then a core reset. The rasterizer releases A again but not B, and a fabric reset then
       resumes at C while the parser expects B.
     - decision 1; ``test=early_release``: core reset after the four-page tag 25 is released while tag 24 is
       open, then the four-page tags 26 and 27 are open together
   * - pipeline 1, no output room test
     - Quads of K = 8 and K = 4 run back to back and ``frag_ready`` is low for one cycle. The next quad is accepted
       with more than nine beats undelivered, and its first beat is presented in cycle 10 although ``frag_ready`` stays
       high from its acceptance on.
     - ``test=workload``: ``frag_ready`` low for one cycle at full rate at K = 8 and at K = 4, and the next quad
       must wait a cycle
   * - pipeline 2, S + 1 admitted
     - The empty tile after S is released by its marker while S is still in setup, with S and W taken from the
       registers.
     - as message 1 (the marker of tag 17)
   * - pipeline 3, one-beat quads read the file in cycle 2
     - At K = 2, the release quad of a triangle follows its first quad one cycle behind and reads register file entry 0
       before it is written.
     - existing case ``test=tiles`` (two-quad triangles back to back at K = 1 and 2)
   * - pipeline 4, pages freed at acceptance of the release
     - The pages are freed when the release quad is accepted, while its own beats still look them up, and the release
       that passes cycle 3 finds no entry.
     - ``test=early_release``: tag 19 (K = 8) is released by the only quad of its triangle 31 while the header
       of the four-page tag 21 waits. The results are checked, but setup writes no plane of the new tile
       until long after the release quad's last read, so an early hand-over does not show at the ports.
   * - pipeline 5, latency as the specification words it
     - At K = 4 two quads of one triangle are accepted two cycles apart and ``frag_ready`` is low in the first quad's
       cycle 9. The second quad's first beat comes in its cycle 10, although ``frag_ready`` is high from its cycle 9 on.
     - decision 6, a change to the specification, section "Latency and throughput"; ``test=workload`` has the
       case at K = 4 and leaves the second quad out of the latency figures
