# Colne-HTE

Colne-HTE is one slice of a switch's exact-match flow table, built in ASAP7 for 1.2 GHz. A
104-bit flow key is looked up every cycle in four d-left sub-tables (512 buckets of two entries
each, in sixteen 256x128 single-port macros) and a 40-entry flop-based overflow CAM, and the
result with its 23-bit action leaves six cycles later. A learning port inserts and deletes
entries through a count stage that reads four 64x64 occupancy macros, and a background
rebalancer moves entries out of the CAM and full buckets. Production test is full scan in
sixteen chains, March C- BIST with a write-mask element on all twenty macros, and an IEEE 1149.1
TAP; configuration and counters are on APB.

![Routed layout](doc/images/layout.png)

The routed layout of releases 1.1 and 1.2, 284.3 x 203.6 um: bank-0 macros along the north edge, bank-1 along the south,
each sub-table's two slot columns facing across its channel, the keep-out column between
sub-tables 1 and 2 with the count macros north of the keep-out, and the lookup front end and CAM
in the west region.

**Status: release 1.2, signed off.** A clean clone of `d1b58b3` ran `make signoff
SIGNOFF_FLAGS=--release` (82 minutes, exit 0): SIGNOFF PASS with the release bars, 30 checks with
the lock and the run record, and every project script passed on the ECO layout. Release 1.2 is a metal-only ECO on the routed 1.1 layout: it fixes three
defects where the rebalancer or BIST meets a clear, a reset or a register setting, and makes the
write-enable inverter of eight entry wrappers observable by scan, with 21 spare cells and new
wiring on M1 to M4 only (record `runs/2026-12-25-release-1.2.rst`). The RTL and bench changes are
patches in `eco/` that make applies to a copy in `build/eco/src`, so `rtl/` and `tb/` still build
release 1.1. The recorded whole sign-off of the ECO layout (`signoff/colne_hte_eco.toml`) gives
SIGNOFF PASS with 29 checks, the frozen masks, the ECO's targets (no cell added, removed, moved or
resized; 74 nets changed, at most 90) and both equivalence checks among them. Release 1.1 keeps
its own configuration (`make signoff-base`). One project item is open: the floorplan check
measures the *placed* design at 61.5% utilization against 63% within one point, because the
outline was frozen for 48 CAM entries and the specification locks it (the final layout measures
63.1%, `signoff/pending`). The macros have typical-only timing and power views, so every figure
that involves them (their paths, power and IR drop) is an estimate. Dynamic drop is not analysed:
the decap is judged by its amount and placement against the plan.

![ECO](doc/images/eco.png)

The nets that the ECO rerouted (yellow) and the spares that it used (red) on the routed layout.

![Spare islands](doc/images/spares.png)

The spare islands (red) on the routed layout. Each holds 19 cells: inverters, buffers, NAND2,
NOR2, AOI21, OAI21, XOR2, XNOR2, AO22 as a mux, two scan flops and tie cells
(`build/flow/spare_cells.txt`, a hand-off view).

![Decap placement](doc/images/decap.png)

Decap capacitance per 2 um square, from none (white) to 99 fF (dark blue), with the macros grey
and the keep-out black.

## Releases

| Release | Commit | Sign-off record | What changed |
|---|---|---|---|
| 1.0 | `87ad8c7` | [runs/2026-12-24-release.rst](runs/2026-12-24-release.rst) | First signed-off release: routed layout at 1.2 GHz with the 40-entry CAM, balanced scan chains, hand-off views and SVF tester sequences |
| 1.1 | `9ceaa80` | [runs/2026-12-24-release-1.1.rst](runs/2026-12-24-release-1.1.rst) | Spare-cell islands and their list in the hand-off, 200 pF of planned decap before routing, a timing ECO after routing (setup, then hold), test inputs in `tests/cases`, release run with the release bars |
| 1.2 | `d1b58b3` | [runs/2026-12-25-release-1.2.rst](runs/2026-12-25-release-1.2.rst) | Metal-only ECO on the 1.1 base layers: rebalancer held off during a learning command's hash stage and during BIST, moves handed over before a BIST start abandoned, BIST arm state kept through a core reset, write-enable inverters observed by scan; the interface specification on commands and moves around a BIST start |

Release 1.0 stays buildable from its commit.

## Targets and results

