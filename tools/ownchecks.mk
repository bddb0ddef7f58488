# commands of the own sign-off checks
OWNCHECKS_TOOLS := yes

# Netlist of a placed or routed layout, written from its DEF by the router.
# $(call layout_netlist_run,DEF,NETLIST,BLOCK_LEFS,LOG)
layout_netlist_run = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_DEF=$(1) NETLIST_OUT=$(2) NETLIST_BLOCK_LEFS='$(3)' \
  $(PNR) -exit scripts/scan_shift/write_netlist.tcl > $(4) 2>&1 \
  || { tail -n 20 $(4); rm -f $(2); exit 1; }

# Scan shift run of a gate netlist, four-state with the cells' specify blocks off. The simulator
# exits with 1 on $error, so the caller checks the status and then the closing line.
# $(call scan_sim_run,FILE_LIST,LOG)
scan_sim_run = $(SIMULATOR) sim -f $(1) --top scan_shift_tb -nospecify --timescale 1ns/1ps \
  --threads $(THREADS) > $(2) 2>&1
