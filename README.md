# Pieris-REGEN

Pieris-REGEN is the uplink interference regeneration engine of a small-cell WCDMA NodeB, built on
IHP SG13G2 at 115.2 MHz. It rebuilds the received signal of every scheduled user, path by path
and for both receive antennas, from the decided symbols, code channels, long scrambling code and
each path's delay and complex tap, and it streams the per-chip sums to the canceller. The block is
a top level (`regen_top`) holding the control unit, the chip synthesizer and the path issuer,
with four placed copies of one hardened partition (`regen_part`) that hold the chip buffer.

<img src="runs/route-17-regen_top.png" alt="regen_top after routing" width="480">

The routed top of run route-17 with the partitions' layouts merged in: the four partitions, the
spine between them with the symbol buffers on the west and the context and path tables on the
east, each pair against the spine's edges, the top's logic in the channels between, and the
`cnc_` pins spread over the east channel. The routed partition alone is in
`runs/route-8-regen_part.png`.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 115.2 MHz (8.6805 ns), setup at 1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty | `regen_part` setup slack +0.511 ns; `regen_top` +0.285 ns (the partitions timed by their Liberty views); both signed off by `make signoff` | route-17 (the partition the same to the byte as route-8's) |
| Sustained rate | at least 6 chip updates a cycle over 60 streams | 7.80 (122,880 updates in 15,757 cycles), `UPD_QUEUE_DEPTH` 4 | bench `workload`, commit `8a550f8` |
| Write latency | at most 6 edges from the `upd_` pins | 5, for every update | formal proof (`make prove`), and the `write_latency` assertion in every bench run at commit `c13581a` |
| Cells | about 15,000 a partition and 15,000 of the top's own | 10,995 in the partition (the sign-off count) and 40,067 at the top without buffers and ties, after synthesis | route-5, placement-2 |
| Placed cells | about 75,000 | about 118,800 before the top's clock tree (4 x 14,366 and 61,301); the top's sign-off counts 71,680 after its tree, repairs and diodes | route-17 |
| SRAMs | 20 | 20 | synthesis |
| Partition floorplan | 1.4:1 at 52% starting utilization | 1.400:1 core, 52.0% planned, 56.16% routed | route-7, `scripts/check_floorplan.tcl` |
| Channels between partitions | at most 40 um | 20.16 um | placement-2 |
| Hold | slow and fast corners | `regen_part` +0.040 ns at the fast corner; `regen_top` +0.068 ns at the fast corner | route-17 |
| Electrical | Liberty and SDC slew, capacitance and fanout limits | no miss at either level; `regen_top` clock slew 108 ps against 150 ps and `clk` port skew 0.360 ns against 0.5 ns (route-17's first sizing pass left one net at 1.347 ns against 1.0 ns, closed in the sizing stage, `runs/route-17.rst`) | route-17 |
| Static IR drop | 3% a rail (1.5% each level) | worst pin, typical corner: `regen_part` 0.080% (VDD) and 0.092% (VSS), `regen_top` 0.230% and 0.231%, sums 0.310% and 0.322% | route-17, `scripts/ir_budget.py` |
| Flat timing | every mode and corner | `regen_part` passes (setup +0.531 ns, hold +0.026 ns); across the hierarchy the top passes in both modes at every corner (setup +0.356 ns at slow, hold +0.026 ns at fast), nominal parasitics at every corner | route-17, `scripts/flat_timing.sh` |
| Idle power | at most 15% of full load | 8.68% on the final netlists with their parasitics | route-17, `scripts/idle_power.sh final` |
| Layer RC | within 5% of extraction, judged on the least-squares fit | **open**: the partition's Metal2 capacitance extracts +5.4% over the flow's value (missed by 0.4%; Metal3 -3.9%, Metal4 -0.2%, Metal5 +4.2%, R within 0.7%), as in every run since route-8; route-17's top reads Metal2 +2.3%, Metal3 +3.4%, Metal4 -3.8% and Metal5 -10.8% (missed), R within 0.2% (route-16: +6.9%, +2.7%, +8.2%, -12.2%) | route-17, `scripts/layer_rc.sh` |
| Stage margins | within 0.3 ns of sign-off, never above | **open**: `regen_part` passes with margins fitted to route-7 and route-8 (0.224, 0.284 and 0.251 ns under +0.511 ns), read again only on the same databases; `regen_top`, with margins set from route-16, fails on route-17 at placement and global route (0.415, 0.267 and 0.353 ns under its +0.285 ns sign-off), after passing on the release-1.0 top | route-17, `scripts/stage_margins.py` |
| DRC, LVS | clean | `regen_part` clean; `regen_top` clean | route-17 |

The figures come from the runs named in the last column, recorded in `runs/`. Route-17 built
both levels by make from an empty `build/` folder. The cell counts are above the first
estimate, and the plan's sizes section gives the cause and the corrected figures.

Open items, including the weaknesses found so far, are listed in `signoff/pending`.

## Status

Route-17 (`runs/route-17.rst`) built both levels by make from an empty `build/` folder on a
machine that held no earlier database, with the changed control unit of commit `d2f9245`, and
ran `make -j2 signoff` at commit `8bb9bfa`:

- `regen_part`: **SIGNOFF PASS**, and **SIGNOFF PASS** with `--release`. Every database is the
  same to the byte as route-16's and the release-1.0 run's (GDS `a223580c`), so the partition
  is the one signed off since route-11. Its hand-off views pass `scripts/check_views.py`.
- `regen_top`: **SIGNOFF PASS** (31 checks, DRC and LVS clean): setup +0.285 ns at the slow
  corner, hold +0.068 ns at the fast corner, worst static IR drop 0.231%, 142.7 mW on the
  workload. This is the first top signed off by `make signoff` from an empty build. Its shift
  simulation through all eight chains of the final netlist, with the partitions' final netlists,
  passes (`make scan-final`), as does the chain check of both final databases.

Own checks of `make signoff` on route-17: flat timing across the hierarchy passes at both levels
(the top's setup +0.356 ns at slow, hold +0.026 ns at fast), the IR budget passes (sums 0.310%
and 0.322%), the scan shift simulation and chain check of both final netlists pass, and
idle power passes (8.68% of full load against 15%). Two flow figures stay open after three attempts each (`signoff/pending`):
the layer RC (the partition's Metal2 capacitance +5.4%, the top's Metal5 -10.8%; limit 5%) and
the stage margins (the top's margins set from route-16 leave placement and global route 0.415
and 0.353 ns under route-17's sign-off, against the window of 0.3 ns).

The top's sizing stage needed one change on the way (commit `2602e14`): its first pass left a
2.4 mm net behind a `sg13g2_buf_4` at 1.347 ns of slew against 1.0 ns at the slow corner, and the
stage now sizes such drivers to the largest size of their cell with the corners' extraction
loaded. A stricter antenna deck than the kit's, run as a probe on the merged top GDS, still
finds three partition inputs over the ratio of 220 that the sign-off command's notes let stand
(worst 240.4, against 516.3 before the abstract carried gate areas; `boundary_antenna`), which
neither the flow nor the sign-off sees. No ECO script or patch outside the flow exists: the
ECO and sizing stages are part of every build.

The top also gives **SIGNOFF PASS** with `--release` (04:20 to 04:47). The block is **not yet
released**: the top's hand-off views and `make check-views` on them have not been built, and
`v1.0` is not tagged. The partition's views pass
`scripts/check_views.py`.

On this machine the partition's stages took 55 minutes and the top's about 2.5 hours to its final
stage, and `make -j2 signoff` 69 minutes, most of it the top's DRC. The top's clock tree puts the mean `clk`
register arrival at 4.18 ns at the slow corner (flow estimate) against the aim of about 3 ns
(`top_clock_latency`). `signoff/pending` holds every open item with its figures.

## RTL freeze

The RTL was last changed at commit `d2f9245`, for three faults of the control unit around a
reset of one domain, each shown by a failing bench case that is kept (`core_reset` and
`axi_reset`). A write whose address came before a core reset was carried out once the core was
back, with the staging register emptied by the reset, and answered OKAY. A high-word write after
a core reset stored a low word of zero behind an OKAY. After an AXI reset of 4 cycles the first
access could take the response of an access that the core had taken before the reset, and was
never carried out. The slave now answers every access accepted before a core reset with SLVERR,
a high-word write that finds the staging register empty gets SLVERR, and no new access reaches
the core until it has finished the old one; the host rule for short AXI resets is gone. Commit
`49d148c` puts back the partition's latency and obligation assertions and the drain merge's and
re-pairing's last-word checks, held off until the first reset has ended, with the synthesized
netlists of both levels unchanged.

Before that the RTL changed at commit `91c6895` (route-10's `rtl` check found each lane's
`active[0]` folded to a constant by synthesis) and at commit `a2e3ee1` (route-7's setup miss on
the lanes' fetch-address path). The update queues stay away from their partitions' port corners
without an RTL change, because the paths into the `upd_` pins keep at least 5.274 ns of setup
slack (the plan's floorplan section). Any later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, Python 3 with NumPy, and the machine's sign-off command `signoff`, which is the
project's sign-off tool. The test command, which CI runs, is:

```sh
make ci
```

It runs the sign-off command's lock, design, bench, coverage and mutation checks on both levels, the
four-state reset check, the partition flow through placement with the floorplan check, the
sign-off command's early constraint checks on both levels, the partition's scan shift
simulation, the fixed-input cases of the own layer RC, stage margin and IR budget scripts, and
the formal proofs (`make prove`: the partition's write latency and the two drain mutants that
cannot change an output). `make part top` builds both levels through placement, `make all-final`
takes both on to GDS, `make signoff` runs the sign-off command on both levels and then the
project's own scripts (`flat-timing`, `layer-rc`, `stage-margins`, `idle-power`, `ir-budget`,
`scan-final`, the scan shift simulation of both final netlists, `chains-final`, the chain check
of both final databases, and the four-state reset and floorplan checks),
and `make views` writes the hand-off views of both levels (`make check-views` checks them).
`make signoff` runs the levels one after the other, since the Makefile holds `.NOTPARALLEL`
(`-j2` changes nothing). The release
command, from a fresh clone with an empty `build/`, is:

```sh
make -j2 signoff && make views && make check-views
signoff run signoff/regen_part.toml --release --out build/release/regen_part
signoff run signoff/regen_top.toml --release --out build/release/regen_top
```
`make congestion` draws each level's global-route congestion map (`build/LEVEL/congestion.png`), `make scan-sim` shifts through every scan chain of both placed levels, and `make check-cases`
shows the own scripts failing on their bad inputs in `tests/cases/`. Results go to `build/`.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; wrappers for SRAMs, clock gates and reset synchronizers in `rtl/lib/` |
| `tb/`, `model/`, `tests/` | testbench, reference model, generated test cases, own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | flow library, generated kit set-up, per-level set-up, floorplan, grid, clock, ECO and sizing files |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, plan, review table, verification, integration notes |
| `runs/` | run table, run records and layout pictures |
