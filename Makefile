DESIGN_NAME = seremban_bds
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RESULTS_DIR = build/$(DESIGN_NAME)
LOG_DIR = $(RESULTS_DIR)/logs
NUM_THREADS ?= 8

export DESIGN_NAME PLATFORM_DIR RESULTS_DIR NUM_THREADS

include tools/tools.mk

.DEFAULT_GOAL := all

# every result: the routed block, its GDS, the hand-off views and the picture
all: gds views picture

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all ci synth check check-faults check-floorplan check-cells equiv rtl-equiv model-test case-check bench-wide handshake function signoff signoff-run clean FORCE

# stamps
# A stage's stamp holds the hashes of its inputs and a line of its settings. It is
# rewritten only when that text changes, so a stage runs again when the content of
# its inputs changes, and not when only their dates do.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
SDC_FILE = constraints/$(DESIGN_NAME)_func.sdc
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# the first threshold voltage gives the flip-flops
VT_LIST = LVT SLVT
liberty_set = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) $(LIB_DIR)/fakeram_256x128.lib
LIB_FILES = $(call liberty_set,$(VT_LIST))
LEF_FILES = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) $(LEF_DIR)/fakeram_256x128.lef

# Every flip-flop must have a scan twin (SDFH), so DFFHQx4, falling-edge flops and latches
# are barred. Clock gates and reset synchronizer flops come only from the RTL.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* ICG* DFFASRHQN* DFFHQN*_ASAP7_75t_SL

synth: $(RESULTS_DIR)/1_synth.v

$(RESULTS_DIR)/1_synth.inputs: FORCE
	$(call stamp,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl $(LIB_FILES) $(LEF_FILES),$(SYNTH_VERSION); dont_use $(DONT_USE_CELLS))

$(RESULTS_DIR)/1_synth.v: $(RESULTS_DIR)/1_synth.inputs
	@mkdir -p $(LOG_DIR)
	rm -rf $(RESULTS_DIR)/1_synth_stages
	VERILOG_FILES='$(VERILOG_FILES)' SDC_FILE='$(SDC_FILE)' LIB_FILES='$(LIB_FILES)' LEF_FILES='$(LEF_FILES)' \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' $(SYNTH_RUN) 2>&1 | tee $(LOG_DIR)/1_synth.log
	cp $(SDC_FILE) $(RESULTS_DIR)/1_synth.sdc

$(RESULTS_DIR)/1_synth.sdc: $(RESULTS_DIR)/1_synth.v ;

# layout stages
# Each stage script runs from the project root, reads the previous stage's database
# (the floorplan reads the netlist and its SDC) and writes its own .odb and .def.
# A stage exists once its script does.
LAYOUT_STAGES = floorplan:2_floorplan place:3_place cts:4_cts route:5_route eco:5_eco final:6_final

# the flow scripts that these source, followed through every level
flow_sources = $(if $(1),$(call flow_sources,$(filter-out $(2) $(1),$(sort $(wildcard $(shell grep -ho 'flow/[A-Za-z0-9_]*\.tcl' $(1))))),$(2) $(1)),$(sort $(2)))

define layout_stage
.PHONY: $(1)
$(1): $(RESULTS_DIR)/$(2).odb

