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

## Release 1.4

Release 1.4 mends two of the three faults found in release 1.3 and lays
both levels out again from the RTL (run 60). Each mended fault has a case in
the testbench that fails on release 1.3's RTL (commit ababe94) and passes on
this one. The cases run in `make fault-runs`, which is part of the test
command, and `make test-fault-runs-13` takes release 1.3's RTL from git and
must see them fail there, together with the case of the fault that stays
open.

| fault of release 1.3 | rule (interface) | mend | case |
|---|---|---|---|
| a pick that reaches a subscriber or session out of its turn at a deficit of 0 is declined, so plain traffic at equal weights loses up to 9% of a port's decision slots | *Choice* | a pick is declined only while the quantum of a pass would still leave the node's deficit at or below zero, at its turn or behind the end of it | `lone-groups-run`: 1,846 commands a port in 4,001 cycles on 1.3 at 128 and 640 subscribers, 2,000 here; `lone-groups-seeds`, other layouts: 1,931 on 1.3 for seed 2, 2,000 here |
| beyond two in a slice, a bucket parked while both of its wheel entries are listed costs its port decision slots | *Refill and parking*, *Where requests meet* | eight side wakes, and a park that finds all of them held is dropped, so the bucket waits for the earlier of its listed entries, whose declined decision parks it again by its newest wake tick | `listed-twice-run`, K buckets a port: K = 8, 5, 3 beside committed-eligible traffic 1,599, 1,799 and 1,933 commands on 1.3, and beside excess-only traffic 904, 1,454 and 1,773; 2,000 in each here |

Subscriber and session weights at full rate with small packets are not
mended: `make member-weights-run` fails with 2.00 and 1.00 against 7 to 9.2
(see *Status*). A ninth bucket of a slice whose two entries are both listed
while the eight side wakes are held reopens late if its new wake tick lies
before both of its entries' ticks.

The `weights` case's class-draw check now counts only the draws made while
all three weighted classes of the session were backlogged, pooled over the
six ports, because a class with its command in flight can't be drawn. The
aggregate shares that it checked before read 0.38 to 0.47 for class 2
against 4/7 on release 1.3 and fell below their bound on one port for two
of eight seeds with the decline mended. The new count reads 0.49 to 0.56
over seeds 1 to 7 and fails on a lottery that ignores the class weights.
Four cases follow runs of the sign-off bench (`listed_sides`,
`node_presets`, `queue_stalls`, `medium_list`) to catch mutants of the
wheel and the command queue. A fifth, `newest_wakes`, runs in `make
extra-runs` and is not yet in the sign-off bench, since it has not run
under the mutant check.

The top's floorplan holds each slice's event stage in a region over the
slice's event pins, the buffers at the slices' clock pins are sized by
measured delay at the tree and again on extracted wires in the ECO, and the
ECO pads hold a second time with no setup margin after the pass that keeps
it. See *Status* for the sign-off runs.

## Release 1.3

