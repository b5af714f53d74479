Release 1.0 run: both levels from a fresh clone of commit ``d2107a6``
=====================================================================

The release run is the README's release command on a fresh clone of commit ``d2107a6`` with an
empty ``build/`` folder, on a machine that had none of the earlier runs' databases:

::

  make -j2 signoff; make views; make check-views

started at 03:09:15 UTC on 25 December 2026. Every stage ran by make at the thread counts that
the Makefile pins (the partition at 8, the top's placement, tree and global route at 3, its
routing on at 12).

Result so far: ``SIGNOFF PASS regen_part`` from the clean build, twice, and ``SIGNOFF PASS`` with
``--release``; the partition's hand-off views pass their checks. The top was routed to 0 markers,
and its ECO, sizing and final stages ran by make in a second session on the same machine (see
below). The top's sign-off in its release form fails ``slack`` by 0.6 ps on one of 21,366 endpoints
(setup, func mode, slow corner), so commit ``d2107a6`` does not sign off the top; the release
is not made and ``v1.0`` is not tagged. The top's sign-off by ``make signoff``, the own checks
that read it and the top's views had not run when this record was last written.

Two levels in one make
----------------------

The Makefile holds ``.NOTPARALLEL:``, so ``make -j2`` runs every target in order, and the top's
stages would have waited for the partition's sign-off. At 03:21 a second ``make top-place`` was
started in the same build folder while the first make was on the partition's detailed route,
and a guard script stood ready to stop the first make (``SIGSTOP``, its running child left to
finish) should it reach its first top stage before the second make ended. The second make ended
at 03:34:55, while the first was still on the partition, so the guard had nothing to do, and the
first make later found the top's placement stages up to date by their content stamps. The top's
placement therefore ran beside the partition's routing, as the plan asks, by two makes and not
by ``make -j2``. The Makefile's comment no longer says otherwise (commit ``410b51e``).

The second session
------------------

The first session ended at about 09:00 with the top's ECO stage in its first round; the ECO
database was not written, so make redid that stage from its beginning. At 09:05 the same
command was started again in the same clone and build folder. ``signoff-part`` is a phony
target, so the partition's sign-off ran again first (09:05 to 09:23) and gave ``SIGNOFF PASS
regen_part: 30 passed`` with the same figures (setup +0.511 ns, hold +0.040 ns, ``record`` 20 of
20). At 09:06 the first make was held (``SIGSTOP`` on the make process alone, its sign-off child
left to run) and a second ``make top-final`` took the top's ECO, sizing and final stages beside
the partition's sign-off; the content stamps found every earlier stage up to date. The ECO's first
round read the same figures as in the first session (-0.559 ns, hold -0.014 ns, 103 slew misses,
96 drivers, 131 cells, 1,717 nets), so the stage repeated on this machine up to the point where it
had been cut off.

The top's ECO took 16,672 s (4.6 hours) at 12 threads here, against 7,185 s for route-15's on
the faster machine: each of its two rounds routes the whole top again, with three antenna rounds
in the first (20, 1 and 0 nets) and three in the second (11, 1 and 0). The partition's DRC in its
sign-off took 997 s here against 367 s in route-11, so the top's sign-off, whose DRC took 3,704 s
in route-16, is expected to take about three hours on this machine, which did not fit the rest of
the session. The first make was therefore not continued to ``signoff-top``; it was stopped, and a
later session continues the release command from that target, the stages being up to date.

Repeats of earlier runs
-----------------------

The partition repeats route-16's databases to the byte, as the fresh-clone check of route-16
found: global placement ``58e1f71b``, global route ``8c009000``, routed ``bb3b4846``. The top's
synthesis, floorplan and scan stage repeat that check's clean top (scan ``11b7ff09``), not
route-16's top, whose placement was made before the fixed tool environment (``runs/route-16.rst``).
The top's placement reads +1.152 ns with ideal clocks, as the check's did.

The partition
-------------

