# hand-off views
# the closing ECO's database is the one handed off
FINAL_DB ?= 7_eco
VIEW_DB = $(PNR)/$(FINAL_DB).odb
VIEW_DIR = $(PNR)/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_LIB_FILES_ss_100C_1v60 = $(SLOW_LIB_FILES)
VIEW_LIB_FILES_tt_025C_1v80 = $(TYPICAL_LIB_FILES)
VIEW_LIB_FILES_ff_n40C_1v95 = $(FAST_LIB_FILES)
# the timing models are written with the constraints of the grade that the
# layout is built to, and compared with the block at every grade
VIEW_SDC = $(PNR)/views_model_$(GRADE).sdc

# parasitics as sign-off extracts them: max RC slow, nominal typical, min RC fast
VIEW_RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEW_RCX_RULES_ss_100C_1v60 = $(VIEW_RCX_DIR)/rules.openrcx.sky130A.max.calibre
VIEW_RCX_RULES_tt_025C_1v80 = $(VIEW_RCX_DIR)/rules.openrcx.sky130A.nom.calibre
VIEW_RCX_RULES_ff_n40C_1v95 = $(VIEW_RCX_DIR)/rules.openrcx.sky130A.min.calibre

# A database linked in from another run is read where the link points.
# Named through the link, it would be rebuilt by the flow's own rules.
view_input = $(if $(shell test -L $(1) && echo linked),$(realpath $(1)),$(1))
VIEW_DB_INPUT = $(call view_input,$(VIEW_DB))
VIEW_DEF_INPUT = $(call view_input,$(PNR)/$(FINAL_DB).def)
VIEW_GDS_INPUT = $(call view_input,$(PNR)/$(FINAL_DB).gds)

LAYOUT_VIEWS = $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v
PIN_VIEW = $(VIEW_DIR)/$(DESIGN)_pins.tsv
CELL_VIEWS = $(addprefix $(VIEW_DIR)/cells/,approved.tsv banned.tsv dont_use.txt cell_list.py)
LIBERTY_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
SPEF_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef)
SDC_VIEWS = $(foreach grade,$(GRADES),$(VIEW_DIR)/$(DESIGN)_func_$(grade).sdc $(VIEW_DIR)/$(DESIGN)_shift_$(grade).sdc)
VIEWS = $(VIEW_DIR)/$(DESIGN).gds $(LAYOUT_VIEWS) $(PIN_VIEW) $(CELL_VIEWS) $(LIBERTY_VIEWS) $(SPEF_VIEWS) $(SDC_VIEWS)
VIEW_COMPARISON = $(foreach grade,$(GRADES),$(PNR)/reports/views_compare_$(grade).rpt)

.PHONY: views check-views compare-views test-views-check test-compare-views

views: $(VIEWS) $(PNR)/reports/views.rpt $(VIEW_COMPARISON)
check-views: $(PNR)/reports/views.rpt
compare-views: $(VIEW_COMPARISON)

$(VIEW_DIR)/$(DESIGN).gds: $(VIEW_GDS_INPUT)
	@mkdir -p $(@D)
	cp $< $@

