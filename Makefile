# Bangor-FB build
#
# Each stage writes build/bangor_fb/<n>_<stage>.odb and runs again only when the content of its inputs changes: its
# stamp file holds the sha256 of the input files and settings, and is rewritten only when that sum moves.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
# Detailed routing is most of the run time, so it gets more threads; both counts are fixed so that runs repeat
ROUTE_THREADS ?= 12
TIMING_DRIVEN ?= 1

TOP := bangor_fb
BUILD ?= build/$(TOP)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
FLOW := flow/$(TOP)

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLOW_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS := $(foreach size,2048x64 1024x16 512x16,RM_IHPSG13_1P_$(size)_c2_bm_bist)
MACRO_SLOW_LIBS := $(foreach sram,$(SRAMS),$(SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
GDS_FILES := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds)
PYTHON_EXE ?= python3

RTL_FILES ?= rtl/bangor_fb_pkg.sv $(filter-out rtl/bangor_fb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl)) $(FLOW)/setup.tcl
CONSTRAINTS := constraints/common.sdc constraints/flow.sdc

OPENROAD = BUILD_DIR=$(BUILD) THREADS=$(THREADS) TIMING_DRIVEN=$(TIMING_DRIVEN) openroad -no_init -exit

export FLOW_HOME PDK_ROOT

.PHONY: all synth floorplan pdn place scan cts route gds views handoff ci-flow check-floorplan probe-route clean-flow test early model-check signoff FORCE
all: gds

# Stamp: sha256 of the named files and of the settings in the second argument
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Synthesis
synth: $(BUILD)/1_synth.v

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script scripts/name_table_registers.py $(SLOW_LIBERTY) $(MACRO_SLOW_LIBS),$(RTL_FILES))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/reports
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SLOW_LIBERTY=$(SLOW_LIBERTY) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
	DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" ABC_SCRIPT=flow/abc.script \
	CLOCK_PERIOD_PS=11111 BUILD_DIR=$(BUILD) REPORT_DIR=$(BUILD)/reports NETLIST=$@ \
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null
	python3 scripts/name_table_registers.py $@ --clock u_ring_node.commit_clock --name u_ring_node.commit_table \
	  | tee -a $(LOGS)/1_synth.log
	@awk '/ cells$$/ { total = $$1 } /sg13g2_(buf|tie)/ { aside += $$1 } END { \
	  printf "synthesis: %d cells, %d without buffers and ties\n", total, total - aside }' $(BUILD)/reports/synth_stat.txt

# Floorplan, power grid
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb

$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(FLOW)/floorplan.tcl $(FLOW_LIBRARY) $(CONSTRAINTS),)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD) $(FLOW)/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(STAMPS)/pdn.sha: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(FLOW)/pdn.tcl $(FLOW_LIBRARY) $(CONSTRAINTS),)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.sha
	$(OPENROAD) $(FLOW)/pdn.tcl 2>&1 | tee $(LOGS)/2_2_pdn.log

# Placement and scan
place: $(BUILD)/3_1_place_global.odb
scan: $(BUILD)/3_3_place_detail.odb

$(STAMPS)/place.sha: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$< $(FLOW)/place.tcl $(FLOW_LIBRARY) $(CONSTRAINTS),TIMING_DRIVEN=$(TIMING_DRIVEN))

$(BUILD)/3_1_place_global.odb: $(STAMPS)/place.sha
	$(OPENROAD) $(FLOW)/place.tcl 2>&1 | tee $(LOGS)/3_1_place_global.log

$(STAMPS)/scan.sha: $(BUILD)/3_1_place_global.odb FORCE
	$(call stamp,$< $(FLOW)/scan.tcl $(FLOW_LIBRARY) $(CONSTRAINTS),)

$(BUILD)/3_2_scan.odb: $(STAMPS)/scan.sha
	$(OPENROAD) $(FLOW)/scan.tcl 2>&1 | tee $(LOGS)/3_2_scan.log

$(STAMPS)/detail_place.sha: $(BUILD)/3_2_scan.odb FORCE
	$(call stamp,$< $(FLOW)/detail_place.tcl $(FLOW_LIBRARY) $(CONSTRAINTS),)

$(BUILD)/3_3_place_detail.odb: $(STAMPS)/detail_place.sha
	$(OPENROAD) $(FLOW)/detail_place.tcl 2>&1 | tee $(LOGS)/3_3_place_detail.log

