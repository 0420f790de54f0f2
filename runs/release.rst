Release 1.0
===========

The release run is ``make signoff SIGNOFF_FLAGS=--record`` of commit be2efaf on an empty
``build/``, at eight threads, in a checkout beside the lock: both levels from RTL to GDS, the
sign-off command on each, then the project's checks. Later commits change records and
documents only. The column floorplan's run (layout of commit e96e249) is the starting point;
this record gives what changed on the way and why, run by run.

Flat timing
-----------

The column floorplan's flat sessions missed hold in ``shift`` by 0.514 ns at the slow corner
and 0.352 ns at the fast one, inside the lanes: each lane's write-side Gray pointer into its
core-side synchronizer, and the FIFO words into the deskew window. In shift both trees carry
``scan_clk``, and the scan clock reached the lanes' ``clk_core`` pins 0.3 ns after their
``rx_clk`` pins at the slow corner (0.18 ns at the fast one), while inside the lane the core
tree is the deeper one. Two causes lay ahead of the trees. The tree builder had moved both
clock muxes from their clock ports to the column's south end, 1.4 mm from the scan clock
buffer placed beside the core mux, which left 0.50 ns of slew at that mux's scan input and
made it the slower branch. And nothing balanced the two branches in shift, since the
functional modes time the trees apart.

