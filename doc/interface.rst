Cloudy-TCH interface
====================

Cloudy-TCH emulates the memory end of a DUT's source-synchronous interface. The DUT sends
commands on nine command/address pins and a command clock, and writes data on four lanes of
eight data pins and a strobe. The pin electronics deserialize every pin into 16 samples per
DUT cycle. Cloudy-TCH realigns the samples to ``clk_core``, decodes the commands, drives read
bursts back from its response banks, and compares write bursts with expected data from the
tester sequencer. This page gives everything that is seen at the ports and registers, and is
the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``clk_core``
     - Core clock, 127.5 MHz (7.843 ns).
   * - ``rx_clk``
     - Forwarded DUT clock, one edge per DUT cycle. Asynchronous to ``clk_core``. Timed at
       131 MHz (7.633 ns). The idle density that a DUT up to 3% fast needs is given in the
       specification (Cloudy-TCH specification, Rate correction).
   * - ``scan_clk``
     - Scan shift clock, 25 MHz. Replaces both ``clk_core`` and ``rx_clk`` while
       ``scan_mode`` is high.
   * - ``core_rst_n``
     - Active-low reset of the ``clk_core`` domain. Asserted asynchronously, released
       through a two-stage synchronizer.
   * - ``rx_rst_n``
     - Active-low reset of the ``rx_clk`` domain. Asserted asynchronously, released through
       a two-stage synchronizer.

A reset ends when its pin rises. The minimum assertion length of each reset is 8 cycles of
its own clock while that clock runs. This covers the synchronizer, the registers that drive the SRAMs (which take their
reset synchronously, so that a reset never changes an SRAM input inside a clock cycle) and the
FIFO control pipeline.

A reset of one domain alone:

* ``rx_rst_n`` asserted: the write pointers stop at zero, the core side sees no new entries
  and every FIFO is marked not ready. Commands and write data stop. Drive bursts already
  scheduled complete. No FIFO error is counted and no marker is written. After the release
  the FIFOs restart at the fill target (see `Alignment FIFOs`_).
* ``core_rst_n`` asserted: the write sides keep running. ``reg_ack``, ``tbl_ready``,
  ``pe_tx*_oe`` and ``mbist_done`` are low, and every port that starts a transfer is held off.
  All core state, counters and status return to their reset values. After the release the
  FIFOs restart at the fill target, and the table-load port discards beats until the next
  beat with ``tbl_first`` high. Commands that the DUT sends in the last cycles of the reset
  are processed after the release.

SRAM contents survive both resets. A port accepts a transfer in the first cycle after a
reset ends if it is otherwise ready: the register port answers a request presented in that
cycle, and ``tbl_ready`` rises within 4 cycles.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Behaviour
   * - ``func``
     - ``scan_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
     - Normal operation.
   * - ``mbist``
     - ``scan_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1
     - Memory BIST of all 15 SRAMs at ``clk_core`` speed.
   * - ``shift``
     - ``scan_mode`` 1, ``scan_en`` 1
     - Scan shift on ``scan_clk`` through 20 chains, ``scan_in[i]`` to ``scan_out[i]``.
       Chains ``4k`` to ``4k+3`` lie in lane ``k``, chains 16 to 19 in the top. The reset
       synchronizers are bypassed.

Ports
-----

