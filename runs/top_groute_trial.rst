Top: trial global route over the slice's abstract
=================================================

The design review asked for a global route of the top with the slice's
abstract, recording the use of M7 over the slices and of the north band
(its finding on the 512-bit streams). ``make groute-trial`` routes the placed
top on M2 to M7 and measures both from the route guides. This run is on the
RTL of 475affc.

M7 over the slices is the share of M7 track length over a slice that the
guides take:

.. list-table::
   :header-rows: 1

   * - slice
     - M7 use
   * - ``u_slice0``
     - 25.6%
   * - ``u_slice1``
     - 32.6%
   * - ``u_slice2``
     - 18.8%
   * - ``u_slice3``
     - 29.4%
   * - ``u_slice4``
     - 30.4%
   * - ``u_slice5``
     - 15.9%

That is the plan's "about 30% of M7 over a slice" for the half-line streams.

The north band (41 um) at each column boundary, nets that cross it against the
tracks that it offers:

.. list-table::
   :header-rows: 1

   * - boundary
     - M2
     - M4
     - M6
   * - columns 0 and 1
     - 460 of 1,140 (40%)
     - 686 of 855 (80%)
     - 395 of 641 (62%)
   * - columns 1 and 2
     - 432 of 1,140 (38%)
     - 594 of 855 (69%)
     - 369 of 641 (58%)

About 1,540 nets cross the first boundary against the 632 that the band's
track count assumed, because the host merge is placed anywhere in its band
rather than with the column logic of each slice over its own column. The
band was sized from its cells (41 um) and not from its tracks (20.5 um), so
these still fit.

The route as a whole does not close. The report's final lines:

::

   M2             1370429       1299869           94.85%
   M4             1617454       1616550           99.94%
   M6             1043862       1251225          119.86%
   M7             4507395       1736937           38.54%
   Total         12228485       7558074           61.81%            35 / 69 / 1445103

The tightest area, (11.4, 157.3) to (13.7, 159.6) um, asked for 2,546% of
what detailed routing can fill, and 67.0% of the die was above 100%.

The resources of M2 to M6 are those of the channels and bands, since the
slices close M1 to M6. The channels are 10.8 to 11.7 um wide and hold the
top's 38,709 flops (the plan counted 35,000 instances in all), so their
horizontal layers are full. The tightest gcell is in the west strip, beside
``u_slice0``. The slice alone routes globally with no overflow
(21.9% of its resources).

This needs a decision on the plan: fewer flops at the top (the beat FIFOs and
request queues are 30,000 of them), or channels wider than 12 um.
