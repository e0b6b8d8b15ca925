Layout runs
===========

Runs 01 to 06 start from the RTL at commit f54acb2 with two butterfly units and go through detailed
placement and a global route. Runs 01 to 03 start from one synthesized netlist (46,899 cells), and
runs 04 to 06 from the netlist of the constraints that give axil_rst_n the register port's budget
(46,889 cells). Run 07 has one butterfly unit. In runs 01 to 07 timing is at the slow corner
(slow_1p08V_125C with the SRAMs' slow Liberty), with scan cells, clock gates, 5% OCV and 0.3 ns of
setup uncertainty, and with ideal clocks, since no clock tree is built yet, so their hold figures
mean little. Runs 08 to 10 go on through the clock trees, repair, detailed routing and the GDS,
and their figures are the whole sign-off's: worst slack over the three modes and three corners on
extracted wires, and the sign-off's DRC count.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS placed (ns)
     - TNS placed (ns)
     - WNS / TNS global route (ns)
     - hold placed (ns)
     - overflow (tracks, gcell edges)
     - DRC
     - cell area (um2)
     - cells
   * - 01 first placement
     - global route
     - -0.685
     - -0.685
     - -1.316 / -45.751
     - -0.568
     - 11,375 on 2,974
     - not run
     - 853,759
     - 60,971
   * - 02 read registers at the pin edge
     - global route
     - +0.028
     - 0.000
     - -0.018 / -0.018
     - -0.532
     - 11,068 on 2,160
     - not run
     - 850,861
     - 60,543
   * - 03 gaps from the crossing count
     - global route
     - +0.370
     - 0.000
     - +0.300 / 0.000
     - -0.564
     - 228 on 202
     - not run
     - 850,712
     - 60,591

   * - 04 the fit's add across the north row
     - global route
     - -2.086
     - -26.888
     - -0.751 / -7.157
     - -0.546
     - 123 on 116
     - not run
     - 847,646
     - 60,441
   * - 05 fit registers in a region (dropped)
     - global route
     - -3.557
     - -107.780
     - -3.607 / -104.506
     - -0.505
     - 5,530 on 4,055
     - not run
     - not kept
     - not kept
   * - 06 setup repair after legalization
     - global route
     - +0.851
     - 0.000
     - +0.760 / 0.000
     - -0.546
     - 61 on 54
     - not run
     - 845,793
     - 60,126
   * - 07 one butterfly unit
     - global route
     - +0.891
     - 0.000
     - +0.807 / 0.000
     - -0.489
     - 129 on 120
     - not run
     - 727,393
     - 50,201
   * - 08 first routed block
     - GDS, whole sign-off
     - +0.788
     - not kept
     - not kept
     - -0.329 (register port outputs, fast)
     - not kept
     - 0
     - 731,519
     - 48,581
   * - 09 sign-off pass
     - GDS, whole sign-off
     - +0.716
     - 0.000
     - +0.598 / 0.000 after the trees
     - +0.024 (fast)
     - 74 on 68
     - 0
     - 743,006
     - 49,298
   * - 10 BIST after the fit (R29)
     - GDS, whole sign-off
     - +0.641
     - 0.000
     - +0.582 / 0.000 after the trees
     - +0.039 (fast)
     - 99 on 87
     - 0
     - 740,729
     - 48,941
   * - 11 verification items (bench only)
     - RTL bench, mutants, coverage
     - no layout
     -
     -
     -
     -
     -
     -
     -
   * - 12 power virus duty (bench only)
     - RTL bench, own power on run 10's netlist
     - no layout
     -
     -
     -
     -
     -
     -
     -
   * - 13 IR ECO tried on run 10's database
     - ECO, whole sign-off of the ECO
     - +0.604
     - 0.000
     - not run
     - +0.071 (fast)
     - not run
     - 0
     - not kept
     - not kept
   * - 14 frozen outline, shared ties
     - GDS, whole sign-off (fails on hold)
     - +0.012
     - 0.000
     - +0.798 / 0.000 after the trees
     - -0.056 (fast)
     - 1,617 on 1,605
     - 0
     - 729,543
     - 48,174
   * - 15 repair margins for the extraction gap
     - GDS, whole sign-off
     - +0.597
     - 0.000
     - +0.798 / 0.000 after the trees
     - +0.039 (fast)
     - 1,617 on 1,605
     - 0
     - 732,934
     - 48,482
   * - 16 release: frozen database and IR ECO
     - GDS, ECO, both whole sign-offs, release bars
     - +0.597 (ECO +0.608)
     - 0.000
     - +0.798 / 0.000 after the trees
     - +0.039 (ECO +0.056, fast)
     - 1,617 on 1,605
     - 0
     - 732,934 (ECO 733,351)
     - 48,482 (ECO 48,533)
   * - 17 release 1.1: functional ECO on the IR ECO database
     - ECO, whole sign-off (SIGNOFF OPEN: equiv), views
     - +0.607
     - 0.000
     - incremental route of 428 nets
     - +0.056 (fast)
     - 7,665 tracks in the repair's count of all stored routes (see run 18's note on the overflow)
     - 0
     - 736,233
     - 48,764
   * - 18 release 1.1 again: RTL as the ECO netlist, the same database
     - ECO, whole sign-off (SIGNOFF PASS), release bars, views
     - +0.607
     - 0.000
     - incremental route of 428 nets, the DEF byte for byte run 17's
     - +0.056 (fast)
     - as run 17
     - 0
     - 736,233
     - 48,764
   * - 19 measures of release 1.1 and the flow's timer against sign-off
     - no layout (release 1.1's database read)
     - as run 18
     - as run 18
     - as run 18
     - as run 18
     - as run 18
     - as run 18
     - 736,233
     - 48,764
   * - 20 release 1.2's flow, layouts a to g (last: g)
     - partial sign-off of 11 checks
     - +0.294
     - 0.000
     - new layout, global route of the whole block
     - +0.061 (fast)
     - 157 tracks on 147 edges above the adjusted capacity, all with free tracks
     - not run
     - 721,170
     - 47,034
   * - 21 release 1.2
     - whole sign-off (SIGNOFF OPEN: the area and cell goals), release bars, views
     - +0.241
     - 0.000
     - new layout, global route of the whole block
     - +0.067 (fast)
     - 158 tracks on 150 edges above the adjusted capacity, all with free tracks
     - 0
     - 721,826
     - 47,156
   * - 22 release 2.0's flow, two units, layouts a to c (last: c)
     - partial sign-off of 12 checks
     - +0.228
     - 0.000
     - new layout, global route of the whole block
     - +0.069 (fast)
     - 311 tracks on 298 edges above the adjusted capacity, all with free tracks
     - not run
     - 839,964
     - 57,100
   * - 23 release 2.0
     - whole sign-off (SIGNOFF PASS), release bars (SIGNOFF PASS), release 1.2 rebuilt, views
     - +0.228
     - 0.000
     - new layout, global route of the whole block
     - +0.069 (fast)
     - 311 tracks on 298 edges above the adjusted capacity, all with free tracks
     - 0
     - 839,964
     - 57,100
   * - 24 release 2.0 at 120 MHz: run 23's database timed at 8.333 ns, and layout a (release 2.0's RTL, release 3.0's flow)
     - timing of run 23's database; layout a: partial sign-off (slack, clocks, electrical)
     - -0.872 on run 23's database; +0.131 on layout a
     - -62.359; 0.000
     - layout a: +0.219 (flow's estimate)
     - +0.031 (fast, layout a)
     - layout a: 583 tracks on 542 edges above the adjusted capacity, all with free tracks
     - not run
     - not measured
     - not measured
   * - 25 release 3.0's flow, layouts b to f (last: f)
     - b to d stopped in the routed stage (rings of wire); e: partial sign-off of 14 checks; f: slack, electrical, size
     - +0.157 (e), +0.165 (f)
     - 0.000
     - +0.366 after the tree (d)
     - +0.052 (fast, e)
     - 216 tracks on 196 edges above the adjusted capacity, all with free tracks
     - not run
     - 931,177 (e)
     - 59,498 (e)
   * - 26 release 3.0
     - whole sign-off (SIGNOFF PASS), release bars, releases 2.0 and 1.2 rebuilt, views
     - +0.165
     - 0.000
     - new layout, global route of the whole block
     - +0.052 (fast)
     - 216 tracks on 196 edges above the adjusted capacity, all with free tracks
     - 0
     - 931,232
     - 59,498
   * - 27 release 3.0 rebuilt on a replaced machine (commit 7b0e578)
     - as run 26: SIGNOFF PASS, release bars, releases 2.0 and 1.2 rebuilt, views; runs/signoff.csv byte for byte run 26's
     - +0.165
     - 0.000
     - as run 26
     - +0.052 (fast)
     - as run 26
     - 0
     - 931,232
     - 59,498
   * - 28 release 3.1's ECO on run 27's release 3.0 (trial)
     - ECO routed, whole sign-off without a record: 30 checks pass, `record` has no rows yet
     - +0.165
     - 0.000
     - ten nets routed with every other held, no overflow
     - +0.050 (fast)
     - none
     - 0
     - 931,232
     - 59,498
   * - 29 releases 3.0 and 3.1 (commit decea54)
     - whole sign-offs of both, release bars, releases 3.0, 2.0 and 1.2 rebuilt, views of release 3.1
     - +0.165
     - 0.000
     - as runs 27 and 28
     - +0.050 (fast, 3.1), +0.052 (fast, 3.0)
     - as runs 27 and 28
     - 0
     - 931,232
     - 59,498
   * - 30 releases 1.1 and 2.0: the pixel FIFO's crossing wires at half the core period
     - their sign-off extractions timed, no layout
     - +3.150 (1.1), +1.200 (2.0) on those wires
     -
     -
     -
     -
     -
     -
     -
   * - 31 release 3.2's flow, layouts a to h (last: h)
     - routed, flow's timer only
     - +0.427 (b), +0.421 (h), flow's extraction
     - 0.000
     - 790 to 797 tracks left by the global route's repair, routed clean
     - +0.091 (b), +0.093 (h)
     -
     -
     -
     -
   * - 32 release 3.2 (commit f6356ac)
     - whole sign-off, views of release 3.2, releases 1.0, 1.1, 2.0 and 1.2 rebuilt
     - +0.333
     - 0.000
     - routed clean
     - +0.080 (fast)
     - none
     - 0
     - 930,608
     - 59,470

For runs 08 to 10 and 13 to 18 the WNS column holds the sign-off's worst setup slack, the hold column its
worst hold slack, and the cell area is the sign-off's, fillers excluded. The TNS of runs 09 and 10 and
their overflow after the trees are the flow's own. Utilization over the L (6,615,854 um2), with
2,711,979 um2 of SRAMs, is 0.538 to 0.539 in runs 01 to 06, 0.520 in run 07 and 0.522 in runs 09 and 10. Runs 14 to 21 use the frozen outline, whose L is 6,526,390 um2: 52.6% in run 14, 52.8% in runs 15 to 19, 52.6% in run 20's last layout and 52.6% in run 21. Release 2.0's two units fill 54.4% in run 22's layout c and run 23, and release 3.0's 55.8% in run 26. From run 20 on, the WNS and hold columns hold the sign-off's worst setup and hold slack over every mode and corner.
Runs 11 and 12 change only the bench and build no layout; run 13 is the ECO on a copy of run 10's
database.
