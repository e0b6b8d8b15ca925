Run 17: release 1.1, a functional ECO on the release 1.0 IR ECO database
========================================================================

Built by ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit
ac30216, then ``make release``, ``make views`` and ``make views-check`` on the same build. The
checkout rebuilt release 1.0's frozen database from the 1.0 RTL (``rtl/`` less
``eco/rtl_1_1.patch``) and its IR ECO from the frozen database's own drop, and both DEFs are byte
for byte those of run 16. The release 1.1 ECO (``eco/release_1_1.tcl``) then ran on the IR ECO
database.

What the ECO does
-----------------

- R35: ``u_ctrl.history_clear_q`` takes its D through three new cells beside it
  (``eco_r35_low`` ``sg13g2_nor3_1``, ``eco_r35_exit`` ``sg13g2_and3_1``, ``eco_r35_clear``
  ``sg13g2_xor2_1``), which invert the old D in ``CTRL_BIST_EXIT`` with ``exit_count_q[1]`` low
  and the core out of reset.
- Sixteen clusters of spare cells, 176 cells and 48 ties, placed on free sites near their points.
- The fifteen logic cells on the notch's west edge stepped one site or more off it, behind a strip
  of one site that the legalizer keeps clear (moves of 0.48 to 11 um).
- The TopMetal1 straps and their pins cut back to the outline (118), the fill-only top row's rail
  and its eleven stacks taken out (67 shapes), and the 697 fill cells that touched the outline
  taken out.
- The touched nets routed again, and the hold repair on extracted wires with every other cell
  locked, as in the IR ECO.

The layout is ``17_release_routed.png`` and the drop maps of the sign-off's pin voltages are
``17_ir_VDD.png`` and ``17_ir_VSS.png``.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN gingham_trk_1_1 (not signed off): 28 passed; open: equiv; not applicable: lock, rebuilt, levels, faults, record
   OPEN  equiv        5 of 6 items passed, 937 s
           error registers: 79 of 5160 registers' next states are undecided: u_engine.u_fft.g_lane[0].u_bfly.p_ii[10], ...
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  drc          3 of 3 items passed   (862 KLayout rules)

The lock is not applicable in a checkout outside the project's own folder, and the record was
written by this run. ``make release`` on the same build ends with SIGNOFF FAIL, since the release
bars allow no open item (see below).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 IR ECO (run 16)
     - release 1.1 (run 17)
   * - setup slack func and mbist, slow / typical / fast (ns)
     - +0.608 / +2.400 / +3.147
     - +0.607 / +2.300 / +3.084
   * - setup slack shift, slow / typical / fast (ns)
     - +3.833 / +5.381 / +6.253
     - +3.833 / +5.381 / +6.253
   * - hold slack, every mode, fast / typical / slow (ns)
     - +0.056 / +0.170 / +0.352
     - +0.056 / +0.170 / +0.352
   * - worst drop VDD / VSS (mV), virus
     - 3.64 / 3.79 (44.9 mW)
     - 3.62 / 3.67 (44.9 mW)
   * - skew / insertion, slow (ns): clk_core, axil_clk, pix_clk
     - 0.315 / 2.143, 0.008 / 1.813, 0.030 / 0.963
     - 0.315 / 2.143, 0.008 / 1.813, 0.031 / 0.963
   * - cells added / removed / moved / resized against the start
     - 51 / 0 / 24 / 0 (against the frozen database)
     - 231 / 0 / 15 / 0 (against release 1.0)
   * - nets rerouted
     - 2,053
     - 428
   * - placed cells, cell area
     - 48,533, 733,351 um2
     - 48,764, 736,233 um2
   * - coverage lines / branches, mutants caught
     - 98.7% / 98.7%, 28 of 30 and 18 of 20
     - 98.7% / 98.8%, 27 of 30 and 18 of 20

The typical and fast setup slack fell by 0.10 and 0.06 ns on paths that the slow corner does not
bind; the goals hold the slow corner's worst setup at 0.588 ns and the worst hold at 0.036 ns. The
worst VSS pin moved with the stepped cells at the notch, from ``input6772`` (3.79 mV) to a diode
beside it (3.67 mV). The R35 path into ``u_ctrl.history_clear_q`` has 3.24 ns of setup and 0.32 ns
of hold slack at the layout's own extraction. The 231 added cells are the 3 patch cells, the 176
spares and their 48 ties, and 4 hold buffers; the 15 moved cells are the stepped ones, under the
frozen table's ``except``.

The project's own checks on the 1.1 netlist, all passing, each seen to fail on its broken copy:

.. code-block:: text

   5160 scan flops, 5160 on chains, 16 synchronizer first stages, 16 spare flops with every input tied
   SCAN CHAINS PASS / 1024 bits compared on 8 chains, 886 shift cycles of 40 ns, 0 errors / GATE PASS
   x-check GATE PASS; mbist BENCH PASS and GATE PASS; stuck spectrum and reference bits flagged
   gate mbist_status: pass
   gate mbist_pulse: pass   (pix_tready 11110 at edges 1 to 5 on the first rise, the stated bound)
   equivalence: PASS        (the patched netlist against the 1.1 RTL)
   clock targets met

Views
-----

``make views`` and ``make views-check`` on this build: the views pass with 0 faults, nothing of the
GDS lies outside the outline, and ``make notch-access`` routes all 100 planner nets to the
abstract. Worst slack in ns, the sign-off's / the views timed on its parasitics / the model's
session (whose output ports read lower, since the layout tool takes a port budget's reference
register early; at the registers it agrees within 1.1 ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func and mbist, slow
     - +0.6072 / +0.6072 / +0.6066
     - +0.3516 / +0.3516 / +0.3512
   * - func and mbist, typical
     - +2.2998 / +2.2998 / +2.1982
     - +0.1700 / +0.1700 / +0.1704
   * - func and mbist, fast
     - +3.0842 / +3.0842 / +3.0157
     - +0.0562 / +0.0562 / +0.0564
   * - shift, slow
     - +3.8330 / +3.8330 / +3.6478
     - +0.3515 / +0.3515 / +0.3512
   * - shift, typical
     - +5.3810 / +5.3810 / +5.2662
     - +0.1700 / +0.1700 / +0.1704
   * - shift, fast
     - +6.2532 / +6.2532 / +6.1765
     - +0.0563 / +0.0563 / +0.0564

The release 1.0 models read 0.08 ns more setup and 0.04 ns more hold than the sign-off.

Release bars
------------

``make release`` on the same build, comparing the figures with the record of this run:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF FAIL gingham_trk_1_1 (not signed off): 29 passed; failed: equiv; not applicable: lock, rebuilt, levels, faults

The release bars take no open item, so the one pending row fails there. Release 1.1 is not signed
off.

Findings on the way
-------------------

- **The patch first missed the reset.** The first patch inverted the old D whenever the state was
  ``CTRL_BIST_EXIT`` and ``exit_count_q[1]`` was low. The sign-off's ``equiv`` and ``rtl`` both
  failed on ``u_ctrl.history_clear_q``: every core register resets through D, so in reset the old
  D is 0 and the inversion gave 1. The core reset (high while asserted) is the output of the 1.0
  netlist's bypass mux, which the script finds from the synchronizer's second stage; it is now the
  third input of ``eco_r35_low`` (``sg13g2_nor3_1`` in place of ``sg13g2_nor2_1``). Both checks
  then passed on the register.
- **The kept bypass passes the crossing check.** The 1.1 RTL, synthesized and laid out by the flow
  in a scratch build, passes the sign-off's ``crossings`` (8 of 8 items) where the 1.0 resynthesis
  of run 16 failed. The 1.0 RTL still synthesizes to release 1.0's netlist byte for byte.
- **The resynthesized RTL is not provable against the patched netlist.** With the bypass kept, a
  new synthesis builds the 13 operators that carry the reset otherwise. The sign-off's ``equiv``
  left 89 registers undecided against a plain resynthesis and 79 against one that follows the
  frozen database's operator choices (``SYNTH_LIKE``, 71 of 84 operators followed), all of them
  bits of the butterfly's imaginary product (``p_ii``) and of the peak search's magnitude. With
  the 1.0 bypass and the same R35 change the resynthesis follows 82 of 82 operators and ``equiv``
  passes in 23 s. A run under ``patience = 4`` gave no verdict in 30 minutes and was stopped. The
  equivalence checker proves the patched netlist equal to the 1.1 RTL (``make equivalence-1.1``,
  EQUIVALENT, its certificate accepted), and the sign-off's ``rtl`` check passes, 360 of 18,999
  compare points resting on its random runs as in release 1.0. The miss stands in
  ``signoff/pending`` as a ``tool:`` row.
- **Spare flip-flops broke the chain check.** The project's scan check took the sixteen spare
  flip-flops for chain flops without a clock. It now takes a flop whose clock and every input are
  tied as a spare, holds it off the chains, and fails on a spare whose D is left untied
  (``make gate-faults``).
- **The register port's spare clusters first fell into the south row's gap**, which has no rows;
  the legalizer moved one cell 387 um. Their points now lie 20 um north of the row, 150 um either
  side of the register pins.
- **Shapes outside the outline.** The views check found the straps, the top row's rail and stacks,
  the row-end fill and fifteen logic cells at the notch past the outline. The ECO cuts, removes
  or steps each (see the plan's section on shapes at the outline), and the check then passes.

Not checked
-----------

- The sign-off's ``equiv`` did not decide 79 registers; the equivalence checker's proof stands in.
- The release 1.0 configurations were not run whole on this build. Their DEFs are byte for byte
  those of run 16, whose sign-off stands.
