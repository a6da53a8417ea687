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

## Release 1.0

Release 1.0 is tag `v1.0`. Its design, constraints, flow and testbench are
those of commit f448f23; the tagged commit adds only run records, documents
and a Makefile comment. Run 35 is one `make signoff THREADS=8
RELEASE=--release` from a clean checkout of `v1.0`: it rebuilt both levels
from RTL to GDS with their views, passed every own check (floorplan and
scan, routed design, view read-back and bank map, flat timing in both modes
at both corners, scan shift of all 28 chains, four-state reset), and then
ran the sign-off command whole on the slice and on the top under the
release bars, which compare every figure with `runs/signoff.csv`. Both
levels give **SIGNOFF PASS** (slice 29 checks, top 30), with the same
figures as run 34, the first build of f448f23, whose sign-off runs were
made by hand. `runs/signoff_excerpts.rst` quotes the last lines of run 35.
Later commits change documents and run records only.

## Targets and results

Figures come from run 35 (commit 7cf661f, tag `v1.0`), which repeats run
34's figures, unless another run is named (`runs/README.rst` lists
every run, `runs/signoff_excerpts.rst` quotes the reports). `test=NAME` is a
run of the testbench `hqs_tb` under the sign-off command's bench check.
Figures through the SRAMs rest on their typical-only views and are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 870 ps | slice +29.62 ps, top +9.38 ps worst setup slack (sign-off) | 35 |
| hold, every corner | met | slice +4.94 ps, top +8.06 ps worst hold slack (sign-off) | 35 |
| flat timing, both modes, slow and fast | met | worst setup +12.54 ps, worst hold +5.43 ps | 35 |
| decision rate, sustained workload | at most 2.0 cycles a decision | 2.000, all six slices, on the RTL and both netlists | 35, `test=workload` |
| decision rate while a wheel slot comes due | at most 2.0 | 2.000, all six slices, on the RTL and both netlists | 35, `test=burst` |
| request to command at the boundary | at most 14 cycles | 12, every trial, on the RTL and both netlists | 35, `test=latency` |
| coverage of all runs | 90% of lines and of branches | slice 99.69% of lines and 97.95% of branches, top 99.15% of lines and 97.75% of branches | 35 |
| mutants caught | 85% of 30, 70% of 20 in control logic | slice 26 of 30 and 15 of 20, top 26 of 30 and 14 of 20 | 35 |
| cells, one slice | about 48,000, ceiling 96,000 | 70,603 at synthesis with `SUBSCRIBERS` = 128 | 35 |
| cells, top | about 30,000, ceiling 60,000 | 23,556 at synthesis | 35 |
| SRAMs placed | at least 108, no 256x128 | 144 (24 a slice), withdrawn shape in no list, netlist, DEF, GDS or view | 35 |
| slice utilization | 63% | 61.3% placed (floorplan check), 63.3% routed (sign-off) | 35 |
| outline | about 6:1, channels at most 10 um | slice 216.76 x 197.37 um (42,781 um2), block 1,354.81 x 225.72 um (305,807 um2, 6.0:1), channels 9.99 um | 35 |
| SLVT share | at most 28% at each level | slice 17.4%, top 5.3% of placed cells | 35 |
| static IR drop | slice 1%, top 2% | slice 0.43%, top 1.53% | 35 |
| power, sustained workload | reported | slice 136.7 mW, block 829.7 mW (estimates) | 35 |
| router violations, DRC, LVS | none | no router violation, DRC and LVS pass at both levels | 35 |
| scan | full scan, 28 chains | 4 chains a slice and 4 at the top, all 28 shifted in simulation on the routed netlists | 35 |
| clock insertion, slow corner | reported | slice 269.0 ps, top 848.6 ps mean (its slices' registers 844.0 ps through their pins) | 35 |

## Status

Closed in release 1.0:

- Both levels signed off by one `make signoff RELEASE=--release` from a
  clean checkout of `v1.0` (run 35, as the first build, run 34), with the
  project's own scripts passing:
  the floorplan and scan check (slice utilization 61.3%), the routed-design
  check, flat timing in both modes at both corners, the scan shift of all
  28 chains, the four-state reset check and the clock report.
- Flat timing: the tree builder clocked the slices' registers 36 ps ahead
  of the top's, because it takes a slice's delay from the view's
  late-derated longest path, so flat timing read every port path about 30
  ps worse than sign-off. A buffer in front of each slice's clock pin lines
  them up, and the ECO's hold repair keeps the setup margin (run 33).
- The top's mutant check: 26 of 30 and 14 of 20, with directed cases for
  the class drawn after a weighted one, a core reset taken with a STATUS
  read, credit words lost in the core reset and slice 1's intake buffer
  entry 22.
- The outline derived from the frozen RTL at 63% (run 28), the top's static
  drop (M7 pairs every 5.4 um and six bump rows, run 31), the hand-off views
  of both levels read back (`make views`), and every `SUBSCRIBERS` value
  from 128 to 640 in the RTL with the built configuration unchanged.

Open and known weaknesses, none of them a failing check:

- The top's two mutant checks meet their bars with nothing to spare (26 of 30, 14 of
  20). Four of the top's survivors change nothing at the ports, and three of
  the new cases depend on the exact cycle timing of the core reset.
