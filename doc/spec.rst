attr_interp specification
=========================

``attr_interp`` sits in each of the GPU's twelve shader cores. It takes compressed per-tile parameter blocks from the memory
fabric, rebuilds the vertex attributes, computes a plane equation for every triangle and component, and evaluates those planes
at the pixel centres of every quad that the rasterizer sends. The results leave as FP32 values towards the fragment pipe, at a
fixed latency of 9 core cycles from the quad's acceptance, because the fragment pipe schedules on that figure.

Data flows one way across the block. The parameter stream enters on the west edge in the fabric clock domain and crosses into
the core clock through an asynchronous FIFO. The packet parser and attribute decoder write vertices and triangle records into
one of two buffers, setup reads them and writes planes into the coefficient store, and the interpolator reads the planes for each quad
and sends results out on the east edge. Coverage arrives on the south edge.

This document fixes everything that is seen at the ports. The reference model (``model/attr_interp_model.py``) implements the
arithmetic of sections `Setup arithmetic`_ and `Interpolation arithmetic`_ bit for bit and is the reference wherever a result
is compared. The attr_interp interface document gives the outcome wherever two requests meet on one resource.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - core
     - ``clk``
     - 909 ps (1.1 GHz)
     - 5 ns
     - everything but the FIFO's write side
   * - fabric
     - ``fabric_clk``
     - 1250 ps (800 MHz), asynchronous to ``clk``
     - 5 ns
     - the FIFO's write side and ``param_*``

The core clock follows from the core's fragment rate of 4.4 Gpixel/s at one quad per cycle. Setup is timed at SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV and an uncertainty of 30 ps for setup and 8 ps for hold in both modes. In ``shift``
``scan_en`` is 1 and both clocks run at 200 MHz; in ``func`` it is 0.

``rst_n`` and ``fabric_rst_n`` are active low and asynchronous to both clocks. Each passes through a two-flop synchronizer in
its own domain, and every flop that has a reset uses the synchronized one synchronously. The clock must run during reset, and
a reset must be held low for at least three cycles of its domain's clock, and ``rst_n`` also for at least two
``fabric_clk`` cycles. What a reset of one domain alone does is given in
`Resets`_.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``param_valid``
     - in
     - 1
     - ``fabric_clk``
     - a beat is offered
   * - ``param_ready``
     - out
     - 1
     - ``fabric_clk``
     - the beat is taken when both are high
   * - ``param_data``
     - in
     - 128
     - ``fabric_clk``
     - parameter stream beat
   * - ``cov_valid``
     - in
     - 1
     - ``clk``
     - a quad is offered
   * - ``cov_ready``
     - out
     - 1
     - ``clk``
     - the quad is accepted when both are high
   * - ``cov_data``
     - in
     - 32
     - ``clk``
     - coverage word
   * - ``frag_valid``
     - out
     - 1
     - ``clk``
     - a result beat is presented
   * - ``frag_ready``
     - in
     - 1
     - ``clk``
     - the beat is taken when both are high
   * - ``frag_data``
     - out
     - 256
     - ``clk``
     - eight FP32 results
   * - ``frag_last``
     - out
     - 1
     - ``clk``
     - last beat of the quad
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - both
     - chain inputs (chains 0 to 13 on ``clk``, 14 and 15 on ``fabric_clk``)
   * - ``scan_out``
     - out
     - 16
     - both
     - chain outputs, driven low until the chains are stitched

All three streams use valid/ready: a transfer happens in a cycle in which both are high, and a valid source holds its data until
it is taken. ``param_valid``, ``cov_valid`` and ``frag_valid`` never depend on the ready of the same interface. Every output is
driven from a register except ``cov_ready``, whose admission logic (`Admission`_) reads ``cov_data`` in the same cycle. No
port accepts a transfer while the logic behind it is in reset.

Port budgets are counted from the mean clock arrival at the registers. The parameter stream, which runs to the far fabric,
has 690 ps for input and output delay on ``fabric_clk`` and 10 fF of load. Coverage has 365 ps and the fragment output 410 ps,
with 4 fF. Every other port has 40% of its clock's period. Every input is driven by a ``BUFx4_ASAP7_75t_L``.

Parameter stream
----------------

