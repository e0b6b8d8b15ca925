Run 00: trial synthesis and the butterfly count
===============================================

The specification plans two butterfly units and accepts one to three after trial synthesis, taking
the count whose cell total comes nearest 31,000. Both counts come from the flow's synthesis script
(slow corner, registers kept one for one with the RTL, buffers included) on the RTL at commit
f54acb2, with only the top's `N_BFLY` changed.

.. list-table::
   :header-rows: 1

   * - N_BFLY
     - cells
     - cell area (um2, SRAMs aside)
     - worst slack after synthesis (ns)
   * - 1
     - 37,875
     - 559,992
     - -2.11
   * - 2
     - 46,889
     - 664,133
     - -2.15

Three units need passes that take two radix-2 stages at once and a new memory mapping, and would
only move further from 31,000, so they were not synthesized.

One unit comes nearest, so `N_BFLY` is 1. Every cycle figure doubles against two units, and so do
both limits, which the locked goals hold as cycles times units (90,000 for a strip and 48,000 for
the latency). The engine's estimates with one unit are about 68,500 cycles a strip and about 41,000
of latency.

Both counts are about half as large again as the planning figure. The engine accounts for about
37,000 of the 46,889 with two units, most of it in the butterflies' and the peak search's 16 x 16
multipliers, the crossbar's 64-bit multiplexers and the wrappers' read registers.