All ports except the sample buses, ``rx_clk`` and ``rx_rst_n`` are synchronous to
``clk_core``. Every port is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Description
   * - ``pe_rx{k}_data[127:0]``
     - in
     - south
     - Lane ``k`` data samples, ``rx_clk``. Bit ``16*p + s`` is pin ``p`` (0 to 7), sample ``s``
       (0 earliest).
   * - ``pe_rx{k}_strb[15:0]``
     - in
     - south
     - Lane ``k`` strobe samples, ``rx_clk``.
   * - ``pe_tx{k}_data[31:0]``
     - out
     - south
     - Lane ``k`` drive bits. Bit ``8*b + p`` is pin ``p``, beat ``b`` (0 first) of this cycle.
   * - ``pe_tx{k}_strb[3:0]``
     - out
     - south
     - Lane ``k`` drive strobe, ``4'b0101`` in every driven cycle, 0 otherwise.
   * - ``pe_tx{k}_oe``
     - out
     - south
     - Lane ``k`` output enable, high in the two cycles of each driven burst.
   * - ``pe_cmd_data[143:0]``
     - in
     - south
     - Command/address samples, ``rx_clk``. Bit ``16*p + s`` is pin ``p`` (0 to 8), sample ``s``.
   * - ``pe_cmd_ck[15:0]``
     - in
     - south
     - Command clock samples, ``rx_clk``.
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - south
     - Forwarded clock and its reset.
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - north
     - Register port request.
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - north
     - Register port answer.
   * - ``tbl_valid``, ``tbl_first``, ``tbl_last``, ``tbl_data[63:0]``
     - in
     - north
     - Table-load stream.
   * - ``tbl_ready``
     - out
     - north
     - Table-load stream ready.
   * - ``vec_in[191:0]``
     - in
     - west
     - Vector bus from the sequencer. Lane ``k`` uses ``vec_in[48k+47:48k]``.
   * - ``vec_out[191:0]``
     - out
     - east
     - ``vec_in`` delayed by exactly three cycles.
   * - ``vec_credit[3:0]``
     - out
     - west
     - One-cycle pulse per lane for each half-burst of expected data that the lane has used.
   * - ``clk_core``, ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - north
     - Core clock, reset and test control.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - north
     - Scan chains.
   * - ``mbist_en``
     - in
     - north
     - Memory BIST request, synchronized into ``clk_core``.
   * - ``mbist_done``, ``mbist_fail``
     - out
     - north
     - BIST result, valid while ``mbist_done`` is high.

Sample capture
--------------

Alignment FIFOs
~~~~~~~~~~~~~~~

Each of the 46 pins (four lanes of nine, and the ten command pins) has its own alignment FIFO
of ``FIFO_DEPTH`` entries of 16 samples. Every ``rx_clk`` cycle writes one entry into every
FIFO. One write pointer serves each group (each lane, and the command group), and the write
pointers of all groups are equal because they leave reset on the same edge.

Pointers count from 0 to ``2*FIFO_DEPTH-1``. They cross into ``clk_core`` as the Gray code of
``pointer + 32 - FIFO_DEPTH`` (six bits), which changes one bit at every step, wrap included.

``FIFO_DEPTH`` is even and at least 14. Above the fill target the FIFOs need 8 entries for the
lag of the synchronized write pointer, the lanes' trail behind the command group and the
two-entry read window, so the highest fill target is ``FIFO_DEPTH-8``, and the reset target of 6
needs a depth of 14. The RTL refuses an odd depth or one below 14 at elaboration with a
message that names the depth.

The core side reads every group with one read pointer ``r`` that ``fifo_master`` sets for all
46 FIFOs in the same cycle. The fill is the command group's synchronized write pointer minus
``r``. In each cycle a group reads entries ``r`` and ``r+1``, so that deskew can take samples
from both. Per cycle the read pointer either advances by one entry (normal), by two entries
(idle skip), or stays (hold).

``fifo_master`` keeps the fill near the fill target (register ``FILL_TARGET``):

* Start. After both resets are released, and after every write to ``FILL_TARGET``, reading
  starts with ``r`` set to the synchronized write pointer minus the fill target plus one. The
  synchronized pointer moves on by one entry before the first read in most cycles, so the
  first read finds the fill at the target, and at one entry below or above it when the
  synchronizer sample moves by zero or two. After a reset of the write side the start waits
  until the synchronized write pointer has reached the fill target minus one, so that the
  first read is of entry 0.
* Idle skip. When the fill is above the target and entry ``r+1`` is idle, ``r`` advances by
  two, so that entry ``r+1`` is never processed. Its samples still serve as the tail of
  entry ``r``'s deskew window.
* Hold. When the fill is below the target and entry ``r`` is idle, ``r`` stays for one cycle
  and the core processes no entry in that cycle.
* The first two steps of a start are normal, and a skip or a hold is followed by at least two
  normal steps.
* Error. If the fill leaves the range ``FILL_MIN`` (2) to ``FILL_MAX`` (``FIFO_DEPTH-6``, 12)
  while the write side runs, the core counts a FIFO error, sets the sticky flags, writes a
  marker entry in every fail log, masks every compare and restarts at the fill target.
  An underflow leaves the fill at 1, and the restart takes the synchronized pointer one cycle
  later, so it processes again at most ``FILL_TARGET-2`` entries that were processed before
  the error (``FILL_TARGET-3`` when the pointer moves on by one in that cycle). Each command
  among them is counted again in ``CMD_COUNT`` and written again to the request log. An
  overflow restarts beyond the last processed entry and repeats none.

