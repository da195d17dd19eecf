Scatter engine: verification
============================

The engine is checked at its own ports by one self-checking testbench,
``scatter_tb`` in ``tb/scatter_tb.sv``, against a reference model written from
the specification. The testbench plays the transport layer and the host, and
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
     - a 64-byte beat, its ``in_last`` and ``in_empty``, and control bits for
       the testbench (last beat of a flush, start of a segment, wait for an
       idle engine, measure this message, and whether it is a first-field
       sample with a loaded or a held layout)
   * - ``NAME.rules.hex``
     - one value layer of a line: 64 data bytes, the bytes that a write may
       set to them, the bytes that may end with them, the line address, the
       flush that must leave the line final, and a flag for lines that a reset
       may leave unfinished
   * - ``NAME.info.hex``
     - counts of beats, rule lines, flushes, messages and lines, and of the
       measured messages of each kind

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
memory when the read was accepted. These are checked in every cycle:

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
       read latency of 1 to 60 cycles. Then case R1, the wide layouts and the
       full line over a parked one (see below)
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
       read latency and responses back to back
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
       exactly once
     - 3, 5
     - ``line_rate_pct``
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
     - resets in mid-traffic, each at its minimum length (see below)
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
   * - ``test=bist_fault``
     - as ``test=tap`` with ``+bist_fault=u_slice3.*u_tags.u_macro``, whose
       coupling fault only the last March element finds: MBIST_STATUS must
       show exactly that macro failing (bit 32)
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

``line_rate_pct`` is the share of cycles with a beat accepted between the
first beats of messages 16 and 80, and the run fails below 100%.
``first_line_cycles`` is the worst, over the first ten messages of the
latency run, of the cycles from a message's first beat handshake to
``host_wr_valid`` for its first line, less the fixed depth from a complete
line in the open line to ``host_wr_valid`` (``OPEN_LINE_TO_HOST`` in the
testbench). The first line fills in two lane cycles, so this figure runs to
the first line's completion, a lane cycle or more after the first field
arrives.

``first_field_cycles`` is counted the same way over the twelve messages that
follow, so it needs a line that the first field completes. Six one-record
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
following record's first fields. Last, six messages write bytes 0 to 7 of a
line ``L`` and then all of line ``L`` + 64, which takes the same slot. ``L`` is
parked partial in that slot when the second line opens, and the second line's
first 8 bytes are written 24 times over, so its lookup comes back with the
slot held by another line before the line is full.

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

The reset run works through five segments of traffic, each of which writes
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
5. After a last ``rst_n`` the table is written again and the traffic checked.

Lines of the segments that a reset cuts short are only held to the write
check, since the reset may lose what the slices held.

Results
-------

All runs pass on the current RTL, in Verilator with the whole engine and the
macro models. In the slice's signed-off run (39223fb) the twelve runs also
passed on the slice's synthesized and final netlists from three random
starts and from all ones, covered 99.5% of the lines and 98.9% of the
branches, and caught 26 of 30 mutants and 15 of 20 in control logic; the
nine survivors are listed in ``runs/slice_signoff.rst``. That run's figures
are ``first_field_cycles`` 24, ``line_rate_pct`` 100, ``evict_stall_cycles``
7 and ``workload_end_ns`` 3,973.1. The tables below come from earlier runs,
as each one says. The table gives sign-off's bench runs and, last, the stuck-cell
run from the same build. Times are for one thread, without the build, and add
up to 29.0 s against the 40 s allowed, measured with the machine shared. Over
the eleven runs before the wide layouts and the parked line were added,
sign-off's coverage check counted 99.5% of the RTL's lines (1,979 of 1,989)
and 98.8% of its branches (819 of 829).

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
     - figure
   * - ``test=random,seed=1``
     - 6,230
     - 1.02
     -
   * - ``test=random,seed=2``
     - 5,610
     - 0.69
     -
   * - ``test=share``
     - 2,167
     - 0.35
     -
   * - ``test=flush_all``
     - 1,309
     - 0.21
     -
   * - ``test=evict``
     - 1,339
     - 0.23
     - ``evict_stall_cycles`` 6
   * - ``test=line_rate``
     - 653
     - 0.13
     - ``line_rate_pct`` 100.0
   * - ``test=latency``
     - 1,434
     - 0.28
     - ``first_field_cycles`` 25
   * - ``test=workload``
     - 6,245
     - 1.03
     - ``workload_start_ns`` 25.6, ``workload_end_ns`` 3,950.7
   * - ``test=reset``
     - 117,537
     - 17.01
     -
   * - ``test=tap``
     - 20,292
     - 2.29
     -
   * - ``test=bist_fault`` (coupling)
     - 20,292
     - 3.05
     -
   * - ``test=bist_fault`` (stuck cells)
     - 20,292
     - 2.68
     -

In that earlier run the first field took 25 cycles against the
specification's 18; since b7dc382 it takes 24. At the ports a message's first
line reaches ``host_wr_valid`` at most 35 cycles after its first beat, of
which 11 are the depth from the open line that the specification states. The
figure counts to the first line's completion, which for a layout that must
be loaded comes seven cycles after the first field reaches the open line
(17 cycles after the handshake in a probe trace of the RTL, 15 for a held
layout), because a line needs eight field entries and the descriptor table
returns one a cycle.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. With the eleven runs that the design description lists, 22 of the 30 are
caught (26 are needed) and 18 of the 20 (14 are needed). The stuck-cell run is
not in that list yet. Run on its own against the same mutant build, it catches
four of the survivors, which brings the draw over all modules to 26 of 30.

.. list-table::
   :header-rows: 1

   * - draw
     - earlier cases
     - eleven runs
     - with the stuck-cell run
   * - all modules
     - 22 of 30
     - 22 of 30
     - 26 of 30
   * - control logic
     - 17 of 20
     - 18 of 20
     - 18 of 20

The draw moved a little between the two mutant runs, so the numbers below are
those of the second. The stuck-cell run catches a wrapper's BIST value stuck
at 0 in ``u_slice1.u_data_hi`` (5) and at 1 in ``u_slice2.u_stage_lo`` (13), a
wrapper's mismatch check stuck off in ``u_slice4.u_masks`` (20), and the TAP
side clearing slice 1's fail flags once its done flag has crossed (24). The
parked-line case in the random runs catches a full line that never leaves
after its lookup finds another line in its slot (94), which hangs the run.

These are left:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run catches it
   * - 3, ``field_extractor`` clock-gate enable of ``dest_base``
     - the enable is only lost when lane 2 holds the sole valid pick, and we
       have not worked out whether any input leads there
   * - 12, ``dispatch_slice_fifo`` reset value of ``out_valid``
     - not analysed yet
   * - 15, ``sram_sp_256x32`` ``read_issued``
     - the output register also loads after a write, and the macro model
       holds its output through writes, so the register keeps its value
   * - 28, ``field_sequencer`` bit 4 of the field index in ``fields_loaded``
     - the bit is only cut for lane 0, and the other lanes of a group hold
       later fields unless the group wraps into the next record. Then the
       group before it needed every field up to the one in lane 0, and the
       table streams one field a cycle with the arriving field bypassed, so
       that field is there in the next cycle either way
   * - 95, ``descriptor_table`` clock-gate enable of entry 12 of file 0
     - not analysed yet
   * - 96, ``write_combine`` ``s0_same_line``
     - the second half of a line is taken as a new line, and the open line
       reloads its first half from the slot. The data, the reads and the
       writes stay the same, and the line-rate run still takes a beat every
       cycle. Only ``first_field_cycles`` in the latency run changes (25 to 29
       cycles), and the bench holds no bound on it
