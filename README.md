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
| 1.1 | 2a693da | 667f937 | 16 | 4053.12 x 1621.62 um, 6.573 mm2 | SIGNOFF PASS at both levels |
| 1.2 base | 2956090 | 2956090 | 16 | as 1.1 | SIGNOFF PASS at both levels |
| 1.2 | dc44e08 | 96239c0 | 16 | as 1.1 | SIGNOFF PASS at both levels |
| 1.3 | the commit of this README | 03208da | 16 | 3977.76 x 1598.94 um, 6.360 mm2 | SIGNOFF PASS at both levels |

Release 1.3 is signed off. It draws 51.69 mW in each lane and 274.3 mW for the die on the power
virus, against 65.45 mW and 346.4 mW in Release 1.2 (21% less at both levels; the goals are
60.0 mW and 318.0 mW), with every target of Release 1.2 held. The power is recovered by design,
on the same workload (specification, Power):

- register groups that change in few cycles take a clock gate through the clock-gate wrapper,
  one per group with `scan_en` as test enable: 56 gates in each lane and 48 in the top, the
  March state and capture of every memory BIST among them;
- the alignment FIFOs take their write data in groups of four entries, each group's copy held
  low while another group is written, so that the entries' data pins no longer follow every
  sample;
- the clock trees' leaves are `sg13g2_buf_2` and, in the lane, clusters may span 150 um, which
  cut the buffers behind the FIFO entry clocks by half;
- a power-recovery stage between the clock tree and routing gives setup slack beyond 0.3 ns to
  smaller cells (it gained little, since nearly every cell is already of the smallest size).

The RTL changed after its freeze for these gates, because of the power table of Release 1.2;
no function changed, and both levels' netlists are equivalent to the new RTL. The testbench is
Release 1.2's, unchanged and locked. Its figures (cycles, duties, latency) and the toggle rates
of the pin and vector buses are equal in both releases' runs. The saturating `ERR_COUNT` fields
of Release 1.2 are now in the RTL, so the layout is built from the synthesis of the RTL again:
`base/`, the metal-only change stage and sign-off's frozen check are gone, and Release 1.2
stays buildable from its own commit. The 1.3 layout is the base for the next metal-only change,
which would commit the release's synthesized netlists under `base/` again and add a change stage
of its own. The spare reserve keeps its cell types and pitch: 23 groups in each lane and 24 in
the top (`runs/spares_tch_lane.tsv`, `runs/spares_tch_top.tsv`).

The whole `make signoff SIGNOFF_FLAGS=--record` run of commit 03208da on an empty `build/`
ended in SIGNOFF PASS for the lane (29 checks) and the top (30 checks), sign-off's power goals
included, and every project check passed; `make equiv-final` and `make views` passed on the
same build. The commits after it change records and documents only. The figures below come
from that run (`runs/signoff.csv`, `runs/release_1_3.rst`).