An entry is idle when its command is a no-operation (see `Commands`_) and it lies outside
every write window of the current start (see `Write commands`_). The window entries of writes
read before a start are idle after it. The rate correction sees an idle entry only through the
lookahead flag read two cycles before the decision (Cloudy-TCH specification, Clocks and
resets). After a skip the next two entries can't be skipped, and after a hold the next
entry can't be held at, so one idle entry in ``M`` entries keeps up with a clock difference of
one entry in ``M+2`` core cycles. The DUT must leave at least the density of idle entries that
its clock offset needs (Cloudy-TCH specification, Rate correction). One idle entry in 32 covers
one entry in 34 cycles, 2.9% either way, which is ``rx_clk`` from 7.619 ns (35 entries in 34
cycles) to 8.081 ns (33 entries in 34 cycles) and includes the timing period of 7.633 ns. A
DUT 3% fast (``rx_clk`` at 7.615 ns) needs one idle entry in 31. With fewer idle entries the
fill can leave its range, which is a FIFO error.

The fill target is 6 after reset. It ranges from 3 to ``FIFO_DEPTH-8`` (3 to 10 at
``FIFO_DEPTH`` = 18), and writes outside the range take its nearer end. Each entry of fill
target above the minimum adds one cycle to the read latency. The synchronized write pointer
trails the true one by up to three entries, so a target of 2 underflows on synchronizer
timing alone. With a fast DUT the fill reaches the target plus two before the first decision
of a start, which sets the upper end.

A hold needs the lookahead flag of entry ``r``, which is set only when the fill was at least 4
at its read (3 when the deskew offsets of both op pins and of the command clock are 0), and a
fill below the target at the decision. At target 6 that leaves two fill values, 4 and 5, and
more at higher targets, so a hold can act whichever of two adjacent values the synchronizer
samples. At targets 3 to 5 it
leaves at most one value (two at target 5 with zero offsets). A synchronizer that samples near
an ``rx_clk`` edge, as it does for long stretches when the two clocks are close, can keep
every idle entry out of a single value, and a slow DUT then underflows.

.. list-table:: Fill targets at ``FIFO_DEPTH`` = 18
   :header-rows: 1

   * - ``FILL_TARGET``
     - DUT clock served
     - Corrections
   * - 3
     - no slower than ``clk_core``
     - Idle skips. With a slow DUT a hold can still act in the first decision of a start, after
       a first fill of 4, but not later.
   * - 4
     - no slower than ``clk_core``
     - Idle skips. Holds act only while the synchronizer sample is steady, which a slow DUT
       can't rely on.
   * - 5
     - no slower than ``clk_core``, or 2.9% slow with the deskew offsets of both op pins and
       of the command clock at 0
     - Idle skips. Holds as at target 4, or as at target 6 with zero offsets.
   * - 6 to 10
     - 2.9% fast to 2.9% slow
     - Idle skips and holds.

Target 3 serves latency measurement. Ordinary operation with a DUT clock that can be slower
than ``clk_core`` uses a target of 6 or more.

At targets 6 to 10 the rate correction keeps the fill within two entries of the target, down
to the target minus two with a slow DUT and up to the target plus two with a fast one
(Protocol models, Runs). The rest of the range from ``FILL_MIN`` to ``FILL_MAX`` absorbs
wander, a drift of the DUT clock phase that the idle entries have not yet corrected. At
target ``T`` the FIFOs absorb a DUT clock ``FIFO_DEPTH-8-T`` cycles ahead of its corrected
phase or ``T-4`` cycles behind it, so the depth sets ``FIFO_DEPTH-12`` cycles of wander in
all. At ``FIFO_DEPTH`` = 18 that is 6 DUT cycles, about 45.8 ns at the ``rx_clk`` timing
period of 7.633 ns.

.. list-table:: Wander absorbed at ``FIFO_DEPTH`` = 18, in DUT cycles
   :header-rows: 1

   * - ``FILL_TARGET``
     - Ahead
     - Behind
     - Read latency over target 3
   * - 6 (reset)
     - 4
     - 2
     - 3
   * - 7
     - 3
     - 3
     - 4
   * - 8
     - 2
     - 4
     - 5
   * - 9
     - 1
     - 5
     - 6
   * - 10
     - 0
     - 6
     - 7

Target 7 splits the wander evenly. The reset value stays 6, the value of every earlier
release, so that software written for them and the comparison of the gated RTL with the
ungated RTL of Release 1.2 start from the same state. Software that expects the DUT clock to
drift behind as far as ahead sets target 7. Targets 3 to 5 serve no DUT slower than
``clk_core`` (table above) and absorb ``FIFO_DEPTH-8-T`` cycles ahead only.

