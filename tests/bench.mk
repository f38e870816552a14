# Bench checks outside sign-off

.PHONY: check-throughput check-feeder

# Throughput at every source round trip up to the specification's 90 cycles
check-throughput:
	tests/throughput/run_round_trips.sh

# Feeder unit bench, the top of the segment range and a record right after another
check-feeder:
	tb/unit/run_feeder.sh
