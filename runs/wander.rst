DUT clock wander
================

The wander run (``+test=wander``, ``make wander``) holds ``rx_clk`` at the period of
``clk_core`` with its rising edges half a core cycle after those of ``clk_core``, so that the
synchronized write pointer is steady, and drives checked traffic with one idle entry in 96.
It writes every fill target from 3 to ``FIFO_DEPTH-8`` in turn and runs four drifts at each of
two phases: ahead to ``FILL_MAX``, one cycle further, behind to ``FILL_MIN`` and one cycle
further. At the second phase ``rx_clk`` moves three quarters of a cycle behind just before each
drift, so that its edges cross a ``clk_core`` edge and the fill at the start is one entry
below the target, which is the synchronizer's one entry. Each drift starts once the read side
has passed an idle entry and moves ``rx_clk`` by a quarter of a period per cycle, so that it
ends before the next idle entry can be corrected. The fill is read through a probe bound into
``fifo_master``, which only this run compiles. The run takes
the drift from the fill that it finds at the start: ``FILL_MAX`` less that fill ahead, that
fill less ``FILL_MIN`` behind, and one cycle more for the error.

The fill at the start must be the target at the first phase and the target less one at the
second. Each drift within the limits must reach exactly ``FILL_MAX`` or ``FILL_MIN`` with no
flag and no count. After the drift ahead the idle entries take the fill back to the target
with exactly ``FILL_MAX-FILL_TARGET`` skips and no hold. After the drift behind a drift back of
one cycle takes the fill to 3, the lowest fill at which a hold can act with the run's zero
deskew offsets, and the idle entries then take it to the target with exactly
``FILL_TARGET-3`` holds and no skip. ``FIFO_COUNT`` is read at the same phase before the drift
and after the restore. Each drift one cycle further must set the ``STATUS`` flag, add exactly
one to the top's ``ERR_COUNT`` and to every lane's, and leave exactly one marker among the
fail-log entries written since the drift began. The probe also follows the processed read
pointer, and a restart after an underflow may process at most ``FILL_TARGET-2`` entries again
(Cloudy-TCH interface, Alignment FIFOs), while one after an overflow may process none. The
bench accepts as many extra command counts. Traffic is checked in full, with an audit after every step. The
run stops after the first target and phase with an error.

Every fill target at two phases
-------------------------------

``make wander`` at commit b9e98d3, with the package at 18, ended in BENCH PASS after 166,942
core cycles in 25 s on one core. Its summary lines for the reset target:

.. code-block:: text

   NOTE  wander: FILL_TARGET 6, phase 0: fill 6 at the start, ahead 6 passes and 7 fails, behind 4 passes and 5 fails
   NOTE  wander: FILL_TARGET 6, phase 1: fill 5 at the start, ahead 7 passes and 8 fails, behind 3 passes and 4 fails

.. list-table:: Wander run at ``FIFO_DEPTH`` 18, drifts in DUT cycles (phase 0 / phase 1)
   :header-rows: 1

   * - ``FILL_TARGET``
     - Fill at start
     - Ahead, passes
     - Ahead, fails
     - Behind, passes
     - Behind, fails
     - Skips after ahead
     - Holds after behind
     - Processed again after underflow
   * - 3
     - 3 / 2
     - 9 / 10
     - 10 / 11
     - 1 / 0
     - 2 / 1
     - 9
     - 0
     - 0
   * - 4
     - 4 / 3
     - 8 / 9
     - 9 / 10
     - 2 / 1
     - 3 / 2
     - 8
     - 1
     - 1
   * - 5
     - 5 / 4
     - 7 / 8
     - 8 / 9
     - 3 / 2
     - 4 / 3
     - 7
     - 2
     - 2
   * - 6
     - 6 / 5
     - 6 / 7
     - 7 / 8
     - 4 / 3
     - 5 / 4
     - 6
     - 3
     - 3
   * - 7
     - 7 / 6
     - 5 / 6
     - 6 / 7
     - 5 / 4
     - 6 / 5
     - 5
     - 4
     - 4
   * - 8
     - 8 / 7
     - 4 / 5
     - 5 / 6
     - 6 / 5
     - 7 / 6
     - 4
     - 5
     - 5
   * - 9
     - 9 / 8
     - 3 / 4
     - 4 / 5
     - 7 / 6
     - 8 / 7
     - 3
     - 6
     - 6
   * - 10
     - 10 / 9
     - 2 / 3
     - 3 / 4
     - 8 / 7
     - 9 / 8
     - 2
     - 7
     - 7

