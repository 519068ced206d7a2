# sustained workload, all-miss and reserve close runs on the RTL at every accepted NUM_DICT;
# make -j2 throughput runs two values at a time with BENCH_JOBS compile jobs each
B ?= build/hce
BENCH_JOBS ?= 2
export BENCH_JOBS
THROUGHPUT_DICTS := 3 4 5 6
THROUGHPUT_DIR = $(B)/throughput
THROUGHPUT_RUNS := $(addprefix throughput-dict,$(THROUGHPUT_DICTS))

.PHONY: throughput throughput-bad $(THROUGHPUT_RUNS)

# a failed run leaves its figures missing, which the table check reports
$(THROUGHPUT_RUNS): throughput-dict%:
	tests/bench/run.sh $* $(THROUGHPUT_DIR)/dict$* workload all_miss reserve_close || true

throughput: $(THROUGHPUT_RUNS)
	tclsh tests/bench/throughput.tcl $(THROUGHPUT_DIR) $(THROUGHPUT_DIR)/table.rst $(THROUGHPUT_DICTS)

# the check must fail on a missing figure, an unparsed figure, a rate that
# differs at one NUM_DICT and a failed run, each in a copy of the logs of the run above
throughput-bad: throughput
	rm -rf $(THROUGHPUT_DIR)/bad
	for case in missing unparsed differs failed; do \
	  for n in $(THROUGHPUT_DICTS); do \
	    mkdir -p $(THROUGHPUT_DIR)/bad/$$case/dict$$n; \
	    cp $(THROUGHPUT_DIR)/dict$$n/workload.log $(THROUGHPUT_DIR)/dict$$n/all_miss.log $(THROUGHPUT_DIR)/dict$$n/reserve_close.log $(THROUGHPUT_DIR)/bad/$$case/dict$$n/; \
	  done; \
	done
	sed -i '/^FIGURE ingress_stall_cycles /d' $(THROUGHPUT_DIR)/bad/missing/dict5/all_miss.log
	sed -i 's/^FIGURE mrecords_per_s .*/& M/' $(THROUGHPUT_DIR)/bad/unparsed/dict4/workload.log
	sed -i 's/^FIGURE mrecords_per_s .*/FIGURE mrecords_per_s 502.0/' $(THROUGHPUT_DIR)/bad/differs/dict6/all_miss.log
	sed -i 's/^BENCH PASS$$/BENCH FAIL with 1 errors/' $(THROUGHPUT_DIR)/bad/failed/dict6/reserve_close.log
	! tclsh tests/bench/throughput.tcl $(THROUGHPUT_DIR)/bad/missing $(THROUGHPUT_DIR)/bad/missing.rst $(THROUGHPUT_DICTS) > $(THROUGHPUT_DIR)/bad/missing.log
	grep -qx "THROUGHPUT FAIL NUM_DICT 5 test=all_miss: FIGURE ingress_stall_cycles missing" $(THROUGHPUT_DIR)/bad/missing.log
	! tclsh tests/bench/throughput.tcl $(THROUGHPUT_DIR)/bad/unparsed $(THROUGHPUT_DIR)/bad/unparsed.rst $(THROUGHPUT_DICTS) > $(THROUGHPUT_DIR)/bad/unparsed.log
	grep -q "^THROUGHPUT FAIL NUM_DICT 4 test=workload: unparsed line 'FIGURE mrecords_per_s" $(THROUGHPUT_DIR)/bad/unparsed.log
	! tclsh tests/bench/throughput.tcl $(THROUGHPUT_DIR)/bad/differs $(THROUGHPUT_DIR)/bad/differs.rst $(THROUGHPUT_DICTS) > $(THROUGHPUT_DIR)/bad/differs.log
	grep -q "^THROUGHPUT FAIL throughput differs across NUM_DICT: " $(THROUGHPUT_DIR)/bad/differs.log
	! tclsh tests/bench/throughput.tcl $(THROUGHPUT_DIR)/bad/failed $(THROUGHPUT_DIR)/bad/failed.rst $(THROUGHPUT_DICTS) > $(THROUGHPUT_DIR)/bad/failed.log
	grep -qx "THROUGHPUT FAIL NUM_DICT 6 test=reserve_close: the run did not end with BENCH PASS" $(THROUGHPUT_DIR)/bad/failed.log
	@echo "throughput check failed on each bad case, as it must"
