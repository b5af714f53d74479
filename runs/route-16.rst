The top signed off: the sizing stage holds the SRAM pins and one port register
==============================================================================

Route-16 is ``make part-final`` and ``make top-final`` from commit ``1883fab``, with the fixed
tool environment and the thread counts that the Makefile pins (the partition at 8 threads, the
top's sizing and final stages at 12). It starts from route-15's build folder: route-11's
partition and route-15's top up to its ECO database (``eco.odb``, 7,185 s of ECO). Only the
stages whose inputs changed ran again: the partition's sizing (a copy), final stage and timing
views, and the top's sizing and final stages. Both levels then ran the sign-off command.

Result: ``SIGNOFF PASS regen_part`` and ``SIGNOFF PASS regen_top``. This is the first passing
sign-off of the top. It is not a run from a clean checkout: the release run has to rebuild both
levels from an empty ``build/`` folder.

Causes of route-15's two open items
-----------------------------------

SRAM pin ``u_ctrl/u_symbols.u_symbol_half1.u_macro/A_DIN[9]`` (0.602 ns against 0.595 ns at the
slow corner). An own timing session on route-15's final database with the sign-off's slow
extraction gave the same figure (0.603 ns): the net ``u_ctrl/net24108`` is driven by
``u_ctrl/place24108`` (``sg13g2_buf_2``) through 0.139 pF, behind the hold delay cell
``u_ctrl/hold27099``. The sizing stage judges the nominal extraction against 0.8 ns, and the
SRAM's own limit of 0.595 ns is stricter than that, so the stage saw no miss on this pin.

Port register ``u_chipsynth/g_lane[0].u_lane.sf_log[4][2]`` (0.507 ns after the mean of
``clk``'s 118 port registers against 0.5 ns). It is the scan chain's last register before
``scan_out[7]``. The tree stage had put it behind a buffer of its own, ``clock_port_31``
(``sg13g2_buf_8``, one load, 0.198 ns at the slow corner), because at placement the register
was early. After the tree's repairs and routing it was late instead. On the nominal extraction
of route-15's ECO database the stage's own reading puts it 0.232 ns after the mean; the next
latest ``clk`` port register reads 0.082 ns. The sign-off's figure for this register is over
twice the nominal one, and its mean (3.896 ns) is below the flow's (4.197 ns, with the 5%
derate), so the sizing stage's window is set from the nominal reading, not from the sign-off's.

Fix
---

Commit ``1883fab`` adds two steps to the sizing stage, each asked for by the level's sizing file
(``flow/regen_top/sizing.tcl``):

- ``sizing_macro_slew_limit 0.5``: the drivers of macro input pins slower than 0.5 ns on the
  nominal extraction take the largest size of their cell up to four times their own.
- ``sizing_port_window 0.2``: a port register clocked over 0.2 ns after its clock's mean, that
  a ``clock_port_*`` buffer of the tree stage drives alone, is hung on that buffer's input net,
  and the buffer is taken out. Any other register outside the window is only reported.

The same commit makes the stream script write no dates into the GDS, and makes the top's tree
stage depend on the partition's LEF, Liberty and latency views but not on its GDS, which only
the top's final stage reads.

The sizing stage by make
------------------------

``make top-final`` ran the top's sizing stage (1,247 s at 12 threads) and final stage (129 s).
The experiment before it, the same stage at 12 threads in a folder of its own, gave the same
database to the byte (``sized.odb`` ``e55e640c``). The stage's log:

::

  flow: regen_top: sizing_before worst slack 0.298 ns, total 0.000 ns, worst hold slack 0.051 ns, 17 slew and 1 capacitance misses
  flow: regen_top: 5 drivers of slow nets: 5 sized up, 0 buffered
  flow: regen_top: macro input driver u_ctrl/place24108: sg13g2_buf_2 to sg13g2_buf_8
  flow: regen_top: 7 macro input pins over 0.5 ns: 7 drivers, 5 sized up, 2 with no larger size u_part2 u_part3
  flow: regen_top: clk: port register u_chipsynth/g_lane\[0\].u_lane.sf_log\[4\]\[2\]$_DFFE_PP_ 0.231 ns late on clock_port_31_out: clock_port_31 taken out
  flow: regen_top: clk: 118 port registers at 4.197 ns on average, 1 port buffers taken out, 0 registers left outside 0.20 ns
  flow: regen_top: axi_clk: 108 port registers at 4.536 ns on average, 0 port buffers taken out, 2 registers left outside 0.20 ns
  flow: regen_top: -1 cells added, 58 nets to route again
  flow: regen_top: 58 changed nets routed within 400 um of their pins

The five macro drivers sized up were ``u_ctrl/place24108``, ``u_ctrl/place24170`` and
``fanout24828`` (``sg13g2_buf_2`` to ``sg13g2_buf_8``) and the ``upd_valid`` registers of update
queues 0 and 1 (``sg13g2_sdfrbpq_1`` to ``_2``). The two pins left are partition inputs driven
by the outputs of ``u_part2`` and ``u_part3``, which this stage cannot size; sign-off passes
them. The two ``axi_clk`` registers left (0.202 and 0.203 ns after the mean) share
``clock_port_42`` with other registers and stay; sign-off reads 0.243 ns of port skew on
``axi_clk`` against its 0.521 ns limit.

The routing of the 58 nets read 1,858, 1,250, 1,200, 51, 1, 1 and 0 markers; the antenna check
then found 2 violations, the stage put in 2 diodes, and the second routing read 50, 5, 2 and 0.

The partition's final stage ran again for the new stream script: its ``final.odb``, netlist,
SPEF and timing views are those of route-11, and its GDS (``a223580c``) has the same geometry as
route-11's (KLayout's layout comparison) without the dates. The top's tree stamp was rewritten
by hand for the Makefile's new dependency: the partition's GDS line was taken out, and the 21
remaining lines were checked against the files with ``md5sum -c`` first, so the tree stage kept
route-14's tree. A second ``make part-final`` after the comment change in
``flow/regen_part/eco.tcl`` ran the partition's ECO again (8 threads) and gave ``b95b7a5a``
again; the sizing copy and the final stage then left every file as it was.

