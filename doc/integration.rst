gingham-trk integration
=======================

gingham-trk is delivered as one flat hard block with twelve SRAMs, three clocks and its own power grid, on an L-shaped outline that wraps the scan planner. The chip places it as a macro from its LEF abstract, feeds it at five fixed taps a rail from its TopMetal2 straps, and times it either from its Liberty models or flat from its netlist, SPEF and SDC. The ports and registers are specified in the interface document (gingham-trk interface), and the arithmetic, modes and floorplan in the specification (gingham-trk specification).

Release 3.2 (run 32) is release 3.1's function in a new layout, with one change at the pixel port: a core reset closes the port at the first rising `pix_clk` edge after the core enters reset, or at the second where that edge comes within 8 ns of the entry, so at most the beats taken at those edges are dropped with the FIFO. Releases 1.0 to 3.1 keep accepting beats up to the third edge after the entry and drop them too, so a chip that takes one of them must not count beats offered across a core reset as delivered. Release 3.2's ID reads `0x47540202`, as release 3.1's. It has the same outline, ports, pins, pin order and taps as releases 1.1 to 3.1, and the chip takes all of its masks. For the chip it differs from release 3.1 in: insertion delays of 2.18 ns for `clk_core` at the slow corner (mean), 2.08 ns for `axil_clk` and 0.97 ns for `pix_clk`; the SRAMs clocked 0.455 to 0.802 ns ahead of their read registers; 77.43 mW under the virus with 0.462% and 0.455% of drop; setup slack of +0.333 ns and hold slack of +0.080 ns. The chip takes release 3.2 where its clocks run at 120 MHz, and `make views` in this tree builds release 3.2's views.

Release 3.1 (run 29) is release 3.0 with the ID register's version field at 2, so it reads `0x47540202` where releases 2.0 and 3.0 read `0x47540102`, and software can tell the 120 MHz grade apart. It was made as a metal-only ECO on release 3.0's routed database: every cell, fill included, keeps its master, place and orientation, four spare cells were wired in, and ten nets were routed again. The masks of Metal1 to Metal4 and Via1 to Via3 change, and those of the base layers, Via4, Metal5, TopVia1 and TopMetal1 stay release 3.0's, so a chip that holds release 3.0's base layers takes release 3.1 with new masks for Metal1 to Metal4 and Via1 to Via3 only. Everything else the chip sees is release 3.0's: outline, ports, pins, pin order, taps, clock tree and insertion delays, the strip period and latency, 77.47 mW under the virus and the drop. Setup slack is +0.165 ns and hold slack +0.050 ns at the fast corner. Release 3.1 is built at commit 8dc7aa8.

Release 3.0 (run 26) is release 2.0 at 120 MHz, signed off against the 120 MHz limits: `clk_core` at 8.333 ns and `axil_clk` at 16.666 ns, still divided by two from `clk_core` outside the block, with the pixel clock, scan shift, every port budget in ns and the taps unchanged. It has the same outline, ports, pins, pin order and taps as releases 1.1 and 2.0, so the chip can take it in release 2.0's place once its own clocks run at 120 MHz. A strip takes 34,638 cycles (288.6 us) and the correction comes 20,825 cycles (173.5 us) after a strip's last pixel, against 324.9 us and 196.0 us for release 2.0. Its ID register reads `0x47540102`, as release 2.0's. Release 3.0 is built at commit 8dc7aa8, whose `make views` builds release 3.1's views and, with `VIEWS_ODB`, `VIEWS_SIGNOFF` and `VIEWS_IR_MAPS` set to release 3.0's database, sign-off run and drop maps, release 3.0's. For the chip, release 3.0 differs from release 2.0 in: insertion delays of 2.25 ns for `clk_core` at the slow corner (mean), 2.26 ns for `axil_clk` and 0.79 ns for `pix_clk`; the SRAMs clocked 0.53 to 0.89 ns ahead of their read registers at the slow corner, which is inside the block and no skew at the ports; 77.47 mW under the virus with 0.429% and 0.460% of drop; setup slack of +0.165 ns and hold slack of +0.052 ns; and the configuration copy taken one core cycle after the strip decision (gingham-trk interface, Register port). The chip's supply must be sized for the virus at 120 MHz.

