# An ECO on the routed layout of a release, included by the Makefile. The
# RTL and bench changes are patches applied to a copy, and the cones of the
# changed registers are copied from its synthesis into the released
# database. Release 2.0 applies no ECO: ECO_PATCHES, ECO_REGISTERS and
# ECO_CONFIG name the next fix's patches, register list and sign-off
# configuration.

ECO_PATCHES ?=
ECO_REGISTERS ?=
ECO_CONFIG ?=
eco_given = @test -n "$(strip $(1))" || { echo "no ECO is given: set ECO_PATCHES, ECO_REGISTERS and ECO_CONFIG"; exit 1; }
ECO_COPIED := rtl tb model tests constraints
ECO_WORK := $(ECO_BUILD)/work
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)-eco
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

.PHONY: eco-layout eco-src eco-synth eco-timing-views eco-views eco-views-commit eco-own-checks eco-signoff

eco-layout: $(ECO_RESULTS)/final.gds
eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_RESULTS)/synth.v

# Stage inputs, hashed as for the release's stages
eco_src_inputs := $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' 2>/dev/null))
eco_flat_inputs := $(ECO_RESULTS)/synth.v eco/flatten.tcl flow/settings.tcl
eco_edits_inputs := $(ECO_WORK)/synth_flat.v $(RESULTS)/final.v eco/cones.py $(ECO_REGISTERS)
eco_route_inputs := $(backend_inputs) $(RESULTS)/final.odb $(ECO_WORK)/edits.tcl eco/edit.tcl eco/settings.tcl
eco_repair_inputs := $(backend_inputs) $(ECO_RESULTS)/eco_2_route.odb eco/repair.tcl eco/settings.tcl
eco_finish_inputs := $(backend_inputs) $(ECO_RESULTS)/8_eco.odb flow/scripts/finish.tcl

$(ECO_BUILD)/%.stamp: $$(eco_$$*_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco_$*_inputs) | cmp -s - $@ || sha256sum $(eco_$*_inputs) > $@

# Patched copy of the RTL, bench, model and cases
$(ECO_SRC)/.patched: $(ECO_BUILD)/src.stamp
	$(call eco_given,$(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Cones of the changed registers, from the flat netlist of the patched RTL
$(ECO_WORK)/synth_flat.v: $(ECO_BUILD)/flat.stamp
	@mkdir -p $(ECO_WORK)
	ECO_NETLIST=$(ECO_RESULTS)/synth.v ECO_FLAT=$@ $(PNR) $(PNR_FLAGS) eco/flatten.tcl > $(ECO_WORK)/flatten.log 2>&1 \
	  || { tail -n 20 $(ECO_WORK)/flatten.log; rm -f $@; exit 1; }

$(ECO_WORK)/edits.tcl: $(ECO_BUILD)/edits.stamp
	$(call eco_given,$(ECO_REGISTERS))
	$(PYTHON) eco/cones.py --new $(ECO_WORK)/synth_flat.v --old $(RESULTS)/final.v --lef $(ECO_LEFS) \
	  --registers $(ECO_REGISTERS) --tcl $@ --json $(ECO_WORK)/cones.json

# The ECO rules stand only in the top make: a recursive make that points
# RESULTS at the ECO results already has the release's rules for them.
ifneq ($(abspath $(ECO_RESULTS)),$(abspath $(RESULTS)))

# Layout stages in the router, each with its log and wall time
eco_stage = @mkdir -p $(ECO_LOGS) && start=$$(date +%s) && \
	{ RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) ECO_START=$(RESULTS)/final.odb ECO_EDITS=$(ECO_WORK)/edits.tcl \
	  $(PNR) $(PNR_FLAGS) $(1) > $(ECO_LOGS)/$(2).log 2>&1 || \
	  { tail -n 40 $(ECO_LOGS)/$(2).log; rm -f $@; exit 1; }; } && \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt

$(ECO_RESULTS)/eco_2_route.odb: $(ECO_BUILD)/route.stamp
	$(call eco_stage,eco/edit.tcl,eco_route)

$(ECO_RESULTS)/8_eco.odb: $(ECO_BUILD)/repair.stamp
	$(call eco_stage,eco/repair.tcl,eco_repair)

$(ECO_RESULTS)/final.odb: $(ECO_BUILD)/finish.stamp
	$(call eco_stage,flow/scripts/finish.tcl,finish)

$(ECO_RESULTS)/eco.v $(ECO_RESULTS)/eco_2_route.def: $(ECO_RESULTS)/eco_2_route.odb ;
$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final.spef: $(ECO_RESULTS)/final.odb ;

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def flow/scripts/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/scripts/gds.py --def $(ECO_RESULTS)/final.def -o $@ > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/gds.log; rm -f $@; exit 1; }

