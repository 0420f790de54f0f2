Cloudy-TCH integration notes
============================

Cloudy-TCH is delivered as one hard block, ``tch_top``, which holds four placed copies of the
hardened lane ``tch_lane``. The chip places ``tch_top`` unrotated, feeds its supplies at the
taps below and drives its ports within the budgets of the specification. The open items
are listed in the README and in ``tb/pending``.

The figures in these notes come from the release run of Release 1.4 (commit f90e830), in
which both levels were laid out from an empty build and signed off by one ``make signoff
SIGNOFF_FLAGS=--record``. Both sign-off runs passed (29 checks for the lane and 30 for the top),
and flat timing through the hierarchy passed every mode and corner.

Changes in Release 1.4
----------------------

Release 1.4 keeps the RTL, the die of 3977.76 x 1598.94 um, the lanes' outline and the power
taps of Release 1.3. The layout is new in every layer:

- The top's power grid adds a 2.6 um TopMetal1 strap, with its neighbour's via stacks copied
  along, wherever a rail's rows beside a lane lay over 12.5 um from their stack: ``VSS`` in the
  west strip (x = 9.19 um), ``VSS`` in the channel between lanes 0 and 1 (829.20 um), ``VSS`` at
  the column's west edge (1649.22 um) and ``VDD`` in the channel between lanes 2 and 3
  (3148.47 um), each over the vector pins' band (194 to 794 um). The supply pins and taps are
  unchanged.
- The 98 west pins of ``vec_in`` and ``vec_credit`` keep their order and edge but are spread
  evenly over their band, 3.06 um apart. Every other pin of the top, and every pin of the lane,
  stands where it stood in Release 1.3, and the lane's abstract keeps its size and pins; its
  obstructions follow the new routing.
- The spare reserve holds a second flop in each grid group, on ``rx_clk``, and groups of 18
  cells: 23 groups (414 cells) in each lane, 24 groups and 4 groups without flops on the port
  band (496 cells) in the top (``runs/spares_tch_lane.tsv``, ``runs/spares_tch_top.tsv``).
- Each Gray write-pointer bit of a lane passes a ``sg13g2_dlygate4sd1_1`` ahead of its
  synchronizer, for hold in ``shift``.
- The timing models, netlists and parasitics of both levels are new. The block draws
  275.2 mW on the power virus, against 274.3 mW in Release 1.3.

Changes in Release 1.3
----------------------

Release 1.3 is laid out again in every layer from a new RTL with the same function and ports.
Register groups of both levels have clock gates, the alignment FIFOs take their write data in
groups, the clock trees' leaves are smaller, and a power-recovery stage runs in the layout
(specification, Power). The block draws 274.3 mW on the power virus, against 346.4 mW in
Release 1.2.

The outline follows the smaller cell area, so the die, the lanes' placement, every pin's
position and the power taps have moved. Every pin keeps its edge, and the lane's pin order and
the top's order along its south edge are those of Release 1.2; along the top's north, east and
west edges, where placement orders the pins within their groups, the order changed (compare the
pin order files of both releases). The timing models, netlists and parasitics of both levels are
new, and so is the spare reserve: 23 groups (529 cells) in each lane and 24 groups (552 cells)
in the top (``runs/spares_tch_lane.tsv``, ``runs/spares_tch_top.tsv``).

Hand-off views
--------------

``make views`` writes the views of both levels from their finished layouts and gathers them
under ``build/views/<level>/``. The GDS, abstract, timing models and netlist are links to the
files that the layout flow writes under ``build/<level>/``, and the parasitics are links to
sign-off's own extraction, so ``make views`` runs after ``make signoff``. The constraints of
each mode and the pin order are written from the finished database by ``make views`` itself.
The target fails when any file of the table is missing or empty. On the release run's layouts
it wrote the 26 files of both levels with two layout threads (``FLOW_THREADS=2``).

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

The die is 3977.76 x 1598.94 um (6.360 mm2, 2.49:1), as the top's finished DEF of the release
run gives it. The four lanes stand in a row along the south edge, each
797.76 x 1576.26 um, with 20.16 um channels between lanes 0 and 1 and between lanes 2 and 3
and the 692.64 um command column between lanes 1 and 2, which holds the three top SRAMs at its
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
     - 662.96, 1988.88, 3314.80 (1/6, 1/2, 5/6 of the width)
     - 1569.78
     - 1539.78
   * - South
     - 994.44, 2983.32 (1/4, 3/4 of the width)
     - 69.78
     - 39.78

