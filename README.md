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

The routed 2.1 layout, 284.3 x 203.6 um: bank-0 macros along the north edge, bank-1 along the
south, each sub-table's two slot columns facing across its channel, the keep-out column between
sub-tables 1 and 2 with the count macros north of the keep-out, and the lookup front end and CAM
in the west region. Every pin is where release 1.2 has it. Release 2.1 is the 2.0 layout with a
metal-only ECO that clocks the TAP's instruction and mode registers from the falling `tck` edge:

![The ECO](doc/images/eco.png)

A 40 um window around the ECO: its four nets in yellow (M1 to M4 only) and the spare inverter
that it uses in red.

**Status: release 2.1, the 1,333 MHz part with the TAP's updates at the falling `tck` edge as
IEEE 1149.1 has them, is released at `a7331a2`** (record `runs/2026-12-25-release-2.1.rst`). It
is a metal-only ECO on the 2.0 layout: one spare inverter and four nets on M1 to M4, no cell
added, removed, moved or resized, V4 and above unchanged. Its release run on a clean clone, `make
signoff` with the release bars, rebuilds 2.0, applies the ECO and gives SIGNOFF PASS for the ECO
configuration with 31 checks passed, the lock and the record among them: setup +32.6
ps and hold +8.3 ps over four modes and three corners, static IR drop 1.86% on VDD and 2.19% on
VSS against 2.4%, router and deck DRC clean, LVS, equivalence, crossings, the frozen masks, all
twelve runs of the 2.1 testbench on the patched RTL and in gate simulation of both netlists,
coverage and the mutant bars, and the early- and late-start faults. Every project script passed
on the same layout. Release 2.0 stays signed off and buildable from its commit and from this one
(`make signoff-base`), as does release 1.2 from its own. The open items are listed at the end of
this page.

The macros have typical-only timing and power views, so every figure that involves them (their
paths, power and IR drop) is an estimate. Dynamic drop is not analysed: the decap is judged by
its amount and placement against the plan.

![Spare islands](doc/images/spares.png)

The spare islands (red) on the routed 2.0 layout. Each holds 19 cells: inverters, buffers,
NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2, AO22 as a mux, two scan flops and tie cells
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
| 2.0 | `f9ec96e` | [runs/2026-12-25-release-2.0.rst](runs/2026-12-25-release-2.0.rst) (with [runs/2026-12-25-speed-grade-2.0.rst](runs/2026-12-25-speed-grade-2.0.rst) and [runs/2026-12-25-bist-window.rst](runs/2026-12-25-bist-window.rst)) | 1,333 MHz on new base layers, a drop-in for 1.2 (same outline, pins and port budgets in ps; the lookup path and its 6 cycles unchanged, a learning command answered one cycle later): the 1.2 fixes folded into the RTL, a learning port stage, the rebalancer's CAM choice registered, the maintenance compare ahead of the bank select, the APB request synchronizer reset to the asserted level, pins from the 1.2 pin list, the entry macros' write enable through a buffer that scan observes; the testbench's BIST window counted from the TAP update, and the testbench locked as changed |
| 2.1 | `a7331a2` | [runs/2026-12-25-release-2.1.rst](runs/2026-12-25-release-2.1.rst) | Metal-only ECO on the 2.0 layout: the TAP's instruction register and its SCAN_MODE and BIST_RUN registers updated at the falling `tck` edge in Update-IR, Update-DR and Test-Logic-Reset, as IEEE 1149.1 has it, through a spare inverter; the 2.1 testbench as a patch (update at the falling edge, a BIST start watch that fails any start before the update, the standard's TAP cases, the engine's pace, CAM keys at every BIST run); the sequence player's update edge by release |

The head builds release 2.2's work: the TAP fix of 2.1 is part of the RTL in `rtl/`, the 2.1
testbench is the locked testbench in `tb/`, and `make final` builds a new base-layer layout from
them. Releases 2.0 and 2.1 build only from their release commits, each in a clean clone with
`build/` linked:

| Release | Commands |
|---|---|
| 2.1 | `git checkout a7331a2`, then `make signoff SIGNOFF_FLAGS=--release`: `make final` builds the 2.0 layout into `build/flow`, `make final-eco` the ECO on it into `build/eco`, and the sign-off judges the ECO layout with `signoff/colne_hte_1333_eco.toml` |
| 2.0 | `git checkout f9ec96e`, then `make signoff SIGNOFF_FLAGS=--release` (or `make signoff-base` at `a7331a2`, which gives the same layout) |
| 1.2 | `git checkout d1b58b3`, then `make final-eco`, which builds the 1.1 layout and the ECO on it into `build/eco` (tried from a fresh clone on this machine: the same 74 ECO nets as the release run), and `make signoff` |
| 1.1, 1.0 | `git checkout 9ceaa80` or `87ad8c7`, then `make signoff` (not tried again) |

