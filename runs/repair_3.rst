Repair run 3
============

Run ``repair_3`` takes both grades from synthesis to sign-off with the
RTL of commit ``5c5740a``, on the build of this machine with the locked
files beside the checkout, the product grade at 8 threads and the speed
grade at 7. The RTL change ties each record to its flow's connection
when its first beat is taken, and removes the pending overflow.

RTL
---

A record taken before an INSTALL of its flow could wait in the
descriptor queue or the request register behind stalled outputs. The
close that an INSTALL or RETIRE sends to the framer marked only records
whose context had come back, so when the install ended before such a
record started, the record left as the new connection's first record.
``ktx_ordering_tb`` case 4a shows it on the RTL of commit ``f640bcc``::

    BENCH FAIL at 33588.129 ns, cycle 36748: case 4a: record R (7 bytes, first beat taken at cycle 34894) left
    on generation 0 with sequence 0 of the secret of install 2; it must be dropped
    BENCH FAIL at 33621.033 ns, cycle 36784: case 4a: record N, the first of the new connection (20 bytes, first
    beat taken at cycle 36734) left on generation 0 with sequence 1 of the secret of install 2; expected
    generation 0 with sequence 0 of the secret of install 2

Case 4b (a RETIRE, then an INSTALL) fails the same way, at 914.285 ps and
at 800 ps. The close now marks every record of the flow from the input
register through the descriptor queue and the request register to the
record queue, the request carries the mark, and the context manager
drops a marked record that has not started and counts it in
``ERR_DROP``. Both cases pass at both periods, and so does the rest of
the bench (51 of 51 records).

``pending`` is one bit, and the pending overflow's counter, flow and
sticky bit are gone (``ERR_OVERFLOW`` and ``ERR_STATUS[2]`` read 0).
Synthesis gives 84,001 cells for the product grade (84,293 in run
``repair_1``), and the sign-off command counts 83,995 and 84,998.

Layouts
-------

The flow ran once for each grade, with no change to its scripts, and
routed with no violation. The router's own figures at the end of the
route stage:

==========================  ===================  ===================
figure                      product grade        speed grade
==========================  ===================  ===================
setup at SS, extracted      +47.1 ps             +26.4 ps
hold at FF, extracted       +9.5 ps              +8.6 ps
router violations           0                    0
==========================  ===================  ===================

``make check-spares`` passed on both placed layouts (worst 20.9 and
20.8 um, limit 22 um).

Sign-off
--------

``make signoff REV2_GRADES=`` ran the four revision 1 configurations one
at a time, each with ``--record``. Revision 2 of each grade followed with
``make rev2-signoff`` once its patch was written (below). The six runs'
check lines are in ``runs/repair_3_signoff.txt``.

====================================  ============================================================
configuration                         result
====================================  ============================================================
``signoff/ktx.toml``                  **SIGNOFF PASS**, 28 checks pass
``signoff/ktx_1250.toml``             **SIGNOFF PASS**, 28 checks pass
``signoff/ktx_leakage.toml``          **SIGNOFF PASS**, 29 checks pass
``signoff/ktx_1250_leakage.toml``     **SIGNOFF PASS**, 29 checks pass
``signoff/ktx_rev2.toml``             **SIGNOFF PASS**, 29 checks pass, frozen 19 of 19
``signoff/ktx_1250_rev2.toml``        **SIGNOFF PASS**, 29 checks pass, frozen 19 of 19
====================================  ============================================================

Figures
-------

==============================  ==================  ==================  ==================  ==================
figure                          product closed      product delivered   speed closed        speed delivered
==============================  ==================  ==================  ==================  ==================
setup at SS, every mode         +55.1 ps            +5.2 ps             +34.3 ps            +4.4 ps
hold at FF, every mode          +9.6 ps             +9.5 ps             +1.2 ps             +0.8 ps
leakage in the workload, TT     0.821 mW            0.795 mW            0.839 mW            0.804 mW
power in the workload, TT       64.53 mW            64.40 mW            73.94 mW            73.72 mW
static IR drop                  1.14% (8.0 mV)      1.14% (8.0 mV)      1.47% (10.3 mV)     1.47% (10.3 mV)
placed cells                    95,512              95,512              97,572              97,572
utilization (sign-off)          57.6%               57.6%               58.0%               58.0%
RVT, LVT, SLVT                  90.1, 7.8, 2.1%     97.8, 1.7, 0.5%     85.6, 10.8, 3.6%    96.6, 2.5, 0.9%
setup ends within 10 ps         0                   300 (worst 5.02)    0                   409 (worst 4.6)
clock skew, clk, SS             18.9 ps             18.9 ps             18.2 ps             18.2 ps
throughput, full-size records   27,940.8 Mb/s       27,940.8 Mb/s       31,932.3 Mb/s       31,932.3 Mb/s
key update, alone and flood     696, 696 cycles     696, 696 cycles     696, 696 cycles     696, 696 cycles
mutants, all and control        30/30, 18/20        30/30, 18/20        30/30, 18/20        30/30, 18/20
lines and branches covered      99.7%, 99.3%        99.7%, 99.3%        99.7%, 99.3%        99.7%, 99.3%
==============================  ==================  ==================  ==================  ==================

