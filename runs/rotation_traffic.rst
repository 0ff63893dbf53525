Rotation traffic
================

The workload run carries a second phase in which every context takes one
packet a burst, so every grant rotates its chain and needs a refill, while all
four links send ERDYs and ACKs at their full rate to contexts spread over the
eight banks (testbench, task ``rotation_phase``). The seed picks one of three
placements: random indices (a), exactly 14 granted contexts in every bank (b),
and random indices with the events sent to idle contexts (c). The figures below
are the lower of the mixed and rotation phases, from ``tests/workload_seeds.py``
on seeds 2 to 21 with ``FIFO_DEPTH`` 8.

Cause
-----

On the RTL of ``8c52a5e`` the rotation phase missed 99% on 17 of the 20 seeds
at 7.8 ns and on 12 at 7.5 ns. Two things lost the cycles.

A fresh refill whose bank is taken waits, and waiting chains were retried only
in cycles that the fresh request left free, one chain at a time, chosen a
cycle ahead. When that chain's bank was taken again, no other waiting chain
could go, even with its own bank free. With a grant in nearly every cycle the
free cycles are mostly those in which the fresh refill itself waits, so
waiting chains were served more slowly than they piled up, and S1 ran out of
resident eligible heads.

The other loss was the freeze. When slot A's bank had to drain for the C5
writes, the whole pipeline froze for a cycle, so the cycle cost a grant as
well as an event, and a three-entry queue on a bank that slot A reads often
filled again soon after.

Fix
---

We made three changes, all in ``context_pipe`` and ``ready_lists``:

* Every bank keeps one of the chains that wait on it as its candidate, chosen
  a cycle ahead. In a free cycle the first candidate whose bank is open goes.
  The candidate's row goes to its bank's address multiplexer directly, so the
  choice only drives the read enables.
* Slot A waits a cycle for a drain that the C5 writes need, and only writes
  that exceed the room with the drain freeze the pipeline.
* The queues have four entries, and a refill stays off a bank whose queue
  holds three writes or more.

Trials
------

The trial rows ran on working copies of the testbench while its rotation phase
was being finished. Only the rows of ``8c52a5e`` and of the chosen RTL ran on
the committed testbench (``24e9540``). Every trial has the per-bank retry and
the slot-A wait.

================================================  =========  =========  ========
RTL                                               events, %  bursts, %  one bank
================================================  =========  =========  ========
``8c52a5e``, 7.8 ns                               97.76      93.76      742
``8c52a5e``, 7.5 ns                               98.88      96.20
3 entries, refill needs an empty queue, 7.8 ns    99.20      99.28
the same, 7.5 ns                                  99.28      99.16
3 entries, refill off 2 or more, 7.8 ns           99.08      99.71
4 entries, refill needs an empty queue, 7.8 ns    99.48      94.00
4 entries, refill off 2 or more, 7.8 ns           99.56      99.48      749
4 entries, refill off 3 or more, 7.8 ns (chosen)  99.40      99.88      744
the chosen RTL, 7.5 ns                            99.60      99.81
the chosen RTL, ``FIFO_DEPTH`` 24, 7.8 ns         99.48      99.86
the same, 7.5 ns                                  99.64      99.29
================================================  =========  =========  ========

The rates are the least of the 20 seeds. One bank gives the cycles that the
same-endpoint run takes for 372 grants of a bulk list whose contexts sit in one
bank. With four entries, a refill that needs an empty queue starved on
variant c (94.00% on seed 11), because a bank that slot A keeps writing seldom
empties. Keeping refills off two or more entries cost the one-bank list 5
cycles in 372 grants. Three or more costs 2, which come from the slot-A wait
and the candidate that a bank loses for a cycle after it goes: the same list
took 744 cycles with three entries too.

The sign-off bench (seed 1, variant b) gives 99.86% events and 99.95% bursts
at 7.8 ns and 99.88% and 99.96% at 7.5 ns, with the ERDY latency at 8 cycles
on both.

Not checked
-----------

The rotation phase uses one-packet bursts only, and the bench's completion
model returns host credits in words of 31, so the completion port needs 32
words for 31 bursts. Above about 97% of bursts the completion backlog grows
through the window. The bench serves the port with the most bursts in flight
first and fails the phase if a port reaches 61 bursts in flight or runs out
of host credits, and no seed did. ``FIFO_DEPTH`` 24 was run as a probe on a
copy of the RTL with the parameter's default changed, since the bench cannot
override parameters.
