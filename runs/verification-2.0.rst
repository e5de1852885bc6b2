Release 2.0 verification: returning tags, reset edges, configuration races and unknown result bits
===================================================================================================

Release 2.0's testbench left five specified outcomes to a reading of the RTL (design review, "Verification gaps of
release 2.0"): a tile tag that comes back after 256 tiles (G1), the exact cycles at which the ports stop and start
around each reset (G2), a configuration packet against a fabric reset and inside a dropped block (G3), a lane that
reads a broadcast copy before its first load (G4), and an unknown result bit on a valid beat (G5). We wrote one test
for each from the specification and the interface page alone, without the RTL under test, planted a fault for each
in a copy of the project, and ran them on release 2.0's sources and final netlist. Every new test passes on release
2.0, so the design is unchanged and no release 2.1 is made.

The tests
---------

The three benches are sign-off's extra benches (``signoff/attr_interp.toml``), which its coverage and mutant checks
play beside the main testbench's twelve runs; sign-off's ``bench`` and ``gatesim`` checks and a ``--release`` run
read only the twelve. ``make -f tb/extra_benches.mk extra-benches`` runs them alone in Verilator, and ``make
netlist-benches`` runs them on the final netlist in the four-state simulator from an all-unknown start. The
four-state netlist check is ``make netlist-xcheck`` (with ``netlist-xcheck-strict`` and ``netlist-xcheck-selftest``).
All of them are part of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 10

   * - Test
     - What it plays
     - RTL, Verilator (ms)
     - Final netlist, four states (ms)
   * - ``tag_reuse`` case on the main testbench, five runs (``+test=tiles``, ``core_reset``, ``fabric_reset``,
       ``both_resets`` and ``fp_special +fabric_resets=5``, each with ``+case=tag_reuse``)
     - 299 tiles from tag 0xEC, wrapping twice. Tag 0xEF stays open while 123 tiles are visited, then returns after
       132 empty tiles on the triangle index of its last covered quad. 40 covered tiles return under old tags with
       other planes, 14 with another beat count, and every release quad is followed at once by the next tile's
       quads. The reset runs make the rasterizer revisit across the wrap and the parser drop resent blocks 120
       tags behind.
     - 244, 307, 240, 296, 296
     - 3,896, 3,435, 2,608, 2,731, 2,514
   * - ``reset_edges_tb``, three runs (``+test=core``, ``fabric``, ``both``)
     - Five reset events a run in mid-traffic on the ``tiles`` case, pins moved at a known phase: quads in flight, a
       beat held by ``frag_ready`` low, a block in the FIFO and parser, and a second reset right after a flush.
       Every output is checked in every cycle from the edge at which the pin falls, every input is offered in
       every cycle, and every result is compared with the model's.
     - 143, 101, 113
     - 2,916, 2,239, 2,703
   * - ``config_race_tb``, four runs (``+test=race``, ``race_invalid``, ``dropped``, ``dropped_sweep``)
     - 109 fabric resets from five fabric edges before a configuration packet is accepted to eight after, at both
       core clock phases, with the packet equal to, different from or invalid against the next block's
       configuration; the same with the tile table full; resends of completed blocks coded with other
       configurations, which the parser drops, with packets between them; a stream monitor on ``param_*``.
     - 381, 106, 72, 94
     - 4,218, 2,524, 2,203, 2,544
   * - ``make netlist-xcheck`` (G4, G5)
     - The final netlist from an all-unknown start: the reset check's own stimulus with a ``frag_data`` monitor
       bound in, and the ``workload`` and ``tiles`` cases from power-up with quads offered as soon as admission
       allows, so that the first beats read the broadcast registers and copies right after their first loads.
       Fails on any unknown ``frag_data`` bit with ``frag_valid`` high and on any result that differs from the
       model's. ``netlist-xcheck-strict`` repeats it with flop models that go unknown on an unknown clock edge.
     -
     - 1,473, 4,208, 2,580; strict 1,157, 18,999, 10,977

The RTL times are of ``make -f tb/extra_benches.mk extra-benches THREADS=3`` at f15249a, which has the sources of
run W. The netlist times are of run W's ``make netlist-benches`` and ``make netlist-xcheck`` on its final netlist,
compile included.

Planted faults
--------------

Each fault is a ``[[fault]]`` of the sign-off configuration: a patch or a damaging script in ``tests/faults``,
applied to a copy of the project, after which the named command must fail with the named message. The last column
gives what the main testbench's twelve runs do with the same fault, from our own runs of ``make -f tb/bench.mk
bench`` on a patched copy.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Fault
     - What it changes
     - Caught by
     - Main testbench
   * - ``register_file_kept_across_release``
     - The plane register file keeps its triangle across a release, so the next quad of the same tag and index
       reads the old planes.
     - ``tag_reuse``: four of five runs, at quad 454, the return of 0xEF after 132 empty tiles
     - 12 of 12 pass
   * - ``cov_ready_late_into_core_reset``
     - ``cov_ready`` ignores the core reset in its first cycle.
     - ``reset_edges_tb`` ``core`` and ``both`` (``cov_ready high in core edge 209 (E3)``)
     - 12 of 12 pass
   * - ``param_ready_in_first_fabric_reset_cycle``
     - ``param_ready`` loses its gate by the synchronized fabric reset, so a beat is taken in the first reset cycle.
     - ``config_race_tb`` ``race`` and ``dropped``; ``reset_edges_tb`` ``fabric`` and ``both``
     - 12 of 12 pass
   * - ``fifo_view_in_flush_cycle``
     - The FIFO shows its entries in the cycle in which the flush starts, so the parser can pop a beat that the
       flush must discard.
     - ``config_race_tb`` ``race`` and ``dropped`` (wrong results after the resend)
     - ``test=early_release`` fails, the other 11 pass
   * - ``copy_loads_a_cycle_late``
     - One broadcast copy of the final netlist takes its data through an extra flop, so the lanes read it a cycle
       before its first load after reset (``scripts/plant_copy_fault.py late``, on the copy with most loads).
     - ``make netlist-xcheck``: the first beat of the ``workload`` case has unknown bits in slot 0
     - not run (a netlist fault)

