Run 10: the R29 change, whole sign-off and BIST power
=====================================================

After freeze, a probe found that a short BIST beginning during a strip's fit lost that strip's
correction while still reporting the strip (R29). The `mbist_exit` run was added with BIST pulses
around the fit and failed on the frozen RTL:

::

    ERROR record 14, strip 0 with mbist_en raised 40735 cycles after its last pixel: CORR_XY:
    register 038 reads 00000000, expected fdfd0180 under mask ffffffff

BIST now starts only when no fit is running and no strip report is waiting (commit 04f9eac), and
the run passes. `make signoff SIGNOFF_ARGS=--record` then rebuilt the layout from that commit with
the scripts of run 09 and ran the whole sign-off, the own checks and the power estimate of the BIST
run. The sign-off passes again:

::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS gingham_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - setup slack, slow corner, `func` and `mbist`
     - +0.716 ns
     - +0.641 ns
   * - setup slack, slow corner, `shift`
     - +3.366 ns
     - +3.333 ns
   * - hold slack, slow / typical / fast, every mode
     - +0.117 / +0.080 / +0.024 ns
     - +0.242 / +0.119 / +0.039 ns
   * - cell area, placed cells, logic cells
     - 743,006 um2, 49,298, 35,959
     - 740,729 um2, 48,941, 35,944
   * - clock latency and skew (sign-off), port skew
     - 2.146, 0.237, 0.119 ns
     - 2.232, 0.256, 0.113 ns
   * - power at the virus, sign-off
     - 43.6 mW
     - 43.6 mW
   * - IR drop, VDD / VSS
     - 0.33% / 0.30%
     - 0.34% / 0.40%
   * - coverage, lines / branches
     - 98.5% / 98.3%
     - 98.7% / 98.7%
   * - mutants caught, all / control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20

The typical and fast setup slacks are +2.691 and +3.629 ns in `func` and `mbist`, and +5.074 and
+6.049 ns in `shift`.

Clocks
------

From `make clock-report`, over every register of the block, against 0.6 ns of skew and 3.0 ns of
insertion:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion min / mean / max, slow (ns)
     - skew slow / fast (ns)
     - SRAM clock pins, slow (ns)
   * - clk_core, 4,545 registers
     - 1.944 / 2.077 / 2.178
     - 0.234 / 0.108
     - 1.978 to 2.130
   * - axil_clk, 239 registers
     - 2.013 / 2.023 / 2.034
     - 0.021 / 0.007
     - none
   * - pix_clk, 376 registers
     - 0.938 / 0.955 / 0.976
     - 0.038 / 0.058
     - none

Power and IR drop
-----------------

`make bist-power` simulates the bench's `mbist` and `power_virus` runs on the routed netlist, dumps
each over its own window and reports the typical corner's power with extracted wires. All 169,008
pins are annotated in both.

.. list-table::
   :header-rows: 1

   * - workload
     - window
     - total
     - internal
     - switching
     - SRAMs
   * - BIST run
     - 387.5 to 874.4 us
     - 70.7 mW
     - 58.0 mW
     - 12.7 mW
     - 43.2 mW
   * - power virus
     - 85.7 to 1,976.4 us
     - 36.6 mW
     - 23.6 mW
     - 13.0 mW
     - 6.8 mW
   * - power virus, sign-off
     - the same
     - 43.6 mW
     - 30.6 mW
     - 12.9 mW
     - 6.8 mW

The two virus figures differ only in the flops' internal power on the clock pin, which the
sign-off costs 1.4 to 2 times higher for every flop, busy or idle. Switching, SRAM and
combinational power agree within 2%. The BIST run keeps four SRAMs busy in every cycle, so it
draws about twice the virus, against the plan's expectation (R10). Static drop scales with
current, so BIST's worst drop is estimated at 0.40% x 70.7 / 36.6 = 0.76%, within the 1.6%
limit. The sign-off's drop analysis runs only the virus, so this figure is an estimate.

The worst drop of VSS (4.75 mV) lies beside the L's inner corner, and that of VDD (4.11 mV) in the
engine's channel under the north spectrum row. The east end of the lower band has 1.4 mV on both
rails, well below the worst.

.. image:: 10_ir_VDD.png

.. image:: 10_ir_VSS.png

Mutants
-------

The `mbist_exit` run catches the mutant that took the exit state out of `in_bist` (94). Four
survive, each examined with a build of the mutant netlist that hashed every output on every edge
in all twelve runs:

- 16, the window's clock gate always open: every output is identical in every run. Registers that
  load on a condition carry it in their own enable, and the free-running ones are refilled before
  use, so the only effect is clock power.
- 96, the crossbar's bank compare stuck in the product pass: every output is identical. The
  product's data still comes from the right SRAM, and only unused extra reads of one bank are
  added, which shows at the SRAM pins and not at the ports.
- 15, the fit's multiplier busy flag inverted: the multiplier runs at half rate, which adds 16
  cycles to each gain or torsion product and 80 cycles to a strip. Results are unchanged and the
  cycle figures stay within their limits.
- 106, the BIST controller's leave state one cycle instead of three: the ports reopen two cycles
  sooner after `mbist_en` falls, still inside the interface's limits.

The specification fixes neither of the last two cycle counts, so a test that catches them would pin
the implementation, and none was added. The survivors stay listed.

Coverage
--------

Twelve points are not reached: in `trk_ctrl` two `else` branches of the strip start (lines 213 and
225), the state machine's `default` (438) and the four event-queue branches where an event and a
queued one meet their acknowledge in one cycle (539, 545, 556, 561); the `default` of `trk_mbist`
(188) and `trk_peak` (444); the `test_mode` bypass of `trk_reset_sync` (34), reached only in scan;
and the BIST mismatch branch of both SRAM wrappers (66), which needs a faulty SRAM and is reached in
the gate-level runs with a stuck bit.

.. image:: 10_routed.png

Known weaknesses
----------------

- In the core cycle after the BIST exit ends, `MBIST_ACTIVE` is already clear while the history's
  valid bits are not yet, so a `STATUS` read can land in that cycle. This was found by reading
  the RTL and was not simulated.
- The bench's planner monitor counts `plan_out_valid` more than 5.5 cycles after BIST entry as a
  fault, which is stricter than the interface. It holds because the BIST runs keep
  `plan_out_ready` high.
- The BIST pulses of `mbist_exit` are aimed at cycle counts of one butterfly unit. If the engine's
  timing moves by more than about 14 cycles, an expected outcome flips and the run fails, so the
  offsets must be aimed again.
- The probe's exact case with tracking on, where the window is one or two cycles wide, is not
  aimed at. The fix covers it in the same way.
- The power estimate rests on a zero-delay simulation, so glitch power is left out, and the
  project's virus figure is 16% below the sign-off's because the flops' clock-pin power is costed
  differently. The dump's time span is checked because the reader accepts a dump cut short.
- The floorplan check's test on a bad floorplan does not exercise the chains' exit through the
  `test_mode` AND. The check failed on the real layout before it learned that exit.

Not run: `mbist_exit` on the gate-level netlist outside the sign-off's own gate simulation.
