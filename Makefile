# ----------------------------------------------------------------------------
# Makefile -- synthesis and layout flow of every level
# ----------------------------------------------------------------------------

# Constraints of the layout stages and checks. A speed grade gives its own
# folder of patched copies.
SDC_DIR       ?= constraints
CLK_PERIOD_PS ?= 1204.8

# Sign-off reports of each level, in folders named after the configuration
SIGNOFF_DIR   ?= $(B)/signoff
CONFIG_SUFFIX ?=

include tools/tools.mk
include flow/lib/kit.mk
include mk/checks.mk
include mk/clocks.mk
include mk/docs.mk
include mk/handoff.mk
include mk/mutants.mk
include mk/formal.mk
include mk/views.mk

SHELL   := /bin/bash
B       := build
THREADS ?= 4

LEVELS  := asd_bank asd_factor asd_top
STAGES  := 1_floorplan 2_scan 3_gplace 4_stitch 5_dplace 6_clock 7_groute 8_droute \
           9_antenna 10_fill 11_eco final

DESIGN_JSON_asd_bank   ?= designs/asd_bank.json
DESIGN_JSON_asd_factor ?= designs/asd_factor.json
DESIGN_JSON_asd_top    ?= design.json

# The top keeps the footprint of its released layout (die, rows, partitions,
# buffers and every pin), so that it drops into the parent unchanged
KEEP_OUTLINE_DEF_asd_top ?= flow/asd_top/footprint.def

# Hardened partitions, black boxes at the top and abstracts in its layout
BLACKBOXES_asd_top       := asd_bank asd_factor
PARTITIONS               := asd_bank asd_factor
PARTITION_LEFS_asd_top   := $(foreach p,$(PARTITIONS),$(B)/$(p)/$(p).lef)
PARTITION_LIBS_asd_top   := $(foreach p,$(PARTITIONS),$(B)/$(p)/$(p)_ss.lib)
PARTITION_VIEWS_asd_top  := $(foreach p,$(PARTITIONS),$(foreach c,ss tt ff,$(B)/$(p)/$(p)_$(c).lib))
PARTITION_GDS_asd_top    := $(foreach p,$(PARTITIONS),$(B)/$(p)/final.gds)
PARTITION_CHAINS_asd_top := $(foreach p,$(PARTITIONS),$(B)/$(p)/scan_chains.txt)
PARTITION_INSERTION_asd_top := $(foreach p,$(PARTITIONS),$(B)/$(p)/port_insertion_ss.txt)
PORT_BUDGET_SDC_asd_top  := $(B)/asd_top/port_budgets.sdc
PARTITION_PLACES         := u_bank0=asd_bank u_bank1=asd_bank u_bank2=asd_bank u_bank3=asd_bank \
                            u_factor=asd_factor

# Thread count of the layout stages
PLACE_THREADS_asd_bank   := 4
PLACE_THREADS_asd_factor := 4
PLACE_THREADS_asd_top    := 8

STAGE_SCRIPT_1_floorplan := flow/lib/floorplan.tcl
STAGE_SCRIPT_2_scan      := flow/lib/scan_swap.tcl
STAGE_SCRIPT_3_gplace    := flow/lib/global_place.tcl
STAGE_SCRIPT_4_stitch    := flow/lib/scan_stitch.tcl
STAGE_SCRIPT_5_dplace    := flow/lib/detail_place.tcl
STAGE_SCRIPT_6_clock     := flow/lib/clock_tree.tcl
STAGE_SCRIPT_7_groute    := flow/lib/global_route.tcl
STAGE_SCRIPT_8_droute    := flow/lib/detail_route.tcl
STAGE_SCRIPT_9_antenna   := flow/lib/antenna.tcl
STAGE_SCRIPT_10_fill     := flow/lib/fill.tcl
STAGE_SCRIPT_11_eco      := flow/lib/eco_round.tcl
STAGE_SCRIPT_final       := flow/lib/final.tcl