# one SDC for each mode and grade
$(VIEW_DIR)/$(DESIGN)_func_%.sdc: build/constraints/%/func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN)_shift_%.sdc: build/constraints/%/shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# approved cells, with the script that derives them
$(VIEW_DIR)/cells/cell_list.py: flow/cell_list.py
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/cells/%: $(CELL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# pin order, generated from the DEF of the handed-off database
$(PIN_VIEW): $(VIEW_DEF_INPUT) flow/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/pin_order.py $< --source $(FINAL_DB).def --out $@.part
	mv $@.part $@

# abstract and netlist
$(LAYOUT_VIEWS) &: $(VIEW_DB_INPUT) flow/common.tcl flow/views.tcl
	@mkdir -p $(VIEW_DIR) $(PNR)/logs
	@echo "openroad flow/views.tcl layout: $(LAYOUT_VIEWS)"
	@env $(FLOW_ENV) INPUT_DB=$(VIEW_DB_INPUT) STEP=layout LEF_FILE=$(VIEW_DIR)/$(DESIGN).lef \
	  NETLIST_FILE=$(VIEW_DIR)/$(DESIGN).v \
	  $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(THREADS) flow/views.tcl \
	  > $(PNR)/logs/views_layout.log 2>&1 || { tail -30 $(PNR)/logs/views_layout.log; exit 1; }
	@grep -E '^abstract' $(PNR)/logs/views_layout.log

# write_timing_model counts a port's driving cell into every arc, so the
# model is written from the functional constraints without them
$(PNR)/views_model_%.sdc: build/constraints/%/func.sdc
	@mkdir -p $(@D)
	test "$$(grep -c set_driving_cell $<)" = 1
	grep -v '^set_driving_cell ' $< > $@.part
	! grep -n set_driving_cell $@.part
	mv $@.part $@

# One session per corner: with several corners loaded, every model gets the
# slow corner's clock-to-output delays.
$(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/$(DESIGN)_%.spef: $(VIEW_DB_INPUT) $(VIEW_SDC) flow/common.tcl flow/views.tcl \
  $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES)
	@mkdir -p $(VIEW_DIR) $(PNR)/logs
	@test -n "$(VIEW_LIB_FILES_$*)" || { echo "no libraries for corner $*"; exit 1; }
	@test -f "$(VIEW_RCX_RULES_$*)" || { echo "no extraction rules for corner $*"; exit 1; }
	@echo "openroad flow/views.tcl timing $*: $(VIEW_DIR)/$(DESIGN)_$*.lib"
	@env $(FLOW_ENV) $(BACKEND_ENV) INPUT_DB=$(VIEW_DB_INPUT) STEP=timing CORNER_LIB_FILES='$(VIEW_LIB_FILES_$*)' \
	  RCX_RULES=$(VIEW_RCX_RULES_$*) SDC_FILE=$(VIEW_SDC) LIBRARY_NAME=$(DESIGN)_$* \
	  LIBERTY_FILE=$(VIEW_DIR)/$(DESIGN)_$*.lib SPEF_FILE=$(VIEW_DIR)/$(DESIGN)_$*.spef \
	  $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(THREADS) flow/views.tcl \
	  > $(PNR)/logs/views_$*.log 2>&1 || { tail -30 $(PNR)/logs/views_$*.log; exit 1; }
	@grep -E '^(slack|wns|tns|worst slack)' $(PNR)/logs/views_$*.log || true

# models against the block's own timing with the constraints' derates, one
# corner at a time, at each grade
VIEW_FIGURES = $(PNR)/reports/compare
VIEW_COMPARE = sta -no_init -no_splash -exit flow/checks/views_compare.tcl

# figures of a model: corner, Liberty file, figure file, constraints
model_figures = env DESIGN=$(DESIGN) VIEW=model CORNER=$(1) CORNER_LIB_FILES='$(VIEW_LIB_FILES_$(1))' LIBERTY_FILE=$(2) \
  SDC_FILE=$(4) FIGURE_FILE=$(3) $(VIEW_COMPARE)

define grade_comparison
$(VIEW_FIGURES)/$(1)/block_%.tsv: $(VIEW_DIR)/$(DESIGN)_%.spef $(VIEW_DIR)/$(DESIGN).v $(PNR)/views_model_$(1).sdc flow/checks/views_compare.tcl
	@mkdir -p $$(@D) $(PNR)/logs
	@echo "sta flow/checks/views_compare.tcl block $$* $(1): $$@"
	@env DESIGN=$(DESIGN) VIEW=block CORNER=$$* CORNER_LIB_FILES='$$(VIEW_LIB_FILES_$$*)' NETLIST_FILE=$(VIEW_DIR)/$(DESIGN).v \
	  SPEF_FILE=$$< SDC_FILE=$(PNR)/views_model_$(1).sdc FIGURE_FILE=$$@.part \
	  $(VIEW_COMPARE) > $(PNR)/logs/views_compare_block_$$*_$(1).log 2>&1 || { tail -20 $(PNR)/logs/views_compare_block_$$*_$(1).log; exit 1; }
	@! grep -E '^(Warning|Error)' $(PNR)/logs/views_compare_block_$$*_$(1).log
	@mv $$@.part $$@

$(VIEW_FIGURES)/$(1)/model_%.tsv: $(VIEW_DIR)/$(DESIGN)_%.lib $(PNR)/views_model_$(1).sdc flow/checks/views_compare.tcl
	@mkdir -p $$(@D) $(PNR)/logs
	@echo "sta flow/checks/views_compare.tcl model $$* $(1): $$@"
	@$$(call model_figures,$$*,$$<,$$@.part,$(PNR)/views_model_$(1).sdc) > $(PNR)/logs/views_compare_model_$$*_$(1).log 2>&1 \
	  || { tail -20 $(PNR)/logs/views_compare_model_$$*_$(1).log; exit 1; }
	@! grep -E '^(Warning|Error)' $(PNR)/logs/views_compare_model_$$*_$(1).log
	@mv $$@.part $$@

$(PNR)/reports/views_compare_$(1).rpt: $(foreach corner,$(VIEW_CORNERS),$(VIEW_FIGURES)/$(1)/block_$(corner).tsv $(VIEW_FIGURES)/$(1)/model_$(corner).tsv) flow/checks/views_compare.py
	$(PYTHON_EXE) flow/checks/views_compare.py --out $$@.part \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEW_FIGURES)/$(1)/block_$(corner).tsv $(VIEW_FIGURES)/$(1)/model_$(corner).tsv)
	mv $$@.part $$@