Release 2.0 (run 23) is the block with two butterfly units, signed off in the same outline with the same ports, pins, pin order and taps as release 1.1, so the chip can take either release in the same place. The chip takes release 1.1 for the one-unit block and release 2.0 for twice the tracking rate: a strip every 34,443 cycles and the correction 20,782 cycles after a strip's last pixel, against 66,859 and 40,911 with one unit. Its ID register reads `0x47540102`, and software can tell the two releases apart by its low nibble. For the chip, release 2.0 differs from release 1.1 in: a diode of 2.02 um2 on every input pin (the abstract gives its diffusion area), insertion delays of 2.28 ns for `clk_core` at the slow corner (mean), 2.12 ns for `axil_clk` and 0.93 ns for `pix_clk`, 66.11 mW under the virus with 0.362% and 0.430% of drop, setup slack of +0.228 ns and hold slack of +0.069 ns. The virus, which now keeps two spectrum SRAMs read and two written in every cycle of a pass, is the block's highest load, above the BIST run, and the chip's supply must be sized for it.

Release 1.2 (run 21) is a new layout in the same outline with the same ports, pins, pin order and taps, but it is not signed off (its cell area and cell count goals miss), so it stays as recorded, and `make release-1.2` rebuilds its databases byte for byte. For the chip, release 1.2 differs in: a diode of 2.02 um2 on every input pin (the abstract gives its diffusion area), insertion delays of 2.06 ns for `clk_core` at the slow corner (mean), 1.91 ns for `axil_clk` and 1.06 ns for `pix_clk`, 42.27 mW under the virus with 0.281% and 0.300% of drop, and setup slack of +0.241 ns at the slow corner.

Figures that depend on the layout are marked with the run they come from. Runs 17 and 18 are release 1.1, a functional ECO on release 1.0's IR ECO database, signed off in run 18 on the database of run 17, which it rebuilt byte for byte; the views are made from it. It keeps release 1.0's pins, placement, clock tree and routing but for the cells that the ECO adds or steps. Run 16 is release 1.0, the frozen database and its IR ECO. Run 10 is the last block in the starting box and is kept for comparison.

Outline and pins
----------------

The outline is frozen in the locked limits. The notch in the northeast corner holds the scan planner, and no part of the block lies over it.

.. list-table::
   :header-rows: 1

   * - item
     - frozen outline
   * - bounding box
     - 3,550.08 x 2,120.58 um (561 rows of 3.78 um)
   * - notch, northeast
     - x from 2,366.88 um and y from 1,273.86 um
   * - area of the L
     - 6,526,390 um2
   * - layers used by the block
     - Metal1 to Metal5 for signals, TopMetal1 for the grid

The LEF abstract gives the bounding box as its `SIZE` and the L as an `OVERLAP` obstruction, so the planner can be placed in the notch. Metal1 to TopMetal1 are blocked over the whole L. TopMetal2 is left free for the chip's straps, and no layer is blocked over the notch. The layout tool's own abstract blocks the notch on every layer, and its router marks each planner pin where it meets the notch, so the delivered abstract is cut back to the L. `make notch-access` places the abstract in a stand-in top and routes all 100 planner nets from the notch's far edges to their pins with no violation, and the same route fails on the tool's abstract.

Every pin is 0.72 um long, lies inside the outline on its edge, and is placed by the floorplan relative to the macros and the notch. The positions below are the pin centres of run 16.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer, pitch
     - run 16
   * - pixel stream: `pix_clk`, `pix_rst_n`, `pix_tvalid`, `pix_tready`, `pix_tlast`, `pix_tuser`, `pix_tdata[31:0]`
     - west
     - Metal3, 2.52 um
     - y from 1,708.56 to 1,801.80 um
   * - `plan_in_valid`, `plan_in_ready`, `plan_in_data[47:0]`
     - notch, south-facing inner edge, centred 80 um east of the inner corner
     - Metal2, 1.92 um
     - x from 2,400.00 to 2,494.08 um
   * - `plan_out_valid`, `plan_out_ready`, `plan_out_data[47:0]`
     - notch, west-facing inner edge, centred 70 um above the inner corner
     - Metal3, 1.68 um
     - y from 1,302.84 to 1,385.16 um
   * - register port, `irq`, `clk_core`, `rst_core_n`, `axil_clk`, `axil_rst_n`
     - south, in the gap between spectrum SRAMs 1 and 4
     - Metal2, 0.96 um
     - x from 1,721.76 to 1,827.36 um
   * - `test_mode`, `scan_en`, `mbist_en`, `mbist_done`, `mbist_fail`, `scan_in[7:0]`, `scan_out[7:0]`
     - south, in the gap between spectrum SRAMs 0 and 1
     - Metal2, 1.92 um
     - x from 860.64 to 899.04 um

