# The landing checks (.ci/run) and the full sign-off of both levels

.PHONY: ci test
ci:
	bash tests/ci.sh

test: ci

# The testbench's run with both bead stores full in one step (1,024 home and 1,024
# halo beads, about 79,000 clk cycles), outside sign-off's bench runs for its length.
BENCH_FULL_CPUS := 0-2
.PHONY: bench-full
bench-full:
	taskset -c $(BENCH_FULL_CPUS) sh tests/top/run_full.sh $(BUILD)/bench_full

# Both levels from a clean build to GDS and the whole sign-off: the tile first,
# since the top reads its views and its report; then the full-stores run. The frozen
# checks' starts are rebuilt from the releases' commits on the way (flow/release.mk).
.PHONY: signoff
signoff:
	$(MAKE) signoff-tile
	$(MAKE) signoff-top
	$(MAKE) bench-full
