# ----------------------------------------------------------------------------
# formal.mk -- model-checked proofs of surviving sign-off mutants
# ----------------------------------------------------------------------------

# make mutant-proof-LEVEL.NUMBER proves one survivor of a sign-off mutants
# check equal to the design at the level's ports, from the run under
# MUTANT_RUNS/LEVEL, with the proof tests/formal/LEVEL.NUMBER.sby. Only a
# PASS of the model checker passes. make mutant-control-LEVEL.NUMBER runs
# the same setup on a mutant that the check kills, FORMAL_CONTROL_LEVEL.NUMBER,
# and passes only on a counterexample.
B              ?= build
FORMAL_DIR     := $(B)/mutant_proof
FORMAL_TIMEOUT ?= 1200

# Scan is held off as in the testbench. The top's memories stay boxes,
# compared at their pins, and pclk ticks on chosen clk edges. The top's reset
# pipeline starts asserted, because from a free start its logic runs for four
# cycles before the reset arrives.
FORMAL_COMMON          := --cells tests/formal/cells.v --low scan_en --low test_mode --low scan_in
FORMAL_ARGS_asd_bank   := --clock clk --reset rst_n --reset-cycles 2 \
                          $(foreach m,$(MACROS_asd_bank),--model models/$(m).v)
FORMAL_ARGS_asd_top    := --clock clk --clock pclk --reset rst_n --reset presetn --reset-start \
                          --model models/AO22x1_ASAP7_75t_R.v --model models/INVx1_ASAP7_75t_R.v \
                          $(foreach m,$(MACROS_asd_top),--box models/$(m).v --box-kind $(m))

# ============================================================================
# Proofs
# ============================================================================
# Registers that a mutant reaches first are kept apart in the two copies,
# all others are proved equal by induction. A proof may set more of them
# apart, by register name or by the gating cell in front of them.
FORMAL_ARGS_asd_bank.12    := --loose-gate u_gate_weighted
FORMAL_CONTROL_asd_bank.12 := 3

FORMAL_CONTROL_asd_top.24  := 3
FORMAL_CONTROL_asd_top.90  := 3
FORMAL_CONTROL_asd_top.97  := 3
FORMAL_CONTROL_asd_top.100 := 3

formal_level  = $(basename $(1))
formal_number = $(subst .,,$(suffix $(1)))

# $(1) proof name, $(2) mutant number, $(3) work folder
define FORMAL_RUN
	@mkdir -p $(3)
	@echo "proof    $(1) on mutant $(2)"
	@python3 scripts/mutant_select.py $(MUTANT_RUNS)/$(call formal_level,$(1))/mutants/mutated.v none $(3)/golden.v
	@python3 scripts/mutant_select.py $(MUTANT_RUNS)/$(call formal_level,$(1))/mutants/mutated.v $(2) $(3)/mutant.v
	@python3 tests/formal/prepare.py --top $(call formal_level,$(1)) --number $(2) \
	    --golden $(3)/golden.v --mutant $(3)/mutant.v --output $(3) \
	    $(FORMAL_COMMON) $(FORMAL_ARGS_$(call formal_level,$(1))) $(FORMAL_ARGS_$(1))
	@cp tests/formal/$(1).sby $(3)/proof.sby
	@rm -rf $(3)/proof
	@cd $(3) && /usr/bin/time -f "%e s" -o time.txt timeout $(FORMAL_TIMEOUT) sby -f proof.sby > proof.log 2>&1; \
	    tail -1 proof.log; cat time.txt
endef

mutant-proof-%: FORCE
	$(call FORMAL_RUN,$*,$(call formal_number,$*),$(FORMAL_DIR)/$*)
	@grep -q "DONE (PASS" $(FORMAL_DIR)/$*/proof.log || \
	    { echo "FAIL  mutant proof $*: no PASS, see $(FORMAL_DIR)/$*/proof.log"; exit 1; }

mutant-control-%: FORCE
	@test -n "$(FORMAL_CONTROL_$*)" || { echo "FAIL  mutant control $*: no control mutant"; exit 1; }
	$(call FORMAL_RUN,$*,$(FORMAL_CONTROL_$*),$(FORMAL_DIR)/$*.control)
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/$*.control/proof.log || \
	    { echo "FAIL  mutant control $*: no counterexample, see $(FORMAL_DIR)/$*.control/proof.log"; exit 1; }

# ============================================================================
# Module proofs
# ============================================================================
# make mutant-module-proof-LEVEL.NUMBER proves one survivor equal to the
# design at the ports of the one RTL module that it changes, with every input
# of that module free. The mutant is made from rtl/ by module_mutant.py and
# the miter by module_miter.py, and tests/formal/module.LEVEL.NUMBER.sby is
# the proof. make mutant-module-control-LEVEL.NUMBER runs the same setup on a
# second change of the module and passes only on a counterexample.
MODULE_DIR     := $(B)/module_proof
MODULE_COMMON  := --cells tests/formal/cells.v --clock clk --reset rst_n --reset-cycles 2 --equal .

MODULE_asd_top.100 := asd_interp_ctrl_readout
MODULE_ARGS_asd_top.100 := --low scan_en --source rtl/asd_clock_gate.sv

# The proof assumes the row count of invariant-proof-convert_hold on the
# design's copy. The control of 97 starts the store reads one group low and
# fails in the first reset. asd_top.97.short loads one row fewer per step of
# the zero root's multiplicity, and its counterexample runs through a
# conversion. The earlier control, one row fewer (asd_top.97.control), starts
# from unsatisfiable assumptions in this setup (tests/cases/mutants.rst,
# section 6.1).
MODULE_asd_top.97  := asd_factor_expand
MODULE_CONTROL_asd_top.97 := asd_top.97.group
MODULE_ARGS_asd_top.97  := --low scan_en --source rtl/asd_clock_gate.sv --source rtl/asd_gf_mul.sv \
                           --source rtl/asd_factor_taylor.sv \
                           --loose '^convert_rows\[' --loose '^convert_out_last\[' --reset-hold 2 \
                           --expose zero_multiplicity \
                           --property tests/formal/expand_restart.svh --property tests/formal/expand_convert.svh
