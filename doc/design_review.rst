Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second set of cases was raised later against the plan. Each finding below gives the
failing case, its severity, the fix now in the specification, and the test or run that covers
it. A run named ``+test=NAME`` is a run of the top-level testbench. Rows whose test or run is
not in place yet say so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Each FIFO with its own synchronizer and slip decision resolves a pointer step a cycle
       apart in two FIFOs, so one pin or the command group ends a whole cycle off.
     - high
     - One write and one read pointer per group. ``fifo_master`` alone decides start, skip, hold
       and restart, and sends the read pointer to the four lanes from flops, so every lane
       processes each entry exactly two cycles after the command group. Each reset has one
       synchronizer, in the top.
     - Assertions that each lane's read pointer equals the last one received and that the four
       lanes receive equal FIFO commands. ``+test=phases`` releases the resets at many clock
       phases with skips and checks lane alignment at the ports.
   * - R2
     - The workload could not access every SRAM each cycle, so IR would be signed off on a
       lighter load.
     - high
     - Fail-log wrap, circular request log, both maps read by every command, bank scrub in free
       cycles with a readable pass signature and row count.
     - ``+test=workload`` prints each SRAM's access duty. The power and IR checks use it.
   * - R3
     - A fast DUT slips a FIFO every few hundred cycles under re-centring alone.
     - medium
     - Idle skip in all FIFOs at once. Beyond the correction, overflow is a counted error with a
       fail-log marker and masked compares.
     - ``+test=workload`` at both timing periods with no error flag. ``+test=fast_dut`` with a 3%
       fast DUT and no idle entries shows the flag, count and marker.
   * - R4
     - Lanes 0 and 1 get expected data two cycles before lanes 2 and 3, so identical lanes pair
       data with the wrong burst.
     - medium
     - Expected data carry a slot number and each write names its slot by its tag, so pairing
       does not depend on arrival time.
     - ``+test=expected`` sends expected data at varied lead times and overfills a slot.
   * - R5
     - Re-centring to half depth made the reply loop 16 cycles.
     - low
     - The fill target is a register with minimum ``FILL_MIN``. Latency grows one cycle per entry
       of fill above it.
     - ``+test=latency`` prints ``read_latency_cycles`` at the minimum fill.
   * - R6
     - ``mbist_en`` switched the macros' BIST multiplexer with accesses in the forbidden cycles.
     - medium
     - ``mbist_en`` is synchronized, ``A_BIST_EN`` comes from a flop, and ``bist_ctrl`` keeps every
       SRAM idle for two cycles on each side of a change.
     - Assertions in each SRAM wrapper. ``+test=bist_traffic`` enters and leaves BIST during
       traffic.
   * - R7
     - An asynchronous reset clears a macro's address mid-cycle and a write lands in a wrong row.
     - medium
     - Registers that drive a macro's enables, address and data take a synchronous reset.
     - ``+test=resets`` (its core reset series) asserts the core reset in each cycle of a
       table-load write and checks that no other row changed.
   * - R8
     - After a core reset the read pointers restart at zero against running write pointers, and
       the table load resumes mid-packet.
     - medium
     - ``fifo_master`` restarts at the fill target after either reset. The table load discards
       beats until a header marked by ``tbl_first``.
     - ``+test=resets``, which runs the ``rx_rst_n``, core and combined reset series in
       mid-traffic, with an access in the first cycle after release.
   * - R9
     - The IR split gave 1.6% at a lane SRAM pin against 1.2% allowed at the workload power.
     - high
     - Top 0.9% everywhere, lane 0.7% to its cells and 0.3% to its SRAM pins.
     - The IR check at each level and the project's SRAM-pin script. Not run yet.
   * - R10
     - At depth 16 the outlines came to 7.1 mm2 against 7.0 mm2.
     - high
     - Outlines derived from the area after the clock tree. ``FIFO_DEPTH`` lowered within 6 to 20
       if the outline does not fit.
     - The first synthesis cell table and the placed area table in the floorplan section of the
       specification, and the utilization script. With the column floorplan the die at
       ``FIFO_DEPTH`` 16 is 6.573 mm2 (Release 1.1, ``make check-floorplan``), and the depth is
       now set by the placed cell count.
   * - R11
     - The command column could not hold a 512x32 macro with its halos.
     - high
     - The three top SRAMs sit side by side in the north corridor above the command column.
     - The first floorplan and placement of the top, with its picture.
   * - R12
     - The corridor carried 86% of its horizontal tracks at one cut.
     - medium
     - Corridor height set by the SRAMs and by a limit of 70% of the tracks at every cut. Shared
       table-load and register write buses.
     - Global route of the top with track use at each corridor cut. Not run yet.
   * - R13
     - The two size plans disagreed by about 5,000 cells for the FIFOs.
     - medium
     - One figure per FIFO at both levels.
     - The first synthesis cell count per unit.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Expected data had no flow control and were paired by order, so an asynchronous DUT
       overran or emptied the queue and one lost burst shifted every later compare.
     - high
     - Slots named by the write tag, and a registered per-lane credit on ``vec_credit``.
       A missing or overrun half is flagged and pairing recovers at the next write.
     - ``+test=expected``.
   * - S2
     - Idle skip deleted a raw entry that held live samples of a pin with a large deskew offset,
       and the decision came after the entry had been read.
     - high
     - Each window reads entries ``r`` and ``r+1``, and a skip advances by two. The decision comes
       from a registered lookahead decode of the next two entries.
     - ``+test=tables`` and ``+test=workload`` with offsets 0 and 8 on different pins.
   * - S3
     - A DUT slightly slower than ``clk_core`` underflowed the FIFOs every few thousand cycles.
     - medium
     - Hold for one cycle at an idle entry when the fill is below target.
     - ``+test=slow_dut``.
   * - S4
     - Write-latency counters did not see skipped entries, so windows opened a cycle late.
     - high
     - Windows are placed by entry index, counted in DUT cycles with skipped entries included.
     - ``+test=workload`` (skips throughout) and ``+test=phases``.
   * - S5
     - The first table load after every core reset was discarded whole.
     - medium
     - Header beats are marked by ``tbl_first``. After a core reset only beats before the next
       header are discarded.
     - ``+test=resets`` loads a full table after a core reset with no load in progress.
   * - S6
     - One command-free cycle in 32 left no idle entry at full traffic, because write data
       covered it.
     - medium
     - An idle entry has neither a command nor write data. The workload leaves out one read and
       the write whose data would cover that entry.
     - ``+test=workload``.

