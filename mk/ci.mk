# LINT AND THE CI TEST LIST

LINT_CONFIG := $(sort $(wildcard rtl/*.vlt rtl/*/*.vlt))

.PHONY: lint ci

lint:
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module barwing_top \
	  $(LINT_CONFIG) tb/prims/lint.vlt $(RTL_FILES) $(sort $(wildcard tb/prims/*.v))

CI_FIRST  := lint model-test pins-check pins-test pins-smoke \
             unit-cluster-centroid unit-cluster-clusterer unit-link-frame unit-link-rx unit-sector \
             tbtop-build synth
CI_SECOND := pack

ci:
	$(PYTHON) scripts/ci_tests.py --jobs 4 $(CI_FIRST) :: $(CI_SECOND)
