# Implementation flow of ibc_pipe and ibc_top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
LEVELS := ibc_pipe ibc_top

.PHONY: all kit flow ci-flow check-floorplan bump-sources $(LEVELS) FORCE
all: flow
flow: ibc_pipe-place ibc_top-place

# RTL of a level, from its design description
DESIGNS ?= designs
rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGNS)/$(1).json"))["files"]))')

# Stamps. A stamp holds the digest of a stage's inputs and is rewritten only when that
# digest changes, so a stage is redone when the content of its inputs changes and not
# when a fresh checkout renews their dates. A stage's stamp takes in the stamp of the
# stage before it.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(STAMP_SETTINGS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Derived kit files
kit: build/kit/kit.done
build/kit/kit.hash: FORCE flow/kit.tcl
	$(stamp)
build/kit/kit.done: build/kit/kit.hash
	tclsh flow/kit.tcl build/kit

# A level above a hardened block reads the block's views from its final database. An early
# run of the top can take them from the placed block instead (make BLOCK_VIEWS=abstract).
export BLOCK_VIEWS ?= views

# Per level: macros read from the kit, hardened blocks below it and their black boxes
ibc_pipe_MACROS := fakeram_256x64
ibc_pipe_BLOCKS :=
ibc_top_MACROS := fakeram7_2048x39
ibc_top_BLOCKS := ibc_pipe
# The black box's RTL is read for its ports, so its own macros must be known there too.
ibc_pipe_SYNTH_MACROS := $(ibc_pipe_MACROS)
ibc_top_SYNTH_MACROS := $(ibc_top_MACROS) $(ibc_pipe_MACROS)

# One OpenROAD stage: $(call openroad_stage,LEVEL,STAGE,SCRIPT)
openroad_command = mkdir -p build/$(1)/logs && echo "$(1): $(2)" \
	&& $(4) LEVEL=$(1) MACROS="$($(1)_MACROS)" BLOCKS="$($(1)_BLOCKS)" \
	  $(OPENROAD) $(3) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }
define openroad_stage
	@$(call openroad_command,$(1),$(2),$(3))
endef
define newline


endef

define level_rules
$(1)_RTL := $$(call rtl_files,$(1))
$(1)_SETTINGS := flow/load.tcl flow/$(1)/settings.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
$(1)_BLOCK_STAMPS := $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/$$(BLOCK_VIEWS).hash)
$(1)_BLOCK_VIEWS := $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/$$(BLOCK_VIEWS)/$$(block).lef)

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-gplace $(1)-place
$(1): $(1)-place
$(1)-synth: build/$(1)/synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-scan: build/$(1)/3_scan.odb
$(1)-pdn: build/$(1)/4_pdn.odb
$(1)-gplace: build/$(1)/5_1_gplace.odb
$(1)-place: build/$(1)/5_2_place.odb

build/$(1)/synth.hash: private STAMP_SETTINGS = $(1) $$($(1)_SYNTH_MACROS) / $$($(1)_BLOCKS)
build/$(1)/synth.hash: FORCE build/kit/kit.hash flow/synth.tcl flow/abc.script $(DESIGNS)/$(1).json $$($(1)_RTL)
	$$(stamp)
build/$(1)/synth.v: build/$(1)/synth.hash | build/kit/kit.done
	@mkdir -p build/$(1)/logs
	@echo "$(1): synth"
	@LEVEL=$(1) MACROS="$$($(1)_SYNTH_MACROS)" BLACKBOXES="$$($(1)_BLOCKS)" RTL="$$($(1)_RTL)" \
	  $(YOSYS) -l build/$(1)/logs/synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -n 30 build/$(1)/logs/synth.log; exit 1; }

build/$(1)/floorplan.hash: FORCE build/$(1)/synth.hash $$($(1)_BLOCK_STAMPS) $$($(1)_SETTINGS) flow/$(1)/floorplan.tcl
	$$(stamp)
build/$(1)/2_floorplan.odb: build/$(1)/floorplan.hash | build/$(1)/synth.v $$($(1)_BLOCK_VIEWS)
	$$(call openroad_stage,$(1),floorplan,flow/$(1)/floorplan.tcl)

build/$(1)/scan.hash: FORCE build/$(1)/floorplan.hash flow/scan_replace.tcl
	$$(stamp)
