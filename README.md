# Pieris-REGEN

Pieris-REGEN is the uplink interference regeneration engine of a small-cell WCDMA NodeB, built on
IHP SG13G2 at 115.2 MHz. It rebuilds the received signal of every scheduled user, path by path
and for both receive antennas, from the decided symbols, code channels, long scrambling code and
each path's delay and complex tap, and it streams the per-chip sums to the canceller. The block is
a top level (`regen_top`) holding the control unit, the chip synthesizer and the path issuer,
with four placed copies of one hardened partition (`regen_part`) that hold the chip buffer.

<img src="runs/route-16-regen_top.png" alt="regen_top after routing" width="480">

The routed top of run route-16 with the partitions' layouts merged in: the four partitions, the
spine between them with the symbol buffers on the west and the context and path tables on the
east, each pair against the spine's edges, the top's logic in the channels between, and the
`cnc_` pins spread over the east channel. The routed partition alone is in
`runs/route-8-regen_part.png`.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 115.2 MHz (8.6805 ns), setup at 1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty | `regen_part` setup slack +0.511 ns; `regen_top` +0.057 ns (the partitions timed by their Liberty views); both signed off; the release run's top (commit `d2107a6`) **misses** by 0.0006 ns on one endpoint (`signoff run --release`) | release-1.0 partition (route-8's databases to the byte), route-16 top, release-1.0 top |
| Sustained rate | at least 6 chip updates a cycle over 60 streams | 7.80 (122,880 updates in 15,757 cycles), `UPD_QUEUE_DEPTH` 4 | bench `workload`, commit `8a550f8` |
| Write latency | at most 6 edges from the `upd_` pins | 5, for every update | formal proof (`make prove`), and the `write_latency` assertion in every bench run at commit `c13581a` |
| Cells | about 15,000 a partition and 15,000 of the top's own | 10,995 in the partition (the sign-off count) and 40,067 at the top without buffers and ties, after synthesis | route-5, placement-2 |
| Placed cells | about 75,000 | about 118,700 before the top's clock tree (4 x 14,366 and 61,263) | release-1.0 |
| SRAMs | 20 | 20 | synthesis |
| Partition floorplan | 1.4:1 at 52% starting utilization | 1.400:1 core, 52.0% planned, 56.16% routed | route-7, `scripts/check_floorplan.tcl` |
| Channels between partitions | at most 40 um | 20.16 um | placement-2 |
| Hold | slow and fast corners | `regen_part` +0.040 ns at the fast corner; `regen_top` +0.056 ns at the fast corner | release-1.0 partition, route-16 top |
| Electrical | Liberty and SDC slew, capacitance and fanout limits | no miss at either level: `regen_part` (route-8's first sign-off read 12 slew misses, closed by the ECO's driver sizing); `regen_top` worst slew 0.522 ns against 0.595 ns at an SRAM data pin (route-15: 0.602 ns, closed by the sizing stage); clock slew 113 ps against 150 ps; `clk` port skew 0.361 ns against 0.5 ns | release-1.0 partition, route-16 top |
| Static IR drop | 3% a rail (1.5% each level) | worst pin, typical corner: `regen_part` 0.080% (VDD) and 0.092% (VSS), `regen_top` 0.262% and 0.254%, sums 0.342% and 0.345% | release-1.0 partition, route-16 top, `scripts/ir_budget.py` |
| Flat timing | every mode and corner | `regen_part` passes (setup +0.531 ns, hold +0.026 ns); across the hierarchy the top passes in both modes at every corner (setup +0.313 ns at slow, hold +0.020 ns at fast), nominal parasitics at every corner; the release run's top **fails** hold: -0.032 ns at slow and -0.0006 ns at fast, one SRAM data pin whose driver the sizing stage sized up (setup +0.280 ns) | release-1.0 partition, route-16 top, release-1.0 top, `scripts/flat_timing.sh` |
| Idle power | at most 15% of full load | 8.57% on the final netlists with their parasitics | route-16 top and route-8 partition, `scripts/idle_power.sh final` |
| Layer RC | within 5% of extraction, judged on the least-squares fit | **open**: values fitted on route-7 against route-8's routed partition: Metal2 capacitance +5.4% (missed by 0.4%), Metal3 -3.9%, Metal4 -0.2%, Metal5 +4.2%, R within 0.7% (route-11 and the release run repeat it); route-16's routed top against its values fitted on route-7: Metal2 +6.9%, Metal3 +2.7%, Metal4 +8.2%, Metal5 -12.2% (three missed), R within 0.4% (route-10 read -1.3%, +2.5%, -1.1%, -9.5%); with the kit's values route-7 read up to +16.0% in the partition and +19.7% at the top | route-8, route-16, route-7, `scripts/layer_rc.sh` |
| Stage margins | within 0.3 ns of sign-off, never above | **open**: `regen_part` passes with margins fitted to route-7 and route-8 (0.224, 0.284 and 0.251 ns under +0.511 ns), not confirmed since route-11 repeats route-8; `regen_top` failed on route-16 with the margins set from route-10 (placement 0.208 ns above the +0.057 ns sign-off) and passes with margins set from route-16 (0.152, 0.147 and 0.152 ns under); the release run's new top passes with them (0.177, 0.175 and 0.240 ns under its -0.001 ns release-form sign-off) | route-11 partition, route-16 top, release-1.0 top, `scripts/stage_margins.py` |
| DRC, LVS | clean | `regen_part` clean; `regen_top` clean | release-1.0 partition, route-16 top |

