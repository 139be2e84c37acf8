# ----------------------------------------------------------------------------
# handoff.mk -- hand-off folder of the routed levels
# ----------------------------------------------------------------------------

B           ?= build
HANDOFF_DIR := $(B)/handoff

.PHONY: handoff

# ============================================================================
# Hand-off
# ============================================================================
# Views, netlists, parasitics, GDS and constraints of every level, the flat
# timing reports and the rebudget record, each with its stage, commit and
# checksum in MANIFEST.csv. Nothing is built here. A missing file, or one
# older than the layout that it describes, stops the collection, so the
# layouts come first (make signoff, abstract-asd_top and port-budget).
HANDOFF_SRAM_LEVELS = $(foreach l,$(LEVELS),$(if $(MACROS_$(l)),$(l)))

# Each speed grade of HANDOFF_GRADES stands under grade_MHZ/ from its own
# build, each file naming the grade. A grade without its build fails the collection, and
# HANDOFF_GRADES= on the command line leaves every grade out.
HANDOFF_GRADES ?= $(GRADE)

handoff_grades = $(foreach g,$(HANDOFF_GRADES),--grade $(g)=$(B)/g$(g) --grade-section $(g)=$(GRADE_DOC_SECTION_$(g)))

handoff:
	$(if $(HANDOFF_GRADES),,@echo "handoff: no speed grade collected, HANDOFF_GRADES is empty")
	python3 scripts/handoff.py --build $(B) --output $(HANDOFF_DIR) --sram-levels $(HANDOFF_SRAM_LEVELS) \
	  $(handoff_grades)

# ============================================================================
# Failing cases
# ============================================================================
# The grade's build is mirrored in links, and one case each breaks the
# mirror: the top's FF view removed, the bank's routed netlist dated before
# its layout, and the top's func SDC edited. A grade in HANDOFF_GRADES
# without a build must fail through make handoff. No case writes a hand-off
# folder.
HANDOFF_BAD_DIR   := $(B)/handoff_bad
HANDOFF_BAD_GRADE  = $(HANDOFF_BAD_DIR)/g$(GRADE)
HANDOFF_BAD_ARGS   = --build $(B) --output $(HANDOFF_BAD_DIR)/handoff --sram-levels $(HANDOFF_SRAM_LEVELS) \
    --grade $(GRADE)=$(HANDOFF_BAD_GRADE) --grade-section $(GRADE)=$(GRADE_DOC_SECTION_$(GRADE))

.PHONY: check-bad-handoff

check-bad-handoff:
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)
	cp -as $(abspath $(B)/g$(GRADE)) $(HANDOFF_BAD_GRADE)

	rm $(HANDOFF_BAD_GRADE)/asd_top/asd_top_ff.lib
	! python3 scripts/handoff.py $(HANDOFF_BAD_ARGS) > $(HANDOFF_BAD_DIR)/removed.log
	grep -E "^handoff: $(HANDOFF_BAD_GRADE)/asd_top/asd_top_ff.lib is missing$$" $(HANDOFF_BAD_DIR)/removed.log
	grep -E "^FAIL  handoff: 1 problem, nothing collected" $(HANDOFF_BAD_DIR)/removed.log
	ln -s $(abspath $(B)/g$(GRADE)/asd_top/asd_top_ff.lib) $(HANDOFF_BAD_GRADE)/asd_top/asd_top_ff.lib

	cp --remove-destination $(B)/g$(GRADE)/asd_bank/final.v $(HANDOFF_BAD_GRADE)/asd_bank/final.v
	touch -r $(B)/g$(GRADE)/asd_bank/final.odb -d '-1 hour' $(HANDOFF_BAD_GRADE)/asd_bank/final.v
	! python3 scripts/handoff.py $(HANDOFF_BAD_ARGS) > $(HANDOFF_BAD_DIR)/stale.log
	grep -E "^handoff: $(HANDOFF_BAD_GRADE)/asd_bank/final.v is older than .*/asd_bank/final.odb$$" \
	  $(HANDOFF_BAD_DIR)/stale.log
	ln -sf $(abspath $(B)/g$(GRADE)/asd_bank/final.v) $(HANDOFF_BAD_GRADE)/asd_bank/final.v

	cp --remove-destination $(B)/g$(GRADE)/constraints/asd_top.func.sdc $(HANDOFF_BAD_GRADE)/constraints/
	echo "set_max_delay 1204.8 -from [get_ports presetn]" >> $(HANDOFF_BAD_GRADE)/constraints/asd_top.func.sdc
	! python3 scripts/handoff.py $(HANDOFF_BAD_ARGS) > $(HANDOFF_BAD_DIR)/edited.log
	grep -E "^handoff: $(HANDOFF_BAD_GRADE)/constraints/asd_top.func.sdc differs from the checkout's" \
	  $(HANDOFF_BAD_DIR)/edited.log

	! $(MAKE) --no-print-directory handoff HANDOFF_GRADES="$(GRADE) 950" HANDOFF_DIR=$(HANDOFF_BAD_DIR)/handoff \
	  > $(HANDOFF_BAD_DIR)/unbuilt.log 2>&1
	grep -E "^handoff: $(B)/g950, the build of the 950 MHz grade, is missing" $(HANDOFF_BAD_DIR)/unbuilt.log
	test ! -e $(HANDOFF_BAD_DIR)/handoff
	@echo "handoff: the grade's removed, stale and edited files and a grade without a build each failed"

check-bad-own: check-bad-handoff
