Receive unpack-and-scatter engine: production test
==================================================

The engine is tested in two parts. Full scan covers every ``clk`` register of
the top and of the six slices, through 108 chains that the tester shifts at
100 MHz and captures at speed. The 42 SRAM macros have no scan access, and
each slice's own controller tests its seven macros with March C- at speed.
The tester starts that run and reads its result through the IEEE 1149.1 TAP.

The chain order of both levels and the BIST register map are handed over as
files (Description files, below). The figures here come from the signed-off
slice (its sign-off from cf64169) and the top's sixth routed pass (flow of
b89aca7), as ``make test-descriptions`` read them.

Scan
----

Ports
~~~~~

Every test pin is on the west edge of the engine.

.. list-table:: Test ports of ``scatter_engine``
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - shift clock at 100 MHz, capture clock at 640 ps
   * - ``rst_n``
     - in
     - 1
     - held high through shift and capture
   * - ``test_mode``
     - in
     - 1
     - high in shift and capture, low otherwise
   * - ``scan_en``
     - in
     - 1
     - high to shift, low to capture
   * - ``scan_in``, ``scan_out``
     - in, out
     - 108
     - chain inputs and outputs, bit ``b`` for chain ``b``
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, out
     - 1
     - the TAP (Memory BIST)

A slice has the same controls and 12 bits of ``scan_in`` and ``scan_out``.
The top drives them, so they are not seen at the engine's pins.

Modes
~~~~~

.. list-table:: Test settings by mode
   :header-rows: 1

   * - mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``
   * - functional
     - 640 ps
     - 0
     - 0
     - as the system drives it
   * - shift
     - 10 ns (100 MHz)
     - 1
     - 1
     - 1
   * - capture
     - 640 ps
     - 0
     - 1
     - 1
   * - BIST
     - 640 ps
     - 0
     - 0
     - 1 after a reset of at least 4 cycles

``test_mode`` bypasses the reset synchronizers of the top and the slices, so
``rst_n`` drives every reset directly. The tester must therefore hold
``rst_n`` high through shift and capture. ``scan_en`` is also the test enable
of every clock gate, so in shift every register and every macro is clocked.
The macros then see whatever enables the chains hold, and their contents are
lost across a scan test. The shift testbench holds ``trst_n`` low and ``tck``
still, which keeps the TAP in Test-Logic-Reset and the BIST run request low.
The TAP and the ``tck`` side of the BIST crossing (122 registers) are not
scanned.

Shift and capture
~~~~~~~~~~~~~~~~~

Sign-off times shift at 10 ns, with input and output delays of 4 ns (40% of
the period) on ``scan_in``, ``scan_en``, ``test_mode`` and ``scan_out``. The
delays count from the registers' mean clock arrival, which at the top lies
about 0.5 ns after the edge at the ``clk`` pin (the clock tree check of the
sixth pass gives 486.6 to 641.6 ps of insertion at SS). The tester should
therefore change ``scan_in`` and ``scan_en`` early in the cycle and strobe
``scan_out`` late in it. A chain's last register reaches ``scan_out`` through
a lockup latch that opens on the falling edge, so ``scan_out`` changes about
half a period after the rising edge and then holds until the next one.

Capture is timed at the functional period of 640 ps with ``scan_en`` low. The
setup of ``scan_en`` is timed only at the shift clock, so a full shift period
must separate the last shift edge from the first capture pulse, and the last
capture pulse from the next shift edge.

Chains
~~~~~~

Every ``clk`` flop apart from the top's input stage registers is an SDFH
scan flop (``SE`` on ``scan_en``, ``SI`` the scan input). The chains were
ordered by placement and cut into equal lengths.

.. list-table:: Chains of each level
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - registers a chain
   * - ``scatter_slice``
     - 12
     - 15,992
     - 1,333 (8 chains) or 1,332 (4 chains)
   * - top of ``scatter_engine``
     - 36
     - 43,151
     - 1,200 (23 chains) or 1,199 (13 chains), the input stage included
   * - ``scatter_engine``, slice chains
     - 72
     - 95,952
     - 1,334 (48 chains) or 1,333 (24 chains), the input stage included

