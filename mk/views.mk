# ----------------------------------------------------------------------------
# views.mk -- the top's timing views read by a parent
# ----------------------------------------------------------------------------

B ?= build

.PHONY: check-parent-views check-bad-parent-views check-bad-parent-section

# ============================================================================
# Parent check
# ============================================================================
# A parent with one asd_top and a flop on each port bit, timed once on the
# block's LEF and Liberty view and once on its routed netlists and SPEF, at
# SS for setup and FF for hold. A port fails where its view slack exceeds
# its flat slack by more than VIEW_TOLERANCE and by more than the share of
# a cause that scripts/parent_views.py finds on the flat path. VIEW_DIR,
# VIEW_NETLIST and VIEW_SPEF may name another build of the top, and the
# partition folders another build of theirs. The parent's
# SDC must hold the exceptions of VIEW_DOC_SECTION of the integration notes,
# which a speed grade gives with its own bounds.
VIEW_DIR          ?= $(B)/asd_top
VIEW_NETLIST      ?= $(VIEW_DIR)/final.v
VIEW_SPEF         ?= $(VIEW_DIR)/final.spef
VIEW_SS_LIB       ?= $(VIEW_DIR)/asd_top_ss.lib
VIEW_FF_LIB       ?= $(VIEW_DIR)/asd_top_ff.lib
VIEW_BANK_DIR     ?= $(B)/asd_bank
VIEW_FACTOR_DIR   ?= $(B)/asd_factor
VIEW_TOLERANCE    ?= 5
VIEW_SDC          := tests/parent_views/asd_parent.sdc
VIEW_DOC_SECTION  ?= 9.5
PARENT_DIR        ?= $(B)/views/parent
PARENT_CORNERS    := ss ff

parent_env = PARENT_NETLIST=$(1)/asd_parent.v PARENT_PORTS=$(1)/ports.txt PARENT_SDC=$(VIEW_SDC) \
    PARENT_SPEF=$(1)/parent.spef PARENT_APART_HOOK=$(PARENT_APART_HOOK) VIEW_LEF=$(VIEW_DIR)/asd_top.lef \
    FLAT_NETLISTS="$(VIEW_NETLIST) $(VIEW_BANK_DIR)/final.v $(VIEW_FACTOR_DIR)/final.v" \
    FLAT_SPEF_asd_top=$(VIEW_SPEF) FLAT_SPEF_asd_bank=$(VIEW_BANK_DIR)/final.spef \
    FLAT_SPEF_asd_factor=$(VIEW_FACTOR_DIR)/final.spef $(call KIT_ENV,asd_top)

# $(1) folder, $(2) side, $(3) corner, $(4) Liberty view
define parent_session
@PARENT_SIDE=$(2) PARENT_CORNER=$(3) PARENT_CSV=$(1)/$(2).$(3).csv VIEW_LIB=$(4) $(call parent_env,$(1)) \
  $(call PNR_RUN,4) scripts/parent_timing.tcl > $(1)/$(2).$(3).log 2>&1; status=$$?; \
  grep -E "^(PASS|FAIL)  parent timing" $(1)/$(2).$(3).log \
  || { tail -20 $(1)/$(2).$(3).log; echo "FAIL  parent timing $(2).$(3): no verdict, exit $$status"; }; \
  exit $$status
endef

# $(1) folder, $(2) SS view, $(3) FF view
define parent_views_run
@mkdir -p $(1)
@python3 scripts/parent_netlist.py $(VIEW_DIR)/asd_top.lef --output $(1)/asd_parent.v --ports $(1)/ports.txt
@python3 scripts/parent_spef.py $(VIEW_SPEF) $(1)/asd_parent.v --output $(1)/parent.spef
$(call parent_session,$(1),view,ss,$(2))
$(call parent_session,$(1),view,ff,$(3))
$(call parent_session,$(1),flat,ss,)
$(call parent_session,$(1),flat,ff,)
@python3 scripts/parent_views.py $(1) --tolerance $(VIEW_TOLERANCE) --doc doc/integration.rst \
  --section $(VIEW_DOC_SECTION) --sdc $(VIEW_SDC) > $(1)/parent_views.log; status=$$?; \
  grep -vE "^(FAIL|pessimistic)  " $(1)/parent_views.log; \
  grep -E "^FAIL  " $(1)/parent_views.log | head -$(VIEW_SHOWN); \
  echo "($$(grep -cE '^FAIL  ' $(1)/parent_views.log) FAIL lines, all in $(1)/parent_views.log)"; exit $$status
