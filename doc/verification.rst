Scatter engine: verification
============================

The engine is checked at its own ports by one self-checking testbench,
``scatter_tb`` in ``tb/scatter_tb.sv``, against a reference model written from
the specification. One unit testbench, ``tb/unit/mbist_top_tb.sv``, checks
what the ports cannot show of the BIST status register's release. The testbench plays the transport layer and the host, and
every run ends with ``BENCH PASS`` or ``BENCH FAIL``. The slice has no bench
of its own: it is tested where it stands in the engine (``dut.u_slice0`` and
its five copies).

Reference model
---------------

``model/scatter_model.py`` takes a list of messages and returns what the host
must see. It decodes headers, applies descriptor writes to its own copy of the
table, walks records and fields, swaps, extends or cuts each value, and
scatters the bytes. It covers the cases that the specification calls out: a
message shorter than 16 bytes or with an unknown opcode is dropped, a record
that runs past the payload ends the message at that field, padding after the
last field of a record is skipped, a destination smaller than the source keeps
the low bytes, and the later field wins where two fields of one message write
one byte.

Messages between two flushes are in flight together, so where two of them
write the same byte the model gives every value that either can leave. For
each byte the model returns three things:

* the set of values it may hold at the end,
* every value that any host write may carry for it (later fields and later
  messages included, since a line can be evicted between them),
* the flush by which its last value must be in host memory.

Host memory starts as a fixed function of the byte address, computed the same
way by the model and the testbench, so no memory image is needed.

Cases
-----

``tests/cases/generate.py`` builds the messages of each run, calls the model
and writes three files a case, each opening with a line that names the
generator:

.. list-table::
   :header-rows: 1

   * - file
     - one line holds
   * - ``NAME.beats.hex``
     - a 64-byte beat, its ``in_last`` and ``in_empty``, a flag for the beats
       of a round, and control bits for
       the testbench (last beat of a flush, start of a segment, wait for an
       idle engine, hold host writes, measure this message, whether it is a
       first-field sample with a loaded or a held layout, a reset inside
       this message, and a host hold from this message or the delay to its
       release)
   * - ``NAME.rules.hex``
     - one value layer of a line: 64 data bytes, the bytes that a write may
       set to them, the bytes that may end with them, the line address, the
       flush that must leave the line final, and a flag for lines that a reset
       may leave unfinished
   * - ``NAME.info.hex``
     - counts of beats, rule lines, flushes, messages and lines, and of the
       measured messages of each kind, then the passes and the step in lines
       of each round

A case can carry other cases after its own messages, each as a segment whose
first beat has the segment flag. The random cases carry the long descriptor
writes and the descriptor drift in this way, and ``flush_all`` carries the
long flushes and the reads of the last line written. Every case pads its
beats from its own random generator, so the beats of both halves are exactly
those that each had as a case of its own, and one model run over all the
messages gives the rules.

A run of data messages can also form a round, which the testbench sends over
and over. At each pass it moves the base address of every header by the
round's step, the lines that one pass writes, so the passes fill one dense
array. The case files hold the first pass only, and a line of a later pass is
checked against the rules of the line a whole number of steps below it. The
generator fails if any other line of the case lies where the later passes
write. The ``packed23`` parts of the line-rate run are rounds of twelve
messages, because written out in full their 6,400 beats each would take about
7 MB of case files. The rates do not depend on the record bytes. In a trial
outside the regression with 1,610 different messages per part in place of the
rounds, the RTL of b32c48f gave the same four figures to the cycle.

Run ``python3 tests/cases/generate.py`` after changing the model or a case.
The cases are committed so that the testbench needs nothing but the simulator.

Testbench
---------

The testbench drives ``clk`` at ``+period_ns`` and ``tck`` at 20 ns, and
starts every run with both resets. It then plays two neighbours. Its inputs
reach the pins 0.1 ns after the clock edge, because a flop on a gated clock
that takes a pin directly would otherwise see the value driven at the same
edge. The design's own assertions are off until ``rst_n`` has been low for
four cycles, since a gate-level run starts every register from a random
value and a slice's port rules do not hold until its reset has arrived.

The transport layer sends the beats of the case, holding each until it is
accepted and driving random data whenever ``in_valid`` is low. After the last
beat of a flush it expects no beat to be taken until the cycle after
``in_flush_done``.

The host keeps a sparse memory of lines. Writes, reads and responses each get
their own back-pressure, read responses come back after a random latency in a
random order among those that are due, and the line returned is the one in
memory when the read was accepted. A case can also hold the host:
``host_wr_ready`` and ``host_rd_ready`` then stay low from the first beat of a
marked message until a delay, counted from the handshake of a later beat that
carries it, has run out. These are checked in every cycle:

* a write carries all 64 byte enables, and every byte it carries is the old
  value or a value that some field gives it,
