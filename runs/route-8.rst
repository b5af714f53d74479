Lanes re-pipelined, register arrays kept by name, far clock registers buffered
==============================================================================

Route-8 starts from route-7's open items at the top and takes the fixes that route-7's sign-off
reports asked for. Both levels were built by make in the existing ``build/`` from the flow of
the commits named below, the partition at 8 and later 4 threads and the top at 6 (through
placement) and 10 threads. The flow changed while the run went on, so this is not a clean
single-make run. The partition's ECO ran six times: the first stopped because its stage script
was edited while it ran, and the others used the flow of commits ``95e7036`` (without the new
step at the partition), ``95e7036`` with the step, ``c332113``, ``047f15f`` and ``8d1299f``. The
top's clock tree read the partition's timing views of the second. A clean ``make signoff`` at
the last commit would rebuild the top from its clock tree.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in route-7
     - Commit
   * - Each lane keeps the fetch address of every channel in a register, and the request path
       only selects it
     - setup -0.145 ns on ``u_chipsynth`` lane ``run`` to ``fetch_address[34]``, about 30
       levels through the channel choice, the base select and the adder
     - ``a2e3ee1``
   * - The top's synthesis maps register arrays to registers before ``synth``
     - 926 registers of the RTL comparison: Yosys had made the lanes' descriptor arrays into
       memories with widened words, named after the words (``gain[0][8]`` held
       ``gain[1][0]``)
     - ``411b9ee``
   * - Rows are cut 2.5 um clear of every macro edge at the top
     - five NW.b1 markers where row cells' NWell stood 1.05 to 1.79 um from the SRAMs' edge
       wells
     - ``411b9ee``
   * - The clock tree stage buffers every register more than 250 um from its tree buffer
     - 51 clock pins over 150 ps, worst ``u_ctrl/window_start`` at 198 ps on a leaf net 1 mm
       wide
     - ``4e39839``
   * - The top's ECO runs two rounds, to 0.25 ns of setup and 0.06 ns of hold margin
     - the one round to 0.1 ns read -0.145 ns at sign-off, and 0.03 ns of hold read -0.003 ns
     - ``4e39839``
   * - The ECO sizes up, or buffers, the drivers of nets over 0.8 ns on the extraction, with
       held inputs set free, and the partition's ECO puts repeaters on nets over 400 um
     - 19 slew misses at the top (worst 1.311 ns) that ``repair_design`` had left, and in
       this run the partition's test-mode net behind a ``sg13g2_buf_1``
     - ``95e7036``, ``c332113``, ``047f15f``

The RTL change keeps every cycle of the lanes' behaviour. The top's bench, coverage and
mutation checks pass on it (mutants 96.7%, control mutants 90.0%), and the sustained rate is
unchanged (122,880 chip updates in 15,757 cycles, 7.80 a cycle).

Partition
---------

The partition's netlist is the same as route-7's, and its layout differs only through the
fitted layer RC that the flow now reads (commit ``0f9cb56``) and the ECO's new steps. With the
fitted values the ECO's own repairs left 14 nets over the 1 ns slew limit on the extraction,
which ``repair_design`` did not change in either round, and the first sign-off read 12 pins
over (worst ``u_half1/fanout5495/A`` at 1.158 ns, the test-mode net). The second attempt sized
up or buffered the drivers of nets over 0.8 ns, left 9 pins over (1.34 ns) and one net open,
because its buffer was made before the incremental global route began. The third missed the test-mode net again: the
constraints hold that input constant, and round 2's ``repair_design`` split the net for fanout
behind a ``sg13g2_buf_1`` that drove 1.3 mm (1.815 ns at sign-off). The fourth added repeaters
on nets over 400 um, and the incremental global route stopped on congestion (GRT-0232, 290
cells and 1,469 nets). The fifth, with repeaters on nets over 1 mm, signs off.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Notes
   * - placement, ideal clocks
     - +0.277
     -
     -
   * - clock tree
     - +0.007
     - +0.055
     - mean register latency 2.12 ns
   * - global route, before repair
     - -0.181
     - +0.015
     - no overflow
   * - global route, after repair
     - +0.130
     - +0.061
     -
   * - detailed route
     -
     -
     - 5,683 violations after the first iteration, 0 at the end, 63 minutes at 8 threads beside
       the top's placement
   * - ECO round 1, nominal extraction
     - +0.346
     - +0.043
     - 14 slew misses; 28 drivers sized up and 1 buffered, 19 cells added, 330 nets routed again
   * - ECO round 2, nominal extraction
     - -0.193
     - +0.036
     - no slew miss; 4 drivers sized up, 67 nets routed again
   * - sign-off, extracted
     - +0.511
     - +0.040 (fast)
     - no slew or capacitance miss

