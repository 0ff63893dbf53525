xhci_sched design specification
===============================

The ``xhci_sched`` block is the asynchronous endpoint scheduler of a four-port
USB 3 host controller. It takes ERDY, NRDY and ACK transaction-packet headers
from the four root ports, keeps the flow-control state of 2,048 endpoint
contexts in eight SRAM banks, and issues up to one burst command per core cycle
to the transfer engine. Doorbells from the ring manager mark endpoints with
work, and completions from the transfer engine retire bursts and return
host-buffer credits. The block is built flat in IHP SG13G2 with 12 SRAMs and
about 64,000 logic cells at ``FIFO_DEPTH`` 8 (section Cells and FIFO depth).
It is signed off with ``core_clk`` at 7.8 ns, and a
timing ECO on the signed-off database then closes 7.5 ns.

Ports, word layouts, registers and the outcome of colliding requests are given
in the interface specification. This document explains how the block meets
them and derives its sizes and margins.

Design and data flow
--------------------

Data moves from west to east. Each root port delivers headers on ``link_clk``
into its own intake FIFO at the west edge. On the core side an arbiter takes one
operation per cycle from the four FIFOs, the doorbell queue, the queue of
completion updates and the register block, and feeds it to the context pipeline
as a slot-A operation. The pipeline reads the context from its bank, modifies it
with the newest value and writes it back through a posted write queue.

A context that becomes ready with work and credits is appended to one of its
port's ready lists. The heads of those lists are held in registers, and the
burst scheduler picks one head per cycle, checks device credits, host-buffer
credits and a free tracker tag, and sends a burst command out of the east edge.
List maintenance (refilling a head, writing back a head that leaves, linking a
tail) uses a second pipeline slot, slot B, so that it never takes a cycle from
events.

Each burst is recorded at its tag in the port's burst tracker. A completion
looks the tag up, frees it and, when the transfer ring ran empty, queues a
context update that clears ``work``. Host-credit returns add to the port's
host-buffer count.

Units
-----

``intake_fifo`` (four instances) is an asynchronous FIFO of ``FIFO_DEPTH``
entries of 23 bits, which hold a header's ``type``, ``slot``, ``dci``, ``seq``
and ``nump``. The block does not use a header's ``stream`` or its reserved bit
(the interface specification, section Link headers), so they are not stored.
The entries are flops written through one clock gate per entry in the link
domain. The pointers are Gray coded and cross through ``sync_2ff``. On the core
side an output register holds the entry at the read pointer. It is loaded only
with an entry that the synchronized write pointer already shows, and a pop
reloads it from the next shown entry, so a stream is read without a bubble. The
link side returns one credit on ``hdr<p>_credit`` for each freed entry, at most
one per link cycle, by moving a returned pointer up to the synchronized read
pointer.

``event_arbiter`` serves the four FIFOs, the doorbell queue, the completion
update queue and register context accesses round-robin. It decodes every request
to a context index, a bank, a row and a field mask before the choice, and
registers the chosen slot-A operation at the end of C0. A request wins when no
request ahead of it is present. The order starts at the source above the last
winner and wraps round, and for each pair of sources a register says which of
the two comes first, so the choice is one AND-OR term per source. The four
FIFOs, the doorbell queue and the update queue are placed far apart, so the
arbiter keeps each one's request in a register of its own, loaded a cycle ahead
from the source's fill and corrected for the pop in flight. A FIFO's copy
follows the FIFO's output valid from the FIFO's two shown flags, and a queue's
follows its push and whether it holds more than one entry. The register block's
request is its own access flag. The arbiter also keeps a 3-bit copy of the
pipeline's C2 to C4 stages that marks ring-empty updates, so that the doorbell
intake can hold ``db_ready`` low while one is at C4 (see Burst trackers).

``context_pipe`` runs the read-modify-write pipeline C1 to C5 for slot A and
slot B. It owns bank arbitration, the write queues and their patches,
forwarding, the freeze, the event updates at C4, the PARKED and ACTIVE count
updates and the initialization sweep after a core reset.

``context_bank`` (eight instances) wraps one ``RM_IHPSG13_1P_256x48_c2_bm_bist``
with its input select and its read-capture register. ``A_DLY`` is tied to 1 and
the BIST inputs are tied low, ``A_BIST_EN`` included.

``ready_lists`` holds, for each port, a control list of two chains and a bulk
list of six chains. Only the head of each chain is resident. Its word, index
and tail index are in registers, 32 heads in all. At C4 it applies the S2
action, slot A's head update and append and slot B's refill, and it hands the
resulting writes to C5. It also answers the head snoop and issues the refill
reads.

``burst_scheduler`` registers the eligibility of the heads (S0), takes one grant
or drop per cycle (S1), updates the head and builds the burst command (S2), and
drives ``burst_valid`` and ``burst_data`` through a two-entry skid buffer.

``burst_tracker`` (four instances) keeps the free mask of its port's 64 tags with
a priority encoder, a doorbell flag per tag, its own store register and a
``RM_IHPSG13_1P_64x64_c2_bm_bist`` holding the commands of the bursts in flight.

``completion_intake`` takes completion words, looks tags up in the trackers,
keeps the four host-credit counts and queues ring-empty context updates for
slot A. ``doorbell_intake`` takes doorbells into a small queue and registers
their acceptance as ``doorbell_accepted``. Each queued doorbell keeps the
bank one-hot of its context, and the doorbell queue's not-full flag is a
register, computed for both outcomes of the arbiter's pop, which arrives late
in the cycle. Both units hold their ready low while in core reset.

``reg_block`` decodes the register port, keeps the counters and the context
staging word, and turns ``CTX_CMD`` into slot-A register operations. The
register port takes no access while a command is in the pipeline, so the
staging word holds still until the command is done, and a register write takes
its word from it at C4 rather than carrying it down the pipeline.

``sync_2ff``, ``reset_sync`` and ``clock_gate`` wrap plain flops and
``sg13g2_slgcp_1``, so that synchronizers and gates can be found by name in the
netlist.

Endpoint context store
----------------------

Banks and rows
~~~~~~~~~~~~~~

A context index is ``{slot, dci}`` (11 bits). Its bank is
``dci[2:0] ^ slot[2:0]`` and its row is ``{slot, dci[4:3]}``, so the endpoints
of one slot, and one endpoint of neighbouring slots, spread over all eight
banks. For slot 5 the table below gives the bank of DCI 1 to 8. DCI 3 of slots
0 to 7 lands in banks 3, 2, 1, 0, 7, 6, 5 and 4.

=====  ==  ==  ==  ==  ==  ==  ==  ==
DCI    1   2   3   4   5   6   7   8
=====  ==  ==  ==  ==  ==  ==  ==  ==
bank   4   7   6   1   0   3   2   5
row    20  20  20  20  20  20  20  21
=====  ==  ==  ==  ==  ==  ==  ==  ==

The 48-bit word is laid out as in the interface specification, section Endpoint
context. A read sets ``A_MEN`` and ``A_REN``. A write sets ``A_MEN`` and
``A_WEN`` with one of two bit masks, the full word or the link field ``next``
alone. Write-through is never used. The SRAMs have no reset, so after a core
reset the sweep writes the all-zero word (state disabled) to all rows, all
eight banks in parallel, in 256 cycles. No core port accepts a transfer until
the sweep ends.

Pipeline
~~~~~~~~

The pipeline runs two operations per cycle. Slot A carries events, doorbells,
completion updates and register accesses. Slot B carries list maintenance,
which is a head refill (a read), the write-back of a head that leaves, and a
masked link write to a chain's tail.

=====  ==========================================  ==========================================
stage  slot A                                      slot B
=====  ==========================================  ==========================================
C0     source chosen round-robin, decoded to       no work
       index, bank, row and mask
C1     bank arbitration, address and controls      refill read, issued in the S2 cycle or
       driven to the bank                          retried later (see Refills)
C2     SRAM access, data captured at the pins      same as slot A
C3     data carried to the centre of the column,   same as slot A
       merged with the patch, the queue and C5
C4     modify with the newest value, head hit,     refill installed in the head registers,
       counts, append decision                     write-back and link writes issued
C5     write enters the bank's write queue         writes enter the bank queues
=====  ==========================================  ==========================================

The SRAM's clock-to-output is 5.15 to 5.57 ns at the slow corner (the
slow-corner Liberty view), so the read data is registered at each bank and
nothing else happens in C2. The read data travels to the centre in C3.

The table below follows three ACKs on context X (slot 5, DCI 3, bank 6) that
leave their FIFOs in cycles 0, 1 and 2. Each reads bank 6 in its C1 cycle, so
bank 6 drains nothing in cycles 1 to 3.

=====  ==  ==  ==  ==  ==  ==================  ==================
cycle  0   1   2   3   4   5                   6
=====  ==  ==  ==  ==  ==  ==================  ==================
ACK a  C0  C1  C2  C3  C4  C5
ACK b      C0  C1  C2  C3  C4, X from a at C5  C5
ACK c          C0  C1  C2  C3, X from a at C5  C4, X from b at C5
=====  ==  ==  ==  ==  ==  ==================  ==================

ACK a reads X in SRAM. ACK b reads the same stale word in cycle 2 and takes
ACK a's write from C5 at its C4 in cycle 5. ACK c picks up ACK a's write at its
C3 in the same cycle, and ACK b's write at its C4 in cycle 6.

Write queues and patches
~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a posted write queue of four entries (row, data, mask kind). A
read takes the bank first, and the oldest queued write drains in a cycle with
no read to its bank. Slot A's read goes ahead on a bank whose queue is full
unless this cycle's C5 writes need that bank's drain, in which case slot A
waits for the cycle (see Freeze). A refill waits while its bank's queue holds
three writes, or two while slot A holds an operation, so that the queue keeps
room for the next cycle's writes and drains ahead of refills. With no slot-A
operation the third write is allowed, so that a list streamed alone, whose
refills and write-backs may all fall on one or two banks, keeps its chains in
turn.

