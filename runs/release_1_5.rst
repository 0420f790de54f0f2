Release 1.5
===========

Release 1.5 is Release 1.4 at ``FIFO_DEPTH`` 18, laid out on a new outline whose channels and
edge strips are 28.80 um wide and carry two TopMetal1 straps of each rail, with the top's clock
tree mended where the ``clk_core`` spread had grown. The function is 1.4's at the new depth, the
reset fill target stays 6, and the limits and the power virus are unchanged. Release 1.4 stays
buildable from its commit. The plan of the change is the runs record "Plan of Release 1.5", and
its review is in the design review (Release 1.5 review).

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` of commit 46fe956 on an empty ``build/`` at eight
layout threads laid out both levels, and its sign-off runs were stopped when the lane's had
begun, because the top's supply sources in ``signoff/tch_top.toml`` still stood at the taps of
the outline before the growth factor of 1.36. Commit e75300f changes only those ten
coordinates, which no layout stage reads, and ``make signoff SIGNOFF_FLAGS=--record`` of it on
the same build found every stage up to date and ran both sign-off runs and every project check
(14:15 to 14:52 UTC). ``make equiv-final``, ``make views`` (two threads), ``make spare-list``,
``make spare-map``, ``make ir-map`` and ``make power-table POWER_BEFORE=<the build of Release
1.4's run>`` followed on the same build.

.. code-block:: text

   SIGNOFF PASS tch_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tch_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  goals        5 of 5 items passed
   PASS flat timing: 0 misses
   PASS skew build/physchk/flat/func_slow.arrivals.tsv: 0.302 ns (at most 0.7 ns)
   PASS utilization: 61.9% (target 62% +- 1)
   PASS utilization: 61.3% (target 62% +- 1)
   PASS channel u_lane0 to u_lane1: 28.80 um (at most 30 um)
   PASS ir_sram: worst u_lane3/u_fail_log.u_sram.u_macro/VSS! at 0.422% (0.527% at 1.25 times the power)
   PASS check_taps: 10 sources on the floorplan's taps
   SIGNOFF_EXIT 0
   EQUIV 0
   views: 26 files in build/views

Every project check of ``make signoff`` passed with its failing case: flat timing, skew,
utilization, spares, channels, drop at the SRAM pins, metal area at the lanes' edges, the
floorplan check, the taps, scan shift through 20 chains, the four-state reset, memory BIST on
the final netlists with the stuck-bit cases and the March read check, and the comparison of the
gated RTL with the ungated RTL of Release 1.2 at depth 18. Both routed netlists are equivalent
to the RTL. The top's ``drc`` row was tried again and stays: sign-off 1.6d still checks
``tch_lane`` as a black box in the top's GDS.

A local ``.ci/run`` on a clean clone of commit e75300f, with an empty ``HOME`` and four cores,
passed 14 of 14 steps in 28 minutes (14:32 to 15:01 UTC), the wander run, the faulted RTL
copies of ``make bench-cases`` and ``make fifo-depths-range`` with the odd-depth check among
them.

Candidate runs
--------------

Three whole runs came before the release run, each from an empty ``build/``, and each failed
at least one check. Their causes and the changes that followed:

.. list-table::
   :header-rows: 1

   * - Commit
     - What failed
     - Cause
     - Change
   * - 9c6e8b8
     - Top ``clocks``: ``u_hs_engine.u_read_queue.slot[2]`` at 222 ps of clock slew against
       150 ps. Flat timing: ``scan_out[7]`` 0.265 ns short of setup, and one FIFO word into
       lane 0's deskew 0.014 ns short of hold in shift. Skew 0.545 ns.
     - The route stage padded the column's ``vec_lane`` drivers again after its hold repair,
       and legalization moved that flop 1,160 um into channel 2/3, 830 um from its clock
       buffer. The lane's scan outputs took 2.9 ns inside the lane (an ``inv_1`` on a long
       wire) under the lane's 3.5 ns budget, and the top adds 1.3 ns on its way to the north
       edge. Lane 0 took ``clk_core`` 0.16 ns after lane 1 (its clock net reads 0.140 pF and
       1,305 ohm against 0.070 pF and 504 ohm on the east side), while the scan clock balance
       aims at the mean over the lanes.
     - No padding at the route stage; the lane's scan outputs take a 5.0 ns output budget;
       the scan clock lead rises from 0.2 to 0.3 ns.
   * - 4b70176
     - Flat timing: two ``pe_rx`` bits into lanes 1 and 2 0.009 ns short of hold in shift.
       ``make utilization``: the top at 63.2%.
     - The larger scan clock lead moves the lanes' ``rx_clk`` later against the ports. The
       route stage's hold repair added 606 buffers, against 268 in the run before.
     - South-bus hold margin from 0.03 to 0.06 ns; the top's growth factor from 1.34 to 1.36,
       which widens the column by 10.08 um.
   * - a67ee6d
     - Top ``slack``: ``u_reg_port.reg_rdata[14]`` 0.052 ns short of setup; ``electrical``:
       ``reg_rdata[30]`` at 2.52 ns of slew against 2.507 ns.
     - The ECO's last repair on the scaled wires had left the path at +0.100 ns. Its last gate,
       a ``nand3_1``, drives 133 fF at 1.8 ns of slew, where a small change of load moves the
       delay far.
     - The top's last repair keeps 0.25 ns of setup and 10% of slew.

Sign-off passed at both levels in the second of them (commit 4b70176). The first ran without
``--record``, so both levels also failed sign-off's ``record`` check there on the new size, and
the lane passed every other check in all three.

Depth
-----

The depth table of finished layouts is the runs record "FIFO depth layouts": 112,189 placed
cells at 14, 117,542 at 16, 126,344 at 18 and 130,157 at 20, so 18 comes nearest the
requirements' 124,000. The release layout at 18 on the new outline places 126,260 cells
(123,818 without spares): 22,722 in each lane (450 spares) and
35,372 in the top (642 spares). Synthesis gives 16,472 and
20,253 cells.

At 18 ``FILL_MAX`` is 12, the fill targets run from 3 to 10 and a lane flags overflow above 15.
The FIFOs absorb 6 DUT cycles of wander, 4 ahead and 2 behind at the reset target of 6, and
target 7 splits them evenly (Cloudy-TCH interface, Alignment FIFOs). ``make wander`` drifts the
DUT clock at every target and two phases to exactly ``FILL_MAX`` and ``FILL_MIN`` and one entry
past each (runs record "DUT clock wander"), and the FIFO read model holds at target 10 and
leaves the range at 11 (Protocol models, Runs).

Outline, channels and straps
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - Lane
     - 797.76 x 1576.26 um
     - 812.64 x 1606.50 um
   * - Die
     - 3977.76 x 1598.94 um, 6.360 mm2, 2.49:1
     - 4077.12 x 1629.18 um, 6.642 mm2, 2.50:1
   * - Command column, channels, edge strips, port band
     - 692.64, 20.16, 23.04, 15.12 um
     - 703.68, 28.80, 28.80, 15.12 um
   * - Utilization, lane and top
     - 62.5%, 62.0%
     - 61.9%, 61.3%

Each channel and strip holds four 2.6 um TopMetal1 straps, ``VDD``, ``VSS``, ``VDD`` and
``VSS`` from the west, over the lanes' height, each with a five-cut via stack at every rail of
its net, in place of the grid's own straps, so that no row point lies more than 10.44 um from a
stack of either rail. The sizing and the global-route tries are in the runs records "Outline
for FIFO_DEPTH 18" and "Outline at FIFO_DEPTH 18: channels, straps and drop hot spots". The
track use of the release layout's
routed channels, from ``make channel-tracks``:

.. code-block:: text

   span          width layer   tracks  pads  free   mean  worst        band    use
   channel 0/1   28.80 Metal2      60    24    36    9.4     42      19-119 116.7%
   channel 0/1   28.80 Metal4      60    24    36   17.1     54      19-119 150.0%
   channel 0/1   28.80 Metal5     238     0   238   19.2     48     219-319  20.2%
   channel 2/3   28.80 Metal2      60    24    36   14.5     46      19-119 127.8%
   channel 2/3   28.80 Metal4      60    24    36   23.2     58      19-119 161.1%
   channel 2/3   28.80 Metal5     238     0   238   13.2     35     319-419  14.7%
   channel 2/3  congestion over the lanes' height: 308 gcell edges, 845 tracks over capacity

Drop hot spots
--------------

A hot spot is a connected group of 10 um bins above the level's 99th percentile, and its excess
is its worst drop over the median of a 40 um ring around it, in percent of the supply, at 1 x
the power-virus power (``scripts/ir_map.py --spots 60`` on sign-off's IR runs).

.. list-table:: Static drop at 1 x and the worst hot spot
   :header-rows: 1

   * - Level and rail
     - Worst drop, 1.4
     - Worst drop, 1.5
     - Worst excess, 1.4
     - Worst excess, 1.5
     - Spots over 0.06%, 1.5
   * - Lane ``VDD``
     - 0.0635%
     - 0.0844%
     - 0.048%
     - 0.065%
     - 1
   * - Lane ``VSS``
     - 0.0620%
     - 0.0818%
     - 0.044%
     - 0.063%
     - 1
   * - Top ``VDD``
     - 0.470%
     - 0.412%
     - 0.093%
     - 0.096%
     - 1
   * - Top ``VSS``
     - 0.555%
     - 0.466%
     - 0.159%
     - 0.071%
     - 1

The top's worst drop fell on both rails, and the spots over 0.06% fell from 8 to 4, but the
target of none is not met. Two lie in the top at the same place, channel 0/1 at 850 to 880 um
across and 910 to 920 um up, above the vector band: 20 to 38 cells around the repair buffers
on the ``vec_in`` paths into the first vector stage (``rebuffer2271``, ``rebuffer2318``), 0.096%
over their ring on ``VDD`` and 0.071% on ``VSS``. The layouts of this outline in the runs record "Outline at FIFO_DEPTH 18:
channels, straps and drop hot spots" had every top spot at 0.048% or less; the repair buffers'
place changes from run to run, and nothing in the flow keeps them apart in the channels. Two
lie in the lane below the fail log, 130 to 470 um across and 530 to 550 um up, 0.065% on
``VDD`` and 0.063% on ``VSS``, where one row under the fail log's keep-out holds its flops,
drivers and 41 ties at 100% of its sites; the outline's own layout had 0.055% there. One
attempt padded the 583 cells of the 60 um band below the keep-out as the south edge is padded,
and placement failed 2,938 sites short. The levels' drop stays far inside the requirements'
limits: with the levels added, 0.620% on ``VDD`` and 0.684% on ``VSS`` at 1.25 times the power
against 2%, and 0.527% at the worst SRAM pin against 1.5%.

The maps are ``runs/ir_tch_lane_VDD.png``, ``runs/ir_tch_lane_VSS.png``,
``runs/ir_tch_top_VDD.png`` and ``runs/ir_tch_top_VSS.png``.

Clock spread
------------

The rise from 0.388 ns in Release 1.3 to 0.527 ns in Release 1.4 came from one ``clk_core``
net of the top's tree that fed the request log's clock gates south of its SRAM and a repeater
north of it. It was routed round the SRAM to 1,478 um, sign-off read 0.24 pF on it against
0.15 pF in the tree builder's estimate, and the 107 registers behind it took the clock 0.16 ns
after the rest of the top (runs record "Clock spread of clk_core"). The top's tree step now
moves each clock load beyond a column SRAM to a buffer of its branch on its own side, gives the
nets into the lanes' clock pins the tree's spacing rule and sets the lanes' ``clk_core`` one
``buf_8`` later.

.. list-table:: Late ``clk_core`` arrival at the slow corner, flat timing (ns)
   :header-rows: 1

   * - Level
     - Release 1.4
     - Release 1.5
   * - Top registers and SRAMs
     - 3.132 to 3.522
     - 3.262 to 3.544
   * - ``u_lane0``
     - 3.022 to 3.301
     - 3.352 to 3.564
   * - ``u_lane1``
     - 2.995 to 3.275
     - 3.273 to 3.485
   * - ``u_lane2``
     - 2.996 to 3.275
     - 3.269 to 3.481
   * - ``u_lane3``
     - 3.022 to 3.302
     - 3.349 to 3.560
   * - Spread, slow / fast
     - 0.527 / 0.248
     - 0.302 / 0.150

The spread is 0.302 ns at slow, within the aim of 0.40 ns, and 0.150 ns at fast. The top's own
registers span 0.282 ns and each lane's 0.212 ns (0.286 ns in Release 1.4). The lanes at the far
ends of the shared lane clock nets, 0 and 3, take the clock about 0.08 ns after lanes 1 and 2;
the latest pin is a lane 0 compare mask at 3.564 ns. In the lane's own sign-off the mean
``clk_core`` arrival from its pin is 1.623 ns at slow and its skew 0.200 ns; in the top's the
mean arrival from the port is given by the flat ranges above.

Timing
------

.. list-table:: Worst slack of each mode and corner (ns)
   :header-rows: 1

   * - Run
     - func slow setup
     - func fast hold
     - shift fast hold
     - shift slow setup
   * - Lane sign-off
     - +0.337
     - +0.089
     - +0.089
     - +17.88
   * - Top sign-off
     - +0.405
     - +0.100
     - +0.100
     - +17.60
   * - Flat timing
     - +0.319
     - +0.073
     - +0.002
     - +17.37

``mbist`` equals ``func`` in every row. Flat timing's worst setup path lies inside each lane's drive unit (+0.319 ns), its worst
functional hold runs from a lane's BIST into its fail log (+0.073 ns), and its worst hold in
shift is ``pe_rx1_data[1]`` into lane 1's sample flop at +0.002 ns, with ``pe_rx2_data[1]`` at
+0.003 ns: the scan clock lead of 0.3 ns sets the lanes' ``rx_clk`` later against the ports,
and the south-bus hold margin of 0.06 ns took these bits from -0.009 ns to just above zero.
The lanes' scan outputs, 0.265 ns short in the first candidate, are not among the three worst
setup paths at slow.

Power
-----

``make power-table`` on both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Goal
   * - ``tch_lane``
     - 52.06 mW
     - 53.40 mW
     - at most 60.0 mW
   * - ``tch_top``, the die with its four lanes
     - 275.2 mW
     - 281.8 mW
     - at most 318.0 mW
   * - ``tch_top``, its own cells
     - 66.95 mW
     - 68.18 mW
     - -

.. code-block:: text

   tch_lane                     cells (1.4)  mW (1.4)  cells (1.5)  mW (1.5)  change mW
   flops                        5085         23.40     5373         23.31     -0.09
   SRAMs                        3            16.57     3            16.57     +0.00
   clock buffers                1743         4.88      1578         5.09      +0.21
   clock gates                  56           0.17      58           0.18      +0.01
   port buffers                 368          1.40      370          1.33      -0.06
   hold buffers                 679          0.28      813          0.23      -0.05
   repair buffers               2751         1.45      2891         1.57      +0.12
   reset and scan-enable trees  1101         0.00      1154         0.00      +0.00
   spares                       414          0.32      450          0.35      +0.03
   other logic                  8851         3.59      9704         4.77      +1.18
   fill, taps, ties and diodes  30666        0.00      33484        0.00      -0.00
   total                        51717        52.06     55878        53.40     +1.35
   tch_top                     cells (1.4)  mW (1.4)  cells (1.5)  mW (1.5)  change mW
   flops                        5282         24.86     5607         25.67     +0.81
   SRAMs                        3            8.79      3            8.79      +0.00
   clock buffers                3959         6.83      4323         7.28      +0.45
   clock gates                  48           0.13      50           0.13      +0.01
   port buffers                 1464         6.96      1467         6.94      -0.02
   hold buffers                 1447         1.08      2004         1.13      +0.05
   repair buffers               4880         10.58     5458         10.30     -0.28
   reset and scan-enable trees  763          0.00      810          0.00      +0.00
   spares                       496          0.33      642          0.35      +0.01
   other logic                  11684        7.38      13026        7.59      +0.21
   fill, taps, ties and diodes  37973        0.00      38673        0.00      -0.00
   total                        67999        66.95     72063        68.18     +1.23

Spares
------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of placed cells
     - Cells over 500 um from a group
   * - ``tch_lane``
     - 25
     - 450
     - 1.98%
     - 0 of 22,272 (Release 1.4: 0)
   * - ``tch_top``
     - 37, of them 8 in the channels and strips and 4 in the port band
     - 642
     - 1.81%
     - 0 of 34,730 (Release 1.4: 534)

The groups in the channels and strips hold no flop, like the port band's. The lists are
``runs/spares_tch_lane.tsv`` and ``runs/spares_tch_top.tsv``, the maps ``runs/spares_*.svg``.

What was not run or not met
---------------------------

- Four drop hot spots stay over 0.06% (Drop hot spots above): two in the top's channel 0/1 at
  a cluster of ``vec_in`` repair buffers and two in the lane below the fail log. One attempt
  was made on the lane's spot and none on the top's, against the three that the target asks.
- Flat hold in shift at two ``pe_rx`` bits is +0.002 ns and +0.003 ns.
- The release run's sign-off ran at commit e75300f on the layout that commit 46fe956 made from
  an empty build, after the top's supply sources were moved to the new taps. No whole run
  started from an empty build at e75300f.
- ``make gate-open`` and ``make fifo-depths`` fail as listed misses; ``gate-compare`` needs
  Release 1.2's commit in the clone.
- Sign-off runs neither extra bench on the netlists, and at ``--release`` only the design's own
  bench counts.
- Glitch power is left out, as the activity comes from a simulation without cell delays.
- The top's own count at 18 is 3,358 cells above Release 1.4's at 16. Synthesis puts most of
  the step in the command capture (2,025 cells from 16 to 18, 779 from 18 to 20); its cause was
  not traced beyond that.
