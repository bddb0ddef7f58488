# SIGN-OFF
# Every level from its sources to GDS, then the late ECO on the routed
# databases, then the sign-off command on each level, frozen and ECO
# (partitions first, one whole run at a time), and the project's own checks
# on the final layouts. Outside CI: it takes hours. The partitions' routed
# views feed the top, so their back end comes first.

SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?= --record
SIGNOFF_OUT := $(BUILD)/signoff

SIGNOFF_LEVELS := $(LEVELS) rrp_lane_eco rrp_learner_eco rrp_top_eco

.PHONY: signoff signoff-layouts signoff-runs signoff-own $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff: signoff-layouts signoff-runs signoff-own
	@echo "signoff: every level and every own check has run; see $(SIGNOFF_OUT)"

signoff-layouts:
	$(MAKE) backend-rrp_lane backend-rrp_learner
	$(MAKE) abstract-routed-rrp_lane abstract-routed-rrp_learner
	$(MAKE) backend-rrp_top
	$(MAKE) eco

# The verdict of each level is kept; a FAIL stops the target after all levels have run.
signoff-runs:
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory signoff-$$level || failed=1; \
	done; \
	test $$failed -eq 0

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	@echo "sign-off of $*"
	@$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$*.log 2>&1; \
	status=$$?; tail -n 4 $(SIGNOFF_OUT)/$*.log; exit $$status

signoff-own:
	$(MAKE) scan-sim CHECK_STAGE=final
	$(MAKE) check-targets CHECK_STAGE=final
	$(MAKE) flat-timing
	$(MAKE) top-ir
	$(MAKE) clock-detours
	$(MAKE) xcheck
	$(MAKE) eco-flat-timing
	$(MAKE) eco-xcheck
	$(MAKE) eco-top-ir
