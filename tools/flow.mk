# layout tool commands
PNR ?= laypnr

# One step of the hand-off views of a released layout. On a failure the step's outputs go.
# $(call handoff_run,ENVIRONMENT,LOG,OUTPUTS)
handoff_run = $(1) $(PNR) -exit flow/handoff.tcl > $(2) 2>&1 \
  || { rm -f $(3); tail -n 20 $(2); exit 1; }
