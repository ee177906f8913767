Timing views and the APB write data's hold
==========================================

Run ``views_2`` traces why the SS timing view of release 1.0 reads the
hold of ``apb_pwdata[2]`` 16.9 ps short of flat timing, and compares
views written the new way. It ran on a copy of the build of run
``release_2`` (release 1.0, the layout of commit ``01ec68d``, its
sign-off parasitics and views). No layout stage was run.

Cause
-----

Both sides launch at the port 154.771 ps after the ``pclk`` edge (the
early arrival at the reference register ``u_regs.secret[142]``) and
capture at ``u_regs.secret[226]`` with the same clock latency, so the
reference arrival, the driving cell (none on either side) and the input
transition (0 ps at both ports) are not the cause. The derates are not
either, because the rising edge of the same port agrees within 0.1 ps
(161.13 ps flat, 161.05 ps in the view). Flat timing in OpenSTA, with the
netlist, the SPEF and the model's constraints (``report_checks
-path_delay min -from apb_pwdata[2] -format full_clock_expanded``)::

      8.650   69.565   50.860  291.371 v rebuffer943/Y (INVx2_ASAP7_75t_R)
             69.711    1.799  293.169 v _146093_/A2 (AO32x1_ASAP7_75t_R)
      0.501   12.413   47.201  340.370 v _146093_/Y (AO32x1_ASAP7_75t_R)
                                        340.400   data arrival time
             26.098    2.896  169.178 ^ u_regs.secret[226]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               7.019  184.198   library hold time
                                      156.202   slack (MET)

The same report in the layout tool, on the database, SPEF and
constraints that wrote the view, gives the view's slack (139.331 ps)::

      8.650   69.663   50.972  291.448 v rebuffer943/Y (INVx2_ASAP7_75t_R)
             69.810    1.799  293.247 v _146093_/A2 (AO32x1_ASAP7_75t_R)
      0.501   11.598   30.422  323.669 v _146093_/Y (AO32x1_ASAP7_75t_R)
                                        323.698   data arrival time
             26.070    2.896  169.112 ^ u_regs.secret[226]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               7.252  184.364   library hold time
                                      139.334   slack (MET)

``_146093_`` has A2 and A3 on one net (``net943``). The layout tool
times such inputs as switching together by default, and OpenSTA, which
the sign-off command runs, one at a time. Set to take them one at a time
(``tools/README.rst``), the layout tool gives 47.223 ps for that stage and
156.379 ps of slack.

==========================================  ========  ===========
apb_pwdata[2] hold at SS (ps)               flat      view
==========================================  ========  ===========
launch (input delay)                        154.771   154.771
data delay to the D pin, early              185.629   168.927
AO32 ``_146093_`` A2 to Y, in it            47.201    30.422
capture latency of pclk, late               169.178   169.112
hold time of ``secret[226]``                7.019     7.252
hold uncertainty                            8.000     8.000
slack                                       156.202   139.334
==========================================  ========  ===========

The AO32 stage gives 16.78 ps of the 16.87 ps, and the slower D slew
behind it (12.4 against 11.6 ps) raises the hold time by 0.23 ps. The
rest is under 0.1 ps.

Fix
---

The models are written through ``tools/hooks/views_model.tcl``, which
sets the layout tool to time such inputs one at a time and sources
``flow/views_model.tcl``. The
three models were written again in the copied build, one corner a
session, and the flat and the model port slacks were timed as ``make
views-compare`` does. Make would have rebuilt the layout from synthesis
in a new build folder, so each step's command was run by hand with the
makefile's environment variables. The arrivals, constraints, abstract
and netlist were not rewritten. The arrival session with the new
setting gave the same ``arrival_func_SS.txt``.

Largest differences, the view's slack less the flat slack, over every
port's worst setup and worst hold:

======  =================  =================  =================  =================
corner  stream, release    stream, new        APB, release       APB, new
        (672, ps)          (672, ps)          (164, ps)          (164, ps)
======  =================  =================  =================  =================
SS      -4.40 to +0.19     -0.67 to +0.19     -16.87 to +0.18    -0.64 to +0.20
TT      -3.04 to +0.09     -0.33 to +0.09     -11.92 to +0.08    -0.23 to +0.13
FF      -2.68 to +0.10     -0.43 to +0.10     -8.70 to +0.04     -0.44 to +0.09
======  =================  =================  =================  =================

The release columns reproduce ``release_2.rst``. At SS the release view
had 46 port slacks more than 1 ps short, and the new view has none.
``apb_pwdata[2]`` reads 156.38 ps in the new view against 156.20 ps flat.
Every corner passed::

    SS: PASS 836 port slacks, the view at most 1 ps above and 27 ps below the flat timing
    TT: PASS 836 port slacks, the view at most 1 ps above and 27 ps below the flat timing
    FF: PASS 836 port slacks, the view at most 1 ps above and 27 ps below the flat timing

The check's twin, the new FF view against SS flat timing, failed as it
must, with 835 of the 836 port slacks outside the bounds. The read-back of
the abstract with each new model (``flow/views_read_abstract.tcl``)
passed at all three corners. The worst path from ``rst_n`` in the SS
view, which is reported and not compared, has 137.9 ps against 133.9 ps
before.

Not run: ``make views`` from a clean build, and any sign-off run with the
new models.