At the engine, chain ``12s + k`` (``s`` from 0 to 5, ``k`` from 0 to 11) is
chain ``k`` of ``u_slice<s>``, and chains 72 to 107 are the top's own. Every
engine chain starts with its input stage register ``scan_in_q[b]``. This is a
plain flop (DFFHQN), not a scan flop, that loads ``scan_in[b]`` at every
rising edge, in capture as in shift, so a pattern generator must model it as a
non-scan register fed from the pin. It gives each chain a whole cycle to cross
the die from the west edge, and it makes every engine chain one register
longer than its scan flops. The longest chain is 1,334 registers, so a load
takes 1,334 shift cycles (13.3 us).

An SDFH has only the inverted output ``QN``, so every scan flop inverts the
chain. The input stage is followed by an inverter and keeps the polarity. In
these layouts a chain inverts exactly when it holds an odd number of scan
flops, but the repair can put inverters on a chain, so the description files
give the polarity of every register. A register whose ``inversion`` is ``i``,
in a chain whose ``inverted`` is ``n``, holds ``d XOR i`` for a bit ``d``
shifted in at ``scan_in``, and a value ``v`` in it leaves at ``scan_out`` as
``v XOR i XOR n``.

Each chain ends in one lockup latch (DLL, transparent while its clock is low)
on the clock of its last flop. At the engine, each slice chain also enters
its slice through a lockup latch ``scan_lockup_entry_<b>`` behind the input
stage, on the stage's clock and placed beside it, because the slice's tree is
balanced apart from the top's. The latch passes the stage's bit at the falling
edge and holds it through the next rising edge, so it adds no shift cycle.
There is no other lockup. Each level's chains stay on that level's clock
tree, and the top's flops were ordered by their tree leaf to keep shift hops
between branches few, with their hold met by repair. The path from a slice's
end lockup to ``scan_out`` is an ordinary wire, timed in shift at sign-off.

Where the chains run
~~~~~~~~~~~~~~~~~~~~

Each slice chain snakes through a band of the slice about 19 um high, west to
east and back. A chain starts where the one before it ended, so its ends lie
anywhere across the width. Coordinates are in um from the slice's lower left
corner.

.. csv-table:: Slice chains
   :header: "chain", "registers", "inverts", "first flop", "last flop", "rows (y)"

   0, 1333, yes, "13.4, 5.7", "46.5, 13.5", 1.1 to 18.9
   1, 1332, no, "46.0, 13.0", "102.7, 26.5", 12.7 to 31.6
   2, 1333, yes, "102.7, 27.8", "106.2, 40.8", 25.1 to 44.0
   3, 1333, yes, "107.0, 43.2", "50.3, 54.5", 37.8 to 56.7
   4, 1332, no, "50.5, 51.3", "32.8, 61.0", 50.2 to 63.2
   5, 1333, yes, "32.7, 58.0", "108.6, 73.4", 56.4 to 75.6
   6, 1333, yes, "108.4, 71.5", "160.7, 84.2", 69.1 to 84.2
   7, 1332, no, "159.9, 81.8", "75.6, 99.1", 81.8 to 100.7
   8, 1333, yes, "75.0, 98.3", "51.0, 108.8", 94.5 to 113.4
   9, 1333, yes, "51.1, 107.7", "65.5, 125.0", 107.2 to 126.1
   10, 1332, no, "64.8, 120.4", "66.5, 135.8", 119.6 to 138.5
   11, 1333, yes, "66.3, 133.7", "38.3, 149.8", 132.3 to 149.8

The lockup latch of slice chain ``k`` is ``scan_lockup_<k>``, placed beside
its last flop. At the engine, the slices stand at (11.664, 28.08), (203.904,
28.08) and (396.144, 28.08) for ``u_slice0`` to ``u_slice2``, and 162 um
higher for ``u_slice3`` to ``u_slice5``.

The input stage registers of all 108 chains stand in the west strip, at x
from 1.2 to 10.5 um beside their pins. The top's chains snake the same way
through its own flops. Chains 72 to 83 run through the south band, 84 from
there to the middle channel, 85 along it, 86 from it into the north band, and
87 to 107 through the north band. Their lockups are ``scan_lockup_<b>``.
Coordinates are in um on the engine.