endef

$(foreach grade,$(GRADES),$(eval $(call grade_comparison,$(grade))))

VIEW_FIGURE_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEW_FIGURES)/$(GRADE)/block_$(corner).tsv $(VIEW_FIGURES)/$(GRADE)/model_$(corner).tsv)

# The comparison must reject a slow model with the setup of one input
# lowered and a fast one without the early clock-to-output of one output.
COMPARE_BAD = $(PNR)/tests/compare-bad

test-compare-views: $(VIEW_FIGURE_FILES) $(VIEW_DIR)/$(DESIGN)_ss_100C_1v60.lib $(VIEW_DIR)/$(DESIGN)_ff_n40C_1v95.lib \
  flow/checks/views_compare.py
	rm -rf $(COMPARE_BAD)
	mkdir -p $(COMPARE_BAD)
	$(PYTHON_EXE) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  pin = re.search(r"pin\(\"haddr\[10\]\"\) \{.*?\n    \}", text, re.S).group(0); \
	  lowered, count = re.subn(r"(setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(\")([-0-9.]+)", \
	    lambda match: match.group(1) + "%.5f" % (float(match.group(2)) - 0.1), pin); \
	  sys.exit("no setup arc of haddr[10] to lower") if count != 1 else \
	    open(sys.argv[2], "w").write(text.replace(pin, lowered))' \
	  $(VIEW_DIR)/$(DESIGN)_ss_100C_1v60.lib $(COMPARE_BAD)/lowered.lib
	$(call model_figures,ss_100C_1v60,$(COMPARE_BAD)/lowered.lib,$(COMPARE_BAD)/lowered.tsv,$(VIEW_SDC)) \
	  > $(COMPARE_BAD)/lowered_figures.log 2>&1
	if $(PYTHON_EXE) flow/checks/views_compare.py --out $(COMPARE_BAD)/lowered.rpt \
	  --corner ss_100C_1v60 $(VIEW_FIGURES)/$(GRADE)/block_ss_100C_1v60.tsv $(COMPARE_BAD)/lowered.tsv > /dev/null; then \
	  echo "FAIL the comparison passed a model with the setup of haddr[10] lowered"; exit 1; fi
	grep '^FAIL ss_100C_1v60 setup: .*haddr\[10\] (hclk, rise)$$' $(COMPARE_BAD)/lowered.rpt

	$(PYTHON_EXE) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  pin = re.search(r"pin\(\"ppi_clk_request\"\) \{.*?\n    \}", text, re.S).group(0); \
	  late, count = re.subn(r"\n      timing\(\) \{[^{}]*min_delay_flag : true;(?:[^{}]*\{[^{}]*\})*\s*\}", "", pin); \
	  sys.exit("no early arcs of ppi_clk_request to remove") if count != 2 else \
	    open(sys.argv[2], "w").write(text.replace(pin, late))' \
	  $(VIEW_DIR)/$(DESIGN)_ff_n40C_1v95.lib $(COMPARE_BAD)/late.lib
	$(call model_figures,ff_n40C_1v95,$(COMPARE_BAD)/late.lib,$(COMPARE_BAD)/late.tsv,$(VIEW_SDC)) \
	  > $(COMPARE_BAD)/late_figures.log 2>&1
	if $(PYTHON_EXE) flow/checks/views_compare.py --out $(COMPARE_BAD)/late.rpt \
	  --corner ff_n40C_1v95 $(VIEW_FIGURES)/$(GRADE)/block_ff_n40C_1v95.tsv $(COMPARE_BAD)/late.tsv > /dev/null; then \
	  echo "FAIL the comparison passed a model without the early clock-to-output of ppi_clk_request"; exit 1; fi
	grep '^FAIL ff_n40C_1v95 clock-to-output min: .*ppi_clk_request (core_clk, \(rise\|fall\))$$' $(COMPARE_BAD)/late.rpt
	@echo "PASS the comparison rejects a lowered setup arc and a missing early clock-to-output arc"

