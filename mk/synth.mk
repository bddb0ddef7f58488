# synthesis targets

RTL_DIR ?= rtl
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_BUDGET ?= 1800
SYNTH_THREADS ?= 4

# LIBRARIES
# Slow corner only. SLVT is held to 35% of cells by the specification, so it joins only where
# timing needs it (SYNTH_VTS="LVT RVT SLVT").
SYNTH_VTS ?= LVT RVT
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(addprefix $(KIT_LIB_DIR)/,\
  fakeram_256x128.lib fakeram_256x64.lib fakeregfile_128x64.lib fakeregfile_32x46.lib)

# The top sees its partitions by their RTL ports alone, so its netlist does not depend on
# whether a partition has been laid out. SYNTH_BLOCK_LIBS=$(TOP_BLOCK_LIBS) times them by
# their slow Liberty views instead.
SYNTH_BLOCK_LIBS ?=

# The fractional sizes are barred as in the platform. Scan flops come in with the layout flow, and
# clock gates only where the RTL instantiates its wrapper. DFFHQx4 and the falling-edge flops and
# latches are barred, so every flop that synthesis picks is a DFFHQN with an SDFH twin. Only the
# reset synchronizers keep DFFASRHQNx1.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# SOURCES
# Package, then wrappers, then the level's own units. The top reads the partitions' RTL for their
# ports only.
synth_rtl_common := $(RTL_DIR)/rrp_pkg.sv $(addprefix $(RTL_DIR)/,\
  rrp_sram_256x128.sv rrp_sram_256x64.sv rrp_regfile_128x64.sv rrp_regfile_32x46.sv \
  rrp_sync.sv rrp_reset_sync.sv rrp_clock_gate.sv)
synth_units_rrp_lane = $(sort $(wildcard $(RTL_DIR)/rrp_lane*.sv))
synth_units_rrp_learner = $(sort $(wildcard $(RTL_DIR)/rrp_learner*.sv))
synth_units_rrp_top = $(sort $(wildcard $(RTL_DIR)/rrp_top*.sv $(RTL_DIR)/rrp_ring_stop*.sv))
synth_sources_rrp_lane = $(synth_rtl_common) $(synth_units_rrp_lane)
synth_sources_rrp_learner = $(synth_rtl_common) $(synth_units_rrp_learner)
synth_sources_rrp_top = $(synth_rtl_common) $(synth_units_rrp_top) $(synth_units_rrp_lane) $(synth_units_rrp_learner)

synth_boxes_rrp_top := rrp_lane rrp_learner
synth_clocks_rrp_lane := clk
synth_clocks_rrp_learner := clk
synth_clocks_rrp_top := clk ring_clk

# Content of everything a level's synthesis reads. The top takes the partitions' ports, not their
# bodies, so a change inside a partition leaves the top alone.
synth_stamp_body = $(filter-out $(foreach box,$(synth_boxes_$(1)),$(synth_units_$(box))),$(synth_sources_$(1)))
define synth_inputs
{ $(tool_versions); \
  sha256sum $(call synth_stamp_body,$(1)) constraints/$(1).sdc tools/synth.tcl \
    $(SIGNOFF_SDC_DIR)/sdc.tcl $(SYNTH_BLOCK_LIBS) | sed 's/ .*//'; \
  echo '$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_DONT_USE)'; \
  $(foreach box,$(synth_boxes_$(1)),$(call synth_ports,$(box),$(synth_sources_$(box)));) }
endef

# Rewrites the stamp only when the content changed, so make goes by content, not dates.
# $(call update_stamp,FILE)
update_stamp = cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1)

.PHONY: synth eq synth-counts FORCE
FORCE:

synth: $(addprefix synth-,$(LEVELS))
eq: $(addprefix eq-,$(LEVELS))

define synth_level
.PHONY: synth-$(1) eq-$(1)

$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@$$(call synth_inputs,$(1)) | sha256sum > $$@.new
	@$$(call update_stamp,$$@)

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha256
	$$(call synth_run,$(1),$(BUILD)/$(1)/synth,constraints/$(1).sdc,$$(synth_sources_$(1)),$$(synth_boxes_$(1)))
	@cat $(BUILD)/$(1)/synth/counts.txt

synth-$(1): $(BUILD)/$(1)/synth/synth.v

# Equivalence of a netlist (EQ_NETLIST, default the synthesized one) with the RTL.
$(BUILD)/$(1)/synth/eq.sha256: FORCE $(BUILD)/$(1)/synth/inputs.sha256 $$(if $$(EQ_NETLIST),,$(BUILD)/$(1)/synth/synth.v)
	@{ sha256sum $$(or $$(EQ_NETLIST),$(BUILD)/$(1)/synth/synth.v) $(BUILD)/$(1)/synth/inputs.sha256 \
	    $(EQ_JOB) | sed 's/ .*//'; echo '$$(EQ_BUDGET)'; } | sha256sum > $$@.new
	@$$(call update_stamp,$$@)

$(BUILD)/$(1)/synth/eq.pass: $(BUILD)/$(1)/synth/eq.sha256
	@rm -f $$@
	$$(call eq_run,$(1),$(BUILD)/$(1)/synth/eq,$$(or $$(EQ_NETLIST),$(BUILD)/$(1)/synth/synth.v),$$(synth_sources_$(1)),$$(synth_boxes_$(1)),$(BUILD)/$(1)/synth/stages,$$(synth_clocks_$(1)))
	@cp $$< $$@

eq-$(1): $(BUILD)/$(1)/synth/eq.pass
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# Cell counts of every level, as a table, then the estimate of each netlist's slack.
synth-counts: synth
	@printf '%-15s' level; for level in $(LEVELS); do printf '%13s' $$level; done; echo
	@for key in cells macros std_cells flops lvt rvt slvt ideal_slack_ns; do \
	  printf '%-15s' $$key; \
	  for level in $(LEVELS); do \
	    printf '%13s' "$$(awk -v key=$$key '$$1 == key { print ($$3 == "" ? $$2 : $$2 " " $$3) }' $(BUILD)/$$level/synth/counts.txt)"; \
	  done; echo; \
	done
	@for level in $(LEVELS); do printf '%-15s' $$level; sed -n 's/^estimate *//p' $(BUILD)/$$level/synth/counts.txt; done
