KTX interface
=============

KTX has two AXI4-Stream ports on the core clock ``clk``, an APB3 slave
and an interrupt on ``pclk``, and the scan ports. This page gives what
is seen at the ports and registers, in enough detail to verify the block
from. The behaviour behind it is in ``doc/specification.rst``.

Ports
-----

===================  ===  =====  =======  ===================================================
port                 dir  width  clock    description
===================  ===  =====  =======  ===================================================
``clk``              in   1               core clock, 1.09375 GHz (914.285 ps) in the product grade and
                                          1.25 GHz (800 ps) in the speed grade
``rst_n``            in   1               core reset, active low, asserted asynchronously
``pclk``             in   1               APB clock, 100 MHz, asynchronous to ``clk``
``presetn``          in   1               APB reset, active low, asserted asynchronously
``s_axis_tdata``     in   128    clk      plaintext, byte 0 in [7:0], first on the wire
``s_axis_tkeep``     in   16     clk      byte enables, all ones except on the last beat
``s_axis_tuser``     in   32     clk      record descriptor, read on the first beat
``s_axis_tlast``     in   1      clk      last beat of a record
``s_axis_tvalid``    in   1      clk
``s_axis_tready``    out  1      clk      low while the core is in reset
``m_axis_tdata``     out  128    clk      record bytes, byte 0 in [7:0]
``m_axis_tkeep``     out  16     clk      contiguous from byte 0 on the last beat
``m_axis_tuser``     out  10     clk      flow, generation, malformed
``m_axis_tlast``     out  1      clk
``m_axis_tvalid``    out  1      clk      low while the core is in reset
``m_axis_tready``    in   1      clk
``apb_paddr``        in   12     pclk     byte address of a word
``apb_psel``         in   1      pclk
``apb_penable``      in   1      pclk
``apb_pwrite``       in   1      pclk
``apb_pwdata``       in   32     pclk
``apb_prdata``       out  32     pclk
``apb_pready``       out  1      pclk     one wait state per transfer; low while ``presetn`` is low
``apb_pslverr``      out  1      pclk     see the register map
``irq``              out  1      pclk     level, active high
``test_mode``        in   1               0 in function, 1 in scan shift and capture
``scan_en``          in   1               1 in scan shift
``scan_in``          in   16              one input per chain
``scan_out``         out  16              one output per chain, valid only while shifting
===================  ===  =====  =======  ===================================================

Plaintext stream
----------------

One packet is one record. Beats are packed: ``s_axis_tkeep`` is all ones
except on the last beat, where it is contiguous from byte 0.
``s_axis_tuser`` is read on the first beat of a record and ignored on the
others:

==========  =======================================================
bits        field
==========  =======================================================
[7:0]       flow, 0 to 255
[15:8]      inner content type, sent as the last byte of the inner
            plaintext
[30:16]     plaintext length *n* in bytes, 1 to 16,384
[31]        key update request
==========  =======================================================

A record of *n* bytes must have ceil(*n*/16) beats. A record with
*n* = 0, *n* over 16,384 or a flow that is not valid is dropped whole
(its beats are accepted and discarded) and counted in ``ERR_DROP``.
Other mismatches between the beats and *n* keep the record's framing, as
listed under Faults in the specification, and set ``m_axis_tuser[9]``.

Record stream
-------------

Each output packet is one TLS record: the 5-byte header, the ciphertext
of the *n* + 1 byte inner plaintext and the 16-byte tag, *n* + 22 bytes
in ceil((*n* + 22)/16) beats. Records leave in the order their first
beats arrived, without the dropped ones.

==========  =======================================================
bits        field of ``m_axis_tuser``
==========  =======================================================
[7:0]       flow, constant over the record
[8]         key generation used, constant over the record
[9]         malformed: valid on the last beat, 0 on the others
==========  =======================================================

Register map
------------

Every transfer has one wait state: ``apb_pready`` is low in the first
cycle of the access phase and high in the second, with ``apb_prdata`` and
``apb_pslverr`` from flops. Registers are 32 bits wide at word addresses. An access to an unmapped
address reads 0 and completes with ``apb_pslverr``. The whole 12-bit address is decoded, so an address
with bit 0 or bit 1 set is unmapped. A write to a
read-only register completes with ``apb_pslverr`` and changes nothing.
A read of a write-only register returns 0 without ``apb_pslverr``.
Bits that the table does not list read 0. The staging registers
(SECRET0 to 7, LIMIT_LO and LIMIT_HI) are not reset, and a write to one
of them that ``presetn`` cuts leaves that word undefined.

