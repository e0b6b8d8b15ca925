Run 12: the power virus against the schedule
============================================

The requirements ask for a virus in which the butterfly units, the magnitude multipliers and all
twelve SRAMs are as busy as the design allows, on random data. We counted their activity at RTL
over the virus window and held it to the maximum that the pass sequence allows with one butterfly
unit. The virus was 0.15% short of that maximum, which a change of input pacing in the bench
recovers. The gap between the plan's 110 mW and the sign-off's 43.6 mW comes mostly from the one
unit and the schedule, and partly from the way the sign-off costs the SRAMs.

Method
------

`make virus-duty` runs the bench's `power_virus` at RTL with `tests/rtl/virus_duty.sv` bound in.
Over the bench's own window (the FIGURE lines `virus_from_ns` and `virus_to_ns`) the monitor counts
in every `clk_core` cycle each SRAM's `men`, reads (`men` with `ren`) and writes (`men` with `wen`)
at the wrapper, the cycles in which a butterfly issues (stage 7 of the sequencer), the loads of the
peak's four magnitude units (search feeds and refinement read-backs), and the sequencer's idle
cycles by what the engine waits for. `scripts/virus_duty.py` derives from the pass table the
accesses of one full band and one strip and the shortest strip period, prints the table below, and
fails when the engine waits for anything but the strip's beats at the pixel rate, its own
refinement and its job starts, or when a strip's S0 and S1 accesses differ from the schedule's. It
failed on the first virus and on the broken logs of `tests/test_virus_duty.py`.

The shortest strip period is 66,682 cycles: 65,484 for the band and strip passes with their pass
ends and the band mean, 108 for the refinement, 1,074 for the strip's 512 beats at 50 MHz (the
FIFO already holds eight), and 16 for the two job starts.

Cause and fix
-------------

The first virus queued all 48 lines at once. The next strip's first beat therefore waited at the
FIFO head while a strip was processed, and a waiting strip start holds the next band until the
previous strip's fit and report have finished. With an empty FIFO the band starts at the strip's
result, beside the fit. The bench now sends each strip's 16 lines once the strip before has been
reported. The pixels, the expected records (`make cases` leaves them unchanged) and the window's
start are the same, and the window ends 1.9 us earlier.

::

    before: DUTY sequencer idle 3856 mean 402 run 194624 drain 1443 next 111
            DUTY idle input 3224 refine 324 fit 292 other 16
            FAIL the engine waits 292 cycles for a fit or report and 16 otherwise, more than the 48 of 3 strips' job starts
    after:  DUTY sequencer idle 3565 mean 402 run 194709 drain 1443 next 111
            DUTY idle input 3223 refine 324 fit 6 other 12
            DUTY PASS

Duty
----

Duty is the fraction of `clk_core` cycles in the window, 200,436 before the change and 200,230
after. The block has one butterfly unit, so the requirements' two units are one here.

.. list-table::
   :header-rows: 1

   * - unit
     - accesses a strip (schedule)
     - before
     - after
     - maximum
     - why
   * - S0, `u_spec[0]` and `[1]`
     - 9,216 reads, 9,632 writes
     - 28.21% (13.79% reads)
     - 28.24%
     - 28.27%
     - With one unit a pass reads its source SRAMs in the first cycle of each butterfly pair and writes the destination in the second, so an SRAM is enabled in at most half the cycles of a pass. The strip's passes alternate between S0 and S1, the first row pass reads pixels only every eighth cycle, and the product reads each S0 SRAM every fourth.
   * - S1, `u_spec[2]` and `[3]`
     - 9,504 reads and 3 read-backs, 9,600 writes
     - 28.60%
     - 28.63%
     - 28.65%
     - As S0. S1 also takes the product's writes, one bank a group.
   * - B0, `u_spec[4]` and `[5]`
     - 6,144 reads, 6,144 writes
     - 18.42%
     - 18.46%
     - 18.43%
     - Used only by the band's twelve passes, idle through the strip. The window's end takes in the start of band 3, hence a figure above the maximum.
   * - B1, `u_spec[6]` and `[7]`
     - 6,144 reads, 6,144 writes
     - 18.39%
     - 18.41%
     - 18.43%
     - The band's passes, and 1,024 reads of the product.
   * - reference, `u_ref[0]` to `[3]`
     - 256 reads a band (192 for bands 0 and 7)
     - 0.37 to 0.38%
     - 0.38%
     - 0.38%
     - Read only in the band mean (128 cycles, all four banks) and in the band's first row pass (16 reads of one bank in a line's 64 cycles). Written only in a capture.
   * - butterfly unit
     - 64,832 issues
     - 97.10%
     - 97.24%
     - 97.23%
     - One butterfly in every cycle of a pass. Idle in the 37 pass ends of 14 cycles, the band mean, the refinement and the strip's beats.
   * - magnitude units
     - 608 feeds and 6 read-backs
     - 0.92%
     - 0.92%
     - 0.92%
     - Loaded only in the write cycles of the last inverse row pass (608 of its 1,216) and in the refinement.

