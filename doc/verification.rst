Pieris-REGEN verification
=========================

The engine is checked at its top-level ports against a reference model that follows the
formulas of *Pieris-REGEN interface* word for word. The model (``model/regen_model.py``) builds
each user's chips from the context table and the symbol words, multiplies them by each path's
tap, rounds and saturates the products, and adds them into the two antennas of the window. It
returns the 4,096 canceller words of the window, what ``SATURATION`` must read, and, for chips
whose saturated sum depends on the order of the updates, every value that some order can give.

``model/make_cases.py`` writes the inputs and the expected results of every run into
``tests/cases/`` as hex files that the testbench reads with ``$readmemh``. The files are
committed, so you need Python only when a case changes:

.. code-block:: sh

   python3 model/regen_model.py       # self-test of the OVSF tree, scrambler and order sets
   python3 model/make_cases.py        # rewrites tests/cases/*.hex

Each run has six files, named after the run. The window file lists the windows in the order the
run plays them (path count, table writes, symbol words, expected drain, saturation expectation).
Its last line holds the length of every other file, and each file ends with a fixed pattern, so
that a missing or cut file stops the run with ``BENCH FAIL`` instead of a warning.

Testbench
---------

``tb/regen_tb.sv`` (top module ``regen_tb``) instantiates ``regen_top`` as ``dut`` and drives it
only through its ports. One process generates both clocks, so every rising edge of ``axi_clk``
falls on a rising edge of ``clk``. The ``clk`` period comes from ``+period_ns`` and ``axi_clk``
runs at twice it. Inputs change on the falling edge of ``clk`` and outputs are sampled a quarter
period later, so no input moves near an edge of either clock.

These checks run in every run once the first reset has acted:

- Every canceller word is compared with the model, in drain order, with ``cnc_last`` on word
  4,095 only. A word that matches another possible order is accepted, and the window must then
  have reported ``SATURATION``. A word with no drain expected fails.
- Valid and data hold until the transfer on ``cnc_``, and ``BVALID``, ``BRESP``, ``RVALID``,
  ``RRESP`` and ``RDATA`` hold until their ready. A response with no access outstanding fails.
- While the core is in reset (from the third ``clk`` edge after ``rst_n`` falls to the third
  after it rises) ``sym_ready`` and ``cnc_valid`` are low and no AXI address is accepted. While
  the AXI domain is in reset every AXI ready and valid and ``irq`` are low.
- ``sym_ready`` stays low from the end of a symbol load until the next swap.
- ``CLEAR_DONE`` is not set earlier than 512 cycles after ``rst_n`` rises.
- After every window ``WINDOW_DONE`` is set, ``SATURATION`` matches the model, and
  ``BUSY_CYCLES`` lies between the peak-rate bound (256 cycles a stream) and the cycles since the
  window's strobe.

The RTL holds assertions of its own, which run in every run of the testbench as well:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Assertion
     - Module
     - Checks
   * - ``write_latency``
     - ``regen_part``
     - Every update is written into its half within six edges of the ``upd_`` pins, unless a
       reset comes in between.
   * - ``update_after_clear``, ``drain_after_clear``
     - ``regen_part``
     - The top sends no update and no drain start before ``ctl_clear_done``.
   * - ``drain_start_alone``
     - ``regen_part``
     - The top sends no drain start from a drain start up to and including the cycle of
       ``ctl_drain_done``.
   * - ``update_beside_drain``
     - ``regen_part``
     - The top sends no update to the half that is being drained.
   * - ``partition_last_word``
     - ``regen_drain_merge``
     - Each partition marks its own last word, and only that word, with ``drn_last``.
   * - ``last_pair_count``
     - ``regen_repair``
     - Every lane stream ends on destination pair 1,023.

A gate-level run from a random start leaves the synchronized reset undefined for its first
edges, so each module records the first rise of its reset and excuses a failure before it. The
record is a string set by an assertion, because synthesis reads neither, and the synthesized
netlists are the same with and without these assertions. Each assertion was seen to fail on a
mutated copy of the RTL.

A watchdog ends every run with ``BENCH FAIL`` after 400,000 ``clk`` cycles (600,000 for
``edges``). Build once and run each test from the repository root:

