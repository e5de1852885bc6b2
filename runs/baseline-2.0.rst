Baseline of release 2.0
=======================

Release 2.0 starts from release 1.1's function with its configuration check folded into the sources (commit
fa070f5). The folded sources synthesize into release 1.1's patched netlist (69,307 cells by sign-off's count, against
release 1.0's 69,198, other in 17 modules), which release 1.1 only patched into release 1.0's layout, so they
get a layout of their own (the baseline's synthesized netlist equals release 1.1's byte for byte). The baseline
is that layout with release 1.1's flow and settings unchanged, but for the pins, which now come from release
1.0's abstract (cfcbbdc; the pin placer had moved five coverage pins). Every later change of release 2.0 is
judged against it.

Run B
-----

``make -k signoff BUILD=build/base THREADS=8`` in this working tree: the layout from the sources of cfcbbdc, the
views written from it and committed at f9c9d31, then the ``signoff`` run with ``--record`` and every project
script on the same database. The working tree held f9c9d31 throughout, beside the locked limits.

- **SIGNOFF PASS attr_interp: 29 passed** (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
  clocks, electrical, sdc, constrained, exceptions, rebuilt, goals); not applicable: frozen, antenna, levels,
  faults, record. ``runs/signoff.csv`` is the record that this run wrote; release 1.1's record, as run Y wrote
  it at 8a7ef7d, is kept as ``runs/release-1.1-signoff.csv``.
- Own scripts, all passing: routed stage spread 89.4 ps, SLVT 10.4% of cells, scan shift 16 of 16 chains, the
  four-state reset check, the floorplan and chain check on the final DEF, the copy check (53 copies), the
  equivalence chain of the final netlist, the copy link in ABC (291 s) and the abstract equal to release 1.0's
  below its first line.

Run B's verdict line, and the project scripts' lines, as the run printed them (the picture of its routed layout is
``doc/images/attr_interp_baseline_routed.jpg``):

.. code-block:: text

   SIGNOFF PASS attr_interp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   spread 89.4 ps, limit 136.3 ps (15% of 909 ps): PASS
   SLVT share 10.4% of all cells, limit 25%
   SCAN PASS 16 chains
   XCHECK PASS
   PASS all rules
   COPIES PASS 53 copies with the cell, clock, data and scan enable of their registers
   COPY LINK PASS: ABC proved the folded and broadcast netlists equivalent, 291 s
   PASS the abstract equals release 1.0's below its first line

Against release 1.1
-------------------