# Clock tree, routing, GDS
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_4_eco.odb
gds: $(BUILD)/6_final.gds

$(STAMPS)/clock.sha: $(BUILD)/3_3_place_detail.odb FORCE
	$(call stamp,$< $(FLOW)/clock.tcl $(FLOW)/clock_shift.tcl $(FLOW_LIBRARY) $(CONSTRAINTS) constraints/shift.sdc,)

# The shift mode's hold repair reads its own constraints, so it runs in a session of its own
$(BUILD)/4_cts.odb: $(STAMPS)/clock.sha
	$(OPENROAD) $(FLOW)/clock.tcl 2>&1 | tee $(LOGS)/4_cts.log
	$(OPENROAD) $(FLOW)/clock_shift.tcl 2>&1 | tee $(LOGS)/4_cts_shift.log

# Global routing saves 5_1_grt.odb on the way
$(STAMPS)/route.sha: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(FLOW)/route.tcl $(FLOW_LIBRARY) $(CONSTRAINTS),)

$(BUILD)/5_2_route.odb: $(STAMPS)/route.sha
	BUILD_DIR=$(BUILD) THREADS=$(ROUTE_THREADS) TIMING_DRIVEN=$(TIMING_DRIVEN) openroad -no_init -exit $(FLOW)/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# Antenna diodes and timing repair on the routed database, in two rounds: the second repairs what the first one's
# reroute moved. Each reroutes, so each gets the routing threads.
ECO = BUILD_DIR=$(BUILD) THREADS=$(ROUTE_THREADS) TIMING_DRIVEN=$(TIMING_DRIVEN) openroad -no_init -exit

# Clock branch repeaters on the routed tree, routed again before the rounds extract it
# Extraction rewrites the wires it reads, so the routed database is extracted in a session of its own
$(STAMPS)/clock_eco.sha: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$< $(FLOW)/clock_eco.tcl $(FLOW)/extract.tcl $(FLOW_LIBRARY) $(CONSTRAINTS),)

$(BUILD)/5_2_clock.odb: $(STAMPS)/clock_eco.sha
	EXTRACT_DB=$(BUILD)/5_2_route.odb EXTRACT_NAME=5_2_clock_before $(ECO) $(FLOW)/extract.tcl 2>&1 | tee $(LOGS)/5_2_clock.log
	$(ECO) $(FLOW)/clock_eco.tcl 2>&1 | tee -a $(LOGS)/5_2_clock.log

$(STAMPS)/eco.sha: $(BUILD)/5_2_clock.odb FORCE
	$(call stamp,$< $(FLOW)/eco.tcl $(FLOW)/extract.tcl $(FLOW_LIBRARY) $(CONSTRAINTS),)

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.sha
	EXTRACT_DB=$(BUILD)/5_2_clock.odb EXTRACT_NAME=5_3_eco_before $(ECO) $(FLOW)/extract.tcl 2>&1 | tee $(LOGS)/5_3_eco.log
	ECO_ROUND=1 $(ECO) $(FLOW)/eco.tcl 2>&1 | tee -a $(LOGS)/5_3_eco.log

# Round 2 starts with the shift mode's hold repair, which reads its own constraints in a session of its own, after
# a session that lists the nets of near-critical functional paths under the functional constraints
$(STAMPS)/eco2.sha: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,$< $(FLOW)/eco.tcl $(FLOW)/eco_shift.tcl $(FLOW)/extract.tcl $(FLOW_LIBRARY) $(CONSTRAINTS) constraints/func.sdc constraints/shift.sdc,)

$(BUILD)/5_4_eco.odb: $(STAMPS)/eco2.sha
	EXTRACT_DB=$(BUILD)/5_3_eco.odb EXTRACT_NAME=5_4_eco_before $(ECO) $(FLOW)/extract.tcl 2>&1 | tee $(LOGS)/5_4_eco.log
	ECO_SHIFT_STEP=protect $(ECO) $(FLOW)/eco_shift.tcl 2>&1 | tee -a $(LOGS)/5_4_eco.log
	ECO_SHIFT_STEP=repair $(ECO) $(FLOW)/eco_shift.tcl 2>&1 | tee -a $(LOGS)/5_4_eco.log
	ECO_ROUND=2 $(ECO) $(FLOW)/eco.tcl 2>&1 | tee -a $(LOGS)/5_4_eco.log

