Release 1.7
===========

Release 1.7 mends five faults of Release 1.6 at the ports and in the constraints, and lays out
both levels again. ``FIFO_DEPTH`` stays 18. The faults, their causes and the fixes are below,
each with the bench run or check that fails on Release 1.6 (3b0552a) and passes now.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Fault at Release 1.6
     - Cause
     - Fix
     - Run or check that fails on Release 1.6
   * - Lanes 2 and 3 miss expected data at one write per two entries: with one idle entry in
       32 and a registered sequencer that answers each credit at once, lane 2 ends with
       ``STATUS`` 0x18 (``expected_missing``, ``expected_overrun``)
     - The loop from a window to its refilled half was 8 cycles in lanes 2 and 3, which took
       their fields after vector stage 3, and 6 in lanes 0 and 1. A slot half is used again
       8 entries later, so one skipped entry in between made the field late.
     - Every lane takes its field after stage 1. The interface states the credit timing, the
       sequencer's answer time, the spacing of 8 entries between writes on one slot and what
       "outstanding" means.
     - ``+test=vec_loop``, bench case ``bench_vec_loop_far_lanes_stage3``
   * - At ``WL`` 9 to 31 and one write per two entries, every lane flags ``window_overflow``
       and keeps 480 of 600 window halves at ``WL`` 9, down to 152 at ``WL`` 31
     - The handshake engine sent each window three cycles after the map data, about ``WL``
       entries before its first entry, and a lane queues four.
     - The engine holds up to 16 windows and sends each when the command stage is at most
       five entries before the window's first entry, as a write at ``WL`` 8 does at once.
     - ``+test=write_latency``, bench case ``bench_write_latency_window_delay_fixed``
   * - A fall of ``mbist_en`` before ``mbist_done`` does not stop the March: reads after the
       fall are neither counted nor driven, ``tbl_ready`` stays low until the March would have
       ended, and a new rise gets ``mbist_done`` 589 cycles later
     - ``bist_ctrl`` left ``RUNNING`` only when every engine was done, and the March engine had
       no stop.
     - ``bist_ctrl`` leaves ``RUNNING`` as soon as the request falls and sends a registered
       ``bist_stop`` to all 15 engines (a new lane port). A fall while entering leaves by the
       same phases.
     - ``+test=bist_abort``, bench case ``bench_bist_abort_march_runs_on``
   * - A core reset during a March switches ``A_BIST_EN`` of all 15 SRAMs at the edge of their
       last BIST access
     - The engines' enables and the ``A_BIST_EN`` flops took the same synchronous reset. The
       wrappers' properties were off during a reset, so no run could fail.
     - The ``A_BIST_EN`` flops clear one edge later, from the core reset delayed by one flop.
       The properties check through a core reset, and stay off only over the unknown state
       ahead of the first reset.
     - ``+test=bist_cuts`` and ``+test=bist_reset``, bench case
       ``bench_bist_cut_mode_same_edge``
   * - The paths from the ``mbist_en`` synchronizer into ``bist_ctrl`` were timed in no mode at
       ``clk_core``
     - The top's constraints held the synchronizer's output at 0 in ``func`` and 1 in
       ``mbist``, and a constant does not pass a flop. The lane held its ``bist_mode`` port
       constant in the same way.
     - Neither constant is set. ``bist_mode`` takes the lane's input budget.
     - ``make sdc-constants`` with its case ``tests/cases/sdc_constant_on_register.sdc``

The bench case of each fault puts Release 1.6's behaviour back into a copy of the RTL, and the
named run must fail there. The window-queue subtest of ``+test=expected`` expected
``window_overflow`` from eight writes two entries apart at ``WL`` 24, which the new rules keep;
it now fills the top's queue at ``WL`` 31 with 26 writes one entry apart, and the model's
dropped windows and flags hold exactly. The bench's figures, from the bench-case runs on the RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``mbist_en`` falling to ``tbl_ready`` high
     - 23 cycles at every fall time tried (200 to 4,800 cycles after the rise)
   * - ``mbist_done`` after a rise that follows a stopped March
     - 5,148 cycles
   * - Capture rate at one write per two entries, ``WL`` 8 and ``WL`` 31
     - 2.00 cycles per burst at both (1,196 pairs each)
   * - Window halves credited and compared, every ``WL`` from 8 to 31
     - 600 of 600 in every lane
   * - Window halves in ``vec_loop``, answered at the credit's edge and one edge later
     - 1,120 of 1,120 in every lane and phase

Falls earlier than 200 cycles after the rise were not tried in these runs. A fall while
``bist_ctrl`` is still in the phase after the switch to the BIST ports (``ENTER_MODE``) waits
for that phase's quiet cycles before it leaves, up to 8 cycles more than a fall in the March, so
the interface bounds the exit at 31 cycles. That bound comes from reading ``bist_ctrl``, not
from a bench run.

Layout
------

