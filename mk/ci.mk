# LANDING CHECK
# The function checks of every level, the lane's flow through placement with
# its floorplan check and equivalence, and the early constraint check of
# every level. Sign-off rows that are open stand in signoff/pending.

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-eco ci-flow ci-early placed-netlist-rrp_lane

ci: ci-function ci-eco ci-flow ci-early cases-check top-ir-test clock-detours-test targets-test
	@echo "ci: every step passed"

ci-function:
	@mkdir -p $(CI_OUT)
	@for level in $(LEVELS); do \
	  echo "function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(CI_OUT)/$$level.function > $(CI_OUT)/$$level.function.log 2>&1; \
	  status=$$?; tail -n 12 $(CI_OUT)/$$level.function.log; \
	  test $$status -eq 0 || exit 1; \
	done

# The ECO's patched sources, and the bench on them.
ci-eco: eco-src
	@mkdir -p $(CI_OUT)
	@echo "function checks of rrp_lane_eco"
	@$(SIGNOFF) run signoff/rrp_lane_eco.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI_OUT)/rrp_lane_eco.function > $(CI_OUT)/rrp_lane_eco.function.log 2>&1; \
	status=$$?; tail -n 6 $(CI_OUT)/rrp_lane_eco.function.log; test $$status -eq 0

$(BUILD)/rrp_lane/detail_place.v: $(BUILD)/rrp_lane/detail_place.odb flow/write_netlist.tcl
	FLOW_LEVEL=rrp_lane FLOW_RESULTS=$(BUILD)/rrp_lane FLOW_STAGE=detail_place PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -exit flow/write_netlist.tcl > $(BUILD)/rrp_lane/logs/write_netlist.log 2>&1 \
	  || { tail -n 20 $(BUILD)/rrp_lane/logs/write_netlist.log; exit 1; }

ci-flow: place-rrp_lane $(BUILD)/rrp_lane/detail_place.v
	$(MAKE) eq-rrp_lane EQ_NETLIST=$(abspath $(BUILD)/rrp_lane/detail_place.v)

# the lane early on its placed DEF, the learner and top on their synthesized netlists
ci-early: place-rrp_lane synth-rrp_learner synth-rrp_top
	@mkdir -p $(CI_OUT)
	@for pair in rrp_lane:$(BUILD)/rrp_lane/detail_place.def \
	             rrp_learner:$(BUILD)/rrp_learner/synth/synth.v \
	             rrp_top:$(BUILD)/rrp_top/synth/synth.v; do \
	  level=$${pair%%:*}; design=$${pair#*:}; \
	  echo "early check of $$level on $$design"; \
	  $(SIGNOFF) run signoff/$$level.toml --early $$design -j $(THREADS) \
	    --out $(CI_OUT)/$$level.early > $(CI_OUT)/$$level.early.log 2>&1; \
	  status=$$?; tail -n 8 $(CI_OUT)/$$level.early.log; \
	  test $$status -eq 0 || exit 1; \
	done
