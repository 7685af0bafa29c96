# Colne-HTE

Colne-HTE is one slice of a switch's exact-match flow table, built in ASAP7 for 1,333 MHz
(750 ps), a faster grade of the 1.2 GHz part. A 104-bit flow key is looked up every cycle in four
d-left sub-tables (512 buckets of two entries each, in sixteen 256x128 single-port macros) and a
40-entry flop-based overflow CAM, and the result with its 23-bit action leaves six cycles later.
A learning port inserts and deletes entries through a count stage that reads four 64x64
occupancy macros, and a background rebalancer moves entries out of the CAM and full buckets.
Production test is full scan in sixteen chains, March C- BIST with a write-mask element on all
twenty macros, and an IEEE 1149.1 TAP; configuration and counters are on APB.

![Routed layout](doc/images/layout.png)

The routed 2.2 layout, 284.3 x 203.6 um: bank-0 macros along the north edge, bank-1 along the
south, each sub-table's two slot columns facing across its channel, the keep-out column between
sub-tables 1 and 2 with the count macros north of the keep-out, and the lookup front end and CAM
in the west region. Every pin is where release 1.2 has it. Each macro clock pin is driven through
a clock gate of its own and a buffer beside the pin (red and yellow):

![Macro clock gates](doc/images/gates.png)

**Status: release 2.2, the 1,333 MHz part with its macro clocks gated, is a drop-in for 2.1 at
146.8 mW at the workload against 2.1's 203.6 mW, and is released at `67b8eb8`** (record
`runs/2026-12-26-release-2.2.rst`). Its release run on a clean clone, `make signoff` with the
release bars, gave SIGNOFF PASS with 30 checks passed, the lock, the record and the power goal
of 160 mW among them, and every project script passed on the same layout. Setup is +27.7 ps and
hold +8.4 ps over four modes and three corners, the static IR drop 1.01% on VDD and 1.15% on VSS
against 2.4% (BIST: 1.34% and 1.39% at 167.0 mW), and router and deck DRC, LVS, equivalence,
crossings, all twelve testbench runs on the RTL and in gate simulation of both netlists,
coverage, the mutant bars and the early- and late-start faults pass. Releases 2.1, 2.0 and 1.2
stay buildable from their own commits. The open items are listed at the end of this page.

The macros have typical-only timing and power views, so every figure that involves them (their
paths, power and IR drop) is an estimate. Dynamic drop is not analysed: the decap is judged by
its amount and placement against the plan.

![Spare islands](doc/images/spares.png)

The spare islands (red) on the routed 2.2 layout. Each holds 19 cells: inverters, buffers,
NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2, AO22 as a mux, two scan flops and tie cells
(`build/flow/spare_cells.txt`, a hand-off view).

![Decap placement](doc/images/decap.png)

Decap capacitance per 2 um square, from none (white) to 99 fF (dark blue), with the macros grey
and the keep-out black (195 pF in all).

## Releases

