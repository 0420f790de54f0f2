DUT clock wander
================

The wander run (``+test=wander``, ``make wander``) holds ``rx_clk`` at the period of
``clk_core`` with its rising edges half a core cycle after those of ``clk_core``, so that the
synchronized write pointer is steady, and drives checked traffic with one idle entry in 64.
Each drift starts once the read side has passed an idle entry and moves ``rx_clk`` by a
quarter of a period per cycle, so that it ends before the next idle entry can be corrected.
The fill is read through a probe bound into ``fifo_master``, which only this run compiles, so
sign-off's bench is unchanged. The run takes the drift from the fill that it finds at the
start: ``FILL_MAX`` less that fill ahead, that fill less ``FILL_MIN`` behind, and one cycle
more for the error. After the drift ahead the idle entries take the fill back to the target;
behind, where holds can't act below a fill of 4, a drift back restores it.

Each drift within the limits must reach exactly ``FILL_MAX`` or ``FILL_MIN`` with no flag and no
count, and ``FIFO_COUNT``, read at the same phase before the drift and after the restore, must
account exactly for the change of fill less the net drift. Each drift one cycle further must set
the ``STATUS`` flag, add exactly one to the top's ``ERR_COUNT`` and to every lane's, and leave
exactly one marker among the fail-log entries written since the drift began. Traffic is checked
in full, with an audit after every step.

Runs
----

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
   * - ``bench_workload_skip_gate_open``
     - the idle-skip counter's gate held open
     - ``workload: FIFO_COUNT gives 19403 idle skips and 0 holds against 534 entries more than
       core cycles and 682 idle entries``
   * - ``bench_workload_hold_gate_open``
     - the hold counter's gate held open
     - ``workload: FIFO_COUNT gives 535 idle skips and 19403 holds against ...``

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

The run holds one phase, so the fill at the start was 6 at every depth and the allowance of
one entry either way for the synchronizer was never used. Only the reset fill target was
run, with the DUT at the core's rate; targets 3 to 5, 7 and above and a DUT that is also fast
or slow were not. The workload bound is 10 counts wide at depth 16, so a counter that loses a
few events passes it, and the wander run checks only the 2 to 8 skips after its drift ahead
and no hold. Release 1.2's RTL at 16 against the gated RTL at 18, which the old rule
would have compared, was not run.
