# ============================================================================
# Makefile : Geoduck-ARF implementation flow
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Threads of each level's flow. A run repeats its layout exactly only at the
# same count, and the records were made with 8 threads for the bank (R22)
# and 10 for the top (R23). NUM_CORES on the command line sets both.
NUM_CORES_arf_bank    ?= $(NUM_CORES)
NUM_CORES_geoduck_arf ?= $(if $(filter command line,$(origin NUM_CORES)),$(NUM_CORES),10)

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c

# DFFHQx4 has no scan twin, so synthesis must not use it. The platform sets
# DONT_USE_CELLS itself, so the list goes on the flow's command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) \
       NUM_CORES=$(or $(NUM_CORES_$(1)),$(NUM_CORES)) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

KEY     = tclsh flow/lib/stage_key.tcl
RESULTS = build/$(1)/results/asap7/$(1)/base
STAMP   = build/$(1)/stamp
CHECKS  = build/$(1)/checks
TIMED   = env time -f %e -o

.PHONY: all bank top ci ci-flow ci-flow-bad ci-early ci-bench check-floorplan \
        check-floorplan-bad signoff-try early images images-final clean-bank clean-top FORCE

all: top

bank: $(call STAMP,arf_bank)/views.done
top:  $(call STAMP,geoduck_arf)/finish.done

# ----------------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------------

BANK_RTL = rtl/arf_bank.sv rtl/arf_bank_ctrl.sv rtl/arf_bank_lane.sv \
           rtl/arf_bank_adder.sv rtl/arf_regfile_wide.sv rtl/arf_regfile_int.sv \
           rtl/arf_clock_gate.sv
