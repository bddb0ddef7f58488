# layout tool commands
PNR ?= laypnr