Power
-----

The block runs from one 1.2 V supply (`VDD`, `VSS`) and has no power domains. Its grid has Metal1 rails under the cells, Metal5 straps of 2.4 um at a 37.8 um pitch, and upright TopMetal1 straps of 8 um, `VDD` and `VSS` in turn every 30 um. The TopMetal1 straps are the block's supply pins. The chip's TopMetal2 straps meet them at five fixed taps a rail, none over the notch. The taps are the locked limits' and must not move.

.. list-table::
   :header-rows: 1

   * - net
     - taps on TopMetal1 (x, y in um)
   * - `VDD`
     - (620.00, 530.15), (1760.00, 530.15), (2960.00, 530.15), (620.00, 1696.46), (1760.00, 1696.46)
   * - `VSS`
     - (590.00, 530.15), (1790.00, 530.15), (2930.00, 530.15), (590.00, 1696.46), (1790.00, 1696.46)

The taps lie at (W/6, 0.25H), (W/2, 0.25H), (5W/6, 0.25H), (W/6, 0.8H) and (W/2, 0.8H) of the frozen box, each on the nearest strap of its net. Straps keep their x positions in the frozen outline, because the width does not change.

Under the power virus release 1.1 draws 44.9 mW at sign-off and drops 0.302% on `VDD` and 0.306% on `VSS` at worst, both at the inner corner, against the specification's 1.6% (runs 17 and 18; release 1.0's ECO database 0.304% and 0.316%, run 16). The ECO added TopMetal1 straps and stacks at the inner corner and at the pin edges of u_spec[3] and u_spec[6], where the frozen database dropped 0.413% at worst. Memory BIST keeps four SRAMs busy in every cycle and draws about twice the virus's power by our estimate (71.0 against 37.9 mW). The router's own grid analysis under the BIST run's activity gives 0.64% on `VDD` and 0.65% on `VSS` after the ECO, an estimate. The chip's supply must be sized for the BIST run, and the sign-off costs SRAM accesses at about a quarter of their counted energy (gingham-trk specification, Power grid), so the counted virus is about 59 mW.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - insertion delay at the registers, largest (mean), and skew, slow corner, release 3.2 (run 32)
   * - `clk_core`
     - 8.333 ns (120 MHz) in releases 3.1 and 3.2
     - chip clock
     - 2.468 ns (2.183 ns), skew 0.464 ns, SRAM clock pins 0.455 to 0.802 ns ahead of their read registers
   * - `axil_clk`
     - 16.666 ns in releases 3.1 and 3.2
     - `clk_core` divided by two outside the block
     - 2.092 ns, skew 0.025 ns
   * - `pix_clk`
     - 20 ns
     - SLO front end, asynchronous to the others
     - 0.993 ns, skew 0.062 ns

Every rising edge of `axil_clk` must reach its pin within 0.3 ns either side of the `clk_core` edge that it follows at the `clk_core` pin. The block's two trees are balanced to each other, so paths between the two clocks are timed as synchronous with that window as source latency. The chip must therefore balance its divider output to `clk_core` at the block's pins, not only at its own registers. `pix_clk` may stop. In shift mode the tester drives all three clocks at 40 ns in step.

Resets
------

The three resets are active low and have no required order. Each enters through a two-flop synchronizer on its own clock, and a reset of one domain clears only that domain. The wire from each reset pin to its synchronizer is bounded to one period of its clock, and hold is not checked there.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - assertion and release
     - effect of this reset alone
   * - `rst_core_n`
     - `clk_core`
     - ready and valid outputs low from the second `clk_core` edge after the pin falls, registers reset at the third, released on the second edge after the pin rises
     - The core goes idle. Reference, band and history become invalid, the correction and its base are zero, both planner channels are idle, and the pixel FIFO is cleared with `pix_tready` low from the first rising `pix_clk` edge after the entry in release 3.2 (up to the third in earlier releases). Registers keep their contents, and a capture request written during the reset is acted on after it.
   * - `axil_rst_n`
     - `axil_clk`
     - ready and valid outputs low from the second `axil_clk` edge after the pin falls, registers and `irq` reset at the third, released on the second edge after the pin rises
     - Registers return to their reset values and the AXI4-Lite channels are idle. The core sees tracking disabled at its next strip start, finishes the strip in progress and clears the history.
   * - `pix_rst_n`
     - `pix_clk`
     - at once, and on the second `pix_clk` edge after the pin rises
     - The pixel side and the FIFO are cleared and `pix_tready` is low. The core drops the strip in progress, or restarts a capture, and waits for the next start of frame.

