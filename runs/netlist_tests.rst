Tests on the final netlists
===========================

The netlists under test are the ones that the finish stage writes for each level in the
release run (commit be2efaf), a ``make signoff SIGNOFF_FLAGS=--record`` on an empty build.
That run lays out both levels, signs them off and then calls ``scan-shift``, ``reset-x`` and
``bist-netlist`` in turn, so every figure below comes from its log and from its outputs under
``build/simchk``. Both levels passed sign-off (28 and 30 checks), and every check of the
project passed, flat timing included. Nothing was simulated again for this record.

The lane's netlist is the same file as in the candidate run of commit 34d9f47. The top was
laid out again with a hold margin of 0.15 ns on the command group's pins. Every count and
verdict below equals that run's, and only the wall times differ.

Every run is a zero-delay, four-state simulation with the kit's cell and SRAM models, with
specify blocks off, seed 1, four simulator threads and a time-out of 900 s. Each check also
runs its case, which must fail. A crash, a time-out or a missing verdict line fails a check.
The wall times are the judges' own figures, from the prepare step to the verdict.

Memory BIST
-----------

``make bist-netlist`` runs the bench's BIST test (``+test=bist``) with the bench unchanged. In
``bist-netlist-tch_lane`` the four lanes are the lane's netlist and the top is RTL. In
``bist-netlist-tch_top`` both levels are netlists. The check binds a monitor to each of the
three SRAM macro types. For each BIST session (``A_BIST_EN`` high) the monitor counts the
accesses on the macro's BIST port at ``A_BIST_CLK`` and the words that they reach. The check
passes when the bench passes and each of the 15 SRAMs, in its first session, made five writes
and five reads of every word with no unknown control pin, which is one whole March C-. The
bench's second BIST, cut after 1700 cycles by a core reset, gives every SRAM a second session.
Its counts stand in each run's ``sim.log`` under ``build/simchk/bist`` and are judged by the
bench alone. The first sessions are summed up in ``srams.txt`` beside the log.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - ``bist_cycles``
     - SRAMs with a whole March C-
     - Bench result
     - Wall time
   * - ``bist-netlist-tch_lane``
     - top RTL, lane netlist
     - 5139
     - 15 of 15
     - pass
     - 3 s
   * - ``bist-netlist-tch_top``
     - top and lane netlists
     - 5139
     - 15 of 15
     - pass
     - 3 s
   * - ``bist-netlist-case``
     - top netlist with the request log's ``A_BIST_WEN`` tied low
     - 5139
     - 14 of 15
     - fail, as required
     - 3 s
   * - sign-off bench check (reference)
     - RTL
     - 5139
     - not watched
     - pass
     - 0.7 s

``bist_cycles`` is the bench's own figure. Each run simulates 11,418 ``clk_core`` cycles. The
reference row is the ``+test=bist`` run of the same seed in sign-off's own bench check of the
top, which binds no monitor, and its wall time is the simulator's own figure. The
``bist_traffic`` test of that check gave 5140. The three targets' files under
``build/simchk/bist`` span 11 s from the first to the last.

The monitor gave the same counts in both netlist runs. Cycles are counted from the first to
the last BIST access of the session.

.. list-table::
   :header-rows: 1

   * - Instance (k = 0 to 3)
     - Macro
     - Writes
     - Reads
     - Words reached
     - Cycles
   * - ``u_lane<k>.u_drive.g_bank[0].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2560
     - 2560
     - 512 of 512
     - 5120
   * - ``u_lane<k>.u_drive.g_bank[1].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2560
     - 2560
     - 512 of 512
     - 5120
   * - ``u_lane<k>.u_fail_log.u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1280
     - 1280
     - 256 of 256
     - 2560
   * - ``u_addr_map.g_map[0].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2560
     - 2560
     - 512 of 512
     - 5120
   * - ``u_addr_map.g_map[1].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2560
     - 2560
     - 512 of 512
     - 5120
   * - ``u_req_log.u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1280
     - 1280
     - 256 of 256
     - 2560

In the second session, cut by the core reset, the monitor saw every word of every SRAM written
and read again. The response banks and address maps took 1095 writes each, and the bench
reports 317 of the 368 words that it reads back after the cut as all ones, in both netlist runs
and in the reference.

The case ``tests/cases/bist_request_log_no_write.txt`` edits a copy of the top's netlist. Both
the bench and the monitor fail on it, and the judge requires both:

.. code-block:: text

   ERROR 42517.9 ns: mbist_fail after BIST
   BENCH FAIL (1 errors)
   u_req_log.u_sram.u_macro: writes 0 (not 1280), written 0 (not 256)

