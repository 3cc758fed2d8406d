# Bangor-FB

Bangor-FB is the OFDM frame builder of a DVB-T2 modulator for one RF channel. It takes 10-bit data cells from the time
interleaver on its west edge, writes each symbol into one of two banks of six 2048x64 SRAMs through the standard's
frequency interleaver, reads the other bank in carrier order, inserts scattered, continual, edge, P2 and
frame-closing pilots, nulls and reserved tones, applies a gain and streams every FFT bin as 16-bit I and Q to the IFFT
on its east edge. A register ring configures it and loads its two position SRAMs, and an IEEE 1149.1-style TAP reaches
full scan (16 chains) and the memory BIST of all 14 SRAMs. It is built flat in IHP SG13G2 at 90 MHz.

![Layout of Bangor-FB](runs/layout.png)

The picture shows the GDS of run r10: the twelve symbol SRAMs in three rows, the two position SRAMs on the east edge,
and the supply grid over the standard cells in the channels and strips.

**Status: not signed off.** The RTL is frozen (see below). The whole sign-off has run on the routed layouts of runs
r10 and r11, and it fails on setup, hold, recovery, antennas, slew, clock slew and the tie nets' parasitics, as
listed in the table and in `signoff/pending`. The flow fixes that r10 called for after r11 started (ECO stage, tie
names, slew repair, supply bars) are committed but have not yet run end to end.

## RTL freeze

The RTL is frozen at commit c49bdc0, which registers each macro pair's selection at its pins (the last change, found
by run r10). From here an RTL change needs a reason from a report, a review finding or a failing test. The outline
at which the cells of the frozen RTL fill 52% of the free area is:

| Outline | Value |
|---|---|
| Die width | 3596.64 um |
| Die height | 2060.10 um |
| Die area | 7,409,466 um2 (7.41 mm2) |
| Free area (die less macros, halos and keep-outs) | 1,066,940 um2 |
| Cell area at placement, with the repair allowance | 554,636 um2 (52.0%) |

This outline comes from the floorplan stage of run r11 (27,212 cells at synthesis). Run r10, on the RTL before the
freeze, had 3585.12 x 2060.10 um.

## Targets and results

Run r10 is the first whole sign-off (commit ff51a42, the RTL before the freeze). Run r11 is the frozen RTL (commit
c49bdc0). Both went from the routed database to the final stage without the ECO stage.

| Target | Specification | r10 (ff51a42) | r11 (c49bdc0, frozen RTL) |
|---|---|---|---|
| Throughput, sustained 32K | at most 6 cycles per carrier | 1.000 | 1.000 |
| BIST run, all 14 macros | at most 30,000 core cycles | 20,487, also on the final gate netlist | 20,487 |
| Read-path latency | at most 8 cycles | 7 | 8, held by the checker in the top in every bench run |
| Size | about 30,000 cells | 26,846 at synthesis | 27,212 at synthesis (24,395 without buffers and ties), `ALIGN_DEPTH` 48; the planned size is corrected |
| Utilization of the free area | 52% | 52.0% at the floorplan | 52.0% at the floorplan, 52.15% placed |
| Scan chains | 16, lengths within one flop | 16 of 301 to 302, 6 lockup latches | 16 of 310 to 311, 5 lockup latches |
| Scan wiring | under 5% of signal wirelength | 6.71% (313 of 4,672 mm): scan enable tree 137 mm, scan branches 110 mm, port nets 36 mm, chain links 29 mm | 6.98%: scan enable tree 140 mm, scan branches 112 mm, port nets 38 mm, chain links 23 mm |
| Setup, slow corner | closes | -4.259 ns in func, capture and bist (514 endpoints, read gather); shift +4.207 ns | -2.888 ns (467 endpoints, bank select broadcast); shift +3.504 ns |
| Hold | closes | func -0.101 ns (fast, 10 endpoints); shift -3.106 ns (slow, 102 D pins, one clock-gate enable) | func -0.216 ns (fast, 180 endpoints); shift -3.007 ns; output hold -0.072 ns |
| Recovery | closes | -0.711 ns (19 endpoints) | -0.611 ns (90 endpoints) |
| Clock slew at typical | at most 150 ps | 546 ps, 244 of 5,230 clock pins over | 880 ps, 134 of 5,369 over |
| Slew and capacitance | Liberty's | 774 pins over slew, 168 over capacitance at slow | 681 over slew, 169 over capacitance |
| Antennas | none | 369 nets | 362 nets |
| DRC | clean | TM1.b at 49 places and 128 TopMetal1 shapes off the 5 nm grid, all in the supply bars and pads (fixed in 89daca2, not run again) | the same three rules: TM1.b at 50 places, 128 shapes off grid |
| LVS, routing | clean | clean, 0 router markers | clean, 0 router markers |
| Power, 32K traffic | | 30.63 mW at typical (macros 6.37, clock 10.08) | 31.75 mW (macros 6.37, clock 10.82) |
| Power, parallel BIST | | 46.34 mW at typical (macros 30.86, clock 9.99) | 47.58 mW (macros 30.86, clock 10.73) |
| Static IR drop, fed at the ten pads of each rail | 1.6% at the workload's power | 0.50% (5.98 mV) on traffic, 0.39% (4.66 mV) on BIST | 0.56% (6.71 mV) on traffic, 0.45% (5.45 mV) on BIST |
| Bench coverage | 90% of lines and branches | 99.9% lines, 99.4% branches | 99.9% lines, 99.4% branches |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30, 19 of 20 | 24 of 30 (open), 19 of 20 |
| Gate simulation, equivalence, RTL match, structure, crossings | pass | pass | pass |
| Netlist checks: scan shift, X after reset, TAP and BIST | pass | pass | pass |

