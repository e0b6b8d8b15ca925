Run 19: where release 1.1's cells, area and power come from
===========================================================

Before the next layout we measured what each step of the flow added to release 1.1's database, the
one signed off in run 18, so that the next release fixes causes and not symptoms. Nothing was laid
out or signed off again. Three scripts read the files that run 18 left in its build folder:

- ``scripts/stage_cells.py`` compares the stage DEFs in order and groups every cell that a stage
  adds, removes or resizes by the step that its name tells. Fill is counted apart.
- ``scripts/buffer_trees.py`` counts, in release 1.1's DEF, the hold cells in front of each SRAM
  input pin, and the repeaters that the layout added behind each net of more than eight loads
  before repair.
- ``scripts/power_classes.py`` adds up the sign-off's power of every instance under the power virus
  by instance class, and stops unless the sum is the sign-off's total within 0.1%.

The inputs are release 1.0's stage DEFs (``build/layout/*.def``), the IR ECO's
``build/eco/gingham_trk_eco.def``, release 1.1's ``build/eco_1_1/gingham_trk_1_1.def``, and the
sign-off's ``build/signoff/release_1_1/report.json`` and ``power/instances.tsv``. Areas come from
the kit's cell LEF and the two SRAM LEFs. The outputs below are in ``build/measure`` of our own
build folder and are not committed.

.. code-block:: text

   python3 scripts/stage_cells.py --lef <cell LEF> --lef <SRAM LEFs> 1_floorplan=... release_1_1=...
   python3 scripts/buffer_trees.py --lef ... --stage 5_stitched=... --stage release_1_1=... \
       build/layout/5_stitched.def build/eco_1_1/gingham_trk_1_1.def
   python3 scripts/power_classes.py build/signoff/release_1_1/report.json \
       build/signoff/release_1_1/power/instances.tsv

Cells and area by stage
-----------------------

Each stage's cells and macros add up to exactly the design area that the stage reports in its own
log (3,404,368 um2 after placement, 3,444,913 um2 routed, 3,448,211 um2 in release 1.1). Synthesis
wrote 37,907 cells, and the floorplan removed its 1,949 buffers before the first DEF.

.. list-table:: Standard cells by stage (fill apart, 12 SRAMs of 2,711,979 um2 throughout)
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - fill cells
     - fill area (um2)
   * - 1_floorplan
     - 35,946
     - 542,954
     - 0
     - 0
   * - 2_scan
     - 35,946
     - 617,852
     - 0
     - 0
   * - 5_stitched
     - 35,962
     - 618,012
     - 0
     - 0
   * - 6_placed
     - 45,408
     - 692,390
     - 0
     - 0
   * - 8_clock_tree
     - 47,447
     - 722,872
     - 0
     - 0
   * - 9_groute
     - 48,155
     - 729,392
     - 0
     - 0
   * - 10_routed
     - 48,482
     - 732,934
     - 154,055
     - 1,859,927
   * - IR ECO
     - 48,533
     - 733,351
     - 153,856
     - 1,859,510
   * - release 1.1
     - 48,764
     - 736,233
     - 153,017
     - 1,849,015

The grid and the first global placement change no cell. The layout adds 12,802 cells and
118,221 um2 to the scan-stitched netlist, and the scan swap 74,898 um2 before that.

