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

Saturating ``ERR_COUNT``
------------------------

Each 16-bit field of ``ERR_COUNT``, in the top and in every lane, now counts up to 0xFFFF and
holds there until the core reset (Cloudy-TCH interface, Lane registers and Requests that meet).
The audits and error checks of the bench compare every field with the model's count held at
0xFFFF, where they took its low 16 bits before. No existing check was weakened. Two runs take every
field to the limit through the ports, in new phases at their end, because the bench keeps its
twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Fields at the limit
   * - ``fast_dut``
     - ``rx_clk`` stopped at ``FILL_TARGET`` 3 behind entries with a flat command clock. The FIFOs
       start, read one entry and underflow, so each restart takes three cycles and counts a FIFO
       error in the top and in every lane and a command clock error.
     - top FIFO errors, command clock errors, FIFO errors of lanes 0 to 3
   * - ``expected``
     - A write on every second entry with a flat strobe in every lane, so that every entry lies in
       a window and counts a strobe error. The pins take two fixed entries, ``rx_clk`` runs at the
       core period, compare is off and the request log is frozen.
     - strobe errors of lanes 0 to 3

Both phases read every field while the events run. A field may only rise or hold between core
resets, so a wrap shows as a fall. The phases then check, in this order:

* Further events at the limit (about 1,000 restarts, and 2,465 strobe errors after 34,000
  writes). The ``STATUS`` flags are cleared at the limit and must be set again, the fail logs
  must be full of markers, every window half must be credited and ``CMD_COUNT`` must rise by the
  number of writes.
* ``rx_rst_n`` asserted for 8 DUT cycles, after which every field must still read 0xFFFF.
* Traffic at the limit with a command clock error in a window entry, an overflow from ``rx_clk``
  at half the core period, or eight windows with a strobe of two edges. The audit after each
  expects 0xFFFF and the event's flag.
* The core reset asserted while the events run, with a register read presented at the release.
  It must return 0, and every field must read 0 once the FIFOs have started. ``fast_dut``
  repeats this at each of the three phases of the restart loop, reading a lane's ``ERR_COUNT``
  first.

The restart loop reached 0xFFFF in every FIFO and command clock field 196,548 cycles after
``rx_clk`` stopped, and the writes reached it in every lane's strobe field after 65,604 cycles.
The FIFO and strobe fields can't get there much faster. A lane counts at most one FIFO error per
start, a restart takes three cycles at least, and a strobe error needs a window entry, of which
there is at most one per cycle. The command clock field alone could count one error per entry,
but it takes no extra time on the restart loop.

.. list-table:: Runs of the top (Verilator, sign-off runs of 20:00 and 21:13)
   :header-rows: 1

   * - Run
     - Core cycles before
     - Core cycles now
     - Run time before
     - Run time now
   * - ``fast_dut``
     - 10,548
     - 217,463
     - 0.55 s
     - 6.21 s
   * - ``expected``
     - 36,749
     - 136,578
     - 1.37 s
     - 4.46 s
   * - ``resets``
     - 59,936
     - 60,206
     - 2.44 s
     - 2.52 s
   * - the other nine
     - 119,499
     - 119,675
     - 6.58 s
     - 6.61 s
   * - all twelve
     - 226,732
     - 533,922
     - 10.9 s
     - 19.8 s

The run times are the simulator's wall times from the run logs, on a shared machine. The
sign-off bench check gave 10.9 s and 19.8 s of simulation for the two runs. The watchdogs of ``fast_dut`` and ``expected`` now allow 320,000 and 160,000
core cycles.

On a copy of the RTL with ``reg_port.sv`` and ``lane_regs.sv`` of release 1.1, whose counts wrap,
``fast_dut`` failed with 102 errors and ``expected`` with 25, and the other ten runs passed (test
case "ERR_COUNT fields that wrap at 0xFFFF"). The first lines were:

