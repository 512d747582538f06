.. ===========================================================================
.. release-5.rst
.. Release run of 2.0 from a clean clone
.. ===========================================================================

==========================================
release-5: Release Run of 2.0, Clean Clone
==========================================

1 Run
=====

A clean clone of commit ``09437d3`` with an empty build folder and an
empty ``HOME`` ran ``make signoff-1100mhz``, which built release 2.0 from
the grade's sources (the block's RTL with ``grade/rtl.patch``) through
synthesis, the flow and its ECO stage to GDS, wrote and read back its
views, ran ``signoff run signoff/wuc_1100mhz.toml`` and the own scripts,
the feed check, the scan shift simulation and the four-state check. It
ran from 17:34 to 19:08, 1 h 34 min on 8 threads, alone on the machine,
and its log ends with the four-state check's pass and no make error.

2 Results
=========

The ECO stage repeated ``eco-g3``: the same timing before and after the
change and the same 41 new cells and one resized.

::

    ECO before  wuc SS setup     5.65 ps  hold    31.43 ps
    ECO before  wuc FF setup   224.70 ps  hold     8.06 ps
    ECO change  wuc SS setup     8.97 ps  hold    37.17 ps
    ECO change  wuc FF setup   212.00 ps  hold    14.01 ps
    ECO cells: 41 new, 1 resized, 0 moved, 0 removed
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wuc_1100mhz: 30 passed; not applicable: lock, antenna, levels, faults
    CHECK_IR PASS
    SCAN PASS
    XCHECK PASS

The nine built views are byte for byte those committed under
``handoff/2.0`` (compared with ``cmp`` as well as by ``rebuilt``), and
the 18 recorded figures are unchanged: setup +9.6 ps at SS, hold +12.4 ps
at FF, 56.2 mW, 48,276 cells placed, 6,687 um2, no router or DRC
violation beyond the 43,434 stock markers. The feed check gave 0.79% on
``VDD`` and 1.10% on ``VSS`` against the share of 1.2%, and the scan
shift passed through 8 chains with every flip-flop on a chain.

``lock`` was not applicable in this run, because the clone's parent
folder holds no copy of the locked files to compare with. It was run on
its own with ``signoff run signoff/wuc_1100mhz.toml --only lock`` in the
working checkout at the same commit and passed 3 of 3 items.
