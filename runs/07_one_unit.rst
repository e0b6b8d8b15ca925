Run 07: one butterfly unit
==========================

Run 00 set `N_BFLY` to 1, so the flow was run again from synthesis with the same scripts as run 06
on the RTL at commit 8a6e042. Synthesis gives 37,917 cells against 46,899 with two units, and the
placed design loses about 10,000 cells and 118,000 um2 of cell area. The critical path is still an
SRAM read into its wrapper's register, and the north row is crossed by 702 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06 (two units)
     - run 07 (one unit)
   * - cells after synthesis
     - 46,899
     - 37,917
   * - placed cells, cell area
     - 60,126, 845,793 um2
     - 50,201, 727,393 um2
   * - WNS / TNS placed, slow corner
     - +0.851 / 0.000 ns
     - +0.891 / 0.000 ns
   * - WNS / TNS at global route
     - +0.760 / 0.000 ns
     - +0.807 / 0.000 ns
   * - overflow
     - 61 tracks on 54 edges
     - 129 tracks on 120 edges, all with free tracks
   * - utilization over the L
     - 0.538
     - 0.520
   * - nets crossing the south and north rows
     - 128 and 727
     - 128 and 702

The cell counts include 6,630 tie cells, one for each register without a reset, which the flow
does not share yet. Equivalence of the placed, scan-stitched netlist with the RTL passed, and the
early sign-off passed lock, constrained, exceptions and sdc.

.. image:: 07_layout.png

.. image:: 07_congestion.png

Not run: clock tree, detailed routing, DRC. Hold is read with ideal clocks and means little.
