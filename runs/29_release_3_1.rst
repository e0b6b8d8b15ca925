Run 29: releases 3.0 and 3.1 from a clean checkout
==================================================

Run 29 built both releases from a clean checkout of commit decea54 beside the locked files, with an
empty build folder, and ran on the same build:

.. code-block:: text

   make signoff THREADS=12 SIGNOFF_ARGS=--record   79 min   exit 0
   make release THREADS=12                         31 min   exit 0
   make release-3.0 THREADS=12                      0 min   exit 0
   make views THREADS=12                            2 min   exit 0
   make views-check THREADS=12                      1 min   exit 0
   make notch-access THREADS=12                     0 min   exit 0
   make release-2.0 THREADS=12                      5 min   exit 0
   make release-1.2 THREADS=12                      4 min   exit 0
   make eco-3.1-picture THREADS=12                  0 min   exit 0

Verdicts
--------

.. code-block:: text

   make signoff:  SIGNOFF PASS gingham_trk_3_0: 30 passed; not applicable: rebuilt, levels, faults, record
                  SIGNOFF PASS gingham_trk_3_1: 30 passed; not applicable: rebuilt, levels, faults, record
                  releases 1.0 and 1.1 rebuilt byte for byte; release 3.0's databases matched
                  eco/release_3_0.databases.sha256 before the ECO; equivalence-3.0 and equivalence-3.1: PASS
   make release:  release 3_0: SIGNOFF PASS gingham_trk_3_0: 31 passed; not applicable: rebuilt, levels, faults
                  release 3_1: SIGNOFF PASS gingham_trk_3_1: 31 passed; not applicable: rebuilt, levels, faults
   make release-3.0, release-2.0, release-1.2: every database OK against its hashes
   make views-check: views check: PASS (0 faults); slack against sign-off: PASS (0 faults);
                  shipped SDC against sign-off, allowed 0.1 ps better: PASS (0 faults)
   make notch-access: planner nets routed from the notch: 100 of 100, router violations 0;
                  fails as expected on the abstract as written

The views are release 3.1's. The project's own checks passed on both netlists, and every broken
copy failed as expected, on release 3.1's netlist with release 3.1's benches.

Releases 3.0 and 3.1 side by side
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - cells added, removed, resized, moved against release 3.0's DEF
     - (a new layout)
     - 0, 0, 0, 0; 10 nets rerouted
   * - spare cells used
     - none
     - `spare_03_40` (mux2), `spare_03_33` and `spare_03_34` (nand2), `spare_03_37` (inv)
   * - layers whose shapes changed, masks to order again
     -
     - Metal1 to Metal4 and Via1 to Via3; Via4 to TopMetal1 unchanged (`frozen`)
   * - setup, `func` and `mbist` slow; `shift` slow
     - +0.165, +3.806 ns
     - +0.165, +3.806 ns
   * - hold, fast / typical / slow
     - +0.052 / +0.129 / +0.224 ns
     - +0.050 / +0.129 / +0.223 ns
   * - ID path, bit 8 and bit 9 D: setup slow, hold fast
     - +1.976, +1.839; +0.124, +0.068 ns
     - +0.484, +0.527; +0.370, +0.341 ns
   * - cell area, placed cells
     - 931,232 um2, 59,498
     - 931,232 um2, 59,498
   * - power under the virus, drop VDD / VSS
     - 77.470 mW, 0.429% / 0.460%
     - 77.471 mW, 0.429% / 0.460%
   * - skew / insertion, `clk_core` slow; SRAM lead slow
     - 0.448 / 2.516 ns; 0.529 to 0.892 ns
     - the same (tree unchanged)
   * - strip, latency (cycles)
     - 34,638, 20,825
     - 34,638, 20,825
   * - `make routed-timing`
     - within 42 ps setup, 17 ps hold
     - within 42 ps setup, 14 ps hold

The ID path's slack at every mode and corner is in `build/eco_3_1/reports/id_path/summary.txt`
(`make id-path-timing`) and repeats run 28's table. The 1 uW of added power is the spares' switching.
`runs/signoff.csv` gained release 3.1's 20 rows; release 3.0's rows came out as committed. The
changed region's picture is run 28's, byte for byte (`28_release_3_1_region.png`), and the drop
maps are run 26's, since the drop figures repeat.

SHA-256 of release 3.1's database (the first 16 digits), the same as run 28's:

.. code-block:: text

   6787fcafc4453f8c  build/eco_3_1/gingham_trk_3_1.def
   d6893bfadc5fe56f  build/eco_3_1/gingham_trk_3_1.v
   3eee47d5004064e0  build/eco_3_1/gingham_trk_3_1.gds

The two sign-offs ran side by side at `-j 4` each, 79 minutes for the whole `make signoff`, against
60 for release 3.0 alone in run 27.
