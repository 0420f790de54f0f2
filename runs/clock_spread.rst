Clock spread of clk_core
========================

``make skew`` judges the spread of the late ``clk_core`` arrival over the 13,134 clock pins of
the top and the four lanes (registers, spare flops and SRAMs, 2,566 in the top and 2,642 in each
lane), timed flat on sign-off's extraction. At the slow corner it rose from 0.388 ns in Release
1.3 (commit 03208da) to 0.527 ns in Release 1.4 (commit f90e830). The rise was traced on the
two kept builds, with the flat arrivals of each and a flat session on the same netlists, SPEF
and constraints that walked every clock pin's path back to the port. The changes that came of
it were tested on three top runs over Release 1.4's lane, which was not laid out again.

How the clock reaches the pins
------------------------------

The top's tree reaches the lanes' ``clk_core`` pins at about 1.25 ns through two lane clock
buffers, one each side of the column, each driving two lanes over about 825 um of wire. The
clock then takes 1.7 to 2.0 ns inside a lane, while the top's own registers sit up to 18 levels
deep. The tree builder balances the top against the lane's timing view, and it takes the view's
maximum clock tree path, the lane's latest register, as the insertion delay of the lane pin: with
that path 0.3 ns longer in a copy of the slow view, the top's registers came about 0.4 ns later
against the lane pins in the flow's estimate after the tree. The lanes' earliest registers
therefore lie a lane's own spread below the top's registers, and the spread is the lanes' own
spread plus whatever the top's latest registers add above the lanes' latest.

Arrivals
--------

Late arrivals at the slow corner in ``func``, in ns. The lane pin is the input of the lane's
root buffer, and the view's paths are those of the slow view at its smallest input slew. The
four gates are the request log's data, capture and state gates and the March state gate of
address map 1 (107 registers). The runs are described under Fix and Runs.

.. list-table::
   :header-rows: 1

   * - Level or branch
     - Release 1.3
     - Release 1.4
     - Run 1
     - Run 2
     - Run 3
   * - Top tree, port to lane pins
     - 1.246 to 1.273
     - 1.256 to 1.277
     - 1.248 to 1.325
     - 1.225 to 1.250
     - 1.333 to 1.358
   * - Lane tree, lane pin to registers
     - 1.690 to 1.926
     - 1.739 to 2.025
     - 1.740 to 2.070
     - 1.733 to 2.018
     - 1.732 to 2.017
   * - Lane view, minimum and maximum clock tree path
     - 1.442, 1.709
     - 1.502, 1.803
     - 1.502, 1.803
     - 1.502, 1.803
     - 1.502, 1.803
   * - Lane clock pins, four lanes
     - 2.936 to 3.199
     - 2.995 to 3.302
     - 2.987 to 3.395
     - 2.958 to 3.268
     - 3.065 to 3.375
   * - Top registers outside clock gates
     - 3.104 to 3.323
     - 3.132 to 3.366
     - 3.151 to 3.331
     - 3.145 to 3.312
     - 3.114 to 3.314
   * - Top registers behind the other 28 gates
     - 3.184 to 3.325
     - 3.186 to 3.331
     - 3.208 to 3.329
     - 3.198 to 3.334
     - 3.179 to 3.319
   * - Top registers behind the four gates
     - 3.226 to 3.318
     - 3.372 to 3.522
     - 3.257 to 3.378
     - 3.251 to 3.385
     - 3.253 to 3.358
   * - Spread, slow
     - 0.388
     - 0.527
     - 0.407
     - 0.427
     - 0.310
   * - Spread, fast
     - 0.181
     - 0.248
     - 0.205
     - 0.220
     - 0.154

Cause
-----

Of the 0.139 ns rise, 0.050 ns is the lanes' own spread (0.236 to 0.286 ns from the lane pin),
which the top's tree passes on whole since it aims at the lanes' latest register. The rest is a
tail of the top. Its registers outside the four gates stayed within 3.13 to 3.37 ns, while the
107 behind them took the clock at 3.37 to 3.52 ns, 0.16 ns after the rest of the top, and their
latest set the spread against the lanes' earliest at 2.995 ns.

