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
| 1.5 | 1c741ba | 46fe956 (layout), e75300f (sign-off) | 18 | 4077.12 x 1629.18 um, 6.642 mm2 | SIGNOFF PASS at both levels |
| 1.6 | 3b0552a | dcf9071 | 18 | as 1.5 | not signed off: SIGNOFF PASS at both levels, `make lane-arrivals` failed |
| 1.7 | the commit of this README | b111fdb | 18 | 4094.40 x 1629.18 um, 6.671 mm2 | not signed off: SIGNOFF PASS at both levels, `make lane-arrivals` and `make gate-compare` fail |

Release 1.7 mends five faults of Release 1.6 at the ports and in the constraints, and lays out
both levels again (`runs/release_1_7.rst`):

- every lane takes its expected data after the vector pipeline's first stage, so the loop from a
  credit to the refilled half is six cycles in each, and the interface states the sequencer's
  answer time, the spacing of writes on one slot and what "outstanding" means;
- the handshake engine holds up to 16 write windows and sends each to its lanes five entries
  before its first entry, so a lane's queue of four keeps every window at one write per two
  entries at any `WL` from 8 to 31;
- a fall of `mbist_en` before `mbist_done` stops the March on all 15 SRAMs through a new lane
  port, `bist_stop`, and the design is back in `func` at most 31 cycles after the fall;
- `A_BIST_EN` clears one edge after the BIST engines' enables in a core reset, and the SRAM
  wrappers' properties check through a core reset;
- `func` and `mbist` hold no BIST signal constant, so the paths from the BIST request's
  synchronizer and the lane's `bist_mode` pin are timed at `clk_core` (`make sdc-constants`).

Each fault has a bench run that fails on Release 1.6 and passes now (`vec_loop`,
`write_latency`, `bist_abort`, `bist_cuts` and `bist_reset`) and a bench case that puts the old
behaviour back, and the constraints have their check. The top's cells grow by 22,840 um2, mostly
the window queue, so its column widens to 719.04 um and the die to 4094.40 x 1629.18 um. This
release is a new layout of both levels from synthesis: no script or patch of an earlier ECO or
metal change stands outside the flow, whose own ECO stage runs in every layout.

The release run was `make signoff SIGNOFF_FLAGS=--record` of commit b111fdb on an empty `build/`
at eight layout threads (08:25 to 09:37 UTC, 72 minutes beside a local CI run). SIGNOFF PASS for
the lane (29 checks) and the top (30 checks), sign-off's power goals included. Of the project
checks, `make lane-arrivals` and `make gate-compare` fail, so the command ended with an error
and Release 1.7 is not signed off; both are listed misses below, and every other check passed
with its failing case. `make
equiv-final` and `make views` passed on the same build. The figures below come from that run
(`runs/signoff.csv`, `runs/release_1_7.rst`).

