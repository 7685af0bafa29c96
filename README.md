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

The routed layout, 284.3 x 203.6 um: bank-0 macros along the north edge, bank-1 along the south,
each sub-table's two slot columns facing across its channel, the keep-out column between
sub-tables 1 and 2 with the count macros north of the keep-out, and the lookup front end and CAM
in the west region.

**Status: signed off, release 1.0; release 1.1 in progress.** A clean checkout of the 1.0
commit `87ad8c7` builds the release: `make signoff` gives `SIGNOFF PASS` (29 checks passed, the
run record among them) and every project script that it runs passes (release record
`runs/2026-12-24-release.rst`). One project check item is a listed miss: the floorplan check
measures the *placed* design at 61.3% utilization against 63% within one point, because the
outline was frozen for 48 CAM entries and the specification locks it; the final layout measures
62.9%, within the target (`signoff/pending`). The macros have typical-only timing and power
views, so every figure that involves them (their paths, power and IR drop) is an estimate.

## Releases

| Release | Commit | Sign-off record | What changed |
|---|---|---|---|
| 1.0 | `87ad8c7` | [runs/2026-12-24-release.rst](runs/2026-12-24-release.rst) | First signed-off release: routed layout at 1.2 GHz with the 40-entry CAM, balanced scan chains, hand-off views and SVF tester sequences |
| 1.1 | in progress | in progress | So far: figures and drop maps of the 1.0 layout, test inputs in `tests/cases`, a flow-gate probe that checks the gate's verdicts |

The commit and the record of 1.1 are filled in by its release run.

## Targets and results

"Release" is the release run: `.ci/run` and then `make signoff` in a clean clone, at `87ad8c7`
(record `runs/2026-12-24-release.rst`); its sign-off figures equal the recorded ones in
`runs/signoff.csv`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1.2 GHz at SS, 0.63 V, 100 C, 5% OCV | +18.8 ps worst over four modes and three corners | release |
| Hold | met at every corner | +8.2 ps worst (FF) | release |
| Lookup latency | at most 8 cycles | 6 cycles | release (bench `test=workload`) |
| Insert interval at full lookup load | at most 4 cycles | 2.56 (random), 2.23 (one flow), 2.21 (two flows) | release (bench `test=workload`) |
| BIST length | within 15,000 cycles, final netlist | 2,949 cycles (bench, gate simulation, and the delivered SVF played on the final netlist) | release |
| Placed cells | about 80,000 | 77,142 (taps and fill left out) | release |
| Utilization | 63% | 62.9% final; 61.3% placed (**listed miss** of the floorplan check) | release, `make targets`, `make check-floorplan` |
| Outline | die 57,810 to 57,930 um2, aspect 1.39 to 1.41 | 57,869 um2, 1.4005 | release |
| Core-domain skew | under 60 ps | 30.2 ps (sign-off); own check 31.5 / 24.3 / 24.0 ps at SS / TT / FF | release |
| Hold buffers | under 7% of cell area | 5.10% | release (`make targets`) |
| SLVT cells | at most 32% | 5.2% | release (`make targets`) |
| Slew, capacitance, fanout | Liberty and SDC limits | met | release |
| Router and deck DRC | none | 0 and 0 | release |
| Static IR drop | under 2.4% at workload power (estimate) | 1.60% VDD, 2.04% VSS at 183.8 mW; 1.61% and 1.40% with the bump array moved by half a pitch | release, `make ir-shifted` |
| Scan chains | 16, balanced within one flop, lockup latches | 944 to 945 flops, one lockup latch; shift simulation passes | release (`make scan-sim`) |
| Scan capture | one domain per pulse, macro inputs observed | 12 captures and 24 skewed reruns match the RTL on 15,116 flops; both macro-input faults seen | release (`make scan-capture`) |
| Tester sequences | IDCODE, BYPASS, scan mode, BIST | all four SVF files pass on the final netlist | release (`make sequences-sim`) |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, SDC, chains, sequences | built and read back; SS model within 0.68 ps of flat timing on 373 ports | release (`make handoff`) |
| Equivalence, layout against RTL | proved | proved | release (`equiv`, `rtl`) |
| Coverage | 90% lines and branches | 98.8% and 96.9% | release |
| Mutants | 26 of 30, 14 of 20 control | 100% and 90% | release |

![Static drop on VSS](doc/images/drop_vss.png)

Static drop on VSS in the recorded run of the release layout, scaled to the 16.8 mV limit
(`doc/images/drop_vdd.png` for VDD).

## Using the repository

The project needs the machine's tools: the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, KLayout, ImageMagick, Verilator, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | What CI runs: function sign-off (bench, coverage, mutants), the flow to a routed layout, the flow gate, early sign-off, the floorplan check and its probe, the tester sequences on the RTL and the final netlist, the scan capture simulation, equivalence |
| `make bench` | Every testbench run on the RTL |
| `make synth place cts grt route final` | The flow stages, each redone only when its inputs' content changes |
| `make signoff` | The whole sign-off on the final layout, then `targets`, `scan-sim`, `scan-capture`, `sequences-sim`, `handoff` and `xcheck` |
| `make targets` | Utilization, skew, hold buffers and SLVT on the final layout (`make targets-bad` shows each check failing) |
| `make scan-sim`, `make scan-capture` | Shift simulation through every chain, and capture simulation through the TAP and the scan ports |
| `make sequences-sim` | The SVF tester sequences played against the final netlist |
| `make handoff` | The hand-off views, read back and checked (`make handoff-bad` shows each read-back failing) |
| `make ir-shifted` | IR drop with the bump array moved by half a pitch |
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

- The macros' timing, power and IR figures rest on typical-only views and are estimates.
- Lookups that read one bank of a sub-table with a new bucket in every cycle hold writes to that
  bank back for as long as they last (the interface specification's worst case); there is no
  forced write access.
- Bucket-to-bucket moves: the rebalancer finds a possible move within about 17,000 idle cycles
  of a full table, not sooner, and the workload run's idle phase makes no moves on any seed.
- The inverter that drives each entry macro's write enable is not observed by scan; a stuck-at
  there is left to BIST, which writes through the same pin (read, not simulated).
- The scan capture and sequence simulations run without cell delays; timing of the scan modes is
  sign-off's.
- The timing model leaves out exceptions given with `-through` or `-to` (the crossing bounds and
  hold false paths); only setup and clock-to-output of the SS model are compared with flat timing.
- The kit has one set of extraction rules, so the SS, TT and FF parasitics are equal.
- Global route ends with 25 gcell edges one track over the reserve (none short of tracks); the
  denser M8 mesh doubled the via stacks to M5.
- The placed design measures 61.3% utilization against 63% within one point (listed in
  `signoff/pending`); the final layout measures 62.9%.
- Two mutants survive in control logic; [tb/README.rst](tb/README.rst) explains why no check
  written from the specification can catch them.
