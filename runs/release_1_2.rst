Release 1.2
===========

Release 1.2 adds a spare-cell reserve to both levels, signs that base off in all layers, and
then makes the ``ERR_COUNT`` fields saturate as a change in the metal and via layers alone
(specification, Spare cells and Metal-only changes). Every run below ran at eight threads on an
empty ``build/``, in a checkout beside the locked files.

The reserve
-----------

The first grid put the top's groups 250 um apart (15 groups, 345 cells). A trial change on that
layout, with each spare taken as the nearest free one gate by gate, left 0.065 ns of setup at
the top's FIFO error count, because its ``nor4`` drove a long ``full`` net to a ``mux2`` two
groups away. With the ``mux2`` taken first and the ``nor4`` between its inputs and the mux,
the same layout kept 1.504 ns at the FIFO error count and 0.649 ns at the command clock error
count, whose compare spares lay up to 453 um from its registers. At a pitch of 180 um the top
has 23 groups, and the trial kept 0.963 ns and 2.146 ns. The lane's pitch stayed at 200 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch
     - Groups
     - Spare cells
     - Area
     - Placed cells, reserve included
     - Utilization
   * - ``tch_lane``
     - 200 um
     - 21
     - 483
     - 5,068 um2
     - 23,501 (2.1% spare)
     - 62.4%
   * - ``tch_top``
     - 180 um
     - 23
     - 529
     - 5,550 um2
     - 33,319 (1.6% spare)
     - 62.6%

Each group's cells lie within 26.4 um of its centre in the lane and 36.4 um in the top
(``make spares``). The lists are ``runs/spares_tch_lane.tsv`` and ``runs/spares_tch_top.tsv``.

The base
--------

``make signoff SIGNOFF_FLAGS=--record`` of commit 2956090, then ``make equiv-final``,
``make views`` and ``make spare-list`` on the same build (20:32 to 21:18 UTC). The RTL and the
testbench are those of Release 1.1, so the base changes no function.

.. code-block:: text

   SIGNOFF PASS tch_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tch_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS flat timing: 0 misses
   PASS utilization: 62.4% (target 62% +- 1)
   PASS utilization: 62.6% (target 62% +- 1)
   PASS ir_sram: worst u_lane0/u_fail_log.u_sram.u_macro/VDD! at 0.498% (0.623% at 1.25 times the power), limit 1.2% at the workload power, 0 of 45 pins over
   tch_lane: 21 groups, 483 spare cells, 5068 um2; each group within 26.4 um of its centre
   tch_top: 23 groups, 529 spare cells, 5550 um2; each group within 36.4 um of its centre

Every project check of ``make signoff`` passed, each with its failing case, and so did
``make equiv-final`` and ``make views``. The top's DRC note is unchanged: nothing fails under
the pending row ``tch_top:drc``, and the checked GDS still holds no shape of the lanes, so the
row stays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Base of 1.2
   * - Lane setup / hold
     - +0.406 / +0.092 ns
     - +0.375 / +0.085 ns
   * - Top setup / hold
     - +0.329 / +0.097 ns
     - +0.322 / +0.093 ns
   * - Flat timing, worst setup / hold
     - +0.062 / +0.084 ns
     - +0.206 / +0.086 ns
   * - Skew through the hierarchy, slow / fast
     - 0.272 / 0.155 ns
     - 0.303 / 0.140 ns
   * - Lane power, die power
     - 64.67 mW, 342.8 mW
     - 65.44 mW, 346.4 mW
   * - Drop, lane VDD / VSS
     - 0.062% / 0.067%
     - 0.064% / 0.061%
   * - Drop, top VDD / VSS
     - 0.563% / 0.527%
     - 0.549% / 0.538%
   * - Worst SRAM supply pin, levels added (1 x, 1.25 x)
     - 0.493%, 0.617%
     - 0.498%, 0.623%
   * - Utilization, lane / top
     - 61.7% / 62.3%
     - 62.4% / 62.6%
   * - Placed cells, lane / top / whole
     - 22,996 / 32,889 / 124,873
     - 23,501 / 33,319 / 127,323
   * - Mutants, lane's draw / top's draw (general, control)
     - 28 of 30, 15 of 20 / 28 of 30, 17 of 20
     - 28 of 30, 15 of 20 / 28 of 30, 17 of 20

The whole design holds 127,323 placed cells with the reserve, of which 2,461 are spares
(4 x 483 + 529), so 124,862 without them.

