# Bangor-FB

Bangor-FB is the OFDM frame builder of a DVB-T2 modulator for one RF channel. It takes 10-bit data cells from the time
interleaver on its west edge, writes each symbol into one of two banks of six 2048x64 SRAMs through the standard's
frequency interleaver, reads the other bank in carrier order, inserts scattered, continual, edge, P2 and
frame-closing pilots, nulls and reserved tones, applies a gain and streams every FFT bin as 16-bit I and Q to the IFFT
on its east edge. A register ring configures it and loads its two position SRAMs, and an IEEE 1149.1-style TAP reaches
full scan (16 chains) and the memory BIST of all 14 SRAMs. It is built flat in IHP SG13G2 at 90 MHz.

![Layout of Bangor-FB](runs/layout.png)

The picture shows the final layout of run r17: the twelve symbol SRAMs in three rows and the two position SRAMs on the
east edge in grey, the standard cells coloured by unit (light grey for buffers, ties and diodes) in the west strip,
channel A, channel B along the south edge and the east strip, and the TopMetal1 supply straps drawn lightly over
them. It is drawn from the routed database by `scripts/layout_picture.py` in the final stage.

**Release 1.1, not signed off.** Release 1.1 is commit 2393248, built and judged by run r17 (record in
`runs/r17_release.rst`). The sign-off command gives `SIGNOFF OPEN`: every check that fails is on the pending list
(`signoff/pending`), so the design is not signed off. Setup at the slow corner misses by 0.746 ns on 8 endpoints,
hold misses only in shift mode and only on functional D pins of the ring-to-core crossings, and antennas (13 nets),
slew and capacitance, clock slew (2 pins at 152 ps) and the mutant bar are missed; the project's scan wiring check
reads 5.67% against 5%. The netlist-to-RTL comparison, DRC, LVS, power and IR drop pass. The netlist checks (scan
with the RTL capture comparison, X after reset, TAP and BIST on good memories and with faults in two macros) pass
with zero delay and with the final extraction's delays at the slow and the fast corner, and the hand-off folder
(`make handoff`) passed every read-back. Release 1.0 (commit 4287785, run r16, `runs/r16_release.rst`) is superseded.

## Targets and results

Run r17 is release 1.1 (commit 2393248, both ECO rounds). Run r16 is release 1.0, for comparison. Figures are the
sign-off command's unless the row says otherwise.