The monitor still counts 1280 reads of the request log in that run, over 2304 cycles.

The March C- compare has a weakness with unknown read data. The same fault on the RTL, with
the macro's ``A_BIST_WEN`` forced low, passed the bench in one extra run outside make at commit
ea65461. ``mbist_fail`` stayed low and ``MBIST`` read 0x001. The request log's read data were
unknown in 6884 clock cycles with ``A_BIST_EN`` high, the compare takes an unknown mismatch as
no fail, and the bench's read-back of the words after BIST does not flag them either. On the
netlist the unknown data reach the fail flag and the bench fails, as the case above shows
again at commit be2efaf. The monitor's count of writes is the part of the check that does not
depend on how unknown values resolve.

Scan shift
----------

``make scan-shift`` holds ``scan_mode`` and ``scan_en`` high, flushes every chain with zeros and
then shifts a 128-bit pattern through it at 40 ns a cycle, checking ``scan_out`` in every cycle.
The expected lengths are read from the chain report in each level's place log (``scan: chain N
has M flops``), and the measured length is the cycle at which the pattern's first one comes
out. In the top's run the lanes' chains pass through the four lane instances, so the top's
netlist carries 20 chains, as the integration notes give under Clocks, resets and test. Every
measured length equals the reported one.

.. list-table::
   :header-rows: 1

   * - Target
     - Chains
     - Flops per chain
     - Cycles checked per chain
     - Wrong bits
     - Wall time
   * - ``scan-shift-tch_lane``
     - 0 to 3
     - 1413, 1413, 1413, 1414
     - 1542
     - 0
     - 1 s
   * - ``scan-shift-tch_top``
     - 0 to 15, four in each lane (4k to 4k+3 in lane k)
     - as in the lane
     - 1608
     - 0
     - 5 s
   * - ``scan-shift-tch_top``
     - 16 to 19, in the top
     - 1478, 1480, 1479, 1480
     - 1608
     - 0
     - (same run)
   * - ``scan-shift-case``
     - lane chain 1, the ``SCD`` of write pointer flop ``u_fifo_ctrl.u_wptr.wptr[2]`` left open
     - 1413
     - 1542
     - 1542 on chain 1
     - 1 s, fails as required

The 20 chains hold 28,529 flops, 5653 in each lane and 5917 in the top, which matches the
register counts of both sign-off runs. The files of ``make scan-shift`` under
``build/simchk/scan`` span 7 s.

Reset to known outputs
----------------------

``make reset-x`` releases both resets from power-up, then resets the core alone and the
``rx_clk`` domain alone, and runs 200 ``clk_core`` cycles after each release. At every falling
edge of ``clk_core`` from the first release on it checks that each output, and in the top each
pin between the top and a lane, is known. A data bus is judged only while its valid is not
low. Each level also runs on its RTL, which gives the same count of checks.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Checks
     - Unknown
     - Wall time
   * - ``reset-x-tch_lane``
     - lane netlist
     - 6150
     - 0
     - 0 s
   * - ``reset-x-tch_lane``
     - lane RTL
     - 6150
     - 0
     - 0 s
   * - ``reset-x-tch_top``
     - top and lane netlists
     - 75,645
     - 0
     - 1 s
   * - ``reset-x-tch_top``
     - RTL
     - 75,645
     - 0
     - 0 s
   * - ``reset-x-case``
     - top netlist, lane netlist with the ``RESET_B`` of STATUS bit 0 tied high
     - 75,645
     - 2404 (``lane_irq`` of all four lanes)
     - 1 s, fails as required

The files of ``make reset-x`` under ``build/simchk/reset`` span 4 s.

Not run
-------

* No netlist run has delays. Specify blocks are off and no SDF is read, so these runs show
  function and connections but not timing, which the sign-off timing covers.
* Only the ``bist`` test of the bench ran on the netlists. ``bist_traffic`` and the other ten
  tests were not run there, and no seed other than 1 was run.
* The lane has no BIST run of its own, because the top starts the lanes' BIST engines.
* The monitor was not bound to an RTL run of commit be2efaf, and the RTL run with
  ``A_BIST_WEN`` forced low was not repeated at that commit.
* Scan was shifted only. No capture cycle and no test pattern was simulated.
* The reset check ran in functional mode only, with ``scan_mode`` and ``mbist_en`` low.
* The netlists of the ECO stage (``SIMCHK_STAGE=eco``) were not simulated in this run.
