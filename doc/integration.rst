Cloudy-TCH integration notes
============================

Cloudy-TCH is delivered as one hard block, ``tch_top``, which holds four placed copies of the
hardened lane ``tch_lane``. The chip places ``tch_top`` unrotated, feeds its supplies at the
taps below and drives its ports within the budgets of the specification. The open items
are listed in the README and in ``tb/pending``.

The figures in these notes come from the release run of Release 1.7, in which both levels
were laid out from an empty build and checked by ``make signoff SIGNOFF_FLAGS=--record`` of
commit b111fdb. Both sign-off runs passed (29 checks for the lane and 30 for the top), and flat
timing through the hierarchy passed every mode and corner. Release 1.7 is not signed off:
``make lane-arrivals`` and ``make gate-compare`` fail (README, open items).

Changes in Release 1.7
----------------------

Release 1.7 mends five faults at the ports and in the constraints (README, Releases) and lays out
both levels again. Chip integration takes new views of every kind:

- The lane has a new input, ``bist_stop``, among its BIST ports on the east edge, and is
  813.12 x 1606.50 um, one site wider. Its other pins keep their edge, order and pitch, and
  those after ``bist_stop`` in the port order stand one pitch (2.94 um) lower.
- The die is 4094.40 x 1629.18 um (6.671 mm2), against 4077.12 x 1629.18 um, since the command
  column holds the handshake engine's window queue and is 719.04 um wide. Every pin of the top
  keeps its edge and order, and the pins and taps east of lane 1 move with the column.
- The power taps move with the die's width (Power).
- ``func`` and ``mbist`` hold no BIST signal constant. The lane's ``bist_mode`` pin has a
  budget and timing arcs in its views, and the top's constraints time the BIST request's
  synchronizer at ``clk_core`` in both modes (Test modes).
- The block draws 281.6 mW on the power virus, against 278.3 mW in Release 1.6, the four lanes
  at 53.40 mW each, as before.
- The top holds 133 antenna diodes that its repair placed and 37 spare groups of 642 cells in new
  places (``runs/spares_tch_top.tsv``); the lane's 25 groups are placed anew
  (``runs/spares_tch_lane.tsv``).

Changes in Release 1.6
----------------------

Release 1.6 keeps the RTL, the die of 4077.12 x 1629.18 um, the outline, every pin, the power
taps and the lane's layout of Release 1.5, and lays out the top again. Chip integration takes
new views of the top and a new abstract of the lane:

- The lane's abstract gives each input's gate area (``ANTENNAGATEAREA``) without a layer, so that
  it counts on every layer; Release 1.5 tied it to the layer of the lane's own wire to the gate,
  and a tool that reads it so judges a wire on another layer into that pin without a gate. The
  top's abstract is written the same way. Nothing else in the lane's abstract changed, and its
  Liberty views, GDS and netlist are byte for byte Release 1.5's (Antenna areas).
- The top's netlist, GDS, timing models, parasitics and constraints are new. Its abstract keeps
  Release 1.5's size, pins and obstructions line for line, and its antenna areas are those of the
  new layout.
- The top no longer puts an antenna diode beside every lane pin, and its own check places the
  few that its routed wires need (Antenna areas).
- Each far lane's ``clk_core`` pin has a driver of its own, and the near lanes' clock nets are a
  few microns long (Clocks). The top's clock insertion delays moved (``clk_core`` 3.122 ns at
  slow against 3.236 ns), and its timing models carry them.
- The via stacks from the top's rails to its TopMetal1 straps, in the column, the channels and
  the strips, take three cuts across, not six or five. The straps, their places and the taps
  are unchanged (Power).
- The block draws 278.3 mW on the power virus, against 281.8 mW in Release 1.5, the four lanes
  at 53.40 mW each, as before.
- The top keeps 37 spare groups of 642 cells in new places (``runs/spares_tch_top.tsv``).

Changes in Release 1.5
----------------------

Release 1.5 sets ``FIFO_DEPTH`` to 18 and is laid out on a new outline, so chip integration
takes new views of every kind:

- The die is 4077.12 x 1629.18 um (6.642 mm2), against 3977.76 x 1598.94 um. The lanes are
  812.64 x 1606.50 um, the channels between lanes 0 and 1 and between lanes 2 and 3 and the
  edge strips are 28.80 um wide, and the command column is 703.68 um.
