# The derivative's package against the released one, and the 1.4 GHz grade's
# against the derivative's

.PHONY: check-package check-package-case

check-package:
	$(PYTHON) scripts/check_package.py rtl/ferret_pkg.sv rtl/ferret_pkg_w8.sv
	$(PYTHON) scripts/check_package.py rtl/ferret_pkg_w8.sv rtl/ferret_pkg_w8_1400.sv

# A copy of the released package with WAYS = 8 and the tombstone count
# changed, made here, must fail with its line
check-package-case:
	@mkdir -p $(BUILD)/package_case
	@sed -e 's/parameter int WAYS = 12;/parameter int WAYS = 8;/' \
	  -e 's/parameter int TOMB_ENTRIES = 2;/parameter int TOMB_ENTRIES = 3;/' \
	  rtl/ferret_pkg.sv > $(BUILD)/package_case/drifted_pkg.sv
	@if $(PYTHON) scripts/check_package.py rtl/ferret_pkg.sv $(BUILD)/package_case/drifted_pkg.sv \
	    > $(BUILD)/package_case/report.txt; then \
	  echo "check_package passed a drifted package"; exit 1; \
	fi
	@grep -qxF "$$(cat tests/cases/package/drifted_pkg.expected)" $(BUILD)/package_case/report.txt || \
	  { cat $(BUILD)/package_case/report.txt; echo "check_package missed the drifted line"; exit 1; }
	@echo "check_package failed on the drifted package as expected"
