Top routing congestion, Release 1.6
===================================

The top of Release 1.5 global-routes with congestion at the route stage and at the ECO's
reroute, and the router gives up the spacing rule of half the nets that carry it, the four
lane clock nets among them. This record takes the congestion region by region to its cause.
Every figure below names its build: "1.5" is the copy of Release 1.5's build, "1.6" is the
build of commit 994473e with the flow of commit 0526fea, and "1.6b" the build of commit
565879b, all in this worktree.

Metric
------

Every layout is judged at the route stage's first global route, run alone on the stage's
recovered database by ``make route-trial`` at four threads. The count is the congested gcell
edges of its congestion report, split by region with ``scripts/congestion_table.py``, and the
layer table is the router's final congestion table from the same run's log. On 1.5 the run
at four threads gave the same report (1,334 edges) and table as one at eight threads.

The regions are the port band (y below 60 um), the edge strips, channel 0/1, the column,
channel 2/3, and the lanes above the band. The report names no layer, so an edge's direction
stands for its layers (horizontal Metal3 and Metal5, vertical Metal2 and Metal4).

Causes and fixes
----------------

**Antenna diodes.** The route stage put an antenna diode beside every lane input and every
gate that a lane output drives, 1,779 in all, because the lane's abstract was taken to carry
no antenna values. It does: the abstract that the layout flow writes gives a gate area for 362
of the lane's 367 inputs and a diffusion area for all 79 outputs, with the partial metal and
cut areas of the lane's own wire to each pin (Integration notes, Antenna areas). The five
inputs without one (``scan_mode``, ``vec_lane[47:44]``) reach no cell inside the lane. The
top's check reads these areas, as its warning shows::

   [WARNING ANT-9312] 20 input pins on signal nets have no ANTENNAGATEAREA or ANTENNADIFFAREA in the LEF (tch_lane/vec_lane[44]). They don't count as gates.

The blind loop is dropped, and the repairs already in the flow place the diodes that the
top's own check asks for. Legalization had put 640 of the 1,779 diodes in the channels and
the column below 60 um. Without them the port band kept no congested edge, but the router no
longer gave up any rule, and the 1,027 ruled nets filled the column's vertical tracks (4,054
edges, 3,347 of them vertical in the column).

**Spacing rule on every level of the trees.** The tree builder rules every level of the
top's trees, and the nets into the lanes, because the lanes' timing views carry clock tree
paths and cover most of the core. The top now asks for the rule on the roots alone
(``cts_apply_ndr``), and the route stage gives the trees' rule to every lane clock net, which
is any net at a lane's ``clk_core`` or ``rx_clk`` pin and every net that feeds it through
buffers. On the upper half of the trees (``half``, 30 ruled nets) the route stage kept every
rule and gave 763 edges, but the ECO's reroute gave up 14 rules, among them five lane clock
nets, and the new check stopped the stage. On the roots (18 ruled nets) no rule is given up
at either stage.

**Dropped rules.** The router keeps a net's rule in the database when it gives it up, so the
check reads the stage's log. The route stage writes the ruled nets with their length and
lane clock flag (``build/tch_top/route_rules.tsv``), and after the route and ECO stages
``scripts/dropped_rules.py`` lists every net named in a ``GRT-0273`` line. It fails on a lane
clock net and on a clock net over 250 um. An 825 um lane clock net without the rule took
0.094 pF of coupling and 0.05 ns of delay in Release 1.4, about 0.06 ps/um, and 250 um keeps
that within a tenth of the trees' skew bound of 0.15 ns. On 1.5's route log the check lists
516 nets and fails on 196 (7 lane clock nets, 189 longer clock nets). Its case in
``make physchk-cases`` holds three lines of that log.

