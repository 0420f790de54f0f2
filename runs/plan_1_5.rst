Plan of Release 1.5
===================

Release 1.5 is Release 1.4 at another alignment FIFO depth, on a new outline whose channels
and edge strips carry a second TopMetal1 strap of each rail, with the ``clk_core`` spread
brought back towards Release 1.3's. Function, limits and the power virus are those of 1.4:
the lane at most 60.0 mW, the die at most 318.0 mW and 7.0 mm2, every pin and bus bit
toggling and every SRAM accessed and FIFO written on each cycle. This plan was written before
the release layout and given to one reviewer with the requirements alone.

Depth
-----

The specification picks the even depth of 14 to 20 whose finished layout, counted as placed
(every standard cell but fill and decap, spares included), comes nearest the requirements'
124,000 cells. Depths 14, 18 and 20 were laid out to the finished layout with the flow of
Release 1.4 (runs record "FIFO depth layouts"); 16 is Release 1.4's release layout.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Placed, whole design
     - Without spares
     - Die, mm2
   * - 14
     - 112,189
     - 110,021
     - 6.149
   * - 16
     - 117,542
     - 115,390
     - 6.360
   * - 18
     - 126,344
     - 124,030
     - 6.623
   * - 20
     - 130,157
     - 127,843
     - 6.859

``FIFO_DEPTH`` becomes 18. The fill limits then read ``FILL_MAX`` 12, fill targets 3 to 10
and a lane overflow above 15. The reset fill target stays 6, which at 18 absorbs 4 DUT cycles
of wander ahead and 2 behind; target 7 splits the 6 cycles evenly. The fill limits take 8
entries (synchronizer lag, the lanes' trail and the read window), so a depth below 14 leaves
no working target, and elaboration refuses it, or an odd depth, with a message. The gated RTL
is compared with Release 1.2's ungated RTL at the package's depth.

Outline, channels and straps
----------------------------

Release 1.4's drop hot spots (0.06% to 0.159% of the supply over their ring medians, all in
the top) lay in the 20.16 um channels and 23.04 um edge strips, where each row reached one via
stack of a rail, beside ``vec_in`` repeaters, ``vec_lane`` and ``vec_out`` drivers and the
west port buffers. Those spans had no free tracks for a second strap of each rail: the routed
wires of Release 1.4 filled 28 of 28 free Metal2 tracks in channel 0/1 and 32 of 32 in the
east strip above the vector band.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 outline at depth 18
     - New outline
   * - Lane die
     - 816.00 x 1598.94 um
     - 812.64 x 1606.50 um
   * - Channels, edge strips, port band
     - 20.16, 23.04, 15.12 um
     - 28.80, 28.80, 15.12 um
   * - Command column
     - 726.24 um
     - 693.60 um
   * - Die
     - 4084.32 x 1621.62 um, 6.623 mm2, 2.52:1
     - 4067.04 x 1629.18 um, 6.626 mm2, 2.50:1

Each channel and strip holds four TopMetal1 straps of 2.6 um, VDD, VSS, VDD, VSS from the
west, at one, three, five and seven eighths of its rows, over the core's full height, each
with a five-cut via stack at every rail of its net, the lanes' stack width. No row point then
lies more than 10.44 um from a stack of either rail. Four five-cut stacks touch 24 of the 60
tracks of a 28.80 um span and leave 36, against 34 wires on the busiest line of Release 1.4.
The column keeps its 10 um strap pitch, with second VSS straps at its lane edges over the
vector band. The lane's own grid is unchanged. Utilization stays 62% in each level (61% to
63%), the growth factors 1.14 in the lane and 1.34 in the top, and the column's area estimate
in the die plan becomes 1.115e6 um2.

Three tries were judged at global route of the top before detailed routing. Full-height
straps at five cuts cleared the strips and most of channel 0/1 (104 tracks over capacity,
against 652 on the old outline at depth 18). The narrower column needs a placement density
of 0.85 instead of 0.80 (175 tracks of overflow at placement, against 2,324). Channel 2/3
keeps about 540 tracks over capacity between 200 and 500 um, where the ``vec_out`` port nets
that also feed lane 3's ``vec_lane`` pins climb from lane 3 to the vector band. The third try
routed with no violation. The top's spare groups add two groups in each channel and strip, at
a quarter and three quarters of the lanes' height.

Clock balance
-------------

The ``clk_core`` spread over every register and SRAM clock pin of the top and four lanes, timed
flat at the slow corner on sign-off's extraction, rose from 0.388 ns in Release 1.3 to 0.527 ns
in Release 1.4. On the kept builds of both releases, the lanes' registers span 2.995 to
3.302 ns in 1.4 (2.936 to 3.199 in 1.3) and the top's 3.132 to 3.522 ns. The latest top
registers, behind the request log's three clock gates and address map 1's March state gate,
took the clock 0.15 ns after the rest of the top: one ``clk_core`` net of the top's tree fed
those gates south of the request log's SRAM and a repeater north of it, so it was routed round
the SRAM's end to 1,478 um, and sign-off read 0.24 pF on it against the tree builder's 0.15 pF.

The top's tree script then moves every clock load that lies beyond a column SRAM from its tree
buffer to a buffer of the same branch on the load's own side whose arrival lies within 0.05 ns
of the driver's, and bypasses a lone repeater beyond an SRAM. Only tree buffers lie between the
old and the new driver. On Release 1.4's lane this gave 0.407 ns. The aim is 0.40 ns or less at
the slow corner with the measure unchanged. The lane's own spread, 0.236 ns in 1.3 and 0.286 ns
in 1.4 from its pin to its registers, is measured again on the depth-18 lane.

Tests
-----

Every test of Release 1.4 stays and runs at depth 18. ``make fifo-depths-range`` keeps 14 to
20, and ``make gate-compare`` compares at 18. New runs: the DUT clock phase drifts ahead and
behind with the rate correction at work, to exactly ``FILL_MAX`` and ``FILL_MIN`` without a
FIFO error and one entry past each with the error flag, an ``ERR_COUNT`` step and the fail-log
marker; the workload bounds the hold and idle-skip counts by the bench's own counts. Each is
seen to fail first on its fault.

Release
-------

One commit is laid out from an empty build with ``make signoff``: SIGNOFF PASS at both levels
with both power goals, every project check and its failing case, equivalence of the final
netlists and the hand-off views. The static drop target at 1x, on both rails of both levels,
is every hot spot at most 0.06% of the supply above the median of a 40 um ring around it, and
the top's worst drop on each rail below Release 1.4's (VDD 0.470%, VSS 0.555%).
