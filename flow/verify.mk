# Verification targets, included by the root Makefile

FOURSTATE_DIR := build/fourstate
FOURSTATE_NETLISTS := $(TOP_DIR)/1_synth.v $(STRIP_DIR)/1_synth.v

.PHONY: fourstate fourstate-bad fourstate-first-rows

# Icarus on the synthesized netlists, every control output known after reset
fourstate: $(FOURSTATE_NETLISTS)
	tests/fourstate/run.sh $(FOURSTATE_DIR)/good

# The same bench with the control reset left out must fail
fourstate-bad: $(FOURSTATE_NETLISTS)
	@mkdir -p $(FOURSTATE_DIR)
	if tests/fourstate/run.sh $(FOURSTATE_DIR)/bad -DSKIP_CTRL_RESET > $(FOURSTATE_DIR)/bad.log 2>&1; then \
	  cat $(FOURSTATE_DIR)/bad.log; echo "the four-state check passed without a control reset"; exit 1; fi
	grep -q '^FAIL cycle .* awready x' $(FOURSTATE_DIR)/bad.log
	grep -q '^FOURSTATE FAIL' $(FOURSTATE_DIR)/bad.log
	@echo "the four-state check failed without a control reset, as expected"

# Hits in the first two rows after reset, 14 clusters in all four strips.
# It failed before the run finder's carried groups had a reset (row_stall
# unknown from cycle 44).
fourstate-first-rows: $(FOURSTATE_NETLISTS)
	FOURSTATE_PLUSARGS="+first_rows=tests/cases/fourstate/first_rows_adjacent.hex +records=18" \
	  tests/fourstate/run.sh $(FOURSTATE_DIR)/first_rows -DFIRST_ROWS

# The arbiter alone on its RTL, each lane's request by itself. The project's
# synthesis and Verilator resolve an out-of-range lane index to a value, so
# only a four-state simulation of the RTL shows it.
ARBITER_FOURSTATE := rtl/clu_pkg.sv rtl/clu_arbiter.sv tests/fourstate/clu_arbiter_tb.sv

.PHONY: fourstate-arbiter fourstate-arbiter-bad
fourstate-arbiter:
	@mkdir -p $(FOURSTATE_DIR)/arbiter
	iverilog -g2012 -s clu_arbiter_tb -o $(FOURSTATE_DIR)/arbiter/sim.vvp $(ARBITER_FOURSTATE)
	vvp -n $(FOURSTATE_DIR)/arbiter/sim.vvp | tee $(FOURSTATE_DIR)/arbiter/sim.log
	grep -qx 'FOURSTATE PASS' $(FOURSTATE_DIR)/arbiter/sim.log

# A signed lane index must fail it
fourstate-arbiter-bad:
	@rm -rf $(FOURSTATE_DIR)/arbiter_bad
	@mkdir -p $(FOURSTATE_DIR)/arbiter_bad/rtl
	cp rtl/clu_arbiter.sv $(FOURSTATE_DIR)/arbiter_bad/rtl/
	patch -s -d $(FOURSTATE_DIR)/arbiter_bad -p1 < tests/cases/fourstate/arbiter_signed_index.diff
	iverilog -g2012 -s clu_arbiter_tb -o $(FOURSTATE_DIR)/arbiter_bad/sim.vvp \
	  rtl/clu_pkg.sv $(FOURSTATE_DIR)/arbiter_bad/rtl/clu_arbiter.sv tests/fourstate/clu_arbiter_tb.sv
	vvp -n $(FOURSTATE_DIR)/arbiter_bad/sim.vvp > $(FOURSTATE_DIR)/arbiter_bad/sim.log
	grep -q '^FAIL lane 2' $(FOURSTATE_DIR)/arbiter_bad/sim.log
	grep -qx 'FOURSTATE FAIL' $(FOURSTATE_DIR)/arbiter_bad/sim.log
	@echo "the arbiter's four-state check failed with a signed lane index, as expected"

CI_EXTRA += fourstate fourstate-bad fourstate-first-rows fourstate-arbiter fourstate-arbiter-bad

