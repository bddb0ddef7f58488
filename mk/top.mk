# TOP LEVEL LAYOUT
PARTITIONS := rrp_lane rrp_learner
# Views come from a partition's routed database once it exists, else from its clock tree, whose pin
# load and insertion delay the top's tree needs, else from its placement.
abstract_stage = $(or $(ABSTRACT_STAGE),$(if $(wildcard $(BUILD)/$(1)/final/final.odb),final/final,$(if \
  $(wildcard $(BUILD)/$(1)/cts.odb),cts,detail_place)))
ABSTRACT_CORNERS := slow typical fast
TOP_RESULTS := $(BUILD)/rrp_top
TOP_STAGES := floorplan scan_swap bus_place global_place scan_stitch repair detail_place

abstract_dir = $(BUILD)/$(1)/abstract
abstract_lef = $(call abstract_dir,$(1))/$(1).lef
abstract_lib = $(call abstract_dir,$(1))/$(1)_$(2).lib

TOP_BLOCK_LEFS := $(foreach partition,$(PARTITIONS),$(call abstract_lef,$(partition)))
TOP_BLOCK_LIBS := $(foreach partition,$(PARTITIONS),$(call abstract_lib,$(partition),slow))
TOP_BLOCK_FAST_LIBS := $(foreach partition,$(PARTITIONS),$(call abstract_lib,$(partition),fast))

# Layout settings that only the router's own commands give, read by the stages from the clock tree on.
TOP_TOOL_SETTINGS ?= tools/top_layout.tcl

# A stamp holds the hashes of its inputs and is rewritten only when they change, so a stage reruns
# on new content, never on a new date.
# $(1) stamp file, $(2) inputs
.PHONY: top-rehash
define content_stamp
$(1): $(2) top-rehash
	@mkdir -p $$(@D)
	@for input in $(2); do test -f $$$$input || { echo "missing input $$$$input"; exit 1; }; done
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# PARTITION ABSTRACTS
# One corner a session. The slow session also writes the LEF.
# $(1) partition, $(2) corner
define abstract_rules
$(call content_stamp,$(call abstract_dir,$(1))/stamps/$(2).sha,flow/abstract.tcl flow/setup.tcl flow/$(1)/settings.tcl $(BUILD)/$(1)/$(call abstract_stage,$(1)).odb $(call sdc_of,$(1)))

$(call abstract_lib,$(1),$(2)): $(call abstract_dir,$(1))/stamps/$(2).sha
	@echo "$(1): $(2) abstract"
	@start=$$$$(date +%s); \
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SDC=$(call sdc_of,$(1)) ABSTRACT_CORNER=$(2) ABSTRACT_STAGE=$(call abstract_stage,$(1)) \
	$(PNR) -exit flow/abstract.tcl > $(call abstract_dir,$(1))/$(2).log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(call abstract_dir,$(1))/$(2).log; echo "$(1): $(2) abstract failed"; exit 1; }; \
	echo "$(1): $(2) abstract took $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach partition,$(PARTITIONS),$(foreach corner,$(ABSTRACT_CORNERS),$(eval $(call abstract_rules,$(partition),$(corner)))))
$(foreach partition,$(PARTITIONS),$(eval $(call abstract_lef,$(partition)): $(call abstract_lib,$(partition),slow) ;))

.PHONY: abstracts $(addprefix abstract-,$(PARTITIONS))
$(foreach partition,$(PARTITIONS),$(eval abstract-$(partition): $(call abstract_lef,$(partition)) \
  $(foreach corner,$(ABSTRACT_CORNERS),$(call abstract_lib,$(partition),$(corner)))))
abstracts: $(addprefix abstract-,$(PARTITIONS))

# TOP STAGES
top_common := flow/setup.tcl flow/top/setup.tcl flow/top/settings.tcl
top_views := $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS)

top_script.floorplan := flow/top/floorplan.tcl
top_script.scan_swap := flow/scan_swap.tcl
top_script.bus_place := flow/top/bus_place.tcl
top_script.global_place := flow/top/global_place.tcl
top_script.scan_stitch := flow/top/scan_stitch.tcl
top_script.repair := flow/top/repair.tcl
top_script.detail_place := flow/detail_place.tcl

