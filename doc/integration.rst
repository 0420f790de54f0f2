Cloudy-TCH integration notes
============================

Cloudy-TCH is delivered as one hard block, ``tch_top``, which holds four placed copies of the
hardened lane ``tch_lane``. The chip places ``tch_top`` unrotated, feeds its supplies at the
taps below and drives its ports within the budgets of the specification. The open items
are listed in the README and in ``signoff/pending``.

Hand-off views
--------------

Every view is rebuilt from the repository by ``make views`` (the lane's views come with its
layout). Files are written under ``build/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``build/tch_top/final.gds``, ``build/tch_lane/final.gds``
     - The top's GDS holds the lane's cells.
   * - Abstract
     - ``build/tch_top/tch_top.lef``, ``build/tch_lane/tch_lane.lef``
     - The top's abstract closes Metal1 to Metal5 over the whole die and keeps the real
       TopMetal1 and TopMetal2 shapes. The lane's closes Metal1 to Metal4 and keeps the real
       Metal5 and TopMetal1 shapes.
   * - Timing models
     - ``build/<level>/<level>_{slow,typ,fast}.lib``
     - One corner per session, written without driving cells on the inputs.
   * - Netlist
     - ``build/<level>/<level>.v``
     - After routing, with the scan chains. Fill and tap cells included.
   * - Parasitics
     - ``build/<level>/<level>.spef``
     - From the finish stage at nominal RC. Sign-off extracts its own per corner.
   * - Constraints
     - ``constraints/tch_top_{func,mbist,shift}.sdc``
     - One file per mode, each sourcing the common file of its level.
   * - Power-virus testbench
     - ``tb/``, run ``+test=workload``
     - 20,000 cycles that toggle every pin and bus bit and access every SRAM each cycle.

Outline and pins
----------------

The die is 4200.00 x 1655.64 um (6.954 mm2, 2.54:1), from the top's floorplan of the runs
recorded in ``runs/``. The four lanes stand in a row along the south edge, each
847.20 x 1632.96 um, with 20.16 um channels between lanes 0 and 1 and between lanes 2 and 3
and the 717.12 um command column between lanes 1 and 2, which holds the three top SRAMs at its
north end. Lanes 0 and 1 are placed as drawn and lanes 2 and 3 mirrored about the vertical axis,
so the bit order of ``pe_rx{k}_*`` and ``pe_tx{k}_*`` along the south edge runs east to west
under lanes 2 and 3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - South
     - ``pe_rx{k}_*`` and ``pe_tx{k}_*`` below lane ``k`` in lane order, the command group
       (``pe_cmd_data``, ``pe_cmd_ck``, ``rx_clk``, ``rx_rst_n``) below the command column.
   * - North
     - Register port, table-load stream, ``clk_core``, ``core_rst_n``, ``scan_*``,
       ``mbist_*``, over the command column east of its SRAMs.
   * - West
     - ``vec_in[191:0]`` and ``vec_credit[3:0]`` beside lane 0, level with the column's rows
       below its SRAMs.
   * - East
     - ``vec_out[191:0]`` beside lane 3, at the same height.

Signal pins are on Metal2 (north and south) and Metal5 (west and east), where the vector bus
crosses the lanes. The exact order and positions are those of the top's DEF and LEF.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on TopMetal2 straps that cross
the whole die. Each rail must be fed at exactly the five taps below, which the IR analysis
assumes. The power-grid script writes the coordinates to ``build/tch_top/power_taps.toml``,
and the top's sign-off configuration carries the same figures, which change with the outline.
The straps are 20 um wide on a 60 um pitch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Positions along the width
   * - North
     - 1/6, 1/2, 5/6, on the outermost full-width strap of each rail (VDD at y = 1629.78 um,
       VSS at y = 1599.78 um)
   * - South
     - 1/4, 3/4, on the outermost full-width strap of each rail (VDD at y = 69.78 um, VSS at
       y = 39.78 um)

The static drop limits at 1.25 times the workload power are 2% per rail and 1.5% at every
SRAM supply pin. At the workload power the block is held to 1.6% and 1.2%, shared between the
levels as the specification's power-grid section gives.

Clocks, resets and test
-----------------------

``clk_core`` and ``scan_clk`` enter on the north edge and ``rx_clk`` on the south edge below the
command column. Both functional clocks pass one clock mux in the top, which selects
``scan_clk`` while ``scan_mode`` is high. The port budgets assume the chip delivers
``clk_core`` to the pin with the latency given in the top's timing model.

Scan has 20 chains, ``scan_in[i]`` to ``scan_out[i]``: chains 4k to 4k+3 in lane k and chains
16 to 19 in the top. ``make scan-shift`` flushes every chain on the final netlists. Memory BIST
for all 15 SRAMs is started by ``mbist_en`` and reports on ``mbist_done`` and ``mbist_fail``.
