First placement of both levels
==============================

Flow commit ``c049152``. Both levels were synthesized at full size and placed on the planned
floorplan, at the slow corner with scan flops, clock gates, 5% derates and 0.26 ns of setup
uncertainty. Clocks are ideal, so no hold, routing or extraction figure exists yet.

Partition multiplier stage
--------------------------

The first partition RTL computed both 13 x 12 products and their sum in the stage between the
port register and the first multiply register. Placement reported:

.. code-block:: text

   worst slack max -0.538
   tns max -8.967

The stage was rebuilt as radix-4 Booth rows and a carry-save tree that stop at the first
multiply register, with the carry-propagate add, rounding and saturation in the next stage.
The same floorplan then placed with a worst slack of +0.148 ns. The worst path is now the
recovery check of ``rst_n`` on ``u_half1`` registers, carried by a chain of eight buffers
across the block.

Scan enable repair
------------------

The first placed partition showed ``scan_en`` reaching every scan flop through one net, with a
slew of 12.6 ns against the 1.0 ns limit:

.. code-block:: text

   u_half1/read_data_odd[0]$_DFFE_PN0P_/SCE    1.00   12.64  -11.64 (VIOLATED)

The flow's SDC holds ``scan_en`` by case analysis, so design repair skipped it. The repair step
now lifts the case analysis while it buffers the design, and the slew limit is met.

Fences at the top
-----------------

Fences that held the update queues at their partitions' port corners, the drain merge at the
east pins and the AXI slave at the west stopped timing-driven global placement (RSZ-2008 while
buffering the core reset net). Without timing-driven placement the placer diverged
(GPL-0307). The fences were removed. The queues now lie 300 to 800 um east of their port
corners and the drain merge near the centre, which remains open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``regen_part``
     - ``regen_top``
   * - Cells after synthesis
     - 11,326
     - 67,372
   * - Placed standard cells
     - 13,572
     - 78,688
   * - Core (um)
     - 1,423.68 x 1,016.82
     - 2,907.84 x 2,967.30 (spine 888.3)
   * - Utilization, start and placed
     - 52.2%, 54.7%
     - spine 54.8%, 65.9%
   * - Placed WNS, TNS (ns)
     - +0.148, 0
     - +0.902, 0

The top's own logic is 4.5 times its 15,000-cell estimate, so its spine grew from 560 to 888 um.
Most of it is the chip synthesizer's registers with their enable multiplexers, because the kit
has no flip-flop with an enable.
