# Reference model tests
.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
