Run 31: release 3.2's layouts, the SRAM lead after routing and the limits
=========================================================================

Run 31 laid release 3.2 out eight times in a working build, by `make gds` with eight to twelve
threads, to judge the flow on the new netlist before the release run. Its synthesis gives 48,941 cells, and placement
reads 54.9% over the L.

An earlier attempt of the same session cleared the port between `pix_clk` edges, straight from
the synchronizer's clear. The top testbench's `resets` run failed it three times ("pix_tready
changed between pix_clk edges"), and the register behind the synchronizer was added before any
layout was judged.

Layout a: an SRAM lead lost in routing
--------------------------------------

The clock tree stage moved all twelve SRAM clocks up the tree and estimated their leads over the
read registers at 0.421 to 0.780 ns, against the minimum of 0.42 ns. Routed, `u_spec[3]`'s lead read
0.264 ns, and its read path was the worst setup path of the layout, at +0.114 ns in the flow's own
timer. The routed stage's three rounds of repair could not move it, since nothing on an SRAM's
clock-to-DOUT path can be sized:

.. code-block:: text

   scaled setup, round 1: func and mbist at the slow corner 0.113 ns extracted, 0.111 ns scaled, margin 0.300 ns
   scaled setup, round 3: func and mbist at the slow corner 0.114 ns extracted, 0.112 ns scaled, margin 0.300 ns

   u_engine.u_spec[3].u_sram.u_macro/A_CLK       1.801 (clock network delay, slow)
   u_engine.u_spec[3].u_sram.dout[0]$_DFF_P_/CLK 1.882
   missed: u_engine.u_spec[3].u_sram slow: SRAM lead 0.264 ns outside 0.42 to 1.0 ns

The stage had stopped climbing at the first estimate above 0.42 ns, and the routed tree read that
lead 0.16 ns shorter. The clock tree stage now holds every estimate to 0.57 ns, 0.15 ns above the
minimum. One more level of 0.2 to 0.4 ns from there still ends under 1.0 ns.

Layout b
--------

From the same placement, the clock tree stage moved the twelve SRAM clocks and estimated their
leads at 0.536 to 0.855 ns. Routed, `make clock-report` read 0.522 to 0.802 ns at the slow corner.
The first routed round read +0.335 ns of setup on the flow's extraction and -0.184 ns scaled as the
sign-off scales it, so the stage raised its margin by the gap and repaired again:

.. code-block:: text

   scaled setup, round 1: func and mbist at the slow corner 0.335 ns extracted, -0.184 ns scaled, margin 0.300 ns
   scaled setup, round 2: func and mbist at the slow corner 0.427 ns extracted, 0.405 ns scaled, margin 0.718 ns
   worst slack max 0.427, worst slack min 0.091

The clear's wires read 1.24 ns at the global route and 1.04 ns routed against their bound of
4.166 ns, with 0.20 to 0.23 ns of recovery time at the two flops.

.. list-table::
   :header-rows: 1

   * - layout
     - SRAM lead estimate, routed (slow, ns)
     - setup, flow's extraction / scaled (ns)
     - hold (ns)
     - clock targets
   * - a
     - 0.421 to 0.780, 0.264 to 0.788
     - +0.114 / +0.112
     - +0.092
     - missed (`u_spec[3]`)
   * - b
     - 0.536 to 0.855, 0.522 to 0.802
     - +0.427 / +0.405
     - +0.091
     - met

Layout b is release 3.2's layout as run 32 first signed it off. That sign-off failed on two limits
that the flow's own extraction does not see (run 32), and layouts c to h went after them.

Layouts c to h: the limits
--------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - change from layout b
     - result
   * - c
     - the tree stage hangs a lead buffer only on a branch with fewer than eight loads; the global
       route's repair keeps 16% of each capacitance limit in hand
     - no pin over a limit on the extraction scaled by 1.12, leads 0.526 to 0.777 ns, but a butterfly
       path of long nets on `_1` cells read +0.130 ns scaled (+0.416 ns unscaled, where an SRAM read
       path that no repair moves was the worst): rejected
   * - d
     - c, with the routed repair allowed to trade more area for slack
     - the same +0.131 ns scaled: the repair's gain is judged on the worst path, which is the SRAM's
   * - e
     - d, with the routed repair on late capacitance raised by 12%
     - the repair's extraction refused that reading and the stage stopped (`RCX-0612`)
   * - f
     - b's stages, with the limits read at the end of the routed stage on the extraction scaled by
       1.15 and mended in place, the overloaded branch giving a lead buffer to the branch above
     - three cells sized up and one lead buffer moved, no pin over a limit, but that SRAM's lead
       rose to 1.41 ns
   * - g
     - f, with the lead buffer whose SRAM leads most moved to the nearest branch below
     - leads 0.478 to 0.842 ns, but hold -0.023 ns at the fast corner, at the moved SRAM's inputs
   * - h
     - g, with hold repaired after the mend's route
     - no pin over a limit, leads within 0.42 to 1.0 ns, setup +0.421 ns and hold +0.093 ns in the
       flow's timer: run 32's layout

.. code-block:: text

   pins over a limit, capacitance scaled by 1.15: 4 {capacitance _050294_/Y} {capacitance load_slew23217/X}
       {capacitance load_slew9037/X} {fanout clkbuf_2_0__f_clk_core/X}
   capacitance: _050294_ sg13g2_inv_1 to sg13g2_inv_2
   capacitance: load_slew23217 sg13g2_buf_1 to sg13g2_buf_2
   capacitance: load_slew9037 sg13g2_buf_1 to sg13g2_buf_2
   fanout: sram_lead19522 from clknet_2_0__f_clk_core to clknet_3_0_0_clk_core
   lead of sram_lead19522: 0.478 ns
   limits mended: 3 cells resized, 1 lead buffers moved

Not run on layouts a and c to h: the whole sign-off, which run 32 makes from a clean checkout.
