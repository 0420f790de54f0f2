Lane routing congestion and the drop hot spot under the fail log
================================================================

The lane of Release 1.5 global-routed with 425 congested gcell edges, almost all east of the fail
log, and its worst drop hot spot lay in the rows just below the fail log. Both came from the way
the fail log lay across the lane. It now stands turned against the west edge, the rows along
every SRAM band are padded and checked, the ECO keeps more hold margin, and only a third of the
fail log's supply pins carry a stack, so that the top's vector bus keeps its Metal5 tracks over
the lane.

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
     - Band rows padded
     - Fewer fail log stacks
   * - 400-600 x 600-800, east of the fail log
     - 37 / 226
     - 0 / 1
     - 0 / 0
     - 1 / 0
   * - 400-600 x 800-1000, foot of the column
     - 3 / 80
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - 0-400 x 600-800, beside the fail log
     - 5 / 36
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - 200-600 x 400-600
     - 10 / 5
     - 0 / 2
     - 0 / 0
     - 0 / 0
   * - 600-800 x 200-1000
     - 7 / 14
     - 0 / 2
     - 1 / 0
     - 1 / 0
   * - 200-400 x 1200-1400
     - 0 / 2
     - 0 / 1
     - 0 / 0
     - 0 / 0
   * - All edges, tracks over
     - 425 (62 / 363), 560
     - 6 (0 / 6), 6
     - 1 (1 / 0), 1
     - 2 (2 / 0), 2

.. list-table:: First global route again, four threads (``make congestion-tch_lane``)
   :header-rows: 1

   * - Layer
     - Release 1.5
     - Turned fail log
     - Band rows padded
     - Fewer fail log stacks
   * - Metal2 use, total congestion
     - 36.2%, 236
     - 39.6%, 0
     - 40.1%, 0
     - 40.2%, 0
   * - Metal3
     - 50.7%, 43
     - 47.3%, 0
     - 47.8%, 0
     - 47.9%, 0
   * - Metal4
     - 44.3%, 265
     - 48.1%, 1
     - 48.1%, 0
     - 48.5%, 0
   * - Total, congested edges
     - 544, 368
     - 1, 1
     - 0, 0
     - 0, 0
   * - Tightest area
     - (403.2, 792.0) 123%
     - (590.4, 734.4) 117%
     - (590.4, 748.8) 115%
     - (590.4, 734.4) 120%
   * - Die above 100%
     - 5.6%
     - 1.7%
     - 1.5%
     - 1.6%

The routed hold margin below changes only the ECO, so its route stage is the one of the third
column. The last column is the committed layout (Fail log stacks and the top).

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
   * - 3: and routed hold margin 0.08 ns
     - 0.0589 / 0.0629
     - 0.0344, 0-510 x 760-790 um, under bank 0
     - 0.0471, 750-810 x 550-560 um, east port buffers
     - 71.6%
     - +0.378 / +0.049
     - 62.3%
   * - and fewer fail log stacks (committed)
     - 0.0660 / 0.0525
     - 0.0459, 770-820 x 550-580 um, east port buffers
     - 0.0318, 750-820 x 550-560 um, east port buffers
     - 70.9%
     - +0.329 / +0.059
     - 62.3%

No spot of any layout is more than 0.06% above its ring. The fail log's supply pins drop
0.0092% (``VDD!``), 0.0047% (``VDDARRAY!``) and 0.0063% (``VSS!``) in the committed layout,
against 0.0047%, 0.0035% and 0.0053% in Release 1.5. The maps
of the committed layout are ``runs/lane_1_6_ir_VDD.png`` and ``runs/lane_1_6_ir_VSS.png``, and
those of Release 1.5 are ``runs/ir_tch_lane_VDD.png`` and ``runs/ir_tch_lane_VSS.png``.

Timing
------

In attempt 2 the worst sign-off hold, +0.039 ns at the fast corner in the functional modes, ran
from ``u_fail_log.sram_din[1]`` into the fail log's ``A_DIN[1]``, whose clock comes from a later
branch of the tree. The repair on extracted wires kept 0.05 ns in hand. At 0.08 ns it adds 704
hold buffers and the functional modes read +0.089 ns again. The worst hold is now in the shift
mode, +0.049 ns from the ``bist_mode`` port into ``u_bist.sram_bist_en`` at the fast corner. The
layout does not repair hold in shift, and there it moved between +0.039 and +0.059 ns over the
layouts, against +0.089 ns in Release 1.5. With fewer fail log stacks the ECO added 323 hold
buffers and sign-off reads +0.093 ns in the functional modes, +0.059 ns in shift and +0.329 ns of
setup, 0.008 ns less than Release 1.5.

