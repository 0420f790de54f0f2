Gated RTL against ungated RTL, and other FIFO depths
====================================================

The RTL bench was built as a program in Verilator form and run on copies of the RTL, with the
bench unchanged. A port trace bound to ``tch_top`` writes every output port of the top once
per rising edge of ``clk_core``, ``rx_clk`` and ``scan_clk``, after the time step has settled.
Two traces are equal when every edge has the same time, clock and port values. The figures
below come from ``make gate-compare``, ``make gate-open``, ``make gate-open-each``,
``make fifo-depths`` and ``make fifo-depths-range`` at commit 1be8d2b, run in that order on an
empty ``build/gate_compare`` and ``build/fifo_depths`` and pinned to two cores.

Gated against ungated
---------------------

The ungated design is the RTL of Release 1.2 (commit dc44e08), taken with ``git archive``. No
RTL change lies between that release and the first clock gate of Release 1.3, so every
difference between the two RTLs is the power work of Release 1.3: the clock gates of both
levels, the March gates and the FIFO write-data groups. The bench must pass in both builds.

All twelve runs of the bench were equal at every port on every edge, 980,175 edges in all.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_core`` edges
     - ``rx_clk`` edges
     - ``scan_clk`` edges
   * - ``workload``
     - 24,300
     - 24,968
     - 4,765
   * - ``latency``
     - 5,639
     - 5,794
     - 1,106
   * - ``bist``
     - 11,418
     - 11,732
     - 2,239
   * - ``bist_traffic``
     - 14,673
     - 15,076
     - 2,877
   * - ``resets``
     - 60,206
     - 61,862
     - 11,805
   * - ``phases``
     - 4,237
     - 4,359
     - 857
   * - ``slow_dut``
     - 4,400
     - 4,388
     - 863
   * - ``fast_dut``
     - 217,463
     - 18,223
     - 42,639
   * - ``expected``
     - 136,578
     - 138,445
     - 26,780
   * - ``tables``
     - 16,507
     - 16,971
     - 3,237
   * - ``fast_covered``
     - 24,399
     - 25,129
     - 4,784
   * - ``fast_overflow``
     - 14,102
     - 14,589
     - 2,765

A gate that stays closed keeps a register at its power-up value longer than the ungated
design, which loads it on every edge. Two further sets of runs look for such a value at the
ports. The first repeats ``workload``, ``resets``, ``bist``, ``bist_traffic`` and ``tables``
with every register of both designs at a random value until its reset or first load
(``+verilator+rand+reset+2``, seed 7). The second runs ``workload``, ``resets``, ``bist`` and
``tables`` in the four-state simulator, where a register that no reset or load has reached
holds x. Both sets were equal at every port on every edge, and no x reached a port.

The target's case (``tests/cases/gate_status_event_dropped.patch``) removes the event term
from the enable of the lane's status gate, so that a status event without a register write
is lost. The bench passes ``fast_overflow`` on it, and the comparison fails:

.. code-block:: text

   FAIL port_compare: run fast_overflow: clk_core edge at 2773.500 ns: reg_rdata 00000000 against 00000f00 (case against ungated)

``make gate-compare`` took 3 min 4 s without ``-j``, building and running 2 x 12
two-state runs, 2 x 5 random-start runs, 2 x 4 four-state runs and the case.

Gates held open
---------------

``make gate-open`` builds the bench with ``tb/tch_clock_gate_open.sv`` in place of the shipped
gate wrapper, which keeps the same cell with its enable held high, and compares it with the
gated build. It fails in all twelve runs (50 s with ``-j2``). The bench fails each of them, and the first
difference is the same in each:

.. code-block:: text

   FAIL port_compare: run workload: clk_core edge at 122.566 ns: reg_rdata 54434801 against 00000000 (open against gated)