# views held to the design
# constant outputs, and the test inputs that the functional constraints hold
VIEW_UNTIMED_PORTS = hreadyout hresp scan_en test_mode
VIEW_CHECK_FILES = $(LIBERTY_VIEWS) $(VIEW_DIR)/$(DESIGN).lef $(PIN_VIEW) $(VIEW_DEF_INPUT) rtl/$(DESIGN).sv \
  flow/checks/views_check.tcl
VIEW_CHECK = env DESIGN=$(DESIGN) VIEW_CORNERS='$(VIEW_CORNERS)' UNTIMED_PORTS='$(VIEW_UNTIMED_PORTS)' \
  RTL_TOP=rtl/$(DESIGN).sv DEF_FILE=$(VIEW_DEF_INPUT) SIGNAL_LAYERS='met1 met2 met3 met4' SUPPLY_LAYER=met5 \
  sta -no_init -no_splash -exit flow/checks/views_check.tcl

$(PNR)/reports/views.rpt: $(VIEW_CHECK_FILES)
	@mkdir -p $(@D)
	@LIBERTY_FILES='$(LIBERTY_VIEWS)' LEF_FILE=$(VIEW_DIR)/$(DESIGN).lef PIN_FILE=$(PIN_VIEW) \
	  WRAPPER_FILE=$(PNR)/reports/views_wrapper.v $(VIEW_CHECK) > $@.part 2>&1 || { cat $@.part; exit 1; }
	@cat $@.part
	@! grep -E '^(Warning|Error)' $@.part
	@mv $@.part $@

# The check must reject an abstract with one pin renamed and a fast model
# with one output turned into an input.
VIEW_BAD = $(PNR)/tests/views-bad

test-views-check: $(VIEW_CHECK_FILES)
	rm -rf $(VIEW_BAD)
	mkdir -p $(VIEW_BAD)
	sed 's/\birq\b/irq_n/' $(VIEW_DIR)/$(DESIGN).lef > $(VIEW_BAD)/renamed.lef
	test "$$(grep -c 'PIN irq_n' $(VIEW_BAD)/renamed.lef)" = 1
	if LIBERTY_FILES='$(LIBERTY_VIEWS)' LEF_FILE=$(VIEW_BAD)/renamed.lef PIN_FILE=$(PIN_VIEW) \
	  WRAPPER_FILE=$(VIEW_BAD)/wrapper.v $(VIEW_CHECK) > $(VIEW_BAD)/renamed.log 2>&1; then \
	  echo "FAIL the views check passed an abstract with irq renamed"; exit 1; fi
	grep '^FAIL abstract: .*irq' $(VIEW_BAD)/renamed.log

	$(PYTHON_EXE) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"(pin\s*\(\s*\"?irq\"?\s*\)\s*\{\s*direction\s*:\s*)output", r"\1input", text); \
	  sys.exit("no irq pin to flip") if count != 1 else open(sys.argv[2], "w").write(text)' \
	  $(VIEW_DIR)/$(DESIGN)_ff_n40C_1v95.lib $(VIEW_BAD)/flipped.lib
	if LIBERTY_FILES='$(filter-out %ff_n40C_1v95.lib,$(LIBERTY_VIEWS)) $(VIEW_BAD)/flipped.lib' \
	  LEF_FILE=$(VIEW_DIR)/$(DESIGN).lef PIN_FILE=$(PIN_VIEW) WRAPPER_FILE=$(VIEW_BAD)/wrapper.v \
	  $(VIEW_CHECK) > $(VIEW_BAD)/flipped.log 2>&1; then \
	  echo "FAIL the views check passed a model with irq as an input"; exit 1; fi
	grep '^FAIL ff_n40C_1v95: irq is input' $(VIEW_BAD)/flipped.log
	@echo "PASS the views check rejects a renamed pin and a flipped direction"