.. csv-table:: The top's chains
   :header: "chain", "registers", "inverts", "input stage", "first flop", "last flop"

   72, 1200, yes, "1.6, 185.8", "1.9, 3.2", "288.0, 3.8"
   73, 1199, no, "1.2, 181.2", "288.1, 3.0", "548.6, 4.0"
   74, 1200, yes, "1.2, 175.2", "548.6, 4.3", "356.0, 7.6"
   75, 1200, yes, "1.2, 180.6", "355.7, 7.0", "157.3, 6.5"
   76, 1199, no, "1.2, 192.8", "157.0, 7.3", "90.8, 11.3"
   77, 1200, yes, "1.6, 174.2", "90.3, 12.2", "311.1, 15.4"
   78, 1199, no, "1.2, 179.8", "316.8, 15.9", "534.8, 13.0"
   79, 1200, yes, "1.2, 189.8", "538.3, 12.7", "370.8, 18.1"
   80, 1200, yes, "1.2, 183.1", "370.4, 18.6", "181.2, 17.6"
   81, 1199, no, "2.9, 184.4", "168.9, 16.7", "51.2, 25.4"
   82, 1200, yes, "1.5, 186.8", "51.4, 24.8", "275.4, 24.0"
   83, 1200, yes, "1.4, 176.0", "275.4, 22.4", "477.5, 25.9"
   84, 1199, no, "1.5, 188.2", "476.6, 25.4", "466.6, 179.8"
   85, 1200, yes, "1.2, 176.8", "466.0, 180.1", "68.1, 182.8"
   86, 1200, yes, "1.2, 170.9", "67.8, 180.9", "307.1, 343.2"
   87, 1199, no, "1.2, 188.5", "307.9, 343.7", "36.7, 350.7"
   88, 1200, yes, "1.2, 178.2", "36.6, 350.2", "240.8, 350.5"
   89, 1200, yes, "1.2, 182.2", "243.3, 350.2", "461.9, 347.8"
   90, 1199, no, "1.2, 192.0", "463.0, 350.7", "506.2, 354.5"
   91, 1200, yes, "1.8, 190.6", "503.0, 352.1", "316.2, 355.6"
   92, 1199, no, "1.2, 191.2", "321.6, 355.6", "126.3, 351.8"
   93, 1200, yes, "1.2, 193.6", "126.1, 354.2", "78.0, 360.2"
   94, 1200, yes, "1.2, 179.0", "68.2, 357.5", "263.2, 360.4"
   95, 1199, no, "2.4, 175.2", "265.7, 359.4", "450.4, 361.5"
   96, 1200, yes, "1.2, 197.1", "451.6, 361.3", "514.8, 364.2"
   97, 1200, yes, "1.2, 183.9", "513.9, 363.4", "324.9, 364.8"
   98, 1199, no, "1.2, 197.9", "325.0, 363.1", "137.9, 364.0"
   99, 1200, yes, "1.2, 172.8", "135.6, 363.4", "91.2, 368.3"
   100, 1200, yes, "2.2, 182.0", "91.4, 369.6", "336.5, 369.4"
   101, 1199, no, "1.2, 173.6", "337.5, 370.4", "569.7, 375.0"
   102, 1200, yes, "1.7, 184.4", "569.6, 375.8", "316.3, 377.7"
   103, 1199, no, "1.2, 185.2", "314.8, 377.5", "15.6, 377.5"
   104, 1200, yes, "1.2, 174.4", "26.2, 374.5", "282.7, 382.9"
   105, 1200, yes, "1.2, 187.1", "277.7, 379.9", "527.0, 379.6"
   106, 1199, no, "1.8, 189.5", "526.6, 379.9", "310.6, 384.5"
   107, 1200, yes, "1.2, 177.4", "310.1, 386.4", "3.8, 385.0"

Memory BIST
-----------

Each slice's ``mbist_controller`` runs March C- over its seven macros at once
when ``bist_start`` pulses. The top makes that pulse from the TAP's MBIST_RUN
instruction and gathers the six slices' done and fail flags into
MBIST_STATUS. The result is one pass or fail flag per macro, with no failing
address or bit.

TAP
~~~

