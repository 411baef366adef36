# Tool commands for the flow; the Makefile includes this file
SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
STA_EXE   ?= sta
OPENROAD_EXE ?= openroad
PYTHON_EXE ?= python3
SIGNOFF_EXE ?= signoff
SIGNOFF_HOME ?= /opt/signoff

# Layout steps: a Tcl script, its words after the script in $argv
PNR_RUN = $(PNR_EXE) -threads $(THREADS) -no_init -exit

# Synthesis of one level
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

SYNTH_DONT_USE = sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 \
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*

# Tree builder options of the router, read by the clock stage of both levels: a balanced tree, with no skew on
# purpose, whose leaves aim at 1.5 times the libraries' slew
CTS_ARGS ?= -max_skew 0 -load_ratio 0.9
export CTS_ARGS

# Repair after detailed routing, sourced by the detailed route stage
FLOW_ROUTE_REPAIR ?= tools/route_repair.tcl
export FLOW_ROUTE_REPAIR
