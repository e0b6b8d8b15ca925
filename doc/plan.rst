gingham-trk specification
=========================

gingham-trk measures retinal motion in the SLO image and adds it to the scan planner's next galvo offsets. Each 16-line strip of the 128 x 128 frame is windowed, placed in a 32 x 128 window and transformed by a two-dimensional FFT. The strip spectrum is multiplied by the conjugate spectrum of the matching 32-line band of a stored reference frame and transformed back. The correlation peak, refined to a fraction of a pixel, gives the strip's shift, and a least-squares fit over the last eight shifts gives translation and torsion.

The block is one flat level, `gingham_trk`, with three clocks: `clk_core` (106 MHz, and 120 MHz in releases 3.0 to 3.2) for the datapath, `axil_clk` (53 MHz, 60 MHz in releases 3.0 to 3.2, divided from the core clock outside the block) for the register slave, and `pix_clk` (50 MHz, asynchronous) for the pixel input. The ports and registers are specified in the interface document (gingham-trk interface). This document fixes the arithmetic, the memory mapping, the schedule, the control rules, the test structures and the floorplan.

Data flow
---------

.. code-block:: text

   pixels --> trk_pix_if --> trk_window --+--> S0/S1 (strip)    --+
                 (FIFO)        (mean)     +--> u_ref (reference) -+--> trk_xbar <--> trk_fft (N_BFLY x trk_bfly)
                                                                  |         |
                                            B0/B1 (band) <--------+         +--> trk_peak --> trk_fit --> plan_out
                                                                                                  ^
                                                                               plan_in -----------+

- `trk_pix_if` takes the AXI4-Stream beats on `pix_clk`, passes them through a Gray-pointer FIFO into `clk_core`, and counts beats, lines and strips.
- `trk_window` accumulates the strip mean while the strip arrives and writes the pixels into S0. It computes the band mean from the reference SRAMs, and during the first row pass of a transform it subtracts the mean and applies the window.
- `trk_fft` runs the pass sequence with `N_BFLY` butterfly units, a twiddle ROM and the block-floating-point exponent logic. `trk_xbar` connects the units to the eight spectrum SRAMs and the four reference SRAMs, with registers at both ends.
- `trk_peak` squares the outputs of the last inverse pass, keeps the running maximum and refines it over the 3 x 3 neighbourhood.
- `trk_fit` keeps the shift history, fits translation and torsion and adds the correction to each `plan_in` offset.
- `trk_ctrl` sequences frames, strips, bands, reference capture and memory BIST entry.
- `trk_regs` is the AXI4-Lite slave on `axil_clk`. `trk_mbist` runs the March test behind the SRAMs' BIST ports.

Frame and strips
----------------

A frame is 128 lines of 128 8-bit pixels. A line is 32 beats of four pixels. Pixel `4b + j` of a line sits in `pix_tdata[8j+7:8j]` of beat `b`. `pix_tlast` marks beat 31 of every line and `pix_tuser` marks beat 0 of line 0. Strip `k` (0 to 7) is lines `16k` to `16k+15`.

The shift of a strip is the displacement of the current image against the reference, in the current frame's coordinates. A feature that lies on reference line 40 and on current line 43 has `dy = +3`. `dx` is positive to the right (higher column numbers).

Numbers
-------

All arithmetic is two's complement. `>>>` is an arithmetic shift right (floor). `sat16` clamps to -32,768 and 32,767. `trunc(a / b)` rounds toward zero. The reference model (`model/`) implements every rule below bit for bit and generates the testbench's expected results.

Window and mean
~~~~~~~~~~~~~~~

- Strip mean: the sum of the strip's 2,048 pixels, shifted right by 11.
- Band mean: taken over the band lines that lie inside the frame. For strips 1 to 6 that is 4,096 pixels and the mean is the sum shifted right by 12. For strips 0 and 7 it is 3,072 pixels and the mean is `(sum * 87382) >> 28`. That equals the floor of `sum / 3072` whenever the pixels are all equal, and can be one higher for other sums.
- Horizontal window: `wc[c] = round(255 * (0.5 - 0.5 * cos(2 pi (c + 0.5) / 128)))` for column `c` = 0 to 127.
- Strip vertical window: `wr[r] = round(255 * (0.5 - 0.5 * cos(2 pi (r + 0.5) / 16)))` for strip row `r` = 0 to 15.
- Band vertical weight: 255 for a line inside the frame and 0 for a line outside it. The band has no vertical taper, because the model shows that a tapered band pulls shifts of 6 to 8 lines toward zero (see Shift recovery).
- Sample: `d = pixel - mean`, then `x = (d * wc[c] * w_vertical) >>> 10`, with an imaginary part of zero. The largest magnitude is 16,192, so the first butterfly stage, whose twiddle is 1, cannot overflow.

Lines outside the frame are zero after the mean is subtracted, so they carry no false edge into strips 0 and 7.

Sample and word layout
~~~~~~~~~~~~~~~~~~~~~~

A complex sample has a 16-bit real and a 16-bit imaginary part. A spectrum of 32 rows by 128 columns has 4,096 samples at addresses `a = {row[4:0], col[6:0]}`.

- A 64-bit word holds the two samples `a` and `a | 1`: real and imaginary of the even sample in bits 15:0 and 31:16, of the odd sample in bits 47:32 and 63:48.
- The word address is `w = a[11:1]`. The bank is the parity of `w` (the XOR of `a[11:1]`), and the SRAM address is `a[11:2]`.
- Buffer `X` (S0, S1, B0, B1 for X = 0 to 3) uses `u_spec[2X]` for bank 0 and `u_spec[2X+1]` for bank 1.

Every radix-2 stage pairs two addresses that differ in one bit `s`. For `s >= 1` the two words `w` and `w ^ (1 << (s-1))` differ in one bit of `w`, so they lie in different banks, and the cycle's two butterflies are (`a`, `a ^ 2^s`) and (`a|1`, `(a|1) ^ 2^s`). For `s = 0` the cycle reads the words `w` and `w ^ 1`, which again differ in one bit, and each word holds one complete butterfly. Every cycle therefore reads one word from each SRAM of a buffer and writes one word to each SRAM of its partner, for row passes (bits 0 to 6) and column passes (bits 7 to 11) in both directions.

Strip pixels are written into S0 as they arrive, eight pixels a word, at bank `col[6]` and SRAM address `{row[3:0], col[5:3]}` (strip row 0 to 15), pixel `col[2:0]` in bits `8*col[2:0] + 7 : 8*col[2:0]`. The reference frame is stored in the four reference SRAMs at bank `line[1:0]`, address `{line[6:2], col[6:3]}`, eight pixels a word in the same byte order.

An SRAM is enabled only in a cycle that reads or writes one of its words for a pass, a pixel store or the peak's read-back. The product pass therefore reads one SRAM of S0 and one of B1 in a cycle, both in the bank of the word.

Transforms
~~~~~~~~~~

The forward transform is decimation in time with natural-order input and bit-reversed output. The inverse transform is decimation in time with bit-reversed input and natural-order output. Both use the same butterfly, and the cross-power product works on the bit-reversed spectra directly, so no reordering pass exists. Rows are transformed first and columns second in the forward direction, columns first and rows second in the inverse direction.

For a dimension of `N = 2^L` points (128 for rows, 32 for columns) and an index `i` along it:

- Forward stage `t` (0 to L-1) pairs the indices that differ in bit `L-1-t`. Its twiddle exponent, in units of `2 pi / 128`, is `bitrev_{L-1}(i >> (L-t)) * (128 / N)`, where `bitrev_n` reverses the low `n` bits.
- Inverse stage `t` pairs the indices that differ in bit `t`. Its exponent is `((i mod 2^t) << (L-1-t)) * (128 / N)`, and the twiddle is conjugated.

The twiddle ROM holds `W[e] = (round(16384 * cos(2 pi e / 128)), round(-16384 * sin(2 pi e / 128)))` for `e` = 0 to 63, so 1.0 is exactly 16,384.

The butterfly takes the lower sample `a` (bit `s` clear) and the upper sample `b`, both after the pass's block-floating-point shift, and computes

- `tr = (br * Wr - bi * Wi + 8192) >>> 14`, `ti = (br * Wi + bi * Wr + 8192) >>> 14`
- lower output `sat16(a + t)` and upper output `sat16(a - t)`, per component.

A multiplication by 16,384 returns its operand unchanged.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Every pass records `M`, the largest magnitude of any real or imaginary part that it writes (32,768 for -32,768). The next pass shifts every input component right by `sh` bits (arithmetic) before its butterflies:

- `sh = 2` if `M > 27146`, `sh = 1` if `M > 13573`, `sh = 0` otherwise.

The first row pass of a forward transform, which reads pixels, uses `sh = 0`. The first inverse pass takes `sh` from the product pass's `M`. A butterfly with the twiddle `exp(-j pi / 4)` can grow one component by `1 + sqrt(2)`: inputs of 14,000 and 14,000 + j14,000 give 33,799 without the shift, which is the case that sets the thresholds (13,573 x 2.414 = 32,767). The saturation in the butterfly is only a backstop. Note that twiddle rounding lets inputs of exactly 13,573 and 13,573 + j13,573 with `W[16]` or `W[48]` reach 32,768, which the saturation clips by one LSB.

Cross-power product
~~~~~~~~~~~~~~~~~~~

The product pass reads the strip spectrum `S` and the band spectrum `B` at the same address and writes `P = S * conj(B)`:

- `pr = Sr * Br + Si * Bi`, `pi = Si * Br - Sr * Bi`
- `k = max(0, bl(MS) + bl(MB) + 1 - 15)`, where `MS` and `MB` are the `M` of each spectrum's last pass and `bl(m)` is the number of bits of `m` (`bl(0) = 0`, `bl(32768) = 16`)
- output `sat16(p >>> k)` per component.

Because `|p| <= 2 * MS * MB`, the shifted result always fits. The product uses the butterfly units' complex multipliers, two products a cycle with two units.

Inverse transform and peak search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse column passes cover all 32 rows. The inverse row passes cover only the 19 rows that hold vertical shifts of -9 to +9 lines (rows 0 to 9 and 23 to 31), because the other rows alias. Row `r` holds `dy = r` for `r <= 9` and `dy = r - 32` otherwise, and column `c` holds `dx = c` for `c <= 63` and `dx = c - 128` otherwise.

The last inverse row pass (stage 6, bit 6) feeds its outputs to `trk_peak`:

- Magnitude `m = re^2 + im^2`, 32 bits unsigned.
- Search area: `|dy| <= 9` and `|dx| <= 33`.
- Order: rows 0 to 9 then 23 to 31, and within a row `c` = 0, 2, ..., 62. The cycle's four candidates are columns `c`, `c+1`, `c+64`, `c+65` in that order. The compare tree takes the first largest candidate inside the search area, and the running maximum is replaced only by a strictly larger magnitude. The first candidate inside the area always loads the running maximum.
- The running maximum is a one-cycle 32-bit compare and select.

Refinement
~~~~~~~~~~

A peak with `|dy| = 9` or `|dx| = 33` lies on the edge of the search and is rejected, and so is a peak whose magnitude is below `PEAK_MIN`. Otherwise `trk_peak` reads the 3 x 3 neighbourhood of the peak back from the SRAMs and squares it again. With `m(i, j)` for row offset `i` and column offset `j` (each -1, 0, +1):

- column sums `Cl`, `C0`, `Cr` (over `i`, for `j` = -1, 0, +1) and row sums `Ru`, `R0`, `Rd` (over `j`, for `i` = -1, 0, +1)
- `fx = clamp(trunc(128 * (Cr - Cl) / (2*C0 - Cl - Cr)), -128, 128)`, and 0 when the denominator is not positive
- `fy` in the same way from `Ru`, `R0`, `Rd`
- `sx = 256 * dx + fx`, `sy = 256 * dy + fy` (pixels and lines in Q8).

