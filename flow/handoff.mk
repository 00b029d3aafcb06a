# ============================================================================
# handoff.mk : hand-off views of both levels
# ============================================================================

HANDOFF_MK := $(lastword $(MAKEFILE_LIST))

FLOW_HOME  ?= /opt/orfs/flow
BUILD      ?= build
PYTHON_EXE ?= python3

HANDOFF_DIR   ?= $(BUILD)/handoff
HANDOFF_WORK  ?= $(BUILD)/handoff_work
HANDOFF_CORES ?= 2

HANDOFF_LEVELS  = arf_bank geoduck_arf
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift

# Sign-off extraction of each corner
HANDOFF_EXTRACTION_slow    = SS
HANDOFF_EXTRACTION_typical = TT
HANDOFF_EXTRACTION_fast    = FF

# Constraints of the timing models
HANDOFF_MODEL_SDC_arf_bank    ?= constraints/arf_bank.flow.sdc
HANDOFF_MODEL_SDC_geoduck_arf ?= constraints/geoduck_arf.flow.sdc

handoff_results = $(BUILD)/$(1)/results/asap7/$(1)/base
handoff_spef    = $(BUILD)/signoff/$(1)/parasitics/$(HANDOFF_EXTRACTION_$(2)).spef
handoff_sdc     = $(wildcard constraints/$(1).*.sdc)

# ORFS writes its logs and scratch files under WORK_HOME, which stays out
# of the levels' own build folders
HANDOFF_ORFS  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(HANDOFF_WORK) NUM_CORES=$(HANDOFF_CORES)
HANDOFF_TIMED = env time -f %e -o

# The top reads the bank's hand-off models of the same corner. The top's
# configuration has no typical list, so it is given here.
HANDOFF_TOP_TYPICAL          = $$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $$(BANK_VIEWS)/arf_bank_typical.lib
HANDOFF_SETTINGS_geoduck_arf = BANK_VIEWS=$(HANDOFF_DIR) 'TYPICAL_LIB_FILES=$(HANDOFF_TOP_TYPICAL)'

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner).sdc)))

.PHONY: handoff-views handoff-files handoff-check-bad

# Every view that can be built is built, and the check then names each one
# that is missing
HANDOFF_PASSED = FLOW_HOME BUILD PYTHON_EXE HANDOFF_DIR HANDOFF_WORK HANDOFF_CORES \
                 HANDOFF_MODEL_SDC_arf_bank HANDOFF_MODEL_SDC_geoduck_arf

handoff-views:
	@built=0; \
	$(MAKE) --no-print-directory -k -f $(HANDOFF_MK) handoff-files \
	  $(foreach name,$(HANDOFF_PASSED),$(name)=$($(name))) || built=$$?; \
	checked=0; \
	flow/lib/handoff_check.sh $(HANDOFF_DIR) $(HANDOFF_VIEWS) || checked=$$?; \
	if [ $$built != 0 ]; then echo "HANDOFF FAIL: a hand-off step failed, see above"; fi; \
	[ $$built = 0 ] && [ $$checked = 0 ]

handoff-files: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/arf_bank.gds: $(call handoff_results,arf_bank)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The top's sign-off GDS is handed over as it is when it holds the bank's
# final layout, and the bank is merged into it when it holds only the
# bank's outline
$(HANDOFF_DIR)/geoduck_arf.gds: $(call handoff_results,geoduck_arf)/6_final.gds \
    $(call handoff_results,arf_bank)/6_final.gds flow/lib/handoff_gds.py
	@echo "== geoduck_arf: GDS with the banks"
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_TIMED) $(HANDOFF_WORK)/geoduck_arf_gds.seconds $(PYTHON_EXE) flow/lib/handoff_gds.py \
	  --top $< --block $(call handoff_results,arf_bank)/6_final.gds --cell arf_bank --out $@ \
	  > $(HANDOFF_WORK)/geoduck_arf_gds.log 2>&1 \
	  || { rm -f $@; cat $(HANDOFF_WORK)/geoduck_arf_gds.log; exit 1; }
	@cat $(HANDOFF_WORK)/geoduck_arf_gds.log

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# $(1) view, $(2) source
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_copy,$(level).v,$(call handoff_results,$(level))/6_final.v))\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,$(level)_$(corner).spef,$(call handoff_spef,$(level),$(corner))))))

# ----------------------------------------------------------------------------
# Timing models and abstracts
# ----------------------------------------------------------------------------

# One session a corner, which also writes the abstract at the slow corner:
# $(1) level, $(2) corner, $(3) further inputs
handoff_model_files = $(HANDOFF_DIR)/$(1)_$(2).lib $(if $(filter slow,$(2)),$(HANDOFF_DIR)/$(1).lef)

