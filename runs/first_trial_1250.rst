First trial of the speed grade
==============================

The release 1.0 RTL was synthesized, placed, routed and taken through the
ECO at 800 ps in ``build/1250`` (run ``trial_1250_1``, commit ``8c1f19f``,
whose RTL has the top's ``FAST`` parameter with nothing reading it, and
8 threads). The fast grade's ``func`` constraints keep 366 ps outside the
block on both streams and bound ``rst_n`` by one core period. Timing is
at SS in ``func``. Figures through the SRAM macros rest on their
typical-only views and are estimates.

Synthesis gave 85,963 cells, 14,171 of them registers, in 22,371 um2.
Placement repair met the clock with 81.0% RVT, 14.8% LVT and 4.2% SLVT
(``scripts/vt_mix.py``), where the plan expected the classes below to
fail by 52 to 106 ps. Every class met at every stage.

Classes
-------

Each row is the worst path of a class, from ``scripts/path_classes.tcl``
and ``scripts/path_classes.py``. Placement is timed on estimated wires
with ideal clocks, the routed layout on the router's extraction, and the
ECO's layout on the parasitics of the sign-off run below, all by the
layout tool's timer. Depth counts cells after the launch register, and
the threshold columns count every cell of the path.

=====================  =========  ========  ========  =====  =======  =======  ===  ===  ====
class                  placement  routed    after     depth  cell ps  wire ps  RVT  LVT  SLVT
                       slack ps   slack ps  ECO ps
=====================  =========  ========  ========  =====  =======  =======  ===  ===  ====
SHA-256 round          +20.7      +20.8     +27.6     19     700.0    9.2      3    9    8
GHASH reduction        +33.8      +36.2     +42.8     12     684.1    6.1      10   2    1
flag stage to IV SRAM  +78.3      +28.3     +35.1     20     666.7    10.3     3    1    17
``m_axis_tready``      +43.8      +46.6     +46.5     9      249.3    15.8     1    2    7
``rst_n`` to handshake +43.6      +88.3     +83.4     11     319.7    26.6     0    3    9
AES lanes              +53.5      +14.6     +21.9     15     700.9    6.3      8    5    3
=====================  =========  ========  ========  =====  =======  =======  ===  ===  ====

Depth, delays and thresholds are those of the ECO's layout. The other
worst ends were the key schedule's step counter into the SHA-256
``hkw`` register (+28.0 ps, 21 cells, 0 RVT, 9 LVT, 13 SLVT), the
context manager's flag banks into its candidate register (+30.1 ps at
placement) and the command crossing's data into the context manager
(+102.0 ps after the ECO). The ``rst_n`` class ends at the
``m_axis_tvalid`` port, whose handshake gate takes the synchronized
reset.

The SHA-256 round and the step counter into its ``hkw`` register are
loops of cell delay with under 10 ps of wire whose cells are mostly LVT
and SLVT, and ``m_axis_tready`` is met only with 7 of its 10 cells in
SLVT. The plan gives these an RTL change, since threshold choice is
already spent on them. The GHASH reduction and the AES lanes are mostly
RVT, so threshold choice remains for them, and the flag stage keeps its
margin once the macro's pins and the flag registers are placed together.

Sign-off timing
---------------

The ECO's layout went through ``signoff run signoff/ktx_1250.toml --only
slack,electrical,clocks,sdc,constrained,exceptions`` (8 threads). All six
checks passed:

::

    PASS  electrical   19 of 19 items passed, 932 s
    PASS  slack        63 of 63 items passed, 934 s
    figures: period_ns=0.8 setup_slack_ns=0.027873 hold_slack_ns=0.009319 timed_endpoints=88875

Setup is +27.9 ps at SS and hold +9.3 ps at FF over every mode. The
final layout has 84.3% RVT, 11.4% LVT and 4.2% SLVT.

Bench at 800 ps
---------------

The locked bench ran on the same commit at 800 ps, and every run passed
(``runs/bench_800_trial.rst``). Throughput is 31,932.3 Mb/s against the
goal of 31,930, and the key update took 698 cycles, 696 under the flood.
The update run's third sweep no longer reaches its case, which is listed
in ``tb/pending``.

Not run
-------

The trial had no DRC, LVS, IR drop or power check, and no leakage ECO.