The muxes are now fixed where placement puts them, by their clock ports, before the scan
clock buffers go in beside them. A tree hook of the top (``flow/tch_top/trees.tcl``) then
times ``scan_clk`` to the lanes' clock pins and puts buffers ahead of the earlier tree's mux
until the ``rx_clk`` pins trail the ``clk_core`` pins by 0.2 ns at the slow corner. The lead
has an upper bound, since the ports are timed against the mean arrival over both trees. In flat
sessions on the layout of commit ea65461 (the flow's own extraction), with the ``rx_clk`` mux's
delay set larger by hand, shift hold at the slow corner was +0.25 ns at a lead of 0.30 ns and
-0.21 ns on the outputs at 0.87 ns, and at the fast corner +0.076 ns at 0.15 ns and -0.26 ns at
0.49 ns.

The flat sessions also sourced the flow's settings for the kit and the derates, and with them
the flow's own shift hold margins (0.25 ns on every input and output), which sign-off does
not read. Flat timing now leaves them out.

Extraction
----------

On the first whole run after those changes, sign-off's output setup missed by 0.168 ns at the
slow corner on ``vec_out[24]``, where the flow showed +0.26 ns. The net that crosses lane 2
from the column's east edge had been routed through 72 vias, and the flow extracted it at
2.1 kohm where sign-off read 3.5 kohm. The platform's RC table that the flow reads for its
estimates sets each via to a tenth of the resistance per cut in the kit's technology LEF
(2 ohm for Via1 to Via4), and the database keeps that figure for the flow's extraction too.
Sign-off extracts the written DEF with the LEF's figures. The constraints now give every cut
layer the LEF's resistance after the platform's table.

Limits and antennas after routing
---------------------------------

The next whole run missed three capacitance limits in the top, by 1% to 5% (a buf_2 at
605.8 fF against 600 fF, two buf_1 at 305 and 314 fF against 300 fF), and one antenna rule (the
scan enable tree into a command FIFO clock gate, ratio 294 against 200). Sign-off reads the
routed wires at the slow corner with 1.12 times the capacitance of the nominal extraction that
the flow repairs on, and the repair on extracted wires had kept no margin. The ECO stage now
passes the level's limit margins to that repair, extracts the routed design once more with
the capacitance scaled to sign-off's slow corner and repairs what stands within 5% of a limit,
and runs the antenna repair ahead of the fill, since the reroute leaves nets under
``dont_touch`` with the violations it made. The top's repairs no longer use ``sg13g2_buf_1``.

Power-virus activity
--------------------

The activity that sign-off's power check counts showed no toggle on ``vec_in[142:0]``,
``pe_cmd_data[143:35]``, ``tbl_data``, the lanes' ``pe_rx`` buses, ``reg_addr`` and
``reg_wdata``, nor on the logic behind them. The bench drove those inputs from interface
members that its classes write through a virtual interface, and in the build that the power
check makes, logic that read only such signals was evaluated at time zero alone. The inputs
now come from signals of the bench module that one process copies on every change. In a
power-only run on the layout of commit ea65461 the top's own power rose from 78.1 to 87.4 mW
and the lane's from 68.8 to 69.2 mW.

Command group in shift
----------------------

The whole run of commit 34d9f47 signed off both levels, and flat timing passed every mode and
corner except shift hold at the fast corner: ``pe_cmd_ck[14]``, ``[9]``, ``[2]`` and ``[13]``
into the command group's sample flops missed by up to 0.018 ns. Those flops are on the
``rx_clk`` tree and take the scan clock behind its lead, while the same path had 0.155 ns in
``func`` at sign-off. The lanes' write side had 0.16 ns or more, so the lead stayed. The
command group's 160 pins take a hold margin of 0.15 ns in the layout's own timing, above the
0.03 ns of the other south buses. Flat timing and the hand-off constraints leave it out.

Runs
----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - ``tch_lane``
     - ``tch_top``
     - Flat timing, worst hold (slow / fast)
   * - ea65461
     - column floorplan, the starting point
     - PASS
     - PASS
     - shift -0.514 / -0.352 ns
   * - 69c0335
     - muxes in place, scan clock balance, flat timing without the flow's margins
     - PASS
     - FAIL: output setup -0.168 ns (``vec_out[24]``)
     - shift +0.156 / +0.024 ns; func setup -0.424 ns
   * - 14f12ee
     - vias at the kit's resistance, bench input drive
     - PASS
     - FAIL: three capacitance limits, one antenna
     - shift +0.100 / +0.013 ns; func setup -0.030 ns
   * - 34d9f47
     - ECO limits at the slow corner, antennas, no ``sg13g2_buf_1``
     - PASS
     - PASS
     - shift +0.230 / -0.018 ns
   * - be2efaf
     - command group hold margin (release)
     - PASS
     - PASS
     - +0.214 / +0.054 ns, no failing endpoint

Release run
-----------

.. code-block:: text

   SIGNOFF PASS tch_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tch_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  electrical   28 of 28 items passed          (tch_top)
   PASS  antenna      1 of 1 items passed            (tch_top)
   PASS  drc          3 of 3 items passed, 1067 s    (tch_top)
   PASS flat timing: 0 misses
   PASS skew build/physchk/flat/func_slow.arrivals.tsv: 0.348 ns (at most 0.7 ns)
   PASS ir_sram: worst u_lane3/u_fail_log.u_sram.u_macro/VDD! at 0.541% (0.677% at 1.25 times the power)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tch_lane``
     - ``tch_top``
   * - Setup, slow corner (func and mbist, shift)
     - +0.252, +17.48 ns
     - +0.330, +17.95 ns
   * - Hold, fast corner (func and mbist, shift)
     - +0.106, +0.106 ns
     - +0.071, +0.071 ns
   * - Flat timing through the lanes, every mode
     - -
     - setup +0.147 ns (slow), hold +0.054 ns (fast)
   * - Skew of ``clk_core`` through the hierarchy
     - -
     - 0.348 ns slow, 0.164 ns fast
   * - Drop, VDD and VSS, at the workload power
     - 0.067%, 0.067%
     - 0.573%, 0.544%
   * - Power on the power virus
     - 69.4 mW
     - 366.1 mW, the four lanes included
   * - Utilization of the free rows
     - 62.6%
     - 65.9%
   * - Cells, synthesized and placed
     - 16,959 and 25,337
     - 21,672 and 36,378
   * - Scan clock lead of the ``rx_clk`` pins, at the tree
     - -
     - +0.210 ns after three buffers (from -0.092 ns)
   * - Scan clock slew at the mux inputs (slow / fast)
     - -
     - ``clk_core`` 0.036 / 0.013 ns, ``rx_clk`` 0.033 / 0.014 ns

The three worst paths of each mode in flat timing, by the level and unit (or port) where they
start and end (``build/physchk/flat/*.worst.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ns)
     - From
     - To
   * - ``func``
     - setup, slow
     - +0.147
     - ``u_lane3/u_drive``
     - ``scan_out[15]``
   * - ``func``
     - setup, slow
     - +0.156
     - ``u_lane1/u_drive``
     - ``scan_out[7]``
   * - ``func``
     - setup, slow
     - +0.173
     - ``u_lane2/u_drive``
     - ``scan_out[11]``
   * - ``func``
     - hold, fast
     - +0.054
     - ``u_tbl_load``
     - ``u_addr_map``
   * - ``func``
     - hold, fast
     - +0.080
     - ``u_tbl_load``
     - ``u_addr_map``
   * - ``func``
     - hold, fast
     - +0.085
     - ``u_tbl_load``
     - ``u_addr_map``
   * - ``mbist``
     - setup, slow
     - +0.147
     - ``u_lane3/u_drive``
     - ``scan_out[15]``
   * - ``mbist``
     - setup, slow
     - +0.156
     - ``u_lane1/u_drive``
     - ``scan_out[7]``
   * - ``mbist``
     - setup, slow
     - +0.173
     - ``u_lane2/u_drive``
     - ``scan_out[11]``
   * - ``mbist``
     - hold, fast
     - +0.054
     - ``u_tbl_load``
     - ``u_addr_map``
   * - ``mbist``
     - hold, fast
     - +0.080
     - ``u_tbl_load``
     - ``u_addr_map``
   * - ``mbist``
     - hold, fast
     - +0.085
     - ``u_tbl_load``
     - ``u_addr_map``
   * - ``shift``
     - setup, slow
     - +16.944
     - ``u_lane3/scan_lockup_latch_7``
     - ``u_lane3/u_drive``
   * - ``shift``
     - setup, slow
     - +16.951
     - ``u_lane2/scan_lockup_latch_7``
     - ``u_lane2/u_drive``
   * - ``shift``
     - setup, slow
     - +16.964
     - ``u_lane0/scan_lockup_latch_7``
     - ``u_lane0/u_drive``
   * - ``shift``
     - hold, fast
     - +0.054
     - ``u_tbl_load``
     - ``u_addr_map``
   * - ``shift``
     - hold, fast
     - +0.080
     - ``u_tbl_load``
     - ``u_addr_map``
   * - ``shift``
     - hold, fast
     - +0.083
     - ``pe_rx2_data[21]``
     - ``u_lane2/sample[21]$_DFF_PN0_``

The project's checks of the same run passed: utilization, channels, drop at the SRAM pins, metal
area at the lanes' edges, the floorplan check, the taps check, the scan shift of the 20 chains,
the four-state reset check and memory BIST on the final netlists, and each check's failing case.
``make equiv-final`` and ``make views`` were run afterwards on the same build and passed. The
lane's setup slack fell from +0.424 to +0.252 ns between the column floorplan's run and this
one, because the flow now sees the vias at the kit's resistance and repairs against it.

Not run on the release layout: a simulation with cell delays (the netlist tests run without
them), and the top's DRC inside the lanes, which sign-off treats as black boxes
(``signoff/pending``).