- Every pin keeps its edge and order, but the pins move with the outline: the lane's south pins
  keep their 4.32 um pitch, its east pins are spread at 2.94 um from 795.1 um down, and the
  top's pins follow the lanes' and the die's new places. Compare the pin order files.
- The supply taps move with the die's width (Power), and sign-off's IR sources stand on them.
- Each channel and edge strip carries four TopMetal1 straps, two of each rail, over the lanes'
  height.
- The lane's abstract has the new size and pin places. Its scan outputs take a 5.0 ns output
  budget in the lane, so that the top keeps 1.5 ns for its wires to the north edge.
- The timing models, netlists and parasitics of both levels are new. The block draws 281.8 mW
  on the power virus, against 275.2 mW in Release 1.4, the four lanes at 53.40 mW each.
- The spare reserve has 25 groups (450 cells) in each lane and 37 groups (642 cells) in the top,
  of which 8 stand in the channels and strips (``runs/spares_tch_lane.tsv``,
  ``runs/spares_tch_top.tsv``).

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

Antenna areas
-------------

Each level's abstract carries the antenna areas of its signal pins, as the layout flow writes
them from the finished database. An input pin gives the gate area of the cells that it reaches
inside the level (``ANTENNAGATEAREA``), an output pin the diffusion area of its driver
(``ANTENNADIFFAREA``), and both give the metal, side and cut areas of the wire between the pin
and those cells, layer by layer (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA``,
``ANTENNAPARTIALCUTAREA``), with the largest ratio that the level allows at the pin
(``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``, ``ANTENNAMAXCUTCAR``).

.. list-table::
   :header-rows: 1

   * - Abstract
     - Inputs with a gate area
     - Outputs with a diffusion area
   * - ``tch_lane.lef``
     - 362 of 367
     - 79 of 79
   * - ``tch_top.lef``
     - 1,073 of 1,073
     - 400 of 400

The gate area is given without a layer (``ANTENNAGATEAREA 0.213200 ;``), so it counts for a
wire on any layer that reaches the pin. Up to Release 1.5 it was tied to the layer of the
level's own wire to the gate (``ANTENNAGATEAREA 0.213200 LAYER Metal4 ;``), and the top's
antenna check and repair then judged a top wire on Metal3 into ``u_lane1/fifo_ptr[2]`` without a
gate; sign-off, which counts the gate on every layer, read it at a ratio of 270 against 200.

The lane's five inputs without a gate area (``scan_mode`` and ``vec_lane[47:44]``) reach no
cell and carry no wire inside the lane, so a wire of the top that ends on them charges no gate.
The top's antenna repair and check read these areas, so the top places antenna diodes only
where its own check on the routed wires asks for them. Up to Release 1.5 the top also put a
diode beside every lane input and every gate that a lane output drives (1,779 in all), which
legalization moved into the channels and the column. From Release 1.6 these are gone, and
the finished top holds 133 antenna diodes that its repair placed and 37 spare ones (1,821 in
all in Release 1.5). The chip must read the top's
abstract with its antenna areas in the same way.

Outline and pins
----------------

The die is 4094.40 x 1629.18 um (6.671 mm2, 2.51:1), as the top's finished DEF of the release
run gives it. The four lanes stand in a row along the south edge, each
813.12 x 1606.50 um, with 28.80 um channels between lanes 0 and 1 and between lanes 2 and 3
and the 719.04 um command column between lanes 1 and 2, which holds the three top SRAMs at its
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
crosses the lanes. The lane has all 447 of its signal pins on two edges: its ports to the top
on the east edge (266) and the pin-electronics ports on the south edge (181).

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
     - 682.40, 2047.20, 3412.00 (1/6, 1/2, 5/6 of the width)
     - 1569.78
     - 1599.78
   * - South
     - 1023.60, 3070.80 (1/4, 3/4 of the width)
     - 69.78
     - 39.78

In the release run sign-off's IR sources stood at exactly these points, and ``make check-taps``
compared the two.

The figures below come from the top's sign-off in the release run, on the power-virus activity.
The block drew 281.6 mW at 1.20 V, the four lanes included at the 53.40 mW of the lane's own
run, which is 235 mA through the five taps of each rail. The run reports the current of each
grid segment (``build/signoff/tch_top/ir/VDD.current.csv`` and ``VSS.current.csv``) but not of
each tap, and the split of that current between the taps is not given here.

