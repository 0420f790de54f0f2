Lane routing congestion and the drop hot spot under the fail log
================================================================

The lane of Release 1.5 global-routed with 425 congested gcell edges, almost all east of the fail
log, and its worst drop hot spot lay in the rows just below the fail log. Both came from the way
the fail log lay across the lane. It now stands turned against the west edge, the rows along
every SRAM band are padded and checked, and the ECO keeps more hold margin.

Every layout below was built in this branch from the floorplan on the synthesized netlist of
the Release 1.5 build, with ``FLOW_THREADS=4 make build/tch_lane/finish.odb``. Rebuilds from the
same inputs gave the same DEF. The Release 1.5 figures are from the released build (its route
stage ran on eight threads). Drop was measured with ``signoff run signoff/tch_lane.toml --only ir``
and ``scripts/ir_map.py --spots 60`` on each finished lane, and timing with ``--only
slack,electrical``. A hot spot's excess is its worst drop less the median of a 40 um ring around
it, in percent of the 1.2 V supply.

Congestion is counted in two ways, which are different metrics:

- the congested edges of the route stage's own report, ``build/tch_lane/route_congestion.rpt``,
  which the incremental global route at the end of the stage writes after repair;
- the table by layer of ``make congestion-tch_lane``, which runs the stage's first global route
  again on the recovered database, verbose, on four threads. Its total congestion is the sum of
  tracks over capacity. On the Release 1.5 database this rerun gave a report identical to the
  1.5 stage's own first report (368 edges).

Cause of the congestion
-----------------------

In Release 1.5 the fail log lay unturned (``R0``) at x 12 to 429 um, y 624 to 742 um, pins down.
With its 40 um keep-out on the pin edge and its flop band below that (y 554 to 584 um), it closed
x 2 to 439 um from y 554 to 752 um. The bank column (x 203 to 609 um) therefore met the logic
below only through the 170 um between the fail log's east end and bank 1, and every net between
the west two thirds of the logic and the column crossed there:

- the fail log's read data, whose flops stand in its band (y 563 to 578 um) and whose loads are
  the register read multiplexer in the column (``_13048_`` at 340, 1096 um and the like);
  ``u_fail_log.read_data[4]``, ``[18]`` and ``[20]`` were each on 27 or 28 congested edges;
- the drivers of the fail log's write data, placed above it (``_03717_`` at 330, 873 um drives
  ``u_fail_log.sram_din[3]`` at 326, 578 um), 20 to 24 edges each;
- the east port buffers that feed ``u_regs.write_data`` and ``u_drive.write_data`` in the column,
  and the repair's rebuffers between the column and the logic.

.. code-block:: text

    violation type: Horizontal congestion
        srcs: net:_03701_ net:_03717_ net:_03731_ net:net1412 net:net1757 net:net3925 net:net5736
              net:u_fail_log.read_data\[24\] net:u_fail_log.read_data\[28\]
        comment: capacity:7 usage:9 congestion:2
        bbox = (424.8000, 619.2000) - (432.0000, 626.4000) on Layer -

    Metal4          230023        101980           44.33%             0 /  3 / 265
    [INFO GRT-9011] Tightest area (403.2, 792.0) (432.0, 820.8) um: 123% of what detailed
    routing can fill; 5.6% of the die is above 100%.

The fail log now stands turned (``R90``) against the west edge under bank 0, at x 12 to 131 um and
y 325 to 742 um, pins east, with its band at x 171 to 231 um. The column opens onto the logic
below over its whole width. The outline, the pins, the SRAM keep-out widths and the utilization
target are unchanged. The turned fail log's supply pins run along the rows and are reached from
the TopMetal1 straps, as the banks' are, so its Metal5 straps are gone.

