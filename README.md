# Bangor-FB

Bangor-FB is the OFDM frame builder of a DVB-T2 modulator for one RF channel. It takes 10-bit data cells from the time
interleaver on its west edge, writes each symbol into one of two banks of six 2048x64 SRAMs through the standard's
frequency interleaver, reads the other bank in carrier order, inserts scattered, continual, edge, P2 and
frame-closing pilots, nulls and reserved tones, applies a gain and streams every FFT bin as 16-bit I and Q to the IFFT
on its east edge. A register ring configures it and loads its two position SRAMs, and an IEEE 1149.1-style TAP reaches
full scan (16 chains) and the memory BIST of all 14 SRAMs. It is built flat in IHP SG13G2 at 90 MHz.

![Layout of Bangor-FB](runs/layout.png)

The picture shows the final layout of run r23: the twelve symbol SRAMs in three rows and the two position SRAMs on the
east edge in grey, the standard cells coloured by unit (light grey for buffers, ties and diodes) in the west strip,
channel A, channel B along the south edge and the east strip. It is drawn from the routed database by
`scripts/layout_picture.py` in the final stage.

**Not signed off. Release 1.1 is still the hand-off.** The RTL was changed under the freeze to mend three faults
(commits 2308e82, 0eb3eeb and b157fff) and to set the alignment buffer's depth to 44 entries (commit eca5e7c), which
brings the placed utilization back to 52.15% (see RTL freeze below). Run r23 laid out that RTL from synthesis with
the flow of commit 4beffac, which copies clock gates by position, and signed it off (record in
`runs/r23_depth44.rst`). The sign-off command gives `SIGNOFF OPEN` for it: every miss is a row of `signoff/pending`.
In r23:

- routing is clean (no open net, no short, no rule marker) and the kit's DRC deck finds nothing;
- setup at slow misses by 1.100 ns on 137 endpoints in func, capture and bist (r20: -0.356 ns on 3), on the read
  path's select fanout tree;
- hold at fast misses by 0.008 ns on one BIST address pin of an SRAM, in every mode;
- the shift-mode port skew of `core_clk` misses by 0.047 ns on 1 of 140 port registers (r20, without the clock gate
  copies: 2.361 ns at slow, 5 registers);
- slew: 61 pins at slow; capacitance: 1 pin at slow; antennas: 21 nets; the mutant bar is missed (25 of 30 against
  26);
- 24 of the command's checks pass, LVS, DRC, the netlist-to-RTL comparison, gate simulation, power and IR
  drop among them. The project's netlist checks pass with zero delay and with the final extraction's slow and fast
  delays: scan shift with its capture comparison (the check of commit a60b665, which mends how it loaded the RTL's
  state), X after reset, and TAP and BIST. The scan wiring check reads 6.55% against 5%.

Run r24 (record in `runs/r24_eco_rounds.rst`) ran the ECO stage again on r23's routed database with the scan enable
tree built anew and a changed repair order. It cut the scan wiring to 5.65% and the antennas to 13 nets and closed
hold, but its round 2 left an open net and more slew, capacitance and recovery misses, so its flow was taken out
again (commit a092e33) and its database is not the design's.

Release 1.1 is commit 2393248, built and judged by run r17 (record in `runs/r17_release.rst`), with its hand-off
folder. Runs r18 to r20 (`runs/r18_closure.rst` to `runs/r20_closure.rst`) signed off the RTL before the mend, and
runs r21 and r22 (`runs/r21_rtl_mend.rst`, `runs/r22_gate_copies.rst`) took the mended RTL at 48 entries as far as
placement and detailed routing. Release 1.0 (commit 4287785, run r16, `runs/r16_release.rst`) is superseded.

## Targets and results

Run r23 is the latest sign-off run (RTL of commit eca5e7c, flow of commit 4beffac). Run r17 is release 1.1, for
comparison. Figures are the sign-off command's unless the row says otherwise.

