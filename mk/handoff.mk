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

# Release 1.3, the ECO of the top, stands beside release 1.2 under
# release_1.3/, each file naming the ECO and its start database.
handoff:
	python3 scripts/handoff.py --build $(B) --output $(HANDOFF_DIR) --sram-levels $(HANDOFF_SRAM_LEVELS) \
	  --eco $(ECO)=1.3 --eco-folder $(ECO_LAYOUT) --eco-checks $(ECO_CHECKS_DIR) --eco-start $(ECO_START)
