Run 23: release 2.0
===================

Built by ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit 43d4c4a
beside the locked files, then ``make release``, ``make release-1.2``, ``make views``,
``make views-check`` and ``make notch-access`` on the same build. The routed DEF equals run 22's
layout c byte for byte.

Verdicts
--------

.. code-block:: text

   make signoff:  SIGNOFF PASS gingham_trk_2_0: 30 passed; not applicable: rebuilt, levels, faults, record
                  own checks: clock-report, gate-checks, gate-faults, gate-bench-extra,
                  equivalence-2.0, ir-maps, routed-timing all pass (make signoff exit 0);
                  releases 1.0 and 1.1 rebuilt byte for byte
   make release:  SIGNOFF PASS gingham_trk_2_0: 31 passed; not applicable: rebuilt, levels, faults
   make release-1.2: the four databases of run 21 byte for byte (eco/release_1_2.databases.sha256)
   make views, make views-check, make notch-access: see below

Release 2.0 is signed off, and so is its place in the chip: the `frozen` check holds its ports,
pins, pin order and outline to release 1.1's DEF.

Releases 1.1, 1.2 and 2.0
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 18)
     - release 1.2 (run 21)
     - release 2.0 (run 23)
   * - butterfly units
     - 1
     - 1
     - 2
   * - cells / cell area after synthesis and scan stitching
     - 35,962 / 618,012 um2
     - 35,793 / 616,809 um2
     - 44,642 / 726,624 um2
   * - after placement
     - 45,408 / 692,390
     - 44,112 / 687,516
     - 53,676 / 805,826
   * - after the clock tree
     - 47,447 / 722,872
     - 45,946 / 716,978
     - 55,692 / 832,824
   * - after the global route's repair
     - 48,155 / 729,392
     - 47,134 / 721,600
     - 57,045 / 839,296
   * - routed (sign-off)
     - 48,764 / 736,233
     - 47,156 / 721,826
     - 57,100 / 839,964
   * - utilization over the L
     - 52.8%
     - 52.6%
     - 54.4%
   * - power under the virus: clock / registers / logic / SRAMs / total (mW)
     - 8.944 / 19.003 / 10.074 / 6.829 / 44.851
     - 7.852 / 18.768 / 8.820 / 6.829 / 42.268
     - 8.461 / 22.322 / 14.486 / 20.841 / 66.110
   * - setup func and mbist, slow / typical / fast (ns)
     - +0.607 / +2.300 / +3.084
     - +0.241 / +2.867 / +3.450
     - +0.228 / +2.553 / +3.268
   * - setup shift, slow / typical / fast
     - +3.833 / +5.381 / +6.253
     - +3.659 / +5.243 / +6.115
     - +3.905 / +5.361 / +6.170
   * - hold, every mode, fast / typical / slow
     - +0.056 / +0.170 / +0.352
     - +0.067 / +0.135 / +0.235
     - +0.069 / +0.110 / +0.184
   * - `clk_core` skew / insertion, slow (`make clock-report`)
     - 0.315 / 2.143 ns
     - 0.230 / 2.162 ns
     - 0.371 / 2.466 ns (mean 2.281)
   * - `axil_clk`, `pix_clk` skew / insertion, slow
     - 0.008 / 1.813, 0.031 / 0.963
     - 0.025 / 1.925, 0.068 / 1.094
     - 0.028 / 2.135, 0.040 / 0.949
   * - drop, VDD / VSS
     - 0.302% / 0.306%
     - 0.281% / 0.300%
     - 0.362% / 0.430%
   * - global route overflow after repair
     - as release 1.0
     - 158 tracks on 150 edges, all with free tracks
     - 311 tracks on 298 edges, all with free tracks
   * - DRC, LVS, antennas
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - strip period / latency (cycles)
     - 66,859 / 40,911
     - 66,859 / 40,911
     - 34,443 / 20,782

The cells by stage come from ``scripts/stage_cells.py`` on the stage DEFs. The layout adds 12,458
cells and 113,340 um2 to the stitched netlist: design repair of slew, capacitance and fanout 5,520
cells and 46,129 um2 net, setup repair 3,308 and 24,658, the clock trees 1,132 and 17,986, hold
repair 989 and 12,193, shared ties 1,275 and 9,253, port buffers 251, the spare clusters 224 and
the 167 port diodes.

