Plan of Release 1.6
===================

Release 1.6 is a layout derivative of Release 1.5. ``FIFO_DEPTH`` stays 18, and the RTL,
the testbench, the tests and the limits are those of 1.5, so every functional and power
figure of the requirements holds as it did: the lane at most 60.0 mW, the die at most
318.0 mW and 7.0 mm2, timing met in every mode and corner, and static drop on the power virus
within 2% per rail at 1.25 times its power and 1.5% at every SRAM supply pin. The change is in how the top routes, how the lane
clocks are balanced, how shift hold is repaired and where the drop hot spots of 1.5 stand.
This plan was written before the release layout from the records of 1.5 and from a rerun of
its global route, and given to one reviewer with the requirements alone.

Routing
-------

The top's global route ends with congestion at the route stage and at the ECO's reroute. A
rerun of 1.5's route-stage global route on its recovered database (8 threads) gave the same
congestion report and this table:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Congested edges (H / V max)
     - Total congestion
   * - Metal2
     - 52.0%
     - 0 / 5
     - 655
   * - Metal3
     - 38.4%
     - 3 / 0
     - 301
   * - Metal4
     - 57.4%
     - 0 / 4
     - 965
   * - Metal5
     - 30.2%
     - 10 / 0
     - 1,139

The router starts at 11,029 tracks of overflow and, after 23 rounds, gives up the spacing
rule of 516 of the 1,027 nets that carry it (all four lane clock nets among them), which
brings the overflow to about 2,550 tracks. The report's 1,590 congested edges, the table's total
of 3,060 and the overflow in tracks are three measures of the same route. The record judges each
step by the count of congested edges in the report and gives the per-layer table of the same run,
both at 8 threads. The rule sits on every level of the top's trees
because the tree builder rules all levels, and the nets into blocks, where blocks with
clock tree paths in their timing models cover over a quarter of the core. The lane routes
with 425 congested edges (Metal2 236, Metal3 43, Metal4 265), almost all of them upright,
between the fail log's east end and the two banks (x 400 to 600 um, y 600 to 800 um), and
drops no rule. Its per-layer total is 544.

The port band under the lanes holds 724 port buffers and 60 spare cells, with 161 more port
buffers and 18 hold buffers where the band meets the channels. The 1,779 antenna diodes that
the route stage puts beside every lane input and every gate that a lane output drives stand
at the pins' edges and are legalized into the nearest rows: 640 of them lie in the channels
and the column below 60 um, beside 159 hold buffers. They are placed blind because the lane's
abstract carries no antenna values.

Each region is taken at its cause, in this order, judged at global route before any detailed
route:

1. Antenna diodes only where the antenna check needs them. The lane's abstract gets the gate
   and diffusion areas of each pin from the lane's own netlist, and the areas of its own wire
   from the pin where the router reads them, so that the top's antenna repair and check see
   the lanes' gates, and the blind diodes go. Sign-off's antenna check on the top is compared
   with the top's own.
2. Hold cells out of the port band and its corners, and the band's own cells counted by
   class before and after.
3. The spacing rule on the levels of the top's trees where long wires make it count, with
   the lane clock nets ruled explicitly, if the rule on every level still leaves the column
   (x 1,687 to 2,390 um) congested once 1 and 2 are in. Each net's rule stays after global
   route: the route stage lists every net whose rule was dropped, with its length, and stops
   if one is a lane clock net or a clock net longer than a set length.
