FIFO depth layouts
==================

The alignment FIFO depth sets the design's size, and the specification picks the even depth
of 14 to 20 whose finished layout comes nearest the requirements' 124,000 placed cells. Depths
14, 18 and 20 were laid out with ``make flow`` on commit 6d4191e with only the package's
``FIFO_DEPTH`` changed, each in a build of its own at four threads, and counted with ``make
utilization`` and ``make spares``. Depth 16 is the release run of commit f90e830 (runs record
"Release 1.4"), whose flow is the same. Every outline comes from the floorplan scripts at the
growth factors of Release 1.4 (lane 1.14, top 1.34) and the current channel widths.

A placed count is every standard cell of the finished layout (``finish.def``) but fill and
decap, spares included. The count after the tree is taken the same way on ``cts.def``.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Lane / top placed
     - Spares, lane / top
     - Whole design
     - Without spares
     - After the tree
     - Lane die (um)
     - Die (um), mm2
   * - 14
     - 20,349 / 30,793
     - 414 / 512
     - 112,189
     - 110,021
     - 108,834
     - 783.36 x 1553.58
     - 3900.96 x 1576.26, 6.149
   * - 16
     - 21,382 / 32,014
     - 414 / 496
     - 117,542
     - 115,390
     - 113,478
     - 797.76 x 1576.26
     - 3977.76 x 1598.94, 6.360
   * - 18
     - 22,682 / 35,616
     - 450 / 514
     - 126,344
     - 124,030
     - 122,978
     - 816.00 x 1598.94
     - 4084.32 x 1621.62, 6.623
   * - 20
     - 23,447 / 36,369
     - 450 / 514
     - 130,157
     - 127,843
     - 126,261
     - 831.36 x 1621.62
     - 4171.68 x 1644.30, 6.859

Every layout finished with no router violation and no antenna violation, and met the flow's
own timing:

.. list-table:: Flow's timing of the finished layouts (``finish.rpt``), ns
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Lane setup / hold
     - Top setup / hold
     - Utilization, lane / top
   * - 14
     - +0.344 / +0.079
     - +0.351 / +0.090
     - 62.4% / 61.7%
   * - 16
     - +0.337 / +0.064
     - +0.448 / +0.100
     - 62.5% / 62.0%
   * - 18
     - +0.355 / +0.084
     - +0.342 / +0.074
     - 62.0% / 62.8%
   * - 20
     - +0.366 / +0.071
     - +0.193 / +0.098
     - 61.6% / 62.0%

Depth 18 comes nearest, 2,344 cells above 124,000 (1.9%), so the package now holds 18.
Each step of two entries adds 1,000 to 1,300 cells to a lane. The top's own count rises by
3,602 cells from 16 to 18, of which 1,642 are buffers, and by 753 from 18 to 20. That step
was read from the cell lists of both layouts but its cause was not traced.

No sign-off run was made on the measurement layouts of 14, 18 and 20, so their power, drop
and sign-off timing are not known. The release layout at 18 is laid out on a new outline and
gives its own count in the runs record of that release.