| Target (requirements) | Limit | Lane `tch_lane` | Top `tch_top` | Run |
|---|---|---|---|---|
| Power on the power virus | lane <= 60.0 mW, die <= 318.0 mW | 53.40 mW | 281.6 mW, the four lanes included (278.3 in 1.6); 68.0 mW of its own cells | sign-off `power` and `goals`, `+test=workload` |
| Setup at the slow corner, 5% OCV, 235 ps uncertainty, all modes | >= 0 ns | +0.335 ns (shift +17.42) | +0.340 ns (shift +17.91) | sign-off `slack` |
| Hold, 50 ps, all modes and corners | >= 0 ns | +0.061 ns | +0.091 ns | sign-off `slack` |
| Flat timing through the lanes, every mode at slow and fast | >= 0 ns | - | setup +0.314 ns, hold +0.061 ns (shift +0.061 ns), no failing endpoint | `make flat-timing` |
| clk_core skew through the hierarchy | 0.7 ns | - | 0.524 ns at slow, 0.181 ns at fast | `make skew` |
| Read latency at minimum fill | <= 15 cycles | 15 | 15 | `+test=latency` |
| One burst per two cycles each way | 2 cycles | drive 2, capture 2 (2.00 at `WL` 8 and 31 at one write per two entries) | - | `+test=workload`, `+test=write_latency` |
| Utilization (standard cells over free rows), spares included | 62% (61% to 63%) | 62.1% | 61.8% | `make utilization` |
| Channels between partitions | <= 30 um | - | 28.80 um | `make channels` |
| Outline | <= 7.0 mm2, about 2.5:1 | 813.12 x 1606.50 um | 4094.40 x 1629.18 um, 6.671 mm2, 2.51:1 | sign-off `size` |
| Static IR per rail at 1.25 x the power-virus power, levels added | 2% | VDD 0.071%, VSS 0.080% (0.089% and 0.100% at 1.25 x) | VDD 0.459%, VSS 0.496% alone; with the lane 0.662% and 0.720% at 1.25 x | sign-off `ir`, five taps a rail |
| Static IR at every SRAM supply pin at 1.25 x, levels added | 1.5% | - | 0.424% worst (0.530% at 1.25 x) | `make ir-sram` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs`; `make lane-edge-area` |
| Memory BIST of all 15 SRAMs on the final netlists | passes | passes | passes | sign-off `gatesim`; `make bist-netlist` |
| Scan shift through all 20 chains, four-state reset | passes | 4 chains | 20 chains | `make scan-shift`, `make reset-x` |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 98.6% lines, 99.6% branches; 30 of 30 (control 18 of 20), from the lane's coverage run of 8238042 (open items) | 99.4% lines, 98.3% branches; 30 of 30 (control 17 of 20) | sign-off `coverage`, `mutants`, extra benches included |
| Cells | about 24,000 / 28,000 (124,000 placed) | 16,501 synthesized, 22,653 placed (450 spare) | 20,999 synthesized, 34,661 placed (642 spare); 125,273 placed in all, 122,831 without spares | sign-off `size`, `placement` |
| Alignment FIFO depth | 6 to 20, planned 16 | 18, the depth nearest 124,000 placed cells; the fill limits allow 14 to 20 | | specification |

Static drop on the power virus, from the same run (limits at 1.25 times the power: 2% per rail
with the levels added, 1.5% at every SRAM supply pin):

| Drop | VDD, 1 x | VDD, 1.25 x | VSS, 1 x | VSS, 1.25 x |
|---|---|---|---|---|
| Lane `tch_lane` alone | 0.071% | 0.089% | 0.080% | 0.100% |
| Top `tch_top` alone | 0.459% | 0.574% | 0.496% | 0.620% |
| Top and lane added | 0.530% | 0.662% | 0.576% | 0.720% |
| Worst SRAM supply pin, levels added | - | - | 0.424% | 0.530% |

The lane clock nets, from the release run's sign-off extraction at the slow corner (C at that
corner's 1.12 scale): each far lane's own `clk_core` net is 854 um at 536 ohm and 0.086 pF
(lane 0) and 855 um at 497 ohm and 0.086 pF (lane 3); the near lanes' are 4 um each; the
shared `rx_clk` nets are 848 um at 494 ohm and 0.073 pF (west) and 849 um at 515 ohm and
0.086 pF (east).

The drop maps of this run (`runs/ir_tch_*_V*.png`, `make ir-map`) and its hot spots are in
`runs/release_1_7.rst`. The hand-off views are written by `make views` (see
`doc/integration.rst`, which lists the changes of 1.7: the lane's `bist_stop` pin, the wider
die, the moved taps and pins, and new views of both levels).

## Open items and weaknesses

Two project checks fail in the release run, `make lane-arrivals` and `make gate-compare`, and
both are listed misses below. The list of open items, `tb/pending`, holds one row for each of
them and the row of a fault of the sign-off command, and the items below are weaknesses and
listed misses:

- The lanes' mean `clk_core` arrivals spread 0.056 ns at slow and their `rx_clk` arrivals
  0.044 ns, against 0.03 ns, so `make lane-arrivals` fails (0.015 ns and 0.030 ns in Release
  1.6). The near lanes come later on `clk_core` than the far ones with drivers of their own. The
  lane clock drivers were not tuned for this layout.
- `make gate-compare` compares the gated RTL with Release 1.2's ungated RTL port by port, and
  Release 1.2 follows the old window rules: the `expected` run's window-queue subtest, which
  fills the top's queue at `WL` 31, does not pass there, and `vec_credit` differs from that
  subtest on. The other runs compare equal. The check has no ungated reference of the new
  rules.
- The top's route-stage report lists 128 congested gcell edges against the target of none (75
  in Release 1.6): 72 upright in the east strip, 24 in channel 2/3 and 32 in the column. The
  lane buses to lane 3 cross lane 2 on Metal5 at other heights than their pins and turn in
  channel 2/3; the cause was not found (`runs/release_1_7.rst`). The detailed route and the ECO
  end without a violation. The lane's route-stage report keeps its edges as in Release 1.6.
- The `clk_core` skew through the hierarchy is 0.524 ns at slow, against the aim of 0.40 ns
  (limit 0.7 ns), between the lanes' earliest registers and the top's BIST address registers
  of map 0.
- Four drop hot spots of the top stand over 0.06% of the supply above their surroundings: in
  channel 2/3 beside the lane buses' buffers, 0.0905% on `VDD` and 0.0891% and 0.0601% on
  `VSS`, and at the command column's east edge by vector stage three, 0.0878% on `VDD`. The lane
  keeps one, 0.0644% on `VSS` below the fail log. No attempt was made on them in this release.
- The top's DRC checks each lane as a black box: the GDS that it checks holds no shape of the
  lane, so the top's wires and the lanes' shapes along the lanes' edges are checked in neither
  level's run. Sign-off 1.6d still leaves the lane out and notes that nothing fails under the
  row, which stays because its fault is not mended. `make lane-edge-area` stands in: it holds
  every metal polygon within 5 um of the lanes' edges in the full GDS to the kit's minimum area,
  and finds none under it.
- Moving `bist_stop` to the end of the lane's port order, so that every other lane pin kept its
  place of Release 1.6, gave the top a `clk_core` tree 10 to 27 levels deep whose scan clock
  balance ran out of buffers; the pin stays among the BIST ports. The scan clock balance stops
  at 12 buffers, and other layouts of this release also reached that limit.
- Mutants that survive and were not killed by a new test, each judged equivalent by reading the
  RTL, not by a proof: in the lane, 95 (`lane_compare`'s FIFO-error mask inverted against the
  restart: no window entry is processed between a FIFO error and its restart, and a start
  drops every window) and 109 (`port_restart` never reset: its input is held low through any
  reset of 8 cycles); in the top, 107 (`request_bank` of lane 2 never reset, likewise).
- In the release run the runs that reach the March engines' stop were extra benches of the top
  alone, and the lane's coverage left the stop's lines in `tch_march` uncovered (97.95% of its
  lines, 98.9% of its branches). The lane's sign-off now runs `vec_loop`, `write_latency`,
  `bist_abort`, `bist_cuts` and `bist_reset` as extra benches too, and `signoff run
  signoff/tch_lane.toml --only lock,design,bench,coverage,mutants` of commit 8238042 gave 98.6%
  and 99.6%, with the same mutants caught; the rest of the lane's sign-off was not run again. `bist_abort` checks the bursts after a fall only against the map rows
  that BIST left, and after the fall at 4,800 cycles those rows enabled no lane, so only
  `CMD_COUNT` and the request-log pointer show that the reads were decoded there. The bench
  does not check the idle cycles around `A_BIST_EN` on a fall of `mbist_en`; a probe outside
  the repository measured at least 8 before and 9 after the switch.
- The lane's repair on extracted wires keeps 0.05 ns of hold, not the flow's 0.1 ns, since the
  scan data inputs of the FIFO entries took about 700 buffers otherwise; the lane's worst hold is
  +0.061 ns, and the same in flat timing.
- The top never fills a lane's drive slot (specification, Drive slot), so the top's control
  survivors 90 and 101 (the slot's bank) can't be caught at the top's ports; the lane's own
  bench fills the slot. Sign-off counts extra benches only outside `--release`: by the design's
  own bench alone the lane's general draw is 28 of 30 and the top's 30 of 30. Sign-off runs no
  extra bench on the netlists. The survivors of earlier draws are in `runs/bench_mutants.rst`.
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
- `fast_dut` simulates 217,463 core cycles. In the release run of 1.7 the bench's runs took 63 s
  at the lane and 49 s at the top, over the 40 s past which sign-off notes that gatesim and
  mutants slow down; `bist_abort` and `bist_cuts` add the most, mostly waiting on the March.
- The wander run (`make wander`) covers every fill target at two `rx_clk` phases, with the fill
  at the start of each drift at the target and one entry below it. It starts at that fill, not
  at the edge of the correction band that the interface document's wander figures assume, so
  at depth 18 and target 6 it shows 6 cycles ahead and 4 behind passing from a fill of 6. It
  moves only the DUT's phase at the core's rate, never a fast or slow DUT, and never starts a
  drift one entry above the target. At target 3 the drift behind from the second phase's fill
  of 2 passes at 0 cycles. An underflow restart processed `FILL_TARGET-3` entries again in
  every run, so the rule's upper case of `FILL_TARGET-2` was not seen, and a restart one entry
  further back passes the run (runs record "DUT clock wander").
- The layout repairs hold in the functional modes through its stages, with margins that its own
  timing asks for, and in `shift` only as the ECO's last timing step, on the shift constraints
  alone with a floor of 0.2 ns on the south inputs into the lanes. Sign-off and flat timing judge
  every mode without those margins. The shift step put its cells in the port band's corners.
- The power and drop figures rest on activity from a simulation without cell delays, so glitch
  power is left out, and on the SRAMs' Liberty power.
- The hand-off SPEF of each corner is sign-off's extraction, so `make views` runs after
  `make signoff`. `make power-table` with `POWER_BEFORE` needs another release's build.
- The RTL changed after its freeze at eeabce1 in six ways: the depth parameter (14, then 20,
  16, now 18), the FIFO write pointer, which wrote entry 0 while `rx_rst_n` was asserted, the
  saturating `ERR_COUNT` fields of Release 1.2, the clock gates and FIFO write-data groups of
  Release 1.3, the elaboration check on the depth of Release 1.5, and the five repairs of
  Release 1.7.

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
| `make test` | the test command: RTL lint, `make sdc-constants` (every constant of the modes' constraints on ports, with its failing case), then `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth` | synthesis of both levels, with a cell table per unit |
| `make flow` | both levels from synthesis to the finished layout, lane first: floorplan, placement, clock tree, power recovery, routing, ECO and finish |
| `make tch_lane-recover`, `make tch_top-recover` | the power-recovery stage on a level's clock-tree database, with the cells that it resized, removed and added in `build/<level>/recover.rpt` |
| `make power-table` | power by class of cell and by unit of both levels from the sign-off run, beside an earlier build's with `POWER_BEFORE=<build folder>` |
| `make spares`, `make spare-list` | the spare reserve of each level from its finished layout; `spare-list` renews `runs/spares_*.tsv` |
| `make tch_lane-eco`, `make tch_top-eco` | the scripted ECO stage on a level's routed database: repair on extracted wires, limits at sign-off's slow corner, antennas, a detailed route and a last hold repair on the extracted wires, with every cell added, removed, resized or moved listed in `build/<level>/eco_changes.txt` and the stage's log |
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
| `make gate-compare` | the twelve bench runs on the gated RTL and on Release 1.2's ungated RTL, which follows the window rules before Release 1.7 (it fails, see open items), at the package's `FIFO_DEPTH`, every output port of the top compared on every clock edge, also from random register values and in four states, and the case of a gate without its event term, which must differ (in `make signoff`, since it needs Release 1.2's commit in the clone; about 3 minutes) |
| `make gate-open`, `make gate-open-each` | the bench with every gate held open, or one gate of each group at a time, against the gated RTL; `gate-open` fails (outside CI) |
| `make fifo-depths`, `make fifo-depths-range` | the resets, workload, latency and wander runs at `FIFO_DEPTH` 6, 14, 16, 18 and 20, each from a copy of the package with its depth replaced, with a table of figures; `fifo-depths` fails at 6, which the RTL refuses (outside CI), `fifo-depths-range` keeps to 14 to 20 and requires the odd depth 17 to be refused (`make fifo-depth-odd`) (in CI, about 3 minutes) |

`build/` holds every result and is never committed. `.ci/run` is the CI entry; it runs the test
command, the faulted RTL copies of `make bench-cases`, the wander run, both levels from synthesis
through the ECO stage, and the checks above on them, equivalence of the routed netlists with the
RTL among them, then `make fifo-depths-range`. A local run on a clean clone of the release commit
b111fdb, with an empty `HOME` and a lower priority beside the release run, passed its 14 steps in
40 minutes, and one of commit a6f24fc alone in 29 minutes. It leaves the
sign-off runs and `make gate-compare`, which take about 45 minutes, to `make signoff`.

Where the sign-off command cannot serve the design, the item stays in `tb/pending` with a
reason that starts with `tool:`, and the project's smallest own check stands in.