MODULE_asd_top.97.short := asd_top.97

MODULE_asd_top.90  := asd_reencode
MODULE_ARGS_asd_top.90  := --low scan_en --source rtl/asd_clock_gate.sv --source rtl/asd_gf_inv.sv \
                           --source rtl/asd_gf_mul.sv --source rtl/asd_mult_assign.sv \
                           --source rtl/asd_reencode_locator.sv --source rtl/asd_reencode_lane.sv \
                           --loose '^ring\[' --property tests/formal/module.asd_top.90.miter.sv

# The control of 90 lets pass 0 take its first word from the ring. A second
# control, slot 58 left stale (asd_top.90.slot), runs with
# MODULE_CONTROL_asd_top.90=asd_top.90.slot. The gate left open on every
# cycle (asd_top.90.control) is, by a reading of the RTL, equal at the ports
# as well, so it cannot fail.
MODULE_CONTROL_asd_top.90 := asd_top.90.first

MODULE_asd_top.24  := asd_bank_discrepancy
MODULE_ARGS_asd_top.24  := --clock clk_weighted --loose '^discrepancy\[' --source rtl/asd_gf_mul.sv \
                           --property tests/formal/module.asd_top.24.miter.sv --guard 'discrepancy=fresh'
MODULE_FILES_asd_top.24 := tests/formal/discrepancy_fresh.v

MODULE_asd_top.24.restart := asd_top.24

MODULE_asd_bank.109      := asd_bank_discrepancy
MODULE_ARGS_asd_bank.109 := --clock clk_weighted --loose '^row_step\[' --source rtl/asd_gf_mul.sv \
                            --property tests/formal/module.asd_bank.109.miter.sv
MODULE_FILES_asd_bank.109 := tests/formal/row_step_held.vh

MODULE_asd_bank.9        := formal_bank_path
MODULE_ARGS_asd_bank.9   := --harness tests/formal/bank_path.sv --mutated asd_bank_ctrl --low scan_en \
                            --source rtl/asd_bank_discrepancy.sv --source rtl/asd_clock_gate.sv \
                            --source rtl/asd_gf_mul.sv --expose u_ctrl.tag_valid --expose u_ctrl.tag_pass \
                            --loose '^discrepancy\[' --loose '^xo_valid' --ignore xo_valid \
                            --property tests/formal/module.asd_bank.9.miter.sv --guard 'discrepancy=fresh'
MODULE_FILES_asd_bank.9  := tests/formal/discrepancy_fresh.v

# 18 and 90 change one instance of the bank, so the whole bank is the unit,
# with its four macros from the model. xo_coef is compared only while fresh,
# and the stage invariants carry the rows of a pass through both copies.
BANK_COEF_SOURCES := $(foreach m,asd_bank_ctrl asd_bank_discrepancy asd_bank_lane asd_sram_2p_32x46 \
                       asd_clock_gate asd_gf_mul,--source rtl/$(m).sv) --source models/fakeregfile_32x46.v
BANK_COEF_ARGS    := --low scan_en --low test_mode $(BANK_COEF_SOURCES) \
                     --expose u_ctrl.tag_valid --expose u_ctrl.tag_pass --guard 'xo_coef=coef_fresh' \
                     --loose '^xo_coef\[' --loose '^own_delay\[' --loose '^own_row\[' --loose '^product\[' \
                     --loose '^u_discrepancy\.weighted_q\[' --loose '^u_discrepancy\.lane_sum_q\[' \
                     --property tests/formal/module.asd_bank.coef.miter.sv

MODULE_asd_bank.18       := asd_bank
MODULE_ARGS_asd_bank.18  := $(BANK_COEF_ARGS) --loose '^u_mem2\.macro_data\[' --loose '^read_row\[137:92\]' \
                            --property tests/formal/module.asd_bank.18.miter.sv
MODULE_FILES_asd_bank.18 := tests/formal/coef_fresh.v

# The design's half of 90 alone: a fresh xo_coef equals the read register
# of the cycle before, which the mutant loads on every cycle. make
# bank-read-hold-proof proves it on the bank, and the 90 proof assumes it.
# make bank-read-hold-control compares xo_coef with the read register also
# while a row is at stage 3.
BANK_HOLD_DIR    := $(B)/module_proof/bank_read_hold
BANK_HOLD_EXPOSE := u_ctrl.tag_valid read_enable read_row u_mem0.macro_data u_mem1.macro_data \
                    u_mem2.macro_data u_mem3.macro_data

# $(1) proof or control
define BANK_HOLD_RUN
	@mkdir -p $(BANK_HOLD_DIR)/$(1)
	@python3 tests/formal/module_check.py --top asd_bank --harness rtl/asd_bank.sv \
	    $(BANK_COEF_SOURCES) --cells tests/formal/cells.v --clock clk \
	    --output $(BANK_HOLD_DIR)/$(1) $(foreach n,$(BANK_HOLD_EXPOSE),--expose $(n))
	@cp tests/formal/bank_read_hold.sv tests/formal/coef_fresh.v $(BANK_HOLD_DIR)/$(1)/
	@cp tests/formal/bank_read_hold.$(1).sby $(BANK_HOLD_DIR)/$(1)/proof.sby
	@rm -rf $(BANK_HOLD_DIR)/$(1)/proof
	@cd $(BANK_HOLD_DIR)/$(1) && /usr/bin/time -f "%e s" -o time.txt timeout $(FORMAL_TIMEOUT) sby -f proof.sby > proof.log 2>&1; \
	    tail -1 proof.log; cat time.txt
endef

