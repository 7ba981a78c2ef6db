# The landing checks (.ci/run) and the full sign-off of both levels

.PHONY: ci test
ci:
	bash tests/ci.sh

test: ci
