Column floorplan
================

Runs of both levels from the corridor floorplan's commit 1e42c65 on, at eight threads, judged
at placement and global route before any detailed route. The corridor floorplan held the top
at 37.1% of its free rows, because the corridor's height was set by the area limit and not by
the top's cells. At the same cells the top needs about 0.92 mm2 of free rows at 62%, which
with four lanes in a row and a die of about 2.5:1 leaves no room for a corridor of 270 um or
more over the lanes: the top's area must be a column between lanes 1 and 2, and the lanes
must be about 0.81 x 1.56 mm.

Lane attempts
-------------

Each attempt kept the lane's area and ports, moved the ports from the north edge to the east
edge and made the lane 806.40 um wide. The banks (784.48 x 191.34 um) then had 11 um beside
them. The counts are the global router's at the placement stage.

.. list-table::
   :header-rows: 1

   * - Lane
     - Overflow (tracks)
     - Gcell edges short
     - What crowded
   * - Corridor floorplan's lane, 959.52 um, banks stacked
     - 2,287
     - 189
     - bank read data beside the lower bank
   * - 806.40 um, banks stacked
     - 2,236
     - 1,622
     - ``bank_data`` and ``buffer_data`` of the upper bank in the 11 um beside the lower one
   * - 864.96 um, banks stacked
     - 4,204
     - 1,855
     - the alignment FIFO words round the fail log and the lower bank
   * - 806.40 um, lower bank mirrored, both facing one band
     - 12,190
     - 6,069
     - read data, BIST compare and register reads of the lower bank, still down to the logic
   * - 806.40 um, banks turned side by side, pins facing a shared column
     - 35
     - 0
     - none

The turned banks need a grid of their own. Their Metal4 supply pins run along the rows, so
the lane's TopMetal1 straps cross them and reach down to them directly, in place of the
Metal5 straps over the fail log. This lane routed with no violation and passed a whole
sign-off run except the record check (DRC, LVS and drop included; drop 0.08%), which then
held figures of the corridor floorplan's lane.

Top attempts
------------

The top was judged on the turned-bank lane's views. Overflow is at the placement stage, WNS
at the slow corner with OCV on the flow's estimate.

.. list-table::
   :header-rows: 1

   * - Top
     - Column
     - Overflow (tracks)
     - Edges short
     - WNS
   * - SRAM stack centred, channels 10.08 um, edge strips 15.36 um
     - 680.64 um
     - 2,826
     - 1,140
     - -0.366
   * - as above, channels 24.96 um, edge strips 30.72 um, 40 um under the north edge
     - 620.16 um
     - 9,473
     - 3,202
     - +0.001
   * - channels 10.08 um, edge strips 15.36 um, 40 um under the north edge
     - 680.64 um
     - 3,462
     - 1,399
     - +0.137
   * - as above, the port band fenced for port buffers, shared buses buffered at the column
     - 680.64 um
     - 3,720
     - 1,075
     - -0.736
   * - as above, channels 20.16 um, edge strips 23.04 um
     - 645.12 um
     - 6,987
     - 1,318
     - +0.523
   * - as above, SRAM stack against lane 1
     - 645.12 um
     - 1,814
     - 161
     - +0.320
   * - as above, global placement kept out of the channels
     - 645.12 um
     - 575
     - 0
     - +0.518
   * - ``FIFO_DEPTH`` 20, placement density 0.70
     - 717.12 um
     - 5,870
     - 388
     - +0.288
   * - as above, density 0.75
     - 717.12 um
     - 1,491
     - 2
     - +0.283
   * - as above, density 0.80
     - 717.12 um
     - 596
     - 8
     - +0.220
   * - final layout (commit b815068), with the repair and shift margins below
     - 717.12 um
     - 699
     - 0
     - +0.419

The centred stack left two strips of about 130 um beside it, which the north ports' wiring,
the table-load bus on its way to the lanes and the maps' data shared with the command FIFO
entries spilled up from below; the corner below the request log overflowed most. With the
stack against lane 1 the strip east of it is about 230 um wide and carries all of that. The
repair had strung the lanes' shared buses through the port band, the only rows that run the
width of the die, until the band was fenced for the port buffers and each shared bus got a
buffer at each side of the column. The placer also filled the channels with flops that drive
lane 0 or lane 3, which then crowded the channels' vertical tracks, until a soft blockage kept
global placement out of them.

