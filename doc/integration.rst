Integration notes
=================

``regen_top`` is delivered as one hard macro on IHP SG13G2. It contains four placed copies of the
partition ``regen_part`` around a spine that holds the control logic, the chip synthesizer, the
issuer and two facing pairs of SRAM macros. The die is 2,948.16 by 2,910.60 um, and ``clk`` runs at
115.2 MHz. You place the block, feed its supplies, and time it with the views that ``make views``
writes to ``build/views/regen_top/`` after the sign-off run. The partition's views are written
beside them in ``build/views/regen_part/``.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``regen_top.gds``
     - Layout of the whole block, with the partitions, the SRAM macros and the kit's standard
       cells merged in under their kit names. It replaces the abstract at stream-out.
   * - ``regen_top.lef``
     - Abstract for placement and routing. Each layer that the block uses, Metal1 to TopMetal2,
       is obstructed over the extent of its shapes, so no chip wire can cross the block.
   * - ``regen_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
       -40 C) corners. Read its limits at the end of this page.
   * - ``regen_top.v``
     - Netlist without supplies, for gate-level simulation and flat timing. It instantiates
       ``regen_part``, whose netlist is ``build/views/regen_part/regen_part.v``.
   * - ``regen_top_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` ports, for LVS and supply-aware simulation.
   * - ``regen_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Sign-off extraction of the top's nets (maximum RC at slow, minimum RC at fast). A flat
       run adds the partition's SPEF of the same corner.
   * - ``regen_top_func.sdc``, ``regen_top_shift.sdc``
     - Constraints of each mode as the layout was timed, for timing with the netlist and SPEF.
   * - ``regen_top_views.sdc``
     - The functional constraints without driving cells on the clock ports, from which the
       Liberty views were written.
   * - ``manifest.csv``
     - Each view with its kind, corner or mode, SHA-256, commit, tree state and run name.

Run ``make check-views`` before you use a set. It checks the manifest's checksums, matches each
LEF pin with a GDS pin shape and label, checks that the obstructions cover the GDS shapes, compares
the ports of all views, and compares the Liberty arcs with the netlist's port timing at the slow
and fast corners to within 20 ps. The manifest's ``tree`` column tells you whether the set was
written from a committed tree.

Pins
----

The signal pins are on Metal3 on the west and east edges. The floorplan puts pins on Metal3 on
vertical edges and on Metal4 on horizontal ones, and the north and south edges carry none. The
exact positions are in the LEF.

==========  ==================================  ========================================  ==========
Edge        Span                                Pins                                      Layer
==========  ==================================  ========================================  ==========
west        upper half of the symbol buffers'   ``clk``, ``axi_clk``, ``rst_n``,          Metal3
            channel                             ``axi_rst_n``, ``s_axi_*``, ``irq``
west        lower half of the symbol buffers'   ``sym_*``, ``win_strobe``, ``scan_en``,   Metal3
            channel                             ``test_mode``, ``scan_in``, ``scan_out``
east        context and path tables' channel    ``cnc_*``                                 Metal3
west, east  full height, at each strap's end    ``VDD``, ``VSS``                          TopMetal2
==========  ==================================  ========================================  ==========

Each end of the spine holds a facing pair of SRAM macros 784 um wide, and the signal pins face the
channel between the two macros of the pair (400 um high on the west and 544 um on the east).
Inside the block, wires from pins in front of the macros overflowed the die margin on their way
round them. The 205 west pins and the 35 east pins therefore meet the chip's wires in a short span
of each edge, which the chip's routing must allow for.

Supplies
--------

TopMetal2 straps 10 um wide run east to west across the die, with ``VDD`` and ``VSS`` alternating
every 50 um. A ``VDD`` or ``VSS`` pin 10 um long lies where each strap meets the west and the east
die edge. Feed all of these pins from the chip's core ring on both edges, because the straps are
fed nowhere along their length. A ring in the block's die margin joins the straps over the
partitions to those over the spine.

The static drop limit is 3% of the supply on each rail. It is split into 1.5% inside a partition
and 1.5% at the top, because the drops of the two levels add. The drop is counted from the edge
pins, so none of the 3% is left for the chip. The drop of the chip's grid up to these pins comes
on top and must fit in the chip's own budget. ``make ir-budget`` adds the worst drops of both
levels on each rail.

Clocks
------

``clk`` has a period of 8.6805 ns and ``axi_clk`` twice that. The block times the paths between
them as paths between related clocks, with no synchronizer, false path or multicycle path, so it
relies on their phase. You must derive both clocks from one source, with each rising edge of
``axi_clk`` on a rising edge of ``clk`` at the block's pins. Skew between the two pins, in either
direction, comes out of the slack of the paths between the clocks. In scan shift both clocks run
at one period, again edge-aligned.

Each clock reaches its registers at a mean latency after its pin. The ``axi_clk`` tree is padded
at its root toward ``clk``'s mean latency. Clock the ``clk`` pin
ahead of the chip registers that talk to the block by this mean latency, so that the registers on
both sides of the ports are clocked together. The port budgets count from the same mean arrival.
Each partition's clock pin is advanced by the partition's mean latency, so its registers are
clocked with the top's. The figures below cover the top's registers and come from the sign-off
run of route-16 at each corner, on extracted parasitics. The mean arrival is the one that the
port budgets count from.

=======================================================  =====  =======  =====
Figure (ns)                                              Slow   Typical  Fast
=======================================================  =====  =======  =====
``clk`` mean arrival at the port registers (118)         3.896  2.456    1.633
``clk`` largest offset of a port register from the mean  0.361  0.208    0.120
``axi_clk`` mean arrival at the port registers (108)     4.433  2.847    1.990
``axi_clk`` largest offset of a port register            0.243  0.159    0.104
=======================================================  =====  =======  =====

The ``clk`` port register furthest from its mean is the scan chain end before ``scan_out[7]``
(late), and the ``axi_clk`` one is ``u_ctrl/request_address[5]`` (early). The sign-off holds
these offsets to 0.5 ns for ``clk`` and 0.521 ns for ``axi_clk``. The sign-off run also reports
the spread of clock arrival over all registers (its register skew, not judged against a limit):
1.977 ns at the top's slow corner in route-16, where the chip synthesizer's gated trees are
deepest, and 0.413 ns in the partition (release run, ``runs/release-1.0.rst``). The ``axi_clk`` mean sits
0.537 ns after ``clk``'s at the slow corner. The paths between the clocks carry that
difference in their slack, which is positive at every corner in route-16, and the same advance
on both pins keeps it so.

Resets
------

=============  ==============  ===========  ======================  ==============================
Pin            Synchronizer    Clock        Hold low for at least   Bound from the pin, ``func``
=============  ==============  ===========  ======================  ==============================
``rst_n``      ``u_rst_core``  ``clk``      4 ``clk`` cycles        4.34 ns
``axi_rst_n``  ``u_rst_axi``   ``axi_clk``  4 ``axi_clk`` cycles    8.68 ns
=============  ==============  ===========  ======================  ==============================

Both reset pins are asynchronous and active low. Each is sampled by a two-stage synchronizer on
its clock, and a third stage delays the domain's reset by one more edge. A domain enters reset
just after the third edge after its pin falls and leaves it on the third edge after its pin rises.
The clocks must run while a reset is applied. The block needs no order between the two pins. You
can reset either domain alone, and at power-up you can assert both and release them in either
order. Until the core leaves reset the AXI port accepts no address. The partitions then clear the
chip buffer, and ``STATUS.CLEAR_DONE`` is set on the 517th ``clk`` edge after the core leaves
reset.

An AXI reset of 4 ``axi_clk`` cycles is enough at any time, and an access presented in the
first cycle after it is carried out. The interface page gives the outcome of every access in
flight at either reset.

The block bounds each reset net by half a period of its clock from the pin and drops its hold
check, so your reset nets need no timing against the clocks, only a glitch-free level. With
``test_mode`` high each domain's reset follows its pin directly, so hold both pins high through
scan shift.

Scan
----

Top chain k starts at ``scan_in[k]`` and first runs through a partition chain. Chains 0 and 1 pass
through chains 0 and 1 of ``u_part0``, chains 2 and 3 through those of ``u_part1``, and so on to
``u_part3``. Each chain then continues through a band of the top's ``clk`` registers and ends at
``scan_out[k]``. Chains 3 and 4 end with the 160 ``axi_clk`` registers behind one lockup latch each
(``sg13g2_dllrq_1``, open while the launching ``clk`` is low), so the skew between the two trees
cannot cause a hold miss in shift. The latch adds no shift cycle. A partition's chain 0 holds 577
flip-flops and its chain 1 holds 576. All flip-flops are on a chain except the first stages of the
reset synchronizers.

=======  ===================================  ==================  ================
Chains   Partition chains                     Flip-flops a chain  Lockup latches
=======  ===================================  ==================  ================
0 to 3   chains 0 and 1 of ``u_part0``, then  1,853               one, on chain 3
         of ``u_part1``
4 to 7   chains 0 and 1 of ``u_part2``, then  1,853               one, on chain 4
         of ``u_part3``
=======  ===================================  ==================  ================

For shift, hold ``test_mode``, ``scan_en`` and both reset pins high, and run ``clk`` and
``axi_clk`` at 25 MHz (40 ns). ``test_mode`` opens each clock gate and bypasses the reset
synchronizers. ``regen_top_shift.sdc`` gives ``scan_in`` and ``scan_out`` 12.0 ns, 30% of the
shift period. ``make scan-final``, one of the checks that ``make signoff`` runs, shifts a
pattern through each chain of both levels' final netlists and checks that it comes out after
exactly the chain length. ``make scan-sim`` does the same on the placed netlists. In functional use tie ``scan_en`` and
``test_mode`` low.

``scan_en`` and ``test_mode`` are constants in each mode, so no path from them is timed. Change
them with time to settle before the next clock edge. No mode times capture (``scan_en`` low with
``test_mode`` high) on its own.

Port budgets
------------

The delays count from the mean clock arrival at the block's registers, and the written SDC names
the register nearest that mean at each corner as the reference pin. An input delay is the time
that your logic may take after that edge, and an output delay is the time that your side needs
before the next one. The block was timed with an ``sg13g2_buf_4`` driving each input, 20 fF on
each output, a 1.0 ns transition limit and a fanout limit of 8. Each port that switches has an
``sg13g2_buf_4`` behind it inside the block. Mode ``shift`` keeps these delays except on the scan
ports.

=============================================  =========  ===========  ============  ============
Ports                                          Direction  Clock        Maximum (ns)  Minimum (ns)
=============================================  =========  ===========  ============  ============
``s_axi_*`` inputs                             in         ``axi_clk``  7.8           0.0
``s_axi_*`` outputs, ``irq``                   out        ``axi_clk``  7.8           0.0
``sym_data``, ``sym_valid``, ``sym_last``      in         ``clk``      3.5           0.0
``sym_ready``                                  out        ``clk``      3.5           0.0
``win_strobe``                                 in         ``clk``      4.3           0.0
``cnc_ready``                                  in         ``clk``      3.9           0.0
``cnc_data``, ``cnc_valid``, ``cnc_last``      out        ``clk``      3.9           0.0
``scan_in``, ``scan_out``, mode ``func``       in, out    ``clk``      2.6           0.0
=============================================  =========  ===========  ============  ============

What the timing model leaves out
--------------------------------

The Liberty views are written by ``write_timing_model`` from the functional constraints. They
match the netlist's port timing, but a parent that reads them misses the following:

- The on-chip variation derates are left out, so a parent reads the input paths optimistic.
- The ``sg13g2_buf_4`` of the block's constraints is counted into the setup and hold arcs, and the
  parent adds its own driver. Setup reads pessimistic and hold optimistic by that delay.
- Each output has one clock-to-output arc and no minimum. The minimum reads late, so hold at your
  receiving registers reads optimistic by the difference.
- Setup and hold are scalar values and do not follow the slew at the pin.
- ``VDD`` and ``VSS`` are plain pins, not ``pg_pin`` groups. Take the supply connection from the
  LEF and ``regen_top_pg.v``.
- There is no power or leakage data. Take the block's power from its sign-off run.
- The pins carry no ``max_capacitance`` or ``max_transition``, and output pins have a capacitance
  of 0. Keep to the drive, load and transition limits of the port budgets yourself.
- Only the functional mode is modelled. ``scan_en`` and ``test_mode`` have no arcs, and there is
  no shift-mode Liberty. Time shift with the netlist, the SPEF and ``regen_top_shift.sdc``.

The partition's figures were measured on its views with the sessions of ``make check-views``, in
a parent that keeps the derates and the driving cells. The top's figures are still to be measured
in the same way. Until then, time the port paths from the netlist, the SPEF and the SDC, or keep
at least the partition's margins.

==============================================  ======  ========================  ================
Effect in a parent                              Corner  ``regen_part``, measured  ``regen_top``
==============================================  ======  ========================  ================
Input setup read optimistic                     slow    up to 182 ps              not measured
Input hold read optimistic                      slow    up to 195 ps              not measured
Input driving cell counted into setup and hold  slow    4 to 34 ps                not measured
Minimum clock-to-output read late               slow    70 ps                     not measured
Minimum clock-to-output read late               fast    45 ps                     not measured
==============================================  ======  ========================  ================

The kit gives each SRAM macro of the block a Liberty model at the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -55 C) corners, so each view rests on an SRAM model of its own
corner and no figure here is an estimate on that account. Note that the fast SRAM model is at
-55 C while the standard cells' fast corner is at -40 C.
