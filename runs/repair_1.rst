Repair run 1
============

Run ``repair_1`` takes both grades from synthesis to sign-off with the
repaired RTL (commit ``dd06c50`` and the flow changes after it), on the
build of this machine with the locked files beside the checkout. It
decided four things: the product grade's pins must come from release
1.0's table, a synchronizer's first stage must be placed beside its
second, the locked ``update`` run cannot pass with the repair, and no
revision 2 patch fits the new layouts within M1 to M4.

Layouts
-------

The first product layout from the repaired netlist failed the floorplan
check, since the pin placer follows the netlist::

    check_floorplan: FAIL apb_paddr[0] is INPUT M4 0.042 77.244, expected INPUT M4 0.042 80.508 as in
    tests/cases/release_1.0_pins.txt (and 103 more above)

Both grades now take the west pins from that table. The second layouts
failed the spare check in the speed grade::

    spares: FAIL register u_regs/u_core_reset_pclk/stage1$_DFF_P_ is 72.4 um from the nearest spare flop on
    pclk spare_g027_dff_1, over 22.0 um (1 registers over)

The new plain flip-flops that carry the core reset into ``pclk`` were
pulled toward the core reset's synchronizer (137 um from their second
stage in the speed grade, 77 um in the product grade). After the
timing-driven placement each synchronizer's first stage now starts at
its second stage's place (``flow/place.tcl``). The third layouts pass the
floorplan, spare and crossing checks in both grades, and the sign-off
runs below are theirs. The first product sign-off run (on the second
layout) and the first speed grade run were stopped.

Sign-off
--------

One sign-off run at a time, the product grade at 8 threads and the
speed grade at 7, each closed run with ``--record`` and followed by the
own checks, the leakage ECO on its parasitics, the delivered run with
``--record``, the own checks of the delivered layout, ``make
near-limit`` and the hand-off views with ``make views-compare``:

====================================  ========  ============================================================
configuration                         took      result
====================================  ========  ============================================================
``signoff/ktx.toml``                  43 min    **SIGNOFF OPEN**, 24 checks pass; open: bench, coverage,
                                                mutants, gatesim
``signoff/ktx_1250.toml``             46 min    **SIGNOFF OPEN**, 24 checks pass; open: bench, coverage,
                                                mutants, gatesim
``signoff/ktx_leakage.toml``          51 min    **SIGNOFF OPEN**, 25 checks pass; open: bench, coverage,
                                                mutants, gatesim
``signoff/ktx_1250_leakage.toml``     49 min    **SIGNOFF OPEN**, 25 checks pass; open: bench, coverage,
                                                mutants, gatesim
====================================  ========  ============================================================

Every check but the four open ones passed in every run. The open ones
come from the locked ``update`` run::

    OPEN  bench        14 of 15 items passed
            fail run/test=update: BENCH FAIL at 21060.845 ns: record 49 of flow 9 (20 bytes) differs at beat 0
    OPEN  coverage     1 of 2 items passed
            error run: run test=update of ktx_tb does not pass
    OPEN  mutants      0 of 1 items passed
            error run: with no mutant on, run test=update of ktx_tb does not pass on the RTL as Yosys reads it
    OPEN  gatesim      20 of 22 items passed
            fail synth/test=update: fails from seed1, seed2, seed3, ones
            fail final/test=update: fails from seed1, seed2, seed3, ones

In the bench's flow 9 part, after an INSTALL during KeyUpdates, the
engine drops records 38 to 65 (started while the install ran) and sends
record 66, 20 bytes, on the installed keys. The scoreboard, which allows
record 49 (also 20 bytes) either outcome, gives record 66's output to
record 49 and fails on its bytes. With distinct lengths there the run
gets further and fails on ``wait_idle``: the record after the KeyUpdate
that follows record 66 waits about 650 cycles for its keys, and the
bench takes 412 quiet cycles as proof of a drop. A copy with both mended
(``tests/cases/update_run_mended.patch``) passes the run, with 28 of 28
records after a KeyUpdate switched in the first R4 sweep.

Figures
-------

================================  ==================  ==================  ==================  ==================
figure                            product closed      product delivered   speed closed        speed delivered
================================  ==================  ==================  ==================  ==================
setup at SS, every mode           +62.7 ps            +5.1 ps             +25.2 ps            +5.1 ps
hold at FF, every mode            +9.4 ps             +10.1 ps            +8.9 ps             +8.8 ps
leakage in the workload, TT       0.830 mW            0.798 mW            0.851 mW            0.806 mW
power in the workload, TT         64.56 mW            64.37 mW            73.88 mW            73.68 mW
static IR drop                    1.13% (7.9 mV)      1.13% (7.9 mV)      1.77% (12.4 mV)     1.76% (12.3 mV)
placed cells                      95,961              95,961              98,776              98,776
utilization                       58.0%               58.0%               58.4%               58.4%
synthesized cells                 84,293              84,293              85,849              85,849
DRC violations                    0                   0                   0                   0
clock skew (sign-off)             24.1 ps             24.1 ps             18.3 ps             18.3 ps
throughput, full-size records     27,941 Mb/s         27,941 Mb/s         31,932 Mb/s         31,932 Mb/s
key update, alone and in a flood  696, 696 cycles     696, 696 cycles     696, 696 cycles     696, 696 cycles
================================  ==================  ==================  ==================  ==================

