# Bangor-FB

Bangor-FB is the OFDM frame builder of a DVB-T2 modulator for one RF channel. It takes 10-bit data cells from the time
interleaver on its west edge, writes each symbol into one of two banks of six 2048x64 SRAMs through the standard's
frequency interleaver, reads the other bank in carrier order, inserts scattered, continual, edge, P2 and
frame-closing pilots, nulls and reserved tones, applies a gain and streams every FFT bin as 16-bit I and Q to the IFFT
on its east edge. A register ring configures it and loads its two position SRAMs, and an IEEE 1149.1-style TAP reaches
full scan (16 chains) and the memory BIST of all 14 SRAMs. It is built flat in IHP SG13G2 at 90 MHz.

![Layout of Bangor-FB](runs/layout.png)

The picture shows the final layout of run r18: the twelve symbol SRAMs in three rows and the two position SRAMs on the
east edge in grey, the standard cells coloured by unit (light grey for buffers, ties and diodes) in the west strip,
channel A, channel B along the south edge and the east strip, and the TopMetal1 supply straps drawn lightly over
them. It is drawn from the routed database by `scripts/layout_picture.py` in the final stage.

**Not signed off. Release 1.1 is still the hand-off.** Release 1.1 is commit 2393248, built and judged by run r17
(record in `runs/r17_release.rst`), with its hand-off folder. The latest sign-off run is r18, at commit 61a1b72
(record in `runs/r18_closure.rst`). It was not made a release: its hand-off folder was not built, and its setup
is worse than r17's. The sign-off command gives `SIGNOFF OPEN` for r18. In r18:

- hold passes in every mode and corner, shift mode included;
- clock slew passes;
- setup at the slow corner misses by 1.924 ns on 16 endpoints (r17: 0.746 ns);
- antennas: 22 nets (r17: 13);
- slew and capacitance: 95 and 3 pins at slow (r17: 46 and 2);
- the mutant bar is missed;
- the project's scan wiring check reads 6.16% against 5%.

Run r19 (record in `runs/r19_closure.rst`) built the flow of commit 8858f88 from synthesis to the GDS and ran the
sign-off command on it. The flow adds clock branch repeaters, moves hold cells onto their loads, buffers the output
ports, and keeps the shift-mode session off near-critical functional nets. Its verdict is `SIGNOFF FAIL`, with no
release and no netlist checks:

- 15 nets have no or partial parasitics, the five named being clock repeater nets. The clock ECO stage left 7
  repeater nets without a wire: it started its incremental route after making them. Every r19 timing figure therefore times those branches as ideal
  wires, so its setup of -0.138 ns at slow (2 endpoints) is not a fair figure.
- 15 signal nets are open, among them those clock nets and at least two nets of hold delay cells. The cause for
  the hold cells' nets was not found.
- Hold in shift mode misses by up to 0.280 ns on crossing paths that the shift session now leaves alone.
- It improves on r18 in antennas (14 nets) and slew pins (63 at slow).

Commit fafdb1b fixes the clock ECO's route order and makes the stage stop on an unrouted net. It has not run
yet. The figures below are r18's, from the flow of commit 61a1b72.

24 checks pass, among them DRC, LVS, the netlist-to-RTL comparison, power and IR drop. Every one of the project's netlist checks passes, with zero delay and with the final extraction's delays at the slow and the fast corner. These checks are scan with the RTL capture comparison, X after reset, and TAP and BIST on good memories and with faults in two macros. Release 1.0 (commit 4287785, run r16, `runs/r16_release.rst`) is superseded.

## Targets and results

Run r18 is the latest sign-off run (commit 61a1b72). Run r17 is release 1.1, for comparison. Figures are the
sign-off command's unless the row says otherwise.

