BUILD ?= build
PYTHON ?= python3
JOBS ?= 6

include flow/flow.mk
-include model/murphi/murphi.mk

UNIT_SUITES = $(sort $(wildcard tests/unit/*/run.sh))

.PHONY: ci test lint unit pytest top top-serial full-frame faults release

# CI
ci:
	bash scripts/ci.sh

test: lint pytest unit top

# LINT
lint:
	verilator --lint-only -Wall --top-module brachiopod_top flow/lint.vlt \
		-f flow/files.f sim/ecp5/*.sv

# PYTHON
pytest:
	PYTHONPATH=model $(PYTHON) -m pytest -q tests

# UNIT SUITES
unit:
	@failed=0; for suite in $(UNIT_SUITES); do \
		echo "== $$suite"; \
		bash $$suite || failed=$$((failed + 1)); \
	done; \
	echo "unit suites failed: $$failed"; test $$failed -eq 0

# TOP LEVEL
top:
	bash tests/top/run.sh

# FULL-LENGTH RUN
# One 1080p60 sequence through the core in Verilator, outside CI. Results go
# to $(BUILD)/full-frame.
full-frame:
	BUILD=$(BUILD) bash tests/top/full_frame.sh

# RELEASE
# Every result from committed files: the image on four seeds with its crossing
# check, the model figures on the evaluation set and the Murphi models.
release:
	$(MAKE) seeds BUILD=$(BUILD)
	$(MAKE) crossings BUILD=$(BUILD)
	PYTHONPATH=model $(PYTHON) -m brachiopod_model.figures --seeds evaluation \
		--sequences 10 --frames 4 --jobs 4
	$(MAKE) model BUILD=$(BUILD)

# PLANTED FAULTS
faults:
	$(PYTHON) scripts/faults.py run --table faults/table.tsv
