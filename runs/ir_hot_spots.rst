Static drop hot spots after Release 1.3
=======================================

The hot spots of Release 1.3 were traced on the release run's own power and voltage files
(``build/signoff`` of commit 03208da): the per-instance power of the sign-off ``power`` check
and the cell voltages of its ``ir`` check, set against the strap and via pattern of the
finished DEF. The changes were then measured with ``signoff run --only power,ir`` on each
finished layout and ``scripts/ir_map.py`` on its voltage files. A hot spot is a connected
group of 10 um bins above the level's 99th percentile, and its excess is its worst drop less
the median of a 40 um ring around it, in percent of the 1.2 V supply. On the lane of Release
1.3, ``--only power,ir`` wrote voltage files identical to those of the whole run.

Causes
------

Lane, south edge (0-600 x 0-30 um)
   The receive sample flops (``sample[*]``, 18 uW each on the workload), their port buffers
   and the rx_clk buffers and leaves that drive them filled the rows along the south pins at
   111 to 131 mW/mm2, against 25 mW/mm2 in the rows just above. The lane's grid is the same
   there as elsewhere, and every cell of those rows stood at the same 0.075%, near a stack or
   between two, which puts the drop in the via stacks rather than along the rails. Each stack
   carries the current of a 40 um stretch of two rows. The clock
   buffers are about a tenth of that current, so the leaves alone could not clear it.

Top, channel between lanes 0 and 1 (820-850 um)
   Each channel row takes VDD from one stack in the middle of the channel (833.84 um) and VSS
   from one stack at its east edge (843.19 um), 17.6 um from the west end of the row. The
   repeaters of the ``vec_in`` nets stood there at up to 2.7 a row (365 mW/mm2), stacked at
   the heights of the ``vec_in`` pins, so the VSS spots lay at the west side of the channel
   (0.169%, 0.151% and 0.112%) and the VDD spots at its east side.

Top, west strip (0-30 x 210-260 um)
   The pin placer had packed the 196 west pins at its minimum distance into 194 to 574 um of
   their 600 um band, 74 of them into 50 um, and the ``vec_in`` port buffers, which stand at
   their pins, drew 507 mW/mm2 there. The strip's rows take VSS from one stack 20 um from
   their west end.

Top, channel between lanes 2 and 3 (3130-3160 x 400-550 um)
   The drivers of lane 3's ``vec_lane`` pins and the ``vec_out`` port buffers on the same nets
   stand at the heights of those pins. VDD came from one stack 13 um from the east end of the
   rows, and VSS from one stack 9.9 um from their west end.

North VSS tap strap
   The release run does not point at the tap. In every 200 um band of height, the median VSS
   drop is below the median VDD drop (0.130% against 0.143% at the north edge), although the
   VSS taps stand on a strap 30 um further in. The worst VSS drop of 0.551% is the channel
   spot above, 0.169% over a ring at 0.382%.

Changes
-------

The top's power grid adds a TopMetal1 strap of 2.6 um with the via stacks of its neighbour
copied along, where a net's rows beside a lane lie over 12.5 um from its nearest stack: VSS in
the west strip (9.19 um), VSS in the channel between lanes 0 and 1 (829.20 um) and VDD in the
channel between lanes 2 and 3 (3148.47 um) and VSS at the column's west edge (1649.22 um),
each over the band of the vector pins (194 to 794 um). The west pins keep the order
that the pin placer gives them and are spread evenly over their band (3.06 um apart), which
spreads the port buffers and the repeaters of the channel between lanes 0 and 1 with them.
In the lane, every cell in the 30 um along the south edge is padded by half its own width on
each side before each legalization in place, cts, recover and route.

Results
-------

The figures below are from the last layout of each level (lane built at commit f37d0e8, top
at commit 427947f) and from ``signoff run --only power,ir`` on it, with ``ir_map.py`` listing
every hot spot. The workload power was 51.69 mW in the lane and 274.5 mW in the die, against
51.69 and 274.3 mW in Release 1.3. "No spot" means that no bin of the place stands above the
level's 99th percentile any more.

.. list-table:: Hot spots, excess over the ring median (% of 1.2 V)
   :header-rows: 1

   * - Level, rail
     - Place (x, y in um)
     - Release 1.3
     - After
     - Change that acts on it
   * - ``tch_lane`` VDD
     - south edge, 0-600 x 0-30
     - 0.066
     - no spot (worst spot 0.040)
     - south-edge padding
   * - ``tch_lane`` VSS
     - south edge, 0-510 x 10-30
     - 0.066
     - no spot (worst spot 0.028)
     - south-edge padding
   * - ``tch_top`` VDD
     - west edge, 0-30 x 210-260
     - 0.107
     - no spot
     - west pins spread
   * - ``tch_top`` VDD
     - channel 2/3, 3130-3160 x 400-440
     - 0.120
     - no spot
     - VDD strap at 3148.47
   * - ``tch_top`` VDD
     - channel 0/1, 820-850 x 420-510
     - 0.075
     - no spot
     - pins spread
   * - ``tch_top`` VDD
     - channel 0/1, 820-850 x 740-790
     - 0.054
     - 0.056
     - none
   * - ``tch_top`` VSS
     - channel 0/1, 820-850 x 410-640
     - 0.169
     - 0.038
     - VSS strap at 829.20, pins spread
   * - ``tch_top`` VSS
     - channel 0/1, 820-850 x 710-780
     - 0.112
     - 0.142 (770-920)
     - VSS strap ends at 794
   * - ``tch_top`` VSS
     - west edge, 0-30 x 220-250
     - 0.101
     - no spot
     - VSS strap at 9.19, pins spread
   * - ``tch_top`` VSS
     - channel 2/3, 3130-3160 x 410-420
     - 0.087
     - no spot
     -
   * - ``tch_top`` VSS
     - channel 2/3, 3130-3160 x 500-550
     - 0.081
     - 0.104 (540-550)
     - none (no room for a strap)

