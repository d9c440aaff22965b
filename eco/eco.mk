# A metal-only ECO on the routed layout of a release, included by the
# Makefile. The RTL and bench changes are patches applied to a copy. The
# patched copy is synthesized, its changed logic is mapped onto the spare
# kinds, bound to free spares of the released layout and routed with every
# other wire held. Release 2.1 was built this way on release 2.0, and the
# targets now take the newest release's routed layout (4.1) as their base.

# The fix
ECO_PATCHES ?=
ECO_REGISTERS ?=
ECO_RELEASE ?=
ECO_NAME := $(DESIGN)-$(ECO_RELEASE)
ECO_CONFIG ?= signoff/$(DESIGN)_$(subst .,_,$(ECO_RELEASE)).toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(ECO_NAME)

ECO_COPIED := rtl tb model tests constraints
ECO_WORK := $(ECO_BUILD)/work
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_LIBERTY = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_,LVT_SS_*.lib* SLVT_SS_*.lib*))

# Every eco target stops before it builds anything unless the fix is named
# in full, so that no half ECO is left in the build
eco_usage := for example make eco-layout ECO_PATCHES="eco/fix.patch" ECO_REGISTERS=eco/fix_registers.txt ECO_RELEASE=3.1
ifneq ($(filter eco-% $(ECO_BUILD)/%,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_PATCHES)),)
$(error no ECO patch is set. Name the fix's patches in ECO_PATCHES, the registers that they change in ECO_REGISTERS and its release in ECO_RELEASE, $(eco_usage))
endif
ifneq ($(filter-out $(wildcard $(ECO_PATCHES)),$(ECO_PATCHES)),)
$(error ECO patch not found: $(filter-out $(wildcard $(ECO_PATCHES)),$(ECO_PATCHES)))
endif
ifeq ($(strip $(ECO_REGISTERS)),)
$(error no ECO register list is set. ECO_REGISTERS names the registers that the patches change, one a line, $(eco_usage))
endif
ifeq ($(wildcard $(ECO_REGISTERS)),)
$(error ECO register list not found: $(ECO_REGISTERS))
endif
ifeq ($(strip $(ECO_RELEASE)),)
$(error no ECO release is set. ECO_RELEASE names the release that the fix builds, $(eco_usage))
endif
ifneq ($(filter eco-signoff,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO_CONFIG)),)
$(error no sign-off configuration $(ECO_CONFIG) for release $(ECO_RELEASE))
endif
endif
endif

.PHONY: eco-layout eco-src eco-synth eco-map eco-timing-views eco-views eco-views-commit eco-own-checks eco-signoff \
	eco-changes eco-spares-case eco-readme-picture

eco-layout: $(ECO_RESULTS)/final.gds
eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_RESULTS)/synth.v
eco-map: $(ECO_WORK)/spare_map.tcl

# Stage inputs, hashed as for the release's stages
eco_src_inputs := $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' 2>/dev/null))
eco_flat_inputs := $(ECO_RESULTS)/synth.v eco/flatten.tcl flow/settings.tcl
eco_map_inputs := $(ECO_WORK)/synth_flat.v $(RESULTS)/final.v eco/spare_map.py $(ECO_REGISTERS) flow/settings.tcl
eco_route_inputs := $(RESULTS)/final.def $(ECO_WORK)/spare_map.tcl eco/spare_route.tcl eco/settings.tcl flow/settings.tcl
eco_splice_inputs := $(ECO_WORK)/routed.def eco/splice_def.py
eco_finish_inputs := $(backend_inputs) $(ECO_WORK)/spliced.def $(ECO_WORK)/net_boxes.txt $(ECO_WORK)/bound.txt eco/spare_finish.tcl

$(ECO_BUILD)/%.stamp: $$(eco_$$*_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco_$*_inputs) | cmp -s - $@ || sha256sum $(eco_$*_inputs) > $@

# Patched copy of the RTL, bench, model and cases
$(ECO_SRC)/.patched: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Flat netlist of the patched RTL, named as the layout names its cells
$(ECO_WORK)/synth_flat.v: $(ECO_BUILD)/flat.stamp
	@mkdir -p $(ECO_WORK)
	ECO_NETLIST=$(ECO_RESULTS)/synth.v ECO_FLAT=$@ $(PNR) $(PNR_FLAGS) eco/flatten.tcl > $(ECO_WORK)/flatten.log 2>&1 \
	  || { tail -n 20 $(ECO_WORK)/flatten.log; rm -f $@; exit 1; }

# Changed logic on the spare kinds
$(ECO_WORK)/spare_map.tcl: $(ECO_BUILD)/map.stamp
	$(PYTHON) eco/spare_map.py --new $(ECO_WORK)/synth_flat.v --old $(RESULTS)/final.v --liberty $(ECO_LIBERTY) \
	  --settings flow/settings.tcl --constant scan_en=0 --constant test_mode=0 --registers $(ECO_REGISTERS) \
	  --json $(ECO_WORK)/spare_map.json --tcl $@ > $(ECO_WORK)/spare_map.log; \
	  status=$$?; cat $(ECO_WORK)/spare_map.log; test $$status -eq 0 || { rm -f $@; exit 1; }

