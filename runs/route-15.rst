The ECO's rerouted nets without detours
======================================

Route-15 is ``make top-final`` from commit ``f637db0``, with the fixed tool environment and the
thread counts that the Makefile pins (the partition at 8 threads, the top's ECO and final stage
at 12). It starts from route-14's routed top (``routed.odb`` and its dateless extraction) and
route-11's partition.

Cause of route-14's detours
---------------------------

Route-14's ECO routed the nets that its first round changed with detours of up to 6.2 mm from
the west edge (``runs/route-14.rst``). The cause was read in the global router's source
(OpenROAD, ``src/grt/src/GlobalRouter.cpp``):

- When the incremental route starts on a database with detailed wires, the router builds its
  grid again and counts the wires of every net as blockages (``findNetsObstructions``). That is
  why route-14's experiment read far fewer resources on the routed database than on the
  global-route database.
- At the end of the incremental route the router takes the wire off each net that it marked
  as changed and gives the wire's tracks back to the grid (``updateDirtyNets``, which calls
  ``destroyNetWire`` and ``removeWireUsage``), then routes the nets whose pins moved.
- The ECO stage took the wires off the changed nets itself, between the repairs and the end
  of the incremental route. The router then found no wire to give back, so the old wires of
  all 1,717 changed nets stayed as blockages, exactly where the new routes had to go.
- With those blockages the router's first pass overflowed. Its overflow passes then took up
  the nets that cross the overflowed cells, among them ``axi_clk`` and five root nets of the
  ``clk`` trees, and dropped their non-default rule (GRT-0273), and they sent nets round.

Experiment
----------

The ECO's first round was run on route-14's routed top up to the end of its incremental global
route, in both orders, in two sessions of 6 threads (the stage file of commit ``cb715c8``
with the round stopped after the global route). The repairs were the same in both: 141 slow-net
drivers (107 sized up, 34 buffered), 129 cells added, 1,717 nets changed.

.. list-table::
   :header-rows: 1

   * - Reading after the incremental global route
     - Wires taken off by the stage first (route-14)
     - Wires taken off by the router
   * - Nets the router rerouted
     - 923, then the nets of the overflowed cells
     - 923
   * - Overflow of the first pass
     - yes (overflow passes ran)
     - 0
   * - Clock nets whose rule was dropped (GRT-0273)
     - 6
     - 0
   * - Changed nets' guides, in all
     - 538,371 um
     - 424,698 um (422,964 um before the round)
   * - Changed nets with guides over 100 um longer than before
     - 164, of them 88 nets that existed before
     - 73, all of them new nets that the repairs made (no guides before)
   * - Farthest reach of a changed net's guides beyond its pins' box
     - 1,457 um (``u_ctrl/u_symbols.half0_read_data[3]``); 21 nets over 400 um
     - 151 um; none over 200 um

The same experiment on route-11's partition (4 threads each) changed 330 nets and rerouted 181
in either order, with no overflow; the farthest reach was 255 um in both (nets into the SRAM
pins that go round the macros).

Change
------

.. list-table::
   :header-rows: 1

   * - Change
     - File
     - Commit
   * - The ECO stage no longer takes the wires off the changed nets; the incremental global
       router does, and gives their tracks back. A level may keep the old order
       (``eco_wires_off_first``); the partition does, so that its signed-off layout and the
       top's inputs stay as they are, until its next clean run.
     - ``flow/stages/eco.tcl``, ``flow/regen_part/eco.tcl``
     - ``cb715c8``
   * - After the incremental global route the stage checks every changed net: it fails where a
       changed net still has its old wire, or where a net's guides reach more than 400 um
       (``eco_detour_allowance``) beyond the box of its pins. Each round writes the guides'
       length and reach of every changed net (``eco_round<n>_guides.rpt``).
     - ``flow/stages/eco.tcl``
     - ``f637db0``

