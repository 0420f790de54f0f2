Top floorplan with the SRAMs at the corridor's ends
===================================================

Runs of ``tch_top`` from commit 065f67b on, with the lane of commit 95b8e2a (core 959.52 x
1307.88 um), eight threads. The first floorplan, with the three top SRAMs side by side over
the command column, did not route (see the top layout record).

Floorplan
---------

Two changes took the top from 220,761 router violations to none. The lane's core was lowered
by 20 rows, since the first routed lane used only 56.4% of its free rows, and the corridor
took the 75.6 um that this freed (340.2 um, with an 83.4 um channel under the SRAMs). The
address maps moved to the ends of the corridor, map 0 over lane 0 and map 1 with the request
log over lane 3, so that no macro closes Metal1 to Metal4 over the column or the inner lanes.
A first try with only the request log over the column still crowded round it.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow at placement (tracks)
     - Worst corridor cut
     - Router violations
   * - SRAM row over the column, corridor 264.6 um
     - 38,000 to 47,000
     - 172%
     - 220,761
   * - SRAM row over the column, corridor 340.2 um
     - 12,762
     - 96.7%
     - not routed
   * - request log over the column, maps at the ends
     - 5,919
     - 93.8%
     - not routed
   * - all three SRAMs at the ends
     - 47
     - 63.1%
     - 0

Power grid
----------

The first sign-off run of the routed top (so_top1) counted each lane with the 64.3 mW of its
own run, 339 mW in all, and dropped 3.23% on VDD and 2.12% on VSS against the top's 0.9%.
The earlier figure of 0.65% had counted the top's own 91 mW alone, since the lane run was not
valid then. The drop was nearly even over the die, about 30 mV in the column and at every
lane, so the grid rather than one spot was short.

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.2292 % (at most 0.9), 38.8 mV at u_lane0 (475.76, 676.62)
           fail drop/VSS: 2.1212 % (at most 0.9), 25.5 mV at u_lane0 (495.76, 676.62)

The current enters at five points on the die's edges and spreads through 6 um TopMetal2
straps, and the two south VDD taps sat on short pieces of strap in the port band under the
lanes, which reach little of the grid. The TopMetal2 straps went to 20 um on the 60 um pitch
(67% of the layer, under the deck's 70%) and the taps to the outermost full-width straps. The
top's own TopMetal1 straps, which carry the north taps' current down through the corridor and
the column, went from every 40 um to every 20 um. Wider TopMetal1 was not taken, because the
via stacks down to the rails would be as wide and close the Metal2 and Metal4 tracks under
them.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - TopMetal2 6 um, TopMetal1 every 40 um
     - 3.23%
     - 2.12%
   * - TopMetal2 20 um, TopMetal1 every 40 um
     - not judged (a tap off the strap)
     - 1.07%
   * - TopMetal2 20 um, TopMetal1 every 20 um
     - 0.71%
     - 0.60%

Timing and slew
---------------

The same runs found the scan enable tree's leaves far from the vector stage flops (29 pins over
the slew limit, worst 4.8 ns), because the tree was built before the stage fences moved them,
and hold and removal misses in ``shift`` on ``mbist_en``, the raw resets and the rx to
``clk_core`` synchronizer inputs, which the functional constraints had taken out of the
layout's repair. The fences now go in before the chains and the tree, those inputs are timed
from a zero input delay, and the synchronizer inputs keep a minimum delay of 0.25 ns.

With the denser TopMetal1 the route moved, and sign-off read setup 0.267 ns short on a map
read-back path where the flow's estimate showed +0.434 ns. A repair on extracted wires after
routing, at a margin of 0.15 ns, left the command FIFO read-index paths 0.149 ns short at
sign-off, 0.27 ns below the flow's own extraction, so the margin went to 0.45 ns. The scan
enable tree of the top now has stronger leaves, after one lane's ``scan_en`` pin read 2.78 ns
against its limit of 2.44 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup
     - Sign-off setup
     - Sign-off hold
     - Slew misses
   * - no repair after routing
     - +0.434
     - -0.267
     - +0.100 (flow)
     - 2
   * - repair after routing, margin 0.15 ns
     - +0.116 (extracted)
     - -0.149
     - -
     - 0
   * - repair after routing, margin 0.45 ns
     - +0.417 (extracted)
     - +0.103
     - +0.082
     - 0

Whole sign-off run
------------------

The whole run of the top (``signoff run signoff/tch_top.toml --record``, 21:49, layout of
commit 9630f2a) ended in SIGNOFF PASS with 30 checks. Its DRC took 58 minutes. The kit's extra
rules marked one Metal3 polygon inside lane 1 under the minimum area (0.133 um2), where the
command keeps the lane's wires near its edge without their via pads. The command notes the
lane as a black box not checked inside, and its DRC passed with that marker in the extra rules'
report. ``make lane-edge-area`` reads the full GDS near the lanes'
edges and finds no polygon under the minimum area. Flat timing through the lanes and the skew
script ran on the run's parasitics and the lane's.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  electrical   28 of 28 items passed
   PASS  ir           2 of 2 items passed      VDD 0.71 %, VSS 0.61 % (at most 0.9)
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed      27 of 30, control 16 of 20
   SIGNOFF PASS tch_top: 30 passed
   flat timing   func slow setup +0.009 ns, shift fast hold +0.011 ns, 0 misses
   skew          0.681 ns at slow, 0.382 ns at fast (at most 0.7 ns)
   ir_sram       worst 0.727 % at lane 0's bank 0 VDD! (limit 1.2 %)