`make virus-duty` also gives the access power at the typical Liberty's energies (91.83 pJ a read
and 110.92 pJ a write for the spectrum SRAMs, 68.90 and 80.02 pJ for the reference): 20.16 mW for
the spectrum SRAMs and 0.11 mW for the reference (20.14 and 0.11 mW before the change).

Power breakdown
---------------

The sign-off's power of run 10 at the virus, typical corner:

.. list-table::
   :header-rows: 1

   * - group
     - sign-off, run 10
   * - clock network
     - 8.25 mW
   * - sequential
     - 18.96 mW
   * - combinational
     - 9.57 mW
   * - macros
     - 6.82 mW
   * - total
     - 43.59 mW (30.65 internal, 12.93 switching, 0.02 leakage)

The plan's 110 mW assumed two units, four spectrum SRAMs busy in every cycle (43 mW), the
reference banks every other cycle and 60 mW of logic. Three things separate it from the sign-off:

- One unit and the schedule. Each spectrum SRAM is enabled in at most half the cycles of a pass,
  and less in the window, product and pass ends, so the counted accesses of the first virus, whose activity run 10's sign-off
  used, draw 20.1 mW. The
  reference banks are read in 0.4% of the cycles, not every other one.
- The logic draws 36.8 mW (clock, sequential and combinational), against a figure of 60 mW that was
  not derived from the cells. One unit also removes about a fifth of them (37,875 against 46,889
  cells in trial synthesis).
- The sign-off costs the SRAM accesses at 4.8 mW instead of 20.1 mW. The Liberty gives the access
  energy on `A_CLK` under the states `A_MEN & A_WEN & !A_REN` and `A_MEN & !A_WEN & A_REN`, and the
  analysis weights each state by the product of the three pins' duties, as though they were
  independent. In the wrappers `men` is exactly `wen` or `ren`, so the product counts about a
  quarter of the accesses. For `u_spec[0]` (`A_MEN` 28.2%, `A_WEN` 14.4%, `A_REN` 13.8%) the
  product gives 3.5% of cycles in the write state against 14.4%, and 0.82 mW on `A_CLK` against
  3.04 mW from the counts. The sign-off's 1.07 mW for that macro is the 0.82 mW and 0.26 mW on
  its other pins.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - from the counts (run 12) and the sign-off's logic (run 10)
     - sign-off, run 10
   * - spectrum SRAM accesses
     - 43 mW
     - 20.1 mW
     - 4.8 mW
   * - reference SRAM accesses
     - the rest of the 110 mW
     - 0.1 mW
     - under 0.01 mW
   * - SRAM pins other than the clock
     - not estimated
     - 2.0 mW
     - 2.0 mW
   * - logic
     - about 60 mW
     - 36.8 mW
     - 36.8 mW
   * - virus
     - about 110 mW
     - about 59 mW
     - 43.6 mW

We take about 59 mW as the virus's power. Static drop scales with current, so run 10's worst drop
of 0.40% becomes about 0.54% at that load, within the 1.6% limit.

Own estimate on the routed netlist
----------------------------------

`make power-sim-power_virus power-report-power_virus` on run 10's routed netlist and database
(copied into the build folder) gives the project's own zero-delay estimate. It takes the SRAMs in
the same way as the sign-off.

.. list-table::
   :header-rows: 1

   * - virus
     - window
     - total
     - internal
     - switching
     - macros
   * - run 10, all lines at once
     - 85.7 to 1,976.4 us
     - 36.64 mW
     - 23.58 mW
     - 13.04 mW
     - 6.82 mW
   * - strips sent after each report
     - 85.7 to 1,974.4 us
     - 36.67 mW
     - 23.60 mW
     - 13.05 mW
     - 6.83 mW

All 169,008 pins are annotated from the dump.

Not run and open
----------------

- The whole sign-off was not run on the new virus. `make signoff-ci` passes on it.
- The BIST run's power is costed with the same weighting. Its SRAMs are enabled in every cycle,
  which should make the error smaller, but we did not measure its duty.
- The SRAM pin power (2.0 mW) is the sign-off's, not checked against the counts.
- The zero-delay activity leaves glitch power out, as in run 10.
- A strip start waiting at the FIFO head holds the next band behind the fit and report, 100 to 190
  cycles a strip. A front end that streams without pause meets this in normal operation. The cycle
  figures stay within their limits, and the design is unchanged.