The check was first written as a length bound (guides within twice the pins' half perimeter
plus 300 um). It stopped the partition's second round on ``net5401``, a net that the resizer had
merged again after removing the buffer that the first round put in (8 pins, 2,887 um of guides
over a 1,168 um span, all inside its pins' box), so it was changed to the reach in commit
``f637db0``.

The check was seen to fail on bad input, with the stage's own procedure read from the stage file
into a session of its own:

- on the old-order first round of the top: ``flow: 21 changed nets are routed round, such as
  u_chipsynth/g_lane\[2\].u_lane.symbols\[2\]\[50\]``;
- on route-14's routed database with the round's changed nets, which still have their wires:
  ``flow: the global router left the old wires of 1588 changed nets, such as _01_``.

It passes on the router-order first round of the top (``1717 changed nets routed within 400 um
of their pins``) and on the partition's old-order first round (330 nets).

Engineering change
------------------

The top's ECO stage ran for 2 hours (7,185 s at 12 threads, 8.9 GB). Slow corner, nominal
extraction of the routed database (round 1) and of the first round's result (round 2):

.. list-table::
   :header-rows: 1

   * - Reading
     - route-14
     - route-15
   * - Before round 1: setup / hold / slew misses
     - +0.053 / -0.002 ns / 62
     - +0.053 / -0.002 ns / 62 (the same routed database)
   * - Round 1 changes
     - 129 cells added, 1,717 nets changed
     - the same
   * - Round 1 routing, markers after each iteration
     - 14,890 to 0 in 13 iterations
     - 12,615, 5,760, 5,226, 1,255, 644, 164, 78, 27, 27, 0
   * - Round 1 antenna rounds
     - 53, 3 and 1 diodes
     - 45 (23 nets), 3 and 1 diodes; routing clean after each
   * - After round 1: setup / total / hold
     - -2.651 / -51.435 / -0.046 ns
     - +0.203 / 0 / +0.031 ns
   * - After round 1: slew / capacitance misses
     - 181 / 8 (slews up to 6.39 ns)
     - 37 / 1 (slews up to 2.66 ns, on ``u_issuer`` nets)
   * - Round 2 changes
     - 1,034 nets changed
     - 24 slow-net drivers (20 sized up, 4 buffered), 19 cells added, 325 nets changed
   * - Round 2 routing, markers after each iteration
     - 13,668 to 95 in 13 iterations, stopped
     - 6,232, 2,242, 2,056, 820, 299, 79, 68, 67, 67, 0
   * - Round 2 antenna rounds
     - not reached
     - 14 diodes (4 nets), then 1; the antenna check after the second round found none

Every changed net of both rounds passed the new check (1,717 and 325 nets within 400 um of
their pins). The ECO database is ``083cc017``.

Final stage and sign-off
------------------------

The final stage (110 s) wrote ``final.gds`` and the picture below. The sign-off command ran on it
(``signoff run signoff/regen_top.toml``, 11 jobs, 19:25 to 20:28): ``SIGNOFF FAIL regen_top (not
signed off): 27 passed; failed: rtl, electrical; open: clocks, record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, drc, lvs, antenna
     - pass: no router marker, no DRC violation (the DRC took 56 minutes), LVS clean
   * - slack
     - pass: setup +0.040 ns at the slow corner (+2.379 typical, +3.148 fast), hold +0.058 ns at
       the fast corner (+0.086 slow), both modes
   * - rtl
     - the comparison passes; the check fails only because the pending row ``regen_top:rtl``
       has nothing left to hold, so the row is removed. Route-11's fix (channel 0 a constant in
       the RTL) thus has its first routed reading, and it closes the 1,128 registers of route-10.
   * - electrical
     - fail: 27 slew pins over at the slow corner (8 at typical), worst
       ``u_issuer/place23120/A`` 2.257 ns against 1 ns, and one capacitance miss,
       ``wire30613/X`` 355 fF against 300 fF. The pins lie on three nets that the ECO's second
       round made (``wire30613``, a ``sg13g2_buf_1`` driving 1.73 mm to eight pins, and the
       fanout buffers ``fanout30618`` and ``fanout30616``), and one SRAM data pin,
       ``u_ctrl/u_symbols.u_symbol_half1.u_macro/A_DIN[9]``, 0.602 ns against 0.595 ns.
   * - clocks
     - open (pending row ``regen_top:clocks``): clock slew 113 ps passes; the port-register
       skew of ``clk`` at the slow corner is 0.506 ns against 0.5 ns, one register of 118
       (``u_chipsynth/g_lane[0].u_lane.sf_log[4][2]`` at 4.402 ns, mean 3.896 ns). Route-10
       read 1.124 ns with 66 over.
   * - ir, power
     - pass: static drop 0.262% (3.14 mV) at the top; total power 141.9 mW, clock 20.5 mW
   * - record
     - open: ``runs/signoff.csv`` takes a top row only from a passing run

