Run 18: release 1.0's database kept from other folders and other RTL
=====================================================================

During run 17's work, stages 1 to 6 of ``build/layout``, which holds release 1.0's frozen database,
were found rebuilt from the 1.1 RTL while a scratch layout of the 1.1 RTL ran in another folder
with ``BUILD`` set on make's command line. The databases were restored then, and the cause was
left open (R48).

Cause
-----

``BUILD`` on make's command line is not the cause. On the Makefiles of 96c7372 and 86d9d17 alike,
``make place BUILD=build/other/layout`` beside a placed ``build/layout`` left every file of
``build/layout`` unchanged (the same tree hash before and after), and ``make -n`` of the layout
targets with ``BUILD`` elsewhere names no file in it.

The Makefile of 96c7372, which the scratch layout ran under, synthesized ``rtl/`` as it stood into
``build/layout``. With the R35 change in ``rtl/``, a plain ``make place`` (or ``make equivalence``,
``make early`` or ``make check-floorplan``, the CI steps) rebuilds exactly stages 1 to 6 from it:

.. code-block:: text

   $ patch -p1 < eco/rtl_1_1.patch && make -n place
   SYNTH_OUT=build/layout/synth
   > build/layout/logs/synth.log
   > build/layout/logs/1_floorplan.log
   ...
   > build/layout/logs/6_placed.log

The Makefile of 86d9d17 built ``build/layout`` from a checked copy of the 1.0 RTL, but synthesis
could still be pointed at ``rtl/`` from make's command line, and ``BUILD`` elsewhere sent
``make eco``, ``make eco-1.1`` and ``make synth-1.1`` into the release folders ``build/eco``,
``build/eco_1_1`` and ``build/synth_1_1`` from the other layout. ``BUILD`` in the environment was
silently replaced by ``build/layout``.

Fix
---

- The targets that write a release folder (``signoff``, ``release``, ``synth-1.1``, the ECOs, the
  views) refuse to run when ``BUILD`` is not ``build/layout``, and the ECO stamps refuse a start or
  frozen RTL given on make's command line.
- ``BUILD`` from the environment is refused, with a message to give it on make's command line.
- The frozen database's synthesis checks every file that it reads against ``eco/rtl_1_0.sha256``
  before its stamp is written (``scripts/release_rtl.py check``), and records their hashes beside
  the netlist. Each later stage of ``build/layout``, its GDS and both ECOs check that record
  (``scripts/release_rtl.py same``) before they run.
- ``tests/build_isolation.sh`` runs in CI after ``make place``. It lays the block out with
  ``BUILD=build/isolation/layout``, runs the release targets and an environment ``BUILD`` that must
  refuse, and, in a copy of the checkout with its own ``build/layout``, points synthesis at
  ``rtl/`` and then edits ``rtl/``, each of which must refuse. ``build/layout``'s tree hash must not
  change at any step.

Fails once on the old Makefiles
-------------------------------

The check, run in a checkout of this commit with the Makefile of 96c7372 put back, each time after a
fresh ``make place``:

.. code-block:: text

   FAIL 'make --no-print-directory -n release BUILD=build/isolation/layout' ran; it must refuse
   FAIL 'env BUILD=build/isolation/layout make --no-print-directory -n place' ran; it must refuse
   FAIL 'make --no-print-directory place THREADS=4' ran; it must refuse
   FAIL an edited rtl/ changed the copy's build/layout
   build isolation: FAIL (10 faults)

and with the Makefile of 86d9d17, which had the checked 1.0 copy:

.. code-block:: text

   FAIL 'make --no-print-directory -n eco-1.1 BUILD=build/isolation/layout' ran; it must refuse
   FAIL 'make --no-print-directory -n synth-1.1 BUILD=build/isolation/layout' ran; it must refuse
   FAIL 'make --no-print-directory place THREADS=4 FROZEN_RTL_FILES=rtl/trk_sync.sv ...' ran; it must refuse
   FAIL synthesis of rtl/ changed the copy's build/layout
   refused as expected: make --no-print-directory place THREADS=4
   build isolation: FAIL (10 faults)

The remaining faults of each are release targets that the old Makefiles lacked or ran. On this
commit, in CI's clean checkout (acae1a3):

.. code-block:: text

   refused as expected: make --no-print-directory -n eco BUILD=build/isolation/layout
   refused as expected: env BUILD=build/isolation/layout make --no-print-directory -n place
   refused as expected: make --no-print-directory place THREADS=4 FROZEN_RTL_FILES=rtl/trk_sync.sv ...
   refused as expected: make --no-print-directory place THREADS=4
   build isolation: PASS (0 faults)
   === release 1.0's database kept from other folders and other RTL: pass (29 s)

The messages that a refused run prints:

.. code-block:: text

   release_rtl: rtl/trk_ctrl.sv differs from eco/rtl_1_0.sha256
   release_rtl: release 1.0's database build/layout is built only from the RTL of eco/rtl_1_0.sha256, and this RTL is not it
   make eco-1.1 writes release folders and runs only with BUILD=build/layout: BUILD=build/isolation/layout takes the layout targets alone.  Stop.
   BUILD=build/isolation/layout comes from the environment, where make would ignore it and lay out in build/layout: give it on make's command line.  Stop.

Not checked
-----------

- The scratch layout's exact command line of run 17's work was not kept, so the cause rests on the
  experiments above: the rebuilt stages are exactly the ones a plain placement target rebuilds
  from an edited ``rtl/`` under the Makefile of that time.
- A release folder reached by naming its file on make's command line (``make build/eco/...``) is
  refused by the stamp's own check, which only the ECO and reference synthesis stamps have; the
  views and sign-off folders are guarded by their goal names alone.
