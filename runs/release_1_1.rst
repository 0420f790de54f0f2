Release 1.1
===========

Release 1.0 set ``FIFO_DEPTH`` to 20, the largest depth whose outline fitted 7.0 mm2. The
design then placed about 137,700 cells against the requirements' estimate of about 124,000,
and the top finished at 65.9% of its free rows. Release 1.1 sizes the design by its cell count
instead, brings both levels to 62% within the 1-point band that the utilization check now
holds, and signs the smaller design off again. The RTL changes only in the depth parameter, and
the testbench is the release's.

Depth
-----

The fill limits allow even depths from 14 to 20 (a fill target that resets to 6 needs 14). The
two depths that lie nearest the estimate were laid out from the flow of commit 84f201e, each
in a checkout of its own at four layout threads, through the finished layout of both levels.
The lanes and the top were sized by the growth factors of release 1.0 (lane 1.18, top 1.27).

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Lane, placed / after the tree / finished
     - Top's own, placed / after the tree / finished
     - Whole design, after the tree / finished
   * - 14
     - 18,408 / 20,822 / 21,552
     - 24,681 / 28,383 / 31,289
     - 111,671 / 117,497
   * - 16
     - 18,986 / 21,964 / 23,106
     - 25,204 / 30,307 / 32,792
     - 118,163 / 125,216

The whole design is four lanes and the top's own cells, every standard cell but fill and decap.
At 16 it lies 1,216 cells from 124,000 in the finished layout and 5,837 after the tree; at 14 it
lies 6,503 and 12,329 away. An estimate scaled from earlier layouts at 14 and
20 had put 14 at about 121,800 and 16 at about 127,100, and so favoured 14; the measured counts
at 14 came out lower. Depth 16 is the nearer at both stages, and it is also the requirements'
planned depth. The locked testbench passed all its runs at 14 and at 16
(``signoff run --only lock,design,bench``).

Outlines at 62%
---------------

In the measurement runs the lane finished at 61.9% (14) and 62.9% (16), and the top at 66.3%
and 66.1%. The growth from the scan netlist's cell area to the finished one at 16 was 1.200
in the lane (511,659 over 426,264 um2) and 1.319 in the top (621,710 over 471,285 um2). The
top's figure is not enough on its own: its floorplan asked for 965,374 um2 of rows at 1.27,
and the finished layout had 941,075 um2 of free rows, because the keep-outs and row cuts around
the SRAM stack take more than the floorplan's estimate of them. The lane's growth factor is now
1.20, the top's 1.35, and the column estimate that sets the lanes' width for the die aspect is
1.11 mm2, the column at 62% times the lane height.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measurement run at 16
     - Release layout
   * - Lane core
     - 809.76 x 1580.04 um
     - 812.16 x 1591.38 um
   * - Lane utilization
     - 62.9%
     - 61.7%
   * - Command column
     - 662.88 um
     - 695.04 um
   * - Die
     - 4011.36 x 1610.28 um, 6.459 mm2
     - 4053.12 x 1621.62 um, 6.573 mm2, 2.50:1
   * - Top utilization
     - 66.1%
     - 62.3%

The first floorplan at these factors reached the band, so no second attempt was needed. Its
layout routed with no router violation at either level, and the floorplan check read
``utilization: 62.2% of 1001501 um2 of free rows, target 62% +- 1`` for the top. The local VDD
strap below moved the top to 62.3% in the release layout. The whole design places 124,873
cells there: four lanes of 22,996 and the top's own 32,889.

Whole run of commit 40fea28
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` of commit 40fea28 on an empty build, at eight threads,
passed: SIGNOFF PASS for the lane (28 checks) and the top (30 checks), and every project check.
Its drop map of the top showed one spot standing clear of its surroundings on VDD, at the
command column's east edge beside lane 2 (``make ir-map``)::

   hot spots: connected 10 um bins above the die's 99th percentile (0.4808%), ring of 40 um around each
    worst_%  x1.25_% around_%  excess  cells           extent_um  region                worst at
     0.5691   0.7114   0.4595  0.1096    368  2280-2380   420-510   vector stage three    output1420 0.5691% (2370.6, 423.1)
     0.5136   0.6420   0.4595  0.0541     43   840-870    570-590   rest                  rebuffer2282 0.5136% (860.1, 574.2)

Its excess of 0.110% was twice that of any other spot, 24% above its ring, and the spot held
the die's worst VDD drop. This run was therefore not released.

Local VDD strap
---------------

The column's TopMetal1 straps stand every 20 um for each rail. The VDD strap that would stand
at 2373.84 um overlaps lane 2 and is cut to the port band, so the last full-height VDD strap is
at 2353.84 um, while the last VSS strap is at 2363.84 um. The rows of the column's east-most
20 um thus take VDD from one side only, and the vector pipeline's last stage, the ``vec_out``
drivers and their repair buffers stand there.

The top's power-grid script now adds one VDD strap of the same width at 2369.13 um, midway
between the last VSS strap and the lane's keep-out, over the 600 um band of the vector pins
below the SRAM stack, and copies the via stacks of the strap at 2353.84 um to it (410 vias).
The top was laid out again from its floorplan and judged by a sign-off run of the layout and
timing groups alone. In those runs the lanes' current is not counted, so the drops are lower
than in a whole run, and the before figures are those of the same kind of run on the layout of
commit 40fea28.

.. list-table::
   :header-rows: 1

   * - Figure, without the lanes' current
     - Commit 40fea28
     - Strap over the vector band
     - Strap down to the lanes' south edge
   * - Worst VDD drop at the column's east edge
     - 0.287% (excess 0.111%)
     - 0.219%, not among the five worst spots (excess 0.054% at most)
     - 0.223% (excess 0.036%)
   * - Worst VSS drop at the column's east edge
     - 0.222% (excess 0.057%)
     - 0.224% (excess 0.065%)
     - 0.287% (excess 0.127%)
   * - Worst VDD, VSS drop of the top
     - 0.287%, 0.261%
     - 0.239%, 0.240%
     - 0.234%, 0.287%
   * - Setup WNS, slow corner
     - +0.423 ns
     - +0.329 ns
     - +0.299 ns
   * - Hold WNS
     - +0.097 ns
     - +0.097 ns
     - +0.091 ns
   * - Top utilization
     - 62.2%
     - 62.3%
     - 62.4%

The strap run down to the lanes' south edge also cleared VDD, but the placement then put six
repair buffers of the vector bus in one row at the column's edge (``rebuffer3457`` to
``rebuffer3464`` at y = 487 um), whose VSS rail rose to 3.44 mV. The VSS grid was the same in
both layouts, so the rise came from the current of that row. The strap over the vector band is
kept, and the release run below is laid out with it.

Release run
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` of commit 667f937 on an empty
``build/``, at eight threads, in a checkout beside the lock: both levels from RTL to GDS, the
sign-off command on each, then the project's checks. Later commits change records and
documents only. The layout equals that of the strap run above cell for cell (32,889 cells in
the top), since the flow repeats exactly at a fixed thread count.

