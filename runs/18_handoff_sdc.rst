Run 18: one hand-off SDC for each mode and corner
=================================================

The views are made again from release 1.1's database (``build/eco_1_1/gingham_trk_1_1.odb`` of
run 17, with its DEF and netlist) and run 17's whole sign-off of it (``build/signoff/release_1_1``),
neither changed since. Every figure below is from ``make views`` and ``make views-check`` with
``VIEWS_ODB`` and ``VIEWS_SIGNOFF`` pointing at these and ``THREADS=4``.

Cause
-----

Each port budget counts from the register nearest the mean clock arrival at its clock's registers.
The SDC of each mode in the views was written in one session with all three corners loaded, where
the sign-off's SDC helper takes the register nearest the mean at all three corners together. The
sign-off times each corner alone and takes the register nearest that corner's mean. For
`clk_core` in `func` the three-corner SDC named ``u_engine.u_spec[0].u_sram.dout[6]``, and the
sign-off names ``u_engine.u_fft.g_lane[0].u_bfly.p_ir[17]`` at slow, ``...a1_im[4]`` at typical
and ``u_engine.u_ref[0].u_sram.dout[44]`` at fast. At the typical and fast corners the worst setup
of `func` and `mbist` ends at the planner outputs (``plan_out_valid``, ``plan_in_ready``), whose
budget counts from that register, so the hand-off SDC read more slack there than the sign-off did.

Fix
---

The sign-off timer's slack sessions, one corner each, already wrote each mode's constraints as
they held them. Without the port drivers these are now the hand-off SDC of that mode and corner
(``gingham_trk_MODE_CORNER.sdc``, nine files), the models are written from the same files, and
the three-corner SDCs and their session are gone. The reference registers of all nine SDCs are
those of the sign-off's own constraints at that corner. The SDCs carry no time stamp, so their
checksums in the manifest repeat from one ``make views`` to the next. The models are byte for
byte those of the first views of this run, which were made the old way.

``make views-check`` now times each shipped SDC flat (``make views-sdc-check``): the sign-off's
timer with only that corner's libraries, the DEF, the shipped SDC with its port drivers put back
and the shipped SPEF. It fails if the worst setup or hold slack reads more than 0.1 ps better than
the sign-off's figure in ``report.json``, because the sign-off's reports give slack to 0.1 ps. It
fails as well on a missing SDC, drivers file, SPEF, session line or figure. Its nine sessions run
three at a time and take about a minute. Its tests (``tests/test_sdc_slack.py``, in CI) fail on
an optimistic setup and hold figure and on each missing input.

Before and after
----------------

The old way is the views of commit e6158f4 (``make views`` into ``build/views_old``), whose three
SDCs were copied to each corner's name with their drivers and timed by the new check. The new way
is commit 45a9cb2.

.. code-block:: text

   FAIL func typ_1p20V_25C: setup slack of the shipped SDC +2.3035 ns, 3.6 ps better than sign-off's +2.2998 ns
   FAIL func fast_1p32V_m40C: setup slack of the shipped SDC +3.0879 ns, 3.7 ps better than sign-off's +3.0842 ns
   FAIL mbist typ_1p20V_25C: setup slack of the shipped SDC +2.3035 ns, 3.6 ps better than sign-off's +2.2998 ns
   FAIL mbist fast_1p32V_m40C: setup slack of the shipped SDC +3.0879 ns, 3.7 ps better than sign-off's +3.0842 ns
   shipped SDC against sign-off, allowed 0.1 ps better: FAIL (4 faults)

   shipped SDC against sign-off, allowed 0.1 ps better: PASS (0 faults)

.. list-table::
   :header-rows: 1

   * - worst setup slack (ns)
     - sign-off
     - three-corner SDC of the mode
     - SDC of the mode and corner
   * - `func` and `mbist`, slow
     - +0.607178
     - +0.607178
     - +0.607180
   * - `func` and `mbist`, typical
     - +2.299838
     - +2.303460 (3.6 ps better)
     - +2.299839
   * - `func` and `mbist`, fast
     - +3.084166
     - +3.087895 (3.7 ps better)
     - +3.084167
   * - `shift`, slow / typical / fast
     - +3.832991 / +5.380986 / +6.253194
     - +3.832989 / +5.380986 / +6.253194
     - +3.832991 / +5.380986 / +6.253194

Hold slack is the sign-off's to 1 fs in every mode and corner, both ways. The largest difference
of the new SDCs is 0.002 ps, which comes from the SDC's values written to 1 fs.

The models' sessions
--------------------

``scripts/view_slack.py`` lets a model's session read at most 10 ps (``VIEWS_SLACK_NS``) better
than the sign-off. In this run they read hold 0.4 ps better at the typical corner (+0.1704
against +0.1700 ns in every mode) and 0.1 to 0.2 ps better at the fast corner, and no setup
better. The integration notes, the README and the design review said that they read none better,
and now give the bound and these figures.

Not checked
-----------

- The check reads the DEF of the database, as the slack sessions do, and not the shipped netlist,
  which is a copy of the netlist written with that database and is checked only for its ports
  against the abstract.
- A chip that times all three corners in one session from one SDC gets the old optimism back.
  The integration notes ask for each corner's own SDC, and nothing here can check that.
