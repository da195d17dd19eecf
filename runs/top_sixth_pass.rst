Top sixth pass: the write handshake's pins, glue cells and the eco margin
========================================================================

The fifth pass left the top's placed WNS at -41.0 ps against the target of
about -32 ps, on a path that ran from ``host_wr_ready`` over the host write
register's 265 um. Its whole sign-off run also showed ``in_flush_done`` and
``in_ready`` 71.6 and 43.2 ps late at SS, a hold miss at FF that the flow's
final stage had not seen, and 15 slew pins. This pass takes those on in the
flow alone; the RTL and the constraints did not change. All runs below are
the top's flow on eight threads, on the slice's unchanged views.

Placement
---------

Trials from the synthesis and floorplan of 8deb37a (the netlist of aea9241),
each adding one change to the one before:

.. list-table::
   :header-rows: 1

   * - trial
     - placed WNS (ps)
     - TNS (ns)
     - worst path
   * - fifth pass (aea9241)
     - -41.0
     - -9.3
     - ``host_wr_ready`` into ``write_word[77]``
   * - hold buffers out of the placement's setup repair
     - -47.0
     - -11.9
     - ``host_wr_ready`` into ``write_word[288]``
   * - and the write handshake at the middle of the write register's pins
     - -30.2
     - -1.46
     - ``read_checked_hit``, a lock compare
   * - and ``test_mode`` out of the glue cells' fence vote (0e94047 to
       e4f6ae8, and the sixth pass)
     - -18.4
     - -1.40
     - lock compares and ``write_word``

Hold buffers. The placement's setup repair had used 903 hold buffers
(HB1xp67) as plain buffers, one of them 43 ps on the worst path. The top now
names them in ``SETUP_DONT_USE`` for the place stage, and the later stages'
hold repair still uses them. A trial placement with the setting kept 170 of
them; its WNS moved from -41.0 to -47.0 ps, within the spread that the fifth
pass saw between placements, and the worst path stayed the same.

The write handshake. ``host_wr_ready`` selects the next value of each of the
576 bits of the host write register. Its pin stood in the middle 20 um of
the north edge at x = 283 um, while the register spread over x = 236 to
548 um, so its tree of inverters reached up to 265 um from the pin. With the
write handshake put at the middle of the write register's own pins after the
first pin placement (x = 379.6 um), the placed TNS fell from -11.9 to
-1.46 ns, and ``host_wr_ready`` left the list of the worst paths.

Glue cells. The place stage lets cells that synthesis left without a unit's
name join the fence of most of the cells that they meet, through nets of at
most 16 pins. ``test_mode`` reaches only the six slices and a few gates, so
it counted. It took the two OA21 gates that hold ``in_ready`` and
``in_flush_done`` low in reset into the north band, at y = 356 um, while
their registers and pins are in the south band: in the fifth pass's
sign-off run those outputs missed by 71.6 and 43.2 ps, on a path that went
from the south band to the north and back. With ``test_mode`` not counted,
the gates stand beside their registers, and the placed WNS reads -18.4 ps.

The first trial placement, timed again in a session of its own, showed
register-to-register paths of -34.7 ps (the lock compare into
``write_checked_hit``) under the ready's path, so the lock compares are next
in line.

Clock tree trials
-----------------

Two trials of the tree stage, each against the tree of the same placement
with the standing settings:

.. list-table::
   :header-rows: 1

   * - setting
     - placement
     - latency at SS (ps)
     - WNS after the stage (ps)
     - hold after the stage (ps)
   * - standing settings
     - centred write handshake
     - 259.4 to 559.0
     - -97.1
     - +0.8
   * - skew limit 45 ps instead of 78
     - the same
     - 334.8 to 628.8
     - -135.7
     - -39.6
   * - standing settings
     - and ``test_mode`` out of the vote
     - 263.1 to 568.4
     - -99.2
     - +0.7
   * - tree cells at most 75 um apart instead of 150
     - the same
     - 306.6 to 606.2
     - -83.9
     - -6.4

The builder kept 68 and 74 ps back for what cells, legalizing and routing
may add, and with the lower skew limit built a deeper tree. Both make every
top register later, which costs the host port's paths their derates, so
neither was taken further.

Eco margin
----------

On a trial layout of this pass (the one with the centred write handshake,
before the glue change), sign-off's slack and electrical checks found 10
pins over the slew limit at SS, 1 to 29 ps over, where the eco stage's own
extraction left none. With a margin of 10% of each limit
(``ECO_SLEW_MARGIN``), the eco stage's second round repairs too. Setup and
hold stayed as they were: -170.3 ps and +2.7 ps, against -170.3 ps and
+2.6 ps without it.