.. list-table::
   :header-rows: 1

   * - Rail
     - ``tch_top``, worst static drop
     - ``tch_lane``, worst static drop
     - Limit at the workload power
   * - ``VDD``
     - 5.51 mV (0.459%)
     - 0.851 mV (0.071%)
     - 1.6%
   * - ``VSS``
     - 5.95 mV (0.496%)
     - 0.962 mV (0.080%)
     - 1.6%

The worst SRAM supply pin, with the top's drop and the lane's own added (``make ir-sram``), is
``VSS!`` of the fail log's SRAM in ``u_lane3`` at 0.424%, against 1.2%.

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
not move them. In the release run the core mux stands at (2357.8, 1394.8) um, 234 um below the
``clk_core`` and ``scan_clk`` pins on the north edge (x 2360.2 and 2362.6 um), and the rx mux at
(2366.4, 691.7) um, 691 um above the ``rx_clk`` pin on the south edge (x 2382.2 um); both stand
in the column over their pins. The scan clock's port buffer is an ``sg13g2_buf_8``, and each mux takes the scan
clock from a buffer of the same size placed beside it, which timing repair leaves alone. In the
release run the scan clock's slew at the muxes' scan inputs, from flat timing in ``shift`` with
sign-off's parasitics, was as follows.

.. list-table::
   :header-rows: 1

   * - Mux input
     - Slow (ns)
     - Fast (ns)
   * - ``u_core_clock_mux.u_mux/A1``
     - 0.029
     - 0.012
   * - ``u_rx_clock_mux.u_mux/A1``
     - 0.034
     - 0.015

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
     - 3.141 / 1.961 / 1.285
     - 1.681 / 1.042 / 0.677
   * - ``rx_clk``
     - 7.633 ns
     - ``func``, ``mbist``
     - 2.925 / 1.812 / 1.175
     - 1.376 / 0.853 / 0.556
   * - ``scan_clk``
     - 40 ns
     - ``shift``
     - 3.595 / 2.233 / 1.468
     - 1.525 / 0.945 / 0.615

In ``shift`` the scan clock is balanced across the two trees by the top's tree hook. Inside a
lane the ``clk_core`` tree is the deeper one, so the lanes' Gray pointers and FIFO words,
launched on ``rx_clk``, would reach the core-side flops early. After the trees are built,
``sg13g2_buf_2`` buffers are added ahead of the scan input of the earlier tree's mux until the
lanes' ``rx_clk`` pins trail their ``clk_core`` pins by a lead taken from the lane's timing
view, the depth of its ``clk_core`` tree less that of its ``rx_clk`` tree at the slow corner, to
within one buffer's step. Output hold in ``shift`` bounds the lead from above, since the ports are
timed against the mean arrival over both trees. The top's tree step also sets the lanes'
``clk_core`` one ``sg13g2_buf_2`` later in every mode, and lanes 0 and 3 one ``sg13g2_buf_8``
more (Lane clock distribution below). In the release run the lead was 0.492 ns, the ``rx_clk``
pins came 0.375 ns ahead of the ``clk_core`` pins before balancing, and nine buffers ahead of the
``rx_clk`` mux set them 0.520 ns behind, as the top's tree log (``build/tch_top/cts.log``)
records::

   scan balance: lead 0.492 ns, lane clk_core tree up to 1.685 ns, rx_clk tree from 1.192 ns
   scan balance: rx_clk pins -0.375 ns after clk_core pins
   scan balance: 9 buffers, rx_clk pins +0.520 ns after clk_core pins

Lane clock distribution. The top drives each lane's ``clk_core`` and ``rx_clk`` pins from lane
clock buffers at the command column's edges. The near lanes (1 and 2) abut the column and their
``clk_core`` nets are a few microns long; each far lane's ``clk_core`` pin has an
``sg13g2_buf_16`` of its own, fed one tree level higher. ``rx_clk`` reaches both lanes of a side
on one net. Every lane clock net carries the trees' double-spacing rule. At the slow corner, in
sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Net
     - Lanes
     - Length (um)
     - R (ohm)
     - C (pF)
   * - ``clk_core``, far lane's own
     - 0 / 3
     - 854.0 / 854.6
     - 536.4 / 496.6
     - 0.0862 / 0.0863
   * - ``clk_core``, near lane's
     - 1 / 2
     - 4.0 / 4.0
     - 82.2 / 82.2
     - 0.0005 / 0.0005
   * - ``rx_clk``, shared
     - 0 and 1 / 2 and 3
     - 847.5 / 849.2
     - 493.8 / 514.5
     - 0.0727 / 0.0857

