Pieris-REGEN design plan
========================

Pieris-REGEN is the interference regeneration engine of a small-cell NodeB baseband. It serves
one sector with two receive antennas. For every scheduled uplink user it rebuilds the received
signal path by path, from the user's decided symbols, code channels, long scrambling code and the
path's delay and complex tap, and it sends the sum for each antenna and chip to the canceller.
The block is built on IHP SG13G2 at 115.2 MHz, thirty times the chip rate.

The ports, registers and every rule that you need to drive and check the engine are given in
:doc:`interface`. This page gives the structure, the pipelines, the clocks, the floorplan and
the sizes and margins behind them.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_ctrl``
     - ``regen_ctrl``
     - AXI4-Lite slave on ``axi_clk``, register file, context and path tables, window
       sequencer, symbol store and the two halves of the symbol buffer
   * - ``u_chipsynth``
     - ``regen_chipsynth``
     - Four lanes that each build two chips a cycle for one path-antenna stream
   * - ``u_issuer``
     - ``regen_issuer``
     - Re-pairing, crossbar, four update queues, drain merge onto ``cnc_``
   * - ``u_part0`` to ``u_part3``
     - ``regen_part``
     - One quarter of the chip buffer with its read-modify-write pipeline and drain. Hardened
       once and placed four times.
   * - ``u_rst_core``, ``u_rst_axi``
     - ``reset_sync``
     - Reset synchronizers of the two domains

A stream is one path of one user on one antenna. The sequencer reads the stream's path entry,
the user's header and its channel entries from the tables and loads them into the first free
lane. The lane fetches the channels' symbol words, forms the OVSF chips, gains and branch sums,
scrambles them and hands two chips a cycle to the issuer. The issuer pairs the chips with the
destination chip pair, which moves by one chip for an odd delay, and writes each update into
the queue of the partition that holds the pair. Each partition multiplies by the tap and adds
the products into its chip buffer. After the next swap the partitions drain the window, and the
issuer merges their four streams in chip order onto ``cnc_``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Place
     - Read clock to output, slow corner
   * - Context table, 256 x 64
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - ``u_ctrl``
     - 5.15 ns
   * - Path table, 256 x 64
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - ``u_ctrl``
     - 5.15 ns
   * - Symbol buffer half, 512 x 64
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - ``u_ctrl``
     - 6.42 ns
   * - Chip buffer quarter half, 512 x 32
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4 per partition
     - ``regen_part``
     - 6.56 ns

Every macro sits behind a wrapper in ``rtl/lib``. The wrapper registers the read data in a
flip-flop that is placed at the macro's pins, because the slowest access leaves about 1.5 ns of
the period. Only the pins that toggle are driven from flip-flops. Bit masks and ``*_DLY`` are
tied high, unused data inputs are tied low and the BIST pins are tied inactive.

In a partition the four macros are buffer half times chip parity. The word address is the
antenna and the local pair (9 bits). An update reads port A and writes port B of the two macros
of the accumulating half, and the drain uses the two macros of the other half, so the drain and
the accumulation never share a port.

Partition pipeline
------------------

Edges are counted from the capture of an update in the partition's port register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - Update captured in the port register
   * - 1
     - Port A of both macros of the half samples the read address. First multiply register.
   * - 2
     - Read data captured at the macro pins. Rounded and saturated product register.
   * - 3
     - Sum register: forward select and saturating add, for I and Q of both chips
   * - 4
     - Port B samples the sum, so the word is written

The write comes five edges after the update is on the ``upd_`` pins, within the limit of six.
A formal proof (``make prove``, ``tests/formal``) shows that every update is written on the
fifth edge from the pins, given the top's obligations (no update or drain start before the
clear is done, one drain at a time, no update to the half being drained). An assertion was
dropped in its favour, because the reset synchronizer leaves the partition's reset undefined
for the first edges of a gate-level run from a random start, where the assertion fired.

A read misses every write to the same word that lands on or after its own read edge, which
covers the previous three updates. The sum register and two history registers each keep both chips' sums with their
address and a valid bit, and the add takes the newest match in place of the read data. Every
select is decoded from the addresses one cycle ahead, so only the distance-one select (sum
register, select, add) closes a one-cycle loop.

Throughput
----------

A window of 60 streams is 122,880 chip updates. At the required six a cycle that is 20,480
cycles, against 15,360 at the peak of eight, so the lanes can lose a quarter of their cycles to
stream changes, symbol fetches, bank conflicts and the tail of the window. The real-time window
is 61,440 cycles (2,048 chips at 30 cycles a chip), so a drain at one word a cycle (4,096 cycles)
and the loading have ample time. With all lanes in step a queue holds at most three updates.
The queue depth therefore sets the size far more than the rate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Source
   * - ``clk``
     - 8.6805 ns
     - 40 ns
     - west pin
   * - ``axi_clk``
     - 17.361 ns
     - 40 ns
     - west pin, same source as ``clk``, rising edges aligned

