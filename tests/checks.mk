CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECKS_DIR = build/checks
PDK_ROOT ?= /opt/pdk

CHECK_KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_CELL_MODELS = $(CHECK_KIT_VERILOG)/primitives.v $(CHECK_KIT_VERILOG)/sky130_fd_sc_hd.v
CHECK_SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
CHECK_SRAM_MODEL = $(CHECKS_DIR)/sram_model.v
CHECK_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ICARUS = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1
CHECK_PERIOD_NS ?= 12.8
CHECK_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4

.PHONY: fourstate latency scan-shift test-fourstate-bad test-latency-bad test-scan-bad

# the kit's SRAM model prints memory words, which Icarus cannot elaborate,
# and has no timescale, so the checks use a copy without the prints
$(CHECK_SRAM_MODEL): $(CHECK_SRAM_KIT)
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/1ps'; sed -E '/^\s*if .*\)\s*$$/{N;/\$$display/d}' $<; } > $@.part
	if grep -n '\$$display' $@.part; then echo "FAIL prints left in the SRAM model copy"; exit 1; fi
	mv $@.part $@

# four-state simulation of the RTL
FOURSTATE_DIR ?= $(CHECKS_DIR)/fourstate
FOURSTATE_RTL ?= $(CHECK_RTL)
FOURSTATE_TB ?= tests/fourstate/fourstate_tb.sv

fourstate: $(CHECK_SRAM_MODEL)
	@mkdir -p $(FOURSTATE_DIR)
	@test -n "$(strip $(FOURSTATE_RTL))"
	$(ICARUS) -s fourstate_tb -Pfourstate_tb.CORE_PERIOD_NS=$(CHECK_PERIOD_NS) -o $(FOURSTATE_DIR)/fourstate.vvp $(FOURSTATE_RTL) $(CHECK_SRAM_MODEL) \
	  $(CHECK_CELL_MODELS) $(FOURSTATE_TB) > $(FOURSTATE_DIR)/build.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(FOURSTATE_DIR)/build.log | head -20; exit 1; }
	timeout 300 vvp -n $(FOURSTATE_DIR)/fourstate.vvp > $(FOURSTATE_DIR)/run.log 2>&1 \
	  || { tail -20 $(FOURSTATE_DIR)/run.log; exit 1; }
	grep -E '^(FAIL|samples|ppi words)' $(FOURSTATE_DIR)/run.log || true
	grep -qx 'FOURSTATE PASS' $(FOURSTATE_DIR)/run.log
	! grep -q '^FAIL' $(FOURSTATE_DIR)/run.log

FOURSTATE_BAD = $(CHECKS_DIR)/fourstate-bad

test-fourstate-bad:
	rm -rf $(FOURSTATE_BAD)
	mkdir -p $(FOURSTATE_BAD)/rtl
	cp $(FOURSTATE_RTL) $(FOURSTATE_BAD)/rtl/
	patch -d $(FOURSTATE_BAD) -p0 --no-backup-if-mismatch < tests/fourstate/request_reset.patch
	if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) fourstate FOURSTATE_DIR=$(FOURSTATE_BAD)/run \
	  FOURSTATE_RTL="$(addprefix $(FOURSTATE_BAD)/rtl/,$(notdir $(FOURSTATE_RTL)))" > $(FOURSTATE_BAD)/make.log 2>&1; then \
	  echo "FAIL the four-state check passed a packer without the request reset"; exit 1; fi
	grep -m 3 '^FAIL ppi_request is' $(FOURSTATE_BAD)/run/run.log
	@echo "PASS the four-state check finds the unknown ppi_request"

# read latency, from the first read enable of a line to its first PPI word
LATENCY_DIR ?= $(CHECKS_DIR)/latency
LATENCY_RTL ?= $(CHECK_RTL)

latency: $(CHECK_SRAM_MODEL)
	@mkdir -p $(LATENCY_DIR)
	@test -n "$(strip $(LATENCY_RTL))"
	$(CHECK_VERILATOR) --top-module latency_tb -GCORE_PERIOD_NS=$(CHECK_PERIOD_NS) -Mdir $(LATENCY_DIR)/obj -o latency_tb $(LATENCY_RTL) \
	  $(CHECK_SRAM_MODEL) tests/latency/clock_gate_model.sv tests/latency/latency_tb.sv \
	  > $(LATENCY_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(LATENCY_DIR)/build.log | head -30; exit 1; }
	timeout 120 $(LATENCY_DIR)/obj/latency_tb > $(LATENCY_DIR)/run.log 2>&1 \
	  || { tail -20 $(LATENCY_DIR)/run.log; exit 1; }
	grep -E '^(FAIL|line|read_latency)' $(LATENCY_DIR)/run.log
	grep -qx 'LATENCY PASS' $(LATENCY_DIR)/run.log
	! grep -q '^FAIL' $(LATENCY_DIR)/run.log

