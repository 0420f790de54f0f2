Outline for FIFO_DEPTH 18
=========================

The alignment FIFOs grow from 16 to 18 entries, which widens the lane and the command column.
The lanes stay in a row along the south edge above the 15.12 um port band, lanes 0 and 1 as
drawn and lanes 2 and 3 mirrored, with the command column between lanes 1 and 2, a channel
between lanes 0 and 1 and between lanes 2 and 3, and an edge strip at the west and east ends.
The vector bus enters at the west edge, runs through its first, middle and last stages in the
column and leaves at the east edge. This plan sets the channels and strips for the supply straps
that the drop hot spots of Release 1.4 called for. The figures are from layouts of this branch
at commits d2e8953 and 9a65135 with ``FIFO_DEPTH`` 18 (lane and top routed and finished, four
threads), from the finished build at depth 18 on the current outline (``d18``) and from the
release build of Release 1.4 (``rel14b``, depth 16).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Current outline, depth 18 (``d18``)
     - New outline, depth 18
   * - Lane die
     - 816.00 x 1598.94 um
     - 812.64 x 1606.50 um
   * - Lane utilization (finished)
     - 62.0%
     - 61.9%
   * - Channels, edge strips, port band
     - 20.16, 23.04, 15.12 um
     - 28.80, 28.80, 15.12 um
   * - Command column
     - 726.24 um
     - 693.60 um
   * - Die
     - 4084.32 x 1621.62 um, 6.623 mm2, 2.52:1
     - 4067.04 x 1629.18 um, 6.626 mm2, 2.50:1
   * - Top utilization (finished)
     - 62.8%
     - 62.4%

The lane's plan takes the column's area as an estimate, the column at 62% times the lane
height. At depth 18 with the new channels the top's floorplan gives 693.60 x 1606.50 um, and
``column_area`` is set to 1.115e6 um2. The value of 1.11e6 um2 from depth 16 had left the die
of ``d18`` at 2.52:1. The growth factors of both levels (1.14 and 1.34) still hold at depth 18.

Channels and strips
-------------------

Release 1.4 traced its hot spots in the channels and strips to one via stack of each rail in a
row. In channel 0/1 the ``vec_in`` repeaters stand at the heights of their pins. In channel 2/3
the drivers of lane 3's ``vec_lane`` pins and the ``vec_out`` port buffers share nets. The west
strip holds the ``vec_in`` port buffers. Each row must therefore reach two stacks of each rail,
within 12.5 um, over the whole height of the lanes.

The room for the stacks was measured on the routed top of ``rel14b`` with
``scripts/channel_tracks.py`` (``make channel-tracks``). The upright wires on Metal2 and Metal4
were counted across level lines 1 um apart, and the table gives the worst line between 119 and
919 um, above the foot of the span. Free tracks are the span's tracks less those that the
supply via pads touch.

.. list-table:: Routed wires of Release 1.4 (worst line, wires of free tracks)
   :header-rows: 1

   * - Span
     - Width
     - Tracks
     - Free
     - Metal2
     - Metal4
   * - West strip
     - 23.04 um
     - 48
     - 29 to 35
     - 17 of 29
     - 23 of 29
   * - Channel 0/1
     - 20.16 um
     - 41
     - 28 to 31
     - 28 of 28
     - 34 of 28
   * - Channel 2/3
     - 20.16 um
     - 41
     - 21 to 28
     - 25 of 21
     - 34 of 21
   * - East strip
     - 23.04 um
     - 47
     - 32
     - 32 of 32
     - 39 of 32

The channels and the east strip were full above the vector band, which is why a full-height
second strap of each net did not fit in 20.16 um. Counts above the free tracks are short
segments between the rails under the pads. A stack of five cuts has pads of 1.84 um on Metal2
to Metal4, against 2.25 um for six. Four such stacks touch 24 of the 60 tracks of a 28.80 um
span and leave 36, more than the 34 wires of the busiest line of Release 1.4. Every span has
the same width and strap pattern. The west strip needs less room than the others, but its port
buffers drew the highest density of Release 1.3 (507 mW/mm2).

Straps and via stacks
---------------------

