# Appenzell-DQRX build

BUILD ?= build
export BUILD
SIGNOFF_JOBS ?= 4

.PHONY: all ci test-model test-taps5 bench-top bench-channel early-channel early-top
all: place-channel place-top

include flow/*.mk

# Model self-checks and generated files
test-model:
	python3 -m pytest -q model/test_model.py

# Partition at TAPS=5 against the model
test-taps5:
	scripts/run_taps5.sh

# Testbench and mutants at each level
bench-top:
	signoff run signoff/dqrx_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/top

bench-channel:
	signoff run signoff/dqrx_channel.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/channel

# Constraints and taps before routing
early-channel: place-channel
	signoff run signoff/dqrx_channel.toml --early $(BUILD)/dqrx_channel/3_place.odb --out $(BUILD)/ci/channel_early

early-top: synth-top
	signoff run signoff/dqrx_top.toml --early $(BUILD)/dqrx_top/1_synth.v --out $(BUILD)/ci/top_early

# Everything that CI runs
ci: test-model test-taps5 bench-top bench-channel early-channel check-floorplan-channel early-top
