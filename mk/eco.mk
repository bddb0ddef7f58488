# LATE ECO
# The frozen design stays as committed. The ECO's RTL, model and bench changes
# are patches in eco/, applied here to a copy of the sources, which the ECO's
# synthesis, bench and sign-off read.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco_copied := rtl tb model tests macros cells

.PHONY: eco-src eco-synth

$(ECO_DIR)/src.sha256: FORCE
	@mkdir -p $(@D)
	@{ find $(eco_copied) -type f -not -name "*.pyc" | sort | xargs sha256sum; sha256sum $(ECO_PATCHES) mk/eco.mk; } > $@.new
	@$(call update_stamp,$@)

# The patches apply in name order. A patch that does not apply cleanly stops the build. The
# copy is made beside the old one and then takes its place.
# The bench reads its cases by a path from the project's root, which is
# pointed at the copy's regenerated cases.
$(ECO_SRC)/applied: $(ECO_DIR)/src.sha256
	@echo "eco: applying $(ECO_PATCHES)"
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r $(eco_copied) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).new -p1 --forward --no-backup-if-mismatch -s < $$patch \
	    || { echo "eco: $$patch does not apply"; rm -rf $(ECO_SRC).new; exit 1; }; \
	done
	@cd $(ECO_SRC).new && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py --out tests/cases > /dev/null
	@sed -i 's#"tests/cases/"#"$(ECO_SRC)/tests/cases/"#' $(ECO_SRC).new/tb/rrp_tb.sv
	@grep -q '"$(ECO_SRC)/tests/cases/"' $(ECO_SRC).new/tb/rrp_tb.sv || { echo "eco: the bench's case folder was not found"; exit 1; }
	@touch $(ECO_SRC).new/applied
	@rm -rf $(ECO_SRC).old
	@if [ -d $(ECO_SRC) ]; then mv $(ECO_SRC) $(ECO_SRC).old; fi
	@mv $(ECO_SRC).new $(ECO_SRC)
	@rm -rf $(ECO_SRC).old

eco-src: $(ECO_SRC)/applied

# SYNTHESIS OF THE PATCHED LANE
eco_lane_sources = $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(synth_sources_rrp_lane))

$(ECO_DIR)/rrp_lane/synth/inputs.sha256: $(ECO_SRC)/applied FORCE
	@mkdir -p $(@D)
	@{ $(tool_versions); sha256sum $(eco_lane_sources) constraints/rrp_lane.sdc tools/synth.tcl \
	    $(SIGNOFF_SDC_DIR)/sdc.tcl | sed 's/ .*//'; echo '$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_DONT_USE)'; } \
	  | sha256sum > $@.new
	@$(call update_stamp,$@)

$(ECO_DIR)/rrp_lane/synth/synth.v: $(ECO_DIR)/rrp_lane/synth/inputs.sha256
	$(call synth_run,rrp_lane,$(ECO_DIR)/rrp_lane/synth,constraints/rrp_lane.sdc,$(eco_lane_sources),)
	@cat $(ECO_DIR)/rrp_lane/synth/counts.txt

eco-synth: $(ECO_DIR)/rrp_lane/synth/synth.v

# RETURN LOGIC
# The change stated against the frozen netlist's registers, in two modules
# synthesized alone. The admission comes first, so that the patch script can
# take it from the frozen net that equals it, with the gates behind that net.
ECO_PATCH_MODULES := rrp_lane_eco_admit rrp_lane_eco_return
ECO_PATCH_NETLISTS := $(foreach module,$(ECO_PATCH_MODULES),$(ECO_DIR)/patch/$(module)/synth.v)

define eco_patch_module
$(ECO_DIR)/patch/$(1)/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ $$(tool_versions); sha256sum $(RTL_DIR)/rrp_pkg.sv eco/return/$(1).sv eco/return/$(1).sdc tools/synth.tcl \
	    | sed 's/ .*//'; echo '$$(SYNTH_CELL_LIBS) $$(SYNTH_DONT_USE)'; } | sha256sum > $$@.new
	@$$(call update_stamp,$$@)

$(ECO_DIR)/patch/$(1)/synth.v: $(ECO_DIR)/patch/$(1)/inputs.sha256
	$$(call synth_run,$(1),$(ECO_DIR)/patch/$(1),eco/return/$(1).sdc,$(RTL_DIR)/rrp_pkg.sv eco/return/$(1).sv,)
endef
$(foreach module,$(ECO_PATCH_MODULES),$(eval $(call eco_patch_module,$(module))))

