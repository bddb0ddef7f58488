# Shaoguan-RRP build

BUILD ?= build
THREADS ?= 4
LEVELS := rrp_lane rrp_learner rrp_top

.PHONY: all
all: place

include tools/tools.mk
include mk/model.mk
include mk/sim.mk
include mk/synth.mk
include mk/flow.mk
include mk/top.mk
include mk/backend.mk
include mk/handoff.mk
include mk/ownchecks.mk
include scripts/top_ir/top_ir.mk
include mk/ci.mk
include mk/eco.mk
include mk/signoff.mk