Floorplan review
----------------

The top's first floorplan placed the three SRAMs side by side over the command column, and its
route left 220,761 violations there (see the top layout record). The changed floorplan, with
the address maps and the request log at the ends of the corridor, was reviewed in the same way
on its first routed layout and that layout's sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - With the lanes' current counted, the top dropped 3.23% on VDD and 2.12% on VSS against
       its share of 0.9%. The 6 um TopMetal2 straps constricted the current near the five
       taps, the south VDD taps sat on short pieces of strap in the port band, and TopMetal1
       every 40 um carried the north taps' current down too thinly.
     - high
     - TopMetal2 straps of 20 um on the 60 um pitch, taps on the outermost full-width strap of
       each net, and TopMetal1 every 20 um in the top's own area.
     - Sign-off ``ir`` on the whole top run: VDD 0.71%, VSS 0.61%.
   * - F2
     - The scan enable tree was built before the vector stage fences moved their flops, so 29
       scan enable pins exceeded the slew limit (worst 4.8 ns at the slow corner).
     - medium
     - The fences go in after the first placement, which is redone inside them before the
       chains and the tree are built.
     - Sign-off ``electrical`` on the whole top run.
   * - F3
     - In shift, ``mbist_en`` into its synchronizer missed hold by 0.263 ns at the slow corner,
       since the functional constraints took its hold out of the layout's repair.
     - medium
     - Zero input delays on ``mbist_en`` and the raw resets against their own clocks, and a
       minimum delay of 0.25 ns on the rx to ``clk_core`` synchronizer inputs.
     - Sign-off ``slack`` in ``shift`` on the whole top run.
   * - F4
     - The port buffer of ``scan_clk`` (``sg13g2_buf_1``) drives both clock muxes about 840 um
       away, with 1.21 ns of slew at the slow corner ahead of the trees in shift.
     - medium
     - The port buffer is an ``sg13g2_buf_8`` and each mux gets an ``sg13g2_buf_8`` of its own
       beside it before the trees are built, all kept from repair, which had taken them back
       in the functional modes where ``scan_clk`` is no clock. The muxes are fixed where
       placement puts them, and a tree hook balances the scan clock across the two trees.
     - Flat timing in ``shift`` gives the slew at both mux inputs. On the column floorplan the
       tree builder moved both muxes to the column's south end after the buffers were placed,
       which left 1.088 ns at the ``clk_core`` mux at the slow corner. The muxes are now fixed
       by their clock ports before the buffers go in. The release run reads 0.036 ns at the
       ``clk_core`` mux and 0.033 ns at the ``rx_clk`` mux at the slow corner, and 0.013 and
       0.014 ns at the fast one (runs record "Release 1.0").

The review also worked the address-map and request-log paths over the new distances (worst
setup slack 0.163 ns at sign-off, on a drive request from the read queue to lane 0), the
vector bus pins below the maps, the corridor track budget (worst cut 63.1%) and the BIST of
the top SRAMs, and found no fault there.

Column floorplan review
-----------------------

To reach 62% in the top, the corridor was given up for a wide command column that holds the
top's SRAMs, with the lanes' ports moved to their east edges and the lanes east of the column
mirrored. The changed plan was reviewed against the requirements before any of its layouts was
judged, with two variants: lanes 806.40 um wide with no other top area, and lanes 860.16 um
wide under a 100 um band along the north edge that held the vector pipeline and the north-port
logic. The review worked the cases from the layout of the corridor floorplan (its DEF, SPEF and
views) and the port lists.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - With the banks stacked, 295 nets join the upper bank and its band to the logic below
       and can pass the lower bank only on Metal2 and Metal4 beside it: 81 tracks after the
       lane's adjustments at 806.40 um, 254 at 860.16 um.
     - high
     - The banks stand turned (``R90`` and ``R270``) side by side, pins facing a shared column
       that holds both bands and the drive logic and opens onto the logic below. A lane with
       the lower bank mirrored under the upper one still sent the read data, the BIST compare
       and the register reads past the lower bank.
     - Lane placements of the runs record "Column floorplan": 1,622 gcell edges short with
       stacked banks, 6,069 with facing banks, none with turned banks. The routed lane at ``FIFO_DEPTH`` 20 has no router violation and passed its whole sign-off run (runs record "Column floorplan").
   * - C2
     - In the variant with a north band, the SRAM stack fills the 477 um column, and about 660
       to 780 nets between the band and the column below have 220 tracks after adjustment.
     - high
     - The variant was dropped. The SRAM stack stands against lane 1, and the north ports and
       their logic reach the column's lower part through the wide strip east of it.
     - Track cuts across the die at placement (``track_cuts.rpt``). On the final layout: 29.6% over a lane and 44.5% across the die at placement.
   * - C3
     - 181 south pins of the lane at a 4.80 um pitch span 864 um, more than the lane.
     - low
     - A pitch of 4.32 um.
     - ``check-floorplan``: ``pins_below_lanes``.
   * - C4
     - The lane's abstract declared no symmetry, so a mirrored lane was not a legal placement,
       and the floorplan check held every lane to ``R0``.
     - low
     - The abstract is written with ``SYMMETRY X Y``. The floorplan check expects ``R0`` for
       lanes 0 and 1, ``MY`` for lanes 2 and 3, ``R90`` and ``R270`` for the lane's banks.
     - ``check-floorplan``: ``orientation``.

