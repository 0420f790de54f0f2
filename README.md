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
| 1.3 | a6e830c | 03208da | 16 | 3977.76 x 1598.94 um, 6.360 mm2 | SIGNOFF PASS at both levels |
| 1.4 | 6d4191e | f90e830 | 16 | as 1.3 | SIGNOFF PASS at both levels |
| 1.5 | the commit of this README | 46fe956 (layout), e75300f (sign-off) | 18 | 4077.12 x 1629.18 um, 6.642 mm2 | SIGNOFF PASS at both levels |

Release 1.5 is signed off. It is Release 1.4 at `FIFO_DEPTH` 18, on a new outline, and holds
every target of Release 1.4:

- `FIFO_DEPTH` is 18, the even depth whose finished layout comes nearest the requirements'
  124,000 placed cells: 126,344 at 18 against 117,542 at 16 and 130,157 at 20 on the flow of
  Release 1.4 (`runs/fifo_depth_layouts.rst`), and 126,260 in the release layout. The FIFOs
  absorb 6 DUT cycles of wander, 4 ahead and 2 behind at the reset fill target of 6, which
  stays; target 7 splits them evenly. Elaboration refuses an odd depth or one below 14;
- the channels and edge strips are 28.80 um wide and carry two TopMetal1 straps of each rail on
  five-cut stacks over the lanes' height, so that every row there lies within 10.44 um of a
  stack of each rail; the top's worst drop fell from 0.470% to 0.412% on `VDD` and from 0.555%
  to 0.466% on `VSS`, and the spots over 0.06% from 8 to 4;
- the `clk_core` spread is 0.302 ns at slow (0.527 ns in 1.4): a clock net routed round the
  request log's SRAM was split, clock loads beyond a column SRAM move to their own side, and
  the lane clock nets take the tree's spacing rule (`runs/clock_spread.rst`);
- the testbench drifts the DUT clock at every fill target to exactly `FILL_MAX` and `FILL_MIN`
  and one entry past each (`make wander`), and counts holds and idle skips exactly there;
- spare groups stand in the channels and strips, and no cell of either level lies over 500 um
  from a group (534 in the top in 1.4).

The RTL is Release 1.4's with the package's depth at 18 and the elaboration check. The plan of
the change and its review are in `runs/plan_1_5.rst` and `doc/design_review.rst` (Release 1.5
review). Release 1.4 stays buildable from its own commit.

The release run was `make signoff SIGNOFF_FLAGS=--record` of commit 46fe956 on an empty
`build/`, which laid out both levels; its sign-off was stopped and run again by the same command
at commit e75300f on the same build, whose only change sets the top's supply sources in
`signoff/tch_top.toml` at the new die's taps, which no layout stage reads. SIGNOFF PASS for the
lane (29 checks) and the top (30 checks), sign-off's power goals included, and every project
check passed; `make equiv-final` and `make views` passed on the same build. The figures below
come from that run (`runs/signoff.csv`, `runs/release_1_5.rst`).