- The top's static drop against a second model of the slices' current.
  Sign-off's solver feeds each slice's current in at the centres of its M6
  pin shapes (the middle and the ends of each stripe), and the way from
  those points up to M7 holds about three quarters of the top's 1.53%.
  Fed so over the middle half of the stripes only, the top reads 2.96%
  against its 2% share; fed along the stripes in 5.4 um pieces, 0.38%, and
  0.48% over their middle half (run 36). Pins twice as wide gave 1.99% for
  the middle half but broke the top's timing (run 31).
- The top's clock is a single tree 849 ps deep at the slow corner. A clock
  structure (`make TOP_CLOCK=structure`, run 29) carried the same OCV
  across the die and missed setup, so it is not the default.
- `test=workload` gives 2.004 on a few seeds outside sign-off's (seeds 67
  and 99 of 1 to 100), a miss of the design (run record *Workload rate over
  seeds*).
- `make refresh-run` covers two refresh slots; no run crosses the 24-bit
  timestamp's own wrap (2^28 cycles).
- At 256 subscribers and above, the weights run fails and at 512 and above
  park-heavy reads 2.005, with the frozen scheduling logic; no layout exists
  above 128 (run record *Subscribers 128 to 640*).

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
| `make test` | the test command: sign-off lock, design and testbench checks of both levels for both releases, the reset check, the refresh, late-enable, in-flight and wrap runs, and the project's own checks on bad inputs |
| `make flow` | both levels from RTL to GDS at full size, with the slice's views, the floorplan, withdrawn-memory and routed-design checks and the clock report |
| `make views` | builds the hand-off views of both levels under `build/views` (GDS, netlists for timing and for LVS, SPEF, the SDC of each mode, LEF, Liberty at the slow, typical and fast corners, the kit set-up script and the bank map) and reads each back (`make check-views`), with the bank map held to the routed netlists |
| `make signoff` | release 1.0 rebuilt (`make flow`, flat timing, the scan shift and reset checks), then the ECO of release 1.1 with its own checks (`make eco-checks`), and the sign-off command on the ECO'd slice and then the top, whole; `RECORD=--record` renews `runs/signoff.csv` from the run; `RELEASE=--release` applies the release bars, which compare the figures with `runs/signoff.csv` and so can't go with `RECORD` |
| `make signoff-frozen` | the same for release 1.0 alone, with its own sign-off configurations |
| `make eco` | release 1.1's ECO on release 1.0's routed slice, into `build/eco1`: the patched sources, their synthesis, the merged netlist, the ECO stage, the final stage, GDS and views of the slice, and the top's GDS and views with it |
| `make eco-checks` | the project's own checks on the ECO'd build, its equivalence with the patched RTL, and release 1.0's routed slice still equal to the frozen RTL |
| `make inflight-run`, `make inflight-run-release`, `make inflight-netlist` | the in-flight case on release 1.1's RTL, on release 1.0's RTL (must fail), and on both routed slice netlists (release 1.0's must fail) |
| `make wrap-run` | the timestamp-wrap run on release 1.1, 1,162,254 cycles from 3,000 ticks before the wrap |
| `make equivalence` | proves each level's routed netlist equal to its RTL |
| `make flat-timing` | times the top with the six routed slices under their instances, in both modes at the slow and fast corners |
| `make clock-report` | insertion delay and skew at each level and across the hierarchy |
| `make pictures` | the layout pictures of `runs/`, the block's from its merged GDS |
| `make check-route` | holds router violations, unrouted nets and routed slack to the open items in `signoff/pending` |
| `make coverage` | sign-off's coverage check of all testbench runs at both levels |
| `make late-enable-run` | the excess-share run with every port's records sent thousands of cycles before the ports are enabled |
| `make refresh-run` | the testbench's `refresh` run in the simulator: the first two refresh slots of slices 0 and 1 with nodes parked and idle across them, 140,816 cycles |
| `make workload-seeds` | the sustained workload on each seed of `SEEDS` (1 to 40 by default) in the simulator, one line a seed, on the RTL that `RTL` names (release 1.0's by default); not part of CI |
| `make reset-check` | runs the top's RTL in four states from an unknown start through both resets and fails on an unknown or wrong control output |
| `make scan-sim-slice`, `make scan-sim-top` | shifts a random pattern through every scan chain of a level's netlist (`SCAN_SLICE_NETLIST`, `SCAN_TOP_NETLIST`, routed by default) and compares each chain's length and inversion with the netlist |
| `make bench-size SUBSCRIBERS=S` | the bench's twelve runs on the RTL at another slice size, outside CI; `SUBSCRIBERS` (128 to 640) sets the size for `make synth` too, through a copy of `rtl/hqs_size_pkg.sv` in the build folder |
| `.ci/run` | everything that CI runs |

The documents are in `doc/`: the specification, the interface (ports,
registers and what happens where requests meet), the slice and top
micro-architecture, the node-state bank map, the integration notes and the
design-review table. Run records are in `runs/`.