``tck`` runs at up to 50 MHz, asynchronous to ``clk``. ``tms`` and ``tdi`` are
sampled on the rising edge, and ``tdo`` changes on the falling edge and is low
outside Shift-IR and Shift-DR. The engine has no ``tdo`` enable. ``trst_n``
resets the TAP asynchronously to Test-Logic-Reset with IDCODE selected, and
must be low for at least one ``tck`` period, with ``tms`` held high while it
rises, as IEEE 1149.1 asks. It also clears MBIST_STATUS asynchronously, but
releases it through a two-flop reset synchronizer on ``tck``. The instruction register has 4
bits, captures 0001 and takes a new instruction on the rising edge that leaves
Update-IR. Registers shift least significant bit first.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - instruction
     - data register
     - bits
     - captures
   * - 0001
     - IDCODE, selected by reset
     - IDCODE
     - 32
     - 0x10005001
   * - 1000
     - MBIST_RUN
     - bypass
     - 1
     - 0
   * - 1001
     - MBIST_STATUS
     - MBIST_STATUS
     - 48
     - the status below
   * - 1111 and every other code
     - BYPASS
     - bypass
     - 1
     - 0

While MBIST_RUN is the current instruction the run request is high, and its
rising edge starts one run in all six slices. A second run needs another
instruction in between, or a pass through Test-Logic-Reset.

IDCODE 0x10005001 holds version 1 (bits 31:28), part number 0x0005 (bits
27:12), manufacturer 0x000 (bits 11:1) and the mandatory 1 in bit 0. The codes
and the value are set in ``scatter_pkg``.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - done flag of ``u_slice0`` to ``u_slice5``
   * - ``6 + 7s + m``
     - fail flag of macro ``m`` of slice ``s`` (table below)

A slice's fail flags read 0 until its done flag reads 1. The status is taken
in Capture-DR, and bit 0 is the first out on ``tdo``.

Run sequence
~~~~~~~~~~~~

Traffic must be stopped for the run, because the macros are taken from the
functional logic and their contents are lost.

#. Hold ``rst_n`` low for at least 4 ``clk`` cycles with ``test_mode`` and
   ``scan_en`` low, and ``trst_n`` low for at least one ``tck`` period, then
   release both, ``trst_n`` with ``tms`` high. This clears every done and fail flag. Keep ``in_valid`` and
   ``host_rsp_valid`` low until the end of the run.
#. One ``tck`` cycle with ``tms`` low takes the TAP to Run-Test/Idle. A DR
   scan there reads IDCODE.
#. Load MBIST_RUN. From Run-Test/Idle this is ``tms`` 1, 1, 0, 0, then the
   code on ``tdi`` as 0, 0, 0, 1 with ``tms`` 0, 0, 0, 1, then ``tms`` 1, 0, or
   10 ``tck`` cycles. The run request rises at the last of them, the rising
   edge that leaves Update-IR.
#. Stay in Run-Test/Idle. The request reaches the slices as ``bist_start``
   3 to 4 ``clk`` cycles later, the run takes 2,567 ``clk`` cycles to done,
   and the top registers done once more. That is at most 2,572 ``clk``
   cycles (1.65 us, 82.3 ``tck`` periods at 50 MHz). The done flags then
   reach MBIST_STATUS on the third rising ``tck`` edge, so 86 ``tck`` cycles
   in Run-Test/Idle are enough. The testbench waits 200.
#. Load MBIST_STATUS (10 ``tck`` cycles) and read 48 bits. A DR scan from
   Run-Test/Idle and back takes ``tms`` 1, 0, 0, then 48 shifts with ``tms``
   high on the last, then ``tms`` 1, 0, or 53 ``tck`` cycles. Read again
   until bits 5:0 are all 1.
#. Any fail bit set names a failing macro. Then assert ``rst_n`` and write
   the descriptor table again before traffic.

The flags hold until the next run or ``rst_n``. ``trst_n`` alone clears the
status register, but the slices keep their flags. The register leaves reset
on the second rising ``tck`` edge after ``trst_n`` rises, and MBIST_STATUS
shows the done and fail flags again, together, from the third. A second
start during a run restarts it.

March C-
~~~~~~~~

