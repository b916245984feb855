# Build, test and release targets

SHELL := /bin/bash
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model
RTL := $(addprefix rtl/,$(shell cat rtl/files.f))
SEEDS ?= 1 2 3 4
COMMITTED_SEED ?= 1
UNITS := primitives link_rx bank_engine lanes control
USERCODE ?=

.PHONY: ci lint pins model-test flow-test unit smoke synth pack pack-check mutants \
        release clean-tree release-stages release-sim release-long tb-plants pnr timing crossings sdram-pins picture coverage netlist-smoke four-state bitstream

# CI: everything that fits in about twenty minutes
ci: lint pins model-test flow-test unit smoke synth pack pack-check mutants
	@echo "ci: every stage passed"

lint:
	@echo "lint: verilator on every RTL file"
	verilator --lint-only -Wall --timescale 1ps/1ps lint/waivers.vlt -Irtl $(RTL) \
	  $(addprefix -v ,$(wildcard sim/primitives/*.sv)) --top-module mht_top

pins:
	$(PYTHON) scripts/pinplan.py --check
	$(PYTHON) scripts/check_pins.py constraints/mht_top.lpf
	$(PYTHON) -m pytest -q tests/pins

model-test:
	$(PYTHON) -m pytest -q tests/model
	$(PYTHON) model/selfcheck.py

flow-test:
	$(PYTHON) -m pytest -q tests/flow tests/mutants
	$(PYTHON) scripts/check_flow.py

unit: $(addprefix unit-,$(UNITS))

unit-primitives:
	bash tests/primitives/run.sh

unit-%:
	bash tb/unit/$*/run.sh

smoke:
	bash tb/top/run.sh --case smoke

synth: build/synth/mht_top.json

build/synth/mht_top.json: $(RTL) flow/synth.tcl rtl/files.f
	mkdir -p build/synth
	$(PYTHON) scripts/stage.py synth --inputs $(RTL) flow/synth.tcl rtl/files.f $(wildcard rtl/mem/*.hex) \
	  --outputs build/synth/mht_top.json -- yosys -q -l build/synth/yosys.log -c flow/synth.tcl
	grep -A40 "=== mht_top ===" build/synth/utilization.txt | head -60 || true

pack: build/synth/mht_top.json
	@echo "pack: nextpnr packing on the committed LPF"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/mht_top.json \
	  --lpf constraints/mht_top.lpf --pack-only --log build/synth/pack.log > /dev/null
	grep -E "^Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL)" build/synth/pack.log || true

# Release pack command and readback check on a small routed design
PACK_CASE := tests/cases/flow/pack
PACK_BUILD := build/pack_check

pack-check:
	@echo "pack-check: $(PACK_CASE) routed, packed with flow/pack.sh and read back"
	rm -rf $(PACK_BUILD) && mkdir -p $(PACK_BUILD)
	yosys -q -l $(PACK_BUILD)/yosys.log -p "read_slang --empty-blackboxes $$(yosys-config --datdir)/lattice/cells_bb_ecp5.v \
	  $(PACK_CASE)/pack_case.sv --top pack_case; synth_ecp5 -top pack_case -json $(PACK_BUILD)/pack_case.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(PACK_BUILD)/pack_case.json \
	  --lpf $(PACK_CASE)/pack_case.lpf --placer static --seed 1 --threads 1 \
	  --textcfg $(PACK_BUILD)/routed.config --log $(PACK_BUILD)/nextpnr.log > $(PACK_BUILD)/nextpnr.out 2>&1 \
	  || { tail -20 $(PACK_BUILD)/nextpnr.out; exit 1; }
	$(PYTHON) scripts/bank_vccio.py $(PACK_CASE)/pack_case.lpf $(PACK_BUILD)/routed.config $(PACK_BUILD)/pack_case.config
	USERCODE=$(USERCODE) bash flow/pack.sh $(PACK_BUILD)/pack_case.config $(PACK_BUILD)/pack_case.bit
	$(PYTHON) scripts/check_bitstream.py $(PACK_BUILD)/pack_case.bit $(if $(USERCODE),--usercode $(USERCODE))

mutants:
	$(PYTHON) scripts/mutants.py run --table tests/mutants/table.csv

# Out-of-context timing of each unit, two seeds side by side
OOC_UNITS = $(shell tail -n +2 flow/ooc/units.csv | cut -d, -f1)

.PHONY: ooc
ooc:
	@echo "ooc: $(words $(OOC_UNITS)) units, seeds 1 and 2"
	mkdir -p build/ooc
	status=0; for unit in $(OOC_UNITS); do bash flow/ooc.sh $$unit || status=1; done; \
	$(PYTHON) scripts/ooc_summary.py build/ooc | tee build/ooc/summary.md; \
	[ $${PIPESTATUS[0]} -eq 0 ] && [ $$status -eq 0 ]

# Release: full-size runs from a clean checkout
release: clean-tree
	$(MAKE) release-stages
	$(PYTHON) flow/usercode.py --require-clean
	@echo "release: every full-size run passed"

# A tree with uncommitted build inputs is refused before any stage starts.
clean-tree:
	$(PYTHON) flow/usercode.py --require-clean

# Place and route comes first, because it is the longest stage and make starts
# prerequisites from the left. Run it with -j8 so that place and route gets a
# job as soon as synthesis ends.
release-stages: timing crossings sdram-pins picture bitstream release-sim release-long coverage netlist-smoke four-state

release-sim:
	bash tb/top/run.sh --suite --jobs 4

release-long:
	bash tb/top/run.sh --scenario long

# release 1.1 behaviour planted back into copies of the RTL
tb-plants:
	bash tb/top/plant.sh

pnr: build/synth/mht_top.json
	@echo "pnr: seeds $(SEEDS) side by side"
	printf '%s\n' $(SEEDS) | xargs -P 4 -I{} bash flow/pnr.sh {}

timing: pnr
	$(PYTHON) scripts/timing_summary.py $(foreach seed,$(COMMITTED_SEED) $(filter-out $(COMMITTED_SEED),$(SEEDS)),build/pnr/seed$(seed))

crossings: pnr
	$(PYTHON) scripts/crossing_report.py build/pnr/seed$(COMMITTED_SEED)/placed.json --netlist build/synth/mht_top.json

sdram-pins: pnr
	$(PYTHON) scripts/sdram_pins.py $(foreach seed,$(SEEDS),build/pnr/seed$(seed)/placed.sdf)

picture: pnr
	$(PYTHON) scripts/placement_png.py build/pnr/seed$(COMMITTED_SEED)/placed.json build/pnr/placement.png

coverage:
	bash tb/top/run.sh --coverage --suite --jobs 4
	$(PYTHON) scripts/coverage_summary.py build/tb_top/coverage.dat --threshold 90

netlist-smoke: build/synth/mht_top.json
	bash tb/top/run.sh --netlist build/synth/mht_top.json --case smoke

four-state:
	bash tb/top/run.sh --icarus --case smoke

bitstream: pnr
	USERCODE=$(USERCODE) bash flow/pack.sh build/pnr/seed$(COMMITTED_SEED)/mht_top.config build/pnr/mht_top.bit
	$(PYTHON) scripts/check_bitstream.py build/pnr/mht_top.bit $(if $(USERCODE),--usercode $(USERCODE))
	@echo "bitstream: build/pnr/mht_top.bit packed and read back"
