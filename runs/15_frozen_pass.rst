Run 15: the frozen outline passes sign-off
==========================================

Built at commit 7344fd8, with run 14's floorplan and the repair on extracted wires aiming at 1.0 ns
of setup and 0.15 ns of hold. ``make signoff`` gave SIGNOFF PASS with 29 checks passed in
`func`, `shift` and `mbist` at the slow, typical and fast corners (not applicable: frozen, rebuilt,
levels, faults, record).

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - worst setup slack, slow (ns)
     - +0.012
     - +0.597
   * - worst hold slack, fast / typical / slow (ns)
     - -0.056 / -0.001 / +0.104
     - +0.039 / +0.165 / +0.340
   * - setup slack of `shift`, slow (ns)
     - +3.837
     - +3.807
   * - cell area (um2)
     - 729,543
     - 732,934
   * - placed cells
     - 48,174
     - 48,482
   * - power of the virus (mW)
     - 44.8
     - 44.8
   * - worst drop
     - 4.95 mV (0.41%)
     - 4.96 mV (0.41%), VSS

The flow's own figures after the repair were +0.844 ns of setup and +0.145 ns of hold, so the
sign-off still reads 0.25 ns less setup and 0.11 ns less hold than the flow on this layout.
Utilization over the L is 52.7% ((732,934 + 2,711,979) / 6,526,390 um2).

From ``make ir-maps`` on this run's drop:

.. code-block:: text

   VDD: worst drop 4.63 mV (0.386% of 1.2 V) at (1367.7, 835.0) um, the pin edge of u_spec[3]
   VDD: inner corner: 2.94 mV; east end of the lower band: 1.43 mV
   VSS: worst drop 4.96 mV (0.413% of 1.2 V) at (2365.9, 1285.2) um, the inner corner
   VSS: east end of the lower band: 1.42 mV

Skew and insertion delay at the registers (``make clock-report``, slow corner): `clk_core`
0.235 ns and 2.014 ns, `axil_clk` 0.018 and 1.851 ns, `pix_clk` 0.011 and 1.200 ns.

Not kept apart: ``make signoff`` runs the project's checks after the whole sign-off, and by then the
RTL had changed for R35 (commit c8c4872). The clock report, the gate-level checks and the BIST
power of this ``make signoff`` therefore ran on a layout rebuilt from the changed RTL, and all
passed there. Run 16 repeats everything from one commit.

The router's 100 markers at the notch stand as in run 14, and 2 loops of Metal1 wire are left
that the router does not count as violations. The sign-off's routing and DRC checks pass.