`axil_rst_n` comes from the chip's register-domain logic and keeps the register port's budget below. `test_mode` bypasses all three synchronizers, so it must be held low outside scan test. The full rules are in the interface document (gingham-trk interface, Resets).

Port budgets, drivers and loads
-------------------------------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's registers. The chip's registers on these paths must therefore be clocked in step with the block's registers, which the insertion delays above and the timing models give. Minimum delays are zero in every mode.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, outside
     - output, outside
   * - pixel stream
     - `pix_clk`, 20 ns
     - 9.0 ns
     - 9.0 ns
   * - planner, `plan_in_*` and `plan_out_*`
     - `clk_core`, 8.333 ns in releases 3.1 and 3.2
     - 3.8 ns
     - 4.7 ns
   * - register port, `irq`, `axil_rst_n`
     - `axil_clk`, 16.666 ns in releases 3.1 and 3.2
     - 7.5 ns
     - 7.5 ns
   * - `scan_in`, `scan_out`, `mbist_done`, `mbist_fail` in functional and BIST modes
     - clock of the chain, `clk_core` for the BIST status
     - 40% of the period
     - 40% of the period
   * - every port in shift mode
     - its interface's clock, 40 ns
     - 16.0 ns
     - 16.0 ns

The block was closed with an `sg13g2_buf_4` driving every input, clocks included, and 20 fF on every output. A driver or load that differs must be timed with the views. Each port has its own buffer inside the block, but the south SRAM row leaves no cell rows within about 420 um of the south edge, so the ports there reach their buffers over long wires. In run 10's slow model the inputs present 44 fF in the median and at most 185 fF (`scan_in[7]`), and each output may drive up to 0.3 pF.

`rst_core_n`, `pix_rst_n` and `mbist_en` are asynchronous and carry no budget. `test_mode` and `scan_en` are static in functional and BIST operation.

Test
----

Scan
~~~~

Mux-D scan (`sg13g2_sdfrbpq_1`) is stitched into eight chains, none of which crosses a clock. Clock gates (`sg13g2_slgcp_1`) are opened by `scan_en`. To shift, the tester holds `test_mode` and `scan_en` high and runs all three clocks at 40 ns. Each `scan_out` is gated by `test_mode`, so it is low in functional operation.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in run 16
   * - 0 to 5
     - `clk_core`
     - 758, 757, 758, 757, 758, 757
   * - 6
     - `axil_clk`
     - 239
   * - 7
     - `pix_clk`
     - 376

The chains hold 5,160 flops in all, and the ECO changes none of them. The longest chain therefore needs 758 shift cycles, and no chain ends on a synchronizer's first stage.

Memory BIST
~~~~~~~~~~~

BIST is requested by raising `mbist_en` and holding it high. The request is synchronized into `clk_core`. The planner ports take no offset from the fifth rising `clk_core` edge after the rise (the sixth if the synchronizer misses its first sample), and the pixel port takes no beat from the fifth rising `pix_clk` edge, because its hold passes a second synchronizer on `pix_clk`. The test starts once the pass in progress has ended and no fit or strip report is waiting. `mbist_done` rises when all twelve SRAMs have been tested, and `mbist_fail` rises with it if any SRAM failed. Both hold until `mbist_en` falls, and the `MBIST` register names the failing SRAMs. In the bench's `mbist` run on the routed netlist the test ended 51,841 `clk_core` cycles after `mbist_en` rose (run 16).

To leave BIST, the chip lowers `mbist_en`. The reference, band and history are then invalid, so tracking restarts with a new reference capture, while the correction and its base are kept. A request that returns before the exit has ended re-enters BIST with the ports still closed. A core reset while `mbist_en` is high restarts the test, and the planner ports take offsets at the first two `clk_core` edges after the release, none of which is lost. BIST runs with the functional clocks and constraints (mode `mbist`), and the full rules are in the interface document (gingham-trk interface, Test port).

Spare cells
-----------

