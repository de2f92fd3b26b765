# the changed design as a copy of the sources with the change's patch applied
ECO_SOURCE_PATCH = $(PROJECT_DIR)/eco/ubin_overflow/change.patch
ECO_SOURCE_BUILD = $(BUILD)/eco/ubin_overflow
ECO_SOURCE = $(ECO_SOURCE_BUILD)/source
ECO_SOURCE_PARTS = rtl sim tb model tests/cases doc scripts/run_bench.sh
ECO_SOURCE_FILES = $(shell cd $(PROJECT_DIR) && find $(ECO_SOURCE_PARTS) -type f -not -path '*/__pycache__/*')
ECO_SOURCE_DONE = $(ECO_SOURCE_BUILD)/source.done
ECO_REGENERATED = $(ECO_SOURCE_BUILD)/regenerated

# release 1.3 beside it: the copy with the RTL of the checkout
ECO_RELEASED = $(ECO_SOURCE_BUILD)/released
ECO_RELEASED_RTL ?= $(PROJECT_DIR)/rtl

.PHONY: eco-source eco-bench eco-bench-released
eco-source: $(ECO_SOURCE_DONE)

# a hunk that needs an offset or fuzz means that the patch is stale, so it fails too
$(ECO_SOURCE_DONE): $(ECO_SOURCE_PATCH) $(addprefix $(PROJECT_DIR)/,$(ECO_SOURCE_FILES)) $(PROJECT_DIR)/eco/ubin_overflow/source.mk
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	cd $(PROJECT_DIR) && cp -r --parents $(ECO_SOURCE_PARTS) $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_SOURCE_PATCH) \
	| tee $(ECO_SOURCE_BUILD)/patch.log
	! grep -Ei "offset|fuzz|failed|reject|skipping" $(ECO_SOURCE_BUILD)/patch.log
	test "$$(diff -rq $(PROJECT_DIR)/rtl $(ECO_SOURCE)/rtl)" = \
	"Files $(PROJECT_DIR)/rtl/lane/crs_decimal_converter.sv and $(ECO_SOURCE)/rtl/lane/crs_decimal_converter.sv differ"

	# the copy's cases are what its generator writes
	rm -rf $(ECO_REGENERATED)
	mkdir -p $(ECO_REGENERATED)/tests/cases
	cp -r $(ECO_SOURCE)/model $(ECO_REGENERATED)/
	cp $(ECO_SOURCE)/tests/cases/gen_cases.py $(ECO_REGENERATED)/tests/cases/
	python3 $(ECO_REGENERATED)/tests/cases/gen_cases.py > $(ECO_SOURCE_BUILD)/regenerated.log
	cd $(ECO_REGENERATED)/tests/cases && test -n "$$(ls -d */)" && for case in */; do \
	  diff -rq $$case $(ECO_SOURCE)/tests/cases/$$case || exit 1; \
	done
	touch $@

# every run and extra input of scripts/run_bench.sh, in the copy
eco-bench: $(ECO_SOURCE_DONE)
	BENCH_BUILD=$(ECO_SOURCE_BUILD)/bench $(ECO_SOURCE)/scripts/run_bench.sh

# A run of release 1.3 must fail on an 8-byte UBIN word that should be an overflow when the change
# alters its cases, and pass otherwise. The decimal run reads the change's own case files, so it
# must be among those that fail.
ECO_RELEASED_LOG = $(ECO_SOURCE_BUILD)/bench_released.log
ECO_UBIN_FAIL = BENCH FAIL .*, UBIN of 8 bytes\): expected data 0{16} null 1 error 1

eco-bench-released: $(ECO_SOURCE_DONE)
	rm -rf $(ECO_RELEASED)
	cp -r $(ECO_SOURCE) $(ECO_RELEASED)
	rm -rf $(ECO_RELEASED)/rtl
	cp -r $(ECO_RELEASED_RTL) $(ECO_RELEASED)/rtl
	BENCH_BUILD=$(ECO_SOURCE_BUILD)/bench_released $(ECO_RELEASED)/scripts/run_bench.sh \
	> $(ECO_RELEASED_LOG) || true
	cat $(ECO_RELEASED_LOG)
	grep -q "^PASS decimal \|^FAIL decimal " $(ECO_RELEASED_LOG)
	status=0; \
	for test in $$(sed -n 's/^\(PASS\|FAIL\) \([^ ]*\) .*/\2/p' $(ECO_RELEASED_LOG)); do \
	  case $$test in *@*) case=$${test#*@} ;; reset_both) case=reset_core ;; *) case=$$test ;; esac; \
	  line=$$(grep -m1 "^\(PASS\|FAIL\) $$test " $(ECO_RELEASED_LOG)); \
	  if diff -rq $(PROJECT_DIR)/tests/cases/$$case $(ECO_SOURCE)/tests/cases/$$case > /dev/null; then \
	    if [ "$${line%% *}" = PASS ]; then echo "release 1.3 passes $$test, whose cases the change keeps"; \
	    else echo "release 1.3 fails $$test, whose cases the change keeps"; status=1; fi; \
	  elif echo "$$line" | grep -Eq "^FAIL .*$(ECO_UBIN_FAIL)"; then \
	    echo "release 1.3 fails $$test on an 8-byte UBIN, as the changed cases require"; \
	  else \
	    echo "release 1.3 does not fail $$test on an 8-byte UBIN, and the change alters its cases"; status=1; \
	  fi; \
	done; \
	exit $$status