# FINAL_FROM=5_2_route takes the routed database to the final stage without the ECO stage
FINAL_FROM ?= 5_4_eco
$(STAMPS)/final.sha: $(BUILD)/$(FINAL_FROM).odb FORCE
	$(call stamp,$< $(FLOW)/final.tcl $(FLOW_LIBRARY) $(CONSTRAINTS),FINAL_FROM=$(FINAL_FROM))

# The .lyt finds its LEFs relative to the DEF's folder, so the DEF is streamed from where it was written
$(BUILD)/6_final.gds: $(STAMPS)/final.sha
	FINAL_FROM=$(FINAL_FROM) $(OPENROAD) $(FLOW)/final.tcl 2>&1 | tee $(LOGS)/6_final.log
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(SRAM_LEFS) --reference-dir $(BUILD) --map-files $(PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(LOGS)/6_final.log
	klayout -zz -rd gds=$@ -rd layers=$(PLATFORM)/sg13g2.lyp -rd image=$(BUILD)/reports/layout.png \
	  -r $(FLOW)/layout_picture.py 2>&1 | tee -a $(LOGS)/6_final.log
	openroad -python -exit scripts/layout_picture.py $(BUILD)/6_final.odb $(BUILD)/reports/layout_units.png 1200 \
	  2>&1 | tee -a $(LOGS)/6_final.log

# Hand-off views: abstract, netlists, and Liberty and SPEF of each corner, each corner in a session of its own; each
# mode's constraints with their port budgets resolved on those parasitics; the chains traced from the routed database
MODES := func shift capture bist
views: $(BUILD)/views/$(TOP).lef

$(BUILD)/views/$(TOP).lef: $(BUILD)/6_final.gds $(FLOW)/views.tcl $(CONSTRAINTS) $(foreach mode,$(MODES),constraints/$(mode).sdc) scripts/chain_file.py
	@mkdir -p $(BUILD)/views $(LOGS)
	for corner in slow typ fast; do \
	  CORNER=$$corner $(OPENROAD) $(FLOW)/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log || exit 1; \
	done
	for mode in $(MODES); do \
	  MODE=$$mode $(OPENROAD) $(FLOW)/views.tcl 2>&1 | tee $(LOGS)/views_$$mode.log || exit 1; \
	done
	openroad -python -exit scripts/chain_file.py $(BUILD)/6_final.odb $(BUILD)/views/scan_chains.txt \
	  --flow-chains $(BUILD)/scan_chains.txt 2>&1 | tee $(LOGS)/views_chains.log

# Hand-off folder: the GDS and views of this build, each read back once by a tool that uses it, and a manifest
# that is written only when every read passes. The scan shift simulation that reads the chain file compares the
# capture with HANDOFF_RTL, the RTL of this build.
HANDOFF_RTL ?= rtl
handoff: views
	python3 scripts/handoff.py --build $(BUILD) --rtl $(HANDOFF_RTL) 2>&1 | tee $(LOGS)/handoff.log

# Continuous integration: the flow through placement and scan, then the floorplan and scan targets
ci-flow: check-floorplan

check-floorplan: $(BUILD)/3_3_place_detail.odb
	openroad -python -exit scripts/check_floorplan.py $< 2>&1 | tee $(LOGS)/check_floorplan.log

# Global route of a saved stage with given reductions, to judge a placement: make probe-route STAGE=3_3_place_detail
STAGE ?= 3_3_place_detail
ADJUSTMENTS ?= 0.65 0.5 0.15
PROBE_ROUNDS ?= 10
probe-route:
	BUILD_DIR=$(BUILD)/probe_$(STAGE) THREADS=$(THREADS) PROBE_DB=$(BUILD)/$(STAGE).odb PROBE_OUT=$(BUILD)/probe_$(STAGE) \
	ADJUSTMENTS="$(ADJUSTMENTS)" PROBE_ROUNDS=$(PROBE_ROUNDS) openroad -no_init -exit $(FLOW)/probe_route.tcl 2>&1 | tee $(LOGS)/probe_$(STAGE).log

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/1_synth.v

# Sign-off
# The README's test command: the bench, its coverage and mutants, and the lock
test:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/test

# Equivalence proofs for the mutants that the benches leave, two at a time (about two minutes)
.PHONY: mutant-equiv
mutant-equiv:
	python3 tests/mutant_equiv/run.py build/mutant_equiv -j 2

# Constraints and taps of the placed design, in every mode and corner
early: $(BUILD)/3_3_place_detail.odb
	signoff run signoff/$(TOP).toml --early $< -j $(THREADS) --out build/signoff/early

# The model's self-test, the committed vectors and the package tables against the model
model-check:
	python3 model/bangor_fb_model.py --selftest
	python3 model/make_cases.py --check
	python3 model/check_tables.py

# Netlist checks that sign-off does not make: scan shift through every chain, and no unknown control output after reset
NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

.PHONY: check-scan check-xprop check-tap-bist check-scan-wiring
check-scan:
	python3 scripts/scan_shift.py $(NETLIST) --chains $(SCAN_CHAINS)

check-xprop:
	python3 scripts/xprop_check.py $(NETLIST)

# TAP instructions and a parallel BIST of all 14 macros
check-tap-bist:
	python3 scripts/tap_bist_check.py $(NETLIST)

# Scan wiring share of the routed design, and the chains against the chain file
ROUTED ?= $(BUILD)/$(FINAL_FROM).odb
check-scan-wiring:
	openroad -python -exit scripts/check_scan_wiring.py $(ROUTED) --chains $(SCAN_CHAINS) 2>&1 | tee $(LOGS)/check_scan_wiring.log

# Clock arrivals and slew of the routed design at the slow and fast corners, and the SRAMs' lead
.PHONY: clock-report
clock-report:
	$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log

# Whole sign-off of the routed design: every check of the command, power and IR drop on the second workload
# (parallel BIST), and the project's own netlist checks. Each part runs even when an earlier one fails.
# A release run records its figures in runs/signoff.csv: make signoff SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=
signoff: gds
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP).toml --only power,ir -D workload=test=bist -D power_mode=bist -j $(THREADS) \
	  --out build/signoff/$(TOP)-bist || status=1; \
	$(MAKE) -k check-scan check-xprop check-tap-bist check-scan-wiring clock-report check-netlist-sdf || status=1; \
	exit $$status

