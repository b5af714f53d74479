Top to GDS with a shortened detailed route
==========================================

The top's stages from global route on were run one after another outside make, with the stage
scripts of commit ``cebec96`` at 14 threads, the partition views of route-5 and the global-route
database of route-5. The sign-off command then ran on the top in both modes at every corner
(``signoff run signoff/regen_top.toml -j 14``). The partition is route-5's.

Trial: fewer TopMetal1 tracks over the SRAMs (failed)
-----------------------------------------------------

Route-5's detailed route of the top ran 64 iterations in 2.6 hours at 13 threads and left 11
violations, all over the path table SRAM (x 2516 to 2600 um, y 1528 to 1622 um). The nets there
join ``u_ctrl`` cells placed on both sides of the macro, in the pair channel below it and above
it, so every one of them crosses the macro on TopMetal1 and drops a via stack at each edge. A
global route from the route-5 clock tree with a region adjustment of 0.5 on TopMetal1 over every
spine SRAM ran all 50 congestion iterations and stopped with congestion (GRT-0116) in 12 cells at
the west end of the tables, at x 2145 to 2196 um, where the crossings it pushed off the macros
met the channel's mouth. The change was dropped.

Detailed route, stopped at 14 iterations
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - detailed route, iterations 0 to 13
     - 37,670 violations to 45 in 46 minutes
   * - antenna check
     - 65 nets (74 pins) over the ratio
   * - one antenna round, reroute to 14 iterations
     - 95 violations, 83 of them over the path table and 10 at the east end of the symbol buffers
   * - extraction, no ECO round, fill, GDS
     - 2.2 minutes in all

Sign-off
--------

Pass: lock, design, size, bench, coverage, mutants, and the checks that route-5 left open for want
of a layout: placement, grid, crossings, parasitics, corners, equivalence, exceptions,
constraints, SDC, gate simulation, power and IR (static drop at the typical corner, average
1.78 mV of 1.2 V).

Open:

- slack: setup -0.589 ns at the slow corner on 5 of 20,789 endpoints in the chip synthesizer's
  lanes; hold -0.024 ns at the fast corner on 4 endpoints. Global route had read +0.129 ns and
  +0.014 ns; no ECO round ran.
- electrical: 125 slew misses at the slow corner, worst ``u_chipsynth/_30214_/B`` at 1.245 ns
  against 1 ns; the tables' ``A_DIN[32]`` at the typical and fast corners.
- clocks: clock slew 322 ps against 150 ps at the typical corner on 53 of 9,924 clock pins.
- routing, lvs, rtl: the router's shorts over the path table and one Metal2 short at
  ``u_chipsynth/enable_gate_77``, whose gated clock it joins to a logic net; the layout netlist
  then differs from the RTL in 926 of 9,888 registers.
- antenna: 7 nets over the ratio of 200, worst 297.
- macros: the partition's LEF differs in its obstructions from the master in the top database,
  which the top took from the early views at the floorplan and kept after the final views were
  read at the clock tree.
- structure: two constant AXI response bits, since listed under ``[[allow]]``.
- drc: 3 Metal5 spacing markers (M5.b) at x 2589 um over the path table; the run took 48
  minutes of DRC.

Other figures of the run: 45,137 timed endpoints, 1,250,100 um2 of cells, power 147.79 mW,
4.31 m of wire.

Idle power
----------

``scripts/idle_power.sh final`` on the route-6 top and route-5 partition netlists with their
parasitics passes: idle standard-cell power is 8.55% of full load, against 15%.

Flat timing across the hierarchy
--------------------------------

``scripts/flat_timing.sh regen_top build`` on the route-6 top and route-5 partition netlists and
their nominal parasitics fails: func setup -0.242 ns at the slow corner; hold -0.077 ns at the
slow corner (``u_issuer/u_drain`` to ``u_ctrl/u_sequencer``, clock arrivals 3.91 ns against
5.20 ns), -0.0014 ns at the typical corner and -0.0235 ns at the fast corner.

Layer RC and stage margins
--------------------------

``scripts/layer_rc.sh regen_top build`` fails: Metal2 capacitance extracts 14.9% and Metal3
6.9% above the flow's values; Metal4 and Metal5 are within 2%. ``scripts/stage_margins.py
regen_top`` fails: placement, tree and global route (+0.083, +0.225 and +0.129 ns after margins)
all read above the sign-off figure of -0.589 ns.

Next
----

The spot over the path table is the cause of the long route, the shorts and the LVS and RTL
misses. The cells on the two sides of the table should be kept on one side, for example by
facing the path table's pins away from the pair channel or by a placement blockage in the
channel's east end, and the top should read the final partition LEF from its floorplan on.
Then the ECO round can come back.