BEFORE_2_scan   := 1_floorplan
BEFORE_3_gplace := 2_scan
BEFORE_4_stitch := 3_gplace
BEFORE_5_dplace := 4_stitch
BEFORE_6_clock  := 5_dplace
BEFORE_7_groute := 6_clock
BEFORE_8_droute := 7_groute
BEFORE_9_antenna := 8_droute
BEFORE_10_fill  := 9_antenna
BEFORE_11_eco   := 10_fill
BEFORE_final    := 11_eco

# Tool settings that a level's clock stage sources after loading, and that
# the database keeps for the later stages
LAYOUT_HOOKS_asd_top := tools/layout_hooks.tcl

# Inputs of a stage beside its script and the one before it
ROUTE_COMMON        := flow/lib/corners.tcl
STAGE_INPUTS_6_clock = flow/$(1)/clock.tcl flow/lib/clock_pins.tcl $(ROUTE_COMMON) $(LAYOUT_HOOKS_$(1)) \
    $(if $(PARTITION_INSERTION_$(1)),flow/lib/balance_pins.tcl $(PARTITION_INSERTION_$(1)))
STAGE_INPUTS_7_groute = $(ROUTE_COMMON)
STAGE_INPUTS_8_droute = $(ROUTE_COMMON)
STAGE_INPUTS_9_antenna = $(ROUTE_COMMON)
STAGE_INPUTS_10_fill = $(ROUTE_COMMON)
STAGE_INPUTS_11_eco  = flow/$(1)/eco.tcl $(ROUTE_COMMON)
STAGE_INPUTS_final   = $(ROUTE_COMMON) flow/lib/extract_def.tcl

# The final stage's extraction runs in the open OpenROAD, which sign-off
# uses too
EXTRACTOR ?= openroad

# Views of a level, handed to the layout stages
KIT_ENV = SDC_DIR=$(SDC_DIR) EXTRACTOR=$(EXTRACTOR) KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
    LIBS_SS="$(LIBS_SS)" LIBS_TT="$(LIBS_TT)" LIBS_FF="$(LIBS_FF)" DONT_USE="$(DONT_USE)" \
    MACRO_LEFS="$(call macro_lefs,$(1))" MACRO_LIBS="$(call macro_libs,$(1))" \
    PARTITION_LEFS="$(PARTITION_LEFS_$(1))" PARTITION_LIBS="$(PARTITION_LIBS_$(1))" \
    PARTITION_LIBS_SS="$(filter %_ss.lib,$(PARTITION_VIEWS_$(1)))" \
    PARTITION_LIBS_TT="$(filter %_tt.lib,$(PARTITION_VIEWS_$(1)))" \
    PARTITION_LIBS_FF="$(filter %_ff.lib,$(PARTITION_VIEWS_$(1)))" \
    PARTITION_CHAINS="$(PARTITION_CHAINS_$(1))" LAYOUT_HOOKS="$(LAYOUT_HOOKS_$(1))" \
    PORT_BUDGET_SDC="$(PORT_BUDGET_SDC_$(1))" KEEP_OUTLINE_DEF="$(KEEP_OUTLINE_DEF_$(1))" \
    BALANCE_BUFFERS="$(BALANCE_BUFFERS_$(1))"

FLOW_COMMON := flow/lib/common.tcl flow/lib/kit.mk tools/tools.mk

# Stream-out views of the kit
KIT_LYT  := $(KIT_DIR)/KLayout/asap7.lyt
CELL_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

.DELETE_ON_ERROR:

.PHONY: all test images ci-flow check-bad-cases ir-asd_bank ir-asd_factor ir-asd_top spine-asd_top clean-flowdev FORCE
all: $(foreach l,$(LEVELS),place-$(l))