Each entry takes its C5 write one-hot. At C3 the newest matching entry gives
the word's ``next`` field and the newest matching full write gives the rest,
both picked one-hot by age, so that no entry's data passes through a
multiplexer by age.

Two entries would be enough on average, but writes come in bursts of up to
four a cycle, and a bank that slot A reads often drains only in its other
cycles. With two entries the workload run measured an event rate of 96.67%
(the design review, finding B1). On the rotation traffic, where every grant
writes back a head and needs a refill, three entries gave event rates down to
99.08% over twenty seeds and four entries down to 99.40% (the record Rotation
traffic).

A read samples the SRAM at the end of its C1 cycle, and its word is captured at
the end of C2. A write to the same row that drains in C2 or later is therefore
missing from the captured word and, by C3, gone from the queue. Each bank keeps
a patch for this case. The patch merges every write that has drained to the
captured row since the read, with one valid flag for ``next`` and one for the
rest of the word, and it starts afresh with the next read of the bank.

For example, a doorbell for X reads bank 6 in cycle 1 while an ACK's write to X
waits in bank 6's queue. The write drains in cycle 2, after the read. At C3 in
cycle 3 the doorbell finds the ACK's fields in bank 6's patch.

A register of each bank's head entry at its pins was tried (the record SRAM
inputs from registers at the pins): it took 115 flops a bank, and with the
trackers' store registers the starting utilization went from 52.0% to 55.2% in
the fixed outline, so it was withdrawn. The bank's data and mask come from the
queue through the head select, as at the freeze.

Freeze
~~~~~~

Up to four writes can reach C5 in one cycle. They are slot A's write, the
write-back of a head that leaves, the link write of a drop and the link write
of an append. A bank has room for 4 minus its queue count, plus one if its
queue is not empty and slot A does not read that bank in this cycle, because
the bank will then drain. Slot B is kept off any bank whose drain the room
counts on. When slot A's registered operation wants a bank whose C5 writes
need that drain, slot A takes no operation in the cycle, the bank drains, and
the rest of the pipeline goes on. Because slot B stays off a queue of two
writes while slot A holds an operation, such cycles are rare. The room is computed from registers alone
(the queue counts, the C5 writes and slot A's operation register), so the wait
and the freeze are known early in the cycle.

When the C5 writes to a bank exceed its room even with the drain, the pipeline
freezes for the cycle. C1 to C4, S0 to S2, the head registers and the chains hold, and slot A
takes no new operation. Nothing is lost. During a freeze:

* The writes that fit enter their queues in port order (slot A, write-back,
  drop link, append link), and the others wait at C5.
* No read is issued, so every queue can drain. A read that took priority here
  could stop the drain for good.
* C2 still captures the read that was issued just before the freeze, and the
  drains that follow it go into the bank's patch.
* An operation frozen in C3 keeps its merged word in a hold register, one per
  slot, and merges the waiting C5 writes into it in each frozen cycle.
* An operation frozen in C4 merges the waiting C5 writes into its base in each
  frozen cycle.
* No tag is allocated, and the grant and tracker-store pulses are suppressed.
* The FIFOs are not popped, but the doorbell and completion queues go on
  filling until their ready goes low, and the skid buffer goes on offering
  commands.

The freeze ends in the first cycle in which all waiting writes fit, and the
pipeline advances in that cycle. A write leaves C5 only by entering a queue,
and it leaves a queue only by draining, which also updates the patch if it hits
the captured row. The captured words, hold registers and bases therefore stay
exact through a freeze of any length.

Forwarding
~~~~~~~~~~

An operation at C4 sees every write issued before it, field by field. The
merge is done in two steps.

At C3 each bank starts from its captured word, applies its patch and then the
queue entries for the captured row, oldest first. Which entries hold the
captured row is registered a cycle ahead, from the rows that the entries and
the capture register will hold. The operation takes its bank's result, or its
hold register after a freeze, lays the C5 writes to its index over it, and
registers the result as its C4 base.

At C4 the operation takes the head registers if it hits a resident head.
Otherwise it takes its base with this cycle's C5 writes laid over it, which are
the writes issued by the previous C4. A drop in this cycle relinks its chain's
tail at C4, and an operation on that tail takes the new ``next`` as well.

Every step merges per field, because link writes are masked. For example, if C5
holds a link write to X (``next`` only) and the queue holds a full-word write
to X, the base takes ``next`` from C5 and the other fields from the queue.

The head hit is registered from a snoop at C3 against the 32 resident heads.
The compare itself is made a cycle earlier, between the C2 index and each head
as it will stand after that cycle (its chain's head after the S2 action, or the
context that slot A installs into an empty chain), and registered, so S1 reads
the matches of the operation in C3 from registers. The matches hold through a
freeze like the C3 stage. A head that S2 rotates, removes or drops in the
snoop's cycle is no hit, because its write-back is at C5 when the operation
reaches C4.
A head that C4 installs in the snoop's cycle, by an append to an empty chain or
by a refill, is a hit. A refill never meets slot A's operation on one context
at C4, because both would have read one bank in one cycle. An append whose tail
is the head being installed writes its link into the installed word.

Ordering rules
~~~~~~~~~~~~~~

#. Every change to a context takes effect at C4, in one order within a cycle:
   the scheduler's S2 update of a head first, then slot A, then slot B.
#. C4 takes the newest value of its context as described under Forwarding.
#. At most one read per bank enters C1 in a cycle. Slot A wins, and a refill
   whose bank is taken waits.
#. While a context is a resident head, its registers hold the true value and
   its SRAM word is stale. Events on it update the registers. When it leaves
   (rotated after a grant, removed or dropped), its write-back is issued from
   C4 in that same cycle, so later operations forward from the write.
#. NRDY, or the loss of work or credits, does not unlink a context in mid-chain.
   A head that is not eligible for a reason of its own (not ready, no work, no
   device credits) is dropped without a grant and leaves with ``listed`` = 0. A
   head that waits only for its port (host credits, tags) stays.
#. S0 registers eligibility from the heads' values after every update of its
   cycle. S1 skips any head that the slot-A operation in C3 or C4 hits, so S2
   and slot A never change one head in the same cycle. An event that follows a
   grant on the same head finds the write-back at C5 or the updated head
   registers, so it still lands after the grant's decrement.

Ready lists and scheduler
-------------------------

Chains
~~~~~~

Each port has a control list and a bulk list, and control is served first. A
list is split into circular chains linked through ``next``, two for a control
list and six for a bulk list. Only a chain's head is resident. A grant rotates
the chain by making the head's ``next`` the new head, so the old head becomes
the tail and no link is written. The old head is written back and the new head
is read, one write and one read per grant.

A granted head that is alone in its chain and keeps some credits stays resident
and is updated in place, with no write-back and no refill. Each chain has a
register that marks it single, with its head as its tail. Slot B makes one
read per cycle, and a refill for each such grant would cap the grant rate when
few endpoints are listed. The chains of a list take turns, so two control
endpoints of one port, each alone in its chain, share the port's grants equally
while both are eligible. With one other port contending, S1 alternates the
ports, so each is granted every other cycle.

The scheduler steps
~~~~~~~~~~~~~~~~~~~

====  ==========================================================================
step  work
====  ==========================================================================
S0    Each resident head computes its own next eligibility (state ready,
      ``work`` and device credits above zero) from its value after all
      updates of the cycle, and S0 registers it.
S1    Takes one action, a grant of an eligible head whose port has a host
      credit and a free tag, or a drop of a head that is ineligible for a
      reason of its own. The search is round-robin over ports, control list
      before bulk, then round-robin over the chains of a list. It skips any
      head that the slot-A operation in C3 or C4 hits and the chain whose head
      is in S2. It is held only when the skid buffer could overflow. It
      registers the action as a one-hot select to the chains, with the
      head's burst limit, credits and ``seq``.
S2    Computes the burst length, subtracts it from the registered credits and
      adds it to ``seq`` modulo 32, allocates the tag and registers the burst
      command. The selected chain rotates, removes or drops its head and asks
      for its refill.
====  ==========================================================================

A grant whose decrement leaves the head with zero credits removes the head in
the same action, as a drop would. The head leaves with ``listed`` = 0 and the
tail gets a masked link write of the head's ``next``. A workload in
which each grant uses all credits then loses no cycle to separate drops. Each
action asks for at most one refill, and a chain that the action empties needs
none.

Refills
~~~~~~~

The chain that S2 rotates, removes or drops asks for its refill in the S2
cycle, with the old head's ``next`` as the address. Slot B takes it unless its
bank is taken by slot A's read, by a queue of three writes (two while slot A
holds an operation), or by a
drain that the room counts on. A chain whose bank is taken waits.

Each bank keeps one of the chains that wait on it as its candidate, chosen a
cycle ahead round-robin from the chain after the last one that went from that
bank, and registers the candidate's row. Each bank has its own pointer for
this, moved only when its own candidate goes. In a cycle that the fresh
request does not use, the first candidate whose bank is open goes,
round-robin over the banks. A waiting chain therefore goes before any other
chain goes twice from its bank: while it waits, its bank serves at most one
retry of each of the other chains that wait on it, so at most 31 retries,
and the retries of other banks do not change its place in that order. It goes in
the first free cycle in which its bank is open and its turn has come. A bank
whose candidate went has none in the next cycle, so the candidates come from
registers alone. In that cycle the lists search the waiting chains for that
bank only, and a chain that starts to wait is compared with its bank's
candidate. The other candidates hold, because a waiting chain's head does not
change, so one search serves all eight banks. Each bank's address multiplexer
takes the fresh request's row or its own candidate's row, so the row never
waits for the choice.

A chain whose refill is issued in its S2 cycle can be granted again five
cycles later, so a longer gap at the port, beyond S1's round-robin wait, shows
a refill that waited.

Appends
~~~~~~~