endef

VIEW_SHOWN ?= 20

check-parent-views:
	$(call parent_views_run,$(PARENT_DIR),$(VIEW_SS_LIB),$(VIEW_FF_LIB))

# ============================================================================
# Failing cases
# ============================================================================
# The SS view without the setup arc of sym_valid must fail on that port,
# which then has a flat path and no view path. The SS view with the setup
# arc of paddr[5] lowered by 40 ps must fail on that port, whose excess then
# passes the share of inputs switching together on its flat path.
PARENT_BAD_DIR := $(B)/views/parent_bad
PARENT_LOW_DIR := $(B)/views/parent_low

check-bad-parent-views:
	@mkdir -p $(PARENT_BAD_DIR) $(PARENT_LOW_DIR)
	python3 tests/cases/parent_views_bad/drop_arc.py $(VIEW_SS_LIB) sym_valid setup_rising \
	  $(PARENT_BAD_DIR)/asd_top_ss.lib
	! $(MAKE) --no-print-directory check-parent-views PARENT_DIR=$(PARENT_BAD_DIR) \
	  VIEW_SS_LIB=$(PARENT_BAD_DIR)/asd_top_ss.lib > $(PARENT_BAD_DIR)/check.log 2>&1
	grep -E "^FAIL  sym_valid \(ss setup: a path on the flat side alone, view none" \
	  $(PARENT_BAD_DIR)/parent_views.log
	python3 tests/cases/parent_views_bad/drop_arc.py $(VIEW_SS_LIB) 'paddr[5]' setup_rising \
	  $(PARENT_LOW_DIR)/asd_top_ss.lib --lower 40
	! $(MAKE) --no-print-directory check-parent-views PARENT_DIR=$(PARENT_LOW_DIR) \
	  VIEW_SS_LIB=$(PARENT_LOW_DIR)/asd_top_ss.lib > $(PARENT_LOW_DIR)/check.log 2>&1
	grep -E "^FAIL  paddr\[5\] \(ss setup: .* beyond .* inputs switching together" \
	  $(PARENT_LOW_DIR)/parent_views.log
	@echo "parent views: the view without one arc and the view with one arc lowered failed"

# The release's parent SDC held to the exceptions of the 900 MHz grade must
# fail on its three bounds, which it gives at 1204.8 ps. The tables are
# those of the last run of check-parent-views.
PARENT_SECTION_DIR := $(B)/views/parent_section

check-bad-parent-section: $(PARENT_DIR)/ports.txt
	@mkdir -p $(PARENT_SECTION_DIR)
	! python3 scripts/parent_views.py $(PARENT_DIR) --tolerance $(VIEW_TOLERANCE) \
	  --doc doc/integration.rst --section $(GRADE_DOC_SECTION) --sdc tests/parent_views/asd_parent.sdc \
	  --output $(PARENT_SECTION_DIR)/parent_views.csv > $(PARENT_SECTION_DIR)/parent_views.log
	test "$$(grep -cE "^FAIL  SDC: 'set_max_delay $(GRADE_PERIOD) .*section $(GRADE_DOC_SECTION), is not in" \
	  $(PARENT_SECTION_DIR)/parent_views.log)" = 3
	@echo "parent views: the release's parent SDC failed on the grade's three bounds"

check-bad-own: check-bad-parent-views check-bad-parent-section
