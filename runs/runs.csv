run,date,commit,stage,synth_cells,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
r01,2026-12-20,67c91a4,placement,26781,51.77,-13.21,-997.6,,,,,flat synthesis; output stage and alignment buffer spread along channel B
r02,2026-12-20,8eb01e8~,global placement,28775,,,,,,,,unit regions: GPL-0304 divergence; regions dropped
r03,2026-12-20,8eb01e8~,placement,28775,51.29,-11.93,-152.9,,,,559688,repair_timing before legalization only; legalizing moved cells up to 657 um
r04,2026-12-20,8eb01e8,placement,28775,51.38,-0.317,-0.317,,,,560757,setup repaired again on the legal placement; 16 chains of 300 to 301
r05,2026-12-20,7e26c30,placement,26846,52.02,-0.113,-0.113,,,,542673,flat synthesis again with the repair of r04; size structure crossings pass on the placed netlist
r06,2026-12-20,da6f76a,clock tree,26846,,-0.040,-0.071,,,,,SRAM clocks 0.44 to 0.71 ns ahead of the register mean; 1242 hold buffers
r07,2026-12-20,working tree after da6f76a,global route,26846,62.5,0.102,0,0.07,4,,652362,reductions 0.1/0.05/0 left 4 overflows; repaired on global-route parasitics
r08,2026-12-20,working tree after e8727d4,detailed route,26846,,,,,,23503,,stopped after three passes (64825 to 25799 to 23503 markers); shorts in channel B
r09a,2026-12-20,working tree after 2044499,placement and global-route probe,26846,52.02,-0.113,-0.113,,386,,,r05 placement again; probe overflow with the kit's reductions
r09b,2026-12-20,working tree after 2044499,placement and global-route probe,26846,52.0,-0.007,-0.007,,146,,,partial blockage of 45% over channel B during global placement; kept
r09c,2026-12-20,working tree after 2044499,placement and global-route probe,26846,52.0,-1.041,-2.775,,261,,,channel A 96 um and B 55 um with the channel B blockage
r09d,2026-12-20,working tree after 2044499,placement and global-route probe,26846,57.34,0.037,0,,1412,,,as r09c with repeaters on wires over 500 um
r09e,2026-12-20,working tree after 2044499,placement and global-route probe,26846,52.63,-0.026,-0.026,,399,,,as r09c with blockages over both channels
r09f,2026-12-20,working tree after 2044499,global placement,26846,,-1.247,-49.457,,,,,channels 80 and 70 um with blockages over both; stopped
r10,2026-12-20,ff51a42,ECO stage (detailed route clean),26846,,-2.740,-90.1,0.051,20,0,,global route 20 overflows; detailed route 53149 to 0 markers in 19 passes; extracted setup -4.259 before ECO repair
r10s,2026-12-20,ff51a42,sign-off of the routed database (final stage from 5_2_route),26846,,-4.259,-774.0,-3.106,,177,647242,DRC 177 shapes in the supply bars; antenna 369 nets; power 30.63 and 46.34 mW; IR 0.50 and 0.39%; scan wiring 6.71%
r11,2026-12-20,c49bdc0,sign-off of the routed database (final stage from 5_2_route),27212,52.15,-2.888,-472.7,-3.007,0,,,GRT overflow 0; detailed route 14 passes; select broadcast to the pair registers; power 31.75 and 47.58 mW; IR 0.56 and 0.45%
r12,2026-12-20,b68215f,ECO stage (final stage and GDS),27025,52.23,-2.613,-202.3,0.050,4,0,,new clock tree without delay gates; BIST expected-value broadcast -3.280 ns extracted; ECO 792 diodes and 3372 nets rerouted (DRT to 0 in over an hour); not signed off
r14,2026-12-20,83e6190,placement (stopped),27230,53.25,,,,,,,BIST check address staged in every port; placed cells outside the 52% tolerance; RTL trimmed in 0333ed5
r15,2026-12-20,0333ed5,global route (stopped),27119,52.27,0.050,0.0,,2,,,"antenna diodes on the global route: 1234 inserted, next round still running after 45 minutes single-threaded"
r15b,2026-12-20,3524227,detailed route (0 markers),27119,52.27,-0.710,-3.4,,2,0,,as r15 without the antenna diodes on the global route; detailed route 34 minutes; 304 antenna nets
r16,2026-12-20,4287785,sign-off (final stage from 5_2_route),27119,52.27,-5.912,-100.4,-0.336,2,0,659364,release 1.0; SIGNOFF FAIL; BIST gating into A_MEN; no ECO stage; scan wiring 5.38%; power 32.28 and 48.45 mW; IR 0.68 and 0.50%; clock slew 115 ps
r17,2026-12-21,2393248,sign-off (two ECO rounds),27401,52.98,-0.746,-1.853,-0.527,4,0,698194,release 1.1; SIGNOFF OPEN; per-port BIST block stage; rtl passes; shift-mode hold on crossing D pins; 13 antenna nets; 46 slew pins; scan wiring 5.67%; power 32.68 and 48.46 mW; IR 0.63 and 0.49%; netlist checks pass with slow and fast delays
r18,2026-12-21,61a1b72,sign-off (two ECO rounds; shift-mode session),27401,52.98,-1.924,-4.995,0.021,4,0,,not a release; SIGNOFF OPEN; hold and clock slew pass; port buffers on every input; setup into result_i[0] behind a late leaf and hold delay cells; 22 antenna nets; 95 slew pins; scan wiring 6.16%; power 32.93 and 48.61 mW; IR 0.63 and 0.49%; netlist checks pass with slow and fast delays
r19,2026-12-21,8858f88,sign-off (clock ECO; two ECO rounds),27401,52.98,-0.138,-0.210,-0.280,4,,,"not a release; SIGNOFF FAIL: 15 open nets (clock repeater nets and two or more hold-cell nets); 15 nets with no or partial parasitics (7 clock repeater nets unrouted by the clock ECO) so timing is not fair; shift-mode hold -0.280 ns at typical; built from synthesis on a new machine; 14 antenna nets; 63 slew pins at slow; lvs, drc and later checks not read"
r20,2026-12-21,d3d7244,sign-off (clock ECO; two ECO rounds; on r19's route),27401,52.98,-0.356,-0.536,-0.035,4,1,714264,not a release; SIGNOFF FAIL: drc (1 TM1.b marker between net22193 and VSS) and clocks (shift-mode port skew 2.361 ns from the alignment buffer's clock gates) and slack (setup -0.356 ns; hold -0.035 ns at fast on a scan input) and parasitics (only its stale r19 row); every net routed with parasitics; shift-mode crossings pass; 98 slew pins at slow; 14 antenna nets; scan wiring 5.96%; power 33.30 and 48.83 mW; IR 0.64 and 0.49%; netlist checks pass with slow and fast delays
r21,2026-12-22,b157fff,global route (stopped; no routed database),27546,53.42,,,,133,,,RTL mend under the freeze; utilization over 52% +- 1 (pending); clock stage 1070 hold buffers; probe of clock gate copies: 0 late registers and 243 hold buffers at the clock stage but DPL-0036 on 11 repair buffers at global route; no sign-off
r22,2026-12-22,4beffac,detailed route (stopped in pass 16 at 119 markers; no routed database),27546,53.42,-0.314,-1.166,0.080,118,,,RTL of b157fff with 90 clock gate copies; clock stage 0 late registers and 243 hold buffers; global route legalizes with a wider window (DPL-0036 cause: wire buffers over the north SRAM row); setup and hold at global route; no sign-off
r23,2026-12-23,eca5e7c,sign-off (clock ECO; two ECO rounds),26953,52.15,-1.100,-49.78,-0.008,15,0,696628,"not a release; SIGNOFF OPEN (24 passed; open: slack, clocks, electrical, antenna, mutants, each row keyed to its failing items); ALIGN_DEPTH 44; clock gate copies; detailed route 0 markers in 14 passes and 20 minutes; setup -1.100 ns on the read path select fanout tree; hold -0.008 ns at fast on one SRAM BIST address pin; shift-mode port skew 1.547 ns on 1 register; 61 slew pins at slow; 21 antenna nets; scan wiring 6.55%; scan capture comparison fails on 6 bits; power 33.59 and 49.38 mW; IR 0.64 and 0.53%"
r24,2026-12-23,196166e,sign-off of ECO round 2 on r23's routed database (third start; round 3 stopped; flow not kept),26953,52.15,-1.025,-32.9,0.033,,1,694402,"not kept (flow taken out in a092e33); SIGNOFF FAIL (19 passed; failed routing, drc, lvs, parasitics, slack, clocks, electrical): one open net (u_read_path.u_read_interleaver.queue[2][9]) and one TM1.b marker; scan enable tree built again (726 nets, 125.1 mm; scan wiring 5.65%); 13 antenna nets; hold pass; slew 84 pins at slow; capacitance 2 pins; recovery -0.021 ns in shift and capture; round 3 stopped with signal 11 in repair_antennas"