At C4, a context that after its update is ready, has ``work`` and credits above
zero and is not listed is appended to its port's list of its class. Each list
has a round-robin pointer that picks the chain. If that chain is empty, the
context goes straight into the head registers. Otherwise its C5 write
carries ``listed`` = 1 and ``next`` = the chain's head index, the tail gets a
masked link write of the appended index, and the tail register takes the
appended index. If the tail is the resident head, its ``next`` register is
written instead, and if the tail is the refill being installed in this cycle,
the link goes into the installed word.

Host credits, tags and burst length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eligibility counts host credits and free tags net of the grant in S2. A port
with 8 host credits whose S2 grant takes 8 has none left for S1 in the same
cycle, while a grant of 3 leaves 5. The same port can therefore be granted in the next cycle
from another chain. A port with 64 bursts in flight is not eligible.

The burst length is the smallest of the head's device credits, ``max_burst`` + 1
and the port's host credits. For example, with 2 host credits and a head with 8
credits and a maximum burst of 8, the burst is 2 packets long and the head keeps
6 credits for later grants. Eligibility needs one host credit, so a head never
waits for a whole burst's worth.

The compare against the host credits is made in S1, a cycle before the length
is used. The completion intake gives the value that its host-credit register
loads at the end of the cycle, which already counts the S2 grant and the credit
return that acts in this cycle (one taken at the port in the cycle before), and
these are exactly the credits that S2 will see. The eligibility of a port with
no host credit comes from the register itself, so a return lets such a port be
granted from the cycle after it acts. S1 compares each head's device limit with
that value and registers two bits for the chosen head, whether the credits
cover the limit and whether they exceed it. S2 then takes the length from the
device limit or from the host credits by the first bit, and the second tells S1
whether a grant leaves the port a credit. While the pipeline is frozen, S2
keeps its action but credit returns go on, so both bits are computed again in
each frozen cycle.

Output
~~~~~~

S2 writes the command into the output register or the skid buffer, two entries
in all. S1 acts only if the command it may produce will find an entry. It
takes the buffer's fill after this cycle's push from S2 and pop at the port,
and it is held only when that fill is two. Note that ``burst_ready`` therefore
reaches S1 within the cycle.

Burst trackers
--------------

Each port has 64 tags. The free mask gives the lowest free tag
(``next_tag_p``) and a registered free count (``free_count_p``). S2 allocates
the tag, and the command word is written into the tracker SRAM at that tag one
cycle later. Each tracker registers the scheduler's command in every cycle in
which S2 grants on its port, frozen or not, and its own lowest free tag in
every cycle. The store's data and address then come from registers at the
tracker's pins, and only the cycle after an allocation writes them.

The completion intake registers each word, and a burst completion looks its
tag up in the next cycle. If the tag is allocated, it is freed and can be
allocated from the cycle after the lookup. A done completion needs nothing
more. A ring-empty completion reads the tracker entry (registered at the
macro) for the context index and queues a ring-empty update for slot A. A
command store takes the tracker SRAM first, so a ring-empty lookup waits in the
intake register, with ``cpl_ready`` low, for as long as its port's tracker
stores. The bound on that wait is given in the interface specification,
section Completions and host-credit returns. A host-credit return adds its
count to the port's host credits, and a grant in S2 in the same cycle is
subtracted before the sum is limited to 255.

A doorbell that arrives while a burst is in flight may have added work after the
transfer engine found the ring empty. Each tag therefore has a doorbell flag.
The doorbell intake registers every acceptance (``db_valid`` and ``db_ready``)
as ``doorbell_accepted``, which is high in the following cycle, and every
holder of a flag (the trackers, the completion update queue, the arbiter and
the pipeline) uses this registered signal. The flags of all allocated tags are
set in any cycle in which ``doorbell_accepted`` is high. A new tag's flag is
loaded from ``doorbell_accepted`` in its S2 cycle, so a doorbell accepted in
the cycle before S2 sets it, and one accepted in the S2 cycle sets it a cycle
later like any other allocated tag. A ring-empty update carries the flag of its
tag and is flagged again in every cycle in which ``doorbell_accepted`` is high
while it is in the tracker read, the update queue, the arbiter or C0 to C4. A
flagged update changes nothing.

A doorbell accepted in the update's C4 cycle would reach it a cycle too late.
``db_ready`` is therefore held low in every cycle in which a ring-empty update
is at C4, which is longer than one cycle if a freeze holds it there. The
arbiter's 3-bit copy of the C2 to C4 stages tells the doorbell intake when
this is the case. The rule seen at the ports is then exactly the one of the
interface specification, section Collisions: a doorbell accepted in any cycle
from the burst's S2 cycle to the update's C4 cycle keeps ``work`` set. A
doorbell in the cycle before S2 counts as well. Any doorbell counts, on any
endpoint, which costs at most one more burst that finds the ring empty.

A completion whose tag is free is dropped and counted in ``STALE_CPL``, and
changes no tag and no context. The transfer engine is reset with
``core_rst_n``, so nothing returns for a burst granted before a core reset.

Clocks, crossings and resets
----------------------------

==============  ==========  =============  ======
clock           functional  after the ECO  shift
==============  ==========  =============  ======
``core_clk``    7.8 ns      7.5 ns         40 ns
``link_clk``    8.0 ns      8.0 ns         40 ns
==============  ==========  =============  ======

The two clocks are asynchronous. Each intake FIFO is written in ``link_clk``
and read in ``core_clk``. The Gray write pointer crosses to the core and the
Gray read pointer to the link side, each through a ``sync_2ff``. Both crossings
are bounded by ``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``, which keeps the skew between a pointer's bits within
one period of the clock that moves it. The read data is a qualified crossing.
An entry is written at the same link edge that changes the write pointer, and
the core loads it into the FIFO's output register no earlier than the end of
cycle 0, more than two core periods after that edge, so its one-period bound
leaves a core period of margin.

Gray pointers at any depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

A FIFO needs 2 x ``FIFO_DEPTH`` pointer values to tell full from empty. Counting
over the first 2 x ``FIFO_DEPTH`` codes of a reflected Gray sequence changes
several bits at the wrap unless the depth is a power of two. The pointers
therefore count over the middle 2 x ``FIFO_DEPTH`` codes of a sequence of width
``w = ceil(log2(2 x FIFO_DEPTH))``, which are the binary values
``2^(w-1) - FIFO_DEPTH`` to ``2^(w-1) + FIFO_DEPTH - 1``, and reset to the
first of them. The reflected sequence is symmetric about its middle, so the
first and last of these codes differ in the top bit alone.

At ``FIFO_DEPTH`` 12, w is 5 and the pointers count over binary 4 to 27.

=========  =====  =====
binary     Gray   entry
=========  =====  =====
4 (reset)  00110  0
5          00111  1
15         01000  11
16         11000  0
26         10111  10
27         10110  11
=========  =====  =====

The wrap from 27 to 4 changes only bit 4. Counting 0 to 23 instead would wrap
from 11100 to 00000 and change three bits. The occupancy is the difference of
the two binary values modulo 24, and the entry is the value minus 4, less 12 when
that is 12 or more. At depths 8 and 16 the range is the whole sequence.

==============  =  ============
``FIFO_DEPTH``  w  binary range
==============  =  ============
8               4  0 to 15
12              5  4 to 27
16              5  0 to 31
20              6  12 to 51
24              6  8 to 55
==============  =  ============

The crossings check of sign-off does not judge Gray coding, and the testbench
runs at the chosen depth alone. A test of our own (``make fifo-depths``) runs
one FIFO at each of the depths 8, 12, 16, 20 and 24 and checks that every step
of either pointer, the wrap included, changes exactly one bit, along with data
order and the credit count across link resets and a core-side hold. With the
pointers counting from zero it fails at depths 12, 20 and 24.

Credit loop
~~~~~~~~~~~

A freed entry returns as a credit about eight link cycles after its header was
written. That is at most two core periods to the start of cycle 0, one core
cycle to load the output register, one to pop, two link cycles of
synchronizer, one for the credit flop, and one link cycle for the link layer to
send again, 63.2 ns or 7.9 link cycles in all. The credit flop is set
whenever the returned pointer trails the synchronized read pointer, and the
returned pointer then moves up by one. A port that streams one header per link
cycle therefore needs about eight credits. ``FIFO_DEPTH`` 8 just holds one
streaming port, with no credit to spare. The aggregate rate is set by slot A,
which two streaming ports saturate (see Throughput), and at depth 8 the
workload run measures the rates given there. Beyond that, the depth sets how
large a burst of events is absorbed before back-pressure.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Both resets are asserted and released synchronously within each domain. A
``reset_sync`` is a chain of plain flops that samples the pin, with no
asynchronous clear, and its output drives the asynchronous reset pins of its
domain's flops. A flop therefore sees a reset change only right after a
clock edge of its domain. With ``test_mode`` = 1 the chain is bypassed and
the output follows the pin.

================  ======  ======  ==========================================================
pin               domain  stages  resets
================  ======  ======  ==========================================================
``core_rst_n``    core    2       contexts (by the sweep), lists, scheduler, trackers,
                                  intakes, registers
``link_rst_n``    core    2       core half of the FIFOs: read pointers, write-pointer
                                  synchronizers
``link_rst_n``    link    3       link half of the FIFOs: write pointers, read-pointer
                                  synchronizers, returned pointers, credit flops
================  ======  ======  ==========================================================

The link domain asserts ``link_rst_n`` one stage later than the core domain,
so the core side stops popping before any change of the link-side write pointer
can reach it. After the pin falls, the core chain asserts at the latest two core
periods later (15.6 ns, or 15.0 ns after the ECO), because a sample that misses
the first edge is taken at the second. The link chain asserts at the earliest
two link periods later (16.0 ns). The write pointer moves back to its first code
at that link edge, and the core sees the change only after its two synchronizer
flops, at the earliest 16.0 + 7.8 = 23.8 ns after the fall. The core half is
then in reset by about 8 ns, one core period, before the change can arrive.

