# PARTITION BACK END

BACKEND_STAGES := cts global_route detail_route
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach master,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(master).lef)

# The kit ships no layout for the SRAM and register file models, so their
# cells stay empty in the GDS and are checked as black boxes.
EMPTY_CELLS := ^(fakeram|fakeregfile)_

backend_inputs = flow/corners.tcl flow/$(1)/backend.tcl $(call sdc_of,$(1))

stage_inputs.cts = $(BUILD)/$(1)/detail_place.odb $(call backend_inputs,$(1))
stage_inputs.global_route = $(BUILD)/$(1)/cts.odb $(call backend_inputs,$(1)) $(BUILD)/$(1)/stamps/route_mode
stage_inputs.detail_route = $(BUILD)/$(1)/global_route.odb $(call backend_inputs,$(1)) $(BUILD)/$(1)/stamps/route_mode

define backend_rules
$(foreach stage,$(BACKEND_STAGES),$(eval $(call stage_rule,$(1),$(stage))))

# ROUTE_ALLOW_CONGESTION is kept in a file of its own, so that a change
# of mode reruns the routing stages through their stamps.
$(BUILD)/$(1)/stamps/route_mode: rehash
	@mkdir -p $$(@D)
	@echo "allow_congestion $(ROUTE_ALLOW_CONGESTION)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call stamp_rule,$(1),finish,flow/finish.tcl flow/setup.tcl flow/$(1)/settings.tcl $(BUILD)/$(1)/detail_route.odb $(call backend_inputs,$(1)) $(BUILD)/$(1)/stamps/route_mode)

$(BUILD)/$(1)/final/final.def: $(BUILD)/$(1)/stamps/finish.sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): finish"
	@start=$$$$(date +%s); \
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SDC=$(call sdc_of,$(1)) ROUTE_ALLOW_CONGESTION=$(ROUTE_ALLOW_CONGESTION) \
	$(PNR) -exit flow/finish.tcl > $(BUILD)/$(1)/logs/finish.log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(BUILD)/$(1)/logs/finish.log; echo "$(1): finish failed, see $(BUILD)/$(1)/logs/finish.log"; exit 1; }; \
	echo "$(1): finish took $$$$(( $$$$(date +%s) - start )) s"

$(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/final.v: $(BUILD)/$(1)/final/final.def ;

$(call stamp_rule,$(1),gds,flow/gds_merge.py $(BUILD)/$(1)/final/final.def)

# The writer takes the format from the file name, so the partial file
# keeps the .gds ending until it is moved into place.
$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/stamps/gds.sha
	@echo "$(1): gds"
	@$(GDS_PYTHON) flow/gds_merge.py --def $(BUILD)/$(1)/final/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty '$(EMPTY_CELLS)' \
	  --out $(BUILD)/$(1)/final/partial.gds > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { rm -f $(BUILD)/$(1)/final/partial.gds; tail -n 20 $(BUILD)/$(1)/logs/gds.log; echo "$(1): gds failed"; exit 1; }
	@mv $(BUILD)/$(1)/final/partial.gds $$@
	@tail -n 1 $(BUILD)/$(1)/logs/gds.log

$(call stamp_rule,$(1),final_picture,flow/picture.tcl $(BUILD)/$(1)/final/final.def)

$(BUILD)/$(1)/final/final.png: $(BUILD)/$(1)/stamps/final_picture.sha
	@rm -f $$@
	@QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(BUILD)/$(1) FLOW_STAGE=final/final PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/logs/final_picture.log 2>&1 \
	|| { tail -n 20 $(BUILD)/$(1)/logs/final_picture.log; exit 1; }
	@test -s $$@ || { echo "$(1): no picture written"; exit 1; }

.PHONY: cts-$(1) route-$(1) finish-$(1) gds-$(1) backend-$(1) abstract-routed-$(1)
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/detail_route.odb
finish-$(1): $(BUILD)/$(1)/final/final.def
gds-$(1): $(BUILD)/$(1)/final/final.gds
backend-$(1): $(BUILD)/$(1)/final/final.gds $(BUILD)/$(1)/final/final.png

# The abstracts for the top are taken from the routed database, and a
# copy is kept beside the final layout, where the sign-off set reads them.
abstract-routed-$(1): $(BUILD)/$(1)/final/final.odb
	@$(MAKE) --no-print-directory abstract-$(1) ABSTRACT_STAGE=final/final
	@mkdir -p $(BUILD)/$(1)/final/abstract
	@cp $(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_slow.lib $(BUILD)/$(1)/abstract/$(1)_typical.lib \
	  $(BUILD)/$(1)/abstract/$(1)_fast.lib \
	  $(BUILD)/$(1)/final/abstract/
endef

$(foreach level,$(PLACE_LEVELS),$(eval $(call backend_rules,$(level))))

.PHONY: backend
backend: $(addprefix backend-,$(PLACE_LEVELS))
