FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
export FLOW_HOME PDK_ROOT PYTHON_EXE

SYNTH_WORK = build/synth
SYNTH_RESULTS = $(SYNTH_WORK)/results/sky130hd/dalea_brg/base
SYNTH_REPORTS = $(SYNTH_WORK)/reports/sky130hd/dalea_brg/base
SYNTH_NETLIST = $(SYNTH_RESULTS)/1_2_yosys.v
SYNTH_ODB = $(SYNTH_RESULTS)/1_synth.odb
SYNTH_SDC = $(SYNTH_RESULTS)/1_synth.sdc

# The flow works to one grade. Its constraints are the grade's core period
# followed by the mode's shared constraints, joined into one file for the
# tools that read a single SDC, in the order in which sign-off reads them.
# The layout is built to the faster grade and signed off at both.
GRADES = 78mhz 83mhz
GRADE ?= 83mhz
grade_period = $(shell sed -nE 's/^set core_period ([0-9.]+).*/\1/p' constraints/grade_$(1).sdc)
FUNC_SDC = build/constraints/$(GRADE)/func.sdc
SHIFT_SDC = build/constraints/$(GRADE)/shift.sdc
CELL_DIR = $(SYNTH_WORK)/cells
SRAM_LIB = $(SYNTH_WORK)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SYNTH_SOURCES = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(SYNTH_WORK) NUM_CORES=4 \
  SDC_FILE=$(CURDIR)/$(FUNC_SDC)

SC_DIR = $(FLOW_HOME)/platforms/sky130hd
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEW = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
STAGE ?= $(SYNTH_NETLIST)

.PHONY: cells synth check-cells test-cell-proof sram-views constraints

# constraints of every grade
constraints: $(foreach grade,$(patsubst constraints/grade_%.sdc,%,$(wildcard constraints/grade_*.sdc)),\
  build/constraints/$(grade)/func.sdc build/constraints/$(grade)/shift.sdc)

build/constraints/%/func.sdc: constraints/grade_%.sdc constraints/func.sdc
	@mkdir -p $(@D)
	cat $^ > $@

build/constraints/%/shift.sdc: constraints/grade_%.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# approved cells
cells: $(CELL_DIR)/dont_use.txt

$(CELL_DIR)/dont_use.txt: flow/cell_list.py
	mkdir -p $(CELL_DIR)
	$(PYTHON_EXE) flow/cell_list.py \
	  --liberty $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --liberty $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --liberty $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  --lef $(SC_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --macro-liberty $(SRAM_VIEW) \
	  --platform-config $(SC_DIR)/config.mk \
	  --out $(CELL_DIR) > $(CELL_DIR)/cell_list.log
	cat $(CELL_DIR)/cell_list.log

check-cells: cells
	$(PYTHON_EXE) flow/checks/approved_cells.py --cells $(CELL_DIR) $(STAGE)

# the hand-written case must fail and name each banned instance
test-cell-proof: cells
	mkdir -p $(SYNTH_WORK)/tests
	if $(PYTHON_EXE) flow/checks/approved_cells.py --cells $(CELL_DIR) tests/cases/banned_cells.v \
	  > $(SYNTH_WORK)/tests/banned_cells.log 2>&1; then \
	  cat $(SYNTH_WORK)/tests/banned_cells.log; echo "FAIL the proof passed a netlist with banned cells"; exit 1; fi
	cat $(SYNTH_WORK)/tests/banned_cells.log
	for instance in u_nand4 u_parity u_hold; do \
	  grep -q "^tests/cases/banned_cells.v: $$instance " $(SYNTH_WORK)/tests/banned_cells.log \
	    || { echo "FAIL the proof did not name $$instance"; exit 1; }; done
	! grep -q ": u_nand2 \|: u_gate \|: u_flop " $(SYNTH_WORK)/tests/banned_cells.log
	@echo "PASS the proof rejects the banned cells"

# the SRAM view limits address and mask slew to 0.04 ns, which no buffer meets
# and which stops repair_design, so the run-time copy drops that limit and the
# SDC sets its own
sram-views: $(SRAM_LIB)

$(SRAM_LIB): $(SRAM_VIEW)
	mkdir -p $(dir $@)
	test "$$(grep -c 'max_transition *: *0.04 *;' $<)" = 3
	sed '/max_transition *: *0.04 *;/d' $< > $@

# synthesis
synth: $(SYNTH_ODB)

$(SYNTH_NETLIST) $(SYNTH_SDC): $(SYNTH_ODB)
	test -f $@

$(SYNTH_ODB): $(CELL_DIR)/dont_use.txt $(SRAM_LIB) flow/config.mk $(FUNC_SDC) $(wildcard design.json) \
  $(SYNTH_SOURCES)
	mkdir -p $(SYNTH_WORK)/logs
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth > $(SYNTH_WORK)/logs/synth.log 2>&1 || { tail -40 $(SYNTH_WORK)/logs/synth.log; exit 1; }
	$(PYTHON_EXE) flow/checks/approved_cells.py --cells $(CELL_DIR) $(SYNTH_NETLIST)
