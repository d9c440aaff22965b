# Tools and their options, included by the Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
PNR_FLAGS ?= -exit
SIM ?= poppy
EQUIV ?= eqcheck
TOOL_THREADS ?= 4

# Router settings for the timing models of make views, and for the timing
# of the flow's stages
export PNR_MODEL_HOOK ?= tools/model_timing.tcl
export PNR_TIMING_HOOK ?= tools/flow_timing.tcl

BUILD ?= build
SYNTH_WORK ?= $(BUILD)/syn
PLACED_NETLIST ?= $(BUILD)/phrae_plp/placed.v
RTL_SOURCES := $(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*\#' -e '^[[:space:]]*//' rtl/files.f 2>/dev/null)

# Synthesis
$(BUILD)/phrae_plp/synth.v: tools/synth.tcl rtl/files.f $(RTL_SOURCES) \
    constraints/phrae_plp.func.sdc constraints/phrae_plp.common.tcl constraints/phrae_plp.period.tcl \
    scripts/count_cells.py
	mkdir -p $(BUILD)/phrae_plp $(SYNTH_WORK)
	$(SYNTH) tools/synth.tcl $(BUILD)/phrae_plp $(SYNTH_WORK) $(TOOL_THREADS) > $(SYNTH_WORK)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_WORK)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack|cpu|SLVT) ' $(SYNTH_WORK)/synth.log
	python3 scripts/count_cells.py $@ --json $(SYNTH_WORK)/cells.json > $(SYNTH_WORK)/units.txt \
	  || { cat $(SYNTH_WORK)/units.txt; exit 1; }
	cat $(SYNTH_WORK)/units.txt

$(BUILD)/phrae_plp/synth.sdc: $(BUILD)/phrae_plp/synth.v

synth: $(BUILD)/phrae_plp/synth.v

# Equivalence of the last placed netlist with the RTL, from a reset of
# both domains; only exit 0 passes
EQUIV_JOB ?= $(abspath tools/eqcheck/phrae_plp_reset.job)
equiv: $(PLACED_NETLIST) $(BUILD)/phrae_plp/synth.v
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_THREADS=$(TOOL_THREADS) EQUIV_JOB=$(EQUIV_JOB) \
	  sh tools/eqcheck/run.sh $(PLACED_NETLIST) $(SYNTH_WORK)/stages $(SYNTH_WORK)/equiv

.PHONY: synth equiv

# Simulator runs of the reset and scan benches: $(call sim_run,FILE_LIST,TOP,SEED)
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads 1
sim_netlist_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS) -nospecify
# The same with arrays in the value-change dump
sim_dump_run = $(call sim_run,$(1),$(2),$(3)) +vcd_arrays

# Synthesis of the ECO's patched RTL with the release's script, run in the
# patched copy so that the script reads it
$(ECO_RESULTS)/synth.v: $(ECO_SRC)/.patched tools/synth.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/syn
	cd $(ECO_SRC) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(abspath $(ECO_RESULTS)) $(abspath $(ECO_BUILD)/syn) \
	  $(TOOL_THREADS) > $(abspath $(ECO_BUILD)/syn/synth.log) 2>&1 || { tail -n 40 $(abspath $(ECO_BUILD)/syn/synth.log); exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack|SLVT) ' $(ECO_BUILD)/syn/synth.log

# Equivalence of the ECO netlist with the patched RTL, from a reset; only
# exit 0 passes. The released logic that the ECO keeps was synthesized from
# the unpatched RTL, and from any power-up state eqcheck found no relation
# between its registers and the patched RTL's (exit 2), so the job names
# both resets.
eco-equiv: $(ECO_RESULTS)/final.v $(ECO_RESULTS)/synth.v
	cd $(ECO_SRC) && SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_THREADS=$(TOOL_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  EQUIV_JOB=$(CURDIR)/tools/eqcheck/phrae_plp_reset.job \
	  sh $(CURDIR)/tools/eqcheck/run.sh $(abspath $(ECO_RESULTS)/final.v) $(abspath $(ECO_BUILD)/syn/stages) \
	  $(abspath $(ECO_BUILD)/equiv)

.PHONY: eco-equiv


# Armed power: the simulator writes the activity of the bench's design
# instance from the window's start (ps) and stops at its end; the router
# runs scripts/armed_power.tcl
ARMED_POWER_SIM ?= $(SIM) sim -f {files} --top {top} --seed 1 --threads $(TOOL_THREADS) -nospecify --x-initial 0 \
  --activity {activity} --activity-scope {scope} --activity-from {start} -timeout {end}
ARMED_POWER_ROUTER ?= $(PNR) $(PNR_FLAGS)

# Equivalence of one unit with the same unit of release 4.1, from a reset
# of the unit's own reset inputs, with the clock gates read as enables; only
# exit 0 passes. A unit on two clocks names both, with both resets.
EQUIV_RELEASE ?= 494bc74
EQUIV_UNITS ?= plp_egress plp_stream plp_ingress plp_delta_log plp_cdc plp_scheduler
EQUIV_CLOCKS_plp_cdc ?= clk pclk
EQUIV_RESETS_plp_cdc ?= rst=1 prst=1
EQUIV_CLOCKS_plp_apb_regs ?= pclk
EQUIV_RESETS_plp_apb_regs ?= prst=1
EQUIV_UNIT_WORK ?= $(BUILD)/equiv_unit
equiv-unit:
	@test -n "$(UNIT)" || { echo "name the unit: make equiv-unit UNIT=plp_egress"; exit 1; }
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_THREADS=$(TOOL_THREADS) \
	  UNIT_CLOCKS="$(or $(EQUIV_CLOCKS_$(UNIT)),clk)" UNIT_RESETS="$(or $(EQUIV_RESETS_$(UNIT)),rst=1)" \
	  sh tools/eqcheck/unit.sh $(UNIT) $(EQUIV_RELEASE) $(EQUIV_UNIT_WORK)/$(UNIT)

equiv-units:
	@for unit in $(EQUIV_UNITS); do \
	  $(MAKE) --no-print-directory equiv-unit UNIT=$$unit || exit 1; \
	done

# The planted case: the egress unit with one event left out of a data
# buffer entry's gate enable must fail the unit check
EQUIV_CASE ?= tests/cases/equiv_unit_missing_event.patch
equiv-unit-case:
	rm -rf $(EQUIV_UNIT_WORK)/case
	mkdir -p $(EQUIV_UNIT_WORK)/case
	cp -r rtl $(EQUIV_UNIT_WORK)/case/
	cd $(EQUIV_UNIT_WORK)/case && patch -p1 < $(CURDIR)/$(EQUIV_CASE)
	status=0; cd $(EQUIV_UNIT_WORK)/case && SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_THREADS=$(TOOL_THREADS) EQUIV_GIT=$(CURDIR) \
	  sh $(CURDIR)/tools/eqcheck/unit.sh plp_egress $(EQUIV_RELEASE) work > case.log 2>&1 || status=$$?; \
	  tail -n 3 case.log; \
	  if [ $$status -eq 1 ]; then echo "planted case fails the check as it must"; \
	  else echo "planted case ended with exit $$status, not with a difference"; exit 1; fi

.PHONY: equiv-unit equiv-units equiv-unit-case