## Open items

- Setup: r10's read gather crossed the macro array within one cycle (-4.259 ns). The frozen RTL registers each
  pair's selection at its pins, and r11's worst path is now the bank select's broadcast to those registers
  (-2.888 ns), which a copy of the select registered at each pair would remove. That change needs r11's report as
  its reason under the freeze.
- Hold in shift mode (r10): 102 functional D pins and one clock-gate enable of `core_clk` flops fed from `ring_clk`
  flops miss by up to 3.1 ns, because the `core_clk` tree arrives about 3.8 ns after the `ring_clk` tree. Scan
  enable holds every scan flop on its scan input in shift mode, so these D pins capture nothing then, but sign-off
  times them. No chain's scan input misses. The fix is to balance the two trees or to declare the shift-mode
  exception with its reason. Neither is done yet.
- Antennas (r10): the ECO stage that adds the diodes stopped on diagonal wire segments that extraction left behind
  (DRT-1010), so r10 went to the final stage without it. The stage now reads parasitics extracted in a session of its
  own (ea64d7f).
- Parasitics (r10): 27 split tie nets named after `scan_out[0]` lost their parasitics in the SPEF. Ties are now named
  after their cell (e805e9b).
- Slew, capacitance and clock slew (r10): the estimates before routing were low (Metal5 had half its extracted
  capacitance), so the trees and repair were sized for shorter nets. The fitted estimates and a slew repair on
  global-route parasitics are committed; r11 shows their effect.
- Scan wiring (r10): 6.71% of the signal wire against 5%. The scan enable tree is the largest part, and the scan
  ports on the south edge sit far from many chain ends. Neither has been worked on yet.
- Power and IR drop (r10): the sign-off run could not read the parasitics of the 27 tie nets above, so power and IR
  drop were measured on a copy of the final database with those instances and nets renamed, and nothing else changed.
  Parallel BIST draws more power (46.34 against 30.63 mW), but 32K traffic gives the larger drop (0.50% against
  0.39%), because the BIST current is mostly in the macros.
- Mutants: 24 of 30 in the draw over all modules. The six survivors change no output at the ports, and the reasons
  are in `signoff/pending`.
- Antenna diodes at the SRAM pins: the kit's SRAM LEFs carry antenna gate areas, so the router's antenna check sees
  those pins, but the stricter antenna deck has not been run on the GDS.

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

`FINAL_FROM=5_2_route` takes the routed database to the final stage without the ECO stage, as run r10 did.

Each stage saves `build/bangor_fb/<n>_<stage>.odb` and runs again only when the content of its inputs changes.
`THREADS` (default 8) sets the thread count of every tool, and `ROUTE_THREADS` (default 12) that of routing. Runs
repeat exactly at a fixed thread count.

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3.11, and the IHP SG13G2 kit in `$PDK_ROOT` with the
OpenROAD flow platform files in `$FLOW_HOME`. All of them come with the machine image.

Only a `SIGNOFF PASS` from `signoff run signoff/bangor_fb.toml` signs the design off. The project's own checks cover
only what the command does not measure: scan shift, X after reset, TAP and BIST on the netlist, utilization, scan
balance and scan wiring share.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface, the frame-building rules, the design review, integration notes, production test |
| `rtl/` | the SystemVerilog RTL, one module a file |
| `model/` | the Python reference model, the vector generator and the package table check |
| `tb/` | the top-level bench and the project's models of the SRAM macros |
| `tests/` | bench vectors (`tests/cases/`) and the netlist benches of the own checks |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | the Tcl flow: synthesis, floorplan, grid, placement, scan, clock tree, routing, ECO, final stage, views |
| `scripts/` | the project's own checks (floorplan, scan shift, X, TAP and BIST, scan wiring) and the wire RC fit |
| `signoff/` | the sign-off configuration, the specification's locked limits and the open items |
| `runs/` | the run table and the records of the runs that decided something |
