Run 30: the pixel FIFO's pointer wires of releases 1.1 and 2.0 at half the core period
=======================================================================================

Releases 1.1 and 2.0 run `clk_core` at 9.433 ns, and their crossing constraints bound every wire
from `pix_clk` into `u_wr_sync`, `u_sync_up` and `u_sync_ack`, and every wire from `clk_core` into
`u_rd_sync`, `u_sync_flush` and `u_sync_hold`, by 9.433 ns with the clock latencies left out. The
read pointer can step on consecutive core edges, so that bound lets a `pix_clk` edge take bits of
two successive pointer values (the design review, R69). Release 3.0 bounds the same wires by half
the mode's core period (the specification, Release 3.0, Crossings). Run 30 times the two earlier
releases' routed databases under that bound.

What was timed
--------------

Both databases were rebuilt from the repository and matched the released ones byte for byte:
release 1.1's by `make release-1.1` in a clean checkout of 8dc7aa8, against
`eco/release_1_1.databases.sha256`, and release 2.0's by `make release-2.0`, against
`eco/release_2_0.databases.sha256`. Each release's own sign-off configuration then extracted its
DEF with the `parasitics` check alone:

.. code-block:: text

   signoff run signoff/gingham_trk_2_0.toml --only parasitics --out build/signoff/pointer_2_0 -j 4   218 s
   signoff run signoff/gingham_trk_1_1.toml --only parasitics --out build/signoff/pointer_1_1 -j 4   190 s
   PASS  parasitics   3 of 3 items passed
   SIGNOFF PARTIAL ... (not signed off): 1 passed; not run: lock, design, bench, ...

The verdict is PARTIAL by design. The other checks were left out because the bench and rtl checks of
these configurations would judge the release netlists against the RTL of `rtl/`, which is now a
later release.

