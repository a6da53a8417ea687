Subscribers 128 to 640
======================

The slice RTL now takes any ``SUBSCRIBERS`` from 128 to 640. Before the
change a build above 256 stopped at the wheel's size check, because a link
word kept 7 address bits, and at 640 the groups of 40 subscribers gave index
errors in the eligibility unit. The change builds each bank from deeper
macros where one no longer holds it, takes the link macro of the next entry
into the link word, and gives the searches groups whose size is not a power
of two. The size is set once, in ``rtl/hqs_size_pkg.sv``, for the top and
every slice. The bank map lists the rules (*Hearst-HQS node-state bank
map*).

The block stays at 128 subscribers, and its layout is closed. The runs below
show that the 128 build is unchanged and what the larger sizes give. No
layout was run at any size.

The 128 build
-------------

The frozen RTL (commit 6d7cfc7) and the RTL of this change were each
synthesized at 128 with the same script and settings, four threads, the top
against the same slice timing view. You can repeat the slice comparison with
these commands:

.. code-block:: sh

   mkdir ../frozen && git archive 6d7cfc7 | tar -x -C ../frozen
   make -C ../frozen build/hqs_slice/synth.v
   make BUILD=build/new build/new/hqs_slice/synth.v
   cmp ../frozen/build/hqs_slice/synth.v build/new/hqs_slice/synth.v

.. list-table::
   :header-rows: 1

   * - Level at 128
     - Frozen RTL
     - This change
     - Netlist
   * - Slice
     - 70,627 cells, 13,565 registers, 24 macros
     - 70,627 cells, 13,565 registers, 24 macros
     - byte-identical, SHA-256 50d39373...b299
   * - Top
     - 23,562 cells, 6,468 registers
     - 23,562 cells, 6,468 registers
     - byte-identical, SHA-256 b980a88d...351f

Since the netlists are the same file, every macro, register and instance
name of the closed layout is unchanged. Only the synthesis hints differ,
because they are written from the RTL as read. The equivalence job was then
run on the final RTL against the 128 netlists of both levels, with the
netlist also standing in for the last one. Its first proof is the RTL
against the netlist:

.. code-block:: text

   slice: Verdict: EQUIVALENT (exit 0) ... mode replace ... boxes, compared at their pins alone: 24
   slice: equivalence: PASS for hqs_slice, RTL to synthesis to the last netlist
   top:   Verdict: EQUIVALENT (exit 0) ... mode replace ... boxes, compared at their pins alone: 6
   top:   equivalence: PASS for hqs_top, RTL to synthesis to the last netlist

The same job also proved the final RTL of each level equal to the routed
netlist of the closed layout (``6_final.v`` of a build whose synthesis
netlists have the two hashes above), RTL to synthesis to the routed netlist,
PASS for both levels.

The sign-off command's checks that CI runs on the RTL pass on the final RTL
at both levels: design (14 of 14 items) and bench (15 of 15), coverage (3 of
3; lines 96.7% and branches 95.0% in the slice, 96.8% and 95.5% in the top),
and the reset check. The mutant checks stay open with the counts of the
frozen RTL, 21 of 30 caught in the slice (3 more proved equivalent) and 18
of 30 in the top. The ``rtl`` and ``structure`` checks, run on the routed
DEF of the closed layout, pass at both levels (slice 7 of 7 items each, top
6 of 6 and 7 of 7).

A first version had the top pass ``SUBSCRIBERS`` to its slices, and the
slice's bench check found six overrides of the slice's parameters, so the
size moved to ``hqs_size_pkg``:

.. code-block:: text

   fail bench/parameters: 6 overrides of the design's parameters: rtl/hqs_top.sv:404 hqs_slice #, ...

Elaboration
-----------

Each size was read by Yosys with ``read_slang`` (slice and top), linted by
Verilator 5.046 (``--lint-only``, slice and top) and elaborated by synthesis
(slice). The final RTL was read from a copy whose size package holds the
size. The frozen RTL's results come from an earlier run of the same tools.

.. list-table::
   :header-rows: 1

   * - *S*
     - Frozen RTL
     - This change
   * - 128, 256
     - elaborates, the lint stops on a latch warning in the wheel
     - elaborates, lint clean
   * - 512
     - stops at the wheel's size check
     - elaborates, lint clean
   * - 600
     - not run
     - elaborates, lint clean
   * - 640
     - stops at the size check, and ``read_slang`` gives four index errors
     - elaborates, lint clean

The top's own check was seen to stop a build whose top takes a size that the
package does not hold (``read_slang`` with ``-G SUBSCRIBERS=512`` on a
package of 128):

.. code-block:: text

   rtl/hqs_top.sv:50:5: error: $error encountered: hqs_top: SUBSCRIBERS differs from the slices' hqs_size_pkg::SUBSCRIBERS

