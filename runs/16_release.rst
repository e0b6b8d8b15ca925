Run 16: release 1.0, the frozen database and its IR ECO
=======================================================

Built by ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit
96c7372, then ``make release`` on the same build. The frozen database is bit for bit run 15's
routed database (the same DEF and netlist), rebuilt from the frozen RTL and scripts. The ECO ran
on it with the hot spots of its power and drop checks.

A first clean checkout at b0e76fc, with the R35 change in the RTL, failed the sign-off's crossing
check on both databases (``axil_rst_n`` taken to reach ``u_regs.reject_count_q[10]`` as a first
synchronizer stage), and its combined call with ``--release --record`` stopped with SIGNOFF
ERROR, since the sign-off records in no release run. The change was taken back (96c7372) and the
release target now follows the recorded run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gingham_trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gingham_trk_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock is not applicable in a checkout outside the project's own folder, and the record was
written by these runs. The release runs (``make release``, on the same build, comparing the figures with that record):

.. code-block:: text

   SIGNOFF PASS gingham_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gingham_trk_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - frozen database
     - IR ECO database
   * - setup slack func / shift / mbist, slow (ns)
     - +0.597 / +3.807 / +0.597
     - +0.608 / +3.833 / +0.608
   * - setup slack func, typical / fast (ns)
     - +2.359 / +3.115
     - +2.400 / +3.147
   * - hold slack slow / typical / fast, every mode (ns)
     - +0.340 / +0.164 / +0.039
     - +0.352 / +0.170 / +0.056
   * - worst drop VDD
     - 4.63 mV (0.386%), pin edge of u_spec[3]
     - 3.64 mV (0.304%), inner corner
   * - worst drop VSS
     - 4.96 mV (0.413%), inner corner
     - 3.79 mV (0.316%), inner corner
   * - power of the virus (sign-off)
     - 44.8 mW
     - 44.9 mW
   * - cell area, placed cells
     - 732,934 um2, 48,482
     - 733,351 um2, 48,533
   * - clock latency, skew, port skew (sign-off)
     - 2.153, 0.302, 0.144 ns
     - 2.170, 0.290, 0.154 ns

The ECO's frozen check passes on ports, pins, pin order, outline, logic, placement and the clock
tree, with the spread clock buffers listed under ``except``: cells_added 51 (49 hold buffers and 2
buffers of the repair after the ECO's route), cells_removed 0, cells_resized 0, cells_moved 24 and
nets_rerouted 2,053. Its own targets pass: worst drop 3.79 mV against at most 3.9, setup
+0.608 ns against at least 0.5 and hold +0.056 ns against at least 0.02.

IR ECO
------

The hot spots (``scripts/ir_hotspots.py`` on the frozen database's pin voltages) and the ECO's
edits (``eco/eco.tcl``): 56 TopMetal1 straps and 527 stacks added in the three windows, two VSS
Metal5 straps extended at the notch, 25 clock buffers in 9 bunches spread at the SRAM pin edges,
and 1,132 nets routed again, 1,099 of them in the way of the new metal.

.. list-table::
   :header-rows: 1

   * - hot spot
     - rail
     - before (mV)
     - after (mV)
   * - pin edge of u_spec[3], 46 clock buffers
     - VDD / VSS
     - 4.63 / 4.41
     - 3.36 / 3.53
   * - pin edge of u_spec[6], 42 clock buffers
     - VDD / VSS
     - 4.21 / 3.90
     - 3.41 / 3.31
   * - inner corner, 664 um from the nearest tap
     - VDD / VSS
     - 4.36 / 4.96
     - 3.64 / 3.79

The maps, on one scale of 0 to 5 mV:

.. image:: 16_ir_VDD_before.png

.. image:: 16_ir_VDD_after.png

.. image:: 16_ir_VSS_before.png

.. image:: 16_ir_VSS_after.png

Under the BIST run's activity the router's own grid analysis gives a worst drop of 9.20 mV
(0.77%) on VDD and 8.17 mV (0.68%) on VSS before the ECO, and 7.69 mV (0.64%) and 7.85 mV (0.65%)
after. This is an estimate: the tool's own solver and power, from the gate-level BIST dump of the
frozen netlist, fed at the locked taps. Its worst VSS pin after the ECO lies outside the three
windows, in the gap between u_spec[2] and u_spec[3], which the virus maps do not mark.

Own checks
----------

On both netlists: scan shift through all eight chains (5,160 flops, 886 shift cycles), no control
output unknown after reset, memory BIST in gate simulation with and without a stuck SRAM bit, and
each of these on its broken copy failing with its message. Clock report at the slow corner:

.. code-block:: text

   frozen  clk_core  4545 registers  insertion 1.813 / 1.972 / 2.122 ns  skew 0.309 ns
   ECO     clk_core  4545 registers  insertion 1.828 / 1.993 / 2.143 ns  skew 0.315 ns
   ECO     axil_clk   239 registers  insertion 1.805 / 1.809 / 1.813 ns  skew 0.008 ns
   ECO     pix_clk    376 registers  insertion 0.932 / 0.944 / 0.963 ns  skew 0.030 ns

The project's own power estimate on the frozen netlist (zero-delay activity, typical corner):
BIST 71.0 mW, virus 37.9 mW.

Views
-----

``make views`` on the ECO database wrote the GDS, the LEF abstract cut back to the L, a Liberty
model at each corner (each in a session of its own), the netlist, SPEF at each corner, the SDC of
each mode, the IR maps and the virus's activity. ``make views-check`` passes (0 faults), and
``make notch-access`` routes all 100 planner nets from the notch to the abstract with no violation
and fails on the abstract as the layout tool wrote it. The models' own worst slack: setup +0.684 ns
at slow, hold +0.099 ns at fast.

Not run or open
---------------

- The mutants, coverage and bench are those of the frozen RTL: 28 of 30 mutants (18 of 20 in
  control), 98.7% of lines and branches, twelve runs.
- R35 (`STATUS` after a BIST exit) and R39 (`pix_tready` closing) fail their runs outside the
  sign-off list.
- The router's 100 markers where the planner pins meet the notch stay in the block's own route.
