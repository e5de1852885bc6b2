Release 1.1 ECO
===============

Release 1.1 makes the packet parser ignore an invalid configuration packet (specification, "Parameter stream").
The change is a functional ECO on release 1.0's routed database. ``make eco-src`` patches a copy of the sources,
``make eco-synth`` synthesizes it with release 1.0's script, and ``make eco-layout`` copies the changed registers'
cones into release 1.0's final database. The figures below come from two builds of the same commits: this
folder's own build, where release 1.0 was rebuilt from empty and its final DEF equals run V's byte for byte, and
run Y, a ``make -k signoff THREADS=8`` at 8a7ef7d from an empty build folder in a clean checkout, whose ECO
DEF equals this folder's byte for byte.

The patch
---------

``scripts/eco_cones.py`` simulates the patched netlist and release 1.0's final netlist on the same random values
of their leaves (register states by name, input ports, macro outputs, tie cells), four rounds of 16,384 patterns.
Seven register inputs differ, exactly the D pins of the registers that eco/eco.mk names, and the other 37,859
register, clock-gate and macro inputs and output ports agree on every pattern:

.. list-table::
   :header-rows: 1

   * - register input
     - patterns that differ
     - release 1.0's net
     - new cells in its cone
   * - ``u_packet_parser.components[0]`` D
     - 40
     - ``u_packet_parser._1359_``
     - 7: the validity check (OR4x1, XOR2x2, OR2x2, AND4x1, INVx1), the load select (AO21x1) and the bit (AO221x1)
   * - ``u_packet_parser.components[1]`` to ``[4]`` D
     - 44, 41, 38, 40
     - ``_1369_``, ``_1360_``, ``_1361_``, ``_1362_``
     - one AO32x1 each
   * - ``u_packet_parser.width_code[0]``, ``[1]`` D
     - 43, 38
     - ``_1357_``, ``_1358_``
     - one AO32x1 each

The synthesis of the patched copy differs from release 1.0's far beyond the parser (69,314 cells against
69,205, and other cell counts in 17 modules), because synthesis paces the whole block. Pairing gates by structure
with release 1.0's synthesized netlist therefore found 11,603 register inputs changed. The script instead cuts
each cone at the first nets that an exhaustive proof over their leaves (20 at most) shows equal to a net of the
final netlist, 21 cut points here, so only 13 cells are new. Where several final nets are equal, the layout
stage connects the one whose driver is nearest.

The layout
----------

