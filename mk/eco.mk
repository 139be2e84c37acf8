# ----------------------------------------------------------------------------
# eco.mk -- release 1.3, the reset stretch ECO on the routed top
# ----------------------------------------------------------------------------

# The Makefile no longer includes this file: the stretch is part of the RTL,
# so the patches in eco/reset_stretch no longer apply. It builds release 1.3
# at commit 2ddf3a3 (make signoff, then make eco-signoff).

B           ?= build
ECO         := reset_stretch
ECO_DIR     := $(B)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))

.PHONY: eco-sources

# ============================================================================
# Sources
# ============================================================================
# The released RTL, testbench and design description are copied and the
# ECO's patches applied to the copy. The released files stay as they are.
$(ECO_SRC)/inputs.stamp: FORCE
	@flow/lib/stamp.sh $@ $(ECO_PATCHES) design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.stamp
	@echo "eco      sources $(ECO)"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json
	@cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SRC) -p1 < $$patch || { echo "FAIL  eco: $$patch does not apply"; exit 1; }; \
	done

eco-sources: $(ECO_SRC)/design.json

# ============================================================================
# Synthesis of the patched copy
# ============================================================================
# The reference of the ECO's equivalence and sign-off. Its layout is not
# built from it: the layout is the released database with the ECO's edits.
ECO_SYNTH := $(ECO_DIR)/synth

$(ECO_SYNTH)/inputs.stamp: FORCE | $(ECO_SRC)/design.json
	@flow/lib/stamp.sh $@ $$(python3 flow/lib/filelist.py $(ECO_SRC)/design.json) \
	    $(ECO_SRC)/design.json tools/synth.tcl constraints/asd_top.sdc $(FLOW_COMMON)

$(ECO_SYNTH)/files.txt: $(ECO_SYNTH)/inputs.stamp
	@python3 flow/lib/filelist.py $(ECO_SRC)/design.json > $@

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/files.txt
	@echo "synth    asd_top, ECO $(ECO)"
	@$(call SYNTH_RUN,asd_top,$(ECO_SYNTH)/files.txt,constraints/asd_top.sdc,$(ECO_SYNTH),$(BLACKBOXES_asd_top))

# ============================================================================
# Layout
# ============================================================================
# The ECO starts from the released top's final database and writes its
# result where the base flow keeps its own ECO round, so that the final
# stage, the GDS merge and the views run unchanged in the variant's folder.
ECO_LAYOUT := $(ECO_DIR)/asd_top
ECO_START  := $(B)/asd_top/final.odb
ECO_SCRIPT := flow/asd_top/eco_$(ECO).tcl

$(ECO_LAYOUT)/11_eco.stamp: FORCE | $(ECO_START)
	@flow/lib/stamp.sh $@ $(ECO_START) $(ECO_SCRIPT) $(ROUTE_COMMON) flow/asd_top/setup.tcl \
	    constraints/asd_top.sdc $(FLOW_COMMON) $(PARTITION_VIEWS_asd_top) $(PORT_BUDGET_SDC_asd_top)

$(ECO_LAYOUT)/11_eco.odb: $(ECO_LAYOUT)/11_eco.stamp
	@echo "eco      layout asd_top from $(ECO_START)"
	@LEVEL=asd_top BUILD_DIR=$(ECO_LAYOUT) ECO_START=$(ECO_START) THREADS=$(PLACE_THREADS_asd_top) \
	  $(call KIT_ENV,asd_top) $(call PNR_RUN,$(PLACE_THREADS_asd_top)) $(ECO_SCRIPT) \
	  > $(ECO_LAYOUT)/11_eco.log 2>&1 || { tail -40 $(ECO_LAYOUT)/11_eco.log; exit 1; }
	@grep -E "^eco" $(ECO_LAYOUT)/11_eco.log

$(ECO_LAYOUT)/final.stamp: FORCE | $(ECO_LAYOUT)/11_eco.odb
	@flow/lib/stamp.sh $@ $(ECO_LAYOUT)/11_eco.odb $(STAGE_SCRIPT_final) $(call STAGE_INPUTS_final,asd_top) \
	    flow/asd_top/setup.tcl constraints/asd_top.sdc $(FLOW_COMMON) $(PARTITION_VIEWS_asd_top)

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.stamp
	@echo "layout   asd_top final, ECO $(ECO)"
	@LEVEL=asd_top BUILD_DIR=$(ECO_LAYOUT) THREADS=$(PLACE_THREADS_asd_top) $(call KIT_ENV,asd_top) \
	  $(call PNR_RUN,$(PLACE_THREADS_asd_top)) $(STAGE_SCRIPT_final) > $(ECO_LAYOUT)/final.log 2>&1 \
	  || { tail -40 $(ECO_LAYOUT)/final.log; exit 1; }
	@grep -E "^(wns|tns|hold|util|corner)" $(ECO_LAYOUT)/final.log

