# Long testbench runs

LONG_LIMIT_S ?= 3600
WRAP_FULL_LIMIT_S ?= 7200

.PHONY: long-top long-slice wrap-slice wrap-slice-full

# The long runs build from the RTL that the release signs off
long-top long-slice wrap-slice wrap-slice-full: export RTL_DIR := $(abspath rtl)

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

# Slice frames across the wraps of the line sequence counts from preloaded counters, then its bad cases
# The header sequence stepped by 3 changes no pixel, so only the check of the drained registers sees it.
wrap-slice:
	BUILD_DIR=$(BUILD)/wrap_slice$(LEVEL_SUFFIX) tests/slice_bench.sh --limit $(LONG_LIMIT_S) wrap
	tests/expect_fail.sh slice_wrap_no_modulus 'near the wrap at deblocked line 65536 that differ from the model' \
		env RTL_EDIT=tests/cases/slice_wrap_no_modulus.sed \
		BUILD_DIR=$(BUILD)/wrap_slice_case$(LEVEL_SUFFIX) tests/slice_bench.sh --limit $(LONG_LIMIT_S) wrap
	tests/expect_fail.sh slice_wrap_header_step 'header_seq_q is 7, expected 1' \
		env RTL_EDIT=tests/cases/slice_wrap_header_step.sed \
		BUILD_DIR=$(BUILD)/wrap_slice_case$(LEVEL_SUFFIX) tests/slice_bench.sh --limit $(LONG_LIMIT_S) wrap

# Slice frames from reset through every wrap, about 50 minutes
# The plan cut to two frames must fail the wrap check before the whole run is started.
wrap-slice-full:
	tests/expect_fail.sh slice_wrap_two_frames 'not crossed with a frame compared on each side' \
		env PLUSARGS=+frames=2 BUILD_DIR=$(BUILD)/wrap_slice_full$(LEVEL_SUFFIX) tests/slice_bench.sh wrap_full
	BUILD_DIR=$(BUILD)/wrap_slice_full$(LEVEL_SUFFIX) tests/slice_bench.sh --limit $(WRAP_FULL_LIMIT_S) wrap_full
