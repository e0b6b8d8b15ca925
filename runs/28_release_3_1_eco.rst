Run 28: release 3.1's ECO, first build and trial sign-off
=========================================================

Run 28 built release 3.1's ECO on the working tree's build, whose release 3.0 folder came from run
27 and matched `eco/release_3_0.databases.sha256`, and signed it off once without `--record`
(`signoff run signoff/gingham_trk_3_1.toml`, 51 minutes at `-j 10`). It decided that the change can
be made in metal with one spare cluster, and it found the faults below before the release run.

The change
----------

`scripts/eco_id_nets.py` found the read path's nets in release 3.0's netlist by their function, and
`eco/release_3_1.tcl` took the nearest free cluster to the 13 cells that the change joins:

.. code-block:: text

   id_select _004954_: driven by _047262_ (sg13g2_nor2b_1), 3 loads
   read_load _021813_: driven by _064125_ (sg13g2_nor2_1), 4 loads
   read_value_8 _020972_: driven by _063284_ (sg13g2_nand4_1), 1 loads
   next_9 _022352_: driven by _064664_ (sg13g2_nand3_1), 1 loads
   load condition held at 1 by \u_regs.r_valid_q=0 \u_rst_axil.stage2_q=1 axil_arvalid=1 axil_rst_n=0 test_mode=0
   spare cluster 03: free, 390.67 um from the joined cells      (14: 461.65, 04: 482.57, 13: 762.61)
   spare_03_40/A0 (sg13g2_mux2_1) from spare_03_tie1_lo to _020972_
   spare_03_40/S (sg13g2_mux2_1) from spare_03_tie1_lo to _004954_
   _071922_/A1 (sg13g2_a22oi_1) from _020972_ to eco_3_1_value_8
   spare_03_33/A, B (sg13g2_nand2_1) from spare_03_tie0_lo to _004954_, _021813_
   spare_03_37/A (sg13g2_inv_1) from spare_03_tie1_lo to _022352_
   spare_03_34/A, B (sg13g2_nand2_1) from spare_03_tie0_lo to eco_3_1_next_9_n, eco_3_1_id_load_n
   hold22715/A (sg13g2_buf_1) from _022352_ to eco_3_1_next_9
   nets touched: 10

The edited netlist was proved against release 3.1's RTL (EQUIVALENT, exit 0) before the route. The
route session held 60,082 nets as special wiring and routed the ten on Metal2 to Metal4 with pin
access on Metal1: 2,487 um (Metal2 113, Metal3 1,709, Metal4 663) and 92 vias (Via1 35, Via2 35,
Via3 22), 0 router violations on the routed nets, 0 antenna violations. The touched nets' old wires
lay on Metal1 to Metal4 too, so the changed masks are Metal1 to Metal4 and Via1 to Via3. Outside the
ten nets, the spliced DEF is release 3.0's DEF to the byte, and the final netlist is the proved one
line for line. The picture is `28_release_3_1_region.png` (old wires grey, new by layer, spares
pink).

Trial sign-off
--------------

.. code-block:: text

   SIGNOFF FAIL gingham_trk_3_1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   ERROR record  runs/signoff.csv has no row for gingham_trk_3_1: run once with --record, and commit it
   PASS  frozen  10 of 10 items passed
   PASS  goals   20 of 20 items passed      note: nets_rerouted = 10, with no bound
   PASS  drc 3 of 3, lvs 11 of 11, antenna 1 of 1
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 10
   setup +0.165237 (func, mbist slow), hold +0.049769 (func, mbist fast), 931,232 um2, 59,498 cells, 77.47 mW

`record` failed as the plan expected, since release 3.1 has no rows until its first recorded run.
The project's own checks on the netlist passed with release 3.1's benches: scan shift, X after
reset, BIST with and without stuck SRAM cells, the `mbist_status` and `mbist_pulse` runs, every
broken copy of `make gate-faults`, `make equivalence-3.1`, `make ir-maps` and `make routed-timing`
(within 42 ps of setup and 14 ps of hold). The unpatched gate-level bench on release 3.1's netlist
stops as R78 says:

.. code-block:: text

   [3579.5 ns] ERROR ID reads 47540202

The ID path
-----------

`make id-path-timing` on release 3.0 and on release 3.1, sign-off's parasitics of each (ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - bit 8 D setup, hold: 3.0 / 3.1
     - bit 9 D setup, hold: 3.0 / 3.1
   * - `func`, slow
     - 1.976, 0.955 / 0.484, 1.170
     - 1.839, 0.776 / 0.527, 1.604
   * - `func`, typical
     - 4.597, 0.435 / 3.765, 0.670
     - 4.527, 0.337 / 3.778, 0.808
   * - `func`, fast
     - 6.046, 0.124 / 5.543, 0.370
     - 5.947, 0.068 / 5.469, 0.341
   * - `shift`, slow
     - 14.889, 1.167 / 14.070, 1.170
     - 13.963, 1.076 / 12.473, 1.904
   * - `shift`, fast
     - 20.506, 0.396 / 20.287, 0.396
     - 20.186, 0.368 / 19.699, 0.641

`mbist` reads as `func`. The detour cost 1.49 ns of setup at bit 8 and 1.31 ns at bit 9 at the slow
corner, more than twice the plan's estimate of 0.3 to 0.6 ns: the select's `sg13g2_nor2b_1` now
drives 98 fF and the read value's `sg13g2_nand4_1` 56 fF, with edges of 0.5 and 1.0 ns. The path
keeps +0.484 ns, above the target of +0.15 ns:

.. code-block:: text

     3    0.121    0.771    1.469   12.483 ^ hold21331/X (sg13g2_dlygate4sd3_1)
     5    0.098    0.525    0.642   14.655 v _047262_/Y (sg13g2_nor2b_1)
     1    0.056    1.036    0.958   16.272 v _063284_/Y (sg13g2_nand4_1)
     1    0.075    0.408    0.783   17.055 v spare_03_40/X (sg13g2_mux2_1)
                                     0.484   slack (MET)

The block's worst hold moved from `u_regs.r_data_q[28]` (+0.0524 ns) to
`u_regs.irq_status_q[1]` (+0.0498 ns, from `u_ctrl.strip_rejected_q`): the net `_047597_` on that
path lost 1.7 fF of coupling where a touched net's old wire was taken away, and the path reads 4 ps
faster. It stays above +0.030 ns.

Faults found and mended before the release run
----------------------------------------------

- The first route sessions stopped on the DEF reader, which takes no `+ VIA` in special nets and no
  rectangle whose width and height are both odd; the held vias became a path of special wiring, and
  an odd patch two overlapping rectangles one unit narrower.
- The route session has no timing (GRT-0300, GRT-0301), and the router's report keeps release 3.0's
  100 markers between the planner ports' held wiring and the notch; the session now passes only
  when no marker names a routed net.
- The tests of the ECO scripts on small inputs (`tests/test_eco_scripts.py`) found four faults: the
  check that bit 9's logic is 0 where the ID loads was empty on release 3.0's netlist, because the
  random load condition was 0 in all four ID patterns; the splice took a routed DEF without the open
  net, and replaced held nets that the routed DEF also named; explicit end extensions went to the
  wrong ends of a segment drawn downward; and held clock nets lost `USE CLOCK`. The script now holds
  the load condition's inputs at values that accept a read and checks sixteen passes of every
  address, and the splice takes exactly the list of routed nets. The nets and the route did not
  change.

What was not run here: the release bars, the views and the earlier releases, which run 29 makes.