Release 1.1 carries 176 spare cells for a metal-only fix: sixteen clusters of ten gates (`nand2`, `nor2`, `inv`, `a21oi`, `mux2`, `xor2`, `buf_2`) and one scan flip-flop, named `spare_NN_*`, with every input and the flip-flop's clock tied low by their own `sg13g2_tielo` cells. They lie in the engine channel, the window's band, the reference channel, beside the planner pins, north of the register port's gap and at the pixel pins (the specification gives the places). They are dont_touch, their outputs are open, and the spare flip-flops are on no scan chain. The chip's flow must keep them.

Views
-----

`make views` builds the views into `build/views` from release 3.2's database, or from another database with its DEF and netlist beside it (`VIEWS_ODB=build/layout/10_routed.odb`). The parasitics, the IR maps and the activity come from the whole sign-off run of the same database (`VIEWS_SIGNOFF`), and the maps must have been drawn from it by `make ir-maps` first. `make views-check` then holds the views to the DEF, the netlist and the outline, and times every SDC of the views flat against the sign-off's slack.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - `gingham_trk.gds`
     - layout
     - copy of the merged GDS of the database
   * - `gingham_trk.lef`
     - abstract
     - the layout tool's abstract with every routing layer blocked, cut back to the L, with TopMetal2 left free and an `OVERLAP` obstruction for the L
   * - `gingham_trk.v`
     - netlist, flat, with fill and without supply connections
     - copy of the netlist written with the database
   * - `gingham_trk_MODE_CORNER.lib`, nine files
     - timing model of mode `func`, `shift` or `mbist` at corner `slow_1p08V_125C`, `typ_1p20V_25C` or `fast_1p32V_m40C`, as library `gingham_trk_MODE_CORNER` with cell `gingham_trk`
     - one session of the layout tool for each mode and corner, with only that corner's libraries, its SPEF and the SDC of that mode and corner
   * - `gingham_trk_CORNER.spef`, three files
     - parasitics
     - copies of sign-off's own extraction at each corner
   * - `gingham_trk_MODE_CORNER.sdc`, nine files
     - constraints of each mode at each corner, flat, without the port drivers
     - one session of sign-off's timer for each mode and corner, with only that corner's libraries, reading the mode's constraints on the routed block as sign-off does
   * - `ir_VDD.png`, `ir_VSS.png`, `ir_maps.txt`
     - static drop of each rail under the power virus, with the taps
     - copies of `make ir-maps` drawn from the sign-off's pin voltages
   * - `power_virus_activity.tcl`
     - activity of the power virus, toggles a second and the probability of a one for each port and pin
     - copy of the sign-off's own activity from its gate-level run of the virus, which its power check annotated
   * - `slack.txt`
     - worst slack of every mode and corner against sign-off's
     - `make views`
   * - `manifest.txt`
     - database, sign-off run and a checksum of each file
     - `make views`

Timing
~~~~~~

The models are timed as sign-off times the block, one mode and corner in each session:

- Parasitics are sign-off's own SPEF of the corner, which it extracts once with the platform's rules and scales by 1.12 in capacitance at the slow corner and 0.88 at the fast one. Resistance is the same at every corner.
- Each corner loads the platform's cell library and the kit's SRAM libraries of that corner alone: 1.08 V and 125 C, 1.20 V and 25 C, or 1.32 V and -40 C (SRAMs -55 C).
- The mode's SDC is read behind the built tree, so each port budget counts from the register nearest the mean clock arrival at that corner. It brings the 5% early and late derates on cells and nets, the clock uncertainties, the `sg13g2_buf_4` port drivers and the 20 fF loads.
- Every clock is propagated, and the analysis is on-chip variation with recovery, removal and clock-gating checks.

We first time each mode and corner in sign-off's own timer on the views' parasitics, and its worst setup and hold slack must equal sign-off's figures within 10 ps. That session writes out the constraints as it held them, and without the port drivers they are the SDC of that mode and corner, so that the chip's own drivers take their place. The layout tool then writes the model from the same SDC. Each model is written in a session with only its own corner loaded, because with several corners the fast model takes the slow clock-to-output and hides hold misses at the top. With the drivers put back, the model's session must read the same slack at the registers within 10 ps, and its worst slack may read at most 10 ps better than sign-off's (`VIEWS_SLACK_NS`). `make views` fails otherwise and prints the table in `slack.txt`.

