SCAN_DIR ?= build/backend/scan
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS_REPORT ?= $(FLOW_REPORTS)/scan_chains.rpt
SCAN_MODELS ?= tb/fakeram_256x64.v
SCAN_KIT := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
POPPY_SCAN := poppy sim --threads 1 --timescale 1ns/1ps -nospecify

.PHONY: scan-shift scan-shift-selftest

# the kit has models for its RVT cells only, so the LVT cells get a copy with the suffix renamed and the
# shared primitives left out
$(SCAN_DIR)/lvt/stamp: $(SCAN_KIT)
	rm -rf $(SCAN_DIR)/lvt
	mkdir -p $(SCAN_DIR)/lvt
	for model in $(SCAN_KIT); do \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^primitive/,/^endprimitive/d' $$model \
	    > $(SCAN_DIR)/lvt/$$(basename $$model | sed 's/_RVT_/_LVT_/'); \
	done
	touch $@

# one simulation: the netlist in $$1, the log in $$2
SCAN_RUN = netlist=$$1; log=$$2; dir=$$(dirname $$log); \
  awk 'NR > 1 {printf "%x\n", $$3}' $(SCAN_CHAINS_REPORT) > $$dir/lengths.hex; \
  test $$(wc -l < $$dir/lengths.hex) -eq 26 || { echo "$(SCAN_CHAINS_REPORT) does not list 26 chains"; exit 1; }; \
  { echo tb/scan_shift_tb.sv; echo $$netlist; printf '%s\n' $(SCAN_MODELS); \
    printf -- '-v %s\n' $(SCAN_KIT) $(SCAN_DIR)/lvt/*.v; } > $$dir/files.f; \
  $(POPPY_SCAN) -f $$dir/files.f --top scan_shift_tb +lengths=$$dir/lengths.hex > $$log 2>&1

scan-shift: $(SCAN_DIR)/lvt/stamp $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)/final
	set -- $(SCAN_NETLIST) $(SCAN_DIR)/final/sim.log; $(SCAN_RUN) || { grep -m 20 -i error $(SCAN_DIR)/final/sim.log; exit 1; }
	grep 'scan shift:' $(SCAN_DIR)/final/sim.log

# the cell that reads scan_in[5] gets a constant input in a copy of the netlist, and the run must then fail on
# that chain alone
scan-shift-selftest: $(SCAN_DIR)/lvt/stamp $(SCAN_NETLIST)
	rm -rf $(SCAN_DIR)/broken
	mkdir -p $(SCAN_DIR)/broken
	perl -0pe 's/(\.\w+\()scan_in\[5\]\)/$${1}1\x27b0)/ or die "nothing reads scan_in[5]\n"' \
	  $(SCAN_NETLIST) > $(SCAN_DIR)/broken/netlist.v
	if set -- $(SCAN_DIR)/broken/netlist.v $(SCAN_DIR)/broken/sim.log; $(SCAN_RUN); then \
	  echo 'the scan shift passed a broken chain'; exit 1; fi
	grep -m 1 'chain 5 edge' $(SCAN_DIR)/broken/sim.log
	if grep 'chain [0-46-9][0-9]* edge' $(SCAN_DIR)/broken/sim.log; then echo 'chains other than 5 failed'; exit 1; fi

# the four-state reset check and the gates' reset probes on the final netlist
XCHECK_NETLIST_DIR ?= build/backend/xcheck-netlist

.PHONY: xcheck-netlist

xcheck-netlist: $(SCAN_DIR)/lvt/stamp $(SCAN_NETLIST)
	rm -rf $(XCHECK_NETLIST_DIR)
	mkdir -p $(XCHECK_NETLIST_DIR)
	{ printf '%s\n' $(XCHECK_FILES) $(SCAN_NETLIST); printf -- '-v %s\n' $(SCAN_KIT) $(SCAN_DIR)/lvt/*.v; } \
	  > $(XCHECK_NETLIST_DIR)/files.f
	$(POPPY_SCAN) -Itb -f $(XCHECK_NETLIST_DIR)/files.f --top xcheck_tb > $(XCHECK_NETLIST_DIR)/sim.log 2>&1 \
	  || { tail -n 20 $(XCHECK_NETLIST_DIR)/sim.log; exit 1; }
	grep 'XCHECK PASS' $(XCHECK_NETLIST_DIR)/sim.log
	$(GATE_RESET_CHECK) $(XCHECK_NETLIST_DIR)/sim.log
