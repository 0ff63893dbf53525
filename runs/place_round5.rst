Timing round 5, not landed
==========================

A fifth RTL timing round was tried on top of commit 0f6c9d6 and measured with
``make placed-timing NUM_CORES=4``, each run in its own tree from an empty flow
folder, on the floorplan of that commit (80 um channels, trackers at the east
edge). Its changes register the C3 snoop matches a cycle ahead from the C2
index, give S1 a host-credit count without the freeze, keep a one-hot copy of
each head's next bank, register the write-queue row matches, gate the FIFO
output registers and rewrite the tracker's next-tag search and the arbiter's
winner. Every run kept the bench figures (99.29, 99.57, 8) and passed
sign-off's bench, coverage and mutant checks.

.. list-table::
   :header-rows: 1

   * - run
     - changes
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - cells
   * - round 4 (0f6c9d6)
     - --
     - -1.22
     - -165
     - 456
     - 135,428
   * - 1
     - snoop and credit compares, refill rows, FIFO gates, arbiter
     - -1.67
     - -256
     - 423
     - 134,867
   * - 2
     - plus tracker next tag and queue row matches
     - -2.45
     - -357
     - 898
     - 134,549
   * - 3
     - plus next-bank copies and a one-hot S2 port
     - -1.00
     - -118
     - 450
     - 137,382
   * - 4
     - plus three select rewrites
     - -1.27
     - -288
     - 867
     - 136,703
   * - 5
     - plus a per-port S2 grant flag
     - -1.66
     - -449
     - 1,428
     - 139,385

The RTL of run 3 was then placed again with the floorplan of commit 5cbcf3c
(120 um channels, trackers 100 um off the east edge) and gave -1.36 ns and
-610 ns. Round 4's RTL placed on the same floorplan at 8 threads, in the run of
the record Second global route, gave -1.44 ns and -236 ns. Between nearly
equal netlists one path family moved by up to 1.4 ns, so single runs cannot
rank these changes, and none of the runs shows a gain beyond that spread. The
round adds 316 flops and about 2,000 cells, so it was not landed. Its
structural steps stay the candidates for the next round, together with
predicting the freeze a cycle ahead, which feeds the arbiter, the bank reads,
the advance gates and the trackers' allocation in one cycle.