# Binding, the edited layout and the router's session
# A session that leaves out a tap without access exits with 3 and runs again
$(ECO_WORK)/routed.def: $(ECO_BUILD)/route.stamp
	@mkdir -p $(ECO_LOGS)
	rm -f $(ECO_WORK)/tap_excluded.txt
	for attempt in 1 2 3 4 5; do \
	  ECO_WORK=$(ECO_WORK) ECO_START_DEF=$(RESULTS)/final.def ECO_MAP=$(ECO_WORK)/spare_map.tcl \
	    ECO_LOG=$(ECO_LOGS)/eco_route.log $(PNR) $(PNR_FLAGS) eco/spare_route.tcl > $(ECO_LOGS)/eco_route.log 2>&1; \
	  status=$$?; test $$status -eq 3 || break; \
	  grep '^tap ' $(ECO_LOGS)/eco_route.log; \
	done; \
	test $$status -eq 0 || { tail -n 40 $(ECO_LOGS)/eco_route.log; rm -f $@; exit 1; }
	grep -E '^(held nets|route up to)' $(ECO_LOGS)/eco_route.log
	cat $(ECO_WORK)/bound.txt

$(ECO_WORK)/bound.txt: $(ECO_WORK)/routed.def ;

$(ECO_WORK)/spliced.def: $(ECO_BUILD)/splice.stamp
	$(PYTHON) eco/splice_def.py --edited $(ECO_WORK)/edited.def --routed $(ECO_WORK)/routed.def \
	  --cut-pins $(ECO_WORK)/cut_pins.txt --emptied $(ECO_WORK)/emptied_ties.txt --changed $(ECO_WORK)/changed_nets.txt \
	  --boxes $(ECO_WORK)/net_boxes.txt -o $@ > $(ECO_WORK)/splice.log || { cat $(ECO_WORK)/splice.log; rm -f $@; exit 1; }
	cat $(ECO_WORK)/splice.log

$(ECO_WORK)/net_boxes.txt: $(ECO_WORK)/spliced.def ;

# The ECO rules stand only in the top make: a recursive make that points
# RESULTS at the ECO results already has the release's rules for them.
ifneq ($(abspath $(ECO_RESULTS)),$(abspath $(RESULTS)))

$(ECO_RESULTS)/final.odb: $(ECO_BUILD)/finish.stamp
	@mkdir -p $(ECO_LOGS)
	RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) ECO_SPLICED_DEF=$(ECO_WORK)/spliced.def \
	  ECO_CHANGED_NETS=$(ECO_WORK)/changed_nets.txt ECO_BOUND=$(ECO_WORK)/bound.txt ECO_NET_BOXES=$(ECO_WORK)/net_boxes.txt \
	  $(PNR) $(PNR_FLAGS) eco/spare_finish.tcl > $(ECO_LOGS)/finish.log 2>&1 \
	  || { tail -n 40 $(ECO_LOGS)/finish.log; rm -f $@; exit 1; }
	cat $(ECO_REPORTS)/9_final.summary.txt

$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final.spef $(ECO_REPORTS)/eco_changes.txt \
	$(ECO_REPORTS)/used_spares.txt: $(ECO_RESULTS)/final.odb ;

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def flow/scripts/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/scripts/gds.py --def $(ECO_RESULTS)/final.def -o $@ > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/gds.log; rm -f $@; exit 1; }

endif

# Boxes of the used spares and of the nets that the ECO routed, for the
# record of the DRC draws
eco-changes: $(ECO_REPORTS)/eco_changes.txt
	cat $<

# The README's picture, of the ECO's placement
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

# The floorplan check must fail the ECO's layout with one used spare left
# off its used list
eco-spares-case: $(ECO_RESULTS)/final.def $(ECO_REPORTS)/used_spares.txt
	@mkdir -p $(ECO_CHECKS)/spares
	@head -n -1 $(ECO_REPORTS)/used_spares.txt > $(ECO_CHECKS)/spares/used_short.txt
	@if $(PYTHON) scripts/check_floorplan.py --def $(ECO_RESULTS)/final.def --used $(ECO_CHECKS)/spares/used_short.txt \
	    > $(ECO_CHECKS)/spares/used_short.log 2>&1; then \
	  cat $(ECO_CHECKS)/spares/used_short.log; echo "check_floorplan.py passed a used spare off its list"; exit 1; \
	elif grep -q '^FAIL  used spares equal' $(ECO_CHECKS)/spares/used_short.log \
	    && grep -q "^      $$(tail -n 1 $(ECO_REPORTS)/used_spares.txt): used, but not listed" $(ECO_CHECKS)/spares/used_short.log; then \
	  grep -A3 '^FAIL  used spares equal' $(ECO_CHECKS)/spares/used_short.log; \
	  echo "check_floorplan.py rejected the used spare off its list, as it must"; \
	else \
	  cat $(ECO_CHECKS)/spares/used_short.log; echo "check_floorplan.py failed the short list for another reason"; exit 1; \
	fi

