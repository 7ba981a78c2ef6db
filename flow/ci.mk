# The landing checks (.ci/run) and the full sign-off of both levels

.PHONY: ci test
ci:
	bash tests/ci.sh

test: ci

# Both levels from a clean build to GDS and the whole sign-off: the tile first,
# since the top reads its views and its report
.PHONY: signoff
signoff:
	$(MAKE) signoff-tile
	$(MAKE) signoff-top
