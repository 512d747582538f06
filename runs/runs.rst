.. ===========================================================================
.. runs.rst
.. Table of the physical design runs of wuc
.. ===========================================================================

==================
wuc Flow Runs
==================

1 Runs
======

Every run of the flow that decided something is listed below, each with a
record of its own under ``runs/``. Slack is setup at SS, in ps, with ideal
clocks before the clock tree. Area is the standard-cell area of the run's
last database, taps and buffers included, and utilization counts cells and
SRAMs over the core. A dash marks a figure that the stage reached does not
give.

===========  ==================  =============  =======  =========  ======  ========  =====  =========  ======
Run          Commit              Stage reached  WNS      TNS        Hold    Overflow  DRC    Area, um2  Util.
===========  ==================  =============  =======  =========  ======  ========  =====  =========  ======
synth-1      ``eceebc9``         synthesis      \-       \-         \-      \-        \-     5,678      \-
floorplan-1  ``eceebc9``, flow   floorplan      \-       \-         \-      \-        \-     6,055      53.3%
             before ``4b443a8``
place-1      ``eceebc9``, flow   placement      -108.0   -40,274    \-      \-        \-     \-         \-
             before ``4b443a8``
place-2      ``4b443a8``, RTL    placement      -5.5     -11.4      \-      0         \-     6,471      53.7%
             ``0440af6``
place-3      ``99b9d8e``         placement      -29.9    -332.2     \-      \-        \-     \-         \-
place-4      ``1dfcd8c``         placement      +28.5    0          \-      0         \-     6,322      53.6%
place-5      ``029910e``         placement      +32.2    0          \-      \-        \-     6,323      53.6%
place-6      ``211b64e``         placement      +22.9    0          \-      \-        \-     6,324      53.6%
cts-1        ``dca4dd0``, clock  clock tree     +2.0     0          +9.1    \-        \-     \-         \-
             before ``9b9c421``
cts-2        ``9b9c421``         clock tree     +31.5    0          +9.6    \-        \-     \-         \-
route-1      ``9b9c421``         GDS            +27.9    0          +2.8    0         5,285  6,446      54.5%
signoff-1    ``9b9c421``         sign-off       +27.9    0          +2.8    0         5,285  6,446      54.5%
route-2      ``4904f94``         GDS            +19.5    0          +2.3    0         0      6,446      54.5%
signoff-2    ``4904f94``         sign-off       +19.5    0          +2.3    0         0      6,446      54.5%
route-3      ``96a7176``         GDS            +20.9    0          +3.9    0         0      6,443      54.4%
signoff-3    ``96a7176``         sign-off       +20.9    0          +3.9    0         0      6,443      54.4%
ir-1         ``96a7176``, grid   placement      \-       \-         \-      0         \-     \-         \-
             of ``db98ab6``
route-4      ``db98ab6``         GDS            +23.9    0          +4.3    0         0      6,443      54.4%
signoff-4    ``db98ab6``         sign-off       +23.9    0          +4.3    0         0      6,443      54.4%
signoff-5    ``db98ab6``         sign-off       +23.9    0          +4.3    0         0      6,443      54.4%
eco-1        ``4904f94``, ECO    ECO routing    \-       \-         \-      \-        86     \-         \-
             trial
ir-2         ``db98ab6``, M8     placement      \-       \-         \-      0         \-     \-         \-
             grid trial
ir-3         ``db98ab6``, grid   placement      \-       \-         \-      \-        \-     \-         \-
             of ``6499163``,
             feed trial
spares-1     ``87236f7``, spare  GDS            +11.4    0          +10.0   0         0      \-         \-
             cells trial
eco-2        ``db98ab6``, ECO    ECO routing    \-       \-         \-      \-        221    \-         \-
             stage uncommitted
eco-3        ``db98ab6``, ECO    ECO routing    \-       \-         \-      \-        571    \-         \-
             stage uncommitted
