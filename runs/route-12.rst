Enable gates at their registers, and a new top placement
=========================================================

Route-12 takes the top's clock tree from route-11 (``runs/route-11.rst``) with one change that
route-11's experiments found: each inferred enable gate is moved to the middle of the
registers that it clocks. It keeps route-11's partition (``make part-final`` at 8 threads,
route-8's databases to the byte), whose tree and global-route databases were built again after
the stage files changed and came out the same to the byte.

It was run in two parts:

- route-12a, by make (``make top-grt THREADS=12`` then ``make top-final THREADS=12`` from
  commit ``5a921f5``), on route-11's placed top. Its detailed route repeated route-11's slow
  convergence and was stopped in its sixth iteration.
- route-12, on a new placement of the same floorplan and power grid. The placement, tree and
  global-route stages were run outside make in an experiment folder, by the stage scripts of
  commit ``5a921f5`` at 3 threads with ``-routability_driven`` added to the placer's command
  (commit ``d32d765`` gives that option through ``flow/regen_top/place.tcl``). Their databases
  were then taken into ``build/regen_top`` with the stamps that make writes for them, and
  ``make top-final`` went on from the global-route database.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - File
     - Commit
   * - The tree stage moves each of the top's 250 inferred enable gates (``sg13g2_slgcp_1``)
       to the middle of its registers, as it already did for the three root gates.
     - ``flow/stages/cts.tcl``, ``flow/regen_top/clock.tcl``
     - ``5a921f5``
   * - After its repair rounds, the global-route stage puts a delay cell
       (``sg13g2_dlygate4sd3_1``) in front of each endpoint that still misses hold, where the
       endpoint's setup slack is over 1 ns. On the early-view experiment of route-11 the rounds
       left ``u_ctrl/irq`` at -0.140 ns in each round (RSZ-0064) with 7.07 ns of setup slack,
       and the cell took it to +0.131 ns. Neither run of route-12 needed it.
     - ``flow/stages/global_route.tcl``
     - ``5a921f5``
   * - The Makefile pins each level's thread counts: the partition at 8, the top up to global
       route at 3, the top's routing on at 12.
     - ``Makefile``
     - ``d32d765``
   * - The top's placer runs with ``-routability_driven``.
     - ``flow/stages/global_place.tcl``, ``flow/regen_top/place.tcl``
     - ``d32d765``

Tree and global route
---------------------

Slow corner, placement estimate at the tree, global-route estimate after it.

.. list-table::
   :header-rows: 1

   * - Reading
     - route-11
     - route-12a (route-11's placement)
     - route-12 (new placement)
   * - detailed placement
     - +0.769 ns, HPWL 3.64 m (6 threads)
     - the same
     - +1.235 ns, HPWL 3.49 m (3 threads)
   * - mean ``clk`` register latency at the tree
     - 5.378 ns
     - 4.106 ns
     - 4.068 ns
   * - ``axi_clk`` balancing buffers
     - 41
     - 28
     - 29
   * - ``clk`` port registers, first to last, after the port-register step
     - 0.246 ns
     - 0.213 ns
     - 0.345 ns
   * - tree stage: hold buffers, setup, hold
     - 3,143, +0.099 ns, +0.047 ns
     - 1,660, +0.082 ns, +0.050 ns
     - 3,570, +0.150 ns, +0.044 ns
   * - first global route: setup, wire
     - -0.589 ns, 6,042,708 um
     - -1.029 ns, 6,089,061 um
     - -0.228 ns, 5,886,050 um
   * - Metal2, Metal3 use of their tracks
     - 57.9%, 52.5%
     - 57.9%, 52.4%
     - 56.9%, 51.3%
   * - global route after repair: setup, hold, slew misses
     - +0.113 ns, +0.057 ns, 8
     - +0.057 ns, +0.051 ns, 0
     - +0.100 ns, +0.045 ns, 0

Moving the enable gates takes 1.27 ns off the mean latency on both placements and leaves no
slew miss at global route. On route-11's placement it also halved the tree's hold buffers, but
on route-12's the tree stage found 3,460 hold misses before repair (worst -1.232 ns at a lane's
scan input ``u_chipsynth/g_lane[3].u_lane.pairs_left[5]/SCD``) and added 3,570 buffers. The
scan chains are stitched again on each placement, and why this placement's shift paths meet
more clock skew was not traced.

The routability mode of the placer found the estimated routing demand under its target (the
weighted congestion of the top 0.5 to 5% of tiles 1.007, against 1.01) and inflated no cell, so
route-12's shorter wire comes from the placement at 3 threads, not from the mode.

Detailed route of route-12a
---------------------------

.. list-table::
   :header-rows: 1

   * - Iterations
     - route-10
     - route-11
     - route-12a
   * - 0 to 2
     - 35,862, 11,803, 10,940
     - 43,722, 15,436, 14,520
     - 42,166, 15,491, 14,343
   * - 3 to 5
     - 499, 100, 24
     - 2,811, 1,583, 758
     - 2,991, 2,042, 1,649

Route-12a followed route-11 and was worse from the fourth iteration, so it was stopped in its
sixth (37 minutes in) rather than left for the four hours that route-11 took.

Placement and the environment
-----------------------------

