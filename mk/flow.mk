# LAYOUT FLOW

PLACE_LEVELS := rrp_lane rrp_learner
PLACE_STAGES := floorplan scan_swap global_place scan_stitch repair detail_place
FLOW_THREADS ?= 8
ROUTE_ALLOW_CONGESTION ?= 0
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE_TOOL ?= openroad
PYTHON ?= python3

netlist_of = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/synth.v)
sdc_of = $(or $(SDC_$(1)),constraints/$(1).sdc)

stage_inputs.floorplan = $(call netlist_of,$(1)) $(call sdc_of,$(1))
stage_inputs.scan_swap = $(BUILD)/$(1)/floorplan.odb
stage_inputs.global_place = $(BUILD)/$(1)/scan_swap.odb $(call sdc_of,$(1))
stage_inputs.scan_stitch = $(BUILD)/$(1)/global_place.odb
stage_inputs.repair = $(BUILD)/$(1)/scan_stitch.odb $(call sdc_of,$(1))
stage_inputs.detail_place = $(BUILD)/$(1)/repair.odb
stage_inputs.report = $(BUILD)/$(1)/detail_place.odb $(call sdc_of,$(1))

# A stage reruns only when the content of its inputs changes. Its stamp
# holds their hashes and is rewritten only when these differ, so make
# compares stamps, never the dates of the sources.
.PHONY: rehash

# $(1) level, $(2) stage, $(3) inputs
define stamp_rule
$(BUILD)/$(1)/stamps/$(2).sha: $(3) rehash
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define stage_rule
$(call stamp_rule,$(1),$(2),flow/$(2).tcl flow/setup.tcl flow/$(1)/settings.tcl $(call stage_inputs.$(2),$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_NETLIST=$(call netlist_of,$(1)) FLOW_SDC=$(call sdc_of,$(1)) ROUTE_ALLOW_CONGESTION=$(ROUTE_ALLOW_CONGESTION) \
	$(PNR) -exit flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(BUILD)/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }; \
	echo "$(1): $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

define level_rules
$(foreach stage,$(PLACE_STAGES),$(eval $(call stage_rule,$(1),$(stage))))

$(call stamp_rule,$(1),report,flow/report.tcl flow/setup.tcl flow/$(1)/settings.tcl $(call stage_inputs.report,$(1)))

$(BUILD)/$(1)/reports/timing.rpt: $(BUILD)/$(1)/stamps/report.sha
	@mkdir -p $(BUILD)/$(1)/logs
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SDC=$(call sdc_of,$(1)) \
	$(PNR) -exit flow/report.tcl > $(BUILD)/$(1)/logs/report.log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(BUILD)/$(1)/logs/report.log; echo "$(1): report failed"; exit 1; }
	@head -n 2 $$@

$(call stamp_rule,$(1),check,scripts/check_floorplan.py flow/$(1)/settings.tcl $(BUILD)/$(1)/detail_place.def $(BUILD)/$(1)/reports/scan_chains.rpt)

$(BUILD)/$(1)/reports/floorplan_check.rpt: $(BUILD)/$(1)/stamps/check.sha
	@$(PYTHON) scripts/check_floorplan.py --level $(1) --settings flow/$(1)/settings.tcl \
	  --def $(BUILD)/$(1)/detail_place.def --chains $(BUILD)/$(1)/reports/scan_chains.rpt \
	  --platform $(PLATFORM_DIR) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

$(BUILD)/$(1)/detail_place.def $(BUILD)/$(1)/reports/scan_chains.rpt: $(BUILD)/$(1)/detail_place.odb ;

$(call stamp_rule,$(1),picture,flow/picture.tcl $(BUILD)/$(1)/detail_place.def)

$(BUILD)/$(1)/detail_place.png: $(BUILD)/$(1)/stamps/picture.sha
	@rm -f $$@
	@QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(BUILD)/$(1) FLOW_STAGE=detail_place PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	|| { tail -n 20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
	@test -s $$@ || { echo "$(1): no picture written"; exit 1; }

.PHONY: place-$(1) picture-$(1)
place-$(1): $(BUILD)/$(1)/reports/timing.rpt $(BUILD)/$(1)/reports/floorplan_check.rpt
picture-$(1): $(BUILD)/$(1)/detail_place.png
endef

$(foreach level,$(PLACE_LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: place pictures
place: $(addprefix place-,$(PLACE_LEVELS))
pictures: $(addprefix picture-,$(PLACE_LEVELS))