``make -j2 signoff`` built the partition from synthesis to its final stage and timing views,
then ran ``signoff run signoff/regen_part.toml --out build/signoff/regen_part`` (05:12 to 05:29):

::

  PASS  drc          3 of 3 items passed, 997 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS regen_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check compares the run's 20 main figures with route-8's rows of
``runs/signoff.csv`` and passes: setup +0.511 ns (slow), hold +0.040 ns (fast), power 24.22 mW,
cell area 211,365 um2, wire 720,769 um, 14,366 placed cells. The partition's ECO read the
same rounds as route-8's (+0.346 ns with 14 slew misses, then -0.193 ns), the ECO database is
``b95b7a5a`` and the GDS ``a223580c``, both as route-16's.

``signoff run signoff/regen_part.toml --release --out build/release/regen_part`` (05:29 to
05:36, beside the top's tree stage) gave ``SIGNOFF PASS regen_part: 30 passed; not applicable:
frozen, rebuilt, levels, faults``. In its release form the DRC (419 s) leaves out the kit's extra
rules and the density check, as the command's notes say for a release of over 10,000 cells.

The partition's hand-off views were written by ``make build/views/regen_part/manifest.csv`` (a
make of its own while the first was on the top's tree, on targets that the first make had
finished with) and checked by ``scripts/check_views.py regen_part --views build/views --corners
slow,fast``: every check passed (largest Liberty arc difference against the block's own timing:
+1.9 ps clock-to-output, within the 20 ps tolerance). The same make ran the partition's sizing
copy again, whose database is the ECO's by content.

Own checks of the partition on the release databases, run from the clone beside the top's
stages (the ``make signoff`` own checks run them again at the end):

- ``scripts/flat_timing.sh regen_part build``: passes in both modes at every corner; func slow
  setup +0.531 ns, func fast hold +0.026 ns.
- ``scripts/layer_rc.sh regen_part build``: fails, Metal2 capacitance +5.4% (the ``layer_rc``
  row; the routing is route-8's).
- ``scripts/stage_margins.py regen_part``: passes (the same stage figures as route-8's, so not a
  confirmation).

A test run of ``signoff run signoff/regen_part.toml --only drc -j 8`` beside the partition's
sign-off took 955 s, against 997 s for the DRC in the full run: the command's ``-j`` does not
shorten the DRC, which is the long part of a top's sign-off.

The top
-------

The top's figures so far, slow corner, with the stage's own clocks (the same as the fresh-clone
check of route-16, which stopped after global route):

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ns)
     - Worst hold slack (ns)
     - Notes
   * - Global placement
     - +0.824
     -
     - ideal clocks
   * - Placement
     - +1.152
     -
     - ideal clocks; 61,263 cells, 7,584,856 um2 of cells and macros
   * - Clock tree
     - +0.064
     - +0.048
     - 2,985 tree buffers; ``clk`` registers at 4.083 ns, ``axi_clk`` at 4.066 ns after 29
       root buffers (flow's estimate with its 5% derate); partition clock pins 2.026 to
       2.112 ns ahead of their capture registers
   * - Global route, before repair
     - -0.590
     - -0.173
     -
   * - Global route, after repair
     - -0.031
     - +0.055
     - one endpoint; no overflow on any layer (Metal2 54.2%, Metal3 51.0%, Metal4 17.9%,
       Metal5 10.3%, TopMetal1 1.1% of the resources)

   * - Detailed route
     -
     -
     - 0 markers after 9 iterations (36,253, 10,786, 9,894, 413, 42, 13, 2, 2, 0), then three
       antenna rounds (110 violations and 190 diodes, 9 and 13, 1 and 1), each routed again to
       0 markers; 100 minutes at 12 threads (route-14: 56 minutes, 9 iterations and 3 rounds)
   * - ECO, first round, on the nominal extraction of the routed database
     - -0.559
     - -0.014
     - 103 slew misses; 96 drivers of slow nets (69 sized up, 27 buffered), 131 cells added,
       1,717 nets routed again, each within 400 um of its pins
   * - ECO, second round, on the nominal extraction of the first round's database
     - +0.096
     - +0.034
     - 70 slew misses against the stage's limits; 20 drivers (18 sized up, 2 buffered), 17 cells
       added, 447 nets routed again; ECO database ``840221d6`` after 16,672 s at 12 threads
   * - Sizing, on the nominal extraction of the ECO database
     - +0.250
     - +0.056
     - 25 pins over the stage's 0.8 ns limit (worst 1.39 ns, the net of
       ``u_chipsynth/fanout30558``), on 8 nets whose drivers were sized up; 8 SRAM input pins
       over 0.5 ns (worst 0.71 ns, ``A_DIN[55]`` of both table SRAMs), 6 drivers sized up and one
       register with no larger size; ``clk``'s 118 port registers at 4.124 ns and ``axi_clk``'s
       108 at 4.591 ns on average, none outside the 0.2 ns window; 198 nets routed again