top_inputs.floorplan := $(call netlist_of,rrp_top) $(call sdc_of,rrp_top) $(top_views)
top_inputs.scan_swap := $(TOP_RESULTS)/floorplan.odb
top_inputs.bus_place := $(TOP_RESULTS)/scan_swap.odb $(top_views)
top_inputs.global_place := $(TOP_RESULTS)/bus_place.odb $(call sdc_of,rrp_top) $(top_views)
top_inputs.scan_stitch := $(TOP_RESULTS)/global_place.odb $(top_views)
top_inputs.repair := $(TOP_RESULTS)/scan_stitch.odb $(call sdc_of,rrp_top) $(top_views)
top_inputs.detail_place := $(TOP_RESULTS)/repair.odb
top_inputs.report := $(TOP_RESULTS)/detail_place.odb $(call sdc_of,rrp_top) $(top_views)

# The generic stage scripts find the top's settings under flow/top.
top_environment = FLOW_LEVEL=top FLOW_RESULTS=$(TOP_RESULTS) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_NETLIST=$(call netlist_of,rrp_top) FLOW_SDC=$(call sdc_of,rrp_top) \
  FLOW_BLOCK_LEFS='$(TOP_BLOCK_LEFS)' FLOW_BLOCK_LIBS='$(TOP_BLOCK_LIBS)' FLOW_TOOL_SETTINGS=$(TOP_TOOL_SETTINGS) \
  ROUTE_ALLOW_CONGESTION=$(ROUTE_ALLOW_CONGESTION)

# $(1) stage, $(2) script, $(3) output
define top_stage_rule
$(call content_stamp,$(TOP_RESULTS)/stamps/$(1).sha,$(2) $(top_common) $(top_inputs.$(1)))

$(3): $(TOP_RESULTS)/stamps/$(1).sha
	@mkdir -p $(TOP_RESULTS)/logs
	@echo "rrp_top: $(1)"
	@start=$$$$(date +%s); \
	$(top_environment) $(PNR) -exit $(2) > $(TOP_RESULTS)/logs/$(1).log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(TOP_RESULTS)/logs/$(1).log; echo "rrp_top: $(1) failed, see $(TOP_RESULTS)/logs/$(1).log"; exit 1; }; \
	echo "rrp_top: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage_rule,$(stage),$(top_script.$(stage)),$(TOP_RESULTS)/$(stage).odb)))
$(eval $(call top_stage_rule,report,flow/top/report.tcl,$(TOP_RESULTS)/reports/timing.rpt))

# CLOCK TREE, ROUTING AND FINISH
TOP_BACK_STAGES := cts global_route detail_route hold_eco
top_corner_views := $(top_views) $(TOP_BLOCK_FAST_LIBS) $(TOP_TOOL_SETTINGS)

top_script.cts := flow/top/cts.tcl
top_script.global_route := flow/top/global_route.tcl
top_script.detail_route := flow/top/detail_route.tcl
top_script.hold_eco := flow/top/hold_eco.tcl

top_inputs.cts := flow/top/scan_order.tcl $(TOP_RESULTS)/detail_place.odb $(call sdc_of,rrp_top) $(top_corner_views)
top_inputs.global_route := $(TOP_RESULTS)/cts.odb $(call sdc_of,rrp_top) $(top_corner_views)
top_inputs.detail_route := $(TOP_RESULTS)/global_route.odb $(call sdc_of,rrp_top) $(top_corner_views)
top_inputs.hold_eco := $(TOP_RESULTS)/detail_route.odb $(TOP_RESULTS)/global_route.guide $(call sdc_of,rrp_top) \
  $(TOP_RESULTS)/detail_route.spef $(top_corner_views)
top_inputs.finish := $(TOP_RESULTS)/hold_eco.odb $(call sdc_of,rrp_top) $(top_corner_views)

$(foreach stage,$(TOP_BACK_STAGES),$(eval $(call top_stage_rule,$(stage),$(top_script.$(stage)),$(TOP_RESULTS)/$(stage).odb)))
$(eval $(call top_stage_rule,finish,flow/top/finish.tcl,$(TOP_RESULTS)/final/final.def))
$(TOP_RESULTS)/global_route.guide: $(TOP_RESULTS)/global_route.odb ;

