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
bench check). Run 21 is the layout of commit 6f23980 and run 26 the top of commit
b1e4d1e, both on the frozen RTL of commit 6d7cfc7. Figures through the SRAMs rest on their typical-only
views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 870 ps | slice +23.22 ps, top +13.26 ps worst setup slack (sign-off) | runs 22, 26 |
| hold, every corner | met | slice +3.57 ps, top +9.02 ps worst hold slack (sign-off) | runs 22, 26 |
| flat timing, both modes, slow and fast | met | worst setup +15.42 ps, worst hold +6.05 ps | runs 21, 26 |
| decision rate, sustained workload | at most 2.0 cycles a decision | 2.000 | `test=workload` |
| decision rate while a wheel slot comes due | at most 2.0 | 2.000 | `test=burst` |
| decision rate, one-packet buckets on every node | at most 2.0 | 2.000 | `test=park_heavy` |
| request to command at the boundary | at most 14 cycles | 12 | `test=latency` |
| coverage of all runs | 90% of lines and of branches | slice 99.68% of lines and 97.95% of branches, top 99.14% and 97.74% | `signoff --only coverage`, benches of commit 242397d |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 22 of 30 (missed) and 14 of 20, slice 26 of 30 and 16 of 20 | `signoff --only mutants`, benches of commit 242397d |
| cells, one slice | about 48,000, ceiling 96,000 | 70,627 at synthesis with `SUBSCRIBERS` = 128 (146,207 at 512 in run 1) | run 21 |
| cells, top | about 30,000, ceiling 60,000 | 23,520 at synthesis, 28,101 placed | run 26 |
| SRAMs placed | at least 108, no 256x128 | 144 (24 a slice), withdrawn shape in no list, netlist, DEF or GDS | run 21 |
| slice utilization | 63% | 75.7% placed, 78% routed (missed) | run 21 |
| outline | about 6:1, channels at most 10 um | 1,230.39 x 205.47 um (6.0:1), channels 9.99 um | run 21 |
| SLVT share | at most 28% at each level | slice 13.5%, top 4.5% of placed cells | runs 21, 26 |
| static IR drop | slice 1%, top 2% | slice 0.29%, top 1.96% | runs 22, 26 |
| power, sustained workload | reported | slice 130.6 mW, top 794.3 mW (783.6 of it in the six slices) | runs 22, 26 |
| router violations, DRC, LVS | none | no router violation, DRC and LVS pass at both levels | runs 22, 26 |
| scan | full scan, 28 chains | 4 chains a slice and 4 at the top, every chain shifted in simulation on the routed netlists | run 21 |
| equivalence, routed netlist to RTL | proved | proved at both levels | runs 22, 26, and CI |

## Status

The RTL is frozen at commit 6d7cfc7. A later change to `rtl/` needs a
reason from a report, a review or a failing test, written in its commit.

Both levels go from RTL to GDS at full size with `make flow`, through
synthesis, floorplan, placement, scan stitching, clock trees, routing, a
timing ECO, extraction and the KLayout merge, and the slice's views for the
top are written from the routed slice, one corner a session. `make signoff`
adds flat timing, the scan shift and reset checks and the whole sign-off
runs. The design is not signed off.

Open, each listed in `signoff/pending` with its figure:

- The top's mutant check: the benches catch 22 of 30 drawn mutants against
  26 (its control logic passes at 14 of 20, and the slice passes both bars
  at 26 of 30 and 16 of 20). Five of the eight survivors change nothing
  that a functional run can see at the ports; `signoff/pending` gives each.
  The whole sign-off runs (the slice's with 26 checks passing, the top's
  with 27) were made before these benches and not repeated.
- The slice places at 75.7% against the 63% target. The outline is kept,
  because the neighbours fix its height and the six-slice row its width, and
  the slice routes with no violation.

Known weaknesses that no check fails:

