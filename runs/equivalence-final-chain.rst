Equivalence of the final netlist in links
=========================================

CI proves the placed netlist equal to the RTL, but our equivalence job had no answer on the final netlist: it
could not tie the 58 broadcast copies, which placement adds and which have no namesake in the RTL, to their
registers. We now reach the final netlist in links from the placed one, so that every link but one compares two
netlists with the same registers, register by register.

The chain
---------

``scripts/fold_copies.py`` takes the copies out of the broadcast netlist and gives their loads back to their
registers. The folded netlist is only an intermediate: a fault in the script would show as a difference in one
of the two links on either side of it.

.. list-table::
   :header-rows: 1

   * - link
     - what it covers
     - how
     - result
   * - RTL to placed netlist
     - synthesis, scan swap, placement repair
     - CI's job (``make equiv``), registers free
     - equal, 45 s
   * - placed to folded netlist
     - the repair after the copies
     - register by register (``make equiv-final``)
     - equal, 74,254 compare points, 5.1 s
   * - folded to broadcast netlist
     - the 58 copies
     - structural check (``make check-copies``); the equivalence job (``make equiv-copies``) ends without an answer
     - 58 copies with their register's cell, clock, data and scan enable
   * - broadcast to final netlist
     - scan stitching, clock trees, repair, the ECO, recovery
     - register by register (``make equiv-final``)
     - equal, 74,486 compare points, 5.6 s

All runs used the databases of the signed-off layout (run S of the release history) and four threads. Both proofs of
``make equiv-final`` compare the 260 outputs and the 653 pins of the seven SRAM macros, with scan enable held
low.

The copy link
-------------

With scan enable low, a copy that has its register's cell, clock net, data net and scan enable net loads the
same value at every edge of the gated clock, so the two differ only from power-up until the first load of the
broadcast registers. The lanes read the copies into the ``s6_`` registers only while ``s5_valid`` is set, and
after either reset that happens first at the edge that loads the broadcast registers. That argument is ours,
not a proof. The structural check stands in for the missing proof. It also fails, as it must, on a netlist in
which the first two copies trade their data nets (it runs that case on every call).

The equivalence job for this link compares each power-up of the broadcast netlist, taken through both
resets, with some power-up of the folded one, and is told that each copy equals its register whenever
``s5_valid`` is set. On the databases of the signed-off layout it ended with exit 2 once its search for a
relation had used up its share of the 900 s budget (674 s), with 153 compare points resting on the copies. In
trials of the same job on the same netlists the hints stopped at 74,031 of 74,299 goals, the ``s6_low``
registers of the eight lanes among the open ones, and stating the relation of the clock gates' latches to
their enables did not move that count. Trials that let the job choose the registers that the reset leaves
unset, or that cut out the logic around the copies, ended the same way. So did the job itself with a budget of
6,300 s, whose search still stopped at 645 s, and with the search's share raised so that it ran for 2,103 s
(``tools/logs/equiv_final.txt``). Run again on the databases of the rebuild (``rebuild-from-empty.rst``) with
the unset registers chosen after the reset, once as it stands and once comparing both netlists only after the
reset, it stopped at 784 and 781 s without a relation. On the rebalanced layout, with 27 copies
(``cycle1-rebalance.rst``), the committed job stopped at 678 s, again without a relation. The job stays in as ``make equiv-copies`` and in
``signoff/pending`` (``equiv_final``).

A correction
------------

The earlier trials of ``backend-signoff-pass.rst`` held both resets for four cycles, but with two clocks the
job ticks neither clock during a reset unless it is told to. Those trials therefore
started from power-up, not from the resets as that record says, and there the claim is false. The job of
``make equiv-copies`` sets the clocks to tick.

Faults
------

The last link was run on two damaged copies of the final netlist, and found both:

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - inputs A2 and B of one OA21 in lane 0 swapped
     - difference at ``u_lane_0.s6_low[10]`` and on
   * - the copy of ``s5_broadcast[0]`` takes the data of bit 1
     - difference at that copy
