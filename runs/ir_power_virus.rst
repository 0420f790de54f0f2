Static drop on the power virus
==============================

Every figure below comes from the two whole sign-off runs of the final layouts: the lane's
(sign-off 03:34, commit b815068) in ``build/signoff/tch_lane`` and the top's (sign-off 04:02,
commit e96e249) in ``build/signoff/tch_top``, both SIGNOFF PASS. Each run's power check read
the bench's ``+test=workload``, the 20,000-cycle power virus, and found 68.8 mW in the lane and
353.3 mW in the die with the four lanes. The drop is static, fed at the lane's 21 TopMetal1 pin
straps and at the top's five TopMetal2 taps a rail. ``make ir-map`` drew the maps from the runs'
voltage files and wrote the region and hot-spot tables under ``build/physchk/ir_map``.
``make ir-sram`` gave the SRAM pin figures. No new sign-off or drop analysis was run.

Static drop is linear in the current, so every figure at 1.25 times the workload power is 1.25
times the measured one.

.. image:: ir_tch_lane_VDD.png
.. image:: ir_tch_lane_VSS.png
.. image:: ir_tch_top_VDD.png
.. image:: ir_tch_top_VSS.png

Drop per level and rail
-----------------------

The die's figure adds the top's worst drop to the lane's worst. The two lie in different
places, so the sum is an upper bound.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Worst
     - At 1.25 times
     - Limit at 1.25 times
     - Worst cell
   * - ``tch_lane`` VDD
     - 0.0706% (0.847 mV)
     - 0.0882%
     - 0.875% (level)
     - ``input272``, east edge (843.9, 703.4)
   * - ``tch_lane`` VSS
     - 0.0661% (0.793 mV)
     - 0.0826%
     - 0.875% (level)
     - ``_15507_``, below the fail log (81.1, 571.0)
   * - ``tch_top`` VDD
     - 0.5951% (7.141 mV)
     - 0.7439%
     - 1.125% (level)
     - ``hold11743``, column east edge at vector stage 3 (2456.1, 468.9)
   * - ``tch_top`` VSS
     - 0.4942% (5.930 mV)
     - 0.6177%
     - 1.125% (level)
     - ``rebuffer2385``, channel between lanes 0 and 1 (889.7, 789.7)
   * - Die VDD, top and lane added
     - 0.6657%
     - 0.8321%
     - 2%
     -
   * - Die VSS, top and lane added
     - 0.5603%
     - 0.7004%
     - 2%
     -

The top's own share of its limit is 66% on VDD and 55% on VSS, the lane's 10% and 9%.

SRAM supply pins
----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Top at the lane's pin
     - Own level
     - Sum
     - At 1.25 times
   * - ``u_lane3/u_fail_log`` ``VDD!``
     - 6.32 mV
     - 0.06 mV
     - 0.531%
     - 0.664%
   * - ``u_lane0/u_fail_log`` ``VSS!``
     - 5.77 mV
     - 0.06 mV
     - 0.486%
     - 0.608%
   * - ``u_req_log`` ``VDD!`` (top)
     - -
     - 5.55 mV
     - 0.463%
     - 0.579%

The limit is 1.5% at 1.25 times, so the worst pin uses 44% of it. The top reports each lane as
one node, at 0.513% to 0.526% on VDD. Top cells in the channels beside the lanes reach 0.55%,
so a lane pin away from that node can see up to about 0.03% more than the sum above.

Hot spots
---------

A hot spot is a connected group of 10 um bins above the level's 99th percentile. Its excess is
its worst drop less the median of the cells in a 40 um ring around it. The power density is
the sign-off power of the cells placed in the spot, over its area. The level's share is the
worst drop over the level's own limit, which is the same at both powers.

.. list-table::
   :header-rows: 1

   * - Level, rail, place
     - Worst
     - Ring median
     - Excess
     - Level's share
     - Power density (mean nearby)
   * - top VDD, column east edge at stage 3, 2400-2460 x 460-470 um
     - 0.595%
     - 0.469%
     - 0.126%
     - 66%
     - 306 mW/mm2 (77 in the column)
   * - top VDD, channel between lanes 2 and 3, 520-540 um
     - 0.552%
     - 0.455%
     - 0.096%
     - 61%
     - 254 mW/mm2
   * - top VSS, channel between lanes 0 and 1, 750-910 um
     - 0.494%
     - 0.437%
     - 0.057%
     - 55%
     - 10 mW/mm2 (see activity below)
   * - top VSS, column east edge at stage 3, 2420-2460 x 450-480 um
     - 0.469%
     - 0.415%
     - 0.054%
     - 52%
     - 306 mW/mm2
   * - lane VDD, east edge, 700-850 x 670-720 um
     - 0.0706%
     - 0.0315%
     - 0.039%
     - 10%
     - 178 mW/mm2 (57 in the lane)
   * - lane VSS, row band below the fail log, 0-460 x 550-580 um
     - 0.0661%
     - 0.0242%
     - 0.042%
     - 9%
     - 97 mW/mm2

