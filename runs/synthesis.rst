First synthesis of the slice and the top
========================================

Both levels were synthesized from the RTL at commit 50060e9 with the
project's synthesis script (see ``tools/``), on three threads, against the
flow constraints of each level. The cells are the SS corner of ASAP7 in LVT,
RVT and SLVT, with flops in LVT only and only of kinds that have a scan twin.
Registers keep their names and polarity, and each unit keeps its own group of
cells, so the counts below are by unit instance. The top was synthesized with
the slices as black boxes. Each run took under half a minute.

Slice at LANES = 4
------------------

The slice comes to 73,174 cells, of which 15,602 are flops and 7 are the
SRAM macros. SLVT cells are 13.1% of the standard cells, well under the
specification's 32%.

.. list-table:: Slice cells by unit, LANES = 4
   :header-rows: 1

   * - unit
     - cells
     - flops
     - inverters
   * - ``u_pack`` (pack shifter)
     - 16,072
     - 2,157
     - 2,516
   * - ``u_combine`` (write-combining buffer)
     - 13,385
     - 3,958
     - 1,929
   * - ``u_sequencer``
     - 11,539
     - 1,477
     - 1,548
   * - ``u_extractor``
     - 7,412
     - 1,838
     - 982
   * - ``u_table_control`` (descriptor table)
     - 7,171
     - 2,865
     - 495
   * - slice level (four conversion lanes, shared inverters)
     - 6,511
     - 0
     - 5,655
   * - ``u_request``
     - 4,117
     - 1,164
     - 298
   * - ``u_ingress``
     - 3,617
     - 1,234
     - 976
   * - seven SRAM wrappers with their macros
     - 3,115
     - 842
     - 98
   * - ``u_mbist``, ``u_staging``, ``u_reset``
     - 235
     - 67
     - 44
   * - total
     - 73,174
     - 15,602
     - 14,541

About one cell in five is an inverter. The flops with a scan twin
(DFFHQN) have only an inverted output, and because registers must keep their
polarity for the equivalence checks, most flops need an inverter behind them.
A register bank with a load enable also needs a multiplexer on every bit. The
top's RTL clock-gates its wide banks, which removes that multiplexer, and the
slice's RTL does not yet. With clock gates inferred on the slice's enables as
a trial (not kept), the slice fell from 73,174 to 58,805 cells.

Placed instances and the choice of LANES
----------------------------------------

LANES was set to each accepted value in a scratch copy of the package, and
the slice synthesized again. The placed count is estimated from the first
placement of the LANES = 4 netlist, which had 86,661 instances before the
clock tree: 3,182 tap and end cells on a 28,677 um\ :sup:`2` core, and 10,646
buffers from timing and slew repair (14.5% of the cells, with the clock still
162 ps short). To that we add one clock buffer for 20 sinks, 0.28 hold buffers
a flop for shift (800 for 2,900 flops on ASAP7), and 3 hold buffers on each of
the 886 macro inputs that are not tied. Taps scale with the synthesized area.

.. list-table:: Slice by LANES (synthesized, then estimated as placed)
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - area (um\ :sup:`2`)
     - taps
     - repair
     - tree
     - hold
     - placed
     - against 50,000
   * - 2
     - 60,132
     - 13,652
     - 12,987
     - 2,772
     - 8,719
     - 683
     - 6,481
     - 78,787
     - +58%
   * - 3
     - 66,399
     - 14,627
     - 13,842
     - 2,955
     - 9,628
     - 731
     - 6,754
     - 86,467
     - +73%
   * - 4
     - 73,174
     - 15,602
     - 14,907
     - 3,182
     - 10,610
     - 780
     - 7,027
     - 94,773
     - +90%
   * - 5
     - 79,931
     - 16,577
     - 15,797
     - 3,372
     - 11,590
     - 829
     - 7,300
     - 103,022
     - +106%

Each lane costs about 6,600 cells and 975 flops. No accepted value comes near
the plan's 50,000 instances, and LANES = 2 comes nearest at about 78,800. We
keep LANES = 4 all the same. The line-rate run has fields of 2.7 bytes on
average, about 96 fields in a message's 30 cycles: four lanes need 24
cycles, three need 32 and two need 48, so any value below 4 misses the
specification's line-rate goal, which is locked. At LANES = 4 the slice stays
within the locked ceiling of 100,000 cells (150,000 synthesized) and within
what sign-off fits on this machine. The count should come down once the
slice's wide banks are clock-gated like the top's.

Top level
---------

The top comes to 77,140 cells, of which 38,824 are flops and 125 are the
RTL's clock gates, against the plan's 35,000 instances as placed. SLVT is
2.1%. The FIFOs and request queues hold most of the flops: six 4-beat FIFOs
of 512 bits in the dispatch and twelve request queues in the host merge. An
earlier version of the top, before its RTL gated these banks, gave 142,573
cells.

.. list-table:: Top cells by unit, slices as black boxes
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_host_merge``
     - 48,357
     - 23,398
   * - ``u_ingress_dispatch``
     - 26,038
     - 15,298
   * - top level (port buffers and shared inverters)
     - 2,338
     - 0
   * - ``u_jtag_tap``, ``u_mbist_top``, ``u_reset_sync``
     - 407
     - 128
   * - total
     - 77,140
     - 38,824

By the same rates the top would place at about 101,000 instances, before
its taps. Once the slice's first timing views existed, the top was
synthesized again against them: 77,816 cells, with the slices' arcs timed.

