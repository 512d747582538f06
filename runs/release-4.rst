.. ===========================================================================
.. release-4.rst
.. Release run of 1.2 from a clean clone
.. ===========================================================================

==========================================
release-4: Release Run of 1.2, Clean Clone
==========================================

1 Run
=====

A clean clone of commit ``e5ab745`` with an empty build folder and an
empty ``HOME`` ran ``make signoff``, which built release 1.2 from
synthesis to GDS with its ECO stage, wrote and read back its views, ran
``signoff run signoff/wuc.toml`` and the own scripts, the scan shift
simulation and the four-state check. It ended with exit status 0 after
1 h 31 min 38 s on 8 threads, alone on the machine.

2 Results
=========

Every stage repeated ``route-6`` and ``eco-15``: the clock stage and
global route gave the same slack, the first detailed route the same
11,315 violations in its first iteration, and the ECO stage the same
timing and the same 17 hold buffers.

::

    ECO before  wuc SS setup    11.52 ps  hold    37.69 ps
    ECO before  wuc FF setup   294.61 ps  hold     7.01 ps
    ECO change  wuc FF setup   294.61 ps  hold    14.09 ps
    ECO cells: 17 new, 0 resized, 0 moved, 0 removed
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wuc: 31 passed; not applicable: antenna, levels, faults

The nine built views equal those committed under ``handoff/1.2`` from
``signoff-17``, and the 18 figures equal the record of ``signoff-18``
(setup +13.0 ps, hold +13.5 ps, 50.8 mW). The own scripts, the scan shift
of 8 chains and the four-state check passed. No release run from a clean
clone was made for the grade in this run.