In the same window the link side may see the core half's read pointer move back
and send credits. They fall between the fall of ``link_rst_n`` and its
link-domain assertion, and the link layer ignores them as the interface
specification, section Link headers, requires. The returned pointer is then
reset with the rest of the link half.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The contract is in the interface specification, section Reset of one domain.
The table gives what each port does while a reset of one domain alone is in
effect.

===========  ======================================  ======================================
port         core reset alone, to the end of sweep   link reset alone
===========  ======================================  ======================================
``hdr<p>``   headers are written and held, credits   credit low apart from the restart,
             stay exact, nothing is popped           FIFO empty after release
``burst``    ``burst_valid`` low                     commands go on
``cpl``      ``cpl_ready`` low                       completions go on
``db``       ``db_ready`` low                        doorbells go on
``reg``      no ``reg_ack``, a pending request is    accesses go on
             served after the sweep
===========  ======================================  ======================================

A core reset alone clears the core state and starts the sweep. The FIFOs' link
side keeps its pointers, the returned one included, so credits stay exact, and
a header held in a FIFO is processed after the sweep against a disabled context
(dropped and counted). A link reset alone empties both halves of the four
FIFOs and keeps the contexts, lists, tags, credits and counters.

Credit restart
~~~~~~~~~~~~~~

The link layer starts at zero credits after a link reset. The link domain
returns ``FIFO_DEPTH`` credits, one per link cycle, once both halves are out of
reset. The returned pointer resets ``FIFO_DEPTH`` codes behind the read
pointer, so the restart needs no counter of its own. The core half's release is
synchronized into the link domain and enables the credit flop.
At depth 8 the restart takes 8 link cycles (64 ns), and no header can arrive
while either half is still in reset.

Clock gating and scan
---------------------

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with ``scan_en`` on
``SCE`` so that gated flops shift. They serve the FIFO entries (one per
entry), the bank read-capture registers (8), the resident heads (64, one for
the word and one for ``next``, because an append to a chain of one rewrites only
the head's ``next``), the trackers (4), the register block (1), the
registers that the freeze holds in the context pipeline, the scheduler and the
ready lists (3, open whenever the pipeline is not frozen), each bank's drain
patch (8, open when a write drains) and the arbiter's slot-A operation
register (1, open on a take). That is 4 x ``FIFO_DEPTH`` + 89 gates, 121 at
depth 8. The first synthesis, at depth 16, counted 141, before the last 12
were added.

The heads' chain indices sit behind the ``next`` gate as well. That gate also
opens in a cycle in which its head is granted, dropped or appended to, and the
``next`` field then reloads its own value. This keeps about 700 flops off the
freeze's hold multiplexers.

All flops are scan-replaced after synthesis. The scan ports stand in the RTL
with ``scan_out`` tied low, and the flow stitches 16 chains after global
placement. Each chain lies in one clock domain, and no chain ends on a
synchronizer's first stage. The split between the domains is balanced from the
synthesized flop count of each domain, so that the longest chain is as short as
the split allows. At depth 8 chains 0 and 1 lie in the link domain and chains
2 to 15 in the core domain.

The counts below come from a generic Yosys synthesis of the RTL at
``FIFO_DEPTH`` 16 with the hierarchy kept, which counts every flop of each
unit. A flat synthesis of the same RTL leaves 8,728, because constants then
propagate across the units. The counts predate the FIFO output registers, the
registered doorbell accept and the registered S2 action, which add flops in
the core domain, and the trackers' store registers, which add 71 flops a tracker and take the
scheduler's 74 store flops away.

=====================  ==========================================================  ======
unit                   main contents                                               flops
=====================  ==========================================================  ======
``context_pipe``       write queues 8 x (3 x 57 + 4) = 1,400, patches 8 x 67 =     2,677
                       536, C5 writes, stage, hold and base registers of both
                       slots, sweep
``ready_lists``        32 heads of 48 + 11 + 11 bits, chain state, snoop and       2,417
                       refill registers
``burst_scheduler``    eligibility, S2, device limits, skid buffer                 476
``context_bank``       8 x (48 capture flops + 1)                                  392
other core units       trackers 632, register block 267, doorbell intake 116,      1,301
                       completion intake 105, arbiter 97, FIFO read sides and
                       reset chains 84
link domain            entries 4 x 16 x 23 = 1,472, pointers, synchronizers and    1,583
                       credit logic 111
total                                                                              8,846
=====================  ==========================================================  ======

The link domain grows by 92 entry flops per step of ``FIFO_DEPTH``, and the
pointers change a little with their width. The split of the 16 chains below
follows from these counts. The flat counts of the first synthesis (the run
record First synthesis) go beside them, with the split that the flow's
balancing gives for them. The first synthesis ran at depth 16 alone, and the
depth-8 counts are measured in the placement run at depth 8.

==============  =====  =====  ======  =======  ==========================  ==========================
``FIFO_DEPTH``  link   core   chains  longest  flops, link and core        chains and longest chain
==============  =====  =====  ======  =======  ==========================  ==========================
8               827    7,247  2 + 14  518      placement run at depth 8    2 + 14, placement run
16              1,583  7,263  3 + 13  559      1,577 and 6,665             3 + 13, 526
24              2,343  7,283  4 + 12  607      not synthesized             not synthesized
==============  =====  =====  ======  =======  ==========================  ==========================

A chain of 607 flops shifts in 24 us at 25 MHz.

Floorplan
---------

Outline
~~~~~~~

The outline is a 4:3 rectangle at 52% starting utilization, counted as cells
and macros over the core. The macros take 8 x 70,849.89 + 4 x 50,489.13 =
768,756 um2 (the SRAM datasheet). The standard cells are estimated from the
8,728 flops of the flat count above as scan flops at 63.5 um2
(``sg13g2_sdfrbpq_1``), 141 clock gates at 30.8 um2 and about 22,100 other
cells at an assumed 10 um2 each, which gives 780,000 um2.

=====================================  ==================  ====================================
figure                                 planning estimate   from the first synthesis (depth 16)
=====================================  ==================  ====================================
standard-cell area                     780,000 um2         1,341,068 um2, 537,882 of it buffers
core area, (macros + cells) / 0.52     2.98 mm2            the run record First placement
core width x height                    1,993 x 1,495 um    the run record First placement
=====================================  ==================  ====================================

The flow sets the outline from the synthesized area after it removes ABC's
buffers, with the flops counted as scan flops, so the placed outline does not
follow from the cell area in the table. The outline is set from the first
synthesis and locked at RTL freeze. The sums below keep the planning outline.

RTL freeze
~~~~~~~~~~

The RTL is frozen at ``611925a``, the fourth timing round. The outline that
the floorplan uses, set by the flow from that synthesis as a 4:3 rectangle at
52.0% starting utilization, is a die of 2,207.04 x 1,655.64 um with a core of
2,176.32 x 1,625.40 um (the run record Second global route). From here on an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. The placed-slack target is still missed at the freeze
(the run records Placement after timing rounds 3 and 4, and Timing round 5, not landed): the next RTL step, predicting
the freeze a cycle ahead, is such a change and waits for a report that calls
for it after routing.

The setup report of the record First sign-off run is the reason for the first
round under the freeze (the record RTL round 5 after the freeze). It registers
the head snoop of the operation in C3 a cycle ahead from the C2 index, and the
match of each queue entry with the captured row a cycle ahead of the C3 merge.
Both keep every port's cycle behaviour. A compare of the S2 burst limits with
host credits kept as registered thresholds was placed in three forms and made
the S2 family no shorter, so the compare stays as described under Host
credits, tags and burst length. The placed-slack target is still missed, and
the record shows that the flow's area-oriented mapping deepens paths again
that the RTL shortens.

A further change answers the placed setup report with sign-off's
maximum-RC view, whose worst family was the arbiter's pick (``opa_banks`` at
-2.06 ns, from the doorbell queue's count through about 30 cells). The arbiter's
choice and its requests were restructured as described under Units (the run
record Event arbiter round). Each request register equals the flag that it
copies in every cycle, so no stall or bypass changed, and the bench gives the
same figures as before.

Macros
~~~~~~

===================================  =====  ==================  ========================
macro                                count  size (w x h)        pins
===================================  =====  ==================  ========================
``RM_IHPSG13_1P_256x48_c2_bm_bist``  8      596.48 x 118.78 um  Metal2, on one long edge
``RM_IHPSG13_1P_64x64_c2_bm_bist``   4      784.48 x 64.36 um   Metal2, on one long edge
===================================  =====  ==================  ========================

The eight banks form a column just east of the FIFO band, in four facing pairs.
The lower bank of a pair is mirrored (MX) so that both banks' pins face one
shared channel. The channel holds both banks' capture registers, input selects,
write queues, patches and hold buffers. Back-to-back banks of
neighbouring pairs need only their keep-out. The trackers form facing pairs in
the east corners, 0 over 1 in the north-east and 3 over 2 in the south-east,
each with its logic in its channel. No vertical routing layer crosses an SRAM,
so a channel can be reached only through its open ends. The tracker pairs
therefore stand 100 um off the east edge of the core, which opens both ends of
their channels. Macros are R0 or MX, on the manufacturing
grid, with a 20 um keep-out, and are placed by a script that finds them by
master name.

The pipeline centre (C3 to C5, forwarding and the head snoop) sits east of the
column at mid-height, with the lists and the scheduler east of it. The burst,
completion and doorbell logic sits between the tracker pairs at the middle of
the east edge, and the register block at the north edge near its pins. The FIFO
band runs along the west edge, port 0 at the north, each FIFO in front of its
pins. It is about 210 um wide at depth 16, scaled from the first estimate of
350 um for 40-bit entries by the FIFOs' flop count. The flow sets the band's
width from the FIFOs' synthesized area, and the placed figures at depth 16 are
in the run record First placement.

Fit
~~~

Two trackers side by side would need 1,569 um, more than the east half of the
core, so they are paired vertically (the design review, finding R9). The fit
then rests on three sums, which the floorplan script checks from the real
outline and macro sizes. It fails if any of them does not hold.

=============  ==============================================  ========================  ==================
sum            parts                                           need                      at 1,993 x 1,495
=============  ==============================================  ========================  ==================
width          FIFO band, bank column, tracker, 3 keep-outs    210 + 596.5 + 784.5 + 60  342 um spare
                                                               = 1,651 um
column height  8 banks, 4 channels of c, 5 keep-outs           950.2 + 4c + 100 um       c up to 111 um
east height    2 tracker pairs with 90 um channels, keep-outs  2 x 218.7 + 80 = 517 um   978 um left
=============  ==============================================  ========================  ==================

The column is the tight sum. The bank channel content is estimated at
51,000 um2 a pair (582 flops of capture registers, write queues and patches,
input selects, logic and hold buffers). That needs 120 to 130 um at a local
density of 70 to 65%, or 77% in the 111 um that the planning outline leaves.
The patches take about 8,500 um2 of it. If the first synthesis shows less room
than that, the patches move to the pipeline centre together with the C3 merge.

The synthesized outline is larger than the planning one, and its core of
1,625 um height leaves channels of up to 143 um. The channels are 120 um. Every
net into a channel enters at its ends, and at 80 um the global router left 509
of overflow at their east mouths, against 13 at 120 um (the run records First
route and Second global route).

Pins
~~~~

=====  ====  ===================================================
edge   pins  groups
=====  ====  ===================================================
west   168   ``hdr0`` to ``hdr3``, 42 each, port 0 at the north
east   134   ``burst`` (66) at the middle, ``cpl`` (34), ``db`` (34)
north  83    register port (79), clocks and resets (4)
south  34    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ====  ===================================================

Pins on the west and east edges are on Metal3 and those on the north and south
edges on Metal2.

Power grid
----------

The grid has Metal1 rails along the cell rows, horizontal Metal5 stripes, and
vertical TopMetal1 stripes that are the block's supply pins. The Metal5 stripes
also cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``),
which the core grid would not reach otherwise. TopMetal2 is left to the chip.
Signals use Metal1 to Metal5, and Metal5 is the only signal layer over the
SRAMs, so the Metal5 stripes over the column leave room for the east-west
signals from the FIFO band to the centre.

