# one-cycle drops of m_axis_tready at every header and data beat position of a
# flush (test=ready_drop, also among the sign-off bench runs)
B ?= build/hce
BENCH_JOBS ?= 2
export BENCH_JOBS

.PHONY: ready-drop ready-drop-bad reserve-close

ready-drop:
	tests/bench/run.sh $(or $(NUM_DICT),3) $(B)/ready_drop ready_drop

# the drop test must fail on a copy of the RTL whose port slice sees
# m_axis_tready one cycle late
ready-drop-bad:
	! tests/bench/run.sh --registered-ready $(or $(NUM_DICT),3) $(B)/ready_drop_bad ready_drop
	grep -q "^BENCH FAIL edge [0-9]*: egress beat changed while waiting for m_axis_tready" $(B)/ready_drop_bad/ready_drop.log

# a block that closes with an open update pair, followed by records that miss
# in every dictionary column, at NUM_DICT 6 (also in every throughput run)
reserve-close:
	tests/bench/run.sh 6 $(B)/reserve_close reserve_close
