SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL = place

include flow/synth.mk

DESIGN = dalea_brg
THREADS ?= 4
OPENROAD_EXE ?= openroad
PNR ?= build/pnr
NETLIST ?= $(SYNTH_NETLIST)

# libraries
TECH_LEF = $(SC_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF = $(SC_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_CELL = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_CELL).lef
LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
SDC_FILE = $(FUNC_SDC)

# floorplan
DIE_AREA = 0 0 6022.32 995.52
CORE_AREA = 9.66 8.16 6012.66 987.36
CHANNEL_WIDTH = 60
MACRO_ROW_SHIFT = 90
END_CHANNEL_WIDTH = 60
MACRO_HALO = 5
ROW_MIN_WIDTH = 14
PLACE_SITE = unithd
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
MIN_CLOCK_ROUTING_LAYER = met3
PIN_LAYER_NORTH_SOUTH = met2
PIN_LAYER_WEST = met3

# power grid
TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE = 14
MET4_STRAP_WIDTH = 1.6
MET4_STRAP_PITCH = 27.14
MET5_STRAP_WIDTH = 3.2
MET5_STRAP_PITCH = 27.2

# scan
SCAN_CHAINS_PER_CLOCK = rx_clk 3 core_clk 4 hclk 1
SCAN_COLUMN = 40
PORT_BUFFER = sky130_fd_sc_hd__buf_4

# placement
PLACE_DENSITY = 0.40
REGION_MARGIN = 40
SHARED_UNIT_ROWS = u_deskew 90 u_sched 30
# line control is placed freely: in the north band (run r17) its buses
# crossed the macro row, and its south-band region was routed only with the
# repeater taps that congested the band above the macro row
SOUTH_UNITS =
ROUTING_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.1 met4 0.1
# the detailed router's first pass: squares of seven gcells of 6.9 um
ROUTER_SQUARE = 48.3

FLOW_SETTINGS = DESIGN NETLIST TECH_LEF SC_LEF SRAM_CELL SRAM_LEF LIB_FILES SDC_FILE \
  DIE_AREA CORE_AREA CHANNEL_WIDTH MACRO_ROW_SHIFT END_CHANNEL_WIDTH MACRO_HALO ROW_MIN_WIDTH PLACE_SITE \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER PIN_LAYER_NORTH_SOUTH PIN_LAYER_WEST \
  TAP_CELL TAP_DISTANCE MET4_STRAP_WIDTH MET4_STRAP_PITCH MET5_STRAP_WIDTH MET5_STRAP_PITCH \
  SCAN_CHAINS_PER_CLOCK SCAN_COLUMN PORT_BUFFER PLACE_DENSITY REGION_MARGIN SHARED_UNIT_ROWS SOUTH_UNITS ROUTING_ADJUSTMENTS \
  ROUTER_SQUARE
FLOW_ENV = $(foreach name,$(FLOW_SETTINGS),$(name)='$($(name))') THREADS=$(THREADS) \
  PLATFORM_DIR=$(SC_DIR) DONT_USE_FILE=$(CELL_DIR)/dont_use.txt

# A stage reruns when the content of its inputs or settings changes: each
# stamp is rewritten only when its digest differs.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(foreach name,$(2),"$(name)=$($(name))"); md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) script, $(2) input database, $(3) step, $(4) more settings
define openroad
	@mkdir -p $(PNR)/logs
	@echo "openroad flow/$(1) $(3): $@"
	@env $(FLOW_ENV) INPUT_DB=$(2) OUTPUT_DB=$@ STEP=$(3) $(4) \
	  $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(THREADS) flow/$(1) \
	  > $(PNR)/logs/$(basename $(notdir $@)).log 2>&1 \
	  || { tail -30 $(PNR)/logs/$(basename $(notdir $@)).log; exit 1; }
	@grep -E '^(outline|floorplan|bank|chain|V(PWR|GND)|slack|wns|tns|placement|synchronizer|repeaters|reset)' \
	  $(PNR)/logs/$(basename $(notdir $@)).log || true
endef

PROOF = $(PYTHON_EXE) flow/checks/approved_cells.py --cells $(CELL_DIR)

.PHONY: floorplan pdn place images ci-flow check-floorplan test-floorplan-check test-floorplan-slice \
  test-floorplan-deskew FORCE

floorplan: $(PNR)/2_1_floorplan.odb $(PNR)/2_1_floorplan.proof
pdn: $(PNR)/2_2_pdn.odb $(PNR)/2_2_pdn.proof
place: $(PNR)/3_3_dplace.odb $(PNR)/3_3_dplace.proof $(PNR)/placed.png $(PNR)/reports/congestion.rpt

$(PNR)/%.proof: $(PNR)/%.odb
	$(PROOF) $< > $@.log
	mv $@.log $@
	tail -1 $@

# floorplan
NETLIST_SOURCE = $(if $(filter $(SYNTH_NETLIST),$(NETLIST)),$(SYNTH_ODB),$(NETLIST))
FLOORPLAN_INPUTS = $(NETLIST) flow/common.tcl flow/floorplan.tcl $(CELL_DIR)/dont_use.txt $(SRAM_LIB)
FLOORPLAN_SETTINGS = DESIGN SRAM_CELL SRAM_LEF LIB_FILES DIE_AREA CORE_AREA CHANNEL_WIDTH \
  END_CHANNEL_WIDTH MACRO_ROW_SHIFT MACRO_HALO ROW_MIN_WIDTH PLACE_SITE MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER PIN_LAYER_NORTH_SOUTH PIN_LAYER_WEST

$(PNR)/2_1_floorplan.md5: $(NETLIST_SOURCE) $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(PNR)/2_1_floorplan.odb: $(PNR)/2_1_floorplan.md5
	$(call openroad,floorplan.tcl,,floorplan,PIN_ORDER=$(PNR)/pin_order.tsv)

# power grid and taps
PDN_INPUTS = $(PNR)/2_1_floorplan.odb flow/common.tcl flow/pdn.tcl
PDN_SETTINGS = TAP_CELL TAP_DISTANCE MACRO_HALO ROW_MIN_WIDTH MET4_STRAP_WIDTH MET4_STRAP_PITCH \
  MET5_STRAP_WIDTH MET5_STRAP_PITCH

$(PNR)/2_2_pdn.md5: $(PDN_INPUTS) $(PNR)/2_1_floorplan.proof FORCE
	$(call stamp,$(PDN_INPUTS),$(PDN_SETTINGS))

$(PNR)/2_2_pdn.odb: $(PNR)/2_2_pdn.md5
	$(call openroad,pdn.tcl,$(PNR)/2_1_floorplan.odb,pdn,FEED_POINTS=$(PNR)/power_sources.toml)

# Sign-off's IR analysis feeds the grid where the pdn stage says: the
# committed feed points are generated from that stage's list, and the
# check stops sign-off when they differ (a stale copy fed VPWR at 70
# points, not 72, until run r07).
POWER_SOURCES = signoff/dalea_brg.power.toml
POWER_HEADER = \# generated by flow/pdn.tcl (make power-sources): feed points at the west and east ends of the met5 straps

$(PNR)/power_sources.toml: $(PNR)/2_2_pdn.odb

.PHONY: power-sources check-power-sources
power-sources: $(PNR)/power_sources.toml
	{ echo '$(POWER_HEADER)'; echo '[power]'; cat $<; } > $(POWER_SOURCES)

check-power-sources: $(PNR)/power_sources.toml
	@{ echo '$(POWER_HEADER)'; echo '[power]'; cat $<; } | cmp -s - $(POWER_SOURCES) \
	  || { echo "FAIL $(POWER_SOURCES) differs from the feed points of $(PNR)/2_2_pdn.odb: run make power-sources"; exit 1; }
	@echo "PASS $(POWER_SOURCES) holds the feed points of $(PNR)/2_2_pdn.odb: $$(grep -o met5 $< | wc -l) points"

# The check must reject a copy that lacks the first VPWR strap.
.PHONY: test-power-sources
test-power-sources: $(PNR)/power_sources.toml
	@mkdir -p $(PNR)/tests
	sed -E '3s/\["met5", [0-9.]+, [0-9.]+\], \["met5", [0-9.]+, [0-9.]+\], //' $(POWER_SOURCES) > $(PNR)/tests/power_stale.toml
	! cmp -s $(POWER_SOURCES) $(PNR)/tests/power_stale.toml
	! $(MAKE) --no-print-directory check-power-sources POWER_SOURCES=$(PNR)/tests/power_stale.toml
	@echo "PASS the feed point check rejects a copy without one strap"

# scan flops
SCAN_INPUTS = $(PNR)/2_2_pdn.odb flow/common.tcl flow/scan.tcl

$(PNR)/2_3_scan.md5: $(SCAN_INPUTS) $(PNR)/2_2_pdn.proof FORCE
	$(call stamp,$(SCAN_INPUTS),)

$(PNR)/2_3_scan.odb: $(PNR)/2_3_scan.md5
	$(call openroad,scan.tcl,$(PNR)/2_2_pdn.odb,replace)

# global placement
GPLACE_INPUTS = $(PNR)/2_3_scan.odb flow/common.tcl flow/place.tcl $(SDC_FILE)
GPLACE_SETTINGS = PLACE_DENSITY PORT_BUFFER REGION_MARGIN SHARED_UNIT_ROWS SOUTH_UNITS

$(PNR)/3_1_gplace.md5: $(GPLACE_INPUTS) $(PNR)/2_3_scan.proof FORCE
	$(call stamp,$(GPLACE_INPUTS),$(GPLACE_SETTINGS))

$(PNR)/3_1_gplace.odb: $(PNR)/3_1_gplace.md5
	$(call openroad,place.tcl,$(PNR)/2_3_scan.odb,global)

# scan chains
STITCH_INPUTS = $(PNR)/3_1_gplace.odb flow/common.tcl flow/scan.tcl
STITCH_SETTINGS = SCAN_CHAINS_PER_CLOCK SCAN_COLUMN PORT_BUFFER

$(PNR)/3_2_scan_stitch.md5: $(STITCH_INPUTS) $(PNR)/3_1_gplace.proof FORCE
	$(call stamp,$(STITCH_INPUTS),$(STITCH_SETTINGS))

$(PNR)/3_2_scan_stitch.odb: $(PNR)/3_2_scan_stitch.md5
	$(call openroad,scan.tcl,$(PNR)/3_1_gplace.odb,stitch,SCAN_CHAINS=$(PNR)/scan_chains.tsv)

# detailed placement, with repeaters planned by distance on the nets that
# cross the strip (flow/repeaters.tcl)
# an inv_16 chain with a tap for each column's loads left 251 gcells of
# global-routing overflow above the macro row, nearly all on repeater nets,
# where this cell left none (run r18)
REPEATER_CELL = sky130_fd_sc_hd__buf_8
REPEATER_MIN_COLUMNS = 3
REPEATER_MAX_LOADS = 64
REPEATER_MIN_SLACK = 2.0
REPEATER_BIN = 50
REPEATER_BIN_CAP = 12
# um between two repeaters of a chain, Manhattan (a bank column is about 743)
REPEATER_MAX_SPAN = 800
REPEATER_SETTINGS = REPEATER_CELL REPEATER_MIN_COLUMNS REPEATER_MAX_LOADS REPEATER_MIN_SLACK REPEATER_BIN REPEATER_BIN_CAP REPEATER_MAX_SPAN
# reset trees (flow/resets.tcl): an inverter chain along the strip, a tap
# for each band of a bank column, leaf buffers under the taps
RESET_CHAIN_CELL = sky130_fd_sc_hd__inv_16
RESET_TAP_BUFFER = sky130_fd_sc_hd__buf_6
RESET_TAP_INVERTER = sky130_fd_sc_hd__inv_6
RESET_LEAF_CELL = sky130_fd_sc_hd__buf_4
RESET_LEAF_LOADS = 32
RESET_MAX_SPAN = 800
RESET_MIN_COLUMNS = 2
RESET_BAND_MARGIN = 20
RESET_SETTINGS = RESET_CHAIN_CELL RESET_TAP_BUFFER RESET_TAP_INVERTER RESET_LEAF_CELL RESET_LEAF_LOADS RESET_MAX_SPAN \
  RESET_MIN_COLUMNS RESET_BAND_MARGIN
DPLACE_SETTINGS = $(REPEATER_SETTINGS) $(RESET_SETTINGS)
DPLACE_INPUTS = $(PNR)/3_2_scan_stitch.odb flow/common.tcl flow/place.tcl flow/repeaters.tcl flow/resets.tcl $(SDC_FILE)

$(PNR)/3_3_dplace.md5: $(DPLACE_INPUTS) $(PNR)/3_2_scan_stitch.proof FORCE
	$(call stamp,$(DPLACE_INPUTS),$(DPLACE_SETTINGS))

$(PNR)/3_3_dplace.odb: $(PNR)/3_3_dplace.md5
	$(call openroad,place.tcl,$(PNR)/3_2_scan_stitch.odb,detailed,$(foreach name,$(DPLACE_SETTINGS),$(name)='$($(name))'))

# congestion estimate and picture of the placed design
REPORT_INPUTS = $(PNR)/3_3_dplace.odb flow/common.tcl flow/place.tcl

$(PNR)/reports/congestion.md5: $(REPORT_INPUTS) FORCE
	$(call stamp,$(REPORT_INPUTS),ROUTING_ADJUSTMENTS)

$(PNR)/reports/congestion.rpt: $(PNR)/reports/congestion.md5
	$(call openroad,place.tcl,$(PNR)/3_3_dplace.odb,congestion,CONGESTION_REPORT=$@)
	tail -1 $@

$(PNR)/placed.md5: $(REPORT_INPUTS) FORCE
	$(call stamp,$(REPORT_INPUTS),)

$(PNR)/placed.png: $(PNR)/placed.md5
	$(call openroad,place.tcl,$(PNR)/3_3_dplace.odb,picture,PICTURE=$@ QT_QPA_PLATFORM=offscreen)

# pictures for the documents, from the placed and the handed-off database
# (make images ROUTED_DB=build/eco/pnr/8_eco.odb), reduced to 1,600 pixels
# and 64 colours
ROUTED_DB ?= $(PNR)/$(FINAL_DB).odb

images: $(PNR)/placed.png
	$(call openroad,place.tcl,$(ROUTED_DB),picture,PICTURE=$(PNR)/routed.png QT_QPA_PLATFORM=offscreen)
	mkdir -p doc/images
	convert $(PNR)/placed.png -resize 1600x -colors 64 PNG8:doc/images/placed.png
	convert $(PNR)/routed.png -resize 1600x -colors 64 PNG8:doc/images/routed.png

# checks
CHECK_FLOORPLAN = env $(FLOW_ENV) FLOORPLAN_DB=$(PNR)/2_1_floorplan.odb \
  $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(THREADS) flow/checks/floorplan_check.tcl

check-floorplan: $(PNR)/3_2_scan_stitch.odb $(PNR)/2_1_floorplan.odb
	@PLACED_DB=$< $(CHECK_FLOORPLAN) > $(PNR)/logs/floorplan_check.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(PNR)/logs/floorplan_check.log; exit 1; }
	@grep -E '^(utilization|die|bank|placement|chain|floorplan check)' $(PNR)/logs/floorplan_check.log