.. list-table:: Congested edges of the route stage's report, by region (H / V)
   :header-rows: 1

   * - Region (um)
     - Release 1.5
     - Turned fail log
     - Turned, band rows padded
   * - 400-600 x 600-800, east of the fail log
     - 37 / 226
     - 0 / 1
     - 0 / 0
   * - 400-600 x 800-1000, foot of the column
     - 3 / 80
     - 0 / 0
     - 0 / 0
   * - 0-400 x 600-800, beside the fail log
     - 5 / 36
     - 0 / 0
     - 0 / 0
   * - 200-600 x 400-600
     - 10 / 5
     - 0 / 2
     - 0 / 0
   * - 600-800 x 200-1000
     - 7 / 14
     - 0 / 2
     - 1 / 0
   * - 200-400 x 1200-1400
     - 0 / 2
     - 0 / 1
     - 0 / 0
   * - All edges, tracks over
     - 425 (62 / 363), 560
     - 6 (0 / 6), 6
     - 1 (1 / 0), 1

.. list-table:: First global route again, four threads (``make congestion-tch_lane``)
   :header-rows: 1

   * - Layer
     - Release 1.5
     - Turned fail log
     - Turned, band rows padded
   * - Metal2 use, total congestion
     - 36.2%, 236
     - 39.6%, 0
     - 40.1%, 0
   * - Metal3
     - 50.7%, 43
     - 47.3%, 0
     - 47.8%, 0
   * - Metal4
     - 44.3%, 265
     - 48.1%, 1
     - 48.1%, 0
   * - Total, congested edges
     - 544, 368
     - 1, 1
     - 0, 0
   * - Tightest area
     - (403.2, 792.0) 123%
     - (590.4, 734.4) 117%
     - (590.4, 748.8) 115%
   * - Die above 100%
     - 5.6%
     - 1.7%
     - 1.5%

The hold margin of the last attempt below changes only the ECO, so its route stage is the one in
the last column.

Cause of the hot spot
---------------------

Under the unturned fail log, its band's drivers, loads and ties packed the rows between the band
and the logic. ``make sram-rows`` on the Release 1.5 lane reads those rows 98.7% full over 100 um,
33 of the 35 windows along the band over 85%, while the rows along the banks' bands reach 76.2%.
A row carries its current along one Metal1 rail to the TopMetal1 via stacks, and those rows,
full over some 300 um, stood 0.065% above their ring. The Release 1.5 try that padded every cell
of a 60 um band there, in rows that were already full, left placement 2,938 sites short.

Turning the fail log leaves no long row along its band: the rows that meet the band end at its
keep-out. As the rule that keeps such rows from filling again, every cell within 20 um of the
north or south edge of an SRAM's keep-out and band is padded by one site on either side, at
placement and after the route stage's repair (``flow/tch_lane/spread.tcl``). A partial placement
blockage at 80% was tried first and left those rows empty. ``make sram-rows`` holds the same rows
to 85% of their sites over any 100 um of a finished lane, and ``tests/cases/check_sram_rows_full.def``,
with the five rows under a band full, fails it at 100.0%.

.. list-table:: Attempts on the hot spot (static drop at 1x, % of 1.2 V)
   :header-rows: 1

   * - Layout
     - Worst drop VDD / VSS
     - Worst spot excess VDD
     - Worst spot excess VSS
     - Rows along bands
     - Sign-off setup / hold (ns)
     - Utilization
   * - Release 1.5
     - 0.0844 / 0.0818
     - 0.0653, 170-470 x 530-550 um, under the fail log
     - 0.0632, 130-460 x 530-550 um, under the fail log
     - 98.7%, fails
     - +0.337 / +0.089
     - 61.9%
   * - 1: fail log turned
     - 0.0652 / 0.0518
     - 0.0462, 760-820 x 550-570 um, east port buffers
     - 0.0280, 0-500 x 750-800 um, under bank 0
     - 75.5%
     - +0.372 / +0.054
     - 61.9%
   * - 2: and band rows padded
     - 0.0588 / 0.0625
     - 0.0343, 0-510 x 760-790 um, under bank 0
     - 0.0467, 750-810 x 550-560 um, east port buffers
     - 71.2%
     - +0.378 / +0.039
     - 61.7%
   * - 3: and routed hold margin 0.08 ns (committed)
     - 0.0589 / 0.0629
     - 0.0344, 0-510 x 760-790 um, under bank 0
     - 0.0471, 750-810 x 550-560 um, east port buffers
     - 71.6%
     - +0.378 / +0.049
     - 62.3%