The stream is a sequence of packets of 128-bit beats. The first beat of every packet is a header whose bits [3:0] give the
packet type. Header bits that the table does not name are zero.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Header fields
     - Payload beats
   * - 1
     - configuration
     - [8:4] components K (1 to 16), [10:9] delta width code (0: 8, 1: 16, 2: 32 bits)
     - none
   * - 2
     - palette
     -
     - 8 beats: entry 4b + w is bits [32w+31:32w] of payload beat b
   * - 3
     - tile header
     - [15:8] tag, [23:16] triangle count T (0 to 128), [33:24] vertex count V (0 to 1023)
     - none
   * - 4
     - vertex data
     -
     - the groups of the block, bit-packed (below)
   * - 5
     - triangle records
     -
     - ceil(T/2) beats: record 2i is bits [63:0] of payload beat i, record 2i+1 bits [127:64], and with T odd, bits
       [127:64] of the last beat are ignored
   * - 6
     - tile end
     - [15:8] tag
     - none

A tile block is a tile header, one vertex data packet, one triangle record packet and a tile end, in that order, all for one
tile and with the same tag in header and end. Configuration and palette packets stand only between tile blocks, and a tile
block uses the configuration and palette in force at its header. The vertex data and triangle record packets are present even
when V or T is zero (a lone header beat then). Tags are sequential modulo 256 in stream order.

The fabric keeps these limits, which the testbench's stream checker enforces on its own input:

* A block's planes fit in 128 coefficient rows: T ceil(K/2) <= 128.
* A block's vertex words fit in one of the two vertex buffers: V (K + 2) <= 1024.
* Every vertex index in a triangle record is below V.
* A palette precedes the first tile block after any reset.
* A valid configuration packet precedes the first tile block after a fabric reset alone, blocks that the parser drops
  included.

A configuration packet is valid when K is 1 to 16 and the delta width code is 0, 1 or 2. The parser loads a valid one. From
release 1.1 on it takes any other configuration packet as one beat that changes nothing, and such a packet keeps the contract
as long as its unnamed header bits are zero, whatever K and the code are. The configuration in force at a block's header is
that of the last valid configuration packet, or K = 1 with 8-bit deltas when there has been none since the last core reset.
K and the code in the limits above are those in force at the block's header.

For example, after a configuration with K = 4 and 16-bit deltas, tile block 5, a configuration with K = 17, one with K = 6
and code 3, and tile block 6, block 6 decodes with K = 4 and 16-bit deltas, and each of its quads gives two result beats.
After a core reset followed by a configuration with K = 0, a palette and a tile block, the block decodes with K = 1 and
8-bit deltas.

The order of packets stays the fabric's part of the contract: a configuration packet inside a tile block breaks it,
whatever its fields. Release 1.0 loads every configuration packet as it comes, so on release 1.0 an invalid one breaks the
contract too.

Vertex data
~~~~~~~~~~~

A vertex holds K + 2 words: word 0 is x and word 1 is y, both tile-local positions in signed 16.8 fixed point (bits [23:0],
sign-extended to 32 bits), and words 2 to K + 1 are the FP32 components 0 to K - 1. A block's vertices are packed densely by word
at a stride of K + 2, so the block holds N = V (K + 2) words, and word p belongs to vertex p div (K + 2).

The words are coded in groups of four, G = ceil(N/4) groups per block. Words of the last group beyond N are padding. They are
decoded like the others and never read, and the fabric codes them as zero deltas. A group starts with a 4-bit selector, followed by one field for each of its four words
in order. Selector bit i set means that word i is a 5-bit palette index, and clear means that it is a signed delta of the width
that the configuration gives. The groups are packed back to back as one bit string, least significant bit first, starting at bit
0 of the first payload beat. A group may straddle two beats. The bits after the last group up to the end of its beat are zero,
and the packet ends with that beat, so it has ceil(total bits / 128) payload beats.

A palette word is the palette entry that its index names. A delta word is the word at the same position of the previous vertex
(word p - (K + 2)) plus the sign-extended delta, modulo 2^32 on the bit pattern. The first vertex of a block takes deltas against
zero. Position words are coded like components.

For example, with K = 2 and 8-bit deltas, the group with selector 0b0100 and fields 0x05, 0xFE, index 3, 0x10 decodes to
x = prev_x + 5, y = prev_y - 2, component 0 = palette entry 3 and component 1 = prev + 16.

