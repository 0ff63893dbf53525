xhci_sched interface
====================

The scheduler has four link-header inputs on ``link_clk``, three valid/ready
streams and a register port on ``core_clk``, two asynchronous resets and the
scan ports. This document gives every port, word layout and register, and the
outcome wherever two requests meet on one address or resource. Times are in
core cycles unless a link cycle is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - core clock, 7.8 ns (7.5 ns after the timing ECO)
   * - ``link_clk``
     - in
     - link clock, 8.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - core reset, active low, may change at any time
   * - ``link_rst_n``
     - in
     - link reset, active low, may change at any time

Both resets are sampled by two-flop synchronizers in the core domain and
``link_rst_n`` also by a three-flop synchronizer in the link domain. A reset
therefore takes effect in a domain at a clock edge of that domain, two edges
after the pin falls in the core domain (three in the link domain), and is
released the same way. Both clocks must run while a reset is asserted, and a
reset must stay low for at least four cycles of the slower clock so that both
domains see it. With
``test_mode`` = 1 the pins drive the internal resets directly.

In this document "in core reset" means from the core-domain assertion of
``core_rst_n`` until the end of the initialization sweep that follows its
release, and "in link reset" means from the first assertion of ``link_rst_n``
in either domain until it has been released in both.

Link headers (west edge, ``link_clk``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``hdr<p>_valid``, p = 0..3
     - in
     - one header in this link cycle
   * - ``hdr<p>_data[39:0]``
     - in
     - the header, valid with ``hdr<p>_valid``
   * - ``hdr<p>_credit``
     - out
     - one credit returned in this link cycle

Each port is credit based. The link layer holds a credit count that starts at
zero when ``link_rst_n`` is asserted, adds one for every link cycle in which
``hdr<p>_credit`` is high and spends one for every header sent. It never sends
without a credit. After a link reset the block returns exactly ``FIFO_DEPTH``
credits on each port, one per link cycle, starting once both halves of the
intake FIFOs have been released. From then on one credit is returned for each
header that the core side removes from the FIFO, at most one per link cycle.
Credits that appear between the fall of ``link_rst_n`` and its link-domain
assertion must be ignored by the link layer, whose own reset is the same pin.

A header sent without a credit is undefined. The FIFO never overflows when the
rule above is kept.

Header layout:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [1:0]
     - ``type``
     - 0 ACK, 1 NRDY, 2 ERDY, 3 reserved
   * - [7:2]
     - ``slot``
     - device slot, 0 to 63
   * - [12:8]
     - ``dci``
     - device context index, 1 to 31 (0 is invalid)
   * - [17:13]
     - ``seq``
     - sequence number of the next packet the device expects
   * - [22:18]
     - ``nump``
     - number of packets the device can accept now
   * - [38:23]
     - ``stream``
     - stream ID
   * - [39]
     - reserved
     - ignored

The block does nothing with a header's ``stream``, because a stream change comes
with a doorbell. The port on which a header arrives is not compared with the
context's ``port`` field. A header of type 3, or with ``dci`` = 0, is dropped and counted in
``DROPPED``.

Burst commands (east edge, ``core_clk``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``burst_valid``
     - out
     - a command is offered
   * - ``burst_data[63:0]``
     - out
     - the command
   * - ``burst_ready``
     - in
     - the transfer engine takes the command in this cycle

The usual valid/ready rules hold: a command is transferred in a cycle with
both high, and once ``burst_valid`` is high it and ``burst_data`` stay stable
until the transfer. ``burst_ready`` may depend on nothing and may be low for
any number of cycles. ``burst_valid`` is low while in core reset.

Burst command layout:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [5:0]
     - ``tag``
     - tracker tag, unique among the port's bursts in flight
   * - [7:6]
     - ``port``
     - root port, 0 to 3
   * - [13:8]
     - ``slot``
     - device slot
   * - [18:14]
     - ``dci``
     - device context index
   * - [19]
     - ``class``
     - 0 bulk, 1 control
   * - [24:20]
     - ``length``
     - packets in the burst, 1 to 16
   * - [29:25]
     - ``seq``
     - sequence number of the burst's first packet
   * - [45:30]
     - ``stream``
     - stream ID from the context
   * - [63:46]
     - reserved
     - zero

The burst's ``length`` is the smallest of the context's device credits, its
maximum burst (``max_burst`` + 1) and the port's host-buffer credits. The
grant subtracts ``length`` from the context's credits and the port's host
credits, and adds it to the context's ``seq`` modulo 32.

Completions and host-credit returns (east edge, ``core_clk``)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``cpl_valid``
     - in
     - a completion word is offered
   * - ``cpl_data[31:0]``
     - in
     - the word
   * - ``cpl_ready``
     - out
     - the block takes the word in this cycle

Completion word layout:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - ``kind``
     - 0 burst completion, 1 host-credit return
   * - [2:1]
     - ``port``
     - root port
   * - [8:3]
     - ``tag``
     - tag of the completed burst (burst completion only)
   * - [10:9]
     - ``status``
     - 0 done, 1 ring empty, 2 and 3 taken as done (burst completion only)
   * - [15:11]
     - ``credits``
     - host-buffer credits returned, 0 to 31 (host-credit return only)
   * - [31:16]
     - reserved
     - ignored

A burst completion frees its tag. With status ring empty it also clears the
context's ``work``, unless a doorbell was accepted after the burst was granted
(see Collisions). A completion whose tag is free is dropped and counted in
``STALE_CPL`` and changes nothing else. A host-credit return adds ``credits``
to the port's host-buffer credit count, which saturates at 255. Host credits
are zero after a core reset, so no burst is granted on a port until its first
host-credit return.

A word taken in cycle c acts in cycle c + 1, and a ring-empty completion acts
in the first cycle from c + 1 in which its port's tracker stores no command.
Call that cycle f. The host-credit count, ``HOST_CREDITS`` and ``IN_FLIGHT``
change at the end of f. Returned credits already count toward the length of a
command granted in f, but a port that had no host credit can be granted only
from f + 1. A freed tag can be allocated from f + 1 (in S2, the cycle after the
grant), so a command that carries it is offered on ``burst_valid`` from f + 2.
A port that had no free tag can be granted again from f + 1, and that command
is offered from f + 3.

``cpl_ready`` is low while in core reset. It is also low while a ring-empty
completion waits for its port's tracker, and while the queue of context
updates from completions is full. A tracker stores each command in the cycle
after S2 allocates its tag, so the wait lasts while that port is granted in
consecutive cycles, at most 64 cycles because no tag is freed meanwhile. The
transfer engine holds the word until it is taken.

Doorbells (east edge, ``core_clk``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``db_valid``
     - in
     - a doorbell is offered
   * - ``db_data[31:0]``
     - in
     - the doorbell word
   * - ``db_ready``
     - out
     - the block takes the doorbell in this cycle

Doorbell layout, as in an xHCI doorbell register:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [7:0]
     - ``target``
     - device context index, 1 to 31
   * - [15:8]
     - ``slot``
     - device slot, 0 to 63
   * - [31:16]
     - ``stream``
     - stream ID

A doorbell sets the context's ``work`` and copies ``stream`` into it. A doorbell
with ``target`` of 0 or above 31, or ``slot`` above 63, is dropped and counted
in ``DROPPED``. ``db_ready`` is low while in core reset, when the doorbell
queue is full, and in the cycle in which a ring-empty completion's update takes
effect (longer if the pipeline holds that update), so that no doorbell can be
accepted in that cycle.

Register port (north edge, ``core_clk``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``reg_req``
     - in
     - an access is requested
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr[11:0]``
     - in
     - byte address; bits [1:0] are ignored
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_ack``
     - out
     - high for one cycle when the access is done
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid in the cycle of ``reg_ack``, zero otherwise

The requester raises ``reg_req`` with the address, direction and data, holds
all of them until ``reg_ack`` is high, and drops ``reg_req`` in the cycle after
the acknowledge or starts its next access then. Every request is acknowledged
exactly once, after at least one cycle. No access is acknowledged while in core
reset: a request that is pending when the core reset ends is served then.

A read of an undefined address returns zero, and a write there is ignored.
Both are acknowledged. Writes to read-only registers are ignored, a write-only
register reads as zero, and bits that a register does not define read as zero.
Every register is zero after a core reset, ``STATUS`` aside.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``STATUS``
     - RO
     - [0] sweep done, [12:8] ``FIFO_DEPTH``
   * - 0x004
     - ``CTX_INDEX``
     - RW
     - [10:0] context index ``{slot, dci}``
   * - 0x008
     - ``CTX_DATA_LO``
     - RW
     - bits [31:0] of the context staging word
   * - 0x00C
     - ``CTX_DATA_HI``
     - RW
     - bits [47:32] of the context staging word in [15:0]
   * - 0x010
     - ``CTX_CMD``
     - WO
     - a written value of 1 reads the context into the staging word, 2
       writes the staging word to the context, and any other value does
       nothing. Acknowledged once the operation has taken effect.
   * - 0x020 + 4p
     - ``PARKED<p>``
     - RO
     - [11:0] number of contexts of port p in state parked
   * - 0x030 + 4p
     - ``ACTIVE<p>``
     - RO
     - [11:0] number of contexts of port p in state ready
   * - 0x040 + 4p
     - ``HOST_CREDITS<p>``
     - RO
     - [7:0] host-buffer credits of port p
   * - 0x050 + 4p
     - ``IN_FLIGHT<p>``
     - RO
     - [6:0] bursts in flight on port p
   * - 0x060
     - ``DROPPED``
     - RW
     - [15:0] dropped headers and doorbells, saturating; a write clears it
   * - 0x064
     - ``STALE_CPL``
     - RW
     - [15:0] completions for a free tag, saturating; a write clears it
   * - 0x068
     - ``PORT_PAUSE``
     - RW
     - [3:0] bit p pauses root port p (third revision only, see Port pause)

A context write through ``CTX_CMD`` replaces the word except ``listed``, which
the block always keeps, and ``next``, which it keeps while the context is
listed. Like any other change, a write that leaves a context ready with work and
credits appends it if it is not listed. Writing state disabled to a listed
context leaves it listed until the scheduler drops it from its chain. A listed
context stays on the list it is on until it leaves its chain, whatever
``port`` and ``class`` a write gives it, and until then its commands carry the
port of that list and the class of the new word. To change ``port`` or
``class``, software therefore first writes the context disabled and reads it
until ``listed`` is 0.

Port pause (third revision)
---------------------------

The third revision (the port-pause revision, at 7.5 ns) adds ``PORT_PAUSE``.
In the first two revisions 0x068 is an undefined address: it reads zero and a
write there is ignored.

In this section cycle a is the cycle of the ``reg_ack`` that acknowledges a
write to ``PORT_PAUSE``. A head is granted or dropped when the scheduler's S1
stage takes the action into S2 (the plan, Ready lists and scheduler, The
scheduler steps), which happens in every cycle in which no slot-A update
holds the scheduler. Call t the first such cycle from a on, which is a itself
when nothing holds the scheduler in cycle a.

1. ``PORT_PAUSE`` at 0x068 is RW. Bit p, for root port p in [3:0], pauses
   port p. Bits [31:4] read zero and their write data is ignored. The register
   is zero after a core reset. A write takes effect in cycle a: a read
   acknowledged after a returns the written value.
2. The pause acts on the scheduler's S0 step, so S1 sees it one step later.
   After a write that sets bit p, at most one head of port p is granted or
   dropped from cycle a on, and only in cycle t. After t, and for as long as
   the bit stays set, no head of port p is granted or dropped. A paused port
   takes no turn in the round-robin over ports, so the other ports keep one
   grant per cycle while they have work and the skid buffer has room, and
   the ERDY latency limit of 10 cycles (Endpoint context) holds on every port
   whose bit is clear: a paused port is not contention.
3. Everything else of a paused port goes on. Its headers are taken from its
   intake FIFO at the usual rate; events, doorbells, completions, host-credit
   returns and ``CTX_CMD`` writes update its contexts and its lists as usual
   (an ERDY still appends its context); completions and host-credit returns
   retire its bursts; ``PARKED``, ``ACTIVE``, ``HOST_CREDITS`` and
   ``IN_FLIGHT`` keep counting.
4. Commands of port p granted before the pause took hold are still offered
   and transferred under the valid/ready rules. At most **3** commands of
   port p are transferred in cycle a or later while bit p stays set, however
   long ``burst_ready`` stays low: up to two that are in S2 and the skid
   buffer in cycle a, and the one that cycle t can grant. Three are reached
   when, for example, S2 holds a grant of port p and the skid buffer one
   command of port p in cycle a, that command is transferred in cycle a, and
   port p has another eligible head. After them no command of port p is
   offered until the bit is cleared.
5. After a write that clears bit p, port p's heads can be granted again from
   the cycle after t on. A command granted in a cycle c is offered on
   ``burst_valid`` in cycle c + 2 at the earliest, so the first command of
   port p granted after the clear is offered in cycle **a + 3** or later. It
   is offered in cycle a + 3 when, from cycle a on, port p has an eligible
   head (ready, ``work``, device credits, a host credit and a free tag) and
   no head waiting to be dropped, no other port has a head to grant or drop,
   S2 and the skid buffer are empty, and no slot-A update holds the
   scheduler in cycles a to a + 2.
6. No listed endpoint of a paused port is lost, duplicated or reordered. The
   round-robin pointers do not move while a port takes no turn, so after the
   clear the port's heads are granted in the order in which they stood, and
   its turn among the ports comes where it stood. A head that was waiting to
   be dropped when the port was paused is dropped after the clear.
7. Writing bit p again while it is set, or clearing a bit that is clear,
   changes nothing. A core reset clears every bit, and a write to
   ``PORT_PAUSE`` requested in the first cycle after a core reset ends is
   served like any other access.

Endpoint context
----------------

A context index is ``{slot[5:0], dci[4:0]}``. The word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [1:0]
     - ``state``
     - 0 disabled, 1 idle, 2 ready, 3 parked
   * - [2]
     - ``listed``
     - on a ready list
   * - [4:3]
     - ``port``
     - root port
   * - [5]
     - ``class``
     - 0 bulk, 1 control
   * - [9:6]
     - ``max_burst``
     - maximum burst minus one
   * - [14:10]
     - ``credits``
     - device credits (packets)
   * - [30:15]
     - ``stream``
     - stream ID
   * - [41:31]
     - ``next``
     - ready-list link
   * - [42]
     - ``work``
     - the ring has work
   * - [47:43]
     - ``seq``
     - next sequence number

A context is scheduled when its state is ready, ``work`` is 1 and
``credits`` is above zero; its port must also have a host credit and a free
tag. Idle means configured but not scheduled; events update an idle context's
``credits`` and ``seq`` but not its state.

Events change a context as follows. Every field not named is kept.

.. list-table::
   :header-rows: 1

   * - event
     - disabled
     - idle
     - ready
     - parked
   * - ACK
     - dropped, counted
     - credits = nump, seq = seq
     - credits = nump, seq = seq
     - credits = nump, seq = seq
   * - NRDY
     - dropped, counted
     - credits = 0
     - state = parked, credits = 0
     - credits = 0
   * - ERDY
     - dropped, counted
     - credits = nump
     - credits = nump
     - state = ready, credits = nump
   * - doorbell
     - dropped, counted
     - work = 1, stream
     - work = 1, stream
     - work = 1, stream
   * - ring-empty completion
     - no change
     - work = 0
     - work = 0
     - work = 0

After every change, a context that is ready, has ``work`` and ``credits`` and is
not listed is appended to its port's list of its class. Such an ERDY reaches
``burst_valid`` within 10 cycles of leaving its crossing when nothing else
contends.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two events on one endpoint
     - applied in the order in which slot A takes them, and each sees the
       result of the one before. Headers of one port keep their order.
       Headers of different ports, doorbells, completion updates and register
       accesses are taken round-robin, so their relative order is free.
   * - an event and a grant on one head in the same cycle
     - the grant is applied first and the event on top. An ACK then sets
       credits to its ``nump`` after the grant's decrement.
   * - an event and a drop on one head in the same cycle
     - the drop is applied first and the event on top. An ERDY on a dropped
       parked head makes it ready and appends it again.
   * - a doorbell and a ring-empty completion on one endpoint
     - ``work`` stays 1 if the doorbell was accepted at any time from the
       cycle in which the completed burst was granted to the cycle in which
       the completion's update takes effect. Any accepted doorbell, on any
       endpoint and whether valid or dropped, counts, so a ring-empty completion can leave ``work`` set; the next
       burst then checks the ring again.
   * - a register write and an event on one context
     - both are slot-A operations and are applied in slot-A order; the order
       between them is free.
   * - a grant in S2 and a host-credit return that acts in the same cycle
       on one port
     - both apply: the new count is min(255, old - ``length`` + ``credits``).
   * - a grant in S2 and a completion that acts in the same cycle on one
       port's tags
     - both apply, and the grant takes another free tag. The first cycle in
       which the freed tag can be allocated is given under Completions and
       host-credit returns.
   * - a completion for a free tag
     - dropped and counted; no tag and no context changes.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``core_rst_n`` alone
     - every context (the sweep writes all 2,048 as disabled in 256 cycles),
       the ready lists, the trackers' tags, host credits, counters and
       queues
     - the intake FIFOs and their credit counts. Headers held there are
       processed after the sweep, against disabled contexts.
   * - ``link_rst_n`` alone
     - both halves of the four intake FIFOs and their credit counts
     - every context, list, tag, credit and counter in the core domain

While in core reset, ``db_ready``, ``cpl_ready``, ``burst_valid`` and
``reg_ack`` are low and no header is taken from a FIFO. The transfer engine is
reset with ``core_rst_n``, so it returns no completion for a burst granted
before the reset. While in link reset no header is taken from that port's FIFO
and ``hdr<p>_credit`` is low, apart from the credits named above.

Scan (south edge)
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``scan_en``
     - in
     - shift enable; also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1 in every test mode: resets come straight from the pins
   * - ``scan_in[15:0]``
     - in
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - chain outputs

Both are 0 in functional mode. In shift mode both clocks run at 40 ns and
``scan_en`` = ``test_mode`` = 1. Each chain lies in one clock domain, and the
split between the domains is given in the plan.
