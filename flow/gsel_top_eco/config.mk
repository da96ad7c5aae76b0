# A functional ECO on the released top: the top's configuration, with the RTL taken from the patched copy
include $(dir $(lastword $(MAKEFILE_LIST)))../gsel_top/config.mk

ECO_SOURCE ?= $(PROJECT_ROOT)/build/eco/src
export VERILOG_FILES = $(addprefix $(ECO_SOURCE)/,$(filter-out rtl/gsel_part.v,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/gsel_top.json)))
