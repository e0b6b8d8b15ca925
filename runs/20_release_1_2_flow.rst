Run 20: release 1.2's flow, layout by layout
============================================

Release 1.2 is a new layout of release 1.1's RTL with the kept reset bypass, in release 1.1's
outline with its ports, pins and taps. This run is the series of layouts of ``flow/`` that led to
the flow of the release (run 21), each judged by a partial sign-off:

.. code-block:: text

   signoff run signoff/gingham_trk_1_2.toml --only frozen,placement,routing,grid,parasitics,slack,clocks,electrical,power,ir,antenna

and, from the second layout on, by ``make routed-timing`` against that sign-off. The layouts ran
with eight threads in scratch build folders. Figures of the partial sign-off are its own: cell
area without fill, the worst setup and hold slack over every mode and corner, and the virus's
power. The counts of cells are of the routed DEF (``scripts/stage_cells.py``).

Layouts
-------

The first layout of the flow carried release 1.0's scripts with the IR ECO's straps and stacks
designed into the grid, the clock buffers spread at the SRAM pin edges, the 16 spare clusters and
the tie sharing built into the flow, the outline's clearance, and the kept bypass cell. Each later
layout changed what the one before it showed.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - cell area (um2)
     - cells
     - sign-off setup / hold (ns)
     - power (mW)
   * - a
     - ties shared after global placement, spare slack spent on area and power, no buffering against
       switching neighbours
     - 727,600
     -
     -
     -
   * - b
     - wire-length global placement in place of timing-driven
     - 725,900
     -
     - +0.470 / +0.049
     - 43.11
   * - c
     - vias at the technology LEF's resistance at every stage; routed repair at the margins of run 19's
       gaps, with area recovery in its first round
     - 715,162
     -
     -
     -
   * - d
     - the routed repair's setup margin at 0.30 ns from c's own gap (93 ps setup, 42 ps hold); one whole
       trial sign-off, below
     - 726,830
     - 46,871
     -
     -
   * - e
     - ties shared after the placement's repairs, over 50 um squares; setup slack above the margins given
       back to area at the end of placement and after the global route's repair
     - 714,311
     - 46,139
     - +0.243 / +0.060
     - 42.21
   * - f
     - every repair times `func`, `shift` and `mbist` at the slow and fast corners
     - 721,130
     - 47,030
     - +0.318 / +0.061
     - 42.27
   * - g
     - f with the layout tool's extraction of commit e6c046fa in every stage and in the routed timing
     - 721,170
     - 47,034
     - +0.294 / +0.061
     - 42.27

Layouts a to e were laid out before this machine was replaced, and their folders are gone. Their
figures are those that the commit messages of the flow's changes give, and their sign-off figures
only where the partial sign-off's were kept. Layout c's area is after its routed repair, in a scratch
trial (725,894 um2 before that repair); d's is the layout of the committed flow at commit 88b3e2d,
before e's recovery at placement and at the global route. What made d larger than c was not kept.
The partial sign-off passed all 11 checks on layouts e, f and g.

What the layouts showed
-----------------------

- **Frozen outline (R56).** A first try trimmed the rows one site inside the outline's edges. The
  core's extent then moved by one site and one row, and the frozen outline check failed. The rows
  stay as release 1.1's, and placement blockages keep the outer sites empty.
- **Ties.** Shared over 60 um squares before the repairs, loads moved by up to 341 um from their
  ties, and the floorplan check failed. Shared over 50 um squares after the repairs, no load lies more
  than 71 um from its tie.
- **Antennas (R57).** The layout tool's antenna check passed two nets into SRAM address pins that the
  sign-off failed at ratios of 222 and 305. The routed stage now checks the written DEF with the open
  timer's antenna check and adds diodes; on that layout the second round found none.
- **Capacitance (R58).** A repair buffer drove 311.5 fF at the sign-off's slow corner, against 300 fF.
  Every repair of the limits keeps 11% of each capacitance limit in hand.
- **Estimates scaled by corner** made global routes read 0.9 ns worse in setup than the extracted
  routes, and the repairs spent about 9,000 um2 on it. The estimates stay unscaled.
- **Repairs of every mode (f).** Repairing `shift` and `mbist` besides `func` cost 6,819 um2 and 891
  cells against e, and gave 75 ps more setup at sign-off.

Extraction
----------

On layout f, ``make routed-timing`` read the slow corner's setup in `func` and `mbist` 119 ps below
the sign-off's, on the same butterfly path (``u_bfly.b0_re[11]`` to ``u_bfly.p_rr[29]``), about 3
to 5 ps worse at each of 35 stages. Every other pair was within 7 ps. The layout tool's extraction
of the routed DEF, unscaled, was compared net by net with the sign-off's typical SPEF (which is
unscaled), over the 29,411 nets of more than 2 fF:

.. list-table:: Extracted capacitance, layout tool over sign-off
   :header-rows: 1

   * - extraction
     - median
     - nets of 2 to 5 fF
     - 5 to 10 fF
     - 10 to 20 fF
     - 20 to 50 fF
     - over 50 fF
   * - present (default)
     - 1.0285
     - 1.0624
     - 1.0345
     - 1.0252
     - 1.0011
     - 0.9923
   * - commit e6c046fa (and the two older commits)
     - 1.0038
     - 1.0338
     - 1.0059
     - 0.9979
     - 0.9870
     - 0.9902

The neighbour reach (``-cc_model 10``), the context depth (5) and a coupling threshold of 0.1 fF
changed nothing. The same DEF read into the layout tool gave the same capacitance as its own
database, so the difference is the extraction's, not the database's. The resistance agreed within
0.5% either way. With the earlier extraction in the routed timing, layout f read:

.. code-block:: text

   func   slow_1p08V_125C  setup  +0.280     +0.318         -38   ok
   func   fast_1p32V_m40C  hold   +0.046     +0.061         -15   ok
   flow against sign-off, setup within 50 ps and hold within 20 ps: PASS

Layout g used it in every stage as well. Its placement, clock tree and global route came out the
same as f's, cell for cell; only the routed repair changed. Its routed timing:

.. code-block:: text

   mode   corner           check  flow (ns)  sign-off (ns)  flow - sign-off (ps)
   func   slow_1p08V_125C  setup  +0.251     +0.294         -44                   ok
   func   slow_1p08V_125C  hold   +0.234     +0.240         -6                    ok
   func   typ_1p20V_25C    setup  +2.770     +2.760         +10                   ok
   func   typ_1p20V_25C    hold   +0.147     +0.144         +2                    ok
   func   fast_1p32V_m40C  setup  +3.395     +3.390         +5                    ok
   func   fast_1p32V_m40C  hold   +0.061     +0.061         +0                    ok
   shift  slow_1p08V_125C  setup  +3.724     +3.723         +0                    ok
   shift  fast_1p32V_m40C  hold   +0.061     +0.061         +0                    ok
   mbist  slow_1p08V_125C  setup  +0.251     +0.294         -44                   ok
   (the other rows as func's)
   flow against sign-off, setup within 50 ps and hold within 20 ps: PASS

The routed repair's own last figures on g were +0.422 ns of setup and +0.091 ns of hold, 128 ps and
30 ps above the sign-off's; the margins of 0.30 and 0.09 ns cover them (plan, Repair margins).

Cells and area by stage, layout g
---------------------------------

.. code-block:: text

   stage            cells  placed    cell um2
   5_stitched       35793   35777    616808.9
   6_placed         44112   44112    687516.1
   8_clock_tree     45946   45946    716978.3
   9_groute         46998   46998    720859.3
   10_routed        47034   47034    721169.6

The largest additions: design repair of slew, capacitance and fanout at placement (4,252 cells,
37,836 um2), setup repair at placement (2,774 cells, 23,079 um2), the clock trees (956 cells,
16,448 um2), hold repair after the tree (670 cells, 9,143 um2), shared ties (1,197 cells,
8,687 um2), design repair on the global routes (730 cells, 5,345 um2), hold repair there (291
cells, 2,680 um2) and the spares (224 cells, 2,816 um2).

The goals
---------

None of the layouts reached 699,000 um2 or 45,000 placed cells. The attempts that bore on them were
the tie sharing with spare slack spent and no noise buffering (a), the wire-length placement (b) and
the recovery of setup slack above the margins at placement, on the global routes and after the
detailed route (c, e). Also tried without gain in scratch layouts: other clock buffer lists, a
tighter slew limit, lower hold and tree setup margins, keeping synthesis's buffers (the scan
stitching then fails) and estimates scaled by corner. Both goals stand in ``signoff/pending`` with
these figures. Repairing every mode (f, g) moved the area away from the goal by 6,859 um2 (g against e); it stays,
since the flow must time every mode that the sign-off times.

Whole trial sign-off of layout d
--------------------------------

Before this machine was replaced, a whole sign-off of layout d ran from a clean clone. The checks
that had ended had passed: design, size, structure, bench, crossings (with the kept bypass cell),
equiv (6 of 6), placement, grid, antenna, parasitics, electrical, corners, slack, frozen, coverage,
constrained, clocks, exceptions, sdc, macros, routing, power, rtl, gatesim and mutants. The mutants
that survived were 14, 15 and 20 of the draw and 96 and 106 of the control set; 20 inverts the reset
at the kept bypass cell's A1 and is now caught by ``make mutant-unit-20``. drc, lvs, ir, goals and
record had not ended when the machine went down. ``make gate-faults`` failed on the old name of the
interrupt register, which it now finds by grep.
