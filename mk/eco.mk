# ----------------------------------------------------------------------------
# eco.mk -- release 1.3, the reset stretch ECO on the routed top
# ----------------------------------------------------------------------------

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