Other figures of the run: 71,437 placed cells at the top, 4,683,577 um of wire, 484,646 vias,
mean ``clk`` arrival of the port registers 3.896 ns at the slow corner.

The project's own scripts on this run:

- ``scripts/flat_timing.sh regen_top build``: passes in both modes at every corner; func slow
  setup +0.298 ns, hold +0.022 ns at fast (nominal parasitics).
- ``scripts/idle_power.sh final``: passes; idle standard-cell power 8.57% of full load.
- ``scripts/ir_budget.py build/signoff``: passes; VDD 0.342% and VSS 0.345% over both levels
  against 3%.
- ``scripts/layer_rc.sh regen_top build`` against the values fitted on route-7: fails; Metal2
  C +6.9%, Metal3 +2.7%, Metal4 +8.2%, Metal5 -12.2%, R within 0.4%. Route-15 is data that the
  fit did not see, so this is the confirmation run for the fitted values, and it misses.
- ``scripts/stage_margins.py regen_top``: fails at placement (+1.235 ns less its 0.970 ns margin
  is +0.265 ns, 0.225 ns above the sign-off +0.040 ns); the tree (+0.020 ns after its margin)
  and the global route (-0.085 ns) pass.

.. image:: route-15-regen_top.png

The routed top of route-15 with the partitions merged in.

Cause of the electrical misses, and the fix
-------------------------------------------

A round of the ECO reads the extraction of the round before, so a buffer that a round puts in
is judged only by the resizer's estimate, which has no parasitics for the nets the round makes
(the session reports ``EST-0027 no estimated parasitics. Using wire load models``). The second
round, the last, put in ``wire30613`` and the two fanout buffers, and no extraction judged them
before sign-off.

The new sizing stage (commit ``7f10c08``) reads the extraction of the ECO's database, sizes up
the drivers of the nets slower than 0.8 ns there with the ECO's own procedure, routes the
changed nets and checks them as the ECO does; the final stage reads its database. Only the top
has a sizing file; the partition's sizing stage copies its ECO database.

An experiment on route-15's ECO database (one such round, 4 threads) read 17 slew misses and one
capacitance miss on the nominal extraction before it, sized up 5 drivers, rerouted 26 nets
(markers 1,690, 1,205, 1,195, 37, 3, 1, 1, 0) with no antenna violation, and read no slew or
capacitance miss after it, with setup +0.299 ns and hold +0.052 ns.

Sizing stage by make
--------------------

The sizing stage ran by make on the top (``make top-sizing``, 670 s at 12 threads) and gave the
experiment's database to the byte (``de4a59be``): on the nominal extraction of the ECO's
database 17 slew and one capacitance miss, 5 drivers sized up, 26 nets routed again (markers
1,690, 1,205, 1,195, 37, 3, 1, 1, 0), no antenna violation, no detour. The partition's sizing
stage copied its ECO database (``b95b7a5a``).

