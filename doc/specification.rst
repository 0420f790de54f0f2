Cloudy-TCH specification
========================

Cloudy-TCH is the four-lane source-synchronous channel subsystem of the tester channel ASIC, in
IHP SG13G2 at 127.5 MHz. It emulates the memory end of a DUT interface. A tester board carries
16 of these chips. The ports, registers and the behaviour seen at them are given in the
interface document (Cloudy-TCH interface). This document gives the structure, clocking,
floorplan, power grid and test plan, and derives the main sizes and margins.

Structure
---------

The design has two levels. The lane partition ``tch_lane`` is hardened once and placed four
times. The top ``tch_top`` holds the command group, the handshake engine, the shared SRAMs, the
register and table-load ports, the vector pipeline and the test control. The lanes are
identical and get no lane number. Each lane receives its own buses from the top.

Lane partition
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``lane_align_fifo`` (9)
     - One per pin, 16 samples wide, ``FIFO_DEPTH`` entries, written every ``rx_clk`` cycle.
       Entry ``i`` is clocked through its own clock gate, so each entry flop toggles once in
       ``FIFO_DEPTH`` cycles.
   * - ``lane_fifo_ctrl``
     - The lane's write pointer (``rx_clk``) and the read pointer received from the top. A Gray
       synchronizer of the write pointer flags overflow and underflow while the write side runs.
       FIFO errors, the lane's own or signalled by the top, are counted and marked once per start.
   * - ``lane_deskew``
     - Per pin, 16 samples out of the 32 of entries ``r`` and ``r+1``, at offset 0 to 15.
   * - ``lane_strobe``
     - Strobe edges and the four beat positions, with missing or extra edges flagged.
   * - ``lane_capture``
     - Four beats per data pin, 32 bits per entry.
   * - ``lane_compare``
     - Four windows queued from the top, four expected-data slots of two halves from the
       vector bus, masks, credits.
   * - ``lane_signature``
     - 32-bit Galois signature of the compared beats.
   * - ``lane_fail_log``
     - 256x32 fail log, stop or wrap.
   * - ``lane_drive``
     - Two 512x64 response banks, one row per burst, serializer to four bits per pin per cycle,
       strobe and output enable, PRBS source, bank scrub and its pass signatures.
   * - ``lane_regs``
     - Lane registers and SRAM read windows.
   * - ``lane_bist``
     - March C- on the BIST ports of the three lane SRAMs.

``FIFO_DEPTH`` is 18. The design is sized by its cell count, and the depth is the parameter
that sets it: ``FIFO_DEPTH`` is the even value within the range that the fill limits allow (14
to 20) whose placed cell count of the whole design, four lanes and the top's own cells in the
finished layouts, spares included, comes nearest the requirements' estimate of 124,000. The
counts measured at 14, 16, 18 and 20 are given with the floorplan results. The fill limits
take 8 entries for the synchronizer lag, the lanes' trail and the read window, so depths 6
to 12 of the plan's range leave no fill target that works, and elaboration stops with a
message at a depth below 14 or an odd one. The depth sets the DUT clock wander that the FIFOs
absorb, 6 DUT cycles at 18, which the interface document derives (Cloudy-TCH interface,
Alignment FIFOs).

