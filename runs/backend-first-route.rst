First route and sign-off run
============================

This is the first run of netlist C (see the table of runs) through the stages after placement: broadcast
register copies, scan stitching and clock trees, routing and finishing. It ended in a routed database, a GDS
and one whole sign-off run, which failed on three checks. All stages ran on 8 threads, with ``make
BUILD=build/backend THREADS=8 final gds``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - wall time (s)
     - peak memory (MB)
   * - placement, for reference
     - ``flow/3_place.tcl``
     - 76
     - 1,086
   * - broadcast register copies
     - ``flow/3_broadcast.tcl``
     - 18
     - 830
   * - scan stitching, clock trees, setup and hold repair
     - ``flow/4_cts.tcl``
     - 109
     - 1,889
   * - global route, repair, detailed route
     - ``flow/5_route.tcl``
     - 151
     - 2,487
   * - fill, final checks, extraction
     - ``flow/6_final.tcl``
     - 17
     - 1,546
   * - GDS merge in KLayout
     - ``klayout -zz -r def2stream.py``
     - 60
     -

Wall times are the sums of the tool's own step times. Detailed routing itself took 34 s and ended with no
violation, and global routing ended without overflow (the tightest gcells at 91% of what detailed routing can
fill, between the vertex banks).

The broadcast stage copied 32 of the 556 ``s5_broadcast`` registers, those with under 91 ps of slack at
placement, and gave each copy the loads that had 20 ps more slack than the register's worst. Synthesis had
already merged the lane select gates of the four lanes of a slot into one set, so every broadcast register drives
three to seven gates within 3 um of it, and the lanes hang on those gates. The copies gained little: setup
went from +14.6 to +16.2 ps.

The scan stitch made fourteen chains of 1,226 or 1,227 flops on ``clk`` and two of 525 and 526 on
``fabric_clk``. The trees had 265 to 285 ps of latency on ``clk`` (20 ps of skew, 17,176 sinks) and 141 to 144
ps on ``fabric_clk``.

SRAM clocks
-----------

The first tree joined each fakeram's clock pin to the nearest leaf net of its clock. For the vertex banks that
net lay behind a clock gate and 50 um away, so the banks were clocked at 396 ps against 246 ps at the flops.
Hold repair then needed 10,999 buffers (4.5% of cell area) to cover the fakerams' 50 ps hold at their data
pins, and setup skew between a bank and its flops read 173 ps. Each SRAM clock pin now gets a buffer of its
own beside the macro, driven from the same net as the nearest ungated leaf buffer. Hold repair then took about
6,600 buffers, most of them on the short paths from QN to SI.

Sign-off
--------

``signoff run signoff/attr_interp.toml -D layout=build/backend/pnr/6_final -D
synth=build/backend/synth/attr_interp.v -j 8`` took 50.5 minutes. Its main process peaked at 12.2 GB.

.. code-block:: text

   FAIL  structure    7 of 9 items passed
         fail pending/constant_output: nothing fails under the pending row attr_interp:structure:constant_output: remove the row
         fail pending/unread_input: nothing fails under the pending row attr_interp:structure:unread_input: remove the row
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.008152 ns (at least 0), u_attr_decoder.store_data[52]$_DFF_P_/QN to u_vertex_store.u_bank_2.u_ram/wd_in[52]; 6 of 37231 endpoints miss, by 0.03128 ns in all
         fail hold/shift/FF: -0.008152 ns (at least 0), the same path
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for attr_interp: run once with --record, and commit it
   SIGNOFF FAIL attr_interp (not signed off): 26 passed; failed: structure, slack, record

The other 26 checks passed, among them equiv, rtl, gatesim, crossings, clocks, electrical, routing, lvs, drc,
ir and power. Setup slack was +12.8 ps in the worst mode and corner, and the ``cov_data`` to ``cov_ready``
path read +20.6 ps at SS. Power was 78.3 mW.

The two pending rows of the structure check describe the scan ports before stitching, and nothing fails under
them any more. The record check needs a first row in ``runs/signoff.csv``.

The hold misses are six write data pins of vertex bank 2. The flop that drives them sits behind the decoder's
store gate at 139 ps of clock latency, while the bank's own clock buffer arrives at 185 ps, and the fakeram
asks for 50 ps of hold. The flow's own extraction found seven ends, the worst at -12 ps, where repair on the
global routes had left them at +3.7 ps or more. The timing ECO on the routed database covers them
(``backend-hold-eco.rst``).

Equivalence
-----------

Sign-off's equiv and rtl checks passed on the final netlist, copies included. The project's own equivalence
check, with the job of the placed netlist (scan_en held low, scan_out removed), gave no answer on the final
netlist in 900 s: it found no partner for the 32 copies, which have no reset, so nothing ties their state to
that of their registers at power-up. A mode in which registers may be copied, and one that starts from the
reset with unset registers coupled, ended the same way, and so did the netlist of the copy stage itself,
where each copy still shares every input but SI with its register. The check of the placed netlist, before
the copies, passes in 33 s.

Not checked
-----------

Setup in the flow reads -17.4 ps on ``cov_ready``, where sign-off reads +20.6 ps. The flow applies the 5% clock
derate to the reference register's latency on both sides of a path between two ports, and sign-off does not.
We did not change the flow's reading. The router's check after fill reports one M4 spacing marker where vertex
banks 1 and 2 stand back to back (44.53 um, from 146.45 to 188.45 um). Sign-off's routing and DRC checks passed
with it.
