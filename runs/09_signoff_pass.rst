Run 09: whole sign-off passes
=============================

The flow of run 08 was run again from synthesis on the frozen RTL (commit a808abe) with three
changes in the layout scripts (commit 79319b2): each `scan_out` is an AND of its chain's last flop
with `test_mode` behind a kept port buffer, the `mbist_en` port buffer is kept from repair, and the
regions that held the SRAM read registers at the pin edges are dropped once placement is over. The
register port's hold margins of run 08's fix were in from the start. `make signoff
SIGNOFF_ARGS=--record` rebuilt the GDS and ran the whole sign-off, then the project's own checks.

::

    PASS  placement    3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gingham_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Timing
------

Worst slack in ns on extracted wires with 5% OCV, from the sign-off's report:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.716
     - +2.780
     - +3.407
     - +0.117
     - +0.080
     - +0.024
   * - shift
     - +3.366
     - +5.062
     - +6.013
     - +0.117
     - +0.080
     - +0.024
   * - mbist
     - +0.716
     - +2.780
     - +3.407
     - +0.117
     - +0.080
     - +0.024

Clocks at the registers, from `make clock-report` (the project's own script, which reads every
register of the block and the SRAMs' clock pins):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - insertion min / mean / max (ns)
     - skew (ns)
     - SRAM clock pins min / max (ns)
   * - clk_core
     - slow
     - 4,545
     - 1.927 / 2.018 / 2.144
     - 0.217
     - 1.936 / 2.077
   * - clk_core
     - fast
     - 4,545
     - 0.810 / 0.847 / 0.897
     - 0.087
     - 0.819 / 0.872
   * - axil_clk
     - slow
     - 239
     - 1.936 / 1.941 / 1.948
     - 0.012
     - none
   * - axil_clk
     - fast
     - 239
     - 0.820 / 0.822 / 0.825
     - 0.005
     - none
   * - pix_clk
     - slow
     - 376
     - 0.711 / 0.719 / 0.729
     - 0.018
     - none
   * - pix_clk
     - fast
     - 376
     - 0.302 / 0.306 / 0.311
     - 0.009
     - none

Every clock meets 0.6 ns of skew and 3.0 ns of insertion. The sign-off's own figures are 2.146 ns
of latency and 0.237 ns of skew for `clk_core`, and 0.119 ns of port skew. `axil_clk` reaches its
registers 0.077 ns before the mean of `clk_core`'s at the slow corner, inside the 0.3 ns window.

Power and IR drop
-----------------

The power virus gives 43.6 mW at the typical corner over 85.7 us to 1,976.4 us of the run: 30.8 mW
internal, 12.7 mW switching, 6.8 mW in the SRAMs and 8.5 mW in the clock trees. The static drop at
that load from the five taps a rail is:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
     - inner corner
     - east end of the lower band
   * - VDD
     - 3.92 mV (0.33%)
     - (1,347, 851) um, the engine's channel under the north spectrum row
     - 2.36 mV
     - 1.41 mV
   * - VSS
     - 3.54 mV (0.30%)
     - (1,331, 847) um, the same spot
     - 2.65 mV
     - 1.36 mV

The limit is 1.6%. The worst drop lies in the central channel between the middle taps, where the
engine's registers and the SRAM read registers are densest, and not at the inner corner or the
east end of the lower band as the plan expected (R11). The inner corner is the second hot spot.

.. image:: 09_ir_VDD.png

.. image:: 09_ir_VSS.png

Each map is the worst drop of each 12 um square, blue to red from zero to the rail's worst, with
the taps as white crosses and the worst pin ringed in yellow (`make ir-maps`).

Gate-level checks on the routed netlist
---------------------------------------

- Scan: all eight chains traced in the netlist against the stitching's list, 5,160 flops, no chain
  ending on a synchronizer's first stage, and 1,024 bits shifted through them with no error.
- Unknowns after reset: no control output is unknown after a functional reset.
- Memory BIST: the top bench's `mbist` run passes, and with a stuck bit in spectrum SRAM 5 or
  reference SRAM 2 `mbist_fail` rises and the flags name that SRAM.
- Each of these failed as expected on a broken copy of the netlist (`make gate-faults`).

Coverage
--------

Lines 98.5% and branches 98.3% over all bench runs. These 15 points are not reached:

- `trk_ctrl`: two `else` branches of the strip start (lines 213 and 225), the state machine's
  `default` (436) and the four event-queue branches where an event and a queued one meet their
  acknowledge in one cycle (537, 543, 554, 559).
- `trk_peak`: a stop in mid-search (339), the last axis's branch of the result step (413 and 414)
  and the `default` (444).
- `trk_mbist`: the `default` of its state machine (188).
- `trk_reset_sync`: the `test_mode` bypass (34), which is reached only in scan.
- `trk_sram_spec` and `trk_sram_ref`: the BIST mismatch branch (66), which needs a faulty SRAM and
  is reached only in the gate-level runs with a stuck bit.

.. image:: 09_routed.png

Not run or open: the BIST run's power, and the surviving mutants, which are in the README.