`flow/pointer_bound_timing.tcl` times one mode at one corner in sign-off's timer, as sign-off does:
the routed DEF, the corner's libraries and SPEF, the mode's SDC (`func.sdc`, `shift.sdc`,
`mbist.sdc`) and propagated clocks. After the SDC it takes each endpoint's worst setup path from the
launching clock, then issues the two pointer lines again with the same `-from` and `-to` and half
of the `clk_core` period as the bound, and times every endpoint once more. The timer replaces an
exception with identical points, and the script proves that for every endpoint: the required time
must move by exactly the change of bound, or the session fails. It also fails when a pattern matches
no cell, when its patterns differ from those of the crossing constraints, when an endpoint has no
path or its worst path is not bounded by `set_max_delay`, and when the SPEF is missing. The 18
sessions (two releases, three modes, three corners, a mode's corners side by side) took 4 min 29 s.
`make pointer-bound` repeats the extractions and the sessions on the release databases of the same
checkout, and `make signoff` runs it. It fails when a release's worst slack is negative.

At 9.433 ns the script reads the same slack as sign-off's own timing sessions of the same
extraction on all 216 endpoints, within 0.05 ps.

Result
------

The half-period bound holds in both releases, in every mode at every corner. The worst wire in
both is the BIST hold level, from `u_ctrl.hold_q` to `u_pix_if.u_sync_hold.stage1_q`, at the slow
corner in `func` and `mbist`. In `shift` the three clocks run at 40 ns in step, so half the core
period is 20 ns, looser than the 9.433 ns that sign-off applied there.

Worst setup slack over the twelve endpoints (ns):

.. list-table::
   :header-rows: 1

   * - release
     - mode
     - bound (ns)
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - 1.1
     - func, mbist
     - 9.433
     - +7.866
     - +8.468
     - +8.821
   * - 1.1
     - func, mbist
     - 4.7165
     - +3.150
     - +3.751
     - +4.104
   * - 1.1
     - shift
     - 9.433
     - +7.866
     - +8.468
     - +8.821
   * - 1.1
     - shift
     - 20.0
     - +18.433
     - +19.035
     - +19.388
   * - 2.0
     - func, mbist
     - 9.433
     - +5.917
     - +7.413
     - +8.237
   * - 2.0
     - func, mbist
     - 4.7165
     - +1.200
     - +2.696
     - +3.521
   * - 2.0
     - shift
     - 9.433
     - +5.917
     - +7.413
     - +8.237
   * - 2.0
     - shift
     - 20.0
     - +16.484
     - +17.980
     - +18.804

Every endpoint reads the same slack in `func` and `mbist`, whose constraints differ only in the
case value of `mbist_en`.

Worst slack of each synchronizer under the half-period bound, slow corner, `func` (ns):

.. list-table::
   :header-rows: 1

   * - synchronizer
     - signal
     - release 1.1
     - release 2.0
   * - `u_wr_sync`
     - write pointer, Gray
     - +3.829 (bit 0)
     - +3.921 (bit 1)
   * - `u_sync_up`
     - pixel-side release
     - +3.905
     - +3.929
   * - `u_sync_ack`
     - flush acknowledge
     - +3.851
     - +3.928
   * - `u_rd_sync`
     - read pointer, Gray
     - +3.690 (bit 0)
     - +3.889 (bit 3)
   * - `u_sync_flush`
     - flush request
     - +3.908
     - +3.809
   * - `u_sync_hold`
     - BIST hold
     - +3.150
     - +1.200

In release 2.0 the hold level crosses the block through a chain of `sg13g2_inv_1` repeaters and
reaches the D pin with 0.84 ns of slew, which costs 0.53 ns of setup. Release 2.0's worst path at
the slow corner, `func`:

.. code-block:: text

   Startpoint: u_ctrl.hold_q$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_pix_if.u_sync_hold.stage1_q$_DFF_P_ (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: path delay
        2    0.1084    0.6810    0.5131    1.0704 ^ rebuffer18095/Y (sg13g2_inv_1)
        1    0.1098    0.6494    0.8877    1.9581 v rebuffer18096/Y (sg13g2_inv_1)
        1    0.1257    0.8356    0.9838    2.9420 ^ rebuffer18097/Y (sg13g2_inv_1)
                       0.8386    0.0424    2.9843 ^ u_pix_if.u_sync_hold.stage1_q$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           2.9843   data arrival time

                                 4.7165    4.7165   max_delay
                                -0.5321    4.1844   library setup time
                                           4.1844   data required time
                                           1.2001   slack (MET)

Release 1.1's same wire arrives at 1.201 ns with 0.14 ns of slew and keeps +3.150 ns. Every one
of the 216 paths of the 18 sessions starts its required time from `max_delay` at half the mode's
period (4.7165 ns, or 20.0000 ns in `shift`). Each session writes its endpoints, their paths and
its log to `build/pointer_bound/timing/RELEASE/MODE_CORNER.*`, and the endpoints of all sessions
are collected in `build/pointer_bound/endpoints.txt`.

Failing inputs
--------------

A session given a SPEF that does not exist stops before timing:

.. code-block:: text

   pointer-bound: release 1.1, the session of func at slow_1p08V_125C failed
   Error: pointer_bound_timing.tcl, 17 no parasitics build/signoff/pointer_missing/parasitics/slow_1p08V_125C.spef

A copy of the script with `u_pix_if.u_hold_sync.stage1_q*` in place of the hold synchronizer's
pattern stops at the pattern check:

.. code-block:: text

   Error: pointer_bound_wrong_pattern.tcl, 36 into_pixel: u_pix_if.u_hold_sync.stage1_q* matches no cell

Both sessions exit with status 1, and under make the first failing session stops the target.

Not checked
-----------

- The rest of the two sign-off configurations. Their bench and rtl checks would fail against the
  current `rtl/`, so only the `parasitics` check was run.
- Hold on these wires, which the crossing constraints set false by design.
- The clock skew between the launching registers, on which the half-period argument relies. It was
  judged by each release's own sign-off and is unchanged, since the databases are the released ones.
- The FIFO word (`mem_q` to `word_q`), the reset and static input bounds, which keep their bounds.
  Releases 1.1 and 2.0 have no clear on the flush synchronizer, so release 3.2's bound on its clear
  pins does not apply to them.
