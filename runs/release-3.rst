.. ===========================================================================
.. release-3.rst
.. Release run of 1.1: 1.0 and then 1.1 from an empty build folder
.. ===========================================================================

====================================================
release-3: Release Run of 1.1 from an Empty Build
====================================================

1 Run
=====

A clean clone of commit ``16e09ea`` with an empty build folder (a new
folder under ``/var/cache``) and an environment holding only ``PATH``,
``FLOW_HOME``, ``PYTHON_EXE`` and an empty ``HOME``, at 8 threads, on the
same machine as the 1.1 work, in three steps:

1. ``make signoff`` (release 1.0) from 16:19 to 19:33, 194 minutes.
2. At 19:00, with the 1.0 ECO stage done and its hand-off and sign-off
   still running, the clone was fast-forwarded to ``867e0e1``, which
   changes no input of the 1.0 flow, and ``make signoff-1-1`` started
   beside it. Its ECO stage ran all three rounds again, with the same
   router counts, markers and freed nets as ``eco-14``, and wrote a
   wiring file byte for byte equal to that of ``eco-14``. The target then
   stopped at the synthesis of the patched RTL: make had expanded the
   recipe, and with it the list of the patched copy's files, before the
   recipe's first line made the copy, so Yosys got no RTL (``Module wuc
   not found``). In the build folders of the earlier runs the copy already
   stood, so the fault had not shown.
3. Fixed in ``25617e5`` (the copy is an order-only prerequisite, and the
   recipe fails on an empty list; a fresh clone with an empty build
   folder then read the 20 patched RTL files). The clone was
   fast-forwarded to ``25617e5`` and ``make signoff-1-1`` run again at
   19:49; the ECO stage's result was up to date by its input stamp, so it
   went on with synthesis, the views, the sign-off run and the own
   scripts.

The one target ``make release-1-1`` was therefore not run in one piece:
its two parts ran in the same clone, the second at a later commit whose
changes leave 1.0's inputs as they were.

2 Results
=========

Release 1.0, step 1::

   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS wuc: 31 passed; not applicable: antenna, levels, faults
   own-checks: failed: none;  SCAN PASS;  XCHECK PASS

Release 1.1, step 3::

   CHECK_HANDOFF PASS
   PASS  rebuilt      9 of 9 items passed     (the views equal handoff/1.1)
   PASS  frozen       15 of 15 items passed
   PASS  routing      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       18 of 18 items passed   (the figures of signoff-15)
   SIGNOFF PASS wuc_1_1: 31 passed; not applicable: antenna, levels, faults
   clk insertion, func ss  317.5 ps;  clk skew, func ss  70.6 ps
   own-checks: failed: none;  SCAN PASS (8 chains as in 1.0);  XCHECK PASS

Step 3 ran from 19:49 to 20:21, 32 minutes; step 2's ECO stage took
about 45 minutes beside the 1.0 sign-off run.

3 Outcome
=========

Both releases build from committed files in an empty build folder, and
the 1.1 run gives the layout, views and figures of ``eco-14`` and
``signoff-15`` that the README and the release notes give.