bank-read-hold-proof: FORCE
	$(call BANK_HOLD_RUN,proof)
	@grep -q "DONE (PASS" $(BANK_HOLD_DIR)/proof/proof.log || \
	    { echo "FAIL  bank read hold proof: no PASS, see $(BANK_HOLD_DIR)/proof/proof.log"; exit 1; }

bank-read-hold-control: FORCE
	$(call BANK_HOLD_RUN,control)
	@grep -q "DONE (FAIL" $(BANK_HOLD_DIR)/control/proof.log || \
	    { echo "FAIL  bank read hold control: no counterexample, see $(BANK_HOLD_DIR)/control/proof.log"; exit 1; }

MODULE_asd_bank.90       := asd_bank
MODULE_ARGS_asd_bank.90  := $(BANK_COEF_ARGS) --property tests/formal/module.asd_bank.90.miter.sv
MODULE_FILES_asd_bank.90 := tests/formal/coef_fresh.v

# A bank takes the spine row only at an INIT, PASS or update beat, so a row
# that differs in other cycles, also during a reset, does not reach its ports.
MODULE_asd_bank.coef.receive      := asd_bank
MODULE_ARGS_asd_bank.coef.receive := --low scan_en --low test_mode $(BANK_COEF_SOURCES) \
                                     --expose u_ctrl.tag_valid --expose u_ctrl.tag_pass \
                                     --loose '^product\[' --loose '^lane_weight\[' \
                                     --loose '^u_discrepancy\.weighted_q\[' --loose '^u_discrepancy\.lane_sum_q\[' \
                                     --property tests/formal/module.asd_bank.coef.receive.miter.sv

# The read-out's output register takes a bank row only when it raises
# poly_valid with it, and poly_data is compared only while poly_valid is high.
MODULE_asd_bank.coef.readout      := asd_interp_ctrl_readout
MODULE_ARGS_asd_bank.coef.readout := --low scan_en --source rtl/asd_clock_gate.sv --loose '^poly_data\[' \
                                     --guard 'poly_data=gold_poly_valid'

# readers of the discrepancy and of xo_valid
INTERP_SOURCES := $(foreach m,asd_interp_ctrl_points asd_interp_ctrl_readout asd_pivot asd_pivot_decide \
                    asd_pivot_premux asd_clock_gate asd_gf_mul,--source rtl/$(m).sv)

MODULE_asd_top.24.pivot      := asd_interp_ctrl
MODULE_ARGS_asd_top.24.pivot := --low scan_en $(INTERP_SOURCES)
MODULE_asd_top.24.bank       := asd_bank_ctrl
MODULE_ARGS_asd_top.24.bank  :=
MODULE_asd_bank.9.valid      := asd_interp_ctrl
MODULE_ARGS_asd_bank.9.valid := --low scan_en $(INTERP_SOURCES)

# A name whose MODULE_ names another proof reuses its setup with its own mutant.
module_base = $(if $(MODULE_$(MODULE_$(1))),$(MODULE_$(1)),$(1))

# Under a harness the mutant keeps the module's name.
module_suffix = $(if $(filter --harness,$(MODULE_ARGS_$(1))),,_mutant)

# The expansion unit of factor 0 runs without its stack memory. Both copies
# take the same read data, and stack_watch.svh shows that every read that is
# used finds, in both copies, the data of the same write.
MODULE_asd_factor.0 := asd_factor_expand
MODULE_ARGS_asd_factor.0 := --low scan_en --source rtl/asd_clock_gate.sv --source rtl/asd_gf_mul.sv \
                            --source rtl/asd_factor_taylor.sv --reset-hold 2 \
                            --loose '^frame_base\[' --loose '^copy_base\[' --ignore stack_address \
                            --expose restore_write --expose save_write --expose pack_write \
                            --property tests/formal/expand_restart.svh --property tests/formal/expand_load.svh \
                            --property tests/formal/stack_watch.svh --property tests/formal/stack_frames.svh
MODULE_CONTROL_asd_factor.0 := asd_factor.0.pack

# The same setup without the helper assertions, so that a control must fail
# on the watched reads themselves. It has controls only: the store written
# one row up, and a restore one row above the saved frame.
MODULE_asd_factor.0.check         := asd_factor_expand
MODULE_ARGS_asd_factor.0.check    := $(subst --property tests/formal/stack_frames.svh,,$(MODULE_ARGS_asd_factor.0))
MODULE_CONTROL_asd_factor.0.check := asd_factor.0.pack
MODULE_asd_factor.0.restore         := asd_factor.0.check
MODULE_CONTROL_asd_factor.0.restore := asd_factor.0.control

# The unit reads stack data only where stack_watch.svh checks it. A rendering
# that replaces the data on all other cycles is proved equal to the design.
MODULE_asd_factor.0.unread      := asd_factor_expand
MODULE_ARGS_asd_factor.0.unread := --low scan_en --source rtl/asd_clock_gate.sv --source rtl/asd_gf_mul.sv \
                                   --source rtl/asd_factor_taylor.sv

# $(1) proof name, $(2) mutant name, $(3) work folder
define MODULE_RUN
	@mkdir -p $(3)
	@python3 tests/formal/module_mutant.py $(2) --suffix "$(call module_suffix,$(1))" --output $(3)/mutant.sv
	@python3 tests/formal/module_miter.py --top $(MODULE_$(1)) --suffix "$(call module_suffix,$(1))" --mutant $(3)/mutant.sv \
	    --output $(3) $(MODULE_COMMON) $(MODULE_ARGS_$(1))
	@cp tests/formal/module.$(1).sby $(MODULE_FILES_$(1)) $(3)/
	@mv $(3)/module.$(1).sby $(3)/proof.sby
	@rm -rf $(3)/proof
	@cd $(3) && /usr/bin/time -f "%e s" -o time.txt timeout $(FORMAL_TIMEOUT) sby -f proof.sby > proof.log 2>&1; \
	    tail -1 proof.log; cat time.txt
