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
| 1.6 | the commit of this README | dcf9071 | 18 | as 1.5 | SIGNOFF PASS at both levels; one project check fails (below) |

Release 1.6 is signed off at both levels. It is a layout derivative of Release 1.5: the RTL,
the bench, the limits, the die, the outline, every pin, the power taps and the lane's layout
are those of 1.5, and the top is laid out again (`runs/release_1_6.rst`):

- the top no longer puts an antenna diode beside each of the 1,779 lane pins, since the lane's
  abstract carries its antenna areas, now given for every layer, and the via stacks of its grid
  take three cuts across, not six, which opens about three Metal2 and Metal4 tracks at each: the
  top's route-stage report lists 75 congested gcell edges against 1,590 in 1.5, none in the port
  band, the channels or the strips;
- the spacing rule of the clock trees is kept on their roots and on every lane clock net, and
  the router gives up none of the 28 rules at the route stage or the ECO (516 of 1,027 in 1.5);
- each far lane's `clk_core` pin has a driver of its own, and the near lanes' clock nets are a
  few microns long: the lanes' mean `clk_core` arrivals lie within 0.015 ns of each other (about
  0.08 ns in 1.5);
- hold is repaired in `shift` as the ECO's last timing step, on the shift constraints alone; flat
  hold in `shift` is +0.074 ns (+0.002 ns in 1.5), and the south inputs keep at least +0.184 ns;
- the channels and strips hold at most 45 um2 of buffers in any three rows, and the top's two drop
  hot spots in channel 0/1 are gone (0.096% and 0.071% in 1.5);
- the ECO moves buffers that legalization left far from their pins back to them before its
  repairs, and repairs hold once more on its extracted wires and reports on them.

The plan of the change and its review are in `runs/plan_1_6.rst` and `doc/design_review.rst`
(Release 1.6 review). `git diff` of `rtl/`, `tb/` and `signoff/` against Release 1.5's release
commit e75300f is empty; `tests/cases/` gains five failing cases of the new checks. Release 1.5
stays buildable from its own commit.

The release run was `make signoff SIGNOFF_FLAGS=--record` of commit dcf9071 on an empty `build/`
(52 minutes). SIGNOFF PASS for the lane (29 checks) and the top (30 checks), sign-off's
power goals included. Of the project checks, `make lane-arrivals` fails, by less than a
picosecond on `rx_clk`, so the command ended with an error; every other check passed with its
failing case. `make equiv-final` and `make views` passed on the same build. The figures below
come from that run (`runs/signoff.csv`, `runs/release_1_6.rst`).