Top
~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``cmd_capture``
     - Ten alignment FIFOs (the lane's module) with one write pointer. A read and deskew stage
       and a decode stage (command-clock edges, beats, the 36-bit command of entry ``r``), and
       the same two stages for the lookahead decode of entries ``r+2`` and ``r+3`` for the rate
       correction.
   * - ``fifo_master``
     - Start, idle skip, hold and error restart for all 46 FIFOs, from the command group's
       synchronized write pointer. Sends the read pointer and entry index to the lanes.
   * - ``hs_engine``
     - Command decode, address-map reads, request queue of eight reads, read-latency timing,
       write windows, drive requests. Windows wait in a queue of 16 until the command stage is
       five entries before their first entry, then pass two stages to the lanes, so that a
       lane's queue of four holds writes two entries apart at every write latency.
   * - ``addr_map``
     - Two 512x32 address maps, both read by every command.
   * - ``req_log``
     - 256x32 circular request log.
   * - ``reg_port``
     - Register port, address decode, lane register buses, SRAM read windows.
   * - ``tbl_load``
     - 64-bit table-load stream into the response banks and the address maps.
   * - ``vec_pipe``
     - Three 192-bit ``clk_core`` stages across the die. Every lane takes its field after the
       first, so the loop from a credit to the refilled half is six cycles in each.
   * - ``bist_ctrl``
     - BIST sequencing of all 15 SRAMs, three engines of its own. A fall of ``mbist_en`` stops
       every engine and leaves through the same quiet phases.

SRAMs, clock gates, clock muxes and synchronizers are instantiated only through the wrappers
``tch_sram_*``, ``tch_clock_gate``, ``tch_clock_mux``, ``tch_sync`` and ``tch_reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Level
   * - Response banks
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - two per lane
   * - Fail logs
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 4
     - one per lane
   * - Address maps
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2
     - top
   * - Request log
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - top

At the slow corner the 512-word macros give read data about 6.5 ns after the clock (6.8 ns
with the 5% derate), and the 256-word macro 5.2 ns. Read data are therefore captured in flops
with no logic before them, placed close to the macro pins. ``A_DLY`` is tied high. The
registers that drive a macro's enables, address and data take a synchronous reset, so that a
reset never changes an SRAM input inside a clock cycle. ``A_BIST_EN`` comes from a flop, and
no access reaches a macro in the cycle before or after it changes. The engines' enables clear
at the first edge of a core reset, at which a macro can still take an access, so the
``A_BIST_EN`` flops clear one edge later, from the core reset delayed by one flop. A fall of
``mbist_en`` stops the engines through a registered stop, and ``A_BIST_EN`` falls a whole
phase of ``bist_ctrl`` later.

Clocks and resets
-----------------

``clk_core`` and ``scan_clk`` enter at the north edge and ``rx_clk`` at the south edge between
lanes 1 and 2. Each of ``clk_core`` and ``rx_clk`` passes one clock mux in the top, which
selects ``scan_clk`` while ``scan_mode`` is high. The lanes receive the muxed clocks. The muxes
are fixed where placement puts them, before the clock trees are built, and ``scan_clk`` leaves
its port through an ``sg13g2_buf_8`` and reaches each mux through an ``sg13g2_buf_8`` of its own
beside it.

In shift both trees carry ``scan_clk``, and the lanes' write-side Gray pointers and FIFO words
then meet core-side flops on the same clock. Inside a lane the core tree is the deeper one, so
the top delays the earlier tree's scan branch with buffers ahead of its mux until the scan clock
reaches the lanes' ``rx_clk`` pins 0.2 ns after their ``clk_core`` pins at the slow corner
(within half a buffer). The lead is bounded from above by output hold in shift, since the ports
are timed against the mean arrival over both trees.

Each reset has one synchronizer, in the top, in its own domain. The synchronized resets reach
the top logic and the four lanes on the same nets, so every write pointer leaves reset on the
same ``rx_clk`` edge. No entry is written on the first edge after the release, which
loads the port register with the first DUT sample, and a write pointer first advances on the
second edge, which writes that sample into entry 0. The only
crossings run from ``rx_clk`` to ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Gray write pointer of each group
     - two-stage synchronizer
   * - FIFO entries read under the synchronized pointer
     - qualified by the pointer, read two or more entries behind it
   * - Synchronized ``rx_rst_n`` state, in the top and in each lane
     - two-stage synchronizer, cleared at once by the reset in the lanes
   * - ``mbist_en`` (asynchronous input)
     - two-stage synchronizer

The alignment FIFOs move in lockstep. ``fifo_master`` decides one step per cycle from
registered information only: the fill, the lookahead flags and a bitmap of the write-window
entries ahead of the read pointer. The flags are decoded from entries ``r+2`` and ``r+3`` of
the read two cycles earlier. A decision is taken only after two normal steps, so the read
pointer is then exactly two entries further and the flags describe the current entry and the
next one. A skip or a hold is therefore followed by at least two normal steps. The lanes get
the read pointer from flops in the top and register it at their port, so each lane processes
an entry exactly two cycles after the command group. This lag is the same in all lanes.

A lookahead flag marks an entry as a no-operation only when every entry that its deskew
window samples, with the entry before it for the first edge, lay below the synchronized write
pointer at the read. That is a fill of at least 4 for entry ``r+2`` and 5 for entry ``r+3``, or
3 and 4 when the deskew offsets of both op pins and of the command clock are 0. An entry that
was not visible at its read is never taken as idle.

A write read in cycle ``t`` is decoded in cycle ``t+2``. At the end of that cycle its window
is marked in the bitmap ``WL`` entries ahead of the write, which is ``WL`` minus the steps of
cycles ``t`` and ``t+1`` entries ahead of ``r``, so the window is counted in DUT entries
whatever was skipped or held in between. The decision of cycle ``t+3`` is the first to see it,
and no other path marks window entries. A start clears the bitmap, and writes read before it
mark nothing in the new run.

At a start the read pointer is set to the synchronized write pointer of the start cycle minus
the fill target plus one. The pointer moves on by zero to two entries before the first read,
so the first fill is the target minus one to the target plus one, and no decision can act in
the first two cycles. A fast DUT can add one more entry in that time, so the fill reaches the
target plus two, which is ``FIFO_DEPTH-6`` at the highest target. A start at the synchronized
pointer minus the target would reach the target plus three and overflow at the highest target,
10 at ``FIFO_DEPTH`` = 18.

Rate correction
~~~~~~~~~~~~~~~

At the timing periods, ``rx_clk`` at 7.633 ns and ``clk_core`` at 7.843 ns, the DUT writes
7.843 / 7.633 = 1.0275 entries per core cycle, and each idle skip takes up one extra entry.
After a skip the next two entries can't be skipped, because the next two steps are normal, and
an idle entry is seen only through the flag read two cycles before the decision. One idle entry
in ``M`` entries therefore keeps up with one entry of difference in ``M+2`` core cycles, however
the synchronizer samples. The figures scale the results of the protocol model (Protocol models,
Runs) at one entry of difference in 8 cycles, where one idle entry in 6 held in both directions
and one in 7 failed (runs ``fifo_idle_one_in_n`` and ``fifo_slow_idle_one_in_n``).

A DUT that is fast by the fraction ``x`` (``rx_clk`` at 7.843 ns / (1 + ``x``)) writes ``x``
extra entries per core cycle. It needs one idle entry in ``M`` entries with ``M+2`` at most
``1/x``, which is an idle fraction of at least ``x / (1 - 2x)``.

.. list-table::
   :header-rows: 1

   * - DUT fast by
     - ``rx_clk`` (ns)
     - Idle entries needed
   * - 1%
     - 7.765
     - 1 in 98
   * - 2%
     - 7.689
     - 1 in 48
   * - 2.75%
     - 7.633
     - 1 in 34
   * - 2.94%
     - 7.619
     - 1 in 32
   * - 3%
     - 7.615
     - 1 in 31

The workload's one idle entry in 32 covers a DUT up to ``rx_clk`` at 7.619 ns (35 entries in 34
core cycles), which includes the timing period. A DUT slower than the core is corrected by holds
at idle entries in the same way, up to one missing entry in ``M+2`` cycles, at fill targets 6 to 8,
or 5 with zero offsets. One idle entry in 32 covers a slow DUT up to ``rx_clk`` at 8.081 ns (33
entries in 34 cycles). The reasons for the fill targets are given in the interface document
(Cloudy-TCH interface, Alignment FIFOs).

At 3% fast (``rx_clk`` at 7.615 ns) the rate correction holds when the DUT leaves at least one
idle entry in 31. With one in 32 the skips fall short by one entry in 1,890 core cycles in the
worst case, and the fill can pass the nine entries above target 6 after about 17,000 cycles. The
FIFOs then treat it as any FIFO error. The overflow flag is set in ``STATUS``, ``ERR_COUNT``
counts one error, every fail log gets a marker entry, and reading restarts at the fill target.
Traffic resumes after the restart, and the error can come again while the density stays at one
in 32.

