# Cloudy-TCH

Cloudy-TCH is the four-lane source-synchronous channel subsystem of a tester channel ASIC, in
IHP SG13G2 at 127.5 MHz. It emulates the memory end of a DUT interface: each lane realigns 16
samples per cycle of nine pins in its own alignment FIFOs, compares write bursts with expected
data and drives read bursts from two 512x64 response banks, and the top decodes the DUT's
commands, runs the handshake engine and holds the shared SRAMs, the register and table-load
ports, the vector pipeline and the BIST control. The lane partition `tch_lane` is hardened once
and placed four times in the top `tch_top`, with 15 SRAMs in all.

![Lane partition, routed](runs/tch_lane.png)

The lane `tch_lane` is signed off (SIGNOFF PASS). The top `tch_top` is **not signed off**: its
routing leaves about 150,000 violations at the SRAM row beside the command column, and its
timing and IR drop are not closed. The table gives each target of the requirements against the
measured figure and the run that measured it (run records in `runs/`).

| Target (requirements) | Limit | Lane `tch_lane` | Top `tch_top` | Run |
|---|---|---|---|---|
| Setup at the slow corner, 5% OCV, 235 ps uncertainty, all modes | >= 0 ns | +0.199 ns | -3.180 ns (routed with shorts) | lane: whole sign-off, `runs/signoff.csv`; top: sign-off at 16:35 on the layout of commit b543eb9, all checks but DRC, coverage and mutants |
| Hold at the fast corner, 50 ps | >= 0 ns | +0.108 ns | -0.309 ns (shift) | same runs |
| Read latency at minimum fill | <= 15 cycles | 15 | 15 | `+test=latency` |
| One burst per two cycles each way | 2 cycles | drive 2, capture 2 | - | `+test=workload` |
| clk_core skew through the hierarchy | 0.7 ns | - | 0.704 ns rise, 0.736 ns fall (after the tree, lane views) | top layout record; flat timing not run |
| Utilization | 62% | 62.9% (cells and SRAMs over the core) | 44.1% of the top's own area | floorplan check on the placed designs |
| Channels between partitions | <= 30 um | - | 10.08 um | floorplan |
| Outline | <= 7.0 mm2, about 2.5:1 | 963.36 x 1391.04 um | 4170.72 x 1678.32 um, 7.000 mm2, 2.49:1 | floorplan |
| Static IR per rail at the workload power (1.25 x: 2%) | lane 0.7%, top 0.9% | 0.079% | VDD 0.654%, VSS 0.573% (routed with shorts) | sign-off `ir` |
| IR at every SRAM supply pin, levels added | 1.2% (1.5% at 1.25 x) | - | 0.497% worst (0.621% at 1.25 x) | `make ir-sram` on both sign-off runs |
| Power on the power virus | - | 63.8 mW | 91.4 mW (top's own cells and SRAMs) | sign-off `power`, `+test=workload` |
| DRC and LVS | clean | clean | 220,761 router violations; DRC deck not run | sign-off; `runs/top_layout.rst` |
| BIST on the final netlist | passes | passes (gatesim) | passes on the netlists (gatesim) | sign-off `gatesim` |
| Cells | about 24,000 / 28,000 | 15,068 synthesized | 18,929 synthesized | sign-off `size`, `make synth` |
| Alignment FIFO depth | 6 to 20, planned 16 | 14, set by the 7.0 mm2 outline | | specification, floorplan results |

## Status

The RTL is frozen at commit eeabce1 (every later commit leaves rtl/ unchanged). Closed: the function (all twelve testbench runs,
coverage, mutants of the lane), the lane's layout and its whole sign-off run, the protocol
models. Open, each with its figure in `signoff/pending` and `tb/pending`:

- The top does not route at 7.0 mm2: the SRAM row leaves the corridor about half the horizontal
  tracks it needs. A scratch copy with a 412 um corridor (7.7 mm2) routed with no violation, so
  the fix is a change of plan: a lower `FIFO_DEPTH` (about 6) to shorten the lanes, or a lane
  abstract with feedthroughs and Metal5 straps in place of stacked vias (`runs/top_layout.rst`).
- The top's timing, slew, antenna, LVS and DRC results follow from the shorts, and its DRC deck
  was not run; flat timing across the hierarchy waits for a top that extracts.
- The mutant draw catches 24 of 30 in the general draw (26 needed); one survivor needs a scan
  run that the mutant build cannot simulate.
- A top scan chain starts at the rx reset synchronizer's first stage.
- One idle entry in 32 covers a DUT 2.9% fast, not 3%.
- The locked lane limit of 48,000 cells is twice the requirements' estimate of 24,000.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | structure, memories, clocks and resets, reply loop, floorplan, power grid, test |
| `doc/interface.rst` | ports, registers, commands, table load, BIST, outcomes where requests meet |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | hand-off views, outline and pins, power taps, clocks and scan |
| `model/README.rst` | the Murphi models of expected-data pairing and FIFO read control |
| `runs/` | runs table, run records, sign-off figures (`runs/signoff.csv`) |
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
| `make ci-flow` | both levels through detailed routing, as CI runs them |
| `make early` | `signoff run --early` on each level's placed design |
| `make check-floorplan` | the placed designs and the flow's settings against the floorplan and scan targets |
| `make ci-gate` | router violations, slack, unrouted nets and supplies of each routed level against `signoff/pending` |
| `make equiv-final` | equivalence of each level's last netlist with the RTL |
| `make scan-shift`, `make reset-x` | scan shift through all 20 chains and the four-state reset check, on the netlists |
| `make physchk` | flat timing across the hierarchy, clock skew, utilization, channels, drop at the SRAM pins |
| `make model` | the Murphi models of the protocol rules (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |

`build/` holds every result and is never committed. `.ci/run` is the CI entry; it runs the test
command, both levels through detailed routing and the checks above.

Where the sign-off command cannot serve the design, the item stays in `signoff/pending` with a
reason that starts with `tool:`, and the project's smallest own check stands in.
