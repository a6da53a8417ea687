Release 1.1: functional ECO of the held-session mask
====================================================

Release 1.0 lost a decision slot when the two decisions ahead of a search
took the last classes of the session that the search picked. Release 1.1
fixes it by a functional ECO on release 1.0's routed slice. The frozen
``rtl/``, ``tb/``, ``flow/`` and ``constraints/`` are unchanged, so
``make flow`` rebuilds release 1.0's databases, and the ECO's RTL and
testbench changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``.
This record is run 37. Its sign-off runs are run 38.

The failing case
----------------

The in-flight case (``test=inflight``, specification, *Verification*)
holds session 4 of port 0 with one or two classes while as many decisions
draw them, in 72 trials. On release 1.0 it loses two slots, on the RTL and
on the routed slice netlist alike (``make inflight-run-release``,
``make inflight-netlist``)::

   CHECK FAILED cycle 6702: in flight, committed pass, fallback, 2 classes, offset 6: port 0 slot at cycle 6702 seen empty, expected session 5 class 0 (backlogged since cycle 6631, 36 classes backlogged); last commands session 4 class 0 (committed) at 6698 and session 4 class 1 (excess) at 6700
   CHECK FAILED cycle 7250: in flight, committed pass, fallback, 2 classes, offset 7: port 0 slot at cycle 7250 seen empty, expected session 5 class 0 (backlogged since cycle 7179, 36 classes backlogged); last commands session 4 class 0 (committed) at 7246 and session 4 class 1 (excess) at 7248
   [36112] committed pass, fallback, 2 classes: 14 trials, 2 slots lost at offsets 6 7
   FIGURE inflight_lost_slots 2
   BENCH FAIL

A trace of seed 29 of the workload run in the four-state simulator showed
the cause. The decision in cycle 3 had sampled one class of session 4 and
drawn it. A record for a second class was set in the cycle before the
search, so the mask kept the session in, as a record or restore always did.
The held decision in cycle 1 then took that second class, and the decision
behind it found none.

The fix
-------

The keep that a record or a restore gives the held session is cancelled
where the draw in cycle 3 was on that session and took the last class it
sampled (``drain_valid``). That is one term on the scalar keep signal of
each parity, ahead of its fan-out to the 128 lines of the held mask, and no
register is added. The slice micro-architecture gives the decisions in
flight and the masks (*Decisions in flight on one session*). The change was
reviewed before its RTL was frozen; rows E1 to E6 of the design review hold
the findings. E1, a restore that the draw had already counted, was tried as
a second term: the patched synthesis then drove the 128 lines from one new
inverter, and the routed ECO stood at -833 ps before repair, so E1 stays
open. E2 to E4 concern weight-0 classes and stay open.

With the patch, the in-flight case loses no slot on the RTL, the routed
ECO'd slice netlist (``make inflight-netlist``) and at both levels' bench
checks (run 38). The workload run gives 2.000 cycles a decision on every
seed from 1 to 100, in the four-state simulator (``make workload-seeds``
on the patched RTL) and in the sign-off build (its bench binary with
``+seed=N``); release 1.0 gave 2.004 on seeds 67 and 99 of the sign-off
build and seed 29 of the four-state simulator.

The ECO stage
-------------

``make eco`` runs it from release 1.0's routed slice
(``build/hqs_slice/6_final.odb``) into ``build/eco1``:

1. The patched slice RTL is synthesized with release 1.0's script. It gives
   69,672 cells against 70,627, because the synthesis draws the shapers'
   refill arithmetic anew after any change of the text.
2. ``eco/scan_table.tcl`` reads the routed slice's scan structure (each
   flop's master and chain source, through repair buffers) and
   ``eco/target_netlist.tcl`` lays it onto the patched synthesis.
3. ``eco/merge_netlist.py`` compares that netlist with the routed one
   register by register, takes the cones of every register that differs (a
   whole word at a time) from the patched netlist into the routed one, and
   repeats until the two are equal. Two rounds took 118 registers of the
   first search stages (``block_*``, ``member_*``), 7,471 cells, and the
   merged netlist was proved equal to the patched one.
4. ``eco/eco1.tcl`` has the routed slice take the merged netlist. Cells that
   still serve stay; the new ones are placed in free sites with every start
   cell locked, only the touched nets are routed again, and the change is
   timed on extracted wires. Where it misses, setup is repaired with the
   registers and the clock tree held, and only new and resized cells may
   move. ``flow/final.tcl`` then writes the database, DEF, netlist, SPEF
   and timing reports, and the usual rules make the GDS and views.

It changed the slice as follows (``build/eco1/hqs_slice/eco_changes.txt``):

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - added
     - 19: nine gates of the changed mask, five inverters, five tie cells
   * - removed
     - 2 (``_092429_``, ``_107936_``)
   * - resized by the setup repair
     - 13, of which 3 moved a few sites to fit
   * - rewired
     - 4
   * - nets routed again
     - 77
   * - cell area
     - 26,497 um2 before, 26,498 um2 after

No register was added, so the scan chains and the clock tree are as built.

