# Cloudy-TCH

Cloudy-TCH is the four-lane source-synchronous channel subsystem of a tester channel ASIC, in
IHP SG13G2 at 127.5 MHz. It emulates the memory end of a DUT interface: each lane realigns 16
samples per cycle of nine pins in its own alignment FIFOs, compares write bursts with expected
data and drives read bursts from two 512x64 response banks, and the top decodes the DUT's
commands, runs the handshake engine and holds the shared SRAMs, the register and table-load
ports, the vector pipeline and the BIST control. The lane partition `tch_lane` is hardened once
and placed four times in the top `tch_top`, with 15 SRAMs in all.

![The top, routed: four lanes and the command column](runs/tch_top_small.png)

## Releases

| Release | Released at | Whole sign-off run | `FIFO_DEPTH` | Die | Verdict |
|---|---|---|---|---|---|
| 1.0 | 84f201e | be2efaf | 20 | 4200.00 x 1655.64 um, 6.954 mm2 | SIGNOFF PASS at both levels |
| 1.1 | the commit of this README | 667f937 | 16 | 4053.12 x 1621.62 um, 6.573 mm2 | SIGNOFF PASS at both levels |

Release 1.1 is signed off. The design is sized by its cell count: `FIFO_DEPTH` is 16, the even
depth whose placed design comes nearest the requirements' estimate of 124,000 cells, and both
levels are laid out at 62% of their free rows. The whole `make signoff SIGNOFF_FLAGS=--record`
run of commit 667f937 on an empty `build/` ended in SIGNOFF PASS for the lane `tch_lane` (28
checks) and the top `tch_top` (30 checks), with the locked testbench unchanged, and every
project check that it runs passed. On the same build `make equiv-final` proved both routed
netlists equal to the RTL and `make views` wrote every hand-off view. The commits after it
change records and documents only. The figures below come from that run (`runs/signoff.csv`,
`runs/release_1_1.rst`).

