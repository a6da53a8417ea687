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

![Routed port slice](runs/hqs_slice_route.png)

## Targets and results

Figures come from the run named beside them (runs are listed in
`runs/README.rst`, sign-off excerpts in `runs/signoff_excerpts.rst`;
`test=NAME` is a run of the testbench `hqs_tb` under the sign-off command's
bench check). Figures through the SRAMs rest on their typical-only views and
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 870 ps | slice +23.02 ps setup (sign-off); top +8.63 ps on the flow's extraction | runs 19, 20 |
| hold, fast corner | met | slice +2.83 ps (sign-off); top +7.80 ps on the flow's extraction | runs 19, 20 |
| flat timing, both modes, slow and fast | met | worst setup +16.91 ps, worst hold +7.57 ps | run 19 |
| decision rate, sustained workload | at most 2.0 cycles a decision | 2.000 | `test=workload` |
| decision rate while a wheel slot comes due | at most 2.0 | 2.000 | `test=burst` |
| decision rate, one-packet buckets on every node | at most 2.0 | 2.198 (missed) | `test=park_heavy` |
| request to command at the boundary | at most 14 cycles | 12 | `test=latency` |
| cells, one slice | about 48,000, ceiling 96,000 | 69,853 at synthesis with `SUBSCRIBERS` = 128 (146,207 at 512 in run 1) | run 20 |
| cells, top | about 30,000, ceiling 60,000 | 28,077 placed | run 18 |
| SRAMs placed | at least 108, no 256x128 | 144 (24 a slice), withdrawn shape in no list, netlist, DEF or GDS | run 18 |
| slice utilization | 63% | 75.6% placed, 77.9% routed (missed) | runs 18, 20 |
| outline | about 6:1, channels at most 10 um | 1,230.39 x 205.47 um (6.0:1), channels 9.99 um | run 18 |
| SLVT share | at most 28% at each level | slice 17.7%, top 4.1% of placed cells | run 18 |
| static IR drop | slice 1%, top 2% | slice 0.28% | run 20 |
| router violations, DRC, LVS | none | slice: router 0, DRC and LVS pass | run 20 |
| scan | full scan, 28 chains | 4 chains a slice and 4 at the top, every chain shifted in simulation on the routed netlists | run 19 |
| equivalence, routed netlist to RTL | proved | proved at both levels in CI | CI |

## Status

Both levels go from RTL to GDS at full size with `make flow`, through
synthesis, floorplan, placement, scan stitching, clock trees, routing, a
timing ECO, extraction and the KLayout merge, and the slice's views for the
top are written from the routed slice, one corner a session. The design is
not signed off.

Open, each listed in `signoff/pending` with its figure:

- `test=park_heavy` gives 2.198 cycles a decision when every node has a
  one-packet bucket, against 2.0: wakes come 17 to 20 cycles after their
  tick, every record of the run's 64 sessions misses the intake buffer, and
  some decisions draw no class. The same run fails on the netlists
  (gate-level simulation).
- The mutant and coverage checks cannot be judged until every run passes.
  With the rate bounds lifted in a scratch copy, coverage was 97.2% of lines
  and 95.9% of branches at the top.
- The slice places at 75.6% against the 63% target. The outline is kept,
  because the neighbours fix its height and the six-slice row its width, and
  the slice routes with no violation.

## Using the repository

You need the sign-off command `signoff`, make, tclsh, Python 3, KLayout,
Verilator, Yosys and OpenROAD, and the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` names with their versions. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; the kit set-up
script `flow/kit_setup.tcl` builds the run-time lists under `build/kit`
without the withdrawn `fakeram_256x128`.

| command | what it does |
|---|---|
| `make test` | the test command: sign-off lock, design and testbench checks of both levels, and the project's own checks on bad inputs |
| `make flow` | both levels from RTL to GDS at full size, with the slice's views, the floorplan, withdrawn-memory and routed-design checks and the clock report |
| `make signoff` | `make flow`, flat timing, the scan shift and reset checks, then the sign-off command on the slice and then the top, whole |
| `make equivalence` | proves each level's routed netlist equal to its RTL |
| `make flat-timing` | times the top with the six routed slices under their instances, in both modes at the slow and fast corners |
| `make clock-report` | insertion delay and skew at each level and across the hierarchy |
| `make check-route` | holds router violations, unrouted nets and routed slack to the open items in `signoff/pending` |
| `make coverage` | sign-off's coverage check of all testbench runs at both levels |
| `make reset-check` | runs the top's RTL in four states from an unknown start through both resets and fails on an unknown or wrong control output |
| `make scan-sim-slice`, `make scan-sim-top` | shifts a random pattern through every scan chain of a level's netlist (`SCAN_SLICE_NETLIST`, `SCAN_TOP_NETLIST`, routed by default) and compares each chain's length and inversion with the netlist |
| `.ci/run` | everything that CI runs |

The documents are in `doc/`: the specification, the interface (ports,
registers and what happens where requests meet), the slice and top
micro-architecture, the node-state bank map, the integration notes and the
design-review table. Run records are in `runs/`.