The global-route miss (-0.031 ns, one endpoint) is left to the ECO stage, which repairs setup
on the extraction of the routed database; route-16's top read +0.115 ns here and +0.057 ns at
sign-off.

Layer RC of the top's routed database against the values fitted on route-7
(``scripts/layer_rc.sh regen_top build``, run from the clone while the ECO stage ran): Metal2
capacitance +6.1%, Metal3 +3.4%, Metal4 +6.3% and Metal5 -13.2%, resistance within 0.1% on
every judged layer and via; the check fails on three layers. Route-16's top read +6.9%, +2.7%,
+8.2% and -12.2%: a new placement and routing gives the same pattern, which is the
``layer_rc`` row's finding, and the Metal5 figure is no closer.

::

  layer        wire_um  share   R_flow   R_fit  error   C_flow   C_fit  error  nets R_alone C_alone  verdict
  Metal2       1131247  24.5%   0.4366   1.005   0.1%   0.1582   1.061   0.4%   413   1.002   0.988  FAIL
  Metal3       2138031  46.3%   0.4408   0.999   0.0%   0.1870   1.034   0.1%  1554   1.000   1.042  pass
  Metal4        738896  16.0%   0.4322   0.999   0.0%   0.1422   1.063   0.3%   440   0.997   1.024  FAIL
  Metal5        597660  12.9%   0.4395   0.999   0.0%   0.1759   0.868   0.2%   363   0.999   0.883  FAIL

Port paths of the update queues and the drain merge, read on the top's tree database (slow
corner, placement estimate, the partitions' final Liberty views) by an own OpenSTA session that
is not part of the flow: the worst path into each partition's ``upd_`` pins has 5.605, 5.762,
5.274 and 6.083 ns of setup slack (``upd_valid`` of ``u_part0`` to ``u_part3``), the worst
``cnc_`` output 3.187 ns (``cnc_last``), and the path from ``cnc_ready`` into the drain merge
0.821 ns (``u_issuer/cnc_data[3]``). The median of each update queue's cells lies 558 to 1,279 um
(Manhattan) from its partition's ``upd_valid`` pin.

The top's release-form sign-off
-------------------------------

The top's final stage ended at 14:51 (sizing 3,689 s, final 196 s; sized database ``26bccd09``,
GDS ``619f2731``). Since ``make signoff``'s run of the top would not end within the session,
``signoff run signoff/regen_top.toml --release -j 8 --out build/release/regen_top`` was started
at once on the same databases, beside the own flat-timing check. Its ``slack`` check fails by
0.6 ps on one endpoint:

::

  PASS  electrical   19 of 19 items passed, 349 s
  FAIL  slack        38 of 39 items passed, 353 s
          fail setup/func/slow_1p08V_125C: -0.000633 ns (at least 0), u_chipsynth/g_lane[2].u_lane.position[5]$_DFFE_PP_/Q
          to u_chipsynth/g_lane[2].u_lane.s1_negative1[3]$_DFFE_PP_/D; 1 of 21366 endpoints miss, by 0.000633 ns in all

