# Long testbench runs

LONG_LIMIT_S ?= 3600

.PHONY: long-top long-slice

# Two whole frames of the top, then its bad case
long-top:
	BUILD_DIR=$(BUILD)/long_top$(LEVEL_SUFFIX) tests/top_bench.sh --limit $(LONG_LIMIT_S) long_frames
	tests/expect_fail.sh long_top_wrap_751 'frame start at strobe' env RTL_EDIT=tests/cases/long_top_wrap_751.sed \
		BUILD_DIR=$(BUILD)/long_top_case$(LEVEL_SUFFIX) tests/top_bench.sh --limit $(LONG_LIMIT_S) long_frames

# Slice frames past 8,192 chroma lines
# The plan cut to one frame must fail the coverage check before the design edit is tried.
long-slice:
	BUILD_DIR=$(BUILD)/long_slice$(LEVEL_SUFFIX) tests/slice_bench.sh --limit $(LONG_LIMIT_S) long_chroma
	tests/expect_fail.sh long_slice_one_frame 'lines checked past chroma line 8192' env PLUSARGS=+frames=1 \
		BUILD_DIR=$(BUILD)/long_slice_plan_case$(LEVEL_SUFFIX) tests/slice_bench.sh long_chroma
	tests/expect_fail.sh long_slice_chroma_target_bit13 'not taken 40 clocks after its slot was free' \
		env RTL_EDIT=tests/cases/long_slice_chroma_target_bit13.sed \
		BUILD_DIR=$(BUILD)/long_slice_case$(LEVEL_SUFFIX) tests/slice_bench.sh --limit $(LONG_LIMIT_S) long_chroma
