FLOW_MK := $(lastword $(MAKEFILE_LIST))

BUILD ?= build
TOP ?= brachiopod_top
FILES ?= flow/files.f
LPF ?= constraints/brachiopod.lpf
SEED ?= 1
PLACER ?= static
THREADS ?= 2
TIMEOUT ?= 7200
DEVICE := --85k --package CABGA381 --speed 8

.PHONY: synth pnr pack seeds ooc pins crossings FORCE
FORCE:

# CONTENT STAMPS
# A stamp holds the tool versions and the hashes of a stage's inputs. It is replaced
# only when that listing changes, so make sees new content and never a touched date.
define stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.next 2>&1 || { cat $@.next; rm $@.next; exit 1; }
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# SYNTHESIS
SOURCES = $(shell grep -v -E '^[[:space:]]*([-+#]|//|$$)' $(FILES))
HEADERS = $(wildcard rtl/*.svh rtl/*/*.svh)

$(BUILD)/synth/stamp: FORCE
	$(call stamp,yosys -V && echo $(TOP) && sha256sum flow/synth.tcl flow/io_cells.v $(FILES) $(SOURCES) $(HEADERS))

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/stamp
	TOP=$(TOP) FILES=$(FILES) OUT=$(@D) timeout $(TIMEOUT) yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# Six async FIFOs with two local resets each, three memory reset copies,
# three row readers and five pin reset copies on each SDRAM.
LOCAL_RESETS ?= 28

synth: $(BUILD)/synth/$(TOP).json
	python3 flow/utilization.py $(BUILD)/synth/stat.json
	python3 flow/check_local_resets.py $(BUILD)/synth/$(TOP).json --top $(TOP) --least $(LOCAL_RESETS)
	python3 flow/check_async_controls.py $(BUILD)/synth/$(TOP).json --top $(TOP)

# PLACE AND ROUTE
PNR = $(BUILD)/pnr

$(PNR)/stamp: $(BUILD)/synth/$(TOP).json FORCE
	$(call stamp,nextpnr-ecp5 --version && echo $(SEED) $(PLACER) && sha256sum $< $(LPF))

$(PNR)/$(TOP).config: $(PNR)/stamp
	timeout $(TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) \
		--seed $(SEED) --placer $(PLACER) --threads $(THREADS) \
		--report $(PNR)/report.json --detailed-timing-report \
		--write $(PNR)/routed.json \
		--textcfg $@.next -l $(PNR)/pnr.log -q
	mv $@.next $@

pnr: $(PNR)/$(TOP).config
	python3 flow/timing_summary.py $(PNR)

# PACKING
$(BUILD)/pack/stamp: $(PNR)/$(TOP).config FORCE
	$(call stamp,ecppack --version && sha256sum $<)

$(BUILD)/pack/$(TOP).bit: $(BUILD)/pack/stamp
	timeout $(TIMEOUT) ecppack --compress --input $(PNR)/$(TOP).config --bit $@

pack: $(BUILD)/pack/$(TOP).bit

# SEEDS
# Four seeds run side by side. Every seed is reported even when some fail.
SEEDS ?= 1 2 3 4
SEED_JOBS ?= $(words $(SEEDS))
SEED_REPORTS = $(foreach seed,$(SEEDS),$(BUILD)/seed-$(seed)/report.json)
.PRECIOUS: $(BUILD)/seed-%/stamp

$(BUILD)/seed-%/stamp: $(BUILD)/synth/$(TOP).json FORCE
	$(call stamp,nextpnr-ecp5 --version && echo $* $(PLACER) && sha256sum $< $(LPF))

$(BUILD)/seed-%/report.json: $(BUILD)/seed-%/stamp
	rm -f $@
	timeout $(TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) \
		--seed $* --placer $(PLACER) --threads 1 \
		--report $@.next --detailed-timing-report \
		--textcfg $(@D)/$(TOP).config -l $(@D)/pnr.log -q
	mv $@.next $@

seeds: $(BUILD)/synth/$(TOP).json
	python3 flow/check_local_resets.py $< --top $(TOP) --least $(LOCAL_RESETS)
	python3 flow/check_async_controls.py $< --top $(TOP)
	-$(MAKE) -f $(FLOW_MK) -k -j$(SEED_JOBS) BUILD=$(BUILD) TOP=$(TOP) FILES=$(FILES) \
		LPF=$(LPF) PLACER=$(PLACER) $(SEED_REPORTS)
	python3 flow/timing_summary.py $(foreach seed,$(SEEDS),$(BUILD)/seed-$(seed))

# OUT OF CONTEXT
# One unit alone at 120 MHz on its own clock port. The clock runs on fabric
# routing here, so the figure screens a unit and does not predict the full image.
UNIT ?=
UNIT_FILES ?=
UNIT_CLOCK ?= clk
UNIT_SOURCES = $(if $(UNIT_FILES),$(shell grep -v -E '^[[:space:]]*([-+#]|//|$$)' $(UNIT_FILES)))
OOC = $(BUILD)/ooc/$(UNIT)

$(OOC)/stamp: FORCE
	@test -n "$(UNIT)" -a -n "$(UNIT_FILES)" || { echo "ooc needs UNIT and UNIT_FILES"; exit 1; }
	$(call stamp,yosys -V && nextpnr-ecp5 --version && echo $(UNIT) $(UNIT_CLOCK) $(SEED) $(PLACER) && \
		sha256sum flow/synth.tcl flow/io_cells.v $(UNIT_FILES) $(UNIT_SOURCES))

$(OOC)/report.json: $(OOC)/stamp
	TOP=$(UNIT) FILES=$(UNIT_FILES) OUT=$(@D) timeout $(TIMEOUT) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	echo 'ctx.addClock("$(UNIT_CLOCK)", 120)' > $(@D)/clock.py
	timeout $(TIMEOUT) nextpnr-ecp5 $(DEVICE) --out-of-context --json $(@D)/$(UNIT).json --pre-pack $(@D)/clock.py \
		--seed $(SEED) --placer $(PLACER) --threads $(THREADS) \
		--report $@.next -l $(@D)/pnr.log -q
	mv $@.next $@

ooc: $(OOC)/report.json
	python3 flow/timing_summary.py $(OOC)

# CHECKS
CROSSING_OPTIONS ?=

pins:
	python3 scripts/check_pins.py --lpf $(LPF)

crossings: $(PNR)/$(TOP).config
	python3 scripts/check_crossings.py $(PNR)/report.json --log $(PNR)/pnr.log $(CROSSING_OPTIONS)