.. code-block:: text

   ERROR 1623894.1 ns: restarts with rx_clk stopped: top FIFO errors fell from fff7 to 0000
   ERROR 1623894.1 ns: restarts with rx_clk stopped: lane 0 FIFO errors fell from fff7 to 0000
   ERROR 1625988.2 ns: restarts with rx_clk stopped: command clock errors fell from ffe8 to 0041
   ERROR 865429.0 ns: strobe errors on every entry: lane 1 strobe errors fell from ffe9 to 0004
   ERROR 886816.9 ns: strobe errors beyond the limit: lane 0 strobe errors 09a0, expected ffff

The lane's own survivors
~~~~~~~~~~~~~~~~~~~~~~~~

The seven survivors of the lane's own draw at ``FIFO_DEPTH`` 16 were worked through with the
bench above. Three more checks came of them: ``expected`` reads old fail-log entries while 100%
mismatches write the log, every check of the bank signatures first requires ``SCRUB_COUNT`` to
stay still for 40 cycles with ``CTRL.scrub`` clear, and ``fast_dut`` has the core resets in the
restart loop described above. On copies of the RTL with the fault made by hand, the fail-log
reads failed (``lane 1 entry 0 reads e0110031, expected 40ffe001``) with the read grant taken in
a log write cycle, the scrub check failed in ``resets`` and ``tables`` with the scrub read
always on, and the core resets failed (``lane 2 ERR_COUNT 00000001, expected 0``) with
``port_restart`` holding its value through the reset.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Finding
     - Test now
   * - 5, ``lane_fifo_ctrl.sv`` line 119: ``error_before`` inverted
     - With the mutant the lane's error flag alternates from cycle to cycle after a start, so
       whether an error is counted depends on its cycle. The runs had few FIFO errors, and the
       checks of their counts passed with the mutant.
     - Caught by ``fast_dut``. In the three-cycle restart loop the lane counts none
       (``restarts at the limit: lane 0 FIFO errors 0038, expected ffff``).
   * - 26, ``lane_drive.sv`` line 165: ``!slot_valid`` stuck at 0 in the logic of ``slot_bank``
     - Not observable at the ports. The drive slot never fills, because the top's read queue
       gives no lane a request in the cycle after the one before it (survivor 90 above).
     - none possible
   * - 96, ``lane_compare.sv`` line 156: ``!capture_restart`` inverted in
       ``masked && !capture_restart``
     - Not observable at the ports. The mutant unmasks the entries after a lane's FIFO error and
       masks the first entry of a start, which is never in a window. After an error that the
       top counts, no entry is read until the restart. A lane's own overflow (fill above 13) is
       measured against the write pointer of the cycle after the entry's read. The command
       group's next read uses that pointer and a read pointer at most two entries further on,
       so it finds a fill above 10, counts its own error and is not passed on. A lane's fill is
       never below the command group's, so its own underflow can't come first.
     - none possible
   * - 97, ``lane_fail_log.sv`` line 59: ``!write`` stuck at 1 in ``read_request && !write``
     - Fail-log reads were made only with the ports quiet.
     - Caught by ``expected``: 32 reads of old entries while mismatches write the log.
   * - 98, ``lane_drive.sv`` line 179: the scrub read condition stuck at 1
     - No run read ``SCRUB_COUNT`` with the scrub off.
     - Caught by the new ``SCRUB_COUNT`` check, in ``tables`` (``bist_traffic`` in the lane's
       run of 20:43).
   * - 106, ``lane_fifo_ctrl.sv`` line 73: ``port_restart`` never reset
     - Equivalent at the ports. As drawn, the register still loads ``fifo_restart`` on every
       clock edge, in reset as well, and that flop of the top is reset. The internal core reset
       lasts 8 cycles at least and two more cycles in the synchronizer after the release, so the
       register holds 0 when the reset ends.
     - none possible. A register that held its value through the reset fails the new core
       resets of ``fast_dut``.
   * - 108, ``lane_drive.sv`` line 165: ``issue_slot || !slot_valid`` stuck at 0 as the load
       condition of the slot row
     - Not observable at the ports, as 26.
     - none possible

