# Pieris-REGEN

Pieris-REGEN is the uplink interference regeneration engine of a small-cell WCDMA NodeB, built on
IHP SG13G2 at 115.2 MHz. It rebuilds the received signal of every scheduled user, path by path
and for both receive antennas, from the decided symbols, code channels, long scrambling code and
each path's delay and complex tap, and it streams the per-chip sums to the canceller. The block is
a top level (`regen_top`) holding the control unit, the chip synthesizer and the path issuer,
with four placed copies of one hardened partition (`regen_part`) that hold the chip buffer.

![regen_top after placement](runs/placement-2-regen_top.png)

The picture is the top after detailed placement (run placement-2, commit `eb35c0f`): the four
partitions around the spine, the symbol buffers at its west end and the tables at its east end.

## Status

The design is **not signed off**. The RTL, the testbench and the flow exist for both levels. The
partition is routed and has GDS, and the sign-off command passes every check on it except
`electrical` (slew and port buffers) and `record`. The top is placed, and its clock tree, routing
and sign-off run are still to come.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 115.2 MHz (8.6805 ns), setup at 1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty | `regen_part` setup slack +0.082 ns in the sign-off run; `regen_top` placed WNS +1.135 ns with ideal clocks | route-1, placement-2 |
| Sustained rate | at least 6 chip updates a cycle over 60 streams | 7.80 (122,880 updates in 15,757 cycles), `UPD_QUEUE_DEPTH` 4 | bench `workload`, commit `8a550f8` |
| Write latency | at most 6 edges from the `upd_` pins | 5, for every update | formal proof, `make prove` |
| Cells | about 15,000 a partition and 15,000 of the top's own | 10,744 and 40,067 after synthesis, without buffers and ties | placement-2 |
| Placed cells | about 75,000 | about 109,000 (4 x 13,267 and 55,787) | placement-2 |
| SRAMs | 20 | 20 | synthesis |
| Partition floorplan | 1.4:1 at 52% starting utilization | 1.400:1 core, 52.0% planned, 54.4% placed | placement-2, `scripts/check_floorplan.tcl` |
| Channels between partitions | at most 40 um | 20.16 um | placement-2 |
| Hold | slow and fast corners | `regen_part` +0.036 ns (fast), +0.212 ns (slow); `regen_top` not run | route-1 |
| Static IR drop | 3% a rail (1.5% each level) | `regen_part` 0.10%; `regen_top` not run | route-1 |
| Idle power | at most 15% of full load | not run | |
| Layer RC | within 5% of extraction | not run | |
| Stage margins | within 0.3 ns of sign-off, never above | `regen_part` global route +0.194 ns against +0.082 ns, 0.11 ns above (missed); `regen_top` not run | route-1 |
| DRC, LVS | clean | `regen_part` clean; `regen_top` not run | route-1 |

The figures come from the runs named in the last column, recorded in `runs/`. The cell counts are
above the first estimate, and the plan's sizes section gives the cause and the corrected figures.

Open items are listed in `signoff/pending`.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, Python 3 with NumPy, and the machine's sign-off command `signoff`, which is the
project's sign-off tool. The test command, which CI runs, is:

```sh
make ci
```

It runs the sign-off command's lock, design, bench, coverage and mutation checks on both levels, the
four-state reset check, the partition flow through placement with the floorplan check, and the
sign-off command's early constraint checks on both levels, the partition's scan shift simulation
and the formal proof of the partition's write latency. `make part top` builds both levels through
placement, `make part-final` takes the partition on to GDS, and `make scan-sim` shifts through
every scan chain of both placed levels. Results go to `build/`.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; wrappers for SRAMs, clock gates and reset synchronizers in `rtl/lib/` |
| `tb/`, `model/`, `tests/` | testbench, reference model, generated test cases, own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | flow library, generated kit set-up, per-level set-up, floorplan, grid, clock and ECO files |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, plan, review table, verification, integration notes |
| `runs/` | run table, run records and layout pictures |