* only lines that a message touches are read or written, and read tags are
  below 24 and not already outstanding,
* a read and a write of one line are never valid together, and a line is not
  read again, nor written by anything but its merged write, until that merged
  write is accepted,
* a valid request holds its address, data and tag until it is accepted,
* ``in_flush_done`` comes only for an open flush, and then every line whose
  last write belongs to that flush holds a value the model allows,
* ``host_rsp_stray`` stays low until a stray response is taken and is set
  within 8 cycles of one,
* while the logic is in reset, ``in_ready`` and ``host_rsp_ready`` are low and
  no valid or ``in_flush_done`` is raised.

At the end every touched line is compared with the model, bytes that no field
writes must still hold their old value, and the counts of beats, flushes and
stray responses must match. A watchdog fails a run that makes no progress for
6,000 cycles while work is outstanding, or that passes 200,000 cycles.

A run is made of parts: the case's own traffic, then each segment that the
case carries, then, in one BIST run, the ``trst_n`` part. The testbench starts
every carried segment with a 4-cycle ``rst_n`` pulse and with the default
knobs (``in_valid`` and both ready signals always high, read latency 2 to 6
cycles), as it ran on its own. The log names each part as it starts and ends,
prints the first 20 errors of each, and lists the parts at the end as passed,
failed or not finished, with the checks at the end of the run on a line of
their own.

The macro models in ``tb/macros`` can carry a fault for the BIST runs. Each
fault plusarg gives part of an instance path, in which one ``*`` stands for
any run of characters, and every model whose path contains it takes the
fault. The runs write ``u_slice3.*u_tags.u_macro`` rather than
``u_slice3.u_tags.u_macro``, because sign-off's gate-level runs flatten the
slice's netlist and rename its macro instances (``u_u_tags.u_macro``):

* ``+bist_fault``: a 0 written to bit 0 of a word sets bit 0 of the next word
  (a coupling fault),
* ``+bist_stuck0`` and ``+bist_stuck1``: bit 0 of the last word reads as 0 or
  as 1 (a stuck-at fault).

