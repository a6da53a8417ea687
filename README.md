# Hearst-HQS

Hearst-HQS is the egress hierarchical QoS scheduler of one packet pipe of a
broadband network gateway chip. Six identical port slices (`hqs_slice`, one
per 400GbE port) each schedule a five-level tree of port, 16 access groups,
subscribers, two sessions per subscriber and four classes per session, in a
committed pass and a weighted excess pass, with dual-rate shapers and a
three-resolution timing wheel. A shared top (`hqs_top`) holds the port level,
routes backlog events, merges dequeue commands and decodes the AXI4-Lite
configuration. Each slice issues one decision every two cycles of the
1.15 GHz core clock. The design is built in ASAP7 at the slow corner (SS,
0.63 V, 100 C).

![Placed top level](runs/hqs_top_place.png)

## Targets and results

Figures come from the run named beside them (runs are listed in
`runs/README.rst`; `test=NAME` is a run of the testbench `hqs_tb` under the
sign-off command's bench check). Figures through the SRAMs rest on their
typical-only views and are estimates. Nothing is routed yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 870 ps | worst setup slack after placement, ideal clocks: slice +53.08 ps, top +41.36 ps | run 15 |
| decision rate, sustained workload | at most 2.0 cycles a decision | 2.008 (missed) | `test=workload` |
| decision rate while a wheel slot comes due | at most 2.0 | 2.000 | `test=burst` |
| request to command at the boundary | at most 14 cycles | 12 | `test=latency` |
| cells, one slice | about 48,000, ceiling 96,000 | 58,480 at synthesis with `SUBSCRIBERS` = 128 (146,207 at 512 in run 1) | run 15 |
| cells, top | about 30,000, ceiling 60,000 | 23,798 at synthesis | run 15 |
| SRAMs placed | at least 108, no 256x128 | 144 (24 a slice), withdrawn shape in no list, netlist or DEF | run 15 |
| slice utilization | 63% | 70.2% (missed) | run 15 |
| outline | about 6:1, channels at most 10 um | 1,230.39 x 205.47 um (6.0:1), channels 9.99 um | run 15 |
| SLVT share | at most 28% at each level | slice 19.4%, top 17.4% of placed cells | run 15 |
| scan | full scan, 28 chains | 4 chains a slice and 4 at the top, stitched by location | run 15 |
| equivalence, placed netlist to RTL | proved | proved at both levels | run 13, and CI |
| hold, setup in every mode and corner, IR drop, DRC, LVS, power | sign-off | not run: the layout is placed, not routed | n/a |

## Status

This is the trial netlist: the specification, the reference model, the whole
RTL at full size, the testbench, constraints by level and mode, and the flow
of both levels through placement on the designed floorplan. The figures
above are from the RTL of commit 64df772; later commits change documents
and checks only. The design is not signed off.

Open, each listed in `signoff/pending` with its figure:

- `test=workload` misses the sustained rate by 0.4% (2.008 cycles a
  decision in the worst slice, 2.000 in three). The next decision's search
  runs before the one in flight has drawn, so it can pick a session whose
  last class is being taken; the excess session choice can land on a session
  just emptied; and the first excess pick after the sweep meets deficits of
  exactly 0 and passes its turn.
- `test=park_heavy` gives 7.02 cycles a decision when every node has a
  one-packet bucket: the wheel does one memory operation a cycle.
- The mutant check cannot run until every run passes.
- The slice places at 70.2% against the 63% target. At 512 subscribers it
  did not fit at all, so the sizing parameter is 128.

Not started: clock trees, routing, GDS, extraction, the hand-off views, the
whole sign-off run and RTL freeze. The flat timing is not yet a script of
the project. The coverage check, like the mutant check, cannot be judged
until every run passes.

## Using the repository

You need the sign-off command `signoff`, make, tclsh, Python 3, Verilator,
Yosys and OpenROAD, and the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` names with their versions. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; the kit set-up
script `flow/kit_setup.tcl` builds the run-time lists under `build/kit`
without the withdrawn `fakeram_256x128`.

| command | what it does |
|---|---|
| `make test` | the test command: sign-off lock, design and testbench checks of both levels, and the project's own checks on bad inputs |
| `make flow` | both levels from RTL through placement at full size, with the floorplan and withdrawn-memory checks |
| `make equivalence` | proves each level's placed netlist equal to its RTL |
| `make check-route` | holds router violations, unrouted nets and routed slack to the open items in `signoff/pending` |
| `make coverage` | sign-off's coverage check of all testbench runs at both levels |
| `make reset-check` | runs the top's RTL in four states from an unknown start through both resets and fails on an unknown or wrong control output |
| `make scan-sim-slice`, `make scan-sim-top` | shifts a random pattern through every scan chain of a level's netlist (`SCAN_SLICE_NETLIST`, `SCAN_TOP_NETLIST`, placed by default) and compares each chain's length and inversion with the netlist |
| `.ci/run` | everything that CI runs |

The documents are in `doc/`: the specification, the interface (ports,
registers and what happens where requests meet), the slice and top
micro-architecture, the node-state bank map, the integration notes and the
design-review table. Run records are in `runs/`.