The figures come from the runs named in the last column, recorded in `runs/`. Route-16's top
reused earlier runs' databases, its placement made outside make (see the status above). The
cell counts are above the first estimate, and the plan's sizes section gives
the cause and the corrected figures.

Open items, including the weaknesses found so far, are listed in `signoff/pending`.

## Status

The block is **not released**. The release run, a fresh clone of commit `d2107a6` with an empty
`build/` (`make -j2 signoff`, then `make views`), started on 25 December 2026 and had not
finished when this was written (`runs/release-1.0.rst`):

- `regen_part`: **SIGNOFF PASS** from the clean build, with every database the same to the byte as
  the signed-off partition of route-16, and `signoff run --release` passes as well. Its hand-off
  views pass `scripts/check_views.py`; its flat timing and stage margins pass, its layer RC misses
  (Metal2 capacitance +5.4%).
- `regen_top`: the clean build repeats the fresh-clone check of route-16 through global route
  (placement +1.152 ns with ideal clocks, tree +0.064 ns and hold +0.048 ns, global route
  -0.031 ns on one endpoint with no overflow), and routes to 0 markers with its antenna rounds
  (100 minutes at 12 threads). In a second session make ran its ECO stage again from its start
  (first round on the routed extraction -0.559 ns, hold -0.014 ns, 103 slew misses; second round
  +0.096 ns, hold +0.034 ns; 4.6 hours at 12 threads), then its sizing stage (+0.250 ns and hold
  +0.056 ns before sizing, on the nominal extraction) and final stage. Its sign-off in the
  release form (`signoff run signoff/regen_top.toml --release`) **fails** `slack` by 0.6 ps:
  setup -0.000633 ns on one of 21,366 endpoints at the slow corner, a chip-synthesizer lane path
  whose launch register the tree clocks 1.23 ns after its capture register; the sizing stage read
  +0.250 ns there on the nominal extraction and repairs slew only. Every other check of that run
  passes (DRC, LVS, RTL, electrical, clocks, IR among them; hold +0.003 ns, power 141.6 mW) except
  `record`, whose row of excepted endpoints is route-16's (3,695 against 3,657). So the top does
  not sign off at commit `d2107a6`. Its flat timing across the hierarchy fails hold by 0.032 ns at the slow corner
  and 0.0006 ns at the fast one (nominal RC), at an SRAM data pin whose driver the sizing stage
  had sized up; the sizing stage times neither. Its idle power (8.49%), the IR budget (sums
  0.330% and 0.357%) and its stage margins pass, the margins on a run that they were not fitted to
  for the first time. A stricter antenna deck, run as a probe, finds two partition inputs that the
  top's routing reaches before their driver, over the ratio that the kit's notes let stand
  (`rst_n` of `u_part0` at 516 against 200; `boundary_antenna`), which neither the flow nor the
  sign-off sees. Its sign-off by `make signoff` (about three hours on this machine) has not
  run. Its layer RC reads Metal2 +6.1%, Metal4 +6.3% and Metal5 -13.2% (route-16: +6.9%, +8.2%,
  -12.2%).

