Run 26: release 3.0
===================

Built by ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit 012fcce
beside the locked files, then ``make release``, ``make release-2.0``, ``make release-1.2``,
``make views``, ``make views-check`` and ``make notch-access`` on the same build. The routed layout
repeats run 25's layout f, whose sign-off read the same +0.165 ns of setup.

Verdicts
--------

.. code-block:: text

   make signoff:  SIGNOFF PASS gingham_trk_3_0: 30 passed; not applicable: rebuilt, levels, faults, record
                  own checks: clock-report, gate-checks, gate-faults, gate-bench-extra,
                  equivalence-3.0, ir-maps, routed-timing all pass (make signoff exit 0);
                  releases 1.0 and 1.1 rebuilt byte for byte
   make release:  SIGNOFF PASS gingham_trk_3_0: 31 passed; not applicable: rebuilt, levels, faults
   make release-2.0: the four databases of run 23 byte for byte (eco/release_2_0.databases.sha256)
   make release-1.2: the four databases of run 21 byte for byte (eco/release_1_2.databases.sha256)
   make views, make views-check, make notch-access: see below

Release 3.0 is signed off at 120 MHz, and so is its place in the chip: the `frozen` check holds its
ports, pins, pin order and outline to release 1.1's DEF.

Releases 2.0 and 3.0
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 23)
     - release 3.0 (run 26)
   * - `clk_core`, `axil_clk`
     - 9.433 ns, 18.866 ns (106 MHz)
     - 8.333 ns, 16.666 ns (120 MHz)
   * - cells / cell area after synthesis and scan stitching
     - 44,642 / 726,624 um2
     - 46,534 / 811,701 um2
   * - after placement
     - 53,676 / 805,826
     - 56,135 / 889,185
   * - after the clock tree
     - 55,692 / 832,824
     - 58,177 / 922,886
   * - after the global route's repair
     - 57,045 / 839,296
     - 59,441 / 930,248
   * - routed (sign-off)
     - 57,100 / 839,964
     - 59,498 / 931,232
   * - scan flops
     - 5,637
     - 6,808
   * - utilization over the L
     - 54.4%
     - 55.8%
   * - power under the virus: clock / registers / logic / SRAMs / total (mW)
     - 8.461 / 22.322 / 14.486 / 20.841 / 66.110
     - 11.528 / 29.399 / 13.208 / 23.336 / 77.470
   * - setup func and mbist, slow / typical / fast (ns)
     - +0.228 / +2.553 / +3.268
     - +0.165 / +1.969 / +2.474
   * - setup shift, slow / typical / fast
     - +3.905 / +5.361 / +6.170
     - +3.806 / +5.329 / +6.169
   * - hold, every mode, fast / typical / slow
     - +0.069 / +0.110 / +0.184
     - +0.052 / +0.129 / +0.224
   * - `clk_core` skew / insertion, slow (`make clock-report`)
     - 0.371 / 2.466 ns (mean 2.281)
     - 0.448 / 2.516 ns (mean 2.250)
   * - `axil_clk`, `pix_clk` skew / insertion, slow
     - 0.028 / 2.135, 0.040 / 0.949
     - 0.017 / 2.271, 0.027 / 0.800
   * - SRAM lead over the earliest read register, slow / fast
     - not built (the builder's own, 0.035 to 0.262 ns at the tree)
     - 0.529 to 0.892 / 0.223 to 0.362 ns
   * - drop, VDD / VSS
     - 0.362% / 0.430%
     - 0.429% / 0.460%
   * - global route overflow after repair
     - 311 tracks on 298 edges, all with free tracks
     - 216 tracks on 196 edges, all with free tracks
   * - DRC, LVS, antennas
     - 0, pass, pass
     - 0, pass, pass
   * - strip period / latency, cycles
     - 34,443 / 20,782
     - 34,638 / 20,825
   * - strip period / latency, time
     - 324.9 / 196.0 us
     - 288.6 / 173.5 us

The cells by stage come from ``scripts/stage_cells.py`` on the stage DEFs. The stages added 1,171
scan flops. The layout adds 12,964 cells and 119,531 um2 to the stitched netlist, against 12,458
and 113,340 um2 for release 2.0: design repair 4,960 cells and 44,128 um2 at placement, setup
repair 3,524 and 25,423, shared ties 1,449 and 10,516, the clock trees, the SRAM lead buffers, hold
repair, port buffers, spares and the port diodes.

Worst setup at sign-off
-----------------------

Release 3.0's netlist with the sign-off's slow extraction under the 120 MHz func constraints
(`flow/grade_timing.tcl`, `scripts/timing_groups.py`), before the RTL changes (release 2.0's
database, run 24) and after:

.. list-table::
   :header-rows: 1

   * - group
     - release 2.0 at 8.333 ns (ns, endpoints under +0.15)
     - release 3.0 (ns)
   * - butterfly products and sums
     - -0.870 (206)
     - +0.370
   * - peak magnitudes
     - -0.770 (26)
     - +0.530
   * - SRAM wrappers (BIST compare, DOUT registers)
     - -0.540 (213)
     - +0.450 (DOUT registers; the compare above +0.6)
   * - configuration copy (`u_ctrl`)
     - -0.530 (34)
     - above +0.6
   * - fit sums
     - -0.430 (5)
     - above +0.6
   * - refinement (`fx`, `fy`)
     - -0.350 (18)
     - above +0.6
   * - window products, scaling and mean subtraction
     - -0.330 (8)
     - +0.170
   * - cross-lane maximum
     - -0.210 (17)
     - above +0.6
   * - register slave from `axil_wvalid`
     - -0.830 (9)
     - above +0.6
   * - endpoints under +0.15 ns
     - 603
     - 0

The ten worst endpoints:

.. code-block:: text

   0.17 u_window.g_lane[1].diff_high[8]   window, mean subtraction: grp[3] register far from lane 1
   0.22 u_window.g_lane[1].diff_high[7]   the same
   0.37 u_bfly.ii_low[23]                 butterfly, 16 x 8 partial product
   0.44 u_window.g_lane[0].diff_high[7]   window, mean subtraction
   0.45 u_bfly.rr_high[22]                butterfly, partial product
   0.45 u_bfly.rr_low[23]                 butterfly, partial product
   0.45 u_spec[5].dout[58]                SRAM read path with 0.598 ns of lead
   0.46 u_spec[5].dout[60]                the same
   0.46 u_spec[5].dout[61]                the same
   0.46 u_spec[7].dout[63]                SRAM read path with 0.603 ns of lead

The routed repair's readings: the first round aimed at 0.30 ns and read +0.322 ns on its own
extraction, +0.039 ns scaled as the sign-off scales it; the second aimed at 0.483 ns (the scaled
aim of 0.20 ns and the gap of 283 ps) and read +0.429 ns, +0.207 ns scaled. The sign-off read
+0.165 ns, 42 ps below the scaled reading.

.. code-block:: text

   mode   corner           check  flow (ns)  sign-off (ns)  flow - sign-off (ps)
   func   slow_1p08V_125C  setup  +0.207     +0.165         +42                   ok
   func   slow_1p08V_125C  hold   +0.223     +0.224         -1                    ok
   func   typ_1p20V_25C    setup  +1.988     +1.969         +19                   ok
   func   fast_1p32V_m40C  hold   +0.036     +0.052         -17                   ok
   shift  fast_1p32V_m40C  hold   +0.065     +0.069         -4                    ok
   flow against sign-off, setup within 50 ps and hold within 20 ps: PASS

The project's own checks on the netlist
---------------------------------------

All passed in `make signoff`, and each was seen to fail on its broken copy (`make gate-faults`):

- scan shift through all eight chains (six of 1,032 or 1,033 flops on `clk_core`, 239 on
  `axil_clk`, 376 on `pix_clk`); a chain one flop short and a chain ending on a synchronizer fail
- no control output unknown after reset; the interrupt register's D left open fails
- memory BIST at 8.333 ns on the netlist, and with stuck SRAM bits in `u_spec[5]` and `u_ref[2]`
  flagged in their wrappers (`MBIST register 00200003`, `04000003`); a stuck bit under the
  fault-free run fails
- the bench's `mbist_status` and `mbist_pulse` runs on the netlist
- the equivalence checker: the routed netlist equal to release 3.0's RTL (exit 0)
- clock report: every clock within 0.6 ns of skew and 3.0 ns of insertion delay, and every SRAM's
  lead within 0.42 to 1.0 ns at the slow corner

.. image:: 26_ir_VSS.png
   :width: 480

The worst drop is 0.460% on VSS at (1,166, 1,278) um, above the north row's second macro, and
0.429% on VDD in the engine channel at (1,357, 828) um (`26_ir_VDD.png`). The inner corner drops
0.39% and 0.44%, the lower band's east end 0.21%.

Hand-off views
--------------

`make views` wrote release 3.0's GDS, abstract (cut back to the L, 11 shapes cut at the outline,
none outside), netlist, the three SPEF views, nine timing models and nine SDCs at 120 MHz
(`create_clock -name clk_core -period 8.333`), one of each for each mode and corner, the IR maps
and the virus's activity, each model from a session with its corner alone loaded.
`make views-check` passed with 0 faults: outline, ports, pins, the supply pins and the GDS against
the DEF and the netlist; the views' slack equal to the sign-off's in all 18 figures, and the
models' sessions within 1.7 ps at the registers (10 ps allowed); and each shipped SDC, timed flat,
no better than the sign-off by more than 0.1 ps. `make notch-access` routed 100 of 100 planner
nets from the notch to the abstract with no router violation, and the same route on the abstract
as written failed as it must.

Not run here: `make mutant-proofs` (the equivalence checker on mutants 16 and 96), which gave no
answer in earlier runs (R52).
