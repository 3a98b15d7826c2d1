# flow entry points; build/ holds every result and is rebuilt from committed files

SHELL := /bin/bash
PYTHON ?= python3
STAGE := $(PYTHON) flow/stage.py
RTL := rtl/c2rx_pkg.sv rtl/gen/*.sv rtl/common/*.sv rtl/shell/*.sv rtl/core/*.sv rtl/top/*.sv
CORE_RTL := rtl/c2rx_pkg.sv rtl/gen/*.sv rtl/common/*.sv rtl/core/*.sv
SIM_MODELS := sim/ecp5/*.sv
VARIANTS := a b
SEEDS ?= 1 2 3 4
LINT_WAIVERS := -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-PROCASSINIT

.PHONY: netlist full-length pnr-shell synth-shell boundary-refuses ci lint test test-model test-flow test-benches test-full pins synth pack reset-domains faults pnr ooc ooc-boxes model vectors coverage release clean

# the longest chains come first, so that make -j starts them at once
ci: faults test-benches synth pack reset-domains test-flow test-model lint boundary-refuses pins

pins:
	$(PYTHON) flow/pins.py --check constraints/c2rx.lpf

lint: $(foreach v,$(VARIANTS),lint-$(v))

lint-%:
	verilator --lint-only -Wall $(LINT_WAIVERS) -Wno-TIMESCALEMOD $(SIM_MODELS) $(RTL) --top-module c2rx_top_$*

test: test-model test-flow test-benches

test-model:
	$(PYTHON) -m pytest -q tests/model

test-flow:
	$(PYTHON) -m pytest -q tests/flow

test-benches:
	$(PYTHON) tests/run.py --quick

# each set has its own build folder, so that make -j runs them side by side
test-full:
	$(PYTHON) tests/run.py --full --build build/tests-full

# every bench of the full set with line coverage: the release runs this and
# not test-full, whose benches and cases are the same
coverage:
	$(PYTHON) tests/run.py --full --coverage --build build/coverage

synth: $(foreach v,$(VARIANTS),synth-$(v))

synth-shell:
	$(STAGE) --stamp build/synth/shell/.stamp --inputs rtl/c2rx_pkg.sv rtl/common/*.sv rtl/shell/*.sv \
	  flow/ecp5_blackbox.sv flow/compare_map.v flow/synth_shell.sh \
	  --outputs build/synth/shell/c2rx_shell.json -- flow/synth_shell.sh build/synth/shell

# each core is synthesized beside the shell and then joined with it
synth-core-%:
	$(STAGE) --stamp build/synth/$*/.core --inputs $(CORE_RTL) flow/ecp5_blackbox.sv flow/compare_map.v flow/synth.sh \
	  --outputs build/synth/$*/c2rx_core.json -- flow/synth.sh core $* build/synth/$*

synth-%: synth-core-% synth-shell
	$(STAGE) --stamp build/synth/$*/.stamp --inputs rtl/c2rx_pkg.sv rtl/top/*.sv flow/synth.sh \
	  build/synth/$*/c2rx_core.json build/synth/shell/c2rx_shell.json --outputs build/synth/$*/c2rx_top_$*.json \
	  -- flow/synth.sh join $* build/synth/shell build/synth/$*
	$(PYTHON) flow/report.py synth build/synth/$*
	$(PYTHON) flow/boundary.py build/synth/$*/c2rx_top_$*.json
	$(PYTHON) flow/check_copies.py --table flow/copies.tsv build/synth/$*/c2rx_top_$*.json

# a target of its own, so that a failing check does not hold up packing or place and route
reset-domains: $(foreach v,$(VARIANTS),reset-domains-$(v))

reset-domains-%: synth-%
	$(PYTHON) flow/check_reset_domains.py --table flow/crossings.tsv build/synth/$*/c2rx_top_$*.json

pack: $(foreach v,$(VARIANTS),pack-$(v))

pack-%: synth-%
	$(STAGE) --stamp build/synth/$*/.pack --inputs build/synth/$*/c2rx_top_$*.json constraints/c2rx.lpf flow/pack.sh \
	  -- flow/pack.sh $* build/synth/$*

# the boundary check must refuse a LUT between a core register and a shell register
boundary-refuses:
	mkdir -p build/boundary
	yosys -q -p "read_slang tests/cases/boundary/unregistered.sv --top c2rx_top; \
	  synth_ecp5 -noflatten -top c2rx_top; flatten; select c2rx_top; write_json -selected build/boundary/unregistered.json"
	! $(PYTHON) flow/boundary.py build/boundary/unregistered.json

faults:
	$(PYTHON) flow/faults.py --table flow/faults.tsv --work build/faults --jobs 6 --first top_

# full-size place and route, outside CI. Variant A on the committed seed
# places the shell, and every other run locks the shell to that placement.
# Each variant must meet every target on its committed seed and on one other.
REFERENCE_SEED := 1
COMMITTED_SEED_a := $(REFERENCE_SEED)
COMMITTED_SEED_b := 4
SHELL_REFERENCE := build/pnr/a/seed$(REFERENCE_SEED)/shell_placement.txt
PNR_INPUTS := constraints/c2rx.lpf flow/pnr.sh flow/floorplan.py flow/shell_lock.py flow/io_delays.py \
  flow/crossings_dump.py flow/shell_place_dump.py flow/unit_map.py

