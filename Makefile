# Phrae-PLP build

DESIGN := phrae_plp
BUILD ?= build
RESULTS := $(BUILD)/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs

THREADS ?= 8

# An ECO on the released layout is built beside it
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RESULTS := $(ECO_BUILD)/$(DESIGN)
ECO_REPORTS := $(ECO_RESULTS)/reports
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

# The chains are ordered again once the tree is built, so scan shift is
# simulated on the final netlist
SCAN_NETLIST := $(RESULTS)/final.v

include tools/tools.mk
-include model/murphi/model.mk
include tb/checks.mk

export FLOW_HOME THREADS RESULTS REPORTS
export NETLIST := $(RESULTS)/synth.v
export SDC := constraints/$(DESIGN).func.sdc
export SHIFT_SDC := constraints/$(DESIGN).shift.sdc
export SCAN_SWAP := flow/scripts/scan_swap.tcl
export SCAN_STITCH := flow/scripts/scan_stitch.tcl

.PHONY: logging-power ci synth floorplan pins tapcell spares pdn global_place place ci-flow timing-views \
	cts route eco finish gds views signoff release-signoff clock-report ir-report \
	picture readme-picture own-checks area-classes gate-enables sources check-floorplan check-floorplan-case check-utilization-case check-floorplan-global clean-layout FORCE

synth: $(NETLIST)
floorplan: $(RESULTS)/1_floorplan.odb
pins: $(RESULTS)/2_pins.odb
tapcell: $(RESULTS)/3_tapcell.odb
spares: $(RESULTS)/3_1_spares.odb
pdn: $(RESULTS)/4_pdn.odb
global_place: $(RESULTS)/5_1_global.odb
place: $(RESULTS)/5_2_place.odb
cts: $(RESULTS)/6_cts.odb
route: $(RESULTS)/7_route.odb
eco: $(RESULTS)/8_eco.odb
finish: $(RESULTS)/final.odb

