# Phrae-PLP build

DESIGN := phrae_plp
BUILD ?= build
RESULTS := $(BUILD)/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

include tools/tools.mk
-include model/murphi/model.mk
include tb/checks.mk

export FLOW_HOME THREADS RESULTS REPORTS
export NETLIST := $(RESULTS)/synth.v
export SDC := constraints/$(DESIGN).func.sdc
export SCAN_SWAP := flow/scripts/scan_swap.tcl
export SCAN_STITCH := flow/scripts/scan_stitch.tcl

.PHONY: ci synth floorplan pins tapcell pdn global_place place ci-flow \
	cts route eco finish gds views signoff clock-report ir-report \
	picture readme-picture own-checks sources check-floorplan check-floorplan-case check-floorplan-global clean-layout FORCE

synth: $(NETLIST)
floorplan: $(RESULTS)/1_floorplan.odb
pins: $(RESULTS)/2_pins.odb
tapcell: $(RESULTS)/3_tapcell.odb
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
common_inputs := flow/settings.tcl flow/scripts/load.tcl $(wildcard constraints/*)
floorplan_inputs := $(common_inputs) $(NETLIST) flow/scripts/floorplan.tcl $(SCAN_SWAP)
pins_inputs := $(common_inputs) $(RESULTS)/1_floorplan.odb flow/scripts/pins.tcl flow/pins/east_order.txt
tapcell_inputs := $(common_inputs) $(RESULTS)/2_pins.odb flow/scripts/tapcell.tcl
pdn_inputs := $(common_inputs) $(RESULTS)/3_tapcell.odb flow/scripts/pdn.tcl
global_place_inputs := $(common_inputs) $(RESULTS)/4_pdn.odb flow/scripts/global_place.tcl $(SCAN_STITCH)
place_inputs := $(common_inputs) $(RESULTS)/5_1_global.odb flow/scripts/place.tcl flow/scripts/report.tcl
backend_inputs := flow/settings.tcl flow/scripts/corners.tcl $(wildcard constraints/*)
cts_inputs := $(backend_inputs) $(RESULTS)/5_2_place.odb flow/scripts/cts.tcl
route_inputs := $(backend_inputs) $(RESULTS)/6_cts.odb flow/scripts/route.tcl
eco_inputs := $(backend_inputs) $(RESULTS)/7_route.odb flow/scripts/eco.tcl
finish_inputs := $(backend_inputs) $(RESULTS)/8_eco.odb flow/scripts/finish.tcl
views_inputs := $(backend_inputs) $(RESULTS)/final.odb flow/scripts/views.tcl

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

# Hand-off views: LEF abstract, netlist and SPEF, and a timing model for
# each corner, each written in a session of its own
VIEWS := $(RESULTS)/views
VIEW_CORNERS := slow typical fast
views: $(VIEWS)/phrae_plp.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/phrae_plp_$(corner).lib) $(RESULTS)/final.gds
$(VIEWS)/phrae_plp.lef: $(RESULTS)/views.stamp $(RESULTS)/final.gds
	@mkdir -p $(LOGS)
	VIEW_CORNER=slow VIEW_ABSTRACT=1 $(PNR) $(PNR_FLAGS) flow/scripts/views.tcl > $(LOGS)/views_abstract.log 2>&1 \
	  || { tail -n 40 $(LOGS)/views_abstract.log; exit 1; }
$(VIEWS)/phrae_plp_%.lib: $(RESULTS)/views.stamp
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) flow/scripts/views.tcl > $(LOGS)/views_$*.log 2>&1 \
	  || { tail -n 40 $(LOGS)/views_$*.log; exit 1; }

# Clock tree figures of the routed design, and the IR drop of the last
# whole sign-off run against the specification's limit
clock-report: $(RESULTS)/final.odb scripts/clock_report.tcl
	$(PNR) $(PNR_FLAGS) scripts/clock_report.tcl | tee $(REPORTS)/clock.rpt

SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)
ir-report:
	$(PYTHON) scripts/ir_report.py --run $(SIGNOFF_OUT) | tee $(REPORTS)/ir.rpt

# The whole sign-off on the final layout, then the project's own checks of
# what the command doesn't measure. One run at a time: it needs up to 36 GB.
SIGNOFF_JOBS ?= 6
signoff: finish gds
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) > $(BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -n 40 $(BUILD)/signoff.log; \
	  $(PYTHON) scripts/ir_report.py --run $(SIGNOFF_OUT) | tee $(REPORTS)/ir.rpt || status=1; \
	  $(MAKE) own-checks || status=1; \
	  exit $$status

# Utilization, keep-outs, pins, chains and Vt share of the final layout,
# clock skew and insertion delay, scan shift and the four-state reset check
own-checks: finish
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/final.def | tee $(REPORTS)/floorplan.rpt
	$(MAKE) clock-report scan-shift scan-shift-case reset-xcheck reset-xcheck-case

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
ci-flow: global_place check-floorplan-case check-floorplan-global
	$(MAKE) equiv PLACED_NETLIST=$(RESULTS)/5_1_global.v

check-floorplan-global: global_place
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/5_1_global.def --global

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/5_2_place.def

# The checker must reject a floorplan that breaks its targets
check-floorplan-case:
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --no-scan; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan.py rejected the bad floorplan, as it must"; \
	fi

# Picture of the placed design, or of another stage's DEF
PICTURE_DEF ?= $(RESULTS)/5_2_place.def
picture: $(REPORTS)/$(DESIGN).png
$(REPORTS)/$(DESIGN).png: $(PICTURE_DEF) flow/scripts/picture.tcl
	@mkdir -p $(@D) $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE=$@ \
	  $(OPENROAD) -exit -no_init flow/scripts/picture.tcl > $(LOGS)/picture.log 2>&1

# The README's picture, at a lower resolution
readme-picture: $(PICTURE_DEF) flow/scripts/picture.tcl
	@mkdir -p doc/images $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE=doc/images/$(DESIGN).png PICTURE_RESOLUTION=0.45 \
	  $(OPENROAD) -exit -no_init flow/scripts/picture.tcl > $(LOGS)/readme_picture.log 2>&1

# Power sources for sign-off, read off the M9 straps under the bumps
sources: signoff/$(DESIGN).sources.toml
signoff/$(DESIGN).sources.toml: $(RESULTS)/4_pdn.def scripts/bump_sources.py flow/settings.tcl
	$(PYTHON) scripts/bump_sources.py --def $(RESULTS)/4_pdn.def -o $@

clean-layout:
	rm -f $(RESULTS)/[1-8]_*.odb $(RESULTS)/[1-8]_*.def $(RESULTS)/final.* $(RESULTS)/*.stamp
