# paths are absolute, so that ORFS can run any stage from any folder
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(FLOW_DIR)/..)
PNR_DIR ?= $(PROJECT)/build/pnr

export DESIGN_NAME     = snoop_filter
export DESIGN_NICKNAME = snoop_filter
export PLATFORM        = asap7

# run-time copy of the kit without the withdrawn fakeram7_256x256 views
export PLATFORM_DIR = $(PNR_DIR)/platform/asap7

# the one SRAM of this block
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export SDC_FILE = $(PROJECT)/constraints/snoop_filter.func.sdc

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
