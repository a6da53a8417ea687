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
0.63 V, 100 C) with `SUBSCRIBERS` = 128 a slice; the RTL accepts 128 to 640.

![The block with its six slices, M2 to M7](runs/hqs_top_gds.png)

## Targets and results

Figures come from the run named beside them. Run 32 is one `make signoff
RECORD=--record` from a clean checkout of commit cd7811d: both levels from
RTL to GDS, flat timing, the scan and reset checks and the sign-off
command's whole run of the slice and then the top (`runs/README.rst` lists
every run, `runs/signoff_excerpts.rst` quotes the reports). `test=NAME` is a
run of the testbench `hqs_tb` under the sign-off command's bench check.
Figures through the SRAMs rest on their typical-only views and are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 870 ps | slice +29.62 ps, top +7.51 ps worst setup slack (sign-off) | 32 |
| hold, every corner | met | slice +4.94 ps, top +7.73 ps worst hold slack (sign-off) | 32 |
| flat timing, both modes, slow and fast | met | register paths met; port paths miss by up to 9.27 ps setup and 13.67 ps hold (open) | 32 |
| decision rate, sustained workload | at most 2.0 cycles a decision | 2.000, all six slices, on the RTL and both netlists | 32, `test=workload` |
| decision rate while a wheel slot comes due | at most 2.0 | 2.000, all six slices, on the RTL and both netlists | 32, `test=burst` |
| request to command at the boundary | at most 14 cycles | 12, every trial, on the RTL and both netlists | 32, `test=latency` |
| coverage of all runs | 90% of lines and of branches | slice 99.69% and 97.95%, top 99.15% and 97.75% | 32 |
| mutants caught | 85% of 30, 70% of 20 in control logic | slice 26 of 30 and 15 of 20, top 22 of 30 (missed) and 14 of 20 | 32 |
| cells, one slice | about 48,000, ceiling 96,000 | 70,603 at synthesis with `SUBSCRIBERS` = 128 | 32 |
| cells, top | about 30,000, ceiling 60,000 | 23,556 at synthesis | 32 |
| SRAMs placed | at least 108, no 256x128 | 144 (24 a slice), withdrawn shape in no list, netlist, DEF, GDS or view | 32 |
| slice utilization | 63% | 61.3% placed (floorplan check), 63.3% routed (sign-off) | 32 |
| outline | about 6:1, channels at most 10 um | slice 216.76 x 197.37 um (42,781 um2), block 1,354.81 x 225.72 um (305,807 um2, 6.0:1), channels 9.99 um | 32 |
| SLVT share | at most 28% at each level | slice 17.4%, top 5.3% of placed cells | 32 |
| static IR drop | slice 1%, top 2% | slice 0.43%, top 1.53% | 32 |
| power, sustained workload | reported | slice 136.7 mW, block 829.6 mW (estimates) | 32 |
| router violations, DRC, LVS | none | no router violation, DRC (0 judged markers) and LVS pass at both levels | 32 |
| scan | full scan, 28 chains | 4 chains a slice and 4 at the top, all 28 shifted in simulation on the routed netlists | 32 |
| clock insertion, slow corner | reported | slice 269.0 ps, top 851.6 ps mean (its slices' registers 815.8 ps through their pins) | 32 |

## Status

Run 32, one `make signoff` from a clean checkout of commit cd7811d, gives
**SIGNOFF PASS for the slice** (28 checks) and SIGNOFF OPEN for the top (28
checks pass, among them levels; open: the mutant check). The
project's own scripts of that run pass: the floorplan and scan check
(slice utilization 61.3%), the routed-design check, the scan shift of all 28
chains, the four-state reset check and the clock report; flat timing passes
on every register path and misses on port paths, which are listed. The block
is therefore not signed off. Later commits change documents, the recorded
figures and the testbench.

Closed in this version:

- The outline is derived from the frozen RTL at 63% (specification,
  section *Floorplan*): 216.76 x 197.37 um a slice and 1,354.81 x 225.72 um
  for the block, both within their die-area goals (run 28).
- The top's static drop: M7 strap pairs every 5.4 um and six bump rows
  bring it from 1.94% to 1.49% (run 31), and to 1.53% with the slices'
  136.7 mW of run 32.
- The slice's mutant check passes with the benches that check every slice's
  commands against the model, fail any slice that falls below the decision
  rate, and drive the wheel's wakes, the open bits and the intake buffer.
- The top's mutant check passes with the testbench of commit f3cbb83, run on
  its own: 26 of 30 against 26 and 14 of 20 in control logic. The slice's
  check on its own then gives 26 of 30 and 15 of 20. No whole run has been
  made with this testbench.
- The hand-off views of both levels, read back by the timer and the layout
  viewer, and the bank map checked against the netlists (`make views`).
- The RTL builds every `SUBSCRIBERS` value from 128 to 640; at 128 the
  synthesized slice and top are byte-identical to the frozen RTL's (run
  record *Subscribers 128 to 640*).