The sign-off run (``signoff run signoff/regen_part.toml``, 12 minutes) passes every check but
``record``, whose setup slack (+0.511 ns) lies outside 2% of route-7's +0.247 ns. A second run
with ``--record`` writes the partition's rows of ``runs/signoff.csv``. Other figures: 211,365 um2
of cells, 14,366 placed cells, 24.22 mW, 0.72 m of wire, static drop 0.092%, clock latency
2.12 ns and port skew 0.234 ns.

Own scripts on the partition:

- Layer RC, least-squares fit on the routed partition against the values fitted on route-7:
  Metal2 C +5.4% (fails by 0.4%), Metal3 -3.9%, Metal4 -0.2%, Metal5 +4.2%, every R and via
  within 0.7%. With the kit's values route-7 read +9.0%, +9.3%, +16.0% and +7.8%.
- Flat timing of the partition passes in both modes at every corner (setup +0.531 ns at the slow
  corner, hold +0.026 ns at the fast one, nominal parasitics).
- Stage margins fail on the other side now: the ECO's sizing lifts sign-off to +0.511 ns, and
  placement, tree and global route read 0.334, 0.504 and 0.381 ns under it after their margins,
  against the 0.3 ns window.

Top
---

The top was synthesized again for the RTL change and the mapped register arrays, and placed
with the new row cut at 6 threads beside the partition's routing. Its later stages ran at 10
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-7
     - route-8
   * - placement, ideal clocks
     - +0.260 ns, 56,127 cells
     - +0.193 ns, 61,236 cells; the worst path is now ``u_ctrl/acknowledge`` (``clk``) to
       ``u_ctrl/request_data`` (``axi_clk``), and the lanes' fetch path has left the list
   * - clock tree
     - +0.078 ns, hold +0.046 ns, latency 4.45 ns
     - +0.129 ns, hold +0.046 ns, mean ``clk`` register latency 4.82 ns; 932 buffers for far
       registers, 13 minutes
   * - global route, before repair
     - -0.391 ns
     - -1.372 ns (TNS -23.9 ns), hold -0.115 ns
   * - global route, after repair
     - +0.110 ns, hold +0.058 ns, no overflow
     - -0.138 ns (TNS -0.264 ns), hold +0.043 ns, no overflow, 8 minutes
   * - detailed route
     - 33,988 violations after the first iteration, 0 after the eighth stubborn-tile
       iteration, 1.96 hours
     - 54,696 after the first iteration, then 23,921, 23,026, 8,650 and 6,293 after the fifth,
       about 35 minutes an iteration beside the partition's ECO and sign-off and a CI run

Global route's worst paths run from ``u_ctrl/load_slot[0]`` to the lanes' ``next_x``
registers, the descriptor load across the spine. The fitted layer RC gives Metal2 about 20%
more capacitance than the kit's values, so the estimate is now as slow as route-7's extraction
was, and global route repairs it to -0.138 ns instead of reading +0.110 ns. The ECO, with two
rounds to 0.25 ns of margin, is meant to close it.

The router converges far more slowly than in route-7. Its shorts are spread over Metal2 to
Metal5 (1,814, 1,110, 949 and 887 after the fifth iteration), not gathered at one spot, with
9% more cells in the spine than route-7 and 34 mm of TopMetal1 wire against route-7's 868 um.
The cause is not found yet. The top grows from 61,236 cells at placement to 69,317 after the
tree and 70,571 at global route, and 2,990 of those are hold buffers
(``sg13g2_dlygate4sd3_1``, 2,778 of them added at the tree). The far-register buffers clock 777
registers later than their neighbours, and 568 of the tree's hold buffers lie within six cells
ahead of one of those registers, so the buffers that fix the clock slew also cost hold cells in
the spine. Route-7's hold buffer count was not recorded, so the comparison is still open.

What was not run
----------------

When this record was written the top's detailed route was in its sixth iteration, so the top
has no ECO, final database, GDS or sign-off run in route-8, and the top's own scripts (flat
timing across the hierarchy, IR budget, stage margins, layer RC) were not run on it. Because
the partition's views changed after the top's clock tree read them, a later ``make`` rebuilds
the top from its clock tree.

CI (``make ci`` through ``.ci/run`` with an empty ``HOME``) passes from a clean clone of
``f1141ab`` in 19 minutes.
