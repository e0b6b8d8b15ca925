Run 19: the layout tool's timer against sign-off (draft)
========================================================

Release 1.1's routed database (``build/eco_1_1/gingham_trk_1_1.odb`` of run 18) is timed by the
layout tool in four ways and compared with run 18's whole sign-off of it
(``build/signoff/release_1_1/report.json``). Nothing was routed or repaired on it. Every session
reads the same database, the constraints of commit 5a7255a and the libraries of the Makefile
(the SRAMs' fast Liberty is the kit's -55 C view, as at sign-off).

The ways
--------

a. As the flow times today: one session with the slow and fast corners defined, ``func.sdc``
   alone with the register port's widened hold, the flow's extraction and no scaling.
b. One session per mode and corner, each with that corner's libraries only, the flow's
   extraction written with ``write_spef`` and copied with ``*C_UNIT`` set to 1.12, 1 and 0.88 PF.
c. As b, on sign-off's own ``parasitics/CORNER.spef``.
d. One session with all nine pairs as scenes, on sign-off's SPEF (c's parasitics).

Sessions b and c read the SPEF, then the mode's SDC, then the SPEF again, and set on-chip
variation with recovery, removal and gated clock checks on.

Slack against sign-off
----------------------

Differences are the layout tool's figure less sign-off's, in ps. The `mbist` figures equal the
`func` figures in every way, as they do at sign-off. In a only `func` at slow and fast is timed.

.. list-table:: Worst setup slack
   :header-rows: 1

   * - mode, corner
     - sign-off (ns)
     - a
     - b
     - c
     - d
   * - func, slow
     - +0.607
     - +241
     - +77
     - -1
     - -1
   * - func, typical
     - +2.300
     - not timed
     - -16
     - -102
     - -98
   * - func, fast
     - +3.084
     - -43
     - +35
     - -68
     - -65
   * - shift, slow
     - +3.833
     - not timed
     - -175
     - -185
     - -185
   * - shift, typical
     - +5.381
     - not timed
     - -102
     - -115
     - -115
   * - shift, fast
     - +6.253
     - not timed
     - -65
     - -77
     - -77

.. list-table:: Worst hold slack
   :header-rows: 1

   * - mode, corner
     - sign-off (ns)
     - a
     - b
     - c
     - d
   * - func, slow
     - +0.352
     - -64
     - -2
     - -0.4
     - -0.4
   * - func, typical
     - +0.170
     - not timed
     - +28
     - +0.4
     - +0.4
   * - func, fast
     - +0.056
     - +94
     - +43
     - +0.2
     - +0.2
   * - shift, slow, typical, fast
     - +0.352, +0.170, +0.056
     - not timed
     - -2, +28, +43
     - -0.4, +0.4, +0.2
     - -0.4, +0.4, +0.2

d is the form with one mode of three scenes for each SDC and the libraries read without
corners. Its hold is c's to 1 fs, and its setup differs from c's by +3.3 ps at `func` typical and
+3.5 ps at `func` fast only.

Causes
------

- **Via resistance.** The platform's wire script, which every stage sources, puts 2 ohms on each
  of Via1 to Via4, 0.4 on TopVia1 and 0.22 on TopVia2 into the database, a tenth of the
  technology LEF's values (20, 4.0, 2.2). Sign-off extracts with the LEF's values. With these set
  before the flow's extraction (b with LEF vias), fast hold reads +0.0564 ns against sign-off's
  +0.0562 ns instead of +0.0990, and slow setup +0.641 instead of +0.684 (43 ps each).
- **Capacitance scaling.** Unscaled, slow setup reads 164 ps better (a against b) on the butterfly
  path into ``u_engine.u_xbar.spec_din[79]``, whose slow edges (1.1 ns slews) take most of it, and
  fast hold about 50 ps better.
- **Extraction.** With the LEF vias and the scaling, the flow's extraction leaves slow setup 34 ps
  better than on sign-off's SPEF (+0.641 against +0.607 ns, same path), because the large nets of
  that path carry 2 to 4% less capacitance (``_50637_/Y`` 0.1704 against 0.1771 pF). Hold agrees
  within 4 ps at every corner.
- **Port delays with a reference pin.** On sign-off's own SPEF the layout tool reads setup at the
  ports 68 to 185 ps worse. Every port delay counts from a register's clock pin
  (``-reference_pin``). For an output's required time the layout tool takes that pin's early
  clock arrival, derated by 0.95, and gives common-path credit. Sign-off takes its late arrival
  and no credit. At ``plan_out_valid`` (`func` typical) the reference pin
  ``u_engine.u_fft.g_lane[0].u_bfly.a1_im[4]`` arrives at 10.715 ns against 10.850 ns at
  sign-off, less 0.032 ns of credit, which is the 102 ps. In `shift` the worst ends are
  ``axil_rst_n`` to ``axil_wready`` at every corner, where the whole 185 ps is the derate on the
  reference's tree. Internal paths agree to 1 ps, so this decides the typical and fast corners of
  `func` and every corner of `shift`. It is the layout tool's timer and no setting of its was
  found that changes it.