``make netlist-xcheck-selftest`` also plants a copy that never loads (all three runs fail on unknown bits) and a
wrong expected beat (fails on the value), and ``make netlist-benches`` fails all twelve runs on the netlist with the
copy that never loads. The benches were also seen to fail on faults of their own stimulus or expectations: eight
shifted reset-edge expectations (``+selftest=...``), a configuration packet inside a dropped block
(``+inject=config_in_dropped_block``), a resend without a valid configuration, wrong expected beats, and two
``tag_reuse`` expectations that give a returning tile its predecessor's planes.

The verification run
--------------------

One ``make -k signoff THREADS=8`` at f15249a from an empty build folder, in a clean checkout beside the locked limits
(run W, 06:06 to 07:02 UTC), built release 2.0 from the RTL with the new tests in sign-off's configuration. Its
final DEF equals run R's byte for byte, the views that it wrote equal the committed ones (``rebuilt``, 4 of 4), and
the 19 figures that ``--record`` wrote to ``runs/signoff.csv`` equal run R's, so the file is unchanged. The verdict
stays OPEN on the power goal alone::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  bench        16 of 16 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 2321 s
    OPEN  goals        12 of 13 items passed, 0 s
            fail standard_cell_power_mw: 30.328 (at most 26.244) [open: ...]
    PASS  faults       5 of 5 items passed, 82 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN attr_interp (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The 29 passed checks are run R's 28 and ``faults``. Coverage reads 99.843% of lines and 99.653% of branches, with the
same two lines and two branches uncovered as in run R, and mutants 29 of 30 and 20 of 20, with survivor 23 as before;
the notes say that the design's own bench alone gives the same figures, which is what binds at a release. Every own
script of ``make signoff`` passed on the same database, with run R's figures: routed stage spread 31.4 ps, SLVT 10.0%,
scan shift 16 of 16, the reset check, the final floorplan check, 55 copies, the equivalence chain (the copy link in ABC
in 255 s), the abstract against release 1.0's, the spare cells (all 5,021 windows), the slack floors (internal setup
+15.0 ps, ports +6.1 ps, hold at FF +7.9 ps in both modes) and the power breakdown. The new ones::

    reset                  pass    1473 ms  xcheck: 5 quads accepted, 4 beats seen
    tests/cases/workload   pass    4208 ms  xcheck: 1297 quads accepted, 9248 beats seen
    tests/cases/tiles      pass    2580 ms  xcheck: 527 quads accepted, 961 beats seen
    netlist check: pass
    (strict models: 1157, 18999 and 10977 ms, pass)
    the stuck copy leaves frag_data unknown in 3 of 3 runs, as it must
    the late copy leaves frag_data unknown in 1 of 3 runs, as it must
    a wrong expected beat fails on frag_data, as it must
    netlist benches: pass (12 of 12)

What was not checked, and readings that we had to choose
---------------------------------------------------------

- Where the interface page gives a window, the benches check its bounds. A reset pin moved away from a clock edge
  stops its port exactly two edges later, within the stated "two or three". The flush is taken as done no earlier
  than the fifth ``fabric_clk`` edge after the later reset pin rises, and within 60 edges; ``param_ready`` rose at the
  9th to 13th edge in every run.
- The interface page said that ``param_ready`` is refused from the third ``fabric_clk`` edge after ``core_reset``
  rises. It falls at that edge, so the beat offered there is taken, and the reset-edge bench holds the design to
  that reading; the page now says so.
- Whether a configuration packet taken in the synchronizer's shadow was loaded or flushed is not visible at the
  ports, and the specification allows either, so only the outcome (correct results after the resend) is checked.
  A late load ahead of a block that the parser drops was found harmless at the ports.
- The design keeps K and the width code through a fabric reset alone (interface page, "Parser configuration"), so
  a fault that keeps a configuration valid across a fabric reset has no counterpart in it. The faults planted for
  G3 are in the reset gate of ``param_ready`` and in the FIFO's view during the flush.
- With the tile table full and the rasterizer holding back its releases, a fabric reset's resend stopped behind the
  first block that the parser must drop, and went on once tiles were released. The rasterizer contract keeps a
  waiting rasterizer from holding four complete tiles, so this is no deadlock within the contract, but the
  specification does not say whether a dropped block may wait for a table entry.
- The main testbench (locked) treats every beat taken after it starts a fabric reset as lost. When a small block's
  tile end is taken in the two edges before ``param_ready`` falls, which the interface allows, the block completes
  and the bench reports its release quad as early. This showed on 8 of 24 seeds of ``+test=fp_special
  +case=tag_reuse +fabric_resets=4``, a run that sign-off does not play; it is a limit of the bench, not of the
  design.
- The four-state runs keep ``frag_ready`` high, so they do not play output stalls on the netlist.
- The netlist check and the netlist benches are simulations of their runs, not a proof for every input: the copy
  link stays proven only from the all-zero state (``signoff/pending``, ``equiv_final``).
- Every clock gate's enable is unknown over the first three core edges of reset in the netlist. The plain flop
  models load on an unknown clock edge; the strict run, whose flops go unknown there, passes too.