endef

mutant-module-proof-%: FORCE
	@test -n "$(MODULE_$*)" || { echo "FAIL  module proof $*: no module named"; exit 1; }
	$(call MODULE_RUN,$(call module_base,$*),$*,$(MODULE_DIR)/$*)
	@grep -q "DONE (PASS" $(MODULE_DIR)/$*/proof.log || \
	    { echo "FAIL  module proof $*: no PASS, see $(MODULE_DIR)/$*/proof.log"; exit 1; }

mutant-module-control-%: FORCE
	@test -n "$(MODULE_$*)" || { echo "FAIL  module control $*: no module named"; exit 1; }
	$(call MODULE_RUN,$(call module_base,$*),$(or $(MODULE_CONTROL_$*),$*.control),$(MODULE_DIR)/$*.control)
	@grep -q "DONE (FAIL" $(MODULE_DIR)/$*.control/proof.log || \
	    { echo "FAIL  module control $*: no counterexample, see $(MODULE_DIR)/$*.control/proof.log"; exit 1; }

# ----------------------------------------------------------------------------
# Properties of the driving modules
# ----------------------------------------------------------------------------
# make property-proof-NAME proves the assertions of tests/formal/NAME.sv on
# one RTL module with its clocks ungated, every input free but for the
# wrapper's own assumptions. make property-control-NAME runs the wrapper with
# CONTROL defined, which drops a needed assumption or widens the assertion,
# and passes only on a counterexample.
PROPERTY_DIR := $(B)/property_proof

PROPERTY_expand_finish     := asd_factor_expand
PROPERTY_ARGS_expand_finish := --source rtl/asd_clock_gate.sv --source rtl/asd_gf_mul.sv \
                               --source rtl/asd_factor_taylor.sv

PROPERTY_candidate_release     := asd_factor_candidate
PROPERTY_ARGS_candidate_release := --source rtl/asd_clock_gate.sv --source rtl/asd_gf_mul.sv

PROPERTY_candidate_pulse      := asd_factor_candidate
PROPERTY_ARGS_candidate_pulse := --source rtl/asd_clock_gate.sv --source rtl/asd_gf_mul.sv

PROPERTY_readout_rows      := asd_interp_ctrl_readout
PROPERTY_ARGS_readout_rows := --source rtl/asd_clock_gate.sv

# $(1) property name, $(2) proof or control, $(3) work folder
define PROPERTY_RUN
	@mkdir -p $(3)
	@python3 tests/formal/module_property.py --top $(PROPERTY_$(1)) --cells tests/formal/cells.v --clock clk \
	    --output $(3) $(PROPERTY_ARGS_$(1))
	@cp tests/formal/$(1).sv $(3)/
	@cp tests/formal/property.$(1).$(2).sby $(3)/proof.sby
	@rm -rf $(3)/proof
	@cd $(3) && /usr/bin/time -f "%e s" -o time.txt timeout $(FORMAL_TIMEOUT) sby -f proof.sby > proof.log 2>&1; \
	    tail -1 proof.log; cat time.txt
endef


# ============================================================================
# Guarantees on the controller and bank 1
# ============================================================================
# make mutant-module-guarantee-NAME proves the property that a module proof
# assumes, on the controller driving bank 1 (tests/formal/interp_bank.sv),
# with tests/formal/module.NAME.guarantee.sby. The control replaces one RTL
# module by the change NAME.guarantee.control and passes only on a
# counterexample.
GUARANTEE_SOURCES := $(foreach m,asd_interp_ctrl asd_interp_ctrl_points asd_interp_ctrl_readout asd_pivot \
                       asd_pivot_decide asd_pivot_premux asd_bank asd_bank_ctrl asd_bank_discrepancy \
                       asd_bank_lane asd_sram_2p_32x46 asd_clock_gate asd_gf_mul,rtl/$(m).sv) \
                     models/fakeregfile_32x46.v

GUARANTEE_EXPOSE_asd_top.24  := u_interp_ctrl.decide u_bank1.u_ctrl.op_decide u_bank1.u_discrepancy.clear \
                                u_bank1.u_discrepancy.accumulate_active u_bank1.u_discrepancy.accumulate_first
GUARANTEE_FILES_asd_top.24   := tests/formal/discrepancy_fresh.v
GUARANTEE_CONTROL_asd_top.24 := asd_interp_ctrl

# The constraint list and the read-out are cut to free outputs, a stronger
# property that the model checker settles faster. 9 keeps the read-out,
# whose READ ops it depends on.
GUARANTEE_CUT_asd_top.24     := asd_interp_ctrl_points asd_interp_ctrl_readout
GUARANTEE_CUT_asd_bank.109   := asd_interp_ctrl_points asd_interp_ctrl_readout
GUARANTEE_CUT_asd_bank.9     := asd_interp_ctrl_points

GUARANTEE_EXPOSE_asd_bank.9    := $(GUARANTEE_EXPOSE_asd_top.24) u_bank1.u_ctrl.tag_valid u_bank1.u_ctrl.tag_pass
GUARANTEE_FILES_asd_bank.9     := tests/formal/discrepancy_fresh.v
GUARANTEE_CONTROL_asd_bank.9   := asd_interp_ctrl

GUARANTEE_EXPOSE_asd_bank.109  := $(foreach n,pass_setup point_x weight_top row_active row_first,u_bank1.u_discrepancy.$(n))
GUARANTEE_FILES_asd_bank.109   := tests/formal/row_step_held.vh
GUARANTEE_CONTROL_asd_bank.109 := asd_interp_ctrl

# The read-out takes a bank row only one cycle after it is at stage 4 of
# bank 1. The constraint list is cut to free outputs.
GUARANTEE_EXPOSE_asd_bank.coef  := u_interp_ctrl.u_readout.row_take u_bank1.u_ctrl.tag_valid
GUARANTEE_CUT_asd_bank.coef     := asd_interp_ctrl_points
GUARANTEE_CONTROL_asd_bank.coef := asd_interp_ctrl_readout