Sign-off
--------

``signoff run signoff/regen_part.toml``: ``SIGNOFF PASS regen_part: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` (setup +0.511 ns, hold +0.040 ns, the figures of route-8).

``signoff run signoff/regen_top.toml --record`` (23:22 to 00:34, DRC 3,704 s): ``SIGNOFF PASS
regen_top: 30 passed; not applicable: frozen, rebuilt, faults, record``. The run wrote the top's
20 figures to ``runs/signoff.csv``; a later run compares against them. The pending rows
``regen_top:clocks``, ``regen_top:electrical`` and ``regen_top:record`` were taken out before
the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Route-15 after its sizing stage
     - Route-16
   * - setup, slow corner
     - +0.041 ns
     - +0.057 ns (``u_chipsynth/g_lane[0].u_lane.position[8]`` to ``s1_negative1[1]``)
   * - hold, fast corner
     - +0.060 ns
     - +0.056 ns (``u_ctrl/response_data[14]`` to ``u_ctrl/s_axi_rdata[14]``)
   * - electrical, slow corner
     - ``A_DIN[9]`` 0.602 ns against 0.595 ns
     - no miss; worst ``u_ctrl/u_symbols.u_symbol_half1.u_macro/A_DIN[5]`` 0.522 ns
   * - port skew of ``clk``, slow corner
     - 0.507 ns, 1 of 118 over 0.5 ns
     - 0.361 ns, none over (``sf_log[4][2]`` at 4.258 ns, mean 3.896 ns); typical 0.208 ns,
       fast 0.120 ns
   * - port skew of ``axi_clk``, slow corner
     - 0.243 ns
     - 0.243 ns (limit 0.521 ns)
   * - clock slew, typical corner
     - 113 ps
     - 113 ps
   * - static IR drop, worst pin
     - 0.262% (VDD)
     - 0.262% (VDD), 0.254% (VSS)
   * - power, typical corner, workload
     - 141.9 mW
     - 141.9 mW (clock 20.5 mW)
   * - routing, DRC, LVS, antenna
     - pass
     - pass: no router marker, no DRC violation, LVS clean (142,902 instances)

Own checks
----------

``make -k flat-timing layer-rc stage-margins idle-power ir-budget ci-scan ci-xcheck ci-floorplan``
(the own checks of ``make signoff``) on route-16's databases:

- ``flat-timing``: both levels pass in both modes at every corner; the top across the
  hierarchy reads setup +0.313 ns at the slow corner and hold +0.020 ns at the fast corner in
  func mode (nominal parasitics at every corner).
- ``layer-rc``: fails. The partition reads Metal2 C +5.4% (route-8's figure, since the
  partition is route-11's, which repeats route-8); the top reads Metal2 C +6.9%, Metal4 +8.2%
  and Metal5 -12.2%, as route-15 (the same routing). Open, ``layer_rc`` in ``signoff/pending``.
- ``stage-margins``: the partition passes (0.224, 0.284 and 0.251 ns under sign-off); the top
  failed with the margins set from route-10 (placement +1.235 ns less 0.97 ns is 0.208 ns above
  the +0.057 ns sign-off; tree and global route pass). The top's margins are now set from this
  run (1.33, 0.24 and 0.21 ns, ``scripts/stage_margins.toml``), and the script then passes on
  it (0.152, 0.147 and 0.152 ns under sign-off); that is the data they were fitted to, so the
  row ``stage_margins`` stays open.
- ``idle-power``: passes, 8.57% of full load against 15%.
- ``ir-budget``: passes; VDD 0.080% + 0.262% = 0.342%, VSS 0.092% + 0.254% = 0.345%, against 3%.
- ``ci-scan`` (partition scan shift simulation, both chains), ``ci-xcheck`` (four-state reset
  check) and ``ci-floorplan`` (partition floorplan check): pass.

.. image:: route-16-regen_top.png

The routed top of route-16 with the partitions merged in.

Fresh clone check
-----------------

A fresh clone of commit ``38f3b2a`` in another folder, with an empty ``build/``, ran
``make -j2 top-route`` beside the work above, to see which of route-16's databases a clean run
repeats. The partition's synthesis, floorplan, scan, grid, global placement, detailed placement,
tree, global route, detailed route, ECO and final stage gave route-16's databases to the byte
(global placement ``58e1f71b``, global route ``8c009000``, routed ``bb3b4846``, ECO
``b95b7a5a``, GDS ``a223580c``), and its timing views too, so a clean run repeats the signed-off
partition. The top's synthesis and floorplan did too, but its scan stage did
not (``11b7ff09`` against ``d433b224``), and so neither did anything after it.

.. list-table:: The clean top against route-16's, worst setup and hold slack in ns, slow corner
   :header-rows: 1

   * - Stage
     - Route-16 (top made before the fixed environment)
     - Fresh clone
   * - Placement, ideal clocks
     - +1.235
     - +1.152
   * - Clock tree (676 s at 3 threads in the clone)
     - +0.150, hold +0.044
     - +0.064, hold +0.048
   * - Global route, after repair (no overflow in either)
     - +0.115, hold +0.055
     - -0.031 (one endpoint, ``u_chipsynth/g_lane[2].u_lane.position[3]`` to
       ``s1_negative1[3]``), hold +0.055

The clean top's worst path at global route is of the same kind as route-16's worst path at
sign-off (a lane's ``position`` register to ``s1_negative1``). Route-16's top scan, grid and placement
databases were made on 23 and 24 December before commit ``24952e9`` fixed the tool environment,
and the stamps, which hold only the inputs' content, kept them. The scan stage run once more in
the fixed environment in a third folder gave ``11b7ff09`` again. A clean run therefore builds a
new top from its scan stage on, and route-16's top figures are not those that the release run
will read.

What this run does not show
---------------------------

- It is not a clean run. The top's tree, routing and ECO are route-14's and route-15's, made by
  the same committed flow files (the stamps say so), and the partition is route-11's. The
  release run rebuilds both levels from an empty folder.
- The port-register step in the sizing stage only takes out a buffer that the tree stage put
  in. A port register that is late for another reason would stay late and be reported; none is
  in this run.
- The sizing stage's 0.5 ns for macro pins and 0.2 ns window are set from this one database.
