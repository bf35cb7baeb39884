# Complement register self-test

.PHONY: r12-complement-selftest

# The proof must pass on the ingress and fail on a register whose reset value stays uninverted
r12-complement-selftest:
	PYTHON_EXE=$(FLOW_PYTHON) tests/r12/complement_selftest.sh build/r12_complement_selftest
