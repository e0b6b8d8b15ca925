Run 08: first routed block and whole sign-off
=============================================

The placement of run 07 was taken through the clock trees, repair at both corners, global and
detailed routing, antenna repair and fill, and the GDS was merged from the routed DEF. The RTL was
that of commit 991c9b7, before the BIST re-entry fix of a808abe (R28). The whole sign-off then ran in
`func`, `shift` and `mbist` at the three corners, with `test=power_virus` as the power workload. Its
folder is not kept on this machine, so the figures below are the ones noted from its report when
it ran.

25 checks passed, among them DRC (0 violations), LVS, antennas, equivalence of the routed netlist
with the RTL, the gate-level bench, IR drop (3.62 mV, 0.30%) and power (42.7 mW). These failed:

.. list-table::
   :header-rows: 1

   * - check
     - what the report said
     - cause
     - fix, in run 09
   * - placement
     - legal: check_placement gave no verdict
     - the checker stops on the regions that hold the SRAM read registers at the pin edges (it reads past the end of its row table)
     - the regions are dropped after the last placement step
   * - slack
     - output hold of the register port, for example `irq` at -0.329 ns (fast) and -0.147 ns (typical), in `func` and `mbist`; hold from `scan_in[6]` into `u_regs.aw_addr_q[5]` at -0.024 ns (fast)
     - the `axil_clk` window of -0.3 to +0.3 ns counts in full for hold at sign-off, while the layout's timer took the common source off
     - behind the tree the flow lowers the outputs' minimum delays by the window's width and the register port's inputs' by 0.15 ns, so that hold repair pads them
   * - electrical
     - port_buffers: `mbist_en` meets logic with no buffer
     - `mbist_en` drives only its synchronizer, and repair removed the port buffer given to it
     - the port buffer is kept from repair
   * - crossings
     - two entries matched no crossing
     - `mbist_en` is constant by case analysis in every mode, and the shift mode is not searched
     - both entries removed
   * - record
     - no figures in runs/signoff.csv
     - the run was not recorded
     - run 09 ran with `--record`

Setup slack at the slow corner was +0.788 ns, hold at the slow corner +0.201 ns, clock latency
2.262 ns with 0.192 ns of skew, and the die was 3,550.08 x 2,150.82 um with 731,519 um2 of cells
(48,581 placed cells, 35,999 logic cells).

The gate-level four-state run also failed on this netlist: `scan_out[0]` to `scan_out[5]` were
unknown after a functional reset, because those chains end on flops without a reset and the
ports were driven straight from them. From run 09 on, each `scan_out` is an AND of the chain's
last flop with `test_mode`, behind a port buffer, as the RTL's tie-low intends.

Not run: the own clock report and the BIST power, which came later.
