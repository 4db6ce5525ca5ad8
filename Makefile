# kinabalu-proto build and test entry points
PYTHON ?= python3
export PYTHON
# the committed seed: the one on which every clock met in run N, at 8acae85 (runs/full_pnr.md)
SEED   ?= 4
JOBS   ?= 6

.PHONY: test lint synth pack lpf-check pnr seeds release model pins crossings-test io-registers-test coverage full-frame

# CI entry: lint, model and unit tests, top-level test, synthesis and pack, constraint check, planted faults
test:
	$(PYTHON) scripts/run_checks.py tests/checks.txt --jobs $(JOBS)

lint:
	scripts/lint.sh

pins:
	$(PYTHON) scripts/pin_plan.py

synth:
	$(PYTHON) scripts/stage.py build/synth -- flow/synth.sh build/synth

pack: synth
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/synth/kinabalu_top.json \
	  --lpf constraints/kinabalu.lpf --pack-only --log build/synth/pack.log

lpf-check: synth
	$(PYTHON) scripts/check_lpf.py

# full-size place and route on the committed seed, outside CI
pnr: synth
	run=build/pnr/seed$(SEED); \
	$(PYTHON) scripts/stage.py $$run --also build/synth/kinabalu_top.json constraints/kinabalu.lpf -- \
	  flow/pnr.sh $$run $(SEED); status=$$?; \
	$(PYTHON) scripts/pnr_report.py $$run || status=1; \
	$(PYTHON) scripts/check_crossings.py $$run || status=1; \
	$(PYTHON) scripts/check_io_registers.py $$run/routed.json --out $$run/io_registers.txt || status=1; \
	$(PYTHON) scripts/check_termination.py $$run/kinabalu_top.config > $$run/termination.txt || status=1; \
	PICTURE_OUT=$$run/placement.png nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
	  --json $$run/routed.json --run scripts/placement_picture.py > $$run/picture.log 2>&1 || status=1; \
	exit $$status

# the committed seed and three others side by side
seeds: synth
	$(PYTHON) scripts/check_kept_copies.py build/synth/kinabalu_top.json
	for seed in 1 2 3 4; do $(MAKE) pnr SEED=$$seed & done; wait

# Every full-size result of a release, from a clean checkout with build/ empty: synthesis, the
# four seeds with their checks and pictures, the netlist smoke test, the four-state run and the
# bitstream. It fails unless the committed seed and one other meet every clock with hold clean.
release:
	SEED=$(SEED) scripts/release.sh

# the crossing check on its own small designs
crossings-test:
	tb/crossings/run.sh

# the I/O register check on its fixture
io-registers-test:
	tb/io_registers/run.sh

# four-state power-on run of the elaborated netlist in Icarus, both cell sets
.PHONY: four-state
four-state:
	tb/four_state/run.sh

# tb_top_live_basic on the synthesized netlist, after the DP16KD model checks (build/netlist/)
.PHONY: netlist-smoke
netlist-smoke:
	tb/netlist/dp16kd_compare.sh
	tb/netlist/rom_check.sh
	tb/netlist/run.sh

# line coverage of rtl/ over the simulated checks, outside CI
COVERAGE_JOBS ?= 3
coverage:
	$(PYTHON) scripts/coverage.py --jobs $(COVERAGE_JOBS)

# Murphi models of the frame ring, outside CI
model:
	formal/murphi/run.sh

# Top-level tests at the full frame size, side by side, outside CI. The capture of the whole
# store sets the length, about two hours.
FULL_JOBS    ?= 5
FULL_TIMEOUT ?= 18000
full-frame:
	ROWS=128 BUILD_JOBS=$(FULL_JOBS) tb/top/run.sh --build --full
	rm -rf build/full_frame && mkdir -p build/full_frame
	ROWS=128 tb/top/run.sh --list --full | xargs -P $(FULL_JOBS) -I{} sh -c \
	  'ROWS=128 TEST_TIMEOUT=$(FULL_TIMEOUT) tb/top/run.sh {} > build/full_frame/{}.txt 2>&1'; \
	status=$$?; \
	grep -h -E '^(PASS|FAIL) ' build/full_frame/*.txt; \
	tests=$$(ROWS=128 tb/top/run.sh --list --full | wc -l); \
	passed=$$(grep -l '^1 passed, 0 failed' build/full_frame/*.txt | wc -l); \
	echo "full-frame: $$passed of $$tests passed"; \
	[ $$status -eq 0 ] && [ $$passed -eq $$tests ]

# The looping replay of the whole store through the host registers, outside CI and on its own
# because it runs for about 4.6 hours on one core (runs/top_full_frame.md)
REPLAY_TIMEOUT ?= 72000
.PHONY: full-replay
full-replay:
	ROWS=128 TEST_TIMEOUT=$(REPLAY_TIMEOUT) tb/top/run.sh tb_top_full_replay_store