The static IR drop is held to 3% of the 1.2 V typical supply per rail, 36 mV,
at the typical corner on the workload run's activity. Because the chip's grid
drop adds to ours, the feed points in the sign-off configuration are where the
chip's TopMetal2 straps would cross the TopMetal1 pins, not the whole length of
the pins. The SRAM datasheet gives a typical power of 55.14 uW/MHz for a bank
and 56.80 uW/MHz for a tracker. With all twelve macros accessed in each cycle at
7.8 ns that is 85.7 mW, and the workload's mix of about five bank accesses and
two tracker accesses a cycle gives about 50 mW (an estimate from typical
figures alone).

Budgets
-------

SRAM read path
~~~~~~~~~~~~~~

The bank's clock-to-output in the slow-corner Liberty view is 5.26 to 5.57 ns
(rising), 5.50 ns at a 0.35 ns clock slew and the 64 fF maximum load. The
tracker's is about 0.1 ns shorter. The capture flop is a scan flop with a setup
of 0.13 to 0.32 ns at the slow corner, taken here as 0.2 ns.

======================================================  ======  ======
term (ns)                                               7.8     7.5
======================================================  ======  ======
period                                                  7.800   7.500
setup uncertainty, 3%                                   -0.234  -0.225
clock-to-output with 5% late derate, 5.50 x 1.05        -5.775  -5.775
capture setup                                           -0.200  -0.200
left for wire and clock skew                            1.591   1.300
======================================================  ======  ======

The margin pays for the capture flops in the channel, within 50 um of the
pins, and for the skew between an SRAM's clock pin and its capture flops. It
shrinks by 0.29 ns at 7.5 ns, with the floorplan and the clock tree frozen. The
SRAM clock pins may be clocked early, which adds to the margin and also eases
input hold.

SRAM input hold
~~~~~~~~~~~~~~~

The slow-corner Liberty view asks for 1.01 to 1.08 ns of hold on data and mask
pins at fast slews (up to 1.25 ns at slow ones), 0.85 ns on address pins and
0.37 to 0.42 ns on the enables. With 50 ps of hold uncertainty and a flop
clock-to-Q of about 0.26 ns, a data pin needs about 0.87 ns of added delay. One
``sg13g2_dlygate4sd3_1`` gives 0.54 to 0.66 ns at light load.

=================================================  =========  ===========
macro                                              pins each  pins in all
=================================================  =========  ===========
bank (48 data, 48 mask, 8 address, 3 enables)      107        856
tracker (64 data, 64 mask, 6 address, 3 enables)   137        548
total                                                         1,404
=================================================  =========  ===========

At one or two delay cells a pin (1.2 to 2.35 on average), the hold repair adds
1,650 to 3,300 cells, 27,000 to 54,000 um2, which sit in the bank and tracker
channels. The count is taken from the hold repair of the first clock-tree run.

Ports
~~~~~

============================  ==============  ================  ================
interface                     outside         inside at 7.8 ns  inside at 7.5 ns
============================  ==============  ================  ================
link headers                  45% of 8.0 ns   4.40 ns           4.40 ns
burst, completion, doorbell   40%             4.68 ns           4.50 ns
register port                 50%             3.90 ns           3.75 ns
scan                          50% of 40 ns    20 ns             20 ns
============================  ==============  ================  ================

Inputs are driven by ``sg13g2_buf_4`` and outputs drive 20 fF. Port
registers sit near their pins.

Clock tree
~~~~~~~~~~

Insertion delay is at most 3.0 ns on both clocks, to balance with the link
layers, the transfer engine and the ring manager on the same clocks. Our own
insertion-delay script measures it on the routed database.

The tree is built from its sinks. Before the tree each clock port gets an
``sg13g2_buf_16`` at its pin, every clock gate stands at the centre of its
registers, and clock wires are estimated on Metal4 and Metal5, where global
routing puts them. The trunk has a buffer every 400 um. The tree builder
balances gated subtrees with chains of delay buffers at the root of the
register tree, which made every register as late as the latest gated subtree
(0.78 ns of them in the record Second clock tree), so the flow takes them out
after the tree and hangs each late gate on the tree buffer whose latency brings
its registers nearest the free registers' mean. On ``link_clk`` 736 of the 768
port registers are FIFO entries behind 32 gates, so there the gates aim at the
mean of the port registers instead, and each port register still more than
0.1 ns before that mean (the credit flags and the other ungated ones) gets a
short chain of ``sg13g2_buf_2`` cells in front of it, or of its gate, sized
from the placement estimate. The closure stage adds such cells in front of an
ungated port register that the extraction still finds more than 0.35 ns early.
A leaf sink more than 200 um from its buffer gets a buffer of its own, and no
clock net drives more than eight loads.

The tree builder also hangs some registers straight on a branch net, beside
the next level's buffers: 374 of them on the closed database of ``d11d724``.
The level-7 buffers stand on the tree's branch points, which there lie along
the SRAM row at the bottom edge, so some level-7 nets run round an SRAM; one
of them had 947 um of wire, and the register on it saw 214.97 ps of clock
slew at the typical corner against 150 ps. The last step of ``make close``
(``eco/clock_sinks.tcl``) therefore moves each branch register whose clock
slew at the typical corner of the closure stage's extraction is over 0.12 ns
onto the nearest leaf buffer of that branch net with room for a load, and
routes the two nets again. The other branch registers keep their place in the
tree, since a move makes a register's clock one buffer later.

The tree builder would also put the SRAMs on its macro tree, balanced against
the clock gates, and a trial tree clocked one bank 3.02 ns late, after its own
capture flops. The flow therefore takes the twelve ``A_CLK`` pins off before
the tree is built and hangs each one afterwards on a tree buffer through a
short buffer chain of its own, at about 1.35 ns at the slow corner. That is at
the early end of the registers (1.25 to 1.71 ns), so the read path keeps its
margin and the data and mask inputs need few hold cells.

Cells and FIFO depth
~~~~~~~~~~~~~~~~~~~~

The planned size is about 64,000 logic cells, counted as sign-off's
``logic_cells``: the cells of the synthesized netlist with buffers, delay
cells and ties aside. The frozen RTL (``611925a``) at ``FIFO_DEPTH`` 8 has
64,229 (the run records Placement after timing round 4 and First sign-off
run). The locked limit stays at 62,000 cells, and sign-off's bar of 1.5 times
that, 93,000, holds the design.

The block was first planned at about 31,000 cells. That estimate took the
8,728 flops of the flat count (section Clock gating and scan) and allowed about 22,100 other
cells, two and a half for each flop, as if most of the logic were storage
with its load and read multiplexers. The full function takes twice that. No
cell was added to reach a size and no function was cut to meet one.

One step of ``FIFO_DEPTH`` adds four 23-bit entries, their read-multiplexer
share and four clock gates, about 190 cells, so the allowed range of 8 to 24
moves the count by about 1,500 either way and no depth comes near 31,000.
Depth 8 comes nearest, and ``FIFO_DEPTH`` is 8.

============================  ============  ==========================================
figure                        planned       measured
============================  ============  ==========================================
``logic_cells``, depth 16     about 31,000  54,593 (First synthesis, before the
                                            timing rounds)
``logic_cells``, depth 8      --            62,124 (541f357), 60,437 (dd4e308),
                                            64,229 (611925a, frozen)
cells per step of depth       about 188     about 190
``FIFO_DEPTH``                16            8
============================  ============  ==========================================

The count rose from the first synthesis to the freeze although the FIFOs
shrank, because the timing rounds added per-head logic and registered
decisions (the run record Placement at FIFO_DEPTH 8).

