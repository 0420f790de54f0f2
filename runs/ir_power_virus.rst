Static drop on the power virus
==============================

Release 1.1
-----------

Every figure of this section comes from the release run of Release 1.1 (commit 667f937), a
``make signoff SIGNOFF_FLAGS=--record`` on an empty build, in which both levels passed sign-off
(28 and 30 checks) and every check of the project passed. Each run's power check read the
bench's ``+test=workload``, the 20,000-cycle power virus, and found 64.67 mW in the lane and
342.8 mW in the die with the four lanes, of which 84.1 mW is the top's own. The drop is static,
fed at the lane's 21 TopMetal1 pin straps and at the top's five TopMetal2 taps a rail.
``make ir-map`` and ``make ir-sram``, run afterwards in the same work tree, drew the maps and
wrote the tables below. Static drop is linear in the current, so every figure at 1.25 times
the workload power is 1.25 times the measured one.

.. image:: ir_tch_lane_VDD.png
.. image:: ir_tch_lane_VSS.png
.. image:: ir_tch_top_VDD.png
.. image:: ir_tch_top_VSS.png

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
     - 0.0617% (0.741 mV)
     - 0.0772%
     - 0.875% (level)
     - ``clkbuf_leaf_16_rx_clk``, south edge (401.7, 15.6)
   * - ``tch_lane`` VSS
     - 0.0673% (0.807 mV)
     - 0.0841%
     - 0.875% (level)
     - ``input255``, east edge (812.8, 722.3)
   * - ``tch_top`` VDD
     - 0.5625% (6.750 mV)
     - 0.7031%
     - 1.125% (level)
     - ``rebuffer6833``, channel between lanes 0 and 1 (847.2, 763.9)
   * - ``tch_top`` VSS
     - 0.5268% (6.322 mV)
     - 0.6585%
     - 1.125% (level)
     - ``rebuffer6600``, channel between lanes 0 and 1 (858.7, 767.1)
   * - Die VDD, top and lane added
     - 0.6242%
     - 0.7803%
     - 2%
     -
   * - Die VSS, top and lane added
     - 0.5941%
     - 0.7426%
     - 2%
     -

The worst SRAM supply pin with both levels' drops added is ``VDD!`` of the fail log in
``u_lane0`` at 0.493% (0.617% at 1.25 times), and on VSS the same macro's ``VSS!`` at 0.486%
(0.607%), against 1.5% at 1.25 times. None of the 45 pins is over. The top's own SRAMs reach
0.404% (``u_req_log``, VSS).

Hot spots are found as in the Release 1.0 section below. On the top, the candidate run of
commit 40fea28 had one spot that stood clear of the rest: the vector pipeline's last stage and
the ``vec_out`` drivers at the command column's east edge, at 0.569% on VDD and 0.110% above
their ring, twice the excess of any other spot. The column's last full-height VDD strap stood
20 um from lane 2 there. A local VDD strap over the vector pins' band cleared it (runs record
"Release 1.1"), and in the release run the same place reads 0.506%, 0.048% above its ring.

.. list-table::
   :header-rows: 1

   * - Level, rail, place
     - Worst
     - Ring median
     - Excess
   * - top VDD, channel between lanes 0 and 1, 730-770 um
     - 0.5625%
     - 0.4693%
     - 0.0932%
   * - top VDD, channel between lanes 0 and 1, 580-590 um
     - 0.5383%
     - 0.4717%
     - 0.0666%
   * - top VDD, west edge, 240-250 um (``vec_in`` port buffers)
     - 0.5067%
     - 0.4532%
     - 0.0534%
   * - top VDD, column east edge, 410-490 um (vector stage three)
     - 0.5062%
     - 0.4582%
     - 0.0479%
   * - top VSS, channel between lanes 0 and 1, 740-770 um
     - 0.5268%
     - 0.4578%
     - 0.0691%
   * - top VSS, channel between lanes 0 and 1, 500-510 um
     - 0.5076%
     - 0.4309%
     - 0.0767%
   * - lane VDD, south edge, 0-40 um (``pe_rx_data`` port buffers and ``rx_clk`` leaves)
     - 0.0617%
     - 0.0195%
     - 0.0423%
   * - lane VSS, east edge, 720-730 um (port buffers)
     - 0.0673%
     - 0.0301%
     - 0.0372%