# $(1) name, $(2) RTL files, $(3) work folder
define GUARANTEE_RUN
	@mkdir -p $(3)
	@python3 tests/formal/module_check.py --top formal_interp_bank --harness tests/formal/interp_bank.sv \
	    $(foreach f,$(2),--source $(f)) --cells tests/formal/cells.v --clock clk --output $(3) \
	    $(foreach n,$(GUARANTEE_EXPOSE_$(1)),--expose $(n)) $(foreach m,$(GUARANTEE_CUT_$(1)),--cut $(m))
	@cp tests/formal/module.$(1).guarantee.sby $(3)/proof.sby
	@cp tests/formal/module.$(1).guarantee.sv $(GUARANTEE_FILES_$(1)) $(3)/
	@rm -rf $(3)/proof
	@cd $(3) && /usr/bin/time -f "%e s" -o time.txt timeout $(FORMAL_TIMEOUT) sby -f proof.sby > proof.log 2>&1; \
	    tail -1 proof.log; cat time.txt
endef

property-proof-%: FORCE
	@test -n "$(PROPERTY_$*)" || { echo "FAIL  property proof $*: no module named"; exit 1; }
	$(call PROPERTY_RUN,$*,proof,$(PROPERTY_DIR)/$*)
	@grep -q "DONE (PASS" $(PROPERTY_DIR)/$*/proof.log || \
	    { echo "FAIL  property proof $*: no PASS, see $(PROPERTY_DIR)/$*/proof.log"; exit 1; }

property-control-%: FORCE
	@test -n "$(PROPERTY_$*)" || { echo "FAIL  property control $*: no module named"; exit 1; }
	$(call PROPERTY_RUN,$*,control,$(PROPERTY_DIR)/$*.control)
	@grep -q "DONE (FAIL" $(PROPERTY_DIR)/$*.control/proof.log || \
	    { echo "FAIL  property control $*: no counterexample, see $(PROPERTY_DIR)/$*.control/proof.log"; exit 1; }

# ----------------------------------------------------------------------------
# Reset path of the top
# ----------------------------------------------------------------------------
# make reset-path-proof proves, with test_mode low, that reset_top_n and
# reset_factor_n follow the rst_n port four cycles late and stretched by one
# cycle, so that a port pulse of any width, one edge included, reaches the
# partitions as two low cycles or more. make reset-path-control holds them
# to the port unstretched and passes only on a counterexample. The units of
# the top are boxes and are removed.
RESET_PATH_DIR := $(B)/reset_path