A zero-delay simulation with fixed clock periods samples the write pointer at one phase per
``rx_clk`` edge, and every idle entry that comes while the fill is above the target is skipped.
Idle entries exactly ``M`` apart then keep up with one entry in ``M-1`` cycles, or about one in
``M`` with 0.3 ns of edge jitter. At 7.615 ns the testbench, at its seed, holds with one idle
entry in 32 and in 33 and first overflows at one in 34. Its holding run (``fast_covered``)
therefore takes one in 31 at 7.615 ns, and its overflow run (``fast_overflow``) one in 32 at
``rx_clk`` 7.58 ns.

At target 3 no hold can act in steady state, because a hold needs a fill of 2 at the decision
and a flag read at a fill of 4. Right after a start, with a slow DUT, the first fill of 4 can
fall to 2 by the first decision, and a hold then acts (run ``fifo_slow_target3_hold``).

A write's window must be in the bitmap before a decision can skip its first entry. The
decision in the cycle that decodes a write can skip the entry three places after it, so the
rate correction needs a ``WL`` of at least 4. At 3 the first window entry is skipped as idle
(runs ``fifo_wl3`` and ``fifo_fast_wl4``). The floor of 8 of ``LATENCY.WL`` is kept for the
window's path through the address-map read and the window delay in ``hs_engine`` to the
lanes' queues, which the protocol model does not cover.

Reply loop
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Sample flop and FIFO write (``rx_clk``)
     - 2
   * - Write pointer synchronizer
     - 2
   * - Read and deskew of entries ``r`` and ``r+1``
     - 1
   * - Command-clock edges, beats and decode of entry ``r``
     - 1
   * - Address-map read and data flop
     - 2
   * - Drive request to the lane's port flop
     - 1
   * - Bank read and data flop
     - 2
   * - Serializer and output flop
     - 1

The measured latency is given in the results table of the README, from the run that measured
it. Two SRAM reads and a clock crossing lie in the loop, and the loop is at its limit of 15
cycles at the minimum fill target, so no further stage can be added to relieve timing.

Drive slot
~~~~~~~~~~

A lane issues a drive request in the cycle after its port flop takes it, and the burst then
holds the lane's serializer for two cycles. A request that reaches the port flop in the cycle
after an issue would overlap that burst. The lane holds it in a one-entry slot, issues it in
the next cycle and sets the drive collision flag (lane ``STATUS`` bit 7), so its burst follows
the one before it without a gap. While the slot holds a request that can't issue yet, a further
request is lost. Three requests in consecutive cycles are therefore driven back to back, and a
fourth is dropped.

The top never fills the slot. The read queue in ``hs_engine`` marks every lane that it sends a
request as busy for the next cycle, and neither a queued read nor one that bypasses the queue
goes to a busy lane, so the requests to one lane are at least two cycles apart. Two reads closer
than that are spaced by the queue, and the later one is driven late (Cloudy-TCH interface,
Requests that meet). The busy flags and the lanes' drive units leave the same synchronized
core reset, and ``bist_hold`` only withholds requests. In the assembled design the slot stays
empty and the collision flag stays clear, which the testbench's audit of every run requires.
The slot's bank and row are therefore observable only at the lane's own ports, and the lane's
own testbench (run ``drive_slot``) drives requests there in consecutive cycles.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_mode`` 0, ``scan_en`` 0
     - ``clk_core``, ``rx_clk``
   * - ``mbist``
     - ``scan_mode`` 0, ``scan_en`` 0
     - ``clk_core``, ``rx_clk``
   * - ``shift``
     - ``scan_mode`` 1, ``scan_en`` 1
     - ``scan_clk`` on both trees

``func`` and ``mbist`` differ only in the level of ``mbist_en``. Its synchronized request and
``bist_mode`` switch at ``clk_core`` speed whenever ``mbist_en`` changes, so neither is held
constant, and both modes time the paths from them, at the top and at the lane's ``bist_mode``
port.

Floorplan
---------

The die is a rectangle of about 2.5:1 and at most 7.0 mm2. The lanes sit in a row along the
south edge above a port band of 15.12 um, with channels of 28.80 um between lanes 0 and 1 and
between lanes 2 and 3. The top's own area is the command column between lanes 1 and 2, the port
band, the channels and an edge strip of 28.80 um at the west and east edges; there is no
corridor above the lanes. Each lane has every port to the top on its east edge, so lanes 0 and
1 are placed as drawn and lanes 2 and 3 mirrored about the vertical axis (``MY``), and every
lane's pin edge faces the column. Lanes 1 and 2 abut the column. The top's nets to lanes 0 and
3 cross lanes 1 and 2 on Metal5, which the lanes leave open outside the pads of their supply
vias, and come down onto the pins in the channels. A bus that reaches several lanes gets one
``sg13g2_buf_8`` at each side of the column, which drives the lanes on that side.

The port band under the lanes holds the south ports' buffers, one per pin under the lane pin
that it feeds, and the spare groups on its rows. The hold cells of the port paths stand at the
band's corners by the channels and strips, and the layout counts them there. No antenna diode
goes into the band by rule: the lane's abstract carries the antenna areas of its pins
(Cloudy-TCH integration notes, Antenna areas), so the top's antenna repair places a diode only
where its own check on the routed wires asks for one. Up to Release 1.5 a diode stood beside
every lane input and every gate that a lane output drives, and 640 of them filled the channels
and the column below 60 um.

The column holds the three top SRAMs stacked at its north end against lane 1, pins facing
south: the two address maps and then the request log, each with its keep-out and its band of
data flops below it. The command group's capture FIFOs sit at the column's south end, next to
their pins between lanes 1 and 2. ``hs_engine``, ``fifo_master``, ``reg_port``, ``tbl_load``,
``bist_ctrl`` and the vector pipeline fill the rest of the column, and the strip of the column
east of the SRAM stack carries the north ports' wiring down to them. The north ports sit over
that strip. The vector bus enters on Metal5 at the west edge and leaves at the east edge, level
with the column's rows below the SRAM stack. Its port buffers stand in the edge strips, its
first and last stages at the column's west and east edges and its middle stage between them,
so that the bus runs straight across the lanes in each direction.

