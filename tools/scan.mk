# the simulator for the scan shift check; the check fills in the braces
SCAN_SIMULATE = poppy sim -f {files} --top {top} --timescale 1ns/1ps --threads $(THREADS) \
	+patterns={patterns} +trace={trace} +cycles={cycles} +period_ns={period}
