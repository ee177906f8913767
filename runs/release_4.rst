Release run 4
=============

Run ``release_4`` is the release run of release 1.1, on a clean clone of
commit ``f84f656`` with an empty ``build/`` and the locked files beside
the checkout, on a machine that had none of the earlier builds. The
locked files were compared with the committed ones first, and only their
dates differed. ``make signoff THREADS=8`` built and signed off the
product grade at 8 threads and the speed grade at 7 side by side, with
one sign-off run on the machine at a time. It started at 02:26:16 UTC
and ended with status 0 at 05:38:40, after 3 hours 12 minutes (11,544
s), with no stop.

===================================  ==============  ==============  =============================================
step                                 start (UTC)     end (UTC)       result
===================================  ==============  ==============  =============================================
synthesis to GDS, both grades        02:26           02:31           both grades' GDS written
``signoff/ktx.toml --record``        02:31           03:13           SIGNOFF PASS, 28 checks, lock 3 of 3
``signoff/ktx_1250.toml --record``   03:13           03:59           SIGNOFF PASS, 28 checks, lock 3 of 3
``signoff/ktx_leakage.toml``         03:59           04:41           SIGNOFF PASS, 29 checks, frozen 27 of 27
``--record``
``signoff/ktx_1250_leakage.toml``    04:41           05:31           SIGNOFF PASS, 29 checks, frozen 27 of 27
``--record``
own checks, near-limit count and     (beside the     05:38           every check passed; 12 of 12 read-backs
hand-off views of both grades        runs)                           PASS for each grade
===================================  ==============  ==============  =============================================

The start of each sign-off run is the end of the one before it, since
they queue on one lock; the ends are the times of their reports. The
leakage ECOs ran beside the sign-off runs, and the machine's used memory
stayed below 25 GB of its 47 GB in the samples taken every 30 seconds
from 05:22 on.

What repeated
-------------

Both grades came out as in ``release_3`` on commit ``56a7ada``, and
``runs/runs.csv`` lists the four layouts as ``route_10``,
``route_1250_5``, ``leakage_5`` and ``leakage_1250_2``:

* ``runs/signoff.csv`` came out unchanged for all four configurations.
* The product grade's synthesized netlist has the hash of release 1.0
  (``sha256sum -c tests/cases/release_1.0_netlist.sha256`` passed).
* The leakage ECOs printed the same lines: 7,221 of 8,379 cells swapped
  in the product grade (layout tool: SS 1.1377 to 0.9773 mW, TT 0.8165
  to 0.7923 mW) and 13,204 of 15,538 in the speed grade (SS 1.3747 to
  1.0268 mW, TT 0.8546 to 0.8000 mW).
* The pictures of both delivered layouts drawn by ``flow/picture.tcl``
  are byte for byte the committed ``runs/release_1.png`` and
  ``runs/release_3_1250.png``.
* The own checks printed the lines of ``release_3``: Vt mix, scan
  chains, floorplan and pin positions, reset X check, scan shift and
  clock skew on all four layouts.

=======================================  ====================  ====================  ====================  ====================
figure                                   product closed        product delivered     speed closed          speed delivered
=======================================  ====================  ====================  ====================  ====================
setup at SS, every mode                  +42.1 ps              +5.2 ps               +28.0 ps              +5.0 ps
hold at FF, every mode                   +10.3 ps              +11.8 ps              +9.5 ps               +9.4 ps
setup ends within 10 ps at SS            0                     198 (worst 5.0 ps)    0                     567 (worst 3.95 ps)
RVT, LVT, SLVT share                     90.5, 7.1, 2.4%       98.0, 1.5, 0.5%       83.4, 10.4, 6.2%      96.4, 2.6, 1.1%
=======================================  ====================  ====================  ====================  ====================

The near-limit counts are from ``make near-limit`` (the layout tool at
SS on sign-off's parasitics, func mode); its worst figure for the speed
grade's delivered layout, 3.95 ps, is the layout tool's, and sign-off's
worst setup there is +5.0 ps. Setup and hold are sign-off's.

Sign-off excerpts of the four recorded runs and of the release bars are
in ``runs/release_4_signoff.txt``.

Release bars
------------

The release bars ran after ``make signoff`` on the same build, one at a
time, with the recipes of ``make release`` (``make release-closed`` and
``make release-leakage`` for each grade). Each run applies the bars
(nothing may be open) and compares its figures with ``runs/signoff.csv``.
The first ran at 8 cores while the speed grade's views were still being
written; the others at 14 (``-j``, which sets only the sign-off
command's cores: the layouts were built before, and their stamps did not
change).

====================================  ==========  ===========  ==========  ==============================================
configuration                         cores       start (UTC)  took        result
====================================  ==========  ===========  ==========  ==============================================
``signoff/ktx_1250_leakage.toml``     8           05:30:46     45 min      SIGNOFF PASS, 30 checks, record 20 of 20
``signoff/ktx_1250.toml``             14          06:15:56     35 min      SIGNOFF PASS, 29 checks, record 20 of 20
``signoff/ktx_leakage.toml``          14          06:50:53     37 min      SIGNOFF PASS, 30 checks, record 20 of 20
``signoff/ktx.toml``                  14          07:27:26     35 min      SIGNOFF PASS, 29 checks, record 20 of 20
====================================  ==========  ===========  ==========  ==============================================

``make release`` has therefore passed on all four configurations on the
release commit, and with ``make signoff``'s status 0 this run completes
release 1.1 on ``f84f656``. The hand-off views of ``release_4`` were
read back (12 of 12 in each grade) but not compared with flat timing
again; ``make views-compare`` passed on both grades' views of
``release_3``, whose sign-off figures this run repeats.