The survivors of the top's draw are those of ``FIFO_DEPTH`` 16 under new numbers: 4 and 18 in
the general draw, 98 (``slot_bank`` of lane 2 inverted, 97 before) and 103 (``request_bank`` of
lane 2 never reset, 101 before) in the control draw, answered above. The ``!issued`` mutant of
lane 0 (96 before) is now proved equivalent.

.. list-table:: ``signoff run --only design,bench,coverage,mutants`` on 2026-12-24
   :header-rows: 1

   * - Figure
     - Top's draw, run of 21:13 UTC
     - Lane's own draw, run of 21:24 UTC
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - General draw
     - 28 of 30 (3 equivalent, 1 set aside; survivors 4, 18)
     - 29 of 30 (survivor 26)
   * - Control draw
     - 18 of 20 (3 equivalent; survivors 98, 103)
     - 17 of 20 (survivors 96, 106, 108)
   * - Lines, branches
     - 99.3% (1161 of 1169), 98.3% (456 of 464)
     - 98.5% (660 of 670), 97.9% (236 of 241)
   * - Run time of the twelve runs
     - 19.8 s
     - 21.6 s

Earlier runs with the bench of the saturation phases alone (top at 20:32 UTC) and with the
full bench before the polls of the strobe errors had a bound in cycles (top at 20:53, lane at
20:43) drew the same survivors with the same coverage. Gate-level simulation was not run for
this change. ``fast_dut`` now simulates 217,463 core cycles, which the gate-level runs repeat
four times on each netlist.

Clock gates of Release 1.3
--------------------------

Release 1.3 puts register groups of both levels behind clock gates and gives the alignment
FIFOs grouped write data (specification, Power), with the bench of Release 1.2 unchanged. The
draws below come from the whole sign-off runs of the release (runs record "Release 1.3"); the
same survivors came from a trial of the same RTL. Mutants are drawn from the RTL, so the gated
RTL draws other mutants than before, under new numbers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's draw
     - Lane's own draw
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - General draw
     - 30 of 30 (1 equivalent, 3 set aside)
     - 28 of 30 (2 equivalent, 1 set aside; survivors 24, 32)
   * - Control draw
     - 16 of 20 (1 equivalent; survivors 90, 100, 101, 107)
     - 18 of 20 (1 equivalent; survivors 95, 109)
   * - Lines, branches
     - 99.37% (1253 of 1261), 98.43% (502 of 510)
     - 98.61% (711 of 721), 98.09% (257 of 262)

Every bar holds (85% and 70%), and coverage is above Release 1.2's at both levels (top 99.3%
and 98.3%, lane 98.5% and 97.9%). The control draw of the top catches two fewer than in 1.2, and
three of its four survivors act on the drive slot, which no run fills.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Finding
     - Test that would catch it
   * - lane 24, ``lane_drive.sv`` line 175: ``!slot_valid`` stuck at 0 in the load of
       ``u_drive.slot_bank``
     - The drive slot never fills in any run, because the top sends a lane no request while the
       one before it is still issuing (26 in Release 1.2). With the slot never valid, its bank
       and row are never read.
     - A lane-level run that issues a drive request in the cycle after another to a busy bank.
       The bench is locked for this release, so the test is listed as open.
   * - lane 32, ``tch_march.sv`` line 150: ``|captured`` stuck at 0 in ``mismatch``
     - Every March read in the bench returns the expected word, since the SRAM models have no
       fault, so a read that should fail on a 1 is never seen. Line 163, the fail branch, is
       the one line of the March that no run covers.
     - A BIST run with a stuck bit forced into one SRAM model's array, which must end with
       ``bist_fail``. Not in place, since the bench is locked; listed as open.
   * - lane 95, ``lane_compare.sv`` line 184: ``!capture_restart`` inverted in ``masked &&
       !capture_restart``
     - Not observable at the ports, by the reasoning given for survivor 96 above.
     - none possible
   * - lane 109, ``lane_fifo_ctrl.sv`` line 75: ``u_fifo_ctrl.port_restart`` never reset
     - Equivalent, by the reasoning given for survivor 106 above.
     - none possible
   * - top 90 and 101: ``slot_bank`` of lane 0 stuck at 1, of lane 2 inverted
     - The drive slot never fills (lane 24 above).
     - As for lane 24.
   * - top 100, ``lane_drive.sv`` line 160: ``!issued`` stuck at 0 in ``issue_slot``
     - ``issue_slot`` only matters while the slot holds a request, which never happens (proved
       equivalent in the draw of Release 1.2, unproven in this one).
     - As for lane 24.
   * - top 107, ``request_bank`` of lane 2 never reset
     - Answered above for survivor 103: the register is read only with a request, which loads
       it.
     - none possible