# PARASITICS FOR THE ROUTED HOLD REPAIR
# The open layout tool extracts the routed top as sign-off does; flow/top/extract.tcl says why.
EXTRACT_TOOL ?= openroad
$(TOP_RESULTS)/detail_route.def: $(TOP_RESULTS)/detail_route.odb ;
$(eval $(call content_stamp,$(TOP_RESULTS)/stamps/detail_route_spef.sha,flow/top/extract.tcl $(TOP_RESULTS)/detail_route.def $(TOP_BLOCK_LEFS)))
$(TOP_RESULTS)/detail_route.spef: $(TOP_RESULTS)/stamps/detail_route_spef.sha
	@mkdir -p $(TOP_RESULTS)/logs
	@echo "rrp_top: extraction of the routed wires"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(TOP_RESULTS)/detail_route.def EXTRACT_SPEF=$@ FLOW_BLOCK_LEFS='$(TOP_BLOCK_LEFS)' \
	$(EXTRACT_TOOL) -no_init -threads $(FLOW_THREADS) -exit flow/top/extract.tcl > $(TOP_RESULTS)/logs/extract.log 2>&1 \
	|| { rm -f $@; tail -n 20 $(TOP_RESULTS)/logs/extract.log; echo "rrp_top: extraction failed, see $(TOP_RESULTS)/logs/extract.log"; exit 1; }; \
	test -s $@ || { echo "rrp_top: extraction wrote no parasitics"; exit 1; }; \
	echo "rrp_top: extraction took $$(( $$(date +%s) - start )) s"
$(TOP_RESULTS)/final/final.odb $(TOP_RESULTS)/final/final.v $(TOP_RESULTS)/final/final.spef: $(TOP_RESULTS)/final/final.def ;

# GDS
# The partitions enter as their own routed layouts, placed as instances like the kit's cells.
TOP_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(TOP_BLOCK_LEFS)
TOP_CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final/final.gds)
TOP_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(eval $(call content_stamp,$(TOP_RESULTS)/stamps/gds.sha,flow/gds_merge.py $(TOP_RESULTS)/final/final.def $(TOP_CELL_GDS) $(TOP_BLOCK_LEFS)))

$(TOP_RESULTS)/final/final.gds: $(TOP_RESULTS)/stamps/gds.sha
	@echo "rrp_top: gds"
	@$(TOP_GDS_PYTHON) flow/gds_merge.py --def $(TOP_RESULTS)/final/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_CELL_LEFS)) $(addprefix --gds ,$(TOP_CELL_GDS)) --allow-empty '$(EMPTY_CELLS)' \
	  --out $(TOP_RESULTS)/final/partial.gds \
	  > $(TOP_RESULTS)/logs/gds.log 2>&1 || { rm -f $(TOP_RESULTS)/final/partial.gds; tail -n 20 $(TOP_RESULTS)/logs/gds.log; echo "rrp_top: gds failed"; exit 1; }
	@mv $(TOP_RESULTS)/final/partial.gds $@
	@tail -n 1 $(TOP_RESULTS)/logs/gds.log

# FINAL PICTURE
$(eval $(call content_stamp,$(TOP_RESULTS)/stamps/final_picture.sha,flow/top/picture.tcl $(TOP_RESULTS)/final/final.def $(TOP_BLOCK_LEFS)))

$(TOP_RESULTS)/final/final.png: $(TOP_RESULTS)/stamps/final_picture.sha
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(TOP_RESULTS) FLOW_STAGE=final/final PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_BLOCK_LEFS='$(TOP_BLOCK_LEFS)' $(PICTURE_TOOL) -no_init -exit flow/top/picture.tcl > $(TOP_RESULTS)/logs/final_picture.log 2>&1 \
	|| { tail -n 20 $(TOP_RESULTS)/logs/final_picture.log; exit 1; }
	@test -s $@ || { echo "rrp_top: no picture written"; exit 1; }

# FLAT TIMING
# Every level's final netlist and parasitics in one timing run for each mode and corner. Sign-off's
# own netlists and parasitics are taken where they exist, else the flow's, unless FLAT_NETLIST_<level>
# or FLAT_SPEF_<level> names others.
FLAT_RESULTS ?= $(TOP_RESULTS)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_INSTANCES := u_lane0:rrp_lane u_lane1:rrp_lane u_lane2:rrp_lane u_lane3:rrp_lane u_learner:rrp_learner
# A level takes sign-off's netlist and parasitics together, or the flow's together, so that the
# names in the two agree.
signoff_out = $(BUILD)/signoff/$(or $(SIGNOFF_NAME_$(1)),$(1))
signoff_corner.slow := SS
signoff_corner.fast := FF
signoff_parasitics = $(wildcard $(call signoff_out,$(1))/parasitics/$(signoff_corner.$(2)).spef)
flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(if $(call signoff_parasitics,$(1),slow),$(call signoff_out,$(1))/layout/final.v),$(BUILD)/$(1)/final/final.v)
flat_spef = $(or $(FLAT_SPEF_$(1)),$(if $(call signoff_parasitics,$(1),slow),$(call signoff_parasitics,$(1),$(2))),$(BUILD)/$(1)/final/final.spef)
flat_levels := rrp_top $(PARTITIONS)

