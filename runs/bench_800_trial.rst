Bench trial at 800 ps
=====================

The locked top-level testbench was run on the speed grade (``clk`` at
800 ps, ``pclk`` at 10 ns, ``KTX_GRADE_1250``) and on the product grade
(914.285 ps) to see whether each of its eleven runs still reaches the
cases it was written for. The RTL is the same at both periods
(``FAST`` is read by nothing yet), so every case counted in core cycles
alone lands as before, and only the cases that meet ``pclk`` timing can
move. One ``pclk`` cycle is 12.5 core cycles at 800 ps and 10.94 at
914.285 ps.

Runs
----

Sign-off ran on commit ``8c1f19f``::

    signoff run signoff/ktx_1250.toml --only design,bench --out build/bench_fast -j 2
    signoff run signoff/ktx.toml --only design,bench --out build/bench_product -j 2

Both gave ``PASS design`` (14 of 14) and ``PASS bench`` (15 of 15 items,
all eleven runs ``BENCH PASS``), and ``SIGNOFF PARTIAL`` for the checks
that were not asked for.

============================  ===============  ===============  ==========
figure (``report.json``)      800 ps           914.285 ps       goal
============================  ===============  ===============  ==========
``bench_throughput_mbps``     31,932.3         27,940.8         31,930
``bench_update_cycles``       698              698              1,400
``bench_flood_update_cycles`` 696              696              1,400
``bench_workload_start_ns``   10,825.6         11,899.4
``bench_workload_end_ns``     39,558.4         44,736.9
============================  ===============  ===============  ==========

The bench prints no ``FIGURE cycles``, so ``bench_cycles`` is not in
either report. Throughput meets the fast grade's goal by 2.3 Mb/s. The
bound for 5,130 cycles a full-size record at 800 ps is 31,938 Mb/s, so
the goal allows about 9 lost cycles over the seven records of the
window, and the run measures 31,932.3.

The reach of each case was then measured with ``make bench-reach``
(``GRADE=1250`` for 800 ps) on commit ``be64cae``, which adds only the
monitor to ``8c1f19f``. ``tests/reach/ktx_reach_tb.sv`` instantiates
``ktx_tb`` unchanged and prints the core-side moments the cases aim at
(record starts, flag writes, event deliveries, key schedule jobs and
completions, command arrivals, APB accesses and resets), each with its
``clk`` and ``pclk`` cycle. ``scripts/bench_reach.py`` reads each run's
log and fails where a case is not reached. ``make bench-reach-bad``
moves the install event deliveries of ``flag_banks`` 100 cycles later
and shows that check failing::

    FAIL flag_banks: no record start fell in the cycle of an event delivery

Results by run
--------------

