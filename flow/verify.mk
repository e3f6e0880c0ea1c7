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

CI_EXTRA += fourstate fourstate-bad fourstate-first-rows

# The strip bench's queue-depth and row-cadence checks must reject damaged RTL
.PHONY: strip-bench-bad
strip-bench-bad:
	for case in tests/cases/strip_bad/*.diff; do \
	  tests/unit/strip/bad_rtl.sh $$case build/strip_bad || exit 1; \
	done

CI_EXTRA += strip-bench-bad