The testbench works out the expected MBIST_STATUS from the same plusargs. The
traffic that follows the BIST run in these cases does not read the last word
of a macro, so it still passes with a stuck cell.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - run
     - what it covers
     - review finding
     - prints
   * - ``test=random,seed=1`` and ``seed=2``
     - 90 random items: data messages with random layouts (swap, sign, cut
       and overlapping fields, padding, short payloads, stride 0, addresses
       that wrap past 2\ :sup:`64`), descriptor rewrites between them, flushes,
       unknown opcodes and short messages. Back-pressure on every channel and
       read latency of 1 to 60 cycles. Then case R1, the wide layouts, the
       full line over a parked one and both layout files (see below).
       After a reset, seed 1 adds ``long_descriptor``: a descriptor write of
       509 words from entry 37 (33 beats), then one of 1,000 words from entry
       200 (63 beats), each followed by a flush and by data on layouts that
       only the write's later words leave, at the wrap of the table and across
       the end of the last pass. Seed 2 adds ``descriptor_drift A`` and ``B``,
       each after a reset: ten back-to-back descriptor writes of 64 words to
       entries 200 to 7 between data messages on layout 100, then one write of
       word count 0 with 636 words of payload (40 beats) between data messages
       on layout 12. Last, after another reset, seed 1 adds ``cut_short`` and
       seed 2 ``queued_short``, messages cut short ahead of others in a slice's
       staging ring (see Messages cut short). After one more reset, seed 1
       adds ``write_behind``, a long descriptor write right behind a message
       that waits for the host (see Descriptor write behind a stalled
       message)
     - R1
     -
   * - ``test=share``
     - first a slice's full write of a line held by the host while its own
       eviction read of that line comes up (see below), then up to six
       messages on different slices writing parts of one line, with
       ``host_wr_ready`` held low for 30 to 80 cycles at a time
     - 1
     -
   * - ``test=flush_all``
     - two slices with all 64 slots partial, then a flush, with a one-cycle
       read latency and responses back to back. After a reset,
       ``flush_beats`` adds flushes of nine beats after the reset and after a
       completed flush, and one of twenty beats with a partial line held.
       After another reset, ``read_after_write`` reads the line that the host
       accepted last (see below). Each flush of these two parts must complete
       within 100 cycles of its last beat, and ``in_ready`` must return within
       8 cycles of ``in_flush_done``
     - 2
     -
   * - ``test=evict``
     - a partial line at each end of every message, so slots keep evicting,
       with a 100-cycle read latency
     - 4
     - ``evict_stall_cycles``
   * - ``test=line_rate``
     - five-beat messages of 256 bytes of records (16 bytes in the last
       beat), two layouts in turn, unwidened fields of 2.67 bytes on average,
       dense line-aligned arrays, ``in_valid`` always high and a host that
       never stalls. No host read may be issued and every line is written
       exactly once. Then, each after a reset, ``packed23 A five-beat``,
       ``packed23 A four-beat``, ``packed23 B five-beat`` and ``packed23 B
       four-beat``: a 64-byte record of 23 unwidened fields packed in order
       (six of 1 byte, nine of 2, six of 4 and two of 8, so 2.78 bytes on
       average), smallest first in A and largest first in B, at stride 64.
       Data messages of four records (five beats) or three (four beats) follow
       back to back, each 256 or 192 bytes above the one before
     - 3, 5
     - ``line_rate_pct``, and a line rate for each ``packed23`` part
   * - ``test=latency``
     - ten messages on an idle engine, each with a first line of eight
       1-byte fields widened to 8 bytes, which fills in two lane cycles.
       Then twelve messages whose field 0 completes a line that the slice
       holds, six with a layout to load and six with the one just used
     -
     - ``first_line_cycles``, ``first_field_cycles``
   * - ``test=workload``
     - the peak workload for power: back-to-back 1-byte fields widened to 8
       bytes, seven to a 64-byte struct, so every line is partial
     -
     - ``workload_start_ns``, ``workload_end_ns``
   * - ``test=reset``
     - resets in mid-traffic, each at its minimum length, one of them while
       slice 0 takes a message, and long host write stalls after the first
       (see below)
     - 6
     -
   * - ``test=tap``
     - IDCODE after ``trst_n`` and across Pause-DR, the captured instruction,
       BYPASS for 1111, for an unused code and loaded across Pause-IR, a reset
       by five high ``tms`` bits, then MBIST_RUN and MBIST_STATUS with all 42
       macros passing. After the run the engine is reset, the table written
       again and traffic checked
     -
     -
   * - ``test=bist_fault`` with ``+trst_release``
     - as ``test=tap`` with ``+bist_fault=u_slice3.*u_tags.u_macro``, whose
       coupling fault only the last March element finds: MBIST_STATUS must
       show exactly that macro failing (bit 32). Then the ``trst_release``
       part, two ``trst_n`` pulses released close to a rising ``tck`` edge
       (see below)
     - 7
     -
   * - ``test=bist_fault`` with stuck cells
     - as ``test=tap`` with ``+bist_stuck0=u_slice1.*u_data_hi.u_macro``,
       ``+bist_stuck1=u_slice2.*u_stage_lo.u_macro`` and
       ``+bist_fault=u_slice4.*u_masks.u_macro``. Each stuck cell is only seen
       with one data background, so a wrapper that writes one value only
       passes it. MBIST_STATUS must show exactly these three macros failing
       (bits 17, 20 and 40)
     - 7
     -

The ``trst_release`` part checks how MBIST_STATUS comes back after
``trst_n``. The part first runs BIST again, since the ``rst_n`` pulse ahead of
the run's traffic cleared the status, and reads MBIST_STATUS (0x10000003f). It
then pulses ``trst_n`` for about one and a half ``tck`` periods with ``tck``
running and ``tms`` high, and releases it 5 ps before a rising edge. A second
pulse is released 5 ps after a rising edge. After each release the TAP stays
in Test-Logic-Reset on the first rising edge, enters Run-Test/Idle on the
second, loads MBIST_STATUS on the third to the eleventh and captures it on the
14th, and the value captured must equal the reading before the pulse. Last,
MBIST_STATUS is read again from Run-Test/Idle and must equal that reading,
with bit 32 set.

Note that the part cannot see the edges at which the status register leaves
reset. The specification (Clocks and resets) has it leave reset on the second
rising ``tck`` edge after ``trst_n`` rises and show the done and fail flags
again, together, from the third. The reset puts IDCODE in the instruction
register, so no scan can capture MBIST_STATUS before the 14th edge, by which
time the status is back either way. Only the status net inside the engine
shows those edges, and sign-off's design check allows no reference into the
design. The part does fail on a status register whose fail flags never come
back after ``trst_n`` (a done register that resets to all ones) and on one
that is released 16 edges after the pin, each tried in a copy of the RTL.

The unit testbench ``mbist_top_tb`` (``tb/unit/mbist_top_tb.sv``) checks those
edges on ``mbist_top`` alone. It runs ``clk`` at 640 ps and ``tck`` at 20 ns
from an unrelated start, resets ``clk`` and holds every ``bist_done`` high,
with macro 5 of slice 0, macro 2 of slice 3 and macro 6 of slice 5 failing, as
after a finished run. ``trst_n`` is released 10 ns after a rising ``tck`` edge
at power-up, and then after three pulses of 37 to 57 ns, released 5 ps before
a rising edge, 5 ps after one and 10 ns after one. The status must read zero 1
ps after ``trst_n`` falls, at every rising edge while it is low and at the
first two edges after the release, and 0x80002000083f from the third edge on,
so the done and fail flags must come back on the same edge. ``make unit`` runs
it in the simulator and fails unless the simulator exits cleanly and prints
``mbist_top_tb: PASS``. It is the first step of ``make ci`` and takes well
under a second. The current module passes, and the module before the mend of
the release fails at the first and second edges after every release, where it
already shows 0x80002000083f.