Synthesis warns of reads that can pass the end of a vector: five at 128,
256 and 512 (the same as the frozen RTL's) and ten at 640, the five more in
the eligibility unit, whose bitmaps of 640 lines and 40 blocks are not a
power of two long. No index of a subscriber that exists reaches past the
end, and where an index names none its result is not used, so no guard was
added.

Synthesis of the slice
----------------------

Each size was synthesized with ``make SUBSCRIBERS=S build/hqs_slice/synth.v``
in a build folder of its own, four threads, one size at a time. Make takes a
copy of the size package with the new value. Each netlist equals that of a
separate run on a copy of the sources, byte for byte. Slack is the synthesis
estimate of the layout at the slow corner, with ideal clocks and typical
memory views.

.. list-table::
   :header-rows: 1

   * - *S*
     - Cells
     - Registers
     - Area um2
     - Macros (256x64, 256x34)
     - Clock missed by
     - Run time
   * - 128
     - 70,627
     - 13,565
     - 24,048
     - 24 (15, 9)
     - 33 ps
     - 25 s
   * - 256
     - 93,536
     - 16,692
     - 26,904
     - 24 (15, 9)
     - 26 ps
     - 28 s
   * - 512
     - 141,242
     - 22,828
     - 35,280
     - 30 (15, 15)
     - 111 ps
     - 35 s
   * - 640
     - 166,247
     - 26,092
     - 50,219
     - 50 (29, 21)
     - 176 ps
     - 41 s

At 512 and 640 the worst paths end in the eligibility unit's committed
search (``u_eligibility.block_after_first``, also the latest path at 128)
and in the park queue.
The two paths from one memory into another were timed on their own, with
``report_checks -through`` the read data of the link or child macros after
the same synthesis:

.. list-table::
   :header-rows: 1

   * - *S*
     - Link read data to a link macro's enable or address
     - Child read data to the profile address
   * - 128
     - +11.5 ps (``u_wheel.u_link_3.u_macro/addr_in[1]``)
     - +459.4 ps
   * - 512
     - -27.4 ps (``u_wheel.u_link_4.u_macro/ce_in``)
     - +461.0 ps
   * - 640
     - -64.7 ps (``u_wheel.g_link_depth[2].g_bank[5].u_link.u_macro/addr_in[0]``)
     - +422.8 ps

The walker's path gains the macro mux of the read data and the macro
decode of the enable, and misses from 512 up in this estimate. The slice's
cell ceiling of 96,000 is passed from 512 up. The top gives 23,651 cells at
512 and 23,558 at 640, with the same 6,468 registers.

Bench runs
----------

The bench's twelve runs were run on the RTL at each size with ``make
bench-size SUBSCRIBERS=S``, outside CI, in four-state simulation. The bench
and model take the size from the size package. Three places assumed 128
subscribers or a size that 16 divides, and now follow the group size: the
dual-rate test placed its slow groups' subscribers at fixed numbers that
suit 8 subscribers a group, the weights test took the last group's first
subscriber as ``SUBSCRIBERS`` less one group, and the model's group size
was rounded down. All three are unchanged at 128.

.. list-table::
   :header-rows: 1

   * - *S*
     - Passed
     - Failed
   * - 128
     - 12
     - none
   * - 256
     - 11
     - ``test=weights``
   * - 512
     - 10
     - ``test=weights``, ``test=park_heavy``
   * - 600
     - 9
     - ``test=weights``, ``test=park_heavy``, ``test=workload``
   * - 640
     - 10
     - ``test=weights``, ``test=park_heavy``

The two misses come from the slice logic that this change leaves as it is.
The frozen slice RTL, with its top passing the size, misses
``test=weights`` the same way at 256, and with the size check taken out
misses both at 512 with the same figures:

.. code-block:: text

   CHECK FAILED cycle 23750: port 0 subscriber 429 got 3328 bytes of group 13's 12416, expected 2069
   CHECK FAILED cycle 5425: slice 0 takes 2.005 cycles per decision with parks on every decision

The bench parks subscribers of the upper half from ``SUBSCRIBERS`` / 2 on,
so its runs at 640 do not reach words 256 and up of the link banks. A
scratch copy of the bench with the burst test's first parked subscriber
moved to ``SUBSCRIBERS`` - 17 parked subscribers 623 to 638 and sessions
1,246 to 1,277 at 640, which use link macro 2 and node-state macro 1, and
passed (``BENCH PASS``, 528 decisions since the wake). It passed at 512 and
128 as well. That copy is not committed.

The ``test=weights`` miss is in the shares over the whole tree, in groups 13
and 15, from 256 up. Its own subscriber shares pass at every size (at 640,
subscribers 0, 1, 40, 41, 600 and 639 take 0.372, 0.130, 0.117, 0.130, 0.125
and 0.125 of the bytes against 0.375 and 0.125). The misses are all in
groups 12, 13 and 15, where one subscriber of weight 1 takes 3,328 bytes of
its group's 12,288 to 12,416, against a bound of 3,277 to 3,300 (a sixth of
the group, plus a tenth, two quanta and four packets). That miss has not
been traced to its cause.

``test=park_heavy`` puts port 0's 32 subscribers in one group from 512 up.
A trace of slice 0 at 512 shows a request every two cycles through the
measured 800 cycles, and one excess pick declined for want of group credit
(``deficit_short`` high for one cycle at cycle 5,249), so 399 commands come
out where 400 were due. The pick was in flight behind the end of the group's
turn, which the design declines by rule. With 8 subscribers a group at 128
the port's subscribers span four groups and the case does not arise.

``test=workload`` at 600 measures port 1 at 499 commands in 1,000 cycles. A
trace shows slice 1 raising ``cmd_valid`` 500 times in that window, so the
slice keeps its rate. Ports 0 and 1 share command lane 0, which is then
full, and one command of port 1 leaves the block after the window closes.

Open
----

* No floorplan, layout or timing with layout exists for a slice above 128
  subscribers. The larger slices pass the cell ceiling.
* The walker's next link read misses by 27 ps at 512 and 65 ps at 640 in
  the synthesis estimate and has no fix yet.
* ``test=weights`` from 256 and ``test=park_heavy`` from 512 fail, on the
  frozen slice logic as well, and ``test=workload`` at 600 fails on the
  window's edge. None of them is fixed here. The first two lie in the
  slice's scheduling logic, whose behaviour at 128 this change keeps, and
  the third in the bench's measurement.
* Elaboration and lint ran at 128, 256, 512, 600 and 640, and the lint alone
  also at 129, 200 and 300. The bench ran at 128, 256, 512 and 640 only.
