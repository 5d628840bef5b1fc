# release 1.2: unflagged PPI bytes read 0, as an ECO on release 1.1's layout
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG = signoff/dalea_brg_eco.toml

.PHONY: eco-src

# patched copy of the design, its benches and its checks
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: design.json $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/fourstate/* tests/latency/* tests/scan/*) \
  eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/fourstate tests/latency tests/scan $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	$(PYTHON_EXE) -c 'import json, sys; design = json.load(open("design.json")); \
	  prefix = lambda name: sys.argv[1] + "/" + name if name.startswith(("rtl/", "tb/")) else name; \
	  design["files"] = [prefix(name) for name in design["files"]]; \
	  design["bench"]["files"] = [prefix(name) for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[1] + "/design.json.part", "w"), indent=2)' $(ECO_SRC)
	mv $(ECO_SRC)/design.json.part $@

# synthesis of the patched copy, with the flow's settings
ECO_SYNTH = $(ECO_DIR)/synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH)/results/sky130hd/dalea_brg/base
ECO_SYNTH_NETLIST = $(ECO_SYNTH_RESULTS)/1_2_yosys.v
ECO_SYNTH_ODB = $(ECO_SYNTH_RESULTS)/1_synth.odb
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_SYNTH) NUM_CORES=4

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_ODB)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_ODB)
	test -f $@

$(ECO_SYNTH_ODB): $(ECO_SRC)/design.json $(CELL_DIR)/dont_use.txt $(SRAM_LIB) flow/config.mk $(FUNC_SDC)
	mkdir -p $(ECO_SYNTH)/logs
	$(ECO_ORFS) clean_synth > /dev/null
	$(ECO_ORFS) VERILOG_FILES="$$($(PYTHON_EXE) -c 'import json, sys; \
	  print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' $< $(CURDIR))" \
	  synth > $(ECO_SYNTH)/logs/synth.log 2>&1 || { tail -40 $(ECO_SYNTH)/logs/synth.log; exit 1; }
	$(PYTHON_EXE) flow/checks/approved_cells.py --cells $(CELL_DIR) $(ECO_SYNTH_NETLIST)

# cells that the patch adds, against release 1.1's synthesis
ECO_NETLIST_DIFF = $(ECO_DIR)/netlist_diff.txt

.PHONY: eco-netlist-diff

eco-netlist-diff: $(ECO_NETLIST_DIFF)

$(ECO_NETLIST_DIFF): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) eco/netlist_diff.py
	$(PYTHON_EXE) eco/netlist_diff.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) --module dalea_brg.u_packer \
	  --outputs 'ppi_data\[\d+\]' --out $@.part > /dev/null
	mv $@.part $@
	sed -n '/^cells in the fan-in/,$$p' $@

# layout: the gates added to release 1.1's handed-off database. The ECO's
# stages run in a make of their own with PNR set to the ECO's folder, so
# that the flow's finishing, view and check rules serve it too.
ECO_PNR = $(ECO_DIR)/pnr
ECO_BASE_PNR = build/pnr
ECO_BASE_DB = $(ECO_BASE_PNR)/7_eco.odb
ECO_GATE_CELL = sky130_fd_sc_hd__and2_1
# um around each port buffer cleared of fill for the new gates
ECO_FILL_WINDOW = 20
ECO_SETTINGS = ECO_GATE_CELL ECO_FILL_WINDOW PORT_BUFFER DIODE_CELL HOLD_MARGIN ECO_ANTENNA_ROUNDS FILL_CELLS RCX_RULES RCX_RULES_FAST
ECO_ENV = $(foreach name,$(ECO_SETTINGS),$(name)='$($(name))')
ECO_LAYOUT_INPUTS = $(ECO_BASE_DB) $(ECO_BASE_PNR)/7_eco.spef $(ECO_BASE_PNR)/7_eco.fast.spef eco/unflagged_bytes.tcl \
  flow/eco.tcl flow/common.tcl $(SDC_FILE)

.PHONY: eco-layout

eco-layout:
	$(MAKE) --no-print-directory PNR=$(ECO_PNR) FINAL_DB=8_eco $(ECO_PNR)/8_eco.odb $(ECO_PNR)/8_eco.proof $(ECO_PNR)/8_eco.gds

$(ECO_PNR)/8_eco.md5: $(ECO_LAYOUT_INPUTS) FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(ECO_SETTINGS))

# gates, antenna rounds, the ECO's own extraction and what the change costs
# on it, then fill and the final netlist and parasitics
$(ECO_PNR)/8_eco.odb: private THREADS := $(ROUTE_THREADS)
$(ECO_PNR)/8_eco.odb: $(ECO_PNR)/8_eco.md5
	@test "$(PNR)" = "$(ECO_PNR)" || { echo "the ECO's stages run with PNR=$(ECO_PNR) (make eco-layout)"; exit 1; }
	@mkdir -p $(PNR)/reports $(PNR)/logs
	$(call eco_step,gates,$(ECO_BASE_DB),$(PNR)/8_eco_routed.odb,8_eco_gates,,$(ECO_ENV),eco/unflagged_bytes.tcl)
	@grep -E '^(eco gates|eco:)' $(PNR)/logs/8_eco_gates.log || true
	$(foreach round,$(shell seq 1 $(ECO_ANTENNA_ROUNDS)),$(call eco_step,antenna,$(PNR)/8_eco_routed.odb,$(PNR)/8_eco_routed.odb,8_eco_antenna_$(round),$(round)))
	@grep -hE "^eco antenna|ANT-0002" $(PNR)/logs/8_eco_antenna_*.log 2>/dev/null || true
	$(call eco_step,extract,$(PNR)/8_eco_routed.odb,$(PNR)/8_eco_routed.odb,8_eco_extract,,EXTRACT_SPEF=$(PNR)/8_eco_round.spef)
	$(call eco_step,cost,$(PNR)/8_eco_routed.odb,$(PNR)/8_eco_routed.odb,8_eco_cost,,$(ECO_ENV) \
	  ECO_PARASITICS='slow $(PNR)/8_eco_round.spef fast $(PNR)/8_eco_round.fast.spef',eco/unflagged_bytes.tcl)
	@grep -E '^(eco cost|slack|wns|tns)' $(PNR)/logs/8_eco_cost.log || true
	$(call eco_step,finish,$(PNR)/8_eco_routed.odb,$@,8_eco_finish)
	@grep -E 'ANT-0002|^(slack|wns|tns)' $(PNR)/logs/8_eco_finish.log || true

$(ECO_PNR)/8_eco.def $(ECO_PNR)/8_eco.v $(ECO_PNR)/8_eco.spef $(ECO_PNR)/8_eco.fast.spef: $(ECO_PNR)/8_eco.odb

# sign-off of the ECO: the same recipe as release 1.1's, at the ECO's own
# level, with its own flow targets and checks
.PHONY: eco-signoff

eco-signoff: eco-src
	$(MAKE) --no-print-directory PNR=$(ECO_PNR) FINAL_DB=8_eco signoff-level

# FINAL_DB is given on the command line, since the flow's rules name it in
# their prerequisites
ifeq ($(PNR),$(ECO_PNR))
SIGNOFF_CONFIG = $(ECO_CONFIG)
SIGNOFF_STAGES = 8_eco
SIGNOFF_DEFINES = -D pnr=$(PNR) -D final=$(FINAL_DB) -D base=$(ECO_BASE_PNR) -D src=$(ECO_SRC)
SIGNOFF_FLOW_TARGETS = $(ECO_SYNTH_NETLIST) $(ECO_NETLIST_DIFF) $(PNR)/8_eco.proof $(VIEWS) $(VIEW_COMPARISON) $(PNR)/sram/$(SRAM_CELL).lef
LAYOUT_CHECKS = signoff cell-proof clock-report scan-shift check-views
RTL_CHECKS = fourstate latency eco-tests

SIGNOFF_COMMAND_cell-proof = failed=0; \
  $(PROOF) $(ECO_SYNTH_NETLIST) || failed=1; \
  $(PROOF) $(PNR)/8_eco.odb || failed=1; \
  $(PROOF) $(VIEW_DIR)/$(DESIGN).v || failed=1; \
  test $$failed = 0
SIGNOFF_COMMAND_fourstate = $(SIGNOFF_MAKE) eco-fourstate
SIGNOFF_COMMAND_latency = $(SIGNOFF_MAKE) latency LATENCY_RTL='$(ECO_RTL)'
SIGNOFF_COMMAND_eco-tests = $(SIGNOFF_MAKE) test-eco-fourstate-base test-eco-bench-base
endif
