Release 1.4
===========

Release 1.4 closes what Release 1.3 left open, on the same RTL and the same power virus. The
testbench takes new runs again, the top's power grid gets local straps where the drop hot spots
stood, the spare reserve reaches ``rx_clk`` and the top's port band, and the layout wins back the
margins of the vector outputs and of the lane's Gray pointer in shift. ``FIFO_DEPTH`` stays 16,
and Release 1.3 stays buildable from its commit.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` of commit f90e830 on an empty ``build/``, at eight
layout threads, in a checkout beside the locked files, then ``make equiv-final``,
``make views`` (two threads), ``make spare-list``, ``make spare-map``, ``make ir-map`` and
``make power-table POWER_BEFORE=<the build of Release 1.3's run>`` on the same build (07:42 to
08:30 UTC on 2026-12-25).

.. code-block:: text

   SIGNOFF PASS tch_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tch_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  goals        5 of 5 items passed
   PASS flat timing: 0 misses
   PASS skew build/physchk/flat/func_slow.arrivals.tsv: 0.527 ns (at most 0.7 ns)
   PASS utilization: 62.5% (target 62% +- 1)
   PASS utilization: 62.0% (target 62% +- 1)
   PASS ir_sram: worst u_lane0/u_fail_log.u_sram.u_macro/VDD! at 0.415% (0.519% at 1.25 times the power)
   gate-compare: the status gate without its event term differs at reg_rdata as it must
   SIGNOFF_EXIT 0
   EQUIV 0
   views: 26 files in build/views

Every project check of ``make signoff`` passed with its failing case: flat timing, skew,
utilization, spares, channels, drop at the SRAM pins, metal area at the lanes' edges, the
floorplan check, the taps, scan shift through 20 chains, the four-state reset, memory BIST on
the final netlists with the stuck-bit cases and the March read check, and the comparison of the
gated RTL with the ungated RTL of Release 1.2. Both routed netlists are equivalent to the RTL.
The top's ``drc`` row was tried again and stays: sign-off 1.6d still checks ``tch_lane`` as a
black box in the top's GDS and notes that nothing fails under the row.

An earlier whole run of commit 3f70acc passed both sign-off runs but failed
``make utilization`` and ``make check-floorplan``, with the lane at 63.1%: the lane's repair on
extracted wires put a ``buf_1`` on about 700 scan data inputs of the FIFO entries and compare
slots to reach its 0.1 ns hold margin. Commit f90e830 gives that repair 0.05 ns in the lane,
which sign-off's own 0.05 ns hold uncertainty stands beside, and the release run's lane ECO
added no cell.

Tests added
-----------

Each new test was first seen to fail on the fault that it is for and passes on the design. The
bench's twelve runs and their figures are those of Release 1.3: all 78 bench figures of each
level's report are equal in both release runs, and the toggle rates of the pin, vector and
FIFO buses and the SRAM duties were compared equal by ``scripts/toggle_rates.py``.

.. list-table::
   :header-rows: 1

   * - Test
     - What it runs
     - Seen to fail on
     - Where
   * - ``drive_slot``
     - The lane's own bench (``tb/tch_lane_tb.sv``): lone requests, pairs over both banks, threes
       and one four in consecutive cycles, each burst's cycle and row data, the collision bit
       and ``DRIVE_COUNT``
     - Hand forms of lane mutant 24 and top mutants 90, 100 and 101 (``make bench-cases``)
     - Extra bench of the lane's sign-off
   * - ``bist_reset``
     - A core reset of 8 cycles 2,000 cycles into a March session, a register read and a table
       packet in the first cycle after it, then a whole session that passes
     - A March result that loses its core reset (``make bench-cases``)
     - Extra bench of the top's sign-off
   * - ``fast_covered``
     - Now 18,000 paced core cycles at one idle entry in 31 and 32, against the worst case of
       9 x 1,890 = 17,010 cycles
     - One idle entry in 34, where the FIFOs overflow within the run
     - Main bench
   * - Stuck bit in one SRAM of each type
     - BIST with bank 1 of lane 2 (512x64), the fail log of lane 1 (256x32) and map 0 (512x32)
       each holding one stuck bit, on the RTL and both netlists: ``MBIST`` and the lanes'
       ``BIST`` registers name that SRAM alone
     - A fault file that names the wrong SRAM, and a clean run judged as a fault run
     - ``make bist-fault``, in ``make bist-netlist``
   * - Faulty word in the sign-off bench
     - ``tch_fault_tb`` with lane 0's bank 1 stuck at 1 and at 0, through the lane's model of the
       512x64 SRAM (``tb/bist/sram_512x64_fault_model.sv``), which is the kit's core model
       without a plusarg
     - Lane mutant 32, which it catches
     - Extra bench of the lane's sign-off
   * - Unknown read data in a March compare
     - An assertion bound into ``tch_march`` in four-state simulation of the RTL's ``bist`` and
       ``bist_traffic``, at least 1,280 compares in each of the 15 Marches
     - One bit of lane 3's bank 0 left unknown (``tests/cases/bist_read_unknown.txt``)
     - ``make bist-xcheck``, in ``make bist-netlist``
   * - Gated against ungated
     - The twelve runs on this RTL and on Release 1.2's, every output port of ``tch_top`` on
       every edge of every clock (980,175 edges), also from random register values and in four
       states
     - The lane's status gate without its event term
     - ``make gate-compare``, in ``make signoff``
   * - Other FIFO depths
     - ``resets``, ``workload`` and ``latency`` at ``FIFO_DEPTH`` 14, 18 and 20
     - Depth 6, where no fill is allowed (a listed miss, ``make fifo-depths``)
     - ``make fifo-depths-range``, in CI

A gate held open is no ungated reference: the enable of 21 of the 47 gate groups holds the
group's load condition, and ``make gate-open`` fails every run (runs record "Gated RTL against
ungated RTL, and other FIFO depths"). The comparison is therefore made with Release 1.2's RTL,
which the clone must hold, so it runs in ``make signoff`` and not in CI.

Coverage and mutants, from the release run (the top's bench with the extra benches):

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 1.3
     - Top 1.4
     - Lane 1.3
     - Lane 1.4
   * - Lines
     - 99.37%
     - 99.37%
     - 98.61%
     - 98.89%
   * - Branches
     - 98.43%
     - 98.43%
     - 98.09%
     - 99.62%
   * - General draw
     - 30 of 30
     - 30 of 30
     - 28 of 30
     - 30 of 30
   * - Control draw
     - 16 of 20
     - 16 of 20
     - 18 of 20
     - 18 of 20

Sign-off notes that at a release (``--release``) only the design's own bench counts: the lane's
general draw is then 93.3% (survivor 32 stays), its lines 98.6% and branches 98.1%. The top's
survivors 90, 100 and 101 act on the drive slot, which the top never fills (specification,
Drive slot); 107 and the lane's 95 and 109 are answered in ``runs/bench_mutants.rst``.

Drop hot spots
--------------

A hot spot is a connected group of 10 um bins above the level's 99th percentile, and its excess
is its worst drop less the median of a 40 um ring around it, in percent of the 1.2 V supply
(``make ir-map``; every spot listed with ``scripts/ir_map.py --spots 60``). Release 1.3's run
had 16 spots over 0.06%, and the release run has 8, all in the top. The causes, traced on
1.3's own power and voltage files, and the three attempts on each remaining spot are in the run
record "Static drop hot spots after Release 1.3".

.. list-table::
   :header-rows: 1

   * - Spot (x, y in um)
     - Rail
     - Excess 1.3
     - Excess 1.4
     - Change
   * - Lane south edge, 0-600 x 0-30
     - VDD, VSS
     - 0.066, 0.066
     - under 0.06
     - every cell of the 30 um band padded by half its width on each side
   * - Top west edge, 0-30 x 210-260
     - VDD, VSS
     - 0.107, 0.101
     - under 0.06
     - west pins spread evenly over their band, second VSS strap in the strip
   * - Channel 2/3, 3130-3160 x 400-440
     - VDD
     - 0.120
     - under 0.06
     - second VDD strap in the channel
   * - Channel 0/1, 820-850 x 410-640
     - VSS
     - 0.169, 0.151, 0.081, 0.072, 0.078
     - 0.079 (430-440)
     - second VSS strap in the channel, pin spreading
   * - Channel 0/1, 820-850 x 420-510
     - VDD
     - 0.075, 0.068
     - under 0.06
     - pin spreading
   * - Channel 2/3, 3130-3160 x 410-590
     - VSS
     - 0.087, 0.081, 0.062
     - 0.067 (570-580), 0.063 (540-550)
     - open, no room for a second VSS strap
   * - Channel 0/1 above the vector band, 820-850 x 710-1010
     - VSS
     - 0.112
     - 0.159 (780-940), 0.074, 0.063
     - open, the straps end at the band's top (794 um)
   * - Channel 0/1, 820-850 x 990-1010
     - VDD
     - under 0.06
     - 0.072
     - open
   * - Top west edge, 0-30 x 460-470
     - VDD
     - under 0.06
     - 0.093
     - open, the spread pins' port buffers

.. list-table:: Worst static drop at 1 x (sign-off ``ir``)
   :header-rows: 1

   * - Level and rail
     - Release 1.3
     - Release 1.4
   * - Lane VDD
     - 0.0750%
     - 0.0635%
   * - Lane VSS
     - 0.0747%
     - 0.0620%
   * - Top VDD
     - 0.4937%
     - 0.4702%
   * - Top VSS
     - 0.5506%
     - 0.5553%
   * - Worst SRAM pin, levels added
     - 0.412%
     - 0.415%

The top's worst VSS drop rose by 0.005% and stands in the channel between lanes 0 and 1 above
the vector band, where the ``vec_in`` repeaters draw through the channel's single east-edge
via stack. Straps over the lanes' full height there cleared it in a trial but left Metal5
shorts over lane 1, and padding the channel's cells cost 0.68 ns of setup on ``vec_credit``.
The maps are ``runs/ir_tch_lane_VDD.png``, ``runs/ir_tch_lane_VSS.png``,
``runs/ir_tch_top_VDD.png`` and ``runs/ir_tch_top_VSS.png``.

Spares
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.3
     - Lane 1.4
     - Top 1.3
     - Top 1.4
   * - Groups
     - 23 of 23 cells
     - 23 of 18 cells
     - 24 of 23 cells
     - 24 of 18 cells and 4 of 16 on the port band
   * - Spare cells, share of placed cells
     - 529, 2.40%
     - 414, 1.94%
     - 552, 1.72%
     - 496, 1.55%
   * - Spare flops on ``rx_clk``
     - 0
     - 23
     - 0
     - 24
   * - Cells over 500 um from a group
     - 0
     - 0
     - 2,285
     - 534

The top's count was measured on Release 1.3's layout by the same script (2,273 in Release
1.2). The 534 cells left lie in the channels and strips 400 to 800 um above the band, mostly
antenna diodes at the lane pins and bus repeaters. The band's groups hold no flop, since flops
there drew both clock trees over lane 2 on Metal5 and left routing violations in two trials.

Margins
-------

Flat setup to ``vec_out`` fell in Release 1.3 because the vector pipeline's last stage took
the clock 0.23 ns later than in Release 1.2 (3.30 ns against a reference of 2.75 ns, 3.07
and 2.64 ns in 1.2), under the ``buf_2`` leaves, while its data path stayed at 3.20 ns. The
top's own timing judges the outputs against the mean arrival at the top's registers, about
0.2 ns after the die's, and reads the 1.8 mm wires to the east edge lighter than sign-off.
The layout now asks ``vec_out`` for 0.25 ns more setup, and the ECO repairs setup once more on
the wires scaled as sign-off reads them. In the release run no ``vec_out`` endpoint is among
the ten worst ``clk_core`` endpoints of flat timing, so each keeps more than +0.32 ns.

The lane's shift hold into its Gray pointer synchronizer fell because the core tree reached
the first stage 0.144 ns after the ``rx_clk`` tree reached the pointer at the fast corner,
0.107 ns in Release 1.2. Each pointer bit now passes a delay cell ahead of the first stage.
Timed at the fast corner with sign-off's extraction, the shift constraints and 5% derate in a
session of the layout tool, the pointer paths read +0.10 ns in the release run against
+0.02 ns on Release 1.3's layout, where sign-off read +0.040 ns. The lane's worst hold is now
+0.066 ns, at the BIST enable and write enable of the drive banks, which the lower routed hold
margin leaves closer than before (+0.117 ns in the functional modes of 1.3).

.. list-table:: Worst slack of each mode and corner (ns)
   :header-rows: 1

   * - Run
     - func slow setup
     - func fast hold
     - shift fast hold
     - shift slow setup
   * - Lane sign-off
     - +0.354
     - +0.066
     - +0.066
     - +17.50
   * - Top sign-off
     - +0.311
     - +0.101
     - +0.101
     - +17.37
   * - Flat timing
     - +0.188
     - +0.053
     - +0.053
     - +17.05

``mbist`` equals ``func`` in every row. Flat timing's worst setup path is the command FIFO read
index into ``u_cmd_capture.main_sample[113]`` (+0.188 ns, +0.062 ns to ``vec_out[188]`` in
1.3), and its worst hold is the drive bank's BIST enable in lanes 0, 2 and 3 (+0.053 ns,
+0.073 ns on the lane's Gray pointer in 1.3). The ``clk_core`` spread over the 13,134 clock
pins grew from 0.388 to 0.527 ns at slow and from 0.181 to 0.248 ns at fast, since the top's
registers now take the clock 3.13 to 3.52 ns against the lanes' 3.00 to 3.30 ns. It is within
the 0.7 ns limit, and its cause was not traced further.

Power
-----

``make power-table`` on both runs. The rise comes from the spare flops on ``rx_clk``, which the
clock switches in every cycle, and from the repeaters and port buffers of the moved west pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Goal
   * - ``tch_lane``
     - 51.69 mW
     - 52.06 mW
     - at most 60.0 mW
   * - ``tch_top``, the die with its four lanes
     - 274.3 mW
     - 275.2 mW
     - at most 318.0 mW
   * - ``tch_top``, its own cells
     - 67.57 mW
     - 66.95 mW
     - -

.. code-block:: text

   tch_lane                     cells (1.3)  mW (1.3)  cells (1.4)  mW (1.4)  change mW
   flops                        5085         23.37     5085         23.40     +0.03
   clock buffers                1728         4.84      1743         4.88      +0.04
   hold buffers                 1214         0.33      679          0.28      -0.05
   repair buffers               2768         1.37      2751         1.45      +0.08
   spares                       529          0.16      414          0.32      +0.16
   total                        52302        51.69     51717        52.06     +0.37
   tch_top
   clock buffers                3918         7.01      3959         6.83      -0.18
   port buffers                 1462         7.61      1464         6.96      -0.64
   repair buffers               4949         10.43     4880         10.58     +0.15
   spares                       552          0.16      496          0.33      +0.17
   total                        67702        67.57     67999        66.95     -0.62

Size
----

The die, lanes, channels and pins keep their place: 3977.76 x 1598.94 um, lanes of 797.76 x
1576.26 um, channels of 20.16 um. The lane places 21,382 cells (414 spares) and the top 32,014
(496 spares), 117,542 in all and 115,390 without spares, against the estimate of about 124,000.
Synthesis gives 15,220 and 18,449 cells as in Release 1.3.

A local ``.ci/run`` on a clean clone of commit e54dd7a (the release commit with its records so
far), with an empty ``HOME``, passed 13 of 13 steps in 16 minutes (08:29 to 08:45 UTC), the
faulted RTL copies of ``make bench-cases`` and ``make fifo-depths-range`` among them.

What was not run or not met
---------------------------

- Eight hot spots of the top stay over 0.06% (table above), and the top's worst VSS drop rose
  by 0.005%.
- The ``clk_core`` spread rose to 0.527 ns, and its cause was not traced.
- ``make gate-open`` and ``make fifo-depths`` fail as listed misses, and ``gate-compare`` needs
  Release 1.2's commit in the clone.
- Sign-off runs neither extra bench on the netlists; ``drive_slot`` and ``bist_reset`` passed on
  the synthesized netlists in the simulator outside sign-off.
- Glitch power is left out, as the activity comes from a simulation without cell delays.
