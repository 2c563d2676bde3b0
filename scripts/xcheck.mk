# Four-state reset check under Icarus Verilog

XCHECK_CASES := $(sort $(wildcard tests/cases/xcheck_*.sed))

.PHONY: xcheck xcheck-test
xcheck:
	@scripts/xcheck.sh

# Every bad input must fail the check, two at a time
xcheck-test:
	@test -n "$(XCHECK_CASES)" || { echo "XCHECK FAIL: no bad inputs in tests/cases"; exit 1; }
	@printf '%s\n' $(XCHECK_CASES) | xargs -P 2 -n 1 scripts/xcheck.sh --fault
