# Ferret-TMR

Ferret-TMR is the timer wheel subsystem of an eight-pipeline DPU. It holds every
timer due within the next 256 ticks. Eight request ports on the west edge arm and
cancel timers, four wheel shards keep them in SRAM (256 slots of 12 ways each), a
one-way ring between the shards takes timers that overflow a full slot, and an
expiry sequencer on the east edge delivers each timer to one of eight expiry ports
in the tick of its deadline. It is built in ASAP7 for 1.2 GHz at the slow corner,
as a top (`ferret_tmr`) with two hardened partitions: `wheel_shard`, placed four
times, and `expiry_sequencer`.

![Routed top: four shards around the band, the sequencer on the east edge](runs/ferret_tmr_small.png)

**Release 1.2 is commit 4d0716b.** It released the 12-way design and the
8-way derivative together. Every level of both configurations gave SIGNOFF
PASS in `signoff run --release`, in one `make signoff` per configuration from
one clean checkout of that commit (run record *Release 1.2*). One item stays
open: the 12-way sequencer fills 72.7% of its free area against the project's
own 72% limit, after three attempts (run record *Hold buffers and the
sequencer's area*). It stands in `signoff/pending`. The derivative has no
open sign-off item.

The 8-way design's 1.4 GHz grade (section below) meets timing at 0.714 ns
at every level. Its shard and sequencer give SIGNOFF PASS; its top gives
SIGNOFF OPEN, because one run of the top testbench fails on the top's
netlists at 0.714 ns, and is not signed off.

Since Release 1.2, `req_ready` is gated by the top's reset register, so that
no port takes a request after a main reset has reached the logic behind it,
and flat timing fails on negative slack (section *The main reset at the
request ports*). Both configurations were laid out again and signed off at
commit aae9ce9.

The SRAM models and the unit benches in `tests/unit/` stay as they were
locked at Release 1.2. The top testbench gained `test=reset_ready` for the
reset fix, which runs after `test=reset_min` seed 6 in the same run, since
the sign-off takes at most 12 runs from a design file. No check of the
bench changed.

## Targets and results

Both configurations have the same targets. The 8-way derivative's own die
area is a goal of its locked limits.

| Target | Specification | 12 ways (`ferret_tmr`) | 8 ways (`ferret_tmr_w8`) | Run |
|---|---|---|---|---|
| Request accepted to status update, uncontended, in the shard that it is routed to, and for a forwarded cancel in the next shard (the next shard stores a migrated timer 12 cycles after its arm is taken, *Ferret-TMR plan*, Latency budgets) | at most 11 cycles | 7 direct arm and cancel, 9 migrated cancel, 9 third migrated cancel | 7 direct arm and cancel, 9 migrated cancel, 9 third migrated cancel | `make latency` at 73da158 (run record *Latency measurement*); `make CONFIG=w8 latency` at 65c732a (run record *Latency measurement*, At 8 ways) |
| Slot read to expiry on the east pins | at most 14 cycles | 8 first event, 11 last event of a full slot | 8 first event, 9 last event of a full slot | same |
| Requests sustained | 1,000 per 1,000 cycles | 1,618 | 1,605 | top's sign-off bench (`test=workload,seed=1`) at aae9ce9 |
| Expiries with every queue full, over 128 cycles | 8,000 per 1,000 cycles | 8,000 | 8,000 | same |
| Workload at seeds 2 to 6 | as above | 1,575 to 1,614 requests, 8,000 expiries, every seed passes | 1,582 to 1,609 requests, 8,000 expiries, every seed passes | `make workload-seeds` at 71c78f8 (*Ferret-TMR verification*) |
| Main clock, slow corner, 5% OCV | 0.833 ns, slack at least 0 | sign-off: +15.7 ps shard, +34.2 ps sequencer, +6.8 ps top; flat +8.6 ps | sign-off: +39.7 ps shard, +26.6 ps sequencer, +10.0 ps top; flat +8.6 ps | sign-off at aae9ce9 (run record *Main reset at the request ports*) |
| Hold at the fast corner | slack at least 0 | sign-off: +7.2 ps shard, +2.7 ps sequencer, +6.5 ps top; flat +4.9 ps | sign-off: +2.9 ps shard, +3.6 ps sequencer, +4.2 ps top; flat +4.6 ps | same |
| SLVT share at each level | at most 28% | 2.2% shard, 0.9% sequencer, 4.9% top | 1.0% shard, 0.2% sequencer, 4.4% top | `check-targets` at aae9ce9 |
| Partition utilization after routing | at most 72% (the project's own limit) | shard 70.1%; sequencer 72.7%, **open** | shard 69.1%, sequencer 68.7% | `check-targets` at aae9ce9 |
| Die area | the outline frozen before the full layout | 107,462 um2 (402.840 x 266.760 um) | 90,168 um2 (367.794 x 245.160 um), goal at most 90,169 | sign-off at aae9ce9 (`goals`) |
| Static IR drop | 3% per rail (2% top, 1% partition) | shard 0.70% / 0.70%, sequencer 0.50% / 0.42%, top 1.47% / 1.43% (`VDD` / `VSS`) | shard 0.62% / 0.68%, sequencer 0.33% / 0.36%, top 1.44 / 1.36% | sign-off at aae9ce9 |
| Global route | no overflow | 0 at every level | 0 at every level | route stage at aae9ce9 |
| Size | about 270,000 cells, 52 SRAMs | 110,555 synthesized cells (shard 14,540 each, sequencer 31,994, top 20,401), 68 SRAMs | 104,863 synthesized cells (shard 13,117 each, sequencer 31,994, top 20,401), 52 SRAMs | synthesis at aae9ce9 |
| Coverage of all runs | 90% of lines and branches at each level | 100% at every level | 100% at every level | sign-off at aae9ce9 |
| Mutants | 26 of 30 and 14 of 20 at each level | shard 29/30 and 19/20 by its own bench alone, sequencer 29/30 and 19/20, top 27/30 and 18/20 | shard 29/30 and 18/20 by its own bench alone, sequencer 29/30 and 19/20, top 27/30 and 18/20 | sign-off at aae9ce9; partitions at the release bars, tops at the ordinary bars |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at every level (partitions `--release`, top with `--record`) | SIGNOFF PASS at every level (partitions `--release`, top with `--record`) | sign-off at aae9ce9; runs/signoff.csv |
| Port registers against the top's mean arrival | within 30 ps | within 17.2 ps | within 15.8 ps | `check-port-skew` at aae9ce9 |
| Plain channels | at most 12 um | 10.098 um | 10.260 um | `check-channels` at aae9ce9 |
| Shapes inside each level's outline | every shape | every shape of every level's GDS | every shape of every level's GDS | `check-outline-LEVEL` at aae9ce9 |
| Scan shift through every chain | every bit right | 512 bits on each of 7 chains, final netlists | 512 bits on each of 7 chains, final netlists | `scan-shift` at aae9ce9, and in CI |

What is still open stands in the sign-off's list of open items
(`signoff/pending`) with its figure.

## The main reset at the request ports

After Release 1.2 a port was found to take a request one edge after a main
reset had reached the logic behind it: the ready flop loads at the edge
where the top's reset register rises, so a request offered at the next edge
was taken and then lost. `req_ready` is now the flop gated by that reset
register (`rtl/top_port_ingress.sv`), and the interface's reset table gives
the edge from which it is low. The top testbench's new run
`test=reset_ready` keeps every port offering through 12 main resets at
random points of the cycle, and failed on the RTL before the fix at both
widths. Flat timing across the levels now fails on negative setup or hold
in any mode and corner (`scripts/flat_slack.py`, in `make flat-timing` and
`check-targets`), and its case shows it failing. The story is in run record
*Main reset at the request ports*.

Only the tops changed. The partitions' netlists and layouts equal those of
Release 1.2 byte for byte, and the tops were synthesized and laid out again
by the committed flow. Signed off at commit aae9ce9, from an empty build
folder at four threads:

| Level | `signoff run` | Setup / hold (ps) | Hold buffers | Power (mW) | Drop `VDD` / `VSS` |
|---|---|---|---|---|---|
| `wheel_shard`, `expiry_sequencer` | SIGNOFF PASS, 28 checks each, `--release` | as Release 1.2 | as Release 1.2 | as Release 1.2 | as Release 1.2 |
| `ferret_tmr` | SIGNOFF PASS, 29 checks, figures recorded | +6.8 / +6.5 | 1,499 | 279.73 | 1.47 / 1.43% |
| `wheel_shard_w8`, `expiry_sequencer_w8` | SIGNOFF PASS, 28 checks each, `--release` | as Release 1.2 | as Release 1.2 | as Release 1.2 | as Release 1.2 |
| `ferret_tmr_w8` | SIGNOFF PASS, 29 checks, figures recorded | +10.0 / +4.2 | 1,223 | 219.80 | 1.44 / 1.36% |

The partitions ran at the release bars and met their recorded figures. The
tops' figures changed, and the sign-off records no figures in a release run,
so each top ran once at the ordinary bars to record them and was not run
again at the release bars. Flat timing reads +8.6 ps of setup and +4.9 ps of
hold at 12 ways and +8.6 and +4.6 ps at 8 ways, and the port registers lie
within 17.2 and 15.8 ps of the top's mean (`make flat-timing
check-targets`). `make check-release-rebuild` now compares with these
layouts (`runs/rebuild.sha256`, `runs/rebuild_w8.sha256`). The 1.4 GHz grade
was not signed off again (section below).

## The 1.4 GHz grade

The grade runs the 8-way design at 1.4 GHz (0.714 ns) at the slow corner,
with the specification's other targets unchanged, the derivative's outline
and the testbenches of Release 1.2. Its levels are `wheel_shard_w8_1400`,
`expiry_sequencer_w8_1400` and `ferret_tmr_w8_1400`; `make CONFIG=w8_1400
TARGET` builds them under `build/w8_1400` from their own package, design
files, layout settings and sign-off configurations. The clock period, the
partitions' budgets and the crossing bounds of every configuration stand in
`constraints/clock_figures.tcl`. The RTL is the derivative's, and the
latency is unchanged: 7 and 9 cycles to the status update, 8 and 9 to the
east pins (`make CONFIG=w8_1400 latency`).

The three levels were closed at 0.714 ns without a change of logic
(*Ferret-TMR plan*, The 1.4 GHz speed grade, and run record *The 1.4 GHz
grade*). The flow's repair swaps cells to LVT and SLVT within their
footprints, registers and port buffers stay RVT by query (the die's east
ports excepted), the top's response registers stand at their west pins, the
sequencer's `exp_ready` budget is 480 ps, and the top keeps less routing
reserve. The figures come from the layouts of commit b14973e, whose RTL
predates the gate on `req_ready` (section *The main reset at the request
ports*). The grade shares the RTL, so it builds with the gate now, but its
layouts of record and the figures below are those of b14973e:

| Level | `signoff run` | Setup / hold (ps) | RVT / LVT / SLVT | Utilization | Power (mW) | Drop `VDD` / `VSS` |
|---|---|---|---|---|---|---|
| `wheel_shard_w8_1400` | SIGNOFF PASS, 27 checks | +8.8 / +1.7 | 78.1 / 8.2 / 13.7% | 70.6% | 50.01 (42.98 at 1.2 GHz) | 0.66 / 0.71% |
| `expiry_sequencer_w8_1400` | SIGNOFF PASS, 27 checks | +2.9 / +6.0 | 78.8 / 11.0 / 10.2% | 70.8% | 41.07 (35.12) | 0.41 / 0.39% |
| `ferret_tmr_w8_1400` | SIGNOFF OPEN, 27 checks pass; `mutants` and `gatesim` open | +11.4 / +7.0 | 78.2 / 9.9 / 12.0% | | 256.18 (219.60) | 1.68 / 1.59% |

Flat timing across the grade's levels reads +14.3 ps setup at the slow
corner and +6.6 ps hold at the fast one (+11.8 ps hold at the slow), port
registers lie within 23.2 ps of the top's mean, and the scan shift passes
through all 7 chains (`make CONFIG=w8_1400 flat-timing check-targets
scan-shift`). The workload at 0.714 ns gives 1,621 requests and 8,000
expiries per 1,000 cycles.

Open: the top testbench's `test=owed` fails at 0.714 ns on the top's
netlists and on the RTL as the sign-off's mutant flow reads it (3 of the 160
consecutive sends after a port's release come late), though it passes on
the RTL as written, so the top's `gatesim` has 2 failing runs and no mutant
of the top is judged. The derivative's mutant model fails it alike at
0.714 ns. It stands in `signoff/pending`, so the top is not signed off; the
cause, design or locked bench, is not yet established (*Ferret-TMR
verification*, The 1.4 GHz grade). The grade's hand-off views have not been
built.

## Release 1.2

Release 1.2 adds the 8-way derivative to the released design. The 12-way
design files, constraints and layout settings are those of Release 1.1, and
its layouts rebuild byte for byte (`make check-release-rebuild`). Since
Release 1.1 the derivative's frozen outline became a die-area goal of its
top's limits, the testbenches gained a reset check in the shard's bench, a
drop check in every top run that tolerates drops, slot-capacity checks from
`WAYS` and five more workload seeds (*Ferret-TMR design review*, D5 to D8),
the derivative's hold margins were measured (run record *Hold margins of the
derivative*), and the integration notes gained the derivative's hand-off.

The release run built and signed off both configurations from a fresh clone
of commit 4d0716b with an empty build folder, alone on the machine:

    make -j3 signoff THREADS=4 SIGNOFF_FLAGS=--release
    make check-release-rebuild
    make hold-census
    make handoff handoff-view-check
    make CONFIG=w8 -j3 signoff THREADS=4 SIGNOFF_FLAGS=--release
    make CONFIG=w8 hold-census
    make CONFIG=w8 handoff handoff-view-check

It took 107 minutes of wall time: 54.5 for the 12-way `make signoff`, 47.7
for the derivative's, and 2.4 after each for the rest.

| Level | `signoff run --release` | Setup / hold (ps) | Hold buffers |
|---|---|---|---|
| `wheel_shard` | SIGNOFF PASS, 28 checks | +15.7 / +7.2 | 295 |
| `expiry_sequencer` | SIGNOFF PASS, 28 checks | +34.2 / +2.7 | 600 |
| `ferret_tmr` | SIGNOFF PASS, 30 checks | +13.1 / +3.1 | 1,485 |
| `wheel_shard_w8` | SIGNOFF PASS, 28 checks | +39.7 / +2.9 | 264 |
| `expiry_sequencer_w8` | SIGNOFF PASS, 28 checks | +26.6 / +3.6 | 527 |
| `ferret_tmr_w8` | SIGNOFF PASS, 30 checks | +7.1 / +1.1 | 1,150 |

Every level compared its figures with `runs/signoff.csv` and passed
`record`. The 12-way `make signoff` exited with an error for the sequencer's
utilization alone. The hand-off holds 42 files of 434.2 MB at 12 ways and
414.2 MB at 8 ways, and the top's views agree with flat timing within 2.9 ps
and 2.6 ps.

Closed: the release bars at every level of both configurations, the
derivative's die-area goal, its hold margins, its hand-off and integration
notes, and the testbench checks of D5 to D8. Open: the 12-way sequencer's
utilization; shard mutant 109, which survives at 8 ways because the status
clear after every reset hides it from every pin; the drop checks' expected
figure, which only `DROPS` checks independently, and the queues run's drops,
not yet traced (*Ferret-TMR verification*, Drops and slot capacity).

## The 8-way derivative

The derivative is the same design at `WAYS` = 8, the value that the
requirements planned: eight way banks and 11 SRAMs a shard, 52 SRAMs in all
and up to 32 expiries a tick. Its levels are `wheel_shard_w8`,
`expiry_sequencer_w8` and `ferret_tmr_w8`. `make CONFIG=w8 TARGET` builds
it under `build/w8` from its own package (`rtl/ferret_pkg_w8.sv`), design
files and sign-off configurations, with the shared flow and constraints and
its own layout settings, and leaves the released configuration as it is.
Its outline is frozen at 367.794 x 245.160 um (1.50:1, 90,168 um2), derived
in *Ferret-TMR plan*, The 8-way derivative. Its layouts are those of its
first full pass (run record *The 8-way derivative's first full pass*), and
Release 1.2 is its first release.

## Release 1.1

Release 1.1 repairs hold to what sign-off needs. Hold is repaired at global
route and after the ECO only, with 2 ps in hand and no padding of ends that
already meet it, with delay cells for hold, and inputs that another level's
register launches have a minimum budget of 10 ps. The hold buffers fell from
4,113 to 600 in the sequencer, from 993 to 295 in each shard and from 2,565
to 1,485 in the top. The shard's own testbench is now its unit bench, which
alone catches 29 of 30 mutants and brings the shard through the release
bars. Every shape of every level lies inside its outline (the top's M9 straps
ran 9 nm past the die), the stage stamps record the thread count and each
level's common SDC, and the top's ECO aims each shard's clock pin at the
top's mean, which brings the port registers within 15.6 ps.

The release run built every level from commit 73da158 in an empty build
folder and signed it off, alone on the machine, in 51 minutes:

    make -j3 signoff THREADS=4

Every level compared its figures with `runs/signoff.csv`, which the whole
runs on the same layouts had recorded. The run exited with an error for the
sequencer's utilization alone, which is listed open.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `wheel_shard` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks, mutants by its own bench alone 29 of 30 |
| `expiry_sequencer` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| `ferret_tmr` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |

| Level | Hold buffers, 1.0 to 1.1 | Cell area (um2) | Power (mW) | Setup / hold (ps) |
|---|---|---|---|---|
| `wheel_shard` | 993 to 295 | 2,805.5 to 2,736.6 | 54.07 to 54.04 by the top bench (57.96 by its own) | +8.6 / +11.2 to +15.7 / +7.2 |
| `expiry_sequencer` | 4,113 to 600 | 6,278.3 to 5,939.3 | 35.23 to 35.21 | +27.7 / +11.5 to +34.2 / +2.7 |
| `ferret_tmr` | 2,565 to 1,485 | 4,462.4 to 4,356.0 | 264.17 to 279.94 | +19.0 / +9.7 to +13.1 / +3.1 |

The top's power rose because it takes each shard's power from the shard's
own run, whose workload now drives the shard harder than the top's.

Open: the sequencer's utilization, 72.7% of its free area against the
project's own 72%, after three attempts. The sequencer's own cells take 66.5%
of that area, and its port buffers and clock tree another 2.8%. The item
stands in `signoff/pending` with its figure.

## Release 1.0

Release 1.0 is commit 43a889f. Every level gave SIGNOFF PASS in one `make
signoff` from a clean checkout of it (run record *Release 1.0*). The
sequencer's utilization (76.8%) was open, and at a release the shard's mutant
bar counted the top testbench alone (21 of 30), so the shard failed `signoff
run --release`.

## RTL freeze

The RTL was frozen at commit 15e4113, with `WAYS` = 12. The partitions are
sized from it and the die outline is derived in *Ferret-TMR plan*, Floorplan,
Partition sizes: 402.840 x 266.760 um (1.51:1, 107,462 um2), shards of
168.318 x 102.600 um at 62.9% utilization, and an east column of 46.008 um.
With its queues in two stacks the sequencer of the frozen RTL routes at its
63% width of 40.014 um with no overflow (run record *Sequencer sizing*).

The one change since the freeze is in the port queue (commit 9188fd3), for
the failing expiry throughput goal: reads take precedence over writes, so a
backlogged port sends an event every cycle. Its skid added 22% to the
sequencer's cells, and the sequencer is now 44.010 um wide, which leaves the
top a strip of 1.998 um for the expiry ports' buffers. A later change to the
RTL needs a reason from a report, the design review's table or a failing
test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, SRAM models, unit benches, latency and four-state checks, test inputs in `tests/cases/` |
| `model/`, `murphi/` | transaction-level reference model, protocol models |
| `constraints/` | SDC of each level by mode (`func`, `shift`), and the clock figures of each configuration |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, route, ECO, extraction, GDS and flat timing stages; outline and layout settings of each level in `flow/LEVEL/` (the derivative's in `flow/LEVEL_w8/`, the grade's in `flow/LEVEL_w8_1400/`) |
| `signoff/` | sign-off configuration and locked limits of each level of every configuration, open items |
| `doc/` | *Ferret-TMR plan*, *Ferret-TMR interface*, *Ferret-TMR verification*, *Protocol models*, *Ferret-TMR design review*, *Ferret-TMR integration notes* (budgets, pin orders, hand-off views) |
| `runs/` | run records, layout pictures |
| `tools/` | tool commands and scripts, with their versions and the step each one runs |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, the ASAP7
platform under `$FLOW_HOME`, Verilator, OpenROAD and Yosys, and the synthesis,
layout, simulation and equivalence tools named in `tools/` (see its README).
Make `build/` a link to a folder with room (it is not committed).

The test command, which CI runs, is:

    make ci

It runs the model tests, the unit benches, the latency and four-state checks, the
sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` at every
level, synthesis and its equivalence proof, the layout through detailed routing,
the floorplan and router checks, the early sign-off of every placed level, the
equivalence proof of every final netlist and the scan shift. The released
configuration, the 8-way derivative (`CONFIG=w8`) and its 1.4 GHz grade
(`CONFIG=w8_1400`) run as three chains side by side, and the cases of the
project's own checks run once, in the released chain, but for the
broken-chain scan cases, which run in every chain. `.ci/run` took 3,527 s
(about 59 minutes, against the aim of 30) on a fresh clone of commit
aae9ce9, with 33 steps in the released chain and 21 in each of the others,
while the sign-off runs of four partitions and then of a top shared the
machine (2,022 s at b14973e beside one top's run). `make model` runs the protocol models
(outside CI), and `make workload-seeds` runs the top testbench's workload at
five more seeds (outside CI).

`make layout` builds every level to GDS (four threads; runs repeat exactly
only at a fixed thread count, which the stage stamps record, so a build at
another count redoes every stage).
`make signoff` builds every level from the committed files and runs the
sign-off of the two partitions side by side and then the top's, which takes
the partitions' power and verdicts from their runs, followed by the scan
shift simulation and the project's own target checks (SLVT share, partition
utilization, channel widths, setup and hold slack of flat timing across the
levels and port-register skew after `make flat-timing`, shapes inside each
level's outline). `make hold-census` sorts each level's
hold buffers by what they fix.
`SIGNOFF_FLAGS=--release` makes it a release run, and `SIGNOFF_RECORD=LEVEL`
lets a level's run record its figures in `runs/signoff.csv`. With `CONFIG=w8`
each of these targets builds and checks the derivative. At Release 1.2,
from an empty build folder on this machine, `make -j3 signoff` took 54.5
minutes at 12 ways (4 of layout, 18 for the partitions side by side, 32 for
the top and under one for the scan shift and target checks) and 47.7 at 8
ways.
The released configuration's target is expected to exit with an error while
the sequencer's utilization stays over its limit.

## Hand-off

`make handoff` gathers, for every level, the GDS, the abstract LEF, the
timing views of the slow, typical and fast corners, the final netlist and
SPEF, the hand-off constraints of both modes at each corner and the pin
tables into `build/handoff`, with a manifest of sizes and SHA-256 sums (42
files, 434.2 MB at Release 1.2), and `make CONFIG=w8 handoff` gathers the
derivative's into `build/w8/handoff` (42 files, 414.2 MB). *Ferret-TMR integration notes* say what
each file is for and what it leaves out: the SRAMs stay empty cells in the
GDS, one SPEF serves every corner, and every figure through an SRAM's
typical-only view is an estimate. `make handoff-view-check` compares the
top's views with flat timing (within 2.9 ps at 12 ways and 2.6 ps at 8 ways
at Release 1.2). To rebuild the hand-off from a clean checkout, run `make
layout handoff handoff-view-check`, with `CONFIG=w8` for the derivative.