| Release | Commit | Sign-off record | What changed |
|---|---|---|---|
| 1.0 | `87ad8c7` | [runs/2026-12-24-release.rst](runs/2026-12-24-release.rst) | First signed-off release: routed layout at 1.2 GHz with the 40-entry CAM, balanced scan chains, hand-off views and SVF tester sequences |
| 1.1 | `9ceaa80` | [runs/2026-12-24-release-1.1.rst](runs/2026-12-24-release-1.1.rst) | Spare-cell islands and their list in the hand-off, 200 pF of planned decap before routing, a timing ECO after routing (setup, then hold), test inputs in `tests/cases`, release run with the release bars |
| 1.2 | `d1b58b3` | [runs/2026-12-25-release-1.2.rst](runs/2026-12-25-release-1.2.rst) | Metal-only ECO on the 1.1 base layers: rebalancer held off during a learning command's hash stage and during BIST, moves handed over before a BIST start abandoned, BIST arm state kept through a core reset, write-enable inverters observed by scan; the interface specification on commands and moves around a BIST start |
| 2.0 | `f9ec96e` | [runs/2026-12-25-release-2.0.rst](runs/2026-12-25-release-2.0.rst) (with [runs/2026-12-25-speed-grade-2.0.rst](runs/2026-12-25-speed-grade-2.0.rst) and [runs/2026-12-25-bist-window.rst](runs/2026-12-25-bist-window.rst)) | 1,333 MHz on new base layers, a drop-in for 1.2 (same outline, pins and port budgets in ps; the lookup path and its 6 cycles unchanged, a learning command answered one cycle later): the 1.2 fixes folded into the RTL, a learning port stage, the rebalancer's CAM choice registered, the maintenance compare ahead of the bank select, the APB request synchronizer reset to the asserted level, pins from the 1.2 pin list, the entry macros' write enable through a buffer that scan observes; the testbench's BIST window counted from the TAP update, and the testbench locked as changed |
| 2.2 | `67b8eb8` | [runs/2026-12-26-release-2.2.rst](runs/2026-12-26-release-2.2.rst) | New base layers, a drop-in for 2.1: every macro clock pin behind its own clock gate on a registered superset of the macro's enable, hung on the tree one level above the leaf; 2,820 flops behind 62 clock gates on their load conditions; entry write data held at zero when no write is due; 203.6 to 146.8 mW at the workload; the 2.1 TAP fix folded into the RTL and the 2.1 testbench locked; the project's gating test; BIST power and drop from a second sign-off configuration; a power table in the hand-off |
| 2.1 | `a7331a2` | [runs/2026-12-25-release-2.1.rst](runs/2026-12-25-release-2.1.rst) | Metal-only ECO on the 2.0 layout: the TAP's instruction register and its SCAN_MODE and BIST_RUN registers updated at the falling `tck` edge in Update-IR, Update-DR and Test-Logic-Reset, as IEEE 1149.1 has it, through a spare inverter; the 2.1 testbench as a patch (update at the falling edge, a BIST start watch that fails any start before the update, the standard's TAP cases, the engine's pace, CAM keys at every BIST run); the sequence player's update edge by release |

Release 2.2 repeats its release run from `67b8eb8` in a clean clone with `build/` linked and
`make signoff SIGNOFF_FLAGS=--release`. Earlier releases build only from their release commits,
each in a clean clone with `build/` linked:

| Release | Commands |
|---|---|
| 2.2 | `git checkout 67b8eb8`, then `make signoff SIGNOFF_FLAGS=--release` |
| 2.1 | `git checkout a7331a2`, then `make signoff SIGNOFF_FLAGS=--release`: `make final` builds the 2.0 layout into `build/flow`, `make final-eco` the ECO on it into `build/eco`, and the sign-off judges the ECO layout with `signoff/colne_hte_1333_eco.toml` |
| 2.0 | `git checkout f9ec96e`, then `make signoff SIGNOFF_FLAGS=--release` (or `make signoff-base` at `a7331a2`, which gives the same layout) |
| 1.2 | `git checkout d1b58b3`, then `make final-eco`, which builds the 1.1 layout and the ECO on it into `build/eco` (tried from a fresh clone on this machine: the same 74 ECO nets as the release run), and `make signoff` |
| 1.1, 1.0 | `git checkout 9ceaa80` or `87ad8c7`, then `make signoff` (not tried again) |

A sign-off run of any of these commits compares it with the lock of the day of the run, so it
can report locked files as changed; their recorded sign-offs stand.

## Targets and results

"Sign-off" is the release run of a clean clone of `67b8eb8` with the release bars, and the
project's scripts ran on the same layout in that clone (record
`runs/2026-12-26-release-2.2.rst`). Release 2.1's figure is given where it differs.

