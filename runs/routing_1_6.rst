Top routing congestion, Release 1.6
===================================

The top of Release 1.5 global-routes with congestion at the route stage and at the ECO's
reroute, and the router gives up the spacing rule of half the nets that carry it, the four
lane clock nets among them. This record takes the congestion region by region to its cause.
Every figure below names its build: "1.5" is the copy of Release 1.5's build, "1.6" is the
build of commit 994473e with the flow of commit 0526fea, both in this worktree.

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
   * - Port band
     - 418 / 296
     - 0 / 3
     - 0 / 0
     - 0 / 0
   * - Channel 0/1
     - 0 / 27
     - 0 / 81
     - 0 / 0
     - 0 / 0
   * - Column
     - 11 / 293
     - 237 / 3,347
     - 10 / 605
     - 6 / 572
   * - Channel 2/3
     - 0 / 286
     - 0 / 293
     - 0 / 13
     - 0 / 15
   * - Edge strips
     - 0 / 0
     - 0 / 14
     - 0 / 0
     - 0 / 0
   * - Over the lanes
     - 1 / 2
     - 79 / 0
     - 135 / 0
     - 135 / 0
   * - Total
     - 1,334
     - 4,054
     - 763
     - 728
   * - Rules given up
     - 516 of 1,027
     - 0 of 1,027
     - 0 of 30 (14 at the ECO)
     - 0 of 18

The router's table by layer for 1.5 and 1.6 (use, maximum horizontal and vertical
congestion, total congestion):

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.5
     - 1.6
   * - Metal2
     - 52.00%, 0 / 5, 655
     - 48.88%, 0 / 4, 295
   * - Metal3
     - 38.43%, 3 / 0, 301
     - 30.85%, 3 / 0, 5
   * - Metal4
     - 57.42%, 0 / 4, 965
     - 57.77%, 0 / 2, 450
   * - Metal5
     - 30.18%, 10 / 0, 1,139
     - 27.46%, 2 / 0, 141
   * - Total
     - 38.02%, 3,060
     - 34.30%, 891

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
   * - Route stage, router's verdict
     - ``GRT-0115`` at both global routes
     - no ``GRT-0115``. 814 edges over the adjusted capacity, all with free tracks
   * - Route stage, report after the incremental route
     - 1,590 edges
     - 824 edges
   * - ECO, overflow of the routes in memory
     - 19,345 tracks
     - 4,100 tracks
   * - ECO, edges with more wires than free tracks
     - 2,172
     - 73
   * - Detailed-route violations, route stage / ECO / finish
     - 0 / 0 / 0
     - 52 / 0 / 0
   * - Antenna violations, route stage / finish
     - 0 / 0
     - 90 / 0
   * - Rules given up at the ECO
     - 0
     - 0
   * - Flow slack at finish, setup / hold
     - +0.395 / +0.100 ns
     - +0.391 / +0.088 ns

The route stage's detailed route ends with 52 Metal5 shorts over lanes 1 and 2 ("more nets
than tracks"), where the Metal5 rows over the lanes are congested, and the ECO's detailed route
closes them. The route stage's antenna check on the detailed wires finds 90 nets, which the
ECO's repair mends with 107 diodes and 245 jumpers, and the finished top has none. The
finished top holds 147 antenna diodes in all, spares included, against 1,821 in 1.5.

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
sign-off of Release 1.5. ``--only antenna`` passed, in agreement with the flow's own check at
finish.

Open
----

- The column keeps 572 vertical and 6 horizontal congested edges, most of them one track over
  the adjusted capacity, at its edges beside the SRAM stack and the lanes' pins (y 300 to
  500 um and 700 to 900 um). Of the 3,198 nets on them, 2,580 are the column's own logic, 400
  are clock tree nets and 205 reach a lane pin. The rule on fewer levels of the trees took it
  from 3,347 to 572 vertical edges, and the spread east pins to 256 at the cost of setup. The
  rest comes from the column's cell density and its trees, and vertical tracks come only from
  pin or bus moves or a wider column.
- Channel 2/3 keeps 15 vertical edges at y 360 to 396 um. At 28.80 um it has 60 tracks on
  each of Metal2 and Metal4, of which the straps' stacks leave 36, and the router's adjustments
  (30% and 15%) leave about 56 tracks across the channel. The report gives 54 (15, 15, 15 and 9
  in its four gcells) against a use of 58 at y 374 um, on 74 nets, 11 of them ``vec_out`` port
  nets and 3 lane buses, so demand exceeds supply and the fix lies in where these nets run.
  The two tries on the pins and port buffers were not kept.
- Lanes 1 and 2 keep 65 horizontal edges each on Metal5 near the column and channel 2/3, and
  lane 3 five, which give the route stage's 52 Metal5 shorts.
- The hold buffers of the band were not moved.
- A whole sign-off run, flat timing and the lane were not run on 1.6.