route-5      ``2cb0eb2``         GDS            +29.2    0          +5.3    0         0      \-         \-
eco-4        ``9f49a5e``, ECO    GDS            +26.6    0          +8.5    \-        0      6,591      55.0%
             on route-5
signoff-6    ``9f49a5e``         sign-off       +26.6    0          +8.5    \-        0      6,591      55.0%
eco-5        ``ed4e33f``, ECO    GDS            +33.1    0          +8.8    \-        0      6,591      55.0%
             on route-5
signoff-7    ``8a8e6bb``         sign-off       +33.1    0          +8.8    \-        0      6,591      55.0%
eco-6        ``4171acb``, ECO    GDS            +28.6    0          +12.3   \-        0      6,592      55.0%
             on route-5
signoff-8    ``4171acb``         sign-off       +28.6    0          +12.3   \-        0      6,592      55.0%
signoff-9    ``f71e435``         sign-off       +28.6    0          +12.3   \-        0      6,592      55.0%
signoff-10   ``f71e435``         sign-off       +28.6    0          +12.3   \-        0      6,592      55.0%
release-1    ``5e962dc``, clean  sign-off       +28.6    0          +12.3   0         0      6,592      55.0%
             clone
signoff-11   ``1d5e583``, clone  sign-off       +28.6    0          +12.3   \-        0      6,592      55.0%
             of release-1
signoff-12   ``1d5e583``, clone  sign-off       +28.6    0          +12.3   \-        0      6,592      55.0%
             of release-1
eco-7        ``80567c3``, drill  ECO route      \-       \-         +12.3   \-        18     \-         \-
             on eco-6
eco-8        1.1 ECO before      GDS            +28.6    0          +12.3   \-        \-     6,592      55.0%
             ``b375b85``
eco-9        1.1 ECO before      GDS            +28.5    0          +12.3   \-        14     6,592      55.0%
             ``b375b85``
signoff-13   as eco-9            sign-off       +28.5    0          +12.3   \-        14     6,592      55.0%
eco-10       ``b375b85``         GDS            +28.6    0          +12.3   \-        6      6,592      55.0%
signoff-14   ``b375b85``         sign-off       +28.6    0          +12.3   \-        6      6,592      55.0%
eco-11       1.1 ECO after       ECO route      \-       \-         \-      \-        9      \-         \-
             ``b375b85``
eco-12       ``2cce445``         ECO route      \-       \-         \-      \-        3      \-         \-
release-2    ``32b1542``, clean  sign-off       +28.6    0          +12.3   0         0      6,592      55.0%
             clone, 1.0
eco-13       ``16e09ea``, stage  ECO route      \-       \-         \-      \-        5      \-         \-
             uncommitted
eco-14       ``4c4f2e1``         GDS            +28.5    0          +12.3   \-        0      6,592      55.0%
signoff-15   ``d4cad86``         sign-off       +28.5    0          +12.3   \-        0      6,592      55.0%
signoff-16   ``867e0e1``         sign-off       +28.5    0          +12.3   \-        0      6,592      55.0%
release-3    ``16e09ea`` (1.0),  sign-off       +28.5    0          +12.3   \-        0      6,592      55.0%
             ``25617e5`` (1.1),
             clean clone
trial-1      ``1280e6f``, 1.0    timing trial   -66.7    -407.2     \-      \-        \-     \-         \-
             at 909 ps
place-g1     ``1280e6f``, 1.1    placement      -4.2     -8.4       \-      \-        \-     6,329      53.7%
             RTL at 909 ps
route-g1     ``556fcd9``, as     GDS            +1.9     0          +7.9    0         0      \-         \-
             place-g1
ir-4         ``92c7e15``, 1.0    IR trial       \-       \-         \-      \-        \-     \-         \-
             layout
place-g2     ``59f8772``         placement      +10.3    0          \-      \-        \-     6,338      53.7%
route-g2     ``ed5e33f``         GDS            -1.7     -1.7       +8.8    0         0      6,663      54.8%
signoff-g1   ``ed5e33f``,        sign-off       -1.7     -1.7       +8.8    \-        0      6,663      54.8%
             route-g2