| Target (requirements) | Limit | Lane `tch_lane` | Top `tch_top` | Run |
|---|---|---|---|---|
| Power on the power virus | lane <= 60.0 mW, die <= 318.0 mW | 53.40 mW (as 1.5) | 278.3 mW, the four lanes included (281.8 in 1.5); 64.69 mW of its own cells | sign-off `power` and `goals`, `+test=workload` |
| Setup at the slow corner, 5% OCV, 235 ps uncertainty, all modes | >= 0 ns | +0.337 ns (shift +17.88) | +0.264 ns (shift +17.81) | sign-off `slack` |
| Hold, 50 ps, all modes and corners | >= 0 ns | +0.089 ns | +0.102 ns | sign-off `slack` |
| Flat timing through the lanes, every mode at slow and fast | >= 0 ns | - | setup +0.164 ns, hold +0.073 ns (shift +0.074 ns), no failing endpoint | `make flat-timing` |
| clk_core skew through the hierarchy | 0.7 ns | - | 0.458 ns at slow, 0.215 ns at fast | `make skew` |
| Read latency at minimum fill | <= 15 cycles | 15 | 15 | `+test=latency` |
| One burst per two cycles each way | 2 cycles | drive 2, capture 2 | - | `+test=workload` |
| Utilization (standard cells over free rows), spares included | 62% (61% to 63%) | 61.9% | 62.5% | `make utilization` |
| Channels between partitions | <= 30 um | - | 28.80 um | `make channels` |
| Outline | <= 7.0 mm2, about 2.5:1 | 812.64 x 1606.50 um | 4077.12 x 1629.18 um, 6.642 mm2, 2.50:1 | sign-off `size` |
| Static IR per rail at 1.25 x the power-virus power, levels added | 2% | VDD 0.084%, VSS 0.082% (0.106% and 0.102% at 1.25 x) | VDD 0.403%, VSS 0.457% alone; with the lane 0.609% and 0.673% at 1.25 x | sign-off `ir`, five taps a rail |
| Static IR at every SRAM supply pin at 1.25 x, levels added | 1.5% | - | 0.418% worst (0.523% at 1.25 x) | `make ir-sram` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs`; `make lane-edge-area` |
| Memory BIST of all 15 SRAMs on the final netlists | passes | passes | passes | sign-off `gatesim`; `make bist-netlist` |
| Scan shift through all 20 chains, four-state reset | passes | 4 chains | 20 chains | `make scan-shift`, `make reset-x` |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 98.9% lines, 99.6% branches; 30 of 30 (control 18 of 20) | 99.4% lines, 98.4% branches; 30 of 30 (control 16 of 20) | sign-off `coverage`, `mutants`, extra benches included |
| Cells | about 24,000 / 28,000 (124,000 placed) | 16,472 synthesized, 22,722 placed (450 spare) | 20,253 synthesized, 34,680 placed (642 spare); 125,568 placed in all, 123,126 without spares | sign-off `size`, `placement` |
| Alignment FIFO depth | 6 to 20, planned 16 | 18, the depth nearest 124,000 placed cells; the fill limits allow 14 to 20 | | specification |

Static drop on the power virus, from the same run (limits at 1.25 times the power: 2% per rail
with the levels added, 1.5% at every SRAM supply pin):

| Drop | VDD, 1 x | VDD, 1.25 x | VSS, 1 x | VSS, 1.25 x |
|---|---|---|---|---|
| Lane `tch_lane` alone | 0.084% | 0.106% | 0.082% | 0.102% |
| Top `tch_top` alone | 0.403% | 0.503% | 0.457% | 0.571% |
| Top and lane added | 0.487% | 0.609% | 0.539% | 0.673% |
| Worst SRAM supply pin, levels added | - | - | 0.418% | 0.523% |

The lane clock nets, from the release run's sign-off extraction at the slow corner (C at that
corner's 1.12 scale): each far lane's own `clk_core` net is 860 um at 499 ohm and 0.074 pF
(lane 0) and 863 um at 500 ohm and 0.100 pF (lane 3); the near lanes' are 2.5 um each; the
shared `rx_clk` nets are 849 um at 514 ohm and 0.073 pF (west) and 848 um at 514 ohm and
0.073 pF (east). In Release 1.5 the shared `clk_core` nets read 0.131 pF and 1,000 ohm (west)
and 0.128 pF and 874 ohm (east) in the same extraction.

The drop maps of this run (`runs/ir_tch_*_V*.png`, `make ir-map`) and its hot spots are in
`runs/release_1_6.rst`. The hand-off views are written by `make views` (see
`doc/integration.rst`, which lists the changes of 1.6: a new top, the abstracts' gate areas for
every layer).

## Open items and weaknesses

One project check fails in the release run, `make lane-arrivals`, and it is a listed miss below.
The list of open items, `tb/pending`, holds the one row of a fault of the sign-off command, and
the items below are weaknesses and listed misses:

- The top's route-stage report lists 75 congested gcell edges against the target of none: 37
  upright in the command column, 36 level ones on Metal5 over lane 2, where the lane's abstract
  closes half of the tracks, and 2 over lane 3. Its detailed route leaves Metal5 shorts over the
  lanes, which the ECO closes, and the ECO's reroute ends once with the router's congestion
  warning. The lane's route-stage report keeps 425 edges, as in Release 1.5.
- The lanes' mean `rx_clk` arrivals spread 0.03006 ns at slow, against 0.03 ns, the far lanes
  later on their shared nets, so `make lane-arrivals` fails; `clk_core` spreads 0.015 ns. A far
  lane's `rx_clk` fed one tree level higher came 0.13 ns early, and any later driver put hold
  buffers on most of its south inputs in shift (runs record "Lane clocks and shift hold").
- The `clk_core` skew through the hierarchy is 0.458 ns at slow, against the aim of 0.40 ns
  (limit 0.7 ns): with the near lanes' nets short, the lanes lie earlier against the top's latest
  registers behind the request log's March state gate. A longer lane clock delay would move them
  into the top's range but take the same delay from the south inputs' hold in shift; it was not
  tried.
- With the grid's narrower via stacks the placement and the clock tree changed, and the top's hold
  buffers rose from 1,857 in the layout of commit 07a6cf3, which was signed off before the release
  with six-cut stacks, to 3,145; the paths that take them were not traced. That layout filled
  60.6% of the top's free rows and kept 600 congested edges; the release fills 62.5%
  (`runs/release_1_6.rst`).
- The top's DRC checks each lane as a black box: the GDS that it checks holds no shape of the
  lane, so the top's wires and the lanes' shapes along the lanes' edges are checked in neither
  level's run. The release run of 1.6 tried the row again: sign-off 1.6d still leaves the lane
  out and notes that nothing fails under the row, which stays because its fault is not mended.
  `make lane-edge-area` stands in: it holds every metal polygon within 5 um of the lanes' edges
  in the full GDS to the kit's minimum area, and finds none under it.
- Three drop hot spots stay over 0.06% of the supply above their surroundings. One is new in the
  top, 0.0603% on `VSS` in the vector pipeline's last stage at the command column's east edge,
  where the grid's narrower stacks raised the top's worst drop by 0.03 points; no attempt was made
  on it. Two lie in the lane below the
  fail log, 0.065% on `VDD` and 0.063% on `VSS`, where one row under its keep-out is full. Four
  attempts were made and none was taken: padding that band left placement 2,938 sites short, and
  three layouts with the fail log turned took the lane's spots to 0.047% at most, but their supply
  stacks raised the top's congestion to about 1.7 times that of Release 1.5 (runs record "Lane
  routing congestion and the drop hot spot under the fail log"). The top's two spots of Release
  1.5 in channel 0/1 are gone.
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
- `fast_dut` simulates 217,463 core cycles; in the release run of 1.6 the bench's runs took
  29.7 s at the lane and 28.5 s at the top (sign-off's `rtl_simulation_s`) of the 40 s that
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
- The layout repairs hold in the functional modes through its stages, with margins that its own
  timing asks for, and in `shift` only as the ECO's last timing step, on the shift constraints
  alone with a floor of 0.2 ns on the south inputs into the lanes. Sign-off and flat timing judge
  every mode without those margins. The shift step put its 28 cells in the port band's corners.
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
| `make gate-compare` | the twelve bench runs on the gated RTL and on Release 1.2's ungated RTL at the package's `FIFO_DEPTH`, every output port of the top compared on every clock edge, also from random register values and in four states, and the case of a gate without its event term, which must differ (in `make signoff`, since it needs Release 1.2's commit in the clone; about 3 minutes) |
| `make gate-open`, `make gate-open-each` | the bench with every gate held open, or one gate of each group at a time, against the gated RTL; `gate-open` fails (outside CI) |
| `make fifo-depths`, `make fifo-depths-range` | the resets, workload, latency and wander runs at `FIFO_DEPTH` 6, 14, 16, 18 and 20, each from a copy of the package with its depth replaced, with a table of figures; `fifo-depths` fails at 6, which the RTL refuses (outside CI), `fifo-depths-range` keeps to 14 to 20 and requires the odd depth 17 to be refused (`make fifo-depth-odd`) (in CI, about 3 minutes) |

`build/` holds every result and is never committed. `.ci/run` is the CI entry; it runs the test
command, the faulted RTL copies of `make bench-cases`, the wander run, both levels from synthesis
through the ECO stage, and the checks above on them, equivalence of the routed netlists with the
RTL among them, then `make fifo-depths-range`. A local run on a clean clone of the release commit
dcf9071, with an empty `HOME` and seven cores beside another run, passed its 14 steps in 21
minutes. It leaves the
sign-off runs and `make gate-compare`, which take about 45 minutes, to `make signoff`.

Where the sign-off command cannot serve the design, the item stays in `tb/pending` with a
reason that starts with `tool:`, and the project's smallest own check stands in.