The base rebuilt
----------------

The base's netlists are committed under ``base/`` (``make base-netlists``, which synthesizes
the RTL of commit 2956090 from the repository's history). They equal that run's synthesis line
for line, but for the synthesis tool's header comment, which is left out. The routed base of
both levels is rebuilt from them by the stages up to the ECO stage. ``base/digests.txt`` holds the digests of the base's routed DEFs (die, pins,
components, special nets, nets with their wires) from the run above, and ``make base-check``
compares a rebuilt base with them. In the first rebuild, in a separate build of the release's
flow, both levels matched:

.. code-block:: text

   PASS base tch_lane: build/tch_lane/eco.def equals the signed-off base (448 pins, 55369 components, 2 specialnets, 23650 nets)
   PASS base tch_top: build/tch_top/eco.def equals the signed-off base (1475 pins, 68233 components, 2 specialnets, 32599 nets)
   FAIL base tch_lane: build/base_moved_cell.def differs in COMPONENTS
   base-check: a base with a moved cell fails as it must

The change
----------

The ``change`` stage (``flow/change.tcl``) reads each level's routed base, writes its netlist
and has ``scripts/eco_plan.py`` find each counter's own logic, the nets that enter it and
their holding values from the cells' Liberty functions. Every field has one entering net, whose
holding value is 0, and two pins of the counter's logic read it. The stage then wires six spares
per field, destroys the wires of the touched nets, routes them again and checks antennas. It
took 3 s in the lane and 4 s in the top, with no router or antenna violation. The spares used,
with the Manhattan distance from each to the centre of the cells that it serves
(``build/<level>/change_list.txt`` of the release run):

.. list-table::
   :header-rows: 1

   * - Counter
     - Compare (``nand4_1``)
     - Join (``nor4_1``)
     - Event (``mux2_1``)
   * - lane ``u_regs.fifo_errors``
     - g10 a, b; g12 a, b (70 to 119 um)
     - g10 (79 um)
     - g10 (102 um)
   * - lane ``u_regs.strobe_errors``
     - g13 a, b; g14 a, b (99 to 190 um)
     - g12 (147 um)
     - g12 (71 um)
   * - top ``u_reg_port.fifo_error_count``
     - g14 a, b; g22 a; g16 a (95 to 235 um)
     - g14 (101 um)
     - g13 (127 um)
   * - top ``u_reg_port.clock_error_count``
     - g16 b; g17 a, b; g15 b (137 to 280 um)
     - g16 (38 um)
     - g16 (148 um)

The stage rerouted 58 nets in the lane and 59 in the top: the 32 counter outputs, the two event
nets, the twelve new nets and the tie nets that the spares left. Sign-off's frozen check counts
68 and 158 rerouted nets, which include the neighbours that the router moved to clear its own
violations. Slack at the changed registers' D pins, on the stage's own extraction (slow corner
for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - Counter
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - lane ``u_regs.fifo_errors``
     - 2.805 ns
     - 2.029 ns
     - 0.222 ns
     - 0.278 ns
   * - lane ``u_regs.strobe_errors``
     - 2.928 ns
     - 2.328 ns
     - 0.235 ns
     - 0.300 ns
   * - top ``u_reg_port.fifo_error_count``
     - 2.674 ns
     - 0.963 ns
     - 0.210 ns
     - 0.288 ns
   * - top ``u_reg_port.clock_error_count``
     - 3.489 ns
     - 2.146 ns
     - 0.204 ns
     - 0.289 ns

Sign-off's frozen check on the changed levels, against the routed base (``build/<level>/eco.def``,
equal to the signed-off base):

.. code-block:: text

   tch_lane  cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 68
             base_layers, pins, pin_order, outline: 0 changes; Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
   tch_top   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 158
             base_layers, pins, pin_order, outline: 0 changes; TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes

The first trial runs of the frozen check listed the router's layers as those to keep and
failed on every new via (``fail layer/Metal1: 31 changes``); ``layers`` names the layers that
stay, which are those above the router's. ``make signoff-cases`` shows both checks refusing a
bad input in the release run:

.. code-block:: text

   FAIL  frozen       9 of 10 items passed
         fail base_layers: 2 changes: _10587_ (sg13g2_inv_1 gone from 785.76 207.9 MY), _10587_ (sg13g2_inv_1 new at 786.24 207.9 MY)
   FAIL  equiv        5 of 6 items passed
         fail registers: 32 of 5077 registers' next states differ from the synthesised netlist: u_regs.fifo_errors[0], ...
   signoff-cases: the moved cell and the base's netlist fail as they must

