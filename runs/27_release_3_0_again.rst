Run 27: release 3.0 rebuilt on a replaced machine
=================================================

The machine that built run 26 was replaced, and its build folders went with it. Run 27 rebuilt
release 3.0 from the committed files alone: a clean checkout of commit 7b0e578 beside the locked
files, with an empty build folder, then the same commands as run 26 on the same build:

.. code-block:: text

   make signoff THREADS=12 SIGNOFF_ARGS=--record   60 min   exit 0
   make release THREADS=12                         17 min   exit 0
   make release-2.0 THREADS=12                      7 min   exit 0
   make release-1.2 THREADS=12                      6 min   exit 0
   make views THREADS=12                            3 min   exit 0
   make views-check THREADS=12                      1 min   exit 0
   make notch-access THREADS=12                     0 min   exit 0

The commits between 012fcce (run 26) and 7b0e578 add `make grade-2.0` with its script and test and
change comments, documents and records; none touches what `make signoff` builds.

Verdicts
--------

.. code-block:: text

   make signoff:  SIGNOFF PASS gingham_trk_3_0: 30 passed; not applicable: rebuilt, levels, faults, record
                  the project's own checks pass (exit 0); equivalence-3.0: PASS
                  releases 1.0 and 1.1 rebuilt byte for byte
   make release:  SIGNOFF PASS gingham_trk_3_0: 31 passed; not applicable: rebuilt, levels, faults
   make release-2.0: build/layout_2_0 10_routed.v, gingham_trk.gds, synth/gingham_trk.v ... OK
                  (run 23's databases, eco/release_2_0.databases.sha256)
   make release-1.2: run 21's databases OK (eco/release_1_2.databases.sha256)
   make views-check: views check: PASS (0 faults); slack against sign-off: PASS (0 faults);
                  shipped SDC against sign-off, allowed 0.1 ps better: PASS (0 faults)
   make notch-access: planner nets routed from the notch: 100 of 100, router violations 0;
                  fails as expected on the abstract as written

Against run 26
--------------

`SIGNOFF_ARGS=--record` wrote `runs/signoff.csv` again, and it came out byte for byte the file that
run 26 committed, so every recorded figure of release 3.0 repeats: setup +0.165 ns (func, mbist,
slow), hold +0.052 ns (fast), 931,232 um2 and 59,498 placed cells, 77.47 mW under the virus, drop
0.429% and 0.460%, 34,638 and 20,825 cycles. The release bars, which compare the run with that
record, passed. The views' slack lines equal run 26's (for example mbist fast hold +0.052368 ns).

SHA-256 of the routed database, for the next rebuild to compare with (the first 16 digits):

.. code-block:: text

   c05d3fc2021c112e  build/layout_3_0/10_routed.def
   8462eed8133b69ac  build/layout_3_0/10_routed.v
   65cdc229f1e5296d  build/layout_3_0/gingham_trk.gds

Run 26 kept no such hashes, so the layout's files are compared with run 26 through the recorded
figures only. The picture and drop maps are run 26's (`26_release_3_0_routed.png`,
`26_ir_VDD.png`, `26_ir_VSS.png`), since the figures they come from repeat.
