Top: fences and pin placement
=============================

The first placed top (the RTL of the working tree just before 0e58197, the
slice's placed views) missed by 1.2 ns. Its cells were spread over every
channel: the request queues of a slice sat far from the column register that
they feed, and the worst path ran from a queue's read pointer through 22
repair buffers to ``u_host_merge.gen_column[2].data_q``:

::

   u_host_merge.gen_column[2].data_q[176]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  590.31 1822.67 -1232.36 (VIOLATED)

The plan puts the host merge in the north band and each slice's beat FIFO in
the band or channel under that slice, so we fenced them there by instance
name, sized the north band from the host merge's own cells (which made it
41 um instead of 24 um), and placed the pins a second time after a first
global placement. Fencing each column's queues over their own column made it
worse, since the lock table and line assembly then drifted away from both,
and one fence for the whole host merge was kept.

Slack after placement alone is set by long wires that only ``repair_design``
has buffered, so each variant was also given ``repair_timing -setup`` in a
separate session, with ``scan_en`` held at 0 (the SDC of that time timed its
setup at 640 ps across the die).

.. list-table::
   :header-rows: 1

   * - variant
     - WNS placed (ps)
     - TNS placed (ns)
     - WNS after repair (ps)
     - TNS after repair (ns)
   * - no fences
     - -1232
     - -15,343
     -
     -
   * - a fence per column for the queues
     - -3655
     - -27,648
     -
     -
   * - one fence for the host merge
     - -2250
     - -33,035
     - -948
     - -950
   * - the same, pins placed again
     - -2356
     - -27,569
     - -709
     - -667

With the pins placed again the host outputs (``host_wr_data`` at -948 ps)
left the list of worst paths. The flow keeps the FIFO fences, the host merge
fence and the second pin placement.

On the RTL of 475affc the placed top reads -1998 ps and -3,965 ns, and
-694 ps and -749 ns after the trial repair. The worst endpoints are now
``u_ingress_dispatch.in_ready``, ``skid_valid`` and the FIFOs' ``at_depth``:
the ready decision gathers the state of six FIFOs that stand under their
slices, up to 550 um apart, in one cycle. That wants a register stage in the
RTL, since the floorplan puts the FIFOs where the plan asks.

The top has 38,709 scan flops for 20 chains of at most 1,500, so its chains
hold 1,935 or 1,936 flops and the floorplan check fails on them, as at the
slice. ``TOP_SCAN_CHAINS`` would need to be 26 at least. The package has
since gone to 12 chains a slice and 28 at the top, and the flow takes its
counts from there.

Not checked
-----------

Hold (-7 ps with ideal clocks), the clock tree and routing. The slices are
timed by their placed views, with ideal clocks inside.
