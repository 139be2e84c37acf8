# ----------------------------------------------------------------------------
# checks.mk -- the project's own checks and their failing cases
# ----------------------------------------------------------------------------

B            ?= build
CHECKS_DIR   := $(B)/checks
RESET_XCHECK ?= tools/reset_xcheck.sh

.PHONY: checks check-slvt check-utilization check-channels check-scan check-reset-x flat-timing \
        check-bad-own check-bad-slvt check-bad-utilization check-bad-channels check-bad-scan \
        check-bad-reset-x check-bad-flat-timing check-bad-flat-timing-slack \
        check-bad-flat-timing-clock check-bad-flat-hold-margin flat-sessions

checks: check-slvt check-utilization check-channels check-scan check-reset-x flat-timing port-budget \
        clock-report check-ir-split check-parent-views

# ============================================================================
# Placed layouts
# ============================================================================
check-slvt: $(foreach l,asd_bank asd_factor asd_top,check-slvt-$(l))
check-utilization: check-utilization-asd_bank check-utilization-asd_factor

check-slvt-%: $(B)/%/5_dplace.odb
	python3 scripts/check_slvt.py $* $(B)/$*/5_dplace.def

check-utilization-%: $(B)/%/5_dplace.odb
	python3 scripts/check_utilization.py $* $(B)/$*/5_dplace.def

check-channels: $(B)/asd_top/5_dplace.odb
	python3 scripts/check_channels.py $(B)/asd_top/5_dplace.def \
	  --lef $(B)/asd_bank/asd_bank.lef $(B)/asd_factor/asd_factor.lef

# ============================================================================
# Scan shift
# ============================================================================
# The routed netlists, which sign-off judges and the hand-off delivers: the
# tree, hold repair and the ECO round all edit scan paths after stitching.
# The top's chains run through the partitions, so their netlists come along.
check-scan: check-scan-asd_bank check-scan-asd_factor check-scan-asd_top

check-scan-asd_bank check-scan-asd_factor: check-scan-%: $(B)/%/final.v
	SCAN_SIM=$(SCAN_SIM) tests/scan/run_scan.sh $* $(CHECKS_DIR)/scan/$* $(B)/$*/final.v

check-scan-asd_top: $(B)/asd_top/final.v $(B)/asd_bank/final.v $(B)/asd_factor/final.v
	SCAN_SIM=$(SCAN_SIM) tests/scan/run_scan.sh asd_top $(CHECKS_DIR)/scan/asd_top \
	  $(B)/asd_top/final.v $(B)/asd_bank/final.v $(B)/asd_factor/final.v

# ============================================================================
# Four-state reset
# ============================================================================
check-reset-x:
	$(RESET_XCHECK) $(CHECKS_DIR)/reset_x

# ============================================================================
# Flat timing
# ============================================================================
# The routed top with the routed partitions linked in, each level on its own
# extracted SPEF, one session for each mode and corner: setup at SS, hold at
# FF. shift_free is the shift mode with scan_en left free and test_mode at 1.
# Sessions run two at a time, at four threads each.
FLAT_DIR        := $(CHECKS_DIR)/flat
FLAT_MODES      := func shift shift_free
FLAT_SESSIONS   := $(foreach m,$(FLAT_MODES),$(m).ss $(m).ff)
FLAT_JOBS       ?= 2
FLAT_PARASITICS ?= extracted
FLAT_LEVELS     := asd_top asd_bank asd_factor
FLAT_HOLD_MARGIN ?=

$(foreach l,$(FLAT_LEVELS),$(eval FLAT_NETLIST_$(l) ?= $(B)/$(l)/final.v))
$(foreach l,$(FLAT_LEVELS),$(eval FLAT_SPEF_$(l) ?= $(B)/$(l)/final.spef))

FLAT_INPUTS := $(foreach l,$(FLAT_LEVELS),$(FLAT_NETLIST_$(l)) $(FLAT_SPEF_$(l)))
FLAT_SOURCES := scripts/flat_timing.tcl $(SDC_DIR)/asd_top.sdc $(SDC_DIR)/asd_top.func.sdc \
    $(SDC_DIR)/asd_top.shift.sdc

flat_env = FLAT_NETLISTS="$(foreach l,$(FLAT_LEVELS),$(FLAT_NETLIST_$(l)))" \
    $(foreach l,$(FLAT_LEVELS),FLAT_SPEF_$(l)=$(FLAT_SPEF_$(l))) FLAT_PARASITICS="$(FLAT_PARASITICS)" \
    $(call KIT_ENV,asd_top)