# Full row rate at depths 10 and 16: the top bench's full_rate runs, and the
# boundary merge's own bench with its directed row-rate patterns. On the
# RTL of R37 the full_rate runs failed on the boundary merge's workloads
# (34% to 81% row rate).
FULL_RATE_DIR := build/bench_full_rate
FULL_RATE_LOGS := $(FULL_RATE_DIR)/obj/run_full_rate.log $(FULL_RATE_DIR)/obj/run_full_rate_d16.log
FULL_RATE_MISSES := tests/cases/full_rate/misses.txt
FULL_RATE_INPUTS := $(TOP_RTL) $(sort $(wildcard model/*.sv model/sram/*.sv tb/*.sv)) tests/run_bench.sh tests/cases/runs.txt

.PHONY: bench-full-rate bench-full-rate-bad join-unit

# Both depths' runs, once for both checks below. run_bench.sh fails while a
# listed miss fails, so its verdict is left to the miss check. Old logs are
# removed first, so a failed build leaves none to be judged.
$(eval $(call stamp_rule,$(STAMP_DIR)/full_rate.sha,$(FULL_RATE_INPUTS)))
$(FULL_RATE_DIR)/summary.txt: $(STAMP_DIR)/full_rate.sha
	@mkdir -p $(@D)
	rm -f $(FULL_RATE_LOGS)
	BENCH_BUILD=$(FULL_RATE_DIR)/obj tests/run_bench.sh full_rate | tee $@.new || true
	mv $@.new $@

# Every workload passes except the listed misses, which must all fail
bench-full-rate: $(FULL_RATE_DIR)/summary.txt
	tests/full_rate_misses.py $(FULL_RATE_MISSES) $(FULL_RATE_LOGS)

# The check must reject a log with a held workload that is not listed, a
# list with a workload that passes, a line without a reason, a log that ends
# inside a workload and a listed miss with an error other than its row and
# record rate. The bad logs are made from the first workload at depth 10,
# with one error added to it and to the run's count.
FULL_RATE_BAD := $(FULL_RATE_DIR)/bad
bench-full-rate-bad: $(FULL_RATE_DIR)/summary.txt
	@rm -rf $(FULL_RATE_BAD)
	@mkdir -p $(FULL_RATE_BAD)
	log=$(FULL_RATE_DIR)/obj/run_full_rate.log; \
	name=$$(awk '$$1 == "WORKLOAD" && $$3 == "PASS" {print $$2; exit}' $$log); \
	[ -n "$$name" ] || { echo "no passing workload at depth 10"; exit 1; }; \
	echo $$name > $(FULL_RATE_BAD)/name.txt; \
	held="ERROR cycle 1: $$name: row_stall held the periphery in 1 of 601 cycles, row rate 99.8"; \
	wrong="ERROR cycle 1: record 1 differs from the model"; \
	for case in held wrong; do \
	  [ $$case = held ] && message=$$held || message=$$wrong; \
	  awk -v name=$$name -v message="$$message" \
	    '$$1 == "WORKLOAD" && $$2 == name {print message; $$3 = "FAIL"; $$4 = "1"} \
	     /^run full_rate seed/ {sub(/, 0 errors$$/, ", 1 errors")} {print}' $$log > $(FULL_RATE_BAD)/run_full_rate_$$case.log; \
	  cmp -s $$log $(FULL_RATE_BAD)/run_full_rate_$$case.log && exit 1; \
	done; \
	cp $(FULL_RATE_MISSES) $(FULL_RATE_BAD)/unlisted.txt; \
	cp $(FULL_RATE_MISSES) $(FULL_RATE_BAD)/added.txt; \
	echo "10 $$name added though it passes" >> $(FULL_RATE_BAD)/added.txt; \
	cp $(FULL_RATE_MISSES) $(FULL_RATE_BAD)/unparsed.txt; \
	echo "16 $$name" >> $(FULL_RATE_BAD)/unparsed.txt; \
	cp $(FULL_RATE_MISSES) $(FULL_RATE_BAD)/wrong.txt; \
	echo "10 $$name holds rows" >> $(FULL_RATE_BAD)/wrong.txt
	last=$$(grep -n '^WORKLOAD' $(FULL_RATE_DIR)/obj/run_full_rate_d16.log | tail -n 1 | cut -d: -f1); \
	  head -n $$((last - 1)) $(FULL_RATE_DIR)/obj/run_full_rate_d16.log > $(FULL_RATE_BAD)/run_full_rate_d16.log
	for case in unlisted added unparsed cut wrong; do \
	  list=$(FULL_RATE_BAD)/$$case.txt logs="$(FULL_RATE_LOGS)"; \
	  [ $$case = unlisted ] && logs="$(FULL_RATE_BAD)/run_full_rate_held.log $(word 2,$(FULL_RATE_LOGS))"; \
	  [ $$case = cut ] && list=$(FULL_RATE_MISSES) logs="$(word 1,$(FULL_RATE_LOGS)) $(FULL_RATE_BAD)/run_full_rate_d16.log"; \
	  [ $$case = wrong ] && logs="$(FULL_RATE_BAD)/run_full_rate_wrong.log $(word 2,$(FULL_RATE_LOGS))"; \
	  if tests/full_rate_misses.py $$list $$logs > $(FULL_RATE_BAD)/$$case.log; then \
	    cat $(FULL_RATE_BAD)/$$case.log; echo "the miss check passed on the $$case case"; exit 1; fi; \
	done
	name=$$(cat $(FULL_RATE_BAD)/name.txt); \
	grep -qx "depth 10: $$name fails but is not listed" $(FULL_RATE_BAD)/unlisted.log && \
	grep -qx "depth 10: $$name is listed but passes" $(FULL_RATE_BAD)/added.log && \
	grep -q "line [0-9]*: cannot parse '16 $$name'$$" $(FULL_RATE_BAD)/unparsed.log && \
	grep -q 'run_full_rate_d16.log: ends before the run.s result' $(FULL_RATE_BAD)/cut.log && \
	grep -qx "depth 10: $$name is listed, but fails on more than its row and record rate" $(FULL_RATE_BAD)/wrong.log
	@echo "the miss check rejected all five bad inputs, as expected"

join-unit:
	tests/unit/join/run.sh

CI_EXTRA += bench-full-rate bench-full-rate-bad join-unit

# The strip bench's queue-depth and row-cadence checks must reject damaged RTL
.PHONY: strip-bench-bad
strip-bench-bad:
	for case in tests/cases/strip_bad/*.diff; do \
	  tests/unit/strip/bad_rtl.sh $$case build/strip_bad || exit 1; \
	done

CI_EXTRA += strip-bench-bad

# The bench's directed rows for mutants that once survived must reject each
# of them, applied by hand to a copy of the RTL
.PHONY: bench-bad
bench-bad:
	for case in tests/cases/bench_bad/*.diff; do \
	  tests/cases/bench_bad/run_bad.sh $$case build/bench_bad || exit 1; \
	done

CI_EXTRA += bench-bad