The path runs through 15 cells of lane 2's chip synthesizer from a register that the tree clocks
late: its clock passes the chip synthesizer's gate, an enable gate and five ``clock_far``
buffers (0.77 ns) that the tree stage adds for registers far from their leaf, and arrives at
5.145 ns, against 3.918 ns at the capture register (less 0.223 ns of reconvergence credit). Its
slowest stage is a ``sg13g2_a221oi_1`` (0.728 ns, 0.735 ns of slew into 34 fF). The sizing stage
read +0.250 ns on the nominal extraction; the sign-off's slow corner, with the rules' maximum
RC (capacitance times 1.12), reads 0.251 ns less on this path. Neither the ECO nor the sizing
stage repairs setup to a margin that covers that difference: the ECO aims 0.25 ns above the
nominal extraction and its second round reached +0.096 ns, and the sizing stage repairs slew
only. The same databases give the same miss in ``make signoff``'s run of the top, so the
release commit ``d2107a6`` does not sign off the top; its fix belongs in the flow's last
scripted ECO stage, followed by the sizing, final and sign-off stages again.

The run ended at 15:15, 24 minutes at ``-j 8`` (the DRC in its release form, without the kit's
extra rules, ran beside the other checks and ended 1,338 s in):

::

  PASS  routing      6 of 6 items passed, 908 s
  PASS  ir           2 of 2 items passed, 1138 s
  PASS  rtl          6 of 6 items passed, 1299 s
  PASS  drc          3 of 3 items passed, 1338 s
  PASS  lvs          12 of 12 items passed, 1384 s
  PASS  mutants      2 of 2 items passed, 1427 s
  FAIL  record       21 of 22 items passed, 0 s
          fail excepted_endpoints: 3657, recorded as 3695 (within 0.02)
  SIGNOFF FAIL regen_top (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, faults

Every other check passed, electrical, clocks, DRC, LVS, the RTL check and IR among them. Its
figures: setup -0.000633 ns, hold +0.002615 ns, power 141.63 mW, cell area 1,320,600 um2, wire
4,629,500 um, 46,290 timed endpoints. The ``record`` miss is route-16's row for the endpoints
under an exception (3,695 there, 3,657 here, 1.0% apart), which the command fails although the
help text gives 2% for the main figures; how it bounds this count was not looked into. The row
is route-16's and is renewed by a ``--record`` run of the top that signs off.

Flat timing of the top on the release databases
-----------------------------------------------

``scripts/flat_timing.sh regen_top build`` (14:51 to 14:58, beside the release-form sign-off;
both netlists linked flat, 394,710 leaf instances, each level's nominal extraction at every
corner) fails:

::

  flat_timing: regen_top func slow: setup 0.2795 ns (TNS 0.0000), hold -0.0322 ns (TNS -0.0322): FAIL
  flat_timing: regen_top shift slow: setup 13.2931 ns (TNS 0.0000), hold -0.0322 ns (TNS -0.0322): FAIL
  flat_timing: regen_top func typ: setup 2.2850 ns (TNS 0.0000), hold 0.0176 ns (TNS 0.0000): pass
  flat_timing: regen_top shift typ: setup 15.7147 ns (TNS 0.0000), hold 0.0176 ns (TNS 0.0000): pass
  flat_timing: regen_top func fast: setup 3.0018 ns (TNS 0.0000), hold -0.0006 ns (TNS -0.0006): FAIL
  flat_timing: regen_top shift fast: setup 17.1450 ns (TNS 0.0000), hold -0.0006 ns (TNS -0.0006): FAIL

Both hold misses are one path, inside the top and not across the partition's edge:
``u_ctrl/u_symbols.store_data[4]`` through ``hold27094`` and ``place24126`` to ``A_DIN[4]`` of
``u_ctrl/u_symbols.u_symbol_half1.u_macro``, whose hold time is 0.925 ns at the slow corner. The
sizing stage had sized ``place24126`` up from ``sg13g2_buf_2`` to ``sg13g2_buf_8`` to hold the
SRAM's input slew under 0.5 ns, and it does not time hold after its changes. The sign-off's
``slack`` check, which times hold at the slow corner with the rules' maximum RC and at the fast
corner with their minimum, found no hold miss. The setup figure here (+0.280 ns at the slow
corner, nominal RC) is the path that the sign-off reads at -0.0006 ns with the maximum RC.

So the top's last scripted stage is the common cause of both misses: it changes drivers on
the nominal extraction and times neither setup with the sign-off's maximum RC nor hold at all.
The fix, for the next run of the top's sizing stage, is a timing repair at the stage's end on
the sign-off's corner parasitics (the nominal extraction with capacitance times 1.12 at the slow
corner and 0.88 at the fast one, as the sign-off command reads it), with setup and hold margins,
before the changed nets are routed again. A probe on the final database with the sign-off's
slow parasitics found no larger size of the path's slowest cell (``sg13g2_a221oi_1``, the kit
has no ``_2``); the resizer's setup repair, run there without the incremental global route that
the stage holds open, crashed (signal 11 in ``grt::GlobalRouter::addDirtyNet``), so the probe
gives no figure for the fix.