# LANE ECO STAGES
# The patch goes onto the signed-off routed lane. Its stages keep the
# frozen lane's settings and write into their own folder, where the
# routing, finish, GDS and views rules of a partition then serve.
ECO_LANE := $(BUILD)/rrp_lane_eco
ECO_LANE_START := $(BUILD)/rrp_lane
ECO_PATCH_LIBS := $(filter-out %_SEQ_RVT_SS_nldm_220123.lib %_SEQ_LVT_SS_nldm_220123.lib,$(SYNTH_CELL_LIBS)) \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ECO_PATCH_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
eco_patch_inputs := scripts/eco/lane_patch.py scripts/eco/netlist.py $(ECO_LANE_START)/final/final.v \
  $(ECO_PATCH_NETLISTS) $(ECO_DIR)/rrp_lane/synth/synth.v

$(eval $(call content_stamp,$(ECO_LANE)/stamps/patch.sha,$(eco_patch_inputs)))

# The ECO share goal divides by a fixed count, which must be the frozen
# lane's logic instances.
$(ECO_LANE)/eco_base.pass: scripts/eco/eco_base.py signoff/rrp_lane_eco.toml $(ECO_LANE_START)/final/final.def
	@mkdir -p $(ECO_LANE)
	@$(PYTHON) scripts/eco/eco_base.py --def $(ECO_LANE_START)/final/final.def --config signoff/rrp_lane_eco.toml
	@touch $@

# The patch script checks the patched netlist against the patched RTL's
# synthesis over random patterns before it writes a command; the 64 mask
# bits of the result register are the registers that the change reaches.
$(ECO_LANE)/patch.tcl: $(ECO_LANE)/stamps/patch.sha | $(ECO_LANE)/eco_base.pass
	@mkdir -p $(ECO_LANE)/reports
	@echo "rrp_lane_eco: patch"
	@$(PYTHON) scripts/eco/lane_patch.py --frozen $(ECO_LANE_START)/final/final.v \
	  $(addprefix --patch ,$(ECO_PATCH_NETLISTS)) --patched $(ECO_DIR)/rrp_lane/synth/synth.v \
	  $(addprefix --lib ,$(ECO_PATCH_LIBS)) $(addprefix --lef ,$(ECO_PATCH_LEFS)) --changed 64 \
	  --tcl $@.new --report $(ECO_LANE)/reports/patch.json || { rm -f $@.new; exit 1; }
	@mv $@.new $@

eco_lane_environment = FLOW_LEVEL=rrp_lane FLOW_RESULTS=$(ECO_LANE) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_SDC=constraints/rrp_lane.sdc ROUTE_ALLOW_CONGESTION=0 ECO_START=$(ECO_LANE_START) ECO_PATCH=$(ECO_LANE)/patch.tcl
eco_lane_common := flow/setup.tcl flow/corners.tcl flow/rrp_lane/settings.tcl flow/rrp_lane/backend.tcl \
  flow/rrp_lane/eco.tcl constraints/rrp_lane.sdc

eco_lane_inputs.eco_place := flow/eco_place.tcl $(ECO_LANE_START)/final/final.odb $(ECO_LANE)/patch.tcl
eco_lane_inputs.detail_route := flow/detail_route.tcl $(ECO_LANE)/global_route.odb
eco_lane_inputs.finish := flow/finish.tcl $(ECO_LANE)/detail_route.odb
eco_lane_script.eco_place := flow/eco_place.tcl
eco_lane_script.detail_route := flow/detail_route.tcl
eco_lane_script.finish := flow/finish.tcl
eco_lane_output.eco_place := $(ECO_LANE)/global_route.odb
eco_lane_output.detail_route := $(ECO_LANE)/detail_route.odb
eco_lane_output.finish := $(ECO_LANE)/final/final.def

define eco_lane_stage
$(call content_stamp,$(ECO_LANE)/stamps/$(1).sha,$(eco_lane_common) $(eco_lane_inputs.$(1)))

$(eco_lane_output.$(1)): $(ECO_LANE)/stamps/$(1).sha
	@mkdir -p $(ECO_LANE)/logs
	@echo "rrp_lane_eco: $(1)"
	@start=$$$$(date +%s); \
	$(eco_lane_environment) $(PNR) -exit $(eco_lane_script.$(1)) > $(ECO_LANE)/logs/$(1).log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(ECO_LANE)/logs/$(1).log; echo "rrp_lane_eco: $(1) failed, see $(ECO_LANE)/logs/$(1).log"; exit 1; }; \
	echo "rrp_lane_eco: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach stage,eco_place detail_route finish,$(eval $(call eco_lane_stage,$(stage))))
