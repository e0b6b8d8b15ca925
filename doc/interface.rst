gingham-trk interface
=====================

The block has three clock domains and four interfaces: the pixel stream from the SLO front end, the galvo offsets to and from the scan planner, the AXI4-Lite register port and the test port. Arithmetic and control rules are in the specification (gingham-trk specification). This document gives what is seen at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - `clk_core`
     - in
     - 1
     -
     - core clock, 8.333 ns in releases 3.1 and 3.2
   * - `rst_core_n`
     - in
     - 1
     - clk_core
     - core reset, active low, synchronized on `clk_core`
   * - `pix_clk`
     - in
     - 1
     -
     - pixel clock, 20 ns, asynchronous to the others
   * - `pix_rst_n`
     - in
     - 1
     - async
     - pixel reset, active low, asserts asynchronously
   * - `pix_tdata`
     - in
     - 32
     - pix_clk
     - four pixels, pixel `4b+j` of a line in bits `8j+7:8j` of beat `b`
   * - `pix_tvalid`
     - in
     - 1
     - pix_clk
     - beat valid
   * - `pix_tready`
     - out
     - 1
     - pix_clk
     - beat accepted when valid and ready are both high
   * - `pix_tlast`
     - in
     - 1
     - pix_clk
     - last beat of a line (beat 31)
   * - `pix_tuser`
     - in
     - 1
     - pix_clk
     - start of frame (beat 0 of line 0)
   * - `plan_in_valid`, `plan_in_ready`
     - in, out
     - 1, 1
     - clk_core
     - planner's offsets, valid/ready
   * - `plan_in_data`
     - in
     - 48
     - clk_core
     - x in 15:0, y in 31:16, torsion in 47:32, signed
   * - `plan_out_valid`, `plan_out_ready`
     - out, in
     - 1, 1
     - clk_core
     - corrected offsets, valid/ready
   * - `plan_out_data`
     - out
     - 48
     - clk_core
     - same fields as `plan_in_data`
   * - `axil_clk`
     - in
     - 1
     -
     - register clock, 16.666 ns in releases 3.1 and 3.2, the core clock divided by two outside the block
   * - `axil_rst_n`
     - in
     - 1
     - axil_clk
     - register reset, active low, synchronized on `axil_clk`
   * - `axil_aw*`, `axil_w*`, `axil_b*`, `axil_ar*`, `axil_r*`
     - 
     - 
     - axil_clk
     - AXI4-Lite slave, 12-bit addresses, 32-bit data, `axil_wstrb[3:0]`, `axil_bresp[1:0]`, `axil_rresp[1:0]`
   * - `irq`
     - out
     - 1
     - axil_clk
     - level interrupt, high while `IRQ_STATUS & IRQ_ENABLE` is not zero
   * - `test_mode`
     - in
     - 1
     - static
     - scan test: bypasses reset synchronizers
   * - `scan_en`
     - in
     - 1
     - static in func
     - scan shift enable
   * - `scan_in`, `scan_out`
     - in, out
     - 8, 8
     - per chain
     - scan chains 0 to 5 on `clk_core`, 6 on `axil_clk`, 7 on `pix_clk`; outputs are low in the RTL
   * - `mbist_en`
     - in
     - 1
     - async
     - memory BIST request, level
   * - `mbist_done`, `mbist_fail`
     - out
     - 1, 1
     - clk_core
     - BIST finished, and any SRAM failed

Pixel stream
------------

