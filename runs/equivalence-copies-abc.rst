Copy link proven in ABC
=======================

The copy link of the final netlist's chain compares the broadcast netlist with its 27 copies folded back
(``3_folded.v``) against the one that holds them (``3_broadcast.v``). Our equivalence job ends without an answer
there, because its search for a relation between the registers runs out of time (record "Equivalence of the
final netlist in links"). We tried sequential equivalence in ABC instead: Yosys writes an AIGER of each netlist,
and ABC's register correspondence by induction pairs each copy with its register. ABC proved the link.

``make equiv-copies-abc BUILD=build/abc -o build/abc/pnr/3_broadcast.v`` ran at commit c872365, with the
script, its two Verilog files, the make target and this record not yet committed. ``build/abc`` is a copy of the
signed-off build. Its stamps through the broadcast stage match the flow files at that commit, and ``-o`` keeps
make from looking at anything before ``3_broadcast.v``. Both netlists are made as the equivalence chain makes
them (``remove_ports.py scan_out``, then ``fold_copies.py``, 27 copies folded).

The model
---------

.. list-table::
   :header-rows: 1

   * - item
     - how it is modelled
     - what it leaves out
   * - cells
     - Yosys reads the slow-corner Liberty files of all three flavors as cell models. An SDFH flop stores IQN with
       the next state ``!(SE ? SI : D)`` and drives QN from it, as its Liberty group says.
     - the cell functions are taken from Liberty as they stand
   * - clocks
     - A clock input is high in exactly the steps that hold its rising edge, and every flop loads only in those
       steps (``scripts/equiv_tick_map.v``). ``clk`` and ``fabric_clk`` are two free inputs, so every order of
       their edges, coincident ones included, is covered. The clocks are not merged.
     - metastability, glitches and all timing, which the crossing check and timing cover
   * - clock gates
     - Yosys leaves the ICG cells out (their Liberty has a state table), so ``scripts/equiv_tick_cells.v`` gives
       ``GCLK = CLK & (ENA | SE)``. That is exact for the latch-based gate, whose latch holds ``ENA | SE`` from
       the low phase when the edge comes.
     - the gate's latch as such
   * - scan
     - ``scan_en`` is tied low before flattening, and ``scan_out`` is taken out as in the chain.
     - shift mode
   * - macros
     - The seven fakerams are cut out (``expose -evert``). Their 576 output bits become inputs that ABC's miter
       shares by name, and their 653 input pins are compared with the 260 output ports (913 outputs).
     - the macros' contents
   * - initial state
     - Every AIGER latch starts at 0 in both netlists (IQN low, so every flop reads 1). The resets are free
       inputs, so every input sequence from that state is covered.
     - any other power-up state
   * - taps and fillers
     - The netlists of the broadcast stage hold none, so nothing was removed.
     -

The script refuses to run when the netlists do not fit this model. Every flop, gate and macro clock pin must sit
on a clock port or on a gate's output, every gate must run on a clock port, clocks must reach clock pins only,
and no negative-edge flop or latch may appear. It also stops when a clocked flop is left after the mapping,
when an AIGER latch starts at anything but 0, or when an AIGER input is neither a port nor a macro output.

Note that the initial state is what makes this proof weaker than the job's. A copy has no reset, so at a real
power-up it can differ from its register until the first load. Here both start at 0, so they start equal. The
argument that the lanes read the copies only while ``s5_valid`` is set, and so never before that first load,
stays ours and is not proven by this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - ``make equiv-copies-abc``
     - PASS, equivalent
     - 337 s (Yosys 184 s for both AIGERs at once, ABC 153 s)
   * - self-test, the copy of ``s5_broadcast[0]`` takes the data of bit 1
     - FAIL as it must, counterexample in frame 9
     - 208 s
   * - self-test, the copy of ``s5_broadcast[0]`` clocked by its data net
     - refused by the clock check as it must
     - about 7 s

.. code-block:: text

   folded.aig: 759 input bits, 18196 latches, all starting at 0
   broadcast.aig: 759 input bits, 18223 latches, all starting at 0
   abc: i/o =  759/    1  lat =36419  and = 705459  lev =141
   abc: No output failed in 19 frames.  Time =    79.09 sec
   abc: Latch-corr (I= 22):   Latches =     0. Nodes =      0. Time =    63.49 sec
   abc: Networks are equivalent.  Time =    64.68 sec
   COPY LINK PASS: ABC proved the folded and broadcast netlists equivalent, 337 s

   abc: Output 0 of miter "..." was asserted in frame 9. Time =    11.64 sec
   abc: Networks are not equivalent.
   COPY LINK FAIL: ABC found a counterexample, 208 s

   3_broadcast_damaged.v: \u_interp_ctrl.s5_broadcast[0]$_DFF_P__copy is clocked by \u_interp_ctrl._02339_
   COPY LINK NOT PROVEN: 1 clock faults in 3_broadcast_damaged.v, the model does not hold

Register correspondence left the miter with no latch and a constant output after 22 rounds. Retiming is turned off (``dprove -r -m``) so that each copy stays
a latch that induction can pair. ``make equiv-copies-abc-selftest`` runs both self-tests and passes only on
these verdict lines. The script fails after 1,800 s.

What failed on the way
----------------------

The first self-test ran ``dprove`` with its default of 2,000 conflicts a frame for the bounded check. It gave up
on frame 9 and then ran into the 1,800 s limit without a verdict. The counterexample needs 10,678 conflicts, so
the bounded check now gets 100,000 a frame. The proof ran again with that setting, as above. An earlier version
of the self-test passed on a crash of the script, because it only looked for exit 1. The script now ends every
crash with exit 2, and the self-test looks for the verdict line. A first version that built the miter in one
Yosys process gave the same verdict in 758 s, 520 s of it in Yosys.

Not checked
-----------

- Power-up states other than all zeros, as above.
- The other links of the chain were not run again in this run, nor ``make signoff``. The target has since
  joined ``make signoff``, after the other links of the chain.
- Yosys warns that it treats 692 bits of ports and macro outputs as free inputs, which is what they are. The
  input check of the script covers that.