The two bounds of ``flush_beats`` and ``read_after_write`` are ours, since the
specification gives no latency for a flush. ``in_ready`` may come back a cycle
after the cycle that follows ``in_flush_done``, because the flush can complete
while its own last beats still wait in the ingress register for room in the
FIFOs.

The host write register keeps the address of the last line that it sent after
``host_wr_valid`` falls, and the host merge checks a read against that
register only while it is valid. ``read_after_write`` makes a read meet a
stale address there with nothing else in flight. On six lines in turn, a
message writes line ``L`` (all of it for three lines, bytes 8 to 15 for the
other three, which the flush writes back by a read-merge-write), a flush
follows, then a message writes bytes 16 to 23 and 40 to 47 of ``L`` and
another flush evicts it. That eviction read comes while the register still
holds ``L`` and no write follows, so a check that took the stale address as a
write in flight would hold the read for good. The flushes of the part
complete 38 to 78 cycles after their last beat on the RTL of 01955e3. On a
copy whose check ignores ``host_wr_valid`` the part hangs (see Results). That
copy also holds back every read that meets a valid write at the port, and its
workload run ends at 4,058.9 ns instead of 3,973.1 ns, but no limit bounds
that figure, so only this part fails there.

``line_rate_pct`` is the share of cycles with a beat accepted between the
first beats of messages 16 and 80, and the run fails below 100%.

Each ``packed23`` part prints its own line rate over the steady state of its
round. The window opens at the first beat of the message that starts once 400
beats of the round have been taken, and closes at the first beat of the
message that starts 6,000 beats later. The part fails unless every cycle of
the window takes a beat. These lines are not printed as figures, because
sign-off's record check fails on a figure that is not among the recorded
ones.

``first_line_cycles`` is the worst, over the first ten messages of the
latency run, of the cycles from a message's first beat handshake to
``host_wr_valid`` for its first line, less the fixed depth from a complete
line in the open line to ``host_wr_valid`` (``OPEN_LINE_TO_HOST`` in the
testbench). The first line fills in two lane cycles, so this figure runs to
the first line's completion, a lane cycle or more after the first field
arrives.

``first_field_cycles`` is counted the same way over the twelve messages that
follow, so it needs a line that the first field completes. The run fails if
it is over the specification's limit of 18 cycles. Six one-record
messages on an idle engine go to the six slices in turn, each leaving bytes 0
to 55 of a line of its own in its slice. With no flush in between, six more
go to the same slices in the same order once the engine is quiet, and each
writes bytes 56 to 63 of that slice's line with its field 0, widened from one
byte. The line then completes as the first field reaches the open line. In the
first round the messages name a layout index that no slice has used, so each
layout is loaded. After a flush the round is repeated with the index that the
fills used, which each slice still holds. The testbench counts the samples of
each kind and fails the run unless the counts are those of the case file.

Two runs carry a case that the design review or the line model asked for.
The random runs end with case R1 of the review. A message leaves bytes 8 to
15 of line ``L`` partial in its slice, together with 47 more partial lines
that keep that slice busy through the flush that follows. The next message
rewrites all of ``L`` and goes to another slice, which is idle. Its beats may
only be taken after ``in_flush_done``, so ``L`` must end with the second
message's bytes.

The random runs then write three layouts of 17, 21 and 25 fields and send six
messages of each in turn, four records apiece, so that fields 16 to 31 are
checked in every slice and each layout loads over the entries of another.
With 4n+1 fields the first record's last field goes in lane 0, next to the
following record's first fields. Next, six messages write bytes 0 to 7 of a
line ``L`` and then all of line ``L`` + 64, which takes the same slot. ``L`` is
parked partial in that slot when the second line opens, and the second line's
first 8 bytes are written 24 times over, so its lookup comes back with the
slot held by another line before the line is full.

Last, two layouts of 32 one-byte fields, which differ in every field, take
turns for four rounds of six messages. A message of six records enters its
slice in 13 cycles and keeps the lanes busy for 48, so each slice loads the
second layout into its other layout file while the first message still runs.
The third and fourth rounds find both layouts held, so an entry that a load
wrote into the wrong file shows in the data.