The drive slot's bank and row were first put behind a clock gate that opened only on a load of
the slot. Since the slot never fills in the bench, that gate's load branch was never covered
and the top's lines fell to 99.13%; the ten flops stay on the free clock, and the figures
above are from that RTL.

Release 1.4
-----------

The bench is no longer held unchanged. Three changes answer the open rows of Release 1.3 and
design review P4, each as a run of its own or a longer run. No run was removed or weakened,
and the workload run is untouched.

* The drive slot can't be filled from the top's ports. The read queue marks every lane that
  it sends a request as busy for the next cycle, and neither a queued nor a bypassing read
  goes to a busy lane, so a lane never gets requests in consecutive cycles. The busy flags and
  the lanes leave the same synchronized core reset, and ``bist_hold`` only withholds requests.
  The specification now states this (Cloudy-TCH specification, Drive slot). The lane has a
  bench of its own instead (``dut`` is ``tch_lane``, run ``drive_slot``), as an extra bench of
  the lane's sign-off. It loads 16 rows through the lane's table-write port and sends 21
  requests: three alone, four pairs over both banks in both orders, two runs of three and one
  of four. Every burst must come at its cycle with its own row, back to back after the first
  of a run, the fourth of the run of four must be lost, ``STATUS`` bit 7 must be set after
  each run and clear after a write of 1, and ``DRIVE_COUNT`` must rise by 20.
* ``bist_reset``, an extra bench of the top on the main bench, cuts a BIST session 2,000
  cycles after ``mbist_en`` rises (every March, the 256-word ones too, is still running) by a
  core reset of 8 cycles, the minimum. In the first cycle after the release it presents a
  register read of ``ID`` and a table packet of three rows. ``tbl_ready`` must rise within 4
  cycles, ``MBIST`` and every lane's ``BIST`` must read 0, the rows must read back, the audit
  must pass, and a whole session must then pass and leave every word at zero.
* ``fast_covered`` paces its traffic for 18,000 core cycles instead of 12,000. The
  specification's worst case at one idle entry in 32 passes the nine entries above target 6
  after 17,010 cycles (1,890 per entry). The run now takes 30,392 core cycles, and at 7.615 ns
  the bench still holds with one idle entry in 32 and in 33 and overflows at 34, after 10,510
  cycles of the stream.

Each new run was seen to fail on its fault, put into a copy of the RTL by ``make bench-cases``,
and to pass on the RTL as it is:

.. list-table::
   :header-rows: 1

   * - Test case
     - Fault
     - Run and first error
   * - ``bench_drive_slot_bank_load``
     - the slot's bank loads only when the slot issues (lane 24 by hand)
     - ``drive_slot``: "2 requests in consecutive cycles, banks 0 1: driven cycle 2 at 142:
       data be5779ee", the row of the wrong bank
   * - ``bench_drive_slot_never_issued``
     - ``!issued`` stuck at 0 in ``issue_slot`` (top 100 by hand)
     - ``drive_slot``: "banks 0 1: 2 driven cycles, expected 4"
   * - ``bench_drive_slot_bank_stuck``
     - the slot's bank read as 1 (top 90 by hand)
     - ``drive_slot``: "banks 1 0: driven cycle 2", the row of bank 1
   * - ``bench_drive_slot_bank_inverted``
     - the slot's bank inverted (top 101 by hand)
     - ``drive_slot``: "banks 0 1: driven cycle 2"
   * - ``bench_bist_reset_result_held``
     - the March result (busy, done, fail) loses its core reset
     - ``bist_reset``: "BIST cut by a core reset: lane 0 BIST (address 400a) reads 00000001";
       ``bist``, ``bist_traffic`` and ``resets`` pass with it
   * - ``bench_bist_reset_march_running``
     - the March engine's macro inputs lose their synchronous reset
     - ``bist_reset``: the SRAM wrappers' assertion of no access around a change of
       ``A_BIST_EN``, which ``bist`` and ``bist_traffic`` also fail; the run's own checks pass

The runs below are ``signoff run signoff/tch_top.toml --only lock,design,bench,coverage,mutants
--out build/signoff_test/tch_top`` and the same for the lane, on the bench of commit 303f12c,
pinned to two cores of a machine shared by six jobs (load about 11 on 15 cores). Both passed
every check that they ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, 1.3
     - Top, 1.4
     - Lane, 1.3
     - Lane, 1.4
   * - General draw
     - 30 of 30
     - 30 of 30 (1 equivalent, 3 set aside)
     - 28 of 30 (survivors 24, 32)
     - 29 of 30 (2 equivalent, 1 set aside; survivor 32)
   * - Control draw
     - 16 of 20 (survivors 90, 100, 101, 107)
     - 16 of 20 (1 equivalent; the same survivors)
     - 18 of 20 (survivors 95, 109)
     - 18 of 20 (1 equivalent; the same survivors)
   * - Lines
     - 99.37% (1253 of 1261)
     - 99.37% (1253 of 1261)
     - 98.61% (711 of 721)
     - 98.61% (711 of 721)
   * - Branches
     - 98.43% (502 of 510)
     - 98.43% (502 of 510)
     - 98.09% (257 of 262)
     - 99.24% (260 of 262)
   * - Simulation of the twelve runs
     - 30.7 s
     - 30.5 s, and 1.2 s for ``bist_reset``
     - \-
     - 30.5 s, and 0.003 s for ``drive_slot``

