attr_interp interface
=====================

This page says what a testbench or an integrator can see of ``attr_interp``: the behaviour of every port cycle by cycle,
the architectural registers behind them, and the outcome wherever two requests meet on one address or resource. Formats,
arithmetic and the admission rule are in the specification (sections "Ports", "Residency and admission" and "Resets"), and
the signals between units in the microarchitecture page. Cycle numbers are core cycles, and a quad accepted in cycle 0
passes pipeline cycle n in cycle n.

Ports
-----

Every stream transfers in a cycle in which valid and ready are both high. The tables give when a port accepts, where its
outputs come from, and what it does in reset. ``fabric_reset`` and ``core_reset`` are the outputs of the two reset
synchronizers, so a port stops two or three of its own clock edges after its reset pin falls.

.. list-table::
   :header-rows: 1

   * - Port
     - Accepts or presents when
     - Driven from
     - In reset
   * - ``param_ready``
     - the FIFO has room for the beat after any beat taken in this cycle, no flush is running and both domains are out
       of reset
     - a ``fabric_clk`` register, gated by ``fabric_reset`` so that the first reset cycle already refuses
     - low during either reset and until the flush handshake has finished
   * - ``cov_ready``
     - the admission rule holds for ``cov_data`` (below), the previous quad has issued its last beat, every earlier
       beat will be presented by the new quad's cycle 8 with ``frag_ready`` high, and a tile header has been taken since
       the last core reset
     - registered S, S + 1, W and flags, compared with ``cov_data`` in the same cycle
     - low during a core reset and until the first tile header after it
   * - ``frag_valid``, ``frag_data``, ``frag_last``
     - a beat is held in the output register
     - the output register, which holds while ``frag_ready`` is low
     - ``frag_valid`` low from the second cycle of a core reset
   * - ``scan_out``
     - never
     - tied low
     -

Architectural registers
-----------------------

Parameter FIFO
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Width
     - After reset
     - Meaning
   * - entries
     - fabric
     - 8 x 128
     - unchanged
     - beats, entry p written at write pointer p mod 8
   * - write pointer
     - fabric
     - 4
     - 0, set by the flush only
     - binary count of beats written, sent to the core side in Gray code
   * - read pointer
     - core
     - 4
     - 0
     - binary count of beats popped, sent to the fabric side in Gray code
   * - flush state
     - fabric
     - 2
     - request
     - run, request, clear, release
   * - hold, acknowledge
     - core
     - 1, 1
     - 1, 0
     - the core side shows an empty FIFO while hold is set and answers the request with acknowledge

The FIFO holds ``write pointer - read pointer`` beats (0 to 8). The core side shows up to two oldest entries and pops up
to two a cycle.

Parser configuration
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Width
     - After reset
     - Meaning
   * - components
     - core
     - 5
     - 1 after a core reset, unchanged by a fabric reset alone
     - K of the configuration in force, sent with every tile header to the decoder
   * - width code
     - core
     - 2
     - 0 after a core reset, unchanged by a fabric reset alone
     - delta width of the configuration in force (8, 16 or 32 bits)

Both load only from a valid configuration packet (K of 1 to 16 and a code of 0, 1 or 2), in the cycle that pops it. From
release 1.1 on, any other configuration packet is popped as one beat and leaves both unchanged: after K = 4 with 16-bit
deltas, a packet with K = 17 and one with K = 6 and code 3 leave K = 4 with 16-bit deltas for the next block. Release 1.0
loads both fields from every configuration packet.

Vertex and triangle buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four vertex banks hold two vertex buffers of 1024 words, buffer h in banks 2h and 2h + 1, and the triangle RAM holds
two buffers of 128 records. Slot s (words 2s and 2s + 1) lies in buffer s[9], bank {s[9], s[0]}, row s[8:1].

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - After a core reset
     - Meaning
   * - held
     - 2
     - 0
     - blocks whose header was taken and that setup has not released, at most two. A header waits while it is two.
   * - next buffer
     - 1
     - 0
     - the buffer of the next header. It toggles at each header taken and returns to the open block's buffer at an
       abort.
   * - open block's buffer
     - 1
     - 0
     - the buffer that the open block's groups and records write
   * - group row
     - 8
     - 0
     - row of the open block's bank pair that its next group writes, cleared at a header and at an abort
   * - ``block_active``, ``block_tag``, ``block_records``
     - 1, 8, 8
     - 0
     - the open block and its records written so far

