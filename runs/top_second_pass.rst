Top: second routed pass
=======================

What the first pass's sign-off said about timing
------------------------------------------------

Before changing anything we sorted the first whole run's setup misses at
SS in func (683f2c5, 6,021 endpoints) by where they start and end, and read
the clock arrival of every register by region from the same run's timing
facts.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``u_ingress_dispatch.head_data``
     - the six beat FIFOs
     - 895
     - -53
   * - the relays' ``req_data_q``
     - ``u_host_merge`` stream queues
     - 811
     - -567
   * - ``host_wr_ready``
     - ``u_host_merge.write_word``
     - 576
     - -249
   * - ``host_rsp_data``
     - ``u_host_merge.intake_data``
     - 512
     - -239
   * - ``in_data``
     - skid and head registers
     - 1,009
     - -140
   * - FIFO
     - FIFO
     - 406
     - -128
   * - stream queues
     - lock table addresses
     - 464
     - -124
   * - ``scan_in``
     - ``scan_in_q``
     - 98
     - -615

.. list-table:: Clock arrival at the registers (ps)
   :header-rows: 1

   * - registers
     - count
     - SS min, mean, max
     - FF min, mean, max
   * - all
     - 43,240
     - 543, 601, 693
     - 352, 395, 472
   * - ``u_host_merge``
     - 24,295
     - 584, 608, 640
     - 376, 401, 431
   * - beat FIFOs
     - 14,220
     - 543, 587, 665
     - 352, 382, 451
   * - relay of slice 2
     - 583
     - 594, 646, 658
     - 380, 435, 448
   * - ``scan_in_q``
     - 108
     - 592, 635, 672
     - 379, 416, 445

The spread itself is moderate, but the whole tree is about 600 ps deep at SS,
since each slice's pin is reached early by the slice's own insertion delay.
Port budgets count from the registers' mean arrival, and with 5% early and
late derates on that depth a port path loses about 60 ps at SS before any
wire. The host port's inputs are then left with about 127 ps for their path
at SS, and hold at FF asks about 70 ps of the same path. The hold repair
gave ``host_rsp_data[5]`` three delay cells, 103 ps at FF and 310 ps at SS:

::

   host_rsp_data[5] (in)                          1060.22
   hold45108/Y (HB3xp67_ASAP7_75t_R)      79.34   1170.35
   hold52783/Y (HB4xp67_ASAP7_75t_R)     114.67   1285.08
   hold75295/Y (HB4xp67_ASAP7_75t_R)     116.27   1401.48
   u_host_merge.intake_data[5]/D                  1401.61
                                                  -222.97   slack (VIOLATED)

