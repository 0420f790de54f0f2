Release 1.3
===========

Release 1.3 recovers power on the power virus by design: register groups of both levels behind
clock gates, grouped write data in the alignment FIFOs, clock trees whose leaves follow their
load, and a power-recovery stage in the layout (specification, Power). The testbench is Release
1.2's, unchanged, and the saturating ``ERR_COUNT`` fields are now in the RTL, so the layout is
built from the synthesis of the RTL again and no metal-only change is made.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` of commit 03208da on an empty ``build/``, at eight
layout threads, in a checkout beside the locked files, then ``make equiv-final``,
``make views`` (two threads), ``make spare-list``, ``make ir-map`` and
``make power-table POWER_BEFORE=<the build of Release 1.2's run>`` on the same build (02:44 to
03:23 UTC on 2026-12-25).

.. code-block:: text

   SIGNOFF PASS tch_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tch_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  goals        5 of 5 items passed
   PASS flat timing: 0 misses
   PASS skew build/physchk/flat/func_slow.arrivals.tsv: 0.388 ns (at most 0.7 ns)
   PASS utilization: 62.7% (target 62% +- 1)
   PASS utilization: 61.9% (target 62% +- 1)
   PASS ir_sram: worst u_lane0/u_fail_log.u_sram.u_macro/VDD! at 0.412% (0.515% at 1.25 times the power)
   check_cases: 12 passed, 0 failed
   SIGNOFF_STATUS=0
   EQUIV_STATUS=0
   views: 26 files in build/views

Every project check of ``make signoff`` passed with its failing case: flat timing, skew,
utilization, spares, channels, drop at the SRAM pins, metal area at the lanes' edges, the
floorplan check, the taps, scan shift through 20 chains, the four-state reset and memory BIST
on the final netlists. Both routed netlists are equivalent to the RTL (``make equiv-final``).
The top's ``drc`` row stays open as before: sign-off 1.6d still checks each lane as a black box
and notes that nothing fails under the row.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Goal
   * - ``tch_lane``
     - 65.45 mW
     - 51.69 mW (-21.0%)
     - at most 60.0 mW
   * - ``tch_top``, the die with its four lanes
     - 346.4 mW
     - 274.3 mW (-20.8%)
     - at most 318.0 mW
   * - ``tch_top``, its own cells
     - 84.61 mW
     - 67.57 mW (-20.1%)
     -

The tables below are ``scripts/power_table.py`` on the per-instance power of both runs
(``make power-table``). A cell that synthesis left unnamed counts in the unit of the registers
that it feeds, and in the top the cells that feed a lane's pins count under that lane.

.. code-block:: text

   tch_lane: power by class of cell

   ===========================  ===========  ========  ===========  ========  =========
   Class                        cells (1.2)  mW (1.2)  cells (1.3)  mW (1.3)  change mW
   ===========================  ===========  ========  ===========  ========  =========
   flops                        5085         33.80     5085         23.37     -10.43   
   SRAMs                        3            16.57     3            16.57     -0.00    
   clock buffers                2671         8.36      1728         4.84      -3.52    
   clock gates                  16           0.05      56           0.17      +0.13    
   port buffers                 367          1.26      368          1.36      +0.10    
   hold buffers                 1397         0.30      1214         0.33      +0.02    
   repair buffers               3020         2.14      2768         1.37      -0.77    
   reset and scan-enable trees  1099         0.00      1101         0.00      -0.00    
   spares                       483          0.14      529          0.16      +0.01    
   other logic                  9031         2.83      8832         3.53      +0.69    
   fill, taps, ties and diodes  32197        0.00      30618        0.00      +0.00    
   total                        55369        65.45     52302        51.69     -13.76   
   ===========================  ===========  ========  ===========  ========  =========

   tch_lane: power by unit, each cell counted in the unit of the registers that it feeds

   ===============  ========  ========  =========
   Unit             mW (1.2)  mW (1.3)  change mW
   ===============  ========  ========  =========
   u_drive          23.67     21.27     -2.41    
   u_deskew         8.48      8.71      +0.24    
   g_pin            15.08     7.42      -7.65    
   u_compare        5.28      4.55      -0.73    
   u_fail_log       4.18      3.77      -0.41    
   u_capture        3.12      3.05      -0.07    
   u_fifo_ctrl      0.96      0.95      -0.01    
   u_bist           2.46      0.67      -1.80    
   (output ports)   0.36      0.40      +0.05    
   u_regs           1.28      0.37      -0.90    
   u_signature      0.40      0.35      -0.05    
   u_strobe         0.18      0.16      -0.02    
   u_rx_state_sync  0.01      0.01      -0.00    
   ===============  ========  ========  =========

   tch_top: power by class of cell

   ===========================  ===========  ========  ===========  ========  =========
   Class                        cells (1.2)  mW (1.2)  cells (1.3)  mW (1.3)  change mW
   ===========================  ===========  ========  ===========  ========  =========
   flops                        5280         37.93     5282         24.84     -13.09   
   SRAMs                        3            8.79      3            8.79      -0.00    
   clock buffers                3491         10.97     3918         7.01      -3.96    
   clock gates                  16           0.05      48           0.13      +0.08    
   port buffers                 1469         8.21      1462         7.61      -0.61    
   hold buffers                 1642         0.95      1420         1.03      +0.08    
   repair buffers               5571         12.05     4949         10.43     -1.61    
   reset and scan-enable trees  758          0.00      763          0.00      +0.00    
   spares                       529          0.16      552          0.16      +0.01    
   other logic                  12571        5.50      11670        7.57      +2.07    
   fill, taps, ties and diodes  36903        0.00      37635        0.00      -0.00    
   total                        68233        84.61     67702        67.57     -17.04   
   ===========================  ===========  ========  ===========  ========  =========

   tch_top: power by unit, each cell counted in the unit of the registers that it feeds

   =================  ========  ========  =========
   Unit               mW (1.2)  mW (1.3)  change mW
   =================  ========  ========  =========
   u_cmd_capture      28.71     20.06     -8.65    
   u_vec_pipe         17.14     16.48     -0.66    
   u_addr_map         8.28      7.34      -0.94    
   (output ports)     4.05      3.91      -0.14    
   u_req_log          4.27      3.72      -0.56    
   u_lane0            2.74      2.67      -0.07    
   u_lane2            2.48      2.67      +0.20    
   u_hs_engine        5.07      2.66      -2.41    
   u_tbl_load         4.54      2.57      -1.97    
   u_lane3            2.54      2.35      -0.19    
   u_fifo_master      1.09      1.07      -0.02    
   u_lane1            1.04      1.01      -0.03    
   u_reg_port         2.36      0.82      -1.54    
   u_bist_ctrl        0.21      0.13      -0.08    
   u_rx_clock_mux     0.04      0.05      +0.02    
   u_rx_reset_sync    0.02      0.02      -0.00    
   u_core_reset_sync  0.01      0.02      +0.01    
   u_core_clock_mux   0.02      0.02      -0.00    
   u_rx_state_sync    0.01      0.01      +0.00    
   =================  ========  ========  =========

What each change gained
~~~~~~~~~~~~~~~~~~~~~~~

Trials on the way gave the lane's power after each step: 65.45 mW in Release 1.2, 53.93 mW
with the March gates, the FIFO write-data groups and the new clock trees (trial of commit
cee9bd9), 51.57 mW with the lane's register gates (trial of merge 20cf88e), and 51.69 mW in
the release, whose grid holds 529 spare cells against 483. The classes of the tables split the
gains as follows.

.. list-table::
   :header-rows: 1

   * - Change
     - Lane
     - Top's own cells
     - Where it shows
   * - FIFO write data in groups of four
     - -6.78 mW at the entry flops (10.31 to 3.53), +0.7 mW of ``and2``
     - -7.69 mW at the entry flops (11.64 to 3.95), 640 ``and2`` among +2.07 mW of other logic
     - flops of ``g_pin`` and ``u_cmd_capture``; other logic
   * - Register gates and March gates
     - -3.64 mW at the other flops (23.46 to 19.82), of which the March flops 1.57 to 0.42
     - -5.39 mW at the other flops (26.27 to 20.88)
     - flops of the gated units, and their idle leaves
   * - Clock trees (150 um clusters in the lane, ``buf_2`` leaves)
     - -3.52 mW of clock buffers (8.36 to 4.84; 2,671 to 1,728 cells)
     - -3.96 mW (10.97 to 7.01)
     - clock buffers, the gated groups' idle leaves included
   * - Power recovery
     - 0.00 mW (51.619 mW without it, 51.618 with)
     - -0.31 mW (68.13 without it, 67.82 with)
     - trials of commit 920e098 with and without the stage's ``repair_timing -recover_power``

The recovery stage gains little. Nearly every cell with setup slack is already of the smallest
size, and the top's worst paths (the vector bus to ``vec_out``) leave it no slack beyond its
margin of 0.3 ns. In the release run it resized 174 cells of the lane and 2 of the top, and the
hold repair behind it added 99 and 1.

The entry clocks of the lane's FIFOs carried 1,923 buffers in Release 1.2 (about 120 for each of
the 16 gates, 1.5 flops a leaf). The tree builder clusters at most 8 sinks within the cluster
diameter, and an entry's 144 flops stand 100 to 300 um apart, by bit beside the read
multiplexers, so clusters of 50 um held one or two. At 150 um they hold about three (885 buffers
on Release 1.2's placement), and 250 um gave no more: there the leaves are bound by the builder's
slew aim of 92.5 ps at the registers (``LPN-0154`` in the tree log), which sign-off's limit of
150 ps on clock pins does not leave much room to raise. The top keeps 30 um, since its command
FIFO entries stand densely.

The FIFO entries' data pins drew most of their power because every entry followed the write
data. With the groups of four, an entry's data pin moves in four cycles of sixteen, and the
entry flops of a lane fell from 10.31 to 3.53 mW for 576 ``and2`` cells (0.7 mW). One select per
entry would keep the pins still in fifteen cycles of sixteen for four times the gates, and the
remaining 3.5 mW is mostly the clock and data pins of the group being written.

The SRAMs draw the same as before (16.57 mW in the lane, 8.79 mW in the top), since their
accesses are the workload's.

Activity
~~~~~~~~

The workload's activity is Release 1.2's. All 78 bench figures of each level's report (cycles,
duties, latency, burst cycles, skips and holds) are equal in both runs, and
``scripts/toggle_rates.py activity`` gives the same toggle rates for the pin buses, the vector
bus and the FIFO words and the same SRAM duties from both runs' activity (pin receive data 0.880,
``vec_in`` and ``vec_out`` 0.887 toggles per bit per cycle, lane banks 0.907 duty).

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tch_lane``
     - ``tch_top``
     - Block
   * - Synthesized cells
     - 15,220 (15,477 in 1.2)
     - 18,449 (19,509)
     -
   * - Placed cells, spares included
     - 22,014 (23,501)
     - 32,049 (33,319)
     - 120,105 (127,323)
   * - Spare cells
     - 529 in 23 groups
     - 552 in 24 groups
     - 2,668
   * - Placed cells without spares
     - 21,485
     - 31,497
     - 117,437, against the estimate of 124,000
   * - Outline
     - 797.76 x 1576.26 um
     - 3977.76 x 1598.94 um, 6.360 mm2, 2.49:1
     -
   * - Utilization, spares included
     - 62.7%
     - 61.9%
     -

The placed count fell by 7,218 cells. The gates took the gated registers' hold multiplexers
away, and each lane's trees hold 943 fewer clock buffers. No cell was added to reach the
estimate. The spare grid keeps its pitch (200 um
in the lane, 180 um in the top) and cell types; its points now number the pitch's fit across
the core rounded to the nearest whole, which gives the lane's 797.76 um four columns again.

Timing
------

.. list-table:: Sign-off, worst slack of each level (ns)
   :header-rows: 1

   * - Check
     - ``tch_lane``
     - ``tch_top``
   * - Setup, ``func`` and ``mbist``, slow
     - +0.365
     - +0.326
   * - Setup, ``shift``, slow
     - +17.846
     - +17.637
   * - Hold, ``func`` and ``mbist``, fast
     - +0.117
     - +0.100
   * - Hold, ``shift``, fast
     - +0.040
     - +0.100

Flat timing through the hierarchy (``make flat-timing``) found no failing endpoint. The three
worst paths of each mode and corner:

.. code-block:: text

   worst func   slow   setup    0.062  top.u_vec_pipe -> top.vec_out[188]
   worst func   slow   setup    0.175  top.u_vec_pipe -> top.vec_out[164]
   worst func   slow   setup    0.198  top.u_vec_pipe -> top.vec_out[178]
   worst func   fast   hold     0.084  top.u_reg_port -> top.u_addr_map
   worst func   fast   hold     0.093  top.u_tbl_load -> top.u_addr_map
   worst func   fast   hold     0.096  top.u_req_log -> top.u_req_log
   worst mbist  slow   setup    0.062  top.u_vec_pipe -> top.vec_out[188]
   worst mbist  fast   hold     0.084  top.u_reg_port -> top.u_addr_map
   worst shift  slow   setup   17.572  top.scan_lockup_latch_6 -> top.u_cmd_capture
   worst shift  slow   hold     0.139  u_lane3.u_fifo_ctrl -> u_lane3.u_fifo_ctrl
   worst shift  fast   hold     0.073  u_lane3.u_fifo_ctrl -> u_lane3.u_fifo_ctrl
   worst shift  fast   hold     0.073  u_lane2.u_fifo_ctrl -> u_lane2.u_fifo_ctrl

The worst setup path through the hierarchy, the vector pipeline's last stage to ``vec_out``,
keeps 0.062 ns, against 0.208 ns in Release 1.2. The worst hold in ``shift`` is the lanes' Gray
pointer into its synchronizer, which crosses from the ``rx_clk`` tree to the ``clk_core`` tree.
The ``clk_core`` spread over the clock pins of the top and the four lanes was 0.388 ns at slow
and 0.181 ns at fast, against 0.7 ns (``make skew``).

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - Drop
     - VDD, 1 x
     - VDD, 1.25 x
     - VSS, 1 x
     - VSS, 1.25 x
   * - Lane alone
     - 0.075%
     - 0.094%
     - 0.075%
     - 0.093%
   * - Top alone
     - 0.494%
     - 0.617%
     - 0.551%
     - 0.688%
   * - Top and lane added
     - 0.569%
     - 0.711%
     - 0.625%
     - 0.782%
   * - Worst SRAM supply pin, levels added
     - 0.412%
     - 0.515%
     -
     -

The limits are 2% per rail and 1.5% at the SRAM pins at 1.25 times the power. The maps
(``runs/ir_tch_lane_VDD.png``, ``runs/ir_tch_lane_VSS.png``, ``runs/ir_tch_top_VDD.png``,
``runs/ir_tch_top_VSS.png``) are drawn from this run by ``make ir-map``. The top's worst spots
are those of Release 1.1 and 1.2: repair buffers of the vector bus in the 20 um channel between
lanes 0 and 1, and the input buffers of ``vec_in`` at the west edge.

.. list-table:: Hot spots of the top (connected 10 um bins above the 99th percentile)
   :header-rows: 1

   * - Rail
     - Place (x, y in um)
     - Worst
     - Ring median
     - Excess
   * - VDD
     - west edge, 0-30 x 210-260
     - 0.494%
     - 0.387%
     - 0.107%
   * - VDD
     - east of lane 2, 3130-3160 x 400-440
     - 0.465%
     - 0.344%
     - 0.120%
   * - VDD
     - channel between lanes 0 and 1, 820-850 x 740-790
     - 0.460%
     - 0.406%
     - 0.054%
   * - VSS
     - channel between lanes 0 and 1, 820-850 x 500-530
     - 0.551%
     - 0.382%
     - 0.169%
   * - VSS
     - channel between lanes 0 and 1, 820-850 x 710-780
     - 0.532%
     - 0.420%
     - 0.112%
   * - VSS
     - channel between lanes 0 and 1, 820-850 x 410-440
     - 0.527%
     - 0.376%
     - 0.151%

The top's VSS drop rose from 0.538% to 0.551% although its power fell. In the smaller die the
outermost full-width VSS strap at the north edge is the one at 1539.78 um, 30 um further in than
the VDD taps' strap, where Release 1.2 fed VSS at 1599.78 um; whether that accounts for the rise
was not checked by a run. The lane's own drop rose from 0.064% to 0.075% VDD and from 0.061% to
0.075% VSS, at its south edge, which was not analysed further.

A local ``.ci/run`` on a clean clone of commit 3fd2759 (the release commit with its records),
with an empty ``HOME``, passed 11 of 11 steps in 13 minutes (03:28 to 03:41 UTC).

What was not run or not met
---------------------------

- No comparison run holds the gated design against the ungated one cycle by cycle; the bench,
  the equivalence of each netlist with the new RTL and the reasoning of the design review
  (Power review) stand for it.
- Two mutant survivors of the lane's draw would fall to tests that the locked bench does not
  have: a drive request that fills the drive slot, and a BIST run with a faulty SRAM word
  (``runs/bench_mutants.rst``, Clock gates of Release 1.3).
- Glitch power is left out, as the activity comes from a simulation without cell delays.
