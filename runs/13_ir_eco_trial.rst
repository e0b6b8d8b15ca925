Run 13: the IR ECO tried on run 10's database
==============================================

The frozen database does not exist yet, so the IR ECO was tried on a copy of run 10's routed
database (3,550.08 x 2,150.82 um, the taps at the same x positions) and its whole sign-off output.
The ECO is a stage of its own (`eco/eco.tcl`), run by `make eco` on the frozen database, and writes
`build/eco/gingham_trk_eco` (.odb, .def, .v and, by `make eco-gds`, .gds). Its sign-off
configuration is `signoff/gingham_trk_eco.toml`, with the same locked limits and modes.

Hot spots
---------

`scripts/ir_hotspots.py` finds the hot spots in the frozen sign-off's pin voltages of each rail. A
square of 12 um is hot where its worst pin is within 80% of the rail's worst drop (and a quarter
above the rail's mean). Touching squares form a spot, which is widened by 24 um. On run 10 it
found three:

.. list-table::
   :header-rows: 1

   * - hot spot
     - window (um)
     - VDD / VSS (mV)
     - worst pin
     - cause
   * - pin edge of u_spec[3]
     - x 960 to 1,752, y 780 to 876
     - 4.11 / 3.93
     - (1433.0, 850.2)
     - the top rows of the engine's channel under the pin edge of u_spec[3] (y = 911.0), where the
       64-bit buses end and 52 clock buffers sit, several in bunches (clkbuf_4_1_0, clkbuf_5_2_0
       and clkbuf_leaf_513 within 17 um, three SRAM leaf buffers within 8 um)
   * - pin edge of u_spec[6]
     - x 2,160 to 2,496, y 792 to 876
     - 3.67 / 3.68
     - (2377.6, 831.3)
     - the same under u_spec[6], with 21 clock buffers, four SRAM leaf buffers among them within 7 um
   * - inner corner
     - x 2,220 to 2,400, y 1,272 to 1,332
     - 4.01 / 4.75
     - (2365.9, 1300.5)
     - the first rows above the notch line, packed with the planner ports' input buffers (143 uW in
       186 um of one row), 653 um from the nearest tap. Each rail's narrow stacks, 60 um apart,
       carry that row's current, and the VSS rails end 33 um past their last stack at the notch

The excess in each spot is local: the rows beside them are 1 to 2 mV lower. A stack from a Metal1
rail to TopMetal1 is about 42 ohm (two cuts of 20 ohm on each of four via layers), so a few tens of
microamps through one stack are a millivolt or more. The remedy is more stacks in those rows, and
fewer clock buffers on one stretch of rail.

Edits
-----

The edits are derived from the hot spot windows and the database, with no coordinates typed in:

- Straps: each gap between two TopMetal1 straps whose middle lies in a window gets an 8 um
  TopMetal1 strap on the net of its western neighbour, from the Metal5 strap of its net below the
  window to the one above. It joins those Metal5 straps with the grid's crossing via and each
  Metal1 rail of its net with a copy of the grid's own narrow stack. 44 straps (27, 12 and 5) and
  586 stacks. At the notch, the two VSS Metal5 straps that ended at x = 2,334 are carried on to the
  new VSS strap at x = 2,341 to 2,349, which ends the VSS rails' dead end.
- Clock buffers: in the two pin edge windows, clock buffers (buffers driving a clock net) with
  centres closer than 12 um form bunches. Each bunch is laid out again at a 12 um pitch about its
  centre, every second buffer two rows into the channel, and legalized with every other cell
  locked. 23 buffers in 5 bunches, 22 of which moved, by up to 45 um (sram_leaf25046).
- Route: the fillers are laid again, the global route is updated incrementally, and the wires of
  every net that came within 0.4 um of the new metal (1,121) or reaches a moved buffer (28) are
  destroyed and routed again. The stage's hold repair on extracted wires then adds 28 hold buffers
  and resizes 8 cells, with 0.1 ns in hand (see below).

The list of edits is `build/eco/reports/edits.txt`. The stage took under a minute.

Before and after
----------------

Sign-off's drop at the power virus, before (run 10) and after (the first whole run of
`make signoff-eco`), in each hot spot's window, from `make eco-reports`:

.. list-table::
   :header-rows: 1

   * - hot spot
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - pin edge of u_spec[3]
     - 4.11 mV
     - 3.21 mV
     - 3.93 mV
     - 3.19 mV
   * - pin edge of u_spec[6]
     - 3.67 mV
     - 3.24 mV
     - 3.68 mV
     - 3.17 mV
   * - inner corner
     - 4.01 mV
     - 3.42 mV
     - 4.75 mV
     - 3.63 mV
   * - whole block
     - 4.11 mV (0.342%)
     - 3.42 mV (0.285%)
     - 4.75 mV (0.396%)
     - 3.63 mV (0.303%)

.. image:: 13_ir_VDD_before.png
   :width: 420
.. image:: 13_ir_VDD_after.png
   :width: 420
.. image:: 13_ir_VSS_before.png
   :width: 420
.. image:: 13_ir_VSS_after.png
   :width: 420