$(ECO_LANE)/final/final.odb $(ECO_LANE)/final/final.v $(ECO_LANE)/final/final.spef: $(ECO_LANE)/final/final.def ;

$(eval $(call content_stamp,$(ECO_LANE)/stamps/gds.sha,flow/gds_merge.py $(ECO_LANE)/final/final.def))

$(ECO_LANE)/final/final.gds: $(ECO_LANE)/stamps/gds.sha
	@echo "rrp_lane_eco: gds"
	@$(GDS_PYTHON) flow/gds_merge.py --def $(ECO_LANE)/final/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty '$(EMPTY_CELLS)' \
	  --out $(ECO_LANE)/final/partial.gds > $(ECO_LANE)/logs/gds.log 2>&1 \
	  || { rm -f $(ECO_LANE)/final/partial.gds; tail -n 20 $(ECO_LANE)/logs/gds.log; echo "rrp_lane_eco: gds failed"; exit 1; }
	@mv $(ECO_LANE)/final/partial.gds $@
	@tail -n 1 $(ECO_LANE)/logs/gds.log

$(eval $(call content_stamp,$(ECO_LANE)/stamps/final_picture.sha,flow/picture.tcl $(ECO_LANE)/final/final.def))

$(ECO_LANE)/final/final.png: $(ECO_LANE)/stamps/final_picture.sha
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(ECO_LANE) FLOW_STAGE=final/final PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(ECO_LANE)/logs/final_picture.log 2>&1 \
	|| { tail -n 20 $(ECO_LANE)/logs/final_picture.log; exit 1; }
	@test -s $@ || { echo "rrp_lane_eco: no picture written"; exit 1; }

# Views for the top, one corner a session, from the ECO's routed database.
define eco_lane_view
$(call content_stamp,$(ECO_LANE)/abstract/stamps/$(1).sha,flow/abstract.tcl flow/setup.tcl flow/rrp_lane/settings.tcl $(ECO_LANE)/final/final.odb constraints/rrp_lane.sdc)

$(ECO_LANE)/abstract/rrp_lane_$(1).lib: $(ECO_LANE)/abstract/stamps/$(1).sha
	@echo "rrp_lane_eco: $(1) abstract"
	@FLOW_LEVEL=rrp_lane FLOW_RESULTS=$(ECO_LANE) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SDC=constraints/rrp_lane.sdc ABSTRACT_CORNER=$(1) ABSTRACT_STAGE=final/final \
	$(PNR) -exit flow/abstract.tcl > $(ECO_LANE)/abstract/$(1).log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(ECO_LANE)/abstract/$(1).log; echo "rrp_lane_eco: $(1) abstract failed"; exit 1; }
endef
$(foreach corner,$(ABSTRACT_CORNERS),$(eval $(call eco_lane_view,$(corner))))
$(ECO_LANE)/abstract/rrp_lane.lef: $(ECO_LANE)/abstract/rrp_lane_slow.lib ;
ECO_LANE_VIEWS := $(ECO_LANE)/abstract/rrp_lane.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ECO_LANE)/abstract/rrp_lane_$(corner).lib)

.PHONY: eco-lane
eco-lane: $(ECO_LANE)/eco_base.pass $(ECO_LANE)/final/final.gds $(ECO_LANE)/final/final.png $(ECO_LANE_VIEWS)

# EQUIVALENCE
# The routed ECO netlist against the patched RTL, with scan held off.
$(ECO_LANE)/eq.sha256: FORCE $(ECO_LANE)/final/final.v $(ECO_DIR)/rrp_lane/synth/synth.v
	@{ sha256sum $(ECO_LANE)/final/final.v $(eco_lane_sources) $(EQ_JOB) | sed 's/ .*//'; echo '$(EQ_BUDGET)'; } \
	  | sha256sum > $@.new
	@$(call update_stamp,$@)

$(ECO_LANE)/eq.pass: $(ECO_LANE)/eq.sha256
	@rm -f $@
	$(call eq_run,rrp_lane,$(ECO_LANE)/eq,$(ECO_LANE)/final/final.v,$(eco_lane_sources),,$(ECO_DIR)/rrp_lane/synth/stages,clk)
	@cp $< $@

.PHONY: eco-eq
eco-eq: $(ECO_LANE)/eq.pass

# LEARNER
# The learner's layout does not change. Its signed-off files are copied into
# the ECO's folder, so that the ECO's sign-off compares them with their start.
ECO_LEARNER := $(BUILD)/rrp_learner_eco
ECO_LEARNER_FILES := final.def final.gds