All seven macros of a slice share one address, 0 to 255, and each macro is
accessed only below its depth (128, 256 or 64 words). Words are written all
zero or all one, and one access is made per cycle.

.. list-table:: Elements
   :header-rows: 1

   * - element
     - addresses
     - operations
     - ``clk`` cycles
   * - 0
     - 0 up to 255
     - w0
     - 256
   * - 1
     - 0 up to 255
     - r0, w1
     - 512
   * - 2
     - 0 up to 255
     - r1, w0
     - 512
   * - 3
     - 255 down to 0
     - r0, w1
     - 512
   * - 4
     - 255 down to 0
     - r1, w0
     - 512
   * - 5
     - 0 up to 255
     - r0
     - 256

The 2,560 accesses start two cycles after ``bist_start``, because the slice
registers the pulse on entry. Each wrapper compares the word it read with all
zeros or all ones and reports a mismatch four cycles after the read. The
controller collects mismatches into the fail flags from element 1 on, waits
for the last compare, and raises done 2,567 cycles after ``bist_start``.

Fail flags
~~~~~~~~~~

Macro ``m`` of ``u_slice<s>`` is the instance ``u_slice<s>/<wrapper>.u_macro``
and its fail flag is MBIST_STATUS bit ``6 + 7s + m``.

.. list-table:: Fail flag of every macro
   :header-rows: 1

   * - ``m``
     - wrapper
     - holds
     - macro
     - slice 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 0
     - ``u_stage_lo``
     - staging buffer, low 64 bits
     - fakeregfile_128x64
     - 6
     - 13
     - 20
     - 27
     - 34
     - 41
   * - 1
     - ``u_stage_hi``
     - staging buffer, high 64 bits
     - fakeregfile_128x64
     - 7
     - 14
     - 21
     - 28
     - 35
     - 42
   * - 2
     - ``u_table``
     - descriptor table
     - fakeram7_256x32
     - 8
     - 15
     - 22
     - 29
     - 36
     - 43
   * - 3
     - ``u_data_lo``
     - slot data, low half
     - fakeram7_64x256
     - 9
     - 16
     - 23
     - 30
     - 37
     - 44
   * - 4
     - ``u_data_hi``
     - slot data, high half
     - fakeram7_64x256
     - 10
     - 17
     - 24
     - 31
     - 38
     - 45
   * - 5
     - ``u_tags``
     - slot tags
     - fakeregfile_64x64
     - 11
     - 18
     - 25
     - 32
     - 39
     - 46
   * - 6
     - ``u_masks``
     - slot byte masks
     - fakeregfile_64x64
     - 12
     - 19
     - 26
     - 33
     - 40
     - 47

For example, the netlist simulation with faults in three macros read
MBIST_STATUS as 0x80010000007f. Bits 5:0 say that every slice is done, and
bits 6, 32 and 47 name ``u_slice0/u_stage_lo.u_macro``,
``u_slice3/u_tags.u_macro`` and ``u_slice5/u_masks.u_macro``.

Description files
-----------------

``make test-descriptions`` writes three files into ``build/handoff/test/``
from the final DEFs of both levels. It follows every chain back from
``scan_out`` to ``scan_in`` through buffers, delay cells and inverters, and it
stops with an error unless every chain has the flops, input stage and lockup
of the description that the stitching stage wrote, in its order, and every
scan flop stands in exactly one chain. Each file names the DEFs it was read
from, with their SHA-256.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``scatter_slice_chains.json``
     - the slice's 12 chains
   * - ``scatter_engine_chains.json``
     - the engine's 108 chains, the slices' flops named ``u_slice<s>/<flop>``
   * - ``bist_registers.json``
     - instructions, IDCODE and MBIST_STATUS with the macro behind every flag

A chain lists its elements in shift order, from ``scan_in`` to ``scan_out``.

.. list-table:: Element fields
   :header-rows: 1

   * - field
     - meaning
   * - ``kind``
     - ``input_stage``, ``scan_flop`` or ``lockup``
   * - ``instance``
     - instance name as in the level's DEF and netlist, without escapes
   * - ``cell``
     - library cell
   * - ``position``
     - shift position, 0 nearest ``scan_in`` (none for a lockup)
   * - ``inversion``
     - 1 where the path from ``scan_in`` to the element's data input inverts
   * - ``x``, ``y``
     - placement origin in um, on the engine in the engine's file