# sign-off
# The flow is built first. Every check then runs whatever the others give,
# and one that cannot run fails. An own check that fails while
# tb/pending has a row under its name is open.
SIGNOFF_DIR = $(PNR)/signoff
SIGNOFF_STAGES = 2_1_floorplan 2_2_pdn 2_3_scan 3_1_gplace 3_2_scan_stitch 3_3_dplace 4_0_tree 4_1_cts \
  5_1_groute 5_2_route 6_final $(filter 7_eco,$(FINAL_DB))
LAYOUT_CHECKS = signoff cell-proof check-floorplan clock-report scan-shift check-views
RTL_CHECKS = $(foreach grade,$(GRADES),fourstate-$(grade) latency-$(grade))
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1 PNR=$(PNR) FINAL_DB=$(FINAL_DB) CHECKS_DIR=$(SIGNOFF_DIR)/checks

SIGNOFF_FLOW_TARGETS = $(VIEWS) $(VIEW_COMPARISON) $(PNR)/sram/$(SRAM_CELL).lef check-power-sources $(GRADE_DESIGN)

.PHONY: signoff signoff-flow signoff-level signoff-grade

# One layout, signed off at 78 MHz with the project's own checks, and by
# the command again under the 83.3 MHz grade's configuration. Once the
# layout is built the two run side by side on half the threads each,
# because sign-off's DRC keeps one thread busy for most of an hour (2,907 s
# in run r19).
GRADE_SIGNOFF_DIR = $(PNR)/signoff_83mhz
SIGNOFF_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

signoff:
	@$(MAKE) --no-print-directory signoff-flow
	@status=0; \
	$(MAKE) --no-print-directory -j2 signoff-level signoff-grade THREADS=$(SIGNOFF_THREADS) || status=1; \
	echo; echo "$(SIGNOFF_CONFIG) in $(SIGNOFF_DIR)"; cat $(SIGNOFF_DIR)/summary.txt || status=1; \
	echo; echo "$(GRADE_CONFIG) in $(GRADE_SIGNOFF_DIR)"; grep '^SIGNOFF ' $(GRADE_SIGNOFF_DIR)/signoff.log | tail -1 || status=1; \
	grep -qxE 'PASS|OPEN' $(GRADE_SIGNOFF_DIR)/signoff.verdict || status=1; \
	exit $$status