At ``FIFO_DEPTH`` 20 the command FIFOs grow by a third and fill the column's lower part. A
placement density of 0.70, below the column's own utilization, spread their entries up beside
the SRAM stack, where the read wires crowded round the request log: 5,870 tracks of overflow
at 0.70, 1,491 at 0.75 and 596 at 0.80, with WNS +0.288, +0.283 and +0.220.

Sign-off on the way
-------------------

The first routed top with turned-bank lanes, at ``FIFO_DEPTH`` 14, was signed off without
DRC, bench and mutants. The drop passed at 0.81% on VDD and 0.89% on VSS against 0.9%, worst at
the lanes' mid-height, farthest from both rows of taps; one lane pin drove 301.8 fF against
300 fF; and in shift a vector input missed hold by 34 ps, because the scan clock's buffers at
the muxes had been taken back by repair, which sees ``scan_clk`` as a plain net in the
functional modes. The buffers are now kept from repair, the lanes' TopMetal1 straps are 6 um
wide with via stacks of five cuts, and repair keeps a capacitance margin.

At ``FIFO_DEPTH`` 20 the same checks gave a drop of 0.37% on VDD and 0.33% on VSS, a command
FIFO clock gate's enable 0.06 ns over the slew limit, and in shift an output 0.18 ns short of
hold at the slow corner. Shift times the ports against the mean scan clock arrival over both
trees, and the two trees' latencies lay 0.2 to 0.3 ns apart, which the functional repair does
not see. The flow now asks 0.25 ns more hold at the ports in its own timing, and repair keeps
a 10% slew margin in both levels.

The whole run of commit 69d1854 (``make signoff`` on an empty ``build/``) signed off the lane
and stopped the top on four items: a south port's hold buffer, shut out of the fenced port
band, stood in the edge strip and left its lane pin's net at an antenna ratio of 260.7 against
200; a repair buffer drove 323.7 fF; and in shift the core reset missed removal by 0.12 ns and
the command group's Gray pointer missed hold into its synchronizer by 0.13 ns at the fast
corner. The port band was opened to other cells, the capacitance margin went to 25%, and the
shift margin was put on the raw resets and on the crossing's minimum delay too. That layout's
route stage then ended with 110 shorts on Metal5 above the port band, since the margin had put
a hold buffer on most of the 886 south pins; those pins had missed by 4 ps at most and now take
0.03 ns. The run was stopped at the ECO stage.

Final layout and sign-off
-------------------------

The final runs are those of ``make signoff`` on an empty ``build/``, in two parts: the lane's
whole run on the layout of commit b815068, whose lane stages the ECO change of commit e96e249
leaves unchanged (it adds a hook that only the top has), and the top's whole run on the layout
of commit e96e249, after the top's ECO had put a buffer at the ``scan_mode`` pin and repaired
capacitance at a 40% margin ahead of the repair on extracted wires. The project's checks ran
on the same build.

.. code-block:: text

   SIGNOFF PASS tch_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tch_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tch_lane``
     - ``tch_top``
   * - Setup, slow corner (func, mbist, shift)
     - +0.424, +0.424, +17.18
     - +0.190, +0.190, +17.61
   * - Hold, fast corner (func, mbist, shift)
     - +0.089, +0.089, +0.067
     - +0.082, +0.082, +0.022
   * - Drop, VDD and VSS
     - 0.07%, 0.07%
     - 0.60%, 0.49%
   * - Power on the power virus
     - 68.8 mW
     - 353.3 mW, the four lanes included
   * - Utilization, finished layout
     - 62.6%
     - 64.6%
   * - Drop at the worst SRAM pin, levels added
     - -
     - 0.531% (0.664% at 1.25 times), lane 3's fail log
   * - ``clk_core`` skew through the hierarchy
     - -
     - 0.296 ns slow, 0.137 ns fast

Flat timing through the lanes misses in two places. In ``func`` and ``mbist`` at the slow corner,
lane 0's ``scan_out[3]`` reaches the top's port 27 ps late against the north ports' budget of
3.5 ns, over about 2 mm from lane 0 to the north edge. In ``shift`` the top's two trees reach
the lanes' ``clk_core`` and ``rx_clk`` pins about 0.55 ns apart, so each lane's Gray pointer
into its synchronizer and the scan paths between its two trees miss hold (-0.514 ns at slow,
1,126 endpoints; -0.352 ns at fast, 1,614 endpoints), which neither level's own run can see.
The three worst paths of each mode and corner:

.. code-block:: text

   mode   corner  setup_wns   setup_tns  fails   hold_wns    hold_tns  fails
   func   slow       -0.027      -0.027      1      0.260       0.000      0
   func   fast        2.170       0.000      0      0.068       0.000      0
   mbist  slow       -0.027      -0.027      1      0.260       0.000      0
   mbist  fast        2.170       0.000      0      0.068       0.000      0
   shift  slow       17.135       0.000      0     -0.514    -249.788   1126
   shift  fast       18.749       0.000      0     -0.352    -317.097   1614
   
   worst func   slow   setup   -0.027  u_lane0.u_drive -> top.scan_out[3]
   worst func   slow   setup    0.049  u_lane1.u_drive -> top.scan_out[6]
   worst func   slow   setup    0.105  u_lane3.u_drive -> top.scan_out[15]
   worst func   slow   hold     0.260  u_lane2.u_drive -> u_lane2.u_drive
   worst func   slow   hold     0.260  u_lane0.u_drive -> u_lane0.u_drive
   worst func   slow   hold     0.260  u_lane3.u_drive -> u_lane3.u_drive
   worst func   fast   setup    2.170  top.vec_in[92] -> top.u_vec_pipe
   worst func   fast   setup    2.180  top.u_vec_pipe -> top.vec_out[66]
   worst func   fast   setup    2.254  top.vec_in[172] -> top.u_vec_pipe
   worst func   fast   hold     0.068  top.u_reg_port -> top.reg_rdata[16]
   worst func   fast   hold     0.071  top.vec_in[99] -> top.u_vec_pipe
   worst func   fast   hold     0.071  top.vec_in[109] -> top.u_vec_pipe
   worst mbist  slow   setup   -0.027  u_lane0.u_drive -> top.scan_out[3]
   worst mbist  slow   setup    0.049  u_lane1.u_drive -> top.scan_out[6]
   worst mbist  slow   setup    0.105  u_lane3.u_drive -> top.scan_out[15]
   worst mbist  slow   hold     0.260  u_lane2.u_drive -> u_lane2.u_drive
   worst mbist  slow   hold     0.260  u_lane0.u_drive -> u_lane0.u_drive
   worst mbist  slow   hold     0.260  u_lane3.u_drive -> u_lane3.u_drive
   worst mbist  fast   setup    2.170  top.vec_in[92] -> top.u_vec_pipe
   worst mbist  fast   setup    2.180  top.u_vec_pipe -> top.vec_out[66]
   worst mbist  fast   setup    2.254  top.vec_in[172] -> top.u_vec_pipe
   worst mbist  fast   hold     0.068  top.u_reg_port -> top.reg_rdata[16]
   worst mbist  fast   hold     0.071  top.vec_in[99] -> top.u_vec_pipe
   worst mbist  fast   hold     0.071  top.vec_in[109] -> top.u_vec_pipe
   worst shift  slow   setup   17.135  u_lane1.u_drive -> u_lane1.scan_lockup_latch_6
   worst shift  slow   setup   17.139  u_lane0.u_drive -> u_lane0.scan_lockup_latch_6
   worst shift  slow   setup   17.143  u_lane2.u_drive -> u_lane2.scan_lockup_latch_6
   worst shift  slow   hold    -0.514  u_lane0.u_fifo_ctrl -> u_lane0.u_fifo_ctrl
   worst shift  slow   hold    -0.509  u_lane0.u_fifo_ctrl -> u_lane0.u_fifo_ctrl
   worst shift  slow   hold    -0.508  u_lane0.u_fifo_ctrl -> u_lane0.u_fifo_ctrl
   worst shift  fast   setup   18.749  top.scan_lockup_latch_4 -> top.u_cmd_capture
   worst shift  fast   setup   18.791  u_lane3.u_drive -> u_lane3.scan_lockup_latch_6
   worst shift  fast   setup   18.792  u_lane1.u_drive -> u_lane1.scan_lockup_latch_6
   worst shift  fast   hold    -0.352  u_lane0.u_fifo_ctrl -> u_lane0.u_fifo_ctrl
   worst shift  fast   hold    -0.351  u_lane0.u_fifo_ctrl -> u_lane0.u_fifo_ctrl
   worst shift  fast   hold    -0.351  u_lane0.u_fifo_ctrl -> u_lane0.u_fifo_ctrl

The scan clock reaches the ``rx_clk`` mux with 0.300 ns of slew at the slow corner, but
the tree builder moved the ``clk_core`` mux from the north edge to the south end of the column
after its buffer had been put beside it, and that input sees 1.088 ns. The muxes are to
be fixed in place before the trees are built, and the two trees balanced at the lanes' pins in
shift; neither was done in this session.


