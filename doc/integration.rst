Integration notes
=================

Pieris-REGEN is delivered as one hardened top level, ``regen_top``, that contains four placed
copies of the hardened partition ``regen_part``. You place it as a macro in the chip and connect
its clocks, resets, AXI4-Lite port, symbol and canceller streams, strobe, scan ports and supplies.

Clocks
------

Drive ``clk`` (115.2 MHz) and ``axi_clk`` (57.6 MHz) from one source, with their rising edges
aligned at the block's pins. The block times every path between them as a path between related
clocks, so any skew between the two pins at the block boundary comes out of those paths' slack.
Both pins are on the west edge. In scan shift both clocks run at 25 MHz.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous inputs. Each is synchronized inside the block on
its own clock, so you can drive them from any source. Keep each low for at least four cycles of
its clock while the clocks run. You can reset either domain alone. The effect of each reset is
given in :doc:`interface`.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay (in and out)
   * - ``s_axi_``, ``irq``
     - ``axi_clk``
     - 7.8 ns
   * - ``sym_``
     - ``clk``
     - 3.5 ns
   * - ``win_strobe``
     - ``clk``
     - 4.3 ns
   * - ``cnc_``
     - ``clk``
     - 3.9 ns

The delays count from the mean clock arrival at the block's port registers. Each port is
driven in the block's timing runs by ``sg13g2_buf_4`` and loaded with 20 fF.

Power
-----

The block's supplies are on TopMetal2 straps that run across the die. Feed them where the straps
meet the die edge, from the chip's core ring. The block's own static drop is held to 1.5% of the
supply on each rail, with another 1.5% allowed inside each partition, so the chip's grid up to
the block's edge must add no more than its own share of the chip's budget.

Scan
----

The block has eight scan chains (``scan_in[7:0]`` to ``scan_out[7:0]``). Hold ``test_mode``
high through scan shift and capture, and ``scan_en`` high for shift. In functional use tie both
low.
