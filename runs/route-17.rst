Route-17: both levels from an empty build, with the changed control unit
========================================================================

Route-17 is the release command run from an empty ``build/`` folder on a machine that held no
earlier database. It began as ``make part-final`` at commit ``a4e291e`` at 22:49 UTC on
25 December 2026 in a fresh clone, while the control unit was being changed. The clone was
moved forward to each later commit before the stages that read it ran, so every stage ran by
make from committed files and the content stamps redid exactly the stages whose inputs changed.
The top's stages ran from commit ``d2f9245`` (the changed control unit), and ``make -j2 signoff``
ran at commit ``fdb30bb``. Threads were the Makefile's: the partition at 8, the top's placement,
tree and global route at 3, its routing on at 12.

This machine is about two and a half times as fast as the one of the release-1.0 run (the
partition's detailed route took 33 minutes here against 76 there, to the same database).

What changed since the release-1.0 run
--------------------------------------

- The control unit (commit ``d2f9245``): a write whose address the slave took before a core
  reset is answered SLVERR wherever its data comes, a high-word write that finds the staging
  register empty after a core reset is answered SLVERR, and no new access reaches the core
  after an AXI reset until the core has finished the one that it took before it. The testbench's
  ``core_reset`` and ``axi_reset`` runs fail on the control unit before this commit and pass on
  it (``doc/verification.rst``).
- The partition's latency and obligation assertions and the drain merge's and re-pairing's
  last-word checks are back in the RTL (commits ``49d148c`` and ``fdb30bb``). The synthesized
  netlists of both levels are the same to the byte with and without them (partition
  ``9fe405c5``, top ``82681d4b``), so make's rerun of both synthesis stages changed nothing
  downstream.
- The partition's abstract gives every input pin the smallest gate area of the production cells
  (commit ``6afa63b``), so that the top's antenna check and repair count the gate behind a
  partition input.
- The sizing stage ends with a timing repair on the nominal extraction with its capacitance
  scaled as the sign-off scales it (commit ``2c380fb``, the fix for release-1.0's setup and
  flat-timing hold misses). This is the first run of the top's sizing stage with it by make.
- ``make signoff`` runs the scan shift simulation and the chain check on both levels' final
  netlists and databases (commit ``6afa63b``).

The partition
-------------

The partition repeats route-16 and the release-1.0 run to the byte on this machine: global
placement ``58e1f71b``, global route ``8c009000``, routed ``bb3b4846``, ECO ``b95b7a5a``, GDS
``a223580c``. Its stages took 33 minutes (detailed route, 1,959 s) and 19 minutes (ECO, 1,153 s),
the rest under a minute each.

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - synthesis
     - 44
     -
     -
     - ``synth.v`` ``82681d4b``
   * - global placement
     - 261
     - +0.130
     -
     -
   * - detailed placement
     - 56
     - +1.200
     -
     - ideal clocks; release-1.0 read +1.152
   * - clock tree
     - 496
     - +0.258
     - +0.043
     - ``clk`` registers at 4.183 ns, ``axi_clk`` registers at 4.149 ns (slow, flow's estimate)
   * - global route
     - 191
     - +0.142
     - +0.058
     - no overflow; 681 diodes at partition pins; 217 antenna misses at first, which the
       abstract's gate areas now show, repaired with 24 diodes to none
   * - detailed route
     - 2,568
     -
     -
     - 0 markers, two antenna rounds (213 and 11 diodes)
   * - ECO
     - 3,259
     - +0.303 before, +0.365 after
     - -0.024 before, +0.060 after
     - round 1 on the routed extraction: 7 slew misses, 59 drivers, 317 cells, 2,004 nets
       routed again; round 2: -0.394 ns with 69 slew misses behind round 1's new buffers and
       diodes, 16 drivers, 37 cells, 345 nets
   * - sizing
     - 1,361
     - +0.365 nominal, +0.120 at the scaled corners
     - +0.060
     - 6 slew drivers and 6 SRAM input drivers sized up, one driver sized up for its slew at the
       corners; the repair at the scaled corners added 216 cells, and 1,740 nets were routed
       again to 0 markers
   * - final
     - 132
     -
     -
     - merged GDS, ``final.spef``

Round 1 of the ECO read +0.303 ns on the routed extraction, and the nets that its own repair
buffered came out of routing with slews up to 2.25 ns (buffers named ``fanout30351`` to
``fanout30364`` driving antenna diodes and lane registers), so round 2 started from -0.394 ns.
Its repair closed that, and the sizing stage read +0.365 ns on the ECO's extraction.

The first sign-off try: a slew miss that the sizing stage left
---------------------------------------------------------------

The first pass of the sizing stage (1,632 s) and the final stage gave a top
that the sign-off command, run on the figure checks alone (``--only`` bench, size, slack,
electrical, power, routing and the constraint checks, 8 minutes), failed in ``electrical`` and
nowhere else of what it ran (setup +0.297 ns, hold +0.068 ns):

::

  FAIL  electrical   15 of 19 items passed, 320 s
        fail slew/func/slow_1p08V_125C: 11 pins over; worst fanout24882/A 1.347 ns (at most 1), ANTENNA_321/A 1.347 ns (at most 1)

The net ``net30652`` is driven by ``fanout30644`` (``sg13g2_buf_4``), which the ECO's first
round put in at the west edge (x = 46 um), and it runs 2.4 mm across the die (0.483 pF of wire)
to four buffers and six diodes. The sizing stage had read it over the limit on the nominal
extraction (1.09 ns) and at its corners (1.21 ns) and left it, because the ECO's sizing takes a
driver at most to four times its size. An own timing session with the sign-off's slow
extraction put the far pins at 1.11 ns with ``sg13g2_buf_8`` and under 1.0 ns with
``sg13g2_buf_16``, where the buffer before it (``fanout30364``) then read 1.01 ns.

Commit ``2602e14`` adds a step to the sizing stage's repair at the corners: the driver of each
net that still misses a slew limit of the constraints or the Liberty, with the corners'
extraction loaded, takes the largest size of its cell, and the check repeats while a driver
grew. make redid the sizing (1,361 s) and final stages from the ECO database. With both corners
loaded the step sized ``fanout30644`` to ``sg13g2_buf_16`` and left no slew or capacitance miss
at the corners.

Sign-off
--------

``make -j2 signoff`` at commit ``8bb9bfa`` (03:06 to 04:15; the partition's run 7 minutes, the
top's 62, of which the DRC took 3,581 s):

::

  SIGNOFF PASS regen_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  slack        39 of 39 items passed, 177 s
  PASS  electrical   19 of 19 items passed, 173 s
  PASS  lvs          12 of 12 items passed, 1045 s
  PASS  drc          3 of 3 items passed, 3581 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS regen_top: 31 passed; not applicable: frozen, rebuilt, faults

``signoff run signoff/regen_part.toml --release -j 6`` gave ``SIGNOFF PASS regen_part: 30
passed`` as well, and the partition's hand-off views pass ``scripts/check_views.py``.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - route-16
     - route-17
   * - setup slack, slow corner
     - +0.057 ns
     - +0.285 ns
   * - hold slack, fast corner
     - +0.056 ns
     - +0.068 ns
   * - ``clk`` port skew
     - 0.361 ns
     - 0.360 ns
   * - clock slew
     - 113 ps
     - 108 ps
   * - mean clock arrival at the port registers, slow (``clk``, ``axi_clk``)
     - 3.896 ns, 4.433 ns
     - 3.857 ns, 4.082 ns
   * - static IR drop, worst pin
     - 0.262%
     - 0.231%
   * - power, workload
     - 141.9 mW
     - 142.7 mW
   * - cells after synthesis
     - 49,774
     - 49,676
   * - standard-cell area
     - 1,320,720 um2
     - 1,327,373 um2
   * - wire length
     - 4,683,490 um
     - 4,373,100 um
   * - DRC, LVS
     - clean
     - clean

Before this run the top's figures in ``runs/signoff.csv`` were route-16's, and the ``record``
check would have failed on them (the release-1.0 run failed it on its excepted-endpoint count,
3,657 against 3,695). The figure checks were therefore run once on route-17's final top with ``--record``
(``--only`` bench, size, slack, electrical, power, routing and the constraint checks) beside a
first ``make -j2 signoff``. That run also showed that nothing failed under the pending row
``regen_top:slack``, which the command then asks to remove, so its top run would have failed
``slack``. The first make was stopped during the top's run, the renewed file and the row's
removal were committed in ``8bb9bfa``, and ``make -j2 signoff`` was started again on that
commit. The sign-off above is that second make's.

Own checks
----------

``make signoff`` ran the project's own checks after both sign-off runs (``make -k``):

- ``scripts/flat_timing.sh``: both levels pass in both modes at every corner, nominal
  extraction. The top reads setup +0.356 ns at the slow corner and hold +0.100 ns there and
  +0.026 ns at the fast corner (the release-1.0 top failed hold by 0.032 ns at an SRAM data pin).
- ``make scan-final``: the shift simulation passes through both chains of the partition's final
  netlist (577 and 576 flip-flops) and all eight chains of the top's final netlist with the
  partitions' (1,853 flip-flops each, lockup latches on chains 3 and 4). ``make chains-final``
  passes on both final databases. Both were also run by hand on the same databases at 04:00,
  with the same result.
- ``scripts/layer_rc.sh``: the partition fails on Metal2 capacitance (+5.4%), as in every run
  since route-8. The make recipe stops at that failure, so the top's reading was taken by hand
  with the same script: Metal2 +2.3%, Metal3 +3.4%, Metal4 -3.8%, Metal5 -10.8% (fails), R
  within 0.2%.
- ``scripts/stage_margins.py``: the partition passes (0.224, 0.284 and 0.251 ns under
  +0.511 ns); the top fails at placement and global route, 0.415 and 0.353 ns under its
  +0.285 ns sign-off (the tree passes at 0.267 ns).

::

  stage     slack_ns margin_ns   less_ns   signoff   gap_ns  verdict
  placed      +1.200     1.330    -0.130    +0.285    0.415  FAIL, more than 0.3 ns below sign-off
  cts         +0.258     0.240    +0.018    +0.285    0.267  pass
  grt         +0.142     0.210    -0.068    +0.285    0.353  FAIL, more than 0.3 ns below sign-off

- ``scripts/idle_power.sh final``: idle standard-cell power is 8.68% of full load (limit 15%).
- ``scripts/ir_budget.py``: the worst drops sum to 0.310% (VDD) and 0.322% (VSS) over both
  levels (the top 0.230% and 0.231%, the partition 0.080% and 0.092%), against 3%.
- ``scripts/xcheck.sh`` (four-state reset check) and the partition's floorplan check pass.

``make -j2 signoff`` therefore ends with an error from ``layer-rc`` and ``stage-margins`` alone
(04:39), both listed in ``signoff/pending``.

The stricter antenna probe
--------------------------

The stricter copy of the kit's antenna deck that the sign-off command's notes give (each
layer's ratio counted until a diffusion joins on that layer or below) was run on the final
merged GDS (``klayout -b -r strict.drc``, 1,386 s, 3.8 GB). It marks 12 gates on 12 nets,
against nine nets with a worst ratio of 516.3 in the release-1.0 run:

.. list-table::
   :header-rows: 1

   * - Gate (um)
     - Level
     - Cumulative ratio
     - Metal4 alone
   * - 1691.3, 1924.8
     - ``u_part1``
     - 240.4
     - 99.9
   * - 1344.6, 1905.7
     - ``u_part0``
     - 236.8
     - 97.5
   * - 1707.6, 968.3
     - ``u_part3``
     - 231.0
     - 198.4
   * - eight more
     - partitions
     - 201.9 to 218.7
     - 23.0 to 209.0
   * - 2576.2, 1755.4
     - top
     - 203.5
     - 189.9

Three nets stay over the ratio of 220 that the notes let stand, so ``boundary_antenna`` stays
open. Every marked partition gate lies at a partition's port edge. With the abstract's gate
areas the flow now sees the gate behind each partition input, and its global route found and
repaired 217 misses there, but it still does not count the partition's own wiring behind the
pin, and it judges each layer alone where the deck sums the layers from Metal1 up. A probe on
the first final database, before the second sizing pass, marked four nets over 220 (1,332 s);
the second pass's routing took one of them from 235.9 to 218.7.

What this run does not show
---------------------------

- The top's hand-off views and ``make check-views`` on them were not built, so ``v1.0`` is not
  tagged. The top's sign-off with ``--release`` (``-j 6``, 04:20 to 04:47) gave ``SIGNOFF PASS
  regen_top: 31 passed``.
- The build is not one release command from a single commit: it began at ``a4e291e`` and was
  moved forward while the control unit was being changed. The stages that each later commit
  touched ran again by their content stamps, and both synthesized netlists were compared to
  the byte where only assertions changed.
- The top's stage margins and its Metal5 layer RC miss (``stage_margins``, ``layer_rc``), and
  three partition inputs stay over the stricter antenna probe's 220 (``boundary_antenna``).
