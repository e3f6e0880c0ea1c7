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
.PHONY: bench-full-rate join-unit
bench-full-rate:
	BENCH_BUILD=build/bench_full_rate/obj tests/run_bench.sh full_rate

join-unit:
	tests/unit/join/run.sh

CI_EXTRA += bench-full-rate join-unit

# The strip bench's queue-depth and row-cadence checks must reject damaged RTL
.PHONY: strip-bench-bad
strip-bench-bad:
	for case in tests/cases/strip_bad/*.diff; do \
	  tests/unit/strip/bad_rtl.sh $$case build/strip_bad || exit 1; \
	done

CI_EXTRA += strip-bench-bad