Both clocks are timed together as related clocks. No path between them is false or multicycle,
and no synchronizer stands between them. The margins at the slow corner (1.08 V, 125 C) are:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup uncertainty
     - 0.26 ns
   * - Hold uncertainty
     - 0.05 ns
   * - On-chip variation
     - 5% early and late on cells and nets
   * - Setup budget of a ``clk`` stage
     - 8.68 - 0.26 = 8.42 ns, less 5% on the path
   * - 2P macro read path
     - 6.56 ns access, 6.89 ns with derate, leaves about 1.3 ns for flop setup and wire
   * - Input budgets at the top (``clk``)
     - ``sym_`` 8.68 - 3.5 = 5.18 ns, ``win_strobe`` 4.38 ns, ``cnc_`` 4.78 ns
   * - Input budget at the top (``axi_clk``)
     - 17.36 - 7.8 = 9.56 ns

``clk`` enters on the west edge and runs along the spine to the centre, where it branches to the
four partition clock pins and the top's own registers. In a partition the clock pin is at the
port corner with the root clock gate right behind it. At the top the three root gates (the
chip synthesizer's, the issuer's and the drain merge's) are moved by the clock tree stage to the
middle of the registers that they clock, so that each gated tree starts where its registers are
instead of at the west pin. The inferred enable gates below them are moved the same way: synthesis
places each beside its enable register, and the kit's single-strength gate (``sg13g2_slgcp_1``)
then drove up to 0.12 pF of wire to the first buffer of its tree, 0.68 ns and 0.73 ns of slew.
With all 250 gates at the middle of their registers the mean ``clk`` register latency after the
tree fell from 5.378 ns to 4.106 ns at the slow corner, and the tree's hold buffers from 3,143
to 1,660 (route-12a against route-11 on the same placement, placement estimate). On route-12's
own placement the mean was 4.068 ns, but the tree stage needed 3,570 hold buffers (the worst miss before repair on a lane's scan
input), for a cause not yet traced. The SRAM clock pins are planned to be clocked about 0.3 ns ahead of
the capture registers, which helps the read path and the input hold of the macros (up to
1.04 ns on ``B_DIN`` at the slow corner, 0.40 ns at the fast one). Each partition's clock pin is
clocked ahead of the top's registers by the partition's own mean latency (2.12 ns at the slow
corner in the signed-off partition of route-8, which the release run repeats), so that the registers on both sides of the partition ports are clocked
together. ``axi_clk`` has a far smaller tree than ``clk``, so a chain of clock buffers at its
root brings its mean register latency to ``clk``'s, which the paths between the two related
clocks need.

The top's registers were clocked 4.45 ns after the pin at the slow corner in route-7 (4.78 ns in
route-5). In the signed-off top of route-16 the mean arrival at the port registers is 3.896 ns
for ``clk`` and 4.433 ns for ``axi_clk``, against the aim of about 3 ns. The tree builder balances every branch to the deepest one, which is two gated trees
deep: the port's tree to the chip synthesizer's root gate (1.07 ns), then the gate's own tree
of five levels to an inferred enable gate and that gate's tree of five more. Every other branch
gets delay buffers to match it. A shallower tree needs fewer levels under the root gates, and is
not built yet.

The upper levels of the tree leave some free registers on a leaf net far from its buffer. In
route-7 such nets spanned up to 1 mm in ``u_ctrl`` and ``u_issuer``, and 51 clock pins read up
to 198 ps of slew against the 150 ps limit. After the tree is built, each register more than
250 um from its tree buffer is now driven from a ``sg13g2_buf_8`` at the middle of its group,
with another buffer every 250 um back to the driver. Tree buffers on such a net are left
alone, so the trunk keeps its balance. On route-7's placement that took 505 buffers in 206
chains, and the worst register clock slew at the slow corner fell from 176 ps to 107 ps on the
placement estimate.

