Failure modes of the CI flow
============================

CI must stop on an unconstrained endpoint, on a constraint that matches nothing, on an illegal macro and on an
unconnected supply. We checked each once. For every case a copy of the tree was damaged in one place and
``make flow-ci`` was run on it into a build folder of its own, from the synthesis of netlist A. Each run
stopped with a non-zero exit, at the step and with the message below.

.. list-table::
   :header-rows: 1

   * - fault
     - damage
     - stopped at
     - message
   * - unconstrained endpoint
     - the output delays of ``frag_valid``, ``frag_data`` and ``frag_last`` removed from ``func.sdc``
     - placement, constraint check
     - ``the functional constraints leave gaps``, after listing the three outputs
   * - constraint that matches nothing
     - an input delay on a port ``frag_accept``, which does not exist
     - floorplan, log search
     - ``a constraint matches nothing``, after the timer's warning that the port was not found
   * - illegal macro, overlap
     - the channel between the vertex banks of a pair set to -5 um
     - floorplan, macro placement
     - the macro placer refuses bank 1 for its overlap with bank 0
   * - illegal macro, in the notch
     - the vertex banks started 40 um further east, so bank 3 reaches past the notch line
     - placement, ``check_placement``
     - bank 3 fails the inside-the-die check
   * - unconnected supply, macros
     - the M4 to M5 connection of the macro grids removed
     - floorplan, grid generation
     - the macro grids hold no shapes or vias, and the grid is incomplete
   * - unconnected supply, cells
     - the ground pin of the ``cov_ready`` port buffer disconnected after ``global_connect``
     - placement, supply check
     - ``1 supply pins without a net, such as output4202/VSS``

A seventh copy left out the ``global_connect`` after the repairs. That run passed, and rightly so: the
layout tool connects the supplies of every cell it adds, and no supply pin was left without a net. We keep
the call, since it costs nothing and does not rely on that.

Two faults are caught earlier than the floorplan check would catch them, because the layout commands refuse
them first. The floorplan check itself is exercised by ``make check-floorplan-selftest`` on every CI run. It
takes a copy of the placed DEF, turns vertex bank 0 to R90 and moves ``frag_valid`` to the west edge, and
passes only if the check fails and names both faults:

.. code-block:: text

   FAIL pins: 1 off their edge or layer: frag_valid (0.04, 69.61) M4
   FAIL macros: 7 macros; u_vertex_store.u_bank_0.u_ram turned R90, ...

The scan chain rule could not be exercised on a real layout, because the chains are not stitched yet. We
stitched a scratch copy of the placed DEF by location (sixteen chains, fourteen on ``clk`` and two on
``fabric_clk``), and the rule passed it. A second scratch copy with one ``fabric_clk`` flop moved into chain 3
failed with ``chain 3 ends on u_fabric_reset_sync.stage1``, ``13 chains on clk, not 14`` and ``1 chains on
clk+fabric_clk``. Neither scratch copy is part of the flow.
