Workload on other seeds
=======================

The workload run of the testbench measures the event and burst rates on the
bench's own seed, 1, which gives the figures that sign-off reports. ``make
seeds`` (``tests/workload_seeds.py``) repeats the same run on seeds 2 to 21,
prints both rates of every seed with their minimum and median, and fails when
either rate is under the specification's 99% on any seed. On commit
``ec0487c``, whose RTL is that of ``0dc2c64``, two seeds miss on the event
rate::

    seed   7  event_rate_pct  98.67  burst_rate_pct  99.29  BENCH FAIL
    seed  21  event_rate_pct  98.95  burst_rate_pct  99.24  BENCH FAIL
    20 seeds: event_rate_pct minimum 98.67 median 99.38, burst_rate_pct minimum 99.24 median 99.67
    FAIL: seed 7 event rate 98.67% is below 99%
    FAIL: seed 21 event rate 98.95% is below 99%

The target was also seen to fail on the RTL change proposed below, which
passes at 99%, when given ``--threshold 99.9``. It then names every seed under
99.9%, seed 19 at 99.24% among them, and exits with status 1.

Where the cycles go
-------------------

``make seeds SEEDS_ARGS=--trace`` binds ``tests/stall_monitor.sv`` into the
design and prints every cycle in which a FIFO holds a header and the arbiter
pops none, with the queue counts and the C5 writes of each bank. In the
2,101-cycle window of seeds 7 and 21 every such cycle is of one of two kinds.

* A freeze. The C5 writes to one bank exceed its queue room
  (``bank_overflow`` in ``context_pipe``), so C1 to C4 and the scheduler hold.
  In cycle 4109 of seed 7, for example, bank 7 holds three entries while
  slot A's write and an append link both go to bank 7.
* A C1 hold. Slot A's operation targets a bank whose queue holds three
  entries, and ``opa_ready`` is low because its term
  ``(opa_banks & queue_at_depth) == '0`` is false. The operation waits in the arbiter's
  register and nothing else stops. No C5 write goes to that bank in such a
  cycle, because one would freeze the pipeline instead, so the read would
  leave the queue at three entries and overflow nothing.

===========  ============  =======================================================================
seed         lost cycles   cycles and banks
===========  ============  =======================================================================
7            15 freezes    3782 (bank 1), 4109, 4110, 4113 (7), 4202, 4207, 4209 (2), 4408, 4409
                           (3), 4547 (4), 4613 (2), 4908, 4909 (0), 5297 (2), 5393 (6)
7            13 C1 holds   4112 (bank 7), 4313 (5), 4407 (3), 4427 (0), 4619 (2), 4634 (3),
                           4759 (4), 4898 (0), 5173 (7), 5357 (3), 5435 (5), 5533 (2), 5777 (4)
21           16 freezes    3886 (bank 2), 4141 (3), 4245 (1), 4336 (2), 4443, 4445 (3), 4727,
                           4826 (0), 4991 (2), 5067, 5130 (6), 5147 (5), 5172 (2), 5238, 5240 (1),
                           5249 (3)
21           6 C1 holds    4467 (bank 4), 4555 (6), 4729 (0), 4946 (3), 4998 (0), 5667 (7)
===========  ============  =======================================================================

That is 28 and 22 lost cycles, or 98.67% and 98.95%. The other seeds lose
the same two kinds of cycle, only fewer of them.

The traffic is spread over the eight banks as the specification's workload
requires. In the window of every seed from 2 to 21, each bank takes 11.4% to
13.6% of the slot-A reads and 11.3% to 13.7% of the C5 writes, and seeds 7 and
21 lie inside that range (12.2% to 13.0% and 11.4% to 13.1% of the reads). The
generator is therefore not at fault. Its idle fillers, ACKs sent only when no
context has credits to use, all fall in banks 1, 3 and 7, but a whole run sends
7 of them on seed 7 and 15 on seed 21, and we left the generator as it is.

Proposed RTL change
-------------------

In ``context_pipe`` we propose to drop the ``queue_at_depth`` term from
``opa_ready``, which leaves ``init_done && !freeze``. A read of a bank whose
queue is full then proceeds in any cycle that brings no C5 write to that bank.
A cycle that does bring one already freezes, because ``bank_overflow`` of a
bank that slot A reads is ``drain_needed``, so the queue still drains whenever
a write needs its room. ``refill_blocked`` keeps the term, so slot B stays off
a full queue. The specification's section Write queues and patches says that
a read to a full queue waits, and the context pipeline model follows it, so
both would change with the RTL. In a copy of the model with slot A's C1 rule
changed the same way (``take_a`` without its queue test), rumur finds no
error in 2,447,843 states (2 threads, 72 s).

