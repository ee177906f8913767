Revision 2 on the layouts of run repair_1 (run rev2_4)
======================================================

Run ``rev2_4`` made revision 2 again on both grades' delivered layouts
of run ``repair_1``, after run ``rev2_3`` had routed it there with a patch
that was not equivalent. The build is this machine's, at 8 threads
(product) and 7 (speed).

Patch
-----

The patch writer matched each term on 1,024 patterns drawn mostly from
the register map. The product grade's ID decode was built from three
partial compares, one of which (``_017779_``) also matches address
``0x080``, so the edit read ``0x080`` as ID, and the equivalence checker
found the edited netlist different at ``apb_prdata[1]`` and ``[0]``. The
writer now evaluates every 12-bit address twice (8,192 patterns), and
evaluates each decode through its spare gates against the address
compare before it writes the patch. A copy of the writer that leaves one
term out of each decode stops with::

    rev2_patch: the decode of id differs from its address compare

The product grade's patch changes in that term (``_018440_`` for
``_017779_``); the speed grade's decode is one net (``_033391_``) and its
patch is unchanged. Both fingerprints were written from the delivered
layouts of ``repair_1`` (671,664 and 669,942 instances).

Routing
-------

With the new patch the single routing stage of ``rev2_3`` failed its own
check on the product grade::

    ERROR: changed net net8850 differs from V4 up: added {}, lost {{M5 29568 90085 29592 90707}
    {V4 29568 90096 29592 90120} {V4 29568 90672 29592 90696}}

The router had taken the joined net's M5 jog out and run the connection
on M2 and M3, to make way for the new wires beside it. A trial that put
the jog back in the splice shorted it with ``eco_status_clear_0_0``
(extraction: "Net net8850 touches metal of another net"). The routing
now runs in two stages. The join pass routes only the joined nets, with
the other changed nets left out and every other net held. The routing
pass then routes the other changed nets with the joined nets held as
fixed wires, so it cannot move them. Product grade::

    rev2: changed net net8850 keeps its wire, with 36 shapes from V4 up
    rev2: changed net scan_chain_15_spare_g004_dff_1 keeps its wire, with 20 shapes from V4 up
    rev2: no violation on a changed net; 20730 between held wires and the strips of this session alone
    rev2: the 2 nets of this pass keep their metal from V4 up, 2 of them joined
    rev2: 2 joined nets were routed in the join pass and are held here
    rev2: routing up to M4; 0 obstructions on the layers from V4 up keep the new wires on M2 to M4
    rev2: no violation on a changed net; 5006 between held wires and the strips of this session alone
    rev2: the 40 nets of this pass keep their metal from V4 up, 0 of them joined

The speed grade joins ``net8554`` (56 shapes from V4 up, routed up to
M7) and the same scan net, and routes 25 nets in the second pass. The
finish stage's check of the whole layout passed on both, and the
equivalence checker proved both edits equal to the patched synthesis::

    Verdict: EQUIVALENT (exit 0)

Sign-off
--------

``make rev2-signoff`` on each grade, after the four revision 1 runs of
run ``repair_2``. The speed grade's first sign-off run failed one check::

    FAIL  crossings    12 of 13 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: presetn (asynchronous) to spare_g004_dff_1 (pclk)

The spare flop that holds ``access_error`` (``spare_g004_dff_1`` in both
grades) is cleared synchronously by the synchronized APB reset, like the
register block's other registers, which the design configurations list
by name since the reset repairs. Both revision 2 configurations now list
it (commit ``612f9bf``); ``--only crossings`` then passed (14 of 14), and
the sign-off runs were made again:

====================================  ========  ============================================================
configuration                         took      result
====================================  ========  ============================================================
``signoff/ktx_1250_rev2.toml``        41 min    **SIGNOFF PASS**, 29 checks pass
``signoff/ktx_rev2.toml``             37 min    **SIGNOFF PASS**, 29 checks pass
====================================  ========  ============================================================

The frozen check found no change on the base layers, ports, pins, pin
order, outline, clock tree, M5 to M9, Pad, V0 and V4 to V9.

===============================  ==================  ==================
figure                           product             speed
===============================  ==================  ==================
setup at SS, every mode          +5.1 ps             +5.1 ps
hold at FF, every mode           +10.1 ps            +8.8 ps
power in the workload, TT        64.37 mW            73.68 mW
static IR drop                   1.13%               1.76%
spares used, nets changed        21, 42              12, 27
===============================  ==================  ==================

The own checks passed on both (reset X with ``ID`` reading
``4b545802``, scan shift, chains, Vt mix, floorplan, clocks), and
``make eco-diff``::

    eco_diff: masks that revision 2 changes: M1 V1 M2 V2 M3 V3 M4
    eco_diff: PASS cells, pins and die as in build/1250/leakage/ktx.def, and M5,M6,M7,M8,M9,V4,V5,V6,V7,V8,V9,Pad unchanged

M1 is listed because the DEF wiring changes on it, while the GDS
changes on V1, M2, V2, M3, V3 and M4 alone. Each grade's hand-off views of revision 2 were written, read back
and compared with flat timing (836 port slacks at SS, TT and FF).
