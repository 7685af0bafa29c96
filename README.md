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

**Status: not signed off.** The whole sign-off has not yet passed; what is open stands in
`signoff/pending` with its figure and below.

## Targets and results

Figures are from the flow run and bench of the commit named, on the full-size design. Timing of
the macros rests on their typical-only models, so every slack is an estimate there.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.2 GHz at SS, 0.63 V, 100 C | setup +30.7 ps, hold +8.5 ps (flow's final report) | flow, `c5c92af` |
| Lookup latency | at most 8 cycles | 6 cycles | bench `test=workload`, `c5c92af` |
| Insert interval at full lookup load | at most 4 cycles | 2.55 (random), 2.22 (one flow), 2.21 (two flows) | bench `test=workload`, `c5c92af` |
| BIST length, RTL | within 15,000 cycles | 2,565 cycles | bench `test=bist`, `c5c92af` |
| BIST on the final netlist | passes | not yet run (sign-off's gate simulation) | |
| Placed cells | about 80,000 | 85,222 without taps and fill | flow, `c5c92af` |
| Utilization | 63% | 64.9% (cells, taps and macros over the core) | `make targets`, `c5c92af` |
| Core-domain skew | under 60 ps | 42.7 ps slow, 32.0 typical, 29.4 fast | `make targets`, `c5c92af` |
| Hold buffers | under 7% of cell area | 6.26% | `make targets`, `c5c92af` |
| SLVT cells | at most 32% | 4.0% | `make targets`, `c5c92af` |
| Router violations | none | 0 | flow, `c5c92af` |
| Scan chains | 16, balanced within one flop | 16 of 1,013 flops, 3 lockup latches; shift simulation passes | `make scan-sim`, `c5c92af` |
| Equivalence, placed netlist against RTL | proved | proved | `make equiv`, `d2567ae` |
| Static IR drop | under 2.4% at workload power | not yet measured | |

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

- The whole sign-off run has not passed; `signoff/pending` lists each miss with its figure.
- Bucket-to-bucket moves: the rebalancer finds a possible move within about 17,000 idle cycles
  of a full table, not sooner.
- Lookups that read one bank of a sub-table with a new bucket in every cycle hold writes to that
  bank back for as long as they last (the interface specification's worst case); there is no
  forced write access.
- The BIST patterns are solid words, so the count macros' per-bit write mask is not tested by
  BIST.
