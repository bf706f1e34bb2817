# synthesis: a Tcl script that takes its settings from the environment
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# layout stages: OpenROAD's Tcl, run to the end of the script
LAYOUT_RUN = laypnr -exit
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | tail -1)

# equivalence of a gate netlist and the RTL
EQUIV_SCRIPT = tools/eqcheck.py
EQUIV_RUN = python3 $(EQUIV_SCRIPT)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# gate-level simulation in four states from X, cells without delays
# $(call SIM_RUN,TOP,FILE_LIST,PLUSARGS)
SIM_RUN = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --top $(1) -f $(2) $(3)
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# RTL simulation in four states, where the top may be a configuration
# $(call RTL_SIM_RUN,TOP,FILE_LIST,PLUSARGS)
RTL_SIM_RUN = poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --top $(1) -f $(2) $(3)

# hooks that the layout stages source, for steps that only this tool has
export CTS_BALANCE_HOOK = tools/hooks/cts_balance.tcl
