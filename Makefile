# Build and check targets of quad_agent. Results go to build/, which may be a link.

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all test lint decoder-range bench cases model synth floorplan legal-place place signoff-early signoff-ci ci-flow signoff signoff-run clean

all: place

-include tb/bench.mk
-include model/model.mk
-include flow/flow.mk
-include flow/views.mk
-include tb/own.mk

# CHECKS RUN BY CI
LINT = verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module quad_agent tb/lint.vlt rtl/agent_pkg.sv $(filter-out rtl/agent_pkg.sv,$(wildcard rtl/*.sv)) \
  macros/*.sv $$(bash tb/kit_models.sh build/kit)

lint:
	$(LINT)

# DECODER COUNT
# The RTL supports 4 to 8 decoders a port. Elaboration must stop, naming the
# count, for 3, 9 and 12, and pass for 4 and 8.
DECODER_RANGE_DIR := build/decoder-range
decoder-range:
	@mkdir -p $(DECODER_RANGE_DIR)
	@status=0; \
	for count in 3 4 8 9 12; do \
	  log=$(DECODER_RANGE_DIR)/decoders_$$count.log; \
	  $(LINT) -GDECODERS=$$count > $$log 2>&1; rc=$$?; \
	  if [ $$count -ge 4 ] && [ $$count -le 8 ]; then \
	    if [ $$rc = 0 ]; then echo "DECODERS=$$count: elaborates"; \
	    else echo "DECODERS=$$count: FAIL, does not elaborate"; status=1; fi; \
	  elif [ $$rc != 0 ] && grep -q "DECODERS is $$count; the RTL supports 4 to 8" $$log; then \
	    echo "DECODERS=$$count: stopped at elaboration"; \
	  else echo "DECODERS=$$count: FAIL, not stopped at elaboration"; status=1; fi; \
	done; \
	exit $$status

signoff-ci:
	signoff run signoff/quad_agent.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_CORES) --out build/signoff-ci

signoff-early: legal-place
	signoff run signoff/quad_agent.toml --early build/flow/results/3_5_place_dp.odb

# The flow through global placement, which ends with the scan stitch and the
# placement checks, and legalization. Then the floorplan and scan check, each
# of the two also seen to fail on a bad input, the early sign-off run and the
# placement report, all on the legalized database before timing repair.
# They read the database and write files of their own, so they run side by
# side: one after another they took 2 min 44 s of a 22 min 29 s CI run.
ci-flow: legal-place
	$(MAKE) -j6 -Otarget check-place check-place-fail check-floorplan check-floorplan-fail signoff-early place-report \
	  CHECK_DB=build/flow/results/3_5_place_dp.odb

# The sign-off checks run beside the flow, on the cores that its eight
# threads leave.
CI_SIGNOFF_CORES = 6
test: lint decoder-range drc-own-fail
	$(MAKE) -j2 signoff-ci ci-flow

# FULL SIGN-OFF
# The design rebuilt to GDS, the whole sign-off run, the project's own
# scripts with the floorplan check on the final database, and the hand-off
# views. Every one runs, and any failure fails the target.
signoff: final
	$(MAKE) -k signoff-run xcheck scan-sim check-floorplan bus-plan drc-own views CHECK_DB=$(FLOW_RESULTS)/6_final.odb

# The run writes its figures to runs/signoff.csv, which is committed with the
# run's record.
signoff-run:
	signoff run signoff/quad_agent.toml -j 14 --record --out build/signoff/quad_agent

clean:
	rm -rf build/*
