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

export FLOW_HOME THREADS RESULTS REPORTS
export NETLIST := $(RESULTS)/synth.v
export SDC := constraints/$(DESIGN).func.sdc
export SCAN_SWAP := flow/scripts/scan_swap.tcl
export SCAN_STITCH := flow/scripts/scan_stitch.tcl

.PHONY: ci synth floorplan pins tapcell pdn global_place place ci-flow \
	picture readme-picture sources check-floorplan check-floorplan-case clean-layout FORCE

synth: $(NETLIST)
floorplan: $(RESULTS)/1_floorplan.odb
pins: $(RESULTS)/2_pins.odb
tapcell: $(RESULTS)/3_tapcell.odb
pdn: $(RESULTS)/4_pdn.odb
global_place: $(RESULTS)/5_1_global.odb
place: $(RESULTS)/5_2_place.odb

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
ci-flow: global_place check-floorplan-case
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/5_1_global.def --global
	$(MAKE) equiv PLACED_NETLIST=$(RESULTS)/5_1_global.v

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
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE=doc/images/$(DESIGN).png PICTURE_RESOLUTION=0.3 \
	  $(OPENROAD) -exit -no_init flow/scripts/picture.tcl > $(LOGS)/readme_picture.log 2>&1

# Power sources for sign-off, read off the M9 straps under the bumps
sources: signoff/$(DESIGN).sources.toml
signoff/$(DESIGN).sources.toml: $(RESULTS)/4_pdn.def scripts/bump_sources.py flow/settings.tcl
	$(PYTHON) scripts/bump_sources.py --def $(RESULTS)/4_pdn.def -o $@

clean-layout:
	rm -f $(RESULTS)/[1-5]_*.odb $(RESULTS)/[1-5]_*.def $(RESULTS)/*.stamp
