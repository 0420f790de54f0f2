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
the RTL of commit 2956090 from the repository's history; the netlists equal that run's
synthesis byte for byte). The routed base of both levels is rebuilt from them by the stages up
to the ECO stage. ``base/digests.txt`` holds the digests of the base's routed DEFs (die, pins,
components, special nets, nets with their wires) from the run above, and ``make base-check``
compares a rebuilt base with them. In the first rebuild, in a separate build of the release's
flow, both levels matched:

.. code-block:: text

   PASS base tch_lane: build/tch_lane/eco.def equals the signed-off base (448 pins, 55369 components, 2 specialnets, 23650 nets)
   PASS base tch_top: build/tch_top/eco.def equals the signed-off base (1475 pins, 68233 components, 2 specialnets, 32599 nets)
   FAIL base tch_lane: build/base_moved_cell.def differs in COMPONENTS
   base-check: a base with a moved cell fails as it must
