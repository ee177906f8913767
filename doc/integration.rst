KTX integration
===============

KTX is placed between the transmit scheduler on its north edge and TCP
segmentation on its south edge, as one of eight copies on the NIC. This
page gives the outline, pin order, clocks and power as the delivered
layout of run ``release_2`` (commit ``01ec68d``) has them: the leakage
recovery ECO on the closed layout. The outline and the macro placement
are fixed at RTL freeze. The pin order changed once after it, for the
reason given below, and changes only together with both neighbours.

Outline
-------

The die is 414.72 um by 103.68 um (42,998 um2), four times as long as it
is tall. It follows from the synthesized cell area of 11,213 um2 and the
macros' 11,204 um2 at 53% utilization, rounded up to whole rows of
0.27 um and a height in steps of 2.16 um. Signals use M1 to M7. The
grid reaches M9, and ``VDD`` and ``VSS`` are pins on its M9 straps at a
25 um pitch, alternating, so the top level feeds them from bumps at a
50 um pitch for each rail.

The six macros stand unturned in three back-to-back pairs across the
strip, each 84 um tall and centred in the height, with their pins facing
the core on either side.

=========  ===================  ===============  ======================
macro      x (um)               y (um)           orientation
=========  ===================  ===============  ======================
u_secret   46.000 to 79.250     9.84 to 93.84    R0, pins facing west
u_ivseq    80.330 to 113.580    9.84 to 93.84    MY, pins facing east
u_key0     187.580 to 204.300   9.84 to 93.84    R0, pins facing west
u_key1     205.380 to 222.100   9.84 to 93.84    MY, pins facing east
u_hkey0    288.100 to 304.820   9.84 to 93.84    R0, pins facing west
u_hkey1    305.900 to 322.620   9.84 to 93.84    MY, pins facing east
=========  ===================  ===============  ======================

Pin order
---------

Pins of a bus are placed in bit order, bit 0 at the west end, on M5 for
the streams and M4 for the west edge. Each neighbour should route its
matching bus in the same order to avoid crossings. The stream pins are
spread evenly over the core between ``u_key1`` and ``u_hkey0`` and east of
``u_hkey1``, and leave out the fronts of the macro columns (x 46 to 222 um
and 288 to 323 um), because a pin there reaches the logic only through
the 9.84 um channel at the macros' ends: in run ``route_3`` the south
channel under ``u_hkey0`` and ``u_hkey1`` held 319 of the 323 global-route
cells over capacity. The handshakes come first, at the west end, since
``s_axis_tready`` and ``m_axis_tvalid`` are gated by ``rst_n`` from the
west edge, and those two paths were the worst setup paths of
``route_3`` at the east end of the span.

Transmit scheduler (north edge, plaintext in):

=================  ===================  ==================
pin                x from (um)          x to (um)
=================  ===================  ==================
s_axis_tvalid      224.508
s_axis_tready      225.372
s_axis_tlast       226.188
s_axis_tuser       227.004 (bit 0)      252.876 (bit 31)
s_axis_tkeep       253.692 (bit 0)      266.220 (bit 15)
s_axis_tdata       267.036 (bit 0)      411.756 (bit 127)
=================  ===================  ==================

``s_axis_tdata`` bits 0 to 22 lie west of ``u_hkey0`` (up to x 285.372)
and bits 23 to 127 east of ``u_hkey1`` (from x 325.020).

TCP segmentation (south edge, records out):

=================  ===================  ==================
pin                x from (um)          x to (um)
=================  ===================  ==================
m_axis_tvalid      224.556
m_axis_tready      225.516
m_axis_tlast       226.476
m_axis_tuser       227.436 (bit 0)      235.980 (bit 9)
m_axis_tkeep       236.940 (bit 0)      251.196 (bit 15)
m_axis_tdata       252.108 (bit 0)      411.564 (bit 127)
=================  ===================  ==================

``m_axis_tdata`` bits 0 to 35 lie west of ``u_hkey0`` (up to x 285.372)
and bits 36 to 127 east of ``u_hkey1`` (from x 325.116).

