Run 19: the layout tool's timer against sign-off (draft)
========================================================

Release 1.1's routed database (``build/eco_1_1/gingham_trk_1_1.odb`` of run 18) is timed by the
layout tool in several ways and compared with run 18's whole sign-off of it
(``build/signoff/release_1_1/report.json``). Nothing in it was changed. Every session reads the
constraints of commit 5a7255a and the libraries of the Makefile (the SRAMs' fast Liberty is the
kit's -55 C view, as at sign-off).

The ways
--------

a. As the flow times today: one session with the slow and fast corners defined, ``func.sdc``
   alone with the register port's widened hold, the flow's extraction and no scaling.
b. One session per mode and corner, each with that corner's libraries only, the flow's
   extraction written with ``write_spef`` and copied with ``*C_UNIT`` set to 1.12, 1 and 0.88 PF.
c. As b, on sign-off's own ``parasitics/CORNER.spef``.
d. One session with all nine pairs as scenes (three modes of three scenes), on sign-off's SPEF.
e. ``make routed-timing``: one session per mode and corner, the flow's extraction with the
   technology LEF's via resistances and the capacitance scaled, and each output delay counted
   from its clock's edge (see the causes).

Sessions b, c and e read the SPEF, then the mode's SDC, then the SPEF again (e reads it once,
before the SDC), and set on-chip variation with recovery, removal and gated clock checks on.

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
     - e
   * - func, slow
     - +0.607
     - +241
     - +77
     - -1
     - -1
     - +33
   * - func, typical
     - +2.300
     - not timed
     - -16
     - -102
     - -98
     - +6
   * - func, fast
     - +3.084
     - -43
     - +35
     - -68
     - -65
     - +3
   * - shift, slow
     - +3.833
     - not timed
     - -175
     - -185
     - -185
     - +2
   * - shift, typical
     - +5.381
     - not timed
     - -102
     - -115
     - -115
     - +3
   * - shift, fast
     - +6.253
     - not timed
     - -65
     - -77
     - -77
     - +2

.. list-table:: Worst hold slack
   :header-rows: 1

   * - mode, corner
     - sign-off (ns)
     - a
     - b
     - c
     - d
     - e
   * - func, slow
     - +0.352
     - -64
     - -2
     - -0.4
     - -0.4
     - +4
   * - func, typical
     - +0.170
     - not timed
     - +28
     - +0.4
     - +0.4
     - +0.3
   * - func, fast
     - +0.056
     - +94
     - +43
     - +0.2
     - +0.2
     - +0.1
   * - shift, slow / typical / fast
     - +0.352 / +0.170 / +0.056
     - not timed
     - -2 / +28 / +43
     - -0.4 / +0.4 / +0.2
     - -0.4 / +0.4 / +0.2
     - +4 / +0.3 / +0.1

In d the libraries are read without corners. Its hold is c's to 1 fs, and its setup differs from
c's by +3.3 ps at `func` typical and +3.5 ps at `func` fast only. The table of e, as
``scripts/timing_gap.py`` prints it, ends:

.. code-block:: text

   mbist  fast_1p32V_m40C  setup  +3.087     +3.084         +3                    ok
   mbist  fast_1p32V_m40C  hold   +0.056     +0.056         +0                    ok
   flow against sign-off, setup within 50 ps and hold within 20 ps: PASS

Causes
------

- **Via resistance.** The platform's wire script, which every stage sources, puts 2 ohms on each
  of Via1 to Via4, 0.4 on TopVia1 and 0.22 on TopVia2 into the database, a tenth of the
  technology LEF's values (20, 4.0, 2.2). Sign-off extracts with the LEF's values. With these set
  before the flow's extraction, fast hold reads +0.0564 ns against sign-off's +0.0562 ns instead
  of +0.0990, and slow setup +0.641 instead of +0.684 (43 ps each).
- **Capacitance scaling.** Unscaled, slow setup reads 164 ps better (a against b) and fast hold
  about 50 ps better. The slow path into ``u_engine.u_xbar.spec_din[79]`` has edges of 1.1 ns on
  long nets, which take most of it.
- **Extraction.** With the LEF vias and the scaling, the flow's extraction leaves slow setup 34 ps
  better than on sign-off's SPEF (+0.641 against +0.607 ns, same path), because the large nets of
  that path carry 2 to 4% less capacitance (``_50637_/Y`` 0.1704 against 0.1771 pF). This is the
  +33 ps of e, and nothing here changes it. Hold agrees within 4 ps at every corner.