The top's worst spot is made by the repeaters of ``vec_out``, mostly ``sg13g2_inv_8``, which
drive the bus from stage 3 onto Metal5 across lanes 2 and 3 to the output buffers at the east
edge. The 219 repeater cells of the bus at the column's east edge stand between 457 and 558 um
for the most part, half of them below 491 um, at the bottom of the stage 3 fence (462 to 632
um). The grid there is regular, with a via stack on every rail at each 20 um TopMetal1 strap,
so the spot comes from the current. The second spot holds the bus's next repeaters in the
channel between lanes 2 and 3, where the 20.16 um channel has one VDD strap. The channel
between lanes 0 and 1 has one VSS strap and three VDD straps, two of them at its edges, which is
why the VSS spot sits there, at mid-height between the north and south taps.

In the lane, the last VDD strap is at x = 811.9 um, 35 um from the east edge where the port
input buffers stand, so those rails are fed from one side. The last VSS strap is at 831.9 um,
and the VSS map shows no such edge. The VSS band below the fail log carries the hold and repair
buffers of the fail log's paths.

Regions
-------

A cell belongs to the first region that holds its centre. The FIFO regions take the entry flops
and every clock gate and buffer whose sinks are all FIFO cells (in the lane 2,880 flops, 18 of
the 20 entry clock gates and 2,224 buffers). The SRAM region takes the cells within 40 um of an
SRAM and in the gaps between SRAMs that face each other.

.. list-table::
   :header-rows: 1

   * - Level, region
     - Worst VDD, VSS
     - Ring median VDD
     - Worst over the die's 90th percentile, VDD
     - Power
     - Stands out
   * - lane, FIFO arrays and their clock cells
     - 0.0517%, 0.0527%
     - 0.0199%
     - 1.71
     - 13.75 mW
     - no: median 0.0186% against 0.0182% for the die, and the worst cells lie in the east edge
       strip and the band below the fail log
   * - lane, beside and between SRAMs
     - 0.0578%, 0.0579%
     - 0.0243%
     - 1.91
     - 16.88 mW
     - no: median 0.0167%, worst cell at the east edge
   * - lane, rest
     - 0.0706%, 0.0661%
     - -
     - 2.33
     - 21.60 mW
     - the east edge and the band below the fail log
   * - top, vector stages 1, 2, 3
     - 0.514, 0.496, 0.586%; 0.432, 0.431, 0.469%
     - 0.465, 0.473, 0.480%
     - 1.05, 1.01, 1.19
     - 4.12, 3.36, 5.03 mW
     - stage 3 only, by 0.106% on VDD
   * - top, command FIFOs and their clock cells
     - 0.5075%, 0.4432%
     - 0.4778%
     - 1.03
     - 15.79 mW
     - no
   * - top, beside and between SRAMs
     - 0.4950%, 0.4270%
     - 0.3708%
     - 1.01
     - 4.08 mW
     - no: the stack lies nearest the north taps
   * - top, command column, other cells
     - 0.5951%, 0.4687%
     - 0.4456%
     - 1.21
     - 33.16 mW
     - the stage 3 spot, whose worst cell stands just outside the fence
   * - top, rest (edge strips, channels, port band)
     - 0.5517%, 0.4942%
     - -
     - 1.12
     - 3.76 mW
     - the two channel spots

The FIFO arrays and their clock cells draw 20% of the lane's power with 20% of its 25,341
placed cells and do not stand out. Because the 144 flops of each entry clock are spread over the
lower lane, the tree builder gave the arrays 1,838 leaf buffers, about one for every 1.6 flops.

No spot needs clearing. The die's worst is 0.83% against 2% at 1.25 times, the top's worst spot
uses 66% of the top's share and the worst SRAM pin 44% of its limit. Should the top need the
margin later, the local fix for its worst spot is to spread the ``vec_out`` repeaters over the
whole height of the stage 3 fence (462 to 632 um) and to add a VDD and VSS TopMetal1 strap pair
between the existing ones over x = 2380 to 2458 um, both on the top only. In each channel the
rail that has one strap would get a second one. A VDD strap near x = 838 um in the lane would
clear its east edge, but it changes the lane's pins and abstract and buys 0.04%.

Toggle rates
------------

