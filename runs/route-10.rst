Top pins spread over their channels, clock tree from middle-sized buffers
=========================================================================

Route-10 takes route-9's diagnosis of the top's slow detailed route (half of route-8's router
markers in the SRAM channels at the spine's ends) to the two causes found on reading it again,
and routes the top from its floorplan. The partition is route-8's: make found every partition
stage up to date, so its routed database, views and sign-off stand. The top was built by make
from commit ``b2a529c``: ``make top-place top-grt THREADS=12``, then ``make top-final
THREADS=13`` from the global-route database.

Causes
------

Both were read on route-8's databases.

Pins packed where the markers were densest
  The pin placer puts each group of pins where its wires are shortest, inside the range that
  the floorplan gives it. It had packed the 35 ``cnc_`` pins into 29 um of the east channel's
  542 um (y 1,455.7 to 1,484.3 um) and the 67 ``sym_`` pins into 62 um of the lower west half.
  The placement then holds each pin's boundary register beside it (1,010 of them at the top),
  so the registers and their wires gathered at the same spot. After route-8's second
  detailed-route iteration the 40 x 40 um bins with the most markers were those at the
  ``cnc_`` pins (x 2,800 um, y 1,360, 1,480 and 1,400 um: 654, 437 and 293 markers), and the
  west ones lay at the ``sym_`` pins (x 80 to 160 um, y 1,400 to 1,440 um).

The strongest buffer for every tree buffer
  The tree builder took ``sg13g2_buf_16`` as its characterization and sink buffer, since the
  list it was given ran up to it: 3,579 tree, leaf and delay buffers of 45.4 um2 each, about
  162,000 um2. With the 2,778 hold buffers that the tree's skew brought, the top's cells grew
  from 59.8% of its rows at placement to 73.7% at global route.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - File
     - Commit
   * - The ``cnc_`` pins and the lower west group (``sym_``, ``scan_``, ``test_mode``,
       ``win_strobe``) keep the pin placer's order and are spread evenly over their ranges:
       35 pins 15.47 um apart and 86 pins 2.25 um apart, each on a Metal3 track
     - ``flow/regen_top/floorplan.tcl``
     - ``b2a529c``
   * - The tree is built from ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with ``sg13g2_buf_4``
       for the leaf clusters of 8 registers; ``sg13g2_buf_16`` stays the root buffer
     - ``flow/regen_top/clock.tcl``
     - ``b2a529c``

Figures by stage
----------------

Slow corner, the stage's own parasitics. Route-8's figures are from its record.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-8
     - route-10
   * - detailed placement
     - +0.193 ns, 61,236 cells
     - +0.881 ns, 61,194 cells, 59.8% of the rows
   * - clock tree
     - +0.129 ns, hold +0.046 ns, 2,778 hold buffers, mean ``clk`` register latency
       4.82 ns, 13 minutes
     - +0.043 ns, hold +0.046 ns, 3,221 hold buffers (3,548 endpoints and -1.406 ns before
       repair), mean ``clk`` register latency 5.046 ns, ``axi_clk`` 5.064 ns after 39
       balancing buffers, 13 minutes
   * - global route, first route
     - -1.372 ns (TNS -23.9 ns), 6,593,616 um; Metal2 to Metal5 and TopMetal1 at 53.1%
       (Metal3), 23.6%, 15.5% and 5.5%
     - -0.444 ns (TNS -1.795 ns), 5,533,077 um; Metal2 56.6%, Metal3 49.1%, Metal4 14.9%,
       Metal5 8.8%, TopMetal1 0.04%
   * - global route, after repair
     - -0.138 ns (TNS -0.264 ns), hold +0.043 ns, no overflow, 73.7% of the rows
     - +0.104 ns, hold +0.038 ns, no overflow, 6 slew and capacitance misses left, 72.0% of
       the rows, 5 minutes

The tree's cells after the change: 1,943 tree buffers of ``sg13g2_buf_16`` (the builder uses
the root buffer at each tree's upper levels), 608 of ``sg13g2_buf_8``, 480 leaf buffers of
``sg13g2_buf_4``, 541 delay buffers of ``sg13g2_buf_16``, 717 dummy loads, 891 far-register
buffers and 50 split buffers. So the root-buffer setting still puts 2,484 of the strongest
buffer into the tree, and the smaller leaves made the tree slower (5.046 ns against 4.82 ns)
and brought 443 more hold buffers; the rows went from 73.7% to 72.0% only.

The first route is a sixth shorter and its slack nearly 1 ns better. The share of that gain due
to each change was not separated (route-8's placement database no longer exists, and no run
took one change alone).

Detailed route
--------------

Markers after each iteration of the first routing (13 threads; route-8 ran at 10 threads beside
other runs):

.. list-table::
   :header-rows: 1

   * - Iteration
     - route-8
     - route-10
   * - 0
     - 54,696 (28 minutes)
     - 35,862 (13 minutes)
   * - 1
     - 23,921
     - 11,803
   * - 2
     - 23,026
     - 10,940
   * - 3
     - 8,650
     - 499
   * - 4
     - 6,293
     - 100
   * - 5
     - 5,331
     - 24
   * - 6
     - 5,108 (stopped in the seventh)
     - 10
   * - 7
     -
     - 10
   * - 8
     -
     - 0

The top's first detailed route converged to no marker in 9 iterations and 47 minutes, where
route-8's was still at 5,108 markers after 7 iterations and 3.3 hours. The antenna check then
found 72 nets (125 diodes); the routing after them read 2,946 markers after its first iteration
and none after its fourth, the second round found 8 nets (13 diodes) and was routed clean again,
and the third check found no antenna net. The stage took 84 minutes and saved a clean routing:
4,355,045 um of wire (Metal2 1,115,461, Metal3 2,044,577, Metal4 664,296, Metal5 528,778 and
TopMetal1 1,930 um) and 468,850 vias.

ECO and final
-------------

The ECO ran its two rounds on the routed extraction (76 minutes):

.. list-table::
   :header-rows: 1

   * - Round
     - Read
     - Repair
   * - 1, on the routed database's extraction
     - setup +0.320 ns, hold -0.097 ns, 4 slew misses against the limit
     - 40 drivers of slow nets (27 sized up, 12 buffered), design rules and hold repaired, 263
       cells added, 2,262 nets routed again, then 16 antenna nets repaired and routed clean
   * - 2, on the first round's extraction
     - setup +0.081 ns, hold -0.141 ns, 36 slew misses (worst 1.50 ns at
       ``u_issuer/g_queue[3].u_queue.upd_half`` behind ``fanout29911``, a buffer that the first
       round's design-rule repair added), 1 fanout miss
     - 9 drivers (8 sized up, 1 buffered), design rules and hold repaired, 126 cells added,
       1,123 nets routed again, then 14 antenna nets repaired and routed clean

The second round read worse than the first: the first round's repair buffers on the queues'
``upd_half`` nets were routed to 1.5 ns of slew, and its hold fix left -0.141 ns. The stage
writes no timing after its last round, so the sign-off run below is the first reading of the
final database. The final stage took 2.4 minutes.

Sign-off
--------

``signoff run signoff/regen_top.toml`` on the final database (1.6d, about 90 minutes, most of it
DRC). Its verdict was ``SIGNOFF FAIL``, only because four pending rows (``regen_top:drc``,
``slack``, ``electrical`` and ``levels``) had nothing left to fail under them; those rows are
taken out, and with them the verdict is open on ``rtl``, ``clocks`` and ``record``. A run of
``--only levels,drc,slack,electrical`` after the change passed slack and electrical and was
stopped during its DRC.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.059 ns (func, slow), hold +0.016 ns (func, fast); the partitions timed by their
       Liberty views
   * - electrical, clocks
     - no slew, capacitance or fanout miss; clock slew 107 ps at typical; clock latency
       5.150 ns and register skew 2.092 ns; port-register skew 1.124 ns against 0.5 ns at
       slow (``u_ctrl/u_sequencer.strobe_captured`` at 5.846 ns against the mean of 4.722 ns,
       66 of 118 over) and 0.667 ns at typical (1 over): open
   * - routing, antenna, DRC, LVS
     - clean; DRC found no marker in any deck, so the NW.b1 fix of commit ``411b9ee`` holds
   * - equiv
     - the final netlist matches the synthesized one
   * - rtl
     - 1,128 of 10,176 registers differ, all through each lane's ``active[0]``, which
       synthesis replaces by the constant 1 that is its only loaded value (the register has
       no reset, and the check starts the RTL's at any value): open
   * - ir, power
     - worst static drop 0.324% (VDD) and 0.322% (VSS); 147.5 mW, 26.0 mW of it in the clock
       network
   * - the rest
     - pass (lock, design, size, placement, grid, bench, parasitics, corners, structure,
       crossings, coverage, macros, exceptions, constrained, sdc, gatesim, mutants, goals)

Listing ``active`` under ``[[retimed]]`` was tried with ``--only rtl``: the check then failed
because nothing behind it changed in its random runs (the lanes never run without a loaded
descriptor), so the listing was taken out again. The fix needs the register kept through
synthesis, or a reset on ``active``, and a top run from synthesis.

Own scripts on route-10's top (route-8's partition)
---------------------------------------------------

- ``scripts/flat_timing.sh regen_top``: passes in both modes at every corner; func slow setup
  +0.291 ns, func fast hold +0.007 ns, nominal parasitics.
- ``scripts/layer_rc.sh regen_top`` against the values fitted on route-7: Metal2 C -1.3%,
  Metal3 +2.5%, Metal4 -1.1%, Metal5 -9.5% (fails), R and vias within 0.3%.
- ``scripts/stage_margins.py regen_top``: fails; placement +0.381 ns after its margin (0.322 ns
  above sign-off), tree -0.277 ns and global route -0.246 ns (0.336 and 0.305 ns under).
- ``scripts/ir_budget.py``: passes; VDD 0.404% and VSS 0.414% over both levels against 3%.
- ``scripts/idle_power.sh final``: passes; idle standard-cell power 8.88% of full load.

What was not run
----------------

No release run from a fresh clone was made, the views were not written again, and the top's
stage margins and layer RC were not set again from this run. The partition was not run.
CI (``make ci`` through ``.ci/run`` with an empty ``HOME``) passes from a clean clone of
``6780aaa``; the later commits change the top's sign-off configuration back to ``b2a529c``'s,
the records, ``signoff/pending`` and the README.
