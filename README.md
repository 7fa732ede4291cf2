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

**Release 1.1 is commit 73da158.** Every level gives SIGNOFF PASS on its
final layout, in one `make signoff` from a clean checkout of that commit, and
in `signoff run --release` (run record *Release 1.1*). One item stays open:
the sequencer fills 72.7% of its free area against the project's own 72%
limit, after three attempts (run record *Hold buffers and the sequencer's
area*). It stands in `signoff/pending`.

The 8-way derivative, which the requirements planned, has had its first full
pass: its outline is frozen and every level has a whole sign-off run (below).
It is not yet released.

## The 8-way derivative

The derivative is the same design at `WAYS` = 8, the value that the
requirements planned: eight way banks and 11 SRAMs a shard, 52 SRAMs in all
and up to 32 expiries a tick. Its levels are `wheel_shard_w8`,
`expiry_sequencer_w8` and `ferret_tmr_w8`. `make CONFIG=w8 TARGET` builds
it under `build/w8` from its own package (`rtl/ferret_pkg_w8.sv`), design
files and sign-off configurations, with the shared flow and constraints and
its own layout settings, and leaves the released configuration as it is.
Its outline is frozen at 367.794 x 245.160 um (1.50:1, 90,168 um2), derived
in *Ferret-TMR plan*, The 8-way derivative. The figures below are from its
first full pass at commit 65c732a (run record *The 8-way derivative's first
full pass*).

| Level | Cells, synthesized | SRAMs | Setup / hold at sign-off | Utilization, routed | `signoff run` |
|---|---|---|---|---|---|
| `wheel_shard_w8` | 13,106 | 11 | +39.7 / +2.9 ps | 69.1% | SIGNOFF PASS, 27 checks |
| `expiry_sequencer_w8` | 31,986 | 8 | +26.6 / +3.6 ps | 68.7% | SIGNOFF PASS, 27 checks |
| `ferret_tmr_w8` | 20,201 own, 104,611 in all | 52 | +7.1 / +1.1 ps | | SIGNOFF PASS, 29 checks |

Closed: the outline, layout to GDS at every level with no global-route
overflow and no router markers, a whole sign-off with SIGNOFF PASS at every level, flat timing
(+10.7 ps setup, +1.3 ps hold), the SLVT share, partition utilization,
channel widths (10.260 um), port-register skew (within 16.0 ps), the outline
and scan shift checks, the latency bounds (7 and 9 cycles to the status
update, 8 and 9 to the east pins) and the throughput (1,605 requests and
8,000 expiries per 1,000 cycles). The released levels still rebuild byte
for byte and sign off with their recorded figures.

