# SIGN-OFF
# Every level from its sources to GDS, then the late ECO on the routed
# databases, then the sign-off command on each level, frozen and ECO
# (partitions first, one whole run at a time), and the project's own checks
# on the final layouts. Outside CI: it takes hours. The partitions' routed
# views feed the top, so their back end comes first.

SIGNOFF_JOBS ?= 4
# A sign-off run beside a layout build gets fewer jobs, so that the two together
# fill the cores without oversubscribing them.
SIGNOFF_JOBS_BESIDE ?= $(SIGNOFF_JOBS)
SIGNOFF_FLAGS ?= --record
# Levels listed here run as a release (--release), which compares their figures
# with runs/signoff.csv and allows nothing open; the others run with SIGNOFF_FLAGS.
SIGNOFF_RELEASE ?=
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed

SIGNOFF_LEVELS := $(LEVELS) rrp_lane_eco rrp_learner_eco rrp_top_eco

.PHONY: signoff signoff-layouts signoff-runs signoff-own signoff-eco-own \
  signoff-partition-layouts signoff-top-layouts signoff-partition-runs signoff-eco-runs signoff-verdicts \
  signoff-beside-top-layouts signoff-beside-eco-runs $(addprefix signoff-,$(SIGNOFF_LEVELS))

# The two partitions' back ends run side by side, the partitions' sign-off runs
# beside the top's back end and the ECO, and the frozen own checks beside the ECO
# levels' runs; one sign-off runs at a time. Run it without -j: each phase sets
# its own.
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) signoff-partition-layouts
	$(MAKE) -j2 signoff-beside-top-layouts SIGNOFF_JOBS=$(SIGNOFF_JOBS_BESIDE)
	$(MAKE) --no-print-directory signoff-rrp_top || echo rrp_top >> $(SIGNOFF_FAILED)
	$(MAKE) -j2 signoff-beside-eco-runs SIGNOFF_JOBS=$(SIGNOFF_JOBS_BESIDE)
	$(MAKE) signoff-eco-own
	$(MAKE) --no-print-directory signoff-verdicts
	@echo "signoff: every level and every own check has run; see $(SIGNOFF_OUT)"

signoff-beside-top-layouts: signoff-partition-runs signoff-top-layouts
signoff-beside-eco-runs: signoff-eco-runs signoff-own

signoff-layouts: signoff-partition-layouts signoff-top-layouts

signoff-partition-layouts:
	$(MAKE) -j2 backend-rrp_lane backend-rrp_learner
	$(MAKE) abstract-routed-rrp_lane abstract-routed-rrp_learner

signoff-top-layouts:
	$(MAKE) backend-rrp_top
	$(MAKE) eco

# A level whose run fails is noted, and the next level still runs; the verdicts
# are judged once all have run.
signoff-partition-runs:
	@mkdir -p $(SIGNOFF_OUT)
	@for level in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory signoff-$$level || echo $$level >> $(SIGNOFF_FAILED); \
	done

signoff-eco-runs:
	@mkdir -p $(SIGNOFF_OUT)
	@for level in rrp_lane_eco rrp_learner_eco rrp_top_eco; do \
	  $(MAKE) --no-print-directory signoff-$$level || echo $$level >> $(SIGNOFF_FAILED); \
	done

signoff-runs:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILED)
	@for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory signoff-$$level || echo $$level >> $(SIGNOFF_FAILED); \
	done
	@$(MAKE) --no-print-directory signoff-verdicts

signoff-verdicts:
	@if test -s $(SIGNOFF_FAILED); then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@for level in $(SIGNOFF_LEVELS); do \
	  test -s $(SIGNOFF_OUT)/$$level.log || { echo "signoff: $$level has not run"; exit 1; }; \
	  tail -n 1 $(SIGNOFF_OUT)/$$level.log; \
	done

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	@echo "sign-off of $* ($(if $(filter $*,$(SIGNOFF_RELEASE)),--release,$(SIGNOFF_FLAGS)), $(SIGNOFF_JOBS) jobs)"
	@$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(if $(filter $*,$(SIGNOFF_RELEASE)),--release,$(SIGNOFF_FLAGS)) \
	  > $(SIGNOFF_OUT)/$*.log 2>&1; \
	status=$$?; tail -n 4 $(SIGNOFF_OUT)/$*.log; exit $$status

signoff-own:
	$(MAKE) scan-sim CHECK_STAGE=final
	$(MAKE) check-targets CHECK_STAGE=final
	$(MAKE) flat-timing
	$(MAKE) top-ir
	$(MAKE) clock-detours
	$(MAKE) xcheck

signoff-eco-own:
	$(MAKE) eco-flat-timing
	$(MAKE) eco-xcheck
	$(MAKE) eco-top-ir