- **Output delays from a reference pin.** Every port delay counts from a register's clock pin
  (``-reference_pin``). For an output's setup the layout tool takes that pin's early clock
  arrival, derated by 0.95, and gives common-path credit. Sign-off takes its late arrival and no
  credit. At ``plan_out_valid`` (`func` typical) the reference pin
  ``u_engine.u_fft.g_lane[0].u_bfly.a1_im[4]`` arrives at 10.715 ns against 10.850 ns at
  sign-off, less 0.032 ns of credit, which is the 102 ps of c. In `shift` the worst ends are
  ``axil_rst_n`` to ``axil_wready`` at every corner, where all 185 ps at slow is the derate on the
  reference's tree. Inputs agree (input to register setup at `func` typical +2.8395 ns against
  sign-off's +2.84 ns). The flow now sets each such output delay again from the clock's edge,
  less the reference pin's late arrival for the maximum and its early arrival for the minimum,
  with the latencies counted in. On sign-off's SPEF (c with this) every setup figure then agrees
  within 1.0 ps, and the worst output hold within 0.7 ps (+0.2461 against +0.24597 ns at fast).
- **One session for all pairs.** Where one mode has several scenes, the tool warns that commands
  naming no scene take the mode's first (STA-1556). We take it that the SDC's arrivals, and so the
  reference registers of the typical and fast scenes, are then the slow corner's, which would give
  the 3.5 ps of d; this was not checked in the written constraints. The reference-pin fix needs
  each corner's own arrivals, so each mode and corner is a mode of its own in
  ``flow/timing_scenes.tcl``. All nine pairs in one session that way pass the gap check too
  (within 33 ps and 4 ps), but took 155 s and 19 GB, against about 13 s and 0.6 GB for each pair
  alone, so ``make routed-timing`` runs one session per pair.
- **Register port hold.** ``widen_register_port_hold`` leaves the worst hold of `func` unchanged
  on sign-off's SPEF at every corner. Applied to `shift` it gives -0.139 ns at fast
  (``scan_in[6]`` and the register port), so it must stay with `func` alone.
- Derates, uncertainty and case analysis come from the SDCs and agree wherever the paths are
  internal. The SRAMs' views agree: c with only the slow views loaded and d with all three give
  the same slow figures to 1 fs.

Repair with scenes and per-corner estimates
-------------------------------------------

These ran on a copy of release 1.0's ``9_groute`` and ``6_placed`` databases, and on release
1.1's routed database without writing it.

- With scenes `func` and `shift` at slow and fast and a hold miss in `shift` fast alone
  (-0.015 ns, from the register port widening given to `shift`), ``repair_timing -hold
  -hold_margin 0.05`` took it to +0.102 ns and left `func` as it was.
- With a setup miss in `shift` slow alone (-0.388 ns, 4.5 ns of setup uncertainty given to
  `shift`), ``repair_timing -setup`` took it to +1.085 ns, and `func` slow fell from +0.793 to
  +0.705 ns on the way.
- ``set_layer_rc -corner`` and ``set_wire_rc -corner`` with the platform's values reproduce the
  plain estimates exactly. Scaled by 1.12 and 0.88 they move the placement's setup from +0.900 to
  +0.836 ns at slow and from +3.096 to +3.164 ns at fast, and the global route's from +0.793 to
  -0.241 ns at slow and +2.986 to +3.051 ns at fast. The global route's worst slow path is then a
  40-stage carry chain in ``u_engine.u_fft.g_lane[0].u_bfly`` (``conj1`` to ``q_re[32]``) with
  about 0.01 pF on each stage. Release 1.0 met sign-off's slow setup by 0.607 ns after routing,
  so the scaled global-route estimate reads far worse than the route gives there.
- ``flow/timing_scenes.tcl`` on ``9_groute`` with all three modes at slow and fast (six scenes)
  took 33 s to set up and 11.5 GB. ``repair_timing -hold -hold_margin 0.15`` brought every
  scene's hold from +0.053 ns at fast to +0.150 ns in 4 s. Its setup repair (margin 1.0 ns,
  no cell moves) ran 65 s and left `func` slow at -0.241 ns (RSZ-0062).
- ``repair_routed_timing`` (one round, no margins) on release 1.1 with `func` at slow and fast
  read from the scaled SPEF (+0.641 ns setup at slow, +0.056 ns hold at fast) extracted again
  and reported its own figures, +0.813 ns and +0.035 ns, and says that the session then holds its
  working parasitics (RCX-0916). So the routed repair does not see the corner scaling, and reads
  slow setup 172 ps better than the scaled extraction does.

