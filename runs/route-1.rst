First routed partition
======================

Flow commit ``6ab4819``, ``make part-final``. The partition was taken from its stitched
placement through the clock tree, global and detailed routing, filler cells and GDS, and the
sign-off command ran on the result (``signoff run signoff/regen_part.toml``).

Clock tree
----------

The tree uses the kit's clock buffers and inverters only, with clusters of at most eight sinks
and a buffer distance of 100 um. The root gate stays at the port corner, with a ``buf_16`` beside
it, because the gate alone drove its wire with a slew of 1.17 ns. The builder left one net with
16 loads, so the stage splits every clock net above eight loads. The SRAM clock pins are hung on
the gated branch ahead of their capture registers, and the advance came out at 0.31, 0.26, 0.19
and 0.32 ns against the planned 0.3 ns.

Global route
------------

The layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 overflowed 793 times, at
the mouths of the SRAM channels and over the macros. A flat 0.3 still overflowed 406 times, and
0.65, 0.15, 0.15 and 0.15 seven times. Adjustments of 0.5 on Metal2, 0.3 on Metal3 and none on
Metal4 and Metal5 routed with no overflow, and detailed routing then ended with no marker after
ten iterations (552 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - placement, ideal clocks
     - +0.127
     - 0
     -
     - after scan stitching
   * - clock tree
     - +0.203
     - 0
     - +0.061
     - 252 hold buffers
   * - global route, before repair
     - -0.018
     - -0.077
     - +0.054
     - no overflow
   * - global route, after repair
     - +0.194
     - 0
     - +0.064
     - no overflow, 60 antenna diodes
   * - sign-off, extracted
     - +0.082
     - 0
     - +0.036 (fast)
     - skew 0.41 ns, latency 2.03 ns

Sign-off
--------

Every check passed except two:

.. code-block:: text

   electrical  slew/func/slow_1p08V_125C: 56 pins over; worst _07452_/B 1.183 ns (at most 1)
               port_buffers: 42 ports meet logic with no buffer or pad between
   record      runs/signoff.csv has no row for regen_part

The slew misses come from ``buf_1`` drivers that carry half 1's read data about 490 um across
the macro column to the drain logic in half 0's channel, where no row lies between to take a
buffer. The fix is a stronger driver or a buffer at the channel mouth, and a buffer at every port
in the placement stage. The run gave 13,909 placed cells, 55.8% utilization, 23.8 mW on the
workload and a static drop of 0.10% against the partition's 1.5% share.

The global-route slack reads 0.11 ns above the extracted figure, which breaks the stage-margin
target. A fixed margin for that stage is not set yet.