VDD and VSS before and after, on one scale (full red at 5.0 mV). The worst pin of each rail is now
at the inner corner, 1 to 1.5 mV below where it was.

The router's own grid analysis under the BIST run's activity (`make bist-power` dump of the frozen
netlist, typical corner, fed at the locked taps) is an estimate:

.. list-table::
   :header-rows: 1

   * - hot spot
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - pin edge of u_spec[3]
     - 8.89 mV
     - 7.38 mV
     - 7.54 mV
     - 6.74 mV
   * - pin edge of u_spec[6]
     - 6.83 mV
     - 5.78 mV
     - 6.43 mV
     - 6.05 mV
   * - inner corner
     - 5.69 mV
     - 5.28 mV
     - 5.12 mV
     - 4.83 mV
   * - whole block
     - 8.89 mV (0.74%)
     - 7.59 mV (0.63%)
     - 8.33 mV (0.69%)
     - 8.28 mV (0.69%)

Under the BIST run the worst VSS pin lies outside the virus's hot spots, at (920.0, 869.0) in the
gap between u_spec[2] and u_spec[3], and the ECO leaves it as it was.

Timing and frozen figures
-------------------------

The first whole sign-off of the ECO read 0.010 ns of hold at the fast corner, from
u_engine.u_xbar.spec_din[8] into A_DIN[8] of u_spec[2]. The reroute had shortened the long net of
rebuffer10454, which feeds four SRAMs (330 against 350 fF), and the data arrived 20 ps earlier:

::

    0.0388    0.0003    1.2968 ^ u_engine.u_spec[2].u_sram.u_macro/A_DIN[8] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                                0.0104   slack (MET)

The layout's own figure for the same database was +0.053 ns, so its hold repair, at 0.05 ns,
did nothing. The ECO now repairs hold with 0.1 ns in hand, and sign-off's timing of the final
database (`--only slack,electrical,frozen,routing`) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - ECO, first whole run
     - ECO, final
   * - setup slack, slow corner, `func` and `mbist`
     - +0.641 ns
     - +0.604 ns
     - +0.604 ns
   * - setup slack, slow corner, `shift`
     - +3.333 ns
     - +3.333 ns
     - +3.333 ns
   * - hold slack, slow / fast, every mode
     - +0.242 / +0.039 ns
     - +0.187 / +0.010 ns
     - +0.203 / +0.071 ns
   * - clk_core skew and mean insertion, slow corner
     - 0.234, 2.077 ns
     - 0.252, 2.091 ns
     - not run
   * - power at the virus
     - 43.6 mW
     - 43.7 mW
     - not run

The clock report's targets are met on the first ECO database, and the gate-level scan, reset and
BIST runs pass on its netlist, each failing as expected on its broken copy.

The frozen check of the final database against run 10's DEF gives cells_added 28 (hold buffers),
cells_removed 0, cells_resized 8, cells_moved 22 (the spread clock buffers) and nets_rerouted
1,478. Ports, pins, pin order, outline, logic, placement and the clock tree are kept, except for
the clock buffers that the ECO spreads.

What failed or was not checked
------------------------------

The first whole run, on the ECO database before the wider hold margin, ended in SIGNOFF FAIL with
27 checks passed:

::

    FAIL  frozen       8 of 9 items passed, 522 s
            fail netlist: 4 changes: hold28332 (added), hold28333 (added), ...
    FAIL  goals        6 of 8 items passed, 0 s
            fail die_area_um2: 7.6356e+06 (at most 7.5282e+06)
            fail hold_slack_ns: 0.010437 (at least 0.02)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gingham_trk_eco: run once with --record, and commit it

- frozen: the table kept the netlist, which the hold repair may change. It now keeps the logic
  only, and the frozen check passes on the final database.
- hold_slack_ns: mended by the wider hold margin, as above.
- die_area_um2: the locked limits' goal for the frozen outline, which run 10's taller outline
  cannot meet. The frozen database will.
- record: the trial's figures belong to run 10's database and were not recorded. The ECO's real
  run should be made with `make signoff-eco SIGNOFF_ARGS=--record`.
- A second whole run on the final database was started after these changes and had not finished
  when this record was written. The IR maps and the tables above come from the first run; the
  final database differs from it by the 28 hold buffers and 8 resized cells.

- The sign-off's IR check takes the locked limits' taps (y = 530.15 and 1,696.46 um), while run 10
  was signed off with taps at y = 537.71 and 1,720.66 um. The sign-off's before and after therefore
  differ in the two upper taps by 24 um as well as in the ECO. The BIST estimate uses the locked
  taps on both sides.
- Sign-off reports only the worse rail's drop as a figure (ir_drop_mv), so the goal holds that one.
  Each rail's own drop is an item of the ir check and a line of `make eco-reports`.
- The ECO lays 986 fewer fillers than run 10 had, since the filler placement fills each row again
  with the largest fillers that fit. The frozen check does not count fillers.
- The search for wires in the way of the new metal takes a via's whole outline on both of its
  layers and a margin of 0.4 um, so it reroutes more nets than need it.
- The legalizer moved some spread buffers further than their targets, and one two rows towards
  the SRAM edge instead of into the channel.