The ports are budgeted from the mean clock arrival of each clock's registers, and the
registers on the port paths must be clocked within 0.5 ns of their own mean at every corner.
They sit on branches of different depth: the ``win_strobe`` capture on the free tree's delay
chain, the ``sym_data`` registers behind ``u_ctrl``'s store gate, the ``cnc_`` registers
behind the drain gate and the scan chain ends in the lanes behind two gates. After the tree is
built, the clock tree stage therefore groups the port registers of ``clk`` and ``axi_clk`` by
tree net. A group more than 0.12 ns after the mean is hung through a new ``sg13g2_buf_8`` on an
earlier net of its own branch, never above its clock gate, and a group more than 0.12 ns
before it gets buffers in front of it. The window is a quarter of the sign-off's 0.5 ns, to leave
room for what routing and extraction add to the spread.
On route-11's placement the 118 ``clk`` port registers went from 0.916 ns first to last to
0.246 ns, and the 108 of ``axi_clk`` from 0.344 ns to 0.170 ns (slow corner, placement
estimate). Routing then moved one of them a long way: the scan chain end before
``scan_out[7]``, which the step had put behind a buffer of its own because it was early at
placement, read 0.506 ns after the mean at sign-off in route-15. The sizing stage after the
engineering change therefore takes out such a buffer when its register reads over 0.2 ns
late on the nominal extraction. In route-16 the sign-off reads the ``clk`` port registers
within 0.361 ns of their mean and the ``axi_clk`` ones within 0.243 ns (slow corner).

Clock gating and idle power
---------------------------

An idle engine must draw at most 15% of its full-load standard-cell power, so the gates sit near
the root of each tree.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
   * - Partition root
     - Enable register on the ungated clock. It samples ``upd_valid`` and ``ctl_drain_start`` at
       the pins on the same edge as the port register, is held on by a running or stalled drain
       and by the clear after reset (reset value 1), and falls only when the pipeline is empty
       and the clear is done.
   * - Chip synthesizer and the issuer's lane side
     - The sequencer's window-active register
   * - Drain merge
     - On from drain start until the last ``cnc_`` transfer

Each enable comes straight from a flip-flop with no logic between, because the gates near the
root leave their enables little slack. Every gate has a test enable that ``test_mode`` holds on.

Scan
----

Every flip-flop is on a scan chain except the first stages of the reset synchronizers. A
partition has two chains. The top appends a segment of its own registers to each of the eight
partition chains, so the eight top chains are close in length. A chain does not mix ``clk`` and
``axi_clk`` registers without a lockup latch. While ``test_mode`` is high each reset synchronizer
drives its domain's reset straight from the pin, so a scanned synchronizer stage cannot reset the
chains in mid-shift. In mode ``shift`` both clocks run at 25 MHz.

The chains are stitched by location after global placement. The 160 ``axi_clk`` registers close
chains 3 and 4 behind one lockup latch each (``sg13g2_dllrq_1``, open while the ``clk`` of the
launching register is low).

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops a chain
     - Lockup latches
   * - ``regen_part``
     - 2
     - 577 and 576
     - none
   * - ``regen_top``
     - 8
     - 1,853 in each (route-17), a partition chain and a segment of the top's own registers
     - 2

``make scan-final`` shifts an alternating pattern that changes phase partway through every chain
of both levels' final netlists in mode ``shift`` and checks that it comes out after exactly the
chain length traced in the final database. ``make signoff`` runs it, with the chain check of
both final databases (``make chains-final``). ``make scan-sim`` does the same on the placed
netlists.

Sizes
-----

The first estimate was 15,000 cells for each partition and for the top's own logic. The
synthesized figures replace it. They count cells without buffers and ties, with
``UPD_QUEUE_DEPTH`` at 4, and with a clock gate in place of the enable of every group of four or
more registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Standard-cell area
     - Clock gates
   * - ``regen_part``
     - 10,744
     - 1,153
     - 153,539 um2
     - 7
   * - ``regen_top``, own logic
     - 40,067
     - 9,922
     - 787,562 um2
     - 253

The queue depth was set to 4, the smallest the plan allows, because it comes nearest the planned
size. No queue held more than three updates in any run, and the sustained rate is 7.80 chip
updates a cycle at depths 4, 8 and 12 alike. Each step of four entries adds about 6,000 cells
across the four queues.

The top is 2.7 times its estimate. Its flip-flops take 62% of its area, and most of them are in
the four lanes of the chip synthesizer, which each keep a current and a next stream descriptor
and two 32-bit symbol words for each of eight channels. The partition is below its estimate,
because its multipliers map into fewer cells than expected. These figures are the planned sizes
from here on. The whole block is then about 43,000 cells of logic in the four partitions and
40,000 at the top, which is about 109,000 placed cells with buffers and repair, against the first
estimate of 75,000.

Floorplan
---------

The starting sizes below are those of the first estimate. The flow derives the actual sizes from
the synthesized netlist at a starting utilization of 52%, counted as standard cells and macros
over the core.