eco-g2       ``6a8080a``, ECO    ECO change     +6.4     0          +14.1   \-        \-     \-         \-
             on route-g2
cts-3        ``5fc643b``, flow   clock tree     -16.2    -5,250.5   \-      \-        \-     \-         \-
             SDC ``4db06f5``
route-6      ``b81ad82``         GDS            +11.5    0          +7.3    0         0      \-         \-
eco-15       ``b81ad82``, ECO    GDS            +13.0    0          +13.5   \-        0      6,581      54.9%
             on route-6
signoff-17   ``ba4e444``         sign-off       +13.0    0          +13.5   \-        0      6,581      54.9%
signoff-18   ``497ea62``         sign-off       +13.0    0          +13.5   \-        0      6,581      54.9%
route-g3     ``4db06f5``         GDS            +5.6     0          +8.1    0         0      \-         \-
eco-g3       ``4db06f5``, ECO    GDS            +9.6     0          +12.4   \-        0      6,687      55.3%
             on route-g3
signoff-g2   ``ba4e444``         sign-off       +9.6     0          +12.4   \-        0      6,687      55.3%
signoff-g3   ``a91096c``         sign-off       +9.6     0          +12.4   \-        0      6,687      55.3%
signoff-19   ``cacb51c``,        sign-off       +13.0    0          +13.5   \-        0      6,581      54.9%
             release bars
signoff-g4   ``0570c1d``,        sign-off       +9.6     0          +12.4   \-        0      6,687      55.3%
             release bars
release-4    ``e5ab745``, clean  sign-off       +13.0    0          +13.5   0         0      6,581      54.9%
             clone, 1.2
release-5    ``09437d3``, clean  sign-off       +9.6     0          +12.4   0         0      6,687      55.3%
             clone, 2.0
===========  ==================  =============  =======  =========  ======  ========  =====  =========  ======

2 Notes
=======

The runs before ``4b443a8`` used the flow's scripts before they were first
committed. ``synth-1`` to ``place-1`` are at two lanes, and the later runs
at three. ``place-3`` failed the floorplan check (utilization 53.2%). The
areas of ``place-1`` and ``place-3`` were not kept; the placer of
``place-1`` started from 6,001 um2 of movable cells. The overflow of
``place-2`` and ``place-4`` is that of a global route of the placed
database in a scratch session.

The slack of ``cts-1`` and ``cts-2`` is that of the flow after its repair
at the clock tree, on placement parasitics, with hold at FF.

The DRC count of ``route-1`` and ``signoff-1`` is that of the sign-off
deck beyond a stock block, all in the power grid's via arrays; the
router's own count is zero. Their slack comes from the sign-off run with
extracted parasitics, whose clock trunk nets were not extracted
(``signoff-1``).

The hold of ``route-3`` to ``signoff-5`` and of the ECO and sign-off runs
from ``eco-4`` on is that of sign-off at FF, the worse of the two modes,
and that of ``route-5`` is the flow's final report at FF. The
WNS and hold of ``spares-1`` are those of the flow at global route and at
the clock tree, since it was not signed off. The
DRC count of ``eco-1`` and ``eco-2`` is that of the router. Neither wrote
a database, and ``eco-3`` was stopped during its third attempt. The
overflow of ``ir-1`` and ``ir-2`` is that of a global route of the clock
tree database of ``route-3`` and ``route-4`` with the new grid, in a
scratch session.

``release-1`` is the release run, the flow and the ECO stage from an
empty build folder in a clean clone, and ``signoff-11`` and
``signoff-12`` the sign-off runs on its database after the hand-off was
made free of the checkout's path (record ``release-1``). Its sign-off run
failed only ``rebuilt``. Its overflow is that of its own global route.

``eco-7`` is a metal-only drill of the ECO stage on the database of
``eco-6`` in a scratch folder, routing the touched nets alone; its DRC
count is that of the router when it was stopped, and its hold the
stage's own view before routing.