The same trial layout read in sign-off: setup -198.5 ps at SS
(``host_rd_ready`` into ``host_rd_addr[37]``; 2,754 endpoints, 208.7 ns),
-78.4 ps at TT and -11.7 ps at FF; output setup -136.3 ps at SS on
``in_ready`` (52 endpoints), which the glue change is for; hold at FF met
(+6.3 ps on ``host_rsp_data``). Its clocks check was stopped before it
ended. That setup path had a 96 ps and a 53 ps hold buffer on the ready's
shared tree, since every load of the ready needs hold at FF, and the read
register was reached 78 ps earlier than the reference register with the
derates on both.

Port budgets on the stages' wires
---------------------------------

A whole sign-off run was started on the flow of 04ead8a (the changes
above) and stopped after its slack and electrical checks, 27 minutes in,
once they had shown the flow and sign-off apart on hold::

   OPEN  electrical   20 of 25 items passed
           fail slew/func/SS: 1 pins over; worst rebuffer36852/A 0.3294 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[85]
   OPEN  slack        68 of 84 items passed
           fail setup/func/SS: -0.16274 ns, u_slice0/req_flush_done to gen_relay[0].flush_done_q; 3195 of 89154 endpoints miss, by 196.6 ns in all
           fail output_setup/func/SS: -0.01277 ns, u_host_merge.host_rsp_ready to host_rsp_ready; 2 of 640 endpoints miss
           fail setup/func/TT: -0.058076 ns, host_wr_ready to u_host_merge.write_word[42]; 787 of 89154 endpoints miss
           fail setup/func/FF: -0.005035 ns, host_wr_ready to u_host_merge.write_word[42]; 31 of 89154 endpoints miss
           fail hold/func/FF: -0.016859 ns, host_rsp_data[48] to u_host_merge.intake_data[48]; 251 of 89139 endpoints miss

Against the fifth pass's run, ``in_ready`` and ``in_flush_done`` now pass,
and one slew pin is left instead of 15. Two things are new. The chain that
ends on lockup latch ``scan_lockup_85`` drove ``scan_out[85]`` directly,
since the tree stage buffered the ports before the chains were stitched; it
now buffers them again after stitching (4f658e7). And hold at FF missed by
16.9 ps where the flow's final stage had read +2.7 ps.

The SDC's helper picks the port budgets' reference register, the one
nearest the mean clock arrival, from the arrivals that the timer holds when
the SDC is read. The tree, route, eco and final stages read the SDC before
their parasitics, and in the eco and final stages that meant clock nets
without wires. Timed again with the SDC read after the final SPEF, the same
database read -12.8 ps of hold on ``intake_data[48]`` and -160.8 ps of
setup, against +2.7 ps and -170.3 ps, and sign-off's -16.9 ps and
-162.7 ps. With ``PORT_BUDGETS_ON_WIRES`` those stages now read the
constraints again on their wires, and the parasitics after them
(00c59fa). A trial of the whole top flow with that setting:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
   * - tree (5,159 hold buffers)
     - -99.0
     - -94.7
     - -3.2
   * - global routes, after hold repair (10,704 buffers)
     - -214.7
     - -296.4
     - 0.0
   * - eco stage, routed and after its repair (915 hold buffers)
     - -187.4, -187.3
     - -249.2, -253.3
     - -13.6, +0.2
   * - final
     - -187.4
     - -244.9
     - +0.3

The eco stage now sees the hold miss that sign-off sees and repairs it,
and pays for it in setup on the same host port paths: 17 ps of WNS, with
TNS about the same.

Scan outputs
------------

The port buffering after stitching first put the 36 new buffers beside the
chains' lockup latches (d0ee97f). As cells under set_dont_touch they kept
their long wires to the west edge from repair: ``scan_out[95]``'s buffer
drove 147 fF, and the final stage read 1,110 ps of slew and -772.5 ps of
setup there. Each now stands at its pin, so that the wire from the chain's
end is the one that repair buffers (b89aca7). Outputs whose net also feeds
a scan input behind the port buffer, as ``host_rd_addr[0]``'s does, are
left as they are; the stopped run above did not flag them.

Sixth pass
----------

The flow of b89aca7 built the top from synthesis on the slice's unchanged
views in 11 min 33 s on eight threads (``make gds-top views-top``). The
slice's rebuild under the changed pin, place, tree, route and final scripts
gave its placed and final DEF, GDS, LEF and Liberty views byte for byte as
before. The floorplan check passes all 45 rules on it.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
   * - placement
     - -18.4
     - -1.40
     -
   * - tree (5,166 hold buffers)
     - -97.6
     - -97.1
     - -3.9
   * - global routes, after hold repair (9,837 buffers)
     - -174.8
     - -236.9
     - -5.2
   * - eco stage, routed and after its repair (612 hold buffers)
     - -187.7, -187.9
     - -194.2, -194.3
     - -2.9, +2.0
   * - final
     - -187.8
     - -190.3
     - +2.0

