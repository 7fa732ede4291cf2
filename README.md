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

**Status: not signed off.** Both partitions give SIGNOFF PASS. The top routes to
GDS with no router marker and meets setup and hold on extracted parasitics, in
flat timing across both levels too, and passes the sign-off's port buffer,
parasitics, slack and DRC checks. Its static IR drop is three times its share
of the limit, and the expiry throughput goal is missed (see `signoff/pending`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Request accepted to status update, uncontended | at most 11 cycles | 7 direct, 9 migrated cancel, 9 third migrated cancel | `make latency`, commit 958a47a, run record *Latency measurement* |
| Slot read to expiry on the east pins | at most 14 cycles | 8 first event, 11 last event of a full slot | same |
| Requests sustained | 1,000 per 1,000 cycles | 1,618 | `make bench`, run `test=workload,seed=1`, commit 188e66e |
| Expiries with every queue backlogged | 8,000 per 1,000 cycles | 5,093, **open** | same |
| Main clock, slow corner, 5% OCV | 0.833 ns, slack at least 0 | routed, extracted: +9.4 ps shard (sign-off +8.6), +0.5 ps sequencer (sign-off +3.1), +3.6 ps top; flat +9.3 ps. With the east strip: top +21.3 ps (sign-off +13.6), flat +20.3 ps | `make layout`, `make flat-timing`, commit a7e6a9f, run record *Sign-off on the frozen outline*; top: commit ae40b45, run record *Top closure* |
| Hold at the fast corner | slack at least 0 | +11.3 ps shard (sign-off +11.2), +12.2 ps sequencer (sign-off +11.6), +0.2 ps top; flat +0.1 ps. With the east strip: top +4.4 ps (sign-off +9.3), flat +4.2 ps | same |
| SLVT share at each level | at most 28% | 2.3% shard, 4.7% sequencer, 11.1% top, routed | `make check-targets`, commit a7e6a9f |
| Static IR drop | 3% per rail (2% top, 1% partition) | 0.69% shard, 0.58% sequencer; top 5.94% VDD, 7.29% VSS, **open** | `signoff run`, commit a7e6a9f; top: `signoff run --only power,ir`, commit ae40b45 |
| Global route | no overflow | shard 0, sequencer 3 (**open**), top 0 | `make layout`, commit a7e6a9f |
| Size | about 270,000 cells, 52 SRAMs | 98,931 synthesized cells, 68 SRAMs at 12 ways | run record *First synthesis and the choice of WAYS* |
| Coverage of all runs | 90% of lines and branches at each level | 100% of lines and branches at every level | `signoff run --only coverage`, bench of 55aad3c |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | shard and sequencer: SIGNOFF PASS; top: SIGNOFF FAIL with 20 checks passed (slack, LVS, routing, power, mutants among them); port buffers and parasitics of the expiry ports and V6 spacing in the grid fail, IR stopped on feed points off the straps, and the timing audit timed out, **open**. With the east strip, port buffers, parasitics, slack, routing, placement, grid and DRC pass, and IR fails | `signoff run --record`, commit a7e6a9f, run record *Sign-off on the frozen outline*; top: `signoff run --only`, commit ae40b45, run record *Top closure* |
| Port registers against the top's mean arrival | within 30 ps | within 21.5 ps at every level, mode and corner; with the east strip, within 18.4 ps in flat timing | `make check-port-skew`, commit a7e6a9f; `make flat-timing`, commit ae40b45 |
| Scan shift through every chain | every bit right | 512 bits on each chain (1 a partition, 7 at the top through the partitions), final netlists, no bit wrong or unknown | `make scan-shift`, commit a7e6a9f, in CI |

What is still open stands in the sign-off's list of open items (`signoff/pending`) with its figure.

## RTL freeze

The RTL is frozen at commit 15e4113, with `WAYS` = 12. The partitions are
sized from it and the die outline is derived in *Ferret-TMR plan*, Floorplan,
Partition sizes: 402.840 x 266.760 um (1.51:1, 107,462 um2), shards of
168.318 x 102.600 um at 62.9% utilization, and the sequencer at 46.008 x
266.760 um, which misses the 63% rule (51.4%, see the plan). A later change to
the RTL needs a reason from a report, the design review's table or a failing
test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, SRAM models, unit benches, latency and four-state checks, test inputs in `tests/cases/` |
| `model/`, `murphi/` | transaction-level reference model, protocol models |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, route, ECO, extraction, GDS and flat timing stages |
| `signoff/` | sign-off configuration and locked limits of each level, open items |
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
sign-off checks `lock`, `design`, `bench` and `mutants` at every level, synthesis
and its equivalence proof, the layout to placement and the top's global route,
the floorplan checks, the early sign-off of every placed level, and the
equivalence proof of every placed netlist. `make model` runs the protocol models
(outside CI).