A rejected strip reports `sx = 256 * dx` and `sy = 256 * dy` of its peak, without refinement.

This is the least-squares fit of a separable parabola to the nine magnitudes. The divider is sequential and shared by both axes.

Motion fit
~~~~~~~~~~

The history holds the last eight strip results, newest first. Every strip that completes pushes an entry `{valid, k, sx, sy}`, where `valid` is clear for a rejected strip. A dropped strip pushes nothing. With `n` valid entries:

- `n = 0`: the correction is held.
- Translation: `tx = trunc(sum(sx) / n)`, `ty = trunc(sum(sy) / n)`.
- Torsion, only when the valid entries cover at least two different strip positions `k`: `tt = sat16(trunc(num / den))` with `num = n * sum(k * sx) - sum(k) * sum(sx)` and `den = n * sum(k^2) - sum(k)^2`. `tt` is the slope of the horizontal shift against the line in Q12 radians, because `sx` is in 1/256 pixel and one strip is 16 lines. With fewer positions the torsion part of the correction is held.

The correction in force is

- `Cx = sat16(base_x + ((tx * GAIN_X) >>> 8))`, `Cy = sat16(base_y + ((ty * GAIN_Y) >>> 8))`, `Ct = sat16(base_t + ((tt * GAIN_T) >>> 8))`

with gains in signed Q8.8. Each `plan_in` transfer leaves as `plan_out` with every field `sat16(plan_in + C)` while tracking is enabled, and unchanged while it is not.

Shift recovery
~~~~~~~~~~~~~~

The model's study (`model/study_recovery.py`, six seeded synthetic scenes with a texture deviation of 10, all eight strips) settles the band's vertical window and the horizontal range. Each cell gives the percentage of strips that are correct, rejected and wrong but accepted.

.. list-table::
   :header-rows: 1

   * - dy
     - band without taper (chosen)
     - band with Hann taper
   * - -8
     - 97.5 / 0.4 / 2.1
     - 82.9 / 0 / 17.1
   * - -7
     - 99.6 / 0 / 0.4
     - 92.9 / 0 / 7.1
   * - -6 to 6
     - 99.6 to 100 / up to 0.4 / up to 0.4
     - 98.3 to 100 / 0 / up to 1.7
   * - 7
     - 98.3 / 0 / 1.7
     - 92.9 / 0 / 7.1
   * - 8
     - 97.1 / 0 / 2.9
     - 85.4 / 0 / 14.6
   * - 9 and -9
     - 0 / 93 to 96 / 4 to 7
     - 0 / 70 to 71 / 29 to 30

A tapered band pulls shifts of 6 to 8 lines toward zero, so the band is not tapered. Horizontally, with the untapered band, recovery is complete up to 24 pixels, 98 to 99.7% correct from 26 to 32 pixels with about 1% wrong, and peaks at 33 are rejected. The search therefore covers 33 pixels and accepts 32. The sub-pixel error is 0.076 pixel and 0.095 line rms on strips 1 to 6.

On an identical reference whose band has lines outside the frame and line groups at 105, 95 and 100 (R17), zero shift wins in 20 of 20 seeds with the in-frame band mean, and the runner-up peak is at most 0.07 of it. Reading the outside lines as pixel value zero instead puts the peak at 8 lines in every seed.

Known limits of plain cross-correlation remain, and the float computation shows the same:

- Shifts beyond the range are not always rejected. At 9 to 10 lines 4 to 11% of strips give a wrong accepted result, and about 70% at 12 lines. `PEAK_MIN` cannot separate them by magnitude.
- Scenes dominated by vessels (texture deviation 5) give about 95% correct at small shifts and 85% at 8 lines.

Memory use and schedule
-----------------------

Each pass reads one buffer and writes its partner. A strip's pixels are written into S0. Its seven row passes and five column passes leave the spectrum in S0, the product goes to S1, and the twelve inverse passes end in S1. The band's passes go from the reference SRAMs through B0 and end in B1.

The band transform for a strip runs before that strip is accepted, so `pix_tready` stays low until the band is ready and S0 and S1 are free. Cycle counts are for two units at one butterfly a cycle each.

.. list-table::
   :header-rows: 1

   * - pass
     - butterflies
     - cycles
   * - band mean, one read of the band's 32 lines from four banks
     -
     - 128
   * - band rows, 32 rows of 128 points, first pass through the window
     - 14,336
     - 7,168
   * - band columns, 128 columns of 32 points
     - 10,240
     - 5,120
   * - strip rows, only the 16 rows that hold data
     - 7,168
     - 3,584
   * - strip columns, rows 0 to 7 and 24 to 31 read as zero in the first pass
     - 10,240
     - 5,120
   * - cross-power product, two complex products a cycle
     -
     - 2,048
   * - inverse columns
     - 10,240
     - 5,120
   * - inverse rows, 19 rows, with magnitude and peak search
     - 8,512
     - 4,256
   * - refinement, fit and offset update
     -
     - about 300
   * - pass turnaround, 20 cycles a pass, 25 passes after the last pixel and 37 in a strip
     -
     - 500 to 740

The latency from a strip's last pixel to its correction is about 20,900 cycles against the specification's 24,000, and a strip takes about 34,700 cycles with about 1,100 cycles of input against 45,000. Skipping the zero rows and the rows outside the vertical search is required to meet the latency.

Trial synthesis gave 37,875 cells with one butterfly unit and 46,889 with two (run 00 in the run records), so the block is built with one unit, which comes nearest the planned 31,000. With one unit every butterfly and product cycle doubles, and so do both limits (48,000 cycles of latency and 90,000 a strip). The engine takes 24,879 cycles for a band and 40,716 from a strip's start to its result, so the latency is about 41,000 cycles and a strip about 67,000.

In the first band row pass, the reference SRAM of a line is read twice every four cycles (the words of columns `c` and `c + 64`), which gives the eight butterflies of those four cycles. The strip's first row pass reads one word from each S0 SRAM every four cycles in the same way.

Control rules
-------------

Frames and strips
~~~~~~~~~~~~~~~~~

- Tracking runs while `CTRL.ENABLE` is set and the reference is valid. The core copies `CTRL`, the gains and `PEAK_MIN` at each strip boundary of the incoming frame (every 16 lines), whether the strip is processed or discarded, and when it leaves reset. In a capture frame it copies them at the start of frame only.
- Before it accepts strip `k`, the core transforms band `k`. When band `k` is ready and the head of the FIFO is the first beat of strip `k`, the strip is accepted.
- A start of frame at the head of the FIFO while the prepared band is not band 0 means a new frame. The core discards the band, keeps the start-of-frame beat in the FIFO, transforms band 0 and then accepts strip 0.
- A pixel reset in the middle of a strip drops that strip. Nothing enters the history, and the core waits for the next start of frame.
- A start of frame in the middle of a strip drops that strip, and the new frame starts with that beat.
- After line 127 the core waits for the next start of frame.
- While tracking is off and no capture is pending, the core reads and discards beats, so the front end is never held.
- While waiting for a start of frame, beats without `pix_tuser` are discarded.

Reference capture
~~~~~~~~~~~~~~~~~

- A capture request from `CMD.CAPTURE` is held by `trk_regs` as a level until the core acknowledges it (return-to-zero handshake). A request written while the core is in reset stays pending.
- The capture starts at the next start of frame. The reference is invalid from that beat on.
- During the capture frame no strip is processed and `plan_in` passes with the correction in force.
- After all 128 lines the reference becomes valid, the history is cleared, and the correction in force becomes the base (`base = C`), so the galvo offsets do not jump.
- A pixel reset or a broken line (`pix_tlast` early or missing) during the capture restarts the capture at the next start of frame, an early start of frame restarts it with the frame that it begins, and the correction is held meanwhile.
- A capture request while a capture is pending or running is merged into it.

Enable
~~~~~~

- Clearing `CTRL.ENABLE` clears the history and passes `plan_in` unchanged. Setting it starts with an empty history, a zero base and a zero correction, so the first strips after enable give translation from their own shifts only, and torsion stays zero until two strip positions are valid.
- A strip that waits for its band starts untracked as soon as `ENABLE` is clear.

Clocks, resets and modes
------------------------

- `axil_clk` is the core clock divided by two outside the block. Its rising edges arrive within 0.3 ns of every other `clk_core` rising edge at our pins. The SDC models that window as source latency, so paths between the two clocks are timed as related, and the `axil_clk` tree is balanced to the `clk_core` tree.
- A one-cycle core event (strip done, strip rejected, capture done) is held as a level until `trk_regs` acknowledges it, with a return-to-zero handshake. A register command (capture) is held as a level in `trk_regs` until the core acknowledges it. Every event and command is therefore acted on exactly once.
- `rst_core_n` and `axil_rst_n` assert and release through a two-flop synchronizer on their own free-running clocks, and every register of those domains that has a reset takes it through its D input. Reset assertion therefore changes logic only on a clock edge, and ordinary setup and hold checks cover it. The one exception is the pixel input's flush synchronizer on `pix_clk`, whose two flops the core's synchronized reset clears at once (Release 3.2).
- `pix_rst_n` asserts asynchronously and releases through a synchronizer, because `pix_clk` may stop.
- `test_mode` bypasses the reset synchronizers for scan.
- A reset of one domain clears only that domain. A register-domain reset in mid-strip takes effect at the next strip start, with tracking then off by the reset value. The pixel FIFO is cleared on both sides when either side resets.
- No port accepts a transfer while the logic behind it is in reset: `pix_tready` is low while the pixel or core domain is in reset, the AXI4-Lite ready signals while the register domain is, `plan_in_ready` and `plan_out_valid` while the core is. `pix_tready` changes only on `pix_clk` edges, so a core reset closes the pixel port at the first rising `pix_clk` edge after the core enters reset, and a beat offered at that edge can still be accepted and is dropped with the FIFO (Release 3.2).
- The window's registers take a gated clock, which is enabled in a cycle with a pixel beat, a strip clear, a mean pass (its start, its run or its done cycle) or a first row pass, and while the core is in reset. Outside scan shift the window's gated clock must not rise in any other cycle.

Modes:

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - mbist_en
     - clocks
   * - func
     - 0
     - 0
     - 0
     - clk_core 8.333 ns and axil_clk 16.666 ns in releases 3.0 to 3.2 (9.433 and 18.866 ns in releases 1.0 to 2.0), pix_clk 20 ns
   * - shift
     - 1
     - 1
     - 0
     - all 40 ns from the tester
   * - mbist
     - 0
     - 0
     - 1
     - as func

Test
----

Scan
~~~~

Mux-D scan uses `sg13g2_sdfrbpq_1`. The flops are swapped after the floorplan and stitched by location after global placement into eight chains: six on `clk_core`, one on `axil_clk` and one on `pix_clk`, so no chain crosses a clock. No chain ends on a synchronizer's first stage. Clock gates use `sg13g2_slgcp_1` with `SCE` on `scan_en`. The scan ports stand in the RTL with the outputs tied low.

Memory BIST
~~~~~~~~~~~

`trk_mbist` drives the macros' `A_BIST_*` pins with `A_BIST_EN` high and runs a March C- test, which is built in behind the SRAMs' BIST ports in the way the Digital System Testing course notes describe built-in self-test (chapter 11, section 11.3.3):

    up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up or down (r0)

