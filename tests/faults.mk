FAULT_BENCH_DIR ?= build/faults
FAULT_BENCH_TOP = brg_fault_tb
FAULT_RTL_DIR ?= rtl
FAULT_RTL_SOURCES ?= $(patsubst rtl/%,$(FAULT_RTL_DIR)/%,$(RTL_SOURCES))
FAULT_PERIODS ?= 12.8 12.0
FAULT_RUNS = hresetn_skewed_sav hresetn_line_start rx_reset_blank_eav frame_lost_then_reset core_reset_blanking \
  core_reset_rest_busy core_reset_before_sav clock_lane_restart core_reset_aborted_line rx_reset_before_sav

.PHONY: bench-faults fault-build fault-cases check-fault-cases

# the fault bench sees only the ports, with the SRAM and clock gate models of the testbench
fault-build:
	@mkdir -p $(FAULT_BENCH_DIR)
	sed 's/VERBOSE = 1 ;/VERBOSE = 0 ;/' $(SRAM_MODEL) > $(FAULT_BENCH_DIR)/sram_model.v
	printf '%s\n' "$$CLOCK_GATE_MODEL" > $(FAULT_BENCH_DIR)/clock_gate_model.sv
	verilator $(filter-out --top-module $(BENCH_TOP),$(VERILATOR_FLAGS)) --top-module $(FAULT_BENCH_TOP) \
	  -Mdir $(FAULT_BENCH_DIR)/obj -o $(FAULT_BENCH_TOP) $(FAULT_RTL_SOURCES) \
	  $(FAULT_BENCH_DIR)/sram_model.v $(FAULT_BENCH_DIR)/clock_gate_model.sv tb/brg_fault_tb.sv \
	  > $(FAULT_BENCH_DIR)/build.log 2>&1 || { tail -40 $(FAULT_BENCH_DIR)/build.log; exit 1; }

# each run's last line must be BENCH PASS, at every period
bench-faults: fault-build
	@failed=0; \
	for period in $(FAULT_PERIODS); do \
	  for run in $(FAULT_RUNS); do \
	    log=$(FAULT_BENCH_DIR)/$$run.$$period.log; \
	    start=$$(date +%s.%N); \
	    $(FAULT_BENCH_DIR)/obj/$(FAULT_BENCH_TOP) +case=$$run +period_ns=$$period > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	      printf '%-24s %5s ns PASS %6.1f s\n' $$run $$period $$seconds; \
	    else \
	      printf '%-24s %5s ns FAIL %6.1f s\n' $$run $$period $$seconds; failed=1; \
	      grep -m 5 "BENCH FAIL\|%Error" $$log || tail -5 $$log; \
	    fi; \
	  done; \
	done; \
	exit $$failed

fault-cases:
	$(PYTHON_EXE) model/gen_fault_cases.py

check-fault-cases:
	$(PYTHON_EXE) model/gen_fault_cases.py --check
