Repair run 2
============

Run ``repair_2`` signs off the layouts of run ``repair_1`` again, with
the locked bench's new ``update`` run (commit ``424c7a5``). The layouts
are unchanged: the flow's stages were not redone up to the closed
layout, and the leakage ECO, which the new parasitics of each closed
run start again, gave layouts that match the fingerprints of
``repair_1``'s delivered layouts::

    fingerprint: PASS build/1250/leakage/ktx.def and build/1250/leakage/ktx.gds match tests/cases/rev1_1250_fingerprint.txt: 669942 instances, die, pins and layers M5,M6,M7,M8,M9,V4,V5,V6,V7,V8,V9,Pad
    fingerprint: PASS build/leakage/ktx.def and build/leakage/ktx.gds match tests/cases/rev1_fingerprint.txt: 671664 instances, die, pins and layers M5,M6,M7,M8,M9,V4,V5,V6,V7,V8,V9,Pad

Locked update run
-----------------

The new ``update`` run counts its quiet time only from when no record
still out belongs to a flow whose derivation may run, and its flow 9
part uses lengths that no earlier record has. On the repaired RTL it
passes at both periods::

    record start against the end of a derivation: 28 of 28 offsets switched
    request and switch against an install: 17 of 25 offsets before the command
    BENCH PASS

(22 of 25 offsets before the command at 800 ps.) The pending rows of
bench, gatesim, coverage and mutants for the four revision 1
configurations were removed, and with them the mended copy of the bench.

Sign-off
--------

``make signoff``, one sign-off run at a time, the product grade at 8
threads and the speed grade at 7:

====================================  ========  ============================================================
configuration                         took      result
====================================  ========  ============================================================
``signoff/ktx.toml``                  44 min    **SIGNOFF PASS**, 28 checks pass
``signoff/ktx_1250.toml``             51 min    **SIGNOFF PASS**, 28 checks pass
``signoff/ktx_leakage.toml``          37 min    **SIGNOFF PASS**, 29 checks pass
``signoff/ktx_1250_leakage.toml``     39 min    **SIGNOFF PASS**, 29 checks pass
====================================  ========  ============================================================

The figures of every layout are those of run ``repair_1``, since the
layouts are the same; the bench figures are 27,941 and 31,932 Mb/s for
full-size records and 696 cycles for a key update, alone and in the
flood, at both grades. Mutants and coverage, judged now:

===============================  ==================  ==================  ==================  ==================
figure                           product closed      product delivered   speed closed        speed delivered
===============================  ==================  ==================  ==================  ==================
mutants, all                     30 of 30            30 of 30            29 of 30            30 of 30
mutants, control logic           18 of 20            18 of 20            18 of 20            18 of 20
lines covered                    99.4%               99.4%               99.4%               99.4%
branches covered                 99.0%               99.0%               99.0%               99.0%
===============================  ==================  ==================  ==================  ==================

The speed grade's closed run drew a mutant that inverts
``irq_enable[0]``, and no bench caught it::

    30,all,survived,,"rtl/ktx_regs.v:132: u_regs.irq_enable[0] inverted (Yosys's $dff, pin Q, bit 0 of 3)"

The staging bench now checks each interrupt enable against its source
(commit ``0b759f1``). ``make GRADE=1250 function THREADS=4`` at that
commit caught it::

    30,all,caught,ktx_staging_tb.seed=2,"rtl/ktx_regs.v:132: u_regs.irq_enable[0] inverted (Yosys's $dff, pin Q, bit 0 of 3)"

and ``make function`` on both grades gave 30 of 30 and 18 of 20. The
runs after that commit (the delivered ones) used the new bench. The
product grade's closed run was under way while the case was being
written, and its mutant check builds the project benches from the
working tree, so its figure may rest on an unfinished version of the
case; its draw did not include the ``irq_enable`` mutant. The two control mutants that survive in every
run are ``busy`` of the key schedule stuck at 1 and the reset of the
status mirror crossing's acknowledge synchronizer held inactive
(``tb/README.rst``, Mutants and coverage).

Every own check passed on the four layouts, as in run ``repair_1``::

    vt_mix: PASS 95961 cells, RVT 84516 (88.1%) LVT 9077 (9.5%) SLVT 2368 (2.5%), 6 macros or other cells not counted
    vt_mix: PASS 98776 cells, RVT 94858 (96.0%) LVT 2764 (2.8%) SLVT 1154 (1.2%), 6 macros or other cells not counted
    scan_shift: PASS 16 chains, 990 cycles, 1088 bits compared
    leakage: near_limit: 601 setup ends within 10 ps of their limit at SS in func, worst 5.01 ps
    PASS 836 port slacks, the view at most 1 ps above and 27 ps below the flat timing

The release bars were not run.
