# ----------------------------------------------------------------------------
# grade.mk -- the 900 MHz speed grade
# ----------------------------------------------------------------------------

GRADE             := 900
GRADE_BUILD       := build/g$(GRADE)
GRADE_SDC         := $(GRADE_BUILD)/constraints
GRADE_PATCHES     := $(sort $(wildcard grade/$(GRADE)/*.patch))
GRADE_PERIOD      := 1111.1
GRADE_PERIOD_NS   := 1.1111
GRADE_DOC_SECTION := 11.1
GRADE_LEVELS       = $(LEVELS)

# The partitions' own insertion is timed with a BUFx4 at clk. A weaker delay
# buffer at a bank's clk pin slowed the clock inside the bank by 16 ps at SS,
# against 5.5 ps behind a BUFx4, which put two placements over the 25 ps
# limit on their exchange registers.
GRADE_BALANCE_BUFFERS := BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R

# Section of the integration notes with the grade's exceptions for the
# parent, by grade, for the hand-off's notes
GRADE_DOC_SECTION_$(GRADE) := $(GRADE_DOC_SECTION)

.PHONY: grade-sources grade-place grade-layout grade-checks grade-parent-views signoff-$(GRADE)

# ============================================================================
# Sources
# ============================================================================
# The released constraints and the parent view check's SDC are copied and the
# grade's patches applied to the copy. The RTL is the released one.
$(GRADE_SDC)/inputs.stamp: FORCE
	@flow/lib/stamp.sh $@ $(GRADE_PATCHES) $(wildcard constraints/*.sdc) tests/parent_views/asd_parent.sdc

$(GRADE_SDC)/asd_top.sdc: $(GRADE_SDC)/inputs.stamp
	@echo "grade    $(GRADE) constraints"
	@rm -f $(GRADE_SDC)/*.sdc
	@cp constraints/*.sdc tests/parent_views/asd_parent.sdc $(GRADE_SDC)/
	@for patch in $(GRADE_PATCHES); do \
	  patch -s -d $(GRADE_BUILD) -p1 < $$patch || { echo "FAIL  grade: $$patch does not apply"; exit 1; }; \
	done

grade-sources: $(GRADE_SDC)/asd_top.sdc

# ============================================================================
# Layout
# ============================================================================
# The grade's levels run through the same stages in their own build folder,
# at the grade's period, on the patched constraints. The parent view check
# holds the grade's parent SDC to the exceptions of the grade's own section
# of the integration notes.
GRADE_VARS = B=$(GRADE_BUILD) SDC_DIR=$(GRADE_SDC) CLK_PERIOD_PS=$(GRADE_PERIOD) \
    SIGNOFF_DIR=$(B)/signoff CONFIG_SUFFIX=_$(GRADE) VIEW_SDC=$(GRADE_SDC)/asd_parent.sdc \
    VIEW_DOC_SECTION=$(GRADE_DOC_SECTION) \
    $(foreach l,$(PARTITIONS),KEEP_OUTLINE_DEF_$(l)=$(B)/$(l)/final.def) \
    BALANCE_BUFFERS_asd_top="$(GRADE_BALANCE_BUFFERS)"

GRADE_OUTLINES = $(foreach l,$(PARTITIONS),$(B)/$(l)/final.def)

grade-place: grade-sources | $(GRADE_OUTLINES)
	@$(MAKE) --no-print-directory $(GRADE_VARS) $(foreach l,$(GRADE_LEVELS),place-$(l))

grade-layout: grade-sources | $(GRADE_OUTLINES)
	@$(MAKE) --no-print-directory $(GRADE_VARS) $(foreach l,$(GRADE_LEVELS),gds-$(l) abstract-$(l))

# ============================================================================
# Whole pass
# ============================================================================
# The released layouts first, since the grade's frozen tables read them, then
# the grade's layouts, the sign-off command on each configuration, one at a
# time, and the project's own checks on the grade's layouts.
GRADE_RELEASED  = $(foreach p,$(PARTITIONS),gds-$(p))

GRADE_CHECKS ?= check-slvt check-utilization check-channels check-scan flat-timing port-budget \
                clock-report check-ir-split check-reset-x check-parent-views

grade-checks:
	@$(MAKE) --no-print-directory -k $(GRADE_VARS) FLAT_HOLD_MARGIN=10 \
	  $(GRADE_CHECKS)

# The parent of one asd_top on the grade's views and flat, on the grade's
# parent SDC
grade-parent-views: $(GRADE_SDC)/asd_top.sdc
	@$(MAKE) --no-print-directory $(GRADE_VARS) check-parent-views

signoff-$(GRADE): $(GRADE_RELEASED) grade-layout
	status=0; \
	for level in $(GRADE_LEVELS); do \
	  signoff run signoff/$${level}_$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	    > $(B)/signoff_$${level}_$(GRADE).log 2>&1 || status=1; \
	  tail -1 $(B)/signoff_$${level}_$(GRADE).log; \
	done; \
	echo $$status > $(GRADE_BUILD)/signoff.status
	$(MAKE) grade-checks; status=$$?; test $$status = 0 && test "$$(cat $(GRADE_BUILD)/signoff.status)" = 0

# ============================================================================
# Path classes
# ============================================================================
# Worst setup path of each class of a level at one stage, placement by
# default, with its cell area
CLASS_STAGE ?= 5_dplace
CLASS_DIR    = $(CHECKS_DIR)/classes

.PHONY: path-classes grade-classes

path-classes: $(foreach l,$(LEVELS),path-classes-$(l))

# The stage is read as built and never rebuilt here, so that a call without
# the grade's variables cannot redo a layout with the released ones.
path-classes-%:
	@test -f $(B)/$*/$(CLASS_STAGE).odb || { echo "FAIL  path classes: no $(B)/$*/$(CLASS_STAGE).odb"; exit 1; }
	@mkdir -p $(CLASS_DIR)
	@LEVEL=$* BUILD_DIR=$(B)/$* CLASS_STAGE=$(CLASS_STAGE) CLASS_CSV=$(CLASS_DIR)/$*_$(CLASS_STAGE).csv \
	  $(call KIT_ENV,$*) $(call PNR_RUN,4) scripts/path_classes.tcl > $(CLASS_DIR)/$*_$(CLASS_STAGE).log 2>&1 \
	  || { tail -20 $(CLASS_DIR)/$*_$(CLASS_STAGE).log; exit 1; }
	@grep -E "^(class|cells|fault|DONE|FAIL)" $(CLASS_DIR)/$*_$(CLASS_STAGE).log

grade-classes: grade-sources
	@$(MAKE) --no-print-directory $(GRADE_VARS) path-classes

# ============================================================================
# Testbench at the grade's clock
# ============================================================================
# Every run of the testbench in the four-state simulator with clk at
# the grade's period and pclk at 10 ns, on a copy of the design description
# with the grade's clk. The testbench holds each record to the cycle taken
# from a run at 1,204.8 ps, and the records move with the clk to pclk ratio,
# so this target fails and stands as a listed miss.
GRADE_BENCH := $(GRADE_BUILD)/bench

grade-bench:
	@mkdir -p $(GRADE_BENCH)
	@sed -e 's/"period_ns": 1.2048/"period_ns": $(GRADE_PERIOD_NS)/' -e 's/"target_ns": 1.2048/"target_ns": $(GRADE_PERIOD_NS)/' \
	  design.json > $(GRADE_BENCH)/design.json
	@test "$$(grep -c '"period_ns": $(GRADE_PERIOD_NS)' $(GRADE_BENCH)/design.json)" = 1 \
	  || { echo "FAIL  grade bench: no clk period of 1.2048 ns in design.json"; exit 1; }
	BENCH_DESIGN=$(GRADE_BENCH)/design.json BENCH_OUT=$(GRADE_BENCH)/runs tools/poppy_bench.sh

.PHONY: grade-bench

# ============================================================================
# Pictures
# ============================================================================
# The grade's routed levels, beside the release's pictures
GRADE_IMAGES := $(foreach l,$(LEVELS),doc/images/$(l)_$(GRADE).png)

grade-images: $(GRADE_IMAGES)

$(GRADE_IMAGES): doc/images/%_$(GRADE).png: flow/lib/picture.tcl
	@test -f $(GRADE_BUILD)/$*/final.def || { echo "FAIL  grade image: no $(GRADE_BUILD)/$*/final.def"; exit 1; }
	@QT_QPA_PLATFORM=offscreen $(call KIT_ENV,$*) PICTURE_DEF=$(GRADE_BUILD)/$*/final.def \
	  PARTITION_LEFS="$(foreach p,$(PARTITION_LEFS_$*),$(subst $(B)/,$(GRADE_BUILD)/,$(p)))" \
	  PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" PICTURE_PNG=$@ \
	  $(VIEWER) -no_init -exit flow/lib/picture.tcl > $(GRADE_BUILD)/$*/image.log 2>&1 \
	  || { tail -20 $(GRADE_BUILD)/$*/image.log; exit 1; }
	@convert $@ -colors 16 PNG8:$@
	@echo "image    $@ $$(du -k $@ | cut -f1) kB"

.PHONY: grade-images
