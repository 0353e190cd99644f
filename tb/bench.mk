BENCH_DIR    := build/bench
BENCH_RUNS   := workload latency decode rights tracker ordering registers swap core_reset mgmt_reset
BENCH_PERIOD := 0.943
BENCH_RTL    := rtl/agent_pkg.sv $(filter-out rtl/agent_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard macros/*.sv))
BENCH_TB     := tb/bench_pkg.sv tb/quad_agent_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/Vquad_agent_tb

.PHONY: bench cases

$(BENCH_DIR)/kit/kit_seq_models.v: tb/kit_models.sh
	bash tb/kit_models.sh $(BENCH_DIR)/kit

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB) $(BENCH_DIR)/kit/kit_seq_models.v
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module quad_agent_tb \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_DIR)/kit/kit_seq_models.v $(BENCH_TB)

# Each run must end with BENCH PASS and print no BENCH FAIL
bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  ./$(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  echo "$$run: $$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then status=1; fi; \
	done; \
	exit $$status

cases:
	python3 model/make_cases.py
