.. ===========================================================================
.. eco-13.rst
.. Release 1.1 on spares, rounds checked by the router's checker, blockages
.. ===========================================================================

=====================================================================
eco-13: Release 1.1 on Spares, Checker Markers Answered by Blockages
=====================================================================

1 Run
=====

``make eco11`` on ``16e09ea`` with the round test of ``eco-12`` replaced,
at 8 threads and at most 24 router iterations a round. Each round writes
its wiring into the patched database (``eco11_finish.tcl``) and runs the
router's checker, ``drt::check_drc -box``, over the pins' extent of the
touched and freed nets widened by 5 um (``eco11_check.tcl``), and once on
the 1.0 database over the same box. ``eco11_markers.py`` keeps the
markers that 1.0 lacks (same type, layer, box and nets). In this run each
such marker became a routing blockage, widened by 20 nm, in the next
round's scratch session.

The comparison was first run on the sign-off database of ``eco-10``
against 1.0 over that layout's box (129.2 to 190.0 um by 11.2 to 133.2 um,
widened by 5 um): 165 markers against 162, and the 8 new ones are the 6
corner-spacing pairs that sign-off counted in ``signoff-14``, at the same
places and nets, plus an end-of-line keep-out and a minimum width at one
of them. The check took 160 s at 4 threads. The 162 markers of 1.0 in
that box are ones that sign-off's own routing check passes.

2 Rounds
========

::

   round 1  touched nets only           router 9 violations (net2770 against _02024_ and net2769)
                                        -> 2 held nets freed, no DEF
   round 2  _02024_, net2769 freed      router 0 violations; checker 167 markers against 162,
                                        10 new -> 9 blockages
   round 3  9 blockages                 router 5 violations, 4 of them net2770 against a blockage
                                        -> stage stopped with an error

The new markers of round 2 were corner spacings of ``net2770`` against
``_01933_`` and ``_01928_`` on M2 at 179.555 and 183.101 um by 74.1 um,
of ``eco11_clear_qn`` against ``_05062_`` and a lane net, of
``u_apb.raise_cmd[1]`` against ``_14340_``, of ``_19260_`` against
``_19159_`` and of ``net266`` against ``_15338_``, with an end-of-line
keep-out and a minimum width at the first.

3 Diagnosis
===========

``net2770`` is the ``B`` input of ``_50124_`` among others; its ``A`` and
``C`` inputs are held nets. The new wire there is the pin's access, which
the router cannot move out of a blockage, so round 3 stopped on spacing
and shorts against the blockages. A blockage answers a new wire that only
passes by, not a pin's access between held neighbours.

4 Outcome
=========

The held nets that a new marker names are freed instead, so that the
router sees both wires as its own and checks their corners; a blockage is
kept only for a marker that names no held net. A round stops at 16 router
iterations, since violations against fixed shapes did not clear after the
fourth. That stage is ``eco-14``.
