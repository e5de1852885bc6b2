Hold ECO on the routed database
===============================

The first sign-off run of the routed block (``backend-first-route.rst``) missed hold at FF by 8.2 ps on six
write data pins of vertex bank 2, in both modes. The flow's hold repair on the global routes had left those
ends at +3.7 ps, and the detailed routes took the rest away.

Fix
---

``flow/5_eco.tcl`` now runs between routing and finishing. It extracts the routed database and calls
``repair_routed_timing``, which repairs on the extracted wires, reroutes what it changed and extracts again,
keeping a round only if it gains. Hold is repaired to 3 ps at the ends that miss it.

The first try padded every end under the 3 ps margin as well. That added 1,607 hold buffers for seven failing
ends, so the repair now takes the failing ends alone (``-hold_missed_only``). It added 5 buffers, rerouted
their nets in one round and left the router with no new violation. The stage takes 37 s.

.. code-block:: text

   routed, fast  setup     52.4 ps  hold    -12.0 ps
   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   after the ECO, fast  setup     52.4 ps  hold      3.1 ps

Sign-off then ran ``--only slack,electrical`` on the new final layout, in 9 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.909 setup_slack_ns=0.012793 hold_slack_ns=0.002489

.. list-table::
   :header-rows: 1

   * - layout
     - setup slack (ps)
     - hold slack (ps)
     - hold misses
     - cell area (um2)
   * - first route
     - +12.8
     - -8.2 (FF)
     - 6
     - 13,542.0
   * - after the ECO
     - +12.8
     - +2.5
     - 0
     - 13,542.4

The worst setup path runs from ``u_interp_ctrl.s5_quad_x[2]`` into ``u_lane_2.s6_low[17]``, and the worst hold
path is a scan hop in ``u_out_buffer``. Only slack and electrical were checked on this layout. The other checks
passed on the layout before the ECO, which differs from this one in five buffers and their wires.