LATENCY_BAD = $(CHECKS_DIR)/latency-bad

test-latency-bad:
	rm -rf $(LATENCY_BAD)
	mkdir -p $(LATENCY_BAD)/rtl
	cp $(LATENCY_RTL) $(LATENCY_BAD)/rtl/
	patch -d $(LATENCY_BAD) -p0 --no-backup-if-mismatch < tests/latency/extra_stage.patch
	if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) latency LATENCY_DIR=$(LATENCY_BAD)/run \
	  LATENCY_RTL="$(addprefix $(LATENCY_BAD)/rtl/,$(notdir $(LATENCY_RTL)))" > $(LATENCY_BAD)/make.log 2>&1; then \
	  echo "FAIL the latency check passed a read path with an extra stage"; exit 1; fi
	grep -x 'read_latency 7' $(LATENCY_BAD)/run/run.log
	! grep '^FAIL packet byte' $(LATENCY_BAD)/run/run.log
	@echo "PASS the latency check rejects 7 cycles"

# scan shift through every chain of the stitched netlist
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_DB ?= $(PNR)/3_2_scan_stitch.odb
SCAN_NETLIST ?= $(CHECKS_DIR)/scan-netlist/dalea_brg.v

$(CHECKS_DIR)/scan-netlist/dalea_brg.v: $(SCAN_DB)
	@mkdir -p $(@D)
	printf '%s\n' 'read_db $<' 'write_verilog $@.part' > $(@D)/write_netlist.tcl
	openroad -no_init -no_splash -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }
	mv $@.part $@

scan-shift: $(SCAN_NETLIST) $(CHECK_SRAM_MODEL)
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --order $(SCAN_DIR)/chains.tsv \
	  --plusargs $(SCAN_DIR)/chains.args > $(SCAN_DIR)/chains.log 2>&1 || { cat $(SCAN_DIR)/chains.log; exit 1; }
	cat $(SCAN_DIR)/chains.log
	$(ICARUS) -s scan_shift_tb -o $(SCAN_DIR)/shift.vvp tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) \
	  $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODELS) > $(SCAN_DIR)/build.log 2>&1 \
	  || { head -20 $(SCAN_DIR)/build.log; exit 1; }
	timeout 600 vvp -n $(SCAN_DIR)/shift.vvp $$(cat $(SCAN_DIR)/chains.args) > $(SCAN_DIR)/run.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/run.log; exit 1; }
	grep -E '^(FAIL|chain)' $(SCAN_DIR)/run.log
	grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/run.log
	! grep -q '^FAIL' $(SCAN_DIR)/run.log

# chain 4 is broken twice at its middle flop, where an open scan input must
# stop the chain trace and a scan enable held low must fail the shift
SCAN_BAD = $(CHECKS_DIR)/scan-bad

test-scan-bad: $(SCAN_NETLIST) $(CHECK_SRAM_MODEL)
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --order $(SCAN_BAD)/chains.tsv > $(SCAN_BAD)/chains.log

	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_BAD)/chains.tsv --chain 4 --pin SCD --out $(SCAN_BAD)/open.v
	if python3 tests/scan/scan_chains.py $(SCAN_BAD)/open.v > $(SCAN_BAD)/open.log 2>&1; then \
	  echo "FAIL the chain trace passed an open chain"; exit 1; fi
	grep '^FAIL chain 4 is open' $(SCAN_BAD)/open.log

	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_BAD)/chains.tsv --chain 4 --pin SCE --out $(SCAN_BAD)/held.v
	if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) scan-shift SCAN_NETLIST=$(SCAN_BAD)/held.v \
	  SCAN_DIR=$(SCAN_BAD)/held > $(SCAN_BAD)/held.log 2>&1; then \
	  echo "FAIL the scan shift passed a chain with a flop out of shift mode"; exit 1; fi
	grep -m 1 '^FAIL chain 4: scan_out' $(SCAN_BAD)/held/run.log
	! grep '^FAIL chain [0-35-7]' $(SCAN_BAD)/held/run.log
	@echo "PASS the scan checks find both breaks in chain 4"