The data background `0` is a 64-bit word from a linear feedback shift register with a primitive characteristic polynomial, which gives a maximal-length sequence (the same notes, section 11.1.4), and `1` is its complement. Two backgrounds are run. The SRAMs are tested four at a time, one buffer pair (S0 with S1, B0 with B1, then the reference group). Four SRAMs accessed in every cycle draw about 43 mW, so the BIST run is the block's highest load, not the power virus (see Power grid). Each wrapper compares its registered read data with the broadcast expected word and keeps a sticky fail flag.

- `mbist_en` is synchronized into `clk_core`. The core stops at the end of the pass in progress, and BIST starts only with the pass sequencer idle and with no fit running or strip report waiting, so a strip whose result has come out is reported with its correction in force.
- Functional `A_MEN` is low in the cycle before and the cycle after `A_BIST_EN` changes, as the SRAM datasheet requires. Each wrapper asserts this rule.
- The data ports accept nothing during BIST (`pix_tready` low, `plan_in_ready` low).
- On exit the reference, the band and the history are invalid, and tracking restarts with a new capture. The correction and its base are kept.

Floorplan
---------

The outline is an L around the scan planner's notch in the northeast. The notch takes a third of the width and 40% of the height, so the L holds 86.7% of its bounding box.

Outline derivation
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - eight `RM_IHPSG13_1P_1024x64_c2_bm_bist`, 784.48 x 336.46 um
     - 2.112 mm2
   * - four `RM_IHPSG13_1P_512x64_c2_bm_bist`, 784.48 x 191.34 um
     - 0.600 mm2
   * - standard cells after scan, tree, hold and repair (planning figure)
     - about 0.8 mm2
   * - total placed area
     - about 3.51 mm2

At 53% utilization over the L, 3.51 mm2 needs about 6.6 mm2 of L, or a bounding box of about 7.6 mm2. The row of four spectrum SRAMs sets the width: 4 x 784.48 um, three gaps of at least 80 um and two edge clearances of 40 um make 3,458 um, and the macros' 40 um halos would leave no room in a box of 3,450 um. We start from a bounding box of 3,550 x 2,150 um. The outline is fixed at RTL freeze from the measured cell area.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit a808abe, and changed once after that for R29 (commit 04f9eac). The routed block of run 10, built from that RTL, has 740,729 um2 of standard cells after scan, clock trees, hold and repair, fillers excluded, as the whole sign-off measures it. With the twelve SRAMs' 2,711,979 um2 the placed area is 3,452,708 um2, which fills 52.2% of the starting L (6,615,848 um2).

At 53% the L needs 6,514,543 um2. We keep the width of 3,550.08 um, which the SRAM row sets, and the notch's share of a third of the width and 40% of the height, so the bounding box needs 7,516,781 um2 and a height of 2,117.4 um. Rounded up to whole rows of 3.78 um, the frozen outline is:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 3,550.08 x 2,120.58 um (561 rows), 7,528,229 um2
   * - notch, northeast
     - x from 2,366.88 um and y from 1,273.86 um (337 rows), 1,183.20 x 846.72 um
   * - die area, the L
     - 6,526,390 um2, 52.9% utilization with the cells of run 10
   * - taps of VDD, on TopMetal1
     - (620.00, 530.15), (1760.00, 530.15), (2960.00, 530.15), (620.00, 1696.46) and (1760.00, 1696.46) um
   * - taps of VSS, on TopMetal1
     - (590.00, 530.15), (1790.00, 530.15), (2930.00, 530.15), (590.00, 1696.46) and (1790.00, 1696.46) um

The taps are at (W/6, 0.25H), (W/2, 0.25H), (5W/6, 0.25H), (W/6, 0.8H) and (W/2, 0.8H) on the nearest strap of each net. The outline and the taps are locked limits from here on, and the chip fixes the taps. The grid's straps keep their x positions, because the width does not change.

The layout in this outline shares the tie cells of registers without a reset, eight loads to a tie within a 30 um square (1,715 ties for 6,629 loads), and its repair keeps wider margins for the sign-off's extraction (R34). The frozen database of release 1.0 (run 16) has 732,934 um2 of cells against run 10's 740,729 um2, so utilization over the L is 52.8% (3,444,913 um2 of 6,526,390 um2). The outline stays as frozen: it is a ceiling, and the 0.2 points are the room that a later change of the logic may take.

Macro placement
~~~~~~~~~~~~~~~

- The lower band, the full width and 60% of the height, holds the eight spectrum SRAMs in two rows of four. The south row (S0 and B0) is mirrored (MX) so its pins face north. The north row (S1 and B1) is in R0 with its pins facing south. Every pass reads one buffer and writes its partner, so partners face each other across the central channel, which holds the FFT engine and the spectrum side of the crossbar.
- The four reference SRAMs form a 2 x 2 group in the upper left, next to the pixel input on the west edge, with their pins facing their own channel. That channel holds the pixel input, the reference side of the crossbar (bank select and one shared write bus) and the reference wrappers' read registers.
- Peak search and the motion fit sit in the central channel, east of the engine, and the window sits in the upper band between the north spectrum row and the reference group, reaching into the group's channel. The placer chooses these places from the connections, and we keep them, because the data flow puts them there too (run 16's placement, cells given the unit of the nearest named register):

  .. list-table::
     :header-rows: 1

     * - unit
       - cells
       - centre (um)
       - nets to other units, largest first
       - nets across the north row
     * - peak search
       - 4,657
       - (1,611, 571)
       - FFT 647, control 340, crossbar 325, spectrum wrappers 216
       - 4
     * - motion fit
       - 5,952
       - (2,553, 693)
       - control 389, spectrum wrappers 203, planner ports 98, register slave 74, crossbar 48
       - 123
     * - window
       - 4,699
       - (1,638, 1,415)
       - crossbar 330, reference wrappers 260, control 235, FFT 192
       - 69

  Peak search reads the last inverse pass and the spectrum SRAMs, so it belongs beside the engine. The fit exchanges about 710 nets with the control, the spectrum wrappers, the register slave and the crossbar, all in the central channel or on the south edge, against 98 with the planner ports. At the inner corner it would bring those 710 nets across the north row in place of the 98 planner nets that cross it now, through gaps that hold 283 to 464 tracks each. The planner ports meet their budgets with this placement: the `plan_out` pins lie 21 to 115 um from their registers, which the placer keeps at the notch's west edge, and the `plan_in` pins 152 to 709 um from theirs, and the block's worst setup path at sign-off (+0.597 ns, run 16) lies in the FFT, not on a planner port. The window has about as many nets to the reference wrappers as to the engine's crossbar and FFT, so it sits between the two groups.
- The register slave and the BIST controller sit along the south edge, by the register and test ports. BIST addresses, data and commands are broadcast and compared in the wrappers.
- Macros keep a 40 um halo and clear the outline's edges by the same. The macros' obstructions cover Metal1 to Metal4, so vertical routing passes through the gaps between macros on Metal2 and Metal4, at about 160 tracks each in an 80 um gap.

Nets crossing the SRAM rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A net crosses a row when it has pins both below and above it, and it is given to the gap nearest the middle of its pins. Tracks are Metal2 and Metal4 at a 0.48 um pitch, after the global route's reserve. The counts are from the placed design of run 16, in the frozen outline.

.. list-table::
   :header-rows: 1

   * - row
     - nets crossing
     - west gap
     - middle gap
     - east gap
   * - south (S0, B0)
     - 128
     - 18 nets, 110 um, 390 tracks
     - 110 nets, 110 um, 390 tracks
     - 0 nets, 110 um, 390 tracks
   * - north (S1, B1)
     - 787
     - 241 nets, 120 um, 424 tracks
     - 425 nets, 131 um, 464 tracks
     - 121 nets, 80 um, 283 tracks

The south row is crossed only by the register and test ports on their way from the south edge. The north row carries far more than the 150 nets first planned. By unit, the BIST controller's broadcast to the reference wrappers takes 139, the crossbar 176, the fit 123 (its planner ports among them), the FFT 120 and the spectrum wrappers 81, and the window 69. The north row's free width of 331 um is shared out by the counts of run 07 as 120, 131 and 80 um from west to east, which still leaves every gap at least 39 tracks above its load in run 16. The east gap carries 121 nets against 38 in run 07, well within its 283 tracks.

Pins
~~~~

The pixel stream enters on the west edge. `plan_in` crosses the notch's south-facing inner edge and `plan_out` its west-facing inner edge. The core clock and reset, the register port and the test port sit on the south edge. Signals route on Metal1 to Metal5.

Power grid
----------

The grid has Metal1 follow-pin rails, Metal5 horizontal straps that also cross the SRAMs' vertical Metal4 supply pins, and TopMetal1 vertical straps. No signal or clock uses TopMetal1. The chip's TopMetal2 straps feed each rail at five taps, none over the notch. With a bounding box of width W and height H they are taken at (W/6, 0.25H), (W/2, 0.25H), (5W/6, 0.25H), (W/6, 0.8H) and (W/2, 0.8H), on the nearest TopMetal1 strap of each net. On the nearest straps of the frozen outline that gives the locked taps of the table above. The notch starts at x = 2,366.88 um and y = 1,273.86 um, so no tap lies over it.

The power virus draws about 59 mW. The first estimate of 110 mW assumed two butterfly units, with two spectrum SRAMs read and two written in every cycle of a pass (9.7 and 11.8 mW each when busy at 106 MHz), the reference banks read at most every other cycle and about 60 mW of logic. With one unit a pass reads its source SRAMs in one cycle of each butterfly pair and writes its destination in the other, so a spectrum SRAM is enabled in at most half the cycles of a pass. The reference banks are read only in the band mean and the band's first row pass. Over the virus the spectrum SRAMs are enabled in 18 to 29% of the cycles and the reference SRAMs in 0.4%, which at the Liberty's access energies gives 20.1 mW (run 12). Their other pins add 2.0 mW, and the logic draws 36.8 mW, of which 8.2 mW in the clock network, 19.0 mW in registers and 9.6 mW in combinational cells (sign-off, run 10).

The sign-off reports 43.6 mW for the virus (run 10) because it costs the SRAM accesses at 4.8 mW. It weights each access state of a macro (`A_MEN` with `A_WEN` or `A_REN`) by the product of the pins' duties, as though they were independent, which counts about a quarter of the accesses. The project's own estimate on the routed netlist does the same, so we judge the drop at the counted load.

The limit is 2% of drop at 1.25 times the virus's load, and static drop is linear in current, so the limit at the virus's own load is 1.6%. The inner corner is fed from one side only, because the straps end at the notch, and the east end of the lower band is far from every tap, so both are expected hot spots.

Release 1.2's grid carries what release 1.0's IR ECO added where its drop was worst. In front of each of the north spectrum row's four pin edges (from 30 to 100 um below the macros) and at the inner corner (from 150 um west to 35 um east of it, and from 25 um below to 50 um above the notch's edge), every gap between two TopMetal1 straps gets a strap of its own, on the net of the strap west of it. Each new strap runs between the Metal5 straps of its net just outside the window, joins every Metal5 strap that it crosses, and gives every Metal1 rail of its net below it a second stack. That adds 104 straps and 1,248 stacks (`flow/power_grid.tcl`). The clock tree stage spreads the bunched clock buffers in the pin-edge windows at a 12 um pitch before the repairs, as the IR ECO did on the routed database. The drop of release 1.2 is in the runs table (run 21).

The routed block of run 10 draws 43.6 mW under the virus at sign-off. The worst drop is 0.40% on VSS, at a spot beside the inner corner, and 0.34% on VDD in the engine's channel under the north spectrum row. The east end of the lower band stays at 0.12%. At the counted 59 mW the worst drop scales to about 0.54%. Our own estimate from the routed netlist puts the BIST run at 70.7 mW against 36.6 mW for the virus by the same method, since BIST keeps four SRAMs busy in every cycle. Static drop scales with current, so BIST's drop is estimated at about 0.76%, still within the 1.6% limit. It rests on scaling, because the sign-off's drop analysis runs only the virus.