Other own checks of the release top
-----------------------------------

Run from the clone on the release top's databases, beside or after its release-form sign-off:

- ``scripts/idle_power.sh final`` (14:58 to 15:11): passes; idle standard-cell power is 8.49% of
  full load (limit 15%; route-16: 8.57%).
- ``scripts/ir_budget.py build/release`` on the release-form sign-off runs of both levels: passes;
  worst pins at the typical corner ``regen_part`` 0.080% (VDD) and 0.092% (VSS), ``regen_top``
  0.250% and 0.266%, sums 0.330% and 0.357% against 3%.
- ``scripts/stage_margins.py regen_top build/release/regen_top/report.json --build build``:
  passes. The margins were set from route-16 (1.33, 0.24 and 0.21 ns); the release top is a new
  placement, tree and routing, so this is the first reading on data that they were not fitted to:

::

  stage     slack_ns margin_ns   less_ns   signoff   gap_ns  verdict
  placed      +1.152     1.330    -0.178    -0.001    0.177  pass
  cts         +0.064     0.240    -0.176    -0.001    0.175  pass
  grt         -0.031     0.210    -0.241    -0.001    0.240  pass

The sign-off figure is the release form's -0.001 ns; a top that signs off after the sizing
stage's repair reads higher, and the global-route gap then nears the 0.3 ns window.

The sizing stage's timing repair
--------------------------------

After this run, the sizing stage (``flow/stages/sizing.tcl``, values in
``flow/regen_top/sizing.tcl``) ends its edits with a timing repair: hold to 0.06 ns on the
nominal extraction, then, with the extraction read again at each corner as the sign-off scales
it (``*C_UNIT 1.12 PF`` at the slow corner, ``0.88 PF`` at the fast one), setup to 0.1 ns and hold
to 0.06 ns. The changed stage was run by hand on the release run's ECO database, in a build folder
of its own with the make's tool environment and 12 threads (15:11 onward, beside the release-form
sign-off):

::

  flow: regen_top: sizing_before worst slack 0.250 ns, total 0.000 ns, worst hold slack 0.056 ns, 25 slew and 0 capacitance misses
  [INFO RSZ-0046] Found 4 endpoints with hold violations.
  flow: regen_top: sizing_nominal worst slack 0.285 ns, total 0.000 ns, worst hold slack 0.061 ns, 0 slew and 0 capacitance misses
  [INFO RSZ-0094] Found 3 endpoints with setup violations.
  [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0046] Found 34 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 34 hold buffers.
  flow: regen_top: sizing_corners worst slack 0.101 ns, total 0.000 ns, worst hold slack 0.060 ns, 0 slew and 0 capacitance misses
  flow: regen_top: 37 cells added, 734 nets to route again

