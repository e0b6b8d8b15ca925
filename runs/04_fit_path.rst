Run 04: the fit's add across the north row
==========================================

The constraints now give axil_rst_n the register port's 7.5 ns budget, which the sign-off wants of
a port that design.json calls synchronized. Synthesis and placement were rerun with that alone
changed against run 03, and the worst path moved from +0.370 to -2.086 ns.

.. image:: 04_congestion.png

What was seen
-------------

.. code-block:: text

   u_fit.corr_t_q[2]$_DFFE_PP_/Q        cap 0.242 pF   1.269    1.269
   _048588_/Y (sg13g2_a22oi_1)          cap 0.191 pF   1.799    4.947
   rebuffer18024/X (sg13g2_buf_1)       cap 0.203 pF   0.822    9.144
   u_fit.out_data_q[44]$_DFFE_PP_/D                             10.823
   slack                                                        -2.086

This is the planner path: each plan_in offset is added to the correction in force and saturated
into out_data_q within one cycle. The correction registers (corr_x_q, corr_y_q, corr_t_q) and the
fit's arithmetic were placed in the central channel (about 720 of the fit's 866 flops), while the
skid buffer and out_data_q sat above the north row beside the notch's pins. The add therefore
runs twice across the row, on long wires behind weak drivers that legalization left.

Cause
-----

The planner ports are on the notch's inner edges, as the specification places them, and the fit's
history and sums were pulled to the channel by the peak search that feeds them. Nothing in the flow
repaired setup after legalization, so the stretched wires kept their drivers. The RTL path itself
(a 16-bit add and saturate) is short.

Fix
---

Run 05 tried to hold the fit near its ports and was dropped; run 06 repairs setup once more after
legalization, which gives the stretched nets their drivers back.