Releases
--------

Release 1.0 is the frozen database and its IR ECO. Release 1.1 is a functional ECO on the IR ECO database of 1.0, which keeps its placement, clock tree and routing and changes only the logic that its fix needs: the history's clear on the BIST exit's last edge (R35). Release 1.2 is a new layout, synthesized anew from release 1.2's RTL, in the same outline with the ports, pins and taps that the chip has integrated from release 1.1. Its RTL differs from release 1.1's only in the reset bypass, which becomes the kit's `sg13g2_mux2_1`, kept through synthesis (R40), and its flow designs in what the IR ECO and release 1.1's ECO added: the straps at the hot spots, the spread clock buffers, the spare cells and the clearance at the outline.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 keeps every limit of the specification and adds targets taken from release 1.1 as signed off (run 18): 736,233 um2 of cells, 48,764 placed cells and 44.85 mW under the power virus. They are goals of the sign-off's configuration (`signoff/gingham_trk_1_2.toml`) and rows of the README's table.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - derivation
   * - cell area
     - at most 699,000 um2
     - 5% below release 1.1's 736,233 um2
   * - power under the virus
     - at most 43.9 mW
     - 2% below release 1.1's 44.85 mW, on the same virus test and window
   * - placed cells
     - at most 45,000
     - release 1.1 placed 48,764 for 37,936 cells of synthesis, of which 6,630 were ties later shared
   * - setup slack in `func` and `mbist`, slow corner
     - at least +0.15 ns
     - enough for the gap between the flow's timer and the sign-off's that the flow's margins must cover, without the +0.607 ns that release 1.1 kept
   * - hold slack at every corner
     - at least +0.030 ns
     - release 1.1's worst was +0.039 ns at the fast corner
   * - skew and insertion delay of each clock (`make clock-report`)
     - at most 0.6 ns and 3.0 ns
     - release 1.1: 0.309 and 2.122 ns for `clk_core`
   * - drop of each rail, DRC, LVS, antennas
     - the specification's limits, 0 and clean
     - as every release
   * - strip and latency cycles of the bench
     - 66,859 and 40,911
     - release 1.1's, since function does not change

A target that three different, well-founded attempts miss stays on the sign-off's pending list with its best figure and its cause. The cell area and the placed cells stand there (run 20).

Release 2.0
~~~~~~~~~~~

Release 2.0 is the block with two butterfly units, which the schedule and the power virus were first planned for. It takes release 1.1's place in the chip: the same outline, ports, pins, pin order and taps, so the chip can take either release. Its RTL is release 1.2's with `N_BFLY` = 2, and its flow is release 1.2's, with the grid's straps placed again from its own drop map.

The unit count is the default of `N_BFLY` in `rtl/gingham_trk.sv`, set there once. Synthesis reads it with the RTL, `trk_regs` reports it in the low nibble of the ID register (`0x47540102` at two units), and the sign-off's bench reads the ID register and scales its cycle checks by it, so the bench needs no setting of its own. `trk_fft` drives the two crossbar lanes from one unit each, where one unit filled both in alternate phases and held the first result in a register (`g_one`). The crossbar has two lanes at either count and is registered at both ends, so its paths keep their form: SRAM read data to the wrapper's register, to the crossbar's, to a unit's input register, and a unit's output register through the crossbar's write register to the SRAM. What changes is that both lanes carry data in every cycle of a pass, and that `trk_peak` takes the magnitudes of both lanes.

With two units the strip takes 34,443 cycles and the latency is 20,782 cycles in the bench (run 11), half of the one-unit figures and within the specification's 45,000 and 24,000.

Size
^^^^

Synthesis of the two-unit RTL gives 46,776 cells and 664,309 um2 of cells, against 37,631 and 558,404 um2 with one unit. Release 1.2's layout added 163,422 um2 to its synthesis (run 21), and at two units the repairs have more paths to mend, so we plan on about 840,000 um2 of cells after scan, trees, hold and repair, about 57,000 placed cells, and utilization over the L of (2,711,979 + 840,000) / 6,526,390 = 54.4%. The outline stays as frozen. The specification's 53% sized it at RTL freeze for one unit, and in the same L two units need 54.4%, or 54.9% at the cell area target below, which the floorplan check holds for release 2.0 in place of 53%. Beside the macros the L leaves 3,814,411 um2, of which the cells would take 22%, so the lower band's channel rather than the outline sets the room.

Placement of the second unit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each unit's butterfly, with its four 16 x 16 multipliers, reads both words of a pass from the crossbar and writes both back, and both units read the same twiddle and exponent state. Both therefore belong in the central channel between the spectrum rows, beside the crossbar's lanes, as the single unit did. The channel is 517.8 um high between the rows (y from 378.04 to 895.86 um) and 3,470 um long, with 437.8 um of rows inside the halos. The data flow runs along it from west to east: the window, north of the channel, feeds the first row pass, the units transform, the peak search takes the last inverse pass, and the fit at the channel's east end sends the correction to the planner pins. The first placement of the two-unit netlist keeps that order, with cells given the unit of their registers:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre (um)
   * - butterfly unit 0
     - 9,322
     - 111,602
     - (808, 671)
   * - butterfly unit 1
     - 9,324
     - 111,903
     - (1,443, 593)
   * - peak search
     - 4,144
     - 64,858
     - (1,817, 600)
   * - crossbar
     - 4,165
     - 68,439
     - (1,498, 864)
   * - motion fit
     - 5,328
     - 94,868
     - (2,510, 791)

Unit 1 lies beside the peak search, with which it shares 487 nets (154 for unit 0), since the last inverse pass's magnitudes come from both lanes and unit 1's reach the peak's adders last. The crossbar lies along the north row's pin edge, between the units and the north row's read registers. The units' own nets stay in the channel, whose horizontal tracks on Metal3 and Metal5, at the 0.48 um pitch less the global route's reserve of 15%, number about 900 a layer across its height (fewer on Metal5, which also carries the grid's straps), and the congestion map of the global route shows whether they suffice. What limits it is vertical: only 632 nets cross the north row (787 in run 16), through gaps of 424, 464 and 283 tracks, and the south row is crossed only by the 128 register and test port nets. We keep the placer's choice and judge it by the congestion map of the global route.

Power virus and grid at two units
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With two units a pass reads two spectrum SRAMs and writes two in every cycle, as the first estimate of 110 mW assumed, and both units and their multipliers are busy in every cycle of a pass. The sign-off counts SRAM accesses by the product of the pins' duties (see Power grid), and both the enable's and the read or write pin's duties double, so the counted access power of every spectrum macro about quadruples. From release 1.2's 42.3 mW (run 21: clock 7.9, registers 18.8, combinational logic 8.8, SRAMs 6.8, of which about 4.8 mW counted access) we plan on about 63 mW: the counted access power rises by about 14 mW, the butterflies' share of the logic doubles, and the clock and registers grow with the 1,900 added flops. `make virus-duty` reports each SRAM's duty and the units' issue rate over the virus.

The drop scales with current. Release 1.2 dropped 0.281% on VDD and 0.300% on VSS at 42.3 mW, so 63 mW gives about 0.45%, and the worst spot, beside the inner corner and in the engine's channel under the north row, may rise faster because both units draw there. With every access costed at the Liberty's full energy, two spectrum macros read and two written in every cycle of a pass draw 43.0 mW, and the virus's whole load is then about 80 mW, which scales to about 0.57%. Both lie well within the limit of 1.6%. The grid keeps release 1.2's added straps in front of the north row's pin edges and at the inner corner. The first two-unit layout's drop map, from the sign-off's drop analysis, decides whether the channel needs more: where a rail's worst pin in the channel lies more than 0.1 points above the channel's median pin, each TopMetal1 gap over that spot gets a strap of its own, as at the pin edges. That layout drew 66.2 mW under the virus and put both rails' worst pin below the north row's second macro, between the two units: 0.42% on VDD and 0.44% on VSS, 0.16 and 0.18 points above the channel's medians of 0.26% (run 22). The grid script therefore adds a window from the first north macro's east edge to the third one's west edge, and from the channel's middle to 30 um below the north row, found from the macros' positions.

The BIST run keeps four SRAMs busy in every cycle at either unit count, so its load does not change, but at two units the virus, with as many SRAM accesses and both units busy, becomes the block's highest load in place of BIST.

Targets of release 2.0
^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 keeps every limit of the specification. Its own targets are goals of `signoff/gingham_trk_2_0.toml` and rows of the README's table.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - derivation
   * - sign-off
     - SIGNOFF PASS in `func`, `shift` and `mbist` at the slow, typical and fast corners
     - with the `[frozen]` table that keeps release 1.1's ports, pins, pin order and outline
   * - butterfly units in the ID register
     - 2
     -
   * - strip period and latency in the bench
     - at most 34,500 and 20,800 cycles
     - run 11's two-unit RTL: 34,443 and 20,782 cycles
   * - setup slack in `func` and `mbist`, slow corner
     - at least +0.15 ns
     - as release 1.2
   * - hold slack at every corner
     - at least +0.030 ns
     - as release 1.2
   * - cell area
     - at most 870,000 um2
     - release 1.2's 721,826 um2 (run 21) and the second unit's 118,400 um2 between runs 06 and 07 make about 840,000 um2, with 3.5% in hand
   * - placed cells
     - at most 60,000
     - release 1.2's 47,156 and the second unit's 9,925 make about 57,100, with 5% in hand
   * - power under the virus, both units and all SRAMs as busy as the design allows
     - reported by group
     - `make virus-duty` at two units, and each rail's drop within the locked limit with no IR ECO
   * - skew and insertion delay of each clock (`make clock-report`)
     - at most 0.6 ns and 3.0 ns
     - as every release
   * - utilization over the L
     - at most 54.9%, reported
     - the macros and the cell area target over the frozen L, held by the floorplan check
   * - DRC, LVS, antennas
     - 0, clean and clean
     - as every release
   * - `make routed-timing` against the sign-off
     - within 50 ps of setup and 20 ps of hold at every mode and corner
     - as release 1.2

A target that three different, well-founded attempts miss stays on the sign-off's pending list with its best figure and its cause.

Release 2.0 met every target in run 23: 839,964 um2 and 57,100 cells, +0.228 ns of setup and +0.069 ns of hold, 66.11 mW with 0.362% and 0.430% of drop, 54.4% of the L, and the bench's 34,443 and 20,782 cycles.

Release 3.0
~~~~~~~~~~~

Release 3.0 is release 2.0 at 120 MHz, a faster speed grade for the same place in the chip. It has the same function, units, twelve SRAMs, outline, ports, pins, pin order and taps, with `clk_core` at 8.333 ns and `axil_clk` at 16.666 ns, still divided by two from `clk_core` outside the block. The pixel clock, scan shift, the uncertainties, every port budget in ns and the drop limit stay as they are. The sign-off configuration is `signoff/gingham_trk_3_0.toml` with the 120 MHz limits, its own design file (`design_3_0.json`) and its own mode constraints (`constraints/*_3_0.sdc`). Release 2.0 keeps its design file and constraints, so nothing made for release 3.0 moves it.

Release 2.0 at 120 MHz
^^^^^^^^^^^^^^^^^^^^^^