.. list-table:: Committed layout
   :header-rows: 1

   * - Item
     - Release 1.5
     - Now
   * - Sign-off setup, slow corner
     - +0.337 ns
     - +0.329 ns
   * - Sign-off hold, functional / shift, fast corner
     - +0.089 / +0.089 ns
     - +0.093 / +0.059 ns
   * - Sign-off slack, electrical, macros, grid and ir checks
     - pass
     - pass
   * - Detailed router violations, route, ECO and finish
     - 0
     - 0
   * - Utilization (``make utilization``)
     - 61.9%
     - 62.3%

The sign-off ``placement``, ``routing`` and ``antenna`` checks passed on the layout of attempt 3
and were not run again on the committed one.

Fail log stacks and the top
---------------------------

The lanes are crossed by the top's vector bus on Metal5, level with the command column's rows
below its SRAM stack (top y 224 to 821 um, about 205 to 802 um up the lane). The turned fail
log's Metal4 supply pins run along the rows, 36 of each net, and a stack from every one of them
to TopMetal1 put Metal5 pads over half of its height, inside that band. Between 300 and 700 um
up, the heights where the lane's abstract has some Metal5 obstruction rose from 42% to 57% in
Release 1.5 to 69% to 80%. Only every third pin of each net now keeps its stack (12 of 36), and
the SRAM joins its own pins inside. That brings those heights to 53% to 57%. The sign-off
``macros``, ``grid`` and ``ir`` checks pass on it.

The top was laid out through its route stage on each set of lane views, with the top's flow of
Release 1.5 on eight threads. With the views of Release 1.5 it reproduced Release 1.5's route
stage exactly.

.. list-table:: The top's route-stage congestion report on each set of lane views
   :header-rows: 1

   * - Lane views
     - Congested edges (H / V), tracks over
     - Upright edges in the command column (x 1600-2400 um)
     - Level edges over the fail logs of lanes 1 and 2 (y 400-800 um)
     - Flow setup / hold after the route stage (ns)
   * - Release 1.5
     - 1,590 (430 / 1,160), 3,382
     - 545
     - 0 and 1
     - +0.370 / +0.005
   * - Turned fail log, every pin stacked (top through the ECO)
     - 2,673 (605 / 2,068), 5,153
     - 1,485
     - 112 and 47
     - not read
   * - Fewer fail log stacks (committed)
     - 2,719 (506 / 2,213), 5,360
     - 1,570
     - 24 and 20
     - +0.294 / +0.010
   * - Abstract with fewer stacks, timing views of Release 1.5
     - 2,693 (540 / 2,153), 5,220
     - 1,551
     - 38 and 12
     - not read

Fewer stacks took most of the new level edges over the fail logs away, but the top's congestion
in the command column stays near three times that of Release 1.5. The run with the new abstract
and the old timing views gives nearly the same counts, so the abstract causes it, and of the
abstract only the Metal5 shapes over the lane differ. The likely path is the vector bus, which
crosses lanes 1 and 2 from the column on Metal5, finds fewer free heights over their fail logs
and turns in the column; this was not traced net by net. Keeping only the stacks
whose pins lie at heights that the rails' stacks already close would add no closed height; that
was not tried.

Open items
----------

- The route stage's report keeps two horizontal edges, each one track over, at (561.6, 741.6)
  and (604.8, 756.0) um, which the incremental route after repair leaves. The stage's first
  global route has none.
- The ECO's reroute prints no congestion report. Its database holds one horizontal marker, one
  track over, at (604.8, 770.4) um, by the south-west corner of bank 1's keep-out, on port nets
  into the column (``make congestion-tch_lane CONGESTION_FROM=eco``). The ECO database of
  Release 1.5 holds the route stage's 425 markers.
- The top's route stage on the new lane views ends with 2,719 congested edges against 1,590
  (Fail log stacks and the top). The lane change must not be taken into the top until the top's
  owners have judged it.
- Only the ``ir``, ``slack``, ``electrical``, ``placement``, ``macros``, ``grid``, ``routing`` and
  ``antenna`` checks of sign-off were run on the new lane; DRC, LVS and the rest were not.
