Design review
=============

The plan was reviewed before any design work by three passes that had no part
in writing it and read only the requirements and the plan. Each worked concrete
cases through it and reported faults that it could show. A second reading of
the plan later added three cases (R1 to R3). Every finding below changed the
plan, the specification or both, and none eases a requirement. A review of
the changed clocking plan (the top's tree priced and routed on M6 and M7,
after a tree designed by hand was tried and not taken) added eight cases, C1
to C8, worked with the kit's cell tables and estimated wires; most of them
stand open.

A finding is closed when the test or run named for it exists and passes. The
status column gives the state at the commit that last touched this table.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 20 10

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - 1
     - Slice B's full write of line L waits in the host write output stage
       with ``host_wr_ready`` low, and slice A's eviction read of L is
       granted and accepted first. A merges old data and its write later
       erases B's bytes. Two reads of L granted in consecutive cycles fail
       the same way.
     - serious
     - A line is locked when its read is granted. No read of a line is
       granted while a write of it is granted and not yet accepted, or is
       being granted in the same cycle (ordering rules 2 and 3).
     - ``line_protocol`` model, with a variant without rule 3 that must fail;
       bench run ``test=share``
     - closed: the model passes and its two variants without rule 3 lose an update; ``test=share`` passes, with a slice's own full write then partial write added
   * - 2
     - A flush of 64 partial lines returns 64 responses in 64 cycles, each
       needing a slot read and a write back, about 117 macro cycles in 64.
     - serious
     - Four merge buffers in flops. The slot is copied into a buffer when
       its read is issued and is free at once, and the response merges in
       the buffer.
     - bench run ``test=flush_all``; ``write_combine`` model
     - closed: ``test=flush_all`` passes; the pipeline model passes at the RTL's current stages
   * - 3
     - Loading a layout one word a cycle into a single register file costs
       F+3 cycles that cannot overlap, so two layouts in turn need 35 to 39
       cycles a message against 30.
     - serious
     - Two layout register files, the next layout loaded during the current
       message, a loaded layout kept until a descriptor write touches it.
     - bench run ``test=line_rate``, goal ``bench_line_rate_pct``
     - closed: ``line_rate_pct`` 100
   * - 4
     - After 64 messages each new partial line finds its slot full, and the
       slot stayed busy for a host round trip, so line rate fell to 21 to
       75%.
     - serious
     - The slot is freed when its line moves into a merge buffer, and
       evictions stall only while all four buffers are busy.
     - bench run ``test=evict`` (100-cycle read latency, stall count)
     - closed: ``evict_stall_cycles`` 6 in ``test=evict``
   * - 5
     - Full 5-beat messages at 2.7 bytes carry 4.75 lines each and need the
       host write channel every cycle.
     - serious
     - The line-rate run uses a 16-byte header and 256 bytes of records, so
       the write channel is 80% busy. The specification states that
       full-beat messages at 2.7 bytes are bound by the host port.
     - bench run ``test=line_rate``
     - closed: ``line_rate_pct`` 100
   * - 6
     - A response held by the host across ``rst_n`` and presented in the
       first cycle after it meets an empty lock table or a reused tag.
     - serious
     - The host controller is reset with the engine. A response whose tag
       has no read outstanding is dropped and sets ``host_rsp_stray``.
     - bench run ``test=reset``
     - closed: ``test=reset`` passes
   * - 7
     - A fault found by the last March element flips fail and done in one
       ``clk`` cycle, and a ``tck`` edge can catch done before fail.
     - moderate
     - Fail settles before done. Only done is synchronized, and fail is
       sampled after it as a qualified crossing.
     - bench run ``test=bist_fault``; netlist BIST simulation with a faulty
       macro; sign-off crossings check
     - open: ``test=bist_fault`` passes, on the RTL and on the slice's synthesized and final netlists in its signed-off run, whose crossings check passes; the top's whole run and the BIST simulation of its final netlist are still to pass
   * - 8
     - With 512-bit slice streams each south-row slice sends about 1,670
       nets over a north-row slice that has about 1,830 free M7 tracks.
     - serious
     - Slice streams and responses at 256 bits, lines assembled in the top,
       the two slices of a column merged first.
     - trial global route of the top with the slice's abstract, M7 and band
       usage recorded in runs/
     - closed: the top's trial route uses 1 to 13% of M7 over a slice (``runs/top_mbist_pins.rst``)
   * - 9
     - A square slice at 62% is about 133 um wide, and one edge had to hold
       about 150 um of macros.
     - serious
     - Staging pair back to back on the south centre line, descriptor table
       inboard, one data and one tag or mask macro at the north end of each
       side edge (about 75 um).
     - slice floorplan, held by the floorplan check in CI
     - closed: the slice floorplan holds all seven macros as planned and passes the floorplan check
   * - 10
     - With each rail fed from one bump per 5,000 um2 and about 2 W/mm2 in
       the macros alone, the top's static drop scales to 3.8 to 7.8%
       against its 1.8% share.
     - serious
     - A trial IR analysis on the first placed design sizes M8 and M9.
       Sources spread over each bump's pad, macro clocks gated when idle,
       register banks clock-gated.
     - trial IR runs at both levels, then sign-off's ir check
     - closed: the slice's signed-off run drops 0.52% against 0.6% (with the macros' M5 straps), and the top's second whole run 1.36% on VDD and 1.43% on VSS against 1.8%, after its first had 2.05% and trials on it set the M7 pitch (``runs/top_grid_trial.rst``)
   * - 11
     - About 1,100 macro inputs a slice need 50 ps of hold, which at several
       buffers an input reaches 7.7 to 9.1% of cell area.
     - moderate
     - Macro clock pins hang on the register tree after it is built, write
       masks are tied high, delay cells used where they beat buffers.
     - hold-buffer share measured after the first clock tree
     - closed: hold buffers 5.08% of cell area in the signed-off slice, and 6.21% in the top's third routed pass (6.14% in its second, 7.91% in its first), by the layout targets script
   * - R1
     - Message A leaves a partial line L in a busy slice, a flush follows,
       and message B rewrites L on an idle slice. The idle slice writes L
       at once, the busy one flushes later and merges A's older bytes over
       B's. Nothing told the user when a flush had finished.
     - serious
     - The ingress holds every message after a flush until all its writes
       are accepted by the host, then pulses ``in_flush_done``. Messages are
       in flight until the next flush completes.
     - bench run ``test=random`` with messages that overwrite a line across
       a flush
     - closed: both random runs end with the case, and a flush that completes early fails them
   * - R2
     - The adapter's two engines each keep their own lock table. If message
       A on port 0 ends in bytes 0 to 31 of line L and message B on port 1
       starts at byte 32, both engines read L, and the second full write
       erases the first engine's bytes.
     - serious
     - The interface states that a line belongs to one engine until that
       engine's flush of it completes, so buffers must be allocated or
       messages steered accordingly. One engine cannot check this.
     - ``line_protocol`` model variant with two lock tables, expected to
       fail
     - closed: the two-engine variant of the line model loses the update, and the interface states the rule
   * - R3
     - With 512-bit lines merged within a column first, each boundary
       between columns in a 12 um north band carries about 880 wires
       against about 770 tracks on M2, M4 and M6.
     - serious
     - Columns pass 256-bit half-lines, lines are assembled at the output
       registers, and the north band, which is not a channel between
       slices, is sized from a track count at each column boundary.
     - trial global route of the top, band usage at each column boundary
     - closed: the top's trial route has no overflow with the north band sized from its tracks and cells
   * - C1
     - A host input register at the mean clock arrival, with a tree of
       580 ps at SS and 385 ps at FF, needs about 63 ps of hold delay at FF
       (derates on both clock sides and no common-path credit) and then
       misses setup at SS by about 1 ps; one 25 ps after the mean misses by
       26 to 34 ps. A register 25 ps before the mean closes with 32 to 40 ps
       to spare.
     - serious
     - Hold each input port register between the mean and 25 ps before it
       at both corners, or bring the top's tree under about 440 ps at SS.
       The SDC's minimum input delay is 0 (the port budget's own rule), so
       the hold window stands as computed.
     - sign-off's slack and clocks checks on the routed top; the flow's
       arrivals of the port registers at SS and FF (``runs/top_clock_structure.rst``)
     - open: the seventh pass puts the intake register at -3.8 ps (SS) and
       -4.2 ps (FF) from the mean, the write register at +15.1 and +11.8 ps
       in the flow's timing; sign-off ae4c7d6 holds every port register
       within 27.7 ps of the mean and still misses setup on the host inputs
       by up to 144.8 ps at SS, at a mean latency of 572 ps
   * - C2
     - ``host_wr_ready`` selects about 1,150 gates along 300 um of the north
       band: 70 to 130 ps of wire, about 100 ps of buffers and a 20 ps mux
       against a window of about 125 ps at SS.
     - serious
     - A registered ready with a two-entry skid buffer at the write and
       read output stages. This changes the RTL and the interface, which
       are frozen; it waits for a reason from the layout.
     - a trial placement with the skid buffer, and bench runs with ready
       toggling every cycle
     - open: a buffer tree built from the placed loads lost 17 ns of TNS on
       that class in a trial (``runs/top_clock_structure.rst``)
   * - C3
     - The statement of work asks for a lockup latch wherever a chain
       crosses clock branches. Chains end in one lockup latch each and
       cross between branches elsewhere (10,775 of the slice's 15,992 shift
       hops and 6,184 of the top's 43,187 go between clock nets), and each
       slice chain starts at the top's input stage register, from another
       tree.
     - serious
     - A lockup latch at each entry into a slice's chain, on the input
       stage's clock (e2e0944), and at each hop between branches that the
       tree does not balance together. The hops between leaf nets of one
       level's tree, which the builder balances as one tree, have none.
     - the test descriptions and the netlist shift simulation, which require
       the entry latches and shift through them; sign-off's shift hold at
       both corners
     - open in part: the 72 entry latches stand in the eighth pass, the hops
       between leaf nets have no latch (``signoff/pending``), and shift hold
       there rests on hold buffers
   * - C4
     - The slice's tree is mostly cells and the top's partly wire, so a
       balance made at SS leaves the slices' registers early at FF; every
       slice-to-relay hop then needs hold delay.
     - serious
     - Skew targets between the slices' registers and the top's at both
       corners, checked with the slices' FF views.
     - the flow's arrivals at the slices' pins with each view's insertion,
       at SS and FF; hold at FF on slice-to-relay paths
     - open: on the seventh pass the slices' pins are reached at 183 to
       212 ps at FF, their registers at about 330 to 400 ps by the FF view,
       against the top's mean of 384 ps
   * - C5
     - A macro's own clock gate clocks it after the registers that drive
       it, against a 50 ps hold that the typical-only model keeps at every
       corner: about -29 ps at FF without pads, about 6,850 macro inputs.
     - moderate
     - Hold repair pads the macro inputs inside the slice; the macro
       figures are estimates.
     - the slice's hold at FF and SS in every mode
     - closed: the slice's whole sign-off run passes hold in all four modes
       (+12.0 ps at FF), with hold buffers at 5.08% of cell area
   * - C6
     - The targets conflict: a slice at its 400 ps allowance forces the top
       to 650 to 690 ps, where no host input register closes, and no target
       binds the levels to each other or applies at FF.
     - moderate
     - Derive the top's target from C1's window and the slice's from the
       top's less the wire to the farthest slice pin; add targets between
       levels and at FF.
     - the clock-tree check at both corners
     - open: the clock-tree check measures both corners against 550 and
       50 ps; targets between levels are not set
   * - C7
     - The plan said the top's tree delay is mostly wire; about 25 to 40% of
       it is.
     - minor
     - The specification now gives the layers' resistances and the measured
       gain, not a share.
     - the seventh pass's tree against the sixth's
     - closed: the clocking section was rewritten
   * - C8
     - Seven synchronizers sample one asynchronous ``rst_n`` edge. The
       constraints bound ``rst_n`` to one cycle up to each slice's pin and
       one more inside the slice, so a slice can enter or leave reset up to
       two cycles after the top or one cycle before it.
     - minor
     - The handshakes hold transfers in reset and in the cycle after, and
       the specification states this bound.
     - the reset bench runs, also in a copy of the RTL that delays each
       level's ``rst_n`` by whole cycles, and the reset X check
     - open: the specification states the bound, but no committed run
       holds the levels apart in reset. In a copy of the RTL that was not
       kept, the reset run passed with the slices up to four cycles after
       the top or three before it, and first failed with the slices four
       cycles ahead of the top

