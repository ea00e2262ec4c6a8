# clutha-scan top level

BUILD   ?= build
JOBS    ?= 8
BLOCK   ?= packet_buffer
NOISE   ?= 0
export CLUTHA_BIN := $(abspath $(BUILD))/engine/clutha

.PHONY: engine test test-engine test-tcl test-checks ci-block ci baseline full period-search clean-engine

# engine
engine:
	cmake -S engine -B $(BUILD)/engine -DCMAKE_BUILD_TYPE=Release
	cmake --build $(BUILD)/engine -j $(JOBS)

# unit, error, Tcl-layer and check tests
test-engine: engine
	ctest --test-dir $(BUILD)/engine --output-on-failure

test-tcl: engine
	bash tests/tcl/run_all.sh

test-checks: engine
	bash tests/checks/run_all.sh

test:
	bash tests/run_suites.sh engine tcl checks

# reduced packet buffer end to end
ci-block: engine
	NUM_CORES=$$(nproc) bash flow/run_block.sh packet_buffer_reduced clutha
	bash flow/judge_block.sh packet_buffer_reduced clutha
	bash flow/shift_timing.sh packet_buffer_reduced clutha

ci:
	bash tests/run_suites.sh engine tcl 'checks&' 'smoke&' 'smoke2&' 'parser&' 'dont_touch&' block wait 'shift&' 'hold&' 'faults&' wait

# full-size runs, outside CI
# full builds the shared placement, then the baseline, the clutha variant and the clutha stitch without the reorder, judges and signs them off
# NOISE=1 adds the two rerun-noise variants, which are signed off for timing
baseline: engine
	bash flow/run_block.sh $(BLOCK) stock

full: engine
	NOISE=$(NOISE) bash flow/full_block.sh $(BLOCK)

# one target for each full-size block
FULL_BLOCKS := packet_buffer packet_buffer_r2 header_parser
.PHONY: $(addprefix full-,$(FULL_BLOCKS))
$(addprefix full-,$(FULL_BLOCKS)): full-%: engine
	NOISE=$(NOISE) bash flow/full_block.sh $*

# period search of a block's clock, outside CI
SEARCH_VARIABLE ?= PARSE_PERIOD
SEARCH_STAGE ?= cts
period-search: engine
	bash flow/period_search.sh $(BLOCK) $(SEARCH_VARIABLE) $(SEARCH_STAGE) $(PERIODS)

clean-engine:
	rm -rf $(BUILD)/engine
