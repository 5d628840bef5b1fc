# release 1.2 checks, on the patched copy and on release 1.1's RTL
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks
ECO_RTL = $(addprefix $(ECO_SRC)/,$(CHECK_RTL))
ECO_FOURSTATE_TB = $(ECO_SRC)/tests/fourstate/fourstate_tb.sv
ECO_BENCH_SOURCES = $(ECO_SRC)/tb/dalea_brg_tb.sv $(ECO_SRC)/tb/brg_checks.sv
ECO_BENCH_RUN ?= r7
ECO_FOURSTATE_BASE = $(ECO_CHECKS_DIR)/fourstate-base
ECO_BENCH_BASE = $(ECO_CHECKS_DIR)/bench-base

.PHONY: eco-fourstate test-eco-fourstate-base eco-bench-short test-eco-bench-base

eco-fourstate: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) fourstate CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  FOURSTATE_DIR=$(ECO_CHECKS_DIR)/fourstate FOURSTATE_RTL="$(ECO_RTL)" FOURSTATE_TB=$(ECO_FOURSTATE_TB)

test-eco-fourstate-base: $(ECO_SRC)/design.json
	rm -rf $(ECO_FOURSTATE_BASE)
	mkdir -p $(ECO_FOURSTATE_BASE)
	if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) fourstate CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  FOURSTATE_DIR=$(ECO_FOURSTATE_BASE)/run FOURSTATE_RTL="$(CHECK_RTL)" FOURSTATE_TB=$(ECO_FOURSTATE_TB) \
	  > $(ECO_FOURSTATE_BASE)/make.log 2>&1; then \
	  echo "FAIL the release 1.2 four-state check passed release 1.1's RTL"; exit 1; fi
	grep -m 3 '^FAIL ppi_data is [0-9a-f]*x' $(ECO_FOURSTATE_BASE)/run/run.log
	grep -m 3 '^FAIL ppi_data byte [0-7] is [0-9a-f]* without its ppi_valid bit' $(ECO_FOURSTATE_BASE)/run/run.log
	! grep -v '^FAIL ppi_data ' $(ECO_FOURSTATE_BASE)/run/run.log | grep '^FAIL'
	@echo "PASS the four-state check finds unknown and stale unflagged bytes in release 1.1"

eco-bench-short: BENCH_SOURCES = $(ECO_BENCH_SOURCES)
eco-bench-short: $(ECO_SRC)/design.json
	$(call bench_build,$(ECO_CHECKS_DIR)/bench,$(ECO_RTL))
	$(call bench_runs,$(ECO_CHECKS_DIR)/bench,$(ECO_BENCH_RUN))

# release 1.1 must fail the run through the unflagged byte check alone
test-eco-bench-base: BENCH_SOURCES = $(ECO_BENCH_SOURCES)
test-eco-bench-base: $(ECO_SRC)/design.json
	rm -rf $(ECO_BENCH_BASE)
	$(call bench_build,$(ECO_BENCH_BASE),$(RTL_SOURCES))
	timeout 600 $(ECO_BENCH_BASE)/obj/$(BENCH_TOP) +test=$(ECO_BENCH_RUN) +period_ns=$(BENCH_CORE_PERIOD) \
	  > $(ECO_BENCH_BASE)/$(ECO_BENCH_RUN).log 2>&1
	if grep -qx 'BENCH PASS' $(ECO_BENCH_BASE)/$(ECO_BENCH_RUN).log; then \
	  echo "FAIL the release 1.2 bench passed release 1.1's RTL in $(ECO_BENCH_RUN)"; exit 1; fi
	grep -m 3 'BENCH FAIL .*: ppi_data byte [0-7] is [0-9a-f]* in core cycle [0-9]* without its ppi_valid bit' \
	  $(ECO_BENCH_BASE)/$(ECO_BENCH_RUN).log
	! grep 'BENCH FAIL .* at .*: ' $(ECO_BENCH_BASE)/$(ECO_BENCH_RUN).log | grep -v ': ppi_data byte [0-7] is '
	grep -x 'BENCH FAIL' $(ECO_BENCH_BASE)/$(ECO_BENCH_RUN).log
	@echo "PASS the bench finds stale unflagged bytes of release 1.1 in $(ECO_BENCH_RUN)"