A sign-off run of any of these commits compares it with the lock of the day of the run, so it
can report locked files as changed; their recorded sign-offs stand.

## Targets and results

"Sign-off" is the release run of a clean clone of `a7331a2` with the release bars, and the
project's scripts ran on the same ECO layout in that clone (record
`runs/2026-12-25-release-2.1.rst`). The base layers are those of release 2.0 (record
`runs/2026-12-25-release-2.0.rst`), rebuilt byte for byte; every figure below equals 2.0's unless
the row says otherwise.

| Target | Specification | Measured (2.1) | Source |
|---|---|---|---|
| Core clock, setup | 1,333 MHz at SS, 0.63 V, 100 C, 5% OCV | +32.6 ps worst over four modes and three corners (1.2: +20.6 at 1.2 GHz); in the scan modes +294.2 ps, the `trst_n` recovery of the moved registers (2.0: +346.2) | sign-off |
| Hold | met at every corner | +8.3 ps worst (FF) | sign-off |
| Lookup latency | at most 8 cycles | 6 cycles | sign-off (bench `test=workload`) |
| Insert interval at full lookup load | at most 4 cycles | 2.57 (random), 2.19 (one flow), 2.23 (two flows) | sign-off (bench `test=workload`) |
| BIST length | within 15,000 cycles, final netlist | 2,949 cycles (BIST_CYCLES, testbench on both netlists); 2,951 cycles from the BIST_RUN update to DONE (SVF on the final netlist) | sign-off, `make sequences-sim` |
| Testbench | every run passes, RTL and both netlists | 2.1 testbench: 12 of 12 on the patched RTL; 24 of 24 in gate simulation of the patched synthesized netlist and the ECO layout, each from three random starts and all ones | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.3% lines, 97.9% branches; 30 of 30, 20 of 20 control (2.0: 97.7%, 19 of 20) | sign-off |
| TAP update edge | IEEE 1149.1: instruction and data registers at the falling edge in Update-IR and Update-DR, IDCODE in Test-Logic-Reset | falling edge; the 2.1 testbench's TAP cases fail on 2.0 and pass on 2.1 | sign-off (bench `test=regs`) |
| BIST start | at the third or fourth `clk` edge after the update, never before it | every copy that starts before the update is caught, 96 of 102 runs (the other six start on time) | `make bist-early-probe`, sign-off faults |
| Metal-only ECO | no cell added, removed, moved or resized; layers above M4 and base layers unchanged | 0, 0, 0, 0; 4 nets rerouted or cut; V4 to Pad, placement, pins and outline frozen; one spare inverter used | sign-off (`frozen`, goals) |
| Placed cells | about 80,000 | 79,156 with 1,159 spare cells (taps, fill and decap left out) | sign-off |
| Utilization | 63% | 63.6% final; 62.2% placed | `make targets`, `make check-floorplan` |
| Outline and pins | die 57,810 to 57,930 um2, aspect 1.39 to 1.41; every pin as in 1.2 | 57,869 um2, 1.4005; 404 of 404 pins at their 1.2 position, layer, size and order | sign-off, `make check-pins` |
| Core-domain skew | under 60 ps | 37.3 ps (sign-off), met; the tree 30.5 ps, and the rise after it comes from the CAM's gated branches; own check 36.7 / 29.7 / 27.9 ps at SS / TT / FF | sign-off, `make targets` |
| Hold buffers | under 7% of cell area | 5.17% | `make targets` |
| SLVT cells | at most 32% | 2.3% | `make targets` |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off |
| Router and deck DRC | none | 0 and 0 | sign-off |
| Global route | no edge over the reserve | 31 edges one track over (**open**, `signoff/pending`) | flow gate |
| Static IR drop | under 2.4% at workload power (estimate) | 1.86% VDD, 2.19% VSS at 203.6 mW | sign-off |
| Spare cells | islands within reach of every register and macro pin group | 61 islands, 1,159 cells; farthest register 24.7 um, farthest pin group 19.0 um, reach 25 um | `make targets` |
| Decap | the plan's amount, before routing | 215 pF in 58,966 cells, from the plan's 213 pF at 750 ps | flow log |
| Scan chains | 16, balanced within one flop, lockup latches | 953 to 954 flops, two lockup latches; shift simulation passes | `make scan-sim` |
| Scan capture | one domain per pulse, macro inputs observed | on the ECO layout: 12 captures and 24 skewed reruns match the patched RTL; the macro-input faults and a stuck-at on the `we_in` net of `u_sub0.u_ram_b0s1` each change an observation flop (on the layout before the write-enable buffer the last one changed none) | `make scan-capture` |
| Tester sequences | IDCODE, BYPASS, scan mode, BIST | all four SVF files pass on the ECO layout's netlist, the player taking the update at the falling edge | `make sequences-sim` |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, SDC, chains, spare list, sequences | 23 views of the ECO layout built and read back; SS model within 0.79 ps of flat timing on 373 ports; the spare list marks the used inverter | `make handoff` |
| Core reset against an APB write | an access answered with an error has no effect | 1,901 reset offsets against a 24-cycle reset, no failing trial | `make reset-apb` |
| Equivalence, layout against RTL | proved | ECO layout against the patched synthesized netlist proved (`equiv`), and that netlist against the patched RTL by `make eco-equiv` (53 s); ECO layout against the patched RTL checked by `rtl` with 108 of 49,316 compare points on 20,000 random cycles; the equivalence tool's direct proof of the ECO layout ends undecided (**open**) | sign-off, `make eco-equiv` |

