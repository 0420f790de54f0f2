Drop hot spots of the top's channels
====================================

Release 1.5 left two static drop hot spots in the top's channel 0/1, at 850 to 880 um across
and 910 to 920 um up, 0.096% of the supply above their ring on ``VDD`` and 0.071% on ``VSS``,
where the target is 0.06%. The lane's two spots below the fail log are part of the lane's own
work and were not attempted here. The top now limits the buffer and delay cells of every channel
and edge strip window, spreads them after each repair that can add them, and checks the limit
on the finished layout. The limit and its derivation are in the specification (Power grid).

Every layout below was built with ``FLOW_THREADS=4 taskset -c 11-13 make
build/tch_top/finish.odb`` on the lane of Release 1.5, from the floorplan on. Drop was measured
with ``signoff run signoff/tch_top.toml --only power,ir --out build/signoff/tch_top``, with the
lane's own whole run of Release 1.5 in ``build/signoff/tch_lane``, and mapped with
``scripts/ir_map.py --spots 60``. The same command on the Release 1.5 layout (``--out
build/so_ir15``) gave exactly the release figures (worst 0.4117% and 0.4657%, spots 0.0964% and
0.0708%), so the figures of both layouts compare directly. Timing is ``signoff run
signoff/tch_top.toml --only slack,electrical --out build/so_quick``.

Cause
-----

The map of Release 1.5 names two repair buffers at the spot:

.. code-block:: text

    worst_%  x1.25_% around_%  excess  cells           extent_um  region   worst at
     0.4029   0.5036   0.3065  0.0964     20   850-880    910-920   rest     rebuffer2318 0.4029% (872.1, 915.0)  VDD
     0.4657   0.5821   0.3949  0.0708     38   840-880    910-920   rest     rebuffer2271 0.4657% (872.0, 910.7)  VSS

Seven ``sg13g2_buf_2`` cells stand in the three rows at 907.20, 910.98 and 914.76 um:
``rebuffer2270``, ``2271``, ``2318``, ``2325``, ``2326``, ``2423`` and ``2451``. Each sits behind a
``vec_in`` port buffer on the west edge and drives the D pin of a first-stage flop of the vector
pipeline, about 830 um east in the column. All seven are in the place stage's DEF, so the place
stage's setup repair added them, and later stages only legalized them. The ECO added none of
them (``eco_changes.txt`` has no entry between 900 and 930 um in the channel). On the power
virus they draw 25.3 to 31.3 uW each, the highest of any cell in the channels, and the three
rows drew 187 uW against 16 to 45 uW in each row around them:

.. code-block:: text

    row y_um  cells  buffer um2  uW
      914.76      2        18.1   55.5   rebuffer2318 rebuffer2326
      910.98      4        36.3  100.2   rebuffer2270 rebuffer2325 rebuffer2423 rebuffer2451
      907.20      1         9.1   31.3   rebuffer2271

Nothing in the flow kept repair buffers apart in the channels, so where they land changes from
run to run, as the outline's own layouts showed at 0.048%.

Rule and check
--------------

``flow/tch_top/spread.tcl`` holds the buffer and delay cells of each channel and strip to 40 um2
in any three rows across the span, with delay cells at 0.4 of their area, and moves the cells of
a crowded window to the nearest rows with room. The place, clock tree, recovery and route stages
run it after their repairs. The ECO's repairs on extracted wires run after the level's own ECO
file, so ``flow/tch_top/eco.tcl`` runs the same spreading ahead of every legalization of the
ECO through an execution trace on ``detailed_placement``.

``scripts/channel_buffers.py`` reads a finished DEF and fails each window over 45 um2
(``make channel-buffers``, also part of ``make physchk`` and ``make signoff``;
``CHANNEL_DEF=<DEF>`` takes another layout). Its case
``tests/cases/check_channel_buffers_cluster.def`` holds the seven repeaters of Release 1.5 in
three rows of channel 0/1, and ``make physchk-cases`` passes only if the check fails on it:

.. code-block:: text

   PASS channel_buffers: fails with 'FAIL channel 0/1 at y 60.48 to 79.38 um: 63.5 um2 in 3 rows'

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Router
     - Check on the finished layout
   * - 1
     - Spreading to 40 um2 at full area; in the ECO only the cells that it adds may move
     - 965 violations after the route stage, 931 of them on Metal5 over lane 1 between 100 and
       400 um; the ECO's reroute left 26, and its extraction stopped on 38 faults
     - no finished layout
   * - 2
     - Delay cells at 0.4 of their area; in the ECO every counted cell may move
     - 0 after the route stage and after the ECO
     - FAIL channel 0/1 at 41.58 um, 45.4 um2
   * - 3
     - A cell moves only to a row whose span is at most three quarters full
     - 0 after the route stage and after the ECO
     - PASS in all four spans, worst window 38.8 um2

In attempt 1 the route stage moved 157 cells after its hold repair had added 394 hold cells, and
channel 0/1's repair cells, which stood between 150 and 1,000 um in Release 1.5, spread from 0
to 1,150 um. Their wires then crossed lane 1 on Metal5 low down, where the router did not close.
Counting delay cells at 0.4 of their area follows their current (Specification, Power grid),
and the route stage of attempt 2 moved 3 cells. In attempt 2 the ECO's own capacitance repair put five
``max_cap`` repeaters at 45 to 49 um, in rows that hold 8 to 18 antenna diodes each. The
spreading moved one of them and left 38.8 um2, but the finished layout read 45.4 um2 there, so
legalization had put it back. Attempt 3 gives each move a row with room, and the same
spreading on the ECO database of attempt 2 then held after legalization.