A block's words start at the start of its buffer (``hdr_vertex_base`` = 1024 h) and its records likewise
(``hdr_triangle_base`` = 128 h). A group writes one row of both banks of the pair in the cycle it arrives, and a record
writes place ``block_records`` of the triangle buffer. All vertex words of a block are written before its first record
counts in ``block_records``. An aborted block's resend fills the same buffers again.

Tile table
~~~~~~~~~~

The tile table has four entries. An entry is taken by a tile header and freed by a release or after an abort. Blocks that
are not yet complete are kept in stream order in a list of entry numbers, whose head is the tile in setup (S).

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - After a core reset
     - Meaning
   * - entry valid
     - 4 x 1
     - 0
     - entry taken by a header and not yet freed
   * - tag, K, T
     - 8, 5, 8
     - unchanged
     - from the header
   * - page list
     - 12
     - unchanged
     - four 3-bit page numbers, entry 0 in [2:0], of which the first ceil(T ceil(K/2) / 32) are used
   * - page mask
     - 8
     - unchanged
     - the same pages as a mask, freed together
   * - vertex base, triangle base
     - 11, 8
     - unchanged
     - from the header, passed to setup
   * - ended
     - 1
     - 0
     - the block's tile end has arrived
   * - issued
     - 1
     - 0
     - setup has handed over the block's last plane (``issue_done``)
   * - written
     - 8
     - 0
     - triangles of the block whose last plane is in its SRAM
   * - free pages
     - 8
     - all free
     - one bit a page
   * - order list, head, count
     - 4 x 2, 2, 3
     - empty
     - incomplete blocks, oldest first
   * - fetch offset
     - 3
     - 0
     - blocks in the list that setup has taken. The next one is shown on ``issue_*``.
   * - done offset
     - 3
     - 0
     - blocks in the list whose last plane setup has handed over
   * - S, S + 1, W
     - 8, 8, 8
     - 0, 1, 0
     - ``admit_setup_tag``, ``admit_next_tag``, ``admit_written``
   * - admission enabled
     - 1
     - 0
     - ``admit_enable``: a header has been taken since the core reset
   * - block in progress, its entry
     - 1, 2
     - 0
     - a header taken whose end or abort has not arrived
   * - header pages
     - 5
     - unchanged
     - pages of the offered header as a thermometer code, bit 4 for more than four
   * - abort hold
     - 4, 2, 8
     - 0
     - cycles left, entry and pages of an aborted block

An entry is in one of these states:

.. list-table::
   :header-rows: 1

   * - State
     - Condition
     - Left by
   * - free
     - not valid
     - a tile header
   * - in setup
     - valid, in the order list
     - completion: ended, issued and written = T, checked one cycle after the last of them is set
   * - complete
     - valid, out of the list
     - ``release_valid`` with its tag
   * - aborting
     - valid, abort hold running on it
     - the end of the hold, 9 cycles after the abort

A header takes the lowest free entry and the lowest free pages in page order. For example, with pages 0, 3 and 5 to 7
free, a block of three pages gets the page list 0, 3, 5. Row q of a block lies at coefficient row 32 page[q div 32] +
q mod 32.

S is the block at the head of the list, or the tag after the newest block when the list is empty. When the head block
completes, S moves to the next block in the cycle after, one block per cycle. W is the written count of S, registered
like S, so a triangle whose last plane is written in cycle c counts for admission from cycle c + 1. A triangle is counted
for the oldest listed block that still has triangles to write, which is S unless S has all its triangles and waits for
its end or for ``issue_done``. The first header after a core reset sets S to its tag.

Setup sees one block on ``issue_*``: the oldest listed block that it has not taken yet. It moves on when setup pulses
``issue_taken`` for the shown block. Setup takes a block once it has requested every record of the block before and has read
the block before that to its end, so it reads at most two blocks at once, and it releases each block's buffers only after
that block's last read. ``issue_done`` comes after the block's ``issue_taken``.

