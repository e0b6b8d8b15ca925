Run 25: release 3.0's flow, layouts b to f
==========================================

Release 3.0's RTL (the pipeline stages of the specification, commits b5f4b23 and 1224236) laid out
by `make route` in `build/layout_3_0`, each layout judged by its routed stage and, from layout e
on, by a partial sign-off of 14 checks (size, placement, macros, grid, routing, antenna, power,
ir, parasitics, slack, clocks, electrical, corners, goals) and `make clock-report`. Layout a, with
release 2.0's RTL, is in run 24.

RTL and benches
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0's RTL at 8.333 ns (run 24)
     - release 3.0's RTL
   * - synthesis, cells / cell area
     - 48,387 / 678,165 um2
     - 49,149 / 736,030 um2
   * - strip period / latency in the bench (cycles)
     - 34,583 / 20,782
     - 34,638 / 20,825
   * - sign-off's bench, coverage, mutants
     - pass
     - pass; 7 survivors of the draw
   * - unit benches
     - pass
     - pass, with the peak search's own bench new

The draw on release 3.0's RTL leaves 14, 15, 17, 20, 90, 96 and 108. 108 is release 2.0's 106 one
line lower. 90 is new in the draw: it keeps the refinement's `fx` from the last refined strip in a
rejected one, which the bench does not read, and a rejected case after a refined one in the peak
bench now catches it (`make mutant-unit-90`). The others keep their answers
(`tests/mutants/README.rst`). `make virus-duty` passes at 8.333 ns: 94.1% of the butterflies'
cycles and each SRAM within 0.2 points of the schedule's maximum.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - SRAM lead at the tree (ns)
     - routed stage, own / scaled setup (ns)
     - outcome
   * - b
     - release 3.0's RTL; lead counted from the earliest read register, at least 0.42 ns
     - 0.412 to 0.866
     - +0.145 / +0.126, the repair stopped on `u_spec[4].dout[42]`
     - a ring of wire on `plan_out_ready` at its port diode stayed after two mirrors; the stage stopped
   * - c
     - the ring's nearest cell mirrored
     - as b
     - as b
     - the diode mirrored back and forth, the ring stayed
   * - d
     - a lead short after the buffer's insertion or after legalizing climbs a level; a ring's cell moves a site
     - 0.560 to 0.912; +0.366 ns after the tree
     - not reached
     - rings on `plan_in_valid` and `plan_out_ready` stayed one site over
   * - e
     - a ring's cell moves a row up, then a row down
     - as d
     - +0.429 / +0.199 in round 2
     - both rings gone in the first round; partial sign-off below
   * - f
     - the routed stage's scaled aim from +0.18 to +0.20 ns
     - as d
     - +0.429 / +0.207 in round 2, margin 0.483 ns
     - sign-off's setup +0.165 ns on the same window path; this is the release's flow

The tree's leads run from the mean of the read registers in release 2.0 to the earliest of them
here, after R70. In layout b the lead of `u_spec[4]` ended short and the routed repair could not
mend its read path, since nothing lies between DOUT and its register; with the lead climbing a
level where it stays short, every SRAM leads by 0.529 to 0.892 ns at the slow corner on layout e's
routes (`make clock-report`).

The ring at a port diode is the one of run 21: the router meets the diode's Metal1 pin, whose
upper and lower parts are joined by a bar, on both parts. In release 3.0 it came back in both
orientations and one site over, and went once the diode stood a row higher.

Layout e at sign-off
--------------------

.. code-block:: text

   PASS  size, placement, grid, antenna, macros, parasitics, corners, electrical, slack, power, ir
   figures: synth_cells=49137 cell_area_um2=9.3118e+05 power_mw=77.47 period_ns=8.333
            setup_slack_ns=0.15702 hold_slack_ns=0.052345

   0.1570 u_window.grp[3][5] -> u_window.g_lane[1].diff_high[8]
   0.2070 u_window.grp[3][5] -> u_window.g_lane[1].diff_high[7]
   0.3669 u_bfly.b0_im[10] -> u_bfly.ii_low[23]

Setup at sign-off read 42 ps below the routed stage's scaled reading, where release 2.0 read 16 ps
above it, on a path of the window's mean subtraction whose register sits far from lane 1. The
0.03 ns that the stage kept above the target did not cover that, so layout f raises the stage's
scaled aim to +0.20 ns. Cell area 931,177 um2, 59,498 placed cells, 77.47 mW under the virus, and
0.46% of drop on the worse rail, all within the release's bounds.

Layout f, with the scaled aim at +0.20 ns, read +0.165 ns at sign-off (`slack`, `electrical` and
`size` checks) on the same path, 8 ps better, and its rings went in the first round as in layout e.
Its flow is the release's (run 26).

Release 2.0's frozen flow, `make release-2.0` at 4 threads where run 23 used 12, rebuilt run 23's
DEF, netlists and GDS byte for byte from release 2.0's RTL copy.