The top's worst spot is now the 20.16 um channel between lanes 0 and 1, at 0.5625% on VDD and
0.093% (20%) above its ring, with repair buffers of the nets that cross the lanes
(``rebuffer6833``). In the candidate run of commit 40fea28 the same place read 0.504%, and the
change is in where the placement put those buffers. The channel has a VDD strap at 853.84 um
and VSS straps at 849.04 and 863.84 um, so its cells are fed at a few microns, and the spot lies
at mid-height between the north and south taps, as the channel's other spots do. A local strap
would add no feed there, and the spot was not cleared. It uses 63% of the top's own limit,
and the die's sum 39% of its limit.

The regions of the top, at the workload power:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Worst VDD
     - Worst VSS
     - Power (mW)
   * - vector stage one
     - 913
     - 0.482%
     - 0.449%
     - 4.62
   * - vector stage two
     - 885
     - 0.473%
     - 0.446%
     - 3.24
   * - vector stage three
     - 995
     - 0.505%
     - 0.492%
     - 5.27
   * - command FIFOs and their clock cells
     - 4,984
     - 0.482%
     - 0.446%
     - 13.26
   * - beside and between SRAMs
     - 4,666
     - 0.467%
     - 0.426%
     - 3.66
   * - command column, other cells
     - 40,382
     - 0.506%
     - 0.492%
     - 34.80
   * - rest (channels, strips, port band)
     - 15,402
     - 0.563%
     - 0.527%
     - 10.49

The lane's FIFO arrays and their clock cells draw 11.40 mW of its 64.67 mW and reach 0.043%.

Toggle rates of the release run's activity (``scripts/toggle_rates.py activity``), in toggles
per bit per ``clk_core`` cycle, are those of Release 1.0 on every pin bus and on ``vec_in`` and
``vec_out`` (0.880 on the ``pe_rx`` and ``pe_cmd`` data, 0.887 on the vector bus). At 16 entries
each FIFO entry is written once every 16 ``rx_clk`` cycles, so the lane FIFO words toggle at
0.028 and the command FIFO words at 0.025, against 0.025 and 0.022 at 20 entries. SRAM enable
duty is 0.907 for the banks, 0.795 for the fail logs and the request log and 0.80 for the
address maps. The top has 25 silent input buffers of 1,066 (``scan_in``, ``mbist_en`` and 6 of
the 16 of ``reg_addr``), and the lane 12 of 356 (``scan_in``, ``bist_start``, ``bist_hold``, 5 of
the 12 of ``lreg_addr`` and the top bit of ``fifo_ptr``, which 32 pointer values never reach).

Release 1.0
-----------

Every figure of this section comes from the release run of Release 1.0 (commit be2efaf), a ``make signoff
SIGNOFF_FLAGS=--record`` on an empty build, in which both levels passed sign-off (28 and 30
checks) and every check of the project passed. Its runs are in ``build/signoff/tch_lane`` and
``build/signoff/tch_top``. Each run's power check read the bench's ``+test=workload``, the
20,000-cycle power virus, and found 69.39 mW in the lane and 366.1 mW in the die with the four
lanes, of which 88.6 mW is the top's own. The drop is static, fed at the lane's 21 TopMetal1
pin straps and at the top's five TopMetal2 taps a rail. Since the earlier version of this
record the layouts were redone with vias extracted at the kit's resistance per cut, and the
bench drives the design's inputs from the bench module.

The lane's layout is the one of the candidate run of commit 34d9f47, and its figures below
are the same as in that run. The top was laid out again with a hold margin of 0.15 ns on the
command group's pins.

``make ir-map``, run afterwards in the same work tree, drew the maps from the runs' voltage
files and wrote the region and hot-spot tables under ``build/physchk/ir_map``. The SRAM pin
figures are the output of ``make ir-sram`` in the run's own log. No sign-off or drop analysis
was run again.

