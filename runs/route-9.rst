Top router convergence: markers in the SRAM channels, spare tracks at global route
====================================================================================

Route-9 looks for the cause of route-8's slow detailed route at the top, and routes the top
again from its clock tree with the fix. The partition is route-8's: its flow library change
``c0c2615`` was reverted (``f7013d8``), after which make rebuilt the partition's floorplan to
clock tree and global route and wrote byte-identical databases, so its detailed route, ECO,
views and sign-off stand. The top's placement is route-8's too (make found it up to date).

Diagnosis on route-8's databases
--------------------------------

Each figure below comes from a run on route-8's top databases in a scratch folder, with the
flow of ``f7013d8``; none of them went through make.

Router markers
~~~~~~~~~~~~~~

Route-8's global-route database was routed again for two iterations at 6 threads with the
stage's settings. The counts repeat route-8's exactly (54,696 after the first iteration and
23,921 after the second), and the marker report after the second, read with
``scripts/router_markers.py``:

.. code-block:: text

   markers 17112
     Metal Spacing    Metal2        5897
     Short            Metal2        5406
     Short            Metal3        2054
     Short            Metal4        1807
     Short            Metal5         723
   by region:
     west       x 0 to 300 um:       2044 (11.9%)
     middle     x 300 to 2550 um:    8480 (49.6%)
     east       x 2550 to 2950 um:   6588 (38.5%)
   bins of 100 x 40 um with the most markers (lower left corner):
        2800    1360    809
        2800    1480    619
        2700    1360    510
        2800    1400    459

Half of the markers lie in the two SRAM channels at the spine's ends (within 300 um of the
west edge and 400 um of the east edge, a quarter of the spine's length); the east one, where the ``cnc_`` ports, the issuer's queues and the channel's SRAM pin
rows meet, holds 38.5%. The cell area there is about the same as at the spine's centre (70,300
um2 in a 330 x 260 um box at each), so the cause is wiring demand, not cell density. Global
route had left no spare tracks on Metal4 and Metal5 and 10% on Metal3, and it had filled
Metal3 (horizontal, like the spine) to 53% and Metal5 to 15%.

