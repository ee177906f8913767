Release run
===========

Run ``release_2`` is one uninterrupted ``make signoff THREADS=8`` on a
clean clone of commit ``01ec68d`` with an empty ``build/``, followed by
``make -j2 release THREADS=7``, which runs ``signoff run --release`` on
both configurations side by side. It replaces ``release_1``, whose steps
were run by hand across two commits. ``make signoff`` took 1 hour 37
minutes (12:59:42 to 14:36:30 UTC) and ended with status 0. Synthesis
to GDS took about 4 minutes, the closed layout's sign-off run about 36
(its last check ended at 2130 s), the leakage ECO 11, and the delivered
layout's sign-off run about 35 (2078 s), followed by the own checks and
the hand-off views.

The layout repeats ``release_1``, and ``runs.csv`` lists it as
``route_8`` and ``leakage_3``. Every figure that the two
sign-off runs wrote to ``runs/signoff.csv`` is the same as before (the
file came out unchanged), the leakage ECO printed the same lines, and
the picture of the delivered layout made by ``flow/picture.tcl`` is
byte for byte the committed ``release_1.png``.

Closed layout
-------------

``signoff run signoff/ktx.toml --record`` ended::

    SIGNOFF PASS ktx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check did not apply in this run, because the clone had no
locked limits beside it to compare with. They were put beside it before
the delivered layout's run, and the lock check passed there and in both
release runs. The locked file and ``signoff/ktx.limits.toml`` are the
same. The own checks on the closed layout passed::

    scan_chains: PASS 16 chains, 14163 flops, lengths 867 to 887, 7 inverting, 15 on clk and 1 on pclk, 8 flops or latches without scan
    check_floorplan: PASS die 414.72 x 103.68 um, utilization 52.20% (placed 56.67%), 458 pins, 6 macros, 683281 cells clear of halos, layers M2 to M7, 16 chains
    vt_mix: PASS 92742 cells, RVT 83890 (90.5%) LVT 6614 (7.1%) SLVT 2238 (2.4%), 6 macros or other cells not counted
    reset_x: PASS 843 samples of the control outputs known after reset, ID 4b545801
    scan_shift: PASS 16 chains, 951 cycles, 1069 bits compared
    clock clk SS func: 13306 pins, insertion 333.7 ps (...), latency 285.4 to 308.7 ps, skew 23.3 ps, limit 45.7 ps

Setup at SS is +42.1 ps and hold at FF +10.3 ps, and the ten worst setup
paths and five worst hold paths are those listed in ``release_1.rst``.

Delivered layout
----------------

The leakage ECO ended::

    leakage: 7221 of 8379 cells swapped
    leakage: SS 1.1377 to 0.9773 mW, TT 0.8165 to 0.7923 mW, setup 5.00 ps at SS, hold 11.51 ps at FF

``signoff run signoff/ktx_leakage.toml --record`` ended::

    PASS  frozen       27 of 27 items passed, 501 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ktx_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on its layout as on the closed one, with the RVT
floor in the Vt mix check::

    vt_mix: PASS 92742 cells, RVT 90877 (98.0%) LVT 1356 (1.5%) SLVT 509 (0.5%), 6 macros or other cells not counted

==============================  ===============  ===============
figure                          closed           delivered
==============================  ===============  ===============
setup, func SS (ps)             +42.1            +5.2
hold, func FF (ps)              +10.3            +11.8
RVT, LVT, SLVT                  90.5, 7.1, 2.4%  98.0, 1.5, 0.5%
leakage at SS, layout tool      1.1377           0.9773
(mW)
leakage at TT, layout tool      0.8165           0.7923
(mW)
leakage in the workload at TT,  0.8232           0.7951
sign-off (mW)
power in the workload (mW)      63.40            63.24
static IR drop                  1.27%            1.27%
==============================  ===============  ===============

Both runs' check lines are in ``release_2_signoff.txt``, the lines of
the run's log that begin with PASS, FAIL, N/A or SIGNOFF.

Release bars
------------

``make -j2 release THREADS=7`` started the two ``--release`` runs side
by side at 14:36. The closed layout's run passed, with the record check
comparing its 20 figures with ``runs/signoff.csv``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ktx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The delivered layout's run was killed by the kernel for lack of memory
at 484 s, while timing sessions of the view comparison below shared the
machine. ``make release-leakage THREADS=8`` then ran it again on the
same build, from 15:30 to 16:06, beside the 4-thread gate-level runs
below, and it passed::

    PASS  frozen       27 of 27 items passed, 505 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ktx_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The closed layout's lines in ``release_2_signoff.txt`` are taken from its
