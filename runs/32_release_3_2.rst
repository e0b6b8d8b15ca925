Run 32: release 3.2 from a clean checkout
=========================================

Run 32 built release 3.2 from a clean checkout of commit f6356ac beside the locked files, with an
empty build folder, and ran on the same build:

.. code-block:: text

   make signoff THREADS=12 SIGNOFF_ARGS=--record   75 min   exit 2 (make routed-timing, below)
   make views THREADS=12                            3 min   exit 0
   make views-check THREADS=12                      1 min   exit 0
   make notch-access THREADS=12                     0 min   exit 0
   make release-1.2 THREADS=12                      5 min   exit 0
   make routed-picture THREADS=12                   0 min   exit 0

Verdicts
--------

.. code-block:: text

   make signoff:  SIGNOFF PASS gingham_trk_3_2: 30 passed; not applicable: rebuilt, levels, faults, record
                  releases 1.0 and 1.1 rebuilt byte for byte, release 2.0 against run 23's hashes
                  equivalence (routed netlist against rtl/): PASS; clock targets met
                  release 1.1: worst +3.1498 ns ... the half-period bound holds
                  release 2.0: worst +1.2001 ns ... the half-period bound holds
                  flow against sign-off, setup within 50 ps and hold within 20 ps: FAIL (2 faults)
   make views-check: views check: PASS (0 faults); slack against sign-off: PASS (0 faults);
                  shipped SDC against sign-off, allowed 0.1 ps better: PASS (0 faults)
   make notch-access: planner nets routed from the notch: 100 of 100, router violations 0;
                  fails as expected on the abstract as written
   make release-1.2: the four databases of run 21 byte for byte

The project's own checks passed on release 3.2's netlist, and every broken copy failed as
expected, but for `make routed-timing`:

.. code-block:: text

   mode   corner           check  flow (ns)  sign-off (ns)  flow - sign-off (ps)
   func   slow_1p08V_125C  setup  +0.385     +0.333         +53                   FAIL
   func   fast_1p32V_m40C  hold   +0.074     +0.080         -5                    ok
   mbist  slow_1p08V_125C  setup  +0.385     +0.333         +53                   FAIL
   shift  slow_1p08V_125C  setup  +0.486     +0.446         +40                   ok

The flow's timer reads the slow corner's setup 53 ps above the sign-off's, against the 50 ps that
the check allows; every other pair lies within 40 ps of setup and 15 ps of hold. The routed stage
repairs on its own extraction and judges its margin on that extraction scaled by 1.12, which read
+0.405 ns here. The miss stands in `signoff/pending` under `routed_timing`. `make release` was not
run: its mutants bar counts the top testbench alone, which catches 25 of 30 in release 3.2's draw
(`tests/mutants/README.rst`).

The first attempt
-----------------

The same targets on a clean checkout of commit 586c993, whose layout is run 31's layout b, gave:

.. code-block:: text

   SIGNOFF FAIL gingham_trk_3_2 (not signed off): 28 passed; failed: crossings, electrical
   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_rst_core.stage2_q (clk_core) to
       u_pix_if.u_sync_flush.stage2_q (pix_clk)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _050294_/Y 309.9 fF (at most 300),
       load_slew23217/X 309.8 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_2_0__f_clk_core/X 9 (at most 8)

The clear of the flush synchronizer by the core's synchronized reset is now a listed reset
crossing. The three pins read 277 fF on the flow's extraction, and the four SRAM lead buffers that
the tree stage hung on one branch gave it nine loads. The routed stage now reads its layout on its
extraction scaled by 1.15 and mends what it finds (run 31, layouts f to h): here three cells sized
up one step and one lead buffer moved to the branch below, with hold repaired after the route.
Setup at sign-off went from +0.350 to +0.333 ns, hold from +0.072 to +0.080 ns.

Release 3.1 and release 3.2
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1 (run 29)
     - release 3.2 (run 32)
   * - setup, slow: `func` and `mbist` / `shift` (ns)
     - +0.165 / +3.806
     - +0.333 / +0.446
   * - hold, fast / typical / slow (ns)
     - +0.050 / +0.129 / +0.223
     - +0.080 / +0.152 / +0.242
   * - cell area, placed cells
     - 931,232 um2, 59,498
     - 930,608 um2, 59,470
   * - strip period, latency (cycles)
     - 34,638, 20,825
     - 34,638, 20,825
   * - power under the virus: clock / registers / logic / SRAMs / total (mW)
     - 11.53 / 29.40 / 13.21 / 23.34 / 77.47
     - 11.16 / 29.25 / 13.67 / 23.35 / 77.43
   * - drop VDD / VSS
     - 0.429% / 0.460%
     - 0.462% / 0.455%
   * - `clk_core` skew / largest insertion, slow (ns)
     - 0.448 / 2.516
     - 0.464 / 2.468
   * - SRAM lead, slow (ns)
     - 0.529 to 0.892
     - 0.455 to 0.802
   * - coverage lines / branches, mutants all / control
     - 98.9% / 98.8%, 26 of 30 / 17 of 20
     - 98.9% / 98.8%, 26 of 30 / 17 of 20
   * - pixel port in a core reset
     - open up to the third rising `pix_clk` edge
     - closed from the first

Shift setup reads +0.446 ns where release 3.1 read +3.806 ns. Its worst path is new: in `shift`
`rst_core_n` reaches the flush synchronizer's clear pins through the test bypass, with the tester's
16 ns of input delay, against the bound of half the 40 ns core period (`rst_core_n` to
`u_pix_if.u_sync_flush.stage1_q`, a recovery check, +0.446 ns in the sign-off's `shift` session at
the slow corner). It meets the limit.

The IR maps are `runs/32_ir_VDD.png` and `runs/32_ir_VSS.png`, the routed layout
`runs/32_release_3_2_routed.png`.
