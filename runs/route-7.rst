Partition signed off, and the top with its macro pairs against the spine's edges
================================================================================

Both levels were built by ``make part-final`` and ``make top-final`` from an empty ``build/``
with the flow of commit ``0297bac``, the partition at 8 threads and the top at 10. Each level
was then judged by ``signoff run signoff/LEVEL.toml``.

Partition
---------

The partition's flow changed in two places. Its LEF is now written from the power grid's
database (outline, pins, and obstructions over Metal1 to Metal5 widened to the whole outline),
so that the top reads one abstract at every stage. Before global routing, each SRAM input whose
driver stands more than 20 um from the pin is driven from a ``sg13g2_buf_4`` placed in the row
at the pin. That put 206 buffers in, and closed the 13 SRAM input slew misses of route-5 (worst
``A_ADDR[7]`` at 1.001 ns against 0.595 ns) at their cause: the long nets now end at a cell
input, and the wire inside the pin rows is short.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Notes
   * - placement, ideal clocks
     - +0.168
     -
     -
   * - clock tree
     - +0.016
     -
     - mean register latency 2.22 ns
   * - global route, before repair
     - -0.062
     - -0.045
     - no overflow
   * - global route, after repair
     - +0.070
     - +0.061
     - no slew or capacitance miss on the estimate
   * - detailed route
     -
     -
     - 0 violations, 26 minutes
   * - ECO round 1, nominal extraction
     - +0.262
     - +0.032
     - 22 slew misses; 4 cells added, 166 nets routed again
   * - ECO round 2, nominal extraction
     - +0.264
     - +0.030
     - 13 slew misses on one fanout net; 20 nets routed again
   * - sign-off, extracted
     - +0.247
     - +0.047 (fast)
     - no slew or capacitance miss

The sign-off run passes every check: ``SIGNOFF PASS regen_part: 30 passed; not applicable:
frozen, rebuilt, levels, faults``. A first run failed only on the open-item rows that it had made
stale, and a second one with ``--record`` wrote the partition's rows of ``runs/signoff.csv``.
Other figures: 210,360 um2 of cells, 24.34 mW, 0.73 m of wire, 7,442 timed endpoints. Stage
margins pass (gaps of 0.179, 0.231 and 0.177 ns under sign-off).

Run times at 8 threads: synthesis 18 s, placement 2 minutes, clock tree 1 minute, global route
1.2 minutes, detailed route 26 minutes, ECO 9 minutes, final 37 s, each view under 10 s. The
sign-off run takes 23 minutes at ``-j 4``.

Top
---

Cause and fix
~~~~~~~~~~~~~

In route-6 the context and path tables stood as a facing pair in the middle of the spine's east
end, with 222 um of rows above and below the pair. The placer filled those rows with ``u_ctrl``
logic whose nets end at the tables' pins in the channel, so every such net crossed a macro on
TopMetal1 with a via stack at each edge, and the router never cleared the spot (95 markers, 14
shorts, 3 Metal5 spacing markers, the LVS shorts and the RTL miss). Each pair now stands against
the spine's upper and lower edges, two rows clear of the partitions, with a placement blockage
over those rows. The logic of each pair therefore lies in its channel only (544 um high at the
tables and 400 um at the symbol buffers), and the pins face the channels.

The three root clock gates are moved by the clock tree stage to the middle of their registers.
Detailed routing runs to its default 64 iterations with three antenna rounds, and fails the
stage if violations remain. The top has one ECO round again.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-6
     - route-7
   * - placement, ideal clocks
     - +0.183 ns
     - +0.260 ns, 56,127 cells
   * - clock tree
     - +0.225 ns, latency 4.78 ns
     - +0.078 ns, hold +0.046 ns, latency 4.45 ns
   * - global route, before repair
     - -1.395 ns
     - -0.391 ns
   * - global route, after repair
     - +0.129 ns, hold +0.014 ns
     - +0.110 ns, hold +0.058 ns, no overflow

