Sign-off excerpts
=================

Lines from the sign-off command's reports of the checks that CI runs, on a
clean clone of commit d3a07c9 (RTL of commit 64df772), with the open items of
``signoff/pending``. No whole ``signoff run`` has been made yet, because the
layout is placed but not routed.

Function checks (``make test``)
-------------------------------

Both levels give the same bench result, since the slice is tested where it
stands in the top's testbench::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   OPEN  bench        13 of 15 items passed, 67 s
           fail run/test=workload: BENCH FAIL, after: CHECK FAILED cycle 2876:
             slice 0 takes 2.008 cycles per decision, above 2.0
           fail run/test=park_heavy: BENCH FAIL, after: CHECK FAILED cycle 3052:
             slice 0 takes 7.018 cycles per decision with parks on every decision
   SIGNOFF PARTIAL hqs_top (not signed off): 2 passed; open: bench

Mutants (``--only mutants``), both levels::

   OPEN  mutants      0 of 1 items passed, 250 s
           error run: with no mutant on, run test=workload of hqs_tb does not
             pass on the RTL as Yosys reads it: BENCH FAIL, after: CHECK FAILED
             cycle 2876: slice 0 takes 2.008 cycles per decision, above 2.0

The mutant check therefore judges no mutant until ``test=workload`` and
``test=park_heavy`` pass.

Early sign-off of the placed levels (``--early``)
-------------------------------------------------

Slice, ``build/hqs_slice/3_place.def``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 19 s
           note: only taps were judged, by the rows and by the 62434 of 62434 cells
   PASS  exceptions   3 of 3 items passed, 287 s
   PASS  constrained  19 of 19 items passed, 287 s
   PASS  sdc          20 of 20 items passed, 288 s
   SIGNOFF PARTIAL hqs_slice (not signed off): 5 passed

Top, ``build/hqs_top/3_place.def``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 18 s
           note: only taps were judged, by the rows and by the 28227 of 28227 cells
   PASS  exceptions   3 of 3 items passed, 172 s
   PASS  constrained  19 of 19 items passed, 172 s
   PASS  sdc          20 of 20 items passed, 173 s
   SIGNOFF PARTIAL hqs_top (not signed off): 5 passed

The whole CI job took 12 minutes 41 seconds on that clone, with an empty
home folder.
