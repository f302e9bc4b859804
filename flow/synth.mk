DESIGN_JSON ?= $(PROJECT)/design.json
export VERILOG_FILES ?= $(addprefix $(PROJECT)/,$(shell python3 $(FLOW_DIR)/design_files.py $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# map at the slow corner, RVT first so that flops, clock buffers and port drivers stay RVT
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176

# the stock adder map (FAx1, HAxp5) is slow at this period
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