Every drift follows from the fill at its start: ``FILL_MAX`` less that fill ahead and that fill
less ``FILL_MIN`` behind pass exactly at the limit, and one cycle more fails. The skips after
the drift ahead are ``FILL_MAX-FILL_TARGET`` and the holds after the drift behind
``FILL_TARGET-3`` at both phases, and no other correction was counted. Every underflow restart
processed ``FILL_TARGET-3`` entries again, within the ``FILL_TARGET-2`` of the interface
document (Alignment FIFOs), since the synchronized pointer moved on by one in the cycle after
the error in every case.

Every target runs all four drifts. At target 3 the second phase starts the drift behind at
``FILL_MIN`` itself, so its passing drift is 0 cycles and one cycle fails. The interface
document's Fill targets table gives targets 3 to 5 no slower DUT. The wander run holds the DUT
at the core's rate and only moves its phase, and holds act there because the synchronizer's
sample is steady and the deskew offsets are 0, which sets the lookahead flag from a fill of 3.
So the run shows holds at targets 4 and 5 that a slow DUT can't rely on, and the table's
limits stand.

``make fifo-depths-range`` at commit f79f1ea passed all 16 runs in 4 min 37 s on one core
shared with another simulation, and the wander run at each depth gave the same pattern, with
``FIFO_DEPTH-6`` as ``FILL_MAX`` and ``FILL_TARGET-3`` entries processed again after every
underflow:

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Targets
     - Core cycles
     - Target 3, phase 1: ahead passes, fails
     - Highest target, phase 0: behind passes, fails
   * - 14
     - 3 to 6
     - 80,282
     - 6, 7
     - 4, 5
   * - 16
     - 3 to 8
     - 122,780
     - 8, 9
     - 6, 7
   * - 18
     - 3 to 10
     - 166,942
     - 10, 11
     - 8, 9
   * - 20
     - 3 to 12
     - 212,768
     - 12, 13
     - 10, 11

The first sweep on commit 6641a8f failed at depth 16, target 7, after the drift behind past
``FILL_MIN``, with

.. code-block:: text

   ERROR 702145.6 ns: lane 0: burst of entry 89598 driven before its command

on all four lanes. A read processed again after the underflow drives its burst again, and the
bench's model matched that burst to a later read of the same map row, whose command came after
the burst. The model now takes no read whose command came after the burst while the drive is
checked loosely, and the sweep then passed at every depth. The odd depth 17 is built in the
same sweep and must be refused (``make fifo-depth-odd``):

.. code-block:: text

   PASS fifo-depth-odd: FIFO_DEPTH = 17 is refused: the alignment FIFOs need an even depth of 14 or more

The same target with ``FIFO_ODD_DEPTH=18`` fails with ``FAIL fifo-depth-odd: FIFO_DEPTH 18 was
built``.

Runs at the reset target
------------------------

``make fifo-depths`` at commit 9a9b01c, on one core, took 54 s for the four runs at five
depths; 16 is the package's depth and the others are copies of the package with the depth
replaced. Every run at 14 to 20 ended in BENCH PASS. The wander run's own lines at 16:

.. code-block:: text

   NOTE  wander: FIFO_DEPTH 16, FILL_MIN 2, FILL_MAX 10, FILL_TARGET 6
   NOTE  wander ahead to FILL_MAX: fill 6 at the start of the drift, FILL_TARGET 6
   NOTE  wander ahead to FILL_MAX: 4 DUT cycles ahead take the fill from 6 to 10
   NOTE  wander ahead to FILL_MAX: fill 6 after 4 idle skips and 0 holds
   NOTE  wander ahead past FILL_MAX: 5 DUT cycles ahead take the fill from 6 to 11
   NOTE  wander behind to FILL_MIN: 4 DUT cycles behind take the fill from 6 to 2
   NOTE  wander behind past FILL_MIN: 5 DUT cycles behind take the fill from 6 to 1

