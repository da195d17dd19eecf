Top: the beat FIFOs in a south band of their own
=================================================

On the floorplan of 475affc the top placed with a miss of about 1 ns, and its
trial global route ended with 1.6 million tracks of overflow, mostly on M2, M4
and M6. We repeated that floorplan on the RTL of 45306ec and the slice's views
of that morning, and took every run below from the same netlist, so that only
the floorplan and the placement script differ.

::

   M2             1342703       1314720           97.92%            19 /  0 / 425095
   M4             1633627       1626431           99.56%            14 /  0 / 433431
   M6             1047079       1245787          118.98%            34 /  0 / 476741
   M7             4212686       1842333           43.73%             0 / 11 /  77668
   Total         11883178       8509547           71.61%            67 / 76 / 1608355

Counted by region, most of the overflow lay inside the slices' outlines, where
the top has no horizontal layer at all, and in the column channels. The
placement showed why. With three FIFOs in a 10.8 um middle channel, the 512-bit
ingress register sat in the column channels between the two bands (its cells
stood from y = 19 to 137 um), the TAP was split between the west strip and
column channel 0, and the relay
registers of the south row, which had no fence, were spread over the west
strip and both column channels. Every wire between them crossed a slice
sideways.

Fixes
-----

The south band is an edge band, so we sized it like the north band: from the
cells of the ingress register and all six FIFOs (7,755 um2 with scan twins and
14% for the tree and repair, at 60% over the 525 um core width, 24.6 um) and
from the beat's crossings (572 wires at each column boundary over 30.8 tracks a
um, 18.6 um). The cells win, and the band is 25.92 um on the slices' 2.16 um
grid. Each column's two FIFOs are fenced under that column, the ingress
register and dispatch over the middle column, and the ``in_*`` pins are kept
to the middle 240 um of the south edge, so that the six FIFOs' flags and push
enables meet half way. The middle channel keeps the south row's relays and the
flush completion register, the TAP and ``mbist_top`` are fenced in the west
strip, and the clock, reset, JTAG and test control pins sit on the west edge
at the height of the middle channel.

Three faults of the placement script turned up on the way:

- The legalizer keeps every cell that is not a member of a fence out of it.
  Glue cells that synthesis names only by number (the inverter behind each
  relay register, for example) and every repair buffer were therefore pushed
  into the column channels. Glue cells now join the fence of most of the cells
  that they meet (3,864 did), and the fences are dropped once global placement
  has used them, before repair.
- Wires were estimated with the platform's mean of all layers (32 ohm a um),
  so every slice crossing looked slow and got a slew buffer, which could only
  stand in a column channel. The long runs of the top cross the slices on M7
  and the bands on M4 and M6, so the top now estimates horizontal wires on M4
  and vertical ones on M7.
- ``repair_design`` buffers long wires for slew and load only, which left a
  reset that crosses the die at -385 ps. The top now gets a setup repair after
  the electrical one. A trial without it (on the later floorplan) ended at
  -514 ps and 230,123 tracks of overflow, so the repair also undoes many of
  the electrical repair's detours.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - south band (um)
     - die (um)
     - overflow
     - WNS placed (ps)
     - TNS placed (ns)
   * - floorplan of 475affc
     - 10.8
     - 527.5 x 395.3
     - 1,608,355
     - -994
     - -1,413
   * - six FIFOs in the south band
     - 25.92
     - 527.5 x 412.6
     - 1,960,115
     - -1187
     - -1,479
   * - ingress register fenced, wires on M4 and M7
     - 25.92
     - 527.5 x 412.6
     - 1,282,893
     - -753
     - -311
   * - relays over their slices, setup repair
     - 25.92
     - 527.5 x 412.6
     - 683,866
     - -391
     - -66
   * - glue joins fences, fences dropped before repair
     - 25.92
     - 527.5 x 412.6
     - 29,274
     - -194
     - -8.2

The second row is worse than the first because its unfenced ingress register
and glue still went to the column channels. In the last row the two column
channels hold 458 um2 of cells instead of 3,342 um2. The outline is 1.28 to 1,
from 1.33, since both bands grew; it stays as near 3:2 as two rows of 164 um
slices and a 12 um channel rule allow.

Not checked
-----------

The floorplan check fails on the south band (25.92 um against its 12 um rule
for channels), since it still holds the south band to the rule of the
channels between slices. Hold, the clock tree and detailed routing were not
run.