Triangle records
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - vertex index 0
   * - [19:10]
     - vertex index 1
   * - [29:20]
     - vertex index 2
   * - [31:30]
     - zero
   * - [63:32]
     - reciprocal determinant r (FP32), written by the binning pass

Triangle i of a block is its record i. Vertex indices count from the block's first vertex.

Coverage and results
--------------------

Coverage word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - pixel mask, bit n for pixel n of the quad
   * - [7:4]
     - quad x in the tile, qx (0 to 15)
   * - [11:8]
     - quad y in the tile, qy (0 to 15)
   * - [19:12]
     - triangle index within the tile block
   * - [27:20]
     - tile tag
   * - [28]
     - release: the last quad that the rasterizer will send for this tile
   * - [31:29]
     - zero

A tile is 32 by 32 pixels. Pixel n of the quad lies at px = 2 qx + (n mod 2) and py = 2 qy + (n div 2). A quad with an empty
mask is a release marker: it carries the release bit, produces no beats and names any triangle index (it is not checked). Every
pixel of a quad with a non-empty mask is interpolated, whatever its mask bit, because the fragment pipe needs helper pixels for
derivatives.

Result beats
~~~~~~~~~~~~

A quad of a tile with K components produces ceil(K/2) beats. Beat j carries component 2j (slot 0) and component 2j + 1 (slot 1)
of the four pixels:

.. list-table::
   :header-rows: 1

   * - ``frag_data`` bits
     - Value
   * - [32n+31:32n], n = 0 to 3
     - component 2j of pixel n
   * - [32n+159:32n+128], n = 0 to 3
     - component 2j + 1 of pixel n, or zero in the last beat when K is odd

``frag_last`` is high on the quad's last beat. Beats leave in the order in which their quads were accepted.

Setup arithmetic
----------------

FP32 values are IEEE 754 binary32 bit patterns. Every setup and interpolation operation follows these rules:

* An operand whose exponent field is 0 is zero, whatever its sign and fraction (subnormal inputs are flushed).
* An operand whose exponent field is 255 (infinity or NaN) makes the result the quiet NaN 0x7FC00000.
* The exact result is rounded once to 24 significant bits, to nearest with ties to even, with an unbounded exponent.
* A rounded result of magnitude 2^128 or more becomes infinity of its sign (0x7F800000 or 0xFF800000).
* A rounded result of magnitude below 2^-126, or an exact zero, becomes +0 (0x00000000).

Positions enter setup as exact integers in units of 2^-8 pixel, taken from bits [23:0] of words 0 and 1 as signed 24-bit
values. Their differences are exact 25-bit values and enter the products unrounded. For each triangle with vertices 0, 1, 2 and
reciprocal determinant r, and for each component u, setup computes in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Rounding
   * - 1
     - d1 = u1 - u0, d2 = u2 - u0
     - each rounded
   * - 2
     - a = d1 (y2 - y0) - d2 (y1 - y0)
     - two-term product, rounded once
   * - 3
     - b = d2 (x1 - x0) - d1 (x2 - x0)
     - two-term product, rounded once
   * - 4
     - A = a r, B = b r
     - each rounded
   * - 5
     - t = A x0 + B y0
     - two-term product, rounded once
   * - 6
     - C = u0 - t
     - rounded

A two-term product multiplies two FP32 values by two fixed-point position values p1 and p2 (integers in units of 2^-8
pixel), so it computes (f1 p1 + f2 p2) 2^-8 exactly and rounds the sum once. Positions therefore count in pixels, and r must be
the reciprocal of the determinant in square pixels. The plane of component u is then u(x, y) = A x + B y + C with x and y in
pixels. The positions and r are shared by all components of a triangle.

The special-value rules apply to every step on its own. An operand with exponent 255 gives 0x7FC00000 even where its position
factor is zero, so an overflow in steps 1 to 4 also makes C a NaN through t. Every zero result is +0, and -0 operands count as
zero. The test against 2^-126 follows the rounding, so a value just below 2^-126 that rounds up to it stays 0x00800000.

Interpolation arithmetic
------------------------

Each pixel evaluates its plane at its centre, x = px + 1/2 and y = py + 1/2. In half-pixel units the centre is X = 2 px + 1
and Y = 2 py + 1, odd numbers below 64.