TOP_RTL  = $(sort $(wildcard rtl/*.sv))

BANK_SDC = $(wildcard constraints/arf_bank.*.sdc)
TOP_SDC  = $(wildcard constraints/geoduck_arf.*.sdc)

FLOORPLAN_LIB = flow/lib/scan_insert.tcl flow/lib/floorplan.tcl flow/lib/tapcell.tcl
PLACE_LIB     = flow/lib/scan_stitch.tcl flow/lib/repair_place.tcl
CLOCK_LIB     = flow/lib/clock_prepare.tcl flow/lib/clock_tree.tcl flow/lib/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Clock gate Liberty copies
# ----------------------------------------------------------------------------

# A setting of a level's flow, as ORFS expands it
orfs_value = $(shell $(call ORFS,$(1)) $(addprefix print-,$(2)) | sed -n 's/^[A-Z_]*: //p')

NLDM_slow    = WC_NLDM_LIB_FILES
NLDM_typical = TC_NLDM_LIB_FILES
NLDM_fast    = BC_NLDM_LIB_FILES

# The standard-cell libraries of a corner, with clock gate copies in place of
# the stock sequential libraries. With test_mode held high by case analysis,
# OpenSTA disables the stock gates' only CLK to GCLK rise arc, so every
# register behind a gate would drop out of the shift sessions. Functional
# sessions read the same copies, because with a logic enable the timer
# already keeps every arc of the gate. Both levels use the platform libraries.
LIBERTY_DIR = build/liberty

define clock_gate_liberty
$(LIBERTY_DIR)/$(1)/libraries.txt: scripts/clock_gate_liberty.tcl FORCE
	@mkdir -p $$(@D)
	tclsh scripts/clock_gate_liberty.tcl $$(@D) $$(call orfs_value,geoduck_arf,$(NLDM_$(1)))
endef

$(foreach corner,slow typical fast,$(eval $(call clock_gate_liberty,$(corner))))

cell_libs = $(strip $(file < $(LIBERTY_DIR)/$(1)/libraries.txt))

# A level's libraries of one corner. The top reads the bank by its timing
# view of the same corner.
level_libs = $(call cell_libs,$(2)) $(call orfs_value,$(1),MACRO_LIBS) $(if $(filter geoduck_arf,$(1)),$(BANK_VIEWS)/arf_bank_$(2).lib)

# The placed reports time both modes on the slow copies
REPORT_SCRIPT = flow/lib/report_place.tcl
REPORT_LIB    = $(REPORT_SCRIPT) scripts/clock_gate_liberty.tcl $(LIBERTY_DIR)/slow/libraries.txt

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# Each stage has a key of its inputs' content. A key file changes only when
# its content does, so a rerun starts at the first stage whose inputs changed
# and ORFS's do- targets then run the stage unconditionally.

# $(1) level, $(2) RTL, $(3) SDC files, $(4) further floorplan inputs
define level_rules

$(call STAMP,$(1))/synth.key: FORCE
	@$(KEY) $$@ Synthesis flow/$(1)/config.mk $(2) $(3) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

$(call STAMP,$(1))/synth.done: $(call STAMP,$(1))/synth.key
	@echo "== $(1): synthesis"
	$(TIMED) $$@.seconds $(call ORFS,$(1)) $$(SYNTH_SETTINGS_$(1)) do-yosys-canonicalize do-yosys
	@touch $$@

$(call STAMP,$(1))/floorplan.key: $(call STAMP,$(1))/synth.key FORCE
	@$(KEY) $$@ Floorplan flow/$(1)/config.mk $$< $(FLOORPLAN_LIB) $(4) \
	  $$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl)

# The database is made from the netlist here, not at synthesis, because it
# takes the hardened blocks' LEF masters as they are at this point
$(call STAMP,$(1))/floorplan.done: $(call STAMP,$(1))/floorplan.key $(call STAMP,$(1))/synth.done
	@echo "== $(1): floorplan"
	$(TIMED) $$@.seconds $(call ORFS,$(1)) do-1_synth do-floorplan
	@touch $$@

$(call STAMP,$(1))/place.key: $(call STAMP,$(1))/floorplan.key FORCE
	@$(KEY) $$@ Placement flow/$(1)/config.mk $$< $(PLACE_LIB) $$(wildcard flow/$(1)/pins.tcl)

$(call STAMP,$(1))/place.done: $(call STAMP,$(1))/place.key $(call STAMP,$(1))/floorplan.done
	@echo "== $(1): placement"
	$(TIMED) $$@.seconds $(call ORFS,$(1)) do-place
	@touch $$@

$(call STAMP,$(1))/cts.key: $(call STAMP,$(1))/place.key FORCE
	@$(KEY) $$@ Clock flow/$(1)/config.mk $$< $(CLOCK_LIB) $$(wildcard flow/$(1)/clock.tcl) $(3)

$(call STAMP,$(1))/cts.done: $(call STAMP,$(1))/cts.key $(call STAMP,$(1))/place.done
	@echo "== $(1): clock tree"
	$(TIMED) $$@.seconds $(call ORFS,$(1)) do-cts
	@touch $$@

$(call STAMP,$(1))/route.key: $(call STAMP,$(1))/cts.key FORCE
	@$(KEY) $$@ Routing flow/$(1)/config.mk $$< flow/lib/global_route.tcl

$(call STAMP,$(1))/route.done: $(call STAMP,$(1))/route.key $(call STAMP,$(1))/cts.done
	@echo "== $(1): routing"
	$(TIMED) $$@.seconds $(call ORFS,$(1)) PRE_GLOBAL_ROUTE_TCL=flow/lib/global_route.tcl do-route
	cp $(call RESULTS,$(1))/5_route.odb $(call RESULTS,$(1))/5_3_routed.odb
	cp $(call RESULTS,$(1))/5_route.sdc $(call RESULTS,$(1))/5_3_routed.sdc
	@touch $$@

# The ECO rounds read the routed database and write the one that the finish
# stage reads, so a rerun starts from the routing again. A round repairs the
# misses of the extracted layout and routes the changed nets. Each later
# round judges the earlier one's new nets on their routed wires, and repairs
# slew at the hold buffers of the one before. Up to four rounds repair, and
# a fifth check only reports what is left.
$(call STAMP,$(1))/eco.key: $(call STAMP,$(1))/route.key FORCE
	@$(KEY) $$@ Eco flow/$(1)/config.mk $$< flow/lib/eco.tcl $(3)

$(call STAMP,$(1))/eco.done: $(call STAMP,$(1))/eco.key $(call STAMP,$(1))/route.done
	@echo "== $(1): ECO rounds on the routed database"
	cp $(call RESULTS,$(1))/5_3_routed.odb $(call RESULTS,$(1))/5_4_eco_in.odb
	cp $(call RESULTS,$(1))/5_3_routed.sdc $(call RESULTS,$(1))/5_4_eco_in.sdc
	: > build/$(1)/eco.log
	for round in 1 2 3 4 5; do \
	  echo "$(1): ECO check $$$$round"; \
	  $(call ORFS,$(1)) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_check_$$$$round ECO_STEP=check \
	    ECO_ODB=5_4_eco_in.odb ECO_SDC=5_4_eco_in.sdc >> build/$(1)/eco.log 2>&1; \
	  if [ "$$$$(cat $(call RESULTS,$(1))/5_4_eco.misses)" != 1 ] || [ $$$$round = 5 ]; then break; fi; \
	  echo "$(1): ECO repair $$$$round"; \
	  $(call ORFS,$(1)) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_repair_$$$$round ECO_STEP=repair \
	    ECO_ODB=5_4_eco_in.odb ECO_SDC=5_4_eco_in.sdc >> build/$(1)/eco.log 2>&1; \
	  $(MAKE) --no-print-directory eco-route-$(1) ECO_ROUND=$$$$round; \
	  cp $(call RESULTS,$(1))/5_4_eco.odb $(call RESULTS,$(1))/5_4_eco_in.odb; \
	  cp $(call RESULTS,$(1))/5_4_eco.sdc $(call RESULTS,$(1))/5_4_eco_in.sdc; \
	done
	cp $(call RESULTS,$(1))/5_4_eco_in.odb $(call RESULTS,$(1))/5_route.odb
	cp $(call RESULTS,$(1))/5_4_eco_in.sdc $(call RESULTS,$(1))/5_route.sdc
	@touch $$@

# Detailed routing of the ECO round. A stop with DRT-1231 lists the pin, and
# the next attempt frees the wires around every listed pin.
.PHONY: eco-route-$(1)
eco-route-$(1):
	: > $(call RESULTS,$(1))/5_4_eco.no_access
	for attempt in 1 2 3 4; do \
	  log=build/$(1)/eco_route_$(ECO_ROUND)_$$$$attempt.log; \
	  if $(call ORFS,$(1)) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$(ECO_ROUND) ECO_STEP=route \
	      ECO_ODB=5_4_eco_grt.odb ECO_SDC=5_4_eco_grt.sdc \
	      ECO_NO_ACCESS=$$$$(realpath $(call RESULTS,$(1))/5_4_eco.no_access) > $$$$log 2>&1; then \
	    exit 0; \
	  fi; \
	  pin=$$$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$$$log | head -1); \
	  if [ -z "$$$$pin" ]; then echo "$(1): ECO routing failed, see $$$$log"; exit 1; fi; \
	  echo "$(1): ECO routing attempt $$$$attempt stopped at $$$$pin without access point"; \
	  echo "$$$$pin" >> $(call RESULTS,$(1))/5_4_eco.no_access; \
	done; \
	echo "$(1): ECO routing stopped four times"; exit 1

$(call STAMP,$(1))/finish.key: $(call STAMP,$(1))/eco.key FORCE
	@$(KEY) $$@ Finish flow/$(1)/config.mk $$< $$(wildcard flow/$(1)/finish.tcl)

$(call STAMP,$(1))/finish.done: $(call STAMP,$(1))/finish.key $(call STAMP,$(1))/eco.done
	@echo "== $(1): fill, final report and GDS"
	$(TIMED) $$@.seconds $(call ORFS,$(1)) do-finish do-gds
	@touch $$@

$(call STAMP,$(1))/report.key: $(call STAMP,$(1))/place.key $(REPORT_LIB) FORCE
	@$(KEY) $$@ Reports flow/$(1)/config.mk $$< $(REPORT_LIB) $(3)

$(call STAMP,$(1))/report.done: $(call STAMP,$(1))/report.func.done $(call STAMP,$(1))/report.shift.done
	@touch $$@

$(call report_rules,$(1),func)
$(call report_rules,$(1),shift)

endef

# One session a mode: $(1) level, $(2) mode
define report_rules
$(call STAMP,$(1))/report.$(2).done: $(call STAMP,$(1))/report.key $(call STAMP,$(1))/place.done
	@echo "== $(1): placed reports, $(2)"
	@mkdir -p $(call CHECKS,$(1))
	$(TIMED) $$@.seconds $(call ORFS,$(1)) run RUN_SCRIPT=$(REPORT_SCRIPT) \
	  RUN_LOG_NAME_STEM=3_report_$(2) REPORT_MODE=$(2) REPORT_SDC=constraints/$(1).$(2).sdc \
	  REPORT_LIB_FILES="$$(call level_libs,$(1),slow)" \
	  REPORT_DIR=$(call CHECKS,$(1)) REPORT_ODB=$(call RESULTS,$(1))/3_place.odb \
	  > $(call CHECKS,$(1))/session.$(2).log 2>&1
	@touch $$@
endef

# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

$(eval $(call level_rules,arf_bank,$(BANK_RTL),$(BANK_SDC),))

# Abstract and timing views of the routed bank, one corner a session
BANK_VIEWS = build/arf_bank/views

$(call STAMP,arf_bank)/views.key: $(call STAMP,arf_bank)/finish.key FORCE
	@$(KEY) $@ Views flow/arf_bank/config.mk $< flow/lib/views.tcl $(BANK_SDC)

define view_rule
$(call STAMP,arf_bank)/views.$(1).done: $(call STAMP,arf_bank)/views.key $(call STAMP,arf_bank)/finish.done $(2)
	@echo "== arf_bank: $(1) timing view"
	@mkdir -p $(BANK_VIEWS)
	$(TIMED) $$@.seconds $(call ORFS,arf_bank) run RUN_SCRIPT=flow/lib/views.tcl \
	  RUN_LOG_NAME_STEM=3_views_$(1) VIEW_CORNER=$(1) VIEW_DIR=$(BANK_VIEWS) \
	  VIEW_ODB=$(call RESULTS,arf_bank)/6_final.odb VIEW_SPEF=$(call RESULTS,arf_bank)/6_final.spef \
	  VIEW_SDC=constraints/arf_bank.flow.sdc \
	  > $(BANK_VIEWS)/$(1).log 2>&1
	@touch $$@
endef

$(eval $(call view_rule,slow,))
$(eval $(call view_rule,typical,$(call STAMP,arf_bank)/views.slow.done))
$(eval $(call view_rule,fast,$(call STAMP,arf_bank)/views.typical.done))

$(call STAMP,arf_bank)/views.done: $(call STAMP,arf_bank)/views.fast.done
	@touch $@

# Views of the placed bank for the top's synthesis alone, which needs the
# bank's pins and not its timing, so that CI synthesizes the top without
# routing the bank
BANK_SYNTH_VIEWS = build/arf_bank/views_synth

$(call STAMP,arf_bank)/views_synth.key: $(call STAMP,arf_bank)/place.key FORCE
	@$(KEY) $@ Views flow/arf_bank/config.mk $< flow/lib/views.tcl $(BANK_SDC)

define synth_view_rule
$(call STAMP,arf_bank)/views_synth.$(1).done: $(call STAMP,arf_bank)/views_synth.key $(call STAMP,arf_bank)/place.done $(2)
	@echo "== arf_bank: $(1) view of the placed bank"
	@mkdir -p $(BANK_SYNTH_VIEWS)
	$(TIMED) $$@.seconds $(call ORFS,arf_bank) run RUN_SCRIPT=flow/lib/views.tcl \
	  RUN_LOG_NAME_STEM=3_views_synth_$(1) VIEW_CORNER=$(1) VIEW_DIR=$(BANK_SYNTH_VIEWS) \
	  VIEW_ODB=$(call RESULTS,arf_bank)/3_place.odb VIEW_SPEF= VIEW_SDC=constraints/arf_bank.flow.sdc \
	  > $(BANK_SYNTH_VIEWS)/$(1).log 2>&1
	@touch $$@
endef

$(eval $(call synth_view_rule,slow,))
$(eval $(call synth_view_rule,fast,$(call STAMP,arf_bank)/views_synth.slow.done))

$(call STAMP,arf_bank)/views_synth.done: $(call STAMP,arf_bank)/views_synth.fast.done
	@touch $@

SYNTH_SETTINGS_geoduck_arf = BANK_VIEWS=$(BANK_SYNTH_VIEWS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(eval $(call level_rules,geoduck_arf,$(TOP_RTL),$(TOP_SDC),$(call STAMP,arf_bank)/views.key))

# Synthesis reads the placed bank's views, and the floorplan on, which makes
# the database from the netlist, reads the routed bank's. Their content
# enters the top through the floorplan key, so a new view reruns the top
# from its floorplan.
$(call STAMP,geoduck_arf)/synth.done: | $(call STAMP,arf_bank)/views_synth.done
$(call STAMP,geoduck_arf)/floorplan.done: | $(call STAMP,arf_bank)/views.done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CI: the sign-off command's quick groups, the bank through global
# placement with the tools' own reports, the early checks of both levels,
# the two checks of the flow seen failing on their bad inputs, and the bank
# clock gate rules on the RTL and on their bad case
ci: ci-bench ci-flow ci-early ci-flow-bad check-floorplan-bad check-gate-rules check-gate-rules-bad
	@echo "ci: 7 passed, 0 failed"

ci-bench:
	signoff run signoff/arf_bank.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci/arf_bank
	signoff run signoff/geoduck_arf.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci/geoduck_arf

# The top is not placed in CI, so its early run reads its netlist
ci-early: $(call STAMP,arf_bank)/place.done $(call STAMP,geoduck_arf)/synth.done
	signoff run signoff/arf_bank.toml --early $(call RESULTS,arf_bank)/3_place.odb
	signoff run signoff/geoduck_arf.toml --early $(call RESULTS,geoduck_arf)/1_2_yosys.v

ci-flow: $(call STAMP,arf_bank)/report.done
	tclsh flow/lib/ci_reports.tcl $(call CHECKS,arf_bank)
	$(call ORFS,arf_bank) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	  CHECK_ODB=$(call RESULTS,arf_bank)/3_place.odb CHECK_LEVEL=arf_bank

# The gate must fail on a constraint that matches nothing, and on a shift
# mode input without a delay
ci-flow-bad: $(call STAMP,arf_bank)/place.done $(LIBERTY_DIR)/slow/libraries.txt
	@rm -rf build/ci_bad && mkdir -p build/ci_bad
	for mode in func shift; do \
	  sdc=tests/cases/ci_bad/unmatched.sdc; \
	  [ $$mode = shift ] && sdc=tests/cases/ci_bad/unconstrained.sdc; \
	  $(call ORFS,arf_bank) run RUN_SCRIPT=$(REPORT_SCRIPT) RUN_LOG_NAME_STEM=3_report_bad_$$mode \
	    REPORT_MODE=$$mode REPORT_SDC=$$sdc REPORT_DIR=build/ci_bad \
	    REPORT_LIB_FILES="$(call level_libs,arf_bank,slow)" \
	    REPORT_ODB=$(call RESULTS,arf_bank)/3_place.odb > build/ci_bad/session.$$mode.log 2>&1 || exit 1; \
	done
	! tclsh flow/lib/ci_reports.tcl build/ci_bad > build/ci_bad/gate.log
	while read -r line; do grep -qF "$$line" build/ci_bad/gate.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/ci_bad/expected.txt
	@echo "the ci gate failed on the unmatched constraint and on the free shift input, as expected"

check-floorplan: $(call STAMP,arf_bank)/report.done $(call STAMP,geoduck_arf)/report.done
	for level in arf_bank geoduck_arf; do \
	  $(call ORFS,$$level) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	    CHECK_ODB=build/$$level/results/asap7/$$level/base/3_place.odb CHECK_LEVEL=$$level || exit 1; \
	done

# The bad case must fail, and fail for the reason it was built for
check-floorplan-bad: $(call STAMP,arf_bank)/place.done
	@mkdir -p build/check_bad
	$(call ORFS,arf_bank) run RUN_SCRIPT=tests/cases/floorplan_bad/make_bad.tcl RUN_LOG_NAME_STEM=3_make_bad \
	  BAD_IN=$(call RESULTS,arf_bank)/3_place.odb BAD_OUT=build/check_bad/arf_bank_bad.odb > build/check_bad/make_bad.log 2>&1
	! $(call ORFS,arf_bank) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_bad \
	  CHECK_ODB=build/check_bad/arf_bank_bad.odb CHECK_LEVEL=arf_bank > build/check_bad/check.log 2>&1
	while read -r line; do grep -qF "$$line" build/check_bad/check.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/floorplan_bad/expected.txt
	@echo "check_floorplan failed on the bad case, as expected"

# Sign-off configuration, design files and the early checks
signoff-try:
	signoff validate signoff/arf_bank.toml
	signoff validate signoff/geoduck_arf.toml
	signoff run signoff/arf_bank.toml --only lock,design --out build/signoff_try/arf_bank
	signoff run signoff/geoduck_arf.toml --only lock,design --out build/signoff_try/geoduck_arf

early: $(call STAMP,arf_bank)/place.done $(call STAMP,geoduck_arf)/place.done
	signoff run signoff/arf_bank.toml --early $(call RESULTS,arf_bank)/3_place.odb
	signoff run signoff/geoduck_arf.toml --early $(call RESULTS,geoduck_arf)/3_place.odb

# Pictures of the placed levels, committed under runs/
images: $(call STAMP,arf_bank)/place.done $(call STAMP,geoduck_arf)/place.done
	for level in arf_bank geoduck_arf; do \
	  $(call ORFS,$$level) run RUN_SCRIPT=flow/lib/image.tcl RUN_LOG_NAME_STEM=3_image \
	    IMAGE_ODB=build/$$level/results/asap7/$$level/base/3_place.odb \
	    IMAGE_FILE=runs/$$level.placed.png > build/$$level/image.log 2>&1 || exit 1; \
	done

# Pictures of the routed levels, committed under runs/
images-final: $(call STAMP,arf_bank)/finish.done $(call STAMP,geoduck_arf)/finish.done
	for level in arf_bank geoduck_arf; do \
	  $(call ORFS,$$level) run RUN_SCRIPT=flow/lib/image.tcl RUN_LOG_NAME_STEM=6_image \
	    IMAGE_ODB=build/$$level/results/asap7/$$level/base/6_final.odb \
	    IMAGE_FILE=runs/$$level.routed.png > build/$$level/image_final.log 2>&1 || exit 1; \
	done

clean-bank:
	rm -rf build/arf_bank

clean-top:
	rm -rf build/geoduck_arf

FORCE:

# ----------------------------------------------------------------------------
# Writeback latency
# ----------------------------------------------------------------------------

.PHONY: check-latency check-latency-bad

check-latency:
	scripts/check_latency.sh

# A limit of 7 cycles is one below the design's latency, so the check must fail
check-latency-bad:
	@mkdir -p build/latency
	! scripts/check_latency.sh +limit=7 > build/latency/bad.log 2>&1
	grep -F "LATENCY FAIL" build/latency/bad.log
	@echo "check_latency failed on a limit of 7 cycles, as expected"

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

.PHONY: check-xprop check-xprop-bad

check-xprop:
	scripts/check_reset_xprop.sh

# The patch removes one reset, and the check must name the output it leaves unknown
check-xprop-bad:
	rm -rf build/xprop/bad
	mkdir -p build/xprop/bad
	cp -r rtl build/xprop/bad/rtl
	patch -p1 -d build/xprop/bad < tests/cases/xprop_bad/skid_valid1_reset.patch > /dev/null
	! XPROP_RTL=build/xprop/bad/rtl XPROP_BUILD=build/xprop/bad scripts/check_reset_xprop.sh > build/xprop/bad.log 2>&1
	grep -E '^XPROP FAIL acc0_ready ' build/xprop/bad.log
	@echo "check_reset_xprop failed on the patched RTL, as expected"

# ----------------------------------------------------------------------------
# Flat timing and clock slew on the final layout
# ----------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-bad check-clock-slew check-clock-slew-bad

FLAT_DIR    = build/flat_timing
STA_SESSION = sta -no_init -no_splash -threads 2 -exit

# The final netlist and SPEF of a level. Where the flow wrote no SPEF, one is
# extracted here from the final database.
define final_views
FINAL_NETLIST_$(1) ?= $(call RESULTS,$(1))/6_final.v
FINAL_SPEF_$(1)    ?= $$(or $$(wildcard $(call RESULTS,$(1))/6_final.spef),$(FLAT_DIR)/spef/$(1).spef)

$(FLAT_DIR)/spef/$(1).spef: $(call RESULTS,$(1))/6_final.odb
	@mkdir -p $$(@D)
	EXTRACT_ODB=$$< EXTRACT_SPEF=$$@ RCX_RULES=$$(call orfs_value,$(1),RCX_RULES) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/extract_spef.tcl > $(FLAT_DIR)/spef/$(1).log 2>&1
endef

$(eval $(call final_views,arf_bank))
$(eval $(call final_views,geoduck_arf))

# $(1) switch that skips parasitics, $(2) levels
extracted_spef = $(if $(filter 1,$(1)),,$(filter $(FLAT_DIR)/spef/%,$(foreach level,$(2),$(FINAL_SPEF_$(level)))))

# Each session's status file holds the exit code of its script. $(1) prefix
# of the result lines, $(2) status files.
define session_verdict
	@failed=0; \
	for status in $(2); do \
	  log=$$(dirname $$status)/session.log; \
	  grep -h '^$(1) \(FAIL\|ERROR\)' $$log || true; \
	  if ! grep -q '^$(1) \(PASS\|FAIL\|ERROR\|RESULT\)' $$log; then \
	    echo "$(1) ERROR: the session ended without a result, see $$log"; \
	    failed=$$((failed + 1)); \
	  elif [ "$$(cat $$status)" != 0 ]; then \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$(1): $$failed of $(words $(2)) sessions failed"; \
	[ $$failed = 0 ]
endef

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

FLAT_SESSIONS ?= func.slow func.fast shift.slow shift.fast
FLAT_SDC_DIR  ?= constraints
FLAT_REPORT   ?= $(FLAT_DIR)/report

# One session a mode and corner: $(1) mode, $(2) corner
define flat_session
$(FLAT_REPORT)/$(1).$(2)/status: $$(call extracted_spef,$(FLAT_TIMING_NO_SPEF),arf_bank geoduck_arf) \
  $(LIBERTY_DIR)/$(2)/libraries.txt FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "== flat timing, $(1), $(2)"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT_DIR=$$(@D) FLAT_SDC=$(FLAT_SDC_DIR)/geoduck_arf.$(1).sdc \
	  FLAT_TOP_NETLIST=$$(FINAL_NETLIST_geoduck_arf) FLAT_BANK_NETLIST=$$(FINAL_NETLIST_arf_bank) \
	  FLAT_TOP_SPEF=$$(FINAL_SPEF_geoduck_arf) FLAT_BANK_SPEF=$$(FINAL_SPEF_arf_bank) \
	  FLAT_LIB_FILES="$$(call cell_libs,$(2)) $$(call orfs_value,geoduck_arf,MACRO_LIBS)" \
	  $(TIMED) $$(@D)/seconds $(STA_SESSION) scripts/flat_timing.tcl > $$(@D)/session.log 2>&1 \
	  && echo 0 > $$@ || echo $$$$? > $$@
endef

FLAT_STATUS = $(foreach session,$(FLAT_SESSIONS),$(FLAT_REPORT)/$(session)/status)
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_session,$(basename $(session)),$(subst .,,$(suffix $(session))))))

flat-timing: $(FLAT_STATUS)
	@{ printf '%-6s %-6s %-6s %-12s %9s %11s %9s\n' mode corner check scope wns_ps tns_ps endpoints; \
	   for status in $^; do cat $$(dirname $$status)/summary.txt 2>/dev/null || true; done; } > $(FLAT_REPORT)/summary.txt
	@cat $(FLAT_REPORT)/summary.txt
	$(call session_verdict,FLAT,$^)

# A setup and hold uncertainty of 400 ps must fail every check. A bank SPEF
# that keeps only its first net must stop the run before any timing.
flat-timing-bad: $(call extracted_spef,,arf_bank geoduck_arf)
	@rm -rf $(FLAT_DIR)/bad && mkdir -p $(FLAT_DIR)/bad
	! $(MAKE) --no-print-directory flat-timing FLAT_SESSIONS=func.slow FLAT_SDC_DIR=tests/cases/flat_timing_bad \
	  FLAT_REPORT=$(FLAT_DIR)/bad/uncertainty > $(FLAT_DIR)/bad/uncertainty.log 2>&1
	awk '/^\*D_NET/ { nets++ } nets < 2' $(FINAL_SPEF_arf_bank) > $(FLAT_DIR)/bad/arf_bank.spef
	! $(MAKE) --no-print-directory flat-timing FLAT_SESSIONS=func.slow FINAL_SPEF_arf_bank=$(FLAT_DIR)/bad/arf_bank.spef \
	  FLAT_REPORT=$(FLAT_DIR)/bad/parasitics > $(FLAT_DIR)/bad/parasitics.log 2>&1
	while read -r line; do grep -qF "$$line" $(FLAT_DIR)/bad/*.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/flat_timing_bad/expected.txt
	@echo "flat_timing failed on the tightened uncertainty and on the bank SPEF of one net, as expected"

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

SLEW_LEVELS   ?= arf_bank geoduck_arf
SLEW_SESSIONS ?= func.slow func.typical func.fast shift.slow shift.typical shift.fast
SLEW_SDC_DIR  ?= constraints
SLEW_REPORT   ?= $(FLAT_DIR)/clock_slew

# One session a level, mode and corner: $(1) level, $(2) mode, $(3) corner
define slew_session
$(SLEW_REPORT)/$(1).$(2).$(3)/status: $$(call extracted_spef,$(CLOCK_SLEW_NO_SPEF),$(1)) \
  $(LIBERTY_DIR)/$(3)/libraries.txt FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "== clock slew, $(1), $(2), $(3)"
	@SLEW_LEVEL=$(1) SLEW_MODE=$(2) SLEW_CORNER=$(3) SLEW_REPORT_DIR=$$(@D) SLEW_SDC=$(SLEW_SDC_DIR)/$(1).$(2).sdc \
	  SLEW_NETLIST=$$(FINAL_NETLIST_$(1)) SLEW_SPEF=$$(FINAL_SPEF_$(1)) SLEW_LIB_FILES="$$(call level_libs,$(1),$(3))" \
	  $(TIMED) $$(@D)/seconds $(STA_SESSION) scripts/check_clock_slew.tcl > $$(@D)/session.log 2>&1 \
	  && echo 0 > $$@ || echo $$$$? > $$@
endef

SLEW_STATUS = $(foreach level,$(SLEW_LEVELS),$(foreach session,$(SLEW_SESSIONS),$(SLEW_REPORT)/$(level).$(session)/status))
$(foreach level,$(SLEW_LEVELS),$(foreach session,$(SLEW_SESSIONS),\
  $(eval $(call slew_session,$(level),$(basename $(session)),$(subst .,,$(suffix $(session)))))))

check-clock-slew: $(SLEW_STATUS)
	@for status in $^; do grep -h '^CLOCK SLEW \(PASS\|FAIL\)' $$(dirname $$status)/session.log || true; done \
	  > $(SLEW_REPORT)/summary.txt
	$(call session_verdict,CLOCK SLEW,$^)

# A limit of 10 ps is far below what a clock tree in the kit reaches
check-clock-slew-bad: $(call extracted_spef,$(CLOCK_SLEW_NO_SPEF),arf_bank)
	@mkdir -p $(FLAT_DIR)
	! $(MAKE) --no-print-directory check-clock-slew SLEW_LEVELS=arf_bank SLEW_SESSIONS=func.slow \
	  SLEW_SDC_DIR=tests/cases/clock_slew_bad SLEW_REPORT=$(FLAT_DIR)/clock_slew_bad > $(FLAT_DIR)/clock_slew_bad.log 2>&1
	grep -E '^CLOCK SLEW FAIL arf_bank func slow: [0-9]+ pins, [1-9][0-9]* over the limit' $(FLAT_DIR)/clock_slew_bad.log
	@echo "check_clock_slew failed on a limit of 10 ps, as expected"

# ----------------------------------------------------------------------------
# Power feed points
# ----------------------------------------------------------------------------

.PHONY: bump-sources

# Regenerates signoff/geoduck_arf.bumps.toml from the top's power grid
bump-sources: $(call STAMP,geoduck_arf)/floorplan.done
	SOURCES_ODB=$(call RESULTS,geoduck_arf)/2_floorplan.odb SOURCES_TOML=signoff/geoduck_arf.bumps.toml \
	  openroad -no_init -exit scripts/bump_sources.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-check-bad

# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff,
# from the final databases and the sign-off runs' extraction, so after
# make signoff. It fails naming every view that is missing or empty.
handoff: $(call STAMP,arf_bank)/views.done $(call STAMP,geoduck_arf)/finish.done
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-views NUM_CORES=$(NUM_CORES) HANDOFF_CORES=$(NUM_CORES)

handoff-check-bad:
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-check-bad

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

.PHONY: report-hold-buffers

# Hold buffers of each level by the stage that inserted them and the
# endpoints that they delay, for the run records
report-hold-buffers: $(call STAMP,arf_bank)/finish.done $(call STAMP,geoduck_arf)/finish.done
	@mkdir -p build/reports
	for level in arf_bank geoduck_arf; do \
	  results=build/$$level/results/asap7/$$level/base; \
	  HOLD_DATABASES="$$results/4_cts.odb $$results/5_1_grt.odb $$results/5_3_routed.odb $$results/6_final.odb" \
	  HOLD_REPORT=build/reports/hold_buffers_$$level.txt \
	    openroad -threads 1 -no_init -exit scripts/report_hold_buffers.tcl > build/reports/hold_buffers_$$level.log 2>&1; \
	  tail -1 build/reports/hold_buffers_$$level.log; \
	done

# ----------------------------------------------------------------------------
# Scan links and bank inputs
# ----------------------------------------------------------------------------

.PHONY: report-scan-links report-bank-inputs report-bank-inputs-bad report-bank-inputs-cts

OPENROAD_SESSION = openroad -no_init -no_splash -threads 2 -exit

FINAL_ODB_arf_bank    ?= $(call RESULTS,arf_bank)/6_final.odb
FINAL_ODB_geoduck_arf ?= $(call RESULTS,geoduck_arf)/6_final.odb

SCAN_LINKS_LEVELS ?= arf_bank geoduck_arf
SCAN_LINKS_SDCS   ?= shift flow
SCAN_LINKS_REPORT ?= build/reports/scan_links

# Scan links of a level's final layout at the fast corner, where their hold
# is tightest. The top reads the bank by its fast timing view.
# $(1) level, $(2) constraint set
define scan_links_session
$(SCAN_LINKS_REPORT)/$(1).$(2)/status: $$(call extracted_spef,,$(1)) $(LIBERTY_DIR)/fast/libraries.txt FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "== scan links, $(1), $(2)"
	@LINKS_ODB=$$(FINAL_ODB_$(1)) LINKS_SPEF=$$(FINAL_SPEF_$(1)) LINKS_SDC=constraints/$(1).$(2).sdc \
	  LINKS_LIB_FILES="$$(call level_libs,$(1),fast)" LINKS_REPORT=$$(@D)/links.txt \
	  $(TIMED) $$(@D)/seconds $(OPENROAD_SESSION) scripts/report_scan_links.tcl > $$(@D)/session.log 2>&1 \
	  && echo 0 > $$@ || echo $$$$? > $$@
endef

SCAN_LINKS_STATUS = $(foreach level,$(SCAN_LINKS_LEVELS),$(foreach sdc,$(SCAN_LINKS_SDCS),$(SCAN_LINKS_REPORT)/$(level).$(sdc)/status))
$(foreach level,$(SCAN_LINKS_LEVELS),$(foreach sdc,$(SCAN_LINKS_SDCS),$(eval $(call scan_links_session,$(level),$(sdc)))))

report-scan-links: $(SCAN_LINKS_STATUS)
	@for status in $^; do grep -h '^SCAN LINKS \(RESULT\|ERROR\)' $$(dirname $$status)/session.log || true; done \
	  > $(SCAN_LINKS_REPORT)/summary.txt
	@cat $(SCAN_LINKS_REPORT)/summary.txt
	$(call session_verdict,SCAN LINKS,$^)

BANK_INPUTS_SESSIONS   ?= flat.func.fast flat.func.slow flat.shift.fast flat.shift.slow bank.func.fast bank.shift.fast
BANK_INPUTS_SDC_DIR    ?= constraints
BANK_INPUTS_BUDGET_DIR ?= $(BANK_INPUTS_SDC_DIR)
BANK_INPUTS_REPORT     ?= build/reports/bank_inputs

# Level flat reads both netlists, top reads the bank by its timing view, and
# bank times the bank alone against its own constraints. The bank alone runs
# in openroad on its database, because standalone sta counts the memories in
# the mean clock arrival and sign-off does not. The flat sessions at FF fail
# where an input arrives before the minimum input delay that the bank's own
# constraints of the mode (BANK_INPUTS_BUDGET_DIR) set on it.
bank_inputs_design = $(if $(filter bank,$(1)),arf_bank,geoduck_arf)
bank_inputs_spef   = $(if $(filter flat,$(1)),arf_bank geoduck_arf,$(call bank_inputs_design,$(1)))
bank_inputs_libs   = $(call cell_libs,$(2)) $(call orfs_value,$(call bank_inputs_design,$(1)),MACRO_LIBS) \
                     $(if $(filter top,$(1)),$(BANK_VIEWS)/arf_bank_$(2).lib)

# One session a level, mode and corner: $(1) level, $(2) mode, $(3) corner
define bank_inputs_session
$(BANK_INPUTS_REPORT)/$(1).$(2).$(3)/status: $$(call extracted_spef,,$(call bank_inputs_spef,$(1))) \
  $(LIBERTY_DIR)/$(3)/libraries.txt FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "== bank inputs, $(1), $(2), $(3)"
	@BANK_INPUTS_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORT_DIR=$$(@D) \
	  FLAT_SDC=$(BANK_INPUTS_SDC_DIR)/$(call bank_inputs_design,$(1)).$(2).sdc \
	  BANK_INPUTS_BUDGET_SDC=$(BANK_INPUTS_BUDGET_DIR)/arf_bank.$(2).sdc \
	  FLAT_TOP_NETLIST=$$(FINAL_NETLIST_geoduck_arf) FLAT_BANK_NETLIST=$$(FINAL_NETLIST_arf_bank) \
	  FLAT_TOP_SPEF=$$(FINAL_SPEF_geoduck_arf) FLAT_BANK_SPEF=$$(FINAL_SPEF_arf_bank) \
	  FLAT_BANK_ODB=$$(FINAL_ODB_arf_bank) FLAT_LIB_FILES="$$(call bank_inputs_libs,$(1),$(3))" \
	  $(TIMED) $$(@D)/seconds $(if $(filter bank,$(1)),$(OPENROAD_SESSION),$(STA_SESSION)) \
	  scripts/report_bank_inputs.tcl > $$(@D)/session.log 2>&1 && echo 0 > $$@ || echo $$$$? > $$@
endef

BANK_INPUTS_STATUS = $(foreach session,$(BANK_INPUTS_SESSIONS),$(BANK_INPUTS_REPORT)/$(session)/status)
$(foreach session,$(BANK_INPUTS_SESSIONS),\
  $(eval $(call bank_inputs_session,$(basename $(basename $(session))),$(subst .,,$(suffix $(basename $(session)))),$(subst .,,$(suffix $(session))))))

report-bank-inputs: $(BANK_INPUTS_STATUS)
	@for status in $^; do grep -h '^BANK INPUTS ' $$(dirname $$status)/session.log || true; done \
	  > $(BANK_INPUTS_REPORT)/summary.txt
	@cat $(BANK_INPUTS_REPORT)/summary.txt
	$(call session_verdict,BANK INPUTS,$^)

# A hold budget of 60 ps, in a copy of the bank's functional constraints,
# lies above the earliest arrival of the routed top
BANK_INPUTS_BAD = build/reports/bank_inputs_bad

report-bank-inputs-bad: $(call extracted_spef,,arf_bank geoduck_arf)
	@rm -rf $(BANK_INPUTS_BAD) && mkdir -p $(BANK_INPUTS_BAD)/sdc
	sed 's/^set operation_min .*/set operation_min 60/' constraints/arf_bank.func.sdc \
	  > $(BANK_INPUTS_BAD)/sdc/arf_bank.func.sdc
	grep -q '^set operation_min 60$$' $(BANK_INPUTS_BAD)/sdc/arf_bank.func.sdc
	! $(MAKE) --no-print-directory report-bank-inputs BANK_INPUTS_SESSIONS=flat.func.fast \
	  BANK_INPUTS_BUDGET_DIR=$(BANK_INPUTS_BAD)/sdc BANK_INPUTS_REPORT=$(BANK_INPUTS_BAD)/report \
	  > $(BANK_INPUTS_BAD)/report.log 2>&1
	grep -E '^BANK INPUTS FAIL flat func fast: .* hold budget 60\.0 ' $(BANK_INPUTS_BAD)/report.log
	test "$$(cat $(BANK_INPUTS_BAD)/report/flat.func.fast/status)" = 1
	@echo "report_bank_inputs failed on a hold budget of 60 ps, as expected"

# The same arrivals on the top after its clock step, before routing. The
# top's netlist and SPEF come from the clock step's database, with wire RC
# estimated from placement as that step estimates it: the platform's layer
# values, then the set_wire_rc lines of the step's own scripts.
CTS_VIEWS = $(FLAT_DIR)/cts

$(CTS_VIEWS)/geoduck_arf.spef: $(call RESULTS,geoduck_arf)/4_cts.odb scripts/estimate_spef.tcl \
  $(LIBERTY_DIR)/fast/libraries.txt
	@mkdir -p $(@D)
	ESTIMATE_ODB=$< ESTIMATE_SDC=$(call RESULTS,geoduck_arf)/4_cts.sdc \
	  ESTIMATE_LIB_FILES="$(call level_libs,geoduck_arf,fast)" \
	  ESTIMATE_RC=$(or $(call orfs_value,geoduck_arf,LAYER_PARASITICS_FILE),$(call orfs_value,geoduck_arf,PLATFORM_DIR)/setRC.tcl) \
	  ESTIMATE_CLOCK_SCRIPTS="$(call orfs_value,geoduck_arf,PRE_CTS_TCL) $(call orfs_value,geoduck_arf,POST_CTS_TCL)" \
	  ESTIMATE_NETLIST=$(@D)/geoduck_arf.v ESTIMATE_SPEF=$@.partial \
	  $(OPENROAD_SESSION) scripts/estimate_spef.tcl > $(@D)/geoduck_arf.log 2>&1
	mv $@.partial $@

report-bank-inputs-cts: $(CTS_VIEWS)/geoduck_arf.spef
	$(MAKE) --no-print-directory report-bank-inputs \
	  BANK_INPUTS_SESSIONS="flat.func.fast flat.func.slow flat.shift.fast flat.shift.slow" \
	  FINAL_NETLIST_geoduck_arf=$(CTS_VIEWS)/geoduck_arf.v FINAL_SPEF_geoduck_arf=$< \
	  BANK_INPUTS_REPORT=build/reports/bank_inputs_cts

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-bank signoff-top

# Every level to GDS, the sign-off command at both levels and the project's
# own checks. Each step runs even when one before it failed, and the target
# fails at the end if any did.
SIGNOFF_STEPS = signoff-bank signoff-top check-latency check-xprop check-xprop-netlist check-gate-rules-netlist check-scan flat-timing \
                check-clock-slew check-idle-power check-vt-share check-utilization

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== signoff step $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Each run writes its figures into runs/signoff.csv, which is committed with
# the run's records
signoff-bank: $(call STAMP,arf_bank)/views.done
	signoff run signoff/arf_bank.toml --out build/signoff/arf_bank --record

signoff-top: $(call STAMP,geoduck_arf)/finish.done
	signoff run signoff/geoduck_arf.toml --out build/signoff/geoduck_arf --record

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

.PHONY: check-scan check-scan-bad

BANK_NETLIST ?= $(call RESULTS,arf_bank)/6_final.v
TOP_NETLIST  ?= $(call RESULTS,geoduck_arf)/6_final.v

check-scan:
	BANK_NETLIST=$(BANK_NETLIST) TOP_NETLIST=$(TOP_NETLIST) scripts/check_scan_shift.sh

# One chain of the bank loses a scan input and another a scan enable, and the
# check must name both
check-scan-bad:
	rm -rf build/scan_shift/bad
	mkdir -p build/scan_shift/bad
	tclsh scripts/scan_chains.tcl arf_bank build/scan_shift/bad/good $(BANK_NETLIST) > build/scan_shift/bad/good.log
	tclsh tests/cases/scan_bad/make_bad.tcl build/scan_shift/bad/good/chains.txt $(BANK_NETLIST) build/scan_shift/bad/arf_bank.v
	! BANK_NETLIST=build/scan_shift/bad/arf_bank.v SCAN_LEVELS=arf_bank SCAN_BUILD=build/scan_shift/bad \
	  scripts/check_scan_shift.sh > build/scan_shift/bad.log 2>&1
	while read -r line; do grep -qF "$$line" build/scan_shift/bad.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/scan_bad/expected.txt
	@echo "check_scan_shift failed on the broken bank chains, as expected"

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

.PHONY: check-idle-power check-idle-power-bad

# The own checks of the final layout read the placed databases instead with
# CHECK_STAGE=placed, which gives estimates only
CHECK_STAGE ?= final
STAGE_ODB    = $(call RESULTS,$(1))/$(if $(filter placed,$(CHECK_STAGE)),3_place,6_final).odb
POWER_BAD    = build/power_checks/idle_power_bad

check-idle-power:
	POWER_STAGE=$(CHECK_STAGE) scripts/check_idle_power.sh

# With the lane port and operand gates held open, their registers are clocked
# at idle, so the idle figure must go over its limit
check-idle-power-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)
	cp -r rtl $(POWER_BAD)/rtl
	patch -p1 -d $(POWER_BAD) < tests/cases/idle_power_bad/lane_gates_open.patch > /dev/null
	! POWER_STAGE=$(CHECK_STAGE) POWER_RTL=$(POWER_BAD)/rtl POWER_BUILD=$(POWER_BAD)/run \
	  scripts/check_idle_power.sh > $(POWER_BAD)/check.log 2>&1
	grep -E '^FAIL idle_power: idle over full load 0\.[0-9]+, at most 0\.15' $(POWER_BAD)/check.log
	@echo "check_idle_power failed with the lane clock gates held open, as expected"

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

.PHONY: check-vt-share check-vt-share-bad

VT_BAD = build/power_checks/vt_share_bad

check-vt-share:
	CHECK_BANK_ODB=$(call STAGE_ODB,arf_bank) CHECK_TOP_ODB=$(call STAGE_ODB,geoduck_arf) \
	  openroad -threads 1 -no_init -exit scripts/check_vt_share.tcl

# The bank's LVT cells swapped to SLVT must fail the bank and the whole design
check-vt-share-bad:
	rm -rf $(VT_BAD)
	mkdir -p $(VT_BAD)
	BAD_IN=$(call STAGE_ODB,arf_bank) BAD_OUT=$(VT_BAD)/arf_bank_bad.odb \
	  openroad -threads 1 -no_init -exit tests/cases/vt_share_bad/make_bad.tcl > $(VT_BAD)/make_bad.log 2>&1
	! CHECK_BANK_ODB=$(VT_BAD)/arf_bank_bad.odb CHECK_TOP_ODB=$(call STAGE_ODB,geoduck_arf) \
	  openroad -threads 1 -no_init -exit scripts/check_vt_share.tcl > $(VT_BAD)/check.log 2>&1
	while read -r line; do grep -qF "$$line" $(VT_BAD)/check.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/vt_share_bad/expected.txt
	@echo "check_vt_share failed on the bank swapped to SLVT, as expected"

# ----------------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------------

.PHONY: check-utilization check-utilization-bad

UTILIZATION_BAD = build/power_checks/utilization_bad

check-utilization:
	CHECK_BANK_ODB=$(call STAGE_ODB,arf_bank) CHECK_TOP_ODB=$(call STAGE_ODB,geoduck_arf) \
	  openroad -threads 1 -no_init -exit scripts/check_utilization.tcl

# The bank on its previous, taller outline must fail its utilization, and the
# east bank column moved out must fail the channel in both bank rows
check-utilization-bad:
	rm -rf $(UTILIZATION_BAD)
	mkdir -p $(UTILIZATION_BAD)
	BAD_IN=$(call STAGE_ODB,arf_bank) BAD_OUT=$(UTILIZATION_BAD)/arf_bank_bad.odb \
	  openroad -threads 1 -no_init -exit tests/cases/utilization_bad/make_bad_bank.tcl > $(UTILIZATION_BAD)/make_bad_bank.log 2>&1
	BAD_IN=$(call STAGE_ODB,geoduck_arf) BAD_OUT=$(UTILIZATION_BAD)/geoduck_arf_bad.odb \
	  openroad -threads 1 -no_init -exit tests/cases/utilization_bad/make_bad.tcl > $(UTILIZATION_BAD)/make_bad.log 2>&1
	! CHECK_BANK_ODB=$(UTILIZATION_BAD)/arf_bank_bad.odb CHECK_TOP_ODB=$(UTILIZATION_BAD)/geoduck_arf_bad.odb \
	  openroad -threads 1 -no_init -exit scripts/check_utilization.tcl > $(UTILIZATION_BAD)/check.log 2>&1
	while read -r line; do grep -qF "$$line" $(UTILIZATION_BAD)/check.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/utilization_bad/expected.txt
	@echo "check_utilization failed on the taller bank and the east bank column moved out, as expected"

# ----------------------------------------------------------------------------
# Four-state reset simulation of the netlists
# ----------------------------------------------------------------------------

.PHONY: check-xprop-netlist check-xprop-netlist-bad

XPROP_TOP_NETLIST  ?= $(call RESULTS,geoduck_arf)/6_final.v
XPROP_BANK_NETLIST ?= $(call RESULTS,arf_bank)/6_final.v
XPROP_NETLIST_BAD   = build/xprop_netlist/bad

check-xprop-netlist:
	XPROP_VIEW=netlist XPROP_TOP_NETLIST=$(XPROP_TOP_NETLIST) XPROP_BANK_NETLIST=$(XPROP_BANK_NETLIST) \
	  scripts/check_reset_xprop.sh

# A copy of the top netlist loses the reset term of u_skid0.valid1, and the
# check must name the output it leaves unknown
check-xprop-netlist-bad:
	rm -rf $(XPROP_NETLIST_BAD)
	mkdir -p $(XPROP_NETLIST_BAD)
	tclsh tests/cases/xprop_netlist_bad/make_bad.tcl $(XPROP_TOP_NETLIST) $(XPROP_NETLIST_BAD)/geoduck_arf.v \
	  > $(XPROP_NETLIST_BAD)/make_bad.log
	! XPROP_VIEW=netlist XPROP_TOP_NETLIST=$(XPROP_NETLIST_BAD)/geoduck_arf.v XPROP_BANK_NETLIST=$(XPROP_BANK_NETLIST) \
	  XPROP_BUILD=$(XPROP_NETLIST_BAD)/run scripts/check_reset_xprop.sh > $(XPROP_NETLIST_BAD)/check.log 2>&1
	grep -E '^XPROP FAIL acc0_ready ' $(XPROP_NETLIST_BAD)/check.log
	@echo "check_reset_xprop failed on the top netlist without the skid-buffer reset, as expected"

# ----------------------------------------------------------------------------
# Bank clock gate rules
# ----------------------------------------------------------------------------

.PHONY: check-gate-rules check-gate-rules-netlist check-gate-rules-bad

GATE_RULES_BAD = build/gate_rules/bad

# The top-level testbench with a monitor bound to every bank and register
# file, on the RTL and on the final netlists. It is the project's own
# simulation, not the sign-off bench, so the binds may reach inside.
check-gate-rules:
	scripts/check_gate_rules.sh

check-gate-rules-netlist:
	GATE_RULES_VIEW=netlist GATE_RULES_TOP_NETLIST=$(TOP_NETLIST) GATE_RULES_BANK_NETLIST=$(BANK_NETLIST) \
	  scripts/check_gate_rules.sh

# The patch opens every bank's port gate at every edge, and the check must
# name the read row that moves with no operation
check-gate-rules-bad:
	rm -rf $(GATE_RULES_BAD)
	mkdir -p $(GATE_RULES_BAD)
	cp -r rtl $(GATE_RULES_BAD)/rtl
	patch -p1 -d $(GATE_RULES_BAD) < tests/cases/gate_rules_bad/port_gate_valid.patch > /dev/null
	! GATE_RULES_RTL=$(GATE_RULES_BAD)/rtl GATE_RULES_BUILD=$(GATE_RULES_BAD)/run \
	  scripts/check_gate_rules.sh > $(GATE_RULES_BAD)/check.log 2>&1
	grep -E '^test=workload: GATE RULES FAIL bank [0-3]: read row moved from [0-9]+ to [0-9]+ with no operation at the port' \
	  $(GATE_RULES_BAD)/check.log | head -n 1
	@echo "check_gate_rules failed with the port gates held open, as expected"

# ----------------------------------------------------------------------------
# Clock branch of chosen registers
# ----------------------------------------------------------------------------

.PHONY: report-clock-branch

# The clock arrival of the registers that match BRANCH_REGISTERS against the
# mean of the level's registers, and the clock path to the one furthest from
# it, at each corner. Without BRANCH_SPEF the wires are estimated from
# placement, as the clock step estimates them. The report serves the run
# records only.
BRANCH_LEVEL     ?= arf_bank
BRANCH_ODB       ?= $(call RESULTS,$(BRANCH_LEVEL))/4_cts.odb
BRANCH_SPEF      ?=
BRANCH_REGISTERS ?= u_ctrl.kind_b0*
BRANCH_REPORT    ?= build/reports/clock_branch

report-clock-branch: $(LIBERTY_DIR)/fast/libraries.txt $(LIBERTY_DIR)/slow/libraries.txt
	@mkdir -p $(BRANCH_REPORT)
	@for corner in fast slow; do \
	  BRANCH_CORNER=$$corner BRANCH_REPORT=$(BRANCH_REPORT)/$$corner.txt BRANCH_REGISTERS='$(BRANCH_REGISTERS)' \
	  BRANCH_LIB_FILES="$$(cat $(LIBERTY_DIR)/$$corner/libraries.txt) $(call orfs_value,$(BRANCH_LEVEL),MACRO_LIBS)" \
	  BRANCH_ODB=$(BRANCH_ODB) BRANCH_SPEF=$(BRANCH_SPEF) BRANCH_SDC=constraints/$(BRANCH_LEVEL).func.sdc \
	  BRANCH_RC=$(call orfs_value,$(BRANCH_LEVEL),PLATFORM_DIR)/setRC.tcl \
	  $(OPENROAD_SESSION) scripts/report_clock_branch.tcl > $(BRANCH_REPORT)/$$corner.log 2>&1 || exit 1; \
	  grep '^CLOCK BRANCH' $(BRANCH_REPORT)/$$corner.log; \
	done