The four gates hung on one ``clk_core`` net, ``clknet_leaf_2__00266_``, a ``buf_8`` with seven
loads. The request log's three gates stood south of the request log's SRAM, which spans the
column from 1653.6 to 2070.2 um, and a ``buf_4`` repeater stood 210 um to the north, beyond the
SRAM, ahead of the map's March state gate. The tree builder times that wire as a straight run
over the macro, but the router took it round the SRAM's end, to 1,478 um against a bounding
half-perimeter of 635 um. Sign-off read 0.242 pF on the net against 0.138 to 0.159 pF in the
flow's estimate, and its driver's slew rose from 0.149 to 0.206 ns, the largest rise of the
top's 1,397 tree buffers (the next is 0.030 ns). In Release 1.3 the request log's gates were fed
from 453 um of wire on the south side, and the map's state gate from a buffer on its own side.

The other branches that changed between the releases were compared, and none of them moved the
spread:

.. list-table::
   :header-rows: 1

   * - Branch
     - Release 1.3
     - Release 1.4
     - Finding
   * - Spare flops on ``clk_core``, top (24)
     - 3.104 to 3.299
     - 3.159 to 3.346
     - same count in both, as the second flop of a group is on ``rx_clk``
   * - Spare flops on ``clk_core``, lanes (92)
     - 2.943 to 3.121
     - 2.995 to 3.261
     - within the lanes' range, and one ties the earliest pin of 1.4
   * - Vector pipeline (580)
     - 3.180 to 3.323
     - 3.207 to 3.366
     - within the top's registers outside gates
   * - Gray pointer synchronizers, lanes
     - 2.983 to 3.037
     - 3.038 to 3.081
     - the delay cells sit on the data inputs, not on the clock
   * - Leaves
     - ``buf_2``, 1,121 in the top
     - ``buf_2``, 1,145 in the top
     - same cell and cluster limits
   * - Clock gates of Release 1.3
     - 3.184 to 3.325
     - 3.186 to 3.522
     - only the four gates above moved

The lane's part comes with its own tree. In Release 1.4 its root is a ``buf_4`` (a ``buf_8``
before), 53 um further from the south edge, its latest registers sit behind the fail log's March
state gate, whose branch crosses the fail log's SRAM (640 um of wire against a half-perimeter of
289 um), and its view's maximum path rose by 0.094 ns against 0.060 ns for the minimum. The
lane's latency also rises with the slew at its pin, so the lane clock wires matter.

Fix
---

Three steps were added to the top's own tree step, after the tree and before the scan clock
balance. All of them touch clock buffers and clock nets alone.

