Clock-gate inference
====================

Flow commit ``eb35c0f``. After the first placement the top's own logic was 60,111 cells without
buffers and ties, four times its 15,000-cell estimate, and its spine had grown to 888 um. The
synthesis report showed why. The kit has no flip-flop with an enable, so every register that
holds its value had a multiplexer in front of it:

.. code-block:: text

   1640 sg13g2_nand2_1     (one lane of the chip synthesizer)
   1494 sg13g2_o21ai_1
   1547 sg13g2_dfrbpq_1

Synthesis now replaces the enable of every group of four or more registers that share it with a
clock gate (``sg13g2_slgcp_1``). A gate costs 30.8 um2 and saves an 18.1 um2 multiplexer a
register, so four registers are well past the break-even point of two, and the 56 smaller groups
(73 registers) are left as they were. Yosys keeps a register's synchronous clear when it removes
the enable, so a clear that overrides the enable (96 registers at the top) is first folded into
the enable. The scan stage then connects every inferred gate's test enable to ``test_mode`` and
stops if any gate is left tied. Register names are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``regen_part`` before
     - ``regen_part`` after
     - ``regen_top`` before
     - ``regen_top`` after
   * - Cells after synthesis
     - 11,326
     - 11,072
     - 67,372
     - 41,889
   * - Without buffers and ties
     - 10,976
     - 10,744
     - 60,111
     - 40,067
   * - Synthesis area (um2)
     - 157,635
     - 153,539
     - 1,000,043
     - 787,562
   * - Clock gates
     - 1
     - 7
     - 3
     - 253
   * - Placed cells
     - 13,572
     - 13,267
     - 78,688
     - 55,787
   * - Spine height (um)
     -
     -
     - 888.30
     - 786.24
   * - Die (um)
     - 1,443.84 x 1,039.50
     - same
     - 2,948.16 x 3,012.66
     - 2,948.16 x 2,910.60
   * - Placed WNS (ns)
     - +0.148
     - +0.872
     - +0.902
     - +1.135

The top is still about 2.7 times its estimate. Its 9,922 flip-flops take 486,000 um2, 62% of its
area, and most of them are the chip synthesizer's symbol words and stream descriptors, so the
specification's planned size is corrected to the synthesized figure.

The partition's worst path is now ``upd_valid`` through three gates into the root gate's enable
register (+0.872 ns). The top's worst path is a lane's ``run`` register to its symbol fetch
address (+1.14 ns), about 37 cells deep, which is deeper than the 20 levels the RTL aims at and
is the first candidate for a pipeline change once the clock tree is built.

An attempt to hold each update queue at its partition's port corner with a few anchor registers
moved the queues only 50 to 100 um closer (median 312 to 552 um away) and cost 0.5 ns of slack,
because each queue reads the lanes' stream fields and the crossbar writes two 63-bit entries into
it. Moving the queues needs them to carry their stream fields instead of a lane index. The anchors
were removed and the item is open.