The partition's final stage then ran again (its stage file now reads the sizing stage's
database). It wrote the same ``final.odb``, DEF, netlist and timing views as route-11, and a GDS
that differs from route-11's only in the dates that the stream writer puts in the library and
structure headers (1,936 bytes). The top's tree stage depends on that GDS's content, so make
started the top's tree stage again. It was stopped at once, before it wrote anything; route-11's
GDS and final SPEF were copied back into the partition's build folder, and the top's tree stamp
was set back to its content and time of route-14, so that the top kept its tree, routing and
ECO. This is recorded under ``flow_repeatability`` in ``signoff/pending``; the stream script
will write no time from the next clean run on.

The top's final stage then ran on the sizing stage's database (127 s), and the sign-off command
ran on it again; its result is in the next section.

Sign-off after the sizing stage
-------------------------------

The sign-off command ran on the final database of the sizing stage (13 jobs, 20:43 to 21:47):
``SIGNOFF OPEN regen_top (not signed off): 28 passed; open: clocks, electrical, record``. Every
failing item is on the pending list, and the top is not signed off.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the sizing stage
     - After it
   * - electrical, slow corner
     - 27 slew pins over (worst 2.257 ns), 1 capacitance miss (355 fF)
     - 1 slew pin over: ``u_ctrl/u_symbols.u_symbol_half1.u_macro/A_DIN[9]`` 0.602 ns against
       its 0.595 ns limit; no capacitance miss (open, pending row ``regen_top:electrical``)
   * - electrical, typical corner
     - 8 slew pins over, 1 capacitance miss
     - pass
   * - clocks: port-register skew of ``clk``, slow corner
     - 0.506 ns, 1 of 118 over 0.5 ns
     - 0.507 ns, the same register (open, pending row ``regen_top:clocks``)
   * - rtl
     - fail on the stale pending row
     - pass (the row is removed)
   * - slack, routing, DRC, LVS, antenna, IR
     - pass
     - pass: setup +0.041 ns at the slow corner, hold +0.060 ns at the fast corner, no router
       marker, no DRC violation, LVS clean, static drop 0.262%

The SRAM pin's net, ``u_ctrl/net24108``, runs 665 um from its driver ``u_ctrl/place24108``
(``sg13g2_buf_2``, y 1,287 um) to the pin (y 1,679 um), with a hold delay cell on it. On the
nominal extraction that the sizing stage judges the pin is under its limit; sign-off times the
slow corner with the rules' maximum RC, 12% above it.

The project's own scripts after the sizing stage: ``scripts/flat_timing.sh regen_top build``
passes in both modes at every corner (func slow setup +0.299 ns, hold +0.022 ns at fast);
``scripts/idle_power.sh final`` passes (8.57%); ``scripts/ir_budget.py build/signoff``
passes (0.342% and 0.345%); ``scripts/stage_margins.py regen_top`` fails at placement as before
(0.224 ns above the sign-off +0.041 ns). ``scripts/layer_rc.sh regen_top build`` fails with the
same figures as on the first sign-off's extraction (Metal2 C +6.9%, Metal4 +8.2%, Metal5 -12.2%).

Next
----

- The SRAM pin ``A_DIN[9]``: place its driver at the pin rows, or let the sizing stage hold SRAM
  input pins to a share of their limit on the nominal extraction.
- The ``clk`` port skew (0.507 ns against 0.5 ns, one register): a tighter aim in the tree
  stage's port-register step.
- At the next clean run: the stream script writes no time into the GDS, the partition takes the
  router's own order in its ECO (an experiment in that order read -0.238 ns after its first round
  against -0.193 ns in the old order, so the first round's drop in the partition is not a
  detour), and the sizing stage's copy gets its own file time (make now redoes the copy on every
  call, since the copy keeps the ECO database's time).
- Then the release run from a fresh clone.
