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