The lanes read two cycles after the command group and trail it by one to three entries.
Each lane checks its fill on every read that processes an entry, not on the repeated read of
a hold, and flags its own underflow below ``FILL_MIN`` and overflow above ``FIFO_DEPTH-3``
(15) while its write side runs.

No entry is written while ``rx_rst_n`` is asserted or on the first ``rx_clk`` edge after its
release, so the core side, which reads on until the reset state has crossed into
``clk_core``, reads only entries written before the reset. The first entry written after
``rx_rst_n`` is released holds the first DUT cycle sampled at the port, so a start on a clean
stream counts no command clock error. Entry 0 holds the DUT cycle sampled at the third
``rx_clk`` edge after ``rx_rst_n`` rises.

FIFO command port
~~~~~~~~~~~~~~~~~

``fifo_master`` sends each read to the four lanes on one set of flops, and every lane
registers it at its port.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``fifo_valid``
     - 1
     - The lanes process entry ``fifo_ptr``.
   * - ``fifo_ptr``
     - 6
     - Read pointer ``r``.
   * - ``fifo_entry``
     - 8
     - Entry number in DUT cycles from the start, matched against the write windows.
   * - ``fifo_restart``
     - 1
     - With ``fifo_valid`` high, the first read of a start. With ``fifo_valid`` low, a FIFO
       error that the core has counted, and a restart follows.

In a cycle with ``fifo_restart`` high and ``fifo_valid`` low every lane counts a FIFO error in
its ``ERR_COUNT``, writes its marker entry and masks its compares until the next start. A lane
that has already counted an error of its own since the last start counts nothing more, so each
lane counts at most one FIFO error and writes at most one marker per start.

Deskew, strobe and beats
~~~~~~~~~~~~~~~~~~~~~~~~

Each pin has a deskew offset ``o`` of 0 to 15 samples (lane registers ``DESKEW0`` and
``DESKEW1``, top registers ``CMD_DESKEW0`` and ``CMD_DESKEW1``). Its window for entry ``r`` is
the 32 samples of entries ``r`` and ``r+1``, and its deskewed sample ``s`` is window sample
``s + o``.

The strobe of a lane, and the command clock of the command group, mark the beats. An edge lies
at sample ``s`` when deskewed sample ``s`` differs from the sample before it. For ``s`` = 0
that is the last deskewed sample of the previous processed entry, or 0 after a start. With
exactly four edges, at ``e0 < e1 < e2 < e3``, beat ``b`` of each data pin is its deskewed sample
``eb``. With any other number of edges the beats are taken at samples 2, 6, 10 and 14.

A lane's beats form a 32-bit word per entry, bit ``8*b + p``. A strobe with other than four
edges in an entry of a write window counts as a strobe error, whether or not the compare is
enabled or masked. The command group's beats form
the 36-bit command, bit ``9*b + p``. A command clock with other than four edges makes the entry
a no-operation and counts as a command clock error.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[1:0]``
     - ``op``
     - 0 no-operation, 1 read, 2 write, 3 no-operation.
   * - ``[10:2]``
     - ``addr``
     - Row of both address maps.
   * - ``[15:11]``
     - ``tag``
     - Sequencer tag. Bits ``[12:11]`` select the expected-data slot of a write.
   * - ``[35:16]``
     - reserved
     - Ignored.

Every read or write command reads row ``addr`` of both address maps. Map 0 serves lanes 0
(bits 15:0) and 1 (bits 31:16), and map 1 serves lanes 2 and 3 in the same way. A 16-bit map
field holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15]``
     - lane enable
   * - ``[14:10]``
     - reserved
   * - ``[9]``
     - bank
   * - ``[8:0]``
     - row

Every read or write command decoded outside BIST is counted (``CMD_COUNT``) and written to the
request log, a read that the full queue drops included.

Read commands
~~~~~~~~~~~~~

A read drives one burst on every enabled lane: row ``row`` of bank ``bank``, or the PRBS
source if the lane's ``PRBS`` bit is set. A burst is two consecutive cycles with
``pe_tx*_oe`` high. The first carries beats 0 to 3 of the row (row bits ``8*b + p``, beat
``b``, pin ``p``), the second beats 4 to 7.