1. A clock pin whose tree buffer stands across a column SRAM from it (both within the macro's
   span and on opposite sides) moves to a buffer of the same branch, below the same gate or mux,
   on its own side and within 150 um, that the clock reaches within 0.05 ns of the old driver
   (``sram_crossing_reach``, ``sram_crossing_window``). A repeater with a single load beyond an
   SRAM is bypassed in the same way, matched to its own arrival, and removed. On this placement
   the map's March state gate moved from the repeater to ``clkbuf_12_11_0__00266_``, 113 um
   away (3.04 ns against the repeater's 3.025 ns in the estimate). Four crossings found no buffer
   within reach and stay: two loads of one ``clk_core`` net by the SRAM of map 1, routed at 1.45
   times its half-perimeter, one in the branch of the address map's data gate and one on
   ``rx_clk``. None of their registers is among the top's latest.
2. The four nets from the lane clock buffers to the lanes' ``clk_core`` and ``rx_clk`` pins take
   the spacing rule of the tree net that feeds them. The tree builder leaves these nets alone,
   and in run 1 the west ``clk_core`` net, with the same 825 um of wire and 483.7 ohm as in
   Release 1.4, took 0.094 pF of coupling against 0.0002 pF, so that lane 0's pin took the clock
   0.077 ns after lane 2's (0.021 ns in Release 1.4).
3. A ``buf_8`` goes ahead of each ``clk_core`` lane clock buffer (``lane_clock_delay_cell``),
   about 0.1 ns at the slow corner, which sets the lanes within the top's range in place of
   below it. On run 2's arrivals any delay from about 0.03 to 0.27 ns keeps the spread under
   0.40 ns. The scan clock balance then sees the later ``clk_core`` pins and adds buffers on the
   ``rx_clk`` side.

Runs
----

Each run is ``make tch_top`` (``FLOW_THREADS=2``) on Release 1.4's lane results, then ``signoff
run signoff/tch_top.toml --only parasitics`` with Release 1.4's lane parasitics, ``make skew``
and ``make flat-timing``. Run 1 has step 1 (commit b6a1554), run 2 steps 1 and 2, and run 3 all
three (commit 4bc4a61). Run 3 was made with steps 2 and 3 in the other order, and a repeat on the
commit gave the same flow reports, skew and flat timing. Run 3's ``make skew``:

::

   top        2566    3.114    3.358    0.244
   u_lane0    2642    3.088    3.368    0.280
   u_lane1    2642    3.065    3.344    0.280
   u_lane2    2642    3.072    3.351    0.280
   u_lane3    2642    3.095    3.375    0.280
   SRAMs        15    3.143    3.296    0.154
   PASS skew build/physchk/flat/func_slow.arrivals.tsv: 0.310 ns (at most 0.7 ns)
   PASS skew build/physchk/flat/func_fast.arrivals.tsv: 0.154 ns (at most 0.7 ns)

Timing, in ns. Flat setup and hold are the worst of ``func`` and ``mbist``, which agree, with
``shift`` in a row of its own. The top's own figures come from its ECO and finish reports.
Utilization is the top's share of its free rows (``make utilization``), and the lane stays at
62.5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Run 1
     - Run 2
     - Run 3
   * - Flat setup, slow
     - +0.188
     - +0.238
     - +0.267
     - +0.159
   * - Flat hold, fast
     - +0.053
     - +0.053
     - +0.053
     - +0.053
   * - Flat hold in ``shift``, slow and fast
     - +0.165, +0.053
     - +0.042, +0.053
     - +0.165, +0.053
     - +0.165, +0.021
   * - Top ECO setup and hold
     - +0.131, +0.100
     - +0.184, +0.077
     - +0.206, +0.077
     - +0.102, +0.091
   * - Top finish setup and hold
     - +0.448, +0.100
     - +0.459, +0.075
     - +0.478, +0.100
     - +0.458, +0.013
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Top utilization
     - 62.0%
     - 61.8%
     - -
     - 62.0%

Every mode and corner met in flat timing on every run. Run 1's ``shift`` hold at the slow corner
fell to +0.042 ns (``u_lane0.g_pin[1]`` into ``u_lane0.u_deskew``) with lane 0's late clock, and
came back with step 2. In run 3 the scan clock balance took three buffers (lead +0.245 ns at the
slow corner, against +0.150 ns with one buffer in Release 1.4), and ``shift`` hold at the fast
corner fell to +0.021 ns on ``pe_rx2_data[83]`` into lane 2's sample flop. The top's finish
report reads +0.013 ns of hold on ``u_vec_pipe.stage1[33]``, which the ECO's last hold repair,
without margin, left there. Flat timing, which leaves the flow's margins out, reads no hold under
+0.053 ns in ``func`` and ``mbist``.

``signoff run signoff/tch_top.toml --only slack,electrical`` on the repeat of run 3 passed 72 of
72 slack items and 28 of 28 electrical items, with the lane by its views. Its worst setup is
+0.261 ns and its worst hold +0.024 ns, in ``shift`` at the fast corner on ``pe_rx2_data[83]``
into lane 2, the same path as in flat timing. The sign-off figures of Release 1.4 are +0.311 and
+0.101 ns, and every other hold item of this run is +0.100 ns or more.

What was not checked
--------------------

- The lane was not laid out again, so its own spread of 0.280 ns stays, and the fail log's March
  branch across its SRAM was not mended.
- No whole sign-off run was made. Sign-off's slack and electrical checks ran on the last layout
  alone, and its clock, port and layout checks were not run.
- The extra ``rx_clk`` buffers of the scan clock balance leave ``shift`` hold at the fast corner
  at +0.024 ns. The balance's step or target was not retuned.
- The lane clock delay is one fixed cell. It was sized on these arrivals, and another lane or
  outline needs the spread measured again.
- The SRAM rule relies on the tree builder's buffer names (``clkbuf_*``) and on SRAMs that span
  the column, and it finds nothing to move where a crossing has no buffer within reach.
- ``FIFO_DEPTH`` 18 and the new outline were not run.
