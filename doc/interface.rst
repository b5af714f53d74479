Pieris-REGEN interface
======================

Pieris-REGEN rebuilds the uplink signal of every scheduled user, path by path and antenna by
antenna, and sends the sum to the canceller. You load a window's work through the AXI4-Lite
port and the symbol stream. A pulse on ``win_strobe`` starts the window. The engine adds the
tap-weighted chips of every path-antenna stream into a chip buffer of two antennas by 2,048
chips, and it drains the finished window on the canceller stream while the next window runs.

This page gives every port, register, field and rule that you need to drive the engine and to
check it. Numbers are decimal unless written with ``0x``. Signed values are two's complement.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Rate
     - Notes
   * - ``clk``
     - 115.2 MHz (8.6805 ns)
     - Core clock, thirty times the chip rate.
   * - ``axi_clk``
     - 57.6 MHz (17.361 ns)
     - Divided from the same source as ``clk``. Every rising edge of ``axi_clk`` coincides
       with a rising edge of ``clk``.
   * - ``rst_n``
     - active low
     - Core domain reset. Hold it low for at least 4 ``clk`` cycles.
   * - ``axi_rst_n``
     - active low
     - AXI domain reset. Hold it low for at least 4 ``axi_clk`` cycles.

Each reset pin is sampled by a two-stage synchronizer on its own clock. On the third edge after
the pin falls, every signal that the domain sends to the other domain is forced to its idle
value by flip-flops that the domain reset does not clear, and the domain enters reset just after
that edge. It leaves reset on the third edge after the pin rises. Assertion and release therefore
both follow clock edges. The clocks must run while a reset is applied. A reset of one domain
therefore never changes a crossing signal between clock edges, and the other domain sees only
idle handshakes. While ``test_mode`` is high each domain reset follows its pin directly.

What each reset does:

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low, ``axi_rst_n`` high
     - Every core register returns to its reset value, so ``IRQ_ENABLE`` and ``PATH_COUNT``
       read 0 afterwards and ``irq`` falls on the first ``axi_clk`` edge after the core enters
       reset. The window in progress, the drain, the pending strobes and the symbol load are
       abandoned. A drain cut short ends without ``cnc_last`` and its remaining words are
       lost. ``sym_ready`` and ``cnc_valid`` are low. AXI accesses are answered as described
       below. When the core leaves reset the four partitions clear the whole chip buffer, and
       ``STATUS.CLEAR_DONE`` is set on the 517th ``clk`` edge after the edge where the core
       leaves reset. Table and symbol buffer contents are not cleared, but the symbol load and
       the staging register are empty, so a high-word write is answered with SLVERR until a
       low word is written again (see *Table access*).
   * - ``axi_rst_n`` low, ``rst_n`` high
     - The AXI slave and ``irq`` return to idle (``irq`` low, every ready and valid low). The
       core keeps running: windows, drains, strobes and registers are unaffected. An access
       that the slave had passed to the core is carried out there, but its response is lost.
       An access that it had not passed has no effect. ``irq`` takes the level of
       ``IRQ_STATUS`` and ``IRQ_ENABLE`` again on the first ``axi_clk`` edge after the domain
       leaves reset.
   * - both low
     - As the first row, with the AXI slave idle as in the second.

No port accepts a transfer while the logic behind it is in reset. A transfer on the edge where
the core enters reset still takes place: a symbol word or a strobe taken on that edge is lost
with the load and the pending strobes, and a canceller word transferred on it has been sent.

