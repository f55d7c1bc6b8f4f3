# Bit-exact model tests and EVM record

MODEL_ENV := PYTHONDONTWRITEBYTECODE=1

.PHONY: model-test model-evm model-pytest

model-pytest:
	@$(PYTHON) -c "import pytest" 2>/dev/null || $(PYTHON) -m pip install pytest
	@$(PYTHON) -c "import pytest"

model-test: model-pytest
	$(MODEL_ENV) $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

model-evm:
	$(MODEL_ENV) $(PYTHON) -m model.evm_report runs/model-evm.md
