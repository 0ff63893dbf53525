xhci_sched design review
========================

Before design work the plan was reviewed by reviewers who had no part in it
and read only the requirements and the plan, working concrete cases through
it, and a second reading of the plan later found cases C1 to C5. The workload
run of the testbench then found B1 in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four ports each have eight ready bulk endpoints. Every grant moved the
       head to a tail that was not resident, which cost slot B a write-back, a
       link write and a refill, so bursts came one cycle in three.
     - serious
     - Each list is split into circular chains (six bulk, two control) with
       only the heads resident. A grant costs one write-back and one refill,
       and the chains refill in parallel.
     - workload (``burst_rate_pct``), stream_one, park_revive (chains of three),
       context_pipe model
   * - R2
     - An NRDY parks head E at C4 while S0 still holds E eligible, and S1
       grants a parked endpoint in the next cycle. An ERDY meeting a drop
       leaves E ready but unlisted, and an ACK in the S2 cycle loses its
       credits or the grant's decrement.
     - serious
     - S0 registers eligibility after every update of its cycle. S1 skips a
       head that the slot-A operation in C3 or C4 hits, so S2 and slot A never
       change one head in one cycle, and a later event finds the grant's
       write-back or the updated head.
     - collisions (including an NRDY on a head in its own S2 cycle), context_pipe
       model
   * - R3
     - A read entering C1 finds its bank written at C5 by the event four
       cycles ahead and stalls. With uniform banks one read in eight stalls,
       so intake tops out near 89%.
     - serious
     - Each bank has a posted write queue, of four entries since the rotation
       repair. Reads take the bank first, writes drain in free cycles, and
       forwarding searches the queues. While slot A holds an operation,
       refills stay off a queue of two writes, so that a busy bank drains.
     - workload (``event_rate_pct``), same_endpoint (back-to-back and hot
       bank), ``make hot-bank`` (rotation run with one hot bank)
   * - R4
     - Port 0 is empty with both pointers at 10 and all 16 credits out. A core
       reset moves the read pointer to 0, the link side counts 22 freed
       entries and 38 credits cover 16 entries. After a link reset the core
       sees a stale write pointer and replays an entry.
     - serious
     - FIFO pointers, synchronizers and the pending count are reset only by
       ``link_rst_n``, in both domains. The link layer restarts at zero and
       gets ``FIFO_DEPTH`` credits once both halves are released. A core reset
       only stops the read side until the sweep ends.
     - reset_core, reset_link
   * - R5
     - Port 0 has 2 host credits and endpoint E has 8 device credits and a
       maximum burst of 8. A burst of 8 overruns the host buffers, or E waits
       for 8 host credits at the head and starves its chain.
     - serious
     - The burst length is the smallest of device credits, ``max_burst`` + 1
       and host credits, and eligibility needs one host credit.
     - credits (including two ports with different host credits)
   * - R6
     - A core reset hits with 40 bursts in flight. After the sweep an old
       completion for tag 0 retires the new burst on tag 0, clears ``work`` on
       the wrong endpoint and lets tag 0 be issued twice.
     - serious
     - A completion for a free tag is dropped, counted and changes no context.
       The transfer engine is reset with ``core_rst_n``.
     - credits (free tags, and a ring-empty completion for a freed tag on
       every port), reset_core (bursts in flight)
   * - R7
     - An ACK for resident head X is at C1 when S2 grants X and rotates it
       out. At C4 the ACK reads X's stale SRAM word, and the write-back that
       follows overwrites the ACK's credits.
     - serious
     - A leaving head's write-back is issued from C4 in the cycle it leaves,
       with every update of that cycle, so later operations forward from it.
     - collisions, context_pipe model
   * - R8
     - A granted port was masked for three cycles. With ports 0 and 1
       streaming, two cycles in three carry a grant, and one port alone gets
       one in three.
     - serious
     - S1 grants any eligible head, with host credits and tags counted net of
       the grant in S2, so one port is granted in consecutive cycles from
       different chains.
     - stream_one, stream_two, credits (consecutive grants on a port with
       few host credits)
   * - R9
     - Trackers 0 and 1 side by side need 1,569 um against 985 um of east
       half. Spread over the bank column they leave about 1,160 um for a
       column that needs 1,270 um.
     - serious
     - Trackers stand as facing pairs in the east corners, 0 over 1 and 3
       over 2, the FIFO band is narrowed, and the floorplan script fails when
       the macros do not fit.
     - floorplan check, sign-off macros check (passes in the record First sign-off run)
   * - R10
     - The hold estimate counted only the 856 bank pins. The 548 tracker pins
       need the same 1.0 to 1.2 ns of hold on data and mask at the slow
       corner.
     - minor
     - The budget covers 1,404 pins with 1,650 to 3,300 delay cells, placed in
       the channels.
     - the run record First clock tree (15 delay cells on 12 SRAM inputs,
       with the SRAM clocks hung early), sign-off hold slack (three bank-0
       inputs miss by up to 0.02 ns at the fast corner in the record First
       sign-off run)
   * - R11
     - At ``FIFO_DEPTH`` 24 the link domain holds 3,840 storage flops. With
       chains of at most 450 that takes nine chains, and the seven left cannot
       hold the core flops.
     - minor
     - Chain lengths are balanced from the synthesized flop count of each
       domain.
     - floorplan check (chain balance), scan shift simulation
   * - C1
     - An operation reads bank b while an older write to its context waits in
       b's queue. The write drains in the next cycle, so at C4 the operation
       finds it neither in its read data nor in the queue and writes back a
       word without it.
     - serious
     - Each bank keeps a patch of the writes drained to its captured row since
       the read. C3 merges the captured word, the patch, the queue entries for
       the row and the C5 writes, field by field, into the C4 base. C4 adds
       the C5 writes of its own cycle or takes the head registers.
     - context_pipe model, same_endpoint (back-to-back and hot bank),
       collisions
   * - C2
     - On a hot bank with a full queue, slot A's C5 write, a write-back and a
       link write arrive in one cycle. The queue has no room, and a write is
       lost.
     - serious
     - A C1 read to a full queue waits. When a bank's C5 writes exceed its
       room, C1 to C4 and S0 to S2 freeze, the writes that fit enter in port
       order and the rest wait at C5. No read is issued in a freeze. Held
       operations keep their words exact through the patch, a hold register
       at C3 and the base at C4.
     - context_pipe model, same_endpoint (hot bank)
   * - C3
     - The transfer engine finds E's ring empty, the ring manager adds work
       and rings E's doorbell, and then the ring-empty completion arrives. Its
       update clears ``work`` and E is never served again.
     - serious
     - Each tag in flight has a doorbell flag set by any accepted doorbell,
       and ring-empty updates on their way to C4 are flagged the same way. A
       flagged update changes nothing.
     - flow_control model, credits (a doorbell swept across the update's
       cycle)
   * - C4
     - ``link_rst_n`` asserted asynchronously resets the link-side write
       pointer while the core half still runs. The core synchronizer samples
       a multi-bit jump and pops entries that were never written, which
       corrupts contexts that the link reset must keep.
     - serious
     - Both resets are asserted and released synchronously in each domain by
       plain flop chains, two stages in the core and three in the link
       domain, so the core half is in reset before the link pointer change
       can reach it.
     - reset_link, reset_core, sign-off crossings check (passes in the record First sign-off run)
   * - C5
     - At ``FIFO_DEPTH`` 12 pointers counting 0 to 23 wrap from Gray 11100 to
       00000. A synchronizer catches a mix of the two and the core pops an
       entry that was never written, or the link side returns false credits.
     - serious
     - Pointers count over the middle 2 x ``FIFO_DEPTH`` codes of a reflected
       Gray sequence (4 to 27 at depth 12), so the wrap changes one bit at any
       depth from 8 to 24.
     - fifo-depths test (one-bit steps, data and credits at depths 8, 12,
       16, 20 and 24), workload and backpressure at the chosen depth
   * - B1
     - With two-entry write queues the workload run measured an event rate of
       96.67%, below the target of 99% (the design specification, section
       Throughput). Up to four writes reach one bank's queue in a cycle, and
       slot A loses cycles to reads held by full queues and to freezes.
     - serious
     - Each write queue has three entries (``QUEUE_DEPTH`` = 3 in
       ``context_pipe``). The workload run then measures an event rate of
       99.24% and a burst rate of 99.52%.
     - workload