The speed grade's hold slack at FF is +1.2 ps closed and +0.8 ps
delivered, where run ``repair_1`` had +8.9 and +8.8 ps; the sign-off
command passes it, and no margin is asked of hold there. The two
control mutants that survive are those of every run: ``busy`` of the
key schedule stuck at 1, and the reset of the status mirror crossing's
acknowledge synchronizer held inactive.

Own checks
----------

Every own check passed on the four revision 1 layouts (floorplan and
pins, chains, Vt mix, reset X, scan shift, clocks, worst paths)::

    check_floorplan: PASS die 414.72 x 103.68 um, utilization 52.35% (placed 57.28%), 458 pins, 6 macros, 676180 cells clear of halos, layers M2 to M7, 16 chains, pins as tests/cases/release_1.0_pins.txt
    check_floorplan: PASS die 414.72 x 103.68 um, utilization 52.67% (placed 57.74%), 458 pins, 6 macros, 671330 cells clear of halos, layers M2 to M7, 16 chains, pins as tests/cases/release_1.0_pins.txt
    reset_x: PASS 843 samples of the control outputs known after reset, ID 4b545801
    scan_shift: PASS 16 chains, 969 cycles, 1089 bits compared
    scan_shift: PASS 16 chains, 970 cycles, 1094 bits compared

The hand-off views of both delivered layouts were written and read back
(12 of 12). The speed grade's views passed the comparison with flat
timing at SS, TT and FF. The product grade's passed at TT and FF and
failed at SS by 0.01 ps on one port::

    FAIL m_axis_tvalid max: 124.33 ps flat, 125.34 ps in the view, +1.01 ps

The view reads that output's delay 1.01 ps later than flat timing,
where the comparison allows 1 ps. This is a miss of the product
grade's views, listed in the README; the same port misses by the same
amount on revision 2's views.

Revision 2
----------

``make fingerprint-write`` and ``make rev2-patch`` wrote each grade's
fingerprint and patch from its new delivered layout. The product grade's
edit routed (the net behind ``apb_pwdata[3]`` joined to its kept wire, 29
other nets rewired) and is EQUIVALENT to the patched synthesis. Its
sign-off run passed, ``make eco-diff`` found the masks M1 to M4 and V1
to V3 alone changed, and reset X reads ID ``4b545802``.

The speed grade's first edit put ``access_error`` on
``spare_g009_dff_1``, whose output runs on scan chain 15 with M5 wire.
The join pass extended that M5 line end by 41 nm to land a via, and its
check stopped it::

    ERROR: changed net scan_chain_15_spare_g009_dff_1 differs from V4 up: added {{M5 45888 93260 45912 93484}}, lost {{M5 45888 93301 45912 93484}}

The edit now takes a spare flop whose chain net revision 1 wired no
higher than M4 when one is free (commit ``e41c19f``), and took
``spare_g004_dff_1``; the routing passed (the net behind
``apb_pwdata[3]`` joined, 30 others rewired) and the edit is
EQUIVALENT. The product grade's edit already used such a flop, and
``make rev2`` with the new script rebuilt its edited and routed DEF byte
for byte. The speed grade's revision 2 then passed sign-off (setup +5.0
ps, hold +1.2 ps), ``make eco-diff`` (M1 to M4 and V1 to V3 alone, 13
spares used) and reset X (ID ``4b545802``), with 409 setup ends within
10 ps of their limit (worst 4.54 ps).

The speed grade's revision 2 views passed the comparison with flat
timing at SS, TT and FF; the product grade's miss at SS on
``m_axis_tvalid`` by 0.01 ps, as revision 1's do.

``.ci/run`` passed on a clean clone of commit ``f811cfa`` with an empty
HOME and an empty build folder, in 16 min 13 s.

Not run
-------

``make release``, ``make bench-reach`` and ``make proof`` were not run on
these layouts or this RTL.
