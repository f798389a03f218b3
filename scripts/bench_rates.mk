# BENCH RUNS AT ANOTHER RATE
# Every run that the two design files list, at the sample period BENCH_PERIOD
# (ns) behind a BENCH_MIRROR_HZ mirror, on the RTL and on the final netlists,
# JOBS runs at a time. Sign-off runs the benches at the release rate, so the
# 80 MHz runs of release 2.2 are kept here as check-bench-80.
BENCH_WORK ?= build/checks
BENCH_PERIOD ?= 12.5
BENCH_MIRROR_HZ ?= 4000
BENCH_CHIP_NETLIST ?= build/acq_chip/final.v
BENCH_PARTITION_NETLIST ?= build/acq_channel/final.v
JOBS ?= 4

.PHONY: check-bench-rate check-bench-80

check-bench-rate:
	scripts/check_bench_rates.sh --period $(BENCH_PERIOD) --mirror-hz $(BENCH_MIRROR_HZ) \
	  --chip-netlist $(BENCH_CHIP_NETLIST) --partition-netlist $(BENCH_PARTITION_NETLIST) \
	  --jobs $(JOBS) --work $(BENCH_WORK)/bench_$(BENCH_PERIOD)ns

check-bench-80:
	$(MAKE) --no-print-directory check-bench-rate BENCH_PERIOD=12.5
