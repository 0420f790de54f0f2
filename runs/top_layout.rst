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