| Target (requirements) | Limit | Lane `tch_lane` | Top `tch_top` | Run |
|---|---|---|---|---|
| Setup at the slow corner, 5% OCV, 235 ps uncertainty, all modes | >= 0 ns | +0.406 ns (shift +17.68) | +0.329 ns (shift +17.72) | sign-off `slack` |
| Hold, 50 ps, all modes and corners | >= 0 ns | +0.092 ns | +0.097 ns | sign-off `slack` |
| Flat timing through the lanes, every mode at slow and fast | >= 0 ns | - | setup +0.062 ns, hold +0.084 ns, no failing endpoint | `make flat-timing` |
| clk_core skew through the hierarchy | 0.7 ns | - | 0.272 ns at slow, 0.155 ns at fast | `make skew` |
| Read latency at minimum fill | <= 15 cycles | 15 | 15 | `+test=latency` |
| One burst per two cycles each way | 2 cycles | drive 2, capture 2 | - | `+test=workload` |
| Utilization (standard cells over free rows) | 62% (61% to 63%) | 61.7% | 62.3% | `make utilization` |
| Channels between partitions | <= 30 um | - | 20.16 um | `make channels` |
| Outline | <= 7.0 mm2, about 2.5:1 | 816.00 x 1598.94 um | 4053.12 x 1621.62 um, 6.573 mm2, 2.50:1 | sign-off `size` |
| Static IR per rail at 1.25 x the power-virus power, levels added | 2% | VDD 0.062%, VSS 0.067% (0.077% and 0.084% at 1.25 x) | VDD 0.563%, VSS 0.527% alone; with the lane 0.780% and 0.743% at 1.25 x | sign-off `ir`, five taps a rail |
| Static IR at every SRAM supply pin at 1.25 x, levels added | 1.5% | - | 0.493% worst (0.617% at 1.25 x) | `make ir-sram` |
| Power on the power virus | - | 64.7 mW | 342.8 mW, the four lanes included | sign-off `power`, `+test=workload` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs`; `make lane-edge-area` |
| Memory BIST of all 15 SRAMs on the final netlists | passes | passes | passes | sign-off `gatesim`; `make bist-netlist` |
| Scan shift through all 20 chains, four-state reset | passes | 4 chains | 20 chains | `make scan-shift`, `make reset-x` |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 98.5% lines, 97.9% branches; 28 of 30 (control 15 of 20) | 99.3% lines, 98.2% branches; 28 of 30 (control 17 of 20) | sign-off `coverage`, `mutants` |
| Cells | about 24,000 / 28,000 (124,000 placed) | 15,499 synthesized, 22,996 placed | 19,488 synthesized, 32,889 placed; 124,873 placed in all | sign-off `size`, `placement` |
| Alignment FIFO depth | 6 to 20, planned 16 | 16, the depth nearest 124,000 placed cells | | specification |

Static drop on the power virus, from the same run (limits at 1.25 times the power: 2% per rail
with the levels added, 1.5% at every SRAM supply pin):

| Drop | VDD, 1 x | VDD, 1.25 x | VSS, 1 x | VSS, 1.25 x |
|---|---|---|---|---|
| Lane `tch_lane` alone | 0.062% | 0.077% | 0.067% | 0.084% |
| Top `tch_top` alone | 0.563% | 0.703% | 0.527% | 0.659% |
| Top and lane added | 0.624% | 0.780% | 0.594% | 0.743% |
| Worst SRAM supply pin, levels added | 0.493% | 0.617% | 0.486% | 0.607% |

The drop maps of both levels and rails, the hot spots and the local VDD strap that cleared the
worst of them are in `runs/ir_power_virus.rst`. The hand-off views are written by `make views`
(see `doc/integration.rst`).

## Open items and weaknesses

Nothing fails. `signoff/pending` holds one row, and the items below are weaknesses that no
check fails:

- The top's DRC checks each lane as a black box: the GDS that it checks holds no shape of the
  lane, so the top's wires and the lanes' shapes along the lanes' edges are checked in neither
  level's run. The release run tried the row again: sign-off 1.6d still leaves the lane out of
  the checked GDS and notes that nothing fails under the row, which stays because its fault is
  not mended. `make lane-edge-area` stands in: it holds every metal polygon within 5 um of the
  lanes' edges in the full GDS to the kit's minimum area, and finds none under it.
- The top's worst drop spot of the release run, 0.563% on VDD in the channel between lanes 0
  and 1, stands 0.093% (20%) above its ring and was not cleared. Straps of both rails stand
  within 7 um of its cells, and the spot lies at mid-height between the north and south taps
  (`runs/ir_power_virus.rst`).
- At `FIFO_DEPTH` 16 the FIFOs absorb 4 DUT cycles of clock wander (about 30.5 ns), 2 either
  way at the reset fill target, against 8 cycles at 20.
- The layout is repaired in the functional modes only. Shift is closed through margins that
  the layout's own timing asks for (0.25 ns on most ports and the crossings, 0.15 ns on the
  command group's pins, 0.03 ns on the other south buses), and through the balance of the
  scan clock across the two trees; sign-off and flat timing judge shift without them.
- The memory BIST's March compare counts a mismatch only when it is a definite 1, so read data
  that is unknown in simulation does not fail it. In an RTL run with one SRAM's BIST write
  enable forced low, the bench passed; `make bist-netlist` counts the BIST port's writes and
  reads at each SRAM and fails that case.
- Mutant survivors of the top's draw: the read queue slots never reset and the repeated
  request-log window read change nothing at the ports, and three `lane_drive` control
  survivors are unobservable or equivalent, each by the reasoning in `runs/bench_mutants.rst`.
  The lane's own draw leaves two general and five control survivors, which were not worked
  through in this release, because the testbench is held unchanged (same record).
- At 3% fast the DUT must leave one idle entry in 31; the workload's one in 32 covers a DUT up
  to 2.94% fast, and the holding run `fast_covered` is shorter than the cycles in which one in
  32 could overflow in the worst case.
- The power and drop figures rest on activity from a simulation without cell delays, so glitch
  power is left out, and on the SRAMs' Liberty power.
- The hand-off SPEF of each corner is sign-off's extraction, so `make views` runs after
  `make signoff`.
- The RTL changed after its freeze at eeabce1 in two ways: the depth parameter (14, then 20,
  now 16), and the FIFO write pointer, which wrote entry 0 while `rx_rst_n` was asserted.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | structure, memories, clocks and resets, reply loop, floorplan, power grid, test |
| `doc/interface.rst` | ports, registers, commands, table load, BIST, outcomes where requests meet |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | hand-off views, outline and pins, power taps, clocks, test modes, timing models, the power virus |
| `model/README.rst` | the Murphi models of expected-data pairing and FIFO read control |
| `runs/` | runs table, run records, sign-off figures (`runs/signoff.csv`), layout and drop pictures |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

The project needs the installed `signoff` command, which is the project's sign-off, the tools
named in `tools/README.rst`, Verilator, KLayout, OpenROAD and the IHP SG13G2 kit under
`$PDK_ROOT`. `make model` also needs Rumur (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | the test command: RTL lint, then `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth` | synthesis of both levels, with a cell table per unit |
| `make flow` | both levels from netlist to finished layout, lane first |
| `make tch_lane-eco`, `make tch_top-eco` | the scripted ECO stage on a level's routed database: repair on extracted wires, limits at sign-off's slow corner, antennas and a detailed route, with every cell added, removed, resized or moved listed in `build/<level>/eco_changes.txt` and the stage's log |
| `make ci-flow` | both levels through detailed routing and the ECO stage, as CI runs them |
| `make early` | `signoff run --early` on each level's placed design |
| `make check-floorplan` | the ECO stage's layouts and the flow's settings against the floorplan and scan targets, utilization within 1 point of 62% |
| `make check-taps` | sign-off's supply sources against the taps that the floorplan drew |
| `make ci-gate` | router violations, slack, unrouted nets and supplies of each routed level against `signoff/pending` |
| `make equiv-final` | equivalence of each level's last netlist with the RTL |
| `make scan-shift`, `make reset-x` | scan shift through all 20 chains and the four-state reset check, on the netlists |
| `make bist-netlist` | memory BIST of all 15 SRAMs on the final netlists, with the BIST port's writes and reads counted at each SRAM |
| `make physchk` | flat timing across the hierarchy, clock skew, utilization, channels, drop at the SRAM pins, metal area at the lanes' edges |
| `make ir-map` | drop maps of both levels and rails from sign-off's IR runs, with the worst drop per region |
| `make model` | the Murphi models of the protocol rules (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | hand-off views of both levels under `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin order |

`build/` holds every result and is never committed. `.ci/run` is the CI entry; it runs the test
command, both levels through detailed routing and the ECO stage, and the checks above on them.

Where the sign-off command cannot serve the design, the item stays in `signoff/pending` with a
reason that starts with `tool:`, and the project's smallest own check stands in.