# $(1) output folder, $(2) session as MODE.CORNER. A session that ends
# without its verdict has crashed and fails here.
define flat_session
@mkdir -p $(1)
@rm -f $(1)/$(2).summary.csv
@FLAT_DIR=$(1) FLAT_MODE=$(basename $(2)) FLAT_CORNER=$(subst .,,$(suffix $(2))) $(flat_env) \
  $(call PNR_RUN,4) scripts/flat_timing.tcl > $(1)/$(2).log 2>&1; status=$$?; \
  grep -E "^(PASS|FAIL)  flat session" $(1)/$(2).log \
  || { tail -20 $(1)/$(2).log; echo "FAIL  flat session $(2): no verdict, exit $$status"; exit 1; }; \
  test -s $(1)/$(2).summary.csv || { echo "FAIL  flat session $(2): no summary"; exit 1; }
endef

$(FLAT_DIR)/%.summary.csv: $(FLAT_INPUTS) $(FLAT_SOURCES)
	$(call flat_session,$(FLAT_DIR),$*)

flat-sessions: $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.summary.csv)

flat-timing: $(FLAT_INPUTS)
	@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) flat-sessions; status=$$?; \
	  python3 scripts/flat_summary.py $(if $(FLAT_HOLD_MARGIN),--hold-margin $(FLAT_HOLD_MARGIN)) \
	    $(FLAT_DIR) $(FLAT_SESSIONS) | tee $(FLAT_DIR)/flat_timing.log; \
	  grep -qE "^PASS  flat timing" $(FLAT_DIR)/flat_timing.log && exit $$status; \
	  grep -qE "^FAIL  flat timing" $(FLAT_DIR)/flat_timing.log || echo "FAIL  flat timing: no verdict"; exit 1

# Parasitics of a placed level from its DEF, to time the design before the
# top is routed: FLAT_NETLIST_asd_top=$(B)/asd_top/5_dplace.v and
# FLAT_SPEF_asd_top=$(CHECKS_DIR)/flat_placed/asd_top.spef on the command line
$(CHECKS_DIR)/flat_placed/%.spef: $(B)/%/5_dplace.def
	@mkdir -p $(@D)
	@LEVEL=$* FLAT_DEF=$< FLAT_SPEF=$@ $(call KIT_ENV,$*) \
	  $(call PNR_RUN,4) scripts/flat_estimate.tcl > $(@D)/$*.estimate.log 2>&1 \
	  || { tail -20 $(@D)/$*.estimate.log; exit 1; }
	@tail -1 $(@D)/$*.estimate.log

# ============================================================================
# Failing cases
# ============================================================================
# Each check runs on an input that must make it fail.
check-bad-own: check-bad-slvt check-bad-utilization check-bad-channels check-bad-scan check-bad-reset-x \
               check-bad-clock-report check-bad-ir-split check-bad-port-budget \
               check-bad-flat-timing
	@echo "own checks: every failing case failed"

check-bad-slvt:
	! python3 scripts/check_slvt.py asd_bank tests/cases/slvt_bad/asd_bank.v

# The bank far above its target, and 1.4 points above it, which the earlier
# tolerance of 3 points let pass
check-bad-utilization:
	! python3 scripts/check_utilization.py asd_bank tests/cases/utilization_bad/asd_bank.def
	! python3 scripts/check_utilization.py asd_bank tests/cases/utilization_bad/asd_bank_near.def

check-bad-channels:
	! python3 scripts/check_channels.py tests/cases/channels_bad/asd_top.def \
	  --lef tests/cases/channels_bad/partitions.lef

# One SI pin moved, found by the trace, and one SE pin tied low, found only
# by the shift
check-bad-scan: $(B)/asd_bank/final.v
	mkdir -p $(CHECKS_DIR)/scan_bad
	python3 tests/cases/scan_bad/break_netlist.py $(B)/asd_bank/final.v $(CHECKS_DIR)/scan_bad
	! SCAN_SIM=$(SCAN_SIM) tests/scan/run_scan.sh asd_bank $(CHECKS_DIR)/scan_bad/si_moved $(CHECKS_DIR)/scan_bad/si_moved.v
	! SCAN_SIM=$(SCAN_SIM) tests/scan/run_scan.sh asd_bank $(CHECKS_DIR)/scan_bad/se_low $(CHECKS_DIR)/scan_bad/se_low.v

check-bad-reset-x:
	! $(RESET_XCHECK) $(CHECKS_DIR)/reset_x_bad tests/cases/reset_x_bad/asd_top.sv

# The design against a setup uncertainty of 1,000 ps must fail on slack,
# and the free shift mode with one clock gate of u_bank1 held closed must
# fail on its registers without a clock.
FLAT_BAD_DIR := $(CHECKS_DIR)/flat_bad

check-bad-flat-timing: check-bad-flat-timing-slack check-bad-flat-timing-clock check-bad-flat-hold-margin
	@echo "flat timing: every failing case failed"