$(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb
	@test -f $@ || { echo "FAIL  $@ was not written by the final stage"; exit 1; }

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/lib/merge_gds.py $(PARTITION_GDS_asd_top)
	@echo "gds      asd_top, ECO $(ECO)"
	@$(PYTHON_EXE) flow/lib/merge_gds.py --def $(ECO_LAYOUT)/final.def --technology $(KIT_LYT) \
	    $(foreach f,$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,asd_top) $(PARTITION_LEFS_asd_top),--lef $(abspath $(f))) \
	    $(foreach f,$(CELL_GDS) $(PARTITION_GDS_asd_top),--gds $(f)) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' \
	    --output $@ > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_LAYOUT)/gds.log

# Views for the parent, one corner a session as for the released top
$(ECO_LAYOUT)/abstract.stamp: FORCE | $(ECO_LAYOUT)/final.odb
	@flow/lib/stamp.sh $@ $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.spef flow/lib/abstract.tcl \
	    flow/asd_top/setup.tcl constraints/asd_top.sdc $(FLOW_COMMON) \
	    $(PARTITION_LEFS_asd_top) $(PARTITION_VIEWS_asd_top)

$(ECO_LAYOUT)/asd_top.lef: $(ECO_LAYOUT)/abstract.stamp
	@echo "views    asd_top ss tt ff, ECO $(ECO)"
	@for corner in ss tt ff; do \
	  LEVEL=asd_top BUILD_DIR=$(ECO_LAYOUT) ABSTRACT_STAGE=final ABSTRACT_CORNER=$$corner \
	    $(call KIT_ENV,asd_top) $(call PNR_RUN,4) flow/lib/abstract.tcl \
	    > $(ECO_LAYOUT)/abstract_$$corner.log 2>&1 || { tail -30 $(ECO_LAYOUT)/abstract_$$corner.log; exit 1; }; \
	done

# Synthesis of the patched copy against the ECO's netlist. The partitions'
# scan_in pins are left open on both sides: the RTL ties them to the ports
# and chain stitching rewires them, behind scan inputs that scan_en = 0
# deselects. The checker runs in its own folder, so the partitions' views go
# by their real paths, which the recipe takes once they are built.
ECO_EQUIV_INPUT := $(ECO_DIR)/equiv_input

$(ECO_DIR)/equiv/report.json: $(ECO_SYNTH)/synth.v $(ECO_LAYOUT)/final.v scripts/cut_pins.py
	@mkdir -p $(ECO_EQUIV_INPUT)
	@python3 scripts/cut_pins.py scan_in asd_bank asd_factor < $(ECO_SYNTH)/synth.v > $(ECO_EQUIV_INPUT)/reference.v
	@python3 scripts/cut_pins.py scan_in asd_bank asd_factor < $(ECO_LAYOUT)/final.v > $(ECO_EQUIV_INPUT)/layout.v
	@echo "$(ECO_EQUIV_INPUT)/reference.v" > $(ECO_EQUIV_INPUT)/reference.txt
	$(call EQUIV_RUN,asd_top,$(ECO_EQUIV_INPUT)/reference.txt,$(ECO_EQUIV_INPUT)/layout.v,$(ECO_DIR)/equiv,$(realpath $(PARTITION_LIBS_asd_top)),clk pclk)

.PHONY: eco-synth eco-layout eco-views eco-equiv
eco-synth:  $(ECO_SYNTH)/synth.v
eco-layout: $(ECO_LAYOUT)/final.gds
eco-views:  $(ECO_LAYOUT)/asd_top.lef
eco-equiv:  $(ECO_DIR)/equiv/report.json

# ============================================================================
# Whole pass
# ============================================================================
# The ECO's layout and views, its equivalence, the sign-off command on its
# configuration, then the project's own checks on its layout. The top's
# levels check reads the partitions' runs, which make signoff leaves in the
# build; they are run here only where missing.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_CHECK_VARS := CHECKS_DIR=$(ECO_CHECKS_DIR) FLAT_NETLIST_asd_top=$(ECO_LAYOUT)/final.v \
    FLAT_SPEF_asd_top=$(ECO_LAYOUT)/final.spef FLAT_HOLD_MARGIN=10 \
    VIEW_DIR=$(ECO_LAYOUT)