On release 1.1 (runs 17 and 18) the views match sign-off to 0.1 ps in every mode and corner, and the model's sessions match at the registers to 1.1 ps. The model's sessions read no setup better than sign-off, but hold 0.4 ps better at the typical corner (+0.1704 against +0.1700 ns) and 0.2 ps better at the fast corner (+0.0564 against +0.0562 ns), the largest optimism against the 10 ps allowed (run 18). The layout tool takes the clock arrival at an output budget's reference register early and derated, where sign-off takes it late, so its own reading of the output ports is up to 0.185 ns worse. The models hold no port budgets.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off / views / model's session (ns)
     - hold, sign-off / views / model's session (ns)
   * - `func`, `mbist`
     - slow
     - +0.6072 / +0.6072 / +0.6066
     - +0.3516 / +0.3516 / +0.3512
   * - `func`, `mbist`
     - typical
     - +2.2998 / +2.2998 / +2.1982
     - +0.1700 / +0.1700 / +0.1704
   * - `func`, `mbist`
     - fast
     - +3.0842 / +3.0842 / +3.0157
     - +0.0562 / +0.0562 / +0.0564
   * - `shift`
     - slow
     - +3.8330 / +3.8330 / +3.6478
     - +0.3515 / +0.3515 / +0.3512
   * - `shift`
     - typical
     - +5.3810 / +5.3810 / +5.2662
     - +0.1700 / +0.1700 / +0.1704
   * - `shift`
     - fast
     - +6.2532 / +6.2532 / +6.1765
     - +0.0563 / +0.0563 / +0.0564

The views of release 1.0 were made from the layout tool's own extraction, and read +0.684 ns of setup and +0.099 ns of hold, 0.08 and 0.04 ns better than sign-off. Given that extraction in place of sign-off's, `make views` now fails with 24 faults, the views reading up to 0.079 ns more setup slack and 0.044 ns more hold slack than sign-off.

Each port budget counts from the register nearest the mean clock arrival, and that register is another one at each corner, so the chip must time each corner with that corner's own SDC. `make views-check` times every SDC of the views flat in sign-off's timer, one corner to a session, with the port drivers put back, on the SPEF of the views and with sign-off's libraries of that corner. It fails if the worst setup or hold slack reads more than 0.1 ps better than sign-off's figure, because sign-off's reports give slack to 0.1 ps. On release 1.1 the nine SDCs read sign-off's slack within 0.002 ps, which is the SDC's rounding of its values to 1 fs (run 18).

The views of run 17 had one SDC for each mode, written with all three corners loaded, so it named one reference register for all three. Timed flat, the `func` and `mbist` SDCs read 3.6 ps more setup slack than sign-off at the typical corner and 3.7 ps more at the fast corner, at the planner outputs, and the same hold slack. `make views-check` fails on them (run 18).

Outline
~~~~~~~

`make views-check` fails on any shape of the layout or the abstract outside the L that the DEF's `DIEAREA` gives. Every shape counts, on every layer, and only text is left out. The abstract shows the chip nothing beyond the outline, so a metal shape there can short to or crowd the chip's wiring, and a well, implant or active shape there breaks the spacing rules against the chip's own cells, in the notch against the planner's. The check searches only the frame between the outline and the layout's bounding box, and descends only into the cells and SRAMs that reach it, which takes 3 s on the whole GDS.

On the release 1.0 IR ECO database (run 16) nothing of the SRAMs lay outside, but the TopMetal1 supply straps and their pins reached 0.63 um past the north edge and 0.22 um past the south edge, the rail of the top row beside the notch (x = 1,729.44 to 2,366.88 um) and its via stacks lay on the north edge, and the cells at the row ends put wells and implants up to 0.24 um past the west and east edges and into the notch. The release 1.1 ECO cuts the straps and their pins back to the outline, takes out that top row's fill, rail and stacks, since the row holds only fill, takes out every fill cell that touches the outline, and steps the fifteen logic cells that touched the notch's west edge (the planner port's input buffers, two of its output registers and two delay cells) one site or more off it. `make views-check` finds no shape outside the outline on release 1.1 (run 17).

Open
----

- A timing model leaves out the exceptions that end inside the block, so the models time `rst_core_n`, `axil_rst_n`, `pix_rst_n` and `mbist_en` with plain setup and hold against their clock. The chip should take these inputs from the block's SDC instead.
- Capture with `test_mode` high and `scan_en` low is not one of the block's timed modes.
- The BIST run's drop is the router's own estimate, because the sign-off's drop analysis runs only the virus.