Release 1.1's figures are those of runs Y and Z (``runs/eco-1.1.rst``); the baseline's are run B's. Slack is
sign-off's, in ps; ``make slack-classes`` sorts sign-off's endpoint tables into internal paths (register and
macro) and port paths.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - baseline (run B)
   * - power on the workload, all
     - 78.32 mW
     - 77.89 mW
   * - standard-cell power (``power_mw - macro_power_mw``)
     - 31.32 mW
     - 30.88 mW
   * - ``workload_ns``
     - 9,263.164
     - 9,263.164
   * - setup, func, SS: worst / internal / ports
     - +1.3 (``cov_data`` to ``cov_ready``)
     - +15.1 / +15.1 (a coefficient macro into ``s4_inverted``) / +16.2 (``cov_data[24]`` to ``cov_ready``)
   * - setup, shift, SS
     - +108.1
     - +139.8
   * - hold, FF, both modes
     - +2.4
     - +4.1 (a shift path in the setup pipe's word queue)
   * - stage spread, routed / placed / after the broadcast copies
     - 76.8 / 134.2 / 137.1 (run V)
     - 89.4 / 135.5 / **176.3**
   * - cells synthesized / placed, cell area (sign-off's ``synth_cells``, ``placed_cells``, ``cell_area_um2``)
     - 69,307 / 85,522, 13,907 um2
     - 69,307 / 84,092, 13,766 um2
   * - SLVT share, IR drop
     - 9.2%, 1.15%
     - 10.4%, 1.13%

The baseline keeps release 1.1's port path and hold margins and widens both. It loses one: the stage spread
estimate after the broadcast copies grows from 137.1 to 176.3 ps (cycle 9 at 708.6 ps against cycle 4 at 884.9
ps, ``make stage-spread-broadcast``), where release 1.1 was already 0.8 ps over the 136.3 ps bound; the placed
(135.5 ps) and routed (89.4 ps) figures stay within it.

Where the power goes
--------------------

``make power-breakdown`` on run B: sign-off's instance table of the workload (``power/instances.tsv``), by group,
in mW and as a share of the 30.876 mW of standard cells. The split of the registers into their clock pins and
their data comes from ``scripts/power_estimate.tcl``, which annotates sign-off's activity on the same database
and wires and stops the registers' data pins and outputs; with the data moving, the same script reads the
baseline's 30.876 mW of standard cells as 31.24 mW on the flow's own extraction, and as sign-off does to the
third digit on sign-off's typical SPEF.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
     - share
   * - registers (scan flops and broadcast copies)
     - 18,249
     - 13.285
     - 43.0%
   * - of which internal power at the clock pins
     -
     - 5.912
     - 19.1%
   * - of which data: internal power at D, SI and the outputs, output nets, leakage
     -
     - 7.373
     - 23.9%
   * - clock tree buffers (internal 1.537, clock wires and clock pins 2.700)
     - 1,004
     - 4.241
     - 13.7%
   * - clock gates
     - 187
     - 0.607
     - 2.0%
   * - logic of the setup pipe
     - 21,573
     - 4.185
     - 13.6%
   * - logic of the interpolator control
     - 5,144
     - 1.623
     - 5.3%
   * - logic of the eight lanes
     - 5,092
     - 1.748
     - 5.7%
   * - logic of the output buffer, decoder, vertex store, parser, coefficient store and the rest
     - 17,210
     - 2.400
     - 7.8%
   * - setup repair buffers and rebuilt logic
     - 3,929
     - 1.712
     - 5.5%
   * - hold buffers
     - 11,237
     - 0.843
     - 2.7%
   * - port buffers, slew repair, scan input buffers
     - 467
     - 0.234
     - 0.8%
   * - leakage of all standard cells (in the rows above)
     -
     - 0.156
     - 0.5%
   * - macros (their own tables; sign-off's ``macro_power_mw`` adds the 25 mW that the locked limits give them)
     - 7
     - 22.016
     -

Cells that layout added or changed after synthesis (69,307 synthesized, 84,092 placed without taps and fillers),
with their area and power on the workload:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
     - mW
   * - hold buffers
     - 11,237
     - 890.9
     - 0.843
   * - setup repair buffers
     - 2,625
     - 249.6
     - 1.356
   * - logic rebuilt by setup repair
     - 1,304
     - 130.1
     - 0.356
   * - clock tree buffers
     - 1,004
     - 183.1
     - 4.241
   * - port buffers, slew and load repair, scan input buffers, others
     - 581
     - 59.2
     - 0.471
   * - resized or remapped synthesized cells
     - 2,601
     - 398.0
     - 1.594
   * - synthesized cells in another flavor (RVT recovery 29,657 and 2,017; SLVT to LVT 2,699; LVT to SLVT 1,908)
     - 36,281
     - 3,891.6
     - 6.169
   * - scan flops for the synthesized flops
     - 18,196
     - 6,652.5
     - 13.172

What this says for release 2.0:

- Registers and the clock tree are 58.7% of the standard-cell power. The RTL already gates 17,696 of the 18,249
  flops through 187 clock gates, and on the workload the pipeline is busy: the lanes' clocks run on 91% of the
  cycles, the setup pipe's on 40% on average. Of the 5.9 mW at the clock pins, the edges on which a flop's output does not
  change are worth at most 4.0 mW by bit, but a bit of new data stays the same half the time, and the registers
  whose words hold (the setup pipe's per-triangle carries: position, differences, reciprocal) draw 0.35 mW there.
- 1.8 mW of the registers' data power is the D pins of write banks whose clocks stand still while a shared
  write bus toggles into all of them: the output buffer's slots (1.09 mW for 4,112 flops), the plane file, the word
  queue, the parameter FIFO, the palette rows and the coefficient entries.
- 11,237 hold buffers, 8,679 of them in chains that end on an SI pin, cost 0.84 mW and 891 um2.
- Leakage is 0.5%: a flavor swap pays only through internal power, which is 5 to 7% lower in RVT than in LVT for
  the same cell and 20 to 30% higher in SLVT (the libraries' tables).