.. list-table:: Cells added, by the step that their names tell
   :header-rows: 1

   * - group
     - stages
     - cells
     - area (um2)
   * - timing-driven global placement (rebuffer, by name order)
     - 6_placed
     - 6,536
     - 49,415
   * - hold repair
     - 6_placed 23, 8_clock_tree 891, 9_groute 426, 10_routed 318, IR ECO 49, release 1.1 4
     - 1,711
     - 19,904
   * - clock tree builder
     - 8_clock_tree
     - 1,131
     - 18,438
   * - tie sharing
     - 6_placed
     - 1,715
     - 12,447
   * - design repair (slew, capacitance, fanout)
     - 6_placed 689, 8_clock_tree 68, 9_groute 250
     - 1,007
     - 9,486
   * - setup repair (rebuffer)
     - 6_placed 529, 8_clock_tree 476, IR ECO 2
     - 1,007
     - 7,573
   * - setup repair (logic rebuilt)
     - 6_placed
     - 699
     - 6,762
   * - release 1.1 spares (176 cells, 48 ties)
     - release 1.1
     - 224
     - 2,816
   * - port buffers
     - 6_placed 248, 8_clock_tree 3
     - 251
     - 1,853
   * - antenna diodes
     - 9_groute 32, 10_routed 9
     - 41
     - 223
   * - SRAM leaf buffers and axil_clk delay
     - 8_clock_tree
     - 35
     - 318
   * - scan stitching, ties on their own loads, release 1.1 logic
     - 5_stitched, 6_placed, release 1.1
     - 24
     - 232

Removals and resizes are smaller. Placement removed 998 synthesis cells (8,194 um2) and the clock
tree stage 565 cells (4,073 um2), nearly all of them buffers that setup repair took out. Resizes
after the scan swap change the area by less than 1,000 um2 in any stage.

Where the names do not tell
---------------------------

The table groups cells by their names, so some rows rest on more than the name:

- Timing-driven global placement and setup repair both name their buffers ``rebuffer``. The
  placement stage's rebuffers numbered below its first design repair buffer (6,536 of 7,065) were
  added before design repair ran, which in that stage leaves only the timing-driven placement. Its
  log puts the placement's own repair at 59,324 um2 of buffers and sizes, of which these buffers
  keep 49,415 um2.
- Ties left on their own loads are named after the load, so only their master tells them.
- Setup repair also repairs hold on the way and names those cells ``hold`` too. The hold row
  counts both.
- A resized or removed cell is listed under the step that added it. Which repair resized it is not
  in its name.
- The DEFs show what a stage kept. A cell that a stage added and removed again is not seen, so the
  counts are below the logs' own where repair removes buffers. The clock tree stage's design repair
  reports 60 buffers where 68 cells with its names remain, and its setup repair reports 511 inserted
  and 592 removed.

The layout tool's own counts agree elsewhere: clock buffers (1,131), SRAM leaf buffers (24),
axil_clk delay buffers (11), port buffers (248 and 3), shared ties (1,715), hold cells in every
stage, the 250 design repair buffers after global routing and the 41 diodes.

Hold cells at the SRAM pins
---------------------------

Of the 1,709 hold cells in release 1.1's DEF, 437 drive an SRAM input pin directly, 726 are at
most one cell from it and 844 at most two cells. A hold cell is counted once per SRAM and pin group,
and the walk back from a pin stops at registers.

.. list-table:: Hold cells within two cells of an SRAM input pin (release 1.1)
   :header-rows: 1

   * - SRAM
     - address
     - data in
     - write mask
     - BIST inputs
     - control
     - all
     - driving the pin
   * - u_ref[0]
     - 0
     - 52
     - 0
     - 3
     - 0
     - 55
     - 24
   * - u_ref[1]
     - 15
     - 87
     - 0
     - 6
     - 5
     - 113
     - 46
   * - u_ref[2]
     - 0
     - 38
     - 0
     - 0
     - 0
     - 38
     - 15
   * - u_ref[3]
     - 10
     - 86
     - 0
     - 5
     - 4
     - 105
     - 44
   * - u_spec[0]
     - 0
     - 50
     - 0
     - 8
     - 0
     - 58
     - 27
   * - u_spec[1]
     - 10
     - 95
     - 0
     - 91
     - 0
     - 196
     - 90
   * - u_spec[2]
     - 0
     - 68
     - 0
     - 7
     - 0
     - 75
     - 39
   * - u_spec[3]
     - 6
     - 104
     - 0
     - 72
     - 0
     - 182
     - 86
   * - u_spec[4]
     - 11
     - 9
     - 0
     - 20
     - 4
     - 44
     - 24
   * - u_spec[5]
     - 7
     - 0
     - 0
     - 2
     - 0
     - 9
     - 8
   * - u_spec[6]
     - 12
     - 12
     - 0
     - 12
     - 6
     - 42
     - 24
   * - u_spec[7]
     - 12
     - 0
     - 0
     - 1
     - 2
     - 15
     - 10
   * - all
     - 81
     - 527
     - 0
     - 215
     - 21
     - 844
     - 437