Trials
~~~~~~

The stage took its form over these trials, all on the same start database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - the whole patched synthesis given to the layout
     - the flops lost their scan twins; 29,606 nets changed
   * - the patched synthesis with the routed scan structure
     - 248 cells added and 106 removed, most of them in the shapers'
       refill arithmetic, which the synthesis drew anew; -82 ps on
       extracted wires, -17 ps after repair with 726 buffers
   * - the merged netlist (step 3)
     - 19 added, 2 removed; -111.81 ps, on a path from the held subscriber
       through the changed mask into ``block_after_first[0]``
   * - repair of the ECO's own cells only
     - -94.08 ps
   * - repair that may resize start cells, hold repaired as well
     - +7.16 ps setup, but 691 hold buffers, although hold had met
   * - hold repaired only where it misses (the stage as kept)
     - +7.53 ps setup, +5.44 ps hold in the flow; 13 cells resized
   * - the patch with row E1's term as well
     - -833.14 ps before repair, 1,269 buffers in the repair, stopped

Timing, power and checks
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 35)
     - Release 1.1 (runs 37 and 38)
   * - slice setup, flow / sign-off
     - +22.81 / +29.62 ps
     - +7.53 / +19.05 ps
   * - slice hold, flow / sign-off
     - +5.44 / +4.94 ps
     - +5.44 / +4.94 ps
   * - top setup / hold, sign-off
     - +9.38 / +8.06 ps
     - +9.38 / +8.06 ps
   * - flat timing, worst setup / hold
     - +12.54 / +5.43 ps
     - +7.53 / +5.43 ps
   * - static IR drop, slice / top
     - 0.43% (2.99 mV) / 1.53% (10.7 mV)
     - 0.43% (2.99 mV) / 1.53% (10.7 mV)
   * - power, slice / block, sustained workload
     - 136.7 / 829.7 mW
     - 136.7 / 829.7 mW
   * - slice cell area / wire length, sign-off
     - 12,502.9 um2 / 731,255 um
     - 12,504.8 um2 / 731,368 um
   * - mutants, slice / top
     - 26 of 30 and 15 of 20 / 26 of 30 and 14 of 20
     - 26 of 30 and 15 of 20 / 26 of 30 and 14 of 20

The project's own checks pass on the ECO'd build (``make eco-checks``):
the floorplan and scan check on its placed cells (the routed slice without
fill), the routed-design check, the views read back with the bank map,
flat timing in both modes at both corners, the scan shift of all 28
chains, the clock report, the four-state reset check on the patched RTL,
the ECO'd slice netlist proved equal to the patched RTL, and release 1.0's
routed slice netlist still proved equal to the frozen RTL.

The sign-off command then ran whole on release 1.1's configurations with
``--record`` (run 38; ``signoff_excerpts.rst`` quotes every line). The
slice's frozen check held ports, pins, pin order, outline, clock tree and
the placement of every start cell but the five that the configuration lists
(the two removed and the three moved), and the goals held the in-flight
figure and the cells added::

   PASS  frozen       7 of 7 items passed, 494 s
           note: placement: frozen.except allows 5 changes
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hqs_slice-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 98 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS hqs_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check counts 114 nets rerouted, against the 77 that the ECO
stage lists as routed again. ``make eco-net-diff`` (``eco/net_diff.py``)
compares the nets of the ECO'd slice's final DEF with release 1.0's on the
build of run 37: 116 nets changed (17 added, 25 reconnected, 74 with the
same pins and new wires, none removed). Of these, 43 are not in the stage's
list, and 4 listed nets ended with their old wires (77 - 4 + 43 = 116).
The 43 are neighbours that the incremental detailed router took up and
wired again while it cleared its 11 and then 18 violations around the
touched nets (``5_4_eco.log``): the comparison puts every one of them
within 0.324 um (x plus y) of a wire point of a listed net or the origin of
a changed cell. The stage's report lists the nets it routed, not those the
router moved beside them. The sign-off command's figure of 114 was not
matched net for net with these 116. The top's frozen check found no change to its ports,
netlist, clock tree or logic.

The release run, one ``make signoff THREADS=8 RELEASE=--release`` from a
clean checkout, has not yet given SIGNOFF PASS at both levels (runs 39 to
41 in ``README.rst`` beside this one). On tag ``v1.1`` (run 39) ``make
signoff`` did not make the patched testbench and model, and nine checks a
level could not run. On tag ``v1.1.1`` (run 40) the build, the ECO and
every own check passed, the slice's ECO'd DEF came out byte for byte that
of run 37, and the slice gave SIGNOFF PASS under the release bars; the
top's run, side by side with the slice's, reached power, IR and levels
before the slice's report existed and ended in SIGNOFF FAIL with 27 checks
passed. Those three checks passed on the same build afterwards (run 41,
``--only``, outside the release bars). Tag ``v1.1.2`` orders the two runs
again; its release run has not been made.

Not checked: the ECO stage's handling of a new register (it stitches one
at the end of the shortest chain) ran on no design, since this change adds
none.