The stage's slew sizing is unchanged and made the same 14 changes as in the release run. The
figures above are the resizer's, before the 734 changed nets are routed again. The routing
reached 0 markers after 12 iterations (7,091 at the first, 241 at the sixth) by 16:09; its first
antenna round found 7 nets, and the routing after its diodes was still on its third iteration
(399 markers) at 16:25, and the stage saved its database at 16:44, near the end of the session.
Its final stage and its sign-off were not run to their end in the session, so whether the change
closes the top is not shown, and the release needs them run by make at the commit that holds it.

Antenna rules across the partition's edge
-----------------------------------------

OpenROAD's abstract of a hardened block carries no antenna figures, so the top's antenna repair
does not see the gate area inside a partition that a top net reaches, and the kit's antenna deck
counts a driver that only a higher metal joins as a protecting diffusion. A stricter copy of the
kit's deck, made at run time by the sign-off command's notes on this kit (each layer's ratio
taken as zero only where a diffusion larger than 0.16 um2 is joined by that layer and those below
it), was run as a probe on the release run's partition GDS (``final.gds``, 483 s, 1.2 GB). It
marks one net: the partition's input ``upd_chip1_i[10]``, which drives a hold delay cell
(``hold5652``, ``sg13g2_dlygate4sd3_1``), with a cumulative ratio of 201.8 from Metal4 up,
against the limit of 200 (its Metal4 alone 192.6). In the partition alone that net has no
driver at all; in the merged top the driver joins from the top's routing. The notes give 220 as
a ratio that may stand. The probe is not part of the flow or of ``make signoff``.

On the release top's merged GDS (``final.gds`` of d2107a6's top, the partitions' layouts merged
in; 2,134 s, 4.0 GB) the probe marks 18 gates, two on each of nine nets, all inside the
partitions near their port corners, where the top's routing joins a partition input before
the top's driver does. Seven nets read 202.5 to 219.6, within the 220 that the notes let stand.
Two do not: ``rst_n`` of ``u_part0``, which drives a hold delay cell (``hold5858``) at the
partition's port corner, reads 516.3, and a net of ``u_part3`` reads 224.8. The sign-off's
``antenna`` check (OpenROAD's ``check_antennas``, which has no antenna figures for the
partition's pins) and its DRC pass them. The notes' cure is an antenna diode beside each of the
partition's inputs before global routing; the flow has none, and the item is listed as
``boundary_antenna`` in ``signoff/pending``.

Congestion at global route
--------------------------

``scripts/congestion_map.sh LEVEL`` (``make congestion``, a picture and not a check, added after the
release commit) routes a level's global-route database again with the stage's layer settings
in a session that saves nothing, dumps the router's usage heat map (percent of each tile's
routing resources, with blocked resources counted as used) and renders it with
``scripts/congestion_png.py``: blue is free, green half used, yellow 80%, red full. It was run
on the release run's global-route databases of both levels. The router's own table (GRT-0096)
read no overflow on any layer at either level.

.. image:: release-1.0-regen_top-congestion.png

The top (409 by 408 tiles of 7.2 um): the partitions and the SRAM pairs are red, being blocked;
the spine reads green to yellow, with the densest tiles at its west end, where the control
logic meets the west pins, and along the edges of the partitions' pin corners.

.. image:: release-1.0-regen_part-congestion.png

The partition (200 by 144 tiles): the four SRAMs are red; the densest tiles are in the two
channels at the SRAMs' pin edges, on the vertical run east of the SRAMs, and at the port corner
at the bottom right.

No picture of route-6's global route (the layout before the path table's logic was kept on one
side) exists to set beside these, since route-6's databases are gone with the machine that made
them; its router table and markers are in ``runs/route-6.rst``.

Stage run times
---------------

