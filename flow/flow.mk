# Implementation flow, included by the top-level Makefile

FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_THREADS ?= 4
FLOW_BUILD ?= build/flow
FLOW_DIR := flow
FLOW_RTL := rtl/rgr_pkg.sv $(filter-out rtl/rgr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
export FLOW_THREADS FLOW_BUILD FLOW_DIR FLOW_RTL
export FLOW_ROOT := $(CURDIR)

OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
ROUTE_THREADS ?= 6
ROUTE_OPENROAD := FLOW_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
PORT := $(FLOW_BUILD)/rgr_port
TOP := $(FLOW_BUILD)/rgr_top
SCRIPTS := $(FLOW_DIR)/scripts
SESSION := $(SCRIPTS)/common.tcl $(FLOW_DIR)/settings/kit.tcl
BACKEND = $(SESSION) $(SCRIPTS)/backend.tcl $(KIT_MENDED)

.PHONY: synth-port place-port cts-port groute-port route-port final-port gds-port views-port views-port-early signoff-port synth-top place-top cts-top groute-top route-top final-top gds-top signoff-top flow-ci FORCE
FORCE:

# Stage stamps: a stage runs again only when the content of an input changes
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# Run one stage of a level, logging under logs/
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "flow: $(1) $(2)"
	FLOW_LEVEL=$(1) $(3) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 || (tail -n 30 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1)
endef

# Unpacked Liberty for synthesis
KIT_LIBS := $(foreach vt,L R SL,$(foreach corner,SS TT FF,$(foreach group,AO_$(vt)VT_$(corner)_nldm_211120 INVBUF_$(vt)VT_$(corner)_nldm_220122 OA_$(vt)VT_$(corner)_nldm_211120 SIMPLE_$(vt)VT_$(corner)_nldm_211120,$(FLOW_BUILD)/kit/asap7sc7p5t_$(group).lib)))
$(FLOW_BUILD)/kit/%.lib: $(FLOW_KIT)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

# Stages of one level: $(1) level, $(2) extra inputs of floorplan and later stages
define level_stages
$(FLOW_BUILD)/$(1)/synth.stamp: $(FLOW_RTL) $(SCRIPTS)/synth.tcl $(SCRIPTS)/abc.script $(FLOW_DIR)/settings/kit.tcl $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/synth.tcl FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/synth.stamp | $(KIT_LIBS)
	$$(call run_stage,$(1),1_synth,yosys -c $(SCRIPTS)/synth.tcl)

$(FLOW_BUILD)/$(1)/floorplan.stamp: $(FLOW_BUILD)/$(1)/1_synth.v $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/pin_slots.tcl $(SESSION) $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(wildcard $(FLOW_DIR)/$(1)/pins.tcl $(FLOW_DIR)/$(1)/macros.tcl) constraints/$(1).func.sdc $(2) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan.stamp
	$$(call run_stage,$(1),2_floorplan,$(OPENROAD) $(SCRIPTS)/floorplan.tcl)

$(FLOW_BUILD)/$(1)/pdn.stamp: $(FLOW_BUILD)/$(1)/2_floorplan.odb $(SCRIPTS)/pdn.tcl $(SESSION) $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/pdn.tcl FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/3_pdn.odb: $(FLOW_BUILD)/$(1)/pdn.stamp
	$$(call run_stage,$(1),3_pdn,$(OPENROAD) $(SCRIPTS)/pdn.tcl)

$(FLOW_BUILD)/$(1)/scan.stamp: $(FLOW_BUILD)/$(1)/3_pdn.odb $(SCRIPTS)/scan.tcl $(SESSION) $(FLOW_DIR)/$(1)/level.tcl FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/4_scan.odb: $(FLOW_BUILD)/$(1)/scan.stamp
	$$(call run_stage,$(1),4_scan,$(OPENROAD) $(SCRIPTS)/scan.tcl)

$(FLOW_BUILD)/$(1)/gplace.stamp: $(FLOW_BUILD)/$(1)/4_scan.odb $(SCRIPTS)/gplace.tcl $(SCRIPTS)/scan_stitch.tcl $(SESSION) $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/place.tcl constraints/$(1).func.sdc $(2) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/5_gplace.odb: $(FLOW_BUILD)/$(1)/gplace.stamp
	$$(call run_stage,$(1),5_gplace,$(OPENROAD) $(SCRIPTS)/gplace.tcl)

$(FLOW_BUILD)/$(1)/place.stamp: $(FLOW_BUILD)/$(1)/5_gplace.odb $(SCRIPTS)/place.tcl $(SESSION) $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/place.tcl constraints/$(1).func.sdc $(2) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/6_place.odb: $(FLOW_BUILD)/$(1)/place.stamp
	$$(call run_stage,$(1),6_place,$(OPENROAD) $(SCRIPTS)/place.tcl)

$(FLOW_BUILD)/$(1)/reports.stamp: $(FLOW_BUILD)/$(1)/6_place.odb $(SCRIPTS)/report.tcl $(SCRIPTS)/fillers.tcl $(SCRIPTS)/image.py $(BACKEND) $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/place.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(2) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/reports/place.done: $(FLOW_BUILD)/$(1)/reports.stamp
	$$(call run_stage,$(1),report_func,FLOW_MODE=func FLOW_STAGE=6_place $(OPENROAD) $(SCRIPTS)/report.tcl)
	$$(call run_stage,$(1),report_shift,FLOW_MODE=shift FLOW_STAGE=6_place $(OPENROAD) $(SCRIPTS)/report.tcl)
	$$(call run_stage,$(1),image,$(PYTHON_EXE) $(SCRIPTS)/image.py $(FLOW_BUILD)/$(1)/6_place.def $(FLOW_BUILD)/$(1)/reports/6_place.png $$(LEFS_$(1)))
	@grep -h "GRT-0096\|overflow\|Overflow" $(FLOW_BUILD)/$(1)/logs/*.log > $(FLOW_BUILD)/$(1)/reports/overflow.txt || true
	@touch $$@
endef

# Sequential Liberty for the stages after placement, with the clock gate mended
# The kit conditions the ICG's falling GCLK arc on (ENA) + (!ENA * SE), so a gate
# that case analysis holds open passes no rising edge and its registers go untimed.
KIT_MENDED := $(foreach vt,L R SL,$(foreach corner,SS TT FF,$(FLOW_BUILD)/kit/mended/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
$(FLOW_BUILD)/kit/mended/%.lib: $(FLOW_KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# Stages after placement: $(1) level, $(2) extra inputs
# Each stage reads the level's settings in flow/LEVEL/STAGE.tcl; the stage scripts
# describe the procedures that those files may define.
define level_backend
$(FLOW_BUILD)/$(1)/tree.stamp: $(FLOW_BUILD)/$(1)/6_place.odb $(SCRIPTS)/cts.tcl $(SCRIPTS)/scan_restitch.tcl $(BACKEND) $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/place.tcl $(FLOW_DIR)/$(1)/cts.tcl constraints/$(1).func.sdc $(2) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/7_tree.odb: $(FLOW_BUILD)/$(1)/tree.stamp
	$$(call run_stage,$(1),7_tree,$(OPENROAD) $(SCRIPTS)/cts.tcl)

$(FLOW_BUILD)/$(1)/cts.stamp: $(FLOW_BUILD)/$(1)/7_tree.odb $(SCRIPTS)/cts_repair.tcl $(BACKEND) $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/place.tcl $(FLOW_DIR)/$(1)/cts.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(2) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/7_cts.odb: $(FLOW_BUILD)/$(1)/cts.stamp
	$$(call run_stage,$(1),7_cts_func,FLOW_MODE=func FLOW_FROM=7_tree FLOW_TO=7_cts_func $(OPENROAD) $(SCRIPTS)/cts_repair.tcl)
	$$(call run_stage,$(1),7_cts_shift,FLOW_MODE=shift FLOW_FROM=7_cts_func FLOW_TO=7_cts $(OPENROAD) $(SCRIPTS)/cts_repair.tcl)

$(FLOW_BUILD)/$(1)/groute.stamp: $(FLOW_BUILD)/$(1)/7_cts.odb $(SCRIPTS)/groute.tcl $(BACKEND) $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/place.tcl $(FLOW_DIR)/$(1)/cts.tcl $(FLOW_DIR)/$(1)/route.tcl constraints/$(1).func.sdc $(2) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/8_groute.odb: $(FLOW_BUILD)/$(1)/groute.stamp
	$$(call run_stage,$(1),8_groute,$(OPENROAD) $(SCRIPTS)/groute.tcl)
	@grep -h "GRT-0096\|GRT-0303\|overflow" $(FLOW_BUILD)/$(1)/logs/8_groute.log > $(FLOW_BUILD)/$(1)/reports/groute_overflow.txt || true

$(FLOW_BUILD)/$(1)/route.stamp: $(FLOW_BUILD)/$(1)/8_groute.odb $(SCRIPTS)/route.tcl $(SCRIPTS)/snapshots.tcl $(SCRIPTS)/fillers.tcl $(BACKEND) $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/route.tcl $(wildcard $(FLOW_DIR)/$(1)/droute.tcl) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/9_route.odb: $(FLOW_BUILD)/$(1)/route.stamp
	$$(call run_stage,$(1),9_route,$(ROUTE_OPENROAD) $(SCRIPTS)/route.tcl)

$(FLOW_BUILD)/$(1)/repair.stamp: $(FLOW_BUILD)/$(1)/9_route.odb $(SCRIPTS)/route_repair.tcl $(SCRIPTS)/snapshots.tcl $(BACKEND) $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/route.tcl $(wildcard $(FLOW_DIR)/$(1)/droute.tcl $(FLOW_DIR)/$(1)/repair.tcl $(FLOW_DIR)/$(1)/route_steps.tcl) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/9_repair.odb: $(FLOW_BUILD)/$(1)/repair.stamp
	$$(call run_stage,$(1),9_repair,$(ROUTE_OPENROAD) $(SCRIPTS)/route_repair.tcl)

$(FLOW_BUILD)/$(1)/fill.stamp: $(FLOW_BUILD)/$(1)/9_repair.odb $(SCRIPTS)/fill.tcl $(SCRIPTS)/fillers.tcl $(BACKEND) $(FLOW_DIR)/$(1)/level.tcl FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/10_fill.odb: $(FLOW_BUILD)/$(1)/fill.stamp
	$$(call run_stage,$(1),10_fill,$(OPENROAD) $(SCRIPTS)/fill.tcl)

# The ECO runs three sessions, each a repair and a detailed route: function mode,
# shift mode, and a last one in shift mode that mends what the two left (the level
# may route fewer nets again in it) and passes the database on unchanged when
# nothing fails.
# ECO_HOLD="reason" holds the level's timing ECO back for one build (the stage then
# passes the filled database on, and its report gives the reason); the setting is
# an input of the stage, so changing it runs the stage again
ECO_HOLD ?=
$(FLOW_BUILD)/$(1)/eco_hold.setting: FORCE
	@mkdir -p $$(@D)
	@echo '$$(ECO_HOLD)' > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
$(FLOW_BUILD)/$(1)/eco.stamp: $(FLOW_BUILD)/$(1)/10_fill.odb $(FLOW_BUILD)/$(1)/eco_hold.setting $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/fillers.tcl $(BACKEND) $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/place.tcl $(FLOW_DIR)/$(1)/cts.tcl $(FLOW_DIR)/$(1)/route.tcl $(wildcard $(FLOW_DIR)/$(1)/droute.tcl $(FLOW_DIR)/$(1)/eco.tcl $(FLOW_DIR)/$(1)/route_steps.tcl) constraints/$(1).func.sdc constraints/$(1).shift.sdc $(2) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/11_eco.odb: $(FLOW_BUILD)/$(1)/eco.stamp
	$$(call run_stage,$(1),11_eco_func,FLOW_ECO_HOLD='$$(ECO_HOLD)' FLOW_MODE=func FLOW_FROM=10_fill FLOW_TO=11_eco_func $(OPENROAD) $(SCRIPTS)/eco.tcl)
	$$(call run_stage,$(1),11_eco_func_route,FLOW_MODE=func FLOW_TO=11_eco_func $(ROUTE_OPENROAD) $(SCRIPTS)/eco_route.tcl)
	$$(call run_stage,$(1),11_eco_shift,FLOW_ECO_HOLD='$$(ECO_HOLD)' FLOW_MODE=shift FLOW_FROM=11_eco_func FLOW_TO=11_eco_shift $(OPENROAD) $(SCRIPTS)/eco.tcl)
	$$(call run_stage,$(1),11_eco_shift_route,FLOW_MODE=shift FLOW_TO=11_eco_shift $(ROUTE_OPENROAD) $(SCRIPTS)/eco_route.tcl)
	$$(call run_stage,$(1),11_eco_last,FLOW_ECO_HOLD='$$(ECO_HOLD)' FLOW_ECO_LAST=1 FLOW_MODE=shift FLOW_FROM=11_eco_shift FLOW_TO=11_eco $(OPENROAD) $(SCRIPTS)/eco.tcl)
	$$(call run_stage,$(1),11_eco_last_route,FLOW_ECO_LAST=1 FLOW_MODE=shift FLOW_TO=11_eco $(ROUTE_OPENROAD) $(SCRIPTS)/eco_route.tcl)

$(FLOW_BUILD)/$(1)/final.stamp: $(FLOW_BUILD)/$(1)/11_eco.odb $(SCRIPTS)/final.tcl $(SCRIPTS)/fillers.tcl $(BACKEND) $(FLOW_DIR)/$(1)/level.tcl FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/final.odb: $(FLOW_BUILD)/$(1)/final.stamp
	$$(call run_stage,$(1),final,$(OPENROAD) $(SCRIPTS)/final.tcl)
$(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.v $(FLOW_BUILD)/$(1)/final.spef: $(FLOW_BUILD)/$(1)/final.odb

$(FLOW_BUILD)/$(1)/gds.stamp: $(FLOW_BUILD)/$(1)/final.def $(SCRIPTS)/gds.py $$(LEFS_$(1)) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/gds.stamp
	$$(call run_stage,$(1),gds,GDS_ABSTRACT="$$(GDS_ABSTRACT_$(1))" $(PYTHON_EXE) $(SCRIPTS)/gds.py $(FLOW_BUILD)/$(1)/final.def $$@ $(1) "$$(GDS_$(1))" $$(LEFS_$(1)))

$(FLOW_BUILD)/$(1)/final_reports.stamp: $(FLOW_BUILD)/$(1)/final.odb $(SCRIPTS)/report.tcl $(SCRIPTS)/fillers.tcl $(SCRIPTS)/image.py $(BACKEND) $(FLOW_DIR)/$(1)/level.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/place.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(2) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/reports/final.done: $(FLOW_BUILD)/$(1)/final_reports.stamp
	$$(call run_stage,$(1),report_func_SS,FLOW_MODE=func FLOW_CORNER=SS FLOW_STAGE=final $(OPENROAD) $(SCRIPTS)/report.tcl)
	$$(call run_stage,$(1),report_func_FF,FLOW_MODE=func FLOW_CORNER=FF FLOW_STAGE=final $(OPENROAD) $(SCRIPTS)/report.tcl)
	$$(call run_stage,$(1),report_func_TT,FLOW_MODE=func FLOW_CORNER=TT FLOW_STAGE=final $(OPENROAD) $(SCRIPTS)/report.tcl)
	$$(call run_stage,$(1),report_shift_SS,FLOW_MODE=shift FLOW_CORNER=SS FLOW_STAGE=final $(OPENROAD) $(SCRIPTS)/report.tcl)
	$$(call run_stage,$(1),report_shift_FF,FLOW_MODE=shift FLOW_CORNER=FF FLOW_STAGE=final $(OPENROAD) $(SCRIPTS)/report.tcl)
	$$(call run_stage,$(1),image_final,$(PYTHON_EXE) $(SCRIPTS)/image.py $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/reports/final.png $$(LEFS_$(1)))
	@touch $$@
endef

# Partition views for the top: abstract LEF and one Liberty per corner, from the
# routed database by default. PORT_VIEW_STAGE=6_place gives early views from the
# placed one, which lack the clock tree. PORT_VIEW_DIR names a fixed set of views
# instead, which the top's stages then take as they are, without rebuilding the
# partition.
PORT_VIEW_STAGE ?= final
PORT_VIEW_DIR ?= $(PORT)/views
export FLOW_VIEWS := $(if $(filter $(PORT)/views,$(PORT_VIEW_DIR)),,$(abspath $(PORT_VIEW_DIR)))
PORT_VIEWS := $(PORT_VIEW_DIR)/rgr_port.lef $(PORT_VIEW_DIR)/rgr_port.SS.lib $(PORT_VIEW_DIR)/rgr_port.FF.lib $(PORT_VIEW_DIR)/rgr_port.TT.lib

$(eval $(call level_stages,rgr_port,))
$(eval $(call level_stages,rgr_top,$(PORT_VIEWS)))
$(eval $(call level_backend,rgr_port,))
$(eval $(call level_backend,rgr_top,$(PORT_VIEWS)))

# Write each corner's view in a session of its own, since with several corners
# loaded the fast view takes the slow delays. Views of the final stage read its
# parasitics, which the stamp names as a target of their own, so that the views are
# stamped once, after the final stage has written them.
ifeq ($(PORT_VIEW_DIR),$(PORT)/views)
$(PORT)/views.stamp: $(PORT)/$(PORT_VIEW_STAGE).odb $(if $(filter final,$(PORT_VIEW_STAGE)),$(PORT)/final.spef) $(SCRIPTS)/abstract.tcl $(SESSION) $(FLOW_DIR)/rgr_port/level.tcl constraints/rgr_port.func.sdc FORCE
	$(stamp)
$(PORT)/views/rgr_port.SS.lib: $(PORT)/views.stamp
	$(call run_stage,rgr_port,views_SS,FLOW_VIEW=1 FLOW_CORNER=SS FLOW_STAGE=$(PORT_VIEW_STAGE) $(OPENROAD) $(SCRIPTS)/abstract.tcl)
$(PORT)/views/rgr_port.lef: $(PORT)/views/rgr_port.SS.lib
$(PORT)/views/rgr_port.%.lib: $(PORT)/views.stamp
	$(call run_stage,rgr_port,views_$*,FLOW_VIEW=1 FLOW_CORNER=$* FLOW_STAGE=$(PORT_VIEW_STAGE) $(OPENROAD) $(SCRIPTS)/abstract.tcl)
endif

# Early partition views from the tree stage, so that the top's tree and routing can
# start before the partition is routed. They time the partition's own tree from
# estimated parasitics; the top's final timing uses the routed views.
PORT_EARLY_VIEWS ?= $(FLOW_BUILD)/views_cts
views-port-early: $(PORT)/7_cts.odb
	@mkdir -p $(PORT_EARLY_VIEWS)
	$(call run_stage,rgr_port,views_early_SS,FLOW_VIEW=1 FLOW_VIEW_OUT=$(abspath $(PORT_EARLY_VIEWS)) FLOW_CORNER=SS FLOW_STAGE=7_cts $(OPENROAD) $(SCRIPTS)/abstract.tcl)
	$(call run_stage,rgr_port,views_early_FF,FLOW_VIEW=1 FLOW_VIEW_OUT=$(abspath $(PORT_EARLY_VIEWS)) FLOW_CORNER=FF FLOW_STAGE=7_cts $(OPENROAD) $(SCRIPTS)/abstract.tcl)
	$(call run_stage,rgr_port,views_early_TT,FLOW_VIEW=1 FLOW_VIEW_OUT=$(abspath $(PORT_EARLY_VIEWS)) FLOW_CORNER=TT FLOW_STAGE=7_cts $(OPENROAD) $(SCRIPTS)/abstract.tcl)

# LEFs for pictures and GDS, and the layouts that the GDS merges
KIT_LEFS := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(FLOW_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEFS_rgr_port := $(KIT_LEFS)
LEFS_rgr_top := $(KIT_LEFS) $(FLOW_KIT)/lef/fakeram7_256x256.lef $(FLOW_KIT)/lef/fakeram_256x64.lef $(PORT_VIEW_DIR)/rgr_port.lef
GDS_rgr_port := $(KIT_GDS)
GDS_rgr_top := $(KIT_GDS) $(PORT)/final.gds

# The kit ships no layout for the fakeram macros, so the top's GDS keeps their
# LEF abstracts; every other cell must have a layout
GDS_ABSTRACT_rgr_top := fakeram7_256x256 fakeram_256x64

# Targets
synth-port: $(PORT)/1_synth.v
place-port: $(PORT)/reports/place.done
cts-port: $(PORT)/7_cts.odb
groute-port: $(PORT)/8_groute.odb
route-port: $(PORT)/9_repair.odb
final-port: $(PORT)/final.odb $(PORT)/reports/final.done
gds-port: $(PORT)/final.gds
views-port: $(PORT_VIEWS)

# Sign-off of the routed partition, every check in both modes
signoff-port: $(PORT)/final.odb $(PORT)/final.gds
	signoff run signoff/rgr_port.toml -j $(FLOW_THREADS) --out build/signoff/port
synth-top: $(TOP)/1_synth.v
place-top: $(TOP)/reports/place.done
cts-top: $(TOP)/7_cts.odb
groute-top: $(TOP)/8_groute.odb
route-top: $(TOP)/9_repair.odb
final-top: $(TOP)/final.odb $(TOP)/reports/final.done
gds-top: $(TOP)/final.gds

# Sign-off of the routed top, every check in both modes
signoff-top: $(TOP)/final.odb $(TOP)/final.gds
	signoff run signoff/rgr_top.toml -j $(FLOW_THREADS) --out build/signoff/top

# CI: the partition through global placement, then its checks
flow-ci: $(PORT)/5_gplace.odb
	$(call run_stage,rgr_port,ci_checks,FLOW_STAGE=5_gplace $(OPENROAD) $(SCRIPTS)/ci_checks.tcl)
	@if grep -n "STA-[0-9]*\] .*not found" $(PORT)/logs/2_floorplan.log $(PORT)/logs/5_gplace.log $(PORT)/logs/ci_checks.log; then echo "flow: a constraint matches nothing"; exit 1; fi
	@cat $(PORT)/reports/ci_checks.txt

# Leave the including Makefile's default goal alone
.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
