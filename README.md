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

## Release 1.2

Release 1.2 mends seven of the eight functional faults found in release 1.1
and lays both levels out again from the RTL. Each mended fault has a case in
the testbench that fails on release 1.1's RTL (commit 646af9f) and passes on
this one; `make fault-runs` runs them and is part of the test command, and
`make test-fault-runs` takes release 1.1's RTL from git and must see every
case fail there.

| fault of release 1.1 | rule (interface) | mend | case |
|---|---|---|---|
| group deficit compared unsigned, group weights not followed | *Choice* | group deficits are 18-bit signed flops; the group search takes only groups in credit, and when none is, every enabled group of weight above 0 gains its quantum at once, so no decision slot is spent on a pass | `group-weights-run`: 0.80 on 1.1, 4.00 here for weights 1 and 4 |
| refill held back while a slow committed bucket gains under a byte | *Refill and parking* | every decision refills both buckets and moves the timestamp; each bucket is rounded on a grid fixed to the tick count, so the rounding of one refill is made up by the next | `slow-refill-run`: 2,502 bytes short on 1.1, none here |
| a bucket parked again while listed waits for its old wheel entry | *Refill and parking*, *Where requests meet* | the bucket goes into a list by its second wheel entry, a link word of its own, and reopens by its new wake tick; a bucket whose two entries are both listed takes one of two side wakes | `preset-repark-run`: 2,987 ticks on 1.1, 1,515 here (bound 1,499 to 1,687); `listed-reparks-run`, five buckets at once: third packets up to 1,472 ticks after their buckets open on 1.1, 21 here |
| a table access costs two decision slots in one `cfg_phase` alignment | *Configuration registers*, *Slice ports* | `req_ready` is lowered for a waiting slot in phase 0 only | `cfg-phase-slots-run`: 20 and 10 slots on 1.1, 10 and 10 here |
| credit count below its bound with a command lane held | *Credit returns* | a port makes no request while its command bus stage holds a command | `held-lane-credit-run`: -131,063 on 1.1, -98,297 here (bound -114,680) |
| core reset inside a resynchronization stops every port | *Resynchronization* | a core reset that finds `qm_resync` high drops it for one cycle, so the queue manager starts a new stream | `resync-reset-run`: 192 packets never served on 1.1, none here |
| a core reset of one or two cycles performs a write answered SLVERR | *Resets* | the slice bridge is held after a core reset until the AXI slave has withdrawn the access | `short-reset-write-run`: 16 of 24 such writes performed on 1.1, none here |

Group weights also hold at full rate with 64-byte packets, where a group's
classes are often all in flight: every refill reaches each enabled group of
weight above 0 (`make flight-groups-run`, 7.93 for weights 8 and 1, 2.91
before). Subscriber and session weights are still lost in that traffic
(`make member-weights-run`, 2.00 and 1.00 against 8:1; see *Status*).

`scan_en` is timed as data in mode `shift` at both levels and both
corners, against the tester's budget, to every scan flop and clock gate; the
specification's port budgets and the integration notes say so. CI lays out
the build that is delivered and runs on it the floorplan and scan checks of
the placed levels, the router-violation, unrouted-net and slack checks of
the routed levels (`make checks`), the equivalence proofs, the scan shift of
all 28 chains and flat timing. The final stage fails on an unrouted signal
net and the flow's ECO stage on a router violation, and `make test-checks`
and `make test-final-unrouted` see both stops fail on bad inputs. The top's
command bus stages and MAC credit pin registers are synthesized without
clock gates, because their enables come late from a slice output or a pin.

Release 1.1's ECO stage, its patches and its sign-off configurations
(`eco/`, `signoff/*_eco1.toml`, `designs/*_eco1.json`) are kept as a record
and run at tag `v1.1.2`; `make`, the test command and CI don't build them.

The layout of this RTL (run 47) passes every check of the project's own.
The testbench runs nine further cases behind nine of the sign-off
command's twelve bench runs (`+then`), since that bench takes at most twelve
runs. The sign-off command's whole run of the slice on it with this bench (run 50) passes 27 checks and meets both mutant bars (26 of 30, 16 of 20 in control logic), but ends SIGNOFF FAIL, because `signoff/pending` still listed the slice's mutant check, whose row the command then asks to remove. The row is removed; no whole run without it has been made, so the slice is not yet signed off. The top's whole run on that build (run
51) was stopped after 19 minutes so that the slice's run could end in
time. Its lock, design, size, structure, placement, crossings, grid, LVS,
equivalence, RTL, power, parasitics, corners and slack checks passed (setup
+9.38 ps and hold +7.97 ps, as in run 49), and its electrical check failed:
setup repair at placement took out the port buffer of `axi_arvalid`.
Release 1.2 is not signed off at the top (see *Status*).

