Run 06: setup repair after legalization
=======================================

The placement stage now sizes and buffers against setup once more after the first detailed
placement and legalizes again (flow/place.tcl, repair_timing -setup). Everything else is as in run
04, which this run is compared with.

.. image:: 06_layout.png

.. image:: 06_congestion.png

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 06
   * - WNS / TNS placed
     - -2.086 / -26.888 ns
     - +0.851 / 0.000 ns
   * - WNS / TNS global route
     - -0.751 / -7.157 ns
     - +0.760 / 0.000 ns
   * - overflow
     - 123 tracks on 116 edges
     - 61 tracks on 54 edges
   * - cells, cell area
     - 60,441, 847,646 um2
     - 60,126, 845,793 um2
   * - nets across the north row
     - 745
     - 727

The repair resized 5,382 cells (3,749 up, 1,633 down) and added 768 buffers, and the cell area
fell slightly, since the timing-driven placement had left many oversized buffers. The worst placed
path is now the SRAM read of u_engine.u_spec[7] (A_DOUT[62] into its dout register, +0.851 ns with
ideal clocks), and the worst path at global route runs from the crossbar's read data into the
peak search's magnitude (u_engine.u_xbar.rd_data0[49] to u_engine.u_peak.magnitude[63], +0.760 ns).

The same netlist passes the equivalence check with the scan chains stitched, the floorplan check
and the early sign-off (SIGNOFF PARTIAL, with lock, constrained, exceptions and sdc passing).

Crossing count
--------------

.. list-table::
   :header-rows: 1

   * - row
     - nets crossing
     - gap 1
     - gap 2
     - gap 3
   * - south
     - 128
     - 19 (110.2 um, 390 tracks)
     - 108 (110.2 um, 390 tracks)
     - 1 (110.2 um, 390 tracks)
   * - north
     - 727
     - 214 (119.8 um, 424 tracks)
     - 420 (130.9 um, 464 tracks)
     - 93 (80.0 um, 283 tracks)

Not checked: hold after a clock tree, detailed routing and its DRC, and signal integrity.