A beat is accepted on a `pix_clk` edge where `pix_tvalid` and `pix_tready` are both high. `pix_tready` is low while the pixel domain or the core is in reset, during memory BIST, and while the core waits for a band or for free strip buffers. It changes only on rising `pix_clk` edges, and falls at once when `pix_rst_n` asserts. A core reset closes the port at the first rising `pix_clk` edge after the core enters reset, or at the second where the first comes within 8 ns of the `clk_core` edge of the entry (the clock's insertion delay, the 4.17 ns bound on the clear's wires and the clear's arc to Q). A beat accepted at an edge before the close is dropped with the FIFO. Releases 1.0 to 3.1 close the port up to the third edge after the entry. The front end may leave gaps at any beat. A frame has 128 lines of 32 beats. A beat with `pix_tuser` set always starts a new frame, wherever it arrives. A beat with `pix_tlast` set where the line count does not expect it, or beat 31 without it, marks the current strip as broken, and the core drops it and waits for the next start of frame.

Galvo offsets
-------------

`plan_in` and `plan_out` are valid/ready channels on `clk_core` with a two-entry skid buffer, so `plan_in_ready` does not depend on `plan_out_ready` in the same cycle. Every `plan_in` transfer gives exactly one `plan_out` transfer, in order. Each field of `plan_out_data` is `sat16(plan_in field + C field)` while tracking is enabled, and equal to `plan_in` while it is not. While no correction exists (after reset or enable, before the first valid strip) the correction is zero and the offsets pass unchanged. The correction is added when an offset moves from the skid buffer to the output register, so an offset that is still queued when the correction changes leaves with the new correction. Both channels are idle (`plan_in_ready` and `plan_out_valid` low) while the core is in reset. During memory BIST `plan_in_ready` is low and no queued offset moves up, but an offset already offered on `plan_out` stays valid until it is taken.

The latency from a strip's last accepted pixel to the first `plan_out` transfer that carries its correction is at most 24,000 `clk_core` cycles with two butterfly units, with the planner offering offsets and ready in every cycle.

Register port
-------------

The slave is AXI4-Lite on `axil_clk`. Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored. Write address and write data are accepted independently, in either order, and the write takes effect when both have arrived. Each channel holds one transfer: `axil_awready` is low while an address waits for its data or a response waits, and the same holds for `axil_wready`. The response is OKAY for every address. Reads of unmapped addresses return zero, and writes to them or to read-only registers are ignored. Bits outside the listed fields read zero and ignore writes. Byte strobes apply to writable registers.

A read takes its value in the cycle in which its address is accepted, so a read and a write of the same register in that cycle return the value before the write. A write to `CMD` and a read of `STATUS` in the same cycle show the request in the next read.

All ready and valid outputs of the slave are low while the register domain is in reset.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4754_0V0N
     - 31:16 0x4754, 15:8 version V (below), 3:0 `N_BFLY`
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0 ENABLE (tracking)
   * - 0x008
     - CMD
     - W, R
     - 0
     - 0 CAPTURE: writing 1 requests a reference capture, read gives the pending request
   * - 0x00C
     - STATUS
     - RO
     - 0
     - 0 REF_VALID, 1 CAPTURING (also while an interrupted capture waits for its restart), 2 TRACKING (REF_VALID and the core's copy of `ENABLE`, taken at strip starts, so a write to `CTRL` shows at the next strip start), 3 MBIST_ACTIVE, 4 CAPTURE_PENDING, 15:8 history valid bits (bit 8 newest)
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 STRIP_DONE, 1 STRIP_REJECTED, 2 CAPTURE_DONE
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - 2:0 enables for IRQ_STATUS
   * - 0x018
     - STRIP_COUNT
     - RO
     - 0
     - strips completed, valid or rejected, since register reset
   * - 0x01C
     - REJECT_COUNT
     - RO
     - 0
     - strips rejected since register reset
   * - 0x020
     - GAIN_X
     - RW
     - 0x0100
     - 15:0 signed Q8.8
   * - 0x024
     - GAIN_Y
     - RW
     - 0x0100
     - 15:0 signed Q8.8
   * - 0x028
     - GAIN_T
     - RW
     - 0x0100
     - 15:0 signed Q8.8
   * - 0x02C
     - PEAK_MIN
     - RW
     - 0
     - 31:0 smallest accepted peak magnitude
   * - 0x030
     - LAST_SHIFT
     - RO
     - 0
     - 15:0 sx, 31:16 sy of the newest history entry (Q8), zero while the history is empty
   * - 0x034
     - LAST_STRIP
     - RO
     - 0
     - 2:0 strip index k, 8 valid, of the newest history entry, zero while the history is empty
   * - 0x038
     - CORR_XY
     - RO
     - 0
     - 15:0 Cx, 31:16 Cy, held while tracking is disabled and zero from the next enable
   * - 0x03C
     - CORR_T
     - RO
     - 0
     - 15:0 Ct, held while tracking is disabled and zero from the next enable
   * - 0x040
     - MBIST
     - RO
     - 0
     - 0 DONE, 1 FAIL, both falling after `mbist_en` falls, 23:16 fail flags of u_spec[0..7], 27:24 of u_ref[0..3], kept until the next BIST run or a core reset

The ID's version field tells the grades apart, and its low nibble the butterfly units. Releases 3.1 and 3.2 read the same ID and differ only in when a core reset closes the pixel port (Pixel stream):

.. list-table::
   :header-rows: 1

   * - release
     - ID
     - clocks
   * - 1.0, 1.1, 1.2
     - 0x4754_0101
     - 106 MHz, one unit
   * - 2.0
     - 0x4754_0102
     - 106 MHz
   * - 3.0
     - 0x4754_0102
     - 120 MHz
   * - 3.1, 3.2
     - 0x4754_0202
     - 120 MHz

Events reach the register domain through a return-to-zero handshake, so each completed strip increments `STRIP_COUNT` exactly once and sets `IRQ_STATUS.STRIP_DONE`. A strip is reported once its history entry and its correction are in force, so `LAST_SHIFT`, `LAST_STRIP`, `CORR_XY` and `CORR_T` already hold its values when the count changes. A rejected strip also increments `REJECT_COUNT` and sets `STRIP_REJECTED`. A completed capture sets `CAPTURE_DONE`. Writing 1 to a bit of `IRQ_STATUS` clears it. When an event arrives in the same cycle as a write that clears its bit, the bit stays set.

The core copies `CTRL.ENABLE`, `GAIN_X`, `GAIN_Y`, `GAIN_T` and `PEAK_MIN` at each strip start and uses the copy for the whole strip. From release 3.0 the copy is taken one core cycle after the core decides to start the strip (in that same cycle up to release 2.0). A write that reaches its register within a core cycle of that point may be taken by the strip it meets or by the next one: that order is free, and software that needs a new value in a given strip writes it before the strip's pixels arrive.

`CMD.CAPTURE` is held as a level until the core acknowledges it at the start of the capture. Writing it again while a request is pending or a capture runs has no further effect: the two merge into one capture.

Test port
---------

`mbist_en` is a level. It is synchronized into `clk_core`, so `plan_in` takes offsets and a queued offset moves up to `plan_out` at the first four rising `clk_core` edges after its rise, and neither happens from the fifth on (the sixth where the synchronizer misses its first sample) while it stays high. The pixel port learns of BIST through a second synchronizer, on `pix_clk`, so its bound is counted in rising `pix_clk` edges after the rise of `mbist_en`: a beat can be accepted at the first four edges and at none from the fifth on while `mbist_en` stays high. The core raises the pixel hold at most three `clk_core` cycles after the rise (25.0 ns in releases 3.1 and 3.2), a missed first sample included. With a `pix_clk` period of 20 ns or more the third edge comes at least 40 ns after the rise, which leaves 15.0 ns for the hold's clock-to-output and setup, so the third edge catches the hold at the latest, even when the second misses it, and `pix_tready` is low after the fourth. BIST starts as soon as the pass sequencer is idle. `mbist_done` rises when all twelve SRAMs have been tested, and `mbist_fail` is high with it if any wrapper saw a mismatch. Both stay until `mbist_en` falls, and both are low in functional operation. On exit the reference, the band and the history are invalid. A core reset while `mbist_en` is high restarts the test. `plan_in` then takes offsets and a queued offset moves up at the first two rising `clk_core` edges after the release, and neither happens from the third. No offset is lost.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - `rst_core_n`
     - The core goes idle: reference, band and history invalid, correction and base zero, plan channels idle, pixel FIFO cleared on both sides and `pix_tready` low from the first rising `pix_clk` edge after the entry (Pixel stream). Offsets accepted and not yet taken are dropped. Register contents are kept. A capture request written during the reset stays pending and is acted on after it ends. Events not yet counted are lost.
   * - `axil_rst_n`
     - Registers return to their reset values and the AXI4-Lite channels are idle. The core sees `ENABLE` low at its next strip start, so tracking stops after the strip in progress and the history is cleared. A capture already acknowledged by the core completes. A core event pending during the reset is counted after it ends.
   * - `pix_rst_n`
     - The pixel side and the FIFO are cleared and `pix_tready` is low. The core drops the strip being received, or restarts a capture in progress at the next start of frame, and waits for the next start of frame. A strip whose pixels are all in is finished and reported.

`rst_core_n` and `axil_rst_n` assert and release through their synchronizers. The ready and valid outputs of each domain (`plan_*` for the core, `axil_*` for the registers) are low from the second rising edge of its clock after the pin falls, and its registers, with `irq`, `mbist_done` and `mbist_fail`, take their reset values at the third. The domain leaves reset on the second edge after the pin rises. Until its outputs fall the domain works normally, and a transfer that completes at the first two edges is a normal transfer. `pix_rst_n` clears the pixel side at once and releases on the second `pix_clk` edge after the pin rises. The first access in the cycle after the release is served normally.
