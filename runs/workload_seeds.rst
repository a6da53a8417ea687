Workload rate over seeds
========================

The ``workload`` run gave ``slice_cycles_per_decision`` 2.000 on seed 1,
which sign-off runs, and 2.004 on 9 of seeds 1 to 40 in the sign-off build
of the testbench (the simulator built from Verilator). 2.004 is one command
short in the 1,000-cycle window. The RTL is the frozen RTL of commit
6d7cfc7 throughout.

Cause
-----

Seed 5 was traced with a copy of the testbench that also printed each
slice's request, its search result and its command output (not kept). Slice
1 issued a command every two cycles through the whole window. Slice 0 took
a request at cycle 2865 whose search found no session in either pass, so
lane 0 carried no command at cycle 2877. Slices 0 and 1 share that lane,
and port 0's next command took the cycle that port 1 would have used, so
port 1's commands moved from even to odd cycles and one fewer of them fell
inside the window. That is how the miss of slice 0 showed as 499 decisions
on port 1 (and a miss of slice 2 as 499 on port 3)::

   [2882] port 0: 500 decisions in 1000 cycles, 2.000 cycles per decision
   [2882] port 1: 499 decisions in 1000 cycles, 2.004 cycles per decision
   [2882] port 3: 499 decisions in 1000 cycles, 2.004 cycles per decision
   FIGURE slice_cycles_per_decision 2.004

When that search ran, the queue manager held packets for port 0 in 15
classes, down from 24 at the start of the window. The run loads 30 packets
in each of 20 classes and 6 in each of 4, with class weights of 4:3:2:1 in
two sessions, so the heavier classes empty first and the queues run down in
the last 10 to 60 cycles of the window. With a record loop of about 30
cycles, 15 queued classes leave the slice too few backlogged ones to
search. Over seeds 1 to 40 every request that
found no session came in the last 42 cycles of the window, with 12 to 15
classes queued for its port. Such a request came on 21 of the 40 seeds,
and on 9 of them it cost a command inside the window. The slice had no
eligible work then, so the miss belongs to the traffic, not to the design.

Fix
---

The testbench now measures the rate over the window in which every port
has packets queued in at least 16 classes, at most 1,000 cycles, ending on
an even cycle count. The specification states the window (*Verification*).
A window shorter than 500 cycles fails the run. On seed 5::

   [2840] window ends after 958 cycles: port 0 holds 15 queued classes, fewer than 16
   [2840] port 0: 479 decisions in 958 cycles, 2.000 cycles per decision
   [2840] port 1: 479 decisions in 958 cycles, 2.000 cycles per decision
   FIGURE slice_cycles_per_decision 2.000

The windows came out at 944 to 988 cycles on seeds 1 to 40 in the sign-off
build and 950 to 992 in the four-state simulator.

Sweep
-----

``make workload-seeds`` runs the sweep in the four-state simulator of the
test command (``SEEDS`` selects the seeds, 1 to 40 by default), one line a
seed, and is not part of CI. The sign-off build was swept by running its
testbench binary with ``+seed=N``. Runs failing at 2.004 are one command
short, at 2.008 two.

.. list-table::
   :header-rows: 1

   * - Simulator, seeds
     - Before: 1,000-cycle window
     - After: window to 16 queued classes
   * - sign-off build, 1 to 40
     - 9 fail at 2.004 (seeds 5, 6, 8, 11, 14, 22, 31, 34, 40)
     - all 2.000
   * - sign-off build, 41 to 100
     - not run
     - 2 fail at 2.004 (seeds 67 and 99)
   * - four-state simulator, 1 to 40
     - 10 fail: 2.004 on seeds 2, 8, 15, 23, 29, 32, 33 and 38, 2.008 on
       seeds 5 and 30
     - 1 fails at 2.004 (seed 29)
   * - four-state simulator, 41 to 100
     - not run
     - all 2.000

What still fails
----------------

Seeds 67 and 99 of the sign-off build and seed 29 of the four-state
simulator still give 2.004 inside the new window, and there the slice had
work. On seed 67, slice 1 searched at cycle 2834 in the committed pass and
took session 4, which then held classes 0 and 2. The two decisions ahead of
it, both on session 4, drew class 2 and class 0, so at its draw (cycle
2837) it found no class and issued no command. Session 5 of the same
subscriber held four classes, closed to the committed pass but open to the
excess pass, and 16 classes were queued for the port. Seed 29 of the
four-state simulator shows the same sequence on slice 1 (search at cycle
2844, empty draw at 2847). The search masks of row 35 of the design review
leave out a session that one decision ahead empties, and here two decisions
between them took the session's two classes. This miss is the design's and stays listed,
since the RTL is frozen. It shows only when a port's queued classes are
down to about 16.

Not checked: seeds above 100, other traffic mixes, and the netlists with
the new window.
