Lane layout to a clean routed GDS
=================================

Runs of ``tch_lane`` through the finish stage and one whole sign-off run, on the flow of
commit 6f6cefd (eight threads). The first lane LEF and timing views were written from the
floorplan and given to the top at once; the outline and pin order have not changed since.

First routes
------------

The route of 12:45 missed setup by 0.971 ns (TNS -21.7 ns). Before it, placement read about
-4 ns. Almost all of it lay on paths that are not functional: scan ports and scan paths through
``SCD`` timed against ``clk_core`` in ``func``, and recovery on reset nets with buffer chains of
30 or more stages.

.. code-block:: text

   u_fifo_ctrl.read_ptr[1]$_DFF_PN0_/RESET_B   required 8.89  actual 9.12  slack -0.22
   u_rx_state_sync.sync_stage2$_DFF_PN0_/RESET_B  7.40       7.54         -0.14

Fixes, all in the next run:

* Each chain begins and ends on a ``clk_core`` flop and carries its ``rx_clk`` share in the
  middle, through two lockup latches with names of their own. The chain's ends are then timed
  with the port budgets of their own clock.
* The reset from ``rx_rst_n`` into the ``clk_core`` side and the lockup hops in ``func`` and
  ``mbist`` are bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path
  -hold``, each with its reason in the constraints.
* Reset and ``scan_en`` nets get buffer trees built by location (fanout 8 at most).
* The channel under each bank grew from 30 to 50 um, which took the global-route overflow at
  placement from 636 to 388 tracks.
* A repair on extracted wires after detailed routing, with 0.15 ns of setup margin.

Final run
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Router violations
   * - place
     - 18,346
     - 431,615
     - +0.486
     - -0.231 (ideal clocks)
     - -
   * - cts
     - 20,858
     - 473,689
     - +0.350
     - +0.091
     - -
   * - route
     - 22,094
     - 484,920
     - +0.209
     - +0.097
     - 0
   * - finish
     - 22,094
     - 484,920
     - +0.209
     - +0.097
     - 0

Stage times were 16 s for placement, 12 s for the tree, 98 s for routing and 4 s for finish.

The whole sign-off run (``signoff run signoff/tch_lane.toml``) passed 24 checks, among them
slack (setup +0.199 ns, hold +0.108 ns, all three modes), electrical, routing, antenna, DRC with
the extra rules, LVS, equivalence, crossings and IR (0.079% against the lane's share of
0.7%, at 63.8 mW). The worst setup path runs from bank 1 ``A_DOUT[49]`` to its data flop;
the worst hold path runs from ``u_drive.sram_din[102]`` to bank 1 ``A_DIN[38]``.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  bench        14 of 16 items passed
   figures: setup_slack_ns=0.1994 hold_slack_ns=0.10816 power_mw=63.847 core_area_um2=1.3275e+06

The bench, coverage, mutants and gatesim checks failed on two testbench runs
(``reset_core``, ``reset_both``) after the fill target's reset value moved to 6: credits
for windows planned before the reset came one cycle later than the bench allowed. The
record check failed because no figures had been recorded yet. Fill density was not checked.