## Earlier releases

Release 1.1 is tag `v1.1`, a functional ECO on release 1.0's routed slice
that leaves out of the search a session whose last classes the decisions
ahead have drawn. Run 38 signed it off at both levels with its own
configurations (`signoff/hqs_slice_eco1.toml`, `signoff/hqs_top_eco1.toml`)
on the build of commit 22c4bfb; tags `v1.1.1` and `v1.1.2` add the make
prerequisites and the order of the two levels' runs, and `runs/eco1.rst` is
the ECO's record. Release 1.0 is tag `v1.0`, signed off at both levels by
one `make signoff RELEASE=--release` from a clean checkout (run 35).

## Targets and results

Release 1.2's figures come from run 47, the build of commit 3695eac's RTL
and flow (`make flow`, then `make views checks equivalence scan-sim-slice
scan-sim-top flat-timing`), and runs 48 to 51, the sign-off command's
runs on it. Release 1.1's come from
run 38. `runs/README.rst` lists every run and `runs/signoff_excerpts.rst`
quotes the reports. `test=NAME` is a run of the testbench `hqs_tb` under
the sign-off command's bench check. Figures through the SRAMs rest on their
typical-only views and are estimates.

| target | specification | release 1.2 (runs 47 to 51) | release 1.1 (run 38) |
|---|---|---|---|
| core clock, slow corner | 870 ps | slice +34.12 ps, top +9.38 ps worst setup slack (sign-off) | slice +19.05 ps, top +9.38 ps |
| hold, every corner | met | slice +4.41 ps, top +7.97 ps worst hold slack (sign-off) | slice +4.94 ps, top +8.06 ps |
| flat timing, both modes, slow and fast | met | worst setup +19.86 ps, worst hold +6.17 ps | +7.53 ps, +5.43 ps |
| decision rate, sustained workload | at most 2.0 cycles a decision | 2.000 (`test=workload`, sign-off bench) | 2.000 |
| decision rate while a wheel slot comes due | at most 2.0 | 2.000 (`test=burst`) | 2.000 |
| request to command at the boundary | at most 14 cycles | 12 (`test=latency`) | 12 |
| decisions in flight on one session | no slot lost | none lost (`test=inflight`) | none lost |
| coverage of all runs | 90% of lines and of branches | slice 99.85% and 98.23% (run 50); top not run on this build (99.18% and 97.68% on run 42's, run 44) | slice 99.69% and 97.95%, top 99.15% and 97.75% |
| mutants caught | 26 of 30, and 14 of 20 in control logic | slice 26 of 30 and 16 of 20 (run 50); top not run on this draw (25 of 30 and 14 of 20 on release 1.2's first draw with the mutant cases, run 46); open in `signoff/pending` | slice 26 of 30 and 15 of 20, top 26 of 30 and 14 of 20 |
| cells, one slice | about 48,000, ceiling 96,000 | 73,635 at sign-off's synthesis, 85,641 placed | 69,648, 81,942 placed |
| cells, top | about 30,000, ceiling 60,000 | 24,493 at synthesis (flow) at sign-off's synthesis | 23,556 |
| SRAMs placed | at least 108, no 256x128 | 144 (24 a slice), the withdrawn shape in no list, netlist, DEF or GDS | the same |
| slice utilization | 63% | 64.4% routed (sign-off) | 63.3% |
| outline | about 6:1, channels at most 10 um | slice 216.76 x 197.37 um, block 1,354.81 x 225.72 um (6.0:1), channels 9.99 um | the same |
| static IR drop | slice 1%, top 2% | slice 0.28% (run 48); top not run on this build (1.53% on run 42's, run 44) | slice 0.43%, top 1.53% |
| power, sustained workload | reported | slice 137.5 mW (run 48); block not run on this build (827.5 mW on run 42's) (estimates) | 136.7 mW, 829.7 mW |
| router violations, DRC, LVS | none | none; DRC and LVS pass at the slice (run 48), LVS at the top (run 51), whose DRC was not run on this build | the same |
| scan | full scan, 28 chains | all 28 chains shifted on the routed netlists | the same |
| clock insertion, slow corner | reported | slice 265.1 ps, top 823.3 ps mean (run 47's clock report) | slice 269.0 ps, top 848.6 ps |

## Status

This status is that of release 1.2's RTL (commit 7f3af5e), the layout of
run 47 (the flow of commit 3695eac, which `make` rebuilds exactly) and the
bench of commit a82f652. Release 1.2 is not signed off at the top. The slice's whole run with this bench (run 50) passes 27 checks and meets both mutant bars (26 of 30 and 16 of 20), and fails only because the mutant check's pending row was still in place; that row is now removed, and a whole run without it is still to be made. At
the top, the whole run on this build was stopped (run 51): its slack check
passes (+9.38 ps setup, +7.97 ps hold) and its electrical check fails on
the port buffer of `axi_arvalid`, and its coverage, mutant, gate-level,
power-grid, IR, DRC, clock, SDC, levels and record checks were not run on
this build. `signoff/pending` lists what stays open.

Closed in release 1.2: the seven mended faults above, each with its case
in the test command; `scan_en` timed in mode `shift`; CI's floorplan, scan,
routing, equivalence, scan-shift and flat-timing checks on the delivered
build; the final stage's stop on an unrouted net and the ECO stage's stop on
a router violation, each seen to fail on a bad input.

Open and known weaknesses:

- Subscriber and session weights at full rate with 64-byte packets: a
  class has one command in flight, so a node whose classes are all in
  flight loses its turn to the next node, and its turn lasts as many
  packets as it has classes. `make member-weights-run` fails with 2.00 and
  1.00 against 8:1; it stays out of the test command as a listed miss. Two
  drafts are not in the tree. One, with credit bitmaps and a fill search
  per group, reached 7.93 and 7.81 but failed `test=weights` and the
  in-flight case and took about 2,000 cells a slice. The other keeps the
  turn at a node whose classes are in flight while a lookahead pointer
  lets the next node take its next turn early. It reached 8.12 and 6.34
  and passed the twelve runs and the in-flight case, but took 2,104 cells a
  slice, took 74 ps from the eligibility unit's slack before layout, and cut
  a subscriber with one backlogged session beside subscribers with two to
  0.18 of its share (0.58 on release 1.1).
- A bucket parked again while listed takes its second wheel entry, but a
  bucket whose two entries are both listed (a second preset within its
  wait) takes one of the slice's two side wakes. A further such bucket
  that closes again while both side wakes are held is reopened at once and
  declined until an entry or a side wake is free or its debt is paid, which
  costs its port a decision slot about every 15 cycles for each such
  bucket (none in `test=cfg_traffic`, where slice 0 took a side wake four
  times).
- The group level's refill reaches a group whose classes are all in
  flight, but a group still in credit is raised only to its quantum, so a
  group that holds credit through a refill loses part of that quantum. A
  request that finds every candidate group 4,096 bytes or more in debt gets
  no command, which only packets longer than the quanta can cause.
- The refresh slot's share of fault 5 is reasoned, not measured: no case
  makes a refresh and a configuration slot collide. A read restarted after a
  short core reset was shown only by a probe outside the testbench, since it
  has no other effect at the block's ports.
- The credit bound with a held lane keeps the full rate only because a
  command stands in the command bus stage in the port's non-request cycles
  (the top's micro-architecture).
- Classes of weight 0 beside weighted ones in the in-flight session still
  cost slots (design review, rows E2 to E4; `make weight0-run` fails, outside
  the test command). A restore that the draw ahead already counted keeps the
  session in (row E1).
- The mutant checks: the top's draw on this RTL was not run (see above).
  On the first draw of release 1.2 the top's five survivors change nothing
  that a run can see at the ports (`signoff/pending` gives each), and the
  check could not set aside the one on the clock gate's test pin because
  its analysis does not finish at the top. The slice's other survivors are
  the command queue's count, the coarse walker's flag, the group turn's
  credit bit and a wake held by a child write.
- The top's port buffers: setup repair takes some out (`axi_arvalid` on
  run 47's top), which fails the sign-off command's port-buffer item; a
  `dont_touch` on them did not keep them (run 52).
- The top's clock is a single tree; its registers' mean insertion is 823.3
  ps at the slow corner in run 47, and the routed top's setup slack moved by
  up to 100 ps between builds of nearly equal RTL. A clock structure
  (`make TOP_CLOCK=structure`, run 29) carried the same OCV across the die
  and missed setup, so it is not the default.
- At 256 subscribers and above the weights run fails and at 512 and above
  park-heavy reads 2.005 on release 1.1's scheduling logic (run record
  *Subscribers 128 to 640*); neither has been run on this release's RTL,
  and no layout exists above 128.
- The top's static drop against a second model of the slices' current (run
  36) read 2.96% against its 2% share with one feed model and 0.38% with
  another.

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
| `make test` | the test command: sign-off lock, design and testbench checks of both levels (the twelve bench runs, ten of them followed by a further case), the reset check, the refresh, late-enable, in-flight and wrap runs, the cases of the seven mended faults and of group weights at full rate, and the project's own checks on bad inputs |
| `make flow` | both levels from RTL to GDS at full size, with the slice's views, the floorplan, withdrawn-memory and routed-design checks and the clock report |
| `make views` | builds the hand-off views of both levels under `build/views` (GDS, netlists for timing and for LVS, SPEF, the SDC of each mode, LEF, Liberty at the slow, typical and fast corners, the kit set-up script and the bank map) and reads each back (`make check-views`), with the bank map held to the routed netlists |
| `make signoff` | the flow, flat timing, the scan shift, reset check and equivalence proofs, then the sign-off command on the slice and then the top, whole, since the top's power, IR and levels checks read the slice's report; `RECORD=--record` renews `runs/signoff.csv` from the run; `RELEASE=--release` applies the release bars, which compare the figures with `runs/signoff.csv` and so can't go with `RECORD` |
| `make fault-runs`, `make member-weights-run`, `make fault-runs-all` | the cases of the seven mended faults and of group weights at full rate (in the test command), the case of the fault still open (fails), and all of them |
| `make extra-runs` | the eight mutant cases that follow the sign-off bench's runs, each alone (group shares on every port, refill rounding on every port, members of groups 8 and 9, two cases of buckets parked again while listed and one of the same parks on a port at full rate, a backed-up park queue, and group 12 held to its peak rate on every port); outside the test command, which runs them behind the bench runs |
| `make test-fault-runs` | every fault case on release 1.1's RTL (`FAULT_BASE`, commit 646af9f by default) taken from git; passes only if each fails there |
| `make inflight-run`, `make wrap-run`, `make weight0-run` | the in-flight case, the timestamp-wrap run (1,162,254 cycles from 3,000 ticks before the wrap) and the weight-0 run, which fails (a listed miss, outside the test command) |
| `make equivalence` | proves each level's routed netlist equal to its RTL |
| `make flat-timing` | times the top with the six routed slices under their instances, in both modes at the slow and fast corners |
| `make clock-report` | insertion delay and skew at each level and across the hierarchy |
| `make pictures` | the layout pictures of `runs/`, the block's from its merged GDS |
| `make check-route` | holds router violations, unrouted nets and routed slack to the open items in `signoff/pending` |
| `make coverage` | sign-off's coverage check of all testbench runs at both levels |
| `make late-enable-run` | the excess-share run with every port's records sent thousands of cycles before the ports are enabled |
| `make refresh-run` | the testbench's `refresh` run in the simulator: the first two refresh slots of slices 0 and 1 with nodes parked and idle across them, 140,816 cycles |
| `make workload-seeds` | the sustained workload on each seed of `SEEDS` (1 to 40 by default) in the simulator, one line a seed, on the RTL that `RTL` names; not part of CI |
| `make reset-check` | runs the top's RTL in four states from an unknown start through both resets and fails on an unknown or wrong control output |
| `make scan-sim-slice`, `make scan-sim-top` | shifts a random pattern through every scan chain of a level's netlist (`SCAN_SLICE_NETLIST`, `SCAN_TOP_NETLIST`, routed by default) and compares each chain's length and inversion with the netlist |
| `make bench-size SUBSCRIBERS=S` | the bench's twelve runs on the RTL at another slice size, outside CI; `SUBSCRIBERS` (128 to 640) sets the size for `make synth` too, through a copy of `rtl/hqs_size_pkg.sv` in the build folder |
| `.ci/run` | everything that CI runs |

The documents are in `doc/`: the specification, the interface (ports,
registers and what happens where requests meet), the slice and top
micro-architecture, the node-state bank map, the integration notes and the
design-review table. Run records are in `runs/`.
