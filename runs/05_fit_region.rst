Run 05: fit registers in a region (dropped)
===========================================

We held all 866 flops of u_fit in an inclusive region of the upper band beside the notch's inner
corner (x 1,900 to 2,366 um, y 1,290 to 1,800 um), as the specification places the fit.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - WNS / TNS placed
     - -2.086 / -26.888 ns
     - -3.557 / -107.780 ns
   * - WNS / TNS global route
     - -0.751 / -7.157 ns
     - -3.607 / -104.506 ns
   * - overflow
     - 123 tracks
     - 5,530 tracks

It made timing worse. Synthesis flattens the design, so only the fit's registers carry its name,
and its gates and multipliers stayed where the placer wanted them, far from their registers. The
worst path now ran from plan_in through a buffer chain with a 0.384 pF net behind a sg13g2_buf_1
(1.575 ns) into the fit's arithmetic. The region was taken out again. Holding the fit as a unit
would need its hierarchy kept through synthesis, which we did not try.