# $(1) proof or control
define RESET_PATH_RUN
	@mkdir -p $(RESET_PATH_DIR)/$(1)
	@cat rtl/*.sv models/*.v > $(RESET_PATH_DIR)/$(1)/sources.sv
	@cp tests/formal/reset_path.ys tests/formal/reset_path.sv $(RESET_PATH_DIR)/$(1)/
	@cp tests/formal/reset_path.$(1).sby $(RESET_PATH_DIR)/$(1)/proof.sby
	@rm -rf $(RESET_PATH_DIR)/$(1)/proof
	@cd $(RESET_PATH_DIR)/$(1) && yosys -q -s reset_path.ys > read.log 2>&1 || \
	    { echo "FAIL  reset path $(1): read stopped, see $(RESET_PATH_DIR)/$(1)/read.log"; exit 1; }
	@cd $(RESET_PATH_DIR)/$(1) && /usr/bin/time -f "%e s" -o time.txt timeout $(FORMAL_TIMEOUT) sby -f proof.sby > proof.log 2>&1; \
	    tail -1 proof.log; cat time.txt
endef

reset-path-proof: FORCE
	$(call RESET_PATH_RUN,proof)
	@grep -q "DONE (PASS" $(RESET_PATH_DIR)/proof/proof.log || \
	    { echo "FAIL  reset path proof: no PASS, see $(RESET_PATH_DIR)/proof/proof.log"; exit 1; }

reset-path-control: FORCE
	$(call RESET_PATH_RUN,control)
	@grep -q "DONE (FAIL" $(RESET_PATH_DIR)/control/proof.log || \
	    { echo "FAIL  reset path control: no counterexample, see $(RESET_PATH_DIR)/control/proof.log"; exit 1; }

# ----------------------------------------------------------------------------
# Loads of the expansion unit
# ----------------------------------------------------------------------------
# make factor-load-proof proves, on the factorization partition, that every
# beat marked last that the expansion unit takes is the 32nd or later since a
# reset or a restart, the guard of factor 0 (tests/formal/expand_load.svh).
# The candidate unit, the zero scan and the memories are cut to free outputs.
# make factor-load-control drops the read-out's property and passes only on a
# counterexample.
FACTOR_LOAD_DIR     := $(B)/factor_load
FACTOR_LOAD_SOURCES := $(foreach m,asd_factor_expand asd_factor_taylor asd_factor_candidate asd_factor_chien \
                         asd_gf_inv asd_gf_mul asd_clock_gate asd_sram_2p_128x64 asd_sram_sp_256x64,--source rtl/$(m).sv) \
                       --source models/fakeram_256x64.v --source models/fakeregfile_128x64.v
FACTOR_LOAD_ARGS    := $(foreach m,asd_factor_candidate asd_factor_chien asd_sram_2p_128x64 asd_sram_sp_256x64,--cut $(m)) \
                       $(foreach n,in_full in_kind in_last beat_ready expand_finished,--expose $(n))

# $(1) proof or control
define FACTOR_LOAD_RUN
	@mkdir -p $(FACTOR_LOAD_DIR)/$(1)
	@python3 tests/formal/module_check.py --top asd_factor --harness rtl/asd_factor.sv $(FACTOR_LOAD_SOURCES) \
	    --cells tests/formal/cells.v --clock clk --output $(FACTOR_LOAD_DIR)/$(1) $(FACTOR_LOAD_ARGS) > $(FACTOR_LOAD_DIR)/$(1)/check.log
	@cp tests/formal/factor_load.sv $(FACTOR_LOAD_DIR)/$(1)/
	@cp tests/formal/factor_load.$(1).sby $(FACTOR_LOAD_DIR)/$(1)/proof.sby
	@rm -rf $(FACTOR_LOAD_DIR)/$(1)/proof
	@cd $(FACTOR_LOAD_DIR)/$(1) && /usr/bin/time -f "%e s" -o time.txt timeout $(FORMAL_TIMEOUT) sby -f proof.sby > proof.log 2>&1; \
	    tail -1 proof.log; cat time.txt
endef

factor-load-proof: FORCE
	$(call FACTOR_LOAD_RUN,proof)
	@grep -q "DONE (PASS" $(FACTOR_LOAD_DIR)/proof/proof.log || \
	    { echo "FAIL  factor load proof: no PASS, see $(FACTOR_LOAD_DIR)/proof/proof.log"; exit 1; }

factor-load-control: FORCE
	$(call FACTOR_LOAD_RUN,control)
	@grep -q "DONE (FAIL" $(FACTOR_LOAD_DIR)/control/proof.log || \
	    { echo "FAIL  factor load control: no counterexample, see $(FACTOR_LOAD_DIR)/control/proof.log"; exit 1; }

mutant-module-guarantee-%: FORCE
	@test -n "$(GUARANTEE_EXPOSE_$*)" || { echo "FAIL  guarantee $*: no nets named"; exit 1; }
	$(call GUARANTEE_RUN,$*,$(GUARANTEE_SOURCES),$(MODULE_DIR)/$*.guarantee)
	@grep -q "DONE (PASS" $(MODULE_DIR)/$*.guarantee/proof.log || \
	    { echo "FAIL  guarantee $*: no PASS, see $(MODULE_DIR)/$*.guarantee/proof.log"; exit 1; }

mutant-module-guarantee-control-%: FORCE
	@test -n "$(GUARANTEE_CONTROL_$*)" || { echo "FAIL  guarantee control $*: no module named"; exit 1; }
	@mkdir -p $(MODULE_DIR)/$*.guarantee.control
	@python3 tests/formal/module_mutant.py $*.guarantee.control --suffix "" \
	    --output $(MODULE_DIR)/$*.guarantee.control/$(GUARANTEE_CONTROL_$*).sv
	$(call GUARANTEE_RUN,$*,$(patsubst rtl/$(GUARANTEE_CONTROL_$*).sv,$(MODULE_DIR)/$*.guarantee.control/$(GUARANTEE_CONTROL_$*).sv,$(GUARANTEE_SOURCES)),$(MODULE_DIR)/$*.guarantee.control)
	@grep -q "DONE (FAIL" $(MODULE_DIR)/$*.guarantee.control/proof.log || \
	    { echo "FAIL  guarantee control $*: no counterexample, see $(MODULE_DIR)/$*.guarantee.control/proof.log"; exit 1; }

# ----------------------------------------------------------------------------
# Invariants inside the expansion unit
# ----------------------------------------------------------------------------
# make invariant-proof-NAME proves the assertions of tests/formal/NAME.sv over
# internal nets of one RTL module, brought out as ports by module_check.py.
# make invariant-control-NAME reads the file with CONTROL defined and passes
# only on a counterexample.
INVARIANT_DIR := $(B)/invariant_proof

INVARIANT_convert_hold      := asd_factor_expand
INVARIANT_ARGS_convert_hold := --source rtl/asd_clock_gate.sv --source rtl/asd_gf_mul.sv \
                               --source rtl/asd_factor_taylor.sv \
                               $(foreach n,state top_valid inverse_key_valid pass_start in_flight read_active \
                                 read_valid_delay read_last_delay convert_start convert_active convert_rows \
                                 convert_out_valid convert_out_last shifted_valid shifted_last pass_end \
                                 zero_multiplicity,--expose $(n))

# $(1) name, $(2) proof or control, $(3) work folder
define INVARIANT_RUN
	@mkdir -p $(3)
	@python3 tests/formal/module_check.py --top $(INVARIANT_$(1)) --harness rtl/$(INVARIANT_$(1)).sv \
	    --cells tests/formal/cells.v --clock clk --output $(3) $(INVARIANT_ARGS_$(1)) > $(3)/prepare.log || \
	    { cat $(3)/prepare.log; exit 1; }
	@cp tests/formal/$(1).sv $(3)/
	@cp tests/formal/invariant.$(1).$(2).sby $(3)/proof.sby
	@rm -rf $(3)/proof
	@cd $(3) && /usr/bin/time -f "%e s" -o time.txt timeout $(FORMAL_TIMEOUT) sby -f proof.sby > proof.log 2>&1; \
	    tail -1 proof.log; cat time.txt
endef

invariant-proof-%: FORCE
	@test -n "$(INVARIANT_$*)" || { echo "FAIL  invariant proof $*: no module named"; exit 1; }
	$(call INVARIANT_RUN,$*,proof,$(INVARIANT_DIR)/$*)
	@grep -q "DONE (PASS" $(INVARIANT_DIR)/$*/proof.log || \
	    { echo "FAIL  invariant proof $*: no PASS, see $(INVARIANT_DIR)/$*/proof.log"; exit 1; }

invariant-control-%: FORCE
	@test -n "$(INVARIANT_$*)" || { echo "FAIL  invariant control $*: no module named"; exit 1; }
	$(call INVARIANT_RUN,$*,control,$(INVARIANT_DIR)/$*.control)
	@grep -q "DONE (FAIL" $(INVARIANT_DIR)/$*.control/proof.log || \
	    { echo "FAIL  invariant control $*: no counterexample, see $(INVARIANT_DIR)/$*.control/proof.log"; exit 1; }

