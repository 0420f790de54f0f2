Cloudy-TCH integration notes
============================

Cloudy-TCH is delivered as one hard block, ``tch_top``, which holds four placed copies of the
hardened lane ``tch_lane``. The chip places ``tch_top`` unrotated, feeds its supplies at the
taps below and drives its ports within the budgets of the specification. The open items
are listed in the README and in ``signoff/pending``.

Hand-off views
--------------

``make views`` writes the views of both levels from their finished layouts and gathers them
under ``build/views/<level>/``. The GDS, abstract, timing models and netlist are links to the
files that the layout flow writes under ``build/<level>/``, and the parasitics are links to
sign-off's own extraction, so ``make views`` runs after ``make signoff``. The constraints of
each mode and the pin order are written from the finished database by ``make views`` itself.
The target fails when any file of the table is missing or empty.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``<level>.gds``
     - The top's GDS holds the lane's cells.
   * - Abstract
     - ``<level>.lef``
     - The top's abstract closes Metal1 to Metal5 over the whole die and keeps the real
       TopMetal1 and TopMetal2 shapes. The lane's closes Metal1 to Metal4 and keeps the real
       Metal5 and TopMetal1 shapes.
   * - Timing models
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - One corner per file. What they leave out is given under Timing models.
   * - Netlist
     - ``<level>.v``
     - After routing, with the scan chains. Fill and tap cells included.
   * - Parasitics
     - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - Sign-off's extraction of the finished layout, with maximum RC at the slow corner,
       nominal at the typical and minimum at the fast one. The layout flow's own
       extraction rules hold the nominal RC model alone.
   * - Constraints
     - ``<level>_func.sdc``, ``<level>_mbist.sdc``, ``<level>_shift.sdc``
     - The mode's constraints as read on the finished database, with propagated clocks.
       Port delays refer to the clock pin of a register near the mean clock arrival, chosen
       on extracted wires at the slow corner. The extra hold margins that the layout used
       are not in them.
   * - Pin order
     - ``<level>_pin_order.tsv``
     - Every signal pin with its edge, order, layer and position (see Outline and pins).
   * - Power-virus testbench
     - ``tb/``, run ``+test=workload``
     - See Power-virus activity.

The corners are those of the kit's libraries.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - slow
     - 1.08 V
     - 125 C
   * - typ
     - 1.20 V
     - 25 C
   * - fast
     - 1.32 V
     - -40 C (SRAMs -55 C)

Outline and pins
----------------

The die is 4200.00 x 1655.64 um (6.954 mm2, 2.54:1), from the top's floorplan of the runs
recorded in ``runs/``. The four lanes stand in a row along the south edge, each
847.20 x 1632.96 um, with 20.16 um channels between lanes 0 and 1 and between lanes 2 and 3
and the 717.12 um command column between lanes 1 and 2, which holds the three top SRAMs at its
north end. Lanes 0 and 1 are placed as drawn and lanes 2 and 3 mirrored about the vertical axis,
so the bit order of ``pe_rx{k}_*`` and ``pe_tx{k}_*`` along the south edge runs east to west
under lanes 2 and 3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - South
     - ``pe_rx{k}_*`` and ``pe_tx{k}_*`` below lane ``k`` in lane order, the command group
       (``pe_cmd_data``, ``pe_cmd_ck``, ``rx_clk``, ``rx_rst_n``) below the command column.
     - 886
   * - North
     - Register port, table-load stream, ``clk_core``, ``core_rst_n``, ``scan_*``,
       ``mbist_*``, over the command column east of its SRAMs.
     - 199
   * - West
     - ``vec_in[191:0]`` and ``vec_credit[3:0]`` beside lane 0, level with the column's rows
       below its SRAMs.
     - 196
   * - East
     - ``vec_out[191:0]`` beside lane 3, at the same height.
     - 192

Signal pins are on Metal2 (north and south) and Metal5 (west and east), where the vector bus
crosses the lanes. The lane has all 446 of its signal pins on two edges: its ports to the top
on the east edge (265) and the pin-electronics ports on the south edge (181).

