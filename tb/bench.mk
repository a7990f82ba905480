# Bigeye-REC testbench

.PHONY: bench
bench:
	tb/run.sh