Targets of release 2.0
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - run 23
   * - sign-off in `func`, `shift`, `mbist` at three corners, `[frozen]` against release 1.1
     - SIGNOFF PASS
     - SIGNOFF PASS, release bars too
   * - butterfly units / strip period / latency
     - 2 / at most 34,500 / at most 20,800 cycles
     - 2 / 34,443 / 20,782
   * - setup, `func` and `mbist`, slow corner
     - at least +0.15 ns
     - +0.228 ns
   * - hold, every corner
     - at least +0.030 ns
     - +0.069 ns
   * - cell area
     - at most 870,000 um2
     - 839,964 um2
   * - placed cells
     - at most 60,000
     - 57,100
   * - virus power by group, drop with no IR ECO
     - reported; 1.6% a rail
     - 66.11 mW (above); 0.362% and 0.430%
   * - skew and insertion delay of each clock
     - at most 0.6 and 3.0 ns
     - at most 0.371 and 2.466 ns (`clk_core`)
   * - utilization over the L, DRC, LVS, antennas
     - at most 54.9%, 0, clean
     - 54.4%, 0, clean, clean
   * - routed timing against the sign-off
     - within 50 ps of setup and 20 ps of hold
     - within 16 ps and 4 ps at all 18 pairs

The routed repair's own reading and margin: the first repair aimed at 0.30 ns and read +0.328 ns
on its extraction, +0.079 ns scaled as the sign-off scales it. The second aimed at 0.429 ns (the
scaled target of 0.18 ns and that layout's gap of 249 ps) and read +0.445 ns, +0.212 ns scaled. The
sign-off read +0.228 ns, 16 ps above the scaled reading and 217 ps below the repair's own.

.. code-block:: text

   mode   corner           check  flow (ns)  sign-off (ns)  flow - sign-off (ps)
   func   slow_1p08V_125C  setup  +0.212     +0.228         -16                   ok
   func   slow_1p08V_125C  hold   +0.182     +0.184         -2                    ok
   func   typ_1p20V_25C    setup  +2.566     +2.553         +14                   ok
   func   fast_1p32V_m40C  hold   +0.065     +0.069         -4                    ok
   shift  fast_1p32V_m40C  hold   +0.068     +0.069         -1                    ok
   flow against sign-off, setup within 50 ps and hold within 20 ps: PASS

The project's own checks on the netlist
---------------------------------------

All passed in `make signoff`, and each was seen to fail on its broken copy (`make gate-faults`):

- scan shift through all eight chains (six of 836 or 837 flops on `clk_core`, 239 on `axil_clk`,
  376 on `pix_clk`); a chain one flop short and a chain ending on a synchronizer fail
- no control output unknown after reset; the interrupt register's D left open fails
- memory BIST on the netlist, and with stuck SRAM bits in `u_spec[5]` and `u_ref[2]` flagged in
  their wrappers (`MBIST register 04000003`); a stuck bit under the fault-free run fails
- the bench's `mbist_status` and `mbist_pulse` runs on the netlist
- the equivalence checker: the routed netlist equal to the two-unit RTL (exit 0)
- clock report: every clock within 0.6 ns of skew and 3.0 ns of insertion delay

.. image:: 23_ir_VSS.png
   :width: 480

The worst drop is 0.430% on VSS at (1,446, 1,278) um, above the north row's second macro, and
0.362% on VDD in the engine channel at (1,089, 828) um (`23_ir_VDD.png`). The inner corner drops
0.25% and 0.26%, the lower band's east end 0.17%.

Hand-off views
--------------

`make views` wrote release 2.0's GDS, abstract (cut back to the L, 11 shapes cut at the outline,
none outside), netlist, the three SPEF views, nine timing models and nine SDCs (one of each for
each mode and corner), the IR maps and the virus's activity, each model from a session with its
corner alone loaded. `make views-check` passed with 0 faults: outline, 270 port bits and pins, the
supply pins and the GDS against the DEF and the netlist; the views' slack equal to the sign-off's
in all 18 figures, and the models' sessions within 0.4 ps at the registers (10 ps allowed); and
each shipped SDC, timed flat, no better than the sign-off by more than 0.1 ps. `make notch-access`
routed 100 of 100 planner nets from the notch to the abstract with no router violation, and the
same route on the abstract as written failed as it must.

.. code-block:: text

   views check: PASS (0 faults)
   largest difference of the views and at registers 0.4 ps, allowed 10.0 ps
   shipped SDC against sign-off, allowed 0.1 ps better: PASS (0 faults)
   planner nets routed from the notch: 100 of 100, router violations 0

What was not run: the sign-off's `levels`, `rebuilt` and `faults` have nothing to judge. The
timing models keep the plain reset and BIST request timing noted in the integration notes. The
bench targets outside the sign-off judge a run by its last line, so an RTL assertion that fires
in a run that ends in BENCH PASS is not counted (the engine's own check on job starts fired 6,335
times under mutant 17, run 22); the bound checkers count what they check themselves.
