Setup margin at placement and the placed stage spread
=====================================================

Before the clock tree, our stage spread script reads 160.2 ps on the placed database and 138.7 ps after the
broadcast copies, against 136.3 ps (``backend-signoff-pass.rst``). The long stages there are cycles 4 and 5
(odd multiples, lane select and compressor tree) at about 869 ps after the copies, and the short one is cycle 1
(coefficient row) at 730.7 ps. We tried whether timing repair at placement could pull the long stages in far
enough, since the routed spread (73.0 ps) already passes and only the estimate before recovery misses.

Runs
----

Netlist C (RTL ed550d2) and the floorplan of the signed-off layout, with the placement and broadcast scripts of
commit 5b2a532 changed in one line each: their setup repair was given a margin of 20 ps, then 40 ps. Each run
used four threads. Neither script change was committed. Synthesis at its higher effort setting was tried first
and gave the same netlist, byte for byte, so it is no lever here.

.. list-table::
   :header-rows: 1

   * - setup margin
     - database
     - cycle 1 (ps)
     - cycle 4 (ps)
     - cycle 5 (ps)
     - spread (ps)
     - worst func slack (ps)
     - cell area (um2)
     - broadcast copies
   * - none (flow)
     - placed
     - 733.7
     - 893.9
     - 890.2
     - 160.2
     -
     -
     -
   * - none (flow)
     - after copies
     - 730.7
     - 869.4
     - 869.1
     - 138.7
     - +16.2
     - 12,634.0
     - 58
   * - 20
     - placed
     - 733.5
     - 875.9
     - 881.4
     - 151.0
     -
     -
     -
   * - 20
     - after copies
     - 696.5
     - 872.9
     - 885.8
     - 189.3
     - +9.2
     - 12,626.1
     - 49
   * - 40
     - placed
     - 733.3
     - 887.1
     - 864.0
     - 153.8
     -
     -
     -
   * - 40
     - after copies
     - 685.3
     - 862.2
     - 861.9
     - 176.8
     - +10.3
     - 12,637.2
     - 37

The worst functional slack is the ``cov_data`` to ``cov_ready`` port path in every run, and the shift mode
kept at least +123.5 ps.

What we learned
---------------

The margin shortens the long stages by up to 28 ps, but the repair after the copies also upsizes cells that
cycle 1 shares with its neighbours, and cycle 1 then gets 34 to 45 ps faster. The spread after the copies grew
from 138.7 to 176.8 and 189.3 ps. Better timing on the short stage widens the figure, so a margin in the repair
is not a fix for it.

We found no work that could move into cycle 1 and lengthen its worst path. That path runs from the triangle
number through the multiple of ceil(K/2) and the page select into ``s2_row``, which addresses the coefficient
SRAMs. The register file read of cycle 2 cannot move ahead of it, because of the one-cycle plane forwarding.
K must stay at admission, since ``cov_ready`` depends on it. The page lookup could move back into cycle 1, but
by our reading of the paths it would run beside the row computation and end at the same select (this was not
run). Slowing cycle 1 is the job of recovery, which the plan puts after routing, and
recovery there brings cycle 1 to 805.7 ps and the spread to 73.0 ps.

The spread estimate before the clock tree therefore stays a listed miss (``stage_spread_placed``), and the
flow was left as it was. The trials were not routed, so their effect on routed slack is unknown.