The gate is not a redundant power switch in this RTL. Where a group took a gate, its load
condition moved from the register's own logic into the gate's enable (the lane's control
registers load on ``address == ADDR_CTRL`` alone, for example, and ``write`` is in the gate),
and the FIFO entries, which were gated before Release 1.3, are written only through their
entry gates. An open gate therefore loads its group on every edge. This is not a fault of
the design, but it means that holding gates open does not give the ungated design, and the
comparison with Release 1.2 stands in for it.

``make gate-open-each`` holds one gate of each of the 47 gate groups open at a time (the first
instance, in lane 0 where the group is in the lanes) and runs ``workload``, ``resets``,
``bist`` and ``tables``. It took 7 min 12 s. 26 groups left every port equal
and the bench passing. The 21 groups below changed the ports. In three of them the bench
still passed every run, and with the burst gate open it passed ``resets``, so only the port
comparison sees those changes.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Runs that differ
     - Runs that fail the bench
     - First difference
   * - ``u_bist_ctrl.u_result_gate``
     - 1
     - bist
     - bist
     - ``mbist_done`` at 42,521.824 ns
   * - ``u_cmd_capture.u_wptr.g_entry[i].u_gate``
     - 16
     - all four
     - all four
     - ``reg_rdata`` at 334.327 ns
   * - ``u_hs_engine.u_count_gate``
     - 1
     - all four
     - all four
     - ``reg_rdata`` at 27,227.974 ns
   * - ``u_laneN.u_compare.g_queue[i].u_gate``
     - 16
     - workload, resets, tables
     - the same
     - ``vec_credit`` at 22,051.594 ns
   * - ``u_laneN.u_compare.g_slot[i].g_half[i].u_gate``
     - 32
     - workload, resets, tables
     - the same
     - ``reg_rdata`` at 26,780.923 ns
   * - ``u_laneN.u_drive.g_buffer[i].u_gate``
     - 8
     - workload, resets, tables
     - the same
     - ``pe_tx0_data`` at 22,718.249 ns
   * - ``u_laneN.u_drive.g_sig[i].u_bank_sig_gate``
     - 8
     - resets, tables
     - the same
     - ``reg_rdata`` at 168,331.387 ns (resets)
   * - ``u_laneN.u_drive.u_burst_gate``
     - 4
     - all four
     - workload, bist, tables
     - ``reg_rdata`` at 26,686.807 ns
   * - ``u_laneN.u_drive.u_prbs_gate``
     - 4
     - all four
     - all four
     - ``reg_rdata`` at 180,888.030 ns
   * - ``u_laneN.u_fail_log.u_count_gate``
     - 4
     - all four
     - all four
     - ``reg_rdata`` at 26,780.923 ns
   * - ``u_laneN.u_fifo_ctrl.u_wptr.g_entry[i].u_gate``
     - 64
     - workload, resets, tables
     - the same
     - ``reg_rdata`` at 26,780.923 ns
   * - ``u_laneN.u_regs.u_control_gate``
     - 4
     - tables
     - tables
     - ``reg_rdata`` at 17,847.746 ns
   * - ``u_laneN.u_signature.u_gate``
     - 4
     - all four
     - all four
     - ``reg_rdata`` at 180,793.914 ns
   * - ``u_reg_port.u_answer_gate``
     - 1
     - all four
     - none
     - ``reg_rdata`` at 122.566 ns
   * - ``u_reg_port.u_field_gate``
     - 1
     - all four
     - all four
     - ``reg_rdata`` at 21,628.072 ns
   * - ``u_reg_port.u_hold_gate``
     - 1
     - workload, tables
     - none
     - ``reg_rdata`` at 27,251.503 ns
   * - ``u_reg_port.u_skip_gate``
     - 1
     - workload, tables
     - none
     - ``reg_rdata`` at 27,251.503 ns
   * - ``u_reg_port.u_window_gate``
     - 1
     - tables
     - tables
     - ``reg_ack`` at 46,270.778 ns
   * - ``u_tbl_load.g_entry[i].u_entry_gate``
     - 3
     - workload, resets, tables
     - the same
     - ``tbl_ready`` at 8,443.989 ns
   * - ``u_tbl_load.u_map_gate``
     - 1
     - workload, resets
     - the same
     - ``pe_tx2_data`` at 41,776.739 ns
   * - ``u_tbl_load.u_packet_gate``
     - 1
     - workload, resets, tables
     - the same
     - ``tbl_ready`` at 27,024.056 ns