The review also worked the Metal5 tracks over lanes 1 and 2 (about 25% used), the lane's
east-edge pins and the 10.08 um channels, the unrepeated runs of about 1 mm to lanes 0 and 3
with extracted Metal5 of up to 0.26 fF/um, and the vector bus runs of 1.7 mm, and found no
fault there. It noted two conditions without a fault. The lanes' latency rises with the clock
slew at their pin, so the leaf buffers of lanes 0 and 3 must stand in the channels, where the
tree builder put them; the skew through the hierarchy is measured on the final layout. The
drop was not computed, and the top's TopMetal1 had run over some lanes and not over others,
so an early run of the drop on the new floorplan was advised. It gave 0.89% on VSS at
``FIFO_DEPTH`` 14 against 0.9%, and the lanes' TopMetal1 straps were widened to 6 um. The final top run drops 0.60% on VDD and 0.49% on VSS.

Spare cells and metal-only changes
----------------------------------

The plan's sections "Spare cells" and "Metal-only changes" and the first change on the reserve
(the saturating ``ERR_COUNT`` fields) were worked through by a reviewer who had no part in
them, with the requirements, the changed plan and a finished layout of both levels with the
reserve (lane pitch 200 um, top pitch 180 um). The reviewer traced the counter logic in those
netlists, applied the plan's spare choice and estimated the added delays from the kit's
Liberty tables with wire at 1.2 times the half-perimeter, without routing a patch.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - In the top, the nearest free spare of each kind, chosen gate by gate, puts the ``nor4``
       of a field 135 to 141 um from its inputs, driving a ``full`` net of 342 to 361 um. The
       estimated setup slack of the compare path is -1.21 ns and -1.46 ns at the slow corner.
     - high
     - The change stage picks a field's event ``mux2`` first, next to the pins that it feeds,
       and then the ``nor4`` at the centre of the field's ``nand4`` spares and its muxes. It
       reports the worst setup and hold slack at the counters' D pins before and after, on
       extracted wires.
     - The change stage's list (``build/<level>/change_list.txt``) and sign-off's ``slack``
       and ``electrical`` checks on the changed levels (runs record "Release 1.2").
   * - S2
     - A group holds two ``nand4``, so each 16-bit compare takes two groups, and two fields
       side by side take four. At the top's first pitch of 250 um, the second field's spares
       lay 267 to 453 um away.
     - medium
     - The top's pitch is 180 um (23 groups). A trial change on that base kept 0.96 ns of
       setup at the top's counters, where 250 um had kept 0.65 ns.
     - Trial change stage on the base of each pitch, and the release's change stage.
   * - S3
     - The event nets also drive scan data inputs and other logic (the lane's ``STATUS``
       strobe bit among them). Gating the whole net would hide events from that logic and
       force the chain data while a field is full.
     - medium
     - Only the pins inside the counter's own logic move to the ``mux2`` output; the plan names
       them, and the driver keeps every other load. The plan says so.
     - The plan file ``build/<level>/change_plan.txt`` (two pins a field), ``make scan-shift``
       and the bench's ``STATUS`` checks on the changed netlists.
   * - S4
     - No base with the reserve had passed a whole sign-off run, and nothing showed that a
       later rebuild is the same layout. Stamps do not cover the thread count or the tools.
     - high
     - The base is signed off by a whole run of its own commit at eight threads. Its
       synthesized netlists are committed under ``base/`` with their generator, and the
       digests of its routed DEFs (die, pins, components, special nets, nets) are committed.
       ``make base-check`` compares a rebuilt base with them and fails on one moved cell.
     - The base's whole run and ``make base-check`` in the release run of 1.2.
   * - S5
     - The top's port band, the lane channels and the edge strips hold no group; 2,273 of the
       top's cells, 751 port buffers and 434 hold buffers among them, lie over 500 um from a
       group.
     - medium
     - Where 20 or more placed cells lie over 500 um from every group after global
       placement, the top adds a group on the port band's rows where it reaches most of them,
       80 um clear of the channels and edge strips, until fewer than 20 are left. The band's
       groups reach the port buffers below the lanes and the foot of each channel and strip.
       They hold no flop, whose clocks would cross the lanes' Metal5 to reach them.
     - ``make spares`` (cells over 500 um from the nearest group): 2,285 of the top's cells on
       Release 1.3's layout, 534 in the release run of commit f90e830 (runs record "Release
       1.4").
   * - S6
     - Weak spares on long added wires: a ``nor4_1`` into 400 um of wire switches in 2.09 ns
       with a 2.55 ns edge, over the kit's limit.
     - medium
     - The ``nor4`` now stands between its ``nand4`` spares and its muxes, which shortens the
       ``full`` net (179 um at most, Manhattan, in the release's change). The stage has no rule that
       inserts the group's ``buf_2``; a change whose added net breaks a slew or capacitance
       limit must add one by hand. The specification says so.
     - Sign-off's ``electrical`` check on the changed levels, and the change stage's own
       report of slew and capacitance violators (``build/<level>/change.rpt``).
   * - S7
     - A lane change alters the lane's timing views and GDS, which the top's sign-off and flat
       timing read.
     - low
     - The lane's views are written again from the changed lane for the top's sign-off, the
       flat timing and the hand-off, while the top's layout keeps the base lane's views.
     - The top's sign-off, ``make flat-timing`` and ``make views`` of the release run.
   * - S8
     - Every spare flop is on ``clk_core``, so the lane's ``rx_clk`` logic has none, and a used
       flop whose reset comes from logic would be an asynchronous reset that scan cannot hold.
     - low
     - Each group of the grid holds a second flop, whose clock pin joins the ``rx_clk`` net of the level's
       sample registers ahead of the tree (the lane's pin samples, the top's command capture),
       so that it is a sink of that tree. A used spare flop takes the level's synchronized reset
       of its own clock on ``RESET_B``, never logic.
     - The placement stage's log (each flop's clock net), ``make check-floorplan`` (scan
       coverage) and sign-off's ``clocks``, ``crossings`` and ``slack`` checks, all passing in
       the release run of commit f90e830 with 23 ``rx_clk`` spare flops in each lane and 24 in
       the top (runs record "Release 1.4").
   * - S9
     - The lane's reserve is 2.1% of its cells, above the aim of 1 to 2%, and is paid in each
       of the four lanes.
     - low
     - The lane keeps its 200 um pitch, since its counters use four groups and a sparser grid
       would leave the strobe counter's spares farther away. The group goes from 23 cells to 18:
       the ``and2``, ``or2``, second ``nand2`` and ``nor2`` and the ``o21ai`` are left out,
       which the inverters and the remaining gates replace, and one tie less is needed. The
       cells of the metal-only procedure stay, and the second flop comes in.
     - ``make spares`` in the release run of commit f90e830: 414 spares, 1.94% of the lane's
       21,382 placed cells, and 496 in the top, 1.55% of 32,014 (runs record "Release 1.4").
   * - S10
     - About 240 um of wire on one spare input can break the antenna rule, and the router's
       own repair adds diode cells, which a metal-only change may not.
     - low
     - The change stage repairs antennas with metal jumpers alone and stops if any remains; a
       group's spare diode is the fallback.
     - The change stage's antenna check and sign-off's ``antenna`` and ``frozen`` checks.
   * - S11
     - The plan proved the changed netlist only against the new RTL's synthesis.
     - low
     - Sign-off's ``rtl`` check and ``make equiv-final`` also compare it with the new RTL.
     - The release run of 1.2.
   * - S12
     - The new row for an event in the first cycle after the core reset said that a read in
       that cycle returns 0; a lane's read data is taken three cycles later and returns 1.
     - low
     - The interface description now says which value each level returns.
     - The bench's saturation phases.

