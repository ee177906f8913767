Full pass at RTL freeze
=======================

Run ``route_3`` is ``make clean`` and ``make signoff`` with 8 threads on
commit ``a307109``: synthesis, floorplan, placement (``place_7``), clock
tree, routing, ECO, final views, GDS, the sign-off command in every mode
and corner, and the project's own checks. It carries the fixes found by
``route_2`` (``runs/route_2.rst``): the framer's slot overrun, the
secret write, the command op registers, the test-mode reset constraints,
the reset crossing entries and the slew repair on the test controls.

.. image:: route_3.png

Flow
----

Synthesis gives 83,240 cells (14,171 registers), 396 more than at
``place_5`` for the three RTL fixes. Placement at SS with ideal clocks
meets setup (WNS 0) with +18.7 ps of hold.

::

    [INFO CTS-0901]  Latency 348.8 - 360.3 ps, skew 11.5 ps, largest slew at a register 46.2 ps, wire 21419 um
    [INFO CTS-0901]  Latency 199.4 - 214.4 ps, skew 15.1 ps, largest slew at a register 40.0 ps, wire 2016 um
    [INFO GRT-9010] 344 gcell edges exceed the adjusted capacity by 350 tracks; all have free tracks.
    route: 0 router violations, 0 antenna violations
    timing extracted ss max worst clk -26.9, pclk 3976.1 ps, total -148.5 ps over 14 ends
    [INFO RSZ-0051] Resized 10 instances: 1 up, 0 up match, 1 down, 8 VT
    eco: 0 router violations
    timing ss func max worst 0.6 ps, total 0.0 ps over 0 ends

The route left 14 ``clk`` endpoints up to 26.9 ps short at SS after
extraction, and the ECO closed them by resizing 10 cells, 8 of them to a
faster Vt. Every gcell edge over its adjusted capacity lies between
x 199 and 323 um, around the framer and its stream pins, and none is in
the west end (review finding R9). The final layout has 94,003 cells
besides taps and fill.

Sign-off
--------

``signoff run signoff/ktx.toml --record`` took 56 minutes with 8 threads
and ended::

    SIGNOFF PASS ktx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==========================================================
check                           result
==============================  ==========================================================
bench, coverage, mutants        10 runs pass; 99.7% of lines and 99.1% of branches; 30 of
                                30 mutants caught, 17 of 20 in control logic
gatesim                         20 of 20: every run on the synthesized and final netlists
                                from three random starts and all ones (review finding R7)
equiv, rtl                      pass, with ``scan_en`` held low
crossings                       10 of 10, with the reset entries of ``bce55bb``
slack, corners, clocks,         63 of 63 slack items; no slew, load or fanout over a limit
electrical
sdc, constrained, exceptions    pass; the resets are timed by their delay limits alone
placement, routing, grid,       pass; macro grids joined (review finding R10)
macros
ir, power                       1.24% (8.7 mV) of static drop; 63.7 mW in the workload
drc, lvs                        0 violations on 93 of 462 windows; 67,489 markers in rules
                                that stock blocks break too; metal traced to the pins
record                          18 figures written to ``runs/signoff.csv``
==============================  ==========================================================

Timing per mode and corner, from the command's reports (worst slack, ps):

=========  ========  ========  ========  =======  =======  =======
mode       setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=========  ========  ========  ========  =======  =======  =======
func       +10.6     +140.6    +209.9    +27.9    +18.5    +6.8
shift      +4000.6   +4309.4   +4478.6   +27.9    +18.5    +6.8
capture    +4000.6   +4309.4   +4478.6   +27.9    +18.5    +6.8
=========  ========  ========  ========  =======  =======  =======

Own checks
----------

The project's checks ran after the command in the same ``make signoff``.
The first clock report stopped the target after writing its figures,
because the layout tool's exit checks found the 16 first scan inputs
untimed in ``func``, and the four-state reset check failed on
``scan_out``, which on the stitched netlist shows chain data without a
reset. After ``476e535``, ``540cd0d`` and ``5b6fc7c`` the layout was
rebuilt on ``540cd0d``; its DEF, netlist and synthesized netlist have the
same SHA-256 as on ``a307109``, and the checks were run again on it:

::

    scan_chains: PASS 16 chains, 14163 flops, lengths 867 to 887, 7 inverting, 15 on clk and 1 on pclk, 8 flops or latches without scan
    check_floorplan: PASS die 414.72 x 103.68 um, utilization 52.20% (placed 56.87%), 458 pins, 6 macros, 680095 cells clear of halos, layers M2 to M7, 16 chains
    vt_mix: PASS 93997 cells, RVT 80791 (86.0%) LVT 9286 (9.9%) SLVT 3920 (4.2%), 6 macros or other cells not counted
    reset_x: PASS 843 samples of the control outputs known after reset, ID 4b545801
    scan_shift: PASS 16 chains, 951 cycles, 1069 bits compared

``scripts/clock_report.tcl`` measured each corner and mode in a session of
its own. The clock gates pass ``clk`` in the test modes, so all 13,306
``clk`` pins are reached in every mode, and the figures are the same in
all three. No mode limits the slew on clock paths.

========  ============  =================  =============  ==================
corner    ``clk`` skew  ``clk`` insertion  ``pclk`` skew  ``pclk`` insertion
========  ============  =================  =============  ==================
SS        23.0 ps       358.8 ps           13.8 ps        213.9 ps
TT        20.8 ps       268.4 ps           9.6 ps         158.3 ps
FF        20.9 ps       217.4 ps           10.4 ps        128.6 ps
========  ============  =================  =============  ==================

The ``clk`` skew limit is 5% of the period (45.7 ps). The latest ``clk``
pin at every corner is a register of the key schedule's ``done_h``.

``make signoff`` then ran from end to end on commit ``79ee449`` with 8
threads in 57 minutes. Its stamps matched, so nothing was rebuilt. The
command gave SIGNOFF PASS with the same 28 checks and wrote the same
figures to ``runs/signoff.csv``, and every own check above passed in the
same target.

Not checked
-----------

- The DRC deck runs on the windows that the command draws, not on the
  whole die.
- Paths through the macros rest on their typical-only views, derated by
  10%.
- Leakage recovery (RVT at least 30% of cells) is left for its own ECO.