Two VSS spots of the top are new: in channel 0/1 at 940-950 um (0.090) and at the column's
west edge at 1640-1710 x 410-420 um (0.072), where the first stage of the vector pipeline
meets the repeaters of the spread ``vec_in`` nets. The column's VDD spot at 2190-2300 x
580-590 um fell from 0.056 to 0.020.

.. list-table:: Worst static drop at 1 times the workload power (%)
   :header-rows: 1

   * - Level
     - VDD, 1.3
     - VDD, after
     - VSS, 1.3
     - VSS, after
   * - ``tch_lane``
     - 0.0750
     - 0.0654
     - 0.0747
     - 0.0580
   * - ``tch_top``
     - 0.4937
     - 0.4867
     - 0.5506
     - 0.5398

Timing of the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - After
   * - ``tch_lane`` sign-off setup, ``func`` slow (ns)
     - +0.365
     - +0.353
   * - ``tch_lane`` sign-off hold, worst (``shift`` fast)
     - +0.040
     - +0.034
   * - ``tch_top`` sign-off setup (ns)
     - +0.326
     - +0.335
   * - ``tch_top`` sign-off hold (ns)
     - +0.100
     - +0.104
   * - Flow after finish, ``tch_lane`` setup / hold
     -
     - +0.342 / +0.100
   * - Flow after finish, ``tch_top`` setup / hold
     -
     - +0.384 / -0.015
   * - Flat timing, worst setup (``vec_out[38]``, ``func`` slow)
     - +0.062
     - +0.063
   * - Flat timing, worst hold, ``func`` fast
     - +0.084
     - +0.093
   * - Flat timing, worst hold, ``shift`` fast
     - +0.073
     - +0.042

Flat timing ran the project's six sessions on both finished layouts with the slow and fast
parasitics of sign-off's ``parasitics`` check of each, and found no failing endpoint. The top
routed with no violation left.

What failed or stays open
-------------------------

- Channel between lanes 0 and 1 on VSS above the band of the vector pins (770-950 um, up to
  0.142%). The second VSS strap ends at 794 um, and the repeaters above it draw through the
  single stack at the east edge of the channel. Run over the lanes' height with the channel
  cells padded to two a row, the strap cleared every spot of the channels and the west strip,
  but the flow then read -0.679 ns of setup at finish (recovery of the ``vec_credit`` flops)
  and left one TopMetal1 piece under the minimum width. Run over the lanes' height without
  padding, it closed so many vertical tracks in the channels that the router left 33 shorts
  on Metal5 over lane 1, and extraction stopped the ECO stage.
- Channel between lanes 2 and 3 on VSS (540-550 um, 0.104%). The channel holds VDD straps at
  3133.84, 3139.12 and 3148.47 um and its VSS strap at 3143.84 um, and no second VSS strap
  fits. The cells are the drivers of lane 3's ``vec_lane`` pins and the ``vec_out`` port
  buffers on the same nets. Padding them to two a row cleared the spot in two runs, at the cost
  above, and without padding it stood at 0.064% and now 0.104%.
- Column's west edge on VSS (0.072%, 0.097% before its second strap).
- The flow's own hold estimate after finish is -0.015 ns (-0.014 ns after the ECO stage) at
  ``u_vec_pipe.stage1[80]``, although sign-off reads +0.104 ns for the whole top. In Release
  1.3 the port buffer of ``vec_in[80]`` drove a repeater in the channel between lanes 0 and 1;
  with the west pins spread it drives the flop directly, and hold repair left it short. The
  route gate (``make ci-gate``) therefore fails on ``tch_top.route.hold``, which is listed as
  an open item of the bench's pending list. Flat timing's worst
  hold in ``shift`` at the fast corner fell from 0.073 to 0.042 ns, inside lane 3 from
  ``g_pin[1]`` to ``u_deskew``, in the lane whose south-edge cells the padding moved.
- A first try with a second strap of each net in every span and padding of eight sites in the
  channels and strips left 7,839 router violations. A second try that also padded the antenna
  diodes of the lane pins drew the south buses' wires up the channels and over the lanes (95
  violations after route, 240 after the ECO stage). Both are kept out of the flow.
- The north VSS taps were not moved. The whole sign-off was not run on these layouts, only
  ``power``, ``ir``, ``parasitics`` and ``slack``, so DRC, LVS, antennas and the other checks
  of the release stand unchecked here, as do the drop maps of ``make ir-map``, which read the
  release run's folder.