Reads enter a request queue of 8 entries, which is bypassed when empty. A read holds an
entry of the queue from its address-map read until its burst is issued. Bursts leave in
command order, one every two cycles at most on a lane. The read latency is the number of ``clk_core``
cycles from the ``rx_clk`` edge that samples the command's last sample at the port to the
first ``clk_core`` edge that samples ``pe_tx*_oe`` high. At the minimum ``FILL_TARGET`` of 3 and
``RL_EXTRA`` = 0, with an empty queue, it is at most 15 cycles. ``RL_EXTRA`` adds whole cycles.
A read that can't be driven at its time, because the previous burst still holds the lane, is
driven as soon as the lane is free and sets ``STATUS.drive_late``. A read that finds the
queue full is dropped and sets ``STATUS.queue_overflow``. A read with no lane enabled still
takes its turn in the queue and delays no other read.

Write commands
~~~~~~~~~~~~~~

A write at entry ``e`` opens a write window on every enabled lane at entries ``e + WL`` and
``e + WL + 1`` (``WL`` from register ``LATENCY``, 8 to 31, default 8, writes below 8 give 8).
Entries are counted in DUT cycles, so skipped entries count. The first window entry carries beats 0 to 3 of the burst
(half 0) and the second beats 4 to 7 (half 1). The top holds up to 16 windows and sends
each to its lanes when the command stage is at most five entries before the window's first
entry, as it does at once for a write at ``WL`` 8. Each lane queues four windows. With writes
at least two entries apart no window is dropped at any ``WL``. A window that finds a lane's
queue full is dropped and sets that lane's ``window_overflow`` flag, and when 16 windows wait
in the top, the top sends its oldest at once. A window whose entries have already passed is
dropped, and every start drops the windows queued before it. Writes must be at least two
entries apart, because a burst takes two entries. If they are not, the later window's half 0
is not compared.

Expected data and compare
~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane takes its 48-bit field of the vector bus after the first pipeline stage.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - expected beats of one half, bit ``8*b + p``
   * - ``[39:32]``
     - compare mask, bit ``p`` set: pin ``p`` is not compared
   * - ``[40]``
     - valid
   * - ``[41]``
     - half (0 beats 0 to 3, 1 beats 4 to 7)
   * - ``[43:42]``
     - slot
   * - ``[47:44]``
     - reserved

Each lane holds four slots of two halves. A valid field writes its half of its slot. If that
half is already full, it is overwritten and ``expected_overrun`` is set. A field that arrives in
the cycle in which a compare empties the same half is kept and sets no flag, so the half stays
full with the new data.

In each window entry, with compare enabled (``CTRL.compare``) and no FIFO error since the last
start, the lane:

1. updates its signature: ``SIGNATURE = step(SIGNATURE) ^ captured``, where ``step`` is one
   left shift of the 32-bit Galois register with feedback ``0x04C11DB7`` from bit 31;
2. if the window's half of slot ``tag[1:0]`` is full, compares the captured word with it,
   ignoring masked pins;
3. if that half is empty, sets ``expected_missing`` and compares nothing;
4. if any compared bit differs, counts a mismatching cycle (``FAIL_COUNT``) and writes a
   fail-log entry.

In every window entry, compared or not (compare disabled, FIFO error, half missing), the lane
empties the window's half if it is full and pulses ``vec_credit`` once. Sequencer and DUT run
on different clocks, so the sequencer sends expected data ahead and paces itself by the
credits. Each lane starts with eight credits, one per half. The sequencer sends the half for a
slot only after the credit of the last window that used that slot and half.

A write is outstanding from six entries before its first window entry to its second window
entry. Two writes that are outstanding at once must name different slots, so two writes that
name one slot are at least 8 entries apart, and four slots carry one write per two entries.

A window entry that a lane processes in cycle ``C`` pulses its ``vec_credit`` bit in cycle
``C+2``. A field driven on ``vec_in`` from the ``clk_core`` edge that first samples that
credit high, or ``n`` edges later, is held by the lane from ``n+3`` cycles after that edge,
and every window processed from then on compares it. The rate correction skips at most one
entry in any three cycles, so the lanes pass at most ``k + ceil(k/3)`` entries in ``k``
cycles, and such a field meets every window at least ``(n+6) + ceil((n+6)/3)`` entries after
the credited one. Eight entries take at least six cycles. A sequencer that
drives each field from the edge that samples its credit therefore meets the next window on
that half whenever the two writes are 8 or more entries apart. One that answers an edge
later meets it when at most one of those entries is skipped, as with a DUT at the timing
period and one idle entry in 32.

