Runs
====

Every layout run that decided something is listed here, newest last, with a
short record below. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV on cells and nets, 10% on the memories (typical views only, so every
figure that passes through them is an estimate), the specification's 26 ps
setup and 8 ps hold uncertainty, ideal clocks and placement-estimated wires.
No run has been routed yet, so there is no overflow or DRC count from
detailed routing, and the early sign-off (``signoff run --early``) is the
only sign-off run so far.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS ps
     - TNS ns
     - Hold ps
     - Cells
     - Area um2
     - Utilization
   * - 1
     - hqs_slice
     - first complete slice, 512 subscribers
     - global placement stopped (GPL-0301)
     - -355 (synthesis estimate)
     - n/a
     - n/a
     - 146,207
     - 18,374 cells + 13,909 memories
     - 130% of free rows
   * - 1d
     - hqs_slice, 270 x 243 um trial core
     - as run 1
     - detailed placement
     - -213
     - -772
     - -6.6
     - about 150,000
     - 35,841
     - 55%
   * - 3
     - hqs_slice
     - eligibility writes sharing decoders
     - detailed placement
     - -487
     - -843
     - -8.3
     - 103,153
     - 29,184 with memories
     - 86%
   * - 5
     - hqs_slice
     - second slice round in progress, 512 subscribers
     - global placement stopped (GPL-0301)
     - -58 (synthesis estimate)
     - n/a
     - n/a
     - 111,341
     - 28,611 with memories
     - 104% of free rows
   * - 5t
     - hqs_top, slice views from the slice floorplan
     - top complete
     - detailed placement
     - -17
     - -0.04
     - -5.8
     - 27,844 placed
     - n/a
     - strip
   * - 8
     - hqs_slice, 128 subscribers
     - eligibility in vector form
     - detailed placement
     - -51.05
     - -0.18
     - -8.4
     - 68,772 at synthesis
     - 24,766 with memories
     - 73%
   * - 8t
     - hqs_top, views of the run 8 slice
     - as run 8
     - detailed placement
     - -191.62
     - -2.58
     - -6.2
     - 23,671 at synthesis
     - n/a
     - n/a
   * - 9
     - hqs_slice
     - as run 8
     - repair again after legalization
     - +26.64
     - 0
     - -8.4
     - n/a
     - 24,672
     - 73%
   * - 9t
     - hqs_top
     - as run 8
     - pin registers in regions over their slices
     - +56.66
     - 0
     - -6.5
     - n/a
     - n/a
     - n/a
   * - 10
     - hqs_slice
     - slice round 2 in progress
     - hold repair added
     - +28.68
     - 0
     - +0.36
     - 65,493 at synthesis, 69,171 placed
     - 24,426
     - 71.8%
   * - 13
     - hqs_slice, clean copy, CI flow half
     - slice round 2 complete
     - detailed placement, early sign-off, equivalence
     - +43.75
     - 0
     - +0.98
     - 58,072 at synthesis (11,705 registers)
     - 23,825 with memories
     - 70.04%
   * - 13t
     - hqs_top, clean copy, CI flow half
     - as run 13
     - detailed placement, early sign-off, equivalence
     - +56.36
     - 0
     - +3.10
     - 23,755 at synthesis (6,468 registers)
     - n/a
     - n/a
   * - 14
     - both levels
     - as run 13
     - ``make THREADS=8 flow`` with the open items, pictures; SLVT 21.0% (slice) and 17.8% (top) of placed cells
     - as run 13
     - 0
     - as run 13
     - 61,842 placed (slice), 27,946 placed (top)
     - n/a
     - 70.04%
   * - 15
     - both levels
     - commit 64df772 (weighted excess pass, workload search mask)
     - ``make THREADS=6 flow``, pictures; SLVT 19.4% (slice) and 17.4% (top) of placed cells
     - slice +53.08 (-11.72 on global routes), top +41.36 (+11.78)
     - 0
     - slice +0.86, top +3.39
     - slice 58,480 at synthesis (11,720 registers), 62,434 placed; top 23,798 at synthesis, 28,227 placed
     - slice 23,894 with memories
     - 70.2%

Records
-------

Run 1: the slice does not fit
  The first complete slice synthesized to 146,207 cells with 20,035
  registers, three times the planned 48,000 cells. The eligibility unit held
  59% of them (86,732 cells), because each of its run-time indexed writes
  into the 4,096-bit backlog vector and the open bits decoded its own index
  over every bit. After the scan swap the movable cells needed 20,154 um2
  against 15,504 um2 of free rows, and global placement stopped at 130%.
  Run 1d placed the same netlist on a larger trial core only to read its
  paths (worst -213 ps: the wheel's wake-time adders and the address paths
  of its memories).

Runs 3 to 5: 512 subscribers do not fit
  Shared decoders brought the slice to 98,762 to 111,341 cells as the other
  units filled in, still 86% to 104% of the free rows. The cell area scales
  with the per-subscriber flops (backlog, open and excess bits), and the
  plan's 8,000 um2 of cells cannot hold them at 512 subscribers.

Run 8: the sizing parameter at 128
  The requirements ask for the value of ``SUBSCRIBERS`` within 128 to 640
  that comes nearest 48,000 cells a slice. Synthesis gave 81,569 cells at 256
  and 68,772 at 128 (both from the hierarchical trial of the same RTL), so
  the design is built at 128. The slice placed at 73%. Legalization then
  moved 468 cells by more than 10 um, up to 65.3 um (part of the wheel's
  slot-write logic had been left over the east memory columns), and took
  the slice from +25.9 ps after repair to -51.05 ps (seven ends at
  ``u_wheel.slot_write_word``, 24 levels).

Run 9: repair after legalization
  The placement script now estimates, repairs setup again and legalizes
  again after the first legalization, about 15 s: -51.05 ps became
  +26.64 ps.

Runs 8t and 9t: registers at the far slice's pins
  Every failing end of the top was a register at a far slice's pins that
  timing-driven placement had drawn toward the middle of the die, where its
  other side lies: ``g_slice[5].u_credit_pin`` at x 676.7 um for a pin at
  1,128.3 um (-115.9 ps), ``u_reset_pipeline.rst_n_copy[5]`` at 595.6 um
  for slice 5 at 1,032 to 1,228 um (-191.6 ps), ``req_ready_stage[5]``
  (-126.0 ps). ``flow/top_regions.tcl`` finds the 26 cells between each
  slice's credit, ``rst_n`` and ``req_ready`` pins and their first registers
  by walking the nets, and holds them in a region 20 rows tall at the foot
  of the strip over that slice. The top went from -191.62 ps to +56.66 ps.

Run 10: hold
  On ideal clocks the ports with a zero minimum delay and a few scan hops
  missed hold by up to 8.4 ps. Hold repair after the second setup repair
  adds 21 buffers in the slice and 2 in the top.

Run 13: the flow half of CI on a clean copy
  ``make THREADS=8 flow`` (191 s), the early sign-off of both placed levels
  (SIGNOFF PARTIAL: lock, placement, exceptions, constrained and sdc pass),
  the equivalence proofs (PASS at both levels) and the slack check. The
  slice's utilization, 70.04% against the 63% target, is the one open item
  of the flow.

Run 15: the committed RTL
  The RTL of commit 64df772 placed with the same scripts: the slice at
  +53.08 ps on placement wires (-11.72 ps on the placement-time global
  routes, inside the -44 ps target) and 70.2% utilization, the top at
  +41.36 ps. This is the layout that the README's figures quote.

Not run yet: clock trees, routing, extraction, the fast corner, power and
IR drop, DRC and LVS, and any whole ``signoff run``.