Both levels were laid out again. The lane gains ``bist_stop`` in its port order beside the other
BIST ports, and its outline grows by one site to 813.12 x 1606.50 um. The top's synthesized
cells grow from 497,913 um2 to 520,753 um2, mostly the window queue of 16 places.

The first whole run (commit 6b453b6, eight threads, the growth factor of 1.36) finished the top
at -2.052 ns. Its worst path ran along the command counter of the handshake engine, whose cells
the ECO's legalization had shoved apart: after the ECO's first repair on the routed layout,
legalization moved 104 cells over 12 rows, one buffer 695 um (``DPL-9537``), and the routed
setup read -4.150 ns before the ECO's repairs. The ECO now locks every cell that keeps its
master and place since the route stage while it legalizes, so that only new, resized and moved
cells take free sites (commit 1e0aff4). The same run then finished at +0.394 ns of setup and
+0.012 ns of hold in the flow, but filled 59.9% of the top's free rows and listed 526 congested
gcell edges at the route stage, 232 of them upright in channel 2/3, where the lane buses to lane
3 turned aside.

Six layouts were tried for the congestion and the utilization. Runs at other thread counts
than eight do not repeat at eight, so their figures stand for their own layouts only:

.. list-table::
   :header-rows: 1

   * - Change against the first run
     - Threads
     - Route-stage congested edges
     - Outcome
   * - Far half of vector stages 1 and 2 beside stage 3 at the column's east edge
       (commit 14901fc)
     - 6
     - 940 (column 418 upright, channel 2/3 250)
     - reverted (commit dd48f69)
   * - Growth factor 1.30, column 703.68 um
     - 4
     - 1,026 (column 609 upright, channel 2/3 246)
     - top at 63.8% of its free rows
   * - Growth factor 1.30 and lane 2 on the global router's 7.2 um grid
     - 4
     - 2,301
     - stopped at the route stage
   * - Growth factor 1.33 and ``bist_stop`` last in the lane's port order, so that every other
       lane pin keeps Release 1.6's place
     - 6 and 8
     - -
     - the top's ``clk_core`` tree came out 10 to 27 levels deep with 928 ps of slew at a
       register, and the scan clock balance stopped at its limit of 12 buffers (-0.718 ns
       against +0.430 ns)
   * - Lanes 2 and 3 on stage 3 again, as a diagnosis only
     - 6
     - -
     - the scan clock balance stopped at its limit of 12 buffers (+0.435 ns against +0.492 ns)
   * - Growth factor 1.33
     - 8
     - 128 (column 32, channel 2/3 24, east strip 72)
     - taken (commit 17a182f): the top at 61.8%, the lane at 62.1%