In the release run sign-off's IR sources stood at exactly these points, and ``make check-taps``
compared the two.

The figures below come from the top's sign-off in the release run, on the power-virus activity.
The block drew 275.2 mW at 1.20 V, the four lanes included at the 52.06 mW of the lane's own
run, which is 229 mA through the five taps of each rail. The run reports the current of each
grid segment (``build/signoff/tch_top/ir/VDD.current.csv`` and ``VSS.current.csv``) but not of
each tap, and the split of that current between the taps is not given here.

.. list-table::
   :header-rows: 1

   * - Rail
     - ``tch_top``, worst static drop
     - ``tch_lane``, worst static drop
     - Limit at the workload power
   * - ``VDD``
     - 5.64 mV (0.470%)
     - 0.762 mV (0.064%)
     - 1.6%
   * - ``VSS``
     - 6.66 mV (0.555%)
     - 0.744 mV (0.062%)
     - 1.6%

The worst SRAM supply pin, with the top's drop and the lane's own added (``make ir-sram``), is
``VDD!`` of the fail log's SRAM in ``u_lane0`` at 0.415%, against 1.2%.

The static drop limits at 1.25 times the workload power are 2% per rail and 1.5% at every
SRAM supply pin. At the workload power the block is held to 1.6% and 1.2%, shared between the
levels as the specification's power-grid section gives (0.9% for the top and 0.7% for each
lane, of which 0.3% to its SRAM pins).

Clocks
------

``clk_core`` and ``scan_clk`` enter on the north edge and ``rx_clk`` on the south edge below the
command column. Each functional clock passes a clock mux of its own in the top
(``u_core_clock_mux`` and ``u_rx_clock_mux``), which selects ``scan_clk`` while ``scan_mode`` is
high, so in ``shift`` the scan clock runs on both trees. The port budgets assume the chip
delivers ``clk_core`` to the pin with the latency given in the top's timing model, which
carries the clock tree delay of ``clk_core`` and ``rx_clk`` at each corner.

The two muxes stay where placement puts them, beside their clock ports, and the tree builder may
not move them. In the release run the core mux stands at the north edge beside the ``clk_core``
and ``scan_clk`` pins, and the rx mux about 60 um above the south edge, near the ``rx_clk``
pin. The scan clock's port buffer is an ``sg13g2_buf_8``, and each mux takes the scan
clock from a buffer of the same size placed beside it, which timing repair leaves alone. In the
release run the scan clock's slew at the muxes' scan inputs, timed on the top's layout with
sign-off's parasitics, was as follows.

.. list-table::
   :header-rows: 1

   * - Mux input
     - Slow (ns)
     - Fast (ns)
   * - ``u_core_clock_mux.u_mux/A1``
     - 0.0335
     - 0.0126
   * - ``u_rx_clock_mux.u_mux/A1``
     - 0.0320
     - 0.0146

The insertion delays below are the mean clock arrivals at a level's registers, from its clock
port, as each level's sign-off in the release run reports them (the figures
``clock_arrival_<clock>_<mode>_<corner>_ns`` of ``build/signoff/<level>/report.json``). The
top's figures count its registers alone and leave out the lanes. ``func`` and ``mbist`` give
the same figures.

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
     - 3.089 / 1.925 / 1.265
     - 1.718 / 1.059 / 0.686
   * - ``rx_clk``
     - 7.633 ns
     - ``func``, ``mbist``
     - 2.418 / 1.507 / 0.985
     - 1.418 / 0.883 / 0.582
   * - ``scan_clk``
     - 40 ns
     - ``shift``
     - 3.436 / 2.173 / 1.458
     - 1.573 / 0.974 / 0.636

In ``shift`` the scan clock is balanced across the two trees by the top's tree hook. Inside a
lane the ``clk_core`` tree is the deeper one, so the lanes' Gray pointers and FIFO words,
launched on ``rx_clk``, would reach the core-side flops early. After the trees are built,
``sg13g2_buf_2`` buffers are added ahead of the scan input of the earlier tree's mux until the
lanes' ``rx_clk`` pins trail their ``clk_core`` pins by a set lead of 0.2 ns at the slow corner,
to within 0.05 ns. Output hold in ``shift`` bounds the lead from above, since the ports are timed
against the mean arrival over both trees. In the release run the ``rx_clk`` pins came 0.047 ns
behind the ``clk_core`` pins before balancing, and one buffer ahead of the ``rx_clk`` mux set
them 0.150 ns behind, as the top's tree log (``build/tch_top/cts.log``) records::

   scan balance: rx_clk pins +0.047 ns after clk_core pins
   scan balance: 1 buffers, rx_clk pins +0.150 ns after clk_core pins