.. code-block:: sh

   verilator --binary --timing --top-module regen_tb tb/regen_tb.sv <RTL files> -o regen_tb
   obj_dir/regen_tb +test=workload +period_ns=8.6805

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - One window of 60 streams: ten users with a control channel at SF 256 on Q and one to
       three data channels at SF 2 to 64, two antennas, delays 0 to 255, even and odd. It
       prints ``FIGURE workload_chip_updates`` and ``FIGURE workload_cycles``, the ``clk``
       cycles from the edge that samples ``win_strobe`` to the edge after which ``irq`` is first
       high, with only ``WINDOW_DONE`` enabled. It then drains and compares all 4,096 words.
     - sustained rate, accumulation
   * - ``forwarding``
     - Four streams from pair 0 with lanes 0 and 2 on antenna 0 and lanes 1 and 3 on antenna 1,
       four streams on the same pairs, then four streams on one antenna with delays spaced 1, 2,
       4, 6, 8 and 10 chips apart, and a window of twelve streams that makes lanes change
       streams mid-window. Because the sequencer starts the lanes 16 to 20 cycles apart, none
       of these windows brings a word back to its partition within three updates. Six
       two-stream windows follow whose delays start the second lane 1, 2 or 3 cycles after the
       first, so that nearly every word is updated again at that distance, for each distance
       in both chip buffer halves and with sums above 4,096. Four four-stream windows follow, two
       delay spacings in each half, in which a word is updated three and two updates before
       its newest update with an update of another word in between, so that the newer of two
       forwarded sums must be used. Every window is drained under random canceller ready.
     - R1
   * - ``drain``
     - A 60-stream window, a one-stream window, an empty window, then two one-stream windows,
       one in each half. Every drain is compared in full with bursts of canceller stalls. The
       empty window must not be drained, and the later windows prove both halves were cleared.
     - R2, drain rules
   * - ``core_reset``
     - ``rst_n`` alone in mid-window, mid-drain and mid-load, with a table write in flight and a
       read presented during the reset. The write must be answered (OKAY with effect or SLVERR
       without) and the read only after the reset. In the first cycle after the reset ends the
       bench presents symbols, a strobe and a ``PATH_COUNT`` write. The strobe is held over the
       clear (``OVERRUN``), and the window then runs from a cleared buffer on the tables written
       before the reset. A second reset comes 640 cycles after a strobe that is served at once,
       while updates stream into chip buffer half 0, and the next window in that half is
       drained and compared. Three more resets follow a strobe that starts a drain, with
       ``rst_n`` falling 0, 1 and 2 cycles after ``win_strobe`` rises, and after each of them
       two windows run and the first is drained and compared. Ten high-word writes then cross
       a reset of 4 to 7 cycles, in both ``axi_clk`` phases of the fall of ``rst_n``, with the
       address up to the edge where ``AWREADY`` falls and the data during the reset, in the
       first cycle after it or up to 81 edges later. Six reads of ``IRQ_ENABLE`` are accepted
       around the fall of ``ARREADY``. A write or read that the core cannot have carried out
       must get SLVERR, zero read data and no effect, and both words written again must work.
       After a low-word write and a reset of 4 to 7 cycles, the high word alone must get
       SLVERR with ``REFUSED_COUNT`` and ``WRITE_REFUSED`` unchanged, and a second high word
       after both words must write the same staged low word. A high word before any low word
       after power-up must get SLVERR.
     - R3, reset rules, table access
   * - ``axi_reset``
     - ``axi_rst_n`` alone in mid-window and mid-drain, with a write and a read in flight and a
       strobe during the reset. Responses of the lost accesses must never appear, a read in the
       first cycle after the reset must work, ``IRQ_ENABLE`` must survive, and both windows
       and drains must be unchanged. Then 88 tries on a window of four users with eight
       channels each, whose streams the sequencer starts 22 cycles apart: a write of
       ``IRQ_ENABLE`` and a read of context entry 1 are handshaken 0 to 21 edges after the
       strobe, ``axi_rst_n`` falls 2, 4 or 6 edges later for exactly 4 ``axi_clk`` cycles, and a
       read of context entry 254 or a write of ``IRQ_ENABLE`` in the first ``axi_clk`` cycle
       after the reset must be carried out and answered with its own response. A core reset
       ends each try, and the last try's window is drained and compared.
     - reset rules
   * - ``overrun``
     - A strobe before window done, sixteen strobes during a 3,000-cycle canceller stall
       (``PENDING_STROBES`` stops at 15, the last strobe is lost), every pending strobe served by
       one swap, and a strobe during a slow symbol load, which swaps only once the load is
       complete. ``OVERRUN``, ``irq``, ``STATUS`` and ``WINDOW_COUNT`` are checked at each step.
     - R4, rules 1 to 4
   * - ``table_rule``
     - With the sequencer inside a user of twelve path entries, writes to that user's header and
       last channel and to a path entry ahead are refused and counted, and the entries keep
       their values. Writes behind the sequencer, with a staged low word, are accepted and used
       by the next window, while the running window is unchanged. ``CONTEXT_GUARD`` follows the
       path entry at ``SEQ_POSITION`` and reads 256 at window done.
     - R5, table rule
   * - ``saturation``
     - Full-scale taps at shifts 0, 3, 5 and 9, four equal updates on each chip, two equal updates
       and their negation (order-dependent chips), and a window near the limits that must not
       set ``SATURATION``.
     - R7, accumulation
   * - ``edges``
     - Every SF with its first and last code, gains 0, 1 and 255, one and eight channels, delays
       0, 1, 127, 253, 254 and 255, shifts 0 to 15, extreme taps, the top entries of both tables,
       and a window of 256 path entries on a full 512-word symbol load without ``sym_last``.
     - chip synthesis, limits
   * - ``registers``
     - Reset values, reserved bits, SLVERR for byte strobes other than ``0xF``, unmapped,
       unaligned and read-only addresses, the low-word staging register, handshake orders,
       delayed ready, a read and a write together, every ``IRQ_STATUS`` event, W1C and ``irq``.
     - register map
   * - ``idle``
     - Eight strobes 2,000 cycles apart with no work scheduled and no other traffic, between
       ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``. No word may appear on ``cnc_``.
     - idle power
   * - ``stream_change``
     - Eight windows of twelve streams, each stream of a user with eight channels at SF 2, so
       that the four lanes keep the symbol buffer's read port at full load and a lane can wait
       for a half-word at a boundary. Every stream ends on the first pair of a half-word, and
       the next stream of the same lane has a delay of the other parity, so a lane that took
       its next stream before its last pair had left would pair that chip wrongly. While each
       window runs, the bench reads back every path and context entry that it uses, racing the
       sequencer's reads, and compares them with the values written.
     - lane stream changes, table access

