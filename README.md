# Colne-HTE

Colne-HTE is one slice of a switch's exact-match flow table, built in ASAP7 for 1.2 GHz. A
104-bit flow key is looked up every cycle in four d-left sub-tables (512 buckets of two entries
each, in sixteen 256x128 single-port macros) and a 48-entry flop-based overflow CAM, and the
result with its 23-bit action leaves six cycles later. A learning port inserts and deletes
entries through a count stage that reads four 64x64 occupancy macros, and a background
rebalancer moves entries out of the CAM and full buckets. Production test is full scan in
sixteen chains, March C- BIST on all twenty macros and an IEEE 1149.1 TAP; configuration and
counters are on APB.

![Routed layout](doc/images/layout.png)

The routed layout, 284 x 203 um: bank-0 macros along the north edge, bank-1 along the south,
each sub-table's two slot columns facing across its channel, the keep-out column between
sub-tables 1 and 2, and the lookup front end and CAM in the west region.

**Status: not signed off.** RTL frozen at commit `cd28e5c`; outline 282.1 x 201.4 um core. The whole sign-off has not yet passed; what is open stands in
`signoff/pending` with its figure and below.

## Targets and results

"Sign-off 3" is the third whole sign-off run, `SIGNOFF OPEN` with only IR drop and the run record
open (record `runs/2026-12-24-third-signoff.rst`: flow of `007d818`, RTL of `cd28e5c`, bench of
`82d959d`). Timing and power of the macros rest on their typical-only models, so those figures are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1.2 GHz at SS, 0.63 V, 100 C, 5% OCV | +21.6 ps worst over four modes and three corners | sign-off 3 |
| Hold | met at SS and FF | +5.5 ps worst (FF) | sign-off 3 |
| Lookup latency | at most 8 cycles | 6 cycles | sign-off 3 (bench `test=workload`) |
| Insert interval at full lookup load | at most 4 cycles | 2.55 (random), 2.22 (one flow), 2.21 (two flows) | sign-off 3 (bench `test=workload`) |
| BIST length | within 15,000 cycles, final netlist | 2,565 cycles; every run passes on the final netlist | sign-off 3 (bench, gatesim) |
| Placed cells | about 80,000 | 83,829 (taps and fill left out) | sign-off 3 |
| Utilization | 63% | 64.7% | sign-off 3 |
| Core-domain skew | under 60 ps | 44.2 ps (sign-off); own check 48.3 / 39.3 / 34.8 ps at SS / TT / FF | sign-off 3, `make targets` |
| Hold buffers | under 7% of cell area | 5.66% | `make targets`, same layout |
| SLVT cells | at most 32% | 4.4% | `make targets`, same layout |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off 3 |
| Router and deck DRC | none | 0 and 0 | sign-off 3 |
| Static IR drop | under 2.4% at workload power | 11.3% VDD, 9.4% VSS | sign-off 3, **open** |
| Scan chains | 16, balanced within one flop | 16 of 1,013 flops, lockup latches at domain changes; shift simulation passes | `make scan-sim`, same layout |
| Equivalence, layout against RTL | proved | proved | sign-off 3 (`equiv`, `rtl`), `make equiv` |
| Coverage | 90% lines and branches | 98.8% and 97.1% | sign-off 3 |
| Mutants | 26 of 30, 14 of 20 control | 100% and 90% | sign-off 3 |

## Using the repository

The project needs the machine's tools: the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | What CI runs: function sign-off (bench, coverage, mutants), the flow to a routed layout, the flow gate, early sign-off, the floorplan check and its probe, equivalence |
| `make bench` | Every testbench run on the RTL |
| `make synth place cts route final` | The flow stages, each redone only when its inputs' content changes |
| `make targets` | Utilization, skew, hold buffers and SLVT on the final layout (`make targets-bad` shows each check failing) |
| `make scan-sim` | Shift simulation through every chain of the final netlist |
| `make equiv` | Equivalence of the last netlist with the RTL |
| `make model` | The ordering model (needs the Debian package rumur; outside CI) |
| `make signoff` | The whole sign-off |

The test command is `make ci`. `build/` may be a link to a folder elsewhere; every result is
rebuilt from committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, protocols, ordering, registers, TAP and resets
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, their ports and cycles
- [doc/integration.rst](doc/integration.rst): notes for chip integration, TAP and BIST sequences
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/](runs/): the run table and records
- [model/README.rst](model/README.rst), [tb/README.rst](tb/README.rst)

## Open items

- CAM_DEPTH: the routed layout measured 27% growth from synthesis, by which 40 entries (about
  79,300 cells) would come nearer 80,000 than this build's 48 (85,222); see the plan's sizing.
- The whole sign-off run is OPEN on static IR drop (11.3% against 2.4%) and the run record;
  `signoff/pending` lists both with their figures.
- Bucket-to-bucket moves: the rebalancer finds a possible move within about 17,000 idle cycles
  of a full table, not sooner.
- Lookups that read one bank of a sub-table with a new bucket in every cycle hold writes to that
  bank back for as long as they last (the interface specification's worst case); there is no
  forced write access.
- The BIST patterns are solid words, so the count macros' per-bit write mask is not tested by
  BIST.