| Target | Specification | r23 (latest run) | r17 (release 1.1) |
|---|---|---|---|
| Throughput, sustained 32K | at most 6 cycles per carrier | 1.000 | 1.000 |
| BIST run, all 14 macros | at most 30,000 core cycles | 20,487 | 20,487 |
| Read-path latency | at most 8 cycles | 8, held by the checker in the top in every bench run | 8 |
| Size | about 30,000 cells | 26,953 at synthesis (24,222 without buffers and ties), with 44 alignment-buffer entries | 27,401 with 48 |
| Outline | 7,405,000 to 7,410,000 um2 | 3596.64 x 2060.10 um, 7,409,438 um2 | the same |
| Utilization of the free area | 52% | 52.15% placed (project's check) | 52.98% |
| Scan chains | 16, lengths within one flop | 16 of 304 to 305 flops, 1 lockup latch (project's check) | 16 of 313 to 314 |
| Scan wiring | under 5% of signal wirelength | 6.55% (project's check, on `5_4_eco`) | 5.67% |
| Setup, slow corner | closes | -1.100 ns in func, capture and bist (137 endpoints, TNS -49.78 ns, into `u_read_path.pair_cell_held[71]`); shift passes | -0.746 ns (8 endpoints) |
| Setup, typical and fast | closes | pass (+2.421 ns at typical, +3.643 ns at fast) | pass |
| Hold | closes | -0.008 ns at fast in every mode (1 endpoint, an SRAM's BIST address pin); pass at slow and typical | shift: -0.527 ns at slow, -0.456 ns at fast |
| Recovery, removal, output hold | close | pass (recovery +3.476 ns at slow) | pass |
| Clock slew at typical | at most 150 ps | 115.7 ps, pass | 152.4 ps on 2 of 5,420 pins |
| Port registers' clock skew | within 500 ps of the mean (the command's limit for `core_clk` in shift mode: 1.5 ns) | func, capture and bist: 377 ps at slow, pass; shift, `core_clk`: 1.547 ns at slow, fail (1 of 140 registers), 1.329 ns at typical and 1.141 ns at fast, pass | 313 ps at slow |
| Slew and capacitance | Liberty's | 61 pins over slew at slow, 36 at typical, 21 at fast (worst 7.004 ns); 1 pin over capacitance at slow | 46 and 2; 15 SRAM BIST address pins at fast |
| Port buffers | every digital port | every input and output port is buffered | 36 input ports drive logic directly |
| Antennas | none | 21 nets | 13 nets |
| DRC | clean | clean (862 rules) | clean |
| LVS, routing | clean | clean; no open net, no short, no rule marker | clean |
| Power, 32K traffic, typical | | 33.59 mW | 32.68 mW |
| Power, parallel BIST, typical | | 49.38 mW | 48.46 mW |
| Static IR drop at the ten pads of each rail | 1.6% at the workload's power | 0.64% (VSS) and 0.60% (VDD) on traffic; 0.38% and 0.53% on BIST | 0.63% (VSS) and 0.57% (VDD) on traffic; 0.40% and 0.49% on BIST |
| Bench coverage | 90% of lines and branches | 99.9% lines, 99.4% branches | 99.9% lines, 99.4% branches |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 20 of 20 | 25 of 30 (open), 20 of 20 |
| Gate simulation, equivalence, crossings, structure | pass | pass | pass |
| Netlist against RTL | pass | pass | pass |
| Netlist checks, zero delay: scan shift with RTL capture comparison, X after reset, TAP and BIST | pass | pass (scan check of a60b665: 3,598 of 4,879 flops compared) | pass |
| Netlist checks with slow and fast delays | pass | pass at both corners: X, scan shift with its capture comparison (check of a60b665), TAP and BIST with good memories and with faults in two macros | pass at both corners |

## Open items

Each is a row of `signoff/pending`, with its figure and cause, unless it says otherwise.

- Setup (-1.100 ns at slow, 137 endpoints, TNS -49.78 ns, in func, capture and bist). The worst path runs from
  `u_read_path.capture_valid_reg` through the select's fanout tree (six fanout buffers, then a size-4 buffer and a
  `nor3_2` that each drive a long wire, 1.85 and 1.67 ns) into `u_read_path.pair_cell_held[71]`. Extracted, setup
  read -1.299 ns before ECO round 1 and -2.856 ns after it: round 1 repairs fanout on placement estimates, which put
  size-1 fanout buffers on the worst path, and round 2 repairs setup by sizing only (-0.453 ns on its saved
  parasitics, -1.100 ns after its reroute). The rounds judge their own repairs on saved parasitics in which every
  net that they make has no wire: OpenSTA's `read_spef` drops all parasitics before it reads, so no estimate stays
  on the new nets (probe in run r24). In r24, leaving the near-critical nets out of round 1's estimate-based repair
  and out of the hold repair gave -1.025 ns after round 2 (TNS -32.9 ns), the worst path then through two gates
  without a stronger size on long wires (`nand2_2`, 2.70 ns, and `xnor2_1`, 1.52 ns); that flow is not kept (see
  the status above).
- Hold at fast (-0.008 ns, 1 endpoint in every mode): `bist_address[1]_reg` into the BIST address pin of the symbol
  SRAM `b1_m4`. Round 2 repaired hold to its 0.1 ns margin on its saved parasitics, and its reroute took the rest. A
  scripted hold ECO on the routed database is planned and not yet written.
- Shift-mode port skew of `core_clk` (1.547 ns at slow against 1.5 ns, 1 of 140 port registers): the alignment
  buffer's `g_entry[38].stored_word[8]` is clocked at 4.338 ns against a mean of 2.791 ns. The clock gate copies of
  the clock stage cut this from r20's 2.361 ns and 5 registers; why the one register is late was not read.
- Slew (61 pins at slow, 36 at typical, 21 at fast) and capacitance (1 pin at slow). The worst nets are long wires
  that one buffer drives from channel B to channel A: `net22079` has 5,936 um of wire for two loads. The ECO rounds
  buffer far loads where they stand, but no repeater is made along such a trunk.
- Antennas (21 nets; r20: 14). They come from round 2's reroute. An antenna pass after that route stopped with
  DRT-0352 (input route guides are congested) in r18, so it was taken out. In r24 a third round's `repair_antennas`
  stopped with signal 11 on round 2's database, whose diode names have gaps where round 2 took diodes off clock nets;
  the reading that a new diode's name was already taken was not verified.
- Mutants: 25 of 30 against 26. Each of the five survivors changes no port, as an equivalence run on the mutated
  module shows (`make mutant-equiv`; mutant 3 is proved for 32K only, the size that uses it).
- Scan wiring: 6.55% of the routed signal wire against 5% (r20: 5.96%), after three attempts (r17: 5.67%, r18:
  6.16%). The scan enable tree is the largest part (777 nets, 164.5 mm). The clock stage's gate copies join the
  enable net of the gate that they copy, and the repair before routing buffers those nets across the die (48 fanout
  buffers' nets, 30.5 mm in r23). The tree built again from its sinks on the routed database came to 726 nets and
  125.1 mm, and the share to 5.65% (run r24, not kept).
- The stricter antenna deck was run by hand on r17's GDS only (12 minutes), not on a later one. It counts gates
  without a diode below the metal that breaks the ratio. Over 220, it found 9 gates on Metal3, 17 on Metal4 and 37
  on Metal5 and the top metals, the highest at 827. No row.
- The shift session's delay cells: the resizer reports fewer cells than the database gains (r23: 37 hold buffers in
  its message for 308 cells in round 2), so the stage lists the cells it finds added, not the message's count. No
  row.
- The bench's check that no cell is taken for a bank still being read allows the lead of the largest legal depth,
  48 entries, where the design has 44, so it is 4 bins looser than the design. No row.
- The scan check's capture comparison leaves out every flop whose RTL value is unknown after the capture, but the
  RTL's `case` and `if` turn an unknown into a known value, so an unknown that the deposit left can show as a wrong
  bit, or match by chance, rather than as an unknown. The check's miss on r23 came that way. Simulating the RTL twice,
  with the unknown bits at 0 and at 1, and leaving out the flops that differ would close it; that is not written.
  Four registers still cannot be deposited and are loaded with their reset value (`u_bist_controller.phase`,
  `u_bookkeeping.bank_config`, the write interleaver's `restart_fft_size`, `u_ring_node.commit_table`). No row.

## RTL freeze

The RTL was frozen at commit c49bdc0, and the outline at which its cells filled 52% of the free area,
3596.64 x 2060.10 um (7,409,438 um2), is now part of the specification's limits. Five changes were made under the
freeze, each for a report:

| Commit | Change | Reason |
|---|---|---|
| b68215f | each macro pair registers its own copy of the bank and slot select | run r11: -2.888 ns on the select's broadcast across the array |
| 931bf32, 0333ed5 | the BIST check's last stage (check and expected value) sits in each memory port | run r12: -1.5 ns at global route and -3.280 ns extracted on the BIST broadcast; r11's netlist simulation with slow delays failed BIST |
| ee633fe | each memory port loads its own stage of the BIST block of its functional enables (`bist_active` or `bist_en`) from the controller's next value | run r16: -5.912 ns at slow from `bist_en_reg` through one shared gate into every macro's `A_MEN` |
| 2308e82, 0eb3eeb, b157fff | the west port takes no cell for a bank that is still being read, and a commit waits while a frame's first cell is between the port and its write; the ring node sends a position write again after a core reset that caught it crossing; every register that drives a position SRAM's pins through the port mux alone clears on a clock edge | three faults, each shown by a bench case that fails on the RTL before: a commit applied to a frame that had already arrived, an answered position write lost at a core reset, and position SRAM pins moved between clock edges by a core reset |
| eca5e7c | `ALIGN_DEPTH`, the sizing parameter, is 44 (was 48) | after the three mends the design placed 53.42% of the free area against 52% +- 1 in the frozen outline (run r21); at 44 it places 52.15% (run r23) |

All keep every cycle count of the bench (BIST 20,487 cycles, read-path latency 8, 1.000 cycles per carrier). The last one is checked in every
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
