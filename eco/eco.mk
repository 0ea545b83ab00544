# 120 MHZ ECO
# Rounds of resizing and buffering on a copy of the routed 115.2 MHz database,
# each timed on sign-off's parasitics of the database before it. The base's own
# stages are never run from here: BASE_DB must already be built (make finish).
ECO_BUILD ?= build/$(DESIGN)_eco120
BASE_DB ?= build/$(DESIGN)/6_final.odb
ECO_PERIOD ?= 8.333
ECO_CONFIG ?= signoff/msr_eco120.toml
ECO_CORES ?= 4
ECO_LAST_ROUND ?= 2

ECO_COMMON := $(BACKEND_COMMON) $(FLOW_LIB)/reroute.tcl eco/eco_lib.tcl $(ECO_CONFIG) signoff/msr_eco120_block.toml
ECO_SIGNOFF := signoff run $(ECO_CONFIG) -D base=$(BASE_DB) -j $(ECO_CORES)

export ECO_PERIOD

.PHONY: eco120 eco120-start eco120-round1 eco120-round2 eco120-round1-finish eco120-finish eco120-check eco120-check-fault eco120-signoff-round1 eco120-own-checks eco120-signoff

# Every ECO target works in its own folder, so the stage macro's BUILD is that folder.
eco120 eco120-start eco120-round1 eco120-round2 eco120-finish: BUILD = $(ECO_BUILD)
eco120-round1-finish: BUILD = $(ECO_BUILD)/round1

eco120: eco120-finish

eco120-start:
	@test -f $(BASE_DB) || { echo "eco120: $(BASE_DB) is missing, make finish builds it"; exit 1; }
	$(call stage,round0.odb,$(BASE_DB),cp $(BASE_DB) $(ECO_BUILD)/round0.odb)

eco120-round1: eco120-start
	$(call stage,round1.odb,$(ECO_BUILD)/round0.odb $(ECO_COMMON) eco/round1.tcl,$(OPENROAD) eco/round1.tcl)

eco120-round2: eco120-round1
	$(call stage,round2.odb,$(ECO_BUILD)/round1.odb $(ECO_COMMON) eco/round2.tcl,$(OPENROAD) eco/round2.tcl)

# Round 1's database gets the finish step in a folder of its own, for its GDS
# and its own sign-off run. Round 2 goes on from round1.odb, and the last
# round's finish is the ECO's final database.
eco120-round1-finish: eco120-round1
	$(call stage,5_6_drv.odb,$(ECO_BUILD)/round1.odb,cp $(ECO_BUILD)/round1.odb $(ECO_BUILD)/round1/5_6_drv.odb)
	$(call stage,6_final.odb,$(ECO_BUILD)/round1/5_6_drv.odb $(BACKEND_COMMON) $(FLOW_LIB)/finish.tcl eco/finish.tcl,$(OPENROAD) eco/finish.tcl)

eco120-finish: eco120-round$(ECO_LAST_ROUND)
	$(call stage,5_6_drv.odb,$(ECO_BUILD)/round$(ECO_LAST_ROUND).odb,cp $(ECO_BUILD)/round$(ECO_LAST_ROUND).odb $(ECO_BUILD)/5_6_drv.odb)
	$(call stage,6_final.odb,$(ECO_BUILD)/5_6_drv.odb $(BACKEND_COMMON) $(FLOW_LIB)/finish.tcl eco/finish.tcl,$(OPENROAD) eco/finish.tcl)

# CHECKS
# The rules that [frozen] can't express: at most 4% of the base's instances
# changed or moved over all rounds, no register added, and the clock tree with
# its topology, its cells changed in size only.
eco120-check:
	@status=0; \
	for database in $(wildcard $(ECO_BUILD)/round[1-9].odb) $(wildcard $(ECO_BUILD)/6_final.odb); do \
	  BASE_DB=$(BASE_DB) CHECK_DB=$$database $(OPENROAD) scripts/check_eco.tcl 2>&1 | grep -E "^(PASS|FAIL|check_eco)" || status=1; \
	done; \
	exit $$status

# A database that breaks each rule at once must fail every item.
eco120-check-fault:
	@mkdir -p $(ECO_BUILD)
	BASE_DB=$(BASE_DB) FAULT_DB=$(ECO_BUILD)/check_fault.odb $(OPENROAD) tests/cases/eco_check_fault.tcl > $(ECO_BUILD)/check_fault.log 2>&1
	@if BASE_DB=$(BASE_DB) CHECK_DB=$(ECO_BUILD)/check_fault.odb $(OPENROAD) scripts/check_eco.tcl > $(ECO_BUILD)/check_fault.txt 2>&1; then \
	  echo "eco120-check-fault: check_eco passed a database that breaks its rules"; exit 1; \
	fi; \
	grep -E "^(PASS|FAIL|check_eco)" $(ECO_BUILD)/check_fault.txt; \
	test $$(grep -c "^FAIL" $(ECO_BUILD)/check_fault.txt) -eq 4

# The whole sign-off run at 8.333 ns on round 1's finished database. Round 2's
# database is the ECO's final one, which eco120-signoff and make signoff run.
eco120-signoff-round1: eco120-round1-finish
	$(ECO_SIGNOFF) -D database=$(ECO_BUILD)/round1/6_final --out build/signoff/msr_eco120_round1

# The project's own scripts on the ECO database, the clock report at both corners
# on the parasitics of the ECO's last sign-off run.
ECO_PARASITICS ?= build/signoff/msr_eco120/parasitics

eco120-own-checks: eco120
	@mkdir -p build/owncheck_eco120
	@status=0; \
	for corner in slow fast; do \
	  CHECK_DB=$(ECO_BUILD)/6_final.odb CORNER=$$corner PARASITICS=$(ECO_PARASITICS) $(OPENROAD) scripts/clock_report.tcl > build/owncheck_eco120/clock_report_$$corner.txt 2>&1 || status=1; \
	done; \
	for check in slack_at_period check_eco; do \
	  BASE_DB=$(BASE_DB) CHECK_DB=$(ECO_BUILD)/6_final.odb CLK_PERIOD=$(ECO_PERIOD) $(OPENROAD) scripts/$$check.tcl > build/owncheck_eco120/$$check.txt 2>&1 || status=1; \
	done; \
	for report in clock_report_slow clock_report_fast slack_at_period check_eco; do \
	  grep -E "^(PASS|FAIL|INFO)|^slack at|^clock report|^check_eco" build/owncheck_eco120/$$report.txt; \
	done; \
	exit $$status

eco120-signoff: eco120
	$(ECO_SIGNOFF) --out build/signoff/msr_eco120

# HAND-OFF VIEWS
# The same views and view check as the base's, on the ECO database at 8.333 ns.
ECO_VIEWS := VIEW_DB=$(ECO_BUILD)/6_final.odb VIEW_OUT=$(ECO_BUILD)/views VIEW_CLK_PERIOD=$(ECO_PERIOD) \
  VIEW_SIGNOFF=$(ECO_CONFIG) VIEW_SIGNOFF_ARGS="-D database=$(ECO_BUILD)/6_final"

.PHONY: eco120-views
eco120-views: eco120
	$(MAKE) --no-print-directory check-views $(ECO_VIEWS)