- **One session for all pairs.** Where one mode has several scenes, the tool warns that commands
  naming no scene take the mode's first (STA-1556). We take it that the SDC's arrivals, and so
  the reference registers of the typical and fast scenes, are then the slow corner's, which
  would give the 3.5 ps of d; this was not checked in the written constraints. With one mode for each pair, state
  leaks between modes (`func` typical 2.195, `mbist` typical 2.202 ns in one session) and the
  session took 121 s and 12.6 GB against 51 s and 3.8 GB, so that form is not used.
- **Register port hold.** ``widen_register_port_hold`` leaves the worst hold of `func` unchanged
  on sign-off's SPEF at every corner. Applied to `shift` it gives -0.139 ns at fast
  (``scan_in[6]`` and the register port), so it must stay with `func` alone.
- Derates, uncertainty and case analysis come from the SDCs and agree wherever the paths are
  internal. The SRAMs' views agree: c with only the slow views loaded and d with all three give
  the same slow figures to 1 fs.

Repair with scenes and per-corner estimates
-------------------------------------------

These ran on a copy of release 1.0's ``9_groute`` and ``6_placed`` databases.

- With scenes `func` and `shift` at slow and fast and a hold miss in `shift` fast alone
  (-0.015 ns, from the register port widening given to `shift`), ``repair_timing -hold
  -hold_margin 0.05`` took it to +0.102 ns and left `func` as it was.
- With a setup miss in `shift` slow alone (-0.388 ns, 4.5 ns of setup uncertainty given to
  `shift`), ``repair_timing -setup`` took it to +1.085 ns, and `func` slow fell from +0.793 to
  +0.705 ns on the way.
- ``set_layer_rc -corner`` and ``set_wire_rc -corner`` with the platform's values reproduce the
  plain estimates exactly. Scaled by 1.12 and 0.88 they move the placement's setup from +0.900 to
  +0.836 ns at slow and from +3.096 to +3.164 ns at fast, and the global route's from +0.793 to
  -0.241 ns at slow and +2.986 to +3.051 ns at fast. The global route's loss of 1.03 ns for 12%
  of capacitance was not traced to its path.

So the repairs honour every scene that the session holds, and the per-corner estimates take
effect at placement and global route. ``repair_design`` and ``repair_routed_timing`` were not
tried with scenes.

What the flow now has
---------------------

``flow/timing_scenes.tcl`` makes a scene of each mode at each corner (typical where
``TYPICAL_LIBS`` is given), gives every scene the platform's wire values with the capacitance
scaled by its corner's factor, and has ``read_routed_parasitics``: the LEF's via resistances, one
extraction, its SPEF and a scaled copy of it for each corner, each read by name.
``make routed-timing`` runs ``flow/routed_timing.tcl`` with it and ``scripts/timing_gap.py``. On
release 1.1 it gives b with the LEF vias within 0.3 ps, in 42 s and 3.9 GB on two threads:

.. code-block:: text

   func   slow_1p08V_125C  setup  +0.641     +0.607         +33                   ok
   func   typ_1p20V_25C    setup  +2.203     +2.300         -97                   FAIL
   shift  slow_1p08V_125C  setup  +3.649     +3.833         -184                  FAIL
   func   fast_1p32V_m40C  hold   +0.056     +0.056         +0                    ok
   flow against sign-off, setup within 50 ps and hold within 20 ps: FAIL (7 faults)

The seven faults are the port ends of the typical and fast corners of `func` and `mbist` and all of
`shift`, all reading worse than sign-off. Hold is within 4 ps everywhere.

Session times
-------------

.. list-table::
   :header-rows: 1

   * - session
     - threads
     - wall time
     - memory
   * - a, extraction and two corners
     - 2
     - 8 s
     - 0.7 GB
   * - b or c, one mode and corner
     - 1
     - 3 to 5 s
     - 0.4 GB
   * - extraction with the LEF vias and write_spef
     - 2
     - 4 s
     -
   * - d, three modes of three scenes
     - 1
     - 51 s
     - 3.8 GB
   * - d, nine modes of one scene
     - 1
     - 121 s
     - 12.6 GB
   * - routed timing (make routed-timing)
     - 2
     - 42 s
     - 3.9 GB
   * - hold repair on 9_groute with four scenes
     - 2
     - 9 s
     - 1.4 GB

Not done or not checked
-----------------------

- No fix for the reference-pin difference: ``make routed-timing`` fails on release 1.1 for it.
- ``flow/timing_scenes.tcl`` was run only in ``routed_timing.tcl`` and in an estimate session
  with the libraries read without corners. ``flow/setup.tcl`` defines corners, which gives each
  mode's first scenes twice, so no stage script sources the file yet, and no stage was rerun.
- The routed repair (``repair_routed_timing`` in the stage hook) still extracts with the
  platform's via values and without scaling. It was not run with the LEF's values or with scenes.
- a was not repeated without the register port widening, and its slow hold (-64 ps, into
  ``u_engine.u_spec[4]``'s SRAM) was not traced beyond the missing scaling.