This machine is about half as fast as the one that made route-11: the partition's global
placement took 70 s here against 34 s there, its tree 62 s against 33 s, its global route 68 s
against 39 s, and its detailed route 76 minutes against 37, the same routing to the byte (the
router's fifth iteration on a few stubborn tiles ran on one thread for 38 minutes).

.. list-table:: Stage run times of the release run (wall clock at the pinned thread counts)
   :header-rows: 1

   * - Level
     - Stage
     - Ended (UTC)
     - Run time
     - Peak memory
   * - ``regen_part``
     - synth
     - 03:09
     - 17 s
     - 0.1 GB
   * - ``regen_part``
     - floorplan
     - 03:09
     - 1 s
     - 0.1 GB
   * - ``regen_part``
     - scan
     - 03:09
     - 2 s
     - 0.2 GB
   * - ``regen_part``
     - pdn
     - 03:09
     - 4 s
     - 0.2 GB
   * - ``regen_part``
     - global_place
     - 03:10
     - 70 s
     - 0.3 GB
   * - ``regen_part``
     - stitch
     - 03:10
     - 6 s
     - 0.2 GB
   * - ``regen_part``
     - detail_place
     - 03:11
     - 21 s
     - 0.3 GB
   * - ``regen_part``
     - cts
     - 03:12
     - 62 s
     - 0.3 GB
   * - ``regen_part``
     - global_route
     - 03:13
     - 68 s
     - 0.5 GB
   * - ``regen_part``
     - abstract_lef
     - 03:21
     - 1 s
     - 0.1 GB
   * - ``regen_part``
     - abstract_early_sdc
     - 03:21
     - 1 s
     - 0.1 GB
   * - ``regen_part``
     - abstract_early_slow
     - 03:21
     - 3 s
     - 0.2 GB
   * - ``regen_part``
     - abstract_early_fast
     - 03:21
     - 3 s
     - 0.2 GB
   * - ``regen_top``
     - synth
     - 03:22
     - 86 s
     - 0.3 GB
   * - ``regen_top``
     - floorplan
     - 03:22
     - 7 s
     - 0.2 GB
   * - ``regen_top``
     - scan
     - 03:23
     - 11 s
     - 0.4 GB
   * - ``regen_top``
     - pdn
     - 03:23
     - 11 s
     - 0.3 GB
   * - ``regen_top``
     - global_place
     - 03:32
     - 553 s
     - 1.2 GB
   * - ``regen_top``
     - stitch
     - 03:32
     - 22 s
     - 0.5 GB
   * - ``regen_top``
     - detail_place
     - 03:34
     - 109 s
     - 0.6 GB
   * - ``regen_top``
     - report
     - 03:34
     - 19 s
     - 0.5 GB
   * - ``regen_part``
     - detail_route
     - 04:29
     - 76 min
     - 3.6 GB
   * - ``regen_part``
     - extract_routed
     - 04:29
     - 8 s
     - 0.2 GB
   * - ``regen_part``
     - eco
     - 05:10
     - 41 min
     - 2.9 GB
   * - ``regen_part``
     - final
     - 05:11
     - 54 s
     - 0.5 GB
   * - ``regen_part``
     - abstract_final_sdc
     - 05:11
     - 8 s
     - 0.2 GB
   * - ``regen_part``
     - abstract_final_slow
     - 05:11
     - 10 s
     - 0.2 GB
   * - ``regen_part``
     - abstract_final_fast
     - 05:11
     - 8 s
     - 0.2 GB
   * - ``regen_part``
     - abstract_final_typ
     - 05:12
     - 8 s
     - 0.2 GB
   * - ``regen_part``
     - sizing
     - 05:36
     - 0 s
     - 0.1 GB
   * - ``regen_top``
     - cts
     - 05:52
     - 23 min
     - 1.2 GB
   * - ``regen_top``
     - global_route
     - 05:59
     - 442 s
     - 1.7 GB
   * - ``regen_top``
     - detail_route
     - 07:40
     - 101 min
     - 7.2 GB
   * - ``regen_top``
     - extract_routed
     - 07:40
     - 52 s
     - 0.7 GB

What this run does not show
---------------------------

- The top's sign-off by ``make signoff``, the own checks that read it (the top's stage margins and
  the IR budget), the top's hand-off views and ``check_views.py`` on them: not run when this
  record was written.
- The port-path figures and queue distances come from an own session on the tree database with
  the placement estimate, not from the sign-off's extraction.