The core carries out an AXI access only on a ``clk`` edge that falls between two ``axi_clk``
edges, and only up to the second ``clk`` edge after ``rst_n`` falls. An access that it has
carried out by then is answered as usual. Every other access that the slave has accepted is
answered with SLVERR and has no effect. A write is accepted with its address, so a write whose
address was accepted before the core reset is answered with SLVERR wherever its data arrives.
``AWREADY`` and ``ARREADY`` fall on the ``axi_clk`` edge at or after the edge where the core
enters reset and rise again on the ``axi_clk`` edge at or after the edge where it leaves reset.
An address can still be accepted on the edge where they fall, and it is answered with SLVERR.
``WREADY`` stays high while the core is in reset, so write data can be taken then. It waits in
the slave for its address, which is accepted once the core is out of reset. An OKAY response
always means that the access took effect, and SLVERR that it had none. You cannot place an
access against the reset, so an access in flight can get either answer. Read the response, and
repeat an access answered with SLVERR once the core is out of reset, writing both words of a
table entry again.

The slave passes an access to the core on an ``axi_clk`` edge up to the second after
``axi_rst_n`` falls. The response of every access in flight at an AXI reset is lost, so after
the reset you must read back or repeat every access that had not been answered, and write both
words of a table entry again if either word was in flight. An access that the core took can
still be waiting for the tables when the AXI domain leaves reset. The core carries it out and
gives it no answer, and the slave passes no new access to the core until the core has finished
the old one, so the first access after an AXI reset can be answered up to 2 ``axi_clk`` cycles
later than the table below gives.

The first cycle after a reset ends is an ordinary cycle. A symbol word or a
strobe presented in that cycle is handled as at any later time (a strobe is then held pending
until the clear is done), and an AXI address is accepted as soon as its ready is high.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``axi_clk``
     - in
     - 1
     -
     - Clocks
   * - ``rst_n``, ``axi_rst_n``
     - in
     - 1
     -
     - Resets
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``axi_clk``
     - Write address (byte address)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     - Write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - Byte strobes. Only ``0xF`` is accepted. Other values give SLVERR and no effect.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     - Write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - Write response (0 OKAY, 2 SLVERR)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     - Write response handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - Read address (byte address)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     - Read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - Read data (zero with SLVERR)
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - Read response (0 OKAY, 2 SLVERR)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     - Read data handshake
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - Level interrupt, high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is set in both
   * - ``sym_data``
     - in
     - 64
     - ``clk``
     - Symbol word
   * - ``sym_valid``, ``sym_ready``
     - in, out
     - 1
     - ``clk``
     - Symbol stream handshake
   * - ``sym_last``
     - in
     - 1
     - ``clk``
     - Marks the last word of a window's symbols
   * - ``win_strobe``
     - in
     - 1
     - ``clk``
     - One-cycle window strobe from the timing unit
   * - ``cnc_data``
     - out
     - 32
     - ``clk``
     - Chip sum, Q in bits 31:16 and I in bits 15:0
   * - ``cnc_valid``, ``cnc_ready``
     - out, in
     - 1
     - ``clk``
     - Canceller stream handshake
   * - ``cnc_last``
     - out
     - 1
     - ``clk``
     - Marks the last word of a window
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode. Both low in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - Scan chains

The AXI port follows AXI4-Lite with 32-bit data. ``AWPROT`` and ``ARPROT`` are not present. The
slave accepts one write and one read at a time, and when both wait they take turns. ``BVALID``
or ``RVALID`` rises at the earliest on the ``axi_clk`` edge after the last handshake of the
access. The table gives the ``axi_clk`` cycles from that handshake to the edge where the response
rises. The longest figures include the wait for the sequencer, which reads a table for at most
eight ``clk`` cycles in a row. An access that waits for its turn behind an access of the other
direction also waits for that access to be answered.

.. list-table::
   :header-rows: 1

   * - Access
     - Sequencer idle
     - Longest
   * - Register access, low-word table write, or an access that the register map answers with
       SLVERR
     - 3
     - 3
   * - High-word table write
     - 3
     - 7
   * - Table read
     - 5
     - 9
   * - Write with a byte strobe other than ``0xF``
     - 1
     - 1

A transfer on a stream port takes place on a rising edge of ``clk`` where valid and ready are
both high. A stream source must keep valid and data stable until the transfer.

Register map
------------