# $(1) mode, $(2) corner
define flat_rule
$(FLAT_RESULTS)/$(1)_$(2).rpt: scripts/flat_timing.tcl $(call sdc_of,rrp_top) \
  $(foreach level,$(flat_levels),$(call flat_netlist,$(level)) $(call flat_spef,$(level),$(2)))
	@mkdir -p $(FLAT_RESULTS)
	@echo "flat timing: $(1) $(2)"
	@rm -f $$@
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$$@ PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	FLAT_SDC=$(call sdc_of,rrp_top) FLAT_TOP_NETLIST=$(call flat_netlist,rrp_top) FLAT_TOP_SPEF=$(call flat_spef,rrp_top,$(2)) \
	FLAT_PARTITIONS='$(foreach item,$(FLAT_INSTANCES),$(item):$(call flat_netlist,$(lastword $(subst :, ,$(item)))):$(call flat_spef,$(lastword $(subst :, ,$(item))),$(2)))' \
	$(PNR) -exit scripts/flat_timing.tcl > $(FLAT_RESULTS)/$(1)_$(2).log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(FLAT_RESULTS)/$(1)_$(2).log; echo "flat timing $(1) $(2) failed, see $(FLAT_RESULTS)/$(1)_$(2).log"; exit 1; }
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RESULTS)/$(mode)_$(corner).rpt))

.PHONY: flat-timing
flat-timing: $(FLAT_REPORTS)
	@FLAT_SUMMARY='$(FLAT_REPORTS)' tclsh scripts/flat_timing.tcl

.PHONY: cts-rrp_top route-rrp_top finish-rrp_top gds-rrp_top backend-rrp_top
cts-rrp_top: $(TOP_RESULTS)/cts.odb
route-rrp_top: $(TOP_RESULTS)/detail_route.odb
finish-rrp_top: $(TOP_RESULTS)/final/final.def
gds-rrp_top: $(TOP_RESULTS)/final/final.gds
backend-rrp_top: $(TOP_RESULTS)/final/final.gds $(TOP_RESULTS)/final/final.png

$(TOP_RESULTS)/floorplan.def $(TOP_RESULTS)/reports/power_sources.toml: $(TOP_RESULTS)/floorplan.odb ;
$(TOP_RESULTS)/detail_place.def $(TOP_RESULTS)/reports/scan_chains.rpt: $(TOP_RESULTS)/detail_place.odb ;
$(TOP_RESULTS)/reports/scan_order.rpt: $(TOP_RESULTS)/cts.odb ;

# FLOORPLAN CHECK
$(eval $(call content_stamp,$(TOP_RESULTS)/stamps/check.sha,scripts/check_top_floorplan.py flow/top/settings.tcl \
  $(TOP_RESULTS)/detail_place.def $(TOP_RESULTS)/reports/scan_chains.rpt $(TOP_BLOCK_LEFS)))

$(TOP_RESULTS)/reports/floorplan_check.rpt: $(TOP_RESULTS)/stamps/check.sha
	@$(PYTHON) scripts/check_top_floorplan.py --settings flow/top/settings.tcl --def $(TOP_RESULTS)/detail_place.def \
	  --chains $(TOP_RESULTS)/reports/scan_chains.rpt $(addprefix --lef ,$(TOP_BLOCK_LEFS)) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@

# PICTURE
$(eval $(call content_stamp,$(TOP_RESULTS)/stamps/picture.sha,flow/top/picture.tcl $(TOP_RESULTS)/detail_place.def $(TOP_BLOCK_LEFS)))

$(TOP_RESULTS)/detail_place.png: $(TOP_RESULTS)/stamps/picture.sha
	@QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(TOP_RESULTS) FLOW_STAGE=detail_place PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_BLOCK_LEFS='$(TOP_BLOCK_LEFS)' $(PICTURE_TOOL) -no_init -exit flow/top/picture.tcl > $(TOP_RESULTS)/logs/picture.log 2>&1 \
	|| { tail -n 20 $(TOP_RESULTS)/logs/picture.log; exit 1; }
	@test -s $@ || { echo "rrp_top: no picture written"; exit 1; }

.PHONY: floorplan-rrp_top place-rrp_top picture-rrp_top
floorplan-rrp_top: $(TOP_RESULTS)/floorplan.odb
place-rrp_top: $(TOP_RESULTS)/reports/timing.rpt $(TOP_RESULTS)/reports/floorplan_check.rpt
	@head -n 2 $<
picture-rrp_top: $(TOP_RESULTS)/detail_place.png
