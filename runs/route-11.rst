Both levels rebuilt on an empty build folder, port registers held together at the top
=====================================================================================

Route-11 builds both levels by make on an empty ``build/`` folder, after the machine that held
route-8's and route-10's databases was replaced. It carries two changes that route-10's sign-off
report asked for: each lane's channel 0 is now a constant in the RTL (the ``rtl`` check), and the
clock tree stage holds the top's port registers within 0.12 ns of their mean (the ``clocks``
check). It is not the release run of the block: it was started by stage targets
(``make part-final THREADS=8``, then ``make top-place THREADS=6`` beside the partition's
routing, then ``make top-final THREADS=12``), and the clock tree stage was changed after the
partition's tree had been built. The partition's tree stage was built again at 8 threads after
that change and came out the same to the byte, so every partition stage stands for the flow of
the commit that the top started from, ``682b14d``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - File
     - Commit
   * - Each lane's channel 0 is the constant 1 (``active = {active_loaded, 1'b1}``). Route-10's
       ``rtl`` check found 1,128 registers differing through ``active[0]``, a register whose
       only loaded value was 1 and which had no reset, so synthesis folded it to 1 while the
       check started the RTL's register at any value. The top's bench, coverage and mutation
       checks pass on the change (mutants 96.7%, workload 122,880 chip updates in 15,757
       cycles).
     - ``rtl/regen_lane.sv``
     - ``91c6895``
   * - After the tree is built, the port registers of ``clk`` and ``axi_clk`` are grouped by
       tree net. A group more than 0.12 ns after the mean is hung through a new
       ``sg13g2_buf_8`` on an earlier net of its own branch (down to its clock gate), and a
       group more than 0.12 ns before it gets buffers in front, in up to two rounds.
     - ``flow/stages/cts.tcl``, ``flow/regen_top/clock.tcl``
     - ``682b14d``
   * - Stage margins: the partition's fitted to route-7 and route-8, the top's set from
       route-10 (script settings only; no stage reads them).
     - ``scripts/stage_margins.toml``
     - ``91c6895``, ``f557f45``

Port registers at the tree
--------------------------

The step was first tried on the placed top with the placed partition's timing views (the
partition's mean latency set to route-8's 2.12 ns), stopped before the tree's timing repair.
Without the step, the 118 port registers of ``clk`` (the sign-off's count) spread over
0.916 ns, first to last, at the slow corner on the placement estimate: the ``win_strobe``
capture ``u_ctrl/u_sequencer.strobe_captured`` at +0.315 ns from their mean, on the free
tree's delay chain (38 delay buffers), the 64 ``sym_data`` registers behind ``u_ctrl``'s store
gate at +0.22 ns, the 34 ``cnc_`` registers behind the drain gate at -0.33 ns and the scan
chain ends in the lanes at down to -0.575 ns. With the step, in the run's own tree stage:

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Before the step
     - After round 1
     - After round 2
   * - ``clk``
     - 118
     - 0.916 ns first to last, mean 5.664 ns
     - 0.367 ns
     - 0.246 ns, mean 5.708 ns
   * - ``axi_clk``
     - 108
     - 0.344 ns (before its 41 balancing buffers)
     - 0.170 ns
     -

After the tree's timing repair and legalization (``cts.odb``, placement estimate, slow
corner) the ``clk`` port registers lie from 5.545 to 5.898 ns around a mean of 5.733 ns, and
``axi_clk``'s from 5.448 to 5.608 ns around 5.509 ns; none is more than 0.5 ns from its
mean. Over both rounds and both clocks, 19 early groups got 31 buffers in front of them and 21
late groups were hung on an earlier net; 11 groups on the store gate's leaves found no earlier
net on their branch in round 1 and stayed 0.14 ns late, within the window once the mean had
moved.

Partition
---------

Every partition stage gave route-8's figures again: global route -0.181 ns first and +0.130 ns
after repair, the ECO's rounds +0.346 and -0.193 ns, and sign-off +0.511 ns. The partition's
tree stage, run again after the tree stage's change, wrote a ``cts.odb`` with the same MD5 sum,
so make kept every later partition stage. Stage times at 8 threads: global placement 34 s, tree
33 s, global route 39 s, detailed route 37 minutes, ECO 21 minutes, final 21 s; the whole
partition took 60 minutes from an empty folder.

``signoff run signoff/regen_part.toml`` on the rebuilt final database: ``SIGNOFF PASS
regen_part: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (DRC 367 s of it),
``record`` included, since the figures match route-8's rows of ``runs/signoff.csv``.