| Target | Specification | r17 (release 1.1) | r16 (release 1.0) |
|---|---|---|---|
| Throughput, sustained 32K | at most 6 cycles per carrier | 1.000 | 1.000 |
| BIST run, all 14 macros | at most 30,000 core cycles | 20,487 | 20,487 |
| Read-path latency | at most 8 cycles | 8, held by the checker in the top in every bench run | 8 |
| Size | about 30,000 cells | 27,401 at synthesis (24,616 without buffers and ties) | 27,105 |
| Outline | 7,405,000 to 7,410,000 um2 | 3596.64 x 2060.10 um, 7,409,438 um2 | the same |
| Utilization of the free area | 52% | 52.98% placed (project's check) | 52.27% |
| Scan chains | 16, lengths within one flop | 16 of 313 to 314 flops, 1 lockup latch (project's check) | 16 of 311, 1 lockup latch |
| Scan wiring | under 5% of signal wirelength | 5.67% (project's check) | 5.38% |
| Setup, slow corner | closes | -0.746 ns in func, capture and bist (8 endpoints, TNS -1.85 ns, read interleaver into the read enables); shift passes | -5.912 ns |
| Setup, typical and fast | closes | pass | -1.351 ns at typical |
| Hold | closes | func, capture, bist: pass at every corner; shift: -0.527 ns at slow, -0.456 ns at fast, on crossing D pins | -0.336 ns at fast in every mode |
| Recovery, removal, output hold | close | pass | pass |
| Clock slew at typical | at most 150 ps | 152.4 ps on 2 of 5,420 pins | 115 ps |
| Port registers' clock skew | within 500 ps of the mean | 313 ps at slow, pass | 783 ps |
| Slew and capacitance | Liberty's | 46 pins over slew and 2 over capacitance at slow; 15 SRAM BIST address pins over 0.38 ns at fast | 230 and 58 |
| Port buffers | every digital port | 36 input ports drive logic directly | 46 ports |
| Antennas | none | 13 nets | 304 nets |
| DRC | clean | clean | clean |
| LVS, routing | clean | clean, 0 router markers | clean |
| Power, 32K traffic, typical | | 32.68 mW | 32.28 mW |
| Power, parallel BIST, typical | | 48.46 mW | 48.45 mW |
| Static IR drop at the ten pads of each rail | 1.6% at the workload's power | 0.63% (VSS) and 0.57% (VDD) on traffic; 0.40% and 0.49% on BIST | 0.68%, 0.50% |
| Bench coverage | 90% of lines and branches | 99.9% lines, 99.4% branches | the same |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 20 of 20 | the same |
| Gate simulation, equivalence, LVS, crossings, structure | pass | pass | pass |
| Netlist against RTL | pass | pass | fail (synthesis with `-nordff`) |
| Netlist checks, zero delay: scan shift with RTL capture comparison, X after reset, TAP and BIST | pass | pass | pass |
| Netlist checks with slow and fast delays | pass | pass at both corners (X, scan, TAP, BIST on good memories and with faults in two macros) | fast: scan and BIST failed |

The clock figures of the project's own report (`make clock-report`, routed database, extracted parasitics) are in
`runs/r17_release.rst`.

## Open items

- Setup (-0.746 ns at slow, 8 endpoints): the read interleaver's `read_pointer[0]` reaches `read_enable[2]` and
  `[4]` through single-strength gates (`o21ai_1`, `xnor2_1`, `nor2_2`) that drive long wires at 1.3 to 2.0 ns each.
  The ECO rounds repair setup by sizing only, and the library has no stronger `o21ai` or `xnor2`. The planned fix is
  a buffer at each such driver in the ECO stage.
- Hold in shift mode (-0.527 ns at slow, -0.456 ns at fast, 7 to 18 endpoints): all on the functional D pins of the
  ring-to-core request and status crossings. The clock stage repairs shift-mode hold in its own session, but the ECO
  rounds repair only the flow's constraints, and round 1's diodes moved the core tree against the ring tree. In shift
  mode scan enable does not select these D pins; the netlist scan checks pass at both corners. The fix is a shift-mode
  hold session in the ECO stage, as in the clock stage.
- Antennas: 13 nets after the two ECO rounds (991 and 115 diodes), ratios 244 to 306 on Metal3.
- Slew and capacitance: 46 pins over slew and 2 over capacitance at slow, and 15 SRAM BIST address pins over the
  macros' 0.38 ns limit at fast. 36 input ports drive logic with no buffer between, because the flow never runs
  `buffer_ports`: this was already so in r16 and earlier, under the same pending row.
- Clock slew: 2 of 5,420 clock pins at 152.4 ps at typical (`symbol_config[10]_reg`). The project's clock report
  reads a core spread of 3.78 ns at slow (0.32 to 4.10 ns) with a slew of up to 1.29 ns at slow on some pin, which
  is not yet explained.
- Mutants: 25 of 30 against 26. The five survivors change no port, each shown by an equivalence run on the mutated
  module (`make mutant-equiv`; mutant 3 is proved for 32K only, the size that uses it).
- Scan wiring: 5.67% of the routed signal wire against 5%, after three attempts (r11: 6.98%, r16: 5.38%). The scan
  enable tree is the largest part, at about twice the Steiner estimate of its sinks.
- Not run: the stricter antenna deck on the GDS.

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

The ECO stage runs in two rounds on the routed database, each on the parasitics extracted from the layout before it.
`5_3_eco` puts in the antenna diodes and a buffer at every input port, repairs slew and capacitance on placement
estimates and then at their cause on the extraction (a buffer on each SRAM pin over its limit, a stronger size, a
buffer next to a gate that has none, a buffer next to far loads of a size-16 driver), puts a repeater on clock leaf
nets near the clock slew limit, repairs setup by sizing and by a buffer at weak gates on failing paths, and hold by
delay cells. `5_4_eco` first repairs shift-mode hold with the shift constraints in a session of its own
(`flow/bangor_fb/eco_shift.tcl`), then repairs what the first round's reroute moved, puts no diode on a clock net,
and runs up to two more antenna passes after its detailed route. The final stage starts from `5_4_eco`;
`FINAL_FROM=5_2_route` takes the routed database to it without the ECO stage, as release 1.0 (run r16) did. A
release is made from a clean checkout at one commit:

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
