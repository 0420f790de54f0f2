Release 1.6
===========

Release 1.6 is a layout derivative of Release 1.5. ``FIFO_DEPTH`` stays 18, the die, the
outline, the lanes' layout and every pin stay where they were, and the top is laid out again:
without the antenna diodes at every lane pin, with the spacing rule on the roots of its clock
trees and on every lane clock net, with a driver of its own at each far lane's ``clk_core``
pin, with shift hold repaired as the ECO's last timing step, with a limit on the buffers of
each channel window, with the via stacks of its grid three cuts across, and with the ECO moving
stranded buffers back to their pins. The plan of the change is the runs record "Plan of Release
1.6", and its review is in the design review (Release 1.6 review). The causes and the tries
behind the first steps are in the runs records "Top routing congestion, Release 1.6", "Lane
clocks and shift hold", "Drop hot spots of the top's channels" and "Lane routing congestion and
the drop hot spot under the fail log"; the last two steps are recorded here. Release 1.5 stays
buildable from its commit.

``git diff e75300f dcf9071`` (Release 1.5's release commit against this release's) is empty for
``rtl/``, ``tb/`` and ``signoff/``. It is not empty for ``tests/``, which gains five files in
``tests/cases/``, the failing cases of the new checks: ``check_channel_buffers_cluster.def``,
``check_lane_arrivals_far.tsv``, ``congestion_unparsed.rpt``, ``dropped_rules_lane_clock.log``
and ``dropped_rules_nets.tsv``. No test input was changed or removed.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` of commit dcf9071 on an empty ``build/`` at eight layout
threads (22:16 to 23:08 UTC, 52 minutes) laid out both levels from synthesis, checked the supply sources
against the top's floorplan first, and ran both sign-off runs and every project check. ``make
equiv-final``, ``make views`` (two threads), ``make spare-list``, ``make spare-map``, ``make
ir-map``, ``make port-band``, ``make channel-tracks`` and ``make power-table POWER_BEFORE=<a
build of Release 1.5>`` followed on the same build. The build of Release 1.5 for the power table
was made again from commit e75300f at eight layout threads; its lane's layout, Liberty views and
GDS are identical to this release's.

.. code-block:: text

   PASS check_taps: 10 sources on the floorplan's taps
   SIGNOFF PASS tch_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tch_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS flat timing: 0 misses
   PASS skew build/physchk/flat/func_slow.arrivals.tsv: 0.458 ns (at most 0.7 ns)
   FAIL lane arrivals build/physchk/flat/func_slow.rx_arrivals.tsv: 0.030 ns between lane means, limit 0.030 ns
   PASS utilization: 61.9% (target 62% +- 1)
   PASS utilization: 62.5% (target 62% +- 1)
   PASS ir_sram: worst u_lane3/u_fail_log.u_sram.u_macro/VSS! at 0.418% (0.523% at 1.25 times the power)
   signoff: lane-arrivals failed
   EQUIV_RC=0
   views: 26 files in build/views

Both levels passed sign-off, with both power goals. Of the project checks in ``make signoff``,
one failed, so the command ended with an error: ``make lane-arrivals``, whose ``rx_clk`` lane
means spread 0.03006 ns against 0.030 ns (Lane clocks below). Every other check passed with its
failing case: flat timing, skew, utilization, spares, channels, channel buffers, drop at the SRAM
pins, metal area at the lanes' edges, the floorplan check, the taps, scan shift through 20
chains, the four-state reset, memory BIST on the final netlists with the stuck-bit cases and the
March read check, the cases of ``make physchk-cases`` and the comparison of the gated RTL with
Release 1.2's ungated RTL at depth 18, whose case differed as it must. Both routed netlists are
equivalent to the RTL (``make equiv-final``), and ``make views`` wrote 26 files.

The top's ``drc`` row was tried again: sign-off 1.6d still checks ``tch_lane`` as a black box in
the top's GDS ("black boxes, not checked inside: tch_lane") and notes that nothing fails under
the row, which stays while its fault does.

A local ``.ci/run`` on a clean clone of commit dcf9071, with an empty ``HOME`` and seven cores
beside the release run, passed 14 of 14 steps in 21 minutes (22:16 to 22:37 UTC).

Runs before the release run
---------------------------

Two whole runs came before the release run, each from an empty build.

The run of commit 06bd2df was stopped during the top's sign-off, after the top's ``antenna``
check had failed, and a local CI run of the same commit failed two steps:

.. list-table::
   :header-rows: 1

   * - Check that failed
     - Cause
     - Change
   * - Sign-off ``antenna`` on the top: ``u_lane1/fifo_ptr[2]`` at a ratio of 270 against 200
       on a top Metal3 wire
     - The lane's abstract gave each input's gate area on the layer of the lane's own wire to
       the gate alone (``ANTENNAGATEAREA ... LAYER Metal4``), so the layout's antenna check and
       repair judged a top wire on Metal3 into that pin without a gate. Sign-off counts the gate
       on every layer.
     - Commit 622eeb6: the abstract gives the gate area without a layer. The lane's LEF changes
       in its 362 gate areas alone.
   * - ``make check-floorplan`` in CI: the top at 60.6% of its free rows
     - The 1,779 lane pin diodes of Release 1.5 are gone, and the top's cells are 1.30 times
       the scan netlist's at the growth factor of 1.36.
     - Listed in ``tb/pending`` for the next run (commit 07a6cf3); cleared by the release's layout
       (Utilization below).
   * - ``make ci-gate`` in CI: the top's hold in the ECO's report at -0.048 ns on
       ``vec_credit[2]``
     - The report read the global routes' estimate. On the extracted wires the same output
       read -0.049 ns against the margin of 0.25 ns that the layout's own constraints ask of the
       vector outputs, while the functional hold repair after the shift step, on the global
       routes' estimate, had found no end short of hold. Sign-off, which keeps no margin, read
       the top's hold at +0.101 ns.
     - Commit 1a10862: after its detailed route the ECO extracts the wires, repairs hold at any
       end that misses on them and routes the touched nets again, and its report reads the
       extracted wires. The lane's layout did not change.

The run of commit 07a6cf3 (20:55 to 21:47 UTC) passed sign-off at both levels (lane 29 checks,
top 30, both power goals) and every project check but two: ``make lane-arrivals`` (``rx_clk``
0.041 ns between the lane means) and ``make utilization`` (the top at 60.6%). ``make
equiv-final`` and ``make views`` passed on its build, and a local CI run of the commit passed 14
of 14 steps in 20 minutes. Its route-stage report listed 600 congested edges, 555 of them
upright in the command column. Its figures stand beside the release's below as "07a6cf3".
Commit dcf9071 then made the two changes of the next section.

The grid's via stacks and the stranded buffers
----------------------------------------------

In the column the router's upright capacity was 13 tracks on a gcell that holds a TopMetal1
strap's via stacks against 22 on a clear one, because each stack from the rails to the 2.6 um
strap took six cuts across, and its 2.6 um pads on Metal2 to Metal5 closed six of the 15 Metal2
and Metal4 tracks of the gcell. The straps stand every 10 um, so every second gcell of the
column held one. A stack feeds about 150 um2 of rows, some 7 uA, so its cuts carry no current
that needs six. The top's grid now takes three cuts (``top_strap_cuts``; ``-max_columns`` of the
grid's rail connection), and the channels' straps, which copy the grid's stacks, take the same.
Two cuts were tried first and left Metal3 pads of 0.70 x 0.20 um, under the minimum area of
0.144 um2, at 3,599 places.

With three cuts the route stage's report fell from 600 to 75 edges, but the ECO's repair on
extracted wires strung about 60 buffers on the core reset's fanout back and forth over 600 um of
the column, and the layout's own recovery slack read -4.23 ns. The chain grew from one buffer
that legalization at the route stage had left 200 um below its driver and its eight loads
(``rebuffer6222``, at y 820 um under loads at y 1,020 to 1,036 um): the ECO's repairs strung
repeaters along both of its long wires. 113 buffers of the 07a6cf3 layout's route stage and 116
of this one's stood over 50 um outside the box of the pins on their nets. The ECO now moves each
such buffer, inverter or delay cell that it may move back to the centre of that box before its
first repair (``stranded_reach`` of 50 um), and the next legalization places it at the nearest
free site; 114 moved in the release layout. The recovery path then met, and the ECO's own timing
read +0.149 ns of setup and +0.053 ns of hold on the extracted wires.

The placement and the clock tree differ from the 07a6cf3 layout's, since the grid's pads changed.
The tree stage's hold repair added 2,661 hold buffers against 1,449, and the top ends with
3,145 hold buffers against 1,857 (Power below): the top's clock reaches its own registers
0.06 ns later against the lanes at slow (3.192 to 3.524 ns against 3.134 to 3.411 ns), so more
paths from the lanes into the top needed hold. This was not traced further.

Routing (F1, E2)
----------------

Congested gcell edges of the top's route-stage report (``build/tch_top/route_congestion.rpt``,
the incremental global route after repair), by region (``scripts/congestion_table.py``,
horizontal / vertical):

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.5
     - 07a6cf3
     - Release 1.6
   * - Port band (below 60 um)
     - 406 / 301
     - 0 / 0
     - 0 / 0
   * - Channel 0/1
     - 0 / 25
     - 0 / 0
     - 0 / 0
   * - Command column
     - 22 / 539
     - 5 / 555
     - 0 / 37
   * - Channel 2/3
     - 0 / 285
     - 0 / 8
     - 0 / 0
   * - East strip
     - 0 / 10
     - 0 / 2
     - 0 / 0
   * - Over the lanes
     - 2 / 0 (lane 2)
     - 30 / 0 (lane 2)
     - 36 / 0 (lane 2), 0 / 2 (lane 3)
   * - Total
     - 1,590
     - 600
     - 75
   * - Spacing rules given up, route stage / ECO
     - 516 of 1,027 / not counted
     - 0 of 24 / 0 of 24
     - 0 of 28 / 0 of 28
   * - The router's "finished with congestion" (``GRT-0115``), route stage / ECO
     - at both
     - none / once
     - none / once
   * - Lane's route-stage report
     - 425 edges, no rule given up
     - 425 edges
     - 425 edges (the lane's layout is Release 1.5's)

The target of no congested edge is not met, but the port band, the channels and the strips are
clear, and the command column keeps 37 upright edges. The 36 level edges over lane 2 are Metal5
rows, where the lane's abstract closes half of the tracks; the route stage's detailed route
leaves 59 Metal5 shorts there, which the ECO closes (no router violation at the end of the ECO
or at finish). No rule is given up at either stage, the four lane clock nets and the far lanes'
``clk_core`` nets among them. The map of the congested gcells over the recovered placement is
``runs/tch_top_congestion_release_1_6.png``.

``make port-band`` counts the cells below 60 um of the finished top:

.. list-table::
   :header-rows: 1

   * - Place
     - Class
     - Release 1.5
     - Release 1.6
   * - Under the lanes (y below 18.9 um)
     - port buffers, spares, hold buffers
     - 724, 64, 0
     - 724, 64, 21
   * - Band ends in the channels and column
     - port buffers, hold buffers
     - 161, 18
     - 161, 26
   * - Above the rows (y 18.9 to 60 um)
     - lane antenna diodes
     - 640
     - 0
   * -
     - hold buffers, scan flops, other cells
     - 159, 63, 66
     - 220, 58, 146

The figures of Release 1.5 are those of the runs record "Top routing congestion, Release 1.6".
The track use of the routed channels (``make channel-tracks``) is at most 103% of the free
Metal4 tracks of channel 2/3 across a level line at 519 to 619 um, and 100% in channel 0/1.

Utilization
-----------

The top's cells fill 62.5% of its free rows (``make utilization``: 667,717 um2 of 1,067,953
um2), within the target of 61% to 63%, and the lane stays at 61.9%. The 07a6cf3 layout, on the
same outline, filled 60.6% (647,008 um2); the difference is mostly the hold buffers of the
section above. Columns narrower than the growth factor of 1.36 had been laid out on the flow of
07a6cf3 for its utilization, and were not kept:

.. list-table::
   :header-rows: 1

   * - Growth factor
     - Column width
     - Route-stage report
     - Route stage's detailed route
     - ECO
   * - 1.36 (07a6cf3)
     - 703.68 um
     - 600 edges
     - 77 Metal5 shorts, closed by the ECO
     - clean
   * - 1.35
     - 698.88 um
     - 811 edges
     - 121 violations (100 Metal5 shorts)
     - 94 left after four rounds; extraction stopped on 111 nets touching others
   * - 1.33
     - 688.80 um
     - 3,466 edges (column 2,828 vertical)
     - not kept
     - extraction stopped on nets touching others

Lane clocks (F2, E3)
--------------------

Mean arrival over each lane's clock pins in flat timing (``make lane-arrivals``, ``func``), in ns:

.. list-table::
   :header-rows: 1

   * - Lane
     - ``clk_core`` slow, 07a6cf3
     - ``clk_core`` slow, 1.6
     - ``rx_clk`` slow, 07a6cf3
     - ``rx_clk`` slow, 1.6
     - ``clk_core`` / ``rx_clk`` fast, 1.6
   * - 0
     - 3.092
     - 3.161
     - 3.084
     - 3.162
     - 1.314 / 1.310
   * - 1
     - 3.108
     - 3.166
     - 3.058
     - 3.136
     - 1.301 / 1.287
   * - 2
     - 3.109
     - 3.168
     - 3.070
     - 3.132
     - 1.303 / 1.286
   * - 3
     - 3.086
     - 3.176
     - 3.100
     - 3.158
     - 1.320 / 1.309
   * - Spread
     - 0.022
     - 0.015
     - 0.041
     - 0.030
     - 0.019 / 0.024

In Release 1.5 lanes 0 and 3 took ``clk_core`` about 0.08 ns after lanes 1 and 2. ``clk_core`` now
meets the target of 0.03 ns; ``rx_clk`` spreads 0.03006 ns, which fails the check by less than a
picosecond, with the far lanes later on their shared nets. A far lane's ``rx_clk`` fed one level
higher came 0.13 ns early, and later drivers put hold buffers on most of its south inputs in shift
(runs record "Lane clocks and shift hold"), so it stays shared.

The lane clock nets, lengths from the finished DEF and R and C from sign-off's extraction at the
slow corner (C with the 1.12 scale of that corner; ``scripts/lane_clock_nets.py``):

.. list-table::
   :header-rows: 1

   * - Lane and clock
     - Net
     - Length (um)
     - R (ohm)
     - C (pF)
   * - 0, ``clk_core``
     - ``lane_clock_0_clk_core_net``
     - 859.6
     - 498.6
     - 0.0739
   * - 1, ``clk_core``
     - ``lane_bus_west_1_net``
     - 2.5
     - 41.4
     - 0.0003
   * - 2, ``clk_core``
     - ``lane_bus_east_1_net``
     - 2.5
     - 41.4
     - 0.0003
   * - 3, ``clk_core``
     - ``lane_clock_3_clk_core_net``
     - 863.0
     - 500.2
     - 0.1002
   * - 0 and 1, ``rx_clk``
     - ``lane_bus_west_0_net``
     - 848.7
     - 514.3
     - 0.0729
   * - 2 and 3, ``rx_clk``
     - ``lane_bus_east_0_net``
     - 848.2
     - 514.1
     - 0.0728

In Release 1.5 the shared ``clk_core`` nets read 0.131 pF and 1,000 ohm (west) and 0.128 pF and
874 ohm (east) over 1,020 and 960 um in the same extraction of the rebuilt Release 1.5, and the
``rx_clk`` nets 0.135 pF and 641 ohm over 904 um and 0.078 pF and 570 ohm over 874 um. The
insertion delays that each level's sign-off reports (mean arrival at its own registers from its
clock port, slow / typ / fast, ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - ``tch_top``, 1.5
     - ``tch_top``, 1.6
     - ``tch_lane`` (both)
   * - ``clk_core``
     - 3.236 / 2.010 / 1.309
     - 3.122 / 1.962 / 1.304
     - 1.623 / 1.002 / 0.653
   * - ``rx_clk``
     - 3.027 / 1.914 / 1.281
     - 3.055 / 1.910 / 1.272
     - 1.646 / 1.017 / 0.665
   * - ``scan_clk`` (``shift``)
     - 3.745 / 2.352 / 1.577
     - 3.568 / 2.230 / 1.492
     - 1.635 / 1.010 / 0.659

The scan clock lead comes from the lane view: the lane's ``clk_core`` tree up to 1.642 ns less
its ``rx_clk`` tree from 1.421 ns, 0.222 ns at slow. The balance stopped after five
``sg13g2_buf_2`` at +0.222 ns (``build/tch_top/cts.log``)::

   scan balance: lead 0.222 ns, lane clk_core tree up to 1.642 ns, rx_clk tree from 1.421 ns
   scan balance: rx_clk pins -0.276 ns after clk_core pins
   scan balance: 5 buffers, rx_clk pins +0.222 ns after clk_core pins

Skew through the hierarchy (``make skew``) is 0.458 ns at slow and 0.215 ns at fast, against
0.302 and 0.150 ns in Release 1.5, 0.419 and 0.173 ns in the 07a6cf3 layout, and the aim of 0.40 ns
(limit 0.7 ns). At slow the top's registers span 3.192 to 3.524 ns and the lanes 3.066 to 3.293 ns:
the near lanes' clock nets are now a few microns long, so the lanes take ``clk_core`` earlier
against the top's latest registers, behind the request log's March state gate
(``u_addr_map.g_map[1].u_march.captured[8]`` at 3.524 ns). A longer lane clock delay cell would move the lanes
into the top's range, but the scan balance adds it to ``rx_clk`` in shift, where the south inputs
into the lanes lose it in hold; it was not tried in the release layout.

Hold by mode (F3, E1)
---------------------

Flat timing (``make flat-timing``, both levels' finished netlists with sign-off's parasitics),
worst slack in ns, Release 1.5 / Release 1.6:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Worst hold path, 1.6
   * - ``func``, ``mbist`` slow
     - +0.319 / +0.164
     - +0.254 / +0.256
     - inside a lane's drive unit
   * - ``func``, ``mbist`` fast
     - +2.441 / +2.486
     - +0.073 / +0.073
     - a lane's BIST into its fail log
   * - ``shift`` slow
     - +17.374 / +17.371
     - +0.169 / +0.256
     - inside a lane's drive unit
   * - ``shift`` fast
     - +18.749 / +18.812
     - +0.002 / +0.074
     - a lane's BIST into its fail log

No endpoint fails in any mode or corner, and hold is at least +0.03 ns everywhere. The worst
setup path at slow runs from the top's FIFO master into the command capture (+0.164 ns; 1.5: inside
a lane's drive unit, +0.319 ns; 07a6cf3: the map read-back, +0.213 ns). The south inputs into
the lanes (``scripts/south_hold.py``) are at least +0.184 ns in ``shift`` at fast
(``pe_rx0_data[9]``), against +0.002 ns at ``pe_rx1_data[1]`` in Release 1.5, and no port of the
576 lies under 0.03 ns in any session.

The ECO's shift step added 28 hold cells, all in the port band's corners at the ends of the band,
and none in the band under the lanes, the channels, the column or the strips
(``build/tch_top/eco_shift.rpt``). Sign-off's hold is +0.089 ns for the lane and +0.102 ns for
the top in every mode (1.5: +0.089 and +0.100).

Drop hot spots (F4, E4)
-----------------------

Worst drop and hot spots at 1 x the power-virus power (``make ir-map``; a spot is a group of
10 um bins above the level's 99th percentile, and its excess is its worst drop over the median
of a 40 um ring):

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Worst drop, 1.5 / 07a6cf3 / 1.6
     - Worst excess, 1.5 / 07a6cf3 / 1.6
     - Where, 1.6
     - Attempts
   * - Top ``VDD``
     - 0.412% / 0.373% / 0.403%
     - 0.096% / 0.030% / 0.051%
     - ``rebuffer8060`` at 2,290 to 2,390 um across, 610 to 620 um up, the column's east edge
     - 3 (runs record "Drop hot spots of the top's channels")
   * - Top ``VSS``
     - 0.466% / 0.422% / 0.457%
     - 0.071% / 0.029% / 0.060%
     - ``load_slew8456`` at 2,310 to 2,390 um across, 440 to 450 um up, the vector pipeline's
       last stage at the column's east edge (0.0603%)
     - as ``VDD``, and none on this spot
   * - Lane ``VDD``
     - 0.084% / 0.084% / 0.084%
     - 0.065% / 0.065% / 0.065%
     - below the fail log, 170 to 470 um across, 530 to 550 um up
     - 4 (runs records "Lane routing congestion and the drop hot spot under the fail log" and
       "Release 1.5"), none taken
   * - Lane ``VSS``
     - 0.082% / 0.082% / 0.082%
     - 0.063% / 0.063% / 0.063%
     - the same row, 130 to 460 um across
     - as ``VDD``

The top's two spots in channel 0/1 are gone. With the grid's stacks at three cuts the top's worst
drop rose by 0.03 points, and one new spot, in the last stage of the vector pipeline at the
column's east edge, stands 0.0603% over its ring on ``VSS``, 0.0003 points over the target. No
attempt was made on it. The channel buffer rule (at most 45 um2 of buffer and delay cells in any
three rows of a channel or strip) holds on the release layout, worst window 39.6 um2 in the east
strip, and on the 07a6cf3 layout, worst 38.8 um2. The lane's two spots stay. Padding the band
below the fail log left placement 2,938 sites short (Release 1.5), and the three attempts of the
lane's record, the fail log turned, with its band rows padded and with more routed hold margin,
took the lane's worst spots to 0.047% at most, but each raised the top's congestion to about 1.7
times that of Release 1.5, so none was taken. The lane's layout is that of Release 1.5.

The levels' drop stays far inside the limits: with the levels added, 0.487% on ``VDD`` and
0.539% on ``VSS`` at 1 x against 1.6%, the top at most 0.457% against its share of 0.9%, and
0.418% at the worst SRAM pin (0.523% at 1.25 x) against 1.2% (1.5% at 1.25 x), ``VSS!`` of the
fail log's SRAM in ``u_lane3``, as in Release 1.5. The maps are
``runs/ir_tch_lane_VDD.png``, ``runs/ir_tch_lane_VSS.png``, ``runs/ir_tch_top_VDD.png`` and
``runs/ir_tch_top_VSS.png``.

Power
-----

``make power-table`` against the rebuilt Release 1.5:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Goal
   * - ``tch_lane``
     - 53.40 mW
     - 53.40 mW
     - at most 60.0 mW
   * - ``tch_top``, the die with its four lanes
     - 281.8 mW
     - 278.3 mW
     - at most 318.0 mW
   * - ``tch_top``, its own cells
     - 68.18 mW
     - 64.69 mW
     - -

.. code-block:: text

   tch_top                      cells (1.5)  mW (1.5)  cells (1.6)  mW (1.6)  change mW
   flops                        5607         25.67     5607         25.15     -0.52
   SRAMs                        3            8.79      3            8.79      -0.00
   clock buffers                4323         7.28      4185         7.64      +0.36
   clock gates                  50           0.13      50           0.13      -0.01
   port buffers                 1467         6.94      1467         4.65      -2.29
   hold buffers                 2004         1.13      3145         1.39      +0.26
   repair buffers               5458         10.30     5432         9.44      -0.85
   reset and scan-enable trees  810          0.00      810          0.00      +0.00
   spares                       642          0.35      642          0.35      +0.00
   other logic                  13026        7.59      13018        7.15      -0.44
   fill, taps, ties and diodes  38673        0.00      35200        0.00      +0.00
   total                        72063        68.18     69559        64.69     -3.49

The lane's table is unchanged in every row. The top's port buffers no longer drive the diodes
at the lane pins. The 07a6cf3 layout drew 278.0 mW, 64.40 mW of them in the top's own cells.

Cells and spares
----------------

The top places 34,680 cells (35,372 in 1.5, 33,397 in the 07a6cf3 layout) and the four lanes
22,722 each, 125,568 in all and 123,126 without the 2,442 spares, against the requirements'
124,000. The top keeps 37 spare groups of 642 cells, and no cell lies over 500 um from a group
(farthest 429.0 um); the lists are ``runs/spares_tch_lane.tsv`` and ``runs/spares_tch_top.tsv``.

What was not run or not met
---------------------------

- The top's route-stage report keeps 75 congested edges against the target of none: 37 upright
  in the command column, 36 level ones on Metal5 over lane 2 and 2 over lane 3 (Routing).
- The lanes' ``rx_clk`` means spread 0.03006 ns at slow against 0.03 ns, so ``make
  lane-arrivals`` fails and ``make signoff`` ended with an error; the skew through the
  hierarchy is 0.458 ns at slow against the aim of 0.40 ns.
- One new drop hot spot of the top stands 0.0603% over its ring on ``VSS``, and the lane's two
  stay at 0.065% and 0.063%, against 0.06%.
- The hold buffers that the new placement and tree need, 3,145 against 1,857 in the 07a6cf3
  layout, were not traced to their paths.
- The lane's route-stage report keeps 425 congested edges.
- The top's ``drc`` row stays (``tool:``), and ``make lane-edge-area`` stands in.
- ``make gate-open`` and ``make fifo-depths`` fail as listed misses, as in Release 1.5.
- Glitch power is left out, as the activity comes from a simulation without cell delays.