| Target (requirements) | Limit | Lane `tch_lane` | Top `tch_top` | Run |
|---|---|---|---|---|
| Power on the power virus | lane <= 60.0 mW, die <= 318.0 mW | 51.69 mW (65.45 in 1.2) | 274.3 mW, the four lanes included (346.4 in 1.2); 67.57 mW of its own cells | sign-off `power` and `goals`, `+test=workload` |
| Setup at the slow corner, 5% OCV, 235 ps uncertainty, all modes | >= 0 ns | +0.365 ns (shift +17.85) | +0.326 ns (shift +17.64) | sign-off `slack` |
| Hold, 50 ps, all modes and corners | >= 0 ns | +0.040 ns (shift), +0.117 ns (func) | +0.100 ns | sign-off `slack` |
| Flat timing through the lanes, every mode at slow and fast | >= 0 ns | - | setup +0.062 ns, hold +0.073 ns, no failing endpoint | `make flat-timing` |
| clk_core skew through the hierarchy | 0.7 ns | - | 0.388 ns at slow, 0.181 ns at fast | `make skew` |
| Read latency at minimum fill | <= 15 cycles | 15 | 15 | `+test=latency` |
| One burst per two cycles each way | 2 cycles | drive 2, capture 2 | - | `+test=workload` |
| Utilization (standard cells over free rows), spares included | 62% (61% to 63%) | 62.7% | 61.9% | `make utilization` |
| Channels between partitions | <= 30 um | - | 20.16 um | `make channels` |
| Outline | <= 7.0 mm2, about 2.5:1 | 797.76 x 1576.26 um | 3977.76 x 1598.94 um, 6.360 mm2, 2.49:1 | sign-off `size` |
| Static IR per rail at 1.25 x the power-virus power, levels added | 2% | VDD 0.075%, VSS 0.075% (0.094% and 0.093% at 1.25 x) | VDD 0.494%, VSS 0.551% alone; with the lane 0.711% and 0.782% at 1.25 x | sign-off `ir`, five taps a rail |
| Static IR at every SRAM supply pin at 1.25 x, levels added | 1.5% | - | 0.412% worst (0.515% at 1.25 x) | `make ir-sram` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs`; `make lane-edge-area` |
| Memory BIST of all 15 SRAMs on the final netlists | passes | passes | passes | sign-off `gatesim`; `make bist-netlist` |
| Scan shift through all 20 chains, four-state reset | passes | 4 chains | 20 chains | `make scan-shift`, `make reset-x` |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 98.6% lines, 98.1% branches; 28 of 30 (control 18 of 20) | 99.4% lines, 98.4% branches; 30 of 30 (control 16 of 20) | sign-off `coverage`, `mutants` |
| Cells | about 24,000 / 28,000 (124,000 placed) | 15,220 synthesized, 22,014 placed (529 spare) | 18,449 synthesized, 32,049 placed (552 spare); 120,105 placed in all, 117,437 without spares | sign-off `size`, `placement` |
| Alignment FIFO depth | 6 to 20, planned 16 | 16, the depth nearest 124,000 placed cells in Release 1.1 | | specification |

Static drop on the power virus, from the same run (limits at 1.25 times the power: 2% per rail
with the levels added, 1.5% at every SRAM supply pin):

| Drop | VDD, 1 x | VDD, 1.25 x | VSS, 1 x | VSS, 1.25 x |
|---|---|---|---|---|
| Lane `tch_lane` alone | 0.075% | 0.094% | 0.075% | 0.093% |
| Top `tch_top` alone | 0.494% | 0.617% | 0.551% | 0.688% |
| Top and lane added | 0.569% | 0.711% | 0.625% | 0.782% |
| Worst SRAM supply pin, levels added | 0.412% | 0.515% | 0.408% | 0.510% |

The drop maps of this run (`runs/ir_tch_*_V*.png`, `make ir-map`) and its hot spots are in
`runs/release_1_3.rst`; the maps of Release 1.1 and the analysis of their causes are in
`runs/ir_power_virus.rst`. The hand-off views are written by `make views` (see
`doc/integration.rst`, which lists the changes of 1.3).

## Open items and weaknesses

Nothing fails. The bench's list of open items, `tb/pending`, is locked with the bench, so it
takes only the sign-off command's own faults; it holds one such row, and the items below are
weaknesses that no check fails:

- The top's DRC checks each lane as a black box: the GDS that it checks holds no shape of the
  lane, so the top's wires and the lanes' shapes along the lanes' edges are checked in neither
  level's run. The release run of 1.3 tried the row again: sign-off 1.6d still leaves the lane
  out of the checked GDS and notes that nothing fails under the row, which stays because its
  fault is not mended. `make lane-edge-area` stands in: it holds every metal polygon within
  5 um of the lanes' edges in the full GDS to the kit's minimum area, and finds none under it.
- The top never fills a lane's drive slot (specification, Drive slot), so the top's control
  survivors 90, 100 and 101 on that slot can't be caught at the top's ports. The lane's own
  bench (`tb/tch_lane_tb.sv`, run `drive_slot`) fills the slot at the lane's ports and is an
  extra bench of the lane's sign-off; its effect on the lane's draw is in the runs record
  "Mutant survivors and the tests that followed" (section "Release 1.4"). Survivor 32, a BIST run with a faulty SRAM
  word, is left to a BIST fault-injection harness. The other survivors are unobservable at the
  ports or equivalent, by the reasoning in `runs/bench_mutants.rst`. The top's control draw
- Two mutant survivors of the lane's draw would fall to tests that the locked bench lacks: a
  drive request that fills the drive slot (survivor 24, and the top's 90, 100 and 101 on the
  same slot) and a BIST run with a faulty SRAM word (survivor 32). The lane's sign-off now runs
  an extra bench with a stuck bit in lane 0's bank 1, which catches survivor 32 and takes the
  March's fail branch, but sign-off counts an extra bench only outside a release, so at a
  release both stay open (`runs/bist_faults.rst`). The other survivors are unobservable at
  the ports or equivalent, by the reasoning in `runs/bench_mutants.rst`. The top's control draw
  caught 16 of 20, against 18 in Release 1.2, above the bar of 14.
- No run compares the gated design with the ungated one cycle by cycle; the locked bench, the
  equivalence of each netlist with the new RTL and the design review's traces stand for it
  (design review P6). A core reset in the middle of a March session is run by `bist_reset`, an
  extra bench of the top's sign-off (P4).
- `make gate-compare` finds the gated RTL equal to the ungated RTL of Release 1.2 at every
  output port of the top on every clock edge of the twelve bench runs (design review P6, runs
  record "Gated RTL against ungated RTL, and other FIFO depths"). A core reset in the middle
  of a March session was not run (P4).
- `make gate-open`, which holds every gate open, fails every run and stays as a miss outside
  CI. An open gate changes the ports in 21 of the 47 gate groups, whose load condition is in
  the gate alone, so such a build is no ungated reference.
- `make fifo-depths` fails every run at `FIFO_DEPTH` 6 and stays as a miss outside CI. There
  `FILL_MAX` is 0 and no fill is allowed. The specification's range is 14 to 20, but the
  package's comment still says 6 to 20 and the RTL does not refuse a smaller depth.
- The locked bench passes `workload` with the hold or idle-skip counter's gate open (19,403
  counts against 0 and 535), so it does not bound those counts.
- The power-recovery stage gained 0.00 mW in the lane and 0.31 mW in the top's own cells in
  trials with and without it, since nearly every cell with slack is already of the smallest
  size.
- The entry clocks' leaves hold about three flops each, since the tree builder's slew aim
  bounds a leaf's wire; the buffers behind the lane's entry clocks fell by half, not more.
- Flat timing's worst setup path, the vector pipeline to `vec_out`, keeps 0.062 ns (0.208 ns in
  Release 1.2), and the lane's shift hold into its Gray pointer synchronizer keeps 0.040 ns.
- The spare reserve leaves the top's port band, the lane channels and the edge strips without
  a group (design review S5; in Release 1.2, 2,273 of the top's cells lay over 500 um from a
  group, and this was not measured again). No spare flop is on `rx_clk` (S8). The lane's
  reserve is 529 cells, 2.4% of its placed cells, above the aim of 1 to 2%, and is paid in each
  lane (S9).
- The drop hot spots of Release 1.3 were traced and most of them cleared after the release
  (run record "Static drop hot spots after Release 1.3"), on layouts that passed sign-off's
  power, drop, parasitics and slack checks but not the whole sign-off. Three VSS spots of the
  top stay over 0.06% of the supply above their surroundings: the channel between lanes 0
  and 1 above the vector band, the channel between lanes 2 and 3, and the column's west edge.
  The rise of the top's VSS drop in Release 1.3 lay in the channel spot, not at the north
  taps.
- `fast_dut` simulates 217,463 core cycles to take every FIFO and command clock error field to
  0xFFFF. On a machine shared by six jobs the twelve runs took 30.5 s of simulation in the
  top's bench check, and `bist_reset` 1.2 s more, against 40 s allowed (30.7 s for the twelve
  runs of Release 1.3 under the same load).
- At `FIFO_DEPTH` 16 the FIFOs absorb 4 DUT cycles of clock wander (about 30.5 ns), 2 either
  way at the reset fill target, against 8 cycles at 20.
- The layout is repaired in the functional modes only. Shift is closed through margins that
  the layout's own timing asks for (0.25 ns on most ports and the crossings, 0.15 ns on the
  command group's pins, 0.03 ns on the other south buses), and through the balance of the
  scan clock across the two trees; sign-off and flat timing judge shift without them.
- The memory BIST's March compare counts a mismatch only when it is a definite 1, so read data
  that is unknown in simulation does not fail it. `make bist-netlist` counts the BIST port's
  writes and reads at each SRAM and the unknown read data there, and `make bist-xcheck` asserts
  on the RTL that no March compare reads an unknown bit.
- At 3% fast the DUT must leave one idle entry in 31; the workload's one in 32 covers a DUT up
  to 2.94% fast, and the holding run `fast_covered` is shorter than the cycles in which one in
  32 could overflow in the worst case.
- The power and drop figures rest on activity from a simulation without cell delays, so glitch
  power is left out, and on the SRAMs' Liberty power.
- The hand-off SPEF of each corner is sign-off's extraction, so `make views` runs after
  `make signoff`. `make power-table` with `POWER_BEFORE` needs another release's build.
- The RTL changed after its freeze at eeabce1 in four ways: the depth parameter (14, then 20,
  now 16), the FIFO write pointer, which wrote entry 0 while `rx_rst_n` was asserted, the
  saturating `ERR_COUNT` fields of Release 1.2, and the clock gates and FIFO write-data groups
  of Release 1.3.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | structure, memories, clocks and resets, reply loop, floorplan, power grid, power, test, spare cells, metal-only changes |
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
| `make flow` | both levels from synthesis to the finished layout, lane first: floorplan, placement, clock tree, power recovery, routing, ECO and finish |
| `make tch_lane-recover`, `make tch_top-recover` | the power-recovery stage on a level's clock-tree database, with the cells that it resized, removed and added in `build/<level>/recover.rpt` |
| `make power-table` | power by class of cell and by unit of both levels from the sign-off run, beside an earlier build's with `POWER_BEFORE=<build folder>` |
| `make spares`, `make spare-list` | the spare reserve of each level from its finished layout; `spare-list` renews `runs/spares_*.tsv` |
| `make tch_lane-eco`, `make tch_top-eco` | the scripted ECO stage on a level's routed database: repair on extracted wires, limits at sign-off's slow corner, antennas and a detailed route, with every cell added, removed, resized or moved listed in `build/<level>/eco_changes.txt` and the stage's log |
| `make ci-flow` | both levels through power recovery, detailed routing and the ECO stage, as CI runs them |
| `make early` | `signoff run --early` on each level's placed design |
| `make check-floorplan` | the ECO stage's layouts and the flow's settings against the floorplan and scan targets, utilization within 1 point of 62% |
| `make check-taps` | sign-off's supply sources against the taps that the floorplan drew |
| `make ci-gate` | router violations, slack, unrouted nets and supplies of each routed level against `tb/pending` |
| `make equiv-final` | equivalence of each level's last netlist with the RTL |
| `make scan-shift`, `make reset-x` | scan shift through all 20 chains and the four-state reset check, on the netlists |
| `make bist-netlist` | memory BIST of all 15 SRAMs on the final netlists, with the BIST port's writes and reads counted at each SRAM |
| `make bench-cases` | each fault of `tests/cases/bench_*.patch` in a copy of the RTL, where the run that the patch names must fail with its text; CI runs it |
| `make bist-fault`, `make bist-xcheck` | BIST with a stuck bit in one SRAM of each type, on the RTL and the netlists, which must name that SRAM alone; the March read check on the RTL's BIST runs and its case (both run in `make bist-netlist`) |
| `make physchk` | flat timing across the hierarchy, clock skew, utilization, channels, drop at the SRAM pins, metal area at the lanes' edges |
| `make ir-map` | drop maps of both levels and rails from sign-off's IR runs, with the worst drop per region |
| `make model` | the Murphi models of the protocol rules (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | hand-off views of both levels under `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin order |
| `make gate-compare` | the twelve bench runs on the gated RTL and on Release 1.2's ungated RTL, every output port of the top compared on every clock edge, also from random register values and in four states, and the case of a gate without its event term, which must differ (in CI, about 3 minutes) |
| `make gate-open`, `make gate-open-each` | the bench with every gate held open, or one gate of each group at a time, against the gated RTL; `gate-open` fails (outside CI) |
| `make fifo-depths`, `make fifo-depths-range` | the resets, workload and latency runs at `FIFO_DEPTH` 6, 14, 16, 18 and 20, with a table of figures; `fifo-depths` fails at 6 (outside CI), `fifo-depths-range` keeps to 14 to 20 (in CI, about 1 minute) |

`build/` holds every result and is never committed. `.ci/run` is the CI entry; it runs the test
command, both levels from synthesis through the ECO stage, and the checks above on them,
equivalence of the routed netlists with the RTL among them, in about 16 minutes on this
machine, then `make gate-compare` and `make fifo-depths-range` (4 min 6 s together on two
cores), and leaves the sign-off runs, which take about 40 minutes, to `make signoff`.

Where the sign-off command cannot serve the design, the item stays in `tb/pending` with a
reason that starts with `tool:`, and the project's smallest own check stands in.