4. Channel 2/3, where the ``vec_out`` port nets climb past lane 3, and the column, from the
   congestion report's cells and nets in the region. The channel's upright tracks (Metal2 and
   Metal4 less the stacks' pads) are counted against the nets that cross it before any fix,
   and where demand exceeds them the fix moves the nets, not the settings.
5. In the lane, the upright tracks east of the fail log, from the nets that cross there.

The lane's clock change, the drop fixes and the shift repair all add or move cells, so
congestion is judged again after each of them and once more on the release layout. Any added
height goes in as a routing band without rows, which adds horizontal tracks only, so that utilization (62% +-1 at each
level) and the column do not move. Channels stay at most 30 um, the die at most 7.0 mm2 near
2.5:1, with the lanes in a row on the south edge and the command group between lanes 1 and 2.
A region that three founded attempts leave congested stays listed with its count and cause.

Lane clocks
-----------

One top net drives ``clk_core`` of lanes 0 and 1 from one buffer, and one their ``rx_clk``;
two nets do the same for lanes 2 and 3. Lanes 0 and 3 stand about 825 um further out and take
``clk_core`` about 0.08 ns after lanes 1 and 2, so the scan clock balance, which aims at the
mean over the lanes, needed a lead of 0.3 ns instead of 0.2 ns. The fix matches delay, not
length: each lane gets its own clock driver at its pin, fed by a branch that the tree builder
balances on the lane view's insertion delay, and the near lanes' nets stay short. The far lanes
are brought earlier rather than the near lanes later, since the thin shift hold endpoints
(``pe_rx1_data[1]``, ``pe_rx2_data[1]``) capture in lanes 1 and 2 and lose what those lanes'
clocks gain in lateness. Hold on every ``pe_rx1_*`` and ``pe_rx2_*`` port is read in flat timing
at both corners right after the change. The lane
clock delay cell is set again on the new arrivals. The target is each lane's mean
``clk_core`` arrival, and its mean ``rx_clk`` arrival, within 0.03 ns of every other lane's at
the slow corner in flat timing, with skew through the hierarchy at most 0.40 ns at slow. The fast corner's arrivals are given
beside them, since cell and wire delays scale differently between corners. A lateness of
0.08 ns in two of four lanes moves the mean by 0.04 ns, less than the lead's rise of 0.1 ns, so
the lead is first broken down into the scan tree's depth and the lanes' arrivals at both
corners. The
record gives each lane's arrivals, each lane clock net's length, R and C from sign-off's
extraction, the insertion delays and the shift lead. The README's RC figures, which came from
a candidate run, are replaced by the release's.

Shift hold
----------

The layout repairs hold in the functional modes only, and shift rests on the scan clock lead
and on functional margins: flat shift hold is +0.002 ns at ``pe_rx1_data[1]`` and +0.003 ns at
``pe_rx2_data[1]``. Once the lanes are balanced, the lead is set from the trees' depth and flat
timing is read in every mode and corner. Only the endpoints that still fail are repaired, in
the shift mode with its own floors and no functional margin stacked on them, as the ECO's last
timing step, and with congestion judged after it. A port-to-lane path runs only through the
port band and its corners at the channels, so its hold cells stand there and are counted by
region. The target is flat hold of at least +0.03 ns in every mode at both corners
and sign-off hold met in every mode. The record gives flat timing by mode and corner before
and after, with the worst paths.

Drop hot spots
--------------

Four spots of 1.5 lie more than 0.06% of the supply above their ring, one on each rail at two
places:

.. list-table::
   :header-rows: 1

   * - Spot
     - VDD
     - VSS
     - Cause as read
   * - Top channel 0/1, x 850 to 880 um, y 910 to 920 um
     - 0.096%
     - 0.071%
     - ``vec_in`` repair buffers clustered in a few rows
   * - Lane below the fail log, x 130 to 470 um, y 530 to 550 um
     - 0.065%
     - 0.063%
     - one full row under the fail log's keep-out

The top's spot is taken with a limit on repair and port buffers per area in the channels,
given as a number that leaves room for the port-path hold cells and applied after each repair, and the lane's with room in the row under the fail
log or a local strap, whichever the drop map shows to be the cause. Each spot gets up to three
recorded attempts, and the rule that keeps the cause away is shown to hold on the release
layout and on one other finished layout of the outline. Drop is judged against the
requirements and the specification's shares (the top at most 0.9% to any cell at 1x, the
levels added at most 1.6%, SRAM pins at most 1.2%), each at the power virus's own power, and
the requirements' 2% per rail at 1.25 times that power and 1.5% at the SRAM pins, with 1.5's
figures beside: at 1x the top 0.412% VDD and 0.466% VSS, the lane 0.084% and 0.082%, the SRAM
pin 0.422%, and at 1.25x the levels added 0.620% and 0.684% and the SRAM pin 0.527%.

Release
-------

An outline change commits its supply sources, views and integration notes in the same
commit, and ``make check-taps`` and CI pass on that commit before the release run. The release
is one ``make signoff`` of one commit from an empty build, followed by ``make equiv-final``,
``make views``, the drop maps and ``make power-table`` against 1.5. The record states that
``git diff`` of rtl/, tb/ and tests/ against 1.5's release commit is empty.

Review
------

The reviewer's findings and their fixes are kept in the design review document (Release 1.6
review). This plan carries the fixes: far lanes made earlier rather than near lanes later, arrivals
at both corners, the lead broken down before it is set, port-path hold cells placed and counted in
the band, the dropped-rule check by length as well as by lane net, antenna areas of the lane's own
wire, channel capacity counted against its nets, one congestion measure, congestion judged again
after each step that adds cells, and drop shares stated at both loads. The requirements constrain
``rx_clk`` at 131 MHz, which the limits keep.