"Release" is the 1.1 release run, in a clean clone of the release commit (record `runs/2026-12-24-release-1.1.rst`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1.2 GHz at SS, 0.63 V, 100 C, 5% OCV | +20.6 ps worst over four modes and three corners (1.1: +21.9) | recorded sign-off of 1.2 |
| Hold | met at every corner | +8.9 ps worst (FF; 1.1: +8.9) | recorded sign-off of 1.2 |
| Lookup latency | at most 8 cycles | 6 cycles | release (bench `test=workload`) |
| Insert interval at full lookup load | at most 4 cycles | 2.56 (random), 2.23 (one flow), 2.21 (two flows) | release (bench `test=workload`) |
| BIST length | within 15,000 cycles, final netlist | 2,949 cycles (bench, gate simulation, and the delivered SVF played on the final netlist) | release |
| Placed cells | about 80,000 | 78,634 with 1,197 spare cells (taps, fill and decap left out) | release |
| Utilization | 63% | 63.1% final; 61.5% placed (**listed miss** of the floorplan check) | release, `make targets`, `make check-floorplan` |
| Outline | die 57,810 to 57,930 um2, aspect 1.39 to 1.41 | 57,869 um2, 1.4005 | release |
| Core-domain skew | under 60 ps | 45.6 ps (sign-off); own check 48.2 / 43.0 / 41.4 ps at SS / TT / FF | release, `make targets` |
| Hold buffers | under 7% of cell area | 5.11% | `make targets` |
| SLVT cells | at most 32% | 4.3% | `make targets` |
| Slew, capacitance, fanout | Liberty and SDC limits | met | release |
| Router and deck DRC | none | 0 and 0 | release |
| Static IR drop | under 2.4% at workload power (estimate) | 1.53% VDD, 2.05% VSS at 182.8 mW; 1.57% and 1.41% with the bump array moved by half a pitch | release, `make ir-shifted` |
| Spare cells | islands within reach of every register and macro pin group | 63 islands, 1,197 cells; farthest register 24.4 um, farthest pin group 18.7 um, reach 25 um | `make targets` |
| Decap | the plan's 200 pF, before routing | 200 pF in 56,270 cells | flow log |
| ECO (1.2) | metal only, layers as few as the fix allows, V4 and above frozen | 0 cells added, removed, moved or resized; 74 nets changed; M1 to M4 and V1 to V3 changed, frozen check passed | recorded sign-off of 1.2 |
| ECO slack against 1.1 | no path outside the ECO's nets loses slack | none, with two groups counted apart: paths that only nets coupled to the new wires reach lose up to 4.6 ps (worst +11.5 ps), port paths up to 3.3 ps (worst +18.0 ps) | `make eco-slack` |
| Scan chains | 16, balanced within one flop, lockup latches | 944 to 945 flops, one lockup latch; the ECO's spare flop in chain 12; shift simulation passes | `make scan-sim` |
| Scan capture | one domain per pulse, macro inputs observed | 12 captures and 24 skewed reruns match the RTL; the macro-input faults and a stuck-at on a `we_in` net each change one observation flop (the `we_in` fault is not seen on the 1.1 layout) | `make scan-capture` |
| Tester sequences | IDCODE, BYPASS, scan mode, BIST | all four SVF files pass on the final netlist | `make sequences-sim` |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, SDC, chains, spare list, sequences | built and read back; SS model within 0.95 ps of flat timing | `make handoff` |
| Equivalence, layout against RTL | proved | proved for the ECO layout against the resynthesized and the patched RTL | sign-off (`equiv`, `rtl`) |
| Coverage | 90% lines and branches | 98.8% and 96.9% | release |
| Mutants | 26 of 30, 14 of 20 control | 100% and 90% | release |

![Static drop on VSS](doc/images/drop_vss.png)

Static drop on VSS in the 1.1 release run, scaled to the 16.8 mV limit
(`doc/images/drop_vdd.png` for VDD).

## Using the repository

The project needs the machine's tools: the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, KLayout, ImageMagick, Verilator, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | What CI runs: function sign-off (the 1.1 bench; the patched RTL's bench, coverage and mutants), the flow to a routed layout, the flow gate, early sign-off, the floorplan check and its probe, the tester sequences on the RTL and the final netlist, the scan capture simulation, equivalence |
| `make bench` | Every testbench run on the RTL |
| `make synth place cts grt route final` | The flow stages, each redone only when its inputs' content changes |
| `make signoff` | Release 1.2: the 1.1 layout, the metal-only ECO on it, then the whole sign-off of the ECO layout (`signoff/colne_hte_eco.toml`) and `targets`, `scan-sim`, `scan-capture`, `sequences-sim`, `handoff`, `xcheck` and `eco-slack` on it; a release adds `SIGNOFF_FLAGS=--release` |
| `make signoff-base` | The same for release 1.1 on its own layout |
| `make final-eco` | The ECO layout in `build/eco` (`eco/`): spares connected, nets rerouted or cut back, the flow's final report and GDS |
| `make eco-equiv`, `make eco-slack` | Equivalence of the ECO layout with the patched RTL, and its slack against release 1.1 outside the ECO's nets |
| `make targets` | Utilization, skew, hold buffers, SLVT and the spare islands on the final layout (`make targets-bad` shows each check failing) |
| `make scan-sim`, `make scan-capture` | Shift simulation through every chain, and capture simulation through the TAP and the scan ports |
| `make sequences-sim` | The SVF tester sequences played against the final netlist |
| `make handoff` | The hand-off views, read back and checked (`make handoff-bad` shows each read-back failing) |
| `make ir-shifted` | IR drop with the bump array moved by half a pitch |
| `make clock-arrivals` | Clock arrival of `clk` by unit on the final layout (an analysis for the records, not a check) |
| `make equiv` | Equivalence of the last netlist with the RTL |
| `make model` | The ordering model (needs the Debian package rumur; outside CI) |