Detailed route and engineering change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - detailed route, iterations 0 to 7
     - 33,988 violations to 22 (16 Metal2 and 2 Metal3 spacing, 4 shorts); nothing routes over
       the tables now, and TopMetal1 carries 868 um of wire in all
   * - eighth stubborn-tile iteration
     - 22 to 0, about 15 minutes for the iteration
   * - antenna rounds 1 and 2
     - 53 nets over the ratio, then 3, then none; each round routes again to 0 violations
   * - detailed route stage in all
     - 1.96 hours at 10 threads, 6.2 GB
   * - ECO round 1, nominal extraction
     - -0.229 ns (TNS -0.400 ns), hold -0.013 ns, 18 slew misses; 69 cells added and 848 nets
       routed again, to 0 violations; 5 antenna nets then took an antenna round whose reroute
       stood at 7 violations in stubborn-tile iterations when this record was written

Global route read +0.110 ns and the nominal extraction of the routed database -0.229 ns, so the
gap between the estimate and extraction is still about 0.34 ns at the top. The layer RC script
on the routed top with the kit's values reads Metal2 capacitance 13.0% over, Metal3 5.6% over
and Metal4 10.5% under on the nets that run on one layer (Metal5 +3.1%, R within 1%). A
least-squares fit over all nets gives +19.7%, +4.6%, -11.8% and +1.8%. The fitted set for the
top passes the check on the data it came from, and the partition's fitted set does not (Metal2
-9.5% and Metal4 -9.8% on single-layer nets).

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/regen_top.toml -j 14`` on the final database. The items that route-6 left
open for routing, antenna, LVS, macros and structure now pass, and the run fails on their
open-item rows only because those rows have gone stale. The lines that still fail:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.14479 ns (at least 0), u_chipsynth/g_lane[0].u_lane.run$_DFFE_PN0P_/Q
        to u_chipsynth/fetch_address[34]$_DFFE_PP_/D; 5 of 20789 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.003145 ns (at least 0); 2 of 20785 endpoints miss
   fail slew/func/slow_1p08V_125C: 19 pins over; worst u_chipsynth/_40561_/A1 1.311 ns (at most 1)
   fail slew/func/typ_1p20V_25C: 198.05 ps (at most 150), u_ctrl/window_start$_DFF_PN0_/CLK; 51 of 9924 pins over
   fail registers: 926 of 9888 registers' next states differ from the RTL

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-7
   * - setup, slow corner
     - -0.589 ns, 5 endpoints
     - -0.145 ns, 5 endpoints
   * - hold, fast corner
     - -0.024 ns, 4 endpoints
     - -0.003 ns, 2 endpoints
   * - slew misses, slow corner
     - 125
     - 19
   * - clock slew, typical corner
     - 322 ps, 53 pins
     - 198 ps, 51 pins
   * - router markers and shorts
     - 95 and 14
     - 0 and 0
   * - LVS
     - 2 shorts
     - clean
   * - antenna nets
     - 7
     - 0
   * - worst static drop, VDD and VSS
     - average 1.78 mV
     - 0.269% and 0.530%

The RTL comparison still reads 926 registers, 846 of them unmatched by name (the lanes'
``fetch_address``, ``fetch_channel`` and ``code`` registers), with no short left in the layout.
Route-6's record put that miss on the shorts, which was wrong. The stage that renames or merges
those registers is not found yet.

The worst setup path runs through about 30 logic levels of the lanes' fetch-address logic,
which makes it the case for re-pipelining that the plan foresaw. The clock path of the reset
synchronizer shows 30 delay buffers in a row at the root, the builder's balancing of the free
tree against the gated ones.

Own scripts on route-7, with nominal parasitics at every corner for flat timing: the partition
passes flat in both modes (setup +0.229 ns, hold +0.026 ns), and the top across the hierarchy
passes at the slow and typical corners (setup +0.025 ns, hold +0.058 ns at slow) but fails hold
at the fast corner by -0.035 ns. The IR budget passes (sums of 0.373% on VDD and 0.620% on VSS
against 3%). Stage margins fail at the top, every stage reading above the sign-off -0.145 ns.

What was not run
~~~~~~~~~~~~~~~~

The top's DRC had not ended when this record was committed, and idle power was not run on the
route-7 netlists. The clock tree is the builder's, with the root gates moved, and its latency
of 4.45 ns is still far from the 3 ns that a designed trunk should give.

CI passed from clean clones of ``f43cf96`` and ``1ac02c6`` (the latter with the fitted layer RC), each in about 15 minutes beside the running layout jobs.