The partition latency limit is also shown for every update by a formal proof (``make prove``).
The scan shift simulation covers R6.

Results
-------

The runs below were made by the sign-off command's bench check (``signoff run
signoff/regen_top.toml --only design,bench``), which builds the bench with Verilator 5.046 and
runs it at ``+period_ns=8.6805`` with ``UPD_QUEUE_DEPTH`` at 4. All twelve runs pass at commit
``453d8d1``, and the same twelve pass in the partition's bench check. The simulations take
about 4.7 s together. No assertion fails in any run.

On the control unit as it was before commit ``d2f9245``, ``core_reset`` and ``axi_reset`` fail
these checks, and they are kept as the tests of that change:

- A high word after power-up, and a high word after a low word and a reset of 4 to 7 cycles, are
  answered OKAY and store a low word of zero.
- A write whose address is taken up to the fall of ``AWREADY`` and whose data comes after the
  core leaves reset (5 of the 10 writes) is answered OKAY and stores a low word of zero.
- With the old accesses 3 edges after the strobe and ``axi_rst_n`` falling 4 edges after them,
  the read in the first cycle after the AXI reset returns the low word of context entry 1, and
  the write in that cycle is answered OKAY but never carried out.

The workload window takes 15,757 cycles from strobe to ``irq``, so the engine sustains 7.80 chip
updates a cycle against the required 6.

Mutation check
~~~~~~~~~~~~~~

