Run 21: release 1.2
===================

Built by ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit 4cb5a83
beside the locked files, then ``make release``, ``make views``, ``make views-check`` and
``make notch-access`` on the same build. Releases 1.0 and 1.1 rebuilt byte for byte. The routed
DEF equals the one laid out with eight threads in the scratch folder.

Verdicts
--------

.. code-block:: text

   make signoff:  SIGNOFF OPEN gingham_trk_1_2 (not signed off): 29 passed; open: goals
                  fail cell_area_um2: 7.2183e+05 (at most 6.99e+05)   [pending]
                  fail placed_cells: 47156 (at most 45000)           [pending]
                  own checks: clock-report, gate-checks, gate-faults, gate-bench-extra,
                  equivalence-1.2, ir-maps, routed-timing all pass (make signoff exit 0)
   make release:  SIGNOFF FAIL gingham_trk_1_2 (not signed off): 30 passed; failed: goals
   make views, make views-check (pass, 0 faults), make notch-access (100 of 100 planner nets;
   the route on the abstract as written fails as it must)

Release 1.2 is therefore not signed off, and the chip keeps release 1.1.

Release 1.1 and release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 18; stages from release 1.0's flow)
     - release 1.2 (run 21)
   * - cells / cell area after scan stitching
     - 35,962 / 618,012 um2
     - 35,793 / 616,809 um2
   * - after placement
     - 45,408 / 692,390
     - 44,112 / 687,516
   * - after the clock tree
     - 47,447 / 722,872
     - 45,946 / 716,978
   * - after the global route's repair
     - 48,155 / 729,392
     - 47,134 / 721,600 (167 port diodes, 909 um2)
   * - routed
     - 48,482 / 732,934; release 1.1 48,764 / 736,233
     - 47,156 / 721,826
   * - power, clock / registers / logic / SRAMs / total (mW)
     - 8.944 / 19.003 / 10.074 / 6.829 / 44.851
     - 7.852 / 18.768 / 8.820 / 6.829 / 42.268
   * - setup func and mbist, slow / typical / fast (ns)
     - +0.607 / +2.300 / +3.084
     - +0.241 / +2.867 / +3.450
   * - setup shift, slow / typical / fast
     - +3.833 / +5.381 / +6.253
     - +3.659 / +5.243 / +6.115
   * - hold, every mode, fast / typical / slow
     - +0.056 / +0.170 / +0.352
     - +0.067 / +0.135 / +0.235
   * - skew / insertion at the registers, slow (make clock-report)
     - clk_core 0.315 / 2.143, axil_clk 0.008 / 1.813, pix_clk 0.031 / 0.963
     - clk_core 0.230 / 2.162, axil_clk 0.025 / 1.925, pix_clk 0.068 / 1.094
   * - SRAM clock pins, slow, against the registers' minimum
     - padded to the read registers
     - 1.831 to 2.013 ns against 1.933 (a lead of up to 0.10 ns, R54)
   * - worst drop VDD / VSS under the virus
     - 3.62 / 3.67 mV (after the IR ECO)
     - 3.37 / 3.60 mV (0.281% / 0.300%), no ECO; inner corner 2.64 / 3.12 mV
   * - global route overflow above the adjusted capacity (all with free tracks)
     - 1,634 tracks on 1,629 edges; 1,617 on 1,605 after repair
     - 132 tracks on 125 edges; 158 on 150 after repair
   * - DRC, LVS, antennas
     - 0, pass, pass
     - 0, pass, pass

Power comes from the sign-off's power check (``report.json``), the stage counts from
``scripts/stage_cells.py`` on the stage DEFs, the drop from ``make ir-maps``.

The flow's timer against the sign-off (item 2)
----------------------------------------------

``make routed-timing`` on the routed database, every mode and corner in a session of its own:

.. code-block:: text

   mode   corner           check  flow (ns)  sign-off (ns)  flow - sign-off (ps)
   func   slow_1p08V_125C  setup  +0.256     +0.241         +15   ok
   func   slow_1p08V_125C  hold   +0.238     +0.235         +3    ok
   func   typ_1p20V_25C    setup  +2.881     +2.867         +14   ok
   func   typ_1p20V_25C    hold   +0.139     +0.135         +4    ok
   func   fast_1p32V_m40C  setup  +3.457     +3.450         +7    ok
   func   fast_1p32V_m40C  hold   +0.055     +0.067         -12   ok
   shift  slow_1p08V_125C  setup  +3.652     +3.659         -7    ok
   shift  fast_1p32V_m40C  hold   +0.061     +0.067         -6    ok
   (mbist as func; shift typical within 4 ps)
   flow against sign-off, setup within 50 ps and hold within 20 ps: PASS

The routed repair's own last reading was +0.460 ns of setup and +0.092 ns of hold, 219 ps and
25 ps above the sign-off's; see the plan's Repair margins for what that means for its margin.

What changed since run 20
-------------------------

The first release run of commit 62cf3fc (same layout as run 20's layout g) failed
``make notch-access``: the stand-in top could not route to ``plan_in_data[9]`` within the antenna
rule, since the block's own Metal3 to that pin's first cell gave a ratio of 198 against 200.
Every input port now has a diode (R61), and that run was dropped. The pictures are
``21_release_1_2_routed.png``, ``21_ir_VDD.png`` and ``21_ir_VSS.png``.