| Target | Specification | Measured (2.2) | Source |
|---|---|---|---|
| Power at the workload | at most 160 mW (the issue's goal for 2.2), TT | 146.8 mW (2.1: 203.6), of which 77.9 mW is the specification's fixed macro figure | sign-off (goal) |
| Core clock, setup | 1,333 MHz at SS, 0.63 V, 100 C, 5% OCV | +27.7 ps worst over four modes and three corners (2.1: +32.6), an entry macro's read data into the maintenance compare; scan modes +282.8 ps | sign-off |
| Hold | met at every corner | +8.4 ps worst (FF; 2.1: +8.3) | sign-off |
| Macro clock gates | enable setup met at SS; each macro pin with its registers | every gate's enable slack +76.7 ps or more at SS; each pin's offset from the registers' mean arrival within -20.3 to +17.4 ps of 2.1's; pin slew 25 to 26 ps | `make macro-clock-pins` |
| Lookup latency | at most 8 cycles | 6 cycles | sign-off (bench `test=workload`) |
| Insert interval at full lookup load | at most 4 cycles | 2.57 (random), 2.19 (one flow), 2.23 (two flows) | sign-off (bench `test=workload`) |
| BIST length | within 15,000 cycles, final netlist | 2,949 cycles (BIST_CYCLES, testbench on both netlists); 2,951 cycles from the BIST_RUN update to DONE (SVF on the final netlist) | sign-off, `make sequences-sim` |
| Testbench | every run passes, RTL and both netlists | 12 of 12 on the RTL; 24 of 24 in gate simulation of the synthesized and final netlists, each from three random starts and all ones | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.3% lines, 96.9% branches; 29 of 30, 20 of 20 control; the survivor (a count macro's write clock enable stuck at 1) fails the gating test | sign-off, `make gating-mutants` |
| Macro clock gating | no macro port clocked with nothing addressing it | 24 clock pins and two register gates judged in all twelve runs; a planted open gate fails 12 of 12 runs on its macro alone; 31 of 87 enable mutants pass the testbench and all 31 fail the gating test | `make gating-check`, `make gating-check-bad`, `make gating-mutants` |
| TAP update edge | IEEE 1149.1: instruction and data registers at the falling edge in Update-IR and Update-DR | falling edge, as 2.1 | sign-off (bench `test=regs`) |
| BIST start | at the third or fourth `clk` edge after the update, never before it | every copy that starts before the update is caught | `make bist-early-probe`, sign-off faults |
| Placed cells | about 80,000 | 78,818 (taps, fill and decap left out) | sign-off |
| Utilization | 63% | 63.8% final; 62.0% placed, 0.005 point under the floorplan check's band (**listed**, `signoff/pending`) | `make targets`, `make check-floorplan` |
| Outline and pins | die 57,810 to 57,930 um2, aspect 1.39 to 1.41; every pin as in 1.2 | 57,869 um2, 1.4005; 404 of 404 pins at their 1.2 position, layer, size and order | sign-off, `make check-pins` |
| Core-domain skew | under 60 ps | 49.7 ps (sign-off; 2.1: 37.3), from the gated branches; own check 53.7 / 48.4 / 46.2 ps at SS / TT / FF | sign-off, `make targets` |
| Hold buffers | under 7% of cell area | 6.20% (2.1: 5.17%) | `make targets` |
| SLVT cells | at most 32% | 2.1% | `make targets` |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off |
| Router and deck DRC | none | 0 and 0 | sign-off |
| Global route | no edge over the reserve | 141 edges one track over (**open**, `signoff/pending`; 2.1: 31) | flow gate |
| Static IR drop | under 2.4% at workload power (estimate) | 1.01% VDD, 1.15% VSS at 146.8 mW; BIST 1.34% on VDD and 1.39% on VSS at 167.0 mW | sign-off, `make signoff-bist` |
| Spare cells | islands within reach of every register and macro pin group | 64 islands, 1,216 cells; farthest register 22.1 um, farthest pin group 22.7 um, reach 25 um | `make targets` |
| Decap | the plan's amount, before routing | 195 pF in 55,332 cells; the plan derives 191 pF (first gated run) and 119 pF (final run) | flow log, plan |
| Scan chains | 16, balanced within one flop, lockup latches | 954 flops each, one lockup latch; shift simulation passes | `make scan-sim` |
| Scan capture | one domain per pulse, macro inputs observed | 12 captures and 24 skewed reruns match the RTL; faults on an entry macro's `we` port, on its `we_in` pin net and on a count macro's `wen_in` pin net each change an observation flop | `make scan-capture` |
| Tester sequences | IDCODE, BYPASS, scan mode, BIST | all four SVF files pass on the final netlist | `make sequences-sim` |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, SDC, chains, spare list, sequences, power | 24 files built and read back, the power table among them; SS model within 0.72 ps of flat timing on 372 ports | `make handoff` |
| Core reset against an APB write | an access answered with an error has no effect | 1,901 reset offsets against a 24-cycle reset, no failing trial | `make reset-apb` |
| Equivalence, layout against RTL | proved | final routed netlist proved equal to the RTL (`make equiv`, 30 s); sign-off's `rtl` check leaves 108 of 49,340 compare points (the learning queue's head) to random simulation | `make equiv`, sign-off |

![Static drop on VSS](doc/images/drop_vss.png)

Static drop on VSS at the workload in the 2.2 sign-off, scaled to the 16.8 mV limit
(`doc/images/drop_vdd.png` for VDD).

## Using the repository

The project needs the machine's tools: the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, KLayout, ImageMagick, Verilator, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | What CI runs: function sign-off (lock, bench, coverage and mutants), the BIST window and early-start probes, the gating test and its probe, the APB reset test and its probe, the flow to a routed layout, the flow gate and its probe, early sign-off, the floorplan check and its probe, the pin check and its probe, the tester sequences and the player's probes on the RTL and the final netlist, the scan capture simulation, equivalence of the final netlist |
| `make bench` | Every testbench run on the RTL |
| `make synth place cts grt route final` | The flow stages, each redone only when its inputs' content changes |
| `make signoff` | The whole sign-off (`signoff/colne_hte_1333.toml`) on the final layout, then `signoff-bist`, `signoff-leakage`, `power-table`, `targets`, `scan-sim`, `scan-capture`, `sequences-sim`, `handoff`, `xcheck`, `check-pins` and `reset-apb`; a release adds `SIGNOFF_FLAGS=--release` |
| `make signoff-bist` | Power and static drop of the bist mode (`signoff/colne_hte_1333_bist.toml`, run `test=bist` windowed on its first BIST run, checked by `make bist-power-window`) |
| `make signoff-leakage`, `make power-table` | Sign-off's power at SS and FF for the leakage, and the hand-off's power table from those runs and the whole run |
| `make gating-check`, `make gating-check-bad`, `make gating-mutants` | The gating test on all twelve runs, the same on a copy with one gate held open (must fail on that macro alone), and the enable mutants with the testbench's and the gating test's verdicts (outside CI) |
| `make power-activity` | The cycles in which each macro port is addressed and its gate enabled, in the workload, BIST and `regs` runs |
| `make macro-clock-pins-cts`, `make macro-clock-pins`, `make macro-paths` | Each macro clock pin's arrival, slew, offset from the registers and gate enable slack at SS after the tree and on the final layout (against a base build with `MACRO_PINS_BASE`), and the worst path that each kind of macro launches and receives |
| `make targets` | Utilization, skew, hold buffers, SLVT and the spare islands on the final layout (`make targets-bad` shows each check failing) |
| `make scan-sim`, `make scan-capture` | Shift simulation through every chain, and capture simulation through the TAP and the scan ports |
| `make sequences-sim` | The SVF tester sequences played against the final netlist |
| `make handoff` | The hand-off views, read back and checked (`make handoff-bad` shows each read-back failing) |
| `make check-pins` | Every signal pin of the final layout against the 1.2 pin list (`make check-pins-bad` moves a pin and the check rejects it) |
| `make bist-window-bad` | The bench's run `test=bist` on copies of the RTL whose BIST start is one cycle late (must pass) and two cycles late (must fail) |
| `make bist-early-probe` | The three BIST runs on copies of the TAP whose BIST start comes before the update or half a `tck` late; fails if the testbench lets any of them pass |
| `make reset-apb` | An APB write pending across a minimum core reset, swept over the `pclk` phase (`make reset-apb-bad` shows the old synchronizer failing) |
| `make ir-shifted` | IR drop with the bump array moved by half a pitch |
| `make clock-arrivals` | Clock arrival of `clk` by unit on the final layout (an analysis for the records, not a check) |
| `make equiv` | Equivalence of the final routed netlist with the RTL |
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

- Global route hands detailed routing 141 gcell edges one track over the reserve (2.1: 31); the
  hold buffers and the gated branches that the repairs add cause it. Detailed routing ends with
  no violation (`signoff/pending`).
- The placed design (before the tree) is at 62.0% utilization, just under the floorplan check's
  band of 63% within 1 point, and stands in `signoff/pending`; the final layout is at 63.8%.
- The power goal rests on the specification's fixed macro figure plus the macros' typical Liberty
  energy; a macro model with its own power would change it. The scan modes' power is an
  estimate, not a sign-off run, since no testbench run shifts the chains at 100 MHz.
- The gating test judges the 24 macro clock pins and two of the 62 register clock gates (the two
  whose enable mutants sign-off's draw left alive); the other register gates are judged only by
  the testbench's function and by sign-off's mutants. Its reasons for a lookup, a count read and
  a count write are the RTL's own enable terms.
- The scan capture test takes the count macros' fault at the `wen_in` pin net: synthesis shares
  the collar mux's gates in front of the pin with the write clock gate's enable, so the fault on
  the wrapper's `wen` port can't be placed in the netlist.
- The decap is 195 pF, derived from the first gated run's charge per cycle; the final run's
  charge asks for 119 pF, so 76 pF more than needed is placed.
- Every macro clock pin keeps its offset from the registers' mean arrival within -20.3 to +17.4 ps
  of 2.1's, not exactly; the register gating moved the registers' mean arrival at SS from
  277.1 to 305.8 ps, and the macro pins moved with it.
- Release 2.1: the equivalence tool's direct proof of its ECO layout against the patched RTL
  ended undecided within its budget (record of release 2.1). The ECO layout is proved against the
  patched synthesized netlist by sign-off's `equiv` check and that netlist against the patched RTL.
- The TAP drives `tap_tdo` low outside Shift-IR and Shift-DR (no output enable), and has no
  boundary-scan register; both need new pins or cells (review T4, T5).
- Release 2.0 keeps the old update edge, half a `tck` after the standard's, and its locked
  testbench let a 2.0 BIST start up to about seven `clk` cycles before the update pass (review
  G10). The testbench in `tb/` (2.1's) fails any early start. Its start watch is not armed in
  `bist_queue`, whose commands fill the queue into the start, and runs restarted by a core reset
  begin with no CAM keys.
- Several testbench waits count `clk` cycles across TAP or APB actions and hold only over a range
  of periods (the plan lists each; `rebal_moves` is the nearest, failing above 0.91 ns).
- The testbench's engine-pace case rests on the microarchitecture description's one command a
  cycle in every learning stage; the interface specification fixes no command latency.
- The hand-off's power table gives figures per mode, not a power model: the Liberty views carry
  timing only.
- A learning command takes one cycle more to its response than in 1.2, and `lrn_ready` follows
  the queue, the clear and a BIST start one cycle late; both are within the interface
  specification, which fixes no response latency.
- The macros' timing, power and IR figures rest on typical-only views and are estimates.
- Lookups that read one bank of a sub-table with a new bucket in every cycle hold writes to that
  bank back for as long as they last (the interface specification's worst case); there is no
  forced write access.
- Bucket-to-bucket moves: the rebalancer finds a possible move within 2,048 x 12 + CAM_DEPTH x 9
  idle cycles (about 25,000 with every bucket full), not sooner, and the workload run's idle phase makes no moves on any seed.
- The scan capture and sequence simulations run without cell delays; timing of the scan modes is
  sign-off's.
- The timing model leaves out exceptions given with `-through` or `-to` (the crossing bounds and
  hold false paths); only setup and clock-to-output of the SS model are compared with flat timing.
- The kit has one set of extraction rules, so the SS, TT and FF parasitics are equal.
- Dynamic drop is not analysed. The decap rests on an estimated charge per cycle and an
  estimated capacitance per cell (plan, Decoupling capacitance, and the power recovery section).
- The rows are nearly full of decap, so a fix that needs new base-layer cells must take decap out
  first, as the timing ECO does. A metal-only fix uses the spare islands.
