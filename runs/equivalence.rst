Equivalence of the layout netlists with the RTL
===============================================

``make equiv-slice`` and ``make equiv-top`` prove the netlist of each level's
last layout stage equal to that level's RTL. They bring the flow up to date
and then run two proofs, each of which must pass:

1. the RTL against the synthesized netlist, with the synthesis stages as a
   guide for the search;
2. the synthesized netlist against the layout's, register by register.

Together they prove the layout netlist equal to the RTL. The commands, the
settings and the reasons for them in the checker's terms are in ``tools/``.
Results go to ``build/LEVEL/equiv/``, and ``result.txt`` there is written only
on a pass.

.. list-table:: What each level compares
   :header-rows: 1

   * - level
     - layout netlist
     - black boxes, compared at their pins
     - clocks
   * - slice
     - ``final/final.odb`` (routed)
     - the seven SRAM macros
     - ``clk``
   * - top
     - ``place/placed.odb``
     - the six slices, each proved at its own level
     - ``clk``, ``tck``

Held constant and taken off
---------------------------

The proofs cover functional mode only.

.. list-table::
   :header-rows: 1

   * - item
     - in the proof
     - why
   * - ``scan_en``
     - held at 0
     - The scan flops then act as the plain flops that they replaced, and the
       shift paths through ``SI`` drop out. Shift is tested by the scan shift
       simulation.
   * - ``test_mode``
     - held at 0
     - In test mode ``reset_sync`` hands ``rst_n`` straight to the logic,
       past the synchronizers. That path is not compared.
   * - ``scan_out``
     - taken off the RTL and both netlists
     - The RTL ties it low and the layout drives it from the chains. At the
       top this also takes off the 72 bits that come from the slices, whose
       wiring the floorplan check and the shift simulation cover.
   * - lockup latches and the buffers behind ``scan_out``
     - taken off the netlists
     - They serve only ``scan_out``.
   * - taps, fill and other cells without outputs
     - taken off the layout netlist
     - They hold no logic.
   * - values that the RTL leaves open
     - may take any value
     - Some case statements have no default and some selects can take no
       item. Synthesis fills these as it likes.
   * - start state
     - free
     - Each start state of a netlist must act as some start state of the
       RTL, so no reset sequence is assumed.
   * - pulses on clocks and resets
     - not looked for
     - The top has two clocks, where the check cannot apply. In the placed
       slice it reported a possible pulse at the data pin of
       ``u_data_hi.check_ready`` that the RTL cannot have, and with it on no
       direct proof of the slice gave an answer. Glitches and the crossings
       between ``clk`` and ``tck`` are left to timing and to sign-off's
       crossing check.

First runs
----------

The slice was run through the make target on the flow's routed database of
082b87e. The top in the shared build was older than the RTL, so we placed it
from the RTL of 082b87e in a run of the flow's stages of its own under
``build/scatter_engine/equiv/`` and ran the same script on that. Both used two
threads.

.. list-table::
   :header-rows: 1

   * - level
     - layout cells compared
     - RTL against synthesis
     - synthesis against layout
     - whole step
   * - slice, routed
     - 77,760
     - equal, 28 s, 1.8 GB
     - equal, 9 s, 0.5 GB
     - 40 s
   * - top, placed
     - 103,068
     - equal, 16 s, 0.8 GB
     - equal, 7 s, 0.7 GB
     - 25 s

The slice's routed netlist has 162,241 instances, of which 84,450 are taps,
fill and other cells without outputs, and the later stages had resized three
of its 12 lockup latches to DLLx2. The top's count includes the six slices,
and 11,303 cells without outputs were taken off it.

Why two proofs
--------------

We first proved the layout netlist against the RTL directly. On the placed
slice of 2e92697 (73,754 cells from synthesis, 15,603 flops) and the placed top
of 45306ec (86,811 cells, 42,844 flops) that gave the results below, on one
thread but for the first run, which had two. Every top run had the pulse check
off.

.. list-table::
   :header-rows: 1

   * - level
     - proof
     - result
     - time
     - memory
   * - slice
     - direct, netlist bound to every value of an open one, pulse check on
     - no answer
     - 762 s
     - 1.5 GB
   * - slice
     - direct, open values free, pulse check on
     - no answer
     - 769 s
     - 1.9 GB
   * - slice
     - direct, open values free, pulse check off
     - equal
     - 40 s
     - 1.8 GB
   * - slice
     - RTL against synthesis, then synthesis against layout
     - equal, equal
     - 46 s, 7 s
     - 1.8 GB
   * - top
     - direct
     - no answer, no relation found between the registers
     - 771 s
     - 1.6 GB
   * - top
     - direct, with the synthesized netlist as a guide
     - stopped, no answer
     - 493 s
     -
   * - top
     - direct, both resets held for 8 cycles first
     - stopped, no answer
     - 733 s
     - 4.8 GB
   * - top
     - RTL against synthesis, then synthesis against layout
     - equal, equal
     - 17 s, 4 s
     - 0.9 GB

In the first run the netlist had to agree with every value that an open one
of the RTL can take, where synthesis had chosen one. The top's layout netlist
holds about 38,000 buffers more than the synthesized one, and the search did
not pair its registers with the RTL's. Proved against the synthesized netlist,
register by register, the same netlist took 4 seconds. The two-step proof is
therefore the one in CI, at both levels alike.

A damaged netlist
-----------------

To see the check fail, we changed one gate in a copy of the routed slice of
082b87e, ``u_request._2299_`` from AND2x2 to OR2x2, and ran the script on that
copy with the RTL of the same commit. The first proof still passed and the
second failed:

::

   equiv: scatter_slice: rtl_to_synth: equal, 31 s, 1.9 GB
   equiv: scatter_slice: synth_to_layout: not equal, 6 s, 0.5 GB
   equiv: scatter_slice: FAIL see /var/cache/scatter/build/scatter_slice/equiv/damaged

The script exited with 1. The checker's report named the damaged gate, the
hold buffers that follow it and the register that they feed,
``u_request.credit_merge``. The same change to ``u_request._04710_`` in the
placed slice of 2e92697 failed in the same way in 5 seconds. A missing layout
database also ends the step with 1.

Not checked
-----------

* scan shift, capture and test mode, and ``scan_out``;
* glitches on clocks and resets, and the ``clk`` to ``tck`` crossings;
* the slices' insides at the top, which rest on the slice's own proof of the
  same RTL;
* the top's routed netlist, which the flow does not make yet.

At the top the synthesis stages could not guide the first proof, since they
hold the slice as a cell of its timing view. It passed without them.