The share run starts with the line model's first counterexample. After reset
slice 0 takes the first data message, which writes all of line ``L``. Five
small messages move the round robin through slices 1 to 5, and once the
engine is idle a sixth writes bytes 8 to 15 of ``L`` on slice 0 again,
followed by a flush. The host holds ``host_wr_ready`` low from the first
message's first beat until 300 cycles after the write of ``L`` appears, with
``host_rd_ready`` high. Slice 0's eviction read of ``L`` must not reach the
port before that write is accepted, must follow it within 16 cycles (so it was
waiting), and must carry a tag of slice 0. It comes 5 cycles after the write.

Each case was checked on a copy of the RTL with the fault that it covers. With
the host merge's check of a read against the write in the host output
register taken out, the share run fails: the read of ``L`` is valid together
with the held write and ``L`` ends with the host's old byte 0. With flush
completion taken from the first slice that reports it rather than all six,
the random runs fail the check at ``in_flush_done``, and without that check
the only line that ends wrong in each run is the R1 line, with the first
message's byte 8 over the second message's.

The reset run works through six segments of traffic, each of which writes
its layouts first:

1. ``rst_n`` alone for 4 cycles while reads are outstanding. One response is
   held through the reset and presented in the first cycle after it. It must
   be dropped and set ``host_rsp_stray``. The next segment's first beat is
   offered in the first cycle after the reset.
2. ``trst_n`` alone for one ``tck`` period in mid-traffic, then IDCODE read at
   once. The traffic of this segment must be unaffected.
3. Both together in mid-traffic, then IDCODE and the next segment at once.
4. Traffic that must complete, then, on an idle engine, ``rst_n``, ``trst_n``
   and both in each of the first four ``clk`` cycles after MBIST_RUN takes
   effect. IEEE 1149.1 updates the instruction on the falling edge of ``tck``
   in Update-IR, and the design does it on the rising edge that leaves it, so
   the four cycles are swept from both edges. After ``rst_n`` MBIST_STATUS
   must read zero. After ``trst_n`` alone a run may or may not have started,
   so all six slices done without a fault and none done are both accepted.
5. After a last ``rst_n`` the table is written again, and slice 0 takes the
   first data message, 24 records long. ``rst_n`` falls again once six of its
   beats have been taken, so the reset lands while its chunks enter the slice.
6. The last segment writes other layouts at the same indices and its traffic
   is checked. A slice that kept a chunk from before the reset would take it
   as the start of a message and miss the first descriptor write.

From the second segment on, ``host_wr_ready`` is held low for 30 to 80 cycles
at a time, so the top's request queues fill up to every slice's credits after
the first reset.

Lines of the segments that a reset cuts short are only held to the write
check, since the reset may lose what the slices held.

Messages cut short
~~~~~~~~~~~~~~~~~~

A data message may end short of its record count. A field whose source bytes
are not all inside the payload is not written, and the message ends there
(specification, Data messages), but the messages after it on the same slice
must still be written in full with their own bytes. Random traffic seldom
puts such a message right ahead of another in one slice's staging ring, so
two later parts of the random runs build that case: ``cut_short`` after
``long_descriptor`` in seed 1 and ``queued_short`` after
``descriptor_drift B`` in seed 2.

Each part runs two rounds. A round holds the host and first sends every slice
a message of 25 records of twelve 1-byte fields widened to 8 bytes at stride
4096. All its records leave partial lines in one slot, so the slice soon
waits on the host and stops inside that message. The round's other messages
follow in groups of six, and the transport waits for 40 quiet cycles ahead of
each group, so that every FIFO is empty and message ``k`` of a group goes to
slice ``k``. The host is released 200 to 600 cycles after the last message,
and each slice then takes its queued messages back to back. Every write is
checked as usual, and the flush that ends the round checks the round's lines
against the model.

In ``cut_short`` each slice takes a cut message and then a message of eight
22-byte records of six widened fields (1, 7, 1, 4, 1 and 8 source bytes). The
cut messages use the same six fields, or four of 2, 8, 1 and 4 bytes, in
longer records, and their payload ends after a record's last field or inside
one. In nine of them the whole fields ahead of the cut fill groups of four
(``LANES``), and the next record would start two or more staging entries
after the payload's last entry. The other three differ from those in one
point each.