| Target | Specification | r18 (latest run) | r17 (release 1.1) |
|---|---|---|---|
| Throughput, sustained 32K | at most 6 cycles per carrier | 1.000 | 1.000 |
| BIST run, all 14 macros | at most 30,000 core cycles | 20,487 | 20,487 |
| Read-path latency | at most 8 cycles | 8, held by the checker in the top in every bench run | 8 |
| Size | about 30,000 cells | 27,401 at synthesis (24,616 without buffers and ties) | the same |
| Outline | 7,405,000 to 7,410,000 um2 | 3596.64 x 2060.10 um, 7,409,438 um2 | the same |
| Utilization of the free area | 52% | 52.98% placed (project's check) | the same |
| Scan chains | 16, lengths within one flop | 16 of 313 to 314 flops, 1 lockup latch (project's check) | the same |
| Scan wiring | under 5% of signal wirelength | 6.16% (project's check) | 5.67% |
| Setup, slow corner | closes | -1.924 ns in func, capture and bist (16 endpoints, TNS -4.995 ns, into `result_i[0]`, whose clock arrives at 5.40 ns); shift passes | -0.746 ns (8 endpoints) |
| Setup, typical and fast | closes | pass (+3.026 ns at typical) | pass |
| Hold | closes | pass in every mode and corner | shift: -0.527 ns at slow, -0.456 ns at fast |
| Recovery, removal, output hold | close | pass (recovery +2.526 ns at slow) | pass |
| Clock slew at typical | at most 150 ps | pass | 152.4 ps on 2 of 5,420 pins |
| Port registers' clock skew | within 500 ps of the mean | 314 ps at slow, pass | 313 ps at slow |
| Slew and capacitance | Liberty's | 95 pins over slew and 3 over capacitance at slow (worst 4.73 ns, 652 fF) | 46 and 2; 15 SRAM BIST address pins at fast |
| Port buffers | every digital port | 4 output ports (`scan_out[3]`, `[5]`, `[7]`, `[10]`) meet logic directly; every input port is buffered | 36 input ports drive logic directly |
| Antennas | none | 22 nets | 13 nets |
| DRC | clean | clean | clean |
| LVS, routing | clean | clean, 0 router markers | clean |
| Power, 32K traffic, typical | | 32.93 mW | 32.68 mW |
| Power, parallel BIST, typical | | 48.61 mW | 48.46 mW |
| Static IR drop at the ten pads of each rail | 1.6% at the workload's power | 0.63% (VSS) and 0.58% (VDD) on traffic; 0.40% and 0.49% on BIST | 0.63% (VSS) and 0.57% (VDD) on traffic; 0.40% and 0.49% on BIST |
| Bench coverage | 90% of lines and branches | 99.9% lines, 99.4% branches | 99.9% lines, 99.4% branches |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 20 of 20 | 25 of 30 (open), 20 of 20 |
| Gate simulation, equivalence, crossings, structure | pass | pass | pass |
| Netlist against RTL | pass | pass | pass |
| Netlist checks, zero delay: scan shift with RTL capture comparison, X after reset, TAP and BIST | pass | pass | pass |
| Netlist checks with slow and fast delays | pass | pass at both corners (X, scan, TAP, BIST on good memories and with faults in two macros) | pass at both corners |

The clock figures of the project's own report (`make clock-report`, routed database, extracted parasitics) are in
`runs/r18_closure.rst`.

## Open items

- Setup (-1.924 ns at slow, 16 endpoints). `result_i[0]` is clocked at 5.40 ns at slow, against a core mean of
  2.86 ns. Its leaf buffer sits at the end of a 2.4 mm branch net from channel A to channel B, and that buffer
  takes 2.61 ns. Hold repair therefore put delay cells on the paths into it, and setup then misses:
  - five of them come from the shift-mode session of ECO round 2;
  - one, of 2.16 ns and driving a long wire, comes from round 2's own repair.

  r17's miss, on the read interleaver's single-strength gates, is gone: the ECO stage now buffers such gates. Commit
  8858f88 keeps the shift-mode session off nets of near-critical functional paths and puts repeaters on the long
  clock branches of the routed tree. Its run r19 read -0.138 ns, but with 15 clock repeater nets timed as ideal
  wires. It also missed shift-mode hold by up to 0.280 ns (`runs/r19_closure.rst`). The long branch nets still
  come from the clock stage, which balances them on estimates that routing exceeds 2.2 times on average.
- Slew and capacitance (95 and 3 pins at slow). Hold delay cells drive long wires after legalizing moved them away
  from their pins, and no later repair sees them. The worst pin is a scan input at 4.73 ns, and `hold27360` drives
  652 fF.
- Antennas (22 nets). They all come from round 2's reroute. An antenna pass after that route stopped with DRT-0352
  (input route guides are congested), so it was taken out.
- Mutants: 25 of 30 against 26. Each of the five survivors changes no port, as an equivalence run on the mutated
  module shows (`make mutant-equiv`; mutant 3 is proved for 32K only, the size that uses it).
- Scan wiring: 6.16% of the routed signal wire against 5%, after three attempts (r17: 5.67%). The scan enable tree
  is the largest part, at about twice the Steiner estimate of its sinks. The shift-mode hold cells on scan inputs
  add to it in r18.
- The stricter antenna deck was run by hand on r17's GDS only (12 minutes), not on r18's. It counts gates without
  a diode below the metal that breaks the ratio. Over 220, it found:
  - 9 gates on Metal3;
  - 17 on Metal4;
  - 37 on Metal5 and the top metals, the highest at 827.

## RTL freeze

The RTL was frozen at commit c49bdc0, and the outline at which its cells filled 52% of the free area,
3596.64 x 2060.10 um (7,409,438 um2), is now part of the specification's limits. Three changes were made under the
freeze, each for a report:

| Commit | Change | Reason |
|---|---|---|
| b68215f | each macro pair registers its own copy of the bank and slot select | run r11: -2.888 ns on the select's broadcast across the array |
| 931bf32, 0333ed5 | the BIST check's last stage (check and expected value) sits in each memory port | run r12: -1.5 ns at global route and -3.280 ns extracted on the BIST broadcast; r11's netlist simulation with slow delays failed BIST |
| ee633fe | each memory port loads its own stage of the BIST block of its functional enables (`bist_active` or `bist_en`) from the controller's next value | run r16: -5.912 ns at slow from `bist_en_reg` through one shared gate into every macro's `A_MEN` |

All keep every cycle count of the bench (BIST 20,487 cycles, read-path latency 8). The last one is checked in every
port by an assertion that compares the stage with `bist_active | bist_en`; it fails on a copy of the RTL whose stage
loads `bist_active` alone.

## Using it

The test command, which CI runs, is

    make test

It runs `signoff run signoff/bangor_fb.toml --only lock,design,bench,coverage,mutants`: the twelve bench runs on the
RTL, their coverage and the mutants. `.ci/run` runs it together with the model checks (`make model-check`), the flow
through placement and scan with the floorplan check (`make ci-flow`) and the early sign-off of the placed design's
constraints (`make early`).

| Make target | What it does |
|---|---|
| `make synth` | Yosys synthesis to `build/bangor_fb/1_synth.v` |
| `make floorplan`, `pdn`, `place`, `scan` | floorplan with macros and pins, power grid, placement, scan stitching and detailed placement |
| `make cts`, `route`, `gds` | clock tree, global and detailed routing with the two ECO rounds, final database and GDS |
| `make views` | hand-off views: LEF, netlist, and Liberty and SPEF of each corner, with the SDC |
| `make signoff` | the whole sign-off, power and IR drop on parallel BIST, and the project's netlist checks |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make check-scan`, `check-xprop`, `check-tap-bist` | scan shift through every chain, no unknown control output after reset, TAP and parallel BIST, each on a gate netlist (`NETLIST=`, default the final one) |
| `make check-scan-wiring` | the 16 chains and the scan wiring's share of the routed signal wire |
| `make probe-route` | a global route of a saved stage, to judge a placement (`STAGE=`, `ADJUSTMENTS=`) |
| `make model-check` | the model's self-test, the committed vectors, the package tables against the model |
| `make test`, `make early` | sign-off of the bench and of the placed design's constraints |
| `make handoff` | the hand-off folder: GDS, LEF, netlists, Liberty and SPEF at three corners, a standalone SDC per mode and the chain file, each read back by a tool that uses it, with a manifest |
| `make sdf check-netlist-sdf` | SDF of the final extraction at slow and fast, and the netlist checks with those delays |
| `make clock-report` | register clock arrivals, spread and slew of each clock on the routed database |
| `make mutant-equiv` | the equivalence runs of the surviving mutants |

The routed database first goes through `5_2_clock` (`flow/bangor_fb/clock_eco.tcl`): on its extraction, each clock
net whose slowest input pin is over 0.4 ns of slew at the slow corner gets a size-16 repeater at the centre of each
group of two or more loads more than 600 um from its driver, and the nets touched are routed again. The cause of
those long clock nets is in the clock stage, where the tree is balanced on placement estimates; a fix there reroutes
the whole design. The ECO stage then runs in two rounds, each on the parasitics extracted from the layout before it.
`5_3_eco` puts in the antenna diodes, a buffer at every input port and at every output port that logic drives,
repairs slew and capacitance on placement estimates and then at their cause on the extraction (a buffer on each SRAM
pin over its limit, a stronger size, a buffer next to a gate that has none, a buffer next to far loads of a size-16
driver), puts a repeater on clock leaf nets near the clock slew limit, repairs setup by sizing and by a buffer at
weak gates on failing paths, and hold by delay cells, which it moves onto their loads; a delay cell that legalizing
still takes more than 50 um from a load gets a size-8 buffer at its output. `5_4_eco` first repairs shift-mode hold
in two sessions of its own (`flow/bangor_fb/eco_shift.tcl`): the first lists, under the functional constraints, the
nets of functional paths with less than 0.5 ns of setup slack at slow, and the second reads the shift constraints
alone and repairs hold with those nets left alone (a constraint file read on top of another adds to it). Round 2
then makes the nets of those cells that have no wire and no guide again inside its incremental global route,
repairs what the first round's reroute moved and puts no diode on a clock net. Both rounds stop with an error if any
signal net is left without a wire after their detailed route, and the clock ECO stage if a net that it touched is. No antenna pass follows its detailed route (see the open items). The final stage
starts from `5_4_eco`; `FINAL_FROM=5_2_route` takes the routed database to it without the ECO stage, as release 1.0
(run r16) did. A release is made from a clean checkout at one commit:

    make signoff SIGNOFF_ARGS=--record
    make handoff

Each stage saves `build/bangor_fb/<n>_<stage>.odb` and runs again only when the content of its inputs changes.
`THREADS` (default 8) sets the thread count of every tool, and `ROUTE_THREADS` (default 12) that of routing. Runs
repeat exactly at a fixed thread count.

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3.11, and the IHP SG13G2 kit in `$PDK_ROOT` with the
OpenROAD flow platform files in `$FLOW_HOME`. All of them come with the machine image.

Only a `SIGNOFF PASS` from `signoff run signoff/bangor_fb.toml` signs the design off. The project's own checks cover
only what the command does not measure: scan shift, X after reset, TAP and BIST on the netlist (zero delay and with
the final extraction's delays), utilization, scan balance and scan wiring share, the clock report, and the
equivalence runs of the surviving mutants.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface, the frame-building rules, the design review, integration notes, production test |
| `rtl/` | the SystemVerilog RTL, one module a file |
| `model/` | the Python reference model, the vector generator and the package table check |
| `tb/` | the top-level bench and the project's models of the SRAM macros |
| `tests/` | bench vectors (`tests/cases/`), the netlist benches of the own checks and the mutants' equivalence runs |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | the Tcl flow: synthesis, floorplan, grid, placement, scan, clock tree, routing, ECO, final stage, views |
| `scripts/` | the project's own checks (floorplan, scan shift, X, TAP and BIST, scan wiring) and the wire RC fit |
| `signoff/` | the sign-off configuration, the specification's locked limits and the open items |
| `runs/` | the run table and the records of the runs that decided something |