**Capacity adjustments, measured.** An adjustment stands for blockage that the router does
not see, so each was checked against the layout before any change (``make route-capacity`` on
1.6b's recovered DEF). The router finds a pad or strap itself in the gcell where it stands.

Over a lane, the Metal5 obstructions of the abstract are the via pads under the lane's
TopMetal1 straps, every 20 um and at every other rail (4.46 by 1.10 um), the SRAM supply pads
and the lane's own Metal5 straps over its SRAMs. The top draws no Metal5 over a lane. Of the
3,825 Metal5 tracks across a lane, 1,135 (29.7%) run straight across its whole width. In each
7.2 um gcell row the tracks free across the lane are half of those free in the row's most
blocked single gcell (median over 222 rows, the same for all four lanes), so the blockage that
the router does not see is 0.50, as ``lane_metal5_adjustment`` has it. It was kept. The
router's capacity over the lanes (5 tracks an edge, 4 at a lane's end) agrees.

In the column the router's vertical capacities are 22 on a gcell clear of straps and 13 on one
with a strap's via stacks, which are the 15 Metal2 and 15 Metal4 tracks of a gcell, less the
six that a 2.6 um pad closes, less 30% and 15%. So the strap blockage is counted
once, and the 30% on Metal2 stands for pin access alone. The column holds 5.2 cell pins per
gcell over its height and 9.1 at y 300 to 450 um, but the channels and strips hold 0.4 to 0.6
(1.3 to 1.6 at y 300 to 450 um).

**Metal2 outside the column.** With so few pins to reach, Metal2 in the channels and strips
takes the 15% of the other layers (``channel_metal2_adjustment``), and the column and the port
rows under the lanes keep 30% through a region adjustment of 12% on top. The router applies a
region's adjustment to the whole tracks that the layer's own has left and rounds down, and 12%
leaves the same tracks as 30% on every edge of 5 to 15 tracks. A first try derived the region
figure as 18% and cut a track from most column edges (column 8 / 927). With 12% every column
edge in both reports has the same capacity as in 1.6, but for the gcells astride lane 1's east
edge (35 edges, 4 tracks to 3). Channel 2/3 now has 16 tracks an edge against 15 and keeps no
congested edge at either global route of the route stage.

Before and after
----------------

Congested edges of the route stage's first global route by region (horizontal / vertical):

.. list-table::
   :header-rows: 1

   * - Region
     - 1.5
     - 1.6, no diodes, all levels ruled
     - 1.6, half ruled
     - 1.6
     - 1.6b
   * - Port band
     - 418 / 296
     - 0 / 3
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Channel 0/1
     - 0 / 27
     - 0 / 81
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Column
     - 11 / 293
     - 237 / 3,347
     - 10 / 605
     - 6 / 572
     - 6 / 535
   * - Channel 2/3
     - 0 / 286
     - 0 / 293
     - 0 / 13
     - 0 / 15
     - 0 / 0
   * - Edge strips
     - 0 / 0
     - 0 / 14
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Over the lanes
     - 1 / 2
     - 79 / 0
     - 135 / 0
     - 135 / 0
     - 133 / 0
   * - Total
     - 1,334
     - 4,054
     - 763
     - 728
     - 674
   * - Rules given up
     - 516 of 1,027
     - 0 of 1,027
     - 0 of 30 (14 at the ECO)
     - 0 of 18
     - 0 of 18

The router's table by layer for 1.5, 1.6 and 1.6b (use, maximum horizontal and vertical
congestion, total congestion):

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.5
     - 1.6
     - 1.6b
   * - Metal2
     - 52.00%, 0 / 5, 655
     - 48.88%, 0 / 4, 295
     - 48.31%, 0 / 4, 276
   * - Metal3
     - 38.43%, 3 / 0, 301
     - 30.85%, 3 / 0, 5
     - 30.95%, 3 / 0, 5
   * - Metal4
     - 57.42%, 0 / 4, 965
     - 57.77%, 0 / 2, 450
     - 58.12%, 0 / 2, 441
   * - Metal5
     - 30.18%, 10 / 0, 1,139
     - 27.46%, 2 / 0, 141
     - 27.52%, 2 / 0, 139
   * - Total
     - 38.02%, 3,060
     - 34.30%, 891
     - 34.34%, 861

.. image:: tch_top_congestion_1_5.png

.. image:: tch_top_congestion_1_6.png

