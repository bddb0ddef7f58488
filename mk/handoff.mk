# HAND-OFF
# The views of every level for chip integration, taken from its released layout. Each source is a
# variable, so that the target also serves an earlier layout.
HANDOFF_LANE ?= $(BUILD)/rrp_lane_eco
HANDOFF_LEARNER ?= $(BUILD)/rrp_learner
HANDOFF_TOP ?= $(BUILD)/rrp_top_eco
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

handoff_source.rrp_lane = $(HANDOFF_LANE)
handoff_source.rrp_learner = $(HANDOFF_LEARNER)
handoff_source.rrp_top = $(HANDOFF_TOP)

# the folder of each level's layout settings
handoff_settings.rrp_lane := rrp_lane
handoff_settings.rrp_learner := rrp_learner
handoff_settings.rrp_top := top

handoff_final = $(handoff_source.$(1))/final
# HANDOFF_SPEF_<level> can name other parasitics, which the timing views are then written from too.
handoff_spef = $(or $(HANDOFF_SPEF_$(1)),$(call handoff_final,$(1))/final.spef)
handoff_views = $(HANDOFF_OUT)/$(1)
handoff_work = $(HANDOFF_OUT)/work/$(1)
handoff_lef = $(call handoff_views,$(1))/$(1).lef
handoff_lib = $(call handoff_views,$(1))/$(1)_$(2).lib
handoff_sdc = $(call handoff_views,$(1))/$(1)_$(2).sdc
handoff_copies = $(foreach suffix,.gds .v .spef,$(call handoff_views,$(1))/$(1)$(suffix))
handoff_files = $(call handoff_lef,$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(1),$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode))) $(call handoff_copies,$(1))

# The top is timed with the partitions' own hand-off views of the same corner.
handoff_blocks.rrp_top := rrp_lane rrp_learner
handoff_block_lefs = $(foreach block,$(handoff_blocks.$(1)),$(call handoff_lef,$(block)))
handoff_block_libs = $(foreach block,$(handoff_blocks.$(1)),$(call handoff_lib,$(block),$(2)))

handoff_inputs = flow/handoff.tcl flow/setup.tcl flow/$(handoff_settings.$(1))/settings.tcl \
  $(if $(handoff_blocks.$(1)),flow/top/setup.tcl) \
  $(call handoff_final,$(1))/final.odb $(call handoff_spef,$(1)) $(call sdc_of,$(1))

# A stamp holds the hashes of its inputs and is rewritten only when they change. The released
# databases are only read here, never made, so no input but the partitions' hand-off views is a
# prerequisite, and a stale layout is never rebuilt on the way.
# $(1) stamp, $(2) inputs, $(3) hand-off views among them
.PHONY: handoff-rehash
define handoff_stamp
$(1): handoff-rehash $(3)
	@mkdir -p $$(@D)
	@for input in $(2) $(3); do test -f $$$$input || { echo "missing input $$$$input"; exit 1; }; done
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) level, $(2) step
handoff_environment = FLOW_LEVEL=$(handoff_settings.$(1)) FLOW_RESULTS=$(call handoff_work,$(1)) \
  FLOW_THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(call sdc_of,$(1)) \
  HANDOFF_STEP=$(2) HANDOFF_VIEWS=$(call handoff_views,$(1)) \
  HANDOFF_DB=$(call handoff_final,$(1))/final.odb HANDOFF_SPEF=$(call handoff_spef,$(1)) \
  $(if $(handoff_blocks.$(1)),FLOW_BLOCK_LEFS='$(call handoff_block_lefs,$(1))' \
  FLOW_BLOCK_LIBS='$(call handoff_block_libs,$(1),slow)')

# TIMING VIEWS AND LEF
# One corner a session. The slow session also writes the LEF.
# $(1) level, $(2) corner
define handoff_corner_rules
$(call handoff_stamp,$(call handoff_work,$(1))/stamps/$(2).sha,$(call handoff_inputs,$(1)),$(call handoff_block_lefs,$(1)) \
  $(call handoff_block_libs,$(1),$(2)))

$(call handoff_lib,$(1),$(2)): $(call handoff_work,$(1))/stamps/$(2).sha
	@echo "$(1): $(2) timing view"
	@$(call handoff_run,$(call handoff_environment,$(1),$(2)),$(call handoff_work,$(1))/$(2).log,$$@ \
	  $(if $(filter slow,$(2)),$(call handoff_lef,$(1))))
endef

