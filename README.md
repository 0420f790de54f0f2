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
| 1.2 | the commit of this README | 96239c0 | 16 | as 1.1 | SIGNOFF PASS at both levels |

Release 1.2 is signed off. It is Release 1.1 with a spare-cell reserve in both levels, and
with one functional change made on that reserve in the metal and via layers alone: each 16-bit
field of `ERR_COUNT` now holds at 0xFFFF until the core reset, in the top and in every lane
(`doc/interface.rst`, Top registers and Lane registers). The testbench tests each field at its
limit, and its checks of `ERR_COUNT` expect the held value where they expected a wrap before,
because the specification changed; no other test was weakened or dropped.

The base is Release 1.1's RTL and testbench with the reserve: 21 groups of 23 cells in each
lane and 23 in the top (specification, Spare cells; `runs/spares_tch_lane.tsv`,
`runs/spares_tch_top.tsv`). Its whole `make signoff SIGNOFF_FLAGS=--record` run of commit
2956090 on an empty `build/` ended in SIGNOFF PASS at both levels (28 and 30 checks) with every
project check, and `make equiv-final` and `make views` passed on the same build. It placed
23,501 cells in each lane and 33,319 in the top, 127,323 in all, of which 2,461 are spares
(124,862 without them), at 62.4% and 62.6% of the free rows. Its synthesized netlists are
committed under `base/` (`make base-netlists` makes them from commit 2956090), and
`base/digests.txt` holds the digests of its routed DEFs. The release's layout starts from
`base/`, and `make base-check` shows the rebuilt base equal to the signed-off one, cell for cell
and wire for wire. Release 1.1 stays buildable from its own commit.

The change is the flow's `change` stage, between the ECO and finish stages. It finds each
counter's logic by query, wires six spares per field into it (four `nand4_1`, one `nor4_1`,
one `mux2_1`), destroys and routes again only the touched nets, and moves no cell. The whole
`make signoff SIGNOFF_FLAGS=--record` run of commit 96239c0 on an empty `build/` ended in SIGNOFF
PASS for the lane (29 checks) and the top (31 checks), sign-off's frozen check included, and
every project check passed; `make equiv-final` and `make views` passed on the same build. The
commits after it change records and documents, add the spare maps' script (`make spare-map`),
and drop the synthesis tool's header comment from the base's netlists; a rebuild from those
netlists gave the signed-off base again (`make base-check`). The figures below come from that
run (`runs/signoff.csv`, `runs/release_1_2.rst`).