# ============================================================================
# Continuous integration
# ============================================================================
# Function of every level from the RTL, the bank's flow through detailed
# placement with its checks and equivalence, and the early constraint checks
# of every level, and the module proofs. Four lanes run side by side with
# pinned thread counts, 15 threads in all: the top's function checks; the
# bank's function checks, its flow and then the top's synthesis and early
# checks; the factorization partition's function checks, synthesis and early
# checks; and the module proofs. The top's mutants check is the longest
# part, so its lane gets the most threads.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS     ?= 8
TEST_JOBS_asd_top    ?= 6
TEST_JOBS_asd_bank   ?= 3
TEST_JOBS_asd_factor ?= 3
TEST_JOBS_proofs     ?= 3

test:
	@$(MAKE) --no-print-directory -k -j 4 --output-sync=recurse test-top test-bank test-factor test-proofs

# Each lane runs to its end and then fails if any of its steps failed.
test-top:
	@status=0; \
	signoff run signoff/asd_top.toml --only $(SIGNOFF_FUNCTION) -j $(TEST_JOBS_asd_top) || status=1; \
	exit $$status

test-bank:
	@status=0; \
	signoff run signoff/asd_bank.toml --only $(SIGNOFF_FUNCTION) -j $(TEST_JOBS_asd_bank) || status=1; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	$(MAKE) --no-print-directory check-bad-cases || status=1; \
	$(MAKE) --no-print-directory check-floorplan-asd_bank || status=1; \
	signoff run signoff/asd_bank.toml --early $(B)/asd_bank/5_dplace.def -j $(TEST_JOBS_asd_bank) || status=1; \
	$(MAKE) --no-print-directory synth-asd_top || status=1; \
	signoff run signoff/asd_top.toml --early $(B)/asd_top/synth/synth.v -j $(TEST_JOBS_asd_bank) || status=1; \
	exit $$status

test-factor:
	@status=0; \
	signoff run signoff/asd_factor.toml --only $(SIGNOFF_FUNCTION) -j $(TEST_JOBS_asd_factor) || status=1; \
	$(MAKE) --no-print-directory synth-asd_factor || status=1; \
	signoff run signoff/asd_factor.toml --early $(B)/asd_factor/synth/synth.v -j $(TEST_JOBS_asd_factor) \
	  || status=1; \
	exit $$status

# The longest proofs take five minutes alone and up to twice that beside
# the sign-off lanes, hence the time-out.
test-proofs:
	@$(MAKE) --no-print-directory -k -j $(TEST_JOBS_proofs) module-proofs FORMAL_TIMEOUT=1200

.PHONY: test-top test-bank test-factor test-proofs

# ============================================================================
# Sign-off
# ============================================================================
# Every level from the checkout to GDS, ECO rounds included, then the
# sign-off command at each level, one at a time, and the project's own
# checks. SIGNOFF_RECORD=--record renews runs/signoff.csv, and --release
# beside it applies the release bars. The top's views are built for the
# hand-off.
SIGNOFF_RECORD ?=

# The runs and the checks are two recipe lines, so that make -n only prints
# the runs: a line that holds $(MAKE) is run even then.
signoff: $(foreach l,$(LEVELS),gds-$(l)) $(foreach l,$(LEVELS),abstract-$(l))
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	    > $(B)/signoff_$$level.log 2>&1 || status=1; \
	  tail -1 $(B)/signoff_$$level.log; \
	done; \
	echo $$status > $(B)/signoff.status
	$(MAKE) -k checks; status=$$?; test $$status = 0 && test "$$(cat $(B)/signoff.status)" = 0

# IR source points of the top, where its M9 straps cross the bumps, written
# into its sign-off configuration
bump-sources: $(B)/asd_top/final.odb
	python3 scripts/bump_sources.py $(B)/asd_top/final.def signoff/asd_top.common.toml

.PHONY: signoff bump-sources

# ============================================================================
# Stages of one level
# ============================================================================
# Each stage has a stamp of its inputs' content and runs again only when that
# changes. Stage results are a database and a DEF of the same name.
define LEVEL_RULES