The first global route had no gcell edge short (136 over the adjusted
capacity, all with free tracks), and the detailed route left no violation.
The final stage reports no slew or load miss. Its worst paths are the
``host_rsp_data`` inputs into the intake register, where the eco stage now
repairs the hold that sign-off sees and setup pays for it.

Whole sign-off run
------------------

The top's whole run from b89aca7 took 2 h 25 min on six jobs. It ended in
SIGNOFF OPEN with 26 checks passed, among them DRC, LVS, routing,
crossings, equivalence, IR drop (1.37% on VDD, 1.43% on VSS), sdc,
constrained, exceptions, levels, goals (the first field at 17 cycles),
bench, coverage, gate-level simulation and mutants (28 of 30, 20 of 20)::

   OPEN  electrical   21 of 25 items passed
           fail slew/func/SS: 6 pins over; worst rebuffer18815/A 0.3384 ns (at most 0.32)
   OPEN  slack        68 of 84 items passed
           fail setup/func/SS: -0.17825 ns, host_rsp_data[117] to u_host_merge.intake_data[117]; 2353 of 89154 endpoints miss, by 166.1 ns in all
           fail output_setup/func/SS: -0.011769 ns, u_host_merge.host_rd_valid to host_rd_valid; 2 of 640 endpoints miss
           fail setup/func/TT: -0.050531 ns, host_wr_ready to u_host_merge.write_word[233]; 807 of 89154 endpoints miss
           fail setup/func/FF: -0.002201 ns, host_wr_ready to u_host_merge.write_word[256]; 16 of 89154 endpoints miss
           fail hold/func/FF: -0.008285 ns, host_rsp_data[230] to u_host_merge.intake_data[230]; 64 of 89139 endpoints miss
   OPEN  clocks       23 of 32 items passed
           fail port_skew/func/SS/clk: 0.044989 ns (at most 0.032), u_host_merge.intake_data[329] at 0.6158, mean 0.5708; 347 of 2326 port registers over

.. list-table::
   :header-rows: 1

   * - check
     - fifth pass (aea9241)
     - sixth pass (b89aca7)
   * - placed WNS, TNS
     - -41.0 ps, -9.3 ns
     - -18.4 ps, -1.40 ns
   * - setup at SS, func
     - -153.1 ps, 2,873 endpoints, 177.9 ns
     - -178.3 ps, 2,353 endpoints, 166.1 ns
   * - setup at TT and FF, func
     - -44.7 ps, passes
     - -50.5 ps, -2.2 ps (16 endpoints)
   * - output setup at SS, func
     - -71.6 ps (``in_flush_done``, ``in_ready``)
     - -11.8 ps (``host_rd_valid``)
   * - hold at FF
     - -4.2 ps, 39 ``host_rsp_data`` inputs
     - -8.3 ps, 64 ``host_rsp_data`` inputs
   * - shift: setup, output setup at SS
     - both pass
     - both pass
   * - slew pins at SS, TT, FF
     - 15, 6, 5
     - 6, 0, 0
   * - port skew at SS, TT, FF (at most 32 ps)
     - 41.7, 41.5, 43.3 ps
     - 45.0, 46.2, 45.6 ps
   * - drop, VDD and VSS; power
     - 1.37%, 1.43%; 352.2 mW
     - 1.37%, 1.43%; 352.7 mW
   * - checks passed
     - 25
     - 26

The placement now meets its target with room, and ``in_ready`` and
``in_flush_done`` no longer miss. The slew pins fell from 15 to 6, all at
SS and 0.4 to 18.4 ps over. The setup miss at SS grew by 25 ps on fewer
endpoints and less in all: the eco stage now repairs the hold that sign-off
sees on the host response inputs, on the same paths. Hold at FF still
misses by 8.3 ps where the flow read +2.0 ps, a gap of about 10 ps
against 20 ps before, which was not traced further. One difference is
known: the flow picks one reference register for both corners, as the
SDC's helper does in a session with both, while sign-off picks the
register nearest the mean at each corner in a session of its own. Port skew grew by 3 ps: the intake
register, behind its clock gate's subtree at the north edge, is reached
45 ps after the mean.

Where the host port's time goes is as the fifth pass found: a tree of about
570 ps at SS, whose derates the port paths share with nothing, against a
224 ps window that hold at FF also draws on. This pass did not change the
tree; its two trials made it deeper.