Worst paths by unit
-------------------

These are the worst setup paths into each unit at the synthesized netlist,
timed with ideal clocks and buffered high-fanout nets, at 640 ps with 19 ps
of uncertainty. The synthesis estimate with wires put the slice 45 ps short
(``u_pack/queue_addr[0][72]`` to ``u_pack/hl_valid``) and the top 2 ps clear.

.. list-table:: Slice
   :header-rows: 1

   * - unit
     - slack (ps)
     - from
     - to
     - cells
   * - ``u_extractor``
     - -89
     - ``u_extractor/pick_shift[3]``
     - ``u_extractor/field_bytes[74]``
     - 7
   * - ``u_pack``
     - -74
     - ``u_extractor/field_size[4]``
     - ``u_pack/queue_value[0][90]``
     - 9
   * - ``u_sequencer``
     - -66
     - ``u_sequencer/addr_slot[2]``
     - ``u_sequencer/fetch_ptr[7]``
     - 18
   * - ``u_ingress``
     - -56
     - ``u_ingress/chunk_data[1]``
     - ``u_ingress/push_ptr[2]``
     - 8
   * - ``u_table_control``
     - -56
     - ``u_ingress/load_ptr[2]``
     - ``u_table_control/state[2]``
     - 21
   * - ``u_combine``
     - -54
     - ``u_combine/slot_valid[6]``
     - ``u_combine/slot_valid[28]``
     - 15
   * - ``u_mbist``
     - -33
     - ``u_mbist/address_q[1]``
     - ``u_mbist/address_q[2]``
     - 16
   * - ``u_stage_lo``
     - -11
     - ``u_sequencer/fetch_ptr[1]``
     - ``u_stage_lo/u_macro/ren_in``
     - 16
   * - ``u_request``
     - +9
     - ``u_combine/lookup[2]``
     - ``u_request/line_addr[0]``
     - 10
   * - data, tag and mask wrappers
     - +37
     - ``u_combine/slot_valid[6]``
     - macro address pins
     - 11

The paths of 7 to 9 cells miss on wide fan-out (shift selects of the
extractor and the field size into the pack queue) and want a copied or
earlier select. The others are too deep for one cycle. The staging read
enable reaches the macro pin through the BIST multiplexer behind 16 cells,
where the macro wants its input 55 ps before the clock: it should come
straight from a register.

.. list-table:: Top
   :header-rows: 1

   * - unit
     - slack (ps)
     - from
     - to
   * - ``u_host_merge``
     - -38
     - ``u_host_merge/gen_slice[1].gen_stream[0].u_queue/read_ptr[1]``
     - ``u_host_merge/write_cand_addr[32]``
   * - ``u_ingress_dispatch``
     - -10
     - ``u_ingress_dispatch/head_last``
     - ``u_ingress_dispatch/gen_fifo[2].u_fifo/at_depth``
   * - ``u_slice0`` to ``u_slice5``
     - -88
     - ``u_mbist_top/start_q``
     - ``bist_start`` pin of each slice
   * - ``u_jtag_tap``, ``u_mbist_top``
     - +148
     - ``trst_n``
     - recovery at the TAP's registers

The slice's ``bist_start`` arrives at 50% of the period from the west
strip, and the BIST controller decodes it before its first register, so the
slice's view asks for it earlier than the top can deliver. Registering
``bist_start`` on entry to the controller would remove both this path and
the controller's own miss.

Constraint changes during the run
---------------------------------

With ``test_mode`` free in the flow's constraints, its 40% input budget
reached every flop through the reset bypass, and that path set the slice's
worst slack. The bypass only matters in shift mode, where sign-off bounds
``rst_n`` to one cycle, so the flow's constraints now hold ``test_mode`` at 0.
At the top, with the slice's views read, ``scan_en`` was timed at 640 ps into
each slice's scan-enable tree. It changes only at the shift clock, where
sign-off times it, so the flow now cuts its setup and keeps its hold.

.. list-table:: Worst path before and after
   :header-rows: 1

   * - level
     - constraint
     - worst path
     - estimated slack
   * - slice (RTL at 6b4ec76)
     - ``test_mode`` free
     - ``test_mode`` to ``u_pack/hl_data[14]``
     - -228 ps
   * - slice (RTL at 6b4ec76)
     - ``test_mode`` held at 0
     - ``u_pack/window_half_2[5]`` to ``u_pack/hl_valid``
     - -90 ps
   * - top, slice views
     - ``scan_en`` setup timed
     - ``scan_en`` to ``u_slice0/scan_en``
     - -61 ps
   * - top, slice views
     - ``scan_en`` setup cut
     - ``u_ingress_dispatch/gen_fifo[4].u_fifo/occupied`` to ``.../at_depth``
     - -43 ps

What was and was not checked
----------------------------

The early sign-off run, which judges the constraints, exceptions and port
budgets of all four modes at three corners, gave SIGNOFF PARTIAL with every
check passing on the top's netlist with the slice's views, and on the first
placed slice with its chains stitched. On the synthesized slice alone it
failed only because the false path to ``scan_out`` matches no path before
the chains exist. The top's run used a placeholder for the generated power
sources and a ``macros`` entry for the slice in a scratch copy of the design
description, since neither was in the project yet. Crossings, equivalence
and hold were not run, no other LANES value was placed, and the placed
counts above are estimates from the rates given.