Cells by unit
^^^^^^^^^^^^^

``make unit-cells`` synthesizes the frozen RTL a second time with the flow's
own settings (slang front end, the slow-corner Liberty views, ABC's area
script at 7.8 ns, ``FIFO_DEPTH`` 8), but with ``SYNTH_HIERARCHICAL=1`` and
``SYNTH_MINIMUM_KEEP_SIZE=0``, so that every module keeps its boundary. The
command behind it is::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/units \
        FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth

``scripts/unit_cells.py`` then counts the cells below each top-level instance,
with ABC's buffers (``sg13g2_buf``, ``sg13g2_dlygate``) and the ties aside.
The same rule on the flat netlist of the flow gives 64,229, which is exactly
sign-off's ``logic_cells``. The hierarchical netlist has 75,478 logic cells,
because no constant or unused output crosses a kept boundary and ABC maps each
module alone. It keeps 8,144 flops against the flat 8,045. The shares below
are therefore a guide to where the cells are, and the flat count is the size.
The last column is what the plan's ratio of 2.53 other cells per flop gives
for the unit's flops and clock gates.

=====================  =========  ======  =====  ===============  =====  ===========
unit                   instances  logic   flops  other cells per  share  at the plan's
                                                 flop                    ratio
=====================  =========  ======  =====  ===============  =====  ===========
``context_pipe``       1          31,243  3,137  9.0              41.4%  11,097
``ready_lists``        1          23,747  2,437  8.7              31.5%  8,673
``burst_tracker``      4          7,049   628    10.2             9.3%   2,222
``burst_scheduler``    1          6,701   334    19.1             8.9%   1,181
``intake_fifo``        4          3,007   1,004  2.0              4.0%   3,578
``reg_block``          1          1,891   267    6.1              2.5%   944
``completion_intake``  1          771     105    6.3              1.0%   371
``doorbell_intake``    1          551     117    3.7              0.7%   413
``event_arbiter``      1          499     108    3.6              0.7%   382
``reset_sync``         3          19      7      1.7              0.0%   25
total                             75,478  8,144  8.3                     28,886
=====================  =========  ======  =====  ===============  =====  ===========

The estimate went wrong in four units, which hold 45,600 of the 46,600 cells
above the plan's ratio. Their flops are few next to the logic that decides what
each flop loads.

* ``context_pipe`` merges every field of a context at C3 and C4 from the
  captured word, the bank's patch, the queue entries of its row and the
  four C5 write ports, for both slots, behind a 48-bit select of one of eight
  banks. Each merge step needs a compare of a row or an index and a 48-bit
  multiplexer. The freeze adds the room counts of all eight banks.
* ``ready_lists`` keeps 32 resident heads of 70 bits, and each head can load
  from the S2 action, slot A and a refill in one cycle. The unit also selects
  one of the 32 head words for the hit word, the action and the write-back,
  compares the snooped index with all 32 heads and the tails with the
  pipeline's indices for appends.
* ``burst_scheduler`` holds few flops but computes each head's eligibility,
  the round-robin over ports, lists and chains, and the S1 compare of each
  head's device limit with its port's host credits.
* ``burst_tracker`` keeps 64 tags with a priority encoder over the free mask,
  a free count and 64 doorbell flags that are all set in one cycle.

The FIFOs, which are storage, come out below the plan's ratio. The register
block, the intakes and the arbiter add about 1,600 cells between them.

Throughput
~~~~~~~~~~

Slot A takes one operation per cycle, so the block absorbs one event per cycle
when its sources offer at least that. One port at the link rate offers
7.8 / 8.0 = 0.975 headers per core cycle, so two streaming ports saturate slot
A. Slot A never loses a bank to slot B. It waits only for a drain that the C5
writes need, or in a freeze.

At full rate the pipeline makes two reads per cycle (slot A and a refill) and
about three writes (slot A, a write-back, and on average under one link write).
Spread over eight banks, that is a read in a quarter of the cycles and up to
3/8 of a write per bank per cycle, while three quarters of the cycles are free
to drain. The queues therefore drain twice as fast as they fill on average, but
up to four writes can reach one bank in a cycle, which is why a queue has four
entries. A stream of events on one bank needs a read and a write per event on
that bank, so it runs at one event per two cycles, which the same-endpoint run
checks for correctness rather than rate. A bulk list whose contexts all sit in
one bank needs a refill read and a write-back in that bank for each grant, so it
gives one grant per two cycles. The same-endpoint run checks at least 48% over
372 such grants.

A random placement spreads the traffic unevenly, and the busiest bank
typically carries 1.5 to 2 times the average share. Its queue then fills more
often, and slot A waits for its drain. With refills allowed up to a queue of
three, slot A lost over 1% of its cycles on such a bank in some placements.
While slot A holds an operation, keeping refills off a queue of two writes
leaves the busy bank more cycles to drain, and the refills that wait are
retried from the other banks' free cycles. The rotation run with one hot bank, which holds 17 of the 112 granted
contexts and 14 of the 64 event targets, checks at least 99% events and
bursts on 64 seeds at each period and at ``FIFO_DEPTH`` 8 and 24.

S1 takes one grant per cycle. A granted chain's refill is issued in the S2
cycle, reaches C4 four cycles after S1, is registered by S0 in that cycle and
can be granted in the fifth. One chain thus gives one grant in five cycles, and
a chain of one entry needs no refill and can be granted again two cycles later.
When every grant rotates its chain, slot B needs a refill in nearly every
cycle. A fresh refill whose bank is taken waits, and the cycles in which a
waiting refill can go are mostly the cycles in which the fresh one waits. Slot
B keeps up only if some waiting chain can go in nearly each of those cycles,
which is why every bank offers a candidate. With a single candidate, tried
whatever its bank, the rotation traffic lost up to 6.2% of its grants (the
record Rotation traffic).

==================  =============================================  ===========  ===========
figure              target                                         7.8 ns       7.5 ns
==================  =============================================  ===========  ===========
``event_rate_pct``  at least 99 over at least 2,000 steady cycles  99.86        99.95
``burst_rate_pct``  at least 99 over at least 2,000 steady cycles  99.95        100
==================  =============================================  ===========  ===========

The figures come from the workload run in sign-off's bench check of the
current RTL at ``FIFO_DEPTH`` 8 (sign-off runs ``full`` and ``eco``), each the
lower of its mixed phase and its rotation phase, in which every grant rotates
its chain. On seeds 2 to 21 the least rates are 99.71% (events) and 99.92%
(bursts) at 7.8 ns (``make seeds``) and 99.68% and 99.76% at 7.5 ns (``make
eco-seeds``), so every seed meets the target (the records Rotation traffic and
Rebuild on the per-bank retry RTL).

ERDY latency
~~~~~~~~~~~~

Latency is counted from the core cycle that starts at the second ``core_clk``
rising edge after the ``link_clk`` edge that writes the header into the FIFO,
which is when the header leaves its crossing. It ends at the first cycle in
which ``burst_valid`` is high with a command for that endpoint. Without
contention the ERDY is an unlisted parked context on a port with an empty list
of its class, with host credits and a free tag, ``nump`` above zero and
``burst_ready`` high.

======  ==================================================================
cycle   step
======  ==================================================================
0       the ERDY is loaded into the FIFO's output register
1       C0, the ERDY is taken from the FIFO
2 to 4  C1 to C3
5       C4, the context turns ready and becomes a head, S0 marks it eligible
6       S1 grants it
7       S2 registers the command
8       ``burst_valid`` high
======  ==================================================================

That is 8 cycles against a limit of 10 (62.4 ns at 7.8 ns), reported as
``erdy_latency_cycles``. Only the latency run prints it, since sign-off takes
the largest value over the runs. The latency run in sign-off's bench check of
the current RTL measures 8.

Timing ECO
----------

The 7.5 ns revision is made from the routed base database by ECO rounds, and
the same script closes the base where the flow leaves hold, slew,
capacitance or antenna misses. The RTL, the synthesized netlist, the
floorplan, macros, pins, power grid and clock tree stay as the base has them,
so ``make`` still rebuilds the base database, and ``make eco`` repairs a copy
of it as the flow variant ``eco``. Each round is proved against the base's
synthesized netlist and signed off as the level ``xhci_sched_eco``
(``signoff/xhci_sched_eco.toml``). That configuration restates the base's
limits with ``core_clk`` at 7.5 ns, 0.225 ns of setup uncertainty and
7.5 ns crossing bounds, and sets ``CORE_PERIOD`` to 7.5 in both modes. The
SDCs read the core period and the crossing bound from ``CORE_PERIOD``, which
is 7.8 ns when it is unset, so both revisions share one set of constraints.
``make eco-limits`` holds the ECO configuration to the limits file.

The ECO stage on the closed database first routes every net globally again
in a session of its own and starts its incremental route from those guides,
since the closure stage's placements left stored guides that miss moved
cells. Before ``repair_timing`` it gives each weak driver of a long net on a
path under the setup margin (more than 30 fF, an edge over 0.3 ns) a
``sg13g2_buf_8`` at its output. The run records First timing ECO round and
Second timing ECO round give the reasons and the results.

``make eco`` runs the stage three times: from the closed base into the
variant ``eco_first``, from that round's routed database into
``eco_second``, and from that into ``eco``. A round times the nets that it
changes on their global routes, and the rest on the start's extraction, so
sign-off, which extracts the changed nets as routed, can read less setup than
the round's view: on the closed base of ``3c172ee`` the second round ended at
+0.059 ns in its view and sign-off read -0.010 ns on its database, at one
endpoint (record Port-register skew of link_clk). Each later round starts from
an extraction of the round before, so it sees those misses as sign-off does,
and keeps 0.1 ns of setup in hand.