Offsets are in core cycles unless marked ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 14 24 7 7 48

   * - run
     - case
     - 800 ps
     - 914 ps
     - evidence at 800 ps
   * - ``workload``
     - update time, ten back-to-back full-size records, switch on the
       fifth
     - pass
     - pass
     - 10 full-size first beats 5,114 to 5,139 cycles apart. Flow 1 goes
       from generation 1 to 0 between the fourth and fifth record.
       ``update_cycles`` 698
   * - ``update``, sweep 1
     - record start against the end of a derivation, 28 offsets
     - pass
     - pass
     - Record starts at -24 to -5 and +1 to +3 from the completion write,
       5 of 28 switched, identical at both periods. Starts within 4
       cycles before the write are held back by the context manager
   * - ``update``, sweep 2
     - request and switch against an INSTALL, 25 offsets 4 cycles apart,
       then 12 consecutive
     - pass
     - pass
     - Coarse offsets -83 to +12 from the INSTALL arrival (22 of 25
       before it, 17 of 25 at 914 ps). Fine offsets -4 to +7, with 0
       reached
   * - ``update``, sweep 3
     - INSTALL against the end of a derivation, 30 offsets 2 cycles apart
     - pass
     - pass
     - **Misses.** Arrivals land at -38, -37 and -25 (10 while the job
       runs) and +37 to +75 (20 after it). None is within 4 cycles of the
       completion. At 914 ps six arrive at 0 and +1
   * - ``errors``
     - R3 faults, update under a flood of bad records
     - pass
     - pass
     - 23 bad records dropped between the job start (cycle 20,227) and its
       completion (20,915). ``flood_update_cycles`` 696
   * - ``stalls``, seed 1
     - random backpressure, dispatcher waiting for a free slot
     - pass
     - pass
     - The dispatcher waited for a busy slot 13 times (longest 8 cycles),
       input held for up to 343 cycles, 24 derivations, 9 drops
   * - ``stalls``, seed 2
     - as seed 1
     - pass
     - pass
     - 14 slot waits (longest 27 cycles), input held for up to 44 cycles,
       24 derivations, 8 drops
   * - ``apb``
     - registers, CMD while one is in flight, queue level 8
     - pass
     - pass
     - RETIRE written 4 ``pclk`` cycles after the INSTALL ends with
       ``pslverr``. STATUS level reaches 8
   * - ``flows``
     - RETIRE of each flow while its install job runs
     - pass
     - pass
     - All 256 RETIRE commands arrive while the install job runs, 180 to
       230 cycles before it ends (211 to 255 at 914 ps)
   * - ``flag_banks``
     - record start of flow 33 in the cycle of an event delivery of flow
       225
     - pass
     - pass
     - 32 rounds at -24 to +7 from the delivery, 0 reached once, the same
       at both periods
   * - ``reset_core``
     - ``rst_n`` in mid-traffic, refused CMD, record and CMD right after
     - pass
     - pass
     - 6 record beats in the 400 cycles before the reset. CMD refused
       during it. ``s_axis_tready`` rises 3 cycles after the release with
       a record waiting, first CMD 7 ``pclk`` cycles after it (taken)
   * - ``reset_apb``
     - ``presetn`` across a command and an event crossing
     - pass
     - pass
     - Command cuts 2 to 9 ``pclk`` cycles after the write, all after the
       core took the command (also at 914 ps), 8 of 8 executed. Event
       cuts: 5 over before the crossing began, 2 across it, 9 after the
       queue entry (6, 2 and 8 at 914 ps)
   * - ``reset_both``
     - each reset and both at 40 ns from a random state
     - pass
     - pass
     - Every reset held over 50 ``clk`` and 4 ``pclk`` edges (43 or 44
       and 4 at 914 ps)

Miss in sweep 3
---------------

The third sweep of ``update`` starts its INSTALL by the core clock
(``duration - 120 + 2k`` cycles after the record that starts the
derivation), but the command reaches the core only after a STATUS read
and the CMD write on ``pclk``, so its arrival is set by ``pclk`` edges.
At 914.285 ps 22 arrivals fall 10 or 11 cycles before the completion,
six at 0 and +1 and two at +11, so the command meets the key schedule's
completion write in the context manager. At 800 ps the same 58 cycles
of call offsets give arrivals in steps of one ``pclk`` cycle that skip
from -25 to +37, and the command never meets the completion write. The
run still passes, because the bench does not check this sweep's
outcome. The sweep's offsets are written in core cycles, and the
command's latency is in ``pclk`` cycles, so no fixed set of core-cycle
offsets can hold at both periods. Reaching the case at 800 ps needs
offsets taken from a measured command latency, which the locked bench
does not have. The miss is listed in ``tb/pending``.

The other sweeps that meet ``pclk`` timing re-centre on their own
measurement (sweep 2, ``flag_banks``, the event cuts of ``reset_apb``)
and still reach their cases. Sweep 2 has less room at 800 ps, since
only 3 of its 25 coarse offsets lie after the command where 8 did at
914.285 ps.

Not checked
-----------

The command cuts of ``reset_apb`` never fall before the core has taken
the command, at either period, because ``apb_reset`` asserts
``presetn`` 2 ``pclk`` cycles after the write at the earliest. The
monitor ran in Verilator on the RTL alone, not on a netlist or in the
four-state simulator, and each stalls seed was run once.
