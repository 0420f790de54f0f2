Top layout: routing over the lanes and the SRAM row
===================================================

Runs of ``tch_top`` through detailed routing on the lane abstract of commit 6f6cefd, with
the top scripts of commit b543eb9 and their earlier versions.

The first place of the top at ``FIFO_DEPTH`` 14 closed every signal layer over the lanes, so
every east-west net had to cross in the 264.6 um corridor. The corridor check counted up to
160% of its horizontal tracks at cuts near the SRAM row (limit 70%). The lane's abstract was
then opened on Metal5, which the lanes use only for their SRAM straps and the pads of their
via stacks, so that the top can cross the lanes on Metal5. Global routing counts half of
Metal5 over the lanes, where the pads stand.

That was not enough. Global routing still leaves 13 to 15% of the die over its capacity, up
to 748% of the tracks near (1411, 1368) um and (2736, 1368) um: the top edge of lanes 1 and
2, right under the top's SRAMs on each side of the command column. The map below shows
demand in red over the SRAM row and the first 100 um of lanes 1 and 2.

.. image:: tch_top_congestion.png

.. code-block:: text

   [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 748% near (1411.2, 1368.0) um.
   [INFO DRT-0199]   Number of violations = 151267.

Of the 151,267 violations of the 14:39 route, 136,772 are shorts between two nets and 123,767
lie on Metal5. The cause is the floorplan: the SRAMs block Metal1 to Metal4 over about 1,250 um
of the corridor centred on the column, and only a 4 um channel separates them from the lanes,
so every net between the column and lanes 0, 1, 2 and 3, the shared table-load and register
buses and the vector bus must pass the SRAM row on Metal5, where the lanes' own pads already
take half the tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Router violations
     - Setup WNS (flow)
     - Hold WNS (flow)
   * - 13:44
     - 21,346
     - 165,104
     - -1.692
     - -0.265
   * - 14:39
     - 11,253
     - 151,267
     - -0.277
     - +0.065

Not tried yet, in the order of their expected gain: a horizontal channel of 40 to 60 um
between the SRAM row and the lanes (the corridor then grows, and the outline has to be found
again within 7.0 mm2), the SRAMs moved toward the ends of the corridor so that the column's
nets pass beside them, and Metal5 straps in the lane in place of its stacked vias, which would
give back the half of Metal5 that the pads take. The sign-off slack run of the 13:48 finish
also showed 97 setup misses in the top, the worst -1.06 ns from ``u_reg_port.addr_q`` to
``reg_rdata``, and wide fanout from ``u_bist_ctrl.bist_hold``; these are to be judged again
once the top routes.

Corridor height
---------------

Placement-stage global routing of scratch copies of the top floorplan, with the corridor
raised and everything else as committed:

.. list-table::
   :header-rows: 1

   * - Corridor (um)
     - Die (mm2)
     - Overflow (tracks)
   * - 264.6
     - 7.00
     - 38,000 to 47,000
   * - 336
     - 7.36
     - 8,600
   * - 374
     - 7.53
     - 6,700
   * - 412
     - 7.70
     - 50 to 76

The 412 um copy routed with no violation, with an extracted setup WNS of +0.414 ns and hold of
+0.042 ns; its sign-off slack run passed 69 of 72 items, missing hold in shift mode by up to
0.063 ns. It exceeds the 7.0 mm2 limit, so it is not the design. Within the limit the lanes
have to shorten by about 130 um, which needs ``FIFO_DEPTH`` near 6, or the lane abstract has to
give the top vertical feedthroughs on Metal2 and Metal4 and a Metal5 without via pads.

Final route and sign-off
------------------------

The route of 16:14 (commit b543eb9, RTL of commit eeabce1) left 220,761 violations, setup
-1.477 ns and hold -0.339 ns in the flow's report. The sign-off run of 16:35, all checks but
DRC, coverage and mutants, passed 18 checks and failed crossings, routing, antenna, LVS, slack,
clocks, electrical and levels:

.. code-block:: text

   PASS  ir           drop/VDD 0.65417 % (at most 0.9), drop/VSS 0.57283 %
   PASS  power        total 91.42 mW on the run test=workload
   FAIL  slack        setup/func/slow_1p08V_125C: -3.1795 ns, 279 of 11626 endpoints miss
   FAIL  lvs          shorts: 190 shorts
   FAIL  levels       tch_lane: no run of its own has judged this GDS

The drop figures stand on a layout with shorts and are estimates. The levels failure comes
from the lane's finish stage running again after the lane's whole sign-off run.

What followed
-------------

Both ideas above were taken together: the lanes were lowered to their target utilization, which
gave the corridor a channel of 83.4 um within 7.0 mm2, and the SRAMs moved to the ends of the
corridor. That layout routed with no violation; the record of the top floorplan gives the runs.
The IR figures above counted the top's own cells alone, since the lane's run did not match its
GDS; with the lanes counted, the same grid dropped over 2%.