| Target (requirements) | Limit | Lane `tch_lane` | Top `tch_top` | Run |
|---|---|---|---|---|
| Setup at the slow corner, 5% OCV, 235 ps uncertainty, all modes | >= 0 ns | +0.367 ns (shift +17.72) | +0.322 ns (shift +17.85) | sign-off `slack` |
| Hold, 50 ps, all modes and corners | >= 0 ns | +0.085 ns | +0.093 ns | sign-off `slack` |
| Flat timing through the lanes, every mode at slow and fast | >= 0 ns | - | setup +0.208 ns, hold +0.086 ns, no failing endpoint | `make flat-timing` |
| clk_core skew through the hierarchy | 0.7 ns | - | 0.303 ns at slow, 0.141 ns at fast | `make skew` |
| Read latency at minimum fill | <= 15 cycles | 15 | 15 | `+test=latency` |
| One burst per two cycles each way | 2 cycles | drive 2, capture 2 | - | `+test=workload` |
| Utilization (standard cells over free rows), spares included | 62% (61% to 63%) | 62.4% | 62.6% | `make utilization` |
| Channels between partitions | <= 30 um | - | 20.16 um | `make channels` |
| Outline | <= 7.0 mm2, about 2.5:1 | 816.00 x 1598.94 um | 4053.12 x 1621.62 um, 6.573 mm2, 2.50:1 | sign-off `size` |
| Static IR per rail at 1.25 x the power-virus power, levels added | 2% | VDD 0.064%, VSS 0.061% (0.080% and 0.076% at 1.25 x) | VDD 0.549%, VSS 0.538% alone; with the lane 0.766% and 0.748% at 1.25 x | sign-off `ir`, five taps a rail |
| Static IR at every SRAM supply pin at 1.25 x, levels added | 1.5% | - | 0.498% worst (0.623% at 1.25 x) | `make ir-sram` |
| Power on the power virus | - | 65.4 mW | 346.4 mW, the four lanes included | sign-off `power`, `+test=workload` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs`; `make lane-edge-area` |
| Metal-only change | no cell added, removed, resized or moved; layers above the router's, pins, pin order and outline kept | 0 / 0 / 0 / 0, 68 nets rerouted | 0 / 0 / 0 / 0, 158 nets rerouted | sign-off `frozen` |
| Memory BIST of all 15 SRAMs on the final netlists | passes | passes | passes | sign-off `gatesim`; `make bist-netlist` |
| Scan shift through all 20 chains, four-state reset | passes | 4 chains | 20 chains | `make scan-shift`, `make reset-x` |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 98.5% lines, 97.9% branches; 29 of 30 (control 17 of 20) | 99.3% lines, 98.3% branches; 28 of 30 (control 18 of 20) | sign-off `coverage`, `mutants` |
| Cells | about 24,000 / 28,000 (124,000 placed) | 15,477 synthesized, 23,501 placed (483 spare) | 19,509 synthesized, 33,319 placed (529 spare); 127,323 placed in all, 124,862 without spares | sign-off `size`, `placement` |
| Alignment FIFO depth | 6 to 20, planned 16 | 16, the depth nearest 124,000 placed cells | | specification |

Static drop on the power virus, from the same run (limits at 1.25 times the power: 2% per rail
with the levels added, 1.5% at every SRAM supply pin):

| Drop | VDD, 1 x | VDD, 1.25 x | VSS, 1 x | VSS, 1.25 x |
|---|---|---|---|---|
| Lane `tch_lane` alone | 0.064% | 0.080% | 0.061% | 0.076% |
| Top `tch_top` alone | 0.549% | 0.686% | 0.538% | 0.672% |
| Top and lane added | 0.613% | 0.766% | 0.599% | 0.748% |
| Worst SRAM supply pin, levels added | 0.498% | 0.623% | 0.491% | 0.614% |

The drop maps and hot spots of Release 1.1 are in `runs/ir_power_virus.rst`; they were not
drawn again for 1.2, whose drops differ from them by less than 0.02 points. The hand-off views
are written by `make views` (see `doc/integration.rst`, which lists the changes of 1.2).

## Open items and weaknesses

Nothing fails. `signoff/pending` holds one row, and the items below are weaknesses that no
check fails:

- The top's DRC checks each lane as a black box: the GDS that it checks holds no shape of the
  lane, so the top's wires and the lanes' shapes along the lanes' edges are checked in neither
  level's run. Both runs of 1.2 tried the row again: sign-off 1.6d still leaves the lane out of
  the checked GDS and notes that nothing fails under the row, which stays because its fault is
  not mended. `make lane-edge-area` stands in: it holds every metal polygon within 5 um of the
  lanes' edges in the full GDS to the kit's minimum area, and finds none under it.
- The spare reserve leaves the top's port band, the lane channels and the edge strips without
  a group, so a fix at the lanes' ports must reach the command column's nearest group, and
  2,273 of the top's cells lie over 500 um from a group (design review S5). No spare flop is on
  `rx_clk` (S8). The lane's reserve is 2.1% of its cells, above the aim of 1 to 2%, and is
  paid in each lane (S9).
- The change stage adds no buffer of its own: a later change whose added net breaks a slew or
  capacitance limit must wire a spare `buf_2` by hand (S6). In this change every field's
  spares lie within 190 um of the logic that they serve in the lane and 280 um in the top, and
  the electrical check passed.
- `fast_dut` now simulates 217,463 core cycles to take every FIFO and command clock error
  field to 0xFFFF, the fastest that the ports allow (a lane counts one FIFO error per start);
  the twelve runs take about 20 s in the RTL bench against 40 s allowed, and the gate-level
  runs of sign-off passed.
- The top's worst drop spot lies in the channel between lanes 0 and 1, as in Release 1.1, and
  was not cleared (`runs/ir_power_virus.rst`).
- At `FIFO_DEPTH` 16 the FIFOs absorb 4 DUT cycles of clock wander (about 30.5 ns), 2 either
  way at the reset fill target, against 8 cycles at 20.
- The layout is repaired in the functional modes only. Shift is closed through margins that
  the layout's own timing asks for (0.25 ns on most ports and the crossings, 0.15 ns on the
  command group's pins, 0.03 ns on the other south buses), and through the balance of the
  scan clock across the two trees; sign-off and flat timing judge shift without them.
- The memory BIST's March compare counts a mismatch only when it is a definite 1, so read data
  that is unknown in simulation does not fail it. `make bist-netlist` counts the BIST port's
  writes and reads at each SRAM and fails that case.
- Mutant survivors: in the top's draw the read queue slots never reset and the repeated
  request-log window read change nothing at the ports, and two `lane_drive` control survivors
  are unobservable or equivalent; in the lane's own draw the drive slot survivors (26, 108)
  and the masked-compare restart term (96) are unobservable and the port restart flag's lost
  reset (106) is equivalent, each by the reasoning in `runs/bench_mutants.rst`.
- At 3% fast the DUT must leave one idle entry in 31; the workload's one in 32 covers a DUT up
  to 2.94% fast, and the holding run `fast_covered` is shorter than the cycles in which one in
  32 could overflow in the worst case.
- The power and drop figures rest on activity from a simulation without cell delays, so glitch
  power is left out, and on the SRAMs' Liberty power.
- The hand-off SPEF of each corner is sign-off's extraction, so `make views` runs after
  `make signoff`. `make base-netlists` needs the repository's history.
- The RTL changed after its freeze at eeabce1 in three ways: the depth parameter (14, then 20,
  now 16), the FIFO write pointer, which wrote entry 0 while `rx_rst_n` was asserted, and the
  saturating `ERR_COUNT` fields of Release 1.2.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | structure, memories, clocks and resets, reply loop, floorplan, power grid, test, spare cells, metal-only changes |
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
| `make flow` | both levels from the base's netlists (`base/`) to the finished layout, lane first: the base through the ECO stage, then the metal-only change and the finish stage |
| `make tch_lane-change`, `make tch_top-change` | the metal-only change on a level's routed base: the spares that it wires, their distances, the rerouted nets and the counters' slack before and after in `build/<level>/change_list.txt` |
| `make base-netlists` | the base's synthesized netlists under `base/`, from the RTL of the base's commit (needs the repository's history) |
| `make base-check` | the rebuilt base's routed DEFs against the digests of the signed-off base in `base/digests.txt`, and a base with one moved cell, which must fail |
| `make signoff-cases` | sign-off's frozen check on the changed lane with one cell moved, and its equivalence check on the base's netlist against the new RTL, both of which must fail |
| `make spares`, `make spare-list` | the spare reserve of each level from its finished layout; `spare-list` renews `runs/spares_*.tsv` |
| `make tch_lane-eco`, `make tch_top-eco` | the scripted ECO stage on a level's routed database: repair on extracted wires, limits at sign-off's slow corner, antennas and a detailed route, with every cell added, removed, resized or moved listed in `build/<level>/eco_changes.txt` and the stage's log |
| `make ci-flow` | both levels through detailed routing, the ECO stage and the metal-only change, as CI runs them |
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
command, both levels from the base's netlists through the metal-only change, and the checks
above on them, equivalence of the changed netlists with the new RTL among them. It runs the
base and the change in one flow, in 11 to 16 minutes on this machine, and leaves the sign-off runs, which take
about 45 minutes, to `make signoff`.

Where the sign-off command cannot serve the design, the item stays in `signoff/pending` with a
reason that starts with `tool:`, and the project's smallest own check stands in.