``eco-8`` to ``eco-10`` are release 1.1, the metal-only change on the
spares of ``eco-6``'s database, each routing the touched nets alone; their
DRC count is sign-off's corner-spacing count, not run for ``eco-8``, and
their area and utilization those of 1.0, since no cell changed.
``eco-11`` and ``eco-12`` were stopped in their first and third routing
rounds; their DRC count is the router's at the last finished round.
``signoff-13`` and ``signoff-14`` are their sign-off runs on the 1.1
configuration. ``release-2`` is ``make signoff`` of release 1.0 again
from an empty build folder in a clean clone, which shows that 1.0 still
builds unchanged beside the 1.1 files (record ``release-2``).

``eco-13`` and ``eco-14`` are release 1.1 with each round checked by the
router's checker on the patched database against 1.0. ``eco-13`` answered
the checker's markers with blockages and stopped in its third round on 5
router violations at them (its DRC count); ``eco-14`` freed the held nets
instead and converged in three rounds. Its DRC count is sign-off's
routing check in ``signoff-15``, which also recorded the ``wuc_1_1``
figures; ``signoff-16`` is the run with the release bars. The ECO runs'
slack and hold are those of their sign-off runs. ``release-3`` is the
release run of 1.1: 1.0 and then 1.1 from an empty build folder in a
clean clone (record ``release-3``); its figures are those of 1.1.

``runs/signoff.csv`` holds the main figures of ``signoff-18`` for
``wuc``, of ``signoff-g3`` for ``wuc_1100mhz`` and of ``signoff-15`` for
``wuc_1_1``. It is
written by the sign-off command (``signoff run signoff/wuc.toml
--record``) and committed unchanged.

The runs from ``trial-1`` on are those of the 1.1 GHz grade, and their
slack is at 909 ps. ``trial-1`` timed release 1.0's placement and routed
layout at that period, and its WNS and TNS are those of the placement
(the routed layout read -62.4 ps). ``place-g1`` and ``route-g1`` took
release 1.1's RTL through the grade's flow with 1.0's tree, spares and
grid, the routing in a scratch variant. The hold of ``route-g1`` is
sign-off's at FF. ``signoff-g1`` signed off the routed database of
``route-g2`` as it stood, before the ECO stage, and read the flow's final
figures again. ``eco-g2`` is the grade's ECO stage on it (setup repair
with a 6 ps margin, then hold repair): its WNS and hold are those of the
change on sign-off's extraction before the reroute, which was stopped in
its second iteration at the end of the session and wrote no database.
``ir-4`` measured the top's feed on 1.0's
layout at the grade's power.

The runs from ``cts-3`` on are those of release 1.2 and of the grade
with the reset repair, each a new layout from synthesis. ``cts-3`` was
stopped in the clock stage's setup repair; its WNS and TNS are the
repair's last line. The WNS and hold of ``route-6`` and ``route-g3`` are
those of the flow's final report before the ECO stage, and those of
their ECO stages (``eco-15``, ``eco-g3``) and sign-off runs are
sign-off's. ``signoff-17`` and ``signoff-g2`` ran inside ``make signoff``
and ``make signoff-1100mhz``, with the own scripts, scan shift and
four-state check, and their views were then committed.
``signoff-18`` and ``signoff-g3`` recorded the figures of ``wuc`` and
``wuc_1100mhz`` in ``runs/signoff.csv``. ``signoff-19`` and ``signoff-g4`` passed with
``--release`` at the release commits of 1.2 and 2.0. ``release-4`` is ``make signoff`` of release 1.2 in
a clean clone with an empty build folder and an empty ``HOME``, which
repeated ``route-6`` and its views and figures (record ``release-4``). ``release-5`` is
``make signoff-1100mhz`` of release 2.0 in the same way, which repeated
``route-g3`` and ``eco-g3`` and their views and figures (record
``release-5``).
