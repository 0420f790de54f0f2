Outline at FIFO_DEPTH 18: channels, straps and drop hot spots
==============================================================

The lane and the top were laid out on the new outline at ``FIFO_DEPTH`` 18, with the 28.80 um
channels and edge strips and their four straps of the run record "Outline for FIFO_DEPTH 18".
Both levels were built in this branch at four threads, the lane once and the top through the
tries below, the last at commit f787e00. The static drop was
measured with ``signoff run ... --only power,ir`` on each finished level and mapped with
``scripts/ir_map.py --spots 60``. A hot spot is a connected group of 10 um bins above the level's
99th percentile, and its excess is its worst drop less the median of a 40 um ring around it, in
percent of the 1.2 V supply. The figures of Release 1.4 are from its release run.

Outline and channels
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 (depth 16)
     - This layout (depth 18)
   * - Lane die
     - 797.76 x 1576.26 um
     - 812.64 x 1606.50 um
   * - Die
     - 3977.76 x 1598.94 um, 6.360 mm2
     - 4067.04 x 1629.18 um, 6.626 mm2, 2.50:1
   * - Command column, channels, edge strips
     - 695.04, 20.16, 23.04 um
     - 693.60, 28.80, 28.80 um
   * - Stacks a channel row reaches
     - one of each rail (two of one rail over the vector band)
     - two of each rail, over the core's height
   * - Utilization, lane and top (``utilization.py``)
     - 62.5%, 62.0%
     - 61.9%, 62.4%