No spot of any attempt is more than 0.06% above its ring. The fail log's supply pins drop
0.0030% (``VDD!``) and 0.0021% (``VSS!``), against 0.0047% and 0.0053% in Release 1.5. The maps
of the committed layout are ``runs/lane_1_6_ir_VDD.png`` and ``runs/lane_1_6_ir_VSS.png``, and
those of Release 1.5 are ``runs/ir_tch_lane_VDD.png`` and ``runs/ir_tch_lane_VSS.png``.

Timing
------

In attempt 2 the worst sign-off hold, +0.039 ns at the fast corner in the functional modes, ran
from ``u_fail_log.sram_din[1]`` into the fail log's ``A_DIN[1]``, whose clock comes from a later
branch of the tree. The repair on extracted wires kept 0.05 ns in hand. At 0.08 ns it adds 704
hold buffers and the functional modes read +0.089 ns again. The worst hold is now in the shift
mode, +0.049 ns from the ``bist_mode`` port into ``u_bist.sram_bist_en`` at the fast corner. The
layout does not repair hold in shift, and there it moved between +0.039 and +0.054 ns over the
three attempts, against +0.089 ns in Release 1.5.

.. list-table:: Committed layout (attempt 3)
   :header-rows: 1

   * - Item
     - Release 1.5
     - Now
   * - Sign-off setup, slow corner
     - +0.337 ns
     - +0.378 ns
   * - Sign-off hold, functional / shift, fast corner
     - +0.089 / +0.089 ns
     - +0.089 / +0.049 ns
   * - Sign-off slack and electrical checks
     - pass
     - pass (63 and 28 items)
   * - Sign-off placement, macros, grid, routing and antenna checks
     - pass
     - pass
   * - Detailed router violations, route, ECO and finish
     - 0
     - 0
   * - Signal wire length (sign-off ``routing``)
     - 2,073,391 um
     - 2,016,690 um
   * - Utilization (``make utilization``)
     - 61.9%
     - 62.3%

Open items
----------

- The route stage's report keeps one horizontal edge one track over, at x 662.4 to 669.6 um,
  y 547.2 to 554.4 um, among the FIFO entries and the east port buffers, which the incremental
  route after repair leaves. The stage's first global route has none.
- The ECO's reroute prints no congestion report. Its database holds one horizontal marker, one
  track over, at x 604.8 to 612.0 um, y 784.8 to 792.0 um, by the south-west corner of bank 1's
  keep-out, on port nets into the column (``make congestion-tch_lane CONGESTION_FROM=eco``).
  The ECO database of Release 1.5 holds the route stage's 425 markers.
- The lane's abstract changes with the fail log. Its Metal4 supply pins now run along the rows
  and reach the TopMetal1 straps through via stacks, whose Metal5 pads close horizontal Metal5
  tracks over the fail log. Between 300 and 700 um up, the heights where the lane's abstract has
  some Metal5 obstruction rose from about 42% to 69% to 80%, and the abstract has 7,485 Metal5
  obstruction shapes against 7,241. A top laid out through the ECO on the new lane views (eight
  threads, the top's flow of Release 1.5) ended its route stage with 2,673 congested edges
  (5,153 tracks over) against 1,590 (3,382) in Release 1.5. Horizontal edges rose from 0 to 112
  at 800-1200 x 400-800 um and from 1 to 47 at 2800-3200 x 400-800 um, over the fail logs of
  lanes 1 and 2, and upright edges in the command column (x 1600-2400 um) from 545 to 1,485.
  Its ECO routed with no violation at +0.234 ns setup and +0.085 ns hold in the flow, against
  +0.250 and +0.094 ns. The share of this that the Metal5 pads cause was not separated from the
  change of the lane's timing views. The top's owners must judge the new abstract before it is
  taken, and fewer or narrower stacks on the fail log's pins were not tried.
- Only the ``ir``, ``slack``, ``electrical``, ``placement``, ``macros``, ``grid``, ``routing`` and
  ``antenna`` checks of sign-off were run on the new lane; DRC, LVS and the rest were not.