An excerpt of the engine's chains:

.. code-block:: text

   {
    "design": "scatter_engine",
    "generated_by": "scripts/test_descriptions.py",
    "layout": "build/scatter_engine/final/final.def",
    "layout_sha256": "80c09209eccf337c75d695e081f0c5a376ab49b84b2a150efe976a61dd7427a1",
    "block_layout": "build/scatter_slice/final/final.def",
    "block_layout_sha256": "c68d1983a290b7b49879435c72ef6066ce818288304b47f814291aaee3dee035",
    "checked_against": "build/scatter_engine/cts/scan_chains.json",
    "hierarchy_separator": "/",
    "units": "um",
    "chains": [
     {
      "scan_in": "scan_in[0]",
      "scan_out": "scan_out[0]",
      "length": 1334,
      "scan_flops": 1333,
      "inverted": 1,
      "lockups": ["u_slice0/scan_lockup_0"],
      "elements": [
       {"kind": "input_stage", "instance": "scan_in_q[0]$_DFF_P_", "cell": "DFFHQNx1_ASAP7_75t_L", "inversion": 0, "x": 1.998, "y": 32.4, "position": 0},
       {"kind": "scan_flop", "instance": "u_slice0/u_ingress.g_slot[2].base_q[38]$_DFF_P_", "cell": "SDFHx1_ASAP7_75t_R", "inversion": 0, "x": 25.11, "y": 33.75, "position": 1},
       {"kind": "scan_flop", "instance": "u_slice0/u_ingress.g_slot[0].base_q[38]$_DFF_P_", "cell": "SDFHx1_ASAP7_75t_R", "inversion": 1, "x": 25.164, "y": 34.29, "position": 2},
       ...

The slice's file has the same form with slice names and coordinates, and no
input stage. The end of its chain 0:

.. code-block:: text

       ...
       {"kind": "scan_flop", "instance": "u_sequencer.bound_end[0]$_DFFE_PP_", "cell": "SDFHx1_ASAP7_75t_R", "inversion": 0, "x": 46.494, "y": 13.5, "position": 1332},
       {"kind": "lockup", "instance": "scan_lockup_0", "cell": "DLLx1_ASAP7_75t_R", "inversion": 1, "x": 45.954, "y": 13.77}
      ]
     },

An excerpt of the register map:

.. code-block:: text

    ...
    "instruction_bits": 4,
    "instruction_capture": "0001",
    "instruction_after_reset": "IDCODE",
    "instructions": [
     {"name": "IDCODE", "code": "0001", "register": "IDCODE", "bits": 32, "capture": "10005001"},
     {"name": "MBIST_RUN", "code": "1000", "register": "BYPASS", "bits": 1, "capture": "0"},
     {"name": "MBIST_STATUS", "code": "1001", "register": "MBIST_STATUS", "bits": 48, "capture": "status"},
     {"name": "BYPASS", "code": "1111", "register": "BYPASS", "bits": 1, "capture": "0"}
    ],
    "other_codes": "BYPASS",
    "idcode": {"value": "10005001", "version": 1, "part_number": "0005", "manufacturer": "000", "bit0": 1},
    "status": {
     "bits": 48,
     "first_out": "bit 0",
     "fields": [
      {"bit": 0, "flag": "done", "slice": "u_slice0"},
      ...
      {"bit": 32, "flag": "fail", "slice": "u_slice3", "macro_index": 5, "wrapper": "u_tags", "macro": "u_slice3/u_tags.u_macro", "cell": "fakeregfile_64x64", "words": 64, "word_bits": 64, "x": 12.744, "y": 247.968},

The codes, lengths and capture values come from the RTL (``scatter_pkg`` and
the TAP), the macro order from the slice's wiring of its wrappers, and the
macros and their places from the final DEFs.

The netlist scan and BIST simulations read these same files. The shift run
takes each chain's length and polarity from them and traces the netlist
against their order, and the BIST run takes every code and register length
from the map and checks each of the 42 fail flags with a fault in its own
macro (Checks beside sign-off, Scan shift and Memory BIST through the TAP).
