# Testbench build and runs, included from the top Makefile

BENCH_DIR := build/bench
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL := rtl/eq_pkg.sv $(filter-out rtl/eq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := $(BENCH_RTL) tb/models/fakeram7_256x32.sv tb/romansh_eq_tb.sv
BENCH_TESTS := workload idle partial precision controller manual gaps regs reset_compute reset_cfg reset_both hold
BENCH_PERIOD := 0.9033

.PHONY: bench bench-run

bench: $(BENCH_DIR)/romansh_eq_tb

# The clock gate cell and its latch primitive are taken from the kit at build time.
$(BENCH_DIR)/asap7_icg.v: $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)
	awk '/^primitive altos_latch \(/,/^endprimitive/; /^module ICGx1_ASAP7_75t_R /,/^endmodule/' $< > $@
	grep -q '^module ICGx1_ASAP7_75t_R' $@

$(BENCH_DIR)/romansh_eq_tb: $(BENCH_FILES) $(BENCH_DIR)/asap7_icg.v
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module romansh_eq_tb --Mdir $(BENCH_DIR)/obj -o ../romansh_eq_tb \
	  $(BENCH_FILES) $(BENCH_DIR)/asap7_icg.v > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Verilator's own report lines start with "- " and are skipped when the last line is taken.
bench-run: bench
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/romansh_eq_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1); \
	  printf '%-14s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed

# One-line RTL faults that the bench must catch (tests/cases/bench_faults), and a bad input,
# an edit of one comment, on which that check must fail.
BENCH_FAULTS := $(sort $(wildcard tests/cases/bench_faults/*.sed))

.PHONY: bench-faults bench-faults-bad

bench-faults:
	@test -n "$(BENCH_FAULTS)" || { echo "FAIL bench-faults: no fault files"; exit 1; }
	@failed=0; \
	for fault in $(BENCH_FAULTS); do \
	  tests/checks/bench_fault.sh --sed $$fault --build $(BENCH_DIR)/faults/$$(basename $$fault .sed) \
	    --threads $(THREADS) || failed=1; \
	done; \
	exit $$failed

bench-faults-bad:
	@tests/checks/expect_fail.sh bench-faults-bad "passes run controller" \
	  tests/checks/bench_fault.sh --sed tests/cases/bench_faults_bad/comment_only.sed \
	  --build $(BENCH_DIR)/faults_bad/comment_only --threads $(THREADS)