Coefficient write queue
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - After a core reset
     - Meaning
   * - entries
     - 4 x 115
     - unchanged
     - row, SRAM, last flag and ``plane_data`` [104:0]. Bits [127:105] are written as zero.
   * - head, count
     - 2, 3
     - 0
     - oldest entry and number queued
   * - drop marks
     - 4 x 1
     - 0
     - the entry belongs to an aborted block and is discarded when it reaches the head

``plane_ready`` is high when the queue has a free entry or no read is made in this cycle. In a cycle without a read the
oldest plane is written, and the second oldest with it when it goes to the other SRAM and does not also end a triangle. A
plane that finds the queue empty in such a cycle is written in the cycle it arrives. ``triangle_written`` pulses in the
cycle in which a plane marked last is written, at most once a cycle and in stream order.

Where requests meet
-------------------

Decoder writes against setup reads on a vertex bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - setup reads a bank of the pair that the decoder writes
     - cannot happen: the decoder writes a pair only for the open block, after setup has released the block that was
       in that buffer, and setup reads the open block only for records that count in ``block_records``, after its
       last group. Should a read and a write meet on a bank, the read would win and that bank's half of the group
       would not be written, and an assertion in the vertex store fails any simulation in which that happens.
   * - setup's two read ports name one bank
     - port 0 wins, ``vertex_read_ready[1]`` is low and port 1 waits
   * - setup reads the triangle RAM while the decoder writes a record
     - the read wins, and the record waits a cycle
   * - setup reads a slot that the decoder has not written
     - cannot happen: setup reads a block's vertices only for records that count in ``block_records``, and every vertex
       of a block is written before its first record counts
   * - the decoder would write over a slot or record that setup has not released
     - cannot happen: a header waits while both buffers hold blocks that setup has not released, and a block's words
       and records fit in its own buffer by the stream limits (V (K + 2) <= 1024 and T <= 128)

Read data returns two cycles after the request is taken, in request order for each port.

Setup writes against interpolator reads on a coefficient row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a read and a queued write in one cycle, on any rows
     - the read takes both SRAMs and the write waits in the queue
   * - the queue is full in a read cycle
     - ``plane_ready`` is low and setup holds its plane
   * - the queue is full in a cycle without a read
     - ``plane_ready`` is high, because the head is written in that cycle
   * - a read of a row whose new plane is still queued
     - the read returns the old content. No admitted quad does this, because W counts a triangle only once its last
       plane is in the SRAM and a quad admitted in cycle c reads in cycle c + 2
   * - two queued planes for one SRAM
     - written one a cycle, in order
   * - eight read cycles in every 32 and a plane every two cycles (four-quad triangles at K = 16)
     - no plane waits: four planes arrive in a read burst, the queue holds them, and it drains two a cycle afterwards

A beat of the register file path reads no SRAM, so quads after the first of a triangle leave the SRAMs to the queue.

A release against quads in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release quad is admitted only when its block is complete and the previous quad has issued its last beat.
``release_valid`` comes in the cycle after the release quad passes cycle 3 (cycle 4 of its last beat), and the entry and
pages are free from the next cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - an earlier quad of the tile is still in the pipeline
     - it has read its rows in its cycles 2 and 3, before the release quad's cycle 2, so the free is safe
   * - a lookup of the released tag in the ``release_valid`` cycle
     - still hits
   * - a header waits for the released pages
     - ``hdr_ready`` rises in the cycle after the free, and the header is taken then at the earliest
   * - a release names a tag that has no complete entry
     - ruled out by the admission rule. The entry of an aborted block is never freed by a release.

Admission against setup progress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a quad of S, triangle i, in the cycle in which triangle i's last plane is written
     - refused, and accepted from the next cycle on
   * - a quad of S + 1 whose planes are written already
     - refused until S moves to it, one cycle after its predecessor completes
   * - S completes in the same cycle as a triangle of the next block is written
     - the next block starts with W = 1
   * - an empty block between S and the block being written
     - triangles count for the block being written, and S passes the empty block at its end and ``issue_done``
   * - a quad of a tag older than S, or more than one ahead
     - accepted: by the rasterizer contract it is a complete resident block