======  ================  ======  =================================================================
offset  name              access  fields
======  ================  ======  =================================================================
0x000   ID                RO      [7:0] revision, [31:8] 0x4B5458 (see Revisions)
0x004   CONFIG            RO      [3:0] number of AES lanes
0x010   CMD               WO      [2:0] op (1 INSTALL, 2 RETIRE, 3 SET_LIMIT, 4 CLEAR_ERRORS),
                                  [15:8] flow
0x014   STATUS            RO      [0] cmd_busy, [1] core_reset, [2] event_lost,
                                  [3] access_error (revision 2), [11:8] event queue
                                  level (0 to 8)
0x018   STATUS_CLEAR      WO      [2] write 1 to clear event_lost, [3] write 1 to clear
                                  access_error (revision 2)
0x020   SECRET0 .. 7      RW      secret bytes 4i to 4i+3, byte 4i in [7:0] (0x020 to 0x03C)
0x040   LIMIT_LO          RW      sequence limit [31:0]
0x044   LIMIT_HI          RW      sequence limit [63:32]
0x050   EVENT             RO      [31] valid, [8] kind (0 next generation derived, 1 install
                                  done), [7:0] flow. A read pops the entry. An empty queue
                                  reads 0
0x060   ERR_STATUS        RO      [0] drop, [1] malformed (sticky). [2] reads 0, since a record
                                  never finds more than one request pending
0x064   ERR_DROP          RO      [15:0] count (saturating), [23:16] flow of the last one counted
0x068   ERR_MALFORMED     RO      as ERR_DROP
0x06C   ERR_OVERFLOW      RO      reads 0, since a record never finds more than one request pending
0x070   IRQ_ENABLE        RW      [0] event queue not empty, [1] any ERR_STATUS bit,
                                  [2] event_lost
0x074   IRQ_STATUS        RO      [2:0] the raw sources, in the order of IRQ_ENABLE
======  ================  ======  =================================================================

``irq`` is high while any enabled source of IRQ_STATUS is high. The
ERR registers mirror the core's error state and can be a few ``pclk``
cycles old.

Revisions
~~~~~~~~~

Revision 2 is a metal-only change of revision 1. It differs only in
these register fields:

=================  ==========================  ==========================================
field              revision 1                  revision 2
=================  ==========================  ==========================================
ID                 0x4B545801                  0x4B545802
STATUS[3]          reads 0                     ``access_error``
STATUS_CLEAR[3]    no effect                   write 1 to clear ``access_error``
=================  ==========================  ==========================================

``access_error`` is set by every transfer that completes with
``apb_pslverr``. These are a refused CMD write, a write to a read-only
register and a read or write of an unmapped address. It stays set until
a write to STATUS_CLEAR with [3] set, or until ``presetn``. A write with
[3] clear leaves it set, whatever the other bits, and so do ``rst_n``
and every transfer that completes without ``apb_pslverr``. It is not a
source of IRQ_STATUS or ``irq``.

The bit changes at the end of the transfer that sets or clears it, so
the next transfer already sees the new value, even when its setup phase
follows the last cycle of that transfer directly:

===========================================  ==============
transfer                                     STATUS[3] read
===========================================  ==============
first access after ``presetn``               0
transfer right after an erroring transfer    1
transfer right after a write of 1 to         0
STATUS_CLEAR[3]
===========================================  ==============

An erroring transfer and a clear never complete in the same cycle,
because each transfer has its own setup phase, so they act in the order
of the bus.

Commands
--------

A write to CMD starts a command with the flow in [15:8] and the staged
SECRET and LIMIT values. ``cmd_busy`` is set until the core has taken
the command. An INSTALL or RETIRE that waits for its flow's job keeps
``cmd_busy`` set until it acts. A CMD write completes with ``apb_pslverr`` and is not
executed when ``cmd_busy`` is set, when the core is in reset, or when
the op is not 1 to 4. The CMD write copies the staged SECRET and LIMIT
values into the command crossing, and the command uses that copy. A
staging register can therefore be written while ``cmd_busy`` is set. The
write completes without ``apb_pslverr`` and the register reads back the
new value, but the command in flight still uses the values that were
staged at its CMD write. The next CMD write takes the new values.

The crossing's request rises at the ``pclk`` edge that ends the CMD
write's first access cycle, so the core can take the command before the
transfer completes. At 914.285 ps it acts on it about ten ``clk`` cycles
ahead of the edge at which ``apb_pready`` is sampled high.

