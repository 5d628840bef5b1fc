export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = dalea_brg
export DESIGN_NICKNAME = dalea_brg
export PLATFORM = sky130hd

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(or $(PYTHON_EXE),python3) -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
ifeq ($(strip $(VERILOG_FILES)),)
  $(error design.json lists no RTL files)
endif
export SYNTH_HDL_FRONTEND = slang
# SDC_FILE comes from the Makefile, joined from the grade and the mode

# approved cells
CELL_DIR = $(PROJECT_ROOT)/build/synth/cells
ifeq ($(wildcard $(CELL_DIR)/dont_use.txt),)
  $(error $(CELL_DIR)/dont_use.txt is missing: run make cells)
endif
export DONT_USE_CELLS = $(shell cat $(CELL_DIR)/dont_use.txt)

# sram views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_LIB = $(PROJECT_ROOT)/build/synth/sram/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# corners
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# synthesis
# the adder map would place full adders, which are banned
export ADDER_MAP_FILE :=
# ABC_AREA = 1 bought 0.46 ns of core slack in the zero-wire estimate for 13,000
# more cells (44,174 against 31,025 at REORDER_DEPTH 8); the core has 3.6 ns of
# margin without it
export ABC_AREA = 0
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
# the 83.3 MHz grade's period, to which the layout is built
export ABC_CLOCK_PERIOD_IN_PS = 12000