define handoff_model
$(call handoff_model_files,$(1),$(2)) &: \
    $(call handoff_results,$(1))/6_final.odb $(call handoff_spef,$(1),$(2)) flow/lib/handoff_liberty.tcl \
    $(HANDOFF_MODEL_SDC_$(1)) $(call handoff_sdc,$(1)) $(3)
	@echo "== $(1): $(2) timing model"
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_TIMED) $(HANDOFF_WORK)/$(1)_$(2)_lib.seconds $(call HANDOFF_ORFS,$(1)) run \
	  RUN_SCRIPT=flow/lib/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_$(2) $$(HANDOFF_SETTINGS_$(1)) \
	  HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(call handoff_results,$(1))/6_final.odb \
	  HANDOFF_SPEF=$(call handoff_spef,$(1),$(2)) HANDOFF_SDC=$(HANDOFF_MODEL_SDC_$(1)) \
	  > $(HANDOFF_WORK)/$(1)_$(2)_lib.log 2>&1 \
	  || { rm -f $(call handoff_model_files,$(1),$(2)); tail -n 20 $(HANDOFF_WORK)/$(1)_$(2)_lib.log; exit 1; }
endef

$(eval $(call handoff_model,arf_bank,slow,))
$(eval $(call handoff_model,arf_bank,typical,))
$(eval $(call handoff_model,arf_bank,fast,))
$(eval $(call handoff_model,geoduck_arf,slow,$(HANDOFF_DIR)/arf_bank_slow.lib))
$(eval $(call handoff_model,geoduck_arf,typical,$(HANDOFF_DIR)/arf_bank_typical.lib))
$(eval $(call handoff_model,geoduck_arf,fast,$(HANDOFF_DIR)/arf_bank_fast.lib))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# One session a mode, with every corner loaded, writes a file for each
# corner: $(1) level, $(2) mode, $(3) further inputs
handoff_constraint_files = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)_$(2)_$(corner).sdc)

define handoff_constraints
$(call handoff_constraint_files,$(1),$(2)) &: \
    $(call handoff_results,$(1))/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))) \
    flow/lib/handoff_sdc.tcl $(call handoff_sdc,$(1)) $(3)
	@echo "== $(1): $(2) constraints"
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_TIMED) $(HANDOFF_WORK)/$(1)_$(2)_sdc.seconds $(call HANDOFF_ORFS,$(1)) run \
	  RUN_SCRIPT=flow/lib/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$(2) $$(HANDOFF_SETTINGS_$(1)) \
	  HANDOFF_MODE=$(2) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(call handoff_results,$(1))/6_final.odb \
	  HANDOFF_SDC=constraints/$(1).$(2).sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(call handoff_spef,$(1),$(corner))) \
	  > $(HANDOFF_WORK)/$(1)_$(2)_sdc.log 2>&1 \
	  || { rm -f $(call handoff_constraint_files,$(1),$(2)); tail -n 20 $(HANDOFF_WORK)/$(1)_$(2)_sdc.log; exit 1; }
endef

HANDOFF_BANK_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/arf_bank_$(corner).lib)

$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_constraints,arf_bank,$(mode),))\
  $(eval $(call handoff_constraints,geoduck_arf,$(mode),$(HANDOFF_BANK_MODELS))))

# ----------------------------------------------------------------------------
# Check on a bad folder
# ----------------------------------------------------------------------------

# A folder with the top's GDS empty, one constraint file that still names a
# reference pin and every other view missing must fail, and name all three
# faults
HANDOFF_BAD = $(HANDOFF_WORK)/check_bad

handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/views
	touch $(HANDOFF_BAD)/views/geoduck_arf.gds
	echo 'set_input_delay 400 -clock clk -reference_pin [get_pins {u_skid0.entry0[18]$$_DFF_P_/CLK}] [get_ports acc0_valid]' \
	  > $(HANDOFF_BAD)/views/geoduck_arf_func_slow.sdc
	! flow/lib/handoff_check.sh $(HANDOFF_BAD)/views $(HANDOFF_VIEWS) > $(HANDOFF_BAD)/check.log 2>&1
	grep -Fx "HANDOFF FAIL empty geoduck_arf.gds" $(HANDOFF_BAD)/check.log
	grep -Fx "HANDOFF FAIL reference pin or source command in geoduck_arf_func_slow.sdc" $(HANDOFF_BAD)/check.log
	grep -Fx "HANDOFF FAIL missing arf_bank.lef" $(HANDOFF_BAD)/check.log
	grep -E "^HANDOFF FAIL: $(words $(HANDOFF_VIEWS)) of $(words $(HANDOFF_VIEWS)) views" $(HANDOFF_BAD)/check.log
	@echo "handoff_check failed on the empty, the unresolved and the missing views, as expected"
