Release run 5
=============

Run ``release_5`` is the release run of release 1.2 on a clean clone of
commit ``8ab299d``, with an empty ``build/`` (a link to a new, empty
folder), an empty HOME and the locked files beside the checkout. The
machine was the one that had made the runs of ``runs/spares_1.rst`` and
``runs/rev2_2.rst``, but their build folder was not linked and was not
read. ``make signoff THREADS=8`` built and signed off the product grade
at 8 threads and the speed grade at 7, side by side, with one sign-off
run on the machine at a time. It started at 14:57:10 UTC and ended with
status 0 at 18:09:05, after 3 hours 12 minutes (11,515 s), with no stop.
The machine's used memory, sampled every 30 seconds, stayed at or below
31 GB of its 47 GB.

Part 1: ``make signoff``
------------------------

=====================================  ===========  ========  ====================================================
step                                   start (UTC)  end       result
=====================================  ===========  ========  ====================================================
synthesis to GDS, both grades          14:57        15:00     both grades' closed GDS written
``signoff/ktx.toml --record``          15:00        15:31     SIGNOFF PASS, 28 checks, lock 3 of 3
``signoff/ktx_1250.toml --record``     15:31        16:02     SIGNOFF PASS, 28 checks, lock 3 of 3
``signoff/ktx_leakage.toml``           16:02        16:31     SIGNOFF PASS, 29 checks, frozen 27 of 27
``--record``
``signoff/ktx_1250_leakage.toml``      16:31        17:04     SIGNOFF PASS, 29 checks, frozen 27 of 27
``--record``
``signoff/ktx_rev2.toml --record``     17:04        17:31     SIGNOFF PASS, 29 checks, frozen 19 of 19, gatesim
                                                              24 of 24
