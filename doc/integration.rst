Receive unpack-and-scatter engine: integration
==============================================

The engine is one hard macro, ``scatter_engine``, that sits between the
transport layer on its south edge and the host interface controller across the
die from its north edge. It holds six hardened slices, 42 SRAM macros, its own
clock trees, scan chains and a JTAG TAP, and it is fed from bumps straight
above it. The adapter carries two engines, one per port. ``make handoff``
gathers what the chip needs under ``build/handoff/scatter_engine``: GDS (with
the slices merged), the abstract LEF, Liberty views at SS, TT and FF, the
netlist, SPEF and SDC.

The top's layout is still being closed, so every figure here that comes from
it names its run. "Sixth pass" is the top's sixth routed pass, the flow of
b89aca7, and "sign-off b89aca7" is that layout's whole sign-off run from
b89aca7. "Seventh pass" is the flow of ae4c7d6, with the same floorplan, pins
and placement and the clock tree on M6 and M7, and "sign-off ae4c7d6" its
whole run. Slice figures come from the slice's layout before the RTL repairs
of b32c48f and its seventh whole sign-off run from cf64169 ("slice sign-off
cf64169"); its eighth run, from f341f51, gave the same figures. "Eighth pass"
is the layout of both levels after the RTL repairs, the flow of fe78e53, whose
slice is signed off by its whole run from b4505be; its outline and regions are
given below, and the figures of the earlier passes stand for the layout
before the repairs. "Eleventh pass" is the layout of both levels from the
synthesis of the field sequencer of 6d40893, whose slice is 0.432 um
narrower. Figures that rest on the SRAMs' typical-only views are
estimates and are marked so.

Outline and placement
---------------------

The engine is 579.312 um wide and 384.48 um tall (1.51:1, 222,734 um\
:sup:`2`), with a core margin of 1.08 um on every side (eleventh pass). It is
budgeted for the transport layer abutting its south edge and the host
interface controller lying beyond its north edge. The abstract blocks M1 to
M9 over the whole outline, because the top routes signals up to M7 and its
power mesh fills M8 and M9, so chip wiring goes round the engine, never over
it.

Inside, the slices stand in three columns and two rows on a 0.432 um by
2.16 um grid, all R0. The regions between them follow the data flow from
south to north.

.. list-table:: Slices and regions (eleventh pass, lower left corners in um)
   :header-rows: 1

   * - item
     - x
     - y
     - size or width (um)
   * - ``u_slice0`` to ``u_slice2`` (south row)
     - 11.664, 204.336, 397.008
     - 28.08
     - 181.008 by 149.04
   * - ``u_slice3`` to ``u_slice5`` (north row)
     - 11.664, 204.336, 397.008
     - 187.92
     - 181.008 by 149.04
   * - south band (ingress register, six beat FIFOs)
     - 0
     - 0
     - 28.08
   * - middle channel (south row's relays, reset synchronizer,
       ``mbist_top``)
     - 11.664
     - 177.12
     - 10.8
   * - column channels (repeaters)
     - 192.672, 385.344
     - 28.08
     - 11.664
   * - west strip (TAP)
     - 0
     - 28.08
     - 11.664
   * - north band (north row's relays, host merge, host output registers)
     - 0
     - 336.96
     - 47.52

Pins
----

All 1,968 signal pins sit on three edges, with nothing on the east edge. The
floorplan gives each port its edge and span, and the flow then places every
pin again near its logic after a first global placement, so positions within
an edge follow each layout. The handed-off LEF holds the positions to wire to.
The north and south pins are M5 shapes of 24 by 84 nm, the west pins M4
shapes of 84 by 24 nm, at least 0.192 um apart.

.. list-table:: Pins by edge (final DEF of the sixth pass, x or y in um)
   :header-rows: 1

   * - ports
     - pins
     - edge
     - position
   * - ``in_valid``, ``in_ready``, ``in_last``, ``in_flush_done``,
       ``in_empty[5:0]``
     - 10
     - south
     - x = 308.9 to 310.6
   * - ``in_data[511:0]``
     - 512
     - south
     - x = 310.8 to 408.9
   * - ``host_rd_valid``, ``host_rd_ready``, ``host_rsp_valid``,
       ``host_rsp_ready``
     - 4
     - north
     - x = 279.1 to 279.7
   * - ``host_wr_valid``, ``host_wr_ready``
     - 2
     - north
     - x = 377.6 and 378.0, the middle of the write register's pins
   * - ``host_wr_data[511:0]``
     - 512
     - north
     - x = 308.5 to 516.1
   * - ``host_wr_addr[57:0]``
     - 58
     - north
     - x = 239.6 to 277.2
   * - ``host_wr_be[63:0]``
     - 64
     - north
     - x = 178.7 to 313.5
   * - ``host_rd_addr[57:0]``, ``host_rd_tag[4:0]``
     - 63
     - north
     - x = 204.8 to 260.1
   * - ``host_rsp_data[511:0]``
     - 512
     - north
     - x = 46.0 to 537.2
   * - ``host_rsp_tag[4:0]``, ``host_rsp_stray``
     - 6
     - north
     - x = 197.7 to 201.0
   * - ``clk``, ``rst_n``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
       ``scan_en``, ``test_mode``
     - 9
     - west
     - y = 182.2 to 190.0, at the middle channel
   * - ``scan_in[107:0]``
     - 108
     - west
     - y = 25.5 to 194.7
   * - ``scan_out[107:0]``
     - 108
     - west
     - y = 69.7 to 238.4

The ports themselves are listed in the interface document (Engine ports).

Clocks
------

``clk`` (640 ps, and 10 ns in scan shift) and ``tck`` (20 ns, asynchronous to
``clk``) each drive a tree inside the engine, so the chip sees two clock pins
with a large insertion delay behind them. ``clk`` reaches the top's registers
through the top's tree, and each slice's registers through the top's tree and
then the slice's own. The top's tree reaches every slice's ``clk`` pin early
by the slice's insertion, which the slice's timing view gives as 239.6 to
280.2 ps at SS, 183.3 to 213.1 ps at TT and 149.6 to 175.4 ps at FF (at 20 ps
of input slew), so that the registers of both levels are clocked together.
``tck`` reaches only the TAP and the ``tck`` side of ``mbist_top``.

.. list-table:: Insertion delay at the engine's clock pins
   :header-rows: 1

   * - corner
     - ``clk``, view (min to max)
     - ``clk``, mean register arrival
     - ``tck``, view (min to max)
     - ``tck``, mean register arrival
   * - SS
     - 488.2 to 635.9 ps
     - 572.2 ps
     - 138.3 to 150.8 ps
     - 155.3 ps
   * - TT
     - 380.4 to 511.3 ps
     - 452.1 ps
     - 107.9 to 119.7 ps
     - 120.2 ps
   * - FF
     - 317.3 to 436.8 ps
     - 383.7 ps
     - 90.7 to 101.5 ps
     - 100.5 ps

The view columns are the engine's Liberty views of the seventh pass, the
clock tree path of a rising edge at 20 ps of input slew. The arrival columns
are sign-off ae4c7d6's mean clock arrival of the top's registers, with 5% derates, on
sign-off's own extraction. The views were written on the flow's extraction,
and the two were not reconciled (the ``tck`` mean lies 4.5 ps above the
view's maximum at SS). The clock pins load the chip's tree with
2.7 fF (``clk``) and 2.5 fF (``tck``) at SS.

The port budgets below count from the engine's reference register, the one
nearest that mean arrival. The chip's tree must therefore treat ``clk`` as a
sink whose own tree is already built and reach it early by the mean arrival,
about 572 ps at SS, 452 ps at TT and 384 ps at FF (sign-off ae4c7d6), so that
the chip's registers on the engine's ports are clocked with the engine's. A
tree builder that reads a macro's insertion delay from its Liberty view does
this by itself, which is how the top meets its slices. Any skew left between
the chip's registers and that mean costs setup in one direction of a port
and hold in the other, because the budgets' minimum delays are 0. The
engine's own port registers lie within 27.7 ps of the mean at SS, 25.0 ps
at TT and 27.2 ps at FF, where the specification allows 32 ps (sign-off
ae4c7d6).

``tck`` needs no such care. Its ports have 8 ns of each 20 ns period
outside the engine, against about 150 ps of insertion.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``, low, asserted asynchronously
     - 4 ``clk`` cycles, with ``clk`` running
     - every ``clk`` register: queues, pointers, the write-combining slot
       valid bits, merge buffers, credits, the lock table, the stray flag,
       a BIST run in progress and its done and fail flags
     - the descriptor table and every other macro's contents, the TAP
   * - ``trst_n``, low, asserted asynchronously, released with ``tms`` high
     - one ``tck`` period
     - the TAP (to Test-Logic-Reset, with IDCODE selected) and the ``tck``
       side of ``mbist_top``
     - all ``clk`` logic, and a BIST run in progress goes on to its end

The ``clk`` logic resets synchronously, since ASAP7's scan flops have no
asynchronous reset, so ``clk`` must run while ``rst_n`` is low. ``rst_n``
enters the top and each slice through a two-flop synchronizer of its own and
two more registers, and the specification (Clocks and resets) gives the
cycles in which each level enters and leaves reset. The ports close from the
fourth rising edge of ``clk`` after ``rst_n`` falls (the fifth if the top's
synchronizer takes the change a cycle late). While they are closed
``in_ready`` and ``host_rsp_ready`` are low and no valid output is raised.
The first transfer after reset can come in the cycle after ``in_ready`` (or
``host_rsp_ready``) rises.

At power-up both resets are asserted, since neither clears the other's
logic. The descriptor table has no reset value, so after power-up descriptor
writes must load every layout before a data message names it. A later
``rst_n`` keeps the table. Lines that the write-combining buffers hold are
lost in a reset, so a chip that needs them written flushes first and waits
for ``in_flush_done``. The host interface controller must be reset with the
engine, because a read response held through a reset and presented after it
finds no read outstanding, is dropped and sets ``host_rsp_stray``. A BIST run
overwrites the macros, so ``rst_n`` must be asserted and the table written
again before traffic resumes.

In ``test_mode`` the synchronizers are bypassed and ``rst_n`` drives the
resets directly. The tester holds ``rst_n`` and ``test_mode`` high through
shift and capture.

Port budgets and constraints
----------------------------

Each port's budget is the share of the 640 ps period that lies outside the
engine, counted from the reference register's clock edge. The same share
holds for inputs (the latest arrival at the pin) and outputs (the time the
chip needs after the pin), and the minimum delay is 0 in both directions.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - outside the engine
     - inside the engine
   * - ``in_*``
     - south
     - 45%, 288 ps
     - 352 ps
   * - ``host_*``
     - north
     - 65%, 416 ps
     - 224 ps
   * - ``scan_*``, ``test_mode``
     - west
     - 40%, 256 ps (4 ns in shift)
     - 384 ps (6 ns in shift)
   * - ``tms``, ``tdi``, ``tdo``
     - west
     - 8 ns of ``tck``
     - 12 ns of ``tck``
   * - ``rst_n``, ``trst_n``
     - west
     - asynchronous, no budget
     - one ``clk`` cycle (640 ps) from the pin, for ``rst_n`` to the top's
       synchronizer and the slices' pins

Every input is driven by a BUFx2_ASAP7_75t_R, the host outputs see 10 fF and
the others 5 fF, and every output is held to 320 ps of slew. The clocks carry
19 ps of setup and 8 ps of hold uncertainty, with 5% early and late derates
on cells and wires. Crossings between ``clk`` and ``tck`` are bounded to one
``clk`` cycle, and the engine makes no demand on their phase.

Sign-off times the engine in four modes, each with its own SDC in
``constraints/``. All four source ``scatter_engine.sdc``, which the layout
flow reads in a fifth setting of its own.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``
   * - functional
     - ``scatter_engine_func.sdc``
     - 640 ps
     - 0
     - 0
     - free
   * - scan shift
     - ``scatter_engine_shift.sdc``
     - 10 ns
     - free
     - 1
     - 1
   * - capture
     - ``scatter_engine_capture.sdc``
     - 640 ps
     - 0
     - 1
     - 1
   * - memory BIST
     - ``scatter_engine_bist.sdc``
     - 640 ps
     - 0
     - 0
     - free

These SDCs pick the reference register with the sign-off command's helper
when they are read on a layout with its tree. The SDC in the hand-off is the
flow's setting as the timer held it on the final layout, with the reference
register written out, so it reads without the helper. At the chip level the
engine is timed through its Liberty views, whose arcs already hold the
engine's side of every budget.

Supplies
--------

The engine has one supply domain, ``VDD`` and ``VSS``. Its grid has M1 and M2
rails and M5 and M6 straps in the channels, M7 straps of 0.544 um on a 2.7 um
pitch over the whole die that join every slice's M6 straps, and a mesh of
0.48 um straps, 0.08 um apart, on M8 and M9. Inside each slice the grid ends
in M6 straps of 0.288 um on an 8.64 um pitch, which are the slice's supply
pins.

The engine is fed from bumps straight above it, on a 50 um array centred on
the outline with pads of 16 um. That gives 12 columns at x = 14.008 to
564.008 um and 8 rows at y = 19.4 to 369.4 um, 96 bumps in a checkerboard of
48 ``VDD`` and 48 ``VSS``, with ``VDD`` at the south-west bump. Each bump
feeds the M9 straps of its net that lie wholly under its pad, at four points
a strap, which gives sign-off 2,656 ``VDD`` and 2,672 ``VSS`` feed points
(the generated power sources in ``signoff/``). The chip's bump array must put
the engine's bumps at these sites. An array placed otherwise needs the feed
points written again and the drop run again.

.. list-table:: Static drop and power at the peak workload
   :header-rows: 1

   * - figure
     - value
     - run
   * - drop in the top's grid, ``VDD`` and ``VSS``
     - 9.59 mV (1.37%) and 10.01 mV (1.43%) of 0.7 V, worst over
       ``u_slice0`` and ``u_slice2`` (estimate)
     - sign-off b89aca7
   * - drop inside a slice
     - 0.52% (estimate)
     - slice sign-off cf64169
   * - engine, the two added
     - 1.95% at the workload's power, against 2.4% (the specification's 3%
       at 1.25 times that power), shared as 1.8% for the top and 0.6% for a
       slice (estimate)
     - both runs above
   * - power of one slice
     - 51.3 mW, of which the seven SRAMs 34.0 mW (estimate)
     - slice sign-off cf64169
   * - power of the engine
     - 352.7 mW at TT: the six slices 307.8 mW and the top's own cells
       44.9 mW, of which 9.4 mW in the top's clock network (estimate)
     - sign-off b89aca7
   * - at 1.25 times the workload
     - 440.9 mW, about 0.63 A from 0.7 V (derived, estimate)
     - sign-off b89aca7

The workload is the testbench's peak run for power: back-to-back 1-byte
fields widened to 8 bytes, so that every line is partial, over 4,019.5 ns
(1,417.7 nJ). The drop is static, from ideal sources at the feed points, so
the bumps and the package come on top and are the chip's to budget. Both
figures are estimates, because the SRAMs have typical views only and each
counts a further 4 mW by the specification.

Host port
---------

The chip's host interface controller sees whole 64-byte lines, addressed by
line (byte address bits 63 to 6). Every write carries all 64 byte enables,
so ``host_wr_be`` is constant high and a partial line is written back by a
read, a byte merge in the slice and a full write. These are the rules that
the controller must keep or can rely on. The ordering contract and its
reasons are in the specification (Host traffic), and the outcomes where
requests meet are in the interface document (Requests that meet).

* The controller orders requests to one line by the cycle in which it
  accepted them, reads against writes included. It may return read
  responses in any order, by their tags.
* Every accepted read needs its response. The line's merged write waits for
  it, and the line stays locked in the engine until that write is accepted.
* Tags run from 0 to 23 (``slice * 4 + buffer``), so at most 24 reads are
  outstanding. Tags 24 to 31 are never issued.
* The engine never has a read and a write of one line valid together on the
  port.
* The engine takes a response at most every other cycle. ``host_rsp_ready``
  is low in the cycle after each accepted response and high in all other
  cycles outside reset. A response whose tag has
  no read outstanding is dropped and sets ``host_rsp_stray``, which only
  ``rst_n`` clears.
* Data reaches host memory when its line is written. A partial line can stay
  in a slice until another line evicts it or a flush writes it back.

Flush
~~~~~

A flush is a message with opcode 0x03 on the ingress. It writes back every
line that any slice still holds from the messages ahead of it, and when the
host has accepted the last of those writes the engine raises
``in_flush_done`` for one cycle. Flushes complete in order, one pulse each.
The ingress takes no beat from the cycle after the flush's last beat through
the cycle of ``in_flush_done``, so the time a flush takes depends on how
fast the controller accepts writes. Two messages with a completed flush
between them are ordered (the later one wins on a byte that both write).
Without one, either may win.

Two engines
~~~~~~~~~~~

Each engine keeps its own lock table and cannot see the other's. A line
therefore belongs to one engine until that engine's flush of it has
completed. For example, if message A on port 0 ends in bytes 0 to 31 of line
L and message B on port 1 starts at byte 32, both engines read L, merge and
write it whole, and the second write erases the first engine's bytes. The
chip must allocate host buffers, or steer messages, so that two engines never
hold parts of one line at once. Where a line must pass from one engine to the
other, the first engine is flushed and the second gets the line only after
the first's ``in_flush_done``. The engines cannot check this rule.

Test access
-----------

The engine has full scan and its own IEEE 1149.1 TAP. The test document
gives the chains flop by flop, the BIST sequence and the register layouts,
so only what the chip must wire is given here.

.. list-table::
   :header-rows: 1

   * - item
     - what the chip provides or sees
   * - scan chains
     - 108 chains on ``scan_in[107:0]`` and ``scan_out[107:0]``: bits
       ``12s+11`` to ``12s`` for slice ``s`` and 107 to 72 for the top.
       A slice chain holds 1,332 or 1,333 flops (slice's signed-off
       layout) and a top chain 1,198 or 1,199 (sixth pass), each after a
       plain input stage register at the top
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` high, ``clk`` at 100 MHz
   * - capture
     - ``test_mode`` 1, ``scan_en`` 0, ``rst_n`` high, ``clk`` at 640 ps
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n`` on the west edge.
       The instruction register has 4 bits: IDCODE (0001, after reset),
       MBIST_RUN (1000), MBIST_STATUS (1001, 48 bits) and BYPASS
   * - memory BIST
     - MBIST_RUN starts March C- in all six slices at once, at speed on
       ``clk``. A run takes 2,567 ``clk`` cycles, with traffic stopped and
       ``rst_n`` asserted afterwards

``tdo`` has no output enable and is low outside the shift states, so a chip
that shares one test port among several TAPs must select or chain the
engine's. The IDCODE is 0x10005001, whose manufacturer field (bits 11 to 1)
is 0. A chip that needs its own code sets ``IDCODE_VALUE`` in the RTL
package.

What is not signed off
----------------------

The slice is signed off (its eighth whole sign-off run, from f341f51). The
engine is not. Its open items stand in the sign-off pending list
(``signoff/pending``), each with its figure. As they touch the chip:

* Setup misses by 144.8 ps at SS (2,972 endpoints, 143 ns in all) and
  42.5 ps at TT, most of them on the host port's handshake and data inputs,
  and hold misses by 6.3 ps at FF on 192 ``host_rsp_data`` inputs (sign-off
  ae4c7d6). The engine's SS view of the seventh pass carries a minimum
  ``clk`` period of 764.0 ps, so a chip-level run at 640 ps flags the engine.
* Twelve cell pins exceed the 320 ps slew limit at SS, by up to 7.4 ps, and
  no port does (sign-off ae4c7d6).
* The top's registers are reached at 498.9 to 669.9 ps at SS, against the
  plan's own 550 ps and 50 ps of spread (seventh pass with sign-off
  ae4c7d6's parasitics).
* Timed flat across both levels, functional setup at SS reads -146.4 ps on
  ``host_rd_ready`` into ``host_rd_addr`` and hold at FF -4.8 ps on the
  intake register (seventh pass with sign-off ae4c7d6's parasitics).
* The host port's minimum input and output delays are taken as 0, since
  the statement of work gives one delay for each direction. A larger
  minimum delay guaranteed by the chip would ease the hold at FF that costs
  the host inputs setup at SS.

The other 26 checks of sign-off ae4c7d6 passed, among them DRC, LVS,
routing, crossings, equivalence, port skew and the static drop.
