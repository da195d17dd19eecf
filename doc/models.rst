Protocol models
===============

Two small Murphi models check the engine's ordering contract and the slice's
write-combining pipeline. ``model/murphi/line_protocol.m`` holds two slices
that share one host line through the top's lock table and the host.
``model/murphi/write_combine.m`` follows one slice's write-combining buffer
cycle by cycle. Both are kept at the smallest size at which requests collide,
and both run in a few minutes.

``make model`` builds each model with rumur, compiles the verifier with
``-O2 -mcx16``, runs it on two threads and reads its output. A model passes
only if the verifier finds no error, reaches every case listed at the end of
the model and completes its liveness pass. Three variants of the line model
each switch off one part of the contract, a fourth splits its lock table
between two engines, and one variant of the pipeline model reproduces a fault
that the RTL had. Each must fail on the property that it breaks. The variants
run on one thread, so that their counterexamples are the shortest. Work files go to ``build/model/``, and ``make model`` is not
part of CI.

Fields that hold nothing (a free merge buffer, an empty queue entry, an empty
slot) are undefined rather than cleared, so that states which differ only in
dead data count as one. Reading such a field is an error in the verifier,
which also catches logic that uses a stale value.

Partial-line protocol
---------------------

The model holds one line of two bytes, two slices and the top between them
and the host. Slice ``s`` owns byte ``s``. Each slice makes three writes, and
for each it chooses either a full-line write (it writes both bytes, as a slice
does that fills the line) or a partial line of its own byte, which takes a
merge buffer and sends an eviction read. A slice has two merge buffers, so
read tags are ``slice * 2 + buffer``.

The top keeps each slice's ordered and merge streams in queues of two lines,
the lock table (one entry for each tag), the host write output stage and the
host read output stage. One rule is one clock cycle of the top, and the
slices act between cycles, so their requests reach the top with every
possible timing. In each cycle the host
chooses each ready signal freely and may answer any read it has accepted, and
both arbiters grant whenever they have a candidate and a free output stage.
The host applies requests in the order of the cycle in which it accepts them,
and a read returns the line as it was then. A reset of the engine and the host
can come while a read is outstanding. The host may then hold one response at
its output and present it in the first cycle after the reset.

A request that its receiver does not expect is an error: a response for a
buffer that is not waiting, a merged write without a lock entry, or a second
read with a tag that the host still holds.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - kind
   * - a merged write changes no byte outside its own mask (lost update)
     - assertion when the host accepts it
   * - once everything has drained, every byte holds the last value that some
       slice wrote to it since reset, or its value at reset if none did
     - invariant
   * - a lock table never holds the line twice
     - invariant
   * - the output stages never hold a read and a write of the line together
     - invariant
   * - every request is eventually accepted (a drained state can be reached
       from every state)
     - liveness

The last byte check is how order is checked. Writes of one slice carry
increasing values, so a slice's earlier write that lands after its later one
leaves the wrong value. Where both slices wrote a byte, either one's last
value is accepted, as the contract allows for messages in flight together.

What it leaves out
~~~~~~~~~~~~~~~~~~

* One line only, so the lock admits a single read at a time, and responses
  out of order between lines are never exercised. A second line would add an
  address to every request and table entry, and we kept the model small.
* A line crosses as one request, not as two half-line beats, and the two
  slices of a column are not merged first.
* The slice is reduced to its requests. The write-combining pipeline is the
  second model.
* At most one reset, and only while a read is outstanding.
* Flushes and ``in_flush_done`` are not modelled.
* Liveness is checked as reachability, with the host's ready signals and the
  arbiters free, so it rules out deadlock but not starvation by an unfair
  arbiter.
* The two-engine variant below keeps one pair of output stages for both
  engines.

Decisions
~~~~~~~~~

* The read guard of rule 3 blocks a read while a write of the line is in the
  host write output stage, even in the cycle in which the host accepts it. The
  guard then does not depend on ``host_wr_ready``, which arrives late in the
  cycle.
* The guard covers writes of both streams, and with one line it covers every
  write.
* Where the host accepts a read and a write of one line in the same cycle the
  contract gives no order, so the model lets the host take either first. With
  the rules in place this never happens (see below).
* The response held through reset is always presented in the first cycle
  after it. A host that held it longer is outside the contract, which resets
  the host with the engine.

Two engines on one line
~~~~~~~~~~~~~~~~~~~~~~~

The adapter carries two engines, one per port, and each has its own lock
table. The switch ``LOCK_TABLES`` set to 2 gives each slice a table of its
own, as if the two slices sat in different engines that write parts of one
host line. A slice's requests then wait only on the locks of its own table.
The two engines still share the model's output stages and the read guards of
rule 3, which two real host ports would not have, so the variant is kinder
than the adapter. The check that the output stages never hold a read and a
write of the line is dropped, since with two engines they stand for two ports.

