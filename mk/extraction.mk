# ----------------------------------------------------------------------------
# extraction.mk -- the router's and the open OpenROAD's extraction compared
# ----------------------------------------------------------------------------
# Included at the end of the Makefile, since the rules name the partitions'
# views.

# ============================================================================
# Extraction compared
# ============================================================================
# Each level's final DEF extracted by the router and by the open OpenROAD
# with the same rules, and each SPEF timed at SS in mode func by both. The
# table gives the capacitance of each extraction and the worst slack of each
# session (runs/extraction.rst).
EXC_DIR := $(B)/extraction
EXC_TIMERS = router=$(PNR_TOOL) open=$(EXTRACTOR)

define exc_rule
$(EXC_DIR)/$(1)/done: flow/lib/extract_def.tcl $(B)/$(1)/final.odb $(PARTITION_VIEWS_$(1)) \
    constraints/$(1).sdc constraints/$(1).func.sdc
	@rm -rf $(EXC_DIR)/$(1) && mkdir -p $(EXC_DIR)/$(1)
	@set -e; cd $(EXC_DIR)/$(1); \
	export EXC_LEFS="$(abspath $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) $(PARTITION_LEFS_$(1)))" \
	  EXC_DEF=$(abspath $(B)/$(1)/final.def) EXC_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  EXC_VIA_RC=$(KIT_DIR)/setRC.tcl \
	  EXC_LIBS="$(abspath $(LIBS_SS) $(call macro_libs,$(1)) $(filter %_ss.lib,$(PARTITION_VIEWS_$(1))))" \
	  EXC_SDC=$(abspath constraints/$(1).func.sdc); \
	for pair in $(EXC_TIMERS); do \
	  name=$$$${pair%%=*}; tool=$$$${pair#*=}; \
	  EXC_ACTION=extract EXC_SPEF=$$$$name.spef $$$$tool -no_init -no_splash -exit -threads 1 \
	    $(abspath flow/lib/extract_def.tcl) > extract_$$$$name.log 2>&1 \
	    || { tail -20 extract_$$$$name.log; exit 1; }; \
	done; \
	for pair in $(EXC_TIMERS); do \
	  name=$$$${pair%%=*}; tool=$$$${pair#*=}; \
	  for spef in router open; do \
	    EXC_ACTION=time EXC_SPEF=$$$$spef.spef $$$$tool -no_init -no_splash -exit -threads 1 \
	      $(abspath flow/lib/extract_def.tcl) > time_$$$${name}_$$$$spef.log 2>&1 \
	      || { tail -20 time_$$$${name}_$$$$spef.log; exit 1; }; \
	  done; \
	done
	@touch $$@

endef
$(foreach l,$(LEVELS),$(eval $(call exc_rule,$(l))))

extraction-compare: $(foreach l,$(LEVELS),$(EXC_DIR)/$(l)/done) scripts/spef_summary.py
	python3 scripts/spef_summary.py $(EXC_DIR)/extraction.csv \
	  $(foreach l,$(LEVELS),$(foreach e,router open,$(l):$(e):$(EXC_DIR)/$(l)/$(e).spef)) -- \
	  $(foreach l,$(LEVELS),$(foreach t,router open,$(foreach e,router open, \
	    $(l):$(t):$(e):$(EXC_DIR)/$(l)/time_$(t)_$(e).log)))

.PHONY: extraction-compare
