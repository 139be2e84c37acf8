# ----------------------------------------------------------------------------
# Makefile -- interpolation unit bench, Verilator
# ----------------------------------------------------------------------------

ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
LANES   ?= 18
KINDS   ?= random,curve,curve,budget,zero,random,empty,curve
SEED    ?= 1
GRANT   ?= 70
READY   ?= 80
BUILD   ?= $(ROOT)/build/interp/lanes$(LANES)
RTL     ?= $(ROOT)/rtl
HERE    := $(ROOT)/tests/unit/interp
JOBS    := 4

BANK_SOURCES := $(RTL)/asd_bank.sv $(RTL)/asd_bank_ctrl.sv $(RTL)/asd_bank_lane.sv \
                $(RTL)/asd_bank_discrepancy.sv
SPINE_SOURCES := $(RTL)/asd_interp_ctrl.sv $(RTL)/asd_interp_ctrl_points.sv \
                 $(RTL)/asd_interp_ctrl_readout.sv $(RTL)/asd_pivot.sv \
                 $(RTL)/asd_pivot_premux.sv $(RTL)/asd_pivot_decide.sv
SHARED_SOURCES := $(ROOT)/rtl/asd_sram_2p_32x46.sv $(ROOT)/rtl/asd_gf_mul.sv \
                  $(ROOT)/rtl/asd_clock_gate.sv $(ROOT)/models/fakeregfile_32x46.v \
                  $(ROOT)/models/ICGx1_ASAP7_75t_R.v
SOURCES := $(BANK_SOURCES) $(SPINE_SOURCES) $(SHARED_SOURCES)

VERILATOR_FLAGS := --binary --timing --assert -Wall -Wno-fatal -j $(JOBS) --build-jobs $(JOBS) \
                   -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-INITIALDLY -Wno-BLKSEQ -GLANES=$(LANES)

.PHONY: all lint run check model starved

all: check model starved

lint:
	verilator --lint-only -Wall $(HERE)/lint.vlt -GLANES=$(LANES) --top-module asd_bank \
	  $(BANK_SOURCES) $(SHARED_SOURCES)
	verilator --lint-only -Wall $(HERE)/lint.vlt -GLANES=$(LANES) --top-module asd_interp_ctrl \
	  $(SPINE_SOURCES) $(SHARED_SOURCES)

$(BUILD)/obj/Vtb_interp: $(SOURCES) $(HERE)/tb_interp.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_interp -Mdir $(BUILD)/obj \
	  $(HERE)/tb_interp.sv $(SOURCES) > $(BUILD)/build.log 2>&1 || { tail -40 $(BUILD)/build.log; exit 1; }

$(BUILD)/records.hex: $(HERE)/golden.py
	python3 $(HERE)/golden.py generate --out $(BUILD) --lanes $(LANES) --seed $(SEED) --kinds $(KINDS)

run: $(BUILD)/obj/Vtb_interp $(BUILD)/records.hex
	$(BUILD)/obj/Vtb_interp +dir=$(BUILD) +cases=$$(cat $(BUILD)/cases.count) \
	  +grant=$(GRANT) +ready=$(READY) +seed=$(SEED) > $(BUILD)/sim.log 2>&1; \
	  status=$$?; tail -5 $(BUILD)/sim.log; exit $$status

check: run
	python3 $(HERE)/golden.py check --out $(BUILD) --lanes $(LANES)

# frames of the project's cases, records and Q from the reference model
MODEL_BUILD := $(ROOT)/build/interp/model$(LANES)

model: $(BUILD)/obj/Vtb_interp
	python3 $(HERE)/golden.py model --out $(MODEL_BUILD) --lanes $(LANES)
	$(BUILD)/obj/Vtb_interp +dir=$(MODEL_BUILD) +cases=$$(cat $(MODEL_BUILD)/cases.count) \
	  +grant=$(GRANT) +ready=$(READY) +seed=$(SEED) > $(MODEL_BUILD)/sim.log 2>&1; \
	  status=$$?; tail -3 $(MODEL_BUILD)/sim.log; test $$status -eq 0
	python3 $(HERE)/golden.py check --out $(MODEL_BUILD) --lanes $(LANES)

# record reads starved by the arbiter, so that bubble passes occur
STARVED_BUILD := $(ROOT)/build/interp/starved$(LANES)

starved: $(BUILD)/obj/Vtb_interp
	python3 $(HERE)/golden.py generate --out $(STARVED_BUILD) --lanes $(LANES) --seed $(SEED) --kinds $(KINDS)
	$(BUILD)/obj/Vtb_interp +dir=$(STARVED_BUILD) +cases=$$(cat $(STARVED_BUILD)/cases.count) \
	  +grant=4 +ready=$(READY) +seed=$(SEED) > $(STARVED_BUILD)/sim.log 2>&1; \
	  status=$$?; tail -3 $(STARVED_BUILD)/sim.log; test $$status -eq 0
	python3 $(HERE)/golden.py check --out $(STARVED_BUILD) --lanes $(LANES)
