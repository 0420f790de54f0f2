Mutant survivors and the tests that followed
============================================

The sign-off draw of the top (RTL of commit eeabce1) caught 24 of 30 mutants in the general
draw, two short of the 26 needed. Each survivor was worked through against the specification.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Finding
     - Test now
   * - ``u_rx_clock_mux`` select stuck at 0
     - No run used scan mode. Driven through the bench's interface, ``scan_mode`` did not move
       the mutant build's instrumented select; driven from a process in the bench's top
       module, it does.
     - ``phases`` stops both functional clocks, runs 24 ``scan_clk`` cycles with ``scan_mode``
       high and checks that traffic resumes without an error count.
   * - BIST quiet counter bit 3 stuck
     - The specification gives no exact BIST length, and the first BIST is only 16 cycles
       shorter with the mutant.
     - ``bist`` runs a second BIST without a reset, in which the mutant reads the first run's
       done flags; the first run may not end before 10 x 512 cycles.
   * - ``hs_engine`` accept stuck at 1 for writes
     - Caught in one draw and not the next: the next restart came before the stale window
       opened, and the restart zone took its credit.
     - ``fast_dut`` restarts in the middle of writes after a long run, so that the stale
       window blocks the next write's credit.
   * - read queue slots never reset
     - Not observable at the ports: every read of a slot is qualified by a count that only a
       push raises, and a push writes the whole slot.
     - none possible
   * - request-log window read repeated after a grant
     - Not observable at the ports: the extra read addresses the row already read, in cycles
       without a log write, and only the SRAM pins change.
     - none possible
   * - lost reset of the lane register write enable
     - Equivalent by reasoning: the enable is used only together with the request, which is
       reset and loaded on the same edges.
     - none possible
   * - 90, ``lane_drive.sv`` line 156: ``u_lane0.u_drive.slot_bank`` stuck at 1
     - Not observable at the ports. The bank of the slot is used only while the slot holds a
       request, and the slot loads only when a request meets the burst of the one before it.
       The top's read queue marks a lane busy in the cycle after each request and gives it
       nothing then, and both sides leave core reset on the same net, so no lane gets requests
       in two cycles in a row and the slot stays empty. Coverage agrees, as the slot arms of
       lines 153 and 154 and the hold branch of line 165 are never taken.
     - none possible. The audit of every run now requires the lane's drive collision flag
       (``STATUS`` bit 7), which rises exactly where the slot would load, to be clear.
   * - 96, ``lane_drive.sv`` line 150: ``!issued`` stuck at 0 in ``issue_slot``
     - Not observable at the ports, as 90: the slot never holds a request, so it is never
       issued. The draws of 23:50 and 00:10 proved it equivalent, where the run at 21:49 had
       left it undecided.
     - none possible
   * - 97, ``lane_drive.sv`` line 156: ``u_lane2.u_drive.slot_bank`` inverted
     - Not observable at the ports, as 90.
     - none possible, as 90
   * - 101, ``lane_drive.sv`` line 128: ``u_lane2.u_drive.request_bank`` never reset
     - Equivalent by reasoning. The request bank reaches the bank enables, the address and the
       serializer only through a request that ``request_valid`` issues, and ``request_valid``
       is reset and loaded on the same edges. The bank delay line follows it in every cycle,
       but its value is used only in the cycles of a burst.
     - none possible

The bench's own draw then caught 28 of 30 (control 16 of 20). The whole sign-off run of the top
at 21:49 drew again and caught 27 of 30 (control 16 of 20). It left the read queue slots, the
request-log window and the lane register write enable in the general draw, and 90, 96, 97 and
101 in the control draw.

The ``lane_drive`` survivors were then worked through against the specification, and the audit
now reads bit 7 of each lane's ``STATUS``. A lane fault that raises the collision flag on every
request passed ``slow_dut``, ``phases`` and ``workload`` before and now fails them (test case
``bench_drive_collision_every_request``). The mutants check was run before and after, with the
same draw. The bench then also had the rate-correction runs ``fast_covered`` and
``fast_overflow``, and ``resets`` in place of ``reset_rx``, ``reset_core`` and ``reset_both``,
because the sign-off bench takes at most twelve runs.

.. list-table::
   :header-rows: 1

   * - Mutants check
     - General draw
     - Control
     - Survivors
   * - 2026-12-23 23:50 UTC, bench before the changes
     - 28 of 30 (3 equivalent, 1 set aside)
     - 17 of 20 (2 equivalent)
     - 4, 18, 90, 97, 101
   * - 2026-12-24 00:10 UTC, bench with the changes
     - 28 of 30 (3 equivalent, 1 set aside)
     - 17 of 20 (2 equivalent)
     - 4, 18, 90, 97, 101

Survivor 4 is the read queue slot that is never reset, and 18 inverts bit 2 of the reset value
of the register port's ``window_request`` (``reg_port.sv`` line 246), which was not examined
here. Coverage stayed at 99.3% of lines and 98.2% of branches. The twelve runs took 8.4 s together in the run
of 00:10, against 9.8 s for the twelve before at 23:50.

At ``FIFO_DEPTH`` 20
--------------------

