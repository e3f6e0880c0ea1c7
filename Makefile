SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff
CLOCK_PERIOD_PS := 13333

KIT := $(PDK_ROOT)/sky130A
SRAM_DIR := $(KIT)/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
PLATFORM_DIR := build/platform
SRAM_VIEWS := $(foreach name,$(SRAMS),$(PLATFORM_DIR)/$(name).lef $(PLATFORM_DIR)/$(name)_TT_1p8V_25C.lib)

STRIP_DIR := build/clu_strip
TOP_DIR := build/clu_top
STRIP_RTL ?= rtl/clu_pkg.sv rtl/clu_clock_gate.sv $(sort $(wildcard rtl/clu_strip*.sv))
TOP_RTL ?= rtl/clu_pkg.sv $(sort $(filter-out rtl/clu_pkg.sv,$(wildcard rtl/*.sv)))

# Content stamps
# A stage depends on a stamp of its inputs, which is rewritten only when
# their content changes. A file that is touched, or rebuilt with the same
# content, therefore redoes nothing after it.
STAMP_DIR := build/stamps
.PHONY: FORCE
FORCE:
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Each stage runs from the repository root in its own session
define openroad_stage
	@mkdir -p build/$(1)/logs
	BLOCK=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(1)/$(2).tcl 2>&1 | tee build/$(1)/logs/$(2).log
endef

# One session a corner: $(1) block, $(2) stage script, $(3) the variable
# that names the corner, $(4) the corners, $(5) the log's name
define corner_sessions
	for corner in $(4); do \
	  BLOCK=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) $(3)=$$corner \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(1)/$(2).tcl 2>&1 | tee build/$(1)/logs/$(5)_$$corner.log; \
	done
endef

.PHONY: all platform synth floorplan global_place place cts global_route route strip-eco finish abstract strip \
        check-floorplan check-floorplan-bad check-floorplan-top-bad check-clock-gates-bad early-strip design-lists signoff-design ci ci-checks ci-list clean-strip

all: place

# Run-time SRAM views
# The kit's views are copied, never edited: the Liberty copy loses the
# 0.04 ns slew limit on address and mask pins, and the LEF copy gets an
# antenna gate area on every input pin.
platform: $(SRAM_VIEWS)

$(PLATFORM_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
	grep -q ANTENNAGATEAREA $@

$(PLATFORM_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@
	! grep -q 'max_transition *: *0\.04' $@

# Strip synthesis
$(eval $(call stamp_rule,$(STAMP_DIR)/strip_synth.sha,$(STRIP_RTL) flow/synth/synth.tcl flow/synth/cell_count.tcl))
$(STRIP_DIR)/1_synth.v: $(STAMP_DIR)/strip_synth.sha
	@mkdir -p $(STRIP_DIR)/logs
	BLOCK=clu_strip BUILD_DIR=$(STRIP_DIR) SYNTH_FILES="$(STRIP_RTL)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(YOSYS) -q -l $(STRIP_DIR)/logs/1_synth.log -c flow/synth/synth.tcl
	tclsh flow/synth/cell_count.tcl $(STRIP_DIR)/reports/synth_stat.txt | tee $(STRIP_DIR)/reports/synth_cells.txt

synth: $(STRIP_DIR)/1_synth.v

# Strip layout stages
# Every stage also reads the shared scripts and the strip's setup, so a
# change there redoes it even where the database before it is unchanged.
STRIP_STAGE_TCL := flow/common/platform.tcl flow/clu_strip/setup.tcl flow/clu_strip/config.tcl
$(eval $(call stamp_rule,$(STAMP_DIR)/strip_floorplan.sha,$(STRIP_DIR)/1_synth.v constraints/clu_strip.sdc $(wildcard flow/common/*.tcl) $(STRIP_STAGE_TCL) flow/clu_strip/floorplan.tcl flow/clu_strip/pdn.tcl))
$(STRIP_DIR)/2_floorplan.odb: $(STAMP_DIR)/strip_floorplan.sha
	$(call openroad_stage,clu_strip,floorplan)

# CI places without timing (see global_place.tcl)
GPL_TIMING_DRIVEN ?= 1
export GPL_TIMING_DRIVEN
$(eval $(call stamp_rule,$(STAMP_DIR)/strip_global_place.sha,$(STRIP_DIR)/2_floorplan.odb $(STRIP_STAGE_TCL) flow/clu_strip/config.tcl flow/clu_strip/global_place.tcl flow/clu_strip/congestion_relief.tcl flow/clu_strip/grt_layers.tcl flow/common/routing.tcl))
$(STRIP_DIR)/3_1_gpl.odb: $(STAMP_DIR)/strip_global_place.sha
	$(call openroad_stage,clu_strip,global_place)

$(eval $(call stamp_rule,$(STAMP_DIR)/strip_place.sha,$(STRIP_DIR)/3_1_gpl.odb $(STRIP_STAGE_TCL) flow/clu_strip/place.tcl flow/clu_strip/grt_layers.tcl flow/common/routing.tcl))
$(STRIP_DIR)/3_place.odb: $(STAMP_DIR)/strip_place.sha
	$(call openroad_stage,clu_strip,place)

$(eval $(call stamp_rule,$(STAMP_DIR)/strip_cts.sha,$(STRIP_DIR)/3_place.odb $(STRIP_STAGE_TCL) flow/clu_strip/cts.tcl flow/common/clock_gate_clone.tcl))
$(STRIP_DIR)/4_cts.odb: $(STAMP_DIR)/strip_cts.sha
	$(call openroad_stage,clu_strip,cts)

$(eval $(call stamp_rule,$(STAMP_DIR)/strip_global_route.sha,$(STRIP_DIR)/4_cts.odb $(STRIP_STAGE_TCL) flow/clu_strip/global_route.tcl flow/clu_strip/grt_layers.tcl flow/common/routing.tcl))
$(STRIP_DIR)/5_1_grt.odb: $(STAMP_DIR)/strip_global_route.sha
	$(call openroad_stage,clu_strip,global_route)

$(eval $(call stamp_rule,$(STAMP_DIR)/strip_route.sha,$(STRIP_DIR)/5_1_grt.odb $(STRIP_STAGE_TCL) flow/clu_strip/route.tcl flow/clu_strip/grt_layers.tcl flow/common/routing.tcl))
$(STRIP_DIR)/5_route.odb: $(STAMP_DIR)/strip_route.sha
	$(call openroad_stage,clu_strip,route)

# ECO rounds on the routed design (see eco.tcl). Before each round the
# source database is finished and extracted one corner a session, for the
# parasitics the round reads.
#   5_3_eco  port buffers, slew and hold
#   5_4_eco  slew and hold again, now that the new port nets have parasitics
#   5_5_eco  diodes on the nets that the route left over an antenna ratio:
#            on R33's strip 501 diodes for 267 nets, 5,582 nets rerouted,
#            clean after 31 passes (1 h 33 min on 4 threads), 60 nets left,
#            extracted setup -0.651 ns against -0.661 ns (R34)
# eco.tcl's setup step is not in the rounds: in R33's first round it took
# the round's own reading from -0.659 to -0.299 ns, but the 4,036 nets
# rerouted round its 438 cells came back with detours, and the extracted
# strip read -3.512 ns (a 0.223 pF net with 3.7 ns of slew).
define strip_eco_round
	BLOCK=clu_strip BUILD_DIR=$(STRIP_DIR) THREADS=$(THREADS) FINISH_SOURCE=$(1).odb \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/clu_strip/finish.tcl 2>&1 | tee $(STRIP_DIR)/logs/finish_$(1).log
	$(call corner_sessions,clu_strip,finish,REPORT_CORNER,slow fast,finish_$(1))
	BLOCK=clu_strip BUILD_DIR=$(STRIP_DIR) THREADS=$(THREADS) ECO_SOURCE=$(1).odb ECO_TARGET=$(2).odb ECO_STEPS='$(3)' \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/clu_strip/eco.tcl 2>&1 | tee $(STRIP_DIR)/logs/eco_$(2).log
endef
# The rounds' steps stand in this Makefile, so it is an input of theirs too.
STRIP_ECO_TCL := $(STRIP_STAGE_TCL) flow/clu_strip/finish.tcl flow/clu_strip/eco.tcl flow/common/eco.tcl Makefile

$(eval $(call stamp_rule,$(STAMP_DIR)/strip_eco.sha,$(STRIP_DIR)/5_route.odb $(STRIP_ECO_TCL)))
$(STRIP_DIR)/5_3_eco.odb: $(STAMP_DIR)/strip_eco.sha
	$(call strip_eco_round,5_route,5_3_eco,ports design hold)

$(eval $(call stamp_rule,$(STAMP_DIR)/strip_eco_4.sha,$(STRIP_DIR)/5_3_eco.odb $(STRIP_ECO_TCL)))
$(STRIP_DIR)/5_4_eco.odb: $(STAMP_DIR)/strip_eco_4.sha
	$(call strip_eco_round,5_3_eco,5_4_eco,design hold)

$(eval $(call stamp_rule,$(STAMP_DIR)/strip_eco_5.sha,$(STRIP_DIR)/5_4_eco.odb $(STRIP_ECO_TCL)))
$(STRIP_DIR)/5_5_eco.odb: $(STAMP_DIR)/strip_eco_5.sha
	$(call strip_eco_round,5_4_eco,5_5_eco,antennas)

$(eval $(call stamp_rule,$(STAMP_DIR)/strip_finish.sha,$(STRIP_DIR)/5_5_eco.odb $(STRIP_STAGE_TCL) flow/clu_strip/finish.tcl))
# Parasitics and final timing one corner a session (see finish.tcl)
$(STRIP_DIR)/6_final.odb: $(STAMP_DIR)/strip_finish.sha
	BLOCK=clu_strip BUILD_DIR=$(STRIP_DIR) THREADS=$(THREADS) FINISH_SOURCE=5_5_eco.odb \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/clu_strip/finish.tcl 2>&1 | tee $(STRIP_DIR)/logs/finish.log
	$(call corner_sessions,clu_strip,finish,REPORT_CORNER,slow fast,finish)

# GDS: the DEF merged with the cells' layout
# The technology file lists its LEFs relative to the DEF's folder, so it is
# written next to the DEF.
STRIP_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

$(eval $(call stamp_rule,$(STAMP_DIR)/strip_gds.sha,$(STRIP_DIR)/6_final.odb))
$(STRIP_DIR)/6_final.gds: $(STAMP_DIR)/strip_gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(STRIP_DIR)/clu_strip.lyt --lef-files $(STRIP_LEFS) --reference-dir $(abspath $(STRIP_DIR)) --use-relative-paths
	klayout -zz -rd design_name=clu_strip -rd in_def=$(STRIP_DIR)/6_final.def \
	  -rd in_files="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds" \
	  -rd seal_file="" -rd tech_file=$(STRIP_DIR)/clu_strip.lyt -rd layer_map="" -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(STRIP_DIR)/logs/6_gds.log

# Abstract LEF, then one Liberty view per corner, each in its own session
# ABSTRACT_SOURCE=4_cts (or 3_place) gives the top views before routing.
ABSTRACT_SOURCE ?= 6_final
export ABSTRACT_SOURCE
$(eval $(call stamp_rule,$(STAMP_DIR)/strip_abstract.sha,$(STRIP_DIR)/$(ABSTRACT_SOURCE).odb $(STRIP_STAGE_TCL) flow/clu_strip/abstract.tcl))
$(STRIP_DIR)/clu_strip.lef: $(STAMP_DIR)/strip_abstract.sha
	$(call openroad_stage,clu_strip,abstract)

$(eval $(call stamp_rule,$(STAMP_DIR)/strip_views.sha,$(STRIP_DIR)/$(ABSTRACT_SOURCE).odb $(STRIP_STAGE_TCL) flow/clu_strip/timing_view.tcl constraints/clu_strip.sdc))
$(STRIP_DIR)/clu_strip_%.lib: $(STAMP_DIR)/strip_views.sha
	@mkdir -p $(STRIP_DIR)/logs
	BLOCK=clu_strip BUILD_DIR=$(STRIP_DIR) THREADS=$(THREADS) VIEW_CORNER=$* \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/clu_strip/timing_view.tcl 2>&1 | tee $(STRIP_DIR)/logs/view_$*.log

floorplan: $(STRIP_DIR)/2_floorplan.odb
global_place: $(STRIP_DIR)/3_1_gpl.odb
place: $(STRIP_DIR)/3_place.odb
cts: $(STRIP_DIR)/4_cts.odb
global_route: $(STRIP_DIR)/5_1_grt.odb
route: $(STRIP_DIR)/5_route.odb
strip-eco: $(STRIP_DIR)/5_5_eco.odb
finish: $(STRIP_DIR)/6_final.gds
abstract: $(STRIP_DIR)/clu_strip.lef $(STRIP_DIR)/clu_strip_slow.lib $(STRIP_DIR)/clu_strip_typical.lib $(STRIP_DIR)/clu_strip_fast.lib
strip: finish abstract

clean-strip:
	rm -rf $(STRIP_DIR)

# Floorplan and scan targets
# CHECK_ODB picks the strip database, TOP_ODB adds the top's floorplan.
CHECK_ODB ?= $(STRIP_DIR)/3_1_gpl.odb
TOP_ODB ?=
check-floorplan: $(CHECK_ODB)
	BLOCK=clu_strip BUILD_DIR=$(STRIP_DIR) CHECK_ODB=$(CHECK_ODB) TOP_ODB=$(TOP_ODB) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(STRIP_DIR)/logs/check_floorplan.log

# The check must reject the fixture, a damaged copy of the floorplan
# The clock gate split rejects a strip without gates and a gate without sinks
check-clock-gates-bad: $(STRIP_DIR)/3_1_gpl.odb
	@mkdir -p build/check_bad
	for case in no_gate no_sinks; do \
	  BLOCK=clu_strip BUILD_DIR=build/check_bad GOOD_ODB=$(STRIP_DIR)/3_1_gpl.odb CASE=$$case \
	    $(OPENROAD) -exit -no_init tests/cases/clock_gate_bad/run_bad.tcl > build/check_bad/clock_gates_$$case.log 2>&1 || exit 1; \
	  grep "^FAIL $$case: clone_clock_gates" build/check_bad/clock_gates_$$case.log || exit 1; \
	done

check-floorplan-bad: $(STRIP_DIR)/2_floorplan.odb
	@mkdir -p build/check_bad
	BLOCK=clu_strip BUILD_DIR=build/check_bad GOOD_ODB=$(STRIP_DIR)/2_floorplan.odb \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan_bad/make_bad.tcl > build/check_bad/make_bad.log 2>&1
	if CHECK_ODB=build/check_bad/bad.odb TOP_ODB= $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    > build/check_bad/check.log 2>&1; then \
	  cat build/check_bad/check.log; echo "check_floorplan passed the bad floorplan"; exit 1; fi
	grep '^FAIL' build/check_bad/check.log
	while read -r pattern; do \
	  grep -q -E "$$pattern" build/check_bad/check.log || { echo "check_floorplan missed: $$pattern"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "check_floorplan rejected the bad floorplan as expected"

# The top's part must reject a channel wider than 25 um
check-floorplan-top-bad: $(TOP_DIR)/2_floorplan.odb $(STRIP_DIR)/3_1_gpl.odb
	@mkdir -p build/check_bad
	BLOCK=clu_top BUILD_DIR=build/check_bad GOOD_TOP_ODB=$(TOP_DIR)/2_floorplan.odb \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan_bad/make_bad_top.tcl > build/check_bad/make_bad_top.log 2>&1
	if CHECK_ODB=$(STRIP_DIR)/3_1_gpl.odb TOP_ODB=build/check_bad/bad_top.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    > build/check_bad/check_top.log 2>&1; then \
	  cat build/check_bad/check_top.log; echo "check_floorplan passed the bad top floorplan"; exit 1; fi
	while read -r pattern; do \
	  grep -q -E "$$pattern" build/check_bad/check_top.log || { echo "check_floorplan missed: $$pattern"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected_top.txt
	@echo "check_floorplan rejected the bad top floorplan as expected"

# Sign-off
EARLY_STRIP_ODB ?= $(STRIP_DIR)/3_1_gpl.odb
early-strip: $(EARLY_STRIP_ODB)
	$(SIGNOFF) run signoff/clu_strip.toml --early $(EARLY_STRIP_ODB) 2>&1 | tee $(STRIP_DIR)/logs/early.log
	tail -1 $(STRIP_DIR)/logs/early.log | grep -q 'SIGNOFF PARTIAL'

# design.json and designs/clu_strip.json must list every RTL and bench file
# and every bench run of tests/cases/runs.txt
BENCH_FILES := $(sort $(wildcard model/sram/*.sv)) $(sort $(wildcard model/*.sv)) $(sort $(wildcard tb/clu_tb*.sv))
design-lists:
	for file in $(TOP_RTL) $(BENCH_FILES); do \
	  grep -q "\"$$file\"" design.json || { echo "design.json lacks $$file"; exit 1; }; done
	for file in $(BENCH_FILES); do \
	  grep -q "\"$$file\"" designs/clu_strip.json || { echo "designs/clu_strip.json lacks $$file"; exit 1; }; done
	for file in $(STRIP_RTL); do \
	  grep -q "\"$$file\"" designs/clu_strip.json || { echo "designs/clu_strip.json lacks $$file"; exit 1; }; done
	# The full_rate runs stand outside the sign-off lists, whose limits take
	# twelve bench runs: CI runs them by bench-full-rate
	sed -e 's/#.*//' -e '/^ *$$/d' -e '/+test=full_rate/d' tests/cases/runs.txt | while read -r run; do \
	  for json in design.json designs/clu_strip.json; do \
	    grep -qF "\"$$run\"" $$json || { echo "$$json lacks the run '$$run'"; exit 1; }; done; done

signoff-design: design-lists
	@mkdir -p build/ci
	$(SIGNOFF) validate signoff/clu_strip.toml
	$(SIGNOFF) validate signoff/clu_top.toml
	$(SIGNOFF) run signoff/clu_top.toml --only lock,design,bench,coverage,mutants -j 8 2>&1 | tee build/ci/top_function.log
	tail -1 build/ci/top_function.log | grep -q 'SIGNOFF PARTIAL'
	$(SIGNOFF) run signoff/clu_strip.toml --only lock,design,bench,mutants -j 8 2>&1 | tee build/ci/strip_function.log
	tail -1 build/ci/strip_function.log | grep -q 'SIGNOFF PARTIAL'

-include flow/clu_top.mk

# Checks and stages kept in their own files. Each may add a target to
# CI_EXTRA, which CI runs with the checks below.
CI_EXTRA :=
-include flow/scan.mk
-include flow/verify.mk
-include flow/measure.mk

# CI runs its checks four at a time, and places without timing
ci:
	$(MAKE) -j4 GPL_TIMING_DRIVEN=0 ci-checks

CI_CHECKS := signoff-design check-floorplan check-floorplan-bad check-clock-gates-bad early-strip early-top $(CI_EXTRA)
ci-checks: $(CI_CHECKS)

ci-list:
	@echo $(CI_CHECKS)