# Own checks on the ECO: floorplan with the used spares, clock tree, scan
# shift through every chain of its netlist, the four-state reset check of
# the patched RTL, the read-back of the views built from its layout, and
# the ready and valid outputs against the read-back of the base layout's
# views
ECO_BASE_VIEWS_WORK := $(ECO_CHECKS)/base_views
eco-own-checks: eco-layout eco-timing-views eco-src timing-views
	@mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_RESULTS)/final.def --used $(ECO_REPORTS)/used_spares.txt \
	  > $(ECO_REPORTS)/floorplan.rpt; status=$$?; cat $(ECO_REPORTS)/floorplan.rpt; exit $$status
	$(MAKE) eco-spares-case eco-masks eco-masks-case
	$(eco_make) clock-report
	$(eco_make) scan-shift scan-shift-case SCAN_NETLIST=$(ECO_RESULTS)/final.v \
	  SCAN_WORK=$(ECO_CHECKS)/scan_shift SCAN_CASE_WORK=$(ECO_CHECKS)/scan_shift_case
	cd $(ECO_SRC) && SIM_COMMAND='$(call sim_run,$(abspath $(ECO_CHECKS))/reset_xcheck/files.f,reset_xcheck_tb,1)' \
	  bash $(CURDIR)/scripts/reset_xcheck.sh $(abspath $(ECO_CHECKS))/reset_xcheck
	$(eco_make) check-views check-views-case CHECK_VIEWS=$(ECO_RESULTS)/views CHECK_VIEWS_WORK=$(ECO_CHECKS)/views
	$(MAKE) --no-print-directory check-views-timing CHECK_VIEWS=$(VIEWS) CHECK_VIEWS_WORK=$(ECO_BASE_VIEWS_WORK)
	@# A miss listed in signoff/pending is printed as known and does not stop the rest
	@if $(eco_make) check-ports CHECK_VIEWS_WORK=$(ECO_CHECKS)/views PORT_REFERENCE=$(ECO_BASE_VIEWS_WORK)/top/slacks_slow.tsv \
	    PORT_LABEL="the base layout"; then :; \
	elif grep -q '^eco-ports ' signoff/pending; then \
	  echo "KNOWN MISS eco-ports: $$(grep '^eco-ports ' signoff/pending | cut -d' ' -f2- | sed 's/^ *//')"; \
	else exit 1; fi

# The whole sign-off of the ECO, then its own checks
eco-signoff: eco-layout eco-timing-views eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) > $(BUILD)/signoff_eco.log 2>&1; \
	  status=$$?; tail -n 40 $(BUILD)/signoff_eco.log; \
	  $(eco_make) ir-report views || status=1; \
	  $(MAKE) eco-own-checks || status=1; \
	  exit $$status

# Where the used spares and the boxes of the new wiring sit, for the run record
.PHONY: eco-picture
eco-picture: $(ECO_REPORTS)/eco_changes.txt eco/picture.py
	$(PYTHON_EXE) eco/picture.py --def $(ECO_RESULTS)/final.def --changes $(ECO_REPORTS)/eco_changes.txt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  --width 900 -o doc/images/eco_$(subst .,_,$(ECO_RELEASE)).png

# Masks that differ between the base layout's GDS and the ECO's, with the
# layers that the ECO must leave as they were: M1 and everything from V3 up
ECO_FROZEN_MASKS := M1 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9
mask_diff = $(PYTHON_EXE) scripts/mask_diff.py --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	--frozen $(ECO_FROZEN_MASKS) --threads $(THREADS)
.PHONY: eco-masks eco-masks-case
eco-masks: $(ECO_RESULTS)/final.gds $(RESULTS)/final.gds
	@mkdir -p $(ECO_REPORTS)
	$(mask_diff) --before $(RESULTS)/final.gds --after $(ECO_RESULTS)/final.gds > $(ECO_REPORTS)/masks.rpt; \
	  status=$$?; cat $(ECO_REPORTS)/masks.rpt; exit $$status

# The comparison must fail a copy of the base layout's GDS with one M1 shape
# added
eco-masks-case: $(RESULTS)/final.gds
	@mkdir -p $(ECO_CHECKS)/masks
	@$(PYTHON_EXE) tests/cases/mask_bad.py $(RESULTS)/final.gds $(ECO_CHECKS)/masks/m1_added.gds
	@if $(mask_diff) --before $(RESULTS)/final.gds --after $(ECO_CHECKS)/masks/m1_added.gds > $(ECO_CHECKS)/masks/case.log 2>&1; then \
	  cat $(ECO_CHECKS)/masks/case.log; echo "mask_diff.py passed an added M1 shape"; exit 1; \
	elif grep -q '^FAIL  frozen masks differ: M1$$' $(ECO_CHECKS)/masks/case.log; then \
	  grep '^FAIL' $(ECO_CHECKS)/masks/case.log; echo "mask_diff.py rejected the added M1 shape, as it must"; \
	else \
	  cat $(ECO_CHECKS)/masks/case.log; echo "mask_diff.py failed for another reason"; exit 1; \
	fi
