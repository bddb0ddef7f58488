# simulator commands

SIMULATOR := poppy

# Four-state run of the X check. The simulator exits with 1 on $error, and the log must also
# close the run with XCHECK PASS.
# $(call xcheck_run,LOG,SOURCES,ARGUMENTS)
define xcheck_run
rm -f $(1)
mkdir -p $(dir $(1))
printf '%s\n' $(2) > $(1).f
$(SIMULATOR) sim -f $(1).f --top rrp_xcheck_tb --timescale 1ns/1ps --threads $(THREADS) $(3) > $(1).run 2>&1 \
  || { tail -n 20 $(1).run; exit 1; }
grep -q '^XCHECK PASS' $(1).run || { tail -n 20 $(1).run; exit 1; }
mv $(1).run $(1)
endef
