# ruzizi-dbf build and test
PYTHON  ?= python3
BUILD   ?= build
JOBS    ?= 5
SEEDS   ?= 1 2 3 4
DEVICE  := --85k --package CABGA554 --speed 8
export PYTHONPATH := $(CURDIR)/model

.PHONY: test lint model-test unit-tests top-test synth pack check-pins \
        model model-faults mutants multiboot quantization pnr bitstream ooc-lane full-sim four-state \
        crossings crossing-faults crossing-check interface-budget copies endpoints release clean

# CI entry point: every check side by side, one log each in build/logs; the
# single-check targets run one entry of the same list
CHECKS = $(PYTHON) tools/run_checks.py --jobs $(JOBS) --python $(PYTHON)

test:
	$(CHECKS)

lint:
	$(CHECKS) --only lint

model-test:
	$(CHECKS) --only model

check-pins:
	$(CHECKS) --only pins generated

unit-tests:
	$(CHECKS) --only capture sram lane beam output control tmr golden

top-test:
	$(CHECKS) --only top

# whole design
synth: $(BUILD)/synth/dbf_top.json

$(BUILD)/synth/dbf_top.json: flow/rtl.f flow/synth.ys tools/strip_carry_out.py $(shell cat flow/rtl.f 2>/dev/null)
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -s flow/synth.ys
	$(PYTHON) tools/strip_carry_out.py $@ dbf_top
	$(PYTHON) tools/utilization.py $(BUILD)/synth/dbf_top.json > $(BUILD)/synth/utilization.txt
	cat $(BUILD)/synth/utilization.txt

pack: $(BUILD)/synth/dbf_top.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf constraints/dbf.lpf --pack-only \
	  --log $(BUILD)/pack/nextpnr.log --quiet
	grep -q "Info: Packing" $(BUILD)/pack/nextpnr.log

# full-size runs, outside CI
# A development run lets nextpnr run on past a missed clock, and tools/pnr_report.py
# marks every miss. flow/release.sh runs with ALLOW_FAIL empty.
ALLOW_FAIL ?= --timing-allow-fail

pnr: $(BUILD)/synth/dbf_top.json
	PLACE_EXTRA="$(ALLOW_FAIL)" ROUTE_EXTRA="$(ALLOW_FAIL)" flow/pnr.sh $< "$(SEEDS)"

bitstream:
	ecppack --compress --input $(BUILD)/pnr/seed1/dbf_top.config --bit $(BUILD)/pnr/dbf_top.bit

model:
	$(MAKE) -C formal/murphi model

model-faults:
	$(MAKE) -C formal/murphi faults

mutants:
	$(PYTHON) tools/mutants.py run --timeout 1200 --minimum 3

multiboot: bitstream
	flow/multiboot.sh $(BUILD)/pnr/dbf_top.bit

quantization:
	$(PYTHON) -m dbf_model.quantization --out $(BUILD)/quantization

ooc-lane:
	bash flow/ooc.sh compression_lane 133

full-sim:
	bash tb/top/run.sh full

four-state:
	bash tb/top/four_state.sh

# checks of a routed run, by default the committed seed
ROUTED ?= $(BUILD)/pnr/seed1

crossings: crossing-faults
	mkdir -p $(BUILD)/crossings
	$(PYTHON) tools/check_crossings.py $(ROUTED)/routed.json $(ROUTED)/report.json \
	  > $(BUILD)/crossings/table.txt; status=$$?; cat $(BUILD)/crossings/table.txt; exit $$status

