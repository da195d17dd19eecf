Trial static drop of both levels
================================

The drop limit is 0.6% inside a slice and 1.8% at the top, at the workload's
own power. Before routing we ran ``make ir-trial`` on the placed levels to
size the top's M8 and M9. Power is an estimate: the typical corner, every net
toggling on 0.2 of the cycles, and 4 mW more on each macro. The slice's
estimate then feeds the top, where each slice draws it through its M6 pins.
The slice is fed at its M6 pins and the top at its bumps, each bump a source
the size of its 16 um pad. All figures below are estimates.

Slice
-----

The slice draws 141 mW in the trial (29 mW of it in the macros). On RTL
475affc:

.. list-table::
   :header-rows: 1

   * - net
     - median (mV)
     - 99th percentile (mV)
     - worst cell (mV)
   * - VDD
     - 1.00
     - 1.82 (0.26%)
     - 7.91 (1.13%)
   * - VSS
     - 1.00
     - 1.79 (0.26%)
     - 7.50 (1.07%)

The worst cells all stand next to a macro. The analysis hangs each macro's
current on the M1 rails beside it (it reports the macros themselves at 20 mV,
on M1), whereas the macros take their supply from M4 bars under the M5
straps, so we take the cells away from the macros as the slice's figure and
leave the macros' own figure to sign-off. The M5 and M6 straps stay as
planned.

Top
---

On the placed top of the RTL just before 0e58197 (1.04 W in all), with the
first grid, and then with other straps over the same placement:

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - M8 and M9
     - VDD median (mV)
     - 99th percentile (mV)
     - worst cell (mV)
   * - 10.8 um
     - 1.6 um on 8 um
     - 10.0
     - 17.7
     - 41.3
   * - 10.8 um
     - 1.6 um on 4 um
     - 5.2
     - 10.6
     - 33.4
   * - 5.4 um
     - 1.6 um on 4 um
     - 4.6
     - 9.0
     - 32.1

M8 and M9 take at most 2 um a strap, so the mesh of 1.6 um on a 4 um pitch
(80% of each layer) is as dense as these layers go. We kept it, with M7 on
5.4 um, which still leaves about two thirds of M7 over the slices for signals.

On RTL 475affc with that grid (1.03 W) the cells read 4.1 mV at the median,
8.1 mV (1.16%) at the 99th percentile and 33.9 mV (4.84%) at worst on VDD,
and 4.0, 8.9 and 30.9 mV on VSS. The worst cells are in the beat FIFOs of the
south band and the middle channel, where 2,048 flops a slice stand in a
channel 10 um wide and the trial clocks every one of them each cycle.

So with this power the top stays under its 1.8% for 99% of the cells, and
the FIFO channels are over it. The next step there is a denser M5 and M6 in
the channels, and power from the workload run with the clock gates' real
enables instead of a flat activity.

Not checked
-----------

The analysis reads M8 and M9 with the resistances set in the trial script
(8.4e-3 and 8.9e-3), since the platform gives them none. Drop inside the
slices is not in the top's figures, and the two add.
