# Late kit update: the updated kit, each level's ECO on its final database, the pipe's
# updated views for the top, and the ECO sign-off runs

.PHONY: kit-update kit-update-check eco eco-views ibc_pipe-eco ibc_top-eco signoff-ibc_pipe_eco signoff-ibc_top_eco
kit-update: build/kit_update/kit_update.done
eco: ibc_top-eco
eco-views: build/ibc_pipe/eco/views/ibc_pipe.lef
ECO_THREADS ?= 4

# The derived kit is checked against the installed one each time it is made and again before
# every ECO, so a kit changed after its derivation also stops the stage.
KIT_UPDATE_CHECK = $(PYTHON) scripts/kit_update_check.py build/kit/lib $(FLOW_HOME)/platforms/asap7 build/kit_update \
  signoff/ibc_pipe_eco.toml signoff/ibc_top_eco.toml
kit-update-check:
	$(KIT_UPDATE_CHECK)

build/kit_update/kit_update.hash: FORCE build/kit/kit.hash flow/kit_update.py scripts/kit_update_check.py
	$(stamp)
build/kit_update/kit_update.done: build/kit_update/kit_update.hash | build/kit/kit.done
	$(PYTHON) flow/kit_update.py build/kit/lib $(FLOW_HOME)/platforms/asap7 build/kit_update | tee build/kit_update/kit_update.log
	$(KIT_UPDATE_CHECK) | tee build/kit_update/kit_update_check.log
	@touch $@

# The ECO of a level starts from its final database and reads the updated views of the
# blocks below it. It runs in build/LEVEL/eco, which flow/eco.tcl sets up.
define eco_rules
$(1)-eco: build/$(1)/eco/6_final.odb

build/$(1)/eco.hash: FORCE build/$(1)/final.hash build/kit_update/kit_update.hash flow/eco.tcl flow/eco_extract.tcl flow/eco_vt.tcl \
  flow/eco_port_skew.tcl flow/eco_changes.tcl flow/targeted_repair.tcl flow/vt_swap.tcl flow/extract.tcl flow/incremental_route.tcl \
  $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/eco_views.hash)
	$$(stamp)
build/$(1)/eco/6_final.odb: build/$(1)/eco.hash | build/$(1)/6_final.odb build/kit_update/kit_update.done \
  $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/eco/views/$$(block).lef)
	@mkdir -p build/$(1)/logs && $$(KIT_UPDATE_CHECK) > build/$(1)/logs/eco_kit_check.log 2>&1 \
	  || { grep -E '^FAIL|^kit update check' build/$(1)/logs/eco_kit_check.log; exit 1; }
	@$$(call openroad_command,$(1),eco,flow/eco.tcl,BLOCK_VIEWS=views THREADS=$(ECO_THREADS))
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# Views of a level after its ECO, by the flow's own abstract script run in the ECO folder,
# where it finds the updated kit and the ECO database under the usual names. The pipe's feed
# the top's ECO, and both go to the hand-off.
eco_view_command = echo "$(1): eco views $(2)" \
	&& (cd build/$(1)/eco && FLOW_HOME=$(CURDIR)/build/kit_update/flow LEVEL=$(1) \
	  MACROS="$($(1)_MACROS)" BLOCKS="$($(1)_BLOCKS)" BLOCK_VIEWS=views CORNERS=$(2) CHECKPOINT=6_final THREADS=$(ECO_THREADS) \
	  $(OPENROAD) flow/abstract.tcl) > build/$(1)/logs/eco_views_$(2).log 2>&1 \
	|| { tail -n 30 build/$(1)/logs/eco_views_$(2).log; exit 1; }
define eco_view_rules
build/$(1)/eco_views.hash: FORCE build/$(1)/eco.hash flow/abstract.tcl
	$$(stamp)
build/$(1)/eco/views/$(1).lef: build/$(1)/eco_views.hash | build/$(1)/eco/6_final.odb
	@$$(foreach corner,slow typical fast,$$(call eco_view_command,$(1),$$(corner))$$(newline))
endef
$(foreach level,$(LEVELS),$(eval $(call eco_view_rules,$(level))))

# Sign-off of the ECO databases. The top's run reads the pipe's ECO run for its levels check.
signoff-ibc_pipe_eco: build/ibc_pipe/eco/6_final.odb
	@mkdir -p build/so
	signoff run signoff/ibc_pipe_eco.toml -j $(SIGNOFF_JOBS) --out build/so/signoff_ibc_pipe_eco 2>&1 | tee build/so/signoff_ibc_pipe_eco.log
signoff-ibc_top_eco: build/ibc_top/eco/6_final.odb
	@mkdir -p build/so
	signoff run signoff/ibc_top_eco.toml -j $(SIGNOFF_JOBS) --out build/so/signoff_ibc_top_eco 2>&1 | tee build/so/signoff_ibc_top_eco.log

# Each level's ECO instance changes, written into runs/ for the record
.PHONY: eco-changes $(addprefix eco-changes-,$(LEVELS))
eco-changes: $(addprefix eco-changes-,$(LEVELS))
$(addprefix eco-changes-,$(LEVELS)): eco-changes-%: build/%/eco/6_final.odb
	$(PYTHON) scripts/eco_changes.py $* build/$*/eco/changes.tsv runs/eco_changes_$*.txt
