DESIGN ?= msr
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
FLOW_LIB ?= flow/lib
FLOW_BLOCK ?= flow/$(DESIGN)

# The flow's constraints are the functional mode's with the test pins left free,
# so shift paths get repaired too. Sign-off reads each mode's case analysis in
# place of the flow's own bound on the test pins.
FLOW_SDC ?= constraints/msr_clocks.sdc constraints/msr_ports.sdc constraints/msr_crossings.sdc constraints/msr_flow.sdc

FLOW_RTL = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

OPENROAD ?= openroad -no_init -exit
YOSYS ?= yosys -c
TOOLS := $(shell yosys -V 2>&1; openroad -version 2>&1)

export FLOW_LIB FLOW_BLOCK FLOW_SDC
export FLOW_OUT = $(BUILD)
export FLOW_RTL
export TMPDIR = /tmp

# STAGES
# A stage reruns when the hash of its inputs, its command and the tools differs
# from the one stored beside its output, so file dates never matter. Outputs,
# logs and stamps sit under BUILD, or under the folder given as a fourth argument.
define stage
	@mkdir -p $(or $(4),$(BUILD))/logs/$(dir $(1)) $(or $(4),$(BUILD))/stamps/$(dir $(1))
	@hash=$$( { echo '$(3) $(TOOLS) $(2)'; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(or $(4),$(BUILD))/$(1) ] && [ "$$(cat $(or $(4),$(BUILD))/stamps/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(or $(4),$(BUILD))/stamps/$(1).sha256 $(or $(4),$(BUILD))/$(1); \
	  echo "$(1): running, log in $(or $(4),$(BUILD))/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if $(3) > $(or $(4),$(BUILD))/logs/$(1).log 2>&1 && [ -f $(or $(4),$(BUILD))/$(1) ]; then \
	    echo "$$hash" > $(or $(4),$(BUILD))/stamps/$(1).sha256; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep -h -A6 "FLOW-FAIL\|ERROR\|^Error" $(or $(4),$(BUILD))/logs/$(1).log | head -20; \
	    echo "$(1): failed, see $(or $(4),$(BUILD))/logs/$(1).log"; \
	    exit 1; \
	  fi; \
	fi
endef

COMMON := $(FLOW_LIB)/common.tcl $(FLOW_BLOCK)/setup.tcl $(FLOW_SDC)

.PHONY: synth floorplan place ci-flow check-floorplan global-place clean-design

synth:
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	$(call stage,1_synth.v,$(DESIGN_JSON) $(FLOW_RTL) $(FLOW_LIB)/synth.tcl $(FLOW_BLOCK)/setup.tcl,$(YOSYS) $(FLOW_LIB)/synth.tcl)

floorplan: synth
	$(call stage,2_1_floorplan.odb,$(BUILD)/1_synth.v $(COMMON) $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/floorplan.tcl $(FLOW_BLOCK)/floorplan.tcl,$(OPENROAD) $(FLOW_LIB)/floorplan.tcl)
	$(call stage,2_floorplan.odb,$(BUILD)/2_1_floorplan.odb $(COMMON) $(FLOW_LIB)/pdn.tcl $(FLOW_BLOCK)/pdn.tcl,$(OPENROAD) $(FLOW_LIB)/pdn.tcl)

global-place: floorplan
	$(call stage,3_1_gpl.odb,$(BUILD)/2_floorplan.odb $(COMMON) $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/global_place.tcl,$(OPENROAD) $(FLOW_LIB)/global_place.tcl)

place: global-place
	$(call stage,3_place.odb,$(BUILD)/3_1_gpl.odb $(COMMON) $(FLOW_LIB)/place.tcl $(FLOW_LIB)/report.tcl,$(OPENROAD) $(FLOW_LIB)/place.tcl)

# CI
# Synthesis through global placement, with the flow's own checks in each stage,
# then the floorplan and scan targets on the placed database.
CHECK_DB ?= $(BUILD)/3_1_gpl.odb

check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: global-place
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD)/3_1_gpl.odb

clean-design:
	rm -rf $(BUILD)

# BACK END
-include flow/backend.mk
-include eco/eco.mk

# TESTS
# make test is what CI runs: the model's tests, the lock, design, bench, coverage and
# mutant checks, the flow through global placement with its checks, the early
# sign-off run on the placed database, and the four-state reset simulation.
SIGNOFF_CORES ?= 8

.PHONY: test model-test function early fourstate fourstate-netlist scan-sim fullframe own-checks picture signoff

test: model-test function ci-flow early fourstate

model-test:
	cd model && python3 -m pytest -q test_msr_model.py

function:
	signoff run signoff/msr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

early: ci-flow
	signoff run signoff/msr.toml --early $(BUILD)/3_1_gpl.odb -j $(SIGNOFF_CORES) --out build/signoff/early

fourstate:
	BUILD=build/fourstate/rtl tests/fourstate/run.sh

fourstate-netlist: synth
	BUILD=build/fourstate/netlist NETLIST=$(BUILD)/1_synth.v tests/fourstate/run.sh

scan-sim: finish
	BUILD=build/scan SCAN_DB=$(BUILD)/6_final.odb THREADS=4 tests/scan/run.sh

fullframe:
	BUILD=build/fullframe tests/run_fullframe.sh

# OWN CHECKS ON THE ROUTED DATABASE
# The floorplan targets on the placed database, the clock report at the slow and
# fast corners on sign-off's own parasitics, and the slack at the 120 MHz period
# on the routed one. The parasitics come from the last sign-off run of the
# database (SIGNOFF_PARASITICS).
SIGNOFF_PARASITICS ?= build/signoff/msr/parasitics

own-checks: finish
	@mkdir -p build/owncheck
	@status=0; \
	CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl > build/owncheck/check_floorplan.txt 2>&1 || status=1; \
	for corner in slow fast; do \
	  CHECK_DB=$(BUILD)/6_final.odb CORNER=$$corner PARASITICS=$(SIGNOFF_PARASITICS) $(OPENROAD) scripts/clock_report.tcl > build/owncheck/clock_report_$$corner.txt 2>&1 || status=1; \
	done; \
	CHECK_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/slack_at_period.tcl > build/owncheck/slack_at_period.txt 2>&1 || status=1; \
	for report in check_floorplan clock_report_slow clock_report_fast slack_at_period; do \
	  grep -E "^(PASS|FAIL|INFO)|^slack at|^clock report" build/owncheck/$$report.txt; \
	done; \
	exit $$status

# STRICT ANTENNA PROBE
# Not a sign-off check and not part of make signoff: a run-time copy of the
# kit's antenna deck in which a diode protects a layer only once that layer
# joins it (scripts/strict_antenna.sh), run on the GDS of both revisions.
# strict-antenna-cases shows it failing on two small layouts and passing on a
# third (tests/cases/antenna/make_cases.py).
strict-antenna: finish eco120
	@status=0; \
	scripts/strict_antenna.sh $(BUILD)/6_final.gds $(DESIGN) build/strict_antenna/base || status=1; \
	scripts/strict_antenna.sh build/$(DESIGN)_eco120/6_final.gds $(DESIGN) build/strict_antenna/eco120 || status=1; \
	exit $$status

strict-antenna-cases:
	@$(PYTHON_EXE) tests/cases/antenna/make_cases.py build/strict_antenna/cases
	@status=0; \
	for case in no_diode diode_above; do \
	  scripts/strict_antenna.sh build/strict_antenna/cases/$$case.gds TOP build/strict_antenna/$$case > /dev/null; \
	  if grep -q "^Ant.b_Metal1: 1 markers" build/strict_antenna/$$case/strict_antenna.txt 2>/dev/null; then \
	    echo "strict-antenna-cases: $$case has its Metal1 marker, as expected"; \
	  else echo "strict-antenna-cases: $$case has no Metal1 marker or no report, expected one"; status=1; fi; \
	done; \
	if scripts/strict_antenna.sh build/strict_antenna/cases/diode_m1.gds TOP build/strict_antenna/diode_m1 > /dev/null; then \
	  echo "strict-antenna-cases: diode_m1 has no marker, as expected"; \
	else echo "strict-antenna-cases: diode_m1 failed, expected no marker"; status=1; fi; \
	exit $$status

# LAYOUT PICTURE
# The routed database drawn by unit over a dimmed supply grid. runs/final.png
# is a copy of it.
picture: finish
	CHECK_DB=$(BUILD)/6_final.odb SHAPES=$(BUILD)/picture_shapes.txt $(OPENROAD) scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd shapes=$(BUILD)/picture_shapes.txt -rd image=$(BUILD)/reports/layout.png

# SIGN-OFF
# Both revisions from a clean checkout to GDS, then the command, the kit's extra
# DRC rules and the project's own scripts on each. Every part runs whatever the
# others give and writes its exit status under build/verdicts, and the target
# fails if any part failed or left no status. Run as make -j 3 signoff, the
# base's parts start once its GDS exists, beside the ECO rounds, and the extra
# DRC runs (over three hours each, run extra-2) beside everything else, so
# they come first in the list.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from both main runs.
# With fewer than four cores the command runs the extra deck flat on one thread
# (over three hours and a half had not ended it); with four it runs six tiles.
EXTRA_DRC_CORES ?= 4
SIGNOFF_ARGS ?=
VERDICTS := build/verdicts

# $(call verdict,name,commands): runs the commands, keeps their output and status.
define verdict
	@mkdir -p $(VERDICTS); rm -f $(VERDICTS)/$(1).status
	@status=0; ( $(2) ) > $(VERDICTS)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(VERDICTS)/$(1).status; \
	echo "$(1): exit status $$status, log in $(VERDICTS)/$(1).log"
endef

.PHONY: signoff-base signoff-eco120 signoff-eco120-round1 signoff-views signoff-extra signoff-eco120-extra signoff-tests eco120-build signoff-report

# The ECO's targets build in their own folder and never start the base's
# stages, so under make -j they wait for the base here.
eco120-build: finish
	$(MAKE) --no-print-directory eco120

signoff-base: finish
	$(call verdict,base,signoff run signoff/msr.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); s=$$?; $(MAKE) --no-print-directory own-checks || s=1; exit $$s)