# ============================================================================
# Op rules between the controller and the banks
# ============================================================================
# The read conditions of asd_bank 9 and 109 are split at the exchange. make
# stream-proof-interp_ctrl proves on the controller that its beats keep the
# op rules of tests/formal/op_stream.v and that it decides only in the window
# that they define. make stream-proof-bank.N proves on one bank, with its
# exchange inputs free under those rules, that the read condition of mutant
# N holds. make stream-control-NAME runs tests/formal/stream.NAME.control.sby,
# or that of the setup on the changed controller STREAM_CONTROL_NAME, and
# passes only on a counterexample.
STREAM_DIR := $(B)/op_stream

STREAM_TOP_interp_ctrl     := asd_interp_ctrl
STREAM_SOURCES_interp_ctrl := $(foreach m,asd_interp_ctrl asd_interp_ctrl_points asd_interp_ctrl_readout asd_pivot \
                                asd_pivot_decide asd_pivot_premux asd_clock_gate asd_gf_mul,rtl/$(m).sv)
STREAM_CUT_interp_ctrl     := asd_interp_ctrl_points
STREAM_EXPOSE_interp_ctrl  := decide state pass_live pass_timer pass_end pass_pending pass_decide_real \
                              plan plan_rows u_readout.phase

STREAM_TOP_bank     := asd_bank
STREAM_SOURCES_bank := $(foreach m,asd_bank asd_bank_ctrl asd_bank_discrepancy asd_bank_lane asd_sram_2p_32x46 \
                         asd_clock_gate asd_gf_mul,rtl/$(m).sv) models/fakeregfile_32x46.v
STREAM_EXPOSE_bank  := in_valid in_op u_ctrl.op_decide u_ctrl.seq_valid u_ctrl.seq_pass u_ctrl.seq_component \
                       u_ctrl.seq_row u_ctrl.top_row[0] u_ctrl.top_row[1] u_ctrl.top_row[2] u_ctrl.top_row[3] \
                       u_ctrl.tag_valid u_ctrl.tag_pass \
                       $(foreach n,clear accumulate_active accumulate_first pass_setup point_x weight_top \
                         row_active row_first,u_discrepancy.$(n))

# The controls of the controller are the changes run earlier on the
# guarantees of 9 and 109.
STREAM_CONTROL_interp_ctrl.9   := asd_bank.9.guarantee.control
STREAM_CONTROL_interp_ctrl.109 := asd_bank.109.guarantee.control

STREAM_PROOFS := $(foreach n,interp_ctrl bank.9 bank.109,stream-proof-$(n)) \
                 $(foreach n,interp_ctrl.9 interp_ctrl.109 bank.9 bank.109,stream-control-$(n))

stream_setup = $(firstword $(subst ., ,$(1)))

# $(1) setup, $(2) check, $(3) sby file, $(4) RTL files, top module first, $(5) work folder
define STREAM_RUN
	@mkdir -p $(5)
	@python3 tests/formal/module_check.py --top $(STREAM_TOP_$(1)) --harness $(firstword $(4)) \
	    $(foreach f,$(wordlist 2,$(words $(4)),$(4)),--source $(f)) --cells tests/formal/cells.v --clock clk \
	    --output $(5) $(foreach n,$(STREAM_EXPOSE_$(1)),--expose $(n)) $(foreach m,$(STREAM_CUT_$(1)),--cut $(m))
	@cp tests/formal/op_stream.v tests/formal/discrepancy_fresh.v tests/formal/row_step_held.vh \
	    tests/formal/stream.$(2).sv $(5)/
	@cp tests/formal/$(3) $(5)/proof.sby
	@rm -rf $(5)/proof
	@cd $(5) && /usr/bin/time -f "%e s" -o time.txt timeout $(FORMAL_TIMEOUT) sby -f proof.sby > proof.log 2>&1; \
	    tail -1 proof.log; cat time.txt
endef

stream-proof-%: FORCE
	@test -n "$(STREAM_TOP_$(call stream_setup,$*))" || { echo "FAIL  stream proof $*: no setup"; exit 1; }
	$(call STREAM_RUN,$(call stream_setup,$*),$*,stream.$*.sby,$(STREAM_SOURCES_$(call stream_setup,$*)),$(STREAM_DIR)/$*)
	@grep -q "DONE (PASS" $(STREAM_DIR)/$*/proof.log || \
	    { echo "FAIL  stream proof $*: no PASS, see $(STREAM_DIR)/$*/proof.log"; exit 1; }

# A control on a changed controller runs the controller's own check and sby
# file with the rendering in place of the RTL module.
stream_changed = $(STREAM_DIR)/$(1).control/$(STREAM_TOP_$(call stream_setup,$(1))).sv
stream_check   = $(if $(STREAM_CONTROL_$(1)),$(call stream_setup,$(1)),$(1))
stream_sources = $(if $(STREAM_CONTROL_$(1)),$(patsubst rtl/$(STREAM_TOP_$(call stream_setup,$(1))).sv,$(call \
                   stream_changed,$(1)),$(STREAM_SOURCES_$(call stream_setup,$(1)))),$(STREAM_SOURCES_$(call stream_setup,$(1))))

stream-control-%: FORCE
	@test -n "$(STREAM_TOP_$(call stream_setup,$*))" || { echo "FAIL  stream control $*: no setup"; exit 1; }
	@mkdir -p $(STREAM_DIR)/$*.control
	$(if $(STREAM_CONTROL_$*),@python3 tests/formal/module_mutant.py $(STREAM_CONTROL_$*) --suffix "" \
	    --output $(call stream_changed,$*))
	$(call STREAM_RUN,$(call stream_setup,$*),$(call stream_check,$*),stream.$(call stream_check,$*).control.sby,$(call \
	    stream_sources,$*),$(STREAM_DIR)/$*.control)
	@grep -q "DONE (FAIL" $(STREAM_DIR)/$*.control/proof.log || \
	    { echo "FAIL  stream control $*: no counterexample, see $(STREAM_DIR)/$*.control/proof.log"; exit 1; }