Each channel and strip holds four TopMetal1 straps, VDD and VSS in turn, with five-cut stacks
at every rail of their net, and no row point lies more than 10.44 um from a stack of either
rail. A global route of the placed top (``make channel-guides``) put at most 14 nets on a
level line of channel 0/1 and 16 of channel 2/3 (the plan's try 3), of 36 free upright tracks, against 17 of 28 and
16 of 21 in Release 1.4. Its congestion report still has 540 tracks over capacity in channel
2/3 between 200 and 500 um. There the ``vec_out`` nets that also feed lane 3's ``vec_lane``
pins climb from the lane's pins to the ports. On the committed flow ``make channel-guides``
counts 14, 153, 545 and 1 tracks over capacity in the west strip, the two channels and the east
strip. The port band keeps its overflow of Release 1.4, about 1,070 tracks.

Drop hot spots
--------------

With two stacks of each rail in every channel and strip row, the repeaters and port buffers of
the channels and strips no longer stand out. In the first layout of the new outline (the plan's
try 3) one spot stayed over 0.06%:

.. code-block:: text

    worst_%  x1.25_% around_%  excess  cells           extent_um  region             worst at
     0.4193   0.5242   0.3583  0.0611     88  1680-1760   440-460   vector stage one   rebuffer2545

The cells of that spot were the repair buffers that drive lane 0's ``vec_lane[15]`` to
``vec_lane[42]`` from the vector pipeline's first stage. Legalization had put 15 of them side by
side in the row at 449.8 um, at the column's west edge. Every cell of the row stood within
0.001% of the others, next to the VSS stacks at 1689.23 and 1703.84 um, so the drop was in
those stacks rather than along the rail. The top now pads each buffer in the column that
drives a ``vec_lane`` pin by half its width on either side (``flow/tch_top/spread.tcl``), so
that such a group takes twice the rows.

.. list-table:: Tries on that spot (top, VSS unless named)
   :header-rows: 1

   * - Change
     - Column west edge
     - Worst other spot
     - Router, utilization, setup / hold (flow)
   * - none (try 3 of the plan)
     - 0.0611
     - 0.0454 (channel 0/1)
     - 0 violations, 62.4%, +0.110 / +0.065 ns
   * - every driver of a lane pin in the column padded (500 cells)
     - not measured
     - not measured
     - 438 Metal5 shorts over lane 2 and the port band after 10 rounds, stopped
   * - every driver of a ``vec_lane`` pin in the column padded, flops included (157 cells)
     - under 0.03
     - 0.0605 (channel 2/3, 570-580 um)
     - 0 violations, 63.1%, +0.125 / +0.077 ns
   * - buffers driving a ``vec_lane`` pin in the column padded (93 cells), committed
     - under 0.03
     - 0.0475 (channel 0/1 and channel 2/3)
     - 0 violations, 62.4%, +0.249 / +0.085 ns

The second try padded the first stage's flops as well, which grew the clock tree by about
5,000 um2 and took the top over 63%. Its spot in channel 2/3 was a row of rebuffers on the
``vec_out`` nets at the channel's west end, which the last layout has at 0.0475%.

.. list-table:: Worst hot spot of each level and rail (excess over the ring median, %)
   :header-rows: 1

   * - Level and rail
     - Release 1.4
     - This layout
     - Where now
   * - ``tch_lane`` VDD
     - 0.048 (20-170 x 500-510 um)
     - 0.0517
     - 170-420 x 520-550 um, under the fail log
   * - ``tch_lane`` VSS
     - 0.044 (50-310 x 500-520 um)
     - 0.0549
     - 150-440 x 520-550 um, under the fail log
   * - ``tch_top`` VDD
     - 0.093 (west edge, 460-470 um)
     - 0.0323
     - port band under lane 3
   * - ``tch_top`` VSS
     - 0.159 (channel 0/1, 780-940 um)
     - 0.0475
     - channel 0/1 at 800-810 um, channel 2/3 at 570-580 um

No spot of either level is over 0.06%. Release 1.4 had eight over it, all in the top.

.. list-table:: Worst static drop at 1 x (sign-off ``ir``, % of 1.2 V)
   :header-rows: 1

   * - Level and rail
     - Release 1.4
     - This layout
   * - Lane VDD
     - 0.0635
     - 0.0792
   * - Lane VSS
     - 0.0620
     - 0.0741
   * - Top VDD
     - 0.4702
     - 0.4217
   * - Top VSS
     - 0.5553
     - 0.4526

The lane draws 53.53 mW on the workload at depth 18, against 52.06 mW in Release 1.4, and the
die 282.96 mW. The lane's worst spot stays where it was in Release 1.4, in the rows under the
fail log, 0.004% and 0.011% higher. The top's worst VSS drop is now at a ``vec_in`` rebuffer
in channel 0/1 (871.5, 805.4 um), and its worst VDD drop is at the port band's input buffers
under lane 3. The lanes' supply pins stand at 0.31% to 0.38% on VDD and 0.41% on VSS.

Spares, timing and utilization
------------------------------

The top has two spare groups of 16 cells in each channel and strip, at a quarter and three
quarters of the lanes' height. ``spare_list.py`` counts no top cell over 500 um from a group
(534 in Release 1.4, 565 in the build at depth 18 on the current outline), and none in the
lane.

.. list-table::
   :header-rows: 1

   * - Check
     - ``tch_lane``
     - ``tch_top``
   * - Flow after finish, setup / hold (ns)
     - +0.308 / +0.097
     - +0.249 / +0.085
   * - Sign-off ``slack`` (``--only slack,electrical``), setup / hold (ns)
     - +0.411 / +0.044
     - +0.243 / +0.095
   * - Router violations after finish
     - 0
     - 0 (60 after the route stage, cleared by the ECO stage)
   * - Utilization
     - 61.9%
     - 62.4%

What failed or was not checked
------------------------------

- The global route still overflows in channel 2/3 (540 tracks) and in the port band, so the
  plan's aim of no overflow at global route is met in the strips and channel 0/1 only.
- The top's router converges slowly over lane 1's Metal5. Of the three routed layouts on the
  new outline, two closed in the route stage and one left 60 violations for the ECO stage.
- The lane's ``--only power,ir`` run does not count as its own run at the top, so the top's run
  read the lane's 53.53 mW from a local configuration. That file includes the top's
  configuration and adds ``power.macro_mw`` for ``tch_lane``, and it is not committed.
- The lane's spots under the fail log (0.0549% on VSS) and the top's channel spots (0.0475%)
  leave little margin under 0.06%.
- No whole sign-off was run, so DRC, LVS, antennas, equivalence and flat timing are unchecked
  on these layouts. Both levels passed sign-off's ``slack`` and ``electrical`` checks, and
  ``make check-floorplan`` and ``make check-taps`` passed. The tries ran the stages one by one.
  ``make flow`` at commit f787e00 then rebuilt both levels from the floorplan, and both
  finished DEFs came out byte for byte as measured here.
- The specification's Floorplan section and its figures still give the outline of Release 1.4.