Partition. The four macros take 4 x 150,650 um2, so the core is about
(255,000 + 602,600) / 0.52 = 1.65 mm2, which at 1.4:1 is about 1,520 by 1,086 um. The macros are
a column of two facing pairs on the side away from the ports, one pair for each buffer half. In a
pair the upper macro is R0 and the lower one MX, so both pin rows face a shared channel that holds
the capture, forward, add and write logic of that half. The channel was planned at 100 um,
because the forwarding history alone is about 200 flip-flops a half. With the synthesized size the
1.4:1 core at 52% is 1,423.68 by 1,016.82 um, so two pairs of 219.77 um macros leave a channel of
60.48 um, which holds the half's logic at the placed utilization of 54.4%. The channels open toward the logic
region, which holds the port register, the multipliers and the drain, with the ports at the corner
that faces the spine and the centre of the die.

Top. ``u_part0`` (R0) and ``u_part1`` (MY) are above the spine, and ``u_part2`` (MX) and
``u_part3`` (R180) below it, so all four port corners meet at the centre. The plain channels
between the partitions are at most 40 um. The spine is about 560 um high. Its west end holds the
symbol buffers as a facing pair beside the control logic and the west pins. Its east end holds
the context and path tables as a facing pair and the drain merge beside the east pins. Each pair
stands against the spine's upper and lower edges, two rows clear of the partitions, so that
both pin rows face the channel between the macros and the logic of a pair is placed on its pin
side only. A placement blockage covers the two rows between each macro and the partition beside
it. Rows are cut 2.5 um clear of every macro edge, because the cells' NWell must stand 1.8 um
from the SRAMs' edge wells (NW.b1) and overhangs the row by 0.39 um, and the SRAMs' layout
reaches 0.225 um past their outline. Route-7 had rows 1.44 and 2.18 um above the upper macros
and five NW.b1 markers. With the pairs in the middle of the spine (route-6), ``u_ctrl`` cells were placed beyond the
path table as well as in its channel, their nets crossed the macro on TopMetal1, and the router
never cleared the spot. Between the pairs are the lanes, the issuer and the crossbar queues.
The placer keeps the four update queues beside the crossbar, away from their partitions' port
corners (the median of each queue's cells lies 558 to 1,279 um from its partition's
``upd_valid`` pin, Manhattan distance, in the release run's clean top after the tree), and the
drain merge near the centre. Their port registers stand at
the pins, and after the clean top's clock tree in the release run (``runs/release-1.0.rst``,
slow corner, placement estimate) the paths into the partitions' ``upd_`` pins have at least
5.274 ns of setup slack (``u_part2/upd_valid``), the ``cnc_`` outputs 3.187 ns (``cnc_last``)
and the path from ``cnc_ready`` into the drain merge 0.821 ns, so neither is held in place.
The die is then about 3.1 by 2.8 mm. With the synthesized top the spine is 786.24 um high at a
utilization of 55% of its own area, and the die is 2,948.16 by 2,910.60 um. The channel between
the left and right partitions is 20.16 um, and the channels of the symbol buffers and the tables
are 400 um and 544 um high.

Pins. Control, symbols, strobe, clocks, resets and test pins are on the west edge, and the
canceller stream is on the east edge. On each edge the pins face the channel of the macro pair,
because the macros are 784 um wide and wires from pins in front of them overflowed the die
margin on the way round. The AXI port, clocks and resets take the upper half of the west
channel, and the symbols, strobe and test pins the lower half. A partition's ports are on its
edge facing the spine, at the port corner.

Layers and power. Partition signals use Metal1 to Metal5. The partition grid has Metal1 rails,
Metal5 straps that cross the macros' Metal4 supply pins, and TopMetal1 straps that are its supply
pins. Top signals use Metal1 to TopMetal1, and the trunk nets of the top's clock trees Metal3 to
TopMetal1, so that their double-spaced wires stay off the Metal2 that the cells' pins are reached
on (route-14, ``runs/route-14.rst``). TopMetal2 straps carry power across the die and drop
onto the TopMetal1 of the partitions and of the spine. The static drop limit of 3% per rail is
split into 1.5% in a partition and 1.5% at the top, because the drops of the two levels add. The
top is fed where its TopMetal2 straps meet the die edge, as the chip's core ring will feed them.
In the release run (``runs/release-1.0.rst``, the release-form sign-off of each level) the worst
pins read 0.080% (VDD) and 0.092% (VSS) in the partition and 0.250% and 0.266% at the top, sums
of 0.330% and 0.357%, so either level's share could be cut to a third of its 1.5% and the split
still hold.
