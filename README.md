# Bangor-FB

Bangor-FB is the OFDM frame builder of a DVB-T2 modulator for one RF channel. It takes 10-bit data cells from the time
interleaver on its west edge, writes each symbol into one of two banks of six 2048x64 SRAMs through the standard's
frequency interleaver, reads the other bank in carrier order, inserts scattered, continual, edge, P2 and
frame-closing pilots, nulls and reserved tones, applies a gain and streams every FFT bin as 16-bit I and Q to the IFFT
on its east edge. A register ring configures it and loads its two position SRAMs, and an IEEE 1149.1-style TAP reaches
full scan (16 chains) and the memory BIST of all 14 SRAMs. It is built flat in IHP SG13G2 at 90 MHz.

![Layout of Bangor-FB](runs/layout.png)

The picture shows the final layout of run r16: the twelve symbol SRAMs in three rows and the two position SRAMs on the
east edge in grey, the standard cells coloured by unit (light grey for buffers, ties and diodes) in the west strip,
channel A, channel B along the south edge and the east strip, and the TopMetal1 supply straps drawn lightly over
them. It is drawn from the routed database by `scripts/layout_picture.py` in the final stage.

**Release 1.0, not signed off.** Release 1.0 is commit 4287785, built and judged by run r16 (record in
`runs/r16_release.rst`). The sign-off command gives `SIGNOFF FAIL`: setup, hold, antennas, slew and capacitance, the
port registers' clock skew, the netlist-to-RTL comparison and the mutant bar are missed, and the project's own scan
wiring check reads 5.38% against 5%. Power, IR drop, DRC and parasitics failed only on their pending rows, which had
nothing left to hold, and the slack check also on the rows of recovery and output hold: all of these now pass, and the
rows are gone. The ECO stage, which repairs hold, slew and antennas on extracted parasitics, did not run in the
release. Each open item is listed below and in `signoff/pending` with its figure and cause. The hand-off folder of the
release (`make handoff`) passed every read-back, and the netlist checks pass with slow-corner delays but not with
fast-corner ones.

## Targets and results

Run r16 is the release (commit 4287785, final stage from the routed database). Run r11 is the first full pass on the
frozen RTL, for comparison. Figures are the sign-off command's unless the row says otherwise.