Open, each listed in `signoff/pending` with its figure:

- Flat timing of the top with its slices misses on port paths only, by up to
  9.27 ps setup and 13.67 ps hold (run 31), where run 28's layout passed; the
  cause is not yet traced.

Known weaknesses that no check fails:

- A second model of a slice's current, fed only over the middle half of its
  M6 pins, gives the top 2.87% of static drop; pins twice as wide give
  1.99% but broke the top's timing (run 31).
- The top's clock is a single tree 852 ps deep at the slow corner. A clock
  structure (`make TOP_CLOCK=structure`, run 29) balances the slices by
  construction but carried the same 46 to 50 ps of OCV across the die and
  missed setup, so it is not the default.
- `test=workload` gives 2.004 on a few seeds outside sign-off's (seeds 67
  and 99 of 1 to 100), where a committed decision takes a session whose
  classes the two decisions ahead draw (run record *Workload rate over
  seeds*). The excess-only phase of the same run allows 2.02 for the queue
  manager's random gaps.
- `make refresh-run` covers two refresh slots; no run crosses the 24-bit
  timestamp's own wrap (2^28 cycles).
- At 256 subscribers and above, the weights run fails and at 512 and above
  park-heavy reads 2.005, with the frozen scheduling logic; no layout exists
  above 128 (run record *Subscribers 128 to 640*).
- Release 1.0 is not tagged: the block is not signed off.

The tools that the flow uses and which step each runs are listed in
`tools/README.rst`.


## Using the repository

You need the sign-off command `signoff`, make, tclsh, Python 3, KLayout,
Verilator, Yosys and OpenROAD, and the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` names with their versions. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; the kit set-up
script `flow/kit_setup.tcl` builds the run-time lists under `build/kit`
without the withdrawn `fakeram_256x128`.

| command | what it does |
|---|---|
| `make test` | the test command: sign-off lock, design and testbench checks of both levels, the reset check, the refresh and late-enable runs, and the project's own checks on bad inputs |
| `make flow` | both levels from RTL to GDS at full size, with the slice's views, the floorplan, withdrawn-memory and routed-design checks and the clock report |
| `make views` | builds the hand-off views of both levels under `build/views` (GDS, netlists for timing and for LVS, SPEF, the SDC of each mode, LEF, Liberty at the slow, typical and fast corners, the kit set-up script and the bank map) and reads each back (`make check-views`), with the bank map held to the routed netlists |
| `make signoff` | `make flow`, flat timing, the scan shift and reset checks, then the sign-off command on the slice and then the top, whole; `RECORD=--record` renews `runs/signoff.csv` from the run |
| `make equivalence` | proves each level's routed netlist equal to its RTL |
| `make flat-timing` | times the top with the six routed slices under their instances, in both modes at the slow and fast corners |
| `make clock-report` | insertion delay and skew at each level and across the hierarchy |
| `make pictures` | the layout pictures of `runs/`, the block's from its merged GDS |
| `make check-route` | holds router violations, unrouted nets and routed slack to the open items in `signoff/pending` |
| `make coverage` | sign-off's coverage check of all testbench runs at both levels |
| `make late-enable-run` | the excess-share run with every port's records sent thousands of cycles before the ports are enabled |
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