We measured the change first on a copy of the RTL outside the repository,
before it landed in ``55c18a7``. Sign-off's bench and coverage checks pass on the
copy, 16 of 16 and 3 of 3 items, with ``bench_event_rate_pct=99.52``,
``bench_burst_rate_pct=99.57`` and ``bench_erdy_latency_cycles=8``. The
seeds give:

=====  ===========  ===========  ===========  ===========
seed   event now    burst now    event with   burst with
                                 change       change
=====  ===========  ===========  ===========  ===========
2      99.38        99.43        99.76        99.76
3      99.00        99.48        99.76        99.81
4      99.43        99.67        99.76        99.76
5      99.33        99.71        99.71        99.71
6      99.48        99.76        99.62        99.67
7      98.67        99.29        99.24        99.24
8      99.19        99.38        99.86        99.86
9      99.48        99.86        99.43        99.48
10     99.52        99.67        99.71        99.71
11     99.62        99.86        99.86        99.90
12     99.38        99.76        99.67        99.67
13     99.81        99.90        99.90        99.90
14     99.43        99.71        99.52        99.52
15     99.38        99.71        99.71        99.71
16     99.29        99.57        99.76        99.81
17     99.43        99.67        99.76        99.76
18     99.24        99.57        99.71        99.71
19     99.48        99.90        99.24        99.29
20     99.14        99.62        99.76        99.76
21     98.95        99.24        99.48        99.48
=====  ===========  ===========  ===========  ===========

The minimum event rate rises from 98.67% to 99.24% and the median from 99.38%
to 99.71%. On seeds 22 to 101, run the same way outside the target, 7 of 80
seeds miss now (lowest 98.38%) and none with the change (lowest 99.05%). With
the change the only lost cycles left are freezes, 16 on seed 7 and 11 on seed
21.

We also tried counting every non-empty bank's drain in a frozen cycle, since
no read is issued then. Alone it lowered the median event rate to 99.22% and
four seeds missed, and together with the change above it altered nothing, so
it is not proposed.

What was not checked
--------------------

The change was not synthesized or timed. It removes a term from
``opa_ready`` and adds no path. A fourth queue
entry, which would also absorb the write bursts behind the remaining freezes,
was not measured. The seed runs build the bench with little C++ optimization
and without sign-off's random initial values. On seed 1 they give the same
99.29% and 99.57% as sign-off's bench check.

Integrated RTL
--------------

The change proposed above landed in ``55c18a7``, so ``opa_ready`` is now
``init_done && !freeze``, and commit ``2edcc4e`` joins it with the fifth RTL
round, the event arbiter round and the trackers' store registers. ``make seeds
NUM_CORES=3`` on ``2edcc4e`` passes on every seed, in 128 s::

    seed   7  event_rate_pct  99.24  burst_rate_pct  99.24  BENCH PASS
    seed  19  event_rate_pct  99.24  burst_rate_pct  99.29  BENCH PASS
    20 seeds: event_rate_pct minimum 99.24 median 99.71, burst_rate_pct minimum 99.24 median 99.71
    PASS: workload rates at least 99% on 20 seeds

The same target on ``c34dd7b``, whose bench differs only in the credits run,
printed the same lines for every seed. Each of the 20 seeds gives the same two
rates as the copy of the RTL measured above with the change, so the other
changes of the integrated RTL moved no cycle of the workload. On the bench's own seed, sign-off's bench check of
``2edcc4e`` reports 99.52% and 99.57%. With every seed at 99% or more, the row
of this target is gone from ``signoff/pending``.

==================================  ===============  ===============
figure (seeds 2 to 21)              ``0dc2c64``      ``2edcc4e``
==================================  ===============  ===============
event rate, minimum                 98.67%           99.24%
event rate, median                  99.38%           99.71%
burst rate, minimum                 99.24%           99.24%
burst rate, median                  99.67%           99.71%
seeds under 99%                     2                0
==================================  ===============  ===============

The remaining lost cycles were not traced on this RTL, and seeds 22 to 101
were not run on it.