``flow/eco/eco_place.tcl`` reads release 1.0's ``6_final.odb``, adds the 13 cells and nets, moves the seven D pins
onto them and removes the gates that then drive nothing: nine, the old next-state gates of the same registers
(seven AO32x1, one AO221x1 and one INVx1, all RVT after release 1.0's recovery). It removes the 54 fillers under
the new cells' spots, places each new cell at the centre of its pins and runs detailed placement with every
other cell locked. The largest move of a new cell from its target was 0.90 um. ``flow/eco/eco_final.tcl`` routes
the 35 touched nets (13 new, 22 old) incrementally, in 4 s of detailed routing, fills the gaps with 43 fillers and
connects the supplies. The router reported 0 markers after routing and after fill, 0 wiring faults and 0
antenna violations. No cell was sized, and the clock tree, scan chains and grid were not run again.

The flow's timing on extracted wires did not move:

.. code-block:: text

   release, slow  setup      0.8 ps  hold     12.1 ps
   release, fast  setup     81.8 ps  hold      3.0 ps
   slow  through the new cells: setup slack    137.4 ps  hold slack     94.7 ps
   fast  through the new cells: setup slack    474.9 ps  hold slack     46.3 ps

The cone script took about 95 s, the patch and placement stage 29 s, the finishing stage 21 s and the GDS 21 s
on 8 threads.

Sign-off
--------

Run Y started at 21:20 and ended at 22:45. It built release 1.0 from the RTL, signed it off with every own
script (its final DEF equal to run V's byte for byte), then ran the ECO, built its views and signed it off:

.. code-block:: text

   SIGNOFF PASS attr_interp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   ECO PATCH: 7 register inputs change, 13 new cells, 13 new nets; see build/eco/pnr/reports/eco_cones.txt
   router markers after fill: 0 (0 bytes of report), wiring faults: 0
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  frozen       9 of 9 items passed, 521 s
           note: placement: frozen.except allows 9 changes
   PASS  slack        36 of 36 items passed, 755 s
   PASS  equiv        6 of 6 items passed, 796 s
   PASS  rtl          7 of 7 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 1954 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS attr_interp-eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   spread 76.8 ps, limit 136.3 ps (15% of 909 ps): PASS
   SLVT share 9.2% of all cells, limit 25%
   SCAN PASS 16 chains
   xcheck: 5 quads accepted, 4 beats seen, 0 unknown on the core side, 0 on the fabric side
   PASS all rules
   PASS the ECO's abstract equals release 1.0's below its first line

The clean checkout lay outside the working tree's folder, where no locked limits stand beside it, so ``lock``
read N/A in run Y. It passes for both configurations in the working tree at the same commit, and in the
``--release`` run below. The frozen check compared the ECO's final DEF with release 1.0's and excepted only
the nine removed gates. Its figures are cells_moved 0 (goal 0), cells_added 13 (goal at most 100),
cells_removed 9, cells_resized 0 and nets_rerouted 45. The ECO stripped and rerouted 35 nets (13 new and
22 old), where sign-off counts 45. A comparison of the DEFs in this folder found one more old net with new
wiring (``net2432``, beside the patch), and the nine nets of the removed gates are gone; which of these sign-off
counts was not traced. Sign-off's ``equiv`` check proved the
ECO's final netlist equal to the patched synthesis register by register, and its ``rtl`` check compared it with
the patched RTL (950 of 55,626 compare points rest on random cycles, the decoder's history as in release 1.0).

Release run
-----------

Run Z is ``signoff run signoff/attr_interp_eco.toml --release`` on run Y's build, from a checkout of 8a7ef7d
beside the locked limits, with run Y's ``runs/signoff.csv`` as its record. It started at 22:48 and ended at 23:28
in SIGNOFF PASS, its lock and record checks included:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  frozen       9 of 9 items passed, 759 s
   PASS  slack        36 of 36 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 2350 s
   PASS  drc          3 of 3 items passed, 2358 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attr_interp-eco: 31 passed; not applicable: antenna, levels, faults

Testbench runs outside sign-off
-------------------------------

At 34b930a, whose ECO sources are those of 8a7ef7d, we also played the patched copy's testbench in the four-state
simulator and with the skewed synchronizer model, by hand in ``build/eco/src``:

.. code-block:: text

   make -f tb/bench.mk bench-fourstate    bench: 12 passed, 0 failed (runs took 7929 ms together)
   make -f tb/bench.mk bench-skew         seeds 1 to 6: bench: 4 passed, 0 failed, each
   make -f tb/bench.mk bench-skew SKEW_RUNS=+test=invalid_config
                                          seeds 1 to 6: bench: 1 passed, 0 failed, each

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, run Y)
     - release 1.0
     - release 1.1
   * - setup, func SS
     - +1.3 ps
     - +1.3 ps
   * - setup, shift SS
     - +108.4 ps
     - +108.1 ps
   * - hold, func and shift FF
     - +2.4 ps
     - +2.4 ps
   * - clock skew, port skew of ``clk`` at SS
     - 41.4 ps, 12.1 ps
     - 41.4 ps, 12.1 ps
   * - power on the workload (leakage)
     - 78.32 mW (1.054 mW)
     - 78.32 mW (1.054 mW)
   * - static IR drop
     - 1.15% (8.04 mV)
     - 1.15% (8.04 mV)
   * - placed cells, cell area
     - 85,518, 13,907.07 um2
     - 85,522, 13,907.50 um2
   * - wire length, vias
     - 479,738 um, 848,983
     - 479,897 um, 849,110
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - synthesized cells, registers
     - 69,198, 18,196
     - 69,307, 18,196

Power rises by 1 uW and the shift-mode setup figure falls by 0.3 ps, whose path we did not trace. Every other
figure is unchanged to the digits shown.
``runs/signoff.csv`` holds run Y's record of both configurations.

Metal only
----------

The change could not have been made in metal only. Release 1.0 holds no spare cells (its only cells without
logic are taps and fillers), so every one of the 13 new gates needed a new placement on the base layers, and
54 fillers gave way to them. A metal-only ECO would have needed spare cells of these kinds within reach of the
parser's configuration registers, inputs tied, placed before release 1.0's detailed routing: six AO32x1, and one
each of AO221x1, AO21x1, AND4x1, OR4x1, OR2x2, XOR2x2 and INVx1, as this synthesis maps the patch. Mapping the
patch onto a smaller generic spare set (NAND2, NOR2, inverters, AOI22) was not tried. The nine old gates would
then have stayed in the layout, disconnected.