While the new placement was taken into the build folder, the partition's global placement was
run again by make and came out different (``178f9f01`` against ``58e1f71b``), with the same
script, inputs and 8 threads. Direct runs then showed the cause: the result depends on the size
of the process environment. Three runs that differed only in an unused variable ``FOO`` of 1,
8 and 17 characters gave ``58e1f71b``, ``58e1f71b`` and ``178f9f01``; ``make`` with and without
``THREADS=8`` on its command line gave the two results too. The initial placement's
conjugate-gradient residuals are the same in both, and the wire lengths differ from its second
iteration. A stage therefore repeats to the byte only with the same thread count and the same
environment; a checkout at another path is likely to change it too (not tested), so a run from
a fresh clone is a new run of the flow, to be recorded on its own. The partition's databases were rebuilt from ``58e1f71b``
by ``make part-place THREADS=8`` and are route-11's again.

Detailed route of route-12
--------------------------

``make top-final`` from the global-route database, 12 threads. Markers after each iteration of
the first routing:

.. list-table::
   :header-rows: 1

   * - Iterations
     - route-10
     - route-12
   * - 0 to 2
     - 35,862, 11,803, 10,940
     - 38,339, 12,698, 11,896
   * - 3 to 6
     - 499, 100, 24, 10
     - 1,031, 363, 169, 75
   * - 7 to 13
     - 10, 0 (converged in the ninth)
     - 64, 64, 9, 9, 3, 3, 3
   * - 14 to 32
     -
     - 3 to 2, then none after the 32nd

The first routing converged after 32 iterations and 66 minutes, where route-11's had 2 markers
left after 51 iterations and 4.1 hours. From the tenth iteration on, only the few tiles with
markers were worked, at about a minute an iteration.

The antenna check after it found 86 pin violations on 80 nets and put in 138 diodes (the
global-route stage, at its 10% ratio margin, had left none: 301 nets, then 52 after its
jumpers, 57 diodes, 0). The routing after the diodes read 3,848, 631, 476, 66 and 15 markers
after its first five iterations, 4 from the tenth and 2 from the 19th, and was still at 2 in its
43rd iteration, where one tile had kept one thread busy for over ten minutes; it was stopped
there, 2 hours into the stage, without a marker report. So the top has a clean first routing
but no routed database: the stage saves only after its antenna rounds.

Putting the diodes in before the router starts was tried first: the global-route stage
repaired the top's antennas with a 30% ratio margin instead of 10% (commit ``60220ce``). The
stage found the same 301 nets, put in the same 57 diodes, and wrote a database identical to the
byte to route-12's, so the nets that the detailed route takes over the limit are not near it in
the global route, and the change was taken out again (commit ``23e60dc``).

The detailed-route stage now routes the nets of the last markers again instead (commit
``23e60dc``): where markers remain after a routing's iterations, it takes the wires off the
signal nets that they touch and routes them again from their guides, up to three times, before
its guard fails the stage, and each routing after new antenna diodes has 20 iterations before
that step. The partition's routing converges well within both limits, so its routed database
should not change; route-13 checks that and routes the top again from route-12's global-route
database.

The Makefile now starts every tool run of the flow in a fixed environment (``env -i`` with
``PATH``, ``HOME``, ``LANG`` and ``PDK_ROOT``). Two runs of the partition's global placement in
it, from shells whose own environments differed by a 36-character variable, both gave
``58e1f71b``. Every database of route-12 and before was made without it.

Route-13, started
-----------------

``make top-final THREADS=8`` from commit ``23e60dc`` (the run was started
before the fixed tool environment was committed). The partition's detailed-route stage ran again
for the new stage file at 8 threads and wrote ``routed.odb`` identical to the byte to route-11's
(``bb3b4846``). Its extraction was then redone because the database file was new, and the
extraction's SPEF carries the date in its header, so its content stamp changed and the
partition's ECO ran again (21 minutes); the ECO and final databases came out identical too
(``b95b7a5a``, GDS ``914499be``), so the top's tree stage was kept. The dated SPEF header making
a stage run again is a weakness of the stamps, not yet fixed. The top's global route gave
route-12's database again, and its detailed route repeated route-12's first iterations marker
for marker (38,339, 12,698, 11,896, 1,031). Its result is recorded in the next commit that
follows this run.

Route-13's first routing converged as route-12's did (no marker after its 32nd iteration). Its
antenna check found the same 80 nets and put in the same 138 diodes, and the routing after them
had 2 Metal2 spacing markers left after its 20 iterations, both between
``clknet_0_clock_root_buffer_172_out`` (a root net of the tree, which carries the tree's
non-default rule) and ``u_chipsynth/net21146``, at x 105.7 um, y 1,415 um near the west edge.
The stage then took the wires off those two nets and routed them again: the first pass ended with
4 markers on the same two nets, and the second was at 6 markers after its sixth iteration when
this was written (10:00, about 2 hours into the stage). So routing the marker nets again from
their guides has not cleared this pair so far. The next step is to find why the root net and
the signal net meet at that spot (the non-default rule's spacing beside a cell pin is the first
suspect) rather than to route them again. The stage was left running; its guard fails it if
markers remain after the third pass.