At most 4% of the standard-cell instances may be resized, added or moved.
We count the base's standard cells by LEF class: every instance of a master
of class CORE. Fill and decap cells (CORE SPACER), antenna diodes (CORE
ANTENNACELL) and the twelve SRAMs (BLOCK) are left out, and the kit has no
tap cells. The count below is the one that ``make eco`` prints at its start
on the closed base of the RTL of ``562860f`` with the flow of ``3c172ee``
(sign-off run ``full``): 78,435 of its 205,080 instances, the rest being fill,
diodes and the SRAMs. The closure stage that made that database added delay
cells and buffers to the 78,309 standard cells of the flow's routed database;
the ECO rounds start from the closed database, so its count is the base. The
goal below is renewed from that line whenever the base is rebuilt with another
flow or RTL.

====================================  ==========
figure                                value
====================================  ==========
standard cells of the base            78,435
4% of them                            3,137
====================================  ==========

The ECO level's goal ``eco_changed_pct`` is 100 x (``cells_added`` +
``cells_resized`` + ``cells_moved``) / 78,435, at most 4. New delay cells,
buffers and diodes count as added, and a resized cell that moves counts
twice.

Verification plan
-----------------

Models
~~~~~~

Two Murphi models are checked with rumur by ``make model`` (``models/run.sh``)
outside CI, on 4 threads, and each must give its verdict within five minutes.
Both are cut to the smallest size at which requests collide. They check
ownership, data, order and deadlock, and each counterexample below is a case of
the collisions run. ``models/run.sh variants`` turns off one design rule at a
time and passes only if rumur then reports the fault that the rule prevents.
The variants run on one thread, so that the search is breadth first and each
trace is a shortest one.

The ``flow_control`` model covers one root port at the level of messages. Two
bulk endpoints share one ready list, which behaves as one circular chain.
Endpoint 0 stays configured and takes at most one credit with a maximum burst
of one. Endpoint 1 can be rewritten by software to disabled, idle or ready and
takes up to two credits with a maximum burst of two. The port has two tags,
two host-buffer credits and room for one ring-empty update on its way to slot
A. Every message is taken in every state. A grant to a head that is not ready,
lacks work, credits or a host credit, or whose tag is in use, is an error, and
so is a completion for a tag that belongs to another endpoint. An ERDY, NRDY,
ACK or doorbell for a disabled context and a completion for a free tag are
dropped as the interface specification says. The model checks that an
endpoint is listed exactly when it is on the list, that every burst holds its
own tag, that a burst never exceeds the device or host credits, that an
endpoint that is ready with work and credits is listed, that no doorbell is
lost and that no endpoint that keeps wanting a burst is overtaken twice. The
device and software can fall quiet at any point, and an end state in which the
port has not drained is reported as a deadlock. It leaves out the cycle timing,
the chains of a list, the control list, ``seq`` and ``stream``, other ports,
``burst_ready`` back-pressure, the header FIFOs and the resets.

The ``context_pipe`` model runs the pipeline cycle by cycle with the rules of
the RTL as built. It has three contexts (0 and 2 in bank 0, 1 in bank 1) and
one list of two chains. At the start chain 0 holds 0 then 2 and chain 1 holds 1
alone, every context ready with two credits. It contains slot A from C1 to C4,
slot B from C2 to C4, four-entry write queues that drain when their bank has
no read, each bank's read-capture register and patch, the C3 merge with the
hold registers, the C4 bases, the four C5 write ports, the room rule with the
slot-A wait and the freeze, the head snoop and hit registers, S1 and S2 with round-robin over the
chains, grants that rotate a head, keep a single head resident or remove the
head with its last credit, drops with their link write, appends with their link
write, installation into an empty chain, and refills that are issued in the S2
cycle or wait and go later as their bank's candidate. C0 offers an ERDY (ready, two
credits), an NRDY (parked, no credits) or nothing in each cycle, on any
context, and at most four events in a run. Bursts are one packet long, and the
port always has a host credit and a free tag.

Beside the pipeline the model keeps the true value of every context, as a
machine that applies the same changes one at a time would hold it.

=========  ======================================================================
check      what it holds
=========  ======================================================================
data       Every operation at C4, every refill it installs, every head that S2
           takes and every write-back carry the true value. After every cycle
           the value that a read would give (head register, else SRAM with the
           queue and C5 laid over it) is the true value.
order      When the last pending write of a context drains, the SRAM word is
           the true value. No queue takes a fifth entry.
ownership  Every chain closes on its head through the true ``next`` fields, a
           context is listed exactly when it is in one chain, a resident head
           has no refill in flight and a pending head exactly one. S2 never
           grants an ineligible head nor drops an eligible one.
deadlock   A cycle that changes nothing while work is pending is reported, and
           every run must end with the pipeline, the queues and the chains
           empty.
=========  ======================================================================

The model leaves out doorbells, ring-empty updates, ACKs and register accesses,
heads that wait for host credits or tags, ``burst_ready`` back-pressure, the
control list, the other ports and six of the eight banks. It is also cut to
four events in a run. In trial runs with fewer events the state count grew 10
to 14 times with each event (16,905 states at two events, 236,239 at three), so
five events would run well past five minutes, and collisions that need five or
more slot-A operations in one run are not checked. On the model's earlier
form, with three-entry queues and one retried chain, one-off runs with a probe
assertion, which are not kept in ``models/run.sh``, showed that four events
reach a freeze, a C3 hold, a C4 base that absorbs C5, a patch hit, three writes
to one bank at C5, a full queue, a refill that waits and is picked later, an
append whose tail is a refill being installed, an append to a single resident
head, and head hits on a context installed in the same cycle by a refill or an
append. On the present form, such probes showed
slot A waiting, a freeze with an operation frozen at C3, a queue of four, and
a candidate that is blocked and one that goes. They also showed that two
chains never wait at once, so the choice between candidates of different
banks and the order within a bank are left to the testbench's rotation
traffic and ``make refill-bound``.

Results
^^^^^^^

From ``make model`` with rumur 2025.02.02 on 4 threads:

==================  ===========  ======  ========
model               states       time    result
==================  ===========  ======  ========
``flow_control``    8,385,624    108 s   no error
``context_pipe``    3,444,069    36 s    no error
==================  ===========  ======  ========

From ``models/run.sh variants`` on one thread, every variant fails as it must:

===============================  ==========================================  =======
rule turned off                  what rumur reports                          states
===============================  ==========================================  =======
doorbell flags                   a lost doorbell                             12,626
drained-write patch              a stale read at C4                          14,402
freeze                           a lost link write                           499,104
C3 hold register                 another read in the capture register at C3  1,294,381
slot-A wait                      a fifth write in a queue                    393,799
slot B kept off a counted drain  a fifth write in a queue                    393,827
S1 skip of the head under C3     a stale read at C4                          3,906
===============================  ==========================================  =======

Counterexamples
^^^^^^^^^^^^^^^

Cycles are numbered from the start of the run, and each step names what
happens in that cycle. W(x) is a full write of context x and L(x) a link write.

Lost doorbell, without the doorbell flags (message steps, not cycles):

#. An ERDY gives endpoint 0 one credit, and software posts a TRB and rings.
#. The doorbell sets ``work``, and the host returns a credit.
#. The grant takes tag T and the last credit, and the transfer engine runs the
   burst, reads the last TRB and finds the ring empty.
#. Software posts a TRB and rings again, and the doorbell sets ``work``.
#. The completion for T arrives, and its ring-empty update clears ``work``, so
   endpoint 0 is never scheduled although its ring holds a TRB.

Stale read at C4, without the patch:

#. C0 takes ERDY(1), and S1 picks chain 0.
#. S2 grants head 0 (credits 2 to 1) and rotates chain 0, so W(0) is issued.
   The refill of 2 reads bank 0, and ERDY(1) reads bank 1. C0 takes ERDY(0).
#. W(0) enters the queue of bank 0 while ERDY(0) reads bank 0, so the read
   does not include it.
#. Bank 0 is idle and drains W(0).
#. ERDY(0) is at C3. W(0) is in neither the captured word nor the queue.
#. ERDY(0) reads two credits at C4 instead of one.

The step listings of the next four are in the logs that ``models/run.sh
variants`` writes.

* Lost link write, without the freeze: the queue of bank 0 holds four writes,
  and two writes meet it at C5 with room for one after the drain, so the
  append link write is lost.
* C3 hold, without the hold register: a read issued just before a freeze is
  captured while an operation waits frozen at C3, which then reads the capture
  register again and finds another context's word.
* Fifth write in a queue, without the slot-A wait: the queue of bank 0 holds
  three writes and two more are at C5, and ERDY(0) reads bank 0, so the bank
  cannot drain.
* Fifth write in a queue, without slot B kept off a counted drain: the same
  cycle, with chain 0's retry candidate reading bank 0 instead. The model
  reaches this only with refills allowed up to a full queue, since at its size
  no more than three writes reach one bank in a cycle, so this variant raises
  that limit as well.

Stale read at C4, without the S1 skip of a head under C3:

#. C0 takes ERDY(1), and S1 picks chain 0.
#. ERDY(1) reads bank 1. S2 grants head 0, and S1 picks chain 1.
#. S2 grants head 1, which stays resident with one credit.
#. ERDY(1) is at C3, and its snoop hits head 1. S1 picks chain 1 again.
#. S2 grants the last credit of head 1 and removes it, while ERDY(1) at C4
   takes head 1's registers from the start of the cycle, which still show one
   credit and ``listed`` = 1.

Decisions
^^^^^^^^^

The models forced these rules, which the RTL follows:

* Each bank keeps a patch of the writes that drain to its captured row after
  the read, with one valid flag for ``next`` and one for the rest, and C3
  merges the captured word, the patch, the queue entries of that row and C5.
* An operation frozen in C3 keeps its merged word in a hold register, because
  a read issued just before the freeze overwrites the capture register. An
  operation frozen in C4 absorbs the C5 writes into its base in every frozen
  cycle, since they leave C5 as they enter a queue.