# The check must reject a copy of the stitched design with bank 3 in
# orientation N.
test-floorplan-check: $(PNR)/3_2_scan_stitch.odb $(PNR)/2_1_floorplan.odb
	@mkdir -p $(PNR)/tests
	printf '%s\n' 'read_db $<' \
	  'foreach bank [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$bank getMaster] getType] eq "BLOCK" && [regexp {^g_slice\\?\[3\\?\]} [$$bank getName]]} {' \
	  '    lassign [$$bank getLocation] x y' '    $$bank setPlacementStatus PLACED' \
	  '    $$bank setOrient R0' '    $$bank setLocation $$x $$y' '    $$bank setPlacementStatus FIRM' \
	  '  }' '}' 'write_db $(PNR)/tests/bank_north.odb' > $(PNR)/tests/bank_north.tcl
	$(OPENROAD_EXE) -no_init -no_splash -exit $(PNR)/tests/bank_north.tcl > $(PNR)/tests/bank_north.log 2>&1
	if PLACED_DB=$(PNR)/tests/bank_north.odb $(CHECK_FLOORPLAN) > $(PNR)/tests/floorplan_check.log 2>&1; then \
	  echo "FAIL the floorplan check passed bank 3 in orientation N"; exit 1; fi
	grep '^FAIL bank 3 .* orientation R0' $(PNR)/tests/floorplan_check.log
	@echo "PASS the floorplan check rejects a bank in orientation N"