Global route of the same tree with other layer adjustments (route-8's clock-tree database):

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5
     - Result
   * - 0.5, 0.1, 0, 0 (route-8)
     - no overflow; Metal3 53.1%, Metal4 23.6%, Metal5 15.5%, TopMetal1 5.5%; 6,593,616 um
   * - 0.5, 0.2, 0.1, 0.1
     - no overflow; Metal3 55.5%, Metal4 27.8%, Metal5 22.5%, TopMetal1 7.0%; 6,608,944 um
   * - 0.5, 0.3, 0.15, 0.15
     - overflow, still in its extra iterations after 10 minutes, stopped
   * - 0.5, 0.3, 0.3, 0.3
     - overflow, still in its extra iterations after 10 minutes, stopped

The second row moves 27% more wire onto Metal5 and leaves the detailed router spare tracks on
every layer. These trial routes ran without the stage's antenna diodes and repairs, and only the
first route, so they say nothing of timing. The top took the second row (``grt_layer_adjustments``
in the top's clock settings, commit ``03f40f9``); the partition keeps its values.

Clock tree and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route-8's tree was built again on its placement, stopped before timing repair, and measured
(slow corner, placement parasitics). It repeats route-8's log (``clk`` registers at 4.817 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk`` register latency
     - 10,057 registers: min 2.853, 10th percentile 4.644, mean 4.827, 90th percentile 5.040,
       max 5.975 ns
   * - ``axi_clk`` register latency
     - 161 registers: mean 4.920 ns after 36 balancing buffers at its root
   * - tree cells
     - 3,053 tree buffers, 686 dummy loads, 526 delay buffers, 932 far-register buffers, 58
       split buffers, 36 balancing buffers
   * - hold before repair
     - 3,045 endpoints under the 0.06 ns margin, worst -0.776 ns; setup -0.648 ns

Buffers between the pin and each register, by the gates above it:

.. code-block:: text

   u_chipsynth behind its root gate and an inferred gate   6,377   14 to 30 buffers, 4.39 to 5.52 ns
   u_issuer behind its root gate and an inferred gate      2,277   23 to 31 buffers, 4.52 to 5.25 ns
   u_ctrl behind an inferred gate                            651   33 to 41 buffers, 4.96 to 5.98 ns
   u_ctrl free registers                                     130   39 to 41 buffers, 4.93 to 5.26 ns
   reset synchronizer                                          3   39 buffers, 4.94 ns

The deepest branch runs through a root gate, its tree, an inferred gate and that gate's tree,
and the builder pads every shallower branch to it with delay buffers: a free register has 39
to 41 buffers ahead of it. One lane register's clock path reads 0.554 ns at the ``clk`` port
(the port's driving cell into 0.385 pF of wire to the first buffer), 13 delay buffers (about
1.3 ns) and 0.44 ns in the inferred gate (``sg13g2_slgcp_1``, the kit's only gate, into its
tree's first wire). The hold misses before repair are spread over the design: the largest
groups are the lanes' double-buffered descriptors (``code`` to ``next_code``, 99 endpoints,
worst -0.290 ns; ``gain`` and ``base`` alike), the lanes' outputs into the issuer's repair and
queue units (about 400), and the SRAM inputs of the symbol store (73, worst -0.553 ns). These
are direct register-to-register paths between branches behind different inferred gates, where
the uncommon clock path is 2 to 3 ns long.

These figures are the basis of the open clock-structure item (``top_clock_latency`` in
``signoff/pending``): a mean latency near 3 ns needs a shallower gated tree, not more
balancing. Route-9 does not change the tree.

Top run
-------

``make top-final THREADS=12`` from commit ``97205a0``. The clock tree is route-8's to the
figure (+0.129 ns, hold +0.046 ns, 2,778 hold buffers, 13 minutes), since the placement, the
partition's views and the tree's settings are the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-8
     - route-9
   * - global route, first route
     - -1.372 ns (TNS -23.9 ns), 6,593,616 um, no overflow
     - -3.418 ns (TNS -115.7 ns), 6,790,240 um, no overflow; Metal3 56.6%, Metal4 28.0%,
       Metal5 24.2%
   * - global route, repair rounds
     - three rounds, -0.138 ns, 4 slew and capacitance misses left
     - 156 misses after the first round and 63 after the second; the third round's
       incremental route stopped the stage

.. code-block:: text

   [ERROR GRT-0183] Net clknet_0_u_issuer\/_08250_: heap underflow during 3D maze routing.
   Error: global_route.tcl, 102 GRT-0183
   make: *** [Makefile:183: build/regen_top/grt.odb] Error 1

The spare tracks made the first route 3% longer and its slack 2 ns worse, so the detours that
they force cost more than the detailed router's convergence can repay, and the incremental
route behind the repairs then failed on a clock net. GRT-0183 after repairs and antenna
jumpers is a known fault of the global router's 3D maze routing in this OpenROAD version,
reported on the same kit (OpenROAD issue 10273, fixed upstream by pull request 11404); the
installed build predates the fix. The top's setting was taken out again, and the top keeps the
stage's values.

Result and next
---------------

The cause of the slow convergence is placed: wiring demand in the two SRAM channels at the
spine's ends, above all the east one. The first attempt at it, spare tracks everywhere at
global route, failed. The next attempts, judged at the detailed router's first two
iterations rather than at global route alone:

- spare tracks only inside the two channels (``set_global_routing_region_adjustment``), so
  that through wires leave them without lengthening the rest;
- a lower placement density in the channels, so that the issuer's queues and the lanes' cells
  that need no channel pin move toward the centre;
- fewer clock and hold cells: the tree builder's 686 dummy loads, and the hold buffers that
  the deep tree's skew brings (the clock item above).

A first try at the channel-only spare tracks, after the note above was written, ran the stage
in a scratch folder with ``set_global_routing_region_adjustment`` on the boxes x 20 to 300 um
and x 2,550 to 2,928 um (y 1,040 to 1,880 um) at 0.3 on Metal3 and 0.2 on Metal4 and Metal5.
The router's resource table then read Metal3 at 23,843,444 tracks against 695,343 (a reduction of
-3329.02%), Metal4 and Metal5 alike, and it went into overflow iterations, so the command did
not take the boxes as meant (their units are not checked yet). The try was stopped; it decides
nothing about the attempt.

What was not run
----------------

The top was not routed in route-9, so it has no detailed route, ECO, final database or
sign-off run, and its own scripts were not run. The partition was not run again beyond the
byte-identical rebuild of its first stages. CI (``make ci`` through ``.ci/run`` with an empty
``HOME``) passes from a clean clone of ``97205a0``.
