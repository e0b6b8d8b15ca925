Run 01: first placement
=======================

The first placement of the full RTL (commit f54acb2) met the floorplan's rules but missed timing
at the SRAM read and overflowed the global route in the north SRAM row's gaps.

.. image:: 01_layout.png

.. image:: 01_congestion.png

Setup
-----

Floorplan as in the specification's first box (3,550.08 x 2,150.82 um): north row gaps of 120,
120 and 91.2 um, south row gaps of 110.4 um, 40 um halos. Density 0.628 from a utilization over
the L of 0.528 before placement. Global route with Metal2 held back by 0.65, Metal3 by 0.5 and
Metal4 and Metal5 by 0.15, everywhere.

What was seen
-------------

The worst placed path is the read of a north-row SRAM:

.. code-block:: text

   u_engine.u_spec[7].u_sram.u_macro/A_DOUT[11]                  7.664
   max_cap19054/X (sg13g2_buf_2)       cap 0.097 pF   0.323    7.988
   rebuffer8651/X (sg13g2_buf_1)       cap 0.188 pF   1.005    8.992
   u_engine.u_spec[7].u_sram.dout[11]$_DFF_P_/D                   9.206
   library setup time                                   -0.611
   slack                                                         -0.685

The wrapper's read register had been placed above the north row, more than 300 um from its macro
pin, pulled by the BIST compare and by the readers of the crossbar's read buses. Of the 256 read
registers of the north row, 174 sat above it, so each of those bits crossed the row twice.

The global route overflowed by 11,375 tracks, nearly all vertical, inside the two western gaps of
the north row (worst gcell 15 tracks over). We counted the nets that cross each row
(scripts/row_crossings.py, pins taken at their cells' centres):

.. list-table::
   :header-rows: 1

   * - row
     - nets crossing
     - gap 1
     - gap 2
     - gap 3
   * - south
     - 128
     - 18
     - 109
     - 1
   * - north
     - 951
     - 341
     - 533
     - 77

The specification expects about 150 nets across the north row. By the register or macro that
drives them, the largest flows are:

.. list-table::
   :header-rows: 1

   * - source
     - nets
   * - north-row read data, macro to register and register to crossbar (u_spec[2], [3], [6], [7])
     - 219
   * - BIST write and expected data broadcast to the reference wrappers (u_mbist.wdata_q, expect_q)
     - 182
   * - the strip's read buses into the window (u_engine.u_xbar.rd_data0, rd_data1)
     - 138
   * - the scan enable tree
     - 31
   * - the window's sample halves into the FFT (u_engine.u_window.half_word)
     - 29
   * - beat data of trk_ctrl, the block exponent of trk_fft, the fit's corrections
     - about 90

Cause and fix
-------------

- The read register must sit at the pin edge, as the specification's read-path margin assumes.
  Run 02 holds each wrapper's 64 dout registers in the four rows in front of its macro's pins.
- The gaps hold no cells, so the Metal2 reserve for pin access has no use there, while the vertical
  crossings need every Metal2 and Metal4 track. Run 03 takes the reserve only over the cell rows and
  sets the gap widths from the crossing count.