# CONSTRAINTS
# Both modes in one session with every corner loaded, which also measures the clocks' mean arrival.
define handoff_mode_rules
$(call handoff_stamp,$(call handoff_work,$(1))/stamps/modes.sha,$(call handoff_inputs,$(1)),$(call handoff_block_lefs,$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_libs,$(1),$(corner))))

$(call handoff_sdc,$(1),func): $(call handoff_work,$(1))/stamps/modes.sha
	@echo "$(1): constraints by mode"
	@$(call handoff_run,$(call handoff_environment,$(1),modes),$(call handoff_work,$(1))/modes.log,$$@ \
	  $(call handoff_sdc,$(1),shift) $(call handoff_work,$(1))/clocks.rpt)

$(call handoff_sdc,$(1),shift) $(call handoff_work,$(1))/clocks.rpt: $(call handoff_sdc,$(1),func) ;
endef

# COPIES
# GDS, netlist and parasitics go out as the released layout holds them.
# $(1) level, $(2) suffix, $(3) source
define handoff_copy_rules
$(call handoff_stamp,$(call handoff_work,$(1))/stamps/copy$(2).sha,$(3))

$(call handoff_views,$(1))/$(1)$(2): $(call handoff_work,$(1))/stamps/copy$(2).sha
	@mkdir -p $$(@D)
	@cp $(3) $$@.partial
	@mv $$@.partial $$@
endef

define handoff_level_rules
$(call handoff_lef,$(1)): $(call handoff_lib,$(1),slow) ;
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(1),$(corner))))
$(eval $(call handoff_mode_rules,$(1)))
$(eval $(call handoff_copy_rules,$(1),.gds,$(call handoff_final,$(1))/final.gds))
$(eval $(call handoff_copy_rules,$(1),.v,$(call handoff_final,$(1))/final.v))
$(eval $(call handoff_copy_rules,$(1),.spef,$(call handoff_spef,$(1))))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))

# BUDGETS, CHECK AND MANIFEST
HANDOFF_VIEW_FILES := $(foreach level,$(LEVELS),$(call handoff_files,$(level)))

$(HANDOFF_OUT)/budgets.csv: scripts/handoff.py $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode))))
	@$(PYTHON) scripts/handoff.py budgets $(foreach level,$(LEVELS),--level $(level):$(call handoff_views,$(level))) > $@.partial
	@mv $@.partial $@

$(HANDOFF_OUT)/clocks.csv: scripts/handoff.py flow/rrp_lane/backend.tcl flow/rrp_learner/backend.tcl \
  $(foreach level,$(LEVELS),$(call handoff_work,$(level))/clocks.rpt)
	@$(PYTHON) scripts/handoff.py clocks \
	  $(foreach level,$(LEVELS),--level $(level):$(call handoff_work,$(level)):flow/$(handoff_settings.$(level))/backend.tcl) \
	  > $@.partial
	@mv $@.partial $@

# The report is kept whatever it finds, so that a failed item can be read beside the views, and
# the target fails on it once the manifest is written.
$(HANDOFF_OUT)/check.rpt: scripts/handoff.py $(HANDOFF_VIEW_FILES) \
  $(foreach level,$(LEVELS),$(call handoff_work,$(level))/clocks.rpt)
	@echo "hand-off check"
	@$(PYTHON) scripts/handoff.py check --views $(HANDOFF_OUT) \
	  $(foreach level,$(LEVELS),--level $(level):$(call handoff_final,$(level)):$(call handoff_work,$(level)):$(call handoff_spef,$(level))) \
	  > $@.partial || { cat $@.partial; rm -f $@.partial; exit 1; }
	@mv $@.partial $@

$(HANDOFF_OUT)/manifest.sha256: $(HANDOFF_VIEW_FILES) $(HANDOFF_OUT)/budgets.csv $(HANDOFF_OUT)/clocks.csv \
  $(HANDOFF_OUT)/check.rpt
	@cd $(HANDOFF_OUT) && sha256sum $(patsubst $(HANDOFF_OUT)/%,%,$^) > manifest.sha256.partial
	@mv $@.partial $@
	@echo "hand-off: $$(wc -l < $@) files in $(HANDOFF_OUT), listed in $@"

.PHONY: handoff
handoff: $(HANDOFF_OUT)/manifest.sha256
	@grep '^FAIL' $(HANDOFF_OUT)/check.rpt; tail -n 1 $(HANDOFF_OUT)/check.rpt
	@! grep -q '^FAIL' $(HANDOFF_OUT)/check.rpt