Registers are 32 bits wide at word addresses. Reserved bits read as zero and ignore writes. An
access to an address that is not listed or not a multiple of four gives SLVERR, and so does a
write to a read-only register. A write with a byte strobe other than ``0xF`` is answered with
SLVERR by the AXI slave itself and never reaches the core.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x52470001``
     - Block identifier and version
   * - ``0x0004``
     - ``STATUS``
     - RO
     - 0
     - Engine state, fields below
   * - ``0x0008``
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Event bits, fields below. Writing 1 clears a bit.
   * - ``0x000C``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - One enable for each ``IRQ_STATUS`` bit
   * - ``0x0010``
     - ``PATH_COUNT``
     - RW
     - 0
     - Bits 8:0. Number of path entries (0 to 256) of each window that swaps in from now
       on. A value of 257 to 511 in bits 8:0 is stored as 256, and bits 31:9 are ignored.
   * - ``0x0014``
     - ``SEQ_POSITION``
     - RO
     - 0
     - Bits 8:0. Index of the next path entry that the running window will read. After the
       window's last context read it holds the window's count until the next swap. It stays 0
       through a window with a count of zero.
   * - ``0x0018``
     - ``CONTEXT_GUARD``
     - RO
     - 0
     - Bits 8:0. Lowest context index that the running window may still read. After the
       window's last context read it holds 256 until the next swap. It stays 0 through a window
       with a count of zero.
   * - ``0x001C``
     - ``BUSY_CYCLES``
     - RO
     - 0
     - Cycles of ``clk`` from the swap to window done, for the last finished window
   * - ``0x0020``
     - ``REFUSED_COUNT``
     - RO
     - 0
     - Bits 15:0. Table writes refused since reset, saturating at 65,535
   * - ``0x0024``
     - ``WINDOW_COUNT``
     - RO
     - 0
     - Swaps since reset, wrapping at 2^32
   * - ``0x1000`` to ``0x17FC``
     - context table
     - RW
     -
     - Entry i at ``0x1000 + 8i`` (bits 31:0) and ``0x1004 + 8i`` (bits 63:32)
   * - ``0x2000`` to ``0x27FC``
     - path table
     - RW
     -
     - Entry i at ``0x2000 + 8i`` (bits 31:0) and ``0x2004 + 8i`` (bits 63:32)

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``CLEAR_DONE``
     - The partitions have cleared the chip buffer after ``rst_n``
   * - 1
     - ``WINDOW_ACTIVE``
     - A window has been swapped in and is not done
   * - 2
     - ``DRAIN_ACTIVE``
     - A drain has started and has not finished
   * - 3
     - ``SYMBOLS_LOADED``
     - The symbol load for the next window is complete
   * - 11:8
     - ``PENDING_STROBES``
     - Strobes received and not yet served (0 to 15)

``IRQ_STATUS`` and ``IRQ_ENABLE`` fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``WINDOW_DONE``
     - every update of a window has been written into the chip buffer
   * - 1
     - ``DRAIN_DONE``
     - the last word of a drain has been transferred on ``cnc_`` and its half is clear
   * - 2
     - ``OVERRUN``
     - a strobe could not be served in the cycle that it arrived
   * - 3
     - ``WRITE_REFUSED``
     - a table write was refused by the rule below
   * - 4
     - ``SATURATION``
     - a window that has just finished had a saturated product or sum

If a bit is set and cleared by the host in the same cycle, it stays set. ``irq`` is registered
in the core and again in the AXI domain. It changes on the second or third ``clk`` edge after
``IRQ_STATUS`` or ``IRQ_ENABLE`` changes, always on an ``axi_clk`` edge. After a write to either
register ``irq`` has its new level one ``axi_clk`` cycle after ``BVALID`` rises.

Table access
------------

