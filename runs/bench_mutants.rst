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

The bench's own draw then caught 28 of 30 (control 16 of 20). The whole sign-off run of the top
at 21:49 drew again and caught 27 of 30 (control 16 of 20); its survivors are the last three
rows above. The control survivors 90, 96, 97 and 101, all in ``lane_drive``, were not examined.
Coverage stayed at 99.3% of lines and 98.2% of branches, and the twelve runs take 21 s together.