With the skip gate open, ``workload`` reports 19,403 idle skips instead of 535, and with the
hold gate open 19,403 holds instead of 0, and the bench passes both. With the answer gate
open, ``reg_rdata`` carries the last register read outside the answer cycle, which the bench
does not look at.

FIFO depths
-----------

``make fifo-depths`` copies the RTL once per depth with ``FIFO_DEPTH`` changed in the package
and runs ``resets``, ``workload`` and ``latency`` at 6, 14, 16, 18 and 20, 16 being the shipped
depth. It took 35 s with ``-j2``, and ``make fifo-depths-range``, the same runs at 14 to 20
without ``-j``, took 1 min 2 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6
     - 14
     - 16
     - 18
     - 20
   * - Verdict, all three runs
     - fail
     - pass
     - pass
     - pass
     - pass
   * - ``resets``, core cycles
     - 61,612
     - 60,206
     - 60,206
     - 60,206
     - 60,206
   * - ``workload``, core cycles
     - 24,333
     - 24,300
     - 24,300
     - 24,300
     - 24,300
   * - ``workload``, burst interval drive and capture (cycles)
     - 0.00
     - 2.00
     - 2.00
     - 2.00
     - 2.00
   * - ``workload``, idle skips and holds
     - 0 and 0
     - 535 and 0
     - 535 and 0
     - 535 and 0
     - 535 and 0
   * - ``latency``, read latency at minimum fill (cycles)
     - 0
     - 15
     - 15
     - 15
     - 15
   * - ``latency``, highest fill target run
     - none
     - 6
     - 8
     - 10
     - 12
   * - ``latency``, mean latency at the highest target (cycles)
     - none
     - 17.50
     - 19.50
     - 22.00
     - 23.50
   * - ``latency``, core cycles
     - 4,156
     - 5,030
     - 5,639
     - 6,183
     - 6,737

At 14 to 20 the ``resets`` and ``workload`` logs are the same as at 16 line for line. The depth
shows only in the ``latency`` run, which steps the fill target up to ``FIFO_DEPTH-8``, and the
mean latency at each target is the same at every depth that reaches it.

At 6 every run fails from the first fill check:

.. code-block:: text

   ERROR 361.8 ns: start: STATUS 00000001 and ERR_COUNT 0000000b after the FIFOs started on a clean stream

The cause is in the package. ``FILL_MAX`` is ``FIFO_DEPTH-6`` and ``FILL_TARGET_MAX`` is
``FIFO_DEPTH-8``, which give 0 and -2 at depth 6, while ``FILL_MIN`` is 2 and the reset fill
target is 6. No fill is inside the allowed range, and the reset target lies above it, so the
FIFOs flag an error at the start and at each restart. Depths 10 and 12 were also built by
hand and fail the same way. The specification (section "Structure", "Lane partition") allows 14 to 20, which
the fill limits set, and the package's own note on ``FILL_TARGET_RESET`` asks for 14 or more.
The package's first comment still gives the range as 6 to 20, and nothing in the RTL refuses a
depth below 14 at elaboration. Depth 6 is therefore outside the design's range, and
``make fifo-depths`` stays failing as a record of it.

Open items
----------

- ``make gate-open`` and ``make fifo-depths`` fail as described and are not in CI.
  ``make gate-compare`` and ``make fifo-depths-range`` are.
- The study of open gates opens one instance per group, so an instance that the runs do not
  exercise can hide a group's effect.
- The traces sample at rising edges after the time step settles. A port that glitches
  between edges and returns is not compared.
- The bench does not bound the idle-skip and hold counts of ``workload`` or look at
  ``reg_rdata`` outside the answer cycle. It is locked, so these stay as weaknesses.