* The room of a bank is 4 minus its count, plus one for the drain when the
  queue is not empty and slot A does not read the bank. Slot A waits on a bank
  whose drain the writes need, and slot B is kept off a bank whose drain the
  room counts on. The writes that fit enter in port order (slot A, write-back,
  drop link, append link).
* A refill whose bank is taken waits, and waiting chains go as their bank's
  candidate in the cycles that the fresh S2 request does not use.
* S1 skips the heads under slot A at C3 and C4 and the chain in S2.
* A single head stays resident on a grant that leaves credits, with no
  write-back and no refill.
* Any accepted doorbell marks every allocated tag and the ring-empty update on
  its way to slot A, and a marked update changes nothing.

No disagreement between the context pipeline model and these rules was found at
this size. The ``flow_control`` model writes idle or ready to endpoint 1 only
while it is not listed, so it does not check writes to a listed context.

Reference model
~~~~~~~~~~~~~~~

A Python reference model implements this specification and the interface
specification at transaction level, cycle counts aside. It generates the
expected results of the directed cases in ``tests/cases``, which the testbench
reads.

Testbench runs
~~~~~~~~~~~~~~

The self-checking testbench is written from the specification by someone other
than the RTL's author. Each run has a watchdog, and the twelve runs together
stay under 40 seconds. All twelve pass in sign-off's bench check of the current
RTL.

=============  ===============================================================================
run            what it drives and checks
=============  ===============================================================================
workload       sustained traffic on all ports over eight banks, with doorbells, completions
               and host credits, printing ``event_rate_pct`` and ``burst_rate_pct`` and
               giving the activity for power
stream_one     one port streaming, a grant every cycle from one bulk list
stream_two     two ports streaming, grants to one port in consecutive cycles
latency        uncontended ERDY to ``burst_valid``, printing ``erdy_latency_cycles``
same_endpoint  back-to-back events on one endpoint, a hot bank that fills its queue
               and freezes the pipeline, twelve chains refilling against a hot bank
               (retry order), two control endpoints taking turns against a
               second port, and a refill held by a hot bank while no other chain
               waits, in either control chain of port 0
collisions     NRDY, ERDY and ACK meeting a grant or a drop, doorbells against ring-empty
               completions, register writes against events, a completion for a free tag,
               the model counterexamples, and in every chain an append that lands in the
               chain while its only head is granted and removed under an NRDY
park_revive    parking, dropping, revival and re-append, and chains of three on every list
               of every port, built while no port has a host credit, after which every
               endpoint gets exactly one burst, each chain in its append order and the
               chains of a list taking turns
credits        device, host-buffer and tag exhaustion, the burst length rule, host credit
               saturation, a ring-empty completion for a freed tag on every port, a
               doorbell swept across the cycle of a ring-empty update (the last doorbell
               that keeps ``work`` and the first that does not are two or more cycles
               apart, because ``db_ready`` is low in the update's cycle), ports with
               different host credits, each cutting a grant in one round, and three
               endpoints of one port granted in consecutive cycles on 5 to 20 host
               credits, each length the smaller of its device limit and the credits
               left, with none granted once they are spent, and on all 64 tags of every
               port a ring-empty completion that clears ``work`` with no doorbell since
               the grant and keeps it after one
backpressure   ``burst_ready`` low, a FIFO filled by a burst, full doorbell and completion
               queues
registers      all registers, the counts, ``CTX_CMD``, a read and a doorbell on the
               resident head of each of the 32 chains, and undefined addresses
reset_core     core reset alone in mid-traffic with bursts in flight, the credit count, an
               access in the first cycle after the sweep
reset_link     link reset alone in mid-traffic, a restart of exactly ``FIFO_DEPTH``
               credits, a header in the first cycle after release
=============  ===============================================================================

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check runs on each landing from the first one whose
testbench passes, and a surviving mutant gets a better test. Line and branch
coverage is judged from RTL freeze on. Excluded code is listed in the sign-off
configuration with its reason.

Three mutants of the current draw survive sign-off's mutant check, which
catches 27 of 30 (its bar is 26) and 20 of 20 in control logic. We know of no
input at the ports that shows any of them. Our own formal check (``make
mutant-proofs``) proves two of them equal to their original modules, and it
keeps the proofs of earlier survivors whose lines are unchanged.

* Two drop the reset of a tracker flop (``read_pending`` of tracker 1 and
  ``stale_completion`` of tracker 3). Their next value is zero in reset,
  because the completion input register is reset, so they differ only in the
  first cycle of a reset. The flops they feed (``result_valid`` and the
  ``STALE_CPL`` count) are held in reset in that cycle, and the index capture
  that ``read_pending`` also enables is loaded again before any result uses
  it. Only a reset shorter than a core cycle would show them, and the reset
  synchronizers rule that out in the functional mode (section Reset
  synchronizers). The check proves both with resets that change only right
  after a clock edge and last whole cycles.
* An earlier draw's survivor, whose line is unchanged, drops the reset of the
  second stage of the synchronizer that takes port 2's read pointer into the
  link domain. In a link reset that stage loads the
  first stage, which the reset holds at its reset value, at the next link
  edge. Until then its only reader, the credit return, is held off by the
  running flag that the same reset clears, and the link half's reset lasts
  whole link cycles. The check proves it on one intake FIFO with
  both synchronizers of ``link_rst_n``, with both clocks and the reset pin free
  in every step.
* One clears a bit of the OR that merges the hit head words into
  ``head_hit_word``, in the term of chain 12. It matters only when chain 12
  and a lower chain hit one slot-A operation, which needs one context
  resident in two chains. The check finds that case when the heads are free,
  and keeping every context in one chain at most rests on the links in the
  SRAM words, the ``listed`` bit and the refill addresses together, which no
  check of one module covers. This mutant stays a survivor.

The draw moves with the RTL. The RTL of the fourth timing round drew a mutant
that inverts bit 7 of the tail index from which an append links. Only the
third entry of a chain links through the SRAM word of a tail that is neither
the resident head nor a refill, and no run built a chain of three. The
park_revive run now builds chains of three on all eight lists and catches it.
The fifth round drew a mutant that inverts the doorbell flag of tag 54 of
tracker 0, and it survived, since no run checked the flag of that tag. The
integrated RTL no longer draws it. The credits run now checks the flag of every
tag of every port in both states, and it fails on that fault in a copy of the
RTL.

Own scripts
~~~~~~~~~~~

The project's short checks cover what sign-off does not measure. Each must
be seen to fail once on a bad input.

==============================  ==================  =================================================
check                           command             what it holds
==============================  ==================  =================================================
scan shift simulation           make scan-shift     a distinct pattern shifts through each of the 16
                                                    chains of the placed netlist (Verilator, cells
                                                    from the slow Liberty view)
four-state simulation           make four-state     no control output is unknown after reset has
                                                    acted (Icarus, on a Yosys-elaborated copy of
                                                    the RTL)
intake FIFO at every depth      make fifo-depths    one-bit Gray steps, data and credits at depths
                                                    8, 12, 16, 20 and 24
floorplan check                 make                utilization, keep-outs, pin sides, macro
                                check-floorplan     orientation, chains, routing layers, grid
workload on other seeds         make seeds          event and burst rates of at least 99% in the
                                                    workload run on seeds 2 to 21
events with one hot bank         make hot-bank       event and burst rates of at least 99% in the
                                                    rotation run with one hot bank (seeds 1 to 64,
                                                    at 7.8 and 7.5 ns, ``FIFO_DEPTH`` 8 and 24)
refill wait order               make refill-bound   in the rotation run with events to idle contexts
                                                    (seeds 1 to 6, at 7.8 and 7.5 ns), no chain goes
                                                    twice from a bank while another chain waits on
                                                    it, each bank's candidate is the first waiting
                                                    chain from its pointer, with 100 waits or more
                                                    a run and both rates at 99% or more (a monitor
                                                    bound into ``ready_lists``)
mutant proofs                   make mutant-proofs  mutants 1 and 25 and former mutant 6 equal
                                                    their original modules, mutant 15 and former
                                                    mutant 30 only
                                                    where the hit vector is one-hot,
                                                    and reachable and control mutants give
                                                    counterexamples (SymbiYosys)
RTL equivalence                 make rtl-equiv      the checkout's RTL keeps the registers of a git
                                                    revision (EQUIV_REVISION) with the same
                                                    next-state functions and SRAM inputs (Yosys,
                                                    SRAMs cut out)
insertion delay                 make                at most 3.0 ns on both clocks at the slow and fast
                                insertion-delay     corners, every flop and SRAM clocked, and the
                                                    port registers within 500 ps of their mean
                                                    clock arrival
routed scan shift               make                the scan shift simulation on the routed netlist,
                                scan-shift-final    with its clock tree, hold cells and fill
supply feed points              make                the sign-off configuration's feed points equal
                                power-sources       the crossings of the chip's TopMetal2 straps with
                                                    the routed database's TopMetal1 pins
ECO configuration               make eco-limits     the ECO level restates the limits file and the
                                                    base configuration, with only the 7.5 ns period,
                                                    its uncertainty, the crossing bound and the
                                                    workload's period changed
ECO power grid                  make eco-grid       every supply shape of the ECO's database equals
                                                    the base's
strict antenna deck             make                the kit's antenna deck, with a diode counted only
                                antenna-strict      at the layers that join it, finds nothing in the
                                                    ECO's GDS
==============================  ==================  =================================================

The base's checks on the routed database, the workload on other seeds and the
mutant proofs (about 19 minutes) stay out of CI, and the others run in CI. The
workload on other seeds has passed since the C1 rule changed (the run record
Workload on other seeds). ``make signoff`` runs all of the base's checks before
the sign-off run, and ``make signoff-eco`` runs the three ECO checks before the
ECO level's. Icarus cannot compile a variable index into a packed array
followed by a part select, which four RTL files use, so the four-state check
simulates the design as Yosys elaborates it.

The block is flat, so no flat timing across a hierarchy is needed.
