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
# fails the report. At the top it judges each bank placement's port
# registers, measured flat, against the spine registers that exchange with
# it.
clock-report: $(foreach l,$(CLOCK_LEVELS),clock-report-$(l))

clock-report-asd_top: $(FLAT_DIR)/func.ss.summary.csv $(FLAT_DIR)/func.ff.summary.csv

# $(1) level
define CLOCK_RULES
clock-report-$(1):
	@mkdir -p $(CLOCK_DIR)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  log=$(CLOCK_DIR)/$(1)_$$$$corner.log; \
	  LEVEL=$(1) BUILD_DIR=$(B)/$(1) CLOCK_CORNER=$$$$corner CLOCK_DIR=$(CLOCK_DIR) CLOCK_FLAT_DIR=$(FLAT_DIR) \
	    $$(call KIT_ENV,$(1)) $(call PNR_RUN,4) scripts/clock_report.tcl > $$$$log 2>&1 || status=1; \
	  grep -E "^(fault|exchange|DONE|PASS|FAIL)" $$$$log; \
	  grep -qE "^(DONE|PASS|FAIL)  clock report" $$$$log || { echo "FAIL  clock report $(1) $$$$corner: no summary in $$$$log"; status=1; }; \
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
	python3 scripts/check_ir_split.py $(foreach l,$(IR_LEVELS),--report $(l)=$(SIGNOFF_DIR)/$(l)$(CONFIG_SUFFIX)/report.json \
	  --layout $(l)=$(B)/$(l)/final.def)

# ============================================================================
# Failing cases
# ============================================================================
# The routed bank with its clock put on test_mode, which reaches no register,
# and the routed top against flat arrivals in which every bank's port
# registers are clocked 100 ps after the spine registers. The top must fail
# on the limit alone, in all four placements.
CLOCK_BAD_DIR := $(CHECKS_DIR)/clocks_bad

check-bad-clock-report: $(FLAT_DIR)/func.ss.summary.csv
	@mkdir -p $(CLOCK_BAD_DIR)/flat
	! LEVEL=asd_bank BUILD_DIR=$(B)/asd_bank CLOCK_CORNER=ss CLOCK_DIR=$(CLOCK_BAD_DIR) \
	  CLOCK_SDC=tests/cases/clock_report_bad/asd_bank.sdc $(call KIT_ENV,asd_bank) \
	  $(call PNR_RUN,4) scripts/clock_report.tcl > $(CLOCK_BAD_DIR)/asd_bank_ss.log 2>&1
	grep -E "^(fault|FAIL)" $(CLOCK_BAD_DIR)/asd_bank_ss.log
	grep -qE "^FAIL  clock report" $(CLOCK_BAD_DIR)/asd_bank_ss.log
	python3 tests/cases/clock_report_bad/late_banks.py $(FLAT_DIR)/func.ss.clock_arrival.csv \
	  $(CLOCK_BAD_DIR)/flat/func.ss.clock_arrival.csv
	! LEVEL=asd_top BUILD_DIR=$(B)/asd_top CLOCK_CORNER=ss CLOCK_DIR=$(CLOCK_BAD_DIR) \
	  CLOCK_FLAT_DIR=$(CLOCK_BAD_DIR)/flat $(call KIT_ENV,asd_top) \
	  $(call PNR_RUN,4) scripts/clock_report.tcl > $(CLOCK_BAD_DIR)/asd_top_ss.log 2>&1
	grep -E "^(fault|exchange|FAIL)" $(CLOCK_BAD_DIR)/asd_top_ss.log
	! grep -q "^fault" $(CLOCK_BAD_DIR)/asd_top_ss.log
	test $$(grep -cE "^FAIL  clock report asd_top SS: u_bank[0-3] port registers .*, over 25 ps" \
	  $(CLOCK_BAD_DIR)/asd_top_ss.log) -eq 4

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