signoff-eco120: eco120-build
	$(call verdict,eco120,signoff run signoff/msr_eco120.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); s=$$?; $(MAKE) --no-print-directory eco120-own-checks eco120-check || s=1; exit $$s)

# Each 120 MHz round is signed off on its own database. The last round's is the
# ECO's final database, signed off above.
signoff-eco120-round1: eco120-build
	$(call verdict,eco120_round1,$(MAKE) --no-print-directory eco120-signoff-round1)

signoff-views: handoff eco120-build
	$(call verdict,views,s=0; $(MAKE) --no-print-directory check-views || s=1; $(MAKE) --no-print-directory eco120-views || s=1; exit $$s)

signoff-extra: finish
	$(call verdict,extra,signoff run signoff/msr_extra.toml --only drc -j $(EXTRA_DRC_CORES) --out build/signoff/msr_extra)

signoff-eco120-extra: eco120-build
	$(call verdict,eco120_extra,signoff run signoff/msr_eco120_extra.toml --only drc -j $(EXTRA_DRC_CORES) --out build/signoff/msr_eco120_extra)

signoff-tests: synth finish
	$(call verdict,tests,s=0; for t in fourstate fourstate-netlist scan-sim fullframe; do $(MAKE) --no-print-directory $$t || s=1; done; exit $$s)

signoff: signoff-extra signoff-eco120-extra signoff-base signoff-eco120 signoff-eco120-round1 signoff-tests signoff-views
	@$(MAKE) --no-print-directory signoff-report

# The verdicts of the last run of each part, also after a part was run again alone.
signoff-report:
	@status=0; \
	for part in base eco120 eco120_round1 views extra eco120_extra tests; do \
	  result=$$(cat $(VERDICTS)/$$part.status 2>/dev/null || echo none); \
	  grep -h "^SIGNOFF \|^PASS  drc\|^FAIL  drc\|^FAIL\|^clock report\|^views" $(VERDICTS)/$$part.log 2>/dev/null | sed "s/^/$$part: /"; \
	  echo "$$part: exit status $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status
