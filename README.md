# Cloudy-TCH

Cloudy-TCH is the four-lane source-synchronous channel subsystem of a tester channel ASIC, in
IHP SG13G2 at 127.5 MHz. It emulates the memory end of a DUT interface: each lane realigns 16
samples per cycle of nine pins in its own alignment FIFOs, compares write bursts with expected
data and drives read bursts from two 512x64 response banks, and the top decodes the DUT's
commands, runs the handshake engine and holds the shared SRAMs, the register and table-load
ports, the vector pipeline and the BIST control. The lane partition `tch_lane` is hardened once
and placed four times in the top `tch_top`, with 15 SRAMs in all.

![Lane partition, routed](runs/tch_lane.png)

Both levels are signed off: the lane `tch_lane` and the top `tch_top` each end in SIGNOFF PASS
(28 and 30 checks), recorded in `runs/signoff.csv`. Both runs read one build, begun empty: the
lane's on the layout of commit b815068 and the top's on that of commit e96e249, whose ECO gained
the top's last fixes; the lane's stages are the same at both commits. The table gives each target of the requirements
against the measured figure of that run (run records in `runs/`, the top's layout in
`runs/tch_top.png`).

| Target (requirements) | Limit | Lane `tch_lane` | Top `tch_top` | Run |
|---|---|---|---|---|
| Setup at the slow corner, 5% OCV, 235 ps uncertainty, all modes | >= 0 ns | +0.424 ns | +0.190 ns; flat through the lanes -0.027 ns (miss: a lane scan output to its port) | sign-off `slack`; `make flat-timing` |
| Hold, 50 ps, all modes and corners | >= 0 ns | +0.067 ns | +0.022 ns; flat -0.514 ns in shift (miss: across the two trees) | same runs |
| Read latency at minimum fill | <= 15 cycles | 15 | 15 | `+test=latency` |
| One burst per two cycles each way | 2 cycles | drive 2, capture 2 | - | `+test=workload` |
| clk_core skew through the hierarchy | 0.7 ns | - | 0.296 ns at slow, 0.137 ns at fast | `make skew` |
| Utilization (standard cells over free rows) | 62% | 62.6% | 64.6% | `make utilization` on the finished layouts |
| Channels between partitions | <= 30 um | - | 20.16 um | `make channels` |
| Outline | <= 7.0 mm2, about 2.5:1 | 847.20 x 1632.96 um | 4200.00 x 1655.64 um, 6.954 mm2, 2.54:1 | floorplan, sign-off `size` |
| Static IR per rail at the workload power (1.25 x: 2%) | lane 0.7%, top 0.9% | 0.07% | VDD 0.60%, VSS 0.49% | sign-off `ir`, five taps a rail |
| IR at every SRAM supply pin, levels added | 1.2% (1.5% at 1.25 x) | - | 0.531% worst (0.664% at 1.25 x) | `make ir-sram` |
| Power on the power virus | - | 68.8 mW | 353.3 mW, the four lanes included | sign-off `power`, `+test=workload` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs`; `make lane-edge-area` |
| BIST on the final netlist | passes | passes (gatesim) | passes (gatesim) | sign-off `gatesim` |
| Coverage, mutants | 90%, 26 of 30 | - | 99.3% lines, 98.2% branches; 28 of 30 (control 16 of 20) | sign-off `coverage`, `mutants` |
| Cells | about 24,000 / 28,000 (124,000 placed) | 16,959 synthesized, 25,341 placed | 21,672 synthesized, 36,088 placed | sign-off `size`, `placement` |
| Alignment FIFO depth | 6 to 20, planned 16 | 20, the largest whose outline at 62% fits 7.0 mm2 | | specification, floorplan results |

## Status

Closed: the function (twelve testbench runs, coverage, mutants), both layouts through GDS and
both whole sign-off runs on one build, skew through the hierarchy, drop at
every SRAM pin, the scan shift and four-state reset checks on the routed netlists, and the
protocol models at `FIFO_DEPTH` 20. The RTL changed after its freeze at eeabce1 twice: the
depth parameter (14 to 20), and the FIFO write pointer, which wrote entry 0 while `rx_rst_n`
was asserted and was found by the reset run at the new depth. Open items with a figure stand
in `signoff/pending`; weaknesses that no check fails are listed here:

- The top's utilization is 64.6% of its free rows, within the 5 points of the target that the
  floorplan check allows but not at 62%: the column is sized with the growth factor of the
  corridor floorplan's top (1.27), and the finished top grew by 1.29.
- The design places 137,452 standard cells (four lanes of 25,341 and the top's 36,088), against
  the requirements' estimate of about 124,000; the sizing rule set `FIFO_DEPTH` to 20.
- The layout is repaired in the functional modes only. Shift times the ports and the crossings
  between the two trees against a different clock arrival, so the flow asks 0.25 ns more hold
  there (0.03 ns on the south buses) in its own timing; shift is judged by sign-off alone.
- Mutant survivors: the read queue slots never reset and the repeated request-log window read
  change nothing at the ports, and the four `lane_drive` control survivors (90, 96, 97, 101)
  are unobservable or equivalent, each by the reasoning in `runs/bench_mutants.rst`.
- At 3% fast the DUT must leave one idle entry in 31; the workload's one in 32 covers a DUT up
  to 2.94% fast. The bench's synchronizer is kinder than the worst case: at 7.615 ns it holds
  with one in 32 and 33, and the holding run `fast_covered` (12,000 cycles) is shorter than the
  about 17,000 cycles in which one in 32 could overflow at `FIFO_DEPTH` 20 in the worst case.
- The model test cases under `tests/cases/model_*.txt`, apart from the highest-target case,
  still describe their runs at `FIFO_DEPTH` 14.
- The top's DRC checks each lane as a black box, so the top's wires and the lanes' shapes along
  the lanes' edges are checked in neither level's run. `signoff/pending` keeps this as a `tool:`
  row, and `make lane-edge-area` stands in: it holds every metal polygon within 5 um of the
  lanes' edges in the full GDS to the kit's minimum area, and finds none under it.
- Flat timing through the lanes misses in two places that neither level's own run can see: in
  `func` and `mbist` at the slow corner lane 0's `scan_out[3]` reaches its port 27 ps late,
  and in `shift` the top's two trees reach the lanes' two clock pins about 0.55 ns apart, so
  the lanes' Gray pointers into their synchronizers and the scan paths between their trees
  miss hold (-0.514 ns at slow, 1,126 endpoints; -0.352 ns at fast, 1,614 endpoints).
- Review F4 is half closed: the scan clock reaches the `rx_clk` mux with 0.300 ns of slew, but
  the tree builder moved the `clk_core` mux away from its buffer, and that input sees 1.088 ns
  at the slow corner.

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
| `make tch_lane-eco`, `make tch_top-eco` | the scripted ECO stage on a level's routed database: repair on extracted wires and a detailed route, with every cell added, removed, resized or moved listed in `build/<level>/eco_changes.txt` and the stage's log |
| `make ci-flow` | both levels through detailed routing and the ECO stage, as CI runs them |
| `make early` | `signoff run --early` on each level's placed design |
| `make check-floorplan` | the routed designs and the flow's settings against the floorplan and scan targets |
| `make ci-gate` | router violations, slack, unrouted nets and supplies of each routed level against `signoff/pending` |
| `make equiv-final` | equivalence of each level's last netlist with the RTL |
| `make scan-shift`, `make reset-x` | scan shift through all 20 chains and the four-state reset check, on the netlists |
| `make physchk` | flat timing across the hierarchy, clock skew, utilization, channels, drop at the SRAM pins, metal area at the lanes' edges |
| `make model` | the Murphi models of the protocol rules (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |

`build/` holds every result and is never committed. `.ci/run` is the CI entry; it runs the test
command, both levels through detailed routing and the ECO stage, and the checks above.

Where the sign-off command cannot serve the design, the item stays in `signoff/pending` with a
reason that starts with `tool:`, and the project's smallest own check stands in.