.. list-table::
   :header-rows: 1

   * - round, slice
     - record
     - count
     - payload
     - whole fields
     - entries to the next record
     - 15525ff
   * - 0, 0
     - 40 bytes
     - 7
     - 222
     - 36
     - 2
     - fails
   * - 0, 1
     - 40 bytes
     - 3
     - 62
     - 12
     - 2
     - fails
   * - 0, 2
     - 64 bytes
     - 7
     - 350
     - 36
     - 3
     - fails
   * - 0, 3
     - 100 bytes
     - 3
     - 130
     - 12
     - 4
     - fails
   * - 0, 4
     - 48 bytes, four fields
     - 4
     - 120
     - 12
     - 2
     - fails
   * - 0, 5
     - 40 bytes
     - 7
     - 225
     - 36
     - 1
     - passes
   * - 1, 0
     - 40 bytes
     - 7
     - 224
     - 36
     - 2
     - fails
   * - 1, 1
     - 64 bytes
     - 3
     - 100
     - 12
     - 2
     - fails
   * - 1, 2
     - 100 bytes
     - 7
     - 530
     - 36
     - 4
     - fails
   * - 1, 3
     - 48 bytes, four fields
     - 6
     - 215
     - 20
     - 2
     - fails
   * - 1, 4
     - 64 bytes
     - 4
     - 150
     - 18
     - 3
     - passes
   * - 1, 5
     - 40 bytes
     - 7
     - 221
     - 35, the next one cut
     - 0
     - passes

In ``queued_short`` each slice takes three short messages and then a message
of five 32-byte records of 12 packed, unwidened fields (4, 2, 1, 1, 4, 2, 2,
8, 4, 2, 1 and 1 bytes) at stride 32. A short message holds at most one
staging entry of payload and a record count past it. It is a header alone
(count 1 or 65535 on the packed layout, 3 on a layout of eight 4-byte fields,
1 on the stalled layout), 1 to 3 bytes, or the first 16 bytes of a packed
record, which write its first seven fields. The stalled message carries 0 to
48 bytes after its last record, and these set how many entries lie between
its last record and the packed message's payload.

.. list-table::
   :header-rows: 1

   * - round, slice
     - short messages, in order
     - entries between
     - 15525ff
   * - 0, 0
     - header, header (65535), header (count 3)
     - 0
     - fails
   * - 0, 1
     - header, header (stalled layout), header
     - 1
     - fails
   * - 0, 2
     - header (65535), header (count 3), header
     - 2
     - fails
   * - 0, 3
     - 16 bytes, header, header (65535)
     - 1
     - fails
   * - 0, 4
     - 2 bytes, header (count 3), header
     - 2
     - fails
   * - 0, 5
     - 16 bytes, 1 byte, 3 bytes
     - 3
     - passes
   * - 1, 0
     - 3 bytes, header (65535), header
     - 1
     - fails
   * - 1, 1
     - header (count 3), header, header (65535)
     - 2
     - fails
   * - 1, 2
     - header, header, header
     - 3
     - passes
   * - 1, 3
     - 16 bytes, header (count 3), header
     - 2
     - fails
   * - 1, 4
     - header (65535), header (count 3), header
     - 0
     - fails
   * - 1, 5
     - header, header, 2 bytes
     - 1
     - passes

The first round is released after 200 cycles in both parts, the second after
500 in ``cut_short`` and 600 in ``queued_short``. On the RTL of 15525ff every
failing variant writes the line of the second message's struct 0 with bytes
that no field gives them, and three of them (round 0, slices 2 and 3, and
round 1, slice 2) also one or two lines after it. For round 0, slice
0 of ``cut_short`` the log reads ``write of line 000000000390200 byte 0 is
7b, which no field gives it``, and the flush that ends the round finds
``line 000000000390200 byte 0 ends as 7b, not as the model gives``. The
variants that pass there are kept, because each differs from a failing one
in one point.

In trials outside the regression, the two parts run alone with 20 host seeds
gave the same nine variants of each failing in every seed on the RTL of
15525ff, and none on that of f838688. In those trials and the ones that led
to them, a ``queued_short`` variant failed only with two headers alone right
ahead of the packed message and at most two entries between, and a
``cut_short`` variant only where both conditions of its table held, though
not at every such cut (four-field records cut after six records passed). The
cuts depend on ``LANES`` through the groups of four fields, so they need new
lengths if the lane count changes.

Descriptor write behind a stalled message
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor write takes effect between the data messages around it
(specification, Descriptor writes), and its payload may run on far past its
counted words. The ``write_behind`` part, the last part of seed 1, puts such a
write right behind a data message whose last fields still wait for the host,
so that the two fill nearly all of a slice's staging ring.

Each of its two rounds first writes layout 32: four 1-byte fields widened to
8 bytes in a 4-byte record at stride 4096, so every record's line takes the
slot of the record before it and evicts that line. The host is held from the
first data message on, and each slice takes one message on this layout, of 10
to 16 records, whose payload runs on for 800 to 880 bytes after its last
record. A descriptor write to all six slices follows at once. It rewrites
layout 32 with eight fields in the first round and six in the second, and its
payload holds 304 or 300 words, of which only the first 9 or 7 are counted.
With the host held, a slice takes 14 of the message's four-field groups past
its issue register, so with 15 or 16 records the last group stalls there
once the write has arrived behind it. In nine of the twelve variants the
write ends 128 to 131 staging entries after the entry that this group reads,
which is half of the ring pointers' 256 values or up to three entries more.
The other three differ from those in one point each.