Release 2.0's signed-off database (run 23), timed at the slow corner with the sign-off's parasitics and the 120 MHz constraints, misses by 0.872 ns with 62.4 ns of total negative slack, and 603 endpoints lie short of +0.15 ns, the same in `func` and `mbist` (run 24). Release 2.0 closed at +0.228 ns with the slack above its margins given back to area, so the 1.1 ns shorter period must come mostly from the design. The groups, each with the worst path:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ns)
     - cause
   * - butterfly products (`u_bfly.p_rr`, `p_ii`, `p_ri`, `p_ir`)
     - 206
     - -0.872
     - logic depth: four 16 x 16 products in one stage, 43 cells
   * - butterfly product sums (`u_bfly.q_re`, `q_im`)
     - in the above
     - -0.111
     - logic depth: a three-input 34-bit sum
   * - peak magnitudes (`u_peak.magnitude`)
     - 26
     - -0.770
     - logic depth: the read-back select, two 16 x 16 squares and their sum in one stage, 42 cells
   * - SRAM wrappers (`u_sram.bist_fail`)
     - 213 with the next row
     - -0.537
     - wire and depth: the BIST controller's expected word reaches all eight wrappers and is compared there in the same cycle
   * - SRAM read registers (`u_sram.dout`)
     -
     - -0.491
     - SRAM timing: 7.7 ns of clock to DOUT with the SRAM clocked with, or after, its read registers
   * - configuration copy in `trk_ctrl` (`gain_*_q`, `peak_min_q`)
     - 34
     - -0.533
     - logic depth: 14 levels of state decoding into the load enable of 96 registers, and hold delay cells on their inputs from `axil_clk`
   * - fit sums (`u_fit.sum_ksx_q`)
     - 5
     - -0.426
     - logic depth: a product and a sum, 45 cells
   * - refinement (`u_peak.fx`, `fy`)
     - 18
     - -0.349
     - logic depth: the parabolic refinement's arithmetic, 41 cells
   * - window products (`u_window.product_low`, `scaled`)
     - 8
     - -0.329
     - logic depth: the coefficient product, and the mean subtraction and scaling, 38 and 47 cells
   * - cross-lane maximum (`u_fft.pass_max`)
     - 17
     - -0.207
     - logic depth: the units' output maxima compared and held, 52 cells
   * - register slave (`u_regs.gain_x_q`, `peak_min_q` from `axil_wvalid`)
     - 9
     - -0.832
     - port budget and hold cells: 3.9 ns of hold delay cells on the write path, from the register port's hold repair, in 16.666 ns less 7.5 ns
   * - crossbar write data, accumulator, window mean
     - 67
     - -0.040 to +0.10
     - within reach of the repair

The register slave's path has 4.5 ns of logic in the 8.9 ns that its budget leaves, and the layout repairs it by keeping the hold cells off the long branch. Every other group of logic depth gets a pipeline stage, and the SRAM read path gets a clock lead.

Pipeline stages
^^^^^^^^^^^^^^^

Each stage is placed where it cuts the path in about half, so that no stage needs more than about 6.5 ns of logic at the slow corner. A stage moves every count that assumes its unit's latency, and each moved count is tested at its new depth.

.. list-table::
   :header-rows: 1

   * - unit
     - stage
     - hazard and counts that move
     - cycles
   * - `trk_bfly`
     - each 16 x 16 product as two 16 x 8 partial products, split at bit 8 of the twiddle (stage 1); a high and a low sum, the rounding in the low one (stage 2); the product sum (stage 3). The butterfly's fixed shift by 14 needs no clamp, and the product's shift and saturation run beside it; the output maximum compares six pairs side by side
     - the unit's latency grows from 4 to 5: writes and the peak feed move from stage 11 to stage 12 of `trk_fft`'s pipeline, the end of a pass and its maximum from stage 12 to 13, and a dependent pass starts only after that
     - one a pass
   * - `trk_fft`
     - the running maximum and the lanes' maxima compared in one step; the bank parity of the read and write words registered a stage early
     - none besides the butterfly's
     - none
   * - `trk_window`
     - the first group of four takes its pixel word as it arrives, which frees a stage; the 9 x 16 product split at bit 8 of the scale; each mean-scaling step over two cycles
     - samples still reach the butterflies at stage 7; the window's gated clock runs only in the cycles it did before, which the window clock checker holds over the twelve bench runs
     - four a band at bands 0 and 7
   * - `trk_peak`
     - the selected operands, then the squares, registered ahead of each magnitude; the refinement's quotient registered before the offset; the state decode ahead of the shared adder registered
     - the search settles 5 cycles after the pass (3 before) and loads in 6 (4 before); the read-back word is still taken 4 cycles after its request
     - 16 a refined strip
   * - `trk_ctrl`
     - the configuration copy's load strobe registered
     - the copy is taken one cycle after the core decides to start a strip, before any unit reads it; a register write that meets that point goes to this strip or the next (gingham-trk interface, Register port)
     - none
   * - SRAM wrappers and `trk_mbist`
     - the compare registered as one mismatch flag a byte, then the fail flag
     - the fail flag is set one cycle later, and the controller's drain grows from 5 to 6 cycles; functional `A_MEN` stays low a cycle before and after `A_BIST_EN` changes
     - one a BIST run
   * - `trk_fit`
     - the history entry, then its product, registered before the sums
     - the sum phase ends at index 9 (7 before)
     - two a fit

A deeper butterfly lengthens the wait between dependent passes, because each pass of a transform needs the previous pass's scaling decision. The pass sequencer therefore starts a dependent pass only when the previous pass's last word is written and its maximum registered, counted from the unit's depth, and the engine's unit bench checks at every pass boundary that the pipeline is empty, that the maximum equals the largest component written and that the next read comes after the last write (it fails 114 times with the end of a pass one cycle early, while every result still matches). The stages add 555 flops in the peak search, fit, control and wrappers and about 580 in the FFT and window.

SRAM read path at 120 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^

The 1024x64 SRAM's clock to DOUT at the slow corner is 7.27 to 7.58 ns in its Liberty, 7.70 to 7.75 ns on release 2.0's routes with the late derate. The read register's setup takes 0.33 ns (0.45 ns behind a slow DOUT edge) and the uncertainty 0.3 ns, so with the SRAM clocked with its read registers the path has no slack at 8.333 ns: on release 2.0's database at 120 MHz it read -0.205 ns where the SRAM arrived 0.21 ns after its registers and -0.491 ns where a repeater pair stood on DOUT (run 24). Its slack is about the lead of the SRAM clock over the earliest of its read registers, less the derate on the clock paths that are not shared: a lead of 0.35 ns leaves +0.183 ns before those derates and about +0.145 ns after them, under the +0.15 ns target and under the routed stage's +0.18 ns (R70). Release 3.0 therefore plans a lead of at least 0.42 ns at the slow corner over the earliest read register, with every read register by its DOUT pin and no cell between.

The clock tree builds the lead. After the tree, each SRAM whose clock pin leads its earliest read register by less than 0.42 ns at the slow corner is moved up the tree, with its BIST clock pin, to the lowest branch from which a buffer of their own, beside the pins, reaches them at least 0.5 ns ahead, and an old leaf buffer goes when nothing else hangs on it. A branch is a tree level of 0.2 to 0.4 ns, and a buffer whose lead, timed again, is still short climbs one more, so the lead ends between 0.42 and 1.0 ns. `make clock-report` lists the lead of each SRAM at the slow and fast corners beside skew and insertion at the registers and fails when a lead at the slow corner lies outside 0.42 to 1.0 ns. The lead is not skew at the registers.

The lead costs the SRAM inputs as much setup. Their registers are the crossbar's and the wrappers' BIST registers, with about 5 ns to spare at 9.433 ns in release 2.0, so at least 2.9 ns remain at 8.333 ns with 1.0 ns of lead, against the largest input setup of 0.97 ns at the slow corner (0.69 typical, 0.51 fast). The input hold, up to 1.38 ns at the slow corner and 0.64 ns at the fast corner in the Liberty's tables, needs as much less delay. At the fast corner the lead is about 0.6 of the slow corner's and the SRAM's clock to DOUT 2.67 ns, so neither the read path's setup nor its hold is at risk there. The 512x64 SRAMs' clock to DOUT is 0.9 ns shorter and takes the same lead.

Cycles
^^^^^^

The locked bench runs at the design file's first period, so at 8.333 ns the pixel input's 512 beats a strip at 50 MHz take 1,229 core cycles where they took 1,086 at 106 MHz. Release 2.0's RTL in the bench at 8.333 ns gives 34,583 cycles a strip, 140 more than at 9.433 ns (34,443), and the same latency of 20,782 cycles (run 24). Each added cycle in a pass's drain costs 37 cycles a strip, since a strip has 37 passes, and 25 cycles of latency, since 25 passes follow the last pixel. The butterfly's stage adds one a pass, the window four a band at the edge strips, the peak search 16 and the fit two after the last pass, so we planned on about 34,660 cycles a strip and 20,860 of latency; the release 3.0 RTL gives 34,638 and 20,825 in the bench (run 25), against bounds of 35,000 and 21,200 (292 us and 177 us at 120 MHz, against release 2.0's 325 us and 196 us).

Size
^^^^

Release 2.0's RTL synthesized at 8.333 ns gives 48,387 cells and 678,165 um2 of cells, against 46,776 and 664,309 um2 at 9.433 ns, and its placement at 120 MHz holds 792,690 um2 of cells before the tree (run 24). The stages add about 1,160 flops at 64 um2 each with scan, about 74,000 um2, and the repair at the shorter period adds more, so we plan on about 930,000 um2 of cells and 64,000 placed cells. The bounds are 960,000 um2 and 67,000 placed cells. The limits' `cells` of 62,000 is the sign-off's size setting, which it holds against the synthesized cells (at most 1.5 times it), not a bound on placed cells; release 2.0 synthesized 46,764 cells (run 23). The floorplan check's ceiling is the macros and the area bound over the L: (2,711,979 + 960,000) / 6,526,390 = 56.3%. The outline is unchanged and the central channel already carries both units, so the congestion map of the global route decides the placement before any detailed route.

Power and drop at 120 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^

Dynamic power scales with the clock and the added flops. Release 2.0 drew 66.11 mW under the virus (clock 8.46, registers 22.32, logic 14.49, SRAMs 20.84, run 23), so 120 MHz gives about 74.8 mW, and the flops add about 5% to the clock and register groups, about 78 mW. The bench, and so the virus's activity, runs at the grade's period, since the sign-off gives the locked bench `+period_ns` from the first clock of the design file, and `make virus-duty` runs at that period too. The drop scales with current: release 2.0's 0.362% on VDD and 0.430% on VSS give about 0.43% and 0.51%, within the locked 1.6%, so no IR ECO is planned and the grid keeps release 2.0's straps unless the first layout's drop map asks for more.

Crossings
^^^^^^^^^

The pixel FIFO's read pointer can step on consecutive core edges, when the core drains a full FIFO. A bound of one core period on each of its bits, which ignores the launching registers' clock arrivals, then lets a bit launched 0.3 ns late on the clock tree arrive after its neighbour's next change, so that a `pix_clk` edge takes bits of two successive values (R69). Release 3.0 therefore bounds every Gray pointer bit and flush handshake level at half the mode's `clk_core` period, 4.17 ns in `func` and `mbist`, which with the 0.6 ns skew target keeps each bit's value settled before the next one can start. The FIFO word, read only after its write pointer has passed the synchronizer, stays bounded by one core period. Both come from the mode's `clk_core` period in the constraints, not from a typed-in 9.433 ns as in release 2.0's constraints.