$(B)/$(1)/synth/inputs.stamp: FORCE
	@flow/lib/stamp.sh $$@ $$$$(python3 flow/lib/filelist.py $(DESIGN_JSON_$(1))) \
	    $(DESIGN_JSON_$(1)) tools/synth.tcl $(SDC_DIR)/$(1).sdc $(FLOW_COMMON)

$(B)/$(1)/synth/files.txt: $(B)/$(1)/synth/inputs.stamp
	@python3 flow/lib/filelist.py $(DESIGN_JSON_$(1)) > $$@

$(B)/$(1)/synth/synth.v: $(B)/$(1)/synth/files.txt
	@echo "synth    $(1)"
	@$(call SYNTH_RUN,$(1),$(B)/$(1)/synth/files.txt,$(SDC_DIR)/$(1).sdc,$(B)/$(1)/synth,$(BLACKBOXES_$(1)))

synth-$(1): $(B)/$(1)/synth/synth.v

$(B)/$(1)/1_floorplan.stamp: FORCE
	@flow/lib/stamp.sh $$@ $(B)/$(1)/synth/synth.v flow/lib/floorplan.tcl \
	    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl \
	    flow/lib/grid_partition.tcl $(SDC_DIR)/$(1).sdc $(FLOW_COMMON) \
	    $(wildcard flow/$(1)/outline.tcl) $(PARTITION_LEFS_$(1)) $(PARTITION_LIBS_$(1)) \
	    $(KEEP_OUTLINE_DEF_$(1))

$(B)/$(1)/1_floorplan.stamp: | $(B)/$(1)/synth/synth.v $(PARTITION_LEFS_$(1))

$(foreach s,$(wordlist 2,$(words $(STAGES)),$(STAGES)),$(call STAGE_STAMP,$(1),$(s),$(BEFORE_$(s))))

$(foreach s,$(STAGES),$(call STAGE_RUN,$(1),$(s)))

# Views of a level come from its routed database and parasitics, and the
# top's also from its partitions' views
$(B)/$(1)/abstract.stamp: FORCE | $(B)/$(1)/final.odb
	@flow/lib/stamp.sh $$@ $(B)/$(1)/final.odb $(B)/$(1)/final.spef flow/lib/abstract.tcl \
	    flow/$(1)/setup.tcl $(SDC_DIR)/$(1).sdc $(FLOW_COMMON) \
	    $(PARTITION_LEFS_$(1)) $(PARTITION_VIEWS_$(1))