# The check must reject a copy of the stitched design with lane slice 2
# above bank 5.
test-floorplan-slice: $(PNR)/3_2_scan_stitch.odb $(PNR)/2_1_floorplan.odb
	@mkdir -p $(PNR)/tests
	INPUT_DB=$< OUTPUT_DB=$(PNR)/tests/slice_moved.odb $(OPENROAD_EXE) -no_init -no_splash -exit \
	  tests/cases/slice_moved.tcl > $(PNR)/tests/slice_moved.log 2>&1
	grep '^moved [1-9]' $(PNR)/tests/slice_moved.log
	if PLACED_DB=$(PNR)/tests/slice_moved.odb $(CHECK_FLOORPLAN) > $(PNR)/tests/floorplan_check_slice.log 2>&1; then \
	  echo "FAIL the floorplan check passed lane slice 2 above bank 5"; exit 1; fi
	grep '^FAIL slice 2: ' $(PNR)/tests/floorplan_check_slice.log
	! grep -v '^FAIL slice 2: ' $(PNR)/tests/floorplan_check_slice.log | grep -q '^FAIL'
	@echo "PASS the floorplan check rejects a lane slice above another bank"

# The check must reject a copy of the stitched design with the deskew in
# the south band under bank 2.
test-floorplan-deskew: $(PNR)/3_2_scan_stitch.odb $(PNR)/2_1_floorplan.odb
	@mkdir -p $(PNR)/tests
	INPUT_DB=$< OUTPUT_DB=$(PNR)/tests/deskew_moved.odb $(OPENROAD_EXE) -no_init -no_splash -exit \
	  tests/cases/deskew_moved.tcl > $(PNR)/tests/deskew_moved.log 2>&1
	grep '^moved [1-9]' $(PNR)/tests/deskew_moved.log
	if PLACED_DB=$(PNR)/tests/deskew_moved.odb $(CHECK_FLOORPLAN) > $(PNR)/tests/floorplan_check_deskew.log 2>&1; then \
	  echo "FAIL the floorplan check passed the deskew under bank 2"; exit 1; fi
	grep '^FAIL deskew: ' $(PNR)/tests/floorplan_check_deskew.log
	! grep -v '^FAIL deskew: ' $(PNR)/tests/floorplan_check_deskew.log | grep -q '^FAIL'
	@echo "PASS the floorplan check rejects the deskew outside its place"

