FIFO read control in the model
==============================

``make model`` on the read-control model brought to the two-stage decision (commit 3b3ec2e):
25 configurations, about 12 minutes on four threads. Every configuration gave its expected
result, but four rules that the specification allowed did not hold:

* Fill target 6 overflowed with a fast DUT. For two cycles after a start no decision can act,
  and the first fill was already the target plus one or two (fill 9 against a maximum of 8).
* Fill targets 3 to 5 underflowed with a slow DUT. A hold needs a lookahead flag read at a fill
  of at least 4 and a fill below the target at the decision, so at target 5 the band is one
  value, and a synchronizer sample that alternates can keep every idle entry out of it.
* One idle entry in N kept up with one extra entry in N+3, not N+1.
* Write latency 3 let a window entry be skipped; 4 held.

Fix (commit eeabce1): reading starts one entry nearer the synchronized write pointer, so that
the fill in the first cycle is the target, and the fill target resets to 6. The specification
states which targets serve a slow DUT and which a DUT no slower than ``clk_core``, and one idle
entry in 32 covers 2.9%.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before
     - After
   * - fast DUT, target 6
     - fill out of range
     - holds (857,676 states)
   * - slow DUT, target 6
     - holds
     - holds (679,742 states)
   * - slow DUT, target 5, no deskew offset
     - fill out of range
     - holds (436,820 states)
   * - fast DUT, targets 3 to 5
     - hold
     - hold

The full table after the fix gave 27 of 27 expected results. The idle density was checked at
N = 8 only; the figure for 32 is scaled from it. A DUT 3.0% fast would need one idle entry in
31, and this is listed as open.

The runs were redone at ``FIFO_DEPTH`` 16 (from 20 at commit f762c7c): the 32 runs of the
model table, 32 of 32 expected results, 947 s of model time and about seventeen minutes in
all, one run at a time on four threads. The highest fill target is now 8 and ``FILL_MAX`` 10. The
runs at target 8 take ``WL`` 8 instead of the ``WL`` 4 that target 12 needed:
``fifo_fast_target8`` held with 2,065,686 states in 134.8 s and ``fifo_slow_target8`` with
1,299,544 states in 76.1 s (at depth 20, ``fifo_fast_target12_wl4`` 1,864,948 states in 97.4 s
and ``fifo_slow_target12_wl4`` 1,188,816 in 54.2 s). ``fifo_slow_target8_band`` holds with
``FILL_MIN`` 6. ``fifo_fast_target9`` and ``fifo_fast_target8_start_at_target`` reach a fill
of 11, and in ``fifo_lane_threshold`` the lane fill reaches 13 (``FIFO_DEPTH-3``) with the
command group at 10, which a lane threshold of 12 flags. The holding runs at targets 3 to 6
keep their state counts. ``fifo_idle_one_in_n`` at target 6, run once outside the table,
left the range at 11 after 158 cycles (2,963,116 states in 178.4 s).
