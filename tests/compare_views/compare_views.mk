# Partition model pair against flat timing

COMPARE_VIEWS_OUT ?= $(BUILD)/compare-views/run
COMPARE_VIEWS_ARGS ?=
COMPARE_VIEWS_TEST = $(BUILD)/compare-views/test
COMPARE_VIEWS_CORNER = fast

.PHONY: compare-views compare-views-test

# Slacks of the partition's model pairs against flat timing of the hand-off, at the slow, typical and fast corners
compare-views: views
	bash scripts/compare_views.sh --out $(COMPARE_VIEWS_OUT) $(COMPARE_VIEWS_ARGS)

# The fast pair of the last compare-views run against that run's flat tables: as it is (must pass), with the early
# file replaced by the late one, with the arc closest to the optimistic bound moved 0.02 ns to the optimistic side,
# and without the early file (all three must fail)
compare-views-test:
	bash tests/compare_views/compare_views_test.sh $(COMPARE_VIEWS_OUT) $(COMPARE_VIEWS_TEST) $(COMPARE_VIEWS_CORNER)
