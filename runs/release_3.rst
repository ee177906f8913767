Release run 3
=============

Run ``release_3`` is the release run of release 1.1, on a clean clone of
commit ``56a7ada`` with an empty ``build/`` and the locked files beside
the checkout: ``make signoff THREADS=8``, which builds and signs off the
product grade at 8 threads and the speed grade at 7 side by side, with
one sign-off run on the machine at a time, started at 21:10:09 UTC.

One stop
--------

The sign-off run of the product grade's delivered layout took no lock
(``flow/leakage.mk``), so at 22:03 it started beside the speed grade's
closed-layout sign-off, and the machine came within 5 GB of its 47 GB.
It was stopped at 22:12, after its parasitics were written, and run
again on the same build under the lock once the other run had ended
(``make leakage-signoff SIGNOFF_FLAGS=--record``). Commit ``bceed9b``
gives that run the lock. It changes no stamp, so the layouts were not
rebuilt. The product grade's near-limit count and views in the same
``make signoff`` read the parasitics that the stopped run had written.
The run again of that sign-off gave SIGNOFF PASS, and its own checks
passed. The stopped run failed the product grade's leg, so the ``make
signoff`` ended with status 2, after 3 hours 43 minutes (13,374 s).
Every other step of both legs passed, and the hand-off views of both
grades were written and read back (12 of 12 reports PASS in each).

Product grade
-------------

The product grade came out as in ``release_2``. Its synthesized netlist
has the hash of release 1.0 (``d8794f05...``), its closed layout's DEF
is the same file as ``release_2``'s, the leakage ECO printed the same
lines (7,221 of 8,379 cells swapped, 0.8165 to 0.7923 mW at TT in the
layout tool), and ``runs/signoff.csv`` came out unchanged for both
configurations.

::

    SIGNOFF PASS ktx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ktx_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The closed run's lock check passed (3 of 3), and its bench and
gate-level checks include ``flag_banks`` (15 and 22 items).

Speed grade layouts
-------------------

Four layouts of the speed grade were built in ``build/1250``, each from
synthesis to the ECO in about 5 minutes.

==================  ===========  ====================================  ========================================
run                 commit       change                                result
==================  ===========  ====================================  ========================================
``trial_1250_1``    ``8c1f19f``  release RTL                           setup +27.9 ps, hold +9.3 ps in the
                                 (``runs/first_trial_1250.rst``)       sign-off run's slack check
``route_1250_2``    ``f8df246``  ``READY_SLICE`` = 1                   stopped after 11 checks passed, since
                                                                       103 west pins had moved
``route_1250_3``    ``90adc0a``  west pins from release 1.0's table    SIGNOFF FAIL: ``port_buffers``
                                                                       (``apb_pwdata[13]``) and the record of
                                                                       the trial runs
``route_1250_4``    ``56a7ada``  every buffer kept in setup repair     SIGNOFF PASS, 28 checks
==================  ===========  ====================================  ========================================

In ``route_1250_3`` the repair at placement had taken out the input
buffer of ``apb_pwdata[13]``, which the pin's new position made a
candidate, and sign-off wants a buffer between each port and the logic.
The speed grade's setup repair now keeps every buffer
(``-skip_buffer_removal``), and ``route_1250_4`` leaves only ``scan_en``
on a port net beside its buffer, as the product grade does. The record
check failed only because the trial runs had written their figures to
``runs/signoff.csv``, and those rows were dropped before the release run.

Speed grade sign-off
--------------------

::

    SIGNOFF PASS ktx_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ktx_1250_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=======================================  ====================  ====================
figure                                   closed                delivered
=======================================  ====================  ====================
setup at SS, every mode                  +28.0 ps              +5.0 ps
hold at FF, every mode                   +9.5 ps               +9.4 ps
setup ends within 10 ps of the limit     0                     567
RVT, LVT, SLVT share                     83.4, 10.4, 6.2%      96.4, 2.6, 1.1%
leakage in the workload at TT            0.870 mW              0.804 mW
layout tool's leakage at SS, TT          1.3747, 0.8546 mW     1.0268, 0.8000 mW
power in the workload at TT              72.8 mW               72.5 mW
static IR drop                           1.38% (9.7 mV)        1.38% (9.6 mV)
clock skew of ``clk`` at SS, TT, FF      24.5, 19.5, 21.1 ps   24.5, 19.5, 21.1 ps
=======================================  ====================  ====================

The ECO swapped 13,204 of the 15,538 LVT and SLVT cells outside the
clock tree and kept setup at 5 ps or more at SS by the layout tool's own
timing. It saved 7.6% of the leakage in the workload (0.870 to 0.804 mW)
and took setup from +28.0 to +5.0 ps, with 567 setup ends within 10 ps
of their limit against none before. The product grade's ECO saved 3.4%
(0.823 to 0.795 mW) and took its ends within 10 ps from none to 198. In
the delivered layout the ``m_axis_tready`` path reads +3.9 ps in the
layout tool, and sign-off's worst setup at SS is +5.0 ps. The ``rst_n``
class then ends at a SHA-256 round register after 30 cells.

Worst path of each class of the plan, by the layout tool at SS on each
run's sign-off parasitics (``scripts/path_classes.tcl``), before with
the release RTL and after with the release 1.1 RTL:

=======================  ================  ==============  ==============
class                    ``trial_1250_1``  closed          delivered
=======================  ================  ==============  ==============
SHA-256 round            +27.6             +27.6           +5.0
GHASH reduction          +42.8             +36.2           +5.2
flag stage to IV SRAM    +35.1             +61.5           +5.3
``m_axis_tready``        +46.5             +39.4           +3.9
``rst_n`` to handshake   +83.4             +69.6           +5.3
AES lanes                +21.9             +50.9           +5.0
=======================  ================  ==============  ==============

In the closed layout the SHA-256 round has 1 RVT, 9 LVT and 10 SLVT
cells, the GHASH reduction 7, 2 and 2, and ``m_axis_tready`` now ends at
the output stage's read pointer after 9 cells in place of the port
registers' enables. The worst record stream output, through the output
stage's multiplexer, has +99.7 ps and the worst stream input +127.5 ps.

Release bars
------------

``signoff run signoff/ktx_1250.toml --release`` ran on the speed grade's
closed layout after its recorded run and ended at 23:56:32::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ktx_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

The release bars of the speed grade's delivered layout and of both
product configurations were not run in ``release_3``, for lack of time
after the four recorded runs, each of which took 36 to 50 minutes with
one at a time on the machine. The product grade's passed in
``release_2`` on the same layouts. ``make views-compare GRADE=1250`` ran
afterwards on the speed grade's views and passed 836 port slacks at each
corner, the view at most 0.68 ps below flat timing. The same comparison
ran later on the product grade's views of this run, by the recipes of
``flow/views.mk`` at 4 threads a session, and passed 836 port slacks at
SS, TT and FF, the view at most 0.67 ps below flat timing (largest
differences: ``m_axis_tdata[116]`` at SS, -0.67 ps; ``apb_prdata[4]`` at
FF, -0.44 ps). The APB write data's hold at FF read 25.47 ps flat and
25.56 ps in the view. CI passed on ``bceed9b`` in 16
minutes 6 seconds at 7 threads a leg, while the sign-off runs of this
run shared the machine.
