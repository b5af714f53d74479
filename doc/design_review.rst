Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it. A second set of cases came later from another reading of the plan and the
requirements. Each row gives the failing case, its severity, the change made and the test or
run that covers it. Test names are runs of the top-level testbench (``+test=NAME``), described
in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes 0 and 2 on antenna 0 start at pair 0 together. Lane 2's update of each word comes
       two updates after lane 0's, reads the old value and overwrites lane 0's sum, so a path
       is lost.
     - serious
     - The add forwards from the sum register and two history registers, which cover every
       earlier update whose write lands on or after the read edge.
     - ``forwarding``
   * - R2
     - Window N has 60 streams and window N+1 four or none. The drain merge sat behind the
       issuer's gate, so it stopped early or never started, and window N+2 added onto window
       N's sums.
     - serious
     - The drain merge has its own gate, on from drain start to the last ``cnc_`` transfer. The
       partition's enable covers a stalled drain.
     - ``drain``
   * - R3
     - After ``rst_n`` the partition's enable register was 0, so the clear behind the root gate
       never ran and the first window waited for ever.
     - serious
     - The enable register resets to 1 and stays on until the clear is done and the pipeline
       is empty. It samples ``upd_valid`` at the pin.
     - ``core_reset``
   * - R4
     - A strobe before window done, or during a long canceller stall, swapped the halves, so
       late updates and the drain's zero write-back shared a half.
     - serious
     - Such a strobe is an overrun. The swap waits for window done and drain done, and
       ``sym_ready`` stays low after ``sym_last`` until the swap.
     - ``overrun``
   * - R5
     - A host write to path entry 40 for the next window, while the sequencer had handed out 30
       streams, changed stream 40 of the running window without any error.
     - serious
     - ``SEQ_POSITION`` is readable, and a write at or above it is refused with SLVERR and
       counted.
     - ``table_rule``
   * - R6
     - A scanned reset synchronizer stage drove its domain's resets, so shifting 0101 cleared
       every register in mid-shift.
     - serious
     - While ``test_mode`` is high each reset synchronizer drives its reset from the pin. The
       partition gets ``rst_n``, ``scan_en`` and ``test_mode`` unregistered.
     - scan shift simulation of both final netlists (``make scan-final``, run by ``make
       signoff``)
   * - R7
     - A 13-bit chip times a 12-bit tap with a shift below 10 wrapped before the 16-bit sum
       saturated.
     - minor
     - The rounded product saturates to 16 bits.
     - ``saturation``
   * - R8
     - The first pipeline table wrote six edges after the port register and called it five.
     - minor
     - Edges are counted from the port register's capture. The write is on edge 4, five edges
       from the pins, and one spare stage is allowed.
     - formal proof ``make prove``
   * - R9
     - The 2P macro needs 0.98 to 1.04 ns of hold on ``B_DIN`` at the slow corner and up to
       0.40 ns at the fast one, above the plan's figures.
     - minor
     - Hold buffers are sized from the Liberty figures less the planned SRAM clock advance.
     - partition hold at both corners (not run yet)
   * - S1
     - A user's paths on two antennas share contexts 0 to 7. With ``SEQ_POSITION`` at 20 the
       host rewrites context 0 for the next window, and the user's path at entry 40 reads the
       new gain with this window's symbols.
     - serious
     - A user's path entries are adjacent and context bases never decrease. ``CONTEXT_GUARD``
       gives the context base of the entry at ``SEQ_POSITION``, and a context write at or above
       it is refused.
     - ``table_rule``
   * - S2
     - A strobe arrives after 300 of 400 symbol words. The halves swap, the window runs on stale
       words and the rest of the load lands in the half of the window after.
     - serious
     - A window with work waits for its complete symbol load, and the strobe is an overrun.
       ``sym_ready`` is low from the end of a load until the swap.
     - ``overrun``
   * - S3
     - ``rst_n`` falls alone while an AXI read waits for the core. The core's handshake
       flip-flops change between clock edges, and the AXI slave waits for ever.
     - serious
     - Each domain forces its crossing signals idle one edge before its reset asserts, both on
       clock edges. The AXI slave answers an interrupted access with SLVERR and accepts none
       while the core is in reset.
     - ``core_reset``, ``axi_reset``
   * - S4
     - Strobes at 0, 61,440 and 122,880 cycles with a drain stalled until 125,000. A single
       pending flag serves two late strobes with one swap, and every later window runs one
       window late.
     - serious
     - Strobes are counted in ``PENDING_STROBES`` and served one swap each, in order.
     - ``overrun``
