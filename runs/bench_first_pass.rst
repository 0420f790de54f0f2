First testbench runs on the full RTL
====================================

``signoff run signoff/tch_top.toml --only lock,design,bench`` on commit c5e4b94 failed all
twelve runs. Every run stopped first at the same check:

.. code-block:: text

   ERROR 361.8 ns: start: STATUS 00000004 and ERR_COUNT 00010000 after the FIFOs started on a clean stream
   ERROR 18063.4 ns: lane 0: vec_credit with no expected data outstanding, further ones counted
   ERROR 18941.8 ns: reset 0: ERR_COUNT 00020000, expected 00010000

Causes and fixes, in the RTL (commit c6a7f24) and in the bench (commit a255e1f):

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Fix
   * - a command-clock error at every FIFO start
     - the first ``rx_clk`` edge after reset wrote the reset value of the sample register
       into entry 0, and the pointer counted it
     - the write pointer holds for its first edge (RTL)
   * - an ``rx_rst_n`` reset alone counted a lane FIFO error and a marker
     - reads in flight saw the lane's write pointer at zero
     - each lane synchronizes the write-side reset state and masks its fill checks (RTL)
   * - no fail-log marker in the lanes for an error that the top finds
     - the FIFO command port had no code for it
     - ``fifo_restart`` with ``fifo_valid`` low means error, restart follows (RTL)
   * - window queue overflow at write latency 8
     - writes two entries apart kept five windows live against a queue of four
     - windows reach the lanes three cycles later (RTL)
   * - credits after a restart matched windows queued before it
     - entry numbers start again at 0 on every start
     - every start drops the queued windows, with an assertion (RTL)
   * - fill-target clamps, credits for masked halves, latency per entry
     - the bench followed an older specification
     - bench brought to the specification

After both commits all twelve runs passed (12.9 s of simulation), also over seeds 2 to 5
(48 of 48), with coverage of 99.3% of lines and 98.0% of branches. The mutant draw caught 24
of 30 in the general draw, below the bar of 26.