The APB port, ``irq``, both clocks, both resets, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` are on the west edge on M4,
between y 2 um and y 101.68 um.

Timing at the ports
-------------------

Each stream port has 366 ps of the 914.285 ps period outside the block,
counted from the mean clock arrival at the block's registers. Every
stream input goes to a flop and every stream output leaves from one,
except that ``s_axis_tready`` and ``m_axis_tvalid`` pass one AND gate with
the core reset, which closes both as soon as ``rst_n`` falls. The
APB ports and ``irq`` have half the ``pclk`` period outside the block,
and every transfer has one wait state. ``rst_n`` and ``presetn`` are
asynchronous and must be held low for at least 40 ns.

Hand-off views
--------------

``make views`` writes the views of the delivered layout to
``build/views`` (``VIEWS_FROM`` names the layout's folder, by default the
leakage recovery's output) and reads each back in a fresh session.

=======================  =====================================================
view                     content and check
=======================  =====================================================
``ktx.gds``              the layout, with empty cells for the fakeram macros
``ktx.lef``              abstract with every layer from M1 to M9 blocked over
                         the die and ``VDD`` and ``VSS`` pins on the M8 and M9
                         straps; its pins are checked against the netlist
``ktx.v``                final netlist without filler and tap cells
``ktx_CORNER.lib``       timing model of the func mode at SS, TT and FF, each
                         written with only its corner loaded; the setup, hold
                         and clock-to-output arcs of every stream and APB port
                         are checked under an instance of the abstract
``ktx_CORNER.spef``      the sign-off run's extraction of the delivered layout,
                         the same at every corner because the kit has one set
                         of rules
``ktx_MODE_CORNER.sdc``  stand-alone constraints of ``func``, ``shift`` and
                         ``capture``; read with the netlist and SPEF in
                         OpenSTA, every port is timed with positive slack
=======================  =====================================================

The port budgets count from the arrival of each clock at the register
nearest the mean arrival of its registers. The constraints give it as
numbers, late for ``-max`` and early for ``-min``, with the 5% clock
derate included. On the delivered layout of run ``release_2`` these are:

=====  =================  =================  =================
clock  SS (ps)            TT (ps)            FF (ps)
=====  =================  =================  =================
clk    276.9 to 320.4     210.1 to 244.7     173.1 to 201.0
pclk   154.8 to 183.8     118.2 to 139.7     98.5 to 114.3
=====  =================  =================  =================

An input with 366 ps of budget therefore arrives at 686.4 ps after the
clock edge at ``clk`` for setup at SS, and an output must leave the block
by 914.3 - (366 - 320.4) ps. The timing models hold the clock tree
latency in their arcs, so a top that uses them balances its own registers
against these arrivals. The arrivals are computed on the sign-off run's
parasitics. On ``route_3`` the layout tool's own extraction, with about 8%
more wire capacitance than sign-off's, moved the stream ports by 3 to 4 ps
(``runs/views_1.rst``), so the views now take sign-off's. Read back on
``release_2`` the views give the sign-off run's worst setup at SS (+5.2
ps) and hold at SS (+31.8 ps) exactly, and setup at TT and hold at FF
within 0.6 ps.

The arrivals were measured with the specification's driving cell
(``BUFx2_ASAP7_75t_R``) on every input, the clock ports included. A
stronger clock driver at the top brings the clock to the registers
earlier (by 13.7 ps at SS for an ideal edge at the register behind
``m_axis_tready``'s worst path), which shortens the input budgets by
about that much, less the data's own gain, and lengthens the output
budgets.

Timing views at a top
---------------------

``make views-compare`` times each corner's view under a top that wires
every pin to a port of the same name and compares each port's worst
setup and hold slack with flat timing of the netlist and SPEF, both with
the model's constraints (the func constraints without the driving cell).
A view may read at most 1 ps more slack than the flat netlist and at most
27 ps less. The layout tool, which writes the models, can time the inputs
of a gate that share a net as switching together, while sign-off's timer
takes them one at a time, and the models are written with the layout tool
set to sign-off's way (``tools/README.rst``). On the delivered layout of
``release_2`` the 836 port slacks of every corner then agree with flat
timing to within 0.7 ps less and 0.2 ps more in the view
(``runs/views_2.rst``).

The views of release 1.0 were written with the layout tool's own reading
and read up to 16.9 ps less hold slack than flat timing on the APB write
data (``apb_pwdata[2]`` at SS, 11.9 ps at TT and 8.7 ps at FF), and up
to 5.6 ps less elsewhere. The worst hold path of ``apb_pwdata[2]`` ends
at ``u_regs.secret[226]`` through an AO32 whose A2 and A3 are on one net,
and a falling edge on both inputs at once passes it 16.8 ps sooner at SS
than on one. A top that still uses those views therefore reads the APB
inputs' hold up to that much short. It needs no change for it, because
the worst APB input hold slack is 41.3 ps at SS and 15.5 ps at FF under
the model's constraints, and a top that wants the sign-off figure times
that interface flat or takes the views of a later build.

A top that uses the views should note two things. The clock-to-output
arcs carry no derate, so the top applies the block's 5% OCV derate to
them, as the comparison does. The release bounds of ``rst_n`` and
``presetn`` ignore clock latency inside the block, while a view's arc to
a register counts from the clock pin, so a top that bounds the resets in
the same way reads their paths to registers about a clock latency too
optimistic (242.5 ps in the view against 26.5 ps flat for ``rst_n`` at
SS). The resets' bounds are therefore taken from the block's own timing,
in which every path from ``rst_n`` meets its 914 ps bound (the worst
register path with 26.5 ps to spare at SS under the model's
constraints), and ``make views-compare`` reports them without comparing.

Power
-----

In the testbench's sustained workload the delivered layout draws 63.2 mW
at TT, of which 0.80 mW is leakage (0.77 mW of it in the macros), and
the static IR drop from the bump points is 1.27% (8.9 mV), the larger
of the two rails. These figures come from the sign-off run of
``release_2``, and the macros' share rests on their typical-only views
and the specification's power for each macro, so it is an estimate.

Every path through the six macros rests on their typical-only views,
derated by 10% at every corner, so the models' arcs through the macros
are estimates. The models of the test modes were not written. The
abstract carries no antenna data, because the kit's LEF files have none
and its sign-off has no antenna rules.

Speed grade
-----------

The speed grade (``clk`` at 800 ps) has the same outline, macros, pins
and pin positions as the product grade, so either fits the same slot.
Its ports keep the same budgets: 366 ps outside the block on each
stream, half the ``pclk`` period on the APB ports and ``irq``, and the
same minimum reset lengths. The record stream outputs leave through the
output stage's 2:1 multiplexer rather than straight from a flop, and
``m_axis_tready`` reaches only a few registers. On the closed layout of
``release_3`` the worst output path has 99.7 ps to spare at SS and
``m_axis_tready`` 39.4 ps, by the layout tool on the sign-off run's
parasitics. ``make views GRADE=1250`` writes its views to
``build/1250/views``, with the same cell name, ``ktx``.

On the delivered layout of run ``release_3`` the sign-off run gives these
mean clock arrivals at the registers. The port budgets count from the
register nearest that mean, as for the product grade, and the
stand-alone constraints of ``make views GRADE=1250`` carry its early and
late arrival.

=====  =======  =======  =======
clock  SS (ps)  TT (ps)  FF (ps)
=====  =======  =======  =======
clk    309.9    236.1    194.6
pclk   137.3    104.0    85.8
=====  =======  =======  =======

In the testbench's sustained workload at 800 ps the delivered layout
draws 72.5 mW at TT, of which 0.804 mW is leakage, and the static IR
drop from the bump points is 1.38% (9.6 mV), with the specification's 2.86 and
4.58 mW for each macro. These figures come from the sign-off run of
``release_3`` and are estimates through the macros, as for the product
grade.

Revisions
---------

Each grade has two revisions on one base. Revision 1 is the released
function, with ``ID`` reading ``0x4B545801``. Revision 2 adds
``STATUS[3]`` ``access_error`` and reads ``0x4B545802``
(``doc/interface.rst``, Revisions). Software tells them apart by
``ID[7:0]``.

Revision 2 is a metal-only change on the delivered layout of revision 1.
It was made on the layouts of commit ``356e4c0``; the layouts laid out
again with the repaired RTL have no revision 2 yet, because a net that
it must join has wiring on M5 (README, Revision 2). It shares revision 1's base layers, pins, outline, clock tree, power grid
and the layers from M5 up, and needs new masks for these layers alone:

=========  ====================================================
layers     revision 2
=========  ====================================================
M1 to M4   new masks (the changed nets and the vias' metal)
V1 to V3   new masks
V0, V4 to  unchanged
V9
M5 to M9   unchanged
Pad        unchanged (empty)
=========  ====================================================

Its pins, outline and port budgets are those of revision 1, and its
hand-off views are built from its own layout (``make rev2-views``, in
``build/views_rev2`` and ``build/1250/views_rev2``). A top that holds
revision 1 takes revision 2 with no change of its own floorplan, grid or
routing. ``scripts/eco_diff.py`` lists the spares used, the nets changed
and the layers changed between the two layouts (``make eco-diff``).

Both bases carry 84 spare groups for later changes
(``doc/specification.rst``, Spare cells). On the layouts of commit
``356e4c0`` revision 2 used 11 spares (product grade) or 14 (speed
grade) of the register block's area, and every other spare was free.