``report.json``, since the log holds the lines of both runs interleaved.

Gate-level runs of ``flag_banks``
---------------------------------

The bench run ``flag_banks`` was added after the release commit, so the
release run's gate-level check did not run it. ``signoff run --only
gatesim`` on a checkout of commit ``d51f875`` with this run's netlists
and layouts ran all eleven bench runs on the synthesized and final
netlists of each configuration::

    ktx:          PASS  gatesim      22 of 22 items passed, 765 s
    ktx_leakage:  PASS  gatesim      22 of 22 items passed, 835 s

CI
--

``.ci/run`` on a clean clone of commit ``d51f875``, with an empty HOME
and nothing else running on the machine, passed in 9 minutes 26 seconds
with its two legs side by side at 7 threads each. The commits after it
change documents, a comment and ``make proof``, none of which CI runs.

Hand-off views
--------------

``make views`` passed as the last step of ``make signoff``. As in
``release_1``, the stand-alone constraints with the netlist and SPEF give
the sign-off run's worst setup at SS (+5.2 ps) and hold at SS (+31.8
ps).

The timing views were then compared with flat timing by ``make
views-compare``, added after the release commit, on a copy of this run's
views. At each corner one session times the netlist with the SPEF and
the model's constraints (the func constraints without the driving cell,
with the arrivals written out), and another times the corner's view
under a top that wires each pin to a port of the same name, with the
same constraints except the macros' derates. Every port's worst setup
and hold slack is compared. A view may read at most 1 ps more slack
than the flat netlist and at most 27 ps less::

    SS: PASS 836 port slacks, the view at most 1 ps above and 27 ps below the flat timing
    TT: PASS 836 port slacks, ...
    FF: PASS 836 port slacks, ...

=========  ===============  ===============  =================================
corner     stream ports     APB ports        largest difference
           (672, ps)        (164, ps)
=========  ===============  ===============  =================================
SS         -4.4 to +0.2     -16.9 to +0.2    ``apb_pwdata[2]`` hold, -16.9 ps
TT         -3.0 to +0.1     -11.9 to +0.1    ``apb_pwdata[2]`` hold, -11.9 ps
FF         -2.7 to +0.1     -8.7 to +0.0     ``apb_pwdata[2]`` hold, -8.7 ps
=========  ===============  ===============  =================================

The figures are the view's slack less the flat slack, over the worst
setup and the worst hold slack of each port. The view is pessimistic
almost everywhere. Its clock-to-output arcs carry no derate of their
own, so a top must apply the block's 5% OCV derate to them, as the
comparison does. The largest difference is the hold arc of the APB write
data. Its size is about the spread between the early and the late clock
arrival at the register it reaches (18 ps at SS), which suggests that
the view's hold check counts from the late arrival. The cause was not
traced further.

The two resets are not compared, because the block bounds them with a
delay that ignores clock latency, while a view's arc to a register
counts from the clock pin. Under the same bound the view's register
paths from ``rst_n`` therefore gain the clock's latency. At SS the worst
of them has 242.5 ps of slack in the view and 26.5 ps flat (856 ps from
``rst_n`` into ``u_framer.u_out.m_axis_tkeep[0]``), so the view's worst
path from ``rst_n`` becomes the one to ``m_axis_tvalid``, with 133.9 ps.
A top that uses the views must take the release bound of ``rst_n`` and
``presetn`` from the block's own sign-off figures. At TT and FF the
reset-to-output paths are the worst from ``rst_n`` on both sides, and
the two agree within 3 ps.

The model's constraints keep the arrivals of the sign-off constraints,
which were measured with the driving cell (``BUFx2_ASAP7_75t_R``) on the
clock port as on every input. Without it, at SS the clock reaches the
register behind ``m_axis_tready``'s worst path 13.7 ps earlier and the
data 5.0 ps earlier, so under these constraints ``m_axis_tready`` reads
-0.9 ps flat and -2.6 ps in the view, against +7.9 ps with the driving
cell as signed off. The comparison holds because both sides see the
same constraints. The check's twin ``make views-compare-bad`` compares
the FF view with the SS flat timing and must fail. It did, with 835 of
the 836 port slacks outside the bounds.

Not checked: models of the test modes (not written), and the views'
arcs through the six macros, which rest on their typical-only views.