The power checks read activity files that count each net over the whole run, 190.6 us, of which
the 20,000-cycle loop takes 156.9 us. To measure the loop alone, the bench's workload was run
once more at RTL, on one thread, with a counting module that ``scripts/toggle_rates.py probe``
writes into ``build/toggle_rates``, through the simulator's bench command line of the tools'
make include. The bench passed. The window opens at the register write that starts the loop
(21,843.8 ns) and closes 20,000 ``clk_core`` cycles later. ``scripts/toggle_rates.py report``
sets the counts beside the sign-off activity. Rates are toggles per bit per ``clk_core`` cycle.
Inputs are sampled at the rising edge of their own clock and outputs and registers at the
falling edge, so a glitch is not counted.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Loop
     - Bits that never toggle in the loop
     - Whole run
     - Sign-off activity, whole run
     - Bits silent in it
   * - ``pe_rx*_data``
     - 512
     - 0.960
     - 0
     - 0.880
     - 0.000
     - 512
   * - ``pe_rx*_strb``
     - 64
     - 0.014
     - 8
     - 0.084
     - 0.000
     - 64
   * - ``pe_tx*_data``
     - 128
     - 0.498
     - 0
     - 0.411
     - 0.411
     - 0
   * - ``pe_tx*_strb``, ``pe_tx*_oe``
     - 16, 4
     - 0.037, 0.073
     - 8, 0
     - 0.030, 0.061
     - 0.030, 0.061
     - 8, 0
   * - ``pe_cmd_data``
     - 144
     - 0.961
     - 0
     - 0.880
     - 0.216
     - 109
   * - ``pe_cmd_ck``
     - 16
     - 0.014
     - 2
     - 0.086
     - 0.086
     - 0
   * - ``vec_in``
     - 192
     - 0.868
     - 0
     - 0.887
     - 0.225
     - 143
   * - ``vec_out``
     - 192
     - 0.868
     - 0
     - 0.887
     - 0.887
     - 0
   * - ``tbl_data``
     - 64
     - 0.353
     - 0
     - 0.390
     - 0.000
     - 64
   * - lane FIFO entry words
     - 11,520
     - 0.025
     - 160
     - 0.025
     - 0.025
     - 0
   * - command FIFO entry words
     - 3,200
     - 0.022
     - 40
     - 0.022
     - 0.022
     - 0

Each FIFO entry is written once every 20 ``rx_clk`` cycles, so a bit that changes on half of
its writes toggles 0.025 times a cycle, and every FIFO is written on every cycle. The strobe
and command clock samples repeat one edge pattern for 32 DUT cycles, so they rarely toggle.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Enable high, loop
     - Enable high, whole run (sign-off)
   * - response banks, each of 8
     - 1.000
     - 0.907
   * - fail logs, each of 4
     - 0.962
     - 0.795
   * - address maps 0 and 1
     - 0.965, 0.966
     - 0.801, 0.802
   * - request log
     - 0.963
     - 0.795

Where the sign-off activity has a figure, it matches the bench's own count over the whole run.
It has none for 892 of the top's input bits: all ``pe_rx*`` data and strobes, ``tbl_data``,
``pe_cmd_data[143:35]`` and ``vec_in[142:0]``. The chains behind them, from the port buffer to
the first flop, are silent too. These nets did toggle in that run, because its bench passed
while comparing ``vec_out`` with ``vec_in`` three cycles earlier, and ``vec_out`` toggles in the
same file. The lane's own run has the same gap on 64 of its 128 ``pe_rx_data`` pins.

So the power and drop figures above leave those chains out. An estimate from the chains of the
same buses that do toggle in the file, scaled by the loop's rates, puts the missing power at
7.2 mW in the top (3.9 mW for ``vec_in``, 2.6 mW for ``pe_rx``, 0.6 mW for ``pe_cmd_data`` and
0.1 mW for ``tbl_data``). That is 9% of the top's own 78.1 mW and 2% of the die. In the lane it is
0.2 mW. The ``vec_in`` part lies in the west edge strip and the channel between lanes 0 and 1,
where 201 of the bus's 270 chain cells are silent. With them that channel would carry about
the power density of the channel between lanes 2 and 3, whose ``vec_out`` repeaters make a
0.1% spot. The estimate is that the VSS spot between lanes 0 and 1 reaches about 0.6%, as the
top's worst does now, and that the die stays near 0.85% against 2% at 1.25 times. This was not
measured.

The loop's own power is also somewhat above the whole-run figure that the check uses, since the
banks are enabled on every loop cycle against 0.907 of the run and ``pe_tx*_data`` toggles 21%
more often. The 16.6 mW of the lane's SRAMs would grow by about 10%. The factor of 1.25 covers
this.

Not run
-------

No drop analysis was run with complete activity, so the top's figures on its west side rest on
the estimate above. Dynamic drop was not analysed. The maps place each terminal at the node
where sign-off reports its voltage, and the top's map shows each lane as one node.
``make ir-map-case`` shows that the map script fails on a voltage file with a cut-off row.
