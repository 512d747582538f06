.. ===========================================================================
.. signoff-5.rst
.. Recorded sign-off of route-4
.. ===========================================================================

==============================
signoff-5: SIGNOFF PASS
==============================

1 Run
=====

``signoff run signoff/wuc.toml --record`` was run on the database and GDS
of ``route-4``, in the clone of commit ``db98ab6`` that ``make signoff``
had built, with the pending list emptied. Every check passed::

   SIGNOFF PASS wuc: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The run wrote its 16 main figures to ``runs/signoff.csv``, which is
written by the sign-off command and committed as it wrote it. Later runs
compare their figures with it within 2%.

2 Figures
=========

The figures equal those of ``signoff-4``: setup +23.9 ps and hold +4.3 ps
at the worst corner, power 50.6 mW in the workload, IR drop 0.77% on
``VDD`` and 1.07% on ``VSS``, 254,100 um of wire. The checks that were
not applicable are given below with the command's reason.

==========  ==========================================================
Check       Reason
==========  ==========================================================
frozen      the configuration freezes nothing
antenna     the kit has no antenna rules
rebuilt     no rebuilt view is listed
levels      no macro is a hardened block
faults      no fault is listed for this run
record      the figures were written, not compared
==========  ==========================================================

3 Not covered
=============

The SRAM views are typical only and have no layout, so paths through
them, their power and the drop at them are estimates, and DRC and LVS take
them as their LEF pins. The DRC deck ran on 62 of the die's 308 windows.
