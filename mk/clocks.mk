# ----------------------------------------------------------------------------
# clocks.mk -- clock report and IR split of the routed levels
# ----------------------------------------------------------------------------

B             ?= build
CHECKS_DIR    ?= $(B)/checks
CLOCK_DIR     := $(CHECKS_DIR)/clocks
CLOCK_LEVELS  := asd_bank asd_factor asd_top
CLOCK_CORNERS := ss ff
IR_LEVELS     := asd_bank asd_factor asd_top

.PHONY: clock-report check-ir-split check-bad-clock-report check-bad-ir-split

# ============================================================================
# Clock report
# ============================================================================
# Each routed level at SS and at FF, one corner a session. The report reads
# the routed database as it stands and never builds it, so a missing one
# fails the report.
clock-report: $(foreach l,$(CLOCK_LEVELS),clock-report-$(l))

# $(1) level
define CLOCK_RULES
clock-report-$(1):
	@mkdir -p $(CLOCK_DIR)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  log=$(CLOCK_DIR)/$(1)_$$$$corner.log; \
	  LEVEL=$(1) BUILD_DIR=$(B)/$(1) CLOCK_CORNER=$$$$corner CLOCK_DIR=$(CLOCK_DIR) $$(call KIT_ENV,$(1)) \
	    $(call PNR_RUN,4) scripts/clock_report.tcl > $$$$log 2>&1 || status=1; \
	  grep -E "^(fault|DONE|FAIL)" $$$$log; \
	  grep -qE "^(DONE|FAIL)  clock report" $$$$log || { echo "FAIL  clock report $(1) $$$$corner: no summary in $$$$log"; status=1; }; \
	  grep -qE "^FAIL" $$$$log && status=1; \
	done; exit $$$$status

.PHONY: clock-report-$(1)
endef

$(foreach l,$(CLOCK_LEVELS),$(eval $(call CLOCK_RULES,$(l))))

# ============================================================================
# IR split between the levels
# ============================================================================
# Each level's drop is sign-off's own, from that level's last run with the
# ir check, which must have been made on the layout in the tree.
check-ir-split:
	python3 scripts/check_ir_split.py $(foreach l,$(IR_LEVELS),--report $(l)=$(B)/signoff/$(l)/report.json \
	  --layout $(l)=$(B)/$(l)/final.def)

# ============================================================================
# Failing cases
# ============================================================================
# The routed bank with its clock put on test_mode, which reaches no register
check-bad-clock-report:
	@mkdir -p $(CHECKS_DIR)/clocks_bad
	! LEVEL=asd_bank BUILD_DIR=$(B)/asd_bank CLOCK_CORNER=ss CLOCK_DIR=$(CHECKS_DIR)/clocks_bad \
	  CLOCK_SDC=tests/cases/clock_report_bad/asd_bank.sdc $(call KIT_ENV,asd_bank) \
	  $(call PNR_RUN,4) scripts/clock_report.tcl > $(CHECKS_DIR)/clocks_bad/asd_bank_ss.log 2>&1
	grep -E "^(fault|FAIL)" $(CHECKS_DIR)/clocks_bad/asd_bank_ss.log
	grep -qE "^FAIL  clock report" $(CHECKS_DIR)/clocks_bad/asd_bank_ss.log

# Hand-made reports in sign-off's layout. The bank's rails carry its drops
# before the macro straps (runs/partition_ir_memories.rst), the top's are
# made up within its share, and the factorization report has no VSS item.
check-bad-ir-split:
	@mkdir -p $(CHECKS_DIR)/ir_bad
	! python3 scripts/check_ir_split.py $(foreach l,$(IR_LEVELS),--report $(l)=tests/cases/ir_split_bad/$(l).json) \
	  > $(CHECKS_DIR)/ir_bad/ir_split.log 2>&1
	cat $(CHECKS_DIR)/ir_bad/ir_split.log
	grep -q "asd_bank drops .* over its share" $(CHECKS_DIR)/ir_bad/ir_split.log
	grep -q "asd_top and asd_bank drop .* together, over" $(CHECKS_DIR)/ir_bad/ir_split.log
	grep -q "gives no drop for VSS" $(CHECKS_DIR)/ir_bad/ir_split.log
	grep -q "^FAIL  ir split" $(CHECKS_DIR)/ir_bad/ir_split.log
