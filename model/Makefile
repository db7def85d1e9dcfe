BUILD ?= /var/cache/whitethroat/model
THREADS ?= 4
TIME_LIMIT ?= 300
export BUILD THREADS TIME_LIMIT

CHECK = ./check.sh
UPSTREAM = loss upstream of both taps counted as between the taps
LIST_ORDER = op sees a list other than the result of all earlier ops

.PHONY: all ranges ranges-mark pipeline selftest

all: ranges ranges-mark pipeline

# MODELS
ranges:
	DEADLOCK=off $(CHECK) ranges ranges.m pass

# The written mark for a true end of 0 moved to SEQ-1 makes the upstream
# split exact without excluding that case.
ranges-mark:
	DEADLOCK=off $(CHECK) ranges-mark ranges.m pass MARK_ZERO="SEQ - 1" SPLIT_CHECK=3

pipeline:
	$(CHECK) pipeline pipeline.m pass

# EXPECTED COUNTEREXAMPLES
# Every run here must end on its own assertion. The first four are the
# inexact splits that the rules allow, the others are faulty rules.
selftest:
	@status=0; \
	for run in \
	  "ranges-split-counted|ranges.m|$(UPSTREAM)|SPLIT_CHECK=1" \
	  "ranges-split-below|ranges.m|$(UPSTREAM)|SPLIT_CHECK=2" \
	  "ranges-split-zero|ranges.m|$(UPSTREAM)|SPLIT_CHECK=3" \
	  "ranges-split-between|ranges.m|loss between the taps counted as upstream|SPLIT_CHECK=4" \
	  "ranges-trim-open|ranges.m|unit counted twice at one tap|TRIM_COVER=0" \
	  "ranges-half-le|ranges.m|segment at the edge of reach not counted as behind|HALF_RULE=0" \
	  "pipeline-one-stage|pipeline.m|$(LIST_ORDER)|BYPASS_DEPTH=1" \
	  "pipeline-slot-counter|pipeline.m|op sees a counter word other than the result of all earlier ops|COUNTER_BY_WORD=0" \
	  "pipeline-clear-no-bypass|pipeline.m|$(LIST_ORDER)|CLEAR_BYPASS=0" \
	  "pipeline-mark-edge-11|pipeline.m|mark written and read on one edge|MARK_WRITE_EDGE=11" ; do \
	  name=$${run%%|*}; rest=$${run#*|}; \
	  model=$${rest%%|*}; rest=$${rest#*|}; \
	  expect=$${rest%%|*}; setting=$${rest#*|}; \
	  DEADLOCK=off THREADS=1 $(CHECK) "$$name" "$$model" "$$expect" "$$setting" || status=1; \
	done; \
	exit $$status