Static drop is linear in the current, so every figure at 1.25 times the workload power is 1.25
times the measured one.

.. image:: ir_tch_lane_VDD.png
.. image:: ir_tch_lane_VSS.png
.. image:: ir_tch_top_VDD.png
.. image:: ir_tch_top_VSS.png

The maps of that run were replaced by those of Release 1.1 above.

Drop per level and rail
~~~~~~~~~~~~~~~~~~~~~~~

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
     - 0.0671% (0.805 mV)
     - 0.0839%
     - 0.875% (level)
     - ``input285``, east edge (841.5, 672.6)
   * - ``tch_lane`` VSS
     - 0.0674% (0.809 mV)
     - 0.0843%
     - 0.875% (level)
     - ``load_slew6239``, below the fail log (291.3, 570.6)
   * - ``tch_top`` VDD
     - 0.5732% (6.878 mV)
     - 0.7165%
     - 1.125% (level)
     - ``rebuffer2426``, channel between lanes 0 and 1 (882.2, 642.9)
   * - ``tch_top`` VSS
     - 0.5444% (6.533 mV)
     - 0.6805%
     - 1.125% (level)
     - ``rebuffer2361``, channel between lanes 0 and 1 (878.3, 638.6)
   * - Die VDD, top and lane added
     - 0.6403%
     - 0.8004%
     - 2%
     -
   * - Die VSS, top and lane added
     - 0.6118%
     - 0.7648%
     - 2%
     -

The top's own share of its limit is 64% on VDD and 60% on VSS, the lane's 10% on each rail.
The die uses 40% of its limit on VDD and 38% on VSS. In the candidate run of commit 34d9f47
the top's worst was 0.549% on VDD and 0.516% on VSS.

SRAM supply pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Top at the lane's pin
     - Own level
     - Sum
     - At 1.25 times
   * - ``u_lane3/u_fail_log`` ``VDD!``
     - 6.44 mV
     - 0.06 mV
     - 0.541%
     - 0.677%
   * - ``u_lane0/u_fail_log`` ``VSS!``
     - 5.94 mV
     - 0.06 mV
     - 0.500%
     - 0.625%
   * - ``u_req_log`` ``VDD!`` (top)
     - -
     - 5.68 mV
     - 0.474%
     - 0.592%

The limit is 1.5% at 1.25 times, so the worst pin uses 45% of it, and none of the 45 pins is
over. The top reports each lane as one node, at 0.527% to 0.537% on VDD and 0.436% to 0.495% on
VSS. Top cells in the channel between lanes 0 and 1 reach 0.573% on VDD and 0.544% on VSS,
against 0.527% and 0.480% at lane 1's node, so a lane pin away from that node can see up to
about 0.05% more than the sum above on VDD and 0.06% on VSS.

Hot spots
~~~~~~~~~

A hot spot is a connected group of 10 um bins above the level's 99th percentile. Its excess is
its worst drop less the median of the cells in a 40 um ring around it. The power density is
the sign-off power of the cells placed in the spot over its area outside the lanes, with the
mean of the strip, channel or level that holds it in parentheses. The level's share is the
worst drop over the level's own limit, which is the same at both powers.

The map's tables list the five worst spots of each rail, and on the top's VDD all five lie in
the channel between lanes 0 and 1. The spots at the column's east edge and at the west edge on
VDD, the sixth and seventh, and every power density below were computed outside make, with the
map script's own functions on the same files.

