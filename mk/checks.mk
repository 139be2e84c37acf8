# ----------------------------------------------------------------------------
# checks.mk -- the project's own checks and their failing cases
# ----------------------------------------------------------------------------

B            ?= build
CHECKS_DIR   := $(B)/checks
RESET_XCHECK ?= tools/reset_xcheck.sh

.PHONY: checks check-slvt check-utilization check-channels check-scan check-reset-x flat-timing \
        check-bad-own check-bad-slvt check-bad-utilization check-bad-channels check-bad-scan \
        check-bad-reset-x check-bad-flat-timing

checks: check-slvt check-utilization check-channels check-scan check-reset-x flat-timing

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
# The top's chains run through the partitions, so their netlists come along.
check-scan: check-scan-asd_bank check-scan-asd_factor check-scan-asd_top

check-scan-asd_bank check-scan-asd_factor: check-scan-%: $(B)/%/5_dplace.odb
	tests/scan/run_scan.sh $* $(CHECKS_DIR)/scan/$* $(B)/$*/5_dplace.v

check-scan-asd_top: $(B)/asd_top/5_dplace.odb $(B)/asd_bank/5_dplace.odb $(B)/asd_factor/5_dplace.odb
	tests/scan/run_scan.sh asd_top $(CHECKS_DIR)/scan/asd_top \
	  $(B)/asd_top/5_dplace.v $(B)/asd_bank/5_dplace.v $(B)/asd_factor/5_dplace.v

# ============================================================================
# Four-state reset
# ============================================================================
check-reset-x:
	$(RESET_XCHECK) $(CHECKS_DIR)/reset_x

# ============================================================================
# Flat timing
# ============================================================================
# Placed levels are timed with wires estimated from their placement. Routed
# ones are timed by giving each level's extracted SPEF, FLAT_PARASITICS and
# FLAT_PROPAGATED=1 on the command line.
FLAT_DIR             := $(CHECKS_DIR)/flat
FLAT_SPEF_asd_top    ?= $(FLAT_DIR)/asd_top.spef
FLAT_SPEF_asd_bank   ?= $(FLAT_DIR)/asd_bank.spef
FLAT_SPEF_asd_factor ?= $(FLAT_DIR)/asd_factor.spef
FLAT_PARASITICS      ?= estimated from placement, not extracted
FLAT_PROPAGATED      ?= 0
FLAT_NETLISTS        := $(B)/asd_top/5_dplace.v $(B)/asd_bank/5_dplace.v $(B)/asd_factor/5_dplace.v

$(FLAT_DIR)/%.spef: $(B)/%/5_dplace.odb
	@mkdir -p $(FLAT_DIR)
	@LEVEL=$* FLAT_DEF=$(B)/$*/5_dplace.def FLAT_SPEF=$@ $(call KIT_ENV,$*) \
	  $(call PNR_RUN,4) scripts/flat_estimate.tcl > $(FLAT_DIR)/$*.estimate.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/$*.estimate.log; exit 1; }
	@tail -1 $(FLAT_DIR)/$*.estimate.log

flat_env = FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_PARASITICS="$(FLAT_PARASITICS)" \
    FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_SPEF_asd_top=$(FLAT_SPEF_asd_top) \
    FLAT_SPEF_asd_bank=$(FLAT_SPEF_asd_bank) FLAT_SPEF_asd_factor=$(FLAT_SPEF_asd_factor) \
    $(call KIT_ENV,asd_top)

flat-timing: $(FLAT_SPEF_asd_top) $(FLAT_SPEF_asd_bank) $(FLAT_SPEF_asd_factor)
	@FLAT_DIR=$(FLAT_DIR) $(flat_env) $(call PNR_RUN,4) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/flat_timing.log 2>&1; status=$$?; \
	  grep -E "^(flat timing|PASS|FAIL)" $(FLAT_DIR)/flat_timing.log; \
	  grep -qE "^(PASS|FAIL)  flat timing" $(FLAT_DIR)/flat_timing.log || echo "FAIL  flat timing: no verdict"; \
	  grep -qE "^PASS  flat timing" $(FLAT_DIR)/flat_timing.log && exit $$status; exit 1

# ============================================================================
# Failing cases
# ============================================================================
# Each check runs on an input that must make it fail.
check-bad-own: check-bad-slvt check-bad-utilization check-bad-channels check-bad-scan check-bad-reset-x \
               check-bad-flat-timing
	@echo "own checks: every failing case failed"

check-bad-slvt:
	! python3 scripts/check_slvt.py asd_bank tests/cases/slvt_bad/asd_bank.v

check-bad-utilization:
	! python3 scripts/check_utilization.py asd_bank tests/cases/utilization_bad/asd_bank.def

check-bad-channels:
	! python3 scripts/check_channels.py tests/cases/channels_bad/asd_top.def \
	  --lef tests/cases/channels_bad/partitions.lef

# One SI pin moved, found by the trace, and one SE pin tied low, found only
# by the shift
check-bad-scan: $(B)/asd_bank/5_dplace.odb
	mkdir -p $(CHECKS_DIR)/scan_bad
	python3 tests/cases/scan_bad/break_netlist.py $(B)/asd_bank/5_dplace.v $(CHECKS_DIR)/scan_bad
	! tests/scan/run_scan.sh asd_bank $(CHECKS_DIR)/scan_bad/si_moved $(CHECKS_DIR)/scan_bad/si_moved.v
	! tests/scan/run_scan.sh asd_bank $(CHECKS_DIR)/scan_bad/se_low $(CHECKS_DIR)/scan_bad/se_low.v

check-bad-reset-x:
	! $(RESET_XCHECK) $(CHECKS_DIR)/reset_x_bad tests/cases/reset_x_bad/asd_top.sv

# The placed design against a clock of a quarter of the period
check-bad-flat-timing: $(FLAT_SPEF_asd_top) $(FLAT_SPEF_asd_bank) $(FLAT_SPEF_asd_factor)
	! FLAT_DIR=$(CHECKS_DIR)/flat_bad FLAT_SDC=tests/cases/flat_timing_bad/asd_top.func.sdc $(flat_env) \
	  $(call PNR_RUN,4) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_bad.log 2>&1
	grep -E "^FAIL  flat timing" $(CHECKS_DIR)/flat_timing_bad.log