$(B)/$(1)/$(1).lef: $(B)/$(1)/abstract.stamp
	@echo "views    $(1) ss tt ff"
	@for corner in ss tt ff; do \
	  LEVEL=$(1) BUILD_DIR=$(B)/$(1) ABSTRACT_STAGE=final ABSTRACT_CORNER=$$$$corner $(call KIT_ENV,$(1)) \
	    $(call PNR_RUN,4) flow/lib/abstract.tcl > $(B)/$(1)/abstract_$$$$corner.log 2>&1 \
	    || { tail -30 $(B)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done

abstract-$(1): $(B)/$(1)/$(1).lef

# Mean clock arrival at the exchange registers, one corner a session, for
# the top's tree
$(B)/$(1)/port_insertion.stamp: FORCE | $(B)/$(1)/final.odb
	@flow/lib/stamp.sh $$@ $(B)/$(1)/final.odb $(B)/$(1)/final.spef flow/lib/port_insertion.tcl \
	    flow/$(1)/setup.tcl $(SDC_DIR)/$(1).sdc $(FLOW_COMMON)

$(B)/$(1)/port_insertion_ss.txt: $(B)/$(1)/port_insertion.stamp
	@for corner in ss ff; do \
	  LEVEL=$(1) BUILD_DIR=$(B)/$(1) INSERTION_CORNER=$$$$corner $(call KIT_ENV,$(1)) \
	    $(call PNR_RUN,4) flow/lib/port_insertion.tcl > $(B)/$(1)/port_insertion_$$$$corner.log 2>&1 \
	    || { tail -20 $(B)/$(1)/port_insertion_$$$$corner.log; exit 1; }; \
	  grep -E "^insertion" $(B)/$(1)/port_insertion_$$$$corner.log; \
	done

floorplan-$(1): $(B)/$(1)/1_floorplan.odb
scan-$(1):      $(B)/$(1)/2_scan.odb
gplace-$(1):    $(B)/$(1)/3_gplace.odb
stitch-$(1):    $(B)/$(1)/4_stitch.odb
place-$(1):     $(B)/$(1)/5_dplace.odb
clock-$(1):     $(B)/$(1)/6_clock.odb
groute-$(1):    $(B)/$(1)/7_groute.odb
droute-$(1):    $(B)/$(1)/8_droute.odb
route-$(1):     $(B)/$(1)/final.odb
gds-$(1):       $(B)/$(1)/final.gds

# The final stage writes the parasitics and netlist beside its database, so
# that a parallel make waits for that stage rather than stop on a missing file
$(B)/$(1)/final.spef $(B)/$(1)/final.v: $(B)/$(1)/final.odb
	@test -f $$@ || { echo "FAIL  $$@ was not written by the final stage"; exit 1; }

# GDS of the routed level, with the cells' and partitions' own GDS. The
# memories have no GDS of their own and stay empty cells.
$(B)/$(1)/final.gds: $(B)/$(1)/final.odb flow/lib/merge_gds.py $(PARTITION_GDS_$(1))
	@echo "gds      $(1)"
	@$(PYTHON_EXE) flow/lib/merge_gds.py --def $(B)/$(1)/final.def --technology $(KIT_LYT) \
	    $(foreach f,$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) $(PARTITION_LEFS_$(1)),--lef $(abspath $(f))) \
	    $(foreach f,$(CELL_GDS) $(PARTITION_GDS_$(1)),--gds $(f)) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' \
	    --output $$@ > $(B)/$(1)/gds.log 2>&1 || { tail -20 $(B)/$(1)/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(B)/$(1)/gds.log

.PHONY: synth-$(1) abstract-$(1) floorplan-$(1) scan-$(1) gplace-$(1) stitch-$(1) place-$(1)
.PHONY: clock-$(1) groute-$(1) droute-$(1) route-$(1) gds-$(1)
endef

# $(1) level, $(2) stage, $(3) stage before it
define STAGE_STAMP
$(B)/$(1)/$(2).stamp: FORCE | $(B)/$(1)/$(3).odb
	@flow/lib/stamp.sh $$@ $(B)/$(1)/$(3).odb $(STAGE_SCRIPT_$(2)) $(call STAGE_INPUTS_$(2),$(1)) \
	    flow/$(1)/setup.tcl $(SDC_DIR)/$(1).sdc $(FLOW_COMMON) \
	    $(PARTITION_LIBS_$(1)) $(PARTITION_CHAINS_$(1)) $(PORT_BUDGET_SDC_$(1)) \
	    $(if $(filter 1_% 2_% 3_% 4_% 5_%,$(2)),,$(PARTITION_VIEWS_$(1)))

endef

define STAGE_RUN
$(B)/$(1)/$(2).odb: $(B)/$(1)/$(2).stamp
	@echo "layout   $(1) $(2)"
	@LEVEL=$(1) BUILD_DIR=$(B)/$(1) THREADS=$(PLACE_THREADS_$(1)) $(call KIT_ENV,$(1)) \
	  $(call PNR_RUN,$(PLACE_THREADS_$(1))) $(STAGE_SCRIPT_$(2)) > $(B)/$(1)/$(2).log 2>&1 \
	  || { tail -40 $(B)/$(1)/$(2).log; exit 1; }
	@grep -E "^(wns|tns|hold|util|corner|antenna|eco)" $(B)/$(1)/$(2).log || true