In each lane the sample FIFOs, deskew and capture sit at the south next to the ``pe_*`` pins.
The two response banks stand turned at the north, bank 0 at the west edge (``R90``) and bank 1
at the east edge (``R270``), so that their pin edges face each other across a shared column that
holds both data flop bands and the drive logic. That column opens onto the logic below, so no
wire has to pass beside a bank. The fail log sits at the west end of the logic, pins facing
south. The lane's ports to the top are spread over the east edge from just below the banks down
to the south edge, the drive and table-load ports nearest the banks.

The outlines follow from the placed area after the clock tree and repair, at 62% utilization
in each level. The lane's core holds its cells at the target beside its SRAMs and the rows that
their keep-outs take, and its width solves the die plan: four lanes, their channels, the edge
strips and the column side by side at the die aspect. The top's floorplan then sizes the column
so that the top's cells take 62% of its free rows. The growth from the scan netlist's cell
area to the finished one is 1.14 in the lane and 1.33 in the top, whose figure also covers the
rows that the floorplan's estimate of the SRAM keep-outs leaves out. The top's was measured with
the handshake engine's window queue: it finished at 59.9% of its free rows at 1.36, 63.8% at
1.30 and 61.8% at 1.33.

The channels and edge strips are 28.80 um wide, so that each holds two TopMetal1 straps of each
rail over the lanes' height (Power grid). In the routed channels of Release 1.4, 20.16 um wide,
the busiest level line above the vector band carried 34 upright wires against 21 to 28 free
tracks, and a second strap of each rail did not fit. In Release 1.5 four five-cut via stacks
touched 24 of the 60 tracks of a 28.80 um span and left 36 (runs record "Outline for FIFO_DEPTH
18"); from Release 1.6 the stacks are three cuts across (Power grid).

Floorplan results
~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area over the free rows of a level's own area: the placement
rows, which stop at the lanes, the SRAMs and a row's gap around them, less the hard placement
blockages over them, which are the SRAMs' keep-outs. The port band, the edge strips and the
channels between the lanes count as rows. Fill and decap cells are not counted; antenna diodes,
ties and clock and repair buffers are. The target is 62%, held within 1 point. The floorplan
scripts, the floorplan check and the utilization check use this one measure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Lane core, die
     - 809.28 x 1598.94 um, 813.12 x 1606.50 um
   * - Lane utilization (finished layout)
     - 62.1% (514,548 um2 of standard cells in 828,274 um2 of free rows)
   * - Die
     - 4094.40 x 1629.18 um, 6.671 mm2, 2.51:1
   * - Command column, lane channels, edge strips, port band
     - 719.04 um, 28.80 um, 28.80 um, 15.12 um
   * - Top utilization (finished layout)
     - 61.8% (675,840 um2 of standard cells in 1,092,842 um2 of free rows)
   * - Worst track cut (floorplan check)
     - 30.6% over a lane, 44.1% across the die (limit 70%)

Three floorplans were tried before this one (runs record "Column floorplan"). With the banks
stacked as before in a lane 806 um wide, the read data of the upper bank had 11 um beside the
lower bank and global routing found 1,622 gcell edges short; a lane of 865 um still had 2,249.
With the lower bank mirrored so that both banks faced one band, the read data, the BIST
compare and the register reads still ran past the lower bank to the logic below (6,069 edges
short). Turned banks routed with 35 tracks of overflow and no edge short.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells planned (requirements)
     - Synthesized at ``FIFO_DEPTH`` 18
   * - ``tch_lane``, each of four
     - 24,000
     - 16,475
   * - ``tch_top``, own cells
     - 28,000
     - 20,260

The requirements estimate about 124,000 cells as placed. A placed count is every standard cell
of a level's finished layout but fill and decap, so it includes the clock trees, repair
buffers, ties and antenna diodes that synthesis does not insert, and the spare cells. Each
depth that the fill limits allow was laid out through the finished layout with the flow of
Release 1.4, its outline sized by the growth factors above (runs record "FIFO depth
layouts"). Depth 16 is Release 1.4's own release layout.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Lane, finished (spares)
     - Top's own, finished (spares)
     - Whole design, finished
     - Without spares
     - After the tree
     - Die, mm2
   * - 14
     - 20,349 (414)
     - 30,793 (512)
     - 112,189
     - 110,021
     - 108,834
     - 6.149
   * - 16
     - 21,382 (414)
     - 32,014 (496)
     - 117,542
     - 115,390
     - 113,478
     - 6.360
   * - 18
     - 22,682 (450)
     - 35,616 (514)
     - 126,344
     - 124,030
     - 122,978
     - 6.623
   * - 20
     - 23,447 (450)
     - 36,369 (514)
     - 130,157
     - 127,843
     - 126,261
     - 6.859

Depth 18 comes nearest 124,000, 2,344 cells or 1.9% above it, against 6,458 below at 16, so
``FIFO_DEPTH`` is 18. The release layout at 18, on the outline above, places 126,260 cells
(123,818 without spares): 22,722 in each lane and 35,372 in the top (runs record "Release
1.5"). Every depth keeps the die under 7.0 mm2. Release 1.1 chose 16, when
16 placed 124,873 cells; the clock gates and write-data groups of Release 1.3 and the lower
hold margin of Release 1.4 have since taken about 7,000 cells out. The top's own count steps
by 3,602 cells from 16 to 18, of which 1,642 are buffers, against 753 from 18 to 20. The
cause of that step was not traced.

Power grid
----------

Lanes have Metal1 rails and vertical TopMetal1 straps, 6 um wide on a 40 um pitch for each
pair, which are also their supply pins. The straps carry the current from the die's taps down
the height of the lane, while the via stacks down to the rails keep five cuts across, the width
of a 2.2 um strap, and leave the lane's Metal2 to Metal4 tracks beside them open. The fail
log's Metal4 supply pins are crossed by Metal5 straps. The turned banks' Metal4 supply pins run
along the rows, so the TopMetal1 straps cross them and reach down to them directly. The top
has its own TopMetal1 straps, 2.6 um wide on a 20 um pitch, and horizontal TopMetal2 straps
20 um wide on a 60 um pitch over the whole die, which join the lanes' pins. The top's via stacks
from the rails to its TopMetal1 straps take three cuts across, not the six that the strap's width
holds: at six their pads closed six of the 15 Metal2 and Metal4 tracks of every gcell with a
strap, and the command column's upright gcell edges were the top's congested ones. A stack
feeds about 150 um2 of rows. Two cuts leave Metal3 pads under the minimum area. Each rail is fed at
five TopMetal2 taps: on the north edge at one sixth, one half and five sixths of the width,
and on the south edge at one quarter and three quarters. The lane's keep-out cuts the column's
last TopMetal1 VDD strap before lane 2, so one more VDD strap of the same width stands between
the column's last VSS strap and lane 2, over the 600 um band of the vector pins below the SRAM
stack.
It feeds the rows of the vector pipeline's last stage, the ``vec_out`` drivers and the lane bus
buffers from both sides.

Each channel and edge strip carries four TopMetal1 straps of 2.6 um in place of the grid's own,
VDD, VSS, VDD and VSS from the west, at one, three, five and seven eighths of its rows and over
the core's height, each with a three-cut via stack at every rail of its net. No point of a row
there lies more than 10.44 um from the centre of a stack of either rail, against up to 20 um
from a stack of one rail in Release 1.4, where the repeaters of the lanes' buses and the port
buffers of the vector bus drew through a single stack. The column keeps second VSS straps at
its edges beside lanes 1 and 2 over the vector band. The buffers in the column that drive the
lanes' ``vec_lane`` pins are padded by half their width on each side in placement, since they
stood side by side in one row at the column's west edge.

Buffer and delay cells in the channels and edge strips are limited to 45 um2 in any three rows
across a span (28.80 x 11.34 um, 13.8% of the window), over the lanes' height, with delay cells
counted at 0.4 of their area. Clock tree cells and spare cells are not counted, and the port
band is no part of a window. Three rows are about the reach of a row point to its nearest stack
of either rail. On the power virus the buffers of channel 0/1 draw 2.15 uW per um2 on average
(3.23 at the 90th percentile) and its delay cells 0.86 uW per um2 (1.27), hence the weight. In
Release 1.5 seven buf_2 repeaters of the ``vec_in`` nets stood in three rows of channel 0/1,
63.5 um2 drawing 187 uW where the rows around drew about 90 uW in three rows, and they stood
0.096% above their ring on VDD, about 0.001% for each uW over the ring. The target of 0.06%
with a quarter kept in hand (0.045%) allows about 45 uW over the ring, 135 uW in three rows,
which the repeaters draw from 45 um2 at 3 uW per um2. The flow spreads the cells to 40 um2
after each repair that can add them, so that legalization and the ECO's own cells stay under
the limit.

The limit leaves room for the hold cells of the port paths, which can stand only in the port
band, its corners at the channels and strips, and the channels and strips. A window takes
seven ``dlygate4sd1_1`` cells (5.8 um2 each as counted). Release 1.5 has 177 hold cells in the
band's corners, the channels and the column below 60 um, 18 of them in the corners, which are
not limited. The other 159 fit in the lowest 80 um (21 rows) of the four spans, 49 to a span,
beside the 9 counted
cells that stood there in Release 1.5.

The requirements' limits are 2% per rail and 1.5% at every SRAM supply pin at 1.25 times the
workload power. Static drop scales with current, so at the workload power the limits are
1.6% and 1.2%. The levels share them. The top drops at most 0.9% to any of its cells, SRAM pins
or lane pins. Each lane drops at most 0.7% from its pins to its cells and 0.3% to its SRAM
pins, so a lane SRAM pin sees at most 0.9% + 0.3% = 1.2%.

Power
-----

The power figure is sign-off's, on the power virus (the testbench's ``workload`` run), at the
typical corner, with the activity of a simulation of the routed netlist. The goals are at most
60.0 mW for a lane and at most 318.0 mW for the die with its four lanes, 8% below Release 1.2.
Release 1.2 drew the following, by class of cell (``scripts/power_table.py`` on its per-instance
power table):

.. list-table::
   :header-rows: 1

   * - Class
     - Lane (mW)
     - Top's own cells (mW)
   * - Flops
     - 33.80
     - 37.93
   * - SRAMs
     - 16.57
     - 8.79
   * - Clock buffers
     - 8.36
     - 10.97
   * - Repair buffers
     - 2.14
     - 12.05
   * - Port buffers
     - 1.26
     - 8.21
   * - Hold buffers
     - 0.30
     - 0.95
   * - Other logic, clock gates and spares
     - 3.02
     - 5.71
   * - Level
     - 65.45
     - 84.61 (346.4 for the die)

Two thirds of the flop power was clock and data-pin power of flops that change rarely. About
1,150 flops in each lane and 1,085 in the top took every clock edge and changed in under 5% of
the cycles, and the 2,304 FIFO entry flops of a lane drew 10.3 mW (the top's 2,560 drew 11.6 mW),
mostly from their data pins, which followed the write data in every cycle although each entry
is clocked once in 16 cycles. The SRAMs' power is their accesses, which the workload sets.

Clock gates
~~~~~~~~~~~

A register group that loads under one condition gets one clock gate, through the
``tch_clock_gate`` wrapper (``sg13g2_slgcp_1``). Groups under about 8 flops stay on the free
clock, because a gate draws about as much clock power as a flop. Each gate's enable is the
group's load condition together with every synchronous clear or reset of the group, so a gated
register holds exactly the value that the free one held, with two kinds of exception that the
RTL comments name: registers that are read only in the cycle after a known event (the March
capture, read data registers) load only for that event. Every gate also opens while its
level's core reset is asserted, except the March capture, which is read only after a check.
The flops reset asynchronously without it, but a two-state simulation sees no reset edge on a
flop held in reset from time zero.

.. list-table:: Lane
   :header-rows: 1

   * - Unit
     - Gated registers
     - Flops
     - Enable
   * - ``u_compare``
     - expected data and mask, one gate per slot half (8)
     - 320
     - a vector half written to that slot half
   * - ``u_compare``
     - queue entry and tag, one gate per entry (4)
     - 52
     - a push into that entry
   * - ``u_compare``
     - ``expected_full``
     - 8
     - a vector half or a released half
   * - ``u_drive``
     - table-write buffer, one gate per entry (2)
     - 148
     - the entry's load
   * - ``u_drive``
     - SRAM write data, one gate per bank (2)
     - 128
     - a table write to the bank, or reset
   * - ``u_drive``
     - scrub row and count
     - 50
     - a scrub read
   * - ``u_drive``
     - pass signatures and bank signatures, per bank (4)
     - 128
     - a scrub read's result, or a signature clear
   * - ``u_drive``
     - second half and drive count
     - 64
     - the third drive stage
   * - ``u_drive``
     - PRBS state
     - 32
     - a PRBS load or step
   * - ``u_fail_log``
     - count, next entry, wrap and lost count; SRAM write data; read data
     - 121
     - an accepted record or clear; a write; the read's completion
   * - ``u_signature``
     - signature
     - 32
     - an update or clear
   * - ``u_strobe``
     - beat samples
     - 16
     - an entry
   * - ``u_regs``
     - request address and data, control and deskew, status, window address, read data
     - 135
     - a request; a write; a write or status event; a window read; a read's completion
   * - ``u_bist``
     - March state and capture of each macro (2 gates per macro)
     - 225
     - from a start to the last check; the check cycle

.. list-table:: Top
   :header-rows: 1

   * - Unit
     - Gated registers
     - Flops
     - Enable
   * - ``u_hs_engine``
     - read-queue slots, one gate per slot (8); command count
     - 432
     - a push into that slot; an accepted command
   * - ``u_tbl_load``
     - beat register, buffer entries (3), packet state, write registers, map write registers
     - 400
     - a valid beat, an accepted beat, a pop, a bank write, a map write
   * - ``u_reg_port``
     - request, skip and hold counts, control fields, window request, read data, lane bus registers
     - 225
     - a request or open transfer, each count's event, a top write, a window start or grant,
       the answer, a lane transfer
   * - ``u_bist_ctrl``
     - BIST results
     - 11
     - a result set or clear
   * - ``u_addr_map``, ``u_req_log``
     - read data of the maps and the request log; March state and capture (2 gates per macro)
     - 96 and 161
     - a read at the previous edge; as in the lane

The error counters of ``ERR_COUNT`` stay on the free clock in both levels, because the spare
flops take their clock net from them. The test enable of every gate is ``scan_en``: in shift
every gate passes the clock and every flop shifts, and in capture the gates follow their
enables. Every mode holds ``scan_en`` by case analysis, as it does for the flops' scan
multiplexers, so it changes only with the clocks stopped, and the latch in the gate takes it
while the clock is low. Every functional enable is timed as a clock-gating check. In ``mbist``
the gates work as in function, and the March gates open from a start to the last check.

Alignment FIFO write data
~~~~~~~~~~~~~~~~~~~~~~~~~

The write data reaches the FIFO entries in groups of four, and at ``FIFO_DEPTH`` 18 the last
group holds two. Each group's copy of the sample is ANDed with a select that is high while the
write pointer is in that group, so that a group of four holds its data pins low in the
fourteen cycles of eighteen in which another group is written. An entry is clocked only while
its group's select is high, so it stores exactly what it stored before. This costs one ``and2``
per group and bit: at ``FIFO_DEPTH`` 18, 720 in each lane and 800 in the top's command FIFOs.
One select per entry would hold the pins still in seventeen cycles of eighteen for four times
the gates, and a registered copy per group would add flops whose clock power outweighs
the saving.

Clock trees
~~~~~~~~~~~

Gated register groups exchange data with the free flops of their clock, so each gated branch is
balanced against the whole tree of its clock, within the same 0.15 ns bound as the free
branches. The gate stands at the head of its branch, so its clock pin sees the clock earlier than
the flops by the branch's delay, which the clock-gating check takes from the enable's cycle.
The FIFO entry clocks take their data from the ``rx_clk`` sample register and are read in
``clk_core`` two or more entries behind the synchronized pointer, so they are balanced against
``rx_clk`` alone.

An entry clock reaches one entry in every pin's FIFO (144 flops in a lane, 160 in the top), and
placement puts an entry's flops by bit beside the read multiplexers, 100 to 300 um apart.
Leaf clusters of at most 50 um therefore held 1.5 flops each in Release 1.2, so that the 16
entry clocks of a lane carried 1,923 buffers. The lane's clusters may span 150 um. The top's
command FIFO stays at 30 um, since longer leaves there broke the clock slew limit. Leaves drive
at most 8 clock pins, the kit's fanout limit, and are ``sg13g2_buf_2``, which drive a full
cluster with under 0.2 ns of slew. The upper levels of the trees take ``sg13g2_buf_4`` or
``sg13g2_buf_8`` by load.

The top drives each lane's ``clk_core`` and ``rx_clk`` pins from the lane clock buffers at the
column's edges, one for each clock and side. A lane's clock pins are timed through the lane
view's own clock tree path, which the tree builder takes as the pins' insertion delay. The near
lanes (1 and 2) abut the column and their nets are a few microns long. The far lanes (0 and 3)
lie about 825 um further out. Their ``clk_core`` pin has an ``sg13g2_buf_16`` of its own beside
the lane clock buffer, fed one tree level higher, so that the level it skips makes up for the
wire; lanes 0 and 3 each take one ``sg13g2_buf_8`` more on the new arrivals. The far lanes' ``rx_clk`` stays
on the shared net, since fed one level higher it came 0.13 ns early and any later driver put
hold buffers on most of that lane's south inputs in shift. Each lane clock buffer of
``clk_core`` takes an ``sg13g2_buf_2`` ahead of it, which sets the lanes within the top's range
of arrivals. The scan clock lead between the trees is taken from the lane view, as the depth of
its ``clk_core`` tree less that of its ``rx_clk`` tree at the slow corner.

Clock nets keep a double-spacing rule. The top's trees take it on their roots only, since on
every level (1,027 nets) the router gave up half of the rules to relieve congestion, and every
lane clock net, with each net that feeds it through buffers, takes it explicitly. Ruled nets
route first on Metal3 to Metal5, and the route and ECO stages stop if the router gives up the
rule of a lane clock net or of any clock net over 250 um.

Buffers and power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

Port buffers are ``sg13g2_buf_2`` where the flow inserts them by hand (inputs under case
analysis) and the repair's choice elsewhere. Hold buffers are the delay cells that hold repair
picks for each miss. A recovery stage between the clock tree and routing gives every path with
more setup slack than 0.3 ns its slack for smaller cells and fewer buffers, and repairs hold
again behind it. The routed design is then repaired on extracted wires as before, and once
more for setup on the same wires with the slow corner's capacitance scaled by 1.12, as sign-off
reads them, keeping 0.1 ns in hand. Without that step the top's longest paths, the vector
outputs and the command FIFO read index, met the flow's routed margin and still read 0.2 to
0.4 ns worse at sign-off.

The vector outputs leave the column at the die's east edge, up to 1.8 mm from the pipeline's
last stage, and the die is timed against the mean clock arrival over every register, the
lanes' included. Under ``sg13g2_buf_2`` leaves the top's own registers take the clock about
0.2 ns after that mean, so the layout's own timing asks ``vec_out`` for 0.25 ns more setup than
its budget. The margin stays out of the hand-off constraints.

Hold is repaired by mode. The stages repair it in the functional modes, with the margins of the
layout's settings. The shift mode is repaired last, in the ECO, on the shift constraints alone
and without the functional margins, at the ends that still miss: the south inputs into the
lanes take a floor of 0.2 ns there, which covers the gap between the lane view and flat timing
at those pins, and every other end is repaired to 0 ns. Its cells stand in the port band's
corners, the channels and the column, and the ECO counts them by region. After this step the ECO
reads the functional constraints again and repairs functional hold once more. Before its first
repair the ECO moves each buffer, inverter or delay cell that legalization left over 50 um outside
the box of the pins on its nets back to that box, since the repairs otherwise string repeaters
along both of its long wires. After its
detailed route it extracts the wires, repairs hold at any end that misses on them, and routes
the nets that this touches again; its reports read the extracted wires. In the ECO's repairs the top's data
nets are also held to 1.5 ns of slew, because a small gate driving a long wire at more than that
moved by tenths of a nanosecond between the layout's timing and sign-off.

The expected gains in each lane are about 6 mW from the FIFO write data, 5 mW from the gated
register groups and the March gates, and 2 to 3 mW from the clock trees, for about 52 mW. The
top's own cells are expected to gain about 7 mW from the command FIFO write data and 5 mW from
its gates. The figures of the release run, by class and by unit, are in the run record of
Release 1.3.

Test
----

Scan is full and muxed-D (``sg13g2_sdfrbpq_1``), inserted after synthesis, with 20 chains:
four in each lane and four in the top, balanced within 10%. A chain changes clock tree only
through a lockup latch and never ends on a synchronizer's first stage. Clock gates take
``scan_en`` on their test enable. In ``mbist`` the BIST engines drive the macros' own BIST ports
at ``clk_core`` speed.

In shift both of a lane's trees carry ``scan_clk`` from the lane's two clock pins at once, and
the core tree is the deeper one at the write pointer's synchronizer (0.14 ns at the fast
corner). Each Gray pointer bit therefore passes a delay cell (``sg13g2_dlygate4sd1_1``) ahead
of the synchronizer's first stage, which adds about 0.08 ns of hold there at the fast corner. In
the functional modes the crossing is bounded by its maximum delay alone, and a delay cell
changes no bit's order.

Spare cells
-----------

Each level carries a reserve of unused cells, so that a small logic fix can be made later in
the metal and via layers alone. The reserve is placed in groups. Every group of the grid
holds the same 18 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - inversion
   * - ``sg13g2_buf_2``
     - 1
     - a stronger driver for a long added wire
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - any two-input function with the inverters, gating and merging of enables
   * - ``sg13g2_nand4_1``
     - 2
     - decodes and compares (four bits each)
   * - ``sg13g2_nor4_1``
     - 1
     - joins four ``nand4`` outputs into a 16-bit all-ones compare
   * - ``sg13g2_a21oi_1``
     - 1
     - and-or terms
   * - ``sg13g2_mux2_1``
     - 1
     - forcing a net to a value under a condition
   * - ``sg13g2_xor2_1``
     - 1
     - parity and compares
   * - ``sg13g2_dfrbpq_1``
     - 2
     - a register with reset on each clock, ``clk_core`` and ``rx_clk``
   * - ``sg13g2_antennanp``
     - 1
     - antenna mends in metal
   * - ``sg13g2_tielo``
     - 4
     - ties for the 31 input pins, at most eight each (the kit's fanout limit)

The reserve is held to 1 to 2% of a level's placed cells and counts toward its utilization.
The lane's reserve is paid four times. Its size follows from the pitch and the group. The pitch is set by the first change on the reserve, whose 16-bit compare takes the
``nand4`` spares of two groups next to the counter's registers: 200 um in the lane, whose
core then holds four columns of groups and keeps four groups by the strobe and FIFO error
counters, and 180 um in the top (design review S2). The group therefore carries the cells that
the metal-only procedure below needs (two ``nand4``, the ``nor4``, the ``mux2``, the ``buf_2``
and the diode) and one gate of each other kind. The ``and2`` and ``or2`` gates, the second
``nand2`` and ``nor2`` and the ``o21ai`` of earlier releases are left out. An inverter behind
the ``nand2`` or ``nor2`` gives the ``and2`` or ``or2``, and the ``a21oi`` on inverted inputs
gives an or-and term.

A group goes to each point of a square grid over the level's core whose pitch is 200 um in
the lane and 180 um in the top, where the point lies on a placement row at least 20 um from the
row's ends and from any hard placement blockage. A fence region that no grid point reaches (the
SRAM data-flop bands and the top's three vector stages) gets one group at its centre, and a
group inside a fence joins it. The grid cannot reach the top's port band, lane channels and
edge strips, which are narrower than a group's clearance and lie up to 1.6 mm from the column.
Where at least 20 placed cells lie more than 500 um from every group after global placement,
a further group goes on the port band's rows at the place that reaches most of them, until
fewer than 20 are left. Such a group joins the band's region, since legalization keeps other
cells out of it, and stands at least 80 um clear of the channels and strips, whose few tracks
carry the lanes' buses down to their pins. The lane channels and edge strips, which stand up to
1.6 mm from the column, get groups of their own, evenly up the lanes' height, as many as leave no
point of a span further than 0.9 of the 500 um reach from one: two in each span. The cells of a group are set at its point after global placement and spread
by legalization over about 26 um in the lane and 38 um in the top.

The band's groups and those of the channels and strips hold no flop, so they have 16 cells.
Their flops drew both clock trees out of the column: the tree builder put four leaf buffers into the feet of the east channel and strip,
and the branches to them crossed lane 2 on Metal5, where the top's buses to lanes 2 and 3
already run. Two trial layouts with them ended routing with 18 and 620 violations, most of
them Metal5 shorts over lane 2, and without them the top routes clean. A fix at the ports
that needs a register takes a flop of the column's nearest group.

Every input pin of a spare gate is tied low. Its output is left unconnected. A spare flop takes
``D`` and ``RESET_B`` from a tie, so it is held in reset. The first flop of a group has its
clock pin on the ``clk_core`` net of the level's error counters and the second on the
``rx_clk`` net of the level's sample registers (the lane's pin samples, and in the top the
command capture's samples behind the ``rx_clk`` mux). Both join their net ahead of the clock
tree, so that each flop is a sink of its tree, balanced with it and timed like the registers
beside it. A change that uses a flop moves ``D`` to its logic and ``RESET_B`` to the level's
synchronized reset of that clock (the core reset, or the write-side reset for ``rx_clk``),
never to logic, so that scan can still hold it, and keeps the clock. Spare flops are not scan
flops and stay out of the chains, so a used one is a non-scan register. The diodes have no
connection until a change needs one.

The reserve is not in the RTL. The placement stage adds it after the scan chains are stitched,
so scan insertion never sees it, and before the first repair. Gates, buffers, ties and tie nets
are marked dont_touch, so that repair neither resizes, buffers nor removes them. The flops are
not, because the clock tree builder stops on a dont_touch register, and no stage removes a
register. Sign-off sees the reserve as unloaded gates on constant inputs and registers with
constant data, and lists nothing for it. The generated lists ``runs/spares_tch_lane.tsv`` and
``runs/spares_tch_top.tsv`` give each spare's group, name, cell and place (``make
spare-list``). ``make spares`` also counts a level's cells whose centre lies more than 500 um
from the centre of every group. The table gives the reserve of the release run of Release 1.5.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Area
     - Share of placed cells
     - Cells over 500 um from a group
   * - ``tch_lane``
     - 25
     - 450
     - 6,033 um2
     - 1.98%
     - 0 of 22,272
   * - ``tch_top``
     - 37 (4 in the port band, 8 in the channels and strips)
     - 642
     - 7,753 um2
     - 1.81%
     - 0 of 34,730

In the top the reach count was 2,285 of 31,497 cells in Release 1.3, whose 24 groups all lay
in the column, and 534 in Release 1.4, all in the channels and strips 400 to 800 um above the
band. With the groups in the channels and strips no cell of the top lies beyond reach.

The utilization of both levels counts the reserve and stays within 61.0% to 63.0%.

Metal-only changes
------------------

A metal-only change keeps every layer below Metal1 as it is: every cell and filler in its
place and orientation, the pins, their order along the edges, and the die and core outlines.
Only the routing layers (Metal1 to Metal4 in the lane, Metal1 to Metal5 in the top) and their
vias change. Release 1.2 made the first such change, and its commit holds the stage that made
it. Since Release 1.3 the layout is built from the RTL again, and its routed layout is the base
for the next change, which commits that release's synthesized netlists as the base and runs as
a stage of its own between the ECO and finish stages:

1. The new function is taken from the new RTL and applied by query on the base netlist. The
   changed registers are found by name, and with them the combinational logic that feeds
   only them. The nets that enter that logic from elsewhere are its inputs. Only pins inside
   that logic move; a driver keeps every other load, the scan data inputs among them.
2. Each gate that the change needs is the nearest free spare of its kind to the pins that it
   serves, chosen so that a weak gate drives a short net: a gate that feeds others is chosen
   after them, at their centre. Its inputs leave the tie net for the logic nets, and its
   output drives a new net. The stage adds no buffer by itself; a net that breaks a slew or
   capacitance limit takes the group's ``buf_2`` by hand.
3. The wires of every net whose pins changed are destroyed and routed again by incremental
   global and detailed routing. All other wires stay as they are, apart from what the router
   moves nearby to clear its own violations.
4. Antenna violations on the new wires are mended with metal jumpers, or with a spare diode
   of a nearby group, never with a new cell.
5. The stage lists every change with the spare that it used and that spare's distance from
   the logic that it serves, and the worst setup and hold slack at the changed registers
   before and after, on extracted wires. It stops if any cell was added, removed, resized or
   moved. Sign-off then proves the result with its frozen check, which allows no added,
   removed, resized or moved cell and keeps the pins, pin order, outline and the layers above
   the router's, and with its equivalence checks against the new RTL and its synthesis, and
   repeats every other check of the level.

Saturating error counters
~~~~~~~~~~~~~~~~~~~~~~~~~

The first change on the reserve holds each 16-bit field of ``ERR_COUNT`` at 0xFFFF (interface
description, Top registers and Lane registers). Four fields change: the FIFO and command clock
error counts in the top's ``reg_port``, and the FIFO and strobe error counts in every lane's
``lane_regs``. Each field's counter logic feeds only its own 16 registers, and its inputs are
the field's own outputs and the event nets. For each field:

* four ``nand4`` spares compare the field's bits in fours, and one ``nor4`` spare joins them
  into ``full``, high while the field holds 0xFFFF;
* each event net that enters the counter logic passes a ``mux2`` spare whose select is
  ``full`` and whose other input holds the value at which the counter keeps its state (found
  from the cells' Liberty functions), so that a full field sees no event.

Each of the four fields has one such net, whose holding value is 0, so a field takes six
spares and the mux's other input stays on its tie. The ``mux2`` is chosen next to the two
pins that it feeds, and the ``nor4`` between the ``nand4`` spares and the ``mux2``. In
Release 1.2 the layout's netlists were those of the base, committed with the command that made
them; since Release 1.3 the saturation is part of the RTL of ``lane_regs`` and ``reg_port``,
whose error counters stay on the free clock. The asynchronous core reset
still clears the field, and an event in the cycle in which the reset is asserted is lost with
it.