.. list-table::
   :header-rows: 1

   * - Level, rail, place
     - Worst
     - Ring median
     - Excess
     - Level's share
     - Power density
   * - top VDD, channel between lanes 0 and 1, 620-650 um
     - 0.573%
     - 0.490%
     - 0.083%
     - 64%
     - 346 mW/mm2 (94)
   * - top VDD, channel between lanes 0 and 1, 780-790 um
     - 0.550%
     - 0.510%
     - 0.040%
     - 61%
     - 186 mW/mm2 (94)
   * - top VDD, channel between lanes 0 and 1, 590-600 um
     - 0.543%
     - 0.494%
     - 0.049%
     - 60%
     - 448 mW/mm2 (94)
   * - top VDD, column east edge, 2360-2460 x 640-650 um
     - 0.538%
     - 0.505%
     - 0.033%
     - 60%
     - 303 mW/mm2 (70)
   * - top VDD, west edge, 270-290 um
     - 0.537%
     - 0.494%
     - 0.043%
     - 60%
     - 596 mW/mm2 (50)
   * - top VSS, channel between lanes 0 and 1, 630-640 um
     - 0.544%
     - 0.458%
     - 0.087%
     - 60%
     - 212 mW/mm2 (94)
   * - top VSS, west edge, 270-390 um
     - 0.528%
     - 0.451%
     - 0.077%
     - 59%
     - 445 mW/mm2 (50)
   * - top VSS, channel between lanes 0 and 1, 480-490 um
     - 0.502%
     - 0.452%
     - 0.050%
     - 56%
     - 595 mW/mm2 (94)
   * - lane VDD, east edge, 770-850 x 670-700 um
     - 0.0671%
     - 0.0367%
     - 0.030%
     - 10%
     - 169 mW/mm2 (51)
   * - lane VSS, row band below the fail log, 40-340 x 560-580 um
     - 0.0674%
     - 0.0251%
     - 0.042%
     - 10%
     - 121 mW/mm2 (51)
   * - lane VSS, south edge, 0-600 x 10-20 um
     - 0.0653%
     - 0.0216%
     - 0.044%
     - 9%
     - 113 mW/mm2 (51)

The top's west edge spots are made by the port buffers of ``vec_in``. All 192 of them stand in
the 26.88 um strip between the die's edge and lane 0, between 217 and 588 um and half of them
below 319 um. Of these, 179 are ``sg13g2_buf_2``, 12 are delay cells and one is a
``sg13g2_buf_4``. The cells of the strip between 200 and 420 um draw 2.0 mW of the strip's
2.2 mW. The strip has one VDD and one VSS TopMetal1 strap and lies about 700 um west of the
nearest tap. The buffers of ``vec_in[142:0]``, 143 of the 192, were silent in the activity of
the earlier run (see Activity of the input ports).

The 20.16 um channel between lanes 0 and 1 has three VDD straps, two of them at its edges, and
one VSS strap. Its spots lie near mid-height between the north and south taps. They contain
hold buffers and repeaters (``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_2``)
that draw 0.21 mW in the 620-650 um spot. Within the channel the worst drop changes by up to
0.08% from one 10 um bin to the next, with the cells on each row's rails. In the candidate run
of commit 34d9f47 the 620-650 um spot reached 0.549% on VDD and 0.506% on VSS. The top's new
layout placed and sized the channel's hold buffers and repeaters differently, and the cells
between 635 and 650 um now draw 0.134 mW against 0.115 mW. The spot at the column's east edge
holds clock leaf buffers (``sg13g2_buf_4``, the most common cell there), repeaters, lane bus
buffers, flops of the command capture and two ``vec_out`` output buffers.

In the lane, the last VDD strap is at x = 811.9 um, 35 um from the east edge where the port
buffers of ``tbl_wr_data`` and the flops of ``u_compare`` stand, so those rails are fed from one
side. The last VSS strap is at 831.9 um. The VSS band below the fail log carries the hold and
repair buffers of the fail log's paths. The south edge holds the port buffers of
``pe_rx_data`` and the ``sample`` flops behind them.

The top's spots stand at most about 19% above their rings. The largest excess is 0.087%, in
the channel between lanes 0 and 1 on VSS, followed by the same channel on VDD at 0.083% and the
west edge on VSS at 0.077%. The lane's spots stand two to three times above their rings in
relative terms but reach only 0.067%, 10% of the lane's limit. The worst spot of the earlier
layout, the ``vec_out`` repeaters at the column's east edge at vector stage 3 with an excess of
0.126%, is not among the hot spots of this layout. Stage 3 now reaches 0.518%, 0.025% above its
ring, and draws 4.20 mW against 5.03 mW before.

