# ----------------------------------------------------------------------------
# docs.mk -- generated parts of the documents
# ----------------------------------------------------------------------------

B ?= build

.PHONY: pin-table

# ============================================================================
# Outline, pins and supply mesh of the top
# ============================================================================
# The text names the build by the checkout's commit. A layout built from
# another commit needs DOC_BUILD_LABEL on the command line.
DOC_BUILD_LABEL ?= top's layout built from commit $(shell git describe --always --dirty --abbrev=7)

pin-table: $(B)/asd_top/final.odb
	python3 scripts/pin_table.py $(B)/asd_top/final.def --chains $(B)/asd_top/scan_chains.txt \
	  --build "$(DOC_BUILD_LABEL)" --output doc/generated/asd_top_pins.rst

# ============================================================================
# Partition pins against the floorplan
# ============================================================================
# Each partition pin's die side and span in every placement, read by the
# release notes against the floorplan picture
.PHONY: pin-map
pin-map: $(B)/asd_top/final.odb
	@mkdir -p $(B)/docs
	python3 scripts/pin_map.py $(B)/asd_top/final.def $(PARTITION_LEFS_asd_top) | tee $(B)/docs/pin_map.txt