Repair margins of release 3.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 3.0 keeps release 2.0's margins: 0.3 ns of setup and 0.1 ns of hold after the tree, 0.1 ns on the global routes, and 0.30 ns of setup and 0.09 ns of hold after the detailed route, raised by the routed stage's scaled rounds by the measured gap between its own and the scaled reading. On release 3.0's layouts that gap was 283 ps, and the sign-off read 42 ps below the scaled reading on a path of the window's mean subtraction, where release 2.0's read 16 ps above it (run 25, layout e: +0.199 ns scaled, +0.157 ns at sign-off). The scaled aim is therefore +0.20 ns, the target and 0.05 ns in hand, in place of +0.18 ns: on the released layout the second round aimed at 0.483 ns, read +0.429 ns on its own extraction and +0.207 ns scaled, and the sign-off read +0.165 ns (run 26).

Targets of release 3.0
^^^^^^^^^^^^^^^^^^^^^^

Release 3.0 keeps every limit of the 120 MHz grade. Its own targets are goals of `signoff/gingham_trk_3_0.toml` and rows of the README's table.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - derivation
   * - sign-off
     - SIGNOFF PASS in `func`, `shift` and `mbist` at the slow, typical and fast corners
     - with the `[frozen]` table that keeps release 1.1's ports, pins, pin order and outline
   * - butterfly units in the ID register
     - 2
     -
   * - strip period and latency in the bench at 8.333 ns
     - at most 35,000 and 21,200 cycles
     - release 2.0's RTL at 8.333 ns, 34,583 and 20,782 cycles, and the stages' drain (see Cycles)
   * - setup slack in `func` and `mbist`, slow corner
     - at least +0.15 ns
     - as release 2.0
   * - hold slack at every corner
     - at least +0.030 ns
     - as release 2.0
   * - cell area
     - at most 960,000 um2
     - about 930,000 um2 (see Size), with 3% in hand
   * - placed cells
     - at most 67,000
     - about 64,000, with 5% in hand
   * - utilization over the L
     - at most 56.3%, reported
     - the macros and the cell area bound over the frozen L, held by the floorplan check
   * - power under the virus at 120 MHz, both units, the magnitude multipliers and all SRAMs as busy as the design allows
     - reported by group
     - `make virus-duty` at 8.333 ns, and each rail's drop within the locked limit with no IR ECO
   * - skew and insertion delay of each clock, SRAM lead (`make clock-report`)
     - at most 0.6 ns and 3.0 ns; lead 0.42 to 1.0 ns at the slow corner
     - as every release; the lead from the SRAM read path
   * - DRC, LVS, antennas
     - 0, clean and clean
     - as every release
   * - `make routed-timing` against the sign-off
     - within 50 ps of setup and 20 ps of hold at every mode and corner
     - as release 2.0

A target that three different, well-founded attempts miss stays on the sign-off's pending list with its best figure and its cause.

Release 3.0 met every target in run 26: SIGNOFF PASS, 931,232 um2 and 59,498 placed cells, 55.8% of the L, +0.165 ns of setup and +0.052 ns of hold, 77.47 mW under the virus (clock 11.53, registers 29.40, logic 13.21, SRAMs 23.34) with 0.429% and 0.460% of drop, SRAM leads of 0.529 to 0.892 ns at the slow corner, and the bench's 34,638 and 20,825 cycles (288.6 us and 173.5 us). The stages added 1,171 scan flops, and the cell area came 1,232 um2 above the planned 930,000 um2.

Release 3.1
~~~~~~~~~~~

Release 3.0 changed what software sees (the strip period, the latency and the core cycle at which the configuration copy is taken), but its ID register reads `0x4754_0102`, as release 2.0's, so software cannot tell the two grades apart. Release 3.1 sets the ID's version field (bits 15:8) to 2, so the ID reads `0x4754_0202`, and changes nothing else that software or the chip sees. Release 3.0 is signed off and the chip may already hold its base layers, so release 3.1 is a metal-only ECO on release 3.0's routed database. No cell is added, removed, moved or resized, fill included, and every change is made with the spare cells that the flow places after the clock tree (Spare cells) and with routing alone.

Release 3.1 is built at commit 8dc7aa8, and the files and targets that this section names are that commit's. There `rtl/` and `tb/` are release 3.0's. `eco/rtl_3_1.patch` changes the ID's value in `trk_regs`, and `make rtl-3.1` applies it to a copy in `build/rtl_3_1`, whose files must match `eco/rtl_3_1.sha256`. The top testbench checks the version field in three places (the first read after a register reset, the reset values and the values after writes) and the gate-level bench in one, so `eco/tb_3_1.patch` moves those four expectations to version 2 in copies in `build/tb_3_1` (`make tb-3.1`, held to `eco/tb_3_1.sha256`). The design file `design_3_1.json` names both copies at release 3.0's periods (8.333, 16.666 and 20.0 ns), and every bench target on release 3.1's netlist takes its benches from it. The register unit bench reads the version from `+id_version`, and `make unit-regs-3.1` runs it on the copy.

Start
^^^^^

The ECO starts from release 3.0's routed DEF only after `make release-3.0` has rebuilt it and held its DEF, netlists and GDS to `eco/release_3_0.databases.sha256`, the full hashes of run 27's rebuild, and to the first 16 digits of run 27's record. The ECO's edit step checks the same hashes before it reads the DEF, so a `[frozen]` table against its start also holds release 3.1 to the signed-off base layers.

The ID read path in release 3.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The read data register `r_data_q` loads only on an accepted read (`axil_arvalid` and `axil_arready`, which is low in reset) and is cleared through its D input by the synchronous reset. `scripts/eco_id_nets.py` finds the nets in release 3.0's netlist by their function: it simulates the read path's cone over every read address and random values of every other input, and holds the load condition's inputs where a read is accepted to check the two bits where the ID loads.

.. list-table::
   :header-rows: 1

   * - net
     - function
     - driver
     - loads
   * - `_004954_`
     - the ID's select, `axil_araddr[11:2] == 0`, the only such net
     - `_047262_` (`sg13g2_nor2b_1`)
     - 3
   * - `_021813_`
     - the load condition, `axil_arvalid & axil_arready`, the select of the load mux of bits 8 and three others
     - `_064125_` (`sg13g2_nor2_1`)
     - 4
   * - `_020972_`
     - bit 8's read value ahead of the load mux, 1 wherever the ID is selected
     - `_063284_` (`sg13g2_nand4_1`)
     - 1
   * - `_022352_`
     - bit 9's next value, 0 wherever the ID loads, ahead of two hold buffers to the flop's D
     - `_064664_` (`sg13g2_nand3_1`)
     - 1

Bit 8's D is `(value & load) | (q & keep)` in one `sg13g2_a22oi_1` and an inverter, with `_020972_` on its A1, so the netlist keeps a net ahead of the load mux. Bit 9's load mux is merged into its logic, so bit 9 is changed behind it and gated by the load condition. A change at D of "q xor select" would toggle the held word while `axil_rready` stays low with the address at 0, and leave `0x0000_0300` in reset with the address at 0 (R80). The change is therefore:

- bit 8: the read value passes a `sg13g2_mux2_1` whose select is the ID's select and whose A1 stays on its tie low, so the value is 0 where the ID is selected and unchanged elsewhere;
- bit 9: next_9 | (select & load), as `nand2(inv(next_9), nand2(select, load))`, ahead of the two hold buffers, which stay in every path to the flop.

Four spares do it, all from one cluster. `eco/release_3_1.tcl` takes the free cluster nearest the mean place of the 13 cells that the change joins (2,336, 503 um): cluster 3 in the engine channel, 391 um away, ahead of the register port's clusters 14 (462 um) and 13 (763 um).

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - inputs taken off the ties
     - output
   * - `spare_03_40`
     - `sg13g2_mux2_1`
     - A0 to `_020972_`, S to `_004954_` (A1 stays on `spare_03_tie1_lo`)
     - `eco_3_1_value_8` to `_071922_/A1`
   * - `spare_03_33`
     - `sg13g2_nand2_1`
     - A to `_004954_`, B to `_021813_`
     - `eco_3_1_id_load_n`
   * - `spare_03_37`
     - `sg13g2_inv_1`
     - A to `_022352_`
     - `eco_3_1_next_9_n`
   * - `spare_03_34`
     - `sg13g2_nand2_1`
     - A to `eco_3_1_next_9_n`, B to `eco_3_1_id_load_n`
     - `eco_3_1_next_9` to `hold22715/A`

The select goes from 3 to 5 loads and the load condition from 4 to 5, both within the kit's fanout limit of 8, which the script checks on every net that it touches. The ties `spare_03_tie0_lo` and `spare_03_tie1_lo` drop from 8 loads to 4 and 5. Ten nets are touched: the four above, the four new ones and the two ties.

Timing of the path
^^^^^^^^^^^^^^^^^^

