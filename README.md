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

**Status: not signed off.** The RTL is frozen (see below). The first whole sign-off ran on the routed layout of run
r10 (commit ff51a42, taken to the final stage from the routed database), and it fails on setup, hold, antennas,
slew and clock slew, as listed in the table and in `signoff/pending`. The RTL change and the flow fixes that these
failures called for are committed, and run r11 repeats the flow with them.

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

Figures from the sign-off run on the layout of run r10 (commit ff51a42) unless the row says otherwise.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Throughput, sustained 32K | at most 6 cycles per carrier | 1.000 | bench `workload`, c49bdc0 |
| BIST run, all 14 macros | at most 30,000 core cycles | 20,487 | bench `bist`, c49bdc0; gate netlist of r10 |
| Read-path latency | at most 8 cycles | 8, held by the checker in the top in every bench run | bench, c49bdc0 |
| Size | about 30,000 cells | 27,212 cells at synthesis (24,395 without buffers and ties), `ALIGN_DEPTH` 48; the planned size is corrected | r11, c49bdc0 |
| Utilization of the free area | 52% | 52.0% at the floorplan, 52.33% placed (r11 placement with fitted estimates, 4a04455) | r10, r11 |
| Scan chains | 16, lengths within one flop | 16 of 301 to 302, 6 lockup latches | r10 |
| Scan wiring | under 5% of signal wirelength | 6.71% (313 of 4,672 mm): scan enable tree 137 mm, scan branches of shared nets 110 mm, port nets 36 mm, chain links 29 mm | r10 |
| Setup, slow corner, every mode | closes | func, capture and bist -4.259 ns (514 endpoints, read gather); shift +4.207 ns | r10, ff51a42 |
| Setup of the frozen RTL | closes | +0.018 ns after repair on global-route parasitics | r11, c49bdc0 |
| Hold, every mode and corner | closes | func and capture -0.101 ns (fast, 10 endpoints); shift -3.106 ns (slow, 102 D pins and one clock-gate enable) | r10 |
| Recovery | closes | -0.711 ns (func and bist, slow, 19 endpoints) | r10 |
| Clock slew at typical | at most 150 ps | 546 ps, 244 of 5,230 clock pins over | r10 |
| Slew and capacitance | Liberty's | 774 pins over their slew limit at slow, 168 over capacitance | r10 |
| Antennas | none | 369 nets | r10 |
| DRC, LVS | clean | DRC: TM1.b at 49 places and 128 TopMetal1 shapes off the 5 nm grid, all in the supply bars and pads (fixed in 89daca2, not run again); LVS clean | r10 |
| Routing | no marker, open or short | clean, 0 router markers | r10 |
| Power, 32K traffic | | 30.63 mW at typical (macros 6.37, clock 10.08) | r10 |
| Power, parallel BIST | | 46.34 mW at typical (macros 30.86, clock 9.99) | r10 |
| Static IR drop | 1.6% at the workload's power | 0.50% (5.98 mV) on 32K traffic, 0.39% (4.66 mV) on parallel BIST, fed at the ten pads of each rail | r10 |
| Bench coverage | 90% of lines and branches | 99.9% lines, 99.4% branches | `make test`, c49bdc0 |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30 (open), 19 of 20 | `make test`, c49bdc0 |
| Gate simulation | bench on the synthesized and final netlists | passes | r10 |
| Equivalence, RTL match, structure, crossings | | pass | r10 |

## Open items

- Setup on the read gather (r10): fixed in the RTL (c49bdc0) and in the estimates (4a04455); r11 reached +0.018 ns
  at global route, and its routed figures are not in yet.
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