- With `func` and `shift` at slow and fast on release 1.1 and the register port widening given to
  `shift` (hold -0.137 ns at `shift` fast on the scaled SPEF), one round of
  ``repair_routed_timing`` reported -0.105 ns on its own extraction and kept the round at
  +0.026 ns, so it too repairs a miss of the second mode.
- On ``6_placed`` with `func` at slow and fast and a slew limit of 0.25 ns given to the fast scene
  alone, ``repair_design`` took that scene from 8,247 violations to none (and the slow scene's 10
  to none).
- The flow's extraction handed straight to the timer (``extract_parasitics -for_timing``, LEF
  vias) reads +0.813 ns setup at slow and +0.035 ns hold at fast, against +0.641 and +0.056 ns on
  the scaled SPEF. Its ``-roughly`` option, which raises every late capacitance and lowers every
  early one, gave +0.248 and -0.095 ns at 0.12, so it can't stand in for the corners' factors.

So the repairs honour every scene that the session holds, and the per-corner estimates take
effect at placement and global route. The routed repair keeps its own extraction, which can't be
scaled by corner; on release 1.1 it reads slow setup 172 ps better and fast hold 21 ps worse than
the scaled extraction, which its margins of 1.0 and 0.15 ns cover.

What the flow now has
---------------------

``flow/timing_scenes.tcl`` makes a mode and scene of each mode at each corner (typical where
``TYPICAL_LIBS`` is given), gives every scene the platform's wire values with the capacitance
scaled by its corner's factor, counts the referenced output delays from the clock's edge
(``count_outputs_from_edges``, after the first estimate or extraction), and has
``read_routed_parasitics``: the LEF's via resistances, one extraction, its SPEF and a scaled copy
for each corner, each read by name. ``make routed-timing`` runs ``flow/routed_timing.tcl`` once
for each mode and corner, a mode's three corners side by side on one thread each, and
``scripts/timing_gap.py`` on the nine lines. On release 1.1 it took 40 s.

Two more routed databases
-------------------------

Release 1.0's ``9_groute`` was routed again by ``flow/detail_route.tcl`` in two copies, once with
the stage hook as it is (its ``10_routed.odb`` is byte for byte release 1.0's, with the same
0.844 and 0.145 ns), and once with the technology LEF's via resistances set in the hook before
``repair_routed_timing``. Each was given to sign-off's slack check alone (``signoff run --only
slack`` with the block's configuration pointing at its DEF, about 225 s each) and then to
``make routed-timing``.

.. list-table::
   :header-rows: 1

   * - routed repair
     - sign-off setup, slow (ns)
     - sign-off hold, fast (ns)
     - largest gap, setup (ps)
     - largest gap, hold (ps)
   * - as the hook is
     - +0.597
     - +0.039
     - +14 (`func` slow)
     - -7 (fast)
   * - with the LEF's vias
     - +0.497
     - +0.100
     - +15 (`func` slow)
     - -4 (fast)

``make routed-timing`` passes on both. With the LEF's vias the routed repair saw hold at
-0.154 ns before its first round instead of -0.064 ns, and padded more, which gave 61 ps of hold
at sign-off and cost 100 ps of setup at slow. The hook is not changed, because release 1.0's
database is rebuilt with it and must stay as it is.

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
   * - e, one mode and corner with its own extraction
     - 1
     - 13 s
     - 0.6 GB
   * - d, three modes of three scenes
     - 1
     - 51 s
     - 3.8 GB
   * - nine modes of one scene, with the reference-pin fix
     - 2
     - 155 s
     - 19 GB
   * - six scenes on 9_groute, hold and setup repair
     - 2
     - 119 s
     - 11.5 GB

Not done or not checked
-----------------------

- No stage script sources ``flow/timing_scenes.tcl`` yet, and no stage was run again.
  ``flow/setup.tcl`` defines corners, which gives a mode's first scenes twice, so a stage that
  uses the file must read its libraries without corners (and let STA-9719 pass).
- The routed repair still extracts with the platform's via values and without scaling. The LEF's
  vias in it were tried once (above) and not committed, and no replacement for it was tried.
- The two databases above were checked by sign-off's slack check alone, not by a whole sign-off.
- The output delays set from the clock's edge keep the arrivals of the wires at the time they
  are set, so a repair that moves the reference register's clock leaves them behind.
- a was not repeated without the register port widening, and its slow hold (-64 ps, into
  ``u_engine.u_spec[4]``'s SRAM) was not traced beyond the missing scaling.
