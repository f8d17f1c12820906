# Icecap-CRX flow settings

export DESIGN_NAME = icecap_crx
export DESIGN_NICKNAME = icecap_crx
export PLATFORM = ihp-sg13g2

export FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)

# Sources
FLOW_RTL ?= $(FLOW_ROOT)/rtl/icecap_crx_pkg.sv \
            $(filter-out %/icecap_crx_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(FLOW_RTL)
export FUNC_SDC = $(FLOW_ROOT)/constraints/func.sdc
export SCAN_SDC = $(FLOW_ROOT)/constraints/scan.sdc
export SDC_FILE = $(FUNC_SDC)

# Libraries
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
# The SRAMs have no -40 C view, so their -55 C one stands in.
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Synthesis, mapped against the slow corner
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LIBS = $(filter-out %/sg13g2_stdcell_slow_1p08V_125C.lib,$(SLOW_LIBS))
export LIB_FILES = $(SLOW_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 7272
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
export NUM_CORES = 4

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 3.78
export MACRO_HALO = 10
export BANK_CHANNEL = 60
export BANK_GAP = 80
export FIFO_LIFT = 130
# Channel between the FIFO RAM and the core's east edge. Nets from the east
# pins to the logic south of the RAM (test_mode to the clock multiplexers and
# reset bypasses) pass there; with the RAM flush to the edge, global routing
# led them across it and the router shorted them to its pins.
export FIFO_EAST_CHANNEL = 30
export PIN_DIR = $(FLOW_ROOT)/flow/pins
export PIN_LAYER_HOR = Metal3
export PIN_LAYER_VER = Metal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export SCAN_CHAINS = 8
export LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_OUT_GATE = sg13g2_and2_1
# first stage of every synchronizer, as a regular expression on flop names
export SYNC_FIRST_STAGE = \.sync_stage1

# Power grid
export RAIL_WIDTH = 0.44
export M5_STRAP_WIDTH = 2.2
export M5_STRAP_PITCH = 30.24
export TM1_STRAP_WIDTH = 4.0
export TM1_STRAP_PITCH = 75.0

# Placement
export PLACE_DENSITY = 0.62
export SETUP_MARGIN = 0.0
# scan_en must settle within half the scan_clk period, less setup and the
# clock uncertainty. The rest is margin for the tree that CTS adds.
export SCAN_ENABLE_BUDGET = 12.0
export ROUTING_ADJUSTMENT = 0.2
export TIE_SEPARATION = 5
