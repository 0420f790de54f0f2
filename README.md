# Cloudy-TCH

Cloudy-TCH is the four-lane source-synchronous channel subsystem of a tester channel ASIC, in
IHP SG13G2 at 127.5 MHz. It emulates the memory end of a DUT interface: each lane realigns 16
samples per cycle of nine pins in its own alignment FIFOs, compares write bursts with expected
data and drives read bursts from two 512x64 response banks, and the top decodes the DUT's
commands, runs the handshake engine and holds the shared SRAMs, the register and table-load
ports, the vector pipeline and the BIST control. The lane partition `tch_lane` is hardened once
and placed four times in the top `tch_top`, with 15 SRAMs in all.

![Lane partition, routed](runs/tch_lane.png)

Both levels are signed off: the lane `tch_lane` and the top `tch_top` each have a whole run of
the sign-off command that ends in SIGNOFF PASS (28 and 30 checks), recorded in
`runs/signoff.csv`. The table gives each target of the requirements against the measured
figure and the run that measured it (run records in `runs/`, the top's layout in
`runs/tch_top.png`).

| Target (requirements) | Limit | Lane `tch_lane` | Top `tch_top` | Run |
|---|---|---|---|---|
| Setup at the slow corner, 5% OCV, 235 ps uncertainty, all modes | >= 0 ns | +0.055 ns | +0.103 ns; flat through the lanes +0.009 ns | whole sign-off runs, `runs/signoff.csv`; `make flat-timing` |
| Hold at the fast corner, 50 ps, all modes | >= 0 ns | +0.093 ns | +0.082 ns; flat +0.011 ns (shift) | same runs |
| Read latency at minimum fill | <= 15 cycles | 15 | 15 | `+test=latency` |
| One burst per two cycles each way | 2 cycles | drive 2, capture 2 | - | `+test=workload` |
| clk_core skew through the hierarchy | 0.7 ns | - | 0.681 ns at slow, 0.382 ns at fast | `make skew` on both sign-off runs' parasitics |
| Utilization | 62% | 61.9% of the free rows | 37.1% of the free rows (set by routing) | `make utilization` on the finished layouts |
| Channels between partitions | <= 30 um | - | 10.08 um | `make channels` |
| Outline | <= 7.0 mm2, about 2.5:1 | 963.36 x 1315.44 um | 4170.72 x 1678.32 um, 7.000 mm2, 2.49:1 | floorplan |
| Static IR per rail at the workload power (1.25 x: 2%) | lane 0.7%, top 0.9% | 0.071% | VDD 0.71%, VSS 0.61% | sign-off `ir`, five taps a rail |
| IR at every SRAM supply pin, levels added | 1.2% (1.5% at 1.25 x) | - | 0.727% worst (0.909% at 1.25 x) | `make ir-sram` on both sign-off runs |
| Power on the power virus | - | 64.3 mW | 338 mW, the four lanes included | sign-off `power`, `+test=workload` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs`; `make lane-edge-area` |
| BIST on the final netlist | passes | passes (gatesim) | passes (gatesim) | sign-off `gatesim` |
| Coverage, mutants | 90%, 26 of 30 | - | 99.3% lines, 98.2% branches; 27 of 30 (control 16 of 20) | sign-off `coverage`, `mutants` of the whole top run |
| Cells | about 24,000 / 28,000 | 15,068 synthesized | 18,929 synthesized | sign-off `size` |
| Alignment FIFO depth | 6 to 20, planned 16 | 14, set by the 7.0 mm2 outline | | specification, floorplan results |

## Status

The RTL is frozen at commit eeabce1 (every later commit leaves rtl/ unchanged). Closed: the
function (twelve testbench runs, coverage, mutants), both layouts through GDS and both whole
sign-off runs, flat timing and skew through the hierarchy, drop at every SRAM pin, the scan
shift and four-state reset checks on the routed netlists, and the protocol models. Open items
with a figure stand in `signoff/pending`; weaknesses that no check fails are listed here:

- The top's utilization is 37.1%, not 62%: its corridor needs the height for routing.
- One idle entry in 32 covers a DUT 2.9% fast, not 3%.
- The locked lane limit of 48,000 cells is twice the requirements' estimate of 24,000.
- Three mutants of the whole top run survive: the read queue slots never reset and a repeated
  request-log window read change nothing at the ports by the reasoning in `runs/bench_mutants.rst`,
  and a lost reset of the lane register write enable, which is only used with a request that is
  reset on the same edges. Four control mutants in `lane_drive` survive and were not examined.
- The scan clock reaches both clock muxes from a small port buffer about 840 um away (1.21 ns
  of slew ahead of the trees in shift); the sign-off clocks check passes (design review F4).
- The top's DRC does not look inside the lanes, whose own run checks them whole; near their
  edges it keeps their wires without their via pads and marked one lane wire, which it then
  left out. `make lane-edge-area` holds every metal polygon near the lanes' edges in the full GDS
  to the kit's minimum area and finds none under it.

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
| `make physchk` | flat timing across the hierarchy, clock skew, utilization, channels, drop at the SRAM pins, metal area at the lanes' edges |
| `make model` | the Murphi models of the protocol rules (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |

`build/` holds every result and is never committed. `.ci/run` is the CI entry; it runs the test
command, both levels through detailed routing and the checks above.

Where the sign-off command cannot serve the design, the item stays in `signoff/pending` with a
reason that starts with `tool:`, and the project's smallest own check stands in.