ci-flow: $(PNR)/3_2_scan_stitch.proof check-floorplan test-floorplan-check test-floorplan-slice test-floorplan-deskew

FORCE:

include flow/backend.mk
include tests/bench.mk
include tests/checks.mk
include tests/faults.mk

# the 83.3 MHz grade's design description: design.json with that grade's
# core period and constraints
GRADE_CONFIG = signoff/dalea_brg_83mhz.toml
GRADE_DESIGN = build/design_83mhz.json

.PHONY: design-83mhz
design-83mhz: $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json constraints/grade_83mhz.sdc
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c 'import json, re, sys; design = json.load(open("design.json")); \
	  period = float(re.search(r"^set core_period (\S+)", open(sys.argv[1]).read(), re.M).group(1)); \
	  clock = next(clock for clock in design["clocks"] if clock["port"] == "core_clk"); \
	  clock["period_ns"] = clock["target_ns"] = period; \
	  design["flow"]["sdc"] = [sys.argv[1], "constraints/func.sdc"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' constraints/grade_83mhz.sdc $@.part
	mv $@.part $@

# A routed database timed at ss at each grade's period, with sign-off's
# slow-corner extraction, and the failing core endpoints sorted into classes
# by unit (run r14 timed release 1.2's 8_eco).
GRADE_PATHS_DB ?= $(PNR)/$(FINAL_DB).odb
GRADE_PATHS_SPEF ?= $(PNR)/signoff/run/parasitics/ss_100C_1v60.spef
GRADE_PATHS_DIR = build/grade_paths