Own scripts on the partition:

- ``scripts/flat_timing.sh regen_part``: passes; func slow setup +0.531 ns (route-8's figure).
- ``scripts/layer_rc.sh regen_part``: fails as in route-8, Metal2 capacitance +5.4% against
  the values fitted on route-7 (the data is route-8's).
- ``scripts/stage_margins.py regen_part``: passes with the new margins, 0.224, 0.284 and
  0.251 ns under sign-off; but the margins were fitted to route-8, which this run repeats, so
  the pass is not a confirmation.

Top
---

Slow corner, the stage's own parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-10
     - route-11
   * - detailed placement
     - +0.881 ns, 61,194 cells (12 threads)
     - +0.769 ns, 61,334 cells (6 threads, beside the partition's routing)
   * - clock tree
     - +0.043 ns, hold +0.046 ns, 3,221 hold buffers, mean ``clk`` register latency 5.046 ns
     - +0.099 ns, hold +0.047 ns, 3,143 hold buffers (3,262 endpoints before repair), mean
       ``clk`` register latency 5.378 ns before repair, ``axi_clk`` 5.396 ns after 41
       balancing buffers, 9.6 minutes
   * - global route, first route
     - -0.444 ns (TNS -1.795 ns), 5,533,077 um; Metal2 56.6%, Metal3 49.1%, Metal4 14.9%,
       Metal5 8.8%
     - -0.589 ns (TNS -2.759 ns), hold -0.107 ns, 6,042,708 um; Metal2 57.9%, Metal3 52.5%,
       Metal4 19.0%, Metal5 10.9%, TopMetal1 2.1%
   * - global route, after repair
     - +0.104 ns, hold +0.038 ns, 6 slew and capacitance misses left
     - +0.113 ns, hold +0.057 ns, no overflow, 8 slew misses left (the outputs of four of the
       lanes' inferred enable gates, up to 1.43 ns against 1.00 ns, into the first buffer of
       their trees), 3.4 minutes

The first route is 9% longer than route-10's. The placement differs (6 threads against 12, and
the lanes' RTL change), and the share of each cause was not separated.

Detailed route
--------------

Markers after each iteration (12 threads):

.. list-table::
   :header-rows: 1

   * - Iterations
     - route-10
     - route-11
   * - 0 to 3
     - 35,862, 11,803, 10,940, 499
     - 43,722, 15,436, 14,520, 2,811
   * - 4 to 7
     - 100, 24, 10, 10
     - 1,583, 758, 399, 320
   * - 8 to 11
     - 0 (converged)
     - 320, 199, 102, 85
   * - 12 to 31
     -
     - 85 to 9, of which the "stubborn tiles" iterations (13, 16, 21, 28) took 7 to 12
       minutes each on about 1.5 of the 12 threads
   * - 32 to 50
     -
     - 9 to 2

At the time of this record the router had reached 2 markers after 51 iterations and about
4.1 hours, and was left running; its antenna rounds, the ECO (76 minutes in route-10) and the
final stage were still to come, and then the sign-off run (about 90 minutes), so no top sign-off
could finish within the session. Where the last markers lie is not known until the router
writes ``route_drc.rpt`` at its end. The first route's extra 0.5 m of wire and Metal3's 52.5%
against 49.1% are the only readings that tell this placement from route-10's; they were not
traced to a cause.

Partition views
---------------

``make build/views/regen_part/manifest.csv VIEWS_RUN=route-11`` wrote the partition's hand-off
views from the signed-off database (13 files, commit ``4f1e4cd``), and
``scripts/check_views.py regen_part --corners slow,fast`` passed: the LEF's 139 signal pins and
its obstructions match the GDS on Metal1 to TopMetal1, the Liberty pins match the netlist at
every corner, and the Liberty arcs of the port paths agree with the block's own timing within
1.9 ps at slow and fast (20 ps allowed). In a parent the view reads hold up to 189.8 ps and
setup up to 213.0 ps optimistic at slow (not judged; the integration notes give the causes).
``make check-views-cases`` saw each of the ten bad-input cases fail as it must.

Clock latency at the tree, experiments
--------------------------------------

Run on route-11's placed top with the placed partition's views, each stopped after the tree and
before its timing repair, without the ``axi_clk`` balancing chain, at 4 threads; mean and 10th
to 90th percentile of the ``clk`` register clock arrivals at the slow corner on the placement
estimate. Nothing here is in the flow yet.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean
     - 10th to 90th percentile
     - Earliest, latest
   * - the flow's (``flow/regen_top/clock.tcl`` of ``682b14d``)
     - 5.398 ns
     - 5.162 to 5.651 ns
     - 3.419, 6.477 ns
   * - the same with ``-balance_levels``
     - 5.398 ns
     - 5.162 to 5.651 ns
     - the same tree
   * - trunk buffers 600 um apart instead of 300 um
     - 5.095 ns
     - 4.888 to 5.390 ns
     - 3.242, 6.038 ns
   * - a ``sg13g2_buf_8`` beside each inferred enable gate
     - 4.217 ns
     - 3.482 to 4.927 ns
     - 2.474, 5.615 ns
   * - each of the 250 inferred enable gates moved to the middle of its registers
     - 4.132 ns
     - 3.739 to 4.587 ns
     - 2.135, 5.705 ns

The clock path of the median register (``u_chipsynth/g_lane[1].u_lane.symbols[2][63]``, 5.28 ns)
shows where the time goes: 1.77 ns to the chip synthesizer's root gate, 0.92 ns down the
gate's tree, ten delay buffers of 0.10 ns each that balance it with deeper branches, then the
inferred enable gate ``u_chipsynth/enable_gate_1`` (``sg13g2_slgcp_1``, the kit's only gate
strength) driving 0.12 pF of wire to the first buffer of its own tree at the middle of its
registers: 0.68 ns and 0.73 ns of slew, and 0.71 ns more down that tree. The same long gate
outputs are the 8 slew misses left after global route (up to 1.43 ns at
``u_chipsynth/enable_gate_116/GCLK``). Moving the gates to their registers takes 1.27 ns off the
mean but widens the spread from 0.49 to 0.85 ns, and its cost on the enable paths was not
judged.

The move was then taken through the whole tree stage (port-register step, ``axi_clk``
balancing and the timing repair, placed partition views) and the global-route stage (the
routed partition's views), beside the same two stages of the flow as it stands:

.. list-table::
   :header-rows: 1

   * - Reading
     - The flow's tree
     - Enable gates moved
   * - mean ``clk`` register latency before repair
     - 5.378 ns
     - 4.106 ns
   * - ``axi_clk`` balancing buffers
     - 41
     - 28
   * - ``clk`` port registers, first to last, after the step
     - 0.246 ns
     - 0.213 ns
   * - tree stage: hold buffers, setup, hold
     - 3,612, +0.099 ns, +0.047 ns
     - 1,707, +0.082 ns, +0.050 ns
   * - first global route: setup, wire
     - -0.589 ns (TNS -2.759 ns), 6,042,708 um (route-11's own stage)
     - -0.932 ns (TNS -7.696 ns), 6,142,104 um
   * - global route after repair: setup, hold, slew misses
     - +0.113 ns, +0.057 ns, 8 (route-11's own stage)
     - +0.070 ns, -0.140 ns, 0

The move halves the hold buffers and clears the slew misses at the gate outputs, but global
route leaves one hold miss that its repair could not fix (``RSZ-0064``): ``u_ctrl/irq_level``
(``clk``) to ``u_ctrl/irq`` (``axi_clk``) at the fast corner, a direct register-to-register
crossing between the two related clocks, with ``clk``'s register clocked at 1.72 ns behind 25
delay buffers at the pin. The stage's repair runs between ``global_route -start_incremental`` and
``-end_incremental``, and in a second try with a hold test added to the rounds' exit it read
-0.141 ns after each of its three rounds; a third try with one more hold repair after the
rounds, again inside an incremental route, left it too. Run alone on the same global-route database after
``estimate_parasitics -global_routing``, ``repair_timing -hold -hold_margin 0.06`` inserted 13
hold buffers and left +0.060 ns, the ``irq`` path at +0.126 ns. Why the stage's rounds do not
fix it was not found, so the move is not in the flow; it stays the lead for the top's clock
latency.

What was not run
----------------

- No top sign-off run on route-11, so the ``rtl`` and ``clocks`` fixes have no layout reading,
  and the top's new stage margins and its layer RC are not judged.
- The port registers' spread on a routed, extracted top was not measured.
- No release run from a fresh clone, no top views, and no ``--release`` sign-off.

CI (``HOME= bash .ci/run`` on a fresh clone of ``02f5aad``) passed in about 18 minutes.