Own checks on the closed and delivered layouts of both grades::

    check_floorplan: PASS die 414.72 x 103.68 um, utilization 52.67% (placed 57.71%), 458 pins, 6 macros, 671658 cells clear of halos, layers M2 to M7, 16 chains, pins as tests/cases/release_1.0_pins.txt
    check_floorplan: PASS die 414.72 x 103.68 um, utilization 52.67% (placed 57.71%), 458 pins, 6 macros, 671658 cells clear of halos, layers M2 to M7, 16 chains, pins as tests/cases/release_1.0_pins.txt
    vt_mix: PASS 95961 cells, RVT 84516 (88.1%) LVT 9077 (9.5%) SLVT 2368 (2.5%), 6 macros or other cells not counted
    vt_mix: PASS 95961 cells, RVT 93966 (97.9%) LVT 1467 (1.5%) SLVT 528 (0.6%), 6 macros or other cells not counted
    reset_x: PASS 843 samples of the control outputs known after reset, ID 4b545801
    reset_x: PASS 843 samples of the control outputs known after reset, ID 4b545801
    scan_shift: PASS 16 chains, 989 cycles, 1083 bits compared
    scan_shift: PASS 16 chains, 989 cycles, 1083 bits compared
    final: near_limit: 0 setup ends within 10 ps of their limit at SS in func, worst none ps
    leakage: near_limit: 199 setup ends within 10 ps of their limit at SS in func, worst 5.02 ps
    PASS 836 port slacks, the view at most 1 ps above and 27 ps below the flat timing
    PASS 836 port slacks, the view at most 1 ps above and 27 ps below the flat timing
    PASS 836 port slacks, the view at most 1 ps above and 27 ps below the flat timing
    check_floorplan: PASS die 414.72 x 103.68 um, utilization 52.97% (placed 58.07%), 458 pins, 6 macros, 669936 cells clear of halos, layers M2 to M7, 16 chains, pins as tests/cases/release_1.0_pins.txt
    check_floorplan: PASS die 414.72 x 103.68 um, utilization 52.97% (placed 58.07%), 458 pins, 6 macros, 669936 cells clear of halos, layers M2 to M7, 16 chains, pins as tests/cases/release_1.0_pins.txt
    vt_mix: PASS 98776 cells, RVT 84888 (85.9%) LVT 9440 (9.6%) SLVT 4448 (4.5%), 6 macros or other cells not counted
    vt_mix: PASS 98776 cells, RVT 94858 (96.0%) LVT 2764 (2.8%) SLVT 1154 (1.2%), 6 macros or other cells not counted
    reset_x: PASS 843 samples of the control outputs known after reset, ID 4b545801
    reset_x: PASS 843 samples of the control outputs known after reset, ID 4b545801
    scan_shift: PASS 16 chains, 990 cycles, 1088 bits compared
    scan_shift: PASS 16 chains, 990 cycles, 1088 bits compared
    final: near_limit: 0 setup ends within 10 ps of their limit at SS in func, worst none ps
    leakage: near_limit: 601 setup ends within 10 ps of their limit at SS in func, worst 5.01 ps
    PASS 836 port slacks, the view at most 1 ps above and 27 ps below the flat timing
    PASS 836 port slacks, the view at most 1 ps above and 27 ps below the flat timing
    PASS 836 port slacks, the view at most 1 ps above and 27 ps below the flat timing

Mended bench
------------

``make function-mended THREADS=4`` on the product grade, with the
install race bench repaired (commit ``cf490fd``)::

    FAIL  bench        15 of 16 items passed
            fail pending/run/test=update: nothing fails under the pending row ktx*:bench:run/test=update: remove the row
    FAIL  coverage     3 of 4 items passed
            note: lines: 99.4% by the design's own bench alone, which is what binds at a release
            note: branches: 99.0% by the design's own bench alone, which is what binds at a release
    FAIL  mutants      2 of 3 items passed
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

Every run passes with the mended copy; the only failed items are the
pending rows of the sign-off configurations, under which nothing fails
here. The two surviving control mutants are the key schedule's ``busy``
stuck at 1 (proved to change nothing by ``make proof``) and the reset
of the status mirror crossing's acknowledge (no proof now). The lines
not reached include the pending overflow's, which can no longer occur.
The first mended run failed in coverage and mutants on the INSTALL race
bench, which still expected the old key update; that bench was repaired
before the second.

Revision 2
----------

``make fingerprint-write`` and ``make rev2-patch`` ran on the product
grade's delivered layout. The patch generator found every term below
M5 but the clear's data bit, first building the ID and STATUS_CLEAR
compares with spare gates; joined to ``port:apb_pwdata[3]``, the routing
stage stopped::

    ERROR: changed net net8850 has wire on M5, above M4; join the patch to another net

``net8850``, behind the port's input buffer, is the only net that
carries ``apb_pwdata[3]``, and the speed grade's is wired on M5 too::

    rev2_patch: apb_pwdata[3] is wired above M4 on every net that carries it

Revision 2 was not made on either grade. The committed patches and
fingerprints stay as they fit commit ``356e4c0``.

Not run
-------

``make release``, ``make bench-reach``, ``make proof`` and CI itself
were not run on this commit. The ``release_5`` figures of revision 2
stand for the layouts of commit ``356e4c0`` alone.