$(RESULTS_DIR)/$(2).inputs: $(3) FORCE
	$$(call stamp,$(sort $(3) $(RESULTS_DIR)/1_synth.sdc $(call flow_sources,flow/$(1).tcl) $(wildcard tools/hooks/*.tcl)),$(LAYOUT_VERSION); threads $(NUM_THREADS); platform $(PLATFORM_DIR))

$(RESULTS_DIR)/$(2).odb: $(RESULTS_DIR)/$(2).inputs
	@mkdir -p $(LOG_DIR)
	$(LAYOUT_RUN) flow/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(2).log

$(RESULTS_DIR)/$(2).def: $(RESULTS_DIR)/$(2).odb ;
endef

previous = $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/1_synth.sdc
$(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard flow/$(word 1,$(subst :, ,$(stage))).tcl),\
  $(eval $(call layout_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(previous)))\
  $(eval previous = $(RESULTS_DIR)/$(word 2,$(subst :, ,$(stage))).odb)))

$(RESULTS_DIR)/3_place.v: $(RESULTS_DIR)/3_place.odb ;
$(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.sdc: $(RESULTS_DIR)/6_final.odb ;
$(RESULTS_DIR)/6_final_ss.spef $(RESULTS_DIR)/6_final_ff.spef: $(RESULTS_DIR)/6_final.odb ;

# GDS: the routed DEF with the kit's cell layouts, streamed by KLayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS_FILES = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)

gds: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/6_final_gds.inputs: $(RESULTS_DIR)/6_final.def FORCE
	$(call stamp,$(RESULTS_DIR)/6_final.def flow/gds.py $(LEF_FILES) $(CELL_GDS_FILES) $(PLATFORM_DIR)/KLayout/asap7.lyt,$(KLAYOUT_PYTHON))

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final_gds.inputs
	$(KLAYOUT_PYTHON) flow/gds.py $(RESULTS_DIR)/6_final.def $@ 2>&1 | tee $(LOG_DIR)/6_final_gds.log

# layout picture for the README, drawn from the DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
PICTURE_WIDTH = 800

picture: $(RESULTS_DIR)/reports/6_final.png

$(RESULTS_DIR)/6_final_picture.inputs: $(RESULTS_DIR)/6_final.def FORCE
	$(call stamp,$(RESULTS_DIR)/6_final.def flow/picture.tcl,picture $(PICTURE_WIDTH))

$(RESULTS_DIR)/reports/6_final.png: $(RESULTS_DIR)/6_final_picture.inputs
	PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/6_final_picture.log

# hand-off views
# Each corner's Liberty is written in a session of its own, from constraints
# without the driving cells, whose arcs the model would add to every input.
VIEWS_DIR = $(RESULTS_DIR)/views
VIEW_CORNERS = ss ff
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

views: $(VIEW_FILES)

$(VIEWS_DIR)/views.inputs: $(RESULTS_DIR)/6_final.odb FORCE
	$(call stamp,$(RESULTS_DIR)/6_final.odb $(foreach corner,$(VIEW_CORNERS),$(RESULTS_DIR)/6_final_$(corner).spef) flow/views.tcl,$(LAYOUT_VERSION))

$(VIEWS_DIR)/$(DESIGN_NAME).sdc: $(RESULTS_DIR)/6_final.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/views.inputs $(VIEWS_DIR)/$(DESIGN_NAME).sdc
	VIEW_CORNER=$* $(LAYOUT_RUN) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib ;

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(RESULTS_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(RESULTS_DIR)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# checks on the routed database: lane columns and row-bus pins, clock arrivals at the port registers
check-lanes: $(RESULTS_DIR)/6_final.odb
	$(LAYOUT_RUN) flow/check_lanes.tcl 2>&1 | tee $(LOG_DIR)/check_lanes.log

check-clocks: $(RESULTS_DIR)/6_final.odb
	$(LAYOUT_RUN) flow/report_clocks.tcl 2>&1 | tee $(LOG_DIR)/check_clocks.log

# worst slacks at the SRAMs and at their clock gates' enables
report-srams: $(RESULTS_DIR)/6_final.odb
	$(LAYOUT_RUN) flow/report_srams.tcl 2>&1 | tee $(LOG_DIR)/report_srams.log

# worst slacks from the rb_ready pins to the output control's flops and the row gates' enables
report-ready: $(RESULTS_DIR)/6_final.odb
	$(LAYOUT_RUN) flow/report_ready.tcl 2>&1 | tee $(LOG_DIR)/report_ready.log

# share of SLVT cells in the final database
check-cells: $(RESULTS_DIR)/6_final.odb
	$(LAYOUT_RUN) flow/check_cells.tcl 2>&1 | tee $(LOG_DIR)/check_cells.log

check-floorplan: $(RESULTS_DIR)/3_place.odb
	$(LAYOUT_RUN) flow/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# the hand-off views as a parent level reads them: pins and outline against the
# routed DEF, each corner's timing model against the block's own timing
CHECK_VIEWS_DIR ?= $(RESULTS_DIR)/check_views

check-views: views
	@mkdir -p $(LOG_DIR)
	python3 flow/check_views.py --work $(CHECK_VIEWS_DIR) 2>&1 | tee $(LOG_DIR)/check_views.log

# the views check must fail on each planted fault, at the fault
VIEW_FAULTS = pin arc

check-views-faults: views
	@mkdir -p $(LOG_DIR)
	@for fault in $(VIEW_FAULTS); do \
	  if CHECK_FAULT=$$fault python3 flow/check_views.py --work $(CHECK_VIEWS_DIR) > $(LOG_DIR)/check_views_$$fault.log 2>&1; then \
	    echo "views check passed with fault $$fault"; exit 1; \
	  fi; \
	  grep -m1 '^check_views: fault caught' $(LOG_DIR)/check_views_$$fault.log || { echo "views check missed fault $$fault"; exit 1; }; \
	done

# pin and supply tables of the integration notes, from the routed DEF
integration-tables: $(RESULTS_DIR)/6_final.def
	python3 flow/pin_table.py $< doc/integration.rst

# sign-off: the whole command, then the project's own scripts, every one run and counted
SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)
SIGNOFF_STEPS = signoff-run check-floorplan check-lanes check-clocks check-cells check-views scan-check x-check

signoff: gds views
	@passed=0; failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_FLAGS=--record also writes runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-run: gds
	signoff run signoff/$(DESIGN_NAME).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOG_DIR)/signoff.log

# checks of the flow as far as CI runs it: through placement
CI_STAGE = $(if $(wildcard flow/place.tcl),3_place,$(if $(wildcard flow/floorplan.tcl),2_floorplan))
EARLY_INPUT = $(if $(CI_STAGE),$(RESULTS_DIR)/$(CI_STAGE).def,$(RESULTS_DIR)/1_synth.v)
EQUIV_NETLIST = $(if $(wildcard flow/place.tcl),$(RESULTS_DIR)/3_place.v,$(RESULTS_DIR)/1_synth.v)
EQUIV_LIB_FILES = $(call liberty_set,LVT RVT SLVT)
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

# every step runs, and the last line counts them; the function checks run beside the flow
CI_STEPS = model-test case-check bench-wide handshake place check check-faults equiv

ci:
	@mkdir -p $(LOG_DIR)
	@$(MAKE) --no-print-directory function > $(LOG_DIR)/ci_function.log 2>&1 & function_job=$$!; \
	passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "== function"; \
	if wait $$function_job; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== function failed"; fi; \
	cat $(LOG_DIR)/ci_function.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	python3 -m pytest -q -p no:cacheprovider model

case-check:
	python3 tests/gen_cases.py --check

# the bench on the RTL with a candidate table of 64 entries, the most that the specification
# accepts; the sign-off bench covers the delivered 44
# headers and ranking overfill a table of 44, so their expected tables hold at 44 only
BENCH_WIDE_DIR = $(RESULTS_DIR)/bench_wide
BENCH_WIDE_TESTS = wide_ranks wide_traffic reg_order limits stale resets slow_host abort workload stalls read_cycles
BENCH_WIDE_TIMEOUT = 300

bench-wide:
	@mkdir -p $(BENCH_WIDE_DIR)
	printf '%s\n' tests/cells/ICGx1_ASAP7_75t_L.v tests/cells/DFFASRHQNx1_ASAP7_75t_L.v $(SRAM_MODEL) \
	  $(VERILOG_FILES) tb/seremban_bds_tb.sv tests/wide/bench_wide.sv > $(BENCH_WIDE_DIR)/files.f
	@failed=0; for test in $(BENCH_WIDE_TESTS); do \
	  log=$(BENCH_WIDE_DIR)/$$test.log; \
	  timeout $(BENCH_WIDE_TIMEOUT) $(call RTL_SIM_RUN,bench_wide,$(BENCH_WIDE_DIR)/files.f,+test=$$test) > $$log 2>&1 || true; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$test: BENCH PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "$$test: failed, see $$log"; \
	    grep -m 3 '^ERROR' $$log || true; grep '^BENCH FAIL' $$log || tail -n 5 $$log; \
	  fi; \
	done; \
	test $$failed -eq 0

# random clk resets against the register handshake, each access checked against the outcomes
# of the interface's section Reset of one domain (tests/handshake/handshake_tb.sv)
HANDSHAKE_DIR = $(RESULTS_DIR)/handshake
# seed:percentage of the changes within the window that are made late by one edge:window in
# ns:accesses
HANDSHAKE_SEEDS = 1:50:0.3:10000 2:80:0.3:10000 3:50:1.0:30000 4:80:1.0:30000 5:0:0:10000 6:0:0:10000
HANDSHAKE_TIMEOUT = 300

handshake:
	@mkdir -p $(HANDSHAKE_DIR)
	printf '%s\n' tests/cells/ICGx1_ASAP7_75t_L.v tests/cells/DFFASRHQNx1_ASAP7_75t_L.v $(SRAM_MODEL) \
	  $(filter-out %/bds_sync.sv,$(VERILOG_FILES)) tests/handshake/bds_sync_random.sv tests/handshake/handshake_tb.sv > $(HANDSHAKE_DIR)/files.f
	@failed=0; for draw in $(HANDSHAKE_SEEDS); do \
	  IFS=: read -r seed late window accesses <<< "$$draw"; log=$(HANDSHAKE_DIR)/seed$$seed.log; \
	  timeout $(HANDSHAKE_TIMEOUT) $(call RTL_SIM_RUN,handshake_tb,$(HANDSHAKE_DIR)/files.f,+seed=$$seed +late_pct=$$late +late_window=$$window +accesses=$$accesses) > $$log 2>&1 || true; \
	  if grep -q '^HANDSHAKE PASS$$' $$log && ! grep -q '^ERROR' $$log; then \
	    grep '^seed ' $$log; \
	  else \
	    failed=$$((failed + 1)); echo "seed $$seed: failed, see $$log"; \
	    grep -m 3 '^ERROR' $$log || tail -n 5 $$log; \
	  fi; \
	done; \
	test $$failed -eq 0

function:
	signoff run signoff/$(DESIGN_NAME).toml --only $(SIGNOFF_CI_CHECKS) --out $(RESULTS_DIR)/function

# constraints and taps by the early sign-off, and the placed design against the floorplan targets
check: $(EARLY_INPUT)
	$(if $(and $(wildcard flow/check_floorplan.tcl),$(filter 3_place,$(CI_STAGE))),$(LAYOUT_RUN) flow/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log)
	signoff run signoff/$(DESIGN_NAME).toml --early $(EARLY_INPUT) --out $(RESULTS_DIR)/early

# the floorplan check must fail on each planted fault
FLOORPLAN_FAULTS = pin macro chain

check-faults: $(RESULTS_DIR)/3_place.odb
	@for fault in $(FLOORPLAN_FAULTS); do \
	  if CHECK_FAULT=$$fault $(LAYOUT_RUN) flow/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_$$fault.log 2>&1; then \
	    echo "floorplan check passed with fault $$fault"; exit 1; \
	  else \
	    grep -m1 FAIL $(LOG_DIR)/check_floorplan_$$fault.log; \
	  fi; \
	done

# equivalence of the last netlist of that flow and the RTL
equiv: $(RESULTS_DIR)/equivalence/passed

$(RESULTS_DIR)/equivalence.inputs: $(EQUIV_NETLIST) FORCE
	$(call stamp,$(EQUIV_NETLIST) $(VERILOG_FILES) $(EQUIV_SCRIPT) $(EQUIV_LIB_FILES),$(EQUIV_VERSION); $(SYNTH_VERSION))

$(RESULTS_DIR)/equivalence/passed: $(RESULTS_DIR)/equivalence.inputs
	@mkdir -p $(LOG_DIR)
	VERILOG_FILES='$(VERILOG_FILES)' LIB_FILES='$(EQUIV_LIB_FILES)' \
	  $(EQUIV_RUN) $(EQUIV_NETLIST) --work $(RESULTS_DIR)/equivalence --stages $(RESULTS_DIR)/1_synth_stages \
	  --clock clk --clock reg_clk --constant scan_en=0 --remove-port scan_out 2>&1 | tee $(LOG_DIR)/equivalence.log
	touch $@

# equivalence of the RTL and a released RTL at the ports
# The release is synthesized as the RTL is, and three proofs chain the two: the release
# RTL to its netlist, that netlist to the RTL's netlist, and the RTL to its netlist. In
# the middle proof a clock gate may stand for a load enable, so a gate added for power
# proves equal to the hold path that it replaced.
RTL_REFERENCE_REVISION ?= be1ab85
RTL_REFERENCE_DIR ?= $(RESULTS_DIR)/rtl_reference/$(RTL_REFERENCE_REVISION)
RTL_EQUIV_DIR = $(RESULTS_DIR)/rtl_equivalence
RTL_REFERENCE_RESULTS = $(RTL_EQUIV_DIR)/reference_synth
RTL_EQUIV_WALL = 1200
RTL_EQUIV_OPTIONS = --clock clk --clock reg_clk --constant scan_en=0 --remove-port scan_out --wall $(RTL_EQUIV_WALL)

# An SRAM clock edge with ce_in low neither reads nor writes, so a clock gate before the
# SRAM may be proved as its ce_in.
RTL_EQUIV_MACRO_ENABLE = fakeram_256x128:clk:ce_in

# Registers that moved into generate blocks are given their release names in the middle
# proof, because the check pairs registers by name and found no relation without them.
RTL_EQUIV_REGISTER_NAMES = tests/equiv/release_1.2_registers.txt

rtl-equiv: $(RTL_EQUIV_DIR)/passed

$(RTL_REFERENCE_DIR)/rtl:
	mkdir -p $(@D)
	git archive $(RTL_REFERENCE_REVISION) rtl | tar -x -C $(@D)

$(RTL_REFERENCE_RESULTS).inputs: $(RTL_REFERENCE_DIR)/rtl FORCE
	$(call stamp,$(RTL_REFERENCE_DIR)/rtl/*.sv $(SDC_FILE) tools/synth.tcl $(LIB_FILES) $(LEF_FILES),$(SYNTH_VERSION); dont_use $(DONT_USE_CELLS))

$(RTL_REFERENCE_RESULTS)/1_synth.v: $(RTL_REFERENCE_RESULTS).inputs
	@mkdir -p $(LOG_DIR)
	rm -rf $(RTL_REFERENCE_RESULTS)
	RESULTS_DIR=$(RTL_REFERENCE_RESULTS) VERILOG_FILES="$$(ls $(RTL_REFERENCE_DIR)/rtl/*.sv)" SDC_FILE='$(SDC_FILE)' \
	  LIB_FILES='$(LIB_FILES)' LEF_FILES='$(LEF_FILES)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  $(SYNTH_RUN) 2>&1 | tee $(LOG_DIR)/rtl_reference_synth.log

$(RTL_EQUIV_DIR).inputs: $(RESULTS_DIR)/1_synth.v $(RTL_REFERENCE_RESULTS)/1_synth.v FORCE
	$(call stamp,$(RESULTS_DIR)/1_synth.v $(RTL_REFERENCE_RESULTS)/1_synth.v $(VERILOG_FILES) $(RTL_REFERENCE_DIR)/rtl/*.sv $(RTL_EQUIV_REGISTER_NAMES) $(EQUIV_SCRIPT) $(EQUIV_LIB_FILES),$(EQUIV_VERSION); $(SYNTH_VERSION); wall $(RTL_EQUIV_WALL))

$(RTL_EQUIV_DIR)/passed: $(RTL_EQUIV_DIR).inputs
	@mkdir -p $(LOG_DIR)
	VERILOG_FILES="$$(ls $(RTL_REFERENCE_DIR)/rtl/*.sv)" LIB_FILES='$(EQUIV_LIB_FILES)' \
	  $(EQUIV_RUN) $(RTL_REFERENCE_RESULTS)/1_synth.v --work $(RTL_EQUIV_DIR)/reference \
	  --stages $(RTL_REFERENCE_RESULTS)/1_synth_stages $(RTL_EQUIV_OPTIONS) 2>&1 | tee $(LOG_DIR)/rtl_equivalence_reference.log
	LIB_FILES='$(EQUIV_LIB_FILES)' \
	  $(EQUIV_RUN) $(RESULTS_DIR)/1_synth.v --work $(RTL_EQUIV_DIR)/step \
	  --reference-netlist $(RTL_REFERENCE_RESULTS)/1_synth.v $(RTL_EQUIV_OPTIONS) \
	  --gates-as-enables --macro-enable $(RTL_EQUIV_MACRO_ENABLE) --register-names $(RTL_EQUIV_REGISTER_NAMES) 2>&1 | tee $(LOG_DIR)/rtl_equivalence_step.log
	VERILOG_FILES='$(VERILOG_FILES)' LIB_FILES='$(EQUIV_LIB_FILES)' \
	  $(EQUIV_RUN) $(RESULTS_DIR)/1_synth.v --work $(RTL_EQUIV_DIR)/current \
	  --stages $(RESULTS_DIR)/1_synth_stages $(RTL_EQUIV_OPTIONS) 2>&1 | tee $(LOG_DIR)/rtl_equivalence_current.log
	touch $@

# gate-level checks of the latest layout netlist, from X: a shift through every
# scan chain, and known control outputs after each reset
.PHONY: scan-check x-check

GATESIM_NETLIST = $(if $(wildcard $(RESULTS_DIR)/6_final.v),$(RESULTS_DIR)/6_final.v,$(RESULTS_DIR)/3_place.v)
GATESIM_DIR = $(RESULTS_DIR)/gatesim
GATESIM_TIMEOUT = 600
SCAN_CHAIN_REPORT = $(RESULTS_DIR)/reports/scan_chains.tsv
SRAM_MODEL = tb/models/fakeram_256x128.sv

# cell models from the kit's Liberty, and from tests/cells for the clock gate and the flops
CELL_MODEL_DIR = $(GATESIM_DIR)/cells
CELL_MODEL_SOURCES = $(sort $(wildcard tests/cells/*.v))
CELL_LIB_FILES = $(filter-out %/fakeram_256x128.lib,$(call liberty_set,LVT RVT SLVT))

$(CELL_MODEL_DIR)/cells.inputs: FORCE
	$(call stamp,$(CELL_LIB_FILES) $(CELL_MODEL_SOURCES) tests/cells/build_models.py,$(shell yosys -V))

$(CELL_MODEL_DIR)/cells.v: $(CELL_MODEL_DIR)/cells.inputs
	python3 tests/cells/build_models.py --out $(@D) --own $(CELL_MODEL_SOURCES) -- $(CELL_LIB_FILES)

scan-check: $(GATESIM_DIR)/scan/passed

$(GATESIM_DIR)/scan.inputs: $(GATESIM_NETLIST) $(CELL_MODEL_DIR)/cells.v FORCE
	$(call stamp,$(GATESIM_NETLIST) $(SCAN_CHAIN_REPORT) $(CELL_MODEL_DIR)/cells.v $(SRAM_MODEL) tests/scan/scan_shift_tb.sv tests/scan/scan_chains.py,$(SIM_VERSION))

$(GATESIM_DIR)/scan/passed: $(GATESIM_DIR)/scan.inputs
	@mkdir -p $(@D)
	python3 tests/scan/scan_chains.py $(GATESIM_NETLIST) $(SCAN_CHAIN_REPORT) $(@D)/chains.txt
	printf '%s\n' $(CELL_MODEL_DIR)/cells.v $(SRAM_MODEL) $(GATESIM_NETLIST) tests/scan/scan_shift_tb.sv > $(@D)/files.f
	timeout $(GATESIM_TIMEOUT) $(call SIM_RUN,scan_shift_tb,$(@D)/files.f,+chains=$(@D)/chains.txt) 2>&1 | tee $(@D)/scan_check.log
	grep -q '^SCAN PASS' $(@D)/scan_check.log
	touch $@

x-check: $(GATESIM_DIR)/x/passed

$(GATESIM_DIR)/x.inputs: $(GATESIM_NETLIST) $(CELL_MODEL_DIR)/cells.v FORCE
	$(call stamp,$(GATESIM_NETLIST) $(CELL_MODEL_DIR)/cells.v $(SRAM_MODEL) tests/reset/reset_x_tb.sv,$(SIM_VERSION))

$(GATESIM_DIR)/x/passed: $(GATESIM_DIR)/x.inputs
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODEL_DIR)/cells.v $(SRAM_MODEL) $(GATESIM_NETLIST) tests/reset/reset_x_tb.sv > $(@D)/files.f
	timeout $(GATESIM_TIMEOUT) $(call SIM_RUN,reset_x_tb,$(@D)/files.f) 2>&1 | tee $(@D)/x_check.log
	grep -q '^X-CHECK PASS' $(@D)/x_check.log
	touch $@

clean:
	rm -rf $(RESULTS_DIR)
