DESIGN_NAME = seremban_bds
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RESULTS_DIR = build/$(DESIGN_NAME)
LOG_DIR = $(RESULTS_DIR)/logs
NUM_THREADS ?= 8

export DESIGN_NAME PLATFORM_DIR RESULTS_DIR NUM_THREADS

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: ci synth check check-faults equiv model-test case-check function clean FORCE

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
LAYOUT_STAGES = floorplan:2_floorplan place:3_place cts:4_cts route:5_route final:6_final

# the flow scripts that these source, followed through every level
flow_sources = $(if $(1),$(call flow_sources,$(filter-out $(2) $(1),$(sort $(wildcard $(shell grep -ho 'flow/[A-Za-z0-9_]*\.tcl' $(1))))),$(2) $(1)),$(sort $(2)))

define layout_stage
.PHONY: $(1)
$(1): $(RESULTS_DIR)/$(2).odb

$(RESULTS_DIR)/$(2).inputs: $(3) FORCE
	$$(call stamp,$(sort $(3) $(RESULTS_DIR)/1_synth.sdc $(call flow_sources,flow/$(1).tcl)),$(LAYOUT_VERSION); threads $(NUM_THREADS); platform $(PLATFORM_DIR))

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

# checks of the flow as far as CI runs it: through placement
CI_STAGE = $(if $(wildcard flow/place.tcl),3_place,$(if $(wildcard flow/floorplan.tcl),2_floorplan))
EARLY_INPUT = $(if $(CI_STAGE),$(RESULTS_DIR)/$(CI_STAGE).def,$(RESULTS_DIR)/1_synth.v)
EQUIV_NETLIST = $(if $(wildcard flow/place.tcl),$(RESULTS_DIR)/3_place.v,$(RESULTS_DIR)/1_synth.v)
EQUIV_LIB_FILES = $(call liberty_set,LVT RVT SLVT)
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants

# every step runs, and the last line counts them
CI_STEPS = model-test case-check function place check check-faults equiv

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	python3 -m pytest -q -p no:cacheprovider model

case-check:
	python3 tests/gen_cases.py --check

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

clean:
	rm -rf $(RESULTS_DIR)