Data in carries most of them, and two spectrum SRAMs (u_spec[1] and u_spec[3]) also carry 163 on
their BIST inputs. Control counts A_MEN, A_WEN, A_REN and A_DLY. The write mask has none.

Fanout trees
------------

Before any repair (``5_stitched``), 566 signal nets drive more than the kit's eight loads, without
the clocks and the tie nets. In release 1.1 the layout's repeaters behind 516 of them number 4,228,
of which 3,224 come from the timing-driven placement. The other 50 nets (2,340 loads) were not
traced, because setup repair rebuilt their drivers.

.. list-table:: Repeaters behind the nets of more than eight loads (release 1.1)
   :header-rows: 1

   * - nets
     - count
     - loads before repair
     - repeaters
   * - scan_en
     - 1
     - 5,162
     - 912, 18 levels deep
   * - BIST nets (mostly u_mbist.wdata_q, 13 loads each)
     - 88
     - 1,167
     - 1,697
   * - resets on RESET_B pins
     - 1
     - 82
     - 23
   * - other logic
     - 426
     - 11,237
     - 1,596

Besides the placement's buffers, these trees hold 1,004 repeaters added later, 239 of them hold
cells. Most registers hold RESET_B high through the shared ties, so only one reset net is large.

Power by group
--------------

The groups are the sign-off's power check's own figures under the power virus (``report.json``):

.. list-table:: Power under the power virus, mode func, typ_1p20V_25C
   :header-rows: 1

   * - group
     - mW
     - share
   * - clock network
     - 8.944
     - 19.9%
   * - registers
     - 19.003
     - 42.4%
   * - combinational logic
     - 10.074
     - 22.5%
   * - SRAMs
     - 6.829
     - 15.2%
   * - total
     - 44.851
     -

By instance class from ``power/instances.tsv``, the sum is 44.851 mW, exactly the sign-off's total to the
fourth decimal.
The clock-tree buffers and the two clock gates make up the sign-off's clock network, and the
registers and SRAMs match theirs.

.. list-table:: Power by instance class
   :header-rows: 1

   * - class
     - cells
     - mW
     - share
   * - clock-tree buffers
     - 1,166
     - 8.941
     - 19.9%
   * - clock gates
     - 2
     - 0.003
     - 0.0%
   * - registers
     - 5,176
     - 19.003
     - 42.4%
   * - SRAM macros
     - 12
     - 6.829
     - 15.2%
   * - hold and delay cells
     - 1,795
     - 0.234
     - 0.5%
   * - repair buffers
     - 8,009
     - 4.463
     - 10.0%
   * - port buffers
     - 212
     - 0.226
     - 0.5%
   * - other logic
     - 30,435
     - 5.152
     - 11.5%
   * - ties, diodes, spares and fill
     - 154,986
     - 0.000
     - 0.0%
   * - sum
     - 201,793
     - 44.851
     - 100.0%

Hold and delay cells include 47 port buffers that hold repair resized into delay cells. The repair
buffers, mostly those of the timing-driven placement, draw nearly as much as the rest of the
logic, 3.96 mW of it switching.

What was not run
----------------

No stage, ECO or sign-off was run again. The counts of the tool's logs were compared by hand. The
fanout trees count repeaters only, through buffers, inverters and delay cells that the layout added,
and the walk from an SRAM pin passes through any logic but registers.