| Target (requirements) | Limit | Lane `tch_lane` | Top `tch_top` | Run |
|---|---|---|---|---|
| Power on the power virus | lane <= 60.0 mW, die <= 318.0 mW | 53.40 mW (52.06 in 1.4) | 281.8 mW, the four lanes included (275.2 in 1.4); 68.18 mW of its own cells | sign-off `power` and `goals`, `+test=workload` |
| Setup at the slow corner, 5% OCV, 235 ps uncertainty, all modes | >= 0 ns | +0.337 ns (shift +17.88) | +0.405 ns (shift +17.60) | sign-off `slack` |
| Hold, 50 ps, all modes and corners | >= 0 ns | +0.089 ns | +0.100 ns | sign-off `slack` |
| Flat timing through the lanes, every mode at slow and fast | >= 0 ns | - | setup +0.319 ns, hold +0.073 ns (shift +0.002 ns), no failing endpoint | `make flat-timing` |
| clk_core skew through the hierarchy | 0.7 ns | - | 0.302 ns at slow, 0.150 ns at fast | `make skew` |
| Read latency at minimum fill | <= 15 cycles | 15 | 15 | `+test=latency` |
| One burst per two cycles each way | 2 cycles | drive 2, capture 2 | - | `+test=workload` |
| Utilization (standard cells over free rows), spares included | 62% (61% to 63%) | 61.9% | 61.3% | `make utilization` |
| Channels between partitions | <= 30 um | - | 28.80 um | `make channels` |
| Outline | <= 7.0 mm2, about 2.5:1 | 812.64 x 1606.50 um | 4077.12 x 1629.18 um, 6.642 mm2, 2.50:1 | sign-off `size` |
| Static IR per rail at 1.25 x the power-virus power, levels added | 2% | VDD 0.084%, VSS 0.082% (0.106% and 0.102% at 1.25 x) | VDD 0.412%, VSS 0.466% alone; with the lane 0.620% and 0.684% at 1.25 x | sign-off `ir`, five taps a rail |
| Static IR at every SRAM supply pin at 1.25 x, levels added | 1.5% | - | 0.422% worst (0.527% at 1.25 x) | `make ir-sram` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs`; `make lane-edge-area` |
| Memory BIST of all 15 SRAMs on the final netlists | passes | passes | passes | sign-off `gatesim`; `make bist-netlist` |
| Scan shift through all 20 chains, four-state reset | passes | 4 chains | 20 chains | `make scan-shift`, `make reset-x` |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 98.9% lines, 99.6% branches; 30 of 30 (control 18 of 20) | 99.4% lines, 98.4% branches; 30 of 30 (control 16 of 20) | sign-off `coverage`, `mutants`, extra benches included |
| Cells | about 24,000 / 28,000 (124,000 placed) | 16,472 synthesized, 22,722 placed (450 spare) | 20,253 synthesized, 35,372 placed (642 spare); 126,260 placed in all, 123,818 without spares | sign-off `size`, `placement` |
| Alignment FIFO depth | 6 to 20, planned 16 | 18, the depth nearest 124,000 placed cells; the fill limits allow 14 to 20 | | specification |

Static drop on the power virus, from the same run (limits at 1.25 times the power: 2% per rail
with the levels added, 1.5% at every SRAM supply pin):

| Drop | VDD, 1 x | VDD, 1.25 x | VSS, 1 x | VSS, 1.25 x |
|---|---|---|---|---|
| Lane `tch_lane` alone | 0.084% | 0.106% | 0.082% | 0.102% |
| Top `tch_top` alone | 0.412% | 0.515% | 0.466% | 0.582% |
| Top and lane added | 0.496% | 0.620% | 0.548% | 0.684% |
| Worst SRAM supply pin, levels added | - | - | 0.422% | 0.527% |

The drop maps of this run (`runs/ir_tch_*_V*.png`, `make ir-map`) and its hot spots are in
`runs/release_1_5.rst`. The hand-off views are written by `make views` (see
`doc/integration.rst`, which lists the changes of 1.5: new outline, pins and abstract).

## Open items and weaknesses

Nothing fails in the release run. The list of open items, `tb/pending`, holds the one row of a
fault of the sign-off command, and the items below are weaknesses and listed misses:

- The top's DRC checks each lane as a black box: the GDS that it checks holds no shape of the
  lane, so the top's wires and the lanes' shapes along the lanes' edges are checked in neither
  level's run. The release run of 1.5 tried the row again: sign-off 1.6d still leaves the lane
  out and notes that nothing fails under the row, which stays because its fault is not mended.
  `make lane-edge-area` stands in: it holds every metal polygon within 5 um of the lanes' edges
  in the full GDS to the kit's minimum area, and finds none under it.
- Four drop hot spots stay over 0.06% of the supply above their surroundings, against the
  target of none. Two lie in the top's channel between lanes 0 and 1 above the vector band,
  0.096% on `VDD` and 0.071% on `VSS`, around repair buffers on the `vec_in` paths; the layouts
  of the same outline had every top spot at 0.048% or less, and nothing in the flow keeps such
  buffers apart in the channels. Two lie in the lane below the fail log, 0.065% and 0.063%,
  where one row under its keep-out is full; padding that band left placement 2,938 sites
  short. One attempt was made on the lane's spot and none on the top's (`runs/release_1_5.rst`).
- The `clk_core` spread is 0.302 ns at slow. Lanes 0 and 3, at the far ends of the shared lane
  clock nets, take the clock about 0.08 ns after lanes 1 and 2. In the release run's sign-off
  extraction the west `clk_core` net reads 0.131 pF and 1,000 ohm and the east one 0.128 pF and
  874 ohm, over about 1,000 um of routed wire each. The scan clock balance aims at the mean over
  the lanes, so its lead rose to 0.3 ns, and flat hold in shift at `pe_rx1_data[1]` and
  `pe_rx2_data[1]` is +0.002 ns and +0.003 ns. The changes for Release 1.6 and their figures are
  in the runs record "Lane clocks and shift hold".
- The release run's sign-off ran at commit e75300f on the layout that commit 46fe956 made from
  an empty build, since the top's supply sources still stood at the earlier outline's taps; no
  whole run started from an empty build at e75300f.
- The lane's repair on extracted wires keeps 0.05 ns of hold, not the flow's 0.1 ns, since the
  scan data inputs of the FIFO entries took about 700 buffers otherwise; the lane's worst hold is
  +0.089 ns (+0.073 ns in flat timing, from a lane's BIST into its fail log).
- The top never fills a lane's drive slot (specification, Drive slot), so the top's control
  survivors 90, 100 and 101 can't be caught at the top's ports; the lane's own bench fills the
  slot. Lane survivor 32 falls to the extra bench with a faulty SRAM word through the lane's own
  model of the 512x64 SRAM. Sign-off counts extra benches only outside `--release`, where the
  lane's general draw would be 28 of 30 and its coverage 98.6% and 98.1%. Sign-off runs neither
  extra bench on the netlists. The other survivors are unobservable at the ports or equivalent
  (`runs/bench_mutants.rst`).
- `make gate-open`, which holds every gate open, fails every run and stays as a miss: the enable
  of 21 of the 47 gate groups holds the group's load condition, so such a build is no ungated
  reference. `make gate-compare` compares with Release 1.2's RTL instead, which the clone must
  hold, so it runs in `make signoff` and not in CI.
- `make fifo-depths` fails every run at `FIFO_DEPTH` 6 and stays as a miss: the fill limits allow
  14 to 20, below the plan's range of 6 to 20. The RTL now refuses an odd depth or one below 14
  at elaboration, and the sweep lists depth 6 as refused (runs record "DUT clock wander").
  `make fifo-depth-odd`, which `fifo-depths-range` runs in CI, requires the odd depth 17 to be
  refused in the same way.
- `workload` checks the hold and idle-skip counts against the bench's own count of written
  entries, core cycles and idle entries: skips less holds must lie within
  `FILL_MAX-FILL_MIN+2` of the entries less the cycles (535 and 0 against 534 at depth 16), and
  skips and holds together within the idle entries plus 2 (682). Either counter's gate held open
  fails the run (19,403 counts), but the bound is 10 counts wide at depth 16, so a counter that
  loses a few events still passes `workload`. The wander run counts both exactly at every fill
  target: `FILL_MAX-FILL_TARGET` skips after its drift ahead and `FILL_TARGET-3` holds after its
  drift behind.
- The memory BIST's March compare counts a mismatch only when it is a definite 1, so read data
  that is unknown in simulation does not fail it in the RTL; `make bist-xcheck` asserts on the
  RTL that no compare reads an unknown bit, and `make bist-netlist` counts unknown read data at
  each SRAM.
- The spare groups of the port band, the channels and the strips hold no flop, so a fix there
  that needs a register takes a flop of the column's nearest group.
- The power-recovery stage gains little, since nearly every cell with slack is already of the
  smallest size, and the entry clocks' leaves hold about three flops each.
- `fast_dut` simulates 217,463 core cycles; in the release run of 1.5 the bench's runs took
  30.9 s at the lane and 28.9 s at the top (sign-off's `rtl_simulation_s`) of the 40 s that
  sign-off allows.
- The wander run (`make wander`) covers every fill target at two `rx_clk` phases, with the fill
  at the start of each drift at the target and one entry below it. It starts at that fill, not
  at the edge of the correction band that the interface document's wander figures assume, so
  at depth 18 and target 6 it shows 6 cycles ahead and 4 behind passing from a fill of 6. It
  moves only the DUT's phase at the core's rate, never a fast or slow DUT, and never starts a
  drift one entry above the target. At target 3 the drift behind from the second phase's fill
  of 2 passes at 0 cycles. An underflow restart processed `FILL_TARGET-3` entries again in
  every run, so the rule's upper case of `FILL_TARGET-2` was not seen, and a restart one entry
  further back passes the run (runs record "DUT clock wander").
- The layout is repaired in the functional modes only. Shift is closed through margins that
  the layout's own timing asks for, the delay cells on the lanes' Gray pointers and the balance
  of the scan clock across the two trees; sign-off and flat timing judge shift without them.
- The power and drop figures rest on activity from a simulation without cell delays, so glitch
  power is left out, and on the SRAMs' Liberty power.
- The hand-off SPEF of each corner is sign-off's extraction, so `make views` runs after
  `make signoff`. `make power-table` with `POWER_BEFORE` needs another release's build.
- The RTL changed after its freeze at eeabce1 in five ways: the depth parameter (14, then 20,
  16, now 18), the FIFO write pointer, which wrote entry 0 while `rx_rst_n` was asserted, the
  saturating `ERR_COUNT` fields of Release 1.2, the clock gates and FIFO write-data groups of
  Release 1.3, and the elaboration check on the depth of Release 1.5.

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
| `make bist-netlist` | memory BIST of all 15 SRAMs on the final netlists, with the BIST port's writes and reads counted at each SRAM, and the cases of `make bist-fault` and `make bist-xcheck` |
| `make bench-cases` | each fault of `tests/cases/bench_*.patch` in a copy of the RTL, where the run on the patch's `Run:` line must fail with its text; CI runs it |
| `make wander` | the wander run at the package's `FIFO_DEPTH`, at every fill target and two `rx_clk` phases: `rx_clk` drifts ahead and behind from the fill seen at the start to exactly `FILL_MAX` and `FILL_MIN` with no FIFO error and exact skip and hold counts, and one entry further for an error that must be flagged, counted and marked, with the fill and the processed reads taken through a probe bound into `fifo_master` (in CI, about 25 s at depth 18) |
| `make bist-fault`, `make bist-xcheck` | BIST with a stuck bit in one SRAM of each type, on the RTL and the netlists, which must name that SRAM alone; the March read check on the RTL's BIST runs and its case (both run in `make bist-netlist`) |
| `make physchk` | flat timing across the hierarchy, clock skew, utilization, channels, drop at the SRAM pins, metal area at the lanes' edges |
| `make ir-map` | drop maps of both levels and rails from sign-off's IR runs, with the worst drop per region |
| `make model` | the Murphi models of the protocol rules (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | hand-off views of both levels under `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin order |
| `make gate-compare` | the twelve bench runs on the gated RTL and on Release 1.2's ungated RTL at the package's `FIFO_DEPTH`, every output port of the top compared on every clock edge, also from random register values and in four states, and the case of a gate without its event term, which must differ (in `make signoff`, since it needs Release 1.2's commit in the clone; about 3 minutes) |
| `make gate-open`, `make gate-open-each` | the bench with every gate held open, or one gate of each group at a time, against the gated RTL; `gate-open` fails (outside CI) |
| `make fifo-depths`, `make fifo-depths-range` | the resets, workload, latency and wander runs at `FIFO_DEPTH` 6, 14, 16, 18 and 20, each from a copy of the package with its depth replaced, with a table of figures; `fifo-depths` fails at 6, which the RTL refuses (outside CI), `fifo-depths-range` keeps to 14 to 20 and requires the odd depth 17 to be refused (`make fifo-depth-odd`) (in CI, about 3 minutes) |

`build/` holds every result and is never committed. `.ci/run` is the CI entry; it runs the test
command, the faulted RTL copies of `make bench-cases`, the wander run, both levels from synthesis through the
ECO stage, and the checks above on them, equivalence of the routed netlists with the RTL among
them, then `make fifo-depths-range`, in about 17 minutes on this machine before the wander run took every fill target, which added about 3 minutes of runs on one core, and leaves the sign-off
runs and `make gate-compare`, which take about 45 minutes, to `make signoff`.

Where the sign-off command cannot serve the design, the item stays in `tb/pending` with a
reason that starts with `tool:`, and the project's smallest own check stands in.