The sign-off command's mutation check (``signoff run signoff/regen_top.toml --only mutants``,
default draw) catches 29 of 30 mutants in the general draw and 18 of 20 in the control logic,
against bars of 85 % and 70 %. Five mutants had survived the first eleven runs. Two are now
caught, and the other three cannot change any output, as the table explains.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mutant
     - Result
     - Reason
   * - ``u_part1.u_half1.second_sum`` bit 44 inverted (odd chip I, bit 12, forwarded at
       distance 3)
     - caught by ``forwarding``
     - No earlier run forwarded a word at all. The two-stream windows added to ``forwarding``
       forward at distances 1, 2 and 3 in both halves.
   * - ``pipeline_empty`` of lane 1 ignores ``s3_valid``
     - caught by ``stream_change``
     - The lane then takes its next stream while its last pair is in stage 3 behind a bubble,
       and that pair is re-paired with the next stream's delay parity.
   * - ``table_wait`` clears outside ``ACCESS_EXECUTE`` instead of in it
     - survives, no output can change
     - The counter is used only in ``ACCESS_TABLE_WAIT``, which is entered only from
       ``ACCESS_EXECUTE``, and every access passes through ``ACCESS_IDLE`` first. The design
       clears the counter in ``ACCESS_EXECUTE`` and the mutant clears it in ``ACCESS_IDLE``,
       so both enter the wait state with a count of zero. ``stream_change`` makes table reads
       wait for the sequencer, and it passes with this mutant too.
   * - ``ctl_drain_done`` left out of the root gate enable of partition 1
     - survives, clock gate power only
     - The enable is registered, so the gate stays open for the edge that ends the one-cycle
       ``ctl_drain_done`` pulse in either version. The mutant only removes the edge after it,
       when every valid flag in the partition is clear. That edge would load only pipeline
       data registers that are written again before any valid flag uses them.
   * - ``reads_done`` of the drain in partition 2 has no reset
     - survives, no output can change
     - The flag is read only while ``running`` is set, and the drain start that sets
       ``running`` also clears the flag. A core reset clears ``running``, so the flag's value
       across a reset is never used.

Partition mutation check
~~~~~~~~~~~~~~~~~~~~~~~~

The partition is checked where it stands, through the same testbench (``signoff run
signoff/regen_part.toml --only mutants``, default draw, mutants in ``dut.u_part0``). It catches
28 of 30 mutants in the general draw and 17 of 20 in the control logic, against the same bars.
Six mutants survived the earlier runs. One is now caught, and the other five cannot change any
output of the engine, as the table explains. Two of them are lost resets of port registers. The
mutation check models a lost reset as a flip-flop that keeps loading its input on every edge of
``clk``, and the core reset always spans at least one edge. The ``upd_`` and ``ctl_`` outputs
of the top are held low by the same reset, so the flip-flop is low from that edge on.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mutant
     - Result
     - Reason
   * - ``u_half0.match_first`` taken as 0 in ``select_second``
     - caught by ``forwarding``
     - A word with forwarded sums at distances 2 and 3, and none at distance 1, then adds both
       sums ORed together. The four-stream windows make this happen about 250 times in each
       partition and half.
   * - ``port_drain_start`` has no reset
     - survives, no output can change
     - A drain start caught on the edge where the core enters reset stays in the register only
       until the next edge, while the drain that it feeds is held in reset. ``core_reset``
       places a reset 0, 1 and 2 cycles after a strobe that starts a drain, so one of them
       catches the drain start in this register. A drain
       that still started after the reset would put stale words ahead of the next drain.
   * - ``port_valid`` has no reset
     - survives, no output can change
     - An update caught on the edge where the core enters reset stays in the register only
       until the next edge. Meanwhile it enables a read of a chip buffer macro whose data is
       never captured, because the read register is held in reset. ``core_reset`` resets
       the core while updates stream into half 0. An update still valid after the reset would
       take the place of the clear of word 0, and chips 0 and 1 of antenna 0 would keep
       their sums.
   * - ``u_half0.read_valid`` has no reset
     - survives, no output can change
     - The flag sends a slot with address 0 and no update down the pipeline after the reset,
       which writes zero to word 0 of half 0. The clear writes zero to the same word one cycle
       later, and nothing reads the chip buffer during the clear, because clear slots do not
       read and the top sends no update or drain start before ``ctl_clear_done``
       (``update_after_clear`` and ``drain_after_clear``).
   * - ``zero_done`` of the drain stuck at 1
     - survives, no output can change
     - A drain that issues its last read in cycle c sets the flag on edge c + 4, when the
       zero of the last word is written. The last word is on ``drn_`` from edge c + 4 and is
       transferred on edge c + 5 at the earliest, so ``last_sent`` is never set before
       ``zero_done`` and ``ctl_drain_done`` comes on the same edge.
   * - drain ``address`` not cleared by ``start``
     - survives, no output can change
     - The address wraps to 0 at the 512th read of every drain and a reset clears it, so it is
       already 0 at every start. The top never starts a drain while one runs.