The pictures show the congested gcells of both runs in red over the recovered placement,
1.5 first. In 1.5 the whole port band and channel 2/3 are marked, and in 1.6 the column's
west edge beside the SRAM stack, its east side below the request log and its lower half.

The stages themselves, on the same builds:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
     - 1.6b
   * - Route stage, router's verdict
     - ``GRT-0115`` at both global routes
     - no ``GRT-0115``. 814 edges over the adjusted capacity, all with free tracks
     - no ``GRT-0115``. 760 edges over the adjusted capacity, all with free tracks
   * - Route stage, report after the incremental route
     - 1,590 edges
     - 824 edges
     - 836 edges (column 14 / 689, channel 2/3 none, over the lanes 133 / 0)
   * - ECO, overflow of the routes in memory
     - 19,345 tracks
     - 4,100 tracks
     - 2,372 tracks
   * - ECO, edges with more wires than free tracks
     - 2,172
     - 73
     - 93
   * - Detailed-route violations, route stage / ECO / finish
     - 0 / 0 / 0
     - 52 / 0 / 0
     - 60 / 0 / 0
   * - Antenna violations, route stage / finish
     - 0 / 0
     - 90 / 0
     - 108 / 0
   * - Rules given up at the ECO
     - 0
     - 0
     - 0
   * - Flow slack at finish, setup / hold
     - +0.395 / +0.100 ns
     - +0.391 / +0.088 ns
     - +0.423 / +0.096 ns

The route stage's detailed route ends with 52 Metal5 shorts over lanes 1 and 2 ("more nets
than tracks"), where the Metal5 rows over the lanes are congested, and the ECO's detailed route
closes them. The route stage's antenna check on the detailed wires finds 90 nets, which the
ECO's repair mends with 107 diodes and 245 jumpers, and the finished top has none. The
finished top holds 147 antenna diodes in all, spares included, against 1,821 in 1.5. In
1.6b the route stage ends with 60 such Metal5 shorts, among them x 2,808 um over lane 2 and
x 3,717 um over lane 3, which the ECO again closes.

Tries not kept
--------------

Two more tries went at channel 2/3, whose ``vec_out`` nets climb past lane 3 (see Open), on
the flow of commit 0526fea. They were judged by the same metric and not kept.

.. list-table::
   :header-rows: 1

   * - Try
     - Column
     - Channel 2/3
     - Over the lanes
     - Total
     - Result
   * - East pins spread evenly over the vector band, as the west pins are
     - 5 / 256
     - 0 / 140
     - 40 / 0
     - 441
     - no rule given up, no router or antenna violation at finish, but sign-off setup
       -0.144 ns at the slow corner in the func and mbist modes
   * - The same, with the ``vec_out`` port buffers fenced into the east strip
     - 29 / 690
     - 0 / 106
     - 319 / 0
     - 1,144
     - worse everywhere, not routed further

Two tries of the second round, judged the same way on 1.6b's flow:

.. list-table::
   :header-rows: 1

   * - Try
     - Column
     - Channel 2/3
     - Over the lanes
     - Total
     - Result
   * - Metal2 of the channels at 15%, the column's region figure derived as 18%
     - 8 / 927
     - 0 / 3
     - 101 / 0
     - 1,039
     - the rounding cut a track from most column edges, replaced by 12%
   * - East pins spread evenly over the vector band, with 1.6b's Metal2
     - 3 / 243
     - 0 / 83
     - 39 / 0
     - 368
     - flow slack at finish +0.044 ns, on ``u_addr_map.map_data[39]``, not signed off

The spread pins with 1.6b's Metal2 took the route stage's report to 465 edges (column
46 / 365, channel 2/3 0 / 11, over the lanes 43 / 0) and the ECO to 54 edges with more wires
than free tracks, with no rule given up and no detailed-route violation left. Its worst setup
path at finish is the map read-back, which sign-off has read 0.27 ns below the flow's own
extraction, so it was not signed off and not kept. Over lane 1 it leaves no congested edge,
and channel 2/3 then carries lane 3's own pin wires (``cmp_valid``, ``scan_in``, ``vec_lane``)
from repair buffers in the channel up to 600 um from their pins.

