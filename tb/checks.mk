# Reset and scan checks, included by the Makefile

CHECKS_BUILD ?= $(BUILD)/checks
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_NETLIST ?= $(BUILD)/phrae_plp/placed.v
MACRO_MODELS := rtl/macros/fakeram_256x128.sv rtl/macros/fakeram_256x64.sv

XCHECK_WORK := $(CHECKS_BUILD)/reset_xcheck
XCHECK_CASE_WORK := $(CHECKS_BUILD)/reset_xcheck_case
SCAN_WORK := $(CHECKS_BUILD)/scan_shift
SCAN_CASE_WORK := $(CHECKS_BUILD)/scan_shift_case
SCAN_CUT_CHAIN := 7

.PHONY: reset-xcheck reset-xcheck-case scan-shift scan-shift-case

# Four-state reset simulation
reset-xcheck:
	SIM_COMMAND='$(call sim_run,$(XCHECK_WORK)/files.f,reset_xcheck_tb,1)' \
	  bash scripts/reset_xcheck.sh $(XCHECK_WORK)

# The check must reject a copy of the RTL whose egress clock gate is closed in reset
reset-xcheck-case:
	rm -rf $(XCHECK_CASE_WORK)
	mkdir -p $(XCHECK_CASE_WORK)
	cp -r rtl $(XCHECK_CASE_WORK)/rtl
	patch -s -p1 -d $(XCHECK_CASE_WORK) < tests/cases/reset_xcheck_gate.patch
	@if SIM_COMMAND='$(call sim_run,$(XCHECK_CASE_WORK)/files.f,reset_xcheck_tb,1)' \
	    bash scripts/reset_xcheck.sh $(XCHECK_CASE_WORK) $(XCHECK_CASE_WORK)/rtl > $(XCHECK_CASE_WORK)/check.log 2>&1; then \
	  cat $(XCHECK_CASE_WORK)/check.log; echo "reset-xcheck passed the broken clock gate"; exit 1; \
	elif grep -q '^XCHECK in reset: clock gate' $(XCHECK_CASE_WORK)/check.log; then \
	  grep -m 4 '^XCHECK' $(XCHECK_CASE_WORK)/check.log; \
	  echo "reset-xcheck rejected the broken clock gate, as it must"; \
	else \
	  cat $(XCHECK_CASE_WORK)/check.log; echo "reset-xcheck failed for another reason"; exit 1; \
	fi

# Scan shift through every chain of the placed, stitched netlist
scan-shift: $(SCAN_NETLIST)
	SIM_COMMAND='$(call sim_netlist_run,$(SCAN_WORK)/files.f,scan_shift_tb,1)' \
	  $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --models $(CELL_MODELS) \
	  --macros $(MACRO_MODELS) --work $(SCAN_WORK)

# The shift must fail on a copy of the netlist with one chain link cut
scan-shift-case: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_CASE_WORK)
	@if SIM_COMMAND='$(call sim_netlist_run,$(SCAN_CASE_WORK)/files.f,scan_shift_tb,1)' \
	    $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --models $(CELL_MODELS) \
	    --macros $(MACRO_MODELS) --work $(SCAN_CASE_WORK) --cut-chain $(SCAN_CUT_CHAIN) > $(SCAN_CASE_WORK)/check.log 2>&1; then \
	  cat $(SCAN_CASE_WORK)/check.log; echo "scan-shift passed a cut chain"; exit 1; \
	elif grep -q '^SCAN chain $(SCAN_CUT_CHAIN): .* wrong' $(SCAN_CASE_WORK)/check.log && \
	    grep -q '^SCAN FAIL (1 chains)' $(SCAN_CASE_WORK)/check.log; then \
	  grep -e 'cut at' -e '^SCAN chain $(SCAN_CUT_CHAIN):' -e '^SCAN FAIL' $(SCAN_CASE_WORK)/check.log; \
	  echo "scan-shift rejected the cut chain, as it must"; \
	else \
	  cat $(SCAN_CASE_WORK)/check.log; echo "scan-shift failed for another reason"; exit 1; \
	fi