The draws are those of Release 1.3, since the RTL did not change. The lane's draw now catches
survivor 24 in ``drive_slot`` ("2 requests in consecutive cycles, banks 0 1: 2 driven cycles,
expected 4"), and the lane's branches gain the slot arms of lines 163 and 164 and the hold
branch of line 175. The extra benches count for coverage and mutants in these runs, though not
at a release: the last run of each of the top's survivors was ``bist_reset``, and the lane's
draw names ``tch_lane_tb.test=drive_slot`` for mutant 24. The figure of 30.7 s for the twelve
runs of Release 1.3 comes from the bench check of the same bench (commit a6e830c) on this
machine at 04:49 UTC; the 19.8 s given above for the runs of 2026-12-24 was measured under
another load. ``fast_covered`` took 2.3 s against 1.8 s, and the other runs moved with the load.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Finding in Release 1.4
   * - lane 24, ``lane_drive.sv`` line 175: ``!slot_valid`` stuck at 0 in the load of
       ``u_drive.slot_bank``
     - Caught by ``drive_slot``.
   * - lane 32, ``tch_march.sv`` line 150: ``|captured`` stuck at 0 in ``mismatch``
     - Survives. No run reads a faulty SRAM word, and ``bist_reset`` adds none; line 163, the
       fail branch, is still the one March line that no run covers. A BIST fault-injection
       harness is to answer it, outside this change.
   * - lane 95, ``lane_compare.sv`` line 184: ``!capture_restart`` inverted
     - Survives, not observable at the ports, by the reasoning given for survivor 96 of
       ``FIFO_DEPTH`` 16.
   * - lane 109, ``lane_fifo_ctrl.sv`` line 75: ``port_restart`` never reset
     - Survives, equivalent, by the reasoning given for survivor 106 of ``FIFO_DEPTH`` 16.
   * - top 90 and 101, ``lane_drive.sv`` line 166: ``slot_bank`` of lane 0 stuck at 1, of
       lane 2 inverted
     - Survive, and can't be caught at the top's ports, since the top never fills the slot.
       The same faults in the lane fail ``drive_slot``.
   * - top 100, ``lane_drive.sv`` line 160: ``!issued`` stuck at 0 in ``issue_slot``
     - Survives, as 90; the fault in the lane fails ``drive_slot``.
   * - top 107, ``lane_drive.sv`` line 138: ``request_bank`` of lane 2 never reset
     - Survives, equivalent, by the reasoning given for survivor 103.

The workload run prints the same 24 FIGURE lines with the bench of commit a6e830c and with this
bench, in the bench check of 04:49 UTC and in both runs above, and its log differs only in the
line number of ``$finish`` and the CPU time. ``scripts/toggle_rates.py`` (probe, then report) on
a workload run of each bench gives the same table: pin receive data 0.880 toggles per bit per
cycle over the run, ``vec_in`` and ``vec_out`` 0.887, lane FIFO words 0.028, command FIFO words
0.025, lane banks at a duty of 1.000 in the 20,000-cycle window and the maps at 0.965 and 0.966.

``drive_slot``, ``bist_reset`` and the longer ``fast_covered`` also passed on the synthesized
netlists of both levels (``make synth`` of the same RTL), run in the simulator from an unknown
start with the kit's cell and SRAM models. Sign-off's gate-level check, with its random starts
and the final netlists, was not run for this change.

Release run of 1.4
~~~~~~~~~~~~~~~~~~

The whole run of commit f90e830 (runs record "Release 1.4") adds the lane's BIST bench with a
faulty word (``tch_fault_tb``, runs record "Memory BIST with stuck bits and unknown read data") to the draws
above. Its model of the 512x64 SRAM is the kit's core model with a stuck bit under a plusarg,
and it catches lane survivor 32 and covers line 163, the March's fail branch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Lane
   * - General draw
     - 30 of 30 (1 equivalent, 3 set aside)
     - 30 of 30 (2 equivalent, 1 set aside)
   * - Control draw
     - 16 of 20 (1 equivalent; survivors 90, 100, 101, 107)
     - 18 of 20 (1 equivalent; survivors 95, 109)
   * - Lines, branches
     - 99.37% (1253 of 1261), 98.43% (502 of 510)
     - 98.89% (713 of 721), 99.62% (261 of 262)

Sign-off notes that at a release (``--release``) only the design's own bench counts. The lane's
general draw is then 93.3% (28 of 30, survivors 24 and 32) and its coverage 98.6% and 98.1%;
the top's figures are the same either way. The survivors are answered in the table above.

Release run of 1.5
------------------

The release run of Release 1.5 (runs record "Release 1.5") draws at ``FIFO_DEPTH`` 18 with the
bench of that release, whose workload now bounds the hold and idle-skip counts and whose model
matches a burst driven again after an underflow restart. The wander run is a make target of its
own and not part of sign-off's bench, so it takes no part in the draws.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Lane
   * - General draw
     - 30 of 30 (2 equivalent, 2 set aside)
     - 30 of 30 (2 equivalent, 1 set aside)
   * - Control draw
     - 16 of 20 (1 equivalent; survivors 90, 100, 101, 107)
     - 18 of 20 (1 equivalent; survivors 95, 109)
   * - Lines, branches
     - 99.37% (1253 of 1261), 98.43% (502 of 510)
     - 98.89% (713 of 721), 99.62% (261 of 262)

The survivors are those of Release 1.4, with the same mutations, and the answers above stand
for them: 90, 100 and 101 lie in the lane's drive slot, which the top never fills, and 107, 95
and 109 are answered in the sections above. No new test was written for them in this release.