# The check must name a register planted without a synchronizer and one that takes a
# LUT RAM FIFO's read data, must fail on that FIFO's read data made late, and a bound
# cut to a quarter must fail on a routed delay, which the full-size run of crossings passes.
crossing-faults:
	mkdir -p $(BUILD)/crossings
	load=$$($(PYTHON) tests/cases/crossings/plant.py $(ROUTED)/routed.json $(BUILD)/crossings/planted.json) \
	  && ! $(PYTHON) tools/check_crossings.py $(BUILD)/crossings/planted.json $(ROUTED)/report.json \
	       > $(BUILD)/crossings/planted.txt \
	  && grep -F "$$load from" $(BUILD)/crossings/planted.txt | grep "no synchronizer"
	rm -f $(BUILD)/crossings/planted.json
	load=$$($(PYTHON) tests/cases/crossings/plant_ram.py read $(ROUTED)/routed.json $(ROUTED)/report.json \
	        $(BUILD)/crossings/ram_read.json) \
	  && ! $(PYTHON) tools/check_crossings.py $(BUILD)/crossings/ram_read.json $(ROUTED)/report.json \
	       > $(BUILD)/crossings/ram_read.txt \
	  && grep -F "$$load: read data of the LUT RAM FIFO" $(BUILD)/crossings/ram_read.txt
	rm -f $(BUILD)/crossings/ram_read.json
	fifo=$$($(PYTHON) tests/cases/crossings/plant_ram.py late $(ROUTED)/routed.json $(ROUTED)/report.json \
	        $(BUILD)/crossings/ram_late.json) \
	  && ! $(PYTHON) tools/check_crossings.py $(ROUTED)/routed.json $(BUILD)/crossings/ram_late.json \
	       > $(BUILD)/crossings/ram_late.txt \
	  && grep -E "$$fifo: data - pointer [0-9.]+ ns exceeds the bound of" $(BUILD)/crossings/ram_late.txt
	! $(PYTHON) tools/check_crossings.py $(ROUTED)/routed.json $(ROUTED)/report.json --bound-factor 0.25 \
	  > $(BUILD)/crossings/tight.txt
	grep -E ": (skew|delay|data - request) [0-9.]+ ns exceeds the bound of" $(BUILD)/crossings/tight.txt

# the crossing check end to end on a small routed LUT RAM FIFO, with its planted faults
crossing-check:
	$(CHECKS) --only crossing

interface-budget:
	$(PYTHON) tools/interface_budget.py $(ROUTED)/routed.json $(ROUTED)/report.json

copies:
	$(PYTHON) tools/check_tmr_placement.py --plan constraints/floorplan.json $(ROUTED)/routed.json

# Every failing setup endpoint by clock and unit, in ENDPOINTS. flow/pnr.sh has the
# router write routed.sdf; for a run routed without it, nextpnr reloads the routed
# netlist and writes one into ENDPOINTS.
ENDPOINTS ?= $(ROUTED)

endpoints:
	mkdir -p $(ENDPOINTS)
	sdf=$(ROUTED)/routed.sdf; \
	if [ ! -f $$sdf ]; then \
	  sdf=$(ENDPOINTS)/routed.sdf; \
	  [ $$sdf -nt $(ROUTED)/routed.json ] || { nextpnr-ecp5 $(DEVICE) --json $(ROUTED)/routed.json \
	    --lpf constraints/dbf.lpf --no-pack --no-place --no-route --sdf $$sdf.part \
	    --log $(ENDPOINTS)/sdf.log --quiet && mv $$sdf.part $$sdf; } || exit 1; \
	fi; \
	$(PYTHON) tools/endpoint_report.py $(ROUTED)/routed.json $(ROUTED)/report.json $$sdf \
	  --out $(ENDPOINTS)/endpoints.txt
	cat $(ENDPOINTS)/endpoints.txt

# every figure of the README's status table, in three streams side by side
release:
	PYTHON=$(PYTHON) SEEDS="$(SEEDS)" bash flow/release.sh

.PHONY: coverage netlist-sim

coverage:
	bash tb/coverage/run.sh

netlist-sim: $(BUILD)/synth/dbf_top.json
	bash tb/netlist/run.sh $<

clean:
	rm -rf $(BUILD)/*