# The same netlist checks with the delays of the final extraction, at the slow and fast corners. SDF is written from
# the netlist and the SPEF of each corner next to it; the scan check compares its capture with RTL_DIR, which must
# hold the RTL that the netlist was built from.
SDF_DIR ?= $(BUILD)/sdf
SPEF_STEM ?= $(basename $(NETLIST))
RTL_DIR ?= rtl
SIM_CORNERS ?= slow fast
SIM_WORK ?= $(BUILD)/netlist_sim
BIST_FAULTS ?= --fault-macro u_pilot_port --fault-address 777 --fault-bit 9 --fault-value 0 \
  --column-fault-macro u_symbol_port_b1_m2 --column-fault-bit 37 --column-fault-kind invert

.PHONY: sdf check-netlist-sdf
sdf:
	@mkdir -p $(LOGS)
	for corner in $(SIM_CORNERS); do \
	  python3 scripts/write_sdf.py $(NETLIST) --spef $(SPEF_STEM).$$corner.spef --corner $$corner \
	    --out $(SDF_DIR)/$(notdir $(SPEF_STEM)).$$corner.sdf 2>&1 | tee $(LOGS)/sdf_$$corner.log || exit 1; \
	done

# Each check runs even when an earlier one fails
check-netlist-sdf: sdf
	status=0; \
	for corner in $(SIM_CORNERS); do \
	  sdf=$(SDF_DIR)/$(notdir $(SPEF_STEM)).$$corner.sdf; \
	  python3 scripts/xprop_check.py $(NETLIST) --sdf $$sdf --work $(SIM_WORK)/xprop \
	    2>&1 | tee $(LOGS)/xprop_$$corner.log || status=1; \
	  python3 scripts/scan_shift.py $(NETLIST) --chains $(SCAN_CHAINS) --rtl $(RTL_DIR) --sdf $$sdf \
	    --work $(SIM_WORK)/scan --timeout 1800 2>&1 | tee $(LOGS)/scan_$$corner.log || status=1; \
	  python3 scripts/tap_bist_check.py $(NETLIST) --sdf $$sdf --work $(SIM_WORK)/tap_bist --timeout 1800 \
	    2>&1 | tee $(LOGS)/tap_bist_$$corner.log || status=1; \
	  python3 scripts/tap_bist_check.py $(NETLIST) --sdf $$sdf --bist-only $(BIST_FAULTS) --work $(SIM_WORK)/bist_faults \
	    --timeout 1800 2>&1 | tee $(LOGS)/bist_faults_$$corner.log || status=1; \
	done; \
	exit $$status