endef

$(foreach l,$(LEVELS),$(eval $(call LEVEL_RULES,$(l))))

# The speed grade's rules name the levels and partitions in their
# prerequisites, so they come after them
include mk/grade.mk

$(B)/asd_top/6_clock.stamp: | $(PARTITION_INSERTION_asd_top)
$(foreach s,$(wordlist 2,$(words $(STAGES)),$(STAGES)),$(B)/asd_top/$(s).stamp): | $(PORT_BUDGET_SDC_asd_top)

# Each partition port's budget as a layout limit of the top, from its setup
# slack alone
$(PORT_BUDGET_SDC_asd_top): flow/lib/budget_sdc.py $(BUDGET_DIR)/asd_bank_func_ss.csv \
    $(BUDGET_DIR)/asd_factor_func_ss.csv
	@mkdir -p $(@D)
	@python3 flow/lib/budget_sdc.py --slack asd_bank $(BUDGET_DIR)/asd_bank_func_ss.csv \
	  --slack asd_factor $(BUDGET_DIR)/asd_factor_func_ss.csv --instances $(PARTITION_PLACES) \
	  --period $(CLK_PERIOD_PS) --output $@

# ============================================================================
# Flow checks
# ============================================================================
# The bank through global placement and scan stitching, the flow's own
# checks on the floorplan and on that database, then equivalence of its
# netlist with the RTL.
ci-flow: $(B)/asd_bank/4_stitch.odb
	@for stage in 1_floorplan 4_stitch; do \
	  LEVEL=asd_bank BUILD_DIR=$(B)/asd_bank CHECK_STAGE=$$stage $(call KIT_ENV,asd_bank) \
	    $(call PNR_RUN,4) flow/lib/ci_checks.tcl > $(B)/asd_bank/ci_checks.$$stage.log 2>&1 \
	    || { grep -E "^fault|Error" $(B)/asd_bank/ci_checks.$$stage.log | head -30; exit 1; }; \
	  tail -1 $(B)/asd_bank/ci_checks.$$stage.log; \
	done
	$(call EQUIV_RUN,asd_bank,$(B)/asd_bank/synth/files.txt,$(B)/asd_bank/4_stitch.v,$(B)/asd_bank/equiv)

# The flow's checks and the floorplan check, each on an input that must fail
check-bad-cases: $(B)/asd_bank/4_stitch.odb
	mkdir -p $(B)/flowdev/bad_cases
	LEVEL=asd_bank BUILD_DIR=$(B)/asd_bank BROKEN_DB=$(B)/flowdev/bad_cases/broken.odb \
	  $(call KIT_ENV,asd_bank) $(call PNR_RUN,4) tests/cases/ci_checks_bad/break_layout.tcl \
	  > $(B)/flowdev/bad_cases/break.log 2>&1
	! LEVEL=asd_bank BUILD_DIR=$(B)/asd_bank CHECK_STAGE=4_stitch \
	  CHECK_DB=$(B)/flowdev/bad_cases/broken.odb CHECK_SDC=tests/cases/ci_checks_bad/asd_bank.sdc \
	  $(call KIT_ENV,asd_bank) $(call PNR_RUN,4) flow/lib/ci_checks.tcl \
	  > $(B)/flowdev/bad_cases/ci_checks.log 2>&1
	grep -E "^fault" $(B)/flowdev/bad_cases/ci_checks.log
	! python3 scripts/check_floorplan.py asd_bank tests/cases/floorplan_bad/asd_bank.def \
	  --setup tests/cases/floorplan_bad/setup.tcl
	@echo "bad cases: every check failed as it must"

# Floorplan and scan targets of a placed level
check-floorplan-%: $(B)/%/5_dplace.odb
	python3 scripts/check_floorplan.py $* $(B)/$*/5_dplace.def \
	  $(if $(PARTITION_CHAINS_$*),--partition-chains $(PARTITION_CHAINS_$*))