The reviewer found the plan sound where the cases below are concerned: each field has exactly
one event net into its logic, whose idle value is 0, so six spares serve a field; fast-corner
hold at the counters had 0.225 to 0.404 ns and the change only adds delay; shift mode keeps
35 ns of setup at 40 ns; the RTL and the changed netlist agree when a field saturates in the
cycle of its reset; the utilization with the reserve is 62.4% in the lane and 62.6% in the top;
every tie drives at most eight pins.

Power review
------------

The power plan of Release 1.3 (the specification's section "Power" with its clock gates, FIFO
write-data groups, clock trees and power recovery, and the sections "Clocks and resets" and
"Test") was worked case by case through the RTL, the clock-tree and recovery stages and the
constraints of each mode. Timing comes from static timing of a routed trial layout of the lane
at this RTL on its extracted wires, and of the top after power recovery on placement estimates,
since the trial route of the top left 2,107 router violations. The runs are in
``build/power_review``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - Holds. An enable that arrives late meets a gate clock pin that leads its flops by the
       branch delay (742 ps on ``clk_core`` and 960 ps on ``rx_clk`` in the lane's tree log,
       953 and 1,059 ps in the top's). At the slow corner with 5% OCV and 235 ps uncertainty
       the lane's worst gate checks are 1.19 ns (core reset into
       ``u_fail_log.u_count_gate``), 1.99 ns (``lreg_req`` into ``u_regs.u_request_gate``,
       whose clock pin is 0.73 ns ahead of the mean arrival that launches the port) and
       2.95 ns (write pointer into entry gate 12). In the top they are 1.15 ns (``tbl_valid``
       into ``u_tbl_load.u_beat_gate``), 1.26 ns (``reg_req`` into ``u_reg_port.u_port_gate``)
       and 2.43 ns (core reset synchronizer into the request log's March gate), and the core
       reset reaches lane 3 with 0.56 ns against the lane's timing view.
     - none
     - None. The top's figures rest on placement estimates.
     - ``build/power_review/lane_func_gates.txt``, ``lane_func_gate_setup.txt``,
       ``top_func_gates.txt``, ``top_func_gate_setup.txt``, ``top_func_beat_gate.txt``.
       The release run (commit 03208da) then signed off both levels' slack at every mode and
       corner, and flat timing through the hierarchy found no failing endpoint (runs record
       "Release 1.3").
   * - P2
     - Holds. At the fast corner the worst hold into the 3,763 gated flops of the lane is
       0.10 ns (FIFO entry scan inputs) and 0.11 ns (``u_drive.scrub_row``), and out of them
       0.10 ns (bank ``A_DIN`` pins). The top's 3,885 gated flops read 0.10 ns both ways. The
       gate's extra insertion delay is absorbed by the hold repair at its 0.1 ns margin, and
       every ``GATE`` pin keeps at least 0.34 ns of hold.
     - none
     - None. The top's figures rest on placement estimates.
     - ``build/power_review/lane_func_gated_hold.txt`` and ``top_func_gated_hold.txt``.
   * - P3
     - Every gate takes ``scan_en`` on its test enable, and every lane flop shifts (the top
       was not shifted, since its trial has no routed netlist). The
       specification says that a change of ``scan_en`` into or out of shift is timed as a
       clock-gating check, but every mode holds ``scan_en`` by case analysis (0 in ``func``
       and ``mbist``, 1 in ``shift``), so no ``SCE`` pin of the 56 lane and 48 top gates has
       a timed path, as no scan enable pin of a flop has. The latch takes ``scan_en`` only
       while the clock is low, so the change is free of glitches, and 40 ns leaves a wide
       margin. The check is unproven, not failing.
     - low
     - Time ``scan_en`` in a capture mode (``scan_mode`` high, ``scan_en`` free, against
       ``scan_clk`` with the 10 ns shift budget), so that the ``SCE`` and scan enable pins
       get setup and hold checks, or remove the sentence from the specification. The
       specification now says that ``scan_en`` is held by case analysis in every mode and
       changes only with the clocks stopped; no capture mode was added.
     - Scan shift of the trial lane netlist (``build/power_review/scan_lane``): 4 chains of
       1,269 to 1,270 flops measured as reported, SCAN SHIFT PASS. ``SCE`` slack is
       unconstrained in ``lane_func_gates.txt`` and ``lane_shift_gates.txt``.
   * - P4
     - Holds. With ``bist_men`` low the March state gate closes only when the write and read
       enables are low, the address, element and data bit would reload their own values,
       ``check_1`` and ``check_2`` are low and the expect pipeline is equal, so the gated
       state equals the free one. A start and the core reset open it. The capture loads on
       ``check_1`` and is read only with ``check_2`` a cycle later, and done and fail stay on
       the free clock. A reset in a session clears the asynchronous group at once and the
       macro inputs at the next edge, which the gate passes.
     - none
     - None.
     - Memory BIST of the trial lane netlist inside the top's RTL
       (``build/power_review/bist_lane``): BENCH PASS, March C- on all 15 SRAMs in two
       sessions each. A core reset in the middle of a session was not in that run. The
       RTL bench's run ``bist_reset`` (Release 1.4) now cuts a session after 2,000 cycles by
       a core reset of 8 cycles, presents a register read and a table packet in the first
       cycle after the release, and then runs a whole session, which passes; a March result
       that loses its core reset fails it (test case
       ``bench_bist_reset_result_held``). It passed in the top's sign-off of the release run
       of commit f90e830 (runs record "Release 1.4").
   * - P5
     - The first cycle after each reset holds, but the specification states two things that
       the RTL does not do. Every gate with a synchronous-reset group (``u_drive.g_din``,
       ``u_fail_log.u_din_gate``, the March state, ``u_reg_port.u_window_gate``,
       ``u_tbl_load.u_map_gate``) opens on ``!core_rst_n``, and the synchronized reset spans
       at least two ``clk_core`` edges, so each group is cleared on a gated edge. The release
       edge is still gated open and the next edge follows the group's own condition, as in
       the ungated design. Against the text, the March capture gates do not open in reset
       (harmless, since the capture is read only after a ``check_1``), and "Clocks and resets"
       says that the first ``rx_clk`` edge after release writes the port register's reset
       value into entry 0, whereas no entry is written on that edge and entry 0 takes the
       first sample on the second.
     - low
     - The specification names the March capture as an exception to opening in reset and
       gives the first write after ``rx_rst_n`` as the RTL does. Both are in place.
     - ``+test=resets`` with the case ``bench_rx_reset_entry_zero.txt`` covers the entry 0
       rule in the RTL. No run was made for this row.
   * - P6
     - Holds by trace against the ungated RTL of Release 1.2. In the lane, address and write
       data load with ``lreg_req`` and are decoded only with ``request`` a cycle later, the
       control group loads on a write, a status write-1-to-clear and a new event in the same
       cycle fall under the one gate, and ``lreg_rdata`` loads on a direct read, a window's
       completion or the ack, so it returns to 0 a cycle after each answer as before. In the
       top, ``addr_q``, ``write_q`` and ``wdata_q`` load while ``reg_req``, ``request_q`` or an
       open transfer is present, which covers every cycle that reads them (the start, the
       window data select, the lane number in ``LANE_WAIT``). A read in the cycle of a count
       or field event returns the old value in both designs.
     - none
     - None.
     - ``make gate-compare`` runs the bench on this RTL and on the RTL of Release 1.2 and
       finds every output port of ``tch_top`` equal on every clock edge of all twelve runs,
       also from random register values and in four states, and it fails on a status gate
       without its event term. A wrapper that ties the enable high is no ungated reference,
       because holding one gate open changes the ports in 21 of the 47 gate groups, whose
       load condition is in the gate alone, and ``make gate-open`` fails every run (runs
       record "Gated RTL against ungated RTL, and other FIFO depths"). ``make gate-compare``
       passed again in the release run of commit f90e830 (runs record "Release 1.4").
   * - P7
     - Holds. The group select and the entry gate decode the same write pointer flops, with
       2.57 ns of setup into the entries and 2.95 ns at the gates on ``rx_clk`` at the slow
       corner, and 0.10 ns of hold into the entries at the fast one. After ``rx_rst_n`` the
       pointer is 0, so group 0 is selected when entry 0 is first written. A restart moves
       only the read pointer, and a stopped ``rx_clk`` clocks no entry. At ``FIFO_DEPTH`` 6,
       10, 14 or 18 the last group holds two entries, and the decode never passes the last
       group because the index stays below ``FIFO_DEPTH``. The cost is 144 ``and2`` a lane per
       group, so 576 holds only from 13 to 16 entries.
     - none
     - None.
     - ``build/tch_lane/finish.rpt`` of the trial layout, ``lane_func_gate_setup.txt`` and
       ``lane_func_gated_hold.txt``. ``make fifo-depths`` passes ``+test=resets``,
       ``+test=workload`` and ``+test=latency`` at ``FIFO_DEPTH`` 14, 16, 18 and 20 and fails
       them at 6, where the fill limits leave no allowed fill (runs record "Gated RTL against
       ungated RTL, and other FIFO depths").
       CI runs ``make fifo-depths-range``, which passes on the release commit of 1.4.
   * - P8
     - Unproven. The worst spots of Release 1.1 (runs record "Static drop on the power
       virus") are the lane's south edge with its port buffers and ``rx_clk`` leaves, and the
       top's channel between lanes 0 and 1 with repair buffers. The change lowers the
       current at the first, where the leaves become ``sg13g2_buf_2`` in 150 um clusters (757
       ``rx_clk`` leaves in the trial lane) and the entry data pins switch in one cycle of
       four. The second is not touched, and the top's command FIFO keeps 30 um clusters
       (1,935 ``buf_2`` leaves for 2,743 ``rx_clk`` sinks). Each gate adds one
       ``sg13g2_slgcp_1`` at its branch head. The peak is not expected to rise, but no drop
       was computed on a changed layout.
     - low
     - None proposed before the drop is known.
     - Sign-off ``power`` and ``ir`` and ``make ir-map`` in the release run (commit 03208da,
       runs record "Release 1.3"): the hot spots stay in the channel between lanes 0 and 1 and
       at the west edge and at the lane's south edge, the lane's drop rose from 0.064% to
       0.075% and the top's VSS drop from 0.538% to 0.551%, within the limits, and the top's
       VDD drop fell from 0.549% to 0.494%. The rise on VSS was not traced to its cause.
       The hot spots were then traced (runs record "Static drop hot spots after Release
       1.3"): the rise on VSS lay in the channel spot, not at the north taps. Second straps,
       the spread west pins and the lane's south-edge padding of Release 1.4 took the spots
       over 0.06% of the supply from 16 to 8, all in the top, in the release run of commit
       f90e830 (runs record "Release 1.4"), where the top's worst VSS drop stands at 0.555%.

Release 1.5 review
------------------

Release 1.5 moves ``FIFO_DEPTH`` to 18 and lays the design out on a new outline, with 28.80 um
channels and edge strips that carry two TopMetal1 straps of each rail, and with the top's clock
tree mended where one net ran round an SRAM. The plan of the change (runs record "Plan of
Release 1.5") was reviewed before the release layout by one reviewer who had only the
requirements and that plan. Rows D1 to D5 were raised against the plan before it was written;
rows C1 to C18 are the reviewer's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - At depth 18 the reset fill target of 6 takes 4 DUT cycles of wander ahead and 2 behind,
       and target 7 would split the 6 evenly. A reset value of 7 would change every run from
       reset, and ``make gate-compare`` would then differ from Release 1.2's RTL at the ports
       in every run.
     - low
     - The reset target stays 6. The interface document gives the wander at every target and
       names target 7 as the even split (Cloudy-TCH interface, Alignment FIFOs).
     - ``make gate-compare`` at the package's depth of 18 in the release run: every port equal
       on every edge. ``make wander`` runs every target from 3 to 10.
   * - D2
     - The count that picks the depth depends on the stage: at 18 the whole design places
       122,978 cells after the tree and 126,344 finished, and the specification had counted
       after the tree while its table gave both.
     - medium
     - The count is the finished layout's standard cells but fill and decap, spares included,
       with the count without spares beside it (specification, Floorplan results).
     - Runs record "FIFO depth layouts": 18 comes nearest 124,000 at either stage.
   * - D3
     - A wander run that drifts from the target rather than from the fill it finds, or that
       does not look past the limits, proves neither the pass point nor the fail point.
     - medium
     - The run states the fill at the start, at two clock phases (the synchronizer's one
       entry), drifts to exactly ``FILL_MAX`` and ``FILL_MIN`` with no error and one entry
       further with the flag, an ``ERR_COUNT`` step and the fail-log marker.
     - ``make wander`` (in CI) and its faulted copies in ``make bench-cases`` (runs record
       "DUT clock wander").
   * - D4
     - The requirements accept depths of 6 to 20, but below 14 the fill limits leave no
       target at or above the reset value of 6.
     - medium
     - Listed miss of requirements item 2. Elaboration refuses an odd depth or one below 14
       with a message.
     - ``make fifo-depths`` reports depth 6 as refused and fails (outside CI);
       ``make fifo-depth-odd`` sees depth 17 refused (in CI).
   * - D5
     - A wider channel helps only if its stacks leave the tracks that the buses use: 1.4's
       busiest line used 34 upright wires.
     - medium
     - Five-cut stacks, whose pads touch 24 of the 60 tracks of a 28.80 um span.
     - ``make channel-tracks`` and ``make channel-guides`` (runs record "Outline for
       FIFO_DEPTH 18"); the release layout routed with no violation.
   * - C1
     - The plan gave ``FILL_MAX`` 12 beside 4 cycles ahead at target 6, which reads as a
       window of 4 to 10, and did not say where the wander is counted from.
     - high (clarity)
     - The interface document counts the wander from the edges of the correction band, the
       target plus and minus two, which the rate correction holds (Protocol models, Runs):
       ahead ``FIFO_DEPTH-8-T``, behind ``T-4``, with ``FILL_MIN`` 2 and ``FILL_MAX`` 12. A
       drift from the target itself reaches ``FILL_MAX`` after ``FILL_MAX-T`` cycles.
     - ``make wander``: at target 6, fill 6 at the start, 6 cycles ahead pass and 7 fail, 4
       behind pass and 5 fail; the model runs at depth 18 hold at target 10 and leave the
       range at 11 (``model/runs_depth18.txt``).
   * - C2
     - The requirements accept depths of 6 to 20, and the design refuses 6 to 12.
     - medium
     - As D4: a listed miss of requirements item 2.
     - As D4.
   * - C3
     - The depth follows the cell count, while the requirements say that it sets the wander.
     - medium
     - The specification's rule stands. Depth 18 absorbs 6 DUT cycles (about 45.8 ns), 2 more
       than 16, within the accepted range.
     - ``make wander`` at 18.
   * - C4
     - Depth 16 came from a release layout and 14, 18 and 20 from measurement runs, and the
       step from 16 to 18 is larger than the others.
     - low
     - The measurement runs used the flow of 16's release commit, f90e830, unchanged but for a
       reporting script. Synthesis places the step in the top's command capture, which grows
       by 2,025 cells from 16 to 18 and 779 from 18 to 20; at 16 its entry index is a plain
       bit select.
     - Runs record "FIFO depth layouts"; the cell tables of the synthesis of each run.
   * - C5
     - The lane draws more at depth 18, and the plan gave no power or drop figure for it.
     - medium
     - Measured in the release run against the unchanged goals.
     - Sign-off ``power`` and ``ir`` of the release run (runs record "Release 1.5").
   * - C6
     - The hot-spot target is not the requirements' drop limit of 2% at 1.25 times the power,
       with 1.5% at every SRAM pin.
     - medium
     - The requirements' limits are sign-off's and stay; the hot-spot target comes on top.
     - Sign-off ``ir`` and ``make ir-sram`` of the release run.
   * - C7
     - The free tracks of a 28.80 um span were counted on one basis and the busiest line of
       Release 1.4 on another, and the stacks also close Metal3 and Metal5 tracks where the
       vector bus crosses.
     - medium
     - The track use of the routed channels is measured on the release layout.
     - ``make channel-tracks`` on the release layout; the router's violation count, which is 0.
   * - C8
     - The plan's 10.44 um farthest distance to a stack could not be reproduced from the strap
       positions.
     - low
     - The distance runs from the row's end to the centre of the nearest stack of each rail,
       on the snapped positions (runs record "Outline for FIFO_DEPTH 18").
     - None beyond the record.
   * - C9
     - Channel 2/3 keeps about 540 tracks over capacity at global route, where the
       ``vec_out`` and ``vec_lane`` nets climb to the vector band.
     - medium
     - Left as it stands: detailed routing clears it.
     - The release layout's router violations (0) and the ``vec_out`` setup in flat timing.
   * - C10
     - The narrower column holds more of the top's cells than before, so the column is denser
       than the level's 62%.
     - medium
     - Measured. The column stood at 72.5% of its free rows in Release 1.4 and at 76.4% in
       the first layout of the new outline, where the route stage's legalization moved one
       flop 1,160 um. The route stage keeps no padding, and the top's growth factor became
       1.36.
     - The release layout's clock slew check and ``make utilization``.
   * - C11
     - Sound: the outline is 6.626 mm2 at 2.50:1, with channels within 30 um.
     - none
     - None.
     - ``make check-floorplan``.
   * - C12
     - The trial reached 0.407 ns against an aim of 0.40 ns, and the lane's own spread at
       depth 18 was not known.
     - low
     - Measured on the release layout.
     - ``make skew`` in the release run.
   * - C13
     - Moving clock loads and bypassing repeaters can cost hold between moved loads and their
       neighbours, and changes the SRAMs' clocks in the reply loop.
     - high
     - Judged by sign-off in every mode and corner and by flat timing.
     - Sign-off ``slack`` and ``clocks`` and ``make flat-timing`` in the release run.
   * - C14
     - The cause was an extracted clock load far above the tree builder's estimate, and the
       fix covers only nets across a column SRAM.
     - low
     - Not generalized. The runs record "Clock spread of clk_core" lists the nets whose
       sign-off load exceeds the estimate most.
     - None beyond the record.
   * - C15
     - The reply latency at depth 18 was not shown.
     - medium
     - The latency run reads the reply at minimum fill at every depth.
     - ``+test=latency`` in sign-off's bench at 18 (15 cycles) and in ``make fifo-depths-range``
       at 14 to 20.
   * - C16
     - Untested: wander at every target, the lanes' overflow level, the odd-depth refusal and
       the reset lengths at the new depth.
     - medium
     - The wander run covers targets 3 to 10 at two phases, ``make fifo-depth-odd`` refuses
       17, and the reset runs pass at 18. The lanes' overflow level (15) lies above every fill
       that the core lets stand and is not reached by a run.
     - ``make wander``, ``make fifo-depth-odd``, ``+test=resets``; the model run
       ``fifo_lane_threshold`` shows a level one lower flagging falsely.
   * - C17
     - Release 1.2's RTL at depth 18 was not shown to elaborate with the same limits.
     - low
     - ``make gate-compare`` substitutes the package's depth into Release 1.2's package.
     - ``make gate-compare`` in the release run.
   * - C18
     - Sound: the lane grid, the column's strap pitch, the error checks one entry past each
       limit and the release from one commit.
     - none
     - None.
     - None.

Release 1.6 review
------------------

Release 1.6 is a layout derivative of Release 1.5 at the same RTL, testbench and limits; the
tests gain the failing cases of the new checks.
A whole run of Release 1.5 from an empty build raised rows F1 to F5 from its route logs and
records. The plan of the change (runs record "Plan of Release 1.6") was then read for faults
twice: rows E1 to E5 were raised against it before layout, and rows C1 to C13 are the findings
of one reviewer who had only the requirements and the plan. The runs records "Top routing
congestion, Release 1.6", "Lane clocks and shift hold", "Drop hot spots of the top's channels", "Lane
routing congestion and the drop hot spot under the fail log" and "Release 1.6" hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The top's global route ended with congestion at the route stage and at the ECO's reroute
       (1,590 congested edges, 707 in the port band), and the router gave up the spacing rule of
       516 of the 1,027 ruled clock nets, the four lane clock nets among them.
     - high
     - The blind antenna diodes at every lane pin are gone, since the lane's abstract carries
       its antenna areas. The trees take the rule on their roots, every lane clock net is ruled
       explicitly, and Metal2 outside the column and the port rows takes the adjustment of the
       other layers. The route and ECO stages list every net whose rule was given up and stop on
       a lane clock net or a clock net over 250 um.
     - The route stage's congestion report by region in the release run, and the dropped-rule
       check after both stages with its case in ``make physchk-cases``. Release run: 75
       congested edges (1,590), none in the port band, the channels or the strips, 37 upright in
       the column and 38 on Metal5 over the lanes; no rule given up at either stage. The target of
       none is missed (runs record "Release 1.6"). The column's edges fell from 555 when the top's
       grid took three cuts across its via stacks, and the ECO then needed its stranded buffers
       moved back to their pins.
   * - F2
     - One net drove ``clk_core`` of two lanes, and the far lanes took it about 0.08 ns after
       the near ones. The README's RC figures came from a candidate run.
     - high
     - Each far lane's ``clk_core`` pin has a driver of its own beside the lane clock buffer,
       fed one tree level higher. ``rx_clk`` stays on the shared net. The README gives the
       release's extracted R and C.
     - ``make lane-arrivals`` (fails above 0.03 ns) and ``scripts/lane_clock_nets.py`` on the
       release's sign-off extraction. Release run: ``clk_core`` 0.015 ns between the lane means,
       ``rx_clk`` 0.03006 ns, which fails; skew 0.458 ns at slow against the aim of 0.40 ns.
   * - F3
     - The layout repaired hold in the functional modes only, and flat shift hold was +0.002 ns
       at ``pe_rx1_data[1]``.
     - high
     - The ECO's last timing step repairs hold on the shift constraints alone, and counts its
       cells by region.
     - ``make flat-timing`` in every mode and corner, and the ECO's count of shift hold cells.
       Release run: flat hold at least +0.073 ns in every mode and corner, +0.074 ns in
       ``shift`` at fast, and the south inputs at least +0.184 ns there; 28 shift hold cells,
       all in the port band's corners.
   * - F4
     - Four drop hot spots of more than 0.06% over their ring stayed, two in the top's channel
       0/1 and two under the lane's fail log.
     - medium
     - The top's channels and strips hold at most 45 um2 of buffer and delay cells in any three
       rows, which the flow spreads after each repair. The lane's spots were cleared by turning
       the fail log, which was not taken (C14 below).
     - ``make channel-buffers`` with its case, and the drop maps of the release run. Release
       run: the top's channel 0/1 spots are gone, but a new one at the column's east edge stands
       at 0.0603% on ``VSS``; the lane's two stay at 0.065% and 0.063%.
   * - F5
     - The release run laid out one commit and signed off the next, because the supply sources
       were typed in by hand for the old outline.
     - medium
     - ``make signoff`` checks the supply sources against the top's floorplan before the top's
       layout, and the outline did not change.
     - ``make check-taps`` in CI and first in the release run. Release run: one commit from an
       empty build, SIGNOFF PASS at both levels; ``make lane-arrivals`` failed.
   * - E1
     - A shift hold repair at the present floors would put a delay cell on nearly every south
       pin in the port band.
     - high
     - The repair runs on the shift constraints without the functional margins, with a floor of
       its own on the south inputs into the lanes for the gap between the lane view and flat
       timing, and its cells are counted by region.
     - The ECO's count of shift hold cells by region and the port band census.
   * - E2
     - The port band's load is the cells that the flow puts there, so moving pins cannot clear it.
     - high
     - The lane antenna diodes left the band's rows, and no row band was added.
     - The port band census before and after (``make port-band``).
   * - E3
     - Matching the lane clock wires in length delays the near lanes and adds wire where the
       column is congested.
     - high
     - Delay is matched with a far-lane driver fed higher in the tree; the near lanes' nets are
       short.
     - ``make lane-arrivals`` and the lane clock table of the release.
   * - E4
     - Caps at Release 1.5's exact figures measure run-to-run noise.
     - medium
     - Drop and skew are judged against the requirements' limits and the specification's shares,
       with 1.5's figures beside.
     - Sign-off ``ir``, ``make ir-sram``, ``make skew`` in the release run.
   * - E5
     - The supply sources were checked only after both sign-off runs.
     - medium
     - As F5.
     - ``make check-taps`` before the release run.
   * - C1
     - Delaying the near lanes to match the far ones moves their capture clocks later, and the
       thin shift hold ends capture in lanes 1 and 2.
     - high
     - The far lanes are made earlier; the near lanes' clocks do not move.
     - Flat hold on every ``pe_rx`` port in every mode and corner (``scripts/south_hold.py``).
   * - C2
     - Hold cells for the port paths have no legal place if the band and the channels are both
       closed to them.
     - high
     - They may stand in the band's corners and the channels, and the channel limit leaves room
       for seven delay cells in each window.
     - The ECO's count by region and ``make channel-buffers``.
   * - C3
     - A 0.08 ns lateness of two lanes moves the mean by 0.04 ns, less than the lead's rise of
       0.1 ns.
     - medium
     - The lead is taken from the lane view's tree depths (0.222 ns at slow), and the balance
       steps by one buffer.
     - The scan balance lines of the clock tree stage's log.
   * - C4
     - Balance at the slow corner alone can differ at the fast one.
     - medium
     - The fast corner's lane means are reported beside the slow ones.
     - ``make lane-arrivals``.
   * - C5
     - With drivers at the far lanes the long wires are tree nets, which a check by lane net name
       would not guard.
     - medium
     - The check fails on a lane clock net traced through buffers from the lane pins, and on any
       clock net over 250 um.
     - ``scripts/dropped_rules.py`` with its case.
   * - C6
     - Gate areas alone leave the lane's own wire out of the top's antenna check.
     - medium
     - The lane's abstract already carries partial metal and cut areas for each pin, with gate
       and diffusion areas. Five inputs without them reach no cell inside the lane. The first
       whole run of the plan failed sign-off ``antenna`` at ``u_lane1/fifo_ptr[2]`` (270 against
       200 on a top Metal3 wire), since the abstract gave each gate area on the layer of the
       lane's own wire alone and the layout's check judged the pin on that layer; the abstract
       now gives it for every layer.
     - Sign-off ``antenna`` on the top in the release run.
   * - C7
     - Channel 2/3 may not carry the ``vec_out`` nets that climb in it.
     - high
     - Measured: about 54 tracks against 58 wires at the busiest height, with port buffers up to
       250 um from their pins. Metal2 outside the column takes the other layers' adjustment.
       Spreading the east pins cleared more but broke setup and was not kept.
     - The congestion table by region.
   * - C8
     - The congestion baselines did not reconcile.
     - medium
     - The records judge each step by the congested edges of one report and give the router's
       table by layer of the same run, at a fixed thread count.
     - ``make route-trial`` and ``make congestion-tch_lane``.
   * - C9
     - The plan named four spots and tabled two places.
     - medium
     - The hot-spot tables list all four with coordinates and both rails.
     - The drop maps of the release run.
   * - C10
     - The drop shares had no common load.
     - low
     - Shares are stated at the workload power and the limits at 1.25 times it (specification,
       Power grid).
     - Sign-off ``ir`` and ``make ir-sram``.
   * - C11
     - Congestion verdicts go stale when later steps add cells.
     - medium
     - Congestion is read on the integrated layout of the release, after every step.
     - The release run's route and ECO logs.
   * - C12
     - A band without rows adds horizontal tracks only.
     - low
     - No band was added; the die is 6.642 mm2, 0.358 mm2 under the limit.
     - ``make check-floorplan``.
   * - C13
     - ``rx_clk`` at 131 MHz is 19 ps looser than 1.03 times 127.5 MHz.
     - low
     - The requirements set 131 MHz. Every ``rx_clk`` path in the release has far more than
       19 ps of setup slack.
     - Sign-off ``slack``.
   * - C14
     - Turning the lane's fail log cleared the lane's congestion and its hot spot, but its supply
       stacks closed Metal5 heights over the lanes and the top's congestion rose to about 1.7
       times that of Release 1.5.
     - high
     - Not taken. The lane keeps its floorplan, and its congestion and hot spot stay open.
     - Runs record "Lane routing congestion and the drop hot spot under the fail log".