1. If any of A, B, C has exponent field 255, the result is 0x7FC00000.
2. Let e be each operand's exponent field, with zero operands taken as e = 0, and emax the largest. If all three are zero the
   result is +0.
3. Each non-zero operand becomes a 28-bit two's complement mantissa aligned to emax: its 24-bit significand (hidden one
   included) is shifted left by 3, then right by emax - e, dropping the bits shifted out (truncation of the magnitude towards
   zero, not of the two's complement value), and the sign is applied. A shift of 27 or more gives 0. Zero operands give 0. These are A', B' and C'.
4. S = A' X + B' Y + 2 C' is formed exactly as an integer (at most 36 bits with sign).
5. The result is S x 2^(emax - 154), rounded once by the rules of `Setup arithmetic`_ (nearest even, overflow to infinity,
   results below 2^-126 to +0).

For example, A = 1.0, B = C = 0 gives emax = 127 and A' = 2^26, so S = 2^26 X and the result is X/2 = px + 1/2.

Because a triangle's planes hold across all its pixels, the hardware keeps A', B' and C' and their odd multiples (A', 3A', 5A',
7A' and likewise for B') in broadcast registers for each component slot. Each lane multiplies by table lookup on the two octal
digits of X and Y and sums four partial products and 2C' in one compressor tree. This is the table-based constant multiplication
of Hardieck, Kumm, Möller and Zipf, "Reconfigurable Convolutional Kernels for Neural Networks on FPGAs" (FPGA 2019), section
"Generic LUT-based Constant Multiplication", with a coefficient that is constant for the life of a triangle. The same paper folds
a rounding constant into the summation tree. Here the rounding position moves with normalization, so the rounding stays after
the leading zero count, and the constant that the tree takes in is 2C'.

Residency and admission
-----------------------

The coefficient store holds 256 rows of two planes (component 2j in plane SRAM 0, 2j + 1 in plane SRAM 1), split into eight
pages of 32 rows. Triangle i of a block uses rows i ceil(K/2) to (i + 1) ceil(K/2) - 1 of its block, so a block needs
ceil(T ceil(K/2) / 32) pages, at most four. Block row q lies in page q div 32 of the block's page list, at row q mod 32.

The residency table has four entries (tag, K, T, page list, state). Tile blocks fill the two vertex buffers in turn. A tile
header is taken from the decoder when an entry and the block's pages are free and setup has read the last block in the
buffer that the new block will fill, and the decoder waits at the header otherwise. Setup works on blocks in stream order and
writes all planes of a triangle before the next. A block is complete when its tile end has arrived and all its triangles are written. An
empty block (T = 0) needs no page and is complete at its tile end.

Admission
~~~~~~~~~

Let S be the tile in setup: the oldest block in stream order that is not complete, or the tag expected next when every block
received so far is complete. Let W be the number of triangles of S whose planes are all written. A quad offered with tag t,
triangle i, release bit r and mask m is accepted only if every condition holds:

* t = S: r = 0, m is not empty and i < W.
* t = S + 1 (modulo 256): never.
* Any other tag is a complete resident block by the rasterizer contract.
* The previous quad has issued its last beat into the pipeline.
* Every beat of earlier quads will have been presented by the end of the new quad's cycle 8 if ``frag_ready`` stays high, so
  that the new quad's first beat is presented in cycle 9.
* The core is out of reset, and a tile header has arrived since the last core reset.

A release is therefore accepted only after its block is complete. When a release is accepted, its tile's entry and pages are
freed once the quad has passed pipeline cycle 3, by which time every earlier quad has read its planes. Pages are freed in any
order.

Rasterizer contract
~~~~~~~~~~~~~~~~~~~

* Tiles are visited for the first time in stream order.
* At most two tiles are open (visited and not released).
* Every tile is released by exactly one quad with the release bit set, its last quad. A tile that covers no pixel centre gets a
  release marker.
* Triangle indices are below the block's T.
* After a core reset the rasterizer visits again, in stream order, every tile from the oldest one that it has not released,
  including tiles that it released before the reset, and releases each once more.
* The newest tile that the rasterizer has visited lies at most 123 tags after the oldest tile that it has not released (128
  tags of the parser's drop window, less the four table entries and one).

With at most four pages a tile, two open tiles can never hold more than the eight pages, so the next block in the stream always
gets its pages after a release. Interpolator reads stall setup writes but never the reverse, and setup can always finish a
triangle once the rasterizer waits on it.

Latency and throughput
----------------------

A quad accepted in cycle 0 has its first beat presented on ``frag_data`` in cycle 9 if ``frag_ready`` is high in cycles 0 to 8,
with its other beats in consecutive cycles while ``frag_ready`` stays high. This holds for every quad of a resident tile, including the first quad after
a triangle change and quads accepted after an output stall. A low ``frag_ready`` holds the output register and the beat stays
presented.

The interpolator produces one FP32 component per lane per cycle, eight lanes in two component slots of four pixel lanes. On
triangles of four or more quads with even K and ``frag_ready`` high, one beat leaves every cycle. The decoder rebuilds four
words per cycle, and setup writes one plane every two cycles.

Figures
~~~~~~~

The workload run of the testbench prints these lines, each measured at the ports.

.. list-table::
   :header-rows: 1

   * - FIGURE
     - Measured as
   * - ``lane_throughput``
     - beats taken divided by cycles, over a window of at least 16 consecutive tiles of K = 16 (256 triangles, eight
       times the 32 that the coefficient store holds) whose triangles have four quads each, with ``frag_ready`` high,
       from the first beat of the window's first tile to the last beat of its last tile, in a run whose rasterizer
       offers every quad as soon as it can from its first tile on, so that setup has no lead when the window starts
   * - ``quad_latency_min``, ``quad_latency_max``
     - cycles from a quad's acceptance to the presentation of its first beat, over every quad during whose life (from its
       acceptance to its first beat) ``frag_ready`` stayed high, quads accepted after an output stall included
   * - ``decode_words_per_cycle``
     - words carried by the vertex data beats taken while the FIFO is full and the decoder is the bottleneck, divided by the core
       cycles between the first and last of those beats (palette-coded groups, so that the fabric outruns the decoder)
   * - ``setup_cycles_per_plane``
     - the largest number of core cycles between the acceptance of the first quads of consecutive triangles in stream
       order, block starts included, divided by K, in a run at K = 16 on four-quad triangles whose rasterizer offers each
       triangle's first quad as soon as the previous one is accepted; every cycle between the acceptances counts

Resets
------

Either reset starts a flush of the FIFO by a request and acknowledge handshake between the domains. Both sides hold their
pointers at zero, the core side treats the FIFO as empty, and ``param_ready`` stays low until the flush is done and both
domains are out of reset. Beats that the core has not taken when the flush request reaches it are discarded. After a fabric
reset alone the core can still take beats for a few core cycles after ``param_ready`` falls, so the fabric resends the
configuration, the palette and every unreleased block. The fabric side's write pointer is cleared
only after the core side has acknowledged that it treats the FIFO as empty, so that the core never sees a pointer that moved
during the flush.

Fabric reset alone
   The core domain discards the block in progress, whose tile end it has not received: its pages and table entry are freed,
   its resend will fill its vertex and triangle buffers again and its setup is aborted. The configuration and palette keep their
   values, and the fabric sends both again before the next block, as below. A resent block may differ from the discarded
   copy, and nothing of that copy is used after the abort. Completed blocks and quads in flight are untouched, and
   ``cov_ready`` keeps working for them.

Core reset alone
   Everything in the core domain is cleared, the residency table included. ``cov_ready`` and ``frag_valid`` are low during the
   reset, and ``cov_ready`` stays low until a tile header has arrived after it. The FIFO is flushed.

Both
   As a core reset.

After either reset the fabric resumes with a palette and the tile blocks from the oldest tile that the rasterizer has not
released, each behind the configuration packet that it was coded with. After a fabric reset alone that includes a valid
configuration packet ahead of the first block, even for blocks coded with K = 1 and 8-bit deltas after a core reset. The
parser keeps the tag that it expects next, and drops every block whose tag is older (within 128 behind it) together with
all its packets. Configuration and palette packets between dropped blocks take effect as usual. After a fabric reset alone the parser expects the tag of the discarded block
again. After a core reset the first tile header sets the expected tag. A tile header whose tag is neither the expected tag nor
within 128 behind it breaks the stream contract, and the testbench's stream checker flags it.

A block that the parser drops never takes a table entry and never waits for one, whether the table is full or not. It can
still wait behind the block that a fabric reset cut while that block's header was waiting for a free entry. The cut block
is closed in stream order: its header takes the first entry that frees, together with its pages, and the abort behind it
frees them again 9 cycles later. A header that waits only for a vertex buffer
is taken once setup has read the older block in that buffer, which needs no release. The parser reads ahead of the
waiting header only as far as the interface document's section A header against a full table allows, and the port then takes beats until the FIFO holds eight, so
``param_ready`` stays low from then on. Meanwhile quads of resident tiles are accepted
as usual and their results leave in order, and quads of the cut tile are refused until its block has been sent again.
When a release frees an entry and the cut block's pages, the cut block is closed, the parser drops the resent blocks that
are older than it, and the cut block's resent header takes an entry once the abort's hold is over. No block is lost or
reordered.

For example, with blocks 20 to 23 resident and complete, the rasterizer inside tiles 20 and 21 and not releasing them,
and block 24's header waiting long enough for its items to fill the two places behind it (interface document, A header
against a full table), a fabric reset makes the fabric resend the palette, a configuration and blocks 20 to 24. The FIFO
fills with the first eight beats of the resend, and the rest waits at the port, blocks 20 to 23 that the parser will
drop among them. Quads of tiles 20 and 21 are still accepted. Once the rasterizer releases tile 20, block 24's first
header takes the freed entry, the abort frees it, blocks 20 to 23 are dropped and block 24 is resident again.