Regions
~~~~~~~

A cell belongs to the first region that holds its centre. The FIFO regions take the entry flops
and every clock gate and buffer whose sinks are all FIFO cells. The SRAM region takes the cells
within 40 um of an SRAM and in the gaps between SRAMs that face each other. The cell counts in
the map's tables are supply terminals, fillers included.

.. list-table::
   :header-rows: 1

   * - Level, region
     - Worst VDD, VSS
     - Ring median VDD
     - Worst over the die's 90th percentile, VDD
     - Power
     - Stands out
   * - lane, FIFO arrays and their clock cells
     - 0.0440%, 0.0464%
     - 0.0198%
     - 1.45
     - 13.77 mW
     - no: median 0.0186% against 0.0183% for the die
   * - lane, beside and between SRAMs
     - 0.0533%, 0.0560%
     - 0.0254%
     - 1.75
     - 17.01 mW
     - no: median 0.0170%
   * - lane, rest
     - 0.0671%, 0.0674%
     - -
     - 2.21
     - 22.04 mW
     - the east edge, the band below the fail log and the south edge
   * - top, vector stages 1, 2, 3
     - 0.532, 0.515, 0.518%; 0.468, 0.443, 0.451%
     - 0.484, 0.486, 0.493%
     - 1.05, 1.02, 1.03
     - 4.73, 3.29, 4.20 mW
     - no
   * - top, command FIFOs and their clock cells
     - 0.5242%, 0.4549%
     - 0.4897%
     - 1.04
     - 15.95 mW
     - no
   * - top, beside and between SRAMs
     - 0.5094%, 0.4403%
     - 0.3932%
     - 1.01
     - 3.78 mW
     - no: the stack lies nearest the north taps
   * - top, command column, other cells
     - 0.5376%, 0.4640%
     - 0.4571%
     - 1.07
     - 36.57 mW
     - the spot at the column's east edge
   * - top, rest (edge strips, channels, port band)
     - 0.5732%, 0.5444%
     - -
     - 1.14
     - 11.24 mW
     - the channel and west edge spots

The FIFO arrays and their clock cells draw 20% of the lane's power and do not stand out. The
top's cells draw 79.8 mW and its three SRAMs 8.8 mW.

No spot needs clearing. At 1.25 times the workload power the die's worst, with the levels'
drops added, is 0.80% against 2%, the top's worst uses 64% of the top's own limit and the worst
SRAM pin 45% of its limit of 1.5%. Should the top need margin later, a second VSS TopMetal1
strap in the west strip and in the channel between lanes 0 and 1 would address its two worst
places on VSS, both on the top only. The worst place on VDD, in the same channel, already lies
between three VDD straps. A VDD strap near x = 838 um in the lane would clear its east
edge, but it changes the lane's pins and abstract and buys 0.03%.

Activity of the input ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier version of this record, on the lane of commit b815068 and the top of commit
e96e249, read an activity in which 892 of the top's input bits never toggled (every
``pe_rx*`` data and strobe bit, ``tbl_data``, ``pe_cmd_data[143:35]`` and ``vec_in[142:0]``), and
the chains behind them were silent too. The lane's own run had the same gap on 64 of its 128
``pe_rx_data`` pins. Those nets did toggle in the bench, which passed while comparing
``vec_out`` with ``vec_in``. The bench drove them through its interface, and the activity did
not count them. Commit e839cae drives every input of the design from signals of the bench
module instead. A power-only sign-off run with that bench on the earlier layouts raised the
top's own power from 78.1 mW to 87.4 mW, where 7.2 mW more had been estimated.

