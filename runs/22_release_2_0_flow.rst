Run 22: release 2.0's flow, layouts a to c
=========================================

Release 2.0 is the two-unit block in release 1.1's outline. Each layout below is a whole layout of
`rtl/` with `N_BFLY` = 2 by `make route` in `build/layout_2_0`, judged by a partial sign-off of 12
checks (placement, macros, grid, routing, antenna, power, ir, parasitics, slack, clocks,
electrical, corners) and by `make routed-timing` against it. The bench, coverage and mutants ran on
the two-unit RTL separately (`signoff run --only lock,design,bench,mutants,coverage`).

Synthesis and the bench
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - one unit (release 1.2, run 21)
     - two units
   * - cells / cell area of synthesis
     - 37,631 / 558,404 um2
     - 46,776 / 664,309 um2
   * - strip period / latency in the bench (cycles)
     - 66,859 / 40,911
     - 34,443 / 20,782
   * - coverage, lines / branches
     - 98.7% / 98.8%
     - 98.7% / 98.8%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 26 of 30 / 18 of 20

The two-unit draw leaves 14, 15, 17, 20, 96 and 106. 17 is new: it takes the pass sequencer and the
window out of the engine's idle, and in the `resets` run a capture's beats then reach the reference
SRAMs while a band's passes still read them. The RTL's own assertion on that fires 6,335 times, but
the bench's verdict does not count assertions, so the run passes. A checker bound into `trk_engine`
now fails that run (`make mutant-bench-17`). 14 lengthens the fit by about 80 cycles a strip,
which the interface leaves free (latency 20,863 cycles against 24,000), and stays a written case.
`make bench-units` passes every run with one unit and fails every run with three (R37). No fault
showed only at two units: six more engine cases at two units matched the model word for word, and
the model's own tests now cover the two-lane issue and the schedule (`model/test_two_units.py`).

Release 1.2 kept
----------------

`make release-1.2` lays release 1.2 out from its RTL copy (`eco/rtl_2_0.patch` taken back) and the
frozen scripts of `flow/release_1_2`. A rebuild of commit f042dba, whose layout scripts are run 21's,
gave a routed DEF, netlist, GDS and synthesized netlist equal to a database of those scripts laid
out earlier on this machine, byte for byte, and that database gives exactly run 21's sign-off
figures (721,826.38 um2, 47,156 cells, +0.241 ns, +0.0672 ns). Those hashes are
`eco/release_1_2.databases.sha256`, and the frozen copy met them.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - repair's own setup / scaled (ns)
     - sign-off setup / hold (ns)
     - cell area (um2) / cells
     - power (mW) / drop VDD, VSS
     - routed timing against sign-off
   * - a
     - release 1.2's flow as it stands
     - +0.374 / +0.133
     - +0.169 / +0.070
     - 858,957 / 58,471
     - 66.16 / 0.422%, 0.439%
     - not run
   * - b
     - straps over the engine channel; the routed stage's scaled setup rounds
     - +0.474 / +0.212 (margin 0.300, then 0.409)
     - +0.192 / +0.065
     - 835,562 / 56,463
     - 65.85 / 0.392%, 0.396%
     - setup within 21 ps; hold at the slow corner 26 ps better than the sign-off, **fail**
   * - c
     - clock nets on the default rule
     - +0.445 / +0.212 (margin 0.300, then 0.429)
     - +0.228 / +0.069
     - 839,964 / 57,100
     - 66.11 / 0.362%, 0.430%
     - within 16 ps of setup and 4 ps of hold, pass

Layout a: the repair's setup gap
--------------------------------

Release 1.2's flow laid the two-unit netlist out without a change. The sign-off passed its 12
checks, but read +0.169 ns of setup where the routed repair had read +0.374 ns on its own unscaled
extraction, a gap of 205 ps against the 128 ps that the margin of 0.30 ns was derived for. The same
extraction with its capacitance scaled by 1.12, as the sign-off scales it at the slow corner, read
+0.133 ns, 36 ps below the sign-off. The plan's reviewer had found the same fault from release
1.2's gap of 219 ps (R64).

