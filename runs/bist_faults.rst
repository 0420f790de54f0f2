Memory BIST with stuck bits and unknown read data
=================================================

Until this record, every BIST run of the project saw SRAMs that never fail, because the kit's
behavioural model keeps every bit that is written. The March's fail branch
(``rtl/common/tch_march.sv`` line 163) was therefore never taken in sign-off's bench, and
survivor 32 of the lane's draw (``|captured`` stuck at 0 in ``mismatch``) could not be caught.
A second gap is the compare itself: a mismatch is counted only when a compared bit is a
definite 1, so a word read with an unknown bit passes.

The runs below were made on commit 9fcb387 and its successors on this branch, with the
netlists of the Release 1.3 build (``build/tch_top/tch_top.v``, ``build/tch_lane/tch_lane.v``).

Stuck bits
----------

The kit's model holds each SRAM's contents in the array ``memory`` of its core instance
``i_SRAM_1P_behavioral_bm_bist``. A small module, written by ``scripts/bist_netlist.py`` into
the run folder and bound into ``tch_tb``, writes one bit of one word of that array back to the
stuck value at every falling edge of ``clk_core``. Writes and reads of the model happen on rising
edges, so every read after a write sees the stuck value. The cell is reached by these names:

.. list-table::
   :header-rows: 1

   * - Design
     - Cell of lane 2's bank 1, word 300, bit 45
   * - RTL
     - ``tch_tb.dut.u_lane2.u_drive.g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][45]``
   * - Netlists
     - ``tch_tb.dut.u_lane2.\u_drive.g_bank[1].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[300][45]``

March C- writes both all-zero and all-one words to every address, so a stuck value of either
kind differs from some data that the March writes there. The words were chosen away from the
rows that the bench reads back after BIST and after its cut BIST, so that the bench's only
complaints are about the BIST result. A register monitor (``tb/bist/bist_result_monitor.sv``)
prints ``mbist_done`` and ``mbist_fail`` when BIST ends, and every read of ``MBIST`` and of the
four lanes' ``BIST`` registers while the result stands. A fault run passes only when all of the
following hold:

* The simulation ends with exit status 1, and the bench's error count equals its lines on the
  BIST result (``mbist_fail after BIST``, ``MBIST``, the faulty lane's ``BIST``).
* ``mbist_fail`` is 1 when ``mbist_done`` rises.
* ``MBIST`` (mask 0x1FF) and each lane's ``BIST`` (mask 0x1F) are read exactly once, with the
  done and fail bits set and the fail bit of the faulty SRAM alone, as the interface
  specification gives them under Registers.
* The stuck bit was written over at least once, and every one of the 15 SRAMs still ran a whole
  March C- with known control pins and known read data.

A missing line, an unknown value or a time-out fails the run.

.. list-table::
   :header-rows: 1

   * - Case
     - SRAM (macro)
     - Word, bit, stuck at
     - ``MBIST``
     - Lane ``BIST``
   * - ``bist_fault_bank``
     - ``u_lane2.u_drive.g_bank[1]`` (512x64)
     - 300, 45, 1
     - 0x013
     - lane 2: 0x0B, others 0x01
   * - ``bist_fault_fail_log``
     - ``u_lane1.u_fail_log`` (256x32)
     - 100, 7, 0
     - 0x00B
     - lane 1: 0x13, others 0x01
   * - ``bist_fault_map``
     - ``u_addr_map.g_map[0]`` (512x32)
     - 400, 30, 1
     - 0x043
     - all 0x01

The values were the same on the RTL and on the netlists. The lines of the bank case on the
netlists read:

.. code-block:: text

   ERROR 42517.9 ns: mbist_fail after BIST
   BIST PINS: done 1, fail 1 at 42518000
   BIST RESULT: 0009 reads 00000013
   BIST RESULT: 600a reads 0000000b
   SRAM FAULT: u_lane2.u_drive.g_bank[1].u_sram.u_macro bit 45 of word 300 stuck at 1, set again 5 times

The judge was seen to fail on two bad inputs, made by editing copies of finished run folders.
With the fault file naming lane 1's bank 1 while the fault sat in lane 2's, it reported
``register 0009 reads 00000013, not b`` and the two lane registers. With a clean run judged as
the bank case, it reported the clean pins and registers, the missing fault line and the exit
status.

Unknown read data
-----------------

``tb/bist/march_read_check.sv`` is bound into every ``tch_march`` of the RTL. Its assertion
fails when a compare (``check_2`` high, out of reset) finds an unknown bit in ``captured``,
and it counts the compares of each March. ``make bist-xcheck`` runs the bench's ``bist`` and
``bist_traffic`` tests on the RTL with this check. Each of the 15 Marches made at least 1280
compares, and none read an unknown bit.

The netlists hold no ``tch_march``, so there the port monitor of ``make bist-netlist`` now also
counts BIST reads whose data on ``A_DOUT`` is unknown in the following cycle, and the clean runs
require none.

The case ``tests/cases/bist_read_unknown.txt`` sets bit 12 of word 77 of lane 3's bank 0 to
unknown. On the RTL the BIST passes as before (``mbist_fail`` 0, ``MBIST`` 0x001) and the bench
passes, but the check fails six times at that March alone, five times in the whole March C- and
once in the bench's cut BIST:

.. code-block:: text

   ERROR: .../tb/bist/march_read_check.sv:14: MARCH UNKNOWN READ: tch_tb.dut.u_lane3.u_bist.g_bank[0].u_march.u_read_check compares 000000000000X000

On the netlists the unknown bit reaches ``mbist_fail`` (x when ``mbist_done`` rises, ``MBIST``
reads 0x0XX), which the bench flags. In both runs the port monitor counts 5 unknown reads in the
first session at that SRAM alone. The RTL run must fail the March read check and the netlist run
the port monitor, each at that SRAM alone.

Run times
---------

``taskset -c 4-5 make bist-netlist`` ran all 13 targets in 62 s of wall time on two cores, on
commit 54f85cb. The times below are the judges' own, from the prepare step to the verdict.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Result
     - Wall time
   * - ``bist-netlist-tch_lane``, ``bist-netlist-tch_top``
     - netlists, clean
     - pass, 15 of 15 whole March C- runs, no unknown read data
     - 5 s, 7 s
   * - ``bist-netlist-case``
     - top netlist, request log's ``A_BIST_WEN`` tied low
     - fails as required
     - 6 s
   * - ``bist-fault-rtl-*`` (three)
     - RTL with one stuck bit and the read check
     - each fails BIST at its SRAM alone
     - 2 to 3 s each
   * - ``bist-fault-netlist-*`` (three)
     - top and lane netlists with one stuck bit
     - each fails BIST at its SRAM alone
     - 7 to 8 s each
   * - ``bist-xcheck-bist``, ``bist-xcheck-bist_traffic``
     - RTL with the read check
     - pass, no unknown compare
     - 2 s each
   * - ``bist-xcheck-case``, ``bist-xcheck-case-netlist``
     - one bit unknown, RTL and netlists
     - fail as required
     - 2 s, 6 s

Sign-off bench
--------------

The bench that sign-off runs may not reach inside ``dut``, so a stuck bit has to come from the
macro's model. ``signoff/tch_lane.toml`` now gives the 512x64 macro the model
``tb/bist/sram_512x64_fault_model.sv``. It instantiates the kit's core model as the kit's own
wrapper does and adds a stuck bit when the plusarg ``+sram_fault`` ends with the instance's
path. No kit file is copied. Without the plusarg the wrapper is the kit's model, and none of the
bench's twelve runs gives it. An ``[[extra_bench]]`` block adds ``tch_fault_tb``
(``tb/bist/tch_fault_tb.sv``), which runs one BIST with lane 0's bank 1 holding bit 45 of word
300 stuck at 1, and a second with bit 12 of word 301 stuck at 0. Each run passes only if
``mbist_fail`` is high and ``MBIST`` reads 0x007 and lane 0's ``BIST`` 0x0B, the other lanes
0x01. The bench was seen to fail (``register 400a reads 00000007, expected 0000000b``) with the
fault placed in bank 0, in one run of the simulator outside sign-off.

``signoff run signoff/tch_lane.toml --only design,bench,coverage,mutants`` passed all four
checks in 10 min 46 s on two cores. Survivor 32 was caught by the stuck-at-1 run, and line 163
is no longer in ``uncovered.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 sign-off
     - With the fault bench
     - Design's own bench alone
   * - Lines
     - 98.61%
     - 98.89%
     - 98.6%
   * - Branches
     - 98.09%
     - 98.47%
     - 98.1%
   * - Mutants, all (of 30)
     - 28 (survivors 24, 32)
     - 29 (survivor 24)
     - 93.3%
   * - Mutants, control (of 20)
     - 18
     - 18
     - 90.0%

Sign-off states that an extra bench counts for coverage and mutants but not at a release, and
its notes give the design's own bench alone as what binds there. At a release run survivor 32
and the uncovered fail branch therefore remain, as they are in the Release 1.3 figures.

``signoff run signoff/tch_lane.toml --only gatesim`` passed its 24 items (the twelve runs on
the synthesized and the final netlist) in 1077 s on two cores, with the new 512x64 model in
place of the kit's. Sign-off does not run the extra bench on the netlists, so its fault runs
are judged on the RTL alone.

Open items
----------

* The fault runs use the bench's ``bist`` test alone, with one stuck bit each. Coupling faults,
  faults in two SRAMs at once and faults that the cut BIST would meet are not run.
* ``bist-netlist-tch_lane`` (lane netlist inside the top's RTL) takes no fault, and the top's
  own fault cases reach the lane netlist only through ``bist-netlist-tch_top``.
* Power and activity with the new 512x64 model were not run again. The model is the kit's
  core behind the same connections, so no change is expected.