The test command is `make ci`. `build/` may be a link to a folder elsewhere; every result is
rebuilt from committed files. Two builds of one commit give the same layout, netlist and
parasitics byte for byte.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, sizes, margins and the drop budget
- [doc/interface.rst](doc/interface.rst): ports, protocols, ordering, registers, TAP and resets
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, their ports and cycles
- [doc/integration.rst](doc/integration.rst): notes for chip integration, hand-off views, test sequences and scan patterns
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/](runs/): the run table and records; drop maps in [doc/images](doc/images)
- [model/README.rst](model/README.rst), [tb/README.rst](tb/README.rst), [tests/cases/sequences/README.rst](tests/cases/sequences/README.rst)
- [tests/README.rst](tests/README.rst): the test inputs that the project writes

## Open items and known weaknesses

- The ECO's slack target holds only with two groups counted apart: the new wires couple to 6,193
  neighbouring nets, and the tree's new sink moves the clock reference of the port budgets. The
  worst setup path, the learning port into the key register, is one of the ECO's own and lost
  1.3 ps (its register's clock leaf took the spare flop).
- The project's own equivalence proof of the ECO layout (`make eco-equiv`) ended undecided
  within its budget; sign-off's equiv and rtl checks prove the layout.
- Seven observation tree inputs keep their wires from M3 up as open stubs after the ECO cut their
  branch to the lost pin; the tie nets of the islands used were rerouted whole.

- The macros' timing, power and IR figures rest on typical-only views and are estimates.
- Lookups that read one bank of a sub-table with a new bucket in every cycle hold writes to that
  bank back for as long as they last (the interface specification's worst case); there is no
  forced write access.
- Bucket-to-bucket moves: the rebalancer finds a possible move within about 17,000 idle cycles
  of a full table, not sooner, and the workload run's idle phase makes no moves on any seed.
- The scan capture and sequence simulations run without cell delays; timing of the scan modes is
  sign-off's.
- The timing model leaves out exceptions given with `-through` or `-to` (the crossing bounds and
  hold false paths); only setup and clock-to-output of the SS model are compared with flat timing.
- The kit has one set of extraction rules, so the SS, TT and FF parasitics are equal.
- Global route hands detailed routing 61 gcell edges one track over the reserve, after the
  repairs' incremental routes (28 after the first route; none short of tracks). Release 1.0 had
  36 (25 after the first route). Earlier records gave the first figure alone.
- Core-domain skew rose from 30.2 to 45.6 ps (sign-off). The clock tree builder made a shallower,
  less even tree on the placement with spare islands (depth 6 to 9 against 7 to 8, skew 28.2
  against 18.5 ps at the tree stage, same settings); why was not found (release record, Clock
  skew).
- The flow's timer picks another reference register for the port budgets than sign-off does, and
  so sees the learning port's input paths about 8 ps better; the timing ECO's setup margin of 30
  ps allows for it.
- Dynamic drop is not analysed. The 200 pF of decap rests on an estimated charge per cycle and an
  estimated capacitance per cell (plan, Decoupling capacitance).
- The rows are nearly full of decap, so a fix that needs new base-layer cells must take decap out
  first, as the timing ECO does. A metal-only fix uses the spare islands.
- The placed design measures 61.5% utilization against 63% within one point (listed in
  `signoff/pending`); the final layout measures 63.1%.
- Two mutants survive in control logic; [tb/README.rst](tb/README.rst) explains why no check
  written from the specification can catch them.
