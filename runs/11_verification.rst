Run 11: the bench against the interface
=======================================

This run takes the bench's open points of run 10 in turn: the four surviving mutants, the STATUS
read in the cycle after a BIST exit, the planner monitor's BIST rule and the `mbist_exit` pulses
that were aimed at one butterfly unit. The RTL is that of run 10 (commit 04f9eac), unchanged.

We ran:

- `signoff run signoff/gingham_trk.toml --only bench,mutants,coverage -j 4`, before and after the
  bench changes
- `make bench-faults`, `make bench-extra` and `make bench-units`, which run the bench's own runs
  outside the sign-off list in the simulator
- `make mutant-proof-16` and `make mutant-proof-96` side by side (`THREADS=2 EQUIVALENCE_THREADS=2
  EQUIVALENCE_WALL_S=1200`), which synthesize each mutant from its patch in `tests/mutants` and
  compare it with the unmutated RTL in the equivalence checker
- `make signoff-ci THREADS=4`

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - run 11
   * - bench, twelve sign-off runs
     - pass
     - pass
   * - coverage, lines / branches
     - 98.7% / 98.7%
     - 98.7% / 98.7%, the same twelve points unreached
   * - mutants caught, all / control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (15, 16, 96 and 106 survive)
   * - planner monitor on an offer waiting into BIST
     - fails a legal handshake
     - passes, and fails each of three broken handshakes
   * - all runs with two butterfly units
     - `mbist_exit` fails (pulses aimed at one unit)
     - pass
   * - all runs with three butterfly units
     - not run
     - every run fails, no strip result
   * - STATUS in the cycle after a BIST exit
     - not simulated
     - fails (`mbist_status`)
   * - pixel port closed five cycles after `mbist_en` rises
     - not judged
     - fails (`mbist_pulse +pixel_close_exact`)

Planner monitor
---------------

The monitor counted any `plan_out_valid` more than 5.5 cycles after `mbist_en` rose as a fault,
although the interface keeps an offset that was offered before BIST valid until it is taken. It now
judges the ports from five `clk_core` cycles after the rise, while `mbist_en` stays high:
`plan_in_ready` must be low, no new offer may appear, and an offer that was waiting may stay until it
is taken. In every cycle outside a core reset an offer must stay valid with the same data until it
is taken. The `mbist` run now holds `plan_out_ready` low for 20 cycles before the entry and 40 after,
so one offer waits into BIST and is taken there. The old rule fails on that run:

::

    ERROR planner port active during memory BIST (plan_in_ready 0, plan_out_valid 1)

`make bench-faults` forces one planner output wrong for a cycle in the `mbist` run, after the ports
have closed, and checks that each rule fails with its own message:

::

    planner fault withdraw fails as expected: [385597.5 ns] ERROR plan_out offer fba3dc645831 withdrawn or changed before it was taken (plan_out_valid 0, data fba3dc645831)
    planner fault ready fails as expected: [385597.5 ns] ERROR plan_in_ready high during memory BIST
    planner fault offer fails as expected: [386163.4 ns] ERROR new plan_out offer fba3dc645831 during memory BIST

STATUS after a BIST exit
------------------------

The new run `mbist_status` leaves BIST four times with one valid strip in the history, while a raw
master reads `STATUS` back to back with `rready` high. A read takes four core cycles, so `mbist_en`
falls one core cycle later at each exit, and some read lands in every core cycle around the end of
the exit. The interface makes the history invalid on exit, so a read that shows `MBIST_ACTIVE`
clear must show bits 15:8 and `REF_VALID` clear. It fails at the second exit:

::

    ERROR exit 1: STATUS 00000100, read 6, shows BIST left with the reference or history still valid

The read landed in the cycle after the exit state ends, where `in_bist` is already low and the
history clear, registered in that cycle, has not reached the valid bits. The fault is in the RTL,
not in the interface. The run is kept as it is and stays outside the sign-off list, so that the
list keeps passing, and `make bench-extra` runs it and fails until the RTL changes. It uses the
model's cases in `tests/cases/mbist_status_*.hex`.

Pixel port at BIST entry
------------------------

The interface closes the data ports within five `clk_core` cycles of the rise of `mbist_en`. The
bench judged `pix_tready` from 3.5 core and four pixel cycles after the rise, because the hold
reaches the pixel side through a synchronizer on `pix_clk`. Judged from five core cycles
(`+pixel_close_exact`), `pix_tready` is still high 5.33 to 6.32 cycles after the rise in the three
BIST runs, and in `mbist_pulse` a beat is accepted 5.5 cycles after it:

::

    ERROR pix_tready high during memory BIST, 5.50 clk_core cycles after mbist_en rose

So the RTL does not meet the interface's rule for the pixel port. Either the rule should give the
pixel port its own limit in `pix_clk` cycles, or the hold must reach it sooner. The interface is
left unchanged, and `make bench-extra` runs this check too.

Pulses and butterfly counts
---------------------------

The `mbist_exit` pulses are now placed against the latency from a strip's last pixel to its
correction at `plan_out`, measured on the run's first strip (40,828 cycles with one unit, 20,700
with two). The fit and the offset update after the result take the same cycles with any number of
units, so the pulses lead that correction by 148, 93 and 58 cycles, which gives the offsets of run
10 (40,680, 40,735 and 40,770) with one unit. With two units the pulses come at 20,552, 20,607 and
20,642 cycles, and the first strip is dropped and the other two reported, as the cases expect.

`make bench-units` builds the RTL with `N_BFLY` of 2 and 3 and runs the twelve sign-off runs.
Every run passes with two units, with a strip period of 34,443 cycles and a latency of 20,782, within
the interface's 24,000. With three units every run fails, because the engine never gives a result:

::

    units 3 workload: FAIL ([1595757.0 ns] ERROR record 2 strip 0: no result within 160000 cycles)

`trk_fft` computes `PHASES = 2 / N_BFLY`, which is 0 for three units, and its output slots and the
window's lanes are written for one or two units only. The RTL therefore supports one and two units,
not the specification's range of one to three.

Mutants
-------

The mutants 16 (the window's clock gate always open) and 96 (the crossbar's bank compare stuck in the
product pass) change no port in any run. Each was synthesized from its patch and given to the
equivalence checker against the unmutated RTL, with both designs starting from the three resets held
for four cycles, registers without a reset free after it, clock gates read as enables and the SRAMs
as boxes compared at their pins. A first try without the resets named ended the same way within
five minutes. Neither mutant got an answer within the 1,200 s budget, so neither is proved and both
stay survivors:

::

    16: points that differ, with registers paired by name or behaviour (1): u_engine.u_window.u_gate.u_cell:input
    16: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 853 s
    96: points that differ, with registers paired by name or behaviour (24): _5122_[0]:data, _5123_[0]:data, ...
    96: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 864 s

- 16: the only point that differs is the clock gate's enable pin. The registers behind the gate
  differ in the checker's runs without reaching a port, and no relation between them was found that
  shows they are refilled before use.
- 96: the 24 points are crossbar registers that drive the SRAM pins. Under the mutant the bank 0
  SRAM of B1 is also read whenever the product pass reads bank 1. That shows at that SRAM's pins,
  which the checker compares, and not at the ports, because the extra word is never selected. A
  proof at the ports would need the SRAMs' contents modelled. No trace was found either, so there
  is no counterexample to turn into a test.

The mutants 15 (the fit's multiplier busy flag inverted) and 106 (the BIST leave state one cycle
instead of three) only move cycle counts. The interface fixes these counts, and the bench tests each:

.. list-table::
   :header-rows: 1

   * - cycle count in the interface
     - tested by
     - effect of 15 and 106
   * - latency at most 24,000 cycles with two units (48,000 with one)
     - `workload`, and the goal on cycles times units
     - 15 adds 80 cycles a strip, still within
   * - data ports closed within five cycles of the rise of `mbist_en`
     - planner monitor in every run, the pixel port with `+pixel_close_exact`
     - none: both act after `mbist_en` falls
   * - resets entered and left on the second edge of their own clock, the first access after release
       served
     - `resets`, `restart`
     - none

The interface leaves the fit's duration free, as it bounds only the latency, and it leaves the time
at which the ports reopen after `mbist_en` falls free, since software learns of the exit from
`MBIST_ACTIVE` and the SRAMs' quiet cycles around the BIST enable are the wrapper's own rule. A test
that caught 15 or 106 would pin the implementation, so none was added.

Not run or not proved
---------------------

- `make signoff-ci` passes design, bench, coverage and mutants, and fails goals, because the locked
  limits now hold `die_area_um2`, which a run without a layout does not measure. The commit before
  this run fails in the same way.

- The mutants 16 and 96 are not proved equal to the design. The checker gave no answer on both.
- `mbist_status` and `+pixel_close_exact` fail on the current RTL and are outside the sign-off list.
  They ran in the simulator of `tools/`, and not in the sign-off's own simulator.
- The bench with three butterfly units fails in every run.
- No run was made on the gate-level netlist.
