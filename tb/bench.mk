BENCH_DIR    := build/bench
BENCH_RUNS   := workload latency decode rights tracker ordering registers swap core_reset mgmt_reset
BENCH_PERIOD := 0.943
BENCH_RTL    := rtl/agent_pkg.sv $(filter-out rtl/agent_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard macros/*.sv))
BENCH_TB     := tb/bench_pkg.sv tb/quad_agent_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/Vquad_agent_tb
FLOW_HOME    ?= /opt/orfs/flow

.PHONY: bench bench-icarus kit-model-case cases

$(BENCH_DIR)/kit/kit_seq_models.v: tb/kit_models.sh
	FLOW_HOME=$(FLOW_HOME) bash tb/kit_models.sh $(BENCH_DIR)/kit

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB) $(BENCH_DIR)/kit/kit_seq_models.v
	verilator --binary --timing -j 4 -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --timescale 1ns/1ps --top-module quad_agent_tb \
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

# KIT MODELS IN ICARUS
# Verilator turns the rising-edge rows of the kit's flop tables into blocking
# assignments in one block, so the second flop of a reset synchronizer takes
# the first one's new value and the release comes a cycle early. Icarus runs
# the tables as their code says. It cannot elaborate the ordering queue, so
# slang in Yosys writes the RTL back as plain Verilog, with the kit cells and
# macros left as black boxes that the simulation takes from their own models.
BENCH_KIT_DIR       := build/bench-kit
BENCH_KIT_MODELS    := $(BENCH_KIT_DIR)/kit/kit_seq_models.v
BENCH_KIT_NETLIST   := $(BENCH_KIT_DIR)/quad_agent_rtl.v
BENCH_KIT_BINARY    := $(BENCH_KIT_DIR)/bench.vvp
BENCH_KIT_LIBERTY    = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
BENCH_KIT_RTL       := $(filter rtl/%,$(BENCH_RTL))
BENCH_KIT_MACROS    := $(filter macros/%,$(BENCH_RTL))
BENCH_KIT_BLACKBOXES := $(basename $(notdir $(BENCH_KIT_MACROS)))
KIT_CASE_DIR        := $(BENCH_KIT_DIR)/case
RUNS                ?= core_reset mgmt_reset

$(BENCH_KIT_MODELS): tb/kit_models.sh
	FLOW_HOME=$(FLOW_HOME) bash tb/kit_models.sh $(@D)

$(BENCH_KIT_NETLIST): $(BENCH_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_liberty -lib $(BENCH_KIT_LIBERTY); \
	  read_slang --threads 4 --top quad_agent --keep-hierarchy --compat=vcs --ignore-assertions \
	  $(BENCH_KIT_RTL) $(BENCH_KIT_MACROS) $(addprefix --blackboxed-module ,$(BENCH_KIT_BLACKBOXES)); \
	  hierarchy -check -top quad_agent; write_verilog -noattr $@"

$(BENCH_KIT_BINARY): $(BENCH_KIT_NETLIST) $(BENCH_TB) $(BENCH_KIT_MODELS)
	iverilog -g2012 -o $@ -s quad_agent_tb rtl/agent_pkg.sv tb/bench_pkg.sv $(BENCH_KIT_NETLIST) \
	  $(BENCH_KIT_MACROS) $(BENCH_KIT_MODELS) tb/quad_agent_tb.sv 2> $(@D)/iverilog.log

# Four runs at a time. Each must end with BENCH PASS and print no BENCH FAIL.
bench-icarus: $(BENCH_KIT_BINARY)
	@printf "%s\n" $(RUNS) | xargs -P 4 -I RUN \
	  sh -c 'vvp -n $(BENCH_KIT_BINARY) +test=RUN +period_ns=$(BENCH_PERIOD) > $(BENCH_KIT_DIR)/RUN.log 2>&1'
	@status=0; \
	for run in $(RUNS); do \
	  log=$(BENCH_KIT_DIR)/$$run.log; \
	  last=$$(grep -v -e '^WARNING' -e 'finish called' $$log | tail -n 1); \
	  echo "$$run: $$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then status=1; fi; \
	done; \
	exit $$status

# KIT MODEL CASE
# The kit's two synchronizer flops on both simulators, each against what
# the model's code says. It fails while either simulator disagrees.
kit-model-case: $(BENCH_KIT_MODELS)
	mkdir -p $(KIT_CASE_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module kit_model_case \
	  -Mdir $(KIT_CASE_DIR)/obj tests/cases/kit_model_case.sv $(BENCH_KIT_MODELS) > $(KIT_CASE_DIR)/verilator_build.log 2>&1
	$(KIT_CASE_DIR)/obj/Vkit_model_case > $(KIT_CASE_DIR)/verilator.log 2>&1
	iverilog -g2012 -o $(KIT_CASE_DIR)/case.vvp -s kit_model_case tests/cases/kit_model_case.sv $(BENCH_KIT_MODELS) \
	  2> $(KIT_CASE_DIR)/iverilog.log
	vvp -n $(KIT_CASE_DIR)/case.vvp > $(KIT_CASE_DIR)/icarus.log 2>&1
	@for simulator in verilator icarus; do \
	  echo "$$simulator:"; grep -v -e '^- ' -e 'finish called' $(KIT_CASE_DIR)/$$simulator.log; \
	done
	@! grep -q "^KIT CASE .* FAIL" $(KIT_CASE_DIR)/verilator.log $(KIT_CASE_DIR)/icarus.log

cases:
	python3 model/make_cases.py
