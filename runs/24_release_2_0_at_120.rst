Run 24: release 2.0 at 120 MHz
==============================

Release 3.0 is release 2.0 at 8.333 ns. Before the RTL changed we timed release 2.0's signed-off
database (run 23) with the 120 MHz constraints, and laid release 2.0's RTL out once with release
3.0's flow and constraints (layout a), to see what the repair reaches alone.

Release 2.0's database at 8.333 ns
----------------------------------

The run 23 netlist with the sign-off's slow-corner parasitics and `constraints/func_3_0.sdc`,
timed flat at the slow corner:

.. code-block:: text

   worst slack max -0.872
   tns max -62.359
   603 endpoints under +0.15 ns, the same in func and mbist

The groups and their causes are in the specification (Release 2.0 at 120 MHz). The worst path is
the butterfly's products, 43 cells from `b0_re` to `p_rr` in one cycle. The SRAM read path read
-0.205 ns where the SRAM arrived 0.21 ns after its read registers and -0.491 ns where a repeater
pair stood on DOUT, with 7.70 to 7.75 ns of clock to DOUT. The register slave's write path from
`axil_wvalid` carries 3.9 ns of hold delay cells. The same RTL in the locked bench at 8.333 ns
gives 34,583 cycles a strip (140 more than at 9.433 ns, from the pixel input) and 20,782 of
latency.

Layout a: release 2.0's RTL with release 3.0's flow
---------------------------------------------------

`make route` in `build/layout_3_0` with `rtl/` still at release 2.0, the 120 MHz constraints and the
first SRAM lead (the clock pins moved up the tree to their own buffer), then the sign-off's `slack`,
`clocks` and `electrical` checks of `signoff/gingham_trk_3_0.toml`.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 48,387 cells, 678,165 um2 of cells (46,776 and 664,309 at 9.433 ns)
   * - placement
     - 792,690 um2 of cells, 53.7% of the L; worst setup -0.224 ns on estimates
   * - clock tree
     - 12 SRAMs moved up the tree, leads 0.418 to 0.628 ns over the earliest read register; +0.126 ns
   * - global route
     - +0.219 ns; 542 gcell edges over the adjusted capacity by 583 tracks, all with free tracks
   * - routed repair
     - +0.183 ns on its own extraction, +0.078 ns scaled; the raised margin (0.303 ns) was not reached in three rounds
   * - sign-off, func and mbist slow
     - setup +0.131 ns, hold +0.031 ns (fast), skew 0.424 ns, insertion 2.396 ns

The sign-off's worst setup paths:

.. code-block:: text

   0.1310 u_bfly.shift2[3] -> u_bfly.hi_re[6]        butterfly scale and sum
   0.1757 u_spec[6].u_sram.u_macro -> dout[47]       SRAM read path with the lead
   0.2238 u_bfly.shift2[3] -> u_bfly.hi_re[7]
   0.2914 axil_wvalid -> port                        register port

The repair alone took release 2.0's RTL to within 19 ps of the +0.15 ns target, but its rounds
stalled on the butterfly's scale and sum stage, and hold at the fast corner kept 1 ps. The lead
took the worst SRAM read path from -0.491 ns to +0.176 ns. The pipeline stages of the specification go
in next, so that the margin comes from the design and the repair has room left.

Not run here: the rest of the sign-off, the GDS and the checks that need it. Layout a's database
was overwritten by the next layout of the same folder.