The variant (``line_two_engines``) fails on the lost update in 8,367 states.
Slice 0 evicts a partial line of its byte, and its read is granted, locking
the line in table 0 only. Slice 1 writes the whole line, and its write is
granted at once because table 1 is empty. The host accepts the read first,
then slice 1's full write, and slice 0's merged write then puts the old value
back into byte 1. This is case R2 of the design review with a full write in
place of the second read. No lock table inside one engine can prevent it. The
interface document therefore states that a line belongs to one engine until
that engine's flush of it has completed. Host buffers must be allocated, or
messages steered, so that two engines never hold parts of one line at once.

Write-combining pipeline
------------------------

The model follows ``write_combine``, ``wc_merge_buffers`` and the ordered
line register of ``host_request`` as they stand since the slot accesses were
registered (commit "Drive the slot macros from registered accesses and a copy
of the parked line"). Three lines share two slots (lines 0 and 2 use slot 0)
and each line has two bytes, one in each half, so every half-line writes one
byte. The packer offers five half-lines to any lines in any order, each with
its own value, and holds each one until it is taken. The sequencer may raise
one flush between them and raises one after the last.

Every slot access is decided in one cycle and registered, and the macros
carry it out in the next, since they stand at the far ends of the slice's
side edges. Read data is then back in the wrapper's register two cycles
later, so a lookup uses it three cycles after its decision. As an example,
a half-line of a new line that is promoted into the open line in cycle ``t``
decides its slot read in ``t``, the macro reads in ``t+1``, the macro's
output register holds the copy in ``t+2``, the wrapper's in ``t+3``, and the
lookup is ready in ``t+3``.

.. list-table:: Stages and tables in the model
   :header-rows: 1

   * - part
     - as in the RTL
   * - skid and input stage
     - ``hl_ready`` from flops, the same-line and slot-valid flags registered
       as the half-line enters the input stage
   * - open line
     - merges a half-line of its own line in one cycle, and is replaced at
       once by a half-line of a new line when it is empty, leaving full or
       parking
   * - lookup
     - the new open line's slot read is decided as it enters, or a cycle
       later if the old line parks in that cycle, and the data is used three
       cycles after the decision (states free, issue, sent, wait, ready,
       other)
   * - slot access
     - read or park decided at a port address from flops and registered,
       carried out by the macros in the next cycle. A parked line's address,
       mask and data are copied into a register as it parks, and its slot
       valid bit is set in the same cycle, one cycle before the macros hold
       the line. No park and read are decided in one cycle
   * - slots
     - valid bits in flops. Contents that no valid bit and no pending read
       covers are undefined
   * - leaving
     - a full line leaves once its lookup is back and drops its older copy on
       a hit. A partial line leaves only when a new line or a flush asks, from
       a settled lookup: it reloads its older copy on a hit, parks in a free
       slot, or sends the other line in its slot to a merge buffer with an
       eviction read and parks in the same cycle
   * - ordered register
     - one line, taken only when empty. A line that the host has taken holds
       it to the end of the next cycle, as its last beat leaves
   * - merge buffers
     - two, each filled by two response beats, leaving on the merge stream in
       two beats
   * - flush
     - taken once for each rise of ``wc_flush``, parks the open line, then
       reads and evicts the lowest valid slot until none is left (states
       idle, sent, wait, ready)
   * - sweep search
     - the lowest valid slot and whether any is valid, registered a cycle
       behind the valid bits. No sweep read starts in the cycle after a park
       or a lookup hit, and the swept slot's valid bit clears when its read
       is decided

The host takes the ordered register's line when the line is not locked. The
host locks a line from its eviction read until the merged write, as the line
model showed it may, and answers any read in two beats, low half first,
whenever it likes. The merge stream's ready is free in every cycle.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - kind
   * - every byte reaches the host only as a later write of itself, and a
       merged write changes no byte outside its mask
     - assertion when the host takes a write
   * - no written value is held in two places at once (skid, input stage,
       open line, parked copy, slots, merge buffers, ordered register)
     - invariant
   * - once everything has drained after the last flush, host memory holds
       the last value written to every byte
     - invariant
   * - the flags registered with the input stage agree with the open line and
       the slot valid bits that they stand for
     - invariant
   * - the RTL's port rules: no slot read and park decided in one cycle, one
       push to the ordered stream a cycle, a lookup returns only on a valid
       slot
     - assertion in every cycle
   * - every write reaches the host
     - liveness

A slot whose park is still to be carried out counts by its parked copy, not
by its old contents. Slot read data in the macro and the wrapper is undefined
in the model whenever no lookup or sweep waits for it, as are the sweep
search registers outside a flush, so logic that used a stale read or a stale
search would stop the verifier.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Byte masks within a half-line. A half-line writes its whole half, so a line
  is partial only when a half is missing.
* Credits, the shared 256-bit request path and the response input register of
  ``host_request``. The ordered register and a free merge ready stand in for
  them, and the host may take the register's line at any time.
* Other slices. Their effect on the host is the line model's.
* BIST and reset.

Five half-lines is the smallest count at which an eviction finds both merge
buffers busy. With four, that case is not reached.

Decisions
~~~~~~~~~

* A full line that leaves in the cycle in which its lookup hits does not
  reload its older copy. The RTL reloaded it, so that the line stayed open and
  full and was sent a second time. This was fixed in the RTL (commit "Keep a
  full line from reloading its own slot copy as it leaves"), which also
  asserts that a line leaving full is not open in the next cycle. The switch
  ``FULL_RELOAD`` reproduces the old behaviour and is kept as an expected
  failure.
* Where the input stage is loaded while the open line is empty, the RTL
  compares with a stale open line address. The model takes the flag as false,
  since the RTL masks it with ``open_valid``.

Differences between the plan and the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan names three stalls and one bypass: the open line merges back-to-back
half-lines in one cycle, evictions stall only while every merge buffer is
busy, a slot is free as soon as its line moves to a merge buffer, and
responses never wait. The RTL keeps all four. Its lookup runs behind the open
line rather than ahead of it, and its slot accesses are registered, which adds
these stalls:

* A partial line leaves only from a settled lookup. A new line that follows a
  partial line whose slot is in use waits in the input stage until that
  lookup has returned, three cycles, or four if the partial line was promoted
  in the same cycle as a park.
* A full line whose slot was in use leaves only once its lookup is back.
* An eviction, and a full line, also wait for the ordered register to empty,
  so a slice pushes at most one line every three cycles.
* A flush sweep waits a cycle after every park or lookup hit, and a swept
  slot is evicted three cycles after its read is decided at the earliest, one
  cycle later than before the accesses were registered.

In exchange a full line never evicts the partial line in its slot. None of
these stalls breaks a property.

Results
-------

Times are those the verifier prints, on two threads for the models and one
for the variants, with the machine shared.

.. list-table::
   :header-rows: 1

   * - run
     - switch
     - result
     - states
     - rules fired
     - seconds
   * - ``line_protocol``
     -
     - pass
     - 154,228
     - 949,180
     - 99
   * - ``line_no_stage_guard``
     - ``GUARD_STAGE`` off
     - fails, lost update (expected)
     - 14,114
     - 60,435
     - 3
   * - ``line_no_grant_guard``
     - ``GUARD_GRANT`` off
     - fails, lost update (expected)
     - 7,296
     - 29,473
     - 1
   * - ``line_merge_waits``
     - ``MERGE_BYPASS`` off, two writes a slice
     - fails, liveness (expected)
     - 5,149
     - 32,054
     - 7
   * - ``line_two_engines``
     - ``LOCK_TABLES`` 2
     - fails, lost update (expected)
     - 8,367
     - 33,979
     - 2
   * - ``write_combine``
     -
     - pass
     - 6,743,910
     - 14,763,607
     - 242
   * - ``write_combine_full_reload``
     - ``FULL_RELOAD`` on, four half-lines
     - fails, value held twice (expected)
     - 31,864
     - 42,829
     - 1

The whole ``make model`` takes about seven minutes with the builds. The
pipeline model grew from 4.2 to 6.7 million states with the registered
accesses and sweep search, and its 242 seconds leave about a minute below the
five-minute limit.

Every case at the end of each model was reached: a read waiting behind a write
in the output stage, on a locked line and on its own tag entry, an ordered
write waiting on a locked line, a merged write in the output stage with a read
waiting, a response held through reset and dropped as stray, and in the
pipeline a line filled by back-to-back halves, a reload of an older copy, a
full line dropping its older copy, a lookup issued a cycle late behind a park,
an eviction waiting for a merge buffer, a flush sweep, a sweep waiting out a
stale search, a full line waiting for the ordered register to empty, a
response merging while the other buffer leaves, and a line in a merge buffer
while it is open again.

The pipeline model found no fault in the RTL as it stands. To check that its
properties bite on the new timing, copies of the model with one fault each
were run with four half-lines. All five failed.

.. list-table::
   :header-rows: 1

   * - fault
     - failed on
   * - a sweep read in the cycle after a lookup hit, from the stale search
     - read of an undefined slot (the slot that the hit emptied)
   * - a lookup that uses the read data a cycle early, as before the
       accesses were registered
     - read of the undefined wrapper register
   * - a swept slot cleared at its eviction instead of its read
     - read of an undefined slot (the same slot swept twice)
   * - a slot read decided in the cycle of a park
     - the port rule assertion
   * - a hit that leaves the slot valid
     - the duplicate invariant

Counterexamples as bench cases
------------------------------

Each counterexample below is written for the engine's testbench. Line ``L``
is any line that both messages touch, and the host answers reads at once
unless stated.

1. **A read overtakes a write in the output stage** (``GUARD_STAGE`` off).
   One slice writes all of ``L`` and, in a later message, one byte of ``L``
   again, so its ordered stream holds the full write and then the eviction
   read of ``L``. The host holds ``host_wr_ready`` low from the cycle in which
   the full write appears and keeps ``host_rd_ready`` high. Without the guard
   the read is accepted first, returns the old line, and the merged write that
   follows the full write puts the old bytes back. The expected outcome is
   that ``host_rd_valid`` for ``L`` does not rise until the full write has been
   accepted, and that ``L`` ends with the slice's second byte over its full
   write. The same case with the two writes on two slices is finding 1 of the
   design review.
   Note that this breaks one slice's own order, so a single slice is enough.
   The ``test=share`` run starts with this case on slice 0.

2. **A read granted in the same cycle as a write** (``GUARD_GRANT`` off).
   Slice 0 writes all of ``L`` and slice 1 writes one byte of it, and their
   full write and eviction read reach the top in the same cycle. The bench
   holds ``host_wr_ready`` low and ``host_rd_ready`` high and varies the start
   of slice 1's message over ten cycles so that one of the offsets meets the
   write's grant. Without the guard both are granted in one cycle, the read
   is accepted first, and slice 0's byte is lost. The expected outcome is that
   a read and a write of ``L`` are never valid together on the host port, and
   that ``L`` ends with slice 1's byte over slice 0's line.

3. **A merged write waits on its own lock** (``MERGE_BYPASS`` off). Any
   partial line evicted by a flush. Its read locks ``L``, and its merged write
   is the only request that can unlock it. If the merge stream waited on the
   lock table the flush would never complete. The expected outcome is
   ``in_flush_done`` with ``L`` merged.

4. **A response held through reset.** A read is outstanding when ``rst_n``
   is asserted, the host holds its response and presents it in the first
   cycle after the reset. The top must drop it and set ``host_rsp_stray``, and
   no write may follow from it. The model reaches this case with the rules in
   place and finds no fault.

5. **A full line written twice** (``FULL_RELOAD`` on, the RTL before its fix).
   One slice receives four half-lines back to back with no other traffic: the
   low half of line ``A``, the low half of line ``B`` in another slot, then
   the low and the high half of ``A`` again. ``A``'s first copy is parked, and
   the second fills the open line while its lookup is in flight. When the
   lookup returns a hit, the full line leaves on the ordered stream and the
   reload keeps it open and full, so it leaves again in the next cycle. The
   expected outcome is exactly one host write of ``A`` carrying the second
   pair of values. The engine's testbench does not count writes of a line,
   so this case is checked in ``write_combine`` itself, by its assertion that
   a line leaving full is not open in the next cycle.

6. **Two engines on one line** (``LOCK_TABLES`` set to 2). An engine cannot
   see the other engine's lock table, so no bench of one engine can show
   this case. It is a rule for the driver, in the interface document.

The testbench checks that a read and a write of one line are never valid
together. Its ``test=share`` run covers cases 1 and 2, ``test=reset`` covers
case 4, and every run that flushes a partial line covers case 3.

What the models show about the contract
---------------------------------------

* Both halves of rule 3 are needed, the check against the write in the
  output stage and the check against a write granted in the same cycle.
  Without either, a merged write erases bytes (cases 1 and 2).
* Rule 3 protects a slice's own order as well as two slices. The ordered
  stream grants in order, but the two output stages are accepted
  independently, so a slice's read can overtake its own earlier write.
* The last sentence of rule 2 is needed. A merged write that waited on the
  lock table would wait on its own entry forever (case 3).
* Rule 5 orders one line's requests by acceptance cycle but does not say what
  happens when a read and a write of one line are accepted in the same cycle.
  Under rules 2 and 3 the two output stages never hold a read and a write of
  one line together, so this cannot happen. The specification can state that
  as a property of the host port.
* Rule 3 says "granted and not yet accepted". The model reads this as
  including the cycle in which the host accepts the write, which keeps
  ``host_wr_ready`` off the read grant path.
* The plan's rule that a line a slice fills completely is written once holds
  in the model, and in the RTL since its fix (case 5).
* The lock table protects a line only among the slices of one engine. Two
  engines that write parts of one line lose an update even with every rule
  in place (case 6), so the line must belong to one engine at a time.
* The model reaches a read that waits because its tag still has a lock
  entry, which happens when a slice reuses a merge buffer before the host
  has accepted its merged write. With one line the line's own lock holds
  that read as well, so the model does not show whether the tag condition
  is needed on its own.