pnr: pnr-a pnr-b

pnr-shell: synth-a
	$(STAGE) --stamp build/pnr/a/seed$(REFERENCE_SEED)/.stamp --inputs build/synth/a/c2rx_top_a.json $(PNR_INPUTS) \
	  --outputs $(SHELL_REFERENCE) build/pnr/a/seed$(REFERENCE_SEED)/report.json \
	  -- env FLOORPLAN=1 flow/pnr.sh a $(REFERENCE_SEED) build/synth/a/c2rx_top_a.json build/pnr/a/seed$(REFERENCE_SEED)

pnr-%: synth-% pnr-shell
	for seed in $(SEEDS); do \
	  if [ $* = a ] && [ $$seed = $(REFERENCE_SEED) ]; then continue; fi; \
	  $(STAGE) --stamp build/pnr/$*/seed$$seed/.stamp \
	    --inputs build/synth/$*/c2rx_top_$*.json $(SHELL_REFERENCE) $(PNR_INPUTS) \
	    --outputs build/pnr/$*/seed$$seed/report.json \
	    -- env FLOORPLAN=1 SHELL_LOCK=$(SHELL_REFERENCE) \
	       flow/pnr.sh $* $$seed build/synth/$*/c2rx_top_$*.json build/pnr/$*/seed$$seed & \
	done; wait
	$(PYTHON) flow/report.py pnr build/pnr/$* --seeds $(SEEDS) --committed $(COMMITTED_SEED_$*)
	status=0; for seed in $(SEEDS); do \
	  run=build/pnr/$*/seed$$seed; \
	  if grep -q "^seed $$seed  every target met" build/pnr/$*/summary.txt; then \
	    $(PYTHON) flow/check_crossings.py --quiet $$run/crossings.txt --sdf $$run/timing.sdf || status=1; \
	  fi; \
	  $(PYTHON) flow/io_budget.py $$run/io_delays.txt || status=1; \
	  $(PYTHON) flow/compare_shell.py $(SHELL_REFERENCE) $$run/shell_placement.txt || status=1; \
	done; exit $$status

# smoke test and four-state run on the synthesized netlists, outside CI
netlist: synth-a synth-b
	$(PYTHON) tests/netlist.py --variant a
	$(PYTHON) tests/netlist.py smoke --variant b
	$(PYTHON) tests/netlist.py --variant a --fault wrong-expected --expect-fail
	$(PYTHON) tests/netlist.py --variant a --fault unreset-hr-reset-n --expect-fail

# top level at the real 27 MHz reference, one case per bench, side by side
full-length:
	$(PYTHON) tests/run.py --only full_a_140 --only full_a_105 --only full_b_105 --jobs 3 --build build/full-length

# every core unit in its own box of flow/ooc_boxes.tsv and the shell-only build
# in the shell's boxes with the real pins, outside CI; block RAM sites follow
# the full netlists of both variants
OOC_JOBS ?= 4
ooc: synth-a synth-b
	$(PYTHON) flow/ooc.py --work build/ooc --jobs $(OOC_JOBS)

# sizes the boxes again from the packed units and the routed reference runs of
# both variants, whose netlists must be those in build/synth
ooc-boxes: synth-a synth-b
	$(PYTHON) flow/ooc.py --work build/ooc --jobs $(OOC_JOBS) --count build/ooc/counts.json
	$(PYTHON) flow/ooc_boxes.py --counts build/ooc/counts.json \
	  --reference-a build/pnr/a/seed$(REFERENCE_SEED) --netlist-a build/synth/a/c2rx_top_a.json \
	  --reference-b build/pnr/b/seed$(COMMITTED_SEED_b) --netlist-b build/synth/b/c2rx_top_b.json

model:
	bash formal/murphi/run.sh build/model

vectors:
	$(PYTHON) -m model.gen_vectors --out tests/cases

# The netlists are made first. Place and route is the longest chain (the
# reference seed, then the locked seeds), so it keeps full priority and the
# simulations share the remaining cores at a lower one. Every stage runs to
# its end, and the release fails if any of them failed.
release:
	$(MAKE) -j2 synth
	mkdir -p build/release
	$(MAKE) -j2 pnr > build/release/pnr.log 2>&1 & pnr=$$!; \
	nice -n 10 $(MAKE) -k -j4 ci coverage netlist full-length model > build/release/checks.log 2>&1; checks=$$?; \
	wait $$pnr; placed=$$?; \
	tail -n 60 build/release/checks.log; tail -n 60 build/release/pnr.log; \
	echo "release: place and route exit $$placed, other stages exit $$checks (build/release/*.log)"; \
	[ $$placed = 0 ] && [ $$checks = 0 ]

clean:
	rm -rf build/*
