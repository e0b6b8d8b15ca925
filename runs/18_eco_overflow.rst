Run 18: the overflow in the ECOs' global routes
===============================================

Both ECOs route their touched nets again with an incremental global route on a routed database,
and their logs then warn that the global routes in memory overflow their gcell edges by 7,665
tracks (release 1.1) and 7,441 tracks (release 1.0's IR ECO), on 285 and 283 edges with more wires
than free tracks. Detailed routing ends without a violation and the sign-off's routing check is
clean. The log lines are in the log excerpts of ``tools/README.rst``.

We ran both ECOs again in our own build with ``THREADS=4``, from copies of run 17's inputs, through
a scratch wrapper that leaves ``eco/*.tcl`` as it is. On the first closing incremental route it
also writes the guide file, keeps a copy of that route's congestion report and writes the routes in
memory as segments before and after, and it names every net whose wires are destroyed. Both runs
wrote databases, DEFs and netlists that are byte for byte the release's:

.. code-block:: text

   a5b15ad5e5b38f4c7f9c7ceb4cf1be840489cdca4e994345d8bb9a4e1d42da2b  gingham_trk_1_1.odb (rerun and rel11)
   f155c034877d142d2fc1558659efc06c8c613b4888b592f511ab0fc9ce4f1a44  gingham_trk_1_1.def (rerun and rel11)
   54bb6ec70d5b454002d959a872efba8afa8758e49682e75fed953d276b93faa5  gingham_trk_eco.odb (rerun and rel11)
   d6faa944b294534e6e5de811962537778138c4ccd9d43039762135527b12aa72  gingham_trk_eco.def (rerun and rel11)

What the figure counts
----------------------

The warning does not come from the ECO's own route. It comes from the repair on extracted wires in
the routed stage's hook, after the ECO's detailed route. The figure is the sum of the overflow, in
tracks, over every gcell edge of the global routes held in the database: the routes stored by the
flow's and the earlier ECO's global routes, with the ECO's new routes for its touched nets. That
repair then writes its congestion report under the name that the ECO gave its own route, so
``build/eco_1_1/reports/congestion.rpt`` is the repair's report. Its 3,757 markers add up to
exactly 7,665 tracks:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:39 usage:32 congestion:10
   	bbox = (1425.6000, 878.4000) - (1432.8000, 885.6000) on Layer -

The ECO's own route stores no markers, so its report file first gets the old markers left in the
database. In release 1.1 these are the 3,710 markers (7,416 tracks) that the IR ECO's repair stored,
with the same sha256 as ``build/eco/reports/congestion.rpt``. In the IR ECO they are the 1,038
markers (1,470 tracks) of the frozen routed stage. Neither ECO has a congestion report of its own
route.

Our probes rule out three of the causes we had in mind:

- The routes in memory are not the detailed wires made into gcell usage. The routes that the
  release 1.1 database stores are the ones that the ECO's route left before the detailed route,
  except for 2 nets changed and 4 new nets of the repair's hold buffers. A net's stored route
  (``_00001_``) takes other layers than its wires.
- The layer adjustments are not the cause. One round of the repair on the release 1.1 database
  counts 7,665 tracks with no adjustment set, 7,662 with the ECO's and 7,662 with every layer at 0.
  Only the flow's Metal2 adjustment over the rows, which the ECO does not set, moves it (9,859).
- The grid is the flow's: gcells of 7.2 um. For 3,363 of the 3,757 markers the usage equals the
  stored routes' usage on the edge to the east (horizontal) or north (vertical) neighbour.

Most of the figure came in with the IR ECO. The frozen database's routes count 1,579 tracks, and
the IR ECO database's count 7,413 in a session of their own. On the marked edges under the
pin-edge straps (x 960 to 2,560 um, y 770 to 895 um) the overflow went from 77 to 3,399 tracks, and
the stored routes' usage on those edges rose by 2,801 tracks (10%). The ECO's 1,132 rerouted nets
were laid onto edges that its own route took to have room. Its route of those nets leaves an
overflow of 127 tracks, then none after its passes, and it follows the layer adjustments (77, 118
and 762 tracks with Metal3 at 0, 0.5 and 0.8). The repair's count does not follow them. So the two
counts weigh the same routes against different capacities. The reports do not show which
capacities the repair uses. Its horizontal markers give capacities up to 42 tracks, above the 22 to
24 of Metal3 and Metal5 as adjusted, which suggests that it counts Metal1 too. Release 1.1 adds 57
markers and 249 tracks to what the IR ECO left.

Rerouted nets on overflowed edges
---------------------------------

We counted with ``scripts/guide_overflow.py``, which takes the guide file of the ECO's own route,
the nets that the ECO routed again and a congestion report. A net counts when one of its guide
boxes, on a layer of the marker's direction, spans the marked gcell and the neighbour across the
edge:

.. code-block:: text

   release 1.1, against the repair's report
   markers: 3757 gcell edges, 7665 tracks of overflow, gcell 7.2 um
   nets: 94, every one with guides
   nets whose guides cross a marked edge: 32, over 305 marked edges (947 tracks)

   IR ECO, against the repair's report
   markers: 3710 gcell edges, 7416 tracks of overflow, gcell 7.2 um
   nets: 1132, every one with guides
   nets whose guides cross a marked edge: 973, over 3632 marked edges (7330 tracks)

.. list-table::
   :header-rows: 1

   * - figure
     - IR ECO (release 1.0)
     - functional ECO (release 1.1)
   * - nets routed again (with wires, new)
     - 1,132 (1,132, 0)
     - 94 (43, 51)
   * - repair's overflow, tracks, rounds 1 and 2
     - 7,441 and 7,416
     - 7,665 and 7,665
   * - markers in the ECO's report file, tracks
     - 1,038 old, 1,470
     - 3,710 old, 7,416
   * - markers in the repair's report, tracks
     - 3,710, 7,416
     - 3,757, 7,665
   * - rerouted nets crossing the old markers
     - 439 over 953 edges
     - 22 over 250 edges
   * - rerouted nets crossing the repair's markers
     - 973 over 3,632 edges
     - 32 over 305 edges
   * - detailed route, violations at iterations 0 and 1
     - 1,098 and 0
     - 171 and 0
   * - notch markers left, rerouted nets among them
     - 100, 7
     - 100, 13

So yes: in release 1.1, 32 of the 94 rerouted nets follow guides through edges that the repair
marks as overflowed. Of these, 11 are planner input ports and 9 are the nets of the planner ports'
buffers (``net6752``, ``net6763``, ``net6766`` to ``net6770``, ``net6746``, ``net6857``). The other 12
are the R35 nets (the three state bits, ``exit_count_q[1]``, the old D ``_33305_`` and
``eco_r35_exit_first``) and six spare tie nets. In the IR ECO, 973 of the 1,132 cross them.

Why the detailed route is clean
-------------------------------

The detailed router takes the guides as a preference and works on the real tracks and obstructions.
The gcell counts do not bind it. The release 1.1 route cleared its 171 first violations in one
iteration and the IR ECO its 1,098. What is left are the 100 notch markers on the planner ports.
They have the same boxes in both ECOs' route reports, the hook's clean-up takes them down to one
and the stage's checks allow them. Of the rerouted nets, only 13 planner port nets carry them (11
of the 32 above). The one wiring fault found after the repair is a loop on ``_09973_``, which was
not rerouted. The sign-off of run 17 read the release 1.1 database as clean (its log line, then
three items of its routing check in ``report.json``):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 680 s
   opens    0 of 49482 signal nets open
   rules    0 violations
   shorts   0 shorts

What should change in the ECO scripts
-------------------------------------

We changed no ECO script. For the next release:

- Give the ECO's incremental route a report of its own and keep it. The repair after the detailed
  route writes over the file that ``-congestion_report_file`` names, and that file holds old
  markers whenever the ECO's route stores none. A ``-guide_file`` on the same call records the
  guides that this note had to recover. Both are reporting only, and our wrapper shows that they
  leave the databases byte for byte the same.
- The comment "As the flow sets it" above the ECOs' routing settings is not quite right. The flow
  also takes 65% of Metal2 over the rows, which the ECOs leave out. Either set it or say why not.
  Setting it changes the ECO's routes, so it waits for a release whose routes may change.
- Do not act on the warning's advice to run a full global route on a frozen database. That would
  give new guides to every net. The gates are the router's violations and the sign-off's routing
  check, and both are clean.

Left open
---------

- We could not tell which capacities the repair's count uses. Nor could we tell which 285 (or 283)
  of the marked edges the warning means by "more wires than free tracks". No threshold on the
  report's fields gives those counts.
- The split of the IR ECO's new overflow between usage and capacity covers only the marked edges.
  We did not compute capacities edge by edge.
- The wrapper and probes are scratch scripts in our build folder and are not committed. The guide
  and segment files came from the reruns, not from the release's own runs, which wrote none. The
  reruns' databases match the release's byte for byte.
