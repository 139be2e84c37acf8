# ----------------------------------------------------------------------------
# tools.mk -- tool commands for synthesis, layout and equivalence
# ----------------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
EQUIV_TOOL  := eqcheck
SIM_TOOL    := poppy

SYNTH_EFFORT ?= medium

# Scan shift simulation, called by tests/scan/run_scan.sh
SCAN_SIM := tools/scan_sim.sh

# Layout stage runner
# $(1) is the thread count. Every stage script reads its level and folders
# from the environment.
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -exit -threads $(1)

# Timer setting of the parent view check's second flat timing
PARENT_APART_HOOK := tools/inputs_apart.tcl

# ============================================================================
# Synthesis
# ============================================================================
# $(1) level, $(2) file list, $(3) flow SDC, $(4) output folder,
# $(5) black boxes
define SYNTH_RUN
	mkdir -p $(4)
	@SYNTH_TOP=$(1) SYNTH_FILELIST=$(2) SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT=$(4) SYNTH_BLACKBOXES="$(5)" SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIBS="$(LIBS_SS)" \
	SYNTH_MACRO_LIBS="$(call macro_libs,$(1))" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,$(1))" \
	$(SYNTH_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }
	@grep -E "FLOW-04[012]" $(4)/synth.log | tail -3
endef

# ============================================================================
# Equivalence
# ============================================================================
# $(1) level, $(2) reference, $(3) netlist, $(4) work folder, $(5) Liberty
# of black boxes that both sides instantiate (optional), $(6) clocks (clk
# if not given; with several, the checker's rule on control pins is off,
# as for the mutants). The checker
# refuses linked paths and inputs in its own folder, so the inputs are copied
# one folder below the real work folder. Scan is held off and scan_out, which
# the RTL ties low and the layout drives, is taken off both sides.
EQUIV_THREADS ?= 4

define EQUIV_RUN
	@echo "equiv    $(1) $(3)"
	@rm -rf $(4) && mkdir -p $(4)/in
	@$(SYNTH_TOOL) ref --top $(1) $(foreach l,$(LIBS_SS) $(call macro_libs,$(1)) $(5),--lib $(l)) \
	    $(foreach m,$(MACROS_$(1)),--blackbox $(m)) --remove-port scan_out \
	    -o $(4)/in/ref.v -f $(2) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	@python3 tools/drop_port.py scan_out < $(3) > $(4)/in/net.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(LIBS_SS) $(call macro_libs,$(1)) $(5),'$(l)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach c,$(or $(6),clk),'$(c)'))]"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1500"; } > $(4)/job.yaml
	@cd $$(realpath $(4)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# ============================================================================
# Mutant equivalence
# ============================================================================
# $(1) top, $(2) golden sources, $(3) mutant sources, $(4) work folder,
# $(5) clocks, $(6) resets held low at the start, $(7) search budget in
# seconds, $(8) black boxes. Both sides come from the sign-off's rendering of
# the RTL, so registers keep their names. Mode replace claims that, after the
# reset, every power-up of the mutant acts as some power-up of the golden
# under any inputs. MUTANT_UNSET=chosen_after_reset lets the golden choose
# what the registers without reset hold after it, a weaker claim that a
# pass then names. Exit 0 of the checker is a proof, 1 a difference,
# anything else no answer.
MUTANT_EQUIV_THREADS ?= 4
MUTANT_UNSET         ?=

define MUTANT_EQUIV_RUN
	@rm -rf $(4) && mkdir -p $(4)/in
	@$(SYNTH_TOOL) ref --top $(1) $(foreach l,$(LIBS_SS),--lib $(l)) $(foreach m,$(8),--blackbox $(m)) \
	    -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	@$(SYNTH_TOOL) --top $(1) $(foreach l,$(LIBS_SS),--lib $(l)) $(foreach m,$(8),--blackbox $(m)) \
	    --same-polarity --registers keep --mem-max-bits 32768 --hints $(4)/in/st \
	    --threads $(MUTANT_EQUIV_THREADS) -o $(4)/in/net.v $(3) > $(4)/synth.log 2>&1 \
	    || { tail -20 $(4)/synth.log; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(LIBS_SS),'$(l)'))]"; \
	  echo "mode: replace"; \
	  echo "reset: {$$(printf '%s: 0, ' $(6) | sed 's/, $$//')}"; \
	  echo "reset_cycles: 4"; \
	  $(if $(MUTANT_UNSET),echo "unset_registers: $(MUTANT_UNSET)";) \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach c,$(5),'$(c)'))]"; \
	  $(if $(word 2,$(5)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/st']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "trace_vcd: 'trace.vcd'"; \
	  echo "threads: $(MUTANT_EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(7)"; } > $(4)/job.yaml
	@cd $$(realpath $(4)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -m1 "Verdict:" run.log | sed 's/.*Verdict: /  /'; exit $$status
endef

comma := ,
empty :=
space := $(empty) $(empty)
