Run 18: release 1.1 signed off
==============================

Built by ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit
acae1a3, then ``make release``, ``make views``, ``make views-check`` and ``make notch-access`` on
the same build. The checkout rebuilt release 1.0's frozen database from the 1.0 RTL, its IR ECO
from the frozen database's own drop, and release 1.1's ECO from the IR ECO database. The release
1.1 DEF and netlist are byte for byte those of run 17, so every layout figure repeats.

What changed since run 17
-------------------------

- **equiv, closed at its cause (R47).** The ECO netlist never carried the kept reset bypass of
  run 17's RTL: its bypass is release 1.0's, and only the three R35 cells change its logic. The
  reference synthesis of an RTL with the kept cell rebuilt the 13 operators behind the reset, and
  the sign-off's ``equiv`` could not match them. Release 1.1's RTL now carries only what its
  netlist changes, release 1.0's bypass with the R35 change, and ``files.synth`` is a plain
  synthesis of ``rtl/``. The kept cell waits in ``eco/next_release_bypass.patch`` for the next
  release synthesized anew (R40). The ``tool:`` row is gone from ``signoff/pending``, which is
  empty.
- **Build folders (R48).** Release targets refuse another ``BUILD`` or start, ``BUILD`` from the
  environment is refused, and release 1.0's database refuses RTL whose hashes are not those of
  ``eco/rtl_1_0.sha256``. The cause and the check are in ``18_build_isolation.rst``.
- **Hand-off SDC (R49).** One SDC for each mode and corner, timed flat again by
  ``make views-check``; see ``18_handoff_sdc.rst``.
- **The ECOs' overflow warning (R50)** is explained in ``18_eco_overflow.rst``. The ECO scripts are
  unchanged.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 145 s
           5160 of 5160 registers' next states proved equal to the synthesised netlist
   PASS  crossings    8 of 8 items passed, 130 s
   PASS  rtl          7 of 7 items passed, 676 s
   PASS  frozen       7 of 7 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 1193 s
   PASS  drc          3 of 3 items passed, 2435 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS gingham_trk_1_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock is not applicable in a checkout outside the project's own folder, and the record was
written by this run (``runs/signoff.csv``; only ``synth_cells`` moved, from 37,687 to 37,936, with
the bypass back in its 1.0 form). The release bars on the same build are below.

Equivalence, before and after
-----------------------------

.. list-table::
   :header-rows: 1

   * - reference synthesis of ``files.synth``
     - run
     - registers undecided
     - verdict
   * - 1.1 RTL with the kept bypass, plain synthesis
     - 17
     - 89 of 5,160
     - open
   * - the same, following the frozen database's operator choices
     - 17
     - 79 of 5,160 (937 s)
     - open
   * - the same, under ``patience = 4``
     - 17
     - no verdict after 30 minutes, stopped
     - open
   * - 1.1 RTL with release 1.0's bypass, plain synthesis
     - 18
     - 0 of 5,160 (145 s in the whole run, 49 s alone)
     - pass

The operator-choice replay gives the same netlist as a plain synthesis once the bypass is back in
its 1.0 form, so it was taken out of the synthesis script. The equivalence checker's own proof of
the patched netlist against the RTL (``make equivalence-1.1``) passes as in run 17.

Release 1.0, run 17 and run 18
------------------------------

Against release 1.0's IR ECO database (run 16). Slack in ns, drop in mV under the virus.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 IR ECO (run 16)
     - release 1.1 (run 17)
     - release 1.1 (run 18)
   * - setup func and mbist, slow / typical / fast
     - +0.608 / +2.400 / +3.147
     - +0.607 / +2.300 / +3.084
     - +0.607 / +2.300 / +3.084
   * - setup shift, slow / typical / fast
     - +3.833 / +5.381 / +6.253
     - +3.833 / +5.381 / +6.253
     - +3.833 / +5.381 / +6.253
   * - hold func and mbist, fast / typical / slow
     - +0.056 / +0.170 / +0.352
     - +0.056 / +0.170 / +0.352
     - +0.056 / +0.170 / +0.352
   * - hold shift, fast / typical / slow
     - +0.056 / +0.170 / +0.352
     - +0.056 / +0.170 / +0.352
     - +0.056 / +0.170 / +0.352
   * - worst drop VDD / VSS (power)
     - 3.64 / 3.79 (44.9 mW)
     - 3.62 / 3.67 (44.9 mW)
     - 3.62 / 3.67 (44.85 mW)
   * - skew / insertion, slow: clk_core
     - 0.315 / 2.143
     - 0.315 / 2.143
     - 0.315 / 2.143
   * - skew / insertion, slow: axil_clk
     - 0.008 / 1.813
     - 0.008 / 1.813
     - 0.008 / 1.813
   * - skew / insertion, slow: pix_clk
     - 0.030 / 0.963
     - 0.031 / 0.963
     - 0.031 / 0.963
   * - cells added / moved / removed / resized against release 1.0
     - (the start)
     - 231 / 15 / 0 / 0
     - 231 / 15 / 0 / 0
   * - nets rerouted against release 1.0
     - (the start)
     - 428
     - 428
   * - placed cells, cell area
     - 48,533, 733,351 um2
     - 48,764, 736,233 um2
     - 48,764, 736,233 um2
   * - equiv
     - pass
     - open, 79 registers undecided
     - pass, 5,160 of 5,160
   * - mutants caught, all / control
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines / branches
     - 98.7% / 98.7%
     - 98.7% / 98.8%
     - 98.7% / 98.7%

The survivors of run 18's draw are 15 and 16 of all mutants and 96 and 106 in control, as in
release 1.0's: with the bypass in its 1.0 form the mutant of the pixel reset's bypass input (run
17's 20) is not drawn.
The worst pins are where run 17 had them, at the L's inner corner (VDD ``FILLER_117_4880``, VSS
``ANTENNA_27``).

The project's own checks on the 1.1 netlist all pass, each seen to fail on its broken copy: the
scan shift through all eight chains with the 16 spare flops off them, the four-state reset run,
memory BIST with and without stuck bits, ``mbist_status`` and ``mbist_pulse`` at the pixel bound,
the clock report (``clock targets met``) and the IR maps. ``make mutant-proof-96`` on the corrected
patch gives no answer (R52).

Views
-----

``make views``, ``make views-check`` and ``make notch-access`` on this build:

.. code-block:: text

   largest difference of the views and at registers 1.1 ps, allowed 10.0 ps
   slack against sign-off: PASS (0 faults)
   views check: PASS (0 faults)
   shipped SDC against sign-off, allowed 0.1 ps better: PASS (0 faults)
   planner nets routed from the notch: 100 of 100, router violations 0
   fails as expected on the abstract as written: the planner pins can't all be reached from the notch

The nine shipped SDCs read within 0.002 ps of the sign-off at every mode and corner. The models'
sessions agree with the sign-off within 1.1 ps at the registers. They read up to 0.185 ns worse on
output ports and at most 0.4 ps better anywhere (hold at the typical corner, +0.1704 against
+0.1700 ns; 0.2 ps at the fast corner); the check allows 10 ps either way.

Release bars
------------

``make release`` on the same build, comparing the figures with the record of this run:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gingham_trk_1_1: 30 passed; not applicable: lock, rebuilt, levels, faults

Release 1.1 is signed off.

Not checked
-----------

- The release 1.0 configurations were not run whole on this build. Their DEFs are byte for byte
  those of run 16, whose sign-off stands.
- The layout picture (``18_release_routed.png``) and the drop maps (``18_ir_VDD.png``,
  ``18_ir_VSS.png``) are byte for byte run 17's, since the database is.
