BENCH_DIR = build/bench
BENCH_TOP = dalea_brg_tb
BENCH_SOURCES = tb/dalea_brg_tb.sv tb/brg_checks.sv
BENCH_RUNS = workload_interleaved workload_block r1_edge r6 r7 offsets cfg_change phy resets regs narrow
CASE_RUNS = lane_no_pixel first_pixel_bad_sync blank_code_at_eav other_offset_sync late_short_lane depth_min_short_lane tag_wrap_short_lines late_narrow_line lock_loss_lines
BENCH_CORE_PERIOD = 12.8
BENCH_THREADS ?= 4
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
DEPTH_RUNS = workload_interleaved workload_block depth_min_short_lane
FIFO_BENCH_DIR ?= build/bench/fifo
FIFO_RTL_SOURCES ?= rtl/brg_pkg.sv rtl/brg_sync.sv rtl/brg_clock_gate.sv rtl/brg_skew_fifo.sv
FIFO_BENCH_TOP = brg_skew_fifo_tb
FIFO_BENCH_RUNS = random.1 random.2 random.3 full.1 full.2

# the design's file list, package first
RTL_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
  || echo rtl/brg_pkg.sv $(filter-out rtl/brg_pkg.sv,$(wildcard rtl/*.sv)))

VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j $(BENCH_THREADS) --top-module $(BENCH_TOP)

# the kit's clock gate model is built from UDPs, which Verilator does not read, so the
# bench uses this functional one (the sign-off bench brings its own kit models)
define CLOCK_GATE_MODEL
module sky130_fd_sc_hd__sdlclkp_2 (output logic GCLK, input logic SCE, input logic GATE, input logic CLK);
  logic enable;
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
endef
export CLOCK_GATE_MODEL

# the kit's SRAM model prints every access, so the bench uses a copy with VERBOSE at 0
# $(1) build folder, $(2) RTL files
define bench_build
	@mkdir -p $(1)
	sed 's/VERBOSE = 1 ;/VERBOSE = 0 ;/' $(SRAM_MODEL) > $(1)/sram_model.v
	printf '%s\n' "$$CLOCK_GATE_MODEL" > $(1)/clock_gate_model.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(1)/obj -o $(BENCH_TOP) $(2) $(1)/sram_model.v $(1)/clock_gate_model.sv \
	  $(BENCH_SOURCES) > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

# $(1) build folder, $(2) runs; each run's last line must be BENCH PASS
define bench_runs
	@failed=0; \
	for run in $(2); do \
	  start=$$(date +%s.%N); \
	  $(1)/obj/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_CORE_PERIOD) > $(1)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  result=$$(grep -v '^- \|^FIGURE ' $(1)/$$run.log | tail -1); \
	  if [ "$$result" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|file not found" $(1)/$$run.log; then \
	    printf '%-22s PASS %6.1f s\n' $$run $$seconds; \
	  else \
	    printf '%-22s FAIL %6.1f s\n' $$run $$seconds; failed=1; \
	    grep -m 5 "BENCH FAIL" $(1)/$$run.log || tail -5 $(1)/$$run.log; \
	  fi; \
	  grep "^FIGURE" $(1)/$$run.log | sed 's/^/    /' || true; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-build bench-cases bench-fifo test-depth

bench-build:
	$(call bench_build,$(BENCH_DIR),$(RTL_SOURCES))

bench: bench-build bench-fifo
	$(call bench_runs,$(BENCH_DIR),$(BENCH_RUNS) $(CASE_RUNS))

# cases played once by the testbench's plain case run
bench-cases: bench-build
	$(call bench_runs,$(BENCH_DIR),$(CASE_RUNS))

# skew FIFO unit bench; a run named TEST.SEED gets +test=TEST +seed=SEED
bench-fifo:
	@mkdir -p $(FIFO_BENCH_DIR)
	printf '%s\n' "$$CLOCK_GATE_MODEL" > $(FIFO_BENCH_DIR)/clock_gate_model.sv
	verilator $(filter-out --top-module $(BENCH_TOP),$(VERILATOR_FLAGS)) --top-module $(FIFO_BENCH_TOP) \
	  -Mdir $(FIFO_BENCH_DIR)/obj -o $(FIFO_BENCH_TOP) $(FIFO_RTL_SOURCES) \
	  $(FIFO_BENCH_DIR)/clock_gate_model.sv tb/brg_skew_fifo_tb.sv \
	  > $(FIFO_BENCH_DIR)/build.log 2>&1 || { tail -40 $(FIFO_BENCH_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(FIFO_BENCH_RUNS); do \
	  log=$(FIFO_BENCH_DIR)/$$run.log; \
	  $(FIFO_BENCH_DIR)/obj/$(FIFO_BENCH_TOP) +test=$${run%.*} +seed=$${run#*.} +period_ns=$(BENCH_CORE_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    printf 'fifo %-17s PASS\n' $$run; \
	  else \
	    printf 'fifo %-17s FAIL\n' $$run; failed=1; grep -m 5 "BENCH FAIL\|%Error" $$log || tail -5 $$log; \
	  fi; \
	done; \
	exit $$failed

# REORDER_DEPTH at both ends of its range, from a copy of the package, and refused
# at elaboration just outside it
DEPTH_RANGE = 9 16
DEPTH_REFUSED = 8 17
DEPTH_QUEUE ?= rtl/brg_reorder_queue.sv

test-depth:
	@for depth in $(DEPTH_RANGE) $(DEPTH_REFUSED); do \
	  folder=$(BENCH_DIR)/depth$$depth; mkdir -p $$folder; \
	  sed -E "s/(localparam int REORDER_DEPTH = )[0-9]+;/\1$$depth;/" rtl/brg_pkg.sv > $$folder/brg_pkg.sv; \
	  grep -q "REORDER_DEPTH = $$depth;" $$folder/brg_pkg.sv || { echo "REORDER_DEPTH not found in rtl/brg_pkg.sv"; exit 1; }; \
	done
	@for depth in $(DEPTH_REFUSED); do \
	  folder=$(BENCH_DIR)/depth$$depth; \
	  printf '%s\n' "$$CLOCK_GATE_MODEL" > $$folder/clock_gate_model.sv; \
	  if verilator --lint-only -Wno-lint -Wno-style --top-module brg_reorder_queue $$folder/brg_pkg.sv \
	    rtl/brg_clock_gate.sv $$folder/clock_gate_model.sv $(DEPTH_QUEUE) > $$folder/build.log 2>&1; then \
	    echo "REORDER_DEPTH $$depth FAIL the queue elaborates"; exit 1; \
	  fi; \
	  grep -q "REORDER_DEPTH $$depth is outside" $$folder/build.log \
	    || { echo "REORDER_DEPTH $$depth FAIL"; tail -5 $$folder/build.log; exit 1; }; \
	  echo "REORDER_DEPTH $$depth refused"; \
	done
	@for depth in $(DEPTH_RANGE); do \
	  folder=$(BENCH_DIR)/depth$$depth; \
	  $(MAKE) --no-print-directory -f tests/bench.mk bench-depth BENCH_DEPTH=$$depth \
	    RTL_SOURCES="$$(echo $(RTL_SOURCES) | sed "s|rtl/brg_pkg.sv|$$folder/brg_pkg.sv|")" || exit 1; \
	done

bench-depth:
	$(call bench_build,$(BENCH_DIR)/depth$(BENCH_DEPTH),$(RTL_SOURCES))
	@echo "REORDER_DEPTH $(BENCH_DEPTH)"
	$(call bench_runs,$(BENCH_DIR)/depth$(BENCH_DEPTH),$(DEPTH_RUNS))
