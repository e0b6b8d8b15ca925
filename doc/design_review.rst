gingham-trk design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below was shown with a failing case, and the plan was fixed before the RTL was written. A second reading of the plan against the requirements added the findings R17 to R22. The plan's section on release 2.0 was reviewed the same way, by a reviewer with only the requirements and the plan, which gave R62 to R68, its section on release 3.0, the 120 MHz grade, gave R69 to R77, its section on release 3.1, the ID's metal-only ECO on release 3.0's database, gave R78 to R82, covered at commit 8dc7aa8, where release 3.1 is built, and its section on release 3.2, the pixel port's close on a core reset, gave R83 to R89. That reviewer also worked the four cases that the 120 MHz grade puts at risk: the area and cell bounds against the plan's own estimate (R71), the virus's clock period (R76), the pixel FIFO's crossing bounds (R69) and the fixed counts that move with an added stage (R72, R73, R77). Faults that the testbench found in the RTL later are listed after them. The last column names the testbench run (`+test=NAME`), the unit bench or the layout run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The strip's row passes touch only rows 8 to 23, so the first column pass pairs data rows with rows that still hold the previous strip's result, or random contents after reset.
     - serious
     - The first forward column pass reads rows 0 to 7 and 24 to 31 as zero.
     - `workload` (four different strips back to back), `track` (first strip after reset); gate simulation from random starts
   * - R2
     - A band clamped to lines 0 to 31 moves strip 0's zero shift by 8 lines, so two lines of upward motion fall outside the computed rows. Strip 7 mirrors this.
     - serious
     - The band is never shifted. Lines outside the frame read as zero.
     - `track` (frames shifted by +3 and -3 lines, strips 0 and 7 against the model)
   * - R3
     - A butterfly with W = exp(-j pi/4) grows one component by 1 + sqrt(2): a = 14,000 and b = 14,000 + j14,000 give 33,799.
     - serious
     - Per-pass shifts of 0, 1 or 2 bits at 13,573 and 27,146, a saturating butterfly as backstop, and the product's own shift.
     - model tests (the vector), butterfly unit bench (the vector), `bfp` (full-scale images against the model)
   * - R4
     - Without mean removal the window's self-correlation wins: a true shift of (-3, -5) was reported as (0, -3).
     - serious
     - Strip and band means are subtracted in the first row pass. The band has no vertical taper, as the model study shows.
     - shift-recovery study in the specification, `restart` (shifts of 8 lines and 32 pixels), `history` (shifts beyond the range, rejected)
   * - R5
     - `mbist_en` rising in a column pass loses pixels and leaves March patterns in the reference and band buffers. The datasheet forbids access around `A_BIST_EN` changes, and neither Liberty nor the SRAM model checks it.
     - serious
     - `mbist_en` is synchronized, BIST starts with the sequencer idle and functional `A_MEN` low around the change, the data ports are blocked, and reference, band and history are invalid on exit.
     - `mbist` (entry and exit in mid-pass), assertion in each SRAM wrapper
   * - R6
     - An asynchronous clear of the register domain in mid-cycle can make core flops that read its configuration go metastable, and a core reset alone changes planner port signals in mid-cycle.
     - serious
     - Core and register resets assert and release through synchronizers on their own clocks. The core copies its configuration at each strip start.
     - `resets` (core and register resets alone at three phases in mid-traffic, with an access in the first cycle after each), `restart` and `capture` (pixel resets at several phases)
   * - R7
     - A band read before its strip mixes new and old reference lines, and a history that spans two references gives false torsion.
     - serious
     - Capture starts at the next start of frame, `plan_in` passes with the last correction during it, and the history is cleared and the correction rebased afterwards.
     - `capture` (a capture during tracking with motion between the references)
   * - R8
     - Four macros with 40 um halos need 3,458 um in a 3,450 um box, and about 1,100 nets would cross the north SRAM row through about 1,130 tracks.
     - serious
     - The window and the reference side of the crossbar sit in the reference group's channel, gaps are at least 80 um, and the box is about 3,550 x 2,150 um.
     - crossing count in the floorplan section, global-route congestion map of the first placement
   * - R9
     - Useful skew to the SRAMs spends the skew target and saves no hold cells.
     - minor
     - SRAM clocks are balanced with the registers, and hold delay cells go once per net.
     - clock skew and hold-cell count of the first tree
   * - R10
     - A pass reads two spectrum SRAMs and writes two, so the virus cannot keep all twelve busy. The estimate falls from 190 to about 110 mW.
     - minor
     - Restated budget. BIST tests one buffer pair at a time, which still makes the BIST run the highest load (70.7 mW against 36.6 mW for the virus by the project's estimate, run 10), with an estimated drop of 0.76% against the 1.6% limit.
     - power of `power_virus` (sign-off) and of the BIST run (`make bist-power`)
   * - R11
     - The lower band's east end is 1,345 um from its nearest tap, so the inner corner may not be the worst spot.
     - minor
     - ECO sites are taken from the IR map. In run 10 the worst drops are at the inner corner (VSS) and in the engine's channel under the north spectrum row (VDD). The east end of the lower band is not a hot spot.
     - IR maps of each rail (`make ir-maps`, runs 09 and 10), and after the ECO
   * - R12
     - The `axil_clk` phase offset was not budgeted. A divider's clock-to-Q alone is 0.1 to 0.5 ns.
     - minor
     - A 0.3 ns window at the pins, modelled as source latency.
     - hold between the two clocks at both corners
   * - R13
     - A one-cycle core event between `axil_clk` edges is missed, and a register strobe is seen on two core edges.
     - minor
     - Events and commands are held as levels with return-to-zero handshakes.
     - `events` (counts against strips processed, a command acted on once)
   * - R14
     - After a pixel reset at line 9 the core would fill the strip from the restarted frame.
     - minor
     - A restart mark passes the FIFO and the core drops the strip.
     - `restart` (pixel reset after nine lines, start of frame in mid-strip)
   * - R15
     - One shift of 5 pixels with seven empty entries at zero gives 0.625 pixels of translation and false torsion.
     - minor
     - The fit uses only valid entries, and torsion needs two or more.
     - `history` (first strips after enable, a rejected strip)
   * - R16
     - A strip has 37 passes, not 25. The strip period is about 34,700 cycles.
     - minor
     - Table corrected.
     - `workload` (measured strip cycles)
   * - R17
     - Band lines outside the frame read as zero before the mean is subtracted, so they become a false dark edge. On an identical reference with line groups at 105, 95 and 100, strip 0 correlates higher at -8 lines than at zero.
     - serious
     - The band mean is taken over the lines inside the frame, and lines outside the frame are zero after the subtraction.
     - model tests (the case worked through), `track` (strips 0 and 7 on such a reference)
   * - R18
     - A start of frame between strips, after the next band has been prepared, makes the core correlate strip 0 with band 4.
     - serious
     - A start of frame at the FIFO head while the prepared band is not band 0 discards the band, keeps the beat in the FIFO and transforms band 0.
     - `restart` (start of frame and pixel reset between strips)
   * - R19
     - After a blink the history is empty and the fit has no defined result. Two valid entries from the same strip position make the torsion denominator zero.
     - serious
     - With no valid entry the correction is held. Torsion is held until valid entries cover two strip positions.
     - `history` (a blink, two entries at one position), model tests
   * - R20
     - A capture interrupted after 70 lines leaves a reference made of two frames, which shows as false torsion in every later frame.
     - serious
     - The reference is invalid from the start of a capture and valid only after all 128 lines. An interrupted capture restarts at the next start of frame.
     - `capture` (pixel reset and early start of frame during a capture)
   * - R21
     - A capture command written during a core reset is lost if it is a pulse, and a toggle reset in one domain alone creates a false command.
     - serious
     - The command is a level in `trk_regs` until the core acknowledges it, with a return-to-zero handshake. A command written during a core reset stays pending.
     - `resets` (command during a core reset, each reset alone after a capture)
   * - R22
     - With asynchronous clears, reset assertion reaches flops that drive `trk_regs` and `plan_out_valid` through paths that timing analysis does not check.
     - serious
     - Every register of the core and register domains takes its reset through its D input, so setup and hold checks cover reset assertion.
     - `resets` (outputs sampled before each edge), sign-off setup and hold in every mode
   * - R23
     - A strip's event reached the registers about 180 cycles before its correction, so software that read `CORR_XY` on the interrupt got the previous strip's value.
     - minor
     - A strip is reported once its history entry and correction are in force.
     - `track`, `history` (corrections read on each event)
   * - R24
     - `plan_out_valid`, `axil_rvalid` and `axil_bvalid` stayed high for one cycle after their domain had entered reset.
     - minor
     - Those outputs are gated by the synchronized reset, as the ready signals are.
     - `resets` (port monitors in every cycle)
   * - R25
     - A strip start that switched tracking off aborted the previous strip's fit, so its correction was lost.
     - minor
     - A strip start waits until the previous strip's fit has finished.
     - `track`, `resets`
   * - R26
     - When tracking was switched on, one offset left with the old correction before it was zeroed.
     - minor
     - The correction is not applied in the cycle in which it is zeroed.
     - `track` (every `plan_out` transfer against the model)
   * - R27
     - At BIST entry `plan_out_valid` fell with an offset still offered, which withdraws a transfer.
     - minor
     - An offered offset stays valid until taken, and nothing new moves up during BIST.
     - `mbist`
   * - R28
     - When `mbist_en` fell for 2 to 8 cycles and rose again while the block was leaving BIST, the block passed through functional operation for a cycle, and the data ports opened up to 13 cycles after `mbist_en` rose.
     - minor
     - A request that is back when the exit ends re-enters BIST with the ports still held.
     - `mbist_pulse`, `mbist_exit` (status and history after a drop of two cycles)
   * - R29
     - A short BIST that began after a strip's result, while its fit was still running, cleared the history on exit and aborted the fit. The strip was still reported, with its correction lost.
     - minor
     - BIST starts only when no fit is running and no strip report is waiting, so the strip is reported with its correction first.
     - `mbist_exit` (BIST pulses before, during and after a strip's fit, with tracking switched off)
   * - R30
     - The power virus queued all its lines at once, so the next strip's first beat waited at the FIFO head and held each band behind the previous strip's fit and report, 100 to 190 cycles a strip. Its power was planned at 110 mW for two units, and the sign-off costs the SRAM accesses at a quarter of their counted energy (43.6 mW in run 10).
     - minor
     - The bench sends each strip's lines once the strip before is reported. The virus is restated at about 59 mW from the counted accesses, with the worst drop scaled to 0.54%.
     - `make virus-duty` (duty of every SRAM, the butterfly unit and the magnitude units against the schedule, run 12), `power_virus`
   * - R31
     - Every register without a reset had a tie cell of its own at placement (6,629), and repair then merged ties over any distance, leaving 2,603 after the tree with no bound on their fanout or reach.
     - minor
     - After global placement the loads of each 30 um square share one tie for every eight of them, and the ties are kept from later repairs: 1,715 ties in run 15. The floorplan check holds every tie to eight loads within 80 um.
     - `make check-floorplan` (with its bad case of ten loads, 300 um away), run 15
   * - R32
     - The plan put peak search and the fit at the inner corner and the window in the reference channel, while the placer put all three elsewhere, and the north row carried 702 nets against 150 planned.
     - minor
     - Kept as placed and the plan restated from the data flow: the fit has about 710 nets to units in the central channel and 98 to the planner ports, peak search feeds on the engine, and the window lies between the reference group and the engine.
     - `scripts/unit_map.py` on run 15 (picture coloured by unit, nets by unit, port distances), crossing count
   * - R33
     - The layout tool takes the notch for an obstruction on every layer. Its router marks the 100 planner pins on the notch edges, and its abstract fills the notch with obstructions, so the chip could neither place the planner there nor reach the pins.
     - serious
     - The hand-off abstract is cut back to the L, with an OVERLAP polygon for the outline. The router's own markers stay, because the pins must lie on the notch edges.
     - `make notch-access` (100 planner nets routed from the notch to the abstract, failing on the abstract as written), `make views-check`
   * - R34
     - The first sign-off in the frozen outline missed hold into an SRAM by 0.056 ns at the fast corner and by 0.001 ns at the typical one, where the flow's own extraction gave +0.073 ns. Setup met by 0.012 ns against the flow's 0.84 ns, because the sign-off's slow corner takes 1.12 times the extracted capacitance.
     - serious
     - The repair on extracted wires aims at 1.0 ns of setup and 0.15 ns of hold.
     - runs 14 and 15, sign-off slack in every mode and corner
   * - R35
     - In the core cycle after a BIST exit ends, `STATUS` read `0x0000_0100`: `MBIST_ACTIVE` was already clear while the history's valid bits were still set, although the history is invalid on exit.
     - minor
     - Release 1.1 clears the history on the exit's last edge, with `MBIST_ACTIVE` (R40 for the crossing check), as a functional ECO on the release 1.0 database (R41).
     - `mbist_status` (`STATUS` read back to back over four exits, one core cycle apart): failing on release 1.0, passing at RTL in CI (`make bench-status`) and on the release 1.1 netlist (`make gate-bench-extra`, run 17)
   * - R36
     - The bench's planner monitor failed a legal handshake: an offset offered before BIST entry and still waiting 5.5 cycles after `mbist_en` rose.
     - minor
     - The monitor judges the planner ports exactly as the interface states: `plan_in_ready` low and no new offer from five cycles after the rise, a waiting offer kept until taken.
     - `mbist` (an offer waiting into BIST and taken there), `make bench-faults` (three broken handshakes, each failing with its message)
   * - R37
     - The `mbist_exit` pulses were aimed at the cycle counts of one butterfly unit, so the run failed with two. With three units the engine gives no result at all, because `trk_fft` takes `PHASES = 2 / N_BFLY`.
     - minor
     - The pulses lead the correction's first `plan_out`, whose latency the run measures on its first strip. Three units are open: the RTL supports one and two.
     - `mbist_exit`, `make bench-units` (release 2.0's RTL has two units; all runs pass with one and fail with three, run 22)
   * - R38
     - Mutants survive the bench. In release 2.0's draw (two units, run 22) the survivors are 14, 15, 17, 20, 96 and 106, and the sign-off counts 26 of 30 caught and 18 of 20 in control. Release 3.0's draw (run 26) leaves the same six, 106 as 108, and 90, which keeps the refinement's offset of the last refined strip in a rejected one; it counts 26 of 30 and 17 of 20. 15 and 96 change no port in any run. 17 changes the order of accesses in one run only. 20 shows only with `test_mode` high. 14 and 106 move only cycle counts that the interface leaves free.
     - minor
     - 15 holds the window's clock gate open: a checker bound into `trk_window` fails a run whose gated clock rises while the window is idle, which the plan forbids. 96 enables B1's bank-0 SRAM as well whenever the product pass reads bank 1, at the same address, so no port differs; a checker bound into `trk_xbar` holds every SRAM enable to a request of the crossbar. 17 leaves the pass sequencer and the window out of the engine's idle, so in the `resets` run a capture's beats reach the reference SRAMs while a band's passes still read them; a checker bound into `trk_engine` allows pixel beats and job starts only while the sequencer is idle. 20 inverts the pixel reset at the kept bypass cell's input, and the reset synchronizer's unit bench drives the bypass. The checkers reach inside the design, which the sign-off's bench may not, and its mutant runs use the flat netlist, so the sign-off still counts these as survivors. 14 (about 80 more cycles a strip in the fit) and 106 (the BIST leave state two cycles shorter) are written cases in `tests/mutants/README.rst`. The patches keep the numbers of the draw in which each first survived (`16.patch` is 15 here).
     - `make bench-checkers` (the twelve runs with the three checkers) and `make mutant-benches` (16, 96 and 17 caught), `make mutant-unit-20` and `make mutant-unit-90` (a rejected case after a refined one in the peak search's bench), in CI; `make mutant-proofs` (no answer on 16 and 96; `make mutant-proof-96` on the 1.1 RTL of run 18 gave no answer within the checker's 1,500 s budget either, so 96 is neither proved equal nor shown different)
   * - R39
     - `pix_tready` stayed high up to 6.3 `clk_core` cycles after `mbist_en` rose, and a beat was accepted 5.5 cycles after the rise, although the interface closes the data ports within five.
     - minor
     - The pixel port's rule is stated in `pix_clk` edges, from the two synchronizers' depth: the hold rises at most three `clk_core` cycles after `mbist_en`, the third `pix_clk` edge catches it at the latest, so a beat may be taken at the first four edges and never from the fifth. The RTL meets that and is unchanged.
     - Every run judges the pixel port at that bound; `mbist_pulse` reaches it exactly, and `make bench-faults` fails with the bound one edge tighter. `make gate-bench-extra` runs `mbist_pulse` on the release 1.1 netlist (run 17)
   * - R40
     - The resynthesis of the R35 change (run 16) merged the register port's reset bypass into its counters' logic, so the crossing check saw `axil_rst_n` reach `u_regs.reject_count_q[10]` as a synchronizer's first stage.
     - serious
     - The bypass in `trk_reset_sync` becomes the kit's `sg13g2_mux2_1`, kept through synthesis like the clock gates, so a reset port reaches the logic only through it. It entered release 1.2, the next release synthesized anew (`eco/rtl_1_2.patch`), since release 1.1 is an ECO whose netlist keeps release 1.0's bypass (R47).
     - A scratch layout of the RTL with the kept cell passes the crossing check (run 17); release 1.1's ECO netlist passes the crossing check with release 1.0's bypass (run 18); release 1.2's netlist passes it with the kept cell (run 21)
   * - R41
     - A fix to a released block must not become a new implementation: placement, clock tree and routing of release 1.0 stay, and only the logic that the fix needs changes.
     - serious
     - `eco/release_1_1.tcl` patches the release 1.0 IR ECO database: three cells make `u_ctrl.history_clear_q`'s D equal to the new RTL, placed beside the register, with the touched nets routed again and hold and setup repaired with every other cell locked. `rtl/` holds the 1.1 RTL, and the 1.0 RTL is `rtl/` less `eco/rtl_1_1.patch`, checked against `eco/rtl_1_0.sha256`.
     - `signoff/gingham_trk_1_1.toml`: `equiv` against the resynthesized RTL, `rtl`, `frozen` (ports, pins, pin order, outline, placement, clock tree), the goals, all passing in run 18 (`equiv` was open in run 17, R47)
   * - R42
     - The next fix to the released block could not be metal-only, since the layout had no free gates or flip-flops.
     - minor
     - Sixteen clusters of eleven spare cells (ten gates and a scan flip-flop, inputs and clock tied low) over the engine channel, the window's band, the reference channel, the notch side, the register port and the pixel edge.
     - `frozen` (the spare flops' clock pins under `except`), `make scan-sim` (spare flops off the chains with every input tied, failing on an untied one) (run 17)
   * - R43
     - `make signoff` from a clean checkout ran the clock report's pytest, which only CI installs, and failed twice with "No module named pytest".
     - minor
     - The sign-off and view targets name and import every Python package that their scripts use before any long step (`make python-needs`), and the scripts' own tests run only in CI.
     - `make python-needs` in CI, and its tests on scripts that import a missing package
   * - R44
     - The timing models of release 1.0 read 0.08 ns more setup slack and 0.04 ns more hold slack than the sign-off, because they were written on the layout tool's own extraction.
     - serious
     - The SPEF views are the sign-off's own parasitics, and each mode and corner is timed on them with the sign-off's libraries and constraints. `make views` fails unless each worst setup and hold slack equals the sign-off's within 10 ps and the models read at most 10 ps better (0.4 ps at most, run 18).
     - `make views` and `make views-check` (`scripts/view_slack.py`), failing on the layout tool's own extraction (run 17)
   * - R45
     - Release 1.0 had timing models of `func` only, so the chip could not time `shift` or `mbist` from a view.
     - minor
     - Nine models, one for each mode and corner, each written in a session that loads its corner alone.
     - `make views-check` (every model's pins against the LEF) (run 17)
   * - R46
     - The TopMetal1 supply straps and their pins reached 0.22 um past the south edge and up to 0.63 um past the north edge. The top row's rail and its stacks lay on the north edge, and fill at the row ends put wells and implants 0.24 um past the outline.
     - serious
     - The release 1.1 ECO cuts the straps and pins back to the outline, takes out the fill-only top row's rail and stacks and the fill that touches the outline, and steps the fifteen logic cells on the notch's west edge one site or more off it.
     - `make views-check` (every shape of the GDS against the L, failing on a broken layout and on release 1.0), passing on release 1.1 (run 17)
   * - R47
     - The sign-off's `equiv` left 79 of 5,160 registers undecided between release 1.1's ECO netlist and the 1.1 RTL synthesized again (`u_bfly.p_ii[5..31]`, `u_peak.magnitude[108..]`), with every other check passing (run 17). The reference synthesis of an RTL with the kept bypass cell built the 13 operators behind the reset differently from release 1.0, while the ECO netlist keeps release 1.0's bypass and operators.
     - serious
     - The RTL of a functional ECO carries only what its netlist changes: release 1.1 keeps release 1.0's bypass, and the kept cell waits for the next release (R40). The reference is a plain synthesis of `rtl/`.
     - `equiv`, 6 of 6 items (run 18), with the `tool:` row gone from `signoff/pending`; `rtl` and `crossings` on the same netlist
   * - R48
     - A scratch layout could rebuild release 1.0's frozen database from other RTL without a word. With the Makefile of 96c7372, which synthesized `rtl/` into `build/layout`, an edited `rtl/` and a plain `make place` rebuilt stages 1 to 6 of `build/layout` from it: the same stages that were found rebuilt from the 1.1 RTL during run 17's work, while a scratch layout ran elsewhere. With the Makefile of 86d9d17, synthesis could still be pointed at `rtl/` from make's command line, and `BUILD=FOLDER` sent `make eco`, `eco-1.1` and `synth-1.1` to the release folders from the other layout. `BUILD` alone never wrote `build/layout`.
     - serious
     - Release targets refuse another `BUILD` or start, `BUILD` from the environment is refused, and the frozen database's synthesis and every later stage refuse RTL whose hashes are not those of `eco/rtl_1_0.sha256`.
     - `tests/build_isolation.sh` in CI, which fails with 10 faults on the Makefiles of 96c7372 and 86d9d17 and passes on this one (run 18); `tests/test_release_rtl.py`
   * - R49
     - The hand-off SDC of each mode was written with all three corners loaded and named one reference register for the port budgets at every corner. Timed flat, `func` and `mbist` read 3.7 ps more setup slack than the sign-off at the fast corner and 3.6 ps at the typical corner.
     - minor
     - One SDC for each mode and corner, written by the sign-off's timer with that corner alone loaded, so that each budget counts from the sign-off's own register. Each is timed flat again with its port drivers and may read at most 0.1 ps better than the sign-off.
     - `make views-check` (`scripts/sdc_slack.py`), failing on the three-corner SDCs and passing on the nine (run 18)
   * - R50
     - Both ECOs' incremental global routes warned that the routes in memory overflow their gcell edges by 7,665 tracks (release 1.1) and 7,441 (the IR ECO), while detailed routing and the sign-off's routing check were clean, and no record said what the figure counted or whether a rerouted net followed a guide through an overflowed edge.
     - minor
     - The figure is the repair's count of every stored global route after the detailed route, most of it carried in by the IR ECO, and that repair writes its report under the ECO route's name. 32 of release 1.1's 94 rerouted nets (973 of the IR ECO's 1,132) follow guides through marked edges, and their detailed routes end clean. The ECO scripts are unchanged in release 1.1; the next release gives the ECO's own route a report and a guide file of its own.
     - `scripts/guide_overflow.py` and its tests, both ECOs rerun byte for byte the release's with the extra reports, the sign-off's `routing` check (run 18)
   * - R51
     - The closing note of release 1.1 and the integration notes said that the models' sessions read no better slack than the sign-off anywhere, while run 17's table had them 0.2 ps better in hold at the fast corner (+0.0564 against +0.0562 ns) and 0.4 ps at the typical corner.
     - minor
     - The documents state the bound that the check holds, 10 ps, and the largest optimism seen, 0.4 ps of hold at the typical corner (run 18). The shipped SDCs are held to 0.1 ps (R49).
     - `scripts/view_slack.py` in `make views` and `make views-check` (run 18)
   * - R52
     - `make mutant-proof-96` had not been run again after the mutant's patch was corrected, so the design review's verdict on mutant 96 rested on the old patch.
     - minor
     - Run again on the corrected patch and the release 1.1 RTL: no answer (the checker's budget ran out at 1,042 s with no relation found and no trace to a port). An undecided proof counts as a failure, so mutant 96 stays a survivor of the sign-off, caught only by the checker bound into `trk_xbar` (R38).
     - `make mutant-proof-96` (run 18), `make mutant-benches` in CI
   * - R53
     - The repair after the detailed route aimed at 1.0 ns of setup and 0.15 ns of hold on the layout tool's own extraction, margins chosen to cover a gap that was never taken apart, and release 1.1 kept +0.607 ns of setup at the sign-off. Timed as the flow timed it, release 1.1's database read 241 ps more setup slack at the slow corner and 94 ps more hold slack at the fast corner than the sign-off.
     - minor
     - The gap's causes were measured (run 19): the platform's via resistances, a tenth of the LEF's (43 ps of each), no scaling of capacitance by corner (164 ps of setup, about 50 of hold), the extraction itself (34 ps of setup), and output delays that count from a register's clock pin (68 to 185 ps at the ports in typical, fast and `shift`). Release 1.2's flow gives the vias the LEF's values, and the routed repair's margins are the sign-off's targets plus the larger gap measured on the layouts of that flow (93 and 42 ps on the first, 128 and 30 ps on the last, run 20) with some in hand, 0.30 and 0.09 ns (plan, Repair margins). `make routed-timing` times every mode and corner as the sign-off does, within 50 ps of setup and 20 ps of hold.
     - `make routed-timing` on release 1.1 (run 19) and release 1.2 (run 21), `tests/test_timing_gap.py` in CI, the sign-off's `slack` check and goals (run 21)
   * - R54
     - The SRAM leaves were padded until each SRAM's clock arrived with its read registers, which took the tree builder's lead of up to 0.2 ns away from the SRAM inputs, whose hold time reaches 1.05 ns at the slow corner. In release 1.1, 437 of the 1,709 hold cells drove an SRAM input directly (run 19).
     - minor
     - Release 1.2 keeps the builder's lead. The read path gains it and the SRAM inputs' setup, with about 5 ns to spare, gives it. The lead is not counted as skew at the registers.
     - `make clock-report` (SRAM pins' arrival against the registers), `scripts/buffer_trees.py` on release 1.2's DEF, the sign-off's `slack` and `clocks` checks (run 21)
   * - R55
     - Release 1.0's grid dropped most at the north spectrum row's pin edges and at the L's inner corner, and only the IR ECO on the frozen database cleared them (runs 13 and 16). A new layout from the same scripts would bring the hot spots back.
     - minor
     - Release 1.2's grid script adds the IR ECO's straps and stacks in the same windows, found from the macros and the outline, and its clock tree stage spreads the bunched clock buffers at the pin edges.
     - the sign-off's `grid` and `ir` checks and the drop maps of release 1.2 (run 21)
   * - R56
     - Trimming the rows one site inside the outline's edges, to keep every cell's wells inside the L, moved the core's extent that the chip has integrated, and the frozen outline check failed (core 0.48 to 3,549.60 um across and up to 2,116.80 um, run 20).
     - minor
     - The rows stay as in release 1.1, and placement blockages keep the outermost sites and the north edge's top row empty through every placement. The grid leaves out that row's outer rail.
     - the sign-off's `frozen` check (run 21), `make views-check` (every shape inside the outline)
   * - R57
     - The layout tool's antenna check passed two nets into SRAM address pins that the sign-off's check failed, at ratios of 222 and 305 against 200 (run 20).
     - minor
     - The routed stage runs the open timer's antenna check on the written DEF, and each net that it names gets a diode beside the listed pins and is routed again, at most twice. A layout of run 20 had two such pins, and the second round found none.
     - the sign-off's `antenna` check (run 21)
   * - R58
     - A repair buffer drove 311.5 fF at the sign-off's slow corner, against the limit of 300 fF, while the layout tool read it under the limit on unscaled capacitance (run 20).
     - minor
     - Every repair of the limits keeps 11% of each capacitance limit in hand, for the sign-off's 1.12 times capacitance at the slow corner.
     - the sign-off's `electrical` check (run 21)
   * - R59
     - Release 1.2's routed timing read `func` and `mbist` setup at the slow corner 119 ps below the sign-off's, on a butterfly path of 35 small nets, while every other mode and corner agreed within 7 ps (run 20). The layout tool's present extraction gives nets of 2 to 5 fF about 6% more capacitance than the sign-off's extraction of the same DEF, and 2.9% more at the median.
     - minor
     - The flow's stages and the routed timing extract with the layout tool's extraction of an earlier commit, which reads 0.4% above the sign-off's at the median. The routed timing then read 44 ps below the sign-off's slow setup and within 6 ps of its hold (run 20). The remaining gap is on the pessimistic side and lies in small nets, which still read 3% above.
     - `make routed-timing` within 50 ps of setup and 20 ps of hold at every mode and corner (run 21)
   * - R60
     - Release 1.2's first flow repaired `func` alone at the slow and fast corners, while the sign-off times `shift` and `mbist` too. No stage repaired the scan shift paths, which `func`'s constraints turn off by case analysis, for hold; they met it at sign-off without repair.
     - minor
     - Every repair times six scenes, the three modes at the slow and fast corners, each with its mode's own constraints and libraries. It cost 6,859 um2 and 895 cells (run 20).
     - the sign-off's `slack` check at every mode and corner, `make routed-timing` (run 21)
   * - R61
     - On release 1.2's first whole layout `make notch-access` failed: the stand-in top could not route to `plan_in_data[9]` within the antenna rule, since the block's own Metal3 from that pin to its first cell, 166 um away, already gave a ratio of 198 against 200 (run 21). The chip's route to any input pin could meet the same.
     - serious
     - Every input port gets an `sg13g2_antennanp` beside its first cell, kept through the repairs and checked at the global and detailed route, so the abstract gives each input pin 2.02 um2 of diffusion. A diode's pin once took a ring of wire that the router's clean-up did not open and the views' timing refused; such a diode is mirrored in place and its net routed again.
     - `make notch-access` (100 of 100 planner nets, and the route on the abstract as written still fails) and `make views` on release 1.2 (run 21); the stage check fails on the layout without diodes (0 of 167 ports)
   * - R62
     - Two units in the frozen L fill 54.4% of it at the planned 840,000 um2 of cells and 54.9% at the cell area target, above the 53% that sized the outline at RTL freeze for one unit. The floorplan check held 53% and failed the first two-unit placement at 53.9% (run 22).
     - serious
     - The plan states that the outline is the chip's fixed place and the 53% its sizing for one unit. Release 2.0's floorplan check holds the placement to 54.9%, the macros and the cell area target over the L. The outline and every locked limit stand.
     - `make check-floorplan` in CI, whose test fails a placement above the ceiling
   * - R63
     - Setting `N_BFLY` to 2 in `rtl/` without a patch of its own either leaves release 1.1's RTL copy with two units, so its hashes fail and `make signoff` stops at release 1.1, or, with the patch rewritten, leaves release 1.2's one-unit RTL nowhere.
     - serious
     - `eco/rtl_2_0.patch` holds the change and `eco/rtl_1_2.sha256` release 1.2's RTL. Every older release's copy takes it back first, and release 1.2 is laid out from its copy by its frozen scripts (`flow/release_1_2`) under `make release-1.2`.
     - `make frozen-rtl rtl-1.1` in CI; `make release-1.2`, which rebuilt run 21's databases byte for byte (run 22)
   * - R64
     - The routed repair's setup margin of 0.30 ns covers a gap of 128 ps to the sign-off, but release 1.2's gap was 219 ps. A repair that stops at its margin would leave the sign-off at +0.081 ns, short of the +0.15 ns target. The first two-unit layout read 0.374 ns in the repair and +0.169 ns at sign-off (run 22).
     - serious
     - The routed stage times func and mbist at the slow corner on its extraction scaled as the sign-off scales it. While that reading is below +0.18 ns, the repair runs again with its margin raised by the gap between its own and the scaled reading, at most twice.
     - the sign-off's `slack` check and goals, `make routed-timing` (run 22)
   * - R65
     - The plan doubled the SRAMs' counted access power at two units, but the sign-off counts an access by the product of two pins' duties, and both double, so the counted power quadruples: about 63 mW in place of 55 mW, and about 0.45% of drop.
     - minor
     - The plan gives 63 mW and 0.45%. The power is reported by group and bounded through the drop, whose limit is locked; the first two-unit layout drew 66.2 mW and dropped 0.44% (run 22).
     - the sign-off's `power` and `ir` checks (run 22)
   * - R66
     - At two units a pass reads two spectrum SRAMs and writes two in every cycle, 43.0 mW at full access energy, with both units busy as well, so the virus, not BIST, is the block's highest load.
     - minor
     - The plan says so, and the drop is judged on the virus, which the sign-off runs.
     - the sign-off's `ir` check (run 22)
   * - R67
     - The channel's horizontal tracks were given as about 1,200 a layer, which needs a 0.43 um pitch and no reserve. At 0.48 um less the global route's 15% reserve the channel holds about 900 a layer, and fewer on Metal5.
     - minor
     - The plan gives about 900 and judges the channel by the global route's congestion map.
     - the congestion map of the global route (run 22)
   * - R68
     - The rule for added straps over the channel compared the worst spot with "the rest of the channel", which gives different grids for the same drop map, and named no map as its input.
     - minor
     - The rule compares the worst pin with the channel's median pin in the sign-off's drop map of the first two-unit layout. That layout put both rails' worst drop 0.16 and 0.18 points above the median, below the north row's second macro, and the grid script adds a window there, found from the macros' positions.
     - the drop maps of run 22
   * - R69
     - The read pointer of the pixel FIFO can step on consecutive core edges when the core drains a full FIFO. Bounded at one core period with the launching clock arrivals left out, a bit whose register is clocked 0.3 ns late settles 8.63 ns after its change while its neighbour's next change arrives by 8.48 ns, so a `pix_clk` edge at 8.55 ns takes Gray 010 (3) for 2 and frees a slot that is not free.
     - serious
     - Release 3.0 bounds every Gray pointer bit and flush handshake level at half the mode's core period, 4.17 ns in `func` and `mbist`; the FIFO word keeps one core period. Both come from the constraints' clock period.
     - the sign-off's `timing` and `exceptions` checks of release 3.0, and `make early` in CI, which read the bounds
   * - R70
     - A lead of 0.35 ns over the mean read register leaves the SRAM read path +0.183 ns before the derates on the clock paths that are not shared and about +0.145 ns after them, under the +0.15 ns target and under the routed stage's +0.18 ns, and a register clocked before the mean loses more.
     - serious
     - The lead counts from the earliest read register and is at least 0.42 ns. The tree moves every SRAM short of it, and `make clock-report` fails a lead at the slow corner outside 0.42 to 1.0 ns. No cell stands on DOUT, which the layout run records check.
     - `make clock-report` (its tests fail a short, a long and an unmatched lead), the sign-off's `slack` check
   * - R71
     - The locked `cells` of 62,000 was read as a ceiling on placed cells, which the plan's 64,000 and its bound of 67,000 would break.
     - minor
     - None needed in the design: `cells` is the sign-off's size setting, held against the synthesized cells (at most 1.5 times it), 46,764 in release 2.0. The plan says so, and the placed-cell bound of 67,000 stands.
     - the sign-off's `size` check
   * - R72
     - Split over two stages, the window's product and scaling need one more edge of the window's gated clock after the last sample of a first row pass; with the enable of release 2.0 the last sample of row 31 (band) or row 15 (strip) stays in the product register, and with a wider enable the window clock checker fails.
     - minor
     - The window takes the first pixel word of each group as it arrives, which frees a stage, so samples still reach the butterflies at stage 7 and the gated clock runs in the same cycles as before.
     - `make bench-checkers` (the window clock checker over the twelve runs) and the engine cases of `make unit`, which match the model word for word
   * - R73
     - With the load strobe registered the configuration copy is taken one core cycle later, so a `GAIN_X` or `CTRL` write that lands in the cycle after the strip decision is taken by this strip in release 3.0 and by the next in release 2.0.
     - minor
     - The interface states the copy's cycle and that a write meeting it goes to this strip or the next, so the order is free.
     - `trk_ctrl` unit bench (the copy holds the value of its own cycle, 81 copies checked)
   * - R74
     - The groups of short endpoints in the plan added up to 595 of the 603.
     - minor
     - The register slave's row counts its 9 endpoints (`gain_x_q` and `peak_min_q`, both from `axil_wvalid`).
     - run 24
   * - R75
     - The planner's output budget at 8.333 ns leaves 3.33 ns inside, and a launching register at the clock report's 3.0 ns insertion bound would need 3.5 ns.
     - minor
     - The port budget table gives the 120 MHz rows; the sign-off times every port against its budget, whatever the insertion.
     - the sign-off's `slack` check
   * - R76
     - The sign-off gives the locked bench `+period_ns` from the design file's first clock, so with release 2.0's design file the virus, and so the power check, would run at 9.433 ns.
     - minor
     - Release 3.0 names its own design file at 8.333, 16.666 and 20.0 ns, and every bench target and `make virus-duty` take the period from it.
     - the sign-off's `power` check (its period item) and the bench figures at 8.333 ns
   * - R77
     - A stage in the peak search that leaves its read-back, settle or load count unmoved sums the wrong word and gives a wrong sub-pixel shift that no timing check sees.
     - serious
     - Every count moved with its stage (settle 3 to 5, load 4 to 6, fit sum phase 7 to 9, BIST drain 5 to 6), each with a unit bench at the new depth.
     - the peak search's unit bench (14 neighbourhoods against the model's search), which fails with the load, settle or read-back count one stage short; `track` and `workload` at 8.333 ns
   * - R78
     - The project's own checks on a netlist expect version 1: the gate-level bench's reset run fails unless bits 31:8 read `4754_01`, and the BIST, extra-run and power targets run the top testbench of `tb/`, whose reset-value check reads the version field. On release 3.1's netlist each stops with "ID reads 47540202".
     - serious
     - `eco/tb_3_1.patch` moves the top testbench's three checks of the version field and the gate-level bench's one to version 2 in copies; `design_3_1.json` names the copies, and every bench target on release 3.1's netlist takes its benches from it. The register unit bench reads the version from `+id_version`.
     - `make signoff` on release 3.1 (its gate-level runs); the unpatched gate-level bench on release 3.1's netlist fails with "ID reads 47540202" (run 28); `make unit-regs-3.1`
   * - R79
     - Nothing tied the ECO's start to the signed-off base layers: run 26 kept no database hashes, run 27 recorded 16-digit prefixes of three files, and make had no `release-3.0` target, so a `[frozen]` check against the ECO's own start passed even if that start differed from the signed-off layout.
     - serious
     - `eco/release_3_0.databases.sha256` holds the full hashes of run 27's databases, `make release-3.0` checks them and run 27's prefixes, and the ECO's edit step refuses a start that fails them.
     - `make release-3.0` in the release run; `tests/build_isolation.sh` (the ECO refuses a start with other databases)
   * - R80
     - The read data register loads only on an accepted read and resets through D, so a change at D of "q xor ID select" toggles the held word while `axil_rready` stays low with the address at 0, and leaves `0x0000_0300` in reset with the address at 0.
     - serious
     - Bit 8 is cleared ahead of the load mux, where the netlist keeps the read value's net, and bit 9 is set behind its logic only with the load condition, which is low in reset. The edited netlist is proved against release 3.1's RTL before the route.
     - the equivalence proofs of the edited and routed netlists; `make unit-regs-3.1` (a read held with `axil_rready` low after an ID read, and the address at 0 through a reset), which fails on `tests/cases/regs_id_unloaded.patch` with "rdata in reset: got 00000300"
   * - R81
     - The new path's timing was misread: it starts at `axil_araddr` with 7.5 ns of input delay, so it has about 8.9 ns on `axil_clk`, and its hold is the tight side, since the register port's inputs carry the 0.3 ns window of `axil_clk` and already hold delay cells, release 3.0 keeps +0.052 ns of hold, and no cell may be added or resized.
     - minor
     - The path was timed on release 3.0's sign-off parasitics before the script was written (the specification's table): the select is taken after the decode, where its earliest arrival meets hold by 0.232 ns at the fast corner, and every new path runs through the detour to the spares, which only adds delay.
     - `make id-path-timing` on releases 3.0 and 3.1; release 3.1's sign-off at the fast corner
   * - R82
     - A `[frozen]` table holds no layer unless it names the kept layers; the kit's fanout limit of 8 bars a tapped net with seven or eight loads from taking two more; the interface and integration notes give the ID as `0x4754_0102`; `runs/signoff.csv` has no release 3.1 rows until its first recorded run.
     - minor
     - The table names Via4, Metal5, TopVia1 and TopMetal1, and the route stops at Metal4. The ECO script fails on any touched net with more than 8 loads (the select takes 5, the load condition 5). The interface gives the ID of each release. The release run records release 3.1.
     - release 3.1's sign-off (`frozen`, `electrical`); the run record's `runs/signoff.csv`
   * - R83
     - The clear of the flush synchronizer comes from the core reset's synchronizer, a scan flop in a `clk_core` chain, so a 0 shifted through it would clear two flops of the `pix_clk` chain in `shift` and make that chain unload zeros.
     - serious
     - The clear is taken after the core reset's test bypass, so in test mode it is the `rst_core_n` pin, which the tester holds high in `shift`. The specification says so.
     - the gate-level scan shift through every chain on release 3.2's netlist (`make gate-checks`)
   * - R84
     - The port cannot close at the first rising `pix_clk` edge in the netlist when that edge comes before the clear arrives: the clear reaches the pixel side up to the insertion delay plus the 4.17 ns bound after the core's entry edge, so a second beat can be accepted.
     - serious
     - The interface and the specification give the close as the first edge, or the second where the first comes within 8 ns of the entry edge, with at most two beats dropped.
     - the pixel input's unit bench (first edge, RTL) and the sign-off's timing of the clear pins at 4.17 ns; no gate-level run with delays
   * - R85
     - After a core reset of one cycle the clear's release and the request's fall share a core edge, so the first stage can take the old level once; the pixel side then acknowledges twice, and the plan said nothing of the core's answer.
     - serious
     - The specification describes the double acknowledge: the core, already idle, clears its read side once more while the FIFO is empty, the pixel side keeps its side clear while its request or acknowledge is high, and the two sides end in the same order as after any other reset.
     - the pixel input's unit bench (one-cycle resets at ten phases); the race itself needs delays that a zero-delay bench lacks and is not run
   * - R86
     - The sign-off's timer may not time a clear's arc to Q, so a bound through the clear to the register behind it constrains nothing, and the reason for leaving removal unchecked did not hold for a reset of one cycle.
     - minor
     - The constraints bound the clear pins alone and count the arc to Q in the interface's 8 ns, and the reason for removal names the one-cycle case.
     - the sign-off's `slack` and `exceptions` checks of release 3.2
   * - R87
     - `pix_tready` falls at once when `pix_rst_n` asserts, which contradicts "changes only on `pix_clk` edges".
     - minor
     - The interface and the specification state the exception.
     - the pixel input's unit bench (its check of changes between edges allows only the fall at a pixel reset)
   * - R88
     - A core reset in the middle of a capture frame ends the capture with no event, and tracking stays off until software asks again.
     - minor
     - None in release 3.2, which changes only the pixel port: the interface's table of resets gives a core reset's effect (reference invalid, capture ended), and software requests a new capture.
     - `+test=resets` (a frame after a core reset in a capture brings no capture)
   * - R89
     - Release 3.2's design file takes its benches from release 3.1's bench patch, while the plan put release 3.1's patches outside the build, and `tb/` expects version 1 where `rtl/` reads 2.
     - minor
     - `tb/` is the locked top testbench, so the benches that expect version 2 stay copies made by `eco/tb_3_1.patch`, which release 3.2 keeps; only release 3.1's ECO scripts, RTL patch and configuration leave the build.
     - CI (`make tb-3.1`) and the sign-off's `bench` check of release 3.2