In flat timing the lanes' mean ``clk_core`` arrivals lie within 0.056 ns of each other at slow,
the near lanes later, and their mean ``rx_clk`` arrivals within 0.044 ns, the far lanes later.
Both exceed the 0.03 ns that ``make lane-arrivals`` allows (README, open items).

Inside each lane, every Gray write-pointer bit also passes a delay cell ahead of its
synchronizer, since the lane's own sign-off times both trees from its pins at once.

Through the hierarchy, flat timing on the same layouts (``make flat-sessions``, with sign-off's
parasitics, reports in ``build/physchk/flat/``) times the 292,661 cells of the top and the four
lanes at once. It gave the following worst slacks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ``func``, ``mbist``
     - slow
     - 0.314
     - 0.217
   * - ``func``, ``mbist``
     - fast
     - 2.506
     - 0.061
   * - ``shift``
     - slow
     - 17.292
     - 0.217
   * - ``shift``
     - fast
     - 18.800
     - 0.061

No path missed in any mode or corner. The worst setup and hold paths lie inside the lanes'
drive units, from a bank's read data to its data flops. The south inputs into the lanes keep at
least +0.181 ns of hold in ``shift`` at fast, since the layout repairs hold in that mode last,
with a floor of 0.2 ns on those pins in its own timing. The command group's pins (``pe_cmd_data`` and
``pe_cmd_ck``) feed the top's sample flops in ``u_cmd_capture``, which in ``shift`` take the
scan clock behind the ``rx_clk`` tree's lead. The layout's own timing therefore gives these pins a
hold margin of 0.15 ns, against 0.06 ns on the other south buses. Flat timing leaves this margin
out, as it does the flow's other hold margins.

The late ``clk_core`` arrival at the 13,426 clock pins of the top and the four lanes (the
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
     - 2,842
     - 3.183 to 3.553 (0.370)
     - 1.302 to 1.441 (0.139)
   * - ``u_lane0``
     - 2,646
     - 3.035 to 3.251 (0.216)
     - 1.266 to 1.371 (0.105)
   * - ``u_lane1``
     - 2,646
     - 3.085 to 3.300 (0.216)
     - 1.266 to 1.371 (0.105)
   * - ``u_lane2``
     - 2,646
     - 3.085 to 3.300 (0.216)
     - 1.266 to 1.371 (0.105)
   * - ``u_lane3``
     - 2,646
     - 3.029 to 3.244 (0.216)
     - 1.260 to 1.366 (0.105)
   * - SRAMs, of the above
     - 15
     - 3.110 to 3.453 (0.343)
     - 1.284 to 1.407 (0.123)
   * - All
     - 13,426
     - 3.029 to 3.553 (0.524)
     - 1.260 to 1.441 (0.181)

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
     - ``scan_mode`` 0, ``scan_en`` 0
     - ``clk_core``, ``rx_clk``
     - Pin electronics 3.1 ns, north ports 3.5 ns, vector bus 3.9 ns
   * - ``mbist``
     - ``scan_mode`` 0, ``scan_en`` 0
     - ``clk_core``, ``rx_clk``
     - As in ``func``
   * - ``shift``
     - ``scan_mode`` 1, ``scan_en`` 1
     - ``scan_clk`` on both trees
     - Every port 10 ns of the period

``func`` and ``mbist`` differ only in the level of ``mbist_en``, which the BIST control
follows at ``clk_core`` speed, so both modes time the paths from its synchronizer and from the
lane's ``bist_mode`` pin. In ``mbist`` the BIST engines drive the macros' own BIST ports at
``clk_core`` speed. Memory BIST for all 15 SRAMs is started by ``mbist_en`` and reports on
``mbist_done`` and ``mbist_fail``, and a fall of ``mbist_en`` stops it. In ``shift`` the reset synchronizers are bypassed.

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
gate-level runs of the bench passed on Release 1.7's netlists.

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