signoff-flow:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/*.verdict $(GRADE_SIGNOFF_DIR)/signoff.verdict
	@verdict=FAIL; \
	if $(SIGNOFF_MAKE) $(SIGNOFF_FLOW_TARGETS) 2>&1 | tee $(SIGNOFF_DIR)/flow.log; then verdict=PASS; fi; \
	echo $$verdict > $(SIGNOFF_DIR)/flow.verdict

signoff-grade:
	@mkdir -p $(GRADE_SIGNOFF_DIR)
	@rm -f $(GRADE_SIGNOFF_DIR)/signoff.verdict
	@if grep -qx PASS $(SIGNOFF_DIR)/flow.verdict 2>/dev/null; then \
	  $(MAKE) --no-print-directory signoff-signoff SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR); \
	else \
	  echo "$(GRADE_CONFIG): not run, since the flow failed ($(SIGNOFF_DIR)/flow.log)"; \
	  echo FAIL > $(GRADE_SIGNOFF_DIR)/signoff.verdict; \
	fi

signoff-level:
	@test -f $(SIGNOFF_DIR)/flow.verdict || { echo "$(SIGNOFF_DIR)/flow.verdict is missing: make signoff-flow first"; exit 1; }
	@checks="$(RTL_CHECKS)"; \
	if grep -qx PASS $(SIGNOFF_DIR)/flow.verdict; then checks="$(LAYOUT_CHECKS) $$checks"; fi; \
	$(SIGNOFF_MAKE) -k $$(printf 'signoff-%s ' $$checks) || true
	@for check in flow $(LAYOUT_CHECKS) $(RTL_CHECKS); do \
	  verdict=$$(cat $(SIGNOFF_DIR)/$$check.verdict 2>/dev/null || echo FAIL); \
	  log=$(SIGNOFF_DIR)/$$check.log; \
	  if [ ! -f $(SIGNOFF_DIR)/$$check.verdict ]; then log="not run"; fi; \
	  if [ $$verdict = FAIL ] && [ $$check != signoff ] && grep -qE "^$$check\s" tb/pending 2>/dev/null; then \
	    verdict=OPEN; fi; \
	  printf '%-16s %-8s %s\n' $$check $$verdict "$$log"; \
	done > $(SIGNOFF_DIR)/summary.txt
	@echo; printf '%-16s %-8s %s\n' check verdict log; cat $(SIGNOFF_DIR)/summary.txt
	@! grep -qw FAIL $(SIGNOFF_DIR)/summary.txt

SIGNOFF_COMMAND_cell-proof = failed=0; \
  $(PROOF) $(SYNTH_NETLIST) || failed=1; \
  for stage in $(SIGNOFF_STAGES); do \
    $(SIGNOFF_MAKE) $(PNR)/$$stage.proof && grep '^PASS ' $(PNR)/$$stage.proof || failed=1; \
  done; \
  $(PROOF) $(VIEW_DIR)/$(DESIGN).v || failed=1; \
  test $$failed = 0
SIGNOFF_COMMAND_check-floorplan = $(SIGNOFF_MAKE) check-floorplan
SIGNOFF_COMMAND_clock-report = $(SIGNOFF_MAKE) clock-report CLOCK_DB=$(VIEW_DB)
SIGNOFF_COMMAND_scan-shift = $(SIGNOFF_MAKE) scan-shift SCAN_DB=$(VIEW_DB)
SIGNOFF_COMMAND_check-views = $(SIGNOFF_MAKE) check-views test-views-check test-compare-views

# the RTL checks at each grade's core period
define grade_rtl_checks
SIGNOFF_COMMAND_fourstate-$(1) = $$(SIGNOFF_MAKE) fourstate CHECK_PERIOD_NS=$(call grade_period,$(1)) \
  FOURSTATE_DIR=$$(SIGNOFF_DIR)/checks/fourstate_$(1)
SIGNOFF_COMMAND_latency-$(1) = $$(SIGNOFF_MAKE) latency CHECK_PERIOD_NS=$(call grade_period,$(1)) \
  LATENCY_DIR=$$(SIGNOFF_DIR)/checks/latency_$(1)
endef

$(foreach grade,$(GRADES),$(eval $(call grade_rtl_checks,$(grade))))

# With rows in tb/pending under the configuration's own name, the run
# renews its rows of runs/signoff.csv. With none it is a release run, which
# compares its figures with the committed ones; the command refuses to
# record in a release run, so the record comes from a run of its own
# (make signoff SIGNOFF_FLAGS=--record). A row of one grade thus never
# turns the other grade's run into a record. The command exits 0 on OPEN
# as on PASS, so its verdict is read from its last line.
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
PENDING_ROWS = $(shell $(PYTHON_EXE) flow/pending_rows.py $(SIGNOFF_NAME) tb/pending)
SIGNOFF_FLAGS ?= $(if $(filter 0,$(PENDING_ROWS)),--release,--record)

SIGNOFF_DEFINES = -D pnr=$(PNR) -D final=$(FINAL_DB)

signoff-signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff $(SIGNOFF_NAME) $(SIGNOFF_FLAGS): $(SIGNOFF_DIR)/signoff.log"
	@{ echo "signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) -j $(THREADS) $(SIGNOFF_FLAGS)"; \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/run 2>&1; } > $(SIGNOFF_DIR)/signoff.log || true
	@grep '^SIGNOFF ' $(SIGNOFF_DIR)/signoff.log | tail -1 | cut -c1-160 || true
	@grep '^SIGNOFF ' $(SIGNOFF_DIR)/signoff.log | tail -1 | sed -nE 's/^SIGNOFF (PASS|OPEN) .*/\1/p' | grep . \
	  > $(SIGNOFF_DIR)/signoff.verdict || echo FAIL > $(SIGNOFF_DIR)/signoff.verdict

signoff-%:
	@mkdir -p $(SIGNOFF_DIR)
	@echo "$*: $(SIGNOFF_DIR)/$*.log"
	@$(if $(SIGNOFF_COMMAND_$*),true,echo "no check named $*"; false)
	@if { $(SIGNOFF_COMMAND_$*); } > $(SIGNOFF_DIR)/$*.log 2>&1; then echo PASS; else echo FAIL; fi \
	  > $(SIGNOFF_DIR)/$*.verdict
	@cat $(SIGNOFF_DIR)/$*.verdict