The testbench
-------------

The bench takes every field to 0xFFFF through the ports and holds it there (``fast_dut`` for
the FIFO and command clock error fields of the top and every lane, ``expected`` for every
lane's strobe errors), and fails on the Release 1.1 counters
(``tests/cases/bench_err_count_wrap.txt``). The lane's seven survivors of Release 1.1 were
worked through, and three new checks catch 5, 97 and 98 (``runs/bench_mutants.rst``). The
twelve runs took 19.8 s in the bench's own sign-off run, against 10.9 s before.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` of commit 96239c0, then ``make equiv-final``,
``make views`` and ``make spare-list`` on the same build (22:17 to 23:00 UTC). A first whole
run of commit 5c99aaa (21:37 to 22:24 UTC) gave the same verdicts and the same figures, run
times aside; the commits between them changed what
CI runs (the changed lane's abstract in ``ci-flow``, synthesis before ``equiv-final``, TNS in
the change stage's report), after a local CI run of 5c99aaa failed four of its eleven steps on
them. A local CI run of 96239c0 on a clean clone with an empty home passed all eleven steps in
16 minutes.

.. code-block:: text

   SIGNOFF PASS tch_lane: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS tch_top: 31 passed; not applicable: rebuilt, faults, record
   PASS base tch_lane: build/tch_lane/eco.def equals the signed-off base (448 pins, 55369 components, 2 specialnets, 23650 nets)
   PASS base tch_top: build/tch_top/eco.def equals the signed-off base (1475 pins, 68233 components, 2 specialnets, 32599 nets)
   PASS flat timing: 0 misses
   PASS skew build/physchk/flat/func_slow.arrivals.tsv: 0.303 ns (at most 0.7 ns)
   PASS ir_sram: worst u_lane0/u_fail_log.u_sram.u_macro/VDD! at 0.498% (0.623% at 1.25 times the power), limit 1.2% at the workload power, 0 of 45 pins over
   views: 26 files in build/views

.. list-table::
   :header-rows: 1

   * - Figure
     - Base of 1.2
     - Release 1.2
   * - Lane setup / hold
     - +0.375 / +0.085 ns
     - +0.367 / +0.085 ns
   * - Top setup / hold
     - +0.322 / +0.093 ns
     - +0.322 / +0.093 ns
   * - Flat timing, worst setup / hold
     - +0.206 / +0.086 ns
     - +0.208 / +0.086 ns
   * - Skew through the hierarchy, slow / fast
     - 0.303 / 0.140 ns
     - 0.303 / 0.141 ns
   * - Lane power, die power
     - 65.44 mW, 346.4 mW
     - 65.45 mW, 346.4 mW
   * - Drop, top VDD / VSS; levels added at 1.25 x
     - 0.549% / 0.538%; 0.766% / 0.748%
     - 0.549% / 0.538%; 0.766% / 0.748%
   * - Worst SRAM supply pin, levels added (1 x, 1.25 x)
     - 0.498%, 0.623%
     - 0.498%, 0.623%
   * - Synthesized cells, lane / top
     - 15,499 / 19,488
     - 15,477 / 19,509
   * - Coverage, lane / top
     - 98.5%, 97.9% / 99.3%, 98.2%
     - 98.5%, 97.9% / 99.3%, 98.3%
   * - Mutants, lane's draw / top's draw (general, control)
     - 28 of 30, 15 of 20 / 28 of 30, 17 of 20
     - 29 of 30, 17 of 20 / 28 of 30, 18 of 20

The spare maps ``runs/spares_tch_lane.svg`` and ``runs/spares_tch_top.svg`` (``make spare-map``)
show the groups in blue, the wired spares in red and the changed counters' registers in black,
and ``runs/tch_lane.png`` and ``runs/tch_top.png`` are drawn again from the release's layouts.

Not run or left open: the drop maps were not drawn again; the top's DRC still checks the lanes
as black boxes (pending row ``tch_top:drc``); the design review's findings S5, S8 and S9 stand
as the README lists them.

After the base's netlists lost the synthesis tool's header comment (commit 91573ea), a local CI
run of that commit on a clean clone with an empty home passed all eleven steps in 11 minutes
(23:02 to 23:13 UTC), and ``make base-check`` in the same build found the rebuilt base of both
levels equal to the signed-off one.