build/$(1)/3_scan.odb: build/$(1)/scan.hash | build/$(1)/2_floorplan.odb
	$$(call openroad_stage,$(1),scan,flow/scan_replace.tcl)

build/$(1)/pdn.hash: FORCE build/$(1)/scan.hash flow/$(1)/pdn.tcl
	$$(stamp)
build/$(1)/4_pdn.odb: build/$(1)/pdn.hash | build/$(1)/3_scan.odb
	$$(call openroad_stage,$(1),pdn,flow/$(1)/pdn.tcl)

build/$(1)/gplace.hash: FORCE build/$(1)/pdn.hash flow/global_place.tcl flow/scan_stitch.tcl
	$$(stamp)
build/$(1)/5_1_gplace.odb: build/$(1)/gplace.hash | build/$(1)/4_pdn.odb
	$$(call openroad_stage,$(1),gplace,flow/global_place.tcl)

build/$(1)/place.hash: FORCE build/$(1)/gplace.hash flow/place.tcl flow/port_registers.tcl flow/row_repeaters.tcl flow/scan_enable_tree.tcl
	$$(stamp)
build/$(1)/5_2_place.odb: build/$(1)/place.hash | build/$(1)/5_1_gplace.odb
	$$(call openroad_stage,$(1),place,flow/place.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Abstract of the placed pipe for the top: LEF and Liberty at each corner
build/ibc_pipe/abstract.hash: FORCE build/ibc_pipe/place.hash flow/abstract.tcl
	$(stamp)
build/ibc_pipe/abstract/ibc_pipe.lef: build/ibc_pipe/abstract.hash | build/ibc_pipe/5_2_place.odb
	@$(foreach corner,slow typical fast,$(call openroad_command,ibc_pipe,abstract_$(corner),flow/abstract.tcl,CORNERS=$(corner))$(newline))

# Continuous integration: the pipe through global placement, held to its floorplan and
# scan targets, and the early sign-off of both levels. The top's is judged with the views
# of the placed pipe.
ci-flow: build/ibc_pipe/5_1_gplace.odb build/ibc_pipe/abstract/ibc_pipe.lef build/ibc_top/synth.v
	LEVEL=ibc_pipe DATABASE=build/ibc_pipe/5_1_gplace.odb $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/ibc_pipe.toml --early build/ibc_pipe/5_1_gplace.odb
	signoff run signoff/ibc_top.toml --early build/ibc_top/synth.v -D pipe_views=abstract

check-floorplan: build/ibc_pipe/5_2_place.odb build/ibc_top/5_2_place.odb
	LEVEL=ibc_pipe DATABASE=build/ibc_pipe/5_2_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=ibc_top DATABASE=build/ibc_top/5_2_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The top's bump feed points for both of its sign-off configurations, from its power grid
bump-sources: build/ibc_top/4_pdn.odb
	$(OPENROAD) scripts/bump_sources.tcl

# Pictures of the placed levels for the run records
runs/%_placed.png: build/%/5_2_place.odb flow/image.tcl
	LEVEL=$* IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > build/$*/logs/image.log 2>&1

# Clock tree to hand-off views, per level. Each stage's stamp takes in the one before, so
# a change in the RTL, the settings or any stage's script redoes the stages after it. The
# clock network is reported at the typical corner too, where ASAP7's clock-pin slew is judged.
# At a level named here the routed repair is followed by the launch skew stage
# (flow/launch_skew.tcl). The repair's database and extraction are kept under their own names
# (5_6_repair_vt), and the launch skew stage reads them and writes 5_6_repair.odb, which the
# final stage reads at every level. Only the top has registers whose late clock the stage
# answers; the pipe's stages and stamps are as they were.
LAUNCH_SKEW_LEVELS := ibc_top
$(foreach level,$(LEVELS),$(eval $(level)_REPAIRED := $(if $(filter $(level),$(LAUNCH_SKEW_LEVELS)),5_6_repair_vt,5_6_repair)))

define route_rules
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-repair $(1)-final $(1)-views
$(1)-cts: build/$(1)/5_3_cts.odb
$(1)-grt: build/$(1)/5_4_grt.odb
$(1)-route: build/$(1)/5_5_route.odb
$(1)-repair: build/$(1)/$$($(1)_REPAIRED).odb
$(1)-final: build/$(1)/6_final.odb
$(1)-views: build/$(1)/views/$(1).lef

build/$(1)/cts.hash: FORCE build/$(1)/place.hash flow/cts.tcl flow/scan_reorder.tcl flow/hold_mend.tcl flow/reports.tcl flow/clock_report.tcl
	$$(stamp)
build/$(1)/5_3_cts.odb: build/$(1)/cts.hash | build/$(1)/5_2_place.odb
	$$(call openroad_stage,$(1),cts,flow/cts.tcl)
	@$$(foreach corner,typical slow,$$(call openroad_command,$(1),cts_clock_$$(corner),flow/clock_report.tcl,CORNERS=$$(corner) CHECKPOINT=5_3_cts PARASITICS=placement)$$(newline))

build/$(1)/grt.hash: FORCE build/$(1)/cts.hash flow/grt.tcl flow/hold_mend.tcl
	$$(stamp)
build/$(1)/5_4_grt.odb: build/$(1)/grt.hash | build/$(1)/5_3_cts.odb
	@$$(call openroad_command,$(1),grt,flow/grt.tcl,QT_QPA_PLATFORM=offscreen)

build/$(1)/route.hash: FORCE build/$(1)/grt.hash flow/drt.tcl flow/extract.tcl
	$$(stamp)
build/$(1)/5_5_route.odb: build/$(1)/route.hash | build/$(1)/5_4_grt.odb
	$$(call openroad_stage,$(1),route,flow/drt.tcl)

build/$(1)/repair.hash: FORCE build/$(1)/route.hash flow/route_repair.tcl flow/route_repair_vt.tcl flow/targeted_repair.tcl flow/vt_swap.tcl flow/incremental_route.tcl flow/drt_session.tcl flow/release_pins.tcl flow/release_off_access.py flow/extract.tcl flow/extract_checkpoint.tcl
	$$(stamp)
build/$(1)/$$($(1)_REPAIRED).odb: build/$(1)/repair.hash | build/$(1)/5_5_route.odb
	$$(call openroad_stage,$(1),repair,flow/route_repair.tcl)
	$$(if $$(filter $(1),$$(LAUNCH_SKEW_LEVELS)),@mv build/$(1)/5_6_repair.odb build/$(1)/5_6_repair_vt.odb \
	  && cp build/$(1)/5_6_repair_routed.spef build/$(1)/5_6_repair_vt.spef)

build/$(1)/final.hash: FORCE build/$(1)/$$(if $$(filter $(1),$$(LAUNCH_SKEW_LEVELS)),skew,repair).hash flow/finish.tcl flow/extract.tcl flow/stream.py
	$$(stamp)
build/$(1)/6_final.odb: build/$(1)/final.hash | build/$(1)/5_6_repair.odb
	$$(call openroad_stage,$(1),final,flow/finish.tcl)
	@$$(foreach corner,typical slow fast,$$(call openroad_command,$(1),final_clock_$$(corner),flow/clock_report.tcl,CORNERS=$$(corner) CHECKPOINT=6_final PARASITICS=spef)$$(newline))

build/$(1)/views.hash: FORCE build/$(1)/final.hash flow/abstract.tcl
	$$(stamp)
build/$(1)/views/$(1).lef: build/$(1)/views.hash | build/$(1)/6_final.odb
	@$$(foreach corner,slow typical fast,$$(call openroad_command,$(1),views_$$(corner),flow/abstract.tcl,CORNERS=$$(corner) CHECKPOINT=6_final)$$(newline))
endef
$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

define launch_skew_rules
.PHONY: $(1)-skew
$(1)-skew: build/$(1)/5_6_repair.odb
build/$(1)/skew.hash: FORCE build/$(1)/repair.hash flow/launch_skew.tcl
	$$(stamp)
build/$(1)/5_6_repair.odb: build/$(1)/skew.hash | build/$(1)/5_6_repair_vt.odb
	$$(call openroad_stage,$(1),skew,flow/launch_skew.tcl)
endef
$(foreach level,$(LAUNCH_SKEW_LEVELS),$(eval $(call launch_skew_rules,$(level))))

FORCE:
include mk/verify.mk mk/signoff.mk mk/own_checks_sim.mk mk/own_checks_sta.mk mk/eco.mk