Fix: after the first routed repair the stage extracts again and reads func and mbist at the slow
corner plain and scaled. While the scaled reading is under +0.18 ns (the target and 0.03 ns in
hand), the repair runs again with its margin raised to +0.18 ns plus the gap between the two
readings, at most twice. On layout b the first reading gave a gap of 229 ps and a margin of
0.409 ns, and the second round ended at +0.212 ns scaled. The margin is so taken from each layout's
own gap, and the repair's recovery of area above it still runs.

.. code-block:: text

   scaled setup, round 1: func and mbist at the slow corner 0.328 ns extracted, 0.079 ns scaled, margin 0.300 ns
   scaled setup, round 2: func and mbist at the slow corner 0.445 ns extracted, 0.212 ns scaled, margin 0.429 ns

Layout a: the drop in the engine channel
----------------------------------------

.. image:: 22_ir_VSS_first.png
   :width: 480

Layout a drew 66.2 mW under the virus and dropped most in the engine channel below the north row's
second macro, between the two units (`22_units_first.png`): 0.422% on VDD at (1,442, 835) um and
0.439% on VSS at (1,292, 734) um, 0.16 and 0.18 points above the channel's median pins of 0.256%
and 0.261%. That is more than the plan's 0.1 points, so the grid gets a window of straps from the
first north macro's east edge to the third one's west edge, and from the channel's middle to 30 um
below the north row (112 straps and 2,024 rail stacks in six windows, against 104 and 1,248 in
release 1.2). Layout b dropped 0.392% and 0.396%, its worst spots now at the pin edge and above the
north row.

Layout b: hold at the slow corner
---------------------------------

`make routed-timing` read func, shift and mbist hold at the slow corner +0.142 ns where the
sign-off read +0.117 ns, on the same path into `u_spec[1]`'s `A_DIN[6]`. The data path agreed
within 5 ps. The clock to the SRAM arrived 41 ps later at the sign-off, the register's clock 10 ps
later: the tree builder gives the upper half of the tree double spacing, and the sign-off's
extraction read those nets 3 to 10% above the layout tool's (`clknet_0_clk_core` 105.2 against
96.4 fF, `clknet_leaf_1_clk_core` 67.3 against 61.3 fF), while the other nets agreed within 1% at
the median. The fast corner, where hold binds, read 20 ps worse in the flow than at the sign-off.

Fix: the tree is built with the default rule on every clock net. Layout c's routed timing agrees
within 16 ps of setup and 4 ps of hold at all 18 mode and corner pairs, and the sign-off's worst
setup rose to +0.228 ns. The clock power rose from 8.42 to 8.46 mW.

Layout c
--------

.. code-block:: text

   figures: die_area_um2=7.5282e+06 core_area_um2=6.0387e+06 cell_area_um2=8.3996e+05 wire_length_um=5.0599e+06
            power_mw=66.11 period_ns=9.433 setup_slack_ns=0.2282 hold_slack_ns=0.069028
   SIGNOFF PARTIAL gingham_trk_2_0 (not signed off): 12 passed

   mode   corner           check  flow (ns)  sign-off (ns)  flow - sign-off (ps)
   func   slow_1p08V_125C  setup  +0.212     +0.228         -16                   ok
   func   slow_1p08V_125C  hold   +0.182     +0.184         -2                    ok
   func   fast_1p32V_m40C  hold   +0.065     +0.069         -4                    ok
   flow against sign-off, setup within 50 ps and hold within 20 ps: PASS

Layout c's global route left 311 tracks on 298 gcell edges above the adjusted capacity, all with
free tracks, and the detailed route ended clean after one net's ring was routed again. 621 nets
cross the north row (251, 322 and 48 through its gaps of 424, 464 and 283 tracks). Layout c went to
the release (run 23).

`tests/build_isolation.sh` was run on this machine's build with the three layout folders placed. Its
first run failed with two faults ("changed build/layout_2_0"), because `make ir-maps` wrote layout
c's drop maps into `build/layout_2_0/reports` while the check ran; run again with nothing else
writing there, it passed with 0 faults.

What was not run here: the whole sign-off (DRC, LVS, equivalence, the bench on the netlists) and
the project's own gate-level checks, which run 23 makes.