Both tables are 256 entries of 64 bits in single-port SRAM. A 64-bit entry is written in two
steps. A write to the low word (``+0``) is held in a staging register and answers OKAY.
A write to the high word (``+4``) writes the high word and the staged low word together into the
entry, and it is the write that the table rule judges. One staging register serves both tables
and the entry index of a low-word write is not kept, so you must write the low word and then the
high word of the same entry. The staged word stays until the next low-word write, so a second
high-word write without a new low word writes the same low word. A core reset empties the
staging register, and a high-word write that finds it empty is answered with SLVERR and has no
effect. That answer is not a refusal by the table rule, so ``REFUSED_COUNT`` and
``WRITE_REFUSED`` do not change. A read of either word reads the table itself, not the staging
register.

The sequencer has priority on each table, and it reads a table for at most eight ``clk`` cycles
in a row. An AXI access to a table waits for a cycle in which the sequencer does not read that
table. A write is carried out at the end of the first such cycle that ends on a ``clk`` edge
between two ``axi_clk`` edges, and a read starts in the first such cycle. A host access and a
sequencer read therefore never share a cycle. The entry takes the written value on the next
edge.

The table rule protects the running window. A window is running from its swap until window
done. While a window is running, a high-word write is refused (SLVERR, no change, ``REFUSED_COUNT``
counted and ``WRITE_REFUSED`` set) when:

- it goes to a path entry whose index is at or above ``SEQ_POSITION``, or
- it goes to a context entry whose index is at or above ``CONTEXT_GUARD``.

Outside a running window every table write is accepted. You should therefore write the next
window's entries behind the sequencer, or after window done.

``CONTEXT_GUARD`` holds the context base of the path entry that the sequencer read last. It is 0
from the swap until the first path entry has been read. It takes each entry's base on the third
``clk`` edge after the sequencer's read of that path entry, before the first context read of the
entry, and becomes 256 on the edge where the sequencer issues the last context read of the
window. ``SEQ_POSITION`` moves past entry i on the edge where the last context read of entry i
is issued. Path entries at or above the window's count stay protected until window done. The
guard only protects a window whose entries follow three rules: the path entries of one user are
adjacent, context bases never decrease from one path entry to the next, and the entries of one
user do not pass context entry 255 (the sequencer's context address wraps to entry 0, below the
guard). The host must keep to all three.

When a table write meets another request, the result is as follows.

.. list-table::
   :header-rows: 1

   * - Write meets
     - Result
   * - A sequencer read of the same table
     - The sequencer reads first. The write is carried out on a later edge and judged there.
   * - A sequencer read of the same entry
     - The sequencer reads the old contents. The write is then refused, because the entry is
       still at or above ``SEQ_POSITION`` or ``CONTEXT_GUARD``. After the last context read of
       a window the guard is 256, so such a write is accepted and lands after that read.
   * - A change of ``SEQ_POSITION`` or ``CONTEXT_GUARD``
     - The write is judged against the value before the edge. Both only grow during a window,
       so the older value protects at least as much as the newer one.
   * - The swap
     - The write is judged as outside a window and accepted, and the new window reads the new
       contents.
   * - Window done
     - The write is judged by the rule above, since the window is still running in that cycle.

You cannot place a write against a swap, because a pending strobe can be served in any cycle.
A write to an entry that the next window reads must therefore be answered before that
window's strobe, or it must go behind the sequencer. An entry keeps its old contents after a
refused write.

Window sequencing
-----------------

The engine has two halves of the symbol buffer and two halves of the chip buffer. In each
window one symbol half is read by the lanes while the other is loaded from ``sym_``, and one
chip half accumulates while the other is drained. The swap exchanges both pairs.

Each ``clk`` edge that samples ``win_strobe`` high gives one strobe, so a pulse that is high on
two edges gives two strobes. A strobe is counted in ``PENDING_STROBES`` on the edge after the one
that samples it, unless it is served on that edge. The count that a strobe finds is the one
before the edge, also on the edge of a swap. A strobe that finds the count at 15 is therefore
lost and only sets ``OVERRUN``, even when a swap takes place on the same edge. The engine serves
one pending strobe with a swap as soon as every condition below holds:

1. no window is running,
2. the drain started at the previous swap has finished,
3. the chip buffer has been cleared after ``rst_n`` (``CLEAR_DONE``), and
4. if ``PATH_COUNT`` is not zero, the symbol load for the new window is complete.

A strobe that cannot be served in the cycle that it arrives sets ``OVERRUN``. Strobes are
served one swap each, in order, so a late window delays the later ones instead of being
skipped.

A strobe is registered at the pin, so a strobe that is served in its cycle gives the swap on
the next edge. The first window after a core reset accumulates in chip half 0 and reads symbol
half 0, and both pairs of halves change at every swap, also for a window with a count of zero.

At the swap the engine copies ``PATH_COUNT`` as the new window's count, sets ``SEQ_POSITION``
and ``CONTEXT_GUARD`` to 0, adds one to ``WINDOW_COUNT``, empties the symbol load, and starts
the drain of the window that just finished if that window had a non-zero count. A window with
a count of zero is done at its swap, so it sets ``WINDOW_DONE`` on that edge, ``BUSY_CYCLES``
reads 0, and it is not drained later, because its half is still clear.

The swap copies the value that ``PATH_COUNT`` holds before its edge, so a write carried out on
the edge of the swap applies to the window after it. Because a pending strobe can be served in
any cycle, write ``PATH_COUNT`` for a window after the swap of the window before it
(``WINDOW_COUNT`` has advanced) and before the window's own strobe. The value in the register
also decides rule 4 while the strobe waits.

The sequencer reads path entries in index order and hands each stream to the first free lane.
Window done is raised when every update of the window has been written into the chip buffer.
``BUSY_CYCLES`` then holds the ``clk`` edges from the swap to the edge where
``WINDOW_ACTIVE`` falls (wrapping at 2^32), and ``SATURATION`` is set if
any product or sum of the window saturated.

Symbol stream
-------------

Words on ``sym_`` go to the symbol half that the next window will read, at word addresses 0,
1, 2 and on. The load is complete at the transfer that has ``sym_last`` high, or at the 512th
word. ``sym_ready`` is then low until the next swap. It is also low while the core is in reset.
Bit b of a word holds one symbol. A bit of 0 is the symbol +1 and a bit of 1 is -1.

A window covers chip positions p = 0 to 2,303 of each user. Position p = 256 + n is window chip
n, so the 256 positions before the window serve paths with a delay. A channel with spreading
factor SF has symbol s = floor(p / SF) at position p, and that symbol is bit (s mod 64) of word
``base + floor(s / 64)``, where ``base`` is the channel's symbol base. A channel therefore needs
ceil(2304 / SF / 64) words (18 at SF 2, 1 at SF 64 and above). The word address wraps from 511
to 0.

A word of a symbol buffer half keeps its value until a load writes it again. A window whose load
is shorter than its channels' words therefore reads the words of earlier loads beyond it.

A strobe that waits only for the load (rule 4) is served on the edge after the transfer that
completes it. Since ``sym_ready`` is low from that transfer to the swap, no word meets such a
swap. A word can meet a swap only when the window that swaps in has a count of zero and does not
wait for its load. The swap then ends the load without completing it, and a word transferred on
the edge of the swap is word 0 of the new load. Send a window's words only after the swap of the
window before it, or a zero-count swap can drop them.

Table formats
-------------

A user occupies consecutive context entries: a header at the context base, followed by one
entry for each of its code channels.

Header entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 24:0
     - ``x_state``
     - Scrambling x register at position 0, bit k = x(k)
   * - 49:25
     - ``y_state``
     - Scrambling y register at position 0, bit k = y(k)
   * - 52:50
     - ``channels``
     - Number of code channels minus one (1 to 8 channels)

Channel entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``gain``
     - Unsigned amplitude, 0 to 255
   * - 15:8
     - ``code``
     - OVSF code index, less than SF
   * - 18:16
     - ``sf_log``
     - log2(SF) minus one, so SF = 2 to 256
   * - 19
     - ``branch``
     - 0 for I, 1 for Q
   * - 28:20
     - ``symbol_base``
     - First symbol word of the channel