$(foreach file,$(ECO_LEARNER_FILES),$(eval $(call content_stamp,$(ECO_LEARNER)/stamps/$(file).sha,$(BUILD)/rrp_learner/final/$(file))))

$(ECO_LEARNER)/final/%: $(ECO_LEARNER)/stamps/%.sha
	@mkdir -p $(@D)
	@cp $(BUILD)/rrp_learner/final/$* $@.new && mv $@.new $@

.PHONY: eco-learner
eco-learner: $(addprefix $(ECO_LEARNER)/final/,$(ECO_LEARNER_FILES))

# TOP ECO
# The top takes the changed lane's views for all four copies.
ECO_TOP := $(BUILD)/rrp_top_eco
ECO_TOP_BLOCK_LEFS := $(ECO_LANE)/abstract/rrp_lane.lef $(call abstract_lef,rrp_learner)
ECO_TOP_BLOCK_LIBS := $(ECO_LANE)/abstract/rrp_lane_slow.lib $(call abstract_lib,rrp_learner,slow)
eco_top_inputs := flow/top/eco.tcl $(top_common) $(TOP_RESULTS)/final/final.odb $(call sdc_of,rrp_top) \
  $(ECO_LANE_VIEWS) $(call abstract_lef,rrp_learner) $(foreach corner,slow fast,$(call abstract_lib,rrp_learner,$(corner))) \
  $(TOP_TOOL_SETTINGS)

$(eval $(call content_stamp,$(ECO_TOP)/stamps/eco.sha,$(eco_top_inputs)))

$(ECO_TOP)/final/final.def: $(ECO_TOP)/stamps/eco.sha
	@mkdir -p $(ECO_TOP)/logs
	@echo "rrp_top_eco: eco"
	@FLOW_LEVEL=top FLOW_RESULTS=$(ECO_TOP) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_NETLIST=$(call netlist_of,rrp_top) FLOW_SDC=$(call sdc_of,rrp_top) \
	FLOW_BLOCK_LEFS='$(ECO_TOP_BLOCK_LEFS)' FLOW_BLOCK_LIBS='$(ECO_TOP_BLOCK_LIBS)' FLOW_TOOL_SETTINGS=$(TOP_TOOL_SETTINGS) \
	ECO_START=$(TOP_RESULTS) $(PNR) -exit flow/top/eco.tcl > $(ECO_TOP)/logs/eco.log 2>&1 \
	|| { rm -f $@; tail -n 20 $(ECO_TOP)/logs/eco.log; echo "rrp_top_eco: eco failed, see $(ECO_TOP)/logs/eco.log"; exit 1; }
$(ECO_TOP)/final/final.odb $(ECO_TOP)/final/final.v $(ECO_TOP)/final/final.spef: $(ECO_TOP)/final/final.def ;

ECO_TOP_CELL_LEFS := $(filter-out $(TOP_BLOCK_LEFS),$(TOP_CELL_LEFS)) $(ECO_TOP_BLOCK_LEFS)
ECO_TOP_CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  $(ECO_LANE)/final/final.gds $(ECO_LEARNER)/final/final.gds

$(eval $(call content_stamp,$(ECO_TOP)/stamps/gds.sha,flow/gds_merge.py $(ECO_TOP)/final/final.def $(ECO_TOP_CELL_GDS) $(ECO_TOP_BLOCK_LEFS)))

$(ECO_TOP)/final/final.gds: $(ECO_TOP)/stamps/gds.sha
	@echo "rrp_top_eco: gds"
	@$(TOP_GDS_PYTHON) flow/gds_merge.py --def $(ECO_TOP)/final/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(ECO_TOP_CELL_LEFS)) $(addprefix --gds ,$(ECO_TOP_CELL_GDS)) --allow-empty '$(EMPTY_CELLS)' \
	  --out $(ECO_TOP)/final/partial.gds \
	  > $(ECO_TOP)/logs/gds.log 2>&1 || { rm -f $(ECO_TOP)/final/partial.gds; tail -n 20 $(ECO_TOP)/logs/gds.log; echo "rrp_top_eco: gds failed"; exit 1; }
	@mv $(ECO_TOP)/final/partial.gds $@
	@tail -n 1 $(ECO_TOP)/logs/gds.log

.PHONY: eco-top eco
eco-top: $(ECO_TOP)/final/final.gds
eco: eco-lane eco-learner eco-top eco-eq