``signoff/ktx_1250_rev2.toml``         17:31        18:08     SIGNOFF PASS, 29 checks, frozen 19 of 19, gatesim
``--record``                                                  24 of 24
own checks, near-limit counts,         (beside the  18:09     every check passed; views read back 12 of 12 and
revision 2's edit and checks, and      runs)                  compared with flat timing at SS, TT and FF on all
hand-off views of the four delivered                          four delivered layouts
layouts
=====================================  ===========  ========  ====================================================

The start of each sign-off run is the end of the one before it, since
they queue on one lock; the times are those of the first and last files
in each run's folder. Excerpts of the six runs' check lines are in
``runs/release_5_signoff.txt``.

What repeated
-------------

* The four configurations that had passed before on this base
  (``route_11``, ``route_1250_6``, ``rev2_2``, ``rev2_1250_1``) came out
  with every input the same (the DEF files, the netlists, the
  constraints, the RTL and the benches, by the hashes in each report)
  except the GDS files, which differ in their bytes, and with every
  figure of their reports the same.
* The product grade's synthesized netlist has the hash of release 1.0
  (``sha256sum -c tests/cases/release_1.0_netlist.sha256`` passed on
  this build).
* Revision 2's fingerprint check passed on both rebuilt revision 1
  layouts, against the committed ``tests/cases/rev1_fingerprint.txt``
  (676,691 instances) and ``tests/cases/rev1_1250_fingerprint.txt``
  (677,172), with die, pins and the layers M5 to M9, V4 to V9 and Pad.
* The pictures ``runs/floorplan_product.png``, ``runs/floorplan_1250.png``
  (``make floorplan-picture``) and ``runs/routed_1250.png``
  (``flow/picture.tcl``), drawn again from this build, are byte for byte
  the committed ones. ``runs/routed_product.png`` was drawn from this
  build's delivered product layout in the same way.
* ``runs/runs.csv`` lists the six layouts as ``route_12``,
  ``route_1250_7``, ``leakage_7``, ``leakage_1250_4``, ``rev2_3`` and
  ``rev2_1250_2``.
* ``runs/signoff.csv`` changed only in the two delivered configurations
  of revision 1, whose rows still held release 1.1's figures: six
  figures each (setup, hold, power, cell area, timed ends, wire length).

Figures
-------

Sign-off's figures, from each configuration's report of this run: closed
is ``ktx`` and ``ktx_1250``, delivered ``ktx_leakage`` and
``ktx_1250_leakage``, revision 2 ``ktx_rev2`` and ``ktx_1250_rev2``.

============================  =============  =============  =============  =============  =============  =============
figure                        product        product        product        speed          speed          speed
                              closed         delivered      revision 2     closed         delivered      revision 2
============================  =============  =============  =============  =============  =============  =============
setup at SS, every mode       +43.3 ps       +4.25 ps       +4.25 ps       +42.2 ps       +5.0 ps        +5.0 ps
hold at FF, every mode        +10.7 ps       +10.3 ps       +10.3 ps       +10.0 ps       +10.1 ps       +10.1 ps
leakage in the workload, TT   0.814 mW       0.794 mW       0.794 mW       0.841 mW       0.803 mW       0.803 mW
power in the workload, TT     63.86 mW       63.73 mW       63.73 mW       73.19 mW       72.95 mW       72.95 mW
static IR drop                1.38%          1.37%          1.37%          1.29%          1.29%          1.29%
                              (9.6 mV)       (9.6 mV)       (9.6 mV)       (9.1 mV)       (9.0 mV)       (9.0 mV)
placed cells                  95,186         95,186         95,186         97,658         97,658         97,658
utilization                   57.5%          57.5%          57.5%          57.8%          57.8%          57.8%
synthesized cells             83,234         83,234         84,314         85,777         85,777         86,280
router violations, DRC        0, 0           0, 0           0, 0           0, 0           0, 0           0, 0
clock skew (sign-off)         26.9 ps        26.9 ps        26.9 ps        24.7 ps        24.7 ps        24.7 ps
throughput, full-size         27,941 Mb/s    27,941 Mb/s    27,941 Mb/s    31,932 Mb/s    31,932 Mb/s    31,932 Mb/s
records
key update, without           698, 696       698, 696       698, 696       698, 696       698, 696       698, 696
contention and in a flood     cycles         cycles         cycles         cycles         cycles         cycles
bench, gatesim (items)        15, 22         15, 22         16, 24         15, 22         15, 22         16, 24
                              all pass       all pass       all pass       all pass       all pass       all pass
mutants, control mutants      100%, 90%      100%, 90%      100%, 90%      100%, 90%      100%, 90%      100%, 90%
lines, branches covered       99.7, 99.1%    99.7, 99.1%    99.7, 99.1%    99.7, 99.1%    99.7, 99.1%    99.7, 99.1%
============================  =============  =============  =============  =============  =============  =============

Revision 2's synthesized cells are those of the patched RTL's synthesis
(``files.synth``), which the edited layout is proved equal to; its placed
cells are revision 1's, since the edit uses spares and adds no cell. Own
checks, each on the closed, delivered and revision 2 layouts
of both grades (the ``clocks`` and ``worst-paths`` reports of the closed
and delivered layouts)::

    scan_chains: PASS 16 chains, 14331 flops, lengths 886 to 897, 5 inverting, 15 on clk and 1 on pclk, 8 flops or latches without scan
    scan_chains: PASS 16 chains, 14342 flops, lengths 883 to 898, 12 inverting, 15 on clk and 1 on pclk, 8 flops or latches without scan
    check_floorplan: PASS die 414.72 x 103.68 um, utilization 52.20% (placed 57.21%), 458 pins, 6 macros, 676685 cells clear of halos, layers M2 to M7, 16 chains, pins as tests/cases/release_1.0_pins.txt
    check_floorplan: PASS die 414.72 x 103.68 um, utilization 52.50% (placed 57.46%), 458 pins, 6 macros, 677166 cells clear of halos, layers M2 to M7, 16 chains, pins as tests/cases/release_1.0_pins.txt
    vt_mix: PASS 95186 cells, RVT 87312 (91.7%) LVT 6064 (6.4%) SLVT 1810 (1.9%), 6 macros or other cells not counted
    vt_mix: PASS 95186 cells, RVT 93534 (98.3%) LVT 1293 (1.4%) SLVT 359 (0.4%), 6 macros or other cells not counted
    vt_mix: PASS 97658 cells, RVT 82952 (84.9%) LVT 11389 (11.7%) SLVT 3317 (3.4%), 6 macros or other cells not counted
    vt_mix: PASS 97658 cells, RVT 94151 (96.4%) LVT 2620 (2.7%) SLVT 887 (0.9%), 6 macros or other cells not counted
    reset_x: PASS 843 samples of the control outputs known after reset, ID 4b545801
    reset_x: PASS 843 samples of the control outputs known after reset, ID 4b545802
    scan_shift: PASS 16 chains, 961 cycles, 1061 bits compared
    scan_shift: PASS 16 chains, 962 cycles, 1066 bits compared

The first line of each pair is the product grade's (the Vt mix lines:
product closed, product delivered and revision 2, speed closed, speed
delivered and revision 2); ``ID 4b545802`` is revision 2's reset X run
on each grade. The clock report (``scripts/clock_report.tcl``) gave a
``clk`` skew of 22.7 ps at SS, 20.6 at TT and 22.4 at FF in the product
grade (limit 45.7 ps), and 25.6, 18.2 and 20.1 ps in the speed grade
(limit 40.0 ps), on the closed and delivered layouts alike.

