KTX specification
=================

KTX is the TLS 1.3 transmit engine of one 25 Gb/s lane of a storage NIC.
It takes plaintext records of up to 256 flows on a 128-bit AXI4-Stream,
encrypts each as a TLS_AES_128_GCM_SHA256 record (RFC 8446, section 5.2)
and sends the record on a second stream. Each flow has two key
generations, so the next keys are derived while records continue on the
old ones. The block is one flat hard macro (``ktx``) in ASAP7, closed at
1.09375 GHz (period 914.285 ps), seven times the 156.25 MHz Ethernet
reference. The NIC carries eight copies.

Ports, stream fields and registers are given in the interface
description (``doc/interface.rst``). Integration data (outline, pin
order, power) is in ``doc/integration.rst``.

Record format
-------------

A record of *n* plaintext bytes (1 to 16,384) leaves as:

* the 5-byte header ``17 03 03 LL LL``, where ``LLLL`` is *n* + 17
  (the inner plaintext plus the tag), big endian;
* the ciphertext of the inner plaintext, which is the content followed
  by the one-byte content type from ``s_axis_tuser[15:8]``, without
  padding;
* the 16-byte GCM tag.

The header is the additional data. The nonce is the flow's 96-bit IV
XOR the 64-bit sequence number, which is right aligned and big endian
(RFC 8446, section 5.3). Counter block J0 (nonce, then the 32-bit
counter 1) gives the tag mask, and data blocks use counters 2 onwards.
A record therefore takes ceil((*n* + 1)/16) + 1 AES blocks and
ceil((*n* + 1)/16) + 2 GHASH blocks (header, data, length block). The
length block holds len(A) = 40 and len(C) = 8(*n* + 1), each as a 64-bit
big-endian field.

Every 128-bit bus inside the block carries byte *k* of its block in bits
[8k+7:8k], which is the stream's order. Keys, H, IVs and secrets follow
the same rule. Each arithmetic unit converts to its standard's bit order
by wiring.

Units
-----

=====================  ====================  ===========================================
unit                   module                function
=====================  ====================  ===========================================
record framer          ``ktx_framer``        input FIFO, descriptors, checks, context
                                             request, counter dispatch, keystream XOR,
                                             GHASH feed, header, type byte, tag,
                                             output alignment
AES counter lanes      ``ktx_aes_lane`` x2   one round in two register stages, two
                                             blocks interleaved, key expanded on the fly
GHASH multiplier       ``ktx_ghash``         32-bit digit per cycle, one block in 4
                                             cycles, loop closed in one cycle
key schedule           ``ktx_keysched``,     HMAC-SHA-256 and HKDF-Expand-Label, one
                       ``ktx_sha256``        round per cycle, borrows a lane for H
context manager        ``ktx_context``       flags of 256 flows, job picker, macro
                                             sequencer, errors, completion bits
register block         ``ktx_regs``          APB3 slave on ``pclk``, staging, command
                                             and event crossings
=====================  ====================  ===========================================

The wrappers ``ktx_sram_256x128``, ``ktx_sram_256x256``,
``ktx_clock_gate``, ``ktx_sync``, ``ktx_reset_sync`` and
``ktx_handshake`` hold every macro, clock gate and synchronizer.

Record path
~~~~~~~~~~~

A record's first beat enters the input FIFO and its descriptor enters a
queue. The framer asks the context manager for the flow's context while
the previous record is still being encrypted. The context manager reads
the flags, reads the key and H of the generation in use from
``u_key0``/``u_key1`` and ``u_hkey0``/``u_hkey1`` and the IV and
sequence row from ``u_ivseq`` in one access, returns key, H and nonce
three cycles after the request, and writes the row back with the next
sequence number.

A record belongs to its flow's connection from the moment its first beat
is taken. An INSTALL or RETIRE that acts sends the framer a close of its
flow, which marks every record of that flow held in the framer, from the
input register and the descriptor queue to the record queue. The mark
travels with the record's context request, and the context manager drops
a marked record that has not yet started and counts it in ``ERR_DROP``.
A record that reaches the context manager in the cycle of the close, or
waits there for the next generation, finds the flow not valid, since an
install job runs for hundreds of cycles.