$(foreach p,$(PARTITIONS),$(B)/signoff/$(p)/report.json): $(B)/signoff/%/report.json: | gds-% abstract-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) > $(B)/signoff_$*.log 2>&1; tail -1 $(B)/signoff_$*.log

eco-signoff: eco-layout eco-views eco-equiv $(foreach p,$(PARTITIONS),$(B)/signoff/$(p)/report.json)
	signoff run signoff/asd_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	  > $(B)/signoff_asd_top_eco.log 2>&1; echo $$? > $(ECO_DIR)/signoff.status; \
	  tail -1 $(B)/signoff_asd_top_eco.log
	$(MAKE) -k eco-checks; status=$$?; test $$status = 0 && test "$$(cat $(ECO_DIR)/signoff.status)" = 0

eco-checks:
	@$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) flat-timing port-budget eco-clock-report eco-ir-split \
	  eco-scan eco-reset-x eco-case check-parent-views

# Exchange registers of the banks against the top's spine registers, on the
# ECO's database and flat arrivals
eco-clock-report: $(ECO_CHECKS_DIR)/flat/func.ss.summary.csv $(ECO_CHECKS_DIR)/flat/func.ff.summary.csv
	@mkdir -p $(ECO_CHECKS_DIR)/clocks
	@status=0; for corner in ss ff; do \
	  log=$(ECO_CHECKS_DIR)/clocks/asd_top_$$corner.log; \
	  LEVEL=asd_top BUILD_DIR=$(ECO_LAYOUT) CLOCK_CORNER=$$corner CLOCK_DIR=$(ECO_CHECKS_DIR)/clocks \
	    CLOCK_FLAT_DIR=$(ECO_CHECKS_DIR)/flat $(call KIT_ENV,asd_top) $(call PNR_RUN,4) scripts/clock_report.tcl \
	    > $$log 2>&1 || status=1; \
	  grep -E "^(fault|exchange|DONE|PASS|FAIL)" $$log; \
	  grep -qE "^(DONE|PASS|FAIL)  clock report" $$log || { echo "FAIL  clock report asd_top $$corner: no summary in $$log"; status=1; }; \
	  grep -qE "^FAIL" $$log && status=1; \
	done; exit $$status

eco-ir-split:
	python3 scripts/check_ir_split.py \
	  $(foreach p,$(PARTITIONS),--report $(p)=$(B)/signoff/$(p)/report.json --layout $(p)=$(B)/$(p)/final.def) \
	  --report asd_top=$(B)/signoff/asd_top_eco/report.json --layout asd_top=$(ECO_LAYOUT)/final.def

# The ECO's routed netlist, with the partitions' stitched netlists
eco-scan: $(ECO_LAYOUT)/final.v $(B)/asd_bank/5_dplace.odb $(B)/asd_factor/5_dplace.odb
	SCAN_SIM=$(SCAN_SIM) tests/scan/run_scan.sh asd_top $(ECO_CHECKS_DIR)/scan/asd_top \
	  $(ECO_LAYOUT)/final.v $(B)/asd_bank/5_dplace.v $(B)/asd_factor/5_dplace.v

eco-reset-x: $(ECO_SRC)/design.json
	$(RESET_XCHECK) $(ECO_CHECKS_DIR)/reset_x $(ECO_SRC)/rtl/*.sv models/*.v

# The reset pulse sequence in the four-state simulator, on the patched RTL
eco-case: $(ECO_SRC)/design.json
	BENCH_DESIGN=$(ECO_SRC)/design.json BENCH_OUT=$(ECO_CHECKS_DIR)/bench tools/poppy_bench.sh +test=reset_transfer +seed=5 +pulse

.PHONY: eco-signoff eco-checks eco-clock-report eco-ir-split eco-scan eco-reset-x eco-case

# Paths into the six reset end flops, in release 1.2's top and in the ECO's,
# setup at SS and hold at FF on each final SPEF
eco-reset-paths:
	@for folder in $(B)/asd_top $(ECO_LAYOUT); do \
	  LEVEL=asd_top BUILD_DIR=$$folder PATH_DB=$$folder/final.odb PATH_SPEF=$$folder/final.spef \
	    $(call KIT_ENV,asd_top) $(call PNR_RUN,2) scripts/reset_paths.tcl > $$folder/reset_paths.log 2>&1 \
	    || { tail -20 $$folder/reset_paths.log; exit 1; }; \
	  echo "$$folder"; grep "^path" $$folder/reset_paths.log; \
	done

.PHONY: eco-reset-paths
