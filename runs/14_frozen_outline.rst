Run 14: first layout in the frozen outline (sign-off fails on hold)
===================================================================

Built at commit 3136f0c: the outline of 3,550.08 x 2,120.58 um with the notch from x = 2,366.88 um
and y = 1,273.86 um, the north spectrum row at 895.86 um (237 rows up), the reference pairs at
1,886.22 and 1,432.62 um, and tie cells shared eight to a 30 um square. The RTL is unchanged from
run 10.

Floorplan
---------

The north row now stands 1.54 um below the halo under the notch, and the engine's channel is
517.82 um tall against 532.94 um before. The reference group's channel keeps its 262.26 um.

Placement met the slow corner by 0.900 ns and the global route after the trees by 0.798 ns, with
1,605 gcell edges over their adjusted capacity by 1,617 tracks (run 10: 97 by 110), all with free
tracks left. Most of the rise is local Metal2 demand from the shared tie nets.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 14
   * - tie cells for 6,629 loads
     - 2,603 (merged by repair, no bound)
     - 1,715 (at most eight in a 30 um square)
   * - cell area, sign-off (um2)
     - 740,729
     - 729,543
   * - placed cells
     - 48,941
     - 48,174
   * - nets across the south / north row
     - 128 / 702 (run 07)
     - 128 / 787

.. image:: 14_units.png

The picture shows the placed cells by unit (grey: SRAMs; red: window; green: FFT; yellow: peak
search; blue: crossbar; cyan: spectrum wrappers; purple: reference wrappers; orange: fit; magenta:
control; olive: pixel input; navy: register slave; brown: BIST). Gates take the unit of the
nearest named register in the netlist, so a unit's edge is approximate.

Sign-off
--------

``make signoff`` gave SIGNOFF FAIL with 28 checks passed and only ``slack`` failing:

.. code-block:: text

   fail hold/func/typ_1p20V_25C: -0.001385 ns, u_mbist.wdata_q[0]$_DFF_P_/Q to u_engine.u_spec[7].u_sram.u_macro/A_BIST_DIN[0]
   fail hold/func/fast_1p32V_m40C: -0.055897 ns, u_engine.u_xbar.spec_addr[73]$_DFFE_PP_/Q to u_engine.u_spec[7].u_sram.u_macro/A_ADDR[3]; 5 of 12141 endpoints miss

The same misses stand in shift and mbist. Setup met by only 0.012 ns at the slow corner, on a
butterfly path in the FFT, where the flow's own extraction gave 0.84 ns. The flow's timing of the
hold path gave +0.073 ns: the sign-off's capture clock at the SRAM arrived 0.1 ns later, and on the
setup path its slow corner priced the nets at 1.12 times the flow's capacitance, which a path of
slow edges (a 0.305 pF net behind a sg13g2_buf_2) turns into 0.8 ns.

The repair on extracted wires now aims at 1.0 ns of setup and 0.15 ns of hold (run 15). The other
figures of this run: VDD drop 4.95 mV (0.41%), power 44.8 mW, clock latency 2.15 ns and skew
0.30 ns as the sign-off measures them, DRC and LVS clean.

Router markers at the notch
---------------------------

The router still reports 100 markers, one per planner pin, where the pins meet the
notch. The layout tool takes a polygon die's notch for an obstruction on every layer, and its
own pin placer says as much: it puts pins on the inner edges of a polygon die only on request,
and then its DRC marks them. The same model shows in its abstract, which filled the notch with
obstructions on every layer, so the chip's router could not reach the planner pins at all, and
the planner could not be placed in the notch. The hand-off abstract is now cut back to the L with
an OVERLAP polygon, and ``make notch-access`` routes all 100 planner nets from the notch's far
edges to the abstract's pins with no violation, and fails on the abstract as written. The
block's own markers stay, since the pins must stay on the notch edges.