Setup ends within 10 ps of their limit at SS (``make near-limit``, the
layout tool at SS on sign-off's parasitics, func mode)::

    final: near_limit: 0 setup ends within 10 ps of their limit at SS in func, worst none ps      (both grades)
    leakage: near_limit: 184 setup ends within 10 ps of their limit at SS in func, worst 4.79 ps  (product)
    rev2: near_limit: 184 setup ends within 10 ps of their limit at SS in func, worst 4.79 ps     (product)
    leakage: near_limit: 428 setup ends within 10 ps of their limit at SS in func, worst 5.01 ps  (speed)
    rev2: near_limit: 428 setup ends within 10 ps of their limit at SS in func, worst 5.01 ps     (speed)

Revision 2
----------

=============================  ==============================  ==============================
figure                         product grade                   speed grade
=============================  ==============================  ==============================
spares used, nets changed      11, 27                          14, 30
changes to cells, pins, die    none                            none
masks changed (eco-diff)       M1 to M4, V1 to V3              M1 to M4, V1 to V3
equivalence of the edited      EQUIVALENT                      EQUIVALENT
netlist with the patched rtl
setup at SS, revision 1 to 2   +4.25 to +4.25 ps               +5.0 to +5.0 ps
hold at FF, revision 1 to 2    +10.3 to +10.3 ps               +10.1 to +10.1 ps
setup ends within 10 ps,       184 to 184 (worst 4.79 ps)      428 to 428 (worst 5.01 ps)
revision 1 to 2
=============================  ==============================  ==============================

Both setup and hold are sign-off's, on revision 1's delivered layout
(``ktx_leakage``, ``ktx_1250_leakage``) and on revision 2 (``ktx_rev2``,
``ktx_1250_rev2``), both from this run. ``make eco-diff`` printed on each
grade::

    eco_diff: 11 spares used, 27 nets changed, 0 changes to instances, pins or die
    eco_diff: masks that revision 2 changes: M1 V1 M2 V2 M3 V3 M4
    eco_diff: PASS cells, pins and die as in build/leakage/ktx.def, and M5,M6,M7,M8,M9,V4,V5,V6,V7,V8,V9,Pad unchanged
    eco_diff: 14 spares used, 30 nets changed, 0 changes to instances, pins or die
    eco_diff: masks that revision 2 changes: M1 V1 M2 V2 M3 V3 M4
    eco_diff: PASS cells, pins and die as in build/1250/leakage/ktx.def, and M5,M6,M7,M8,M9,V4,V5,V6,V7,V8,V9,Pad unchanged

Hand-off views
--------------

The views of the four delivered layouts (revision 1 and revision 2 of
each grade) were written, each corner's model in a session of its own,
read back (12 of 12 reports PASS for each) and compared with flat timing
by ``make views-compare``:

=========================  ================  =========================================
views                      port slacks       largest difference, view against flat
                           passed            (SS, TT, FF)
=========================  ================  =========================================
product, revision 1        836 at each       0.78, 0.38, 0.44 ps
product, revision 2        836 at each       0.77, 0.43, 0.46 ps
speed, revision 1          836 at each       0.76, 0.44, 0.47 ps
speed, revision 2          836 at each       0.79, 0.36, 0.48 ps
=========================  ================  =========================================

The comparison takes a view as passing at most 1 ps above and 27 ps
below flat timing; ``presetn`` and ``rst_n`` are printed but not
compared, as ``doc/integration.rst`` says.

The project benches
-------------------

``make signoff`` does not run the two project benches
(``tests/bench/ktx_staging_tb.sv``, ``tests/bench/ktx_install_race_tb.sv``);
CI does, on revision 1 and on revision 2's patched RTL (``make
ci-benches``), at the product grade's period. On the build of this run,
``make ci-benches`` and ``make GRADE=1250 ci-benches`` ran by hand beside
the release bars, and each printed for revision 1 and for revision 2's
patched RTL::

    ktx_staging_tb +seed=1 at 0.914285 ns: BENCH PASS
    ktx_staging_tb +seed=2 at 0.914285 ns: BENCH PASS
    ktx_install_race_tb +seed=1 at 0.914285 ns: BENCH PASS

and the same three lines at 0.8 ns, with revision 2's bench
(``signoff run --only design,bench`` on the ``_rev2`` configuration)
passing 16 of 16 items between them. The INSTALL race bench ended each
run with ``install race: 16 trials, offset 0 reached 2 times, offset +1
reached 2 times``.

Part 2: the release bars
------------------------

``make release THREADS=14 THREADS_1250=14`` started on the same build
at 18:09:41, once the last recorded run had written its report, and ran
one release run at a time (``-j`` 14 sets only the sign-off command's
cores: the layouts were built before, and their stamps did not change).
Each run applies the bars (nothing may be open) and compares its
figures with ``runs/signoff.csv`` as ``make signoff`` left it.

=====================================  ============  ========  ============================================
configuration                          start (UTC)   took      result
=====================================  ============  ========  ============================================
``signoff/ktx.toml``                   18:09:41      24 min    SIGNOFF PASS, 29 checks, record 20 of 20
``signoff/ktx_1250.toml``              18:33:56      27 min    SIGNOFF PASS, 29 checks, record 20 of 20
``signoff/ktx_leakage.toml``           19:01:17      27 min    SIGNOFF PASS, 30 checks, record 20 of 20
``signoff/ktx_1250_leakage.toml``      19:28:41      34 min    SIGNOFF PASS, 30 checks, record 20 of 20
``signoff/ktx_rev2.toml``              20:02:35      36 min    SIGNOFF PASS, 30 checks, record 20 of 20
``signoff/ktx_1250_rev2.toml``                                 running at landing
=====================================  ============  ========  ============================================

Five of the six had passed when this record was written; the others
had not ended, so release 1.2 is not complete.