# asd_bank 18 and 90, each proof beside its control. The bank's proof of 90
# takes 230 to 316 s two at a time, the longest of the list.
BANK_COEF_PROOFS := $(foreach n,asd_bank.18 asd_bank.90 asd_bank.coef.receive asd_bank.coef.readout, \
                      mutant-module-proof-$(n) mutant-module-control-$(n)) \
                    mutant-module-guarantee-asd_bank.coef mutant-module-guarantee-control-asd_bank.coef \
                    bank-read-hold-proof bank-read-hold-control

# ============================================================================
# Proofs that hold
# ============================================================================
# Every proof that ends in PASS, each beside its control, as make test runs
# them. Proofs without a verdict stay out of this list (tests/cases/mutants.rst).
MODULE_PROOFS := $(foreach n,asd_top.100 asd_top.24 asd_top.24.pivot asd_top.24.bank asd_bank.109 asd_bank.9 \
                   asd_bank.9.valid,mutant-module-proof-$(n)) \
                 $(foreach n,asd_top.100 asd_top.24.restart asd_top.24.pivot asd_top.24.bank asd_bank.109 \
                   asd_bank.9 asd_bank.9.valid asd_top.97,mutant-module-control-$(n)) \
                 mutant-module-guarantee-asd_top.24 mutant-module-guarantee-control-asd_top.24 \
                 reset-path-proof reset-path-control \
                 $(foreach n,expand_finish candidate_release,property-proof-$(n) property-control-$(n))
MODULE_PROOFS += $(STREAM_PROOFS)

# asd_top 97 and the row count that it assumes
MODULE_PROOFS += mutant-module-proof-asd_top.97 mutant-module-control-asd_top.97.short \
                 invariant-proof-convert_hold invariant-control-convert_hold

MODULE_PROOFS += mutant-module-proof-asd_top.90 mutant-module-control-asd_top.90

# factor 0 and the guard of its loads
MODULE_PROOFS += $(foreach n,asd_factor.0 asd_factor.0.unread,mutant-module-proof-$(n)) \
                 $(foreach n,asd_factor.0 asd_factor.0.check asd_factor.0.unread,mutant-module-control-$(n)) \
                 factor-load-proof factor-load-control \
                 $(foreach n,readout_rows candidate_pulse,property-proof-$(n) property-control-$(n))

# asd_bank 18 and 90 with their readers
MODULE_PROOFS += $(BANK_COEF_PROOFS)

module-proofs: $(MODULE_PROOFS)

.PHONY: module-proofs

# ============================================================================
# Renderings against the sign-off mutants
# ============================================================================
# make mutant-rendering-check compares each rendering of module_mutant.py
# with the same mutant switched on in the mutated.v of the run under
# MUTANT_RUNS/LEVEL, and the RTL with every mutant off. It needs a sign-off
# run's mutants folder, so it stays out of make test.
RENDERING_DIR     := $(B)/rendering_check
RENDERING_TIMEOUT ?= 3600
RENDERED          := asd_factor.0 asd_bank.9 asd_bank.18 asd_bank.90 asd_bank.109 \
                     asd_top.24 asd_top.90 asd_top.97 asd_top.100

# Top 24 changes the discrepancy unit of bank 1 alone.
RENDERING_ARGS_asd_top.24 := --instance asd_bank:u_bank1 --instance asd_bank_discrepancy:u_discrepancy

# The control compares the rendering of bank 9 with mutant 1, a change of
# the same controller that a test kills.
RENDERING_CONTROL := asd_bank.9
RENDERING_CONTROL_NUMBER := 1

# $(1) level, $(2) mutant number or none, $(3) rendering or none, $(4) work folder
define RENDERING_RUN
	@mkdir -p $(4)
	@cd $(4) && /usr/bin/time -f "%e s" -o time.txt timeout $(RENDERING_TIMEOUT) \
	    python3 $(CURDIR)/tests/formal/rendering_check.py --level $(1) --number $(2) --rendering $(3) \
	    --mutants $(abspath $(MUTANT_RUNS))/$(1)/mutants --output . $(RENDERING_ARGS_$(1).$(2)) > result.txt 2>&1; \
	    echo $$? > status.txt; tail -1 result.txt; cat time.txt
endef

rendering-check-%: FORCE
	$(call RENDERING_RUN,$(call formal_level,$*),$(call formal_number,$*),$(if $(filter none,$(call \
	    formal_number,$*)),none,$*),$(RENDERING_DIR)/$*)
	@grep -qx 0 $(RENDERING_DIR)/$*/status.txt && grep -q "^PROVED" $(RENDERING_DIR)/$*/result.txt || \
	    { echo "FAIL  rendering check $*: not proved, see $(RENDERING_DIR)/$*"; exit 1; }

rendering-control: FORCE
	$(call RENDERING_RUN,$(call formal_level,$(RENDERING_CONTROL)),$(RENDERING_CONTROL_NUMBER),$(RENDERING_CONTROL),$(RENDERING_DIR)/control)
	@grep -q "^NOT PROVED .*not equivalent" $(RENDERING_DIR)/control/result.txt || \
	    { echo "FAIL  rendering control: no counterexample, see $(RENDERING_DIR)/control"; exit 1; }

mutant-rendering-check: rendering-control \
                        $(foreach l,asd_bank asd_factor asd_top,rendering-check-$(l).none $(foreach \
                          n,$(filter $(l).%,$(RENDERED)),rendering-check-$(n)))

.PHONY: mutant-rendering-check rendering-control