The pin placer packs the ``vec_out`` pins into 225 to 573 um of the 224 to 824 um band, and 26
of their port buffers stood in channel 2/3, up to 250 um above or below their pins. Spread
pins take most of the column's and lanes' edges away, but move channel 2/3's demand up the
channel, and the layout's placement changes enough that sign-off read 8 endpoints short of
setup, from ``u_fifo_master.read_index[16]`` to ``u_cmd_capture.ahead3_sample[44]``, where
the flow's own timing had left -0.013 ns at finish. That path has no part in the vector bus
and would need its own repair.

Port band census
----------------

Cells below 60 um of the finished top (``make port-band``), by place and class:

.. list-table::
   :header-rows: 1

   * - Place
     - Class
     - 1.5
     - 1.6
   * - Under the lanes (y below 18.9 um)
     - port buffers
     - 724
     - 724
   * -
     - spare cells (4 of them diodes)
     - 64
     - 64
   * -
     - hold buffers
     - 0
     - 1
   * - Band ends in the channels and column
     - port buffers
     - 161
     - 161
   * -
     - hold buffers
     - 18
     - 23
   * - Above the rows (y 18.9 to 60 um)
     - lane antenna diodes
     - 640
     - 0
   * -
     - hold buffers
     - 159
     - 159
   * -
     - scan flops
     - 63
     - 63
   * -
     - other buffers, logic and diodes
     - 66
     - 58

The hold buffers stay in the band and are counted here. With the diodes gone the band has
no congested edge, so they were not moved.

Timing
------

``signoff run signoff/tch_top.toml --only slack,electrical`` on 1.6's finished top passed
both checks: setup +0.311 ns and hold +0.088 ns, against +0.405 ns and +0.100 ns at the
sign-off of Release 1.5. On 1.6b's finished top both passed again (72 of 72 slack items, 28
of 28 electrical), with setup +0.322 ns and hold +0.095 ns. ``--only antenna`` passed, in agreement with the flow's own check at
finish.

Open
----

- The column keeps 535 vertical and 6 horizontal congested edges in 1.6b at the first global
  route (262 of the vertical ones one track over), and 689 / 14 in the route stage's report.
  They lie at its west edge at y 300 to 400 um (78) and beside the SRAM stack at y 900 to
  1,300 um, where lane 1's pin wires and the north pins' wires run, at its east side at y 300
  to 500 um (105, the vector pipeline's last stage and the packed ``vec_out`` pins) and at
  y 850 to 900 um east of x 2,086 um (140). The last is the mouth of the strip east of the request log's SRAM, through which every net
  between the north-east of the column and its south passes: table write data to the lane
  bus buffers (207 of the 2,214 net edges there), the request log's data, the command FIFO
  entries and the register port. The cells there hold 8.2 pins per gcell, no more
  than the rows around them, so padding them would move the crowding rather than free tracks,
  and it was not tried. Of the 7,126 net edges on all the column's congested edges, 646 are
  clock tree nets and 395 the scan enable tree, so no single group dominates. The spread pins take the column to 243 edges but cost setup.
- Over the lanes 133 horizontal edges stay on Metal5 in three gcell rows, two over lane 1
  (y 633.6 and 669.6 um, x 1,318 to 1,678 um) and one over lane 2, each one track over a
  capacity that was measured right. The nets are the lane buses of the far lanes
  (``tbl_wr_data`` bits), the vector bus's repair buffers in the channels and lane 3's read
  data, which cross a lane on its only free layer. They give the route stage's 60 Metal5
  shorts, which the ECO closes. Moving the lane pins or the vector pins is the remaining lever.
- Channel 2/3 has no congested edge in 1.6b, but the ECO's count of edges with more wires than
  free tracks rose from 73 to 93, and the route stage's report from 824 to 836 edges, so the
  gain at the first global route is not carried through repair. The ECO's report was not split
  by region.
- The hold buffers of the band were not moved.
- A whole sign-off run, flat timing and the lane were not run on 1.6 or 1.6b.