The framer issues J0 and then the counter blocks round robin to the
lanes, each block with its record's key, and only against free entries
of the keystream buffer, so a lane never stalls. The lanes have a fixed
latency and are fed in order, so keystream returns in issue order. The
plaintext is XORed with the keystream. The ciphertext goes to GHASH
(header block, data blocks with the last one zero padded, then the
length block) and to the output aligner, which shifts it by the 5 header
bytes. The tag is E_K(J0) XOR the GHASH result. ``m_axis_tready`` low
stops the output, then the dispatcher, then ``s_axis_tready``.

Output stage
~~~~~~~~~~~~

The output aligner emits a beat only while the output stage has room for
it. The stage holds two beats and takes one from the port in every cycle
in which ``m_axis_tvalid`` and ``m_axis_tready`` are high, so a stream
with ``m_axis_tready`` held high passes one beat per cycle. A beat is on
the port in the cycle after it is emitted when the stage is empty or the
beat ahead of it is taken in that cycle, and otherwise right after that
beat. It holds there with its ``tlast``, ``tkeep`` and ``tuser`` until it
is taken. While the core is in reset the stage is empty.

The parameter ``READY_SLICE`` selects the structure. With 0, the product
grade, the port registers and a skid register behind them hold the two
beats, and ``m_axis_tready`` enables every port register. With 1, the
1.25 GHz speed grade, two equal entries hold the beats and load only
when a beat is emitted, and ten copies of a read pointer (one per 16
port bits) select the entry on the port through one multiplexer.
``m_axis_tready`` then reaches only the read pointers and the two fill
flags, through a few gates, because the 800 ps period leaves about 407
ps from the pin after the neighbour's 366 ps. Both structures give the
same ``m_axis_tvalid`` in every cycle and the same beat whenever it is
high, so the speed grade adds no latency. While ``m_axis_tvalid`` is low
the payload is not defined, and the two structures show different
values there. Synthesis keeps the ten read pointer copies, because every
register is kept as written.

=================  =======  ======================  ==========================================
parameter          default  module                  effect
=================  =======  ======================  ==========================================
``LANES``          2        ``ktx``                 number of AES counter lanes, 2 or 3
``FAST``           0        ``ktx``                 1 selects the speed grade's structures.
                                                    It is 1 when the macro
                                                    ``KTX_GRADE_1250`` is defined
``READY_SLICE``    0        ``ktx_framer``,         1 gives the output stage a registered
                            ``ktx_framer_out``      ``m_axis_tready``. ``ktx`` sets it from
                                                    ``FAST``
=================  =======  ======================  ==========================================

Throughput
~~~~~~~~~~

Each lane takes one block every 10 cycles (20 cycles of rounds, two
blocks in flight), so two lanes give one block per 5 cycles. A
full-size record is 1,026 AES blocks (J0, 1,024 data blocks and one
block for the type byte), so in steady state it takes 5,130 cycles:

    131,072 bits / (5,130 x 914.285 ps) = 27,945 Mb/s.

This is the bound for two lanes. The requirement's 28 Gb/s is the block
rate (one 16-byte block per 5 cycles, 28,000 Mb/s). The plaintext rate
of full-size records can never reach it because J0 and the type byte
take a block each. The bench's goal is 27,940 Mb/s, which allows about
6 lost cycles over the seven records of its window. The borrowed lane
slot for H costs one slot, 5 cycles. Three lanes would give one block
per 3.3 cycles, and GHASH would then hold the rate near 34,860 Mb/s,
since a record occupies it for 1,027 blocks at 4 cycles and about one
4-cycle slot more (a 32-byte record takes 24 cycles, a 64-byte one 32),
about 4,112 cycles a full-size record.

The context access for the next record overlaps the current record, so
no lane slot is lost at a record boundary. GHASH needs about 4,112 of
the 5,130 cycles of a full-size record. Its tail and the tag of one record
overlap the next record's encryption through the ciphertext buffer.

The number of lanes is the parameter ``LANES`` (2 or 3). The first
synthesis settled it at 2 (``runs/``).

Speed grade
~~~~~~~~~~~

A second grade of the same block runs ``clk`` at 1.25 GHz (800 ps,
eight times the 156.25 MHz reference) in the same outline and with the
same pins, so that either grade fits the same slot. It takes the same
number of cycles for every operation, so a full-size record gives

    131,072 bits / (5,130 x 800 ps) = 31,938 Mb/s,

