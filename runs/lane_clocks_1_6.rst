Lane clocks and shift hold
==========================

Each lane takes ``clk_core`` and ``rx_clk`` at its pin edge beside the command column. In
Release 1.5 one lane clock buffer at each side of the column drove both lanes of that side on
each clock, so the far lanes (0 and 3) sat about 825 um further down the same net than the near
lanes (1 and 2). In Release 1.6 the near lanes keep that buffer on a net of a few microns, and
each far lane clock pin gets a ``buf_16`` of its own beside it, fed from the tree net one level
above (``lane_clock_levels``). The skipped tree level makes up for the far lane's wire, so the
far lanes are made earlier and the near lanes' capture clocks do not move later. Every lane
clock net takes the spacing rule of the tree net that feeds it, or the flow's own
``lane_clock_spacing`` rule if that net has none. The lane clock delay cell is now a ``buf_2``,
and lane 0's ``clk_core`` takes a ``buf_8`` trim ahead of its driver. The scan clock lead is
taken from the lane view, and hold is repaired in shift as the ECO's last timing step.

"Before" is the Release 1.5 build, timed again here with sign-off's parasitics extracted anew
(the figures equal the release's). "After" is run 9, the layout of commit 9dd8719 made with
``FLOW_THREADS=4 make build/tch_top/finish.odb`` on Release 1.5's lane, then ``signoff run
signoff/tch_top.toml --only parasitics``, ``make flat-sessions`` and ``signoff run
signoff/tch_top.toml --only slack,electrical``. Run 8 is the layout of commit c0eb28e, one ECO
change earlier, and is given where it differs. Arrivals are late arrivals in ``func`` from flat
timing, and the lane means come from ``make lane-arrivals``.

The release keeps part of this. After the other layout changes of Release 1.6 were put
together on one build (runs record "Release 1.6"), the far lanes' ``rx_clk`` went back to the
shared net, which left lanes 0 and 3 within 0.041 ns of the near lanes instead of 0.13 ns early;
lane 3 took the same ``buf_8`` trim as lane 0 on ``clk_core``; and the ECO's repairs were made to
reroute on the route stage's capacities. The register port's setup miss below did not recur on
the integrated layout. The figures of this record are those of its own runs.

Lane clocks
-----------

.. list-table:: Mean clock arrival over each lane's registers and SRAMs, ns
   :header-rows: 1

   * - Lane
     - ``clk_core`` slow, before
     - after
     - ``clk_core`` fast, before
     - after
     - ``rx_clk`` slow, before
     - after
     - ``rx_clk`` fast, before
     - after
   * - 0
     - 3.446
     - 3.395
     - 1.419
     - 1.417
     - 3.175
     - 2.871
     - 1.331
     - 1.202
   * - 1
     - 3.367
     - 3.359
     - 1.349
     - 1.377
     - 3.112
     - 3.017
     - 1.273
     - 1.244
   * - 2
     - 3.363
     - 3.362
     - 1.346
     - 1.378
     - 3.078
     - 3.025
     - 1.274
     - 1.250
   * - 3
     - 3.443
     - 3.384
     - 1.417
     - 1.426
     - 3.107
     - 2.899
     - 1.300
     - 1.213
   * - Spread
     - 0.083
     - 0.036
     - 0.073
     - 0.050
     - 0.097
     - 0.154
     - 0.058
     - 0.047

The target of 0.03 ns at the slow corner is missed on both clocks. On ``clk_core`` the far lanes
lie 0.02 to 0.04 ns after the near ones, and on ``rx_clk`` 0.12 to 0.15 ns before them. Lane 0's
``rx_clk`` was trimmed 0.13 ns later in one run, and its south inputs then needed 475 hold
buffers in shift, which left the router with over 13,000 violations. That trim was taken out,
so ``rx_clk`` stays early in the far lanes, where it does not cost hold at the south inputs.

.. list-table:: Lane clock nets, from the routed DEF and sign-off's SPEF at the slow corner (C at its 1.12 scale)
   :header-rows: 1

   * - Lane and clock
     - Net, before
     - Length (um)
     - R (ohm)
     - C (pF)
     - Net, after
     - Length (um)
     - R (ohm)
     - C (pF)
   * - 0, ``clk_core``
     - ``lane_bus_west_1_net``
     - 1,019.9
     - 999.6
     - 0.1308
     - ``lane_clock_0_clk_core_net``
     - 979.7
     - 739.3
     - 0.1205
   * - 1, ``clk_core``
     - same net
     -
     -
     -
     - ``lane_bus_west_1_net``
     - 6.6
     - 43.2
     - 0.0009
   * - 2, ``clk_core``
     - ``lane_bus_east_1_net``
     - 960.3
     - 873.5
     - 0.1281
     - ``lane_bus_east_1_net``
     - 5.6
     - 42.8
     - 0.0011
   * - 3, ``clk_core``
     - same net
     -
     -
     -
     - ``lane_clock_3_clk_core_net``
     - 1,028.0
     - 1,162.5
     - 0.1531
   * - 0, ``rx_clk``
     - ``lane_bus_west_0_net``
     - 904.0
     - 641.0
     - 0.1345
     - ``lane_clock_0_rx_clk_net``
     - 901.0
     - 581.7
     - 0.0858
   * - 1, ``rx_clk``
     - same net
     -
     -
     -
     - ``lane_bus_west_0_net``
     - 5.5
     - 42.8
     - 0.0009
   * - 2, ``rx_clk``
     - ``lane_bus_east_0_net``
     - 874.3
     - 570.4
     - 0.0780
     - ``lane_bus_east_0_net``
     - 13.1
     - 46.1
     - 0.0021
   * - 3, ``rx_clk``
     - same net
     -
     -
     -
     - ``lane_clock_3_rx_clk_net``
     - 922.4
     - 667.2
     - 0.1350

The README's figures of 0.140 pF and 1,305 ohm against 0.070 pF and 504 ohm came from a candidate
run. ``scripts/lane_clock_nets.py`` gives the table from a DEF and a SPEF.

The insertion delay to a lane pin was read at the slow corner in a session of the finished top
with the lane views and sign-off's SPEF. The lane's own part is its mean arrival less its pin
arrival. The lane view gives 1.642 and 1.420 ns as the maximum and minimum ``clk_core`` tree path
at the slow corner and 0.717 and 0.620 ns at the fast one, and 1.629 and 1.421 ns (0.709 and
0.609 ns) on ``rx_clk``.

.. list-table:: Insertion delay at the slow corner, ns (pin slew in brackets)
   :header-rows: 1

   * - Lane
     - ``clk_core`` to pin, before
     - after
     - in the lane, before
     - after
     - ``rx_clk`` to pin, before
     - after
   * - 0
     - 1.677 (0.182)
     - 1.659 (0.112)
     - 1.769
     - 1.736
     - 1.402 (0.180)
     - 1.145 (0.085)
   * - 1
     - 1.621 (0.134)
     - 1.672 (0.031)
     - 1.746
     - 1.687
     - 1.354 (0.149)
     - 1.322 (0.037)
   * - 2
     - 1.618 (0.131)
     - 1.674 (0.031)
     - 1.745
     - 1.688
     - 1.340 (0.106)
     - 1.328 (0.038)
   * - 3
     - 1.676 (0.178)
     - 1.615 (0.182)
     - 1.767
     - 1.769
     - 1.362 (0.121)
     - 1.156 (0.118)

The near lanes' pins now see 0.031 ns of slew, and their own tree is 0.06 ns faster for it. The
far lanes' branch reaches the pin about as early as the near lanes' on ``clk_core`` once lane 0's
trim is in, but lane 3's net was routed at 1,163 ohm against lane 0's 739 ohm, and its pin's
slower slew sets its lane 0.08 ns later inside.

Run 9's ECO reran the top's ECO alone, and the router laid lane 0's nets anew, so its figures
differ from run 8's by up to 0.02 ns.

Skew through the hierarchy (``make skew``), in ns:

.. list-table::
   :header-rows: 1

   * - Level, slow corner
     - Before
     - After
   * - Top
     - 3.262 to 3.544
     - 3.343 to 3.625
   * - Lanes
     - 3.269 to 3.564
     - 3.265 to 3.513
   * - Skew, slow
     - 0.302
     - 0.360
   * - Skew, fast
     - 0.150
     - 0.131

Skew stays under the 0.40 ns target. The top's latest registers (behind the request log's
March state gate) moved 0.08 ns later, and the near lanes 0.06 ns earlier inside, so the delay
cell was raised from ``buf_8`` to ``buf_2``, about 0.02 ns more. A longer delay was not taken,
since the scan clock balance adds it to ``rx_clk`` in shift and the south inputs into the lanes
lose it in hold.

