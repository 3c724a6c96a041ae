# -----------------------------------------------------------------------------
# config.mk
# Design, libraries and stage settings for make
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

DESIGN_TOP    ?= dpoa
RTL_FILES     ?= $(ROOT)/rtl/dpoa_pkg.sv $(filter-out %/dpoa_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/dpoa*.sv)))
SDC_FILE      ?= $(ROOT)/constraints/dpoa_flow.sdc
MACRO_CELLS   := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
CLOCK_PORTS   := core_clk lnk_clk pclk scan_clk
RESET_PORTS   := core_rst_n=0 lnk_rst_n=0 apb_rst_n=0

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
SYNTH_VT      ?= RVT LVT SLVT
SLVT_MAX_PCT  := 25

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

THREADS       := 8
BUILD         ?= $(ROOT)/build/dpoa