# FLAT TIMING OF THE ECO
# The same timing run over the ECO's sign-off netlists and parasitics,
# which must all exist: the flat rule would otherwise take the frozen
# layouts' own.
.PHONY: eco-flat-timing
eco-flat-timing:
	@for level in rrp_lane_eco rrp_learner_eco rrp_top_eco; do for corner in SS FF; do \
	  test -s $(BUILD)/signoff/$$level/parasitics/$$corner.spef || { echo "eco-flat-timing: no sign-off parasitics of $$level at $$corner"; exit 1; }; \
	done; done
	$(MAKE) --no-print-directory flat-timing FLAT_RESULTS=$(ECO_TOP)/flat SIGNOFF_NAME_rrp_lane=rrp_lane_eco \
	  SIGNOFF_NAME_rrp_learner=rrp_learner_eco SIGNOFF_NAME_rrp_top=rrp_top_eco

# A wrong patch must fail the patch script's check: one gate of the
# synthesized return logic turned from AND-OR into OR-AND.
.PHONY: eco-patch-test
eco-patch-test: $(ECO_PATCH_NETLISTS) $(ECO_DIR)/rrp_lane/synth/synth.v
	@mkdir -p $(ECO_DIR)/patch_test
	@awk '/AO21x1_ASAP7_75t_R/ && !done { sub(/AO21x1/, "OA21x2"); done = 1 } { print }' \
	  $(ECO_DIR)/patch/rrp_lane_eco_return/synth.v > $(ECO_DIR)/patch_test/return_wrong.v
	@! cmp -s $(ECO_DIR)/patch/rrp_lane_eco_return/synth.v $(ECO_DIR)/patch_test/return_wrong.v \
	  || { echo "eco-patch-test: no gate was changed"; exit 1; }
	@if $(PYTHON) scripts/eco/lane_patch.py --frozen $(ECO_LANE_START)/final/final.v \
	  --patch $(ECO_DIR)/patch/rrp_lane_eco_admit/synth.v --patch $(ECO_DIR)/patch_test/return_wrong.v \
	  --patched $(ECO_DIR)/rrp_lane/synth/synth.v $(addprefix --lib ,$(ECO_PATCH_LIBS)) $(addprefix --lef ,$(ECO_PATCH_LEFS)) \
	  --changed 64 --tcl $(ECO_DIR)/patch_test/patch.tcl --report $(ECO_DIR)/patch_test/patch.json \
	  > $(ECO_DIR)/patch_test/patch.log 2>&1; then \
	  echo "eco-patch-test: the wrong patch passed the check"; exit 1; fi
	@tail -n 1 $(ECO_DIR)/patch_test/patch.log
	@grep -q 'points differ' $(ECO_DIR)/patch_test/patch.log || { echo "eco-patch-test: the check failed for another reason"; exit 1; }
	@echo "eco-patch-test: the wrong patch fails the check"

# The ECO's cells, highlighted beside the flood table.
$(eval $(call content_stamp,$(ECO_LANE)/stamps/eco_picture.sha,flow/eco_picture.tcl $(ECO_LANE)/final/final.def))

$(ECO_LANE)/final/eco_cells.png: $(ECO_LANE)/stamps/eco_picture.sha
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(ECO_LANE) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PICTURE_TOOL) -gui -no_init -exit flow/eco_picture.tcl > $(ECO_LANE)/logs/eco_picture.log 2>&1 \
	|| { tail -n 20 $(ECO_LANE)/logs/eco_picture.log; exit 1; }
	@test -s $@ || { echo "rrp_lane_eco: no picture written"; exit 1; }

eco-lane: $(ECO_LANE)/final/eco_cells.png

# The four-state run on the patched RTL.
.PHONY: eco-xcheck
eco-xcheck: eco-src
	$(MAKE) --no-print-directory xcheck BENCH_DIR=$(ECO_DIR)/bench \
	  BENCH_RTL="$(ECO_SRC)/rtl/rrp_pkg.sv $(filter-out $(ECO_SRC)/rtl/rrp_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))"

# The top's IR drop with spread partition current, on the ECO's layouts and
# the power of the ECO's sign-off runs.
.PHONY: eco-top-ir
eco-top-ir:
	$(MAKE) --no-print-directory top-ir TOP_IR_DIR=$(ECO_TOP)/top_ir TOP_IR_DEF=$(ECO_TOP)/final/final.def \
	  TOP_IR_POWER=$(BUILD)/signoff/rrp_top_eco/power/instances.tsv \
	  TOP_IR_LEFS="$(filter-out %/rrp_lane.lef,$(TOP_IR_LEFS)) $(ECO_LANE)/abstract/rrp_lane.lef" \
	  TOP_IR_REPORTS="rrp_lane=$(BUILD)/signoff/rrp_lane_eco/report.json rrp_learner=$(BUILD)/signoff/rrp_learner_eco/report.json"