| Target | Specification | r16 (release 1.0) | r11 |
|---|---|---|---|
| Throughput, sustained 32K | at most 6 cycles per carrier | 1.000 | 1.000 |
| BIST run, all 14 macros | at most 30,000 core cycles | 20,487 | 20,487 |
| Read-path latency | at most 8 cycles | 8, held by the checker in the top in every bench run | 8 |
| Size | about 30,000 cells | 27,105 at synthesis (24,330 logic cells) | 27,198 |
| Outline | 7,405,000 to 7,410,000 um2 | 3596.64 x 2060.10 um, 7,409,438 um2 | the same |
| Utilization of the free area | 52% | 52.27% placed (project's check) | 52.15% |
| Scan chains | 16, lengths within one flop | 16 of 311 flops, 1 lockup latch (project's check) | 16 of 310 to 311, 5 lockup latches |
| Scan wiring | under 5% of signal wirelength | 5.38% (229 of 4,260 mm): enable tree 120 mm, scan branches 84 mm, chain links 23 mm, port nets 2 mm (project's check) | 6.98% |
| Setup, slow corner | closes | -5.912 ns in func, capture and bist (178 endpoints, BIST gating of the macro enables); shift +3.340 ns | -2.888 ns |
| Setup, typical | closes | -1.351 ns (4 endpoints) | +1.224 ns |
| Hold | closes | -0.336 ns at fast, -0.181 ns at slow, in every mode (scan inputs into the alignment buffer) | func -0.216 ns at fast, shift -3.007 ns |
| Recovery and removal | close | pass | -0.611 ns |
| Output hold | closes | pass | -0.072 ns |
| Clock slew at typical | at most 150 ps | 115 ps | 880 ps |
| Core clock insertion, slow | as short as the plan allows (2.5 ns aimed) | 2.767 ns mean register arrival | 4.47 ns |
| Ring clock against core clock, slow | within about 0.3 ns | 2.632 against 2.767 ns | 1.06 against 4.47 ns |
| Port registers' clock skew | within 500 ps of the mean | 783 ps at slow (5 of 109 registers) | pass |
| Slew and capacitance | Liberty's | 230 pins over slew and 58 over capacitance at slow | 681 and 169 |
| Antennas | none | 304 nets | 362 nets |
| DRC | clean | clean | 178 shapes in the supply bars |
| LVS, routing | clean | clean, 0 router markers | clean |
| Power, 32K traffic, typical | | 32.28 mW (macros 6.37, clock 11.57) | 31.75 mW |
| Power, parallel BIST, typical | | 48.45 mW (macros 30.86, clock 11.43) | 47.58 mW |
| Static IR drop at the ten pads of each rail | 1.6% at the workload's power | 0.68% (8.17 mV) on traffic; 0.50% (6.05 mV) on BIST | 0.56% |
| Bench coverage | 90% of lines and branches | 99.9% lines, 99.4% branches | the same |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 20 of 20 | 24 of 30, 19 of 20 |
| Gate simulation, equivalence, LVS, crossings, structure | pass | pass | pass |
| Netlist against RTL | pass | fails: 822 registers differ after 97 go unmatched (synthesis option, see open items) | pass |
| Netlist checks, zero delay: scan shift, X after reset, TAP and BIST | pass | pass; the scan check also compares 3,721 captured values with the RTL | pass |
| Netlist checks with slow and fast delays | pass | slow: pass (X, scan with the RTL comparison, TAP, BIST on good memories and with faults in two macros); fast: X passes, scan shift and BIST fail, on the hold misses above | BIST failed at slow |

The clock figures of the project's own report (`make clock-report`, routed database, extracted parasitics) are in
`runs/r16_release.rst`.

## Open items

- Setup (-5.912 ns at slow): the BIST gating of the 14 ports' functional memory enables is one shared term in the
  netlist, and its gates were placed in the west and east strips, so the path from `bist_en_reg` to the macros'
  `A_MEN` pins crosses the die four times. The ECO stage's resizing took it to -3.20 ns on the same route, and it did
  not run in the release. The fix planned is a copy of the gating term next to each port.
- Hold (-0.336 ns at fast), antennas (304 nets), slew and capacitance (230 and 58 pins): all are left for the ECO
  stage, which did not run in the release. Run alone on the same route after the release had started, it added 405
  hold buffers, 1,124 diodes and 158 slew buffers and routed clean in 65 minutes at 4 threads, but the flow's
  extraction then read setup -3.200 ns, hold -0.43 ns at fast and 51 antenna nets: its hold repair on the extraction
  before it did not survive its own reroute. That stage needs work before it closes hold. The netlist simulations with
  fast-corner delays show the hold misses: six of the 16 scan chains lose bits and BIST counts failures in every
  macro, while the same runs pass with slow-corner delays.
- Ten clock buffers were left without a load by the clock stage. They are harmless, but the SDF and hand-off checks
  list them, and the clock stage should remove them.
- Port registers' skew: 5 of the 109 `core_clk` port registers are up to 0.78 ns early. They hang on tree nets that
  also drive buffers, which the delay gates on ungated leaves do not reach.
- Netlist against RTL: synthesis ran with `-nordff` so that the committed configuration's registers keep their
  names for the crossing check, and that leaves registers that the RTL's own elaboration merges into table read
  ports. The comparison then fails from those on. Gate simulation, equivalence and LVS pass.
- Mutants: 25 of 30 against 26. The five survivors change no port, each shown by an equivalence run on the mutated
  module (`make mutant-equiv`; mutant 3 is proved for 32K only, the size that uses it).
- Scan wiring: 5.38% of the routed signal wire against 5%, after three attempts (r11: 6.98%). The scan enable
  tree is now the largest part, at about twice the Steiner estimate of its sinks.
- Not run in the release: the ECO stage, and the stricter antenna deck on the GDS.

## RTL freeze

The RTL was frozen at commit c49bdc0, and the outline at which its cells filled 52% of the free area,
3596.64 x 2060.10 um (7,409,438 um2), is now part of the specification's limits. Two changes were made under the
freeze, each for a report:

| Commit | Change | Reason |
|---|---|---|
| b68215f | each macro pair registers its own copy of the bank and slot select | run r11: -2.888 ns on the select's broadcast across the array |
| 931bf32, 0333ed5 | the BIST check's last stage (check and expected value) sits in each memory port | run r12: -1.5 ns at global route and -3.280 ns extracted on the BIST broadcast; r11's netlist simulation with slow delays failed BIST |

Both keep every cycle count of the bench (BIST 20,487 cycles, read-path latency 8).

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
| `make cts`, `route`, `gds` | clock tree, global and detailed routing with the ECO stage, final database and GDS |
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

`FINAL_FROM=5_2_route` takes the routed database to the final stage without the ECO stage, as the release run
r16 did. A release is made from a clean checkout at one commit:

    make signoff FINAL_FROM=5_2_route SIGNOFF_ARGS=--record
    make handoff FINAL_FROM=5_2_route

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