.PHONY: grade-paths
grade-paths:
	@mkdir -p $(GRADE_PATHS_DIR)
	for grade in 78mhz 83mhz; do \
	  env INPUT_DB=$(GRADE_PATHS_DB) SPEF=$(GRADE_PATHS_SPEF) REPORT_DIR=$(GRADE_PATHS_DIR)/$$grade \
	    SDC_FILES="constraints/grade_$$grade.sdc constraints/func.sdc" \
	    $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(THREADS) flow/checks/grade_paths.tcl \
	    > $(GRADE_PATHS_DIR)/$$grade.log 2>&1 || { tail -20 $(GRADE_PATHS_DIR)/$$grade.log; exit 1; }; \
	  $(PYTHON_EXE) flow/checks/grade_paths.py $(GRADE_PATHS_DIR)/$$grade || exit 1; \
	done

# continuous integration: the function checks of both grades, the project's
# RTL checks and the flow through scan stitching side by side, and the checks
# of the stitched database side by side once it is built. Global placement
# is most of the time, so the flow takes the eleven cores that the four jobs
# of the function checks leave.
SIGNOFF_CONFIG = signoff/dalea_brg.toml

.PHONY: ci ci-function ci-physical ci-early ci-early-83mhz ci-rtl-own

ci:
	mkdir -p build
	$(MAKE) --no-print-directory cells sram-views $(CHECK_SRAM_MODEL)
	$(MAKE) --no-print-directory -j 3 ci-function ci-physical ci-rtl-own

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function \
	  > build/ci_function.log 2>&1 || { tail -40 build/ci_function.log; exit 1; }
	tail -12 build/ci_function.log
	$(MAKE) --no-print-directory $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 4 --out build/signoff/ci_function_83mhz \
	  > build/ci_function_83mhz.log 2>&1 || { tail -40 build/ci_function_83mhz.log; exit 1; }
	tail -12 build/ci_function_83mhz.log