.. list-table:: Wander run at the reset fill target 6
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Fill at start
     - Ahead, passes
     - Ahead, fails
     - Behind, passes
     - Behind, fails
     - Interface document, from the band's edge
   * - 14
     - 6
     - 2 (fill 8)
     - 3 (fill 9)
     - 4 (fill 2)
     - 5 (fill 1)
     - 0 ahead, 2 behind
   * - 16
     - 6
     - 4 (fill 10)
     - 5 (fill 11)
     - 4 (fill 2)
     - 5 (fill 1)
     - 2 ahead, 2 behind
   * - 18
     - 6
     - 6 (fill 12)
     - 7 (fill 13)
     - 4 (fill 2)
     - 5 (fill 1)
     - 4 ahead, 2 behind
   * - 20
     - 6
     - 8 (fill 14)
     - 9 (fill 15)
     - 4 (fill 2)
     - 5 (fill 1)
     - 6 ahead, 2 behind

Drifts are in DUT cycles. The interface document (Alignment FIFOs) counts the wander from the
edge of the band that the rate correction keeps, the target plus or minus two, and gives
``FIFO_DEPTH-8-T`` ahead and ``T-4`` behind. The run starts at the target itself, so each of its
passing drifts is two cycles longer, and the measured points agree with the document at every
depth. ``make wander`` on the RTL as committed gave the figures of the row for 16.

Failing cases
-------------

Each case faults a copy of the RTL, and ``make bench-cases`` requires its run to fail with the
text given. The first six failed as required with the bench of commit 65057c3, and the wander
and workload runs passed on the RTL as it is. The seventh, ``bench_wander_skip_gate_open``, came
with the exact count of the wander run and failed as required with its bench.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - First error of the run
   * - ``bench_wander_fill_max_plus_one``
     - the overflow compare takes ``FILL_MAX + 1``
     - ``wander ahead past FILL_MAX: STATUS 00000f00: no FIFO overflow flagged``
   * - ``bench_wander_fill_min_plus_one``
     - the underflow compare takes ``FILL_MIN + 1``
     - a burst that does not match its read after the restart, then
       ``a FIFO error at fill 2``
   * - ``bench_wander_overflow_not_counted``
     - the top's ``ERR_COUNT`` counts underflows alone
     - ``wander ahead past FILL_MAX: ERR_COUNT 00000000, expected 1 FIFO errors``
   * - ``bench_wander_marker_dropped``
     - a FIFO error writes no fail-log entry
     - ``lane 0 logged 0 entries with 0 markers, expected one marker``
   * - ``bench_wander_skip_gate_open``
     - the idle-skip counter's gate held open
     - ``wander ahead to FILL_MAX: FIFO_COUNT gives 415 idle skips and 0 holds, but the fill went
       from 6 to 6``
   * - ``bench_wander_band_one_high``
     - the start and the rate correction take the fill target plus one
     - ``wander ahead to FILL_MAX: fill 4 at the start of the drift at phase 0, FILL_TARGET 3``
   * - ``bench_wander_hold_at_three_not_counted``
     - a hold at a fill of 3 is not passed to the hold counter
     - ``wander behind to FILL_MIN: fill 4 after 0 idle skips and 0 holds, expected 4 after 0
       and 1``
   * - ``bench_wander_underflow_restart_two_back``
     - the restart after an underflow starts two entries further back
     - ``wander behind past FILL_MIN: the restart processed 2 entries again at FILL_TARGET 3``
   * - ``bench_workload_skip_gate_open``
     - the idle-skip counter's gate held open
     - ``workload: FIFO_COUNT gives 19403 idle skips and 0 holds against 534 entries more than
       core cycles and 682 idle entries``
   * - ``bench_workload_hold_gate_open``
     - the hold counter's gate held open
     - ``workload: FIFO_COUNT gives 535 idle skips and 19403 holds against ...``

The three cases above the workload's came with the runs at every target and failed as
required with the bench of commit b9e98d3, where ``make bench-cases`` passed 20 of 20 in 58 s
on one core. The first case passes the old check, which allowed one entry either way of the
target. A restart only one entry further back processes ``FILL_TARGET-2`` entries again, which
the rule allows, and it passed the run, as did ``CMD_COUNT``'s bound, since the wander traffic
leaves many of those entries without a command.