The top's grid keeps TopMetal1 straps of 2.6 um every 10 um, VDD and VSS in turn, with six-cut
stacks in the column. In each channel and strip the power grid script removes the grid's straps
and stacks. It lays four straps of 2.6 um, VDD, VSS, VDD, VSS from the west, at one, three,
five and seven eighths of the span's rows. They run over the core's height and carry five-cut
stacks at every rail of their net. TopMetal2 vias are copied from the west strip's straps only
where a TopMetal2 strap of the same net lies under them. No row point is farther than three
eighths of its row from a stack of either rail.

.. list-table::
   :header-rows: 1

   * - Span
     - Rows
     - Straps (x in um)
     - Farthest point from a stack
   * - West strip
     - 3.84 to 31.68
     - 7.32, 14.28, 21.24, 28.20
     - 10.44 um
   * - Channel 0/1
     - 846.24 to 873.12
     - 849.60, 856.32, 863.04, 869.76
     - 10.08 um
   * - Channel 2/3
     - 3193.92 to 3220.80
     - 3197.28, 3204.00, 3210.72, 3217.44
     - 10.08 um
   * - East strip
     - 4035.36 to 4063.20
     - 4038.84, 4045.80, 4052.76, 4059.72
     - 10.44 um

The column keeps its second VSS straps at its lane edges (1689.23 and 2369.21 um) over the
vector band.

Global-route tries
------------------

Each try was judged on a global route of the top before detailed routing. The route stage's
layers, adjustments and lane antenna diodes were applied to the database after the clock tree
and recovery, with ``scripts/channel_guides.tcl`` (``make channel-guides``). Upright use is the
worst number of nets with a guide across a level line between 119 and 919 um. Tracks over
capacity are summed from the congestion report over the gcell edges of each span, and the
total is the router's final overflow of all layers.

.. list-table::
   :header-rows: 1

   * - Try
     - Upright use, channel 0/1, 2/3 (nets of free tracks)
     - Over capacity: west, ch. 0/1, ch. 2/3, east, column
     - Total overflow
     - Router violations
   * - Release 1.4 (``rel14b``, depth 16)
     - 17 of 28, 16 of 21
     - 50, 456, 952, 318, 406
     - 4,947
     - 0
   * - Current outline (``d18``)
     - 16 of 22, 24 of 22
     - 49, 652, 1,100, 357, 597
     - 5,445
     - 0
   * - 1: 28.80 um, four full-height straps, five cuts, density 0.80
     - 14 of 36, 16 of 36
     - 16, 104, 441, 3, 2,627
     - 5,861
     - not routed
   * - 2: as 1, top placement density 0.85
     - 13 of 36, 18 of 36
     - 12, 99, 573, 3, 634
     - 3,848
     - 226, all on the supply nets
   * - 3: as 2, stacks copied without the grid's leftovers
     - 14 of 36, 16 of 36
     - 12, 115, 540, 2, 722
     - 4,051
     - 0

The full-height straps cleared the strips and most of channel 0/1. Try 1 narrowed the column
by 33 um, and at the placement density of 0.80 the command FIFO entries spread up beside the
request log, as in the column floorplan's first tries. Overflow at placement was 2,324 tracks at
0.80 and 175 at 0.85. The 226 violations of try 2 were the six-cut Metal5 fill of the removed
grid left beside the new stacks in the east strip, and TopMetal2 vias copied onto pieces of the
other net in the port band. Try 3 is the committed flow. It routed with no violation, Metal5 over
lane 1 included, where a full-height strap had left 33 shorts in Release 1.4.

Channel 2/3 still has 540 tracks over capacity between 200 and 500 um. Its upright nets there
are the ``vec_out`` port nets that also feed lane 3's ``vec_lane`` pins, with their rebuffers.
They climb from lane 3's pins to the ``vec_out`` ports in the vector band. The port band keeps
the overflow of Release 1.4 (about 1,070 tracks at the lanes' south pins).

Results of try 3
----------------

.. list-table::
   :header-rows: 1

   * - Check (flow reports, build of this branch)
     - ``tch_lane``
     - ``tch_top``
   * - Setup, hold after finish (ns)
     - +0.308, +0.097
     - +0.110, +0.065
   * - Router violations after finish
     - 0
     - 0
   * - Utilization
     - 61.9%
     - 62.4%
   * - Cells over 500 um from a spare group (``spare_list.py``)
     - 0
     - 0 (534 in Release 1.4, 565 in ``d18``)

The top's spare groups now include two in each channel and strip, at a quarter and three
quarters of the lanes' height. The static drop of the new outline is measured next, with
sign-off's ``power`` and ``ir`` checks on both finished levels.
