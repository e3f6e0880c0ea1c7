# clu_top targets, included by the root Makefile

TOP_DIR := build/clu_top
TOP_STAGE_TCL := flow/clu_top/setup.tcl $(wildcard flow/common/*.tcl)
# The shared scripts and the strip's views that every later stage reads,
# so that a change there redoes the stage even where the database before it
# is unchanged (the floorplan comes out the same with new strip timing)
TOP_SESSION_TCL := flow/clu_top/setup.tcl flow/common/platform.tcl flow/common/checks.tcl
STRIP_VIEWS := $(STRIP_DIR)/clu_strip.lef $(STRIP_DIR)/clu_strip_slow.lib $(STRIP_DIR)/clu_strip_fast.lib
SRAM_LIBS := $(foreach name,$(SRAMS),$(PLATFORM_DIR)/$(name)_TT_1p8V_25C.lib)

.PHONY: picture picture-strip-routed top-eco top-synth top-floorplan top-global_place top-place top-cts top-global_route top-route top-finish early-top clean-top

# Synthesis, with the strips as black boxes
$(eval $(call stamp_rule,$(STAMP_DIR)/top_synth.sha,$(TOP_RTL) flow/synth/synth.tcl flow/synth/cell_count.tcl $(SRAM_VIEWS)))
$(TOP_DIR)/1_synth.v: $(STAMP_DIR)/top_synth.sha
	@mkdir -p $(TOP_DIR)/logs
	BLOCK=clu_top BUILD_DIR=$(TOP_DIR) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACK_BOXES=clu_strip \
	  SYNTH_MACRO_LIBS="$(SRAM_LIBS)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(YOSYS) -q -l $(TOP_DIR)/logs/1_synth.log -c flow/synth/synth.tcl
	tclsh flow/synth/cell_count.tcl $(TOP_DIR)/reports/synth_stat.txt | tee $(TOP_DIR)/reports/synth_cells.txt

# Layout stages
$(eval $(call stamp_rule,$(STAMP_DIR)/top_floorplan.sha,$(TOP_DIR)/1_synth.v $(STRIP_VIEWS) $(SRAM_VIEWS) $(TOP_STAGE_TCL) flow/clu_top/floorplan.tcl flow/clu_top/pins.tcl flow/clu_top/pdn.tcl))
$(TOP_DIR)/2_floorplan.odb: $(STAMP_DIR)/top_floorplan.sha
	$(call openroad_stage,clu_top,floorplan)

$(eval $(call stamp_rule,$(STAMP_DIR)/top_global_place.sha,$(TOP_DIR)/2_floorplan.odb $(TOP_SESSION_TCL) $(STRIP_VIEWS) constraints/clu_top_func.sdc flow/clu_top/global_place.tcl))
$(TOP_DIR)/3_1_gpl.odb: $(STAMP_DIR)/top_global_place.sha
	$(call openroad_stage,clu_top,global_place)

$(eval $(call stamp_rule,$(STAMP_DIR)/top_place.sha,$(TOP_DIR)/3_1_gpl.odb $(TOP_SESSION_TCL) $(STRIP_VIEWS) flow/clu_top/place.tcl flow/clu_top/grt_layers.tcl flow/common/routing.tcl))
$(TOP_DIR)/3_place.odb: $(STAMP_DIR)/top_place.sha
	$(call openroad_stage,clu_top,place)

$(eval $(call stamp_rule,$(STAMP_DIR)/top_cts.sha,$(TOP_DIR)/3_place.odb $(TOP_SESSION_TCL) $(STRIP_VIEWS) flow/clu_top/cts.tcl))
# Hold is repaired one corner a session (see cts.tcl)
$(TOP_DIR)/4_cts.odb: $(STAMP_DIR)/top_cts.sha
	$(call openroad_stage,clu_top,cts)
	$(call corner_sessions,clu_top,cts,HOLD_CORNER,fast slow,cts_hold)

$(eval $(call stamp_rule,$(STAMP_DIR)/top_global_route.sha,$(TOP_DIR)/4_cts.odb $(TOP_SESSION_TCL) $(STRIP_VIEWS) flow/clu_top/global_route.tcl flow/clu_top/grt_layers.tcl flow/common/routing.tcl))
$(TOP_DIR)/5_1_grt.odb: $(STAMP_DIR)/top_global_route.sha
	$(call openroad_stage,clu_top,global_route)

$(eval $(call stamp_rule,$(STAMP_DIR)/top_route.sha,$(TOP_DIR)/5_1_grt.odb $(TOP_SESSION_TCL) $(STRIP_VIEWS) flow/clu_top/route.tcl flow/clu_top/grt_layers.tcl flow/common/routing.tcl))
$(TOP_DIR)/5_route.odb: $(STAMP_DIR)/top_route.sha
	$(call openroad_stage,clu_top,route)

# ECO rounds on the routed design (see eco.tcl)
# Before each round the source database is finished and extracted one
# corner a session, for the parasitics the round reads.
#   5_3_eco  hold at both corners, clk_ctrl aside
#   5_4_eco  antennas and clk_ctrl's hold, the fast corner alone
#   5_5_eco  antennas, slew and hold at both corners, on the strip's views
#   5_6_eco  slew and hold again, on the parasitics of the nets 5_5 made
# The router lost the access point of a RESET_B pin of the join engine's
# tag registers in R29's third trial (tag[39]) and in R30's round 5_5
# (tag[11]), DRT-1231, so the nets round every tag register are rerouted
# too.
TOP_ECO_EXTRA_PREFIXES := u_join.u_engine.tag\[
# The rounds' steps stand in this file, so it is an input of theirs too.
TOP_ECO_TCL := $(TOP_SESSION_TCL) flow/clu_top/finish.tcl flow/clu_top/eco.tcl flow/common/eco.tcl flow/clu_top.mk

# $(1) source stage, $(2) target stage, $(3) corners, $(4) steps
define top_eco_round
	BLOCK=clu_top BUILD_DIR=$(TOP_DIR) THREADS=$(THREADS) FINISH_SOURCE=$(1).odb \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/clu_top/finish.tcl 2>&1 | tee $(TOP_DIR)/logs/finish_$(1).log
	$(call corner_sessions,clu_top,finish,REPORT_CORNER,$(3),finish_$(1))
	BLOCK=clu_top BUILD_DIR=$(TOP_DIR) THREADS=$(THREADS) ECO_SOURCE=$(1).odb ECO_TARGET=$(2).odb \
	  ECO_CORNERS='$(3)' ECO_STEPS='$(4)' ECO_EXTRA_PREFIXES='$(TOP_ECO_EXTRA_PREFIXES)' \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/clu_top/eco.tcl 2>&1 | tee $(TOP_DIR)/logs/eco_$(2).log
endef

$(eval $(call stamp_rule,$(STAMP_DIR)/top_eco.sha,$(TOP_DIR)/5_route.odb $(TOP_ECO_TCL)))
$(TOP_DIR)/5_3_eco.odb: $(STAMP_DIR)/top_eco.sha
	$(call top_eco_round,5_route,5_3_eco,slow fast,hold)

$(eval $(call stamp_rule,$(STAMP_DIR)/top_eco_4.sha,$(TOP_DIR)/5_3_eco.odb $(TOP_ECO_TCL)))
$(TOP_DIR)/5_4_eco.odb: $(STAMP_DIR)/top_eco_4.sha
	$(call top_eco_round,5_3_eco,5_4_eco,fast,antennas hold_ctrl)

$(eval $(call stamp_rule,$(STAMP_DIR)/top_eco_5.sha,$(TOP_DIR)/5_4_eco.odb $(STRIP_VIEWS) $(TOP_ECO_TCL)))
$(TOP_DIR)/5_5_eco.odb: $(STAMP_DIR)/top_eco_5.sha
	$(call top_eco_round,5_4_eco,5_5_eco,slow fast,antennas design hold)

$(eval $(call stamp_rule,$(STAMP_DIR)/top_eco_6.sha,$(TOP_DIR)/5_5_eco.odb $(TOP_ECO_TCL)))
$(TOP_DIR)/5_6_eco.odb: $(STAMP_DIR)/top_eco_6.sha
	$(call top_eco_round,5_5_eco,5_6_eco,slow fast,design hold)

$(eval $(call stamp_rule,$(STAMP_DIR)/top_finish.sha,$(TOP_DIR)/5_6_eco.odb $(TOP_SESSION_TCL) flow/clu_top/finish.tcl))
# Parasitics and final timing one corner a session (see finish.tcl)
$(TOP_DIR)/6_final.odb: $(STAMP_DIR)/top_finish.sha
	BLOCK=clu_top BUILD_DIR=$(TOP_DIR) THREADS=$(THREADS) FINISH_SOURCE=5_6_eco.odb \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/clu_top/finish.tcl 2>&1 | tee $(TOP_DIR)/logs/finish.log
	$(call corner_sessions,clu_top,finish,REPORT_CORNER,slow fast,finish)

# GDS: the DEF merged with the cells', SRAMs' and strip's layouts
# The technology file lists its LEFs relative to the DEF's folder, so it is
# written next to the DEF.
TOP_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach name,$(SRAMS),$(PLATFORM_DIR)/$(name).lef) $(STRIP_DIR)/clu_strip.lef
TOP_GDS_IN := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
  $(foreach name,$(SRAMS),$(SRAM_DIR)/gds/$(name).gds) $(STRIP_DIR)/6_final.gds

$(eval $(call stamp_rule,$(STAMP_DIR)/top_gds.sha,$(TOP_DIR)/6_final.odb $(STRIP_DIR)/6_final.gds))
$(TOP_DIR)/6_final.gds: $(STAMP_DIR)/top_gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(TOP_DIR)/clu_top.lyt --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(abspath $(TOP_DIR)) --use-relative-paths
	klayout -zz -rd design_name=clu_top -rd in_def=$(TOP_DIR)/6_final.def -rd in_files="$(TOP_GDS_IN)" \
	  -rd seal_file="" -rd tech_file=$(TOP_DIR)/clu_top.lyt -rd layer_map="" -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_DIR)/logs/6_gds.log

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-global_place: $(TOP_DIR)/3_1_gpl.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-global_route: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/5_6_eco.odb
top-finish: $(TOP_DIR)/6_final.gds

# Constraints and taps of the top, before any layout
early-top: $(TOP_DIR)/1_synth.v
	@mkdir -p $(TOP_DIR)/logs
	$(SIGNOFF) run signoff/clu_top.toml --early $(TOP_DIR)/1_synth.v 2>&1 | tee $(TOP_DIR)/logs/early.log
	tail -1 $(TOP_DIR)/logs/early.log | grep -q 'SIGNOFF PARTIAL'

clean-top:
	rm -rf $(TOP_DIR)

# Layout picture of the placed top, committed as doc/layout_top_placed.png
PYTHON_EXE ?= python3
picture: $(TOP_DIR)/3_place.odb $(STRIP_DIR)/clu_strip.lef scripts/layout_picture.tcl scripts/layout_picture.py
	PICTURE_ODB=$(TOP_DIR)/3_place.odb PICTURE_DEF=$(TOP_DIR)/3_place.def \
	  $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1
	PICTURE_DEF=$(TOP_DIR)/3_place.def PICTURE_PNG=doc/layout_top_placed.png PICTURE_LEFS="$(abspath $(TOP_LEFS))" \
	  $(PYTHON_EXE) scripts/layout_picture.py >> $(TOP_DIR)/logs/picture.log 2>&1

# Picture of the routed strip's metal (met4, met2, then met3 on top), from
# its GDS, committed as doc/layout_strip_routed.png. The GDS is read as it
# stands, so that a stale stamp does not rebuild the strip.
picture-strip-routed: scripts/gds_picture.py
	PICTURE_GDS=$(STRIP_DIR)/6_final.gds PICTURE_PNG=doc/layout_strip_routed.png \
	  PICTURE_LAYERS="71/20 #e8c050 69/20 #e07070 70/20 #60b060" $(PYTHON_EXE) scripts/gds_picture.py