Three layouts were tried before this one and are not kept. With the far drivers placed at the
pins before the tree, the tree builder took them as sinks, spread its tree over the whole die
and set every register about 1.1 ns later (``clk_core`` latency 2.79 to 4.76 ns against 1.68 to
3.62 ns). A second driver at the far pin behind a driver at the column, fed one level up, read
0.3 to 0.5 ns late on the placement estimate, which reads a long wire about twice as slow as
extraction (0.125 against 0.056 ns on Release 1.5's west net). Choosing the feed level and size
on that estimate gave no usable result either. Run 6, with the far drivers as now but without
the trim and with a ``buf_8`` delay cell, had lane 0 0.084 ns early on ``clk_core`` and skew
0.486 ns at slow.

Scan clock lead
---------------

The lead of Release 1.5 was set to 0.3 ns and the balance stopped at 0.271 ns after seven
``buf_2`` of about 0.1 ns each. It breaks down into the lane's own depth between its trees, the
view's maximum ``clk_core`` path less its minimum ``rx_clk`` path, which is 0.222 ns at slow
(0.108 ns at fast), and about 0.04 ns for lanes 0 and 3, whose 0.08 ns lateness moved the mean
over the four lanes by half as much. The rest is the step of one buffer. The lead is measured at
the slow corner on the placement estimate, and the buffers give about 0.45 of it at the fast
corner.

The trees now take the lead from the lane view as that depth, 0.222 ns. The balance stopped at
0.237 ns, again after seven buffers, since the far lanes no longer set the mean late.

Shift hold
----------

After the functional repairs the ECO reads ``constraints/tch_top_shift.sdc`` over the functional
constraints, without the flow's ``shift_hold_margin``, ``south_hold_margin`` and
``command_hold_margin``, and repairs hold alone with no margin. The south inputs into the lanes
take a floor of 0.2 ns (``shift_south_floor``): the target of 0.03 ns and the gap between the lane
view and flat timing at those pins, which was 0.088 ns in Release 1.5 and up to 0.175 ns
(``u_lane2/pe_rx_data[5]``) once the near lanes' clock nets were short. The functional
constraints are then read again, so that the ECO's reports time the functional mode, and in
run 9 the slew and capacitance limits are repaired once more on the global routes.

In runs 8 and 9 the step found 15 ends short and added 84 cells. None stands in the port band
under the lanes. One stands in a band corner, 18 in the channels between lanes 0 and 1 and
lanes 2 and 3, 43 in the column and 22 in the edge strips. The incremental global route after it
left 588 tracks of overflow (Metal4 287, Metal2 187) and the detailed router ended with no
violation. Run 6, with a floor of 0.09 ns and a margin of 0.03 ns on every end, added 170 cells,
84 of them on the command capture's scan hops, which flat timing had met. Its flat shift hold
was still -0.028 ns at ``pe_rx1_data[1]``, since the gap had grown.

.. list-table:: Flat hold of the south inputs, worst port of each bus, ns
   :header-rows: 1

   * - Mode and corner
     - Before, ``pe_rx1``
     - ``pe_rx2``
     - All under 0.03
     - After, ``pe_rx1``
     - ``pe_rx2``
     - All under 0.03
   * - ``func`` slow
     - +0.407 (``[1]``)
     - +0.448 (``[1]``)
     - 0
     - +0.625 (``[60]``)
     - +0.612 (``[60]``)
     - 0
   * - ``func`` fast
     - +0.125 (``[1]``)
     - +0.126 (``[1]``)
     - 0
     - +0.193 (``[60]``)
     - +0.185 (``[60]``)
     - 0
   * - ``shift`` slow
     - +0.169 (``[1]``)
     - +0.210 (``[1]``)
     - 0
     - +0.401 (``[60]``)
     - +0.388 (``[60]``)
     - 0
   * - ``shift`` fast
     - +0.002 (``[1]``)
     - +0.003 (``[1]``)
     - 6
     - +0.068 (``[60]``)
     - +0.060 (``[60]``)
     - 0

``mbist`` reads as ``func`` at both corners. ``scripts/south_hold.py`` gives the table from the
flat sessions.

Flat timing
-----------

Worst slack of flat timing (``make flat-timing``) in ns, with the failing ends in brackets:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, before
     - run 8
     - run 9
     - Hold, before
     - run 8
     - run 9
   * - ``func`` slow
     - +0.319
     - -0.534 (1)
     - -0.315 (3)
     - +0.254
     - +0.256
     - +0.256
   * - ``func`` fast
     - +2.441
     - +2.362
     - +2.281
     - +0.073
     - +0.073
     - +0.073
   * - ``mbist`` slow
     - +0.319
     - -0.534 (1)
     - -0.315 (3)
     - +0.254
     - +0.256
     - +0.256
   * - ``mbist`` fast
     - +2.441
     - +2.362
     - +2.281
     - +0.073
     - +0.073
     - +0.073
   * - ``shift`` slow
     - +17.374
     - +17.397
     - +17.397
     - +0.169
     - +0.256
     - +0.256
   * - ``shift`` fast
     - +18.749
     - +18.779
     - +18.778
     - +0.002
     - +0.037
     - +0.035

.. list-table:: Worst paths, before and in run 9
   :header-rows: 1

   * - Check
     - Before
     - Run 9
   * - ``func`` slow setup
     - ``u_lane1.u_drive`` to ``u_lane1.u_drive``, +0.319
     - ``u_reg_port.state[0]`` to ``u_reg_port.reg_rdata[22]``, -0.315
   * - ``func`` slow hold
     - ``u_req_log`` to ``u_req_log``, +0.254
     - ``u_lane3.u_drive`` to ``u_lane3.u_drive``, +0.256
   * - ``func`` fast setup
     - ``u_lane0.u_regs`` to ``scan_out[1]``, +2.441
     - ``u_vec_pipe`` to ``vec_out[188]``, +2.281
   * - ``func`` fast hold
     - ``u_lane0.u_bist`` to ``u_lane0.u_fail_log``, +0.073
     - ``u_lane1.u_bist`` to ``u_lane1.u_fail_log``, +0.073
   * - ``shift`` slow hold
     - ``pe_rx1_data[1]`` to ``u_lane1/sample[1]``, +0.169
     - ``u_lane1.u_drive`` to ``u_lane1.u_drive``, +0.256
   * - ``shift`` fast hold
     - ``pe_rx1_data[1]`` to ``u_lane1/sample[1]``, +0.002
     - ``pe_cmd_ck[3]`` to ``u_cmd_capture``, +0.035
   * - ``shift`` setup
     - lockup latch hops, +17.374 (slow)
     - lockup latch hops, +17.397 (slow)

Hold in flat timing now meets +0.03 ns in every mode at both corners. Setup fails at the
register port's read data, the path whose last gates (a ``nand4_1`` and a ``nand3_1``) the
flow already keeps a scaled setup margin for. In run 8 sign-off read the ``nand4_1`` at
2.66 ns of slew against 2.507 ns after the shift step had rerouted the nets round it. Run 9
repairs the limits once more after that step, which cleared the slew, but the path stays short.
The flow's own timing at the end of the ECO reads setup at +0.303 ns, so it does not see the miss.

``signoff run signoff/tch_top.toml --only slack,electrical`` gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5
     - Run 8
     - Run 9
   * - Setup, worst of all modes
     - +0.405
     - -0.438
     - -0.218 (2 ends, ``func`` and ``mbist`` slow)
   * - Hold, worst of all modes
     - +0.100
     - +0.105
     - +0.105
   * - Electrical
     - pass
     - 2 pins over the slew limit
     - pass

::

   fail setup/func/slow_1p08V_125C: -0.21793 ns (at least 0), u_reg_port.state[0]$_DFFE_PP0P_/Q
     to u_reg_port.reg_rdata[22]$_DFF_PP0_/D; 2 of 12935 endpoints miss, by 0.3056 ns in all
   figures: period_ns=7.843 setup_slack_ns=-0.21793 hold_slack_ns=0.10484

Open items
----------

- The lane arrival target is missed: 0.036 ns on ``clk_core`` and 0.154 ns on ``rx_clk`` between
  the lane means at slow, so ``make lane-arrivals`` fails. Closing ``rx_clk`` needs the far
  lanes' south inputs to be held in shift without a buffer on most of them, and the gap between
  the lane view and flat timing at those pins has not been traced.
- ``func`` and ``mbist`` setup at the slow corner fail at ``u_reg_port.reg_rdata[22]`` (sign-off
  -0.218 ns, flat -0.315 ns), so ``make flat-timing`` and sign-off's ``slack`` fail. The repair
  that would close it runs before the shift step, and nothing after that step repairs setup.
- The ECO's last step times shift with the functional constraints still loaded under it, and the
  functional setup is not timed while it runs. Its reports are read after the functional
  constraints are loaded again.
- The lane clock trim on lane 0 was set from one run's flat arrivals, and the router's layer
  choice for the far nets (739 against 1,163 ohm on the two sides) moves the far lanes by as
  much as the trim.
- The detailed router ended the ECO with no violation. Not run: a whole sign-off with its DRC,
  LVS and antenna checks, equivalence of the new netlist, ``make test`` and CI. The lane was not
  laid out again, and its ECO stage, which ran once more when the ECO script changed, gave the
  same database.
