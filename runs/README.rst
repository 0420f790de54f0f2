Runs
====

Each row is one layout run of a level, at eight threads, with the slow corner for setup and
the fast corner for hold. WNS and TNS are in ns, overflow is the global router's count of
tracks short, and DRC is the detailed router's violation count. Area is the standard-cell
area; the SRAMs add 349,693 um2 in the lane and 208,928 um2 in the top. The records below
the table give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``tch_lane``
     - 12:45, flow before commit 6f6cefd
     - route
     - -0.971
     - -21.696
     - -
     - -
     - 0
     - -
   * - ``tch_lane``
     - 13:29, flow before commit 6f6cefd
     - finish
     - +0.138
     - 0
     - +0.101
     - -
     - 0
     - -
   * - ``tch_lane``
     - 14:20, commit 6f6cefd
     - finish
     - +0.209
     - 0
     - +0.097
     - 550
     - 0
     - 484,920
   * - ``tch_lane``
     - sign-off 15:19, commit 6f6cefd layout
     - sign-off
     - +0.199
     - 0
     - +0.108
     - -
     - 0 (DRC deck)
     - 484,920
   * - ``tch_top``
     - 13:44, an earlier version of the top scripts
     - route
     - -1.692
     - -9.964
     - -0.265
     - 21,346
     - 165,104
     - -
   * - ``tch_top``
     - 14:39, top scripts before their commit, lane LEF of commit 6f6cefd
     - route
     - -0.277
     - -3.530
     - +0.065
     - 11,253
     - 151,267
     - -
   * - ``tch_lane``
     - 18:40, commit 95b8e2a (core 1307.88 um high)
     - finish
     - +0.143
     - 0
     - +0.101
     - 2,287
     - 0
     - 487,199
   * - ``tch_lane``
     - sign-off 18:47, commit 95b8e2a layout
     - sign-off
     - +0.055
     - 0
     - +0.093
     - -
     - 0 (DRC deck)
     - 487,199
   * - ``tch_top``
     - 18:52, SRAM row over the column, corridor 340.2 um
     - place
     - +0.443
     - 0
     - -
     - 12,762
     - -
     - -
   * - ``tch_top``
     - 18:58, request log over the column, maps at the ends
     - place
     - +0.520
     - 0
     - -
     - 5,919
     - -
     - -
   * - ``tch_top``
     - 19:07, commit 065f67b, all SRAMs at the ends
     - route
     - +0.422
     - 0
     - +0.090
     - 47
     - 0
     - -
   * - ``tch_top``
     - sign-off 19:17 (so_top1), all checks but DRC, coverage and mutants
     - sign-off
     - +0.163
     - 0
     - -0.263 (shift)
     - -
     - -
     - 573,610
   * - ``tch_top``
     - 20:36, commit 40c94ed, TopMetal2 20 um
     - route
     - +0.456
     - 0
     - +0.100
     - -
     - 0
     - -
   * - ``tch_top``
     - 20:59, commit d4d38d8, TopMetal1 every 20 um
     - route
     - +0.434
     - 0
     - +0.100
     - -
     - 0
     - -
   * - ``tch_top``
     - sign-off 20:59, same layout
     - sign-off
     - -0.267
     - -0.401
     - -
     - -
     - -
     - -
   * - ``tch_top``
     - 21:36, repair on extracted wires at 0.45 ns
     - route
     - +0.417 (extracted)
     - 0
     - +0.099
     - 45
     - 0
     - 583,134
   * - ``tch_top``
     - sign-off 21:49, commit 9630f2a layout, whole run
     - sign-off
     - +0.103
     - 0
     - +0.082
     - -
     - 0 (DRC deck)
     - 583,134
   * - ``tch_lane``
     - column floorplan, turned banks, ``FIFO_DEPTH`` 20, commit b815068
     - finish
     - +0.420
     - 0
     - +0.101
     - 126
     - 0
     - 566,338
   * - ``tch_lane``
     - sign-off 03:34, commit b815068, whole run
     - sign-off
     - +0.424
     - 0
     - +0.067
     - -
     - 0 (DRC deck)
     - 566,338
   * - ``tch_top``
     - column floorplan, ``FIFO_DEPTH`` 20, commit e96e249
     - finish
     - +0.399
     - 0
     - +0.095
     - 699
     - 0
     - 688,743
   * - ``tch_top``
     - sign-off 04:02, commit e96e249, whole run
     - sign-off
     - +0.190
     - 0
     - +0.022
     - -
     - 0 (DRC deck)
     - 688,743
   * - ``tch_lane``
     - sign-off 05:51, commit 69c0335, whole run
     - sign-off
     - +0.424
     - 0
     - +0.067
     - -
     - 0 (DRC deck)
     - 566,338
   * - ``tch_top``
     - sign-off 06:16, commit 69c0335, whole run (output setup failed)
     - sign-off
     - -0.168
     - -0.168
     - +0.091
     - -
     - 0 (DRC deck)
     - 694,665
   * - ``tch_lane``
     - sign-off 06:46, commit 14f12ee, whole run
     - sign-off
     - +0.252
     - 0
     - +0.106
     - -
     - 0 (DRC deck)
     - 566,880
   * - ``tch_top``
     - sign-off 07:06, commit 14f12ee, whole run (capacitance and antenna failed)
     - sign-off
     - +0.053
     - 0
     - +0.045
     - -
     - 0 (DRC deck)
     - 690,798
   * - ``tch_lane``
     - sign-off 07:38, commit 34d9f47, whole run
     - sign-off
     - +0.252
     - 0
     - +0.106
     - -
     - 0 (DRC deck)
     - 566,880
   * - ``tch_top``
     - sign-off 08:00, commit 34d9f47, whole run (flat shift hold -0.018)
     - sign-off
     - +0.335
     - 0
     - +0.067
     - -
     - 0 (DRC deck)
     - 699,575
   * - ``tch_lane``
     - sign-off 08:45, commit be2efaf, whole run (Release 1.0)
     - sign-off
     - +0.252
     - 0
     - +0.106
     - -
     - 0 (DRC deck)
     - 566,880
   * - ``tch_top``
     - sign-off 09:03, commit be2efaf, whole run (Release 1.0)
     - sign-off
     - +0.330
     - 0
     - +0.071
     - -
     - 0 (DRC deck)
     - 702,503
   * - ``tch_lane``
     - FIFO_DEPTH 14 measurement, flow of 84f201e at four threads
     - finish
     - +0.405
     - 0
     - +0.109
     - 108
     - 0
     - 477,316
   * - ``tch_top``
     - FIFO_DEPTH 14 measurement, flow of 84f201e at four threads
     - finish
     - +0.141
     - 0
     - +0.100
     - 2,117
     - 0
     - 590,591
   * - ``tch_lane``
     - FIFO_DEPTH 16 measurement, flow of 84f201e at four threads
     - finish
     - +0.388
     - 0
     - +0.115
     - 39
     - 0
     - 511,659
   * - ``tch_top``
     - FIFO_DEPTH 16 measurement, flow of 84f201e at four threads
     - finish
     - +0.441
     - 0
     - +0.086
     - 735
     - 0
     - 621,710
   * - ``tch_lane``
     - commit 40fea28, outlines at 62%
     - finish
     - +0.399
     - 0
     - +0.103
     - 44
     - 0
     - 509,877
   * - ``tch_top``
     - commit 40fea28, outlines at 62%
     - finish
     - +0.426
     - 0
     - +0.077
     - 111
     - 0
     - 623,348
   * - ``tch_lane``
     - sign-off, commit 40fea28, whole run
     - sign-off
     - +0.406
     - 0
     - +0.092
     - -
     - 0 (DRC deck)
     - 509,877
   * - ``tch_top``
     - sign-off, commit 40fea28, whole run
     - sign-off
     - +0.423
     - 0
     - +0.097
     - -
     - 0 (DRC deck)
     - 623,348
   * - ``tch_top``
     - local VDD strap over the vector band (commit 3a3e5dc), power-only sign-off without the lanes
     - sign-off, layout and timing
     - +0.329
     - 0
     - +0.097
     - -
     - -
     - -
   * - ``tch_top``
     - full-height local VDD strap, power-only sign-off without the lanes (not kept)
     - sign-off, layout and timing
     - +0.299
     - 0
     - +0.091
     - 41
     - 0
     - -
   * - ``tch_lane``
     - sign-off, commit 667f937, whole run (Release 1.1)
     - sign-off
     - +0.406
     - 0
     - +0.092
     - -
     - 0 (DRC deck)
     - 509,877
   * - ``tch_top``
     - sign-off, commit 667f937, whole run (Release 1.1)
     - sign-off
     - +0.329
     - 0
     - +0.097
     - -
     - 0 (DRC deck)
     - 623,477
   * - ``tch_top``
     - trial change on the base of commit 5eaa865 (250 um spare pitch), first spare choice
     - change
     - +0.065 (counters)
     - -
     - -
     - -
     - 0
     - -
   * - ``tch_top``
     - the same base, the mux first and the nor4 between
     - change
     - +0.649 (counters)
     - -
     - -
     - -
     - 0
     - -
   * - ``tch_top``
     - trial change on the base with a 180 um spare pitch (commit 2956090)
     - change
     - +0.963 (counters)
     - -
     - +0.288 (counters)
     - -
     - 0
     - -
   * - ``tch_lane``
     - sign-off, commit 2956090, whole run (base of Release 1.2)
     - sign-off
     - +0.375
     - 0
     - +0.085
     - -
     - 0 (DRC deck)
     - 515,660
   * - ``tch_top``
     - sign-off, commit 2956090, whole run (base of Release 1.2)
     - sign-off
     - +0.322
     - 0
     - +0.093
     - -
     - 0 (DRC deck)
     - 627,230
   * - ``tch_lane``
     - sign-off, commit 96239c0, whole run (Release 1.2, after the metal-only change)
     - sign-off
     - +0.367
     - 0
     - +0.085
     - -
     - 0 (DRC deck)
     - 515,658
   * - ``tch_top``
     - sign-off, commit 96239c0, whole run (Release 1.2, after the metal-only change)
     - sign-off
     - +0.322
     - 0
     - +0.093
     - -
     - 0 (DRC deck)
     - 627,225
   * - ``tch_lane``
     - trial of commit cee9bd9 (March gates, FIFO write-data groups, new clock trees)
     - recover
     - +0.403
     - 0
     - +0.100
     - -
     - 0
     - -
   * - ``tch_lane``
     - sign-off, commit 03208da, whole run (Release 1.3)
     - sign-off
     - +0.365
     - 0
     - +0.040
     - -
     - 0 (DRC deck)
     - 488,703
   * - ``tch_top``
     - sign-off, commit 03208da, whole run (Release 1.3)
     - sign-off
     - +0.326
     - 0
     - +0.100
     - -
     - 0 (DRC deck)
     - 605,924
   * - ``tch_lane``
     - sign-off, commit 3f70acc, whole run (lane at 63.1% utilization)
     - sign-off
     - +0.348
     - 0
     - +0.086
     - -
     - 0 (DRC deck)
     - 492,347
   * - ``tch_top``
     - sign-off, commit 3f70acc, whole run
     - sign-off
     - +0.360
     - 0
     - +0.103
     - -
     - 0 (DRC deck)
     - 621,470
   * - ``tch_lane``
     - sign-off, commit f90e830, whole run (Release 1.4)
     - sign-off
     - +0.354
     - 0
     - +0.066
     - -
     - 0 (DRC deck)
     - 487,185
   * - ``tch_top``
     - sign-off, commit f90e830, whole run (Release 1.4)
     - sign-off
     - +0.311
     - 0
     - +0.101
     - -
     - 0 (DRC deck)
     - 607,145
   * - ``tch_lane``
     - sign-off, commit 9c6e8b8, whole run (candidate of 1.5)
     - sign-off
     - +0.411
     - 0
     - +0.044
     - -
     - 0 (DRC deck)
     - 511,880
   * - ``tch_top``
     - sign-off, commit 9c6e8b8, whole run (candidate of 1.5)
     - sign-off
     - +0.025
     - 0
     - +0.051
     - -
     - 0 (DRC deck)
     - 657,540
   * - ``tch_lane``
     - sign-off, commit 4b70176, whole run (candidate of 1.5)
     - sign-off
     - +0.337
     - 0
     - +0.089
     - -
     - 0 (DRC deck)
     - 512,006
   * - ``tch_top``
     - sign-off, commit 4b70176, whole run (candidate of 1.5)
     - sign-off
     - +0.292
     - 0
     - +0.017
     - -
     - 0 (DRC deck)
     - 664,310
   * - ``tch_lane``
     - sign-off, layout of 46fe956, sign-off of e75300f (Release 1.5)
     - sign-off
     - +0.337
     - 0
     - +0.089
     - -
     - 0 (DRC deck)
     - 512,006
   * - ``tch_top``
     - sign-off, layout of 46fe956, sign-off of e75300f (Release 1.5)
     - sign-off
     - +0.405
     - 0
     - +0.100
     - -
     - 0 (DRC deck)
     - 654,374
   * - ``tch_lane``
     - sign-off, commit 07a6cf3, whole run (candidate of 1.6)
     - sign-off
     - +0.337
     - 0
     - +0.089
     - -
     - 0 (DRC deck)
     - 512,006
   * - ``tch_top``
     - sign-off, commit 07a6cf3, whole run (candidate of 1.6)
     - sign-off
     - +0.240
     - 0
     - +0.101
     - -
     - 0 (DRC deck)
     - 647,008
   * - ``tch_lane``
     - sign-off, commit dcf9071, whole run (Release 1.6)
     - sign-off
     - +0.337
     - 0
     - +0.089
     - -
     - 0 (DRC deck)
     - 512,006
   * - ``tch_top``
     - sign-off, commit dcf9071, whole run (Release 1.6)
     - sign-off
     - +0.264
     - 0
     - +0.102
     - -
     - 0 (DRC deck)
     - 667,717
   * - ``tch_top``
     - flow, commit 6b453b6, whole run
     - finish
     - -2.052
     - -23.304
     - +0.003
     - -
     - 0
     - -
   * - ``tch_top``
     - flow, commit 1e0aff4 (ECO locks unchanged cells)
     - finish
     - +0.394
     - 0
     - +0.012
     - -
     - 0
     - -
   * - ``tch_lane``
     - sign-off, commit b111fdb, whole run (Release 1.7)
     - sign-off
     - +0.335
     - 0
     - +0.061
     - -
     - 0 (DRC deck)
     - 514,548
   * - ``tch_top``
     - sign-off, commit b111fdb, whole run (Release 1.7)
     - sign-off
     - +0.340
     - 0
     - +0.091
     - -
     - 0 (DRC deck)
     - 675,840

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Decided
   * - ``bench_mutants.rst``
     - the tests that answer the mutant survivors, and the survivors left
   * - ``bench_first_pass.rst``
     - five RTL faults found by the first bench runs and their fixes
   * - ``fifo_model.rst``
     - the FIFO start rule and the fill target's reset value, from the model
   * - ``lane_layout.rst``
     - scan chain arrangement, reset trees, the bank channel and the routed repair of the lane
   * - ``top_layout.rst``
     - the top's routing over the lanes and its congestion at the SRAM row
   * - ``top_floorplan.rst``
     - the SRAMs at the corridor's ends, the top's power grid, and the repairs that closed its
       timing and slew
   * - ``bench_mutants.rst``, section at ``FIFO_DEPTH`` 16
     - the top's and the lane's own mutant draws at the new depth, and the lane's survivors left
       open while the bench is held unchanged
   * - ``bench_mutants.rst``, section at ``FIFO_DEPTH`` 20
     - the write pointer's reset fault and its fix, and the mutants at the new depth
   * - ``column_floorplan.rst``
     - the column floorplan with turned lane banks, every lane and top attempt on the way, the
       placement density and margins of the final layout, and its whole sign-off run
   * - ``netlist_tests.rst``
     - memory BIST of all 15 SRAMs, the scan shift of the 20 chains and the reset check on the
       netlists of the release run (commit be2efaf), each with its failing case, and what was
       not run
   * - ``ir_power_virus.rst``
     - drop maps of both levels and rails on the power virus from the same run, the hot spots
       and their causes, the toggle rates in its activity, and the input ports that an earlier
       activity left silent
   * - ``ir_hot_spots.rst``
     - the static drop hot spots of Release 1.3 traced to their causes, the second straps at the
       lane edges, the spread west pins and the lane's south-edge padding, the spots before and
       after, the timing of the same layouts, and the spots that stay open
   * - ``lane_1_6.rst``
     - the lane's congestion east of the fail log and its hot spot below it, traced to the fail
       log lying across the lane, three layouts with the fail log turned that clear both, and the
       top's congestion on their views, for which none was taken into Release 1.6
   * - ``routing_1_6.rst``
     - the top's congestion at global route by region and layer before and after the blind lane
       antenna diodes went and the spacing rule moved to the trees' roots, the check on given-up
       rules, the port band's cells, timing, and the column and channel 2/3 that stay congested
   * - ``plan_1_6.rst``
     - the plan of Release 1.6 as it was reviewed: routing, lane clocks, shift hold, hot spots and
       the release run
   * - ``lane_clocks_1_6.rst``
     - the far lanes' own ``clk_core`` drivers, the lane clock delay and trims, the scan clock
       lead taken from the lane view, the shift hold repair as the ECO's last timing step, and the
       layouts tried on the way
   * - ``release_1_7.rst``
     - Release 1.7: the five faults of Release 1.6 with their causes, fixes and failing bench
       cases, the ECO's locked legalization, the layouts tried for congestion and utilization,
       the release run against Release 1.6's figures, the drop hot spots, and what was not met
   * - ``release_1_6.rst``
     - Release 1.6: the layout derivative of Release 1.5, its release run and the two runs before
       it, the grid's via stacks at three cuts and the stranded buffers that the ECO moves back,
       congestion and given-up rules by region against 1.5, the narrower columns that were tried,
       the lane clock table, hold by mode and corner, the drop hot spots, the power table against
       1.5, and what was not met
   * - ``release_1_5.rst``
     - Release 1.5: ``FIFO_DEPTH`` 18 on the outline with 28.80 um channels and strips, the three
       candidate runs and their causes, the track use of the routed channels, the drop hot spots
       against Release 1.4 and the four that stay, the clock spread and arrivals, the worst slack
       of each mode, the power table against Release 1.4 and the spares' reach
   * - ``plan_1_5.rst``
     - the plan of Release 1.5 as it was reviewed: depth, outline, straps, clock balance, tests
   * - ``fifo_depth_layouts.rst``
     - the finished layouts at ``FIFO_DEPTH`` 14, 18 and 20 beside 16's, their placed counts,
       outlines and flow timing, and the choice of 18
   * - ``release_1_4.rst``
     - Release 1.4: the tests added with their failing cases, the drop hot spots before and after,
       the spares' reach, the margins of the vector outputs and the Gray pointer with their
       causes, the power table against Release 1.3, the worst slack of each mode, and the
       release run with the utilization miss of the run before it
   * - ``outline_plan.rst``
     - the outline for ``FIFO_DEPTH`` 18: lane and die sizes, the 28.80 um channels and strips from
       the track use of Release 1.4's routed channels, the four straps of each span and the
       global-route tries
   * - ``outline_1_5.rst``
     - the layouts on that outline: the drop hot spots against Release 1.4, the padded drivers of
       the ``vec_lane`` pins, spare reach, utilization and timing, and what stays unchecked
   * - ``hot_spots_1_6.rst``
     - the top's channel 0/1 drop hot spots of Release 1.5 traced to the ``vec_in`` repeaters of the
       place stage's repair, the buffer limit of the channels and strips with its check and case,
       three attempts, the spots and the rule on both layouts, and the timing, utilization and
       congestion that moved
   * - ``bist_faults.rst``
     - memory BIST with a stuck bit in one SRAM of each type on the RTL and the netlists, the
       sign-off bench with a faulty word, and the check for unknown read data in a March compare
   * - ``gate_compare.rst``
     - the gated RTL against Release 1.2's ungated RTL at every port and clock edge, why a gate
       held open is no reference, and the bench at the other FIFO depths
   * - ``wander.rst``
     - the wander run at ``FIFO_DEPTH`` 14 to 20: the fill at the start, the drifts that pass and
       fail either way, its failing cases and those of the workload's counts, and the refusal of
       depth 6
   * - ``release_1_3.rst``
     - Release 1.3: power by class and unit against Release 1.2, what each change gained, the
       activity held equal, size, timing with the worst paths of each mode, the drop maps and
       hot spots, and the release run
   * - ``release_1_2.rst``
     - Release 1.2: the spare-cell reserve and its pitch, the base's whole sign-off run and its
       rebuild, the metal-only change of the saturating error counters with the spares that it
       used, and the release run
   * - ``release_1_1.rst``
     - Release 1.1: ``FIFO_DEPTH`` 16 from the placed cell counts at 14 and 16, the growth factors
       that put both levels at 62%, the local VDD strap at the column's east edge, and the whole
       sign-off run of the release
   * - ``release.rst``
     - Release 1.0: the scan clock's balance across the trees, the muxes kept in place, vias
       extracted as sign-off does, the ECO's limits at the slow corner, the bench's input
       drive for the activity count, and the whole sign-off run of the release
   * - Clock spread of ``clk_core``
     - the rise of the ``clk_core`` spread in Release 1.4 traced to a top clock net routed round
       the request log's SRAM, the move of clock loads to their own side of an SRAM, the spacing
       rule on the lane clock nets, and the top runs that tested them
