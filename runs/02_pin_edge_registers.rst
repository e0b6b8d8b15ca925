Run 02: read registers at the pin edge
======================================

Each SRAM wrapper's 64 dout registers are held in an inclusive region of the four rows in front of
the macro's pins, just beyond the 40 um halo (flow/place.tcl). The rest is as in run 01.

.. image:: 02_congestion.png

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - WNS placed
     - -0.685 ns
     - +0.028 ns
   * - WNS / TNS global route
     - -1.316 / -45.751 ns
     - -0.018 / -0.018 ns
   * - nets across the north row
     - 951
     - 872
   * - overflow
     - 11,375 tracks
     - 11,068 tracks

The SRAM read path now meets with margin: every read register lies within about 60 um of its
pin. The overflow in the north row's western gaps is unchanged, because the registers were only a
small share of the crossing nets. That is run 03's work.
