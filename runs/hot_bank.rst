Event rate with one hot bank
============================

The rotation run of the testbench spreads its contexts over the banks at
random, and with traffic of that kind one bank often carries 1.5 to 2 times
its share. We added variant d of the rotation run to hold that case: one bank,
drawn from the seed, holds 17 of the 112 granted contexts and 14 of the 64
idle event targets, and the other contexts go at random to the other seven
banks. As in variant c the links send ERDYs (80%) and ACKs with ``nump`` 16 to
31 to the idle targets in every link cycle with a credit. A granted context of
the port whose expected credits have fallen under 4, and that has no event in
flight, gets an ERDY with ``nump`` 16 to 31 instead, so that the lists stay
full (68 to 95 such ERDYs in a window of 2,500 cycles). ``make hot-bank`` runs
it on seeds 1 to 64 at 7.8 and 7.5 ns and at ``FIFO_DEPTH`` 8 and 24, and
fails any run under 99% events or bursts.

Cause
-----

Slot A waits a cycle when its registered operation wants a bank whose queue
needs to drain for this cycle's C5 writes. The arbiter holds that operation,
since it takes only when the register is empty or goes, so no operation of
another source can go in that cycle, even one whose bank is free. On the RTL
of ``d11d724`` the hot bank's queue fills often enough that slot A loses over
1% of its cycles in some placements. 5 of the 256 runs fail::

    7.8      8    34         0     98.92     99.80  FAIL
    7.8     24    17         2     98.76     99.76  FAIL
    7.8     24    59         7     98.92     99.76  FAIL
    7.5     24    34         0     98.20     99.72  FAIL
    7.5     24    64         5     98.96     99.68  FAIL
    FAIL: 5 of 256 runs

(period, depth, seed, hot bank, events %, bursts %). The burst rate stayed at
99.68% or more in every run.

Fix
---

Three changes were run on the same 256 runs, each on a copy of the RTL:

==========================================  ==========  =========  ===========  ==========
RTL                                         events,     events,    runs under   bursts,
                                            least       mean       99.5%        least
==========================================  ==========  =========  ===========  ==========
``d11d724``                                 98.20%      99.69%     52           99.68%
hot banks last in the arbiter               99.28%      99.93%     1            99.60%
refills kept off a queue of 2               99.24%      99.81%     13           99.80%
the same only while slot A holds an         99.24%      99.81%     13           99.84%
operation, 3 otherwise
==========================================  ==========  =========  ===========  ==========

The arbiter change marks a bank hot when its queue will be full in the next
cycle unless it drains now, and lets the arbiter take a request on a hot bank
only when no other request is present. It gave the best rates, and we built
it. Its placement read -1.16 ns (TNS -287.4 ns, ``scripts/placed_timing.tcl``
on the base variant's ``3_place.odb``), against -0.89 ns before, on the
arbiter's operation register and on the FIFOs' read data::

    u_event_arbiter.opa_index[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.20    8.35   -1.16 (VIOLATED)
    g_port[0].u_intake_fifo.read_data[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.19    8.26   -1.07 (VIOLATED)

The path starts at a FIFO's head register at the west edge, decodes the
head's bank after 1.4 ns of wire and buffers, and only then makes the choice
that selects the operation and pops the FIFOs. Before, the choice came from
the request registers alone. We stopped that build after placement.

Keeping refills off any queue of two writes (three before) was landed in
``828eafe`` and laid out to the routed base. CI then failed on the port-pause
level's bench, in ``pause_order``::

    BENCH FAIL [pause_order] t=32119000 cycle 4282: resume order: grant 9 in cycle 3938 went to context 844, expected 811

That run streams one list of port 2 alone, twelve contexts in six chains of
two, all of them in banks 2 and 6. Each grant's refill and write-back fall on
those two banks, a refill now waited on a queue of two, its chain missed its
turn and the next chain went first. No slot-A operation was involved. The
limit of two therefore applies only while slot A holds an operation
(``opa_valid``), which is when slot A can be kept waiting, and the limit of
three stays otherwise. With that, ``make hot-bank`` passes 256 of 256 runs,
and the base bench (one-bank list 372 bursts in 746 cycles), the port-pause
bench and ``make refill-bound`` pass (longest wait 397 cycles, seed 3 at 7.8 ns). The routed base of ``828eafe`` was
dropped, and the three revisions were built again (record Rebuild on the
refill queue limit). Neither kept change adds a register.

The first form of variant d sent a refresh ERDY to a low context whether or
not one was already in flight. That sent 500 to 1,370 ERDYs to granted
contexts in a window, and at depth 24 it overran the bench's limit of 64
candidate states per context, so those runs ended without figures. One ERDY in
flight per context keeps the refreshes near the share of the traffic that the
case calls for.

Open
----

The plan's figure of 1.5 to 2 times the average share is not checked on a
random placement: the random rotation variants a and c stay at the six seeds
of ``make refill-bound`` and the seed of the bench itself.
