.PHONY: all
all: synth

# FLOW SETTINGS
# Set ahead of the stage files, which read them in their rules' prerequisites.
BBF_BUILD ?= build/bbf
BBF_NETLIST ?= $(BBF_BUILD)/synth.v
BBF_SDC ?= constraints/bbf_func.sdc
BBF_THREADS ?= 12
export BBF_BUILD BBF_NETLIST BBF_SDC BBF_THREADS

OPENROAD ?= openroad -no_init -no_splash -exit
FLOW_LIBRARY = flow/lib/common.tcl flow/lib/scan.tcl flow/bbf/setup.tcl flow/bbf/rc.tcl

include mk/*.mk