A half that arrives in the cycle of its window, or later, is late: it is stored, and the next
write on that slot and half finds it already full and sets ``expected_overrun``. A window dropped because its entries have passed
returns no credit. After a FIFO error the sequencer counts its credits again from ``STATUS``.

.. list-table:: Fail-log entry
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:27]``
     - write tag
   * - ``[26]``
     - half
   * - ``[25]``
     - marker: a FIFO error; every other field is 0 except the count
   * - ``[24:17]``
     - pins with a mismatch in any beat
   * - ``[16:13]``
     - beats with a mismatch on any pin
   * - ``[12:0]``
     - ``FAIL_COUNT`` after this entry, low 13 bits

The fail log holds 256 entries, written from entry 0 after reset or ``CTRL.fail_clear``. With
``CTRL.fail_wrap`` clear it stops when full. Each entry lost then sets ``fail_full`` and is
counted in ``FAIL_PTR[31:16]``, and its mismatch still counts in ``FAIL_COUNT``. With
``CTRL.fail_wrap`` set it is circular.

A FIFO error is counted once per start, with one marker entry, which leaves ``FAIL_COUNT``
unchanged. The sticky ``STATUS`` bit is set by every read that finds the fill out of range.

Drive
-----

The PRBS source is a 32-bit Galois register with the same feedback. It gives the word of each
cycle driven from it and steps once after that cycle. Writing ``PRBS`` loads it, and a written 0 loads
1. Its reset value is 1.

With ``CTRL.scrub`` set, every cycle in which a bank is not used by a drive read, a table write
or a register read reads that bank's next row, 0 to 511 in turn. After row 511 the bank's
signature of the pass is latched in ``BANK_SIG0`` or ``BANK_SIG1``. The pass signature starts at 0
and takes ``step(sig) ^ (row[63:32] ^ row[31:0])`` for each row in order.

Table load
----------

The stream moves one 64-bit beat in each cycle in which ``tbl_valid`` and ``tbl_ready`` are both
high. A packet starts with a header beat, marked by ``tbl_first``, and ends with the beat that
carries ``tbl_last``. A header with ``tbl_last`` is an empty packet.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:60]``
     - destination: 0 response banks, 1 address map 0, 2 address map 1, others not valid
   * - ``[59:56]``
     - lane mask, for the banks
   * - ``[48]``
     - bank
   * - ``[40:32]``
     - first row

Each data beat writes one row, from the first row upwards, wrapping from 511 to 0. A bank row
takes the whole beat and a map row takes bits 31:0. A beat outside a packet is discarded and
sets ``STATUS.table_error``, except for the beats discarded after a core reset. So is a packet
with a destination that is not valid. A header
inside a packet ends that packet, sets ``STATUS.table_error`` and starts a new one.

A drive read and a table write never share a bank in one cycle. The drive read takes the
bank, and the write waits. Whether a read of a row that is being loaded drives the old or the
new row depends on their order of arrival, and the order is free. ``tbl_ready`` is low during
core reset, during BIST and while a selected lane's write buffer is full.

Register port
-------------