.. list-table::
   :header-rows: 1

   * - round, slice
     - records
     - payload bytes
     - entries of message and write
     - entries from the last group to the write's end
   * - 0, 0
     - 15
     - 896
     - 132
     - 129
   * - 0, 1
     - 16
     - 875
     - 131
     - 128
   * - 0, 2
     - 15
     - 919
     - 134
     - 131
   * - 0, 3
     - 16
     - 912
     - 133
     - 130
   * - 0, 4
     - 15
     - 864
     - 130
     - 127
   * - 0, 5
     - 16
     - 914
     - 134
     - 131
   * - 1, 0
     - 16
     - 909
     - 132
     - 129
   * - 1, 1
     - 15
     - 896
     - 131
     - 128
   * - 1, 2
     - 16
     - 944
     - 134
     - 131
   * - 1, 3
     - 15
     - 917
     - 133
     - 130
   * - 1, 4
     - 14
     - 912
     - 132
     - 129
   * - 1, 5
     - 10
     - 880
     - 130
     - 128

The host is released 200 cycles (first round) or 400 cycles (second) after the
write's last beat. For the next 200 cycles it takes writes in 30% of cycles
and reads in 50%, with each response 1 to 8 cycles after its read, and from
then on both in every cycle. Only then, after 40 quiet cycles, does every
slice take a data message of four records on the new layout, and a flush
ends the round. Every write is checked as usual, and the flush checks the
round's lines against the model, which gives the stalled messages the old
layout and the later ones the new. The flush must also be done within 2,000
cycles of the release, about five times the 300 to 420 cycles that a round
takes from there, so a slice that stops taking beats fails the run with ``no
flush done 2000 cycles after the host's release`` long before the idle
watchdog. The part adds about 2,150 cycles to the run of seed 1. Its record
counts rest on the depth of the slice's pipeline and on ``LANES``, so they
need new values if either changes.

Results
-------

The runs are made in Verilator with the whole engine and the macro models.
On the RTL of 6d40893, unchanged since, all twelve runs and every part pass
with the figures below (sign-off's bench check in a local ``make ci`` of
91c7710). Each of the later parts fails on the RTL before the change that it
tests, or on a copy of the RTL with the fault that it was written for, and
passes on the RTL without it:

.. list-table::
   :header-rows: 1

   * - part
     - RTL on which it fails
     - failure there
   * - ``read_after_write``
     - 01955e3 with one fault put in: the check of a read against the host
       write register's address joined to ``host_wr_valid`` by OR, not AND
     - the eviction read at the eighth flush is never issued: no progress for
       6,000 cycles at beat 88 of 110
   * - ``write_behind``
     - e6bc0c3 (fixed by 6d40893)
     - no flush done 2,000 cycles after the host's release
   * - ``cut_short``, ``queued_short``
     - 15525ff (fixed by f838688)
     - nine variants of each write bytes that no field gives
   * - ``packed23 B`` five- and four-beat
     - b32c48f (fixed by 977d9a3)
     - 94.44% and 96.40% of line rate
   * - ``long_descriptor``, ``flush_beats``
     - 784099a (fixed by b32c48f)
     - the ingress stops, and the watchdog fails the run
   * - ``descriptor_drift A`` and ``B``
     - 784099a (fixed by b32c48f)
     - bytes that no field gives, and a flush left open

The ``trst_release`` part passes on 784099a too, because the two RTLs differ
only in the edges that the part cannot reach; the unit testbench above fails
on the old module at exactly those edges. A read of
``dut.u_mbist_top.mbist_status`` after each edge would show them, but
sign-off's design check fails that read under ``bench/inside``.

In the slice's signed-off run (39223fb) the twelve runs then in the bench
passed on the slice's synthesized and final netlists from three random
starts and from all ones, covered 99.5% of the lines and 98.9% of the
branches, and caught 26 of 30 mutants and 15 of 20 in control logic; the
nine survivors are listed in ``runs/slice_signoff.rst``. That run's figures
are ``first_field_cycles`` 24, ``line_rate_pct`` 100, ``evict_stall_cycles``
7 and ``workload_end_ns`` 3,973.1.
Over the eleven runs before the wide layouts and the parked line were added,
sign-off's coverage check counted 99.5% of the RTL's lines (1,979 of 1,989)
and 98.8% of its branches (819 of 829).