The pin order file of each level is written from its finished DEF by ``scripts/pin_order.py``,
which fails on any signal pin that does not touch exactly one edge of the die. Its first lines
say how it was generated, and a header row names the columns. The supply pins are straps over
the block and stand only in the abstract.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``
   * - ``order``
     - Position along the edge, from 1, west to east on the north and south edges and south to
       north on the east and west edges
   * - ``pin``
     - Port name, with its bit index
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - Layer of the pin shape
   * - ``x_um``, ``y_um``
     - Centre of the pin shape, from the die's lower left corner

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on TopMetal2 straps that cross
the whole die. The straps are 20 um wide on a 60 um pitch. Each rail must be fed at exactly the
five taps below, which the IR analysis assumes, each on the outermost full-width strap of its
rail at the north or south edge. The power-grid script writes the coordinates to
``build/tch_top/power_taps.toml``, and they change with the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - x (um)
     - ``VDD`` strap, y (um)
     - ``VSS`` strap, y (um)
   * - North
     - 700.00, 2100.00, 3500.00 (1/6, 1/2, 5/6 of the width)
     - 1629.78
     - 1599.78
   * - South
     - 1050.00, 3150.00 (1/4, 3/4 of the width)
     - 69.78
     - 39.78

The figures below come from the top's whole sign-off run on the final layout (commit e96e249),
on the power-virus activity. Its sources stood up to 1.2 um west of the points above, on the
same straps. The block drew 353.3 mW at 1.20 V, the four lanes included, which is 294 mA
through the five taps of each rail. The run reports the current of each grid segment
(``build/signoff/tch_top/ir/VDD.current.csv`` and ``VSS.current.csv``) but not of each tap, and
the split of that current between the taps is not given here.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Limit at the workload power
   * - ``VDD``
     - 7.14 mV (0.60%)
     - 1.6%
   * - ``VSS``
     - 5.93 mV (0.49%)
     - 1.6%

The static drop limits at 1.25 times the workload power are 2% per rail and 1.5% at every
SRAM supply pin. At the workload power the block is held to 1.6% and 1.2%, shared between the
levels as the specification's power-grid section gives.

Clocks
------

``clk_core`` and ``scan_clk`` enter on the north edge and ``rx_clk`` on the south edge below the
command column. Both functional clocks pass one clock mux in the top, which selects
``scan_clk`` while ``scan_mode`` is high, so in ``shift`` the scan clock runs on both trees.
The port budgets assume the chip delivers ``clk_core`` to the pin with the latency given in
the top's timing model, which carries the clock tree delay of ``clk_core`` and ``rx_clk`` at
each corner.

The insertion delays below are the mean clock arrivals at a level's registers, from its clock
port, in the whole sign-off runs of the final layouts (the lane's of commit b815068, the top's
of commit e96e249). The top's figures count its registers alone and leave out the lanes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - ``tch_top``, slow / typ / fast (ns)
     - ``tch_lane``, slow / typ / fast (ns)
   * - ``clk_core``
     - 7.843 ns
     - ``func``, ``mbist``
     - 2.823 / 1.778 / 1.179
     - 1.580 / 0.984 / 0.648
   * - ``rx_clk``
     - 7.633 ns
     - ``func``, ``mbist``
     - 2.291 / 1.430 / 0.943
     - 1.453 / 0.907 / 0.595
   * - ``scan_clk``
     - 40 ns
     - ``shift``
     - 3.167 / 2.044 / 1.404
     - 1.512 / 0.942 / 0.619