- `test=workload` gives 2.000 on seeds 1 to 40 of the sign-off build, but
  2.004 on seeds 67 and 99 (and on seed 29 of `make workload-seeds`), where
  a committed decision takes a session whose classes the two decisions ahead
  draw while its sibling session waits for the excess pass (run record
  *Workload rate over seeds*).
- `make refresh-run` keeps nodes parked and idle across the first two
  refresh slots (one every 65,536 cycles), but no run crosses the 24-bit
  timestamp's own wrap, 2^28 cycles.
- The top's clock tree is about 730 ps deep at the slow corner, and paths
  that cross the middle of the die carry 46 to 50 ps of OCV. A clock
  structure built for it (`make TOP_CLOCK=structure`) balances the slices by
  construction, but carries the same OCV and missed sign-off's setup by
  10.7 ps (run record "The top's clock as a structure").
- The rate bounds that the burst, park-heavy and one-bank runs now apply to
  every slice hold on seeds 1 to 11, and the latency run's bound on every
  trial on seeds 1 to 7. The workload run's excess phase allows 2.02 cycles
  a decision, because one decision of its window finds no backlogged
  session on seeds 4 and 8. The benches have not been run on the netlists
  since these changes.
- The top's static drop is 1.96% against its 2% share, with the slices'
  current entering the top's model at their middle.

## Using the repository

You need the sign-off command `signoff`, make, tclsh, Python 3, KLayout,
Verilator, Yosys and OpenROAD, and the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` names with their versions. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; the kit set-up
script `flow/kit_setup.tcl` builds the run-time lists under `build/kit`
without the withdrawn `fakeram_256x128`.

| command | what it does |
|---|---|
| `make test` | the test command: sign-off lock, design and testbench checks of both levels, the reset check, the refresh run, and the project's own checks on bad inputs |
| `make flow` | both levels from RTL to GDS at full size, with the slice's views, the floorplan, withdrawn-memory and routed-design checks and the clock report |
| `make views` | builds the hand-off views of both levels under `build/views` (GDS, netlists for timing and for LVS, SPEF, the SDC of each mode, LEF, Liberty at the slow, typical and fast corners, the kit set-up script and the bank map) and reads each back (`make check-views`), with the bank map held to the routed netlists |
| `make signoff` | `make flow`, flat timing, the scan shift and reset checks, then the sign-off command on the slice and then the top, whole |
| `make equivalence` | proves each level's routed netlist equal to its RTL |
| `make flat-timing` | times the top with the six routed slices under their instances, in both modes at the slow and fast corners |
| `make clock-report` | insertion delay and skew at each level and across the hierarchy |
| `make check-route` | holds router violations, unrouted nets and routed slack to the open items in `signoff/pending` |
| `make coverage` | sign-off's coverage check of all testbench runs at both levels |
| `make refresh-run` | the testbench's `refresh` run in the simulator: the first two refresh slots of slices 0 and 1 with nodes parked and idle across them, 140,816 cycles |
| `make workload-seeds` | the sustained workload on each seed of `SEEDS` (1 to 40 by default) in the simulator, one line a seed; not part of CI |
| `make reset-check` | runs the top's RTL in four states from an unknown start through both resets and fails on an unknown or wrong control output |
| `make scan-sim-slice`, `make scan-sim-top` | shifts a random pattern through every scan chain of a level's netlist (`SCAN_SLICE_NETLIST`, `SCAN_TOP_NETLIST`, routed by default) and compares each chain's length and inversion with the netlist |
| `make bench-size SUBSCRIBERS=S` | the bench's twelve runs on the RTL at another slice size, outside CI; `SUBSCRIBERS` (128 to 640) sets the size for `make synth` too, through a copy of `rtl/hqs_size_pkg.sv` in the build folder |
| `.ci/run` | everything that CI runs |

The documents are in `doc/`: the specification, the interface (ports,
registers and what happens where requests meet), the slice and top
micro-architecture, the node-state bank map, the integration notes and the
design-review table. Run records are in `runs/`.