The table gives sign-off's bench check at a6a9e3e. Times are for one thread,
without the build, and add up to 32.3 s against the 40 s allowed. They were
measured while a layout run and a whole sign-off run kept the machine's load
average between 9 and 14. The BIST run with the ``trst_release`` part takes
about 2.2 s more than the other BIST run, mostly for its second BIST run.
The random rows are those from before ``cut_short`` and ``queued_short``.
With its three later parts the run of seed 1 now takes 14,812 cycles and
1.78 s (the slice's bench check on 27ba798).

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
     - figure
   * - ``test=random,seed=1``
     - 10,571
     - 1.61
     -
   * - ``test=random,seed=2``
     - 8,195
     - 1.10
     -
   * - ``test=share``
     - 3,692
     - 0.41
     -
   * - ``test=flush_all``
     - 1,503
     - 0.30
     -
   * - ``test=evict``
     - 1,339
     - 0.21
     - ``evict_stall_cycles`` 7
   * - ``test=line_rate``
     - 26,728
     - 4.03
     - ``line_rate_pct`` 100.0, and 100.00% in each ``packed23`` part
   * - ``test=latency``
     - 2,475
     - 0.39
     - ``first_line_cycles`` 24, ``first_field_cycles`` 17
   * - ``test=workload``
     - 6,280
     - 0.95
     - ``workload_start_ns`` 26.2, ``workload_end_ns`` 3,973.1
   * - ``test=reset``
     - 117,844
     - 14.15
     -
   * - ``test=tap``
     - 20,303
     - 2.36
     -
   * - ``test=bist_fault`` (coupling, ``trst_release``)
     - 37,940
     - 4.52
     -
   * - ``test=bist_fault`` (stuck cells)
     - 20,303
     - 2.28
     -

The two parts take 2,085 and 2,050 cycles, so the random runs now take 12,656
and 10,245, and no other run changed by a cycle. Timed run by run against the
bench of 15525ff on a machine shared with a layout run, they added about
0.6 s and 0.3 s. In the same hour sign-off's bench check counted 43 s for all
runs at 15525ff. With the two parts it counted 42, 52 and 48 s in three
checks and stayed under 40 s in a fourth, so on a shared machine the total
moves more with the load than with these parts.

The first field reaches the open line 17 cycles after the first beat's
handshake with a loaded layout and 15 with a held one, as the specification's
table gives, against its limit of 18. At the ports that line reaches
``host_wr_valid`` 28 and 26 cycles after the handshake, of which 11 are the
depth from the open line. A first line of eight fields completes 24 cycles
after the handshake with a loaded layout, because the descriptor table returns
one field entry a cycle, and reaches ``host_wr_valid`` after 35.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. At 5f09245 it catches 28 of
the 30 (one more is proved equivalent) and all 20 in control logic. The same
draw caught 27 and 17 before the first-field limit, the layout-file rounds,
the reset in mid-message and the long write stalls were added. Each of the
four that these catch was also seen to fail its run on the mutant build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - what it changes, and the run that catches it
   * - 96, ``write_combine`` ``s0_same_line`` stuck at 0 (slice 4)
     - The second half of a line is taken as a new line, and the open line
       reloads its first half from the slot. The first field then takes 21
       cycles instead of 17 (``first_line_cycles`` 29 instead of 24), and the
       latency run fails against the limit of 18.
   * - 95, ``descriptor_table`` ``load_file`` stuck at 0 in the clock-gate
       enable of entry 12 of file 0 (slice 1)
     - A load of field 12 into file 1 also writes it into file 0. When the
       first layout is used again from file 0, its field 12 goes where the
       second layout puts it, and the random runs fail the write check.
   * - 12, ``dispatch_slice_fifo`` reset value of ``out_valid`` inverted
       (slice 0)
     - The register that drives slice 0's port stays valid through reset, so
       the slice takes the chunk that it held as the start of a message. In the
       reset run that chunk lies inside the cut message, slice 0 swallows the
       rewrite of layout 10, and the last segment fails the write check.
   * - 102, ``reset_sync`` test-mode select stuck at 1 (slice 3)
     - Slice 3 is reset straight from the pin, four cycles ahead of the top,
       and takes a credit that the top returned just before its own reset, so
       it comes out of reset with five. Under the long write stalls its fifth
       beat overruns the top's queue of four, and a line is written with half
       of another.

The catch of 102 depends on a credit reaching slice 3 in the first cycle
after it leaves reset, before the top's own reset clears the relay stage. That
is so at the reset run's first reset. With the same change made in a copy of the RTL,
six of eight other bench seeds that we tried also caught it.

The two survivors change nothing at the ports, so we added no test for them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no run can catch it
   * - 3, ``field_extractor`` clock-gate enable of ``field_dest_base`` without
       lane 2 (slice 5)
     - Lane 2 is picked alone hundreds of times a run, but only after lanes 0
       and 1 of its own group, which load the same struct base, so the register
       already holds what it skips. A check in a copy of the RTL found no such
       pick with a different base in any run.
   * - 14, ``sram_sp_256x32`` ``read_issued`` also set after a write (slice 2)
     - The table's output register then also loads in the cycle after a write.
       The loader and the BIST compare use it only two cycles after a read,
       when it holds that read's data either way.