The first run of design, bench, coverage and mutants at ``FIFO_DEPTH`` 20 (2026-12-24 00:37)
failed in the reset run, and coverage and mutants stopped at it:

.. code-block:: text

   fail run/test=reset_rx: BENCH FAIL (2 errors)
   ERROR 37192.5 ns: reset 2: ERR_COUNT 00010000, expected 00000000
   ERROR 73929.1 ns: reset 6: ERR_COUNT 00020000, expected 00010000

The fault was in the design, not in the depth. While ``rx_rst_n`` was asserted every
``rx_clk`` edge wrote the port register's reset value into entry 0 of every FIFO, and the
core side, which reads on for two or three cycles until the reset state has crossed into
``clk_core``, could read that entry and count a command clock error (test case
``bench_rx_reset_entry_zero``). At depth 14 the resets of the bench never met entry 0, and
with every reset delayed by a few cycles they did. The write pointer's entry gates now open
only once the pointer is primed, so no entry is written in reset or on the first edge after
it, and the run of 02:24 (RTL of commit 20a3d4c at depth 20) passed all twelve runs.

The depth also opened a gap in ``fast_dut``. Its 200 restarts used the reset target 6, which
was the highest target at depth 14. At depth 20 the fill has room above target 6, so the start
two entries short of the rule (test case ``bench_start_above_target``), injected into a copy
of the RTL, stayed in range there and was caught only by a command count later in the run.
The restarts now use ``FILL_TARGET_MAX``, and that fault fails the step again with "restarts
at fill target 12 with a fast DUT: STATUS 00000f01, ERR_COUNT 0000000c". The run of 00:37
already has this change.

In the run of 02:24 the general draw caught 28 of 30 (3 others proved equivalent, 1 set aside)
and the control draw 16 of 20 (1 other proved equivalent). Survivors 4 and 18 are the read queue slots and the repeated
request-log window read above (18 resets the window request to the log's bit after a grant,
which only repeats that read). The control survivors 90, 96, 97 and 101 are the ``lane_drive``
slot mutants answered above and below.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Finding
     - Test now
   * - ``lane_drive`` slot issue with ``!issued`` stuck at 0 (control, 96)
     - Not observable at the ports: the read queue marks a lane busy in the cycle after each
       drive request, so no request meets a running issue, the slot never fills and the slot
       issue stays 0 with or without the mutant.
     - none possible
   * - ``lane_drive`` request bank never reset (control, 101)
     - Equivalent by reasoning: the port register loads on every edge, and the bank is used
       only with the request valid flag, which is reset, or through the slot, which never
       fills.
     - none possible

.. list-table::
   :header-rows: 1

   * - Figure
     - ``FIFO_DEPTH`` 14, run of 21:49
     - ``FIFO_DEPTH`` 20, run of 02:24
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - General draw
     - 27 of 30
     - 28 of 30
   * - Control draw
     - 16 of 20
     - 16 of 20
   * - Lines, branches
     - 99.3%, 98.2%
     - 99.3% (1157 of 1165), 98.2% (448 of 456)

At ``FIFO_DEPTH`` 16
--------------------

The bench is the release's and stays unchanged at depth 16. The run of design, bench, coverage
and mutants of the top (``signoff run --only lock,design,bench,coverage,mutants``, RTL at depth
16) and the whole sign-off runs of commit 40fea28 gave the figures below. The top's draw has
the same survivors as at depth 20 less control survivor 90, which the draw no longer picks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's draw
     - Lane's own draw
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - General draw
     - 28 of 30 (survivors 4 and 18)
     - 28 of 30 (survivors 5 and 26)
   * - Control draw
     - 17 of 20 (survivors 96, 97 and 101)
     - 15 of 20 (survivors 96, 97, 98, 106 and 108)
   * - Lines, branches
     - 99.3%, 98.2%
     - 98.5%, 97.9%

The lane's own run draws its mutants from the lane's RTL alone, and the top's bench tests the
lane where it stands. Its survivors were not worked through in this release, because the bench
is held unchanged while the depth and the outlines change. They are listed as open:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
   * - 5 (general)
     - ``lane_fifo_ctrl.sv`` line 119: ``u_fifo_ctrl.error_before`` inverted
   * - 26 (general)
     - ``lane_drive.sv`` line 165: ``!slot_valid`` stuck at 0 in the logic of ``u_drive.slot_bank``
   * - 96 (control)
     - ``lane_compare.sv`` line 156: ``!capture_restart`` inverted in ``masked && !capture_restart``
   * - 97 (control)
     - ``lane_fail_log.sv`` line 59: ``!write`` stuck at 1 in ``read_request && !write``
   * - 98 (control)
     - ``lane_drive.sv`` line 179: the scrub read condition stuck at 1
   * - 106 (control)
     - ``lane_fifo_ctrl.sv`` line 73: ``u_fifo_ctrl.port_restart`` never reset
   * - 108 (control)
     - ``lane_drive.sv`` line 165: ``issue_slot || !slot_valid`` stuck at 0 as the slot row's
       load condition

Survivors 26 and 108 act on the drive slot, which never fills while the read queue keeps a
lane busy in the cycle after each request (survivor 96 of the top's draw above).