A header against a full table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end waits at a header until ``hdr_ready``, which is registered. The vertex store offers the header
(``hdr_valid``) only while the buffer that it will fill holds no block that setup has not released. The header's page count is registered
in the cycle after it is first offered, and ``hdr_ready`` is high from the cycle after that when a table entry is free,
the block's pages are free and no abort hold is running. ``hdr_ready`` falls in the cycle after a header is taken, so
headers are taken at most every third cycle. The order of releases is free. A header that needs more than four pages (over 128 rows) is never taken, which
the fabric contract rules out.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the header of a block that the parser drops
     - never reaches the table. The parser reads the whole block without passing items on, whether an entry is free or
       not.
   * - beats behind a header that waits for an entry
     - the parser and the decoder hold two more items. The parser pops the beats of those items and every beat that
       carries no item (configuration packets, the header beats of palette, vertex data and record packets, and blocks
       that it drops), except while an abort item waits for a place. The port then takes beats until the FIFO holds
       eight.
   * - a fabric reset while a header waits for an entry
     - the header stays and is taken when an entry and its pages are free. The abort item behind it takes one of the two
       places and frees the entry and pages after the hold (An abort against a quad in flight).
   * - the resend behind that header
     - read ahead by the rule above, so the beats that the port takes before ``param_ready`` stays low depend on how
       many places the header's own items had filled before the reset. Blocks that the parser will drop wait in the
       FIFO and at the port too.
   * - quads while the resend waits
     - accepted for resident tiles by the admission rule, and refused for the cut tile, whose tag is S with W = 0
   * - the cut block's resent header
     - taken like any header once the hold is over and an entry and its pages are free

The wait ends with the rasterizer's next release that leaves the cut block's pages free, and the rasterizer contract
guarantees that release (specification, Resets).

An abort against a quad in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``abort_valid`` names the block in progress, whose header was taken and whose end was not. Its quads can be in flight,
because quads of S are admitted as soon as their triangle is written.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a quad of the block admitted in the abort cycle or before
     - completes with correct results: the entry answers lookups and its pages stay reserved for 9 cycles after the abort
       cycle, which covers the last row read of a K = 16 quad admitted in the abort cycle
   * - a quad of the block offered after the abort
     - refused while its triangle is not written again: if the block was S, W returns to 0 under the same tag
   * - planes of the block in the write queue, or arriving during the hold
     - dropped: never written and never counted
   * - a triangle of the block written in the abort cycle
     - not counted
   * - setup has been shown the block, has read it, or computes it
     - ``setup_abort`` in the abort cycle. Setup ignores it if it has not taken the block or hands over its last plane
       in that cycle.
   * - a header offered during the hold
     - waits until the hold ends
   * - the block is sent again under the same tag
     - it takes a new entry and pages like any header and starts from W = 0

A configuration packet against a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side stops popping only when the synchronized flush request reaches it, one ``fabric_clk`` cycle and two to three
core cycles after ``param_ready`` falls. A configuration packet that the fabric saw accepted in that window is loaded if the
parser reached it before the request, and discarded if not. The fabric cannot tell which, so it resends a valid
configuration packet ahead of the first block after a fabric reset alone, as the stream contract requires. A core reset
holds the FIFO empty from its first cycle, so no packet is popped during it, and K = 1 with 8-bit deltas is in force
until the next valid configuration packet.

Resets against transfers in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Fabric reset alone
     - Core reset alone
     - Both
   * - ``param_*``
     - refused from the first reset cycle. Beats that the core has not taken when the flush request reaches it are
       flushed, and the block in progress is aborted as above. A configuration packet in that window may or may not be
       loaded (above).
     - ``param_ready`` falls at the third ``fabric_clk`` edge after ``core_reset`` rises (two synchronizer stages and
       the ready register), so a beat offered at that edge is still taken and none after it. Beats taken up to then
       are flushed.
     - as core reset
   * - ``cov_*``
     - unaffected, except quads of the aborted block as above
     - ``cov_ready`` low and quads in flight dropped. The first quad after the reset is accepted only after a header.
     - as core reset
   * - ``frag_*``
     - unaffected
     - ``frag_valid`` low from the cycle after ``core_reset`` rises, and undelivered beats dropped
     - as core reset

After the flush ``param_ready`` rises only when both domains are out of reset, and the first beat offered then is taken.
A core reset clears the tile table, the pages, the order list, the vertex store's held count, buffer choice and group
row, and the coefficient write queue. A fabric reset alone leaves the tile table and setup's other blocks untouched,
and the interpolator drops only the planes that its register file keeps, so that the block sent again reads its own
planes.