``make bench-cases`` ran whole at commit 391b412, 17 of 17 in 39 s on one core (the four runs
on the RTL as it is and the thirteen cases), and on a copy of the same commit with the package
at 18, 17 of 17, where ``make wander`` passed too.
``make fifo-depths-range`` at commit 391b412 passed all 16 runs at 14 to 20, with the figures
above.

The workload now checks that skips less holds lie within ``FILL_MAX-FILL_MIN+2`` of the entries
written less the core cycles between its two reads of ``FIFO_COUNT``, and that skips and holds
together stay within the idle entries plus 2. On the RTL it counts 535 skips and 0 holds
against 534 entries and 682 idle entries, at every depth from 14 to 20.

Depth refusal
-------------

At ``FIFO_DEPTH`` 6 the RTL now stops at elaboration. Verilator prints

.. code-block:: text

   %Warning-USERFATAL: rtl/common/tch_fifo_wptr.sv:16:5: tch_pkg::FIFO_DEPTH = 6 is refused:
   the alignment FIFOs need an even depth of 14 or more

and exits with 1. With ``-Wall -Wno-fatal``, as ``make lint`` runs it, Verilator prints the same
warning and exits with 0, and the lint rule fails on the warning. The bench's program build in
the simulator stops with the message as an error although it passes ``-Wno-fatal``. Yosys's
``read_slang`` ends in ``$fatal encountered`` with the same message, and the simulator's
event-driven run and synthesis stop with an error that quotes it. On the write-pointer module
alone, depth 12 stopped in the same way, and Verilator also stopped on the odd depth 15.
``make fifo-depths`` now ends with

.. code-block:: text

   FAIL fifo_depths: FIFO_DEPTH 6, run wander: refused at elaboration: FIFO_DEPTH = 6 is refused:
   the alignment FIFOs need an even depth of 14 or more
   fifo_depths: 16 of 20 runs end in BENCH PASS; refused at elaboration: FIFO_DEPTH 6

and stays a listed miss.

Gate comparison at another depth
--------------------------------

``make gate-compare`` now puts the package's depth into its copy of Release 1.2's RTL. It
passed at commit 9a9b01c with the package as committed (16), and on a copy of commit 0103c88
with the package at 18, each in about 5 minutes on one shared core. In both, every one of the
21 comparisons was equal at every port and the gate case differed as it must:

.. code-block:: text

   port_compare: run workload: every port equal on 54033 edges (clk_core 24300, rx_clk 24968, scan_clk 4765)
   FAIL port_compare: run fast_overflow: clk_core edge at 2773.500 ns: reg_rdata 00000000 against 00000f00 (case against ungated)

The copy at 18 held ``localparam int FIFO_DEPTH = 18;`` in the Release 1.2 package.

Coverage and mutants
--------------------

``signoff run signoff/tch_lane.toml --only lock,design,bench,coverage,mutants`` and the same for
``tch_top``, each with its own ``--out``, ran at commit 391b412 with the package at 16, pinned to
two cores. Both passed, with the figures of Release 1.4 and the same survivors (lane 95 and
109, top 90, 100, 101 and 107).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Release 1.4
   * - ``tch_lane``
     - 98.89%
     - 99.62%
     - 30 of 30
     - 18 of 20
     - 98.89%, 99.62%, 30 of 30, 18 of 20
   * - ``tch_top``
     - 99.37%
     - 98.43%
     - 30 of 30
     - 16 of 20
     - 99.37%, 98.43%, 30 of 30, 16 of 20

Not checked
-----------

The run holds the DUT at the core's rate at two phases, so a DUT that is also fast or slow
during the drift was not run, and the fill at the start was never one entry above the target.
The synchronized pointer moved on by one after every underflow, so the restart's upper case of
``FILL_TARGET-2`` entries processed again was never seen. The workload bound is 10 counts wide
at depth 16, so a counter that loses a few events passes it, though the wander run now counts
both skips and holds exactly at every target. Release 1.2's RTL at 16 against the gated RTL at
18, which the old rule would have compared, was not run.