endif

# Boxes of the new cells and rerouted nets, for the record of the DRC draws
.PHONY: eco-changes
eco-changes: $(ECO_REPORTS)/eco_changes.txt
$(ECO_REPORTS)/eco_changes.txt: $(ECO_RESULTS)/final.odb eco/changes.tcl
	RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) $(PNR) $(PNR_FLAGS) eco/changes.tcl > $(ECO_LOGS)/changes.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/changes.log; rm -f $@; exit 1; }

# Where the ECO's new cells sit, for the README
.PHONY: eco-picture
eco-picture: $(ECO_REPORTS)/eco_changes.txt eco/picture.py
	$(PYTHON_EXE) eco/picture.py --def $(ECO_RESULTS)/final.def --changes $(ECO_REPORTS)/eco_changes.txt \
	  --lef $(filter %fakeram_256x128.lef %fakeram_256x64.lef,$(ECO_LEFS)) --width 900 -o doc/images/eco_cells.png

# The README's picture, of the ECO's placement
.PHONY: eco-readme-picture
eco-readme-picture: $(ECO_RESULTS)/final.def
	$(MAKE) --no-print-directory readme-picture README_PICTURE_DEF=$(ECO_RESULTS)/final.def

# The release's view, report and check targets, run on the ECO's results
eco_make = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
	SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) -o $(ECO_RESULTS)/final.odb -o $(ECO_RESULTS)/final.def \
	-o $(ECO_RESULTS)/final.v -o $(ECO_RESULTS)/final.gds

eco-timing-views: eco-layout
	$(eco_make) timing-views

eco-views: eco-layout
	$(eco_make) views

eco-views-commit: eco-layout
	$(eco_make) views-commit

# Own checks on the ECO: floorplan, clock tree, scan shift through every
# chain of its netlist, the four-state reset check of the patched RTL, and
# the read-back of the committed views, which are then the ECO's
eco-own-checks: eco-layout eco-timing-views eco-src
	@mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_RESULTS)/final.def > $(ECO_REPORTS)/floorplan.rpt; \
	  status=$$?; cat $(ECO_REPORTS)/floorplan.rpt; exit $$status
	$(eco_make) clock-report
	$(eco_make) scan-shift scan-shift-case SCAN_NETLIST=$(ECO_RESULTS)/final.v \
	  SCAN_WORK=$(ECO_CHECKS)/scan_shift SCAN_CASE_WORK=$(ECO_CHECKS)/scan_shift_case
	cd $(ECO_SRC) && SIM_COMMAND='$(call sim_run,$(abspath $(ECO_CHECKS))/reset_xcheck/files.f,reset_xcheck_tb,1)' \
	  bash $(CURDIR)/scripts/reset_xcheck.sh $(abspath $(ECO_CHECKS))/reset_xcheck
	$(eco_make) check-views check-views-case CHECK_VIEWS_WORK=$(ECO_CHECKS)/views

# The whole sign-off of the ECO, then its own checks
eco-signoff: eco-layout eco-timing-views eco-src
	$(call eco_given,$(ECO_CONFIG))
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_eco.log 2>&1; \
	  status=$$?; tail -n 40 $(BUILD)/signoff_eco.log; \
	  $(eco_make) ir-report views || status=1; \
	  $(MAKE) eco-own-checks || status=1; \
	  exit $$status
