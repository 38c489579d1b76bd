# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF_TOOL ?= signoff
