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
     - word address of the block's vertex 0 in the vertex ring, a multiple of 4
   * - ``hdr_triangle_base``
     - 8
     - ring index of the block's record 0
   * - ``end_valid``
     - 1
     - pulse: the tile end of the block in progress, after all its records are written
   * - ``abort_valid``
     - 1
     - pulse: a fabric flush discarded the block in progress (its header was taken, its end was not)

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
     - records of that block written to the triangle ring; every vertex of the block is written before the first record counts
   * - ``vertex_read_valid[1:0]``, ``vertex_read_ready[1:0]``
     - 2
     - two independent slot read requests per cycle, from setup
   * - ``vertex_read_slot_0``, ``vertex_read_slot_1``
     - 10
     - slot address in the vertex ring (slot s is words 2s and 2s + 1, in bank s mod 4, row s div 4)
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
     - from setup: pulse, setup has read everything of its oldest block, whose ring space is freed

Setup reads win over decoder writes on a vertex bank. The decoder writes two slots a cycle into the bank pair {0, 1} or {2, 3}
and waits a cycle when setup takes one of those banks.

Residency and setup
-------------------

``residency`` holds the tile table and assigns blocks to setup in stream order. It gives setup the block to issue and takes the
next one when setup has issued the last plane of the current one.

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
   * - ``issue_done``
     - 1
     - setup to residency: pulse, the last plane of the assigned block has entered the write queue (or T = 0 and the block's
       end has arrived)
   * - ``setup_abort``
     - 1
     - residency to setup: drop the assigned block at once (fabric flush of the block in progress)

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
     - coef_store to residency: pulse, the plane marked last has been written into its SRAM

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
     - interpolator to residency, cycle 1: tag of the quad in the coverage register
   * - ``lookup_components``, ``lookup_pages``
     - 5, 12
     - residency's answer in the same cycle
   * - ``release_valid``, ``release_tag``
     - 1, 8
     - interpolator to residency: a release quad has passed cycle 3; its entry and pages are freed

Interpolator
------------

``interp_ctrl`` accepts quads at the port (``cov_ready``), looks up the block, issues ceil(K/2) beats, reads the coefficient
SRAMs for the first quad of a triangle or its 16-plane register file otherwise, aligns A, B and C to their largest exponent and
loads the broadcast registers of the two component slots. Lane ``u_lane_n`` computes pixel n mod 4 of slot n div 4. The lanes'
results go to ``out_buffer``, which drives ``frag_*`` and tells ``interp_ctrl`` how many beats are still undelivered.

Top
---

``attr_interp`` holds the two reset synchronizers (``u_core_reset_sync`` on ``clk``, ``u_fabric_reset_sync`` on
``fabric_clk``), the units above and ``scan_out``, which is driven low until the chains are stitched.