# Early static IR drop of the placed top, with the partitions' cell areas
# taken from their placement reports
cell_area_of = $$(sed -n 's/^util .*(cells \([0-9.]*\) um2.*/\1/p' $(B)/$(1)/5_dplace.log | tail -1)

ir-asd_top: $(B)/asd_top/5_dplace.odb
	@LEVEL=asd_top BUILD_DIR=$(B)/asd_top $(call KIT_ENV,asd_top) \
	  BANK_CELL_AREA=$(call cell_area_of,asd_bank) FACTOR_CELL_AREA=$(call cell_area_of,asd_factor) \
	  $(call PNR_RUN,4) flow/asd_top/ir_estimate.tcl > $(B)/asd_top/ir_estimate.log 2>&1 \
	  || { tail -30 $(B)/asd_top/ir_estimate.log; exit 1; }
	@grep -E "^power|Worstcase IR|Percentage" $(B)/asd_top/ir_estimate.log

# Early static IR drop inside a placed partition
ir-asd_bank ir-asd_factor: ir-%: $(B)/%/5_dplace.odb
	@LEVEL=$* BUILD_DIR=$(B)/$* $(call KIT_ENV,$*) $(call PNR_RUN,4) flow/lib/ir_partition.tcl \
	  > $(B)/$*/ir_estimate.log 2>&1 || { tail -30 $(B)/$*/ir_estimate.log; exit 1; }
	@grep -E "^power|^sources|Worstcase IR|Percentage" $(B)/$*/ir_estimate.log

# Routes across the spine's centre at detailed placement
spine-asd_top: $(B)/asd_top/5_dplace.odb
	python3 flow/asd_top/spine_crossing.py $(B)/asd_top/5_dplace.def $(B)/asd_top/5_dplace.guide \
	  $(B)/asd_bank/asd_bank.lef

# Picture of a level's detailed placement
VIEWER ?= openroad

picture-%: $(B)/%/5_dplace.odb
	QT_QPA_PLATFORM=offscreen $(call KIT_ENV,$*) PICTURE_DEF=$(B)/$*/5_dplace.def \
	  PICTURE_LAYERS="M1 M5 M6" PICTURE_PNG=$(B)/$*/5_dplace.png \
	  $(VIEWER) -no_init -exit flow/lib/picture.tcl > $(B)/$*/picture.log 2>&1

# Pictures of the final layouts, for the documents, and of the top's cells
# and macros alone, in which the floorplan reads at a small size
images: $(foreach l,$(LEVELS),doc/images/$(l).png) doc/images/asd_top_floorplan.png

$(foreach l,$(LEVELS),doc/images/$(l).png): doc/images/%.png: $(B)/%/final.odb flow/lib/picture.tcl
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen $(call KIT_ENV,$*) PICTURE_DEF=$(B)/$*/final.def \
	  PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" PICTURE_PNG=$@ \
	  $(VIEWER) -no_init -exit flow/lib/picture.tcl > $(B)/$*/image.log 2>&1 \
	  || { tail -20 $(B)/$*/image.log; exit 1; }
	@convert $@ -colors 16 PNG8:$@
	@echo "image    $@ $$(du -k $@ | cut -f1) kB"

doc/images/asd_top_floorplan.png: $(B)/asd_top/final.odb scripts/floorplan_picture.py
	@mkdir -p doc/images
	@$(PYTHON_EXE) scripts/floorplan_picture.py $(B)/asd_top/final.def \
	  --lef $(CELL_LEFS) $(call macro_lefs,asd_top) $(PARTITION_LEFS_asd_top) --output $@
	@convert $@ -colors 16 PNG8:$@
	@echo "image    $@ $$(du -k $@ | cut -f1) kB"

clean-flowdev:
	rm -rf $(B)/flowdev

FORCE:

# The router's and the open OpenROAD's extraction compared
include mk/extraction.mk
