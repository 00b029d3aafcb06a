# ============================================================================
# Makefile : Geoduck-ARF implementation flow
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c

# DFFHQx4 has no scan twin, so synthesis must not use it. The platform sets
# DONT_USE_CELLS itself, so the list goes on the flow's command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) \
       NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

KEY     = tclsh flow/lib/stage_key.tcl
RESULTS = build/$(1)/results/asap7/$(1)/base
STAMP   = build/$(1)/stamp
CHECKS  = build/$(1)/checks
TIMED   = env time -f %e -o

.PHONY: all bank top ci ci-flow ci-flow-bad ci-early ci-bench check-floorplan \
        check-floorplan-bad signoff-try early images clean-bank clean-top FORCE

all: top

bank: $(call STAMP,arf_bank)/report.done $(call STAMP,arf_bank)/views.done
top:  $(call STAMP,geoduck_arf)/report.done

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
REPORT_LIB    = flow/lib/report_place.tcl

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
	$(TIMED) $$@.seconds $(call ORFS,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	@touch $$@

$(call STAMP,$(1))/floorplan.key: $(call STAMP,$(1))/synth.key FORCE
	@$(KEY) $$@ Floorplan flow/$(1)/config.mk $$< $(FLOORPLAN_LIB) $(4) \
	  $$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl)

$(call STAMP,$(1))/floorplan.done: $(call STAMP,$(1))/floorplan.key $(call STAMP,$(1))/synth.done
	@echo "== $(1): floorplan"
	$(TIMED) $$@.seconds $(call ORFS,$(1)) do-floorplan
	@touch $$@

$(call STAMP,$(1))/place.key: $(call STAMP,$(1))/floorplan.key FORCE
	@$(KEY) $$@ Placement flow/$(1)/config.mk $$< $(PLACE_LIB) $$(wildcard flow/$(1)/pins.tcl)

$(call STAMP,$(1))/place.done: $(call STAMP,$(1))/place.key $(call STAMP,$(1))/floorplan.done
	@echo "== $(1): placement"
	$(TIMED) $$@.seconds $(call ORFS,$(1)) do-place
	@touch $$@

$(call STAMP,$(1))/report.key: $(call STAMP,$(1))/place.key FORCE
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
	$(TIMED) $$@.seconds $(call ORFS,$(1)) run RUN_SCRIPT=$(REPORT_LIB) \
	  RUN_LOG_NAME_STEM=3_report_$(2) REPORT_MODE=$(2) REPORT_SDC=constraints/$(1).$(2).sdc \
	  REPORT_DIR=$(call CHECKS,$(1)) REPORT_ODB=$(call RESULTS,$(1))/3_place.odb \
	  > $(call CHECKS,$(1))/session.$(2).log 2>&1
	@touch $$@
endef

# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

$(eval $(call level_rules,arf_bank,$(BANK_RTL),$(BANK_SDC),))

# Abstract and timing views of the placed bank, one corner a session
BANK_VIEWS = build/arf_bank/views

$(call STAMP,arf_bank)/views.key: $(call STAMP,arf_bank)/place.key FORCE
	@$(KEY) $@ Views flow/arf_bank/config.mk $< flow/lib/views.tcl $(BANK_SDC)

define view_rule
$(call STAMP,arf_bank)/views.$(1).done: $(call STAMP,arf_bank)/views.key $(call STAMP,arf_bank)/place.done $(2)
	@echo "== arf_bank: $(1) timing view"
	@mkdir -p $(BANK_VIEWS)
	$(TIMED) $$@.seconds $(call ORFS,arf_bank) run RUN_SCRIPT=flow/lib/views.tcl \
	  RUN_LOG_NAME_STEM=3_views_$(1) VIEW_CORNER=$(1) VIEW_DIR=$(BANK_VIEWS) \
	  VIEW_ODB=$(call RESULTS,arf_bank)/3_place.odb VIEW_SDC=constraints/arf_bank.flow.sdc \
	  > $(BANK_VIEWS)/$(1).log 2>&1
	@touch $$@
endef

$(eval $(call view_rule,slow,))
$(eval $(call view_rule,typical,$(call STAMP,arf_bank)/views.slow.done))
$(eval $(call view_rule,fast,$(call STAMP,arf_bank)/views.typical.done))

$(call STAMP,arf_bank)/views.done: $(call STAMP,arf_bank)/views.fast.done
	@touch $@

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(eval $(call level_rules,geoduck_arf,$(TOP_RTL),$(TOP_SDC),$(call STAMP,arf_bank)/views.key))

# The bank's views are read from synthesis on. Their content enters the top
# through the floorplan key, so a new view reruns the top from its floorplan.
$(call STAMP,geoduck_arf)/synth.done: | $(call STAMP,arf_bank)/views.done
$(call STAMP,geoduck_arf)/floorplan.done: | $(call STAMP,arf_bank)/views.done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CI: the sign-off command's quick groups, the bank through global
# placement with the tools' own reports, the early checks of both levels,
# and the two checks of the flow seen failing on their bad inputs
ci: ci-bench ci-flow ci-early ci-flow-bad check-floorplan-bad
	@echo "ci: 5 passed, 0 failed"

ci-bench:
	signoff run signoff/arf_bank.toml --only lock,design,bench,mutants --out build/signoff_ci/arf_bank
	signoff run signoff/geoduck_arf.toml --only lock,design,bench,mutants --out build/signoff_ci/geoduck_arf

# The top is not placed in CI, so its early run reads its netlist
ci-early: $(call STAMP,arf_bank)/place.done $(call STAMP,geoduck_arf)/synth.done
	signoff run signoff/arf_bank.toml --early $(call RESULTS,arf_bank)/3_place.odb
	signoff run signoff/geoduck_arf.toml --early $(call RESULTS,geoduck_arf)/1_2_yosys.v

ci-flow: $(call STAMP,arf_bank)/report.done
	tclsh flow/lib/ci_reports.tcl $(call CHECKS,arf_bank)
	$(call ORFS,arf_bank) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	  CHECK_ODB=$(call RESULTS,arf_bank)/3_place.odb CHECK_LEVEL=arf_bank

# The gate must fail on a constraint that matches nothing
ci-flow-bad: $(call STAMP,arf_bank)/place.done
	@rm -rf build/ci_bad && mkdir -p build/ci_bad
	for mode in func shift; do \
	  sdc=constraints/arf_bank.$$mode.sdc; \
	  [ $$mode = func ] && sdc=tests/cases/ci_bad/unmatched.sdc; \
	  $(call ORFS,arf_bank) run RUN_SCRIPT=$(REPORT_LIB) RUN_LOG_NAME_STEM=3_report_bad_$$mode \
	    REPORT_MODE=$$mode REPORT_SDC=$$sdc REPORT_DIR=build/ci_bad \
	    REPORT_ODB=$(call RESULTS,arf_bank)/3_place.odb > build/ci_bad/session.$$mode.log 2>&1 || exit 1; \
	done
	! tclsh flow/lib/ci_reports.tcl build/ci_bad > build/ci_bad/gate.log
	while read -r line; do grep -qF "$$line" build/ci_bad/gate.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/ci_bad/expected.txt
	@echo "the ci gate failed on the unmatched constraint, as expected"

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