The last two rest on the rule that the top sends no drain start while a drain runs or in the cycle
of ``ctl_drain_done``, which ``drain_start_alone`` checks in every run of the testbench. The drain
sees the start one edge later, so the rule implies a weaker one at the drain's own ports, no
``start`` while ``running`` or ``done`` is high. ``make prove`` checks
both mutants with ``scripts/prove_drain_mutants.sh``, which runs SymbiYosys with ``abc pdr`` on the
miter ``tests/formal/regen_part_drain_miter.sv``. The miter places ``regen_part_drain`` beside a
mutated copy with the same inputs, holds the reset in the first cycle, assumes the weaker rule and
asserts that all eight outputs are equal in every cycle. The script writes each mutated copy from
``rtl/regen_part_drain.sv`` at run time by a text edit that must match exactly once. It also runs a
mutant that must give a counterexample, and both survivors with the start rule removed. Any other
verdict, a time-out (600 s a proof, set by ``PROVE_DRAIN_LIMIT``) or a missing tool fails the
script. The whole run takes about 2.5 minutes on one thread. The times below are from one run, and
an earlier run took 16 s and 175 s for the two slowest proofs.

.. list-table::
   :header-rows: 1
   :widths: 34 12 34 10

   * - Mutant
     - Start rule
     - Result
     - Time
   * - ``zero_done`` of the drain stuck at 1
     - assumed
     - outputs equal, proved
     - 4 s
   * - drain ``address`` not cleared by ``start``
     - assumed
     - outputs equal, proved
     - 7 s
   * - drain ``address`` not incremented
     - assumed
     - ``address`` differs at step 3
     - 2 s
   * - drain ``address`` not cleared by ``start``
     - removed
     - ``address`` differs at step 4
     - 2 s
   * - ``zero_done`` of the drain stuck at 1
     - removed
     - ``done`` and ``running`` differ at step 1,541
     - 137 s

Without the rule a start during a drain keeps the old address in the mutant. A start that comes
while the last word of the running drain still waits on ``drn_`` clears ``zero_done``, and when
that word is taken the mutant ends the new drain at once.

Readings of the specification
-----------------------------

Where the specification leaves room, the testbench takes these readings:

- A window with a path count of zero is done at its swap, so it sets ``WINDOW_DONE``.
  *Pieris-REGEN interface* settles this in *Window sequencing*.
- An AXI address can still be accepted on the first ``axi_clk`` edge at or after the edge where
  the core enters reset, and it is answered with SLVERR. The rule that no AXI address is
  accepted while the core is in reset applies to the later handshakes, up to and including the
  first edge after ``rst_n`` rises. *Pieris-REGEN interface* settles this in *Clocks and
  resets*.
- An access that the AXI port accepted before the core reset may be answered OKAY (with its
  effect) or SLVERR (without). One whose address or data is taken on or after the second
  ``clk`` edge after ``rst_n`` falls cannot have been carried out, so it must get SLVERR.
  *Pieris-REGEN interface* settles this in *Clocks and resets*, which gives the last edge on
  which the core can carry it out.
- The write data channel accepts data while the core is in reset, as *Clocks and resets* says.
  The testbench checks the outcome of such a write but does not require its data handshake on a
  planned edge.
- A byte address that is not a multiple of 4 is not listed, so it gives SLVERR.
  *Pieris-REGEN interface* settles this in *Register map*.
- A low-word table write with byte strobes other than ``0xF`` gives SLVERR and leaves the
  staging register unchanged. *Pieris-REGEN interface* settles this in *Register map*.
- ``irq`` may follow a change of ``IRQ_STATUS`` or ``IRQ_ENABLE`` up to four ``axi_clk``
  cycles later, since it crosses from the core domain. *Pieris-REGEN interface* settles this
  in *Register map*, which gives the exact delay.

The testbench does not try to set and clear an ``IRQ_STATUS`` bit in the same cycle, nor does it
drive ``REFUSED_COUNT`` to saturation.

The AXI slave marks a held read for SLVERR only when it is taken on the edge where ``ARREADY``
falls for a core reset, since a read taken earlier is passed to the core or answered within the
shortest core reset that the interface page allows (4 ``clk`` cycles). A shorter core reset
could let such a read reach the core after the reset. Every core reset in the testbench lasts
at least 4 cycles, so no run shows this.