The spreading moved 128 cells at placement, 119 after the clock trees, 10 at recovery, 3 at the
route stage and 2 in the ECO (attempt 3's logs).

Hot spots
---------

Excess over the ring in % of the supply at 1 x the power-virus power. A dash means that no
finished layout was measured. The lane's figures are those of its Release 1.5 run, since the lane
was not rebuilt.

.. list-table::
   :header-rows: 1

   * - Spot
     - Rail
     - Release 1.5
     - Attempt 1
     - Attempt 2
     - Attempt 3
     - What limits it
   * - Top channel 0/1, x 850 to 880 um, y 910 to 920 um
     - ``VDD``
     - 0.096
     - \-
     - no spot
     - 0.043
     - the ``vec_in`` repeaters of channel 0/1, now at most 45 um2 in three rows
   * - Top channel 0/1, x 840 to 880 um, y 910 to 920 um
     - ``VSS``
     - 0.071
     - \-
     - no spot
     - 0.012
     - the same repeaters
   * - Lane below the fail log, x 170 to 470 um, y 530 to 550 um
     - ``VDD``
     - 0.065
     - \-
     - \-
     - \-
     - one full row under the fail log's keep-out; not attempted here
   * - Lane below the fail log, x 130 to 460 um, y 530 to 550 um
     - ``VSS``
     - 0.063
     - \-
     - \-
     - \-
     - the same row; not attempted here

The two spots of attempt 3 are no longer above the 99th percentile, so the map does not list
them. Their figures were taken over the same box and the median of the cells within 40 um
around it, from the same voltage files. That method gives 0.0964% and 0.0702% on Release 1.5.

Regions over 0.06% above their ring: in Release 1.5 the four spots above, and no other in
either level. In attempt 3 none in the top, and the lane's two, which are unchanged. The top's
worst spots are now in the port band under lane 1, 0.046% on ``VDD`` (970 to 1,410 um, at
``input405``) and 0.037% on ``VSS`` (1,130 to 1,280 um, at ``input406``). Channel 0/1's worst is
0.028% on ``VSS`` at 880 to 890 um.

The maps are ``runs/hot_spots_top_VDD_1_5.png``, ``runs/hot_spots_top_VSS_1_5.png``,
``runs/hot_spots_top_VDD_1_6.png`` and ``runs/hot_spots_top_VSS_1_6.png``.

Rule on both layouts
--------------------

``scripts/channel_buffers.py`` on the finished DEF of the Release 1.5 release run and on attempt 3. Every span of the release
layout fails, as its flow had no such rule. Its worst windows are the port buffers of the west
and east edge pins and the repeaters of the two channels.

.. list-table::
   :header-rows: 1

   * - Span
     - Release 1.5, worst window (um2)
     - Release 1.5, windows over
     - Attempt 3, worst window (um2)
     - Attempt 3, windows over
   * - West strip
     - 65.7
     - 36
     - 38.8
     - 0
   * - Channel 0/1
     - 63.5 (the hot spot)
     - 7
     - 36.3
     - 0
   * - Channel 2/3
     - 63.5
     - 9
     - 36.3
     - 0
   * - East strip
     - 117.9
     - 35
     - 38.8
     - 0

Timing, router and congestion
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Attempt 3
   * - Sign-off setup, worst (func and mbist, slow)
     - +0.405 ns
     - +0.021 ns (``u_reg_port.reg_rdata[17]``)
   * - Sign-off hold, worst
     - +0.100 ns
     - +0.079 ns (``pe_rx1_data[1]`` into lane 1, shift, fast)
   * - Sign-off electrical
     - pass
     - pass (28 of 28)
   * - Flow after finish, setup / hold
     - +0.395 / +0.100 ns
     - +0.251 / +0.099 ns
   * - Router violations at finish
     - 0
     - 0
   * - Top worst drop, ``VDD`` / ``VSS``
     - 0.412% / 0.466%
     - 0.425% / 0.442% (47% and 49% of 0.9%)
   * - Worst SRAM pin (``scripts/ir_sram.py``)
     - 0.422%
     - 0.422%
   * - Utilization (``scripts/utilization.py``)
     - 61.3%
     - 60.9%
   * - Route-stage congestion report, entries
     - 1,590
     - 1,647
   * - Channel 0/1, gcell edges / tracks over
     - 47 / 126
     - 59 / 137
   * - Channel 2/3, gcell edges / tracks over
     - 308 / 845
     - 272 / 734
   * - West strip, gcell edges / tracks over
     - 3 / 12
     - 3 / 12
   * - East strip, gcell edges / tracks over
     - 14 / 28
     - 47 / 87

The congestion figures are ``scripts/channel_tracks.py --congestion`` on each route stage's
report over the lanes' height. The worst setup path is the register port's read data through
the ``nand3_1`` that drives 136 fF at 1.85 ns of slew, the path that failed in a candidate of
Release 1.5 (runs record "Release 1.5", Candidate runs). No cell of it is a channel cell. The
flow has rebuilt identical layouts before (runs record "Outline at FIFO_DEPTH 18: channels,
straps and drop hot spots"), so the change most likely moved it, through the repairs that
follow the first spreading. Attempt 2 read the same path at +0.015 ns.

What failed or was not checked
------------------------------

- Timing holds, but setup margin fell from 0.405 ns to 0.021 ns on the register port's read data,
  and hold from 0.100 ns to 0.079 ns.
- Utilization is 60.9%, below the target of 62% +- 1. The top placed 34,827 cells of 650,488 um2
  against 654,374 um2 in Release 1.5.
- Congestion at the route stage is worse in channel 0/1 (12 more gcell edges, 11 more tracks)
  and in the east strip (33 more edges, 59 more tracks), and better in channel 2/3.
- Area is a proxy for current. The window at 0.4 per um2 of delay cell holds the repeaters of
  channel 0/1, but a strip's port buffers on a busier port could draw more per um2 than the
  derivation assumes.
- The layout of attempt 3 was built before two comments were added to ``spread.tcl``, which
  changes its stamp, and a rebuild runs every top stage again.
- No whole sign-off ran on attempt 3: DRC, LVS, antennas, equivalence, flat timing and the
  netlist simulations are unchecked, and the top's views were not written again.
- The lane's spots below the fail log are untouched and stay over 0.06%.