![Static drop on VSS](doc/images/drop_vss.png)

Static drop on VSS in the 2.0 sign-off, which the ECO does not change, scaled to the 16.8 mV limit (`doc/images/drop_vdd.png`
for VDD).

## Using the repository

The project needs the machine's tools: the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, KLayout, ImageMagick, Verilator, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | What CI runs: function sign-off (lock, bench, coverage and mutants), the BIST window and early-start probes, the APB reset test and its probe, the flow to a routed layout, the flow gate and its probe, early sign-off, the floorplan check and its probe, the pin check and its probe, the tester sequences and the player's probes on the RTL and the final netlist, the scan capture simulation, equivalence of the final netlist |
| `make bench` | Every testbench run on the RTL |
| `make synth place cts grt route final` | The flow stages, each redone only when its inputs' content changes |
| `make signoff` | The whole sign-off (`signoff/colne_hte_1333.toml`) on the final layout, then `targets`, `scan-sim`, `scan-capture`, `sequences-sim`, `handoff`, `xcheck`, `check-pins` and `reset-apb`; a release adds `SIGNOFF_FLAGS=--release` |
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

- Global route hands detailed routing 31 gcell edges one track over the reserve; the hold
  buffers that its repair adds cause it, and four attempts on the previous layout (53 edges) did
  not clear it (record). Detailed routing ends with no violation.
- Release 2.1: the equivalence tool's direct proof of its ECO layout against the patched RTL
  ended undecided within its budget (record of release 2.1). The ECO layout is proved against the
  patched synthesized netlist by sign-off's `equiv` check and that netlist against the patched RTL.
- The TAP drives `tap_tdo` low outside Shift-IR and Shift-DR (no output enable), and has no
  boundary-scan register; both need new pins or cells (review T4, T5).
- Release 2.0 and the locked testbench keep the old update edge, half a `tck` after the
  standard's; the locked testbench still lets a 2.0 BIST start up to about seven `clk` cycles
  before the update pass (`make bist-early-probe`, review G10). The 2.1 testbench fails any
  early start. In the 2.1 testbench the start watch is not armed in `bist_queue`, whose commands
  fill the queue into the start, and runs restarted by a core reset begin with no CAM keys.
- Several testbench waits count `clk` cycles across TAP or APB actions and hold only over a range
  of periods (the plan lists each; `rebal_moves` is the nearest, failing above 0.91 ns). In the
  locked testbench only the first BIST run of `bist` starts with keys in the CAM, and 14 of the 36
  `trst_n` points of `reset_transfer` come before the update at 750 ps; the 2.1 testbench has CAM
  keys at every BIST start and 36 `trst_n` points after the update.
- The 2.1 testbench's engine-pace case rests on the microarchitecture description's one command
  a cycle in every learning stage; the interface specification fixes no command latency. With
  it, no mutant of the patched RTL survives; on the 2.0 RTL with the locked testbench,
  `move_busy` (`insert_engine.sv:304`) survives.
- No power model is handed off: the Liberty views carry timing only, and the block's power is
  the sign-off figure.
- A learning command takes one cycle more to its response than in 1.2, and `lrn_ready` follows
  the queue, the clear and a BIST start one cycle late; both are within the interface
  specification, which fixes no response latency.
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
- Dynamic drop is not analysed. The decap rests on an estimated charge per cycle and an
  estimated capacitance per cell (plan, Decoupling capacitance, and the speed grade's section).
- The rows are nearly full of decap, so a fix that needs new base-layer cells must take decap out
  first, as the timing ECO does. A metal-only fix uses the spare islands.