against the speed grade's goal of 31,930 Mb/s. The key update takes the
same 698 cycles. ``pclk`` stays at 10 ns, which is 12.5 core cycles in
place of 10.9, so a command from the APB side takes more core cycles to
cross.

The speed grade is built from ``design_1250.json``, which defines the
macro ``KTX_GRADE_1250`` and so sets ``FAST`` to 1, with the functional
constraints ``constraints/func_1250.sdc``. The streams keep 366 ps of
the cycle outside the block, which leaves 407 ps for a stream path less
setup. The only structure that differs is the output stage of
``READY_SLICE``. The SHA-256 round, the GHASH reduction and the AES
rounds are the product grade's, closed at 800 ps by the choice of
threshold voltage.

Key schedule
~~~~~~~~~~~~

The key schedule runs HKDF-Expand-Label (RFC 8446, sections 7.1 to 7.3)
with HMAC-SHA-256. All labels have an empty context and fixed lengths,
so every HMAC message fits one SHA-256 block and the padded message
blocks are constants. The ipad and opad chaining values of a secret are
computed once (two compressions) and reused for each label, which then
costs two compressions.

==========================  ==============================================  ============
job                         computes                                        compressions
==========================  ==============================================  ============
derive next generation      S' = Expand-Label(S, "traffic upd", 32), then   10
                            key = Expand-Label(S', "key", 16),
                            iv = Expand-Label(S', "iv", 12)
install                     key and iv from the installed S                 6
==========================  ==============================================  ============

``ktx_sha256`` does one round per cycle. The term h + K(t) + W(t) is
formed one cycle ahead, as in the reordered rounds of "Design of a
High Speed SHA-1 Architecture Using Unfolded Pipeline for Biomedical
Applications" and "FPGA-based Implementation of SHA-256 with
Improvement of Throughput using Unfolding Transformation", so the round
path is Sigma1 and Ch, a carry-save sum and one
carry-propagate adder, about 650 ps at the slow corner against the 745
ps budget. A compression takes 64 + 2 cycles. Unrolling two rounds into
one cycle would double the path, because Sigma0 needs the resolved
word a, so it is no timing fallback. The fallback is a round over two
register stages with two independent compressions interleaved, about
825 cycles an update.

A derivation then takes H = AES_K(0) through one borrowed lane slot and
presents its results to the context manager, which writes them into the
generation that is not live. From the start of a derivation to
``next_ready``:

=============================  ======
step                           cycles
=============================  ======
secret read, job start          4
10 compressions                 660
H through a lane                about 30
writes and flag update          4
total                           about 700
=============================  ======

The requirement is 1,400 cycles without contention, so the next keys
are ready before one full-size record (5,130 cycles) has left. The bench
prints the measured figure (``update_cycles``).

Flow state and key update
-------------------------

Each flow has two key generations in the macros and these flags in
flip-flops:

==============  =========================================================
flag            meaning
==============  =========================================================
``valid``       the live generation holds keys; records of a flow that is
                not valid are dropped
``live``        the generation in use
``next_ready``  the other generation holds keys that no record has used
``pending``     a request not yet served (one bit)
``job``         none, queued or active, with its kind (derive or install)
==============  =========================================================

A request is ``s_axis_tuser[31]`` on a record of a valid flow, or a
record of a valid flow sent with sequence number at least ``limit - 1``
(limit 0 disables the limit), where the limit is the one in force when
the record's first beat was taken. Both in one record count once. The
request is counted in the carrying record's own read-modify-write, after
that record's generation is chosen, so the next record of the flow sees
it however closely it follows. A record that carries the request is
itself sent on the old keys, as RFC 8446 (section 4.6.3) requires of a
KeyUpdate message.

A record start with ``pending`` above 0 and ``next_ready`` set switches:
it uses the other generation with sequence 0, flips ``live``, clears
``next_ready``, clears ``pending`` and queues the derivation of
the next generation. A record start with ``pending`` above 0 and
``next_ready`` clear waits: the sequencer keeps the record, writes
nothing for it and lets every other operation go ahead, and starts it
again after the next flag write of its flow, so it switches once the
derivation is done, as RFC 8446 (section 4.6.3) requires of the record
after a KeyUpdate message. Records behind it, of every flow, wait too,
because records leave in order. Every request therefore advances exactly
one generation, and ``pending`` never exceeds 1. A derivation is queued only by a switch. An
install does not queue one, because it would overwrite the installed
keys before the flow has switched to them.

Flag writers
~~~~~~~~~~~~

Every flag write and every macro access goes through the context
manager's sequencer, which runs one operation at a time. No two writers
can touch the flags of a flow in one cycle. The table gives each
operation's effect. *sw* is (``pending`` != 0 and ``next_ready``) and
*req* is the request of the record.

===================  ==========================  =====================================================
operation            condition                   effect
===================  ==========================  =====================================================
record start         not ``valid``, or marked    record dropped, drop error counted, no flag or
                     by a close                  sequence change
record start         ``valid``, ``pending`` 1,   waits, no flag, sequence or macro write, and starts
                     ``next_ready`` clear        again after the next flag write of its flow
record start         ``valid``, otherwise        generation ``live`` XOR *sw*; sequence used is 0 if
                                                 *sw*, else the stored one; stored sequence becomes
                                                 the used one plus 1; ``pending`` becomes *req*; if
                                                 *sw*: ``live`` flips, ``next_ready`` cleared, derive
                                                 job queued
key schedule start   job queued                  job active, secret read, results go to generation
                                                 not ``live``; queued jobs start round robin in flow
                                                 order, from the flow after the last one started
key schedule done    derive                      key, H, IV and secret written, then
                                                 ``next_ready`` set, job none, completion recorded
key schedule done    install                     key, H and IV written, then ``valid``,
                                                 ``next_ready`` set, ``pending`` = 1, job none,
                                                 completion recorded
INSTALL              job active: waits           ``valid``, ``pending`` and ``next_ready`` cleared
                                                 before any write, secret written, install job
                                                 queued (replacing a queued derive)
RETIRE               job active: waits           ``valid``, ``next_ready``, ``pending`` cleared,
                                                 queued job removed
malformed record     job active: waits           as RETIRE, unless an INSTALL or RETIRE of the flow
                                                 has acted since its first beat was taken; the malformed
                                                 error is counted either way
SET_LIMIT                                        limit written (one 64-bit limit for all flows),
                                                 applied to records accepted after the command: each
                                                 record takes the limit terms with its first beat
CLEAR_ERRORS                                     error bits and counters cleared
===================  ==========================  =====================================================

An install makes the flow not valid until it is done, so the records
of a flow between an INSTALL and its install event are dropped and
counted. Without this, a second INSTALL that comes before the first
record of a new connection leaves the flow valid on a generation that
was never written for it, or on the previous connection's keys, which
the key update model showed. Software sends the first record of a
connection after its install event.

The limit is a request by position. Software must ensure that the record
of a flow that reaches ``limit - 1`` is that flow's KeyUpdate message,
because the next record of the flow uses the new keys and its peer
switches only on a KeyUpdate. Software may lower the limit only while
every valid flow's sequence is below the new trigger, since a flow
already past it would switch at an arbitrary record. The hardware does
not check either rule.

Macro access
~~~~~~~~~~~~

The six macros are single ported, have no write mask and read in one
cycle. All access goes through the sequencer:

================  ======  ===============================================
operation         cycles  macros
================  ======  ===============================================
record start      4       read key and H of the chosen generation and the
                          ``u_ivseq`` row; write the row back
key schedule      3       read ``u_secret``
start
key schedule      4       write key and H of the other generation and the
done                      secret; read, then write the ``u_ivseq`` row
INSTALL           1       write ``u_secret``
================  ======  ===============================================

Record starts have priority. While any operation waits that no running
job holds up, record starts are held back, so a waiting write gets in
within 4 cycles. Among the other operations a command goes first, then
a key schedule completion, then a job start, then the retire of a
malformed record's flow. The pipeline model found that any other order
lets a command wait 6 cycles or lets a stream of bad records keep job
starts out for good. Every
read-modify-write of a ``u_ivseq`` row (the sequence and a new IV alike)
lies inside one operation, so a row is never read while a write to it
is pending. Macro outputs go straight into a register in the wrapper
before any logic.

Memories
~~~~~~~~

==================  =====================  ==========================================
instance            macro                  row contents (flow = address)
==================  =====================  ==========================================
``u_key0``          ``fakeram_256x128``    AES key of generation 0
``u_key1``          ``fakeram_256x128``    AES key of generation 1
``u_hkey0``         ``fakeram_256x128``    GHASH key H of generation 0
``u_hkey1``         ``fakeram_256x128``    GHASH key H of generation 1
``u_ivseq``         ``fakeram7_256x256``   {seq[63:0], iv1[95:0], iv0[95:0]}
``u_secret``        ``fakeram7_256x256``   newest traffic secret
==================  =====================  ==========================================

The macros sit inside ``u_context``. A core reset clears the flags but
not the macros, and a flow's rows are written before it becomes valid.

Errors and completion events
----------------------------

Each finished derivation and install sets a completion bit of its flow
and kind in the core. A completion that comes in the cycle its bit is
cleared by a delivery leaves the bit set. A scanner sends set bits one at a time across the
event crossing into an 8-entry queue on the APB side, and clears a bit
only when its transfer completes. A scanner takes the lowest set bit and
holds it until its transfer completes, also while it waits for a credit,
so after a full queue drains that bit goes before lower flows that
completed meanwhile. Completions of one flow and kind that
meet before delivery merge into one event. A job never waits for an
event slot, so key updates do not depend on how fast software reads
events. The core sends an event only while the APB queue has room: it
holds 8 credits and gets one back for each EVENT read.

Errors are never events. Each kind (dropped record, malformed record)
has a sticky bit and a saturating 16-bit counter with
the flow of the last one counted, so a flood of bad records can neither
stall the key schedule nor lose a completion. A drop for length is
counted at the record's first beat and one for a flow that is not valid
at the record's start, so the two can be counted out of arrival order.
The error state is mirrored to
the APB side continuously.

Faults
~~~~~~

A fault known at the first beat (length 0 or over 16,384, or a flow that
is not valid) drops the whole record before any output. It takes no
sequence number and counts a drop error. A record dropped for its length
changes no flag, and its ``tuser[31]`` is no request. A fault found later keeps the
framing, because the header has already left:

* ``tlast`` before the declared length: the beat with the early
  ``tlast`` is used as sent, whatever its ``tkeep``, and the record is
  completed with zero bytes after it up to the declared length;
* no ``tlast`` on the beat that holds the declared last byte: later
  beats up to the one with ``tlast`` are dropped;
* ``tkeep`` not all ones on a beat before the last, or on the last beat
  not the contiguous mask of the declared length: the data bytes are
  used as they are.

The tag is valid, ``m_axis_tuser[9]`` is set on the last beat, a
malformed error is counted and the flow is retired, because its peer
will see a gap in the sequence or data it cannot use. The flow is
retired after the record's last block is encrypted, and a record of the
flow that starts before then is sent on its keys. The retire belongs to
the record's connection: if an INSTALL or RETIRE of the flow has acted
since its first beat was taken, the framer has marked it (section Record
path), and its malformed report retires nothing.

Clocks and resets
-----------------

``clk`` (914.285 ps, or 800 ps in the speed grade) and ``pclk`` (10 ns)
are unrelated. Commands cross
from ``pclk`` to ``clk`` and completion events, credits and the error
mirror cross the other way, each by a four-phase request and acknowledge
through two-stage synchronizers, one transfer at a time, with the data
held in a register that is not reset and stays stable while the request
is up.

Each reset asserts asynchronously and is released through
``ktx_reset_sync`` (two stages) in its own domain. Each is also carried
into the other domain by two flip-flops of that domain
(``ktx_reset_sync`` with ``ASYNC_ASSERT`` = 0), which assert and release
it at that domain's edges, so no register there that it does not reset
sees it change between edges. Every crossing is reset on both sides
while either domain is in reset, so a crossing is cleared on both sides
together. The outputs of a handshake come from its registers alone,
which each side's reset clears at its edges, and the count of events
held in the APB queue, which sets ``event_lost`` at an APB reset, counts
a transfer completing in that cycle as delivered. The other logic uses synchronous reset, so every flop
can be a scan flop. The synchronized reset is ORed into every clock gate
enable, so a gated bank also sees the reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must reach both domains and clock every gated bank once:

============================================================  ==============
step                                                          cycles
============================================================  ==============
synchronizer into the other domain                            2
clock gate latch opens, first gated edge with reset applied   1
margin for the asynchronous assertion edge                    1
============================================================  ==============

Each of ``rst_n`` and ``presetn`` must therefore be held low for at
least 4 cycles of ``clk`` and 4 cycles of ``pclk``, whichever is longer:
40 ns at the nominal clocks.

Reset behaviour
~~~~~~~~~~~~~~~

=====================  ===========================================================
reset                  effect
=====================  ===========================================================
``rst_n`` alone        all flow state is cleared (no flow is valid), the limit is
                       0, errors and completion bits are cleared, the APB event
                       queue is emptied (``event_lost`` set if it held events);
                       staging registers and ``IRQ_ENABLE`` keep their values.
                       ``s_axis_tready`` and ``m_axis_tvalid`` are low and a CMD
                       write completes with ``apb_pslverr`` and is not executed
                       until the release has crossed into ``pclk``
``presetn`` alone      the APB side is cleared, the core continues with traffic,
                       a command in flight executes at most once, the APB event
                       queue is emptied, and no event is delivered twice or from
                       before the reset. An event lost to the reset sets
                       ``event_lost``. ``apb_pready`` is low while ``presetn`` is
                       low
both                   both of the above; after release the block is idle with no
                       valid flow
=====================  ===========================================================

An event whose transfer is cut by a reset is sent again after it,
because the core clears its completion bit only when the transfer
completes. Events already in the APB queue are lost and flagged.

Test and clock gating
---------------------

Full scan uses mux-D scan flops in 16 chains: 15 on ``clk`` and one on
``pclk``, so no chain crosses clocks, and no chain ends on a
synchronizer's first stage. ``test_mode`` is 1 in the ``shift`` and
``capture`` modes and 0 in ``func``. ``scan_en`` is 1 in ``shift``
alone. In test mode each reset synchronizer is bypassed by its port,
every clock gate is enabled through its test pin, and each macro is
disabled while its wrapper's output register loads the write data, so
no unknown value reaches a scan flop. The scan ports stand in the RTL
with ``scan_out`` tied low until the chains are stitched in the layout.

Clock gates (``ktx_clock_gate``, the ICG cell) cut the clocks of idle
lanes, of GHASH, of the key schedule, which is idle almost always, and
of the 8 flag banks of 32 flows.

Floorplan
---------

The outline is four times as long as it is tall, and its area is the
macro and cell area over 0.53:

    W x H = (11,204 um2 + cell area) / 0.53, W = 4H.

The macros take 11,204 um2 (four 16.72 x 84 um and two 33.25 x 84 um).
With the plan's first estimate of 8,300 um2 of cells this is about 384
by 96 um. The die is fixed at RTL freeze from the synthesized cell area
(``doc/integration.rst``).

The macros stand unturned in three pairs across the strip, each pair back
to back with its pins facing the core on both sides. A fakeram pin is an
M4 square on the macro's west edge in the kit's orientation (R0), and the
router can reach it only along M4 from that side, so no macro is turned
by 90 degrees. Each macro is 84 um tall in the middle of the 103.68 um
core, with about 10 um of core above and below it, and its pins lie on
M4 tracks. West to east:

==========  ===========  ===========  ====================================
macro       x (um)       orientation  core in front of the pins
==========  ===========  ===========  ====================================
u_secret    46 to 79     R0 (west)    register block and key schedule
u_ivseq     80 to 114    MY (east)    context manager
u_key0      188 to 204   R0 (west)    context manager
u_key1      205 to 222   MY (east)    framer
u_hkey0     288 to 305   R0 (west)    framer
u_hkey1     306 to 323   MY (east)    lanes and GHASH
==========  ===========  ===========  ====================================

The streams' pins are on the north (plaintext) and south (records) edges,
over the core between ``u_key1`` and ``u_hkey0`` and east of ``u_hkey1``.
No stream pin stands in front of a macro column, since such a pin reaches
the logic only through the 9.84 um channel at the macros' ends. The
handshakes take the west end of each edge, nearest the reset pin that
gates ``s_axis_tready`` and ``m_axis_tvalid``. APB, interrupt, clocks,
resets and scan are on the west edge. Each macro's read data is
registered in its wrapper beside its pins, so a key or H read crosses the
strip to the context manager's output register in the next cycle.

A wire that crosses a macro column east to west runs on M6 over the
macros, because M5 and M7 run north to south, or through the channels
at the macros' ends. Over one 84 um column M6 has 1,312 tracks, of which
the macro grid's 16 strap pairs take about 212. Each channel adds about
205 M4 and 127 M6 tracks, so one column cut offers about 1,760 east-west
tracks. About 1,330 signals cross the key pair (key and H reads and
writes, the context output to the framer and lanes, the borrowed lane and
control) and about 1,360 cross the H key pair, so each cut is about 75%
used. Every H read crosses both columns twice, from ``u_hkey0`` or
``u_hkey1`` to the context manager's output register and back to GHASH.

Signals use M1 to M7 and the macros block M1 to M4. The supplies run as
rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 fed from
bump points at a 50 um pitch. The macros' M4 supply stripes run east to
west, so each macro gets a grid of M5 straps across them, joined to the
M6 and M7 straps above. The static IR drop must stay within 3% per rail
with 2.5 mW in each 256x128 macro and 4 mW in each 256x256 macro.

Spare cells
-----------

Both grades carry spare groups in their base layers, so that a change
after tape-out can be made in metal alone. A group holds the cells below,
all RVT, in two rows of about 3.6 um:

==================  ===============  =====  ==========================================
cell                master           count  use
==================  ===============  =====  ==========================================
inverter            ``INVx2``        2      logic, polarity
buffer              ``BUFx2``        2      logic, hold repair
two-input NAND      ``NAND2x1``      2      logic
two-input NOR       ``NOR2x1``       2      logic
AND-OR              ``AO21x1``       1      logic, a set term
OR-AND              ``OA21x2``       1      logic, a clear term
XOR                 ``XOR2x2``       1      logic, parity
tie-high            ``TIEHIx1``      1      a constant 1
tie-low             ``TIELOx1``      1      ties every input of the group
scan flop           ``SDFHx1``       2      a register, the design's own flop
==================  ===============  =====  ==========================================

A group takes 1.78 um2. The size follows the expected change: a fix in one
unit of about ten gates and one register, such as revision 2 below, draws
on the groups within 20 to 40 um of its cells.

The groups stand on a grid of 21 columns and 5 rows over the core, with
points 19.75 um apart across it and 20.74 um up it. A point inside a
macro column is replaced by one group in each channel above and below
the column, and a group that would touch a macro's halo or a tap is moved
along its row until it is clear. This gives 84 groups, 1,260 cells and
149.4 um2, 1.1% of the cell area and 0.47 points of the core's free
area. A register between four points is 14.3 um from one, and a register
beside a macro column up to about 21 um.

The groups are created in the layout after the first global placement,
before the chains are stitched, and stay where they are put. Their gates'
inputs are tied to the group's tie-low cell, their outputs are free, and
the gates and the tie net are set dont_touch. A group's flops take the
clock of the registers within one grid pitch of its point: both flops on
that clock, or one on ``clk`` and one on ``pclk`` where registers of both
clocks meet (19 groups of the product grade and 16 of the speed grade,
in and around the register block). Each spare flop has its data input
tied low, is a sink of its clock's tree and a link of its clock's scan
chain, so a flop that a change uses is clocked, balanced and scanned like
the others. The flops are set dont_touch once the tree is built, and the
leakage recovery ECO swaps no spare.

``make check-spares`` lists the groups and measures, on a placed or
routed layout, the distance from every register to the nearest free
spare of each kind, and from every scan register to the nearest free
spare flop of its clock. Every register must be within 22 um of each
kind.

Revision 2
----------

Revision 2 is a metal-only change on each grade's delivered layout of
revision 1. Its function differs in the register block alone
(``doc/interface.rst``, Revisions): ``STATUS[3]`` ``access_error`` and an
``ID`` of ``0x4B545802``. The RTL change is ``eco/rtl.patch``, which make
applies to a copy of ``rtl/`` in the build folder, with the bench change
``eco/tb.patch`` on a copy of ``tb/``.

The change is made on the layout as a gate-level edit at named nets of
the delivered netlist, since a new synthesis of the register block would
differ from the layout's resized and swapped cells everywhere. Each grade
has its own edit (``eco/rev2_netlist.txt``, ``eco/rev2_netlist_1250.txt``),
because each grade's netlist numbers its nets in its own way. A changed
net is routed anew, so the edit joins no net that is wired above M4: it
takes a term one gate ahead of the flop where the flop's data input runs
on M5, and a signal from a nearby net of the same function where the
first choice runs on M5.

===============================  ===========================  ===========================
part                             product grade                speed grade
===============================  ===========================  ===========================
``access_error``                 a ``pclk`` flop; AND-OR,     a ``pclk`` flop; AND-OR,
                                 two NORs, a NAND and two     three NORs, two NANDs, a
                                 inverters                    buffer and two inverters
``STATUS[3]``                    a NOR and an AND-OR          a NOR and an AND-OR
``ID[1]``                        a NAND ahead of the last     an OR-AND ahead of the last
                                 gate                         gate
``ID[0]``                        an OR-AND                    an OR-AND
spares, changed nets             11, 27                       14, 30
===============================  ===========================  ===========================

The stage picks the nearest free spare of each kind to the cells that it
joins. The equivalence checker then proves the edited netlist equal to
the patched RTL, with the spare flop named as the synthesized register
in its copy of the netlist.

The stages, in ``flow/rev2.mk``:

1. The rebuilt revision 1 is compared with its committed fingerprint
   (``tests/cases/rev1_fingerprint.txt``, ``rev1_1250_fingerprint.txt``):
   every instance with its master, place and orientation, and a hash of
   every layer. Any difference stops the change, since the frozen check
   of sign-off compares revision 2 only with the rebuild.
2. The edit disconnects each used spare's inputs from its tie and
   connects the patch.
3. The changed nets are routed in a session of their own, read from the
   edited DEF, in which every other net is made a special net with its
   shapes as fixed wires, because the router otherwise moves neighbouring
   wires and clock trunks. They route on M2 to M4 at twice the minimum
   spacing, and the tracks beside every ``clk`` net on a path with under
   15 ps of setup at SS in revision 1 are blocked. Their wires are then
   put into the edited DEF, so that no other wire changes.
4. The spliced layout is checked for placement, opens and rule
   violations, and merged to GDS.

A change in metal below M5 needs new masks for M1 to M4 and the cuts V1
to V3. Cells, places, fill, pins, the outline and the layers from M5 up
stay those of revision 1, which the sign-off configurations
``signoff/ktx_rev2.toml`` and ``signoff/ktx_1250_rev2.toml`` hold by
their frozen tables.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a register-to-register path has:

=======================================  =======
item                                     ps
=======================================  =======
period                                   914
uncertainty                              -27
scan flop clock to output and setup      -90
clock and data derates (5%)              -52
logic and wire                           745
=======================================  =======

The scan flop takes about 125 ps in RVT. The stream ports have 366 ps
outside the block, which leaves about 480 ps from a port to the first
flop and from the last flop to a port, so the stream ports are
registered. At 800 ps the speed grade leaves 407 ps before the derate
on each side. Its record stream outputs then come from the output
stage's two entries through one 2:1 multiplexer, whose select is one of
ten read pointer copies with 16 loads each, so an output path is a
clock to output, one select net, the multiplexer and the wire to the
south edge. The macro read (218 ps, derated by 10% for its typical-only
view) goes straight to a register. Hold is met at the fast corner with 8
ps of uncertainty and the macros' 50 ps hold requirement on their inputs.

The SLVT share is at most 28% of cells in every release. The leakage
recovery ECO then brings the RVT share to at least 30%. It runs on the
closed layout and swaps cells outside the clock tree to the RVT twin of
the same footprint, or from SLVT to LVT, most setup slack first, on the
parasitics that sign-off extracted from that layout. A swap stands while
setup at SS and hold at FF keep 5 ps in every mode, and slew and load
keep 10% of their limits. On the closed layout the layout tool read
setup 3.5 ps below sign-off and hold 0.3 ps above it, and the margin
covers that difference with room for it to move.

Verification
------------

The reference model (``model/ktx_model.py``) computes records bit for
bit from plaintext, flow state and commands. It is checked against the
test cases of "The Galois/Counter Mode of Operation (GCM)", Appendix B,
and against the traffic secret, key and IV of "Example Handshake Traces
for TLS 1.3" (RFC 8448), section 3. The protocol models of the key
update are described in ``model/murphi/README.rst``. The top-level
testbench and its runs are listed in ``tb/README.rst``.