On this machine the partition's stages take about twice as long as in route-11 (its detailed
route 76 minutes against 37, to the same routing), and `make -j2 signoff` runs the two levels one
after the other (`.NOTPARALLEL`), so the clean run of both levels takes well over six
hours; `release_run` in `signoff/pending` gives the figures. The `v1.0`
tag waits for a top that signs off: the setup miss is listed as `regen_top:slack` and the
flat-timing miss as `flat_timing` in `signoff/pending`. Since commit `2c380fb` the top's sizing
stage ends with a timing repair on the sign-off's corner parasitics (hold on the nominal
extraction, then setup and hold with capacitance times 1.12 at the slow corner and 0.88 at the
fast one); on the release run's ECO database it reads +0.101 ns and hold +0.060 ns before its
changed nets are routed again (`runs/release-1.0.rst`). The release needs the top's sizing,
final stage and sign-off run again at that commit, which make does from the release build by
its content stamps.

Until then the top's figures below are those of route-16 (`runs/route-16.rst`, flow of commit
`1883fab`), where both levels gave **SIGNOFF PASS**: a build folder that reused the databases of
earlier runs (route-12's top placement, made by the stage scripts outside make, route-14's
tree and routing, route-15's ECO), each stage after the placement made by make from the
committed flow files. A clean run builds a different top from its scan stage on, because
route-16's top placement predates the flow's fixed tool environment. The top's 20 sign-off
figures in `runs/signoff.csv` are route-16's.

What route-16 changed: the sizing stage now sizes up the drivers of macro input pins slower than
0.5 ns on the nominal extraction, which closed route-15's SRAM pin `A_DIN[9]` (0.602 ns against
0.595 ns; the worst SRAM pin now reads 0.522 ns), and takes out a tree-stage port buffer in
front of a port register clocked over 0.2 ns after its clock's mean, which closed route-15's
`clk` port skew (0.507 ns against 0.5 ns; now 0.361 ns).

Own checks on route-16: flat timing across the hierarchy (func slow setup +0.313 ns, hold
+0.020 ns at fast), idle power (8.57%), the IR budget (0.342% and 0.345%), the scan shift
simulation, the four-state reset check and the floorplan check pass. Two flow figures are open
after three attempts each, listed in `signoff/pending`:

- layer RC: the partition's Metal2 capacitance extracts +5.4% over the flow's value (route-8,
  and again in the release run), and the top's Metal2 +6.9%, Metal4 +8.2% and Metal5 -12.2%
  (route-16; limit 5%).
- stage margins: the top's margins set from route-10 failed at placement on route-16 (0.208 ns
  above sign-off); they are now set from route-16 and pass on it, which is the data they were
  fitted to, so they are not confirmed.

The mean `clk` arrival at the top's port registers is 3.896 ns at the slow corner in route-16
(4.197 ns in the flow's own reading with its 5% derate, and 4.068 ns over all registers after
route-12's tree) against the aim of about 3 ns (`top_clock_latency`). `signoff/pending` holds
every open item with its figures.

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