In the activity of the release run every bit of those buses toggles, at the rates below. The
script finds 1060 input buffers on the top's ports. The input buffer of ``pe_cmd_data[72]``
(``input132``) is not among them, because the port reaches it through two hold buffers of the
command group's margin, and that chain toggles. Of the 1060, 22 never toggle, and these are the
15 of ``scan_in``, the one of ``mbist_en`` and 6 of the 16 of ``reg_addr``. The lane has 11 such
buffers of 356 (``scan_in``, ``bist_start``, ``bist_hold`` and 5 of the 12 of ``lreg_addr``).
The workload holds all of these still. The run found 69.39 mW in the lane against 68.8 mW
before, 366.1 mW in the die against 353.3 mW and 88.6 mW of the top's own against 78.1 mW. The
layouts changed as well, so these differences are not the activity's alone.

Toggle rates
~~~~~~~~~~~~

``scripts/toggle_rates.py activity`` reads the activity files that the run's power checks
read, both covering the whole run of 190.6 us, and with each level's DEF counts the port
buffers above. Rates are toggles per bit per ``clk_core`` cycle (7.843 ns). The earlier
activity's figures are given beside them. The lane's groups come from the lane's own run,
which counts lane 3.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Rate
     - Bits silent
     - Earlier rate
     - Earlier bits silent
   * - ``pe_rx*_data``
     - 512
     - 0.880
     - 0
     - 0.000
     - 512
   * - ``pe_rx*_strb``
     - 64
     - 0.084
     - 0
     - 0.000
     - 64
   * - ``pe_tx*_data``
     - 128
     - 0.411
     - 0
     - 0.411
     - 0
   * - ``pe_tx*_strb``, ``pe_tx*_oe``
     - 16, 4
     - 0.030, 0.061
     - 8, 0
     - 0.030, 0.061
     - 8, 0
   * - ``pe_cmd_data``
     - 144
     - 0.880
     - 0
     - 0.216
     - 109
   * - ``pe_cmd_ck``
     - 16
     - 0.086
     - 0
     - 0.086
     - 0
   * - ``vec_in``
     - 192
     - 0.887
     - 0
     - 0.225
     - 143
   * - ``vec_out``
     - 192
     - 0.887
     - 0
     - 0.887
     - 0
   * - ``tbl_data``
     - 64
     - 0.390
     - 0
     - 0.000
     - 64
   * - lane ``pe_rx_data`` pins
     - 128
     - 0.880
     - 0
     - -
     - 64
   * - lane FIFO entry words
     - 2,880
     - 0.025
     - 0
     - 0.025
     - 0
   * - command FIFO entry words
     - 3,200
     - 0.022
     - 0
     - 0.022
     - 0

Each FIFO entry is written once every 20 ``rx_clk`` cycles, so a bit that changes on half of
its writes toggles 0.025 times a cycle, and every FIFO is written on every cycle. The strobe
and command clock samples repeat one edge pattern for 32 DUT cycles, so they rarely toggle,
and half of the ``pe_tx*_strb`` bits never do.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Enable high, whole run (activity)
     - Bench's access duty, measured stretch
   * - response banks, each of 8
     - 0.907
     - 0.998
   * - fail logs, each of 4
     - 0.795
     - 0.958 to 0.959
   * - address maps 0 and 1
     - 0.801, 0.802
     - 0.959, 0.960
   * - request log
     - 0.795
     - 0.957

The activity averages the set-up and the drain of the run in with the loop, so the loop's own
power is somewhat above the figure that the power check uses. The banks are busy 0.998 of the
stretch that the bench measures against 0.907 of the run, so the 16.6 mW of the lane's SRAMs
would grow by about 10%. An earlier count of the loop alone, on the RTL of commit 69c0335,
found ``pe_tx*_data`` toggling 21% more often in the loop than over the whole run. The factor
of 1.25 covers this.

Not run
~~~~~~~

The loop alone was not counted for this run, and dynamic drop was not analysed. The maps place
each terminal at the node where sign-off reports its voltage, and the top's map shows each lane
as one node. ``make ir-map-case``, run in the same work tree, showed that the map script fails on
a voltage file with a cut-off row. ``scripts/toggle_rates.py activity`` was seen to fail on a
copy of the top's activity file cut off within a line.
