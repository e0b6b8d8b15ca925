Run 03: gaps from the crossing count
====================================

Two changes against run 02, both for the vertical routes across the north SRAM row:

- The global route holds back 0.65 of Metal2 only over the cell rows, and 0.15 elsewhere, so the
  gaps between SRAMs, which hold no cells, carry the crossing nets on Metal2 as fully as on Metal4
  (flow/route.tcl).
- The north row's gaps share its 331 um of free width after the crossing count: 120, 131.04 and
  80.16 um from west to east, against 120, 120 and 91.2. The eastern gap carries about 80 nets and
  keeps the least width of two halos. The south row keeps three gaps of 110.4 um, since its 128
  crossing nets fit any of them.

.. image:: 03_congestion.png

Crossing count
--------------

Pins are taken at their cells' centres; a net crosses a row when it has pins both below and above
it, and is given to the gap nearest the middle of its pins. Tracks are Metal2 and Metal4 at 0.48 um
after the route's reserve in the gaps.

.. list-table::
   :header-rows: 1

   * - row
     - nets crossing
     - gap 1
     - gap 2
     - gap 3
   * - south, 128 nets
     - 128
     - 18 (110.2 um, 390 tracks)
     - 110 (110.2 um, 390 tracks)
     - 0 (110.2 um, 390 tracks)
   * - north, 740 nets
     - 740
     - 280 (119.8 um, 424 tracks)
     - 375 (130.9 um, 464 tracks)
     - 85 (80.0 um, 283 tracks)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - WNS / TNS placed
     - +0.028 / 0.000 ns
     - +0.370 / 0.000 ns
   * - WNS / TNS global route
     - -0.018 / -0.018 ns
     - +0.300 / 0.000 ns
   * - overflow
     - 11,068 tracks on 2,160 edges
     - 228 tracks on 202 edges
   * - worst gcell
     - 16 tracks over
     - 4 tracks over

The remaining overflow lies in the channel just south of the north row's middle gap, where the
crossing nets fan out among the FFT's cells. The worst global-route path is inside a butterfly
(u_engine.u_fft.g_lane[1].u_bfly.p_rr[30], 0.300 ns of slack).

Not checked: hold after a clock tree, detailed routing and its DRC, and the crossing count's
effect on the tree, which the clock tree stage still has to show.