check-bad-flat-timing-slack: $(FLAT_INPUTS) $(FLAT_SOURCES)
	@mkdir -p $(FLAT_BAD_DIR)
	! FLAT_DIR=$(FLAT_BAD_DIR) FLAT_MODE=func FLAT_CORNER=ss \
	  FLAT_SDC=tests/cases/flat_timing_bad/asd_top.func.sdc $(flat_env) \
	  $(call PNR_RUN,4) scripts/flat_timing.tcl > $(FLAT_BAD_DIR)/slack.log 2>&1
	grep -E "^FAIL  flat session func.ss: worst setup -[0-9.]+ ps.*negative setup slack" $(FLAT_BAD_DIR)/slack.log

check-bad-flat-timing-clock: $(FLAT_INPUTS) $(FLAT_SOURCES)
	@mkdir -p $(FLAT_BAD_DIR)
	! FLAT_DIR=$(FLAT_BAD_DIR) FLAT_MODE=shift_free FLAT_CORNER=ss \
	  FLAT_SDC_EXTRA=tests/cases/flat_timing_bad/gate_closed.sdc $(flat_env) \
	  $(call PNR_RUN,4) scripts/flat_timing.tcl > $(FLAT_BAD_DIR)/clock.log 2>&1
	grep -E "^FAIL  flat session shift_free.ss: .*[1-9][0-9]* register clock pins without a clock" \
	  $(FLAT_BAD_DIR)/clock.log

# The summary held to a hold margin above any hold that the design has
check-bad-flat-hold-margin: $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.summary.csv)
	@mkdir -p $(FLAT_BAD_DIR)
	! python3 scripts/flat_summary.py --hold-margin 1000 $(FLAT_DIR) $(FLAT_SESSIONS) \
	  > $(FLAT_BAD_DIR)/hold_margin.log 2>&1
	grep -E "^FAIL  flat timing: .*worst hold [-+0-9.]+ ps under the 1000.0 ps margin" $(FLAT_BAD_DIR)/hold_margin.log

# ============================================================================
# Port budgets
# ============================================================================
# Every partition port's slack alone beside its flat slack in each placement.
# The margin of a port in a placement is its budget less the time that the
# path uses outside the partition there, for setup in func and in shift, and
# the check fails on any negative margin.
BUDGET_DIR      := $(CHECKS_DIR)/budget
BUDGET_SESSIONS := func_ss func_ff shift_ss
BUDGET_TABLES   := $(foreach l,asd_bank asd_factor,$(foreach s,$(BUDGET_SESSIONS),$(BUDGET_DIR)/$(l)_$(s).csv))

# $(1) level, $(2) mode, $(3) corner
define budget_rule
$(BUDGET_DIR)/$(1)_$(2)_$(3).csv: scripts/port_slack.tcl $(B)/$(1)/final.odb $(B)/$(1)/final.spef \
    $(SDC_DIR)/$(1).sdc $(SDC_DIR)/$(1).$(2).sdc
	@mkdir -p $(BUDGET_DIR)
	@LEVEL=$(1) BUILD_DIR=$(B)/$(1) PORT_MODE=$(2) PORT_CORNER=$(3) PORT_CSV=$$@ $$(call KIT_ENV,$(1)) \
	  $$(call PNR_RUN,4) scripts/port_slack.tcl > $(BUDGET_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(BUDGET_DIR)/$(1)_$(2)_$(3).log; rm -f $$@; exit 1; }
	@tail -1 $(BUDGET_DIR)/$(1)_$(2)_$(3).log

endef
$(foreach l,asd_bank asd_factor,$(foreach s,$(BUDGET_SESSIONS), \
  $(eval $(call budget_rule,$(l),$(word 1,$(subst _, ,$(s))),$(word 2,$(subst _, ,$(s)))))))

port-budget: $(BUDGET_TABLES) flat-timing
	python3 scripts/port_budget.py --sdc-dir $(SDC_DIR) --period $(CLK_PERIOD_PS) --alone $(BUDGET_DIR) --flat $(FLAT_DIR) \
	  --output $(BUDGET_DIR)/port_budget.csv

# A copy of runs/port_budget_after.csv, the table of the final top from
# before margins were judged. poly_ready uses about 750 ps outside the
# factorization partition against its 651, and the bank's scan_in[3] about
# 508 against 482 in u_bank2. The table has no shift columns.
check-bad-port-budget:
	@mkdir -p $(BUDGET_DIR)
	! python3 scripts/port_budget.py --table tests/cases/port_budget_bad/port_budget.csv \
	  > $(BUDGET_DIR)/port_budget_bad.log 2>&1
	cat $(BUDGET_DIR)/port_budget_bad.log
	grep -q "^FAIL  port budget: poly_ready in u_factor, func: " $(BUDGET_DIR)/port_budget_bad.log
	grep -q "^FAIL  port budget: scan_in\[3\] in u_bank2, func: " $(BUDGET_DIR)/port_budget_bad.log

.PHONY: port-budget check-bad-port-budget