Path entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``context_base``
     - Context index of the user's header
   * - 8
     - ``antenna``
     - Receive antenna, 0 or 1
   * - 16:9
     - ``delay``
     - Path delay in chips, 0 to 255
   * - 28:17
     - ``tap_i``
     - Signed tap, real part
   * - 40:29
     - ``tap_q``
     - Signed tap, imaginary part
   * - 44:41
     - ``shift``
     - Product shift, 0 to 15

Other bits of every entry are reserved and must be written as zero. They are ignored.

Chip synthesis
--------------

For a user at position p, each code channel c contributes

    v_c(p) = sym_c(p) * ovsf_c(p) * gain_c

where sym_c is +1 or -1 from the symbol stream. With SF = 2^L and m = p mod SF, the OVSF chip
follows the code tree: ovsf = (-1)^popcount(code AND rev_L(m)), where rev_L reverses the L low
bits of m. The channels of each branch are summed into 12-bit values I(p) and Q(p).

The long scrambling code is built from two 25-bit registers X and Y, loaded from the header for
p = 0. One step advances them by one position:

    X'[k] = X[k+1] and Y'[k] = Y[k+1] for k < 24
    X'[24] = X[0] xor X[3]
    Y'[24] = Y[0] xor Y[1] xor Y[2] xor Y[3]

With the registers at position q, c1(q) = X[0] xor Y[0] and
c2(q) = X[4] xor X[7] xor X[18] xor Y[4] xor Y[6] xor Y[17]. As values, C1 = 1 - 2*c1 and
C2 = 1 - 2*c2. Position p uses C1 at p and C2 at the even position e = 2 * floor(p / 2), with
s = +C2(e) for even p and -C2(e) for odd p. The chip is then

    chip_i(p) = C1(p) * (I(p) - s * Q(p))
    chip_q(p) = C1(p) * (Q(p) + s * I(p))

which fits 13 bits. The registers run continuously over the 2,304 positions of a window, so the
host gives each window's register values at its position 0. A radio frame that restarts the
code inside a window is not handled by the engine.

Accumulation
------------

A path with delay d on antenna a adds to window chip n (0 to 2,047) of that antenna the product
of its tap and the user's chip at position p = n - d + 256:

    re = chip_i * tap_i - chip_q * tap_q
    im = chip_i * tap_q + chip_q * tap_i

Each part is rounded by the shift, r = (x + h) >> shift with h = 2^(shift-1) for a shift above 0
and h = 0 for a shift of 0 (the shift is arithmetic), and then saturated to 16 bits
(-32,768 to 32,767). The rounded product is added to the stored chip with saturation at the same
bounds. A chip buffer word holds Q in bits 31:16 and I in bits 15:0.

The four lanes send their updates to the four partitions through a crossbar. In each cycle a
partition takes at most two updates, from the lanes that want it, in round-robin order that
starts after the lane it took last. A lane that is not taken keeps its update and its stream
waits, so no update is lost or merged. However close together the updates of one chip come, each
is added to the sum of all earlier ones.

The updates of one chip are added in an order that the engine chooses, and that order is free.
While no sum leaves the 16-bit range the result is the exact sum and does not depend on the
order. When every update of a chip has the same sign, saturation gives the same value in any
order. In any other case a saturated chip holds one of the values that some order of saturating
adds can give, and ``SATURATION`` is set for the window.

Drain and canceller stream
--------------------------

The drain sends the finished window on ``cnc_`` as 4,096 words: antenna 0 chips 0 to 2,047, then
antenna 1 chips 0 to 2,047. ``cnc_last`` is high on the last word only. Each word is cleared in
the chip buffer once it has been read, so the half is zero when ``DRAIN_DONE`` is set.
``cnc_valid`` can fall between words. ``cnc_ready`` may be held low for any time, and a long
stall makes the next swaps wait (rule 2 above).