A transfer starts in a cycle in which ``reg_req`` is high and no transfer is open. It ends with
a cycle in which ``reg_ack`` is high, and the next one can start in the following cycle. The
requester holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` until ``reg_ack``, and drops
``reg_req`` in the cycle after ``reg_ack`` unless it starts another transfer. ``reg_rdata`` is
valid with ``reg_ack`` for a read, and 0 for a write. An address that is not listed reads 0 and
ignores writes. Bits that the tables do not list read 0, and so do the clear bits [6:4] of lane
``CTRL``.

A read of an SRAM window waits for a cycle in which no functional access uses that SRAM. Under
continuous traffic it can wait indefinitely. Freeze the request log, or clear ``CTRL.compare``,
before reading a window. Scrub never delays a window read.

Top registers
~~~~~~~~~~~~~

Addresses are word addresses. RW1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x54434801``
     -
   * - ``0x0001``
     - ``CTRL``
     - RW
     - 0
     - [0] request-log freeze
   * - ``0x0002``
     - ``FILL_TARGET``
     - RW
     - 6
     - [4:0] fill target, 3 to ``FIFO_DEPTH-8``. A write restarts the FIFOs. Write it while
       the DUT sends only no-operations. Commands around the restart can be lost or processed
       twice.
   * - ``0x0003``
     - ``LATENCY``
     - RW
     - ``0x0800``
     - [3:0] ``RL_EXTRA``, [12:8] ``WL``
   * - ``0x0004``
     - ``STATUS``
     - RW1C
     - 0
     - [0] FIFO overflow, [1] FIFO underflow, [2] command clock error, [3] queue_overflow,
       [4] table_error, [5] drive_late; [11:8] lane interrupts (RO)
   * - ``0x0005``
     - ``FIFO_COUNT``
     - RO
     - 0
     - [15:0] idle skips, [31:16] holds, each wrapping
   * - ``0x0006``
     - ``ERR_COUNT``
     - RO
     - 0
     - [15:0] FIFO errors, [31:16] command clock errors; each field holds at 0xFFFF
   * - ``0x0007``
     - ``CMD_COUNT``
     - RO
     - 0
     - read and write commands decoded outside BIST
   * - ``0x0008``
     - ``REQLOG_PTR``
     - RO
     - 0
     - [7:0] next entry, [8] wrapped
   * - ``0x0009``
     - ``MBIST``
     - RO
     - 0
     - [0] done, [1] fail, [5:2] fail of lane 0 to 3 (the lane's ``BIST`` register names the
       SRAM), [8:6] fail of map 0, map 1, request log
   * - ``0x000A``
     - ``CMD_DESKEW0``
     - RW
     - 0
     - offset of command pin ``p`` in bits ``[4p+3:4p]``, pins 0 to 7
   * - ``0x000B``
     - ``CMD_DESKEW1``
     - RW
     - 0
     - [3:0] pin 8, [7:4] command clock
   * - ``0x0100`` to ``0x01FF``
     - request log
     - RO
     -
     - entry ``i``
   * - ``0x0200`` to ``0x03FF``
     - address map 0
     - RO
     -
     - row ``i``
   * - ``0x0400`` to ``0x05FF``
     - address map 1
     - RO
     -
     - row ``i``
   * - ``0x4000 + 0x1000*k``
     - lane ``k``
     -
     -
     - lane registers below, at offsets 0x000 to 0xBFF

.. list-table:: Request-log entry
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:30]``
     - op
   * - ``[29:25]``
     - tag
   * - ``[24:16]``
     - addr
   * - ``[15:0]``
     - ``CMD_COUNT`` before this command, low 16 bits

The request log is circular from entry 0 after core reset, and stops while ``CTRL`` bit 0 is set.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x000``
     - ``CTRL``
     - RW
     - 1
     - [0] compare, [1] fail_wrap, [2] scrub, [3] PRBS drive; writing 1 to [4] clears the
       signature, to [5] clears the fail log, its pointer and count, to [6] clears both bank
       signatures
   * - ``0x001``
     - ``DESKEW0``
     - RW
     - 0
     - offset of data pin ``p`` in bits ``[4p+3:4p]``
   * - ``0x002``
     - ``DESKEW1``
     - RW
     - 0
     - [3:0] strobe offset
   * - ``0x003``
     - ``STATUS``
     - RW1C
     - 0
     - [0] FIFO overflow, [1] FIFO underflow, [2] strobe error, [3] expected_missing,
       [4] expected_overrun, [5] window_overflow, [6] fail_full, [7] drive collision
   * - ``0x004``
     - ``SIGNATURE``
     - RO
     - 0
     - capture signature
   * - ``0x005``
     - ``BANK_SIG0``
     - RO
     - 0
     - bank 0 pass signature
   * - ``0x006``
     - ``FAIL_COUNT``
     - RO
     - 0
     - mismatching cycles
   * - ``0x007``
     - ``FAIL_PTR``
     - RO
     - 0
     - [7:0] next entry, [8] wrapped or full, [31:16] lost entries, wrapping
   * - ``0x008``
     - ``ERR_COUNT``
     - RO
     - 0
     - [15:0] FIFO errors, [31:16] strobe errors; each field holds at 0xFFFF
   * - ``0x009``
     - ``PRBS``
     - RW
     - 1
     - PRBS state
   * - ``0x00A``
     - ``BIST``
     - RO
     - 0
     - [0] done, [1] fail, [4:2] fail of bank 0, bank 1, fail log
   * - ``0x00B``
     - ``DRIVE_COUNT``
     - RO
     - 0
     - bursts driven
   * - ``0x00C``
     - ``BANK_SIG1``
     - RO
     - 0
     - bank 1 pass signature
   * - ``0x00D``
     - ``SCRUB_COUNT``
     - RO
     - 0
     - rows read by scrub
   * - ``0x100`` to ``0x1FF``
     - fail log
     - RO
     -
     - entry ``i``
   * - ``0x400`` to ``0x7FF``
     - bank 0
     - RO
     -
     - row ``i/2``, bits 31:0 for even ``i`` and 63:32 for odd
   * - ``0x800`` to ``0xBFF``
     - bank 1
     - RO
     -
     - as bank 0

A lane interrupt (``STATUS[11:8]`` of the top) is the OR of that lane's ``STATUS`` bits.

When two updates of one register meet in a cycle, a new ``STATUS`` event wins over a
write-1-to-clear, a signature clear wins over a signature update, and a ``PRBS`` write wins over
a PRBS step. ``CTRL[6]`` clears ``BANK_SIG0`` and ``BANK_SIG1`` only, and the scrub pass that is
running continues. Each 16-bit field of ``ERR_COUNT``, in the top and in every lane, counts up to
0xFFFF and holds there through further events until the core reset clears it; it never wraps.

Memory BIST
-----------

While ``mbist_en`` is high the design is in ``mbist`` mode. After ``mbist_en`` rises, every SRAM
is idle and the table-load port and the drives are off for at least two cycles, then the
SRAMs switch to their BIST ports, then all 15 run March C- at once (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0; with all-zero and all-one words). Commands decoded in
``mbist`` are ignored: they are not counted, logged or driven, and reads still in the queue
are dropped. ``pe_tx*_oe`` and ``tbl_ready`` are low from 10 cycles after ``mbist_en`` rises.
``mbist_done`` rises when all have finished, about 5,200 cycles after the rise, with
``mbist_fail`` high if any read differed. The result stays until ``mbist_en`` falls. ``MBIST``
reads 0 once ``mbist_en`` has fallen, and a lane's ``BIST`` register keeps its result until
the next BIST or core reset.

``mbist_en`` may fall at any time, and a fall before ``mbist_done`` stops every March. A
stopped run leaves the done bits of the ``BIST`` registers clear. After a fall the SRAMs stay
idle for at least two cycles on each side of the switch back to their functional ports, and
the design is in ``func`` at most 31 cycles after the fall, with ``tbl_ready`` high and
commands processed. Every rise starts a March of its own, so ``mbist_done`` comes no earlier
than a whole March after the rise. A low pulse of ``mbist_en`` shorter than two cycles can go
unseen.

No access reaches an SRAM in the cycle before or after its ``A_BIST_EN`` changes, also when a
core reset cuts a March.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Drive read and table write on one bank in one cycle
     - The drive read goes first, the write waits in the lane's buffer. Old or new row for a
       read of the row being written: order free.
   * - Command read and table write of one map row
     - Old or new word, order free.
   * - Register read of an SRAM against traffic
     - Functional accesses first. The read waits for a free cycle.
   * - Two reads closer than two cycles on a common lane
     - Bursts in command order, the later one late, ``drive_late`` set.
   * - Request queue full
     - The read is dropped, ``queue_overflow`` set.
   * - Lane window queue full (writes closer than two entries)
     - The window is dropped, ``window_overflow`` set.
   * - Expected half missing at its window
     - No compare, ``expected_missing`` set, signature still updated.
   * - Expected half arriving into a full half
     - Overwritten, ``expected_overrun`` set.
   * - Expected half arriving at or after its window
     - Late. The window finds it missing, and the next field for that half sets
       ``expected_overrun``.
   * - Fail log full, stop mode
     - Entry lost and counted, ``fail_full`` set.
   * - Fill above target, idle entry next
     - Skipped in all 46 FIFOs in the same cycle.
   * - Fill below target, idle entry now
     - Held for one cycle in all 46 FIFOs.
   * - FIFO overflow or underflow
     - Error flags and counts, marker in every fail log, compares masked until the
       restart at the fill target.
   * - Error event at an ``ERR_COUNT`` field that holds 0xFFFF
     - The field stays at 0xFFFF; the event's ``STATUS`` flag, marker and masking act as for
       any other event.
   * - Error event in the cycle in which the core reset is asserted
     - The reset wins: the field reads 0 after the release, whether it held 0xFFFF or less.
   * - Error event in the first cycle after the core reset's release
     - Counted from 0. A register read issued in that cycle returns the count when its data is
       taken, which in the top is before the event is counted (0) and in a lane after it (1).
   * - Table beat during core reset or before a header
     - Not accepted during reset. Discarded after it until a header.