The relays are clocked late among the top's registers, while each slice's
own registers, reached at the slice's pin plus its insertion delay, are
clocked about 90 ps before them. So a relay takes hold buffers on its way
in from the slice (1,506 of the 26,259 hold buffers of that layout end on a
relay's data input) and loses that skew again on its way out to the host
merge. The worst relay path also has no buffer at its flop: the relay's x1
scan flop drives 70 fF of wire, with a slew of 926 ps at the next buffer.

::

   gen_relay[0].req_data_q[176]/CLK   clock           714.14
   gen_relay[0].req_data_q[176]/QN    70.6 fF  331.88 1046.02
   rebuffer39069/Y (BUFx5)            45.2 fF  260.82 1531.14
   ...data_q[176]/D                                   1729.64
   clock network delay at the capture                  547.42 (after 640)
                                                      -567.47   slack (VIOLATED)

Where the hold buffers stand: 11,915 in the north band, 10,378 in the south
band, 3,950 in the middle channel. Besides the relays, the FIFOs' scan and
data inputs (about 4,300 chain ends), the stream queues' scan inputs (981),
the host port's response inputs (512) and the ingress skid and head
registers (825) take most of them.

An RTL trial gave each group of 72 bits of the host write register its own
copy of the valid bit, so that ``host_wr_ready`` would drive eight load
enables instead of one of 576 loads. On a synthesis and placement of the
top with the slice's views held (the grid of this pass), the write register
stayed at -74.6 ps (-75.0 without the copies): the repair still built an
inverter, an AO21x1, a second inverter and three buffers between the pin and
the multiplexers, about 250 ps. The trial was not kept. The placed WNS of
the top has been -68.6 to -75 ps on this path since the first placement,
against about 5% of the period (-32 ps).

None of this is mended in this pass. A shallower top tree, or the relays on
a branch of their own that is clocked earlier, would help the ports, the
relays and the hold buffers together, and needs tree trials of its own.

What changed for this pass
--------------------------

- The bench turns the design's assertions on only after ``rst_n`` has been
  low for four cycles (a4c07c6). The top's gate-level runs on the first
  pass's netlists then pass 24 of 24.
- The scan stitcher renames the input stage's net when a chain takes it
  over (3ddd4f1), which was the structure failure and the three failing
  chains of the shift simulation.
- The top's grid has M7 straps every 2.7 um and M8 and M9 meshes of narrow
  straps (9d24911, ``top_grid_trial.rst``).

The slice was rebuilt from the same inputs and came out the same: its final
DEF and its LEF and Liberty views are identical to those of the rebuild at
1a406a7.

Layout
------

The top of 9d24911 was built again from synthesis, on the slice's
unchanged views, with ``make gds-top views-top``.

.. list-table::
   :header-rows: 1

   * - stage
     - first pass (9060323)
     - second pass (9d24911)
   * - place, WNS with ideal clocks
     - -68.6 ps
     - -75.0 ps
   * - tree stage, WNS after its repair
     - -124.9 ps
     - -161.4 ps
   * - hold buffers from the tree stage
     - 7,601
     - 6,010
   * - first global route
     - 8% of the die over 115%, up to 141%
     - 8% of the die over 115%, up to 152%
   * - detailed route, after the eighth iteration
     - 4,650 violations
     - 1,467 violations
   * - final stage's rule check
     - 4,529 violations
     - 1,402 violations
   * - faults that stop extraction
     - 879
     - 395
   * - setup and hold on estimated wires
     - -225.5 ps, +22.7 ps
     - -215.3 ps, +23.8 ps

The detailed route went from 59,569 violations after its first iteration to
1,019 after the sixth, and then rose again to 1,467 in its last two. The
south band's hot spot of the first pass is nearly gone (67 violations), and
so are the M8 and M9 spacing faults. 1,100 of the 1,402 lie where the middle
channel meets the first column channel (x = 150 to 200 um, y = 160 to
200 um), on nets between the relays of slice 0 and their repair buffers and
between chains of repair buffers. The views stage stops, since the top has
no extracted parasitics to write its timing views from.

Sign-off
--------

``make signoff-top`` ran from 4214d37 on this layout, six jobs at a time,
in 2 hours 32 minutes. A first attempt at eight jobs, beside a rehearsal of
CI, was stopped by the kernel for want of memory after 25 minutes, with the
command's own process at 14 GB. The run completed every check, DRC on 453
windows included.

::

   SIGNOFF FAIL scatter_engine (not signed off): 17 passed; failed: ir, clocks, sdc,
     constrained, exceptions; open: routing, drc, lvs, parasitics, slack, electrical, goals
   PASS  structure    7 of 7 items passed
   PASS  crossings    15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  slack        64 of 84 items passed
           fail setup/func/SS: -0.56766 ns (at least 0), u_host_merge.column_rsp_data[33]$_DFF_P_/QN
             to gen_relay[0].rsp_data_q[33]$_DFF_P_/D; 3944 of 89045 endpoints miss, by 277.2 ns in all
           fail hold/func/FF: -0.008184 ns (at least 0), host_rsp_data[385] to
             u_host_merge.intake_data[385]$_DFF_P_/D; 104 of 89029 endpoints miss
   OPEN  lvs          5 of 7 items passed
           fail shorts: 125 shorts
           fail opens: 1 of 134478 nets open: net3320
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row scatter_engine:ir: remove the row
   OPEN  routing      3 of 35 items passed
   OPEN  drc          3 of 10 items passed
           fail rule/M4.S.2: 248 of 'Min. horizontal spacing between M4 : 40nm'
   ERROR sdc          0 of 1 items passed, 9119 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

.. list-table::
   :header-rows: 1

   * - check
     - first whole run (683f2c5)
     - second whole run (4214d37)
   * - structure
     - 3 nets with two drivers
     - pass
   * - gate-level runs
     - 0 of 24
     - 24 of 24
   * - setup at SS, func
     - -614.7 ps, 6,021 endpoints
     - -567.7 ps, 3,944 endpoints
   * - hold at FF
     - -18.0 ps, 248 endpoints
     - -8.2 ps, 104 endpoints
   * - shorts and opens in the GDS
     - 199 and 2
     - 125 and 1
   * - routing findings
     - about 5,100
     - 1,762
   * - slew over 320 ps at SS
     - 287 pins
     - 336 pins
   * - static drop, VDD and VSS
     - 2.05% and 1.82%
     - 1.36% and 1.43% (pass)
   * - DRC
     - not finished
     - 7 rules fail, 283 markers
   * - power at the workload
     -
     - 352.8 mW
   * - lines and branches covered
     - pass
     - 99.5% and 98.9%
   * - mutants caught, all and control
     - not reported
     - 90% and 85%

The drop check passed both rails, and failed only on its pending row, which
was removed after the run. The four timing checks that rest on the audit
sessions (clocks, sdc, constrained and exceptions) had no verdict: the
audit of func at SS took 60 minutes beside the DRC windows and finished,
and those of shift, capture and bist were stopped at the 60-minute limit.
The configuration now gives the top a patience of 6 (10dc2c9), and a run of
those four checks alone was started from that commit after the whole run,
with nothing else on the machine. After an hour, its audits of func and
shift at SS had run for 39 minutes without finishing, and the run was
stopped to leave the machine to a rehearsal of CI, so the four checks still
have no verdict at the top.

The worst setup path now runs from the column stage into slice 0's relays
through a weak delay cell that a repair left as a buffer on 60 fF of wire:

::

   rebuffer6511/Y (BUFx5_ASAP7_75t_R)       38.4 fF  85.1    954.6
   rebuffer38845/Y (HB1xp67_ASAP7_75t_SL)   60.3 fF 342.9   1356.6   slew 1004.4
   gen_relay[0].rsp_data_q[33]/D                     203.8   1560.4
   library setup time                                -184.8
                                                     -567.7   slack (VIOLATED)

The relay path that was worst on the first pass now meets (+95.2 ps). Sizing
after the route, on extracted wires, and the layout of the middle channel's
junction with the first column channel are the next steps.

The project's own checks on this layout: all 108 chains shift through the
final netlists, the BIST through the TAP passes with all 42 macros and finds
the faulty one, the four-state reset check passes, and the hold-buffer share
is 6.14%. Flat timing (func SS -568.5 ps, FF hold -16.1 ps), the clock tree
(535.1 to 677.9 ps at SS, spread 142.8 ps) and the south band's width
(23.76 um against 12 um, which the first pass's record had missed) fail.
Every miss stands in ``signoff/pending`` with its figure.