ci-physical:
	$(MAKE) --no-print-directory $(PNR)/3_2_scan_stitch.proof THREADS=11
	$(MAKE) --no-print-directory -j 4 ci-early ci-early-83mhz check-floorplan test-floorplan-check test-floorplan-slice test-floorplan-deskew \
	  scan-shift test-scan-bad check-power-sources test-power-sources

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PNR)/3_2_scan_stitch.odb --out build/signoff/ci_early \
	  > build/ci_early.log 2>&1 || { tail -40 build/ci_early.log; exit 1; }
	tail -12 build/ci_early.log

ci-early-83mhz: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --early $(PNR)/3_2_scan_stitch.odb --out build/signoff/ci_early_83mhz \
	  > build/ci_early_83mhz.log 2>&1 || { tail -40 build/ci_early_83mhz.log; exit 1; }
	tail -12 build/ci_early_83mhz.log

ci-rtl-own:
	$(MAKE) --no-print-directory test-cell-proof > build/ci_rtl_own.log 2>&1 \
	  || { tail -40 build/ci_rtl_own.log; exit 1; }
	$(PYTHON_EXE) -m unittest discover -s model >> build/ci_rtl_own.log 2>&1 || { tail -40 build/ci_rtl_own.log; exit 1; }
	$(PYTHON_EXE) model/gen_cases.py --check >> build/ci_rtl_own.log 2>&1 || { tail -40 build/ci_rtl_own.log; exit 1; }
	$(MAKE) --no-print-directory check-fault-cases bench-faults test-fault-misses BENCH_THREADS=2 >> build/ci_rtl_own.log 2>&1 \
	  || { tail -40 build/ci_rtl_own.log; exit 1; }
	$(MAKE) --no-print-directory bench-cases BENCH_THREADS=2 BENCH_DIR=build/bench_cases >> build/ci_rtl_own.log 2>&1 \
	  || { tail -40 build/ci_rtl_own.log; exit 1; }
	$(MAKE) --no-print-directory fourstate latency test-fourstate-bad test-latency-bad >> build/ci_rtl_own.log 2>&1 \
	  || { tail -40 build/ci_rtl_own.log; exit 1; }
	$(MAKE) --no-print-directory fourstate latency CHECK_PERIOD_NS=$(call grade_period,83mhz) \
	  FOURSTATE_DIR=build/checks/fourstate_83mhz LATENCY_DIR=build/checks/latency_83mhz >> build/ci_rtl_own.log 2>&1 \
	  || { tail -40 build/ci_rtl_own.log; exit 1; }
	grep -E '^(PASS|FAIL)|PASS$$' build/ci_rtl_own.log

include flow/views.mk
