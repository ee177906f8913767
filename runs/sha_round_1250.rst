SHA-256 round over two cycles
=============================

The first trial of the speed grade found the SHA-256 round's worst path
with 3 RVT, 9 LVT and 8 SLVT cells (``runs/first_trial_1250.rst``), so the
plan's rule gave the round an RTL change. A version of
``ktx_sha256`` with the round over two cycles, behind a parameter
``TWO_CYCLE_ROUND`` set from ``FAST``, was built and run (run
``sha_two_cycle``, on ``8c1f19f`` with the change). The first cycle of a
round registered the carry-save sums of ``a``, ``e``, ``hkw`` and the
next schedule word, and the second added them up, so a compression took
130 cycles in place of 66.

With the parameter at 0 the product grade's synthesized netlist was
byte for byte the same as before. The key schedule's unit bench passed
on both settings, a derivation taking 688 cycles with the parameter at 0
and 1,328 with it at 1, and a carry shifted by one more bit in the
two-cycle branch alone failed 1,429 of its checks.

The locked bench at 800 ps failed:

====================  ===============  ===============
figure                release RTL      two-cycle round
====================  ===============  ===============
``update`` run        pass             watchdog (400,000 cycles)
``flows`` run         pass             watchdog (250,000 cycles)
update cycles         698              1,346
flood update cycles   696              1,327
throughput            31,932 Mb/s      31,932 Mb/s
====================  ===============  ===============

The update still fits the 1,400-cycle goal, but every derivation of
those two runs takes twice as long, and in the product grade ``update``
already uses 308,411 of its 400,000 cycles. The change was therefore
not taken. The round stays one cycle in both grades and meets 800 ps by
the choice of threshold voltage. The version with two register stages
and two independent compressions interleaved, which would keep the
update near 825 cycles, was not built.

In synthesis's estimate at 800 ps the worst SHA-256 path was e[8] to
a[29] at -64.3 ps before the change, and the two-cycle round's worst was
-26.8 ps over 5 cells. The estimate relaxes every path to the design's
worst, the reset path at -30 ps, so it could not show a larger gain.
