Runs
====

Each row is one run of the flow that decided something. Stage is the last stage reached. Slack
is at the slow corner with the stage's own clocks (ideal before the clock tree). Hold, overflow
and DRC figures exist only from the stages that produce them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - placement-1a
     - before ``c049152``
     - ``regen_part``
     - detailed placement
     - -0.538
     - -8.967
     - not run
     - not run
     - not run
     -
     - :doc:`placement-1`
   * - placement-1b
     - ``c049152``
     - ``regen_part``
     - detailed placement
     - +0.148
     - 0
     - not run
     - not run
     - not run
     - 157,635 (synthesis)
     - :doc:`placement-1`
   * - placement-1b
     - ``c049152``
     - ``regen_top``
     - detailed placement
     - +0.902
     - 0
     - not run
     - not run
     - not run
     - 1,000,043 (synthesis)
     - :doc:`placement-1`
   * - placement-2
     - ``eb35c0f``
     - ``regen_part``
     - detailed placement
     - +0.872
     - 0
     - not run
     - not run
     - not run
     - 153,539 (synthesis)
     - :doc:`placement-2`
   * - placement-2
     - ``eb35c0f``
     - ``regen_top``
     - detailed placement
     - +1.135
     - 0
     - not run
     - not run
     - not run
     - 787,562 (synthesis)
     - :doc:`placement-2`
   * - route-1
     - ``6ab4819``
     - ``regen_part``
     - sign-off on the routed database
     - +0.082
     - 0
     - +0.036
     - 0
     - 0
     - 204,499 (placed)
     - :doc:`route-1`
   * - route-2
     - ``6ab4819`` with a trial change, reverted
     - ``regen_part``
     - sign-off on the routed database
     - +0.023
     - 0
     - +0.045
     - 0
     - 0
     -
     - :doc:`route-2`
   * - route-3a
     - ``3ae921a`` without the capacitance calibration
     - ``regen_part``
     - sign-off timing checks only
     - -0.037
     - -0.037
     - +0.044
     - 0
     - not run
     - -
     - :doc:`route-3`
   * - route-3
     - ``3ae921a``
     - ``regen_part``
     - sign-off on the routed database
     - +0.222
     - 0
     - +0.073
     - 0
     - 0
     - 207,633 (placed)
     - :doc:`route-3`
   * - route-4
     - ``8c5623d``
     - ``regen_part``
     - sign-off on the routed database
     - +0.198
     - 0
     - +0.041
     - 0
     - 0
     - 207,654 (placed)
     - :doc:`route-3`
   * - top-1
     - up to ``f12a3a4``
     - ``regen_top``
     - clock tree trials; global route stopped
     - +0.160 (tree)
     - 0
     - +0.045 (tree)
     - 667 (probe)
     - not run
     - -
     - :doc:`top-1`
   * - route-5
     - ``afd7fb2``
     - ``regen_part``
     - sign-off on the routed database
     - +0.222
     - 0
     - +0.033
     - 0
     - 0
     - 207,678 (placed)
     - :doc:`route-5`
   * - route-5
     - ``afd7fb2``, stages outside make
     - ``regen_top``
     - global route
     - +0.129 (estimate)
     - 0
     - +0.014 (estimate)
     - 0
     - not run
     - -
     - :doc:`route-5`
   * - route-6 (trial)
     - ``cebec96``
     - ``regen_top``
     - global route with TopMetal1 at 0.5 over the SRAMs
     - not run
     - not run
     - not run
     - congestion in 12 cells
     - not run
     -
     - :doc:`route-6`
   * - route-6
     - ``cebec96``
     - ``regen_top``
     - sign-off, no ECO round
     - -0.589
     - -1.478
     - -0.024 (fast)
     - none
     - 95 router markers, 14 shorts at sign-off
     -
     - :doc:`route-6`
   * - route-7
     - ``0297bac``, make
     - ``regen_part``
     - sign-off, SIGNOFF PASS
     - +0.247
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - 210,358 (placed)
     - :doc:`route-7`
   * - route-7
     - ``0297bac``, make
     - ``regen_top``
     - global route
     - +0.110 (estimate)
     - 0
     - +0.058 (estimate)
     - 0
     - not run
     - -
     - :doc:`route-7`
   * - route-7
     - ``0297bac``, make
     - ``regen_top``
     - sign-off, one ECO round
     - -0.145
     - -0.429
     - -0.003 (fast)
     - 0
     - 0 router markers, DRC not ended
     -
     - :doc:`route-7`
   * - route-8
     - ``8d1299f``, make
     - ``regen_part``
     - sign-off, SIGNOFF PASS with ``--record``
     - +0.511
     - 0
     - +0.040 (fast)
     - 0
     - 0
     - 211,365 (placed)
     - :doc:`route-8`
   * - route-8
     - ``95e7036``, make
     - ``regen_top``
     - global route
     - -0.138 (estimate)
     - -0.264
     - +0.043 (estimate)
     - 0
     - not run
     - -
     - :doc:`route-8`
   * - route-8
     - ``95e7036``, make
     - ``regen_top``
     - detailed route, fifth iteration
     -
     -
     -
     -
     - 6,293 router markers
     -
     - :doc:`route-8`
   * - route-8 (rerun)
     - ``f7013d8``, scratch
     - ``regen_top``
     - detailed route, second iteration, route-8's global route
     -
     -
     -
     -
     - 23,921 router markers, 38.5% in the east SRAM channel
     -
     - :doc:`route-9`
   * - route-9
     - ``97205a0``, make
     - ``regen_top``
     - global route, stopped by GRT-0183 in the third repair round
     - -3.418 (first route)
     - -115.713
     - -0.168 (first route)
     - 0
     - not run
     -
     - :doc:`route-9`
   * - route-10
     - ``b2a529c``, make
     - ``regen_top``
     - global route
     - +0.104
     - 0
     - +0.038
     - 0
     - not run
     -
     - :doc:`route-10`
   * - route-10
     - ``b2a529c``, make
     - ``regen_top``
     - detailed route, ninth iteration and two antenna rounds
     -
     -
     -
     -
     - 0 router markers, 0 antenna nets
     -
     - :doc:`route-10`
   * - route-10
     - ``b2a529c``, make
     - ``regen_top``
     - sign-off
     - +0.059
     - 0
     - +0.016
     - 0
     - clean
     - 1,323,975
     - :doc:`route-10`
   * - route-11
     - ``682b14d``, make
     - ``regen_part``
     - sign-off (route-8 rebuilt on an empty folder, the same to the byte)
     - +0.511
     - 0
     - +0.040
     - 0
     - clean
     - 211,365
     - :doc:`route-11`
   * - route-11
     - ``91c6895`` to placement, ``682b14d`` from the tree, make
     - ``regen_top``
     - detailed placement
     - +0.769
     - 0
     - not run
     - not run
     - not run
     -
     - :doc:`route-11`
   * - route-11
     - ``682b14d``, make
     - ``regen_top``
     - clock tree
     - +0.099
     - 0
     - +0.047
     - not run
     - not run
     -
     - :doc:`route-11`
   * - route-11
     - ``682b14d``, make
     - ``regen_top``
     - global route, after repair
     - +0.113
     - 0
     - +0.057
     - 0
     - not run
     -
     - :doc:`route-11`
   * - route-11
     - ``682b14d``, make
     - ``regen_top``
     - detailed route, 51st iteration, still running
     -
     -
     -
     -
     - 2 router markers
     -
     - :doc:`route-11`
   * - route-12a
     - ``5a921f5``, make
     - ``regen_top``
     - clock tree
     - +0.082
     - 0
     - +0.050
     - not run
     - not run
     -
     - :doc:`route-12`
   * - route-12a
     - ``5a921f5``, make
     - ``regen_top``
     - global route, after repair
     - +0.057
     - 0
     - +0.051
     - 0
     - not run
     -
     - :doc:`route-12`
   * - route-12a
     - ``5a921f5``, make
     - ``regen_top``
     - detailed route, stopped in the 6th iteration
     -
     -
     -
     -
     - 1,649 router markers
     -
     - :doc:`route-12`
   * - route-12
     - ``5a921f5``, stage scripts at 3 threads
     - ``regen_top``
     - detailed placement
     - +1.235
     - 0
     - not run
     - not run
     - not run
     -
     - :doc:`route-12`
   * - route-12
     - ``5a921f5``, stage scripts at 3 threads
     - ``regen_top``
     - clock tree
     - +0.150
     - 0
     - +0.044
     - not run
     - not run
     -
     - :doc:`route-12`
   * - route-12
     - ``5a921f5``, stage scripts at 3 threads
     - ``regen_top``
     - global route, after repair
     - +0.100
     - 0
     - +0.045
     - 0
     - not run
     -
     - :doc:`route-12`
   * - route-12
     - ``d32d765``, make
     - ``regen_top``
     - detailed route: first routing clean after 32 iterations; the routing after 138 antenna diodes stopped in its 43rd
     -
     -
     -
     -
     - 2 router markers
     -
     - :doc:`route-12`
   * - route-14
     - ``aeaf69a``, make
     - ``regen_top``
     - global route, after repair (clock trunk nets on Metal3 to TopMetal1)
     - +0.115
     - 0
     - +0.055
     - 0
     - not run
     -
     - :doc:`route-14`
   * - route-14
     - ``aeaf69a``, make
     - ``regen_top``
     - detailed route: no marker after the first routing's 9th iteration and after each of three antenna rounds (248 diodes), 56 minutes at 12 threads
     - +0.053 (extracted)
     - 0
     - -0.002 (extracted)
     -
     - 0 router markers
     -
     - :doc:`route-14`
   * - route-14
     - ``876dc4f``, make
     - ``regen_top``
     - ECO, after its first round: rerouted nets detoured
     - -2.651 (extracted)
     - -51.435
     - -0.046 (extracted)
     -
     - 0 router markers after the round
     -
     - :doc:`route-14`
   * - route-15
     - ``f637db0``, make
     - ``regen_top``
     - ECO, after its first round: the router takes the changed nets' wires off; no detour over 400 um
     - +0.203 (extracted)
     - 0
     - +0.031 (extracted)
     -
     - 0 router markers after the round
     -
     - :doc:`route-15`
   * - route-15
     - ``f637db0``, make
     - ``regen_top``
     - sign-off of the final database (ECO of two rounds, 2 hours at 12 threads): SIGNOFF FAIL on electrical (27 slew pins, 1 capacitance) and on the stale ``regen_top:rtl`` row; clocks open (port skew 0.506 ns)
     - +0.040
     - 0
     - +0.058 (fast)
     -
     - 0
     -
     - :doc:`route-15`
   * - route-15
     - ``7f10c08``, make
     - ``regen_top``
     - sign-off after the sizing stage (5 drivers sized up, 26 nets routed again): SIGNOFF OPEN; open: one SRAM pin's slew (0.602 against 0.595 ns), port skew 0.507 ns, record
     - +0.041
     - 0
     - +0.060 (fast)
     -
     - 0
     -
     - :doc:`route-15`
   * - route-16
     - ``1883fab``, make
     - ``regen_part``
     - sign-off of route-11's partition with its dateless GDS: SIGNOFF PASS
     - +0.511
     - 0
     - +0.040 (fast)
     -
     - 0
     -
     - :doc:`route-16`
   * - route-16
     - ``1883fab``, make
     - ``regen_top``
     - sign-off after the sizing stage's macro-pin and port-register steps (5 macro drivers sized up, 1 port buffer taken out, 58 nets routed again): SIGNOFF PASS
     - +0.057
     - 0
     - +0.056 (fast)
     -
     - 0
     -
     - :doc:`route-16`
   * - release-1.0
     - ``d2107a6``, fresh clone, make
     - ``regen_part``
     - sign-off of the clean build, every database the same to the byte as route-16's: SIGNOFF PASS, and SIGNOFF PASS with ``--release``; views pass ``check_views.py``
     - +0.511
     - 0
     - +0.040 (fast)
     -
     - 0
     -
     - :doc:`release-1.0`
   * - release-1.0
     - ``d2107a6``, fresh clone, make
     - ``regen_top``
     - detailed route of the clean top, 9 iterations and three antenna rounds, each to 0 markers; the ECO stage's two rounds (4.6 hours at 12 threads, run again from its start in a second session) and the sizing stage, which reads the nominal extraction of the ECO database
     - +0.250 (extracted, nominal)
     - 0
     - +0.056 (extracted, nominal)
     - 0 at global route
     - 0 router markers
     -
     - :doc:`release-1.0`
   * - release-1.0
     - ``d2107a6``, fresh clone, make
     - ``regen_top``
     - ``signoff run --release -j 8`` on the final databases: SIGNOFF FAIL, slack (one endpoint) and record (route-16's excepted-endpoint row); 29 checks passed, DRC and LVS clean; flat timing fails hold at one SRAM data pin; a strict antenna probe marks two partition inputs over 220
     - -0.0006
     - -0.0006
     - +0.003 (fast)
     -
     - 0
     -
     - :doc:`release-1.0`
   * - route-17
     - ``a4e291e`` to ``8bb9bfa``, fresh clone, make
     - ``regen_part``
     - clean build on another machine, every database the same to the byte as route-16's; ``make -j2 signoff``: SIGNOFF PASS, and SIGNOFF PASS with ``--release``; views pass ``check_views.py``
     - +0.511
     - 0
     - +0.040 (fast)
     -
     - 0
     - 211,365
     - :doc:`route-17`
   * - route-17
     - ``d2f9245``, make
     - ``regen_top``
     - detailed route of the changed control unit's top, 0 markers; ECO (two rounds, 54 minutes at 12 threads) and the sizing stage with its repair at the scaled corners
     - +0.365 (extracted, nominal), +0.120 (scaled corners)
     - 0
     - +0.060 (extracted)
     - 0 at global route
     - 0 router markers
     -
     - :doc:`route-17`
   * - route-17
     - ``fdb30bb``, make
     - ``regen_top``
     - sign-off figure checks with ``--record`` on the first final database: electrical fails, 11 pins of one 2.4 mm net at 1.347 ns against 1.0 ns; setup and hold pass
     - +0.297
     - 0
     - +0.068 (fast)
     -
     - not run
     - 1,327,359
     - :doc:`route-17`
   * - route-17
     - ``8bb9bfa``, make
     - ``regen_top``
     - sizing stage again with the corner slew step (``2602e14``), final stage, ``make -j2 signoff``: SIGNOFF PASS (31 checks), DRC and LVS clean; flat timing passes; the strict antenna probe marks three partition inputs over 220
     - +0.285
     - 0
     - +0.068 (fast)
     -
     - 0
     - 1,327,373
     - :doc:`route-17`