Release 1.3 (commit ababe94) mended two faults of release 1.2 and laid both
levels out again from the RTL (run 55). Each mended fault has a case in the
testbench that fails on release 1.2's RTL (commit 4437efd), and `make
test-fault-runs-12` takes that RTL from git and must see them fail there,
together with the case of the fault that stays open.

| fault of release 1.2 | rule (interface) | mend | case |
|---|---|---|---|
| group weights lost at full rate with 64-byte packets, where a group's classes are often all in flight at a refill | *Choice* | a refill gives its quantum to every enabled group of weight above 0, not only to the groups with a candidate, and raises a group still in credit to its quantum at most | `flight-groups-run`: 2.91 on 1.2, 7.93 here for weights 8 and 1, with 2,000 commands a port in 4,000 cycles |
| beyond two in a slice, a bucket parked again while listed costs its port decision slots | *Refill and parking*, *Where requests meet* | each bucket has two wheel entries, each with a link word of its own in the halves of the link macros that 128 subscribers left unused; a park while one entry is listed goes into a list by the other and reopens the bucket by its newest wake tick | `repark-slots-run`, eight such buckets a port: 905 and 1,598 commands in 4,000 cycles on 1.2 (beside excess-only and committed traffic), 1,785 with three, and 2,000 in each here |

The case of subscriber and session weights in the same traffic measures
both parts after 2,000 cycles of warm-up and asks for 99% of one decision
every two cycles and a ratio of 7 to 9.2.

The flow puts a buffer back on a port that setup repair left meeting logic
(`flow/port_buffers.tcl`, after placement's repair and after the tree's),
and the top's routed ECO takes the hold buffers off paths under its setup
margin before it repairs setup. The sign-off bench follows `park_heavy` and `group_peaks` with
`group_peaks_fine`, group 12 held to 0.75 byte a cycle.

Release 1.3 was not signed off: its whole runs (runs 57 and 59) failed the
mutant check at both levels.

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

Release 1.4's figures come from run 60, the build of this commit's RTL and
flow (`make flow THREADS=8`, then `make equivalence scan-sim-slice
scan-sim-top reset-check flat-timing`), run 62, the slice's mutant check,
and run 63, the top's whole sign-off run on that build. The slice's whole
run (run 64) was stopped, so the slice's timing, power and IR figures are
the flow's own, and run 63 was stopped during its DRC check at the
session's end, before it wrote its report, so `runs/signoff.csv` still
holds the figures of runs 57 and 59. Release 1.1's come from run 38. `runs/README.rst` lists
every run and `runs/signoff_excerpts.rst` quotes the reports. `test=NAME`
is a run of the testbench `hqs_tb` under the sign-off command's bench
check. Figures through the SRAMs rest on their typical-only views and are
estimates.

| target | specification | release 1.4 (runs 60 to 64) | release 1.1 (run 38) |
|---|---|---|---|
| core clock, slow corner | 870 ps | slice +21.21 ps (flow); top -33.90 ps on the MAC credit inputs (sign-off, listed), +23.40 ps in the flow | slice +19.05 ps, top +9.38 ps |
| hold, every corner | met | slice +7.09 ps (flow); top met at every corner (sign-off) | slice +4.94 ps, top +8.06 ps |
| flat timing, both modes, slow and fast | met | hold met (+7.09 ps); setup missed by 14.40 ps on one port path (listed) | +7.53 ps, +5.43 ps |
| decision rate, sustained workload | at most 2.0 cycles a decision | 2.000 (`test=workload`, sign-off bench) | 2.000 |
| decision rate while a wheel slot comes due | at most 2.0 | 2.000 (`test=burst`) | 2.000 |
| request to command at the boundary | at most 14 cycles | 12 (`test=latency`) | 12 |
| decisions in flight on one session | no slot lost | none lost (`test=inflight`) | none lost |
| coverage of all runs | 90% of lines and of branches | top passes 90% of lines and of branches (sign-off); slice not run | slice 99.69% and 97.95%, top 99.15% and 97.75% |
| mutants caught | 26 of 30, and 14 of 20 in control logic | slice 25 of 30 and 16 of 20 (run 62, open), top 25 of 30 and 13 of 20 (open) | slice 26 of 30 and 15 of 20, top 26 of 30 and 14 of 20 |
| cells, one slice | about 48,000, ceiling 96,000 | 79,447 at synthesis (14,665 registers) | 69,648, 81,942 placed |
| cells, top | about 30,000, ceiling 60,000 | 24,139 at synthesis | 23,556 |
| SRAMs placed | at least 108, no 256x128 | 144 (24 a slice), the withdrawn shape in no list, netlist, DEF or GDS | the same |
| slice utilization | 63% | 66% routed (flow) | 63.3% |
| outline | about 6:1, channels at most 10 um | slice 216.76 x 197.37 um, block 1,354.81 x 225.72 um (6.0:1), channels 9.99 um | the same |
| static IR drop | slice 1%, top 2% | top within its 2% share (sign-off); slice not run | slice 0.43%, top 1.53% |
| power, sustained workload | reported | the top's power check passes (run 63, stopped before its report gave the figure) | 136.7 mW, 829.7 mW |
| router violations, DRC, LVS | none | no router violation at either level; LVS passes at both levels (runs 63 and 64); DRC not reached (run 63 stopped during it, run 64 before it) | the same |
| scan | full scan, 28 chains | all 28 chains shifted on the routed netlists | the same |
| clock insertion, slow corner | reported | slice 228.1 ps, top 794.7 ps mean (run 60's clock report) | slice 269.0 ps, top 848.6 ps |

## Status

This status is that of release 1.4's RTL and flow (commit 14b6071; the sign-off bench of runs 62 and 63 is that of this commit), the
layout of run 60, which `make flow` rebuilds exactly, and the sign-off
command's runs on it (runs 62 to 64). Release 1.4 is not signed off. The
top's whole run (run 63) passed every check it reached but two: setup
misses by 33.9 ps on the MAC credit inputs in sign-off's own extraction,
and the mutant check catches 25 of 30 and 13 of 20 in control logic. It was
stopped during its DRC check at the session's end, and its levels check
would wait for the slice. The slice's whole run (run 64) was stopped after 10
checks had passed, so that run 63 could finish, and its mutant check on
this RTL catches 25 of 30 (run 62). `signoff/pending`
lists what stays open.

Closed in release 1.4: picks out of turn at a deficit of 0 no longer cost
decision slots (`lone-groups-run`, `lone-groups-seeds`), and buckets parked
while both of their wheel entries are listed no longer cost slots at any
number (`listed-twice-run`), both cases in the test command and failing on
release 1.3 (`make test-fault-runs-13`); the top's hold on the MAC credit
pins' paths after its ECO; flat timing's hold checks.

Open and known weaknesses:

- Subscriber and session weights at full rate with 64-byte packets: a
  class has one command in flight, so a node whose classes are all in
  flight loses its turn to the next node, and its turn lasts as many
  packets as it has classes. `make member-weights-run` fails with 2.00 and
  1.00 against 7 to 9.2, at 128 and 640 subscribers; it stays out of the
  test command as a listed miss. A draft that ranks the members of a group
  by a credit bit for each subscriber and session and owes refills to the
  nodes passed over reached 7.93 and 7.79 with 2,000 commands a port, but
  let classes of the `group_peaks` and `group_peaks_fine` cases wait 4,300
  to 7,700 cycles and `park_heavy` run at 2.030 cycles a decision. Keeping
  a pick's turn for up to four picks cured those and broke the `weights`
  and `upper_members` shares (0.15 against 0.125). None is in the tree.
- A ninth bucket of a slice whose two wheel entries are both listed, while
  the eight side wakes are held, waits for the earlier of its listed
  entries, so it reopens late if its new wake tick lies before both of its
  entries' ticks. No case makes nine such buckets in one slice.
- At 640 subscribers `listed-twice-run` with excess-only traffic gives
  1,777 commands for K = 8 and 1,662 for K = 3, the excess pass's own
  ceiling at that size (1,640 with K = 2 and no listed bucket), and passes
  with committed-eligible traffic.
- The group level's refill reaches a group whose classes are all in
  flight, but a group still in credit is raised only to its quantum, so a
  group that holds credit through a refill loses part of that quantum. A
  request that finds every candidate group 4,096 bytes or more in debt gets
  no command, which only packets longer than the quanta can cause.
- The mutant checks. At the slice (run 62) the survivors are two parked
  flags of one wheel entry left set, walker 1's clear of a parked flag a
  cycle early, a repark queue bit of its second entry (the walk drains that
  queue, so no run fills it) and a wake-position bit that matters only when
  a child write disables a subscriber in the cycle of its wake. The case
  `newest_wakes` fails on hand-made copies of the first two but has not
  run under the mutant check. At the top (run 63) the five survivors outside
  control logic are those of release 1.3, and the control bar is missed by
  one (13 of 20): among the new survivors are a side wake's take flag and
  the due queue's entry count.
- The top's setup in sign-off misses by 33.9 ps on the paths from
  `mac_credit_data` to the MAC credit pin registers (run 63), which the
  flow meets by 23.40 ps. The port budgets count from the register nearest
  the mean clock arrival, and on sign-off's extraction that register's late
  arrival is 890 ps against 814 ps for the one that the flow's analysis
  takes. The ECO's second hold pass had padded those paths down to zero
  setup slack of the flow's analysis, since without it their hold missed
  by 45.64 ps. A clock for the credit pin registers about 40 ps later, or
  budgets that do not hang on one register, would open that window.
- Flat timing misses setup by 14.40 ps (func, slow) on the paths from
  `mac_credit_valid[0]` to slice 0's MAC credit pin registers, which the
  top alone meets by 23.40 ps (run 60). The slices' registers reach the
  top's mean arrival to within 4 ps in the flat analysis. The difference
  lies in the register that each analysis takes as the port budgets'
  reference, the one nearest the mean: its late arrival is 851.6 ps in the
  flat analysis (a slice register) and 813.8 ps for the top alone (an
  event-stage register). Every flat hold check passes. The miss has its row in
  `signoff/pending`.
- The top's MAC credit pin paths are the latest at the slow corner and
  need padding at the fast one, and the ECO's second hold pass pads them
  down to zero setup slack of its own analysis.
- The refresh slot's share of release 1.1's fault 5 is reasoned, not
  measured: no case makes a refresh and a configuration slot collide. A
  read restarted after a short core reset was shown only by a probe outside
  the testbench, since it has no other effect at the block's ports.
- The credit bound with a held lane keeps the full rate only because a
  command stands in the command bus stage in the port's non-request cycles
  (the top's micro-architecture).
- Classes of weight 0 beside weighted ones in the in-flight session still
  cost slots (design review, rows E2 to E4; `make weight0-run` fails, outside
  the test command). A restore that the draw ahead already counted keeps the
  session in (row E1).
- The top's clock is a single tree; its registers' mean insertion is 794.7
  ps at the slow corner on run 60's routed top (sign-off's mean), and the routed top's setup slack moved by
  up to 100 ps between builds of nearly equal RTL. A clock structure
  (`make TOP_CLOCK=structure`, run 29) carried the same OCV across the die
  and missed setup, so it is not the default.
- At 256 subscribers and above the weights run fails, `repark-slots-run`
  reaches only the excess pass's own ceiling there (1,776 commands, and
  1,600 at 256 without any repark), and at 512 and above park-heavy read
  2.005 on release 1.1's scheduling logic (run record *Subscribers 128 to
  640*); no layout exists above 128.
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
| `make test` | the test command: sign-off lock, design and testbench checks of both levels (the twelve bench runs, ten of them followed by further cases), the reset check, the refresh, late-enable, in-flight and wrap runs, the cases of the mended faults of releases 1.1 to 1.3, and the project's own checks on bad inputs |
| `make flow` | both levels from RTL to GDS at full size, with the slice's views, the floorplan, withdrawn-memory and routed-design checks and the clock report |
| `make views` | builds the hand-off views of both levels under `build/views` (GDS, netlists for timing and for LVS, SPEF, the SDC of each mode, LEF, Liberty at the slow, typical and fast corners, the kit set-up script and the bank map) and reads each back (`make check-views`), with the bank map held to the routed netlists |
| `make signoff` | the flow, flat timing, the scan shift, reset check and equivalence proofs, then the sign-off command on the slice and then the top, whole, since the top's power, IR and levels checks read the slice's report; `RECORD=--record` renews `runs/signoff.csv` from the run; `RELEASE=--release` applies the release bars, which compare the figures with `runs/signoff.csv` and so can't go with `RECORD` |
| `make fault-runs`, `make member-weights-run`, `make fault-runs-all` | the cases of the seven faults of release 1.1, the two of release 1.2 and the two of release 1.3 that are mended (in the test command; `lone-groups-run`, `lone-groups-seeds` and `listed-twice-run` are those of release 1.3), the case of the fault still open (fails), and all of them |
| `make test-fault-runs-13` | the cases of release 1.3's faults on release 1.3's RTL (commit ababe94) taken from git; passes only if each fails there |
| `make test-fault-runs-12` | the cases of release 1.2's faults on release 1.2's RTL (commit 4437efd) taken from git; passes only if each fails there |
| `make entry-cycles-run` | every bucket of every slice parked through fine wakes at full rate, with presets that send one session to its second entry and the side wakes; outside the test command |
| `make extra-runs` | `newest_wakes` (every side wake of a slice held, and buckets parked and preset while listed, each served by the wake bound of its newest park) and the eight mutant cases that follow the sign-off bench's runs, each alone (group shares on every port, refill rounding on every port, members of groups 8 and 9, two cases of buckets parked again while listed and one of the same parks on a port at full rate, a backed-up park queue, and group 12 held to its peak rate on every port); outside the test command, which runs them behind the bench runs |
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