===============  ==================================================================
op               effect
===============  ==================================================================
INSTALL          waits for an active key schedule job of the flow to end, then
                 makes the flow not valid, clears its ``pending`` and
                 ``next_ready``, stores the secret and queues an install job.
                 Records of the flow are dropped until the job is done. Then
                 the flow is valid, and its next record switches to the
                 installed keys with sequence 0. An install event (kind 1)
                 follows, and the first record should be sent after it
RETIRE           waits for an active job of the flow to end, then makes the flow
                 not valid and clears its flags. Its records are dropped from
                 then on
SET_LIMIT        sets the sequence limit of every flow (0 disables it) for records
                 accepted after the command. Each record takes the limit in force
                 when its first beat is taken and keeps it however long it waits,
                 and the new limit applies to every record whose first beat is
                 taken after ``cmd_busy`` falls
CLEAR_ERRORS     clears ERR_STATUS, ERR_DROP and ERR_MALFORMED, flow fields included
===============  ==================================================================

A record that carries ``tuser[31]``, or whose sequence is at least
``limit - 1``, is sent on the old keys and requests an update. The next
record of the flow always switches to the next generation with sequence
0. If that generation is not yet derived, the record waits for it (about
700 cycles without contention), and the records behind it, of every
flow, wait too, since records leave in order. The derivation of the
generation after starts at the switch and ends with a derive event
(kind 0). A request is therefore never pending at more than one record
start, and one crossing of the limit advances one generation.

A record taken before an INSTALL or RETIRE of its flow that starts after
the command acts is dropped, so software writes INSTALL or RETIRE after
the flow's last record has left.

Where requests meet
-------------------

=========================================  ==========================================================
meeting                                    outcome
=========================================  ==========================================================
two records of one flow, back to back      the second sees the first's request and sequence; order
                                           of arrival decides
record start and a command on one flow     the record start goes first; the command acts after it
record start and key schedule completion   the record start goes first; the completion's flags follow
                                           within 4 cycles. A record that needs the next
                                           generation before ``next_ready`` is set waits and
                                           starts after the completion
a waiting record and other operations      commands, completions, job starts and retires go ahead of
                                           it, as of any record start, and it starts again after the
                                           next flag write of its flow; records of other flows
                                           wait behind it
a malformed record and a later INSTALL     an INSTALL or RETIRE of the flow that acts after the
                                           malformed record's first beat was taken is kept: the
                                           malformed error is counted and the retire does nothing
INSTALL and a running derivation           the install waits for the derivation to end, then
                                           discards its result by clearing ``next_ready``. The
                                           derivation's derive event (kind 0) is still posted,
                                           ahead of the install event
INSTALL and a queued derivation            the install replaces it
INSTALL and a record during the install    the record is dropped and counted in ERR_DROP;
                                           the install then sets ``pending`` to 1 and the
                                           flow switches once
INSTALL and a record taken before it       the record is dropped and counted in ERR_DROP if it
                                           has not started when the INSTALL or RETIRE acts,
                                           also when it starts after the install has ended; the
                                           installed connection's first record then has sequence 0
RETIRE and a running job                   the retire waits for the job to end
staging write while ``cmd_busy`` is set    the register takes the new value. The command in flight
                                           keeps the values of its CMD write
two completions of one flow and kind       merged into one event if the first is not yet delivered
EVENT read and an event arriving           the read returns the oldest entry; order of arrival is
                                           kept
CMD write and ``rst_n``                    a command not yet taken by the core when ``rst_n`` falls
                                           is lost, even if its CMD write completed without
                                           ``apb_pslverr``, and a command taken before is lost with
                                           the flow state; a CMD write from the third ``pclk``
                                           edge after ``rst_n`` falls until the release gets
                                           ``apb_pslverr``
``presetn`` during a command transfer      the command executes once or not at all; ``cmd_busy``
                                           reads 0 after the reset
``presetn`` with events in the queue       the events are lost and ``event_lost`` is set within
                                           16 cycles of ``pclk`` after ``presetn`` rises, once
                                           the core has reported the missing credits
=========================================  ==========================================================

Resets
------

``rst_n`` and ``presetn`` must each be held low for at least 4 cycles of
``clk`` and 4 cycles of ``pclk``, whichever is longer (40 ns at the
nominal clocks). While the core is in reset, ``s_axis_tready`` and
``m_axis_tvalid`` are low. Each reset reaches the other clock domain
through two flip-flops of that domain, so it takes effect there 2 to 3
cycles of that clock after it falls: STATUS.core_reset reads 1 from the
third ``pclk`` edge after ``rst_n`` falls until the release has crossed. While
``presetn`` is low, ``apb_pready``, ``apb_prdata`` and ``irq`` are low.
In test mode the reset synchronizers pass the reset ports straight
through.