The drain starts at the swap, on whose edge ``DRAIN_ACTIVE`` rises. Its ``clk`` edges are
counted from the swap and from the transfer of the last word.

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk`` edge
   * - ``cnc_valid`` rises with the first word
     - 8th after the swap
   * - First word transferred, with ``cnc_ready`` high
     - 9th after the swap
   * - ``DRAIN_ACTIVE`` falls and ``DRAIN_DONE`` is set
     - 2nd after the last word's transfer
   * - Earliest swap of a strobe that waits for the drain
     - 3rd after the last word's transfer

A drain never meets the updates of a window or the clear after ``rst_n`` in its half. The next
window that accumulates in a half swaps in only once that half's drain has finished, and no
window swaps in before ``CLEAR_DONE``.

Partition ports
---------------

A partition (``regen_part``) holds one quarter of the chip buffer: chip pair k of an antenna
(chips 2k and 2k+1) is in partition k mod 4 at local pair k div 4. Every ``upd_``, ``drn_`` and
``ctl_`` output of the partition and of the top comes from a flip-flop. The partition registers
every input except ``drn_ready``, which enables its drain output register directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and the top's synchronized core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains
   * - ``upd_valid``
     - in
     - 1
     - An update is on the ``upd_`` pins in this cycle
   * - ``upd_half``
     - in
     - 1
     - Chip buffer half that accumulates
   * - ``upd_antenna``
     - in
     - 1
     - Antenna
   * - ``upd_pair``
     - in
     - 8
     - Local pair index (0 to 255)
   * - ``upd_chip0_i``, ``upd_chip0_q``
     - in
     - 13
     - Chip for the even chip of the pair
   * - ``upd_chip1_i``, ``upd_chip1_q``
     - in
     - 13
     - Chip for the odd chip of the pair
   * - ``upd_tap_i``, ``upd_tap_q``
     - in
     - 12
     - Path tap
   * - ``upd_shift``
     - in
     - 4
     - Product shift
   * - ``drn_data``
     - out
     - 32
     - Drained chip, Q in bits 31:16 and I in bits 15:0
   * - ``drn_valid``, ``drn_ready``
     - out, in
     - 1
     - Drain stream handshake
   * - ``drn_last``
     - out
     - 1
     - Last word of the partition's drain
   * - ``ctl_drain_start``
     - in
     - 1
     - One-cycle pulse that starts a drain of the half on ``ctl_drain_half``
   * - ``ctl_drain_half``
     - in
     - 1
     - Half to drain, valid with ``ctl_drain_start``
   * - ``ctl_drain_done``
     - out
     - 1
     - One-cycle pulse when the drain has sent its last word and cleared its half
   * - ``ctl_clear_done``
     - out
     - 1
     - High from the end of the clear after reset until the next reset
   * - ``ctl_sat``
     - out
     - 1
     - One-cycle pulse for each update whose product or sum saturated

The partition accepts an update in every cycle. It drains its 1,024 words in the order antenna,
local pair, chip (even chip first), with ``drn_last`` on the last word. Each half has one slot a
cycle for an update, the clear and a drain read. An update takes it from the other two, and the
clear takes it from a drain read. The word of a request that loses is neither cleared nor read,
and a drain read that loses passes on the winner's word. The top therefore sends no update and
no drain start before ``ctl_clear_done``, no update to the half that is being drained, and no
drain start from ``ctl_drain_start`` up to and including the cycle of ``ctl_drain_done``.

An update is on the pins in the cycle where ``upd_valid`` is high. The port register captures it
on the next edge (edge 0), and its sums are written into the chip buffer on edge 4, five edges
after the pins. The limit is six edges from the pins, and a formal proof of the partition
(``make prove``) shows it for every update. An update reads its word on edge 1. The updates of
the same half that were on the pins in the three cycles before it write on edges 1 to 3, so the
partition forwards their sums from the pipeline instead of the read data. When more than one of
them holds the same word the newest sum is used.