The path starts at `axil_araddr` with 7.5 ns of input delay on `axil_clk` (16.666 ns), about 8.9 ns after the uncertainty and the source latency window. Release 3.0's sign-off parasitics, timed in sign-off's timer (`make id-path-timing` on release 3.0's DEF), give the slack through each net and at each D pin, in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - select: setup, hold
     - load: setup, hold
     - bit 8 D: setup, hold
     - bit 9 D: setup, hold
   * - `func`, slow
     - 1.976, 1.656
     - 3.134, 2.411
     - 1.976, 0.955
     - 1.839, 0.776
   * - `func`, typical
     - 4.597, 0.745
     - 5.225, 1.161
     - 4.597, 0.435
     - 4.527, 0.337
   * - `func`, fast
     - 6.037, 0.232
     - 6.393, 0.482
     - 6.046, 0.124
     - 5.947, 0.068
   * - `shift`, slow
     - 17.410, 2.256
     - 15.089, 3.011
     - 14.889, 1.167
     - 13.963, 1.076
   * - `shift`, fast
     - 21.471, 0.832
     - 20.586, 1.082
     - 20.506, 0.396
     - 20.186, 0.368

`mbist` reads as `func`. Hold is the tight side of the register port: its inputs carry the 0.3 ns window of `axil_clk` and already hold delay cells, release 3.0 keeps +0.052 ns at the fast corner, and no cell may be added or resized. The select is therefore taken after the decode, where its earliest arrival already meets hold by 0.232 ns at the fast corner, and every new path runs through the detour to the cluster and back, about 780 um of wire and one or two gates, which only adds delay. The bit 9 D pin's 0.068 ns comes from its own held value and keeps the two hold buffers, with the detour added. Setup has 1.84 ns at the slow corner at bit 9 and 1.98 ns at bit 8, so the detour may cost up to 1.69 ns there. We estimated 0.3 to 0.6 ns for 390 um of Metal3 each way driven by `_1` cells. The sign-off read 1.49 ns at bit 8 and 1.31 ns at bit 9 (run 28): the wires load the select's `sg13g2_nor2b_1` with 98 fF and the read value's `sg13g2_nand4_1` with 56 fF, whose edges then take about 1 ns at the slow corner, so the cost was more than twice the estimate. The path still keeps +0.48 ns at bit 8 and +0.53 ns at bit 9. Its hold at the fast corner rose to +0.370 and +0.341 ns.

Routing
^^^^^^^

Only the ten touched nets are routed again, on Metal1 to Metal4. Metal5 and TopMetal1 carry the grid, and the chip's straps land on TopMetal1, so Via4, Metal5, TopVia1 and TopMetal1 keep every shape and their masks stay. The router can move neighbours and clock trunks when it routes on a routed database, so the ECO routes in a scratch session (`eco/release_3_1_route.tcl`): every net but the touched ones becomes fixed special wiring in a copy of the edited DEF (`scripts/eco_hold_nets.py hold`), the router takes the touched nets, and their wiring is spliced into the edited DEF, where every other net keeps its wiring to the character (`scripts/eco_hold_nets.py splice`). No repair runs. An antenna violation on a new route is fixed by a change of layer near the gate, never by a diode, which would be a new cell. The masks that change are those of Metal1 to Metal4 and Via1 to Via3, where the touched nets' old and new wires lie.

The edited netlist is proved equal to release 3.1's RTL by the equivalence checker before the route, guided by release 3.0's synthesis, and the final database's netlist must be the proved one, line for line.

Targets of release 3.1
^^^^^^^^^^^^^^^^^^^^^^

Release 3.1 is signed off at release 3.0's locked limits (`signoff/gingham_trk_3_1.toml` includes `signoff/gingham_trk_3_0.limits.toml`). `files.synth` is release 3.1's RTL synthesized again, and `[frozen]` starts from release 3.0's routed DEF and keeps its ports, pins, pin order, outline, base layers and clock tree, and the layers Via4, Metal5, TopVia1 and TopMetal1. Its goals are release 3.0's figures of run 26 as bounds:

.. list-table::
   :header-rows: 1

   * - target
     - bound
   * - sign-off
     - SIGNOFF PASS in `func`, `shift` and `mbist` at the slow, typical and fast corners, and under the release bars
   * - butterfly units, strip period and latency at 8.333 ns
     - 2; at most 34,638 and 20,825 cycles
   * - setup slack in `func` and `mbist`, slow corner; hold slack at every corner
     - at least +0.15 ns; at least +0.030 ns
   * - cell area and placed cells
     - at most 931,232 um2 and 59,498
   * - cells added, removed, resized and moved (the frozen check's figures)
     - 0 each, with the nets rerouted reported
   * - skew and insertion delay, SRAM lead; power under the virus and each rail's drop
     - at most 0.6 ns and 3.0 ns with the tree unchanged, lead 0.42 to 1.0 ns; drop within the locked limit with no IR ECO
   * - DRC, LVS, antennas
     - 0, clean and clean
   * - `make routed-timing` against the sign-off
     - within 50 ps of setup and 20 ps of hold at every mode and corner

If the change cannot be made in metal with the spares of release 3.0 after three different, well-founded attempts, this section records why, the item stands in the sign-off's pending list with its best figure, the chip keeps release 3.0, and the base layers stay unchanged.

Release 3.1 met every target in run 29: SIGNOFF PASS and SIGNOFF PASS under the release bars, no cell added, removed, resized or moved, ten nets rerouted on Metal1 to Metal4, +0.165 ns of setup and +0.050 ns of hold, +0.484 ns of setup and +0.341 ns of hold on the ID path, and every other figure as release 3.0's.

Release 3.2
~~~~~~~~~~~

Release 3.2 closes the pixel port when the core enters reset. In releases 1.0 to 3.1 the pixel side learns of a core reset only from the core's flush request, which the core raises at its first edge inside the reset and which then crosses a two-flop synchronizer on `pix_clk`. The skid buffer keeps accepting beats until the request arrives, up to the third rising `pix_clk` edge after the core's entry into reset, and the flush then drops them, so the front end counts as delivered beats that the block threw away.

In release 3.2 the core's reset, taken after its test bypass (so in test mode the `rst_core_n` pin itself, which the tester holds high in `shift`), clears both flops of the flush request's synchronizer (`trk_sync_clear`) at once, and `flush_req_pix_q` takes the request at the next rising `pix_clk` edge. The pixel side sees the clear only through that register, so `pix_tready` still changes only on rising `pix_clk` edges, and at once only when `pix_rst_n` asserts, as the interface requires. The port therefore closes at the first rising `pix_clk` edge after the core enters reset, and a beat offered at that edge can still be accepted and is dropped with the FIFO. No design can do better while `pix_tready` changes only on edges of an asynchronous clock: the first edge after the entry carries the value set at the edge before it. In the netlist the clear reaches `flush_req_pix_q` up to the `clk_core` insertion delay (at most 3.0 ns), the bound on the clear's wires (half the core period, 4.17 ns) and the clear's arc to Q after the core's entry edge at the pins, so where the first rising `pix_clk` edge comes within 8 ns of that edge the port closes at the second, and at most two beats are dropped. The request register on the core side is kept active low (`flush_idle_q`), so that the synchronizer's clear, which sets it to "requested", is the flops' reset value, and synthesis maps it to the kit's reset flops, which scan replaces as any other.

This is the only place where a flop of one domain takes an asynchronous clear from another domain's reset. The clear's assertion only forces a level that `flush_req_pix_q` samples with a whole `pix_clk` cycle to settle. At its release the request at the synchronizer's input already holds the cleared level, since the core's request falls at the first core edge inside the reset and stays low until the pixel side acknowledges, after the release. For a reset of exactly one core cycle the release and the request's fall come on the same core edge, and the first stage can take the old level once. The pixel side then lowers its request for one `pix_clk` cycle and raises it again, so it acknowledges twice. The core, whose request is already idle, clears its read side once more at the second acknowledge, while the FIFO is still empty, because the pixel side keeps its side clear while either its request or its acknowledge is high. The pixel side leaves its clear only after the last acknowledge falls, and the core leaves its clear only when it sees that fall, so the two sides end in the same order as after any other reset.

The constraints (`crossings_3_0.sdc`) bound the wires from the core's reset register to the two clear pins at half the core period with the launching clock arrival left out, as the other crossing wires, and leave removal unchecked for the reason above. The clear's own arc to Q is not timed.

The ID reads `0x4754_0202`, as release 3.1's, and nothing else that software sees changes. Release 3.2 is a new layout of `rtl/` by `flow/`, as release 3.0 was, in release 1.1's outline with release 1.1's ports, pins and taps. An ECO on release 3.1's database would have had to hang a spare register on the `pix_clk` tree and in a scan chain, change the synchronizer's register polarity and carry the core's reset across the die to the pixel side in metal, while the flow lays the block out again in minutes with every check that a new layout gets. Release 3.1's ECO scripts, its RTL patch and its sign-off configuration stay in the tree, outside the build and CI, and run at commit 8dc7aa8, which also lays out release 3.0. Its bench patch stays in use: `tb/` is the locked top testbench and expects version 1, so release 3.2's design file names the copies that `eco/tb_3_1.patch` moves to version 2.

`make unit` runs the pixel input's unit bench, which resets the core 100 times with a beat offered in every cycle, at both core periods, five reset lengths and ten phases of the entry against `pix_clk`. It fails a beat accepted at any rising `pix_clk` edge of the core's reset after the first, and any change of `pix_tready` between `pix_clk` edges other than the fall at a pixel reset. `make unit-pix-fault` runs it on release 3.0's pixel input, where it must fail. The bench has no delays, so it holds the RTL to the first edge; the netlist's second-edge case rests on the sign-off's timing of the clear pins.

Targets of release 3.2
^^^^^^^^^^^^^^^^^^^^^^

Release 3.2 is signed off at release 3.0's locked limits (`signoff/gingham_trk_3_2.toml` includes `signoff/gingham_trk_3_0.limits.toml`) with release 3.0's goals (Targets of release 3.0): two units, at most 35,000 and 21,200 cycles, at least +0.15 ns of setup in `func` and `mbist` and +0.030 ns of hold, at most 960,000 um2 and 67,000 placed cells, the SRAM clock lead of 0.42 to 1.0 ns, and `make routed-timing` within 50 ps of setup and 20 ps of hold. `[frozen]` keeps release 1.1's ports, pins, pin order and outline. Its benches are the design file's, `design_3_2.json`, which names `rtl/` and the copies of the benches that expect version 2 (`make tb-3.1`).

RTL of each release
~~~~~~~~~~~~~~~~~~~

`rtl/` holds the release 3.2 RTL. The earlier RTL is kept as differences. `eco/rtl_3_2.patch` is the change since release 3.0, the ID's version and the pixel port's close on a core reset (against commit 8dc7aa8, written by `make rtl-patch`), and `make rtl-3.0` takes it back on a copy in `build/rtl_3_0`, whose files must match `eco/rtl_3_0.sha256`. `eco/rtl_3_0.patch` is the change from release 2.0 to 3.0, the pipeline stages of the 120 MHz grade, and `make rtl-2.0` takes both back on a copy in `build/rtl_2_0`, which must match `eco/rtl_2_0.sha256`. `eco/rtl_2_0.patch` is the change from release 1.2 to 2.0, the default of `N_BFLY`, and `make rtl-1.2` takes three back on a copy in `build/rtl_1_2`, which must match `eco/rtl_1_2.sha256`. `eco/rtl_1_2.patch` is the change from release 1.1 to 1.2, and `make rtl-1.1` takes four back on a copy in `build/rtl_1_1`, which must match `eco/rtl_1_1.sha256`. `eco/rtl_1_1.patch` is the change from release 1.0 to 1.1, and `make frozen-rtl` takes all five back on a copy in `build/rtl_1_0`, which must match `eco/rtl_1_0.sha256`. Each release reads the files of its hash list, so a file that a later release adds (`trk_sync_clear.sv`) is not part of it.

Release 1.0's layout scripts are frozen in `flow/release_1_0`, release 1.2's in `flow/release_1_2`, release 2.0's in `flow/release_2_0`, and `flow/` holds release 3.2's. Releases 1.0 to 2.0 read the design file `design.json` and the 106 MHz constraints (`constraints/func.sdc`, `shift.sdc`, `mbist.sdc` and what they source), which stay as they were; release 3.2 reads `design_3_2.json` and `constraints/*_3_0.sdc`. Releases 3.0 and 3.1 are built at commit 8dc7aa8, whose `make signoff` lays out release 3.0 and writes release 3.1's ECO. `make release-2.0` lays release 2.0 out in `build/layout_2_0` from its RTL copy and holds its DEF, netlists and GDS to `eco/release_2_0.databases.sha256`, the hashes of run 23's databases, and `make release-1.2` does the same for release 1.2 in `build/layout_1_2` with `eco/release_1_2.databases.sha256`, the hashes of run 21's. `make release-1.0` builds the frozen database in `build/layout`, the sign-off's power and drop checks of it and the IR ECO in `build/eco`, and `make release-1.1` builds release 1.1's ECO in `build/eco_1_1` and its reference synthesis in `build/synth_1_1`. Both targets hold their DEFs, netlists and GDS to the hashes of the released databases (`eco/release_1_0.databases.sha256`, `eco/release_1_1.databases.sha256`), which they met byte for byte from a clean checkout (run 20). The merged GDS carries no time stamps, so it repeats byte for byte too. `make signoff` builds release 1.1 first, since release 3.2's frozen ports, pins and outline are read from release 1.1's DEF.

Release 3.2 is laid out in `build/layout_3_2`. A scratch layout of release 3.2's flow goes elsewhere with `BUILD=FOLDER` on make's command line, and the targets that write release folders then refuse to run, as they do when a release folder is named as `BUILD` or when `ECO_START`, `ECO11_START` or the release RTL copies' names are given there. `BUILD` from the environment is refused, because make would silently replace it. The synthesis of releases 1.0, 1.2 and 2.0 checks every file that it reads against its release's hashes, records them beside the netlist, and each later stage of `build/layout`, `build/layout_1_2` and `build/layout_2_0`, their GDS and the ECOs check that record before they run. CI lays release 3.2 out in another folder beside placed `build/layout`, `build/layout_1_2`, `build/layout_2_0` and `build/layout_3_2` and checks that nothing in them changes (`tests/build_isolation.sh`). The sign-off configurations of releases 1.0 to 2.0 stay in `signoff/`, but they are not run whole in this tree: their bench and `rtl` checks would judge their netlists against the release 3.2 RTL.

Functional patch
~~~~~~~~~~~~~~~~

The 1.1 RTL changes one term of `u_ctrl.history_clear_q`'s next state, from `exit_count_q == 0` to `exit_count_q == 1` in `CTRL_BIST_EXIT`. No other term is live in that state, and out of reset the two conditions are complements while `exit_count_q[1]` is low, so the new D is the old D inverted when the state is `3'b101`, `exit_count_q[1]` is low and the core is out of reset. Three cells do that (`sg13g2_nor3_1`, `sg13g2_and3_1`, `sg13g2_xor2_1`), placed beside the register. The reset bypass is release 1.0's in both the RTL and the netlist of release 1.1, and passes the crossing check there, so that ECO leaves it alone. Release 1.2's synthesis keeps the bypass cell, and the crossing check judges it there (run 21).

Spare cells
~~~~~~~~~~~

Release 1.1's ECO added sixteen clusters of spare cells so that the next fix can be metal-only, and release 1.2's flow builds the same clusters once the clock tree is built (`flow/spares.tcl`), so the spare flip-flops, whose clocks are tied low, stay out of the tree. A cluster holds two `sg13g2_nand2_1`, two `sg13g2_nor2_1`, two `sg13g2_inv_1`, an `sg13g2_a21oi_1`, an `sg13g2_mux2_1`, an `sg13g2_xor2_1`, an `sg13g2_buf_2` and one scan flip-flop `sg13g2_sdfrbpq_1`, 176 cells in all, with every input and the flip-flop's clock tied low by three `sg13g2_tielo` of at most eight loads each. The clusters are placed from the SRAMs' positions and the port pins:

.. list-table::
   :header-rows: 1

   * - region
     - clusters
     - spacing
   * - engine channel, halfway between the spectrum rows
     - 6
     - one sixth of the width, 592 um
   * - window's band, between the north spectrum row and the reference SRAMs
     - 2
     - half the reference group's width, 845 um
   * - reference channel, between the reference pairs
     - 3
     - one third of the group's width, 550 um
   * - between the reference SRAMs and the notch, beside the planner pins
     - 2
     - a quarter of the notch's height apart, 423 um
   * - register port, north of the south row's gap
     - 2
     - 300 um
   * - pixel pins on the west edge
     - 1
     -

Every point of the channels is then within about 300 um of a cluster. The cells are dont_touch, and their outputs are left open.

Port diodes
~~~~~~~~~~~

The chip routes to every input pin, and its antenna check sees only what the abstract gives: the metal inside the block and the gate behind the pin. In release 1.2's first whole layout the planner input `plan_in_data[9]` reached its first cell over 166 um of Metal3, since the pin lies on the notch's south edge above the north spectrum row, at a ratio of 198 against the limit of 200, and the stand-in top of `make notch-access` could not route to it within the rule (run 21). Release 1.2 therefore puts an `sg13g2_antennanp` (2.02 um2 of diffusion, which raises the limit from 200 to over 3,200) beside the first cell of each of the 167 input ports, once the repairs on the global routes have placed those cells (`flow/port_diodes.tcl`). Each is named `port_diode_PORT`, kept from later repairs, and keeps a free site on either side. The global and the detailed route stages stop if an input port's net has lost its diode. The abstract then gives each input pin a diffusion area of 2.02 um2. The diodes add 909 um2 and 167 cells.

Shapes at the outline
~~~~~~~~~~~~~~~~~~~~~

Nothing of the block may lie outside the L, since the abstract shows the chip nothing there. The grid drew its TopMetal1 straps to the outer edge of the rails' extents, 0.22 um past the south and north edges, and to 0.63 um past the north edge where they landed the stacks of the top row's rail, which is centred on that edge. A cell's wells and implants reach 0.24 um past its sides, so a cell whose side lies on the outline puts them outside. Release 1.1 cuts the straps and their pins back to the outline, takes out the top row beside the notch (fill only) with its rail and stacks, takes out the fill on the outline, and steps the logic cells on the notch's west edge one site inward. Release 1.2's floorplan keeps release 1.1's rows, whose extent the chip has integrated as the core, and blocks the outermost site of every row at the west, east and notch edges and the whole top row of the upper band for every placement. The grid leaves out that row's outer rail and its stacks, the straps are cut back to the outline, and the routed stage checks that no fill or other cell touches the outline. A first try that trimmed the rows instead moved the core's extent by one site and one row, which the frozen outline check failed (run 20).

Sizes and margins
-----------------

SRAM read path
~~~~~~~~~~~~~~

At the slow corner the 1024x64 macro's clock to DOUT is 7.3 ns (6.4 ns for the 512x64). With 5% late derate that is 7.67 ns of the 9.433 ns period, and the setup uncertainty takes 0.3 ns, which leaves about 1.2 ns for the register's setup, the wire from the pin and the clock's own derate. About 0.9 ns remains with the SRAM clock balanced to the registers, so DOUT goes straight into a register in the wrapper, placed at the pin edge, with no logic before it.

Releases 1.0 and 1.1 padded each SRAM's clock leaf until it arrived with the SRAM's own read registers. The tree builder ends the SRAM leaves up to 0.2 ns ahead of those registers, and release 1.2 keeps that lead. The read path gains it, the SRAM inputs need that much less delay for their hold time, and their setup, from the crossbar's registers, has about 5 ns to spare. The lead is small against the 0.6 ns skew target and is not counted as skew at the registers.

SRAM input hold
~~~~~~~~~~~~~~~

The macros' input hold time is up to 1.05 ns, which no register meets directly at the fast corner. A 1024x64 macro has 283 input pins and a 512x64 macro 281 (functional and BIST), about 3,400 in all, but the byte masks are tied and the BIST inputs are broadcast. Delay cells therefore go once per driving net: about 77 functional nets a macro and about 140 broadcast BIST nets, some 1,100 delay cells, a few percent of the block's cells. In release 1.1, 437 of the 1,709 hold cells drove an SRAM input directly and 844 lay within two cells of one (run 19).

Repair margins
~~~~~~~~~~~~~~

The sign-off extracts the routed wires with the technology LEF's via resistances and times the slow corner on 1.12 times the extracted capacitance and the fast corner on 0.88 times. On release 1.1's database the layout tool, timed as the flow timed it, read 241 ps more setup slack at the slow corner and 94 ps more hold slack at the fast corner than the sign-off (run 19). The causes add up:

.. list-table::
   :header-rows: 1

   * - cause
     - setup, slow (ps)
     - hold, fast (ps)
   * - the platform's wire script puts a tenth of the LEF's resistance on each via
     - 43
     - 43
   * - no scaling of the extracted capacitance by corner
     - 164
     - about 50
   * - the layout tool's extraction gives large nets 2 to 4% less capacitance
     - 34
     - under 4
   * - output delays that count from a register's clock pin take its early arrival and common-path credit
     - at the ports only, 68 to 185 in typical, fast and `shift`
     - under 1

Release 1.2's flow gives the vias the LEF's values at every stage. Each of its repairs times the three modes, `func`, `shift` and `mbist`, at the slow and fast corners with the SRAMs' views, one scene for each with the mode's own constraints, derates and uncertainty. The typical corner is not repaired, since it lies between the two. Repairing all three modes in place of `func` alone cost 6,859 um2 and 895 cells, and gave 51 ps more setup at sign-off, with the extraction below (run 20). The layout tool's present extraction read the capacitance of nets under 5 fF about 6% above the sign-off's extraction of the same DEF, 2.9% at the median, and the routed timing 119 ps below the sign-off's setup at the slow corner on a butterfly path of such nets. Its extraction of an earlier commit, which the flow's stages and the routed timing now use, reads 0.4% above at the median (run 20). Estimates scaled by corner were tried, but global routes then read 0.9 ns worse in setup than the extracted routes of the same layout and the repairs spent 9,000 um2 on it (run 20), so the estimates are not scaled, and each stage's margin is taken from what the next stage reads:

- At the end of placement the setup slack above the repair's own aim goes back to area.
- After the clock tree, setup keeps 0.3 ns and hold 0.1 ns in hand, which covers the global route: on the committed flow's layout of run 20, setup read 0.38 ns after the tree and 0.35 ns on the global routes.
- On the global routes, setup and hold keep 0.1 ns, and the setup slack above that goes back to area (`repair_timing -recover_power`), down to 0.13 ns on that layout. The extracted routes then read 0.04 ns worse, 0.09 ns, and the routed repair takes the few late paths back to its margin, which costs far less than keeping the slack everywhere.
- After the detailed route the repair works on the layout tool's own extraction, unscaled, since the tool's routed repair takes no scaling by corner. On the first whole layout of this flow it read 93 ps more setup slack than the sign-off at the slow corner and 42 ps more hold slack at the fast corner; on the last layout of run 20, with every mode repaired and the earlier extraction, 128 ps and 30 ps. Its margins are the sign-off's targets plus the larger of those gaps and some in hand: 0.30 ns of setup (0.15 + 0.128 + 0.022) and 0.09 ns of hold (0.030 + 0.042 + 0.018). Setup slack above that goes back to area in its first round. The repair prices exactly only the nets near the worst slack and reads the rest quickly, so its setup gap moves from layout to layout: on release 1.2 (run 21) it ended at +0.460 ns against the sign-off's +0.241 ns, 219 ps apart, which the margin does not cover. Its own reading stayed above the margin, and the sign-off kept 91 ps above the target. The routed timing of every mode and corner, on the extraction scaled as the sign-off scales it, agreed within 15 ps.

Release 2.0's first layout showed the same fault: the repair read +0.374 ns of setup where the sign-off read +0.169 ns (run 22, R64). Its routed stage therefore reads func and mbist at the slow corner once more after the repair, on its extraction as it is and scaled by 1.12, and while the scaled reading is under +0.18 ns (the target and 0.03 ns in hand) it repairs again with the setup margin raised to +0.18 ns plus the gap between the two readings. On the released layout the margin rose from 0.30 to 0.429 ns, and the scaled reading of +0.212 ns lay 16 ps below the sign-off's +0.228 ns (run 23). The upper clock nets take the default routing rule, since the sign-off's extraction read them 3 to 10% above the layout tool's under the builder's double spacing, which moved hold at the slow corner by 26 ps (run 22).

`make routed-timing` times every mode at every corner of the routed database in sessions of its own, with the LEF's vias, the capacitance scaled as the sign-off scales it, and the output delays counted from their clock's edge less the arrival that the sign-off takes. Its figures must lie within 50 ps of the sign-off's in setup and 20 ps in hold (`scripts/timing_gap.py`).

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside, after 0.3 ns uncertainty
     - design
   * - pixel stream, 20 ns
     - 9 ns in and out
     - 10.7 ns
     - input skid register and `pix_tready` from a register
   * - planner, 9.433 ns
     - 3.8 ns in, 4.7 ns out
     - 5.3 ns in, 4.4 ns out
     - skid buffer registers on both sides, `plan_in_ready` registered
   * - register port, 18.866 ns
     - 7.5 ns in and out
     - 11.1 ns
     - registered AXI4-Lite channels
   * - planner, 8.333 ns (releases 3.0 to 3.2)
     - 3.8 ns in, 4.7 ns out
     - 4.23 ns in, 3.33 ns out
     - as at 9.433 ns; the output path holds the launching register's clock insertion, about 2.4 ns, with clock to output and wire, so the clock report's insertion bound of 3.0 ns alone does not meet it and the sign-off's port timing judges it (R75)
   * - register port, 16.666 ns (releases 3.0 to 3.2)
     - 7.5 ns in and out
     - 8.87 ns
     - as at 18.866 ns
   * - test port in shift, 40 ns
     - 40% of 40 ns
     - 23.7 ns
     - scan data from the chain's first and last flops