This never deadlocks within the rasterizer contract. Tiles are visited in stream order and at most two are open, so a
rasterizer that offers a quad of the cut tile has released at least three of the four resident tiles, and a rasterizer
that has not reached the cut tile still has quads of resident tiles to send, their release quads among them. With at most
four pages a tile, those releases also free the cut block's pages.

Outline
-------

``attr_interp`` is an L. The shader core's tile color buffer takes the northeast quarter of a bounding box of about 1.3:1,
and nothing of the block enters that quarter. Releases 1.0 to 2.0 sized the box for a starting utilization of 54% of the L
core and kept it fixed from RTL freeze on. From release 3.0 the box is at most 42,042 um2, the chip's cap, because the chip's
next floorplan asks for the smaller box. This departs from that starting utilization and from the outline fixed at RTL
freeze. The floorplan document derives the box (section Outline).

Internal units
--------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_param_fifo``
     - ``param_fifo``
     - 8 entries of 128 bits, Gray pointers, flush handshake
   * - ``u_packet_parser``
     - ``packet_parser``
     - two-beat window, splits packets, extracts groups, drops stale blocks
   * - ``u_attr_decoder``
     - ``attr_decoder``
     - four words per cycle from palette index or delta; palette and previous vertex in flops
   * - ``u_vertex_store``
     - ``vertex_store``
     - four ``sram_256x64`` banks as two vertex buffers of 1024 words (one bank pair each), one ``sram_256x64`` as two
       buffers of 128 triangle records
   * - ``u_setup_pipe``
     - ``setup_pipe``
     - plane equations, one plane every two cycles
   * - ``u_residency``
     - ``residency``
     - tile table, pages, tile in setup, release
   * - ``u_coef_store``
     - ``coef_store``
     - two ``sram_256x128`` plane SRAMs, four-plane write queue, reads win
   * - ``u_interp_ctrl``
     - ``interp_ctrl``
     - admission, quad issue, plane register file, alignment, broadcast registers
   * - ``u_lane_0`` to ``u_lane_7``
     - ``interp_lane``
     - one pixel of one component slot: table multiply, exact sum, normalize, round
   * - ``u_out_buffer``
     - ``out_buffer``
     - 16 entries of 257 bits and the output register, 17 beats in all

The interpolator's pipeline runs over nine cycles, with register groups named ``s1_`` to ``s9_``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - admission at the port, page lookup
   * - 1
     - coverage register, last beat number, triangle change test, plane row address
   * - 2
     - coefficient SRAM access for the first quad of a triangle; register file read and shift amounts for later quads of two
       or more beats
   * - 3
     - SRAM data, or register file read for one-beat quads, exponent maximum, shift amounts, alignment, register file write
   * - 4
     - odd multiples, broadcast registers
   * - 5
     - lane table select, compressor tree, low half of the final addition
   * - 6
     - high half of the final addition, magnitude
   * - 7
     - leading zero count and normalizing shift
   * - 8
     - rounding, exponent, flush and packing
   * - 9
     - output register