Through the hierarchy, flat timing on the same layouts (``make flat-sessions``, with sign-off's
parasitics) puts the late ``clk_core`` arrival at the 13,006 ``clk_core`` registers of the top
and the four lanes between 2.883 and 3.179 ns at the slow corner and between 1.179 and
1.316 ns at the fast corner, and at the 15 SRAM clock pins between 2.918 and 3.037 ns at the
slow corner. In ``shift`` the two trees reach the lanes' ``clk_core`` and ``rx_clk`` pins about
0.55 ns apart, which the flat run reads as hold misses inside the lanes (runs record "Column
floorplan").

Test modes
----------

Each mode has a constraints file, and sign-off times each mode at each corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Clocks
     - Port budgets
   * - ``func``
     - ``scan_mode`` 0, ``scan_en`` 0, the synchronized ``mbist_en`` 0 (``bist_mode`` 0 at
       the lane)
     - ``clk_core``, ``rx_clk``
     - Pin electronics 3.1 ns, north ports 3.5 ns, vector bus 3.9 ns
   * - ``mbist``
     - ``scan_mode`` 0, ``scan_en`` 0, the synchronized ``mbist_en`` 1 (``bist_mode`` 1 at
       the lane)
     - ``clk_core``, ``rx_clk``
     - As in ``func``
   * - ``shift``
     - ``scan_mode`` 1, ``scan_en`` 1
     - ``scan_clk`` on both trees
     - Every port 10 ns of the period

In ``mbist`` the BIST engines drive the macros' own BIST ports at ``clk_core`` speed. Memory
BIST for all 15 SRAMs is started by ``mbist_en`` and reports on ``mbist_done`` and
``mbist_fail``. In ``shift`` the reset synchronizers are bypassed.

Scan has 20 chains, ``scan_in[i]`` to ``scan_out[i]``: chains 4k to 4k+3 in lane k and chains
16 to 19 in the top. ``make scan-shift`` flushes every chain on the final netlists.

Timing models
-------------

Each level has one Liberty model per corner, written from the finished database in a session
that loads that corner alone, because with several corners loaded every model takes the slow
clock-to-output. A model describes the block at its ports: the setup and hold of each input
against its clock, the clock-to-output of each output, the clock tree delay from each clock
port, and pin capacitances and limits. It leaves out the following:

- paths inside the block, which the level's sign-off covers;
- the ``mbist`` and ``shift`` modes, since the models are written from the ``func``
  constraints and ``scan_clk`` has no arcs;
- a driving cell on the inputs, to avoid counting the chip's driver twice;
- crosstalk, since couplings are taken as capacitance to ground;
- the RC corners, since each model is timed on the nominal extraction while sign-off takes
  maximum RC at the slow corner and minimum RC at the fast one;
- path exceptions given with ``-through`` or ``-to``, and an arc that one of them relaxes
  may be too tight.

The top's model times the paths into and out of the lanes through the lanes' models, and
carries their limits with it. Only a flat run across the levels checks the paths between them.

Power-virus activity
--------------------

The power virus is the testbench's workload (``+test=workload``): 20,000 cycles that toggle
every pin and bus bit and access every SRAM in each cycle that its port allows, with
``clk_core`` at 7.843 ns and ``rx_clk`` at 7.633 ns. It runs unchanged on the final netlists of
both levels. The simulator's command line of ``make sim`` (the ``simulate`` macro in
``tools/``) takes the kit's cell and SRAM models as libraries, ``build/tch_lane/tch_lane.v``,
``build/tch_top/tch_top.v``, the package ``rtl/common/tch_pkg.sv`` and the bench files, with
the top ``tch_tb``. Run this way with two simulator threads, the workload passed on the final
netlists in 13 s.

The power and IR figures come from sign-off's run of the workload on the final netlist. Its
power check simulates the test at the signed-off ``clk_core`` period and writes the toggle rate
and duty of every net, over the 190.6 us of the run, to
``build/signoff/tch_top/activity/activity.tcl``. The power check reads that file with the
extracted parasitics, and the IR check takes the resulting power. A chip team gets the same
file with ``signoff run signoff/tch_top.toml --only power,ir --out DIR``, under
``DIR/activity/``. On two cores that took 4 minutes and wrote an activity file identical to the
sign-off run's, with the same 353.3 mW. A dump of all nets of the netlists came to 4.2 GB for
the first 22 us of the run, and a waveform for the chip's power tools is best taken over a
window.