.. code-block:: text

   SIGNOFF PASS tch_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tch_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1154 s      (tch_top)
   PASS flat timing: 0 misses
   PASS skew build/physchk/flat/func_slow.arrivals.tsv: 0.272 ns (at most 0.7 ns)
   PASS utilization: 61.7% (target 62% +- 1)
   PASS utilization: 62.3% (target 62% +- 1)
   PASS ir_sram: worst u_lane0/u_fail_log.u_sram.u_macro/VDD! at 0.493% (0.617% at 1.25 times the power)
   check_floorplan: the wide-channel and the 63.8% cases fail as they must

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tch_lane``
     - ``tch_top``
     - Release 1.0 (lane, top)
   * - Setup, slow corner (func and mbist, shift)
     - +0.406, +17.68 ns
     - +0.329, +17.72 ns
     - +0.252, +0.330 ns
   * - Hold, fast corner
     - +0.092 ns
     - +0.097 ns
     - +0.106, +0.071 ns
   * - Flat timing through the lanes
     - -
     - setup +0.062 ns (slow), hold +0.084 ns (fast)
     - +0.147, +0.054 ns
   * - Skew of ``clk_core`` through the hierarchy
     - -
     - 0.272 ns slow, 0.155 ns fast
     - 0.348, 0.164 ns
   * - Drop, VDD and VSS, at the workload power
     - 0.062%, 0.067%
     - 0.563%, 0.527%
     - lane 0.067%, 0.067%; top 0.573%, 0.544%
   * - Power on the power virus
     - 64.7 mW
     - 342.8 mW, the four lanes included
     - 69.4, 366.1 mW
   * - Utilization of the free rows
     - 61.7%
     - 62.3%
     - 62.6%, 65.9%
   * - Cells, synthesized and placed
     - 15,499 and 22,996
     - 19,488 and 32,889
     - 16,959 and 25,337; 21,672 and 36,378
   * - Scan clock lead of the ``rx_clk`` pins, at the tree
     - -
     - +0.154 ns after three buffers (from -0.147 ns)
     - +0.210 ns
   * - Scan clock slew at the mux inputs (slow / fast)
     - -
     - ``clk_core`` 0.031 / 0.013 ns, ``rx_clk`` 0.036 / 0.015 ns
     - 0.036 / 0.013, 0.033 / 0.014 ns

The worst flat setup path is now ``u_vec_pipe`` to ``vec_out[25]`` at +0.062 ns at the slow
corner (+0.147 ns to ``scan_out[15]`` in Release 1.0). Sign-off's run of the top reads +0.329 ns
at its worst; the two analyses differ in their netlists and clock arrivals, and the difference
on this path was not traced. The three worst paths of each
mode and check, by the unit or port where they start and end (``build/physchk/flat/*.worst.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ns)
     - From
     - To
   * - ``func``, ``mbist``
     - setup, slow
     - +0.062, +0.308, +0.315
     - ``u_vec_pipe``, ``u_fifo_master``, ``u_lane1/u_drive``
     - ``vec_out[25]``, ``u_cmd_capture``, ``scan_out[7]``
   * - ``func``, ``mbist``
     - hold, fast
     - +0.084, +0.084, +0.084
     - ``u_lane2/u_drive``, ``u_lane3/u_drive``, ``u_lane0/u_drive``
     - the same units
   * - ``shift``
     - setup, slow
     - +17.623, +17.623, +17.623
     - ``u_lane3/u_drive``, ``u_lane2/u_drive``, ``u_lane0/u_drive``
     - each lane's ``scan_lockup_latch_6``
   * - ``shift``
     - hold, fast
     - +0.084, +0.084, +0.084
     - ``u_lane3/u_drive``, ``u_lane0/u_drive``, ``u_lane2/u_drive``
     - the same units

On the same build ``make equiv-final`` proved both routed netlists equivalent to the RTL,
``make views`` wrote the 26 views in 51 s at two layout threads, and ``make ir-map`` drew the
drop maps (runs record "Static drop on the power virus"). The lane's own mutant draw leaves
two general and five control survivors, listed in the mutants record. Not run on the release
layout: a simulation with cell delays, and the top's DRC inside the lanes, which sign-off
treats as black boxes (``signoff/pending``); the release run tried that row again and sign-off
1.6d still leaves the lanes out of the checked GDS.
