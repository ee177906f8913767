Upright macros and the first full sign-off
==========================================

Runs ``place_6`` and ``route_2`` (commit ``18c7ae7``, 8 threads) took the
design to GDS on the new floorplan, and ``make signoff`` ran the sign-off
command on it in every mode and corner.

.. image:: route_2.png

Floorplan
---------

The router of ``route_1`` could not enter the pins of the macros turned by
90 degrees (``runs/backend_first_route.rst``). In the kit's orientation a
fakeram pin is an M4 square on the west edge, and M4 runs east to west, so
the router enters it along M4 from the side it faces and from nowhere
else. The macros now stand unturned in three back-to-back pairs across the
strip, each pair with its pins facing the core on both sides, and each
macro is raised onto the M4 tracks. The macros' M4 supply stripes now run
east to west, and the macro grid crosses them with M5 straps. With the
grid's halo at 2 um the rails just beside each macro lost their vias
(PDN-0257), so the halo is 1 um.

.. image:: place_6.png

========================================  ==================  ==================
figure                                    ``place_5``         ``place_6``
========================================  ==================  ==================
setup WNS at SS, ideal clocks             0 ps                -38.0 ps (one path)
hold WNS at SS                            +21.3 ps            +19.8 ps
utilization, synthesized / placed         52.1% / 55.7%       52.1% / 56%
router violations after detailed route    4,545 (``route_1``)  0
========================================  ==================  ==================

The one placed path that misses runs in the framer's output aligner, from
``rec_length`` to ``u_out.carry[25]``. The clock tree stage repaired it.

Clock tree and route
--------------------

::

    [INFO CTS-0901]  Latency 339.7 - 352.1 ps, skew 12.4 ps, largest slew at a register 46.5 ps, wire 22120 um
    [INFO CTS-0901]  Latency 170.3 - 177.6 ps, skew 7.3 ps, largest slew at a register 42.8 ps, wire 1601 um
    [INFO GRT-9010] 102 gcell edges exceed the adjusted capacity by 104 tracks; all have free tracks.
    route: 0 router violations, 0 antenna violations
    timing extracted ss max worst clk 39.9, pclk 3815.1 ps, total 0.0 ps over 0 ends
    timing extracted ff min worst clk 10.0, pclk 11.0 ps, total 0.0 ps over 0 ends

The gcell edges over the adjusted capacity lie at the south edge near the
record pins (x 297 to 320 um), where the pins are densest. The ECO stage
added 175 hold buffers for the test modes, routed 399 nets again with no
violation, and left ``func`` at +39.8 ps of setup at SS and +10.0 ps of
hold at FF. ``shift`` and ``capture`` still missed setup by 545.5 ps on
the reset paths to the output ports.

Sign-off
--------

The command ran for about 110 minutes with 4 threads. It reads the sources from
the working tree, and they changed during the run: its bench, coverage
and gate-level runs read the testbench with the longer stall test, which
found the framer fault fixed in ``75e0188``, so those items failed on
this RTL while their other runs passed. Its rtl check compared the
netlist with the RTL after that fix, and failed on the framer's
registers.

================  ========  ==================================================
check             verdict   finding
================  ========  ==================================================
drc               pass      93 of 462 windows, nothing beyond the rules that
                            stock blocks break
lvs               pass      metal and vias traced to the cells' pins
ir                pass      48 bump points a rail
grid, macros      pass      review finding R10
placement,        pass
routing
clocks, corners,  pass
parasitics,
power, sdc,
constrained
equiv             pass      ``scan_en`` held low
gatesim           16 of 18  every run but ``stalls`` seed 2, from three random
                            starts and all ones, on the synthesized and final
                            netlists
crossings         fail      reset entry, command op registers, capture-mode
                            reset entries
electrical        fail      20 pins over 320 ps of slew at SS, on the test
                            controls' buffer trees
slack             fail      ``rst_n`` to ``m_axis_tvalid`` in ``shift`` and
                            ``capture``, -502.5 ps
mutants           open      the Verilator fault of the secret write
exceptions        fail      6 test-mode exceptions matched no path
rtl               fail      compared with the changed RTL
record            error     no ``runs/signoff.csv`` yet
================  ========  ==================================================

::

    FAIL  electrical   16 of 19 items passed, 1867 s
            fail slew/func/SS: 20 pins over; worst _132771_/A3 0.3446 ns (at most 0.32), _132765_/A3 0.3445 ns (at most 0.32)
    FAIL  slack        63 of 65 items passed, 1873 s
            fail output_setup/shift/SS: -0.5025 ns (at least 0), rst_n to m_axis_tvalid; 37 of 208 endpoints miss, by 14.85 ns in all
    PASS  drc          3 of 3 items passed, 5715 s
            note: the deck ran on 93 of the die's 462 windows; --seed draws others

Causes and fixes:

- Crossings. Past each reset synchronizer the reset reaches thousands of
  registers through the last stage's asynchronous clear, and the reset
  scheme counts those registers as first stages. The reset entry now
  names only the synchronizer chains, and an entry of scheme ``other``
  gives the reason for the rest (``bce55bb``). The four registers that
  decode the command's op loaded it every cycle, and now load it only
  while the synchronized request is up (``22c97c6``).
- Slew. All 20 pins are on the buffer trees of ``scan_en`` and
  ``test_mode``. The layout timer gives no slew to nets behind a constant
  of case analysis, so no repair saw them. Each stage now lifts the case
  analysis on both controls for its slew repair (``f0e3e3d``).
- Slack in the test modes. The reset bypass takes each reset through
  gates alone to output ports, against a clocked budget of 5 ns in and
  5 ns out of a 10 ns test period. Both resets now have only a bound of
  one test period, as in ``func`` (``bce55bb``).
- The exceptions item read the test-mode constraints while they were being
  changed, and is judged again on the next run.

Not checked
-----------

- The DRC deck ran on a fifth of the windows, as the command draws them.
- Paths through the macros rest on their typical-only views.
- The project's own scripts (scan shift, four-state reset, Vt mix, clock
  report) did not run on this database. The sub-make that starts them
  found the new commits and began to rebuild the design, and was stopped.
  They ran on ``route_3``.