The cause of the congestion in channel 2/3 was not found. The lane buses there cross lane 2 on
Metal5 at other heights than their pins and turn in the channel; the Metal5 use over lane 2 in
the pins' band was lower than in Release 1.6, and the straight Metal5 tracks over a lane and the
lane pins on them are the same as in Release 1.6.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` of commit b111fdb on an empty ``build/`` at eight layout
threads (08:25 to 09:37 UTC) laid out both levels from synthesis, checked the supply sources
against the top's floorplan first, and ran both sign-off runs and every project check. The
layouts are identical to those of the trial at the growth factor of 1.33. ``make equiv-final``,
``make views`` (two threads), ``make ir-map``, ``make spare-list``, ``make spare-map``, ``make
port-band`` and ``make channel-tracks`` followed on the same build.

.. code-block:: text

   PASS check_taps: 10 sources on the floorplan's taps
   SIGNOFF PASS tch_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tch_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS flat timing: 0 misses
   PASS skew build/physchk/flat/func_slow.arrivals.tsv: 0.524 ns (at most 0.7 ns)
   FAIL lane arrivals build/physchk/flat/func_slow.arrivals.tsv: 0.056 ns between lane means, limit 0.030 ns
   FAIL lane arrivals build/physchk/flat/func_slow.rx_arrivals.tsv: 0.044 ns between lane means, limit 0.030 ns
   PASS utilization: 62.1% (target 62% +- 1)
   PASS utilization: 61.8% (target 62% +- 1)
   PASS ir_sram: worst u_lane3/u_fail_log.u_sram.u_macro/VSS! at 0.424% (0.530% at 1.25 times the power)
   FAIL gate-compare: run expected: no BENCH PASS in the ungated build
   signoff: lane-arrivals failed
   signoff: gate-compare failed
   [eqcheck] Verdict: EQUIVALENT (exit 0)
   views: 26 files in build/views

Both levels passed sign-off, with both power goals. Of the project checks, ``make
lane-arrivals`` and ``make gate-compare`` failed, so the command ended with an error. Every other
check passed with its failing case: flat timing, skew, utilization, spares, channels, channel
buffers, drop at the SRAM pins, metal area at the lanes' edges, the floorplan check, the taps,
scan shift through 20 chains, the four-state reset, memory BIST on the final netlists with the
stuck-bit cases and the March read check, and the cases of ``make physchk-cases``.
``make gate-compare`` compares with Release 1.2's ungated RTL, which follows the old window
rules: the ``expected`` run's new window-queue subtest fails there, and ``vec_credit`` differs
from that subtest on; its own case differed as it must. Both routed netlists are equivalent to
the RTL.

A local ``.ci/run`` on a clean clone of commit b111fdb, with an empty ``HOME`` and a lower
priority beside the release run, passed 14 of 14 steps in 40 minutes (08:25 to 09:05 UTC).

.. list-table:: Figures of the release run against Release 1.6's
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Top setup, hold (sign-off)
     - +0.264, +0.102 ns
     - +0.340, +0.091 ns
   * - Lane setup, hold (sign-off)
     - +0.337, +0.089 ns
     - +0.335, +0.061 ns
   * - Flat setup, hold (``func`` at slow and fast)
     - +0.164, +0.073 ns
     - +0.314, +0.061 ns
   * - Flat hold in ``shift`` at fast, south inputs
     - +0.074 ns, at least +0.184 ns
     - +0.061 ns, at least +0.181 ns
   * - ``clk_core`` skew, slow and fast
     - 0.458, 0.215 ns
     - 0.524, 0.181 ns
   * - Lane means, ``clk_core`` and ``rx_clk`` at slow
     - 0.015, 0.030 ns
     - 0.056, 0.044 ns
   * - Power, block and top's own cells
     - 278.3, 64.69 mW
     - 281.6, 68.0 mW
   * - Top drop, ``VDD`` and ``VSS``
     - 0.403%, 0.457%
     - 0.459%, 0.496%
   * - Lane drop, ``VDD`` and ``VSS``
     - 0.084%, 0.082%
     - 0.071%, 0.080%
   * - Worst SRAM supply pin, levels added
     - 0.418%
     - 0.424%
   * - Utilization, lane and top
     - 61.9%, 62.5%
     - 62.1%, 61.8%
   * - Top hold buffers in the finished layout
     - 3,145
     - 1,577
   * - Top antenna diodes placed by its repair
     - 123
     - 133
   * - Route-stage congested edges of the top
     - 75
     - 128
   * - Cells synthesized, lane and top
     - 16,472, 20,253
     - 16,501, 20,999
   * - Cells placed in all, without spares
     - 125,568, 123,126
     - 125,273, 122,831

The route stage's congested edges by region, from ``scripts/congestion_table.py``, drawn over the
placement in ``runs/tch_top_congestion_release_1_7.png``:

.. code-block:: text

   region            H edges  V edges    over
   column                  3       29      40
   channel 2/3             0       24      30
   east strip              0       72     173
   total                   3      125     243
   congested edges: 128

Drop hot spots
--------------

``make ir-map`` finds these spots over 0.06% of the supply above a 40 um ring around them
(drop maps ``runs/ir_tch_*_V*.png``):

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Place
     - Worst, around, excess
   * - Top, ``VDD``
     - channel 2/3, 3,220 to 3,250 x 490 to 510 um, ``rebuffer2772``
     - 0.4591%, 0.3686%, 0.0905%
   * - Top, ``VDD``
     - column's east edge, 2,330 to 2,410 x 610 to 620 um, ``rebuffer2622``
     - 0.4542%, 0.3664%, 0.0878%
   * - Top, ``VSS``
     - channel 2/3, 3,220 to 3,250 x 500 to 510 um, ``rebuffer2985``
     - 0.4957%, 0.4066%, 0.0891%
   * - Top, ``VSS``
     - channel 2/3, 3,220 to 3,250 x 540 to 550 um, ``max_cap11882``
     - 0.4952%, 0.4351%, 0.0601%
   * - Lane, ``VSS``
     - below the fail log, 180 to 440 x 530 to 550 um, ``_14730_``
     - 0.0802%, 0.0158%, 0.0644%

The top's spots in channel 2/3 lie among the repair buffers of the lane buses that turn there
(Layout above). The lane's ``VDD`` spot below the fail log fell to 0.0549%. No attempt was made
on the spots in this release.

After the release run
---------------------

The release run's lane coverage left the March stop's lines uncovered (97.95% of lines, 98.9% of
branches), since the runs that reach the stop were extra benches of the top alone. Commit
8238042 adds ``vec_loop``, ``write_latency``, ``bist_abort``, ``bist_cuts`` and ``bist_reset`` to the
lane's extra benches, and ``signoff run signoff/tch_lane.toml --only
lock,design,bench,coverage,mutants`` of that commit gave 98.6% of lines and 99.6% of branches,
30 of 30 mutants and 18 of 20 control mutants, the survivors 95 and 109 as before. The rest of
the lane's sign-off and the top's were not run again; the layout and the RTL did not change.

What was not run or not met
---------------------------

- ``make lane-arrivals`` fails on both clocks, and the lane clock drivers were not tuned for this
  layout.
- ``make gate-compare`` has no reference of the new window rules.
- ``make power-table`` was not run: no build of Release 1.6 with its sign-off runs was at hand.
- The route stage's congested edges in channel 2/3 and the east strip were not traced to a
  cause.