# Stage inputs. A stage runs again when the content of one of these
# changes, not its date: each stage depends on a stamp that holds the
# hashes of its inputs and is rewritten only when they differ.
scene_inputs := flow/scripts/scenes.tcl flow/floors.tcl $(PNR_TIMING_HOOK)
port_inputs := flow/scripts/port_gate.tcl flow/repair_ports.sdc
common_inputs := flow/settings.tcl flow/scripts/load.tcl $(scene_inputs) $(wildcard constraints/*)
floorplan_inputs := $(common_inputs) $(NETLIST) flow/scripts/floorplan.tcl $(SCAN_SWAP)
pins_inputs := $(common_inputs) $(RESULTS)/1_floorplan.odb flow/scripts/pins.tcl flow/pins/east_order.txt
tapcell_inputs := $(common_inputs) $(RESULTS)/2_pins.odb flow/scripts/tapcell.tcl
spares_inputs := $(common_inputs) $(RESULTS)/3_tapcell.odb flow/scripts/spares.tcl
pdn_inputs := $(common_inputs) $(RESULTS)/3_1_spares.odb flow/scripts/pdn.tcl
global_place_inputs := $(common_inputs) $(RESULTS)/4_pdn.odb flow/scripts/global_place.tcl $(SCAN_STITCH)
place_inputs := $(common_inputs) $(RESULTS)/5_1_global.odb flow/scripts/place.tcl flow/scripts/report.tcl $(port_inputs)
backend_inputs := flow/settings.tcl flow/scripts/corners.tcl $(scene_inputs) $(port_inputs) $(wildcard constraints/*)
cts_inputs := $(backend_inputs) $(RESULTS)/5_2_place.odb flow/scripts/cts.tcl flow/scripts/scan_order.tcl
route_inputs := $(backend_inputs) $(RESULTS)/6_cts.odb flow/scripts/route.tcl
eco_inputs := $(backend_inputs) $(RESULTS)/7_route.odb flow/scripts/eco.tcl
finish_inputs := $(backend_inputs) $(RESULTS)/8_eco.odb flow/scripts/finish.tcl
views_inputs := $(backend_inputs) $(RESULTS)/final.odb flow/scripts/views.tcl $(PNR_MODEL_HOOK)

.SECONDEXPANSION:
$(RESULTS)/%.stamp: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) | cmp -s - $@ || sha256sum $($*_inputs) > $@

# Run one stage script in the router, keep its log and its wall time
run_stage = @mkdir -p $(LOGS) && start=$$(date +%s) && \
	{ $(PNR) $(PNR_FLAGS) flow/scripts/$(1).tcl > $(LOGS)/$(1).log 2>&1 || \
	  { tail -n 40 $(LOGS)/$(1).log; rm -f $@; exit 1; }; } && \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

$(RESULTS)/1_floorplan.odb: $(RESULTS)/floorplan.stamp
	$(call run_stage,floorplan)

$(RESULTS)/2_pins.odb: $(RESULTS)/pins.stamp
	$(call run_stage,pins)

$(RESULTS)/3_tapcell.odb: $(RESULTS)/tapcell.stamp
	$(call run_stage,tapcell)

$(RESULTS)/3_1_spares.odb: $(RESULTS)/spares.stamp
	$(call run_stage,spares)

$(RESULTS)/4_pdn.odb: $(RESULTS)/pdn.stamp
	$(call run_stage,pdn)

$(RESULTS)/5_1_global.odb: $(RESULTS)/global_place.stamp
	$(call run_stage,global_place)

$(RESULTS)/5_2_place.odb: $(RESULTS)/place.stamp
	$(call run_stage,place)

$(RESULTS)/6_cts.odb: $(RESULTS)/cts.stamp
	$(call run_stage,cts)

$(RESULTS)/7_route.odb: $(RESULTS)/route.stamp
	$(call run_stage,route)

$(RESULTS)/8_eco.odb: $(RESULTS)/eco.stamp
	$(call run_stage,eco)

$(RESULTS)/final.odb: $(RESULTS)/finish.stamp
	$(call run_stage,finish)

$(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.spef: $(RESULTS)/final.odb ;

# GDS: the routed DEF streamed with the kit's cells; the macros stay
# abstract, since the kit has no layout for them
PYTHON_EXE ?= /opt/eda/bin/python3
gds: $(RESULTS)/final.gds
$(RESULTS)/final.gds: $(RESULTS)/final.def flow/scripts/gds.py flow/settings.tcl
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/scripts/gds.py --def $(RESULTS)/final.def -o $@ > $(LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(LOGS)/gds.log; rm -f $@; exit 1; }

# Hand-off views: LEF abstract, netlist, GDS and the IR report, and for
# each corner its parasitics and a timing model, each step in a session of
# its own. The corners are extracted in OpenROAD from the DEF, as sign-off
# does.
VIEWS := $(RESULTS)/views
VIEW_CORNERS := slow typical fast
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/phrae_plp_$(corner).lib)
VIEW_SPEFS := $(VIEW_MODELS:.lib=.spef)
VIEW_MODES := func shift
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/phrae_plp_$(mode).sdc)
timing-views: $(VIEWS)/phrae_plp.lef $(VIEW_SPEFS) $(VIEW_MODELS)
views: timing-views $(VIEW_SDCS) $(VIEWS)/ir.rpt
$(VIEWS)/phrae_plp.lef: $(RESULTS)/views.stamp $(RESULTS)/final.gds
	@mkdir -p $(LOGS)
	VIEW_STEP=abstract $(PNR) $(PNR_FLAGS) flow/scripts/views.tcl > $(LOGS)/views_abstract.log 2>&1 \
	  || { tail -n 40 $(LOGS)/views_abstract.log; exit 1; }
$(VIEWS)/phrae_plp_%.spef: $(RESULTS)/views.stamp $(RESULTS)/final.def
	@mkdir -p $(LOGS)
	VIEW_STEP=parasitics VIEW_CORNER=$* $(OPENROAD) -exit -no_init flow/scripts/views.tcl > $(LOGS)/views_$*_spef.log 2>&1 \
	  || { tail -n 40 $(LOGS)/views_$*_spef.log; rm -f $@; exit 1; }
$(VIEWS)/phrae_plp_%.lib: $(VIEWS)/phrae_plp_%.spef
	VIEW_STEP=model VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) flow/scripts/views.tcl > $(LOGS)/views_$*.log 2>&1 \
	  || { tail -n 40 $(LOGS)/views_$*.log; rm -f $@; exit 1; }

$(VIEWS)/phrae_plp_%.sdc: $(VIEWS)/phrae_plp_slow.spef constraints/phrae_plp.%.sdc
	VIEW_STEP=constraints VIEW_MODE=$* VIEW_SDC=constraints/phrae_plp.$*.sdc $(PNR) $(PNR_FLAGS) flow/scripts/views.tcl \
	  > $(LOGS)/views_$*_sdc.log 2>&1 || { tail -n 40 $(LOGS)/views_$*_sdc.log; rm -f $@; exit 1; }

# The IR report comes from the last whole sign-off run (make ir-report)
$(VIEWS)/ir.rpt: FORCE
	@test -s $(REPORTS)/ir.rpt || { echo "views: no IR report at $(REPORTS)/ir.rpt; run make ir-report after a whole sign-off run"; exit 1; }
	@mkdir -p $(@D)
	cp $(REPORTS)/ir.rpt $@

# The LEF abstract and the timing models are committed; sign-off compares
# them with the ones just built
COMMITTED_VIEWS := views
.PHONY: views-commit
views-commit: $(VIEWS)/phrae_plp.lef $(VIEW_MODELS)
	@mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# Read-back of the committed views as the top level reads them: the pins
# against the pin rules and the floorplan document, and the models in a
# placeholder top against the port budgets and sign-off's flat timing. These
# targets build nothing, so that they run on a copied build as it stands.
CHECK_VIEWS ?= $(COMMITTED_VIEWS)
CHECK_VIEWS_WORK := $(BUILD)/checks/views
check_views = $(PYTHON) scripts/check_views.py --views $(1) --netlist $(VIEWS)/phrae_plp.v \
	--router "$(PNR) $(PNR_FLAGS)" --work $(CHECK_VIEWS_WORK)/$(2)
.PHONY: check-views check-views-pins check-views-timing check-views-case
check-views:
	$(call check_views,$(CHECK_VIEWS),top) --pins --timing --flat $(SIGNOFF_OUT)
check-views-pins:
	$(call check_views,$(CHECK_VIEWS),top) --pins
check-views-timing:
	$(call check_views,$(CHECK_VIEWS),top) --timing

# The check must reject a LEF with one pin moved, a model with one arc
# dropped and a model with one arc 40 ps tighter than the block's own flat
# path, each for that reason
check-views-case:
	@rm -rf $(CHECK_VIEWS_WORK)/case && mkdir -p $(CHECK_VIEWS_WORK)/case
	@$(PYTHON) tests/cases/views_bad.py pin $(CHECK_VIEWS) $(CHECK_VIEWS_WORK)/case/pin
	@if $(call check_views,$(CHECK_VIEWS_WORK)/case/pin,case) --pins > $(CHECK_VIEWS_WORK)/case/pin.log 2>&1; then \
	  cat $(CHECK_VIEWS_WORK)/case/pin.log; echo "check_views.py passed a moved pin"; exit 1; \
	elif grep -q '^FAIL  east pins' $(CHECK_VIEWS_WORK)/case/pin.log && grep -q 'eg1_data\[5\]: y' $(CHECK_VIEWS_WORK)/case/pin.log; then \
	  grep -e '^FAIL' -e '^      eg1_data' $(CHECK_VIEWS_WORK)/case/pin.log; echo "check_views.py rejected the moved pin, as it must"; \
	else \
	  cat $(CHECK_VIEWS_WORK)/case/pin.log; echo "check_views.py failed the moved pin for another reason"; exit 1; \
	fi
	@$(PYTHON) tests/cases/views_bad.py arc $(CHECK_VIEWS) $(CHECK_VIEWS_WORK)/case/arc
	@if $(call check_views,$(CHECK_VIEWS_WORK)/case/arc,case) --timing > $(CHECK_VIEWS_WORK)/case/arc.log 2>&1; then \
	  cat $(CHECK_VIEWS_WORK)/case/arc.log; echo "check_views.py passed a dropped arc"; exit 1; \
	elif grep -q '^FAIL  slow model has the clocked arcs' $(CHECK_VIEWS_WORK)/case/arc.log && grep -q '^ *wb_tvalid: ' $(CHECK_VIEWS_WORK)/case/arc.log; then \
	  grep -e '^FAIL' -e '^      wb_tvalid' $(CHECK_VIEWS_WORK)/case/arc.log; echo "check_views.py rejected the dropped arc, as it must"; \
	else \
	  cat $(CHECK_VIEWS_WORK)/case/arc.log; echo "check_views.py failed the dropped arc for another reason"; exit 1; \
	fi
	@$(PYTHON) tests/cases/views_bad.py shift $(CHECK_VIEWS) $(CHECK_VIEWS_WORK)/case/shift
	@if $(call check_views,$(CHECK_VIEWS_WORK)/case/shift,case) --timing --flat $(SIGNOFF_OUT) \
	    > $(CHECK_VIEWS_WORK)/case/shift.log 2>&1; then \
	  cat $(CHECK_VIEWS_WORK)/case/shift.log; echo "check_views.py passed a model 40 ps tighter than the block"; exit 1; \
	elif [ $$(grep -c '^FAIL' $(CHECK_VIEWS_WORK)/case/shift.log) -eq 1 ] && \
	    grep -q "^FAIL  slow cp inputs setup: .* at cp3_valid; .* the block's own flat path at cp3_valid" \
	    $(CHECK_VIEWS_WORK)/case/shift.log; then \
	  grep '^FAIL' $(CHECK_VIEWS_WORK)/case/shift.log; echo "check_views.py rejected the tighter model, as it must"; \
	else \
	  cat $(CHECK_VIEWS_WORK)/case/shift.log; echo "check_views.py failed the tighter model for another reason"; exit 1; \
	fi

# Clock tree figures of the routed design, and the IR drop of the last
# whole sign-off run against the specification's limit
clock-report: $(RESULTS)/final.odb scripts/clock_report.tcl
	$(PNR) $(PNR_FLAGS) scripts/clock_report.tcl > $(REPORTS)/clock.rpt; \
	  status=$$?; cat $(REPORTS)/clock.rpt; exit $$status

# Setup and hold slack at each clock gate's enable in the routed design
gate-enables: $(RESULTS)/final.odb scripts/gate_enables.tcl
	$(PNR) $(PNR_FLAGS) scripts/gate_enables.tcl > $(REPORTS)/gate_enables.log; \
	  status=$$?; tail -n 5 $(REPORTS)/gate_enables.log; cat $(REPORTS)/gate_enables.txt; exit $$status

# Standard-cell area by class at each stage, with the hold buffers traced
# to the endpoints they serve
CELL_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)
AREA_STAGES := swap=1_floorplan spares=3_1_spares global_place=5_1_global place=5_2_place \
  cts=6_cts route=7_route eco=8_eco
area-classes: $(RESULTS)/8_eco.odb
	$(PYTHON) scripts/area_classes.py --lef $(CELL_LEFS) --netlist $(NETLIST) \
	  --stage $(foreach stage,$(AREA_STAGES),$(word 1,$(subst =, ,$(stage)))=$(RESULTS)/$(word 2,$(subst =, ,$(stage))).def) \
	  --hold cts route eco --table --quiet --json $(REPORTS)/area_classes.json > $(REPORTS)/area_classes.txt; \
	  status=$$?; cat $(REPORTS)/area_classes.txt; exit $$status

# Sign-off writes to a folder named after the configuration's name
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)-4.3
LOGGING_OUT ?= $(BUILD)/signoff/$(DESIGN)-4.3-logging
ir-report:
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/ir_report.py --run $(SIGNOFF_OUT) > $(REPORTS)/ir.rpt; \
	  status=$$?; cat $(REPORTS)/ir.rpt; exit $$status

# The whole sign-off of the release, followed by the project's own checks
# of what the command doesn't measure. One run at a time: it needs up to
# 36 GB. SIGNOFF_FLAGS takes --release or --record.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
signoff: release-signoff

release-signoff: finish gds timing-views
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -n 40 $(BUILD)/signoff.log; \
	  $(MAKE) logging-power || status=1; \
	  $(MAKE) peak-power || status=1; \
	  $(MAKE) ir-report views || status=1; \
	  $(MAKE) own-checks || status=1; \
	  exit $$status

# Armed power in the logging profile: the second configuration's power
# check and goals on the same final netlist, which end SIGNOFF PARTIAL
logging-power:
	signoff run signoff/$(DESIGN).logging.toml --only bench,placement,power,goals -j $(SIGNOFF_JOBS) \
	  --out $(LOGGING_OUT) > $(BUILD)/signoff_logging.log 2>&1; \
	  status=$$?; tail -n 12 $(BUILD)/signoff_logging.log; \
	  grep -q '^SIGNOFF PARTIAL' $(BUILD)/signoff_logging.log || status=1; exit $$status

# Peak power with all four egress ports busy: sign-off's bench, power and IR
# checks with the peak bench as the design's bench, since the power check
# takes its workload from that bench alone. The drop is then scaled to 1.25
# times the window's power.
PEAK_OUT ?= $(BUILD)/signoff/$(DESIGN)-4.3-peak
PEAK_JOBS ?= 4
PEAK_WORK := $(CHECKS_BUILD)/peak
.PHONY: peak-power peak-bench peak-power-case
$(BUILD)/peak/design.json: design.json scripts/peak_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/peak_design.py -o $@

peak-power: $(BUILD)/peak/design.json
	signoff run signoff/$(DESIGN).peak.toml --only bench,power,ir -j $(PEAK_JOBS) -v \
	  --out $(PEAK_OUT) > $(BUILD)/signoff_peak.log 2>&1; \
	  status=$$?; tail -n 20 $(BUILD)/signoff_peak.log; \
	  grep -q '^SIGNOFF PARTIAL' $(BUILD)/signoff_peak.log || status=1; \
	  $(PYTHON) scripts/ir_report.py --run $(PEAK_OUT) || status=1; exit $$status

# The same bench in the simulator
peak_files = { printf 'rtl/%s\n' cells/ICGx1_ASAP7_75t_L.sv macros/fakeram_256x128.sv macros/fakeram_256x64.sv; \
	  grep -v -e '^ *$$' -e '^\#' -e '^//' rtl/files.f; printf '%s\n' +incdir+tb tb/plp_tb_pkg.sv verif/plp_peak_tb.sv; }
peak-bench:
	@rm -rf $(PEAK_WORK) && mkdir -p $(PEAK_WORK)
	@$(peak_files) > $(PEAK_WORK)/files.f
	@$(call sim_run,$(PEAK_WORK)/files.f,plp_peak_tb,1) +test=peak +period_ns=1.0 > $(PEAK_WORK)/peak.log 2>&1; \
	  status=$$?; grep -e '^peak' -e '^FIGURE' -e '^ERROR' -e '^BENCH' $(PEAK_WORK)/peak.log; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(PEAK_WORK)/peak.log && ! grep -q '^BENCH FAIL' $(PEAK_WORK)/peak.log; then \
	    echo "peak-bench passed"; else echo "peak-bench failed (exit $$status, log $(PEAK_WORK)/peak.log)"; exit 1; fi

# With no tail held the ports behave as in the locked workload run, which
# never has four ports busy, so the bench must fail for that reason alone
peak-power-case:
	@rm -rf $(PEAK_WORK)_case && mkdir -p $(PEAK_WORK)_case
	@$(peak_files) > $(PEAK_WORK)_case/files.f
	@$(call sim_run,$(PEAK_WORK)_case/files.f,plp_peak_tb,1) +test=workload +period_ns=1.0 > $(PEAK_WORK)_case/peak.log 2>&1; \
	if grep -q '^BENCH PASS' $(PEAK_WORK)_case/peak.log; then \
	  grep -e '^FIGURE' -e '^BENCH' $(PEAK_WORK)_case/peak.log; echo "the peak bench passed with no port held"; exit 1; \
	elif [ $$(grep -c '^ERROR at ' $(PEAK_WORK)_case/peak.log) -eq 1 ] && \
	    grep -q '^ERROR .*: four ports carry beats (two data pages, parity and map) for only [0-9]* ns, 2000 ns needed' \
	    $(PEAK_WORK)_case/peak.log; then \
	  grep -e '^FIGURE peak' -e '^ERROR at ' -e '^BENCH' $(PEAK_WORK)_case/peak.log; \
	  echo "the peak bench found no four-port window with no port held, as it must"; \
	else \
	  tail -n 20 $(PEAK_WORK)_case/peak.log; echo "the peak bench failed for another reason"; exit 1; \
	fi

# Utilization, keep-outs, pins, chains and Vt share of the final layout,
# clock skew and insertion delay, scan shift, the four-state reset check,
# and the read-back of the views built from this layout (the committed
# views are those of the newest release)
own-checks: finish timing-views
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/final.def > $(REPORTS)/floorplan.rpt; \
	  status=$$?; cat $(REPORTS)/floorplan.rpt; exit $$status
	$(MAKE) check-floorplan-case check-utilization-case check-spares-case check-floors-case clock-report scan-shift scan-shift-case reset-xcheck reset-xcheck-case \
	  SPARES_CASE_DEF=$(RESULTS)/final.def
	$(MAKE) check-views check-views-case check-ports-case CHECK_VIEWS=$(VIEWS)
	$(MAKE) repairs repairs-case repairs-mutant-case lost-stripes lost-stripes-case queue-depth queue-depth-case peak-bench peak-power-case
	$(MAKE) armed-power armed-power-case armed-power-gates-case armed-power-calibrate gate-activity gate-activity-case
	@# A miss listed in signoff/pending is printed as known and does not stop the rest
	@if $(MAKE) --no-print-directory check-ports CHECK_VIEWS=$(VIEWS); then :; \
	elif grep -q '^check-ports ' signoff/pending; then \
	  echo "KNOWN MISS check-ports: $$(grep '^check-ports ' signoff/pending | cut -d' ' -f2- | sed 's/^ *//')"; \
	else exit 1; fi

# DEF and netlists are written beside the databases
$(RESULTS)/%.def: $(RESULTS)/%.odb ;
$(RESULTS)/5_1_global.v: $(RESULTS)/5_1_global.odb ;
$(RESULTS)/placed.v: $(RESULTS)/5_2_place.odb ;

# The test command: function checks, model tests, the flow through global
# placement with equivalence, and the early constraint check
ci:
	bash scripts/ci.sh

# Continuous integration: through global placement and the scan stitch,
# the floorplan targets, and equivalence of that netlist with the RTL
ci-flow: global_place check-floorplan-case check-floorplan-global check-modes-case
	$(MAKE) check-utilization-case UTILIZATION_CASE_DEF=$(RESULTS)/5_1_global.def
	$(MAKE) check-spares-case SPARES_CASE_DEF=$(RESULTS)/5_1_global.def SPARES_CASE_FLAGS=--global
	$(MAKE) equiv PLACED_NETLIST=$(RESULTS)/5_1_global.v

check-floorplan-global: global_place
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/5_1_global.def --global

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/5_2_place.def

# The checker must reject a floorplan that breaks its targets
# The utilization bound must reject copies of the build's own layout filled
# to 54.01% and to 56.34% (release 4.0's figure)
UTILIZATION_CASE_WORK := $(BUILD)/checks/utilization_case
UTILIZATION_CASE_DEF ?= $(RESULTS)/final.def
check-utilization-case:
	@rm -rf $(UTILIZATION_CASE_WORK) && mkdir -p $(UTILIZATION_CASE_WORK)
	@for figure in 54.01 56.34; do \
	  $(PYTHON) tests/cases/utilization_case.py $(UTILIZATION_CASE_DEF) \
	    $(UTILIZATION_CASE_WORK)/at_$$figure.def --percent $$figure || exit 1; \
	  log=$(UTILIZATION_CASE_WORK)/at_$$figure.log; \
	  if $(PYTHON) scripts/check_floorplan.py --def $(UTILIZATION_CASE_WORK)/at_$$figure.def --no-scan > $$log 2>&1; then \
	    cat $$log; echo "check_floorplan.py passed a copy at $$figure%"; exit 1; \
	  elif grep -q "^FAIL  utilization $$figure%, at most 54.00%" $$log; then \
	    grep "^FAIL  utilization" $$log; echo "check_floorplan.py rejected the copy at $$figure%, as it must"; \
	  else \
	    cat $$log; echo "check_floorplan.py failed the copy at $$figure% for another reason"; exit 1; \
	  fi; \
	done

check-floorplan-case:
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --no-scan; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan.py rejected the bad floorplan, as it must"; \
	fi

# The spare checks must reject copies of a placed layout with one cluster
# removed, with one spare input taken off its tie and with one spare used
# off the used list, each for that reason, and pass the last with its list.
# The target builds nothing, so it runs on any stage's DEF as it stands
# (SPARES_CASE_FLAGS=--global for global placement).
SPARES_CASE_DEF ?= $(RESULTS)/5_2_place.def
SPARES_CASE_FLAGS ?=
SPARES_CASE_WORK := $(BUILD)/checks/spares
SPARES_CASE_CLUSTER := 63
SPARES_CASE_FLOATING := spare_20_nand0/B
SPARES_CASE_USED := spare_47_buf0
spares_case = if $(PYTHON) scripts/check_floorplan.py --def $(SPARES_CASE_WORK)/$(1).def $(SPARES_CASE_FLAGS) \
	  > $(SPARES_CASE_WORK)/$(1).log 2>&1; then \
	  cat $(SPARES_CASE_WORK)/$(1).log; echo "check_floorplan.py passed $(2)"; exit 1; \
	elif grep -q '^FAIL  $(3)' $(SPARES_CASE_WORK)/$(1).log && grep -q '^      $(4)' $(SPARES_CASE_WORK)/$(1).log; then \
	  awk '/^FAIL/ { shown = 1; print; next } /^      / { if (shown) print; next } { shown = 0 }' $(SPARES_CASE_WORK)/$(1).log; \
	  echo "check_floorplan.py rejected $(2), as it must"; \
	else \
	  cat $(SPARES_CASE_WORK)/$(1).log; echo "check_floorplan.py failed $(2) for another reason"; exit 1; \
	fi
.PHONY: check-spares-case
check-spares-case:
	@test -f $(SPARES_CASE_DEF) || { echo "no $(SPARES_CASE_DEF) to copy: place the design first"; exit 1; }
	@rm -rf $(SPARES_CASE_WORK) && mkdir -p $(SPARES_CASE_WORK)
	@$(PYTHON) tests/cases/spares_bad.py $(SPARES_CASE_DEF) $(SPARES_CASE_WORK) --cluster $(SPARES_CASE_CLUSTER) \
	  --floating $(SPARES_CASE_FLOATING) --used $(SPARES_CASE_USED)
	@$(call spares_case,removed,a missing cluster,spare clusters: [0-9]* found,missing: spare_$(SPARES_CASE_CLUSTER))
	@$(call spares_case,floating,a floating spare input,spare inputs connected,$(subst /, ,$(SPARES_CASE_FLOATING)))
	@$(call spares_case,used,a spare used off the list,unused spares,$(SPARES_CASE_USED):)
	@if $(PYTHON) scripts/check_floorplan.py --def $(SPARES_CASE_WORK)/used.def $(SPARES_CASE_FLAGS) \
	  --used $(SPARES_CASE_WORK)/used.txt > $(SPARES_CASE_WORK)/listed.log 2>&1; then \
	  grep -A1 '^PASS  used spares' $(SPARES_CASE_WORK)/listed.log; \
	  echo "check_floorplan.py passed the used spare on its list, as it must"; \
	else \
	  cat $(SPARES_CASE_WORK)/listed.log; echo "check_floorplan.py failed the used spare on its list"; exit 1; \
	fi

# The ready and valid outputs leave no later than in release 1.0, counted
# from the budget's reference at SS, in the read-back of the views that
# make check-views writes. Release 1.1's table, in which they left up to
# 41.6 ps later, must fail. Both tables were read at 1.0's 1176 ps period.
PORT_REFERENCE ?= tests/cases/ports_1_0_slow.tsv
PORT_REFERENCE_PERIOD ?= 1176
PORT_LABEL ?= release 1.0
PORT_BAD := tests/cases/ports_1_1_slow.tsv
.PHONY: check-ports check-ports-case
check-ports:
	$(PYTHON) scripts/port_slack.py --reference $(PORT_REFERENCE) --reference-period $(PORT_REFERENCE_PERIOD) \
	  --label "$(PORT_LABEL)" $(CHECK_VIEWS_WORK)/top/slacks_slow.tsv
check-ports-case:
	@mkdir -p $(CHECK_VIEWS_WORK)
	@if $(PYTHON) scripts/port_slack.py --reference $(PORT_REFERENCE) --reference-period 1176 --period 1176 \
	    --label "release 1.0" $(PORT_BAD) > $(CHECK_VIEWS_WORK)/ports_case.log 2>&1; then \
	  cat $(CHECK_VIEWS_WORK)/ports_case.log; echo "port_slack.py passed release 1.1's later outputs"; exit 1; \
	elif grep -q '^FAIL  .* ready and valid outputs arrive later than' $(CHECK_VIEWS_WORK)/ports_case.log; then \
	  grep '^FAIL' $(CHECK_VIEWS_WORK)/ports_case.log; echo "port_slack.py rejected release 1.1's later outputs, as it must"; \
	else \
	  cat $(CHECK_VIEWS_WORK)/ports_case.log; echo "port_slack.py failed for another reason"; exit 1; \
	fi

# Every bench run traced at the ports on a released RTL and on this RTL,
# which must agree at every edge of clk and pclk. Release 4.3 changes the
# ports in every run (delta_ready after a completion, STATUS after a core
# reset), so the comparison serves only a release that keeps the ports and
# is not among the own checks.
PORT_TRACE_RELEASE ?= 494bc74
PORT_TRACE_WORK := $(CHECKS_BUILD)/port_trace
PORT_TRACE_CASE_WORK := $(CHECKS_BUILD)/port_trace_case
.PHONY: port-trace port-trace-case
port-trace:
	SIM_COMMAND='$(call sim_run,$(PORT_TRACE_WORK)/files.f,phrae_plp_tb,1)' \
	  $(PYTHON) scripts/port_trace.py --work $(PORT_TRACE_WORK) --reference $(PORT_TRACE_RELEASE)

# The comparison must fail on a copy of the RTL whose flush_done rises a cycle late
port-trace-case:
	rm -rf $(PORT_TRACE_CASE_WORK)
	mkdir -p $(PORT_TRACE_CASE_WORK)
	cp -r rtl $(PORT_TRACE_CASE_WORK)/rtl
	patch -s -p1 -d $(PORT_TRACE_CASE_WORK) < tests/cases/port_trace_late_done.patch
	@if SIM_COMMAND='$(call sim_run,$(PORT_TRACE_CASE_WORK)/files.f,phrae_plp_tb,1)' \
	    $(PYTHON) scripts/port_trace.py --work $(PORT_TRACE_CASE_WORK) --reference $(PORT_TRACE_RELEASE) \
	    --rtl $(PORT_TRACE_CASE_WORK)/rtl > $(PORT_TRACE_CASE_WORK)/check.log 2>&1; then \
	  cat $(PORT_TRACE_CASE_WORK)/check.log; echo "port-trace passed the late flush_done"; exit 1; \
	elif grep -q '^PORT TRACE FAIL test=workload: clk cycle [0-9]* at [0-9.]* ns: flush_done 1 on $(PORT_TRACE_RELEASE), 0 on' \
	    $(PORT_TRACE_CASE_WORK)/check.log && \
	    ! grep '^PORT TRACE FAIL' $(PORT_TRACE_CASE_WORK)/check.log | grep -q -v ' ns: flush_done [01] on '; then \
	  grep '^PORT TRACE FAIL' $(PORT_TRACE_CASE_WORK)/check.log; \
	  echo "port-trace rejected the late flush_done, as it must"; \
	else \
	  cat $(PORT_TRACE_CASE_WORK)/check.log; echo "port-trace failed for another reason"; exit 1; \
	fi

# Register load shares of the RTL in three armed and flush windows: the
# locked bench's full-rate and logging windows, and the quiet bench. The
# clock gates are read from a routed netlist, the flops from synthesis.
LOAD_WORK := $(CHECKS_BUILD)/load_shares
LOAD_NETLIST ?= $(RESULTS)/final.v
LOAD_REGISTERS ?= $(SYNTH_WORK)/registers.tsv
LOAD_MODELS := rtl/cells/ICGx1_ASAP7_75t_L.sv $(MACRO_MODELS)
LOAD_WINDOWS := full:phrae_plp_tb:+test=workload:32887:34946 logging:phrae_plp_tb:+test=logfull:200:6700 \
  quiet:plp_quiet_tb:none:1000:21000
.PHONY: load-shares load-shares-case
load-shares: $(NETLIST)
	@test -f $(LOAD_REGISTERS) || { echo "load-shares: no register list $(LOAD_REGISTERS)"; exit 1; }
	@test -f $(LOAD_NETLIST) || { echo "load-shares: no netlist $(LOAD_NETLIST)"; exit 1; }
	@rm -rf $(LOAD_WORK) && mkdir -p $(LOAD_WORK)
	@{ echo $(LOAD_MODELS) | tr ' ' '\n'; cat rtl/files.f tb/bench.f; echo verif/plp_load_dump.sv; } > $(LOAD_WORK)/phrae_plp_tb.f
	@{ echo $(LOAD_MODELS) | tr ' ' '\n'; cat rtl/files.f; echo +incdir+tb; echo tb/plp_tb_pkg.sv; \
	  echo verif/plp_quiet_tb.sv; echo verif/plp_load_dump.sv; } > $(LOAD_WORK)/plp_quiet_tb.f
	@for window in $(LOAD_WINDOWS); do \
	  set -- $$(echo $$window | tr : ' '); name=$$1; top=$$2; from=$$4; to=$$5; \
	  test=$$3; [ $$test = none ] && test=; \
	  $(call sim_dump_run,$(LOAD_WORK)/$$top.f,$$top,1) $$test +period_ns=1.0 +load_vcd=$(LOAD_WORK)/$$name.vcd \
	    +load_from_ns=$$from +load_to_ns=$$to > $(LOAD_WORK)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q -e '^BENCH PASS' -e '^QUIET PASS' $(LOAD_WORK)/$$name.log; then \
	    tail -n 20 $(LOAD_WORK)/$$name.log; echo "load-shares: the $$name run failed (exit $$status)"; exit 1; \
	  fi; \
	done
	$(PYTHON) scripts/load_shares.py --registers $(LOAD_REGISTERS) --netlist $(LOAD_NETLIST) \
	  $(foreach window,$(LOAD_WINDOWS),--window $(word 1,$(subst :, ,$(window)))=$(LOAD_WORK)/$(word 1,$(subst :, ,$(window))).vcd) \
	  > $(LOAD_WORK)/shares.txt; status=$$?; cat $(LOAD_WORK)/shares.txt; exit $$status

# The script must fail on a dump cut short inside its window
load-shares-case:
	@test -f $(LOAD_WORK)/quiet.vcd || { echo "load-shares-case: no $(LOAD_WORK)/quiet.vcd: run make load-shares first"; exit 1; }
	@head -n $$(( $$(wc -l < $(LOAD_WORK)/quiet.vcd) / 2 )) $(LOAD_WORK)/quiet.vcd > $(LOAD_WORK)/cut.vcd
	@if $(PYTHON) scripts/load_shares.py --registers $(LOAD_REGISTERS) --netlist $(LOAD_NETLIST) \
	    --window quiet=$(LOAD_WORK)/cut.vcd > $(LOAD_WORK)/case.log 2>&1; then \
	  cat $(LOAD_WORK)/case.log; echo "load_shares.py passed a dump cut short"; exit 1; \
	elif grep -q '^load_shares: FAIL dump .*cut.vcd: the dump ends before its window closes' $(LOAD_WORK)/case.log; then \
	  cat $(LOAD_WORK)/case.log; echo "load_shares.py rejected the dump cut short, as it must"; \
	else \
	  cat $(LOAD_WORK)/case.log; echo "load_shares.py failed the dump cut short for another reason"; exit 1; \
	fi

# Standard-cell power by unit and group from sign-off's per-instance power
# table, with the clock gates read from the same layout's netlist
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_NETLIST ?= $(RESULTS)/final.v
.PHONY: power-groups
power-groups:
	$(PYTHON) scripts/power_groups.py --power $(POWER_TABLE) --netlist $(POWER_NETLIST)

# Two stripes lose their parity page while a slow data page programs, so
# both accumulators wait for the flush to drain. Each case in
# tests/cases/lost_stripes must end with flush_done and the model's log.
LOST_STRIPES_WORK := $(CHECKS_BUILD)/lost_stripes
LOST_STRIPES_CASE_WORK := $(CHECKS_BUILD)/lost_stripes_case
.PHONY: lost-stripes lost-stripes-case
lost-stripes:
	SIM_COMMAND='$(call sim_run,$(LOST_STRIPES_WORK)/files.f,plp_lost_stripes_tb,1)' \
	  $(PYTHON) scripts/lost_stripes.py --work $(LOST_STRIPES_WORK)

# Every case must fail on release 4.0's RTL, which releases only one of the
# two accumulators, so that flush_done never rises
LOST_STRIPES_RELEASE ?= e7dbe0d
LOST_STRIPES_COUNT := $(words $(wildcard tests/cases/lost_stripes/*.json))
lost-stripes-case:
	@rm -rf $(LOST_STRIPES_CASE_WORK) && mkdir -p $(LOST_STRIPES_CASE_WORK)
	@if SIM_COMMAND='$(call sim_run,$(LOST_STRIPES_CASE_WORK)/files.f,plp_lost_stripes_tb,1)' \
	    $(PYTHON) scripts/lost_stripes.py --work $(LOST_STRIPES_CASE_WORK) --release $(LOST_STRIPES_RELEASE) \
	    > $(LOST_STRIPES_CASE_WORK)/check.log 2>&1; then \
	  cat $(LOST_STRIPES_CASE_WORK)/check.log; echo "lost-stripes passed release 4.0's RTL"; exit 1; \
	elif [ $(LOST_STRIPES_COUNT) -gt 0 ] && \
	    [ $$(grep -c '^LOST reached' $(LOST_STRIPES_CASE_WORK)/check.log) -eq $(LOST_STRIPES_COUNT) ] && \
	    [ $$(grep -c '^LOST FAIL flush_done not seen [0-9]* cycles after the last completion' \
	      $(LOST_STRIPES_CASE_WORK)/check.log) -eq $(LOST_STRIPES_COUNT) ] && \
	    [ $$(grep -c '^LOST FAIL' $(LOST_STRIPES_CASE_WORK)/check.log) -eq $(LOST_STRIPES_COUNT) ]; then \
	  grep -e '^LOST' $(LOST_STRIPES_CASE_WORK)/check.log; \
	  echo "lost-stripes failed release 4.0's RTL for the hang, as it must"; \
	else \
	  cat $(LOST_STRIPES_CASE_WORK)/check.log; echo "lost-stripes failed release 4.0's RTL for another reason"; exit 1; \
	fi

# Directed runs of release 4.3's repairs (tests/cases/repairs/*.tsv). Each
# case must pass on the working RTL, and fail on release 4.2's RTL with the
# failure its row names.
REPAIRS_WORK := $(CHECKS_BUILD)/repairs
REPAIRS_RELEASE ?= 23581b7
REPAIRS_CASES ?= tests/cases/repairs/*.tsv
.PHONY: repairs repairs-case repairs-mutant-case
repairs:
	@rm -rf $(REPAIRS_WORK) && mkdir -p $(REPAIRS_WORK)
	@SIM_COMMAND='$(call sim_run,{files},{top},1)' \
	  $(PYTHON) scripts/repairs.py --work $(REPAIRS_WORK) --cases '$(REPAIRS_CASES)'

repairs-case:
	@rm -rf $(REPAIRS_WORK)_case && mkdir -p $(REPAIRS_WORK)_case
	@SIM_COMMAND='$(call sim_run,{files},{top},1)' \
	  $(PYTHON) scripts/repairs.py --work $(REPAIRS_WORK)_case --cases '$(REPAIRS_CASES)' --release $(REPAIRS_RELEASE)

# Sign-off's mutant 8 of release 4.3 (the completion term of the log's
# record wait stuck at 0) lets one delta in after a completion, which no
# locked bench run shows. The record-order cases must fail on exactly that
# change.
repairs-mutant-case:
	@rm -rf $(REPAIRS_WORK)_mutant && mkdir -p $(REPAIRS_WORK)_mutant
	@cp -r rtl $(REPAIRS_WORK)_mutant/rtl
	@patch -s -p1 -d $(REPAIRS_WORK)_mutant < tests/cases/record_due_no_completion.patch
	@if SIM_COMMAND='$(call sim_run,{files},{top},1)' $(PYTHON) scripts/repairs.py --work $(REPAIRS_WORK)_mutant/run \
	    --cases tests/cases/repairs/log.tsv --rtl $(REPAIRS_WORK)_mutant/rtl > $(REPAIRS_WORK)_mutant/check.log 2>&1; then \
	  cat $(REPAIRS_WORK)_mutant/check.log; echo "the record-order cases passed the completion term stuck at 0"; exit 1; \
	elif [ $$(grep -c '^FAIL .*REPAIR FAIL [a-z_0-9]*: .* stands behind 1 deltas taken after its completion' \
	    $(REPAIRS_WORK)_mutant/check.log) -eq $$(grep -c '^FAIL' $(REPAIRS_WORK)_mutant/check.log) ] && \
	    grep -q '^FAIL  record_behind_deltas_2: ' $(REPAIRS_WORK)_mutant/check.log; then \
	  grep '^FAIL' $(REPAIRS_WORK)_mutant/check.log; \
	  echo "the record-order cases rejected the completion term stuck at 0, as they must"; \
	else \
	  cat $(REPAIRS_WORK)_mutant/check.log; echo "the record-order cases failed for another reason"; exit 1; \
	fi

# Completions on all four ports in the same cycles, parity first, so that the
# stripe record waits at the head while the data records queue behind it. The
# run must pass and the scheduler must print the most records that its queue
# held.
QUEUE_DEPTH_WORK := $(CHECKS_BUILD)/queue_depth
QUEUE_DEPTH_PLUSARGS ?=
QUEUE_DEPTH_RTL ?= rtl
.PHONY: queue-depth queue-depth-case
queue-depth:
	@rm -rf $(QUEUE_DEPTH_WORK) && mkdir -p $(QUEUE_DEPTH_WORK)
	@{ printf '$(QUEUE_DEPTH_RTL)/%s\n' cells/ICGx1_ASAP7_75t_L.sv macros/fakeram_256x128.sv macros/fakeram_256x64.sv; \
	  grep -v -e '^ *$$' -e '^#' -e '^//' $(QUEUE_DEPTH_RTL)/files.f | sed 's|^rtl/|$(QUEUE_DEPTH_RTL)/|'; \
	  printf '%s\n' +incdir+tb tb/plp_tb_pkg.sv verif/plp_queue_tb.sv; } > $(QUEUE_DEPTH_WORK)/files.f
	@$(call sim_run,$(QUEUE_DEPTH_WORK)/files.f,plp_queue_tb,1) $(QUEUE_DEPTH_PLUSARGS) \
	  > $(QUEUE_DEPTH_WORK)/queue.log 2>&1; status=$$?; \
	grep -e '^QUEUE' $(QUEUE_DEPTH_WORK)/queue.log; \
	if [ $$status -eq 0 ] && grep -q '^QUEUE PASS' $(QUEUE_DEPTH_WORK)/queue.log && \
	    ! grep -q -e '^QUEUE FAIL' -e 'QUEUE held [0-9]* records, more than' $(QUEUE_DEPTH_WORK)/queue.log && \
	    grep -q '^QUEUE max held [0-9][0-9]* of [0-9][0-9]*$$' $(QUEUE_DEPTH_WORK)/queue.log; then \
	  echo "queue-depth passed"; \
	else \
	  echo "queue-depth failed (exit $$status, log $(QUEUE_DEPTH_WORK)/queue.log)"; exit 1; \
	fi

# Completions returned as they arrive never fill the queue, so the run's
# floor of 32 held records must fail
queue-depth-case:
	@if $(MAKE) --no-print-directory queue-depth QUEUE_DEPTH_PLUSARGS=+spread_out > $(CHECKS_BUILD)/queue_depth_case.log 2>&1; then \
	  cat $(CHECKS_BUILD)/queue_depth_case.log; echo "queue-depth passed completions spread out"; exit 1; \
	elif grep -q '^QUEUE FAIL the record queue held at most [0-9]*, fewer than 32' $(CHECKS_BUILD)/queue_depth_case.log; then \
	  grep '^QUEUE FAIL' $(CHECKS_BUILD)/queue_depth_case.log; echo "queue-depth rejected completions spread out, as it must"; \
	else \
	  cat $(CHECKS_BUILD)/queue_depth_case.log; echo "queue-depth failed for another reason"; exit 1; \
	fi

# Edges that each clock gate passes in the quiet profile, on the RTL: all
# but the status image's gate must stay shut. The case holds egress port 2's
# gate open, which the benches cannot see, and must fail.
GATE_ACTIVITY_WORK := $(CHECKS_BUILD)/gate_activity
gate_activity_files = { grep -v -e '^ *$$' -e '^\#' -e '^//' $(1)/files.f | sed 's|^rtl/|$(1)/|'; \
	  printf '$(1)/%s\n' cells/ICGx1_ASAP7_75t_L.sv macros/fakeram_256x128.sv macros/fakeram_256x64.sv; \
	  printf '%s\n' verif/plp_quiet_tb.sv verif/plp_gate_activity.sv; }
.PHONY: gate-activity gate-activity-case
gate-activity:
	@rm -rf $(GATE_ACTIVITY_WORK) && mkdir -p $(GATE_ACTIVITY_WORK)
	@$(call gate_activity_files,rtl) > $(GATE_ACTIVITY_WORK)/files.f
	@$(call sim_run,$(GATE_ACTIVITY_WORK)/files.f,plp_quiet_tb,1) +period_ns=1.0 > $(GATE_ACTIVITY_WORK)/quiet.log 2>&1; \
	  $(PYTHON) scripts/gate_activity.py $(GATE_ACTIVITY_WORK)/quiet.log

gate-activity-case:
	@rm -rf $(GATE_ACTIVITY_WORK)_case && mkdir -p $(GATE_ACTIVITY_WORK)_case
	@cp -r rtl $(GATE_ACTIVITY_WORK)_case/rtl
	@patch -s -p1 -d $(GATE_ACTIVITY_WORK)_case < tests/cases/gate_open_port2.patch
	@$(call gate_activity_files,$(GATE_ACTIVITY_WORK)_case/rtl) > $(GATE_ACTIVITY_WORK)_case/files.f
	@$(call sim_run,$(GATE_ACTIVITY_WORK)_case/files.f,plp_quiet_tb,1) +period_ns=1.0 > $(GATE_ACTIVITY_WORK)_case/quiet.log 2>&1; \
	if $(PYTHON) scripts/gate_activity.py $(GATE_ACTIVITY_WORK)_case/quiet.log > $(GATE_ACTIVITY_WORK)_case/check.log 2>&1; then \
	  cat $(GATE_ACTIVITY_WORK)_case/check.log; echo "gate-activity passed port 2's gate held open"; exit 1; \
	elif grep -q '^FAIL  u_egress.g_port\[2\].u_port_gate: 20000 edges of 20000' $(GATE_ACTIVITY_WORK)_case/check.log; then \
	  grep FAIL $(GATE_ACTIVITY_WORK)_case/check.log; echo "gate-activity rejected port 2's gate held open, as it must"; \
	else \
	  cat $(GATE_ACTIVITY_WORK)_case/check.log; echo "gate-activity failed for another reason"; exit 1; \
	fi

# The port gate check must fail when a port's gate reads the register reset
# tree's root again
.PHONY: check-port-gate-case
check-port-gate-case:
	@test -f $(RESULTS)/5_2_place.odb || { echo "no $(RESULTS)/5_2_place.odb: place the design first"; exit 1; }
	@mkdir -p $(BUILD)/checks
	@$(PNR) $(PNR_FLAGS) tests/cases/port_gate_planted.tcl > $(BUILD)/checks/port_gate_case.log 2>&1; \
	  if grep -q '^planted case: port gate: .* gated from the register reset tree' $(BUILD)/checks/port_gate_case.log; then \
	    grep '^planted case' $(BUILD)/checks/port_gate_case.log; echo "the port gate check rejected the planted gate, as it must"; \
	  else \
	    tail -n 20 $(BUILD)/checks/port_gate_case.log; echo "the port gate check passed the planted gate or failed for another reason"; exit 1; \
	  fi

# A stage must stop when a scene falls under its floor: the tree stage runs
# on a copy of the placed database with func_slow's floor set above any
# figure that it reaches
FLOORS_CASE_WORK := $(BUILD)/checks/floors
.PHONY: check-floors-case
check-floors-case:
	@test -f $(RESULTS)/5_2_place.odb || { echo "no $(RESULTS)/5_2_place.odb to copy: place the design first"; exit 1; }
	@rm -rf $(FLOORS_CASE_WORK) && mkdir -p $(FLOORS_CASE_WORK)/reports
	@cp $(RESULTS)/5_2_place.odb $(RESULTS)/port_gate.txt $(FLOORS_CASE_WORK)/
	@if RESULTS=$(FLOORS_CASE_WORK) REPORTS=$(FLOORS_CASE_WORK)/reports FLOW_FLOORS=tests/cases/floors_above.tcl \
	    $(PNR) $(PNR_FLAGS) flow/scripts/cts.tcl > $(FLOORS_CASE_WORK)/cts.log 2>&1; then \
	  tail -n 20 $(FLOORS_CASE_WORK)/cts.log; echo "the tree stage passed a scene under its floor"; exit 1; \
	elif grep -q '^FLOOR FAIL cts func_slow setup' $(FLOORS_CASE_WORK)/cts.log; then \
	  grep '^FLOOR FAIL' $(FLOORS_CASE_WORK)/cts.log; echo "the tree stage stopped on the scene under its floor, as it must"; \
	else \
	  tail -n 20 $(FLOORS_CASE_WORK)/cts.log; echo "the tree stage failed for another reason"; exit 1; \
	fi

# The global placement's gates must fail on an endpoint that one mode leaves
# untimed: a copy of the shift constraints without the scan outputs' delays
MODES_CASE_WORK := $(BUILD)/checks/modes
.PHONY: check-modes-case
check-modes-case:
	@test -f $(RESULTS)/4_pdn.odb || { echo "no $(RESULTS)/4_pdn.odb to copy: run the flow to the power grid first"; exit 1; }
	@rm -rf $(MODES_CASE_WORK) && mkdir -p $(MODES_CASE_WORK)/reports
	@cp $(RESULTS)/4_pdn.odb constraints/$(DESIGN).common.tcl constraints/$(DESIGN).period.tcl $(MODES_CASE_WORK)/
	@grep -v 'set_output_delay.*core_scan_out' $(SHIFT_SDC) > $(MODES_CASE_WORK)/$(DESIGN).shift.sdc
	@if RESULTS=$(MODES_CASE_WORK) REPORTS=$(MODES_CASE_WORK)/reports SHIFT_SDC=$(MODES_CASE_WORK)/$(DESIGN).shift.sdc \
	    $(PNR) $(PNR_FLAGS) flow/scripts/global_place.tcl > $(MODES_CASE_WORK)/global_place.log 2>&1; then \
	  tail -n 20 $(MODES_CASE_WORK)/global_place.log; echo "the global placement passed an endpoint untimed in shift mode"; exit 1; \
	elif grep -q '^FAIL: unconstrained endpoints in shift mode' $(MODES_CASE_WORK)/global_place.log; then \
	  grep -e '^shift mode' -e '^FAIL' $(MODES_CASE_WORK)/global_place.log; \
	  echo "the global placement failed the endpoints untimed in shift mode, as it must"; \
	else \
	  tail -n 20 $(MODES_CASE_WORK)/global_place.log; echo "the global placement failed for another reason"; exit 1; \
	fi

# Boxes of the port gate branch's cells and nets, for the DRC draws' record
.PHONY: port-gate-boxes
port-gate-boxes: $(RESULTS)/final.odb scripts/port_gate_boxes.tcl
	$(PNR) $(PNR_FLAGS) scripts/port_gate_boxes.tcl > $(LOGS)/port_gate_boxes.log 2>&1 \
	  || { tail -n 20 $(LOGS)/port_gate_boxes.log; exit 1; }
	@grep '^port gate branch' $(LOGS)/port_gate_boxes.log

# Standard-cell power while armed, at TT on the final layout with sign-off's
# TT parasitics: the quiet profile by group and unit, and the calibration
# of the same script against sign-off's groups on the full-rate window and
# on the logfull run's armed window
ARMED_POWER_RESULTS ?= $(RESULTS)
ARMED_POWER_SIGNOFF ?= $(SIGNOFF_OUT)
ARMED_POWER_LOGGING_REPORT ?= $(LOGGING_OUT)/report.json
ARMED_POWER_WORK := $(CHECKS_BUILD)/armed_power
armed_power = ARMED_POWER_SIM='$(ARMED_POWER_SIM)' ARMED_POWER_ROUTER='$(ARMED_POWER_ROUTER)' \
	$(PYTHON) scripts/armed_power.py --profile $(1) --netlist $(ARMED_POWER_RESULTS)/final.v \
	--def $(ARMED_POWER_RESULTS)/final.def --spef $(ARMED_POWER_SIGNOFF)/parasitics/TT.spef \
	--models $(CELL_MODELS) --work $(ARMED_POWER_WORK)/$(1) --json $(ARMED_POWER_WORK)/$(1).json
.PHONY: armed-power armed-power-calibrate armed-power-case armed-power-gates-case
# The quiet profile may take half of release 4.1's 11.168 mW (run r09)
QUIET_BAR_MW ?= 5.584
armed-power:
	$(call armed_power,quiet) --max $(QUIET_BAR_MW)

# The quiet check must fail on the final netlist with the egress data
# buffer's gates held open
ARMED_POWER_CASE_NETLIST := $(ARMED_POWER_WORK)/gates_open/final.v
armed-power-gates-case:
	@mkdir -p $(ARMED_POWER_WORK)/gates_open
	@$(PYTHON) tests/cases/quiet_gates_open.py $(ARMED_POWER_RESULTS)/final.v $(ARMED_POWER_CASE_NETLIST)
	@if ARMED_POWER_SIM='$(ARMED_POWER_SIM)' ARMED_POWER_ROUTER='$(ARMED_POWER_ROUTER)' \
	    $(PYTHON) scripts/armed_power.py --profile quiet --netlist $(ARMED_POWER_CASE_NETLIST) \
	    --def $(ARMED_POWER_RESULTS)/final.def --spef $(ARMED_POWER_SIGNOFF)/parasitics/TT.spef \
	    --models $(CELL_MODELS) --work $(ARMED_POWER_WORK)/gates_open/run --max $(QUIET_BAR_MW) \
	    > $(ARMED_POWER_WORK)/gates_open/check.log 2>&1; then \
	  tail -n 30 $(ARMED_POWER_WORK)/gates_open/check.log; echo "armed-power passed the open data buffer gates"; exit 1; \
	elif grep -q '^FAIL  quiet: standard cells take [0-9.]* mW, more than $(QUIET_BAR_MW) mW' $(ARMED_POWER_WORK)/gates_open/check.log; then \
	  grep -e '^standard cells' -e '^FAIL' $(ARMED_POWER_WORK)/gates_open/check.log; \
	  echo "armed-power rejected the open data buffer gates, as it must"; \
	else \
	  tail -n 30 $(ARMED_POWER_WORK)/gates_open/check.log; echo "armed-power failed for another reason"; exit 1; \
	fi

armed-power-calibrate:
	@status=0; \
	$(call armed_power,full-rate) --reference $(ARMED_POWER_SIGNOFF)/report.json || status=1; \
	$(call armed_power,logging) --reference $(ARMED_POWER_LOGGING_REPORT) || status=1; \
	exit $$status

# The script must stop on an activity file cut short
armed-power-case:
	@mkdir -p $(ARMED_POWER_WORK)/case
	@if ARMED_POWER_ROUTER=false $(PYTHON) scripts/armed_power.py --profile logging --netlist none --def none \
	    --spef none --models none --work $(ARMED_POWER_WORK)/case --activity tests/cases/armed_power_cut.saif \
	    > $(ARMED_POWER_WORK)/case/check.log 2>&1; then \
	  cat $(ARMED_POWER_WORK)/case/check.log; echo "armed_power.py passed a cut activity file"; exit 1; \
	elif grep -q '^FAIL  activity file .* covers 3200000 ps, the window is 6500000 ps' $(ARMED_POWER_WORK)/case/check.log; then \
	  grep '^FAIL' $(ARMED_POWER_WORK)/case/check.log; echo "armed_power.py rejected the cut activity file, as it must"; \
	else \
	  cat $(ARMED_POWER_WORK)/case/check.log; echo "armed_power.py failed for another reason"; exit 1; \
	fi

# Picture of the placed design, or of another stage's DEF
PICTURE_DEF ?= $(RESULTS)/5_2_place.def
picture: $(REPORTS)/$(DESIGN).png
$(REPORTS)/$(DESIGN).png: $(PICTURE_DEF) flow/scripts/picture.tcl
	@mkdir -p $(@D) $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE=$@ \
	  $(OPENROAD) -exit -no_init flow/scripts/picture.tcl > $(LOGS)/picture.log 2>&1

# The README's picture: the final placement with the cells coloured by unit
README_PICTURE_DEF ?= $(RESULTS)/final.def
README_PICTURE ?= doc/images/$(DESIGN).png
readme-picture: $(README_PICTURE_DEF) flow/scripts/picture_placement.py
	@mkdir -p $(dir $(README_PICTURE)) $(LOGS)
	$(PYTHON_EXE) flow/scripts/picture_placement.py --def $(README_PICTURE_DEF) -o $(README_PICTURE) \
	  > $(LOGS)/readme_picture.log 2>&1 || { tail -n 20 $(LOGS)/readme_picture.log; exit 1; }

# Power sources for sign-off, read off the M9 straps under the bumps
sources: signoff/$(DESIGN).sources.toml
signoff/$(DESIGN).sources.toml: $(RESULTS)/4_pdn.def scripts/bump_sources.py flow/settings.tcl
	$(PYTHON) scripts/bump_sources.py --def $(RESULTS)/4_pdn.def -o $@

clean-layout:
	rm -f $(RESULTS)/[1-8]_*.odb $(RESULTS)/[1-8]_*.def $(RESULTS)/final.* $(RESULTS)/*.stamp

include eco/eco.mk