Open: the derivative is not released. Release 1.2 signs off both
configurations from one clean checkout with the release bars, and locks the
testbench again. The derivative's limits carry no goal on the die area yet.
The shard's mutant 109 (the ring output's gap counter loses its reset)
survives, because the status clear after every reset hides it at the pins.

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

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Request accepted to status update, uncontended | at most 11 cycles | 7 direct arm and cancel, 9 migrated cancel, 9 third migrated cancel | `make latency` at 73da158, same tables as run record *Latency measurement* |
| Slot read to expiry on the east pins | at most 14 cycles | 8 first event, 11 last event of a full slot | same |
| Requests sustained | 1,000 per 1,000 cycles | 1,618 | top's sign-off bench (`test=workload,seed=1`), release run |
| Expiries with every queue full, over 128 cycles | 8,000 per 1,000 cycles | 8,000 | same |
| Main clock, slow corner, 5% OCV | 0.833 ns, slack at least 0 | sign-off: +15.7 ps shard, +34.2 ps sequencer, +13.1 ps top; flat +8.9 ps | release run; run record *Flat timing on the final layouts* |
| Hold at the fast corner | slack at least 0 | sign-off: +7.2 ps shard, +2.7 ps sequencer, +3.1 ps top; flat +4.9 ps | same |
| SLVT share at each level | at most 28% | 2.2% shard, 0.9% sequencer, 6.3% top, routed | release run (`check-targets`) |
| Partition utilization after routing | at most 72% (the project's own limit) | shard 70.1%; sequencer 72.7%, **open** | same |
| Static IR drop | 3% per rail (2% top, 1% partition) | shard 0.70% / 0.70%, sequencer 0.50% / 0.42%, top 1.47% / 1.43% (`VDD` / `VSS`) | release run |
| Global route | no overflow | 0 at every level | release run (route stage) |
| Size | about 270,000 cells, 52 SRAMs | 103,388 synthesized cells (shard 12,797 each, sequencer 31,994, top 20,206), 68 SRAMs at 12 ways | `make synth`, commit 9188fd3; run record *First synthesis and the choice of WAYS* |
| Coverage of all runs | 90% of lines and branches at each level | 100% of lines and branches at every level | release run |
| Mutants | 26 of 30 and 14 of 20 at each level | shard 29/30 and 19/20 by its own bench alone, sequencer 29/30 and 19/20, top 27/30 and 18/20 | release run; release bars |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | SIGNOFF PASS at every level | release run; runs/signoff.csv |
| Port registers against the top's mean arrival | within 30 ps | within 15.6 ps at every level, mode and corner | release run (`check-port-skew`) |
| Shapes inside each level's outline | every shape | every shape of every level's GDS | release run (`check-outline-LEVEL`) |
| Scan shift through every chain | every bit right | 512 bits on each of 7 chains, final netlists | release run (`scan-shift`), and in CI |

The release run is `make signoff` at commit 73da158 (run record *Release
1.1*). What is still open stands in the sign-off's list of open items
(`signoff/pending`) with its figure.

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
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, route, ECO, extraction, GDS and flat timing stages; outline and layout settings of each level in `flow/LEVEL/` (the derivative's in `flow/LEVEL_w8/`) |
| `signoff/` | sign-off configuration and locked limits of each level of both configurations, open items |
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
configuration and the 8-way derivative (`CONFIG=w8`) run as two chains side by
side, and the cases of the project's own checks run once, in the released chain, but for the broken-chain scan cases, which run in both.
`.ci/run` took 1,219 s on a fresh clone of commit 2c1b5d3 (run record *The
8-way derivative's first full pass*). `make model` runs the protocol models
(outside CI).

`make layout` builds every level to GDS (four threads; runs repeat exactly
only at a fixed thread count, which the stage stamps record, so a build at
another count redoes every stage).
`make signoff` builds every level from the committed files and runs the
sign-off of the two partitions side by side and then the top's, which takes
the partitions' power and verdicts from their runs, followed by the scan
shift simulation and the project's own target checks (SLVT share, partition
utilization, channel widths, port-register skew after `make flat-timing`,
shapes inside each level's outline). `make hold-census` sorts each level's
hold buffers by what they fix.
`SIGNOFF_FLAGS=--release` makes it a release run, and `SIGNOFF_RECORD=LEVEL`
lets a level's run record its figures in `runs/signoff.csv`. The release
run took 51 minutes from an empty build folder on this machine (5 minutes of layout, 20 for the partitions side by side, 26 for the top and under one for the scan shift and target checks).
The target is expected to exit with an error while the sequencer's
utilization stays over its limit.

## Hand-off

`make handoff` gathers, for every level, the GDS, the abstract LEF, the
timing views of the slow, typical and fast corners, the final netlist and
SPEF, the hand-off constraints of both modes at each corner and the pin
tables into `build/handoff`, with a manifest of sizes and SHA-256 sums (42
files, 434.2 MB at Release 1.1). *Ferret-TMR integration notes* say what
each file is for and what it leaves out: the SRAMs stay empty cells in the
GDS, one SPEF serves every corner, and every figure through an SRAM's
typical-only view is an estimate. `make handoff-view-check` compares the
top's views with flat timing (within 2.9 ps at Release 1.1). To rebuild the
hand-off from a clean checkout, run `make layout handoff handoff-view-check`.