Inside each lane, every Gray write-pointer bit also passes a delay cell ahead of its
synchronizer, since the lane's own sign-off times both trees from its pins at once.

Through the hierarchy, flat timing on the same layouts (``make flat-sessions``, with sign-off's
parasitics, reports in ``build/physchk/flat/``) times the 274,867 cells of the top and the four
lanes at once. It gave the following worst slacks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ``func``, ``mbist``
     - slow
     - 0.188
     - 0.165
   * - ``func``, ``mbist``
     - fast
     - 2.488
     - 0.053
   * - ``shift``
     - slow
     - 17.055
     - 0.165
   * - ``shift``
     - fast
     - 18.631
     - 0.053

No path missed in any mode or corner. The worst setup path runs from the command FIFO's read
index in ``u_fifo_master`` to the sample flops of ``u_cmd_capture``, and no ``vec_out`` endpoint
is among the ten worst ``clk_core`` endpoints (each above +0.32 ns). The worst hold path at the
fast corner, in every mode, runs from a lane's March engine to the BIST enable of its drive bank
(``A_BIST_MEN``). The command group's pins (``pe_cmd_data`` and
``pe_cmd_ck``) feed the top's sample flops in ``u_cmd_capture``, which in ``shift`` take the
scan clock behind the ``rx_clk`` tree's lead. The layout's own timing therefore gives these pins a
hold margin of 0.15 ns, against 0.03 ns on the other south buses. Flat timing leaves this margin
out, as it does the flow's other hold margins.

The late ``clk_core`` arrival at the 13,134 clock pins of the top and the four lanes (the
registers, the spare flops among them, the clock gates and the 15 SRAMs) spreads as below in
``func``, and ``mbist`` gives the same. ``make skew`` holds the spread over all of them to 0.7 ns
at each corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock pins
     - Slow, earliest to latest (ns)
     - Fast, earliest to latest (ns)
   * - ``tch_top``
     - 2,566
     - 3.132 to 3.522 (0.390)
     - 1.285 to 1.465 (0.180)
   * - ``u_lane0``
     - 2,642
     - 3.022 to 3.301 (0.280)
     - 1.240 to 1.358 (0.118)
   * - ``u_lane1``
     - 2,642
     - 2.995 to 3.275 (0.280)
     - 1.217 to 1.335 (0.118)
   * - ``u_lane2``
     - 2,642
     - 2.996 to 3.275 (0.280)
     - 1.217 to 1.335 (0.118)
   * - ``u_lane3``
     - 2,642
     - 3.022 to 3.302 (0.280)
     - 1.240 to 1.359 (0.118)
   * - SRAMs, of the above
     - 15
     - 3.073 to 3.341 (0.268)
     - 1.240 to 1.351 (0.111)
   * - All
     - 13,134
     - 2.995 to 3.522 (0.527)
     - 1.217 to 1.465 (0.248)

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
the top ``tch_tb``. Run this way with two simulator threads, the workload passed on Release
1.1's final netlists in 12 s; it was not run this way on later releases. Sign-off's
gate-level runs of the bench passed on Release 1.4's netlists.

The power and IR figures come from sign-off's run of the workload on the final netlist. Its
power check simulates the test at the signed-off ``clk_core`` period and writes the toggle rate
and duty of every net, over the 190.6 us of the run, to
``build/signoff/tch_top/activity/activity.tcl``. The power check reads that file with the
extracted parasitics, and the IR check takes the resulting power. A chip team gets the same
file with ``signoff run signoff/tch_top.toml --only power,ir --out DIR``, under
``DIR/activity/``. On Release 1.1's layout, with ``-j 2``, that took 3.4 minutes and wrote an
activity file identical to that sign-off run's, with the same 342.8 mW and the same drops; this
was not repeated on later releases. On Release 1.3's lane the same run wrote voltage files
identical to those of the whole run. On
the layout of Release 1.0 a dump of all nets of the netlists came to 4.2 GB for the first 22 us
of the run, and a waveform for the chip's power tools is best taken over a window.
