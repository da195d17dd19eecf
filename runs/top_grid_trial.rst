Top: grid trials after the first routed pass
============================================

The first routed top (flow of 9060323) had 2.05% of static drop on VDD and
1.82% on VSS against the top's 1.8%, and the router's rule check found 476
spacing faults on M8 and M9 (286 on M9, 190 on M8), one beside each strap.
The kit's spacing table asks 1.0 um beside a strap of 1 um or wider over a
run of 1.8 um, and 0.5 um beside one of 0.5 um or wider. The grid had 1.6 um
straps 0.4 um apart.

How the trials were run
-----------------------

Each trial takes sign-off's own drop script for VDD from that run (the
routed database, the workload's power of every instance and the resistance
of every layer), rips the grid up, builds it again from
``flow/scatter_engine/pdn.tcl`` with other strap settings, and solves. The
bump points of each new grid come from ``flow/scatter_engine/bumps.py`` on a
floorplan made with the same settings, drawn as squares of the strap's
width, as sign-off drew them for the first grid. The first row repeats
sign-off's figure exactly, so the method holds for that grid.

.. list-table::
   :header-rows: 1

   * - M7 straps (width, pitch)
     - M8 and M9 straps (width, spacing, pitch)
     - worst VDD drop
     - spacing rule
   * - 0.544 um, 5.4 um
     - 1.6, 0.4, 4.0 um (first grid)
     - 14.4 mV, 2.05%
     - broken beside every strap
   * - 0.544 um, 5.4 um
     - 0.48, 0.08, 1.12 um
     - 14.7 mV, 2.10%
     - met
   * - 0.544 um, 5.4 um
     - 1.6, 1.0, 5.2 um
     - 16.3 mV, 2.33%
     - met
   * - 0.544 um, 2.7 um
     - 0.48, 0.08, 1.12 um
     - 9.6 mV, 1.36%
     - met

The worst points are the slices' supply pins, 13 to 14 mV down in the outer
columns and 10 mV in the middle one, while the cells in the channels sat
about 6 mV down. The mesh's coverage moved the drop little, and twice as
many M7 straps took a third of it off, so most of the drop lies between the
M8 mesh and the slices' M6 pins. The flow now builds the last row's grid
(9d24911). Its M7 straps take 40% of M7, where the first routed pass used
10% of M7's tracks for signals.

Not checked
-----------

Only VDD was solved in the trials. The whole sign-off run of the second
routed top (from 4214d37), routed with this grid, reads 1.36% on VDD and
1.43% on VSS, and passes its drop check. The router's rule check of that
layout has no spacing fault left on M8 or M9.
